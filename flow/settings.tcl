# every stage
set thread_count 8
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin_y 2.16
set core_margin_x 3.24
# frozen at RTL freeze: core 173.988 x 116.64 um, die 180.468 x 120.96 um
set frozen_core {173.988 116.64}
set bin_ram_master fakeregfile_128x64
set gain_ram_master fakeram7_256x32
set bin_ram_channel 15.0
set bin_row_west 24.0
set ram_pin_keepout 2.0
set ram_pin_length 0.024
set ram_pin_track_inset 0.004
set macro_row_halo {0.5 1.0}
set tap_distance 25

# M7 reservation for the camera top's buses
set m7_band_count 4
set m7_band_share 0.36

# power grid
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set strap_m7 {width 0.544 spacing 0.352 pitches_per_band 5}
set via_cut_pitch {0.08 0.08}

# scan
set scan_chain_count 16
set scan_column_width 3.0

# placement
set place_density 0.62
set setup_margin 0.0

# clock tree, times in ps
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60
set ram_clock_gates {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set ram_clock_split_buffer BUFx6f_ASAP7_75t_L
set ram_clock_tolerance 6
set ram_write_hold_goal 14
set clock_gate_tolerance 6
set clock_gate_hold_goal 14
set clock_gate_masters {}
foreach flavour {L SL} {
  foreach size {1 2 3 4DC 5 5p33DC 6p67DC 8DC} {
    lappend clock_gate_masters ICGx${size}_ASAP7_75t_$flavour
  }
}
set hold_margin 10
set hold_repair_options {}
set ram_data_hold_buffer BUFx2_ASAP7_75t_R

# routing
set route_adjustments {M2-M7 0.25}
# ohms a cut for the extraction, from the platform's RC settings (V9 as V8)
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
