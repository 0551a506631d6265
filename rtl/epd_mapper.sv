// Mapper unit with the coded-bit buffer, its writer and the walker that feeds the precoder.
module epd_mapper #(
  parameter int NUM_BEAM_SLOTS = 4
) (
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
  input  logic [2:0]   slot_bank,
  input  logic [71:0]  slot_grants,
  input  logic         map_start,
  input  logic [1:0]   map_slot,
  output logic         map_done,

  output logic [3:0]   rec_req,
  output logic [27:0]  rec_addr,
  input  logic [3:0]   rec_gnt,
  input  logic [255:0] rec_data,

  input  logic [511:0] cfg_bank0,
  input  logic [511:0] cfg_bank1,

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
  input  logic         pc_done
);

  import epd_pkg::*;

  // writer
  logic         wr_rec_req;
  logic [1:0]   wr_rec_carrier;
  logic [6:0]   wr_rec_addr;
  logic         wr_rec_gnt;
  logic [63:0]  wr_rec_data;
  logic [1:0]   wr_rec_carrier_q;
  logic         wr_cb_req;
  logic         wr_cb_we;
  logic [1:0]   wr_cb_carrier;
  logic [7:0]   wr_cb_addr;
  logic [63:0]  wr_cb_wdata;
  logic         wr_cb_gnt;
  logic [63:0]  wr_cb_rdata;
  logic [1:0]   wr_cb_carrier_q;
  logic [383:0] complete_all;

  // walker
  logic [127:0] complete;
  logic         walk_rec_req;
  logic [1:0]   walk_rec_carrier;
  logic [6:0]   walk_rec_addr;
  logic         walk_rec_gnt;
  logic [63:0]  walk_rec_data;
  logic [1:0]   walk_rec_carrier_q;
  logic         walk_cb_req;
  logic [1:0]   walk_cb_carrier;
  logic [7:0]   walk_cb_addr;
  logic [63:0]  walk_cb_data;
  logic [1:0]   walk_cb_carrier_q;

  // buffer
  logic [3:0]   cb_walk;
  logic [3:0]   cb_write;
  logic [3:0]   cb_ce;
  logic [3:0]   cb_we;
  logic [7:0]   cb_addr [CARRIERS];
  logic [63:0]  cb_rdata [CARRIERS];
  logic [3:0]   rec_walk;
  logic [3:0]   rec_write;
  logic [1:0]   mapped_slot;
  logic [1:0]   flag_slot;

  // WRITER
  epd_mapper_writer u_writer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cb_valid       (cb_valid),
    .cb_ready       (cb_ready),
    .cb_carrier     (cb_carrier),
    .cb_slot        (cb_slot),
    .cb_index       (cb_index),
    .cb_last        (cb_last),
    .cb_data        (cb_data),
    .slot_state     (slot_state),
    .slot_t         (slot_t),
    .slot_grants    (slot_grants),
    .wr_rec_req     (wr_rec_req),
    .wr_rec_carrier (wr_rec_carrier),
    .wr_rec_addr    (wr_rec_addr),
    .wr_rec_gnt     (wr_rec_gnt),
    .wr_rec_data    (wr_rec_data),
    .wr_cb_req      (wr_cb_req),
    .wr_cb_we       (wr_cb_we),
    .wr_cb_carrier  (wr_cb_carrier),
    .wr_cb_addr     (wr_cb_addr),
    .wr_cb_wdata    (wr_cb_wdata),
    .wr_cb_gnt      (wr_cb_gnt),
    .wr_cb_rdata    (wr_cb_rdata),
    .complete_all   (complete_all)
  );

  // WALKER
  epd_mapper_walk #(
    .NUM_BEAM_SLOTS (NUM_BEAM_SLOTS)
  ) u_walk (
    .clk              (clk),
    .rst              (rst),
    .map_start        (map_start),
    .map_slot         (map_slot),
    .slot_t           (slot_t),
    .slot_bank        (slot_bank),
    .slot_grants      (slot_grants),
    .cfg_bank0        (cfg_bank0),
    .cfg_bank1        (cfg_bank1),
    .complete         (complete),
    .walk_rec_req     (walk_rec_req),
    .walk_rec_carrier (walk_rec_carrier),
    .walk_rec_addr    (walk_rec_addr),
    .walk_rec_gnt     (walk_rec_gnt),
    .walk_rec_data    (walk_rec_data),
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
    .pc_done          (pc_done),
    .map_done         (map_done)
  );

  // COMPLETE FLAGS OF THE MAPPED SLOT
  // The slot given with map_start selects at once, so the walker never sees another slot's flags.
  always_ff @(posedge clk) begin
    if (map_start) begin
      mapped_slot <= map_slot;
    end
  end

  assign flag_slot = map_start ? map_slot : mapped_slot;

  always_comb begin
    complete = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (flag_slot == 2'(s)) begin
        complete = complete_all[128*s +: 128];
      end
    end
  end

  // GRANT RECORD PORTS
  // The walker goes first on each carrier's port; the writer takes a cycle that the walker leaves.
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      rec_walk[c] = walk_rec_req && (walk_rec_carrier == 2'(c));
      rec_write[c] = wr_rec_req && (wr_rec_carrier == 2'(c));
      rec_req[c] = rec_walk[c] || rec_write[c];
      rec_addr[7*c +: 7] = rec_walk[c] ? walk_rec_addr : wr_rec_addr;
    end
  end

  assign walk_rec_gnt = walk_rec_req && rec_gnt[walk_rec_carrier];
  assign wr_rec_gnt = wr_rec_req && rec_gnt[wr_rec_carrier] && !rec_walk[wr_rec_carrier];

  always_ff @(posedge clk) begin
    walk_rec_carrier_q <= walk_rec_carrier;
    wr_rec_carrier_q <= wr_rec_carrier;
  end

  assign walk_rec_data = rec_data[64*walk_rec_carrier_q +: 64];
  assign wr_rec_data = rec_data[64*wr_rec_carrier_q +: 64];

  // CODED-BIT MACROS
  // Walker reads always win a carrier's macro; the writer's read or write waits for a free cycle.
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      cb_walk[c] = walk_cb_req && (walk_cb_carrier == 2'(c));
      cb_write[c] = wr_cb_req && (wr_cb_carrier == 2'(c)) && !cb_walk[c];
      cb_ce[c] = cb_walk[c] || cb_write[c];
      cb_we[c] = cb_write[c] && wr_cb_we;
      cb_addr[c] = cb_walk[c] ? walk_cb_addr : wr_cb_addr;
    end
  end

  assign wr_cb_gnt = !cb_walk[wr_cb_carrier];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_buffer
    epd_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (cb_ce[c]),
      .we    (cb_we[c]),
      .addr  (cb_addr[c]),
      .wdata (wr_cb_wdata),
      .rdata (cb_rdata[c])
    );
  end

  always_ff @(posedge clk) begin
    walk_cb_carrier_q <= walk_cb_carrier;
    wr_cb_carrier_q <= wr_cb_carrier;
  end

  assign walk_cb_data = cb_rdata[walk_cb_carrier_q];
  assign wr_cb_rdata = cb_rdata[wr_cb_carrier_q];

endmodule
