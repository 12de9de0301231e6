# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.2 GHz (releases 1.4 and 1.5; releases 1.2 and 1.3 at 1.1 GHz,
releases 1.0 and 1.1 at 1.0 GHz). It takes four 12-bit RAW pixels a cycle on an AXI4-Stream input, picks out
the left- and right-masked pixels, normalizes them by a gain grid and accumulates them into eight focus
windows, each backed by its own 128x64 register-file macro. After each frame it correlates the left and right
profiles of both exposures over two arrays of 32 lanes (shifts of -16 to +15 bins), blends the two curves,
fits the minimum to 1/64 bin and sends one 64-bit record per window to the statistics DMA.

![Routed layout](doc/images/routed.png)

The routed design of release 1.5 (die 180.5 x 121.0 um, the layout of runs 27 and 28): the gain RAM on the
west edge, the eight bin RAMs in face-to-face pairs against the north and south edges, the front end and the
windows' accumulators between them, and the lane arrays, estimator and record output to the east.

## Release 1.5

Release 1.5 is the power and area recovery of the 1.2 GHz grade: the func clock stays 833 ps at SS (0.63 V,
100 C), with the function, records, latency, outline, pins and M7 bands of release 1.4 (the Lamoille-PDAF
specification, section Power and area recovery). A census of release 1.4's layout and record run (run 25)
came first, and each change has its cause in it:

- The gain RAM is read only when a sample's cell differs from the last read's (R1): 3,072 of its 4,288
  accesses on the workload held a word that the holding register already had.
- A bin RAM write of a sum that the next update of the same bin rewrites is dropped (R2): 7,680 of 24,672 sum
  writes were never read.
- The windows' settings copy is removed, the windows match against the active set (R3), and the forward
  register and the frame-result set are clocked only when they load (R4, R5): 456 fewer flops, and 1,738
  flops on the free clock where there were 3,021.
- The flow orders each scan chain by clock leaf once the tree is built (F1): the shift paths took 2,243
  delay cells of hold repair, since the chains crossed leaves on 5,842 links, and now take 241.
- The flow's implementation mode no longer times `scan_en` at the func clock (F2), which took setup repair
  from 3,943 cells to 1,072 and 2,294 SLVT cells off the `scan_en` tree.

Release 1.5 is commit 05b5744. Its record run (run 27) gave SIGNOFF PASS with every goal (power at most 57.0
mW, placed cells at most 54,000, cell area at most 8,600 um2) and passed all ten own checks.
`make signoff SIGNOFF_ARGS=--release` in a clean clone of it rebuilt the design from committed files in about
40 minutes, gave SIGNOFF PASS with the release bars and passed all ten own checks (run 28), and its routed DEF
is byte-identical to the record run's. Signed off: every check of the sign-off command at 833 ps, with the
four goals of the locked limits (throughput, lost samples, latency and die area) and the project's goals on
drop (1%), power (57.0 mW), period (at most 0.8334 ns), placed cells (54,000) and cell area (8,600 um2). Later
commits change only documents, run records and the Makefile's table of releases, by which `make
release-1.5-views` rebuilds release 1.5 from its commit in `build/release_1.5` and checks its routed DEF's
SHA-256 (e8ccaf6a6280...); it did so after the declaration, byte for byte (run 28's record). Left open: the three pending rows of the project's own and the weaknesses listed
under Status.

The hand-off views of release 1.5 come from `make views` (in `build/lamoille_pdaf/views/`) and are described,
with the pin, band, power, clock, port budget, reset and scan rules for the top and what changed from
release 1.4, in the Lamoille-PDAF integration notes in `doc/`. `make compare-views` set them beside release
1.4's (`doc/views_1.4_1.5.rst`): outline, pins, pin order, supply pins, M7 bands and constraints are the same;
the Liberty arcs, scan chains, netlist and power changed.

## Earlier releases

Every earlier release stays buildable from its commit, and a clean clone of any of them rebuilds its routed
DEF byte for byte. `make release-1.4-views`, `release-1.3-views`, `release-1.2-views`, `release-1.1-views` or
`release-1.0-views` does so in `build/release_1.4` and so on, and checks the SHA-256 of the routed DEF of
releases 1.4, 1.3 and 1.2 (`make release-1.5-views` does the same for release 1.5).

| Release | Commit | Clock | Power | Signed off in | Layout |
|---|---|---|---|---|---|
| 1.4, the 1.2 GHz grade | bc77606 | 833 ps | 59.4 mW | runs 22, 24 | `make views` |
| 1.3, search-edge flag on curves that are not flat | 596888f | 909 ps | 55.7 mW | runs 17, 18 | ECO on release 1.2's layout (`make eco-views` in that commit) |
| 1.2, the 1.1 GHz speed grade | 353f497 | 909 ps | 55.7 mW | runs 14, 15 | `make views` |
| 1.1, the power release | 810073b | 1000 ps | 52.4 mW | runs 11, 12 | `make views` |
| 1.0 | 387e5d2 | 1000 ps | 78.6 mW | runs 09, 10 | `make views` |

`make release-1.3-equiv` runs the project's proof of release 1.3's ECO final netlist against its RTL on that
rebuild (EQUIVALENT in 21 s), and `make release-1.3-equiv-bad` release 1.2's synthesized netlist against
release 1.3's RTL, which must be refuted (NOT-EQUIVALENT at the search-edge flag's register in 6 s).

## Targets and results

Figures come from the record run of release 1.5 (run 27, `make signoff SIGNOFF_ARGS=--record`, recorded in
`runs/`) unless the run column names another; release 1.4's (runs 22 and 24) are beside them.

| Target | Required | Release 1.5 | Release 1.4 | Run | Status |
|---|---|---|---|---|---|
| Function | release 1.4's, on the locked bench | every bench run passes; records and latency as release 1.4 | | 27 | met |
| Clock, func mode | 1.2 GHz (833 ps, goal at most 0.8334 ns); locked limit 1.0 ns | 833 ps | 833 ps | 27 | met |
| Power, sustained workload (test=workload, TT) | <= 57.0 mW (goal; 60 mW up to release 1.4) | 52.5 mW at 1.2 GHz (RAMs 39.7 mW) | 59.4 mW (RAMs 44.7 mW) | 27 | met, estimate |
| Placed cells | <= 54,000 (goal); about 52,000 estimated | 51,537 at LANES = 32 | 56,405 | 27 | met |
| Cell area | <= 8,600 um2 (goal) | 8,361.4 um2 | 8,838.0 um2 | 27 | met |
| Utilization at the floorplan | <= 0.525, and 0.52 within 0.01 | 0.518 | 0.529 | 27, floorplan check | met |
| Delay cells of hold repair | counted before and after | 1,256 (241 on scan shift paths) | 2,781 (2,243) | 25, 27, cell census | counted |
| Setup at SS 0.63 V 100 C, func mode | slack >= 0 in every group, no exception added | +26.2 ps; accumulate loop +34.4 ps | +15.4 ps; +28.6 ps | 27 | met |
| Hold, every corner, both modes | >= 0 at FF, with 6 ps kept for flat timing | +8.0 ps (FF), +7.0 ps (SS) | +7.0 ps (FF), +19.1 ps (SS) | 27 | met |
| Scan shift | 100 MHz, 16 chains | +5.70 ns setup at SS; 16 chains of 756 and 757 flops, flushed | +5.68 ns; 784 and 785 | 27 | met |
| Enable and stall nets, no exception | met at SS and FF in both modes | +157.4 ps setup (SS), +16.5 ps hold (FF) | +142.7 ps, +21.9 ps | 27, enable and stall report | met |
| Clock insertion delay and skew | skew within the tree's 30 ps target in the clock report | SS 233.9 ps, skew 27.9 ps; FF 146.7 ps, skew 20.8 ps | SS 237.4 ps, 27.4 ps; FF 148.6 ps, 19.7 ps | 27, clock report | met |
| Clock gating | register banks and RAM clock pins gated | 10,365 of 12,103 flops (85.6%) and 17 of 17 RAM clock pins behind 55 gates; no gate enabled without work, no access with its gate closed | 9,529 of 12,550 flops (75.9%), 46 gates | 27, clock-gating and gate-activity checks | met |
| Synchronous reset | no asynchronous set or reset | 0 flops with an asynchronous set or reset | 0 | 27, clock-gating check | met |
| Uncertainty and OCV | 30 ps setup, 8 ps hold, 5% (10% on the RAMs) | in the SDC, checked by `sdc` | the same | 27 | met |
| Port budgets | inputs 450 ps, outputs and m_axis_tready 550 ps outside the block | in the SDC (353 and 253 ps inside); port skew 19.0 ps | the same; 12.4 ps | 27 | met |
| Throughput | >= 4.0 pixels per cycle | 4.0 | 4.0 | 27, bench test=workload | met |
| Lost samples | 0 | 0, bin RAM words included | 0 | 27, bench, every run | met |
| Latency, end of frame to last record | <= 800 cycles | 646 | 646 | 27, bench test=workload | met |
| Outline | 3:2 at 52% starting utilization, die at most 21,830 um2 | die 180.468 x 120.96 um (21,829.4 um2), as release 1.4; 54.5% final | the same; 56.8% final | 27, views comparison | met |
| SLVT share | <= 25% of cells | 11.1% (5,741 cells) | 13.3% | 27 | met |
| Pins | inputs west, outputs east, as release 1.4 | every pin as in release 1.4 | | views comparison | met |
| Routing layers | M1 to M7 | signal M2 to M7, supply M1 to M7 | the same | 27 | met |
| M7 reservation | >= 1/3 of the tracks | 36.0% in the same four bands, no block metal in them, none in the abstract LEF | the same | 27, floorplan and abstract checks, views comparison | met |
| Static IR drop | within 1% for the block (3% per rail in all) | 0.60% (VSS, 4.2 mV) | 0.66% | 27 | met, estimate |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | the same | 27 | met |
| Coverage | 90% of lines and branches | 100%, 98.4% | 100%, 98.4% | 27 | met, see note |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% | 90%, 95% | 27 | met, see note |
| Equivalence, final netlist against the RTL | the project's own proof in full | EQUIVALENT in 17 s | EQUIVALENT in 19 s | 27 | met |

Power fell by 6.84 mW against the plan's 6.5 mW: the bin RAMs' clocks by 3.54 mW, the gain RAM's by 1.42 mW,
the windows by 1.02 mW, the readout by 0.45 mW and the clock tree by 0.47 mW (`runs/27_record.rst`, with the
tables of power by unit and class and of cells by class). The clock report gives the late mean insertion delay
and the spread of the late arrivals over all registers; the sign-off command's `clock_skew_ns` is 25.3 ps, and
its `clocks` check passes. Per group, the 833 ps budget of the final layout is in `runs/27_budget_final.rst`
(every group +20.8 ps or more, the accumulate loop +34.4 ps).

Coverage: three of the four branches that no run takes are the hold arms of the configuration sets' load
conditions (`else` of `if (write)` and of `if (start_frame)`), which their clock gates leave unreachable. They
are kept so that the gates save power and decide nothing; the fourth, in the scaler, was open in release
1.0.

Mutants: the survivors are described under Status.

## Status

The RTL changed after the freeze for release 1.1 (the release 1.0 power report), release 1.3 (the failing
bench of run 16), release 1.4 (the 833 ps budget of run 19, change G2) and release 1.5 (the census of run 25,
changes R1 to R5); release 1.2 changed none (specification, section RTL freeze). The die outline of 180.468 x
120.96 um (21,829.4 um2) is held by a goal of the locked limits, and the core size and pins by the flow's
settings.

Signed off: release 1.5 (run 28), release 1.4 (run 24), release 1.3 (run 18), release 1.2 (run 15), release 1.1
(run 12) and release 1.0 (run 10), each with SIGNOFF PASS under the release bars in a clean clone and every own
check passing on the same layout. The RAM paths rest on a typical-only timing view and the macro power on
Liberty plus the specification's 2 mW per SRAM, so those figures are estimates, as the sign-off command notes.

Open: `signoff/pending` holds three rows of the project's own. `limits_cells`: the locked planned size of
104,000 cells is twice the requirements' estimate of about 52,000, so the configuration tightens the size bar
to 1.5 times 52,000. `bench_ram_write_pin` and `bench_ram_stale_data`: two misses that the locked bench can't
show since the RAM clocks are gated (a write enable pin tied high behind its gate, and a design that uses
stale RAM data), each found by an own check instead (clock-gate activity and `ram-x`).

Known weaknesses:

- Delay cells of hold repair now stand on the accumulate loop's worst path in five windows (57 to 90 ps),
  where release 1.4 had none: the forward register's new clock gate (R4) and the last stage's leaf swap put
  the sums' short paths between gated branches of the tree. The loop still meets by +34.4 ps, more than
  release 1.4's +28.6 ps, but the specification's earlier claim that no delay cell stands in a loop path no
  longer holds.
- 52 of the 83 output buffers stand 10 to 37 um inside the east edge (release 1.4: all within 5 um of their
  pins). They were at their pins after placement and moved during the clock-tree stage's repair, so the
  output pins' capacitance in the Liberty views rose to up to 5.3 fF and the clock-to-output arcs changed;
  every output path meets (+68.1 ps), and the integration notes tell the top. Holding the port buffers in
  place through repair is left for a later layout.
- The flow's own extraction read hold at SS up to 3 ps better than sign-off on the paths into the
  estimator's held sums (run 26), so its last stage repairs hold to 9 ps to keep 6 ps in sign-off.
- Mutants of the sign-off draw that no port shows: 20 and 22 (the estimator's stall condition stuck inactive
  and its bank gate stuck open, behind `a_bank_gate_work` and `a_hold_gate_work`), 91 (the front-end enable
  stuck on, behind `a_control_gate_work`) and 14 (a bin RAM's write enable pin tied high behind its gated
  clock); they are release 1.4's survivors 20, 23, 91 and 14, numbered anew by the draw. The clock-gate
  activity check finds a bank gate held open and a bin RAM's write enable pin tied high.
- The sign-off command's RTL check proves the final netlist on all but 271 of its 37,604 compare points (the
  normalizer's product registers, which synthesis builds anew for the clock); those rest on 20,000 random
  cycles, and the check passed with that note. The project's own proof of the final netlist against the RTL is
  complete (EQUIVALENT in 17 s).
- The project's proof of an ECO's final netlist takes hints from a synthesis of the RTL under proof. A
  netlist that its RTL no longer matches is refuted by a paired proof, register by register against that
  synthesis's reading of the RTL, which takes the synthesis's register record on trust, so the paired proof
  serves only to refute; the free-register proof still ends with no answer on that input (run 23).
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
  `eco/`, `make eco-src` fails, and the ECO targets have not been run on release 1.5's layout.

DRC runs on 50 of the die's 247 windows, as the sign-off command draws them. The flow's last stage swapped 26
leaf clock buffers to RVT to hold the clock spread and repaired hold on 34 endpoints with 17 delay cells on
release 1.5's routed layout.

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
| `make release-1.4-views` (and `1.3`, `1.2`, `1.1`, `1.0`), `make compare-views` | rebuild a release from its commit in `build/release_1.4` and so on, and write the comparison of this layout's views, netlist, parasitics, constraints, clock and power with release 1.4 as rebuilt to `doc/views_1.4_1.5.rst` (`COMPARE_RELEASE=1.3` and so on for the others) |
| `make cell-census`, `flop-census`, `ram-census` | the census of a layout and its workload run: cells by class with the delay cells of hold repair by endpoint, SLVT cells by slack and scan links by clock leaf (`CENSUS_BUILD` for another build folder); flops on the free clock and behind gates with their change share (`CENSUS_SIGNOFF`, `CENSUS_NETLIST`); RAM accesses against the accesses whose data is used. Each has a `-bad` target |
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
