source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage global_route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
filler_placement $filler_cells
check_placement -verbose

save_stage routed

# timing on the extracted wires, read for each corner
extract_wires [stage_file routed def] [stage_file routed spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file routed spef]
}
report_stage routed
