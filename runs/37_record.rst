Release 1.7 record run
======================

``make signoff SIGNOFF_ARGS=--record`` ran in the working checkout on the RTL of release 1.7 (the record
output's load hold, run 35 and 36), the shift mode with ``scan_en`` free, and the flow's last stage with the
swap up the tree and the constraints read on extracted wires (run 36). Only the last stage, the GDS and the
views ran again after run 36. The routed DEF's SHA-256 is
2f81ad7262dc24ed2bd1708246fc02c4b1415826a642e5199e32fadc6bd115cd, and the views were built from commit f29a011.
The run took 18 minutes.

Flow
----

::

  placed: wns 23.9 tns 0.0 hold -5.2 cells 50438 slvt 11.0%
  hold repair: 4049 accumulate loop nets held
  hold repair: 4 scan links split off accumulate loop nets
  cts: wns 17.5 tns 0.0 hold 9.0 cells 51334 slvt 11.1%
  global_route: wns 7.6 tns 0.0 hold 10.1 cells 51413 slvt 10.5%
  routed: wns 11.8 tns 0.0 hold 3.8 cells 51413 slvt 10.5%
  eco: clock spread at the registers 34.3 ps (234.7 to 269.0)
  eco: no LVT leaf buffer clocks the earliest registers
  eco: setup 11.3 ps, hold 1.6 ps on extracted wires; repairing
  final: wns 11.3 tns 0.0 hold 5.4 cells 51449 slvt 10.5%
  clock final slow: insertion 252.2 ps, skew 23.5 ps over 12106 registers
  clock final fast: insertion 161.0 ps, skew 28.5 ps over 12106 registers

The last stage took 162 leaves to RVT, then 13 buffers above the earliest registers to RVT and 12 leaves of the
latest to SLVT. Its two-corner session reads hold at FF 1.2 ps worse than sign-off on the input ports (5.4
against 6.7 ps), since with both corners loaded the port budgets' reference register is the one nearest the
mean at both.

Sign-off and own checks
-----------------------

::

  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
          note: survivors 14, 20, 22 and 91, as release 1.6
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS lamoille_pdaf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  port buffers: 156 ports of build/lamoille_pdaf/route/final.def, worst 4.28 um, mean 3.47 um, 0 above 5 um
  enable and stall nets, func mode: setup SS 156.1 ps, hold SS 49.9 ps, setup FF 466.5 ps, hold FF 20.4 ps
  hold SS: 100 of the worst 100 endpoints, largest difference 0.10 ps, mean 0.02 ps
  hold FF: 100 of the worst 100 endpoints, largest difference 0.63 ps, mean 0.10 ps
  xcheck rtl_one_edge: PASS (every output known from the first edge of a 1-edge reset on, 400 idle cycles after it)
  xcheck synth_one_edge: PASS (every output known from the first edge of a 1-edge reset on, 400 idle cycles after it)
  equiv final: PASS (EQUIVALENT, 11 s)
  signoff: PASS (SIGNOFF PASS and 13 own checks: check-final check-abstract port-buffers enable-stall
           hold-correlation clock-report clock-gating xcheck xcheck-synth gate-activity ram-x scan-flush equiv)

The figures went to ``runs/signoff.csv`` and ``runs/37_record_figures.csv`` (``scripts/signoff_figures.py``).
``make cell-census`` counted 682 delay cells of hold repair (none on the accumulate loop, 246 on scan shift
paths, 240 on port paths), and ``make loop-clock`` the loop's setup at SS at 64.9 ps or more (window 2).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 33)
     - Release 1.7 (run 37)
   * - Setup at SS, func
     - +12.1 ps
     - +11.4 ps
   * - Hold at FF / SS
     - +7.1 / +11.4 ps
     - +6.7 / +19.5 ps
   * - ``scan_en`` in the shift mode, setup SS / hold FF
     - not timed
     - +4.73 ns / +10.0 ps
   * - Clock report spread, SS / FF
     - 29.0 / 24.4 ps
     - 23.5 / 28.5 ps
   * - Power (workload, TT)
     - 52.53 mW
     - 52.23 mW
   * - Placed cells, synthesized cells
     - 50,792, 47,345
     - 51,449, 48,225
   * - Cell area
     - 8,285.7 um2
     - 8,380.6 um2
   * - Delay cells of hold repair
     - 542
     - 682
   * - Flops
     - 12,103
     - 12,106
   * - Port buffers, worst
     - 4.60 um
     - 4.28 um
   * - Pins beyond 0.3 fF or 10% of release 1.4's
     - 3
     - 1 (``scan_en``)
