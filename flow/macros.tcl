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

# the RAMs' M4 pins end 24 nm short of their M4 supply stripes. Where an M3 or M5 track crosses a pin further
# than a few nm from that end, the router puts a via on the pin that breaks spacing to the stripe. Each RAM is
# therefore moved by the least number of nm that leaves such tracks only at the inner end, so that every pin is
# left along M4.
proc track_rule {layer} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set positions [$grid getGridX]
  list [lindex $positions 0] [expr {[lindex $positions 1] - [lindex $positions 0]}]
}
set pin_tracks [list [track_rule M3] [track_rule M5]]

proc pins_clear {inner outer} {
  set low [expr {min($inner, $outer)}]
  set high [expr {max($inner, $outer)}]
  foreach rule $::pin_tracks {
    lassign $rule first pitch
    set track [expr {$low + ($first - $low) % $pitch}]
    for {} {$track <= $high} {incr track $pitch} {
      if {abs($track - $inner) > [dbu $::ram_pin_track_inset]} {
        return 0
      }
    }
  }
  return 1
}

# rams: {offset orientation} of RAMs of one width that move together, from x
proc on_track {x width rams} {
  set pin [dbu $::ram_pin_length]
  for {set shift 0} {$shift <= 72} {incr shift} {
    foreach candidate [list [expr {[dbu $x] + $shift}] [expr {[dbu $x] - $shift}]] {
      set clear 1
      foreach {offset orientation} $rams {
        if {$orientation eq "MY"} {
          set outer [expr {$candidate + [dbu $offset] + [dbu $width]}]
          set inner [expr {$outer - $pin}]
        } else {
          set outer [expr {$candidate + [dbu $offset]}]
          set inner [expr {$outer + $pin}]
        }
        set clear [expr {$clear && [pins_clear $inner $outer]}]
      }
      if {$clear} {
        return [microns $candidate]
      }
    }
  }
  error "no place near x $x leaves the RAMs' pins clear of M3 and M5 tracks"
}

# a soft blockage on the pin side keeps ordinary cells back, so that hold buffers find room there later
proc place_ram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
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

# bin RAMs: face-to-face pairs, the west RAM mirrored so that its pins face the channel. The two pairs of a
# row abut, so their middle RAMs move together and the channels take up the few nm of difference.
lassign [ram_size [lindex $bin_rams 0]] ram_width ram_height
set row_west [expr {$core_left + $bin_row_west}]
set middle_x [on_track [expr {$row_west + $ram_width + $bin_ram_channel}] $ram_width [list 0 R0 $ram_width MY]]
set columns [list \
  [on_track [expr {$middle_x - $bin_ram_channel - $ram_width}] $ram_width {0 MY}] \
  $middle_x \
  [expr {$middle_x + $ram_width}] \
  [on_track [expr {$middle_x + 2 * $ram_width + $bin_ram_channel}] $ram_width {0 R0}]]
foreach inst $bin_rams index {0 1 2 3 4 5 6 7} {
  if {$index < 4} {
    set y [expr {$core_top - $ram_height}]
  } else {
    set y $core_bottom
  }
  place_ram $inst [lindex $columns [expr {$index % 4}]] $y [lindex {MY R0} [expr {$index % 2}]]
}

# gain RAM: west edge, in the spine, pins facing east
set gain_ram [lindex $gain_rams 0]
lassign [ram_size $gain_ram] gain_width gain_height
set gain_y [expr {$core_step * round(($core_bottom + $core_top - $gain_height) / 2 / $core_step)}]
place_ram $gain_ram [on_track $core_left $gain_width {0 MY}] $gain_y MY
