=================================
R10 Where the Margin Sits
=================================

The final layout of sign-off run R10 was timed once more, mode by mode, to
record where its time goes, how the two resets meet recovery and removal,
and what the clock trees look like. ``make timing-record`` runs the
place-and-route tool's timer once for each mode (func, shift, mbist) at the
slow corner (1.08 V, 125 C) and at the fast corner (1.32 V, -40 C), with
the Liberty views and extracted parasitics of the sign-off run, and writes
the tables of ``runs/timing_record.rst``. Every figure there is read from
the timer; the target fails where an input is missing, a session finds no
path, a value cannot be read, or a worst slack or mean clock arrival lies
more than 5 ps from the sign-off run's.

1 Findings
==========

The worst setup paths at the slow corner are SRAM reads into the capture
registers of the memory-test collars and of the soft-bit path: the SRAM's
access time takes about 6.7 ns of the 8.70 ns period, so these paths have
about 0.6 ns left whatever the placement. The add-compare-select
recursion, the design's densest logic, keeps +1.84 ns (the record's paths
stop at the five worst endpoints; this figure is from the same timer and
parasitics). The worst hold paths at the fast corner lie at +0.12 to
+0.14 ns since the hold repair on the routed layout; a scan path from
``scan_in[5]`` into ``u_cdc.core_id_value[3]`` leads the shift mode, and
SRAM data inputs, whose library hold time is about 0.3 to 0.4 ns, and APB
read-data outputs lead the others.

Neither reset is among the five worst paths of any mode. The core reset
meets recovery with +2.14 ns and removal with +0.50 ns, the APB reset with
+17.1 ns and +0.33 ns. Its distribution was therefore left to the flow's
repair and not designed by hand: the core reset reaches 4,473 flops through
1,110 buffers in 5 to 36 levels, which costs area and some power but no
timing. At R8 it took 868 buffers in 4 to 23 levels. The repair at global
route of R10 found 23 setup misses (worst -0.181 ns, at
``u_decoder.u_best4.sorted_key[20]``) that R8's did not, mended them by
sizing, and its final pass, which sizes all cells together, added 902
buffers, and the repair after the tree added 699 where R8's added 616.
Which of these passes lengthened the reset chains was not traced. A reset
tree built by hand was not tried. In the shift mode both resets are held inactive by case
analysis and have no checks.

The clock trees keep the skew of the core clock's registers at 0.131 ns
(sign-off's figure), with a mean insertion of 1.199 ns at the slow corner and the clock-pin slew far below the limits of
sign-off's clocks check.
The figures by clock, mode and corner are in the generated record.

2 Not measured
==============

The typical corner was not timed by the record (sign-off times it). The
stage split of a path is read from a report with four significant digits,
so its shares can be off by a few ps; slacks, latencies and library times
are exact. The netlist has no clock gates.

.. include:: timing_record.rst
