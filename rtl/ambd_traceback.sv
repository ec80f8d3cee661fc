// ---------------------------------------------------------------------------
// ambd_traceback.sv    List traceback of the four best paths
// ---------------------------------------------------------------------------

module ambd_traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [23:0]  best_state,
  output logic         read_enable,
  output logic [5:0]   read_address,
  input  logic [63:0]  read_data,
  output logic         done,
  output logic [223:0] path,
  output logic [3:0]   tail_match
);

  // a word asked for in cycle n is on read_data in cycle n+3
  localparam int READ_DELAY = 3;

  logic                    reading;
  logic [5:0]              address;
  logic [READ_DELAY-1:0]   word_due;
  logic [READ_DELAY-1:0]   final_due;
  logic                    consume;
  logic                    consume_final;
  logic [3:0][5:0]         state;
  logic [3:0][5:0]         origin;
  logic [3:0][55:0]        bits;
  logic                    read_gate_enable;
  logic                    state_enable;
  logic                    origin_enable;
  logic                    bits_enable;
  logic                    read_clk;
  logic                    state_clk;
  logic                    origin_clk;
  logic                    bits_clk;

  // ---------------------------------------------------------------------------
  // Survivor reads, step 55 first
  // ---------------------------------------------------------------------------

  assign read_enable      = start || reading;
  assign read_address     = start ? 6'd55 : address;
  assign read_gate_enable = read_enable;

  ambd_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_gate_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      address <= '0;
    end else if (start) begin
      reading <= 1'b1;
      address <= 6'd54;
    end else begin
      address <= address - 6'd1;
      if (address == 6'd0) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_due  <= '0;
      final_due <= '0;
    end else begin
      word_due  <= {word_due[READ_DELAY-2:0], read_enable};
      final_due <= {final_due[READ_DELAY-2:0], reading && address == 6'd0};
    end
  end

  assign consume       = word_due[READ_DELAY-1];
  assign consume_final = final_due[READ_DELAY-1];

  // ---------------------------------------------------------------------------
  // Tracers
  // ---------------------------------------------------------------------------

  // The state after step t holds u(t) in bit 5; the survivor bit of that
  // state gives the oldest bit of the state before step t.
  assign state_enable  = start || consume;
  assign origin_enable = start;
  assign bits_enable   = consume && !start;

  ambd_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (state_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  ambd_clock_gate u_gate_origin (
    .clk         (clk),
    .enable      (origin_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  ambd_clock_gate u_gate_bits (
    .clk         (clk),
    .enable      (bits_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bits_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (start) begin
      for (int rank = 0; rank < 4; rank++) begin
        state[rank] <= best_state[6 * rank +: 6];
      end
    end else begin
      for (int rank = 0; rank < 4; rank++) begin
        state[rank] <= {state[rank][4:0], read_data[state[rank]]};
      end
    end
  end

  always_ff @(posedge origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin <= '0;
    end else begin
      for (int rank = 0; rank < 4; rank++) begin
        origin[rank] <= best_state[6 * rank +: 6];
      end
    end
  end

  always_ff @(posedge bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
    end else begin
      for (int rank = 0; rank < 4; rank++) begin
        bits[rank] <= {bits[rank][54:0], state[rank][5]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= consume_final;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  assign path = bits;

  for (genvar rank = 0; rank < 4; rank++) begin : g_tail
    assign tail_match[rank] = state[rank] == origin[rank];
  end

  // ---------------------------------------------------------------------------
  // Clock gate checks
  // ---------------------------------------------------------------------------

  read_open : assert property (@(posedge clk) disable iff (!rst_n)
    (start || reading) |-> read_gate_enable);
  read_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (!start && !reading) |-> !read_gate_enable);
  read_held : assert property (@(posedge clk) disable iff (!rst_n)
    !read_gate_enable |=> $stable({reading, address}));

  state_open : assert property (@(posedge clk) disable iff (!rst_n)
    (start || consume) |-> state_enable);
  state_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (!start && !consume) |-> !state_enable);
  state_held : assert property (@(posedge clk) disable iff (!rst_n)
    !state_enable |=> $stable(state));

  origin_open : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> origin_enable);
  origin_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !start |-> !origin_enable);
  origin_held : assert property (@(posedge clk) disable iff (!rst_n)
    !origin_enable |=> $stable(origin));

  bits_open : assert property (@(posedge clk) disable iff (!rst_n)
    (consume && !start) |-> bits_enable);
  bits_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (!consume || start) |-> !bits_enable);
  bits_held : assert property (@(posedge clk) disable iff (!rst_n)
    !bits_enable |=> $stable(bits));

endmodule
