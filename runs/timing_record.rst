.. This file is written by make timing-record (scripts/timing_record.py) from the
   sign-off run of R10; it is not edited by hand.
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
     - ``u_softbuf.u_sram3.u_macro/A_DOUT[1]``
     - ``u_mbist.g_sbuf[3].u_collar.captured[1]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.628
     - SRAM access 6.763
   * -
     - ``u_softbuf.u_sram7.u_macro/A_DOUT[6]``
     - ``u_mbist.g_sbuf[7].u_collar.captured[6]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.673
     - SRAM access 6.763
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[8]``
     - ``u_softbuf.captured[168]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.708
     - SRAM access 6.737
   * -
     - ``u_softbuf.u_sram7.u_macro/A_DOUT[7]``
     - ``u_mbist.g_sbuf[7].u_collar.captured[7]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.720
     - SRAM access 6.768
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[24]``
     - ``u_softbuf.captured[184]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.721
     - SRAM access 6.792
   * - shift
     - ``u_cdc.core_cfg_valid$_DFFE_PP0P_/Q``
     - ``u_cdc.u_core_ready_sync.first$_DFF_PP0_/D``
     - clk_core to clk_apb
     - max delay
     - +7.615
     - clock-to-Q 0.622
   * -
     - ``u_cdc.status_hold_core[46]$_DFFE_PP_/Q``
     - ``u_cdc.apb_hits[14]$_DFFE_PP0P_/D``
     - clk_core to clk_apb
     - max delay
     - +7.684
     - clock-to-Q 0.442
   * -
     - ``u_cdc.cfg_hold_apb[119]$_DFFE_PP_/Q``
     - ``u_cdc.core_id_value[112]$_DFFE_PP0P_/D``
     - clk_apb to clk_core
     - max delay
     - +7.708
     - clock-to-Q 0.423
   * -
     - ``u_cdc.cfg_hold_apb[30]$_DFFE_PP_/Q``
     - ``u_cdc.core_id_value[23]$_DFFE_PP0P_/D``
     - clk_apb to clk_core
     - max delay
     - +7.710
     - clock-to-Q 0.422
   * -
     - ``u_cdc.cfg_hold_apb[74]$_DFFE_PP_/Q``
     - ``u_cdc.core_id_value[67]$_DFFE_PP0P_/D``
     - clk_apb to clk_core
     - max delay
     - +7.714
     - clock-to-Q 0.416
   * - mbist
     - ``u_softbuf.u_sram3.u_macro/A_DOUT[1]``
     - ``u_mbist.g_sbuf[3].u_collar.captured[1]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.628
     - SRAM access 6.763
   * -
     - ``u_softbuf.u_sram7.u_macro/A_DOUT[6]``
     - ``u_mbist.g_sbuf[7].u_collar.captured[6]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.673
     - SRAM access 6.763
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[8]``
     - ``u_softbuf.captured[168]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.708
     - SRAM access 6.737
   * -
     - ``u_softbuf.u_sram7.u_macro/A_DOUT[7]``
     - ``u_mbist.g_sbuf[7].u_collar.captured[7]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.720
     - SRAM access 6.768
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[24]``
     - ``u_softbuf.captured[184]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.721
     - SRAM access 6.792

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
     - 1.063
     - 6.763
     - 0.241
     - 0.537
     - 0.065
     - 1.134
     - 0.332
     - 0.260
     - 0.054
     - +0.628
   * - shift
     - 0.000
     - 0.622
     - 0.000
     - 0.000
     - 0.013
     - 0.000
     - 0.450
     - 0.000
     - 0.000
     - +7.615
   * - mbist
     - 1.063
     - 6.763
     - 0.241
     - 0.537
     - 0.065
     - 1.134
     - 0.332
     - 0.260
     - 0.054
     - +0.628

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
     - ``u_ingest.wr_llr[19]$_DFFE_PP0P_/Q``
     - ``u_softbuf.u_sram7.u_macro/A_DIN[7]``
     - clk_core
     - hold
     - +0.132
     - library hold time 0.336
   * -
     - ``u_ingest.wr_llr[19]$_DFFE_PP0P_/Q``
     - ``u_softbuf.u_sram7.u_macro/A_DIN[13]``
     - clk_core
     - hold
     - +0.134
     - library hold time 0.335
   * -
     - ``u_regs.prdata[21]$_DFFE_PP0P_/Q``
     - ``apb_prdata[21]``
     - clk_apb
     - output hold
     - +0.134
     - uncertainty 0.050
   * -
     - ``u_decoder.u_acs.metric[365]$_DFFE_PP0P_/Q``
     - ``u_decoder.u_acs.metric[366]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.134
     - capture clock lateness 0.071
   * -
     - ``u_regs.prdata[25]$_DFFE_PP0P_/Q``
     - ``apb_prdata[25]``
     - clk_apb
     - output hold
     - +0.137
     - uncertainty 0.050
   * - shift
     - ``scan_in[5]``
     - ``u_cdc.core_id_value[3]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.120
     - capture clock lateness 0.051
   * -
     - ``u_ingest.wr_llr[19]$_DFFE_PP0P_/Q``
     - ``u_softbuf.u_sram7.u_macro/A_DIN[7]``
     - clk_core
     - hold
     - +0.132
     - library hold time 0.336
   * -
     - ``u_ingest.wr_llr[19]$_DFFE_PP0P_/Q``
     - ``u_softbuf.u_sram7.u_macro/A_DIN[13]``
     - clk_core
     - hold
     - +0.134
     - library hold time 0.335
   * -
     - ``u_regs.prdata[21]$_DFFE_PP0P_/Q``
     - ``apb_prdata[21]``
     - clk_apb
     - output hold
     - +0.134
     - uncertainty 0.050
   * -
     - ``u_decoder.u_acs.metric[365]$_DFFE_PP0P_/Q``
     - ``u_decoder.u_acs.metric[366]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.134
     - capture clock lateness 0.071
   * - mbist
     - ``u_ingest.wr_llr[19]$_DFFE_PP0P_/Q``
     - ``u_softbuf.u_sram7.u_macro/A_DIN[7]``
     - clk_core
     - hold
     - +0.132
     - library hold time 0.336
   * -
     - ``u_ingest.wr_llr[19]$_DFFE_PP0P_/Q``
     - ``u_softbuf.u_sram7.u_macro/A_DIN[13]``
     - clk_core
     - hold
     - +0.134
     - library hold time 0.335
   * -
     - ``u_regs.prdata[21]$_DFFE_PP0P_/Q``
     - ``apb_prdata[21]``
     - clk_apb
     - output hold
     - +0.134
     - uncertainty 0.050
   * -
     - ``u_decoder.u_acs.metric[365]$_DFFE_PP0P_/Q``
     - ``u_decoder.u_acs.metric[366]$_DFFE_PP0P_/SCD``
     - clk_core
     - hold
     - +0.134
     - capture clock lateness 0.071
   * -
     - ``u_regs.prdata[25]$_DFFE_PP0P_/Q``
     - ``apb_prdata[25]``
     - clk_apb
     - output hold
     - +0.137
     - uncertainty 0.050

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
     - 0.530
     - 0.461
     - 0.498
     - 0.336
     - 0.050
     - -0.026
     - +0.132
   * - shift
     - 0.519
     - 0.117
     - 0.570
     - -0.103
     - 0.050
     - 0.000
     - +0.120
   * - mbist
     - 0.530
     - 0.461
     - 0.498
     - 0.336
     - 0.050
     - -0.026
     - +0.132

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
     - +2.135
     - ``u_ingest.skid_tail[16]$_DFF_PP0_/RESET_B``
     - +0.497
     - ``u_ingest.set_id_value[140]$_DFFE_PP0P_/RESET_B``
   * - ``rst_core_n``
     - shift
     - none
     - held at 1 by case analysis
     - none
     - held at 1 by case analysis
   * - ``rst_core_n``
     - mbist
     - +2.135
     - ``u_ingest.skid_tail[16]$_DFF_PP0_/RESET_B``
     - +0.497
     - ``u_ingest.set_id_value[140]$_DFFE_PP0P_/RESET_B``
   * - ``rst_apb_n``
     - func
     - +17.145
     - ``u_regs.prdata[25]$_DFFE_PP0P_/RESET_B``
     - +0.325
     - ``u_cdc.apb_dropped[9]$_DFFE_PP0P_/RESET_B``
   * - ``rst_apb_n``
     - shift
     - none
     - held at 1 by case analysis
     - none
     - held at 1 by case analysis
   * - ``rst_apb_n``
     - mbist
     - +17.145
     - ``u_regs.prdata[25]$_DFFE_PP0P_/RESET_B``
     - +0.325
     - ``u_cdc.apb_dropped[9]$_DFFE_PP0P_/RESET_B``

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
     - 1,110
     - 5 to 36
     - ``_26986_ (sg13g2_mux2_1)``
     - ``u_cdc.cfg_req_core$_DFFE_PP0P_/SCD``
   * - ``rst_apb_n``
     - ``u_apb_reset.second$_DFF_PN0_/Q``
     - 235
     - 63
     - 2 to 7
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
     - 0.939
     - 1.199
     - 1.275
     - 0.336
     - 0.131
     - 0.628
     - -0.418
     - 100.2
     - 168.7
   * - clk_core
     - func
     - fast
     - 0.433
     - 0.546
     - 0.582
     - 0.149
     - 0.067
     - 0.424
     - -0.217
     - 43.5
     - 85.1
   * - clk_core
     - shift
     - slow
     - 0.939
     - 1.199
     - 1.275
     - 0.336
     - 0.131
     - 0.628
     - -0.418
     - 100.2
     - 168.7
   * - clk_core
     - shift
     - fast
     - 0.433
     - 0.546
     - 0.582
     - 0.149
     - 0.067
     - 0.424
     - -0.217
     - 43.5
     - 85.1
   * - clk_core
     - mbist
     - slow
     - 0.939
     - 1.199
     - 1.275
     - 0.336
     - 0.131
     - 0.628
     - -0.418
     - 100.2
     - 168.7
   * - clk_core
     - mbist
     - fast
     - 0.433
     - 0.546
     - 0.582
     - 0.149
     - 0.067
     - 0.424
     - -0.217
     - 43.5
     - 85.1
   * - clk_apb
     - func
     - slow
     - 0.554
     - 0.566
     - 0.578
     - 0.024
     - 0.024
     - 0.660
     - -0.107
     - 71.4
     - 148.0
   * - clk_apb
     - func
     - fast
     - 0.245
     - 0.252
     - 0.259
     - 0.015
     - 0.015
     - 0.628
     - -0.080
     - 30.8
     - 70.7
   * - clk_apb
     - shift
     - slow
     - 0.554
     - 0.566
     - 0.578
     - 0.024
     - 0.024
     - 0.660
     - -0.107
     - 71.4
     - 148.0
   * - clk_apb
     - shift
     - fast
     - 0.245
     - 0.252
     - 0.259
     - 0.015
     - 0.015
     - 0.628
     - -0.080
     - 30.8
     - 70.7
   * - clk_apb
     - mbist
     - slow
     - 0.554
     - 0.566
     - 0.578
     - 0.024
     - 0.024
     - 0.660
     - -0.107
     - 71.4
     - 148.0
   * - clk_apb
     - mbist
     - fast
     - 0.245
     - 0.252
     - 0.259
     - 0.015
     - 0.015
     - 0.628
     - -0.080
     - 30.8
     - 70.7

4 Clock gates
=============

The netlist has no clock gates.

5 SRAM read paths
=================

The following table gives the worst read path of each SRAM in the func mode, in ns: its setup slack at the slow corner and hold slack at the fast corner, each with the launch latency at the SRAM's clock pin, the capture latency at the register and the common-path credit (CRPR).

.. list-table::
   :header-rows: 1
   :widths: 20 20 7 7 7 6 7 7 7 6

   * - SRAM
     - Endpoint
     - Setup
     - Launch
     - Capture
     - CRPR
     - Hold
     - Launch
     - Capture
     - CRPR
   * - ``u_decoder.u_survivor.u_sram0.u_macro``
     - ``u_decoder.u_survivor.captured[54]$_DFFE_PP0P_/D``
     - +1.821
     - 0.986
     - 1.120
     - 0.035
     - +1.838
     - 0.412
     - 0.590
     - -0.017
   * - ``u_decoder.u_survivor.u_sram1.u_macro``
     - ``u_decoder.u_survivor.captured[66]$_DFFE_PP0P_/D``
     - +1.795
     - 1.079
     - 1.116
     - 0.035
     - +1.860
     - 0.444
     - 0.575
     - -0.017
   * - ``u_fifo.u_sram_high.u_macro``
     - ``u_fifo.captured[52]$_DFFE_PP0P_/D``
     - +1.548
     - 1.060
     - 1.139
     - 0.071
     - +1.803
     - 0.435
     - 0.578
     - -0.033
   * - ``u_fifo.u_sram_low.u_macro``
     - ``u_fifo.captured[13]$_DFFE_PP0P_/D``
     - +1.673
     - 1.042
     - 1.138
     - 0.071
     - +1.809
     - 0.437
     - 0.578
     - -0.033
   * - ``u_softbuf.u_sram0.u_macro``
     - ``u_softbuf.captured[29]$_DFFE_PP0P_/D``
     - +0.830
     - 1.117
     - 1.130
     - 0.071
     - +2.295
     - 0.458
     - 0.590
     - -0.033
   * - ``u_softbuf.u_sram1.u_macro``
     - ``u_mbist.g_sbuf[1].u_collar.captured[9]$_DFFE_PP0P_/D``
     - +0.828
     - 1.114
     - 1.131
     - 0.054
     - +2.301
     - 0.456
     - 0.591
     - -0.026
   * - ``u_softbuf.u_sram2.u_macro``
     - ``u_mbist.g_sbuf[2].u_collar.captured[30]$_DFFE_PP0P_/D``
     - +0.737
     - 1.111
     - 1.136
     - 0.071
     - +2.293
     - 0.442
     - 0.590
     - -0.033
   * - ``u_softbuf.u_sram3.u_macro``
     - ``u_mbist.g_sbuf[3].u_collar.captured[1]$_DFFE_PP0P_/D``
     - +0.628
     - 1.063
     - 1.134
     - 0.054
     - +2.272
     - 0.446
     - 0.589
     - -0.026
   * - ``u_softbuf.u_sram4.u_macro``
     - ``u_softbuf.captured[150]$_DFFE_PP0P_/D``
     - +0.865
     - 1.089
     - 1.116
     - 0.054
     - +2.284
     - 0.460
     - 0.596
     - -0.026
   * - ``u_softbuf.u_sram5.u_macro``
     - ``u_softbuf.captured[168]$_DFFE_PP0P_/D``
     - +0.708
     - 1.086
     - 1.159
     - 0.071
     - +2.211
     - 0.458
     - 0.592
     - -0.033
   * - ``u_softbuf.u_sram6.u_macro``
     - ``u_softbuf.captured[221]$_DFFE_PP0P_/D``
     - +0.834
     - 1.226
     - 1.173
     - 0.071
     - +2.335
     - 0.514
     - 0.596
     - -0.033
   * - ``u_softbuf.u_sram7.u_macro``
     - ``u_mbist.g_sbuf[7].u_collar.captured[6]$_DFFE_PP0P_/D``
     - +0.673
     - 1.088
     - 1.160
     - 0.071
     - +2.287
     - 0.451
     - 0.608
     - -0.033

6 Agreement with the sign-off
=============================

The following table gives the worst late and early slack of each session in ns, as this timer gives it and on the sign-off's basis, against the figures of the sign-off run (``build/signoff/ambd``), with the difference in ps. On the sign-off's basis the latency of an output delay's reference register is taken late in setup and early in hold, without CRPR.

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
     - +0.6281
     - +0.6281
     - +0.6307
     - -2.6
     - +0.3337
     - +0.3337
     - +0.3338
     - -0.1
   * - func
     - fast
     - +2.2442
     - +2.2653
     - +2.2653
     - +0.0
     - +0.1320
     - +0.1320
     - +0.1318
     - +0.2
   * - shift
     - slow
     - +7.6150
     - +7.6150
     - +7.6157
     - -0.7
     - +0.3336
     - +0.3336
     - +0.3338
     - -0.2
   * - shift
     - fast
     - +8.2989
     - +8.2989
     - +8.2989
     - +0.0
     - +0.1196
     - +0.1196
     - +0.1199
     - -0.3
   * - mbist
     - slow
     - +0.6281
     - +0.6281
     - +0.6307
     - -2.6
     - +0.3337
     - +0.3337
     - +0.3338
     - -0.1
   * - mbist
     - fast
     - +2.2442
     - +2.2653
     - +2.2653
     - +0.0
     - +0.1320
     - +0.1320
     - +0.1318
     - +0.2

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
     - 1.1998
     - 1.2000
     - -0.2
   * - clk_apb
     - func
     - slow
     - 0.5660
     - 0.5664
     - -0.4
   * - clk_core
     - func
     - fast
     - 0.5465
     - 0.5464
     - +0.1
   * - clk_apb
     - func
     - fast
     - 0.2524
     - 0.2523
     - +0.1
   * - clk_core
     - shift
     - slow
     - 1.1998
     - 1.2000
     - -0.2
   * - clk_apb
     - shift
     - slow
     - 0.5660
     - 0.5664
     - -0.4
   * - clk_core
     - shift
     - fast
     - 0.5465
     - 0.5464
     - +0.1
   * - clk_apb
     - shift
     - fast
     - 0.2524
     - 0.2523
     - +0.1
   * - clk_core
     - mbist
     - slow
     - 1.1998
     - 1.2000
     - -0.2
   * - clk_apb
     - mbist
     - slow
     - 0.5660
     - 0.5664
     - -0.4
   * - clk_core
     - mbist
     - fast
     - 0.5465
     - 0.5464
     - +0.1
   * - clk_apb
     - mbist
     - fast
     - 0.2524
     - 0.2523
     - +0.1

The largest difference is 2.6 ps (setup slack of mbist at slow_1p08V_125C), against 5.0 ps allowed.
