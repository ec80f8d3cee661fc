===================================
Mutants Left at the Release Bars
===================================

At the release bars only the locked testbench counts, and on the gated RTL
of revision 2.0 (frozen at commit c82ffdd) it catches 25 of the 30 drawn
mutants, against a bar of 26. This record gives the five survivors, what
the sign-off command does with them, and the project's own checks that
stand in for the three that its analysis leaves undecided.

1 Survivors
===========

The following table gives the survivors of the release run R22 (numbers
as in its ``mutants/mutants.csv``).

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Outcome
   * - 1
     - ``u_ingest.skid_count[1]`` stuck at 0
     - Changes no output: the bit never rises (section 3). The command's
       proof stops undecided.
   * - 2
     - ``u_mbist.g_sbuf[4].u_collar.read_last`` inverted
     - Caught by the extra bench (run ``restart``), which does not count
       at a release
   * - 14
     - Test enable of ``u_decoder.u_bmu.u_gate_step`` inverted
     - Opens the gate in the functional mode. Caught by the gate
       assertions in every locked testbench run (section 4). The
       command's set-aside analysis for a gate's test pin stops
       undecided.
   * - 20
     - ``u_softbuf.u_sram2`` address bit 8 inverted at the macro
     - Caught by the extra bench (run ``rows``), which does not count at
       a release
   * - 30
     - ``u_mbist.active_delay[1]`` inverted
     - Holds the collar gates open when idle and shuts them a cycle early
       after a test. Caught by the gate assertions in every locked
       testbench run (section 4). The command's proof stops undecided.

2 The command's analysis
========================

The command replaces a mutant that a proof shows to change no output, and
sets aside one that shows only when a clock gate's test pin rises while
``[[inserted]]`` holds that input at 0, as ``scan_en`` is held here. Its
help says that a mutant still undecided after about a minute is a
survivor, and that ``patience`` multiplies every tool's time-out. In R22
(``patience = 3``) every proof ran under a CPU limit of 20 s and every
set-aside analysis under 17 s. Run R23 repeated the mutation check alone
(``--only mutants``) with ``patience = 10`` in a copy of the configuration
that was not committed. The limits stayed at 20 s and 17 s, and the same
three mutants stayed undecided::

    PASS  mutants      2 of 2 items passed, 208 s
        note: all: 83.3% by the design's own bench alone, which is what binds at a release
        note: survivor 1 (all): rtl/ambd_ingest.sv:171: u_ingest.skid_count[1] stuck at 0
        note: survivor 14 (all): ... test_enable inverted at pin SCE of u_decoder.u_bmu.u_gate_step.u_cell
        note: survivor 30 (all): rtl/ambd_mbist.sv:179: u_mbist.active_delay[1] inverted

The project therefore lists the item as a fault of the command
(``mutants_at_release`` in ``signoff/pending``, reason starting with
``tool:``). Mutants 1 and 14 fall in classes that the command's own rules
replace, and mutant 30 would be replaced if its proof showed no output
change. Replacements are drawn afresh, so whether the bar would then be
met is not known. The extra bench does not count at a release, and the
locked testbench cannot change, so mutants 2 and 20 stay survivors there
in any case.

3 Skid buffer proof
===================

``make mutant-skid`` proves with SymbiYosys (PDR) that ingest's skid count
never reaches 2, with every input of ingest free, the clock and the
asynchronous reset included, so that ``skid_count[1]`` stuck at 0 changes
nothing. The clock gates are modelled as latch gates
(``tests/mutants/clock_gate_model.sv``). The RTL's own assertions are
left out, since the formal front end takes none of their forms. A bounded
run of the same model must find the first beat in the buffer (step 10),
so the proof is not vacuous, and ``make mutant-skid-fault`` applies a
patch in which ``sb_ready`` no longer waits for an empty buffer: the
proof then fails at step 20.

4 Gate assertion runs
=====================

``make mutant-gates`` builds the locked testbench with a copy of the RTL
for each patch in ``tests/mutants`` and runs the ten runs of
``design.json``. The unpatched copy must pass every run. The following
table gives the assertion that stopped each run of each patched copy.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Patch (mutant)
     - Runs stopped
     - Assertion
   * - ``gate_step_test_enable`` (14)
     - 10 of 10
     - ``step_held`` (``ambd_bmu.sv``)
   * - ``collar_drain_bit`` (30)
     - 10 of 10
     - ``collar_gate_idle``, and ``collar_gate_open`` in run ``mbist``
       (``ambd_mbist.sv``)

``make mutant-gates-fault`` runs a patch that writes the step gate's test
enable as ``scan_en & scan_en``, which changes nothing, and must report it
as not caught. Both targets passed with the scripts of commit 3624630
(``make own-checks`` on the R19 layout).

The runs use Verilator, as the sign-off's bench does, and not the
project's simulator (``tools/README.rst``). In the project's simulator
the locked testbench's ``mbist`` run fails ``collar_gate_open`` on the
unpatched RTL. The testbench lowers ``mbist_mode`` in the same time step
as a ``clk_core`` edge, the assertion samples the old value, and that
simulator gives the drain register the new one, so the gates shut a cycle
before the assertion expects. A scratch copy of the testbench that lowers
the pin 1 ns after the edge passes there, and Verilator gives the
register the old value too. The pin is static in use (AMBD Integration
Notes, section 6), but the race stays in the locked testbench and is
listed as a weakness.

5 Not done
==========

The command's own proofs were not run with a longer limit, and no
replacement mutants were drawn. Mutants 2 and 20 have no stand-in at a
release beyond the extra bench.
