First placement
===============

The flow ran from the netlist of the first synthesis through floorplan, power grid, scan swap, global
placement with scan stitching, and detailed placement with setup repair.

Results
-------

The placed design met setup with 34.8 ps to spare at the slow corner (ideal clocks, 5% derates, 10% on
the macros, 30 ps uncertainty), with 11.4% SLVT cells and 53.1% utilization. Two faults of the floorplan
were found.

- The core height was rounded to a multiple of 2.16 um (rows and M4 tracks) and the width then taken from
  the 3:2 ratio, which left the utilization at 51.6%. The width is now taken from the area, so that the
  utilization is 52.0% and the die ratio 1.488.
- The power grid left one M2 rail without a via::

    [WARNING PDN-0257] Rails beside macro u_normalizer.u_gain_ram.u_ram have no via up over two
    pitches of the straps: VSS (3.2400, 38.3310) - (13.3200, 38.3490) on M2 (1 in all).

  The row just below the gain RAM was 0.54 um from it, outside the 0.5 um row halo but inside the
  reach of the RAM's grid, which takes the M5 straps there. The vertical row halo is now 1.0 um, and the
  rail is gone with its row.

======================  ==================  ==================
Figure                  Before              After
======================  ==================  ==================
utilization             51.6%               52.0%
die                     181.44 x 120.96 um  179.98 x 120.96 um
placed setup slack      45.0 ps             34.8 ps
rails without a via     1                   0
======================  ==================  ==================

The smaller core cost 10 ps of setup slack. The rail fix was made after these runs, and its run is
03_placement.
