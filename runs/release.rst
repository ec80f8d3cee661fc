==================================================================================
Releases from a Clean Clone (R9, R11, R16, R18, R21, R22, R24, R26, R27, R31, R32)
==================================================================================

Each release is checked by running ``make signoff`` and then ``make
handoff-all`` in a clean clone of its commit, with an empty build folder
and an empty home folder, on this machine, with nothing taken from earlier
runs. R31 is that run for release 2.1, with ``make release``, R26 for
release 2.0, R11 for release 1.1 and R9 for release 1.0. R32 repeated
``make release`` for release 2.0 after revision 2.1 was built, and R27
``make signoff`` for release 1.1 after release 2.0. R16, R18, R21, R22 and
R24 are ``make release`` for revision 2.0 before it passed.

1 Release 2.1 (R31)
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
released at commit c362586 (README).

2 Release 2.0 rebuilt (R32)
===========================

``make release`` ran in a clean clone of commit de4f653 beside the
project's folder, with an empty build folder under ``/var/cache`` and an
empty home folder, while revision 2.1 was in work (R32). It gave
**SIGNOFF PASS** at the release bars (30 passed, lock 3 of 3, goals 20 of
20, record 19 of 19) and the own checks passed 16 of 16, in 34 minutes.
Its DEF equals R19's byte for byte and its GDS gives the recorded digest
with the time stamps cleared, so release 2.0's commit still rebuilds
release 2.0.

3 Release 2.0 (R26)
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
branches. Revision 2.0 is therefore released at commit de4f653 (README).

4 Revision 2.0 (R24)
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

5 Revision 2.0 (R21, R22)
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
still not released (README).

6 Revision 2.0 (R18)
====================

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
(README).

7 Revision 2.0 (R16)
====================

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
listed. Revision 2.0 is therefore not released (README).

8 Release 1.1 (R11, R27)
========================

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

9 Release 1.0 (R9)
==================

Release 1.0 is commit 879da3b. A clean clone of it, with an empty build
folder and an empty home folder, ran ``make signoff`` and then ``make
handoff-all`` on this machine, with nothing taken from earlier runs.

R9 result
---------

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

R9 CI
-----

``.ci/run`` on a clean clone of commit 879da3b (``make ci``) ended in CI
PASS in 7 minutes.

R9 not run
----------

The clean clone repeated nothing outside ``make signoff`` and ``make
handoff-all``: ``make prove-origin``, ``make timing-record`` and ``make
ir-tiles`` were run on R8 in the project's folder only.
