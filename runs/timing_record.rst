.. This file is written by make timing-record (scripts/timing_record.py) from the
   sign-off run of R19; it is not edited by hand.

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
     - ``u_decoder.u_best4.best_key[2]$_DFF_PP0_/Q``
     - ``u_decoder.u_best4.best_key[59]$_DFF_PP0_/D``
     - clk_core
     - setup
     - +0.768
     - logic 5.427
   * -
     - ``u_decoder.u_best4.best_key[2]$_DFF_PP0_/Q``
     - ``u_decoder.u_best4.best_key[58]$_DFF_PP0_/D``
     - clk_core
     - setup
     - +0.786
     - logic 5.414
   * -
     - ``u_decoder.u_best4.best_key[2]$_DFF_PP0_/Q``
     - ``u_decoder.u_best4.best_key[54]$_DFF_PP0_/D``
     - clk_core
     - setup
     - +0.793
     - logic 5.285
   * -
     - ``u_decoder.u_best4.best_key[2]$_DFF_PP0_/Q``
     - ``u_decoder.u_best4.best_key[56]$_DFF_PP0_/D``
     - clk_core
     - setup
     - +0.808
     - logic 5.148
   * -
     - ``u_softbuf.u_sram7.u_macro/A_DOUT[7]``
     - ``u_mbist.g_sbuf[7].u_collar.captured[7]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.822
     - SRAM access 6.774
   * - shift
     - ``u_cdc.core_cfg_valid$_DFF_PP0_/Q``
     - ``u_cdc.u_core_ready_sync.first$_DFF_PP0_/D``
     - clk_core to clk_apb
     - max delay
     - +7.553
     - clock-to-Q 0.682
   * -
     - ``u_cdc.apb_cfg_busy$_DFFE_PP1P_/Q``
     - ``u_cdc.u_cfg_busy_sync.first$_DFF_PP0_/D``
     - clk_apb to clk_core
     - max delay
     - +7.750
     - clock-to-Q 0.465
   * -
     - ``u_cdc.cfg_ack_apb$_DFFE_PP0P_/Q``
     - ``u_cdc.u_cfg_ack_sync.first$_DFF_PP1_/D``
     - clk_apb to clk_core
     - max delay
     - +7.891
     - clock-to-Q 0.361
   * -
     - ``u_cdc.cfg_hold_apb[2]$_DFF_P_/Q``
     - ``u_cdc.core_region[2]$_DFF_PP0_/D``
     - clk_apb to clk_core
     - max delay
     - +7.901
     - clock-to-Q 0.436
   * -
     - ``u_cdc.cfg_req_core$_DFFE_PP0P_/Q``
     - ``u_cdc.u_cfg_req_sync.first$_DFF_PP0_/D``
     - clk_core to clk_apb
     - max delay
     - +7.911
     - clock-to-Q 0.424
   * - mbist
     - ``u_decoder.u_best4.best_key[2]$_DFF_PP0_/Q``
     - ``u_decoder.u_best4.best_key[59]$_DFF_PP0_/D``
     - clk_core
     - setup
     - +0.768
     - logic 5.427
   * -
     - ``u_decoder.u_best4.best_key[2]$_DFF_PP0_/Q``
     - ``u_decoder.u_best4.best_key[58]$_DFF_PP0_/D``
     - clk_core
     - setup
     - +0.786
     - logic 5.414
   * -
     - ``u_decoder.u_best4.best_key[2]$_DFF_PP0_/Q``
     - ``u_decoder.u_best4.best_key[54]$_DFF_PP0_/D``
     - clk_core
     - setup
     - +0.793
     - logic 5.285
   * -
     - ``u_decoder.u_best4.best_key[2]$_DFF_PP0_/Q``
     - ``u_decoder.u_best4.best_key[56]$_DFF_PP0_/D``
     - clk_core
     - setup
     - +0.808
     - logic 5.148
   * -
     - ``u_softbuf.u_sram7.u_macro/A_DOUT[7]``
     - ``u_mbist.g_sbuf[7].u_collar.captured[7]$_DFFE_PP0P_/D``
     - clk_core
     - setup
     - +0.822
     - SRAM access 6.774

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
     - 2.041
     - 0.695
     - 5.427
     - 1.087
     - 0.036
     - 1.833
     - 0.374
     - 0.260
     - 0.156
     - +0.768
   * - shift
     - 0.000
     - 0.682
     - 0.000
     - 0.000
     - 0.016
     - 0.000
     - 0.448
     - 0.000
     - 0.000
     - +7.553
   * - mbist
     - 2.041
     - 0.695
     - 5.427
     - 1.087
     - 0.036
     - 1.833
     - 0.374
     - 0.260
     - 0.156
     - +0.768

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
     - ``u_mbist.g_sbuf[4].u_collar.check_last$_DFF_PP0_/Q``
     - ``u_mbist.active_delay[0]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.131
     - capture clock lateness 0.068
   * -
     - ``u_ingest.g_set[1].id_value[115]$_DFF_PP0_/Q``
     - ``u_decoder.u_sched.id_enable[6]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.137
     - capture clock lateness 0.085
   * -
     - ``u_ingest.g_set[1].id_value[7]$_DFF_PP0_/Q``
     - ``u_ingest.g_set[0].id_value[7]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.138
     - capture clock lateness 0.097
   * -
     - ``u_ingest.g_set[0].id_value[55]$_DFF_PP0_/Q``
     - ``u_decoder.u_sched.id_value[70]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.138
     - capture clock lateness 0.081
   * -
     - ``u_decoder.u_bmu.g_prefetch[0].held[105]$_DFF_PP0_/Q``
     - ``u_decoder.u_bmu.g_prefetch[1].held[105]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.139
     - capture clock lateness 0.101
   * - shift
     - ``u_mbist.g_sbuf[4].u_collar.check_last$_DFF_PP0_/Q``
     - ``u_mbist.active_delay[0]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.131
     - capture clock lateness 0.068
   * -
     - ``u_ingest.g_set[1].id_value[115]$_DFF_PP0_/Q``
     - ``u_decoder.u_sched.id_enable[6]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.137
     - capture clock lateness 0.085
   * -
     - ``u_ingest.g_set[1].id_value[7]$_DFF_PP0_/Q``
     - ``u_ingest.g_set[0].id_value[7]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.138
     - capture clock lateness 0.097
   * -
     - ``u_ingest.g_set[0].id_value[55]$_DFF_PP0_/Q``
     - ``u_decoder.u_sched.id_value[70]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.138
     - capture clock lateness 0.081
   * -
     - ``u_decoder.u_bmu.g_prefetch[0].held[105]$_DFF_PP0_/Q``
     - ``u_decoder.u_bmu.g_prefetch[1].held[105]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.139
     - capture clock lateness 0.101
   * - mbist
     - ``u_mbist.g_sbuf[4].u_collar.check_last$_DFF_PP0_/Q``
     - ``u_mbist.active_delay[0]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.131
     - capture clock lateness 0.068
   * -
     - ``u_ingest.g_set[1].id_value[115]$_DFF_PP0_/Q``
     - ``u_decoder.u_sched.id_enable[6]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.137
     - capture clock lateness 0.085
   * -
     - ``u_ingest.g_set[1].id_value[7]$_DFF_PP0_/Q``
     - ``u_ingest.g_set[0].id_value[7]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.138
     - capture clock lateness 0.097
   * -
     - ``u_ingest.g_set[0].id_value[55]$_DFF_PP0_/Q``
     - ``u_decoder.u_sched.id_value[70]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.138
     - capture clock lateness 0.081
   * -
     - ``u_decoder.u_bmu.g_prefetch[0].held[105]$_DFF_PP0_/Q``
     - ``u_decoder.u_bmu.g_prefetch[1].held[105]$_DFF_PP0_/SCD``
     - clk_core
     - hold
     - +0.139
     - capture clock lateness 0.101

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
     - 0.772
     - 0.131
     - 0.840
     - -0.094
     - 0.050
     - -0.025
     - +0.131
   * - shift
     - 0.772
     - 0.131
     - 0.840
     - -0.094
     - 0.050
     - -0.025
     - +0.131
   * - mbist
     - 0.772
     - 0.131
     - 0.840
     - -0.094
     - 0.050
     - -0.025
     - +0.131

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
     - +5.720
     - ``u_softbuf.g_capture[2].word[19]$_DFF_PP0_/RESET_B``
     - +0.659
     - ``u_ingest.set_units[2]$_DFFE_PP0P_/RESET_B``
   * - ``rst_core_n``
     - shift
     - none
     - held at 1 by case analysis
     - none
     - held at 1 by case analysis
   * - ``rst_core_n``
     - mbist
     - +5.720
     - ``u_softbuf.g_capture[2].word[19]$_DFF_PP0_/RESET_B``
     - +0.659
     - ``u_ingest.set_units[2]$_DFFE_PP0P_/RESET_B``
   * - ``rst_apb_n``
     - func
     - +17.509
     - ``u_regs.g_id[6].value[0]$_DFF_PP0_/RESET_B``
     - +0.448
     - ``u_regs.g_id[5].value[7]$_DFF_PP0_/RESET_B``
   * - ``rst_apb_n``
     - shift
     - none
     - held at 1 by case analysis
     - none
     - held at 1 by case analysis
   * - ``rst_apb_n``
     - mbist
     - +17.509
     - ``u_regs.g_id[6].value[0]$_DFF_PP0_/RESET_B``
     - +0.448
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
     - 658
     - 5 to 5
     - ``_20682_ (sg13g2_mux2_1)``, ``_20684_ (sg13g2_nor4_1)``, ``_20687_ (sg13g2_nand3_1)``, ``_20689_ (sg13g2_or2_1)``, ``_20690_ (sg13g2_nor4_1)``, ``_20691_ (sg13g2_nand2_1)``, ``_20695_ (sg13g2_nand2_1)``, ``_20728_ (sg13g2_or2_1)``, ``_20729_ (sg13g2_or2_1)``, ``_20734_ (sg13g2_or2_1)``, ``_20737_ (sg13g2_o21ai_1)``, ``_20738_ (sg13g2_o21ai_1)``, ``_20740_ (sg13g2_a21o_1)``, ``_20741_ (sg13g2_or2_1)``, ``_20742_ (sg13g2_nand2_1)``, ``_20744_ (sg13g2_nand2_1)``, ``_20745_ (sg13g2_or2_1)``, ``_20762_ (sg13g2_nand2_1)``, ``_20835_ (sg13g2_a21o_2)``, ``_20836_ (sg13g2_or2_1)``, ``_20838_ (sg13g2_nand2_1)``, ``_20839_ (sg13g2_or2_1)``, ``_20843_ (sg13g2_or2_1)``, ``_20845_ (sg13g2_nand2_1)``, ``_20972_ (sg13g2_nand2b_1)``, ``_20973_ (sg13g2_nand2_1)``, ``_20988_ (sg13g2_or2_1)``, ``_20989_ (sg13g2_a21o_1)``, ``_20991_ (sg13g2_o21ai_1)``, ``_20993_ (sg13g2_nand2_1)``, ``_20994_ (sg13g2_or2_1)``, ``_21016_ (sg13g2_or2_1)``, ``_21027_ (sg13g2_or2_1)``, ``_21028_ (sg13g2_nand2b_1)``, ``_21034_ (sg13g2_or2_1)``, ``_21035_ (sg13g2_nand2_1)``, ``_21036_ (sg13g2_or2_1)``, ``_21037_ (sg13g2_or2_1)``, ``_21041_ (sg13g2_nand2_1)``, ``_21042_ (sg13g2_or2_1)``, ``_21043_ (sg13g2_or3_1)``
     - ``u_cdc.u_config_gate.u_cell/GATE``, ``u_decoder.u_acs.u_gate.u_cell/GATE``, ``u_decoder.u_best4.u_gate_best.u_cell/GATE``, ``u_decoder.u_best4.u_gate_group.u_cell/GATE``, ``u_decoder.u_best4.u_gate_merge.u_cell/GATE``, ``u_decoder.u_best4.u_gate_sort.u_cell/GATE``, ``u_decoder.u_bmu.g_prefetch[0].u_gate.u_cell/GATE``, ``u_decoder.u_bmu.g_prefetch[1].u_gate.u_cell/GATE``, ``u_decoder.u_bmu.u_gate_read.u_cell/GATE``, ``u_decoder.u_bmu.u_gate_row.u_cell/GATE``, ``u_decoder.u_bmu.u_gate_step.u_cell/GATE``, ``u_decoder.u_crc.u_gate_check.u_cell/GATE``, ``u_decoder.u_crc.u_gate_match.u_cell/GATE``, ``u_decoder.u_crc.u_gate_result.u_cell/GATE``, ``u_decoder.u_sched.u_gate_launch.u_cell/GATE``, ``u_decoder.u_sched.u_gate_record.u_cell/GATE``, ``u_decoder.u_sched.u_gate_slot.u_cell/GATE``, ``u_decoder.u_sched.u_gate_snapshot.u_cell/GATE``, ``u_decoder.u_survivor.g_capture[0].u_gate.u_cell/GATE``, ``u_decoder.u_survivor.g_capture[1].u_gate.u_cell/GATE``, ``u_decoder.u_survivor.u_gate_write.u_cell/GATE``, ``u_decoder.u_traceback.u_gate_bits.u_cell/GATE``, ``u_decoder.u_traceback.u_gate_origin.u_cell/GATE``, ``u_decoder.u_traceback.u_gate_read.u_cell/GATE``, ``u_decoder.u_traceback.u_gate_state.u_cell/GATE``, ``u_fifo.subframes[5]$_DFFE_PP0P_/SCD``, ``u_fifo.u_gate.u_cell/GATE``, ``u_fifo.u_high_gate.u_cell/GATE``, ``u_fifo.u_low_gate.u_cell/GATE``, ``u_ingest.g_bank[0].u_gate.u_cell/GATE``, ``u_ingest.g_bank[1].u_gate.u_cell/GATE``, ``u_ingest.u_gate.u_cell/GATE``, ``u_ingest.u_held_gate.u_cell/GATE``, ``u_ingest.u_open_gate.u_cell/GATE``, ``u_ingest.u_snap_gate.u_cell/GATE``, ``u_ingest.u_write_gate.u_cell/GATE``, ``u_mbist.g_fifo[0].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_fifo[1].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[0].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[1].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[2].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[3].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[4].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[5].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[6].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_sbuf[7].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_surv[0].u_collar.u_gate.u_cell/GATE``, ``u_mbist.g_surv[1].u_collar.u_gate.u_cell/GATE``, ``u_mbist.u_gate.u_cell/GATE``, ``u_softbuf.g_capture[0].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[1].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[2].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[3].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[4].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[5].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[6].u_gate.u_cell/GATE``, ``u_softbuf.g_capture[7].u_gate.u_cell/GATE``
   * - ``rst_apb_n``
     - ``u_apb_reset.second$_DFF_PN0_/Q``
     - 235
     - 38
     - 3 to 3
     - ``_20601_ (sg13g2_mux2_2)``, ``_20603_ (sg13g2_a21o_1)``, ``_20634_ (sg13g2_o21ai_1)``, ``_20641_ (sg13g2_a21o_1)``, ``_20644_ (sg13g2_o21ai_1)``, ``_20647_ (sg13g2_o21ai_1)``, ``_20650_ (sg13g2_o21ai_1)``, ``_20651_ (sg13g2_a21o_1)``, ``_20653_ (sg13g2_o21ai_1)``, ``_20655_ (sg13g2_o21ai_1)``, ``_20658_ (sg13g2_o21ai_1)``, ``_20660_ (sg13g2_o21ai_1)``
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
     - 942
     - 0
     - 2 to 10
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
     - 0.802
     - 1.949
     - 2.047
     - 1.244
     - 0.144
     - 1.535
     - -1.333
     - 433.3
     - 284.4
   * - clk_core
     - func
     - fast
     - 0.327
     - 0.785
     - 0.833
     - 0.506
     - 0.079
     - 0.772
     - -0.571
     - 240.7
     - 134.0
   * - clk_core
     - shift
     - slow
     - 0.802
     - 1.949
     - 2.047
     - 1.244
     - 0.144
     - 1.535
     - -1.333
     - 433.3
     - 284.4
   * - clk_core
     - shift
     - fast
     - 0.327
     - 0.785
     - 0.833
     - 0.506
     - 0.079
     - 0.772
     - -0.571
     - 240.7
     - 134.0
   * - clk_core
     - mbist
     - slow
     - 0.802
     - 1.949
     - 2.047
     - 1.244
     - 0.144
     - 1.535
     - -1.333
     - 433.3
     - 284.4
   * - clk_core
     - mbist
     - fast
     - 0.327
     - 0.785
     - 0.833
     - 0.506
     - 0.079
     - 0.772
     - -0.571
     - 240.7
     - 134.0
   * - clk_apb
     - func
     - slow
     - 0.283
     - 1.061
     - 1.174
     - 0.891
     - 0.137
     - 1.449
     - 0.664
     - 94.1
     - 208.2
   * - clk_apb
     - func
     - fast
     - 0.114
     - 0.430
     - 0.464
     - 0.350
     - 0.057
     - 0.929
     - 0.226
     - 39.1
     - 85.1
   * - clk_apb
     - shift
     - slow
     - 0.283
     - 1.061
     - 1.174
     - 0.891
     - 0.137
     - 1.449
     - 0.664
     - 94.1
     - 208.2
   * - clk_apb
     - shift
     - fast
     - 0.114
     - 0.430
     - 0.464
     - 0.350
     - 0.057
     - 0.929
     - 0.226
     - 39.1
     - 85.1
   * - clk_apb
     - mbist
     - slow
     - 0.283
     - 1.061
     - 1.174
     - 0.891
     - 0.137
     - 1.449
     - 0.664
     - 94.1
     - 208.2
   * - clk_apb
     - mbist
     - fast
     - 0.114
     - 0.430
     - 0.464
     - 0.350
     - 0.057
     - 0.929
     - 0.226
     - 39.1
     - 85.1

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
     - 2.012
     - +32.4
     - 0.804
     - +4.8
     - +5.030
     - +0.871
   * - ``u_cdc.u_hold_gate.u_cell``
     - clk_apb
     - 143
     - 1.081
     - +9.9
     - 0.445
     - +25.5
     - +17.545
     - +0.532
   * - ``u_cdc.u_status_gate.u_cell``
     - clk_apb
     - 48
     - 1.042
     - -29.0
     - 0.420
     - -0.3
     - +17.001
     - +0.488
   * - ``u_cdc.u_status_hold_gate.u_cell``
     - clk_core
     - 48
     - 1.927
     - -52.9
     - 0.757
     - -41.6
     - +6.953
     - +0.434
   * - ``u_decoder.u_acs.u_gate.u_cell``
     - clk_core
     - 640
     - 1.958
     - -22.0
     - 0.800
     - +0.6
     - +4.019
     - +0.694
   * - ``u_decoder.u_best4.u_gate_best.u_cell``
     - clk_core
     - 64
     - 1.951
     - -28.3
     - 0.770
     - -29.0
     - +4.622
     - +0.557
   * - ``u_decoder.u_best4.u_gate_group.u_cell``
     - clk_core
     - 132
     - 1.951
     - -28.3
     - 0.780
     - -19.4
     - +3.849
     - +0.522
   * - ``u_decoder.u_best4.u_gate_merge.u_cell``
     - clk_core
     - 64
     - 1.957
     - -22.4
     - 0.774
     - -24.5
     - +4.535
     - +0.548
   * - ``u_decoder.u_best4.u_gate_sort.u_cell``
     - clk_core
     - 128
     - 1.928
     - -51.5
     - 0.774
     - -25.0
     - +4.652
     - +0.537
   * - ``u_decoder.u_bmu.g_prefetch[0].u_gate.u_cell``
     - clk_core
     - 120
     - 1.949
     - -30.3
     - 0.787
     - -11.6
     - +3.761
     - +0.560
   * - ``u_decoder.u_bmu.g_prefetch[1].u_gate.u_cell``
     - clk_core
     - 120
     - 1.962
     - -18.1
     - 0.791
     - -7.7
     - +3.625
     - +0.538
   * - ``u_decoder.u_bmu.u_gate_read.u_cell``
     - clk_core
     - 11
     - 1.968
     - -11.8
     - 0.796
     - -3.3
     - +4.266
     - +0.396
   * - ``u_decoder.u_bmu.u_gate_row.u_cell``
     - clk_core
     - 120
     - 1.971
     - -9.2
     - 0.794
     - -5.1
     - +3.689
     - +0.567
   * - ``u_decoder.u_bmu.u_gate_step.u_cell``
     - clk_core
     - 101
     - 1.939
     - -41.0
     - 0.792
     - -7.3
     - +4.253
     - +0.693
   * - ``u_decoder.u_crc.u_gate_check.u_cell``
     - clk_core
     - 68
     - 1.956
     - -23.3
     - 0.782
     - -17.3
     - +4.649
     - +0.499
   * - ``u_decoder.u_crc.u_gate_match.u_cell``
     - clk_core
     - 32
     - 1.956
     - -23.6
     - 0.764
     - -34.8
     - +4.683
     - +0.460
   * - ``u_decoder.u_crc.u_gate_result.u_cell``
     - clk_core
     - 65
     - 1.974
     - -6.0
     - 0.786
     - -12.6
     - +5.094
     - +0.538
   * - ``u_decoder.u_sched.u_gate_launch.u_cell``
     - clk_core
     - 17
     - 1.979
     - -0.4
     - 0.796
     - -2.8
     - +4.458
     - +0.598
   * - ``u_decoder.u_sched.u_gate_record.u_cell``
     - clk_core
     - 72
     - 1.975
     - -5.0
     - 0.787
     - -12.0
     - +3.197
     - +0.747
   * - ``u_decoder.u_sched.u_gate_slot.u_cell``
     - clk_core
     - 16
     - 1.941
     - -39.2
     - 0.781
     - -18.1
     - +3.498
     - +0.735
   * - ``u_decoder.u_sched.u_gate_snapshot.u_cell``
     - clk_core
     - 159
     - 1.981
     - +0.9
     - 0.782
     - -16.6
     - +4.902
     - +0.699
   * - ``u_decoder.u_survivor.g_capture[0].u_gate.u_cell``
     - clk_core
     - 64
     - 1.968
     - -12.0
     - 0.786
     - -13.4
     - +4.729
     - +0.522
   * - ``u_decoder.u_survivor.g_capture[1].u_gate.u_cell``
     - clk_core
     - 64
     - 1.938
     - -42.0
     - 0.779
     - -20.1
     - +5.641
     - +0.536
   * - ``u_decoder.u_survivor.u_gate_write.u_cell``
     - clk_core
     - 72
     - 1.960
     - -19.8
     - 0.791
     - -7.6
     - +3.631
     - +0.703
   * - ``u_decoder.u_traceback.u_gate_bits.u_cell``
     - clk_core
     - 224
     - 1.956
     - -23.4
     - 0.784
     - -14.9
     - +4.588
     - +0.558
   * - ``u_decoder.u_traceback.u_gate_origin.u_cell``
     - clk_core
     - 24
     - 1.915
     - -64.6
     - 0.757
     - -42.5
     - +4.914
     - +0.683
   * - ``u_decoder.u_traceback.u_gate_read.u_cell``
     - clk_core
     - 7
     - 1.937
     - -42.7
     - 0.779
     - -20.0
     - +4.841
     - +0.357
   * - ``u_decoder.u_traceback.u_gate_state.u_cell``
     - clk_core
     - 24
     - 1.932
     - -48.1
     - 0.762
     - -36.8
     - +4.642
     - +0.449
   * - ``u_fifo.u_gate.u_cell``
     - clk_core
     - 133
     - 1.962
     - -17.3
     - 0.771
     - -27.8
     - +4.089
     - +0.730
   * - ``u_fifo.u_high_gate.u_cell``
     - clk_core
     - 32
     - 1.985
     - +5.6
     - 0.797
     - -2.3
     - +5.042
     - +0.496
   * - ``u_fifo.u_low_gate.u_cell``
     - clk_core
     - 32
     - 1.918
     - -62.1
     - 0.764
     - -34.6
     - +5.060
     - +0.490
   * - ``u_ingest.g_bank[0].u_gate.u_cell``
     - clk_core
     - 144
     - 1.967
     - -13.2
     - 0.780
     - -18.8
     - +2.462
     - +0.620
   * - ``u_ingest.g_bank[1].u_gate.u_cell``
     - clk_core
     - 144
     - 1.944
     - -36.0
     - 0.768
     - -31.0
     - +2.381
     - +0.703
   * - ``u_ingest.u_gate.u_cell``
     - clk_core
     - 110
     - 1.957
     - -22.5
     - 0.796
     - -3.0
     - +2.983
     - +0.744
   * - ``u_ingest.u_held_gate.u_cell``
     - clk_core
     - 192
     - 1.933
     - -46.9
     - 0.802
     - +3.4
     - +1.716
     - +0.649
   * - ``u_ingest.u_open_gate.u_cell``
     - clk_core
     - 15
     - 1.974
     - -6.0
     - 0.774
     - -25.0
     - +2.911
     - +0.985
   * - ``u_ingest.u_snap_gate.u_cell``
     - clk_core
     - 143
     - 1.968
     - -11.7
     - 0.789
     - -10.0
     - +1.065
     - +0.564
   * - ``u_ingest.u_write_gate.u_cell``
     - clk_core
     - 73
     - 1.930
     - -49.4
     - 0.799
     - -0.3
     - +1.099
     - +0.724
   * - ``u_mbist.g_fifo[0].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.934
     - -45.3
     - 0.778
     - -20.6
     - +2.480
     - +0.924
   * - ``u_mbist.g_fifo[1].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.967
     - -12.3
     - 0.790
     - -8.7
     - +2.469
     - +0.932
   * - ``u_mbist.g_sbuf[0].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.956
     - -23.3
     - 0.806
     - +7.1
     - +2.976
     - +0.708
   * - ``u_mbist.g_sbuf[1].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.962
     - -17.6
     - 0.788
     - -11.5
     - +3.002
     - +0.717
   * - ``u_mbist.g_sbuf[2].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.966
     - -13.9
     - 0.818
     - +19.0
     - +2.870
     - +0.757
   * - ``u_mbist.g_sbuf[3].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.956
     - -23.7
     - 0.785
     - -14.0
     - +2.934
     - +0.785
   * - ``u_mbist.g_sbuf[4].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.992
     - +12.1
     - 0.810
     - +10.6
     - +2.994
     - +0.722
   * - ``u_mbist.g_sbuf[5].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 2.007
     - +26.9
     - 0.813
     - +13.8
     - +3.715
     - +0.461
   * - ``u_mbist.g_sbuf[6].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 2.001
     - +21.3
     - 0.806
     - +7.0
     - +2.991
     - +0.724
   * - ``u_mbist.g_sbuf[7].u_collar.u_gate.u_cell``
     - clk_core
     - 40
     - 1.995
     - +15.7
     - 0.806
     - +6.6
     - +3.689
     - +0.478
   * - ``u_mbist.g_surv[0].u_collar.u_gate.u_cell``
     - clk_core
     - 72
     - 1.964
     - -16.0
     - 0.783
     - -16.2
     - +2.496
     - +0.937
   * - ``u_mbist.g_surv[1].u_collar.u_gate.u_cell``
     - clk_core
     - 72
     - 2.002
     - +22.7
     - 0.800
     - +1.0
     - +2.533
     - +0.915
   * - ``u_mbist.u_gate.u_cell``
     - clk_core
     - 14
     - 1.993
     - +13.3
     - 0.807
     - +8.1
     - +4.508
     - +0.402
   * - ``u_regs.g_id[0].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.062
     - -9.1
     - 0.423
     - +3.5
     - +8.984
     - +0.471
   * - ``u_regs.g_id[1].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.076
     - +5.0
     - 0.432
     - +12.4
     - +8.652
     - +0.399
   * - ``u_regs.g_id[2].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.072
     - +0.6
     - 0.428
     - +8.4
     - +8.534
     - +0.508
   * - ``u_regs.g_id[3].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.125
     - +53.8
     - 0.444
     - +23.7
     - +8.798
     - +0.474
   * - ``u_regs.g_id[4].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.123
     - +51.9
     - 0.442
     - +21.9
     - +8.780
     - +0.514
   * - ``u_regs.g_id[5].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.170
     - +98.3
     - 0.459
     - +39.5
     - +8.708
     - +0.450
   * - ``u_regs.g_id[6].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.045
     - -25.9
     - 0.428
     - +8.2
     - +8.729
     - +0.481
   * - ``u_regs.g_id[7].u_gate.u_cell``
     - clk_apb
     - 17
     - 1.058
     - -13.1
     - 0.434
     - +13.8
     - +8.695
     - +0.490
   * - ``u_regs.u_read_gate.u_cell``
     - clk_apb
     - 33
     - 1.055
     - -16.5
     - 0.432
     - +11.9
     - +9.983
     - +0.357
   * - ``u_regs.u_region_gate.u_cell``
     - clk_apb
     - 7
     - 1.113
     - +42.3
     - 0.449
     - +29.1
     - +8.869
     - +0.343
   * - ``u_softbuf.g_capture[0].u_gate.u_cell``
     - clk_core
     - 30
     - 1.956
     - -23.5
     - 0.800
     - +1.4
     - +3.580
     - +0.514
   * - ``u_softbuf.g_capture[1].u_gate.u_cell``
     - clk_core
     - 30
     - 1.961
     - -18.3
     - 0.785
     - -14.3
     - +3.588
     - +0.528
   * - ``u_softbuf.g_capture[2].u_gate.u_cell``
     - clk_core
     - 30
     - 1.932
     - -48.1
     - 0.795
     - -3.9
     - +3.604
     - +0.505
   * - ``u_softbuf.g_capture[3].u_gate.u_cell``
     - clk_core
     - 30
     - 1.943
     - -37.1
     - 0.779
     - -19.9
     - +3.532
     - +0.547
   * - ``u_softbuf.g_capture[4].u_gate.u_cell``
     - clk_core
     - 30
     - 1.971
     - -8.8
     - 0.788
     - -10.6
     - +3.458
     - +0.558
   * - ``u_softbuf.g_capture[5].u_gate.u_cell``
     - clk_core
     - 30
     - 1.953
     - -27.1
     - 0.789
     - -10.5
     - +3.603
     - +0.484
   * - ``u_softbuf.g_capture[6].u_gate.u_cell``
     - clk_core
     - 30
     - 1.939
     - -41.2
     - 0.781
     - -17.7
     - +3.574
     - +0.502
   * - ``u_softbuf.g_capture[7].u_gate.u_cell``
     - clk_core
     - 30
     - 1.975
     - -4.3
     - 0.792
     - -7.0
     - +3.563
     - +0.505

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
     - ``u_mbist.g_surv[0].u_collar.captured[60]$_DFFE_PP0P_/D``
     - +2.068
     - 1.704
     - 1.841
     - 0.123
     - +1.713
     - 0.623
     - 0.831
     - -0.037
   * - ``u_decoder.u_survivor.u_sram1.u_macro``
     - ``u_mbist.g_surv[1].u_collar.captured[19]$_DFFE_PP0P_/D``
     - +1.563
     - 1.827
     - 1.883
     - 0.126
     - +1.843
     - 0.664
     - 0.820
     - -0.049
   * - ``u_fifo.u_sram_high.u_macro``
     - ``u_mbist.g_fifo[1].u_collar.captured[22]$_DFFE_PP0P_/D``
     - +1.615
     - 1.754
     - 1.859
     - 0.124
     - +1.694
     - 0.636
     - 0.842
     - -0.049
   * - ``u_fifo.u_sram_low.u_macro``
     - ``u_mbist.g_fifo[0].u_collar.captured[13]$_DFFE_PP0P_/D``
     - +1.777
     - 1.752
     - 1.834
     - 0.124
     - +1.729
     - 0.635
     - 0.803
     - -0.049
   * - ``u_softbuf.u_sram0.u_macro``
     - ``u_mbist.g_sbuf[0].u_collar.captured[9]$_DFFE_PP0P_/D``
     - +0.977
     - 1.535
     - 1.861
     - 0.127
     - +2.159
     - 0.580
     - 0.841
     - -0.052
   * - ``u_softbuf.u_sram1.u_macro``
     - ``u_mbist.g_sbuf[1].u_collar.captured[5]$_DFFE_PP0P_/D``
     - +0.985
     - 1.506
     - 1.860
     - 0.139
     - +2.144
     - 0.555
     - 0.826
     - -0.055
   * - ``u_softbuf.u_sram2.u_macro``
     - ``u_mbist.g_sbuf[2].u_collar.captured[7]$_DFFE_PP0P_/D``
     - +1.115
     - 1.376
     - 1.866
     - 0.127
     - +2.101
     - 0.522
     - 0.839
     - -0.052
   * - ``u_softbuf.u_sram3.u_macro``
     - ``u_mbist.g_sbuf[3].u_collar.captured[12]$_DFFE_PP0P_/D``
     - +0.969
     - 1.516
     - 1.861
     - 0.071
     - +2.159
     - 0.568
     - 0.818
     - -0.049
   * - ``u_softbuf.u_sram4.u_macro``
     - ``u_mbist.g_sbuf[4].u_collar.captured[15]$_DFFE_PP0P_/D``
     - +1.592
     - 0.851
     - 1.891
     - 0.071
     - +1.908
     - 0.317
     - 0.829
     - -0.025
   * - ``u_softbuf.u_sram5.u_macro``
     - ``u_mbist.g_sbuf[5].u_collar.captured[27]$_DFFE_PP0P_/D``
     - +1.369
     - 0.842
     - 1.904
     - 0.071
     - +1.904
     - 0.311
     - 0.838
     - -0.025
   * - ``u_softbuf.u_sram6.u_macro``
     - ``u_mbist.g_sbuf[6].u_collar.captured[9]$_DFFE_PP0P_/D``
     - +0.989
     - 1.685
     - 1.924
     - 0.128
     - +2.186
     - 0.612
     - 0.820
     - -0.050
   * - ``u_softbuf.u_sram7.u_macro``
     - ``u_mbist.g_sbuf[7].u_collar.captured[7]$_DFFE_PP0P_/D``
     - +0.822
     - 1.897
     - 1.897
     - 0.138
     - +2.255
     - 0.709
     - 0.832
     - -0.055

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
     - +0.7682
     - +0.7682
     - +0.7690
     - -0.8
     - +0.3532
     - +0.3532
     - +0.3532
     - +0.0
   * - func
     - fast
     - +2.1399
     - +2.1399
     - +2.1394
     - +0.5
     - +0.1310
     - +0.1310
     - +0.1308
     - +0.2
   * - shift
     - slow
     - +7.5533
     - +7.5533
     - +7.5532
     - +0.1
     - +0.3533
     - +0.3533
     - +0.3532
     - +0.0
   * - shift
     - fast
     - +8.2745
     - +8.2745
     - +8.2745
     - +0.0
     - +0.1310
     - +0.1310
     - +0.1308
     - +0.2
   * - mbist
     - slow
     - +0.7682
     - +0.7682
     - +0.7690
     - -0.8
     - +0.3532
     - +0.3532
     - +0.3532
     - +0.0
   * - mbist
     - fast
     - +2.1399
     - +2.1399
     - +2.1394
     - +0.5
     - +0.1310
     - +0.1310
     - +0.1308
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
     - 1.9600
     - 1.9596
     - +0.4
   * - clk_apb
     - func
     - slow
     - 1.0778
     - 1.0778
     - +0.0
   * - clk_core
     - func
     - fast
     - 0.7890
     - 0.7888
     - +0.2
   * - clk_apb
     - func
     - fast
     - 0.4369
     - 0.4368
     - +0.1
   * - clk_core
     - shift
     - slow
     - 1.9600
     - 1.9596
     - +0.4
   * - clk_apb
     - shift
     - slow
     - 1.0778
     - 1.0778
     - +0.0
   * - clk_core
     - shift
     - fast
     - 0.7890
     - 0.7888
     - +0.2
   * - clk_apb
     - shift
     - fast
     - 0.4369
     - 0.4368
     - +0.1
   * - clk_core
     - mbist
     - slow
     - 1.9600
     - 1.9596
     - +0.4
   * - clk_apb
     - mbist
     - slow
     - 1.0778
     - 1.0778
     - +0.0
   * - clk_core
     - mbist
     - fast
     - 0.7890
     - 0.7888
     - +0.2
   * - clk_apb
     - mbist
     - fast
     - 0.4369
     - 0.4368
     - +0.1

The largest difference is 0.8 ps (setup slack of mbist at slow_1p08V_125C), against 5.0 ps allowed.
