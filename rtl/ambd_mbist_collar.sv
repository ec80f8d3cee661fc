// ---------------------------------------------------------------------------
// ambd_mbist_collar.sv    Memory test compare and sticky fail
// ---------------------------------------------------------------------------

module ambd_mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             clear,
  input  logic             read,
  input  logic             expect_one,
  input  logic             last,
  input  logic [WIDTH-1:0] dout,
  output logic             done,
  output logic             fail
);

  // -------------------------------------------------------------------------
  // Read pipeline
  // -------------------------------------------------------------------------

  logic             read_done;
  logic             read_expect;
  logic             read_last;
  logic             check;
  logic             check_expect;
  logic             check_last;
  logic [WIDTH-1:0] captured;
  logic             collar_clk;

  // One gate for each collar, placed beside its macro on the macro's leaf
  // clock net, so the read path keeps its common clock path.
  ambd_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // The word is captured at the macro first and compared a cycle later,
  // because the output settles too late for a compare in the read cycle.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done    <= 1'b0;
      read_expect  <= 1'b0;
      read_last    <= 1'b0;
      check        <= 1'b0;
      check_expect <= 1'b0;
      check_last   <= 1'b0;
      captured     <= '0;
    end else begin
      read_done    <= read;
      read_expect  <= expect_one;
      read_last    <= last;
      check        <= read_done;
      check_expect <= read_expect;
      check_last   <= read_last;
      if (read_done) begin
        captured <= dout;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Compare
  // -------------------------------------------------------------------------

  logic mismatch;

  assign mismatch = captured != {WIDTH{check_expect}};

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (check_last) begin
        done <= 1'b1;
      end
      if (check && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Clock gate checks
  // -------------------------------------------------------------------------

  // Outside the test the pipeline holds zeros and the flags are clear, so
  // nothing behind the gate changes while it is shut.
  collar_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    read || read_done || check || (read_expect != expect_one)
    || (check_expect != read_expect) || last || read_last || check_last
    || ((done || fail) && clear) |-> enable);

endmodule
