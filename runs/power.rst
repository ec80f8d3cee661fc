==========================
R4 Power and IR Drop
==========================

Power and static IR drop were taken by the sign-off run R4 on the layout of
the frozen RTL (commit 2752f8d), over the power-virus window that the
workload run prints: from 134,559 ns to 161,268 ns, the 26.7 us in which
ingest streams the third subframe into one bank while the decoder reads the
second (random LLRs that fail every CRC, decoder never idle). Activity
comes from the final netlist simulated without delays, so glitch power is
left out. The following table gives the figures at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - Total power in the window
     - 60.4 mW
     - 
   * - Internal, switching, leakage
     - 48.7, 11.7, 0.01 mW
     - 
   * - Clock network, SRAM macros
     - 10.7, 17.8 mW
     - 
   * - Worst static drop, VDD
     - 4.80 mV (0.40%)
     - 1.6% (19.2 mV)
   * - Worst static drop, VSS
     - 5.20 mV (0.43%)
     - 1.6% (19.2 mV)

Both rails are fed only at their five TopMetal2 taps (three north, two
south), which the sign-off configuration gives as the sources. The drop at
1.25 times the virus power is 0.54%, against the specification's limit of 2%. The map
(``doc/img/ir_map.png``, drawn by ``scripts/ir_map.py``, VDD left, VSS
right, scale top at 1.6%) shows no hot spot: the largest drops lie in the
middle band beside the ACS array and towards the FIFOs, far from the taps,
and nowhere reach a third of the limit. No strap, via or clock-buffer
change was therefore made for IR drop, and the timing of R4 stands for the
layout as handed over.

The grid is the one of the floorplan (TopMetal1 straps north to south,
TopMetal2 straps east to west, Metal5 macro grids over the R0 and MX SRAMs
and a TopMetal1 macro grid dropped to Metal4 over the standing FIFOs). Its
TopMetal2 lines keep at least 22 um to each other where one is wider than
5 um, against the 5 um of TM2.bR (``make check-tm2``).
