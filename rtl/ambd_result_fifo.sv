// ---------------------------------------------------------------------------
// ambd_result_fifo.sv    Result FIFO, 256 records of 64 bits
// ---------------------------------------------------------------------------

module ambd_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // decoder writes
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic [8:0]  free,

  // result port
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  // record counters
  output logic [15:0] hits,
  output logic [15:0] subframes,

  // memory test, memory m (0 low, 1 high) in each packed field
  input  logic        bist_en,
  input  logic [1:0]  a_bist_men,
  input  logic [1:0]  a_bist_wen,
  input  logic [1:0]  a_bist_ren,
  input  logic [15:0] a_bist_addr,
  input  logic [63:0] a_bist_din,
  input  logic [63:0] a_bist_bm,
  input  logic [1:0]  b_bist_men,
  input  logic [1:0]  b_bist_wen,
  input  logic [1:0]  b_bist_ren,
  input  logic [15:0] b_bist_addr,
  input  logic [63:0] b_bist_din,
  input  logic [63:0] b_bist_bm,
  output logic [63:0] sram_dout
);

  // -------------------------------------------------------------------------
  // Pointers and fill level
  // -------------------------------------------------------------------------

  logic [7:0] wr_ptr;
  logic [7:0] rd_ptr;
  logic [8:0] stored;
  logic       rd_issue;
  logic       in_flight;
  logic       captured_valid;
  logic [1:0] held_records;
  logic       busy_clk;

  // At most two records may be read out and not yet taken, one in the
  // capture register and one on the port. A read is issued only when it
  // still fits if the port stalls, because a word on the macro output must
  // be captured at the next edge.
  assign held_records = {1'b0, in_flight} + {1'b0, captured_valid} + {1'b0, res_valid};
  assign rd_issue     = (stored != 9'd0) & (held_records <= 2'd1);

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 8'd0;
      rd_ptr <= 8'd0;
      stored <= 9'd0;
      free   <= 9'd256;
    end else begin
      if (wr_en) begin
        wr_ptr <= wr_ptr + 8'd1;
      end
      if (rd_issue) begin
        rd_ptr <= rd_ptr + 8'd1;
      end
      stored <= stored + {8'd0, wr_en} - {8'd0, rd_issue};
      free   <= free - {8'd0, wr_en} + {8'd0, rd_issue};
    end
  end

  // -------------------------------------------------------------------------
  // Memories
  // -------------------------------------------------------------------------

  logic [63:0] a_dout_unused;

  ambd_sram_2p_256x32 u_sram_low (
    .clk         (clk),
    .a_men       (wr_en),
    .a_wen       (wr_en),
    .a_ren       (1'b0),
    .a_addr      (wr_ptr),
    .a_din       (wr_data[31:0]),
    .a_bm        ({32{1'b1}}),
    .a_dout      (a_dout_unused[31:0]),
    .b_men       (rd_issue),
    .b_wen       (1'b0),
    .b_ren       (rd_issue),
    .b_addr      (rd_ptr),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (sram_dout[31:0]),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men[0]),
    .a_bist_wen  (a_bist_wen[0]),
    .a_bist_ren  (a_bist_ren[0]),
    .a_bist_addr (a_bist_addr[7:0]),
    .a_bist_din  (a_bist_din[31:0]),
    .a_bist_bm   (a_bist_bm[31:0]),
    .b_bist_men  (b_bist_men[0]),
    .b_bist_wen  (b_bist_wen[0]),
    .b_bist_ren  (b_bist_ren[0]),
    .b_bist_addr (b_bist_addr[7:0]),
    .b_bist_din  (b_bist_din[31:0]),
    .b_bist_bm   (b_bist_bm[31:0])
  );

  ambd_sram_2p_256x32 u_sram_high (
    .clk         (clk),
    .a_men       (wr_en),
    .a_wen       (wr_en),
    .a_ren       (1'b0),
    .a_addr      (wr_ptr),
    .a_din       (wr_data[63:32]),
    .a_bm        ({32{1'b1}}),
    .a_dout      (a_dout_unused[63:32]),
    .b_men       (rd_issue),
    .b_wen       (1'b0),
    .b_ren       (rd_issue),
    .b_addr      (rd_ptr),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (sram_dout[63:32]),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men[1]),
    .a_bist_wen  (a_bist_wen[1]),
    .a_bist_ren  (a_bist_ren[1]),
    .a_bist_addr (a_bist_addr[15:8]),
    .a_bist_din  (a_bist_din[63:32]),
    .a_bist_bm   (a_bist_bm[63:32]),
    .b_bist_men  (b_bist_men[1]),
    .b_bist_wen  (b_bist_wen[1]),
    .b_bist_ren  (b_bist_ren[1]),
    .b_bist_addr (b_bist_addr[15:8]),
    .b_bist_din  (b_bist_din[63:32]),
    .b_bist_bm   (b_bist_bm[63:32])
  );

  // -------------------------------------------------------------------------
  // Capture and output registers
  // -------------------------------------------------------------------------

  logic [63:0] captured;
  logic        port_load;

  assign port_load = captured_valid & (~res_valid | res_ready);

  // One capture gate for each macro, placed beside it on the macro's leaf
  // clock net, so the read path keeps its common clock path. Like every
  // gate of the unit it is also open in reset, so that a reset that is low
  // from the start of a simulation still clears the registers at an edge.
  logic        capture_enable;
  logic        capture_low_clk;
  logic        capture_high_clk;
  logic [31:0] captured_low;
  logic [31:0] captured_high;

  assign capture_enable = in_flight | ~rst_n;

  ambd_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_low_clk)
  );

  ambd_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_high_clk)
  );

  always_ff @(posedge capture_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_low <= '0;
    end else begin
      captured_low <= sram_dout[31:0];
    end
  end

  always_ff @(posedge capture_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_high <= '0;
    end else begin
      captured_high <= sram_dout[63:32];
    end
  end

  assign captured = {captured_high, captured_low};

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight      <= 1'b0;
      captured_valid <= 1'b0;
      res_valid      <= 1'b0;
      res_data       <= '0;
    end else begin
      in_flight <= rd_issue;
      if (in_flight) begin
        captured_valid <= 1'b1;
      end else if (port_load) begin
        captured_valid <= 1'b0;
      end
      if (port_load) begin
        res_valid <= 1'b1;
        res_data  <= captured;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Record counters
  // -------------------------------------------------------------------------

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      hits      <= 16'd0;
      subframes <= 16'd0;
    end else if (wr_en) begin
      if (wr_data[63:62] == 2'b01) begin
        hits <= hits + 16'd1;
      end
      if (wr_data[63:62] == 2'b10) begin
        subframes <= subframes + 16'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  logic busy_enable;

  assign busy_enable = ~rst_n | wr_en | rd_issue | in_flight | captured_valid | res_valid;

  ambd_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy_enable),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  busy_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    wr_en || rd_issue || (in_flight != rd_issue) || in_flight || port_load
    || (res_valid && res_ready) |-> busy_enable);

  // The gates are open in reset. disable iff reads the reset's present
  // value, which is already high at the release edge while the enable is
  // sampled before it, so the shut checks start one cycle later.
  busy_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (!wr_en && stored == 9'd0 && !in_flight && !captured_valid && !res_valid)
    |-> !busy_enable);

  capture_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    rd_issue |=> u_low_gate.enable && u_high_gate.enable);

  capture_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> !rd_issue |=> !u_low_gate.enable && !u_high_gate.enable);

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  no_overflow : assert property (@(posedge clk)
    !(wr_en && stored == 9'd256));

endmodule
