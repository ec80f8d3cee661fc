===================================
Mutants Left at the Release Bars
===================================

At the release bars only the design's testbench counts. On the gated RTL
of revision 2.0 (frozen at commit c82ffdd) the testbench of release 1.1
caught 25 of the 30 drawn mutants (runs R22, R24), against a bar of 26.
With the runs ``rows`` and ``restart`` added (``runs/testbench_2_0.rst``)
it catches 27 of 30, and 19 of the 20 drawn in control logic against 14
(run R25). On revision 2.1's RTL, with the rewritten ``restart`` run
(``runs/testbench_2_1.rst``), it catches 26 of 30 and 19 of 20 (run R30):
the survivors are R25's and mutant 2, which only release 2.0's restart
fault made visible (section 1). R33 drew the same mutants on the patched
copy of revision 2.1. This record gives the survivors, what the sign-off
command does with them, and the project's own checks that answer them.

1 Survivors
===========

The following table gives the survivors of runs R25 and R30 (numbers as
in their ``mutants/mutants.csv``, the same draw apart from the changed
file). Mutants 2 (``read_last`` of the collar of soft-bit SRAM 4
inverted) and 20 (address bit 8 of soft-bit SRAM 2 inverted at the
macro), survivors at the release bars before, were caught in R25 by the
runs ``restart`` and ``rows``; mutant 20 still is in R30.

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
   * - 14
     - Test enable of ``u_decoder.u_bmu.u_gate_step`` inverted
     - Opens the gate in the functional mode. Caught by the gate
       assertions in every testbench run (section 4), which the mutation
       check leaves out. The command's set-aside analysis for a gate's
       test pin stops undecided.
   * - 2 (R30)
     - ``read_last`` of the collar of soft-bit SRAM 4 inverted
     - Changes no output in the specified use of revision 2.1, proved
       (section 5). The inverted flag sets that collar's done bit early,
       and ``mbist_done``, the AND of all twelve done bits, hides it. A
       drop of ``mbist_mode`` during the last read, outside the specified
       use, shows it. In release 2.0 the restart fault's stale flags made
       it visible, and R25's ``restart`` run caught it.
   * - 30
     - ``u_mbist.active_delay[1]`` inverted
     - Holds the collar gates open when idle and shuts them a cycle early
       after a test. Caught by the gate assertions in 11 of the 12
       testbench runs (section 4). The command's proof stops undecided.
   * - 103 (control)
     - ``u_decoder.u_sched.candidate_bank`` loses its reset
     - Changes no output in the specified use, proved (section 6). The launch
       gate is open in reset, so the register takes ``walk_bank``, held at 0,
       at the first ``clk_core`` edge of every reset, which the synchronizer
       places before the release, and it is read only for a launched
       candidate, whose launch loads it. A reset released in test mode between
       two edges, then an edge with ``scan_en`` at 1, outside every specified
       mode, shows it in the RTL. The command's proof stops undecided.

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

While the release bar was missed, the project listed the item as a fault
of the command (``mutants_at_release`` in ``signoff/pending``, reason
starting with ``tool:``). With 27 of 30 caught by the design's testbench
the mutation check passes, nothing fails under the row, and it is
removed. Mutants 1 and 14 fall in classes that the command's own rules
replace, and mutant 30 would be replaced if its proof showed no output
change.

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

``make mutant-gates`` runs the twelve runs of ``design.json`` on a copy of
the RTL for each patch in ``tests/mutants``, in the project's simulator
(``tools/README.rst``). The unpatched copy must pass every run. The
following table gives the assertion that stopped each run of each patched
copy (commit 8c19b92).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Patch (mutant)
     - Runs stopped
     - Assertion
   * - ``gate_step_test_enable`` (14)
     - 12 of 12
     - ``step_held`` (``ambd_bmu.sv``)
   * - ``collar_drain_bit`` (30)
     - 11 of 12
     - ``collar_gate_idle``, and ``collar_gate_open`` in run ``mbist``
       (``ambd_mbist.sv``); run ``restart`` keeps ``mbist_mode`` at 1
       throughout and passes

``make mutant-gates-fault`` runs a patch that writes the step gate's test
enable as ``scan_en & scan_en``, which changes nothing, and must report it
as not caught. Both targets passed (2 min 40 s and 36 s).

Until commit 96245c8 these runs used Verilator, because the testbench
lowered ``mbist_mode`` in the same time step as a ``clk_core`` edge and
the project's simulator gave the collars' drain register the new value,
failing ``collar_gate_open`` on the unpatched RTL. The testbench now
changes the pin a tenth of a period after the edge.

5 Collar read_last proof
========================

Mutant 2 writes ``check_last <= ~read_last`` in the collar of soft-bit
SRAM 4 alone (``tests/mutants/read_last/read_last_inverted.patch``, the
form that the mutation check's netlist gives it). The record of R30
argued that no output can see it. That argument was incomplete, and the
proofs below settle the question with SymbiYosys on a miter of two copies
of the memory-test controller with its twelve collars, one with the
mutant, sharing every input. The clock gates are modelled as latch gates,
and the reset is low in the first step.

.. list-table::
   :header-rows: 1
   :widths: 26 40 20 14

   * - Target
     - Claim
     - Engine, result
     - Time
   * - ``mutant-read-last``
     - ``done`` and ``fail`` match from a start pulse with ``mbist_mode``
       at 1 until ``mbist_mode`` falls, with ``scan_en`` at 0; the SRAM
       ports always match
     - k-induction (z3), depth 6, PASS
     - 105 s
   * - ``mutant-read-last-fault``
     - The same claim on a copy with collar 4's ``read_done`` inverted
     - PDR, fails at step 7
     - 45 s
   * - ``mutant-read-last-others``
     - With every input free, ``fail``, the SRAM ports and every register
       but collar 4's ``check_last`` and ``done`` match
     - k-induction (z3), depth 4, PASS
     - 38 s
   * - ``mutant-read-last-trace``
     - ``mbist_mode`` low for two cycles during element M5's last read,
       then 1 again with no new pulse, parts ``done``
     - bounded (ABC), trace at step 10249
     - 67 s

The restriction of the first proof is that of the AMBD Interface
Specification, section 7.2: ``mbist_mode`` stays at 1 for the whole test,
and after it falls a new pulse must follow. A monitor register in the
miter arms the comparison of ``done`` and ``fail`` at a start pulse (the
controller's synchronized ``test_start``, which the test access controller
already gates with ``mbist_mode``) and disarms it when ``mbist_mode``
falls. Start, mode, reset and the SRAM read data are otherwise free. The
proof holds through asserted invariants, none assumed: the two copies'
registers are equal outside collar 4's ``check_last`` and ``done``; the
reference's twelve collars hold the same last flags and done bits; the
sequencer's element and phase stay legal; and while armed, the mutant's
``check_last`` is the inverse of the reference's, the last flags are
empty while a test runs except at its first addresses, the reference's
``done`` is 0 while a test runs, and the mutant's collar-4 done bit is set
from element 1 on. So the reference's ``done`` implies the mutant's, and
both outputs match. A bounded run must find ``done`` at 1 in both copies
inside the armed window (step 10249), so the proof is not vacuous. Without
the mode term the induction stops undecided, and on release 2.0's RTL,
whose clear does not cover element M0, the same proof stops undecided too.

The trace outside the specified use is the mechanism of design review
item ER-4: the drop clears the done bits while the last flag is still in
the collars' read pipeline, and the flag sets them again when the mode
returns. Whether a test could catch the mutant in the specified use is
answered by the first proof: none can. The four targets are part of
revision 2.1's own checks (``make own-checks-2-1``) and of CI.

6 Scheduler candidate_bank proof
================================

Mutant 103 takes the reset off ``u_decoder.u_sched.candidate_bank``
(``tests/mutants/candidate_bank/candidate_bank_no_reset.patch``, the form
that the mutation check's netlist gives it). The register stays behind the
launch gate and takes ``walk_bank`` at every edge that the gate passes. It
holds the soft-bit bank of the candidate in flight, which the branch metric
unit reads as ``read_bank`` and the snapshot uses to pick the bank's IDs,
sequence number and unit count. The proofs below use SymbiYosys on a miter
of two copies of the scheduler and the branch metric unit, the only reader
of ``read_bank``, one with the mutant, sharing every input. Each copy takes
its reset from its own core reset synchronizer. The clock gates are
modelled as latch gates, the reset pin is low in the first step, and the
power-up values of the two copies are free and independent.

The following table gives the four targets.

.. list-table::
   :header-rows: 1
   :widths: 26 40 20 14

   * - Target
     - Claim
     - Engine, result
     - Time
   * - ``mutant-candidate-bank``
     - With ``test_mode`` and ``scan_en`` at 0, every output of the pair
       matches in every step, and ``read_bank`` matches while the
       synchronized reset is high
     - k-induction (yices), depth 4, PASS
     - 38 s
   * - ``mutant-candidate-bank-fault``
     - The same outputs on a copy whose ``candidate_bank`` follows
       ``walk_bank`` on the free clock
     - PDR, fails at step 10 or 12
     - 19 s
   * - ``mutant-candidate-bank-others``
     - The same claim with ``scan_en`` free, then every output of the pair
       with ``test_mode`` free and ``scan_en`` at 0
     - k-induction (yices), depth 4, PASS twice
     - 62 s
   * - ``mutant-candidate-bank-trace``
     - With both free, a reset released in test mode between two edges
       after a bank-1 candidate, then an edge with ``scan_en`` at 1,
       parts ``id_value``
     - bounded (yices), trace at step 7
     - 5 s

The outputs of the pair are all that the rest of the block reads from the
scheduler and the branch metric unit, so when they match, no output of the
block can differ. The specified use is that of the AMBD Interface
Specification, sections 2.2 and 7.1: the core reset passes the
synchronizer, because ``test_mode`` is 0 outside scan test, and
``scan_en`` is 0. The proof assumes nothing more. The clock, the reset pin
and every data input are free in every step, so the claim also covers a
clock that stops during a reset and a reset pin that falls and rises
between two edges.

The proof holds through asserted invariants, none assumed. The two copies'
registers other than ``candidate_bank``, their synchronizers and, once the
clock has been low, their gate latches are equal. The two
``candidate_bank`` registers match while ``front_active`` is 1, because
every reader of the register waits for ``front_active``, which rises only
at a launch edge, and that edge loads the register in both copies. They
also match while the synchronizer's first flop is 1. That flop rises at an
edge at which the synchronized reset is still low, the launch gate is open
in reset and ``walk_bank`` is held at 0, so the mutant's register is 0
again before the domain leaves reset. The synchronizer releases the domain
only at the second edge after the pin rises, so every reset that the
scheduler sees contains such an edge, whether or not the clock ran while
the pin was low. Only ``read_bank`` differs, from the start of a reset to
its first edge, and nothing reads it then. A bounded run must find a reset
that parts the two registers after a bank-1 candidate has been launched,
followed by a soft-bit read (step 17), so the proof covers states in which
the mutant's register differs.

Each of the two conditions can be dropped alone. With ``scan_en`` free the
register still rejoins at the first edge of every reset. With
``test_mode`` free a reset can end without an edge in it, and the mutant
then keeps a stale bank after the release, but with ``scan_en`` at 0 the
snapshot and read gates stay shut until the next launch, which loads the
register first. The reason given in section 1 holds, and with ``scan_en``
at 0 its second half alone is enough. With both conditions dropped, the
open gates take the stale bank. The trace releases
the reset in test mode between two edges after a bank-1 candidate, and the
next edge, with ``scan_en`` at 1, loads ``id_value`` from bank 1 in the
mutant and from bank 0 in the reference (``sbuf_rd_bank`` also parts, with
``sbuf_rd_en`` at 0). That sequence lies outside every specified mode. The
tester holds both resets at 1 in test mode (AMBD Design Specification,
section 8.2), and in the netlist ``scan_en`` at 1 selects the flops' scan
inputs.

The fault target moves ``candidate_bank`` onto the free clock beside
``walk_bank`` (``candidate_bank_free_clock.patch``). The last candidate of
a subframe toggles ``walk_bank`` at its launch, so its later reads go to
the other bank, and PDR finds the outputs parting (at step 10 and at step
12 in two runs, ``sbuf_rd_bank`` in the first). The
invariants are left out of that run, since any other copy breaks them
first. With them, the k-induction stops undecided on the fault. The four
targets are part of the own checks of revision 2.1 and of the grade.

7 Not done
==========

The command's own proofs were not run with a longer limit, and no
replacement mutants were drawn. The limits seen in R22 and R23 (20 s and
17 s of CPU whatever ``patience`` says) stand as an observation; they no
longer decide the release, since the bar is met without the three.
The candidate_bank proof runs on the RTL with a patch that gives the
mutation, which was compared with the mutation check's netlist by reading
only. That no output of the block parts when the pair's outputs match rests
on reading the decoder's RTL, not on a proof of the whole block.
