source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage routed {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set spef [stage_file final spef]

# one extraction of a stage's DEF, read for each corner, as sign-off times them. The constraints are read again
# on the extracted wires, because the port budgets' reference register is the one nearest the mean clock
# arrival when they are read: picked on the routed database without wires, it was 7 ps off the mean at FF.
proc extract_for_corners {stage} {
  extract_wires [stage_file $stage def] $::spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
  read_constraints
}

extract_for_corners routed
report_stage routed_extracted

# the spread of the late clock arrivals at the registers within the tree's bound, with 2 ps in hand for the
# repair that follows and the wires that it routes again: each leaf buffer that clocks a register earlier than
# the latest arrival less that takes the RVT twin of its LVT master, which keeps the footprint and the wires. It
# comes before the repair, since the swapped leaves move the hold of the paths that they clock.
set clock_spread [expr {$clock_max_skew - 2}]
set swapped {}
for {set round 0} {$round < 4} {incr round} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock==1"] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
    }
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  puts [format "eco: clock spread at the registers %.1f ps (%.1f to %.1f)" [expr {$latest - $earliest}] $earliest \
    $latest]
  if {$latest - $earliest <= $clock_spread} {
    break
  }

  set drivers {}
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival >= $latest - $clock_spread} {
      break
    }
    set source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set driver [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $source]]]
    set master [master_name $driver]
    if {[string match BUF*_ASAP7_75t_L $master]} {
      dict set drivers [$driver getName] $driver
    }
  }
  if {[dict size $drivers] == 0} {
    puts "eco: no LVT leaf buffer clocks the earliest registers"
    break
  }
  dict for {name driver} $drivers {
    set twin [[ord::get_db] findMaster [regsub {_L$} [master_name $driver] _R]]
    puts "eco: $name [master_name $driver] to [$twin getName]"
    $driver swapMaster $twin
    lappend swapped $name
  }
}

# where the earliest registers' leaves are RVT already, the swap goes up their clock paths: the nearest LVT
# buffer above such a register takes its RVT twin if every register below it arrives at least 12 ps before the
# latest, the most that one swap moved a leaf's registers, so that no register becomes the new latest. The
# latest registers' nearest LVT buffer whose registers all arrive 12 ps or more after the earliest takes its
# SLVT twin in the same way.
proc clock_parent {pin} {
  set source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$source eq ""} {
    return ""
  }
  set cell [get_cells -of_objects $source]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  if {[llength $inputs] == 1} {
    return [list $cell $inputs]
  }
  foreach input $inputs {
    if {[get_property $input is_clock] || [get_property $input lib_pin_name] eq "CLK"} {
      return [list $cell $input]
    }
  }
  return ""
}

for {set round 0} {$round < 6} {incr round} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock==1"] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
    }
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  if {$latest - $earliest <= $clock_spread} {
    break
  }
  if {$round > 0} {
    puts [format "eco: clock spread at the registers %.1f ps (%.1f to %.1f)" [expr {$latest - $earliest}] $earliest \
      $latest]
  }

  # earliest and latest register arrival below each cell of the tree
  set below_min {}
  set below_max {}
  foreach entry $arrivals {
    lassign $entry pin arrival
    set parent [clock_parent $pin]
    while {$parent ne ""} {
      lassign $parent cell input
      set name [get_full_name $cell]
      if {![dict exists $below_max $name] || [dict get $below_max $name] < $arrival} {
        dict set below_max $name $arrival
      }
      if {![dict exists $below_min $name] || [dict get $below_min $name] > $arrival} {
        dict set below_min $name $arrival
      }
      set parent [clock_parent $input]
    }
  }

  set drivers {}
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival < $latest - $clock_spread} {
      set twin_suffix _R
    } elseif {$arrival > $earliest + $clock_spread} {
      set twin_suffix _SL
    } else {
      continue
    }
    set parent [clock_parent $pin]
    while {$parent ne ""} {
      lassign $parent cell input
      set name [get_full_name $cell]
      if {($twin_suffix eq "_R" && [dict get $below_max $name] > $latest - 12) ||
          ($twin_suffix eq "_SL" && [dict get $below_min $name] < $earliest + 12)} {
        break
      }
      if {[string match BUF*_ASAP7_75t_L [get_property $cell ref_name]]} {
        dict set drivers $name [list [[ord::get_db_block] findInst $name] $twin_suffix]
        break
      }
      set parent [clock_parent $input]
    }
  }
  if {[dict size $drivers] == 0} {
    puts "eco: no LVT clock buffer above the earliest or latest registers stays clear of the other end"
    break
  }
  dict for {name entry} $drivers {
    lassign $entry driver twin_suffix
    set twin [[ord::get_db] findMaster [regsub {_L$} [master_name $driver] $twin_suffix]]
    puts "eco: $name [master_name $driver] to [$twin getName]"
    $driver swapMaster $twin
    lappend swapped $name
  }
}

# The top reads hold inside the block 4 to 6 ps worse in flat timing, so the block keeps 6 ps. The repair aims
# 1 ps higher, the most by which this stage's timing may differ from sign-off's on the worst hold paths
# (make hold-correlation); on release 1.5's layout it differed by 0.14 ps at SS and 0.54 ps at FF.
set eco_hold_margin 7
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]

if {$setup_slack < 0 || $hold_slack < $eco_hold_margin} {
  puts [format "eco: setup %.1f ps, hold %.1f ps on extracted wires; repairing" $setup_slack $hold_slack]

  # what each instance was before the repair
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [master_name $inst] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_hold $eco_hold_margin ""
  detailed_placement

  # nets of new, resized or moved cells lose their wires and are routed again
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [master_name $inst] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  save_stage final
  extract_for_corners final
} else {
  puts [format "eco: setup %.1f ps, hold %.1f ps on extracted wires; nothing to repair" $setup_slack $hold_slack]
  global_connect
  save_stage final
}

report_stage final
foreach corner {slow fast} {
  puts [format "final %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
drt::check_drc -output_file $reports/final_drc.rpt

# every supply pin on its net, since cells made by hand join the grid only through global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net: [lrange $unconnected 0 9]"
}
