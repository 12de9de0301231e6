# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.1 GHz (releases 1.2 and 1.3; releases 1.0 and 1.1 at 1.0
GHz). It takes four 12-bit RAW pixels a cycle on an AXI4-Stream input, picks out the left- and right-masked
pixels, normalizes them by a gain grid and accumulates them into eight focus windows, each backed by its own
128x64 register-file macro. After each frame it correlates the left and right profiles of both exposures over
two arrays of 32 lanes (shifts of -16 to +15 bins), blends the two curves, fits the minimum to 1/64 bin and
sends one 64-bit record per window to the statistics DMA.

![Routed layout](doc/images/routed.png)

The routed design of release 1.3 (the ECO's layout of run 17, die 180.5 x 121.0 um), which keeps every cell
of release 1.2 in its place and adds one: the gain RAM on the west edge, the eight bin RAMs in face-to-face pairs against the north and south edges, the
front end and the windows' accumulators between them, and the lane arrays, estimator and record output to the
east.

## Release 1.3

Release 1.3 changes one rule of the record, as an ECO on the routed layout of release 1.2: the search-edge
flag (record bit 4) is set when the minimum is at lane 0 or `LANES - 1` **and the curve is not flat**. Up to
release 1.2 a flat curve, and so every empty window, set it too. Nothing else changes: fields, latency, flow
control, outline, pins, M7 bands and clock are those of release 1.2 (the Lamoille-PDAF specification, section
ECO; the Lamoille-PDAF interface specification, sections Estimation and Records).

The design of release 1.2 stays frozen in this tree, and `make` rebuilds its routed DEF byte for byte (its
SHA-256 is checked). The RTL and bench changes are patches in `eco/` that `make` applies to a copy. A script
patches release 1.2's synthesized and final netlists (one AND gate before the flag register's data gate),
release 1.2's routed database takes the patched netlist with one cell added in a free site and three nets
routed again, and the flow's ECO stage found nothing to repair. The ECO has a sign-off configuration of its
own (`signoff/lamoille_pdaf_eco.toml`) with the same locked limits and goals, a frozen table against release
1.2's routed DEF, and goals on the ECO's footprint.

Release 1.3 is commit 596888f. `make signoff SIGNOFF_ARGS=--release` in a clean clone of it rebuilt
release 1.2 (its routed DEF byte for byte) and the ECO from committed files in 40 minutes, gave SIGNOFF PASS
with the release bars (30 checks passed, the record matched), and passed all eleven own checks (run 18); the
ECO's routed DEF is byte-identical to the record run's. Signed off: every check of the sign-off command on the
ECO layout at 909 ps, with the frozen check (one cell added, none removed, resized or moved, three nets
rerouted) and the goals of release 1.2. Later commits change only documents, run records and the target that
draws the README's picture. Left open: the three pending rows of the project's own and the weaknesses listed
under Status.

Earlier releases stay buildable: release 1.2 (the 1.1 GHz speed grade, 55.7 mW) is what `make views` builds
here, and is commit 353f497, signed off in runs 14 and 15; release 1.1 (the power release, 1.0 GHz, 52.4 mW)
is commit 810073b, signed off in runs 11 and 12; release 1.0 is commit 387e5d2, signed off in runs 09 and 10.
A clean clone of any of them rebuilds its routed DEF byte for byte, and `make release-1.2-views`,
`release-1.1-views` or `release-1.0-views` does so in `build/release_1.2`, `build/release_1.1` or
`build/release_1.0`. `make signoff SIGNOFF_LAYOUT=frozen` signs off release 1.2's layout as built here.

The hand-off views of release 1.3 come from `make eco-views` (in `build/eco/lamoille_pdaf/views/`) and are
described, with the pin, band, power, clock, port budget, reset and scan rules for the top and what changed
from release 1.2, in the Lamoille-PDAF integration notes in `doc/`.

## Targets and results

Figures come from the record run of release 1.3 (run 17, `make signoff SIGNOFF_ARGS=--record` on the ECO's
layout, recorded in `runs/`) unless the run column names another; release 1.2's (run 14) are beside them.

| Target | Required | Release 1.3 | Release 1.2 | Run | Status |
|---|---|---|---|---|---|
| Function | the search-edge flag only on curves that are not flat | bench with the rule and its directed cases, 12 of 12 runs | flat curves set it (5 runs fail on the new bench) | 16, 17 | met |
| ECO footprint | the cells that the rule needs and no other change | 1 cell added (AND2x2), 0 removed, resized or moved, 3 nets rerouted; power grid and M7 bands unchanged | | 17, frozen check and footprint | met |
| Clock, func mode | 1.1 GHz (909 ps, goal at most 0.9091 ns); locked limit 1.0 ns | 909 ps | 909 ps | 17 | met |
| Setup at SS 0.63 V 100 C, func mode | slack >= 0 | +34.3 ps | +34.3 ps; accumulate loop +39.2 ps | 17 | met |
| Hold, every corner, both modes | >= 0 at FF, with 6 ps kept for flat timing | +7.0 ps (FF) | +7.0 ps; RAM inputs +8.5 ps | 17 | met |
| Power, sustained workload (test=workload, TT) | <= 60 mW | 55.7 mW at 1.1 GHz (RAMs 42.6 mW) | 55.7 mW | 17 | met, estimate |
| Scan shift | 100 MHz, 16 chains | +5.65 ns setup at SS; 16 chains of 779 and 780 flops, flushed | the same | 17 | met |
| Enable and stall nets, no exception | met at SS and FF in both modes | +194.0 ps setup (SS), +15.1 ps hold (FF) | +194.1 ps, +15.1 ps | 17, enable and stall report | met |
| Clock insertion delay and skew | skew within the tree's 30 ps target in the clock report | SS 237.1 ps, skew 27.7 ps; FF 147.4 ps, skew 20.2 ps | the same | 17, clock report | met |
| Clock gating | register banks and RAM clock pins gated | 9,529 of 12,477 flops (76.4%) and 17 of 17 RAM clock pins behind 46 gates; no gate enabled without work, no access with its gate closed | the same | 17, clock-gating and gate-activity checks | met |
| Synchronous reset | no asynchronous set or reset | 0 flops with an asynchronous set or reset | 0 | 17, clock-gating check | met |
| Uncertainty and OCV | 30 ps setup, 8 ps hold, 5% (10% on the RAMs) | in the SDC, checked by `sdc` | the same | 17 | met |
| Port budgets | inputs 450 ps, outputs and m_axis_tready 550 ps outside the block | in the SDC (429 and 329 ps inside); port skew 16.3 ps | the same | 17 | met |
| Throughput | >= 4.0 pixels per cycle | 4.0 | 4.0 | 17, bench test=workload | met |
| Lost samples | 0 | 0, bin RAM words included | 0 | 17, bench, every run | met |
| Latency, end of frame to last record | <= 800 cycles | 645 | 645 | 17, bench test=workload | met |
| Cells | about 52,000 placed | 52,072 at LANES = 32 | 52,071 | 17 | met |
| Outline | 3:2 at 52% starting utilization, die at most 21,830 um2 | die 180.468 x 120.96 um (21,829.4 um2), frozen; 55.2% final | the same | 17 | met, frozen |
| SLVT share | <= 25% of cells | 10.9% | 10.9% | 17 | met |
| Pins | inputs west, outputs east, as release 1.1 | every pin as in release 1.2 | | 17, frozen check and views comparison | met |
| Routing layers | M1 to M7 | signal M2 to M7, supply M1 to M7 | the same | 17 | met |
| M7 reservation | >= 1/3 of the tracks | 36.0% in the same four bands, no block metal in them, none in the abstract LEF | the same | 17, floorplan, abstract and footprint checks | met |
| Static IR drop | <= 3% per rail (1% kept for the block) | 0.63% (VSS) | 0.63% | 17 | met, estimate |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same | 17 | met |
| Coverage | 90% of lines and branches | 100%, 98.4% | 100%, 98.4% | 17 | met, see note |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95%; 8 of 8 mutants of the changed line killed | 90%, 95% | 16, 17 | met, see note |

The ECO's three rerouted nets lie in the estimator, away from the accumulate loop and the RAM inputs, whose
figures of release 1.2 stand; the power rose by 15 nW, and the cell area by the AND gate's 0.087 um2.
The clock report gives the late mean insertion delay and the spread of the late arrivals over all registers;
the sign-off command's `clock_skew_ns` is 25.9 ps, and its `clocks` check passes. The power of release 1.2 is
that of the same workload at 1.1 GHz: 37.7 mW of instance power (34.4 mW at 1.0 GHz) and the nine SRAMs'
fixed 18 mW. Per group, the 909 ps budget of the final layout is in `runs/14_budget_final.rst`, and the
budget that planned the speed grade, from the first run at 909 ps, in `runs/13_budget_global_route.rst`.

Coverage: three of the four branches that no run takes are the hold arms of the configuration sets' load
conditions (`else` of `if (write)` and of `if (start_frame)`), which their clock gates leave unreachable. They
are kept so that the gates save power and decide nothing; the fourth, in the scaler, was open in release
1.0.

Mutants: the survivors are those of release 1.1 (14, 19, 22, 91), described under Status.

## Status

The RTL changed after the freeze for release 1.1, with the release 1.0 power report as the reason, and for
release 1.3, with the failing bench of run 16 as the reason (specification, section RTL freeze); release 1.2
changed none. Release 1.3's change is a patch of the frozen RTL, carried into release 1.2's netlists and
routed layout by ECO. The die outline of 180.468 x 120.96 um (21,829.4 um2) is held by a goal of the locked
limits, and the core size and pins by the flow's settings.

Signed off: release 1.3 (run 18), release 1.2 (run 15), release 1.1 (run 12) and release 1.0 (run 10), each
with SIGNOFF PASS under the release bars in a clean clone and every own check passing on the same layout. The
RAM paths rest on a typical-only timing view and the macro power on Liberty plus the specification's 2 mW per
SRAM, so those figures are estimates, as the sign-off command notes.

Open: `signoff/pending` holds three rows of the project's own. `limits_cells`: the locked planned size of
104,000 cells is twice the requirements' estimate of about 52,000, so the configuration tightens the size
bar to 1.5 times 52,000. `bench_ram_write_pin` and `bench_ram_stale_data`: two misses that the locked bench
of release 1.2 can't show since the RAM clocks are gated (a write enable pin tied high behind its gate, and
a design that uses stale RAM data), each found by an own check instead (clock-gate activity and `ram-x`).

Known weaknesses:

- The project's equivalence check proves the ECO's patched synthesized netlist equal to the RTL of release
  1.3 in full (46 s), but the proof of the ECO's final netlist against the RTL ended with no answer after 15
  minutes (no relation between the registers found; with the reset named, the same after 13 minutes). The
  sign-off command's equivalence check proves the final netlist equal to the patched synthesized one, so the
  chain is closed by proof, and its RTL check passed on the final netlist. Release 1.2's final netlist had
  proved against its RTL in 21 s.
- Release 1.2's synthesized netlist against the RTL of release 1.3, the input that must not pass, ended with
  no answer after 14 minutes rather than with a counterexample; `make eco-netlist-synth-bad` holds it to no
  pass, and is left out of continuous integration for its time. The bench shows the difference in five runs.
- Mutants of the sign-off draw that no port shows: 19 and 22 (the estimator's stall condition stuck inactive
  and its bank gate stuck open, behind `a_bank_gate_work` and `a_hold_gate_work`), 91 (the front-end enable
  stuck on, behind `a_control_gate_work`), and 14 (a bin RAM's write enable pin tied high behind its gated
  clock, found by the clock-gate activity check). The clock-gate activity check finds a bank gate held open.
  The draw has no mutant of the ECO's changed line; eight made by hand are killed (run 16).
- The RAM models keep their read data while their clock is gated, where the kit promises nothing; the bench
  alone can't see a design that uses stale RAM data. The `ram-x` check runs every bench run with the data
  unknown after each cycle without a read, and its -bad target shows that it finds such a design.
- The sign-off command's RTL check proves the final netlist on all but 295 of its compare points (the
  normalizer's product registers, which synthesis built anew for 909 ps in release 1.2); those rest on 20,000
  random cycles, and the check passed with that note.
- One window's worst loop path (window 0) still holds a delay cell of hold repair (51.6 ps) on the write
  data of a sum bit whose short path met the hold margin when the registers were padded; the loop keeps
  +50 ps there on the flow's extraction (release 1.2, unchanged by the ECO).
- Hold at FF is +7.0 ps, 1 ps above the 6 ps kept for flat timing at the top.
- The own checks that simulate run at clocks of their own (the clock-gate activity and `ram-x` checks at the
  bench's default of 1.0 ns); they judge function, enables and unknown values, not timing. The sign-off
  command runs every bench run, the workload for power included, at 909 ps.
- Bench checks whose data comes from the simulator's random numbers can give different verdicts in
  different simulators. Only the stall sweep's data has been made independent of them.
- The footprint script checks the cells that the ECO added, the power grid and the M7 bands; the placement
  of every other cell, the tree, the pins and the outline are judged by the sign-off command's frozen check,
  and the script only reports them.

DRC runs on 50 of the die's 247 windows, as the sign-off command draws them. The ECO stage's repair branches
have never run on this design, because the routed design met setup and the hold margin, in release 1.2 and
after the ECO.

## Building and testing

The test command is

    bash .ci/run

It runs the sign-off command on the function checks of release 1.2's frozen design (lock, design, bench,
coverage) and of the ECO of release 1.3 (the same and mutants, on the patched copy), the flow through
placement with its checks of constraints, macros and supplies, the equivalence check of the placed netlist
against the RTL, the ECO's patch of the synthesized netlist with its proof against the patched RTL, the early
sign-off on the placed DEF, the floorplan check, the clock-gate activity check, the bench with RAM read data
unknown after each cycle without a read, and the failing inputs of these checks, and ends with a line of
passed and failed steps. It takes about 20 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement and the floorplan check |
| `make views` | release 1.2's layout, everything to the routed GDS and the hand-off views in `build/lamoille_pdaf/views/`: GDS, abstract LEF, netlist, Liberty for func at SS, TT and FF and for shift at SS and FF, SPEF for SS, TT and FF, SDC for func and shift, the pin order, the scan chain order and `MANIFEST.txt` |
| `make eco-views` | release 1.3: `make views`, then the ECO: `eco-src` (the patches on a copy of the RTL and bench in `build/eco/src`), `eco-netlist` (release 1.2's routed DEF checked against its SHA-256, its synthesized and final netlists patched, with a diff of each), `eco-layout` (release 1.2's routed database takes the patched netlist, then the flow's ECO stage and the clock report), `eco-gds` and the views in `build/eco/lamoille_pdaf/views/` |
| `make signoff` | `make eco-views`, the whole sign-off run on the ECO's configuration, and the project's own checks on the ECO's layout: floorplan and scan targets with the SLVT share, the abstract's M7 bands, the enable and stall report in both modes, the clock report, clock gating of flops and RAM clock pins and asynchronous resets, the four-state reset simulation, the clock-gate activity, the bench with RAM read data unknown after each cycle without a read, the scan flush, the equivalence check of the patched synthesized netlist and the ECO's footprint. It fails, with one line naming each failure, unless the verdict is SIGNOFF PASS and every own check passed. `SIGNOFF_ARGS` passes options such as `--release`; `SIGNOFF_LAYOUT=frozen` signs off release 1.2's layout instead |
| `make eco-footprint` | the ECO's footprint against release 1.2's routed DEF, by name: cells added, removed, resized and moved, fillers, nets added, removed and rerouted; it fails unless the cells added are those of the patch and the power grid and M7 bands are unchanged |
| `make eco-netlist-synth`, `make eco-netlist-synth-bad` | release 1.2's synthesized netlist patched and proved against the RTL of release 1.3, and unpatched, which must not pass |
| `make signoff-bad` | the same target on a copy of the configuration with a 400 ps clock, which must fail |
| `make closure-paths` | the worst paths by group from the last sign-off run's timing |
| `make path-budget` | the worst setup path of each group split into clock, clock to output, logic, wire, setup, uncertainty, port delay, derates and hold-repair cells, at global route (`BUDGET_STAGE=final` for the routed layout) |
| `make release-1.2-views`, `make release-1.1-views`, `make release-1.0-views`, `make compare-views` | rebuild an earlier release from its commit in `build/release_1.2`, `build/release_1.1` or `build/release_1.0`, and write the comparison of the ECO's views, netlist, parasitics, constraints, clock and power with release 1.2 as built here (`COMPARE_RELEASE=1.1` or `1.0` for the others) to `doc/views_1.2_1.3.rst` |
| `make readme-picture` | the README's picture of the routed layout of release 1.3 |
| `make equiv`, `scan-flush`, `xcheck`, `check-place`, `check-abstract`, `enable-stall`, `clock-gating`, `gate-activity`, `ram-x`, `eco-footprint` | one check each; every one has a `-bad` target that plants a deliberate fault and must see it fail |

Each stage is rerun only when the content of its inputs changes. Build results go to `build/`.

## Required tools

- `signoff`, the sign-off command, which judges the design. Only its SIGNOFF PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, which `tools/` names with their versions
  and the step each runs. Everything that names them is in that folder.
- Verilator, OpenROAD (pictures), KLayout (GDS), ImageMagick (the README's picture), Python 3, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Documents

`doc/` holds the Lamoille-PDAF specification (the plan of record, with floorplan, clocking, budgets, latency,
power, the ECO of release 1.3, RTL freeze and the final figures), the Lamoille-PDAF interface (ports,
configuration map, records, and what is seen wherever requests meet), the Lamoille-PDAF integration notes
(views, pins, M7 bands, power, clock, port budgets, reset and scan for the top-level owner, and the changes from
releases 1.2, 1.1 and 1.0) and the Lamoille-PDAF design review (each finding with its fix and covering test).
`eco/` holds the ECO of release 1.3: the RTL and bench patches, the netlist patch script, the layout script,
the footprint script and its faults, and the description of the patched design. `runs/` holds the table of
runs, a record of each run that decided something, the recorded sign-off figures, and the figures of releases
1.0, 1.1 and 1.2 for the views comparison. `signoff/` holds the sign-off configurations of release 1.2's
design and of the ECO, the locked limits and the pending list of open items with their figures.
