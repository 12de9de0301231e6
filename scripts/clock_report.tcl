# run with the flow's environment, CLOCK_STAGE (a stage of the flow) and CLOCK_CORNER (slow or fast)
source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
open_stage $stage $corner
if {[[[[ord::get_db_block] findBTerm clk] getNet] getWire] ne "NULL"} {
  extract_wires [stage_file $stage def] $::reports/clock_${stage}_$corner.spef
  read_spef $::reports/clock_${stage}_$corner.spef
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# registers are the scan flops; clock gates and macros are listed apart
set registers {}
set macros {}
foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock==1"] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match SDF* $cell]} {
    lappend registers $pin
  } elseif {[string match fake* $cell]} {
    lappend macros $pin
  }
}
if {[llength $registers] == 0} {
  error "clock report: no register clock pins in $stage"
}

# without a tree the port's net drives the registers itself
set port_loads 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    incr port_loads
  }
}
if {$port_loads > 0} {
  error "clock report: $port_loads registers hang on the clock port's net, so no tree is built in $stage"
}

proc arrival_figures {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
      error "clock report: [get_full_name $pin] has no clock arrival"
    }
    lappend values $value
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]
}

lassign [arrival_figures $registers arrival_max_rise] late_min late_mean late_max
lassign [arrival_figures $registers arrival_min_rise] early_min early_mean early_max

set report $::reports/clock_${stage}_$corner.rpt
set file [open $report w]
puts $file "clock at the registers, stage $stage, corner $corner, wires $wires, rising edge, derates included"
puts $file [format "%-28s %8d" "registers" [llength $registers]]
puts $file [format "%-28s %8.1f %8.1f %8.1f" "late arrival min mean max" $late_min $late_mean $late_max]
puts $file [format "%-28s %8.1f %8.1f %8.1f" "early arrival min mean max" $early_min $early_mean $early_max]
puts $file [format "%-28s %8.1f" "insertion delay (late mean)" $late_mean]
puts $file [format "%-28s %8.1f" "skew (late max - late min)" [expr {$late_max - $late_min}]]
puts $file [format "%-28s %8.1f" "skew (late max - early min)" [expr {$late_max - $early_min}]]
puts $file ""
puts $file [format "%-60s %8s %8s" "macro clock pin" "late" "offset"]
foreach pin $macros {
  set arrival [get_property $pin arrival_max_rise]
  puts $file [format "%-60s %8.1f %+8.1f" [get_full_name $pin] $arrival [expr {$arrival - $late_mean}]]
}
close $file
puts [format "clock %s %s: insertion %.1f ps, skew %.1f ps over %d registers" $stage $corner $late_mean \
  [expr {$late_max - $late_min}] [llength $registers]]
