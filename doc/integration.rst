Lamoille-PDAF integration notes
===============================

``lamoille_pdaf`` is delivered as a hardened ASAP7 block of 180.468 x 120.96 um, placed three times in the
ISP, once per sensor pipe. Its function, ports and register map are given in the Lamoille-PDAF interface
specification, and its plan in the Lamoille-PDAF specification. These notes give the top-level owner what is
needed to place, route, time and test the three copies. They describe release 1.7, which mends the record
output after a short reset and times ``scan_en`` in the shift mode at the 1.2 GHz grade, and figures come from
its record run (run 37). What changed for the top since release 1.6, and what did not, is in the section
Changes from release 1.6, with the comparison of the two releases' views and of release 1.7's with release
1.4's; the changes of the earlier releases follow it.

Views
-----

``make views`` writes the views of release 1.7 into ``build/lamoille_pdaf/views``, together with
``MANIFEST.txt``, which
lists each file with its kind, corner, mode, size and SHA-256, and names the commit the views were built
from. Each timing model and each SPEF is written in a session that has only its own corner loaded, so that
a fast view never takes the slow corner's delays. The timing models are written from the constraints
without their driving cells, so that no port driver is counted into an arc.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Use
   * - ``lamoille_pdaf.gds``
     - Layout for the top's GDS merge. The nine SRAM cells are empty, since the kit has no layout for them.
   * - ``lamoille_pdaf.lef``
     - Abstract for placement and routing: size, signal pins on M4, supply pins on M7, and the block's own
       shapes on M1 to M7 as obstructions, none of them inside the M7 bands.
   * - ``lamoille_pdaf.v``
     - Gate netlist with the stitched scan chains, for flat timing and gate-level simulation.
   * - ``lamoille_pdaf_ss_func.lib``, ``_tt_func.lib``, ``_ff_func.lib``
     - Timing models for functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
   * - ``lamoille_pdaf_ss_shift.lib``, ``_ff_shift.lib``
     - Timing models for scan shift at SS and FF, with ``scan_en`` free, for scan setup and hold at the
       top, the setup and hold of ``scan_en`` itself included.
   * - ``lamoille_pdaf_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the routed block, for flat timing with ``read_spef -path``.
   * - ``lamoille_pdaf_func.sdc``, ``lamoille_pdaf_shift.sdc``
     - The constraints the block was closed against, one file for each mode.
   * - ``lamoille_pdaf_pins.txt``
     - Every signal pin with its direction, edge, layer and centre.
   * - ``lamoille_pdaf_scan_chains.txt``
     - The 16 scan chains, each flop in order from ``scan_in`` to ``scan_out``.

The timing models describe the block at its ports only. Paths inside the block are closed at sign-off and do
not appear in them, so a top that is timed with the models alone does not see the block's internal hold
margin (see Hold margin below).

Pins
----

Signal pins are on M4 at the die edge, with their centres 0.042 um inside it. Inputs are on the west edge
and outputs on the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - West
     - M4
     - 74 inputs: ``clk``, ``rst_n``, ``s_axis_*`` inputs, ``m_axis_tready``, ``scan_en``, ``scan_in``
     - y 3.372 to 105.804
   * - East
     - M4
     - 83 outputs: ``s_axis_tready``, ``m_axis_*`` outputs, ``scan_out``
     - y 9.036 to 110.028

``clk`` enters at y = 29.868 um on the west edge. ``m_axis_tready`` enters on the west edge and runs along the
spine to the record output at the east edge, so the DMA's ready must be brought to the west side of each
copy. The exact place of every pin is in ``lamoille_pdaf_pins.txt``.

M7 bands
--------

Four vertical bands of M7 over the whole die height are kept free for the camera top's buses. The block has
no signal wire, supply strap, pin or obstruction on M7 inside them, and the abstract LEF shows none
(``make check-abstract`` reads the written LEF against the routed DEF).

.. list-table::
   :header-rows: 1

   * - Band
     - x from the west die edge (um)
     - Width (um)
     - M7 tracks
   * - 0
     - 14.400 to 30.656
     - 16.256
     - 254
   * - 1
     - 59.520 to 75.776
     - 16.256
     - 254
   * - 2
     - 104.640 to 120.896
     - 16.256
     - 254
   * - 3
     - 149.760 to 166.016
     - 16.256
     - 254

Each band spans y = 0 to 120.96 um. The 1,016 tracks are 36.0% of the 2,820 M7 tracks across the die.
The top may route any net on M7 inside a band, and on M8 and M9 anywhere over the block. The abstract gives
the block's shapes on M1 to M7 one by one rather than as whole-layer blockages, so the top should place a
routing blockage over the die on M1 to M6, and on M7 outside the bands, to keep its router out of the gaps
between them.

Power
-----

The block has one supply, VDD and VSS at 0.7 V nominal. The supply pins are 16 VDD and 16 VSS straps on M7,
0.544 um wide, from y = 2.151 to 118.809 um, in pairs outside the bands (VSS west of VDD in each pair, 0.352
um apart). The top connects every strap from its own grid on M8. The straps are joined to each other only
through the block's M6 grid, which has straps every 4.32 um over M5 straps every 2.16 um and the M1 and M2
rails.

The specification limits static drop to 3% per rail at TT. A third of it, 7 mV per rail, is kept for the
block's grid from its M7 pins to the cell rails, and two thirds, 14 mV per rail, are left for the ISP's grid
that feeds the three copies. The block measured 4.24 mV (0.61%) on VSS and 3.81 mV (0.54%) on VDD with all
straps fed, at 52.2 mW for the sustained workload at 1.2 GHz (release 1.7, run 37; release 1.6: 4.23 mV,
3.80 mV, 52.5 mW; release 1.4: 4.64 mV, 4.17 mV, 59.4 mW), so the three copies take about 157 mW of the ISP's
budget. The power is an estimate on the high side, because each
SRAM is taken at 2 mW (see Estimates).

Clock
-----

``clk`` is the only clock, 1.2 GHz (833 ps) in functional mode and 100 MHz in scan shift. The tree of LVT
buffers under a BUFx24 root reaches 12,103 registers through 38 register clock gates, each an LVT or SLVT gate
chosen after the tree for hold at both corners. 112 leaf buffers are RVT, to hold the spread of the arrivals
within 30 ps (26 in release 1.5). Each of the 17 SRAM clock pins has a clock gate of its own, which runs it
only in cycles with an access on its port; the gates are placed at the pins, a bin RAM's two gates behind a
buffer of their own. A bin RAM's clocks run ahead of its window's registers, so that its write data holds with
no delay cell (the Lamoille-PDAF specification, section Views for the top); the gain RAM's arrive within 6 ps
of the registers' mean arrival at SS, as the tree step estimates it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, mean (ps)
     - Skew at the registers (ps)
     - Source
   * - SS
     - 248.6
     - 29.0
     - clock report of the final layout
   * - FF
     - 155.3
     - 24.4
     - clock report of the final layout
   * - SS
     - 228.3
     - 27.4
     - sign-off command's figures ``clock_latency_ns`` and ``clock_skew_ns``
   * - FF
     - 143.3
     -
     - sign-off command's figure ``clock_arrival_clk_func_FF_ns``

The clock report (``make clock-report``) counts the insertion delay from the ``clk`` pin to each register's
clock pin, and gives the mean and the spread of the late arrivals. The three copies have the same
tree, so the top balances them by giving each ``clk`` pin the same arrival. The tree of the top must absorb
the block's insertion delay for paths between the top's registers and the block's ports (see Port budgets).

Clock pin minimum pulse width
-----------------------------

Each Liberty view gives ``clk`` a minimum pulse width, high and low, as a table over the input slew at the pin
(0 to about 319 ps). It is the pulse that the pin must see so that every clock sink inside the block still gets
the pulse that its own cell requires. For each register and clock gate, the view takes the cell's own
minimum pulse width at the clock slew on its pin and adds the distortion of the pulse between ``clk`` and that
pin, counted as the late arrival of the edge that opens the pulse less the early arrival of the edge that
closes it. The distortion therefore holds both the rise and fall imbalance of the tree buffers and gates on the
way and the 5% derates of the two edges, with no credit for the path that they share. The SRAMs' Liberty gives
their clock pins a minimum period (157 ps) and no pulse width, so the RAMs add nothing.

The table gives the largest entry of each view's table and its margin against the func half period of 416.5
ps. Shift runs at 10 ns, so a shift view's own half period is 5,000 ps. The low pulse is largest at the
table's top slew and the high pulse at slews of 0 to 20 ps.

.. list-table:: Minimum pulse width at ``clk``, largest over the input slew (ps)
   :header-rows: 1

   * - View
     - Pulse
     - Release 1.4
     - Margin
     - Release 1.5
     - Margin
     - Release 1.6
     - Margin
     - Release 1.7
     - Margin
   * - SS func
     - high
     - 127.05
     - 289.45
     - 124.21
     - 292.29
     - 125.51
     - 290.99
     - 134.41
     - 282.09
   * - SS func
     - low
     - 144.05
     - 272.45
     - 170.71
     - 245.79
     - 138.26
     - 278.24
     - 158.60
     - 257.90
   * - TT func
     - high
     - 83.78
     - 332.72
     - 81.87
     - 334.63
     - 83.54
     - 332.96
     - 105.57
     - 310.93
   * - TT func
     - low
     - 107.19
     - 309.31
     - 130.46
     - 286.04
     - 115.03
     - 301.47
     - 137.70
     - 278.80
   * - FF func
     - high
     - 60.65
     - 355.85
     - 68.94
     - 347.56
     - 82.94
     - 333.56
     - 107.70
     - 308.80
   * - FF func
     - low
     - 89.41
     - 327.09
     - 107.40
     - 309.10
     - 111.95
     - 304.55
     - 136.87
     - 279.63
   * - SS shift
     - high
     - 127.04
     - 289.46
     - 124.21
     - 292.29
     - 125.03
     - 291.47
     - 134.41
     - 282.09
   * - SS shift
     - low
     - 144.05
     - 272.45
     - 170.71
     - 245.79
     - 138.26
     - 278.24
     - 158.60
     - 257.90
   * - FF shift
     - high
     - 60.65
     - 355.85
     - 68.94
     - 347.56
     - 82.94
     - 333.56
     - 107.70
     - 308.80
   * - FF shift
     - low
     - 89.36
     - 327.14
     - 107.40
     - 309.10
     - 111.94
     - 304.56
     - 136.87
     - 279.63

The same sink sets a view's width at every slew of its table, and a shift view's sinks are those of the func
view of its corner.

.. list-table:: Sink that sets the width
   :header-rows: 1

   * - Corner
     - Pulse
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - SS, TT
     - high
     - ``u_statistics.u_long_array.left_broadcast[10]``, SDFHx3 RVT
     - ``u_statistics.g_window[0].u_window.update_valid``, SDFHx3 RVT
     - ``u_statistics.u_long_array.left_broadcast[38]``, SDFHx3 RVT
   * - SS
     - low
     - ``u_broadcast.window_copy[7].u_copy_gate``, ICGx8DC LVT
     - ``u_statistics.g_window[6].u_window.u_sum_gate``, ICGx8DC RVT
     - ``u_statistics.u_estimator.u_bank_gate``, ICGx8DC SLVT
   * - TT
     - low
     - ``u_broadcast.window_copy[7].u_copy_gate``, ICGx8DC LVT
     - ``u_statistics.u_estimator.u_hold_gate``, ICGx8DC RVT
     - ``u_statistics.u_estimator.u_hold_gate``, ICGx2 SLVT
   * - FF
     - high
     - ``u_statistics.u_long_array.left_broadcast[10]``, SDFHx3 RVT
     - ``u_statistics.u_estimator.u_hold_gate``, ICGx8DC RVT
     - ``u_statistics.u_estimator.u_hold_gate``, ICGx2 SLVT
   * - FF
     - low
     - ``u_statistics.u_estimator.bank_long[95]``, SDFHx1 RVT
     - ``u_statistics.u_estimator.u_hold_gate``, ICGx8DC RVT
     - ``u_statistics.u_estimator.u_hold_gate``, ICGx2 SLVT

The low pulse of release 1.5 is longer because five register clock gates are RVT cells, whose own minimum low
pulse is much longer than that of an LVT or SLVT gate (at SS and a 5 ps clock slew, 108.7 ps for an RVT
ICGx8DC against 75.7 ps for LVT and 59.1 ps for SLVT, in the kit's Liberty). The clock gate wrapper holds an
RVT ICGx1, which the clock-tree stage sizes up. In release 1.4 it took all 46 gates to LVT or SLVT, while in
release 1.5 it left RVT the forward-register gates that change R4 added in windows 4 to 7 and the estimator's
hold gate (SLVT in release 1.4). The hold gate also hangs on a tree net near the root whose slew at its pin is
68.9 ps at SS (19.1 ps in release 1.4), which lengthens its own requirement further. At SS, window 6's gate
needs 119.8 ps of its own and its distortion is 32.6 ps, where release 1.4's window copy gate needed 88.5 ps
with 37.1 ps, so the cell and not the tree accounts for the rise. The high pulse at SS and TT is still set by
an RVT scan flop and barely moved, while at FF the hold gate's slow clock slew now sets it. The leaf buffers
that the last stage swapped to RVT clock no sink that sets a width (their registers stand at least 13 ps below
it in every view), and the frame-result set's gate (change R5) is LVT.

Release 1.6 has no RVT clock gate, but the estimator's bank and hold gates and the long lane array's gate hang
on the net of the single buffer below the root, whose wire grew from 23.6 fF in release 1.5 to 36.3 fF (6.6 fF
of it the branch to window 1's bin RAM clocks, which change V3 taps there). Their clock slew is therefore 83 to
85 ps at SS and 71 to 74 ps at FF. At the table's top slew the bank gate needs 100.5 ps of its own for the low
pulse at SS (59.1 ps at a 5 ps clock slew) and adds 37.7 ps of distortion, against 55.6 ps for release 1.4's
window copy gate, and at FF the hold gate needs 73.4 ps for the high pulse, about its slew (60.3 ps in release
1.5), and adds 9.5 ps. The high pulse at SS and TT is set by an RVT scan flop behind a leaf buffer that the last
stage swapped to RVT. Its falling clock slew of 43.5 ps at SS raises the flop's own high pulse from 92.2 to
97.3 ps and puts it 2.3 ps above the next sink.

In release 1.7 the estimator's hold gate (ICGx4DC SLVT) sets the low pulse at SS and FF. Its clock slew is
100 ps at SS on the net of the buffer below the root, so at the table's top slew it needs 114.2 ps of its own
and adds 44.4 ps of distortion at SS (94.2 and 42.7 ps at FF). The low pulse at SS rose from 138.26 to 158.60
ps, and every margin is still above 257 ps, so a top that drives ``clk`` at 833 ps with a 50% duty cycle keeps
at least 257.90 ps of it for the duty-cycle distortion of its own tree at SS (release 1.6: 278.24 ps, release
1.5: 245.79 ps). These figures come from the Liberty views of run 37 and a timing session read as the views'
session reads them, with ``report_check_types -min_pulse_width -verbose`` at the slews of 10 and 319 ps.

In release 1.6 every margin is above 278 ps, so a top that drives ``clk`` at 833 ps with a 50% duty cycle keeps
at least 278.24 ps of it for the duty-cycle distortion of its own tree at SS (release 1.5: 245.79 ps). Inside
the block the sign-off command's pulse width check passes, and on release 1.6's layout its worst func slack is
337.9 ps at SS (a low pulse at an estimator held-sum register), 361.5 ps at TT and 369.6 ps at FF
(release 1.5: 341.5, 366.2 and 374.0 ps).

Release 1.6's figures are those of run 33's layout, the record run, and of the Liberty views that it wrote.
Release 1.5's are those of run 27's layout, whose Liberty views ``make views`` wrote and ``make
release-1.5-views`` rebuilt, byte for byte the same. Release 1.4's come from run 24's layout as ``make
release-1.4-views`` rebuilt it in ``build/release_1.4``. The sinks come from a timing session on each routed
database, read as the views' session reads it (the corner's Liberty, the views' constraints without driving
cells and the view's SPEF), with ``report_check_types -min_pulse_width -verbose`` at each slew of the table.
Over every clock sink, the largest sum of own width and distortion equals each entry of the twenty tables of
releases 1.4 and 1.5 within 0.01 ps, and of release 1.6's ten within 0.02 ps.

Port budgets
------------

The block was closed with every port budget counted from the mean clock arrival at its own registers, so
the budgets do not depend on where the top's tree delivers the clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget outside the block
     - What the top must meet
   * - Stream inputs, ``rst_n``, ``scan_in``
     - 450 ps input delay (max), 0 (min)
     - Data arrives at the pin at most 450 ps after the clock edge at the block's registers, and changes no
       earlier than that edge.
   * - ``m_axis_tready``
     - 550 ps input delay (max), 0 (min)
     - As above with 550 ps. Inside the block 253 ps remain for the wire across the die to the record
       output.
   * - ``s_axis_tready``, ``m_axis_*``, ``scan_out``
     - 550 ps output delay (max), 0 (min)
     - The top's path from the pin to its capturing register, with its setup and uncertainty, takes at most
       550 ps. The block's outputs change no earlier than the clock edge at its registers.
   * - ``scan_en``
     - Held low in functional mode. In shift mode 4,000 ps input delay (max), 0 (min) at 100 MHz
     - ``scan_en`` switches only under the shift clock, between shift and capture. It arrives at the pin at
       most 4,000 ps after the clock edge at the block's registers and changes no earlier than that edge.

The port delays are those of release 1.1, so each budget inside the block is 167 ps shorter at 833 ps than at
1.0 GHz: 353 ps from an input pin to its register, and 253 ps from ``m_axis_tready`` and to an output pin. In shift mode every
port has 4,000 ps outside the block. Each input was timed with a BUFx4 driver and each
output with a 4 fF load. Hold was met with zero minimum delay at every port, with 8 ps of hold uncertainty.

Reset
-----

Reset is synchronous and active low, and ``rst_n`` is timed as a data input. At every edge at which
``rst_n`` is low the block is in reset: ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first such
edge, because their registers take ``rst_n`` straight from the pin. No beat is taken at an edge at which
``rst_n`` is low, whatever ``s_axis_tready`` showed in the cycle before, so the stream source must be reset
by the same ``rst_n`` or drop its beat at such an edge. After ``rst_n`` rises the block clears its bin RAMs in
128 cycles, and ``s_axis_tready`` rises after the 133rd edge at which ``rst_n`` is high, for any length of
reset. A record shown with ``m_axis_tready`` high at the first edge of reset is delivered, and the frame's later
records are dropped, so that frame's records end without ``m_axis_tlast``. The statistics DMA must therefore be
reset by the same ``rst_n`` or drop an open packet at reset. Reset of any length, one edge included, lets no
record out after it: ``m_axis_tvalid`` stays low until a frame taken after the reset has records. The gain
RAM keeps its contents through reset and is undefined at power-up, so the first frame after power-up must be
preceded by configuration beats for the windows, the pattern table and the gain table. A scan shift can write
the gain RAM, whose clock gate ``scan_en`` opens and whose write, address and data come from scan flops, so the
gain table must also be written again after any scan test, as after power-up. No register has an
asynchronous set or reset (``make clock-gating`` counts them in the final netlist).

Scan
----

Every register is a scan flop (SDFH, 12,106 flops) on one of 16 chains. Chain ``i`` runs from ``scan_in[i]``
on the west edge to ``scan_out[i]`` on the east edge, and holds 756 or 757 flops (chains 1, 3, 4, 6, 7, 9, 11,
12, 14 and 15 hold 757, so these ten invert from input to output and the others don't). The order inside each chain
follows the clock tree's leaf buffers, so it changes with every layout, and patterns must be generated from
the chain file of the release that the top uses.
The order of each chain is in ``lamoille_pdaf_scan_chains.txt``. The SDFH cell has only an inverted output,
so each flop passes on the inverse of what it took, and a chain of odd length inverts its data from input to
output. The SRAMs are not on the chains.

``scan_en`` high selects shift. It is also the test enable of every clock gate, so that the whole tree
clocks in shift, the SRAM clocks included. Shift runs at 100 MHz, and one load of the longest chain takes 7.6 us. ``scan_en`` must be
held low in functional operation, where the block is timed with it at 0. In shift mode it is timed with
the port budget of section Port budgets, with at least 4.73 ns of setup slack at SS and 10.0 ps of hold slack
at FF inside the block (release 1.7, run 37). The shift-mode timing models and SDC time the scan ports at SS
and FF, ``scan_en`` included.

Hold margin
-----------

Inside the block, hold is met at FF with at least 6.7 ps of slack in both modes, and at SS with 19.5 ps, after
8 ps of hold uncertainty (release 1.7, run 37; release 1.6: 7.1 ps at FF, release 1.5: 8.0 ps, release 1.4:
7.0 ps, release 1.1: 6.9 ps, release 1.0: 8.1 ps). Flat timing of the three copies with the top can read hold inside a block a few ps worse than
the block alone, because the top's clock tree and parasitics take the place of the BUFx4 driver that the
block's ``clk`` pin was closed with. The margin is kept inside the block for that, and the top should run
flat timing at FF in both modes with the netlist and SPEF of each copy (``read_spef -path``) before
sign-off.

Estimates
---------

These figures rest on views that are not sign-off quality, and the top should treat them as estimates:

- The SRAMs have typical-only timing views. Every path to or from a RAM pin at SS and FF is timed with the
  typical view under a 10% derate.
- The SRAMs' power is taken at 2 mW each, 18 mW for the nine, beside their Liberty's figures. Macro power is
  39.7 mW of the block's 52.5 mW, so the power and the IR drop are high-side estimates. The SRAM clock pins'
  energy per edge is flat in slew in the typical-only view.
- One set of RC rules serves all corners.

Changes from release 1.6
------------------------

Release 1.7 keeps the 1.2 GHz grade, the outline, pins, M7 bands and latency (646 cycles), and mends two faults
of release 1.6. A reset of one to three edges could let a record in flight out of ``m_axis`` after reset; the
record output now holds its load from the first edge of reset to the third edge after the last (section
Reset), which adds three flops. ``scan_en`` was timed in no sign-off mode; the shift mode now times it with
the shift budget (sections Port budgets and Scan), and the shift timing models carry its setup and hold arcs
to ``clk``. The layout was built anew from the changed netlist. ``make release-1.6-views`` rebuilt release
1.6 from its commit (routed DEF SHA-256 147fa415b469..., as released), and ``make compare-views`` set the
views side by side, against release 1.6 below and against release 1.4 after it.

For the top owner:

- Unchanged, as compared with release 1.6: the die outline; the 157 signal pins' names, directions, layers
  and rectangles, and the pin order file; the 32 supply pin rectangles on M7; the four M7 bands, with no M7
  pin or obstruction inside them; the set of Liberty models; the func constraints of the views, with the same
  clock, uncertainties, port delays and budgets inside the block; the 16 scan chains' ports.
- Changed against release 1.6: the shift constraints and models, which no longer hold ``scan_en`` high, so
  each shift model has one more setup and one more hold arc (``scan_en`` to ``clk``); the netlist (12,106
  flops against 12,103), the SPEF, the abstract's obstructions outside the bands and the Liberty arcs, from a
  new layout (at SS, clock to output up to 55.6 ps longer on ``scan_out[12]`` and input setup up to 56.3 ps
  longer on ``s_axis_tuser[3]``); the scan chains' lengths (ten chains of 757 flops and six of 756, so chains 1, 3, 4, 6, 7, 9, 11,
  12, 14 and 15 invert) and order; the clock insertion delay (252.2 ps at SS, spread 23.5 ps, against 248.6
  and 29.0 ps); the clock pin's minimum low pulse at SS (158.60 ps against 138.26 ps, section Clock pin
  minimum pulse width); power, 52.2 mW a copy.
- Against release 1.4: each port's pin capacitance in every Liberty view is within 0.3 fF or 10% of release
  1.4's but for ``scan_en`` (1.439 to 0.872 fF at SS), whose buffer release 1.4 had 8.6 um from its pin.

A top that was placed and routed with release 1.6's views takes release 1.7's abstract, netlist, SPEF and
Liberty in their place, times its paths to and from the block's ports again, and meets ``scan_en``'s shift
budget. Scan patterns must be generated anew from the chain file, since the chains' lengths changed.

.. include:: views_1.6_1.7.rst

Release 1.7 against release 1.4:

.. include:: views_1.4_1.7.rst

Changes from release 1.5
------------------------

Release 1.6 builds the layout of the 1.2 GHz grade again with the function, RTL, constraints, latency (646
cycles), outline, pins and M7 bands of release 1.5 (the Lamoille-PDAF specification, section Views for the
top). Each port's buffer is fixed at its pin after placement, the clock gates and the bin RAM clocks are
chosen for hold at both corners, hold repair keeps off the accumulate loop, and the flow extracts and times the
routed wires as sign-off does. ``make release-1.5-views`` rebuilt release 1.5 from its commit (routed DEF
SHA-256 e8ccaf6a6280..., as released), and ``make compare-views`` set the views side by side, against release
1.5 below and against release 1.4 after it; release 1.5's and 1.4's power and IR drop come from their release
runs (runs 28 and 24).

For the top owner:

- Unchanged, as compared with release 1.5: the die outline (180.468 x 120.96 um); the 157 signal pins' names,
  directions, layers and rectangles, and the pin order file; the 32 supply pin rectangles on M7; the four M7
  bands, with no M7 pin or obstruction inside them; the set of Liberty models; the func and shift constraints
  of the views, with the same clock, uncertainties, port delays and budgets inside the block; the 16 scan
  chains' ports and lengths (756 and 757 flops); the power for the top's budget, 52.5 mW a copy and about
  158 mW for the three, and the IR drop (0.60%).
- Changed against release 1.5: the output pins' capacitance, back under 0.3 fF (up to 5.3 fF in release 1.5),
  since every port buffer now stands within 4.6 um of its pin; the Liberty arcs, from a new layout (at SS,
  clock to output up to 64.3 ps longer, input setup up to 51.5 ps shorter, input hold up to 26.6 ps longer,
  19.2 ps at FF); the clock pin's minimum pulse width (section Clock pin minimum pulse width, at most 138.3 ps
  at SS against 170.7 ps); the clock insertion delay (248.6 ps at SS, spread 29.0 ps, against 233.9 and 27.9
  ps); the netlist, the SPEF, the abstract's obstructions outside the bands, the scan chains' order and the
  register that the port delays are referred to.
- Against release 1.4, which the top may still hold: each port's pin capacitance in every Liberty view is within
  0.3 fF or 10% of release 1.4's, but for three input pins. ``m_axis_tready`` (1.258 to 0.890 fF at SS) and
  ``scan_en`` (1.439 to 0.872 fF) are lower, because release 1.4 routed ``m_axis_tready``'s 4.3 um to its
  buffer on M2 and had ``scan_en``'s buffer 8.6 um from its pin; ``s_axis_tdata[41]`` is 0.36 fF higher (0.946
  to 1.301 fF), its buffer 4.6 um from the pin where most stand at 3.3 to 4.3 um. Clock to output is up to
  45.9 ps longer at SS (``m_axis_tdata[29]``): its register's clock arrives 22 ps later and the register is
  RVT (91.1 ps from clock to output at SS) where release 1.4's was LVT (67.5 ps). Power is 6.9 mW lower, as in
  release 1.5.

A top that was placed and routed with release 1.5's views takes release 1.6's abstract, netlist, SPEF and
Liberty in their place and times its paths to and from the block's ports again (setup at its capturing
registers with the longer clock-to-output arcs). Its floorplan, pin access, bus routing in the bands, supply
connections, power budget and scan patterns' chain lengths stay as they are; the chains' order changed, so
the patterns are generated anew from the chain file.

.. include:: views_1.5_1.6.rst

Release 1.6 against release 1.4:

.. include:: views_1.4_1.6.rst

Changes from release 1.4
------------------------

Release 1.5 is the power and area recovery of the 1.2 GHz grade: the func clock stays 833 ps, and the
function, records, latency (646 cycles), outline, pins and M7 bands are those of release 1.4 (the
Lamoille-PDAF specification, section Power and area recovery). The RTL reads the gain RAM only when a sample's
cell changes, drops bin RAM writes that the next update rewrites, and clocks fewer registers in cycles where
they hold their value; the flow orders the scan chains by clock leaf and no longer times ``scan_en`` at the func
clock. The layout was built anew inside the frozen outline. ``make release-1.4-views`` rebuilt release 1.4 from
its commit (routed DEF SHA-256 d38f48e9d775..., as released), and ``make compare-views`` set the views of the
two releases side by side; the table below is its output, and release 1.4's power and IR drop come from its
release run (run 24).

For the top owner:

- Unchanged, as compared: the die outline (180.468 x 120.96 um); the 157 signal pins' names, directions,
  layers and rectangles, and the pin order file; the 32 supply pin rectangles on M7; the four M7 bands, with
  no M7 pin or obstruction inside them; the set of Liberty models; the func and shift constraints of the
  views, with the same clock, uncertainties, port delays and budgets inside the block (353 ps from an input,
  253 ps from ``m_axis_tready`` and to an output, 5,970 ps in shift); the 16 scan chains' ports.
- Changed: the power for the top's budget, 52.5 mW a copy and about 158 mW for the three (release 1.4: 59.4
  and 178 mW), and the IR drop (0.60% against 0.66%); the Liberty arcs, from a new layout (at SS, clock to
  output up to 63.6 ps shorter, input setup up to 33.1 ps longer, input hold up to 26.5 ps shorter, 11.9 ps at
  FF), the clock pin's capacitance (2.62 fF at SS against 2.50 fF) and the output pins' capacitance (up to
  5.3 fF, from under 0.3 fF, because 52 of the 83 output buffers now stand 10 to 37 um inside the east edge,
  where release 1.4 had each within 5 um of its pin); the netlist (12,103 flops), the SPEF and the abstract's
  obstructions outside the bands (47,449 rectangles against 54,943); the scan chains' lengths (756 and 757
  flops), order and inversion; the register that the port delays are referred to; the clock insertion delay
  (233.9 ps at SS, spread 27.9 ps).

A top that was placed and routed with release 1.4's views takes release 1.5's abstract, netlist, SPEF and
Liberty in their place, times its paths to and from the block's ports again (hold at its capturing registers
with the shorter clock-to-output arcs), generates its scan patterns anew from the new chain file, writes the
gain table again after any scan test (section Reset), and lowers its power budget for the block; its
floorplan, pin access, bus routing in the bands and supply connections stay as they are.

.. include:: views_1.4_1.5.rst

Changes from release 1.3
------------------------

Release 1.4 is a 1.2 GHz grade of release 1.3: the func clock is 833 ps, with release 1.3's function, in its
outline, pins and M7 bands (the Lamoille-PDAF specification, section Speed grade). It was built anew from
synthesis inside the frozen outline. The estimator's blend takes one stage more, so a window's record leaves
one cycle later: the latency from the end of a frame to its last record is 646 cycles (645 before), and the
records are otherwise those of release 1.3, bit for bit. ``make release-1.3-views`` rebuilt release 1.3 from
its commit (the ECO's routed DEF came out byte-identical, SHA-256 424f38481999...), and ``make compare-views``
set the views of the two releases side by side; the table below is its output, and the power and IR drop
figures of release 1.3 come from its release run (run 18).

For the top owner:

- Unchanged, as compared: the die outline (the LEF's SIZE and the DEF's DIEAREA, 180.468 x 120.96 um); the 157
  signal pins' names, directions, layers and rectangles, and the pin order file; the 32 supply pin rectangles
  on M7; the four M7 bands, with no M7 pin or obstruction inside them; the set of Liberty models and the clock
  pin's capacitance (2.503 fF at SS); the port delays outside the block, the uncertainties and the shift-mode
  budgets; the 16 scan chains' ports.
- Changed: the func clock (909 to 833 ps), and with it each port budget inside the block (429 to 353 ps from
  an input, 329 to 253 ps from ``m_axis_tready`` and to an output) and the register that the port delays are
  referred to; the Liberty arcs, from a new layout (at SS, input setup up to 51.5 ps shorter, clock to output
  up to 58.7 ps shorter, input hold up to 32.3 ps longer, 9.9 ps at FF, and output pin capacitance up to 55%
  larger); the netlist, every cell placed anew (12,550 flops); the SPEF; the abstract's obstructions outside
  the bands (54,943 rectangles against 48,653, of them 446 on M7 against 409); the scan chains' lengths (784
  and 785 flops) and order; the latency (646 cycles); the clock insertion delay (237.4 ps at SS, spread 27.4
  ps); the power (59.4 mW against 55.7 mW) and the IR drop (0.66% against 0.63%).

The abstract's obstructions are the block's own shapes, so a new layout changes them outside the bands; what
the top relies on holds as compared: no M7 pin or obstruction inside the four bands, and the block's shapes on
M1 to M7 given one by one, so the top keeps its routing blockage over the die on M1 to M6 and on M7 outside
the bands (section M7 bands). A top that was placed and routed with release 1.3's views takes release 1.4's
abstract, netlist, SPEF and Liberty in their place, times its paths to and from the block's ports again, setup
at 833 ps with the smaller budgets inside and hold with the longer input hold arcs, and counts the extra cycle
of latency on the record stream; its floorplan, pin access, bus routing in the bands and supply connections
stay as they are.

.. include:: views_1.3_1.4.rst

Changes from release 1.2
------------------------

Release 1.3 changes one rule of the record: the search-edge flag (bit 4) is set when the minimum is at lane 0
or ``LANES - 1`` and the curve is not flat (the Lamoille-PDAF interface specification, sections Estimation and
Records). Up to release 1.2 a flat curve, and so every empty window, set it as well. The change went into
release 1.2's routed layout as an ECO (the Lamoille-PDAF specification, section ECO): one AND gate was added
in a free site, three nets were routed again, and every other cell kept its place and master. ``make
compare-views`` set the views of release 1.2, as the flow rebuilds it here byte for byte, beside the ECO's; the
table below is its output, and the power and IR drop figures of release 1.2 come from its release run
(run 15).

For the firmware: a record with bit 5 (flat) set now has bit 4 clear. Firmware that masked bit 4 with bit 5
keeps working unchanged. Firmware that took bit 4 as a sign of an empty window must read bit 3 (empty) or
bit 5 instead. Records of curves that are not flat are as they were, bit for bit.

For the top owner:

- Unchanged, as compared: the outline, every signal pin's name, direction, layer and rectangle, the pin order
  file, the supply pins and their rectangles, the four M7 bands and every M7 obstruction of the abstract, the
  views' constraints of both modes (period, uncertainty, port delays and budgets), the scan ports, chain
  lengths and flop order, the clock insertion delay and skew (SS 237.1 ps and 27.7 ps, FF 147.4 ps and
  20.2 ps), and the static drop (4.4 mV, 0.63%). The sign-off command's frozen check shows the clock tree's
  cells, places and sinks unchanged too.
- Changed, and small: the gate netlist gains one instance (``eco_search_edge``, ``AND2x2_ASAP7_75t_R``) and its
  net ``eco_search_edge_net``, one pin of one gate (``_053574_``, the search-edge flag's data gate) reads
  that net, three fillers gave way and a net with no pin was dropped; the SPEF of each corner gains that net
  and has other parasitics on 58 nets, the two whose pins changed (``_012323_``, ``_016926_``) and 56
  neighbours through their coupling; the abstract has one M5 obstruction of the block's own split by the new
  cell (3 rectangles differ, none on M7); the Liberty models have 0.087 um2 more cell area and arcs that
  moved by 0.03 ps at most (through that coupling); power rose by 15 nW. The top may keep its floorplan, pin
  plan, tree and constraints, and should read the 1.3 netlist, SPEF, LEF, Liberty and GDS for its sign-off.

The netlists' own diffs (``build/eco/lamoille_pdaf/netlist/*.diff``) hold the whole change of each netlist,
and ``make eco-footprint`` lists the layout's change by name.

A later ECO of this kind on release 1.4's layout is applied in the same way: its RTL and bench changes go into
``eco/`` as patches of the tree's sources, the netlist script takes the rule with the registers that it names,
the ECO's sign-off configuration is written from ``eco/signoff.toml``, and ``make eco-views`` and ``make
signoff SIGNOFF_LAYOUT=eco`` rebuild the layout, patch the netlists, have the routed database take the patched
netlist, repair timing only where a path misses, and sign off the result, whose frozen table and goals hold the
footprint.

.. include:: views_1.2_1.3.rst

Changes from release 1.1
------------------------

Release 1.2 is a 1.1 GHz speed grade of the same block: the func clock is 909 ps, and the RTL, outline, pins,
M7 bands and testbench are those of release 1.1 (the Lamoille-PDAF specification, section Speed grade). It
was built anew from synthesis inside the frozen outline. ``make release-1.1-views`` rebuilt release 1.1 from
its commit (its routed DEF came out byte-identical to the release, SHA-256 7a5b9933af1d...), and ``make
compare-views`` set the views of the two releases side by side; the table below is its output, and the power
and IR drop figures of release 1.1 come from its record run (run 11).

For the top owner:

- Unchanged, as compared: the outline (180.468 x 120.96 um), every signal pin's name, direction, layer and
  rectangle, the pin order file, the supply pins (16 VDD and 16 VSS straps on M7, same rectangles), the four
  M7 bands (the same x ranges in both routed DEFs, and no block shape inside them in either abstract), the
  port delays outside the block (450 ps in, 550 ps out and on ``m_axis_tready``, 0 minimum), the clock
  uncertainty, the scan ports and chain lengths, and the shift-mode constraints.
- Changed: the SDC's func period (1000 to 909 ps), and so the budget each port leaves inside the block (520 to
  429 ps for inputs, 420 to 329 ps for ``m_axis_tready`` and the outputs); the Liberty models: cell area (-70
  um2), ``scan_en``'s pin load (46% less at SS), the ``clk`` minimum period, setup arcs by up to 32 ps at SS
  (shorter, on ``rst_n``), hold arcs by up to 24 ps (longer, on ``m_axis_tready``) and clock-to-output arcs
  by up to 42 ps at SS (shorter); the clock insertion delay (3.9 ps earlier at SS, 2.4 ps at FF) and the skew
  at the registers (27.7 ps at SS, from 33.7); the reference pin of the port delays; the scan chains' flop
  order; the block's own M7 obstruction shapes outside the bands; power (52.4 mW at 1.0 GHz to 55.7 mW at
  1.1 GHz) and so the block's share of the ISP's drop (4.4 mV against 4.2 mV). The top must read the 1.2
  Liberty, SDC and SPEF, rebalance its tree for the new insertion delay, and run flat timing again at 909 ps.

.. include:: views_1.1_1.2.rst

Changes from release 1.0
------------------------

Release 1.1 gates the SRAM clocks by their accesses and clocks the configuration and front-end banks by their
work (the Lamoille-PDAF specification, section Power). It was built anew inside the frozen outline, with the
core size and the pin places of release 1.0 held by the flow. ``make release-1.0-views`` rebuilt release
1.0 from its commit (its routed DEF came out byte-identical to the release, SHA-256 0314e013ab2c...), and
``make compare-views`` set the views of the two releases side by side, file by file; the table below is its
output, and the power and IR drop figures of release 1.0 come from its release run (run 10).

For the top owner:

- Unchanged, as compared: the outline (180.468 x 120.96 um), every signal pin's name, direction, layer and
  rectangle, the pin order file, the supply pins (16 VDD and 16 VSS straps on M7, same rectangles), the four
  M7 bands (the same x ranges in both routed DEFs, and no block shape inside them in either abstract), and
  the scan ports.
- Changed: power (78.6 to 52.4 mW) and so the block's share of the ISP's drop (4.2 mV against 6.4 mV in the
  block); the Liberty models: cell area (+66 um2), the ``clk`` pin's capacitance (-0.27 fF), ``scan_en``'s
  pin load (58% less), setup arcs by up to 96 ps at SS (shorter, on ``rst_n``), hold arcs by up to 28 ps,
  and clock-to-output arcs by up to 99 ps at SS and 35 ps at FF, the largest being the early arc of
  ``s_axis_tready``, which now leaves the block sooner and so tightens the top's hold on that path; the
  clock insertion delay (about 13 ps later at SS, 8 ps at FF) and the skew at the
  registers; the scan chains' flop order and three chain lengths (one flop fewer in all); and the block's own
  M7 obstruction shapes outside the bands, which follow its routing. The top must read
  the 1.1 Liberty and SPEF, rebalance its tree for the new insertion delay, and run flat timing again.

.. include:: views_1.0_1.1.rst
