// Coded-bit writer that scrambles encoder beats and packs them into the carriers' buffer halves.
module epd_mapper_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cb_valid,
  output logic         cb_ready,
  input  logic [1:0]   cb_carrier,
  input  logic [1:0]   cb_slot,
  input  logic [4:0]   cb_index,
  input  logic         cb_last,
  input  logic [63:0]  cb_data,

  input  logic [5:0]   slot_state,
  input  logic [20:0]  slot_t,
  input  logic [71:0]  slot_grants,

  output logic         wr_rec_req,
  output logic [1:0]   wr_rec_carrier,
  output logic [6:0]   wr_rec_addr,
  input  logic         wr_rec_gnt,
  input  logic [63:0]  wr_rec_data,

  output logic         wr_cb_req,
  output logic         wr_cb_we,
  output logic [1:0]   wr_cb_carrier,
  output logic [7:0]   wr_cb_addr,
  output logic [63:0]  wr_cb_wdata,
  input  logic         wr_cb_gnt,
  input  logic [63:0]  wr_cb_rdata,

  output logic [383:0] complete_all
);

  import epd_pkg::*;
  import epd_mapper_gold::*;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_OPEN = 2'd1;
  localparam logic [1:0] SLOT_CLOSED = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    RECORD_READ,
    RECORD_TAKE,
    SEED,
    WORD_READ,
    WORD_TAKE,
    WORD_WRITE
  } state_t;

  state_t       state;
  state_t       state_next;

  // link
  logic         ready_flop;
  logic         window;               // cb_ready of the previous cycle
  logic         valid_flop;
  logic         stall;                // beat held over from the previous cycle
  logic         accept;
  logic         edge_clk;
  logic [1:0]   held_carrier;
  logic [1:0]   held_slot;
  logic [4:0]   held_index;
  logic         held_last;
  logic [63:0]  held_data;
  logic         beat_present;
  logic         consume;

  // handle checks
  logic [1:0]   beat_slot_state;
  logic [5:0]   beat_count;
  logic [6:0]   beat_t;
  logic         beat_in_flight;
  logic         beat_blocked;
  logic         verdict_known;        // handle names a grant in flight
  logic         verdict_wait;         // its half is being mapped for another subframe
  logic         fresh;
  logic         decided;
  logic         drop;
  logic         open_grant;
  logic         scramble;
  logic         speculate;

  // grant context
  logic         first;
  logic [1:0]   grant_carrier;
  logic [1:0]   grant_slot;
  logic [4:0]   grant_index;
  logic         grant_half;
  logic [3:0]   grant_subframe;
  logic [8:0]   grant_nid;
  logic [5:0]   grant_tail;
  logic         grant_odd;
  logic [6:0]   word;

  // scrambler
  logic         gold_clk;
  logic         gold_enable;
  logic [63:0]  x1_window;
  logic [63:0]  x2_window;
  logic [63:0]  x1_next;
  logic [63:0]  x2_next;
  logic [30:0]  c_init;
  logic [63:0]  x2_first;
  logic [63:0]  x1_step;
  logic [63:0]  x2_step;

  // beat and word operations
  logic         beat_clk;
  logic         write_clk;
  logic         short_tail;
  logic         whole_word;
  logic [63:0]  tail_mask;
  logic [63:0]  grant_mask;           // bits of a short last beat, rotated like the data
  logic [63:0]  half_mask;
  logic         mask_clk;
  logic [63:0]  scrambled;
  logic [63:0]  rotated;
  logic [63:0]  beat_data;            // rotated by 32 bits for an odd start
  logic         beat_short;
  logic         beat_second;
  logic         beat_last;
  logic [6:0]   op_word;
  logic         op_high;
  logic [63:0]  op_mask;
  logic         write_enable;
  logic [63:0]  write_next;
  logic [63:0]  write_word;
  logic         op_done;
  logic         op_again;
  logic         beat_end;

  // complete flags
  logic         done;
  logic [5:0]   previous_state;

  // EDGE REGISTERS
  // The ready flop drops for one cycle after every cycle it was high, so a beat taken at the edge is
  // seen before the link opens again; a beat that must wait then keeps the link closed.
  assign cb_ready = ready_flop & !rst;
  assign accept = cb_valid & cb_ready;

  always_ff @(posedge clk) begin
    valid_flop <= cb_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_flop <= 1'b0;
      window <= 1'b0;
      stall <= 1'b0;
    end else begin
      ready_flop <= !cb_ready && !(beat_present && !consume);
      window <= cb_ready;
      stall <= beat_present && !consume;
    end
  end

  epd_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    held_carrier <= cb_carrier;
    held_slot <= cb_slot;
    held_index <= cb_index;
    held_last <= cb_last;
    held_data <= cb_data;
  end

  assign beat_present = fresh || stall;

  // HANDLE CHECKS
  // Only the subframe two after the one being mapped shares its half, and it waits for the MAPPED report.
  always_comb begin
    beat_slot_state = SLOT_FREE;
    beat_count = 6'd0;
    beat_t = 7'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (held_slot == 2'(s)) begin
        beat_slot_state = slot_state[2*s +: 2];
        beat_count = slot_grants[24*s + 6*held_carrier +: 6];
        beat_t = slot_t[7*s +: 7];
      end
    end
  end

  always_comb begin
    beat_blocked = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if ((held_slot != 2'(s)) && (slot_state[2*s +: 2] == SLOT_CLOSED) && (slot_t[7*s] == beat_t[0])) begin
        beat_blocked = 1'b1;
      end
    end
  end

  assign beat_in_flight = ((beat_slot_state == SLOT_OPEN) || (beat_slot_state == SLOT_CLOSED))
                       && ({1'b0, held_index} < beat_count);

  // The verdict is registered, so a beat goes by the checks of the cycle before. The beats of a grant
  // share one handle and a grant can neither vanish nor start to wait halfway, so only a first beat
  // waits a cycle for a verdict of its own.
  always_ff @(posedge clk) begin
    verdict_known <= beat_in_flight;
    verdict_wait <= beat_blocked;
  end

  assign fresh = valid_flop && window;
  assign decided = (state == IDLE) && beat_present && (!fresh || !first);
  assign drop = decided && !verdict_known;
  assign open_grant = decided && verdict_known && !verdict_wait && first;
  assign scramble = decided && verdict_known && !verdict_wait && !first;
  assign consume = drop || scramble;

  // The beat registers load whenever a beat could go ahead, which keeps the handle checks off the clock gates.
  assign speculate = (state == IDLE) && beat_present && !first;

  // CONTROL
  assign op_done = (state == WORD_WRITE) && wr_cb_gnt;
  assign op_again = grant_odd && !op_high && beat_second;
  assign beat_end = op_done && !op_again;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (open_grant) begin
          state_next = RECORD_READ;
        end else if (scramble) begin
          state_next = whole_word ? WORD_WRITE : WORD_READ;
        end
      end
      RECORD_READ: begin
        if (wr_rec_gnt) begin
          state_next = RECORD_TAKE;
        end
      end
      RECORD_TAKE: begin
        state_next = SEED;
      end
      SEED: begin
        state_next = IDLE;
      end
      WORD_READ: begin
        if (wr_cb_gnt) begin
          state_next = WORD_TAKE;
        end
      end
      WORD_TAKE: begin
        state_next = WORD_WRITE;
      end
      WORD_WRITE: begin
        if (op_done) begin
          state_next = op_again ? WORD_READ : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // A grant's last beat is flagged after its final word write; beats that are dropped still end a grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      first <= 1'b1;
      done <= 1'b0;
    end else begin
      state <= state_next;
      done <= beat_end && beat_last;
      if (drop && held_last) begin
        first <= 1'b1;
      end else if (scramble && held_last) begin
        first <= 1'b1;
      end else if (state == SEED) begin
        first <= 1'b0;
      end
    end
  end

  // GRANT CONTEXT
  always_ff @(posedge clk) begin
    if (open_grant) begin
      grant_carrier <= held_carrier;
      grant_slot <= held_slot;
      grant_index <= held_index;
      grant_half <= beat_t[0];
      grant_subframe <= 4'(beat_t % 7'd10);
    end
  end

  // record word
  always_ff @(posedge clk) begin
    if (state == RECORD_TAKE) begin
      grant_odd <= wr_rec_data[REC_START];
      grant_tail <= wr_rec_data[REC_TAIL +: 6];
      grant_nid <= wr_rec_data[REC_NID +: 9];
    end
  end

  always_ff @(posedge clk) begin
    if (state == RECORD_TAKE) begin
      word <= wr_rec_data[REC_START + 1 +: 7];
    end else if (scramble) begin
      word <= word + 7'd1;
    end
  end

  // tail mask
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      tail_mask[i] = 6'(i) < grant_tail;
    end
  end

  epd_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (state == SEED),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    grant_mask <= grant_odd ? {tail_mask[31:0], tail_mask[63:32]} : tail_mask;
  end

  assign wr_rec_req = (state == RECORD_READ) && !rst;
  assign wr_rec_carrier = grant_carrier;
  assign wr_rec_addr = {grant_slot, grant_index};

  // GOLD SEQUENCE
  // Each window holds x(n + 1600) to x(n + 1663) of the beat, so c of the beat is the XOR of the two.
  assign c_init = {18'd0, grant_subframe, grant_nid};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      x2_first[i] = ^(c_init & GOLD_X2_START[i]);
      x1_step[i] = ^(x1_window & GOLD_X1_STEP[i]);
      x2_step[i] = ^(x2_window & GOLD_X2_STEP[i]);
    end
  end

  // The windows move on once the beat's last word is written, ready for the next beat.
  assign gold_enable = (state == SEED) || beat_end;
  assign x1_next = (state == SEED) ? GOLD_X1_START : x1_step;
  assign x2_next = (state == SEED) ? x2_first : x2_step;

  epd_clock_gate u_gold_gate (
    .clk       (clk),
    .enable    (gold_enable),
    .scan_en   (scan_en),
    .gated_clk (gold_clk)
  );

  always_ff @(posedge gold_clk) begin
    x1_window <= x1_next;
    x2_window <= x2_next;
  end

  // BEAT
  // An odd start puts beat bits 0..31 in the high half of the word and bits 32..63 in the low half of the next.
  assign short_tail = held_last && (grant_tail != 6'd0);
  assign whole_word = !grant_odd && !short_tail;
  assign scrambled = held_data ^ x1_window ^ x2_window;

  epd_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (speculate),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  assign rotated = grant_odd ? {scrambled[31:0], scrambled[63:32]} : scrambled;

  always_ff @(posedge beat_clk) begin
    beat_data <= rotated;
  end

  always_ff @(posedge clk) begin
    if (scramble) begin
      beat_second <= grant_odd && !(short_tail && (grant_tail <= 6'd32));
      beat_short <= short_tail;
      beat_last <= held_last;
    end
  end

  // WORD OPERATIONS
  // A word that the beat fills whole is written at once; any other is read, merged and written back.
  always_ff @(posedge clk) begin
    if (scramble) begin
      op_word <= word;
      op_high <= 1'b0;
    end else if (op_done && op_again) begin
      op_word <= op_word + 7'd1;
      op_high <= 1'b1;
    end
  end

  // bits of the beat that go into the word
  always_comb begin
    if (!grant_odd) begin
      half_mask = '1;
    end else if (op_high) begin
      half_mask = {32'h0, 32'hffff_ffff};
    end else begin
      half_mask = {32'hffff_ffff, 32'h0};
    end
  end

  assign op_mask = (beat_short ? grant_mask : '1) & half_mask;

  // The macro takes its write data straight from a register, so the merge sits on the read path.
  assign write_enable = speculate || (state == WORD_TAKE);
  assign write_next = (state == IDLE) ? rotated : (wr_cb_rdata & ~op_mask) | (beat_data & op_mask);

  epd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= write_next;
  end

  assign wr_cb_req = ((state == WORD_READ) || (state == WORD_WRITE)) && !rst;
  assign wr_cb_we = state == WORD_WRITE;
  assign wr_cb_carrier = grant_carrier;
  assign wr_cb_addr = {grant_half, op_word};
  assign wr_cb_wdata = write_word;

  // COMPLETE FLAGS
  // A slot's flags clear when it opens; the flag of a grant is set in the cycle after its last write.
  always_ff @(posedge clk) begin
    if (rst) begin
      previous_state <= {SLOT_FREE, SLOT_FREE, SLOT_FREE};
    end else begin
      previous_state <= slot_state;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_flags
    logic         opened;
    logic         finished;
    logic         flags_clk;
    logic [127:0] flags;

    assign opened = (previous_state[2*s +: 2] == SLOT_FREE) && (slot_state[2*s +: 2] == SLOT_OPEN);
    assign finished = done && (grant_slot == 2'(s));

    epd_clock_gate u_flags_gate (
      .clk       (clk),
      .enable    (rst || opened || finished),
      .scan_en   (scan_en),
      .gated_clk (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      if (rst || opened) begin
        flags <= '0;
      end else if (finished) begin
        flags[{grant_carrier, grant_index}] <= 1'b1;
      end
    end

    assign complete_all[128*s +: 128] = flags;
  end

endmodule
