1.2 GHz grade: the budget at 833 ps
===================================

Release 1.3's RTL and flow ran with the func clock at 833 ps (the constraints alone changed): synthesis again
for the new clock, then floorplan, placement, clock tree, global and detailed routing, about 10 minutes on 15
cores. The flow's own figures, with placement-estimated wires up to global routing and extracted wires after
it:

::

  synthesis:    47014 cells, 12477 of them registers; worst -92 ps by synthesis's own estimate (scaler)
  global_place: wns -58.1 tns -8406.2 hold 4.6 cells 49620 slvt 13.0%
  placed:       wns 3.9 tns 0.0 hold -4.4 cells 49837 slvt 13.6%      (ideal clocks)
  cts:          wns -15.0 tns -1111.8 hold 5.8 cells 53020 slvt 11.7%
  global_route: wns 4.4 tns 0.0 hold 10.0 cells 53455 slvt 11.6%
  final:        wns 5.4 tns 0.0 hold 6.6 cells 53456 slvt 11.6%
  clock final slow: insertion 237.8 ps, skew 25.7 ps over 12477 registers

``make path-budget`` on the global route stage gave the table of the specification (section Speed grade,
1.2 GHz grade). Only the estimator missed, by 2.8 ps, in its blend: four partial products and the rounding
constant in one stage, through seven full adders in series (``product_long_high[5]`` to ``curve[11]``). The
other groups met with +3.4 to +5.9 ps, far better than the 30 to 50 ps misses expected from release 1.2's
909 ps margins, because synthesis for 833 ps built faster adders (the accumulate loop's logic fell from 489 to
544 ps in release 1.2's final layout to 456 to 482 ps) and the flow's repair took the rest, at the cost of
about 1,400 more cells than release 1.2.

No sign-off ran on this layout, and the detailed-route figures are the flow's. The estimator's miss is the
reason for change G2; every other group was left to the flow.

.. include:: 19_budget_global_route.rst
