Release 1.3
===========

Release 1.3 is commit 596888f. A clean clone of it, with an empty home folder and an empty ``build/``, ran
``make signoff SIGNOFF_ARGS=--release``: synthesis and the whole flow of release 1.2 to its routed layout, the
check of that layout's routed DEF against release 1.2's SHA-256, the patches on a copy of the RTL and bench,
the netlist patch, the layout ECO, the ECO's GDS and views, the sign-off command with the release bars on the
ECO's configuration, and the eleven own checks, in 40 minutes on 15 cores (for its first 20 minutes beside the
CI run of commit a04706f, which passed 17 steps of 17). The verdict was SIGNOFF PASS with nothing open, the
record check matched every figure of ``runs/signoff.csv`` (recorded by run 17), the goals held the footprint,
and every own check passed. The ECO's routed DEF is byte-identical to run 17's (SHA-256 424f38481999...), and
release 1.2's, rebuilt on the way, to the released one (7d1ad46edbd0...).

::

  eco-netlist: the routed DEF is release 1.2's, byte for byte (SHA-256 7d1ad46edbd054ea51bbf3fd206a0133...)
  eco layout: added eco_search_edge (AND2x2_ASAP7_75t_R) at 130.194 72.360 um
  eco: setup 27.4 ps, hold 7.1 ps on extracted wires; nothing to repair
  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        12 of 12 items passed
  PASS  record       21 of 21 items passed
  figures: ... power_mw=55.662 period_ns=0.909 setup_slack_ns=0.034308 hold_slack_ns=0.006955 ...
  SIGNOFF PASS lamoille_pdaf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  enable and stall nets, func mode: setup SS 194.0 ps, hold SS 53.4 ps, setup FF 537.4 ps, hold FF 15.1 ps
  clock final slow: insertion 237.1 ps, skew 27.7 ps over 12477 registers
  equiv lamoille_pdaf: PASS (EQUIVALENT, 58 s)
  eco footprint: PASS (the cells that the patch added and no other; power grid and M7 bands unchanged)
  signoff: PASS (SIGNOFF PASS and 11 own checks: check-final check-abstract enable-stall clock-report
           clock-gating xcheck gate-activity ram-x scan-flush equiv-synth eco-footprint)

The twelve goals are the four of the locked limits, the drop, power and period goals of release 1.2, and the
ECO's five: 1 cell added, none removed, resized or moved, and 3 nets rerouted at most (3). Every figure equals
run 17's, since the layout is the same; the table of run 17 holds them.

Also run once on this layout, in the working checkout: ``make eco-netlist-synth-bad`` (release 1.2's
synthesized netlist against the RTL of release 1.3) passed as the input that must not pass,
``equiv lamoille_pdaf_unproved: PASS (not proved equal: INCONCLUSIVE, exit 2, 687 s)``, and ``make
compare-views`` wrote ``doc/views_1.2_1.3.rst``. The views' manifest names ``make views`` as its maker for the
ECO's views too, since the script that writes it has that text; they come from ``make eco-views``. Not run: a
new full layout of the changed RTL, which is not what this release is.
