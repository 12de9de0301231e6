Placement
=========

The flow ran from synthesis to detailed placement on the full RTL (49,832 cells after synthesis), with
the 1.0 um vertical row halo of run 02. The floorplan check passed, and so did the early sign-off run on
the placed DEF (lock, taps, sdc, constrained and exceptions, in both modes and all corners).

Timing is at the slow corner in func mode (``scan_en`` held low), with scan flops, clock gates, 5%
derates, 10% on the macros and 30 ps of setup uncertainty, and with ideal clocks, since no tree is built
yet. Clock wires are estimated on M5.

=========================  ==========================
Figure                     Value
=========================  ==========================
die                        179.98 x 120.96 um
utilization                52.0% at the floorplan, 53.6% placed
cells                      52,214 (10.2% SLVT)
worst setup slack          +31.6 ps
total negative slack       0
worst hold slack           -5.2 ps (before the tree)
placement overflow         0.0997
routing estimate           top 1% of bins at 0.76 of the target
scan chains                16 of 691 flops
scan_en tree               450 buffers, 11 levels, fan-out 65 at most
=========================  ==========================

The ten worst endpoints are all multipliers and sums that meet::

  31.6  u_estimator.gain[2]             -> u_estimator.gain_low_product[23]
  31.7  u_estimator.gain[2]             -> u_estimator.gain_low_product[24]
  32.4  u_normalizer.gain_value[9]      -> u_normalizer.product_high[20]
  34.5  u_normalizer.gain_value[9]      -> u_normalizer.product_high[21]
  35.7  u_estimator.gain[2]             -> u_estimator.gain_low_product[22]
  41.8  u_long_array.right_value[48]    -> u_long_array.g_lane[3].u_lane.sad[15]
  42.3  u_readout.result_ratio[4]       -> u_scaler.product_left_low[28]
  42.7  u_estimator.weight[6]           -> u_estimator.product_short_high[25]
  43.8  u_estimator.gain_high_product[0] -> u_estimator.defocus_sum[32]
  44.1  u_estimator.weight[6]           -> u_estimator.product_short_high[26]

The accumulator loop (bin RAM read data, forward mux, 24-bit sum, write data) meets with 69.6 ps, the
read data arriving 239.8 ps after the clock with the 10% derate. m_axis_tready reaches its register at
the output stage with 160 ps to spare.

Not checked yet: hold (repaired after the clock tree), the clock tree itself, routing, and the SLVT share
after hold repair. The macros' timing rests on their typical view only, so the figures for their paths
are estimates.
