// ---------------------------------------------------------------------------
// skid_prop.v    The skid buffer never holds a second beat
// ---------------------------------------------------------------------------

// Every input is free, the clock included, and the reset is held only in
// the first step. The assertions of the RTL are left out, since the formal
// front end takes none of their forms; they run in every testbench run.
module skid_prop (
  input          clk,
  input          rst_n,
  input          sb_valid,
  input  [23:0]  sb_data,
  input          sb_first,
  input          sb_last,
  input          cfg_valid,
  input  [6:0]   cfg_region,
  input  [127:0] cfg_id_value,
  input  [7:0]   cfg_id_enable,
  input          cfg_load,
  input  [1:0]   bank_release
);

  wire [1:0] skid_count;
  reg        started = 1'b0;

  always @($global_clock) started <= 1'b1;

  // REACH asks for the first beat instead, which the buffer must take
  always @* begin
    if (!started) assume (!rst_n);
`ifdef REACH
    assert (skid_count == 2'd0);
`else
    assert (!skid_count[1]);
`endif
  end

  skid_check u_check (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .sb_valid (sb_valid), .sb_data (sb_data),
    .sb_first (sb_first), .sb_last (sb_last), .cfg_valid (cfg_valid), .cfg_region (cfg_region),
    .cfg_id_value (cfg_id_value), .cfg_id_enable (cfg_id_enable), .cfg_load (cfg_load),
    .bank_release (bank_release), .skid_count (skid_count)
  );

endmodule
