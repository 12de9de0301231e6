TOP := lamoille_pdaf
PARAMETERS ?=
BUILD_ROOT := build
BUILD := $(BUILD_ROOT)/$(TOP)
STAMPS := $(BUILD)/stamps

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := L R SL
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_256x32.lib
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
GDS_FILES := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

RTL_FILES ?= $(wildcard rtl/pdaf_pkg.sv) $(sort $(filter-out rtl/pdaf_pkg.sv,$(wildcard rtl/*.sv)))
SDC := constraints/$(TOP).sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/extract.tcl $(PNR_HOOK)

# each stage's stamp is named by a hash of its inputs' content and of the stage before it, so that a fresh
# checkout with new file dates rebuilds nothing that is current.
content_hash = $(shell { cat $(1) 2>/dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)

SYNTH_KEY := $(call content_hash,$(RTL_FILES) $(SDC) $(TOOL_FILES),$(PARAMETERS) $(SYNTH_DONT_USE) $(notdir $(SLOW_LIBS) $(MACRO_LIBS)))
FLOORPLAN_KEY := $(call content_hash,$(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/frozen_pins.txt flow/power.tcl flow/scan_swap.tcl,$(SYNTH_KEY))
GLOBAL_PLACE_KEY := $(call content_hash,$(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/frozen_pins.txt,$(FLOORPLAN_KEY))
PLACE_KEY := $(call content_hash,$(FLOW_COMMON) flow/detail_place.tcl,$(GLOBAL_PLACE_KEY) $(notdir $(FAST_LIBS)))
CTS_KEY := $(call content_hash,$(FLOW_COMMON) flow/clock_tree.tcl flow/scan_reorder.tcl,$(PLACE_KEY))
GLOBAL_ROUTE_KEY := $(call content_hash,$(FLOW_COMMON) flow/global_route.tcl,$(CTS_KEY))
ROUTE_KEY := $(call content_hash,$(FLOW_COMMON) flow/detail_route.tcl,$(GLOBAL_ROUTE_KEY))
ECO_KEY := $(call content_hash,$(FLOW_COMMON) flow/eco.tcl,$(ROUTE_KEY))
GDS_KEY := $(call content_hash,flow/stream_gds.py,$(ECO_KEY) $(notdir $(GDS_FILES)))
VIEWS_KEY := $(call content_hash,$(FLOW_COMMON) flow/views.tcl $(SDC) scripts/scan_chains.py scripts/views_manifest.py,$(GDS_KEY) $(notdir $(TYPICAL_LIBS)))

stamp = $(STAMPS)/$(1)-$($(2)_KEY)

# routed wires are extracted by OpenROAD, as sign-off extracts them
EXTRACT_RUN := openroad -no_init -no_splash -exit

FLOW_ENV = TOP='$(TOP)' BUILD='$(BUILD)' SDC='$(SDC)' PNR_HOOK='$(PNR_HOOK)' TECH_LEF='$(TECH_LEF)' \
	CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	FAST_LIBS='$(FAST_LIBS) $(MACRO_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIBS) $(MACRO_LIBS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	EXTRACT_RUN='$(EXTRACT_RUN)'

# run_stage STAGE SCRIPT: run one flow step, keep its log, and leave only the new stamp of that stage
define run_stage
	@rm -f $(STAMPS)/$(1)-*
	@echo "$(1): $(2), log in $(BUILD)/logs/$(1).log"
	@$(FLOW_ENV) $(PNR_RUN) -log $(BUILD)/logs/$(1).log $(2) > /dev/null
	@grep -E ': wns ' $(BUILD)/logs/$(1).log || true
	@touch $@
endef

# clock_report STAGE: insertion delay and skew at the registers, one session a corner
define clock_report
	@for corner in slow fast; do \
		$(FLOW_ENV) CLOCK_STAGE=$(1) CLOCK_CORNER=$$corner $(PNR_RUN) -log $(BUILD)/logs/clock_$(1)_$$corner.log \
			scripts/clock_report.tcl > /dev/null || { rm -f $@; exit 1; }; \
		grep -E '^clock $(1) ' $(BUILD)/logs/clock_$(1)_$$corner.log; \
	done
endef

.PHONY: all synth floorplan global_place place cts global_route route eco gds views clock-report loop-clock \
	check-floorplan check-floorplan-bad images clean

all: place check-floorplan

$(BUILD)/.dir:
	@mkdir -p "$$(readlink -f $(BUILD_ROOT))" $(BUILD)/logs $(BUILD)/reports $(STAMPS)
	@touch $@

synth: $(call stamp,synth,SYNTH)
$(call stamp,synth,SYNTH): | $(BUILD)/.dir
	@rm -f $(STAMPS)/synth-*
	@echo "synth: $(SYNTH_SCRIPT), log in $(BUILD)/logs/synth.log"
	@$(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@touch $@

floorplan: $(call stamp,floorplan,FLOORPLAN)
$(call stamp,floorplan,FLOORPLAN): | $(call stamp,synth,SYNTH)
	$(call run_stage,floorplan,flow/floorplan.tcl)

global_place: $(call stamp,global_place,GLOBAL_PLACE)
$(call stamp,global_place,GLOBAL_PLACE): | $(call stamp,floorplan,FLOORPLAN)
	$(call run_stage,global_place,flow/global_place.tcl)

place: $(call stamp,place,PLACE)
$(call stamp,place,PLACE): | $(call stamp,global_place,GLOBAL_PLACE)
	$(call run_stage,place,flow/detail_place.tcl)

cts: $(call stamp,cts,CTS)
$(call stamp,cts,CTS): | $(call stamp,place,PLACE)
	$(call run_stage,cts,flow/clock_tree.tcl)
	$(call clock_report,cts)

global_route: $(call stamp,global_route,GLOBAL_ROUTE)
$(call stamp,global_route,GLOBAL_ROUTE): | $(call stamp,cts,CTS)
	$(call run_stage,global_route,flow/global_route.tcl)

route: $(call stamp,route,ROUTE)
$(call stamp,route,ROUTE): | $(call stamp,global_route,GLOBAL_ROUTE)
	$(call run_stage,route,flow/detail_route.tcl)

eco: $(call stamp,eco,ECO)
$(call stamp,eco,ECO): | $(call stamp,route,ROUTE)
	$(call run_stage,eco,flow/eco.tcl)
	$(call clock_report,final)

# the clock report again, after the tree and on the routed design. The own checks on the final layout read
# it through FINAL_STAMP and VIEWS_STAMP, which the ECO's checks leave empty, since its layout is built apart.
FINAL_STAMP ?= $(call stamp,eco,ECO)
VIEWS_STAMP ?= $(call stamp,views,VIEWS)
CLOCK_REPORT_STAGES ?= cts final

clock-report: $(FINAL_STAMP)
	@for stage in $(CLOCK_REPORT_STAGES); do for corner in slow fast; do \
		$(FLOW_ENV) CLOCK_STAGE=$$stage CLOCK_CORNER=$$corner $(PNR_RUN) -log $(BUILD)/logs/clock_$${stage}_$$corner.log \
			scripts/clock_report.tcl > /dev/null || exit 1; \
		grep -E "^clock $$stage " $(BUILD)/logs/clock_$${stage}_$$corner.log; \
	done; done

# clock arrivals and worst slack at each window's accumulate loop, one session a corner, on the final layout of
# any build folder (BUILD) as it stands, so no stage of the flow is run for it. The logs go to the build's reports,
# the only folder that it writes, and the fast session writes the table.
LOOP_CLOCK_RST = $(BUILD)/reports/loop_clock.rst

# loop_clock CORNER TABLE
define loop_clock
	@$(FLOW_ENV) CLOCK_CORNER=$(1) LOOP_CLOCK_RST='$(2)' $(PNR_RUN) -log $(BUILD)/reports/loop_clock_$(1).log \
		scripts/loop_clock.tcl > /dev/null || { grep -E 'rror' $(BUILD)/reports/loop_clock_$(1).log; exit 1; }
	@grep -E '^loop clock $(1)' $(BUILD)/reports/loop_clock_$(1).log
endef

loop-clock:
	@rm -f $(BUILD)/reports/loop_clock_slow.txt $(BUILD)/reports/loop_clock_fast.txt $(LOOP_CLOCK_RST)
	$(call loop_clock,slow,)
	$(call loop_clock,fast,$(LOOP_CLOCK_RST))
	@echo "loop-clock: $(LOOP_CLOCK_RST)"

# the kit has no layout for the SRAMs, so their cells stay empty in the GDS
GDS_ALLOW_EMPTY := fake.*

# stream_gds FOLDER: route/final.def of a build folder to route/final.gds
define stream_gds
	@echo "gds: flow/stream_gds.py, log in $(1)/logs/gds.log"
	@klayout -zz -r flow/stream_gds.py -rd def_file=$(1)/route/final.def -rd out_file=$(1)/route/final.gds \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
		-rd gds_files='$(GDS_FILES)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(1)/logs/gds.log 2>&1 \
		|| { tail -5 $(1)/logs/gds.log; exit 1; }
	@grep '^stream: wrote' $(1)/logs/gds.log
endef

gds: $(call stamp,gds,GDS)
$(call stamp,gds,GDS): | $(call stamp,eco,ECO)
	@rm -f $(STAMPS)/gds-*
	$(call stream_gds,$(BUILD))
	@touch $@

# hand-off views: Liberty and SPEF for each corner, SDC for each mode, LEF, netlist, GDS and pin order
VIEWS := $(BUILD)/views

# write_views FOLDER ENVIRONMENT: the views of a build folder's final layout, with the flow's environment
# named by the second argument
define write_views
	@rm -rf $(1)/views && mkdir -p $(1)/views
	@grep -v '^ *set_driving_cell' $(SDC) > $(1)/reports/$(TOP)_undriven.sdc
	@for view in slow:func slow:shift typical:func typical:shift fast:func fast:shift; do \
		echo "views: $$view, log in $(1)/logs/views_$${view%:*}_$${view#*:}.log"; \
		$($(2)) VIEW_SDC=$(1)/reports/$(TOP)_undriven.sdc VIEW_CORNER=$${view%:*} VIEW_MODE=$${view#*:} \
			$(PNR_RUN) -log $(1)/logs/views_$${view%:*}_$${view#*:}.log flow/views.tcl > /dev/null || exit 1; \
	done
	@cp $(1)/route/final.gds $(1)/views/$(TOP).gds
	@python3 scripts/scan_chains.py $(1)/views/$(TOP).v --top $(TOP) --chains 16 --order $(1)/views/$(TOP)_scan_chains.txt
	@python3 scripts/views_manifest.py $(1)/views --top $(TOP) --source "$(SOURCE_COMMIT)"
endef

views: $(call stamp,views,VIEWS)
$(call stamp,views,VIEWS): | $(call stamp,gds,GDS)
	@rm -f $(STAMPS)/views-*
	$(call write_views,$(BUILD),FLOW_ENV)
	@touch $@

SOURCE_COMMIT = $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo "an unversioned tree")

# the abstract against the routed DEF: size, pins, and no M7 shape inside the bands kept for the top's buses
CHECK_ABSTRACT = python3 scripts/check_abstract.py --macro $(TOP) --def $(BUILD)/route/final.def

check-abstract: $(VIEWS_STAMP)
	@$(CHECK_ABSTRACT) --lef $(VIEWS)/$(TOP).lef

# deliberate test bug: an M7 obstruction inside the second band, in a copy of the abstract
check-abstract-bad: $(VIEWS_STAMP)
	@mkdir -p $(BUILD)/reports/bad_views
	@sed '/^  OBS/a\    LAYER M7 ;\n      RECT 60.0 10.0 61.0 20.0 ;' $(VIEWS)/$(TOP).lef > $(BUILD)/reports/bad_views/band.lef
	@! cmp -s $(VIEWS)/$(TOP).lef $(BUILD)/reports/bad_views/band.lef || { echo "check-abstract-bad: LEF unchanged"; exit 1; }
	@! $(CHECK_ABSTRACT) --lef $(BUILD)/reports/bad_views/band.lef
	@echo "check-abstract-bad: the obstruction in the band failed the check"

# every port's buffer at its pin on the final layout: an input's single load and an output's driver within
# 5 um of the pin. The clock port has no buffer.
PORT_BUFFERS = python3 scripts/port_buffers.py --lef $(CELL_LEFS) $(MACRO_LEFS) --skip clk --limit 5

# the buffers are fixed after placement, so the check also runs on the placed DEF (PORT_BUFFERS_STAGE=place)
PORT_BUFFERS_STAGE ?= final
PORT_BUFFERS_DEF := $(if $(filter place,$(PORT_BUFFERS_STAGE)),$(BUILD)/place/placed.def,$(BUILD)/route/final.def)
PORT_BUFFERS_STAMP := $(if $(filter place,$(PORT_BUFFERS_STAGE)),$(call stamp,place,PLACE),$(FINAL_STAMP))

port-buffers: $(PORT_BUFFERS_STAMP)
	@$(PORT_BUFFERS) --rst $(BUILD)/reports/port_buffers_$(PORT_BUFFERS_STAGE).rst -- $(PORT_BUFFERS_DEF)

# deliberate test bug: the buffer of m_axis_tdata[32], which stands within 5 um of its pin in release 1.5 too,
# moved 20 um west in a copy of the routed DEF. The check must fail and name that port.
PORT_BUFFERS_BAD := $(BUILD)/reports/bad_port_buffers
PORT_BUFFERS_BAD_PORT := m_axis_tdata[32]
port-buffers-bad: $(PORT_BUFFERS_STAMP)
	@mkdir -p $(PORT_BUFFERS_BAD)
	@awk -v port='$(PORT_BUFFERS_BAD_PORT)' -v west=20 ' \
		NR == FNR { if ($$1 == "-" && $$2 == port && $$3 == "(" && $$4 == "PIN") cell = $$8; next } \
		/^UNITS DISTANCE MICRONS/ { units = $$4 } \
		/^COMPONENTS/ { inside = 1 } \
		/^END COMPONENTS/ { inside = 0 } \
		inside && cell != "" && $$1 == "-" && $$2 == cell { \
			for (i = 3; i + 2 <= NF; i++) if ($$i == "PLACED" || $$i == "FIXED") $$(i + 2) -= west * units \
		} \
		{ print }' $(PORT_BUFFERS_DEF) $(PORT_BUFFERS_DEF) > $(PORT_BUFFERS_BAD)/final.def
	@! cmp -s $(PORT_BUFFERS_DEF) $(PORT_BUFFERS_BAD)/final.def \
		|| { echo "port-buffers-bad: FAIL (the copy is unchanged)"; exit 1; }
	@if $(PORT_BUFFERS) -- $(PORT_BUFFERS_BAD)/final.def > $(PORT_BUFFERS_BAD)/check.log; then \
		echo "port-buffers-bad: FAIL (the moved buffer passed)"; exit 1; fi
	@grep -F 'port buffers: $(PORT_BUFFERS_BAD_PORT): ' $(PORT_BUFFERS_BAD)/check.log \
		|| { echo "port-buffers-bad: FAIL (the check did not name $(PORT_BUFFERS_BAD_PORT))"; exit 1; }
	@echo "port-buffers-bad: the buffer moved 20 um west failed the check"

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-floorplan: $(call stamp,place,PLACE)
	$(CHECK_FLOORPLAN) --floorplan $(BUILD)/floorplan/floorplan.def --placed $(BUILD)/place/placed.def

# the check must fail on a small layout that breaks the targets
check-floorplan-bad:
	! $(CHECK_FLOORPLAN) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def

# pictures of the floorplan, the placement and the routed layout, without the supply grid; the routed one is
# small, for the README
images: $(call stamp,eco,ECO)
	@for picture in floorplan/floorplan:0.1 place/placed:0.1 route/final:0.25; do \
		stage=$${picture%:*}; \
		TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' IMAGE_DEF=$(BUILD)/$$stage.def \
		IMAGE_PNG=$(BUILD)/reports/$$(basename $$stage).png IMAGE_RESOLUTION=$${picture#*:} QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1 || exit 1; \
		echo "wrote $(BUILD)/reports/$$(basename $$stage).png"; \
	done

clean:
	rm -rf $(BUILD)
# the placed design: constraints clean in both modes, macros fixed and legal, supplies connected
check-place: $(call stamp,place,PLACE)
	@$(FLOW_ENV) $(PNR_RUN) -log $(BUILD)/logs/check_place.log flow/check_place.tcl > /dev/null \
		|| { grep -E '^FAIL|rror' $(BUILD)/logs/check_place.log; echo "check-place: FAIL"; exit 1; }
	@grep '^check_place' $(BUILD)/logs/check_place.log

# deliberate test bugs: a renamed port in the constraints, and an input left without its delay; each must stop
# the check
BAD_SDC := $(BUILD)/reports/bad_sdc
check-place-bad: $(call stamp,place,PLACE)
	@mkdir -p $(BAD_SDC)
	@sed 's/scan_in\[\*\]/scan_input[*]/' $(SDC) > $(BAD_SDC)/renamed_port.sdc
	@sed '/^set stream_inputs/s/ s_axis_tlast//' $(SDC) > $(BAD_SDC)/missing_delay.sdc
	@for bad in renamed_port missing_delay; do \
		! cmp -s $(SDC) $(BAD_SDC)/$$bad.sdc || { echo "check-place-bad: $$bad.sdc is unchanged"; exit 1; }; \
		if $(FLOW_ENV) SDC=$(BAD_SDC)/$$bad.sdc $(PNR_RUN) -log $(BUILD)/logs/check_place_$$bad.log \
			flow/check_place.tcl > /dev/null 2>&1; then \
			echo "check-place-bad: FAIL ($$bad.sdc passed)"; exit 1; \
		fi; \
		echo "check-place-bad: $$bad.sdc stopped the check"; \
	done

# worst setup and hold of the front-end enable and stall copies at SS and FF on the final layout
enable-stall: $(FINAL_STAMP)
	@for mode in func shift; do \
		$(FLOW_ENV) ENABLE_STALL_MODE=$$mode $(PNR_RUN) -log $(BUILD)/logs/enable_stall_$$mode.log \
			scripts/enable_stall_report.tcl > /dev/null \
			|| { grep -E 'rror' $(BUILD)/logs/enable_stall_$$mode.log; echo "enable-stall: FAIL ($$mode)"; exit 1; }; \
		grep '^enable and stall' $(BUILD)/logs/enable_stall_$$mode.log; \
	done

# deliberate test bugs: a clock of 400 ps, which the enable and stall paths can't meet, and a false path that
# the func constraints apply
enable-stall-bad: $(FINAL_STAMP)
	@mkdir -p $(BAD_SDC)
	@sed 's/set clock_period 833/set clock_period 400/' $(SDC) > $(BAD_SDC)/fast_clock.sdc
	@if $(FLOW_ENV) SDC=$(BAD_SDC)/fast_clock.sdc ENABLE_STALL_MODE=func $(PNR_RUN) -log $(BUILD)/logs/enable_stall_bad.log \
		scripts/enable_stall_report.tcl > /dev/null 2>&1; then echo "enable-stall-bad: FAIL (passed)"; exit 1; fi
	@echo "enable-stall-bad: the 400 ps clock failed the check"
	@{ cat $(SDC); echo 'set_false_path -from [get_ports rst_n]'; } > $(BAD_SDC)/func_exception.sdc
	@if $(FLOW_ENV) SDC=$(BAD_SDC)/func_exception.sdc ENABLE_STALL_MODE=func $(PNR_RUN) \
		-log $(BUILD)/logs/enable_stall_bad_exception.log scripts/enable_stall_report.tcl > /dev/null 2>&1; then \
		echo "enable-stall-bad: FAIL (the false path passed)"; exit 1; fi
	@grep -q 'apply 1 timing exceptions' $(BUILD)/logs/enable_stall_bad_exception.log \
		|| { echo "enable-stall-bad: FAIL (the false path was not counted)"; exit 1; }
	@echo "enable-stall-bad: the false path in the func constraints failed the check"

# worst hold slack of every endpoint at SS and FF on the final layout, one session a sign-off mode and corner,
# against the sign-off command's results for the same layout on its 100 worst hold endpoints of each corner
HOLD_TABLES = $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/reports/hold_$(mode)_$(corner).tsv))
HOLD_TOLERANCE ?= 1.0
HOLD_CORRELATION = python3 scripts/hold_correlation.py $(SIGNOFF_OUT)

define hold_tables
	@for mode in func shift; do for corner in slow fast; do \
		$(FLOW_ENV) HOLD_MODE=$$mode HOLD_CORNER=$$corner $(PNR_RUN) -log $(BUILD)/logs/hold_$${mode}_$$corner.log \
			scripts/hold_report.tcl > /dev/null || { grep -E 'rror' $(BUILD)/logs/hold_$${mode}_$$corner.log; \
			echo "$@: FAIL (no hold table for $$mode at $$corner)"; exit 1; }; \
		grep "^hold $$mode " $(BUILD)/logs/hold_$${mode}_$$corner.log; \
	done; done
endef

hold-correlation: $(FINAL_STAMP)
	$(hold_tables)
	@$(HOLD_CORRELATION) $(HOLD_TABLES) --tolerance $(HOLD_TOLERANCE) > $(BUILD)/reports/hold_correlation.rpt; \
		status=$$?; cat $(BUILD)/reports/hold_correlation.rpt; exit $$status

# deliberate test bug: in a copy of the flow's tables the endpoint that differs most from sign-off is moved 3 ps
# further away, which must fail under a tolerance that the tables themselves pass (1 ps over their largest
# difference)
HOLD_BAD := $(BUILD)/reports/hold_bad
hold-correlation-bad: $(FINAL_STAMP)
	$(hold_tables)
	@mkdir -p $(HOLD_BAD)
	@$(HOLD_CORRELATION) $(HOLD_TABLES) --tolerance 1000 > $(HOLD_BAD)/tables.rpt \
		|| { cat $(HOLD_BAD)/tables.rpt; echo "hold-correlation-bad: FAIL (the flow's tables do not compare)"; exit 1; }
	@awk '/^hold (SS|FF):/ { corner = $$2; match($$0, /largest difference [0-9.]+/); \
			largest = substr($$0, RSTART + 19, RLENGTH - 19) + 0; first = 1; next } \
		first && $$1 ~ /^[-+][0-9]/ { if (largest >= worst) { worst = largest; row = corner " " $$0 }; first = 0 } \
		END { if (row == "") exit 1; print worst, row }' $(HOLD_BAD)/tables.rpt > $(HOLD_BAD)/moved.txt \
		|| { echo "hold-correlation-bad: FAIL (no worst endpoint in the report)"; exit 1; }
	@read largest corner difference signoff flow mode endpoint < $(HOLD_BAD)/moved.txt; \
	case $$corner in SS:) side=slow;; FF:) side=fast;; *) echo "hold-correlation-bad: FAIL ($$corner)"; exit 1;; esac; \
	case $$difference in -*) move=-3;; *) move=3;; esac; \
	tolerance=$$(awk -v largest=$$largest 'BEGIN { print largest + 1 }'); \
	$(HOLD_CORRELATION) $(HOLD_TABLES) --tolerance $$tolerance > $(HOLD_BAD)/good.rpt \
		|| { cat $(HOLD_BAD)/good.rpt; echo "hold-correlation-bad: FAIL (the tables fail at $$tolerance ps)"; exit 1; }; \
	for table in $(HOLD_TABLES); do \
		awk -F '\t' -v OFS='\t' -v endpoint="$$endpoint" -v mode=$$mode -v side=$$side -v move=$$move \
			'$$1 == endpoint && $$2 == mode && $$3 == side { $$4 = sprintf("%.3f", $$4 + move) } { print }' \
			$$table > $(HOLD_BAD)/$$(basename $$table); \
	done; \
	moved=0; \
	for table in $(HOLD_TABLES); do cmp -s $$table $(HOLD_BAD)/$$(basename $$table) || moved=1; done; \
	[ $$moved = 1 ] || { echo "hold-correlation-bad: FAIL ($$endpoint not found in the tables)"; exit 1; }; \
	if $(HOLD_CORRELATION) $(addprefix $(HOLD_BAD)/,$(notdir $(HOLD_TABLES))) --tolerance $$tolerance \
		> $(HOLD_BAD)/bad.rpt; then \
		echo "hold-correlation-bad: FAIL ($$endpoint moved by $$move ps passed)"; exit 1; fi; \
	grep -q "^hold-correlation: $${corner%:} differs" $(HOLD_BAD)/bad.rpt \
		|| { cat $(HOLD_BAD)/bad.rpt; echo "hold-correlation-bad: FAIL (not failed on the moved slack)"; exit 1; }; \
	echo "hold-correlation-bad: $$endpoint ($$mode, $${corner%:}) moved by $$move ps failed the check at $$tolerance ps"

# worst setup paths at SS in func mode by group, and worst hold paths at FF in both modes, from the sign-off
# command's timing results for the final layout
closure-paths:
	@python3 scripts/closure_paths.py $(SIGNOFF_OUT)

# the worst setup path of each group at SS in func mode split into clock, clock to output, logic, wire, setup,
# uncertainty and port delay, on a stage of the flow (global_route by default, wires estimated; extracted once
# routed)
BUDGET_STAGE ?= global_route
path-budget: $(if $(filter final,$(BUDGET_STAGE)),$(call stamp,eco,ECO),$(call stamp,global_route,GLOBAL_ROUTE))
	@case "$(BUDGET_STAGE)" in global_route|final) ;; *) echo "path-budget: BUDGET_STAGE is global_route or final"; exit 1;; esac
	@$(FLOW_ENV) BUDGET_STAGE=$(BUDGET_STAGE) $(PNR_RUN) -log $(BUILD)/logs/budget_$(BUDGET_STAGE).log \
		scripts/path_budget.tcl > /dev/null || { grep -E 'rror' $(BUILD)/logs/budget_$(BUDGET_STAGE).log; exit 1; }
	@python3 scripts/path_budget.py $(BUILD)/reports/budget_$(BUDGET_STAGE).rpt | tee $(BUILD)/reports/budget_$(BUDGET_STAGE).rst

# the floorplan and scan targets and the SLVT share on the final layout
FLOORPLAN_DEF ?= $(BUILD)/floorplan/floorplan.def
check-final: $(FINAL_STAMP)
	$(CHECK_FLOORPLAN) --floorplan $(FLOORPLAN_DEF) --placed $(BUILD)/route/final.def

# flops behind clock gates, and flops with an asynchronous set or reset, in the final netlist
CLOCK_GATING = python3 scripts/clock_gating.py
CLOCK_GATING_LIBS = --lib $(SLOW_LIBS) $(MACRO_LIBS)

clock-gating: $(FINAL_STAMP)
	@$(CLOCK_GATING) $(BUILD)/route/final.v --label final $(CLOCK_GATING_LIBS)

# deliberate test bug: a small netlist with a flop on an asynchronous reset
clock-gating-bad:
	@! $(CLOCK_GATING) tests/cases/clock_gating_bad.v --label bad $(CLOCK_GATING_LIBS)
	@echo "clock-gating-bad: the asynchronous reset failed the check"

# flops on the free clock and behind clock gates, by unit and register, with the activity and power of a
# sign-off run. The netlist has to be the one that the run read.
CENSUS_SIGNOFF ?= $(BUILD_ROOT)/signoff/$(TOP)
CENSUS_NETLIST ?= $(BUILD)/route/final.v
FLOP_CENSUS = python3 scripts/flop_census.py
FLOP_CENSUS_LIBS = --lib $(SLOW_LIBS) $(MACRO_LIBS)
FLOP_CENSUS_BAD := $(BUILD_ROOT)/checks/faults/flop_census

.PHONY: flop-census flop-census-bad

flop-census:
	@$(FLOP_CENSUS) $(CENSUS_NETLIST) $(CENSUS_SIGNOFF) --rst $(BUILD_ROOT)/checks/census/flop_census.rst \
		$(FLOP_CENSUS_LIBS)

# deliberate test bugs, each in a copy of the sign-off folder: an activity line cut short, and a flop in the
# power table that the netlist lacks
flop-census-bad:
	@rm -rf $(FLOP_CENSUS_BAD) && mkdir -p $(FLOP_CENSUS_BAD)/cut/activity $(FLOP_CENSUS_BAD)/extra/power
	@ln -s $(abspath $(CENSUS_SIGNOFF))/report.json $(abspath $(CENSUS_SIGNOFF))/power $(FLOP_CENSUS_BAD)/cut/
	@sed '3s/ {.*//' $(CENSUS_SIGNOFF)/activity/activity.tcl > $(FLOP_CENSUS_BAD)/cut/activity/activity.tcl
	@! $(FLOP_CENSUS) $(CENSUS_NETLIST) $(FLOP_CENSUS_BAD)/cut $(FLOP_CENSUS_LIBS)
	@ln -s $(abspath $(CENSUS_SIGNOFF))/report.json $(abspath $(CENSUS_SIGNOFF))/activity $(FLOP_CENSUS_BAD)/extra/
	@{ cat $(CENSUS_SIGNOFF)/power/instances.tsv; \
		printf 'u_extra.flop$$_DFF_P_\tSDFHx1_ASAP7_75t_R\t1e-06\t0.0\t0.0\t1e-06\n'; } \
		> $(FLOP_CENSUS_BAD)/extra/power/instances.tsv
	@! $(FLOP_CENSUS) $(CENSUS_NETLIST) $(FLOP_CENSUS_BAD)/extra $(FLOP_CENSUS_LIBS)
	@echo "flop-census-bad: PASS (the cut activity line and the extra flop both failed the census)"

# A functional ECO on the routed layout that the flow above builds: the RTL and bench changes are patches in eco/,
# applied to a copy. The layout's netlists are patched by a script that holds the ECO's rule, its routed database
# takes the patched netlist, and the flow's ECO stage times the result and repairs only where a path misses.
# The ECO's copy, netlists, layout, views and checks are in build/eco. Release 1.3 was made so (commit 596888f).
ECO_ROOT := $(BUILD_ROOT)/eco
ECO_HOOK := tools/eco_hook.tcl
ECO_BUILD := $(ECO_ROOT)/$(TOP)
ECO_SRC := $(ECO_ROOT)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BENCH_FILES := tb/pdaf_reference.sv tb/lamoille_pdaf_tb.sv
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(ECO_BENCH_FILES))
ECO_LABEL_OLD ?= 1.4
ECO_LABEL_NEW ?= eco
eco_stamp = $(ECO_STAMPS)/$(1)-$($(2)_KEY)

ECO_SRC_KEY := $(call content_hash,$(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_PATCHES),)
ECO_NETLIST_KEY := $(call content_hash,eco/patch_netlist.py,$(ECO_KEY))
ECO_LAYOUT_KEY := $(call content_hash,$(FLOW_COMMON) $(ECO_HOOK) eco/layout.tcl flow/eco.tcl,$(ECO_NETLIST_KEY))
ECO_GDS_KEY := $(call content_hash,flow/stream_gds.py,$(ECO_LAYOUT_KEY) $(notdir $(GDS_FILES)))
ECO_VIEWS_KEY := $(call content_hash,$(FLOW_COMMON) flow/views.tcl $(SDC) scripts/scan_chains.py scripts/views_manifest.py,$(ECO_GDS_KEY) $(notdir $(TYPICAL_LIBS)))
ECO_FLOW_ENV = $(FLOW_ENV) BUILD='$(ECO_BUILD)' ECO_HOOK='$(ECO_HOOK)' ECO_BASE='$(BUILD)/route/final.odb' \
	ECO_NETLIST='$(ECO_BUILD)/netlist/final.v'

# the ECO's RTL and bench: a copy with the patches. With no patch in eco/ no ECO is pending, and the target fails.
eco-src: $(call eco_stamp,src,ECO_SRC)
$(call eco_stamp,src,ECO_SRC):
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no ECO is pending (no patch in eco/)"; exit 1; }
	@rm -rf $(ECO_SRC) $(ECO_STAMPS)/src-* && mkdir -p $(ECO_SRC) $(ECO_STAMPS)
	@cp --parents $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch --quiet --forward -p1 -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
		echo "eco-src: $$patch applied"; \
	done
	@touch $@

# the ECO's rule patched into the layout's synthesized and final netlists; each diff is the whole change
ECO_PATCH_NETLIST = python3 eco/patch_netlist.py
eco-netlist: $(call eco_stamp,netlist,ECO_NETLIST)
$(call eco_stamp,netlist,ECO_NETLIST): | $(call eco_stamp,src,ECO_SRC) $(call stamp,eco,ECO)
	@rm -f $(ECO_STAMPS)/netlist-* && mkdir -p $(ECO_BUILD)/netlist $(ECO_STAMPS)
	@$(ECO_PATCH_NETLIST) $(BUILD)/synth/$(TOP).v $(ECO_BUILD)/netlist/$(TOP).v --report $(ECO_BUILD)/netlist/synth.rpt
	@$(ECO_PATCH_NETLIST) $(BUILD)/route/final.v $(ECO_BUILD)/netlist/final.v --report $(ECO_BUILD)/netlist/final.rpt
	@diff -u $(BUILD)/synth/$(TOP).v $(ECO_BUILD)/netlist/$(TOP).v > $(ECO_BUILD)/netlist/synth.diff; [ $$? = 1 ]
	@diff -u $(BUILD)/route/final.v $(ECO_BUILD)/netlist/final.v > $(ECO_BUILD)/netlist/final.diff; [ $$? = 1 ]
	@touch $@

# the routed database takes the patched netlist, then the flow's ECO stage and the clock report
eco-layout: $(call eco_stamp,layout,ECO_LAYOUT)
$(call eco_stamp,layout,ECO_LAYOUT): | $(call eco_stamp,netlist,ECO_NETLIST)
	@rm -f $(ECO_STAMPS)/layout-* $(ECO_STAMPS)/gds-* $(ECO_STAMPS)/views-* && mkdir -p $(ECO_BUILD)/logs
	@echo "eco-layout: eco/layout.tcl, log in $(ECO_BUILD)/logs/eco_layout.log"
	@$(ECO_FLOW_ENV) $(PNR_RUN) -log $(ECO_BUILD)/logs/eco_layout.log eco/layout.tcl > /dev/null
	@grep -E '^eco layout|: wns ' $(ECO_BUILD)/logs/eco_layout.log
	@echo "eco-layout: flow/eco.tcl, log in $(ECO_BUILD)/logs/eco.log"
	@$(ECO_FLOW_ENV) $(PNR_RUN) -log $(ECO_BUILD)/logs/eco.log flow/eco.tcl > /dev/null
	@grep -E '^eco: |^final' $(ECO_BUILD)/logs/eco.log
	@$(MAKE) --no-print-directory clock-report BUILD=$(ECO_BUILD) FINAL_STAMP= CLOCK_REPORT_STAGES=final
	@touch $@

eco-gds: $(call eco_stamp,gds,ECO_GDS)
$(call eco_stamp,gds,ECO_GDS): | $(call eco_stamp,layout,ECO_LAYOUT)
	$(call stream_gds,$(ECO_BUILD))
	@touch $@

eco-views: $(call eco_stamp,views,ECO_VIEWS)
$(call eco_stamp,views,ECO_VIEWS): | $(call eco_stamp,gds,ECO_GDS)
	$(call write_views,$(ECO_BUILD),ECO_FLOW_ENV)
	@touch $@

# the README's picture: the routed layout's image reduced to 64 colours
readme-picture: $(call stamp,eco,ECO)
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' IMAGE_DEF=$(BUILD)/route/final.def \
		IMAGE_PNG=$(BUILD)/reports/final.png IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	convert $(BUILD)/reports/final.png -colors 64 PNG8:doc/images/routed.png

# the ECO's footprint from the flow's routed DEF: cells added, removed, resized and moved, and nets rerouted,
# by name. It fails unless the cells added are those of the netlist patch, and the power grid and the M7 bands
# are unchanged; placement, tree, pins and outline are the sign-off command's frozen check.
ECO_FINAL_STAMP ?= $(call eco_stamp,layout,ECO_LAYOUT)
ECO_ADDED = $(shell sed -n 's/^  added *\([^ ]*\) \([^ ]*\) .*/\2:\1/p' $(ECO_BUILD)/netlist/final.rpt 2>/dev/null)
ECO_FOOTPRINT = python3 eco/footprint.py $(BUILD_ROOT)/$(TOP)/route/final.def
eco-footprint: $(ECO_FINAL_STAMP)
	@test -n "$(ECO_ADDED)" || { echo "eco-footprint: FAIL (no added cell in $(ECO_BUILD)/netlist/final.rpt)"; exit 1; }
	@$(ECO_FOOTPRINT) $(ECO_BUILD)/route/final.def --added $(ECO_ADDED) --label-old $(ECO_LABEL_OLD) --label-new $(ECO_LABEL_NEW) \
		--rst $(ECO_BUILD)/reports/eco_footprint.rst

# deliberate test bugs, each in a copy of the ECO's DEF: a cell that the patch did not add, a power strap moved,
# and an M7 wire inside a band; each must fail the footprint
ECO_BAD := $(ECO_BUILD)/reports/bad_footprint
eco-footprint-bad: $(ECO_FINAL_STAMP)
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@python3 eco/def_fault.py $(ECO_BUILD)/route/final.def $(ECO_BAD)
	@for bad in $(ECO_BAD)/*.def; do \
		if $(ECO_FOOTPRINT) $$bad --added $(ECO_ADDED) > $$bad.log 2>&1; then \
			echo "eco-footprint-bad: FAIL ($$(basename $$bad) passed)"; exit 1; fi; \
		echo "eco-footprint-bad: $$(basename $$bad): $$(grep -m1 'FAIL' $$bad.log)"; \
	done

# the flow's synthesized netlist, patched and proved against the ECO's RTL, and the same netlist unpatched, which
# must not pass; these need no layout
eco-netlist-synth: eco-src synth
	@mkdir -p $(ECO_BUILD)/netlist
	@$(ECO_PATCH_NETLIST) $(BUILD)/synth/$(TOP).v $(ECO_BUILD)/netlist/synth_only.v
	@$(MAKE) --no-print-directory equiv-synth RTL_FILES='$(ECO_RTL_FILES)' CHECKS=$(ECO_ROOT)/checks \
		EQUIV_SYNTH=$(ECO_BUILD)/netlist/synth_only.v

eco-netlist-synth-bad: eco-src synth
	@$(MAKE) --no-print-directory equiv-synth-bad RTL_FILES='$(ECO_RTL_FILES)' CHECKS=$(ECO_ROOT)/checks

# everything from a clean checkout to GDS and the views, the sign-off command, and the project's own checks on
# the same layout. Every check runs, and the target fails unless the verdict is SIGNOFF PASS and each own
# check passed. SIGNOFF_LAYOUT=eco signs off a pending ECO's layout with its own configuration, which the ECO
# writes from eco/signoff.toml.
SIGNOFF_LAYOUT ?= flow
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
OWN_CHECKS := check-final check-abstract port-buffers enable-stall hold-correlation clock-report clock-gating xcheck \
	xcheck-synth gate-activity ram-x scan-flush equiv
ifeq ($(SIGNOFF_LAYOUT),eco)
SIGNOFF_CONFIG ?= signoff/$(TOP)_eco.toml
SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/$(TOP)_eco
SIGNOFF_VIEWS := eco-views
SIGNOFF_LOGS := $(ECO_BUILD)/logs
OWN_CHECKS += eco-footprint
FINAL_NETLIST_VARS := BUILD=$(ECO_BUILD) CHECKS=$(ECO_ROOT)/checks FINAL_STAMP= VIEWS_STAMP= ECO_FINAL_STAMP= \
	FLOORPLAN_DEF=$(BUILD)/floorplan/floorplan.def CLOCK_REPORT_STAGES=final RTL_FILES='$(ECO_RTL_FILES)' \
	GATE_ACTIVITY_BENCH='$(ECO_BENCH)' \
	SCAN_NETLIST=$(ECO_BUILD)/route/final.v EQUIV_NETLIST=$(ECO_BUILD)/route/final.v
else
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_OUT ?= $(BUILD_ROOT)/signoff/$(TOP)
SIGNOFF_VIEWS := views
SIGNOFF_LOGS := $(BUILD)/logs
FINAL_NETLIST_VARS := SCAN_NETLIST=$(BUILD)/route/final.v EQUIV_NETLIST=$(BUILD)/route/final.v
endif

signoff: $(SIGNOFF_VIEWS) $(if $(filter eco,$(SIGNOFF_LAYOUT)),eco-src)
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 \
		| tee $(SIGNOFF_LOGS)/signoff.log; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_LOGS)/signoff.log | tail -n 1); \
	[ "$$verdict" = "SIGNOFF PASS" ] || failed="$$failed sign-off($${verdict:-no verdict})"; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(FINAL_NETLIST_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS (SIGNOFF PASS and $(words $(OWN_CHECKS)) own checks: $(OWN_CHECKS))"

# deliberate test bug: a copy of the configuration whose constraints have a 400 ps clock. The whole target
# runs on it and must fail.
BAD_SIGNOFF := $(BUILD)/reports/bad_signoff
signoff-bad: $(SIGNOFF_VIEWS) $(if $(filter eco,$(SIGNOFF_LAYOUT)),eco-src)
	@rm -rf $(BAD_SIGNOFF) && mkdir -p $(BAD_SIGNOFF)
	@sed 's/set clock_period 833/set clock_period 400/' $(SDC) > $(BAD_SIGNOFF)/$(TOP).sdc
	@sed 's|"$(SDC)"|"$(BAD_SIGNOFF)/$(TOP).sdc"|' $(SIGNOFF_CONFIG) > $(BAD_SIGNOFF)/$(TOP).toml
	@! cmp -s $(SDC) $(BAD_SIGNOFF)/$(TOP).sdc && ! cmp -s $(SIGNOFF_CONFIG) $(BAD_SIGNOFF)/$(TOP).toml \
		|| { echo "signoff-bad: the copies are unchanged"; exit 1; }
	@if $(MAKE) --no-print-directory signoff SIGNOFF_CONFIG=$(BAD_SIGNOFF)/$(TOP).toml \
		SIGNOFF_OUT=$(BUILD_ROOT)/signoff/fast_clock; then echo "signoff-bad: FAIL (the target passed)"; exit 1; fi
	@echo "signoff-bad: the 400 ps clock failed the target"

# an earlier release rebuilt from its commit in a folder of its own (make release-1.3-views and so on), and the
# views of this layout compared with one of them: outline, pins, M7 bands, supplies, Liberty, the views'
# constraints, scan chains, clock insertion and skew, and power and IR drop against the figures of that
# release's sign-off run. The comparison is written to doc/ for the integration notes. Release 1.3 is an ECO on
# release 1.2's layout, so its views come from that commit's ECO targets.
RELEASE_COMMIT_1.0 := 387e5d2
RELEASE_COMMIT_1.1 := 810073b
RELEASE_COMMIT_1.2 := 353f497
RELEASE_COMMIT_1.3 := 596888f
RELEASE_COMMIT_1.4 := bc77606
RELEASE_COMMIT_1.5 := 05b5744
RELEASE_COMMIT_1.6 := fa88ea0
RELEASE_COMMIT_1.7 := 5ec4d90
RELEASE_TARGET_1.3 := eco-views
RELEASE_LAYOUT_1.3 := build/eco/$(TOP)
RELEASE_DEF_SHA256_1.2 := 7d1ad46edbd054ea51bbf3fd206a013350a59633bf0402d565be7189573791b9
RELEASE_DEF_SHA256_1.3 := 424f384819992404751cc941b258bbf8ecd63489d0481b6b2b7881c6450feb97
RELEASE_DEF_SHA256_1.4 := d38f48e9d77556523f5d0f58e9b76d79713f1d5299bdce4ddab9514490fe52a7
RELEASE_DEF_SHA256_1.5 := e8ccaf6a6280b22210cf6bc3318b182ff4256e7410f7e40bc3f93d8b3d355360
RELEASE_DEF_SHA256_1.6 := 147fa415b469a53b6d7d5a9fe0a937259f8f298c983aaa127e1c51f43623916c
RELEASE_DEF_SHA256_1.7 := 2f81ad7262dc24ed2bd1708246fc02c4b1415826a642e5199e32fadc6bd115cd
RELEASE_FIGURES_1.0 := runs/10_release_figures.csv
RELEASE_FIGURES_1.1 := runs/11_power_figures.csv
RELEASE_FIGURES_1.2 := runs/15_release_figures.csv
RELEASE_FIGURES_1.3 := runs/18_release_figures.csv
RELEASE_FIGURES_1.4 := runs/24_release_figures.csv
RELEASE_FIGURES_1.5 := runs/28_release_figures.csv
RELEASE_FIGURES_1.6 := runs/34_release_figures.csv
RELEASE_FIGURES_1.7 := runs/38_release_figures.csv
release_layout = $(BUILD_ROOT)/release_$(1)/$(or $(RELEASE_LAYOUT_$(1)),build/$(TOP))

release-%-views:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release-$*-views: no such release"; exit 1; }
	@rm -rf $(BUILD_ROOT)/release_$* && mkdir -p $(BUILD_ROOT)/release_$*
	@git archive $(RELEASE_COMMIT_$*) | tar -x -C $(BUILD_ROOT)/release_$*
	@$(MAKE) --no-print-directory -C $(BUILD_ROOT)/release_$* $(or $(RELEASE_TARGET_$*),views)
	@if [ -n "$(RELEASE_DEF_SHA256_$*)" ]; then \
		echo "$(RELEASE_DEF_SHA256_$*)  $(call release_layout,$*)/route/final.def" | sha256sum --check --quiet \
			|| { echo "release-$*-views: FAIL (the routed DEF is not release $*'s)"; exit 1; }; \
		echo "release-$*-views: the routed DEF is release $*'s, byte for byte (SHA-256 $(RELEASE_DEF_SHA256_$*))"; \
	else sha256sum $(call release_layout,$*)/route/final.def; fi

# the project's proof on release 1.3's ECO, as rebuilt by make release-1.3-views: its final netlist against its
# RTL must prove, and release 1.2's synthesized netlist, which lacks the ECO's rule, must be refuted
RELEASE_1.3_BUILD := $(BUILD_ROOT)/release_1.3/build
RELEASE_1.3_RTL := $(addprefix $(RELEASE_1.3_BUILD)/eco/src/,$(RTL_FILES))
release-1.3-equiv:
	@test -s $(RELEASE_1.3_BUILD)/eco/$(TOP)/route/final.v || { echo "release-1.3-equiv: run make release-1.3-views first"; exit 1; }
	@$(MAKE) --no-print-directory -C $(BUILD_ROOT)/release_1.3 eco-src
	@$(MAKE) --no-print-directory equiv RTL_FILES='$(RELEASE_1.3_RTL)' CHECKS=$(RELEASE_1.3_BUILD)/checks \
		EQUIV_NETLIST=$(RELEASE_1.3_BUILD)/eco/$(TOP)/route/final.v

release-1.3-equiv-bad:
	@test -s $(RELEASE_1.3_BUILD)/$(TOP)/synth/$(TOP).v || { echo "release-1.3-equiv-bad: run make release-1.3-views first"; exit 1; }
	@$(MAKE) --no-print-directory -C $(BUILD_ROOT)/release_1.3 eco-src
	@$(MAKE) --no-print-directory equiv-synth-bad RTL_FILES='$(RELEASE_1.3_RTL)' CHECKS=$(RELEASE_1.3_BUILD)/checks \
		EQUIV_SYNTH=$(RELEASE_1.3_BUILD)/$(TOP)/synth/$(TOP).v

COMPARE_RELEASE ?= 1.4
THIS_RELEASE := 1.7
COMPARE_DIR := $(call release_layout,$(COMPARE_RELEASE))
# each port's pin capacitance in every Liberty view stays within 0.3 fF or 10% of release 1.4's, the last
# release before 1.6 whose port buffers all stood at their pins
PIN_CAPACITANCE_BOUND_1.4 := 0.3,10
PIN_CAPACITANCE_BOUND ?= $(PIN_CAPACITANCE_BOUND_$(COMPARE_RELEASE))
COMPARE_VIEWS = python3 scripts/compare_views.py --old $(COMPARE_DIR)/views --old-label $(COMPARE_RELEASE) \
	$(if $(PIN_CAPACITANCE_BOUND),--pin-capacitance-bound $(PIN_CAPACITANCE_BOUND))

compare-views: $(call stamp,views,VIEWS)
	@test -s $(COMPARE_DIR)/views/MANIFEST.txt || { echo "compare-views: run make release-$(COMPARE_RELEASE)-views first"; exit 1; }
	@$(COMPARE_VIEWS) --new $(VIEWS) --new-label $(THIS_RELEASE) \
		--old-clock $(COMPARE_DIR)/reports --new-clock $(BUILD)/reports \
		--old-signoff $(RELEASE_FIGURES_$(COMPARE_RELEASE)) --new-signoff $(SIGNOFF_OUT)/report.json \
		--def $(BUILD)/route/final.def --old-def $(COMPARE_DIR)/route/final.def \
		--rst doc/views_$(COMPARE_RELEASE)_$(THIS_RELEASE).rst

# deliberate test bug: a copy of this layout's views with one output pin's capacitance 1 fF higher in the SS
# func model must fail the bound against release 1.4
COMPARE_VIEWS_BAD := $(BUILD)/reports/bad_views_capacitance
compare-views-bad: $(call stamp,views,VIEWS)
	@test -n "$(PIN_CAPACITANCE_BOUND)" || { echo "compare-views-bad: no pin capacitance bound against release $(COMPARE_RELEASE)"; exit 1; }
	@test -s $(COMPARE_DIR)/views/MANIFEST.txt || { echo "compare-views-bad: run make release-$(COMPARE_RELEASE)-views first"; exit 1; }
	@rm -rf $(COMPARE_VIEWS_BAD) && mkdir -p $(COMPARE_VIEWS_BAD)
	@cp $(VIEWS)/* $(COMPARE_VIEWS_BAD)/
	@awk '/pin\("m_axis_tlast"\)/ { inside = 1 } \
		inside && $$1 == "capacitance" { sub(/[0-9.]+;/, sprintf("%.4f;", $$3 + 1.0)); inside = 0 } { print }' \
		$(VIEWS)/$(TOP)_ss_func.lib > $(COMPARE_VIEWS_BAD)/$(TOP)_ss_func.lib
	@! cmp -s $(VIEWS)/$(TOP)_ss_func.lib $(COMPARE_VIEWS_BAD)/$(TOP)_ss_func.lib \
		|| { echo "compare-views-bad: FAIL (the model is unchanged)"; exit 1; }
	@if $(COMPARE_VIEWS) --new $(COMPARE_VIEWS_BAD) > $(COMPARE_VIEWS_BAD)/compare.log 2>&1; then \
		echo "compare-views-bad: FAIL (the raised pin capacitance passed)"; exit 1; fi
	@grep -q 'beyond the bound in ss_func (first: ss_func m_axis_tlast' $(COMPARE_VIEWS_BAD)/compare.log \
		|| { tail -3 $(COMPARE_VIEWS_BAD)/compare.log; echo "compare-views-bad: FAIL (not failed on m_axis_tlast)"; exit 1; }
	@echo "compare-views-bad: m_axis_tlast 1 fF higher in the SS func model failed the bound against release $(COMPARE_RELEASE)"

.PHONY: check-place check-place-bad enable-stall enable-stall-bad hold-correlation hold-correlation-bad check-final \
	clock-gating clock-gating-bad check-abstract check-abstract-bad port-buffers port-buffers-bad closure-paths \
	path-budget signoff signoff-bad compare-views compare-views-bad eco-src eco-netlist eco-layout eco-gds eco-views eco-footprint \
	eco-footprint-bad eco-netlist-synth eco-netlist-synth-bad readme-picture release-1.3-equiv release-1.3-equiv-bad

include tools/checks.mk

# every cell of a routed layout by class, with the delay cells of hold repair by endpoint and those on the
# accumulate loop by window, the SLVT cells by setup slack and the scan links by clock leaf. Any build folder
# can be counted (CENSUS_BUILD), read only; the totals must equal the sign-off figures of that layout, by
# default those of this release's record run.
CENSUS_BUILD ?= $(BUILD)
CENSUS_OUT ?= $(BUILD)/reports
CENSUS_FIGURES ?= $(RELEASE_FIGURES_$(THIS_RELEASE))
CENSUS_CELLS ?= $(shell sed -n 's/^placed_cells,//p' $(CENSUS_FIGURES) 2>/dev/null)
CENSUS_AREA ?= $(shell sed -n 's/^cell_area_um2,//p' $(CENSUS_FIGURES) 2>/dev/null)
# from release 1.6 no delay cell of hold repair stands on an accumulate loop path; an earlier layout is counted
# with CENSUS_LOOP_MAX empty
CENSUS_LOOP_MAX ?= 0

cell-census:
	@mkdir -p $(CENSUS_OUT)
	@echo "cell-census: scripts/cell_census.tcl on $(CENSUS_BUILD), log in $(CENSUS_OUT)/cell_census.log"
	@$(FLOW_ENV) BUILD='$(CENSUS_BUILD)' CENSUS_TSV='$(CENSUS_OUT)/cell_census.tsv' $(PNR_RUN) \
		-log $(CENSUS_OUT)/cell_census.log scripts/cell_census.tcl > /dev/null \
		|| { grep -E 'rror' $(CENSUS_OUT)/cell_census.log; echo "cell-census: FAIL (the census did not run)"; exit 1; }
	@python3 scripts/cell_census.py $(CENSUS_OUT)/cell_census.tsv --cells '$(CENSUS_CELLS)' --area '$(CENSUS_AREA)' \
		$(if $(CENSUS_LOOP_MAX),--loop-max $(CENSUS_LOOP_MAX)) --rst $(CENSUS_OUT)/cell_census.rst

# deliberate test bugs: the census table less one flop's line must fail the totals, and a table whose first
# delay cell of hold repair stands on window 0's loop must fail the loop's limit of zero
cell-census-bad:
	@test -s $(CENSUS_OUT)/cell_census.tsv || { echo "cell-census-bad: run make cell-census first"; exit 1; }
	@awk -F'\t' '!dropped && $$5 == "flop" { dropped = 1; next } { print }' $(CENSUS_OUT)/cell_census.tsv \
		> $(CENSUS_OUT)/cell_census_bad.tsv
	@if python3 scripts/cell_census.py $(CENSUS_OUT)/cell_census_bad.tsv --cells '$(CENSUS_CELLS)' \
		--area '$(CENSUS_AREA)'; then echo "cell-census-bad: FAIL (the short table passed)"; exit 1; fi
	@echo "cell-census-bad: the table less one line failed the census"
	@awk -F'\t' -v OFS='\t' '!moved && $$5 == "hold_delay" { $$(NF - 1) = 0; $$NF = "read"; moved = 1 } { print }' \
		$(CENSUS_OUT)/cell_census.tsv > $(CENSUS_OUT)/cell_census_loop_bad.tsv
	@! cmp -s $(CENSUS_OUT)/cell_census.tsv $(CENSUS_OUT)/cell_census_loop_bad.tsv \
		|| { echo "cell-census-bad: FAIL (no delay cell to put on the loop)"; exit 1; }
	@if python3 scripts/cell_census.py $(CENSUS_OUT)/cell_census_loop_bad.tsv --cells '$(CENSUS_CELLS)' \
		--area '$(CENSUS_AREA)' --loop-max 0 > $(CENSUS_OUT)/cell_census_loop_bad.log; then \
		echo "cell-census-bad: FAIL (a delay cell on the loop passed)"; exit 1; fi
	@grep -q 'delay cells on accumulate loop paths, at most 0' $(CENSUS_OUT)/cell_census_loop_bad.log \
		|| { tail -2 $(CENSUS_OUT)/cell_census_loop_bad.log; echo "cell-census-bad: FAIL (not failed on the loop)"; exit 1; }
	@echo "cell-census-bad: a delay cell put on window 0's loop failed the loop's limit"

.PHONY: cell-census cell-census-bad
