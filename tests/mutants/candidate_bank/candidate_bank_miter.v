// ---------------------------------------------------------------------------
// candidate_bank_miter.v    Scheduler and its mutant, outputs compared
// ---------------------------------------------------------------------------

// Both copies share every input, the clock and the core reset pin included,
// and each has its own core reset synchronizer. The reset pin is low in the
// first step and free after it. The assertions of the RTL are left out,
// since the formal front end takes none of their forms.
module candidate_bank_miter (
  input          clk,
  input          rst_core_n,
  input          test_mode,
  input          scan_en,
  input  [1:0]   bank_full,
  input  [13:0]  bank_units,
  input  [15:0]  bank_seq,
  input  [255:0] bank_id_value,
  input  [15:0]  bank_id_enable,
  input  [8:0]   fifo_free,
  input          double_step,
  input          result_valid,
  input          result_hit,
  input  [63:0]  result_record,
  input  [127:0] sbuf_rd_data
);

  wire          reference_rst_n;
  wire [237:0]  reference_schedule;
  wire          reference_read_bank;
  wire          reference_rd_en;
  wire          reference_rd_bank;
  wire [64:0]   reference_metrics;
  wire          reference_candidate;
  wire          front_active;
  wire          reset_first;
  wire [1:0]    reference_reset;
  wire [272:0]  reference_schedule_state;
  wire [475:0]  reference_metric_state;
  wire [8:0]    reference_latches;

  wire [237:0]  mutant_schedule;
  wire          mutant_read_bank;
  wire          mutant_rd_en;
  wire          mutant_rd_bank;
  wire [64:0]   mutant_metrics;
  wire          mutant_candidate;
  wire [1:0]    mutant_reset;
  wire [272:0]  mutant_schedule_state;
  wire [475:0]  mutant_metric_state;
  wire [8:0]    mutant_latches;

  wire          outputs_equal;
  reg           started       = 1'b0;
  reg           clock_was_low = 1'b0;

  assign outputs_equal = reference_schedule == mutant_schedule
                         && reference_metrics == mutant_metrics
                         && reference_rd_en == mutant_rd_en
                         && reference_rd_bank == mutant_rd_bank;

  always @($global_clock) begin
    started <= 1'b1;
    if (!clk) clock_was_low <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Parting after a real candidate
  // -------------------------------------------------------------------------

  // Set once a candidate of bank 1 has been launched and the two copies'
  // candidate_bank then differ, which only a reset can bring about
  reg bank_one_seen = 1'b0;
  reg parted        = 1'b0;

  always @($global_clock) begin
    if (front_active && reference_candidate) bank_one_seen <= 1'b1;
    if (bank_one_seen && reference_candidate != mutant_candidate) parted <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  // The specified use holds test_mode at 0, so that every reset passes the
  // synchronizer, and scan_en at 0. NO_BYPASS and NO_SCAN assume one each.
  // ARMED asks for a soft-bit read after a parting, OBSERVE compares the
  // outputs after one, and the other tasks compare every output of the
  // pair. READ_BANK compares the scheduler's read_bank outside reset, and
  // INVARIANTS adds the assertions that close the k-induction.
  always @* begin
    if (!started) assume (!rst_core_n);
`ifdef NO_BYPASS
    assume (!test_mode);
`endif
`ifdef NO_SCAN
    assume (!scan_en);
`endif

`ifdef ARMED
    read_after_part : assert (!(parted && reference_rd_en));
`elsif OBSERVE
    equal_after_part : assert (!parted || outputs_equal);
`else
    outputs_equal_check : assert (outputs_equal);
`endif
`ifdef READ_BANK
    if (reference_rst_n) begin
      read_bank_equal : assert (reference_read_bank == mutant_read_bank);
    end
`endif

`ifdef INVARIANTS
    // The gate latches power up apart and meet when the clock first falls
    state_equal  : assert (reference_reset == mutant_reset
                           && reference_schedule_state == mutant_schedule_state
                           && reference_metric_state == mutant_metric_state
                           && (!clock_was_low || reference_latches == mutant_latches));

    // Every reader of candidate_bank waits for front_active, which rises
    // only at a launch edge, and that edge loads candidate_bank in both
    bank_launched : assert (!front_active || reference_candidate == mutant_candidate);

  `ifdef NO_BYPASS
    // The synchronizer's first flop rises at an edge that both copies take
    // in reset, where the mutant's register takes walk_bank, held at 0
    sync_order   : assert (!reference_reset[0] || reference_reset[1]);
    bank_joined  : assert (!reset_first || reference_candidate == mutant_candidate);
  `endif
`endif
  end

  // -------------------------------------------------------------------------
  // Copies
  // -------------------------------------------------------------------------

  reference_copy u_reference (
    .clk (clk), .rst_core_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .bank_full (bank_full), .bank_units (bank_units), .bank_seq (bank_seq),
    .bank_id_value (bank_id_value), .bank_id_enable (bank_id_enable), .fifo_free (fifo_free),
    .double_step (double_step), .result_valid (result_valid), .result_hit (result_hit),
    .result_record (result_record), .sbuf_rd_data (sbuf_rd_data),
    .rst_n (reference_rst_n), .schedule_outputs (reference_schedule),
    .read_bank (reference_read_bank), .sbuf_rd_en (reference_rd_en),
    .sbuf_rd_bank (reference_rd_bank), .metric_outputs (reference_metrics),
    .candidate_bank (reference_candidate), .front_active (front_active),
    .reset_first (reset_first), .reset_state (reference_reset),
    .schedule_state (reference_schedule_state), .metric_state (reference_metric_state),
    .latches (reference_latches)
  );

  mutant_copy u_mutant (
    .clk (clk), .rst_core_n (rst_core_n), .test_mode (test_mode), .scan_en (scan_en),
    .bank_full (bank_full), .bank_units (bank_units), .bank_seq (bank_seq),
    .bank_id_value (bank_id_value), .bank_id_enable (bank_id_enable), .fifo_free (fifo_free),
    .double_step (double_step), .result_valid (result_valid), .result_hit (result_hit),
    .result_record (result_record), .sbuf_rd_data (sbuf_rd_data),
    .rst_n (), .schedule_outputs (mutant_schedule),
    .read_bank (mutant_read_bank), .sbuf_rd_en (mutant_rd_en),
    .sbuf_rd_bank (mutant_rd_bank), .metric_outputs (mutant_metrics),
    .candidate_bank (mutant_candidate), .front_active (),
    .reset_first (), .reset_state (mutant_reset),
    .schedule_state (mutant_schedule_state), .metric_state (mutant_metric_state),
    .latches (mutant_latches)
  );

endmodule
