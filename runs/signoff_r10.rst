=======================================
R10 Sign-off of the Final Layout
=======================================

The whole sign-off (``signoff run signoff/ambd.toml --record``) gave
**SIGNOFF PASS** on the layout that ``make final`` builds from commit
2a1a075. The RTL is still that of the freeze (2752f8d); the testbench is
that of commit aa1750c. The run wrote its figures to ``runs/signoff.csv``
(``--record``), so its record check had nothing to compare and reads not
applicable; the clean-clone run R11 (``runs/release.rst``) compares with
them. ``make own-checks`` then passed 6 of 6 on the same layout.

The layout differs from R8's in the flow alone (``runs/ir_hotspots.rst``,
sections 3 and 5): Metal5 straps on rails that end at an SRAM halo and on
every rail within 120 um of a supply tap, with two more stacks beside the
grid's stack under each tap strap; straps cut to the rails under them; and
clock-tree cells spread one legalized move at a time and then fixed.

1 Figures
=========

The following table compares R8 and R10. Slacks are the worst over the
three modes.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - R8
     - R10
     - Limit
   * - Setup slack, slow corner (ns)
     - +0.643
     - +0.631
     - 0
   * - Setup slack, slow corner, shift (ns)
     - +7.59
     - +7.62
     - 0
   * - Hold slack, fast corner (ns)
     - +0.1329
     - +0.1199
     - 0
   * - Worst static drop at the virus power
     - 4.69 mV (0.39%)
     - 4.59 mV (0.38%)
     - 1.6%
   * - Power in the virus window (mW)
     - 59.90
     - 59.97
     - 
   * - Clock power (mW)
     - 10.16
     - 10.17
     - 
   * - Clock skew at the registers (ns)
     - 0.130
     - 0.131
     - 
   * - Port skew (ns)
     - 0.057
     - 0.055
     - 
   * - Placed cells, decaps and fill aside
     - 37,072
     - 37,890
     - 
   * - Cell area (um2)
     - 610,805
     - 616,390
     - 
   * - Wire length (m)
     - 2.273
     - 2.281
     - 
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - none
   * - Coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8%, 99.3%
     - 90%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 26, 14

The worst setup path at the slow corner is again an SRAM read into a
memory-test capture register (soft-bit SRAM 3 into
``u_mbist.g_sbuf[3].u_collar.captured[1]``), 12 ps below R8's. The worst
hold path is the scan path from ``scan_in[5]`` into
``u_cdc.core_id_value[3]`` in shift, 13 ps below R8's; in func and mbist
hold is +0.132 ns. The hold repair on the routed layout added 230 cells.

The layout has 818 more cells and 0.9% more cell area than R8. The repair
at global route found 23 setup misses that R8's did not (worst -0.181 ns at
``u_decoder.u_best4.sorted_key[20]``; why the changed straps and
spreading led there was not traced) and mended them by sizing; its final
pass, which sizes all cells together, added 902 buffers. The core reset's buffer tree
grew from 868 to 1,110 buffers (``runs/margins.rst``).

2 Mutants and memory test
=========================

The testbench and RTL are those of R8, and coverage and mutants are the
same: the two survivors are ``ambd_sram_512x32.sv:24`` (equivalent) and
``ambd_traceback.sv:78`` (proved to change no port by ``make
prove-origin``), as described in ``runs/signoff_r8.rst``, section 2.

The mbist run of the testbench, with its fault-free test and the six tests
with planted faults, passes in the gate-level simulation of sign-off on the
final netlist that it reads from ``build/final/ambd.def`` of this layout,
from three random starts and from all ones, and likewise on the synthesized
netlist.

3 Own checks
============

``make own-checks`` passed on the same layout: the scan shift through all
eight chains, no unknown control output after reset, TopMetal2 spacing
(TM2.bR), and the three fault demonstrations.

4 Not run
=========

The kit's extra DRC rules were left out, as in every run of a design of
this size (``[decks] extra_rules``). Metal density was not checked, and no
metal fill is drawn. Dynamic drop was not analysed.

5 Report excerpt
================

The following lines are from the run's output (the checks with their
times in seconds, then the verdict).

.. code-block:: text

   PASS  slack        57 of 57 items passed, 206 s
   PASS  clocks       24 of 24 items passed, 323 s
   PASS  gatesim      20 of 20 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 425 s
           note: survivor 19 (all): rtl/ambd_sram_512x32.sv:24: u_softbuf.u_sram2.addr[8] inverted at pin A_ADDR ...
           note: survivor 98 (control): rtl/ambd_traceback.sv:78: u_decoder.u_best4.done inverted ...
   PASS  power        4 of 4 items passed, 562 s
   PASS  ir           2 of 2 items passed, 912 s
   PASS  routing      6 of 6 items passed, 919 s
   PASS  lvs          12 of 12 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1389 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6.1639e+05 wire_length_um=2.2805e+06 power_mw=59.967 period_ns=8.7 setup_slack_ns=0.6307 hold_slack_ns=0.1199 ...
   SIGNOFF PASS ambd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
