Clock tree and route
====================

The flow ran from synthesis to the routed design, the GDS and the hand-off views, on the RTL with 12,478
registers and the RAM placement of run 05. Timing is in the implementation mode (``scan_en`` free) at the
slow and the fast corner together, so that hold is repaired on the shift paths too.

Clock tree
----------

The nine RAM clock pins (25 fF each) are taken off the clock net before the tree is built. The register
tree uses LVT buffers from BUFx4 to BUFx16f under a BUFx24 root, with clock wires estimated on M5, 30 ps of
skew and a 60 ps slew at the registers. Each RAM then gets a buffer of its own at its clock pins, driven from
the input net of the nearest leaf buffer or the net above it, and sized so that its arrival is nearest the
registers' mean. The clock gates' subtrees are balanced against the free tree by the tree builder.

::

  [INFO CTS-0018]     Created 360 clock buffers.
  [INFO CTS-0901]  Latency 231.3 - 243.7 ps, skew 12.4 ps, largest slew at a register 58.8 ps, wire 19860 um
  clock tree: u_statistics.g_window\[3\].u_window.u_bin_ram.u_macro on BUFx12f_ASAP7_75t_L from net clknet_leaf_4_clk, -9.3 ps from the mean
  clock tree: u_normalizer.u_gain_ram.u_ram on BUFx4_ASAP7_75t_L from net clknet_leaf_5_clk, -2.0 ps from the mean

The clock report (rising edge at the registers, derates included) gives:

=========================  ==========  ==========  ==========  ==========
Figure                     tree, SS    tree, FF    routed, SS  routed, FF
=========================  ==========  ==========  ==========  ==========
wires                      estimated   estimated   extracted   extracted
insertion delay (mean)     249.8 ps    156.4 ps    235.3 ps    147.4 ps
skew (late arrivals)       20.2 ps     18.8 ps     22.1 ps     18.8 ps
RAM clock pins from mean   -9 to +11 ps            -2 to +11 ps
=========================  ==========  ==========  ==========  ==========

Setup and hold were then repaired with the tree, hold at both corners with a 10 ps margin. The RAM inputs'
50 ps hold comes from their Liberty. Hold took 2,212 buffers after the tree and 1,105 more on the global
routes, most of them on scan paths.

Routing
-------

Global routing with a 0.25 adjustment on M2 to M7 ended without overflow, at 16% of the capacity, the
tightest gcell at 81%. Detailed routing on M2 to M7, with the M7 bands blocked, ended with no violation in
78 s. Extraction showed hold at the fast corner 4.9 ps above zero, under the 6 ps that the block keeps for
flat timing at the top, so the ECO stage added 881 hold buffers and routed 1,964 nets again, with no
violation.

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     tree        global      routed      final       sign-off
=========================  ==========  ==========  ==========  ==========  ==========
wires                      estimated   estimated   extracted   extracted   extracted
worst setup, SS            +18.2 ps    +28.5 ps    +34.6 ps    +34.6 ps    +43.0 ps
worst hold, FF             +8.2 ps     +10.0 ps    +4.9 ps     +10.0 ps    +7.3 ps
cells                      51,497      52,620      52,620      53,501
utilization                55%         55%         55%         56%
SLVT share                 10.0%       9.8%        9.8%        9.7%
overflow                               0
router violations                                  0           0
=========================  ==========  ==========  ==========  ==========  ==========

Sign-off
--------

The layout groups of sign-off (slack, electrical, clocks, placement and routing) passed on the final DEF,
with each corner timed alone on its own extraction:

=========================  ==========  ==========
Figure                     flow        sign-off
=========================  ==========  ==========
worst setup, SS            +34.6 ps    +43.0 ps
worst hold, FF             +10.0 ps    +7.3 ps
clock skew                 18.8 ps     18.6 ps
port skew                              8.6 ps
clock slew at TT                       42.3 ps (limit 60)
mean clock arrival, SS                 218.3 ps
mean clock arrival, FF                 137.9 ps
utilization                56%         55.5%
router violations          0           0
=========================  ==========  ==========

An earlier run of the same checks, on the RTL before its last fix (54,170 cells), also passed, with hold at
+8.6 ps. The floorplan check passes on the routed DEF too, with no M7 shape in the four bands.

Not checked: DRC and LVS of the GDS, power, IR drop, the grid and antennas, and the netlist's equivalence
and simulation. The RAM timing rests on their typical view, so paths through them are estimates.
