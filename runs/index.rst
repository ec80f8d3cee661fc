===========
AMBD Runs
===========

The following table lists the runs that decided something, newest last.
Slack figures are at the slow corner (1.08 V, 125 C) for setup and at the
fast corner (1.32 V, -40 C) for hold, in the functional mode unless the
record says otherwise. Each run has its record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 10 10 8 12 10

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - synthesis
     - +0.12 (est.)
     - 0
     - 
     - 
     - 
     - 1,493,781
     - ``synthesis.rst``
   * - R2
     - placement
     - -1.40
     - -215.5
     - -0.61
     - 0
     - 0
     - 1,603,160
     - ``placement.rst``
   * - R3
     - GDS, full sign-off
     - +0.42
     - 0
     - +0.026
     - 0
     - 0
     - 1,624,077
     - ``signoff.rst``
   * - R4
     - GDS, full sign-off
     - +0.63
     - 0
     - +0.012
     - 0
     - 0
     - 1,624,409
     - ``power.rst``
   * - R5
     - GDS, SIGNOFF PASS
     - +0.63
     - 0
     - +0.012
     - 0
     - 0
     - 1,624,409
     - ``signoff_pass.rst``
   * - R6
     - GDS, SIGNOFF PASS
     - +0.667
     - 0
     - +0.138
     - 1,526
     - 0
     - 1,627,664
     - ``hold_correlation.rst``
   * - R7
     - GDS, SIGNOFF PASS
     - +0.591
     - 0
     - +0.132
     - 1,559
     - 0
     - 1,627,399
     - ``ir_hotspots.rst``
   * - R8
     - GDS, SIGNOFF PASS
     - +0.643
     - 0
     - +0.133
     - 1,668
     - 0
     - 1,627,459
     - ``signoff_r8.rst``, ``ir_hotspots.rst``, ``margins.rst``
   * - R9
     - clean clone, SIGNOFF PASS
     - +0.643
     - 0
     - +0.133
     - 
     - 0
     - 1,627,459
     - ``release.rst``
   * - R10
     - GDS, SIGNOFF PASS
     - +0.631
     - 0
     - +0.120
     - 1,625
     - 0
     - 1,633,043
     - ``signoff_r10.rst``, ``ir_hotspots.rst``, ``margins.rst``
   * - R11
     - clean clone, SIGNOFF PASS
     - +0.631
     - 0
     - +0.120
     - 
     - 0
     - 1,633,043
     - ``release.rst``
   * - R12
     - idle power, R10 layout
     - +0.631
     - 0
     - +0.120
     - 
     - 0
     - 1,633,043
     - ``power_idle.rst``
   * - R13
     - GDS, slack and electrical checks
     - +0.614
     - 0
     - +0.133
     - 1,548
     - 
     - 1,622,107
     - ``recovery.rst``
   * - R14
     - GDS, partial sign-off
     - +0.753
     - 0
     - +0.137
     - 
     - 
     - 1,634,465
     - ``reset_tree.rst``
   * - R15
     - revision 2.0, SIGNOFF OPEN
     - +0.571
     - 0
     - +0.139
     - 
     - 0
     - 1,583,227
     - ``signoff_r15.rst``, ``margins.rst``
   * - R16
     - clean clone, ``make release``, SIGNOFF FAIL
     - +0.571
     - 0
     - +0.139
     - 
     - 0
     - 1,583,227
     - ``release.rst``
   * - R17
     - revision 2.0, SIGNOFF PASS (not a release)
     - +0.593
     - 0
     - +0.136
     - 
     - 0
     - 
     - ``signoff_r17.rst``, ``margins.rst``
   * - R18
     - clean clone, ``make release``, SIGNOFF FAIL
     - +0.593
     - 0
     - +0.136
     - 
     - 0
     - 
     - ``release.rst``
   * - R19
     - revision 2.0, SIGNOFF PASS (not a release)
     - +0.769
     - 0
     - +0.131
     - 
     - 0
     - 
     - ``signoff_r19.rst``, ``margins.rst``
   * - R20
     - revision 2.0 trial, SIGNOFF PASS, 2 L tiles (not kept)
     - +0.715
     - 0
     - +0.133
     - 
     - 0
     - 
     - ``signoff_r19.rst``
   * - R21
     - clean clone, ``make release``, SIGNOFF FAIL
     - +0.769
     - 0
     - +0.131
     - 
     - 0
     - 
     - ``release.rst``
   * - R22
     - clean clone, ``make release``, SIGNOFF FAIL
     - +0.769
     - 0
     - +0.131
     - 
     - 0
     - 
     - ``release.rst``
   * - R23
     - mutation check alone, ``patience = 10``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants_release.rst``
   * - R24
     - clean clone, ``make release``, SIGNOFF FAIL
     - +0.769
     - 0
     - +0.131
     - 
     - 0
     - 
     - ``release.rst``
   * - R25
     - lock, design, bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - ``testbench_2_0.rst``
   * - R26
     - clean clone, ``make release``, SIGNOFF PASS
     - +0.769
     - 0
     - +0.131
     - 
     - 0
     - 
     - ``release.rst``
   * - R27
     - clean clone of 1.1, ``make signoff``, SIGNOFF PASS
     - +0.631
     - 0
     - +0.120
     - 
     - 0
     - 
     - ``release.rst``
   * - R28
     - revision 2.1 ECO trial, SIGNOFF FAIL (DRC, fill spacing)
     - +0.769
     - 0
     - +0.130
     - 
     - 18
     - 
     - ``eco_2_1.rst``
   * - R29
     - revision 2.1 ECO, DRC, LVS, antenna and frozen alone
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``eco_2_1.rst``
   * - R30
     - revision 2.1, SIGNOFF PASS (not a release)
     - +0.769
     - 0
     - +0.130
     - 
     - 0
     - 566,528
     - ``eco_2_1.rst``, ``testbench_2_1.rst``
   * - R31
     - clean clone, ``make release``, SIGNOFF PASS
     - +0.769
     - 0
     - +0.130
     - 
     - 0
     - 566,528
     - ``release.rst``
   * - R32
     - clean clone of 2.0, ``make release``, SIGNOFF PASS
     - +0.769
     - 0
     - +0.131
     - 
     - 0
     - 566,528
     - ``release.rst``
   * - R33
     - releases 2.0 and 2.1 in the ECO arrangement, ``--record``, SIGNOFF
       PASS for both
     - +0.769
     - 0
     - +0.131, +0.130
     - 
     - 0
     - 566,528
     - ``eco_2_1.rst``
   * - R34
     - clean clone, ``make release`` of both configurations, SIGNOFF PASS
       for both
     - +0.769
     - 0
     - +0.131, +0.130
     - 
     - 0
     - 566,528
     - ``release.rst``
   * - R35
     - release 2.1's layout timed at 8.00 ns (grade)
     - +0.069
     - 0
     - 
     - 
     - 
     - 
     - ``grade_125.rst``
   * - R36
     - grade layout, routed timing
     - +0.041
     - 0
     - +0.107
     - 
     - 
     - 
     - ``grade_125.rst``
   * - R37
     - grade layout, routed timing
     - +0.572
     - 0
     - +0.101
     - 
     - 
     - 
     - ``grade_125.rst``
   * - R38
     - grade layout, routed timing
     - +0.606
     - 0
     - +0.126
     - 
     - 
     - 
     - ``grade_125.rst``
   * - R39
     - R38, grade sign-off, SIGNOFF FAIL
     - +0.611
     - 0
     - +0.126
     - 
     - 0
     - 569,110
     - ``grade_125.rst``
   * - R40
     - grade layout, routed timing
     - +0.540
     - 0
     - +0.068
     - 
     - 
     - 
     - ``grade_125.rst``
   * - R41
     - grade layout, routed timing
     - +0.604
     - 0
     - +0.140
     - 
     - 
     - 
     - ``grade_125.rst``
   * - R42
     - grade layout, routed timing
     - +0.585
     - 0
     - +0.134
     - 
     - 
     - 
     - ``grade_125.rst``
   * - R43
     - grade layout, routed timing
     - +0.604
     - 0
     - +0.140
     - 
     - 
     - 
     - ``grade_125.rst``
   * - R44
     - R43, grade sign-off, SIGNOFF FAIL (one goal)
     - +0.609
     - 0
     - +0.140
     - 
     - 0
     - 572,349
     - ``grade_125.rst``
   * - R46
     - grade layout with decaps, routed timing
     - +0.604
     - 0
     - +0.139
     - 
     - 
     - 
     - ``grade_125.rst``
   * - R47
     - R46, grade sign-off, SIGNOFF OPEN (one goal)
     - +0.609
     - 0
     - +0.139
     - 
     - 0
     - 572,363
     - ``grade_125.rst``
   * - R48
     - clean clone, ``make release`` of three configurations, SIGNOFF
       PASS for 2.0 and 2.1, grade FAIL on one goal
     - +0.769, +0.769, +0.609
     - 0
     - +0.131, +0.130, +0.139
     - 
     - 0
     - 
     - ``release.rst``
   * - R49
     - grade layout with an SRAM trunk, routed timing
     - +0.556
     - 0
     - +0.135
     - 
     - 
     - 
     - ``grade_125_trunk.rst``
   * - R50
     - grade layout, soft-bit lead 0.8 ns, routed timing
     - +0.624
     - 0
     - +0.139
     - 
     - 
     - 
     - ``grade_125_trunk.rst``
   * - R51
     - R50, grade sign-off, SIGNOFF FAIL (clock slew, load)
     - +0.624
     - 0
     - +0.139
     - 
     - 0
     - 570,410
     - ``grade_125_trunk.rst``
   * - R52
     - grade layout, own leaves for far registers, stopped in the routed
       stage
     - 
     - 
     - 
     - 
     - 
     - 
     - ``grade_125_trunk.rst``
   * - R53
     - clean clone of ab34a12 with the make ordering, ``make -j2
       release``
     - +0.769, +0.769, +0.609
     - 0
     - +0.131, +0.130, +0.139
     - 
     - 0
     - 
     - ``release.rst``
   * - R54
     - grade layout, repeaters for clock slew, stopped in the routed stage
     - 
     - 
     - 
     - 
     - 
     - 
     - ``grade_125_trunk.rst``
   * - R55
     - grade layout, leaves moved at the tree stage, routed timing
     - +0.270
     - 0
     - +0.131
     - 
     - 
     - 
     - ``grade_125_trunk.rst``
   * - R56
     - grade layout, leaf moved in the second round, routed timing
     - +0.439
     - 0
     - +0.132
     - 
     - 
     - 
     - ``grade_125_trunk.rst``
   * - R57
     - grade layout with the fix round, routed timing
     - +0.630
     - 0
     - +0.139
     - 
     - 
     - 
     - ``grade_125_trunk.rst``
   * - R58
     - R57, grade sign-off, SIGNOFF PASS
     - +0.630
     - 0
     - +0.139
     - 
     - 0
     - 571,322
     - ``grade_125_trunk.rst``
   * - R59
     - clean clone, ``make -j2 release`` of three configurations, SIGNOFF
       PASS for 2.0, 2.1 and 3.1
     - +0.769, +0.769, +0.630
     - 0
     - +0.131, +0.130, +0.139
     - 
     - 0
     - 
     - ``release.rst``
   * - R60
     - clean clone of aff2067 (SRAM models updated), ``make -j2 release``
       of three configurations, SIGNOFF PASS for 2.0, 2.1 and 3.1
     - +0.769, +0.769, +0.630
     - 0
     - +0.131, +0.130, +0.139
     - 
     - 0
     - 
     - ``release.rst``

R4 and R5 are the same layout (frozen RTL, commit 2752f8d), with the
testbench of 4c51a9e and of 31737b6. R4 failed only the mutation score (25
of 30 caught, 26 needed).

Area is the placed area of cells and macros (synthesis: from the
synthesized netlist). The R2 figures come from the flow's report after
detailed placement, with ideal clocks and before the clock tree's repair;
R3's come from the sign-off run on the routed layout with extracted
parasitics.

R6 to R8 are layouts of the same frozen RTL with the flow changes of
``hold_correlation.rst`` and ``ir_hotspots.rst``, all with the testbench
of aa1750c: R6 with Metal5 straps over the ACS array alone, R7 over three
units, and R8, the final layout, with straps run on to the SRAM halos (flow
of commit f06d53d). Their overflow is that of global routing, in tracks,
which detailed routing resolved in each. R9 is ``make signoff`` and
``make handoff-all`` from a clean clone of the commit of release 1.0,
879da3b; its record check compared with the figures of R7, which were then
those of ``signoff.csv`` (the earlier text of this page named R8's, in
error).

R10 is the layout of release 1.1: the flow of commit 2a1a075, which adds
straps at rail ends by SRAMs and round the supply taps and spreads the
clock-tree cells one move at a time (``ir_hotspots.rst``). Its run wrote
``signoff.csv``, against which the sign-off's record check compares a new
run. R11 is ``make signoff`` and ``make handoff-all`` from a clean clone of
the commit of release 1.1, c448ab4.

R12 measures the idle power of the R10 layout with ``make power-idle``. It
is 33.5 mW at the typical corner between subframes, against 60.0 mW in the
power-virus window. Its timing and area figures are R10's.

R13 is the layout of R10's flow with the repair at global route aimed at
-0.3 ns and without its finishing pass, and a recovery pass on the
extracted wires (Recovery of the Repair Buffers). Its cell area is
605,454 um2, against 616,390 um2 at R10 and 610,805 um2 at R8. Only the
sign-off checks slack and electrical were run on it.

R14 is the layout of R10's flow with both resets built as designed trees
and a bank of spare cells (``reset_tree.rst``); 19 sign-off checks, not
the drop, DRC or LVS, were run on it. R15 is the layout of revision 2.0:
the gated RTL frozen at commit c82ffdd with the flow of R13 and R14 and the
balancing of the gated branches. Its whole sign-off run wrote
``signoff.csv`` and is open on one goal, the spread of the flop clock
arrivals (``signoff_r15.rst``). R12 also holds the idle power of R15,
2.54 mW.
R16 is ``make release`` from a clean clone of commit 0da9d31: the layout
equals R15's, and the release bars fail on the mutation score of the
locked testbench and on the open goal (``release.rst``).
R17 is the layout of R15 with the register clock spread narrowed after
routing (AMBD Design Specification, section 8.4.3, step 4; flow of commit
815f766). Its whole sign-off run wrote ``signoff.csv`` and gave SIGNOFF
PASS, every goal met (``signoff_r17.rst``); at the release bars it still
fails on the locked testbench's mutation score. Its placed area was not
read; its cell area is 567,082 um2. R12 also holds its idle power, 2.59
mW. R18 is ``make release`` from a clean clone of commit c9f7510: the
layout equals R17's, every goal passes, and the release bars fail only on
the mutation score of the locked testbench (``release.rst``).
R19 is the layout of R17's flow with each gate that captures an SRAM's
read data brought within three levels of that SRAM's clock, where need be
by moving the SRAM's clock pins to the gate (AMBD Design Specification,
section 8.4.3, steps 2 and 5; flow of commit f57922f, which commit 6d77828
restores). Its whole sign-off run wrote ``signoff.csv`` and gave SIGNOFF
PASS, every goal met, and ``make own-checks`` passed 12 of 12, the new
``make sram-branch`` included (``signoff_r19.rst``); at the release bars
it still fails on the locked testbench's mutation score. Its cell area is
566,528 um2; R12 also holds its idle power, 2.57 mW. R20 is the layout of
commit c080bbf, which stopped capture gates from climbing more than three
levels above their SRAM: its whole sign-off passed, but ``make ir-tiles``
named 2 L tiles, so it was not kept (``signoff_r19.rst``, section 2).
R21 and R22 are ``make release`` from clean clones of commits 6d77828 and
ab93156: both layouts equal R19's byte for byte; R22 fails the release
bars only on the locked testbench's mutation score, and R21, whose commit
still held R17's figures in ``signoff.csv``, also on the record check of
the setup slack (``release.rst``).
R23 is the mutation check alone (``--only mutants``) on the RTL of
commit c82ffdd with ``patience = 10`` in an uncommitted copy of the
configuration: its proofs kept their CPU limits of 20 s and 17 s, and the
same three mutants stayed undecided (``mutants_release.rst``).
R24 is ``make release`` from a clean clone of commit dc9e117: the layout
equals R19's byte for byte, and the release bars fail only on the locked
testbench's mutation score, now listed as a fault of the command
(``release.rst``).
R25 is the lock, design, bench, coverage and mutation checks on the
files of commit 8706289, whose testbench has the runs ``rows`` and
``restart`` and moves two test-pin edges off the clock, and which has no
extra bench: 27 of 30 and 19 of 20 mutants caught by the design's
testbench alone, line and branch coverage 99.60% and 98.97%
(``testbench_2_0.rst``).
R26 is ``make release`` from a clean clone of commit de4f653, followed by
``make handoff-all``: the layout equals R19's, and the whole sign-off at
the release bars gave SIGNOFF PASS with the lock check, every goal and the
record check passing; the own checks passed 16 of 16. It releases revision
2.0 (``release.rst``).
R27 is ``make signoff`` from a clean clone of commit c448ab4 after
release 2.0: SIGNOFF PASS with R10's figures, so that commit still
rebuilds release 1.1 (``release.rst``).
R28 to R30 are revision 2.1, the metal-only ECO on release 2.0's routed
layout (``eco_2_1.rst``). R28 is the first ECO layout, whose stage did not
yet clear the base's metal fill beside the new wires; its whole sign-off,
on an intermediate testbench, failed only on 18 fill-spacing markers. R29
is the layout of the committed stage (cca2a09), which removes that fill;
DRC, LVS, antenna and frozen passed on it alone, and the kit's density
rules gave release 2.0's figures within 0.01 points. R30 is the whole
sign-off with ``--record`` on the files of commit f661c09, whose
testbench has the rewritten ``restart`` run, on R29's layout: SIGNOFF
PASS, every goal met, frozen with no cell added or moved and 9 nets
rerouted (the eight changed nets and, as read, the removed fill), and 26 of 30 and 19 of 20 mutants caught.
R31 is ``make release`` from a clean clone of commit c362586, followed by
``make handoff-all``: release 2.0's layout and revision 2.1's came out
equal to the recorded digests, and the whole sign-off at the release bars
gave SIGNOFF PASS with the lock, frozen and record checks passing; the own
checks passed 19 of 19. It releases revision 2.1 (``release.rst``).
R32 is ``make release`` from a clean clone of commit de4f653 while
revision 2.1 was in work: SIGNOFF PASS with R19's layout byte for byte, so
that commit still rebuilds release 2.0 (``release.rst``).
R33 is the whole sign-off with ``--record`` of both configurations side
by side on commit 119d397, in which ``rtl/`` and ``tb/`` are release 2.0's
again and revision 2.1 is a patch and an ECO script in ``eco/revision_2_1``
with its own configuration: SIGNOFF PASS for release 2.0 with R26's
figures and for revision 2.1 with R30's, frozen included
(``eco_2_1.rst``, section 8).
R34 is ``make release`` from a clean clone of commit c817cbb, followed by
``make handoff-all``: both layouts came out equal to the recorded digests,
and the whole sign-off at the release bars gave SIGNOFF PASS for release
2.0 and for revision 2.1, with the lock, frozen and record checks. The
own checks passed 16 of 16 on release 2.0, 20 of 20 on revision 2.1 and 4
of 4 across both. It rebuilds both releases in the arrangement of R33
(``release.rst``).
R35 to R47 are the 125 MHz grade's (``grade_125.rst``): R35 is release
2.1's layout timed with the grade's constraints, R36 to R43 and R46 the
grade's layouts at 8.00 ns, and R39, R44 and R47 whole sign-off runs of
the grade, R44 and R47 with ``--record``. Their WNS is the worst of the
functional and memory-test modes at the slow corner, and R36's comes from
the memory-test mode. No run has the number R45, which was a release run
stopped in its first minute when R43's missing decaps were found.
R48 is ``make release`` of the three configurations from a clean clone of
commit a36ffa1, followed by ``make handoff-all`` and ``make
handoff-all-125`` (``release.rst``, section 3): all six files of
``runs/release_digests.txt`` came out equal, releases 2.0 and 2.1 gave
SIGNOFF PASS at the release bars, and the grade passed 29 checks and
failed only its goals, on the open clock spread. The own checks passed 16
of 16, 20 of 20, 20 of 20 and 4 of 4. Its figures are in the three
configurations' columns of the row, in the order 2.0, 2.1, grade.
R49 to R58 are the grade's layouts and sign-off runs with an SRAM clock
trunk (``grade_125_trunk.rst``), and R53 is ``make -j2 release`` from a
clean clone of commit ab34a12 with the make ordering of release 3.1
(``release.rst``), whose figures are in the order 2.0, 2.1, grade. R59 is
``make -j2 release`` of the three configurations from a clean clone of
commit e6034b0, followed by ``make handoff-all`` and ``make
handoff-all-125`` (``release.rst``, section 2): all six files came out
equal to ``runs/release_digests.txt``, all three configurations gave
SIGNOFF PASS at the release bars, and the own checks passed 16 of 16, 24
of 24, 24 of 24 and 4 of 4. R60 repeats R59 from a clean clone of commit
aff2067, whose SRAM models equal their locked copies, with the same
results and layouts (``release.rst``, section 2).
