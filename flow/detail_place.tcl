source [file join [file dirname [info script]] common.tcl]

open_stage global_place {slow fast}
estimate_parasitics -placement

# Each port's buffer (the first cell of an input, the last of an output) stands at its pin and is fixed there
# for every later stage, so that the views' pin loads and arcs hold from release to release. Repair then works
# around it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_port_net [[$block findBTerm clk] getNet]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq $clock_port_net || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set cells [$net getITerms]
  if {[llength $cells] != 1} {
    error "detail place: port [$bterm getName] has [llength $cells] cells on its net, not one buffer"
  }
  set buffer [[lindex $cells 0] getInst]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, $pin_y - $height / 2))}]
  $buffer setLocation $x $y
  lappend port_buffers $buffer
}
detailed_placement
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
}
puts "detail place: [llength $port_buffers] port buffers fixed at their pins"
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage placed
report_stage placed

# func mode with scan_en held low, as sign-off times it
set ::env(TIMING_MODE) func
read_sdc $::env(SDC)
report_stage placed_func
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/placed_func_ends.rpt
