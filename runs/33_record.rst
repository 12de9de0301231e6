Release 1.6 record run
======================

``make signoff SIGNOFF_ARGS=--record`` ran in the working checkout on the flow of release 1.6 (changes V1 to V5
of the specification, section Views for the top), after run 32, with the hold correlation timing one corner a
session. Only the last stage ran again, for a comment, and gave the layout of run 32. The routed DEF's
SHA-256 is 147fa415b469a53b6d7d5a9fe0a937259f8f298c983aaa127e1c51f43623916c, and the views were built from
commit 96dff83.

Flow
----

::

  placed: wns 30.0 tns 0.0 hold -5.6 cells 49798 slvt 11.7%
  hold repair: 8 scan links split off accumulate loop nets
  cts: wns 21.7 tns 0.0 hold 8.1 cells 50652 slvt 10.7%
  global_route: wns 8.3 tns 0.0 hold 10.0 cells 50777 slvt 10.5%
  final: wns 12.0 tns 0.0 hold 7.1 cells 50792 slvt 10.5%
  clock final slow: insertion 248.6 ps, skew 29.0 ps over 12103 registers
  clock final fast: insertion 155.3 ps, skew 24.4 ps over 12103 registers

Sign-off and own checks
-----------------------

::

  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
          note: survivors 14, 20, 22 and 91, as release 1.5
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS lamoille_pdaf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  port buffers: 156 ports of build/lamoille_pdaf/route/final.def, worst 4.60 um, mean 3.48 um, 0 above 5 um
  hold SS: 100 of the worst 100 endpoints, largest difference 0.09 ps, mean 0.02 ps
  hold FF: 100 of the worst 100 endpoints, largest difference 0.78 ps, mean 0.14 ps
  enable and stall nets, func mode: setup SS 170.9 ps, hold SS 61.3 ps, setup FF 472.0 ps, hold FF 21.4 ps
  equiv final: PASS (EQUIVALENT, 18 s)
  signoff: PASS (SIGNOFF PASS and 12 own checks: check-final check-abstract port-buffers enable-stall
           hold-correlation clock-report clock-gating xcheck gate-activity ram-x scan-flush equiv)

The figures went to ``runs/signoff.csv`` and ``runs/33_record_figures.csv`` (``scripts/signoff_figures.py``).
The power goal is 53.5 mW for this release. The cell census is ``runs/33_census_cells.rst`` and the final path
budget ``runs/33_budget_final.rst``.

Port buffers
------------

Distance of each port's buffer from its pin (``scripts/port_buffers.py`` on each routed DEF), mean and worst in
um, and the ports beyond 5 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.4 (run 24)
     - Release 1.5 (run 27)
     - Release 1.6 (run 33)
   * - ``m_axis`` outputs (66)
     - 3.48, 4.28, none
     - 13.52, 36.14, 65
     - 3.41, 3.63, none
   * - ``scan_out`` (16)
     - 3.34, 3.63, none
     - 10.88, 20.85, 16
     - 3.35, 3.63, none
   * - ``s_axis_tready``
     - 3.31
     - 16.71
     - 3.31
   * - ``m_axis_tready``
     - 4.28
     - 28.25
     - 3.31
   * - ``s_axis`` inputs (54)
     - 3.60, 4.28, none
     - 3.60, 4.31, none
     - 3.63, 4.60, none
   * - ``scan_in`` (16), ``scan_en``, ``rst_n``
     - ``scan_en`` 8.64, others at most 4.00
     - at most 3.98
     - at most 3.98

Port pin capacitance
--------------------

``make compare-views COMPARE_RELEASE=1.4`` holds each pin of every Liberty view within 0.3 fF or 10% of release
1.4's. Release 1.5 failed it on 83 output pins (up to 5.3 fF, from under 0.3 fF). Release 1.6 passes it on 154
of the 157 pins and fails on three inputs, which stand in ``signoff/pending``:

.. list-table:: Pins beyond the bound, SS func view, fF
   :header-rows: 1

   * - Pin
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - ``m_axis_tready``
     - 1.258
     - 4.460
     - 0.890
   * - ``scan_en``
     - 1.439
     - 0.897
     - 0.872
   * - ``s_axis_tdata[41]``
     - 0.946
     - 1.168
     - 1.301

Release 1.4 routed ``m_axis_tready``'s 4.3 um from pin to buffer on M2, where release 1.6 routes 3.3 um on M4,
and had ``scan_en``'s buffer 8.6 um from its pin. ``s_axis_tdata[41]``'s buffer was legalized 4.6 um from its
pin, where most stand at 3.3 to 4.3 um, and exceeds the bound by 0.05 fF.

Delay cells of hold repair
--------------------------

.. list-table:: By endpoint (cell census)
   :header-rows: 1

   * - Endpoint
     - Release 1.4 (run 22)
     - Release 1.5 (run 27)
     - Release 1.6 (run 33)
   * - Accumulate loop paths (a part of the rows below)
     - 2
     - 96
     - 0
   * - Bin RAM write data
     - 15
     - 156
     - 0
   * - Other register pins
     - 205
     - 558
     - 86
   * - Other RAM pins
     - 109
     - 111
     - 21
   * - Port paths
     - 209
     - 190
     - 222
   * - Scan shift
     - 2,243
     - 241
     - 213
   * - Total
     - 2,781
     - 1,256
     - 542

Accumulate loop
---------------

.. list-table:: Worst loop setup at SS by window (path budget, ps) and delay cells of hold repair on it
   :header-rows: 1

   * - Window
     - Release 1.5 (run 27)
     - Release 1.6 (run 33)
   * - 0
     - +44.5, 73.9 ps of delay cells
     - +63.3, none
   * - 1
     - +64.1, none
     - +61.9, none
   * - 2
     - +65.9, 57.3 ps
     - +68.1, none
   * - 3
     - +34.4, 90.3 ps
     - +78.0, none
   * - 4
     - +77.5, none
     - +81.8, none
   * - 5
     - +38.6, 88.8 ps
     - +76.8, none
   * - 6
     - +34.9, 88.0 ps
     - +73.5, none
   * - 7
     - +52.7, none
     - +60.0, none

The write clock of each bin RAM leads the window's forward, addend and select registers by 10.0 to 27.7 ps at
FF (``make loop-clock``), where release 1.5's trailed them by up to 13.1 ps, and the write data holds by 11.3
to 22.8 ps at FF with no delay cell.

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 27)
     - Release 1.6 (run 33)
   * - Power, sustained workload at 1.2 GHz
     - 52.54 mW (SRAMs 39.73 mW)
     - 52.53 mW (SRAMs 39.73 mW)
   * - Synthesized cells, placed cells
     - 47,345, 51,537
     - 47,345, 50,792
   * - Cell area, SLVT share
     - 8,361.4 um2, 11.1%
     - 8,285.7 um2, 10.5%
   * - Setup SS, hold FF, hold SS
     - +26.2, +8.0, +7.0 ps
     - +12.1, +7.1, +11.4 ps
   * - Clock report SS, FF (insertion, spread)
     - 233.9 / 27.9, 146.7 / 20.8 ps
     - 248.6 / 29.0, 155.3 / 24.4 ps
   * - Sign-off skew, port skew
     - 25.3, 19.0 ps
     - 27.4, 8.9 ps
   * - IR drop
     - 0.60%
     - 0.60%
   * - Latency, coverage, mutants
     - 646, 100% / 98.4%, 90% / 95%
     - 646, 100% / 98.4%, 90% / 95%

Setup at SS fell to +12.1 ps on the estimator's products: the scanned bank's gated branch arrives 30 ps after
the products' registers. Not run on this layout: the ECO targets (no patch is pending) and the flop and RAM
censuses (no RTL change).
