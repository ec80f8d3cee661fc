=======================================
R17 Sign-off of Revision 2.0
=======================================

The whole sign-off (``signoff run signoff/ambd.toml --record``) gave
**SIGNOFF PASS** on the layout that ``make final`` builds from commit
815f766: the layout of R15 (RTL frozen at commit c82ffdd, the clock gates
of the AMBD Design Specification, section 8.4, the reset trees of section
8.2, the spare cells of section 9.7) with one more step before the hold
repair on the routed layout, which narrows the spread of the register
clock arrivals on extracted wires (section 8.4.3, step 4;
``flow/clock_skew_eco.tcl``). Every check passed, the goals included, and
``signoff/pending`` holds no sign-off item. The run wrote its figures to
``runs/signoff.csv``. ``make own-checks`` then passed 10 of 10 on the same
layout, and ``make timing-record``, ``make ir-tiles``, ``make ir-map`` and
``make handoff-all`` ran on it.

This is not a release: at the release bars (``signoff run --release``,
``make release``) only the locked testbench counts for the mutation score,
and it catches 25 of the 30 drawn mutants against 26 (section 4).

.. image:: ../doc/img/ambd_layout_r17.png
   :width: 600

1 Figures
=========

The following table compares R10 (release 1.1), R15 and R17 for every
target of the revision. Slacks are the worst over the modes named.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Figure
     - R10
     - R15
     - R17
     - Target
     - Met (R17)
   * - Idle power, ``make power-idle`` (mW)
     - 33.51
     - 2.54
     - 2.59
     - 11.17
     - yes
   * - Power-virus window power (mW)
     - 59.97
     - 38.63
     - 38.63
     - 60.0
     - yes
   * - Clock power in the window (mW)
     - 10.17
     - 4.30
     - 4.32
     -
     -
   * - Static drop at the virus power, worst rail
     - 4.59 mV (0.38%)
     - 3.13 mV (0.26%)
     - 3.13 mV (0.26%)
     - 1.6%
     - yes
   * - Tiles named by the hot-spot rule (L, C)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - yes
   * - Setup slack, slow corner, func and mbist (ns)
     - +0.631
     - +0.571
     - +0.593
     - +0.50
     - yes
   * - Hold slack, fast corner, every mode (ns)
     - +0.120
     - +0.139
     - +0.136
     - +0.08
     - yes
   * - Spread of the register clock arrivals, slow corner (ns): sign-off's
       figure, the larger of the two clocks
     - 0.131
     - 0.254
     - 0.133
     - 0.15
     - yes
   * - The same, core clock and APB clock (ns)
     -
     - 0.254, 0.237
     - 0.127, 0.133
     - 
     -
   * - Core reset tree, levels
     - 5 to 36
     - 5
     - 5
     - 7
     - yes
   * - Subframe cycles, candidate latency
     - 12,288, 194
     - 12,288, 194
     - 12,288, 194
     - 12,300, 280
     - yes
   * - Cell area, spares included (um2)
     - 616,390
     - 566,574
     - 567,082
     - 610,805
     - yes
   * - Placed cells
     - 37,890
     - 32,247
     - 32,310
     -
     -
   * - Coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8%, 99.2%
     - 99.8%, 99.2%
     - 90%
     - yes
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 26, 14
     - yes, not at a release

The layout differs from R15's only in the routed stage: 135 tree buffers
resized and 54 delay cells added by the spread step, and the cells that
the hold repair then placed (807 hold buffers, against 804 at R15). Cell
area grew by 508 um2 and clock power by 0.02 mW; idle power by 0.05 mW, of
which the clock network draws 1.88 mW. Setup gained 22 ps: the worst
path is now soft-bit SRAM 5 into its collar at +0.591 ns in the timing
record, where R15's was SRAM 3 into its collar at +0.569 ns.

The following lines are from the run's report.

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        20 of 20 items passed
   figures: ... cell_area_um2=5.6708e+05 ... power_mw=38.627 period_ns=8.7 setup_slack_ns=0.59301 hold_slack_ns=0.13554 ...
   SIGNOFF PASS ambd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Clock spread after routing
============================

At the tree stage the gate balancing (section 8.4.3, steps 1 to 3) works
on estimated wires. In R15 the routed layout then spread the register
arrivals over 0.254 ns on the core clock (late: the configuration
registers' gate and a survivor SRAM's memory-test collar; early: the
result FIFO's logic and the soft-bit capture registers) and 0.237 ns on
the APB clock (early: the register file's read and status branches; late:
the ID mask branches 3 to 5). Step 4 measures the arrivals on the
extracted wires of the routed layout and changes sizes and delay cells
until each clock's estimate is at most 0.12 ns: 0.124 ns (core) and 0.118
ns (APB) before the changed nets were routed again, 0.127 and 0.133 ns by
sign-off after routing and extraction. At the fast corner the spreads are
0.073 and 0.055 ns, at the typical corner 0.088 and 0.087 ns.

The step keeps every clock-tree tile at 4 cells or fewer, as the tree
stage does: ``make ir-tiles`` counts 1,114 clock-tree cells, gates
included, with at most 4 in any 50 um tile. The worst clock-pin slew is
92.8 ps at the typical corner (limit 150 ps).

The gated branches now lie within -42 to +91 ps of the free registers of
their clock at the slow corner and within 38 ps at the fast corner, and
the gate enables keep at least +1.09 ns of setup and +0.34 ns of hold
(``runs/timing_record.rst``, section 4).

The tree stage's log now names, for each gate that captures SRAM read data
and does not move, whether it already sits on its SRAM's branch, and
otherwise the loads, driver and arrival of each net above the SRAM's leaf;
the database it writes is unchanged (same checksum). Of the 24 such gates
(the 22 of the periphery and the survivor memory's two), 12 move onto
their SRAM's branch, 7 already sit on it two or three levels above the
leaf, and 5 stay off it (project row ``sram_capture_gates`` in
``signoff/pending``). The R15 record and the documents until now gave 10
of 22 off their branch, which was a miscount. A trial layout with a climb
of four levels in place of three put 22 of the 24 on their branch, but its
setup slack was +0.400 ns at the slow corner (SRAM 4 into its collar),
below the goal of +0.50 ns, with 954 hold buffers; it was not kept.

3 Resets, power and drop
========================

``make reset-tree`` gives the core reset 651 cells in 5 levels, a release
spread of 0.427 ns at the slow corner and 0.206 ns at the fast corner,
recovery +5.76 ns and removal +0.657 ns. The APB reset has 3 levels.

``make power-idle`` gives 2.59 mW at the typical corner between subframes
(target 11.17 mW), and a subframe average estimated from the power-virus
figure of 8.83 mW.

``make ir-tiles`` finds no L or C tile: 35 tiles of high power density,
each with its local drop under the L bar, and at most 4 clock-tree cells
in any 50 um tile (``doc/img/ir_tiles_r17.png``). The drop map is
``doc/img/ir_map_r17.png``.

4 Not run or not met
====================

At the release bars only the locked testbench counts for the mutation
score, and it catches 25 of the 30 drawn mutants (bar 26). The extra bench
(``tests/bench/ambd_extra_tb.sv``) catches the SRAM address and collar
mutants; the three left change no port (``mutants_release.rst``). This holds
revision 2.0 back, and is the project row ``mutants_at_release`` of
``signoff/pending``. Dynamic drop was not analysed.

The kit's extra DRC rules, which sign-off leaves out for a design of over
10,000 cells, were run once on this layout's GDS: ``signoff run
build/extra_cfg/ambd.toml --only drc --out build/signoff/drc_extra``, with
a copy of ``signoff/ambd.toml`` that differs only in ``extra_rules =
true`` under ``[decks]`` (the copy is not committed). It took 27.5
minutes and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1648 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The kit's density rules were run the same way (a copy with ``density =
true`` under ``[decks]``, ``--out build/signoff/drc_density``, 18.4
minutes) and fail on 8 of 11 items, since the GDS holds no fill:

.. code-block:: text

   FAIL  drc          3 of 11 items passed, 1104 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 8 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
           fail rule/M3Fil.h: 4 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio ...: 25.00'
           fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.'
           fail rule/M4Fil.h: 7 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio ...: 25.00'

The block is handed over without fill, and the integration notes (section
2) say so; fill was not added or timed in this revision.
