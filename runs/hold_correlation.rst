=======================================
Flow and Sign-off Timing Correlation
=======================================

The layout flow repairs hold to a margin of 100 ps at the fast corner
(``HOLD_SLACK_MARGIN``), yet sign-off run R5 measured 12 ps, and the flow's
last timing report (the stock final report, ``6_finish.rpt``) read 40 ps.
This record finds where the three figures part and gives the flow changes
that make its last report agree with sign-off. The changes are in
``flow/rc_corners.tcl``, ``flow/extract.tcl``, ``flow/final_timing.tcl``,
``flow/eco_hold.tcl`` and ``flow/eco_route.tcl``, and the layout is rebuilt
from them by ``make final``.

1 Where the figures part
========================

The R5 layout was timed at the fast corner with the same timer and the same
constraints, changing one input at a time, at the sign-off worst endpoint
``u_fifo.u_sram_low.u_macro/A_DIN[2]``. The following table gives the worst
hold slack of each step.

.. list-table::
   :header-rows: 1
   :widths: 62 14 24

   * - Parasitics
     - Hold (ns)
     - Step
   * - Flow's extraction (router's extractor, nominal capacitance, 2 ohm
       cuts), both corners in one session: the flow's last report
     - +0.040
     - 
   * - Same extraction, fast corner alone
     - +0.0425
     - 
   * - Router's extractor with the technology LEF's 20 ohm cuts
     - +0.0517
     - cut resistance, +9 ps
   * - OpenROAD's extractor, same rules deck and cuts, nominal capacitance
     - +0.0377
     - extractor, -14 ps
   * - Same, capacitance scaled by 0.88 as sign-off's fast corner
     - +0.0118
     - corner, -26 ps
   * - Sign-off R5
     - +0.0116
     - 

Three causes thus add up. The platform's RC script gives every via a tenth
of the technology LEF's cut resistance, and the flow's extraction inherited
it. The router's extractor gives 9% more capacitance (median over all nets)
than OpenROAD's with the same rules deck. Sign-off takes the slow corner
with 12% more and the fast corner with 12% less capacitance than nominal,
while the flow used nominal capacitance at both. With OpenROAD's extractor,
the LEF's cut resistances and the corner scaling, the parasitics equal
sign-off's net for net and the slack equals it to 0.2 ps. The SRAMs' fast
views and the Liberty sets were the same in both and played no part.

The gap between the flow's 100 ps target and its own 40 ps comes from the
repairs themselves. They run on estimates before detailed routing, which
read the SRAM data inputs better than extraction does: on the first layout
of the new flow, ``u_softbuf.u_sram3.u_macro/A_DIN[17]`` read +0.128 ns on
global-route estimates and +0.017 ns after extraction (111 ps), and with
corner capacitance in the estimates ``u_fifo.u_sram_high.u_macro/A_DIN[27]``
still read +0.033 ns against -0.013 ns (47 ps). The routed clock to an SRAM
arrives later than estimated, and the faster data edges after extraction
raise the SRAM's library hold time (0.27 to 0.32 ns on the first endpoint).

2 Changes
=========

- Estimates take the LEF's cut resistances and each corner's capacitance
  (``rc_corners.tcl``) at placement, after the clock tree and at global
  route. The tree itself is built on the platform's values: with the LEF's
  cut resistance its leaves drove four or five sinks and it took 1,394
  buffers in place of 767.
- The routed layout is extracted by OpenROAD with the rules deck and the
  LEF's cut resistances (``extract.tcl``), and the result is scaled to each
  corner (``CAP_SCALE_slow`` and ``CAP_SCALE_fast`` in ``flow/timing.mk``).
- Hold is repaired on those parasitics after detailed routing and before
  fill (``eco_hold.tcl``), the nets of new and moved cells and the nets
  that cross them on Metal1 and Metal2 are routed again, and fill follows
  (``eco_route.tcl``). The stock final report and GDS merge run on the
  result as the flow variant ``eco``. Started from the filled database, the
  repair left the router no access to many pins of its new cells, so it
  runs ahead of fill.
- ``make final-timing`` extracts the final layout and times each mode at
  each corner in a session of its own (``final_timing.tcl``). This is the
  flow's last report, ``build/timing/summary.txt``.

3 Result
========

The following table compares the flow's last report with sign-off on the
R5 layout (before) and on the final layout of sign-off run R8 (after).
Slack is in ns; the difference is flow less sign-off.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 12 14

   * - Figure
     - Flow R5
     - Sign-off R5
     - Difference
     - Flow R8
     - Sign-off R8
     - Difference
   * - Setup, slow, func and mbist
     - +0.67
     - +0.630
     - +40 ps
     - +0.6412
     - +0.6426
     - -1.4 ps
   * - Setup, slow, shift
     - 
     - +7.534
     - 
     - +7.5902
     - +7.5910
     - -0.8 ps
   * - Hold, fast, func and mbist
     - +0.04
     - +0.0116
     - +28 ps
     - +0.1349
     - +0.1364
     - -1.5 ps
   * - Hold, fast, shift
     - 
     - +0.0116
     - 
     - +0.1325
     - +0.1329
     - -0.4 ps
   * - Hold, slow, func
     - 
     - 
     - 
     - +0.3315
     - +0.3314
     - +0.1 ps
   * - Setup, fast, func (``sb_ready``)
     - 
     - 
     - 
     - +2.2318
     - +2.2693
     - -37.5 ps

At R8 both name ``u_mbist.g_sbuf[2].u_collar.captured[30]`` for setup at
the slow corner and ``u_cdc.core_region[1]`` (from ``scan_in[4]``) for
hold in shift. For hold in func the flow names the output
``apb_prdata[25]`` and sign-off the register ``u_decoder.u_acs.metric[366]``
1.5 ps away; sign-off reads ``apb_prdata[25]`` at +0.1362 ns. At R5 the
flow named ``u_fifo.u_sram_high.u_macro/A_DIN[30]`` and sign-off
``u_fifo.u_sram_low.u_macro/A_DIN[2]``, both FIFO data inputs. The timing
record (``runs/margins.rst``) compares every mode and corner in the same
way.

The figures outside 2 ps are both at output ports. An output delay counts
from the mean clock arrival of the registers, and the two timers take the
reference register's latency on different sides of the check: the flow's
as a capture clock with reconvergence credit, sign-off's on the data side.
At ``sb_ready`` this makes 37.5 ps of setup at the fast corner, 2.2 ns
from its limit, and it was left as it is.

The fast-corner hold margin now reaches what the flow asks for: +0.133 ns
in shift and +0.136 ns in func and mbist at sign-off, against +0.012 ns at
R5. The repair on the routed layout added 247 hold cells to the R8 layout.

The layout of sign-off run R10 (``runs/ir_hotspots.rst``) was compared
in the same way, every mode at both corners: the flow's report is within
2.6 ps of sign-off everywhere except at ``sb_ready`` (21 ps of setup at
the fast corner). Setup at the slow corner reads +0.6281 ns in the flow
and +0.6307 ns at sign-off, hold in shift +0.1196 and +0.1199 ns, and the
repair on the routed layout added 230 hold cells.

The layout of sign-off run R17 (revision 2.0, ``runs/signoff_r17.rst``)
was compared by its worst slacks only: the flow's report (``make
final-timing``) against sign-off's figures, each mode at the slow and fast
corner. Setup reads +0.5913 and +0.5930 ns at the slow corner in func and
mbist, +7.5846 and +7.5853 ns in shift; hold at the fast corner +0.1328 and
+0.1355 ns in every mode; setup at the fast corner +2.1504 and +2.1501 ns
(func, mbist) and +8.2846 and +8.2846 ns (shift); hold at the slow corner
+0.3853 and +0.3848 ns. The two agree within 2.8 ps everywhere. At
``sb_ready`` alone (func mode), the flow read less than sign-off: setup
+2.4591 against +2.5108 ns and hold +0.1461 against +0.1972 ns at the fast
corner, setup +2.0372 against +2.1322 ns and hold +0.4360 against +0.5299
ns at the slow corner, 51 to 95 ps on both sides of the check.

The layout of sign-off run R19 (``runs/signoff_r19.rst``) traces that
difference. ``make final-timing`` now also reports the worst setup and
hold at an output port with the reference register of its output delay,
that register's early and late clock arrival and the common-path credit
of the check. The flow's timer takes the reference register's clock as
the capture clock (early arrival for setup, late for hold, with credit
for the clock path that it shares with the launching register). The
sign-off's timer adds the late arrival for setup and the early one for
hold on the data side, without credit. Both timers pick a register at the
mean arrival, but not always the same one (at the fast corner the two
picks arrive within 1 ps of each other). The flow's slack at an output
therefore falls short of sign-off's by the reference register's late less
early arrival, less the credit. A session of the open timer outside the
flow (not committed), with the same DEF, parasitics and constraints, read
``sb_ready`` at sign-off's figures to 0.1 ps at both corners.

The following table gives the worst output ports of R19 in func mode
(mbist gives the same figures). Slack is in ns. The predicted sign-off
figure is the flow's slack plus the late less early arrival, less the
credit.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 10 10 10 11 11

   * - Check, corner
     - Port
     - Flow
     - Early
     - Late
     - Credit
     - Predicted
     - Sign-off
   * - Setup, slow
     - ``sb_ready``
     - +1.9878
     - 1.8606
     - 2.0565
     - 0.0707
     - +2.1130
     - +2.1145
   * - Hold, slow
     - ``sb_ready``
     - +0.4215
     - 1.8606
     - 2.0565
     - 0.0707
     - +0.5467
     - +0.5452
   * - Setup, fast
     - ``sb_ready``
     - +2.4356
     - 0.7490
     - 0.8278
     - 0.0251
     - +2.4893
     - +2.4899
   * - Hold, fast
     - ``apb_prdata[11]``
     - +0.1511
     - 0.4149
     - 0.4586
     - 0
     - +0.1948
     - +0.1948

The prediction holds within 1.5 ps, the reference registers' own
difference. In shift the worst output setup (``mbist_done``) reads
+18.6816 and +19.3240 ns in the flow against +18.7562 and +19.3666 ns at
sign-off, in the same way. The reading of the flow's timer is the
conventional, pessimistic one, and every output meets the revision's
hold goal (0.08 ns) in it too: the worst is +0.151 ns at
``apb_prdata[11]``, fast corner. The difference is a property of the two
timers, not of the layout, and it grows with the spread of the reference
register's clock path (79 ps at the fast corner, 196 ps at the slow one in
R19). Integration should read the port budgets as sign-off does, from the
mean clock arrival (AMBD Integration Notes, section 6), and keep this
difference in mind where a port is timed in the chip's own timer with the
hand-off constraints.

4 Not done
==========

The router's extractor was not tuned to OpenROAD's: the flow takes the
open tool for the routed extraction instead, as ``tools/README.rst``
states. The repairs before routing still run on estimates, so their figures
say little about hold at the SRAM inputs; only ``make final-timing`` does.
