1.2 GHz grade: the first record run
===================================

``make signoff SIGNOFF_ARGS=--record`` on run 20's layout (commit 2e19e97, the views written again from that
commit) gave SIGNOFF PASS with 28 checks passed, and all ten own checks passed. The figures equal run 20's
partial sign-off: setup +15.4 ps at SS, hold +7.0 ps at FF, 59.39 mW, 56,405 placed cells, latency 646 cycles.
The project's own proof of the final netlist passed in 19 s, with hints from a synthesis of the same RTL.

The clock report, an own check that measures and does not judge, gave a spread of the late arrivals at the
registers of 30.5 ps at SS, over the tree's 30 ps target of the 1.2 GHz grade:

::

  clock final slow: insertion 237.2 ps, skew 30.5 ps over 12550 registers
  clock final fast: insertion 148.5 ps, skew 19.7 ps over 12550 registers

The earliest registers (225.1 to 228 ps) were the estimator's held long sums behind its hold gate, on leaf
buffers ``clkbuf_leaf_*__013102_``; the latest (up to 255.6 ps) window 0's forwarded word on
``clkbuf_leaf_43_clk``. The sign-off command's own skew figure was 26.1 ps, and its clock checks passed.

Fix: the flow's last stage now measures that spread, and where it exceeds 28 ps it moves each LVT leaf buffer
that clocks the earliest registers to its RVT twin (same footprint and pins, so no wire changes), in up to four
rounds. On this layout it swapped seven leaf buffers of the hold gate's subtree and the spread fell to 27.4 ps;
setup (+11.0 ps) and hold (+6.8 ps) on the flow's extraction did not move. The hold into those registers at
FF was 13.6 to 17.0 ps before the swap. Run 22 is the record run of the changed layout.
