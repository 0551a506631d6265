// Resource elements left in each EREG group of a pair, for the carrier and subframe of a request.
module epd_alloc_skip
  import epd_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [4:1]                  stage_valid,
  input  logic [CFG_CARRIER_BITS-1:0] cfg,          // stage 1
  input  logic [6:0]                  t,            // stage 1
  output logic [3:0][5:0]             group_count,  // stage 5, REs of one ECCE of group q
  output logic [1:0][6:0]             pair_count,   // groups 0 and 1, groups 2 and 3
  output logic [7:0]                  all_count     // all four groups
);

  // STAGE 2: CONFIGURATION FIELDS
  logic [54:0] fields;
  logic [8:0]  cell_id;
  logic [1:0]  crs_ports;
  logic [2:0]  start_symbol;
  logic        nzp_enable;
  logic [1:0]  nzp_ports;
  logic [4:0]  nzp_config;
  logic [7:0]  nzp_isub;
  logic [9:0]  zp_bitmap;
  logic [7:0]  zp_isub;
  logic [6:0]  subframe_t;

  epd_alloc_stage #(.WIDTH(55)) u_fields (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[1]),
    .d       ({cfg[CFG_CELL_ID +: 9], cfg[CFG_CRS_PORTS +: 2], cfg[CFG_START +: 3], cfg[CFG_NZP_ENABLE],
               cfg[CFG_NZP_PORTS +: 2], cfg[CFG_NZP_CONFIG +: 5], cfg[CFG_NZP_ISUB +: 8],
               cfg[CFG_ZP_BITMAP +: 10], cfg[CFG_ZP_ISUB +: 8], t}),
    .q       (fields)
  );

  assign {cell_id, crs_ports, start_symbol, nzp_enable, nzp_ports, nzp_config, nzp_isub, zp_bitmap, zp_isub,
          subframe_t} = fields;

  // STAGE 3: SUBFRAME TESTS
  logic [2:0] v_shift;
  logic       nzp_active;
  logic       zp_active;
  logic [25:0] rules;

  assign v_shift = 3'(cell_id % 9'd6);
  assign nzp_active = nzp_enable && csi_present(nzp_isub, subframe_t);
  assign zp_active = (zp_bitmap != 10'd0) && csi_present(zp_isub, subframe_t);

  epd_alloc_stage #(.WIDTH(26)) u_rules (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[2]),
    .d       ({start_symbol, crs_ports, v_shift, nzp_active, nzp_ports, nzp_config,
               zp_active ? zp_bitmap : 10'd0}),
    .q       (rules)
  );

  // STAGE 4: REs LEFT PER EREG
  // Presence in the subframe is already folded into the rules, so the shared rule is evaluated
  // with both subframe configurations at 0 and t = 0, where CSI-RS is always present.
  logic [CFG_CARRIER_BITS-1:0]           rule_cfg;
  logic [POSITIONS-1:0]                   kept;
  logic [EREGS-1:0][3:0]                  ereg_count;
  logic [EREGS-1:0][3:0]                  ereg_count_q;

  always_comb begin
    rule_cfg = '0;
    rule_cfg[CFG_START +: 3] = rules[25:23];
    rule_cfg[CFG_CRS_PORTS +: 2] = rules[22:21];
    rule_cfg[CFG_CELL_ID +: 9] = {6'd0, rules[20:18]};
    rule_cfg[CFG_NZP_ENABLE] = rules[17];
    rule_cfg[CFG_NZP_PORTS +: 2] = rules[16:15];
    rule_cfg[CFG_NZP_CONFIG +: 5] = rules[14:10];
    rule_cfg[CFG_ZP_BITMAP +: 10] = rules[9:0];
  end

  always_comb begin
    int position;
    position = 0;
    kept = '0;
    for (int l = 0; l < 14; l++) begin
      for (int k = 0; k < 12; k++) begin
        if (!is_dmrs(4'(k), 4'(l))) begin
          kept[position] = !re_skipped(rule_cfg, 7'd0, 4'(k), 4'(l));
          position = position + 1;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < EREGS; e++) begin
      ereg_count[e] = count_nine({kept[e + 128], kept[e + 112], kept[e + 96], kept[e + 80], kept[e + 64],
                                  kept[e + 48], kept[e + 32], kept[e + 16], kept[e]});
    end
  end

  epd_alloc_stage #(.WIDTH(64)) u_ereg_count (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[3]),
    .d       (ereg_count),
    .q       (ereg_count_q)
  );

  // STAGE 5: REs PER EREG GROUP
  // A candidate holds one group, an aligned pair of groups or all four, so those sums are ready
  // before the grant is known.
  logic [3:0][5:0] group_sum;
  logic [1:0][6:0] pair_sum;
  logic [7:0]      all_sum;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      group_sum[q] = (6'(ereg_count_q[q]) + 6'(ereg_count_q[q + 4]))
                   + (6'(ereg_count_q[q + 8]) + 6'(ereg_count_q[q + 12]));
    end
    pair_sum[0] = 7'(group_sum[0]) + 7'(group_sum[1]);
    pair_sum[1] = 7'(group_sum[2]) + 7'(group_sum[3]);
    all_sum = 8'(pair_sum[0]) + 8'(pair_sum[1]);
  end

  epd_alloc_stage #(.WIDTH(46)) u_group_count (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[4]),
    .d       ({group_sum, pair_sum, all_sum}),
    .q       ({group_count, pair_count, all_count})
  );

  // ONES IN NINE BITS
  function automatic logic [3:0] count_nine(input logic [8:0] bits);
    logic [1:0] low;
    logic [1:0] middle;
    logic [1:0] high;
    low = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
    middle = 2'(bits[3]) + 2'(bits[4]) + 2'(bits[5]);
    high = 2'(bits[6]) + 2'(bits[7]) + 2'(bits[8]);
    count_nine = 4'(low) + 4'(middle) + 4'(high);
  endfunction

endmodule
