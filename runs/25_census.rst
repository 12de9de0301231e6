Census of release 1.4
=====================

Before any change for release 1.5, the census read release 1.4's routed layout as rebuilt from its commit
(``build/release_1.4``, the DEF of runs 22 and 24) and the sign-off output of its record run (run 22, the
workload run at 833 ps). No flow ran for it. The commands were those of the census targets:

::

  make cell-census CENSUS_BUILD=build/release_1.4/build/lamoille_pdaf
  make flop-census CENSUS_SIGNOFF=<run 22 sign-off folder> CENSUS_NETLIST=build/release_1.4/build/lamoille_pdaf/route/final.v
  make ram-census RTL_FILES='<release 1.4 RTL>'
  python3 scripts/power_breakdown.py <run 22 sign-off folder>

::

  cell-census: PASS (56405 cells and 8837.99 um2 as signed off; tables in ...)
  flop-census: PASS (12550 flops: 3021 on the free clock (4.46 mW internal), 9529 behind clock gates (3.91 mW
               internal); clock 0.834 ns in the workload run)
  ram-census workload: PASS (gain reads of the held word 75.0%, sum writes overwritten next cycle 31.1%)

The generated tables are ``runs/25_census_cells.rst``, ``runs/25_census_flops.rst`` and
``runs/25_census_ram.rst``; the specification's section Power and area recovery summarizes them and the power
by unit and class. What they showed:

- Three quarters of the gain RAM's reads read the cell of the read before, whose word the holding register
  already has, and 31% of the bin RAMs' sum writes are rewritten at the next edge by an update of the same bin
  that takes the forwarded sum. At 3.23 mW per RAM clock pin toggling in every cycle, these are 1.42 and 3.55
  mW.
- 1,668 of the 3,021 free-clock flops change in under 1% of the cycles: the windows' settings copy (456
  flops), the frame-result set (300) and the record registers (192) are the largest; the forward register
  (512 flops) changes in 7.7% of the cycles and is used only after a sum.
- 2,243 of the 2,781 delay cells of hold repair pad scan shift paths, nearly all on links between flops of
  different clock leaves, which pay the unshared clock path's derates (15.2 ps at the median against 0.6 ps
  within a leaf).
- 2,294 of the 7,486 SLVT cells lie on the ``scan_en`` tree, which the flow times at the func clock; no SLVT
  cell on a func path has under 10 ps of setup slack.

The workload run's clock is 0.834 ns, not 0.833 ns, because the bench's half period rounds to 1 ps; the flop
census divides by the clock port's measured rate. The RAM census runs on the RTL, the flop census on the
routed netlist with the activity that the sign-off power step used. The census scripts were each seen to fail
on a bad input: ``make cell-census-bad`` (a table less one flop), ``make flop-census-bad`` (an activity line
cut short, a flop that the netlist lacks) and ``make ram-census-bad`` (the bin RAMs' write enable pins tied
high).

The floorplan check's new upper bound of 0.525 fails on release 1.4's floorplan DEF:

::

  FAIL utilization: 0.529 of the core at the floorplan, target 0.52, at most 0.525
  floorplan check: FAIL (1 failed)
