// ---------------------------------------------------------------------------
// ambd_softbuf.sv    Soft-bit banks, two banks of four lanes
// ---------------------------------------------------------------------------

module ambd_softbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ingest writes, lane j in each packed field
  input  logic         wr_en,
  input  logic         wr_bank,
  input  logic [35:0]  wr_addr,
  input  logic [23:0]  wr_llr,
  input  logic [11:0]  wr_field,

  // decoder reads
  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_data,

  // memory test, SRAM m in each packed field
  input  logic         bist_en,
  input  logic [7:0]   bist_men,
  input  logic [7:0]   bist_wen,
  input  logic [7:0]   bist_ren,
  input  logic [71:0]  bist_addr,
  input  logic [255:0] bist_din,
  input  logic [255:0] bist_bm,
  output logic [255:0] sram_dout
);

  // -------------------------------------------------------------------------
  // Port selection
  // -------------------------------------------------------------------------

  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [7:0]        sram_men;
  logic [7:0]        sram_wen;
  logic [7:0]        sram_ren;
  logic [7:0][8:0]   sram_addr;
  logic [7:0][31:0]  sram_din;
  logic [7:0][31:0]  sram_bm;

  assign bank_write = {wr_en & wr_bank, wr_en & ~wr_bank};
  assign bank_read  = {rd_en & rd_bank, rd_en & ~rd_bank};

  // Each SRAM takes one 6-bit field a write. The LLR is repeated in all
  // five fields and the bit mask picks the one that is written. The two
  // unused top bits are written as zeros with every field, so a row read
  // never returns unknown bits in simulation.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      sram_men[m]  = bank_write[m / 4] | bank_read[m / 4];
      sram_wen[m]  = bank_write[m / 4];
      sram_ren[m]  = bank_read[m / 4];
      sram_addr[m] = bank_write[m / 4] ? wr_addr[9 * (m % 4) +: 9] : rd_addr;
      sram_din[m]  = {2'b00, {5{wr_llr[6 * (m % 4) +: 6]}}};
      sram_bm[m]   = {2'b11, 30'd0} | ({26'd0, 6'h3f} << (6 * wr_field[3 * (m % 4) +: 3]));
    end
  end

  // -------------------------------------------------------------------------
  // Memories
  // -------------------------------------------------------------------------

  ambd_sram_512x32 u_sram0 (
    .clk       (clk),
    .men       (sram_men[0]),
    .wen       (sram_wen[0]),
    .ren       (sram_ren[0]),
    .addr      (sram_addr[0]),
    .din       (sram_din[0]),
    .bm        (sram_bm[0]),
    .dout      (sram_dout[32*0 +: 32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr[9*0 +: 9]),
    .bist_din  (bist_din[32*0 +: 32]),
    .bist_bm   (bist_bm[32*0 +: 32])
  );

  ambd_sram_512x32 u_sram1 (
    .clk       (clk),
    .men       (sram_men[1]),
    .wen       (sram_wen[1]),
    .ren       (sram_ren[1]),
    .addr      (sram_addr[1]),
    .din       (sram_din[1]),
    .bm        (sram_bm[1]),
    .dout      (sram_dout[32*1 +: 32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[9*1 +: 9]),
    .bist_din  (bist_din[32*1 +: 32]),
    .bist_bm   (bist_bm[32*1 +: 32])
  );

  ambd_sram_512x32 u_sram2 (
    .clk       (clk),
    .men       (sram_men[2]),
    .wen       (sram_wen[2]),
    .ren       (sram_ren[2]),
    .addr      (sram_addr[2]),
    .din       (sram_din[2]),
    .bm        (sram_bm[2]),
    .dout      (sram_dout[32*2 +: 32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_ren  (bist_ren[2]),
    .bist_addr (bist_addr[9*2 +: 9]),
    .bist_din  (bist_din[32*2 +: 32]),
    .bist_bm   (bist_bm[32*2 +: 32])
  );

  ambd_sram_512x32 u_sram3 (
    .clk       (clk),
    .men       (sram_men[3]),
    .wen       (sram_wen[3]),
    .ren       (sram_ren[3]),
    .addr      (sram_addr[3]),
    .din       (sram_din[3]),
    .bm        (sram_bm[3]),
    .dout      (sram_dout[32*3 +: 32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_addr (bist_addr[9*3 +: 9]),
    .bist_din  (bist_din[32*3 +: 32]),
    .bist_bm   (bist_bm[32*3 +: 32])
  );

  ambd_sram_512x32 u_sram4 (
    .clk       (clk),
    .men       (sram_men[4]),
    .wen       (sram_wen[4]),
    .ren       (sram_ren[4]),
    .addr      (sram_addr[4]),
    .din       (sram_din[4]),
    .bm        (sram_bm[4]),
    .dout      (sram_dout[32*4 +: 32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_addr (bist_addr[9*4 +: 9]),
    .bist_din  (bist_din[32*4 +: 32]),
    .bist_bm   (bist_bm[32*4 +: 32])
  );

  ambd_sram_512x32 u_sram5 (
    .clk       (clk),
    .men       (sram_men[5]),
    .wen       (sram_wen[5]),
    .ren       (sram_ren[5]),
    .addr      (sram_addr[5]),
    .din       (sram_din[5]),
    .bm        (sram_bm[5]),
    .dout      (sram_dout[32*5 +: 32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen[5]),
    .bist_ren  (bist_ren[5]),
    .bist_addr (bist_addr[9*5 +: 9]),
    .bist_din  (bist_din[32*5 +: 32]),
    .bist_bm   (bist_bm[32*5 +: 32])
  );

  ambd_sram_512x32 u_sram6 (
    .clk       (clk),
    .men       (sram_men[6]),
    .wen       (sram_wen[6]),
    .ren       (sram_ren[6]),
    .addr      (sram_addr[6]),
    .din       (sram_din[6]),
    .bm        (sram_bm[6]),
    .dout      (sram_dout[32*6 +: 32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen[6]),
    .bist_ren  (bist_ren[6]),
    .bist_addr (bist_addr[9*6 +: 9]),
    .bist_din  (bist_din[32*6 +: 32]),
    .bist_bm   (bist_bm[32*6 +: 32])
  );

  ambd_sram_512x32 u_sram7 (
    .clk       (clk),
    .men       (sram_men[7]),
    .wen       (sram_wen[7]),
    .ren       (sram_ren[7]),
    .addr      (sram_addr[7]),
    .din       (sram_din[7]),
    .bm        (sram_bm[7]),
    .dout      (sram_dout[32*7 +: 32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen[7]),
    .bist_ren  (bist_ren[7]),
    .bist_addr (bist_addr[9*7 +: 9]),
    .bist_din  (bist_din[32*7 +: 32]),
    .bist_bm   (bist_bm[32*7 +: 32])
  );

  // -------------------------------------------------------------------------
  // Read capture
  // -------------------------------------------------------------------------

  logic [1:0]       read_done;
  logic             data_bank;
  logic [7:0][31:0] captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 2'b00;
      data_bank <= 1'b0;
    end else begin
      read_done <= bank_read;
      if (read_done != 2'b00) begin
        data_bank <= read_done[1];
      end
    end
  end

  // The macro output settles 6.45 ns after the edge, so each word is
  // captured in a register at its own macro and only muxed a cycle later.
  // Each register has its own clock gate, placed beside the macro on the
  // macro's leaf clock net, so the read path keeps its common clock path.
  // The gates are also open in reset, so that a reset that is low from the
  // start of a simulation still clears the registers at a clock edge.
  for (genvar m = 0; m < 8; m++) begin : g_capture
    logic        capture_clk;
    logic [31:0] word;

    ambd_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_done[m / 4] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= sram_dout[32 * m +: 32];
      end
    end

    assign captured[m] = word;

    // open in the cycle after each read of the bank, shut otherwise
    capture_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
      bank_read[m / 4] |=> u_gate.enable);

    capture_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
      !bank_read[m / 4] |=> !u_gate.enable);
  end

  assign rd_data = data_bank ? {captured[7], captured[6], captured[5], captured[4]}
                             : {captured[3], captured[2], captured[1], captured[0]};

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  one_owner : assert property (@(posedge clk)
    (bank_write & bank_read) == 2'b00);

endmodule
