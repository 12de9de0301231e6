Equivalence of release 1.3's ECO netlist, with hints from its own RTL
=====================================================================

The project's proof of release 1.3's ECO final netlist against release 1.3's RTL ended with no answer after
15 minutes in run 17 (no relation between the registers found), where release 1.2's final netlist had proved
against its RTL in 21 s. The two final netlists name every register and clock gate alike; their diff is the
ECO's AND gate and net, the rewired pin, three fillers and one unused wire declaration. The difference lay in
the hints: the proof took the synthesis stages of release 1.2's RTL, whose first step fails at the one register
whose function changed, the search-edge flag (``record[4]`` of the estimator):

::

  hints: data only. With them: ladder: budget-exhausted: 1 compare points are not decided: _3867_[4]@1
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Without those stages the proof still closes on a synthesized netlist (the patched synthesized netlist passed in
45 s) but not on a routed one with its scan flops, buffered ``scan_en`` and clock tree: release 1.2's own final
netlist ended with no answer as well once its hints were taken away (634 s).

Fix: the equivalence check now synthesizes the RTL under proof with the flow's settings (about 15 s) and takes
those stages as hints, so an ECO's netlist is guided by its own RTL. A netlist that the RTL no longer matches is
refuted by a paired proof, register by register against the synthesis's word-level reading of the RTL; that
reading takes the synthesis's register record on trust, so the paired proof serves only to refute.

.. list-table::
   :header-rows: 1

   * - Proof
     - Before
     - After
   * - Release 1.3's ECO final netlist against its RTL (``make release-1.3-equiv``)
     - no answer, 761 s
     - EQUIVALENT, 21 s
   * - Release 1.2's final netlist against its RTL
     - EQUIVALENT, 23 s
     - EQUIVALENT, 20 s
   * - Release 1.2's synthesized netlist against release 1.3's RTL, which must not pass
       (``make release-1.3-equiv-bad``)
     - no answer, 687 s
     - NOT-EQUIVALENT at ``record[4]``, 6 s (paired)
   * - Planted fault, ``m_axis_tlast``'s driver made an inverter, in release 1.3's final netlist
     - not run
     - NOT-EQUIVALENT, 66 s
   * - Release 1.4's final netlist against its RTL (run 21)
     -
     - EQUIVALENT, 19 s

The free-register proof still gives no answer on the must-not-pass input with every setting tried: hints of
release 1.3's RTL on the synthesized netlist (737 s) and on the final netlist (747 s), the reset named (559 s),
and strict mode against the usual reference (60 s, whose registers carry no names to pair). The paired proof
stops at a control hazard on a routed netlist (12 s), so it is not used on final netlists. The release 1.3
figures above come from ``make release-1.3-views`` followed by the two targets, in a build of release 1.3
from its commit; the others from the same proofs run by hand on copies of the netlists.
