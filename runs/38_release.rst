Release 1.7 release run
=======================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit 5ec4d90, with an empty home folder, and
rebuilt the design from committed files: synthesis, the flow, the GDS, the views, the sign-off command with the
release bars, and the thirteen own checks, in 23 minutes.

::

  final: wns 11.3 tns 0.0 hold 5.4 cells 51449 slvt 10.5%
  clock final slow: insertion 252.2 ps, skew 23.5 ps over 12106 registers
  clock final fast: insertion 161.0 ps, skew 28.5 ps over 12106 registers
  PASS  lock         2 of 2 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS lamoille_pdaf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  hold-correlation: PASS (largest difference 0.63 ps, tolerance 1.0 ps)
  equiv final: PASS (EQUIVALENT, 8 s)
  signoff: PASS (SIGNOFF PASS and 13 own checks: check-final check-abstract port-buffers enable-stall
           hold-correlation clock-report clock-gating xcheck xcheck-synth gate-activity ram-x scan-flush equiv)

The routed DEF's SHA-256 is 2f81ad7262dc24ed2bd1708246fc02c4b1415826a642e5199e32fadc6bd115cd, byte for byte the
record run's (run 37), and every figure in ``runs/38_release_figures.csv`` (``scripts/signoff_figures.py``)
equals the record run's but the RTL simulation time. ``make release-1.7-views`` rebuilds this release from its
commit and checks that SHA-256.
