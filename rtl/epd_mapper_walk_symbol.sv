// Symbol steps of the mapper walk, giving each owner's REs and first bit index symbol by symbol.
module epd_mapper_walk_symbol (
  input  logic         clk,
  input  logic         rst,
  input  logic         begin_map,
  input  logic [6:0]   subframe,
  input  logic         bank,
  input  logic [511:0] cfg_bank0,
  input  logic [511:0] cfg_bank1,
  input  logic         owner_ready,
  input  logic [1:0]   owner_index,
  input  logic         owner_end,
  input  logic [1:0]   owner_carrier,
  input  logic [1:0]   owner_load,
  input  logic [7:0]   owner_beam107,
  input  logic [7:0]   owner_beam109,
  input  logic [2:0]   owner_slot107,
  input  logic [2:0]   owner_slot109,
  input  logic [3:0]   owner_classes,
  input  logic [3:0]   owner_groups,
  input  logic [1:0]   owner_emit,
  output logic         owner_pop,
  input  logic         take,
  output logic         item_valid,
  output logic [1:0]   item_kind,
  output logic [1:0]   item_entry,
  output logic [3:0]   item_symbol,
  output logic         item_first,
  output logic [11:0]  item_full,
  output logic [11:0]  item_remain,
  output logic [11:0]  item_counts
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

  // CARRIER SETTINGS
  logic                        settings_valid;
  logic                        settings_loading;
  logic [1:0]                  settings_carrier;
  logic [2:0]                  crs_shift;
  logic [1:0]                  crs_ports;
  logic [3:0]                  start_symbol;
  logic                        nzp_on;
  logic [1:0]                  nzp_ports;
  logic [7:0]                  nzp_entry;
  logic [9:0]                  zp_mask;
  logic [CFG_CARRIER_BITS-1:0] cfg;
  logic                        settings_ok;

  // A new carrier takes two cycles: its number is registered first, so the bank select starts from a flop.
  assign cfg = carrier_cfg(bank ? cfg_bank1 : cfg_bank0, settings_carrier);
  assign settings_ok = settings_valid && (settings_carrier == owner_carrier);

  // SKIPPED POSITIONS OF THE SYMBOL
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

  // STEP CONTROL
  logic        active;
  logic [1:0]  entry;
  logic        need107;
  logic        need109;
  logic [3:0]  symbol;
  logic        first;
  logic        shift;
  logic        work;
  logic        begin_owner;
  logic        step_need107;
  logic        step_need109;
  logic [3:0]  step_symbol;
  logic        step_first;
  logic [1:0]  step_entry;
  logic [1:0]  step_kind;
  logic        step_valid;
  logic        step_last;
  logic [11:0] kept_by_subcarrier;
  logic [11:0] slice;

  logic        settings_wanted;
  logic        settings_latch;

  assign shift = !item_valid || take;
  assign begin_owner = !active && owner_ready && !owner_end && settings_ok;
  assign settings_wanted = !active && owner_ready && !owner_end && !settings_ok;
  assign settings_latch = settings_wanted && settings_loading && (settings_carrier == owner_carrier);
  assign step_symbol = symbol;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      kept_by_subcarrier[k] = kept(4'(k), step_symbol, start_symbol, crs_ports, crs_shift, nzp_on, nzp_ports,
                                   nzp_entry, zp_mask);
    end
    for (int i = 0; i < 12; i++) begin
      if (!symbol_dmrs(step_symbol)) begin
        slice[i] = kept_by_subcarrier[i];
      end else if (i < 6) begin
        slice[i] = kept_by_subcarrier[dmrs_subcarrier(i)];
      end else begin
        slice[i] = 1'b0;
      end
    end
  end

  always_comb begin
    work = active || begin_owner;
    step_need107 = active ? need107 : owner_load[0];
    step_need109 = active ? need109 : owner_load[1];
    step_first = first;
    step_entry = active ? entry : owner_index;
    step_valid = work || (!active && owner_ready && owner_end);
    step_last = 1'b0;
    step_kind = KIND_RE;
    if (!work) begin
      step_kind = KIND_END;
    end else if (step_need107 || step_need109) begin
      step_kind = KIND_LOAD;
    end else begin
      step_last = step_symbol == 4'd13;
    end
  end

  assign owner_pop = shift && ((work && step_last) || (!work && step_valid));

  // While no owner is active, symbol and first already hold the start of the next owner.
  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      active <= 1'b0;
      settings_valid <= 1'b0;
      settings_loading <= 1'b0;
      first <= 1'b1;
    end else if (shift) begin
      if (settings_wanted) begin
        settings_loading <= !settings_latch;
        settings_valid <= settings_latch;
      end
      if (work) begin
        active <= !step_last;
        entry <= step_entry;
        need107 <= 1'b0;
        need109 <= step_need109 && step_need107;
        first <= step_first;
        if (!step_need107 && !step_need109) begin
          first <= step_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift && settings_wanted && !settings_latch) begin
      settings_carrier <= owner_carrier;
    end
    if (shift && settings_latch) begin
      symbol <= {1'b0, cfg[CFG_START +: 3]};
    end else if (shift && work && !step_need107 && !step_need109) begin
      symbol <= step_last ? start_symbol : step_symbol + 4'd1;
    end
    if (shift && settings_latch) begin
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
  end

  // EREGS OF THE SYMBOL
  // The slice runs in subcarrier order. RE i of the symbol sits at position phase + i modulo 16, which gives its
  // EREG and, by the 16-position block it falls in, its antenna port.
  logic [3:0]  phase;
  logic [31:0] spread;
  logic [15:0] eregs;
  logic [15:0] class_eregs;
  logic [15:0] owned_eregs;
  logic [11:0] owned_slice;
  logic [11:0] odd_block;
  logic [11:0] full_slice;
  logic [11:0] remain_slice;
  logic [11:0] counts;

  always_comb begin
    phase = symbol_phase(step_symbol);
    spread = {20'd0, slice} << phase;
    eregs = spread[15:0] | spread[31:16];
    for (int e = 0; e < 16; e++) begin
      class_eregs[e] = owner_classes[e % 4];
      owned_eregs[e] = owner_classes[e % 4] && owner_groups[e / 4];
    end
    for (int i = 0; i < 12; i++) begin
      owned_slice[i] = owned_eregs[4'(phase + 4'(i))];
      odd_block[i] = symbol_block(step_symbol) ^ ({1'b0, phase} + 5'(i) >= 5'd16);
    end
    full_slice = slice & owned_slice;
    for (int i = 0; i < 12; i++) begin
      remain_slice[i] = full_slice[i] && (odd_block[i] ? owner_emit[1] : owner_emit[0]);
    end
    for (int j = 0; j < 4; j++) begin
      counts[3 * j +: 3] = 3'd0;
      for (int b = 0; b < 4; b++) begin
        counts[3 * j +: 3] = counts[3 * j +: 3] + {2'd0, eregs[4 * j + b] & class_eregs[4 * j + b]};
      end
    end
  end

  // ITEM
  always_ff @(posedge clk) begin
    if (rst || begin_map) begin
      item_valid <= 1'b0;
    end else if (shift) begin
      item_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      item_kind <= step_kind;
      item_entry <= step_entry;
      item_symbol <= step_symbol;
      item_first <= step_first;
      item_counts <= counts;
      item_remain <= remain_slice;
      if (step_kind == KIND_RE) begin
        item_full <= full_slice;
      end else if (step_need107) begin
        item_full <= {1'b0, owner_slot107, owner_beam107};
      end else begin
        item_full <= {1'b0, owner_slot109, owner_beam109};
      end
    end
  end

endmodule
