Release 1.5 release run
=======================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit 05b5744, from an empty build folder,
beside the test command on another clean clone of the same commit: synthesis, the flow to the routed GDS, the
views, the sign-off command with the release bars and the ten own checks, in about 40 minutes on 15 cores.
The routed DEF is byte-identical to the record run's (run 27), SHA-256
e8ccaf6a6280b22210cf6bc3318b182ff4256e7410f7e40bc3f93d8b3d355360, and its figures are in
``runs/28_release_figures.csv``.

::

  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS lamoille_pdaf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  enable and stall nets, func mode: setup SS 157.4 ps, hold SS 53.7 ps, setup FF 450.2 ps, hold FF 16.5 ps
  scan-flush final: PASS (16 chains of 756 756 757 756 757 756 757 756 756 757 756 757 756 757 756 757 flops, ...)
  equiv final: PASS (EQUIVALENT, 20 s)
  signoff: PASS (SIGNOFF PASS and 10 own checks: check-final check-abstract enable-stall clock-report
           clock-gating xcheck gate-activity ram-x scan-flush equiv)

The record check compared every recorded figure with run 27's and found them equal. The test command
(``bash .ci/run``) passed on its clean clone of the same commit: 14 passed, 0 failed.

Release 1.4's rebuild from its commit (``make release-1.4-views``, ``build/release_1.4``) was not run again
for this release; the rebuild of run 24 was checked against release 1.4's routed DEF SHA-256 (d38f48e9...)
once more and served the views comparison.

After release 1.5 was declared, ``make release-1.5-views`` rebuilt it from commit 05b5744 in
``build/release_1.5`` and checked its routed DEF:

::

  release-1.5-views: the routed DEF is release 1.5's, byte for byte (SHA-256 e8ccaf6a6280b22210cf6bc3318b182ff4256e7410f7e40bc3f93d8b3d355360)

The test command passed on a clean clone of the declaring commit as well (14 passed, 0 failed).
