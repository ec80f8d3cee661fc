// ---------------------------------------------------------------------------
// candidate_bank_copy.sv    Scheduler and branch metrics, registers brought out
// ---------------------------------------------------------------------------

module candidate_bank_copy (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   bank_full,
  input  logic [13:0]  bank_units,
  input  logic [15:0]  bank_seq,
  input  logic [255:0] bank_id_value,
  input  logic [15:0]  bank_id_enable,
  input  logic [8:0]   fifo_free,
  input  logic         double_step,
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic [63:0]  result_record,
  input  logic [127:0] sbuf_rd_data,
  output logic         rst_n,
  output logic [237:0] schedule_outputs,
  output logic         read_bank,
  output logic         sbuf_rd_en,
  output logic         sbuf_rd_bank,
  output logic [64:0]  metric_outputs,
  output logic         candidate_bank,
  output logic         front_active,
  output logic         reset_first,
  output logic [1:0]   reset_state,
  output logic [272:0] schedule_state,
  output logic [475:0] metric_state,
  output logic [8:0]   latches
);

  logic         read_request;
  logic [5:0]   read_unit;
  logic [2:0]   read_row;
  logic         read_second;
  logic         advance;
  logic         row_load;
  logic         pass_start;
  logic         combine;
  logic [1:0]   bank_release;
  logic         fifo_wr_en;
  logic [63:0]  fifo_wr_data;
  logic         acs_clear;
  logic         acs_run;
  logic         acs_commit;
  logic         survivor_write;
  logic         best_start;
  logic [127:0] id_value;
  logic [7:0]   id_enable;
  logic [7:0]   record_seq;
  logic [5:0]   record_unit;
  logic         record_size2;
  logic [8:0]   sbuf_rd_addr;
  logic [55:0]  branch_metric;

  // ---------------------------------------------------------------------------
  // Core reset, scheduler and branch metric unit as the decoder joins them
  // ---------------------------------------------------------------------------

  ambd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  ambd_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bank_full      (bank_full),
    .bank_units     (bank_units),
    .bank_seq       (bank_seq),
    .bank_id_value  (bank_id_value),
    .bank_id_enable (bank_id_enable),
    .bank_release   (bank_release),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_free      (fifo_free),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_unit      (read_unit),
    .read_row       (read_row),
    .read_second    (read_second),
    .advance        (advance),
    .row_load       (row_load),
    .pass_start     (pass_start),
    .combine        (combine),
    .double_step    (double_step),
    .acs_clear      (acs_clear),
    .acs_run        (acs_run),
    .acs_commit     (acs_commit),
    .survivor_write (survivor_write),
    .best_start     (best_start),
    .id_value       (id_value),
    .id_enable      (id_enable),
    .record_seq     (record_seq),
    .record_unit    (record_unit),
    .record_size2   (record_size2),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_record  (result_record)
  );

  ambd_bmu u_bmu (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_unit     (read_unit),
    .read_row      (read_row),
    .read_second   (read_second),
    .sbuf_rd_en    (sbuf_rd_en),
    .sbuf_rd_bank  (sbuf_rd_bank),
    .sbuf_rd_addr  (sbuf_rd_addr),
    .sbuf_rd_data  (sbuf_rd_data),
    .advance       (advance),
    .row_load      (row_load),
    .pass_start    (pass_start),
    .combine       (combine),
    .branch_metric (branch_metric)
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign schedule_outputs = {bank_release, fifo_wr_en, fifo_wr_data,
                             read_request, read_unit, read_row, read_second,
                             advance, row_load, pass_start, combine,
                             acs_clear, acs_run, acs_commit, survivor_write, best_start,
                             id_value, id_enable, record_seq, record_unit, record_size2};

  assign metric_outputs = {sbuf_rd_addr, branch_metric};

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  assign candidate_bank = u_sched.candidate_bank;
  assign front_active   = u_sched.front_active;
  assign reset_first    = u_core_reset.first;
  assign reset_state    = {u_core_reset.first, u_core_reset.second};

  assign schedule_state = {u_sched.walk_active, u_sched.walk_unit, u_sched.walk_size2,
                           u_sched.candidate_unit, u_sched.candidate_size2, u_sched.candidate_last,
                           u_sched.walk_bank, u_sched.front_active, u_sched.half, u_sched.count,
                           u_sched.position, u_sched.row_index, u_sched.best_start,
                           u_sched.id_value, u_sched.id_enable, u_sched.record_seq,
                           u_sched.record_unit, u_sched.record_size2, u_sched.tag_last,
                           u_sched.tag_units, u_sched.bank_release, u_sched.fifo_wr_en,
                           u_sched.end_due, u_sched.fifo_wr_data, u_sched.hits, u_sched.pending};

  // sbuf_rd_bank is compared as an output and left out here
  assign metric_state = {u_bmu.sbuf_rd_en, u_bmu.sbuf_rd_addr, u_bmu.read_second_q,
                         u_bmu.returning, u_bmu.returning_second, u_bmu.arriving,
                         u_bmu.arriving_second, u_bmu.g_prefetch[0].held, u_bmu.g_prefetch[1].held,
                         u_bmu.row, u_bmu.select_step, u_bmu.llr, u_bmu.sign, u_bmu.magnitude,
                         u_bmu.metric};

  assign latches = {u_sched.u_gate_launch.u_cell.enable, u_sched.u_gate_slot.u_cell.enable,
                    u_sched.u_gate_snapshot.u_cell.enable, u_sched.u_gate_record.u_cell.enable,
                    u_bmu.u_gate_read.u_cell.enable, u_bmu.g_prefetch[0].u_gate.u_cell.enable,
                    u_bmu.g_prefetch[1].u_gate.u_cell.enable, u_bmu.u_gate_row.u_cell.enable,
                    u_bmu.u_gate_step.u_cell.enable};

endmodule
