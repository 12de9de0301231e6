Release 1.3 record run: the search-edge ECO on release 1.2's layout
===================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on the ECO's layout in the working checkout, with the ECO's
sign-off configuration (``signoff/lamoille_pdaf_eco.toml``), 36 minutes on 15 cores beside two proofs. The
flow's own stages were current: release 1.2's layout as rebuilt by the flow, whose routed DEF has the released
SHA-256 (7d1ad46edbd0...). The verdict was SIGNOFF PASS, and its figures went to ``runs/signoff.csv`` under
the name ``lamoille_pdaf-eco``.

The ECO
-------

::

  eco-netlist: the routed DEF is release 1.2's, byte for byte (SHA-256 7d1ad46edbd054ea51bbf3fd206a0133...)
  eco netlist: build/lamoille_pdaf/route/final.v -> build/eco/lamoille_pdaf/netlist/final.v
    flag register  u_statistics.u_estimator.record[4]$_DFFE_PP_
    term register  u_statistics.u_estimator.at_edge$_DFFE_PP_, output net _012322_ (inverted)
    mask register  u_statistics.u_estimator.flat$_DFFE_PP_, output net _012323_ (inverted)
    flag data cone 11 cells; the term enters at _053574_ (AO32x1_ASAP7_75t_R) pin A3, net _016926_
    added          AND2x2_ASAP7_75t_R eco_search_edge (A _016926_, B _012323_, Y eco_search_edge_net)
  eco layout: added eco_search_edge (AND2x2_ASAP7_75t_R) at 130.194 72.360 um
  eco layout: 1 cells added, 0 removed (), 0 moved or changed ()
  [INFO ECO-0033] 55416 of 55416 cells keep their places, 55384 of 55386 nets their wires, and 3 nets go on
                  from parts of theirs. Run detailed_route.
  eco: setup 27.4 ps, hold 7.1 ps on extracted wires; nothing to repair
  clock final slow: insertion 237.1 ps, skew 27.7 ps over 12477 registers
  clock final fast: insertion 147.4 ps, skew 20.2 ps over 12477 registers

The synthesized netlist got the same gate at the same pin (its data cone has 7 cells, without the router's
inverter pair). The router placed the gate between the ``at_edge`` register (122.4 um) and the AO32 that it
drives (134.1 um), and its incremental detailed route took 2 s with no violation. The flow's timing is release
1.2's to the tenth of a picosecond, so the ECO stage repaired nothing.

Sign-off
--------

::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 295 of 38726 compare points rest on 20000 random cycles (u_normalizer...)
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        11 of 11 items passed
  figures: ... cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3 ...
  figures: ... power_mw=55.662 period_ns=0.909 setup_slack_ns=0.034308 hold_slack_ns=0.006955 ...
  SIGNOFF PASS lamoille_pdaf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 15)
     - Release 1.3 (run 17)
   * - Setup SS, hold FF
     - +34.3 ps, +6.955 ps
     - +34.3 ps, +6.955 ps
   * - Power, of which SRAMs
     - 55.66196 mW, 42.56 mW
     - 55.66197 mW, 42.56 mW
   * - Static drop
     - 4.394 mV (0.628%)
     - 4.394 mV (0.628%)
   * - Placed cells, cell area, wire length
     - 52,071, 8,498.959 um2, 227,790.8 um
     - 52,072, 8,499.047 um2, 227,801.5 um
   * - Clock skew (sign-off), port skew
     - 25.9 ps, 16.3 ps
     - 25.9 ps, 16.3 ps
   * - Coverage, mutants
     - 100/98.4%, 90/95%
     - 100/98.4%, 90/95%

The goal on ``nets_rerouted`` (at most 3) was added after this run started, on the review's finding (design
review row 28); the run's figure is 3, and the release run judges the goal.

Own checks
----------

Floorplan and SLVT (5,664 of 52,072 cells SLVT, 10.9%), abstract, enable and stall (+194.0 ps setup at SS,
+15.1 ps hold at FF, both modes), clock report, clock gating, the four-state reset simulation, clock-gate
activity, ``ram-x``, scan flush and the ECO's footprint passed on the ECO's layout and its patched RTL and
bench:

::

  eco footprint: 1.2 (build/lamoille_pdaf/route/final.def) to 1.3 (build/eco/lamoille_pdaf/route/final.def)
    Cells added                             1  eco_search_edge (AND2x2_ASAP7_75t_R)
    Cells removed, resized, moved           0
    Fillers                    308439 to 308436  3 taken out, put in or moved
    Nets added                              1  eco_search_edge_net
    Nets removed                            1  _049768_
    Nets rerouted                           2  _012323_, _016926_
    Power grid (special nets)       unchanged  2 special nets, wires and vias compared
    M7 bands                        unchanged  4 M7 blockages compared, 0 M7 wire segments inside them
  eco footprint: PASS

``_049768_`` had no pin in release 1.2; the router dropped it. The footprint's faults
(``make eco-footprint-bad``) each failed it: a cell that the patch did not add, a power strap moved, and an M7
wire inside a band (plain and tapered). Run once on a full layout of another release (release 1.1's routed
DEF against release 1.2's), it failed with 4,404 cells added, 3,255 removed, 28,414 resized and 48,806 moved.

The equivalence check was the one own check that did not pass. The proof of the ECO's final netlist against
the RTL of release 1.3 ended with no answer after 15 minutes (INCONCLUSIVE, exit 2: no relation between the
registers was found), where release 1.2's final netlist had proved against its RTL in 21 s; a second try with
the reset named ended the same way after 13 minutes. The same proof of the patched synthesized netlist passed
in 46 s (EQUIVALENT). The sign-off command's ``equiv`` proves the final netlist equal to the patched
synthesized one, so the chain from the RTL to the layout is closed by proof, and the own check of the ECO is
now the synthesized netlist's. Release 1.2's unpatched synthesized netlist against the RTL of release 1.3 also
ended with no answer (14 minutes), not with a counterexample; it does not pass, and the bench shows the
difference.

The make target's verdict line read "no verdict" for another reason: a ``make -n signoff`` typed during the
run executed the recipe's sign-off command (make runs lines that hold ``$(MAKE)`` even under ``-n``), which
found the output folder in use and stopped, but its ``tee`` truncated the log, so the verdict was read from a
file that had turned binary. The run's output in the make log and ``report.json`` are whole. Not run here:
the clean-clone release run (run 18).
