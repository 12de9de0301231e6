Sign-off
========

Two changes followed run 07 before the whole sign-off command ran again on the routed design
(``signoff run signoff/lamoille_pdaf.toml -j 10 --record``, 25 minutes, RTL e6b3819).

M7 straps. The strap pairs on M7 now take five pitches (9.024 um) to each 45.12 um band spacing, with the
four pairs of every gap centred in it, so that a pair stands 0.176 um outside each edge of every band. The
grid has 16 pairs in place of 11, and the bin RAMs under the first two bands reach an M7 strap after at most
a few um of M6. A trial that halved the M6 pitch instead left 30 router violations, shorts among signal
wires on M6, and was dropped.

Supply pins of the RAM clock buffers. A first run on the new layout failed ``grid``:

::

  FAIL  grid         6 of 7 items passed
          fail pins: 18 supply pins are on no net of their kind (global_connect ties cells that were
          added late): u_normalizer.u_gain_ram.u_ram_clock_buffer/VDD, ...

The clock tree stage makes the nine RAM clock buffers by hand, and only the ECO's repair branch ran
``global_connect``. Run 07 had that branch, this layout did not. The tree stage now connects the buffers when
it makes them, and the final stage stops on any supply pin left on no net.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  grid         7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: 34754 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS lamoille_pdaf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ================  ================  ==================================
Figure                        Run 07            Run 08            Limit
============================  ================  ================  ==================================
setup slack, SS, func         +43.0 ps          +36.9 ps          >= 0
hold slack, FF                +7.3 ps           +8.1 ps           >= 0
setup slack, SS, shift        +5.62 ns          +5.63 ns          >= 0
clock skew                    18.6 ps           24.5 ps
port skew                     8.6 ps            9.2 ps            30 ps
clock slew at TT              42.3 ps           41.5 ps           60 ps
static IR drop, worst rail    7.15 mV (1.02%)   6.37 mV (0.91%)   3% locked, 1% kept for the block
placed cells                  53,501            52,375            about 52,000
utilization                   55.5%             55.2%
power                         78.6 mW           78.6 mW
router violations, DRC        0, 0              0, 0
============================  ================  ================  ==================================

VDD dropped 5.72 mV (0.82%) and VSS 6.37 mV (0.91%). The figures of this run are recorded in ``runs/signoff.csv``. The project's own checks ran on the same
final layout and passed: the floorplan and scan targets with the SLVT share (8.9%), the scan flush of all 16
chains of 779 and 780 flops, the equivalence of the final netlist with the RTL, the four-state reset
simulation, and the enable and stall report (worst +197.4 ps setup at SS and +15.1 ps hold at FF over the
five enable and five stall copies, with no exception on them). The clock report gave 228.1 ps of insertion
and 30.3 ps of skew at SS, and 141.3 ps and 19.9 ps at FF.

Still estimates: the RAM paths rest on their typical-only timing view, and the macro power is Liberty's plus
the specification's 2 mW per SRAM, 65.0 mW of the 78.6 mW. DRC ran on 50 of the die's 247 windows, as the
command draws them.

``make signoff`` was then run in a clean clone of commit 54f3f73, after its CI run had built the flow through
placement. It rebuilt the clock tree, routing, GDS and views, ran the whole sign-off command and the own
checks, and gave the same layout and verdict: ``SIGNOFF PASS lamoille_pdaf: 29 passed``, with ``record``
now comparing the figures with ``runs/signoff.csv`` and passing.
