RAM pin access
==============

The first detailed route of the clock-tree database did not close. The router stopped after five rounds
with 2,115 violations, all on M4 to M5 at the pin edges of six of the eight bin RAMs::

  [WARNING DRT-9910] 2115 violations are left after 5 rounds; this layout does not close.

  1097  Metal Spacing          M4
   327  Lef58EolKeepOut        M4
   295  Short                  M4
   206  Lef58SpacingEndOfLine  M4
    92  Corner Spacing         M4

Cause
-----

Each RAM pin is a 24 nm stub on M4 at the macro edge, and the RAM's own M4 supply stripes start 24 nm
behind it. Where an M5 or M3 track crosses the stub away from its inner end, the router drops a via on the
stub, and the via's M4 enclosure (23 nm either side of the track for V4, 20 nm for V3) comes within the
spacing of the supply stripe. Where the track lies within a few nm of the inner end, the via is plainly
illegal, so the router leaves the pin along M4 and the pins route clean. The gain RAM and the west RAM of the
first pair happened to sit that way and had no violation. The others were 8 to 20 nm off.

Fix
---

The macro script now moves each RAM by the least number of nm (at most 72) that leaves every M3 and M5 track
over its pins within 4 nm of their inner end, or off them. The two middle RAMs of a row abut, so they move
together and the two channels take up the difference. A first version moved each RAM alone, which opened a
3 nm gap between the abutting RAMs and gave six M1 to M3 spacing markers between their obstructions.

=========================  ==========  ==========  ==========  ==========
Run                        first       M5 only     each RAM    pairs
=========================  ==========  ==========  ==========  ==========
RAM columns with markers   6 of 9      2 of 9      0 of 9      0 of 9
router violations          2,115       357         6           0
=========================  ==========  ==========  ==========  ==========

The largest move was 29 nm, and the channels stay 15.0 um wide within 0.02 um.
