source [file join [file dirname [info script]] common.tcl]

read_technology
read_libraries slow
read_verilog $build/synth/$top.v
link_design $top
read_constraints

# core size from the netlist, with every flop counted as its scan twin
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_height 0.27
set site_width 0.054
set core_step 2.16
# the outline was sized once from the netlist at 52% and a 3:2 aspect, and is frozen since then
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {$cell_area / $core_utilization}]
  set core_height [expr {$core_step * round(sqrt($core_area / $core_aspect) / $core_step)}]
  set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells and macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $core_width $core_height [expr {$cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# M7 reservation: vertical bands of routing blockage over the whole die height, evenly spaced
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [microns [$m7 getPitch]]
set band_width [expr {$m7_pitch * ceil($m7_band_share * $die_width / $m7_band_count / $m7_pitch)}]
for {set band 0} {$band < $m7_band_count} {incr band} {
  set center [expr {$die_width * (2 * $band + 1) / (2.0 * $m7_band_count)}]
  set band_left [expr {$m7_pitch * round(($center - $band_width / 2) / $m7_pitch)}]
  odb::dbObstruction_create [ord::get_db_block] $m7 [dbu $band_left] 0 [dbu [expr {$band_left + $band_width}]] [dbu $die_height]
}

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

source [file join [file dirname [info script]] power.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage floorplan
report_stage floorplan
