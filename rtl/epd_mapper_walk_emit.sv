// RE emission of the mapper walk, two REs a cycle, with the coded-bit reads and the queue to the precoder.
module epd_mapper_walk_emit (
  input  logic         clk,
  input  logic         rst,
  input  logic         begin_map,
  input  logic         half,
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [7:0]   beat_beam,
  input  logic [2:0]   beat_slot,
  input  logic [1:0]   beat_carrier,
  input  logic [1:0]   lane_valid,
  input  logic [3:0]   lane_symbol [2],
  input  logic [3:0]   lane_position [2],
  input  logic [2:0]   lane_slot [2],
  input  logic [4:0]   lane_grant [2],
  input  logic [7:0]   lane_start [2],
  input  logic [10:0]  lane_subcarrier [2],
  input  logic [3:0]   lane_classes [2],
  input  logic [1:0]   lane_weight [2],
  input  logic [11:0]  lane_before [2],
  input  logic [11:0]  lane_kept [2],
  input  logic [11:0]  lane_owned [2],
  input  logic [15:0]  lane_eregs [2],
  input  logic [23:0]  lane_sums [2],
  output logic         hold,
  output logic         idle,
  input  logic [127:0] complete,
  output logic         walk_cb_req,
  output logic [1:0]   walk_cb_carrier,
  output logic [7:0]   walk_cb_addr,
  input  logic [63:0]  walk_cb_data,
  output logic         pc_valid,
  input  logic         pc_ready,
  output logic [1:0]   pc_kind,
  output logic [7:0]   pc_beam,
  output logic [1:0]   pc_mask,
  output logic [16:0]  pc_addr0,
  output logic [16:0]  pc_addr1,
  output logic [1:0]   pc_bits0,
  output logic [1:0]   pc_bits1,
  output logic [2:0]   pc_slot0,
  output logic [2:0]   pc_slot1,
  output logic         end_sent
);

  localparam logic [1:0] KIND_RE = 2'd0;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam int QUEUE = 3;

  // SYMBOL GEOMETRY
  function automatic logic [3:0] subcarrier_of(input logic [3:0] l, input logic [3:0] i);
    logic dmrs;
    dmrs = (l == 4'd5) || (l == 4'd6) || (l == 4'd12) || (l == 4'd13);
    if (!dmrs) begin
      subcarrier_of = i;
    end else begin
      case (i)
        4'd0: subcarrier_of = 4'd2;
        4'd1: subcarrier_of = 4'd3;
        4'd2: subcarrier_of = 4'd4;
        4'd3: subcarrier_of = 4'd7;
        4'd4: subcarrier_of = 4'd8;
        default: subcarrier_of = 4'd9;
      endcase
    end
  endfunction

  // INDEX TERMS
  // The bit index of an RE is W times the grant's class REs in earlier symbols, plus, for each EREG group, the
  // group's class REs in this symbol times the grant's pairs ahead of this one, plus the owner's REs earlier in the
  // symbol. The pick stage gives each lane the table rows of its symbol.
  logic        terms_valid;
  logic [1:0]  terms_kind;
  logic [7:0]  terms_beam;
  logic [2:0]  terms_load_slot;
  logic [1:0]  terms_carrier;
  logic [1:0]  terms_lanes;
  logic [3:0]  terms_symbol [2];
  logic [3:0]  terms_subcarrier [2];
  logic [2:0]  terms_slot [2];
  logic [4:0]  terms_grant [2];
  logic [7:0]  terms_start [2];
  logic [10:0] terms_base [2];
  logic [1:0]  terms_weight [2];
  logic [7:0]  terms_earlier [2];
  logic [6:0]  terms_ahead [2];
  logic [3:0]  terms_inside [2];

  logic [11:0] below [2];
  logic [3:0]  inside_count [2];
  logic [2:0]  group_count [2][4];
  logic [6:0]  ahead [2];
  logic [7:0]  earlier [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      below[n] = lane_kept[n] & lane_owned[n] & ((12'd1 << lane_position[n]) - 12'd1);
      inside_count[n] = 4'd0;
      for (int i = 0; i < 12; i++) begin
        inside_count[n] = inside_count[n] + {3'd0, below[n][i]};
      end
      ahead[n] = 7'd0;
      earlier[n] = 8'd0;
      for (int j = 0; j < 4; j++) begin
        group_count[n][j] = 3'd0;
        for (int b = 0; b < 4; b++) begin
          group_count[n][j] = group_count[n][j] + {2'd0, lane_eregs[n][4 * j + b] && lane_classes[n][b]};
        end
        ahead[n] = ahead[n] + ({4'd0, group_count[n][j]} * {4'd0, lane_before[n][3 * j +: 3]});
        if (lane_classes[n][j]) begin
          earlier[n] = earlier[n] + {2'd0, lane_sums[n][6 * j +: 6]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      terms_valid <= 1'b0;
    end else if (!hold) begin
      terms_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      terms_kind <= beat_kind;
      terms_beam <= beat_beam;
      terms_load_slot <= beat_slot;
      terms_carrier <= beat_carrier;
      terms_lanes <= lane_valid;
      for (int n = 0; n < 2; n++) begin
        terms_symbol[n] <= lane_symbol[n];
        terms_subcarrier[n] <= subcarrier_of(lane_symbol[n], lane_position[n]);
        terms_slot[n] <= lane_slot[n];
        terms_grant[n] <= lane_grant[n];
        terms_start[n] <= lane_start[n];
        terms_base[n] <= lane_subcarrier[n];
        terms_weight[n] <= lane_weight[n];
        terms_earlier[n] <= earlier[n];
        terms_ahead[n] <= ahead[n];
        terms_inside[n] <= inside_count[n];
      end
    end
  end

  // BIT ADDRESSES
  logic        address_valid;
  logic [1:0]  address_kind;
  logic [1:0]  address_carrier;
  logic [1:0]  address_lanes;
  logic [3:0]  address_symbol [2];
  logic [10:0] address_subcarrier [2];
  logic [2:0]  address_slot [2];
  logic [4:0]  address_grant [2];
  logic [6:0]  address_word [2];
  logic [4:0]  address_offset [2];

  logic [10:0] bit_index [2];
  logic [12:0] bit_address [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      bit_index[n] = ({3'd0, terms_earlier[n]} << terms_weight[n]) + {4'd0, terms_ahead[n]} + {7'd0, terms_inside[n]};
      bit_address[n] = {terms_start[n], 5'd0} + {1'b0, bit_index[n], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      address_valid <= 1'b0;
    end else if (!hold) begin
      address_valid <= terms_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      address_kind <= terms_kind;
      address_carrier <= terms_carrier;
      address_lanes <= (terms_kind == KIND_RE) ? terms_lanes : 2'b00;
      for (int n = 0; n < 2; n++) begin
        address_symbol[n] <= terms_symbol[n];
        address_grant[n] <= terms_grant[n];
        address_word[n] <= bit_address[n][12:6];
        address_offset[n] <= bit_address[n][5:1];
        if (terms_kind == KIND_RE) begin
          address_subcarrier[n] <= terms_base[n] + {7'd0, terms_subcarrier[n]};
          address_slot[n] <= terms_slot[n];
        end else begin
          address_subcarrier[n] <= {3'd0, terms_beam};
          address_slot[n] <= terms_load_slot;
        end
      end
    end
  end

  // CODED-BIT READ
  // The last word read is kept with its grant. A lane of the same grant and word takes its bits from there, so a
  // beat needs at most one read unless both lanes miss on different words; such a beat goes out as lane 0, then
  // lane 1. A hit needs the same grant because a neighbour sharing the word may be written after the read.
  logic        read_valid;
  logic [1:0]  read_kind;
  logic [1:0]  read_carrier;
  logic [1:0]  read_lanes;
  logic [3:0]  read_symbol [2];
  logic [10:0] read_subcarrier [2];
  logic [2:0]  read_slot [2];
  logic [4:0]  read_grant [2];
  logic [6:0]  read_word [2];
  logic [4:0]  read_offset [2];
  logic [1:0]  complete_ok;
  logic [1:0]  queue_count;

  logic        cache_valid;
  logic [1:0]  cache_carrier;
  logic [4:0]  cache_grant;
  logic [6:0]  cache_word;
  logic [63:0] cache_data;

  logic [1:0]  hit;              // lane's word is the kept word
  logic        same_word;
  logic        need0;
  logic        need1;
  logic        split;
  logic        credit;
  logic        flag_wait;
  logic        issue;
  logic [1:0]  issue_lanes;
  logic [1:0]  from_read;
  logic        tag_lane;

  always_comb begin
    need0 = read_lanes[0] && !hit[0];
    need1 = read_lanes[1] && !hit[1] && !(need0 && same_word);
    split = need0 && need1;
    credit = queue_count != 2'd3;
    flag_wait = (read_lanes[0] && !complete_ok[0]) || (read_lanes[1] && !complete_ok[1]);
    issue = read_valid && credit && !flag_wait;
    hold = read_valid && !(issue && !split);
    issue_lanes = split ? 2'b01 : read_lanes;
    from_read[0] = need0;
    from_read[1] = need1 || (need0 && same_word && !hit[1]);
    tag_lane = issue_lanes[1] && from_read[1];
  end

  // HIT FLAGS
  // A lane's hit is registered as it enters the read stage, against the tag that the read issued in that cycle (if
  // any) leaves behind. The compares use registered fields only, so hold does not wait for them.
  logic [1:0] enter_old;
  logic [1:0] enter_new;
  logic [1:0] stay_new;
  logic       read_grants_equal;
  logic       read_words_equal;
  logic       word_lane;

  always_comb begin
    read_grants_equal = read_grant[0] == read_grant[1];
    read_words_equal = read_word[0] == read_word[1];
    word_lane = !need0;
    for (int n = 0; n < 2; n++) begin
      enter_old[n] = cache_valid && (cache_carrier == address_carrier) && (cache_grant == address_grant[n])
                     && (cache_word == address_word[n]);
      enter_new[n] = (read_carrier == address_carrier)
                     && (tag_lane ? (read_grant[1] == address_grant[n]) : (read_grant[0] == address_grant[n]))
                     && (word_lane ? (read_word[1] == address_word[n]) : (read_word[0] == address_word[n]));
      stay_new[n] = ((tag_lane == 1'(n)) || read_grants_equal) && ((word_lane == 1'(n)) || read_words_equal);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      hit <= 2'b00;
    end else if (hold) begin
      if (walk_cb_req) begin
        hit <= stay_new;
      end
    end else begin
      hit <= walk_cb_req ? enter_new : enter_old;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      same_word <= address_word[1] == address_word[0];
    end
  end

  assign walk_cb_req = issue && (need0 || need1);
  assign walk_cb_carrier = read_carrier;
  assign walk_cb_addr = {half, need0 ? read_word[0] : read_word[1]};

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      cache_valid <= 1'b0;
    end else if (walk_cb_req) begin
      cache_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_cb_req) begin
      cache_carrier <= read_carrier;
      cache_grant <= tag_lane ? read_grant[1] : read_grant[0];
      cache_word <= need0 ? read_word[0] : read_word[1];
    end
  end

  // Complete flags only rise during a mapping, so a flag sampled a cycle early is safe. The flags of both the
  // read stage and the stage before it are sampled, and the registered hold picks one, so that hold does not reach
  // the flag multiplexers.
  logic [1:0] complete_held;
  logic [1:0] complete_next;
  logic       held;

  always_ff @(posedge clk) begin
    held <= hold;
    for (int n = 0; n < 2; n++) begin
      complete_held[n] <= complete[{read_carrier, read_grant[n]}];
      complete_next[n] <= complete[{address_carrier, address_grant[n]}];
    end
  end

  assign complete_ok = held ? complete_held : complete_next;

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      read_valid <= 1'b0;
    end else if (!hold) begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      read_kind <= address_kind;
      read_carrier <= address_carrier;
      read_lanes <= address_lanes;
      read_symbol <= address_symbol;
      read_subcarrier <= address_subcarrier;
      read_slot <= address_slot;
      read_grant <= address_grant;
      read_word <= address_word;
      read_offset <= address_offset;
    end else if (issue) begin
      read_lanes <= 2'b10;
    end
  end

  // QUEUE TO THE PRECODER
  // A shift register with its head at entry 0, so pc_* come straight from flops. A beat takes its entry when it
  // issues, and its bits fill in a cycle later from the word read or the kept word.
  logic        fill;
  logic [1:0]  fill_entry;
  logic [1:0]  fill_from_read;
  logic [4:0]  fill_offset [2];
  logic        queue_pop;
  logic [1:0]  queue_kind [QUEUE];
  logic [1:0]  queue_mask [QUEUE];
  logic [1:0]  queue_carrier [QUEUE];
  logic [3:0]  queue_symbol0 [QUEUE];
  logic [3:0]  queue_symbol1 [QUEUE];
  logic [10:0] queue_subcarrier0 [QUEUE];
  logic [10:0] queue_subcarrier1 [QUEUE];
  logic [1:0]  queue_bits0 [QUEUE];
  logic [1:0]  queue_bits1 [QUEUE];
  logic [2:0]  queue_slot0 [QUEUE];
  logic [2:0]  queue_slot1 [QUEUE];

  logic [1:0]  push_entry;
  logic [1:0]  bits_entry;
  logic [63:0] fill_word0;
  logic [63:0] fill_word1;

  always_comb begin
    queue_pop = pc_valid && pc_ready;
    push_entry = queue_count - {1'b0, queue_pop};
    bits_entry = fill_entry - {1'b0, queue_pop};
    fill_word0 = fill_from_read[0] ? walk_cb_data : cache_data;
    fill_word1 = fill_from_read[1] ? walk_cb_data : cache_data;
  end

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      queue_count <= 2'd0;
      fill <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, issue} - {1'b0, queue_pop};
      fill <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fill && (fill_from_read != 2'b00)) begin
      cache_data <= walk_cb_data;
    end
    if (issue) begin
      fill_entry <= push_entry;
      fill_from_read <= from_read;
      fill_offset[0] <= read_offset[0];
      fill_offset[1] <= read_offset[1];
    end
    for (int n = 0; n < QUEUE; n++) begin
      if (issue && (push_entry == 2'(n))) begin
        queue_kind[n] <= read_kind;
        queue_mask[n] <= issue_lanes;
        queue_carrier[n] <= read_carrier;
        queue_symbol0[n] <= read_symbol[0];
        queue_symbol1[n] <= read_symbol[1];
        queue_subcarrier0[n] <= read_subcarrier[0];
        queue_subcarrier1[n] <= read_subcarrier[1];
        queue_slot0[n] <= read_slot[0];
        queue_slot1[n] <= read_slot[1];
      end else if (queue_pop && (n < QUEUE - 1)) begin
        queue_kind[n] <= queue_kind[n + 1];
        queue_mask[n] <= queue_mask[n + 1];
        queue_carrier[n] <= queue_carrier[n + 1];
        queue_symbol0[n] <= queue_symbol0[n + 1];
        queue_symbol1[n] <= queue_symbol1[n + 1];
        queue_subcarrier0[n] <= queue_subcarrier0[n + 1];
        queue_subcarrier1[n] <= queue_subcarrier1[n + 1];
        queue_slot0[n] <= queue_slot0[n + 1];
        queue_slot1[n] <= queue_slot1[n + 1];
      end
      if (fill && (bits_entry == 2'(n))) begin
        queue_bits0[n] <= fill_word0[2 * fill_offset[0] +: 2];
        queue_bits1[n] <= fill_word1[2 * fill_offset[1] +: 2];
      end else if (queue_pop && (n < QUEUE - 1)) begin
        queue_bits0[n] <= queue_bits0[n + 1];
        queue_bits1[n] <= queue_bits1[n + 1];
      end
    end
  end

  // Only the newest entry can still wait for its bits.
  assign pc_valid = (queue_count > 2'd1) || ((queue_count == 2'd1) && !fill);
  assign pc_kind = queue_kind[0];
  assign pc_beam = queue_subcarrier0[0][7:0];
  assign pc_mask = queue_mask[0];
  assign pc_addr0 = {queue_carrier[0], queue_symbol0[0], queue_subcarrier0[0]};
  assign pc_addr1 = {queue_carrier[0], queue_symbol1[0], queue_subcarrier1[0]};
  assign pc_bits0 = queue_bits0[0];
  assign pc_bits1 = queue_bits1[0];
  assign pc_slot0 = queue_slot0[0];
  assign pc_slot1 = queue_slot1[0];
  assign end_sent = queue_pop && (queue_kind[0] == KIND_END);

  assign idle = !terms_valid && !address_valid;

  logic unused_fields;
  assign unused_fields = ^{bit_address[0][0], bit_address[1][0]};

endmodule
