.. This file is written by make timing-record (scripts/timing_record.py) from the
   sign-off run of R8; it is not edited by hand.

1 Worst paths
=============

The following table gives the five worst late paths of each mode at the slow corner (slow_1p08V_125C), each to an endpoint of its own. The stage is the largest of launch clock latency, clock-to-Q or SRAM access, logic, buffers and wire.

.. list-table::
   :header-rows: 1
   :widths: 8 27 27 10 8 8 12

   * - Mode
     - Startpoint
     - Endpoint
     - Clocks
     - Check
     - Slack (ns)
     - Stage (ns)
   * - func
     - ``u_softbuf.u_sram2.u_macro/A_DOUT[30]``
     - ``u_mbist.g_sbuf[2].u_collar.captured[30]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.641
     - SRAM access 6.748
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[8]``
     - ``u_softbuf.captured[168]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.741
     - SRAM access 6.740
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[3]``
     - ``u_softbuf.captured[163]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.744
     - SRAM access 6.760
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[10]``
     - ``u_softbuf.captured[170]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.749
     - SRAM access 6.755
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[6]``
     - ``u_softbuf.captured[166]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.755
     - SRAM access 6.741
   * - shift
     - ``u_cdc.core_cfg_valid$_DFFE_PP0P_/Q``
     - ``u_cdc.u_core_ready_sync.first$_DFF_PP0_/D``
     - clk_core to clk_apb
     - max delay
     - +7.590
     - clock-to-Q 0.638
   * -
     - ``u_cdc.status_hold_core[46]$_DFFE_PP_/Q``
     - ``u_cdc.apb_hits[14]$_DFFE_PP0P_/D``
     - clk_core to clk_apb
     - max delay
     - +7.679
     - clock-to-Q 0.445
   * -
     - ``u_cdc.cfg_hold_apb[119]$_DFFE_PP_/Q``
     - ``u_cdc.core_id_value[112]$_DFFE_PP0P_/D``
     - clk_apb to clk_core
     - max delay
     - +7.708
     - clock-to-Q 0.424
   * -
     - ``u_cdc.cfg_hold_apb[30]$_DFFE_PP_/Q``
     - ``u_cdc.core_id_value[23]$_DFFE_PP0P_/D``
     - clk_apb to clk_core
     - max delay
     - +7.708
     - clock-to-Q 0.422
   * -
     - ``u_cdc.cfg_hold_apb[83]$_DFFE_PP_/Q``
     - ``u_cdc.core_id_value[76]$_DFFE_PP0P_/D``
     - clk_apb to clk_core
     - max delay
     - +7.711
     - clock-to-Q 0.423
   * - mbist
     - ``u_softbuf.u_sram2.u_macro/A_DOUT[30]``
     - ``u_mbist.g_sbuf[2].u_collar.captured[30]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.641
     - SRAM access 6.748
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[8]``
     - ``u_softbuf.captured[168]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.741
     - SRAM access 6.740
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[3]``
     - ``u_softbuf.captured[163]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.744
     - SRAM access 6.760
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[10]``
     - ``u_softbuf.captured[170]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.749
     - SRAM access 6.755
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[6]``
     - ``u_softbuf.captured[166]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.755
     - SRAM access 6.741

The following table gives the stages of the worst late path of each mode in ns. Start is the clock-to-Q, SRAM access or input delay, and library is the setup or recovery time or the output delay.

.. list-table::
   :header-rows: 1
   :widths: 8 9 9 9 9 9 9 9 10 9 10

   * - Mode
     - Launch
     - Start
     - Logic
     - Buffers
     - Wire
     - Capture
     - Library
     - Uncertainty
     - CRPR
     - Slack
   * - func
     - 1.057
     - 6.748
     - 0.248
     - 0.537
     - 0.066
     - 1.114
     - 0.326
     - 0.260
     - 0.069
     - +0.641
   * - shift
     - 0.000
     - 0.638
     - 0.000
     - 0.000
     - 0.014
     - 0.000
     - 0.457
     - 0.000
     - 0.000
     - +7.590
   * - mbist
     - 1.057
     - 6.748
     - 0.248
     - 0.537
     - 0.066
     - 1.114
     - 0.326
     - 0.260
     - 0.069
     - +0.641

The following table gives the five worst early paths of each mode at the fast corner (fast_1p32V_m40C). The stage is the largest of the library hold or removal time (the output delay at a port), the lateness of the capture clock behind the launch clock and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 8 27 27 10 8 8 12

   * - Mode
     - Startpoint
     - Endpoint
     - Clocks
     - Check
     - Slack (ns)
     - Stage (ns)
   * - func
     - ``u_regs.prdata[25]$_DFFE_PP0P_/Q``
     - ``apb_prdata[25]``
     - clk_apb
     - output hold
     - +0.135
     - uncertainty 0.050
   * -
     - ``u_decoder.u_acs.metric[365]$_DFFE_PP0P_/Q``
     - ``u_decoder.u_acs.metric[366]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.136
     - capture clock lateness 0.069
   * -
     - ``u_regs.prdata[2]$_DFFE_PP0P_/Q``
     - ``apb_prdata[2]``
     - clk_apb
     - output hold
     - +0.138
     - uncertainty 0.050
   * -
     - ``u_decoder.u_acs.metric[416]$_DFFE_PP0P_/Q``
     - ``u_decoder.u_acs.metric[83]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.139
     - capture clock lateness 0.078
   * -
     - ``u_ingest.set_id_value[115]$_DFFE_PP0P_/Q``
     - ``u_ingest.set_id_value[114]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.140
     - capture clock lateness 0.079
   * - shift
     - ``scan_in[4]``
     - ``u_cdc.core_region[1]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.132
     - uncertainty 0.050
   * -
     - ``u_regs.prdata[25]$_DFFE_PP0P_/Q``
     - ``apb_prdata[25]``
     - clk_apb
     - output hold
     - +0.135
     - uncertainty 0.050
   * -
     - ``u_decoder.u_acs.metric[365]$_DFFE_PP0P_/Q``
     - ``u_decoder.u_acs.metric[366]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.136
     - capture clock lateness 0.069
   * -
     - ``u_regs.prdata[2]$_DFFE_PP0P_/Q``
     - ``apb_prdata[2]``
     - clk_apb
     - output hold
     - +0.138
     - uncertainty 0.050
   * -
     - ``u_decoder.u_acs.metric[416]$_DFFE_PP0P_/Q``
     - ``u_decoder.u_acs.metric[83]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.139
     - capture clock lateness 0.078
   * - mbist
     - ``u_regs.prdata[25]$_DFFE_PP0P_/Q``
     - ``apb_prdata[25]``
     - clk_apb
     - output hold
     - +0.135
     - uncertainty 0.050
   * -
     - ``u_decoder.u_acs.metric[365]$_DFFE_PP0P_/Q``
     - ``u_decoder.u_acs.metric[366]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.136
     - capture clock lateness 0.069
   * -
     - ``u_regs.prdata[2]$_DFFE_PP0P_/Q``
     - ``apb_prdata[2]``
     - clk_apb
     - output hold
     - +0.138
     - uncertainty 0.050
   * -
     - ``u_decoder.u_acs.metric[416]$_DFFE_PP0P_/Q``
     - ``u_decoder.u_acs.metric[83]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.139
     - capture clock lateness 0.078
   * -
     - ``u_ingest.set_id_value[115]$_DFFE_PP0P_/Q``
     - ``u_ingest.set_id_value[114]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.140
     - capture clock lateness 0.079

The following table gives the times of the worst early path of each mode in ns. Data is the arrival after the launch clock latency, and library is the hold or removal time or the output delay.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 12 14 12 16

   * - Mode
     - Launch
     - Data
     - Capture
     - Library
     - Uncertainty
     - CRPR
     - Slack
   * - func
     - 0.233
     - 0.205
     - 0.261
     - 0.000
     - 0.050
     - -0.007
     - +0.135
   * - shift
     - 0.512
     - 0.123
     - 0.558
     - -0.105
     - 0.050
     - 0.000
     - +0.132
   * - mbist
     - 0.233
     - 0.205
     - 0.261
     - 0.000
     - 0.050
     - -0.007
     - +0.135

Neither synchronized reset is among the five worst late or early paths of any mode.

2 Resets
========

The following table gives the worst recovery slack at the slow corner and the worst removal slack at the fast corner of the flops behind each reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 25 10 25

   * - Reset
     - Mode
     - Recovery (ns)
     - Endpoint
     - Removal (ns)
     - Endpoint
   * - ``rst_core_n``
     - func
     - +2.724
     - ``u_mbist.g_sbuf[2].u_collar.captured[23]$_DFFE_PP0P_/RESET_B``
     - +0.483
     - ``u_ingest.set_id_value[136]$_DFFE_PP0P_/RESET_B``
   * - ``rst_core_n``
     - shift
     - none
     - held at 1 by case analysis
     - none
     - held at 1 by case analysis
   * - ``rst_core_n``
     - mbist
     - +2.724
     - ``u_mbist.g_sbuf[2].u_collar.captured[23]$_DFFE_PP0P_/RESET_B``
     - +0.483
     - ``u_ingest.set_id_value[136]$_DFFE_PP0P_/RESET_B``
   * - ``rst_apb_n``
     - func
     - +16.838
     - ``u_regs.id_value[6]$_DFFE_PP0P_/RESET_B``
     - +0.322
     - ``u_regs.id_value[34]$_DFFE_PP0P_/RESET_B``
   * - ``rst_apb_n``
     - shift
     - none
     - held at 1 by case analysis
     - none
     - held at 1 by case analysis
   * - ``rst_apb_n``
     - mbist
     - +16.838
     - ``u_regs.id_value[6]$_DFFE_PP0P_/RESET_B``
     - +0.322
     - ``u_regs.id_value[34]$_DFFE_PP0P_/RESET_B``

The following table gives the fan-out of each synchronized reset. Levels count the buffers and inverters between the synchronizer and a reset pin, logic is the test bypass in the tree, and other loads are pins that are no reset pins.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 8 10 22 22

   * - Reset
     - Synchronizer
     - Flops
     - Buffers
     - Levels
     - Logic
     - Other loads
   * - ``rst_core_n``
     - ``u_core_reset.second$_DFF_PN0_/Q``
     - 4,473
     - 868
     - 4 to 23
     - ``_26986_ (sg13g2_mux2_1)``
     - ``u_cdc.cfg_req_core$_DFFE_PP0P_/SCD``
   * - ``rst_apb_n``
     - ``u_apb_reset.second$_DFF_PN0_/Q``
     - 235
     - 46
     - 2 to 6
     - ``_26115_ (sg13g2_mux2_2)``
     - ``u_regs.pslverr$_DFFE_PP0P_/SCD``

3 Clock trees
=============

The following table gives the sinks and cells of each clock tree, which are the same in every mode. Levels count the buffers, inverters and clock gates between the clock port and a sink.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Flops
     - SRAM clock pins
     - Clock gates
     - Buffers
     - Inverters
     - Levels
   * - clk_core
     - 4,523
     - 28
     - 0
     - 594
     - 131
     - 7 to 9
   * - clk_apb
     - 380
     - 0
     - 0
     - 10
     - 54
     - 4 to 4

The following table gives the insertion delay at the sinks in ns, midway between the early and late arrival, and its spread (latest less earliest sink) over all sinks and over the flops alone. Setup and hold skew are those that the timer reports between registers joined by a path, with uncertainty and CRPR. The slews are the worst clock-pin slews in ps at a sink and at a buffer or inverter input.

.. list-table::
   :header-rows: 1
   :widths: 9 7 6 7 7 7 8 8 9 9 8 8

   * - Clock
     - Mode
     - Corner
     - Min
     - Mean
     - Max
     - Spread
     - Flop spread
     - Setup skew
     - Hold skew
     - Sink slew
     - Buffer slew
   * - clk_core
     - func
     - slow
     - 0.916
     - 1.178
     - 1.244
     - 0.328
     - 0.130
     - 0.634
     - -0.422
     - 109.3
     - 158.8
   * - clk_core
     - func
     - fast
     - 0.425
     - 0.539
     - 0.570
     - 0.145
     - 0.066
     - 0.426
     - -0.217
     - 49.4
     - 89.8
   * - clk_core
     - shift
     - slow
     - 0.916
     - 1.178
     - 1.244
     - 0.328
     - 0.130
     - 0.634
     - -0.422
     - 109.3
     - 158.8
   * - clk_core
     - shift
     - fast
     - 0.425
     - 0.539
     - 0.570
     - 0.145
     - 0.066
     - 0.426
     - -0.217
     - 49.4
     - 89.8
   * - clk_core
     - mbist
     - slow
     - 0.916
     - 1.178
     - 1.244
     - 0.328
     - 0.130
     - 0.634
     - -0.422
     - 109.3
     - 158.8
   * - clk_core
     - mbist
     - fast
     - 0.425
     - 0.539
     - 0.570
     - 0.145
     - 0.066
     - 0.426
     - -0.217
     - 49.4
     - 89.8
   * - clk_apb
     - func
     - slow
     - 0.542
     - 0.557
     - 0.570
     - 0.028
     - 0.028
     - 0.666
     - -0.113
     - 73.0
     - 143.0
   * - clk_apb
     - func
     - fast
     - 0.241
     - 0.248
     - 0.255
     - 0.015
     - 0.015
     - 0.632
     - -0.079
     - 31.3
     - 67.4
   * - clk_apb
     - shift
     - slow
     - 0.542
     - 0.557
     - 0.570
     - 0.028
     - 0.028
     - 0.666
     - -0.112
     - 73.0
     - 143.0
   * - clk_apb
     - shift
     - fast
     - 0.241
     - 0.248
     - 0.255
     - 0.015
     - 0.015
     - 0.632
     - -0.079
     - 31.3
     - 67.4
   * - clk_apb
     - mbist
     - slow
     - 0.542
     - 0.557
     - 0.570
     - 0.028
     - 0.028
     - 0.666
     - -0.113
     - 73.0
     - 143.0
   * - clk_apb
     - mbist
     - fast
     - 0.241
     - 0.248
     - 0.255
     - 0.015
     - 0.015
     - 0.632
     - -0.079
     - 31.3
     - 67.4

4 Agreement with the sign-off
=============================

The following table gives the worst late and early slack of each session in ns, as this timer gives it and on the sign-off's basis, against the figures of the sign-off run (``the sign-off run of R8``), with the difference in ps. On the sign-off's basis the latency of an output delay's reference register is taken late in setup and early in hold, without CRPR.

.. list-table::
   :header-rows: 1
   :widths: 8 7 10 10 10 7 10 10 10 7

   * - Mode
     - Corner
     - Setup
     - Basis
     - Sign-off
     - Apart
     - Hold
     - Basis
     - Sign-off
     - Apart
   * - func
     - slow
     - +0.6412
     - +0.6412
     - +0.6426
     - -1.4
     - +0.3315
     - +0.3315
     - +0.3314
     - +0.1
   * - func
     - fast
     - +2.2318
     - +2.2693
     - +2.2693
     - +0.0
     - +0.1349
     - +0.1362
     - +0.1364
     - -0.1
   * - shift
     - slow
     - +7.5902
     - +7.5902
     - +7.5910
     - -0.8
     - +0.3315
     - +0.3315
     - +0.3314
     - +0.1
   * - shift
     - fast
     - +8.2916
     - +8.2916
     - +8.2915
     - +0.0
     - +0.1325
     - +0.1325
     - +0.1329
     - -0.4
   * - mbist
     - slow
     - +0.6412
     - +0.6412
     - +0.6426
     - -1.4
     - +0.3315
     - +0.3315
     - +0.3314
     - +0.1
   * - mbist
     - fast
     - +2.2318
     - +2.2693
     - +2.2693
     - +0.0
     - +0.1349
     - +0.1362
     - +0.1364
     - -0.1

The following table gives the mean insertion delay of the flops against the mean clock arrival that the sign-off counts port budgets from, in ns with the difference in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 16 16 14

   * - Clock
     - Mode
     - Corner
     - Record
     - Sign-off
     - Apart
   * - clk_core
     - func
     - slow
     - 1.1793
     - 1.1794
     - -0.1
   * - clk_apb
     - func
     - slow
     - 0.5574
     - 0.5577
     - -0.3
   * - clk_core
     - func
     - fast
     - 0.5391
     - 0.5390
     - +0.2
   * - clk_apb
     - func
     - fast
     - 0.2481
     - 0.2481
     - +0.0
   * - clk_core
     - shift
     - slow
     - 1.1793
     - 1.1794
     - -0.1
   * - clk_apb
     - shift
     - slow
     - 0.5574
     - 0.5577
     - -0.3
   * - clk_core
     - shift
     - fast
     - 0.5391
     - 0.5390
     - +0.2
   * - clk_apb
     - shift
     - fast
     - 0.2481
     - 0.2481
     - +0.0
   * - clk_core
     - mbist
     - slow
     - 1.1793
     - 1.1794
     - -0.1
   * - clk_apb
     - mbist
     - slow
     - 0.5574
     - 0.5577
     - -0.3
   * - clk_core
     - mbist
     - fast
     - 0.5391
     - 0.5390
     - +0.2
   * - clk_apb
     - mbist
     - fast
     - 0.2481
     - 0.2481
     - +0.0

The largest difference is 1.4 ps (setup slack of mbist at slow_1p08V_125C), against 5.0 ps allowed.
