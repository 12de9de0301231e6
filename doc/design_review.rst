Lamoille-PDAF design review
===========================

The plan was checked against the requirements before any design work. Concrete cases were
worked through it step by step, and each row below is a case that fails in the unchecked plan,
with the fix that the plan of record (the Lamoille-PDAF specification) now carries and the run
or check that covers it. Bench runs are named by their ``test`` setting.

The budgets were recomputed as well (accumulate loop, port paths, hold into the SRAMs at the
fast corner, clock-gate enable setup, the 800-cycle latency, the input rate, static IR drop,
cell count and core size). Each closes as planned, and the specification derives them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 14 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The free-running windows take a sample held in the gated broadcast registers again in
       each cycle of an ``s_axis_tvalid`` gap. A gap of three cycles counts it four times. The
       forced drain after end of frame extracts the input register again, and a masked pixel
       in the last beat is counted up to eight times.
     - Serious. Samples are counted more than once.
     - The accepted-beat flag travels with the sample as a valid bit. The windows take a sample
       only in the cycle after the broadcast stage advanced with its valid bit set, and the
       drain moves bubbles.
     - ``gaps``
   * - 2
     - After a sample's gain read, a gap lets the gain RAM on the free clock read the next
       sample's grid cell, or drive X with ``ce_in`` low in the kit's model. The sample before
       each gap then takes a wrong gain. The kit's single-port model also merges a write
       into the old word.
     - Serious. Wrong gains and a model that can't be trusted.
     - The gain RAM is read only when its stage advances with a valid sample, and its data is
       held for the multiply stage (the hold was corrected by case 10). The project writes its
       own models of both macros.
     - ``gaps``, with gaps at grid-cell boundaries and a gain table rewritten between frames
   * - 3
     - A configuration packet and a start of frame taken as soon as the bins are cleared
       (about cycle 590) change window 7's conversion gain, enable and blend settings while
       its estimate is still running (to about cycle 650), or for as long as ``m_axis_tready``
       is low.
     - Serious. Records carry the next frame's settings.
     - The settings that readout and estimation use, and the sample counts, are copied into a
       frame-result set, and readout and the estimator read only that set. The copy is made at
       readout start (case 12).
     - ``stalls``
   * - 4
     - One read gives the left and right sums of the same bin. With the right values shifting
       through the lanes, the lanes test shifts -31 to 0 instead of -16 to +15.
     - Serious. Every phase is wrong.
     - The left value is delayed by ``LANES/2 - 1`` steps, the right values enter at lane
       ``LANES - 1``, and the lanes add only on read steps ``LANES - 1`` to 62.
     - ``shifts``, with known shifts at both ends of the range and at 0
   * - 5
     - With ``s_axis_tready`` a plain register, a start-of-frame beat in the cycle after end of
       frame is taken. It copies the shadow settings before readout and joins the drain. The ending
       frame gains a sample and the next loses one.
     - Serious. A sample moves between frames.
     - The plan's one-beat skid register is not used. The fix of case 11 replaces it, and no
       beat is taken in the cycle after end of frame.
     - ``config``, with a start of frame and, separately, a configuration beat in the cycle
       after end of frame
   * - 6
     - With ``rst_n`` registered before it clears ``s_axis_tready``, a beat offered in the first
       cycle of reset is handshaken and then dropped, and each further stage of the reset tree
       lets in one more.
     - Serious. A port takes a transfer while its logic is in reset.
     - Both ``s_axis_tready`` registers and the accepted-beat flag take ``rst_n`` straight from
       the pin. ``s_axis_tready`` stays low until the reset tree has released and the bin clear
       has ended.
     - ``reset_frame``
   * - 7
     - The front-end clock gates are enabled by the accepted-beat flag, which is low in reset,
       and the gated banks (pattern table, counters, valid bits) are not reset. The same
       holds for the stall-gated estimator when reset comes during a stall.
     - Serious. Control state is unknown after reset.
     - Reset is ORed into the enable of each clock gate whose bank holds reset flops.
     - ``reset_readout``, and the four-state reset simulation
   * - 8
     - Two rows of four bin RAMs with their pins toward an east-west spine need each RAM
       turned to 33.6 um wide. A row of four then takes 134 of the core's 172 um and leaves
       about 29 um for the front end and the lane arrays.
     - Serious. The floorplan doesn't fit.
     - Upright RAMs in face-to-face pairs (R0 and MY) with a 15 um channel for the
       accumulators, two pairs against the north edge and two against the south, each row
       about 64 um long.
     - The macro placement script, the layout picture and the floorplan check in CI
   * - 9
     - The plan put ``m_axis_tready``, an input, on the east edge and ``s_axis_tready``, an
       output, on the west, against the target of inputs west and outputs east. The target
       can be met, because ``m_axis_tready`` has 420 ps to cross the die.
     - Serious. A target is missed.
     - Input pins are on the west edge and output pins on the east.
       ``s_axis_tready`` comes from a register at the east edge, with a copy at the west for
       the accept logic.
     - The pin-side check in CI, and the ``m_axis_tready`` path in the placed timing

Second reading
--------------

A second reading of the fixed plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 14 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - An ``s_axis_tvalid`` gap makes a sample use the next sample's gain. The ungated capture
       register takes the next read's data while the multiply stage is held.
     - Serious. A wrong gain with no other sign.
     - The holding register loads only in the cycle after a read. The multiply stage's gain
       register loads on the front-end enable, from the RAM output when a read happened in the
       cycle before, and otherwise from the holding register.
     - ``gaps``
   * - 11
     - ``s_axis_tready`` drops inside a frame when a start of frame directly follows an end of
       frame. The registered ``s_axis_tready`` lets the start-of-frame beat be taken in the
       cycle after end of frame, and ``s_axis_tready`` then falls for hundreds of cycles inside
       the new frame.
     - Serious. The requirement that ``s_axis_tready`` never drops within a frame is broken.
     - Both ``s_axis_tready`` registers decode ``s_axis_tvalid`` and end of frame from the
       pins, so ``s_axis_tready`` falls at the edge that takes the end-of-frame beat. No beat is
       taken in the next cycle, and the skid register of case 5 is not needed.
     - ``config``, with a start of frame and a configuration beat offered in the cycle after
       end of frame
   * - 12
     - Sample counts copied at the end-of-frame beat miss the last samples still in the front
       end, about eight too few for a window at the bottom right corner.
     - Serious. The record's sample count is wrong and the lost-sample figure with it.
     - The settings and counts are copied into the frame-result set at readout start, after
       the window pipelines have drained.
     - ``gaps``, with a window at the bottom right corner and a masked pixel in each of the
       last beats
   * - 13
     - The lost-sample figure can't see an update lost in the accumulate loop. The counts come
       from a separate counter, a halved sum keeps the same minimum, and the u24 saturation
       hides a loss.
     - Serious. The check of the first exit criterion would pass a faulty loop.
     - In the ``one_bin`` and ``workload`` runs the testbench compares each bin RAM word, as it
       stood before readout cleared it, with the reference model's unsaturated sums through
       the project's memory model, and counts each mismatch as a lost sample.
     - ``one_bin`` and ``workload``

Power change of release 1.1
---------------------------

The power plan of release 1.1 (the Lamoille-PDAF specification, section Power, changes P1 to P6) changes the
clock structure, so it was checked in the same way against the requirements, with the sections that it
touches, the RTL as it stood, both RAM models, the clock tree step and the kit's Liberty of the ICG cells,
buffers and RAMs. Cases were worked cycle by cycle: a read and a write of one bin at one edge, back-to-back
updates of one bin with the read skipped, readout reads, clears and stalls, reset mid-frame and
mid-readout, a gain read followed by a ``s_axis_tvalid`` gap, configuration beats, scan shift and capture,
X from data registers that load less often, the clock-gate enable setup, RAM hold at the fast corner, the
accumulate loop with two gates, and the savings. Rows 14 to 18 are the cases that failed or were at risk in
the plan as first written; rows 19 and 20 came from the first layout of the change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 14 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The plan still put the RAM clock pins on the ungated clock in one section and gave each RAM a clock
       buffer in another, so the clock tree step stopped at the first RAM. The wrapper's ICGx1 into a
       25 fF pin gives about 350 ps of slew at SS, over the RAM view's 227 ps, and ICGx2 about 117 ps
       (seen at the clock tree step).
     - Serious. The plan did not describe the clock that it asked for.
     - Memories and Clocking describe the gated RAM clocks. The gates leave the clock net before the tree is
       built, stand at the RAM's pins on one tap with one size, and are sized from ICGx4 to ICGx8DC with
       the slew at the pins held within the registers' 60 ps bound and the arrival nearest the registers'
       mean. The loop between the twin gates carries their on-chip variation (a few ps).
     - Clock tree log (size, tap, offset and slew of each RAM), clock report, sign-off clocks and slack
   * - 15
     - With the RAM clock gated, the RAM models keep their output in a cycle without an access, where the
       kit leaves it undefined. The gain holding register and its select (cases 2 and 10) are then no
       longer tested: a gain stage that takes the RAM output in every cycle passes ``gaps``.
     - Serious. The cover of two earlier findings is lost, and such a design could fail with the kit's
       RAM.
     - The holding register stays. The models can't change, so an own check runs every bench run with the
       RAM read data driven unknown from each edge that ends a cycle without a read, as the kit states.
     - Own check ``ram-x`` (12 runs), and ``ram-x-bad``, where the gain stage takes the RAM output in every
       cycle and ``gaps`` fails
   * - 16
     - The clock-gate activity check counted a RAM gate's enabled cycles against its accesses, which are its
       enable by construction. A design that reads again on every forwarded update (about 3 mW, invisible at
       the ports) would pass it.
     - Moderate. A power fault passes the check meant for it.
     - A bin RAM read gate's work is a read whose data is used (a readout read, or an update that does not
       take the forwarded word), independent of the enable. An access with the gate closed also fails.
     - Own check ``gate-activity``, and ``gate-activity-bad`` with the read gate opened for forwarded updates
       and with the write enable pins tied high
   * - 17
     - The savings rest on the typical-only RAM view (1.345 pJ per clock edge, flat in slew) and the 60 mW
       target was checked by nothing.
     - Minor.
     - The savings are marked as estimates; the target is a goal of the sign-off configuration
       (``power_mw`` at most 60), and the run record breaks the measured power down.
     - Sign-off power and goals, ``scripts/power_breakdown.py``
   * - 18
     - The freeze section still said that the RTL gained only assertions after the freeze, and the plan did
       not say whether the change is a new build in the frozen outline or an edit of the frozen layout.
     - Moderate.
     - A new build from the changed RTL inside the frozen outline, with the reason for the change named
       (the release 1.0 power report). The final figures are replaced after the deciding run.
     - ``make signoff`` from a clean checkout, with the die-area goal
   * - 19
     - The first build of the change sized the outline from the new netlist (52% utilization) and placed
       the pins from the new placement: the die came out 0.27 um narrower, the M7 bands moved by up to
       192 nm with it, and 149 of 157 pins moved.
     - Serious. The top's floorplan and its bus reservation would no longer fit the block.
     - The core is frozen in the flow's settings (173.988 x 116.64 um) and the pins are placed from the
       pin order file of release 1.0.
     - The views comparison against release 1.0 (outline, pin order and geometry, M7 bands)
   * - 20
     - Timing-driven placement buffered ``m_axis_tready`` and ``scan_en`` far from their pins, so
       ``buffer_ports`` skipped them, and timing repair later moved port buffers: the Liberty load of
       ``m_axis_tready`` rose from 0.88 to 11.8 fF.
     - Moderate. The top's view of the port changes from release to release.
     - Each input left without a buffer at its pin gets one there, and the ports' nets and buffers are kept
       from repair (dont_touch).
     - The views comparison (pin capacitance and arcs of each Liberty view)

Cases worked through that hold: a read and a write of one bin at one edge (with P3 an update never reads
the word written at the same edge); back-to-back updates of one bin with the read skipped; readout reads,
clears and stalls, which never use the RAM output outside the cycle after a read; reset mid-frame or
mid-readout, which closes both RAM gates; a configuration write or start of frame, which can't come with
the front-end enable low; scan, where ``scan_en`` opens all 17 gates in shift; X from data registers that
load less often, since every enable is ANDed with a valid bit under reset; the ICG enable setup (tens of ps
tighter than the RAM pin, against hundreds of ps of slack); RAM hold at FF; the accumulate loop with twin
gates; and the savings (recomputed to about 25 mW).

Speed grade of release 1.2
--------------------------

The plan of release 1.2 (the Lamoille-PDAF specification, section Speed grade, changes S1 to S4) closes the
same block at 909 ps. It was checked against the requirements with the sections that it touches, the
constraints, the clock tree and routing steps, the accumulate loop's RTL and the RAM wrapper, and the
reports of run 13 and of the trial builds that followed it. The budgets were recomputed at 909 ps (ports,
accumulate loop with the RAM's derate, setup and hold, hold into the SRAMs at FF, the twin gates and what the
derates and the common-path credit cover, the clock skew target, power at 1.1 GHz, the SLVT share, the
latency, scan shift and IR drop). Rows 21 to 24 are the cases that failed in the plan as first written; row
25 came from the first record run of the change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 14 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Release 1.2's first change S3 ran hold repair twice, first with 80 ps of setup slack kept in hand. On
       the flow of that plan the worst loop path of the whole design, window 5's, still carried two delay
       cells after the sum's last gate (77 ps), and it kept +35.0 ps after extraction against +35.5 ps in
       run 13 without the change: the first pass can't pad that end within its margin, so the second pass
       padded it at the pin as before.
     - Moderate. The change aimed at the loop, the risk that the requirements name, gave it nothing.
     - Before each hold repair the registers that start a write-data path under the hold margin at FF (the
       sum's addend, select and forward registers) get a delay buffer on their output, and hold repair pads
       only the ends that miss the margin.
     - Run 14: delay cells on each window's worst loop path, and the loop slack of each window
   * - 22
     - The two-pass hold repair cost 911 more delay cells than run 13 (4,282 against 3,371) and 748 more
       cells in all, where the plan said the same cells would only move.
     - Minor. Area and power stay inside their targets, but the plan's cost was wrong.
     - The change of row 21 pads only ends that miss the margin; its cost is stated from the run.
     - Run 14: placed cells and delay cells of hold repair
   * - 23
     - The loop budget quoted 543 ps of window 2's path under window 0's name, 89 ps of delay cells from
       another report, and left out the read clock's 12.8 ps lead over the write clock, so that it implied
       46 ps of slack where the run had +33.4 ps.
     - Minor. The budget did not add up to the run it cites.
     - The table is restated against window 2's path with the clock lead and the slack.
     - ``make path-budget`` on run 13 (``runs/13_budget_global_route.rst``)
   * - 24
     - The sections on clocking and on the timing budget still described release 1.1: RAM gates ICGx2 to
       ICGx5 in LVT, twins on one net, a 1000 ps budget, and SLVT cells only on named paths, where change S2
       takes SLVT gates for the RAM clocks and synthesis puts SLVT cells on other paths. S2 counted up to 18
       SLVT gates for 17 RAM clock gates.
     - Minor. A reader finds two clocks and a rule that the design breaks.
     - Both sections describe release 1.2, and the SLVT rule is the 25% share.
     - ``check-final`` (SLVT share on the final layout)
   * - 25
     - The split buffer of each bin RAM and its output net were created with one name, and the sign-off
       command's netlist reader refused the final netlist (a cell and a wire of the same name), so the
       netlist, crossings and every later check could not run (first record run of release 1.2).
     - Serious. Sign-off can't run on the layout.
     - The net is named apart from the buffer (``_net``).
     - Run 14, sign-off netlist and crossings

For release 1.2 these cases were worked through and hold: the port budgets at 909 ps (429 ps inside for the
inputs and 329 ps for ``m_axis_tready`` and the outputs, with about 100 ps of slack on each in run 13); the
loop's clocks after S2, where the common-path credit covers every pin down to the split buffer and the
derates act only on the two gates and about 1 um of wire (the read clock's lead falls to about 4 ps); hold
into the SRAMs at FF after S2 and S3; the clock report's skew within 30 ps with the builder's 30 ps bound (a
20 ps bound gave a wider spread); power at 1.1 GHz at about 56 mW; the static drop at about 0.64%; the SLVT
share near 11%; the latency of 645 cycles; scan shift at 100 MHz; the enable and stall copies. The concern
that the workload still ran at 1.0 ns does not hold: the sign-off command appends ``+period_ns`` of the
first clock in ``design.json`` (0.909) to every bench run, and its power check runs the workload at the
SDC's period.

ECO of release 1.3
------------------

The change of release 1.3 (the search-edge flag set only on curves that are not flat) and its plan as an ECO on
release 1.2's layout (the Lamoille-PDAF specification, section ECO) were checked against the requirements, with
the patches, the netlist and layout scripts, the ECO's sign-off configuration, the make targets and the built
netlists and logs of the first ECO layout. Cases worked through: a disabled window, an enabled empty window, a
flat curve with its least value at lane 0, curves that are not flat with the minimum at lane 0, at lane
``LANES - 1`` and inside, the flag register's hold when the record does not load, the scan path through the
registers, the other readers of the gate and nets that the patch touches, mutants of the changed line, and a
netlist whose nets have escaped names. Row 26 came from the first ECO layout, rows 27 to 33 from the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 14 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The first patched netlist named the new AND gate and its output net alike (``eco_search_edge``). The
       router renamed the cell to ``eco_search_edge_eco7747`` to keep the names apart, and the sign-off
       command's frozen check could not read the final netlist (a cell and a signal of one name), the case of
       row 25 again.
     - Serious. Sign-off can't run on the layout, and layout and netlist disagree on the cell's name.
     - The net is ``eco_search_edge_net``; the footprint fails unless the cells added carry the patch's names
       and masters.
     - Run 17, frozen check; ``make eco-footprint``
   * - 27
     - The notes on the tools still named the targets and files of an earlier form of the plan (a rebuild of
       release 1.2 from its commit in a folder of its own, ``function_eco``, ``scripts/eco_netlist.py``), so
       ``make base`` stopped with no rule.
     - Moderate. A reader could not rebuild the ECO from the notes.
     - The table names ``eco-src``, ``eco-netlist``, ``eco-layout``, ``eco-gds``, ``eco-views``,
       ``eco-footprint`` and their scripts, and the hook file of the ECO.
     - ``make -n`` of every target named there
   * - 28
     - Nothing bounded the nets that the ECO reroutes: the frozen check reported ``nets_rerouted`` (3), but a
       run whose incremental route ripped up 40 neighbours would have passed every goal and the footprint,
       against the plan's promise of a SPEF that differs by the change alone.
     - Moderate.
     - A goal of the ECO's configuration holds ``nets_rerouted`` at 3 at most (the new gate's two inputs and
       its output).
     - Sign-off goals on the ECO layout (run 18)
   * - 29
     - The netlist script wrote ``.B(\u_x.flat_n),`` for a net with an escaped name, which ends only at
       whitespace, so the patched netlist would not parse (shown on a six-cell netlist). Release 1.3's nets
       have plain names; a later ECO may not.
     - Minor.
     - An escaped name is written with its closing space.
     - A six-cell netlist with escaped register outputs, read by the Verilog compiler after the patch
   * - 30
     - The plan said that the record takes ``at_edge`` and ``flat`` three stages after they load; it is 14
       cycles, after both dividers.
     - Minor. The argument holds, since neither register loads again before the next window's fit.
     - Corrected in the section ECO.
     - None needed
   * - 31
     - Run 16's table of mutants of the changed line was unfinished, it left out ``at_edge ^ flat`` (the one
       that differs from the rule only on flat curves with an interior minimum), and the plan said that the
       directed runs fail on release 1.2, where ``shifts`` passes there (its curves are not flat).
     - Minor.
     - The table holds every mutant with the runs that kill it, ``at_edge ^ flat`` among them; the plan names
       the five runs that fail.
     - Run 16
   * - 32
     - The footprint's check of the M7 bands read only plain segments, so an M7 wire written with ``TAPER``,
       ``TAPERRULE``, ``STYLE`` or ``MASK`` inside a band would pass.
     - Minor. The abstract check covers the bands in part.
     - Those words are read, and a fourth planted fault is a tapered M7 wire in a band.
     - ``make eco-footprint-bad``
   * - 33
     - The plan named only the netlist, SPEF and GDS as changed for the top, where the abstract loses one M5
       obstruction at the new gate and the Liberty arcs move by up to 0.04 ps through the rerouted nets'
       coupling; two usage lines and the footprint table's header named scripts that no longer exist.
     - Minor.
     - The section ECO and the integration notes name the abstract and Liberty deltas from the views
       comparison; the strings are corrected.
     - ``make compare-views`` against release 1.2

For release 1.3 these cases were worked through and hold: the patched gate gives the new rule in every case
above, and the flag register keeps its value when the record does not load, since the gate's other term is
the register's own output; the AND gate drives the flag's data gate alone, and ``at_edge`` still reaches its
own hold and ``fit_skip`` unchanged; the scan chains and the pin order are byte-identical to release 1.2's;
the new path (``flat`` through the AND gate into the record flag) has the depth of the path into the flat flag
beside it, and setup and hold did not move; one RVT cell leaves the SLVT share, power and the drop unchanged;
the make targets patch a fresh copy, check the routed DEF's checksum before patching, and stop on a patch that
does not apply.

1.2 GHz grade of release 1.4
----------------------------

The plan of the 1.2 GHz grade (specification, section Speed grade) was read against the requirements with its
budgets recomputed, and G2 was run beside the estimator of release 1.3 in a harness with the record output and
random and long stalls at ``LANES`` of 24, 32 and 40.

.. list-table::
   :header-rows: 1
   :widths: 4 34 14 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - G2's reason is a miss of 2.8 ps in a budget with placement-estimated wires at global routing, where the
       same run's flow read +5.4 ps at its final layout, and the plan claimed about 150 ps of gain where the
       estimator group's slack moves by about 5 ps at global routing (its next path, the fit divider, then
       sets it). The same method on the G2 build shows the lane sums and the scaler at -4.1 and -0.4 ps at
       global routing and +17.2 and +13.6 ps at the final layout.
     - Medium. The reason for an RTL change is weaker than stated.
     - The plan says that the global-route miss alone does not prove a sign-off miss, gives the measured
       slacks of both builds at global routing and at the final layout, and keeps G2 for the one group that
       misses at the stage where the flow's figures are judged, at one cycle of the 154 spare. The other
       groups are left to the flow, which closes them at the final layout.
     - Runs 19 and 20, ``make path-budget BUDGET_STAGE=final``, sign-off setup in the record run
   * - 35
     - A delay cell of hold repair on a bin RAM's write data lies in the one-cycle loop: one of 51.6 ps, as in
       window 0 of release 1.2, would turn the loop's 22.2 ps at global routing into a miss. The plan's claim
       of no such cell was made before the flow's last hold repair.
     - Medium.
     - The claim is read on the final layout: the final budget of the G2 layout has no delay cell in any of
       the eight loop paths (+28.6 ps worst). A cell that breaks the loop would fail the sign-off command's
       setup check, which judges every window.
     - Run 20's and the record run's final budgets (loop rows, hold cells 0), sign-off slack
   * - 36
     - The frozen outline has about 20 um2 left: the G2 build reads 0.529 at the floorplan against the
       floorplan check's 0.52 within 0.01, where releases 1.0 to 1.3 read 0.519 to 0.520. The normalizer
       stage held in reserve (about 36 um2) would fail the check.
     - Medium.
     - The plan gives the synthesized area of each build and says that a further stage needs area found
       elsewhere first.
     - ``make check-floorplan`` in continuous integration
   * - 37
     - G2's flops were said to be clocked only during a scan, where they sit on the free clock with a load
       enable like the stages beside them; G1 gave about 1,000 more cells where global routing had 1,384 more,
       and the SLVT share was put near 11% where the G2 build has 13.3%.
     - Minor. Every figure stays inside its limit.
     - The text gives the measured figures.
     - Record run of release 1.4
   * - 38
     - The latency table, the estimator's cycle count, the ``stalls`` sweep and the final figures still said
       645 cycles and ``LANES + 20``, where G2 gives 646 and ``LANES + 21``.
     - Minor.
     - Each place gives 646 and ``LANES + 21``; the final figures come from the record run.
     - Bench ``workload`` and ``stalls``
   * - 39
     - A top built on release 1.4 reuses its scan flush expectations or ATPG patterns with release 1.5. F1's
       cost said that the chains' lengths and inversion are unchanged, but R1 and R3 leave 12,103 flops, so
       every chain is 28 flops shorter, some chains start or stop inverting, and the order and the flop set
       change.
     - Medium. The top's scan test fails with views that are otherwise drop-in.
     - F1's cost says that F1 alone keeps lengths and inversion while release 1.5 changes the flop set, the
       lengths, the order and the inversion of some chains. The integration notes give release 1.5's chains
       from the chain file and ask the top to generate its patterns anew.
     - ``make compare-views`` against release 1.4 (chain lengths and inversion), ``scan-flush`` on the final
       netlist
   * - 40
     - R2's ``write_skipped`` guards against a readout clear in the cycle of an update, a case that can't
       occur (readout starts after the windows drain), and the guard brings the readout's stall copy to the
       write gate's enable and ``wen_in`` of all eight bin RAMs, which R2's cost did not name.
     - Minor. The stall copy had 161 ps of setup slack at SS in release 1.4.
     - The guard stays, so that a clear can never drop an earlier sum, and R2's cost names the stall copy's new
       loads.
     - ``make enable-stall`` on the release 1.5 layout, sign-off setup
   * - 41
     - R4 puts the forward register of the accumulate loop behind a new ICG, so the forward path launches and
       captures through a third gate beside the RAM's twin gates, and the loop's budget was not restated.
     - Minor. A few ps of variation against about 28 ps of slack.
     - R4's cost states the effect, and the final budget of release 1.5 restates the loop and forward-capture
       rows.
     - ``make path-budget BUDGET_STAGE=final``, sign-off setup
   * - 42
     - ``a_gain_read_made`` (``read_load && $past(gain_write) |-> gain_read``) can never see its antecedent,
       because the first sample after a gain write reaches the read stage several cycles later.
     - Minor. The check was vacuous; the function is right.
     - The assertion reads ``read_load && !held_valid |-> gain_read``; ``a_gain_held_dropped`` holds the drop
       at a write.
     - Every bench run (assertions), sign-off mutants
   * - 43
     - The census figures did not add up: the cell classes of synthesis sum to 47,454 against the 48,122 cited,
       the flow's classes to 8,951 against 8,283 added, the power classes to 59.37 mW, the flop row (8.74 mW)
       differed from the free and gated flops' 8.37 mW, and F1's trial removed 2,156 delay cells, not about
       1,900.
     - Minor. A reader could not check the totals from the text.
     - Each figure says what it counts: net cells against the 668 synthesized cells that setup repair
       rebuilt, rounded rows, internal against total flop power, and 2,150 delay cells for F1.
     - ``make cell-census`` on the release 1.5 layout against its sign-off figures
   * - 44
     - R5 claimed to remove 300 multiplexers, yet the utilization at the floorplan rose when R5 was added
       (0.517 to 0.519), and the cell-area target has about 90 um2 of margin on the plan's estimate.
     - Minor.
     - The plan gives both syntheses with the same constraints (9,594.5 um2 without R5, 9,586.7 um2 with it)
       and says that synthesis's mapping of the rest moves by some hundreds of cells from run to run.
     - Synthesis reports, ``make check-floorplan``
   * - 45
     - Section Memories still said that the gain RAM is read once per sample.
     - Minor.
     - The table says that it is read for a sample whose cell differs from the last read's.
     - None needed
   * - 46
     - In shift, ``scan_en`` opens the gain RAM's gate, and its write, address and data come from scan flops, so
       a scan load can write random words into the gain table; reset keeps the table, and the integration
       notes asked for a table load only after power-up. This predates release 1.5.
     - Minor. A top that resets after a scan test and starts a frame without reloading the table gets wrong
       gains.
     - The integration notes say that the gain table must be written again after any scan shift, as after
       power-up.
     - None needed
   * - 47
     - Release 1.6, V4: a forward register's output net is a held loop net and also carries the scan link to the
       next flop of its chain. On the first layout (run 29) the link from ``g_window[3].written_word[0]`` to
       ``u_long_array.left_delay[102]/SI`` kept 3.0 ps at FF after global route against a 10 ps margin, and hold
       repair reported that it could not mend it; in run 31 seven such links ended at 1.6 to 6.2 ps at FF,
       under the 6 ps that the block keeps.
     - Serious. Hold below the block's kept margin, which no repair can mend.
     - Each such link that still misses after repair gets a buffer of its own at the scan input, off the loop,
       and repair runs again, in every stage (``repair_hold``).
     - Run 32: the clock tree stage split 8 links, the last stage ended at +7.1 ps at FF; sign-off hold at FF
   * - 48
     - Release 1.6, V5 as first written gave the flow's extraction the cut resistances. The SPEFs with and
       without them carry the same resistance, since the platform's RC settings already set the cuts in the
       layout tool's database, and the flow still read ``u_estimator.long_hold[625]/D`` at SS 1.8 ps better
       than sign-off, against the 1 ps target, with the last stage's margin still a fixed 9 ps.
     - Serious. The release's correlation target fails and the margin keeps no stated cause.
     - The cause was measured (run 31): the layout tool's own extractor and its timer's joint-input credit.
       Every extraction now runs OpenROAD's extractor on the stage's DEF, the timer takes a gate's inputs one
       by one, and the last stage repairs to 7 ps (6 ps kept and the 1 ps tolerance). ``make hold-correlation``
       is one of the own checks of ``make signoff``.
     - Run 31; ``hold-correlation`` in the record run
   * - 49
     - Release 1.6, V2: leaving RVT out does not bring the clock pin's minimum pulse width back to release
       1.4's. The ICG masters with DC in their name have an own minimum pulse of about 76 to 91 ps at 40 ps
       slew (40 to 45 ps for the others), so an SLVT DC gate at 59 ps slew sets about 131 ps at SS. When no
       master fits, V2 keeps the tree builder's master without holding it, which could be RVT.
     - Moderate. A view figure moves for a reason that is not the function; the timing margin stays large.
     - The integration notes give each view's figure against the half period (416.5 ps) with its cause. In
       the record run every gate is LVT or SLVT; the 11 gates that kept the tree builder's master kept LVT or
       SLVT ones. A fallback to RVT would show in ``make compare-views`` against release 1.4.
     - Record run's views, ``make compare-views``
   * - 50
     - Release 1.6, V2's 6 ps bound is judged on placement estimates at the clock tree stage. The first
       layout's tree read 31.9 ps of skew at that stage, and on the final layout 10 of 38 gated branches stood
       more than 6 ps from the free tree at SS (up to +15.7 ps), the sum gates of windows 0 to 3 among them.
     - Moderate. The text promised a bound that the routed layout does not keep.
     - The text says where the bound holds. The target that holds is the routed design's clock report
       spread within 30 ps, which the last stage's leaf swap keeps.
     - Clock report of the record run
   * - 51
     - Release 1.6, V3: where no tap and size reaches the 14 ps goal, the stage takes the best hold it finds
       with no lead limit, and a remaining miss from the forward register could not be padded.
     - Moderate.
     - The stage prints each bin RAM's write data hold at FF, so a shortfall is seen in the log, and a remaining
       miss from the forward register falls to the last stage's hold repair with the link split of row 47.
       In the record run every bin RAM reached 14.2 to 21.7 ps.
     - Clock tree stage log of the record run
   * - 52
     - Release 1.6, V3's cost leaves out the bin RAM's write address and write enable, which need the same
       50 ps hold and move with the same lead.
     - Minor. 34 delay cells on those pins in the first layout, counted under other RAM pins.
     - The cost names them, and the specification gives the count and cause of the class.
     - Cell census of the record run
   * - 53
     - Release 1.6: a reset of one to three edges while a record is held at the port or on its way out of the
       estimator. ``m_axis_tvalid`` takes ``rst_n`` from the pin, the skid entry and the estimator's record
       valid take the statistics unit's copy three edges later, so the empty output register loads the record
       in flight again once ``rst_n`` rises (window 1's record ``0x29`` of an aborted one-beat frame, or a
       random record after power-up).
     - Serious. A stray record puts every later frame of the DMA's packets out of step.
     - The record output holds off its load from the first edge of reset to the third edge after the last,
       where every unit copy is low. The four-state simulation runs with a reset of one edge as well as four,
       on the RTL and on the synthesized netlist.
     - ``reset_readout`` (held record, and resets of one to three edges at each of the last edges before each
       record), ``reset_frame`` (first reset of one edge), ``make xcheck``, ``make xcheck-synth``
   * - 54
     - Release 1.6: the func mode sets ``scan_en`` to 0 by case analysis and the shift mode set it to 1, so no
       sign-off mode timed its tree to the 12,103 scan enables and 55 clock gate test enables, and the shift
       models had no arc from it, though the top was given a budget for it.
     - Moderate. The top's budget for ``scan_en`` was never closed.
     - The shift mode leaves ``scan_en`` free under the shift port budget, and the shift models carry its
       setup and hold. The integration notes give it a row of its own.
     - Sign-off slack in the shift mode, shift timing models
   * - 55
     - The first fix of row 53 ended the hold at an edge where the record output's own reset copy was low.
       From an unknown start with a reset of one edge, that copy is unknown for the first edges, and the
       synthesized netlist kept ``m_axis_tvalid`` and ``m_axis_tlast`` unknown for all 399 cycles after reset.
     - Moderate. The RTL run passed, since an if on an unknown condition takes its else branch.
     - The hold ends where that copy is low and ``rst_n`` was high at the two edges before, which is the
       third edge after the last edge of reset.
     - ``make xcheck-synth`` at one edge

For release 1.4 these cases were worked through and hold: the port budgets inside the block (353 ps for the
inputs, 253 ps for ``m_axis_tready`` and the outputs); the loop's budget of 513 ps; power at about 59 mW; the
records of G2, identical to release 1.3's and one cycle later at every ``LANES`` accepted, with no assertion
firing; ``a_bank_gate_work`` (no stall during a scan), which first fails at ``LANES`` = 45; and the settings
and the results held for two windows, which no window overwrites before they are used.

For release 1.5 these cases were worked through and hold. R1: a gain write drops the held word at the next
edge, the held cell is always the last read's, a start of frame with new grid shifts takes the word of the
address it reads, reset and the four-state start make the first read, and a sample waiting through a
``s_axis_tvalid`` gap takes the held word of its cell; a harness of the normalizer with the RAM output unknown
after each cycle without a read found no wrong gain in 48,439 samples, and the same harness without the drop
at a write found 22. R2 and R4: a run of updates of one bin ends with a write, a one-cycle gap lets the write
land before the next read, clears never skip, the last sample of a frame is written at the same edge as in
release 1.4, and the forward register is read only in the cycle after it loads; a window harness matched a
model in every word over 20 frames. R3: the new x test equals the removed limit adder for every ``x`` and
``x_start`` from 0 to 8191 and every ``bin_shift`` from 0 to 7 (an exhaustive comparison), and the active set
changes only at a start of frame, which comes only after the previous frame's bins are cleared. R5 and F1:
the new gates' enables are known after reset, no new bank holds reset flops, and each chain keeps its ports
and ``scan_out`` buffer. The locked bench passed all eleven runs on the changed RTL in the four-state
simulator.
