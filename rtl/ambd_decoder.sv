// ---------------------------------------------------------------------------
// ambd_decoder.sv    Candidate decoding pipeline
// ---------------------------------------------------------------------------

module ambd_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         sbuf_rd_en,
  output logic         sbuf_rd_bank,
  output logic [8:0]   sbuf_rd_addr,
  input  logic [127:0] sbuf_rd_data,
  input  logic [1:0]   bank_full,
  input  logic [13:0]  bank_units,
  input  logic [15:0]  bank_seq,
  input  logic [255:0] bank_id_value,
  input  logic [15:0]  bank_id_enable,
  output logic [1:0]   bank_release,
  output logic         fifo_wr_en,
  output logic [63:0]  fifo_wr_data,
  input  logic [8:0]   fifo_free,
  input  logic         bist_en,
  input  logic [1:0]   surv_bist_men,
  input  logic [1:0]   surv_bist_wen,
  input  logic [1:0]   surv_bist_ren,
  input  logic [15:0]  surv_bist_addr,
  input  logic [127:0] surv_bist_din,
  input  logic [127:0] surv_bist_bm,
  output logic [127:0] surv_dout
);

  logic         read_request;
  logic         read_bank;
  logic [5:0]   read_unit;
  logic [2:0]   read_row;
  logic         read_second;
  logic         advance;
  logic         row_load;
  logic         pass_start;
  logic         combine;
  logic [55:0]  branch_metric;
  logic         double_step;
  logic         acs_clear;
  logic         acs_run;
  logic         acs_commit;
  logic [639:0] path_metric;
  logic [63:0]  decision;
  logic         survivor_write;
  logic         survivor_read;
  logic [5:0]   survivor_address;
  logic [63:0]  survivor_word;
  logic         best_start;
  logic         best_done;
  logic [23:0]  best_state;
  logic         traceback_done;
  logic [223:0] path;
  logic [3:0]   tail_match;
  logic [127:0] id_value;
  logic [7:0]   id_enable;
  logic [7:0]   record_seq;
  logic [5:0]   record_unit;
  logic         record_size2;
  logic         result_valid;
  logic         result_hit;
  logic [63:0]  result_record;

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Branch metrics
  // ---------------------------------------------------------------------------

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
  // Add-compare-select
  // ---------------------------------------------------------------------------

  ambd_acs_array u_acs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (acs_clear),
    .run           (acs_run),
    .commit        (acs_commit),
    .branch_metric (branch_metric),
    .path_metric   (path_metric),
    .decision      (decision),
    .double_step   (double_step)
  );

  // ---------------------------------------------------------------------------
  // Survivor memory
  // ---------------------------------------------------------------------------

  ambd_survivor u_survivor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_enable   (survivor_write),
    .write_data     (decision),
    .read_enable    (survivor_read),
    .read_address   (survivor_address),
    .read_data      (survivor_word),
    .bist_en        (bist_en),
    .surv_bist_men  (surv_bist_men),
    .surv_bist_wen  (surv_bist_wen),
    .surv_bist_ren  (surv_bist_ren),
    .surv_bist_addr (surv_bist_addr),
    .surv_bist_din  (surv_bist_din),
    .surv_bist_bm   (surv_bist_bm),
    .surv_dout      (surv_dout)
  );

  // ---------------------------------------------------------------------------
  // Best four and traceback
  // ---------------------------------------------------------------------------

  ambd_best4 u_best4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (best_start),
    .path_metric (path_metric),
    .done        (best_done),
    .best_state  (best_state)
  );

  ambd_traceback u_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (best_done),
    .best_state   (best_state),
    .read_enable  (survivor_read),
    .read_address (survivor_address),
    .read_data    (survivor_word),
    .done         (traceback_done),
    .path         (path),
    .tail_match   (tail_match)
  );

  // ---------------------------------------------------------------------------
  // CRC and hit record
  // ---------------------------------------------------------------------------

  ambd_crc u_crc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (traceback_done),
    .path          (path),
    .tail_match    (tail_match),
    .id_value      (id_value),
    .id_enable     (id_enable),
    .record_seq    (record_seq),
    .record_unit   (record_unit),
    .record_size2  (record_size2),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_record (result_record)
  );

endmodule
