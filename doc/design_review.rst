==================
AMBD Design Review
==================

The plan was reviewed by working concrete cases through it, and the
following table gives each fault found, with its failing case, its
severity, the fix taken into the AMBD Design Specification or the reason
for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A clean size-2 IE at full scale. The unsaturated sum of two units
       reaches 62 an LLR, the metric spread about 700 and a compare
       difference about 900, above the 512 that the 10-bit modulo compare
       can resolve, so every such block decodes wrong. Random LLRs stay far
       below this and do not show it.
     - Serious
     - The size-2 sum is saturated to 6 bits, the branch metric is
       one-sided (at most 96 a step), and the bound is derived in the
       AMBD Design Specification, section 5.
     - Metric-bound assertion in the ACS array in every run, bench run
       hits with clean full-scale IEs of both sizes
   * - DR-2
     - Back-to-back subframes. Ingest streams for 3,072 cycles and then
       waits 9,216, so power averaged over the run counts its SRAM writes at
       a quarter. A grid that just meets 1.6% at that average is near 2% at
       the real virus, with the deficit in the west block.
     - Serious
     - Power and drop are taken over the window in which ingest streams
       while the decoder reads the other bank, printed by the workload run
       and named in the locked limits.
     - Sign-off power and ir checks on the locked window,
       ``runs/power.rst``
   * - DR-3
     - A size-2 candidate reads row 0 of both units from the same
       single-port SRAMs, which costs one cycle. 64 x 128 + 32 x 129 =
       12,320 cycles, above the 12,300 limit.
     - Serious
     - A two-row prefetch buffer is filled during best-4, so each slot is
       128 cycles at both sizes. Latency grows to about 210 cycles.
     - Bench run workload (``subframe_cycles``, locked goal 12,300)
   * - DR-4
     - The FIFO SRAMs stand at R90 and R270, so their Metal4 supply stripes
       run parallel to the Metal5 straps and are never reached.
     - Serious
     - The standing macros get a TopMetal1 macro grid at a pitch under
       45 um, dropped to Metal4 through stacked vias.
     - CI unconnected-supply check after the floorplan, sign-off macros
       and grid checks
   * - DR-5
     - A scan pattern that shifts a 0 into the last stage of a reset
       synchronizer resets its domain during shift, so the chain flush
       fails.
     - Serious
     - With ``test_mode`` at 1 the synchronizer passes the reset pin
       through, held inactive by the tester. Test modes get their own
       crossing entry.
     - Scan shift simulation through every chain, sign-off crossings
       check in every mode
   * - DR-6
     - A subframe shorter than N decodes stale units left in the bank, a
       65th unit wraps onto unit 0, and at 1 or 63 units a size-2
       candidate reaches past the region.
     - Serious
     - The walk covers U units, beats past 64 units are dropped and
       counted, size 2 sits only at even k with k + 1 < U, and U = 0 posts
       only the end-of-subframe record.
     - Bench run regions
   * - DR-7
     - The last candidate of subframe n reaches its mask match 63 to 67
       cycles into subframe n + 1, so a configuration switched at a
       subframe start applies the new IDs to it. An APB reset between
       subframes does the same.
     - Serious
     - The geometry and ID table are copied into a set kept with the bank
       at ``sb_first``, and each candidate carries its set to the mask
       match.
     - Bench run config
   * - DR-8
     - Four SRAM rows (765 um), two 130 um channels and a 290 um band need
       1,315.4 um against a core of 1,315.1 um, with no room for halos.
     - Minor
     - Channel and band heights are derived from the frozen core height,
       and the halos are taken from the channels and the band.
     - CI floorplan check
   * - DR-9
     - The de-rate-matching order of the AMBD Interface Specification,
       section 3.4, was not taken from the 802.16m standard. An IE from a
       real base station would land at the wrong trellis positions, while
       the model and the testbench share the same table and pass.
     - Serious
     - Open. Any transmit order is a generated table, and the lane
       assignment exists for every order, so adopting the standard's order
       regenerates ``rtl/ambd_derate_pkg.sv`` and the model without a
       change to ingest. The order has not been checked against the
       standard's text, which is not at hand.
     - Nothing yet
   * - DR-10
     - A subframe waiting in the input buffer for a free bank took
       configuration written after it had been accepted.
     - Serious
     - The snapshot is taken at the port, at the edge that accepts the
       opening ``sb_first``.
     - Bench run config (snapshot at acceptance)
   * - DR-11
     - After a core reset alone, the core's copy of the configuration was
       undefined or at defaults while the APB registers kept their values.
     - Serious
     - After a core reset the core requests the whole set and holds
       ``sb_ready`` at 0 until it has arrived.
     - Bench run reset_core (``sb_first`` offered in the first cycle after
       the reset)
   * - DR-12
     - An APB reset during a configuration capture could leave the core
       with a mixture of old, cleared and metastable bits.
     - Serious
     - The set travels from a holding register without reset that changes
       only while no transfer is in flight, and only the request and
       acknowledge are reset. Status travels the same way.
     - Bench run reset_cross (a reset in each cycle of a transfer)

Low-power revision
==================

The clock-gating, reset-tree and spare-cell plan of the low-power revision
was reviewed in the same way, from the AMBD Design Specification and the
plan alone, before its RTL was merged. The following table gives each
fault found, with its fix in the AMBD Design Specification and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The APB reset was to get a tree only above 8 levels, so a depth of 8
       would stand against the limit of 7, and the depth was read before the
       later repairs.
     - Serious
     - Both resets always get a designed tree, and the depth of both is read
       on the routed layout.
     - ``make reset-tree`` on the final layout, failing above 7 levels
   * - GR-2
     - The periphery plan hung every gate off the clock root and the capture
       gates off their SRAM's leaf net, which cannot both hold. At the root,
       the SRAM read paths would lose their common clock path.
     - Moderate
     - The capture and collar gates are the stated exception. After the tree
       they join their SRAM's own branch, at the ancestor net that balances
       their registers against the free ones, where such a net is within
       the fanout and drive limits; where none is, the SRAM's clock pins
       join the gate's net or one above it (section 8.4.3). In run R19 all
       24 such gates (the survivor's two included) meet their SRAM's
       functional and memory-test clock within three levels above the
       SRAM's net, 8 of them on the SRAM's own net. In R17 13 did. Soft-bit
       SRAMs 3 to 5 share less clock path with their capture registers than
       in R17 (common-path credit 0.071 against 0.116 ns at the slow
       corner), with +0.97 ns or more of setup on their read paths.
     - ``make sram-branch`` on the final layout, which fails above three
       levels; gate balancing log of the tree stage; timing record
       sections 4 and 5
   * - GR-3
     - A capture gate drives 32 or 64 flops through at least one buffer
       level, so on the SRAM's leaf net its registers would be clocked about
       0.5 ns late, and the paths that leave them would lose that much setup.
     - Moderate
     - The capture branches are balanced like the others (section 8.4.3),
       so no path sees the offset of a leaf-level gate.
     - Timing record section 4 (each gated branch against the free
       registers), routed setup and hold
   * - GR-4
     - The removal budget of the reset tree left out the later clocks of
       flops behind leaf-level gates, and a failing removal check could not
       be repaired on dont-touch nets.
     - Moderate
     - The capture branches are balanced (GR-3), and the removal slack of
       every reset pin, gated flops included, is read on the routed layout.
     - ``make reset-tree`` (fails on negative recovery or removal slack),
       sign-off slack check
   * - GR-5
     - The plan's table of reset buffers did not add up for about 4,500 pins
       at a fanout of 8.
     - Minor
     - The table gives the built tree: 642 buffers in 5 levels for the core
       reset.
     - The tree builder's log and ``make reset-tree``
   * - GR-6
     - The bypass multiplexer would drive about 2 mm of wire to the first
       level of the tree, outside the plan's sizing.
     - Moderate
     - A strong buffer beside the multiplexer drives the top level.
     - Sign-off electrical check (slew, capacitance, fanout)
   * - GR-7
     - The tree root, found by following the synchronizer's Q net, could be
       the scan input that the same net feeds, and the multiplexer's own
       output could be taken as a sink.
     - Moderate
     - The builder takes the one logic-cell load of the second stage, stops
       unless its select traces to ``test_mode``, and takes only ``RESET_B``
       pins as sinks. Clock-gate enables on the reset are kept apart with
       their polarity.
     - The builder's checks in every layout run
   * - GR-8
     - Without hold multiplexers, the core copy of the configuration and the
       APB copy of the status take data straight from the other clock's
       registers, qualified only at a clock gate's enable.
     - Moderate
     - None needed. The crossing check accepts a clock gate whose enable
       follows from a listed synchronizer as the qualifier of held data.
     - Sign-off crossings check (qualified crossings of 143 and 48 bits),
       which fails when the core copy's gate is tied open
   * - GR-9
     - The end-of-subframe record of an empty subframe could take its fields
       from a snapshot that its gate never loads.
     - Moderate
     - The record of an empty subframe takes ``bank_seq`` of the walked bank
       and zero counts, not the snapshot (section 8.4.1).
     - Locked testbench runs with empty subframes, record gate assertions
   * - GR-10
     - If a late strobe were decoded from the slot counter, which stops at
       cycle 121 while waiting, the last records before an idle period would
       be lost.
     - Moderate
     - Every strobe after cycle 121 comes from the back-end chain (section
       8.4.1).
     - Record gate assertions in every run, runs that end in idle
   * - GR-11
     - Back to back, the slot, step and ACS gates are open in nearly every
       cycle and save little, and the plan gave no idle figure.
     - Minor
     - The open share of each gate is tabled (section 8.4), and idle power is
       measured before and after the revision.
     - ``make power-idle`` on the final layouts of R10 and of the revision
   * - GR-12
     - The clocked spare flops toggle and do nothing, and sit outside the
       chains with constant inputs.
     - Minor
     - Their clock power is counted (0.09 mW in the power-virus window), and
       the sign-off checks run with the bank present.
     - Sign-off structure, timing and scan-chain checks
   * - GR-13
     - The cycle numbers of the start decision differ between sections 6.1,
       6.4 and 6.5 of the specification.
     - Minor
     - Sections 6.2 to 6.6 now give the cycles of the RTL: start decision
       at cycle -6 (122 of the previous slot), first read at cycle -4, hit
       record at 190, end-of-subframe record at 191, mask match at 187. The
       assertions are written from load conditions, so they never depended
       on the figures.
     - Locked testbench runs hits and workload (latency 194, 12,288 cycles
       a subframe), traced cycle by cycle in a scratch simulation
   * - GR-14
     - The collar gates' drain and closing are exercised only if the mbist
       run lowers the mode, and the decoder's gates were said to stay closed
       in that mode.
     - Minor
     - The locked mbist run lowers the mode, and the drain of two cycles was
       measured. The claim about the decoder's gates was dropped.
     - Locked bench run mbist with the collar gate assertions

Revision 2.1
============

The memory test's restart fix and the plan of its metal-only ECO were
reviewed by working concrete cases through the RTL, the routed netlists
and the layout: a second pulse at every offset of a test in simulation,
clean and with faults that stay or that only the first test sees; a
port-level model of the AMBD Interface Specification, section 7.2, run
against random pulses, drops of ``mbist_mode`` and core resets; and proofs
that the next-state logic of each changed register in the base, ECO and
resynthesized netlists equals its RTL. The review ran alongside the first
two ECO layout runs (R28 and R29), not ahead of them, and none of its
findings changed the layout. The following table gives each finding, with
its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - In release 2.0 a restart in the cycle of a failing read of the
       aborted test, or the cycle after it, let that read set ``fail``
       after the clear. With a stuck 1 at word 255 of FIFO SRAM 1 present
       only in the first test, a clean restarted test reported a failure
       for pulses 1,023, 1,024, 3,073, 3,074, 4,864 and 4,865 cycles after
       the first.
     - Moderate
     - The clear through element M0 covers it, as it covers the last-read
       flag. The AMBD Design Specification, section 11.2, states it.
     - Bench run restart, case of a fault that only the first test sees;
       the review's sweep of every offset
   * - ER-2
     - Release 2.0's restart run swept only 2 to 8 cycles before the end
       and accepted ``mbist_done`` after either pulse, so neither half of
       the fix had a test.
     - Moderate
     - The restart run demands the exact rise after each second pulse, and
       the exact fall and second rise after the last two cycles.
     - Bench run restart, which fails on release 2.0's RTL and on each
       half of the fix removed (``runs/testbench_2_1.rst``)
   * - ER-3
     - For a second pulse 1,537 or 4,607 cycles after the first (start of
       M2, end of M4), the sequencer still makes the aborted test's read at
       address 0 in the cycle of the pulse, so the restarted test's first
       write, 0 at address 0, is also the write that the aborted element is
       due to make there. The design is right.
     - Minor
     - None in the design. The SRAM models' March C- check keeps both
       readings of that write until the next access: a read 1 at address 1
       (M2) or a read 0 at address 0 (M5) continues the aborted test, and a
       write of 0 at address 1 the restarted one. Any other access fails.
     - Not covered by a committed run, since the locked restart run keeps
       its pulses off these two offsets
   * - ER-4
     - With ``mbist_mode`` low for one or two cycles starting three or four
       cycles before ``mbist_done`` would rise, and back at 1 without a new
       pulse, ``mbist_done`` rises at the normal end, and ``mbist_fail``
       then holds only the one or two reads compared after the clear, which
       empties the collars' done and fail flags but not their read
       pipeline. Every release behaves so.
     - Minor
     - ``mbist_mode`` is a static test pin. The AMBD Interface
       Specification, section 7.2: "``mbist_mode`` must stay at 1 for the
       whole test. If it falls during a test, ``mbist_done`` and
       ``mbist_fail`` are undefined until a core reset."
     - Not covered by the bench, as it lies outside the specified use
   * - ER-5
     - Removing metal fill beside the new wires lowers the local metal
       density, which sign-off does not check.
     - Minor
     - The kit's density rules were run on release 2.0's and revision
       2.1's GDS (``runs/eco_2_1.rst``, section 7).
     - The density run of R29
   * - ER-6
     - The spare AOI, a ``sg13g2_a21oi_1``, now drives the collars' clear
       net, about 53 fF with 209 um of wire.
     - Minor
     - None needed. Its transition and delay are far inside the limits,
       and the paths through the spares have +3.33 ns of setup and
       +0.44 ns of hold at the corners that bind them.
     - Routed timing of the spare paths, sign-off electrical and slack
       checks
   * - ER-7
     - A pulse that rises close to a clock edge may be taken one edge
       later, so the boundary between a restart and a short ``mbist_done``
       pulse is uncertain by one cycle.
     - Minor
     - The AMBD Interface Specification, section 7.2, says so.
     - Not covered, since the bench changes test pins away from the edges
   * - ER-8
     - Capture responses of the 26 changed registers differ from release
       2.0's, so scan patterns made on release 2.0's netlist would
       mismatch.
     - Minor
     - The AMBD Integration Notes, section 7.2, ask for patterns to be
       generated again. Scan shift is unchanged.
     - Sign-off equivalence with ``scan_en`` at 0, ``make check-scan`` on
       the ECO netlist

125 MHz grade
=============

The plan of the 125 MHz grade (AMBD Design Specification, section 14) was
reviewed against the requirements and the grade's limits before its
layout was judged. The review recomputed the port budgets, the SRAM
clock-to-output and setup times from the Liberty views, the crossing
bound, the subframe time and the scaling of power and drop, and found
them right. It then worked the clocking change through the tree's steps
and the sign-off configuration. The following table gives each finding,
with its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The plan stated leads as late launch against early capture, while
       the tree's steps aim at mean arrivals. On that basis SRAMs 0, 1 and
       3 of R35 already lead by about 0.5 ns and keep only +0.28 ns at
       8.00 ns, so a target of 0.5 ns would give them nothing, not the
       +0.6 ns claimed.
     - Medium
     - Every lead is stated as a difference of mean arrivals, the
       budgets were recomputed on it, and the aim was raised to 0.7 ns.
     - ``make timing-classes`` on each grade layout (runs R36 to R46)
   * - GR-2
     - Nothing made sure that the lead is reached. The climb of step 3
       stops silently at a full net or a weak driver, and steps 4 and 5
       then move the capture gates and can undo it (R17 left soft-bit
       SRAM 5 at +0.591 ns at 8.70 ns, -0.109 ns at 8.00 ns).
     - High
     - The lead is set in a step of its own after step 5, which logs each
       SRAM's lead and counts those short of the aim. Step 6 changes no
       buffer above an SRAM clock pin. The read paths' setup is held to
       sign-off's bar, not to the aim.
     - Flow log of each grade layout, ``make timing-classes``, sign-off
       slack check
   * - GR-3
     - In the memory-test mode the read data is launched by the test
       clock pin, but the Liberty view times it from the functional pin.
       Step 3 moves pins by net, so the test pin can stay later than the
       functional one, and sign-off then passes a read that is slower in
       silicon. In R36 the test pin of survivor SRAM 0 is 0.098 ns apart
       from its functional pin.
     - High
     - The new step joins every SRAM's clock pins onto its functional
       pin's net before any climb.
     - ``make timing-classes`` reports the spread between each SRAM's
       clock pins (none from R38 on)
   * - GR-4
     - The climb applied to all twelve SRAMs, had no height limit, and
       could rebuild the trunk connections that section 8.4.3 rejected
       (setup -0.49 ns, drop hot spots, clock spread 0.160 ns). The
       survivor and FIFO SRAMs need no lead.
     - Medium
     - The climb is limited to the soft-bit SRAMs and to three nets. It
       may overshoot the aim by one net, which the inputs' spare of
       over 1 ns pays for.
     - Sign-off ir, clocks and goals checks of the grade
   * - GR-5
     - The grade's configuration left out revision 2.0's goals that do
       not depend on the period (hold of 0.08 ns in every mode, clock
       spread of 0.15 ns, power of 60 mW, cell area), which the
       clocking change and the lower setup floor of step 6 put at risk.
       A layout with a spread of 0.16 ns would still pass.
     - Medium
     - The goals are carried into ``signoff/ambd_125.toml``. Revision
       2.0's setup margin of 0.50 ns is left out with its reason in
       release 3.0 and restored in release 3.1 (TR-4).
     - Sign-off goals check of the grade. In R47 hold, power and cell
       area meet theirs, and the clock spread (0.173 ns) is open in
       ``signoff/pending``

125 MHz grade, SRAM clock trunk
===============================

The clock tree of release 3.1 (AMBD Design Specification, section 14.3)
was reviewed against the requirements, the grade's limits and goals, and
the flow scripts that build it, on the layouts of runs R49 and R50. The
review found the trunk intact after routing, no SRAM on a port path, hold
at every SRAM input of +0.184 ns or more at the fast corner, trunk slews
of 0.197 ns at most and no antenna fault. The following table gives each
finding, with its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - The grade's own checks still ran ``sram-branch``, which wants each
       capture gate to meet its SRAM's clock within three levels. On the
       trunk a gate and its SRAM share only the port net, so 0 of 24
       gates pass on R50 (levels 5 to 7), and ``make signoff`` and ``make
       release`` would fail.
     - High
     - The grade runs ``sram-trunk`` in its place, with a fault target.
       It fails where an SRAM's clock pins are not all on its own leaf,
       where a trunk net clocks anything else, or where a lead falls under
       its bound. Section 14.3 limits the three-level rule to releases 2.0
       and 2.1.
     - ``make sram-trunk`` and ``sram-trunk-fault``, by hand on R50 and
       in ``make own-checks-125`` of the release run R59
   * - TR-2
     - The spread rests on the soft-bit reads staying above the routed
       stage's setup floor of 0.60 ns, since the stage cannot move a
       capture branch earlier past it. In R49 soft-bit SRAM 3's collar
       registers came latest with a read of +0.553 ns, and the spread
       stayed at 0.155 ns. R50's worst read is +0.624 ns, 24 ps over the
       floor, and the leads move by up to 0.05 ns between the tree stage
       and routing.
     - Medium
     - The soft-bit aim is 0.8 to 0.9 ns (R50 on). Section 14.3 states
       the dependence and the margin of each layout. The leads are not set
       again on extracted wires, and the trunk stays outside the routed
       stage; that is left open as a weakness.
     - ``make timing-classes`` (worst read and spread of each layout),
       sign-off goals ``setup_slack_*`` and ``clock_skew_ns`` (R58,
       R59)
   * - TR-3
     - Soft-bit SRAMs 4 to 7 cannot reach the 0.8 ns aim: the trunk to
       them is 2.4 mm long, and they reach 0.70 to 0.78 ns routed. Every
       layout logs four SRAMs short, so the count no longer tells a broken
       layout from a normal one.
     - Low
     - Section 14.3 gives that group an aim of at least 0.70 ns with its
       read slack, and ``sram-trunk`` bounds every soft-bit lead at
       0.65 ns.
     - Flow log of the tree stage, ``make sram-trunk`` (R57, R59)
   * - TR-4
     - Section 14.3 numbered the steps of section 8.4.3 wrongly (step 5
       for the balancing of gated branches, which is step 4), the script's
       comment used a third numbering, and section 14 and GR-5 still said
       that the setup margin of 0.50 ns was left out while the goals now
       hold it.
     - Low
     - Step numbers and the comment corrected, section 14 lists the
       setup margin among the grade's goals, and GR-5 is superseded for
       release 3.1 by ``signoff/ambd_125.toml``.
     - Read in the committed text
