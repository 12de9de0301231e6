source [file join [file dirname [info script]] common.tcl]

# one session for each corner and mode: with several corners loaded, a fast view takes the slow corner's
# clock-to-output and hides hold at the top
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set views $build/views
file mkdir $views

read_technology
read_libraries $corner
read_db [stage_file final odb]
set_thread_count $thread_count

# the views' constraints have no driving cells, which the timing model would count into every arc
set ::clock_tree_built 1
set ::env(TIMING_MODE) $mode
read_sdc $::env(VIEW_SDC)

# the parasitics are the same in both modes: the func session of a corner extracts them, the shift session
# reads them back
set spef $views/${top}_$suffix.spef
if {$mode eq "func"} {
  extract_wires [stage_file final def] $spef
}
read_spef $spef

# timing models for func at every corner, and for shift at SS and FF, so that scan hold can be timed at the top
if {$mode eq "func" || $corner ne "typical"} {
  write_timing_model -library_name ${top}_${suffix}_$mode $views/${top}_${suffix}_$mode.lib
  report_checks -path_delay min_max -digits 1 > $reports/views_${suffix}_$mode.rpt
}

# mode constraints as the block was closed, written from the project's constraints with their drivers
if {$corner eq "typical"} {
  read_sdc $::env(SDC)
  write_sdc -no_timestamp $views/${top}_$mode.sdc
}

if {$corner eq "typical" && $mode eq "func"} {
  write_verilog $views/$top.v

  # the M7 bands are left to the camera top's buses, so the abstract must not block them: their obstructions are
  # taken out of this session's copy before it is written
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/$top.lef

  # pin order: each signal pin with its edge and place along it, west and east from the south, north and south
  # from the west
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set place [expr {$edge in {west east} ? $y : $x}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $edge $layer [microns $x] [microns $y] $place]
  }
  set order [open $views/${top}_pins.txt w]
  puts $order [format "%-24s %-7s %-6s %-5s %10s %10s" pin direction edge layer x_um y_um]
  foreach edge {west east north south} {
    foreach pin [lsort -integer -index 6 [lsearch -all -inline -index 2 $pins $edge]] {
      lassign $pin name direction side layer x y
      puts $order [format "%-24s %-7s %-6s %-5s %10.3f %10.3f" $name $direction $side $layer $x $y]
    }
  }
  close $order
}
