// ---------------------------------------------------------------------------
// ambd_xprop_tb.sv    Control outputs known after reset from X
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module ambd_xprop_tb #(
  parameter real CORE_PERIOD_NS = 8.70
);

  localparam real APB_PERIOD_NS  = 20.0;

  // Release lies off both clocks' edges. The window opens five APB periods
  // after release, past both synchronizers and the first APB cycle.
  localparam real RELEASE_NS      = 255.0;
  localparam real WINDOW_START_NS = RELEASE_NS + 5 * APB_PERIOD_NS;
  localparam real WINDOW_END_NS   = RELEASE_NS + 2000.0;
  localparam int  REPORT_LIMIT    = 10;

  // =========================================================================
  // Ports
  // =========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_apb    = 1'b0;
  logic        rst_core_n;
  logic        rst_apb_n;

  logic        sb_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  ambd dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .sb_valid    (1'b0),
    .sb_data     (24'd0),
    .sb_first    (1'b0),
    .sb_last     (1'b0),
    .sb_ready    (sb_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .mbist_mode  (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(APB_PERIOD_NS / 2)  clk_apb  = ~clk_apb;

  // The make recipe compares this period with the one that it passed
  initial begin
    realtime first_rise;
    @(posedge clk_core);
    first_rise = $realtime;
    @(posedge clk_core);
    $display("CORE PERIOD %0.3f ns", $realtime - first_rise);
  end

  // =========================================================================
  // Watch
  // =========================================================================

  wire [13:0] watched = {sb_ready, res_valid, apb_pready, apb_pslverr,
                         mbist_done, mbist_fail, scan_out};
  string names [14] = '{"sb_ready", "res_valid", "apb_pready", "apb_pslverr",
                        "mbist_done", "mbist_fail", "scan_out[7]", "scan_out[6]",
                        "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
                        "scan_out[1]", "scan_out[0]"};

  logic window = 1'b0;
  int   unknown_events;
  bit   ever_unknown [14];

  always @(watched or window) begin
    if (window && $isunknown(watched)) begin
      unknown_events++;
      for (int bit_index = 0; bit_index < 14; bit_index++) begin
        if ($isunknown(watched[13 - bit_index])) begin
          ever_unknown[bit_index] = 1'b1;
          if (unknown_events <= REPORT_LIMIT) begin
            $display("%0.3f ns: %s is %b", $realtime, names[bit_index], watched[13 - bit_index]);
          end
        end
      end
    end
  end

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    int unknown_outputs;

    // The resets fall from X at time 0, ahead of the first clock edge,
    // because the RTL's assertions carry no reset qualifier.
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    #(RELEASE_NS);
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    #(WINDOW_START_NS - RELEASE_NS);
    window = 1'b1;
    #(WINDOW_END_NS - WINDOW_START_NS);
    window = 1'b0;

    unknown_outputs = 0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      unknown_outputs += ever_unknown[bit_index];
      $display("  %s: %s, %b at the end", names[bit_index],
               ever_unknown[bit_index] ? "X or Z seen" : "known", watched[13 - bit_index]);
    end
    if (unknown_outputs != 0) begin
      $error("XPROP FAIL: %0d outputs carried X or Z between %0.1f and %0.1f ns",
             unknown_outputs, WINDOW_START_NS, WINDOW_END_NS);
    end else begin
      $display("XPROP PASS: 14 control outputs known from %0.1f to %0.1f ns (reset released at %0.1f ns)",
               WINDOW_START_NS, WINDOW_END_NS, RELEASE_NS);
    end
    $finish;
  end

endmodule
