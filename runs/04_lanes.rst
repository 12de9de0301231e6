Choice of LANES
===============

``LANES`` moves the cell count the most, and it is set to the accepted value whose placed design comes
nearest the estimate of 52,000 cells. The same RTL and constraints were synthesized at 30, 32 and 34
lanes (``make synth PARAMETERS=LANES=N`` into separate build folders, four threads each).

=======  ==================  ==========  =====================================
LANES    synthesized cells   registers   placed cells
=======  ==================  ==========  =====================================
30       48,146              10,720      about 50,500 (estimated)
32       49,832              11,056      52,214 (run 03)
34       50,270              11,432      about 52,600 (estimated)
=======  ==================  ==========  =====================================

Placement at 32 lanes added 2,382 cells (port buffers, repair and taps) to the synthesized count. The
other two rows add the same number, which is an estimate, since they were not placed. Each pair of lanes
adds 336 to 376 registers, two in each array. The cell count does not grow evenly because synthesis maps
the lane adders differently from one size to the next.

32 lanes gives 52,214 placed cells, 214 above the estimate, and is kept. The search range is then -16 to
+15 bins, and each lane sums 32 bins.
