source [file join [file dirname [info script]] common.tcl]

open_stage floorplan slow

# a first placement for wire length alone, to stitch the chains and place the pins by
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] pins.tcl]

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
buffer_ports
repair_design

save_stage global_place
report_stage global_place
