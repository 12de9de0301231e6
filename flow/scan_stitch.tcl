set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the netlist drives each scan_out from a constant. Its driver is replaced by a buffer from the chain's last
# flop, and constant cells left without loads are removed.
proc drive_scan_out {port last_flop index} {
  set net [port_net $port]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach driver $drivers {
    set input_nets {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend input_nets [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input_net $input_nets {
      if {[load_count $input_net] == 0} {
        foreach pin [$input_net getITerms] {
          odb::dbInst_destroy [$pin getInst]
        }
      }
    }
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  [$buffer findITerm A] connect [[$last_flop findITerm QN] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[center $last_flop]
  $buffer setPlacementStatus PLACED
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [master_name $inst]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]

# chains are horizontal stripes of equal count, bottom to top. Inside a stripe the chain runs west to east
# through columns, up one column and down the next, so that it ends near the east edge.
set column_width [dbu $scan_column_width]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set columns {}
  foreach entry [lrange $flops $first $last] {
    lassign $entry inst x y
    dict lappend columns [expr {$x / $column_width}] $entry
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    set upward [expr {!$upward}]
    foreach entry $members {
      lappend order [lindex $entry 0]
    }
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_scan_out "scan_out\[$chain\]" [lindex $order end] $chain
  lappend lengths [llength $order]
}
puts "scan: $scan_chain_count chains of [join $lengths { }] flops"
global_connect
