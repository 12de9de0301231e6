Release 1.3, the reason for the RTL change: the bench fails on release 1.2
=========================================================================

The bench took the search-edge rule of release 1.3 first (``eco/search_edge_bench.patch``): the reference
model sets record bit 4 only when the minimum is at lane 0 or ``LANES - 1`` and the curve is not flat, and a
task checks the flat and search-edge flags together, in the model's record and in the record that the design
sends, for five directed cases. The bench was built in Verilator with release 1.2's RTL (commit b6e9e10, the
RTL of commit 353f497) and its twelve runs were run at 909 ps. Five failed, each at the first flat curve whose
least value lies at lane 0:

::

  +test=one_bin            FAIL   BENCH FAIL record mismatch, frame 1 window 0 (cycle 938, test one_bin)
  +test=gaps               FAIL   BENCH FAIL record mismatch, frame 5 window 7 (cycle 12420, test gaps)
  +test=empty_flat         FAIL   BENCH FAIL record mismatch, frame 1 window 0 (cycle 1600, test empty_flat)
  +test=random +seed=1     FAIL   BENCH FAIL record mismatch, frame 1 window 0 (cycle 815, test random)
  +test=random +seed=2     FAIL   BENCH FAIL record mismatch, frame 1 window 3 (cycle 1065, test random)
    fields seen     window 0 flags 00111 defocus 0 phase 0 confidence 0 count 0
    fields expected window 0 flags 00101 defocus 0 phase 0 confidence 0 count 0

(flags are bits 7 to 3: disabled, saturated, flat, search edge, empty). The other seven runs passed, ``shifts``
among them, whose directed cases are curves that are not flat and keep their flags. That failing bench is the
reason for the RTL change (specification, section RTL freeze).

With ``eco/search_edge_rtl.patch`` applied as well, all twelve runs passed. The directed check was also seen
to fail on a wrong model: the patched bench with release 1.2's reference model stops at
``BENCH FAIL model: window 0 flat and search-edge flags 11, the case wants 10 (cycle 1406, test empty_flat)``.

The sign-off command's function checks on the patched copy (``--only lock,design,bench,coverage,mutants``)
passed: coverage 100% of lines and 98.4% of branches as in release 1.2, mutants with the survivors of release
1.2 (14, 19, 22 and 91). The draw of the sign-off command has no mutant on the changed line, so eight were
made by hand, each a copy of the patched RTL with the line changed, built in Verilator and run on the whole
bench:

.. list-table::
   :header-rows: 1

   * - ``record.flags.search_edge <=``
     - Runs that fail (of 12)
   * - ``at_edge && flat``
     - 10: all but ``workload`` and ``stalls``
   * - ``!flat``
     - 12
   * - ``at_edge || !flat``
     - 12
   * - ``1'b0``
     - 8, ``shifts`` among them (its directed cases at lanes 0 and ``LANES - 1``)
   * - ``1'b1``
     - 12
   * - ``at_edge`` (release 1.2's rule)
     - 5: ``one_bin``, ``gaps``, ``empty_flat``, ``random`` with seeds 1 and 2
   * - ``flat``
     - 10
   * - ``at_edge ^ flat`` (differs from the rule only on flat curves with an interior minimum)
     - 2: ``empty_flat`` (the frame with every curve under the flat threshold) and ``random`` with seed 1

Every mutant of the changed line is killed. Not run here: the netlists and the layout, which runs 17 and 18
cover.
