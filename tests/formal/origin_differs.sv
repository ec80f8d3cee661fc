// ---------------------------------------------------------------------------
// origin_differs.sv    The mutant origin differs at the best-4 result
// ---------------------------------------------------------------------------

module origin_differs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_full,
  input  logic [13:0]  bank_units,
  input  logic [15:0]  bank_seq,
  input  logic [255:0] bank_id_value,
  input  logic [15:0]  bank_id_enable,
  input  logic [8:0]   fifo_free,
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic [63:0]  result_record,
  input  logic [639:0] path_metric,
  input  logic [63:0]  survivor_word
);

  logic         best_start;
  logic         best_done;
  logic [23:0]  best_state;
  logic         traceback_done;
  logic         survivor_read;
  logic [5:0]   survivor_address;
  logic [223:0] path;
  logic [3:0]   tail_match;

  ambd_sched u_sched (
    .clk (clk), .rst_n (rst_n), .bank_full (bank_full), .bank_units (bank_units), .bank_seq (bank_seq),
    .bank_id_value (bank_id_value), .bank_id_enable (bank_id_enable), .bank_release (),
    .fifo_wr_en (), .fifo_wr_data (), .fifo_free (fifo_free), .read_request (), .read_bank (),
    .read_unit (), .read_row (), .read_second (), .advance (), .row_load (), .pass_start (),
    .combine (), .double_step (1'b0), .acs_clear (), .acs_run (), .acs_commit (), .survivor_write (),
    .best_start (best_start), .id_value (), .id_enable (), .record_seq (), .record_unit (),
    .record_size2 (), .result_valid (result_valid), .result_hit (result_hit), .result_record (result_record)
  );

  ambd_best4 u_best4 (
    .clk (clk), .rst_n (rst_n), .start (best_start), .path_metric (path_metric),
    .done (best_done), .best_state (best_state)
  );

  ambd_traceback u_traceback (
    .clk (clk), .rst_n (rst_n), .start (best_done), .best_state (best_state),
    .read_enable (survivor_read), .read_address (survivor_address), .read_data (survivor_word),
    .done (traceback_done), .path (path), .tail_match (tail_match)
  );

  // the mutant's origin: loaded in every cycle without start
  logic [23:0] origin_mutant;
  logic [23:0] origin_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_mutant <= '0;
      origin_kept   <= '0;
    end else begin
      if (!best_done) origin_mutant <= best_state;
      if (best_done)  origin_kept   <= best_state;
    end
  end

  // reset held in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Must fail: the mutant's register misses the best-4 result in the cycle
  // it arrives, and only catches up in the next.
  always_comb if (started && rst_n && best_done) assert (origin_mutant == best_state);

endmodule
