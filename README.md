# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.2 GHz (releases 1.4 to 1.7; releases 1.2 and 1.3 at 1.1 GHz,
releases 1.0 and 1.1 at 1.0 GHz). It takes four 12-bit RAW pixels a cycle on an AXI4-Stream input, picks out
the left- and right-masked pixels, normalizes them by a gain grid and accumulates them into eight focus
windows, each backed by its own 128x64 register-file macro. After each frame it correlates the left and right
profiles of both exposures over two arrays of 32 lanes (shifts of -16 to +15 bins), blends the two curves,
fits the minimum to 1/64 bin and sends one 64-bit record per window to the statistics DMA.

<img src="doc/images/routed.png" alt="Routed layout" width="480">

The routed design of release 1.7 (run 37), with the gain RAM on the west edge, the eight bin RAMs
in face-to-face pairs against the north and south edges, the front end and the windows' accumulators between
them, and the lane arrays, estimator and record output to the east.

## Release 1.7

Release 1.7 mends two faults of release 1.6 at the 1.2 GHz grade (833 ps at SS, 0.63 V, 100 C). A reset of
one to three edges could let a record in flight out of `m_axis` after reset: the record output now holds its
load from the first edge of reset until every unit's reset copy has been low, and the testbench and the
four-state reset simulation reset for one edge as well as four. `scan_en` was timed in no sign-off mode: the
shift mode now times it with the shift budget, and the shift timing models carry its arcs. The layout was
built anew, and the flow's last stage now closes the clock spread up the tree and picks the port budgets'
reference register on extracted wires. The Lamoille-PDAF release notes in `doc/` keep the story of every
release, with release 1.7's known issues.

## Targets and results

Figures come from the record run of release 1.7 (run 37, `make signoff SIGNOFF_ARGS=--record`, views built
from commit f29a011) unless the run column names another. The release run (run 38, `make signoff
SIGNOFF_ARGS=--release` in a clean clone of 5ec4d90) rebuilt the same routed DEF with the same figures. The RAM paths rest on a typical-only timing view and
the macro power on Liberty plus the specification's 2 mW per SRAM, so the power and IR drop are estimates.

| Target | Required | Release 1.7 | Run |
|---|---|---|---|
| Function | release 1.4's, on the project's bench | every bench run passes; records and latency as release 1.6; no stray record after resets of one to three edges, swept over the records' last edges | 37 |
| Clock, func mode | 1.2 GHz (833 ps, goal at most 0.8334 ns); locked limit 1.0 ns | 833 ps (0.833 ns) | 37 |
| Power, sustained workload (test=workload, TT), estimate | <= 57.0 mW (goal), and at most 53.5 mW | 52.23 mW (RAMs 39.73 mW) | 37 |
| Placed cells | <= 54,000 (goal); about 52,000 estimated | 51,449 (48,225 synthesized) at LANES = 32 | 37 |
| Cell area | <= 8,600 um2 (goal) | 8,380.6 um2 | 37 |
| Utilization at the floorplan | <= 0.525, and 0.52 within 0.01 | 0.524 | 37, floorplan check |
| Port buffers | within 5 um of their pins | worst 4.28 um, mean 3.47 um, over 156 ports | 37 |
| Port pin capacitance against release 1.4 | within 0.3 fF or 10% in every Liberty view | 156 of 157 pins; `scan_en` lower (pending) | 37, views comparison |
| Delay cells of hold repair on the accumulate loop | none | 0 in all eight windows | 37, cell census |
| Delay cells of hold repair | at most 1,000 in all | 682 (246 on scan shift paths) | 37, cell census |
| Flow and sign-off hold | within 1 ps on the worst 100 paths | 0.10 ps at SS, 0.63 ps at FF | 37 |
| Setup at SS 0.63 V 100 C, func mode | slack >= 0 in every group, no exception added | +11.4 ps; accumulate loop +64.9 ps worst window | 37, loop clock report |
| Hold, every corner, both modes | >= 0 at FF, with 6 ps kept for flat timing | +6.7 ps (FF), +19.5 ps (SS) | 37 |
| Scan shift | 100 MHz, 16 chains, `scan_en` within the shift budget | +4.73 ns setup at SS (on `scan_en`), `scan_en` hold +10.0 ps at FF; 16 chains of 756 and 757 flops, flushed | 37 |
| Four-state reset | no control output unknown after reset | none, after resets of one and four edges, RTL and synthesized netlist | 37 |
| Enable and stall nets, no exception | met at SS and FF in both modes | +156.1 ps setup (SS), +20.4 ps hold (FF) | 37, enable and stall report |
| Clock insertion delay and skew | skew within the tree's 30 ps target in the clock report | SS 252.2 ps, skew 23.5 ps; FF 161.0 ps, skew 28.5 ps | 37, clock report |
| Clock gating | register banks and RAM clock pins gated | 10,365 of 12,106 flops (85.6%) and 17 of 17 RAM clock pins behind 55 gates | 37, clock-gating and gate-activity checks |
| Synchronous reset | no asynchronous set or reset | 0 flops with an asynchronous set or reset | 37, clock-gating check |
| Uncertainty and OCV | 30 ps setup, 8 ps hold, 5% (10% on the RAMs) | in the SDC, checked by `sdc` | 37 |
| Port budgets | inputs 450 ps, outputs and m_axis_tready 550 ps outside the block; shift 4,000 ps | in the SDC (353 and 253 ps inside); port skew 14.0 ps | 37 |
| Throughput | >= 4.0 pixels per cycle | 4.0 | 37, bench test=workload |
| Lost samples | 0 | 0 | 37, bench, every run |
| Latency, end of frame to last record | <= 800 cycles | 646 cycles | 37, bench test=workload |
| Outline | 3:2 at 52% starting utilization, die at most 21,830 um2 | 180.468 x 120.96 um (21,829.4 um2); 54.6% final | 37, views comparison |
| SLVT share | <= 25% of cells | 10.5% | 37 |
| Pins | inputs west, outputs east | every pin as in releases 1.6 and 1.4 | views comparison |
| Routing layers | M1 to M7 | signal M2 to M7, supply M1 to M7 | 37 |
| M7 reservation | >= 1/3 of the tracks | 36.0% in the same four bands, no block metal in them, none in the abstract LEF | 37, floorplan and abstract checks, views comparison |
| Static IR drop, estimate | within 1% for the block (3% per rail in all) | 0.61% (4.24 mV on VSS, 3.81 mV on VDD) | 37 |
| DRC, LVS, routing | clean | 0 router violations, DRC (50 of the 247 windows) and LVS pass | 37 |
| Coverage | 90% of lines and branches | 100% of lines, 98.5% of branches | 37 |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% in control; survivors 14, 20, 22, 91 | 37 |
| Equivalence, final netlist against the RTL | the project's own proof in full | EQUIVALENT (11 s) | 37 |

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command's function checks, the flow through placement
with its checks, the equivalence check of the placed netlist, the early sign-off on the placed DEF and the own
checks with their failing inputs, and ends with a line of passed and failed steps (about 20 minutes on 15
cores). Build results go to `build/`.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement and the floorplan check |
| `make views` | everything to the routed GDS and the hand-off views in `build/lamoille_pdaf/views/` |
| `make signoff` | `make views`, the whole sign-off run and the project's own checks on the same layout; it fails unless the verdict is SIGNOFF PASS and every own check passed (`SIGNOFF_ARGS=--release` or `--record`) |
| `make closure-paths`, `make path-budget` | the worst paths by group from the last sign-off run, and the worst setup path of each group split into its parts |
| `make release-1.7-views` (and `1.6` to `1.0`), `make compare-views` | rebuild a release from its commit in `build/release_1.7` and so on, and compare this layout's views with a rebuilt release's |
| `make equiv`, `scan-flush`, `xcheck`, `xcheck-synth`, `check-place`, `check-abstract`, `port-buffers`, `enable-stall`, `hold-correlation`, `clock-gating`, `gate-activity`, `ram-x`, `cell-census` | one check each, with a `-bad` target that plants a fault and must see it fail |
| `make loop-clock`, `make clock-report` | the clock arrivals at each window's accumulate loop, and the insertion delay and spread of the tree |

The Lamoille-PDAF release notes describe every target in full, the ECO, census and release 1.3 proof targets
among them, and `tools/README.rst` lists each target with the tool and script that runs it. The ECO targets
(`make eco-views` and the rest, with the scripts and patches in `eco/`) are not part of the build or CI; they
run at commit 596888f, which made release 1.3 as an ECO on release 1.2's layout, and need a patch in `eco/` to
run on a later layout.

## Required tools

- `signoff`, the installed sign-off command, which judges the design. Only its SIGNOFF PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` names the four with
  their versions and the step each runs, and everything that names them is in `tools/`.
- Verilator, OpenROAD (pictures), KLayout (GDS), ImageMagick (the README's picture), Python 3, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Open

Releases 1.0 to 1.6 are signed off, each with SIGNOFF PASS under the release bars in a clean clone and every
own check passing on the same layout. Release 1.7 is signed off too: commit 5ec4d90 gave SIGNOFF PASS with the
release bars in a clean clone (run 38) and all thirteen own checks passed, with one target missed and listed
(`views_pin_capacitance` below).

`signoff/pending` holds four rows of the project's own. `limits_cells` stands because the locked planned size
of 104,000 cells is twice the requirements' estimate of about 52,000, so the configuration tightens the size
bar to 1.5 times 52,000. `bench_ram_write_pin` and `bench_ram_stale_data` are misses that the sign-off bench
can't show since the RAM clocks are gated, and the clock-gate activity and `ram-x` checks find them instead.
`views_pin_capacitance` is the one missed target: `scan_en`'s pin capacitance in each Liberty view is 0.57 fF
lower than release 1.4's, whose buffer stood 8.6 um from the pin.

Release 1.7 mends a stray record after a reset of one to three edges and times `scan_en` in the shift mode.
Its weaknesses are a clock pin minimum low pulse 20 ps longer than release 1.6's (margin 257.9 ps at SS), bin
RAM clocks that lead their loop registers by up to 61.5 ps at SS, the last stage reading port hold 1.2 ps worse
than sign-off, and clock to output and input setup up to 56 ps longer than release 1.6's. The release notes
list all of them, among them four mutant survivors that no port shows, RAM models that hold their read data
while gated, and DRC on 50 of the die's 247 windows.

## Releases

| Release | Commit | Clock | Power | Runs (record, release) |
|---|---|---|---|---|
| 1.7, reset and scan enable fixes | 5ec4d90 | 833 ps | 52.2 mW | 37, 38 |
| 1.6, views that the top can keep | fa88ea0 | 833 ps | 52.5 mW | 33, 34 |
| 1.5, power and area recovery of the 1.2 GHz grade | 05b5744 | 833 ps | 52.5 mW | 27, 28 |
| 1.4, the 1.2 GHz grade | bc77606 | 833 ps | 59.4 mW | 22, 24 |
| 1.3, search-edge flag on curves that are not flat | 596888f | 909 ps | 55.7 mW | 17, 18 |
| 1.2, the 1.1 GHz speed grade | 353f497 | 909 ps | 55.7 mW | 14, 15 |
| 1.1, the power release | 810073b | 1000 ps | 52.4 mW | 11, 12 |
| 1.0 | 387e5d2 | 1000 ps | 78.6 mW | 09, 10 |

## Documents

`doc/` holds the Lamoille-PDAF specification (the plan of record, with floorplan, clocking, budgets, latency,
power, the speed grades, the ECO of release 1.3, RTL freeze and the final figures), the Lamoille-PDAF
interface (ports, configuration map, records, and what is seen wherever requests meet), the Lamoille-PDAF
integration notes (views, pins, M7 bands, power, clock, port budgets, reset and scan for the top-level owner,
and the changes from each earlier release), the Lamoille-PDAF release notes and the Lamoille-PDAF design
review. `eco/` holds the method for a later ECO, `runs/` the table of runs with a record of each run that
decided something, and `signoff/` the sign-off configuration, the locked limits and the pending list.
