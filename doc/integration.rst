=======================
AMBD Integration Notes
=======================

1 Design
========

AMBD is the 802.16m assignment A-MAP blind decoder of the WiMAX 2 terminal
modem. It takes the demapper's soft bits for each subframe's A-MAP region,
decodes every candidate position and posts the assignment IEs addressed to
this terminal to the MAC processor. The block is one hardened level,
``ambd``, in IHP SG13G2, with 12 SRAM macros inside. Its behaviour at the
ports and registers is given in the AMBD Interface Specification, and its
construction in the AMBD Design Specification. These notes give what the
chip team needs to place it, feed it and time it. They describe revision
2.1, whose views ``make handoff-all`` writes from its sign-off run
(``signoff/ambd_2_1.toml``, run R34). The 125 MHz grade, revision 2.1
built for a core period of 8.00 ns, is given in section 10 by what differs
from revision 2.1.
Revision 2.1 is release 2.0's layout with a metal-only change (section 2),
so every figure of release 2.0 holds for it unless given otherwise; the
outline, pins and supply taps are those of release 1.1, and where a figure
of release 1.1 differs it is given beside it.

The core is a 1.6:1 rectangle, long side east to west. The outline was
frozen at RTL freeze: the die is 2,142.24 x 1,364.58 um and the core
2,123.04 x 1,326.78 um (AMBD Design Specification, section 9.1), as the LEF
abstract gives them.

2 Views
=======

The following table lists the views handed over. ``make handoff-all``
writes revision 2.1's into ``build/handoff`` from its layout
(``build/revision_2_1/final``) and its last whole sign-off run
(``build/signoff/ambd_2_1``), with a README that lists each file.
``make handoff-all-125`` writes the 125 MHz grade's into
``build/handoff_125`` (section 10).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Final layout of ``ambd``, SRAM macros merged
   * - LEF abstract
     - Outline, pins with their layers, the ten supply taps on TopMetal2,
       and obstructions on every layer that the block uses
   * - Liberty
     - Timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C)
       and fast (1.32 V, -40 C) corners. The kit has the SRAMs' fast view
       at -55 C, and the fast model uses it
   * - Netlist
     - Final Verilog netlist with scan stitched
   * - SPEF
     - Extracted parasitics of the final layout
   * - SDC
     - One self-contained file for each mode and corner
       (``ambd_func_slow.sdc`` and so on). Port delays are given against the
       plain clock, with the block's measured mean clock arrival added to
       input delays and taken from output delays, so that the budgets count
       from the mean arrival at the registers as in the block's sign-off.
       The project's own files are ``constraints/ambd_func.sdc``,
       ``constraints/ambd_shift.sdc`` and ``constraints/ambd_mbist.sdc``
   * - IR-drop map
     - Static drop of VDD and VSS at the power-virus power, with the taps
       as sources

The GDS holds the flow's metal fill on Metal1 to TopMetal2, but no Activ
or GatPoly fill. The kit's density rules fail on the block (runs R17 and
R29): global Activ and Metal1 to Metal4 density under 35%, and Metal2 to
Metal4 coverage under 25% in several 800 x 800 um windows. The chip's fill
must bring the block's area to those densities, and fill that the chip
adds inside the block's outline adds capacitance that the block's sign-off
did not see.

Revision 2.1 changes eight masks against release 2.0: Metal2, Metal3,
Metal4, Metal5, Via1, Via2, Via3 and Via4. Every base layer, Metal1,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 2.0's. The metal-only
ECO reroutes eight nets and removes 63 fill shapes on Metal2 to Metal5
beside the new wires, which moves no layer's global density by more than
0.01 points (``runs/eco_2_1.rst``, sections 5 and 6).

3 Pins
======

The pins sit on three edges, grouped by interface and in bit order
(AMBD Design Specification, section 9.5):

* The soft-bit port ``sb_*`` is on the west edge, in the band between the
  two soft-bit channels. The demapper should sit west of the block.
* The result port ``res_*`` is on the east edge, north of the result FIFO.
* The APB port ``apb_*``, the test ports, both clocks and both resets are
  on the north edge, in its east part.

The south edge carries only supply taps. Signals inside the block use
Metal1 to Metal5, and its grid uses Metal5, TopMetal1 and TopMetal2, so no
chip-level wire or strap may cross the block.

4 Power
=======

VDD and VSS each enter at five taps on TopMetal2, three on the north edge
and two on the south edge. The chip grid must connect to all ten, at the
positions that the LEF abstract gives. The taps are the sources of the
block's IR-drop analysis, and the block has no other supply connection.
Inside, TopMetal2 straps run east to west and TopMetal1 straps north to
south, every rail meets each TopMetal1 strap of its net in a stack of eight
cuts a layer, and Metal5 straps with their own rail stacks lie over the
ACS array, the traceback and the configuration crossing, on rails that end
at an SRAM halo, and on every rail within 120 um of each tap (AMBD Design
Specification, section 10).

The block's limit is a static drop of 2% of the supply on each rail at
1.25 times the power-virus power, which it holds as 1.6% at the power-virus
power itself. That drop is counted from the taps, taken as ideal sources.
The following table gives the drop measured inside the block (sign-off run
R19 of revision 2.0, ``runs/signoff_r19.rst``; release 1.1, run R10: VDD
4.41 mV and VSS 4.59 mV) and the share of the 2% that it uses.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Virus power
     - 1.25 times
     - Share of the 2%
     - Left for the chip grid
   * - VDD
     - 2.98 mV (0.25%)
     - 3.73 mV (0.31%)
     - 16%
     - 20.3 mV (1.69%)
   * - VSS
     - 3.11 mV (0.26%)
     - 3.89 mV (0.32%)
     - 16%
     - 20.1 mV (1.68%)

The drops of the chip grid from its bumps to the taps and of the block add,
so the chip's budget must leave the block its share, and the chip grid
should be checked at the block's power-virus current: 38.7 mW in the
window of revision 2.0, 32.2 mA at 1.2 V (release 1.1: 60.0 mW, 50.0 mA).
The drop map and the per-pin voltages are hand-off views.

The following picture is the static drop map of sign-off run R30 in the
power-virus window, with VDD on the left, VSS on the right and red at the
1.6% limit.

.. image:: img/ir_map_r30.png
   :width: 600

For the chip's power budget, the block draws 2.57 mW when idle between
subframes (both clocks running, configuration loaded, no soft bits, typical
corner) and 38.7 mW in the power-virus window. Averaged over a 0.617 ms
subframe with the decoder busy for 12,288 of its 70,955 core cycles, it
draws about 8.8 mW, an estimate that the power-virus window overstates
(AMBD Design Specification, section 10.5). Release 1.1 drew 33.5 mW idle.

The block holds 6,709 ``sg13g2_decap_8`` and 2,378 ``sg13g2_decap_4``
in revision 2.0, placed in its hot regions and beside its clock buffers. Its
dynamic drop was not analysed, and the chip team should not count on the
decaps for more than local decoupling.

5 Clocks and resets
===================

``clk_core`` runs at 115 MHz (8.70 ns) and ``clk_apb`` at 50 MHz
(20.0 ns). The two clocks are asynchronous and need no phase relation, and
the block synchronizes every crossing between them. Both must run at
25 MHz in scan shift. Both must also run whenever either reset is
asserted.

``rst_core_n`` and ``rst_apb_n`` are active low. They are asserted
asynchronously and released through a two-stage synchronizer inside the
block, so either may come from any source. Each must be held low for at
least 4 periods of ``clk_apb`` (80 ns in the functional mode), alone or
together. What each reset clears is given in the AMBD Interface
Specification, section 2.2. After a core reset, ``sb_ready`` stays 0 until
the block has fetched its configuration from the APB registers, so the
demapper needs no delay after the reset.

Inside, each synchronized reset reaches its flops through a designed
buffer tree, 5 levels for the core reset and 3 for the APB reset, and every
flop sees the release in the cycle after the synchronizer's edge (AMBD
Design Specification, section 8.2). Every idle unit gates its clock through
one of 69 integrated clock gates (section 8.4 of the same document), so
the clock current of the block falls when the decoder waits. The clock
ports see the same load in every state.

6 Port budgets
==============

The following table gives the delays that the block's constraints allow
outside it, counted from the mean clock arrival at the block's registers.
Every input is modelled as driven by ``sg13g2_buf_4``, and every output as
loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 34

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside the block
   * - ``sb_*``
     - ``clk_core``
     - 5.65 ns
     - 5.65 ns
     - 2.79 ns
   * - ``res_*``
     - ``clk_core``
     - 3.90 ns
     - 3.90 ns
     - 4.54 ns
   * - ``apb_*``
     - ``clk_apb``
     - 8.0 ns
     - 8.0 ns
     - 11.4 ns

The soft-bit budgets are 65% of the period because the demapper drives
``sb_valid``, ``sb_data``, ``sb_first`` and ``sb_last`` straight from its
equalizer and samples ``sb_ready`` without a flop. Its logic and the
chip wire to the west pins must therefore fit in 5.65 ns on each side. The
block drives ``sb_ready`` from a flop at the west edge and registers the
inputs there with no logic in front. The budgets hold only when the chip
clock tree balances the demapper and the MAC processor against the block's
clock insertion delay, which the Liberty models give.

The hand-off constraints give each output delay a reference register at
the mean clock arrival. The sign-off's timer adds that register's late
arrival for setup and its early arrival for hold to the output delay. A
timer that takes the register's clock as the capture clock instead (early
for setup, late for hold, with common-path credit) reads every output's
slack lower by the register's late less early arrival, less the credit.
On the layout of run R19 that is 44 to 54 ps at the fast corner and 124
to 127 ps at the slow one, and the worst output then keeps +1.99 ns of
setup and +0.151 ns of hold.

``scan_in`` and ``scan_out`` are timed in the shift mode only, and
``mbist_done`` and ``mbist_fail`` are ``clk_core`` outputs with the delays
of the mode's SDC. ``test_mode`` and ``mbist_mode`` are static, and
``mbist_start`` is asynchronous.

7 Test
======

7.1 Scan
--------

Scan uses eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
6 are clocked by ``clk_core`` and chain 7 by ``clk_apb``. To shift, set
``test_mode`` and ``scan_en`` to 1, hold ``rst_core_n`` and ``rst_apb_n``
at 1, and run both clocks at 25 MHz. While ``test_mode`` is 1 the reset
synchronizers pass the reset pins straight through, so the patterns must
keep both resets inactive. The chain lengths and order are those of the
final netlist. The shift mode is the signed-off test mode. Capture cycles
run at the shift rate with ``scan_en`` at 0, on the same paths that the
functional mode times at 115 MHz.

7.2 Memory BIST
---------------

To test the twelve SRAMs:

1. Hold the soft-bit and result ports idle, set ``mbist_mode`` to 1 and run
   ``clk_core`` at 115 MHz.
2. Raise ``mbist_start`` and hold it high until ``mbist_done`` rises. The
   rising edge starts the test, and the input is synchronized inside. A
   second rising edge during a test starts it again, and ``mbist_done``
   then rises only at the end of the restarted test. A rising edge in the
   last two cycles before ``mbist_done`` rises comes too late for the
   synchronizer and starts a new test after the end, so ``mbist_done``
   rises for one or two cycles first (AMBD Interface Specification,
   section 7.2).
3. Wait for ``mbist_done``, which rises within 5,300 cycles of
   ``clk_core`` (46 us).
4. Read ``mbist_fail``, which is 1 if any memory failed and is valid while
   ``mbist_done`` is 1.
5. Set ``mbist_mode`` to 0 and apply a core reset before functional use,
   because the test overwrites the memories.

Revision 2.1 changes the next-state logic of the 24 collar flags and of
``mbist_done`` and ``mbist_fail``. Scan shift is unchanged, but capture
responses of these registers differ from release 2.0's, so scan patterns
made on release 2.0's netlist must be generated again on revision 2.1's.

7.3 Clock gates
---------------

Every clock gate of the block has its test enable on ``scan_en``, so all
gates are open while ``scan_en`` is 1 and every gated register shifts. In
capture cycles, with ``scan_en`` at 0, each gate follows its functional
enable, which is formed from registers on the chains. Chip DFT needs no
control of its own for the gates, and no gate is on a chain.

8 Spare cells
=============

The base layers hold 299 spare cells and their 99 tie cells for a later
metal-only ECO, in 40 groups on a 184 um grid over the standard-cell
region: 2 NAND2, 2 NOR2, an inverter, an A21OI and a MUX2 in each group,
and a scan flop with reset (``sg13g2_sdfrbpq_1``) in every second one. A
group is found by name, ``spare_<row>_<column>_<type>_<index>``, and its tie
cells by ``spare_<row>_<column>_tie_*``. The gates' inputs are tied, the
flops are clocked by ``clk_core`` with data and scan inputs low and reset
inactive, and none is on a scan chain (AMBD Design Specification, section
9.7).

9 Status
========

What is signed off, and each open item with its best figure, is stated in
the README.

10 125 MHz grade
================

The 125 MHz grade runs ``clk_core`` at 8.00 ns (125 MHz) in the functional
and memory test modes, where revision 2.1 runs it at 8.70 ns. Its RTL and
testbench are revision 2.1's, and so are its outline, pins, supply taps
and SRAMs. Sections 1 to 8 therefore hold for the grade except where this
section gives otherwise. Synthesis and layout are the grade's own (AMBD
Design Specification, section 14), so its netlist and layout are not a
metal-only change of revision 2.1, and ``signoff/ambd_125.toml`` signs it
off.

``make handoff-all-125`` writes the grade's views into
``build/handoff_125`` from its layout (``build/ambd_125/final``) and its
last whole sign-off run (``build/signoff/ambd_125``). The folder holds the
files of section 2 at the same corners, and the constraint files are made
from ``constraints/ambd_125_func.sdc``, ``constraints/ambd_125_shift.sdc``
and ``constraints/ambd_125_mbist.sdc``. The timing models carry the
grade's own clock insertion delay, which the chip clock tree must balance
in place of revision 2.1's.

The following table gives what differs for the chip. Release 3.1's
figures come from its whole sign-off run R58 on the layout of run R57,
release 3.0's from R47 on R46's layout, and the idle power from ``make
own-checks-125`` on the same layouts in the release runs R59 and R48.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Revision 2.1
     - Release 3.0
     - Release 3.1
   * - ``clk_core``, functional and memory test modes
     - 8.70 ns (115 MHz)
     - 8.00 ns (125 MHz)
     - 8.00 ns (125 MHz)
   * - Left inside the block, ``sb_*``
     - 2.79 ns
     - 2.09 ns
     - 2.09 ns
   * - Left inside the block, ``res_*``
     - 4.54 ns
     - 3.84 ns
     - 3.84 ns
   * - Output delay of ``mbist_done`` and ``mbist_fail``
     - 4.35 ns
     - 4.00 ns
     - 4.00 ns
   * - Bound on asynchronous inputs and crossings
     - 8.70 ns
     - 8.00 ns
     - 8.00 ns
   * - Memory test, 5,300 cycles at most
     - 46 us
     - 42.4 us
     - 42.4 us
   * - Mean register clock arrival, ``clk_core``, slow / typ / fast
     - 
     - 2.010 / 1.272 / 0.848 ns
     - 1.675 / 1.061 / 0.712 ns
   * - Mean register clock arrival, ``clk_apb``, slow / typ / fast
     - 
     - 1.141 / 0.701 / 0.444 ns
     - 1.021 / 0.634 / 0.409 ns
   * - SRAM clock arrival, slow corner
     - 
     - 0.96 to 1.67 ns
     - 0.86 to 1.42 ns
   * - Register clock spread, slow corner
     - 0.144 ns
     - 0.173 ns
     - 0.120 ns
   * - Power-virus window power
     - 38.67 mW, 32.2 mA at 1.2 V
     - 42.58 mW, 35.5 mA at 1.2 V
     - 42.85 mW, 35.7 mA at 1.2 V
   * - Static drop at the power-virus power, VDD and VSS
     - 0.25%, 0.26%
     - 0.29%, 0.30%
     - 0.28%, 0.29%
   * - Idle power between subframes
     - 2.57 mW
     - 2.75 mW
     - 3.10 mW
   * - Sign-off run
     - R34
     - R47, R48 (SIGNOFF OPEN, section 9)
     - R58, R59 (SIGNOFF PASS)

The port budgets of section 6 are kept in nanoseconds, because the
neighbours' logic does not speed up with the clock. The soft-bit budget of
5.65 ns is therefore 71% of the grade's period, and the block keeps less
of each cycle inside. The APB port, ``clk_apb`` at 20.0 ns and both clocks
at 25 MHz in scan shift are unchanged.

The power-virus figure is 10% above revision 2.1's, close to the 125/115
that the clock alone gives, since leakage is only 0.016 mW of it. The
block's share of the drop budget in section 4 is taken from the grade's
own drop, 3.62 mV at most (VSS).

The memory test of section 7.2 runs with ``clk_core`` at 125 MHz, and scan
capture cycles use the paths that the functional mode times at 125 MHz.
The scan chains are stitched in the grade's own layout, so scan patterns
must be generated on its netlist. Release 3.1 holds 7,469
``sg13g2_decap_8`` and 2,380 ``sg13g2_decap_4`` in place of the counts of
section 4, and the same bank of 299 spare cells and 99 tie cells as
section 8 gives. The kit's density rules fail on the grade's GDS as on
release 2.0's, since no release holds fill, and Metal5 misses its global
minimum by 0.10 points as well (``runs/grade_125_trunk.rst``, section 5).

Release 3.1 changes the grade's clock tree and nothing else that the chip
sees: the RTL, pins, outline, supply taps, port budgets and constraints
are release 3.0's. The SRAM clock pins hang on a trunk of their own from
``clk_core`` (AMBD Design Specification, section 14.3), so the register
tree is 0.3 ns shorter and the timing views carry the new insertion delay
of each clock pin, which the chip clock tree must balance in place of
release 3.0's. The arrivals in the table are those that the port delays of
``build/handoff_125`` count from. The layout, netlist, abstract, timing
views, parasitics and scan chains are new and replace release 3.0's
whole.
