# run with the flow's environment, BUILD the build folder to census and CENSUS_TSV the table to write
source [file join [file dirname [info script]] .. flow common.tcl]

# four threads, so that a census can run beside a flow
set_thread_count 4
set census_tsv $::env(CENSUS_TSV)

# stage_file makes a missing folder, which a census must not do in the build it reads
proc stage_path {stage suffix} {
  return $::build/[dict get $::stage_folders $stage]/$stage.$suffix
}

foreach suffix {odb spef} {
  if {![file exists [stage_path final $suffix]]} {
    error "cell census: no [stage_path final $suffix]"
  }
}
set ::clock_tree_built 1
open_stage final {slow fast}
set spef [stage_path final spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]

# odb escapes the brackets of a name, the netlist and the timer do not
proc plain_name {name} {
  string map {\\ {}} $name
}

# names of the synthesized netlist
set synth_netlist $build/synth/$top.v
if {![file exists $synth_netlist]} {
  error "cell census: no synthesized netlist $synth_netlist"
}
set synth_names {}
set stream [open $synth_netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    dict set synth_names $name $master
  }
}
close $stream
if {[dict size $synth_names] == 0} {
  error "cell census: no cell found in $synth_netlist"
}

# the first stage whose DEF holds each name
set stages {floorplan global_place placed cts global_route routed}
set first_stage {}
foreach stage $stages {
  set def [stage_path $stage def]
  if {![file exists $def]} {
    error "cell census: no DEF of stage $stage ($def)"
  }
  set stream [open $def]
  set inside 0
  set count 0
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [string match {COMPONENTS *} $line]
      continue
    }
    if {[string match {END COMPONENTS*} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      set name [plain_name $name]
      if {![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      }
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    error "cell census: no component in $def"
  }
}

# census cells: every placed instance but fill, tap and edge cells and the macros
proc is_census_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match CORE_SPACER* [$master getType]] ||
      [string match CORE_WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
    return 0
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    return 0
  }
  expr {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"}
}

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc drives_clock {inst} {
  foreach iterm [output_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc stage_of {name} {
  if {[dict exists $::first_stage $name]} {
    return [dict get $::first_stage $name]
  }
  return final
}

# classes by master, then by the name that the flow step gave, then by the stage that added the cell
proc cell_class {inst} {
  set master [master_name $inst]
  set name [plain_name [$inst getName]]
  set stage [stage_of $name]
  if {[regexp {^ICG} $master]} {
    return clock_gate
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master]} {
    return flop
  }
  if {[regexp {^(clkbuf|clkinv)} $name] || [string match *_clock_split $name] ||
      ([regexp {^(BUF|INV|CKINV)} $master] && [drives_clock $inst])} {
    return clock_tree
  }
  if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^scan_out_buffer_[0-9]+$} $name]} {
    return port_buffer
  }
  if {[regexp {^(ram_data_|scan_link_)?hold[0-9]+$} $name]} {
    return hold_delay
  }
  if {[dict exists $::synth_names $name]} {
    return synth_logic
  }
  if {[regexp {^(load_slew|max_cap|max_length|wire|split)[0-9]+$} $name] ||
      [string match CORE_TIE* [[$inst getMaster] getType]]} {
    return drv_repair
  }
  if {[regexp {^(rebuffer|remap|clone|gate_clone|split)[0-9]+$} $name]} {
    if {$stage in {floorplan global_place}} {
      return drv_repair
    }
    return setup_repair
  }
  return unclassified
}

set cells {}
set by_name {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  dict set by_name $name $inst
  if {![is_census_cell $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set vt -
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  dict set cells $name [dict create master [$master getName] vt $vt area $area class [cell_class $inst] \
    stage [stage_of $name] endpoint - mode - corner - sink - launch - capture - leaf - skew - hold_slack - \
    delay - delay_cells - derate - clock_net - setup_slack - implement_slack - implement_start - loop - loop_from -]
}
puts "cell census: [dict size $cells] cells"

# hold repair: each delay cell's chain, through further delay cells, to its sinks and back to its source
proc is_delay_cell {inst} {
  regexp {^(ram_data_|scan_link_)?hold[0-9]+$} [plain_name [$inst getName]]
}

proc chain_sinks {inst} {
  set sinks {}
  foreach out [output_iterms $inst] {
    set net [$out getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_delay_cell $load]} {
        lappend sinks {*}[chain_sinks $load]
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  return $sinks
}

proc chain_source {inst} {
  set net [[lindex [input_iterms $inst] 0] getNet]
  if {$net eq "NULL"} {
    return {none}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {none}
  }
  if {[is_delay_cell [$driver getInst]]} {
    return [chain_source [$driver getInst]]
  }
  list pin $driver
}

proc is_port_buffer {inst} {
  set name [plain_name [$inst getName]]
  expr {[dict exists $::cells $name] && [dict get $::cells $name class] eq "port_buffer"}
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {[string match wdata_in* $pin]} {
      return ram_write_data
    }
    return ram_other
  }
  if {[is_port_buffer $inst]} {
    return port
  }
  if {$pin eq "SI" && [string match SDF* [master_name $inst]]} {
    return scan_shift
  }
  if {[dict exists $::cells [plain_name [$inst getName]]] &&
      [dict get $::cells [plain_name [$inst getName]] class] in {flop clock_gate}} {
    return register
  }
  return logic
}

# a timer pin's kind, for ends found through logic
proc timer_pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  set inst [dict get $::by_name [file dirname $name]]
  set iterm [$inst findITerm [file tail $name]]
  pin_kind $iterm
}

proc worst_hold_path {pin corner args} {
  lindex [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1 {*}$args] 0
}

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

# the clock arrival at a flop at FF, as the capturing clock of a hold check
set capture_arrivals {}
proc capture_arrival {flop_name} {
  if {[dict exists $::capture_arrivals $flop_name]} {
    return [dict get $::capture_arrivals $flop_name]
  }
  set inst [dict get $::by_name $flop_name]
  set arrival ""
  foreach name {SI D} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [lindex [find_timing_paths -to [get_pins "[$inst getName]/$name"] -path_delay min -corner fast \
      -group_path_count 1] 0]
    if {$path ne ""} {
      set arrival [picoseconds [$path target_clk_arrival]]
      break
    }
  }
  if {$arrival eq ""} {
    error "cell census: no hold check at $flop_name to give its clock arrival"
  }
  dict set ::capture_arrivals $flop_name $arrival
  return $arrival
}

# the early clock arrival at a flop at FF, as the capturing clock of a setup check
set early_arrivals {}
proc early_arrival {flop_name} {
  if {[dict exists $::early_arrivals $flop_name]} {
    return [dict get $::early_arrivals $flop_name]
  }
  set inst [dict get $::by_name $flop_name]
  set arrival ""
  foreach name {SI D} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [lindex [find_timing_paths -to [get_pins "[$inst getName]/$name"] -path_delay max -corner fast \
      -group_path_count 1] 0]
    if {$path ne ""} {
      set arrival [picoseconds [expr {[$path target_clk_arrival] - [$path target_clk_time]}]]
      break
    }
  }
  if {$arrival eq ""} {
    error "cell census: no setup check at $flop_name to give its early clock arrival"
  }
  dict set ::early_arrivals $flop_name $arrival
  return $arrival
}

# The hold check takes the launch clock early and the capture clock late, and gives back the spread of the
# shared part of their paths. What it does not give back is the derate on the unshared part.
proc unshared_derate {launch path} {
  expr {[capture_arrival $launch] - [early_arrival $launch] + [picoseconds [$path crpr]]}
}

proc clock_net_name {flop_name} {
  set clock [[dict get $::by_name $flop_name] findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    error "cell census: $flop_name has no clock net"
  }
  [$clock getNet] getName
}

# delay of the delay cells along a path, from their input to their output pins
proc delay_cell_delay {path} {
  set total 0.0
  set entry ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set owner [file dirname $pin_name]
    if {![regexp {^(ram_data_|scan_link_)?hold[0-9]+$} $owner]} {
      continue
    }
    set direction [get_property [get_property $point pin] direction]
    if {$direction eq "input"} {
      set entry [get_property $point arrival]
    } elseif {$entry ne ""} {
      set total [expr {$total + [get_property $point arrival] - $entry}]
      set entry ""
    }
  }
  return $total
}

set ram_write_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match wdata_in* [[$iterm getMTerm] getName]]} {
      lappend ram_write_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

set endpoint_order {port ram_write_data ram_other scan_shift}
set delay_count 0
foreach name [lsort [dict keys $cells]] {
  if {[dict get $cells $name class] ne "hold_delay"} {
    continue
  }
  incr delay_count
  set inst [dict get $by_name $name]
  set output [get_pins "[$inst getName]/[[[lindex [output_iterms $inst] 0] getMTerm] getName]"]

  # the corner that needs the delay is the one of the lower hold slack
  set slacks {}
  foreach corner {slow fast} {
    set path [worst_hold_path $output $corner]
    if {$path eq ""} {
      error "cell census: no hold path through $name at $corner"
    }
    dict set slacks $corner [get_property $path slack]
    if {$corner eq "fast"} {
      set fast_path $path
    }
  }
  set corner [expr {[dict get $slacks fast] <= [dict get $slacks slow] ? "fast" : "slow"}]

  set kinds {}
  set source [chain_source $inst]
  if {[lindex $source 0] eq "port" ||
      ([lindex $source 0] eq "pin" && [is_port_buffer [[lindex $source 1] getInst]])} {
    lappend kinds port
  }
  set si_sink ""
  foreach sink [chain_sinks $inst] {
    lassign $sink type object
    if {$type eq "port"} {
      lappend kinds port
      continue
    }
    set kind [pin_kind $object]
    lappend kinds $kind
    if {$kind eq "scan_shift" && $si_sink eq ""} {
      set si_sink $object
    }
  }

  # the RAM write data delays sit on register outputs, ahead of the sum logic, and may pad a scan path as well
  if {[string match ram_data_hold* $name] && [llength $ram_write_pins] > 0 &&
      [worst_hold_path $output fast -to $ram_write_pins] ne ""} {
    lappend kinds ram_write_data
  }

  # a chain that ends in logic takes the end of the worst hold path through it
  if {[lsearch -exact $kinds logic] >= 0} {
    set end_pin [get_property $fast_path endpoint]
    lappend kinds [timer_pin_kind $end_pin]
    set start_pin [get_property $fast_path startpoint]
    if {[get_property $start_pin is_port]} {
      lappend kinds port
    }
  }
  set endpoint other
  foreach candidate $endpoint_order {
    if {[lsearch -exact $kinds $candidate] >= 0} {
      set endpoint $candidate
      break
    }
  }
  set shift_sink [expr {[lsearch -exact $kinds scan_shift] >= 0}]
  set other_sink [expr {[llength [lsearch -all -inline -not -exact $kinds scan_shift]] > 0}]
  set modes {}
  if {$other_sink} {
    lappend modes func
  }
  if {$shift_sink} {
    lappend modes shift
  }
  dict set cells $name endpoint $endpoint
  dict set cells $name mode [join $modes ,]
  dict set cells $name corner $corner
  dict set cells $name hold_slack [format %.2f [dict get $slacks fast]]
  dict set cells $name delay [format %.2f [delay_cell_delay $fast_path]]
  dict set cells $name sink [plain_name [get_full_name [get_property $fast_path endpoint]]]

  # scan shift: launch and capture flop, their clock nets and the arrival difference at FF
  if {$endpoint eq "scan_shift"} {
    set capture [plain_name [[$si_sink getInst] getName]]
    set path [worst_hold_path $output fast -to [get_pins "[[$si_sink getInst] getName]/SI"]]
    if {$path eq ""} {
      error "cell census: no hold path through $name to $capture/SI"
    }
    set start_pin [get_property $path startpoint]
    set launch [file dirname [get_full_name $start_pin]]
    if {![dict exists $by_name $launch] || [dict get $cells $launch class] ne "flop"} {
      error "cell census: the scan path through $name starts at [get_full_name $start_pin], not at a flop"
    }
    set leaf [expr {[clock_net_name $launch] eq [clock_net_name $capture] ? "same" : "different"}]
    dict set cells $name launch $launch
    dict set cells $name capture $capture
    dict set cells $name leaf $leaf
    dict set cells $name sink $capture/SI
    dict set cells $name skew [format %.2f [expr {[picoseconds [$path target_clk_arrival]] - [capture_arrival $launch]}]]
    dict set cells $name hold_slack [format %.2f [get_property $path slack]]
    dict set cells $name delay [format %.2f [delay_cell_delay $path]]
    dict set cells $name derate [format %.2f [unshared_derate $launch $path]]
  }
}
puts "cell census: $delay_count delay cells of hold repair traced"

# accumulate loop: from a window's RAM read data and forward register outputs, through combinational cells
# alone, to the forward register's D pins and the RAM's write data
proc is_combinational {inst} {
  expr {[[$inst getMaster] getType] ne "BLOCK" && ![regexp {^(ICG|SDF|DFF|DHL|DLL|ASYNC_DFF)} [master_name $inst]]}
}

proc fan_out {nets} {
  set reached {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_combinational $inst] || [dict exists $reached $inst]} {
        continue
      }
      dict set reached $inst 1
      foreach output [output_iterms $inst] {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $reached
}

proc fan_in {nets} {
  set reached {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![is_combinational $inst] || [dict exists $reached $inst]} {
      continue
    }
    dict set reached $inst 1
    foreach input [input_iterms $inst] {
      if {[$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return $reached
}

proc pin_nets {iterms} {
  set nets {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc timer_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

set loop_windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" &&
      [regexp {^(.*\.g_window\[([0-9]+)\]\.u_window)\.u_bin_ram\.u_macro$} [plain_name [$inst getName]] -> scope window]} {
    dict set loop_windows $window [dict create scope $scope ram $inst]
  }
}
if {[dict size $loop_windows] == 0} {
  error "cell census: no bin RAM of a window"
}

set loop_count 0
foreach window [lsort -integer [dict keys $loop_windows]] {
  set scope [dict get $loop_windows $window scope]
  set ram [dict get $loop_windows $window ram]
  set read_starts {}
  set forward_starts {}
  set ends {}
  set start_cells [list $ram]
  foreach iterm [$ram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match rdata_out* $pin]} {
      lappend read_starts $iterm
    } elseif {[string match wdata_in* $pin]} {
      lappend ends $iterm
    }
  }
  set forward_flops 0
  foreach name [dict keys $cells] {
    if {[string first "$scope.written_word\[" $name] != 0 || [dict get $cells $name class] ne "flop"} {
      continue
    }
    set flop [dict get $by_name $name]
    incr forward_flops
    lappend start_cells $flop
    lappend forward_starts {*}[output_iterms $flop]
    lappend ends [$flop findITerm D]
  }
  if {[llength $read_starts] == 0 || [llength $ends] == 0 || $forward_flops == 0} {
    error "cell census: window $window has [llength $read_starts] RAM read data pins, [llength $ends] loop ends and\
      $forward_flops forward register flops"
  }

  set fan_in_cells [fan_in [pin_nets $ends]]
  set from_read [fan_out [pin_nets $read_starts]]
  set from_forward [fan_out [pin_nets $forward_starts]]
  set loop_cells 0
  set loop_delays {}
  dict for {inst flag} [dict merge $from_read $from_forward] {
    if {![dict exists $fan_in_cells $inst]} {
      continue
    }
    incr loop_cells
    set name [plain_name [$inst getName]]
    if {[dict exists $cells $name] && [dict get $cells $name class] eq "hold_delay"} {
      lappend loop_delays $inst
    }
  }
  puts "cell census: accumulate loop of window $window, $loop_cells cells, [llength $loop_delays] delay cells"

  # each loop delay cell with its worst hold path, and the hold and setup slack of the loop's own paths through it
  set loop_starts [get_cells [lmap inst $start_cells {$inst getName}]]
  set loop_ends [timer_pins $ends]
  foreach inst [lsort -command compare_names $loop_delays] {
    set name [plain_name [$inst getName]]
    dict set cells $name loop $window
    incr loop_count
    set output_iterm [lindex [output_iterms $inst] 0]
    set output [timer_pins [list $output_iterm]]
    set corner [dict get $cells $name corner]
    set path [worst_hold_path $output $corner]
    set loop_path [worst_hold_path $output $corner -from $loop_starts -to $loop_ends]
    set setup_path [lindex [find_timing_paths -through $output -path_delay max -corner slow -group_path_count 1] 0]
    set reached_read [dict exists $from_read $inst]
    set reached_forward [dict exists $from_forward $inst]
    set source [expr {$reached_read && $reached_forward ? "both" : ($reached_read ? "read" : "forward")}]
    dict set cells $name loop_from $source
    puts [format "cell census: loop delay cell %s window %s from %s drives %s, added at %s; worst hold %s to %s at\
      %s, slack %.2f ps; loop hold slack %s ps; setup slack at slow %s ps" $name $window $source \
      [plain_name [[$output_iterm getNet] getName]] [dict get $cells $name stage] \
      [plain_name [get_full_name [get_property $path startpoint]]] \
      [plain_name [get_full_name [get_property $path endpoint]]] $corner [get_property $path slack] \
      [expr {$loop_path eq "" ? "-" : [format %.2f [get_property $loop_path slack]]}] \
      [expr {$setup_path eq "" ? "-" : [format %.2f [get_property $setup_path slack]]}]]
  }
}
puts "cell census: accumulate loop delay cells $loop_count"

# every scan flop's link from the flop or port ahead of it in the chain, with the delay cells between them
foreach name [lsort [dict keys $cells]] {
  if {[dict get $cells $name class] ne "flop"} {
    continue
  }
  set scan_input [[dict get $by_name $name] findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set net [$scan_input getNet]
  set count 0
  set source port
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cell census: the scan input of $name has no driver"
    }
    set driver_inst [$driver getInst]
    if {[is_delay_cell $driver_inst]} {
      incr count
      set net [[lindex [input_iterms $driver_inst] 0] getNet]
      continue
    }
    set driver_name [plain_name [$driver_inst getName]]
    if {[dict exists $cells $driver_name] && [dict get $cells $driver_name class] eq "flop"} {
      set source $driver_name
    } elseif {[regexp {^(BUF|INV)} [master_name $driver_inst]] && ![is_port_buffer $driver_inst]} {
      set net [[lindex [input_iterms $driver_inst] 0] getNet]
      continue
    } elseif {![is_port_buffer $driver_inst]} {
      set source logic
    }
    break
  }
  dict set cells $name launch $source
  dict set cells $name delay_cells $count
  dict set cells $name clock_net [plain_name [clock_net_name $name]]
  if {$source ni {port logic}} {
    dict set cells $name leaf [expr {[clock_net_name $source] eq [clock_net_name $name] ? "same" : "different"}]
    dict set cells $name skew [format %.2f [expr {[capture_arrival $name] - [capture_arrival $source]}]]
    set path [lindex [find_timing_paths -from [get_cells [[dict get $by_name $source] getName]] \
      -to [get_pins "[[dict get $by_name $name] getName]/SI"] -path_delay min -corner fast -group_path_count 1] 0]
    if {$path eq ""} {
      error "cell census: no hold check from $source to $name/SI"
    }
    dict set cells $name hold_slack [format %.2f [get_property $path slack]]
    dict set cells $name derate [format %.2f [unshared_derate $source $path]]
  }
}

# SLVT cells: worst setup slack through the cell at SS, first as the flow times it, then in func mode
proc worst_setup {name class} {
  set inst [dict get $::by_name $name]
  set worst ""
  set start -
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} {
      set paths [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
    } elseif {$class in {flop clock_gate} && [$iterm isInputSignal]} {
      set paths [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
    } else {
      continue
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
      }
    }
  }
  if {$worst eq ""} {
    return {- -}
  }
  list [format %.2f $worst] $start
}

set slvt_cells {}
foreach name [lsort [dict keys $cells]] {
  if {[dict get $cells $name vt] eq "SL"} {
    lappend slvt_cells $name
  }
}
foreach name $slvt_cells {
  lassign [worst_setup $name [dict get $cells $name class]] slack start
  dict set cells $name implement_slack $slack
  dict set cells $name implement_start $start
}

set ::env(TIMING_MODE) func
read_sdc $::env(SDC)
foreach name $slvt_cells {
  dict set cells $name setup_slack [lindex [worst_setup $name [dict get $cells $name class]] 0]
}
puts "cell census: [llength $slvt_cells] SLVT cells timed at SS in func mode"

set columns {master vt area class stage endpoint mode corner sink launch capture leaf skew derate hold_slack delay
  delay_cells clock_net setup_slack implement_slack implement_start loop loop_from}
file mkdir [file dirname $census_tsv]
set stream [open $census_tsv w]
puts $stream "# cell census of $build/route/final.odb, written by scripts/cell_census.tcl"
puts $stream [join [list name {*}$columns] \t]
set total_area 0.0
foreach name [lsort [dict keys $cells]] {
  set row [list $name]
  foreach column $columns {
    set value [dict get $cells $name $column]
    if {$column eq "area"} {
      set total_area [expr {$total_area + $value}]
      set value [format %.5f $value]
    }
    lappend row $value
  }
  puts $stream [join $row \t]
}
close $stream
puts [format "cell census: %d cells, %.2f um2, written to %s" [dict size $cells] $total_area $census_tsv]
