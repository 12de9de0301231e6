Release 1.2 record run: the 1.1 GHz speed grade
===============================================

The whole sign-off ran on the release 1.2 layout with ``--record``, and the project's own checks on the same
layout. Command: ``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit 66759de, with the
flow rebuilt from synthesis, 41 minutes on 15 cores, for most of them beside a CI run. The views manifest
names the commit with ``-dirty``, because documents that the run does not read were being edited (the
specification, the design review and run record 13). The verdict was SIGNOFF PASS, every recorded figure
went to ``runs/signoff.csv``, and all ten own checks passed.

What changed since release 1.1
------------------------------

Constraints (commit 4b23d13): the func clock is 909 ps in the SDC and ``design.json``; the port delays,
uncertainty and derates are unchanged, and the configuration holds ``period_ns`` at most 0.9091 as a goal.

RTL: none. Synthesis ran again for the 909 ps clock (S1 of the specification, section Speed grade).

Layout flow (commits 57ed5c7 and 021d744), from run 13 and its trials:

- each bin RAM's twin clock gates hang on their tap through a BUFx6f beside them, and of the taps and sizes
  within 6 ps of the registers' mean the shortest gate delay is taken (S2);
- before each hold repair, the registers that start a path into a bin RAM's write data under the hold
  margin get a delay buffer on their output (18 registers), and hold repair pads only the ends that miss
  its margin (S3).

::

  clock tree: registers' mean arrival 254.3 ps at the slow corner
  ram write data: round 0, 14 registers ahead of the RAM write data delayed
  ram write data: round 1, 4 registers ahead of the RAM write data delayed
  final: wns 27.4 tns 0.0 hold 7.1 cells 52071 slvt 10.9%

Results
-------

::

  signoff 1.6d: lamoille_pdaf (block, asap7)
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 295 of 38726 compare points rest on 20000 random cycles (u_normalizer.product_high[10], ...)
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 14 (all): rtl/pdaf_bin_ram.sv:30: ...g_window[6].u_window.write_enable stuck at 1 at pin wen_in of ...u_macro
          note: survivor 19 (all): rtl/pdaf_estimator.sv:91: ... stall[0] stuck at 0 as the condition of 'if (estimate) begin'
          note: survivor 22 (all): rtl/pdaf_estimator.sv:109: u_statistics.u_estimator.u_bank_gate.enable stuck at 1
          note: survivor 91 (control): rtl/pdaf_stream_input.sv:100: u_stream_input.downstream_end stuck at 1 ...
  PASS  goals        7 of 7 items passed
  figures: ... power_mw=55.662 period_ns=0.909 setup_slack_ns=0.034308 hold_slack_ns=0.006955 ...
  SIGNOFF PASS lamoille_pdaf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  floorplan check: PASS (0 failed)            slvt: 5664 of 52071 cells SLVT (10.9%), at most 25%
  check abstract: 441 M7 shapes in the LEF (32 of pins, 409 of obstructions), 0 inside a band []
  enable and stall nets, func mode: setup SS 194.1 ps, hold SS 53.4 ps, setup FF 537.4 ps, hold FF 15.1 ps
  clock final slow: insertion 237.1 ps, skew 27.7 ps over 12477 registers
  clock final fast: insertion 147.4 ps, skew 20.2 ps over 12477 registers
  macro clock pins final: 17, 17 behind clock gates, 0 on the free clock
  gate-activity workload: PASS (46 gates, enabled share 0.4518, no idle enable, no access with the gate closed)
  ram-x rtl: PASS (12 runs, RAM read data unknown after every cycle without a read)
  scan-flush final: PASS (16 chains of 779 780 780 780 780 779 780 780 780 780 779 780 780 780 780 780 flops, ...)
  equiv final: PASS (EQUIVALENT, 22 s)
  signoff: PASS (SIGNOFF PASS and 10 own checks: check-final check-abstract enable-stall clock-report clock-gating xcheck gate-activity ram-x scan-flush equiv)

The sign-off command's RTL check compared 295 of its 38,726 points, the normalizer's product registers, by
random simulation rather than by proof, and passed with that note. The own equivalence check proves the same
final netlist equal to the RTL.

================================  ==================  ==================  ==================================
Figure                            Release 1.1 (11)    Release 1.2 (14)    Limit or target
================================  ==================  ==================  ==================================
period, func                      1.0 ns              0.909 ns            at most 0.9091 (goal), 1.0 locked
setup slack, SS, func             +25.7 ps            +34.3 ps            >= 0
accumulate loop, SS               +46.0 ps            +39.2 ps            >= 0
hold slack, FF, both modes        +6.9 ps             +7.0 ps             >= 0, 6 ps kept for flat timing
RAM input hold, FF                +11.2 ps            +8.5 ps             >= 0
setup slack, SS, shift            +5.66 ns            +5.65 ns            >= 0
clock report skew, SS / FF        33.7 / 26.4 ps      27.7 / 20.2 ps      30 ps (tree's target)
clock skew (sign-off)             29.9 ps             25.9 ps
port skew                         17.8 ps             16.3 ps             50 ps
power, workload, TT               52.44 mW (1.0 GHz)  55.66 mW (1.1 GHz)  at most 60 mW (goal)
of which SRAMs (sign-off figure)  40.45 mW            42.56 mW
static IR drop, worst rail        4.16 mV (0.59%)     4.39 mV (0.63%)     3% locked, 1% kept for the block
synthesized cells                 46,376              46,449
placed cells                      53,220              52,071              about 52,000
delay cells of hold repair        3,371 (run 13)      2,414
SLVT share                        10.9%               10.9%               25%
coverage, lines, branches         100%, 98.4%         100%, 98.4%         90%
mutants, all, control             90%, 95%            90%, 95%            85%, 70%
latency, throughput               645 cycles, 4.0     645 cycles, 4.0     800 cycles, 4.0 pixels per cycle
================================  ==================  ==================  ==================================

The run 13 figure for delay cells is that of release 1.1's flow at 909 ps; release 1.1's own layout was not
counted. Power rose by 3.2 mW with the clock: the instance power by 1.1 mW (plan: 33.2 mW x 1.1 gives 36.5 mW
of dynamic power, and 37.7 mW was measured with leakage), and the SRAMs' Liberty power with their clock
edges. The workload ran 6,997 cycles at 909 ps (6,360 ns).

The budget of every group on the final layout, with the flow's extraction (``make path-budget
BUDGET_STAGE=final``):

.. include:: 14_budget_final.rst

The read clock now leads the write clock by 3.8 to 6.4 ps on the eight loops (12.8 ps in run 13), and only
window 0's worst loop path holds a delay cell of hold repair (51.6 ps, on the write data of a right sum bit
from ``add_right[12]``, which the padding before repair did not reach because that path met the margin at
the tree step). Not checked in this run: the release bars, which run 15 applies in a clean clone.
