// PRB-pair walk of the mapper, sending every granted RE of a closed subframe with its coded bits and beam slot.
module epd_mapper_walk #(
  parameter int NUM_BEAM_SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         map_start,
  input  logic [1:0]   map_slot,
  input  logic [20:0]  slot_t,
  input  logic [2:0]   slot_bank,
  input  logic [71:0]  slot_grants,
  input  logic [511:0] cfg_bank0,
  input  logic [511:0] cfg_bank1,
  input  logic [127:0] complete,
  output logic         walk_rec_req,
  output logic [1:0]   walk_rec_carrier,
  output logic [6:0]   walk_rec_addr,
  input  logic         walk_rec_gnt,
  input  logic [63:0]  walk_rec_data,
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
  input  logic         pc_done,
  output logic         map_done
);

  localparam int OWNERS = 4;

  // SUBFRAME OF THE MAPPING
  logic        begin_map;
  logic [1:0]  slot;
  logic [6:0]  subframe;
  logic        bank;
  logic [23:0] grants;
  logic        end_sent;
  logic        waiting;

  always_ff @(posedge clk) begin
    if (map_start) begin
      slot <= map_slot;
      case (map_slot)
        2'd0: begin
          subframe <= slot_t[6:0];
          bank <= slot_bank[0];
        end
        2'd1: begin
          subframe <= slot_t[13:7];
          bank <= slot_bank[1];
        end
        default: begin
          subframe <= slot_t[20:14];
          bank <= slot_bank[2];
        end
      endcase
    end
  end

  always_comb begin
    case (slot)
      2'd0: grants = slot_grants[23:0];
      2'd1: grants = slot_grants[47:24];
      default: grants = slot_grants[71:48];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      begin_map <= 1'b0;
      waiting <= 1'b0;
      map_done <= 1'b0;
    end else begin
      begin_map <= map_start;
      map_done <= waiting && pc_done;
      if (end_sent) begin
        waiting <= 1'b1;
      end else if (pc_done) begin
        waiting <= 1'b0;
      end
    end
  end

  // OWNER TABLE
  // A shift register of four owners with its head at entry 0, so the owner masks are formed straight from flops.
  // The head leaves when the pick stage takes it.
  logic        write;
  logic        write_end;
  logic [1:0]  write_carrier;
  logic [4:0]  write_grant;
  logic [7:0]  write_start;
  logic [10:0] write_subcarrier;
  logic [3:0]  write_classes;
  logic [3:0]  write_groups;
  logic [1:0]  write_weight;
  logic [11:0] write_before;
  logic [1:0]  write_emit;
  logic [1:0]  write_load;
  logic [7:0]  write_beam107;
  logic [7:0]  write_beam109;
  logic [2:0]  write_slot107;
  logic [2:0]  write_slot109;

  logic        owner_end [OWNERS];
  logic [1:0]  owner_carrier [OWNERS];
  logic [4:0]  owner_grant [OWNERS];
  logic [7:0]  owner_start [OWNERS];
  logic [10:0] owner_subcarrier [OWNERS];
  logic [3:0]  owner_classes [OWNERS];
  logic [3:0]  owner_groups [OWNERS];
  logic [1:0]  owner_weight [OWNERS];
  logic [11:0] owner_before [OWNERS];
  logic [1:0]  owner_emit [OWNERS];
  logic [1:0]  owner_load [OWNERS];
  logic [7:0]  owner_beam107 [OWNERS];
  logic [7:0]  owner_beam109 [OWNERS];
  logic [2:0]  owner_slot107 [OWNERS];
  logic [2:0]  owner_slot109 [OWNERS];

  logic [2:0]  pending;
  logic        owner_full;
  logic        owner_pop;
  logic [2:0]  write_entry;

  assign owner_full = pending == 3'(OWNERS);
  assign write_entry = pending - {2'd0, owner_pop};

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      pending <= 3'd0;
    end else begin
      pending <= pending + {2'd0, write} - {2'd0, owner_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < OWNERS; n++) begin
      if (write && (write_entry == 3'(n))) begin
        owner_end[n] <= write_end;
        owner_carrier[n] <= write_carrier;
        owner_grant[n] <= write_grant;
        owner_start[n] <= write_start;
        owner_subcarrier[n] <= write_subcarrier;
        owner_classes[n] <= write_classes;
        owner_groups[n] <= write_groups;
        owner_weight[n] <= write_weight;
        owner_before[n] <= write_before;
        owner_emit[n] <= write_emit;
        owner_load[n] <= write_load;
        owner_beam107[n] <= write_beam107;
        owner_beam109[n] <= write_beam109;
        owner_slot107[n] <= write_slot107;
        owner_slot109[n] <= write_slot109;
      end else if (owner_pop && (n < OWNERS - 1)) begin
        owner_end[n] <= owner_end[n + 1];
        owner_carrier[n] <= owner_carrier[n + 1];
        owner_grant[n] <= owner_grant[n + 1];
        owner_start[n] <= owner_start[n + 1];
        owner_subcarrier[n] <= owner_subcarrier[n + 1];
        owner_classes[n] <= owner_classes[n + 1];
        owner_groups[n] <= owner_groups[n + 1];
        owner_weight[n] <= owner_weight[n + 1];
        owner_before[n] <= owner_before[n + 1];
        owner_emit[n] <= owner_emit[n + 1];
        owner_load[n] <= owner_load[n + 1];
        owner_beam107[n] <= owner_beam107[n + 1];
        owner_beam109[n] <= owner_beam109[n + 1];
        owner_slot107[n] <= owner_slot107[n + 1];
        owner_slot109[n] <= owner_slot109[n + 1];
      end
    end
  end

  // RECORD SCAN
  epd_mapper_walk_scan #(
    .NUM_BEAM_SLOTS (NUM_BEAM_SLOTS)
  ) u_scan (
    .clk              (clk),
    .rst              (rst),
    .begin_map        (begin_map),
    .slot             (slot),
    .bank             (bank),
    .grants           (grants),
    .cfg_bank0        (cfg_bank0),
    .cfg_bank1        (cfg_bank1),
    .record_request   (walk_rec_req),
    .record_carrier   (walk_rec_carrier),
    .record_address   (walk_rec_addr),
    .record_grant     (walk_rec_gnt),
    .record_data      (walk_rec_data),
    .owner_full       (owner_full),
    .owner_write      (write),
    .owner_end        (write_end),
    .owner_carrier    (write_carrier),
    .owner_grant      (write_grant),
    .owner_start      (write_start),
    .owner_subcarrier (write_subcarrier),
    .owner_classes    (write_classes),
    .owner_groups     (write_groups),
    .owner_weight     (write_weight),
    .owner_before     (write_before),
    .owner_emit       (write_emit),
    .owner_load       (write_load),
    .owner_beam107    (write_beam107),
    .owner_beam109    (write_beam109),
    .owner_slot107    (write_slot107),
    .owner_slot109    (write_slot109)
  );

  // OWNER MASKS
  logic         item_valid;
  logic [1:0]   item_kind;
  logic [167:0] item_mask;
  logic [1:0]   item_carrier;
  logic [4:0]   item_grant;
  logic [7:0]   item_start;
  logic [10:0]  item_subcarrier;
  logic [3:0]   item_classes;
  logic [3:0]   item_groups;
  logic [1:0]   item_weight;
  logic [11:0]  item_before;
  logic [7:0]   item_beam;
  logic [2:0]   item_slot107;
  logic [2:0]   item_slot109;
  logic [167:0] kept_rows;
  logic [335:0] class_sums;
  logic         take;
  logic         pick_idle;
  logic         emit_idle;

  epd_mapper_walk_symbol u_symbol (
    .clk              (clk),
    .rst              (rst),
    .begin_map        (begin_map),
    .subframe         (subframe),
    .bank             (bank),
    .cfg_bank0        (cfg_bank0),
    .cfg_bank1        (cfg_bank1),
    .owner_ready      (pending != 3'd0),
    .owner_end        (owner_end[0]),
    .owner_carrier    (owner_carrier[0]),
    .owner_grant      (owner_grant[0]),
    .owner_start      (owner_start[0]),
    .owner_subcarrier (owner_subcarrier[0]),
    .owner_load       (owner_load[0]),
    .owner_beam107    (owner_beam107[0]),
    .owner_beam109    (owner_beam109[0]),
    .owner_slot107    (owner_slot107[0]),
    .owner_slot109    (owner_slot109[0]),
    .owner_classes    (owner_classes[0]),
    .owner_groups     (owner_groups[0]),
    .owner_weight     (owner_weight[0]),
    .owner_before     (owner_before[0]),
    .owner_emit       (owner_emit[0]),
    .owner_pop        (owner_pop),
    .emit_idle        (pick_idle && emit_idle),
    .take             (take),
    .item_valid       (item_valid),
    .item_kind        (item_kind),
    .item_mask        (item_mask),
    .item_carrier     (item_carrier),
    .item_grant       (item_grant),
    .item_start       (item_start),
    .item_subcarrier  (item_subcarrier),
    .item_classes     (item_classes),
    .item_groups      (item_groups),
    .item_weight      (item_weight),
    .item_before      (item_before),
    .item_beam        (item_beam),
    .item_slot107     (item_slot107),
    .item_slot109     (item_slot109),
    .kept_rows        (kept_rows),
    .class_sums       (class_sums)
  );

  // PICK
  logic        hold;
  logic        beat_valid;
  logic [1:0]  beat_kind;
  logic [7:0]  beat_beam;
  logic [2:0]  beat_slot;
  logic [1:0]  beat_carrier;
  logic [1:0]  lane_valid;
  logic [3:0]  lane_symbol [2];
  logic [3:0]  lane_position [2];
  logic [2:0]  lane_slot [2];
  logic [4:0]  lane_grant [2];
  logic [7:0]  lane_start [2];
  logic [10:0] lane_subcarrier [2];
  logic [3:0]  lane_classes [2];
  logic [1:0]  lane_weight [2];
  logic [11:0] lane_before [2];
  logic [11:0] lane_kept [2];
  logic [11:0] lane_owned [2];
  logic [15:0] lane_eregs [2];
  logic [23:0] lane_sums [2];

  epd_mapper_walk_pick u_pick (
    .clk             (clk),
    .rst             (rst),
    .begin_map       (begin_map),
    .hold            (hold),
    .item_valid      (item_valid),
    .item_kind       (item_kind),
    .item_mask       (item_mask),
    .item_carrier    (item_carrier),
    .item_grant      (item_grant),
    .item_start      (item_start),
    .item_subcarrier (item_subcarrier),
    .item_classes    (item_classes),
    .item_groups     (item_groups),
    .item_weight     (item_weight),
    .item_before     (item_before),
    .item_beam       (item_beam),
    .item_slot107    (item_slot107),
    .item_slot109    (item_slot109),
    .kept_rows       (kept_rows),
    .class_sums      (class_sums),
    .take            (take),
    .idle            (pick_idle),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_beam       (beat_beam),
    .beat_slot       (beat_slot),
    .beat_carrier    (beat_carrier),
    .lane_valid      (lane_valid),
    .lane_symbol     (lane_symbol),
    .lane_position   (lane_position),
    .lane_slot       (lane_slot),
    .lane_grant      (lane_grant),
    .lane_start      (lane_start),
    .lane_subcarrier (lane_subcarrier),
    .lane_classes    (lane_classes),
    .lane_weight     (lane_weight),
    .lane_before     (lane_before),
    .lane_kept       (lane_kept),
    .lane_owned      (lane_owned),
    .lane_eregs      (lane_eregs),
    .lane_sums       (lane_sums)
  );

  // RE EMISSION
  epd_mapper_walk_emit u_emit (
    .clk             (clk),
    .rst             (rst),
    .begin_map       (begin_map),
    .half            (subframe[0]),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_beam       (beat_beam),
    .beat_slot       (beat_slot),
    .beat_carrier    (beat_carrier),
    .lane_valid      (lane_valid),
    .lane_symbol     (lane_symbol),
    .lane_position   (lane_position),
    .lane_slot       (lane_slot),
    .lane_grant      (lane_grant),
    .lane_start      (lane_start),
    .lane_subcarrier (lane_subcarrier),
    .lane_classes    (lane_classes),
    .lane_weight     (lane_weight),
    .lane_before     (lane_before),
    .lane_kept       (lane_kept),
    .lane_owned      (lane_owned),
    .lane_eregs      (lane_eregs),
    .lane_sums       (lane_sums),
    .hold            (hold),
    .idle            (emit_idle),
    .complete        (complete),
    .walk_cb_req     (walk_cb_req),
    .walk_cb_carrier (walk_cb_carrier),
    .walk_cb_addr    (walk_cb_addr),
    .walk_cb_data    (walk_cb_data),
    .pc_valid        (pc_valid),
    .pc_ready        (pc_ready),
    .pc_kind         (pc_kind),
    .pc_beam         (pc_beam),
    .pc_mask         (pc_mask),
    .pc_addr0        (pc_addr0),
    .pc_addr1        (pc_addr1),
    .pc_bits0        (pc_bits0),
    .pc_bits1        (pc_bits1),
    .pc_slot0        (pc_slot0),
    .pc_slot1        (pc_slot1),
    .end_sent        (end_sent)
  );

endmodule
