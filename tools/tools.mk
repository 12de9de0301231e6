# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 8
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
SYNTH_RUN = SYNTH_TOP='$(TOP)' SYNTH_OUT='$(BUILD)/synth' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_PARAMETERS='$(PARAMETERS)' \
	SYNTH_SOURCES='$(RTL_FILES)' SYNTH_SDC='$(SDC)' TIMING_MODE=implement \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT)

# place and route; the hook holds options of the tool's own, which the flow's scripts take from hold_repair_options
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit
PNR_HOOK := tools/pnr_hook.tcl

# equivalence
EQ_TOOL := eqcheck

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
