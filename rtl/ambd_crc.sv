// ---------------------------------------------------------------------------
// ambd_crc.sv    CRC check, ID match and hit record
// ---------------------------------------------------------------------------

module ambd_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [223:0] path,
  input  logic [3:0]   tail_match,
  input  logic [127:0] id_value,
  input  logic [7:0]   id_enable,
  input  logic [7:0]   record_seq,
  input  logic [5:0]   record_unit,
  input  logic         record_size2,
  output logic         result_valid,
  output logic         result_hit,
  output logic [63:0]  result_record
);

  logic [3:0][55:0]  bits;
  logic [3:0][15:0]  syndrome_next;
  logic [3:0][15:0]  syndrome;
  logic [3:0]        passing;
  logic              checked;
  logic [3:0][7:0]   match_next;
  logic [3:0][7:0]   match;
  logic              matched;
  logic [1:0]        rank;
  logic [2:0]        entry;
  logic              any_match;
  logic [39:0]       payload;
  logic              check_enable;
  logic              match_enable;
  logic              result_enable;
  logic              check_clk;
  logic              match_clk;
  logic              result_clk;

  assign bits = path;

  // ---------------------------------------------------------------------------
  // CRC of the payload against the decoded parity
  // ---------------------------------------------------------------------------

  // g(D) = D^16 + D^12 + D^5 + 1 from zero, a(0) first
  function automatic logic [15:0] payload_crc(input logic [55:0] decoded);
    logic [15:0] register;
    logic        feedback;
    register = '0;
    for (int i = 0; i < 40; i++) begin
      feedback = register[15] ^ decoded[i];
      register = {register[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return register;
  endfunction

  // p(i) is u(40+i) and meets register bit 15-i; the mask keeps m(0) in bit 15
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [15:0] parity;
      for (int i = 0; i < 16; i++) begin
        parity[15 - i] = bits[r][40 + i];
      end
      syndrome_next[r] = payload_crc(bits[r]) ^ parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked <= 1'b0;
    end else begin
      checked <= start;
    end
  end

  assign check_enable = start;

  ambd_clock_gate u_gate_check (
    .clk         (clk),
    .enable      (check_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome <= '0;
      passing  <= '0;
    end else begin
      syndrome <= syndrome_next;
      passing  <= tail_match;
    end
  end

  // ---------------------------------------------------------------------------
  // ID match
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) begin
        match_next[r][i] = passing[r] && id_enable[i] && syndrome[r] == id_value[16 * i +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched <= 1'b0;
    end else begin
      matched <= checked;
    end
  end

  assign match_enable = checked;

  ambd_clock_gate u_gate_match (
    .clk         (clk),
    .enable      (match_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= match_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Hit selection
  // ---------------------------------------------------------------------------

  // lowest rank with a match, then its lowest entry
  always_comb begin
    rank      = '0;
    entry     = '0;
    any_match = 1'b0;
    for (int r = 3; r >= 0; r--) begin
      if (match[r] != 8'd0) begin
        rank      = 2'(r);
        any_match = 1'b1;
      end
    end
    for (int i = 7; i >= 0; i--) begin
      if (match[rank][i]) begin
        entry = 3'(i);
      end
    end
  end

  // a(0) goes to bit 39
  always_comb begin
    for (int i = 0; i < 40; i++) begin
      payload[39 - i] = bits[rank][i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= matched;
    end
  end

  assign result_enable = matched;

  ambd_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_hit    <= 1'b0;
      result_record <= '0;
    end else begin
      result_hit    <= any_match;
      result_record <= {2'b01, record_seq, record_unit, record_size2, entry, rank, 2'b00, payload};
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate checks
  // ---------------------------------------------------------------------------

  check_open : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> check_enable);
  check_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !start |-> !check_enable);
  check_held : assert property (@(posedge clk) disable iff (!rst_n)
    !check_enable |=> $stable({syndrome, passing}));

  match_open : assert property (@(posedge clk) disable iff (!rst_n)
    checked |-> match_enable);
  match_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !checked |-> !match_enable);
  match_held : assert property (@(posedge clk) disable iff (!rst_n)
    !match_enable |=> $stable(match));

  result_open : assert property (@(posedge clk) disable iff (!rst_n)
    matched |-> result_enable);
  result_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !matched |-> !result_enable);
  result_held : assert property (@(posedge clk) disable iff (!rst_n)
    !result_enable |=> $stable({result_hit, result_record}));

endmodule
