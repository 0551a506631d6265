// RE emission of the mapper walk, two REs a cycle, with the coded-bit reads and the queue to the precoder.
module epd_mapper_walk_emit (
  input  logic         clk,
  input  logic         rst,
  input  logic         begin_map,
  input  logic         half,
  input  logic         item_valid,
  input  logic [1:0]   item_kind,
  input  logic [1:0]   item_entry,
  input  logic [3:0]   item_symbol,
  input  logic         item_first,
  input  logic [11:0]  item_full,
  input  logic [11:0]  item_remain,
  input  logic [11:0]  item_counts,
  output logic         take,
  output logic [1:0]   symbol_entry,
  input  logic [2:0]   symbol_slot107,
  input  logic [2:0]   symbol_slot109,
  input  logic [1:0]   symbol_weight,
  input  logic [11:0]  symbol_before,
  output logic [1:0]   grant_entry,
  input  logic [1:0]   grant_carrier,
  input  logic [4:0]   grant_index,
  input  logic [7:0]   grant_start,
  input  logic [10:0]  grant_subcarrier,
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
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam int QUEUE = 3;

  // SYMBOL GEOMETRY
  function automatic logic [3:0] symbol_phase(input logic [3:0] l);
    case (l)
      4'd1, 4'd5, 4'd10: symbol_phase = 4'd12;
      4'd2, 4'd7, 4'd11: symbol_phase = 4'd8;
      4'd3, 4'd8, 4'd12: symbol_phase = 4'd4;
      4'd6: symbol_phase = 4'd2;
      4'd13: symbol_phase = 4'd10;
      default: symbol_phase = 4'd0;
    endcase
  endfunction

  function automatic logic symbol_block(input logic [3:0] l);
    symbol_block = (l == 4'd2) || (l == 4'd4) || (l == 4'd5) || (l == 4'd8) || (l == 4'd11);
  endfunction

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

  function automatic logic [3:0] lowest(input logic [11:0] bits);
    lowest = 4'd0;
    for (int i = 11; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  logic hold;

  // PICK: TWO RES OF THE SYMBOL
  logic        pick_valid;
  logic [1:0]  pick_kind;
  logic [1:0]  pick_entry;
  logic [3:0]  pick_symbol;
  logic        pick_first;
  logic [11:0] pick_full;
  logic [11:0] pick_remain;
  logic [11:0] pick_counts;
  logic [7:0]  class_total;

  logic [3:0]  pick0;
  logic [3:0]  pick1;
  logic [11:0] rest;
  logic [11:0] remain_after;
  logic        has0;
  logic        has1;
  logic        finishing;
  logic [11:0] earlier_mask;
  logic [3:0]  earlier;
  logic [3:0]  phase;
  logic        odd0;
  logic        odd1;
  logic        beat_valid;

  // The first bit index of the symbol is W times the grant's class REs in earlier symbols, plus, for each EREG group,
  // the group's class REs in this symbol times the grant's pairs ahead of this one.
  logic [7:0]  earlier_total;
  logic [7:0]  symbol_total;
  logic [6:0]  ahead;
  logic [10:0] base;

  assign symbol_entry = pick_entry;

  always_comb begin
    pick0 = lowest(pick_remain);
    rest = pick_remain & ~(12'd1 << pick0);
    pick1 = lowest(rest);
    remain_after = rest & ~(12'd1 << pick1);
    has0 = pick_remain != 12'd0;
    has1 = rest != 12'd0;
    finishing = (pick_kind != KIND_RE) || (remain_after == 12'd0);
    earlier_mask = pick_full & ((12'd1 << pick0) - 12'd1);
    earlier = 4'd0;
    for (int i = 0; i < 12; i++) begin
      earlier = earlier + {3'd0, earlier_mask[i]};
    end
    phase = symbol_phase(pick_symbol);
    odd0 = symbol_block(pick_symbol) ^ (({1'b0, phase} + {1'b0, pick0}) >= 5'd16);
    odd1 = symbol_block(pick_symbol) ^ (({1'b0, phase} + {1'b0, pick1}) >= 5'd16);
    beat_valid = pick_valid && ((pick_kind != KIND_RE) || has0);

    earlier_total = pick_first ? 8'd0 : class_total;
    symbol_total = 8'd0;
    ahead = 7'd0;
    for (int j = 0; j < 4; j++) begin
      symbol_total = symbol_total + {5'd0, pick_counts[3 * j +: 3]};
      ahead = ahead + ({4'd0, pick_counts[3 * j +: 3]} * {4'd0, symbol_before[3 * j +: 3]});
    end
    base = ({3'd0, earlier_total} << symbol_weight) + {4'd0, ahead};
  end

  assign take = !hold && (!pick_valid || finishing);

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      pick_valid <= 1'b0;
    end else if (take) begin
      pick_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pick_kind <= item_kind;
      pick_entry <= item_entry;
      pick_symbol <= item_symbol;
      pick_first <= item_first;
      pick_full <= item_full;
      pick_remain <= item_remain;
      pick_counts <= item_counts;
      if (pick_valid && (pick_kind == KIND_RE)) begin
        class_total <= earlier_total + symbol_total;
      end
    end else if (!hold) begin
      pick_remain <= remain_after;
    end
  end

  // BIT INDEX AND ADDRESSES
  logic        index_valid;
  logic [1:0]  index_kind;
  logic [1:0]  index_entry;
  logic [3:0]  index_symbol;
  logic [3:0]  index_subcarrier0;
  logic [3:0]  index_subcarrier1;
  logic        index_lane1;
  logic [3:0]  index_earlier;
  logic [10:0] index_base;
  logic [2:0]  index_slot0;
  logic [2:0]  index_slot1;

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      index_valid <= 1'b0;
    end else if (!hold) begin
      index_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      index_kind <= pick_kind;
      index_entry <= pick_entry;
      index_symbol <= pick_symbol;
      index_lane1 <= has1;
      index_earlier <= earlier;
      index_base <= base;
      if (pick_kind == KIND_RE) begin
        index_subcarrier0 <= subcarrier_of(pick_symbol, pick0);
        index_subcarrier1 <= subcarrier_of(pick_symbol, pick1);
        index_slot0 <= odd0 ? symbol_slot109 : symbol_slot107;
        index_slot1 <= odd1 ? symbol_slot109 : symbol_slot107;
      end else begin
        index_subcarrier0 <= pick_full[3:0];
        index_subcarrier1 <= pick_full[7:4];
        index_slot0 <= pick_full[10:8];
        index_slot1 <= pick_full[10:8];
      end
    end
  end

  logic [10:0] bit_index;
  logic [12:0] bit_address;

  assign grant_entry = index_entry;

  always_comb begin
    bit_index = index_base + {7'd0, index_earlier};
    bit_address = {grant_start, 5'd0} + {1'b0, bit_index, 1'b0};
  end

  // CODED-BIT READ
  logic        read_valid;
  logic [1:0]  read_kind;
  logic [1:0]  read_carrier;
  logic [4:0]  read_grant;
  logic [3:0]  read_symbol;
  logic [10:0] read_subcarrier0;
  logic [10:0] read_subcarrier1;
  logic [1:0]  read_mask;
  logic [2:0]  read_slot0;
  logic [2:0]  read_slot1;
  logic [6:0]  read_word;
  logic [4:0]  read_offset;
  logic        complete_ok;

  // QUEUE TO THE PRECODER
  // A shift register with its head at entry 0, so pc_* come straight from flops. A beat takes its entry when its
  // word is read, and the word fills in the bits a cycle later.
  logic        fill;
  logic [1:0]  fill_entry;
  logic [4:0]  fill_offset0;
  logic [4:0]  fill_offset1;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic [1:0]  queue_kind [QUEUE];
  logic [1:0]  queue_mask [QUEUE];
  logic [1:0]  queue_carrier [QUEUE];
  logic [3:0]  queue_symbol [QUEUE];
  logic [10:0] queue_subcarrier0 [QUEUE];
  logic [10:0] queue_subcarrier1 [QUEUE];
  logic [1:0]  queue_bits0 [QUEUE];
  logic [1:0]  queue_bits1 [QUEUE];
  logic [2:0]  queue_slot0 [QUEUE];
  logic [2:0]  queue_slot1 [QUEUE];

  logic credit;
  logic flag_wait;
  logic issue;
  logic straddle;

  // The read issues against the registered count only, so pc_ready goes no further than the queue.
  always_comb begin
    credit = queue_count != 2'd3;
    flag_wait = (read_kind == KIND_RE) && !complete_ok;
    issue = read_valid && credit && !flag_wait;
    straddle = (read_kind == KIND_RE) && (read_mask == 2'b11) && (read_offset == 5'd31);
    hold = read_valid && !(issue && !straddle);
  end

  assign walk_cb_req = issue && (read_kind == KIND_RE);
  assign walk_cb_carrier = read_carrier;
  assign walk_cb_addr = {half, read_word};

  // Complete flags only rise during a mapping, so a flag sampled a cycle early is safe.
  logic [6:0] flag_select;

  assign flag_select = hold ? {read_carrier, read_grant} : {grant_carrier, grant_index};

  always_ff @(posedge clk) begin
    complete_ok <= complete[flag_select];
  end

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      read_valid <= 1'b0;
    end else if (!hold) begin
      read_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      read_kind <= index_kind;
      read_carrier <= grant_carrier;
      read_grant <= grant_index;
      read_symbol <= index_symbol;
      read_slot0 <= index_slot0;
      read_slot1 <= index_slot1;
      read_word <= bit_address[12:6];
      read_offset <= bit_address[5:1];
      if (index_kind == KIND_RE) begin
        read_subcarrier0 <= grant_subcarrier + {7'd0, index_subcarrier0};
        read_subcarrier1 <= grant_subcarrier + {7'd0, index_subcarrier1};
        read_mask <= {index_lane1, 1'b1};
      end else begin
        read_subcarrier0 <= {3'd0, index_subcarrier1, index_subcarrier0};
        read_subcarrier1 <= 11'd0;
        read_mask <= 2'b00;
      end
    end else if (issue) begin
      // A lane pair across a word boundary goes out as lane 0, then lane 1 from bit 0 of the next word.
      read_mask <= 2'b10;
      read_word <= read_word + 7'd1;
    end
  end

  logic [1:0] push_entry;
  logic [1:0] bits_entry;

  always_comb begin
    queue_pop = pc_valid && pc_ready;
    push_entry = queue_count - {1'b0, queue_pop};
    bits_entry = fill_entry - {1'b0, queue_pop};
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
    if (issue) begin
      fill_entry <= push_entry;
      fill_offset0 <= read_offset;
      fill_offset1 <= read_offset + 5'd1;
    end
    for (int n = 0; n < QUEUE; n++) begin
      if (issue && (push_entry == 2'(n))) begin
        queue_kind[n] <= read_kind;
        queue_mask[n] <= straddle ? 2'b01 : read_mask;
        queue_carrier[n] <= read_carrier;
        queue_symbol[n] <= read_symbol;
        queue_subcarrier0[n] <= read_subcarrier0;
        queue_subcarrier1[n] <= read_subcarrier1;
        queue_slot0[n] <= read_slot0;
        queue_slot1[n] <= read_slot1;
      end else if (queue_pop && (n < QUEUE - 1)) begin
        queue_kind[n] <= queue_kind[n + 1];
        queue_mask[n] <= queue_mask[n + 1];
        queue_carrier[n] <= queue_carrier[n + 1];
        queue_symbol[n] <= queue_symbol[n + 1];
        queue_subcarrier0[n] <= queue_subcarrier0[n + 1];
        queue_subcarrier1[n] <= queue_subcarrier1[n + 1];
        queue_slot0[n] <= queue_slot0[n + 1];
        queue_slot1[n] <= queue_slot1[n + 1];
      end
      if (fill && (bits_entry == 2'(n))) begin
        queue_bits0[n] <= walk_cb_data[2 * fill_offset0 +: 2];
        queue_bits1[n] <= walk_cb_data[2 * fill_offset1 +: 2];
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
  assign pc_addr0 = {queue_carrier[0], queue_symbol[0], queue_subcarrier0[0]};
  assign pc_addr1 = {queue_carrier[0], queue_symbol[0], queue_subcarrier1[0]};
  assign pc_bits0 = queue_bits0[0];
  assign pc_bits1 = queue_bits1[0];
  assign pc_slot0 = queue_slot0[0];
  assign pc_slot1 = queue_slot1[0];
  assign end_sent = queue_pop && (queue_kind[0] == KIND_END);

  logic unused_fields;
  assign unused_fields = ^{pick_full[11], KIND_LOAD, bit_address[0]};

endmodule
