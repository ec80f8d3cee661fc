===============================================
125 MHz Grade Closure (R35 to R47)
===============================================

The 125 MHz grade builds revision 2.1's RTL at an 8.00 ns core clock in
the same outline (AMBD Design Specification, section 14). This record
gives the starting point, the layouts that were judged on the way to the
grade's layout, its sign-off, the one goal that stays open and the checks
that releases 2.0 and 2.1 did not move.

1 Starting point (R35)
======================

Release 2.1's routed layout (R30, R31) was timed with the grade's
constraints on its extracted parasitics at the slow corner (``make
timing-classes CLASS_LAYOUT=build/revision_2_1/final
CLASS_TIMING=build/revision_2_1/timing``). The following table gives the
worst setup path of each class that comes within 1 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Class
     - Slack (ns)
     - Path
   * - Best-4 compare
     - +0.069
     - ``u_best4.best_key[2]`` to ``u_best4.best_key[59]``
   * - Soft-bit SRAM 7 read
     - +0.126
     - ``u_sram7`` ``A_DOUT[7]`` to collar 7 ``captured[7]``
   * - Soft-bit SRAMs 3, 0, 6, 1 reads
     - +0.275 to +0.290
     - into their collars
   * - Ingest counters
     - +0.300
     - ``u_ingest.in_valid`` to ``set_units[4]``
   * - ``sb_*`` inputs
     - +0.462
     - ``sb_data[14]`` to ``u_ingest.in_data[14]``
   * - ACS array
     - +0.917
     - ``u_bmu.metric[29]`` to ``u_acs.metric[539]``

The soft-bit SRAMs led their capture registers by 0.19 ns (SRAM 7) to
1.20 ns (SRAM 5) of mean clock arrival, and the least input slack was
+1.18 ns (SRAM 2). Every other path had over +0.7 ns.

2 Layouts
=========

Each layout below was synthesized at 8.00 ns from revision 2.1's copy
(24,747 cells) and built to GDS by the flow of its commit. Slacks come from
the flow's routed timing (``flow/final_timing.tcl``, extracted, one corner a
session), the spread from the register clock arrivals at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 8 38 11 11 10 22

   * - Run
     - Change
     - Setup func (ns)
     - Setup mbist (ns)
     - Hold (ns)
     - Spread core / APB (ns)
   * - R36
     - Step 3 of the tree aims every SRAM at 0.5 ns before its capture
       registers
     - +0.624
     - +0.041
     - +0.107
     - 0.223 / 0.191
   * - R37
     - A step of its own after step 5 (step 7): 0.7 ns for the soft-bit
       SRAMs, at most three nets up
     - +0.572
     - +0.572
     - +0.101
     - 0.200 / 0.153
   * - R38
     - Step 7 joins every SRAM's clock pins first (design review GR-3)
     - +0.606
     - +0.606
     - +0.126
     - 0.173 / 0.154
   * - R40
     - Routed stage aims the spread at 0.09 ns
     - +0.540
     - +0.540
     - +0.068
     - 0.161 / 0.283
   * - R41
     - Routed stage in two rounds, slew and load repair with 10% in hand
     - +0.604
     - +0.604
     - +0.140
     - 0.161 / 0.171
   * - R42
     - R41 and late gates moved to other trunk nets after step 7
     - +0.585
     - +0.585
     - +0.134
     - 0.202 / 0.256
   * - R43
     - R41's flow again (commit ab48a00)
     - +0.604
     - +0.604
     - +0.140
     - 0.161 / 0.171
   * - R46
     - R43 with the decaps kept in the second round
     - +0.604
     - +0.604
     - +0.139
     - 0.163 / 0.173

In R36 the memory-test mode's worst path ran from collar 7's
``check_expect`` through two ``sg13g2_buf_1`` repair buffers into a
``sg13g2_nand4_1`` that took 2.97 ns on its long output wire. It is gone
in the later layouts, which place and repair the same netlist with the
soft-bit SRAMs' lead set after the gates have moved. R39 and R44 are the
whole sign-off runs of R38 and R43 (section 3).

The layout picture of the grade (``doc/img/ambd_layout_125_r46.png``) is
``build/ambd_125/final/ambd.png`` of R46, written by
``flow/pictures.tcl`` and reduced to 1,000 pixels and 64 colours with
ImageMagick's ``convert``.

3 Sign-off runs
===============

R39 judged R38's layout. It passed every check but two: ``electrical``,
with two pins over the slew limit (``remap8166/B`` 2.544 ns and
``_39850_/Y`` 2.539 ns against 2.507 ns) and two over the capacitance
limit (``rebuffer3660/Y`` 312 fF and ``u_softbuf.g_capture[6].word[2]/Q``
308.6 fF against 300 fF), and the goal ``clock_skew_ns``:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 273 s
   FAIL  goals        18 of 19 items passed, 0 s
           fail clock_skew_ns: 0.17267 (at most 0.15)
   SIGNOFF FAIL ambd_125 (not signed off): 27 passed; failed: electrical, goals

The stage on the routed database then got its slew and load repair and
its second round (commit 5eaa276). R44 judged R43's layout with
``--record``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 174 s
   PASS  slack        57 of 57 items passed, 181 s
   PASS  mutants      2 of 2 items passed, 845 s
   PASS  ir           2 of 2 items passed, 885 s
   FAIL  goals
           fail clock_skew_ns: 0.17087 (at most 0.15)
   figures: ... power_mw=42.575 period_ns=8 setup_slack_ns=0.60872 hold_slack_ns=0.1399 ... subframe_time_ns=98304
   SIGNOFF FAIL ambd_125 (not signed off): 28 passed; failed: goals

R43's second round of the routed stage removed its fill with
``remove_fillers``, which also took the 9,772 decaps, since their LEF class
is the same, and R44 passed without them: the static drop does not see
decaps. The round now removes the fill cells by name (R46), and R47 is the
whole sign-off of that layout.

R47 judged R46's layout with ``--record``, with the spread goal listed in
``signoff/pending``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 181 s
   PASS  slack        57 of 57 items passed, 188 s
   PASS  clocks       24 of 24 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 586 s
   PASS  power        4 of 4 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 816 s
   PASS  ir           2 of 2 items passed, 936 s
   OPEN  goals        18 of 19 items passed, 0 s
           fail clock_skew_ns: 0.17287 (at most 0.15) [open: ...]
   SIGNOFF OPEN ambd_125 (not signed off): 28 passed; open: goals

Its figures: setup +0.609 ns (func and mbist, slow corner), shift +6.81 ns,
hold +0.139 ns (fast corner, every mode), port skew 0.082 ns, power
42.58 mW, drop 0.29% on VDD and 0.30% on VSS (3.62 mV), cell area
572,363 um2, 32,870 placed cells, 26 of 30 and 19 of 20 mutants caught
(the draw of revision 2.1, whose RTL it is), DRC and LVS clean.

The following table gives the worst setup path of each class in R46 (``make
timing-classes``, slow corner, the same in both modes) against R35.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Class
     - R35
     - R46
   * - Soft-bit SRAM reads, worst (SRAM 3 in R46)
     - +0.126
     - +0.609
   * - ``sb_*`` inputs
     - +0.462
     - +0.679
   * - Best-4 compare
     - +0.069
     - +0.721
   * - Survivor and FIFO SRAM reads
     - +0.869
     - +1.141
   * - Ingest counters
     - +0.300
     - over +1.0
   * - Every other class
     - over +0.9
     - over +1.0

The following table gives the lead that each soft-bit SRAM reached over
its capture registers (mean clock arrivals, slow corner) and its worst
read and input slack in R46, and the same for the survivor and FIFO SRAMs,
which keep the tree's own lead. Every SRAM's memory-test clock pin is on
its functional pin's net (no spread between them).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - SRAM
     - Lead (ns)
     - Read (ns)
     - Input (ns)
   * - ``u_decoder.u_survivor.u_sram0``
     - 0.34
     - +1.446
     - +1.178
   * - ``u_decoder.u_survivor.u_sram1``
     - 0.98
     - +1.503
     - +1.650
   * - ``u_fifo.u_sram_high``
     - 0.94
     - +1.634
     - +1.599
   * - ``u_fifo.u_sram_low``
     - 0.38
     - +1.141
     - +2.071
   * - ``u_softbuf.u_sram0``
     - 0.87
     - +1.019
     - +2.590
   * - ``u_softbuf.u_sram1``
     - 0.62
     - +1.061
     - +3.449
   * - ``u_softbuf.u_sram2``
     - 0.82
     - +0.705
     - +2.376
   * - ``u_softbuf.u_sram3``
     - 0.55
     - +0.609
     - +3.172
   * - ``u_softbuf.u_sram4``
     - 0.85
     - +0.624
     - +1.791
   * - ``u_softbuf.u_sram5``
     - 0.75
     - +0.689
     - +2.361
   * - ``u_softbuf.u_sram6``
     - 0.60
     - +0.990
     - +2.038
   * - ``u_softbuf.u_sram7``
     - 1.03
     - +1.329
     - +2.144

4 Clock spread
==============

The goal of 0.15 ns on the register clock spread is revision 2.0's, kept
for the grade after design review GR-5. It stays open at 0.171 ns
(``clk_apb``; ``clk_core`` 0.161 ns) and is listed in ``signoff/pending``.
Four layouts tried to close it:

- R39 (R38's layout): the routed stage narrowed the spread to 0.121 ns on
  its estimates, and the routing of its changed nets widened it to
  0.173 ns, where release 2.0's widened 0.12 ns to 0.144 ns.
- R40: an aim of 0.09 ns reached only 0.130 ns before routing, and the APB
  clock's spread rose to 0.283 ns.
- R41: a second round on the first round's extracted wires narrowed the
  core clock to 0.145 ns before routing and 0.161 ns after, while the APB
  clock ended at 0.171 ns.
- R42: late gates tried other trunk nets within 300 um after step 7. The
  spread before the routed stage rose from 0.352 ns to 0.500 ns, the
  stage's second round made the APB clock worse (0.180 to 0.235 ns), and
  the layout ended at 0.202 ns and 0.256 ns. The step was taken out again.

The latest core registers are the 30 behind capture gate 5. Soft-bit
SRAM 5 and its collar gate took the trunk net above it (step 2 and step
4), so the gate stays on a leaf net, and the routed stage keeps every
buffer above a gate or an SRAM clock pin, so that the enables and the read
paths keep their clock. The latest APB registers are those of ID 2, whose
gate hangs on a ``sg13g2_buf_1`` leaf next to the root. Every timing bar is
met with this spread: setup +0.609 ns, hold +0.140 ns and port skew under
the sign-off's bounds in every mode and corner. What would remove it is a
tree in which the SRAM clock pins have a trunk of their own from the root,
built before the register tree, so that the capture gates keep room on the
trunk nets. That is a change of the tree stage, not of the RTL, and it was
not tried for release 3.0. Release 3.1 builds it
(``runs/grade_125_trunk.rst``).

5 Releases 2.0 and 2.1
======================

A clean clone of commit 264c94c, which holds the grade's changes to the
shared constraints, synthesis script, reset tree and tree stage, rebuilt
release 2.0's and revision 2.1's layouts (``make final final-2-1``, 13
minutes) and ``make release-digests`` found all four files equal to
``runs/release_digests.txt``. The grade's changes to shared files take its
values as variables that are unset for 2.0 and 2.1. The hand-off
constraint files of 2.0 and 2.1 now carry the shared crossing bound as a
default (``if {![info exists crossing_delay]}``), with the same value of
8.70 ns; every other hand-off file is unchanged byte for byte.

6 Not run
=========

The kit's density rules were not run on the grade's GDS, and no dynamic
drop was analysed. The grade's idle power was measured by ``make
own-checks-125`` (section 10 of the AMBD Integration Notes gives it).
