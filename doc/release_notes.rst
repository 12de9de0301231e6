Lamoille-PDAF release notes
===========================

Every release of ``lamoille_pdaf`` is the same flat ASAP7 block in a die of 180.468 x 120.96 um (21,829.4
um2). A goal of the locked limits holds that outline, and the flow's settings hold the core size and the pins.
Releases 1.0 and 1.1 run at 1.0 GHz, releases 1.2 and 1.3 at 1.1 GHz (909 ps), and releases 1.4 to 1.7 at
1.2 GHz (833 ps), each at SS (0.63 V, 100 C). The RTL changed after the freeze for release 1.1 (the release
1.0 power report), release 1.3 (the failing bench of run 16), release 1.4 (the 833 ps budget of run 19,
change G2), release 1.5 (the census of run 25, changes R1 to R5) and release 1.7 (the record output after a
short reset), and release 1.2 changed none (the Lamoille-PDAF specification, section RTL freeze).

Release 1.7
-----------

Release 1.7 mends two faults of release 1.6 at the same 1.2 GHz grade, in one new layout:

- A reset of one to three edges let a record out of ``m_axis`` after reset. ``m_axis_tvalid`` takes
  ``rst_n`` from the pin, three edges before the skid entry and the estimator's record valid take the
  statistics unit's copy, so the empty output register loaded the record in flight again once ``rst_n`` rose
  (after power-up, a record of random content). The record output now holds its load from the first edge of
  reset to the third edge after the last, where every unit copy is low (runs 35 and 36, design review rows 53
  and 55). The ``reset_readout`` run holds a record at the port through resets of one to three edges and
  sweeps resets of one to three edges over the last edges before each record of a frame (120 resets, each
  followed by a checked frame), ``reset_frame`` starts with a reset of one edge from power-up, and the
  four-state reset simulation runs at one edge as well as four, on the RTL and on the synthesized netlist,
  which is now an own check (``make xcheck-synth``).
- ``scan_en`` was timed in no sign-off mode, since func held it low and shift held it high by case analysis.
  The shift mode now leaves it free under the shift budget (4,000 ps outside the block at 100 MHz), with +4.73
  ns of setup at SS and +10.0 ps of hold at FF, and the shift models carry its arcs (design review row 54).

The new layout brought two fixes to the flow's last stage (run 36). Its leaf swap ran out of LVT leaves with
the clock spread at 34.3 ps, so it now also swaps buffers up the tree, to RVT above the earliest registers and
to SLVT above the latest. It read the constraints before the extracted wires, so the port budgets' reference
register was picked on clock arrivals without wires and sat 7 ps from sign-off's at FF; it reads them again
after each extraction, as the hold, enable and stall and path budget reports now do.

Release 1.7 is commit 5ec4d90. Its record run is run 37 and its release run is run 38 (``make signoff
SIGNOFF_ARGS=--release`` in a clean clone, SIGNOFF PASS with the release bars and all thirteen own checks, the
routed DEF byte for byte the record run's), and the README's table of targets holds its figures. ``make
release-1.7-views`` rebuilds it and checks the DEF's SHA-256. Its targets are those of release 1.6, and these
figures moved:

.. list-table:: Figures of release 1.7 against release 1.6
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Required
     - Release 1.7 (run 37)
     - Release 1.6 (run 33)
   * - Setup at SS, func
     - slack >= 0
     - +11.4 ps
     - +12.1 ps
   * - Hold at FF and SS
     - >= 0, with 6 ps kept
     - +6.7 and +19.5 ps
     - +7.1 and +11.4 ps
   * - ``scan_en`` in shift
     - the shift budget
     - +4.73 ns setup, +10.0 ps hold
     - not timed
   * - Clock report spread, SS and FF
     - within 30 ps
     - 23.5 and 28.5 ps
     - 29.0 and 24.4 ps
   * - Power, sustained workload (estimate)
     - at most 53.5 mW
     - 52.2 mW
     - 52.5 mW
   * - Placed cells and cell area
     - at most 54,000 and 8,600 um2
     - 51,449 and 8,380.6 um2
     - 50,792 and 8,285.7 um2
   * - Delay cells of hold repair
     - at most 1,000, none on the loop
     - 682, none on the loop
     - 542, none on the loop
   * - Port pins within 0.3 fF or 10% of release 1.4
     - all 157
     - 156 (``scan_en`` lower)
     - 154

Release 1.7 has these weaknesses:

- ``scan_en``'s pin capacitance is 0.57 fF lower than release 1.4's (``signoff/pending``, row
  ``views_pin_capacitance``), because release 1.4's buffer stood 8.6 um from the pin.
- The clock pin's minimum low pulse at SS rose from 138.26 to 158.60 ps, set by the estimator's hold gate on a
  100 ps clock slew; the top keeps a margin of 257.90 ps (integration notes, section Clock pin minimum pulse
  width).
- The bin RAM clocks of windows 1 to 3 lead their loop registers by 52.8 to 61.5 ps at SS (tap steps), and the
  write data of windows 0 and 7 holds 9.2 and 11.6 ps at FF, below change V3's goal of 14 ps at the tree stage,
  since routing and the last stage's swaps moved the registers' clocks.
- The last stage times both corners in one session, so its port budgets' reference register is the one nearest
  the mean at both corners; on the input ports it reads hold at FF 1.2 ps worse than sign-off (5.4 against
  6.7 ps), which costs delay cells, not margin.
- Clock to output is up to 55.6 ps longer at SS than in release 1.6 (``scan_out[12]``), and input setup up to
  56.3 ps (``s_axis_tuser[3]``); the top times its port paths again.
- The sweep of short resets runs with ``m_axis_tready`` high; a record held in the buffer across a short reset
  is covered by one stall pattern only. The power-up case shows only from a start that is not all zeros, so in
  the sign-off bench it is checked by the netlist runs from random starts and by the four-state runs, not by
  the RTL run.
- The mutant survivors (14, 20, 22, 91), the RAM models' read data while gated, the 50 DRC windows of 247 and
  the bench checks that rest on random numbers stand as in release 1.6.

Release 1.6
-----------

Release 1.6 is a respin of the 1.2 GHz grade at 833 ps, for views that the top can keep:

- The port buffers are held at their pins, fixed after placement. In release 1.5, 52 of the 83 output buffers
  moved 10 to 37 um inside the east edge during the clock-tree stage's repair.
- The accumulate loop's clock arrivals are planned again, so that hold repair needs no delay cell on the loop.
  In release 1.5 such cells stood on the worst loop path of five windows (57 to 90 ps).
- The flow reads hold as sign-off reads it. In release 1.5 the flow's own extraction read hold at SS up to 3 ps
  better than sign-off on the paths into the estimator's held sums (run 26).
- The clock pin's minimum pulse width is explained in the Lamoille-PDAF integration notes (section Clock pin
  minimum pulse width).
- The README is short, and the story of each release is kept here.

Release 1.6 is commit fa88ea0. Its record run is run 33 and its release run is run
34, and the README's table of targets holds its figures. The targets below are new or changed
for release 1.6, and release 1.5's other targets stand unchanged.

.. list-table:: Targets new or changed in release 1.6
   :header-rows: 1
   :widths: 30 25 20 25

   * - Target
     - Required
     - Release 1.6
     - Release 1.5 (run 27)
   * - Power, sustained workload at 1.2 GHz (estimate)
     - at most 53.5 mW for this release (goal 57.0 mW)
     - 52.5 mW
     - 52.5 mW
   * - Port buffers
     - within 5 um of their pins
     - worst 4.60 um
     - 52 of the 83 output buffers 10 to 37 um inside the east edge
   * - Delay cells of hold repair on the accumulate loop
     - none
     - none in the eight windows
     - on the worst loop path of five windows, 57 to 90 ps
   * - Delay cells of hold repair
     - at most 1,000 in all
     - 542 (213 on scan shift paths)
     - 1,256 (241 on scan shift paths)
   * - Flow and sign-off hold
     - within 1 ps on the worst 100 paths
     - 0.09 ps at SS, 0.78 ps at FF (run 33)
     - the flow up to 3 ps better at SS (run 26)

Known issues
~~~~~~~~~~~~

These issues of release 1.5 are settled on release 1.6's layout, each by its figure.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Issue
     - Release 1.5
     - Release 1.6
   * - Rows of the project's own in ``signoff/pending``
     - three (``limits_cells``, ``bench_ram_write_pin``, ``bench_ram_stale_data``)
     - four: the three of release 1.5 and ``views_pin_capacitance``
   * - Mutants of the sign-off draw that no port shows
     - four (20, 22, 91 and 14)
     - the same four
   * - Compare points of the sign-off command's RTL check that rest on random cycles
     - 271 of 37,604
     - 270 of 37,604
   * - Clock pin's minimum low pulse at SS, largest over the input slew
     - 170.71 ps
     - 138.26 ps
   * - DRC windows run, of the die's 247
     - 50
     - 50
   * - ECO targets run on the release's layout
     - not run on release 1.5's
     - not run on release 1.6's either; no patch is pending

Release 1.6 also has these weaknesses of its own:

- Three input pins of every Liberty view differ from release 1.4's by more than 0.3 fF or 10%
  (``signoff/pending``, row ``views_pin_capacitance``). Two are lower, where release 1.4's buffer or route
  was the longer one, and ``s_axis_tdata[41]`` is 0.36 fF higher, its buffer legalized 4.6 um from the pin.
- Setup at SS is +12.1 ps (release 1.5: +26.2 ps), on the estimator's products, whose scanned bank's gated
  branch arrives 30 ps after the products' registers.
- The gated branches stand up to 16 ps from the free tree on the routed layout, and the last stage took 112
  leaf buffers to RVT (26 in release 1.5) to hold the spread at 29.0 ps, inside the tree's 30 ps.
- Window 1's bin RAM clocks lead its loop registers by 44.9 ps at SS, since the taps come in steps of one tree
  level and the next later tap missed the write data's 14 ps goal.
- The flow's last stage times both corners in one session, which takes one reference pin for the port budgets
  at both; on an input port's register it reads hold up to 3.3 ps worse at FF than sign-off (run 32). That
  costs delay cells, not margin; ``make hold-correlation`` times one corner a session.
- Clock to output is up to 45.9 ps longer at SS than in release 1.4 (``m_axis_tdata[29]``: a later leaf and an
  RVT register).
- Eleven register clock gates kept the tree builder's master, LVT or SLVT, because no other master held the
  clock slew and the SS arrival; they are not held against resizing.

The plan of release 1.6 leaves these as described under release 1.5: the paired proof of an ECO's final
netlist, the RAM models' read data while their clock is gated, the clocks of the own checks that simulate, and
the bench checks whose data comes from the simulator's random numbers.

Release 1.5
-----------

Release 1.5 is the power and area recovery of the 1.2 GHz grade. The func clock stays 833 ps at SS (0.63 V,
100 C), with the function, records, latency, outline, pins and M7 bands of release 1.4 (the Lamoille-PDAF
specification, section Power and area recovery). A census of release 1.4's layout and record run (run 25)
came first, and each change has its cause in it:

- The gain RAM is read only when a sample's cell differs from the last read's (R1). On the workload, 3,072 of
  its 4,288 accesses held a word that the holding register already had.
- A bin RAM write of a sum that the next update of the same bin rewrites is dropped (R2), because 7,680 of
  24,672 sum writes were never read.
- The windows' settings copy is removed, the windows match against the active set (R3), and the forward
  register and the frame-result set are clocked only when they load (R4, R5). That saves 456 flops and leaves
  1,738 flops on the free clock where there were 3,021.
- The flow orders each scan chain by clock leaf once the tree is built (F1). The shift paths took 2,243 delay
  cells of hold repair, since the chains crossed leaves on 5,842 links, and now take 241.
- The flow's implementation mode no longer times ``scan_en`` at the func clock (F2), which took setup repair
  from 3,943 cells to 1,072 and 2,294 SLVT cells off the ``scan_en`` tree.

Release 1.5 is commit 05b5744. Its record run (run 27) gave SIGNOFF PASS with every goal (power at most 57.0
mW, placed cells at most 54,000, cell area at most 8,600 um2) and passed all ten own checks. ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of it rebuilt the design from committed files in about 40 minutes,
gave SIGNOFF PASS with the release bars and passed all ten own checks (run 28), and its routed DEF is
byte-identical to the record run's. It is signed off on every check of the sign-off command at 833 ps, with
the four goals of the locked limits (throughput, lost samples, latency and die area) and the project's goals on
drop (1%), power (57.0 mW), period (at most 0.8334 ns), placed cells (54,000) and cell area (8,600 um2). Later
commits change only documents, run records and the Makefile's table of releases, by which ``make
release-1.5-views`` rebuilds release 1.5 from its commit in ``build/release_1.5`` and checks its routed DEF's
SHA-256 (e8ccaf6a6280...). It did so after the declaration, byte for byte (run 28's record). Release 1.5 left
open the three pending rows of the project's own and the weaknesses listed below.

The hand-off views of release 1.5 come from ``make views`` (in ``build/lamoille_pdaf/views/``) and are
described in the Lamoille-PDAF integration notes, with the pin, band, power, clock, port budget, reset and scan
rules for the top and what changed from release 1.4. ``make compare-views`` set them beside release 1.4's
(the integration notes, section Changes from release 1.4). The outline, pins, pin order, supply pins, M7 bands
and constraints are the same, and the Liberty arcs, scan chains, netlist and power changed.

Targets and results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the record run of release 1.5 (run 27, ``make signoff SIGNOFF_ARGS=--record``, recorded in
``runs/``) unless the run column names another, and release 1.4's (runs 22 and 24) are beside them. The RAM
paths rest on a typical-only timing view and the macro power on Liberty plus the specification's 2 mW per
SRAM, so those figures are estimates, as the sign-off command notes.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 16 12 14

   * - Target
     - Required
     - Release 1.5
     - Release 1.4
     - Run
     - Status
   * - Function
     - release 1.4's, on the locked bench
     - every bench run passes, records and latency as release 1.4
     -
     - 27
     - met
   * - Clock, func mode
     - 1.2 GHz (833 ps, goal at most 0.8334 ns), locked limit 1.0 ns
     - 833 ps
     - 833 ps
     - 27
     - met
   * - Power, sustained workload (test=workload, TT)
     - at most 57.0 mW (goal, 60 mW up to release 1.4)
     - 52.5 mW at 1.2 GHz (RAMs 39.7 mW)
     - 59.4 mW (RAMs 44.7 mW)
     - 27
     - met, estimate
   * - Placed cells
     - at most 54,000 (goal), about 52,000 estimated
     - 51,537 at LANES = 32
     - 56,405
     - 27
     - met
   * - Cell area
     - at most 8,600 um2 (goal)
     - 8,361.4 um2
     - 8,838.0 um2
     - 27
     - met
   * - Utilization at the floorplan
     - at most 0.525, and 0.52 within 0.01
     - 0.518
     - 0.529
     - 27, floorplan check
     - met
   * - Delay cells of hold repair
     - counted before and after
     - 1,256 (241 on scan shift paths)
     - 2,781 (2,243)
     - 25, 27, cell census
     - counted
   * - Setup at SS 0.63 V 100 C, func mode
     - slack at least 0 in every group, no exception added
     - +26.2 ps, accumulate loop +34.4 ps
     - +15.4 ps, +28.6 ps
     - 27
     - met
   * - Hold, every corner, both modes
     - at least 0 at FF, with 6 ps kept for flat timing
     - +8.0 ps (FF), +7.0 ps (SS)
     - +7.0 ps (FF), +19.1 ps (SS)
     - 27
     - met
   * - Scan shift
     - 100 MHz, 16 chains
     - +5.70 ns setup at SS, 16 chains of 756 and 757 flops, flushed
     - +5.68 ns, 784 and 785
     - 27
     - met
   * - Enable and stall nets, no exception
     - met at SS and FF in both modes
     - +157.4 ps setup (SS), +16.5 ps hold (FF)
     - +142.7 ps, +21.9 ps
     - 27, enable and stall report
     - met
   * - Clock insertion delay and skew
     - skew within the tree's 30 ps target in the clock report
     - SS 233.9 ps, skew 27.9 ps, FF 146.7 ps, skew 20.8 ps
     - SS 237.4 ps, 27.4 ps, FF 148.6 ps, 19.7 ps
     - 27, clock report
     - met
   * - Clock gating
     - register banks and RAM clock pins gated
     - 10,365 of 12,103 flops (85.6%) and 17 of 17 RAM clock pins behind 55 gates, no gate enabled without
       work, no access with its gate closed
     - 9,529 of 12,550 flops (75.9%), 46 gates
     - 27, clock-gating and gate-activity checks
     - met
   * - Synchronous reset
     - no asynchronous set or reset
     - 0 flops with an asynchronous set or reset
     - 0
     - 27, clock-gating check
     - met
   * - Uncertainty and OCV
     - 30 ps setup, 8 ps hold, 5% (10% on the RAMs)
     - in the SDC, checked by ``sdc``
     - the same
     - 27
     - met
   * - Port budgets
     - inputs 450 ps, outputs and ``m_axis_tready`` 550 ps outside the block
     - in the SDC (353 and 253 ps inside), port skew 19.0 ps
     - the same, 12.4 ps
     - 27
     - met
   * - Throughput
     - at least 4.0 pixels per cycle
     - 4.0
     - 4.0
     - 27, bench test=workload
     - met
   * - Lost samples
     - 0
     - 0, bin RAM words included
     - 0
     - 27, bench, every run
     - met
   * - Latency, end of frame to last record
     - at most 800 cycles
     - 646
     - 646
     - 27, bench test=workload
     - met
   * - Outline
     - 3:2 at 52% starting utilization, die at most 21,830 um2
     - die 180.468 x 120.96 um (21,829.4 um2), as release 1.4, 54.5% final
     - the same, 56.8% final
     - 27, views comparison
     - met
   * - SLVT share
     - at most 25% of cells
     - 11.1% (5,741 cells)
     - 13.3%
     - 27
     - met
   * - Pins
     - inputs west, outputs east, as release 1.4
     - every pin as in release 1.4
     -
     - views comparison
     - met
   * - Routing layers
     - M1 to M7
     - signal M2 to M7, supply M1 to M7
     - the same
     - 27
     - met
   * - M7 reservation
     - at least 1/3 of the tracks
     - 36.0% in the same four bands, no block metal in them, none in the abstract LEF
     - the same
     - 27, floorplan and abstract checks, views comparison
     - met
   * - Static IR drop
     - within 1% for the block (3% per rail in all)
     - 0.60% (VSS, 4.2 mV)
     - 0.66%
     - 27
     - met, estimate
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC and LVS pass
     - the same
     - 27
     - met
   * - Coverage
     - 90% of lines and branches
     - 100%, 98.4%
     - 100%, 98.4%
     - 27
     - met, see below
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 90%, 95%
     - 90%, 95%
     - 27
     - met, see below
   * - Equivalence, final netlist against the RTL
     - the project's own proof in full
     - EQUIVALENT in 17 s
     - EQUIVALENT in 19 s
     - 27
     - met

Power fell by 6.84 mW against the plan's 6.5 mW. The bin RAMs' clocks took 3.54 mW of it, the gain RAM's 1.42
mW, the windows 1.02 mW, the readout 0.45 mW and the clock tree 0.47 mW (run 27's record, with the tables of
power by unit and class and of cells by class). The clock report gives the late mean insertion delay and the
spread of the late arrivals over all registers. The sign-off command's ``clock_skew_ns`` is 25.3 ps, and its
``clocks`` check passes. The 833 ps budget of the final layout, group by group, is in run 27's final budget
(every group +20.8 ps or more, the accumulate loop +34.4 ps).

Three of the four branches that no run takes are the hold arms of the configuration sets' load conditions
(``else`` of ``if (write)`` and of ``if (start_frame)``), which their clock gates leave unreachable. They are
kept so that the gates save power and decide nothing. The fourth, in the scaler, was open in release 1.0. The
mutant survivors are described under the weaknesses below.

The flow's last stage swapped 26 leaf clock buffers to RVT to hold the clock spread, and repaired hold on 34
endpoints with 17 delay cells on release 1.5's routed layout. DRC runs on 50 of the die's 247 windows, as the
sign-off command draws them.

Weaknesses of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- Delay cells of hold repair now stand on the accumulate loop's worst path in five windows (57 to 90 ps),
  where release 1.4 had none. The forward register's new clock gate (R4) and the last stage's leaf swap put
  the sums' short paths between gated branches of the tree. The loop still meets by +34.4 ps, more than
  release 1.4's +28.6 ps, but the specification's earlier claim that no delay cell stands in a loop path no
  longer holds.
- 52 of the 83 output buffers stand 10 to 37 um inside the east edge (release 1.4: all within 5 um of their
  pins). They were at their pins after placement and moved during the clock-tree stage's repair, so the
  output pins' capacitance in the Liberty views rose to up to 5.3 fF and the clock-to-output arcs changed.
  Every output path meets (+68.1 ps), and the integration notes tell the top. Holding the port buffers in
  place through repair was left for a later layout.
- The flow's own extraction read hold at SS up to 3 ps better than sign-off on the paths into the estimator's
  held sums (run 26), so its last stage repairs hold to 9 ps to keep 6 ps in sign-off.
- Mutants of the sign-off draw that no port shows are 20 and 22 (the estimator's stall condition stuck
  inactive and its bank gate stuck open, behind ``a_bank_gate_work`` and ``a_hold_gate_work``), 91 (the
  front-end enable stuck on, behind ``a_control_gate_work``) and 14 (a bin RAM's write enable pin tied high
  behind its gated clock). They are release 1.4's survivors 20, 23, 91 and 14, numbered anew by the draw. The
  clock-gate activity check finds a bank gate held open and a bin RAM's write enable pin tied high.
- The sign-off command's RTL check proves the final netlist on all but 271 of its 37,604 compare points (the
  normalizer's product registers, which synthesis builds anew for the clock). Those rest on 20,000 random
  cycles, and the check passed with that note. The project's own proof of the final netlist against the RTL is
  complete (EQUIVALENT in 17 s).
- The project's proof of an ECO's final netlist takes hints from a synthesis of the RTL under proof. A netlist
  that its RTL no longer matches is refuted by a paired proof, register by register against that synthesis's
  reading of the RTL, which takes the synthesis's register record on trust, so the paired proof serves only to
  refute. The free-register proof still ends with no answer on that input (run 23).
- The RAM models keep their read data while their clock is gated, where the kit promises nothing, and the
  bench alone can't see a design that uses stale RAM data. The ``ram-x`` check runs every bench run with the
  data unknown after each cycle without a read, and its -bad target shows that it finds such a design.
- The own checks that simulate run at clocks of their own (the clock-gate activity and ``ram-x`` checks at the
  bench's default of 1.0 ns). They judge function, enables and unknown values, not timing. The sign-off
  command runs every bench run, the workload for power included, at 833 ps.
- Bench checks whose data comes from the simulator's random numbers can give different verdicts in different
  simulators. Only the stall sweep's data has been made independent of them.
- The ECO targets (``eco-src`` to ``eco-footprint``) stay the block's method for a later ECO on the layout
  that this tree builds, with ``eco/signoff.toml`` as the template of its sign-off configuration. With no
  patch in ``eco/``, ``make eco-src`` fails, and the ECO targets have not been run on release 1.5's layout.

``signoff/pending`` holds three rows of the project's own. ``limits_cells`` stands because the locked planned
size of 104,000 cells is twice the requirements' estimate of about 52,000, so the configuration tightens the
size bar to 1.5 times 52,000. ``bench_ram_write_pin`` and ``bench_ram_stale_data`` are two misses that the
locked bench can't show since the RAM clocks are gated (a write enable pin tied high behind its gate, and a
design that uses stale RAM data), and an own check finds each instead (clock-gate activity and ``ram-x``).

Earlier releases
----------------

Every earlier release stays buildable from its commit, and a clean clone of any of them rebuilds its routed
DEF byte for byte. ``make release-1.4-views``, ``release-1.3-views``, ``release-1.2-views``,
``release-1.1-views`` or ``release-1.0-views`` does so in ``build/release_1.4`` and so on, and checks the
SHA-256 of the routed DEF of releases 1.4, 1.3 and 1.2. ``make release-1.5-views`` and ``make
release-1.6-views`` do the same for releases 1.5 (e8ccaf6a6280..., rebuilt again while release 1.6 was made)
and 1.6 (147fa415b469..., the record and release runs' DEF).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Clock
     - Power
     - Signed off in
     - Layout
   * - 1.6, views that the top can keep
     - fa88ea0
     - 833 ps
     - 52.5 mW
     - runs 33, 34
     - ``make views``
   * - 1.5, power and area recovery of the 1.2 GHz grade
     - 05b5744
     - 833 ps
     - 52.5 mW
     - runs 27, 28
     - ``make views``
   * - 1.4, the 1.2 GHz grade
     - bc77606
     - 833 ps
     - 59.4 mW
     - runs 22, 24
     - ``make views``
   * - 1.3, search-edge flag on curves that are not flat
     - 596888f
     - 909 ps
     - 55.7 mW
     - runs 17, 18
     - ECO on release 1.2's layout (``make eco-views`` in that commit)
   * - 1.2, the 1.1 GHz speed grade
     - 353f497
     - 909 ps
     - 55.7 mW
     - runs 14, 15
     - ``make views``
   * - 1.1, the power release
     - 810073b
     - 1000 ps
     - 52.4 mW
     - runs 11, 12
     - ``make views``
   * - 1.0
     - 387e5d2
     - 1000 ps
     - 78.6 mW
     - runs 09, 10
     - ``make views``

Release 1.5 (run 28), release 1.4 (run 24), release 1.3 (run 18), release 1.2 (run 15), release 1.1 (run 12)
and release 1.0 (run 10) are signed off, each with SIGNOFF PASS under the release bars in a clean clone and
every own check passing on the same layout.

``make release-1.3-equiv`` runs the project's proof of release 1.3's ECO final netlist against its RTL on that
rebuild (EQUIVALENT in 21 s), and ``make release-1.3-equiv-bad`` runs release 1.2's synthesized netlist
against release 1.3's RTL, which must be refuted (NOT-EQUIVALENT at the search-edge flag's register in 6 s).

Make targets
------------

The test command is ``bash .ci/run``. It runs the sign-off command on the function checks (lock, design,
bench, coverage and mutants), the flow through placement with its checks of constraints, macros and supplies,
the equivalence check of the placed netlist against the RTL, the early sign-off on the placed DEF, the
floorplan check, the clock-gate activity check, the bench with RAM read data unknown after each cycle without
a read, and the failing inputs of these checks, and ends with a line of passed and failed steps. It takes about
20 minutes on 15 cores. Each stage is rerun only when the content of its inputs changes, and build results go to
``build/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make``
     - synthesis, floorplan, placement and the floorplan check
   * - ``make views``
     - everything to the routed GDS and the hand-off views in ``build/lamoille_pdaf/views/``: GDS, abstract LEF,
       netlist, Liberty for func at SS, TT and FF and for shift at SS and FF, SPEF for SS, TT and FF, SDC for
       func and shift, the pin order, the scan chain order and ``MANIFEST.txt``
   * - ``make signoff``
     - ``make views``, the whole sign-off run, and the project's own checks on the same layout: floorplan and
       scan targets with the SLVT share, the abstract's M7 bands, the enable and stall report in both modes,
       the clock report, clock gating of flops and RAM clock pins and asynchronous resets, the four-state reset
       simulation, the clock-gate activity, the bench with RAM read data unknown after each cycle without a
       read, the scan flush and the equivalence check of the final netlist against the RTL. It fails, with one
       line naming each failure, unless the verdict is SIGNOFF PASS and every own check passed.
       ``SIGNOFF_ARGS`` passes options such as ``--release`` or ``--record``, and ``SIGNOFF_LAYOUT=eco`` signs
       off a pending ECO's layout with its own configuration (``signoff/lamoille_pdaf_eco.toml``, written from
       ``eco/signoff.toml``) and adds the footprint check
   * - ``make eco-views``
     - a pending ECO: ``eco-src`` (the patches in ``eco/`` on a copy of the RTL and bench), ``eco-netlist``
       (the layout's synthesized and final netlists patched, with a diff of each), ``eco-layout`` (the routed
       database takes the patched netlist, then the flow's ECO stage and the clock report), ``eco-gds`` and the
       views in ``build/eco/lamoille_pdaf/views/``. ``make eco-footprint`` judges its footprint against the
       routed DEF by name
   * - ``make signoff-bad``
     - the same target on a copy of the configuration with a 400 ps clock, which must fail
   * - ``make closure-paths``
     - the worst paths by group from the last sign-off run's timing
   * - ``make path-budget``
     - the worst setup path of each group split into clock, clock to output, logic, wire, setup, uncertainty,
       port delay, derates and hold-repair cells, at global route (``BUDGET_STAGE=final`` for the routed
       layout)
   * - ``make release-1.4-views`` (and ``1.3``, ``1.2``, ``1.1``, ``1.0``), ``make compare-views``
     - rebuild a release from its commit in ``build/release_1.4`` and so on, and write the comparison of this
       layout's views, netlist, parasitics, constraints, clock and power with release 1.4 as rebuilt to
       ``doc/views_1.4_1.5.rst`` (``COMPARE_RELEASE=1.3`` and so on for the others)
   * - ``make cell-census``, ``flop-census``, ``ram-census``
     - the census of a layout and its workload run: cells by class with the delay cells of hold repair by
       endpoint, SLVT cells by slack and scan links by clock leaf (``CENSUS_BUILD`` for another build folder),
       flops on the free clock and behind gates with their change share (``CENSUS_SIGNOFF``,
       ``CENSUS_NETLIST``), and RAM accesses against the accesses whose data is used. Each has a ``-bad``
       target
   * - ``make release-1.3-equiv``, ``make release-1.3-equiv-bad``
     - the project's proof on release 1.3 as rebuilt: its ECO final netlist against its RTL, and release 1.2's
       synthesized netlist against it, which must be refuted
   * - ``make readme-picture``
     - the README's picture of the routed layout
   * - ``make equiv``, ``scan-flush``, ``xcheck``, ``check-place``, ``check-abstract``, ``enable-stall``,
       ``clock-gating``, ``gate-activity``, ``ram-x``, ``eco-footprint``
     - one check each. Every one has a ``-bad`` target that plants a deliberate fault and must see it fail
