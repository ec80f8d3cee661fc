=======================================
Releases from a Clean Clone (R9 to R60)
=======================================

Each release is checked by running ``make signoff`` and then ``make
handoff-all`` in a clean clone of its commit, with an empty build folder
and an empty home folder, on this machine, with nothing taken from earlier
runs. R31 is that run for release 2.1, with ``make release``, R26 for
release 2.0, R11 for release 1.1 and R9 for release 1.0. R34 rebuilt
releases 2.0 and 2.1 after the repository kept revision 2.1 as an ECO on
the frozen release 2.0. R32 repeated
``make release`` for release 2.0 after revision 2.1 was built, and R27
``make signoff`` for release 1.1 after release 2.0. R16, R18, R21, R22 and
R24 are ``make release`` for revision 2.0 before it passed.

1 Release history
=================

Releases 1.0, 1.1, 2.0 and 2.1 are commits 879da3b, c448ab4, de4f653 and
c362586, and the 125 MHz grade's releases 3.0 and 3.1 are in sections 2
and 3. The following subsections give each release's change and figures,
the newest first.

Releases 2.1 and 3.1 are the ones offered for use. Releases 1.0, 1.1 and
2.0 share release 2.0's memory test, which breaks two rules of the AMBD
Interface Specification, section 7.2: a pulse that rises 5 or 6 cycles
before the end of a test lets ``mbist_done`` rise at the first test's end
and stay at 1 through the restarted test, with collars already cleared so
that ``mbist_fail`` covers almost none of its reads (3 cycles before: a
``mbist_done`` pulse of one cycle before the restarted test), and a pulse
while ``mbist_done`` is 1 makes it fall at the fourth edge of ``clk_core``
instead of the third. The first came from the collars' read pipeline,
which the start pulse does not clear, and the second from a done that the
controller did not hold at 0 in the pulse's cycle; revision 2.1's patch
corrects both, and its ``restart`` run fails on release 2.0's RTL (design
review ER-2). Release 2.0 is therefore kept only as the base of revision
2.1's ECO: it is built and signed off as before, and the hand-off targets
refuse its layout (``make handoff-all-2-0`` was removed).

1.1 Release 2.1
---------------

Release 2.1 corrects a fault of release 2.0's memory test. A second
``mbist_start`` pulse that reached the controller in the cycle of the last
read, or the cycle after it, left that read's flag in the collars' read
pipeline, so ``mbist_done`` rose at the end of the first test and stayed
at 1. The collars' done and fail bits are now also cleared through element
M0, and the controller's done is held low in the cycle of a start pulse
(AMBD Design Specification, section 11.2; AMBD Interface Specification,
section 7.2). Only ``rtl/ambd_mbist.sv`` changes.

The base masks of release 2.0 are kept. At commit c362586, ``make final``
built release 2.0's layout into ``build/base/final`` (``make base``) from
release 2.0's RTL, which it recovered by reversing the revision's patch
(``flow/base/`` of that commit) and checked against release 2.0's sums.
That DEF equals R19's and R26's byte for byte
(``runs/release_digests.txt``). It then synthesized revision 2.1's RTL and
applied a scripted ECO stage (``make metal-eco``) to the base's routed
database, writing revision 2.1's layout into ``build/final``. The stage
rewires the AOI and the inverter of spare group row 3, column 4, moves
three pins of the base's cells, reroutes the eight changed nets on Metal1
to Metal5 with no cell added, removed, moved or resized, and removes the
63 metal-fill shapes within 1 um of the new wires (``runs/eco_2_1.rst``).
The masks that change are Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3
and Via4 (``make gds-layers``, AMBD Integration Notes, section 2).
``doc/img/ambd_layout_r30_eco.png`` is the layout of sign-off run R30 with
the nets that the ECO changed marked in green, and
``doc/img/ambd_eco_r30_zoom.png`` shows the two rewired spare cells
(yellow) and the changed nets close up.

The release commit is c362586. ``make release`` from a clean clone of it
(run R31, section 5) rebuilt release 2.0's layout byte for byte and
revision 2.1's layout equal to that of sign-off run R30 (files of commit
f661c09), and gave **SIGNOFF PASS** at the release bars, with nothing
open, the lock, frozen and record checks included. The project's own
checks then passed 19 of 19, the recorded digests of both layouts
included, and ``make handoff-all`` wrote and checked the hand-off views.
The checks passed with ``frozen`` holding the ports, clock tree,
placement, base layers, pins and outline and the top metals against
release 2.0's DEF, ``equiv`` and ``rtl`` proving the ECO netlist equal to
the resynthesized revision 2.1 netlist and RTL, and every goal met. The
following table gives release 2.1's figures against release 2.0's. R31's
figures equal R30's.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 2.0 (R26)
     - 2.1 (R30, R31)
     - Target
   * - Setup slack, slow corner, func and mbist (ns)
     - +0.769
     - +0.769
     - +0.50
   * - Hold slack, fast corner, every mode (ns)
     - +0.131
     - +0.130
     - +0.08
   * - Spread of the register clock arrivals (ns)
     - 0.144
     - 0.144
     - 0.15
   * - Power-virus window power (mW)
     - 38.67
     - 38.67
     - 60.0
   * - Idle power, typical corner (mW)
     - 2.57
     - 2.57
     - 11.17
   * - Cells added, moved against release 2.0
     -
     - 0, 0 (9 nets rerouted by the
       frozen check's count)
     - 0, 0
   * - Mutants, all and control, design's testbench alone
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26, 14
   * - Hot-spot tiles (L, C)
     - 0, 0
     - 0, 0
     - 0, 0

The ``restart`` run now gives every second-pulse position its own episode
and demands ``mbist_done`` exactly one test length after the second pulse
(``runs/testbench_2_1.rst``). It fails on release 2.0's RTL and netlist
with six errors and passes on revision 2.1's, and it passes at gate level
on both of revision 2.1's netlists in sign-off. A clean clone of release
2.0's commit de4f653 still rebuilds release 2.0, since ``make release``
there gave SIGNOFF PASS with R19's layout byte for byte (R32, section 6).

Release 2.1 was signed off by every check of the sign-off command at the
release bars, frozen, equiv and rtl included (R31), by ``make
own-checks`` with 19 of 19 (the layer comparison and the release digests
with their fault targets added to release 2.0's 16), by ``make ir-tiles``
with no L or C tile (R30), and by CI on clean clones of commits dedf596
and c362586. The CI of commit c362586 (``make ci``, run by ``.ci/run``)
runs the reference model's tests, the testbench, coverage and mutation
checks, the proof and testbench runs that answer the mutants that the
mutation check leaves undecided (``make mutants-left`` and its fault
targets), synthesis of release 2.0's RTL and placement of the base layout,
equivalence of the placed netlist with release 2.0's RTL, the early
sign-off of the placed layout with its placement, macro and supply checks,
and the floorplan and scan check. It took 8.5 minutes on this machine for
commit dedf596. The flow's timing lists the paths through the used spares,
with +3.33 ns of setup and +0.44 ns of hold at their worst
(``runs/eco_2_1.rst``, section 7).

The following items were open at release 2.1:

- The revision 2.1 fix leaves limits of its own. A pulse that rises in
  the last two cycles before ``mbist_done`` rises comes too late for the
  two-stage synchronizer and starts a new test after the end, so
  ``mbist_done`` rises for one or two cycles first (AMBD Interface
  Specification, section 7.2). A pulse within the synchronizer's setup and
  hold window of an edge may be taken one edge later (AMBD Design Review,
  ER-7). A drop of ``mbist_mode`` of one or two cycles near the end of a
  test is outside the specified use and is not caught (ER-4). The SRAM
  models of that time rejected a legal restart at two offsets, which the
  ``restart`` run avoids; the models that replaced them accept it (ER-3).
  Scan patterns made on release 2.0
  must be generated again (ER-8). The ``restart`` run takes 71 to 73 s at
  gate level, the longest run of the bench there.
- Mutant 2 of the draw (the last-read flag of one collar inverted) no
  longer changes any output, and no test can catch it
  (``runs/mutants_release.rst``). The bar is met at 26 of 30.
- The mutation check's proofs stop at 20 s of CPU and its set-aside
  analysis at 17 s whatever ``patience`` says (runs R22, R23). Three
  mutants stay undecided that its rules would replace, and own checks
  answer them (``runs/mutants_release.rst``). The bar is met without them.
- The transmit order of the rate matcher follows the plan's sub-block
  interleaver and has not been checked against the 802.16m standard's text
  (AMBD Design Review, DR-9). The block takes any order as a generated
  table, so the check changes only that table and the model.
- Dynamic drop was not analysed.
- The kit's density rules, which sign-off leaves out unless asked, fail on
  the block, which holds metal fill but no Activ fill. Global Activ and
  Metal1 to Metal4 density is under 35%, and Metal2 to Metal4 density
  under 25% in some 800 um windows (run on R17's GDS,
  ``runs/signoff_r17.rst``, section 4, and on release 2.0's and revision
  2.1's GDS in R29 with the same markers and global figures within 0.01
  points, ``runs/eco_2_1.rst``, section 6; AMBD Integration Notes,
  section 2). The kit's extra DRC rules, which sign-off leaves out for a
  design of over 10,000 cells, passed on R17's and R19's GDS.
- The read paths of soft-bit SRAMs 3 to 5 share less clock path with their
  capture registers than in R17 (common-path credit 0.071 against 0.116
  ns), with setup slack of +0.97 to +1.59 ns. A layout that kept SRAMs 4
  and 5 on their leaves (R20) gave 2 hot-spot tiles and was not kept
  (``runs/signoff_r19.rst``, section 2).
- The register clock spread, 0.144 ns, is within 6 ps of its goal.

1.2 Release 2.0
---------------

Release 2.0 is the low-power revision on release 1.1's outline, pins,
supply taps, macro places and power grid, with a die of 2,142.24 x
1,364.58 um (2,923,258 um2) and a core of 2,123.04 x 1,326.78 um (AMBD
Design Specification, section 9.1). Its RTL is frozen at commit c82ffdd,
with 69 integrated clock gates that have their test enable on ``scan_en``
and assertions beside each gate (section 8.4). The flow builds both
synchronized resets as buffer trees (section 8.2), places a bank of 299
spare cells (section 9.7), balances the gated branches against the free
ones after the tree, brings each gate that captures an SRAM's read data
within three levels of that SRAM's clock, where need be by moving the
SRAM's clock pins to the gate, narrows the spread of the register clock
arrivals again after routing (section 8.4.3), and no longer repairs the
false setup misses of global routing (``runs/recovery.rst``). The
testbench of release 1.1 gains the runs ``rows`` and ``restart`` and
changes its test pins off the clock edge (``runs/testbench_2_0.rst``).

The release commit is de4f653. ``make release`` from a clean clone of it
(run R26, section 7) built the layout of sign-off run R19
(``runs/signoff_r19.rst``) byte for byte and gave **SIGNOFF PASS** at the
release bars, with nothing open, the lock check, every goal and the
record check included. The project's own checks then passed 16 of 16, and
``make handoff-all`` wrote and checked the hand-off views. The following
table gives revision 2.0's goals against release 1.1 (R10).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.1 (R10)
     - 2.0 (R26)
     - Target
     - Met
   * - Idle power, typical corner (mW)
     - 33.51
     - 2.57
     - 11.17
     - yes
   * - Power-virus window power (mW)
     - 59.97
     - 38.67
     - 60.0
     - yes
   * - Static drop at 1.25 times the virus power, worst rail
     - 0.48%
     - 0.32%
     - 2%
     - yes
   * - Hot-spot tiles (L, C), clock gates counted as clock cells
     - 0, 0
     - 0, 0 (R19)
     - 0, 0
     - yes
   * - Setup slack, slow corner, func and mbist (ns)
     - +0.631
     - +0.769
     - +0.50
     - yes
   * - Hold slack, fast corner, every mode (ns)
     - +0.120
     - +0.131
     - +0.08
     - yes
   * - Spread of the register clock arrivals, larger of the two clocks (ns)
     - 0.131
     - 0.144
     - 0.15
     - yes
   * - Capture gates within three levels of their SRAM's clock
     -
     - 24 of 24
     - 24 of 24
     - yes
   * - Core reset tree, levels
     - 5 to 36
     - 5
     - 7
     - yes
   * - Cell area with spares (um2)
     - 616,390
     - 566,528
     - 610,805
     - yes
   * - Mutants, all and control, design's testbench alone
     -
     - 27 of 30, 19 of 20
     - 26, 14
     - yes

The idle power comes from ``make power-idle``, the reset levels from
``make reset-tree`` and the capture gates from ``make sram-branch``, each
run by R26's own checks. The drop tiles come from ``make ir-tiles`` on
R19's run, the rest from R26. The subframe average, estimated from the
power-virus figure, falls from 38.1 to 8.8 mW.

Release 2.0 was signed off by every check of the sign-off command in every
mode at the slow, typical and fast corners, at the release bars (R26). Its
own checks (``make own-checks``, 16 of 16 in R26) cover scan shift through
all eight chains, no unknown control output after reset, TopMetal2
spacing, the reset trees, idle power, the capture gates' levels and the
checks that answer the undecided mutants, each with its fault target. The
drop map's hot spots by the stated rule (R19, ``runs/signoff_r19.rst``)
and the kit's antenna deck, tightened to credit only diffusion joined at
or below each layer, on R19's GDS (``runs/signoff_r19.rst``, section 4)
are closed as well, and CI through placement with equivalence and the
floorplan check passed on a clean clone of de4f653. ``make timing-record``
records each clock gate's branch against the free registers, its enable's
slack, and each SRAM read path (``runs/margins.rst``).

The flow's last timing report (``make final-timing``) agrees with the
sign-off run R19 within 1 ps at every worst path in every mode at the
slow and fast corners, except at the output ports. There the flow's timer
reads 44 to 54 ps less slack at the fast corner and 124 to 127 ps less at
the slow one, because it takes the output delay's reference register as
the capture clock (early for setup, late for hold, with common-path
credit), where sign-off's timer adds that register's late and early
arrival on the data side. Those arrivals predict sign-off's output slack
from the flow's within 1.5 ps, and in both readings every output keeps at
least +0.151 ns of hold (``runs/hold_correlation.rst``, section 3).

1.3 Release 1.1
---------------

Release 1.1 (commit c448ab4) is the ungated design on the same outline. It
changes the layout flow only, with Metal5 straps at rail ends by SRAMs and
round the supply taps and the clock-tree cells spread, so that the drop
map's hot-spot rule names no tile. A checkout of c448ab4 rebuilds it, since
``make signoff`` in a clean clone of it gave SIGNOFF PASS with R10's
figures again after release 2.0 (run R27, section 12). Its figures come
from sign-off run R10 (``runs/signoff_r10.rst``), which gave **SIGNOFF
PASS** on the layout of commit 2a1a075 (RTL frozen at 2752f8d), and
section 9 records one ``make signoff`` and one ``make handoff-all`` from a
clean clone of c448ab4 (run R11) with the same figures. Release 1.0
(commit 879da3b, run R8), the first signed-off layout of the RTL frozen at
2752f8d, differed in the flow alone. Release 1.1 clears the last tiles
that the drop map's hot-spot rule named there (``runs/ir_hotspots.rst``).

2 Release 3.1, the 125 MHz grade signed off, with releases 2.0 and 2.1 (R53, R59, R60)
======================================================================================

``make -j2 release`` ran in one call in a clean clone of commit e6034b0
beside the project's folder, with the build folder an empty folder under
``/var/cache`` and an empty home folder (R59). It took 46 minutes: the
three layouts, two stages side by side, then the whole sign-off at the
release bars on the three configurations side by side, then the four sets
of own checks. ``make handoff-all`` and ``make handoff-all-125`` then
wrote and checked the views of release 2.1 and of the grade.

.. code-block:: text

   PASS  goals        20 of 20 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ambd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 563 s
   PASS  goals        25 of 25 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ambd_2_1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        21 of 21 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ambd_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   PASS 6 of 6 files equal the record
   16 passed, 0 failed       (own-checks-2-0)
   24 passed, 0 failed       (own-checks-2-1)
   24 passed, 0 failed       (own-checks-125)
   4 passed, 0 failed        (own-checks-release)

``make release-digests`` found all six files of
``runs/release_digests.txt`` equal: release 2.0's and revision 2.1's as in
R19 and R30, and the grade's as in R57. The grade's figures equal R58's
(setup +0.630 ns, hold +0.139 ns, power 42.85 mW), and the record check
compared all three configurations with their rows of ``runs/signoff.csv``.
Revision 2.1's and the grade's own checks now include the four proofs for
mutant 103, and the grade's ``sram-trunk`` and its fault target in place of
the capture-gate levels. The grade's idle power was 3.104 mW against its
bound of 12.143 mW, 0.36 mW above release 3.0's for the trunk's buffers.
``make ir-tiles`` on R58, the grade's sign-off run of the same layout,
leaves no hot-spot tile (54 candidate tiles, all cleared, at most 4
clock-tree cells in a tile), and its fault target failed both bad copies.
``make handoff-all`` and ``make handoff-all-125`` then wrote and
checked the views of revision 2.1 and of the grade from their runs, exit 0
for both in 14 minutes. The grade's views count their port delays from
mean register clock arrivals of 1.675, 1.061 and 0.712 ns on ``clk_core``
and 1.021, 0.634 and 0.409 ns on ``clk_apb`` at the slow, typical and fast
corners (release 3.0: 2.010, 1.272, 0.848 and 1.141, 0.701, 0.444 ns). The grade's drop map is ``doc/img/ir_map_125_r58.png``, copied
from ``build/ambd_125/ir/ir_map.png`` of R58.

Releases 2.0, 2.1 and 3.1 are therefore rebuilt and signed off at commit
e6034b0. The commits after it change only documents.

R60 repeated R59 from a clean clone of commit aff2067, whose SRAM models
of ``tb/models`` equal their locked copies (design review ER-3) and whose
hand-off targets refuse release 2.0's layout, with the build folder an
empty folder under ``/var/cache`` and an empty home folder. ``make -j2
release`` took 26 minutes in one call (exit 0): SIGNOFF PASS at the
release bars for ambd (29 passed), ambd_2_1 (30 passed, frozen 11 of 11)
and ambd_125 (29 passed), goals 20 of 20, 25 of 25 and 21 of 21, record
19, 19 and 20, bench 16 of 16 and gatesim 24 of 24 in each, mutants 90%,
86.7% and 86.7% with control mutants 95% as before. The lock check was not
applicable there, since the clone lay outside the project's parent folder;
run on the project's folder at the same commit it passed 3 of 3, 2 of 2
and 3 of 3 items. ``make release-digests`` found all six files equal, so
the three layouts are R59's, and the own checks passed 16 of 16, 24 of 24,
24 of 24 and 4 of 4 (grade idle 3.104 mW, as in R59). ``make
handoff-all`` and ``make handoff-all-125`` then wrote and checked both
sets of views in 8.5 minutes (exit 0), the grade's port delays from the
same clock arrivals as R59. CI on a clean clone of the same commit passed
in 341 s.

R53 checked the make ordering before the grade's new tree was laid. In a
clean clone of commit ab34a12 with the changes of commits e6d38cc and
92defee, ``make -j2 release`` finished in one call in 54 minutes, where
R48's first call had stopped after 9. Releases 2.0 and 2.1 gave SIGNOFF
PASS at the release bars, the grade of release 3.0 failed only its goals
on the open clock spread as in R48, ``make release-digests`` found the six
files equal, and the own checks passed 16, 20, 20 and 4 of their targets.

Release 3.0's grade is commit a36ffa1, whose layout files had the digests
``3edfe3422a69c8e1...`` (DEF) and ``30b05ce1c71cce88...`` (GDS, time
stamps cleared), as R48 rebuilt them. That commit still builds it.

3 Release 3.0, the 125 MHz grade, with releases 2.0 and 2.1 (R48)
=================================================================

``make release`` ran in a clean clone of commit a36ffa1 beside the
project's folder, with the build folder an empty folder under
``/var/cache`` and an empty home folder (R48). A first call with ``make
-j2`` stopped after 9 minutes: revision 2.1's final report and GDS merge
are two stages of the stock flow that the make call of
``tools/revision_2_1.mk`` names together, and with a job server they ran
side by side, so the merge found no DEF. ``make release`` was then called
again in the same clone without ``-j`` and went on from the stages that
the first call had finished. It built release 2.0's layout, revision
2.1's ECO and the grade's layout, ran the whole sign-off at the release
bars on the three configurations side by side, and then the four sets of
own checks. ``make handoff-all`` and ``make handoff-all-125`` then wrote
and checked the views of revision 2.1 and of the grade.

The first call took 9 minutes and the second 46, of which the three
sign-off runs side by side took about 30.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        20 of 20 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ambd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       11 of 11 items passed, 658 s
   PASS  goals        25 of 25 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ambd_2_1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1498 s
   FAIL  goals        18 of 19 items passed, 0 s
           fail clock_skew_ns: 0.17287 (at most 0.15) [open: 0.173 ns (clk_apb; clk_core 0.163 ns) ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ambd_125 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
   ...
   16 passed, 0 failed       (own-checks-2-0)
   20 passed, 0 failed       (own-checks-2-1)
   20 passed, 0 failed       (own-checks-125)
   4 passed, 0 failed        (own-checks-release)

``make release-digests`` found all six files of
``runs/release_digests.txt`` equal: release 2.0's and revision 2.1's DEF
and GDS as in R19 and R30, and the grade's as in R46. The grade's figures
equal R47's (setup +0.609 ns, hold +0.139 ns, power 42.58 mW, drop 0.30%),
and the record check compared all three configurations with their rows of
``runs/signoff.csv``. At the release bars an open item fails, so the
grade's one goal, open in ``signoff/pending``, fails the run there, and
``make release`` ended with exit 2 after the own checks had run. The
grade's idle power was 2.745 mW against its bound of 12.143 mW. After the
release, ``make ir-tiles`` on the grade's run in the same clone left no
hot-spot tile (51 candidate tiles, all cleared below the local bar), and
its fault target failed both bad copies. ``make handoff-all`` and ``make
handoff-all-125`` then wrote and checked the views of revision 2.1 and of
the grade from their runs, every mode and corner's constraints within
their allowance of the run's slack, exit 0 for both in 15 minutes. The
grade's drop map is ``doc/img/ir_map_125_r48.png``, copied from
``build/handoff_125/ir_map.png`` of R48.

Releases 2.0 and 2.1 are therefore rebuilt and signed off at commit
a36ffa1, and release 3.0 is declared there with the clock-spread goal as
its one miss (``runs/grade_125.rst``, section 4).

4 Releases 2.0 and 2.1 as frozen design and ECO (R34)
=====================================================

From commit b7a72b2 the repository keeps release 2.0 as the frozen design
and revision 2.1 as an ECO on it (``runs/eco_2_1.rst``, section 8).
``make release`` ran in a clean clone of commit c817cbb beside the
project's folder, so that the lock check had the locked files to compare,
with the build folder an empty folder under ``/var/cache`` and an empty
home folder (R34). It synthesized ``rtl/`` and built release 2.0's layout
to GDS, patched a copy of ``rtl/``, ``tb/`` and ``constraints/``,
synthesized the copy, applied the metal-only ECO to release 2.0's routed
database, ran the whole sign-off at the release bars on both
configurations side by side, and then the project's own checks;
``make handoff-all`` then wrote and checked revision 2.1's hand-off
views from ``build/signoff/ambd_2_1``, after matching the run's five
layout and constraint files, exit 0. The release took 42 minutes and the
hand-off 8 more.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 712 s
   PASS  mutants      2 of 2 items passed, 986 s
   PASS  goals        20 of 20 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ambd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 421 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 1014 s
   PASS  goals        25 of 25 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ambd_2_1: 31 passed; not applicable: rebuilt, levels, faults
   ...
   16 passed, 0 failed       (own-checks-2-0, release 2.0's layout and rtl/)
   20 passed, 0 failed       (own-checks-2-1, revision 2.1's layout and copy)
   4 passed, 0 failed        (own-checks-release, gds-layers and release-digests)

Both layouts, and both synthesized netlists, are equal to those of R33,
and ``make release-digests`` found the four files of
``runs/release_digests.txt`` equal (the DEF of release 2.0 and of
revision 2.1, and their GDS with time stamps cleared). Release 2.0's
figures equal R26's: setup +0.769 ns, hold +0.131 ns, power 38.67 mW,
drop 3.11 mV, 27 of 30 and 19 of 20 mutants caught. Revision 2.1's equal
R31's: hold +0.130 ns, 26 of 30 and 19 of 20 mutants caught, no cell
added, removed, resized or moved and 9 nets rerouted, within the goals of
its configuration. The record check compared both configurations' main
figures with their rows of ``runs/signoff.csv`` (R33). The own checks
include the four proofs for mutant 2 of revision 2.1's draw
(``runs/mutants_release.rst``, section 5). Releases 2.0 and 2.1 are
therefore rebuilt and signed off at commit c817cbb. Commits de4f653 and
c362586 first released them.

5 Release 2.1 (R31)
===================

Release 2.1 is commit c362586. ``make release`` ran in a clean clone of it
beside the project's folder, so that the lock check had the locked files
to compare, with the build folder an empty folder under ``/var/cache``
and an empty home folder (R31). It recovered release 2.0's RTL by
reversing the revision's patch and checked it against release 2.0's sums,
synthesized it and built release 2.0's layout to GDS, synthesized
revision 2.1's RTL, applied the metal-only ECO to the base's routed
database, ran the whole sign-off at the release bars and then the
project's own checks; ``make handoff-all`` then wrote and checked the
hand-off views, exit 0. Both together took 44 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  frozen       11 of 11 items passed, 309 s
   PASS  rtl          6 of 6 items passed, 363 s
   PASS  gatesim      24 of 24 items passed, 493 s
   PASS  mutants      2 of 2 items passed, 535 s
   PASS  lvs          12 of 12 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  goals        20 of 20 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ambd: 31 passed; not applicable: rebuilt, levels, faults
   ...
   19 passed, 0 failed

The following table gives the SHA-256 of the released layouts, which
``runs/release_digests.txt`` records and ``make release-digests`` (one of
the own checks) compared with R31's build. A GDS records the time it was
written, so its digest is taken with the time stamps of its library and
cell records cleared (``scripts/gds_digest.py``); with them cleared, the
GDS of R19, R26, R31's base and R32 give one digest.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Layout
     - File
     - SHA-256
   * - Release 2.0 (base)
     - DEF
     - ``67ce057252a10352c7789d3f18eca1a1fb0301538f46040ab176202c06260403``
   * - Release 2.0 (base)
     - GDS, cleared
     - ``515c8077deab228166471432d95b09cd678344ff271bc6821e22f7711dbc1904``
   * - Release 2.1
     - DEF
     - ``5132266a23440d9b3e4983dff9157135c9db31c764006da7e40999334b633ac7``
   * - Release 2.1
     - GDS, cleared
     - ``1db6a6ad51d1bd4418a16ae85a6ec3833e2791cc2d5d82e4708cd545b62ab8b4``

The base's DEF equals R19's and R26's byte for byte, and revision 2.1's
equals R30's. The frozen check held every cell, the clock tree, the pins,
the outline and the top metals against the base, with 9 nets rerouted
by its count (``runs/eco_2_1.rst``, section 7).
The record check compared the main figures with ``runs/signoff.csv``
(R30) and passed 19 of 19. Every goal passed, the mutation check caught 26
of 30 and 19 of 20 with the design's testbench alone, and the gate-level
simulation passed all twelve testbench runs, the new ``restart`` included,
on the synthesized and the final netlists. Revision 2.1 is therefore
released at commit c362586 (section 1.1).

6 Release 2.0 rebuilt (R32)
===========================

``make release`` ran in a clean clone of commit de4f653 beside the
project's folder, with an empty build folder under ``/var/cache`` and an
empty home folder, while revision 2.1 was in work (R32). It gave
**SIGNOFF PASS** at the release bars (30 passed, lock 3 of 3, goals 20 of
20, record 19 of 19) and the own checks passed 16 of 16, in 34 minutes.
Its DEF equals R19's byte for byte and its GDS gives the recorded digest
with the time stamps cleared, so release 2.0's commit still rebuilds
release 2.0.

7 Release 2.0 (R26)
===================

Release 2.0 is commit de4f653. ``make release`` ran in a clean clone of it
beside the project's folder, so that the lock check had the locked files
to compare, with the build folder an empty folder under ``/var/cache``
and an empty home folder (R26). It synthesized the RTL of c82ffdd, built
the layout to GDS, ran the whole sign-off at the release bars and then the
project's own checks, in 28 minutes; ``make handoff-all`` then wrote and
checked the hand-off views in 8 minutes, exit 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 662 s
   PASS  ir           2 of 2 items passed, 722 s
   PASS  lvs          12 of 12 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1028 s
   PASS  goals        20 of 20 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ambd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   16 passed, 0 failed

The layout is R19's: the DEF equals, byte for byte, the one in the
project's folder, and the GDS equals it apart from the time stamps of its
library and cell records. The record check compared the main figures with
``runs/signoff.csv`` and passed 19 of 19 (setup +0.76898 ns, hold
+0.13079 ns, power 38.673 mW, cell area 566,528 um2, 24,773 synthesized
cells, each R19's). Every goal passed, the clock spread included
(0.14375 ns against 0.15). The lock check found none of the 27 locked
files missing or changed. The mutation check caught 27 of 30 and 19 of 20
with the design's testbench alone (``runs/mutants_release.rst``), the
gate-level simulation passed all twelve testbench runs on the synthesized
and the final netlists, and coverage was 99.60% of lines and 98.97% of
branches. Revision 2.0 is therefore released at commit de4f653 (section 1.2).

8 Revision 2.0 (R24)
====================

``make release`` ran in a clean clone of commit dc9e117, with an empty
build folder and an empty home folder (R24), after the open item was
listed as a fault of the sign-off command and its stand-in checks were
added (``runs/mutants_release.rst``). It took 25 minutes. The layout is
R19's, byte for byte, the record check passed 19 of 19, every goal passed
(clock spread 0.14375 ns against 0.15), and the verdict was again
**SIGNOFF FAIL** on the mutation score alone, with the survivors of R22:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 698 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL ambd (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

A release fails on an open item whatever its reason, so the row's new
reason changes nothing here. ``make own-checks``, which ``make release``
does not reach after a failed sign-off, was then run in the same clone and
passed 16 of 16 in 12 minutes, the stand-ins for the mutants included.

9 Revision 2.0 (R21, R22)
=========================

``make release`` ran in a clean clone of commit ab93156, which holds the
flow of f57922f (the capture gates brought within three levels of their
SRAM's clock) and the RTL of c82ffdd, with an empty build folder and an
empty home folder (R22). It built the layout to GDS and ran the whole
sign-off at the release bars in 20 minutes. The layout came out equal to
R19's: its DEF is byte for byte the one that ``make final`` builds in the
project's folder, and the record check compared the main figures with
``runs/signoff.csv`` and passed 19 of 19 (setup +0.76898 ns, hold
+0.13079 ns, power 38.673 mW, drop 3.111 mV, cell area 566,528 um2,
32,016 placed cells, each R19's). Every goal passed, the clock spread
included (0.1438 ns against 0.15). The verdict was **SIGNOFF FAIL** on
one check, and ``make release`` stopped there, before the own checks:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        20 of 20 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL ambd (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The survivors are those of R18. R21 was the same run from a clean clone
of commit 6d77828, the flow of ab93156 with the figures of R17 still in
``runs/signoff.csv``: its layout was the same, byte for byte, and it
failed the record check on the setup slack as well (0.76898 ns against
R17's 0.59301 ns, allowed 0.174 ns), besides the mutation score. The lock
check had nothing to compare in either clone, which holds no lock beside
it; in the project's folder it passed in R19. Revision 2.0 is therefore
still not released.

10 Revision 2.0 (R18)
=====================

``make release`` ran in a clean clone of commit c9f7510, which holds the
flow of 815f766 (the clock spread narrowed after routing) and the RTL of
c82ffdd, with an empty build folder and an empty home folder. It built the
layout to GDS and ran the whole sign-off at the release bars in 21
minutes. The layout came out equal to R17's: its DEF is byte for byte the
one that ``make final`` builds in the project's folder, and the record
check compared the main figures with ``runs/signoff.csv`` and passed 19 of
19 (setup +0.593005 ns, hold +0.135538 ns, power 38.627 mW, drop 3.128 mV,
cell area 567,081.6 um2, 32,310 placed cells, each R17's). Every goal
passed, the clock spread included (0.1333 ns against 0.15). The verdict
was **SIGNOFF FAIL** on one check, and ``make release`` stopped there,
before the own checks:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        20 of 20 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL ambd (not signed off): 28 passed; failed: mutants

The survivors are those of R16: the skid buffer's second entry, a collar's
last-read flag, a clock gate's test enable inverted, an address bit of a
soft-bit SRAM, and the memory-test controller's drain delay. The extra
bench catches the collar and address mutants in a sign-off run, but does
not count at a release. Revision 2.0 is therefore still not released
at that point.

11 Revision 2.0 (R16)
=====================

``make release`` ran in a clean clone of commit 0da9d31, which holds the
layout flow of 7d6680d and the RTL of c82ffdd. It synthesized the RTL,
built the layout to GDS and ran the whole sign-off at the release bars in
about 25 minutes. The layout came out equal to R15's: the record check
compared the main figures with ``runs/signoff.csv`` and passed 19 of 19,
with setup +0.571234 ns, hold +0.13877 ns, power 38.629 mW, drop 3.128 mV,
cell area 566,573.6 um2 and 32,247 placed cells, each exactly R15's. The
verdict was **SIGNOFF FAIL** on two checks, and ``make release`` stopped
there, before the own checks:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  goals        19 of 20 items passed
           fail clock_skew_ns: 0.25445 (at most 0.15) [open: ...]
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL ambd (not signed off): 27 passed; failed: mutants, goals

At a release the extra bench does not count, so the mutation check takes
the locked testbench's 25 of 30, and an open item fails instead of being
listed. Revision 2.0 is therefore not released.

12 Release 1.1 (R11, R27)
=========================

R27 is ``make signoff`` in a clean clone of commit c448ab4, made after
release 2.0 beside the project's folder, with an empty build folder under
``/var/cache`` and an empty home folder. It gave **SIGNOFF PASS** (30
passed, the lock check and the record check against release 1.1's
``runs/signoff.csv`` included) and ``6 passed, 0 failed`` in 21 minutes,
with R10's figures: setup +0.6307 ns, hold +0.1199 ns, power 59.967 mW,
drop 4.589 mV, cell area 616,389.8 um2. A checkout of c448ab4 therefore
still rebuilds release 1.1 with the tools of this machine. ``make
handoff-all`` was not repeated.


Release 1.1 is commit c448ab4. ``make signoff`` synthesized the frozen RTL,
built the layout to GDS, ran the whole sign-off and then the project's own
checks. It ended in **SIGNOFF PASS** and ``6 passed, 0 failed`` in 28
minutes. The lock check was not applicable there, because the clone stood
where no locked copy of the limits was at hand; it passed in R10 from the
project's own folder. The record check compared the main figures with
``runs/signoff.csv``, written by R10, and passed 19 of 19. ``make
handoff-all`` then wrote the hand-off views from that run and checked them,
in 10 minutes, exit 0.

The following table compares the clean clone's figures with those of R10
(``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R10
     - Clean clone
     - Apart
   * - Setup slack (ns)
     - 0.630699
     - 0.630699
     - 0
   * - Hold slack (ns)
     - 0.119895
     - 0.119895
     - 0
   * - Power in the virus window (mW)
     - 59.97
     - 59.97
     - 0
   * - Worst static drop (mV)
     - 4.589
     - 4.589
     - 0
   * - Cell area (um2)
     - 616,390
     - 616,390
     - 0
   * - Wire length (um)
     - 2,280,514
     - 2,280,514
     - 0
   * - Synthesized cells
     - 30,249
     - 30,249
     - 0

The final DEF of the clone is byte for byte the DEF of R10.

The hand-off check read back the LEF abstract and the three Liberty views,
and compared the views' timing with the sign-off run in each mode and
corner: 18 comparisons, the largest difference 39 ps of setup at the
typical corner in func and mbist, within its allowance of 44 ps.

``.ci/run`` on a clean clone of commit c448ab4 (``make ci``) ended in CI
PASS in 8 minutes.

The clean clone repeated nothing outside ``make signoff`` and ``make
handoff-all``: ``make prove-origin`` was last run on the frozen RTL for
R8, and ``make timing-record`` and ``make ir-tiles`` were run on R10 in
the project's folder only.

13 Release 1.0 (R9)
===================

Release 1.0 is commit 879da3b. A clean clone of it, with an empty build
folder and an empty home folder, ran ``make signoff`` and then ``make
handoff-all`` on this machine, with nothing taken from earlier runs.

12.1 R9 result
--------------

``make signoff`` synthesized the frozen RTL, built the layout to GDS, ran
the whole sign-off and then the project's own checks. It ended in
**SIGNOFF PASS** and ``6 passed, 0 failed`` in 28 minutes. The lock check
was not applicable there, because the clone stood where no locked copy of
the limits was at hand; it passed in R8 from the project's own folder.
``make handoff-all`` then wrote the hand-off views from that run and
checked them, in 13 minutes, exit 0.

The following table compares the clean clone's figures with those of R8
(``runs/signoff_r8.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R8
     - Clean clone
     - Apart
   * - Setup slack (ns)
     - 0.64259
     - 0.64259
     - 0
   * - Hold slack (ns)
     - 0.13286
     - 0.13286
     - 0
   * - Power in the virus window (mW)
     - 59.90
     - 59.90
     - 0
   * - Cell area (um2)
     - 610,805
     - 610,805
     - 0
   * - Wire length (um)
     - 2,273,333
     - 2,273,333
     - 0
   * - Synthesized cells
     - 30,249
     - 30,249
     - 0

The final DEF of the clone is byte for byte the DEF of R8; the GDS differs
only in its stream header. The record check of the sign-off, which holds
the main figures within 2% of ``runs/signoff.csv``, passed; that file then
held the figures of R7, not of R8 as this record said at first.

The hand-off check read back the LEF abstract and the three Liberty views,
and compared the views' timing with the sign-off run in each mode and
corner: 18 comparisons, the largest difference 39 ps of setup at the
typical corner in func and mbist, within its allowance of 44 ps.

12.2 R9 CI
----------

``.ci/run`` on a clean clone of commit 879da3b (``make ci``) ended in CI
PASS in 7 minutes.

12.3 R9 not run
---------------

The clean clone repeated nothing outside ``make signoff`` and ``make
handoff-all``: ``make prove-origin``, ``make timing-record`` and ``make
ir-tiles`` were run on R8 in the project's folder only.
