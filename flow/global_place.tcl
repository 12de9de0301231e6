source [file join [file dirname [info script]] common.tcl]

open_stage floorplan slow

# a first placement for wire length alone, to stitch the chains and place the pins by
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] pins.tcl]

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
buffer_ports

# an input that timing-driven placement already buffered away from its pin is skipped by buffer_ports, so
# it gets its own buffer at the pin here
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set die_centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $net eq $clock_port_net} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set inward [expr {$pin_x < $die_centre_x ? 3.5 : -3.5}]
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] \
    -location [list [expr {[microns $pin_x] + $inward}] [microns $pin_y]] -buffer_name input
  puts "global place: [$bterm getName] buffered at its pin, ahead of [llength $loads] loads"
}

# the ports' own nets and buffers stay as buffer_ports left them, a buffer at each pin, so that timing repair
# can't move, resize or bypass a port's buffer and the views' pin loads and arcs hold from release to release
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && $net ne $clock_port_net && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
repair_design

save_stage global_place
report_stage global_place
