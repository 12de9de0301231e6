First record run of release 1.6
===============================

``make signoff SIGNOFF_ARGS=--record`` ran in the working checkout with changes V1 to V5 and the split of the
forward registers' scan links off the loop (run 31). The flow ran from the floorplan, since the extraction and
the layout tool's timing option changed every stage's inputs.

Flow
----

::

  placed: wns 30.0 tns 0.0 hold -5.6 cells 49798 slvt 11.7%
  hold repair: 4023 accumulate loop nets held
  hold repair: 8 scan links split off accumulate loop nets
  cts: wns 21.7 tns 0.0 hold 8.1 cells 50652 slvt 10.7%
  global_route: wns 8.3 tns 0.0 hold 10.0 cells 50777 slvt 10.5%
  routed: wns 14.0 tns 0.0 hold 7.3 cells 50777 slvt 10.5%
  eco: setup 12.0 ps, hold 3.8 ps on extracted wires; repairing
  final: wns 12.0 tns 0.0 hold 7.1 cells 50792 slvt 10.5%
  clock final slow: insertion 248.6 ps, skew 29.0 ps over 12103 registers
  clock final fast: insertion 155.3 ps, skew 24.4 ps over 12103 registers

Sign-off and own checks
-----------------------

::

  SIGNOFF PASS lamoille_pdaf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  hold SS: 100 of the worst 100 endpoints, largest difference 0.09 ps, mean 0.02 ps
  hold FF: 100 of the worst 100 endpoints, largest difference 3.30 ps, mean 0.17 ps
         -3.30      8.66      5.37  func   u_stream_input.input_valid$_SDFF_PP0_/D
         +0.78      9.84     10.62  func   u_normalizer.u_gain_ram.u_ram/wd_in[14]
  hold-correlation: FAIL (1 faults)
  signoff: FAIL: hold-correlation

Sign-off passed, and eleven of the twelve own checks. The hold correlation failed on one endpoint, an input
port's register, which the flow read 3.3 ps worse than sign-off at FF. The port budgets take as reference pin
the register nearest the mean clock arrival (the sign-off command's SDC helper). Sign-off times one corner a
session and so picks the FF session's own register, while the flow's report timed both corners in one
session, which picks one register for both. With one corner a session, as sign-off, the report reads the
worst 100 endpoints within 0.09 ps at SS and 0.78 ps at FF on this layout (``make hold-correlation``). The
flow's last stage still times both corners in one session, so on port paths its hold reads up to 3.3 ps
worse than sign-off's, which only costs delay cells; no set_input_delay can name a corner.

The figures of this run are those of run 33, whose layout is the same.
