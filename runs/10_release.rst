Release 1.0
===========

Release 1.0 is commit 387e5d2. A clean clone of it, with an empty home folder and an empty ``build/``, ran
``make signoff SIGNOFF_ARGS=--release``: synthesis, the whole flow to the routed GDS and the views, the
sign-off command with the release bars, and the nine own checks, in 41 minutes on 15 cores. The verdict was
SIGNOFF PASS with nothing open, and every own check passed.

::

  views manifest: 15 files in build/lamoille_pdaf/views/MANIFEST.txt
  # hand-off views of lamoille_pdaf, built from 387e5d228c0e by make views
  PASS  mutants      2 of 2 items passed
          note: survivor 19 (all): rtl/pdaf_estimator.sv:91: ... stall[0] stuck at 0 as the condition of 'if (estimate) begin'
          note: survivor 22 (all): rtl/pdaf_estimator.sv:109: u_statistics.u_estimator.u_bank_gate.enable stuck at 1
          note: survivor 91 (control): rtl/pdaf_stream_input.sv:100: u_stream_input.downstream_end stuck at 1 ...
  PASS  record       17 of 17 items passed
  SIGNOFF PASS lamoille_pdaf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: PASS (SIGNOFF PASS and 9 own checks: check-final check-abstract enable-stall clock-report clock-gating xcheck gate-activity scan-flush equiv)

Against run 09
--------------

The routed DEF is byte-identical to run 09's (SHA-256 0314e013ab2c...), and every recorded figure matched
``runs/signoff.csv`` (the ``record`` check). The one difference is the control mutants: 19 of 20 (95%)
against 18 of 20 (90%), because the stall sweep's equal gains (commit 8d32a8d) now catch mutant 99. The
README's table gives the figures of run 09 and this run's mutant figures.

============================  ================  ================
Figure                        Run 09            Run 10
============================  ================  ================
verdict                       SIGNOFF PASS      SIGNOFF PASS, release bars
setup slack, SS, func         +36.9 ps          +36.9 ps
hold slack, FF                +8.1 ps           +8.1 ps
static IR drop, worst rail    0.91%             0.91%
coverage, lines, branches     100%, 99.6%       100%, 99.6%
mutants, all, control         93%, 90%          93%, 95%
own checks                    9 of 9 pass       9 of 9 pass
============================  ================  ================

Earlier runs of the same target
-------------------------------

Early in the same session a clean clone of commit a226cd3, before the assertions, the stall sweep and the
clock-gate activity check, ran ``make signoff`` in 47 minutes: SIGNOFF PASS (29 passed) and the eight own
checks of that commit passed, with figures equal to run 08's and the same routed DEF.

``make signoff-bad`` ran on commit f4ec92d with the same layout. It copies the configuration with a 400 ps
clock in its constraints and runs the whole target on the copy, which must fail:

::

  FAIL  slack        24 of 36 items passed
  FAIL  power        2 of 3 items passed
  FAIL  record       12 of 16 items passed
  SIGNOFF FAIL lamoille_pdaf (not signed off): 24 passed; failed: power, ir, slack, goals, record; ...
  signoff: FAIL: sign-off(SIGNOFF FAIL)
  signoff-bad: the 400 ps clock failed the target

The own checks still ran after the failing verdict, and passed, since they read the unchanged layout and
constraints. A first attempt of run 09 gave both ``--release`` and ``--record``, which the sign-off command
refuses (SIGNOFF ERROR), and the target failed with ``signoff: FAIL: sign-off(SIGNOFF ERROR)``.

The test command ``bash .ci/run`` on a clean clone of commit 387e5d2 with an empty home folder ended
``12 passed, 0 failed`` in 13.5 minutes.

Not checked
-----------

As in run 09: the RAM timing rests on typical-only views, the macro power and so the IR drop are estimates,
DRC ran on 50 of the 247 windows, and one set of RC rules serves all corners.
