=======================================
R19 Sign-off of Revision 2.0
=======================================

The whole sign-off (``signoff run signoff/ambd.toml --record``) gave
**SIGNOFF PASS** on the layout that ``make final`` builds from commit
f57922f, and from commit 6d77828, which restores its flow: the layout of
R17 (RTL frozen at commit c82ffdd) with two more steps in the tree stage,
which bring each gate that captures an SRAM's read data within three
levels of that SRAM's clock, where need be by moving the SRAM's clock pins
to the gate (AMBD Design Specification, section 8.4.3, steps 2 and 5;
``flow/gate_balance.tcl``). Every check passed, the lock and the goals
included, and ``signoff/pending`` holds no sign-off item. The run wrote
its figures to ``runs/signoff.csv``. ``make own-checks`` then passed 12 of
12 on the same layout, the new ``make sram-branch`` and its fault target
included, and ``make timing-record``, ``make ir-tiles``, ``make ir-map``
and ``make handoff-all`` ran on it.

This is not a release: at the release bars (``signoff run --release``,
``make release``) only the locked testbench counts for the mutation score,
and it catches 25 of the 30 drawn mutants against 26 (section 4).

.. image:: ../doc/img/ambd_layout_r19.png
   :width: 600

1 Figures
=========

The following table compares R10 (release 1.1), R17 and R19 for every
target of the revision. Slacks are the worst over the modes named.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Figure
     - R10
     - R17
     - R19
     - Target
     - Met (R19)
   * - Idle power, ``make power-idle`` (mW)
     - 33.51
     - 2.59
     - 2.57
     - 11.17
     - yes
   * - Power-virus window power (mW)
     - 59.97
     - 38.63
     - 38.67
     - 60.0
     - yes
   * - Clock power in the window (mW)
     - 10.17
     - 4.32
     - 4.36
     -
     -
   * - Static drop at the virus power, worst rail
     - 4.59 mV (0.38%)
     - 3.13 mV (0.26%)
     - 3.11 mV (0.26%)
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
     - +0.593
     - +0.769
     - +0.50
     - yes
   * - Hold slack, fast corner, every mode (ns)
     - +0.120
     - +0.136
     - +0.131
     - +0.08
     - yes
   * - Spread of the register clock arrivals, slow corner (ns): sign-off's
       figure, the larger of the two clocks
     - 0.131
     - 0.133
     - 0.144
     - 0.15
     - yes
   * - The same, core clock and APB clock (ns)
     -
     - 0.127, 0.133
     - 0.144, 0.137
     - 
     -
   * - Capture gates meeting their SRAM's clock within three levels,
       ``make sram-branch``
     -
     - 13 of 24
     - 24 of 24
     - 24 of 24
     - yes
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
     - 567,082
     - 566,528
     - 610,805
     - yes
   * - Placed cells
     - 37,890
     - 32,310
     - 32,016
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

The layout differs from R17's from the tree stage on. Step 2 brings
soft-bit SRAMs 0, 2 and 3 to their capture gates' nets and step 5
soft-bit SRAMs 1, 4 and 5; the SRAM read paths then launch 0.3 to 1.1 ns
before their capture registers and no longer bind: the worst read path
keeps +0.822 ns (soft-bit SRAM 7 into its collar), and the worst setup
path is the best-4 sorter's key compare at +0.768 ns in the timing record.
The SRAM input paths lose the same time and keep at least +1.89 ns. The
hold repair on the routed layout placed 653 buffers, against 807 at R17,
and the spread step resized 135 tree buffers and added 61 delay cells
(R17: 135 and 54). The spread of the register arrivals rose from 0.127 to
0.144 ns on the core clock: the spread step estimated 0.123 ns before the
changed nets were routed again, and the routing added 21 ps, against 3 ps
at R17. At the typical corner the spreads are 0.085 ns (core) and 0.090
ns (APB), at the fast corner 0.079 and 0.057 ns.

The following lines are from the run's report.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        20 of 20 items passed
   figures: ... cell_area_um2=5.6653e+05 ... power_mw=38.673 period_ns=8.7 setup_slack_ns=0.76898 hold_slack_ns=0.13079 ...
   SIGNOFF PASS ambd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 SRAM clocks and capture gates
===============================

In R17, 5 of the 24 capture gates (the soft-bit, FIFO and survivor
capture gates and the 12 memory-test collar gates) found no net on their
SRAM's branch, and the record counted the other 19 as on it wherever they
hung on an ancestor of the SRAM's functional clock pin. Measured as the
level above the SRAM's clock net at which a gate's clock path meets the
path of each of the SRAM's clock pins, the memory-test pin included, R17
had 13 of the 24 within three levels, 4 at level 4 and 7 at level 5.

``make sram-branch`` now measures this on the final layout with a walk of
its own over the database, apart from the tree stage's code, and fails
where a gate meets its SRAM more than three levels up or where it finds
other than 24 capture gates. Its fault target moves soft-bit SRAM 0's
clock pins, in memory, onto a leaf that its gates meet four levels up,
and must fail. On R17's layout the check fails (13 of 24); on R19's it
passes:

.. code-block:: text

   24 of 24 capture gates meet their SRAM within 3 levels (8 at level 0, 3 at level 1, 3 at level 2, 10 at level 3); 69 clock gates
   sram-branch: PASS
   u_mbist.g_sbuf[0].u_collar.u_gate.u_cell         u_softbuf.u_sram0.u_macro                  4  FAIL 4 > 3 levels
   u_softbuf.g_capture[0].u_gate.u_cell             u_softbuf.u_sram0.u_macro                  4  FAIL 4 > 3 levels
   sram-branch-fault: the moved SRAM failed the check, as it must

Soft-bit SRAMs 4 and 5 hang in R19 on a trunk net one level below the
root, beside their gates, which the balancing of step 4 had taken there,
and soft-bit SRAM 3's capture gate climbs one net above the SRAM. These
three read paths share less clock path with their capture registers than
in R17: their common-path credit at the slow corner is 0.071 ns, against
0.116 to 0.118 ns, while their setup slack is +0.97 to +1.59 ns, against
+0.59 to +0.71 ns (``runs/timing_record.rst``, section 5).

Two other forms were laid out and not kept:

- R20, commit c080bbf: a capture gate climbs in step 4 no higher than
  three levels above its SRAM and stays late instead, and step 5 first
  gathers an SRAM's memory-test clock pin onto its functional pin's net.
  SRAMs 4 and 5 then stayed on their leaves and their credit rose to 0.131
  ns, and the whole sign-off passed (setup +0.715 ns, hold +0.133 ns,
  spread 0.144 ns core, 0.140 ns APB). But one leaf buffer
  (``clkbuf_leaf_12_clk_core``) then drove the four gates of both SRAMs
  over 300 um of wire, and ``make ir-tiles`` named 2 L tiles at 400 to
  500 um, 400 to 450 um: local VDD drop 0.815 mV against the bar of 0.658
  mV (R19: 0.380 mV there). Commit 6d77828 restores the flow of f57922f.
- The same with an SRAM's clock pins following a climbing gate one net
  up, so that the gate stays within three levels: the core clock's spread
  after routing was 0.160 ns (quick sign-off of ``clocks``,
  ``electrical`` and ``slack`` only), over the revision's 0.15 ns. It was
  not committed.

3 Resets, power and drop
========================

``make reset-tree`` gives the core reset 650 buffers and 1 inverter in 5
levels, a release spread of 0.458 ns at the slow corner and 0.222 ns at
the fast corner, recovery +5.72 ns and removal +0.659 ns. The APB reset
has 3 levels.

``make power-idle`` gives 2.57 mW at the typical corner between subframes
(target 11.17 mW), and a subframe average estimated from the power-virus
figure of 8.82 mW.

``make ir-tiles`` finds no L or C tile: 36 tiles of high power density,
each with its local drop under the L bar, and at most 4 clock-tree cells
in any 50 um tile, 1,110 in all (``doc/img/ir_tiles_r19.png``). The drop
map is ``doc/img/ir_map_r19.png``: VDD 2.98 mV (0.248%), VSS 3.11 mV
(0.259%) at the power-virus power.

4 Not run or not met
====================

At the release bars only the locked testbench counts for the mutation
score, and it catches 25 of the 30 drawn mutants (bar 26). The extra bench
(``tests/bench/ambd_extra_tb.sv``) catches the SRAM address and collar
mutants; the three left change no port (``mutants_release.rst``). This holds
revision 2.0 back, and is the row ``mutants_at_release`` of
``signoff/pending``, listed as a fault of the command since its analysis
stops on those three (``runs/mutants_release.rst``). Dynamic drop was not
analysed.

The kit's extra DRC rules, which sign-off leaves out for a design of over
10,000 cells, were run once on this layout's GDS as on R17's: ``signoff
run build/extra_cfg/ambd.toml --only drc --out build/signoff/drc_extra``,
with a copy of ``signoff/ambd.toml`` that differs only in ``extra_rules =
true`` under ``[decks]`` (the copy is not committed). It took 29.2
minutes and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1753 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The kit's density rules were not run on this layout. On R17's GDS they
failed 8 of 11 items, since the block holds no fill
(``runs/signoff_r17.rst``, section 4), and R19 adds none. The timer
correlation at the output ports was repeated on this layout and traced
(``runs/hold_correlation.rst``, section 3).

The kit's antenna deck counts a gate as protected by any diffusion on its
net, even where that diffusion joins the net only on a higher metal than
the one being checked. A copy of the deck that gives the credit only for
diffusion joined at or below each layer, as the sign-off command's help
gives it, was run on this layout's GDS with KLayout (4
threads, 19.5 minutes; the copy is not committed). It reported no
violation on any of its 31 rules, Metal1 to TopMetal2 and their vias.
