// ---------------------------------------------------------------------------
// ambd_survivor.sv    Survivor memory, two SRAMs in ping-pong
// ---------------------------------------------------------------------------

module ambd_survivor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [63:0]  write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [63:0]  read_data,
  input  logic         bist_en,
  input  logic [1:0]   surv_bist_men,
  input  logic [1:0]   surv_bist_wen,
  input  logic [1:0]   surv_bist_ren,
  input  logic [15:0]  surv_bist_addr,
  input  logic [127:0] surv_bist_din,
  input  logic [127:0] surv_bist_bm,
  output logic [127:0] surv_dout
);

  localparam logic [5:0] LAST_WORD = 6'd55;

  logic [5:0]       write_address;
  logic             write_memory;
  logic             read_memory;
  logic [1:0]       memory_enable;
  logic [1:0]       memory_write;
  logic [1:0]       memory_read;
  logic [1:0][7:0]  memory_address;
  logic [63:0]      memory_data;
  logic [1:0]       capture;
  logic [1:0][63:0] captured;
  logic             shown;
  logic [1:0][63:0] dout;
  logic             write_gate_enable;
  logic [1:0]       capture_enable;
  logic             write_clk;
  logic [1:0]       capture_clk;

  // ---------------------------------------------------------------------------
  // Ping-pong
  // ---------------------------------------------------------------------------

  assign write_gate_enable = write_enable;

  ambd_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_gate_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // A candidate writes 56 words into one memory. The traceback reads the
  // memory written last while the next candidate fills the other one.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_memory  <= 1'b0;
      read_memory   <= 1'b0;
    end else if (write_address == LAST_WORD) begin
      write_address <= '0;
      write_memory  <= !write_memory;
      read_memory   <= write_memory;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable  <= '0;
      memory_write   <= '0;
      memory_read    <= '0;
      memory_address <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        memory_write[m]  <= write_enable && write_memory == 1'(m);
        memory_read[m]   <= read_enable && read_memory == 1'(m);
        memory_enable[m] <= (write_enable && write_memory == 1'(m)) || (read_enable && read_memory == 1'(m));
        if (write_enable && write_memory == 1'(m)) begin
          memory_address[m] <= {2'b00, write_address};
        end else if (read_enable && read_memory == 1'(m)) begin
          memory_address[m] <= {2'b00, read_address};
        end
      end
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_data <= '0;
    end else begin
      memory_data <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  ambd_sram_256x64 u_sram0 (
    .clk       (clk),
    .men       (memory_enable[0]),
    .wen       (memory_write[0]),
    .ren       (memory_read[0]),
    .addr      (memory_address[0]),
    .din       (memory_data),
    .bm        ({64{1'b1}}),
    .dout      (dout[0]),
    .bist_en   (bist_en),
    .bist_men  (surv_bist_men[0]),
    .bist_wen  (surv_bist_wen[0]),
    .bist_ren  (surv_bist_ren[0]),
    .bist_addr (surv_bist_addr[7:0]),
    .bist_din  (surv_bist_din[63:0]),
    .bist_bm   (surv_bist_bm[63:0])
  );

  ambd_sram_256x64 u_sram1 (
    .clk       (clk),
    .men       (memory_enable[1]),
    .wen       (memory_write[1]),
    .ren       (memory_read[1]),
    .addr      (memory_address[1]),
    .din       (memory_data),
    .bm        ({64{1'b1}}),
    .dout      (dout[1]),
    .bist_en   (bist_en),
    .bist_men  (surv_bist_men[1]),
    .bist_wen  (surv_bist_wen[1]),
    .bist_ren  (surv_bist_ren[1]),
    .bist_addr (surv_bist_addr[15:8]),
    .bist_din  (surv_bist_din[127:64]),
    .bist_bm   (surv_bist_bm[127:64])
  );

  assign surv_dout = dout;

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      shown   <= 1'b0;
    end else begin
      capture <= memory_read;
      for (int m = 0; m < 2; m++) begin
        if (capture[m]) begin
          shown <= 1'(m);
        end
      end
    end
  end

  // Each memory's output is registered at its own pins, and its gate is
  // placed beside the macro on the macro's clock branch. Without the gate a
  // hold multiplexer would sit on the macro's read path.
  assign capture_enable = capture;

  for (genvar m = 0; m < 2; m++) begin : g_capture
    logic [63:0] word;

    ambd_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable[m] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[m])
    );

    always_ff @(posedge capture_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= dout[m];
      end
    end

    assign captured[m] = word;
  end

  assign read_data = captured[shown];

  // ---------------------------------------------------------------------------
  // Clock gate checks
  // ---------------------------------------------------------------------------

  write_open : assert property (@(posedge clk) disable iff (!rst_n)
    write_enable |-> write_gate_enable);
  write_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !write_enable |-> !write_gate_enable);
  write_held : assert property (@(posedge clk) disable iff (!rst_n)
    !write_gate_enable |=> $stable({write_address, write_memory, read_memory, memory_data}));

  capture_open : assert property (@(posedge clk) disable iff (!rst_n)
    (capture & ~capture_enable) == 2'b00);
  capture_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (~capture & capture_enable) == 2'b00);
  capture_held : assert property (@(posedge clk) disable iff (!rst_n)
    !capture_enable[0] |=> $stable(captured[0]));
  capture_second_held : assert property (@(posedge clk) disable iff (!rst_n)
    !capture_enable[1] |=> $stable(captured[1]));

endmodule
