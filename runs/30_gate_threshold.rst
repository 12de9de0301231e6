Clock gates without RVT
=======================

Run 30 repeated run 29 with the register clock gates' masters in LVT and SLVT alone, in a scratch checkout,
through the flow's last stage. No sign-off ran on it.

::

  final: wns 20.8 tns 0.0 hold 9.4 cells 50605 slvt 12.2%
  clock final slow: insertion 242.9 ps, skew 28.7 ps over 12103 registers
  clock final fast: insertion 151.3 ps, skew 27.0 ps over 12103 registers
  port buffers: 156 ports of build/lamoille_pdaf/route/final.def, worst 4.31 um, mean 3.48 um, 0 above 5 um
  cell census: accumulate loop delay cells 0, 0 of them reached from the RAM read data

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 30
   * - RVT clock gates
     - 2
     - 0
   * - Delay cells of hold repair
     - 470
     - 466
   * - on the loop / bin RAM write data / other register pins
     - 0 / 0 / 71
     - 0 / 2 / 61
   * - on scan shift / ports / other RAM pins
     - 195 / 167 / 37
     - 194 / 170 / 39
   * - Placed cells (flow)
     - 50,777
     - 50,605

The change costs nothing that the census shows, so it stays. The flow's timing here still rests on the layout
tool's extraction, which run 31 replaces.
