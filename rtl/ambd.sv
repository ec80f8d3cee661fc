// ---------------------------------------------------------------------------
// ambd.sv    A-MAP blind decoder, top level
// ---------------------------------------------------------------------------

module ambd (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        sb_valid,
  input  logic [23:0] sb_data,
  input  logic        sb_first,
  input  logic        sb_last,
  output logic        sb_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // byte address, bits [1:0] ignored
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // stitched after placement
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        mbist_mode,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic rst_core_sync_n;
  logic rst_apb_sync_n;

  ambd_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  ambd_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_sync_n)
  );

  assign scan_out = 8'd0;

  // -------------------------------------------------------------------------
  // Interconnect
  // -------------------------------------------------------------------------

  // core copy of the configuration
  logic         cfg_valid;
  logic         cfg_load;
  logic [6:0]   cfg_region;
  logic [127:0] cfg_id_value;
  logic [7:0]   cfg_id_enable;

  // APB registers
  logic [6:0]   reg_region;
  logic [127:0] reg_id_value;
  logic [7:0]   reg_id_enable;
  logic         reg_cfg_write;
  logic         reg_cfg_busy;
  logic         reg_core_ready;
  logic [15:0]  reg_dropped;
  logic [15:0]  reg_subframes;
  logic [15:0]  reg_hits;

  // status counters
  logic [15:0]  dropped;
  logic [15:0]  subframes;
  logic [15:0]  hits;

  // soft-bit banks
  logic         sbuf_wr_en;
  logic         sbuf_wr_bank;
  logic [35:0]  sbuf_wr_addr;
  logic [23:0]  sbuf_wr_llr;
  logic [11:0]  sbuf_wr_field;
  logic         sbuf_rd_en;
  logic         sbuf_rd_bank;
  logic [8:0]   sbuf_rd_addr;
  logic [127:0] sbuf_rd_data;
  logic [1:0]   bank_full;
  logic [13:0]  bank_units;
  logic [15:0]  bank_seq;
  logic [255:0] bank_id_value;
  logic [15:0]  bank_id_enable;
  logic [1:0]   bank_release;

  // result FIFO
  logic         fifo_wr_en;
  logic [63:0]  fifo_wr_data;
  logic [8:0]   fifo_free;

  // memory test
  logic         test_start;
  logic         test_done;
  logic         test_fail;
  logic [7:0]   sbuf_bist_men;
  logic [7:0]   sbuf_bist_wen;
  logic [7:0]   sbuf_bist_ren;
  logic [71:0]  sbuf_bist_addr;
  logic [255:0] sbuf_bist_din;
  logic [255:0] sbuf_bist_bm;
  logic [255:0] sbuf_dout;
  logic [1:0]   surv_bist_men;
  logic [1:0]   surv_bist_wen;
  logic [1:0]   surv_bist_ren;
  logic [15:0]  surv_bist_addr;
  logic [127:0] surv_bist_din;
  logic [127:0] surv_bist_bm;
  logic [127:0] surv_dout;
  logic [1:0]   fifo_a_bist_men;
  logic [1:0]   fifo_a_bist_wen;
  logic [1:0]   fifo_a_bist_ren;
  logic [15:0]  fifo_a_bist_addr;
  logic [63:0]  fifo_a_bist_din;
  logic [63:0]  fifo_a_bist_bm;
  logic [1:0]   fifo_b_bist_men;
  logic [1:0]   fifo_b_bist_wen;
  logic [1:0]   fifo_b_bist_ren;
  logic [15:0]  fifo_b_bist_addr;
  logic [63:0]  fifo_b_bist_din;
  logic [63:0]  fifo_b_bist_bm;
  logic [63:0]  fifo_dout;

  // -------------------------------------------------------------------------
  // Soft-bit path
  // -------------------------------------------------------------------------

  ambd_ingest u_ingest (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .sb_valid       (sb_valid),
    .sb_data        (sb_data),
    .sb_first       (sb_first),
    .sb_last        (sb_last),
    .sb_ready       (sb_ready),
    .cfg_valid      (cfg_valid),
    .cfg_region     (cfg_region),
    .cfg_id_value   (cfg_id_value),
    .cfg_id_enable  (cfg_id_enable),
    .cfg_load       (cfg_load),
    .wr_en          (sbuf_wr_en),
    .wr_bank        (sbuf_wr_bank),
    .wr_addr        (sbuf_wr_addr),
    .wr_llr         (sbuf_wr_llr),
    .wr_field       (sbuf_wr_field),
    .bank_full      (bank_full),
    .bank_units     (bank_units),
    .bank_seq       (bank_seq),
    .bank_id_value  (bank_id_value),
    .bank_id_enable (bank_id_enable),
    .bank_release   (bank_release),
    .dropped        (dropped)
  );

  ambd_softbuf u_softbuf (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .wr_en     (sbuf_wr_en),
    .wr_bank   (sbuf_wr_bank),
    .wr_addr   (sbuf_wr_addr),
    .wr_llr    (sbuf_wr_llr),
    .wr_field  (sbuf_wr_field),
    .rd_en     (sbuf_rd_en),
    .rd_bank   (sbuf_rd_bank),
    .rd_addr   (sbuf_rd_addr),
    .rd_data   (sbuf_rd_data),
    .bist_en   (mbist_mode),
    .bist_men  (sbuf_bist_men),
    .bist_wen  (sbuf_bist_wen),
    .bist_ren  (sbuf_bist_ren),
    .bist_addr (sbuf_bist_addr),
    .bist_din  (sbuf_bist_din),
    .bist_bm   (sbuf_bist_bm),
    .sram_dout (sbuf_dout)
  );

  // -------------------------------------------------------------------------
  // Decoder
  // -------------------------------------------------------------------------

  ambd_decoder u_decoder (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .sbuf_rd_en     (sbuf_rd_en),
    .sbuf_rd_bank   (sbuf_rd_bank),
    .sbuf_rd_addr   (sbuf_rd_addr),
    .sbuf_rd_data   (sbuf_rd_data),
    .bank_full      (bank_full),
    .bank_units     (bank_units),
    .bank_seq       (bank_seq),
    .bank_id_value  (bank_id_value),
    .bank_id_enable (bank_id_enable),
    .bank_release   (bank_release),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_free      (fifo_free),
    .bist_en        (mbist_mode),
    .surv_bist_men  (surv_bist_men),
    .surv_bist_wen  (surv_bist_wen),
    .surv_bist_ren  (surv_bist_ren),
    .surv_bist_addr (surv_bist_addr),
    .surv_bist_din  (surv_bist_din),
    .surv_bist_bm   (surv_bist_bm),
    .surv_dout      (surv_dout)
  );

  // -------------------------------------------------------------------------
  // Result port
  // -------------------------------------------------------------------------

  ambd_result_fifo u_fifo (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .wr_en       (fifo_wr_en),
    .wr_data     (fifo_wr_data),
    .free        (fifo_free),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .hits        (hits),
    .subframes   (subframes),
    .bist_en     (mbist_mode),
    .a_bist_men  (fifo_a_bist_men),
    .a_bist_wen  (fifo_a_bist_wen),
    .a_bist_ren  (fifo_a_bist_ren),
    .a_bist_addr (fifo_a_bist_addr),
    .a_bist_din  (fifo_a_bist_din),
    .a_bist_bm   (fifo_a_bist_bm),
    .b_bist_men  (fifo_b_bist_men),
    .b_bist_wen  (fifo_b_bist_wen),
    .b_bist_ren  (fifo_b_bist_ren),
    .b_bist_addr (fifo_b_bist_addr),
    .b_bist_din  (fifo_b_bist_din),
    .b_bist_bm   (fifo_b_bist_bm),
    .sram_dout   (fifo_dout)
  );

  // -------------------------------------------------------------------------
  // Registers and clock crossing
  // -------------------------------------------------------------------------

  ambd_regs u_regs (
    .clk        (clk_apb),
    .rst_n      (rst_apb_sync_n),
    .scan_en    (scan_en),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr[11:2]),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .region     (reg_region),
    .id_value   (reg_id_value),
    .id_enable  (reg_id_enable),
    .cfg_write  (reg_cfg_write),
    .cfg_busy   (reg_cfg_busy),
    .core_ready (reg_core_ready),
    .dropped    (reg_dropped),
    .subframes  (reg_subframes),
    .hits       (reg_hits)
  );

  ambd_cdc u_cdc (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .clk_apb        (clk_apb),
    .rst_apb_n      (rst_apb_sync_n),
    .scan_en        (scan_en),
    .apb_region     (reg_region),
    .apb_id_value   (reg_id_value),
    .apb_id_enable  (reg_id_enable),
    .apb_cfg_write  (reg_cfg_write),
    .apb_cfg_busy   (reg_cfg_busy),
    .apb_core_ready (reg_core_ready),
    .apb_dropped    (reg_dropped),
    .apb_subframes  (reg_subframes),
    .apb_hits       (reg_hits),
    .core_cfg_valid (cfg_valid),
    .core_cfg_load  (cfg_load),
    .core_region    (cfg_region),
    .core_id_value  (cfg_id_value),
    .core_id_enable (cfg_id_enable),
    .core_dropped   (dropped),
    .core_subframes (subframes),
    .core_hits      (hits)
  );

  // -------------------------------------------------------------------------
  // Memory test
  // -------------------------------------------------------------------------

  ambd_tac u_tac (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .test_start  (test_start),
    .test_done   (test_done),
    .test_fail   (test_fail)
  );

  ambd_mbist u_mbist (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .mode             (mbist_mode),
    .start            (test_start),
    .done             (test_done),
    .fail             (test_fail),
    .sbuf_bist_men    (sbuf_bist_men),
    .sbuf_bist_wen    (sbuf_bist_wen),
    .sbuf_bist_ren    (sbuf_bist_ren),
    .sbuf_bist_addr   (sbuf_bist_addr),
    .sbuf_bist_din    (sbuf_bist_din),
    .sbuf_bist_bm     (sbuf_bist_bm),
    .sbuf_dout        (sbuf_dout),
    .surv_bist_men    (surv_bist_men),
    .surv_bist_wen    (surv_bist_wen),
    .surv_bist_ren    (surv_bist_ren),
    .surv_bist_addr   (surv_bist_addr),
    .surv_bist_din    (surv_bist_din),
    .surv_bist_bm     (surv_bist_bm),
    .surv_dout        (surv_dout),
    .fifo_a_bist_men  (fifo_a_bist_men),
    .fifo_a_bist_wen  (fifo_a_bist_wen),
    .fifo_a_bist_ren  (fifo_a_bist_ren),
    .fifo_a_bist_addr (fifo_a_bist_addr),
    .fifo_a_bist_din  (fifo_a_bist_din),
    .fifo_a_bist_bm   (fifo_a_bist_bm),
    .fifo_b_bist_men  (fifo_b_bist_men),
    .fifo_b_bist_wen  (fifo_b_bist_wen),
    .fifo_b_bist_ren  (fifo_b_bist_ren),
    .fifo_b_bist_addr (fifo_b_bist_addr),
    .fifo_b_bist_din  (fifo_b_bist_din),
    .fifo_b_bist_bm   (fifo_b_bist_bm),
    .fifo_dout        (fifo_dout)
  );

endmodule
