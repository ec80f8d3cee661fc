=============================================
Revision 2.1 Metal-Only ECO (R28, R29, R30)
=============================================

Revision 2.1 corrects the memory test's restart (AMBD Interface
Specification, section 7.2) without new base masks. Its layout is release
2.0's routed layout with two spare cells of the base bank rewired and eight
nets routed again. This record gives the cause, the netlist change, the
spares, the layers that change and the checks of the ECO layout.

1 Cause
=======

Each collar carries the flag of the test's last read through two
registers, ``read_last`` and ``check_last``, before it sets the collar's
``done`` bit. A start pulse clears ``done`` and ``fail`` (``clear = start |
~mode``) but not these two registers. When the controller's start pulse
comes in the cycle of the last read of element M5, or in the cycle after
it, the flag is in ``read_last`` or ``check_last`` at the clear, and it sets
``done`` one or two cycles later. Every collar is then done during the
restarted test, and ``mbist_done`` rises at the end of the first test and
stays at 1. At the pin these are pulses that rise 6 and 5 cycles before
``mbist_done`` would rise, two of which the synchronizer takes. A pulse that
reaches the controller one cycle before ``mbist_done`` rises (3 cycles at
the pin) cleared the collars one edge after ``mbist_done`` had sampled them,
which gave a one-cycle ``mbist_done`` pulse.

2 Fix
=====

``rtl/ambd_mbist.sv`` is the only RTL file that changes
(``eco/revision_2_1/revision_2_1.patch``, which also carries the testbench's
``restart`` run):

.. code-block:: systemverilog

   assign clear = start | ~mode | (running & (element == 3'd0));
   assign done  = &collar_done & ~start;

Element M0 only writes and lasts 512 cycles, so clearing the collars
through it empties the flags of an aborted test whatever cycle the restart
takes, and leaves a test that is not restarted unchanged. ``done`` is held
at 0 in the cycle of a start pulse, whose clear reaches the collars at the
next edge. A pulse that rises in the last two cycles before ``mbist_done``
rises cannot be seen by then through the two-stage synchronizer. It starts
a new test after the end (section 7.2), and no logic can change that
without taking the synchronizer's first stage into the controller.

3 Netlist change
================

On release 2.0's routed netlist, net ``_01789_`` is ``mbist_mode &
~test_start``, the collars' inverted clear, from the AND gate ``_21579_``.
It feeds the clear logic of the 24 collar ``done`` and ``fail`` registers,
partly through the inverters ``_21581_``, ``rebuffer1237`` and
``rebuffer3880``. The copy ``net1237`` also feeds ``_21583_``, a NAND gate
of the sequencer's next state, and the NAND gate ``_39533_`` of the
``mbist_done`` AND tree takes the mode on pin D. The ECO makes these
changes and no other:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Pin
     - Net before
     - Net after
   * - ``_21579_/X``
     - ``_01789_``
     - ``eco_start_clear_n`` (``mbist_mode & ~test_start``)
   * - ``_21583_/A``
     - ``net1237``
     - ``eco_start_clear_n``, so the sequencer keeps its function
   * - ``_39533_/D``
     - ``net7054`` (``mbist_mode``)
     - ``eco_start_clear_n``, so ``mbist_done`` and ``mbist_fail`` take
       ``~test_start``
   * - ``spare_3_4_inv_0/A``
     - ``spare_3_4_lo``
     - ``eco_start_clear_n``
   * - ``spare_3_4_inv_0/Y``
     - none
     - ``eco_start_clear``
   * - ``spare_3_4_a21oi_0/A1``
     - ``spare_3_4_lo``
     - ``u_mbist.running``
   * - ``spare_3_4_a21oi_0/A2``
     - ``spare_3_4_lo``
     - ``_00597_`` (``element == 0``)
   * - ``spare_3_4_a21oi_0/B1``
     - ``spare_3_4_lo``
     - ``eco_start_clear``
   * - ``spare_3_4_a21oi_0/Y``
     - none
     - ``_01789_``, the collars' new inverted clear

The AOI gives ``_01789_ = ~((running & element0) | ~(mbist_mode &
~test_start))``, the inverse of the new ``clear``, to every collar load of
the old net. No cell is added, removed, moved or resized, and no spare flop
is used, so the scan chains are unchanged.

4 Spares
========

The ECO stage (``eco/revision_2_1/metal_eco.tcl``, ``make metal-eco``) takes the spare
group whose AOI and inverter are unused and lie nearest, by path length, to
the AND gate, the drivers of ``running`` and ``element == 0``, and the
loads of ``_01789_``. That is the group at grid place row 3, column 4,
624 um of summed pin distance against 863 um for the next (row 4, column
5). The following table gives the two cells.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Spare
     - Cell
     - Place (um)
     - Grid place
   * - ``spare_3_4_a21oi_0``
     - ``sg13g2_a21oi_1``
     - (841.92, 665.28)
     - row 3, column 4
   * - ``spare_3_4_inv_0``
     - ``sg13g2_inv_1``
     - (844.32, 665.28)
     - row 3, column 4

Their tie net ``spare_3_4_lo`` keeps its other loads. The collars' clear
logic sits at about (870 to 912, 763 to 801) um, 100 to 140 um from the
group.

5 Routing
=========

The stage reads the base's final database, makes the changes above,
destroys the wires of the eight nets whose pins changed, routes them
incrementally on Metal1 to Metal5 and writes the database, from which the
flow's final report writes the netlist, parasitics and DEF, and its merge
the GDS. The router reported no violation. Global routing found one
antenna violation on a changed net and cured it with two layer jumpers,
and the final antenna check found none, so no diode was added.

The base's metal fill keeps 1 um to other metal and the router does not see
it. R28 routed without regard to it, and sign-off's DRC failed on 18
Metal3 to Metal5 fill-spacing markers (rules M3Fil.c, M4Fil.c, M5Fil.c)
beside the new wires. From R29 the stage removes the fill within 1 um of a
new wire: 2 shapes on Metal2, 16 on Metal3, 32 on Metal4 and 13 on Metal5.

6 Layers
========

``make gds-layers`` compares release 2.0's GDS with revision 2.1's, every
layer flattened, and fails if a layer other than Metal1 to Metal5 or Via1
to Via4 differs, fill included. On R29's GDS (44 layers compared):

.. code-block:: text

      layer  name                  removed    added     area_um2  verdict
      10/0   Metal2                    148      116       46.391  allowed
      10/22  Metal2 fill                 2        0       20.000  allowed
      19/0   Via1                        4        8        0.348  allowed
      29/0   Via2                       25       28        1.913  allowed
      30/0   Metal3                     79      120      183.642  allowed
      30/22  Metal3 fill                16        0      160.000  allowed
      49/0   Via3                        7       21        1.011  allowed
      50/0   Metal4                     33      107      236.630  allowed
      50/22  Metal4 fill                32        0      320.000  allowed
      66/0   Via4                       12       22        1.227  allowed
      67/0   Metal5                     23       47      196.670  allowed
      67/22  Metal5 fill                13        0      130.000  allowed
   12 layers differ, 0 of them not allowed

Revision 2.1 therefore changes eight masks: Metal2, Metal3, Metal4 and
Metal5, and Via1, Via2, Via3 and Via4. Metal1, TopVia1, TopMetal1, TopVia2,
TopMetal2 and every base layer are unchanged. Nets ``net1237`` and
``net7054`` lose a load and ran on Metal5 in the base, so Metal5 changes
whatever route the new nets take. The fault target ``make
gds-layers-fault`` adds one Activ box to a copy of the base and was seen to
fail (``1/0 ... NOT ALLOWED``).

The kit's density rules (``run_drc.py --density_only``) ran on both GDS.
Both fail the same windows and global minima, as release 2.0 did (AMBD
Integration Notes, section 2), and the removed fill moves no global density
by more than 0.01 points:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Release 2.0
     - Revision 2.1
     - Minimum
   * - Metal3
     - 29.71%
     - 29.70%
     - 35%
   * - Metal4
     - 30.30%
     - 30.29%
     - 35%
   * - Metal5
     - 35.47%
     - 35.46%
     - 35%

Activ (31.46%), Metal1 (27.59%), Metal2 (26.05%) and the top metals are
equal in both, and both report the same 24 markers (rules M1.j to M4.j,
M2Fil.h to M4Fil.h, AFil.g).

7 Checks
========

R28 is the first ECO layout, whose stage did not yet remove fill, with the
whole sign-off run on it and on an intermediate version of the testbench.
It failed only on DRC, 18 fill-spacing markers. R29 is the layout of the
stage as committed (cca2a09), with DRC, LVS, antenna and frozen checked
alone (``--only``), all passing. R30 is the whole sign-off with
``--record`` on the files of commit f661c09, whose testbench has the new
``restart`` run, on R29's layout (the ECO stage, run again, wrote the same
DEF byte for byte). It gave **SIGNOFF PASS**, 30 checks passed, in 19
minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  slack        57 of 57 items passed, 198 s
   PASS  frozen       11 of 11 items passed, 303 s
   PASS  rtl          6 of 6 items passed, 397 s
   PASS  gatesim      24 of 24 items passed, 810 s
   PASS  drc          3 of 3 items passed, 1108 s
   PASS  lvs          12 of 12 items passed, 1114 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  goals        20 of 20 items passed, 0 s
   SIGNOFF PASS ambd: 30 passed; not applicable: rebuilt, levels, faults, record

The following table gives R30's figures against release 2.0's (R19, R26).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.0 (R26)
     - 2.1 (R30)
     - Goal
   * - Setup slack, slow corner, func and mbist (ns)
     - +0.769
     - +0.769
     - +0.50
   * - Hold slack, fast corner, every mode (ns)
     - +0.131
     - +0.130
     - +0.08
   * - Clock spread (ns)
     - 0.144
     - 0.144
     - 0.15
   * - Power-virus window power (mW)
     - 38.67
     - 38.67
     - 60.0
   * - Cell area with spares (um2)
     - 566,528
     - 566,528
     - 610,805
   * - Synthesized cells
     - 24,773
     - 24,891
     -
   * - Worst static drop, VDD and VSS (mV)
     - 2.98, 3.11
     - 2.98, 3.11
     - 19.2
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26, 14
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 9
     - 0 added, 0 moved

The frozen check held the ports, clock tree, placement, base layers, pins,
pin order, outline and the TopVia1 to TopMetal2 layers against release
2.0's DEF. It counts 9 nets rerouted from R29 on and 8 on R28's layout. A
comparison of the two DEF files finds the eight nets of section 3 changed
in their NETS sections and the removed fill in their FILLS sections, so
the ninth is taken to be the fill; the check's own list was not read. ``equiv`` proved all 4,906 registers' next states, clocks and
resets and all 102 outputs of the ECO netlist equal to the resynthesized
revision 2.1 netlist, and ``rtl`` equal to revision 2.1's RTL, with
``scan_en`` at 0. Every testbench run passed on both netlists from three
random starts and from all ones, ``restart`` and ``mbist`` with their
planted faults included. Coverage is release 2.0's: 99.60% of lines and
98.97% of branches. The hold slack is 1 ps under R26's at the worst
endpoint, which is not an ECO net. The routed timing of the flow
(``make final-timing``) gives the paths through the spares:

.. code-block:: text

   mbist  slow  max  3.3269  spare spare_3_4_a21oi_0/Y to u_mbist.g_fifo[0].u_collar.fail$_DFFE_PP0P_/D
   mbist  slow  min  1.2135  spare spare_3_4_a21oi_0/Y to u_mbist.g_sbuf[5].u_collar.done$_DFFE_PP0P_/D
   mbist  fast  max  6.6129  spare spare_3_4_a21oi_0/Y to u_mbist.g_fifo[0].u_collar.fail$_DFFE_PP0P_/D
   mbist  fast  min  0.4419  spare spare_3_4_a21oi_0/Y to u_mbist.g_sbuf[5].u_collar.done$_DFFE_PP0P_/D

The mutation check drew again on revision 2.1's RTL. Mutant 2, the
last-read flag of soft-bit collar 4 inverted, was caught in release 2.0
only through the restart fault: the inverted flag set that collar's done
bit one cycle later than the stale flags of the other collars, so
``mbist_done`` rose one cycle off. With the fault gone, no port can see it,
because ``mbist_done`` is the AND of the twelve collars' done bits, which
the same last flag sets at the same edge, and an early done bit of one
collar is hidden until the others rise. It is a survivor that no test can
catch, and the bar is met with it (``runs/mutants_release.rst``).

``make ir-tiles`` on R30 named no L or C tile (36 P tiles, all cleared),
as in R19. The own checks passed 19 of 19 on R30's layout (README of commit
a6aa6e4).

8 Arrangement from R33
======================

From commit b7a72b2 the repository keeps release 2.0 as the frozen design
and revision 2.1 as an ECO on it. ``rtl/`` and ``tb/`` equal release 2.0's
(commit de4f653), except the SRAM models in ``tb/models``, which equal
their locked copies from commit 168b3a0 (design review ER-3), and so do
the constraints, the flow settings and every
flow script that builds release 2.0's layout, and ``signoff/ambd.toml``,
which signs off release 2.0's layout in ``build/final``. Two scripts that
only report or draw keep their additions:

- ``flow/final_timing.tcl`` lists the worst paths through used spare
  cells, so that the routed timing shows the ECO's paths.
- ``flow/pictures.tcl`` marks the nets and cells that an ECO names, so that
  the revision's picture shows the changed nets.

``eco/revision_2_1`` holds what belongs to the revision alone. The patch
``revision_2_1.patch`` carries the two changes of ``rtl/ambd_mbist.sv``
and the ``restart`` run of ``tb/ambd_tb.sv``, and make applies it to a
copy of ``rtl/``, ``tb/`` and ``constraints/`` under
``build/revision_2_1``, never to the project's own folders. The copy is
synthesized by the unchanged synthesis script from the copy's root, and
``metal_eco.tcl`` (before in ``flow/``) applies the ECO to release 2.0's
routed database. ``design.json`` names the copy's RTL and testbench for
the sign-off configuration ``signoff/ambd_2_1.toml``, which includes the
same locked limits and carries the ``[frozen]`` table, release 2.0's goals
and the revision's own goals: no cell added, removed, resized or moved,
and at most 9 nets rerouted (R31's count).

The ECO stage run again from the new rule wrote R30's DEF and GDS (GDS
compared with its time stamps cleared, ``runs/release_digests.txt``), and
the mutation check on the copy drew the same 30 and 20 mutants as R30,
with the same survivors.

R33 is the whole sign-off with ``--record`` of both configurations side by
side on commit 119d397. Both passed:

.. code-block:: text

   SIGNOFF PASS ambd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed, 411 s
   PASS  goals        25 of 25 items passed, 0 s
   SIGNOFF PASS ambd_2_1: 30 passed; not applicable: rebuilt, levels, faults, record

Release 2.0's figures equal R26's, so its rows of ``runs/signoff.csv``
are those of commit de4f653 again, and revision 2.1's equal R30's under
the name ``ambd_2_1``: setup +0.769 ns, hold +0.130 ns (release 2.0
+0.131 ns), power 38.67 mW, drop 3.11 mV, mutants 26 of 30 and 19 of 20
(release 2.0 27 of 30), cells added, removed, resized and moved 0 and 9
nets rerouted.
