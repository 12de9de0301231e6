# run with the flow's environment and BUDGET_STAGE (a stage of the flow)
source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(BUDGET_STAGE)
set ::clock_tree_built 1
open_stage $stage slow
set ::env(TIMING_MODE) func
read_sdc $::env(SDC)
if {[[[[ord::get_db_block] findBTerm clk] getNet] getWire] ne "NULL"} {
  extract_wires [stage_file $stage def] $::reports/budget_$stage.spef
  read_spef $::reports/budget_$stage.spef
  read_sdc $::env(SDC)
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

proc registers_matching {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    error "path budget: no cell matches $pattern"
  }
  return $found
}

proc ports_matching {pattern} {
  set found [get_ports -quiet $pattern]
  if {[llength $found] == 0} {
    error "path budget: no port matches $pattern"
  }
  return $found
}

# path groups, each by its start or end
set bin_rams [registers_matching *u_bin_ram.u_macro]
set groups [list \
  "normalizer product" [list -to [registers_matching {u_normalizer.product_*}]] \
  "accumulate loop" [list -from $bin_rams -to [get_pins -of_objects $bin_rams -filter "name=~wdata_in*"]] \
  "forward capture" [list -from $bin_rams -to [registers_matching {*u_window.written_word*}]] \
  "left-value broadcast" [list -from [registers_matching {*left_broadcast*}]] \
  "lane sums" [list -to [registers_matching {*u_lane.sad*}]] \
  "estimator" [list -to [registers_matching {u_statistics.u_estimator.*}]] \
  "scaler" [list -to [registers_matching {u_statistics.u_scaler.*}]] \
  "enable and stall copies" [list -from [registers_matching {*enable_copy* *u_record_output.stall*}]] \
  "stream inputs" [list -from [ports_matching {s_axis_t*}]] \
  "stream ready" [list -to [ports_matching s_axis_tready]] \
  "record ready" [list -from [ports_matching m_axis_tready]] \
  "record outputs" [list -to [ports_matching {m_axis_t*}]] \
  "RAM clock gate enables" [list -to [get_pins -of_objects [registers_matching {*_ram.u_*_gate.u_icg}] -filter "name==ENA"]] \
  "RAM inputs" [list -to [get_pins -of_objects [registers_matching {*u_bin_ram.u_macro *u_gain_ram.u_ram}] -filter "direction==input && name!~*clk*"]] \
  "all" {}]

# the accumulate loop of each window
foreach macro [get_cells *u_bin_ram.u_macro] {
  regexp {g_window\[([0-9]+)\]} [get_full_name $macro] -> window
  lappend groups "accumulate loop, window $window" \
    [list -from $macro -to [get_pins -of_objects $macro -filter "name=~wdata_in*"]]
}

set report $::reports/budget_$stage.rpt
set file [open $report w]
puts $file "path budget, stage $stage, corner slow, func mode, wires $wires, period [get_property [get_clocks clk] period]"
close $file
foreach {name selection} $groups {
  set file [open $report a]
  puts $file "group $name"
  close $file
  report_checks -path_delay max -group_path_count 1 {*}$selection -format full_clock_expanded -fields {input_pin} \
    -digits 2 >> $report
}
puts "path budget: $report"
