set gain_ram [lindex [instances_of $gain_ram_master] 0]
set inputs {}
set outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getIoType] {
    INPUT { lappend inputs [$bterm getName] }
    OUTPUT { lappend outputs [$bterm getName] }
  }
}
set_io_pin_constraint -pin_names $inputs -region left:*
set_io_pin_constraint -pin_names $outputs -region right:*

# no pins beside the gain RAM, which would block their way in
set gain_box [$gain_ram getBBox]
set pin_gap [format "left:%.2f-%.2f" [expr {[microns [$gain_box yMin]] - 1}] [expr {[microns [$gain_box yMax]] + 1}]]
place_pins -hor_layers M4 -ver_layers M5 -exclude $pin_gap
