// ---------------------------------------------------------------------------
// ambd_sched.sv    Candidate walk, slot timing and result posting
// ---------------------------------------------------------------------------

module ambd_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   bank_full,
  input  logic [13:0]  bank_units,
  input  logic [15:0]  bank_seq,
  input  logic [255:0] bank_id_value,
  input  logic [15:0]  bank_id_enable,
  output logic [1:0]   bank_release,
  output logic         fifo_wr_en,
  output logic [63:0]  fifo_wr_data,
  input  logic [8:0]   fifo_free,
  output logic         read_request,
  output logic         read_bank,
  output logic [5:0]   read_unit,
  output logic [2:0]   read_row,
  output logic         read_second,
  output logic         advance,
  output logic         row_load,
  output logic         pass_start,
  output logic         combine,
  input  logic         double_step,
  output logic         acs_clear,
  output logic         acs_run,
  output logic         acs_commit,
  output logic         survivor_write,
  output logic         best_start,
  output logic [127:0] id_value,
  output logic [7:0]   id_enable,
  output logic [7:0]   record_seq,
  output logic [5:0]   record_unit,
  output logic         record_size2,
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic [63:0]  result_record
);

  // ---------------------------------------------------------------------------
  // Slot phases
  // ---------------------------------------------------------------------------

  // The slot count is 0 one phase after the launch, five phases before the
  // first row leaves the prefetch buffer. A row is read and loaded every
  // seven phases, 16 times a candidate.
  localparam int         ROW_PHASES           = 7;
  localparam int         ROW_LOADS            = 16;
  localparam int         FIRST_READ_POSITION  = 0;
  localparam int         SECOND_READ_POSITION = 1;
  localparam int         LOAD_POSITION        = 5;
  localparam logic [6:0] CLEAR_COUNT          = 7'd8;
  localparam logic [6:0] FIRST_STEP           = 7'd9;
  localparam logic [6:0] SECOND_PASS          = 7'd65;
  localparam logic [6:0] RELEASE_COUNT        = 7'd108;
  localparam logic [6:0] LAST_STEP            = 7'd120;
  localparam logic [6:0] LAST_COUNT           = 7'd126;

  logic       walk_active;
  logic       walk_bank;
  logic [5:0] walk_unit;
  logic       walk_size2;
  logic       front_active;
  logic       half;
  logic [6:0] count;
  logic [2:0] position;
  logic [4:0] row_index;
  logic       candidate_bank;
  logic [5:0] candidate_unit;
  logic       candidate_size2;
  logic       candidate_last;
  logic [2:0] pending;
  logic [7:0] hits;
  logic       end_due;
  logic       tag_last;
  logic [6:0] tag_units;

  logic       tick;
  logic       phase_end;
  logic [6:0] head_units;
  logic       head_full;
  logic       room;
  logic       launch;
  logic       empty_post;
  logic [5:0] launch_unit;
  logic       launch_size2;
  logic [5:0] next_unit;
  logic       next_size2;
  logic       launch_last;
  logic       snapshot;
  logic       hit_write;
  logic [2:0] reserve;
  logic [2:0] settle;
  logic [6:0] candidates;
  logic [63:0] end_record;
  logic [63:0] empty_record;
  logic        launch_enable;
  logic        slot_enable;
  logic        snapshot_enable;
  logic        record_enable;
  logic        launch_clk;
  logic        slot_clk;
  logic        snapshot_clk;
  logic        record_clk;

  // ---------------------------------------------------------------------------
  // Launch
  // ---------------------------------------------------------------------------

  assign head_units = bank_units[7 * walk_bank +: 7];
  assign head_full  = bank_full[walk_bank];

  // room for the new hit and its subframe's end record
  assign room = {1'b0, fifo_free} >= {7'b0, pending} + 10'd2;

  assign launch = !front_active && room && (walk_active || (head_full && head_units != 7'd0));

  // A subframe without units posts its end record only once every earlier
  // record is out, which keeps the records in order.
  assign empty_post = !walk_active && head_full && head_units == 7'd0 && pending == 3'd0 && fifo_free != 9'd0;

  assign launch_unit  = walk_active ? walk_unit : 6'd0;
  assign launch_size2 = walk_active ? walk_size2 : 1'b0;

  // size 1 at every unit, then size 2 at even units with a partner
  always_comb begin
    next_unit   = launch_unit;
    next_size2  = launch_size2;
    launch_last = 1'b0;
    if (!launch_size2) begin
      if ({1'b0, launch_unit} + 7'd1 < head_units) begin
        next_unit = launch_unit + 6'd1;
      end else if (head_units >= 7'd2) begin
        next_unit  = 6'd0;
        next_size2 = 1'b1;
      end else begin
        launch_last = 1'b1;
      end
    end else begin
      if ({1'b0, launch_unit} + 7'd3 < head_units) begin
        next_unit = launch_unit + 6'd2;
      end else begin
        launch_last = 1'b1;
      end
    end
  end

  assign launch_enable = launch;

  ambd_clock_gate u_gate_launch (
    .clk         (clk),
    .enable      (launch_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active     <= 1'b0;
      walk_unit       <= '0;
      walk_size2      <= 1'b0;
      candidate_bank  <= 1'b0;
      candidate_unit  <= '0;
      candidate_size2 <= 1'b0;
      candidate_last  <= 1'b0;
    end else begin
      walk_active     <= !launch_last;
      walk_unit       <= next_unit;
      walk_size2      <= next_size2;
      candidate_bank  <= walk_bank;
      candidate_unit  <= launch_unit;
      candidate_size2 <= launch_size2;
      candidate_last  <= launch_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_bank <= 1'b0;
    end else if ((launch && launch_last) || empty_post) begin
      walk_bank <= !walk_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot counter
  // ---------------------------------------------------------------------------

  // with 16 butterflies every phase takes two cycles
  assign tick      = double_step ? half : 1'b1;
  assign phase_end = front_active && tick;

  // stopped while the scheduler waits for a bank or for FIFO room
  assign slot_enable = launch || front_active;

  ambd_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (slot_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      half         <= 1'b0;
      count        <= '0;
      position     <= '0;
      row_index    <= '0;
    end else if (launch) begin
      front_active <= 1'b1;
      half         <= 1'b0;
      count        <= '0;
      position     <= '0;
      row_index    <= '0;
    end else begin
      half <= double_step && !half;
      if (tick) begin
        count <= count + 7'd1;
        if (position == 3'(ROW_PHASES - 1)) begin
          position  <= '0;
          row_index <= row_index + 5'd1;
        end else begin
          position <= position + 3'd1;
        end
        if (count == LAST_COUNT) begin
          front_active <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Front-end strobes
  // ---------------------------------------------------------------------------

  // reads of unit k, then unit k+1 at size 2
  assign read_request = phase_end && row_index < 5'(ROW_LOADS)
                        && (position == 3'(FIRST_READ_POSITION) || (position == 3'(SECOND_READ_POSITION) && candidate_size2));
  assign read_second  = position == 3'(SECOND_READ_POSITION);
  assign read_bank    = candidate_bank;
  assign read_unit    = read_second ? {candidate_unit[5:1], 1'b1} : candidate_unit;
  assign read_row     = row_index[2:0];

  assign advance    = phase_end;
  assign row_load   = row_index < 5'(ROW_LOADS) && position == 3'(LOAD_POSITION);
  assign pass_start = row_index[2:0] == 3'd0;
  assign combine    = candidate_size2;

  assign acs_clear      = phase_end && count == CLEAR_COUNT;
  assign acs_run        = front_active && count >= FIRST_STEP && count <= LAST_STEP;
  assign acs_commit     = tick;
  assign survivor_write = phase_end && count >= SECOND_PASS && count <= LAST_STEP;

  assign snapshot = phase_end && count == RELEASE_COUNT;

  // best-4 starts in the first cycle after the last step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_start <= 1'b0;
    end else begin
      best_start <= phase_end && count == LAST_STEP;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank release and snapshot
  // ---------------------------------------------------------------------------

  // The IDs and subframe fields are copied after the last read, because the
  // back end still needs them once the bank has gone back to ingest.
  assign snapshot_enable = snapshot;

  ambd_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      id_value     <= '0;
      id_enable    <= '0;
      record_seq   <= '0;
      record_unit  <= '0;
      record_size2 <= 1'b0;
      tag_last     <= 1'b0;
      tag_units    <= '0;
    end else begin
      id_value     <= bank_id_value[128 * candidate_bank +: 128];
      id_enable    <= bank_id_enable[8 * candidate_bank +: 8];
      record_seq   <= bank_seq[8 * candidate_bank +: 8];
      record_unit  <= candidate_unit;
      record_size2 <= candidate_size2;
      tag_last     <= candidate_last;
      tag_units    <= bank_units[7 * candidate_bank +: 7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_release <= '0;
    end else begin
      bank_release <= '0;
      for (int b = 0; b < 2; b++) begin
        if (snapshot && candidate_last && candidate_bank == 1'(b)) begin
          bank_release[b] <= 1'b1;
        end
        if (empty_post && walk_bank == 1'(b)) begin
          bank_release[b] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result records
  // ---------------------------------------------------------------------------

  assign hit_write  = result_valid && result_hit;
  assign candidates = tag_units + {1'b0, tag_units[6:1]};

  assign end_record   = {2'b10, record_seq, tag_units, candidates, hits, 32'h0};
  assign empty_record = {2'b10, bank_seq[8 * walk_bank +: 8], 7'd0, 7'd0, 8'd0, 32'h0};

  assign record_enable = hit_write || end_due || empty_post;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en <= 1'b0;
      end_due    <= 1'b0;
    end else begin
      fifo_wr_en <= record_enable;
      end_due    <= result_valid && tag_last;
    end
  end

  ambd_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_data <= '0;
      hits         <= '0;
    end else if (hit_write) begin
      fifo_wr_data <= result_record;
      hits         <= hits + 8'd1;
    end else if (end_due) begin
      fifo_wr_data <= end_record;
      hits         <= '0;
    end else begin
      fifo_wr_data <= empty_record;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO room
  // ---------------------------------------------------------------------------

  // Records reserved and not yet seen in fifo_free. A reservation ends at
  // the edge that writes it, which is the edge that lowers fifo_free.
  always_comb begin
    reserve = 3'd0;
    if (launch) begin
      reserve = launch_last ? 3'd2 : 3'd1;
    end else if (empty_post) begin
      reserve = 3'd1;
    end
    settle = {2'b00, fifo_wr_en} + {2'b00, result_valid && !result_hit};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + reserve - settle;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate checks
  // ---------------------------------------------------------------------------

  launch_open : assert property (@(posedge clk) disable iff (!rst_n)
    launch |-> launch_enable);
  launch_closed : assert property (@(posedge clk) disable iff (!rst_n)
    !launch |-> !launch_enable);
  launch_held : assert property (@(posedge clk) disable iff (!rst_n)
    !launch_enable |=> $stable({walk_active, walk_unit, walk_size2, candidate_bank, candidate_unit, candidate_size2, candidate_last}));

  slot_open : assert property (@(posedge clk) disable iff (!rst_n)
    (launch || front_active) |-> slot_enable);
  slot_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (!launch && !front_active) |-> !slot_enable);
  slot_held : assert property (@(posedge clk) disable iff (!rst_n)
    !slot_enable |=> $stable({front_active, half, count, position, row_index}));

  snapshot_open : assert property (@(posedge clk) disable iff (!rst_n)
    (front_active && tick && count == RELEASE_COUNT) |-> snapshot_enable);
  snapshot_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (!front_active || count != RELEASE_COUNT) |-> !snapshot_enable);
  snapshot_held : assert property (@(posedge clk) disable iff (!rst_n)
    !snapshot_enable |=> $stable({id_value, id_enable, record_seq, record_unit, record_size2, tag_last, tag_units}));

  record_open : assert property (@(posedge clk) disable iff (!rst_n)
    (hit_write || end_due || empty_post) |-> record_enable);
  record_closed : assert property (@(posedge clk) disable iff (!rst_n)
    (!hit_write && !end_due && !empty_post) |-> !record_enable);
  record_held : assert property (@(posedge clk) disable iff (!rst_n)
    !record_enable |=> $stable({fifo_wr_data, hits}));

endmodule
