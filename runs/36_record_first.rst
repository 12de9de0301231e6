Second layout of release 1.7 and its first record run
=====================================================

The record output's hold ends on the pin's last three values and the unit copy together (run 35). Synthesis
and the flow ran again, ``make xcheck-synth`` passed at one edge and at four, and ``make signoff
SIGNOFF_ARGS=--record`` started on this layout. It was stopped after these checks, since two faults of the
flow's last stage showed:

::

  final: wns 11.8 tns 0.0 hold 7.6 cells 51418 slvt 10.5%
  clock final slow: insertion 247.1 ps, skew 34.3 ps over 12106 registers
  clock final fast: insertion 159.3 ps, skew 30.7 ps over 12106 registers
  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.00052 ns (at least 0), scan_in[9] to u_extractor.pattern[12][22]$_SDFFE_PP0P_/SI
        fail hold/shift/FF: -0.00052 ns (at least 0), scan_in[9] to u_extractor.pattern[12][22]$_SDFFE_PP0P_/SI

Clock spread. The leaf swap ran out of LVT leaves with the spread at 34.3 ps at SS (``eco: no LVT leaf buffer
clocks the earliest registers``). The earliest registers (234.7 ps) hang on RVT leaves under the estimator's
hold and bank gates, the arrays' gates and two free subtrees; the latest (266.2 to 269.0 ps) are 87 registers
of windows 3 and 7 on three LVT leaves of one subtree. The stage now goes up the tree (specification, section
Clocking, reset and test).

Hold at FF. The flow read the failing path at +6.5 ps and sign-off at -0.5 ps. Both timed the same cells and
wires; the difference was the input delay's reference register. Sign-off picked
``u_short_array.g_lane[11].u_lane.sad[14]`` (early arrival 131.7 ps at FF), the register nearest the mean clock
arrival, and the flow ``u_extractor.first_codes[0]`` (138.6 ps). The flow's last stage read the constraints on
the routed database before the SPEF, so it picked the register on clock arrivals without wires. Read again
after the extraction, the flow picks sign-off's register in a one-corner session. The hold and enable-stall
reports and the path budget had the same order and now read the constraints after the SPEF too. The release
1.6 weakness put down to both corners in one session (run 32) has this cause as well.

Trial of both fixes on this layout's routed database (the last stage alone, in a scratch folder):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock report spread, SS / FF
     - 34.3 / 30.7 ps
     - 23.5 / 28.5 ps
   * - Buffers swapped up the tree
     - none
     - 13 to RVT, 12 leaves to SLVT
   * - Setup at SS (flow)
     - 11.8 ps
     - 11.3 ps
   * - Hold at FF (flow, both corners in one session)
     - 7.6 ps
     - 5.4 ps
   * - Hold at FF (one corner a session, as sign-off)
     - +6.5 ps read, -0.5 ps at sign-off on ``scan_in[9]``
     - 6.59 ps, on ``scan_in[3]`` to ``input_data[11]``

With both corners loaded the reference register is the one nearest the mean at both, so the stage still reads
port paths about 1.2 ps worse at FF than a one-corner session does; that costs delay cells, not margin. The
function checks ran apart on the same RTL (``signoff run --only design,bench,coverage,mutants``): all passed,
with the mutant survivors 14, 20, 22 and 91 of release 1.6.
