Release 1.1 record run: power
=============================

The whole sign-off ran on the release 1.1 layout with ``--record``, and the project's own checks on the same
layout. Command: ``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit 9587086 (clean tree),
with the flow's stages current from a build of the same sources, 33 minutes on 15 cores beside
another run. The verdict was SIGNOFF PASS, every recorded figure went to ``runs/signoff.csv``, and all ten own
checks passed.

What changed since release 1.0
------------------------------

RTL (commit c754fd3), for the reason given by the release 1.0 power report (specification, section Power):
a clock gate on each RAM clock pin, enabled by that port's access (P1, P2, P4); no bin RAM read for an
update that takes the forwarded word (P3); the configuration sets and the pattern table clocked by their
writes (P5); the front-end data banks loaded only with a sample (P6). 29 register clock gates and 17 RAM
clock gates, with a named assertion on each new gate's work.

Layout flow (commit 50c5c0a): the RAMs' clock gates take the place of the RAM clock buffers of release 1.0.
They leave the clock net before the tree is built, and each RAM's gates are then placed at its pins on one
tap and sized alike, for the arrival nearest the registers' mean with the pin slew within 60 ps:

::

  clock tree: registers' mean arrival 254.9 ps at the slow corner
  clock tree: ...g_window[0]...u_macro, 2 gates on ICGx5_ASAP7_75t_L from net clknet_leaf_8_clk, +3.9 ps from the mean, slew 53.3 ps
  clock tree: ...g_window[1]...u_macro, 2 gates on ICGx6p67DC_ASAP7_75t_L from net clknet_leaf_8_clk, +0.3 ps from the mean, slew 39.9 ps
  clock tree: ...g_window[2]...u_macro, 2 gates on ICGx5_ASAP7_75t_L from net clknet_4_0_0_clk, -4.0 ps from the mean, slew 52.6 ps
  clock tree: ...g_window[3]...u_macro, 2 gates on ICGx6p67DC_ASAP7_75t_L from net clknet_4_0_0_clk, -4.7 ps from the mean, slew 39.8 ps
  clock tree: ...g_window[4]...u_macro, 2 gates on ICGx5_ASAP7_75t_L from net clknet_leaf_10_clk, +0.5 ps from the mean, slew 52.7 ps
  clock tree: ...g_window[5]...u_macro, 2 gates on ICGx5_ASAP7_75t_L from net clknet_leaf_13_clk, -2.1 ps from the mean, slew 52.6 ps
  clock tree: ...g_window[6]...u_macro, 2 gates on ICGx5_ASAP7_75t_L from net clknet_leaf_13_clk, +2.6 ps from the mean, slew 52.7 ps
  clock tree: ...g_window[7]...u_macro, 2 gates on ICGx5_ASAP7_75t_L from net clknet_4_2_0_clk, +0.1 ps from the mean, slew 52.6 ps
  clock tree: u_normalizer.u_gain_ram.u_ram, 1 gates on ICGx6p67DC_ASAP7_75t_L from net clknet_leaf_8_clk, -3.2 ps from the mean, slew 37.7 ps

Three earlier builds of the same RTL decided the rest of the flow change, each judged at the views or by a
partial sign-off, not recorded:

- The first build sized the core from the new netlist (52% utilization) and placed the pins from the new
  placement. The views comparison against release 1.0 showed a die 0.27 um narrower, M7 bands moved by up to
  192 nm, and 149 of 157 pins moved. The core is now frozen in the flow's settings and the pins are placed
  from release 1.0's pin order file.
- The second build held outline and pins, but timing-driven placement had buffered ``m_axis_tready`` and
  ``scan_en`` away from their pins, so ``buffer_ports`` skipped them, and the Liberty load of
  ``m_axis_tready`` read 11.35 fF against 0.88 fF in release 1.0. Each such input now gets a buffer at its
  pin, and the ports' nets and buffers are kept from timing repair.
- The third build still sized the RAM gates from ICGx2 up, and four RAMs took ICGx2 with 117 ps of clock slew
  at their pins. A whole sign-off of that layout passed every check but ``record`` (power 52.44 mW, setup
  +34.7 ps, hold +8.5 ps), and the ten own checks passed on it. The gates are now chosen from ICGx4 to ICGx8DC
  with the slew bound of the registers, which this run's layout meets at every RAM.

The routed DEF of this run is byte-identical to a second clean build of the same sources (SHA-256
7a5b9933af1d...).

Results
-------

::

  signoff 1.6d: lamoille_pdaf (block, asap7)
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 14 (all): rtl/pdaf_bin_ram.sv:30: ...g_window[6].u_window.write_enable stuck at 1 at pin wen_in of ...u_macro
          note: survivor 19 (all): rtl/pdaf_estimator.sv:91: ... stall[0] stuck at 0 as the condition of 'if (estimate) begin'
          note: survivor 22 (all): rtl/pdaf_estimator.sv:109: u_statistics.u_estimator.u_bank_gate.enable stuck at 1
          note: survivor 91 (control): rtl/pdaf_stream_input.sv:100: u_stream_input.downstream_end stuck at 1 ...
  PASS  goals        6 of 6 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lamoille_pdaf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  floorplan check: PASS (0 failed)
  check abstract: 419 M7 shapes in the LEF (32 of pins, 387 of obstructions), 0 inside a band []
  enable and stall nets, func mode: setup SS 203.1 ps, hold SS 60.7 ps, setup FF 591.1 ps, hold FF 19.6 ps
  enable and stall nets, shift mode: setup SS 9203.1 ps, hold SS 60.7 ps, setup FF 9591.1 ps, hold FF 19.6 ps
  clock final slow: insertion 241.0 ps, skew 33.7 ps over 12477 registers
  clock final fast: insertion 149.8 ps, skew 26.4 ps over 12477 registers
  clock gating final: 12477 flops, 9529 behind 46 of 46 clock gates (76.4%), 2948 on the free clock
  macro clock pins final: 17, 17 behind clock gates, 0 on the free clock
  asynchronous set or reset final: 0 flops []
  xcheck rtl: PASS (every output known from the first reset edge on, 400 idle cycles after reset)
  gate-activity workload: PASS (46 gates, enabled share 0.4518, no idle enable, no access with the gate closed)
  ram-x rtl: PASS (12 runs, RAM read data unknown after every cycle without a read)
  scan-flush final: PASS (16 chains of 779 780 780 780 780 779 780 780 780 780 779 780 780 780 780 780 flops, ...)
  equiv final: PASS (EQUIVALENT, 23 s)
  signoff: PASS (SIGNOFF PASS and 10 own checks: check-final check-abstract enable-stall clock-report clock-gating xcheck gate-activity ram-x scan-flush equiv)

================================  ==================  ==================  ==================================
Figure                            Release 1.0 (10)    Release 1.1 (11)    Limit or target
================================  ==================  ==================  ==================================
power, workload, TT               78.64 mW            52.44 mW            at most 60 mW (goal)
of which SRAMs (sign-off figure)  64.97 mW            40.45 mW
setup slack, SS, func             +36.9 ps            +25.7 ps            >= 0
accumulate loop, SS               +63.5 ps            +46.0 ps            >= 0
hold slack, FF, both modes        +8.1 ps             +6.9 ps             >= 0, 6 ps kept for flat timing
RAM input hold, FF                +11.4 ps            +11.2 ps            >= 0
setup slack, SS, shift            +5.63 ns            +5.66 ns            >= 0
clock skew (sign-off)             24.5 ps             29.9 ps
port skew                         9.2 ps              17.8 ps             50 ps
static IR drop, worst rail        6.38 mV (0.91%)     4.16 mV (0.59%)     3% locked, 1% kept for the block
die area                          21,829.4 um2        21,829.4 um2        21,830 um2 (locked)
placed cells                      52,375              53,220              about 52,000
SLVT share                        8.9%                10.9%               25%
coverage, lines, branches         100%, 99.6%         100%, 98.4%         90%
mutants, all, control             93%, 95%            90%, 95%            85%, 70%
================================  ==================  ==================  ==================================

Power before and after
----------------------

From ``scripts/power_breakdown.py`` on the power reports of the release 1.0 run (run 10) and of this run.
Each RAM clock pin's internal power is its energy per edge in the RAM view (1.345 pJ) times its transitions
in the workload run; the fixed power is the specification's 2 mW per SRAM that the sign-off command adds.

.. include:: 11_power_tables.rst

Against the plan (specification, section Power):

=====================================================  =============  ==============
Change                                                 Planned, mW    Measured, mW
=====================================================  =============  ==============
P1 to P3: bin RAM clocks gated, no read for a forward  23.5           23.60
P4: gain RAM clock gated                               1.04           1.05
P5: configuration sets and pattern table               0.8            1.21
P6: front-end data banks                               under 0.1      (in the rest)
clock tree, flops and others                                          0.34
total                                                  about 25       26.20
=====================================================  =============  ==============

The measured rows are the differences of the units in the tables: the bin RAMs with their clocks (44.39 to
20.79 mW), the gain RAM with its clock (2.84 to 1.79 mW), and the configuration unit with the extractor, which
holds the pattern table (1.38 to 0.17 mW). The 17 RAM clock gates and the larger gate count add 0.11 mW of
clock-gate power. The RAM clock pins now run in 25% (window 7's read clock) to 68% (window 0's write clock) of the
cycles, as their ports are used; the gain RAM's in 61%.

Worst paths
-----------

From ``make closure-paths`` on this run's timing results; setup at SS in func mode:

========================  ==========  ====================================  ==========================================
Group                     Slack       Unit of the endpoint                  Path
========================  ==========  ====================================  ==========================================
all                       +25.7 ps    normalizer                            ``gain_value[2]`` to ``product_low[21]``
accumulate loop           +46.0 ps    window 5, bin RAM                     RAM read data bit 24 to write data bit 47
RAM paths                 +46.0 ps    window 5, bin RAM                     the same path
left-value broadcast      +69.6 ps    long lane array, lane 12              ``left_broadcast[16]`` to ``difference[15]``
record ports              +167.7 ps   record output                         ``m_axis_tready`` to ``last_delivered``
stream ports              +209.7 ps   port                                  ``tready_east`` to ``s_axis_tready``
enable and stall copies   +211.3 ps   record output                         ``stall[0]`` to ``m_axis_tdata[4]``
scan ports                +237.3 ps   port                                  lane 5 ``sad[21]`` to ``scan_out[9]``
RAM clock gate enables    +253.1 ps   window 1, read clock gate             readout ``slot[1]`` to the gate's enable
========================  ==========  ====================================  ==========================================

Hold at FF, the same in func and shift mode:

========================  ==========  ====================================  ==========================================
Group                     Slack       Unit of the endpoint                  Path
========================  ==========  ====================================  ==========================================
all                       +6.9 ps     long lane array, lane 15              estimator ``bank_long[401]`` to ``sad[18]`` scan input
left-value broadcast      +10.8 ps    short lane array                      ``left_broadcast[50]`` to ``left_delay[207]`` scan input
accumulate loop           +11.0 ps    window 1                              ``written_word[6]`` to ``written_word[8]`` scan input
RAM paths                 +11.2 ps    window 3, bin RAM                     ``write_enable`` to the RAM's ``wen_in``
stream ports              +11.8 ps    stream input                          ``s_axis_tdata[32]`` to ``input_data[32]``
scan ports                +12.0 ps    extractor                             ``scan_in[8]`` to ``first_pixels[9]`` scan input
enable and stall copies   +19.1 ps    short lane array                      ``stall[1]`` to ``left_delay[15]`` scan input
record ports              +36.7 ps    record output                         ``m_axis_tready`` to ``m_axis_tvalid``
RAM clock gate enables    +94.3 ps    window 1, write clock gate            ``write_enable`` to the gate's enable
========================  ==========  ====================================  ==========================================

The worst setup path is now the normalizer's 6 x 16 partial product. The accumulate loop lost 17.5 ps: its
read and write clocks used to share one buffer, and now part at the tap ahead of two clock gates of 63 to 77
ps each at SS, whose on-chip variation no longer cancels. The RAM clock gates' enables keep over 250 ps of
setup slack. Hold is 6.9 ps at worst, on a scan input of the lane arrays; the RAM inputs keep 11.2 ps.

Mutants and coverage
--------------------

Mutant 14 of this draw, the write enable pin of window 6's bin RAM tied high, survives: with the write clock
gated by the write enable, the pin decides nothing that a port shows. The clock-gate activity check finds it
as accesses made with the gate closed, and ``make gate-activity-bad`` plants it in a copy of the RTL. Mutants
19, 22 and 91 survive as in release 1.0. The three branches that no run takes in the configuration unit are
the hold arms of the shadow and active sets' load conditions, which their clock gates now leave unreachable.
