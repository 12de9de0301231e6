First layout of release 1.6: port buffers fixed, clock plan, loop held
======================================================================

Run 29 built release 1.6's first layout in a scratch checkout with changes V1 to V4 of the specification (section
Views for the top): port buffers fixed at their pins after placement, each register clock gate given the master
that keeps its branch with the free tree at SS and gives the best hold at FF (any size and threshold), the bin
RAM clocks tapped and sized for their write data's hold, and hold repair off the accumulate loop's nets. Its
extraction was still the layout tool's. ``make signoff`` ran on it in the scratch checkout, without the lock
beside it.

Flow
----

::

  clock tree: u_statistics.u_estimator.u_bank_gate.u_icg ICGx2_ASAP7_75t_SL to ICGx2_ASAP7_75t_SL, 1536 registers
    +3.5 ps at SS, +7.3 ps at FF, hold 0.9 ps at FF
  clock tree: u_statistics.u_estimator.u_hold_gate.u_icg ICGx8DC_ASAP7_75t_R to ICGx5_ASAP7_75t_L, 791 registers
    +2.8 ps at SS, +2.5 ps at FF, hold -0.1 ps at FF
  clock tree: u_statistics.g_window\[1\].u_window.u_bin_ram.u_macro, 2 gates on ICGx8DC_ASAP7_75t_SL from net
    clknet_leaf_1_clk, -23.9 ps from the mean, gate delay 31.4 ps, slew 29.8 ps, write data hold 14.5 ps at FF
  hold repair: 4030 accumulate loop nets held
  final: wns 14.7 tns 0.0 hold 7.7 cells 50777 slvt 11.3%
  clock final slow: insertion 238.0 ps, skew 28.0 ps over 12103 registers
  clock final fast: insertion 148.3 ps, skew 23.8 ps over 12103 registers

A first pass that chose the gate masters by their arrival at both corners alone left the estimator's transfer
from ``long_hold`` to ``bank_long`` worse (571 endpoints under 10 ps at FF, against 415), because the scanned
bank's branch is a level deeper than the held bank's and no gate size mends that at both corners. Choosing by the
hold into and out of each gate's registers, within 6 ps of the free tree at SS, left 7.

Sign-off
--------

::

  PASS  slack        36 of 36 items passed
  SIGNOFF PASS (scratch checkout; lock not compared)
  signoff: PASS (SIGNOFF PASS and 10 own checks)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 27)
     - Run 29
   * - Delay cells of hold repair (cell census)
     - 1,256
     - 470
   * - on the accumulate loop / bin RAM write data / other register pins
     - 96 / 156 / 558
     - 0 / 0 / 71
   * - on scan shift / ports / other RAM pins
     - 241 / 190 / 111
     - 195 / 167 / 37
   * - Port buffers, worst distance from the pin
     - 36.14 um (83 of 156 beyond 5 um)
     - 4.31 um
   * - Accumulate loop setup at SS, worst window (path budget, flow)
     - +34.4 ps
     - +51.8 ps
   * - Setup SS, hold FF and SS (sign-off)
     - +26.2, +8.0, +7.0 ps
     - +24.3, +7.7, +9.6 ps
   * - Power, placed cells, cell area
     - 52.54 mW, 51,537, 8,361.4 um2
     - 52.43 mW, 50,777, 8,286.5 um2

Two of the clock gates took RVT masters (``u_extractor.u_control_gate`` ICGx5p33DC and
``u_stream_input.u_input_gate`` ICGx8DC). An RVT gate's own minimum low pulse, about 109 ps at SS against 76 ps
in LVT, sets the block's clock pin pulse width (the integration notes, section Clock pin minimum pulse width), so
run 30 leaves RVT out of the gate masters. The hold correlation with sign-off was not run on this layout.
