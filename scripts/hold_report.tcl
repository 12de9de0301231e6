source [file join [file dirname [info script]] .. flow common.tcl]

# One corner a session, as sign-off times them: the port budgets' reference pin is the register nearest the mean
# clock arrival, which a session with both corners must pick once for both.
set ::clock_tree_built 1
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
read_technology
read_libraries $corner
read_db [stage_file final odb]

# the final layout's own extraction, unless HOLD_SPEF names another; the constraints come after it, since the
# port budgets' reference register is picked on the clock arrivals as they are when the constraints are read
set spef [stage_file final spef]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  set spef $::env(HOLD_SPEF)
}
read_spef $spef
set ::env(TIMING_MODE) $mode
read_sdc $::env(SDC)

# worst hold slack of every endpoint
set table $build/reports/hold_${mode}_$corner.tsv
set file [open $table w]
puts $file "endpoint\tmode\tcorner\tslack_ps"
foreach corner [list $corner] {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path at $corner in mode $mode"
  }
  set worst ""
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    puts $file [format "%s\t%s\t%s\t%.3f" [get_full_name [$path pin]] $mode $corner $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "hold %s %s: %d endpoints, worst %.1f ps" $mode $corner [llength $paths] $worst]
}
close $file
puts "hold slack by endpoint in $table, parasitics from $spef"
