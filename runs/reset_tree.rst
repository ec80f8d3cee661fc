=======================================
Reset Trees and Spare Cells
=======================================

The core reset of R10 reaches its 4,473 flops through 1,110 buffers in 5
to 36 levels. None of them was planned: the placement repair strings the
net by fanout and slew, and the timing repairs after the tree and on the
routed layout extend the chains. The release then arrives over 4.6 ns at
the slow corner, more than half the core period. The layout flow now builds
both synchronized resets as buffer trees of its own after global placement,
and adds a bank of spare cells after the placement repair. RTL, constraints
and sign-off configuration are unchanged. This record is run R14, made on
the RTL of release 1.1; revision 2.0 keeps the scripts (R15).

1 Changes
=========

- The reset tree script takes the output of the test bypass multiplexer
  behind each synchronizer as the root, checks that ``test_mode`` selects
  it, removes the buffers of its cone and clusters the ``RESET_B`` pins by
  recursive bisection into groups of at most 8. Each group gets a buffer at
  its centre, sized by the half-perimeter of its loads, and the same is
  done for the buffers until 8 or fewer are left, which one buffer beside
  the multiplexer drives. Every pin thus sits below the same number of
  buffers. Buffers and nets are marked dont-touch, so the later repairs
  leave them alone.
- The spare script places 40 groups on a regular grid over the rows, clear
  of the SRAMs, their halos and the channel blockages. Each group holds two
  NAND2, two NOR2, an inverter, an A21OI and a MUX2, with a scan flop in
  every second group, and its own tie cells, each driving at most 8 pins.
  Gates and tie cells are dont-touch. The flops are not, since the tree
  builder must connect their clock pins.
- ``make reset-tree`` measures both resets on the final layout at each
  corner and fails above 7 levels, on an inverted or non-reset pin, on
  negative recovery or removal slack, or on an unread input.
  ``make reset-tree-fault`` puts 8 buffers ahead of one core reset pin and
  must fail.
- The scan chain tracer no longer counts a spare flop (``spare_*``) as a
  loose scan flop.

2 Figures
=========

The following table compares the core reset of R10 with that of the new
layout. Arrivals are those of the release at the ``RESET_B`` pins, from the
clock edge at the port, on the extracted parasitics of each layout.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Core reset
     - R10 slow
     - R10 fast
     - New slow
     - New fast
   * - Buffers (area, um2)
     - 1,110 (9,420)
     - 
     - 642 (6,007)
     - 
   * - Levels
     - 5 to 36
     - 
     - 5
     - 
   * - First and last arrival (ns)
     - 2.603, 7.160
     - 1.124, 2.974
     - 2.781, 3.266
     - 1.229, 1.438
   * - Spread (ns)
     - 4.557
     - 1.850
     - 0.485
     - 0.208
   * - Recovery slack (ns)
     - +2.138
     - +5.896
     - +5.860
     - +7.372
   * - Removal slack (ns)
     - +1.325
     - +0.496
     - +1.622
     - +0.634

The following table gives the cells of each level of the core tree, level 1
being next to the multiplexer. The final layout holds exactly the cells
that the script placed, with the same sizes.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Level
     - Buffers
     - Cells
   * - 1
     - 1
     - ``sg13g2_buf_16``
   * - 2
     - 2
     - 2 ``sg13g2_buf_16``
   * - 3
     - 9
     - 8 ``sg13g2_buf_8``, 1 ``sg13g2_buf_4``
   * - 4
     - 70
     - 45 ``sg13g2_buf_4``, 25 ``sg13g2_buf_2``
   * - 5
     - 560
     - 371 ``sg13g2_buf_2``, 182 ``sg13g2_buf_1``, 7 ``sg13g2_buf_4``

The following table gives the same figures for the APB reset, which R10
reached in 2 to 7 levels. A first layout with the core tree alone left it
at 2 to 8 levels, so it now gets its own tree too.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - APB reset
     - R10 slow
     - R10 fast
     - New slow
     - New fast
   * - Buffers (area, um2)
     - 63 (544)
     - 
     - 35 (328)
     - 
   * - Levels
     - 2 to 7
     - 
     - 3
     - 
   * - Spread (ns)
     - 1.184
     - 0.475
     - 0.143
     - 0.062
   * - Recovery slack (ns)
     - +17.146
     - +18.488
     - +17.638
     - +18.704
   * - Removal slack (ns)
     - +0.874
     - +0.324
     - +1.283
     - +0.464

The following table gives the layout as a whole, from partial sign-off
runs on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - R10
     - New
   * - Setup slack, slow corner (ns)
     - +0.631
     - +0.753
   * - Hold slack, fast corner (ns)
     - +0.120
     - +0.137
   * - Cell area (um2)
     - 616,390
     - 617,812
   * - Spare cells and their tie cells (um2)
     - 
     - 4,393
   * - Buffers and inverters, all kinds
     - 13,309
     - 12,987
   * - Clock skew at the registers (ns)
     - 0.131
     - 0.170
   * - Power in the virus window, clock power (mW)
     - 59.97, 10.17
     - 60.14, 10.31

The bank holds 299 cells (80 NAND2, 80 NOR2, 40 inverters, 40 A21OI, 40
MUX2 and 19 scan flops) and 99 tie cells, at a pitch of 184 um. Without it
the cell area would be 613,419 um2. The target of 610,805 um2 with spares
is not reached by these changes alone.

3 Checks
========

The first layout with the core tree alone left the APB reset at 2 to 8
levels, so the APB reset now gets its own tree. In the next, the placed
layout's grid check found the 2,150 supply pins of the new cells on no
net, because the cells were made after the supply rules had been applied.
Both scripts now apply them again, and the figures above are those of the
layout built so.

The sign-off checks placement, routing, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, structure, crossings,
equiv, rtl, gatesim, power, antenna, grid and macros passed in one run on
the final layout, with no entry added for the spares. The steps of CI from
placement on (equivalence of the placed netlist, the early sign-off, the
placed layout's checks and the floorplan check) passed, and ``make
own-checks`` passed 8 of 8, the scan shift with the spare flops off the
chains among them. ``make reset-tree`` failed as it must on R10's layout
(36 levels), on a DEF cut short and with a core period of 2.5 ns (recovery
-0.445 ns).

The spare bank draws 0.094 mW in the virus window, nearly all of it in the
19 flops' clock pins. The spare flops' clock arrivals at the slow corner
(1.05 to 1.16 ns) lie inside those of the other core registers (0.87 to
1.20 ns), so the 39 ps rise of the clock skew figure does not come from
their places. It was not traced further.

DRC, LVS, the static drop and the testbench on the RTL were not run. The
RTL is unchanged.
