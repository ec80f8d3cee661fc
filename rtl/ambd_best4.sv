// ---------------------------------------------------------------------------
// ambd_best4.sv    Four best end states of the held path metrics
// ---------------------------------------------------------------------------

module ambd_best4 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [639:0] path_metric,
  output logic         done,
  output logic [23:0]  best_state
);

  // A key is {metric less the metric of state 0 with its sign bit
  // inverted, state}. While the spread stays below 512 the unsigned order
  // of the keys is the modulo order of the metrics, ties going to the
  // lower state.
  typedef logic [15:0] key_t;

  localparam int GROUPS = 8;

  logic [63:0][9:0] metric;
  logic             scanning;
  logic [2:0]       group_index;
  logic             scan_valid;
  logic [2:0]       scan_group;
  logic             scan_first;
  logic             scan_last;
  key_t [7:0]       scan_key;
  key_t [7:0]       group_key;
  logic             group_valid;
  logic             group_first;
  logic             group_last;
  key_t [7:0]       sorted_next;
  key_t [7:0]       sorted_key;
  logic             sorted_valid;
  logic             sorted_first;
  logic             sorted_last;
  key_t [3:0]       merged_next;
  key_t [3:0]       merged_key;
  logic             merged_valid;
  logic             merged_first;
  logic             merged_last;
  key_t [3:0]       best_next;
  key_t [3:0]       best_key;
  logic             group_enable;
  logic             sort_enable;
  logic             merge_enable;
  logic             best_enable;
  logic             group_clk;
  logic             sort_clk;
  logic             merge_clk;
  logic             best_clk;

  assign metric = path_metric;

  // ---------------------------------------------------------------------------
  // Compare networks
  // ---------------------------------------------------------------------------

  function automatic key_t [3:0] sort_four(input key_t [3:0] keys);
    key_t [3:0] value;
    key_t        swap;
    value = keys;
    if (value[1] < value[0]) begin
      swap     = value[0];
      value[0] = value[1];
      value[1] = swap;
    end
    if (value[3] < value[2]) begin
      swap     = value[2];
      value[2] = value[3];
      value[3] = swap;
    end
    if (value[2] < value[0]) begin
      swap     = value[0];
      value[0] = value[2];
      value[2] = swap;
    end
    if (value[3] < value[1]) begin
      swap     = value[1];
      value[1] = value[3];
      value[3] = swap;
    end
    if (value[2] < value[1]) begin
      swap     = value[1];
      value[1] = value[2];
      value[2] = swap;
    end
    return value;
  endfunction

  // four smallest of two sorted lists: the pairwise minima form a bitonic
  // sequence, which a two-layer network sorts
  function automatic key_t [3:0] merge_four(input key_t [3:0] first, input key_t [3:0] second);
    key_t [3:0] value;
    key_t        swap;
    for (int i = 0; i < 4; i++) begin
      value[i] = (second[3 - i] < first[i]) ? second[3 - i] : first[i];
    end
    if (value[2] < value[0]) begin
      swap     = value[0];
      value[0] = value[2];
      value[2] = swap;
    end
    if (value[3] < value[1]) begin
      swap     = value[1];
      value[1] = value[3];
      value[3] = swap;
    end
    if (value[1] < value[0]) begin
      swap     = value[0];
      value[0] = value[1];
      value[1] = swap;
    end
    if (value[3] < value[2]) begin
      swap     = value[2];
      value[2] = value[3];
      value[3] = swap;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Scan, eight metrics a cycle
  // ---------------------------------------------------------------------------

  assign scan_valid   = start || scanning;
  assign group_enable = scan_valid;

  ambd_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (group_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning    <= 1'b0;
      group_index <= '0;
    end else if (start) begin
      scanning    <= 1'b1;
      group_index <= 3'd1;
    end else begin
      group_index <= group_index + 3'd1;
      if (group_index == 3'(GROUPS - 1)) begin
        scanning <= 1'b0;
      end
    end
  end

  assign scan_group = start ? 3'd0 : group_index;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [9:0] offset;
      offset      = metric[{scan_group, 3'(i)}] - metric[0];
      scan_key[i] = {!offset[9], offset[8:0], scan_group, 3'(i)};
    end
  end

  assign scan_first = scan_group == 3'd0;
  assign scan_last  = scan_group == 3'(GROUPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last  <= 1'b0;
    end else begin
      group_valid <= scan_valid;
      group_first <= scan_first;
      group_last  <= scan_last;
    end
  end

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_key <= '0;
    end else begin
      group_key <= scan_key;
    end
  end

  // ---------------------------------------------------------------------------
  // Sort and merge
  // ---------------------------------------------------------------------------

  assign sorted_next[3:0] = sort_four(group_key[3:0]);
  assign sorted_next[7:4] = sort_four(group_key[7:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
      sorted_first <= 1'b0;
      sorted_last  <= 1'b0;
    end else begin
      sorted_valid <= group_valid;
      sorted_first <= group_valid && group_first;
      sorted_last  <= group_valid && group_last;
    end
  end

  assign sort_enable = group_valid;

  ambd_clock_gate u_gate_sort (
    .clk         (clk),
    .enable      (sort_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sort_clk)
  );

  always_ff @(posedge sort_clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_key <= '0;
    end else begin
      sorted_key <= sorted_next;
    end
  end

  assign merged_next = merge_four(sorted_key[3:0], sorted_key[7:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_first <= 1'b0;
      merged_last  <= 1'b0;
    end else begin
      merged_valid <= sorted_valid;
      merged_first <= sorted_valid && sorted_first;
      merged_last  <= sorted_valid && sorted_last;
    end
  end

  assign merge_enable = sorted_valid;

  ambd_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (merge_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_key <= '0;
    end else begin
      merged_key <= merged_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Running best four
  // ---------------------------------------------------------------------------

  assign best_next = merged_first ? merged_key : merge_four(best_key, merged_key);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= merged_valid && merged_last;
    end
  end

  assign best_enable = merged_valid;

  ambd_clock_gate u_gate_best (
    .clk         (clk),
    .enable      (best_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_key <= '0;
    end else begin
      best_key <= best_next;
    end
  end

  for (genvar rank = 0; rank < 4; rank++) begin : g_rank
    assign best_state[6 * rank +: 6] = best_key[rank][5:0];
  end

  // ---------------------------------------------------------------------------
  // Clock gate checks
  // ---------------------------------------------------------------------------

  group_open : assert property (@(posedge clk) disable iff (!rst_n)
    (start || scanning) |-> group_enable);
  group_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (!start && !scanning) |-> !group_enable);
  group_held : assert property (@(posedge clk) disable iff (!rst_n)
    !group_enable |=> $stable({scanning, group_index, group_key}));

  sort_open : assert property (@(posedge clk) disable iff (!rst_n)
    group_valid |-> sort_enable);
  sort_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !group_valid |-> !sort_enable);
  sort_held : assert property (@(posedge clk) disable iff (!rst_n)
    !sort_enable |=> $stable(sorted_key));

  merge_open : assert property (@(posedge clk) disable iff (!rst_n)
    sorted_valid |-> merge_enable);
  merge_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !sorted_valid |-> !merge_enable);
  merge_held : assert property (@(posedge clk) disable iff (!rst_n)
    !merge_enable |=> $stable(merged_key));

  best_open : assert property (@(posedge clk) disable iff (!rst_n)
    merged_valid |-> best_enable);
  best_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !merged_valid |-> !best_enable);
  best_held : assert property (@(posedge clk) disable iff (!rst_n)
    !best_enable |=> $stable(best_key));

endmodule
