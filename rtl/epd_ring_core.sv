// Core side of the configuration ring: the two configuration banks, commits and context writes.
module epd_ring_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // RING REQUESTS, SYNCHRONIZED, AND THEIR HELD DATA
  input  logic         commit_req,
  input  logic         ctx_req,
  input  logic         ring_in_reset,
  output logic         commit_ack,
  output logic         ctx_ack,
  input  logic [511:0] shadow,
  input  logic [7:0]   held_ue,
  input  logic         held_set,
  input  logic         held_enable,
  input  logic [15:0]  held_rnti,
  input  logic [8:0]   held_nid,
  input  logic         held_dist,
  input  logic [23:0]  held_bitmap,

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

  logic       target;
  logic       commit_take;
  logic [1:0] bank_load;
  logic       bank0_clk;
  logic       bank1_clk;
  logic       ctx_take;
  logic       ctx_wait;
  logic       ctx_clk;

  // COMMIT
  // The shadow stays still while the request is up. A ring reset clears it, so the copy is not started once
  // the ring reset is seen here; that happens well before the shadow clears, one ring clock later.
  // In core reset no subframe is in flight, so the copy does not wait for the bank.
  assign target = !cfg_in_force;
  assign commit_take = commit_req && !commit_ack && !ring_in_reset && (rst || !bank_busy[target]);

  always_ff @(posedge clk) begin
    if (commit_take) begin
      commit_ack <= 1'b1;
    end else if (rst) begin
      commit_ack <= commit_req;
    end else if (!commit_req) begin
      commit_ack <= 1'b0;
    end
  end

  // The bank in force has no reset, since neither reset may change it. After power-up it is either bank until
  // the first commit, which the configuration needs anyway.
  always_ff @(posedge clk) begin
    if (commit_take) begin
      cfg_in_force <= target;
    end
  end

  // BANKS
  assign bank_load[0] = commit_take && !target;
  assign bank_load[1] = commit_take && target;

  epd_clock_gate u_bank0_gate (
    .clk       (clk),
    .enable    (bank_load[0]),
    .scan_en   (scan_en),
    .gated_clk (bank0_clk)
  );

  epd_clock_gate u_bank1_gate (
    .clk       (clk),
    .enable    (bank_load[1]),
    .scan_en   (scan_en),
    .gated_clk (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    cfg_bank0 <= shadow;
  end

  always_ff @(posedge bank1_clk) begin
    cfg_bank1 <= shadow;
  end

  // CONTEXT WRITE
  // Taken into core registers at once and handed to the hash unit. The acknowledge rises when the write is
  // taken and falls only after the hash unit's done pulse, so the ring keeps the pending bit set even when a
  // ring reset has withdrawn the request meanwhile. A core reset drops a write in progress.
  assign ctx_take = ctx_req && !ctx_ack && !ring_in_reset && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctxw_valid <= 1'b0;
      ctx_wait <= 1'b0;
      ctx_ack <= ctx_req;
    end else begin
      if (ctx_take) begin
        ctxw_valid <= 1'b1;
      end else if (ctxw_ready) begin
        ctxw_valid <= 1'b0;
      end

      if (ctxw_valid && ctxw_ready) begin
        ctx_wait <= 1'b1;
      end else if (ctxw_done) begin
        ctx_wait <= 1'b0;
      end

      if (ctx_take) begin
        ctx_ack <= 1'b1;
      end else if (!ctx_req && !ctxw_valid && !ctx_wait) begin
        ctx_ack <= 1'b0;
      end
    end
  end

  epd_clock_gate u_ctx_gate (
    .clk       (clk),
    .enable    (ctx_take),
    .scan_en   (scan_en),
    .gated_clk (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctxw_ue <= held_ue;
    ctxw_set <= held_set;
    ctxw_enable <= held_enable;
    ctxw_rnti <= held_rnti;
    ctxw_nid <= held_nid;
    ctxw_dist <= held_dist;
    ctxw_bitmap <= held_bitmap;
  end

endmodule
