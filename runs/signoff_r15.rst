=======================================
R15 Sign-off of Revision 2.0
=======================================

The whole sign-off (``signoff run signoff/ambd.toml --record``) gave
**SIGNOFF OPEN** on the layout that ``make final`` builds from commit
7d6680d: the RTL frozen at commit c82ffdd, with the clock gates of the AMBD Design
Specification, section 8.4, the reset trees of section 8.2, the spare
cells of section 9.7, and the flow of ``runs/recovery.rst`` (R13) and
``runs/reset_tree.rst`` (R14). Every check passed but the goals, of which
one item is open: the spread of the flop clock arrivals, 0.254 ns against
the revision's 0.15 ns, listed in ``signoff/pending``. The run wrote its
figures to ``runs/signoff.csv``. ``make own-checks`` then passed 10 of 10
on the same layout, and ``make timing-record``, ``make ir-tiles`` and
``make handoff-all`` ran on it.

1 Figures
=========

The following table compares R10 (release 1.1) and R15 for every target
of the revision. Slacks are the worst over the modes named.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - R10
     - R15
     - Target
     - Met
   * - Idle power, ``make power-idle`` (mW)
     - 33.51
     - 2.54
     - 11.17
     - yes
   * - Power-virus window power (mW)
     - 59.97
     - 38.63
     - 60.0
     - yes
   * - Clock power in the window (mW)
     - 10.17
     - 4.30
     -
     -
   * - Static drop at the virus power, worst rail
     - 4.59 mV (0.38%)
     - 3.13 mV (0.26%)
     - 1.6%
     - yes
   * - Tiles named by the hot-spot rule (L, C)
     - 0, 0
     - 0, 0
     - 0, 0
     - yes
   * - Setup slack, slow corner, func and mbist (ns)
     - +0.631
     - +0.571
     - +0.50
     - yes
   * - Hold slack, fast corner, every mode (ns)
     - +0.120
     - +0.139
     - +0.08
     - yes
   * - Spread of the core clock's flop arrivals (ns)
     - 0.131
     - 0.254
     - 0.15
     - no
   * - Core reset tree, levels
     - 5 to 36
     - 5
     - 7
     - yes
   * - Subframe cycles, candidate latency
     - 12,288, 194
     - 12,288, 194
     - 12,300, 280
     - yes
   * - Cell area, spares included (um2)
     - 616,390
     - 566,574
     - 610,805
     - yes
   * - Placed cells
     - 37,890
     - 32,247
     -
     -
   * - Coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8%, 99.2%
     - 90%
     - yes
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 26, 14
     - yes, not at a release

The power-virus power fell by 21.3 mW: the gates stop the clock of the
registers that do not load in each cycle, and the clock network draws
4.3 mW in place of 10.2 mW. Idle power fell from 33.5 to 2.54 mW, 7.6% of
release 1.1's, of which the trunk of the tree and the gate cells draw
1.83 mW. Cell area fell by 49,800 um2, most of it in the hold multiplexers
that the gates replace (synthesized cells 24,773 against 30,249).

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
   OPEN  goals        19 of 20 items passed
           fail clock_skew_ns: 0.25445 (at most 0.15) [open: ...]
   SIGNOFF OPEN ambd (not signed off): 28 passed; open: goals

2 Clock gates in the tree
=========================

The tree stage's balancing (``flow/gate_balance.tcl``) moved 12 of the 22
gates that capture an SRAM's read data onto their SRAM's branch, moved one
SRAM clock net up its branch, moved four late gates a net higher and put 8
delay cells ahead of early gates. The other 10 capture gates found no net
on their SRAM's branch within three levels of the leaf that had room under
the fanout limit and a driver of at least ``buf_4``, and stay where the
tree builder put them. (Correction, from the tree stage's log with the
diagnostics added for R17: there are 24 such gates, and 7 of the 10 that
did not move already sat on their SRAM's branch, so 5 are off it;
``runs/signoff_r17.rst``, section 2.) The timing record (``runs/timing_record.rst``,
sections 4 and 5) gives each gated branch within -116 to +133 ps of the
free registers at the slow corner and within 42 ps at the fast corner, the
enables' slack at +0.68 ns (setup) and +0.33 ns (hold) or more, and each
SRAM read path with its latencies and CRPR.

Registers behind a gate held open by a constant enable can fall out of a
timer's view. Here every gate's enable is live in the functional mode, the
record's sessions find a clock at every register pin (no sink is
unclocked), and the flow's last timing report (``make final-timing``,
+0.5686 ns) agrees with sign-off's setup slack (+0.5712 ns) within 2.6 ps.

The spread of the flop arrivals misses the revision's target. Three
layouts were tried: gated branches balanced to within 30 ps of the free
registers' mean (0.243 ns), the same with the tree built to a skew bound
of 0.12 ns in place of 0.25 ns (0.41 ns by the flow's extraction), and late
branches moved a net higher with a 20 ps tolerance (this layout, 0.254 ns).
The balancing works on estimated wires at the tree stage, and after
routing the branches round the SRAMs drift apart: the memory-test collar
branches of the survivor SRAMs come late, the FIFO's logic and the soft-bit
port's input registers early. At the fast corner the spread is 0.100 ns.

3 Resets, power and drop
========================

``make reset-tree`` gives the core reset 651 cells in 5 levels (the 642
buffers of the tree, the enable cells and their repair buffers), a release
spread of 0.431 ns at the slow corner and 0.208 ns at the fast corner,
recovery +5.71 ns and removal +0.640 ns. The APB reset has 3 levels.

``make ir-tiles`` finds no L or C tile: 35 tiles of high power density,
each with its local drop under the L bar, and at most 4 clock-tree cells,
gates included, in any 50 um tile (``doc/img/ir_tiles_r15.png``). The drop
map is ``doc/img/ir_map_r15.png``.

4 Not run or not met
====================

The release run (``make release``) fails on this layout for two reasons:
the open goal above, and the mutation bar, since at a release only the
locked testbench counts and it catches 25 of the 30 mutants (bar 26). The
extra bench (``tests/bench/ambd_extra_tb.sv``) catches the SRAM address
and collar mutants; the three left change no port (``mutants_release.rst``).
Dynamic drop was not analysed, and the kit's extra DRC rules and density
were not run.
