// EREG masks of the candidates, kept as EREG groups and per-row region pair vectors.
module epd_alloc_mask
  import epd_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  // STAGE 5
  input  logic                  valid,
  input  logic [7:0]            cand_exists,
  input  logic [2:0]            size_fits,
  input  logic [2:0][7:0][4:0]  ecce_by_size,
  input  logic [23:0][2:0]      pair_index,
  input  logic [2:0]            key_mask,
  input  logic [1:0]            group_mask,
  input  logic [2:0]            pair_mask,
  input  logic                  double_step,
  input  logic [1:0]            log_n,
  input  logic                  distributed,
  input  logic [23:0]           bitmap,

  // STAGE 6
  // Candidate m holds EREG q + 4j of region pair r when group_select[m][j][r / 12][q] and
  // row_pairs[m][j][r]. The group bits are kept once per row and half region, so that each copy
  // drives twelve pairs of the check.
  output logic [7:0]            cand_valid,
  output logic [7:0][4:0]       cand_ecce_out,
  output logic [7:0][3:0][1:0][3:0] group_select,
  output logic [7:0][3:0][23:0] row_pairs
);

  logic [2:0] step;           // set PRB step between the EREGs of a distributed ECCE

  assign step = double_step ? 3'd2 : 3'd1;

  // FIRST ECCES FOR THE SET SIZE
  logic [7:0][4:0] cand_ecce;
  logic            fits;

  assign cand_ecce = ecce_by_size[log_n - 2'd1];
  assign fits = size_fits[log_n - 2'd1];

  // ECCE KEY OF EACH ROW AND REGION PAIR
  // EREG q + 4j of set PRB i belongs to ECCE 4i + q (localized) or qN + ((i - j * step) mod N)
  // (distributed), and a candidate is an aligned block of L ECCEs.
  logic [3:0][23:0][2:0] pair_key;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int r = 0; r < REGION_PAIRS; r++) begin
        if (distributed) begin
          pair_key[j][r] = (pair_index[r] - 3'(j) * step) & pair_mask;
        end else begin
          pair_key[j][r] = pair_index[r];
        end
      end
    end
  end

  // CANDIDATE VECTORS
  logic [7:0][3:0]       group_next;
  logic [7:0][3:0][1:0][3:0] group_copies;
  logic [7:0][3:0][23:0] rows_next;
  logic [7:0]            valid_next;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [2:0]  target;
      logic [1:0]  group_base;
      target = distributed ? (cand_ecce[m][2:0] & pair_mask) : cand_ecce[m][4:2];
      group_base = distributed ? 2'(cand_ecce[m] >> log_n) : cand_ecce[m][1:0];
      for (int q = 0; q < 4; q++) begin
        group_next[m][q] = ((2'(q) ^ group_base) & ~group_mask) == 2'd0;
      end
      for (int j = 0; j < 4; j++) begin
        group_copies[m][j][0] = group_next[m];
        group_copies[m][j][1] = group_next[m];
      end
      for (int j = 0; j < 4; j++) begin
        for (int r = 0; r < REGION_PAIRS; r++) begin
          rows_next[m][j][r] = bitmap[r] && (((pair_key[j][r] ^ target) & key_mask) == 3'd0);
        end
      end
      valid_next[m] = cand_exists[m] && fits;
    end
  end

  // STAGE 6 REGISTER
  epd_alloc_stage #(.WIDTH(8 * (1 + 5 + 32 + 96))) u_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid),
    .d       ({valid_next, cand_ecce, group_copies, rows_next}),
    .q       ({cand_valid, cand_ecce_out, group_select, row_pairs})
  );

endmodule
