Release 1.1
===========

Release 1.1 is commit 810073b. A clean clone of it, with an empty home folder and an empty ``build/``, ran
``make signoff SIGNOFF_ARGS=--release``: synthesis, the whole flow to the routed GDS and the views, the
sign-off command with the release bars, and the ten own checks, in 39 minutes on 15 cores (for its first
17 minutes beside the CI run below). The verdict was SIGNOFF PASS with nothing open, the record check matched
every figure of ``runs/signoff.csv`` (recorded by run 11), and every own check passed.

::

  views manifest: 15 files in build/lamoille_pdaf/views/MANIFEST.txt
  # hand-off views of lamoille_pdaf, built from 810073ba4506 by make views
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 14 (all): rtl/pdaf_bin_ram.sv:30: ...g_window[6].u_window.write_enable stuck at 1 at pin wen_in of ...u_macro
          note: survivor 19 (all): rtl/pdaf_estimator.sv:91: ... stall[0] stuck at 0 as the condition of 'if (estimate) begin'
          note: survivor 22 (all): rtl/pdaf_estimator.sv:109: u_statistics.u_estimator.u_bank_gate.enable stuck at 1
          note: survivor 91 (control): rtl/pdaf_stream_input.sv:100: u_stream_input.downstream_end stuck at 1 ...
  PASS  goals        6 of 6 items passed
  PASS  record       21 of 21 items passed
  figures: ... power_mw=52.437 period_ns=1 setup_slack_ns=0.025699 hold_slack_ns=0.006859 ...
  SIGNOFF PASS lamoille_pdaf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  enable and stall nets, func mode: setup SS 203.1 ps, hold SS 60.7 ps, setup FF 591.1 ps, hold FF 19.6 ps
  clock final slow: insertion 241.0 ps, skew 33.7 ps over 12477 registers
  clock final fast: insertion 149.8 ps, skew 26.4 ps over 12477 registers
  macro clock pins final: 17, 17 behind clock gates, 0 on the free clock
  gate-activity workload: PASS (46 gates, enabled share 0.4518, no idle enable, no access with the gate closed)
  ram-x rtl: PASS (12 runs, RAM read data unknown after every cycle without a read)
  equiv final: PASS (EQUIVALENT, 18 s)
  signoff: PASS (SIGNOFF PASS and 10 own checks: check-final check-abstract enable-stall clock-report clock-gating xcheck gate-activity ram-x scan-flush equiv)

Against run 11
--------------

The routed DEF is byte-identical to run 11's (SHA-256 7a5b9933af1d...), so every layout figure equals run
11's, and the mutant draw gave the same 90% and 95%. Commit 810073b differs from run 11's commit by documents,
the run record, the recorded figures and two rows of the project's own in ``signoff/pending``; the release
bars leave those rows as they are, since no sign-off item fails under them.

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of commit 975c995 (the same sources as 810073b but for the pending rows and
the README), with an empty home folder: 14 passed, 0 failed, in 17 minutes, the two steps of the RAM
read-data check included. Again on a clean clone of afe78fa, the commit that declares the release: 14
passed, 0 failed, in 16 minutes.

Release 1.0
-----------

``make release-1.0-views`` rebuilt release 1.0 from commit 387e5d2 in ``build/release_1.0``; its routed DEF
came out byte-identical to release 1.0's (SHA-256 0314e013ab2c...), and its abstract, Liberty, pin order and
scan chain files equal those of the release run. ``make compare-views`` compared it with this layout; the
table is in the integration notes.
