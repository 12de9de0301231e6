# run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools.mk in the environment
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# libraries: slow corner cells, then the macros, whose time unit must not win
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and scan flops are put in by the layout flow
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay by name and polarity, so that replicated enables survive and scan and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results
report_checks -path_count 10 -format end
report_cell_usage -flat
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
