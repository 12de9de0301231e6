source [file join [file dirname [info script]] .. flow common.tcl]
source $::env(ECO_HOOK)

set ::clock_tree_built 1
read_technology
read_libraries {slow fast}
read_db $::env(ECO_BASE)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# each instance before the change: master, place and orientation
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [master_name $inst]]} {
    dict set before [$inst getName] [list [master_name $inst] [$inst getLocation] [$inst getOrient]]
  }
}
set nets_before [llength [$block getNets]]

# new cells placed and globally routed, nothing repaired here
take_netlist $::env(ECO_NETLIST)

# what changed, for the log
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [master_name $inst]]} {
    continue
  }
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[dict get $before $name] ne [list [master_name $inst] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
set removed {}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "eco layout: added %s (%s) at %.3f %.3f um" $name [master_name $inst] [microns $x] [microns $y]]
}
puts "eco layout: [llength $added] cells added, [llength $removed] removed ([join [lrange $removed 0 9] { }]),\
  [llength $changed] moved or changed ([join [lrange $changed 0 9] { }]); [llength [$block getNets]] nets,\
  $nets_before before"

detailed_route -output_drc $reports/eco_layout_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage routed

# timing on the extracted wires, read for each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file routed spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file routed spef]
}
report_stage routed
