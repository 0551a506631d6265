// UE contexts of both EPDCCH sets and their search-space hash of TS 36.213 section 9.1.4.
module epd_hash (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SUBFRAME OPENINGS
  input  logic        sf_open,
  input  logic [6:0]  sf_open_t,
  output logic        hash_ready,

  // LOOKUPS
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_ue,
  input  logic        lookup_set,
  input  logic [6:0]  lookup_t,
  output logic        ctx_usable,
  output logic [16:0] ctx_y,
  output logic [23:0] ctx_bitmap,
  output logic        ctx_dist,
  output logic [8:0]  ctx_nid,

  // CONTEXT WRITES
  input  logic        ctxw_valid,
  output logic        ctxw_ready,
  input  logic [7:0]  ctxw_ue,
  input  logic        ctxw_set,
  input  logic        ctxw_enable,
  input  logic [15:0] ctxw_rnti,
  input  logic [8:0]  ctxw_nid,
  input  logic        ctxw_dist,
  input  logic [23:0] ctxw_bitmap,
  output logic        ctxw_done
);

  // CONTEXT WORD
  localparam int RNTI = 0;
  localparam int NID = 16;
  localparam int DIST = 25;
  localparam int BITMAP = 26;
  localparam int VALID = 50;
  localparam int TAG0 = 51;
  localparam int TAG1 = 57;

  // Hash state word: Y of the even subframe in [16:0], of the odd one in [33:17].
  localparam int STATE_BITS = 34;

  logic        eng_read;
  logic        eng_write;
  logic        eng_clear;
  logic        eng_write_state;
  logic        eng_first;
  logic        eng_set;
  logic [7:0]  eng_ue;
  logic [6:0]  eng_t;
  logic [15:0] eng_rnti;
  logic [8:0]  eng_nid;
  logic        eng_dist;
  logic [23:0] eng_bitmap;
  logic        eng_valid;
  logic [5:0]  eng_tag0;
  logic [5:0]  eng_tag1;
  logic [16:0] eng_y0;
  logic [16:0] eng_y1;
  logic        eng_grant;

  logic [1:0]  lookup_hit;
  logic [1:0]  eng_access;
  logic [1:0]  ctx_ce;
  logic [1:0]  ctx_we;
  logic [1:0]  state_ce;
  logic [1:0]  state_we;
  logic [7:0]  ctx_addr [2];
  logic [63:0] ctx_wdata;
  logic [STATE_BITS-1:0] state_wdata;
  logic [63:0] ctx_rdata [2];
  logic [STATE_BITS-1:0] state_rdata [2];

  logic        issue;
  logic [15:0] lookup_constant;
  logic [15:0] engine_constant;

  logic        s1_valid;
  logic        s1_engine;
  logic        s1_first;
  logic        s1_set;
  logic        s1_half;
  logic [5:0]  s1_tag;
  logic [15:0] s1_constant;

  logic [63:0] read_ctx;
  logic [STATE_BITS-1:0] read_state;
  logic [5:0]  read_tag;

  logic        s2_valid;
  logic        s2_engine;
  logic        s2_half;
  logic [5:0]  s2_tag;
  logic [23:0] s2_low_product;
  logic [23:0] s2_high_product;
  logic        s2_match;
  logic [16:0] s2_stored;
  logic        s2_ctx_valid;
  logic [23:0] s2_bitmap;
  logic [8:0]  s2_nid;
  logic        s2_dist;

  logic [31:0] product;
  logic [15:0] product_low;
  logic [15:0] product_high;
  logic [16:0] reduced;
  logic [4:0]  pair_count;

  logic        s3_valid;
  logic        s3_engine;
  logic        s3_half;
  logic [5:0]  s3_tag;

  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;

  // BACKGROUND ENGINE
  epd_hash_engine u_engine (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sf_open         (sf_open),
    .sf_open_t       (sf_open_t),
    .hash_ready      (hash_ready),
    .ctxw_valid      (ctxw_valid),
    .ctxw_ready      (ctxw_ready),
    .ctxw_ue         (ctxw_ue),
    .ctxw_set        (ctxw_set),
    .ctxw_enable     (ctxw_enable),
    .ctxw_rnti       (ctxw_rnti),
    .ctxw_nid        (ctxw_nid),
    .ctxw_dist       (ctxw_dist),
    .ctxw_bitmap     (ctxw_bitmap),
    .ctxw_done       (ctxw_done),
    .eng_read        (eng_read),
    .eng_write       (eng_write),
    .eng_clear       (eng_clear),
    .eng_write_state (eng_write_state),
    .eng_first       (eng_first),
    .eng_set         (eng_set),
    .eng_ue          (eng_ue),
    .eng_t           (eng_t),
    .eng_rnti        (eng_rnti),
    .eng_nid         (eng_nid),
    .eng_dist        (eng_dist),
    .eng_bitmap      (eng_bitmap),
    .eng_valid       (eng_valid),
    .eng_tag0        (eng_tag0),
    .eng_tag1        (eng_tag1),
    .eng_y0          (eng_y0),
    .eng_y1          (eng_y1),
    .eng_grant       (eng_grant),
    .capture         (s1_valid && s1_engine && s1_first),
    .capture_rnti    (read_ctx[RNTI +: 16]),
    .capture_nid     (read_ctx[NID +: 9]),
    .capture_dist    (read_ctx[DIST]),
    .capture_bitmap  (read_ctx[BITMAP +: 24]),
    .capture_valid   (read_ctx[VALID]),
    .capture_tag0    (read_ctx[TAG0 +: 6]),
    .capture_tag1    (read_ctx[TAG1 +: 6]),
    .capture_y0      (read_state[16:0]),
    .capture_y1      (read_state[33:17]),
    .result          (s3_valid && s3_engine),
    .result_half     (s3_half),
    .result_tag      (s3_tag),
    .result_y        (ctx_y)
  );

  // ACCESS ARBITRATION
  // Lookups always win. An engine read needs the shared pipeline, so it waits for a cycle without any lookup,
  // and so does a clear, which writes both sets; an engine write only avoids the set being looked up.
  assign lookup_hit[0] = lookup_valid && !lookup_set;
  assign lookup_hit[1] = lookup_valid && lookup_set;

  always_comb begin
    eng_grant = 1'b0;
    if (eng_read || eng_clear) begin
      eng_grant = !lookup_valid;
    end else if (eng_write) begin
      eng_grant = !lookup_hit[eng_set];
    end
  end

  assign eng_access[0] = eng_grant && (eng_clear || !eng_set);
  assign eng_access[1] = eng_grant && (eng_clear || eng_set);

  // MACRO PORTS
  assign ctx_wdata = {1'b0, eng_tag1, eng_tag0, eng_valid, eng_bitmap, eng_dist, eng_nid, eng_rnti};
  assign state_wdata = {eng_y1, eng_y0};

  for (genvar p = 0; p < 2; p++) begin : g_set
    assign ctx_ce[p] = lookup_hit[p] || eng_access[p];
    assign ctx_we[p] = eng_access[p] && (eng_write || eng_clear);
    assign state_ce[p] = lookup_hit[p] || (eng_access[p] && (eng_read || eng_write_state));
    assign state_we[p] = eng_access[p] && eng_write_state;
    assign ctx_addr[p] = lookup_hit[p] ? lookup_ue : eng_ue;

    epd_sram_256x64 u_context (
      .clk   (clk),
      .ce    (ctx_ce[p]),
      .we    (ctx_we[p]),
      .addr  (ctx_addr[p]),
      .wdata (ctx_wdata),
      .rdata (ctx_rdata[p])
    );

    epd_sram_256x34 u_state (
      .clk   (clk),
      .ce    (state_ce[p]),
      .we    (state_we[p]),
      .addr  (ctx_addr[p]),
      .wdata (state_wdata),
      .rdata (state_rdata[p])
    );
  end

  // STAGE 0, ISSUE
  assign issue = lookup_valid || (eng_grant && eng_read);
  assign lookup_constant = hash_constant(lookup_set, lookup_t);
  assign engine_constant = hash_constant(eng_set, eng_t);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  epd_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_engine <= !lookup_valid;
    s1_first <= eng_first;
    s1_set <= lookup_valid ? lookup_set : eng_set;
    s1_half <= lookup_valid ? lookup_t[0] : eng_t[0];
    s1_tag <= lookup_valid ? lookup_t[6:1] : eng_t[6:1];
    s1_constant <= lookup_valid ? lookup_constant : engine_constant;
  end

  // STAGE 1, MACRO READ AND PARTIAL PRODUCTS
  // The product is split by constant byte, to leave room for the macro read ahead of it.
  assign read_ctx = s1_set ? ctx_rdata[1] : ctx_rdata[0];
  assign read_state = s1_set ? state_rdata[1] : state_rdata[0];
  assign read_tag = s1_half ? read_ctx[TAG1 +: 6] : read_ctx[TAG0 +: 6];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  epd_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_engine <= s1_engine;
    s2_half <= s1_half;
    s2_tag <= s1_tag;
    s2_low_product <= read_ctx[RNTI +: 16] * s1_constant[7:0];
    s2_high_product <= read_ctx[RNTI +: 16] * s1_constant[15:8];
    s2_match <= read_tag == s1_tag;
    s2_stored <= s1_half ? read_state[33:17] : read_state[16:0];
    s2_ctx_valid <= read_ctx[VALID];
    s2_bitmap <= read_ctx[BITMAP +: 24];
    s2_nid <= read_ctx[NID +: 9];
    s2_dist <= read_ctx[DIST];
  end

  // STAGE 2, SUM AND REDUCTION MOD 65537
  // The product stays below 2^32, so high * 2^16 + low folds once to low - high, and a negative
  // difference takes 65537 back.
  assign product = {8'd0, s2_low_product} + {s2_high_product, 8'd0};
  assign product_low = product[15:0];
  assign product_high = product[31:16];

  always_comb begin
    if (product_low >= product_high) begin
      reduced = {1'b0, product_low - product_high};
    end else begin
      reduced = {1'b0, product_low} + 17'd65537 - {1'b0, product_high};
    end
  end

  always_comb begin
    pair_count = '0;
    for (int i = 0; i < 24; i++) begin
      pair_count = pair_count + {4'd0, s2_bitmap[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  epd_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  // A state half whose subframe tag matches holds Y of exactly that subframe; any other is recomputed.
  always_ff @(posedge stage3_clk) begin
    s3_engine <= s2_engine;
    s3_half <= s2_half;
    s3_tag <= s2_tag;
    ctx_y <= s2_match ? s2_stored : reduced;
    ctx_usable <= s2_ctx_valid && ((pair_count == 5'd2) || (pair_count == 5'd4) || (pair_count == 5'd8));
    ctx_bitmap <= s2_bitmap;
    ctx_nid <= s2_nid;
    ctx_dist <= s2_dist;
  end

  // HASH CONSTANTS
  // A^(k+1) mod 65537 for subframe k, so that Y(k) = constant * RNTI mod 65537 from Y(-1) = RNTI.
  function automatic logic [15:0] hash_constant(input logic set, input logic [6:0] t);
    logic [3:0] k;
    k = 4'(t % 7'd10);
    case ({set, k})
      5'h00: hash_constant = 16'd39827;   // 39827^1
      5'h01: hash_constant = 16'd63455;   // 39827^2
      5'h02: hash_constant = 16'd50028;
      5'h03: hash_constant = 16'd9282;
      5'h04: hash_constant = 16'd45534;
      5'h05: hash_constant = 16'd8291;
      5'h06: hash_constant = 16'd30251;
      5'h07: hash_constant = 16'd39906;
      5'h08: hash_constant = 16'd64012;
      5'h09: hash_constant = 16'd16624;   // 39827^10
      5'h10: hash_constant = 16'd39829;   // 39829^1
      5'h11: hash_constant = 16'd26156;   // 39829^2
      5'h12: hash_constant = 16'd56709;
      5'h13: hash_constant = 16'd61130;
      5'h14: hash_constant = 16'd47220;
      5'h15: hash_constant = 16'd10091;
      5'h16: hash_constant = 16'd41555;
      5'h17: hash_constant = 16'd22697;
      5'h18: hash_constant = 16'd46972;
      5'h19: hash_constant = 16'd28586;   // 39829^10
      default: hash_constant = 16'd0;
    endcase
  endfunction

endmodule
