First layout with the record output's reset fix
===============================================

The first change to the record output held its load off from the first edge of reset until the unit's own
reset copy had been low, and the shift mode stopped holding ``scan_en`` high by case analysis. Synthesis and
the whole flow ran in the working checkout, and part of sign-off ran on the routed layout (``signoff run
--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``).

::

  final: wns 16.3 tns 0.0 hold 7.9 cells 51771 slvt 8.4%
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  sdc          20 of 20 items passed
  figures: period_ns=0.833 setup_slack_ns=0.016312 hold_slack_ns=0.007497 timed_endpoints=62215

With ``scan_en`` free in the shift mode, its worst paths were to the SE pins of a bin RAM's clock gates: setup
+4.22 ns at SS and hold +46.6 ps at FF. The shift models gained setup and hold arcs from ``scan_en`` to
``clk`` (setup about 1.5 ns and hold about 0.1 ns from the clock pin at SS).

The four-state reset simulation of this layout's synthesized netlist with a reset of one edge (``make
xcheck-synth``, the target's new one-edge run) failed:

::

  xcheck: m_axis_tvalid unknown in 399 samples
  xcheck: m_axis_tlast unknown in 399 samples
  xcheck synth_one_edge: FAIL (2 outputs unknown or tready stuck)

The hold ended at an edge where the record output's reset copy was low, and that copy is unknown at the first
edges after an unknown start, so the hold itself went unknown and the output register with it. The RTL run had
passed because an if on an unknown condition takes its else branch. The hold now also needs ``rst_n`` high at
the two edges before, so that it ends exactly at the third edge after the last edge of reset (design review row
55). The next layout is run 36.
