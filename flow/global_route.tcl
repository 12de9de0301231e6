source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage cts {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_first

# repair on the routed estimate; the routes of the cells that moved are updated at the end
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin global_routing
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing

save_stage global_route
report_stage global_route

# detailed routing starts only from global routes without overflow (global_route stops on it) and from timing
# that is nearly met, since the routed wires read about as these estimates do
set route_setup_limit -20
set route_hold_limit -5
if {[worst_slack -max] < $route_setup_limit || [worst_slack -min] < $route_hold_limit} {
  error [format "global route: setup %.1f ps and hold %.1f ps are too far from met to route" [worst_slack -max] \
    [worst_slack -min]]
}
