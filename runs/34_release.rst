Release 1.6 release run
=======================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit fa88ea0, with an empty home folder, and
rebuilt the design from committed files: synthesis, the flow, the GDS, the views, the sign-off command with the
release bars, and the twelve own checks, in about 50 minutes.

::

  final: wns 12.0 tns 0.0 hold 7.1 cells 50792 slvt 10.5%
  clock final slow: insertion 248.6 ps, skew 29.0 ps over 12103 registers
  clock final fast: insertion 155.3 ps, skew 24.4 ps over 12103 registers
  PASS  lock         3 of 3 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS lamoille_pdaf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  hold-correlation: PASS (largest difference 0.78 ps, tolerance 1.0 ps)
  equiv final: PASS (EQUIVALENT, 19 s)
  signoff: PASS (SIGNOFF PASS and 12 own checks: check-final check-abstract port-buffers enable-stall
           hold-correlation clock-report clock-gating xcheck gate-activity ram-x scan-flush equiv)

The routed DEF's SHA-256 is 147fa415b469a53b6d7d5a9fe0a937259f8f298c983aaa127e1c51f43623916c, byte for byte the
record run's (run 33), and every figure in ``runs/34_release_figures.csv`` (``scripts/signoff_figures.py``)
equals the record run's but the RTL simulation time. ``make release-1.6-views`` rebuilds this release from its
commit and checks that SHA-256.
