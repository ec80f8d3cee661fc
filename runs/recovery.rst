=======================================
Recovery of the Repair Buffers
=======================================

The layout of release 1.1 (R10) has 5,585 um2 more cell area and 818 more
cells than R8's, from the same RTL. Its repair at global route met 23
setup misses that R8's did not (worst -0.181 ns at
``u_decoder.u_best4.sorted_key[20]``), and the final pass of that repair,
which sizes all cells together, added 902 buffers. This record, run R13,
traces both to their cause, gives the flow change that removes them, and
adds a recovery pass on the extracted wires. The flows of R8 (commit
f06d53d) and R10 (c448ab4) were both built again with ``make final``, and
each gave the cells and cell area of its sign-off record.

1 Cause
=======

1.1 False misses at global route
--------------------------------

The best-4 sort paths run from ``group_key`` to ``sorted_key`` through
about 45 gates with small nets. The estimates on global routes give each
such net 1 to 3 fF more than extraction, so the error adds up along the
path. On R10's database after global route, the same netlist was timed
both ways at the slow corner. The following table gives the medians of
extracted slack less estimated slack.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Endpoints
     - Placement estimate (ns)
     - Global-route estimate (ns)
   * - Best-4 sort registers (200)
     - +0.36
     - +0.89
   * - All others
     - +0.14
     - +0.27
   * - SRAM reads into capture registers (worst 10)
     - 
     - -0.02 to +0.01

Along the path into ``sorted_key[20]`` the stage delays add up to
8.907 ns on global routes and 7.897 ns extracted. The global-route
estimate reads the sort paths 0.72 ns below the placement estimate in R8
and R10 alike, so it is not what changed between them.

1.2 What changed from R8
------------------------

Placement is the same in both layouts (legalized HPWL 1,952,313 um, and
the same estimated slack at every endpoint before the tree), and the straps
do not change the estimates. The sort paths part in the tree step: after
the tree and its repair, R10's worst sort endpoints keep +0.74 to
+0.81 ns, and R8's +0.95 to +1.11 ns. The repair after the tree aims at
zero slack, so it leaves both alone, and at global route R10's fall below
zero while R8's keep +0.08 or more. The following table follows one
endpoint through the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``sorted_key[20]`` setup slack (ns)
     - After the tree
     - Global route
     - Extracted, final
   * - R8
     - +1.013
     - +0.153
     - 
   * - R10
     - +0.790
     - -0.068
     - +1.375

The R10 figure at global route is before the repair of slew and
capacitance, which took it to -0.181 ns. Several nets of the path are 2 to
3 fF longer in R10 after the repair behind the tree, which moves about
6,000 cells in both layouts (legalizing after new cells, and 144 cells off
the rails that sag most in R10, 167 in R8). No single move was traced.

1.3 The final sizing pass
-------------------------

Once an endpoint misses, the setup repair at global route ends with a pass
that sizes every cell. In R10 it inserted 902 buffers and resized 1,444
cells for a slack of +0.448 ns on global routes. Of the buffers, 268 went
into the core reset's tree, whose chains then reached 36 levels, and most
of the others split scan-enable and select nets. In R8, with no missing
endpoint, the same pass resized 899 cells and inserted no buffer. The
extracted slack of the sort paths after that pass is +1.25 ns or more, so
none of its cells were needed.

2 Fix
=====

The following changes were made to the flow.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Change
   * - ``flow/config.mk``
     - ``PRE_GLOBAL_ROUTE_TCL`` is ``flow/pre_global_route.tcl``;
       ``GRT_SETUP_MARGIN`` of -0.3 ns
   * - ``flow/pre_global_route.tcl``
     - Reads ``flow/rc_corners.tcl`` as before, then sets the setup margin
       of the repair at global route to ``GRT_SETUP_MARGIN`` and leaves out
       the finishing pass (``SKIP_LAST_GASP``) at that stage only
   * - ``flow/eco_hold.tcl``
     - Before the hold repair on extracted wires, ``repair_timing
       -recover_power 100 -setup_margin 0.8 -match_cell_footprint``; the
       nets of resized cells are routed again, like those of new and moved
       ones, and the cells are looked up in bins of 10 um

The margin of -0.3 ns at global route lies below the worst false miss of
R10 (-0.181 ns). The paths that set the block's slack, the SRAM reads, read
there within 0.02 ns of extraction, so a real miss of that size would still
show in the extracted timing, which ``make final-timing`` reports. The
repair after the tree keeps its margin of zero and its finishing pass,
because leaving the pass out there cost 886 um2 in a trial layout. The
recovery runs where the slack is extracted. A trial with a margin of
0.6 ns saved 905 um2 more, but routing the resized cells' nets again cost a
sort path 0.17 ns, and the block read +0.448 ns.

3 Figures
=========

The following table compares R8 and R10, both built again, with the
layout of this change. Cell area and cells are counted as sign-off counts
them (no fill, decap or tap). Buffers and inverters are split by what they
drive: clock nets, the asynchronous reset pins (traced back through
buffers and inverters), hold (hold repair and delay cells), repair (cells
that the placement, tree and route repairs added), and other (synthesis and
port buffers). Timing is from ``make final-timing``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R8
     - R10
     - This change
   * - Cell area (um2)
     - 610,805
     - 616,390
     - 605,454
   * - Cells
     - 37,072
     - 37,890
     - 36,998
   * - Buffers and inverters
     - 12,685
     - 13,503
     - 12,607
   * - Clock tree
     - 789
     - 789
     - 789
   * - Reset
     - 916
     - 1,176
     - 908
   * - Repair
     - 5,579
     - 6,159
     - 5,536
   * - Hold
     - 542
     - 522
     - 516
   * - Other
     - 4,859
     - 4,857
     - 4,858
   * - Setup, slow corner, func and mbist (ns)
     - 
     - +0.628
     - +0.614
   * - Hold, fast corner, worst mode (ns)
     - 
     - +0.120
     - +0.129
   * - Global-route overflow after repair (tracks)
     - 1,656
     - 1,462
     - 1,548

R8 was not timed again; its sign-off figures are +0.643 ns and +0.133 ns.
The overflow is the global router's figure after the repair at global route
in these builds.

The setup repair at global route now resizes 624 cells and inserts no
buffer, and the stage adds 4,454 um2 in place of 11,340 um2. The recovery
on extracted wires sizes 1,311 cells down and 161 up, and with the hold
repair's 236 buffers the last stage changes the cell area by -2,143 um2
(R10: +1,907 um2). The worst setup path is now a sort path
(``sorted_key[23]``), which read +0.732 ns on the parasitics of the
recovery and lost 0.118 ns when the nets of the resized cells were routed
again. ``signoff run`` with the checks slack and electrical passed on this
layout (setup +0.614 ns, hold +0.133 ns, 28 of 28 electrical items).

4 Report lines
==============

The routed timing of R10 as built again (``make final-timing``, func at
both corners, then shift at the fast corner):

.. code-block:: text

   func   slow               max     0.6281     0.0000 u_mbist.g_sbuf[3].u_collar.captured[1]$_DFFE_PP0P_/D
   func   fast               min     0.1320     0.0000 u_softbuf.u_sram7.u_macro/A_DIN[7]
   shift  fast               min     0.1196     0.0000 u_cdc.core_id_value[3]$_DFFE_PP0P_/SCD

The same for this change, with the last line of the hold repair on the
routed layout:

.. code-block:: text

   func   slow               max     0.6136     0.0000 u_decoder.u_best4.sorted_key[23]$_DFFE_PP0P_/D
   func   fast               min     0.1329     0.0000 u_decoder.u_survivor.u_sram1.u_macro/A_REN
   shift  fast               min     0.1329     0.0000 u_decoder.u_survivor.u_sram1.u_macro/A_REN
   [INFO FLW-0801] eco: 1585 cells added, moved or resized, 3751 nets routed again

5 Not checked
=============

Only the sign-off checks slack and electrical were run on this layout.
DRC, LVS, antennas, drop and the gate-level simulation were not, and the
router reported no violation after the rerouting of 3,751 nets. The spare
cells of another change are not in this layout. The global-route estimate
itself was left as it is, so the sort paths still read up to 0.9 ns low
there, and the margin of -0.3 ns rests on R10's worst false miss. The
0.22 ns by which R10's sort paths came out of the tree step worse than
R8's was located in that step but not traced to a single cell move.
