Release 1.5 record run
======================

``make signoff SIGNOFF_ARGS=--record`` ran in the working checkout on the RTL and flow of release 1.5, with the
flow's last stage repairing hold to 9 ps after the leaf swap (run 26). The stages before it were current by
content, so the flow ran from the last stage: the routed layout is that of run 26 with 17 more delay cells.
The routed DEF's SHA-256 is e8ccaf6a6280b22210cf6bc3318b182ff4256e7410f7e40bc3f93d8b3d355360.

Flow
----

::

  floorplan: cells and macros 10521.8 um2, core 173.99 x 116.64 um, utilization 0.518
  placed: wns 32.8 tns 0.0 hold -5.0 cells 49746 slvt 12.9%
  scan reorder: 16 chains of 756 756 757 756 757 756 757 756 756 757 756 757 756 757 756 757 flops,
    5911 leaf-to-leaf passes before and 932 after (632 from a later to an earlier leaf), 20 buffers removed
  cts: wns 23.5 tns 0.0 hold 8.3 cells 51355 slvt 11.2%
  global_route: wns 16.6 tns 0.0 hold 10.0 cells 51520 slvt 11.1%
  routed_extracted: wns 20.8 tns 0.0 hold 3.2 cells 51520 slvt 11.1%
  eco: setup 20.8 ps, hold 3.2 ps on extracted wires; repairing
  final: wns 20.8 tns 0.0 hold 9.1 cells 51537 slvt 11.1%
  clock final slow: insertion 233.9 ps, skew 27.9 ps over 12103 registers
  clock final fast: insertion 146.7 ps, skew 20.8 ps over 12103 registers

Sign-off
--------

::

  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 271 of 37604 compare points rest on 20000 random cycles (u_normalizer...)
  PASS  power        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 14 (all): rtl/pdaf_bin_ram.sv:30: ...u_write_gate.enable stuck at 1 at pin wen_in of ...
          note: survivor 20 (all): rtl/pdaf_estimator.sv:91: ...stall[0] stuck at 0 as the condition of ...
          note: survivor 22 (all): rtl/pdaf_estimator.sv:109: u_statistics.u_estimator.u_bank_gate.enable stuck at 1
          note: survivor 91 (control): rtl/pdaf_stream_input.sv:100: u_stream_input.downstream_end stuck at 1 ...
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS lamoille_pdaf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  enable and stall nets, func mode: setup SS 157.4 ps, hold SS 53.7 ps, setup FF 450.2 ps, hold FF 16.5 ps
  equiv final: PASS (EQUIVALENT, 17 s)
  signoff: PASS (SIGNOFF PASS and 10 own checks: check-final check-abstract enable-stall clock-report
           clock-gating xcheck gate-activity ram-x scan-flush equiv)

The figures went to ``runs/signoff.csv``. The goals now include the release's power (at most 57.0 mW), placed
cells (at most 54,000) and cell area (at most 8,600 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 22)
     - Release 1.5 (run 27)
   * - Power, sustained workload at 1.2 GHz
     - 59.39 mW (SRAMs 44.68 mW)
     - 52.54 mW (SRAMs 39.73 mW)
   * - Synthesized cells, placed cells, registers
     - 48,122, 56,405, 12,550
     - 47,345, 51,537, 12,103
   * - Cell area, utilization at the floorplan, final
     - 8,837.99 um2, 0.529, 56.8%
     - 8,361.43 um2, 0.518, 54.5%
   * - Setup slack, SS, func
     - +15.4 ps
     - +26.2 ps
   * - Hold slack, FF (SS)
     - +7.0 ps (+19.1 ps)
     - +8.0 ps (+7.0 ps)
   * - Setup slack, SS, shift
     - +5.68 ns
     - +5.70 ns
   * - Clock report, SS and FF
     - 237.4 ps and 27.4 ps, 148.6 ps and 19.7 ps
     - 233.9 ps and 27.9 ps, 146.7 ps and 20.8 ps
   * - Sign-off clock skew, latency
     - 24.5 ps, 219.6 ps
     - 25.3 ps, 216.0 ps
   * - Static IR drop, worst rail
     - 4.64 mV (0.66%)
     - 4.23 mV (0.60%)
   * - SLVT share
     - 13.3% (7,486 cells)
     - 11.1% (5,741 cells)
   * - Enable and stall nets, func, SS setup and FF hold
     - +142.7 ps, +21.9 ps
     - +157.4 ps, +16.5 ps
   * - Coverage, mutants
     - 100% and 98.4%, 90% and 95%
     - 100% and 98.4%, 90% and 95%
   * - Latency, throughput, lost samples
     - 646 cycles, 4.0, 0
     - 646 cycles, 4.0, 0

Power by unit and class
-----------------------

From ``scripts/power_breakdown.py`` on the two runs' sign-off output:

.. include:: 27_power_tables.rst

The bin RAMs' clocks lose 3.54 mW (R2), the gain RAM's 1.42 mW (R1), the windows 1.02 mW (R3, R4), the
readout 0.45 mW (R5) and the clock tree 0.47 mW, against the plan's 6.5 mW in all; the top level's repair
cells are unchanged in power, since the delay cells that F1 removed switch only in shift.

Cells by class
--------------

From ``make cell-census`` on both layouts (``runs/25_census_cells.rst`` for release 1.4,
``runs/27_census_cells.rst`` for release 1.5):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4, cells and um2
     - Release 1.5, cells and um2
   * - Synthesized logic
     - 34,858, 3,506.30
     - 34,360, 3,430.13
   * - Flops
     - 12,550, 4,580.20
     - 12,103, 4,416.30
   * - Clock gates
     - 46, 25.86
     - 55, 33.55
   * - Clock tree buffers
     - 415, 90.67
     - 457, 96.99
   * - Port buffers
     - 172, 14.81
     - 172, 14.81
   * - Design-rule repair buffers and tie cells
     - 1,640, 113.74
     - 2,062, 167.99
   * - Setup repair
     - 3,943, 297.21
     - 1,072, 104.90
   * - Delay cells of hold repair
     - 2,781, 209.18
     - 1,256, 96.75
   * - Total
     - 56,405, 8,837.99
     - 51,537, 8,361.43

.. list-table:: Delay cells of hold repair by endpoint
   :header-rows: 1

   * - Endpoint
     - Release 1.4
     - Release 1.5
   * - Scan shift (SI pin)
     - 2,243
     - 241
   * - Bin RAM write data
     - 15
     - 156
   * - Other RAM pins
     - 109
     - 111
   * - Port paths
     - 209
     - 190
   * - Other register pins
     - 205
     - 558
   * - Total
     - 2,781
     - 1,256

F1 took the scan shift delay cells from 2,243 to 241: the chains now pass between leaves on 932 links
instead of 5,842. F2 took setup repair from 3,943 cells to 1,072 and the SLVT cells off the ``scan_en`` tree
(2,294 to 1); the tree is now built by design-rule repair alone, which is why that class grew by 422 cells.
Two classes grew that the plan did not foresee: delay cells on the bin RAMs' write data (15 to 156) and on
other register pins (205 to 558). R4 put the forward register behind its own gate, and the sums' short paths
to the write data and the estimator's held sums (behind a gate whose leaves the last stage swapped to RVT)
are now between gated branches of the tree. The final budget (``runs/27_budget_final.rst``) shows whether any
of them stands on a group's worst path.

Final budget
------------

``make path-budget BUDGET_STAGE=final`` on this layout (``runs/27_budget_final.rst``): every group meets by
+20.8 ps or more, and the accumulate loop by +34.4 ps (release 1.4: +28.6 ps). Delay cells of hold repair
now stand on the worst loop path of five windows (57 to 90 ps, windows 0, 2, 3, 5 and 6), where release 1.4
had none: the loop absorbs them, but the claim of change S3 (no delay cell in any loop path) no longer holds
for release 1.5.

::

  accumulate loop             34.4  249.3  245.6  239.8  470.7  4.4  50.0  30.0  0.0  29.1  90.3
  forward capture             48.9  239.8  215.4  239.8  442.2  2.6  45.1  30.0  0.0  45.0   0.0
  estimator                   20.8  228.9  216.7   64.4  669.8  3.2  32.6  30.0  0.0  32.4   0.0
