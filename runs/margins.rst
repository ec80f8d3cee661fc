=================================
R19 Where the Margin Sits
=================================

The layout of sign-off run R19, revision 2.0 with its clock gates, each
capture gate within three levels of its SRAM's clock and the clock spread
narrowed after routing, was timed once more, mode by mode, to record where
its time goes, how the two resets meet recovery and removal, and what the
clock trees look like. ``make timing-record`` runs the place-and-route
tool's timer once for each mode (func, shift, mbist) at the slow corner
(1.08 V, 125 C) and at the fast corner (1.32 V, -40 C), with the Liberty
views and extracted parasitics of the sign-off run, and writes the tables
of ``runs/timing_record.rst``. Every figure there is read from the timer;
the target fails where an input is missing, a session finds no path, a
value cannot be read, or a worst slack or mean clock arrival lies more
than 5 ps from the sign-off run's.

1 Findings
==========

The SRAM read paths no longer bind. Where the tree stage brings an SRAM's
clock pins to its capture gate (AMBD Design Specification, section 8.4.3,
steps 2 and 5), the SRAM is clocked 0.3 to 1.1 ns before its capture
registers, and the worst read path keeps +0.822 ns (soft-bit SRAM 7, which
did not move, into its collar; R17: +0.591 ns, SRAM 5). The worst setup
paths at the slow corner are now the best-4 sorter's key compare at
+0.768 ns. Section 5 of the record gives each SRAM's worst read path with
its launch and capture latency and common-path credit: soft-bit SRAMs 3,
4 and 5 get 0.071 ns of credit, against 0.116 to 0.118 ns in R17, since
they share less clock path with their capture registers. The worst hold
paths at the fast corner lie at +0.131 ns (the memory-test drain delay's
scan input). The enables of the 69 clock gates keep at least +1.07 ns of
setup (``u_ingest.u_snap_gate``) and +0.34 ns of hold.

Neither reset is among the five worst paths of any mode. Both reach their
flops through the designed trees of the AMBD Design Specification,
section 8.2: the core reset through 5 levels, with recovery +5.72 ns at
the slow corner and removal +0.66 ns at the fast corner, where R10's
repair chains of 5 to 36 levels gave +2.14 ns and +0.50 ns. In the shift
mode both resets are held inactive by case analysis and have no checks.

After the clock spread was narrowed on the routed layout (section 8.4.3,
step 6), the gated branches lie within -65 to +98 ps of the free
registers of their clock at the slow corner and within 43 ps at the fast
corner (record, section 4). The spread of the core clock's flop arrivals
is 0.144 ns at the slow corner (R17: 0.127 ns; R15: 0.255 ns; R10: 0.131
ns; the revision's target 0.15 ns) and 0.079 ns at the fast corner, with a
mean insertion of 1.960 ns at the slow corner; the APB clock's is 0.137 ns
at the slow corner. Sign-off's figure, the larger of the two, is 0.144 ns.
The clock-pin slew stays far below the limits of sign-off's clocks check.

2 Not measured
==============

The typical corner was not timed by the record (sign-off times it). The
stage split of a path is read from a report with four significant digits,
so its shares can be off by a few ps; slacks, latencies and library times
are exact.

.. include:: timing_record.rst
