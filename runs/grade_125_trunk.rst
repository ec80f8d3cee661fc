====================================================
125 MHz Grade with an SRAM Clock Trunk (R49 to R58)
====================================================

Release 3.1 builds the 125 MHz grade with every SRAM clock pin on a trunk
of its own from the ``clk_core`` port (AMBD Design Specification, section
14.3). Release 3.0's layout (R46, sign-off R47) met every bar of the
grade's limits and missed its own goal on the register clock spread with
0.173 ns on ``clk_apb`` and 0.163 ns on ``clk_core`` against 0.15 ns
(``runs/grade_125.rst``, section 4). This record gives the trials at the
tree stage, the layouts, the sign-off runs and the figures that the new
tree changes.

1 Trials at the tree stage
==========================

Each trial ran the flow's tree stage alone (``make cts`` with the grade's
settings) on R46's placement, which the flow rebuilt byte for byte, and
was timed by ``make timing-classes-stage`` on placement estimates at the
slow corner. The following table gives the trials that decided the plan.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Trial
     - Result
   * - R46's tree again
     - Spread 0.581 ns (``clk_core``) and 0.505 ns (``clk_apb``), worst
       setup +0.479 ns (soft-bit SRAM 3's read)
   * - Trunk laid before the tree builder ran
     - The builder traced through the trunk buffers and put the SRAM pins
       back on its register tree (4,573 sinks, as with no trunk). The pins
       are parked off the clock instead while the tree is built.
   * - Pins parked, trunk after the tree, repeaters 400 um apart
     - Register tree latency 1.58 to 1.67 ns (1.60 to 1.88 ns with the
       SRAMs on it), every gate within 52 ps of the free registers with no
       delay cell, spread 0.140 ns and 0.330 ns
   * - Repeater spacing 250, 320, 400, 500, 600, 800 um
     - Lead of the far group (soft-bit SRAMs 4 to 7) at best 0.21, 0.37,
       0.54, 0.62, 0.66 and 0.73 ns; 800 um kept, trunk slews 0.27 ns
       at most
   * - First repeater 40 um from the root
     - Far group later by 0.04 ns; not kept
   * - Clock-tree cells spread before the gates are balanced
     - The APB ID gates, seen balanced, came 0.2 to 0.45 ns late once
       their cells were spread; the spread comes after the balance, as
       before
   * - Tree builder's cluster diameter of 60 or 100 um
     - Register clock slews up to 0.38 ns on estimates; not kept

The tree stage of every layout below gives 0.140 ns on ``clk_core`` and
0.476 ns on ``clk_apb`` on estimates, with the worst setup path at
+0.381 ns (best-4 compare). The estimates read the gated branches and the
best-4 paths worse than extraction does.

2 Layouts
=========

Each layout was built to GDS by ``make final-timing-125`` with the flow of
its commit. Slacks are the flow's routed timing (extracted, one corner a
session), the spread the register arrivals at the slow corner (``make
timing-classes``).

.. list-table::
   :header-rows: 1
   :widths: 7 43 10 10 9 21

   * - Run
     - Change
     - Setup func (ns)
     - Setup mbist (ns)
     - Hold (ns)
     - Spread core / APB (ns)
   * - R49
     - Trunk, soft-bit lead 0.7 to 0.8 ns, release 2.0's setup floor in
       the routed stage, buffers above APB gates open to it
     - +0.556
     - +0.556
     - +0.135
     - 0.155 / 0.106
   * - R50
     - Soft-bit lead 0.8 to 0.9 ns (commit d2092d5)
     - +0.624
     - +0.624
     - +0.139
     - 0.121 / 0.105
   * - R52
     - A register over 150 um from its leaf gets a leaf of its own
     - stopped
     -
     -
     - 0.617 / 0.402 before the routed stage
   * - R54
     - A repeater on the clock wire of a register over 0.17 ns of slew,
       both rounds
     - stopped
     -
     -
     - 0.228 after the first round
   * - R55
     - Leaves with a register over 150 um away moved at the tree stage,
       load repair with 20% in hand
     - +0.521
     - +0.270
     - +0.131
     - 0.117 / 0.129
   * - R56
     - The same move in the routed stage's second round
     - +0.439
     - +0.439
     - +0.132
     -
   * - R57
     - R50 with a fix round after the second (commit f0f0e44)
     - +0.630
     - +0.630
     - +0.139
     - 0.120 / 0.105

In R49 soft-bit SRAM 3's collar registers came latest, with a read of
+0.553 ns, under the routed stage's setup floor of 0.60 ns, so the stage
could not bring them in. A lead 0.1 ns larger (R50) gave the reads
+0.624 ns and the stage room. R52's new leaves hung long wires on nets
higher in the tree and slowed whole branches, and R54's repeater, placed
off SRAM 2, made its register the latest. Moving leaves before a round's
balance (R55, R56) changed the repairs that followed, and a memory-test
compare path (R55) or soft-bit SRAM 3's read (R56) lost up to 0.35 ns.
R57 keeps R50's two rounds byte for byte and adds a round that only moves
the one leaf, repairs loads with 20% in hand (15 nets, 61 buffers) and
repairs hold (34 buffers).

The following table gives the routed stage's spread in each round of R50
and R57, on extracted wires before the round, after its changes on
estimates, and after their routing.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Round 1
     - Round 2
     - Final (R57)
   * - ``clk_core``
     - 0.178 to 0.126
     - 0.136 to 0.127
     - 0.120
   * - ``clk_apb``
     - 0.403 to 0.112
     - 0.126 to 0.098
     - 0.105

The layout picture (``doc/img/ambd_layout_125_r57.png``) is
``build/ambd_125/final/ambd.png`` of R57, written by ``flow/pictures.tcl``
and reduced to 1,000 pixels and 64 colours with ImageMagick's ``convert``.

3 Sign-off runs
===============

R51 judged R50's layout with ``--record``. It passed every check but two:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 179 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_softbuf.g_capture[5].word[1]$_DFF_PP0_/Q 326.9 fF (at most 300)
   FAIL  clocks       21 of 24 items passed, 358 s
           fail slew/func/typ_1p20V_25C: 158.62 ps (at most 150), u_mbist.g_sbuf[0].u_collar.fail$_DFFE_PP0P_/CLK; 1 of 4925 pins over
   SIGNOFF FAIL ambd_125 (not signed off): 27 passed; failed: clocks, electrical

Its goals passed, the clock spread among them. The fail flag sat 249 um
from its leaf buffer, beyond SRAM 2 from the collar's other registers, and
its routed clock slew was 0.197 ns at the slow corner, where the estimates
at the tree stage gave no register over 0.10 ns. The fix round of R57
moved that leaf to (455.0, 967.7), off SRAM 2, and the pin's slew is
now under 0.148 ns at the slow corner like every other register's.

R58 judged R57's layout with ``--record``, with ``signoff/pending`` empty,
and gave **SIGNOFF PASS** in 17 minutes:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 160 s
   PASS  slack        57 of 57 items passed, 167 s
   PASS  clocks       24 of 24 items passed, 247 s
   PASS  gatesim      24 of 24 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 620 s
   PASS  power        4 of 4 items passed, 624 s
   PASS  ir           2 of 2 items passed, 748 s
   PASS  lvs          12 of 12 items passed, 969 s
   PASS  drc          3 of 3 items passed, 997 s
   PASS  goals        21 of 21 items passed, 0 s
   figures: ... cell_area_um2=5.7132e+05 ... power_mw=42.852 period_ns=8 setup_slack_ns=0.62953 hold_slack_ns=0.13929 ...
   SIGNOFF PASS ambd_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.630 ns (func and mbist, slow corner), shift
+6.79 ns, hold +0.139 ns (fast corner, every mode), register clock spread
0.120 ns, port skew 0.074 ns, clock slew 95.9 ps at most, power 42.85 mW,
drop 0.28% on VDD and 0.29% on VSS (3.54 mV), cell area 571,322 um2,
32,858 placed cells, 26 of 30 and 19 of 20 mutants caught (the draw of
revision 2.1, whose RTL it is), DRC and LVS clean. The goals that the
grade keeps from revision 2.0, the setup margin of 0.50 ns among them,
all pass. The mean register clock arrival at the slow corner is 1.675 ns
on ``clk_core`` (R47: about 2.0 ns) and 1.021 ns on ``clk_apb``.

4 SRAM leads and common-path credit
===================================

The following table gives each SRAM's lead over the capture register of
its worst read (mean arrivals), its worst read and input slack and the
common-path credit on that read, in R46 and R57 (``make
timing-classes``, slow corner).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - SRAM
     - Lead R46
     - Lead R57
     - Read R46
     - Read R57
     - Input R57
     - Credit R46
     - Credit R57
   * - ``u_decoder.u_survivor.u_sram0``
     - 0.34
     - 0.24
     - +1.446
     - +1.184
     - +3.712
     - 0.12
     - 0
   * - ``u_decoder.u_survivor.u_sram1``
     - 0.98
     - 0.46
     - +1.503
     - +1.202
     - +1.485
     - 0.10
     - 0
   * - ``u_fifo.u_sram_high``
     - 0.94
     - 0.40
     - +1.634
     - +1.116
     - +2.872
     - 0.10
     - 0
   * - ``u_fifo.u_sram_low``
     - 0.38
     - 0.38
     - +1.141
     - +1.156
     - +2.873
     - 0.12
     - 0
   * - ``u_softbuf.u_sram0``
     - 0.87
     - 0.83
     - +1.019
     - +0.935
     - +2.172
     - 0.11
     - 0
   * - ``u_softbuf.u_sram1``
     - 0.62
     - 0.80
     - +1.061
     - +1.051
     - +2.103
     - 0.14
     - 0
   * - ``u_softbuf.u_sram2``
     - 0.82
     - 0.87
     - +0.705
     - +0.858
     - +2.122
     - 0.11
     - 0
   * - ``u_softbuf.u_sram3``
     - 0.55
     - 0.82
     - +0.609
     - +0.637
     - +3.040
     - 0.12
     - 0
   * - ``u_softbuf.u_sram4``
     - 0.85
     - 0.71
     - +0.624
     - +0.630
     - +2.050
     - 0.11
     - 0
   * - ``u_softbuf.u_sram5``
     - 0.75
     - 0.74
     - +0.689
     - +0.656
     - +2.053
     - 0.12
     - 0
   * - ``u_softbuf.u_sram6``
     - 0.60
     - 0.77
     - +0.990
     - +0.924
     - +2.047
     - 0.12
     - 0
   * - ``u_softbuf.u_sram7``
     - 1.03
     - 0.77
     - +1.329
     - +0.980
     - +2.053
     - 0.09
     - 0

On the trunk no read is credited, against 0.09 to 0.14 ns in R46, and the
soft-bit aim is 0.1 ns higher for it. The soft-bit leads lie between 0.71
and 0.87 ns, the far group's 0.71 to 0.77 ns under the 0.8 ns aim. The
least input slack is +1.485 ns (survivor SRAM 1), where R46's was
+1.178 ns.

The following table gives the worst setup path of each class that comes
within 1 ns in R57 against R46 (slow corner, the same in both modes).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Class
     - R46
     - R57
   * - Soft-bit SRAM reads, worst
     - +0.609 (SRAM 3)
     - +0.630 (SRAM 4)
   * - ``sb_*`` inputs
     - +0.679
     - +0.812
   * - Best-4 compare
     - +0.721
     - +0.762
   * - Ingest counters
     - over +1.0
     - +0.893
   * - Survivor and FIFO SRAM reads
     - +1.141
     - +1.116
   * - Every other class
     - over +1.0
     - over +1.0

5 Density rules
===============

The kit's density rules (``run_drc.py --density_only``, 4 threads,
11 minutes) ran on R57's GDS as on release 2.0's (R17) and revision 2.1's
(R29). They fail in the same way, since no release's GDS holds fill (AMBD
Integration Notes, section 2). The following table gives the global
densities against R17's and R29's.

.. list-table::
   :header-rows: 1
   :widths: 25 18 18 18 21

   * - Layer
     - Release 2.0
     - Revision 2.1
     - Grade (R57)
     - Minimum
   * - Activ
     - 31.46%
     - 31.46%
     - 31.53%
     - 35%
   * - Metal1
     - 27.59%
     - 27.59%
     - 27.75%
     - 35%
   * - Metal2
     - 26.05%
     - 26.05%
     - 25.81%
     - 35%
   * - Metal3
     - 29.71%
     - 29.70%
     - 29.73%
     - 35%
   * - Metal4
     - 30.30%
     - 30.29%
     - 30.19%
     - 35%
   * - Metal5
     - 35.47%
     - 35.46%
     - 34.90%
     - 35%

The grade reports 26 markers where releases 2.0 and 2.1 report 24: the
global minima of Activ and Metal1 to Metal4 and the 800 um windows of
Metal2 (10 against 8), Metal3 (3 against 4) and Metal4 (7, as before), and
in addition Metal5's global minimum, which it misses by 0.10 points. Its
routes use 0.57 points less Metal5 than release 2.0's. TopMetal1 (38.65%) and TopMetal2 (38.06%) pass. The chip's
fill brings every layer over its minimum, as for the other releases.

6 Not run
=========

No dynamic drop was analysed. The leads are set once at the tree stage,
on estimated wires, and the routed stage does not touch the trunk; R57's
worst read stays 0.03 ns over the routed stage's setup floor (design
review TR-2).
