// Configuration ring node with the ring registers, on the ring clock.
module epd_ring_node (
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

  // CORE STATE, SYNCHRONIZED
  input  logic         commit_ack,
  input  logic         ctx_ack,
  input  logic         core_in_reset,
  input  logic         bank_in_force,

  // REQUESTS AND THEIR HELD DATA
  output logic         commit_req,
  output logic         ctx_req,
  output logic [511:0] shadow,
  output logic [7:0]   held_ue,
  output logic         held_set,
  output logic         held_enable,
  output logic [15:0]  held_rnti,
  output logic [8:0]   held_nid,
  output logic         held_dist,
  output logic [23:0]  held_bitmap
);

  localparam logic [31:0] ID_VALUE = 32'h45504443;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_COMMIT = 12'h002;
  localparam logic [11:0] ADDR_CTX_A = 12'h004;
  localparam logic [11:0] ADDR_CTX_B = 12'h005;
  localparam logic [11:0] ADDR_CTX_GO = 12'h006;

  // Carrier registers CELL, CSI, ZPSUB, CAND0, CAND1 and DBEAM, packed in that order as in a bank.
  localparam int REGISTERS = 6;
  localparam int WIDTH [REGISTERS] = '{21, 26, 8, 20, 20, 32};
  localparam int OFFSET [REGISTERS] = '{
    epd_pkg::CFG_CELL_ID,
    epd_pkg::CFG_NZP_ENABLE,
    epd_pkg::CFG_ZP_ISUB,
    epd_pkg::CFG_CAND0,
    epd_pkg::CFG_CAND1,
    epd_pkg::CFG_DBEAM
  };

  logic         in_valid;
  logic         in_write;
  logic [1:0]   in_hop;
  logic [11:0]  in_addr;
  logic [31:0]  in_data;
  logic         in_done;
  logic         in_busy;
  logic         out_valid;

  logic [25:0]  ctx_a;
  logic [23:0]  ctx_b;
  logic [9:0]   ctx_go;

  logic         execute;
  logic         refuse;
  logic         write_done;
  logic         carrier_space;
  logic [1:0]   carrier;
  logic [2:0]   register_index;
  logic         carrier_register;
  logic         commit_pending;
  logic         ctx_pending;
  logic         go_write;
  logic         commit_write;
  logic [31:0]  read_data;

  // INPUT REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_write <= ring_in_write;
    in_hop <= ring_in_hop;
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
    in_done <= ring_in_done;
    in_busy <= ring_in_busy;
  end

  // DECODE
  assign carrier_space = (in_addr >= 12'h010) && (in_addr < 12'h030);
  assign carrier = 2'(in_addr[5:3] - 3'd2);
  assign register_index = in_addr[2:0];
  assign carrier_register = carrier_space && (register_index < 3'(REGISTERS));

  assign commit_pending = commit_req || commit_ack;
  assign ctx_pending = ctx_req || ctx_ack;

  assign execute = in_valid && (in_hop == 2'd0) && !in_done && !in_busy;

  always_comb begin
    refuse = 1'b0;
    if (execute && in_write) begin
      if ((in_addr == ADDR_COMMIT) || (in_addr == ADDR_CTX_GO)) begin
        refuse = commit_pending || ctx_pending || core_in_reset;
      end else if (carrier_register) begin
        refuse = commit_pending || ctx_pending;
      end
    end
  end

  assign write_done = execute && in_write && !refuse;
  assign commit_write = write_done && (in_addr == ADDR_COMMIT);
  assign go_write = write_done && (in_addr == ADDR_CTX_GO);

  // REGISTER READS
  always_comb begin
    read_data = '0;
    case (in_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_STATUS: read_data = {28'd0, bank_in_force, core_in_reset, ctx_pending, commit_pending};
      ADDR_CTX_A: read_data = {6'd0, ctx_a};
      ADDR_CTX_B: read_data = {8'd0, ctx_b};
      ADDR_CTX_GO: read_data = {22'd0, ctx_go};
      default: begin
        for (int r = 0; r < REGISTERS; r++) begin
          if (carrier_space && (register_index == 3'(r))) begin
            read_data = 32'(shadow[128 * carrier + OFFSET[r] +: 32] & ((33'd1 << WIDTH[r]) - 33'd1));
          end
        end
      end
    endcase
  end

  // OUTPUT REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
    ring_out_write <= in_write;
    ring_out_hop <= in_hop - 2'd1;
    ring_out_addr <= in_addr;
    ring_out_data <= (execute && !in_write) ? read_data : in_data;
    ring_out_done <= in_done || (execute && !refuse);
    ring_out_busy <= in_busy || refuse;
  end

  assign ring_out_valid = out_valid && !ring_rst;

  // CONTEXT STAGING
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctx_a <= '0;
      ctx_b <= '0;
      ctx_go <= '0;
    end else if (write_done) begin
      if (in_addr == ADDR_CTX_A) begin
        ctx_a <= in_data[25:0];
      end
      if (in_addr == ADDR_CTX_B) begin
        ctx_b <= in_data[23:0];
      end
      if (in_addr == ADDR_CTX_GO) begin
        ctx_go <= in_data[9:0];
      end
    end
  end

  // A context write goes to the core from a copy taken at CTX_GO, because CTX_A and CTX_B stay writable while
  // it is pending. The copy has no reset, so a ring reset cannot change it under the core.
  always_ff @(posedge ring_clk) begin
    if (go_write) begin
      held_ue <= in_data[7:0];
      held_set <= in_data[8];
      held_enable <= in_data[9];
      held_rnti <= ctx_a[15:0];
      held_nid <= ctx_a[24:16];
      held_dist <= ctx_a[25];
      held_bitmap <= ctx_b;
    end
  end

  // REQUESTS
  // Four-phase handshakes: a request stays up until its acknowledge arrives, and the pending bit stays set
  // until the acknowledge has fallen again.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_req <= 1'b0;
      ctx_req <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_req <= 1'b1;
      end else if (commit_ack) begin
        commit_req <= 1'b0;
      end
      if (go_write) begin
        ctx_req <= 1'b1;
      end else if (ctx_ack) begin
        ctx_req <= 1'b0;
      end
    end
  end

  // CARRIER SHADOW REGISTERS
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    for (genvar r = 0; r < REGISTERS; r++) begin : g_register
      logic load;
      logic register_clk;
      logic [WIDTH[r]-1:0] value;

      assign load = ring_rst || (write_done && carrier_register && (carrier == 2'(c)) && (register_index == 3'(r)));

      epd_clock_gate u_gate (
        .clk       (ring_clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (register_clk)
      );

      always_ff @(posedge register_clk) begin
        if (ring_rst) begin
          value <= '0;
        end else begin
          value <= in_data[WIDTH[r]-1:0];
        end
      end

      assign shadow[128 * c + OFFSET[r] +: WIDTH[r]] = value;
    end

    assign shadow[128 * c + 127] = 1'b0;
  end

endmodule
