source [file join [file dirname [info script]] common.tcl]

open_stage placed {slow fast}
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# the RAM clock pins (25 fF each) leave the clock net before the tree is built, because the tree builder
# would give them a macro tree of their own that runs well ahead of the registers
set macro_clock_pins {}
foreach inst [concat [instances_of $bin_ram_master] [instances_of $gain_ram_master]] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend pins $iterm
      $iterm disconnect
    }
  }
  if {$pins eq {}} {
    error "clock tree: [$inst getName] has no pin on [$clock_net getName]"
  }
  lappend macro_clock_pins $inst $pins
}

# register tree, clock gates' subtrees balanced against the free one
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc is_clock_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [master_name $inst]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# leaf buffers of the free tree: reached from the clock port through buffers alone, driving register clock pins
set leaf_buffers {}
set nets [list $clock_net]
while {$nets ne {}} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend nets [[output_iterm $inst] getNet]
    } elseif {[string match SDF* [master_name $inst]]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
        dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
}
puts "clock tree: [dict size $leaf_buffers] leaf buffers on the free tree"

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  list $x $y
}

proc register_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock==1"] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$total / $count}
}

proc pin_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# each macro gets a buffer of its own beside its clock pins. It is driven from the input net of the nearest leaf
# buffer, or from the net one level up, and sized, whichever brings its arrival nearest the registers' mean.
set target [register_mean_arrival]
puts [format "clock tree: registers' mean arrival %.1f ps at the slow corner" $target]
foreach {macro pins} $macro_clock_pins {
  lassign [pin_location [lindex $pins 0]] pin_x pin_y
  set nearest ""
  set nearest_distance Inf
  dict for {name leaf} $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set taps [list [[input_iterm $nearest] getNet]]
  set upper [[lindex $taps 0] getFirstOutput]
  if {$upper ne "NULL" && [is_clock_buffer [$upper getInst]]} {
    lappend taps [[input_iterm [$upper getInst]] getNet]
  }

  set name "[$macro getName]_clock"
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  set buffer_net [odb::dbNet_create $block $name]
  $buffer_net setSigType CLOCK
  [output_iterm $buffer] connect $buffer_net
  foreach iterm $pins {
    $iterm connect $buffer_net
  }
  set macro_box [$macro getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$pin_x + [dbu 0.5]}]
  } else {
    set buffer_x [expr {$pin_x - [dbu 0.5] - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED

  set best ""
  foreach tap $taps {
    [input_iterm $buffer] connect $tap
    foreach size $clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set offset [expr {[pin_arrival [lindex $pins 0]] - $target}]
      if {$best eq "" || abs($offset) < abs([lindex $best 2])} {
        set best [list $tap $size $offset]
      }
    }
  }
  lassign $best tap size offset
  [input_iterm $buffer] connect $tap
  $buffer swapMaster [[ord::get_db] findMaster $size]
  puts [format "clock tree: %s on %s from net %s, %+.1f ps from the mean" [$macro getName] $size [$tap getName] $offset]
}
# the RAM buffers were made by hand, so their supply pins join the grid here
global_connect
detailed_placement
estimate_parasitics -placement
report_stage cts_tree

# timing repair with the tree in place, hold at both corners; the RAM inputs' 50 ps hold is in their Liberty
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts
