# run as: gatesyn tools/equiv_synth.tcl, with the SYNTH_* variables of tools/synth.tcl in the environment
# the flow's synthesis, which also writes the RTL as read with the netlist's flip-flops, the reference of a
# paired proof
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -words $::env(SYNTH_OUT)/words.v
}

source tools/synth.tcl
