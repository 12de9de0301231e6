# The checks read what the flow left and never start a flow stage, so run the flow first.
CHECKS := $(BUILD_ROOT)/checks
CHECK_THREADS := 4

# equivalence; the proof synthesizes the RTL under proof with the flow's settings for its hints, so that an
# ECO's netlists are guided by the stages of the ECO's own RTL
EQUIV_NETLIST ?= $(BUILD)/place/placed.v
EQUIV_SYNTH ?= $(BUILD)/synth/$(TOP).v
EQUIV_BUDGET_S ?= 1800
EQUIV_RUN = TOP='$(TOP)' RTL_FILES='$(RTL_FILES)' EQUIV_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_PARAMETERS='$(PARAMETERS)' \
	SYNTH_SDC='$(SDC)' CHECKS='$(CHECKS)' EQUIV_THREADS='$(CHECK_THREADS)' EQUIV_BUDGET_S='$(EQUIV_BUDGET_S)' \
	tools/equiv.sh

.PHONY: equiv equiv-synth equiv-synth-bad equiv-bad

equiv:
	@$(EQUIV_RUN) $(basename $(notdir $(EQUIV_NETLIST))) $(EQUIV_NETLIST) --drop-scan-out

equiv-synth:
	@$(EQUIV_RUN) $(basename $(notdir $(EQUIV_SYNTH))) $(EQUIV_SYNTH)

# a synthesized netlist that the RTL no longer matches (release 1.2's against the RTL of release 1.3) must be
# refuted. The proof with free registers ends with no answer on it, so registers are paired by name, which
# finds the register whose data differs.
equiv-synth-bad:
	@$(EQUIV_RUN) $(basename $(notdir $(EQUIV_SYNTH)))_refuted $(EQUIV_SYNTH) --paired --expect-fail

# deliberate test bug: the buffer that drives m_axis_tlast in the placed netlist becomes an inverter, and the
# check must find it. An AND2 turned OR2 deep inside (--swap-cell) is found too, but as no answer after 15 minutes.
equiv-bad:
	@mkdir -p $(CHECKS)/faults
	@python3 scripts/netlist_fault.py $(EQUIV_NETLIST) $(CHECKS)/faults/placed_gate_swap.v \
		--swap-driver m_axis_tlast INVx2_ASAP7_75t_R
	@$(EQUIV_RUN) placed_gate_swap $(CHECKS)/faults/placed_gate_swap.v --drop-scan-out --expect-fail

# simulation of netlists, four-state from an unknown start, cells without delays
SIM_NETLIST = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS)
MACRO_MODELS := macros/pdaf_bin_ram_probe.sv macros/fakeregfile_128x64.sv macros/fakeram7_256x32.sv

# scan shift
SCAN_NETLIST ?= $(BUILD)/place/placed.v
SCAN_RUN = TOP='$(TOP)' CHECKS='$(CHECKS)' SIMULATE='$(SIM_NETLIST)' \
	CELL_MODEL_DIR='$(PLATFORM_DIR)/verilog/stdcell' MACRO_MODELS='$(MACRO_MODELS)' scripts/scan_flush.sh

.PHONY: scan-flush scan-flush-bad

scan-flush:
	@$(SCAN_RUN) $(basename $(notdir $(SCAN_NETLIST))) $(SCAN_NETLIST)

# deliberate test bug: the middle flop of chain 5 takes its scan input from a constant, and the check must fail
scan-flush-bad:
	@mkdir -p $(CHECKS)/faults
	@python3 scripts/netlist_fault.py $(SCAN_NETLIST) $(CHECKS)/faults/chain_cut.v --cut-chain 5 --top $(TOP)
	@! $(SCAN_RUN) chain_cut $(CHECKS)/faults/chain_cut.v
	@echo "scan-flush-bad: PASS (the cut chain was found)"

# four-state reset
XCHECK_RUN = CHECKS='$(CHECKS)' SIMULATE='$(SIM_NETLIST)' CELL_MODEL_DIR='$(PLATFORM_DIR)/verilog/stdcell' \
	MACRO_MODELS='$(MACRO_MODELS)' scripts/xcheck.sh

.PHONY: xcheck xcheck-synth xcheck-bad

# a reset of one edge, shorter than the reset tree, as well as one that reaches every unit while rst_n is low
xcheck:
	@$(XCHECK_RUN) rtl $(RTL_FILES)
	@$(XCHECK_RUN) rtl_one_edge --reset-edges 1 $(RTL_FILES)

xcheck-synth:
	@$(XCHECK_RUN) synth $(BUILD)/synth/$(TOP).v
	@$(XCHECK_RUN) synth_one_edge --reset-edges 1 $(BUILD)/synth/$(TOP).v

# deliberate test bug: m_axis_tvalid keeps its own value in reset instead of clearing, in a copy of the RTL
XCHECK_BAD := $(CHECKS)/faults/rtl_no_tvalid_reset
xcheck-bad:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)
	@sed "s/m_axis_tvalid <= 1'b0;/m_axis_tvalid <= m_axis_tvalid;/" rtl/pdaf_record_output.sv \
		> $(XCHECK_BAD)/pdaf_record_output.sv
	@! cmp -s rtl/pdaf_record_output.sv $(XCHECK_BAD)/pdaf_record_output.sv || \
		{ echo "xcheck-bad: FAIL (the reset of m_axis_tvalid was not found in the RTL)"; exit 1; }
	@$(XCHECK_RUN) no_tvalid_reset --expect-unknown m_axis_tvalid \
		$(filter-out rtl/pdaf_record_output.sv,$(RTL_FILES)) $(XCHECK_BAD)/pdaf_record_output.sv

# clock-gate activity over the workload run, with counters bound outside the design
GATE_ACTIVITY_RUN = CHECKS='$(CHECKS)' SIMULATE='$(SIM_NETLIST)' CELL_MODEL_DIR='$(PLATFORM_DIR)/verilog/stdcell' \
	MACRO_MODELS='$(MACRO_MODELS)' scripts/gate_activity.sh
GATE_ACTIVITY_BENCH := tb/pdaf_reference.sv tb/lamoille_pdaf_tb.sv
GATE_ACTIVITY_BAD := $(CHECKS)/faults/rtl_ram_write_pin_high

.PHONY: gate-activity gate-activity-bad

gate-activity:
	@$(GATE_ACTIVITY_RUN) workload $(RTL_FILES) $(GATE_ACTIVITY_BENCH)

# deliberate test bugs: the testbench forces the estimator's lane bank gate open, a bin RAM's read gate open
# for forwarded updates or its write gate open for sums that the next update rewrites, or the gain RAM's gate
# open for every sample, and a copy of the RTL ties the bin RAMs' write enable pins high behind their gated
# clocks. No port shows any of them.
gate-activity-bad:
	@$(GATE_ACTIVITY_RUN) bank_gate_open --expect-idle u_statistics.u_estimator.u_bank_gate +gate_fault \
		$(RTL_FILES) $(GATE_ACTIVITY_BENCH)
	@$(GATE_ACTIVITY_RUN) ram_read_forwarded --expect-idle 'u_statistics.g_window[0].u_window.u_bin_ram.u_read_gate' \
		+ram_gate_fault $(RTL_FILES) $(GATE_ACTIVITY_BENCH)
	@$(GATE_ACTIVITY_RUN) ram_write_rewritten --expect-idle 'u_statistics.g_window[0].u_window.u_bin_ram.u_write_gate' \
		+ram_write_fault $(RTL_FILES) $(GATE_ACTIVITY_BENCH)
	@$(GATE_ACTIVITY_RUN) gain_read_held --expect-idle 'u_normalizer.u_gain_ram.u_ram_gate' \
		+gain_read_fault $(RTL_FILES) $(GATE_ACTIVITY_BENCH)
	@rm -rf $(GATE_ACTIVITY_BAD) && mkdir -p $(GATE_ACTIVITY_BAD)
	@sed 's/\.wen_in    (write_enable),/.wen_in    (1'"'"'b1),/' rtl/pdaf_bin_ram.sv > $(GATE_ACTIVITY_BAD)/pdaf_bin_ram.sv
	@! cmp -s rtl/pdaf_bin_ram.sv $(GATE_ACTIVITY_BAD)/pdaf_bin_ram.sv || \
		{ echo "gate-activity-bad: FAIL (the write enable pin was not found in the RTL)"; exit 1; }
	@$(GATE_ACTIVITY_RUN) ram_write_pin_high --expect-missed 'u_statistics.g_window[6].u_window.u_bin_ram.u_write_gate' \
		$(filter-out rtl/pdaf_bin_ram.sv,$(RTL_FILES)) $(GATE_ACTIVITY_BAD)/pdaf_bin_ram.sv $(GATE_ACTIVITY_BENCH)

# RAM accesses, front-end enable and samples over the workload run, counted by a bench around the testbench
RAM_CENSUS_RUN = CHECKS='$(CHECKS)' SIMULATE='$(SIM_NETLIST)' CELL_MODEL_DIR='$(PLATFORM_DIR)/verilog/stdcell' \
	MACRO_MODELS='$(MACRO_MODELS)' python3 scripts/ram_census.py
RAM_CENSUS_BAD := $(CHECKS)/faults/census_ram_write_pin_high

.PHONY: ram-census ram-census-bad

ram-census:
	@$(RAM_CENSUS_RUN) workload --rst $(CHECKS)/census/ram_census.rst $(RTL_FILES) $(GATE_ACTIVITY_BENCH)

# deliberate test bug: a copy of the RTL ties the bin RAMs' write enable pins high, so the writes at the pins
# no longer add up to the sums and clears
ram-census-bad:
	@rm -rf $(RAM_CENSUS_BAD) && mkdir -p $(RAM_CENSUS_BAD)
	@sed 's/\.wen_in    (write_enable),/.wen_in    (1'"'"'b1),/' rtl/pdaf_bin_ram.sv > $(RAM_CENSUS_BAD)/pdaf_bin_ram.sv
	@! cmp -s rtl/pdaf_bin_ram.sv $(RAM_CENSUS_BAD)/pdaf_bin_ram.sv || \
		{ echo "ram-census-bad: FAIL (the write enable pin was not found in the RTL)"; exit 1; }
	@$(RAM_CENSUS_RUN) ram_write_pin_high --expect-fail \
		$(filter-out rtl/pdaf_bin_ram.sv,$(RTL_FILES)) $(RAM_CENSUS_BAD)/pdaf_bin_ram.sv $(GATE_ACTIVITY_BENCH)

# the bench with RAM read data unknown after each cycle without a read, as the kit states
RAM_X_RUN = CHECKS='$(CHECKS)' SIMULATE='$(SIM_NETLIST)' CELL_MODEL_DIR='$(PLATFORM_DIR)/verilog/stdcell' \
	MACRO_MODELS='$(MACRO_MODELS)' scripts/ram_x.sh

.PHONY: ram-x ram-x-bad

ram-x:
	@$(RAM_X_RUN) rtl $(RTL_FILES) $(GATE_ACTIVITY_BENCH)

# deliberate test bug: the gain stage takes the gain RAM's output in every cycle, not only after a read, in a
# copy of the RTL. The bench alone passes it, because the RAM model keeps its output while its clock is gated.
RAM_X_BAD := $(CHECKS)/faults/rtl_gain_word_always
ram-x-bad:
	@rm -rf $(RAM_X_BAD) && mkdir -p $(RAM_X_BAD)
	@sed 's/assign gain_source = read_done ? gain_word : gain_held;/assign gain_source = gain_word;/' \
		rtl/pdaf_normalizer.sv > $(RAM_X_BAD)/pdaf_normalizer.sv
	@! cmp -s rtl/pdaf_normalizer.sv $(RAM_X_BAD)/pdaf_normalizer.sv || \
		{ echo "ram-x-bad: FAIL (the gain source select was not found in the RTL)"; exit 1; }
	@$(RAM_X_RUN) gain_word_always --expect-fail --runs '+test=gaps' \
		$(filter-out rtl/pdaf_normalizer.sv,$(RTL_FILES)) $(RAM_X_BAD)/pdaf_normalizer.sv $(GATE_ACTIVITY_BENCH)
