// ---------------------------------------------------------------------------
// ambd_cdc.sv    Configuration and status transfer between clocks
// ---------------------------------------------------------------------------

module ambd_cdc (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         scan_en,

  // APB side
  input  logic [6:0]   apb_region,
  input  logic [127:0] apb_id_value,
  input  logic [7:0]   apb_id_enable,
  input  logic         apb_cfg_write,
  output logic         apb_cfg_busy,
  output logic         apb_core_ready,
  output logic [15:0]  apb_dropped,
  output logic [15:0]  apb_subframes,
  output logic [15:0]  apb_hits,

  // core side
  output logic         core_cfg_valid,
  output logic         core_cfg_load,
  output logic [6:0]   core_region,
  output logic [127:0] core_id_value,
  output logic [7:0]   core_id_enable,
  input  logic [15:0]  core_dropped,
  input  logic [15:0]  core_subframes,
  input  logic [15:0]  core_hits
);

  // =========================================================================
  // Configuration, APB to core
  // =========================================================================

  logic         cfg_req_core;
  logic         cfg_req_apb;
  logic         cfg_ack_apb;
  logic         cfg_ack_core;
  logic         cfg_busy_core;
  logic [142:0] cfg_hold_apb;

  // -------------------------------------------------------------------------
  // Crossing synchronizers
  // -------------------------------------------------------------------------

  ambd_sync u_cfg_req_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (cfg_req_core),
    .q     (cfg_req_apb)
  );

  // Starts at 1 so that the core waits to see the acknowledge low after
  // its own reset before it raises a new request.
  ambd_sync #(.RESET_VALUE(1)) u_cfg_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cfg_ack_apb),
    .q     (cfg_ack_core)
  );

  ambd_sync u_cfg_busy_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (apb_cfg_busy),
    .q     (cfg_busy_core)
  );

  ambd_sync u_core_ready_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (core_cfg_valid),
    .q     (apb_core_ready)
  );

  // -------------------------------------------------------------------------
  // APB side
  // -------------------------------------------------------------------------

  logic cfg_load;
  logic cfg_finish;
  logic cfg_dirty;

  assign cfg_load   = cfg_req_apb & ~cfg_ack_apb;
  assign cfg_finish = ~cfg_req_apb & cfg_ack_apb;

  // A write after the holding register was loaded keeps busy set, so the
  // core asks again and receives the newer set.
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      cfg_ack_apb  <= 1'b0;
      cfg_dirty    <= 1'b0;
      apb_cfg_busy <= 1'b1;
    end else begin
      if (cfg_load) begin
        cfg_ack_apb <= 1'b1;
      end else if (cfg_finish) begin
        cfg_ack_apb <= 1'b0;
      end

      if (cfg_load) begin
        cfg_dirty <= apb_cfg_write;
      end else if (apb_cfg_write) begin
        cfg_dirty <= 1'b1;
      end

      if (cfg_finish) begin
        apb_cfg_busy <= cfg_dirty | apb_cfg_write;
      end else if (apb_cfg_write) begin
        apb_cfg_busy <= 1'b1;
      end
    end
  end

  // Holding register without reset. It loads only when a request opens a
  // transfer, so a reset on either side leaves it whole.
  logic cfg_hold_clk;

  ambd_clock_gate u_hold_gate (
    .clk         (clk_apb),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold_apb <= {apb_id_enable, apb_id_value, apb_region};
  end

  // -------------------------------------------------------------------------
  // Core side
  // -------------------------------------------------------------------------

  logic cfg_capture;
  logic cfg_settle;
  logic cfg_idle;

  assign cfg_capture = cfg_req_core & cfg_ack_core;

  // One idle cycle after the acknowledge falls lets the busy flag, which
  // changed at the same APB edge, pass its own synchronizer.
  assign cfg_idle = ~cfg_req_core & ~cfg_ack_core & ~cfg_settle;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_req_core <= 1'b0;
      cfg_settle   <= 1'b0;
    end else begin
      cfg_settle <= ~cfg_req_core & cfg_ack_core;
      if (cfg_capture) begin
        cfg_req_core <= 1'b0;
      end else if (cfg_idle && (!core_cfg_valid || cfg_busy_core)) begin
        cfg_req_core <= 1'b1;
      end
    end
  end

  // The whole set is taken in one edge from the held data. The gate is also
  // open in reset, because a reset that is low from the start of a
  // simulation gives the asynchronous clear no edge. The holding registers
  // have no reset and their gates stay shut in it.
  logic cfg_core_clk;

  ambd_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (cfg_capture | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_core_clk)
  );

  always_ff @(posedge cfg_core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_cfg_valid <= 1'b0;
      core_region    <= '0;
      core_id_value  <= '0;
      core_id_enable <= '0;
    end else begin
      core_cfg_valid <= 1'b1;
      {core_id_enable, core_id_value, core_region} <= cfg_hold_apb;
    end
  end

  assign core_cfg_load = cfg_capture;

  // =========================================================================
  // Status counters, core to APB
  // =========================================================================

  logic        status_req_apb;
  logic        status_req_core;
  logic        status_ack_core;
  logic        status_ack_apb;
  logic [47:0] status_hold_core;

  // -------------------------------------------------------------------------
  // Crossing synchronizers
  // -------------------------------------------------------------------------

  ambd_sync u_status_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (status_req_apb),
    .q     (status_req_core)
  );

  ambd_sync #(.RESET_VALUE(1)) u_status_ack_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (status_ack_core),
    .q     (status_ack_apb)
  );

  // -------------------------------------------------------------------------
  // Core side
  // -------------------------------------------------------------------------

  logic status_load;

  assign status_load = status_req_core & ~status_ack_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_ack_core <= 1'b0;
    end else if (status_load) begin
      status_ack_core <= 1'b1;
    end else if (!status_req_core) begin
      status_ack_core <= 1'b0;
    end
  end

  // holding register without reset, as on the configuration side
  logic status_hold_clk;

  ambd_clock_gate u_status_hold_gate (
    .clk         (clk_core),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold_core <= {core_hits, core_subframes, core_dropped};
  end

  // -------------------------------------------------------------------------
  // APB side
  // -------------------------------------------------------------------------

  logic status_capture;

  assign status_capture = status_req_apb & status_ack_apb;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      status_req_apb <= 1'b0;
    end else if (status_capture) begin
      status_req_apb <= 1'b0;
    end else if (!status_ack_apb) begin
      status_req_apb <= 1'b1;
    end
  end

  logic status_apb_clk;

  ambd_clock_gate u_status_gate (
    .clk         (clk_apb),
    .enable      (status_capture | ~rst_apb_n),
    .test_enable (scan_en),
    .gated_clk   (status_apb_clk)
  );

  always_ff @(posedge status_apb_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apb_dropped   <= 16'd0;
      apb_subframes <= 16'd0;
      apb_hits      <= 16'd0;
    end else begin
      {apb_hits, apb_subframes, apb_dropped} <= status_hold_core;
    end
  end

  // =========================================================================
  // Clock gate checks
  // =========================================================================

  // Each transfer register loads in exactly one cycle of a handshake, and
  // its gate is open in that cycle alone.
  hold_gate_open : assert property (@(posedge clk_apb) disable iff (!rst_apb_n)
    cfg_req_apb && !cfg_ack_apb |-> u_hold_gate.enable);

  // The gates are open in reset. disable iff reads the reset's present
  // value, which is already high at the release edge while the enable is
  // sampled before it, so the shut checks start one cycle later.
  hold_gate_idle : assert property (@(posedge clk_apb) disable iff (!rst_apb_n)
    $past(rst_apb_n) && (cfg_ack_apb || !cfg_req_apb)
    |-> !u_hold_gate.enable);

  config_gate_open : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    cfg_req_core && cfg_ack_core |-> u_config_gate.enable);

  config_gate_idle : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    $past(rst_core_n) && (!cfg_req_core || !cfg_ack_core)
    |-> !u_config_gate.enable);

  config_gate_once : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    u_config_gate.enable |=> !u_config_gate.enable);

  status_hold_gate_open : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    status_req_core && !status_ack_core |-> u_status_hold_gate.enable);

  status_hold_gate_idle : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    $past(rst_core_n) && (status_ack_core || !status_req_core)
    |-> !u_status_hold_gate.enable);

  status_gate_open : assert property (@(posedge clk_apb) disable iff (!rst_apb_n)
    status_req_apb && status_ack_apb |-> u_status_gate.enable);

  status_gate_idle : assert property (@(posedge clk_apb) disable iff (!rst_apb_n)
    $past(rst_apb_n) && (!status_req_apb || !status_ack_apb)
    |-> !u_status_gate.enable);

  status_gate_once : assert property (@(posedge clk_apb) disable iff (!rst_apb_n)
    u_status_gate.enable |=> !u_status_gate.enable);

endmodule
