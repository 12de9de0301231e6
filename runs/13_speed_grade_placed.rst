Speed grade: the first run at 909 ps
====================================

Release 1.1's RTL and flow ran with the func clock at 909 ps (commit 4b23d13, the constraints alone
changed): synthesis again for the new clock, then floorplan, placement, clock tree, global and detailed
routing and the views, 5 minutes on 15 cores. No sign-off ran on this layout; the figures below are the
flow's own, with placement-estimated wires up to global routing and extracted wires after it. The run gave
the budget of the specification (section Speed grade) and the causes of the changes that followed.

Results
-------

::

  synthesis: 46458 cells, 12477 of them registers; the clock of 909 ps is met with 1 ps to spare, by an
             estimate of the layout
  placed: wns 30.4 tns 0.0 hold -4.5 cells 49075 slvt 13.0%      (ideal clocks)
  global_route: wns 11.4 tns 0.0 hold 10.4 cells 53173 slvt 10.0%
  final: wns 12.1 tns 0.0 hold 7.7 cells 53173 slvt 10.0%
  clock final slow: insertion 237.7 ps, skew 31.9 ps over 12477 registers
  clock final fast: insertion 147.8 ps, skew 23.8 ps over 12477 registers

Synthesis for the 909 ps clock rebuilt the arithmetic that the 1.0 ns clock had let it build as ripple
chains of full adders. The normalizer's partial product, +25.7 ps at 1.0 ns in run 11 and expected to miss
by about 65 ps at 909 ps, kept +19.3 ps at global routing. No group missed; the worst path at global routing
(+3.5 ps) was a correlator lane's sum. The budget of each group, from ``make path-budget`` on the global
route stage:

.. include:: 13_budget_global_route.rst

The accumulate loop
-------------------

The loop kept 35.5 to 63.5 ps in the eight windows after routing, but two parts of it did no work for its
function. Each window's worst loop path, on the routed layout with the flow's extraction:

============  ==========  =========================================
Window        Slack, ps   Delay cells of hold repair on the path
============  ==========  =========================================
0             40.4        2 (88.1 ps)
1             53.7        1 (51.3 ps)
2             35.5        1 (50.1 ps)
3             60.0        1 (49.3 ps)
4             51.0        1 (48.7 ps)
5             49.0        none
6             46.7        1 (46.9 ps)
7             63.5        none
============  ==========  =========================================

Each bin RAM's write data must hold 50 ps after the write clock (the RAM's view). The short paths to it
start at the sum's addend, select and forward registers (at FF, ``add_left[0]`` reaches ``wdata_in[0]``
through one AO221 about 56 ps after its clock), and hold repair had put its delay cells after that last
gate, on the net that the loop's long path from the read data shares. And the read and write clocks part at
the RAM's two clock gates: on window 0's worst path the read gate (ICGx5, 72.4 ps late at SS) and the write
gate (58.9 ps early) differ by 13.5 ps, of which the 5% derates explain about 6.5 ps and the slew of the long
wire from the tap at their clock pins the rest. The design held 3,371 delay cells of hold repair in all.

Trials
------

Each trial changed the flow's clock tree or hold repair, ran from the floorplan, and was judged at global
routing or on the routed layout with the flow's own figures (estimated wires at global routing, extracted
after it). The loop column counts the windows whose worst loop path holds a delay cell of hold repair.

- A: a split buffer at each bin RAM's twin gates, the RAM clocks 40 ps ahead of the registers' mean at SS,
  a tree bound of 20 ps
- B: as A, with hold repair keeping 80 ps of setup slack in hand, in one pass
- C: the split buffer, the RAM clocks at the mean, a tree bound of 20 ps, hold repair in two passes (80 ps
  kept, then none)
- D: as C with the tree bound at 30 ps (commit 57ed5c7)
- E: as D with one hold pass, as in release 1.1
- F: as E, with the write data's short paths padded at their registers first and hold repair only on the
  ends that miss its margin

=======  ==============  ======  =====  =======  ======  =============
Trial    Stage           Setup   Hold   Skew SS  Cells   Loop windows
=======  ==============  ======  =====  =======  ======  =============
run 13   final           +12.1   +7.7   31.9     53,173  6 of 8
A        final           +25.2   +9.2   37.5     53,328  4 of 8 (GR)
B        global route    +15.8   +7.0   38.9     53,344  0 of 8
C        final           +15.3   +9.8   27.9     54,334  not counted
D        final           +18.7   +7.6   26.6     53,921  5 of 8
E        final           +23.0   +6.4   27.1     53,094  8 of 8 (GR)
F        final           +27.4   +7.1   27.7     52,071  1 of 8
=======  ==============  ======  =====  =======  ======  =============

The skew of B is the clock report's at the tree step; (GR) marks a count at global routing.

The split buffer brought the gate delays from 62 to 72 ps down to 31 to 38 ps (ICGx8DC, LVT or SLVT), and
the read clock's lead over the write clock on the loop from 13 ps to about 4 ps. The 40 ps advance of the
RAM clocks in A put the split buffers on a net near the root: its extra load moved the registers under it,
and the clock report's skew rose to 37.5 ps; at FF the advance had gone, because the tap's long wire does
not get faster with the cells, so the write data's hold gained nothing. A skew bound of 20 ps for the tree
builder did not narrow the report's spread (C against D).

Hold repair with 80 ps of setup slack kept in hand (B) left every loop path without delay cells, but it
stopped short of the 10 ps hold margin; the second pass without that margin, which finishes hold, put the
cells back on five loops (D) and added 911 delay cells. The router's hold repair also pads ends that already
meet the margin, and pads a missing end at its pin. F pads the registers that start the write data's short
paths (18 registers in two rounds) and then repairs only the ends that miss: 2,414 delay cells against
3,371 in run 13 and 4,282 in D, and the loop paths of seven windows free of them. F is the flow of run 14.
