// First ECCEs of the candidates of a request, from its UE context, level and candidate count.
module epd_alloc_candidate
  import epd_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic [CFG_BITS-1:0] cfg_bank0,
  input  logic [CFG_BITS-1:0] cfg_bank1,

  // STAGE 3
  input  logic                early_valid,
  input  logic                early_bank,
  input  logic [1:0]          early_carrier,
  input  logic                early_set,
  input  logic [2:0]          early_level,

  // STAGE 4
  input  logic                valid,
  input  logic                eligible,      // request for an open or opening subframe
  input  logic                bank,
  input  logic [1:0]          carrier,
  input  logic [2:0]          level,
  input  logic [3:0]          subframe,
  input  logic                ctx_usable,
  input  logic [4:0]          ctx_y_low,     // Y(k) mod 32
  input  logic [23:0]         ctx_bitmap,
  input  logic                ctx_dist,
  input  logic [8:0]          ctx_nid,

  // STAGE 5
  // First ECCEs are given for N = 2, 4 and 8, and the mask stage picks them by log_n. That keeps
  // the pair count, which needs the whole bitmap, off the sums of this stage.
  output logic [7:0]          cand_exists,   // for a level that fits the set
  output logic [2:0]          size_fits,     // level fits N = 2, 4, 8
  output logic [2:0][7:0][4:0] ecce_by_size,
  output logic [23:0][2:0]    pair_index,    // set PRB index of each region pair in the set
  output logic [23:0]         centre,        // region pairs on the centre six PRBs, in subframes 0 and 5
  output logic [2:0]          key_mask,      // set PRB index bits that a candidate fixes
  output logic [1:0]          group_mask,    // EREG group bits that a candidate leaves free
  output logic [2:0]          pair_mask,     // N - 1
  output logic                double_step,   // distributed ECCEs step by two set PRBs (N = 8)
  output logic                usable,
  output logic [1:0]          log_n,
  output logic                distributed,
  output logic [8:0]          nid,
  output logic [23:0]         bitmap
);

  // CANDIDATE COUNT
  logic [CFG_CARRIER_BITS-1:0] early_cfg;
  logic [3:0]                  early_count;
  logic [3:0]                  count;

  assign early_cfg = carrier_cfg(early_bank ? cfg_bank1 : cfg_bank0, early_carrier);
  assign early_count = cand_count(early_cfg, early_set, early_level);

  epd_alloc_stage #(.WIDTH(4)) u_count (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (early_valid),
    .d       (early_count),
    .q       (count)
  );

  // SET PRB INDEX OF EACH REGION PAIR
  // Counted in quads of four pairs, with balanced sums, so that no carry chain runs across the
  // region. Only indices 0 to 7 matter, so the sums are taken modulo 8.
  logic [5:0][2:0]  quad_count;
  logic [5:0][2:0]  quad_before;
  logic [2:0]       first_half;
  logic [2:0]       second_half;
  logic [23:0][2:0] index_next;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      quad_count[g] = (3'(ctx_bitmap[4*g]) + 3'(ctx_bitmap[4*g + 1]))
                    + (3'(ctx_bitmap[4*g + 2]) + 3'(ctx_bitmap[4*g + 3]));
    end
    first_half = quad_count[0] + quad_count[1];
    second_half = quad_count[2] + quad_count[3];
    quad_before[0] = 3'd0;
    quad_before[1] = quad_count[0];
    quad_before[2] = first_half;
    quad_before[3] = first_half + quad_count[2];
    quad_before[4] = first_half + second_half;
    quad_before[5] = first_half + (second_half + quad_count[4]);
    for (int g = 0; g < 6; g++) begin
      index_next[4*g] = quad_before[g];
      index_next[4*g + 1] = quad_before[g] + 3'(ctx_bitmap[4*g]);
      index_next[4*g + 2] = quad_before[g] + (3'(ctx_bitmap[4*g]) + 3'(ctx_bitmap[4*g + 1]));
      index_next[4*g + 3] = quad_before[g] + ((3'(ctx_bitmap[4*g]) + 3'(ctx_bitmap[4*g + 1]))
                                              + 3'(ctx_bitmap[4*g + 2]));
    end
  end

  // SET SIZE
  // A usable set has 2, 4 or 8 pairs, so two thresholds tell them apart. They are taken on
  // thermometer codes that saturate at 5, which need no carries.
  logic [5:0][4:0] quad_level;
  logic [4:0]      set_level;
  logic [1:0]      log_pairs;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      quad_level[g] = level_of_count(quad_count[g]);
    end
    set_level = merge_levels(merge_levels(merge_levels(quad_level[0], quad_level[1]),
                                          merge_levels(quad_level[2], quad_level[3])),
                             merge_levels(quad_level[4], quad_level[5]));
  end

  assign log_pairs = set_level[4] ? 2'd3 : (set_level[2] ? 2'd2 : 2'd1);

  // FIRST ECCES FOR EACH SET SIZE
  // Worked out for N = 2, 4 and 8 at once, and the mask stage picks one by the pair count.
  logic [2:0][7:0][4:0] ecce_next;
  logic [2:0]           fits_by_size;

  always_comb begin
    for (int size = 0; size < 3; size++) begin
      logic [2:0] log_positions;
      logic [2:0] shift_down;
      logic [4:0] position_mask;
      fits_by_size[size] = (level <= 3'd4) && (level <= 3'(size + 3));
      log_positions = 3'(size + 3) - level;
      shift_down = 3'd5 - log_positions;
      position_mask = 5'((6'd1 << log_positions) - 6'd1);
      for (int m = 0; m < 8; m++) begin
        logic [4:0] offset;
        logic [4:0] position;
        offset = candidate_offset(3'(m), count) >> shift_down;
        position = (ctx_y_low + offset) & position_mask;
        ecce_next[size][m] = position << level;
      end
    end
  end

  logic [7:0] exists_next;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      exists_next[m] = eligible && ctx_usable && (4'(m) < count);
    end
  end

  // SHAPE OF THE SET AND LEVEL
  // A candidate is an aligned block of L ECCEs. The ECCE number splits into a set PRB index and an
  // EREG group, and the bits of L - 1 are the ones that a candidate leaves free.
  logic [4:0] level_mask;
  logic [2:0] pair_mask_next;
  logic [2:0] key_mask_next;
  logic [1:0] group_mask_next;

  assign level_mask = 5'((6'd1 << level) - 6'd1);
  assign pair_mask_next = 3'((4'd1 << log_pairs) - 4'd1);
  assign key_mask_next = ctx_dist ? (~level_mask[2:0] & pair_mask_next) : ~level_mask[4:2];
  assign group_mask_next = ctx_dist ? 2'(level_mask >> log_pairs) : level_mask[1:0];

  // CENTRE SIX PRBS
  logic [6:0]                  base_prb;
  logic                        sync_subframe;
  logic [23:0]                 centre_next;

  assign base_prb = bank ? cfg_bank1[CFG_CARRIER_BITS*carrier + CFG_BASE_PRB +: 7]
                         : cfg_bank0[CFG_CARRIER_BITS*carrier + CFG_BASE_PRB +: 7];
  assign sync_subframe = (subframe == 4'd0) || (subframe == 4'd5);

  always_comb begin
    for (int r = 0; r < REGION_PAIRS; r++) begin
      logic [7:0] prb;
      prb = 8'(base_prb) + 8'(r);
      centre_next[r] = sync_subframe && (prb >= 8'd47) && (prb <= 8'd52);
    end
  end

  // STAGE 5 REGISTER
  epd_alloc_stage #(.WIDTH(273)) u_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid),
    .d       ({exists_next, fits_by_size, ecce_next, index_next, centre_next, key_mask_next, group_mask_next,
               pair_mask_next, log_pairs == 2'd3, ctx_usable, log_pairs, ctx_dist, ctx_nid, ctx_bitmap}),
    .q       ({cand_exists, size_fits, ecce_by_size, pair_index, centre, key_mask, group_mask, pair_mask,
               double_step, usable, log_n, distributed, nid, bitmap})
  );

  // THERMOMETER CODES
  // Bit k is set when at least k + 1 pairs are counted.
  function automatic logic [4:0] level_of_count(input logic [2:0] ones);
    for (int k = 0; k < 5; k++) begin
      level_of_count[k] = ones > 3'(k);
    end
  endfunction

  function automatic logic [4:0] merge_levels(input logic [4:0] a, input logic [4:0] b);
    for (int k = 0; k < 5; k++) begin
      merge_levels[k] = a[k] || b[k];
      for (int i = 0; i < k; i++) begin
        merge_levels[k] = merge_levels[k] || (a[i] && b[k - 1 - i]);
      end
    end
  endfunction

  // OFFSET OF CANDIDATE m OUT OF M, IN UNITS OF 1/32 OF THE POSITIONS
  // floor(m * Q / M) equals this value shifted down by log2(32 / Q), because Q divides 32.
  function automatic logic [4:0] candidate_offset(input logic [2:0] m, input logic [3:0] candidates);
    candidate_offset = 5'd0;
    for (int c = 1; c <= 8; c++) begin
      for (int i = 0; i < c; i++) begin
        if ((candidates == 4'(c)) && (m == 3'(i))) begin
          candidate_offset = 5'((32 * i) / c);
        end
      end
    end
  endfunction

endmodule
