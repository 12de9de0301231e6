Release 1.4 record run
======================

``make signoff SIGNOFF_ARGS=--record`` ran in the working checkout at commit df2919f, from an empty build
folder: synthesis, the flow to the routed GDS, the views, the sign-off command and the ten own checks, in 45
minutes on 15 cores beside a rebuild of release 1.3 (``make release-1.3-views``) and the test command on a
clean clone. The layout is that of run 21 after the flow's last stage swapped seven leaf clock buffers to RVT;
its final budget, regenerated with ``make path-budget BUDGET_STAGE=final`` from this build, is row for row the
one in ``runs/22_budget_final.rst``. The routed DEF's SHA-256 is d38f48e9d77556523f5d0f58e9b76d79...

Flow
----

::

  floorplan: wns -27229.5 tns -338457241.7 hold -7.1 cells 48122 slvt 14.6%
  placed: wns -15.8 tns -116.2 hold -3.5 cells 50916 slvt 12.1%
  cts: wns -17.0 tns -322.8 hold 9.4 cells 56461 slvt 14.0%
  global_route: wns 2.5 tns 0.0 hold 10.0 cells 56405 slvt 13.3%
  routed: wns 11.0 tns 0.0 hold 6.8 cells 56405 slvt 13.3%
  final: wns 11.0 tns 0.0 hold 6.8 cells 56405 slvt 13.3%
  clock final slow: insertion 237.4 ps, skew 27.4 ps over 12550 registers
  clock final fast: insertion 148.6 ps, skew 19.7 ps over 12550 registers

The flow's figures are its own estimate (setup and hold in ps on the flow's extraction); the floorplan's
figures are before placement, with ideal wires and no repair.

Sign-off
--------

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 270 of 38945 compare points rest on 20000 random cycles (u_normalizer...)
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 14 (all): rtl/pdaf_bin_ram.sv:30: ...write_enable stuck at 1 at pin wen_in of ...
          note: survivor 20 (all): rtl/pdaf_estimator.sv:91: ...stall[0] stuck at 0 as the condition of ...
          note: survivor 23 (all): rtl/pdaf_estimator.sv:109: u_statistics.u_estimator.u_bank_gate.enable stuck at 1
          note: survivor 91 (control): rtl/pdaf_stream_input.sv:100: u_stream_input.downstream_end stuck at 1 ...
  PASS  goals        7 of 7 items passed
  SIGNOFF PASS lamoille_pdaf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  signoff: PASS (SIGNOFF PASS and 10 own checks: check-final check-abstract enable-stall clock-report
           clock-gating xcheck gate-activity ram-x scan-flush equiv)

Every one of the sign-off command's 28 checks passed; the figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 18)
     - Release 1.4 (run 22)
   * - Clock, func mode
     - 909 ps
     - 833 ps
   * - Setup SS, hold FF (both modes)
     - +34.3 ps, +6.955 ps
     - +15.4 ps, +6.967 ps
   * - Setup SS, shift
     - +5.65 ns
     - +5.68 ns
   * - Power, sustained workload, of which SRAMs
     - 55.7 mW, 42.6 mW
     - 59.39 mW, 44.68 mW
   * - Static IR drop, worst rail
     - 4.39 mV (0.63%)
     - 4.64 mV (0.66%)
   * - Clock: sign-off latency and skew at SS, FF arrival
     - 220.3 ps, 25.9 ps, 138.2 ps
     - 219.6 ps, 24.5 ps, 138.5 ps
   * - Port skew
     - 16.3 ps
     - 12.4 ps
   * - Synthesized, placed cells; registers
     - 46,450, 52,072; 12,477
     - 48,122, 56,405; 12,550
   * - Cell area, final utilization, SLVT
     - 8,499.0 um2, 55.2%, 10.9%
     - 8,838.0 um2, 56.8%, 13.3% (7,486 cells)
   * - Latency, throughput, lost samples
     - 645 cycles, 4.0, 0
     - 646 cycles, 4.0, 0
   * - Coverage, mutants (all, control)
     - 100% and 98.4%; 90% and 95%
     - 100% and 98.4%; 90% and 95%

Own checks
----------

::

  check abstract: 478 M7 shapes in the LEF (32 of pins, 446 of obstructions), 0 inside a band []
  enable and stall nets, func mode: setup SS 142.7 ps, hold SS 69.6 ps, setup FF 461.4 ps, hold FF 21.9 ps
  enable and stall nets, shift mode: setup SS 9309.7 ps, hold SS 69.6 ps, setup FF 9628.4 ps, hold FF 21.9 ps
  clock gating final: 12550 flops, 9529 behind 46 of 46 clock gates (75.9%), 3021 on the free clock
  gate-activity workload: PASS (46 gates, enabled share 0.4518, no idle enable, no access with the gate closed)
  ram-x rtl: PASS (12 runs, RAM read data unknown after every cycle without a read)
  scan-flush final: PASS (16 chains of 784 784 785 784 784 785 784 785 784 784 785 784 784 785 784 785 flops ...)
  equiv final: PASS (EQUIVALENT, 19 s)

The four mutants that survive are the behaviours of release 1.3's survivors 14, 19, 22 and 91, numbered 14,
20, 23 and 91 by this draw: a bin RAM's write enable pin tied high behind its gated clock (found by the
clock-gate activity check), the estimator's stall condition stuck inactive and its bank gate stuck open
(behind ``a_bank_gate_work`` and ``a_hold_gate_work``), and the front end's enable stuck on (behind
``a_control_gate_work``). No port of the locked bench shows them.
