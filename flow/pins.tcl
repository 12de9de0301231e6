# pins stand where release 1.0 put them (flow/frozen_pins.txt), once the outline was frozen
set frozen_pins [file join [file dirname [info script]] frozen_pins.txt]
if {[file exists $frozen_pins]} {
  set block [ord::get_db_block]
  set stream [open $frozen_pins]
  set placed 0
  foreach line [split [read $stream] \n] {
    if {[string match #* $line] || [string trim $line] eq "" || [lindex $line 0] eq "pin"} {
      continue
    }
    lassign $line name direction edge layer x y
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of $frozen_pins is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.084 0.024} -force_to_die_boundary
    incr placed
  }
  close $stream
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    error "pins: $placed pins in $frozen_pins for $signal_ports signal ports"
  }
  puts "pins: $placed pins placed as frozen"
  return
}

set gain_ram [lindex [instances_of $gain_ram_master] 0]
set inputs {}
set outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getIoType] {
    INPUT { lappend inputs [$bterm getName] }
    OUTPUT { lappend outputs [$bterm getName] }
  }
}
set_io_pin_constraint -pin_names $inputs -region left:*
set_io_pin_constraint -pin_names $outputs -region right:*

# no pins beside the gain RAM, which would block their way in
set gain_box [$gain_ram getBBox]
set pin_gap [format "left:%.2f-%.2f" [expr {[microns [$gain_box yMin]] - 1}] [expr {[microns [$gain_box yMax]] + 1}]]
place_pins -hor_layers M4 -ver_layers M5 -exclude $pin_gap
