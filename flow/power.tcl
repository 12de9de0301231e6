add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps, M7 straps as the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  set strap [set strap_[string tolower $layer]]
  add_pdn_stripe -grid core_grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# M7 straps, placed by their centre lines: a whole number of pitches to each band spacing, with the pairs of every gap centred in it, so that
# a pair stands just outside each edge of every band. The RAMs under the bands then feed sideways on M6 over the
# shortest distance.
set bands {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
set band_spacing [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]
set band_gap [expr {[lindex $bands 1 0] - [lindex $bands 0 1]}]
set m7_pitch [expr {$band_spacing / [dict get $strap_m7 pitches_per_band]}]
set m7_pair [expr {2 * [dict get $strap_m7 width] + [dict get $strap_m7 spacing]}]
set pairs_in_gap [expr {int(floor(($band_gap - $m7_pair) / $m7_pitch)) + 1}]
set clearance [expr {($band_gap - ($pairs_in_gap - 1) * $m7_pitch - $m7_pair) / 2}]
set grid_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_offset [expr {fmod([lindex $bands 0 1] + $clearance + [dict get $strap_m7 width] / 2 - $grid_left, $m7_pitch)}]
puts [format "power: M7 pairs every %.3f um, %d in each band gap, %.3f um from the band edges" \
  $m7_pitch $pairs_in_gap $clearance]
add_pdn_stripe -grid core_grid -layer M7 -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $via_cut_pitch

# RAMs: supply pins on M4, reached from M5 straps over the macro
define_pdn_grid -macro -cells [list $bin_ram_master $gain_ram_master] -name ram_grid -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid ram_grid -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_connect -grid ram_grid -layers {M4 M5}
add_pdn_connect -grid ram_grid -layers {M5 M6}

pdngen
