=========================
R12 Idle Power
=========================

The idle power of the release 1.1 layout (sign-off run R10, commit c448ab4)
is 33.5 mW at the typical corner (1.20 V, 25 C), measured with
``make power-idle``. The block is idle with both clocks running at 115 and
50 MHz, the configuration loaded, no soft-bit stream, the decoder finished
and the result FIFO drained. Registers (23.3 mW) and the clock tree
(10.2 mW) take 99.9% of it, almost all of it drawn by the clock in the
flops' clock pins and in the clock nets and buffers. The power-virus figure of R10 is
60.0 mW, so idle power is 56% of busy power.

1 Bench
=======

The idle bench (``tests/power/ambd_idle_tb.sv``) drives the final netlist
(``build/final/ambd.v``) with the kit's cell and SRAM models and without
delays. The test pins (``test_mode``, ``scan_en``, ``mbist_mode``,
``mbist_start``, ``scan_in``) are held at 0 and ``res_ready`` at 1. The
following table gives the sequence.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Time (ns)
     - Step
   * - 0 to 116.3
     - Both resets asserted, both clocks running
   * - 116.3 to 3,424.45
     - ``REGION`` and ``ID0`` to ``ID7`` written with subframe 0 of the
       ``small`` case, ``STATUS`` polled until it reads 0x2, then the 288
       beats (6 units) of that subframe accepted
   * - to 14,124.45
     - Its six records (five hits and the end-of-subframe record) taken
       from the result port and compared with the case file
   * - 14,124.45 to 16,124.45
     - Settling time, ports still
   * - 16,124.45 to 26,124.45
     - Idle window, dumped to the activity file and printed by the bench

A record in the window, or ``sb_ready`` at 0 at its end, fails the bench.

2 Window and Activity
=====================

The window is 10.000 us long, 1,149 ``clk_core`` cycles and 500 ``clk_apb``
cycles, and holds 12,526,684 value changes. The measurement checks that the
activity file covers the printed window within one core period and that
both clock ports toggle at their SDC periods within 1%.

The following table gives the source of each pin's activity in the power
engine.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Pins
     - Count
     - Counted as annotated
   * - Taken from the activity file
     - 127,192
     - yes
   * - Clock pins, taken at their SDC clock
     - 6,509
     - yes, each checked equal to its rate in the file
   * - Behind SRAM outputs, left without activity
     - 2,350
     - no (none toggles in the file)
   * - Antenna diodes, absent from the netlist
     - 5
     - no
   * - Total
     - 136,056
     - 133,701 (98.27%, limit 95%)

The engine propagates activity from inputs and register outputs. An SRAM
output is neither, so the engine never reaches it or the cone that it
alone drives. In this
window those pins are steady, so no power is lost.

3 Engine and Parasitics
=======================

Power is computed by OpenSTA inside OpenROAD, the engine of sign-off's
power check. It reads the typical Liberty of the cells and of the three
SRAM types, the final DEF, the functional constraints with propagated
clocks, and the parasitics that the flow extracts from the final DEF with
the kit's rules at nominal capacitance (``build/timing/ambd.spef``). The
activity file is read with ``read_vcd``. The simulation has no delays, so
glitch power is not counted.

4 Results
=========

The following table gives the groups of the idle power and, beside them,
those of R10's power-virus window.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Internal (mW)
     - Switching (mW)
     - Idle (mW)
     - Power virus (mW)
   * - Clock network
     - 4.781
     - 5.386
     - 10.173
     - 10.168
   * - Registers
     - 23.314
     - 0.001
     - 23.318
     - 24.732
   * - SRAMs
     - 0.000
     - 0.000
     - 0.002
     - 17.836
   * - Logic
     - 0.003
     - 0.013
     - 0.020
     - 7.231
   * - Total
     - 28.098
     - 5.400
     - 33.513
     - 59.967

Leakage is 0.016 mW of the idle total. The SRAMs draw leakage alone, since
their Liberty gives no clock power while the memory enable is 0.

Units are named by the instance names of the flat netlist. A cell that
carries no unit name (synthesis logic and repair buffers) is counted with
the unit of the cells on its nets, as in the IR tile analysis, and the
clock tree is every cell that drives a clock net. The following table
gives each unit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Power (mW)
     - Share
   * - Clock tree
     - 789
     - 10.168
     - 30.3%
   * - ``u_ingest``
     - 4,175
     - 4.225
     - 12.6%
   * - ``u_decoder.u_acs``
     - 9,305
     - 3.192
     - 9.5%
   * - ``u_mbist``
     - 2,710
     - 2.761
     - 8.2%
   * - ``u_decoder.u_bmu``
     - 3,540
     - 2.380
     - 7.1%
   * - ``u_decoder.u_best4``
     - 3,786
     - 1.983
     - 5.9%
   * - ``u_cdc``
     - 1,645
     - 1.454
     - 4.3%
   * - ``u_decoder.u_traceback``
     - 2,003
     - 1.425
     - 4.3%
   * - ``u_decoder.u_sched``
     - 1,944
     - 1.358
     - 4.1%
   * - ``u_softbuf``
     - 2,173
     - 1.210
     - 3.6%
   * - ``u_decoder.u_survivor``
     - 2,102
     - 1.120
     - 3.3%
   * - ``u_fifo``
     - 1,522
     - 0.977
     - 2.9%
   * - ``u_decoder.u_crc``
     - 1,159
     - 0.835
     - 2.5%
   * - ``u_regs``
     - 1,009
     - 0.383
     - 1.1%
   * - ``u_tac``
     - 12
     - 0.025
     - 0.1%
   * - Reset synchronizers
     - 23
     - 0.014
     - 0.0%
   * - Fill, decap and antenna cells
     - 94,876
     - 0.006
     - 0.0%

A unit's idle power follows its flop count, because every flop's clock pin
toggles in every cycle. The memory-test collars alone (``u_mbist``) take
2.8 mW while the memory test is off.

5 Subframe Average
==================

The average over one 0.617 ms type-1 subframe (70,955 cycles at 115 MHz)
is an ESTIMATE. The decoder is taken as busy for the 12,288 cycles that the
testbench measures for a 96-candidate subframe, at the power-virus figure
of R10 (59.967 mW in ``runs/signoff.csv``), and idle for the other 58,667
cycles. The power virus overstates busy power, so the average is high.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Average power, (59.967 x 12,288 + 33.513 x 58,667) / 70,955
     - 38.09 mW (ESTIMATE)
   * - Energy of one subframe
     - 23.5 uJ (ESTIMATE)
   * - Energy of a subframe spent idle
     - 20.7 uJ

6 Bad Inputs
============

``make power-idle-fault`` makes two bad activity files from the good one
and runs the measurement on each. Both stop it before the engine runs:

.. code-block:: text

   power_idle.py: FAIL: build/power-work/fault/half/idle.vcd covers 16124.450 to 20940.900 ns, the window 16124.450 to 26124.450 ns
   power_idle.py: FAIL: build/power-work/fault/header/idle.vcd: no time in the activity file

A bench run whose records time out after 100 cycles never reached the
window, wrote no activity file and failed with ``IDLE FAIL``, and the
window check then found no announced window. That run was made once and is
not a target. The summary step also stops on an unparsed line of the
engine's reports, on a power report that misses an instance of the DEF and
on an engine log without annotated pins.

7 Run Times
===========

The bench runs in about 2 s once the simulator's cache holds the netlist,
the window and activity check in 48 s, the engine in about 50 s and the
summary in 5 s, so ``make power-idle`` takes under 2 minutes with at most
4 threads. Extraction, when the parasitics are missing or older than the
DEF, adds 25 s and gave the same SPEF as the one in use here, apart from
its date line.

8 Revision 2.0
==============

The same script and window on the layout of sign-off run R15, with the
clock gates of revision 2.0, give the following figures. The engine took
the pins behind the gates from the activity file, as every pin but 479
free clock-network pins, which kept their clock's rate and matched the
file (97.94% of pins annotated).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - R10 (mW)
     - R15 (mW)
     - Change
   * - Clock network
     - 10.174
     - 1.834
     - -82%
   * - Registers
     - 23.318
     - 0.702
     - -97%
   * - SRAMs
     - 0.002
     - 0.002
     -
   * - Logic
     - 0.020
     - 0.005
     -
   * - Total
     - 33.513
     - 2.544
     - -92%

Idle power is 7.6% of release 1.1's, against the target of a third
(11.17 mW), and ``make power-idle`` now fails above that target. With the
power-virus figure of R15 (38.63 mW) the subframe average is estimated at
8.79 mW, against 38.09 mW for release 1.1. The 398 spare and tie cells,
which no unit owns, draw 0.094 mW of it.

On the layout of sign-off run R17, where the clock spread is narrowed
after routing with 54 more delay cells and 135 resized tree buffers, the
same script gives 2.588 mW: clock network 1.879 mW, registers 0.702 mW,
SRAMs 0.002 mW and logic 0.005 mW. The subframe average is then estimated
at 8.83 mW.

On the layout of sign-off run R19, where the clock pins of six soft-bit
SRAMs move to their capture gates' branches, the same script gives
2.568 mW: clock network 1.858 mW, registers 0.703 mW, SRAMs 0.002 mW and
logic 0.005 mW. The subframe average is then estimated at 8.82 mW.

9 Not Checked
=============

- Glitch power, since the activity comes from a simulation without delays.
- Other idle states: one window follows one 6-unit subframe, with the APB
  bus quiet. A host that polls ``STATUS`` in the idle time adds APB power.
- Busy power, which is taken from the power virus and not measured here.
- Other corners, and the static drop at idle power.
- The engine takes free clock pins at their SDC clock, which equals the
  file. Should it take a pin behind a clock gate at its clock's rate, the
  check that every such pin matches its rate in the file fails, so an
  overstated clock cannot pass.
