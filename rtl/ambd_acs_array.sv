// ---------------------------------------------------------------------------
// ambd_acs_array.sv    Add-compare-select array, 64 states
// ---------------------------------------------------------------------------

module ambd_acs_array #(
  parameter int ACS_BUTTERFLIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         run,
  input  logic         commit,
  input  logic [55:0]  branch_metric,
  output logic [639:0] path_metric,
  output logic [63:0]  decision,
  output logic         double_step
);

  // ACS_BUTTERFLIES is 32 (one step a cycle) or 16 (two cycles a step)
  localparam int HALVES = 32 / ACS_BUTTERFLIES;
  localparam logic [10:0] METRIC_BOUND = 11'd415;

  logic [7:0][6:0]  branch;
  logic [63:0][9:0] metric;
  logic [63:0][9:0] next_metric;
  logic [63:0]      next_decision;
  logic             metric_enable;
  logic             metric_clk;

  assign branch = branch_metric;

  // ---------------------------------------------------------------------------
  // Coder taps
  // ---------------------------------------------------------------------------

  // bit g of the result is output g for taps {u(t), u(t-1), .., u(t-6)}
  function automatic logic [2:0] branch_code(input logic [6:0] taps);
    logic [2:0] code;
    code[0] = ^(taps & 7'o133);
    code[1] = ^(taps & 7'o171);
    code[2] = ^(taps & 7'o165);
    return code;
  endfunction

  // ---------------------------------------------------------------------------
  // Butterflies
  // ---------------------------------------------------------------------------

  // Butterfly j reads states 2j and 2j+1 and writes states j and j+32. All
  // three generators tap both ends of the register, so the four branches
  // of a butterfly carry one code word and its complement.
  if (HALVES == 1) begin : g_full

    for (genvar i = 0; i < 32; i++) begin : g_butterfly
      localparam logic [2:0] CODE = branch_code(7'(2 * i));

      ambd_butterfly u_butterfly (
        .metric_even   (metric[2 * i]),
        .metric_odd    (metric[2 * i + 1]),
        .branch_same   (branch[CODE]),
        .branch_flip   (branch[~CODE]),
        .metric_low    (next_metric[i]),
        .metric_high   (next_metric[i + 32]),
        .decision_low  (next_decision[i]),
        .decision_high (next_decision[i + 32])
      );
    end

    assign double_step = 1'b0;

  end else begin : g_half

    logic                             second;
    logic [ACS_BUTTERFLIES-1:0][9:0]  held_low;
    logic [ACS_BUTTERFLIES-1:0][9:0]  held_high;
    logic [ACS_BUTTERFLIES-1:0]       held_decision_low;
    logic [ACS_BUTTERFLIES-1:0]       held_decision_high;
    logic [ACS_BUTTERFLIES-1:0][9:0]  half_low;
    logic [ACS_BUTTERFLIES-1:0][9:0]  half_high;
    logic [ACS_BUTTERFLIES-1:0]       half_decision_low;
    logic [ACS_BUTTERFLIES-1:0]       half_decision_high;

    // the second cycle of a step is the commit cycle
    assign second = commit;

    for (genvar i = 0; i < ACS_BUTTERFLIES; i++) begin : g_butterfly
      localparam int FIRST = i;
      localparam int LATER = i + ACS_BUTTERFLIES;
      localparam logic [2:0] CODE_FIRST = branch_code(7'(2 * FIRST));
      localparam logic [2:0] CODE_LATER = branch_code(7'(2 * LATER));

      logic [9:0] metric_even;
      logic [9:0] metric_odd;
      logic [2:0] code;

      assign metric_even = second ? metric[2 * LATER] : metric[2 * FIRST];
      assign metric_odd  = second ? metric[2 * LATER + 1] : metric[2 * FIRST + 1];
      assign code        = second ? CODE_LATER : CODE_FIRST;

      ambd_butterfly u_butterfly (
        .metric_even   (metric_even),
        .metric_odd    (metric_odd),
        .branch_same   (branch[code]),
        .branch_flip   (branch[~code]),
        .metric_low    (half_low[i]),
        .metric_high   (half_high[i]),
        .decision_low  (half_decision_low[i]),
        .decision_high (half_decision_high[i])
      );

      assign next_metric[FIRST]        = held_low[i];
      assign next_metric[LATER]        = half_low[i];
      assign next_metric[FIRST + 32]   = held_high[i];
      assign next_metric[LATER + 32]   = half_high[i];
      assign next_decision[FIRST]      = held_decision_low[i];
      assign next_decision[LATER]      = half_decision_low[i];
      assign next_decision[FIRST + 32] = held_decision_high[i];
      assign next_decision[LATER + 32] = half_decision_high[i];
    end

    // first half of a step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_low           <= '0;
        held_high          <= '0;
        held_decision_low  <= '0;
        held_decision_high <= '0;
      end else if (run && !second) begin
        held_low           <= half_low;
        held_high          <= half_high;
        held_decision_low  <= half_decision_low;
        held_decision_high <= half_decision_high;
      end
    end

    assign double_step = 1'b1;

  end

  // ---------------------------------------------------------------------------
  // Path metrics
  // ---------------------------------------------------------------------------

  // held from the last step to the next clear, while best-4 reads them
  assign metric_enable = clear || (run && commit);

  ambd_clock_gate u_gate (
    .clk         (clk),
    .enable      (metric_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (clear) begin
      metric <= '0;
    end else begin
      metric <= next_metric;
    end
  end

  assign path_metric = metric;
  assign decision    = next_decision;

  // ---------------------------------------------------------------------------
  // Metric bound
  // ---------------------------------------------------------------------------

  // largest less smallest metric, each taken against state 0
  function automatic logic [10:0] metric_spread(input logic [63:0][9:0] metrics);
    logic signed [9:0] offset;
    logic signed [9:0] highest;
    logic signed [9:0] lowest;
    highest = '0;
    lowest  = '0;
    for (int n = 1; n < 64; n++) begin
      offset = signed'(metrics[n] - metrics[0]);
      if (offset > highest) begin
        highest = offset;
      end
      if (offset < lowest) begin
        lowest = offset;
      end
    end
    return {highest[9], highest} - {lowest[9], lowest};
  endfunction

  // Checked on the metrics that enter every step. The strobes come from
  // reset flops and are unknown only before the first reset, which the
  // check passes over.
  metric_bound : assert property (@(posedge clk) ((run && commit) !== 1'b1) || (metric_spread(metric) <= METRIC_BOUND))
    else $error("path metric spread above %0d", METRIC_BOUND);

  // ---------------------------------------------------------------------------
  // Clock gate checks
  // ---------------------------------------------------------------------------

  metric_open : assert property (@(posedge clk) disable iff (!rst_n)
    (clear || (run && commit)) |-> metric_enable);
  metric_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (!clear && !run) |-> !metric_enable);
  metric_held : assert property (@(posedge clk) disable iff (!rst_n)
    !metric_enable |=> $stable(metric));

endmodule
