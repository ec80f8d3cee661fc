.. This file is written by make timing-record (scripts/timing_record.py) from the
   sign-off run of R15; it is not edited by hand.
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
     - ``u_softbuf.u_sram3.u_macro/A_DOUT[8]``
     - ``u_mbist.g_sbuf[3].u_collar.captured[8]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.569
     - SRAM access 6.755
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[9]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[9]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.585
     - SRAM access 6.752
   * -
     - ``u_softbuf.u_sram2.u_macro/A_DOUT[22]``
     - ``u_mbist.g_sbuf[2].u_collar.captured[22]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.594
     - SRAM access 6.734
   * -
     - ``u_softbuf.u_sram3.u_macro/A_DOUT[24]``
     - ``u_mbist.g_sbuf[3].u_collar.captured[24]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.598
     - SRAM access 6.748
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[1]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[1]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.599
     - SRAM access 6.754
   * - shift
     - ``u_cdc.core_cfg_valid$_DFF_PP0_/Q``
     - ``u_cdc.u_core_ready_sync.first$_DFF_PP0_/D``
     - clk_core to clk_apb
     - max delay
     - +7.576
     - clock-to-Q 0.675
   * -
     - ``u_cdc.apb_cfg_busy$_DFFE_PP1P_/Q``
     - ``u_cdc.u_cfg_busy_sync.first$_DFF_PP0_/D``
     - clk_apb to clk_core
     - max delay
     - +7.729
     - clock-to-Q 0.471
   * -
     - ``u_cdc.cfg_ack_apb$_DFFE_PP0P_/Q``
     - ``u_cdc.u_cfg_ack_sync.first$_DFF_PP1_/D``
     - clk_apb to clk_core
     - max delay
     - +7.876
     - clock-to-Q 0.374
   * -
     - ``u_cdc.cfg_req_core$_DFFE_PP0P_/Q``
     - ``u_cdc.u_cfg_req_sync.first$_DFF_PP0_/D``
     - clk_core to clk_apb
     - max delay
     - +7.907
     - clock-to-Q 0.427
   * -
     - ``u_cdc.status_req_apb$_DFFE_PP0P_/Q``
     - ``u_cdc.u_status_req_sync.first$_DFF_PP0_/D``
     - clk_apb to clk_core
     - max delay
     - +7.924
     - clock-to-Q 0.411
   * - mbist
     - ``u_softbuf.u_sram3.u_macro/A_DOUT[8]``
     - ``u_mbist.g_sbuf[3].u_collar.captured[8]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.569
     - SRAM access 6.755
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[9]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[9]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.585
     - SRAM access 6.752
   * -
     - ``u_softbuf.u_sram2.u_macro/A_DOUT[22]``
     - ``u_mbist.g_sbuf[2].u_collar.captured[22]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.594
     - SRAM access 6.734
   * -
     - ``u_softbuf.u_sram3.u_macro/A_DOUT[24]``
     - ``u_mbist.g_sbuf[3].u_collar.captured[24]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.598
     - SRAM access 6.748
   * -
     - ``u_softbuf.u_sram5.u_macro/A_DOUT[1]``
     - ``u_mbist.g_sbuf[5].u_collar.captured[1]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.599
     - SRAM access 6.754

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
     - 1.798
     - 6.755
     - 0.122
     - 0.615
     - 0.055
     - 1.674
     - 0.318
     - 0.260
     - 0.118
     - +0.569
   * - shift
     - 0.000
     - 0.675
     - 0.000
     - 0.000
     - 0.011
     - 0.000
     - 0.438
     - 0.000
     - 0.000
     - +7.576
   * - mbist
     - 1.798
     - 6.755
     - 0.122
     - 0.615
     - 0.055
     - 1.674
     - 0.318
     - 0.260
     - 0.118
     - +0.569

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
     - ``u_decoder.u_acs.metric[546]$_DFF_PP0_/Q``
     - ``u_decoder.u_acs.metric[36]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.139
     - capture clock lateness 0.091
   * -
     - ``u_ingest.g_set[0].id_value[55]$_DFF_PP0_/Q``
     - ``u_decoder.u_sched.id_value[70]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.140
     - capture clock lateness 0.077
   * -
     - ``u_decoder.u_crc.result_record[22]$_DFF_PP0_/Q``
     - ``u_decoder.u_traceback.bits[75]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.140
     - capture clock lateness 0.084
   * -
     - ``u_ingest.g_set[0].id_value[13]$_DFF_PP0_/Q``
     - ``u_ingest.g_set[1].id_value[13]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.141
     - capture clock lateness 0.079
   * -
     - ``u_ingest.g_set[1].id_value[42]$_DFF_PP0_/Q``
     - ``u_ingest.g_set[0].id_value[26]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.141
     - capture clock lateness 0.080
   * - shift
     - ``u_decoder.u_acs.metric[546]$_DFF_PP0_/Q``
     - ``u_decoder.u_acs.metric[36]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.139
     - capture clock lateness 0.091
   * -
     - ``u_ingest.g_set[0].id_value[55]$_DFF_PP0_/Q``
     - ``u_decoder.u_sched.id_value[70]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.140
     - capture clock lateness 0.077
   * -
     - ``u_decoder.u_crc.result_record[22]$_DFF_PP0_/Q``
     - ``u_decoder.u_traceback.bits[75]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.141
     - capture clock lateness 0.084
   * -
     - ``u_ingest.g_set[0].id_value[13]$_DFF_PP0_/Q``
     - ``u_ingest.g_set[1].id_value[13]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.141
     - capture clock lateness 0.079
   * -
     - ``u_ingest.g_set[1].id_value[42]$_DFF_PP0_/Q``
     - ``u_ingest.g_set[0].id_value[26]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.141
     - capture clock lateness 0.080
   * - mbist
     - ``u_decoder.u_acs.metric[546]$_DFF_PP0_/Q``
     - ``u_decoder.u_acs.metric[36]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.139
     - capture clock lateness 0.091
   * -
     - ``u_ingest.g_set[0].id_value[55]$_DFF_PP0_/Q``
     - ``u_decoder.u_sched.id_value[70]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.140
     - capture clock lateness 0.077
   * -
     - ``u_decoder.u_crc.result_record[22]$_DFF_PP0_/Q``
     - ``u_decoder.u_traceback.bits[75]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.140
     - capture clock lateness 0.084
   * -
     - ``u_ingest.g_set[0].id_value[13]$_DFF_PP0_/Q``
     - ``u_ingest.g_set[1].id_value[13]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.141
     - capture clock lateness 0.079
   * -
     - ``u_ingest.g_set[1].id_value[42]$_DFF_PP0_/Q``
     - ``u_ingest.g_set[0].id_value[26]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.141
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
     - 0.706
     - 0.133
     - 0.797
     - -0.092
     - 0.050
     - -0.054
     - +0.139
   * - shift
     - 0.706
     - 0.133
     - 0.797
     - -0.092
     - 0.050
     - -0.054
     - +0.139
   * - mbist
     - 0.706
     - 0.133
     - 0.797
     - -0.092
     - 0.050
     - -0.054
     - +0.139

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
     - +5.709
     - ``u_ingest.in_data[19]$_DFF_PP0_/RESET_B``
     - +0.640
     - ``u_mbist.g_surv[1].u_collar.captured[35]$_DFFE_PP0P_/RESET_B``
   * - ``rst_core_n``
     - shift
     - none
     - held at 1 by case analysis
     - none
     - held at 1 by case analysis
   * - ``rst_core_n``
     - mbist
     - +5.709
     - ``u_ingest.in_data[19]$_DFF_PP0_/RESET_B``
     - +0.640
     - ``u_mbist.g_surv[1].u_collar.captured[35]$_DFFE_PP0P_/RESET_B``
   * - ``rst_apb_n``
     - func
     - +17.529
     - ``u_regs.prdata[29]$_DFF_PP0_/RESET_B``
     - +0.431
     - ``u_regs.g_id[5].value[7]$_DFF_PP0_/RESET_B``
   * - ``rst_apb_n``
     - shift
     - none
     - held at 1 by case analysis
     - none
     - held at 1 by case analysis
   * - ``rst_apb_n``
     - mbist
     - +17.529
     - ``u_regs.prdata[29]$_DFF_PP0_/RESET_B``
     - +0.431
     - ``u_regs.g_id[5].value[7]$_DFF_PP0_/RESET_B``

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
     - 656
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
     - 894
     - 0
     - 3 to 9
   * - clk_apb
     - 380
     - 0
     - 12
     - 97
     - 0
     - 1 to 5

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
     - 0.957
     - 1.828
     - 1.975
     - 1.017
     - 0.255
     - 1.241
     - 0.782
     - 167.9
     - 176.4
   * - clk_core
     - func
     - fast
     - 0.378
     - 0.743
     - 0.796
     - 0.418
     - 0.100
     - 0.666
     - 0.309
     - 89.8
     - 101.6
   * - clk_core
     - shift
     - slow
     - 0.957
     - 1.828
     - 1.975
     - 1.017
     - 0.255
     - 1.223
     - 0.764
     - 167.9
     - 176.4
   * - clk_core
     - shift
     - fast
     - 0.378
     - 0.743
     - 0.796
     - 0.418
     - 0.100
     - 0.666
     - 0.309
     - 89.8
     - 101.6
   * - clk_core
     - mbist
     - slow
     - 0.957
     - 1.828
     - 1.975
     - 1.017
     - 0.255
     - 1.241
     - 0.782
     - 167.9
     - 176.4
   * - clk_core
     - mbist
     - fast
     - 0.378
     - 0.743
     - 0.796
     - 0.418
     - 0.100
     - 0.666
     - 0.309
     - 89.8
     - 101.6
   * - clk_apb
     - func
     - slow
     - 0.288
     - 1.043
     - 1.170
     - 0.883
     - 0.238
     - 1.453
     - 0.667
     - 103.6
     - 212.5
   * - clk_apb
     - func
     - fast
     - 0.117
     - 0.424
     - 0.460
     - 0.343
     - 0.077
     - 0.930
     - 0.227
     - 42.3
     - 86.5
   * - clk_apb
     - shift
     - slow
     - 0.288
     - 1.043
     - 1.170
     - 0.883
     - 0.238
     - 1.453
     - 0.667
     - 103.6
     - 212.5
   * - clk_apb
     - shift
     - fast
     - 0.117
     - 0.424
     - 0.460
     - 0.343
     - 0.077
     - 0.930
     - 0.227
     - 42.3
     - 86.5
   * - clk_apb
     - mbist
     - slow
     - 0.288
     - 1.043
     - 1.170
     - 0.883
     - 0.238
     - 1.453
     - 0.667
     - 103.6
     - 212.5
   * - clk_apb
     - mbist
     - fast
     - 0.117
     - 0.424
     - 0.460
     - 0.343
     - 0.077
     - 0.930
     - 0.227
     - 42.3
     - 86.5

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
     - 1.934
     - +133.3
     - 0.779
     - +41.1
     - +5.027
     - +0.820
   * - ``u_cdc.u_hold_gate.u_cell``
     - clk_apb
     - 143
     - 1.087
     - +36.0
     - 0.449
     - +36.9
     - +17.526
     - +0.535
   * - ``u_cdc.u_status_gate.u_cell``
     - clk_apb
     - 48
     - 0.969
     - -82.2
     - 0.397
     - -15.0
     - +17.077
     - +0.450
   * - ``u_cdc.u_status_hold_gate.u_cell``
     - clk_core
     - 48
     - 1.850
     - +49.4
     - 0.740
     - +1.2
     - +7.076
     - +0.382
   * - ``u_decoder.u_acs.u_gate.u_cell``
     - clk_core
     - 640
     - 1.854
     - +53.3
     - 0.758
     - +20.1
     - +4.525
     - +0.718
   * - ``u_decoder.u_best4.u_gate_best.u_cell``
     - clk_core
     - 64
     - 1.838
     - +37.0
     - 0.738
     - -0.6
     - +5.213
     - +0.517
   * - ``u_decoder.u_best4.u_gate_group.u_cell``
     - clk_core
     - 132
     - 1.872
     - +71.0
     - 0.761
     - +22.2
     - +3.471
     - +0.507
   * - ``u_decoder.u_best4.u_gate_merge.u_cell``
     - clk_core
     - 64
     - 1.828
     - +27.6
     - 0.732
     - -6.1
     - +5.140
     - +0.511
   * - ``u_decoder.u_best4.u_gate_sort.u_cell``
     - clk_core
     - 128
     - 1.848
     - +47.3
     - 0.754
     - +15.7
     - +5.092
     - +0.535
   * - ``u_decoder.u_bmu.g_prefetch[0].u_gate.u_cell``
     - clk_core
     - 120
     - 1.841
     - +39.8
     - 0.742
     - +3.9
     - +3.269
     - +0.548
   * - ``u_decoder.u_bmu.g_prefetch[1].u_gate.u_cell``
     - clk_core
     - 120
     - 1.841
     - +40.0
     - 0.742
     - +3.5
     - +3.925
     - +0.524
   * - ``u_decoder.u_bmu.u_gate_read.u_cell``
     - clk_core
     - 11
     - 1.817
     - +16.4
     - 0.749
     - +10.7
     - +4.526
     - +0.434
   * - ``u_decoder.u_bmu.u_gate_row.u_cell``
     - clk_core
     - 120
     - 1.873
     - +72.4
     - 0.752
     - +13.7
     - +4.005
     - +0.596
   * - ``u_decoder.u_bmu.u_gate_step.u_cell``
     - clk_core
     - 101
     - 1.859
     - +58.8
     - 0.774
     - +35.5
     - +3.871
     - +0.660
   * - ``u_decoder.u_crc.u_gate_check.u_cell``
     - clk_core
     - 68
     - 1.810
     - +9.7
     - 0.734
     - -4.4
     - +5.299
     - +0.436
   * - ``u_decoder.u_crc.u_gate_match.u_cell``
     - clk_core
     - 32
     - 1.873
     - +72.1
     - 0.744
     - +5.7
     - +5.317
     - +0.407
   * - ``u_decoder.u_crc.u_gate_result.u_cell``
     - clk_core
     - 65
     - 1.796
     - -5.0
     - 0.730
     - -8.5
     - +5.185
     - +0.478
   * - ``u_decoder.u_sched.u_gate_launch.u_cell``
     - clk_core
     - 17
     - 1.897
     - +96.5
     - 0.777
     - +39.1
     - +4.579
     - +0.575
   * - ``u_decoder.u_sched.u_gate_record.u_cell``
     - clk_core
     - 72
     - 1.811
     - +10.2
     - 0.729
     - -9.5
     - +3.431
     - +0.727
   * - ``u_decoder.u_sched.u_gate_slot.u_cell``
     - clk_core
     - 16
     - 1.861
     - +59.9
     - 0.763
     - +24.4
     - +3.555
     - +0.700
   * - ``u_decoder.u_sched.u_gate_snapshot.u_cell``
     - clk_core
     - 159
     - 1.834
     - +32.9
     - 0.739
     - +0.3
     - +4.968
     - +0.700
   * - ``u_decoder.u_survivor.g_capture[0].u_gate.u_cell``
     - clk_core
     - 64
     - 1.769
     - -31.9
     - 0.706
     - -32.0
     - +4.939
     - +0.474
   * - ``u_decoder.u_survivor.g_capture[1].u_gate.u_cell``
     - clk_core
     - 64
     - 1.856
     - +55.2
     - 0.760
     - +21.9
     - +5.751
     - +0.512
   * - ``u_decoder.u_survivor.u_gate_write.u_cell``
     - clk_core
     - 72
     - 1.817
     - +16.0
     - 0.749
     - +10.5
     - +3.152
     - +0.660
   * - ``u_decoder.u_traceback.u_gate_bits.u_cell``
     - clk_core
     - 224
     - 1.824
     - +23.2
     - 0.745
     - +7.0
     - +5.236
     - +0.516
   * - ``u_decoder.u_traceback.u_gate_origin.u_cell``
     - clk_core
     - 24
     - 1.840
     - +39.6
     - 0.739
     - +0.6
     - +4.917
     - +0.657
   * - ``u_decoder.u_traceback.u_gate_read.u_cell``
     - clk_core
     - 7
     - 1.747
     - -54.1
     - 0.723
     - -15.7
     - +4.841
     - +0.326
   * - ``u_decoder.u_traceback.u_gate_state.u_cell``
     - clk_core
     - 24
     - 1.854
     - +53.7
     - 0.744
     - +5.6
     - +4.649
     - +0.403
   * - ``u_fifo.u_gate.u_cell``
     - clk_core
     - 133
     - 1.777
     - -23.6
     - 0.721
     - -17.3
     - +3.946
     - +0.703
   * - ``u_fifo.u_high_gate.u_cell``
     - clk_core
     - 32
     - 1.801
     - +0.1
     - 0.730
     - -8.2
     - +4.866
     - +0.490
   * - ``u_fifo.u_low_gate.u_cell``
     - clk_core
     - 32
     - 1.823
     - +22.1
     - 0.734
     - -4.4
     - +4.883
     - +0.484
   * - ``u_ingest.g_bank[0].u_gate.u_cell``
     - clk_core
     - 144
     - 1.819
     - +18.3
     - 0.734
     - -4.4
     - +1.711
     - +0.922
   * - ``u_ingest.g_bank[1].u_gate.u_cell``
     - clk_core
     - 144
     - 1.828
     - +26.9
     - 0.736
     - -2.3
     - +1.701
     - +0.664
   * - ``u_ingest.u_gate.u_cell``
     - clk_core
     - 110
     - 1.801
     - +0.4
     - 0.733
     - -5.4
     - +2.892
     - +0.773
   * - ``u_ingest.u_held_gate.u_cell``
     - clk_core
     - 192
     - 1.815
     - +14.6
     - 0.751
     - +12.8
     - +2.132
     - +0.663
   * - ``u_ingest.u_open_gate.u_cell``
     - clk_core
     - 15
     - 1.821
     - +19.8
     - 0.732
     - -6.4
     - +2.471
     - +0.977
   * - ``u_ingest.u_snap_gate.u_cell``
     - clk_core
     - 143
     - 1.821
     - +20.0
     - 0.746
     - +7.2
     - +0.678
     - +0.610
   * - ``u_ingest.u_write_gate.u_cell``
     - clk_core
     - 73
     - 1.820
     - +19.2
     - 0.750
     - +11.7
     - +1.440
     - +0.736
   * - ``u_mbist.g_fifo[0].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.836
     - +35.1
     - 0.746
     - +8.0
     - +2.338
     - +0.797
   * - ``u_mbist.g_fifo[1].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.805
     - +4.3
     - 0.734
     - -4.3
     - +2.053
     - +0.896
   * - ``u_mbist.g_sbuf[0].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.807
     - +6.5
     - 0.744
     - +6.0
     - +2.144
     - +0.811
   * - ``u_mbist.g_sbuf[1].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.848
     - +46.9
     - 0.740
     - +2.1
     - +2.195
     - +0.810
   * - ``u_mbist.g_sbuf[2].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.823
     - +21.9
     - 0.752
     - +13.5
     - +2.146
     - +0.810
   * - ``u_mbist.g_sbuf[3].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.769
     - -31.3
     - 0.733
     - -4.9
     - +2.161
     - +0.841
   * - ``u_mbist.g_sbuf[4].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.881
     - +80.7
     - 0.755
     - +16.9
     - +3.037
     - +0.538
   * - ``u_mbist.g_sbuf[5].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.893
     - +92.0
     - 0.762
     - +23.8
     - +3.053
     - +0.525
   * - ``u_mbist.g_sbuf[6].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.903
     - +102.5
     - 0.762
     - +23.2
     - +3.034
     - +0.540
   * - ``u_mbist.g_sbuf[7].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.831
     - +30.0
     - 0.736
     - -2.7
     - +2.977
     - +0.561
   * - ``u_mbist.g_surv[0].u_collar.u_gate.u_cell``
     - clk_core
     - 72
     - 1.809
     - +7.9
     - 0.731
     - -7.1
     - +2.082
     - +0.894
   * - ``u_mbist.g_surv[1].u_collar.u_gate.u_cell``
     - clk_core
     - 72
     - 1.924
     - +123.6
     - 0.780
     - +41.8
     - +2.395
     - +0.783
   * - ``u_mbist.u_gate.u_cell``
     - clk_core
     - 14
     - 1.840
     - +39.2
     - 0.758
     - +19.3
     - +4.050
     - +0.409
   * - ``u_regs.g_id[0].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.065
     - +14.0
     - 0.425
     - +13.5
     - +8.004
     - +0.462
   * - ``u_regs.g_id[1].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.075
     - +23.9
     - 0.431
     - +19.2
     - +7.670
     - +0.485
   * - ``u_regs.g_id[2].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.084
     - +33.2
     - 0.432
     - +20.5
     - +7.645
     - +0.506
   * - ``u_regs.g_id[3].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.119
     - +68.4
     - 0.443
     - +30.9
     - +7.790
     - +0.498
   * - ``u_regs.g_id[4].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.131
     - +80.3
     - 0.446
     - +33.8
     - +7.818
     - +0.501
   * - ``u_regs.g_id[5].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.156
     - +104.6
     - 0.453
     - +41.1
     - +7.749
     - +0.464
   * - ``u_regs.g_id[6].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.045
     - -5.7
     - 0.429
     - +16.8
     - +7.700
     - +0.516
   * - ``u_regs.g_id[7].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.055
     - +4.0
     - 0.431
     - +19.3
     - +7.724
     - +0.515
   * - ``u_regs.u_read_gate.u_cell``
     - clk_apb
     - 33
     - 0.935
     - -116.1
     - 0.385
     - -26.5
     - +9.992
     - +0.352
   * - ``u_regs.u_region_gate.u_cell``
     - clk_apb
     - 7
     - 1.123
     - +72.4
     - 0.453
     - +40.9
     - +8.083
     - +0.331
   * - ``u_softbuf.g_capture[0].u_gate.u_cell``
     - clk_core
     - 30
     - 1.814
     - +12.8
     - 0.745
     - +6.2
     - +3.743
     - +0.545
   * - ``u_softbuf.g_capture[1].u_gate.u_cell``
     - clk_core
     - 30
     - 1.841
     - +40.0
     - 0.732
     - -6.7
     - +3.774
     - +0.553
   * - ``u_softbuf.g_capture[2].u_gate.u_cell``
     - clk_core
     - 30
     - 1.806
     - +5.6
     - 0.741
     - +2.6
     - +3.740
     - +0.548
   * - ``u_softbuf.g_capture[3].u_gate.u_cell``
     - clk_core
     - 30
     - 1.873
     - +72.4
     - 0.747
     - +9.0
     - +3.745
     - +0.559
   * - ``u_softbuf.g_capture[4].u_gate.u_cell``
     - clk_core
     - 30
     - 1.761
     - -39.6
     - 0.701
     - -37.1
     - +2.924
     - +0.545
   * - ``u_softbuf.g_capture[5].u_gate.u_cell``
     - clk_core
     - 30
     - 1.911
     - +110.4
     - 0.766
     - +27.5
     - +3.069
     - +0.469
   * - ``u_softbuf.g_capture[6].u_gate.u_cell``
     - clk_core
     - 30
     - 1.841
     - +40.6
     - 0.739
     - +1.0
     - +3.040
     - +0.488
   * - ``u_softbuf.g_capture[7].u_gate.u_cell``
     - clk_core
     - 30
     - 1.824
     - +23.5
     - 0.732
     - -6.8
     - +2.985
     - +0.507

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
     - ``u_mbist.g_surv[0].u_collar.captured[49]$_DFFE_PP0P_/D``
     - +2.030
     - 1.615
     - 1.724
     - 0.115
     - +1.773
     - 0.603
     - 0.748
     - -0.035
   * - ``u_decoder.u_survivor.u_sram1.u_macro``
     - ``u_mbist.g_surv[1].u_collar.captured[12]$_DFFE_PP0P_/D``
     - +1.521
     - 1.746
     - 1.803
     - 0.118
     - +1.870
     - 0.648
     - 0.800
     - -0.047
   * - ``u_fifo.u_sram_high.u_macro``
     - ``u_mbist.g_fifo[1].u_collar.captured[23]$_DFFE_PP0P_/D``
     - +1.545
     - 1.661
     - 1.712
     - 0.115
     - +1.731
     - 0.609
     - 0.771
     - -0.046
   * - ``u_fifo.u_sram_low.u_macro``
     - ``u_mbist.g_fifo[0].u_collar.captured[1]$_DFFE_PP0P_/D``
     - +1.762
     - 1.659
     - 1.741
     - 0.115
     - +1.730
     - 0.607
     - 0.771
     - -0.046
   * - ``u_softbuf.u_sram0.u_macro``
     - ``u_mbist.g_sbuf[0].u_collar.captured[29]$_DFFE_PP0P_/D``
     - +0.640
     - 1.838
     - 1.712
     - 0.093
     - +2.286
     - 0.688
     - 0.782
     - -0.035
   * - ``u_softbuf.u_sram1.u_macro``
     - ``u_mbist.g_sbuf[1].u_collar.captured[7]$_DFFE_PP0P_/D``
     - +0.738
     - 1.764
     - 1.751
     - 0.128
     - +2.282
     - 0.652
     - 0.769
     - -0.051
   * - ``u_softbuf.u_sram2.u_macro``
     - ``u_mbist.g_sbuf[2].u_collar.captured[22]$_DFFE_PP0P_/D``
     - +0.594
     - 1.783
     - 1.732
     - 0.093
     - +2.273
     - 0.674
     - 0.779
     - -0.035
   * - ``u_softbuf.u_sram3.u_macro``
     - ``u_mbist.g_sbuf[3].u_collar.captured[8]$_DFFE_PP0P_/D``
     - +0.569
     - 1.798
     - 1.674
     - 0.118
     - +2.262
     - 0.679
     - 0.787
     - -0.025
   * - ``u_softbuf.u_sram4.u_macro``
     - ``u_mbist.g_sbuf[4].u_collar.captured[30]$_DFFE_PP0P_/D``
     - +0.663
     - 1.934
     - 1.794
     - 0.117
     - +2.351
     - 0.718
     - 0.737
     - -0.045
   * - ``u_softbuf.u_sram5.u_macro``
     - ``u_mbist.g_sbuf[5].u_collar.captured[9]$_DFFE_PP0P_/D``
     - +0.585
     - 1.859
     - 1.800
     - 0.117
     - +2.273
     - 0.668
     - 0.803
     - -0.045
   * - ``u_softbuf.u_sram6.u_macro``
     - ``u_mbist.g_sbuf[6].u_collar.captured[9]$_DFFE_PP0P_/D``
     - +0.819
     - 1.589
     - 1.810
     - 0.117
     - +2.220
     - 0.576
     - 0.777
     - -0.045
   * - ``u_softbuf.u_sram7.u_macro``
     - ``u_mbist.g_sbuf[7].u_collar.captured[22]$_DFFE_PP0P_/D``
     - +0.660
     - 1.712
     - 1.746
     - 0.124
     - +2.266
     - 0.633
     - 0.769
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
     - +0.5686
     - +0.5686
     - +0.5712
     - -2.7
     - +0.3923
     - +0.3935
     - +0.3936
     - -0.1
   * - func
     - fast
     - +2.1654
     - +2.1654
     - +2.1652
     - +0.2
     - +0.1389
     - +0.1389
     - +0.1388
     - +0.1
   * - shift
     - slow
     - +7.5763
     - +7.5763
     - +7.5770
     - -0.8
     - +0.3924
     - +0.3935
     - +0.3936
     - -0.1
   * - shift
     - fast
     - +8.2824
     - +8.2824
     - +8.2824
     - +0.0
     - +0.1389
     - +0.1389
     - +0.1388
     - +0.1
   * - mbist
     - slow
     - +0.5686
     - +0.5686
     - +0.5712
     - -2.7
     - +0.3923
     - +0.3935
     - +0.3936
     - -0.1
   * - mbist
     - fast
     - +2.1654
     - +2.1654
     - +2.1652
     - +0.2
     - +0.1389
     - +0.1389
     - +0.1388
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
     - 1.8372
     - 1.8373
     - -0.1
   * - clk_apb
     - func
     - slow
     - 1.0598
     - 1.0598
     - +0.0
   * - clk_core
     - func
     - fast
     - 0.7465
     - 0.7462
     - +0.3
   * - clk_apb
     - func
     - fast
     - 0.4312
     - 0.4310
     - +0.1
   * - clk_core
     - shift
     - slow
     - 1.8372
     - 1.8373
     - -0.1
   * - clk_apb
     - shift
     - slow
     - 1.0598
     - 1.0598
     - +0.0
   * - clk_core
     - shift
     - fast
     - 0.7465
     - 0.7462
     - +0.3
   * - clk_apb
     - shift
     - fast
     - 0.4312
     - 0.4310
     - +0.1
   * - clk_core
     - mbist
     - slow
     - 1.8372
     - 1.8373
     - -0.1
   * - clk_apb
     - mbist
     - slow
     - 1.0598
     - 1.0598
     - +0.0
   * - clk_core
     - mbist
     - fast
     - 0.7465
     - 0.7462
     - +0.3
   * - clk_apb
     - mbist
     - fast
     - 0.4312
     - 0.4310
     - +0.1

The largest difference is 2.7 ps (setup slack of mbist at slow_1p08V_125C), against 5.0 ps allowed.
