First record run of release 1.5
===============================

``make signoff SIGNOFF_ARGS=--record`` ran in the working checkout on the RTL and flow of release 1.5
(changes R1 to R5, F1 and F2) with the flow's last stage repairing after the leaf swap, from the build of the
global-route trials, whose stages were current by content.

::

  cts: wns 23.5 tns 0.0 hold 8.3 cells 51355 slvt 11.2%
  global_route: wns 16.6 tns 0.0 hold 10.0 cells 51520 slvt 11.1%
  routed: wns 20.8 tns 0.0 hold 3.2 cells 51520 slvt 11.1%
  eco: clock spread at the registers 34.6 ps (221.3 to 255.9)
  final: wns 20.8 tns 0.0 hold 6.5 cells 51522 slvt 11.1%
  clock final slow: insertion 233.9 ps, skew 27.9 ps over 12103 registers

The sign-off command passed every check (SIGNOFF PASS, 28 checks, the three new goals included): 52.54 mW,
51,522 placed cells, 8,359.9 um2, setup +26.2 ps at SS. Two things were not as planned.

The enable and stall report failed before it timed anything: it counted exception commands in the constraint
file's text, and found the multicycle path of change F2, which only the implementation mode applies. The
report now counts the exception commands as the mode's constraints call them, and its -bad target gained a
false path in the func constraints, which must fail (``apply 1 timing exceptions``). On this layout it then
gave setup +157.4 ps at SS and hold +16.5 ps at FF in func mode, with no exception.

Hold at SS read +3.4 ps in sign-off where the flow's own extraction read +6.5 ps, on paths from the long
array's lane sums (behind the array's SLVT gate, 191.5 ps) into the estimator's held sums (behind its hold
gate, whose leaves the last stage had swapped to RVT, 238.4 ps):

::

  Startpoint: u_statistics.u_long_array.g_lane[20].u_lane.sad[1]$_DFFE_PP_
  Endpoint: u_statistics.u_estimator.long_hold[481]$_DFF_P_
  ...
                                        0.0034   slack (MET)

Hold at FF was +6.6 ps, inside the 6 ps kept, but the 3 ps by which the flow's extraction read these paths
better at SS leaves the top little room in flat timing. The last stage now repairs hold to 9 ps on its own
extraction (6 ps kept and 3 ps for that difference); on this layout 5 endpoints at SS and 8 at FF were under
9 ps. The record was made again (run 27).
