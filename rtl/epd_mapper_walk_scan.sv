// Record scan of the mapper walk, which turns the grants of each PRB pair into owners with beam slots.
module epd_mapper_walk_scan #(
  parameter int NUM_BEAM_SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         begin_map,
  input  logic [1:0]   slot,
  input  logic         bank,
  input  logic [23:0]  grants,
  input  logic [511:0] cfg_bank0,
  input  logic [511:0] cfg_bank1,
  output logic         record_request,
  output logic [1:0]   record_carrier,
  output logic [6:0]   record_address,
  input  logic         record_grant,
  input  logic [63:0]  record_data,
  input  logic         owner_full,
  output logic         owner_write,
  output logic         owner_end,
  output logic [1:0]   owner_carrier,
  output logic [4:0]   owner_grant,
  output logic [7:0]   owner_start,
  output logic [10:0]  owner_subcarrier,
  output logic [3:0]   owner_classes,
  output logic [3:0]   owner_groups,
  output logic [1:0]   owner_weight,
  output logic [11:0]  owner_before,
  output logic [1:0]   owner_emit,
  output logic [1:0]   owner_load,
  output logic [7:0]   owner_beam107,
  output logic [7:0]   owner_beam109,
  output logic [2:0]   owner_slot107,
  output logic [2:0]   owner_slot109
);

  import epd_pkg::*;

  localparam int LIST = 8;
  localparam int REPLAY = 16;

  function automatic logic [4:0] popcount(input logic [23:0] bits);
    logic [1:0] pairs [12];
    logic [2:0] quads [6];
    logic [3:0] octets [3];
    for (int i = 0; i < 12; i++) begin
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 6; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 3; i++) begin
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    end
    popcount = {1'b0, octets[0]} + {1'b0, octets[1]} + {1'b0, octets[2]};
  endfunction

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CARRIER,
    STATE_SCAN,
    STATE_CLOSE
  } state_t;

  state_t      state;
  logic [1:0]  carrier;
  logic [2:0]  carrier_next;
  logic [4:0]  pair;
  logic [23:0] pending_pairs;
  logic [5:0]  grant_next;
  logic        request;
  logic        inflight;
  logic [4:0]  inflight_grant;
  logic [4:0]  inflight_position;
  logic        deferred;
  logic        from_list;
  logic [4:0]  replay_count;
  logic [4:0]  defer_count;
  logic [4:0]  replay_grant [REPLAY];
  logic [3:0]  list_count;
  logic [3:0]  pass_base;
  logic [7:0]  list_beam [LIST];
  logic [10:0] subcarrier;

  // capture stage
  logic        capture_valid;
  logic [4:0]  capture_grant;
  logic [4:0]  capture_position;
  logic [23:0] capture_bitmap;
  logic [4:0]  capture_ecce;
  logic [2:0]  capture_level;
  logic        capture_distributed;
  logic [7:0]  capture_beam;
  logic [7:0]  capture_start;

  // descriptor stage
  logic        shape_valid;
  logic [4:0]  shape_grant;
  logic [4:0]  shape_position;
  logic [7:0]  shape_start;
  logic        shape_touch;
  logic        shape_distributed;
  logic [3:0]  shape_classes;
  logic [3:0]  shape_groups;
  logic [1:0]  shape_weight;
  logic [11:0] shape_before;
  logic [7:0]  shape_beam107;
  logic [7:0]  shape_beam109;

  logic [5:0]  grant_count;
  logic [5:0]  pass_count;
  logic [4:0]  read_grant;
  logic        granted;
  logic        replay;
  logic        pass_done;

  // The first pass of a pair reads every grant record of the carrier. A later pass reads only the grants that the
  // pass before it deferred, from the replay list.
  assign grant_count = grants[6 * carrier +: 6];
  assign pass_count = from_list ? {1'b0, replay_count} : grant_count;
  assign read_grant = from_list ? replay_grant[grant_next[3:0]] : grant_next[4:0];
  assign granted = request && record_grant;
  assign record_request = request;
  assign record_carrier = carrier;
  assign record_address = {slot, read_grant};

  // CARRIER FIELDS
  logic [CFG_CARRIER_BITS-1:0] cfg;
  logic [6:0]                  base_prb;
  logic [31:0]                 set_beams;

  assign cfg = carrier_cfg(bank ? cfg_bank1 : cfg_bank0, carrier);
  assign base_prb = cfg[CFG_BASE_PRB +: 7];
  assign set_beams = cfg[CFG_DBEAM +: 32];

  // OWNER DESCRIPTOR
  // Set index i of the pair, the EREG classes (EREG mod 4) the grant holds, the EREG groups (EREG / 4) it owns in
  // this pair, its weight log2(W) and the count of its pairs ahead of this one per group.
  logic [23:0] below_mask;
  logic [23:0] through_mask;
  logic [23:0] above_mask;
  logic [4:0]  rank;
  logic [4:0]  set_size;
  logic [1:0]  set_log;
  logic [2:0]  set_mask;
  logic        in_set;
  logic [4:0]  level;
  logic [5:0]  last_ecce;
  logic [3:0]  first_index;
  logic [3:0]  last_index;
  logic [4:0]  rank_through;
  logic [1:0]  class_first;
  logic [2:0]  offset;
  logic [2:0]  step;
  logic [2:0]  span;
  logic [2:0]  group_start;
  logic [3:0]  group_owned;
  logic [2:0]  group_count [4];
  logic        next_touch;
  logic        next_distributed;
  logic [3:0]  next_classes;
  logic [3:0]  next_groups;
  logic [1:0]  next_weight;
  logic [11:0] next_before;
  logic [7:0]  next_beam107;
  logic [7:0]  next_beam109;
  logic [23:0] next_candidates;

  always_comb begin
    below_mask = (24'd1 << pair) - 24'd1;
    through_mask = {below_mask[22:0], 1'b1};
    above_mask = ~through_mask;
    rank = popcount(capture_bitmap & below_mask);
    set_size = popcount(capture_bitmap);
    in_set = |(capture_bitmap & through_mask & ~below_mask);
    rank_through = rank + {4'd0, in_set};
    if (set_size[3]) begin
      set_log = 2'd3;
    end else if (set_size[2]) begin
      set_log = 2'd2;
    end else begin
      set_log = 2'd1;
    end
    set_mask = set_size[2:0] - 3'd1;
    level = 5'd1 << capture_level;
    last_ecce = {1'b0, capture_ecce} + {1'b0, level} - 6'd1;
    first_index = {1'b0, capture_ecce[4:2]};
    last_index = last_ecce[5:2];

    // localized
    next_distributed = capture_distributed;
    next_beam107 = capture_beam;
    next_beam109 = capture_beam;
    next_touch = in_set && ({1'b0, first_index} <= rank) && (rank <= {1'b0, last_index});
    next_groups = 4'hF;
    if (capture_level == 3'd0) begin
      next_classes = 4'd1 << capture_ecce[1:0];
    end else if (capture_level == 3'd1) begin
      next_classes = 4'd3 << capture_ecce[1:0];
    end else begin
      next_classes = 4'hF;
    end
    next_weight = (capture_level >= 3'd3) ? 2'(capture_level - 3'd2) : 2'd0;
    next_before = {4{3'(rank[2:0] - first_index[2:0])}};
    next_candidates = ({1'b0, last_index} >= rank_through) ? (capture_bitmap & above_mask) : 24'd0;

    // distributed
    class_first = 2'(capture_ecce >> set_log);
    offset = capture_ecce[2:0] & set_mask;
    step = set_size[3] ? 3'd2 : 3'd1;
    span = 3'(capture_level) - {1'b0, set_log};
    for (int j = 0; j < 4; j++) begin
      group_start = (offset + 3'(j) * step) & set_mask;
      group_owned[j] = {2'd0, (rank[2:0] - group_start) & set_mask} < level;
      group_count[j] = 3'd0;
      for (int n = 0; n < 4; n++) begin
        if ((n < level) && (((group_start + 3'(n)) & set_mask) < rank[2:0])) begin
          group_count[j] = group_count[j] + 3'd1;
        end
      end
    end
    if (capture_distributed) begin
      next_beam107 = set_beams[16 * capture_beam[0] +: 8];
      next_beam109 = set_beams[16 * capture_beam[0] + 8 +: 8];
      next_candidates = capture_bitmap & above_mask;
      if (capture_level >= {1'b0, set_log}) begin
        next_classes = 4'((5'd1 << (5'd1 << span)) - 5'd1) << class_first;
        next_groups = 4'hF;
        next_weight = set_log;
        next_before = {4{rank[2:0]}};
        next_touch = in_set;
      end else begin
        next_classes = 4'd1 << class_first;
        for (int j = 0; j < 4; j++) begin
          next_groups[j] = group_owned[j];
        end
        next_weight = capture_level[1:0];
        next_before = {group_count[3], group_count[2], group_count[1], group_count[0]};
        next_touch = in_set && (next_groups != 4'd0);
      end
    end
  end

  // BEAM SLOTS OF THE PASS
  // The pair's distinct beams are listed in order of first use, and a pass takes the entries from pass_base on, one
  // slot each. An owner half whose beam was listed by an earlier pass went out then and is skipped, so every beam of
  // a pair is loaded once.
  logic [LIST-1:0] hit107;
  logic [LIST-1:0] hit109;
  logic [LIST-1:0] current;
  logic            hit107_current;
  logic            hit107_old;
  logic            hit109_current;
  logic            hit109_old;
  logic [3:0]      index107;
  logic [3:0]      index109;
  logic [3:0]      used;
  logic            room107;
  logic            room109;
  logic            allocate107;
  logic            allocate109;
  logic            take107;
  logic            take109;
  logic            defer107;
  logic            defer109;
  logic            shared_beam;
  logic [2:0]      slot107;
  logic [2:0]      slot109;
  logic [1:0]      emit;
  logic            push;

  always_comb begin
    index107 = 4'd0;
    index109 = 4'd0;
    for (int k = 0; k < LIST; k++) begin
      current[k] = 4'(k) >= pass_base;
      hit107[k] = (4'(k) < list_count) && (list_beam[k] == shape_beam107);
      hit109[k] = (4'(k) < list_count) && (list_beam[k] == shape_beam109);
      if (hit107[k]) begin
        index107 = 4'(k);
      end
      if (hit109[k]) begin
        index109 = 4'(k);
      end
    end
    hit107_current = |(hit107 & current);
    hit107_old = |(hit107 & ~current);
    hit109_current = |(hit109 & current);
    hit109_old = |(hit109 & ~current);
    used = list_count - pass_base;
    room107 = (used < 4'(NUM_BEAM_SLOTS)) && (list_count < 4'(LIST));
    allocate107 = !hit107_current && !hit107_old && room107;
    take107 = hit107_current || allocate107;
    defer107 = !hit107_current && !hit107_old && !room107;
    slot107 = hit107_current ? 3'(index107 - pass_base) : 3'(used);
    shared_beam = !shape_distributed || (shape_beam109 == shape_beam107);
    room109 = ((used + {3'd0, allocate107}) < 4'(NUM_BEAM_SLOTS)) && ((list_count + {3'd0, allocate107}) < 4'(LIST));
    allocate109 = !shared_beam && !hit109_current && !hit109_old && room109;
    take109 = shared_beam ? take107 : (hit109_current || allocate109);
    defer109 = shared_beam ? defer107 : (!hit109_current && !hit109_old && !room109);
    slot109 = shared_beam ? slot107 : (hit109_current ? 3'(index109 - pass_base) : 3'(used + {3'd0, allocate107}));
    emit = {take109, take107};
    push = shape_valid && shape_touch && (emit != 2'd0);
  end

  assign replay = push && owner_full;

  // OWNER WRITE
  assign owner_write = (push && !owner_full) || ((state == STATE_CLOSE) && !owner_full);
  assign owner_end = state == STATE_CLOSE;
  assign owner_carrier = carrier;
  assign owner_grant = shape_grant;
  assign owner_start = shape_start;
  assign owner_subcarrier = subcarrier;
  assign owner_classes = shape_classes;
  assign owner_groups = shape_groups;
  assign owner_weight = shape_weight;
  assign owner_before = shape_before;
  assign owner_emit = emit;
  assign owner_load = {allocate109, allocate107};
  assign owner_beam107 = shape_beam107;
  assign owner_beam109 = shape_beam109;
  assign owner_slot107 = slot107;
  assign owner_slot109 = slot109;

  // SCAN CONTROL
  logic [3:0] carrier_present;
  logic [4:0] pair_first;
  logic [5:0] grant_after;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      carrier_present[c] = (grants[6 * c +: 6] != 6'd0) && (3'(c) >= carrier_next);
    end
    pair_first = 5'd0;
    for (int b = 23; b >= 0; b--) begin
      if (pending_pairs[b]) begin
        pair_first = 5'(b);
      end
    end
    grant_after = replay ? {1'b0, shape_position} : (granted ? grant_next + 6'd1 : grant_next);
  end

  assign pass_done = (state == STATE_SCAN) && (grant_next >= pass_count) && !request && !inflight && !capture_valid
                     && !shape_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      inflight <= 1'b0;
      capture_valid <= 1'b0;
      shape_valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (begin_map) begin
            carrier_next <= 3'd0;
            state <= STATE_CARRIER;
          end
        end
        STATE_CARRIER: begin
          pair <= 5'd0;
          pending_pairs <= 24'd0;
          list_count <= 4'd0;
          pass_base <= 4'd0;
          deferred <= 1'b0;
          from_list <= 1'b0;
          defer_count <= 5'd0;
          grant_next <= 6'd0;
          if (carrier_present == 4'd0) begin
            state <= STATE_CLOSE;
          end else begin
            state <= STATE_SCAN;
            for (int c = 3; c >= 0; c--) begin
              if (carrier_present[c]) begin
                carrier <= 2'(c);
                carrier_next <= 3'(c + 1);
              end
            end
          end
        end
        STATE_SCAN: begin
          if (pass_done) begin
            grant_next <= 6'd0;
            deferred <= 1'b0;
            defer_count <= 5'd0;
            replay_count <= defer_count;
            if (deferred && (list_count != pass_base)) begin
              pass_base <= list_count;
              from_list <= 1'b1;
            end else if (pending_pairs != 24'd0) begin
              pair <= pair_first;
              pending_pairs[pair_first] <= 1'b0;
              list_count <= 4'd0;
              pass_base <= 4'd0;
              from_list <= 1'b0;
            end else begin
              state <= STATE_CARRIER;
            end
          end else begin
            grant_next <= grant_after;
          end
        end
        STATE_CLOSE: begin
          if (!owner_full) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // requests
      request <= (state == STATE_SCAN) && !pass_done && (grant_after < pass_count) && !replay && !owner_full;
      inflight <= granted && !replay;
      capture_valid <= inflight && !replay;
      shape_valid <= capture_valid && !replay;

      // candidates and pass state
      if ((state == STATE_SCAN) && capture_valid) begin
        pending_pairs <= pending_pairs | next_candidates;
      end
      if (shape_valid && shape_touch && !replay) begin
        if (allocate107) begin
          list_beam[list_count[2:0]] <= shape_beam107;
        end
        if (allocate109) begin
          list_beam[3'(list_count + {3'd0, allocate107})] <= shape_beam109;
        end
        list_count <= list_count + {3'd0, allocate107} + {3'd0, allocate109};
        if (defer107 || defer109) begin
          deferred <= 1'b1;
          defer_count <= defer_count + 5'd1;
        end
      end
    end
  end

  // REPLAY LIST
  // A deferred grant is written over the list in place. The write index never passes the position of the grant
  // being written, so no entry is overwritten before it has been read, also after a replay of the pipeline. A pair
  // holds 16 EREGs and no two grants share one, so at most 16 grants are deferred in a pass.
  always_ff @(posedge clk) begin
    if (shape_valid && shape_touch && !replay && (defer107 || defer109)) begin
      replay_grant[defer_count[3:0]] <= shape_grant;
    end
  end

  // RECORD AND DESCRIPTOR STAGES
  always_ff @(posedge clk) begin
    subcarrier <= 11'(({4'd0, base_prb} + {6'd0, pair}) * 11'd12);
    if (granted) begin
      inflight_grant <= read_grant;
      inflight_position <= grant_next[4:0];
    end
    if (inflight) begin
      capture_grant <= inflight_grant;
      capture_position <= inflight_position;
      capture_bitmap <= record_data[REC_BITMAP +: 24];
      capture_ecce <= record_data[REC_ECCE +: 5];
      capture_level <= record_data[REC_LEVEL +: 3];
      capture_distributed <= record_data[REC_DIST];
      capture_beam <= record_data[REC_BEAM +: 8];
      capture_start <= record_data[REC_START +: 8];
    end
    if (capture_valid) begin
      shape_grant <= capture_grant;
      shape_position <= capture_position;
      shape_start <= capture_start;
      shape_touch <= next_touch;
      shape_distributed <= next_distributed;
      shape_classes <= next_classes;
      shape_groups <= next_groups;
      shape_weight <= next_weight;
      shape_before <= next_before;
      shape_beam107 <= next_beam107;
      shape_beam109 <= next_beam109;
    end
  end

  logic unused_fields;
  assign unused_fields = ^{record_data[63:REC_TAIL], cfg, set_size[4], rank[4], index107[3], index109[3],
                           last_ecce[1:0]};

endmodule
