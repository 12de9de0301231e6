# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.2 GHz (releases 1.4 to 1.6; releases 1.2 and 1.3 at 1.1 GHz,
releases 1.0 and 1.1 at 1.0 GHz). It takes four 12-bit RAW pixels a cycle on an AXI4-Stream input, picks out
the left- and right-masked pixels, normalizes them by a gain grid and accumulates them into eight focus
windows, each backed by its own 128x64 register-file macro. After each frame it correlates the left and right
profiles of both exposures over two arrays of 32 lanes (shifts of -16 to +15 bins), blends the two curves,
fits the minimum to 1/64 bin and sends one 64-bit record per window to the statistics DMA.

<img src="doc/images/routed.png" alt="Routed layout" width="480">

The routed design of release 1.6 (run @@record_run@@), with the gain RAM on the west edge, the eight bin RAMs
in face-to-face pairs against the north and south edges, the front end and the windows' accumulators between
them, and the lane arrays, estimator and record output to the east.

## Release 1.6

Release 1.6 is a respin of the 1.2 GHz grade (833 ps at SS, 0.63 V, 100 C) for views that the top can keep.
The port buffers are fixed at their pins after placement, the accumulate loop's clock arrivals are planned
again so that hold repair needs no delay cell on the loop, and the flow reads hold as sign-off reads it. The
Lamoille-PDAF integration notes explain the clock pin's minimum pulse width, and the Lamoille-PDAF release
notes in `doc/` keep the story of every release, with release 1.6's known issues.

## Targets and results

Figures come from the record run of release 1.6 (run @@record_run@@, `make signoff SIGNOFF_ARGS=--record` at
commit @@commit@@) unless the run column names another. The RAM paths rest on a typical-only timing view and
the macro power on Liberty plus the specification's 2 mW per SRAM, so the power and IR drop are estimates.

| Target | Required | Release 1.6 | Run |
|---|---|---|---|
| Function | release 1.4's, on the locked bench | @@function@@ | @@record_run@@ |
| Clock, func mode | 1.2 GHz (833 ps, goal at most 0.8334 ns); locked limit 1.0 ns | @@period_ps@@ | @@record_run@@ |
| Power, sustained workload (test=workload, TT), estimate | <= 57.0 mW (goal), and at most 53.5 mW for this release | @@power_mw@@ (RAMs @@macro_power_mw@@) | @@record_run@@ |
| Placed cells | <= 54,000 (goal); about 52,000 estimated | @@placed_cells@@ at LANES = 32 | @@record_run@@ |
| Cell area | <= 8,600 um2 (goal) | @@cell_area_um2@@ | @@record_run@@ |
| Utilization at the floorplan | <= 0.525, and 0.52 within 0.01 | @@start_utilization@@ | @@record_run@@, floorplan check |
| Port buffers | within 5 um of their pins | @@port_buffer_distance@@ | @@record_run@@ |
| Delay cells of hold repair on the accumulate loop | none | @@loop_hold_cells@@ | @@record_run@@ |
| Delay cells of hold repair | at most 1,000 in all | @@hold_cells@@ (@@shift_hold_cells@@ on scan shift paths) | @@record_run@@, cell census |
| Flow and sign-off hold | within 1 ps on the worst 100 paths | @@hold_flow_signoff_ps@@ | @@record_run@@ |
| Setup at SS 0.63 V 100 C, func mode | slack >= 0 in every group, no exception added | @@setup_slack_ps@@; accumulate loop @@loop_slack_ps@@ | @@record_run@@ |
| Hold, every corner, both modes | >= 0 at FF, with 6 ps kept for flat timing | @@hold_ff_ps@@ (FF), @@hold_ss_ps@@ (SS) | @@record_run@@ |
| Scan shift | 100 MHz, 16 chains | @@shift_setup_ns@@ setup at SS; 16 chains of @@chain_lengths@@ flops, flushed | @@record_run@@ |
| Enable and stall nets, no exception | met at SS and FF in both modes | @@enable_stall_setup_ps@@ setup (SS), @@enable_stall_hold_ps@@ hold (FF) | @@record_run@@, enable and stall report |
| Clock insertion delay and skew | skew within the tree's 30 ps target in the clock report | SS @@insertion_ss_ps@@, skew @@skew_ss_ps@@; FF @@insertion_ff_ps@@, skew @@skew_ff_ps@@ | @@record_run@@, clock report |
| Clock gating | register banks and RAM clock pins gated | @@gated_flops@@ flops and @@gated_ram_pins@@ RAM clock pins behind @@clock_gates@@ gates | @@record_run@@, clock-gating and gate-activity checks |
| Synchronous reset | no asynchronous set or reset | @@async_reset_flops@@ flops with an asynchronous set or reset | @@record_run@@, clock-gating check |
| Uncertainty and OCV | 30 ps setup, 8 ps hold, 5% (10% on the RAMs) | @@uncertainty_ocv@@ | @@record_run@@ |
| Port budgets | inputs 450 ps, outputs and m_axis_tready 550 ps outside the block | @@port_budgets@@; port skew @@port_skew_ps@@ | @@record_run@@ |
| Throughput | >= 4.0 pixels per cycle | @@pixels_per_cycle@@ | @@record_run@@, bench test=workload |
| Lost samples | 0 | @@lost_samples@@ | @@record_run@@, bench, every run |
| Latency, end of frame to last record | <= 800 cycles | @@latency_cycles@@ | @@record_run@@, bench test=workload |
| Outline | 3:2 at 52% starting utilization, die at most 21,830 um2 | @@die@@; @@final_utilization@@ final | @@record_run@@, views comparison |
| SLVT share | <= 25% of cells | @@slvt_share@@ | @@record_run@@ |
| Pins | inputs west, outputs east | @@pins@@ | views comparison |
| Routing layers | M1 to M7 | @@routing_layers@@ | @@record_run@@ |
| M7 reservation | >= 1/3 of the tracks | @@m7_reservation@@ | @@record_run@@, floorplan and abstract checks, views comparison |
| Static IR drop, estimate | within 1% for the block (3% per rail in all) | @@ir_drop@@ | @@record_run@@ |
| DRC, LVS, routing | clean | @@drc_lvs_routing@@ | @@record_run@@ |
| Coverage | 90% of lines and branches | @@coverage@@ | @@record_run@@ |
| Mutants | 85% of 30, 70% of 20 in control | @@mutants@@ | @@record_run@@ |
| Equivalence, final netlist against the RTL | the project's own proof in full | @@equivalence@@ | @@record_run@@ |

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
| `make release-1.5-views` (and `1.4` to `1.0`), `make compare-views` | rebuild a release from its commit in `build/release_1.5` and so on, and compare this layout's views with a rebuilt release's |
| `make equiv`, `scan-flush`, `xcheck`, `check-place`, `check-abstract`, `enable-stall`, `clock-gating`, `gate-activity`, `ram-x` | one check each, with a `-bad` target that plants a fault and must see it fail |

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
own check passing on the same layout. Release 1.6 is @@release_1_6_status@@.

`signoff/pending` holds three rows of the project's own. `limits_cells` stands because the locked planned size
of 104,000 cells is twice the requirements' estimate of about 52,000, so the configuration tightens the size
bar to 1.5 times 52,000. `bench_ram_write_pin` and `bench_ram_stale_data` are misses that the locked bench
can't show since the RAM clocks are gated, and the clock-gate activity and `ram-x` checks find them instead.

Release 1.6 takes up three weaknesses of release 1.5: delay cells of hold repair on the accumulate loop, output
buffers away from their pins, and the flow reading hold better than sign-off. The release notes list the
others in full, among them four mutant survivors that no port shows, 271 compare points of the RTL check that
rest on random cycles, RAM models that hold their read data while gated, and DRC on 50 of the die's 247
windows.

## Releases

| Release | Commit | Clock | Power | Runs (record, release) |
|---|---|---|---|---|
| 1.6, views that the top can keep | @@commit@@ | 833 ps | @@power_mw@@ | @@record_run@@, @@release_run@@ |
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
