// ---------------------------------------------------------------------------
// ambd_ingest.sv    Soft-bit ingest and bank fill
// ---------------------------------------------------------------------------

module ambd_ingest
  import ambd_derate_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // soft-bit port
  input  logic         sb_valid,
  input  logic [23:0]  sb_data,
  input  logic         sb_first,
  input  logic         sb_last,
  output logic         sb_ready,

  // core copy of the configuration
  input  logic         cfg_valid,
  input  logic [6:0]   cfg_region,
  input  logic [127:0] cfg_id_value,
  input  logic [7:0]   cfg_id_enable,
  input  logic         cfg_load,

  // bank writes, lane j in each packed field
  output logic         wr_en,
  output logic         wr_bank,
  output logic [35:0]  wr_addr,
  output logic [23:0]  wr_llr,
  output logic [11:0]  wr_field,

  // bank handover
  output logic [1:0]   bank_full,
  output logic [13:0]  bank_units,
  output logic [15:0]  bank_seq,
  output logic [255:0] bank_id_value,
  output logic [15:0]  bank_id_enable,
  input  logic [1:0]   bank_release,

  // status
  output logic [15:0]  dropped
);

  typedef struct packed {
    logic        opener;
    logic        member;
    logic        last;
    logic [23:0] data;
  } beat_t;

  // gated clocks
  logic       busy_clk;
  logic       held_clk;
  logic       write_clk;
  logic       open_clk;
  logic [1:0] set_clk;
  logic       snap_clk;

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------

  logic        in_valid;
  logic [23:0] in_data;
  logic        in_first;
  logic        in_last;
  logic        in_ready;

  // The pins go straight to these flops because the demapper leaves
  // under 3 ns inside the block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= sb_valid;
      in_data  <= sb_data;
      in_first <= sb_first;
      in_last  <= sb_last;
      in_ready <= sb_ready;
    end
  end

  // -------------------------------------------------------------------------
  // Beat classification in port order
  // -------------------------------------------------------------------------

  logic  in_beat;
  logic  port_open;
  logic  port_open_next;
  beat_t in_entry;

  assign in_beat = in_valid & in_ready;

  always_comb begin
    in_entry.opener = in_beat & in_first & ~port_open;
    in_entry.member = in_beat & port_open;
    in_entry.last   = in_last;
    in_entry.data   = in_data;
  end

  always_comb begin
    port_open_next = port_open;
    if (in_beat) begin
      port_open_next = (port_open | in_first) & ~in_last;
    end
  end

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= port_open_next;
    end
  end

  // -------------------------------------------------------------------------
  // Skid buffer
  // -------------------------------------------------------------------------

  beat_t      skid_head;
  beat_t      skid_tail;
  logic [1:0] skid_count;
  beat_t      skid_head_next;
  beat_t      skid_tail_next;
  logic [1:0] skid_count_next;

  beat_t      head;
  logic       head_valid;
  logic       head_go;
  logic       skid_pop;
  logic       skid_push;

  logic       fill_bank;
  logic [1:0] bank_busy;
  logic       fill_free;

  assign head_valid = (skid_count != 2'd0) | in_beat;
  assign head       = (skid_count != 2'd0) ? skid_head : in_entry;

  // An opener waits until the bank to fill has been released. A release
  // frees the bank at this edge, so the beat is written in the next cycle.
  assign fill_free = ~bank_busy[fill_bank] | bank_release[fill_bank];
  assign head_go   = head_valid & (~head.opener | fill_free);

  assign skid_pop  = head_go & (skid_count != 2'd0);
  assign skid_push = in_beat & ~((skid_count == 2'd0) & head_go);

  always_comb begin
    skid_head_next  = skid_head;
    skid_tail_next  = skid_tail;
    skid_count_next = skid_count;
    if (skid_pop) begin
      skid_head_next  = skid_tail;
      skid_count_next = skid_count - 2'd1;
    end
    if (skid_push) begin
      if (skid_count_next == 2'd0) begin
        skid_head_next = in_entry;
      end else begin
        skid_tail_next = in_entry;
      end
      skid_count_next = skid_count_next + 2'd1;
    end
  end

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= 2'd0;
    end else begin
      skid_head  <= skid_head_next;
      skid_tail  <= skid_tail_next;
      skid_count <= skid_count_next;
    end
  end

  // -------------------------------------------------------------------------
  // Configuration snapshot at the port
  // -------------------------------------------------------------------------

  logic         opener_waiting;
  logic         snap_stale;
  logic [6:0]   snap_region;
  logic [127:0] snap_id_value;
  logic [7:0]   snap_id_enable;

  // The snapshot follows the core copy at every edge until an opener is
  // held in the skid buffer. The edge that accepts an opener therefore
  // loads the copy as it stood at that edge, and the opener carries it
  // into its bank however long it waits.
  assign opener_waiting = ((skid_count_next != 2'd0) & skid_head_next.opener)
                        | ((skid_count_next == 2'd2) & skid_tail_next.opener);

  // The core copy changes only at a transfer, so the snapshot is clocked
  // only until it has taken the new set. It equals the copy whenever
  // snap_stale is 0, which keeps the unconditional load below exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_stale <= 1'b0;
    end else begin
      snap_stale <= cfg_load | (snap_stale & opener_waiting);
    end
  end

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_region    <= '0;
      snap_id_value  <= '0;
      snap_id_enable <= '0;
    end else begin
      snap_region    <= cfg_region;
      snap_id_value  <= cfg_id_value;
      snap_id_enable <= cfg_id_enable;
    end
  end

  // -------------------------------------------------------------------------
  // Beat and unit position
  // -------------------------------------------------------------------------

  logic [5:0] beat_count;
  logic [6:0] unit_count;
  logic [5:0] beat_pos;
  logic [6:0] unit_pos;
  logic       data_beat;
  logic       take;
  logic       drop;
  logic       close;
  logic       held_beat;
  logic       repeat_beat;
  logic       write_beat;
  logic [6:0] units_done;

  assign data_beat   = head.opener | head.member;
  assign beat_pos    = head.opener ? 6'd0 : beat_count;
  assign unit_pos    = head.opener ? 7'd0 : unit_count;

  // beats past the 64th unit are dropped
  assign take        = head_go & data_beat & ~unit_pos[6];
  assign drop        = head_go & ~(data_beat & ~unit_pos[6]);
  assign close       = head_go & data_beat & head.last;

  // An opener is always beat 0 and is held, never written, so the write
  // path below takes the counters straight from their flops.
  assign held_beat   = head.opener | (beat_count < 6'd8);
  assign repeat_beat = beat_count >= 6'd40;
  assign write_beat  = take & ~held_beat;

  assign units_done  = (take && beat_pos == 6'd47) ? unit_pos + 7'd1 : unit_pos;

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 6'd0;
      unit_count <= 7'd0;
    end else if (take) begin
      if (beat_pos == 6'd47) begin
        beat_count <= 6'd0;
      end else begin
        beat_count <= beat_pos + 6'd1;
      end
      unit_count <= units_done;
    end
  end

  // -------------------------------------------------------------------------
  // Repeat combining
  // -------------------------------------------------------------------------

  logic [7:0][23:0] held;
  logic [3:0][5:0]  source_llr;

  function automatic logic [5:0] add_saturate(input logic [5:0] a, input logic [5:0] b);
    logic [6:0] sum;
    sum = {a[5], a} + {b[5], b};
    if (sum[6] != sum[5]) begin
      return sum[6] ? 6'h20 : 6'h1f;
    end
    return sum[5:0];
  endfunction

  // Beats 0 to 7 shift in and leave again at beats 40 to 47, so the oldest
  // held beat is always the copy that the current repeat beat adds to.
  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= {held[6:0], head.data};
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (repeat_beat) begin
        source_llr[s] = add_saturate(head.data[6 * s +: 6], held[7][6 * s +: 6]);
      end else begin
        source_llr[s] = head.data[6 * s +: 6];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Lane mapping
  // -------------------------------------------------------------------------

  logic [5:0]  map_beat;
  logic [31:0] map_entry;
  logic [35:0] lane_addr;
  logic [23:0] lane_llr;
  logic [11:0] lane_field;

  assign map_beat  = repeat_beat ? beat_count - 6'd40 : beat_count;
  assign map_entry = ingest_map(map_beat);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_llr[6 * j +: 6]   = source_llr[map_entry[8 * j + 6 +: 2]];
      lane_addr[9 * j +: 9]  = {unit_count[5:0], map_entry[8 * j + 3 +: 3]};
      lane_field[3 * j +: 3] = map_entry[8 * j +: 3];
    end
  end

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write_beat;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bank  <= 1'b0;
      wr_addr  <= '0;
      wr_llr   <= '0;
      wr_field <= '0;
    end else begin
      wr_bank  <= fill_bank;
      wr_addr  <= lane_addr;
      wr_llr   <= lane_llr;
      wr_field <= lane_field;
    end
  end

  // -------------------------------------------------------------------------
  // Subframe open and close
  // -------------------------------------------------------------------------

  logic              opener_go;
  logic [6:0]        region;
  logic [6:0]        region_pos;
  logic [6:0]        units_closed;
  logic [7:0]        seq_next;
  logic [1:0][127:0] set_id_value;
  logic [1:0][7:0]   set_id_enable;
  logic [1:0][7:0]   set_seq;
  logic [1:0][6:0]   set_units;

  assign opener_go    = head_go & head.opener;
  assign region_pos   = head.opener ? snap_region : region;
  assign units_closed = (units_done < region_pos) ? units_done : region_pos;

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      region   <= '0;
      seq_next <= 8'd0;
    end else begin
      region   <= snap_region;
      seq_next <= seq_next + 8'd1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_set
    logic [127:0] id_value;
    logic [7:0]   id_enable;
    logic [7:0]   seq;

    always_ff @(posedge set_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        id_value  <= '0;
        id_enable <= '0;
        seq       <= '0;
      end else begin
        id_value  <= snap_id_value;
        id_enable <= snap_id_enable;
        seq       <= seq_next;
      end
    end

    assign set_id_value[b]  = id_value;
    assign set_id_enable[b] = id_enable;
    assign set_seq[b]       = seq;
  end

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_units <= '0;
    end else if (close) begin
      for (int b = 0; b < 2; b++) begin
        if (fill_bank == 1'(b)) begin
          set_units[b] <= units_closed;
        end
      end
    end
  end

  assign bank_id_value  = set_id_value;
  assign bank_id_enable = set_id_enable;
  assign bank_seq       = set_seq;
  assign bank_units     = set_units;

  // -------------------------------------------------------------------------
  // Bank ownership
  // -------------------------------------------------------------------------

  logic [1:0] bank_busy_next;
  logic       fill_bank_next;
  logic       closing;
  logic       closing_bank;
  logic       closed;
  logic       closed_bank;

  always_comb begin
    bank_busy_next = bank_busy & ~bank_release;
    for (int b = 0; b < 2; b++) begin
      if (close && fill_bank == 1'(b)) begin
        bank_busy_next[b] = 1'b1;
      end
    end
  end

  assign fill_bank_next = close ? ~fill_bank : fill_bank;

  // bank_full follows the close by two edges, after the last write
  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy    <= 2'b00;
      fill_bank    <= 1'b0;
      closing      <= 1'b0;
      closing_bank <= 1'b0;
      closed       <= 1'b0;
      closed_bank  <= 1'b0;
      bank_full    <= 2'b00;
    end else begin
      bank_busy    <= bank_busy_next;
      fill_bank    <= fill_bank_next;
      closing      <= close;
      closing_bank <= fill_bank;
      closed       <= closing;
      closed_bank  <= closing_bank;
      for (int b = 0; b < 2; b++) begin
        if (bank_release[b]) begin
          bank_full[b] <= 1'b0;
        end else if (closed && closed_bank == 1'(b)) begin
          bank_full[b] <= 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Ready and dropped beats
  // -------------------------------------------------------------------------

  // Ready promises room for the beat that may be accepted at this edge and
  // the one after it, so the skid buffer must be empty and the next beat
  // must have a bank to go to.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_ready <= 1'b0;
    end else begin
      sb_ready <= cfg_valid
                & (skid_count_next == 2'd0)
                & (port_open_next | ~bank_busy_next[fill_bank_next]);
    end
  end

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (drop && dropped != 16'hffff) begin
      dropped <= dropped + 16'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Clock gates
  // -------------------------------------------------------------------------

  logic       busy_enable;
  logic       held_enable;
  logic       write_enable;
  logic       open_enable;
  logic [1:0] set_enable;
  logic       snap_enable;

  // Every gate is also open while the domain is in reset. A simulation that
  // starts with the reset already low gives the asynchronous clear no edge,
  // so the registers behind a shut gate would keep their start values.
  assign busy_enable  = ~rst_n | in_beat | head_go | wr_en | closing | closed
                      | (bank_release != 2'b00);
  assign held_enable  = ~rst_n | (take & (held_beat | repeat_beat));
  assign write_enable = ~rst_n | write_beat;
  assign open_enable  = ~rst_n | opener_go;
  assign set_enable   = {2{~rst_n}} | ({2{opener_go}} & {fill_bank, ~fill_bank});
  assign snap_enable  = ~rst_n | (snap_stale & ~opener_waiting);

  ambd_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy_enable),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  ambd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  ambd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ambd_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_enable),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ambd_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (set_clk[b])
    );
  end

  ambd_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_enable),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  // busy gate, open for every change and shut while idle or waiting
  busy_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    (port_open_next != port_open) || (skid_count_next != skid_count)
    || (skid_head_next != skid_head) || (skid_tail_next != skid_tail)
    || take || close || (drop && dropped != 16'hffff) || (wr_en != write_beat)
    || (bank_busy_next != bank_busy) || (closing != close) || (closed != closing)
    || (closing_bank != fill_bank) || (closed_bank != closing_bank)
    || (closed && !bank_full[closed_bank]) || ((bank_release & bank_full) != 2'b00)
    |-> busy_enable);

  // The gates are open in reset. disable iff reads the reset's present
  // value, which is already high at the release edge while the enable is
  // sampled before it, so the shut checks start one cycle later.
  busy_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (!in_beat && skid_count == 2'd0 && !wr_en && !closing && !closed
    && bank_release == 2'b00)
    |-> !busy_enable);

  busy_gate_wait : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (!in_beat && skid_count != 2'd0 && skid_head.opener && bank_busy[fill_bank]
    && !wr_en && !closing && !closed && bank_release == 2'b00)
    |-> !busy_enable);

  // repeat store, beats 0 to 7 and 40 to 47 of a unit
  held_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    take && (beat_pos < 6'd8 || beat_pos >= 6'd40) |-> held_enable);

  held_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (!take || (beat_pos >= 6'd8 && beat_pos < 6'd40))
    |-> !held_enable);

  // bank write registers, beats 8 to 47
  write_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    take && beat_pos >= 6'd8 |-> write_enable);

  write_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (!take || beat_pos < 6'd8)
    |-> !write_enable);

  // subframe opening
  open_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    head_go && head.opener |-> open_enable && set_enable[fill_bank]);

  open_gate_idle : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && (!(head_go && head.opener))
    |-> !open_enable && set_enable == 2'b00);

  set_gate_other : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> !set_enable[~fill_bank]);

  // configuration snapshot
  snap_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    !opener_waiting && {cfg_id_enable, cfg_id_value, cfg_region}
                       != {snap_id_enable, snap_id_value, snap_region}
    |-> snap_enable);

  snap_gate_held : assert property (@(posedge clk) disable iff (!rst_n)
    opener_waiting |-> !snap_enable);

  snap_gate_once : assert property (@(posedge clk) disable iff (!rst_n)
    snap_enable && !cfg_load |=> !snap_enable);

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  skid_room : assert property (@(posedge clk)
    !(skid_push && skid_count == 2'd2));

  full_release : assert property (@(posedge clk)
    (bank_release & ~bank_full) == 2'b00);

endmodule
