First full sign-off
===================

The whole sign-off command ran once on the routed design of run 06 (RTL e6b3819, flow of commit
e9552ef), in both modes at SS, TT and FF, with eight cores: ``signoff run signoff/lamoille_pdaf.toml -j 8``.
It took 30 minutes. Every check passed except two, and neither concerns the design's function or timing.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
          note: 33422 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  goals        3 of 4 items passed
          fail ir_drop_pct: 1.0221 (at most 1)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for lamoille_pdaf: run once with --record, and commit it

============================  ================  =====================================
Figure                        Value             Limit
============================  ================  =====================================
setup slack, SS (func)        +43.0 ps          >= 0
hold slack, FF (func, shift)  +7.3 ps           >= 0
clock skew                    18.6 ps
port skew                     8.6 ps            30 ps
clock slew at TT              42.3 ps           60 ps
placed cells                  53,501            about 52,000
utilization                   55.5%
static IR drop, VDD           7.15 mV (1.02%)   3% locked, 1% kept for the block
static IR drop, VSS           6.78 mV (0.97%)
power                         78.6 mW           (65.0 mW of it in the nine macros)
router violations             0
DRC violations                0
lines, branches covered       100%, 99.6%       90%
mutants caught                93%, 85%          85%, 70%
============================  ================  =====================================

The ``ir_drop_pct`` goal is the project's own: the specification keeps a third of the 3% drop for the
block's grid and the rest for the ISP's grid that feeds the three copies. The locked 3% limit passed. The
worst drop is at the VDD pins of the bin RAMs of windows 0, 4, 2 and 6 (0.6928 V against 0.7 V). Those RAMs
stand under or beside the first two M7 bands, where the block has no M7 strap, so their current reaches the
M7 pins along the M6 straps. The power of each macro is its Liberty power plus the 2 mW of the
specification, 7.2 mW in all for a bin RAM, which makes this drop an estimate on the high side.

Fix: the M6 straps, which carry the current sideways to the M7 straps outside the bands, go from a 4.32 um
to a 2.16 um pitch at the same width as the stock grid's, which doubles their conductance. The record row is
written by the next full run with ``--record``.

Not checked by this run: the project's own scan flush, four-state simulation and equivalence checks ran
separately on the same netlist and passed (``make scan-flush``, ``make xcheck``, ``make equiv`` with the
final netlist).

