# run with the flow's environment and CLOCK_CORNER (slow or fast). Where LOOP_CLOCK_RST is set, the session also
# writes that table from its own figures and those that the other corner's session left.
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
  error "loop clock: unknown corner $corner"
}

# the build folder is read only, apart from its reports
foreach suffix {odb spef} {
  set path $::build/route/final.$suffix
  if {![file exists $path]} {
    error "loop clock: no $path"
  }
}
set ::clock_tree_built 1
open_stage final $corner
set ::env(TIMING_MODE) func
read_sdc $::env(SDC)
read_spef $::build/route/final.spef

proc plain_name {name} {
  string map {\\ {}} $name
}

# register clock pins by window and group, and every scan flop's
set windows {0 1 2 3 4 5 6 7}
set scan_clocks {}
set groups {}
foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock==1"] {
  set cell [get_property $pin instance]
  if {![string match SDF* [get_property $cell ref_name]]} {
    continue
  }
  lappend scan_clocks $pin
  if {![regexp {^u_statistics\.g_window\[([0-9]+)\]\.u_window\.([a-z_]+)} [plain_name [get_full_name $cell]] \
          -> window register]} {
    continue
  }
  if {$register eq "written_word"} {
    dict lappend groups $window/forward $pin
  } elseif {[string match add_* $register] || [string match select_* $register]} {
    dict lappend groups $window/operand $pin
  }
}
if {[llength $scan_clocks] == 0} {
  error "loop clock: no scan flop clock pins"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    error "loop clock: [get_full_name $pin] has no clock arrival"
  }
  return $value
}

proc arrival_range {pins} {
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  set values [lsort -real $values]
  list [lindex $values 0] [lindex $values end]
}

proc pins_of {window key} {
  if {![dict exists $::groups $window/$key] || [llength [dict get $::groups $window/$key]] == 0} {
    error "loop clock: window $window has no $key register clock pins"
  }
  dict get $::groups $window/$key
}

proc window_pins {window pattern} {
  set pins [get_pins -quiet "u_statistics.g_window\\\[$window\\\].u_window.$pattern"]
  if {[llength $pins] == 0} {
    error "loop clock: window $window has no pin $pattern"
  }
  return $pins
}

# worst slack of the paths that the options select
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "loop clock: no $delay path $args"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
    error "loop clock: no $delay slack $args"
  }
  return $slack
}

# mean arrival at the scan flops
set total 0.0
foreach pin $scan_clocks {
  set total [expr {$total + [arrival $pin]}]
}
set mean [expr {$total / [llength $scan_clocks]}]

# each window's RAM clocks, loop registers and loop slack
set figures [list mean $mean registers [llength $scan_clocks] period [get_property [get_clocks clk] period]]
foreach window $windows {
  set read_clock [arrival [window_pins $window u_bin_ram.u_macro/rclk]]
  set write_clock [arrival [window_pins $window u_bin_ram.u_macro/wclk]]
  lassign [arrival_range [pins_of $window forward]] forward_min forward_max
  lassign [arrival_range [pins_of $window operand]] operand_min operand_max
  set lead [expr {min($forward_min, $operand_min) - $write_clock}]

  set ram [get_cells -quiet "u_statistics.g_window\\\[$window\\\].u_window.u_bin_ram.u_macro"]
  set write_data [window_pins $window u_bin_ram.u_macro/wdata_in*]
  set forward_cells [lmap pin [pins_of $window forward] {get_property $pin instance}]
  set forward_data [get_pins -of_objects $forward_cells -filter "name==D"]
  if {[llength $ram] != 1 || [llength $forward_data] != [llength $forward_cells]} {
    error "loop clock: window $window has [llength $ram] RAMs and [llength $forward_data] forward D pins"
  }
  set write_hold [worst_slack min -to $write_data]
  set forward_hold [worst_slack min -to $forward_data]
  set loop_setup [worst_slack max -from [concat $ram $forward_cells] -to [concat $write_data $forward_data]]

  foreach name {read_clock write_clock forward_min forward_max operand_min operand_max lead write_hold
                forward_hold loop_setup} {
    dict set figures $window $name [set $name]
  }
  puts [format "loop clock %s window %d: rclk %.1f wclk %.1f forward %.1f..%.1f add/select %.1f..%.1f lead %.1f\
    hold wdata %.1f forward %.1f setup loop %.1f ps" $corner $window $read_clock $write_clock $forward_min \
    $forward_max $operand_min $operand_max $lead $write_hold $forward_hold $loop_setup]
}
puts [format "loop clock %s: mean arrival %.1f ps over %d scan flops" $corner $mean [llength $scan_clocks]]

# figures of this corner, then the table once both corners have run
set figures_file $::reports/loop_clock_$corner.txt
set file [open $figures_file w]
puts $file $figures
close $file
if {![info exists ::env(LOOP_CLOCK_RST)] || $::env(LOOP_CLOCK_RST) eq ""} {
  exit
}

foreach side {slow fast} {
  set path $::reports/loop_clock_$side.txt
  if {![file exists $path]} {
    error "loop clock: no figures of the $side corner in $path"
  }
  set file [open $path]
  set corner_figures($side) [read $file]
  close $file
  foreach window $windows {
    if {![dict exists $corner_figures($side) $window loop_setup]} {
      error "loop clock: $path has no figures of window $window"
    }
  }
}

# a figure that rounds to zero is printed without its sign
proc figure {side window name} {
  set value [format %.1f [dict get $::corner_figures($side) $window $name]]
  expr {$value == 0 ? "0.0" : $value}
}

proc span {side window name} {
  return "[figure $side $window ${name}_min]..[figure $side $window ${name}_max]"
}

set headings {window "RAM SS" "RAM FF" "forward SS" "forward FF" "add/select SS" "lead SS" "lead FF" "wdata hold FF"
  "loop setup SS"}
set rows {}
foreach window $windows {
  lappend rows [list $window \
    "[figure slow $window read_clock] / [figure slow $window write_clock]" \
    "[figure fast $window read_clock] / [figure fast $window write_clock]" \
    [span slow $window forward] [span fast $window forward] [span slow $window operand] \
    [figure slow $window lead] [figure fast $window lead] [figure fast $window write_hold] \
    [figure slow $window loop_setup]]
}
set widths [lmap heading $headings {string length $heading}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
proc table_line {cells widths} {
  string trimright [join [lmap cell $cells width $widths {format %-${width}s $cell}] "  "]
}
set rule [table_line [lmap width $widths {string repeat = $width}] $widths]

set file [open $::env(LOOP_CLOCK_RST) w]
puts $file ".. generated by scripts/loop_clock.tcl via make loop-clock from $::build/route/final.odb and final.spef"
puts $file ""
puts $file "Clock arrival at the accumulate loop of each window and the loop's worst slack, in ps, in func mode\
  ([format %g [dict get $corner_figures(slow) period]] ps period).\
  An arrival is the latest rising edge at a clock pin, derates included. The RAM clocks are given as read / write,\
  and a register as its earliest and latest bit. The lead is the earliest forward, addend or select flop less\
  the write clock, so it is positive where the write clock arrives first. The write data hold is the worst at\
  the RAM's wdata_in pins, and the loop setup the worst from the RAM's read data or the forward register to the\
  write data or the forward register. The mean arrival over the [dict get $corner_figures(slow) registers] scan\
  flops is [format %.1f [dict get $corner_figures(slow) mean]] ps at SS and\
  [format %.1f [dict get $corner_figures(fast) mean]] ps at FF."
puts $file ""
puts $file $rule
puts $file [table_line $headings $widths]
puts $file $rule
foreach row $rows {
  puts $file [table_line $row $widths]
}
puts $file $rule
close $file
puts "loop clock: table in $::env(LOOP_CLOCK_RST)"
