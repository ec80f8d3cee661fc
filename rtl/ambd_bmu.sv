// ---------------------------------------------------------------------------
// ambd_bmu.sv    Soft-bit row reads and branch metrics
// ---------------------------------------------------------------------------

module ambd_bmu
  import ambd_derate_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_request,
  input  logic         read_bank,
  input  logic [5:0]   read_unit,
  input  logic [2:0]   read_row,
  input  logic         read_second,
  output logic         sbuf_rd_en,
  output logic         sbuf_rd_bank,
  output logic [8:0]   sbuf_rd_addr,
  input  logic [127:0] sbuf_rd_data,
  input  logic         advance,
  input  logic         row_load,
  input  logic         pass_start,
  input  logic         combine,
  output logic [55:0]  branch_metric
);

  logic                      read_second_q;
  logic                      returning;
  logic                      returning_second;
  logic                      arriving;
  logic                      arriving_second;
  logic [1:0][3:0][4:0][5:0] prefetch;
  logic [3:0][4:0][5:0]      row;
  logic [3:0][4:0][5:0]      row_next;
  logic [5:0]                select_step;
  logic [2:0][5:0]           selected;
  logic [2:0][5:0]           llr;
  logic [2:0]                sign;
  logic [2:0][5:0]           magnitude;
  logic [2:0][5:0]           magnitude_next;
  logic [7:0][6:0]           metric;
  logic [7:0][6:0]           metric_next;
  logic [3:0][1:0]           unused_lane_bits;
  logic                      read_enable;
  logic [1:0]                prefetch_enable;
  logic                      row_enable;
  logic                      step_enable;
  logic                      read_clk;
  logic [1:0]                prefetch_clk;
  logic                      row_clk;
  logic                      step_clk;

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sbuf_rd_en <= 1'b0;
    end else begin
      sbuf_rd_en <= read_request;
    end
  end

  assign read_enable = read_request;

  ambd_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      sbuf_rd_bank  <= 1'b0;
      sbuf_rd_addr  <= '0;
      read_second_q <= 1'b0;
    end else begin
      sbuf_rd_bank  <= read_bank;
      sbuf_rd_addr  <= {read_unit, read_row};
      read_second_q <= read_second;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch buffer
  // ---------------------------------------------------------------------------

  // read data is valid in the second cycle after the read cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning        <= 1'b0;
      returning_second <= 1'b0;
      arriving         <= 1'b0;
      arriving_second  <= 1'b0;
    end else begin
      returning        <= sbuf_rd_en;
      returning_second <= read_second_q;
      arriving         <= returning;
      arriving_second  <= returning_second;
    end
  end

  // entry 0 holds unit k, entry 1 unit k+1 of a size-2 candidate
  assign prefetch_enable[0] = arriving && !arriving_second;
  assign prefetch_enable[1] = arriving && arriving_second;

  for (genvar entry = 0; entry < 2; entry++) begin : g_prefetch
    logic [3:0][4:0][5:0] held;

    ambd_clock_gate u_gate (
      .clk         (clk),
      .enable      (prefetch_enable[entry] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (prefetch_clk[entry])
    );

    always_ff @(posedge prefetch_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int field = 0; field < 5; field++) begin
            held[lane][field] <= sbuf_rd_data[32 * lane + 6 * field +: 6];
          end
        end
      end
    end

    assign prefetch[entry] = held;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_unused
    assign unused_lane_bits[lane] = sbuf_rd_data[32 * lane + 30 +: 2];
  end

  // ---------------------------------------------------------------------------
  // Row register
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] saturated_sum(input logic [5:0] first, input logic [5:0] second);
    logic [6:0] sum;
    logic [5:0] result;
    sum = {first[5], first} + {second[5], second};
    if (sum[6] != sum[5]) begin
      result = sum[6] ? 6'b100000 : 6'b011111;
    end else begin
      result = sum[5:0];
    end
    return result;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int field = 0; field < 5; field++) begin
        if (combine) begin
          row_next[lane][field] = saturated_sum(prefetch[0][lane][field], prefetch[1][lane][field]);
        end else begin
          row_next[lane][field] = prefetch[0][lane][field];
        end
      end
    end
  end

  assign row_enable = advance && row_load;

  ambd_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
    end else begin
      row <= row_next;
    end
  end

  // ---------------------------------------------------------------------------
  // LLR select
  // ---------------------------------------------------------------------------

  // select, sign and metric stages stop between candidates
  assign step_enable = advance;

  ambd_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // step in the select stage; a pass starts with the load of its first row
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_step <= '0;
    end else if (row_load && pass_start) begin
      select_step <= '0;
    end else begin
      select_step <= select_step + 6'd1;
    end
  end

  // one-hot select of lane and field; a punctured output reads as zero
  always_comb begin
    for (int output_index = 0; output_index < 3; output_index++) begin
      logic [5:0] slot;
      slot = step_slot(select_step, 2'(output_index));
      selected[output_index] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int field = 0; field < 5; field++) begin
          if (!slot[5] && slot[4:3] == 2'(lane) && slot[2:0] == 3'(field)) begin
            selected[output_index] = row[lane][field];
          end
        end
      end
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr <= '0;
    end else begin
      llr <= selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Sign and magnitude
  // ---------------------------------------------------------------------------

  // the magnitude of -32 is 32, which fits six unsigned bits
  always_comb begin
    for (int output_index = 0; output_index < 3; output_index++) begin
      if (llr[output_index][5]) begin
        magnitude_next[output_index] = 6'd0 - llr[output_index];
      end else begin
        magnitude_next[output_index] = llr[output_index];
      end
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      sign      <= '0;
      magnitude <= '0;
    end else begin
      for (int output_index = 0; output_index < 3; output_index++) begin
        sign[output_index] <= llr[output_index][5];
      end
      magnitude <= magnitude_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Branch metrics
  // ---------------------------------------------------------------------------

  // metric c adds the magnitude of every output whose sign disagrees with bit g of c
  always_comb begin
    for (int code = 0; code < 8; code++) begin
      metric_next[code] = '0;
      for (int output_index = 0; output_index < 3; output_index++) begin
        if (sign[output_index] ^ code[output_index]) begin
          metric_next[code] = metric_next[code] + {1'b0, magnitude[output_index]};
        end
      end
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else begin
      metric <= metric_next;
    end
  end

  assign branch_metric = metric;

  // ---------------------------------------------------------------------------
  // Clock gate checks
  // ---------------------------------------------------------------------------

  read_open : assert property (@(posedge clk) disable iff (!rst_n)
    read_request |-> read_enable);
  read_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !read_request |-> !read_enable);
  read_held : assert property (@(posedge clk) disable iff (!rst_n)
    !read_enable |=> $stable({sbuf_rd_bank, sbuf_rd_addr, read_second_q}));

  prefetch_open : assert property (@(posedge clk) disable iff (!rst_n)
    arriving |-> prefetch_enable[arriving_second]);
  prefetch_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !arriving |-> prefetch_enable == 2'b00);
  prefetch_other_closed : assert property (@(posedge clk) disable iff (!rst_n)
    arriving |-> !prefetch_enable[!arriving_second]);
  prefetch_held : assert property (@(posedge clk) disable iff (!rst_n)
    !prefetch_enable[0] |=> $stable(prefetch[0]));
  prefetch_second_held : assert property (@(posedge clk) disable iff (!rst_n)
    !prefetch_enable[1] |=> $stable(prefetch[1]));

  row_open : assert property (@(posedge clk) disable iff (!rst_n)
    (advance && row_load) |-> row_enable);
  row_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (!advance || !row_load) |-> !row_enable);
  row_held : assert property (@(posedge clk) disable iff (!rst_n)
    !row_enable |=> $stable(row));

  step_open : assert property (@(posedge clk) disable iff (!rst_n)
    advance |-> step_enable);
  step_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !advance |-> !step_enable);
  step_held : assert property (@(posedge clk) disable iff (!rst_n)
    !step_enable |=> $stable({select_step, llr, sign, magnitude, metric}));

endmodule
