source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_technology
read_libraries {slow fast}
read_db [stage_file final odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set mode $::env(ENABLE_STALL_MODE)
set ::env(TIMING_MODE) $mode

# the enable and stall paths are closed in one cycle, so the mode's constraints must apply no timing exception.
# Each exception command is counted as the constraints call it, so that one in another mode's branch is not.
set exceptions 0
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  rename $command counted_$command
  proc $command {args} "incr ::exceptions; counted_$command {*}\$args"
}
read_sdc $::env(SDC)
if {$exceptions > 0} {
  error "the constraints of mode $mode apply $exceptions timing exceptions"
}
set spef $build/reports/enable_stall_$mode.spef
extract_wires [stage_file final def] $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# again on the extracted wires, which move the register nearest the mean clock arrival that the port budgets
# refer to
read_sdc $::env(SDC)

# the front-end enable copies and the stall copies
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {(^|\.)enable_copy\$} $name] || [string match {*u_record_output.stall*} $name]} {
    lappend registers $name
  }
}
if {[llength $registers] != 9} {
  error "expected 4 enable and 5 stall registers, found [llength $registers]: $registers"
}

set report $build/reports/enable_stall_$mode.rpt
set file [open $report w]
puts $file [format "%-58s %10s %10s %10s %10s" register "setup SS" "hold SS" "setup FF" "hold FF"]
set worst {}
foreach name [lsort $registers] {
  set row [format "%-58s" $name]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_cells $name] -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        error "no timed path from $name at $corner ($delay)"
      }
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      append row [format " %10.1f" $slack]
      set key $corner/$delay
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  puts $file $row
}
puts $file [format "%-58s %10.1f %10.1f %10.1f %10.1f" worst [dict get $worst slow/max] [dict get $worst slow/min] \
  [dict get $worst fast/max] [dict get $worst fast/min]]
close $file
puts "enable and stall nets, $mode mode: setup SS [format %.1f [dict get $worst slow/max]] ps, hold SS\
 [format %.1f [dict get $worst slow/min]] ps, setup FF [format %.1f [dict get $worst fast/max]] ps, hold FF\
 [format %.1f [dict get $worst fast/min]] ps; see $report"
dict for {key slack} $worst {
  if {$slack < 0} {
    error "enable or stall paths miss at $key by [format %.1f [expr {-$slack}]] ps"
  }
}
