.. This file is written by make timing-record (scripts/timing_record.py) from the
   sign-off run of R17; it is not edited by hand.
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
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[1]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[1]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.591
     - SRAM access 6.754
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[9]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[9]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.596
     - SRAM access 6.751
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[18]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[18]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.608
     - SRAM access 6.753
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[21]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[21]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.617
     - SRAM access 6.753
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[13]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[13]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.620
     - SRAM access 6.742
   * - shift
     - ``u_cdc.core_cfg_valid$_DFF_PP0_/Q``
     - ``u_cdc.u_core_ready_sync.first$_DFF_PP0_/D``
     - clk_core to clk_apb
     - max delay
     - +7.585
     - clock-to-Q 0.666
   * -
     - ``u_cdc.apb_cfg_busy$_DFFE_PP1P_/Q``
     - ``u_cdc.u_cfg_busy_sync.first$_DFF_PP0_/D``
     - clk_apb to clk_core
     - max delay
     - +7.724
     - clock-to-Q 0.478
   * -
     - ``u_cdc.cfg_ack_apb$_DFFE_PP0P_/Q``
     - ``u_cdc.u_cfg_ack_sync.first$_DFF_PP1_/D``
     - clk_apb to clk_core
     - max delay
     - +7.887
     - clock-to-Q 0.374
   * -
     - ``u_cdc.cfg_req_core$_DFFE_PP0P_/Q``
     - ``u_cdc.u_cfg_req_sync.first$_DFF_PP0_/D``
     - clk_core to clk_apb
     - max delay
     - +7.918
     - clock-to-Q 0.431
   * -
     - ``u_cdc.status_req_apb$_DFFE_PP0P_/Q``
     - ``u_cdc.u_status_req_sync.first$_DFF_PP0_/D``
     - clk_apb to clk_core
     - max delay
     - +7.925
     - clock-to-Q 0.411
   * - mbist
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[1]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[1]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.591
     - SRAM access 6.754
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[9]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[9]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.596
     - SRAM access 6.751
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[18]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[18]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.608
     - SRAM access 6.753
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[21]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[21]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.617
     - SRAM access 6.753
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[13]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[13]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.620
     - SRAM access 6.742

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
     - 1.855
     - 6.754
     - 0.118
     - 0.624
     - 0.091
     - 1.795
     - 0.318
     - 0.260
     - 0.116
     - +0.591
   * - shift
     - 0.000
     - 0.666
     - 0.000
     - 0.000
     - 0.011
     - 0.000
     - 0.438
     - 0.000
     - 0.000
     - +7.585
   * - mbist
     - 1.855
     - 6.754
     - 0.118
     - 0.624
     - 0.091
     - 1.795
     - 0.318
     - 0.260
     - 0.116
     - +0.591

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
     - ``u_fifo.res_data[28]$_DFFE_PP0P_/Q``
     - ``res_data[28]``
     - clk_core
     - output hold
     - +0.133
     - capture clock lateness 0.078
   * -
     - ``u_fifo.res_data[27]$_DFFE_PP0P_/Q``
     - ``res_data[27]``
     - clk_core
     - output hold
     - +0.133
     - capture clock lateness 0.078
   * -
     - ``u_fifo.res_data[4]$_DFFE_PP0P_/Q``
     - ``res_data[4]``
     - clk_core
     - output hold
     - +0.134
     - capture clock lateness 0.096
   * -
     - ``u_fifo.res_data[25]$_DFFE_PP0P_/Q``
     - ``res_data[25]``
     - clk_core
     - output hold
     - +0.135
     - capture clock lateness 0.078
   * -
     - ``u_fifo.res_data[35]$_DFFE_PP0P_/Q``
     - ``res_data[35]``
     - clk_core
     - output hold
     - +0.135
     - capture clock lateness 0.080
   * - shift
     - ``u_fifo.res_data[28]$_DFFE_PP0P_/Q``
     - ``res_data[28]``
     - clk_core
     - output hold
     - +0.133
     - capture clock lateness 0.078
   * -
     - ``u_fifo.res_data[27]$_DFFE_PP0P_/Q``
     - ``res_data[27]``
     - clk_core
     - output hold
     - +0.133
     - capture clock lateness 0.078
   * -
     - ``u_fifo.res_data[4]$_DFFE_PP0P_/Q``
     - ``res_data[4]``
     - clk_core
     - output hold
     - +0.134
     - capture clock lateness 0.096
   * -
     - ``u_fifo.res_data[25]$_DFFE_PP0P_/Q``
     - ``res_data[25]``
     - clk_core
     - output hold
     - +0.135
     - capture clock lateness 0.078
   * -
     - ``u_fifo.res_data[35]$_DFFE_PP0P_/Q``
     - ``res_data[35]``
     - clk_core
     - output hold
     - +0.135
     - capture clock lateness 0.080
   * - mbist
     - ``u_fifo.res_data[28]$_DFFE_PP0P_/Q``
     - ``res_data[28]``
     - clk_core
     - output hold
     - +0.133
     - capture clock lateness 0.078
   * -
     - ``u_fifo.res_data[27]$_DFFE_PP0P_/Q``
     - ``res_data[27]``
     - clk_core
     - output hold
     - +0.133
     - capture clock lateness 0.078
   * -
     - ``u_fifo.res_data[4]$_DFFE_PP0P_/Q``
     - ``res_data[4]``
     - clk_core
     - output hold
     - +0.134
     - capture clock lateness 0.096
   * -
     - ``u_fifo.res_data[25]$_DFFE_PP0P_/Q``
     - ``res_data[25]``
     - clk_core
     - output hold
     - +0.135
     - capture clock lateness 0.078
   * -
     - ``u_fifo.res_data[35]$_DFFE_PP0P_/Q``
     - ``res_data[35]``
     - clk_core
     - output hold
     - +0.135
     - capture clock lateness 0.080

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
     - 0.719
     - 0.237
     - 0.798
     - 0.000
     - 0.050
     - -0.025
     - +0.133
   * - shift
     - 0.719
     - 0.237
     - 0.798
     - 0.000
     - 0.050
     - -0.025
     - +0.133
   * - mbist
     - 0.719
     - 0.237
     - 0.798
     - 0.000
     - 0.050
     - -0.025
     - +0.133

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
     - +5.762
     - ``u_decoder.u_acs.metric[275]$_DFF_PP0_/RESET_B``
     - +0.658
     - ``u_cdc.core_id_value[89]$_DFF_PP0_/RESET_B``
   * - ``rst_core_n``
     - shift
     - none
     - held at 1 by case analysis
     - none
     - held at 1 by case analysis
   * - ``rst_core_n``
     - mbist
     - +5.762
     - ``u_decoder.u_acs.metric[275]$_DFF_PP0_/RESET_B``
     - +0.658
     - ``u_cdc.core_id_value[89]$_DFF_PP0_/RESET_B``
   * - ``rst_apb_n``
     - func
     - +17.485
     - ``u_regs.g_id[6].value[0]$_DFF_PP0_/RESET_B``
     - +0.458
     - ``u_regs.prdata[17]$_DFF_PP0_/RESET_B``
   * - ``rst_apb_n``
     - shift
     - none
     - held at 1 by case analysis
     - none
     - held at 1 by case analysis
   * - ``rst_apb_n``
     - mbist
     - +17.485
     - ``u_regs.g_id[6].value[0]$_DFF_PP0_/RESET_B``
     - +0.458
     - ``u_regs.prdata[17]$_DFF_PP0_/RESET_B``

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
     - 4,476
     - 657
     - 5 to 5
     - ``_20682_ (sg13g2_mux2_1)``, ``_20684_ (sg13g2_nor4_1)``, ``_20687_ (sg13g2_nand3_1)``, ``_20689_ (sg13g2_or2_1)``, ``_20690_ (sg13g2_nor4_1)``, ``_20691_ (sg13g2_nand2_1)``, ``_20695_ (sg13g2_nand2_1)``, ``_20728_ (sg13g2_or2_1)``, ``_20729_ (sg13g2_or2_1)``, ``_20734_ (sg13g2_or2_1)``, ``_20737_ (sg13g2_o21ai_1)``, ``_20738_ (sg13g2_o21ai_1)``, ``_20740_ (sg13g2_a21o_1)``, ``_20741_ (sg13g2_or2_1)``, ``_20742_ (sg13g2_nand2_1)``, ``_20744_ (sg13g2_nand2_1)``, ``_20745_ (sg13g2_or2_1)``, ``_20762_ (sg13g2_nand2_1)``, ``_20835_ (sg13g2_a21o_1)``, ``_20836_ (sg13g2_or2_1)``, ``_20838_ (sg13g2_nand2_1)``, ``_20839_ (sg13g2_or2_1)``, ``_20843_ (sg13g2_or2_1)``, ``_20845_ (sg13g2_nand2_1)``, ``_20972_ (sg13g2_nand2b_1)``, ``_20973_ (sg13g2_nand2_1)``, ``_20988_ (sg13g2_or2_1)``, ``_20989_ (sg13g2_a21o_1)``, ``_20991_ (sg13g2_o21ai_1)``, ``_20993_ (sg13g2_nand2_1)``, ``_20994_ (sg13g2_or2_1)``, ``_21016_ (sg13g2_or2_1)``, ``_21027_ (sg13g2_or2_1)``, ``_21028_ (sg13g2_nand2b_1)``, ``_21034_ (sg13g2_or2_1)``, ``_21035_ (sg13g2_nand2_1)``, ``_21036_ (sg13g2_or2_1)``, ``_21037_ (sg13g2_or2_1)``, ``_21041_ (sg13g2_nand2_1)``, ``_21042_ (sg13g2_or2_1)``, ``_21043_ (sg13g2_or3_1)``
     - ``u_cdc.u_config_gate.u_cell/GATE``, ``u_decoder.u_acs.u_gate.u_cell/GATE``, ``u_decoder.u_best4.u_gate_best.u_cell/GATE``, ``u_decoder.u_best4.u_gate_group.u_cell/GATE``, ``u_decoder.u_best4.u_gate_merge.u_cell/GATE``, ``u_decoder.u_best4.u_gate_sort.u_cell/GATE``, ``u_decoder.u_bmu.g_prefetch[0].u_gate.u_cell/GATE``, ``u_decoder.u_bmu.g_prefetch[1].u_gate.u_cell/GATE``, ``u_decoder.u_bmu.u_gate_read.u_cell/GATE``, ``u_decoder.u_bmu.u_gate_row.u_cell/GATE``, ``u_decoder.u_bmu.u_gate_step.u_cell/GATE``, ``u_decoder.u_crc.u_gate_check.u_cell/GATE``, ``u_decoder.u_crc.u_gate_match.u_cell/GATE``, ``u_decoder.u_crc.u_gate_result.u_cell/GATE``, ``u_decoder.u_sched.u_gate_launch.u_cell/GATE``, ``u_decoder.u_sched.u_gate_record.u_cell/GATE``, ``u_decoder.u_sched.u_gate_slot.u_cell/GATE``, ``u_decoder.u_sched.u_gate_snapshot.u_cell/GATE``, ``u_decoder.u_survivor.g_capture[0].u_gate.u_cell/GATE``, ``u_decoder.u_survivor.g_capture[1].u_gate.u_cell/GATE``, ``u_decoder.u_survivor.u_gate_write.u_cell/GATE``, ``u_decoder.u_traceback.u_gate_bits.u_cell/GATE``, ``u_decoder.u_traceback.u_gate_origin.u_cell/GATE``, ``u_decoder.u_traceback.u_gate_read.u_cell/GATE``, ``u_decoder.u_traceback.u_gate_state.u_cell/GATE``, ``u_fifo.subframes[5]$_DFFE_PP0P_/SCD``, ``u_fifo.u_gate.u_cell/GATE``, ``u_fifo.u_high_gate.u_cell/GATE``, ``u_fifo.u_low_gate.u_cell/GATE``, ``u_ingest.g_bank[0].u_gate.u_cell/GATE``, ``u_ingest.g_bank[1].u_gate.u_cell/GATE``, ``u_ingest.u_gate.u_cell/GATE``, ``u_ingest.u_held_gate.u_cell/GATE``, ``u_ingest.u_open_gate.u_cell/GATE``, ``u_ingest.u_snap_gate.u_cell/GATE``, ``u_ingest.u_write_gate.u_cell/GATE``, ``u_mbist.g_fifo[0].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_fifo[1].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[0].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[1].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[2].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[3].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[4].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[5].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[6].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[7].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_surv[0].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_surv[1].u_collar.u_gate.u_cell/GATE``, ``u_mbist.u_gate.u_cell/GATE``, ``u_softbuf.g_capture[0].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[1].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[2].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[3].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[4].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[5].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[6].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[7].u_gate.u_cell/GATE``
   * - ``rst_apb_n``
     - ``u_apb_reset.second$_DFF_PN0_/Q``
     - 235
     - 37
     - 3 to 3
     - ``_20601_ (sg13g2_mux2_1)``, ``_20603_ (sg13g2_a21o_1)``, ``_20634_ (sg13g2_o21ai_1)``, ``_20641_ (sg13g2_a21o_1)``, ``_20644_ (sg13g2_o21ai_1)``, ``_20647_ (sg13g2_o21ai_1)``, ``_20650_ (sg13g2_o21ai_1)``, ``_20651_ (sg13g2_a21o_1)``, ``_20653_ (sg13g2_o21ai_1)``, ``_20655_ (sg13g2_o21ai_1)``, ``_20658_ (sg13g2_o21ai_1)``, ``_20660_ (sg13g2_o21ai_1)``
     - ``u_cdc.u_status_gate.u_cell/GATE``, ``u_regs.g_id[0].u_gate.u_cell/GATE``, ``u_regs.g_id[1].u_gate.u_cell/GATE``, ``u_regs.g_id[2].u_gate.u_cell/GATE``, ``u_regs.g_id[3].u_gate.u_cell/GATE``, ``u_regs.g_id[4].u_gate.u_cell/GATE``, ``u_regs.g_id[5].u_gate.u_cell/GATE``, ``u_regs.g_id[6].u_gate.u_cell/GATE``, ``u_regs.g_id[7].u_gate.u_cell/GATE``, ``u_regs.pready$_DFF_PP0_/SCD``, ``u_regs.u_read_gate.u_cell/GATE``, ``u_regs.u_region_gate.u_cell/GATE``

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
     - 4,545
     - 28
     - 57
     - 946
     - 0
     - 3 to 10
   * - clk_apb
     - 380
     - 0
     - 12
     - 99
     - 0
     - 1 to 6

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
     - 0.956
     - 1.864
     - 1.950
     - 0.994
     - 0.127
     - 1.284
     - 0.822
     - 168.2
     - 243.7
   * - clk_core
     - func
     - fast
     - 0.377
     - 0.756
     - 0.801
     - 0.424
     - 0.073
     - 0.703
     - 0.326
     - 90.1
     - 101.6
   * - clk_core
     - shift
     - slow
     - 0.956
     - 1.864
     - 1.950
     - 0.994
     - 0.127
     - 1.284
     - 0.822
     - 168.2
     - 243.7
   * - clk_core
     - shift
     - fast
     - 0.377
     - 0.756
     - 0.801
     - 0.424
     - 0.073
     - 0.703
     - 0.326
     - 90.1
     - 101.6
   * - clk_core
     - mbist
     - slow
     - 0.956
     - 1.864
     - 1.950
     - 0.994
     - 0.127
     - 1.284
     - 0.822
     - 168.2
     - 243.7
   * - clk_core
     - mbist
     - fast
     - 0.377
     - 0.756
     - 0.801
     - 0.424
     - 0.073
     - 0.703
     - 0.326
     - 90.1
     - 101.6
   * - clk_apb
     - func
     - slow
     - 0.287
     - 1.063
     - 1.175
     - 0.889
     - 0.133
     - 1.454
     - 0.668
     - 111.3
     - 211.3
   * - clk_apb
     - func
     - fast
     - 0.116
     - 0.431
     - 0.467
     - 0.351
     - 0.055
     - 0.931
     - 0.227
     - 45.9
     - 86.1
   * - clk_apb
     - shift
     - slow
     - 0.287
     - 1.063
     - 1.175
     - 0.889
     - 0.133
     - 1.454
     - 0.668
     - 111.3
     - 211.3
   * - clk_apb
     - shift
     - fast
     - 0.116
     - 0.431
     - 0.467
     - 0.351
     - 0.055
     - 0.931
     - 0.227
     - 45.9
     - 86.1
   * - clk_apb
     - mbist
     - slow
     - 0.287
     - 1.063
     - 1.175
     - 0.889
     - 0.133
     - 1.454
     - 0.668
     - 111.3
     - 211.3
   * - clk_apb
     - mbist
     - fast
     - 0.116
     - 0.431
     - 0.467
     - 0.351
     - 0.055
     - 0.931
     - 0.227
     - 45.9
     - 86.1

4 Clock gates
=============

The following table gives each clock gate with the flops behind it, their mean insertion delay in ns in the func mode and how far it lies from the mean of the same clock's flops on free branches in ps, at both corners, and the worst setup slack (slow) and hold slack (fast) of the gate's enable over the modes in ns.

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 8 8 8 8 8 8

   * - Gate
     - Clock
     - Flops
     - Slow
     - Apart
     - Fast
     - Apart
     - Setup
     - Hold
   * - ``u_cdc.u_config_gate.u_cell``
     - clk_core
     - 144
     - 1.936
     - +59.7
     - 0.784
     - +16.7
     - +5.026
     - +0.869
   * - ``u_cdc.u_hold_gate.u_cell``
     - clk_apb
     - 143
     - 1.084
     - +6.0
     - 0.448
     - +25.1
     - +17.536
     - +0.536
   * - ``u_cdc.u_status_gate.u_cell``
     - clk_apb
     - 48
     - 1.047
     - -31.0
     - 0.421
     - -1.8
     - +16.961
     - +0.452
   * - ``u_cdc.u_status_hold_gate.u_cell``
     - clk_core
     - 48
     - 1.848
     - -28.5
     - 0.738
     - -30.1
     - +6.958
     - +0.430
   * - ``u_decoder.u_acs.u_gate.u_cell``
     - clk_core
     - 640
     - 1.856
     - -20.6
     - 0.759
     - -8.6
     - +4.510
     - +0.714
   * - ``u_decoder.u_best4.u_gate_best.u_cell``
     - clk_core
     - 64
     - 1.849
     - -28.0
     - 0.742
     - -25.6
     - +5.158
     - +0.524
   * - ``u_decoder.u_best4.u_gate_group.u_cell``
     - clk_core
     - 132
     - 1.873
     - -3.6
     - 0.761
     - -6.9
     - +4.033
     - +0.506
   * - ``u_decoder.u_best4.u_gate_merge.u_cell``
     - clk_core
     - 64
     - 1.874
     - -3.1
     - 0.752
     - -15.3
     - +5.102
     - +0.549
   * - ``u_decoder.u_best4.u_gate_sort.u_cell``
     - clk_core
     - 128
     - 1.846
     - -30.6
     - 0.754
     - -14.3
     - +5.056
     - +0.534
   * - ``u_decoder.u_bmu.g_prefetch[0].u_gate.u_cell``
     - clk_core
     - 120
     - 1.846
     - -31.1
     - 0.744
     - -23.8
     - +3.825
     - +0.586
   * - ``u_decoder.u_bmu.g_prefetch[1].u_gate.u_cell``
     - clk_core
     - 120
     - 1.850
     - -26.7
     - 0.746
     - -22.3
     - +3.852
     - +0.578
   * - ``u_decoder.u_bmu.u_gate_read.u_cell``
     - clk_core
     - 11
     - 1.930
     - +52.9
     - 0.794
     - +26.0
     - +4.621
     - +0.383
   * - ``u_decoder.u_bmu.u_gate_row.u_cell``
     - clk_core
     - 120
     - 1.869
     - -8.1
     - 0.750
     - -17.3
     - +3.974
     - +0.598
   * - ``u_decoder.u_bmu.u_gate_step.u_cell``
     - clk_core
     - 101
     - 1.859
     - -17.7
     - 0.774
     - +5.8
     - +4.340
     - +0.650
   * - ``u_decoder.u_crc.u_gate_check.u_cell``
     - clk_core
     - 68
     - 1.874
     - -3.2
     - 0.760
     - -7.8
     - +5.291
     - +0.489
   * - ``u_decoder.u_crc.u_gate_match.u_cell``
     - clk_core
     - 32
     - 1.870
     - -6.4
     - 0.742
     - -25.8
     - +5.314
     - +0.459
   * - ``u_decoder.u_crc.u_gate_result.u_cell``
     - clk_core
     - 65
     - 1.884
     - +7.1
     - 0.763
     - -4.8
     - +5.179
     - +0.535
   * - ``u_decoder.u_sched.u_gate_launch.u_cell``
     - clk_core
     - 17
     - 1.847
     - -30.1
     - 0.759
     - -9.2
     - +4.488
     - +0.612
   * - ``u_decoder.u_sched.u_gate_record.u_cell``
     - clk_core
     - 72
     - 1.893
     - +16.1
     - 0.761
     - -6.6
     - +3.385
     - +0.748
   * - ``u_decoder.u_sched.u_gate_slot.u_cell``
     - clk_core
     - 16
     - 1.859
     - -17.7
     - 0.762
     - -5.6
     - +3.605
     - +0.689
   * - ``u_decoder.u_sched.u_gate_snapshot.u_cell``
     - clk_core
     - 159
     - 1.863
     - -13.7
     - 0.747
     - -20.5
     - +4.961
     - +0.701
   * - ``u_decoder.u_survivor.g_capture[0].u_gate.u_cell``
     - clk_core
     - 64
     - 1.884
     - +7.3
     - 0.763
     - -4.5
     - +4.893
     - +0.515
   * - ``u_decoder.u_survivor.g_capture[1].u_gate.u_cell``
     - clk_core
     - 64
     - 1.853
     - -23.7
     - 0.759
     - -8.4
     - +5.734
     - +0.501
   * - ``u_decoder.u_survivor.u_gate_write.u_cell``
     - clk_core
     - 72
     - 1.880
     - +3.4
     - 0.774
     - +6.5
     - +3.711
     - +0.659
   * - ``u_decoder.u_traceback.u_gate_bits.u_cell``
     - clk_core
     - 224
     - 1.873
     - -3.5
     - 0.764
     - -4.2
     - +5.231
     - +0.558
   * - ``u_decoder.u_traceback.u_gate_origin.u_cell``
     - clk_core
     - 24
     - 1.838
     - -39.0
     - 0.737
     - -31.1
     - +4.858
     - +0.688
   * - ``u_decoder.u_traceback.u_gate_read.u_cell``
     - clk_core
     - 7
     - 1.849
     - -28.0
     - 0.755
     - -13.0
     - +4.778
     - +0.360
   * - ``u_decoder.u_traceback.u_gate_state.u_cell``
     - clk_core
     - 24
     - 1.852
     - -24.6
     - 0.742
     - -25.9
     - +4.591
     - +0.448
   * - ``u_fifo.u_gate.u_cell``
     - clk_core
     - 133
     - 1.886
     - +8.8
     - 0.754
     - -13.6
     - +3.931
     - +0.731
   * - ``u_fifo.u_high_gate.u_cell``
     - clk_core
     - 32
     - 1.897
     - +20.3
     - 0.768
     - +0.1
     - +4.833
     - +0.520
   * - ``u_fifo.u_low_gate.u_cell``
     - clk_core
     - 32
     - 1.864
     - -12.9
     - 0.746
     - -21.4
     - +4.850
     - +0.515
   * - ``u_ingest.g_bank[0].u_gate.u_cell``
     - clk_core
     - 144
     - 1.888
     - +10.8
     - 0.757
     - -10.8
     - +2.095
     - +0.805
   * - ``u_ingest.g_bank[1].u_gate.u_cell``
     - clk_core
     - 144
     - 1.879
     - +2.6
     - 0.753
     - -14.3
     - +2.076
     - +0.686
   * - ``u_ingest.u_gate.u_cell``
     - clk_core
     - 110
     - 1.885
     - +8.0
     - 0.761
     - -6.7
     - +3.199
     - +0.789
   * - ``u_ingest.u_held_gate.u_cell``
     - clk_core
     - 192
     - 1.895
     - +18.1
     - 0.787
     - +19.5
     - +1.916
     - +0.688
   * - ``u_ingest.u_open_gate.u_cell``
     - clk_core
     - 15
     - 1.886
     - +8.9
     - 0.751
     - -17.0
     - +2.946
     - +0.992
   * - ``u_ingest.u_snap_gate.u_cell``
     - clk_core
     - 143
     - 1.874
     - -3.0
     - 0.762
     - -5.8
     - +1.092
     - +0.631
   * - ``u_ingest.u_write_gate.u_cell``
     - clk_core
     - 73
     - 1.897
     - +20.0
     - 0.772
     - +4.5
     - +1.156
     - +0.779
   * - ``u_mbist.g_fifo[0].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.843
     - -34.1
     - 0.749
     - -19.1
     - +2.812
     - +0.841
   * - ``u_mbist.g_fifo[1].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.887
     - +10.3
     - 0.769
     - +1.1
     - +2.426
     - +0.974
   * - ``u_mbist.g_sbuf[0].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.890
     - +13.2
     - 0.773
     - +4.8
     - +2.525
     - +0.882
   * - ``u_mbist.g_sbuf[1].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.840
     - -36.6
     - 0.738
     - -29.9
     - +2.578
     - +0.879
   * - ``u_mbist.g_sbuf[2].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.882
     - +5.5
     - 0.784
     - +16.2
     - +2.527
     - +0.881
   * - ``u_mbist.g_sbuf[3].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.887
     - +10.1
     - 0.771
     - +3.0
     - +2.547
     - +0.909
   * - ``u_mbist.g_sbuf[4].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.877
     - -0.1
     - 0.754
     - -14.2
     - +3.493
     - +0.588
   * - ``u_mbist.g_sbuf[5].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.886
     - +9.4
     - 0.760
     - -8.2
     - +3.508
     - +0.576
   * - ``u_mbist.g_sbuf[6].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.919
     - +42.5
     - 0.781
     - +12.7
     - +3.490
     - +0.590
   * - ``u_mbist.g_sbuf[7].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.844
     - -32.6
     - 0.740
     - -27.7
     - +3.440
     - +0.609
   * - ``u_mbist.g_surv[0].u_collar.u_gate.u_cell``
     - clk_core
     - 72
     - 1.883
     - +6.3
     - 0.762
     - -6.1
     - +2.462
     - +0.968
   * - ``u_mbist.g_surv[1].u_collar.u_gate.u_cell``
     - clk_core
     - 72
     - 1.914
     - +37.0
     - 0.779
     - +11.5
     - +2.867
     - +0.828
   * - ``u_mbist.u_gate.u_cell``
     - clk_core
     - 14
     - 1.835
     - -42.0
     - 0.755
     - -12.9
     - +4.510
     - +0.407
   * - ``u_regs.g_id[0].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.064
     - -13.8
     - 0.425
     - +2.5
     - +8.042
     - +0.471
   * - ``u_regs.g_id[1].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.079
     - +0.9
     - 0.432
     - +9.6
     - +7.712
     - +0.484
   * - ``u_regs.g_id[2].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.079
     - +1.1
     - 0.431
     - +8.0
     - +7.680
     - +0.520
   * - ``u_regs.g_id[3].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.119
     - +41.1
     - 0.443
     - +20.1
     - +7.831
     - +0.506
   * - ``u_regs.g_id[4].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.130
     - +51.9
     - 0.445
     - +22.6
     - +7.836
     - +0.513
   * - ``u_regs.g_id[5].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.169
     - +91.4
     - 0.460
     - +37.8
     - +7.787
     - +0.465
   * - ``u_regs.g_id[6].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.045
     - -32.7
     - 0.429
     - +6.1
     - +7.736
     - +0.525
   * - ``u_regs.g_id[7].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.056
     - -21.6
     - 0.432
     - +9.0
     - +7.753
     - +0.525
   * - ``u_regs.u_read_gate.u_cell``
     - clk_apb
     - 33
     - 1.056
     - -22.0
     - 0.431
     - +8.8
     - +9.973
     - +0.359
   * - ``u_regs.u_region_gate.u_cell``
     - clk_apb
     - 7
     - 1.123
     - +45.1
     - 0.453
     - +30.1
     - +8.162
     - +0.337
   * - ``u_softbuf.g_capture[0].u_gate.u_cell``
     - clk_core
     - 30
     - 1.877
     - -0.3
     - 0.775
     - +7.1
     - +3.727
     - +0.590
   * - ``u_softbuf.g_capture[1].u_gate.u_cell``
     - clk_core
     - 30
     - 1.838
     - -39.2
     - 0.730
     - -37.6
     - +3.757
     - +0.598
   * - ``u_softbuf.g_capture[2].u_gate.u_cell``
     - clk_core
     - 30
     - 1.884
     - +7.4
     - 0.779
     - +11.2
     - +3.724
     - +0.593
   * - ``u_softbuf.g_capture[3].u_gate.u_cell``
     - clk_core
     - 30
     - 1.876
     - -0.5
     - 0.749
     - -19.0
     - +3.734
     - +0.602
   * - ``u_softbuf.g_capture[4].u_gate.u_cell``
     - clk_core
     - 30
     - 1.870
     - -7.1
     - 0.741
     - -26.8
     - +3.528
     - +0.588
   * - ``u_softbuf.g_capture[5].u_gate.u_cell``
     - clk_core
     - 30
     - 1.887
     - +10.4
     - 0.758
     - -9.7
     - +3.673
     - +0.513
   * - ``u_softbuf.g_capture[6].u_gate.u_cell``
     - clk_core
     - 30
     - 1.836
     - -40.3
     - 0.738
     - -30.0
     - +3.645
     - +0.531
   * - ``u_softbuf.g_capture[7].u_gate.u_cell``
     - clk_core
     - 30
     - 1.876
     - -1.1
     - 0.747
     - -20.7
     - +3.596
     - +0.548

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
     - ``u_mbist.g_surv[0].u_collar.captured[63]$_DFFE_PP0P_/D``
     - +2.002
     - 1.625
     - 1.766
     - 0.114
     - +1.719
     - 0.610
     - 0.809
     - -0.035
   * - ``u_decoder.u_survivor.u_sram1.u_macro``
     - ``u_mbist.g_surv[1].u_collar.captured[8]$_DFFE_PP0P_/D``
     - +1.465
     - 1.744
     - 1.799
     - 0.118
     - +1.871
     - 0.648
     - 0.798
     - -0.047
   * - ``u_fifo.u_sram_high.u_macro``
     - ``u_mbist.g_fifo[1].u_collar.captured[23]$_DFFE_PP0P_/D``
     - +1.616
     - 1.661
     - 1.791
     - 0.115
     - +1.691
     - 0.609
     - 0.811
     - -0.046
   * - ``u_fifo.u_sram_low.u_macro``
     - ``u_mbist.g_fifo[0].u_collar.captured[1]$_DFFE_PP0P_/D``
     - +1.776
     - 1.659
     - 1.746
     - 0.115
     - +1.716
     - 0.607
     - 0.784
     - -0.046
   * - ``u_softbuf.u_sram0.u_macro``
     - ``u_mbist.g_sbuf[0].u_collar.captured[29]$_DFFE_PP0P_/D``
     - +0.699
     - 1.836
     - 1.789
     - 0.093
     - +2.256
     - 0.686
     - 0.814
     - -0.035
   * - ``u_softbuf.u_sram1.u_macro``
     - ``u_mbist.g_sbuf[1].u_collar.captured[5]$_DFFE_PP0P_/D``
     - +0.729
     - 1.766
     - 1.744
     - 0.128
     - +2.294
     - 0.656
     - 0.764
     - -0.051
   * - ``u_softbuf.u_sram2.u_macro``
     - ``u_mbist.g_sbuf[2].u_collar.captured[22]$_DFFE_PP0P_/D``
     - +0.662
     - 1.782
     - 1.788
     - 0.093
     - +2.233
     - 0.674
     - 0.819
     - -0.035
   * - ``u_softbuf.u_sram3.u_macro``
     - ``u_mbist.g_sbuf[3].u_collar.captured[8]$_DFFE_PP0P_/D``
     - +0.713
     - 1.794
     - 1.784
     - 0.118
     - +2.255
     - 0.676
     - 0.788
     - -0.025
   * - ``u_softbuf.u_sram4.u_macro``
     - ``u_mbist.g_sbuf[4].u_collar.captured[30]$_DFFE_PP0P_/D``
     - +0.651
     - 1.932
     - 1.790
     - 0.116
     - +2.310
     - 0.719
     - 0.779
     - -0.045
   * - ``u_softbuf.u_sram5.u_macro``
     - ``u_mbist.g_sbuf[5].u_collar.captured[1]$_DFFE_PP0P_/D``
     - +0.591
     - 1.855
     - 1.795
     - 0.116
     - +2.282
     - 0.666
     - 0.795
     - -0.045
   * - ``u_softbuf.u_sram6.u_macro``
     - ``u_mbist.g_sbuf[6].u_collar.captured[9]$_DFFE_PP0P_/D``
     - +0.838
     - 1.584
     - 1.816
     - 0.116
     - +2.214
     - 0.575
     - 0.774
     - -0.045
   * - ``u_softbuf.u_sram7.u_macro``
     - ``u_mbist.g_sbuf[7].u_collar.captured[22]$_DFFE_PP0P_/D``
     - +0.661
     - 1.708
     - 1.746
     - 0.124
     - +2.255
     - 0.629
     - 0.785
     - -0.049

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
     - +0.5914
     - +0.5913
     - +0.5930
     - -1.7
     - +0.3853
     - +0.3853
     - +0.3848
     - +0.5
   * - func
     - fast
     - +2.1504
     - +2.1504
     - +2.1501
     - +0.3
     - +0.1328
     - +0.1356
     - +0.1355
     - +0.1
   * - shift
     - slow
     - +7.5846
     - +7.5846
     - +7.5853
     - -0.7
     - +0.3853
     - +0.3853
     - +0.3848
     - +0.4
   * - shift
     - fast
     - +8.2846
     - +8.2846
     - +8.2846
     - +0.0
     - +0.1328
     - +0.1356
     - +0.1356
     - +0.1
   * - mbist
     - slow
     - +0.5914
     - +0.5913
     - +0.5930
     - -1.7
     - +0.3853
     - +0.3853
     - +0.3848
     - +0.5
   * - mbist
     - fast
     - +2.1504
     - +2.1504
     - +2.1501
     - +0.3
     - +0.1328
     - +0.1356
     - +0.1355
     - +0.1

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
     - 1.8729
     - 1.8730
     - -0.1
   * - clk_apb
     - func
     - slow
     - 1.0804
     - 1.0804
     - +0.0
   * - clk_core
     - func
     - fast
     - 0.7601
     - 0.7599
     - +0.3
   * - clk_apb
     - func
     - fast
     - 0.4384
     - 0.4382
     - +0.1
   * - clk_core
     - shift
     - slow
     - 1.8729
     - 1.8730
     - -0.1
   * - clk_apb
     - shift
     - slow
     - 1.0804
     - 1.0804
     - +0.0
   * - clk_core
     - shift
     - fast
     - 0.7601
     - 0.7599
     - +0.3
   * - clk_apb
     - shift
     - fast
     - 0.4384
     - 0.4382
     - +0.1
   * - clk_core
     - mbist
     - slow
     - 1.8729
     - 1.8730
     - -0.1
   * - clk_apb
     - mbist
     - slow
     - 1.0804
     - 1.0804
     - +0.0
   * - clk_core
     - mbist
     - fast
     - 0.7601
     - 0.7599
     - +0.3
   * - clk_apb
     - mbist
     - fast
     - 0.4384
     - 0.4382
     - +0.1

The largest difference is 1.7 ps (setup slack of mbist at slow_1p08V_125C), against 5.0 ps allowed.
