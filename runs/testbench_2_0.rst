===============================
Testbench of Revision 2.0
===============================

Revision 2.0's testbench ``tb/ambd_tb.sv`` is release 1.1's (commit
c448ab4) with two runs added and two test-pin edges moved off the clock.
With it the design's testbench alone passes the mutation bars that bind at
a release, and the extra bench that held the two scenarios before is
retired. The RTL, constraints and flow are unchanged, so the layout stays
R19's.

1 Change
========

The following table gives the change against release 1.1's copy.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Change
     - Content
   * - Run ``rows``
     - One unit of weak zeros (LLR +1 in every lane) is added to the case
       memories as a line of its own, with its hit and end-of-subframe
       records, and sent once to each bank under an ID entry of mask 0,
       while the SRAM models hold a stuck sign bit in word 256 + r of every
       512x32 soft-bit SRAM, r = 0 to 7. The records go through the
       testbench's own checker, and a count check per word fails a row
       that lost records. The counters are checked at the end, which the
       extra bench did not do.
   * - Run ``restart``
     - A reference memory test gives the test length (5,126 cycles). A
       second start pulse then rises 1 to 7 cycles before the end of a
       test, after a core reset each time, and ``mbist_done`` must rise
       one test length after either pulse with ``mbist_fail`` at 0. The
       edge counter is read a tenth of a period after the edge, where the
       extra bench read it at the edge.
   * - Run ``apb``
     - The stray start pulse outside the memory test rises and falls a
       tenth of a period after a ``clk_core`` edge instead of at it.
   * - Run ``mbist``
     - ``mbist_mode`` falls a tenth of a period after the edge that ends
       the fault runs instead of at it.

The extra bench used a core reset of 100 ns and its own APB master and
beat driver; the new runs use the testbench's 80 ns reset and its own
tasks. Every other assignment to a test pin was already off the clock
edge (start pulses a tenth of a period after it, ``mbist_mode``,
``test_mode``, ``scan_en`` and ``scan_in`` set at time 0).

``git diff c448ab4 -- tb/ambd_tb.sv`` has 175 added and 2 removed lines.
The two removed lines are the one-line comments that the comments on the
moved edges replace; every other hunk is an insertion, so no run, case or
check was removed or loosened. ``tb/ambd_mem_fault_pkg.sv``,
``tb/models``, ``tests/cases`` and ``signoff/ambd.limits.toml`` are equal
to release 1.1's. The testbench, the SRAM models and the pending list were
read with the sign-off's lock check in run R25 (3 of 3).

2 Runs in both simulators
=========================

Every run passes in the sign-off's bench (Verilator) and in the project's
simulator (``tools/README.rst``), which failed the ``mbist`` run before
the change on the assertion ``collar_gate_open``, because it gave the
collars' drain register the value of ``mbist_mode`` changed at the edge.
The following table gives the time of each run of the sign-off's bench
binary, measured one at a time with ``/usr/bin/time``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Verilator
     - Simulator
     - Time (s)
   * - ``workload``
     - pass
     - pass
     - 0.80
   * - ``hits``
     - pass
     - pass
     - 0.84
   * - ``flow +seed=1``
     - pass
     - pass
     - 1.16
   * - ``regions``
     - pass
     - pass
     - 1.05
   * - ``config``
     - pass
     - pass
     - 1.40
   * - ``reset_core``
     - pass
     - pass
     - 0.25
   * - ``reset_apb``
     - pass
     - pass
     - 0.25
   * - ``reset_cross``
     - pass
     - pass
     - 2.00
   * - ``apb``
     - pass
     - pass
     - 1.04
   * - ``mbist``
     - pass
     - pass
     - 0.61
   * - ``rows``
     - pass
     - pass
     - 0.09
   * - ``restart``
     - pass
     - pass
     - 0.80
   * - Total
     -
     -
     - 10.29

The sign-off's bench check reports 41 s in R25, its build included.

3 Sign-off run R25
==================

Run R25 is ``signoff run signoff/ambd.toml --only
lock,design,bench,coverage,mutants`` on the files of commit 8706289, with
no extra bench. The command refuses ``--release`` together with
``--only``; without an extra bench every mutant is judged by the design's
testbench alone, as at a release::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 46 s
    PASS  mutants      2 of 2 items passed, 159 s
      all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
      control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The following table compares the figures with the last whole sign-off
run R19, where the extra bench counted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R19 (with extra bench)
     - R25 (testbench alone)
   * - Mutants, all
     - 27 of 30
     - 27 of 30
   * - Mutants, control
     - 19 of 20
     - 19 of 20
   * - Line coverage
     - 99.80% (991 of 993)
     - 99.60% (989 of 993)
   * - Branch coverage
     - 99.23% (385 of 388)
     - 98.97% (384 of 388)

Mutants 2 (``read_last`` of the collar of soft-bit SRAM 4 inverted) and 20
(address bit 8 of soft-bit SRAM 2 inverted at the macro) now fail runs
``restart`` and ``rows``; on patched RTL copies the first fails with
``mbist_done`` rising 5,127 cycles after the first pulse and 6 after the
second, and the second loses the bank-0 hit at every planted word. The
survivors are given in ``runs/mutants_release.rst``.

The lines no longer reached are the sequencer's branch that stops a
running test when ``mbist_mode`` falls (``rtl/ambd_mbist.sv``, lines 101
and 102). The old ``mbist`` run reached it only through the race: the
sequencer's gated clock took its last edge with ``mbist_mode`` already at
0. No run lowers ``mbist_mode`` while a test runs.

4 Restart outcome
=================

A scratch copy of the ``restart`` run that printed each sweep point gave
the following, with the first test ending 5,126 cycles after its pulse.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Second pulse before the end
     - ``mbist_done``
   * - 1 to 3 cycles
     - Rises at the end of the first test, falls 1 to 3 cycles later, the
       fewer the earlier the pulse, and rises again 5,126 cycles after the
       second pulse
   * - 4 cycles
     - Rises 5,126 cycles after the second pulse
   * - 5 and 6 cycles
     - Rises at the end of the first test and stays at 1, with no later
       rise, although the sequencer restarted
   * - 7 cycles
     - Rises 5,126 cycles after the second pulse

The run's check accepts a rise one test length after either pulse, as the
extra bench's did, so the case of 5 and 6 cycles passes it. There the
collars' read pipeline still carries the first test's last reads when the
restart clears their flags. The Interface Specification, section 7.2, and
the Integration Notes, section 7.2, state it, and it stays open for a
later revision of the RTL.

5 Not done
==========

No run lowers ``mbist_mode`` in the middle of a test. Some older tasks
of the testbench still read its ``clk_core`` edge counter at the edge
itself (for example the cycle count of the ``mbist`` run), which is the
same kind of race on a testbench variable; both simulators give the same
counts, and they were left as they are. In the sign-off's bench a
failure inside a task prints its verdict and ends the run, but the
calling task can print a line after it; the new runs print nothing after
a failure, and the sign-off fails such a run in any case.
