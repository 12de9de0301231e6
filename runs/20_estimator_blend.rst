1.2 GHz grade: the estimator's blend in two stages
=================================================

Change G2 (the Lamoille-PDAF specification, section Speed grade) split the estimator's blend: each weighted sum
is formed in full in one stage and the two are added with the rounding constant in the next. The flow ran from
synthesis to detailed routing on the changed RTL, and the sign-off command's timing, electrical, clock and power
checks ran on the routed layout (``signoff run --only slack,electrical,power,clocks``). The testbench passed
all twelve runs on the changed RTL in the simulator before the flow ran.

::

  synthesis:    48131 cells, 12550 registers; worst -114 ps by synthesis's own estimate (the lanes' differences)
  global_place: wns -80.0 tns -42966.2 hold 5.3 cells 53190 slvt 12.8%
  cts:          wns -17.0 tns -322.8 hold 9.4 cells 56461 slvt 14.0%
  global_route: wns 2.5 tns 0.0 hold 10.0 cells 56405 slvt 13.3%
  final:        wns 11.0 tns 0.0 hold 6.8 cells 56405 slvt 13.3%
  sign-off:     setup +15.4 ps (SS, func), hold +7.0 ps (FF), clock skew 26.1 ps, power 59.39 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (release 1.3's RTL)
     - Run 20 (G2)
   * - Estimator group, global route
     - -2.8 ps (the blend)
     - +1.9 ps (the fit divider's remainder)
   * - Lane sums and scaler groups, global route
     - +4.1 and +3.4 ps
     - -4.1 and -0.4 ps
   * - Estimator group, final
     - not measured
     - +11.0 ps (the fit divider's remainder)
   * - Flow's final wns / hold
     - +5.4 / +6.6 ps
     - +11.0 / +6.8 ps
   * - Placed cells, SLVT
     - 53,456, 11.6%
     - 56,405, 13.3%

The blend no longer limits the estimator, whose worst path is now the fit divider's remainder. At global
routing the lane sums and the scaler now miss by 4.1 and 0.4 ps: their logic is unchanged, and their slack
moved by 8 ps and 4 ps with the new synthesis and placement, which is the spread between runs of the groups
that the flow closes by repair. Every group meets at the final layout with +11.0 ps or more
(``make path-budget BUDGET_STAGE=final``), so none of them called for a change of RTL. The cost is
about 3,000 more placed cells than run 19: synthesis left the lanes' differences 114 ps short (92 ps for the
scaler in run 19), and repair after global placement and after the tree added 2,100 inverters and 770
buffers more than release 1.2 to close them. Power is 59.39 mW against the 60 mW target, of which the RAMs'
clock pins and fixed power are 44.7 mW.

Not run on this layout: the rest of the sign-off command and the project's own checks, which the record run
covers.
