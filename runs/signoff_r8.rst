=======================================
R8 Sign-off of the Changed Layout
=======================================

The whole sign-off (``signoff run signoff/ambd.toml``) gave **SIGNOFF
PASS** on the layout that ``make final`` builds from commit f06d53d. The RTL
is still that of the freeze (2752f8d); the testbench is that of commit
aa1750c. Its figures are in ``runs/signoff.csv``.

The layout differs from R5's in the flow alone: corner parasitics in the
estimates and hold repair on extracted wires (``runs/hold_correlation.rst``),
Metal5 straps over three units, eight-cut rail stacks, spread clock buffers
and decaps (``runs/ir_hotspots.rst``). Two intermediate layouts also passed
the whole sign-off: R6, with straps over the ACS array alone, and R7, with
straps over three units that stopped short of the SRAM halos.

1 Figures
=========

The following table compares R5 and R8. Slacks are the worst over the three
modes.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - R5
     - R8
     - Limit
   * - Setup slack, slow corner (ns)
     - +0.630
     - +0.643
     - 0
   * - Hold slack, fast corner (ns)
     - +0.0116
     - +0.1329
     - 0
   * - Worst static drop at the virus power
     - 5.20 mV (0.43%)
     - 4.69 mV (0.39%)
     - 1.6%
   * - Power in the virus window (mW)
     - 60.39
     - 59.90
     - 
   * - Clock power (mW)
     - 10.75
     - 10.16
     - 
   * - Clock skew at the registers (ns)
     - 0.107
     - 0.130
     - 
   * - Port skew (ns)
     - 0.041
     - 0.057
     - 
   * - Placed cells, decaps and fill aside
     - 36,626
     - 37,072
     - 
   * - Cell area (um2)
     - 607,755
     - 610,805
     - 
   * - Wire length (m)
     - 2.262
     - 2.273
     - 
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - none
   * - Coverage, lines and branches
     - 99.6%, 99.0%
     - 99.8%, 99.3%
     - 90%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 26, 14

Setup at the slow corner is 13 ps better than at R5, and the worst path is
again an SRAM read into its capture register (soft-bit SRAM 2 into
``u_mbist.g_sbuf[2].u_collar.captured[30]``). It moved between +0.591 ns
(R7) and +0.667 ns (R6) with the placement. The scan shift mode keeps
+7.59 ns. The hold repair on the routed layout added 247 cells.

2 Mutants
=========

R5 left seven survivors. Five are now caught:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Test that catches it
   * - ``ambd_mbist.sv:203``, fail stuck at 0
     - mbist run, six memory tests with a planted stuck, coupling or
       address fault in each memory kind, each expecting ``mbist_fail``
   * - ``ambd_mbist.sv:130``, test write in a read operation
     - the March C- order check in the SRAM models (Interface
       Specification, section 7.2)
   * - ``ambd_sram_256x64.sv:24``, test write enable stuck at 1
     - the same check
   * - ``ambd_cdc.sv:120``, holding register loaded in every cycle
     - config run, ID write swept across a transfer cycle by cycle; the
       earliest use of a write (section 5.2) fails
   * - ``ambd_cdc.sv:86``, transfer finished before the request falls
     - config run, back-to-back changes at ``cfg_busy`` 0; the shortest
       busy time (section 5.2) fails

Each new check was seen to fail on the RTL with its mutant applied by hand,
and with the models' fault planting switched off.

Two mutants survive, and no port or assertion can see either:

- ``ambd_sram_512x32.sv:24`` inverts address bit 8 at the functional pins of
  soft-bit SRAM 2. Reads and writes move to the same other word, so the
  memory keeps every value at a permuted address. The memory test uses the
  separate test pins and cannot tell, and no other path reads that memory.
  It is an equivalent mutant.
- ``ambd_traceback.sv:78`` loads the traceback origin in every cycle except
  that of the best-4 result. The origin is read only when the traceback is
  done, about 58 cycles later, and by then it holds the same state, because
  the best-4 result does not change before the next run. ``make
  prove-origin`` proves this for any metrics and survivor data (PDR, 215 s)
  and shows that the register does differ at the best-4 result (bounded
  check, fails at step 134, as it must).

3 Memory test on the final netlist
==================================

The mbist run of the testbench, with its fault-free test and the six tests
with planted faults, passes in the gate-level simulation of sign-off on the
final netlist that it reads from ``build/final/ambd.def`` of this layout,
from three random starts and from all ones, and likewise on the synthesized
netlist.

4 Own checks
============

``make own-checks`` passed on the same layout: the scan shift through all
eight chains, no unknown control output after reset, TopMetal2 spacing
(TM2.bR), and the three fault demonstrations.

5 Not run
=========

The kit's extra DRC rules were left out, as in every run of a design of
this size (``[decks] extra_rules``). Metal density was not checked, and no
metal fill is drawn. Dynamic drop was not analysed.

6 Report excerpt
================

The following lines are from the run's output (the checks with their
times in seconds, then the verdict).

.. code-block:: text

   PASS  slack        57 of 57 items passed, 186 s
   PASS  clocks       24 of 24 items passed, 279 s
   PASS  gatesim      20 of 20 items passed, 359 s
   PASS  mutants      2 of 2 items passed, 364 s
           note: survivor 19 (all): rtl/ambd_sram_512x32.sv:24: u_softbuf.u_sram2.addr[8] inverted at pin A_ADDR
           note: survivor 98 (control): rtl/ambd_traceback.sv:78: u_decoder.u_best4.done inverted ...
   PASS  power        4 of 4 items passed, 476 s
   PASS  ir           2 of 2 items passed, 738 s
   PASS  routing      6 of 6 items passed, 747 s
   PASS  lvs          12 of 12 items passed, 1045 s
   PASS  drc          3 of 3 items passed, 1084 s
   figures: ... power_mw=59.9 period_ns=8.7 setup_slack_ns=0.64259 hold_slack_ns=0.13286 ...
   SIGNOFF PASS ambd: 30 passed; not applicable: frozen, rebuilt, levels, faults
