// ---------------------------------------------------------------------------
// ambd_idle_tb.sv    Idle activity between subframes for power
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module ambd_idle_tb #(
  parameter real CORE_PERIOD_NS = 8.70
);

  localparam real APB_PERIOD_NS  = 20.0;
  localparam real SKEW_NS        = 1.0;

  localparam logic [11:0] REGION_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ID_ADDRESS     = 12'h020;
  localparam logic [31:0] STATUS_IDLE    = 32'h0000_0002;

  localparam int MAX_LINES   = 64;
  localparam int MAX_BEATS   = 4096;
  localparam int MAX_RECORDS = 512;

  // =========================================================================
  // Ports
  // =========================================================================

  logic        clk_core    = 1'b0;
  logic        clk_apb     = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        rst_apb_n   = 1'b0;
  logic        sb_valid    = 1'b0;
  logic [23:0] sb_data     = '0;
  logic        sb_first    = 1'b0;
  logic        sb_last     = 1'b0;
  logic        res_ready   = 1'b1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;

  logic        sb_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  // scan and memory test held off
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

  // The make recipe compares this period with the one that it passed
  initial begin
    realtime first_rise;
    @(posedge clk_core);
    first_rise = $realtime;
    @(posedge clk_core);
    $display("CORE PERIOD %0.3f ns", $realtime - first_rise);
  end

  // The APB clock starts off the core clock's edges to keep the two apart.
  initial begin
    #1.3;
    forever #(APB_PERIOD_NS / 2) clk_apb = ~clk_apb;
  end

  // =========================================================================
  // Settings
  // =========================================================================

  string case_dir  = "tests/cases";
  string case_name = "small";
  string vcd_file  = "idle.vcd";
  real   settle_ns = 2000.0;
  real   window_ns = 10000.0;
  int    timeout   = 20000;

  initial begin
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("timeout=%d", timeout));
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================

  logic [191:0] subframe_line [MAX_LINES];
  logic [25:0]  beat_memory   [MAX_BEATS];
  logic [63:0]  record_memory [MAX_RECORDS];

  int           beat_count;
  int           record_count;
  int           region;
  logic [7:0]   enables;
  logic [127:0] masks;

  task automatic load_case();
    $readmemh({case_dir, "/", case_name, ".subframes.hex"}, subframe_line);
    $readmemh({case_dir, "/", case_name, ".beats.hex"}, beat_memory);
    $readmemh({case_dir, "/", case_name, ".records.hex"}, record_memory);
    if ($isunknown(subframe_line[0])) begin
      $fatal(1, "IDLE FAIL: no subframe read from %s/%s.subframes.hex", case_dir, case_name);
    end
    beat_count   = subframe_line[0][191:176];
    region       = subframe_line[0][175:168];
    enables      = subframe_line[0][167:160];
    masks        = subframe_line[0][159:32];
    record_count = subframe_line[0][31:16];
    if (beat_count == 0 || beat_count > MAX_BEATS || record_count == 0 || record_count > MAX_RECORDS) begin
      $fatal(1, "IDLE FAIL: subframe 0 of %s has %0d beats and %0d records", case_name, beat_count, record_count);
    end
  endtask

  // =========================================================================
  // APB master
  // =========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(posedge clk_apb);
    #(SKEW_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge clk_apb);
    #(SKEW_NS);
    apb_penable = 1'b1;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 20);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to %h ended with pready %b, pslverr %b", address, apb_pready, apb_pslverr));
    end
    #(SKEW_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic wait_configuration();
    logic [31:0] status;
    for (int poll = 0; poll < 300; poll++) begin
      apb_access(1'b0, STATUS_ADDRESS, 32'h0, status);
      if (status === STATUS_IDLE) return;
    end
    $fatal(1, "IDLE FAIL: STATUS reads %h after 300 polls", status);
  endtask

  // =========================================================================
  // Result port, drained at every edge
  // =========================================================================

  int records_seen = 0;
  bit in_window    = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (in_window) begin
        fail($sformatf("record %h posted in the idle window", res_data));
      end else if (records_seen >= record_count) begin
        fail($sformatf("record %h beyond the %0d expected", res_data, record_count));
      end else if (res_data !== record_memory[records_seen]) begin
        fail($sformatf("record %0d is %h, expected %h", records_seen, res_data, record_memory[records_seen]));
      end
      records_seen++;
    end
  end

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    int  beat;
    int  waited;
    real window_start;

    load_case();

    // resets
    #100.0;
    @(posedge clk_apb);
    #5.0;
    rst_apb_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_apb);

    // configuration
    apb_write(REGION_ADDRESS, 32'(region));
    for (int entry = 0; entry < 8; entry++) begin
      apb_write(ID_ADDRESS + 12'(4 * entry), {15'h0, enables[entry], masks[16 * entry +: 16]});
    end
    wait_configuration();

    // one subframe of soft bits
    beat = 0;
    while (beat < beat_count) begin
      @(posedge clk_core);
      if (sb_valid === 1'b1 && sb_ready === 1'b1) beat++;
      #(SKEW_NS);
      if (beat < beat_count) begin
        sb_valid = 1'b1;
        {sb_last, sb_first, sb_data} = beat_memory[beat];
      end else begin
        sb_valid = 1'b0;
        {sb_last, sb_first, sb_data} = '0;
      end
    end
    $display("%0.3f ns: %0d beats accepted", $realtime, beat_count);

    // decoder finishes, FIFO drained
    waited = 0;
    while (records_seen < record_count && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (records_seen < record_count) begin
      $fatal(1, "IDLE FAIL: %0d of %0d records after %0d cycles, no idle window", records_seen, record_count, timeout);
    end
    $display("%0.3f ns: %0d records drained", $realtime, records_seen);

    // idle window
    #(settle_ns);
    in_window    = 1'b1;
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    $display("IDLE WINDOW START %0.3f ns", window_start);
    #(window_ns);
    $dumpflush;
    $display("IDLE WINDOW END %0.3f ns", $realtime);

    if (sb_ready !== 1'b1) fail($sformatf("sb_ready is %b at the end of the window", sb_ready));
    if (errors != 0) begin
      $fatal(1, "IDLE FAIL: %0d errors", errors);
    end
    $display("IDLE PASS: %0d beats, %0d records, window %0.3f to %0.3f ns",
             beat_count, records_seen, window_start, $realtime);
    $finish;
  end

endmodule
