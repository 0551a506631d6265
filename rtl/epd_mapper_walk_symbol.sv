// Symbol tables of the walked carrier and the owner masks of the mapper walk, one owner a cycle.
module epd_mapper_walk_symbol (
  input  logic         clk,
  input  logic         rst,
  input  logic         begin_map,
  input  logic [6:0]   subframe,
  input  logic         bank,
  input  logic [511:0] cfg_bank0,
  input  logic [511:0] cfg_bank1,
  input  logic         owner_ready,
  input  logic         owner_end,
  input  logic [1:0]   owner_carrier,
  input  logic [4:0]   owner_grant,
  input  logic [7:0]   owner_start,
  input  logic [10:0]  owner_subcarrier,
  input  logic [1:0]   owner_load,
  input  logic [7:0]   owner_beam107,
  input  logic [7:0]   owner_beam109,
  input  logic [2:0]   owner_slot107,
  input  logic [2:0]   owner_slot109,
  input  logic [3:0]   owner_classes,
  input  logic [3:0]   owner_groups,
  input  logic [1:0]   owner_weight,
  input  logic [11:0]  owner_before,
  input  logic [1:0]   owner_emit,
  output logic         owner_pop,
  input  logic         emit_idle,
  input  logic         take,
  output logic         item_valid,
  output logic [1:0]   item_kind,
  output logic [167:0] item_mask,
  output logic [1:0]   item_carrier,
  output logic [4:0]   item_grant,
  output logic [7:0]   item_start,
  output logic [10:0]  item_subcarrier,
  output logic [3:0]   item_classes,
  output logic [3:0]   item_groups,
  output logic [1:0]   item_weight,
  output logic [11:0]  item_before,
  output logic [7:0]   item_beam,
  output logic [2:0]   item_slot107,
  output logic [2:0]   item_slot109,
  output logic [167:0] kept_rows,
  output logic [335:0] class_sums
);

  import epd_pkg::*;

  localparam logic [1:0] KIND_RE = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // SYMBOL GEOMETRY
  // Position of the first RE of symbol l, modulo 16, and the parity of its 16-position block.
  function automatic logic [3:0] symbol_phase(input logic [3:0] l);
    case (l)
      4'd1, 4'd5, 4'd10: symbol_phase = 4'd12;
      4'd2, 4'd7, 4'd11: symbol_phase = 4'd8;
      4'd3, 4'd8, 4'd12: symbol_phase = 4'd4;
      4'd6: symbol_phase = 4'd2;
      4'd13: symbol_phase = 4'd10;
      default: symbol_phase = 4'd0;
    endcase
  endfunction

  function automatic logic symbol_block(input logic [3:0] l);
    symbol_block = (l == 4'd2) || (l == 4'd4) || (l == 4'd5) || (l == 4'd8) || (l == 4'd11);
  endfunction

  function automatic logic symbol_dmrs(input logic [3:0] l);
    symbol_dmrs = (l == 4'd5) || (l == 4'd6) || (l == 4'd12) || (l == 4'd13);
  endfunction

  // Subcarrier of the i-th RE of a DMRS symbol.
  function automatic logic [3:0] dmrs_subcarrier(input int i);
    case (i)
      0: dmrs_subcarrier = 4'd2;
      1: dmrs_subcarrier = 4'd3;
      2: dmrs_subcarrier = 4'd4;
      3: dmrs_subcarrier = 4'd7;
      4: dmrs_subcarrier = 4'd8;
      default: dmrs_subcarrier = 4'd9;
    endcase
  endfunction

  // SKIPPED POSITIONS OF A SYMBOL
  function automatic logic kept(input logic [3:0] k, input logic [3:0] l, input logic [3:0] first_symbol,
                                input logic [1:0] ports, input logic [2:0] shift, input logic nzp,
                                input logic [1:0] nzp_code, input logic [7:0] entry, input logic [9:0] zp);
    logic [4:0] k0;
    logic [4:0] l0;
    logic       nzp_symbol;
    logic       nzp_carrier;
    logic       zp_hit;
    k0 = {1'b0, entry[7:4]};
    l0 = {2'b0, entry[3:1]} + (entry[0] ? 5'd7 : 5'd0);
    nzp_symbol = ({1'b0, l} == l0) || ({1'b0, l} == l0 + 5'd1);
    nzp_carrier = {1'b0, k} == k0;
    if (nzp_code != 2'd0) begin
      nzp_carrier = nzp_carrier || ({1'b0, k} + 5'd6 == k0);
    end
    if (nzp_code[1]) begin
      nzp_carrier = nzp_carrier || ({1'b0, k} + 5'd1 == k0) || ({1'b0, k} + 5'd7 == k0);
    end
    zp_hit = 1'b0;
    for (int i = 0; i < 10; i++) begin
      if (zp[i] && csi_hit(5'(i), 2'd1, k, l)) begin
        zp_hit = 1'b1;
      end
    end
    kept = !((l < first_symbol) || crs_hit(ports, shift, k, l) || (nzp && nzp_symbol && nzp_carrier) || zp_hit);
  endfunction

  // CARRIER SETTINGS
  logic [1:0]                  settings_carrier;
  logic [2:0]                  crs_shift;
  logic [1:0]                  crs_ports;
  logic [3:0]                  start_symbol;
  logic                        nzp_on;
  logic [1:0]                  nzp_ports;
  logic [7:0]                  nzp_entry;
  logic [9:0]                  zp_mask;
  logic [CFG_CARRIER_BITS-1:0] cfg;

  // A new carrier's bank select starts from the registered carrier number.
  assign cfg = carrier_cfg(bank ? cfg_bank1 : cfg_bank0, settings_carrier);

  // TABLE BUILD
  // The kept positions of each symbol (in subcarrier order) and, per EREG class, the kept positions of the
  // symbols before it are built one symbol a cycle when the walk reaches a new carrier. The emit stages read both
  // tables, so a build starts only once they hold no RE of the previous carrier.
  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_SETTINGS,
    BUILD_ROWS
  } build_t;

  build_t      build;
  logic        tables_valid;
  logic        tables_ok;
  logic        build_start;
  logic [3:0]  row;
  logic [23:0] class_running;
  logic [11:0] class_last;       // class counts of the previous row
  logic [11:0] row_kept;
  logic [11:0] row_slice;
  logic [15:0] row_eregs;
  logic [31:0] row_spread;
  logic [2:0]  row_class [4];

  assign tables_ok = tables_valid && (settings_carrier == owner_carrier);
  assign build_start = (build == BUILD_IDLE) && owner_ready && !owner_end && !tables_ok && emit_idle;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      row_kept[k] = kept(4'(k), row, start_symbol, crs_ports, crs_shift, nzp_on, nzp_ports, nzp_entry, zp_mask);
    end
    for (int i = 0; i < 12; i++) begin
      if (!symbol_dmrs(row)) begin
        row_slice[i] = row_kept[i];
      end else if (i < 6) begin
        row_slice[i] = row_kept[dmrs_subcarrier(i)];
      end else begin
        row_slice[i] = 1'b0;
      end
    end
    row_spread = {20'd0, row_slice} << symbol_phase(row);
    row_eregs = row_spread[15:0] | row_spread[31:16];
    for (int c = 0; c < 4; c++) begin
      row_class[c] = {2'd0, row_eregs[c]} + {2'd0, row_eregs[c + 4]} + {2'd0, row_eregs[c + 8]}
                     + {2'd0, row_eregs[c + 12]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      build <= BUILD_IDLE;
      tables_valid <= 1'b0;
    end else begin
      case (build)
        BUILD_IDLE: begin
          if (build_start) begin
            tables_valid <= 1'b0;
            build <= BUILD_SETTINGS;
          end
        end
        BUILD_SETTINGS: begin
          build <= BUILD_ROWS;
        end
        BUILD_ROWS: begin
          if (row == 4'd13) begin
            tables_valid <= 1'b1;
            build <= BUILD_IDLE;
          end
        end
        default: begin
          build <= BUILD_IDLE;
        end
      endcase
    end
  end

  // The counts of a row are added a cycle later, so the sum of the rows before row l is the running sum plus the
  // counts of row l - 1.
  logic [23:0] class_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      class_next[6 * c +: 6] = class_running[6 * c +: 6] + {3'd0, class_last[3 * c +: 3]};
    end
  end

  always_ff @(posedge clk) begin
    if (build_start) begin
      settings_carrier <= owner_carrier;
    end
    if (build == BUILD_SETTINGS) begin
      row <= 4'd0;
      class_running <= 24'd0;
      class_last <= 12'd0;
      crs_shift <= 3'(cfg[CFG_CELL_ID +: 9] % 9'd6);
      crs_ports <= cfg[CFG_CRS_PORTS +: 2];
      start_symbol <= {1'b0, cfg[CFG_START +: 3]};
      nzp_on <= cfg[CFG_NZP_ENABLE] && csi_present(cfg[CFG_NZP_ISUB +: 8], subframe);
      nzp_ports <= cfg[CFG_NZP_PORTS +: 2];
      nzp_entry <= csi_table(cfg[CFG_NZP_CONFIG +: 5]);
      if ((cfg[CFG_ZP_BITMAP +: 10] != 10'd0) && csi_present(cfg[CFG_ZP_ISUB +: 8], subframe)) begin
        zp_mask <= cfg[CFG_ZP_BITMAP +: 10];
      end else begin
        zp_mask <= 10'd0;
      end
    end
    if (build == BUILD_ROWS) begin
      row <= row + 4'd1;
      for (int l = 0; l < 14; l++) begin
        if (row == 4'(l)) begin
          kept_rows[12 * l +: 12] <= row_slice;
          class_sums[24 * l +: 24] <= class_next;
        end
      end
      class_running <= class_next;
      for (int c = 0; c < 4; c++) begin
        class_last[3 * c +: 3] <= row_class[c];
      end
    end
  end

  // OWNER MASK
  // Bit 12 l + i marks RE i of symbol l (subcarrier order) as one this owner sends in the pass: kept, of an EREG
  // the owner holds, and on a port the pass takes.
  logic [15:0]  owned_eregs;
  logic [167:0] mask;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      owned_eregs[e] = owner_classes[e % 4] && owner_groups[e / 4];
    end
    for (int l = 0; l < 14; l++) begin
      for (int i = 0; i < 12; i++) begin
        if ((i < 6) || !symbol_dmrs(4'(l))) begin
          mask[12 * l + i] = kept_rows[12 * l + i] && owned_eregs[(int'(symbol_phase(4'(l))) + i) % 16]
                             && owner_emit[symbol_block(4'(l)) ^ ((int'(symbol_phase(4'(l))) + i) >= 16)];
        end else begin
          mask[12 * l + i] = 1'b0;
        end
      end
    end
  end

  // ITEMS
  // The table head is the item. An owner sends its beam loads first, then one item with its mask, and leaves the
  // table when the pick stage takes that item.
  logic [1:0] loads_sent;
  logic [1:0] loads_left;
  logic       load107;
  logic       load109;

  assign loads_left = owner_load & ~loads_sent;
  assign load107 = !owner_end && loads_left[0];
  assign load109 = !owner_end && !loads_left[0] && loads_left[1];
  assign item_valid = owner_ready && (owner_end || tables_ok);
  assign owner_pop = item_valid && take && !load107 && !load109;

  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      loads_sent <= 2'd0;
    end else if (item_valid && take) begin
      if (owner_pop) begin
        loads_sent <= 2'd0;
      end else begin
        loads_sent <= loads_sent | {load109, load107};
      end
    end
  end

  always_comb begin
    item_carrier = owner_carrier;
    item_grant = owner_grant;
    item_start = owner_start;
    item_subcarrier = owner_subcarrier;
    item_classes = owner_classes;
    item_groups = owner_groups;
    item_weight = owner_weight;
    item_before = owner_before;
    item_slot109 = owner_slot109;
    item_mask = mask;
    if (owner_end) begin
      item_kind = KIND_END;
    end else if (load107 || load109) begin
      item_kind = KIND_LOAD;
    end else begin
      item_kind = KIND_RE;
    end
    if (load109) begin
      item_beam = owner_beam109;
      item_slot107 = owner_slot109;
    end else begin
      item_beam = owner_beam107;
      item_slot107 = owner_slot107;
    end
  end

endmodule
