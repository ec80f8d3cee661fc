===============================
Testbench of Revision 2.1
===============================

Revision 2.1's testbench is release 2.0's (``tb/ambd_tb.sv`` of commit
de4f653) with the run ``restart`` rewritten; both use the SRAM models of
``tb/models``. The run now judges the memory test's restart as the
AMBD Interface Specification, section 7.2, states it for revision 2.1. A
pulse while a test runs starts the test again, ``mbist_done`` stays at 0
until the end of the last test started, one test length after its pulse,
and ``mbist_fail`` then tells of that test alone. A pulse that rises in one
of the last two cycles before ``mbist_done`` rises starts a new test after
the end instead. Release 2.0's run accepted a rise one test length after
either of two pulses, so it passed the exception that revision 2.0 had.
Every other run is unchanged. The RTL under test is revision 2.1's
(commit a9f871c), and release 2.0's RTL is its copy with the revision's
patch reversed.

1 Check
=======

The run first measures the test length L from one start pulse to the edge
at which ``mbist_done`` is seen at 1, and checks ``mbist_fail`` at 0. L is
5,126 cycles. It then runs 24 episodes. In 22 of them a first pulse starts
a test, a second pulse restarts it, and the restarted test runs to its end.
In the other two a single pulse comes just before the end of the test
before it, and its own test runs to its end. Before each of the 22 a core
reset is asserted a tenth of a period after the fourth edge from the last
end and held for ten cycles (87 ns), and the first pulse rises six edges
after its release.

Every pulse is one ``clk_core`` period long and rises a tenth of a period
after an edge, clear of the synchronizer's setup and hold window, so the
test sees it at the second edge after it rises. The lead of a pulse is the
number of cycles by which it comes before the end of the test that the
pulse before it started, so a pulse of lead k rises after edge R - k when
``mbist_done`` is due at edge R. A lead of 3 or more restarts the test,
and a lead of 1 or 2 is seen at or after its end.

The run judges both outputs at every edge from the end of the reference
test to four edges after the last end. The following table gives what it
expects at an edge.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Edge
     - Expected
   * - From the end of a test that no pulse of lead 3 or more restarted,
       L after its pulse, through the second edge after the next pulse
       rises, the edge after which a core reset is asserted, or the run's
       last edge
     - ``mbist_done`` 1, ``mbist_fail`` that test's value
   * - From the edge after a core reset's assertion until the next pulse
     - ``mbist_done`` 0, ``mbist_fail`` 0
   * - Every other edge
     - ``mbist_done`` 0

The following table gives the episodes in their order.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Episode
     - Second pulse
     - ``mbist_fail`` due
   * - 1 to 3
     - 2, 3 and 4 cycles after the first, the earliest that one period at
       1 and one at 0 allow
     - 0
   * - 4 to 6
     - 512, 2,560 and 4,608 cycles after the first, the operations of
       March C- up to the ends of M0, M2 and M4
     - 0
   * - 7 to 18
     - Leads 18 down to 7
     - 0
   * - 19
     - Lead 6, with the stale fault
     - 0
   * - 20
     - Lead 5, with the planted fault
     - 1
   * - 21
     - None. Its only pulse has lead 2 before the end of episode 20's
       restarted test.
     - 0
   * - 22
     - None. Its only pulse has lead 1 before the end of episode 21's
       test.
     - 0
   * - 23 and 24
     - Leads 4 and 3
     - 0

Both faults are a stuck 1 in bit 9 of word 511 of the 512x32 SRAM that
takes ticket 3 in the testbench's fault selection, planted as the
``mbist`` run plants its faults. Word 511 is the last word that M5 reads
as 0. Each fault goes in and out 16 cycles after a pulse, in element M0 of
a test, which only writes. The stale fault is present in episode 19's
first test only, so the restarted test must end with ``mbist_fail`` at 0.
The planted fault stays from episode 20's first test until episode 21's
test is in M0. Episode 20's restarted test must end with ``mbist_fail`` at
1, and the test of episode 21 starts right after a test that failed in its
last read and must end with ``mbist_fail`` at 0.

A probe of the sequencer in a copy of the bench on revision 2.1's RTL
showed where the restarts fall. A second pulse g cycles after the first
restarts the test after its first g operations, so the element episodes
restart exactly after the last operation of M0, M2 and M4. A pulse of lead
k restarts it after 5,126 - k operations. Lead 6 comes in the cycle of the
last read of M5, leads 5 and 4 while that read is still in the collars'
pipeline, and lead 3 after the collars have set their done flags.

2 Change
========

``git diff de4f653 --stat -- tb/ambd_tb.sv`` gives::

    tb/ambd_tb.sv | 315 +++++++++++++++++++++++++++++++++++++++++++++++++---------
    1 file changed, 267 insertions(+), 48 deletions(-)

The diff has two hunks. The first replaces the constants ``RESTART_FIRST``
and ``RESTART_LAST`` with ``MARCH_WORDS``, ``MARCH_ELEMENTS`` and the run's
own constants. The second replaces the restart section. The tasks
``restart_pulse`` and ``wait_done`` are gone. The pulse and reset lists,
the functions that build the episodes, the function that gives the
expected level at an edge, a task that drives ``mbist_start`` and
``rst_core_n`` from the lists, a task that judges the outputs and the new
``test_restart`` take their place. A wrong ``mbist_done`` and a wrong
``mbist_fail`` are each reported once between two pulses or resets, so
that one held level does not use up the error limit.
``tb/ambd_mem_fault_pkg.sv``, ``tb/models`` and ``tests/cases`` are
unchanged.

With revision 2.1's RTL in Verilator, the eleven other runs print the same
lines and end at the same time with the new testbench as with release
2.0's, apart from the source line of ``$finish`` and the time figures.

3 Runs
======

The following table gives the runs of the final testbench. Verilator (the
sign-off bench's simulator) ran ``--binary --timing`` builds with models of
the SRAMs and of the clock-gate cell, and its times are the processor time
that the binary reports. The project's simulator (AMBD Tool Versions,
section 1) ran with the kit's cell models, and its times are wall time,
compile included. The netlists are those of revision 2.1's and release
2.0's layouts.

.. list-table::
   :header-rows: 1
   :widths: 24 30 12 16 18

   * - Simulator
     - Design
     - Run
     - Result
     - Time (s)
   * - Verilator
     - RTL 2.1
     - ``restart``
     - pass
     - 2.78
   * - Verilator
     - RTL 2.1
     - ``mbist``
     - pass
     - 0.49
   * - Verilator
     - RTL 2.1
     - All twelve
     - pass
     - 9.6
   * - Verilator
     - RTL 2.0
     - ``restart``
     - fail, 6 errors
     - 2.79
   * - Verilator
     - Netlist 2.1
     - ``restart``
     - pass
     - 70.8 to 73.3
   * - Verilator
     - Netlist 2.0
     - ``restart``
     - fail, 6 errors
     - 74.4
   * - Project's simulator
     - RTL 2.1
     - ``restart``
     - pass
     - 4.47
   * - Project's simulator
     - RTL 2.1
     - ``mbist``
     - pass
     - 1.91
   * - Project's simulator
     - RTL 2.0
     - ``restart``
     - fail, 6 errors
     - 4.57
   * - Project's simulator
     - Netlist 2.1
     - ``restart``
     - pass
     - 7.49
   * - Project's simulator
     - Netlist 2.0
     - ``restart``
     - fail, 6 errors
     - 7.19

With release 2.0's testbench the twelve runs take 7.6 s on the same RTL,
0.79 s of it in ``restart``. On revision 2.1's RTL and netlist
both simulators report the following lines, among one for each end::

    NOTE  at 44836.320 ns: reference test: mbist_done rose 5126 clk_core cycles after the start pulse
    NOTE  at 44836.320 ns: 47 pulses in 24 episodes, the last end due at edge 218152
    ...
    NOTE  at 1540757.820 ns: mbist_done rose 5126 cycles after pulse 38 (episode 19, late, stale fault), 6 cycles before the end of the test of pulse 37, mbist_fail 0
    NOTE  at 1630080.720 ns: mbist_done rose 5126 cycles after pulse 40 (episode 20, late, planted fault), 5 cycles before the end of the test of pulse 39, mbist_fail 1
    NOTE  at 1674659.520 ns: mbist_done rose 5126 cycles after pulse 41 (episode 21, after the end), 2 cycles before the end of the test of pulse 40, mbist_fail 0
    NOTE  at 1719247.020 ns: mbist_done rose 5126 cycles after pulse 42 (episode 22, after the end), 1 cycle before the end of the test of pulse 41, mbist_fail 0
    NOTE  at 1808578.620 ns: mbist_done rose 5126 cycles after pulse 44 (episode 23, late), 4 cycles before the end of the test of pulse 43, mbist_fail 0
    NOTE  at 1897918.920 ns: mbist_done rose 5126 cycles after pulse 46 (episode 24, late), 3 cycles before the end of the test of pulse 45, mbist_fail 0
    BENCH PASS

Both simulators give the same lines on release 2.0's RTL and netlist::

    ERROR at 1496213.820 ns: mbist_done is 1 6 cycles after pulse 38 (episode 19, late, stale fault), 6 cycles before the end of the test of pulse 37, expected 0
    ERROR at 1540757.820 ns: mbist_fail is 1 5126 cycles after pulse 38 (episode 19, late, stale fault), 6 cycles before the end of the test of pulse 37, expected 0
    ERROR at 1585528.020 ns: mbist_done is 1 5 cycles after pulse 40 (episode 20, late, planted fault), 5 cycles before the end of the test of pulse 39, expected 0
    ERROR at 1630063.320 ns: mbist_done is 1 0 cycles after pulse 41 (episode 21, after the end), 2 cycles before the end of the test of pulse 40, expected 0
    ERROR at 1674676.920 ns: mbist_done is 1 3 cycles after pulse 42 (episode 22, after the end), 1 cycle before the end of the test of pulse 41, expected 0
    ERROR at 1853348.820 ns: mbist_done is 1 3 cycles after pulse 46 (episode 24, late), 3 cycles before the end of the test of pulse 45, expected 0
    BENCH FAIL: 6 errors in test restart

Release 2.0 raises ``mbist_done`` at the old end for leads 6, 5 and 3. For
leads 6 and 5 it keeps it at 1 through the restarted test, which the
fourth line shows at the next pulse, and the stale fault's last read
survives the restart into ``mbist_fail``. After a pulse of lead 1 its
``mbist_done`` is still 1 at the third edge after the pulse rose. Every
end that the run waits for comes L after its pulse on release 2.0 as
well.

Two copies of revision 2.1's RTL, each with one half of its change to the
memory test reversed, also fail the run in the project's simulator.
Without the clear through element M0 it reports leads 6 and 5 and the
stale fault (4 errors). Without holding ``mbist_done`` low in the cycle of
a start pulse it reports lead 3 and the falls after leads 2 and 1 (3
errors).

4 Gate-level time
=================

The sign-off's gate-level simulation repeats every run on the synthesized
and the final netlist from four starts, in Verilator. The Verilator runs on
the netlists of revision 2.1's and release 2.0's layouts estimate that
time. Their cell models were taken from the functions of the kit's typical
Liberty library, with the clock gate as a latch and an AND gate. The run
simulates 1.90 ms at 26 to 27 us a second. On revision 2.1's netlist a
start from random values took 70.8 s beside a build, and a second random
start and one from all ones took 73.3 and 72.9 s side by side. Release
2.0's ``restart`` run simulates 582 us.

5 Open points
=============

A build that also restarted at the ends of M1 and M3 took 79.7 s on
revision 2.1's netlist in Verilator alone and 81.9 s beside another job,
so those two boundaries were cut. The ends of M0, M2 and M4 remain.

The episodes start after a core reset, so the fall of ``mbist_done`` at
the third edge after a pulse is checked only after the pulses of leads 2
and 1. No pulse rises inside the synchronizer's setup and hold window, so
a pulse seen at the third edge is not tried. The run never lowers
``mbist_mode`` during a test, as section 7.2 requires. It judges
``mbist_fail`` only while ``mbist_done`` is due at 1 and after a core
reset, since section 7.2 says nothing of it in between. The core resets
of the run are ten cycles long and start a tenth of a period after an
edge, unlike those of the bench's other runs.

The sequencer probe is not part of the bench. It read internal signals of
revision 2.1's RTL, so the positions it gave are those of that RTL.

No sign-off run was made with the new testbench, so its bench, coverage,
mutation and gate-level checks are not measured. The netlists were
simulated without delays and only in the ``restart`` run, and the
synthesized netlist not at all.
