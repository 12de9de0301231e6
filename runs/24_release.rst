Release 1.4
===========

Release 1.4 is commit bc77606. A clean clone of it, with an empty home folder and an empty ``build/``, ran
``make signoff SIGNOFF_ARGS=--release``: synthesis for the 833 ps clock, the whole flow to the routed layout,
the GDS and views, the sign-off command with the release bars, and the ten own checks, in 48 minutes on 15
cores (beside the test command on a clean clone of the same commit, which passed 14 steps of 14 in about 21
minutes). The verdict was SIGNOFF PASS with nothing open, the record check matched every figure of
``runs/signoff.csv`` (recorded by run 22), and every own check passed. The routed DEF is byte-identical to run
22's (SHA-256 d38f48e9d77556523f5d0f58e9b76d79713f1d5299bdce4ddab9514490fe52a7).

::

  final: wns 11.0 tns 0.0 hold 6.8 cells 56405 slvt 13.3%
  clock final slow: insertion 237.4 ps, skew 27.4 ps over 12550 registers
  clock final fast: insertion 148.6 ps, skew 19.7 ps over 12550 registers
  PASS  equiv        6 of 6 items passed
  PASS  clocks       10 of 10 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS lamoille_pdaf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  enable and stall nets, func mode: setup SS 142.7 ps, hold SS 69.6 ps, setup FF 461.4 ps, hold FF 21.9 ps
  equiv final: PASS (EQUIVALENT, 22 s)
  signoff: PASS (SIGNOFF PASS and 10 own checks: check-final check-abstract enable-stall clock-report
           clock-gating xcheck gate-activity ram-x scan-flush equiv)

The seven goals are the four of the locked limits and the drop, power and period goals (``period_ns`` at most
0.8334). Every figure of the report equals run 22's but the RTL simulation's run time (2.96 s against 2.88 s);
``runs/24_release_figures.csv`` holds them (written by ``scripts/signoff_figures.py`` from the run's
report), and the table of run 22 gives them beside release 1.3's.

After the Makefile's table of releases gained release 1.4 (commit 99ae86f), ``make release-1.4-views`` rebuilt
bc77606 from its commit in ``build/release_1.4``, with its views, and checked its routed DEF:

::

  release-1.4-views: the routed DEF is release 1.4's, byte for byte (SHA-256 d38f48e9d77556523f5d0f58e9b76d79713f1d5299bdce4ddab9514490fe52a7)

The test command passed 14 steps of 14 on a clean clone of 99ae86f.
