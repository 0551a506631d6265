// Pick stage of the mapper walk, taking the next two REs of the owner stream each cycle.
module epd_mapper_walk_pick (
  input  logic         clk,
  input  logic         rst,
  input  logic         begin_map,
  input  logic         hold,
  input  logic         item_valid,
  input  logic [1:0]   item_kind,
  input  logic [167:0] item_mask,
  input  logic [1:0]   item_carrier,
  input  logic [4:0]   item_grant,
  input  logic [7:0]   item_start,
  input  logic [10:0]  item_subcarrier,
  input  logic [3:0]   item_classes,
  input  logic [3:0]   item_groups,
  input  logic [1:0]   item_weight,
  input  logic [11:0]  item_before,
  input  logic [7:0]   item_beam,
  input  logic [2:0]   item_slot107,
  input  logic [2:0]   item_slot109,
  input  logic [167:0] kept_rows,
  input  logic [335:0] class_sums,
  output logic         take,
  output logic         idle,
  output logic         beat_valid,
  output logic [1:0]   beat_kind,
  output logic [7:0]   beat_beam,
  output logic [2:0]   beat_slot,
  output logic [1:0]   beat_carrier,
  output logic [1:0]   lane_valid,
  output logic [3:0]   lane_symbol [2],
  output logic [3:0]   lane_position [2],
  output logic [2:0]   lane_slot [2],
  output logic [4:0]   lane_grant [2],
  output logic [7:0]   lane_start [2],
  output logic [10:0]  lane_subcarrier [2],
  output logic [3:0]   lane_classes [2],
  output logic [1:0]   lane_weight [2],
  output logic [11:0]  lane_before [2],
  output logic [11:0]  lane_kept [2],
  output logic [11:0]  lane_owned [2],
  output logic [15:0]  lane_eregs [2],
  output logic [23:0]  lane_sums [2]
);

  localparam logic [1:0] KIND_RE = 2'd0;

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

  function automatic logic [3:0] encode12(input logic [11:0] onehot);
    encode12 = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (onehot[i]) begin
        encode12 = encode12 | 4'(i);
      end
    end
  endfunction

  function automatic logic [3:0] encode14(input logic [13:0] onehot);
    encode14 = 4'd0;
    for (int i = 0; i < 14; i++) begin
      if (onehot[i]) begin
        encode14 = encode14 | 4'(i);
      end
    end
  endfunction

  // ITEM QUEUE
  // Two owners: the one being picked and the next, whose first RE can fill the second lane.
  logic         entry_valid [2];
  logic [1:0]   entry_kind [2];
  logic [167:0] entry_mask [2];
  logic [1:0]   entry_carrier [2];
  logic [4:0]   entry_grant [2];
  logic [7:0]   entry_start [2];
  logic [10:0]  entry_subcarrier [2];
  logic [3:0]   entry_classes [2];
  logic [3:0]   entry_groups [2];
  logic [1:0]   entry_weight [2];
  logic [11:0]  entry_before [2];
  logic [7:0]   entry_beam [2];
  logic [2:0]   entry_slot107 [2];
  logic [2:0]   entry_slot109 [2];
  logic [7:0]   entry_count [2];      // REs left in the mask

  // Takes an item only into a free entry of the registered state, so that take does not depend on the pick.
  assign take = !entry_valid[1];

  // ROWS OF THE CURRENT AND NEXT OWNER
  // Selection runs on one-hot vectors, so the mask update after a pick stays shallow. Row a is the lowest row
  // with an RE left, row b the next one, row n the lowest row of the next owner.
  logic [11:0] first [2][14];
  logic [11:0] second [14];
  logic [13:0] rows_any [2];
  logic [13:0] rows_two;
  logic [13:0] row_a;
  logic [13:0] rows_rest;
  logic [13:0] row_b;
  logic [13:0] row_n;
  logic        a_two;
  logic [11:0] a_first;
  logic [11:0] a_second;
  logic [11:0] b_first;
  logic [11:0] n_first;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int l = 0; l < 14; l++) begin
        logic [11:0] bits;
        logic [11:0] rest;
        bits = entry_mask[e][12 * l +: 12];
        first[e][l] = bits & ~(bits - 12'd1);
        rest = bits & ~first[e][l];
        rows_any[e][l] = bits != 12'd0;
        if (e == 0) begin
          rows_two[l] = rest != 12'd0;
          second[l] = rest & ~(rest - 12'd1);
        end
      end
    end
    row_a = rows_any[0] & ~(rows_any[0] - 14'd1);
    rows_rest = rows_any[0] & ~row_a;
    row_b = rows_rest & ~(rows_rest - 14'd1);
    row_n = rows_any[1] & ~(rows_any[1] - 14'd1);
    a_two = (row_a & rows_two) != 14'd0;
    a_first = 12'd0;
    a_second = 12'd0;
    b_first = 12'd0;
    n_first = 12'd0;
    for (int l = 0; l < 14; l++) begin
      a_first = a_first | (row_a[l] ? first[0][l] : 12'd0);
      a_second = a_second | (row_a[l] ? second[l] : 12'd0);
      b_first = b_first | (row_b[l] ? first[0][l] : 12'd0);
      n_first = n_first | (row_n[l] ? first[1][l] : 12'd0);
    end
  end

  // PICK
  // The queue control comes from the counts alone, so it is ready early and only the lane choice and the mask
  // update depend on the mask.
  logic         current_re;
  logic         current_any;
  logic         current_two;
  logic         current_more;
  logic         spill;
  logic         pop_current;
  logic         pop_next;
  logic [3:0]   pick_symbol [2];
  logic [3:0]   pick_position [2];
  logic [1:0]   pick_valid;
  logic [167:0] current_clear;
  logic [167:0] next_clear;
  logic         emit_beat;

  always_comb begin
    current_re = entry_valid[0] && (entry_kind[0] == KIND_RE);
    current_any = entry_count[0] != 8'd0;
    current_two = entry_count[0] > 8'd1;
    current_more = entry_count[0] > 8'd2;
    spill = current_re && current_any && !current_two && entry_valid[1] && (entry_kind[1] == KIND_RE)
            && (entry_count[1] != 8'd0) && (entry_carrier[1] == entry_carrier[0]);

    for (int l = 0; l < 14; l++) begin
      current_clear[12 * l +: 12] = (row_a[l] ? (first[0][l] | (a_two ? second[l] : 12'd0)) : 12'd0)
                                    | ((row_b[l] && !a_two) ? first[0][l] : 12'd0);
      next_clear[12 * l +: 12] = row_n[l] ? first[1][l] : 12'd0;
    end

    pick_symbol[0] = encode14(row_a);
    pick_position[0] = encode12(a_first);
    if (spill) begin
      pick_symbol[1] = encode14(row_n);
      pick_position[1] = encode12(n_first);
    end else if (a_two) begin
      pick_symbol[1] = encode14(row_a);
      pick_position[1] = encode12(a_second);
    end else begin
      pick_symbol[1] = encode14(row_b);
      pick_position[1] = encode12(b_first);
    end
    pick_valid = (current_re && current_any) ? {current_two || spill, 1'b1} : 2'b00;
    emit_beat = entry_valid[0] && (!current_re || current_any);

    pop_current = entry_valid[0] && (!current_re || !current_any || !current_more);
    pop_next = spill && (entry_count[1] == 8'd1);
  end

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
    end else begin
      if (!hold && pop_current) begin
        entry_valid[0] <= (entry_valid[1] && !pop_next) || (item_valid && take);
        entry_valid[1] <= 1'b0;
      end else if (item_valid && take) begin
        if (entry_valid[0]) begin
          entry_valid[1] <= 1'b1;
        end else begin
          entry_valid[0] <= 1'b1;
        end
      end
    end
  end

  logic [7:0] item_count;

  always_comb begin
    item_count = 8'd0;
    for (int b = 0; b < 168; b++) begin
      item_count = item_count + {7'd0, item_mask[b]};
    end
  end

  // An item goes to entry 0 when that is or becomes free, else to entry 1. Entry 1 is free whenever one is taken.
  logic load0_from_item;
  logic load0_from_next;
  logic load1_from_item;

  always_comb begin
    load0_from_next = !hold && pop_current && entry_valid[1] && !pop_next;
    load0_from_item = item_valid && take && (!entry_valid[0] || (!hold && pop_current));
    load1_from_item = item_valid && take && !load0_from_item;
  end

  always_ff @(posedge clk) begin
    if (load0_from_next) begin
      entry_kind[0] <= entry_kind[1];
      entry_mask[0] <= entry_mask[1] & ~(spill ? next_clear : 168'd0);
      entry_count[0] <= entry_count[1] - {7'd0, spill};
      entry_carrier[0] <= entry_carrier[1];
      entry_grant[0] <= entry_grant[1];
      entry_start[0] <= entry_start[1];
      entry_subcarrier[0] <= entry_subcarrier[1];
      entry_classes[0] <= entry_classes[1];
      entry_groups[0] <= entry_groups[1];
      entry_weight[0] <= entry_weight[1];
      entry_before[0] <= entry_before[1];
      entry_beam[0] <= entry_beam[1];
      entry_slot107[0] <= entry_slot107[1];
      entry_slot109[0] <= entry_slot109[1];
    end else if (load0_from_item) begin
      entry_kind[0] <= item_kind;
      entry_mask[0] <= item_mask;
      entry_count[0] <= item_count;
      entry_carrier[0] <= item_carrier;
      entry_grant[0] <= item_grant;
      entry_start[0] <= item_start;
      entry_subcarrier[0] <= item_subcarrier;
      entry_classes[0] <= item_classes;
      entry_groups[0] <= item_groups;
      entry_weight[0] <= item_weight;
      entry_before[0] <= item_before;
      entry_beam[0] <= item_beam;
      entry_slot107[0] <= item_slot107;
      entry_slot109[0] <= item_slot109;
    end else if (!hold && current_re) begin
      entry_mask[0] <= entry_mask[0] & ~current_clear;
      entry_count[0] <= entry_count[0] - (current_two ? 8'd2 : 8'd1);
    end
    if (load1_from_item) begin
      entry_kind[1] <= item_kind;
      entry_mask[1] <= item_mask;
      entry_count[1] <= item_count;
      entry_carrier[1] <= item_carrier;
      entry_grant[1] <= item_grant;
      entry_start[1] <= item_start;
      entry_subcarrier[1] <= item_subcarrier;
      entry_classes[1] <= item_classes;
      entry_groups[1] <= item_groups;
      entry_weight[1] <= item_weight;
      entry_before[1] <= item_before;
      entry_beam[1] <= item_beam;
      entry_slot107[1] <= item_slot107;
      entry_slot109[1] <= item_slot109;
    end
  end

  // LANES
  // Each lane also takes its symbol's rows of the tables and the owner's EREGs in subcarrier order, selected by the
  // one-hot row, so the index stage that follows needs no symbol multiplexers.
  logic [13:0] lane_row [2];
  logic [15:0] owned_eregs [2];
  logic [11:0] owned_row [2][14];
  logic [15:0] kept_eregs [14];
  logic [31:0] kept_spread [14];
  logic [11:0] select_kept [2];
  logic [11:0] select_owned [2];
  logic [15:0] select_eregs [2];
  logic [23:0] select_sums [2];

  always_comb begin
    lane_row[0] = row_a;
    if (spill) begin
      lane_row[1] = row_n;
    end else if (a_two) begin
      lane_row[1] = row_a;
    end else begin
      lane_row[1] = row_b;
    end
    for (int e = 0; e < 2; e++) begin
      for (int x = 0; x < 16; x++) begin
        owned_eregs[e][x] = entry_classes[e][x % 4] && entry_groups[e][x / 4];
      end
      for (int l = 0; l < 14; l++) begin
        for (int i = 0; i < 12; i++) begin
          owned_row[e][l][i] = owned_eregs[e][(int'(symbol_phase(4'(l))) + i) % 16];
        end
      end
    end
    for (int l = 0; l < 14; l++) begin
      kept_spread[l] = {20'd0, kept_rows[12 * l +: 12]} << symbol_phase(4'(l));
      kept_eregs[l] = kept_spread[l][15:0] | kept_spread[l][31:16];
    end
    for (int n = 0; n < 2; n++) begin
      select_kept[n] = 12'd0;
      select_owned[n] = 12'd0;
      select_eregs[n] = 16'd0;
      select_sums[n] = 24'd0;
      for (int l = 0; l < 14; l++) begin
        if (lane_row[n][l]) begin
          select_kept[n] = select_kept[n] | kept_rows[12 * l +: 12];
          select_owned[n] = select_owned[n] | (((n == 1) && spill) ? owned_row[1][l] : owned_row[0][l]);
          select_eregs[n] = select_eregs[n] | kept_eregs[l];
          select_sums[n] = select_sums[n] | class_sums[24 * l +: 24];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      beat_valid <= 1'b0;
    end else if (!hold) begin
      beat_valid <= emit_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      beat_kind <= entry_kind[0];
      beat_beam <= entry_beam[0];
      beat_slot <= entry_slot107[0];
      beat_carrier <= entry_carrier[0];
      lane_valid <= pick_valid;
      for (int n = 0; n < 2; n++) begin
        logic from_next;
        logic odd;
        from_next = (n == 1) && spill;
        odd = symbol_block(pick_symbol[n]) ^ (({1'b0, symbol_phase(pick_symbol[n])} + {1'b0, pick_position[n]})
                                              >= 5'd16);
        lane_symbol[n] <= pick_symbol[n];
        lane_position[n] <= pick_position[n];
        lane_kept[n] <= select_kept[n];
        lane_owned[n] <= select_owned[n];
        lane_eregs[n] <= select_eregs[n];
        lane_sums[n] <= select_sums[n];
        if (from_next) begin
          lane_slot[n] <= odd ? entry_slot109[1] : entry_slot107[1];
          lane_grant[n] <= entry_grant[1];
          lane_start[n] <= entry_start[1];
          lane_subcarrier[n] <= entry_subcarrier[1];
          lane_classes[n] <= entry_classes[1];
          lane_weight[n] <= entry_weight[1];
          lane_before[n] <= entry_before[1];
        end else begin
          lane_slot[n] <= odd ? entry_slot109[0] : entry_slot107[0];
          lane_grant[n] <= entry_grant[0];
          lane_start[n] <= entry_start[0];
          lane_subcarrier[n] <= entry_subcarrier[0];
          lane_classes[n] <= entry_classes[0];
          lane_weight[n] <= entry_weight[0];
          lane_before[n] <= entry_before[0];
        end
      end
    end
  end

  assign idle = !entry_valid[0] && !beat_valid;

endmodule
