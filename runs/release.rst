=================================
R9 Release 1.0 from a Clean Clone
=================================

Release 1.0 is commit 879da3b. A clean clone of it, with an empty build
folder and an empty home folder, ran ``make signoff`` and then ``make
handoff-all`` on this machine, with nothing taken from earlier runs.

1 Result
========

``make signoff`` synthesized the frozen RTL, built the layout to GDS, ran
the whole sign-off and then the project's own checks. It ended in
**SIGNOFF PASS** and ``6 passed, 0 failed`` in 28 minutes. The lock check
was not applicable there, because the clone stood where no locked copy of
the limits was at hand; it passed in R8 from the project's own folder.
``make handoff-all`` then wrote the hand-off views from that run and
checked them, in 13 minutes, exit 0.

The following table compares the clean clone's figures with those of R8
(``runs/signoff.csv``).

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
the main figures within 2% of ``runs/signoff.csv``, passed.

The hand-off check read back the LEF abstract and the three Liberty views,
and compared the views' timing with the sign-off run in each mode and
corner: 18 comparisons, the largest difference 39 ps of setup at the
typical corner in func and mbist, within its allowance of 44 ps.

2 CI
====

``.ci/run`` on a clean clone of commit 879da3b (``make ci``) ended in CI
PASS in 7 minutes.

3 Not run
=========

The clean clone repeated nothing outside ``make signoff`` and ``make
handoff-all``: ``make prove-origin``, ``make timing-record`` and ``make
ir-tiles`` were run on R8 in the project's folder only.
