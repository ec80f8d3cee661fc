// ---------------------------------------------------------------------------
// ambd_regs.sv    APB register file
// ---------------------------------------------------------------------------

module ambd_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // APB, word address
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [9:0]   paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // configuration set
  output logic [6:0]   region,
  output logic [127:0] id_value,
  output logic [7:0]   id_enable,
  output logic         cfg_write,

  // status from the transfer logic
  input  logic         cfg_busy,
  input  logic         core_ready,
  input  logic [15:0]  dropped,
  input  logic [15:0]  subframes,
  input  logic [15:0]  hits
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [9:0]  WORD_IDENT     = 10'h000;
  localparam logic [9:0]  WORD_REGION    = 10'h001;
  localparam logic [9:0]  WORD_STATUS    = 10'h002;
  localparam logic [9:0]  WORD_DROPPED   = 10'h003;
  localparam logic [9:0]  WORD_SUBFRAMES = 10'h004;
  localparam logic [9:0]  WORD_HITS      = 10'h005;
  localparam logic [6:0]  WORD_ID_BASE   = 7'h01;

  localparam logic [31:0] IDENT          = 32'h414d4244;
  localparam logic [6:0]  REGION_RESET   = 7'd64;

  logic       sel_region;
  logic       sel_id;
  logic       mapped_ro;
  logic       mapped_rw;
  logic       error;
  logic [2:0] id_index;

  assign sel_region = paddr == WORD_REGION;
  assign sel_id     = paddr[9:3] == WORD_ID_BASE;
  assign id_index   = paddr[2:0];

  assign mapped_rw  = sel_region | sel_id;
  assign mapped_ro  = (paddr == WORD_IDENT)
                    | (paddr == WORD_STATUS)
                    | (paddr == WORD_DROPPED)
                    | (paddr == WORD_SUBFRAMES)
                    | (paddr == WORD_HITS);

  assign error = pwrite ? ~mapped_rw : ~(mapped_rw | mapped_ro);

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (sel_id) begin
      read_value = {15'd0, id_enable[id_index], id_value[16 * id_index +: 16]};
    end else begin
      case (paddr)
        WORD_IDENT     : read_value = IDENT;
        WORD_REGION    : read_value = {25'd0, region};
        WORD_STATUS    : read_value = {30'd0, core_ready, cfg_busy};
        WORD_DROPPED   : read_value = {16'd0, dropped};
        WORD_SUBFRAMES : read_value = {16'd0, subframes};
        WORD_HITS      : read_value = {16'd0, hits};
        default        : read_value = 32'd0;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Bus response
  // -------------------------------------------------------------------------

  logic sample;
  logic write_go;

  // Read data and error are registered at the end of the setup phase. An
  // access that began while the block was still in reset is sampled again
  // in its wait cycle, so it completes with valid data.
  assign sample   = psel & (~penable | ~pready);
  assign write_go = psel & penable & pwrite & pready & ~pslverr;

  // Every gate is also open in reset. A simulation that starts with the
  // reset already low gives the asynchronous clear no edge, so the
  // registers behind a shut gate would keep their start values.
  logic read_enable;
  logic read_clk;

  assign read_enable = sample | ~rst_n;

  ambd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata  <= 32'd0;
      pslverr <= 1'b0;
    end else begin
      prdata  <= (pwrite || error) ? 32'd0 : read_value;
      pslverr <= error;
    end
  end

  // low in reset and in the first cycle after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
    end else begin
      pready <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------------

  assign cfg_write = write_go & mapped_rw;

  // One gate for the region and one for each ID entry, each open only in
  // the access phase of a write to it.
  logic       region_enable;
  logic       region_clk;
  logic [7:0] entry_enable;

  assign region_enable = ~rst_n | (write_go & sel_region);

  ambd_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (region_enable),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= REGION_RESET;
    end else begin
      region <= (pwdata > 32'(REGION_RESET)) ? REGION_RESET : pwdata[6:0];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_id
    logic        entry_clk;
    logic [15:0] value;
    logic        enable;

    assign entry_enable[i] = ~rst_n | (write_go & sel_id & (id_index == 3'(i)));

    ambd_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value  <= '0;
        enable <= 1'b0;
      end else begin
        value  <= pwdata[15:0];
        enable <= pwdata[16];
      end
    end

    assign id_value[16 * i +: 16] = value;
    assign id_enable[i]           = enable;
  end

  // -------------------------------------------------------------------------
  // Clock gate checks
  // -------------------------------------------------------------------------

  // read data, setup phase and reset wait
  read_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    psel && (!penable || !pready) |-> read_enable);

  // The gates are open in reset. disable iff reads the reset's present
  // value, which is already high at the release edge while the enable is
  // sampled before it, so the shut checks start one cycle later.
  read_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (!psel || (penable && pready))
    |-> !read_enable);

  // configuration, one gate for each write
  region_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    write_go && sel_region |-> region_enable);

  entry_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    write_go && sel_id |-> entry_enable[id_index]);

  config_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (!cfg_write)
    |-> !region_enable && entry_enable == 8'd0);

  config_gate_single : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> $onehot0({region_enable, entry_enable}));

endmodule
