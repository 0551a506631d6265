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
  // Four entries: the owner being stepped, the one before it (still read by the emit stages) and two written ahead.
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

  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  pending;
  logic        owner_full;
  logic        owner_pop;
  logic [1:0]  symbol_entry;
  logic [1:0]  grant_entry;

  assign owner_full = pending >= 2'(OWNERS - 1);

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      pending <= 2'd0;
    end else begin
      if (write) begin
        write_index <= (write_index == 2'(OWNERS - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (owner_pop) begin
        read_index <= (read_index == 2'(OWNERS - 1)) ? 2'd0 : read_index + 2'd1;
      end
      pending <= pending + {1'b0, write} - {1'b0, owner_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      owner_end[write_index] <= write_end;
      owner_carrier[write_index] <= write_carrier;
      owner_grant[write_index] <= write_grant;
      owner_start[write_index] <= write_start;
      owner_subcarrier[write_index] <= write_subcarrier;
      owner_classes[write_index] <= write_classes;
      owner_groups[write_index] <= write_groups;
      owner_weight[write_index] <= write_weight;
      owner_before[write_index] <= write_before;
      owner_emit[write_index] <= write_emit;
      owner_load[write_index] <= write_load;
      owner_beam107[write_index] <= write_beam107;
      owner_beam109[write_index] <= write_beam109;
      owner_slot107[write_index] <= write_slot107;
      owner_slot109[write_index] <= write_slot109;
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

  // SYMBOL STEPS
  logic        item_valid;
  logic [1:0]  item_kind;
  logic [1:0]  item_entry;
  logic [3:0]  item_symbol;
  logic        item_first;
  logic [11:0] item_full;
  logic [11:0] item_remain;
  logic [11:0] item_counts;
  logic        take;

  epd_mapper_walk_symbol u_symbol (
    .clk           (clk),
    .rst           (rst),
    .begin_map     (begin_map),
    .subframe      (subframe),
    .bank          (bank),
    .cfg_bank0     (cfg_bank0),
    .cfg_bank1     (cfg_bank1),
    .owner_ready   (pending != 2'd0),
    .owner_index   (read_index),
    .owner_end     (owner_end[read_index]),
    .owner_carrier (owner_carrier[read_index]),
    .owner_load    (owner_load[read_index]),
    .owner_beam107 (owner_beam107[read_index]),
    .owner_beam109 (owner_beam109[read_index]),
    .owner_slot107 (owner_slot107[read_index]),
    .owner_slot109 (owner_slot109[read_index]),
    .owner_classes (owner_classes[read_index]),
    .owner_groups  (owner_groups[read_index]),
    .owner_emit    (owner_emit[read_index]),
    .owner_pop     (owner_pop),
    .take          (take),
    .item_valid    (item_valid),
    .item_kind     (item_kind),
    .item_entry    (item_entry),
    .item_symbol   (item_symbol),
    .item_first    (item_first),
    .item_full     (item_full),
    .item_remain   (item_remain),
    .item_counts   (item_counts)
  );

  // RE EMISSION
  epd_mapper_walk_emit u_emit (
    .clk              (clk),
    .rst              (rst),
    .begin_map        (begin_map),
    .half             (subframe[0]),
    .item_valid       (item_valid),
    .item_kind        (item_kind),
    .item_entry       (item_entry),
    .item_symbol      (item_symbol),
    .item_first       (item_first),
    .item_full        (item_full),
    .item_remain      (item_remain),
    .item_counts      (item_counts),
    .take             (take),
    .symbol_entry     (symbol_entry),
    .symbol_slot107   (owner_slot107[symbol_entry]),
    .symbol_slot109   (owner_slot109[symbol_entry]),
    .symbol_weight    (owner_weight[symbol_entry]),
    .symbol_before    (owner_before[symbol_entry]),
    .grant_entry      (grant_entry),
    .grant_carrier    (owner_carrier[grant_entry]),
    .grant_index      (owner_grant[grant_entry]),
    .grant_start      (owner_start[grant_entry]),
    .grant_subcarrier (owner_subcarrier[grant_entry]),
    .complete         (complete),
    .walk_cb_req      (walk_cb_req),
    .walk_cb_carrier  (walk_cb_carrier),
    .walk_cb_addr     (walk_cb_addr),
    .walk_cb_data     (walk_cb_data),
    .pc_valid         (pc_valid),
    .pc_ready         (pc_ready),
    .pc_kind          (pc_kind),
    .pc_beam          (pc_beam),
    .pc_mask          (pc_mask),
    .pc_addr0         (pc_addr0),
    .pc_addr1         (pc_addr1),
    .pc_bits0         (pc_bits0),
    .pc_bits1         (pc_bits1),
    .pc_slot0         (pc_slot0),
    .pc_slot1         (pc_slot1),
    .end_sent         (end_sent)
  );

endmodule
