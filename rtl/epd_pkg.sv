// Shared constants, configuration layout and resource-element rules of the EPDCCH block.
package epd_pkg;

  // SIZES
  localparam int CARRIERS = 4;
  localparam int REGION_PAIRS = 24;
  localparam int EREGS = 16;
  localparam int POSITIONS = 144;
  localparam int SLOTS = 3;
  localparam int MAX_GRANTS = 32;
  localparam int HASH_LATENCY = 3;

  // GNT KINDS AND BLOCK REASONS
  localparam logic [1:0] KIND_GRANT = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_MAPPED = 2'd2;
  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_SUBFRAME = 3'd1;
  localparam logic [2:0] REASON_CONTEXT = 3'd2;
  localparam logic [2:0] REASON_CAP = 3'd3;
  localparam logic [2:0] REASON_CANDIDATE = 3'd4;
  localparam logic [2:0] REASON_CLOSE_ORDER = 3'd5;

  // CARRIER CONFIGURATION LAYOUT
  // One carrier takes 128 bits of a bank; carrier c sits at [128c +: 128].
  localparam int CFG_CARRIER_BITS = 128;
  localparam int CFG_BITS = CARRIERS * CFG_CARRIER_BITS;
  localparam int CFG_CELL_ID = 0;       // 9 bits
  localparam int CFG_CRS_PORTS = 9;     // 2 bits, code 0..2 for 1, 2, 4 ports
  localparam int CFG_START = 11;        // 3 bits
  localparam int CFG_BASE_PRB = 14;     // 7 bits
  localparam int CFG_NZP_ENABLE = 21;   // 1 bit
  localparam int CFG_NZP_PORTS = 22;    // 2 bits, code 0..2 for 1 or 2, 4, 8 ports
  localparam int CFG_NZP_CONFIG = 24;   // 5 bits
  localparam int CFG_NZP_ISUB = 29;     // 8 bits
  localparam int CFG_ZP_BITMAP = 37;    // 10 bits
  localparam int CFG_ZP_ISUB = 47;      // 8 bits
  localparam int CFG_CAND0 = 55;        // 20 bits, 4 per level
  localparam int CFG_CAND1 = 75;        // 20 bits
  localparam int CFG_DBEAM = 95;        // 32 bits: set 0 port 107, set 0 port 109, set 1 port 107, set 1 port 109

  // GRANT RECORD LAYOUT (one 64-bit word of the carrier's record macro)
  localparam int REC_BITMAP = 0;        // 24 bits, the set's PRB pairs in the region
  localparam int REC_ECCE = 24;         // 5 bits, first ECCE
  localparam int REC_LEVEL = 29;        // 3 bits, level code
  localparam int REC_DIST = 32;         // 1 bit
  localparam int REC_BEAM = 33;         // 8 bits: beam if localized, set in bit 0 if distributed
  localparam int REC_START = 41;        // 8 bits, start in 32-bit units of the carrier's buffer half
  localparam int REC_TAIL = 49;         // 6 bits, E mod 64
  localparam int REC_NID = 55;          // 9 bits, scrambling identity

  function automatic logic [CFG_CARRIER_BITS-1:0] carrier_cfg(input logic [CFG_BITS-1:0] bank, input logic [1:0] carrier);
    carrier_cfg = bank[carrier * CFG_CARRIER_BITS +: CFG_CARRIER_BITS];
  endfunction

  // CANDIDATE COUNT M OF SET p AT LEVEL CODE lc, LIMITED TO 8
  function automatic logic [3:0] cand_count(input logic [CFG_CARRIER_BITS-1:0] cfg, input logic set, input logic [2:0] lc);
    logic [3:0] raw;
    raw = cfg[(set ? CFG_CAND1 : CFG_CAND0) + 4 * lc +: 4];
    if (lc > 3'd4) begin
      cand_count = 4'd0;
    end else if (raw > 4'd8) begin
      cand_count = 4'd8;
    end else begin
      cand_count = raw;
    end
  endfunction

  // DISTRIBUTED BEAM OF SET p AND PORT 107 (port109 = 0) OR 109 (port109 = 1)
  function automatic logic [7:0] dist_beam(input logic [CFG_CARRIER_BITS-1:0] cfg, input logic set, input logic port109);
    dist_beam = cfg[CFG_DBEAM + 16 * set + 8 * port109 +: 8];
  endfunction

  // POSITION p TO SUBCARRIER k AND SYMBOL l
  // Positions run over the 144 non-DMRS REs, k first, then l.
  function automatic logic is_dmrs(input logic [3:0] k, input logic [3:0] l);
    logic dmrs_symbol;
    logic dmrs_carrier;
    dmrs_symbol = (l == 4'd5) || (l == 4'd6) || (l == 4'd12) || (l == 4'd13);
    dmrs_carrier = (k == 4'd0) || (k == 4'd1) || (k == 4'd5) || (k == 4'd6) || (k == 4'd10) || (k == 4'd11);
    is_dmrs = dmrs_symbol && dmrs_carrier;
  endfunction

  // CSI-RS TABLE, NORMAL CYCLIC PREFIX (TS 36.211 table 6.10.5.2-1)
  // Returns {k0[3:0], l'[2:0], s}.
  function automatic logic [7:0] csi_table(input logic [4:0] config_index);
    case (config_index)
      5'd0: csi_table = {4'd9, 3'd5, 1'b0};
      5'd1: csi_table = {4'd11, 3'd2, 1'b1};
      5'd2: csi_table = {4'd9, 3'd2, 1'b1};
      5'd3: csi_table = {4'd7, 3'd2, 1'b1};
      5'd4: csi_table = {4'd9, 3'd5, 1'b1};
      5'd5: csi_table = {4'd8, 3'd5, 1'b0};
      5'd6: csi_table = {4'd10, 3'd2, 1'b1};
      5'd7: csi_table = {4'd8, 3'd2, 1'b1};
      5'd8: csi_table = {4'd6, 3'd2, 1'b1};
      5'd9: csi_table = {4'd8, 3'd5, 1'b1};
      5'd10: csi_table = {4'd3, 3'd5, 1'b0};
      5'd11: csi_table = {4'd2, 3'd5, 1'b0};
      5'd12: csi_table = {4'd5, 3'd2, 1'b1};
      5'd13: csi_table = {4'd4, 3'd2, 1'b1};
      5'd14: csi_table = {4'd3, 3'd2, 1'b1};
      5'd15: csi_table = {4'd2, 3'd2, 1'b1};
      5'd16: csi_table = {4'd1, 3'd2, 1'b1};
      5'd17: csi_table = {4'd0, 3'd2, 1'b1};
      5'd18: csi_table = {4'd3, 3'd5, 1'b1};
      5'd19: csi_table = {4'd2, 3'd5, 1'b1};
      default: csi_table = {4'd15, 3'd7, 1'b1};
    endcase
  endfunction

  // CSI-RS PRESENT IN SUBFRAME t (0..79) FOR SUBFRAME CONFIGURATION isub
  function automatic logic csi_present(input logic [7:0] isub, input logic [6:0] t);
    logic [6:0] t_mod_5;
    logic [6:0] t_mod_10;
    logic [6:0] t_mod_20;
    logic [6:0] t_mod_40;
    t_mod_5 = t % 7'd5;
    t_mod_10 = t % 7'd10;
    t_mod_20 = t % 7'd20;
    t_mod_40 = t % 7'd40;
    if (isub < 8'd5) begin
      csi_present = t_mod_5 == isub[6:0];
    end else if (isub < 8'd15) begin
      csi_present = t_mod_10 == (isub[6:0] - 7'd5);
    end else if (isub < 8'd35) begin
      csi_present = t_mod_20 == (isub[6:0] - 7'd15);
    end else if (isub < 8'd75) begin
      csi_present = t_mod_40 == (isub[6:0] - 7'd35);
    end else if (isub < 8'd155) begin
      csi_present = t == (isub[6:0] - 7'd75);
    end else begin
      csi_present = 1'b0;
    end
  endfunction

  // RE (k, l) ON A CSI-RS CONFIGURATION WITH ports_code 0 (1 or 2), 1 (4) OR 2 (8)
  function automatic logic csi_hit(input logic [4:0] config_index, input logic [1:0] ports_code,
                                   input logic [3:0] k, input logic [3:0] l);
    logic [7:0] entry;
    logic [4:0] k0;
    logic [4:0] l0;
    logic symbol_hit;
    logic carrier_hit;
    entry = csi_table(config_index);
    k0 = {1'b0, entry[7:4]};
    l0 = {2'b0, entry[3:1]} + (entry[0] ? 5'd7 : 5'd0);
    symbol_hit = ({1'b0, l} == l0) || ({1'b0, l} == l0 + 5'd1);
    carrier_hit = {1'b0, k} == k0;
    if (ports_code != 2'd0) begin
      carrier_hit = carrier_hit || ({1'b0, k} + 5'd6 == k0);
    end
    if (ports_code[1]) begin
      carrier_hit = carrier_hit || ({1'b0, k} + 5'd1 == k0) || ({1'b0, k} + 5'd7 == k0);
    end
    csi_hit = symbol_hit && carrier_hit;
  endfunction

  // CRS RE (k, l) FOR THE CARRIER'S PORT COUNT AND v_shift (TS 36.211 section 6.10.1.2)
  function automatic logic crs_hit(input logic [1:0] ports_code, input logic [2:0] v_shift,
                                   input logic [3:0] k, input logic [3:0] l);
    logic [2:0] k_mod_6;
    logic [1:0] k_mod_3;
    logic [1:0] v_mod_3;
    k_mod_6 = 3'(k % 4'd6);
    k_mod_3 = 2'(k % 4'd3);
    v_mod_3 = 2'(v_shift % 3'd3);
    if (ports_code == 2'd0) begin
      crs_hit = (((l == 4'd0) || (l == 4'd7)) && (k_mod_6 == v_shift))
             || (((l == 4'd4) || (l == 4'd11)) && ({1'b0, k_mod_6} == (({1'b0, v_shift} + 4'd3) % 4'd6)));
    end else if (ports_code == 2'd1) begin
      crs_hit = ((l == 4'd0) || (l == 4'd4) || (l == 4'd7) || (l == 4'd11)) && (k_mod_3 == v_mod_3);
    end else begin
      crs_hit = ((l == 4'd0) || (l == 4'd1) || (l == 4'd4) || (l == 4'd7) || (l == 4'd8) || (l == 4'd11))
             && (k_mod_3 == v_mod_3);
    end
  endfunction

  // POSITION (k, l) SKIPPED IN SUBFRAME t ON A CARRIER
  function automatic logic re_skipped(input logic [CFG_CARRIER_BITS-1:0] cfg, input logic [6:0] t,
                                      input logic [3:0] k, input logic [3:0] l);
    logic [2:0] v_shift;
    logic legacy;
    logic crs;
    logic nzp;
    logic zp;
    v_shift = 3'(cfg[CFG_CELL_ID +: 9] % 9'd6);
    legacy = l < {1'b0, cfg[CFG_START +: 3]};
    crs = crs_hit(cfg[CFG_CRS_PORTS +: 2], v_shift, k, l);
    nzp = cfg[CFG_NZP_ENABLE]
       && csi_present(cfg[CFG_NZP_ISUB +: 8], t)
       && csi_hit(cfg[CFG_NZP_CONFIG +: 5], cfg[CFG_NZP_PORTS +: 2], k, l);
    zp = 1'b0;
    if ((cfg[CFG_ZP_BITMAP +: 10] != 10'd0) && csi_present(cfg[CFG_ZP_ISUB +: 8], t)) begin
      for (int i = 0; i < 10; i++) begin
        if (cfg[CFG_ZP_BITMAP + i] && csi_hit(5'(i), 2'd1, k, l)) begin
          zp = 1'b1;
        end
      end
    end
    re_skipped = legacy || crs || nzp || zp;
  endfunction

endpackage
