# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.2 GHz (releases 1.4 to 1.6; releases 1.2 and 1.3 at 1.1 GHz,
releases 1.0 and 1.1 at 1.0 GHz). It takes four 12-bit RAW pixels a cycle on an AXI4-Stream input, picks out
the left- and right-masked pixels, normalizes them by a gain grid and accumulates them into eight focus
windows, each backed by its own 128x64 register-file macro. After each frame it correlates the left and right
profiles of both exposures over two arrays of 32 lanes (shifts of -16 to +15 bins), blends the two curves,
fits the minimum to 1/64 bin and sends one 64-bit record per window to the statistics DMA.

<img src="doc/images/routed.png" alt="Routed layout" width="480">

The routed design of release 1.6 (run 33), with the gain RAM on the west edge, the eight bin RAMs
in face-to-face pairs against the north and south edges, the front end and the windows' accumulators between
them, and the lane arrays, estimator and record output to the east.

## Release 1.6

Release 1.6 is a respin of the 1.2 GHz grade (833 ps at SS, 0.63 V, 100 C) for views that the top can keep.
The port buffers are fixed at their pins after placement, the accumulate loop's clock arrivals are planned
again so that hold repair needs no delay cell on the loop, and the flow reads hold as sign-off reads it. The
Lamoille-PDAF integration notes explain the clock pin's minimum pulse width, and the Lamoille-PDAF release
notes in `doc/` keep the story of every release, with release 1.6's known issues.

## Targets and results

Figures come from the record run of release 1.6 (run 33, `make signoff SIGNOFF_ARGS=--record`, views built
from commit 96dff83) unless the run column names another. The release run (run 34, `make signoff
SIGNOFF_ARGS=--release` in a clean clone of fa88ea0) rebuilt the same routed DEF with the same figures. The RAM paths rest on a typical-only timing view and
the macro power on Liberty plus the specification's 2 mW per SRAM, so the power and IR drop are estimates.

| Target | Required | Release 1.6 | Run |
|---|---|---|---|
| Function | release 1.4's, on the locked bench | every bench run passes; records and latency as release 1.5 | 33 |
| Clock, func mode | 1.2 GHz (833 ps, goal at most 0.8334 ns); locked limit 1.0 ns | 833 ps (0.833 ns) | 33 |
| Power, sustained workload (test=workload, TT), estimate | <= 57.0 mW (goal), and at most 53.5 mW for this release | 52.53 mW (RAMs 39.73 mW) | 33 |
| Placed cells | <= 54,000 (goal); about 52,000 estimated | 50,792 (47,345 synthesized) at LANES = 32 | 33 |
| Cell area | <= 8,600 um2 (goal) | 8,285.7 um2 | 33 |
| Utilization at the floorplan | <= 0.525, and 0.52 within 0.01 | 0.518 | 33, floorplan check |
| Port buffers | within 5 um of their pins | worst 4.60 um, mean 3.48 um, over 156 ports | 33 |
| Port pin capacitance against release 1.4 | within 0.3 fF or 10% in every Liberty view | 154 of 157 pins; 3 inputs beyond (pending) | 33, views comparison |
| Delay cells of hold repair on the accumulate loop | none | 0 in all eight windows | 33 |
| Delay cells of hold repair | at most 1,000 in all | 542 (213 on scan shift paths) | 33, cell census |
| Flow and sign-off hold | within 1 ps on the worst 100 paths | 0.09 ps at SS, 0.78 ps at FF | 33 |
| Setup at SS 0.63 V 100 C, func mode | slack >= 0 in every group, no exception added | +12.1 ps; accumulate loop +60.0 ps worst window | 33 |
| Hold, every corner, both modes | >= 0 at FF, with 6 ps kept for flat timing | +7.1 ps (FF), +11.4 ps (SS) | 33 |
| Scan shift | 100 MHz, 16 chains | +5.69 ns setup at SS; 16 chains of 756 and 757 flops, flushed | 33 |
| Enable and stall nets, no exception | met at SS and FF in both modes | +170.9 ps setup (SS), +21.4 ps hold (FF) | 33, enable and stall report |
| Clock insertion delay and skew | skew within the tree's 30 ps target in the clock report | SS 248.6 ps, skew 29.0 ps; FF 155.3 ps, skew 24.4 ps | 33, clock report |
| Clock gating | register banks and RAM clock pins gated | 10,365 of 12,103 flops (85.6%) and 17 of 17 RAM clock pins behind 55 gates | 33, clock-gating and gate-activity checks |
| Synchronous reset | no asynchronous set or reset | 0 flops with an asynchronous set or reset | 33, clock-gating check |
| Uncertainty and OCV | 30 ps setup, 8 ps hold, 5% (10% on the RAMs) | in the SDC, checked by `sdc` | 33 |
| Port budgets | inputs 450 ps, outputs and m_axis_tready 550 ps outside the block | in the SDC (353 and 253 ps inside); port skew 8.9 ps | 33 |
| Throughput | >= 4.0 pixels per cycle | 4.0 | 33, bench test=workload |
| Lost samples | 0 | 0 | 33, bench, every run |
| Latency, end of frame to last record | <= 800 cycles | 646 cycles | 33, bench test=workload |
| Outline | 3:2 at 52% starting utilization, die at most 21,830 um2 | 180.468 x 120.96 um (21,829.4 um2); 54.1% final | 33, views comparison |
| SLVT share | <= 25% of cells | 10.5% | 33 |
| Pins | inputs west, outputs east | every pin as in releases 1.5 and 1.4 | views comparison |
| Routing layers | M1 to M7 | signal M2 to M7, supply M1 to M7 | 33 |
| M7 reservation | >= 1/3 of the tracks | 36.0% in the same four bands, no block metal in them, none in the abstract LEF | 33, floorplan and abstract checks, views comparison |
| Static IR drop, estimate | within 1% for the block (3% per rail in all) | 0.60% (4.23 mV on VSS, 3.80 mV on VDD) | 33 |
| DRC, LVS, routing | clean | 0 router violations, DRC (50 of the 247 windows) and LVS pass | 33 |
| Coverage | 90% of lines and branches | 100% of lines, 98.4% of branches | 33 |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% in control; survivors 14, 20, 22, 91 | 33 |
| Equivalence, final netlist against the RTL | the project's own proof in full | EQUIVALENT (18 s) | 33 |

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
| `make release-1.6-views` (and `1.5` to `1.0`), `make compare-views` | rebuild a release from its commit in `build/release_1.6` and so on, and compare this layout's views with a rebuilt release's |
| `make equiv`, `scan-flush`, `xcheck`, `check-place`, `check-abstract`, `port-buffers`, `enable-stall`, `hold-correlation`, `clock-gating`, `gate-activity`, `ram-x`, `cell-census` | one check each, with a `-bad` target that plants a fault and must see it fail |
| `make loop-clock`, `make clock-report` | the clock arrivals at each window's accumulate loop, and the insertion delay and spread of the tree |

The Lamoille-PDAF release notes describe every target in full, the ECO, census and release 1.3 proof targets
among them, and `tools/README.rst` lists each target with the tool and script that runs it.

## Required tools

- `signoff`, the installed sign-off command, which judges the design. Only its SIGNOFF PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` names the four with
  their versions and the step each runs, and everything that names them is in `tools/`.
- Verilator, OpenROAD (pictures), KLayout (GDS), ImageMagick (the README's picture), Python 3, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Open

Releases 1.0 to 1.5 are signed off, each with SIGNOFF PASS under the release bars in a clean clone and every
own check passing on the same layout. Release 1.6 is signed off too: commit fa88ea0
gave SIGNOFF PASS with the release bars in a clean clone (run 34) and all twelve own checks passed, with one
target missed and listed (`views_pin_capacitance` below).

`signoff/pending` holds four rows of the project's own. `limits_cells` stands because the locked planned size
of 104,000 cells is twice the requirements' estimate of about 52,000, so the configuration tightens the size
bar to 1.5 times 52,000. `bench_ram_write_pin` and `bench_ram_stale_data` are misses that the locked bench
can't show since the RAM clocks are gated, and the clock-gate activity and `ram-x` checks find them instead.
`views_pin_capacitance` is release 1.6's one missed target: three input pins of each Liberty view differ from
release 1.4's by more than 0.3 fF or 10% (two are lower, where release 1.4's buffer or route was longer).

Release 1.6 takes up three weaknesses of release 1.5: delay cells of hold repair on the accumulate loop, output
buffers away from their pins, and the flow reading hold better than sign-off. Its own are setup at SS down to
+12.1 ps on the estimator's products, 112 RVT leaf buffers to hold the clock spread at 29.0 ps, and clock to
output up to 46 ps longer than release 1.4's. The release notes list all of them, among them four mutant
survivors that no port shows, 270 compare points of the RTL check that rest on random cycles, RAM models that
hold their read data while gated, and DRC on 50 of the die's 247 windows.

## Releases

| Release | Commit | Clock | Power | Runs (record, release) |
|---|---|---|---|---|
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
