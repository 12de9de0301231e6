Release 1.2
===========

Release 1.2 is commit 353f497. A clean clone of it, with an empty home folder and an empty ``build/``, ran
``make signoff SIGNOFF_ARGS=--release``: synthesis, the whole flow to the routed GDS and the views, the
sign-off command with the release bars, and the ten own checks, in 41 minutes on 15 cores (for its first
25 minutes beside the CI run of the same commit, which passed 14 steps of 14). The verdict was SIGNOFF PASS
with nothing open, the record check matched every figure of ``runs/signoff.csv`` (recorded by run 14), and
every own check passed. The routed DEF is byte-identical to run 14's (SHA-256 7d1ad46edbd0...).

::

  views manifest: 15 files in build/lamoille_pdaf/views/MANIFEST.txt
  # hand-off views of lamoille_pdaf, built from 353f49722d02 by make views
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 14 (all): rtl/pdaf_bin_ram.sv:30: ...g_window[6].u_window.write_enable stuck at 1 at pin wen_in of ...u_macro
          note: survivor 19 (all): rtl/pdaf_estimator.sv:91: ... stall[0] stuck at 0 as the condition of 'if (estimate) begin'
          note: survivor 22 (all): rtl/pdaf_estimator.sv:109: u_statistics.u_estimator.u_bank_gate.enable stuck at 1
          note: survivor 91 (control): rtl/pdaf_stream_input.sv:100: u_stream_input.downstream_end stuck at 1 ...
  PASS  goals        7 of 7 items passed
  PASS  record       21 of 21 items passed
  figures: ... power_mw=55.662 period_ns=0.909 setup_slack_ns=0.034308 hold_slack_ns=0.006955 ...
  SIGNOFF PASS lamoille_pdaf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clock final slow: insertion 237.1 ps, skew 27.7 ps over 12477 registers
  clock final fast: insertion 147.4 ps, skew 20.2 ps over 12477 registers
  equiv final: PASS (EQUIVALENT, 21 s)
  signoff: PASS (SIGNOFF PASS and 10 own checks: check-final check-abstract enable-stall clock-report clock-gating xcheck gate-activity ram-x scan-flush equiv)

Every figure equals run 14's, since the layout is the same; the table of run 14 holds them. Commits after
353f497 change documents and run records only.
