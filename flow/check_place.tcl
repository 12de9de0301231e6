source [file join [file dirname [info script]] common.tcl]

open_stage placed slow
estimate_parasitics -placement
set block [ord::get_db_block]
set problems {}

# constraints: every endpoint timed and every query of the constraints matched, in both modes
foreach mode {func shift} {
  set ::env(TIMING_MODE) $mode
  read_sdc $::env(SDC)
  set report $reports/check_setup_$mode.rpt
  check_setup -verbose > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    lappend problems "constraints in mode $mode: see $report"
  }
}

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [dbu 0.001]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend problems "placement is not legal: $message"
}

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply net $net: $message"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $problem"
  }
  error "[llength $problems] problems in the placed design"
}
puts "check_place: constraints, macros and supplies clean"
