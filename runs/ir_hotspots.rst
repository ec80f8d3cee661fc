======================================
R8 IR Hot Spots, Straps and Decaps
======================================

R4 and R5 drew the static drop of the power-virus window on the 1.6% scale
and found it far below the limit. This record finds the hot spots of the
R5 layout, names them by a fixed rule, clears them with Metal5 straps,
wider via stacks, spread clock buffers and decaps, and measures the result
on the layout of sign-off run R8, which passed the whole sign-off in every
mode at the slow, typical and fast corners. The grid of the block is given
in the AMBD Design Specification, section 10.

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
fixed bars after the changes. Straps and vias act on L, spreading on C;
the P tiles name where the current is drawn and no grid change moves them.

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
  side: 6,360 ``sg13g2_decap_8`` and 2,552 ``sg13g2_decap_4``, about
  0.27 nF (35.5 and 17.9 fF a cell at 1.2 V in the kit's models).

The supply taps and the TopMetal2 straps are unchanged, and ``make
check-tm2`` passes (TM2.bR).

4 Result
========

The following table compares R5 and R8.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - R5
     - R8
     - Limit
   * - Worst VDD drop, virus power (1.25 times)
     - 4.80 (6.00) mV
     - 4.69 (5.86) mV
     - 19.2 (24.0) mV
   * - Worst VSS drop, virus power (1.25 times)
     - 5.20 (6.50) mV
     - 4.66 (5.82) mV
     - 19.2 (24.0) mV
   * - Worst local drop, VDD and VSS
     - 1.64, 1.63 mV
     - 1.52, 1.39 mV
     - 
   * - ACS array, local drop median and worst
     - 0.44, 0.61 mV
     - 0.24, 0.32 mV
     - 
   * - Farthest band, median drop
     - 4.82 mV
     - 4.54 mV
     - 
   * - Peak cell power density
     - 0.086 W/mm2
     - 0.074 W/mm2
     - 
   * - Clock-tree cells, most in a tile, clock power
     - 5, 10.75 mW
     - 5, 10.16 mW
     - 
   * - Hot tiles L, P, C
     - 14, 77, 2
     - 6, 73, 1
     - 
   * - Metal5 capacity at global route, use
     - 667,463, 13.0%
     - 623,930, 12.2%
     - 
   * - Metal2 and Metal4 capacity at global route
     - 163,125, 403,265
     - 146,963, 359,824
     - 
   * - Global-route overflow (tracks), detailed-route violations
     - 737, 0
     - 1,668, 0
     - 
   * - ACS worst setup slack, global route and sign-off (ns)
     - +1.66, +1.56
     - +1.65, +1.88
     - 0
   * - WNS, TNS at slow, func and mbist (ns)
     - +0.630, 0
     - +0.643, 0
     - 0
   * - WNS at slow, shift (ns)
     - +7.53
     - +7.59
     - 0
   * - Hold at fast, every mode (ns)
     - +0.012
     - +0.133
     - 0
   * - DRC, LVS, TM2.bR
     - 0, clean, pass
     - 0, clean, pass
     - 

The global-route figures of the "R5" column come from the same flow with
the grid changes taken out (four-cut stacks, no Metal5 straps), so that
they show what the grid took; the sign-off figures are those of R5. Each
strap takes about five Metal5 tracks, 28% of the horizontal tracks across
the ACS region, and the signal wires there used 800 of the 1,428 tracks
that cross it, against 881 of 1,309 before, yet the ACS paths kept their margin and the router finished
clean. The wider stacks took 10% of the Metal2 and Metal4 capacity and
doubled the overflow at global route, all of which detailed routing
resolved.

The core clock's tree after the spreading has 725 cells. At the slow corner
its mean insertion delay at the sinks is 1.178 ns (0.916 to 1.244 ns) and
its skew at the registers 0.130 ns, against 0.984 ns and 0.107 ns at R5
(``runs/margins.rst`` for R8; the same record was made of R5 while the
flow was changed). The tree is 0.19 ns longer; the spreading moved only 9
cells, and which of the other changes, the narrower Metal2 and Metal4
capacity under the wider stacks among them, lengthened it was not
isolated. Sign-off's clocks and port-skew checks pass.

The following pictures give the drop of each rail (VDD left, VSS right) on
its own scale, from zero to its worst pin, before (R5) and after (R8).

.. image:: ../doc/img/ir_own_r5.png
   :width: 600

.. image:: ../doc/img/ir_own_r8.png
   :width: 600

The tile figures of R8 (local drop, power density, clock-tree cells, hot
tiles outlined) are in ``doc/img/ir_tiles_r8.png``, those of R5 in
``doc/img/ir_tiles_r5.png``; ``doc/img/ir_map.png`` is the R8 map on the
fixed 1.6% scale.

5 What is not cleared
=====================

Six tiles are still named hot by L and one by C:

- Five tiles at x = 1700 to 1850 um, y = 1250 to 1350 um, beside the north
  VDD tap: local drop 1.52 mV, 1.23 mV of it in the stacks. Their pins
  have the lowest drop of the die (3.30 mV); the stacks next to the tap
  carry current that the rails then take to the cells around, so the local
  figure there counts current that is not the tile's own. Straps over the
  configuration crossing did not change it.
- One tile at x = 1700 to 1750 um, y = 450 to 500 um, at the traceback's
  east edge against the FIFO SRAM's halo: local drop 0.86 mV, 0.25 mV of
  it in the stacks, so most of it lies in the Metal1 rail. The worst VDD pin of the die lies there (4.69 mV). Its
  rail is not one of the strapped rows, and a strap on every row there was
  not tried.
- One tile at x = 1450 to 1500 um, y = 1100 to 1150 um in the
  configuration crossing, with five clock-tree cells (53% of its cell
  power) and a local drop of 0.18 mV. The spreading runs right after the
  tree is built, and the count was not traced through the repairs that
  follow.

The P tiles are unchanged in kind: the ingest, BMU and ACS logic draw
their current where they are placed.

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
static, with ideal sources at the ten taps. Dense straps over the
traceback edge and a second VSS strap in the FIFO channel were not tried.
