// Occupancy of every carrier and open subframe, with the one-cycle blocking check and update.
module epd_alloc_check
  import epd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // STAGE 5
  input  logic                  select_uses,    // request for an open or opening subframe
  input  logic                  select_opens,   // item that opened its subframe
  input  logic [1:0]            select_carrier,
  input  logic                  select_parity,

  // STAGE 6
  input  logic [7:0]            cand_valid,
  input  logic [7:0][4:0]       cand_ecce,
  input  logic [7:0][3:0][1:0][3:0] group_select,
  input  logic [7:0][3:0][23:0] row_pairs,
  input  logic [23:0]           centre,         // region pairs on the centre six PRBs, in subframes 0 and 5
  input  logic [2:0]            level,
  input  logic                  distributed,
  input  logic [1:0]            log_n,
  input  logic [3:0][5:0]       group_count,    // REs of one ECCE of group q
  input  logic [1:0][6:0]       pair_count,     // groups 0 and 1, groups 2 and 3
  input  logic [7:0]            all_count,

  // STAGE 7
  output logic                  granted,
  output logic                  capped,
  output logic [4:0]            grant_ecce,
  output logic [10:0]           grant_bits,
  output logic [4:0]            grant_index
);

  localparam int BANKS = 2 * CARRIERS;
  localparam int BITS = REGION_PAIRS * EREGS;

  // BANK SELECTION
  // Bank b = 2 * carrier + t[0]. An open marks the banks of its parity stale, in pipeline order, so
  // items ahead of the open keep their banks. A stale bank reads as empty, and the first request
  // that uses it writes it whole, so the occupancy flops are never cleared.
  logic [BANKS-1:0] stale;
  logic [BANKS-1:0] stale_marked;
  logic [BANKS-1:0] bank_used;
  logic [BANKS-1:0] write_select;
  logic             view_stale;
  logic             view_same;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stale_marked[b] = stale[b] || (select_opens && (b[0] == select_parity));
      bank_used[b] = select_uses && (3'(b) == {select_carrier, select_parity});
    end
  end

  assign view_stale = |(bank_used & stale_marked);
  assign view_same = |(bank_used & write_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= '1;
      write_select <= '0;
    end else begin
      stale <= stale_marked & ~bank_used;
      write_select <= bank_used;
    end
  end

  // OCCUPANCY AND GRANT COUNTS
  // The view holds the bank of the request in the check stage, loaded a cycle ahead from the bank
  // flops, or from the update when both requests use one bank. The loop then runs from the view
  // back to the view, and the bank choice stays out of it.
  logic [BANKS-1:0][BITS-1:0] occupancy;
  logic [BANKS-1:0][5:0]      grants;
  logic [BITS-1:0]            occupancy_fetched;
  logic [5:0]                 grants_fetched;
  logic [BITS-1:0]            view;
  logic [5:0]                 view_grants;
  logic [BITS-1:0]            occupancy_updated;
  logic [5:0]                 grants_updated;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    epd_alloc_stage #(.WIDTH(BITS)) u_occupancy (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (write_select[b]),
      .d       (occupancy_updated),
      .q       (occupancy[b])
    );
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_select[b]) begin
        grants[b] <= grants_updated;
      end
    end
  end

  always_comb begin
    occupancy_fetched = '0;
    grants_fetched = '0;
    for (int b = 0; b < BANKS; b++) begin
      occupancy_fetched = occupancy_fetched | (occupancy[b] & {BITS{bank_used[b]}});
      grants_fetched = grants_fetched | (grants[b] & {6{bank_used[b]}});
    end
  end

  epd_alloc_stage #(.WIDTH(BITS + 6)) u_view (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (select_uses),
    .d       (view_stale ? '0 : (view_same ? {grants_updated, occupancy_updated}
                                            : {grants_fetched, occupancy_fetched})),
    .q       ({view_grants, view})
  );

  // CHECK
  // A candidate on the centre six PRBs in subframe 0 or 5 fails here, beside the occupancy test.
  // That gives the grants of presetting those occupancy bits when the subframe opens, and keeps
  // the preset off the loop.
  logic [7:0][BITS-1:0]  mask;
  logic [7:0]            central;
  logic [7:0]            free;
  logic [7:0]            pick;

  for (genvar m = 0; m < 8; m++) begin : candidate
    for (genvar r = 0; r < REGION_PAIRS; r++) begin : pair
      for (genvar e = 0; e < EREGS; e++) begin : ereg
        assign mask[m][EREGS*r + e] = group_select[m][e / 4][r / 12][e % 4] && row_pairs[m][e / 4][r];
      end
    end
    assign central[m] = ((row_pairs[m][0] | row_pairs[m][1] | row_pairs[m][2] | row_pairs[m][3]) & centre) != '0;
    assign free[m] = cand_valid[m] && !central[m] && ((view & mask[m]) == '0);
  end

  // A carrier holds at most 32 grants in a subframe, so bit 5 alone marks the cap.
  logic cap;

  assign cap = view_grants[5];

  always_comb begin
    pick = '0;
    for (int m = 7; m >= 0; m--) begin
      if (free[m]) begin
        pick = 8'(1) << m;
      end
    end
    if (cap) begin
      pick = '0;
    end
  end

  // E OF EACH CANDIDATE
  // Every ECCE covers one EREG of each row in one group. A candidate holds one group, an aligned
  // pair of groups or all four, with the same power-of-two number of ECCEs in each.
  logic [2:0]       log_repeat;
  logic [7:0][10:0] cand_bits;

  always_comb begin
    if (distributed) begin
      log_repeat = (level < 3'(log_n)) ? level : 3'(log_n);
    end else begin
      log_repeat = (level >= 3'd2) ? level - 3'd2 : 3'd0;
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [7:0] group_sum;
      if (group_select[m][0][0] == 4'b1111) begin
        group_sum = all_count;
      end else if (group_select[m][0][0] == 4'b0011) begin
        group_sum = 8'(pair_count[0]);
      end else if (group_select[m][0][0] == 4'b1100) begin
        group_sum = 8'(pair_count[1]);
      end else begin
        group_sum = 8'd0;
        for (int q = 0; q < 4; q++) begin
          group_sum = group_sum | (8'(group_count[q]) & {8{group_select[m][0][0][q]}});
        end
      end
      cand_bits[m] = 11'({group_sum, 1'b0}) << log_repeat;
    end
  end

  // UPDATE
  logic [3:0][1:0][3:0] winner_groups;
  logic [3:0][23:0]  winner_rows;
  logic [4:0]        winner_ecce;
  logic [10:0]       winner_bits;
  logic [BITS-1:0]   winner_mask;

  always_comb begin
    winner_groups = '0;
    winner_rows = '0;
    winner_ecce = '0;
    winner_bits = '0;
    for (int m = 0; m < 8; m++) begin
      winner_groups = winner_groups | (group_select[m] & {32{pick[m]}});
      winner_rows = winner_rows | (row_pairs[m] & {96{pick[m]}});
      winner_ecce = winner_ecce | (cand_ecce[m] & {5{pick[m]}});
      winner_bits = winner_bits | (cand_bits[m] & {11{pick[m]}});
    end
  end

  for (genvar r = 0; r < REGION_PAIRS; r++) begin : winner_pair
    for (genvar e = 0; e < EREGS; e++) begin : ereg
      assign winner_mask[EREGS*r + e] = winner_groups[e / 4][r / 12][e % 4] && winner_rows[e / 4][r];
    end
  end

  assign occupancy_updated = view | winner_mask;
  assign grants_updated = view_grants + 6'(|pick);

  // STAGE 7 REGISTER
  always_ff @(posedge clk) begin
    granted <= |pick;
    capped <= cap;
    grant_ecce <= winner_ecce;
    grant_bits <= winner_bits;
    grant_index <= view_grants[4:0];
  end

endmodule
