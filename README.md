# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.0 GHz. It takes four 12-bit RAW pixels a cycle on an
AXI4-Stream input, picks out the left- and right-masked pixels, normalizes them by a gain grid and
accumulates them into eight focus windows, each backed by its own 128x64 register-file macro. After each
frame it correlates the left and right profiles of both exposures over two arrays of 32 lanes (shifts of
-16 to +15 bins), blends the two curves, fits the minimum to 1/64 bin and sends one 64-bit record per
window to the statistics DMA.

![Routed layout](doc/images/routed.png)

The routed design of release 1.1 (run 11, die 180.5 x 121.0 um): the gain RAM on the west edge, the eight bin
RAMs in face-to-face pairs against the north and south edges, the front end and the windows' accumulators
between them, and the lane arrays, estimator and record output to the east.

## Release 1.1

Release 1.1 is the power release: the sustained workload's power falls from 78.6 mW to 52.4 mW against a
target of at most 60 mW, with every target of release 1.0 held inside the same outline. Each RAM clock pin is
behind a clock gate run only by its port's accesses, an update that takes the forwarded word makes no read,
the configuration sets and pattern table are clocked by their writes, and the front-end data banks load only
with a sample (the Lamoille-PDAF specification, section Power).

Release 1.1 is commit 810073b. `make signoff SIGNOFF_ARGS=--release` in a clean clone of it rebuilt the
design from its sources, gave SIGNOFF PASS with the release bars (29 passed, the record matched), and passed
all ten own checks (run 12). Later commits change only documents, run records and the views comparison
(`scripts/compare_views.py` and its make target); the design, flow, constraints and checks are as released. Signed off: every check of the
sign-off command (function, equivalence, timing, layout, power and IR drop) within the frozen outline, with
the power goal of at most 60 mW met at 52.4 mW. Left open: the three pending rows of the project's own and
the weaknesses listed under Status.

Release 1.0 stays at commit 387e5d2: a clean clone of it rebuilds its routed DEF byte for byte, and `make
release-1.0-views` does so in `build/release_1.0`. Its figures are in runs 09 and 10.

The hand-off views come from `make views` and are described, with the pin, band, power, clock, port budget,
reset and scan rules for the top and what changed from release 1.0, in the Lamoille-PDAF integration notes in
`doc/`.

## Targets and results

Figures come from the record run of release 1.1 (run 11, `make signoff SIGNOFF_ARGS=--record` on commit
9587086, recorded in `runs/`) unless the run column names another; release 1.0's are beside them.

| Target | Required | Release 1.1 | Release 1.0 | Run | Status |
|---|---|---|---|---|---|
| Power, sustained workload (test=workload, 1.0 GHz, TT) | <= 60 mW | 52.4 mW (RAMs 40.5 mW) | 78.6 mW | 11 | met, estimate |
| Clock at SS 0.63 V 100 C, func mode | 1.0 GHz, setup slack >= 0 | +25.7 ps; accumulate loop +46.0 ps | +36.9 ps; loop +63.5 ps | 11 | met |
| Hold, every corner, both modes | >= 0 at FF, with 6 ps kept for flat timing | +6.9 ps (FF); RAM inputs +11.2 ps | +8.1 ps; RAM inputs +11.4 ps | 11 | met |
| Scan shift | 100 MHz, 16 chains | +5.66 ns setup at SS; 16 chains of 779 and 780 flops, flushed | +5.63 ns | 11 | met |
| Enable and stall nets, no exception | met at SS and FF in both modes | +203.1 ps setup (SS), +19.6 ps hold (FF) | +197.4 ps, +15.1 ps | 11, enable and stall report | met |
| Clock insertion delay and skew | reported for the top (the tree is built to a 30 ps skew target) | SS 241.0 ps, skew 33.7 ps; FF 149.8 ps, skew 26.4 ps; RAM clock pins within 5 ps of the registers' mean at SS | SS 228.1 / 30.3 ps, FF 141.3 / 19.9 ps | 11, clock report | reported, see note |
| Clock gating | register banks and RAM clock pins gated | 9,529 of 12,477 flops (76.4%) and 17 of 17 RAM clock pins behind 46 gates; no gate enabled without work, no access with its gate closed | 9,529 of 12,478 flops, 29 gates, RAM clocks free | 11, clock-gating and gate-activity checks | met |
| Synchronous reset | no asynchronous set or reset | 0 flops with an asynchronous set or reset | 0 | 11, clock-gating check | met |
| Uncertainty and OCV | 30 ps setup, 8 ps hold, 5% (10% on the RAMs) | in the SDC, checked by `sdc` | the same | 11 | met |
| Port budgets | inputs 450 ps, outputs and m_axis_tready 550 ps | in the SDC; port skew 17.8 ps | 9.2 ps | 11 | met |
| Throughput | >= 4.0 pixels per cycle | 4.0 | 4.0 | 11, bench test=workload | met |
| Lost samples | 0 | 0, bin RAM words included | 0 | 11, bench, every run | met |
| Latency, end of frame to last record | <= 800 cycles | 645 | 645 | 11, bench test=workload | met |
| Cells | about 52,000 placed | 53,220 at LANES = 32 | 52,375 | 11 | met |
| Outline | 3:2 at 52% starting utilization, die at most 21,830 um2 | die 180.468 x 120.96 um (21,829.4 um2), frozen; 55.5% final | the same; 55.2% | 11 | met, frozen |
| SLVT share | <= 25% of cells | 10.9% | 8.9% | 11 | met |
| Pins | inputs west, outputs east, as release 1.0 | every pin as in release 1.0 | | 11, views comparison | met |
| Routing layers | M1 to M7 | signal M2 to M7, supply M1 to M7 | the same | 11 | met |
| M7 reservation | >= 1/3 of the tracks | 36.0% in the same four bands, no block metal in them, none in the abstract LEF | the same | 11, floorplan and abstract checks | met |
| Static IR drop | <= 3% per rail (1% kept for the block) | 0.59% (VSS), 0.53% (VDD) | 0.91%, 0.82% | 11 | met, estimate |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same | 11 | met |
| Coverage | 90% of lines and branches | 100%, 98.4% | 100%, 99.6% | 11 | met, see note |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% | 93%, 95% | 11 | met, see note |

The clock report gives the late mean insertion delay and the spread of the late arrivals over all registers,
so its 33.7 ps at SS lies above the tree builder's 30 ps target; the sign-off command's `clock_skew_ns` is
29.9 ps, and its `clocks` check passes. Release 1.0's tree read 30.3 ps in the same report.

Power falls by 26.2 mW: the bin RAMs and their clocks by 23.6 mW (plan 23.5), the gain RAM by 1.05 mW (plan
1.04), the configuration and the pattern table by 1.2 mW (plan 0.8), and the clock tree and flops by the
rest. The run record (`runs/11_power.rst`) gives power by unit and by class before and after.

Coverage: three of the four branches that no run takes are the hold arms of the configuration sets' load
conditions (`else` of `if (write)` and of `if (start_frame)`), which their clock gates now leave unreachable.
They are kept so that the gates save power and decide nothing; the fourth, in the scaler, was open in
release 1.0.

Mutants: the sign-off draw of release 1.1 holds a new survivor, 14, the write enable pin of window 6's bin
RAM tied high. Behind its gated write clock it changes nothing that a port or the bench can see; the
clock-gate activity check finds it as accesses with the gate closed (`make gate-activity-bad` plants it).

## Status

The RTL changed after the freeze for release 1.1 only, with the release 1.0 power report as the reason
(specification, section RTL freeze). The die outline of 180.468 x 120.96 um (21,829.4 um2) is held by a goal
of the locked limits, and the core size and pins by the flow's settings.

Signed off: release 1.1 (run 12) and release 1.0 (run 10), each with SIGNOFF PASS under the release bars in a
clean clone and every own check passing on the same layout. The RAM paths rest on a typical-only timing view and the macro power on
Liberty plus the specification's 2 mW per SRAM, so those figures are estimates, as the sign-off command notes.

Open: `signoff/pending` holds three rows of the project's own. `limits_cells`: the locked planned size of
104,000 cells is twice the requirements' estimate of about 52,000, so the configuration tightens the size
bar to 1.5 times 52,000. `bench_ram_write_pin` and `bench_ram_stale_data`: two misses that the locked bench
can't show since the RAM clocks are gated (a write enable pin tied high behind its gate, and a design that
uses stale RAM data), each found by an own check instead (clock-gate activity and `ram-x`).

Known weaknesses:

- Mutants of the sign-off draw that no port shows: 19 and 22 (the estimator's stall condition stuck inactive
  and its bank gate stuck open, behind `a_bank_gate_work` and `a_hold_gate_work`), 91 (the front-end enable
  stuck on, behind `a_control_gate_work`), and 14 (a bin RAM's write enable pin tied high behind its gated
  clock, found by the clock-gate activity check). The clock-gate activity check finds a bank gate held open.
- The RAM models keep their read data while their clock is gated, where the kit promises nothing; the bench
  alone can't see a design that uses stale RAM data. The `ram-x` check runs every bench run with the data
  unknown after each cycle without a read, and its -bad target shows that it finds such a design.
- The accumulate loop lost 17.5 ps at SS (63.5 to 46.0 ps). Its launch and capture clocks used to share
  one buffer; they now part at the tap ahead of the read and write clock gates, 63 to 77 ps each at SS, whose
  on-chip variation no longer cancels (13.8 ps between the two gates on window 0's worst loop path, from the
  layout's own timing of the same routed design). The rest was not separated by a run.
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
check, the bench with RAM read data unknown after each cycle without a read, and the failing inputs of these
checks, and ends with a line of passed and failed steps. It takes about 15 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement and the floorplan check |
| `make views` | everything to the routed GDS and the hand-off views in `build/lamoille_pdaf/views/`: GDS, abstract LEF, netlist, Liberty for func at SS, TT and FF and for shift at SS and FF, SPEF for SS, TT and FF, SDC for func and shift, the pin order, the scan chain order and `MANIFEST.txt` |
| `make signoff` | `make views`, the whole sign-off run, and the project's own checks on the final layout: floorplan and scan targets with the SLVT share, the abstract's M7 bands, the enable and stall report in both modes, the clock report, clock gating of flops and RAM clock pins and asynchronous resets, the four-state reset simulation, the clock-gate activity, the bench with RAM read data unknown after each cycle without a read, the scan flush and the equivalence check of the final netlist. It fails, with one line naming each failure, unless the verdict is SIGNOFF PASS and every own check passed. `SIGNOFF_ARGS` passes options such as `--release` |
| `make signoff-bad` | the same target on a copy of the configuration with a 400 ps clock, which must fail |
| `make closure-paths` | the worst paths by group from the last sign-off run's timing |
| `make release-1.0-views`, `make compare-views` | rebuild release 1.0 from its commit in `build/release_1.0`, and write the comparison of this layout's views, clock and power with it to `doc/views_1.0_1.1.rst` |
| `make readme-picture` | the README's picture of the routed layout |
| `make equiv`, `scan-flush`, `xcheck`, `check-place`, `check-abstract`, `enable-stall`, `clock-gating`, `gate-activity`, `ram-x` | one check each; every one has a `-bad` target that plants a deliberate fault and must see it fail |

Each stage is rerun only when the content of its inputs changes. Build results go to `build/`.

## Required tools

- `signoff`, the sign-off command, which judges the design. Only its SIGNOFF PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, which `tools/` names with their versions
  and the step each runs. Everything that names them is in that folder.
- Verilator, OpenROAD (pictures), KLayout (GDS), ImageMagick (the README's picture), Python 3, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Documents

`doc/` holds the Lamoille-PDAF specification (the plan of record, with floorplan, clocking, budgets, latency,
power, RTL freeze and the final figures), the Lamoille-PDAF interface (ports, configuration map, records, and
what is seen wherever requests meet), the Lamoille-PDAF integration notes (views, pins, M7 bands, power, clock,
port budgets, reset and scan for the top-level owner, and the changes from release 1.0) and the
Lamoille-PDAF design review (each finding with its fix and covering test). `runs/` holds the table of runs, a
record of each run that decided something, the recorded sign-off figures and an excerpt of release 1.0's.
`signoff/` holds the sign-off configuration, the locked limits and the pending list of open items with
their figures.
