TOP := lamoille_pdaf
PARAMETERS ?=
BUILD_ROOT := build
BUILD := $(BUILD_ROOT)/$(TOP)
STAMPS := $(BUILD)/stamps

include tools/tools.mk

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

RTL_FILES ?= $(wildcard rtl/pdaf_pkg.sv) $(sort $(filter-out rtl/pdaf_pkg.sv,$(wildcard rtl/*.sv)))
SDC := constraints/$(TOP).sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl

# each stage's stamp is named by a hash of its inputs' content and of the stage before it, so that a fresh
# checkout with new file dates rebuilds nothing that is current.
content_hash = $(shell { cat $(1) 2>/dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)

SYNTH_KEY := $(call content_hash,$(RTL_FILES) $(SDC) $(TOOL_FILES),$(PARAMETERS) $(SYNTH_DONT_USE) $(notdir $(SLOW_LIBS) $(MACRO_LIBS)))
FLOORPLAN_KEY := $(call content_hash,$(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl,$(SYNTH_KEY))
GLOBAL_PLACE_KEY := $(call content_hash,$(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/pins.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call content_hash,$(FLOW_COMMON) flow/detail_place.tcl,$(GLOBAL_PLACE_KEY) $(notdir $(FAST_LIBS)))

stamp = $(STAMPS)/$(1)-$($(2)_KEY)

FLOW_ENV = TOP='$(TOP)' BUILD='$(BUILD)' SDC='$(SDC)' TECH_LEF='$(TECH_LEF)' \
	CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	FAST_LIBS='$(FAST_LIBS) $(MACRO_LIBS)' PLATFORM_DIR='$(PLATFORM_DIR)'

# run_stage STAGE SCRIPT: run one flow step, keep its log, and leave only the new stamp of that stage
define run_stage
	@rm -f $(STAMPS)/$(1)-*
	@echo "$(1): $(2), log in $(BUILD)/logs/$(1).log"
	@$(FLOW_ENV) $(PNR_RUN) -log $(BUILD)/logs/$(1).log $(2) > /dev/null
	@grep -E ': wns ' $(BUILD)/logs/$(1).log || true
	@touch $@
endef

.PHONY: all synth floorplan global_place place check-floorplan check-floorplan-bad images clean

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

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-floorplan: $(call stamp,place,PLACE)
	$(CHECK_FLOORPLAN) --floorplan $(BUILD)/floorplan/floorplan.def --placed $(BUILD)/place/placed.def

# the check must fail on a small layout that breaks the targets
check-floorplan-bad:
	! $(CHECK_FLOORPLAN) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def

# pictures of the floorplan and the placement, without the supply grid
images: $(call stamp,place,PLACE)
	@for stage in floorplan/floorplan place/placed; do \
		TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' IMAGE_DEF=$(BUILD)/$$stage.def \
		IMAGE_PNG=$(BUILD)/reports/$$(basename $$stage).png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1 || exit 1; \
		echo "wrote $(BUILD)/reports/$$(basename $$stage).png"; \
	done

clean:
	rm -rf $(BUILD)
