Closure
=======

The whole sign-off ran again under the locked limits as they now stand, which hold the outline frozen at
RTL freeze (die area at most 21,830 um2), with the project's own checks on the same layout. Command: ``make
signoff SIGNOFF_ARGS=--record`` in a clone of commit f4ec92d, 47 minutes on 15 cores beside another run.
The verdict was SIGNOFF PASS, and every own check passed.

What changed since run 08
-------------------------

RTL. Only named assertions were added (commit f366707): one at each clock gate, on the work of its bank, and
three invariants behind the mutants that can't show at the ports. Synthesis gave a byte-identical netlist,
and the flow a byte-identical routed DEF, so every layout figure equals run 08's.

Testbench. ``test=stalls`` now sweeps ``m_axis_tready`` low at every offset from the end-of-frame beat to the
last record (645 offsets), and holds records so that the stall starts at each of the seven points where it
can. The record buffer's full flag rises only in the cycle after a record arrives while the one before still
waits, so readout, arrays and estimator always freeze at the same step for each record, and no tready
pattern can reach other states. The sweep caught mutant 106.

Own checks. ``make signoff`` now ends with one line naming every failure and fails unless the verdict is
SIGNOFF PASS and each own check passed. It gained the clock-gating count, the clock-gate activity check, the
abstract's M7 band check, and the enable and stall report in both modes. The views gained shift-mode
Liberty at SS and FF, the scan chain order and a manifest.

The release bars
----------------

``signoff run signoff/lamoille_pdaf.toml --release -j 8`` ran once on the same routed DEF (byte-identical,
SHA-256 0314e013ab2c...) before the assertions were added, and gave ``SIGNOFF PASS lamoille_pdaf: 29 passed``
with no item open. The pending row ``limits_cells`` is not an item that fails, so the release bars leave it
as it is.

Results
-------

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 19 (all): rtl/pdaf_estimator.sv:91: ... stall[0] stuck at 0 as the condition of 'if (estimate) begin'
          note: survivor 22 (all): rtl/pdaf_estimator.sv:109: u_statistics.u_estimator.u_bank_gate.enable stuck at 1
          note: survivor 91 (control): rtl/pdaf_stream_input.sv:100: u_stream_input.downstream_end stuck at 1 ...
          note: survivor 99 (control): rtl/pdaf_readout.sv:235: u_statistics.u_readout.hold_valid stuck at 0 ...
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS lamoille_pdaf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  ...
  signoff: PASS (SIGNOFF PASS and 9 own checks: check-final check-abstract enable-stall clock-report clock-gating xcheck gate-activity scan-flush equiv)

============================  ================  ================  ==================================
Figure                        Run 08            Run 09            Limit
============================  ================  ================  ==================================
setup slack, SS, func         +36.9 ps          +36.9 ps          >= 0
hold slack, FF, both modes    +8.1 ps           +8.1 ps           >= 0
setup slack, SS, shift        +5.63 ns          +5.63 ns          >= 0
clock skew (sign-off)         24.5 ps           24.5 ps
port skew                     9.2 ps            9.2 ps            50 ps
static IR drop, worst rail    6.38 mV (0.91%)   6.38 mV (0.91%)   3% locked, 1% kept for the block
die area                      21,829.4 um2      21,829.4 um2      21,830 um2 (locked)
placed cells                  52,375            52,375            about 52,000
power                         78.6 mW           78.6 mW
coverage, lines, branches     100%, 99.6%       100%, 99.6%       90%
mutants, all, control         93%, 85%          93%, 90%          85%, 70%
============================  ================  ================  ==================================

Bench figures (exit criterion 1), from the run's bench logs:

::

  test=workload  frames 4, records 32, bin RAM checks 4, cycles 6989
                 FIGURE pixels_per_cycle 4.000   FIGURE lost_samples 0   FIGURE latency_cycles 645
  test=one_bin   frames 5, records 40, bin RAM checks 5, cycles 74163
                 FIGURE pixels_per_cycle 4.000   FIGURE lost_samples 0
  test=stalls    FIGURE stall_offsets_covered 645   FIGURE stall_offsets 645   FIGURE stall_onsets_covered 7

Own checks on the final layout (exit criteria 2 and 3):

::

  floorplan check: PASS (0 failed)
  PASS M7 reservation: 1016 of 2820 M7 tracks in the bands (36.0%), target a third
  PASS M7 bands clear: 0 M7 shapes inside the bands []
  check abstract: PASS (159 pins, size 180.468 x 120.96 um)
  enable and stall nets, func mode: setup SS 197.4 ps, hold SS 47.7 ps, setup FF 561.1 ps, hold FF 15.1 ps
  enable and stall nets, shift mode: setup SS 9197.4 ps, hold SS 47.7 ps, setup FF 9561.1 ps, hold FF 15.1 ps
  clock final slow: insertion 228.1 ps, skew 30.3 ps over 12478 registers
  clock final fast: insertion 141.3 ps, skew 19.9 ps over 12478 registers
  clock gating final: 12478 flops, 9529 behind 29 of 29 clock gates (76.4%), 2949 on the free clock
  asynchronous set or reset final: 0 flops []
  gate-activity workload: PASS (29 gates, enabled share 0.5300, no idle enable)
  scan-flush final: PASS (16 chains of 779 to 780 flops)
  equiv final: PASS (EQUIVALENT, 25 s)

The constraints hold no timing exception, which the enable and stall report checks before it times.

Worst paths after routing
-------------------------

From ``make closure-paths`` on this run's timing results. Setup at SS in func mode, the worst path of each
group, with the unit that holds its endpoint:

========================  ==========  ====================================  ==========================================
Group                     Slack       Unit of the endpoint                  Path
========================  ==========  ====================================  ==========================================
all                       +36.9 ps    short lane array, lane 5              ``right_value[80]`` to ``difference[14]``
accumulate loop           +63.5 ps    window 0, bin RAM                     RAM read data bit 24 to write data bit 41
RAM paths                 +63.5 ps    window 0, bin RAM                     the same path
left-value broadcast      +131.5 ps   short lane array, lane 0              ``left_broadcast[0]`` to ``difference[15]``
record ports              +175.0 ps   record output                         ``m_axis_tready`` to ``last_delivered``
stream ports              +200.8 ps   port                                  ``tready_east`` to ``s_axis_tready``
enable and stall copies   +209.6 ps   estimator                             ``stall[4]`` to ``product_short_high[17]``
scan ports                +222.3 ps   port                                  lane 13 ``sad[22]`` to ``scan_out[15]``
========================  ==========  ====================================  ==========================================

Hold at FF, the same in func and shift mode, since both modes time the scan input of every flop:

========================  ==========  ====================================  ==========================================
Group                     Slack       Unit of the endpoint                  Path
========================  ==========  ====================================  ==========================================
all                       +8.1 ps     configuration                         ``active_windows[463]`` to ``shadow_windows[463]`` scan input
left-value broadcast      +9.8 ps     short lane array                      ``left_broadcast[48]`` to ``left_broadcast[59]`` scan input
RAM paths                 +11.4 ps    window 7, bin RAM                     ``write_address[0]`` to the RAM's ``waddr_in[0]``
accumulate loop           +12.0 ps    window 5                              ``written_word[13]`` to ``written_word[25]`` scan input
stream ports              +12.6 ps    stream input                          ``s_axis_tdata[33]`` to ``input_data[33]``
scan ports                +14.0 ps    stream input                          ``scan_in[9]`` to ``input_data[37]`` scan input
enable and stall copies   +14.9 ps    stream input                          extractor ``enable_copy`` to ``line_long[7]`` scan input
record ports              +45.4 ps    record output                         ``m_axis_tready`` to ``last_delivered``
========================  ==========  ====================================  ==========================================

The worst setup path is the lane's difference of the shifted right value, a 16-bit subtract through a chain
of full adders. The accumulate loop keeps 63.5 ps. Every hold minimum lies on a short scan or RAM input path
that the ECO's 6 ps hold target left with 8 to 15 ps.

Mutants
-------

Survivors 19 and 22 (the estimator's stall condition stuck inactive, and its bank gate stuck open) can't
show at the ports, because a stall never comes during a lane scan. The assertions ``a_bank_gate_work``
(``scanning |-> !stall``) and ``a_hold_gate_work`` (``keep |-> !scanning``) in ``pdaf_estimator`` state that in
every bench run. Survivor 91 holds the front-end enable on, which costs power only, since the valid bits
travel with the samples and the drain after end of frame already forces the enable on. The assertions
``a_control_gate_work`` in ``pdaf_broadcast``, ``pdaf_extractor`` and ``pdaf_normalizer`` state that a frame
end never waits in the front end, and the clock-gate activity check finds such a fault (its ``-bad`` target
forces a bank gate open).

Survivor 99 (the readout's word gate misses a parked read) is visible at the ports: the four-state simulator
caught it in ``test=stalls`` in this run's test data, and Verilator did not. Both simulators break the word
stage in the same way. The stall sweep's random gains differed between them, and with Verilator's numbers no
record changed. The sweep now uses equal left and right gains (commit 8d32a8d, after this run), so that one
lost word moves the fit, and a function sign-off run with that bench caught the mutant (control 19 of 20).
The release run shows the figure for the whole design.

Not checked
-----------

The RAM paths rest on the typical-only timing view with a 10% derate, and the macro power (65.0 mW of
78.6 mW) on Liberty plus the specification's 2 mW per SRAM, so the timing of the RAM pins, the power and the
IR drop are estimates. DRC ran on 50 of the die's 247 windows, as the sign-off command draws them. One set
of RC rules serves all corners. The ECO stage's setup-repair branch has not run on this design.
