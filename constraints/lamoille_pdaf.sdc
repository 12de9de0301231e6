# times in ps and loads in fF
# the sign-off mode, else TIMING_MODE, picks the mode. Mode implement is func with scan_en left free, so that
# the layout flow also repairs the shift paths.
set timing_mode func
if {[info exists ::env(TIMING_MODE)]} {
  set timing_mode $::env(TIMING_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift implement}} {
  error "unknown timing mode $timing_mode"
}

# a pattern that matches nothing stops the run, so that a renamed port can't leave a budget unset
proc matching_ports {patterns} {
  foreach pattern $patterns {
    if {[llength [get_ports $pattern]] == 0} {
      error "no port matches $pattern"
    }
  }
  return [get_ports $patterns]
}

# clk
if {$timing_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 833
}
create_clock -name clk -period $clock_period [matching_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# test control
# func captures at speed with scan_en held low. Shift leaves it free, because it switches between shift and
# capture under the 100 MHz clock: its tree to every scan flop and clock gate is timed with the shift budget.
if {$timing_mode eq "func"} {
  set_case_analysis 0 [matching_ports scan_en]
}

# port electrical
set data_inputs [matching_ports {rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready scan_en scan_in[*]}]
set data_outputs [matching_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [matching_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 4 $data_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_patterns {*/fakeregfile_128x64 */fakeram7_256x32}
foreach pattern $macro_patterns {
  if {[llength [get_lib_cells $pattern]] == 0} {
    error "no library cell matches $pattern"
  }
}
set macros [get_lib_cells $macro_patterns]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# port budgets, counted from the mean clock arrival at the registers
# m_axis_tready comes from the DMA across the ISP, so it gets the output budget
if {$timing_mode eq "shift"} {
  set input_budget 4000
  set ready_budget 4000
  set output_budget 4000
} else {
  set input_budget 450
  set ready_budget 550
  set output_budget 550
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# stream input
set stream_inputs [matching_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$outside -max $input_budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $output_budget [matching_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [matching_ports s_axis_tready]

# record output
set_input_delay {*}$outside -max $ready_budget [matching_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [matching_ports m_axis_tready]
set record_outputs [matching_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$outside -max $output_budget $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# reset and scan
set control_inputs [matching_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# func holds scan_en low, so it only ever changes under the shift clock. Mode implement, which times the func
# clock with scan_en free, gives its setup seven func cycles, about the shift mode's 6000 ps inside the block,
# and keeps its hold at the launch edge, so that the layout flow repairs it as the shift mode times it. The
# sign-off modes never read this.
if {$timing_mode eq "implement"} {
  set_multicycle_path -setup 7 -from [matching_ports scan_en]
  set_multicycle_path -hold 6 -from [matching_ports scan_en]
}
set_output_delay {*}$outside -max $output_budget [matching_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [matching_ports {scan_out[*]}]
