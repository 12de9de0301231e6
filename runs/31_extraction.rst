Extraction as sign-off extracts
===============================

The flow's last stage repaired hold to 9 ps because, on release 1.5's layout, it read hold at SS up to 3 ps
better than sign-off (run 26). The cause was measured on release 1.5's routed layout (run 27) against run 27's
sign-off results, with ``make hold-correlation`` (the flow's hold slack by endpoint at SS and FF in both sign-off
modes against the sign-off command's, on its 100 worst hold endpoints of each corner).

.. list-table:: Flow against sign-off on run 27's layout, worst 100 hold endpoints, flow less sign-off
   :header-rows: 1

   * - Flow timing on
     - SS largest / mean
     - FF largest / mean
   * - the layout tool's extraction, as the last stage ran it
     - 4.60 / 1.92 ps
     - 3.26 / 0.66 ps
   * - the same with the cut resistances set again
     - 4.60 / 1.92 ps
     - 3.26 / 0.66 ps
   * - sign-off's SPEF
     - 0.14 / 0.05 ps
     - 1.85 / 0.12 ps
   * - sign-off's SPEF, a gate's inputs timed one by one
     - 0.14 / 0.05 ps
     - 0.54 / 0.10 ps

The via resistance was not the cause: the platform's RC settings, which the flow reads, already give the cut
layers their resistance in the layout tool's database. The layout tool's own extractor, on the same rules and
resistances, put about a sixth more capacitance on the median net, up to half again on short data nets and about
a tenth less on some gated clock nets, which put 4.2 of the 4.4 ps on ``long_hold[288]`` at SS. None of its
options closed the gap. Its timer also took the inputs of a gate that carry one signal as switching together, a
2.3 ps credit on an AO221 into a bin RAM's write data at FF that sign-off's timer does not give. Derates, the
mended clock gate library, the timing mode and one corner a session changed nothing on the worst 100.

The fix (change V5): every extraction of routed wires runs OpenROAD's extractor on the stage's DEF, with the
platform's cut resistances (``flow/extract.tcl``), the layout tool times a gate's inputs one by one, and the last
stage repairs hold to 7 ps, the 6 ps kept and the 1 ps tolerance of the correlation.

The flow then ran from the floorplan in the working checkout:

::

  eco: setup 8.2 ps, hold 1.5 ps on extracted wires; repairing
  hold repair: 4023 accumulate loop nets held
  final: wns 8.2 tns 0.0 hold 1.6 cells 50803 slvt 10.7%

  worst 1.6 u_statistics.g_window[2].u_window.written_word[19]$_DFF_P_/QN ->
    u_statistics.u_long_array.g_lane[30].u_lane.difference[0]$_DFF_P_/SI
  worst 2.4 u_statistics.g_window[3].u_window.written_word[0]$_DFF_P_/QN ->
    u_statistics.u_long_array.left_delay[102]$_DFF_P_/SI

Seven scan links that start at a forward register missed the 7 ps at FF (1.6 to 6.2 ps), and repair could not pad
them: the forward register's output net is a loop net, which hold repair holds. Each such link now gets a buffer
of its own at the scan input, off the loop, and repair runs again (run 32). No sign-off ran on this layout.
