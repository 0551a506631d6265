// Subframe slots of the allocator: open and close decisions, exported slot state and bank use.
module epd_alloc_subframe
  import epd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_in_force,

  // ITEM IN THE INPUT REGISTER
  input  logic        in_valid,
  input  logic        in_close,
  input  logic [2:0]  in_frame,
  input  logic [3:0]  in_subframe,
  output logic        in_stall,
  output logic        decide_served,
  output logic        decide_opens,
  output logic        decide_closes,
  output logic [1:0]  decide_slot,
  output logic        decide_bank,
  output logic [6:0]  decide_t,

  // ITEM AT THE END OF THE PIPELINE
  input  logic        end_valid,
  input  logic        end_opens,
  input  logic        end_closes,
  input  logic [1:0]  end_slot,
  input  logic [2:0]  end_frame,
  input  logic [3:0]  end_subframe,

  // MAPPER
  input  logic        mapped,         // MAPPED response taken on gnt_*, the slot is free
  output logic        map_start,
  output logic [1:0]  map_slot,
  output logic [2:0]  mapped_frame,
  output logic [3:0]  mapped_subframe,

  // EXPORTED STATE
  output logic [5:0]  slot_state,
  output logic [20:0] slot_t,
  output logic [2:0]  slot_bank,
  output logic [1:0]  bank_busy,
  output logic        sf_open,
  output logic [6:0]  sf_open_t
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_OPEN = 2'd1;
  localparam logic [1:0] SLOT_CLOSED = 2'd2;

  // DECIDED STATE
  // Taken at the first stage, so the next item sees every decision before it. Subframes are
  // compared by frame and subframe number, which keeps the sum for t out of the decision.
  logic [1:0] decided_state [SLOTS];
  logic [6:0] decided_name [SLOTS];    // frame and subframe
  logic [6:0] decided_t [SLOTS];
  logic       decided_bank [SLOTS];
  logic       newest_valid;
  logic [6:0] newest_name;
  logic [6:0] next_name;

  // SUBFRAME OF THE ITEM
  logic [6:0] item_name;
  logic [6:0] item_t;
  logic       subframe_legal;

  assign item_name = {in_frame, in_subframe};
  assign item_t = 7'({in_frame, 3'b000}) + 7'({in_frame, 1'b0}) + 7'(in_subframe);
  assign subframe_legal = in_subframe < 4'd10;

  // SLOT SUMMARY
  logic [SLOTS-1:0] is_open;
  logic [SLOTS-1:0] is_free;
  logic [SLOTS-1:0] is_closed;
  logic [SLOTS-1:0] is_match;
  logic             any_match;
  logic [1:0]       match_slot;
  logic [1:0]       free_slot;
  logic             none_open;
  logic             one_open;
  logic             two_open;
  logic             any_closed;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      is_open[s] = decided_state[s] == SLOT_OPEN;
      is_free[s] = decided_state[s] == SLOT_FREE;
      is_closed[s] = decided_state[s] == SLOT_CLOSED;
      is_match[s] = is_open[s] && (decided_name[s] == item_name);
    end
  end

  assign any_match = |is_match;
  assign match_slot = is_match[0] ? 2'd0 : (is_match[1] ? 2'd1 : 2'd2);
  assign free_slot = is_free[0] ? 2'd0 : (is_free[1] ? 2'd1 : 2'd2);
  assign none_open = is_open == 3'b000;
  assign one_open = (is_open == 3'b001) || (is_open == 3'b010) || (is_open == 3'b100);
  assign two_open = !none_open && !one_open;
  assign any_closed = |is_closed;

  // NEXT SUBFRAME
  logic is_next;

  assign is_next = !newest_valid || (item_name == next_name);

  // DECISION
  // Two open subframes are always the newest one and the one before it, so the oldest open one is
  // the only open one, or else the one that is not the newest.
  logic request_serves;
  logic request_opens;
  logic close_oldest;
  logic close_next;
  logic take;

  assign request_serves = subframe_legal && (any_match || (is_next && !two_open));
  assign request_opens = subframe_legal && !any_match && is_next && !two_open;
  assign close_oldest = subframe_legal && any_match && (one_open || (item_name != newest_name));
  assign close_next = subframe_legal && none_open && is_next;

  assign decide_served = !in_close && request_serves;
  assign decide_opens = in_close ? close_next : request_opens;
  assign decide_closes = in_close && (close_oldest || close_next);
  assign decide_slot = any_match ? match_slot : free_slot;
  assign decide_bank = any_match ? decided_bank[match_slot] : cfg_in_force;
  assign decide_t = item_t;
  assign in_stall = in_valid && decide_closes && any_closed;
  assign take = in_valid && !in_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        decided_state[s] <= SLOT_FREE;
      end
      newest_valid <= 1'b0;
      sf_open <= 1'b0;
    end else begin
      if (mapped) begin
        decided_state[map_slot] <= SLOT_FREE;
      end
      if (take && decide_opens) begin
        decided_state[decide_slot] <= in_close ? SLOT_CLOSED : SLOT_OPEN;
        newest_valid <= 1'b1;
      end else if (take && decide_closes) begin
        decided_state[decide_slot] <= SLOT_CLOSED;
      end
      sf_open <= take && decide_opens;
    end
  end

  always_ff @(posedge clk) begin
    if (take && decide_opens) begin
      decided_name[decide_slot] <= item_name;
      decided_t[decide_slot] <= item_t;
      decided_bank[decide_slot] <= cfg_in_force;
      newest_name <= item_name;
      if (in_subframe == 4'd9) begin
        next_name <= {in_frame + 3'd1, 4'd0};
      end else begin
        next_name <= {in_frame, in_subframe + 4'd1};
      end
      sf_open_t <= item_t;
    end
  end

  // EXPORTED STATE
  // Opens and closes reach the mapper in pipeline order, when the item leaves the last stage.
  logic [1:0] exported_state [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        exported_state[s] <= SLOT_FREE;
      end
      map_start <= 1'b0;
    end else begin
      if (mapped) begin
        exported_state[map_slot] <= SLOT_FREE;
      end
      if (end_valid && end_opens) begin
        exported_state[end_slot] <= end_closes ? SLOT_CLOSED : SLOT_OPEN;
      end else if (end_valid && end_closes) begin
        exported_state[end_slot] <= SLOT_CLOSED;
      end
      map_start <= end_valid && end_closes;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid && end_closes) begin
      map_slot <= end_slot;
      mapped_frame <= end_frame;
      mapped_subframe <= end_subframe;
    end
  end

  // A slot keeps its subframe and bank from its open until it is free again, so the decided
  // values serve the mapper as well.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[2*s +: 2] = exported_state[s];
      slot_t[7*s +: 7] = decided_t[s];
      slot_bank[s] = decided_bank[s];
    end
  end

  // BANK USE
  always_comb begin
    bank_busy = 2'b00;
    for (int s = 0; s < SLOTS; s++) begin
      if (!is_free[s]) begin
        bank_busy[decided_bank[s]] = 1'b1;
      end
    end
  end

endmodule
