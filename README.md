# Lamoille-PDAF

`lamoille_pdaf` is the phase-detection autofocus statistics engine of a staggered-HDR image signal
processor, hardened as one flat ASAP7 block at 1.0 GHz. It takes four 12-bit RAW pixels a cycle on an
AXI4-Stream input, picks out the left- and right-masked pixels, normalizes them by a gain grid and
accumulates them into eight focus windows, each backed by its own 128x64 register-file macro. After each
frame it correlates the left and right profiles of both exposures over two arrays of 32 lanes (shifts of
-16 to +15 bins), blends the curves, fits the minimum to 1/64 bin and sends one 64-bit record per window
to the statistics DMA.

![Placed layout](doc/images/placed.png)

The picture shows the placed design of run 03 (die 180 x 121 um): the gain RAM on the west edge, the
eight bin RAMs in face-to-face pairs against the north and south edges, and the lane arrays to the east.

## Targets and results

Figures are from the commit that added them to this table, 79d9055 or later, as the run column says.
Timing at placement uses ideal clocks.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Clock at SS 0.63 V 100 C, func mode | 1.0 GHz, worst slack >= 0 | +31.6 ps at placement, ideal clocks | runs/03_placement.rst | open until routed and signed off |
| Placed timing for the trial netlist | worst slack >= -50 ps | +31.6 ps | runs/03_placement.rst | met |
| Hold at FF | >= 0 | not yet timed after the clock tree | | open |
| Throughput | >= 4.0 pixels per cycle | 4.0 | bench, test=workload | met |
| Lost samples | 0 | 0 | bench, all runs | met |
| Latency, end of frame to last record | <= 800 cycles | 645 | bench, test=workload | met |
| Cells | about 52,000 placed | 52,214 at LANES = 32 | runs/04_lanes.rst | met |
| Utilization of cells and macros | 52% at floorplan | 52.0% | runs/03_placement.rst | met |
| Outline | 3:2 | core 173.5 x 116.6 um | runs/03_placement.rst | met |
| SLVT share | <= 25% of cells | 10.2% at placement | runs/03_placement.rst | open until routed |
| Pins | inputs west, outputs east | as required | floorplan check | met |
| M7 reservation | >= 1/3 of tracks, four bands | 36% in four bands | floorplan check | open until routed |
| Scan | 16 chains | 16 chains of 691 flops | runs/03_placement.rst | open until flushed |
| Static IR drop | <= 3% per rail | not yet measured | | open |

## Status

Closed: the RTL at full size passes all twelve testbench runs under the sign-off command
(`--only lock,design,bench`), and the placed design meets timing at the slow corner with ideal clocks.

Open: clock tree, routing, GDS and the full sign-off run in both modes; coverage and mutants; the scan
flush and four-state simulations; IR drop. Every open item of the sign-off stands in `signoff/pending`
with its figure. The design is not signed off.

## Building and testing

The test command is

    bash .ci/run

It runs the sign-off command on the function checks (lock, design, bench, mutants), the flow through
placement with its checks of constraints, macros and supplies, the equivalence check of the placed
netlist against the RTL, the early sign-off on the placed DEF, and the floorplan check, and ends with a
line of passed and failed steps.

`make` builds synthesis, floorplan, global and detailed placement into `build/` and runs the floorplan
check. Each stage is rerun only when the content of its inputs changes.

## Required tools

- `signoff`, the sign-off command, which judges the design. Only its SIGNOFF PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with
  their versions and the step each runs. Everything that names them is in `tools/`.
- Verilator, OpenROAD (pictures), KLayout (GDS), Python 3 and GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/specification.rst`: the plan of record, with floorplan, clocking, budgets and latency.
- `doc/interface.rst`: ports, configuration map, records, and what is seen wherever requests meet.
- `doc/design_review.rst`: the review table with the fix and covering test of each finding.
- `runs/`: the table of runs and a record of each run that decided something.
