# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.0 GHz. It takes four 12-bit RAW pixels a cycle on an
AXI4-Stream input, picks out the left- and right-masked pixels, normalizes them by a gain grid and
accumulates them into eight focus windows, each backed by its own 128x64 register-file macro. After each
frame it correlates the left and right profiles of both exposures over two arrays of 32 lanes (shifts of
-16 to +15 bins), blends the two curves, fits the minimum to 1/64 bin and sends one 64-bit record per
window to the statistics DMA.

![Routed layout](doc/images/routed.png)

The routed design of run 08 (die 180.5 x 121.0 um): the gain RAM on the west edge, the eight bin RAMs in
face-to-face pairs against the north and south edges, the front end and the windows' accumulators between
them, and the lane arrays, estimator and record output to the east.

## Targets and results

Figures come from the full sign-off run of run 08 (its record is in `runs/`) on commit e6a832f, unless the
run column names another.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Clock at SS 0.63 V 100 C, func mode | 1.0 GHz, setup slack >= 0 | +36.9 ps | 08 | met |
| Hold, every corner, both modes | >= 0, also at FF | +8.1 ps (FF) | 08 | met |
| Scan shift | 100 MHz, 16 chains | +5.63 ns setup at SS; 16 chains of 779 and 780 flops, flushed | 08 | met |
| Enable and stall nets, no exception | met at SS and FF | +197.4 ps setup (SS), +15.1 ps hold (FF) | 08 | met |
| Uncertainty and OCV | 30 ps setup, 8 ps hold, 5% (10% on the RAMs) | in the SDC, checked by `sdc` | 08 | met |
| Port budgets | inputs 450 ps, outputs and m_axis_tready 550 ps | in the SDC; port skew 9.2 ps | 08 | met |
| Throughput | >= 4.0 pixels per cycle | 4.0 | bench, test=workload | met |
| Lost samples | 0 | 0, bin RAM words included | bench, every run | met |
| Latency, end of frame to last record | <= 800 cycles | 645 | bench, test=workload | met |
| Cells | about 52,000 placed | 52,375 at LANES = 32 | 04, 08 | met |
| Outline | 3:2 at 52% starting utilization | die 180.468 x 120.96 um, 52.0% at the floorplan, 55.2% final | 08 | met, frozen |
| SLVT share | <= 25% of cells | 8.9% | 08 | met |
| Pins | inputs west, outputs east | as required | floorplan check | met |
| Routing layers | M1 to M7 | signal M2 to M7, supply M1 to M7 | 08 | met |
| M7 reservation | >= 1/3 of the tracks | 36.0% in four bands, no block metal in them | floorplan check on the final DEF | met |
| Static IR drop | <= 3% per rail (1% kept for the block) | 0.91% (VSS), 0.82% (VDD) | 08 | met, estimate |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 08 | met |
| Coverage | 90% of lines and branches | 100%, 99.6% | 08 | met |
| Mutants | 85% of 30, 70% of 20 in control | 93%, 85% | 08 | met |

## Status

RTL is frozen at commit e6b3819. The die outline of 180.468 x 120.96 um (21,829.4 um2) that the 3:2 core
at 52% starting utilization gave is held as a goal of the sign-off configuration.

Closed: one full sign-off run gives SIGNOFF PASS (run 08), and the project's own checks pass on the same
final layout. The RAM paths rest on a typical-only timing view and the macro power on Liberty plus the
specification's 2 mW per SRAM, so those figures are estimates, as the sign-off command notes.

Open: `signoff/pending` holds one row of the project's own, `limits_cells`: the locked planned size of
104,000 cells is twice the requirements' estimate of about 52,000, so the configuration tightens the size
bar to 1.5 times 52,000.

Known weaknesses: five mutants survive in the sign-off draw and no test reaches them. The estimator's stall
condition stuck inactive and its bank's clock-gate enable stuck on change nothing visible, because the stall
can only rise as the estimator finishes a window. The front-end enable stuck on, the readout hold gate's
enable and one readout-advance condition change only clock-gate activity or reads that the valid bits
discard. This rests on reasoning, not on a proof. DRC runs on 50 of the die's 247 windows, as the sign-off
command draws them.

## Building and testing

The test command is

    bash .ci/run

It runs the sign-off command on the function checks (lock, design, bench, coverage, mutants), the flow
through placement with its checks of constraints, macros and supplies, the equivalence check of the placed
netlist against the RTL, the early sign-off on the placed DEF, and the floorplan check and its failing
input, and ends with a line of passed and failed steps. It takes about 15 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement and the floorplan check |
| `make views` | everything to the routed GDS and the hand-off views in `build/lamoille_pdaf/views/`: GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, SDC for func and shift, and the pin order |
| `make signoff` | `make views`, the whole sign-off run, and the project's own checks on the final layout: floorplan and scan targets with the SLVT share, the enable and stall report, the clock report, the four-state reset simulation, the scan flush and the equivalence check of the final netlist |
| `make equiv`, `scan-flush`, `xcheck`, `check-place`, `enable-stall` | one check each; every one has a `-bad` target that plants a deliberate fault and must see it fail |

Each stage is rerun only when the content of its inputs changes. Build results go to `build/`.

## Required tools

- `signoff`, the sign-off command, which judges the design. Only its SIGNOFF PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, which `tools/` names with their versions
  and the step each runs. Everything that names them is in that folder.
- Verilator, OpenROAD (pictures), KLayout (GDS), ImageMagick (the README's picture), Python 3, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Documents

`doc/` holds the Lamoille-PDAF specification (the plan of record, with floorplan, clocking, budgets, latency
and RTL freeze), the Lamoille-PDAF interface (ports, configuration map, records, and what is seen wherever
requests meet) and the Lamoille-PDAF design review (each finding with its fix and covering test). `runs/`
holds the table of runs, a record of each run that decided something and the recorded sign-off figures.
`signoff/` holds the sign-off configuration, the locked limits and the pending list of open items with
their figures.
