set block [ord::get_db_block]

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the flop or input port that drives a scan input, through any buffers that repair put on the way
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDF* [master_name $inst]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [master_name $inst]]} {
      return NULL
    }
    set net [[input_iterm $inst] getNet]
  }
  return NULL
}

proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "scan reorder: [$flop getName] has no clock driver"
  }
  [$net getFirstOutput] getInst
}

proc leaf_passes {order} {
  set passes 0
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    if {[dict get $::flop_leaf $previous] ne [dict get $::flop_leaf $flop]} {
      incr passes
    }
  }
  return $passes
}

# chains as stitched
set successors {}
set flop_leaf {}
set flop_arrival {}
set flop_location {}
foreach flop [instances_of SDF*] {
  set source [scan_source [$flop findITerm SI]]
  if {$source eq "NULL"} {
    error "scan reorder: the scan input of [$flop getName] is not driven by a flop or port"
  }
  if {[dict exists $successors $source]} {
    error "scan reorder: [$source getName] drives two scan inputs"
  }
  dict set successors $source $flop
  dict set flop_leaf $flop [clock_leaf $flop]
  dict set flop_arrival $flop [get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise]
  dict set flop_location $flop [cell_center $flop]
}

# Neighbouring groups whose centres lie within this distance are taken latest-arriving first (by the early
# arrival at the fast corner), so that a pass between them launches from the later clock and hold gets easier.
set group_window [dbu 8.0]

set lengths {}
set passes_before 0
set passes_after 0
set passes_later 0
set loose_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || ![dict exists $successors $port]} {
    error "scan reorder: scan_in\[$chain\] drives no scan input"
  }
  set order {}
  set flop [dict get $successors $port]
  while {1} {
    lappend order $flop
    if {![dict exists $successors $flop]} {
      break
    }
    set flop [dict get $successors $flop]
  }
  set first [lindex $order 0]
  set last [lindex $order end]
  set start_net [[$first findITerm SI] getNet]

  # the scan_out buffer, driven straight by the last flop
  set tail NULL
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {$inst eq $last} {
      break
    }
    if {![regexp {^BUF} [master_name $inst]]} {
      set tail NULL
      break
    }
    set tail [input_iterm $inst]
    set net [$tail getNet]
  }
  if {$tail eq "NULL" || [$tail getNet] ne [[$last findITerm QN] getNet]} {
    error "scan reorder: scan_out\[$chain\] is not buffered straight from [$last getName]"
  }
  incr passes_before [leaf_passes $order]

  # one group for each leaf, west to east by centre
  set groups {}
  foreach flop $order {
    dict lappend groups [dict get $flop_leaf $flop] $flop
  }
  set entries {}
  dict for {leaf members} $groups {
    set x 0
    set arrival 0.0
    foreach flop $members {
      incr x [lindex [dict get $flop_location $flop] 0]
      set arrival [expr {$arrival + [dict get $flop_arrival $flop]}]
    }
    lappend entries [list [expr {$x / [llength $members]}] [expr {$arrival / [llength $members]}] $members]
  }
  set entries [lsort -integer -index 0 $entries]
  set swapped 1
  while {$swapped} {
    set swapped 0
    for {set i 0} {$i < [llength $entries] - 1} {incr i} {
      lassign [lindex $entries $i] x arrival
      lassign [lindex $entries $i+1] next_x next_arrival
      if {abs($next_x - $x) <= $group_window && $next_arrival > $arrival} {
        set entries [lreplace $entries $i $i+1 [lindex $entries $i+1] [lindex $entries $i]]
        set swapped 1
      }
    }
  }

  # inside a group, always on to the nearest flop left
  lassign [cell_center [[$start_net getFirstOutput] getInst]] x y
  set order {}
  foreach entry $entries {
    set members [lindex $entry 2]
    while {$members ne {}} {
      set best 0
      set best_distance Inf
      set index 0
      foreach flop $members {
        lassign [dict get $flop_location $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $flop
      lassign [dict get $flop_location $flop] x y
    }
  }
  incr passes_after [leaf_passes $order]
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    if {[dict get $flop_leaf $previous] ne [dict get $flop_leaf $flop]
        && [dict get $flop_arrival $previous] > [dict get $flop_arrival $flop]} {
      incr passes_later
    }
  }

  # restitch
  set previous $start_net
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend loose_nets [$si getNet]
      $si disconnect
      $si connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  if {[$tail getNet] ne $previous} {
    $tail disconnect
    $tail connect $previous
  }
  lappend lengths [llength $order]
}
if {[tcl::mathop::+ {*}$lengths] != [dict size $flop_leaf]} {
  error "scan reorder: the chains hold [tcl::mathop::+ {*}$lengths] of [dict size $flop_leaf] scan flops"
}

# buffers that repair had put in front of a scan input alone now drive nothing
set removed 0
set loose_nets [lsort -unique $loose_nets]
set destroyed {}
while {$loose_nets ne {}} {
  set net [lindex $loose_nets 0]
  set loose_nets [lrange $loose_nets 1 end]
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV)} [master_name [$driver getInst]]]
      || [[$driver getInst] isDoNotTouch]} {
    continue
  }
  lappend loose_nets [[input_iterm [$driver getInst]] getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  dict set destroyed $net 1
  incr removed
}
estimate_parasitics -placement

puts "scan reorder: $scan_chain_count chains of [join $lengths { }] flops, $passes_before leaf-to-leaf passes before\
  and $passes_after after ($passes_later from a later to an earlier leaf), $removed buffers removed"
