source [file join [file dirname [info script]] common.tcl]

open_stage placed {slow fast}
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Each RAM clock pin (25 fF) hangs behind a clock gate in the RAM's wrapper. The gates' clock pins leave the
# clock net before the tree is built, because the tree builder would give the RAMs a macro tree of their own
# that runs well ahead of the registers.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [master_name [$driver getInst]]]} {
    return NULL
  }
  return [$driver getInst]
}

set macro_clocks {}
foreach {master pin_names} [list $bin_ram_master {rclk wclk} $gain_ram_master {clk}] {
  foreach inst [instances_of $master] {
    set pins {}
    set gates {}
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      set gate [clock_gate_of $iterm]
      if {$gate eq "NULL"} {
        error "clock tree: [$inst getName]/$name is not driven by a clock gate"
      }
      set gate_clock [$gate findITerm CLK]
      if {[$gate_clock getNet] ne $clock_net} {
        error "clock tree: the gate [$gate getName] of [$inst getName]/$name is not on [$clock_net getName]"
      }
      $gate_clock disconnect
      [$iterm getNet] setSigType CLOCK
      lappend pins $iterm
      lappend gates $gate
    }
    lappend macro_clocks $inst $pins $gates
  }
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

proc clock_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  input_iterm $inst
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

proc pin_slew {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max
}

proc pin_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# registers below a clock net, through clock buffers alone, as timer pins
proc registers_below {net} {
  set found {}
  set nets [list $net]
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
        lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

# mean late arrival at SS and early arrival at FF
proc mean_arrivals {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]
}

# The tree builder sizes the clock gates from every threshold and balances their branches at SS only. A
# branch that matches the free tree at SS can then arrive up to 8 ps away from it at FF, by the gate's threshold
# and the branch's depth, and hold repair padded transfers between gated banks (the estimator's held and
# scanned sums took 508 delay cells). Each gate takes the master, of any size in LVT or SLVT, whose branch stays
# within clock_gate_tolerance of the free tree at SS and gives the best worst hold at FF into and out of its
# registers, up to clock_gate_hold_goal; among those, the branch nearest the free tree at both corners wins, FF
# deviations scaled to SS. The gate is then held against resizing. RVT is left out because an RVT gate's own
# minimum low pulse (109 ps at SS) would set the block's clock pulse width.
set free_pins [registers_below $clock_net]
lassign [mean_arrivals $free_pins] free_late free_early
set corner_ratio [expr {$free_late / $free_early}]
puts [format "clock tree: free registers' mean arrival %.1f ps at SS, %.1f ps at FF" $free_late $free_early]
foreach gate [instances_of ICG*] {
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    continue
  }
  set gated_pins [registers_below [[$gate findITerm GCLK] getNet]]
  if {[llength $gated_pins] == 0} {
    continue
  }
  set data_pins {}
  foreach pin $gated_pins {
    lappend data_pins {*}[get_pins -of_objects [get_property $pin instance] -filter "name==D||name==QN"]
  }
  set before [master_name $gate]
  set best ""
  foreach size $clock_gate_masters {
    $gate swapMaster [[ord::get_db] findMaster $size]
    if {[pin_slew [$gate findITerm GCLK]] > $clock_max_slew} {
      continue
    }
    lassign [mean_arrivals $gated_pins] late early
    if {abs($late - $free_late) > $clock_gate_tolerance} {
      continue
    }
    set deviation [expr {max(abs($late - $free_late), abs($early - $free_early) * $corner_ratio)}]
    set hold $clock_gate_hold_goal
    foreach pin $data_pins {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    if {$best eq "" || $hold > [lindex $best 4] + 0.2 ||
        (abs($hold - [lindex $best 4]) <= 0.2 && $deviation < [lindex $best 1])} {
      set best [list $size $deviation $late $early $hold]
    }
  }
  if {$best eq ""} {
    $gate swapMaster [[ord::get_db] findMaster $before]
    puts "clock tree: [$gate getName] keeps $before, since no other master holds the clock slew and SS arrival"
    continue
  }
  lassign $best size deviation late early hold
  $gate swapMaster [[ord::get_db] findMaster $size]
  $gate setDoNotTouch 1
  puts [format "clock tree: %s %s to %s, %d registers %+.1f ps at SS, %+.1f ps at FF, hold %.1f ps at FF" \
    [$gate getName] $before $size [llength $gated_pins] [expr {$late - $free_late}] [expr {$early - $free_early}] $hold]
}

# Each RAM's gates stand beside its clock pins, fed from the input net of the nearest leaf buffer or from a net
# up to four levels above it, with the slew at the pins within the registers' bound. A bin RAM's write data
# holds 50 ps after its write clock, and its short paths start at the window's forward, addend and select
# registers, so its clocks run ahead of them: of the taps and sizes whose worst hold at the write data at FF,
# with no delay cell, is at least ram_write_hold_goal, the latest wins, which costs the RAM's input paths least.
# The gain RAM's gates take the registers' mean arrival within ram_clock_tolerance. Among equals the shortest
# gate delay wins, because the read and write clocks part at the twin gates and their on-chip variation grows
# with that delay.
set target [register_mean_arrival]
puts [format "clock tree: registers' mean arrival %.1f ps at the slow corner" $target]
foreach {macro pins gates} $macro_clocks {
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
  for {set level 0} {$level < 4} {incr level} {
    set upper [[lindex $taps end] getFirstOutput]
    if {$upper eq "NULL" || ![is_clock_buffer [$upper getInst]]} {
      break
    }
    lappend taps [[input_iterm [$upper getInst]] getNet]
  }

  set macro_box [$macro getBBox]
  foreach iterm $pins gate $gates {
    lassign [pin_location $iterm] gate_pin_x gate_pin_y
    if {$gate_pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set gate_x [expr {$gate_pin_x + [dbu 0.5]}]
    } else {
      set gate_x [expr {$gate_pin_x - [dbu 0.5] - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $gate_x $gate_pin_y
    $gate setPlacementStatus PLACED
  }

  # twin gates part behind a buffer of their own beside them, so that the read and write clocks share every
  # pin up to that buffer's output and differ only by the gates and a few um of wire
  set feed $gates
  if {[llength $gates] > 1} {
    set name [string map {. _ / _ [ _ ] _ \\ {}} [$macro getName]]_clock_split
    set split [odb::dbInst_create $block [[ord::get_db] findMaster $ram_clock_split_buffer] $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [output_iterm $split] connect $split_net
    foreach gate $gates {
      [$gate findITerm CLK] connect $split_net
    }
    set x 0
    set y 0
    foreach gate $gates {
      lassign [$gate getLocation] gate_x gate_y
      incr x $gate_x
      incr y $gate_y
    }
    $split setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
    $split setPlacementStatus PLACED
    set feed [list $split]
  }

  set write_data {}
  if {[[$macro getMaster] getName] eq $bin_ram_master} {
    set write_data [get_pins "[$macro getName]/wdata_in*"]
  }
  set best ""
  foreach tap $taps {
    foreach cell $feed {
      [clock_input $cell] connect $tap
    }
    foreach size $ram_clock_gates {
      foreach gate $gates {
        $gate swapMaster [[ord::get_db] findMaster $size]
      }
      estimate_parasitics -placement
      set total 0.0
      set slew 0.0
      set gate_delay 0.0
      foreach iterm $pins gate $gates {
        set arrival [pin_arrival $iterm]
        set total [expr {$total + $arrival}]
        set slew [expr {max($slew, [pin_slew $iterm])}]
        set gate_delay [expr {max($gate_delay, $arrival - [pin_arrival [$gate findITerm CLK]])}]
      }
      set offset [expr {$total / [llength $pins] - $target}]
      if {$slew > $clock_max_slew} {
        continue
      }
      if {$write_data ne ""} {
        set hold Inf
        foreach pin $write_data {
          set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
        set fits [expr {$hold >= $ram_write_hold_goal}]
        set score [expr {$fits ? $offset : $hold}]
      } else {
        set hold ""
        set fits [expr {abs($offset) <= $ram_clock_tolerance}]
        set score [expr {-abs($offset)}]
      }
      if {$best eq ""} {
        set better 1
      } elseif {$fits != [lindex $best 4]} {
        set better $fits
      } elseif {abs($score - [lindex $best 6]) > 0.5} {
        set better [expr {$score > [lindex $best 6]}]
      } else {
        set better [expr {$gate_delay < [lindex $best 5]}]
      }
      if {$better} {
        set best [list $tap $size $offset $slew $fits $gate_delay $score $hold]
      }
    }
  }
  if {$best eq ""} {
    error "clock tree: no gate size keeps the clock slew at [$macro getName] within $clock_max_slew ps"
  }
  lassign $best tap size offset slew fits gate_delay score hold
  foreach cell $feed {
    [clock_input $cell] connect $tap
  }
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster $size]
  }
  puts [format "clock tree: %s, %d gates on %s from net %s, %+.1f ps from the mean, gate delay %.1f ps, slew %.1f ps%s" \
    [$macro getName] [llength $gates] $size [$tap getName] $offset $gate_delay $slew \
    [expr {$hold eq "" ? "" : [format ", write data hold %.1f ps at FF" $hold]}]]
}
# the RAM gates moved and the split buffers are new, so they are legalized with the rest and join the grid
global_connect
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]
report_stage cts_tree

# timing repair with the tree in place, hold at both corners; the RAM inputs' 50 ps hold is in their Liberty
repair_design
repair_timing -setup -setup_margin $setup_margin

repair_hold $hold_margin placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts
