set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# options of the layout tool's own, beyond OpenROAD's (tools/)
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

set top $::env(TOP)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::env([string toupper [lindex $corners 0]]_LIBS) {
      read_liberty $lib
    }
  }
}

proc read_technology {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# the flow times func with the scan enable free, so that shift paths get repaired too
proc read_constraints {} {
  set ::env(TIMING_MODE) implement
  read_sdc $::env(SDC)
  set_dont_use $::dont_use_cells
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Routed wires are extracted from a DEF by OpenROAD's extractor, as sign-off extracts them. The layout tool's
# own extraction put about a sixth more capacitance on the median net and less on some gated clock nets, so that
# it read hold up to 4.6 ps better than sign-off on release 1.5's layout.
proc extract_wires {def spef} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set log $::build/logs/extract_[file rootname [file tail $spef]].log
  exec {*}$::env(EXTRACT_RUN) -log $log [file join $::flow_dir extract.tcl] > /dev/null 2>@1
}

# each stage's database, DEF and netlist, by folder
set stage_folders {floorplan floorplan global_place place placed place cts cts global_route global_route routed route final route}

proc stage_file {stage suffix} {
  set folder $::build/[dict get $::stage_folders $stage]
  file mkdir $folder
  return $folder/$stage.$suffix
}

proc open_stage {stage corners} {
  read_technology
  read_libraries $corners
  read_db [stage_file $stage odb]
  read_constraints
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  write_verilog [stage_file $stage v]
}

proc report_stage {stage} {
  set file $::reports/$stage.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set counts {L 0 R 0 SL 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [master_name $inst] -> flavour] && ![string match TAPCELL* [master_name $inst]] && ![string match FILLER* [master_name $inst]]} {
      dict incr counts $flavour
      incr cells
    }
  }
  set slvt_share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]
  puts "$stage: wns [format %.1f [worst_slack -max]] tns [format %.1f [total_negative_slack -max]] hold [format %.1f [worst_slack -min]] cells $cells slvt [format %.1f $slvt_share]%"
}

proc master_name {inst} {
  [$inst getMaster] getName
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [master_name $inst]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# the scan flop of the same edge, drive and threshold
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size suffix]} {
    return SDF${edge}x${size}_$suffix
  }
  return ""
}

# The accumulate loop of each window runs from the bin RAM's read data and from the forward register through
# the adders to the RAM's write data and back to the forward register, in one cycle. The forward registers are
# those that the read data reaches and that reach the write data. Hold repair keeps off these nets, because a
# delay cell there is setup lost on the loop; the clock tree plans the arrivals so that none is needed.
proc is_cone_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return NULL
  }
  return $net
}

# the nets that a set of nets reaches through logic (fanout) or that reach it (fanin), and the registers and
# macros where the walk stops
proc logic_cone {nets direction} {
  set found {}
  set stops {}
  foreach net $nets {
    dict set found [$net getName] $net
  }
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set next {}
    if {$direction eq "fanout"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_cone_stop $inst]} {
          dict set stops [$inst getName] $inst
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend next [signal_net $out]
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[is_cone_stop $inst]} {
        dict set stops [$inst getName] $inst
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal]} {
          lappend next [signal_net $in]
        }
      }
    }
    foreach candidate $next {
      if {$candidate ne "NULL" && ![dict exists $found [$candidate getName]]} {
        dict set found [$candidate getName] $candidate
        lappend nets $candidate
      }
    }
  }
  list $found $stops
}

proc pin_nets {inst pattern} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set net [signal_net $iterm]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [signal_net $iterm] ne "NULL"} {
      lappend nets [signal_net $iterm]
    }
  }
  return $nets
}

proc data_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getName] ni {SE SI}} {
      set net [signal_net $iterm]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc accumulate_loop_nets {} {
  set loop {}
  foreach ram [instances_of $::bin_ram_master] {
    lassign [logic_cone [pin_nets $ram rdata_out*] fanout] ahead reached
    lassign [logic_cone [pin_nets $ram wdata_in*] fanin] behind sources
    set read_side [dict values $ahead]
    set write_side [dict values $behind]
    dict for {name register} $reached {
      if {[dict exists $sources $name] && $register ne $ram} {
        lappend read_side {*}[output_nets $register]
        lappend write_side {*}[data_nets $register]
      }
    }
    lassign [logic_cone $read_side fanout] ahead reached
    lassign [logic_cone $write_side fanin] behind sources
    dict for {name net} $ahead {
      if {[dict exists $behind $name]} {
        dict set loop [string map {\\ {}} $name] $net
      }
    }
  }
  return $loop
}

# hold repair with the loop's nets held, then released for later setup repair; the write data's registers are
# padded first where the stage estimates its wires
proc repair_hold {margin wires} {
  set loop [accumulate_loop_nets]
  puts "hold repair: [dict size $loop] accumulate loop nets held"
  dict for {name net} $loop {
    $net setDoNotTouch 1
  }
  if {$wires ne ""} {
    pad_ram_write_data $wires $loop
  }
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options

  # A forward register's output also feeds the scan input of the next flop in its chain, on the held net. Each
  # such link that still misses gets a buffer of its own at the scan input, off the loop, and repair runs again.
  set links 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {![string match */SI [get_full_name $pin]]} {
      continue
    }
    set name [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
    if {![dict exists $loop $name]} {
      continue
    }
    set net [dict get $loop $name]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $::ram_data_hold_buffer -load_pins [list $pin] -buffer_name scan_link_hold \
      -net_name scan_link_hold
    $net setDoNotTouch 1
    incr links
  }
  if {$links > 0} {
    puts "hold repair: $links scan links split off accumulate loop nets"
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  }
  dict for {name net} $loop {
    $net setDoNotTouch 0
  }
}

# Each bin RAM's write data must hold 50 ps after the write clock (the RAM's view). The short paths to it that
# remain after the clock tree's plan start at the sum's addend and select registers, which get the delay at
# their outputs, off the loop; the forward register is on the loop and is left alone. Wires are estimated from
# the placement or the global routes, as the stage has them.
proc pad_ram_write_data {wires loop} {
  set data_pins [get_pins *u_bin_ram.u_macro/wdata_in*]
  for {set round 0} {$round < 3} {incr round} {
    set registers {}
    foreach path [find_timing_paths -path_delay min -corner fast -to $data_pins -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::hold_margin] {
      set register [get_property [get_property $path startpoint] instance]
      set output [get_pins -of_objects $register -filter "direction==output"]
      if {![string match fake* [get_property $register ref_name]] &&
          ![dict exists $loop [string map {\\ {}} [get_full_name [get_nets -of_objects $output]]]]} {
        dict set registers [get_full_name $register] $register
      }
    }
    if {[dict size $registers] == 0} {
      break
    }
    dict for {name register} $registers {
      set output [get_pins -of_objects $register -filter "direction==output"]
      insert_buffer -buffer_cell $::ram_data_hold_buffer -net [get_full_name [get_nets -of_objects $output]] \
        -buffer_name ram_data_hold -net_name ram_data_hold
    }
    estimate_parasitics -$wires
    puts "ram write data: round $round, [dict size $registers] registers ahead of the RAM write data delayed"
  }
}
