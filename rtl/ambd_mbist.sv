// ---------------------------------------------------------------------------
// ambd_mbist.sv    March C- memory test of the twelve SRAMs
// ---------------------------------------------------------------------------

module ambd_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mode,
  input  logic         start,
  output logic         done,
  output logic         fail,

  // soft-bit SRAMs, memory m in each packed field
  output logic [7:0]   sbuf_bist_men,
  output logic [7:0]   sbuf_bist_wen,
  output logic [7:0]   sbuf_bist_ren,
  output logic [71:0]  sbuf_bist_addr,
  output logic [255:0] sbuf_bist_din,
  output logic [255:0] sbuf_bist_bm,
  input  logic [255:0] sbuf_dout,

  // survivor SRAMs
  output logic [1:0]   surv_bist_men,
  output logic [1:0]   surv_bist_wen,
  output logic [1:0]   surv_bist_ren,
  output logic [15:0]  surv_bist_addr,
  output logic [127:0] surv_bist_din,
  output logic [127:0] surv_bist_bm,
  input  logic [127:0] surv_dout,

  // result FIFO SRAMs, written on port A and read on port B
  output logic [1:0]   fifo_a_bist_men,
  output logic [1:0]   fifo_a_bist_wen,
  output logic [1:0]   fifo_a_bist_ren,
  output logic [15:0]  fifo_a_bist_addr,
  output logic [63:0]  fifo_a_bist_din,
  output logic [63:0]  fifo_a_bist_bm,
  output logic [1:0]   fifo_b_bist_men,
  output logic [1:0]   fifo_b_bist_wen,
  output logic [1:0]   fifo_b_bist_ren,
  output logic [15:0]  fifo_b_bist_addr,
  output logic [63:0]  fifo_b_bist_din,
  output logic [63:0]  fifo_b_bist_bm,
  input  logic [63:0]  fifo_dout
);

  // -------------------------------------------------------------------------
  // March sequence
  // -------------------------------------------------------------------------

  // element 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  logic       running;
  logic [2:0] element;
  logic [8:0] address;
  logic       phase;

  logic       pair;
  logic       down;
  logic       step_end;
  logic       address_end;
  logic       op_read;
  logic       op_write;
  logic       op_one;
  logic       op_last;

  assign pair        = (element != 3'd0) & (element != 3'd5);
  assign down        = (element == 3'd3) | (element == 3'd4);
  assign step_end    = ~pair | phase;
  assign address_end = down ? (address == 9'd0) : (address == 9'd511);

  assign op_read  = running & ((element == 3'd5) | (pair & ~phase));
  assign op_write = running & ((element == 3'd0) | (pair & phase));
  assign op_last  = running & (element == 3'd5) & address_end;

  // data written, or the value a read expects
  assign op_one = op_write ? ((element == 3'd1) | (element == 3'd3))
                           : ((element == 3'd2) | (element == 3'd4));

  logic test_active;
  logic sequence_clk;

  assign test_active = mode | running;

  // The gates are also open in reset, so that a reset that is low from the
  // start of a simulation still clears the registers behind them.
  ambd_clock_gate u_gate (
    .clk         (clk),
    .enable      (test_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      phase   <= 1'b0;
    end else if (!mode) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 9'd0;
      phase   <= 1'b0;
    end else if (running) begin
      if (pair) begin
        phase <= ~phase;
      end
      if (step_end) begin
        if (!address_end) begin
          address <= down ? address - 9'd1 : address + 9'd1;
        end else if (element == 3'd5) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Test ports
  // -------------------------------------------------------------------------

  // The 256-word memories sit out the upper half of each element.
  logic low_half;

  assign low_half = ~address[8];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      sbuf_bist_men[m]             = op_read | op_write;
      sbuf_bist_wen[m]             = op_write;
      sbuf_bist_ren[m]             = op_read;
      sbuf_bist_addr[9 * m +: 9]   = address;
      sbuf_bist_din[32 * m +: 32]  = {32{op_one}};
      sbuf_bist_bm[32 * m +: 32]   = {32{1'b1}};
    end
    for (int m = 0; m < 2; m++) begin
      surv_bist_men[m]             = (op_read | op_write) & low_half;
      surv_bist_wen[m]             = op_write & low_half;
      surv_bist_ren[m]             = op_read & low_half;
      surv_bist_addr[8 * m +: 8]   = address[7:0];
      surv_bist_din[64 * m +: 64]  = {64{op_one}};
      surv_bist_bm[64 * m +: 64]   = {64{1'b1}};
      fifo_a_bist_men[m]           = op_write & low_half;
      fifo_a_bist_wen[m]           = op_write & low_half;
      fifo_a_bist_ren[m]           = 1'b0;
      fifo_a_bist_addr[8 * m +: 8] = address[7:0];
      fifo_a_bist_din[32 * m +: 32] = {32{op_one}};
      fifo_a_bist_bm[32 * m +: 32] = {32{1'b1}};
      fifo_b_bist_men[m]           = op_read & low_half;
      fifo_b_bist_wen[m]           = 1'b0;
      fifo_b_bist_ren[m]           = op_read & low_half;
      fifo_b_bist_addr[8 * m +: 8] = address[7:0];
      fifo_b_bist_din[32 * m +: 32] = 32'd0;
      fifo_b_bist_bm[32 * m +: 32] = 32'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Collars
  // -------------------------------------------------------------------------

  logic        clear;
  logic [11:0] collar_done;
  logic [11:0] collar_fail;
  logic [1:0]  active_delay;
  logic        collar_enable;

  assign clear = start | ~mode;

  // The collar pipeline is two stages deep, so the collar gates stay open
  // for two cycles after the test ends to let it drain and clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delay <= 2'b00;
    end else begin
      active_delay <= {active_delay[0], test_active};
    end
  end

  assign collar_enable = ~rst_n | test_active | (active_delay != 2'b00);

  for (genvar m = 0; m < 8; m++) begin : g_sbuf
    ambd_mbist_collar #(.WIDTH(32)) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (collar_enable),
      .clear      (clear),
      .read       (sbuf_bist_ren[m]),
      .expect_one (op_one),
      .last       (op_last),
      .dout       (sbuf_dout[32 * m +: 32]),
      .done       (collar_done[m]),
      .fail       (collar_fail[m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_surv
    ambd_mbist_collar #(.WIDTH(64)) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (collar_enable),
      .clear      (clear),
      .read       (surv_bist_ren[m]),
      .expect_one (op_one),
      .last       (op_last),
      .dout       (surv_dout[64 * m +: 64]),
      .done       (collar_done[8 + m]),
      .fail       (collar_fail[8 + m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_fifo
    ambd_mbist_collar #(.WIDTH(32)) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (collar_enable),
      .clear      (clear),
      .read       (fifo_b_bist_ren[m]),
      .expect_one (op_one),
      .last       (op_last),
      .dout       (fifo_dout[32 * m +: 32]),
      .done       (collar_done[10 + m]),
      .fail       (collar_fail[10 + m])
    );
  end

  assign done = &collar_done;
  assign fail = |collar_fail;

  // -------------------------------------------------------------------------
  // Clock gate checks
  // -------------------------------------------------------------------------

  sequence_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    mode || running |-> u_gate.enable);

  // The gates are open in reset. disable iff reads the reset's present
  // value, which is already high at the release edge while the enable is
  // sampled before it, so the shut checks start one cycle later.
  sequence_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (!mode && !running)
    |-> !u_gate.enable);

  // The collars drain for two cycles after the test ends. A reset clears
  // them at once, so no drain is needed across it.
  collar_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    mode || running
    || ($past(mode || running) && $past(rst_n))
    || ($past(mode || running, 2) && $past(rst_n, 2) && $past(rst_n))
    |-> collar_enable);

  collar_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (!mode && !running && !$past(mode || running) && !$past(mode || running, 2))
    |-> !collar_enable);

endmodule
