First synthesis
===============

The full RTL at the default of 32 lanes was synthesized at the slow corner with LVT, RVT and SLVT cells,
registers kept by name and polarity, and the constraints of the implementation mode (func with
``scan_en`` free).

========================  ===========
Figure                    Value
========================  ===========
cells                     49,866
registers                 11,056
clock gates               29 (ICGx1)
cell area                 7,116 um2
macro area                2,545.5 um2
SLVT cells                5,584 (11.2%)
========================  ===========

The synthesis estimate of the layout met the 1000 ps clock with 2 ps to spare. Timed with ideal clocks
and fan-out wires alone, the worst path missed by 89 ps, from the left-value broadcast register of a lane
array into a lane's saturating sum (``u_long_array.left_broadcast`` to ``g_lane[2].u_lane.sad``). That
path gets a full cycle of wire by the plan, so it was left for placement to judge.

Every register is a ``DFFHQNx*`` cell, which has the scan twin ``SDFHx*``. With each flop counted at its
scan twin's area, cells and macros take 10,520 um2, so the core for 52% is 173 x 117 um, within 1% of the
plan's estimate of 172 x 115 um.
