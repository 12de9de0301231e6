# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.2 GHz (release 1.4; releases 1.2 and 1.3 at 1.1 GHz,
releases 1.0 and 1.1 at 1.0 GHz). It takes four 12-bit RAW pixels a cycle on an AXI4-Stream input, picks out
the left- and right-masked pixels, normalizes them by a gain grid and accumulates them into eight focus
windows, each backed by its own 128x64 register-file macro. After each frame it correlates the left and right
profiles of both exposures over two arrays of 32 lanes (shifts of -16 to +15 bins), blends the two curves,
fits the minimum to 1/64 bin and sends one 64-bit record per window to the statistics DMA.

![Routed layout](doc/images/routed.png)

The routed design of release 1.4 (die 180.5 x 121.0 um, the layout of runs 22 and 24): the gain RAM on the
west edge, the eight bin RAMs in face-to-face pairs against the north and south edges, the front end and the
windows' accumulators between them, and the lane arrays, estimator and record output to the east.

## Release 1.4

Release 1.4 is the 1.2 GHz grade: the func clock is 833 ps at SS (0.63 V, 100 C), with the function of
release 1.3, in release 1.3's outline, pins and M7 bands (the Lamoille-PDAF specification, section Speed
grade). Its layout was built anew from synthesis for the new clock.

- Release 1.3's change of the search-edge flag, an ECO on release 1.2's layout, is now the tree's RTL and
  bench.
- The budget of release 1.3's RTL at 833 ps, at global routing (run 19), had one group that missed: the
  estimator's blend (-2.8 ps); every other group kept +3.4 ps or more, the accumulate loop +22.2 ps. The one
  RTL change is the blend in two stages (change G2), which adds one cycle of latency (646 cycles) and 73
  flops. The accumulate loop stays one cycle with its structure unchanged.
- The flow's last stage swaps the LVT leaf clock buffers of the earliest registers to their RVT twins until
  the spread of the arrivals is within the tree's bound (seven leaves, run 21).
- The project's equivalence check now takes its hints from a synthesis of the RTL under proof, so that the
  final netlist of an ECO proves against its own RTL: release 1.3's ECO netlist, which had ended with no
  answer after 15 minutes, proves in 21 s (run 23).

Release 1.4 is commit bc77606. `make signoff SIGNOFF_ARGS=--release` in a clean clone of it rebuilt the design
from committed files in 48 minutes, gave SIGNOFF PASS with the release bars and passed all ten own checks (run
24), and its routed DEF is byte-identical to the record run's (run 22). Signed off: every check of the
sign-off command at 833 ps, with the four goals of the locked limits (throughput, lost samples, latency and
die area) and the project's goals on drop (1%), power (60 mW) and period (at most 0.8334 ns). Later commits
change only documents, run records and the Makefile's table of releases, by which `make release-1.4-views`
rebuilds release 1.4 from its commit in `build/release_1.4` and checks its routed DEF's SHA-256
(d38f48e9d775...). Left open: the three pending rows of the project's own and the weaknesses listed under
Status.

The hand-off views of release 1.4 come from `make views` (in `build/lamoille_pdaf/views/`) and are described,
with the pin, band, power, clock, port budget, reset and scan rules for the top and what changed from
release 1.3, in the Lamoille-PDAF integration notes in `doc/`. `make compare-views` set them beside release
1.3's (`doc/views_1.3_1.4.rst`): outline, pins, pin order, supply pins and M7 bands are the same.

## Earlier releases

Every earlier release stays buildable from its commit, and a clean clone of any of them rebuilds its routed
DEF byte for byte. `make release-1.3-views`, `release-1.2-views`, `release-1.1-views` or `release-1.0-views`
does so in `build/release_1.3` and so on, and checks the SHA-256 of the routed DEF of releases 1.3 and 1.2
(`make release-1.4-views` does the same for release 1.4).

| Release | Commit | Clock | Power | Signed off in | Layout |
|---|---|---|---|---|---|
| 1.3, search-edge flag on curves that are not flat | 596888f | 909 ps | 55.7 mW | runs 17, 18 | ECO on release 1.2's layout (`make eco-views` in that commit) |
| 1.2, the 1.1 GHz speed grade | 353f497 | 909 ps | 55.7 mW | runs 14, 15 | `make views` |
| 1.1, the power release | 810073b | 1000 ps | 52.4 mW | runs 11, 12 | `make views` |
| 1.0 | 387e5d2 | 1000 ps | 78.6 mW | runs 09, 10 | `make views` |

`make release-1.3-equiv` runs the project's proof of release 1.3's ECO final netlist against its RTL on that
rebuild (EQUIVALENT in 21 s), and `make release-1.3-equiv-bad` release 1.2's synthesized netlist against
release 1.3's RTL, which must be refuted (NOT-EQUIVALENT at the search-edge flag's register in 6 s).

## Targets and results

Figures come from the record run of release 1.4 (run 22, `make signoff SIGNOFF_ARGS=--record`, recorded in
`runs/`) unless the run column names another; release 1.3's (runs 17 and 18) are beside them.

| Target | Required | Release 1.4 | Release 1.3 | Run | Status |
|---|---|---|---|---|---|
| Function | release 1.3's, on the locked bench | every bench run passes; records as release 1.3, one cycle later | | 22 | met |
| Clock, func mode | 1.2 GHz (833 ps, goal at most 0.8334 ns); locked limit 1.0 ns | 833 ps | 909 ps | 22 | met |
| Setup at SS 0.63 V 100 C, func mode | slack >= 0 in every group, no exception added | +15.4 ps; accumulate loop +28.6 ps | +34.3 ps | 22 | met |
| Hold, every corner, both modes | >= 0 at FF, with 6 ps kept for flat timing | +7.0 ps (FF) | +7.0 ps (FF) | 22 | met |
| Power, sustained workload (test=workload, TT) | <= 60 mW | 59.4 mW at 1.2 GHz (RAMs 44.7 mW) | 55.7 mW at 1.1 GHz | 22 | met, estimate |
| Scan shift | 100 MHz, 16 chains | +5.68 ns setup at SS; 16 chains of 784 and 785 flops, flushed | +5.65 ns; 779 and 780 | 22 | met |
| Enable and stall nets, no exception | met at SS and FF in both modes | +142.7 ps setup (SS), +21.9 ps hold (FF) | +194.0 ps, +15.1 ps | 22, enable and stall report | met |
| Clock insertion delay and skew | skew within the tree's 30 ps target in the clock report | SS 237.4 ps, skew 27.4 ps; FF 148.6 ps, skew 19.7 ps | SS 237.1 ps, skew 27.7 ps; FF 147.4 ps, 20.2 ps | 22, clock report | met |
| Clock gating | register banks and RAM clock pins gated | 9,529 of 12,550 flops (75.9%) and 17 of 17 RAM clock pins behind 46 gates; no gate enabled without work, no access with its gate closed | 9,529 of 12,477 flops (76.4%), 17 of 17 RAM clock pins, 46 gates | 22, clock-gating and gate-activity checks | met |
| Synchronous reset | no asynchronous set or reset | 0 flops with an asynchronous set or reset | 0 | 22, clock-gating check | met |
| Uncertainty and OCV | 30 ps setup, 8 ps hold, 5% (10% on the RAMs) | in the SDC, checked by `sdc` | the same | 22 | met |
| Port budgets | inputs 450 ps, outputs and m_axis_tready 550 ps outside the block | in the SDC (353 and 253 ps inside); port skew 12.4 ps | 429 and 329 ps inside; 16.3 ps | 22 | met |
| Throughput | >= 4.0 pixels per cycle | 4.0 | 4.0 | 22, bench test=workload | met |
| Lost samples | 0 | 0, bin RAM words included | 0 | 22, bench, every run | met |
| Latency, end of frame to last record | <= 800 cycles | 646 | 645 | 22, bench test=workload | met |
| Cells | about 52,000 placed | 56,405 at LANES = 32 | 52,072 | 22 | over by 8.5%, see Status |
| Outline | 3:2 at 52% starting utilization, die at most 21,830 um2 | die 180.468 x 120.96 um (21,829.4 um2), as release 1.3; 56.8% final | the same; 55.2% final | 22, views comparison | met |
| SLVT share | <= 25% of cells | 13.3% (7,486 cells) | 10.9% | 22 | met |
| Pins | inputs west, outputs east, as release 1.3 | every pin as in release 1.3 | | views comparison | met |
| Routing layers | M1 to M7 | signal M2 to M7, supply M1 to M7 | the same | 22 | met |
| M7 reservation | >= 1/3 of the tracks | 36.0% in the same four bands, no block metal in them, none in the abstract LEF | the same | 22, floorplan and abstract checks, views comparison | met |
| Static IR drop | within 1% for the block (3% per rail in all) | 0.66% (VSS, 4.6 mV) | 0.63% (VSS) | 22 | met, estimate |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same | 22 | met |
| Coverage | 90% of lines and branches | 100%, 98.4% | 100%, 98.4% | 22 | met, see note |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% | 90%, 95% | 22 | met, see note |
| Equivalence, final netlist against the RTL | the project's own proof in full | EQUIVALENT in 19 s | no answer after 15 minutes (EQUIVALENT in 21 s with the new hints, run 23) | 22, 23 | met |

The power of release 1.4 is that of the same workload at 1.2 GHz: 41.4 mW of instance power, the SRAMs'
Liberty power included, and the nine SRAMs' fixed 18 mW. Release 1.3's 37.7 mW scaled by 909/833 gives 41.1
mW, so the added flops, repair cells and SLVT cells cost about 0.3 mW. The clock report gives the late mean
insertion delay and the spread of the late arrivals over all registers; the sign-off command's `clock_skew_ns`
is 24.5 ps, and its `clocks` check passes. Per group, the 833 ps budget of the final layout is in
`runs/22_budget_final.rst` (every group +11.0 ps or more, the accumulate loop +28.6 ps, no delay cell of hold
repair on any group's worst path), and the budget that planned the grade, from release 1.3's RTL at 833 ps at
global routing, in `runs/19_budget_global_route.rst`.

Coverage: three of the four branches that no run takes are the hold arms of the configuration sets' load
conditions (`else` of `if (write)` and of `if (start_frame)`), which their clock gates leave unreachable. They
are kept so that the gates save power and decide nothing; the fourth, in the scaler, was open in release
1.0.

Mutants: the survivors are described under Status.

## Status

The RTL changed after the freeze for release 1.1 (the release 1.0 power report), release 1.3 (the failing
bench of run 16) and release 1.4 (the 833 ps budget of run 19, change G2); release 1.2 changed none
(specification, section RTL freeze). The die outline of 180.468 x 120.96 um (21,829.4 um2) is held by a goal
of the locked limits, and the core size and pins by the flow's settings.

Signed off: release 1.4 (run 24), release 1.3 (run 18), release 1.2 (run 15), release 1.1 (run 12) and release
1.0 (run 10), each with SIGNOFF PASS under the release bars in a clean clone and every own check passing on
the same layout. The RAM paths rest on a typical-only timing view and the macro power on Liberty plus the
specification's 2 mW per SRAM, so those figures are estimates, as the sign-off command notes.

Open: `signoff/pending` holds three rows of the project's own. `limits_cells`: the locked planned size of
104,000 cells is twice the requirements' estimate of about 52,000, so the configuration tightens the size bar
to 1.5 times 52,000. `bench_ram_write_pin` and `bench_ram_stale_data`: two misses that the locked bench can't
show since the RAM clocks are gated (a write enable pin tied high behind its gate, and a design that uses
stale RAM data), each found by an own check instead (clock-gate activity and `ram-x`).

Known weaknesses:

- The placed cell count, 56,405, is 8.5% over the requirements' estimate of about 52,000 (release 1.3:
  52,072). Synthesis for 833 ps and the flow's repair at the tighter clock add the cells; LANES stays 32,
  since it sets the search range and the bins each lane sums (the function of release 1.3), and 30 lanes would
  change the records.
- Power is 59.4 mW at 1.2 GHz (RAMs 44.7 mW) against the 60 mW target, a margin of 0.6 mW. The SRAMs are
  counted at 2 mW each on top of their Liberty, so the figure is a high-side estimate, but a later change that
  adds registers or SLVT cells has little room.
- Hold at FF is +7.0 ps, 1 ps above the 6 ps kept for flat timing at the top.
- The utilization at the floorplan is 0.529 against the plan's 0.52 within 0.01, so about 20 um2 of cells are
  left before the floorplan check fails; a pipeline stage of about 100 flops would need area found elsewhere
  first.
- The project's proof of an ECO's final netlist now takes hints from a synthesis of the RTL under proof. A
  netlist that its RTL no longer matches is refuted by a paired proof, register by register against that
  synthesis's reading of the RTL, which takes the synthesis's register record on trust, so the paired proof
  serves only to refute; the free-register proof still ends with no answer on that input (run 23).
- Mutants of the sign-off draw that no port shows: 20 and 23 (the estimator's stall condition stuck inactive
  and its bank gate stuck open, behind `a_bank_gate_work` and `a_hold_gate_work`), 91 (the front-end enable
  stuck on, behind `a_control_gate_work`) and 14 (a bin RAM's write enable pin tied high behind its gated
  clock); they are release 1.3's survivors 19, 22, 91 and 14, numbered anew by the draw. The clock-gate
  activity check finds a bank gate held open and a bin RAM's write enable pin tied high.
- The sign-off command's RTL check proves the final netlist on all but 270 of its 38,945 compare points (the
  normalizer's product registers, which synthesis builds anew for the clock); those rest on 20,000 random
  cycles, and the check passed with that note. The project's own proof of the final netlist against the RTL is
  complete (EQUIVALENT in 19 s).
- The RAM models keep their read data while their clock is gated, where the kit promises nothing; the bench
  alone can't see a design that uses stale RAM data. The `ram-x` check runs every bench run with the data
  unknown after each cycle without a read, and its -bad target shows that it finds such a design.
- The own checks that simulate run at clocks of their own (the clock-gate activity and `ram-x` checks at the
  bench's default of 1.0 ns); they judge function, enables and unknown values, not timing. The sign-off
  command runs every bench run, the workload for power included, at 833 ps.
- Bench checks whose data comes from the simulator's random numbers can give different verdicts in different
  simulators. Only the stall sweep's data has been made independent of them.
- The ECO targets (`eco-src` to `eco-footprint`) stay the block's method for a later ECO on the layout that
  this tree builds, with `eco/signoff.toml` as the template of its sign-off configuration. With no patch in
  `eco/`, `make eco-src` fails, and the ECO targets have not been run on release 1.4's layout.

DRC runs on 50 of the die's 247 windows, as the sign-off command draws them. The flow's last stage found no
setup or hold to repair on release 1.4's routed layout (it swapped seven leaf clock buffers to RVT); its
repair branches have never run on this design.

## Building and testing

The test command is

    bash .ci/run

It runs the sign-off command on the function checks (lock, design, bench, coverage and mutants), the flow
through placement with its checks of constraints, macros and supplies, the equivalence check of the placed
netlist against the RTL, the early sign-off on the placed DEF, the floorplan check, the clock-gate activity
check, the bench with RAM read data unknown after each cycle without a read, and the failing inputs of these
checks, and ends with a line of passed and failed steps. It takes about 20 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement and the floorplan check |
| `make views` | everything to the routed GDS and the hand-off views in `build/lamoille_pdaf/views/`: GDS, abstract LEF, netlist, Liberty for func at SS, TT and FF and for shift at SS and FF, SPEF for SS, TT and FF, SDC for func and shift, the pin order, the scan chain order and `MANIFEST.txt` |
| `make signoff` | `make views`, the whole sign-off run, and the project's own checks on the same layout: floorplan and scan targets with the SLVT share, the abstract's M7 bands, the enable and stall report in both modes, the clock report, clock gating of flops and RAM clock pins and asynchronous resets, the four-state reset simulation, the clock-gate activity, the bench with RAM read data unknown after each cycle without a read, the scan flush and the equivalence check of the final netlist against the RTL. It fails, with one line naming each failure, unless the verdict is SIGNOFF PASS and every own check passed. `SIGNOFF_ARGS` passes options such as `--release` or `--record`; `SIGNOFF_LAYOUT=eco` signs off a pending ECO's layout with its own configuration (`signoff/lamoille_pdaf_eco.toml`, written from `eco/signoff.toml`) and adds the footprint check |
| `make eco-views` | a pending ECO: `eco-src` (the patches in `eco/` on a copy of the RTL and bench), `eco-netlist` (the layout's synthesized and final netlists patched, with a diff of each), `eco-layout` (the routed database takes the patched netlist, then the flow's ECO stage and the clock report), `eco-gds` and the views in `build/eco/lamoille_pdaf/views/`; `make eco-footprint` judges its footprint against the routed DEF by name |
| `make signoff-bad` | the same target on a copy of the configuration with a 400 ps clock, which must fail |
| `make closure-paths` | the worst paths by group from the last sign-off run's timing |
| `make path-budget` | the worst setup path of each group split into clock, clock to output, logic, wire, setup, uncertainty, port delay, derates and hold-repair cells, at global route (`BUDGET_STAGE=final` for the routed layout) |
| `make release-1.4-views` (and `1.3`, `1.2`, `1.1`, `1.0`), `make compare-views` | rebuild a release from its commit in `build/release_1.4` and so on, and write the comparison of this layout's views, netlist, parasitics, constraints, clock and power with release 1.3 as rebuilt to `doc/views_1.3_1.4.rst` (`COMPARE_RELEASE=1.2` and so on for the others) |
| `make release-1.3-equiv`, `make release-1.3-equiv-bad` | the project's proof on release 1.3 as rebuilt: its ECO final netlist against its RTL, and release 1.2's synthesized netlist against it, which must be refuted |
| `make readme-picture` | the README's picture of the routed layout |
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
power, the speed grades, the ECO of release 1.3, RTL freeze and the final figures), the Lamoille-PDAF
interface (ports, configuration map, records, and what is seen wherever requests meet), the Lamoille-PDAF
integration notes (views, pins, M7 bands, power, clock, port budgets, reset and scan for the top-level owner,
and the changes from each earlier release, with the views comparisons) and the Lamoille-PDAF design review
(each finding with its fix and covering test). `eco/` holds the method for a later ECO: the netlist patch
script, the layout script, the footprint script and its faults, and the template of its sign-off
configuration. `runs/` holds the table of runs, a record of each run that decided something, the recorded
sign-off figures, and the figures of earlier releases for the views comparison. `signoff/` holds the sign-off
configuration, the locked limits and the pending list of open items with their figures.
