// EPDCCH allocator, RE mapper and 16-antenna precoder for four LTE-Advanced carriers.
module epdcch #(
  parameter int NUM_BEAM_SLOTS = 2,
  parameter int SCAN_CHAINS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // DCI REQUESTS AND CLOSE
  input  logic                   dci_valid,
  output logic                   dci_ready,
  input  logic                   dci_close,
  input  logic [1:0]             dci_carrier,
  input  logic [2:0]             dci_frame,
  input  logic [3:0]             dci_subframe,
  input  logic [7:0]             dci_ue,
  input  logic                   dci_set,
  input  logic [2:0]             dci_level,
  input  logic [7:0]             dci_beam,

  // GRANTS, BLOCKS AND MAPPED REPORTS
  output logic                   gnt_valid,
  input  logic                   gnt_ready,
  output logic [1:0]             gnt_kind,
  output logic [2:0]             gnt_reason,
  output logic [1:0]             gnt_carrier,
  output logic [2:0]             gnt_frame,
  output logic [3:0]             gnt_subframe,
  output logic [7:0]             gnt_ue,
  output logic                   gnt_set,
  output logic [2:0]             gnt_level,
  output logic [1:0]             gnt_slot,
  output logic [4:0]             gnt_index,
  output logic [4:0]             gnt_ecce,
  output logic [10:0]            gnt_bits,

  // CODED BITS
  input  logic                   cb_valid,
  output logic                   cb_ready,
  input  logic [1:0]             cb_carrier,
  input  logic [1:0]             cb_slot,
  input  logic [4:0]             cb_index,
  input  logic                   cb_last,
  input  logic [63:0]            cb_data,

  // BEAM WEIGHTS
  input  logic                   bw_valid,
  output logic                   bw_ready,
  input  logic [7:0]             bw_beam,
  input  logic [2:0]             bw_word,
  input  logic                   bw_last,
  input  logic [63:0]            bw_data,

  // RE OUTPUT
  output logic                   re_valid,
  input  logic                   re_ready,
  output logic [1:0]             re_mask,
  output logic [16:0]            re_addr0,
  output logic [16:0]            re_addr1,
  output logic [1023:0]          re_data,

  // CONFIGURATION RING
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic [1:0]             ring_in_hop,
  input  logic [11:0]            ring_in_addr,
  input  logic [31:0]            ring_in_data,
  input  logic                   ring_in_done,
  input  logic                   ring_in_busy,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic [1:0]             ring_out_hop,
  output logic [11:0]            ring_out_addr,
  output logic [31:0]            ring_out_data,
  output logic                   ring_out_done,
  output logic                   ring_out_busy,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  import epd_pkg::*;

  // RESETS
  logic rst;
  logic ring_rst;

  epd_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  epd_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  // CONFIGURATION
  logic [CFG_BITS-1:0] cfg_bank0;
  logic [CFG_BITS-1:0] cfg_bank1;
  logic                cfg_in_force;
  logic [1:0]          bank_busy;

  // UE CONTEXT WRITES
  logic        ctxw_valid;
  logic        ctxw_ready;
  logic [7:0]  ctxw_ue;
  logic        ctxw_set;
  logic        ctxw_enable;
  logic [15:0] ctxw_rnti;
  logic [8:0]  ctxw_nid;
  logic        ctxw_dist;
  logic [23:0] ctxw_bitmap;
  logic        ctxw_done;

  // HASH LOOKUPS
  logic        sf_open;
  logic [6:0]  sf_open_t;
  logic        hash_ready;
  logic        lookup_valid;
  logic [7:0]  lookup_ue;
  logic        lookup_set;
  logic [6:0]  lookup_t;
  logic        ctx_usable;
  logic [16:0] ctx_y;
  logic [23:0] ctx_bitmap;
  logic        ctx_dist;
  logic [8:0]  ctx_nid;

  // SLOTS AND RECORDS
  logic [5:0]   slot_state;
  logic [20:0]  slot_t;
  logic [2:0]   slot_bank;
  logic [71:0]  slot_grants;
  logic         map_start;
  logic [1:0]   map_slot;
  logic         map_done;
  logic [3:0]   rec_req;
  logic [27:0]  rec_addr;
  logic [3:0]   rec_gnt;
  logic [255:0] rec_data;

  // PRECODER STREAM
  logic        pc_valid;
  logic        pc_ready;
  logic [1:0]  pc_kind;
  logic [7:0]  pc_beam;
  logic [1:0]  pc_mask;
  logic [16:0] pc_addr0;
  logic [16:0] pc_addr1;
  logic [1:0]  pc_bits0;
  logic [1:0]  pc_bits1;
  logic [2:0]  pc_slot0;
  logic [2:0]  pc_slot1;
  logic        pc_done;

  // UNITS
  epd_ring u_ring (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_done   (ring_in_done),
    .ring_in_busy   (ring_in_busy),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_done  (ring_out_done),
    .ring_out_busy  (ring_out_busy),
    .cfg_bank0      (cfg_bank0),
    .cfg_bank1      (cfg_bank1),
    .cfg_in_force   (cfg_in_force),
    .bank_busy      (bank_busy),
    .ctxw_valid     (ctxw_valid),
    .ctxw_ready     (ctxw_ready),
    .ctxw_ue        (ctxw_ue),
    .ctxw_set       (ctxw_set),
    .ctxw_enable    (ctxw_enable),
    .ctxw_rnti      (ctxw_rnti),
    .ctxw_nid       (ctxw_nid),
    .ctxw_dist      (ctxw_dist),
    .ctxw_bitmap    (ctxw_bitmap),
    .ctxw_done      (ctxw_done)
  );

  epd_hash u_hash (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sf_open      (sf_open),
    .sf_open_t    (sf_open_t),
    .hash_ready   (hash_ready),
    .lookup_valid (lookup_valid),
    .lookup_ue    (lookup_ue),
    .lookup_set   (lookup_set),
    .lookup_t     (lookup_t),
    .ctx_usable   (ctx_usable),
    .ctx_y        (ctx_y),
    .ctx_bitmap   (ctx_bitmap),
    .ctx_dist     (ctx_dist),
    .ctx_nid      (ctx_nid),
    .ctxw_valid   (ctxw_valid),
    .ctxw_ready   (ctxw_ready),
    .ctxw_ue      (ctxw_ue),
    .ctxw_set     (ctxw_set),
    .ctxw_enable  (ctxw_enable),
    .ctxw_rnti    (ctxw_rnti),
    .ctxw_nid     (ctxw_nid),
    .ctxw_dist    (ctxw_dist),
    .ctxw_bitmap  (ctxw_bitmap),
    .ctxw_done    (ctxw_done)
  );

  epd_alloc u_alloc (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .dci_valid    (dci_valid),
    .dci_ready    (dci_ready),
    .dci_close    (dci_close),
    .dci_carrier  (dci_carrier),
    .dci_frame    (dci_frame),
    .dci_subframe (dci_subframe),
    .dci_ue       (dci_ue),
    .dci_set      (dci_set),
    .dci_level    (dci_level),
    .dci_beam     (dci_beam),
    .gnt_valid    (gnt_valid),
    .gnt_ready    (gnt_ready),
    .gnt_kind     (gnt_kind),
    .gnt_reason   (gnt_reason),
    .gnt_carrier  (gnt_carrier),
    .gnt_frame    (gnt_frame),
    .gnt_subframe (gnt_subframe),
    .gnt_ue       (gnt_ue),
    .gnt_set      (gnt_set),
    .gnt_level    (gnt_level),
    .gnt_slot     (gnt_slot),
    .gnt_index    (gnt_index),
    .gnt_ecce     (gnt_ecce),
    .gnt_bits     (gnt_bits),
    .cfg_bank0    (cfg_bank0),
    .cfg_bank1    (cfg_bank1),
    .cfg_in_force (cfg_in_force),
    .bank_busy    (bank_busy),
    .sf_open      (sf_open),
    .sf_open_t    (sf_open_t),
    .hash_ready   (hash_ready),
    .lookup_valid (lookup_valid),
    .lookup_ue    (lookup_ue),
    .lookup_set   (lookup_set),
    .lookup_t     (lookup_t),
    .ctx_usable   (ctx_usable),
    .ctx_y        (ctx_y),
    .ctx_bitmap   (ctx_bitmap),
    .ctx_dist     (ctx_dist),
    .ctx_nid      (ctx_nid),
    .slot_state   (slot_state),
    .slot_t       (slot_t),
    .slot_bank    (slot_bank),
    .slot_grants  (slot_grants),
    .map_start    (map_start),
    .map_slot     (map_slot),
    .map_done     (map_done),
    .rec_req      (rec_req),
    .rec_addr     (rec_addr),
    .rec_gnt      (rec_gnt),
    .rec_data     (rec_data)
  );

  epd_mapper #(
    .NUM_BEAM_SLOTS (NUM_BEAM_SLOTS)
  ) u_mapper (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cb_valid    (cb_valid),
    .cb_ready    (cb_ready),
    .cb_carrier  (cb_carrier),
    .cb_slot     (cb_slot),
    .cb_index    (cb_index),
    .cb_last     (cb_last),
    .cb_data     (cb_data),
    .slot_state  (slot_state),
    .slot_t      (slot_t),
    .slot_bank   (slot_bank),
    .slot_grants (slot_grants),
    .map_start   (map_start),
    .map_slot    (map_slot),
    .map_done    (map_done),
    .rec_req     (rec_req),
    .rec_addr    (rec_addr),
    .rec_gnt     (rec_gnt),
    .rec_data    (rec_data),
    .cfg_bank0   (cfg_bank0),
    .cfg_bank1   (cfg_bank1),
    .pc_valid    (pc_valid),
    .pc_ready    (pc_ready),
    .pc_kind     (pc_kind),
    .pc_beam     (pc_beam),
    .pc_mask     (pc_mask),
    .pc_addr0    (pc_addr0),
    .pc_addr1    (pc_addr1),
    .pc_bits0    (pc_bits0),
    .pc_bits1    (pc_bits1),
    .pc_slot0    (pc_slot0),
    .pc_slot1    (pc_slot1),
    .pc_done     (pc_done)
  );

  epd_precoder #(
    .NUM_BEAM_SLOTS (NUM_BEAM_SLOTS)
  ) u_precoder (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .bw_valid  (bw_valid),
    .bw_ready  (bw_ready),
    .bw_beam   (bw_beam),
    .bw_word   (bw_word),
    .bw_last   (bw_last),
    .bw_data   (bw_data),
    .pc_valid  (pc_valid),
    .pc_ready  (pc_ready),
    .pc_kind   (pc_kind),
    .pc_beam   (pc_beam),
    .pc_mask   (pc_mask),
    .pc_addr0  (pc_addr0),
    .pc_addr1  (pc_addr1),
    .pc_bits0  (pc_bits0),
    .pc_bits1  (pc_bits1),
    .pc_slot0  (pc_slot0),
    .pc_slot1  (pc_slot1),
    .pc_done   (pc_done),
    .re_valid  (re_valid),
    .re_ready  (re_ready),
    .re_mask   (re_mask),
    .re_addr0  (re_addr0),
    .re_addr1  (re_addr1),
    .re_data   (re_data)
  );

  // SCAN OUTPUTS
  // The chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
