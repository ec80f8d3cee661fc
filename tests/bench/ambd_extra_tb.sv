// ---------------------------------------------------------------------------
// ambd_extra_tb.sv    Soft-bit row addressing and memory test restart
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module ambd_extra_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam real APB_PERIOD_NS   = 20.0;
  localparam real APB_SKEW_NS     = 1.0;
  localparam real RESET_LENGTH_NS = 100.0;

  localparam int  UNIT_BEATS      = 48;
  localparam int  UNIT_ROWS       = 8;
  localparam int  UPPER_WORD      = 256;
  localparam int  MBIST_LIMIT     = 5300;
  localparam int  RESTART_FIRST   = 2;
  localparam int  RESTART_LAST    = 8;

  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ID_ADDRESS     = 12'h020;
  localparam logic [31:0] STATUS_IDLE    = 32'h0000_0002;

  // LLR +1 in all four lanes, a weak 0 on every coded bit
  localparam logic [23:0] WEAK_ZERO_BEAT = {4{6'd1}};

  // =========================================================================
  // Ports
  // =========================================================================

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_apb;
  logic        rst_apb_n;
  logic        sb_valid;
  logic [23:0] sb_data;
  logic        sb_first;
  logic        sb_last;
  logic        sb_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        mbist_mode;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;

  ambd dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .sb_valid    (sb_valid),
    .sb_data     (sb_data),
    .sb_first    (sb_first),
    .sb_last     (sb_last),
    .sb_ready    (sb_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  real core_period_ns = 8.7;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_apb = 1'b0;
    #1.3;
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  // =========================================================================
  // Verdict
  // =========================================================================

  string  test_name   = "rows";
  int     error_count = 0;
  longint core_edge   = 0;
  longint edge_limit  = 100000;

  function automatic void finish_bench();
    if (error_count == 0) $display("BENCH PASS");
    else                  $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == 10) finish_bench();
  endfunction

  always @(posedge clk_core) begin
    core_edge++;
    if (core_edge > edge_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, edge_limit));
      finish_bench();
    end
  end

  initial begin
    #20ms;
    fail("watchdog: simulation time limit reached");
    finish_bench();
  end

  // =========================================================================
  // APB master
  // =========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;

    @(posedge clk_apb);
    #(APB_SKEW_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;

    @(posedge clk_apb);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 50);

    if (apb_pready !== 1'b1) fail($sformatf("APB access to %h did not complete", address));
    if (apb_pslverr !== 1'b0) fail($sformatf("APB access to %h answered with pslverr", address));
    read_data = apb_prdata;

    #(APB_SKEW_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_configuration();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      apb_access(1'b0, STATUS_ADDRESS, 32'h0, status);
      if (status === STATUS_IDLE) return;
    end
    fail($sformatf("configuration not idle, STATUS reads %h", status));
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    #(RESET_LENGTH_NS);
    @(posedge clk_apb);
    #5.0;
    rst_apb_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_apb);
  endtask

  task automatic core_reset_pulse();
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
  endtask

  // =========================================================================
  // Soft-bit driver and result monitor
  // =========================================================================

  // Inputs change at the falling edge. sb_ready only moves at the rising
  // edge, so its value at the falling edge tells whether the beat goes.
  task automatic send_beat(input logic [23:0] data, input logic first, input logic last);
    @(negedge clk_core);
    sb_valid = 1'b1;
    sb_data  = data;
    sb_first = first;
    sb_last  = last;
    while (sb_ready !== 1'b1) @(negedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic send_unit(input logic [23:0] data);
    for (int beat = 0; beat < UNIT_BEATS; beat++) send_beat(data, beat == 0, beat == UNIT_BEATS - 1);
    @(negedge clk_core);
    sb_valid = 1'b0;
    sb_first = 1'b0;
    sb_last  = 1'b0;
  endtask

  logic [63:0] received [$];

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1) received.push_back(res_data);
  end

  // =========================================================================
  // Soft-bit rows above word 255
  // =========================================================================

  // One-unit subframes carry the all-zero block, which matches an ID entry
  // with mask 0. Every soft-bit SRAM gets a stuck sign bit in a word that
  // only units 32 to 63 reach, so a unit-0 row that lands there turns one
  // weak LLR into -31, and the decoder then prefers a wrong path whose CRC
  // fails. Without that the all-zero path is the only one of metric 0.
  task automatic test_rows();
    logic [31:0] ignored;
    logic [63:0] want [$];

    edge_limit = 20000;
    power_on();
    wait_configuration();
    apb_access(1'b1, ID_ADDRESS, 32'h0001_0000, ignored);
    wait_configuration();

    for (int row = 0; row < UNIT_ROWS; row++) begin
      received.delete();
      want.delete();
      ambd_mem_fault_pkg::plant(ambd_mem_fault_pkg::MACRO_1P_512X32, -1, ambd_mem_fault_pkg::FAULT_STUCK_1,
                                UPPER_WORD + row, 5, 0);

      // one subframe for each bank
      for (int bank = 0; bank < 2; bank++) begin
        logic [7:0] sequence_number = 8'(2 * row + bank);
        send_unit(WEAK_ZERO_BEAT);
        want.push_back({2'b01, sequence_number, 6'd0, 1'b0, 3'd0, 2'd0, 2'd0, 40'h0});
        want.push_back({2'b10, sequence_number, 7'd1, 7'd1, 8'd1, 32'h0});
      end

      for (int cycle = 0; cycle < 2000 && received.size() < want.size(); cycle++) @(posedge clk_core);
      repeat (20) @(posedge clk_core);

      if (received.size() != want.size()) begin
        fail($sformatf("stuck bit in word %0d: %0d records, expected %0d", UPPER_WORD + row, received.size(), want.size()));
      end
      foreach (want[i]) begin
        if (i < received.size() && received[i] !== want[i]) begin
          fail($sformatf("stuck bit in word %0d: record %0d is %h, expected %h", UPPER_WORD + row, i, received[i], want[i]));
        end
      end
      ambd_mem_fault_pkg::clear();
    end
  endtask

  // =========================================================================
  // Memory test restart
  // =========================================================================

  // A pulse is seen first at the returned edge.
  task automatic start_pulse(output longint seen_edge);
    @(posedge clk_core);
    #(core_period_ns * 0.1);
    mbist_start = 1'b1;
    @(posedge clk_core);
    seen_edge = core_edge;
    #(core_period_ns * 0.1);
    mbist_start = 1'b0;
  endtask

  task automatic wait_done(input longint limit, output longint rise_edge);
    rise_edge = -1;
    for (longint cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk_core);
      if (mbist_done === 1'b1) begin
        rise_edge = core_edge;
        return;
      end
    end
  endtask

  // Every March C- run takes the same number of cycles, so mbist_done must
  // rise a fixed time after one of the start pulses. The second pulse is
  // swept across the last cycles of the first test.
  task automatic test_restart();
    longint first_edge;
    longint second_edge;
    longint rise_edge;
    longint latency;

    edge_limit  = 20000 + (RESTART_LAST - RESTART_FIRST + 1) * 2 * MBIST_LIMIT;
    mbist_mode  = 1'b1;
    power_on();
    repeat (4) @(posedge clk_core);

    // reference run
    start_pulse(first_edge);
    wait_done(MBIST_LIMIT, rise_edge);
    if (rise_edge < 0) begin
      fail("mbist_done did not rise");
      return;
    end
    latency = rise_edge - first_edge;
    $display("memory test: mbist_done %0d cycles after the start pulse", latency);
    if (mbist_fail !== 1'b0) fail("mbist_fail is set after a clean memory test");

    for (int early = RESTART_FIRST; early <= RESTART_LAST; early++) begin
      core_reset_pulse();
      start_pulse(first_edge);
      while (core_edge < first_edge + latency - early - 1) @(posedge clk_core);
      start_pulse(second_edge);
      wait_done(2 * MBIST_LIMIT, rise_edge);

      if (rise_edge < 0) begin
        fail($sformatf("second pulse %0d cycles before the end: mbist_done did not rise", early));
      end else if (rise_edge != first_edge + latency && rise_edge != second_edge + latency) begin
        fail($sformatf("second pulse %0d cycles before the end: mbist_done rose %0d cycles after the first pulse and %0d after the second, expected %0d",
                       early, rise_edge - first_edge, rise_edge - second_edge, latency));
      end else if (mbist_fail !== 1'b0) begin
        fail($sformatf("second pulse %0d cycles before the end: mbist_fail is set", early));
      end
    end
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    rst_core_n  = 1'b0;
    rst_apb_n   = 1'b0;
    sb_valid    = 1'b0;
    sb_data     = 24'h0;
    sb_first    = 1'b0;
    sb_last     = 1'b0;
    res_ready   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h0;
    apb_pwdata  = 32'h0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 8'h0;
    mbist_mode  = 1'b0;
    mbist_start = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk_core period %0.3f ns", test_name, core_period_ns);

    case (test_name)
      "rows":    test_rows();
      "restart": test_restart();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk_core);
    finish_bench();
  end

endmodule
