// ---------------------------------------------------------------------------
// skid_check.sv    Ingest with its skid count brought out
// ---------------------------------------------------------------------------

module skid_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sb_valid,
  input  logic [23:0]  sb_data,
  input  logic         sb_first,
  input  logic         sb_last,
  input  logic         cfg_valid,
  input  logic [6:0]   cfg_region,
  input  logic [127:0] cfg_id_value,
  input  logic [7:0]   cfg_id_enable,
  input  logic         cfg_load,
  input  logic [1:0]   bank_release,
  output logic [1:0]   skid_count
);

  ambd_ingest u_ingest (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .sb_valid (sb_valid), .sb_data (sb_data), .sb_first (sb_first), .sb_last (sb_last), .sb_ready (),
    .cfg_valid (cfg_valid), .cfg_region (cfg_region), .cfg_id_value (cfg_id_value),
    .cfg_id_enable (cfg_id_enable), .cfg_load (cfg_load),
    .wr_en (), .wr_bank (), .wr_addr (), .wr_llr (), .wr_field (),
    .bank_full (), .bank_units (), .bank_seq (), .bank_id_value (), .bank_id_enable (),
    .bank_release (bank_release), .dropped ()
  );

  assign skid_count = u_ingest.skid_count;

endmodule
