// ---------------------------------------------------------------------------
// read_last_copy.sv    Memory test with its registers brought out
// ---------------------------------------------------------------------------

module read_last_copy (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          mode,
  input  logic          start,
  input  logic [255:0]  sbuf_dout,
  input  logic [127:0]  surv_dout,
  input  logic [63:0]   fifo_dout,
  output logic          done,
  output logic          fail,
  output logic [1185:0] ports,
  output logic [11:0]   collar_done,
  output logic [16:0]   sequence_state,
  output logic [107:0]  collar_flags,
  output logic [447:0]  collar_words
);

  // memory test ports of all twelve SRAMs
  logic [7:0]   sbuf_men;
  logic [7:0]   sbuf_wen;
  logic [7:0]   sbuf_ren;
  logic [71:0]  sbuf_addr;
  logic [255:0] sbuf_din;
  logic [255:0] sbuf_bm;
  logic [1:0]   surv_men;
  logic [1:0]   surv_wen;
  logic [1:0]   surv_ren;
  logic [15:0]  surv_addr;
  logic [127:0] surv_din;
  logic [127:0] surv_bm;
  logic [1:0]   fifo_a_men;
  logic [1:0]   fifo_a_wen;
  logic [1:0]   fifo_a_ren;
  logic [15:0]  fifo_a_addr;
  logic [63:0]  fifo_a_din;
  logic [63:0]  fifo_a_bm;
  logic [1:0]   fifo_b_men;
  logic [1:0]   fifo_b_wen;
  logic [1:0]   fifo_b_ren;
  logic [15:0]  fifo_b_addr;
  logic [63:0]  fifo_b_din;
  logic [63:0]  fifo_b_bm;

  ambd_mbist u_mbist (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .mode (mode), .start (start),
    .done (done), .fail (fail),
    .sbuf_bist_men (sbuf_men), .sbuf_bist_wen (sbuf_wen), .sbuf_bist_ren (sbuf_ren),
    .sbuf_bist_addr (sbuf_addr), .sbuf_bist_din (sbuf_din), .sbuf_bist_bm (sbuf_bm),
    .sbuf_dout (sbuf_dout),
    .surv_bist_men (surv_men), .surv_bist_wen (surv_wen), .surv_bist_ren (surv_ren),
    .surv_bist_addr (surv_addr), .surv_bist_din (surv_din), .surv_bist_bm (surv_bm),
    .surv_dout (surv_dout),
    .fifo_a_bist_men (fifo_a_men), .fifo_a_bist_wen (fifo_a_wen), .fifo_a_bist_ren (fifo_a_ren),
    .fifo_a_bist_addr (fifo_a_addr), .fifo_a_bist_din (fifo_a_din), .fifo_a_bist_bm (fifo_a_bm),
    .fifo_b_bist_men (fifo_b_men), .fifo_b_bist_wen (fifo_b_wen), .fifo_b_bist_ren (fifo_b_ren),
    .fifo_b_bist_addr (fifo_b_addr), .fifo_b_bist_din (fifo_b_din), .fifo_b_bist_bm (fifo_b_bm),
    .fifo_dout (fifo_dout)
  );

  assign ports = {sbuf_men, sbuf_wen, sbuf_ren, sbuf_addr, sbuf_din, sbuf_bm,
                  surv_men, surv_wen, surv_ren, surv_addr, surv_din, surv_bm,
                  fifo_a_men, fifo_a_wen, fifo_a_ren, fifo_a_addr, fifo_a_din, fifo_a_bm,
                  fifo_b_men, fifo_b_wen, fifo_b_ren, fifo_b_addr, fifo_b_din, fifo_b_bm};

  assign collar_done = u_mbist.collar_done;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  assign sequence_state = {u_mbist.running, u_mbist.element, u_mbist.address, u_mbist.phase,
                           u_mbist.active_delay, u_mbist.u_gate.u_cell.enable};

  // nine flags a collar, collar m at bits 9m up
  for (genvar m = 0; m < 8; m++) begin : g_sbuf
    assign collar_flags[9 * m +: 9] = {
      u_mbist.g_sbuf[m].u_collar.u_gate.u_cell.enable,
      u_mbist.g_sbuf[m].u_collar.fail,         u_mbist.g_sbuf[m].u_collar.done,
      u_mbist.g_sbuf[m].u_collar.check_last,   u_mbist.g_sbuf[m].u_collar.check_expect,
      u_mbist.g_sbuf[m].u_collar.check,        u_mbist.g_sbuf[m].u_collar.read_last,
      u_mbist.g_sbuf[m].u_collar.read_expect,  u_mbist.g_sbuf[m].u_collar.read_done};
    assign collar_words[32 * m +: 32] = u_mbist.g_sbuf[m].u_collar.captured;
  end

  for (genvar m = 0; m < 2; m++) begin : g_surv
    assign collar_flags[9 * (8 + m) +: 9] = {
      u_mbist.g_surv[m].u_collar.u_gate.u_cell.enable,
      u_mbist.g_surv[m].u_collar.fail,         u_mbist.g_surv[m].u_collar.done,
      u_mbist.g_surv[m].u_collar.check_last,   u_mbist.g_surv[m].u_collar.check_expect,
      u_mbist.g_surv[m].u_collar.check,        u_mbist.g_surv[m].u_collar.read_last,
      u_mbist.g_surv[m].u_collar.read_expect,  u_mbist.g_surv[m].u_collar.read_done};
    assign collar_words[256 + 64 * m +: 64] = u_mbist.g_surv[m].u_collar.captured;
  end

  for (genvar m = 0; m < 2; m++) begin : g_fifo
    assign collar_flags[9 * (10 + m) +: 9] = {
      u_mbist.g_fifo[m].u_collar.u_gate.u_cell.enable,
      u_mbist.g_fifo[m].u_collar.fail,         u_mbist.g_fifo[m].u_collar.done,
      u_mbist.g_fifo[m].u_collar.check_last,   u_mbist.g_fifo[m].u_collar.check_expect,
      u_mbist.g_fifo[m].u_collar.check,        u_mbist.g_fifo[m].u_collar.read_last,
      u_mbist.g_fifo[m].u_collar.read_expect,  u_mbist.g_fifo[m].u_collar.read_done};
    assign collar_words[384 + 32 * m +: 32] = u_mbist.g_fifo[m].u_collar.captured;
  end

endmodule
