set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

set bin_rams [instances_of $bin_ram_master]
set gain_rams [instances_of $gain_ram_master]
if {[llength $bin_rams] != 8 || [llength $gain_rams] != 1} {
  error "expected 8 $bin_ram_master and 1 $gain_ram_master, found [llength $bin_rams] and [llength $gain_rams]"
}

proc ram_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# a soft blockage on the pin side keeps ordinary cells back, so that hold buffers find room there later
proc place_ram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {$orientation eq "MY"} {
    set keepout [list [microns [$box xMax]] [microns [$box yMin]] \
      [expr {[microns [$box xMax]] + $::ram_pin_keepout}] [microns [$box yMax]]]
  } else {
    set keepout [list [expr {[microns [$box xMin]] - $::ram_pin_keepout}] [microns [$box yMin]] \
      [microns [$box xMin]] [microns [$box yMax]]]
  }
  create_blockage -region $keepout -soft
}

# bin RAMs: face-to-face pairs, the west RAM mirrored so that its pins face the channel
lassign [ram_size [lindex $bin_rams 0]] ram_width ram_height
set pair_pitch [expr {2 * $ram_width + $bin_ram_channel}]
foreach inst $bin_rams index {0 1 2 3 4 5 6 7} {
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side [expr {$index % 2}]
  set x [expr {$core_left + $bin_row_west + $pair * $pair_pitch + $side * ($ram_width + $bin_ram_channel)}]
  if {$row == 0} {
    set y [expr {$core_top - $ram_height}]
  } else {
    set y $core_bottom
  }
  place_ram $inst $x $y [lindex {MY R0} $side]
}

# gain RAM: west edge, in the spine, pins facing east
set gain_ram [lindex $gain_rams 0]
lassign [ram_size $gain_ram] gain_width gain_height
set gain_y [expr {$core_step * round(($core_bottom + $core_top - $gain_height) / 2 / $core_step)}]
place_ram $gain_ram $core_left $gain_y MY
