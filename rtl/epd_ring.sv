// Configuration ring unit: the ring node, the crossings to the core clock and the configuration banks.
module epd_ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         scan_en,

  // RING FRAMES
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [1:0]   ring_in_hop,
  input  logic [11:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_done,
  input  logic         ring_in_busy,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [1:0]   ring_out_hop,
  output logic [11:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_done,
  output logic         ring_out_busy,

  // CONFIGURATION
  output logic [511:0] cfg_bank0,
  output logic [511:0] cfg_bank1,
  output logic         cfg_in_force,
  input  logic [1:0]   bank_busy,

  // CONTEXT WRITES
  output logic         ctxw_valid,
  input  logic         ctxw_ready,
  output logic [7:0]   ctxw_ue,
  output logic         ctxw_set,
  output logic         ctxw_enable,
  output logic [15:0]  ctxw_rnti,
  output logic [8:0]   ctxw_nid,
  output logic         ctxw_dist,
  output logic [23:0]  ctxw_bitmap,
  input  logic         ctxw_done
);

  logic         commit_req;
  logic         ctx_req;
  logic         commit_ack;
  logic         ctx_ack;
  logic [511:0] shadow;
  logic [7:0]   held_ue;
  logic         held_set;
  logic         held_enable;
  logic [15:0]  held_rnti;
  logic [8:0]   held_nid;
  logic         held_dist;
  logic [23:0]  held_bitmap;

  logic         core_commit_req;
  logic         core_ctx_req;
  logic         core_ring_reset;
  logic         ring_commit_ack;
  logic         ring_ctx_ack;
  logic         ring_core_reset;
  logic         ring_bank_in_force;

  // RING DOMAIN
  epd_ring_node u_node (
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
    .commit_ack     (ring_commit_ack),
    .ctx_ack        (ring_ctx_ack),
    .core_in_reset  (ring_core_reset),
    .bank_in_force  (ring_bank_in_force),
    .commit_req     (commit_req),
    .ctx_req        (ctx_req),
    .shadow         (shadow),
    .held_ue        (held_ue),
    .held_set       (held_set),
    .held_enable    (held_enable),
    .held_rnti      (held_rnti),
    .held_nid       (held_nid),
    .held_dist      (held_dist),
    .held_bitmap    (held_bitmap)
  );

  // CROSSINGS
  // Each bit is a level from a flop of the other domain. The shadow and the held context are not
  // synchronized: they stay still while their request is up.
  epd_sync #(
    .WIDTH (3)
  ) u_to_core (
    .clk (clk),
    .d   ({ring_rst, ctx_req, commit_req}),
    .q   ({core_ring_reset, core_ctx_req, core_commit_req})
  );

  epd_sync #(
    .WIDTH (4)
  ) u_to_ring (
    .clk (ring_clk),
    .d   ({cfg_in_force, rst, ctx_ack, commit_ack}),
    .q   ({ring_bank_in_force, ring_core_reset, ring_ctx_ack, ring_commit_ack})
  );

  // CORE DOMAIN
  epd_ring_core u_core (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .commit_req    (core_commit_req),
    .ctx_req       (core_ctx_req),
    .ring_in_reset (core_ring_reset),
    .commit_ack    (commit_ack),
    .ctx_ack       (ctx_ack),
    .shadow        (shadow),
    .held_ue       (held_ue),
    .held_set      (held_set),
    .held_enable   (held_enable),
    .held_rnti     (held_rnti),
    .held_nid      (held_nid),
    .held_dist     (held_dist),
    .held_bitmap   (held_bitmap),
    .cfg_bank0     (cfg_bank0),
    .cfg_bank1     (cfg_bank1),
    .cfg_in_force  (cfg_in_force),
    .bank_busy     (bank_busy),
    .ctxw_valid    (ctxw_valid),
    .ctxw_ready    (ctxw_ready),
    .ctxw_ue       (ctxw_ue),
    .ctxw_set      (ctxw_set),
    .ctxw_enable   (ctxw_enable),
    .ctxw_rnti     (ctxw_rnti),
    .ctxw_nid      (ctxw_nid),
    .ctxw_dist     (ctxw_dist),
    .ctxw_bitmap   (ctxw_bitmap),
    .ctxw_done     (ctxw_done)
  );

endmodule
