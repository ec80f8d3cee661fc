// ---------------------------------------------------------------------------
// read_last_miter.v    Memory test and its mutant, outputs compared
// ---------------------------------------------------------------------------

// Both copies share every input, the clock and the SRAM read data included,
// and the reset is held only in the first step. The assertions of the RTL
// are left out, since the formal front end takes none of their forms.
module read_last_miter (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          mode,
  input          start,
  input  [255:0] sbuf_dout,
  input  [127:0] surv_dout,
  input  [63:0]  fifo_dout
);

`ifdef OTHERS
  `define STATE_EQUAL
`elsif PROOF
  `define STATE_EQUAL
`endif

  // check_last and done of collar 4, bits 5 and 6 of its nine flags
  localparam [107:0] COLLAR_4_DONE  = 108'b11 << 41;
  localparam [107:0] COLLAR_LATCHES = {12{9'b100000000}};
  localparam [16:0]  SEQUENCE_LATCH = 17'd1;

  wire          test_clk;
  wire          test_rst_n;
  wire          test_scan_en;
  wire          test_mode;
  wire          test_start;
  wire [255:0]  test_sbuf_dout;
  wire [127:0]  test_surv_dout;
  wire [63:0]   test_fifo_dout;

  wire          reference_done;
  wire          reference_fail;
  wire [1185:0] reference_ports;
  wire [11:0]   reference_collar_done;
  wire [16:0]   reference_sequence;
  wire [107:0]  reference_flags;
  wire [447:0]  reference_words;

  wire          mutant_done;
  wire          mutant_fail;
  wire [1185:0] mutant_ports;
  wire [11:0]   mutant_collar_done;
  wire [16:0]   mutant_sequence;
  wire [107:0]  mutant_flags;
  wire [447:0]  mutant_words;

  reg           started       = 1'b0;
  reg           clock_was_low = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (!test_clk) clock_was_low <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Inputs
  // -------------------------------------------------------------------------

`ifdef OBSERVE
  `define WHOLE_TEST
  `define MODE_FREE_FROM 14'd10200
`elsif ARMED
  `define WHOLE_TEST
  `define MODE_FREE_FROM 14'h3fff
`endif

`ifdef WHOLE_TEST
  // One whole test with the read data at zero. The inputs are driven, not
  // assumed, so that 10000 unrolled steps fold to constants; any trace found
  // is still a trace of the free miter. A test lasts 5120 cycles, so OBSERVE
  // frees mode only from step 10200 on, and only with a rising edge; ARMED
  // holds it at 1 throughout.
  reg [13:0] step      = 14'd0;
  reg        mode_held = 1'b1;

  always @($global_clock) begin
    step      <= step + 14'd1;
    mode_held <= test_mode;
  end

  assign test_clk       = step[0];
  assign test_rst_n     = started;
  assign test_scan_en   = 1'b0;
  assign test_mode      = step < `MODE_FREE_FROM || (step[0] ? mode : mode_held);
  assign test_start     = step == 14'd3 || step == 14'd4;
  assign test_sbuf_dout = 256'd0;
  assign test_surv_dout = 128'd0;
  assign test_fifo_dout = 64'd0;
`else
  assign test_clk       = clk;
  assign test_rst_n     = rst_n;
  assign test_scan_en   = scan_en;
  assign test_mode      = mode;
  assign test_start     = start;
  assign test_sbuf_dout = sbuf_dout;
  assign test_surv_dout = surv_dout;
  assign test_fifo_dout = fifo_dout;
`endif

  // -------------------------------------------------------------------------
  // Specified use
  // -------------------------------------------------------------------------

  // The memory test sees the specified start pulse as start at 1 at a rising
  // clock edge with mode at 1 and the reset released; its start is the test
  // access block's synchronized one-cycle pulse, already gated by mode. done
  // and fail are watched from such an edge until mode next falls, since the
  // specification asks for mode at 1 through the whole test and a new pulse
  // after a drop. A reset inside the window stays watched.
  reg  clock_before = 1'b1;
  reg  start_before;
  reg  mode_before;
  reg  reset_before;
  reg  armed        = 1'b0;
  wire start_seen;
  wire watch;

  assign start_seen = !clock_before && test_clk && start_before && mode_before
                      && reset_before && test_rst_n;
  assign watch      = test_mode && (armed || start_seen);

  always @($global_clock) begin
    clock_before <= test_clk;
    start_before <= test_start;
    mode_before  <= test_mode;
    reset_before <= test_rst_n;
    armed        <= watch;
  end

  // -------------------------------------------------------------------------
  // Reference state
  // -------------------------------------------------------------------------

  wire       running     = reference_sequence[16];
  wire [2:0] element     = reference_sequence[15:13];
  wire [8:0] address     = reference_sequence[12:4];
  wire       phase       = reference_sequence[3];
  wire       read_last   = reference_flags[9 * 4 + 2];
  wire       check_last  = reference_flags[9 * 4 + 5];
  wire       last_done   = reference_flags[9 * 4 + 6];
  wire       mutant_last = mutant_flags[9 * 4 + 5];
  wire       mutant_4    = mutant_flags[9 * 4 + 6];
  reg        collars_agree;

  // Last flags of the reference collars
  integer m;
  always @* begin
    collars_agree = 1'b1;
    for (m = 0; m < 12; m = m + 1) begin
      if (reference_flags[9 * m + 2] != read_last
          || reference_flags[9 * m + 5] != check_last
          || reference_flags[9 * m + 6] != last_done
          || (clock_was_low && reference_flags[9 * m + 8] != reference_flags[9 * 4 + 8]))
        collars_agree = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  // OTHERS leaves done out and holds every other register of the two copies
  // equal, so that k-induction closes. SPECIFIED compares done and fail only
  // while watched, and PROOF adds the invariants that close its k-induction.
  // ARMED asks for done at 1 in both copies while watched.
  always @* begin
    if (!started) assume (!test_rst_n);
`ifdef SPECIFIED
    // Memory test mode after the reset step
    if (started) assume (!test_scan_en);
`endif
`ifdef ARMED
    done_watched : assert (!(watch && reference_done && mutant_done));
`elsif OTHERS
    fail_equal   : assert (reference_fail == mutant_fail);
    ports_equal  : assert (reference_ports == mutant_ports);
`elsif SPECIFIED
    if (watch) begin
      done_equal : assert (reference_done == mutant_done);
      fail_equal : assert (reference_fail == mutant_fail);
    end
    ports_equal  : assert (reference_ports == mutant_ports);
`else
    done_equal   : assert (reference_done == mutant_done);
    fail_equal   : assert (reference_fail == mutant_fail);
    ports_equal  : assert (reference_ports == mutant_ports);
`endif

`ifdef STATE_EQUAL
    // The gate latches power up apart and meet when the clock first falls
    state_equal  : assert (reference_words == mutant_words
                           && ((reference_sequence ^ mutant_sequence)
                               & (clock_was_low ? ~17'd0 : ~SEQUENCE_LATCH)) == 17'd0
                           && ((reference_flags ^ mutant_flags) & ~COLLAR_4_DONE
                               & (clock_was_low ? ~108'd0 : ~COLLAR_LATCHES)) == 108'd0);
`endif

`ifdef PROOF
    // Twelve collars in step
    last_shared  : assert (collars_agree);
    march_valid  : assert (element <= 3'd5 && !((element == 3'd0 || element == 3'd5) && phase));

    // A read_last or check_last at 1 is the end of a test, or an end that a
    // restart caught, which drains within element 0's first two cycles. A
    // reset clears both copies' check_last until the next collar clock.
    if (watch) begin
      last_inverse : assert (mutant_last == !check_last
                             || (!running && !read_last && !check_last && !last_done));
      last_drained : assert (!(running && (element != 3'd0 || address > 9'd1)
                               && (read_last || check_last))
                             && !(running && element == 3'd0 && address == 9'd1 && read_last));

      // While the test runs the reference collars' done is clear; the
      // mutant's collar 4 sets its done in the second cycle of element 1
      // and holds it to the end. Between a reset and the next test neither
      // last flag nor done can rise.
      done_running : assert (!(running && last_done));
      mutant_early : assert (mutant_4
                             || (running && (element == 3'd0
                                             || (element == 3'd1 && address == 9'd0 && !phase)))
                             || (!running && !read_last && !check_last && !last_done));
    end
`endif
  end

  // -------------------------------------------------------------------------
  // Copies
  // -------------------------------------------------------------------------

  reference_copy u_reference (
    .clk (test_clk), .rst_n (test_rst_n), .scan_en (test_scan_en), .mode (test_mode),
    .start (test_start), .sbuf_dout (test_sbuf_dout), .surv_dout (test_surv_dout),
    .fifo_dout (test_fifo_dout), .done (reference_done), .fail (reference_fail),
    .ports (reference_ports), .collar_done (reference_collar_done),
    .sequence_state (reference_sequence), .collar_flags (reference_flags),
    .collar_words (reference_words)
  );

  mutant_copy u_mutant (
    .clk (test_clk), .rst_n (test_rst_n), .scan_en (test_scan_en), .mode (test_mode),
    .start (test_start), .sbuf_dout (test_sbuf_dout), .surv_dout (test_surv_dout),
    .fifo_dout (test_fifo_dout), .done (mutant_done), .fail (mutant_fail),
    .ports (mutant_ports), .collar_done (mutant_collar_done),
    .sequence_state (mutant_sequence), .collar_flags (mutant_flags),
    .collar_words (mutant_words)
  );

endmodule
