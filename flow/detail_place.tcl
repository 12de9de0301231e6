source [file join [file dirname [info script]] common.tcl]

open_stage global_place {slow fast}
estimate_parasitics -placement

detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage placed
report_stage placed

# func mode with scan_en held low, as sign-off times it
set ::env(TIMING_MODE) func
read_sdc $::env(SDC)
report_stage placed_func
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/placed_func_ends.rpt
