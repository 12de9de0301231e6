# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.1 GHz (release 1.2; releases 1.0 and 1.1 at 1.0 GHz). It
takes four 12-bit RAW pixels a cycle on an AXI4-Stream input, picks out the left- and right-masked pixels,
normalizes them by a gain grid and accumulates them into eight focus windows, each backed by its own 128x64
register-file macro. After each frame it correlates the left and right profiles of both exposures over two
arrays of 32 lanes (shifts of -16 to +15 bins), blends the two curves, fits the minimum to 1/64 bin and sends
one 64-bit record per window to the statistics DMA.

![Routed layout](doc/images/routed.png)

The routed design of release 1.2 (run 14, die 180.5 x 121.0 um): the gain RAM on the west edge, the eight bin
RAMs in face-to-face pairs against the north and south edges, the front end and the windows' accumulators
between them, and the lane arrays, estimator and record output to the east.

## Release 1.2

Release 1.2 is a 1.1 GHz speed grade: the same function, outline, pins, M7 bands and testbench as release
1.1, closed at 909 ps at SS (0.63 V, 100 C) with every target of release 1.1 held. The RTL is unchanged.
Synthesis ran again for the new clock; each bin RAM's read and write clock gates now hang on the tree through
a buffer of their own and take the fastest gate, so that the two clocks of the accumulate loop part only at
the gates; and the RAM write data's short paths get their hold delay at their registers, off the loop (the
Lamoille-PDAF specification, section Speed grade).

Release 1.2 is commit 353f497. `make signoff SIGNOFF_ARGS=--release` in a clean clone of it rebuilt the
design from its sources, gave SIGNOFF PASS with the release bars, and passed all ten own checks (run 15).
Later commits change only documents and run records; the design, flow, constraints and checks are as
released. Signed off: every check of the sign-off command (function, equivalence, timing, layout, power and
IR drop) at 909 ps within the frozen outline, with the goals of at most 0.9091 ns and 60 mW met (0.909 ns,
55.7 mW). Left open: the three pending rows of the project's own and the weaknesses listed under Status.

Earlier releases stay buildable from their commits: release 1.1 (the power release, 1.0 GHz, 52.4 mW) is
commit 810073b, signed off in runs 11 and 12, and release 1.0 is commit 387e5d2, signed off in runs 09 and
10. A clean clone of either rebuilds its routed DEF byte for byte, and `make release-1.1-views` or `make
release-1.0-views` does so in `build/release_1.1` or `build/release_1.0`.

The hand-off views come from `make views` and are described, with the pin, band, power, clock, port budget,
reset and scan rules for the top and what changed from release 1.1, in the Lamoille-PDAF integration notes in
`doc/`.

## Targets and results

Figures come from the record run of release 1.2 (run 14, `make signoff SIGNOFF_ARGS=--record` on commit
66759de, recorded in `runs/`) unless the run column names another; release 1.1's are beside them.

| Target | Required | Release 1.2 | Release 1.1 | Run | Status |
|---|---|---|---|---|---|
| Clock, func mode | 1.1 GHz speed grade (909 ps, goal at most 0.9091 ns); locked limit 1.0 ns | 909 ps | 1000 ps | 14 | met |
| Setup at SS 0.63 V 100 C, func mode | slack >= 0 | +34.3 ps; accumulate loop +39.2 ps | +25.7 ps; loop +46.0 ps (at 1000 ps) | 14 | met |
| Hold, every corner, both modes | >= 0 at FF, with 6 ps kept for flat timing | +7.0 ps (FF); RAM inputs +8.5 ps | +6.9 ps; RAM inputs +11.2 ps | 14 | met |
| Power, sustained workload (test=workload, TT) | <= 60 mW | 55.7 mW at 1.1 GHz (RAMs 42.6 mW) | 52.4 mW at 1.0 GHz | 14 | met, estimate |
| Scan shift | 100 MHz, 16 chains | +5.65 ns setup at SS; 16 chains of 779 and 780 flops, flushed | +5.66 ns | 14 | met |
| Enable and stall nets, no exception | met at SS and FF in both modes | +194.1 ps setup (SS), +15.1 ps hold (FF) | +203.1 ps, +19.6 ps | 14, enable and stall report | met |
| Clock insertion delay and skew | skew within the tree's 30 ps target in the clock report | SS 237.1 ps, skew 27.7 ps; FF 147.4 ps, skew 20.2 ps | SS 241.0 / 33.7 ps, FF 149.8 / 26.4 ps | 14, clock report | met |
| Clock gating | register banks and RAM clock pins gated | 9,529 of 12,477 flops (76.4%) and 17 of 17 RAM clock pins behind 46 gates; no gate enabled without work, no access with its gate closed | the same | 14, clock-gating and gate-activity checks | met |
| Synchronous reset | no asynchronous set or reset | 0 flops with an asynchronous set or reset | 0 | 14, clock-gating check | met |
| Uncertainty and OCV | 30 ps setup, 8 ps hold, 5% (10% on the RAMs) | in the SDC, checked by `sdc` | the same | 14 | met |
| Port budgets | inputs 450 ps, outputs and m_axis_tready 550 ps outside the block | in the SDC (429 and 329 ps inside); port skew 16.3 ps | 520 and 420 ps inside; 17.8 ps | 14 | met |
| Throughput | >= 4.0 pixels per cycle | 4.0 | 4.0 | 14, bench test=workload | met |
| Lost samples | 0 | 0, bin RAM words included | 0 | 14, bench, every run | met |
| Latency, end of frame to last record | <= 800 cycles | 645 | 645 | 14, bench test=workload | met |
| Cells | about 52,000 placed | 52,071 at LANES = 32 | 53,220 | 14 | met |
| Outline | 3:2 at 52% starting utilization, die at most 21,830 um2 | die 180.468 x 120.96 um (21,829.4 um2), frozen; 55.2% final | the same; 55.5% | 14 | met, frozen |
| SLVT share | <= 25% of cells | 10.9% | 10.9% | 14 | met |
| Pins | inputs west, outputs east, as release 1.1 | every pin as in release 1.1 | | 14, views comparison | met |
| Routing layers | M1 to M7 | signal M2 to M7, supply M1 to M7 | the same | 14 | met |
| M7 reservation | >= 1/3 of the tracks | 36.0% in the same four bands, no block metal in them, none in the abstract LEF | the same | 14, floorplan and abstract checks | met |
| Static IR drop | <= 3% per rail (1% kept for the block) | 0.63% (VSS), 0.56% (VDD) | 0.59%, 0.53% | 14 | met, estimate |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same | 14 | met |
| Coverage | 90% of lines and branches | 100%, 98.4% | 100%, 98.4% | 14 | met, see note |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% | 90%, 95% | 14 | met, see note |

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

The RTL changed after the freeze for release 1.1 only, with the release 1.0 power report as the reason
(specification, section RTL freeze); release 1.2 changes none, since the 909 ps timing report of its first
run showed no path group that misses. The die outline of 180.468 x 120.96 um (21,829.4 um2) is held by a goal
of the locked limits, and the core size and pins by the flow's settings.

Signed off: release 1.2 (run 15), release 1.1 (run 12) and release 1.0 (run 10), each with SIGNOFF PASS under
the release bars in a clean clone and every own check passing on the same layout. The RAM paths rest on a
typical-only timing view and the macro power on Liberty plus the specification's 2 mW per SRAM, so those
figures are estimates, as the sign-off command notes.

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
- The sign-off command's RTL check proved the final netlist at 909 ps on all but 295 of its 38,726 compare
  points (the normalizer's product registers, which synthesis built anew for the faster clock); those rest
  on 20,000 random cycles, and the check passed with that note. The project's own equivalence check proves
  the same netlist equal to the RTL in full.
- One window's worst loop path (window 0) still holds a delay cell of hold repair (51.6 ps) on the write
  data of a sum bit whose short path met the hold margin when the registers were padded; the loop keeps
  +50 ps there on the flow's extraction.
- Hold at FF is +7.0 ps, 1 ps above the 6 ps kept for flat timing at the top.
- The own checks that simulate run at clocks of their own (the clock-gate activity and `ram-x` checks at the
  bench's default of 1.0 ns); they judge function, enables and unknown values, not timing. The sign-off
  command runs every bench run, the workload for power included, at 909 ps.
- Bench checks whose data comes from the simulator's random numbers can give different verdicts in
  different simulators. Only the stall sweep's data has been made independent of them.

DRC runs on 50 of the die's 247 windows, as the sign-off command draws them. The ECO stage's setup-repair
branch has never run on this design, because the routed design met setup, and its hold branch did not run
in release 1.2 either.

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
| `make path-budget` | the worst setup path of each group split into clock, clock to output, logic, wire, setup, uncertainty, port delay, derates and hold-repair cells, at global route (`BUDGET_STAGE=final` for the routed layout) |
| `make release-1.1-views`, `make release-1.0-views`, `make compare-views` | rebuild an earlier release from its commit in `build/release_1.1` or `build/release_1.0`, and write the comparison of this layout's views, constraints, clock and power with release 1.1 (`COMPARE_RELEASE=1.0` for 1.0) to `doc/views_1.1_1.2.rst` |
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
port budgets, reset and scan for the top-level owner, and the changes from releases 1.1 and 1.0) and the
Lamoille-PDAF design review (each finding with its fix and covering test). `runs/` holds the table of runs, a
record of each run that decided something, the recorded sign-off figures, and the figures of releases 1.0 and
1.1 for the views comparison.
`signoff/` holds the sign-off configuration, the locked limits and the pending list of open items with
their figures.
