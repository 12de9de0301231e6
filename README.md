# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.0 GHz. It takes four 12-bit RAW pixels a cycle on an
AXI4-Stream input, picks out the left- and right-masked pixels, normalizes them by a gain grid and
accumulates them into eight focus windows, each backed by its own 128x64 register-file macro. After each
frame it correlates the left and right profiles of both exposures over two arrays of 32 lanes (shifts of
-16 to +15 bins), blends the two curves, fits the minimum to 1/64 bin and sends one 64-bit record per
window to the statistics DMA.

![Routed layout](doc/images/routed.png)

The routed design of run 08, whose DEF run 09 rebuilt byte for byte (die 180.5 x 121.0 um): the gain RAM on the west edge, the eight bin RAMs in
face-to-face pairs against the north and south edges, the front end and the windows' accumulators between
them, and the lane arrays, estimator and record output to the east.

## Release 1.0

Release 1.0 is commit 387e5d2. `make signoff SIGNOFF_ARGS=--release` in a clean clone of it rebuilt the
design from its sources, gave SIGNOFF PASS with the release bars, and passed every own check (run 10).
Signed off: every check of the sign-off command (function, equivalence, timing, layout, power and IR drop)
within the frozen outline. Left open: the pending row `limits_cells`, a locked limit that misstates the
requirements' cell estimate, and the weaknesses listed under Status.
The hand-off views come from `make views` and are described, with the pin, band, power, clock, port budget,
reset and scan rules for the top, in the Lamoille-PDAF integration notes in `doc/`.

## Targets and results

Figures come from the closure run (run 09, `make signoff SIGNOFF_ARGS=--record` on commit f4ec92d, whose record is
in `runs/`) unless the run column names another.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Clock at SS 0.63 V 100 C, func mode | 1.0 GHz, setup slack >= 0 | +36.9 ps | 09 | met |
| Hold, every corner, both modes | >= 0, also at FF | +8.1 ps (FF) | 09 | met |
| Scan shift | 100 MHz, 16 chains | +5.63 ns setup at SS; 16 chains of 779 and 780 flops, flushed | 09 | met |
| Enable and stall nets, no exception | met at SS and FF in both modes | +197.4 ps setup (SS), +15.1 ps hold (FF) | 09, enable and stall report | met |
| Clock insertion delay and skew | reported for the top (the tree is built to a 30 ps skew target) | SS 228.1 ps, skew 30.3 ps; FF 141.3 ps, skew 19.9 ps | 09, clock report | reported, see note |
| Clock gating | register banks gated | 9,529 of 12,478 flops (76.4%) behind 29 clock gates; no gate enabled without work | 09, clock-gating and gate-activity checks | met |
| Synchronous reset | no asynchronous set or reset | 0 flops with an asynchronous set or reset | 09, clock-gating check | met |
| Uncertainty and OCV | 30 ps setup, 8 ps hold, 5% (10% on the RAMs) | in the SDC, checked by `sdc` | 09 | met |
| Port budgets | inputs 450 ps, outputs and m_axis_tready 550 ps | in the SDC; port skew 9.2 ps | 09 | met |
| Throughput | >= 4.0 pixels per cycle | 4.0 | 09, bench test=workload | met |
| Lost samples | 0 | 0, bin RAM words included | 09, bench, every run | met |
| Latency, end of frame to last record | <= 800 cycles | 645 | 09, bench test=workload | met |
| Cells | about 52,000 placed | 52,375 at LANES = 32 | 04, 09 | met |
| Outline | 3:2 at 52% starting utilization, die at most 21,830 um2 | die 180.468 x 120.96 um (21,829.4 um2), 52.0% at the floorplan, 55.2% final | 09 | met, frozen |
| SLVT share | <= 25% of cells | 8.9% | 09 | met |
| Pins | inputs west, outputs east | as required | floorplan check | met |
| Routing layers | M1 to M7 | signal M2 to M7, supply M1 to M7 | 09 | met |
| M7 reservation | >= 1/3 of the tracks | 36.0% in four bands, no block metal in them, none in the abstract LEF | 09, floorplan and abstract checks | met |
| Static IR drop | <= 3% per rail (1% kept for the block) | 0.91% (VSS), 0.82% (VDD) | 09 | met, estimate |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 09 | met |
| Coverage | 90% of lines and branches | 100%, 99.6% | 09 | met |
| Mutants | 85% of 30, 70% of 20 in control | 93%, 95% (93%, 90% in run 09, before mutant 99 was caught) | 10 | met |

The clock report gives the late mean insertion delay and the spread of the late arrivals over all
registers, so its 30.3 ps at SS lies 0.3 ps above the tree builder's target. The sign-off command's
`clock_skew_ns` figure is 24.5 ps, and its `clocks` check passes.

## Status

RTL is frozen at commit e6b3819, and only named assertions have been added since, with a byte-identical
synthesized netlist. The die outline of 180.468 x 120.96 um (21,829.4 um2) is held by a goal of the locked
limits.

Signed off: the closure run (09) and the release run (10) give SIGNOFF PASS, the release run with the release
bars, and the project's own checks pass on the same final layout in both. The RAM paths rest on a typical-only
timing view and the macro power on Liberty plus the specification's 2 mW per SRAM, so those figures are
estimates, as the sign-off command notes.

Open: `signoff/pending` holds one row of the project's own, `limits_cells`: the locked planned size of
104,000 cells is twice the requirements' estimate of about 52,000, so the configuration tightens the size
bar to 1.5 times 52,000.

Known weaknesses:

- Three mutants of the sign-off draw can't show at the ports, and their invariants run as assertions in
  every bench run: the estimator's stall condition stuck inactive (19) and its bank gate stuck open (22),
  behind `a_bank_gate_work` and `a_hold_gate_work` in the estimator, and the front-end enable stuck on (91),
  behind `a_control_gate_work` in the broadcast, extractor and normalizer. The clock-gate activity check
  finds a bank gate held open.
- Mutant 99 (the readout's word gate missing a parked read) survived run 09 in the sign-off's simulator,
  whose random gains hid it. The stall sweep now uses equal gains and catches it (run 10).
- Bench checks whose data comes from the simulator's random numbers can give different verdicts in
  different simulators. Only the stall sweep's data has been made independent of them.

DRC runs on 50 of the die's 247 windows, as the sign-off command draws them. The ECO stage's setup-repair
branch has never run on this design, because the routed design met setup.

## Building and testing

The test command is

    bash .ci/run

It runs the sign-off command on the function checks (lock, design, bench, coverage, mutants), the flow
through placement with its checks of constraints, macros and supplies, the equivalence check of the placed
netlist against the RTL, the early sign-off on the placed DEF, the floorplan check, the clock-gate activity
check, and the failing inputs of these checks, and ends with a line of passed and failed steps. It takes
about 15 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement and the floorplan check |
| `make views` | everything to the routed GDS and the hand-off views in `build/lamoille_pdaf/views/`: GDS, abstract LEF, netlist, Liberty for func at SS, TT and FF and for shift at SS and FF, SPEF for SS, TT and FF, SDC for func and shift, the pin order, the scan chain order and `MANIFEST.txt` |
| `make signoff` | `make views`, the whole sign-off run, and the project's own checks on the final layout: floorplan and scan targets with the SLVT share, the abstract's M7 bands, the enable and stall report in both modes, the clock report, clock gating and asynchronous resets, the four-state reset simulation, the clock-gate activity, the scan flush and the equivalence check of the final netlist. It fails, with one line naming each failure, unless the verdict is SIGNOFF PASS and every own check passed. `SIGNOFF_ARGS` passes options such as `--release` |
| `make signoff-bad` | the same target on a copy of the configuration with a 400 ps clock, which must fail |
| `make closure-paths` | the worst paths by group from the last sign-off run's timing |
| `make equiv`, `scan-flush`, `xcheck`, `check-place`, `check-abstract`, `enable-stall`, `clock-gating`, `gate-activity` | one check each; every one has a `-bad` target that plants a deliberate fault and must see it fail |

Each stage is rerun only when the content of its inputs changes. Build results go to `build/`.

## Required tools

- `signoff`, the sign-off command, which judges the design. Only its SIGNOFF PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, which `tools/` names with their versions
  and the step each runs. Everything that names them is in that folder.
- Verilator, OpenROAD (pictures), KLayout (GDS), ImageMagick (the README's picture), Python 3, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Documents

`doc/` holds the Lamoille-PDAF specification (the plan of record, with floorplan, clocking, budgets, latency,
RTL freeze and the final figures), the Lamoille-PDAF interface (ports, configuration map, records, and what
is seen wherever requests meet), the Lamoille-PDAF integration notes (views, pins, M7 bands, power, clock,
port budgets, reset and scan for the top-level owner) and the Lamoille-PDAF design review (each finding with
its fix and covering test). `runs/`
holds the table of runs, a record of each run that decided something and the recorded sign-off figures.
`signoff/` holds the sign-off configuration, the locked limits and the pending list of open items with
their figures.
