===========================================
IR Hot Spots, Straps and Decaps (R5 to R10)
===========================================

R4 and R5 drew the static drop of the power-virus window on the 1.6% scale
and found it far below the limit. This record finds the hot spots of the
R5 layout, names them by a fixed rule, clears them with Metal5 straps,
wider via stacks, spread clock buffers and decaps, and measures the result
on the layouts of sign-off runs R8 and R10, each of which passed the whole
sign-off in every mode at the slow, typical and fast corners. R8 left
seven tiles that the rule still named; R10 clears them. The grid of the
block is given in the AMBD Design Specification, section 10.

1 Method and rule
=================

``make ir-tiles`` reads the voltages and grid currents of a sign-off run's
IR check, the power of each instance and the final DEF, and cuts the die
into 50 um tiles from its lower left corner (43 by 28). For each tile it
gives the worst drop of each rail, the local drop, the cell power density
and the clock-tree cells. The local drop is the part below the TopMetal1
strap, in the rail via stack and the Metal1 rail: a pin's drop less the
drop of the strap above the nearest stack on its rail, where the stack's
drop is its current (from the grid currents) times its resistance (cut
counts of the DEF's vias, cut resistances of the sign-off run). A fit of
the pin voltages gives the stack resistance to within 7% at R5. Static drop
is linear in current, so the drop at 1.25 times the virus power is 1.25
times the measured one.

A tile is a hot spot when one of these holds:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Flag
     - Rule
     - Bar
   * - L
     - Local drop on either rail above twice the core median of R5
     - 0.659 mV (VDD), 0.645 mV (VSS)
   * - P
     - Cell power density above twice the core median of R5
     - 0.052 W/mm2
   * - C
     - More than four clock-tree cells, the limit the layout flow keeps
     - 4

The medians are those of R5 (``runs/ir_r5_medians.json``) and are held as
fixed bars after the changes. Straps and vias act on L, spreading on C.
A P tile names where the current is drawn, and no grid change lowers the
power of a tile: a P tile is cleared when the grid serves it, that is when
its local drop is under the L bar on both rails, so that it is not also an
L tile. A tile is left hot by the rule when it is flagged L or C. The
records up to R8 counted P tiles among the hot tiles without stating this
test; it is stated here, and ``make ir-tiles`` prints both counts.

2 Hot spots of R5
=================

The following table gives the main groups of R5. The R5 map found 89 hot
tiles (L 14, P 77, C 2).

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 14 14 20

   * - Tiles x, y (um)
     - Flags
     - Unit
     - Local (mV)
     - Drop (mV)
     - Remark
   * - 1700-1850, 1200-1350 (9 tiles)
     - L
     - configuration crossing, APB registers
     - 1.64 (VDD)
     - 3.74
     - beside the north VDD tap
   * - 1900-2000, 500-550 (2)
     - L
     - FIFO channel, scheduler
     - 1.06 (VSS)
     - 5.20
     - one VSS strap in the channel; the die's worst pin
   * - 1700-1750, 750-800 (1)
     - L, P, C
     - scheduler
     - 0.71 (VDD)
     - 4.66
     - five clock-tree cells
   * - 0-50, 600-650 and 200-250, 700-750 (2)
     - L, P
     - ingest
     - 0.66
     - 4.97
     - band farthest from the taps
   * - 1350-1400, 500-550 (1)
     - P, C
     - survivor logic
     - 0.60 (VDD)
     - 4.90
     - five clock-tree cells, peak density
   * - 900-1450, 400-950 (33)
     - P
     - ACS array and butterfly shuffle
     - 0.61 (VSS)
     - 4.93
     - 98% of the local drop in the stacks

In nearly every group the via stacks held most of the local drop: four
cuts a layer gave 21.0 ohm a stack. The band farthest from the taps, y = 700 to
750 um, had a median drop of 4.82 mV, a tenth of it local. The clock-tree
cells, 767 of them, drew 10.75 mW and stood at most five in a tile.

3 Changes
=========

R8 made these changes:

- Rail stacks eight cuts wide on Via1 to Via4 and TopVia1 (10.7 ohm), over
  the whole core, since the hot tiles lie across the band and in the
  channels.
- Metal5 straps over the placed ACS array, traceback and configuration
  crossing, the logic hot spots: a VDD and a VSS strap 1.6 um wide every
  fourth row, each on a rail of its net, with a rail stack every 10 um
  between the TopMetal1 straps. The regions come from where the placer put
  each unit's registers, and a strap that ends within 40 um of an SRAM halo
  runs on to it. R8 has 164 straps and 2,062 added stacks.
- Clock-tree cells over four in a 50 um tile move to the nearest tile with
  room, up to three tiles away, after the tree is built.
- Decaps in free sites of the strapped regions and within 10 um of each
  clock buffer, placed before detailed routing with a free site on each
  side: 6,360 ``sg13g2_decap_8`` and 2,552 ``sg13g2_decap_4`` at R8,
  about 0.27 nF (35.5 and 17.9 fF a cell at 1.2 V in the kit's models).

R10 adds these, each aimed at one group that R8 left (section 5):

- Every rail that ends at an SRAM halo in or beside a strapped region gets
  a Metal5 strap from the last TopMetal1 stack of its net to the halo, with
  its stacks every 10 um (194 rail ends). Such a rail is fed from one end
  only.
- Within 120 um of each of the ten supply taps every rail gets a strap, and
  beside the grid's own stack under each TopMetal1 strap of the rail's net
  two more stacks stand with their pads abutting it (289 stacks).
- A strap is cut to the Metal1 rail under it and kept only where it gets a
  stack of its own, so that no strap lies over an SRAM's edge rows or in a
  channel without rails.
- Clock-tree cells, now any cell with two pins on clock nets as the tile
  analysis counts them (789), move one at a time; each move is legalized
  and kept only if the cell stays in its new tile, else the next nearest
  tile is tried. The cells are then fixed, so that the timing repair and
  every later legalizing move other cells round them.

R10 has 281 Metal5 straps and 2,444 added stacks, and 6,202
``sg13g2_decap_8`` and 2,557 ``sg13g2_decap_4`` (about 0.27 nF). The supply
taps and the TopMetal2 straps are unchanged, and ``make check-tm2`` passes
(TM2.bR).

4 Result
========

The following table compares R5, R8 and R10.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - R5
     - R8
     - R10
     - Limit
   * - Worst VDD drop, virus power (1.25 times)
     - 4.80 (6.00) mV
     - 4.69 (5.86) mV
     - 4.41 (5.51) mV
     - 19.2 (24.0) mV
   * - Worst VSS drop, virus power (1.25 times)
     - 5.20 (6.50) mV
     - 4.66 (5.82) mV
     - 4.59 (5.74) mV
     - 19.2 (24.0) mV
   * - Worst local drop, VDD and VSS
     - 1.64, 1.63 mV
     - 1.52, 1.39 mV
     - 0.494, 0.492 mV
     - L bar 0.659, 0.645 mV
   * - ACS array, local drop median and worst
     - 0.44, 0.61 mV
     - 0.24, 0.32 mV
     - 0.24, 0.32 mV
     - 
   * - Farthest band, median drop
     - 4.82 mV
     - 4.54 mV
     - 4.46 mV
     - 
   * - Peak cell power density
     - 0.086 W/mm2
     - 0.074 W/mm2
     - 0.074 W/mm2
     - 
   * - Clock-tree cells, most in a tile, clock power
     - 5, 10.75 mW
     - 5, 10.16 mW
     - 4, 10.17 mW
     - 4
   * - Hot tiles L, P, C
     - 14, 77, 2
     - 6, 73, 1
     - 0, 75, 0
     - 
   * - P tiles cleared (local drop under the L bar)
     - 
     - 
     - 75 of 75
     - 
   * - Metal5 capacity at global route, use
     - 667,463, 13.0%
     - 623,930, 12.2%
     - 620,387, 12.2%
     - 
   * - Metal2 and Metal4 capacity at global route
     - 163,125, 403,265
     - 146,963, 359,824
     - 146,806, 359,490
     - 
   * - Global-route overflow (tracks), detailed-route violations
     - 737, 0
     - 1,668, 0
     - 1,625, 0
     - 
   * - ACS worst setup slack, global route and sign-off (ns)
     - +1.66, +1.56
     - +1.65, +1.88
     - +1.53, +1.84
     - 0
   * - WNS, TNS at slow, func and mbist (ns)
     - +0.630, 0
     - +0.643, 0
     - +0.631, 0
     - 0
   * - WNS at slow, shift (ns)
     - +7.53
     - +7.59
     - +7.62
     - 0
   * - Hold at fast, every mode (ns)
     - +0.012
     - +0.133
     - +0.120
     - 0
   * - Core clock insertion mean, skew at the registers (ns)
     - 0.984, 0.107
     - 1.178, 0.130
     - 1.199, 0.131
     - 
   * - DRC, LVS, TM2.bR
     - 0, clean, pass
     - 0, clean, pass
     - 0, clean, pass
     - 

The global-route figures of the "R5" column come from the same flow with
the grid changes taken out (four-cut stacks, no Metal5 straps), so that
they show what the grid took; the sign-off figures are those of R5. Each
strap takes about five Metal5 tracks, 28% of the horizontal tracks across
the ACS region, and the signal wires there used 805 of the 1,428 tracks
that cross it at R10 (800 at R8), against 881 of 1,309 before, yet the ACS
paths kept their margin and the router finished clean. The wider stacks
took 10% of the Metal2 and Metal4 capacity and doubled the overflow at
global route, all of which detailed routing resolved. The straps that R10
adds lie at SRAM edges and at the die's north and south edges, and took
0.6% more of the Metal5 capacity.

The following pictures give the drop of each rail (VDD left, VSS right) on
its own scale, from zero to its worst pin, before (R5) and after (R10).

.. image:: ../doc/img/ir_own_r5.png
   :width: 600

.. image:: ../doc/img/ir_own_r10.png
   :width: 600

The tile figures of R10 (local drop, power density, clock-tree cells, hot
tiles outlined) are in ``doc/img/ir_tiles_r10.png``, those of R8 and R5 in
``doc/img/ir_tiles_r8.png`` and ``doc/img/ir_tiles_r5.png``;
``doc/img/ir_map.png`` is the R10 map on the fixed 1.6% scale.

5 What R8 left, and R10
=======================

R8 left six tiles named by L and one by C:

- Five tiles at x = 1700 to 1850 um, y = 1250 to 1350 um, beside the north
  VDD and VSS taps: local drop 1.52 mV (VDD), 1.23 mV of it in one stack.
  The pins there have the lowest drop of the die (3.30 mV). The stacks
  under the tap's TopMetal1 strap carried about three times their tile's
  own current (0.115 mA in the worst), because that strap, fed straight
  from the tap, stands higher than its neighbours, and the rails take
  current from it on to the cells under the next straps. At R10 every rail
  there has a Metal5 strap and three stacks share that current at each
  tap strap: the worst local drop there is 0.494 mV (VDD) and 0.492 mV
  (VSS), 0.16 and 0.27 mV of it in the stacks. A trial with the straps
  alone, without the abutting stacks, left 0.711 and 0.759 mV.
- One tile at x = 1700 to 1750 um, y = 450 to 500 um, at the traceback's
  east edge: local drop 0.86 mV, 0.61 mV of it in the Metal1 rail. The
  VDD rail at y = 453.6 um runs from the stack at x = 1719.6 um to the FIFO
  SRAM's halo at 1748.2 um and is fed from that end alone; its end held the
  die's worst VDD pin (4.69 mV). The rail-end strap takes it to 4.41 mV,
  and the die's worst VDD pin is now in the ingest band farthest from the
  taps.
- One tile at x = 1450 to 1500 um, y = 1100 to 1150 um, with five
  clock-tree cells. The spreading had moved each cell to 2 um inside its new
  tile and legalized all moves at once; legalizing pushed one back, three
  passes in a row, and the flow's log said so ("at most 5 in a tile after
  legalizing"). With one legalized move at a time and the cells fixed
  afterwards, seven moves put every tile at four or fewer, and the final
  layout keeps it.

The core clock tree is 0.19 ns longer than at R5. Its cause was isolated at
R10: with everything else as in R10, four-cut rail stacks in place of eight
give the tree builder's own figures of R5's tree, 702 buffers in at most
8 levels and insertion of 0.854 to 1.082 ns, where eight-cut stacks give
725 buffers in 9 levels and 0.986 to 1.243 ns. The wider stacks close more
of Metal2 and Metal4 under each TopMetal1 strap, and the tree builder
answers with a deeper tree. Timing is met with it, and the stacks were
kept for the drop they take out.

The P tiles are unchanged in kind: the ingest, BMU and ACS logic draw
their current where they are placed, and each of them has its local drop
under the L bar.

6 Decaps and Metal1
===================

The layouts up to R5 had no decaps, because the flow's comment held that
they break M1.b (Metal1 space or notch at least 0.18 um). This was checked
with the kit's Metal1 rules on the whole R5 die: with fill cells swapped
for decaps after routing, with the platform's default fill list after
routing, and with decaps placed before detailed routing, there was no
violation. A decap_4 keeps its supply fingers 0.13 um and a decap_8 0.155
to 0.175 um inside its edge, and every library cell keeps its Metal1 at
least 0.105 um from its edge, so the closest approach is 0.235 um. M1.b
breaks only for a cell off the site grid, or Metal1 drawn within 0.05 um of
a decap_4 edge, which was shown on purpose-made bad copies. The flow places
decaps where the drop map wants them and keeps filler cells as fill.
Dynamic drop was not analysed, and the decaps were not sized to a target.

7 Not run
=========

The kit's extra DRC rules and density rules were not run. The drop is
static, with ideal sources at the ten taps. Dynamic drop was not analysed.
A strap on every row over the whole traceback and a second VSS strap in the
FIFO channel were not tried; the rail-end straps made them unneeded by the
rule.
