// Grant size and buffer start, grant record writes, and the record macros with their read ports.
module epd_alloc_record
  import epd_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // STAGE 6
  input  logic            select_uses,
  input  logic            select_opens,
  input  logic [1:0]      select_carrier,
  input  logic            select_parity,

  // STAGE 7
  input  logic            write,          // granted request
  input  logic [1:0]      carrier,
  input  logic [1:0]      slot,
  input  logic [4:0]      index,
  input  logic [4:0]      ecce,
  input  logic [10:0]     bits,           // E
  input  logic [2:0]      level,
  input  logic            set,
  input  logic [7:0]      beam,
  input  logic            distributed,
  input  logic [8:0]      nid,
  input  logic [23:0]     bitmap,

  // SLOT GRANT COUNTS
  input  logic            clear,          // stage 7 item opened its slot
  input  logic [1:0]      clear_slot,
  output logic [71:0]     slot_grants,

  // READ PORTS
  input  logic [3:0]      rec_req,
  input  logic [27:0]     rec_addr,
  output logic [3:0]      rec_gnt,
  output logic [255:0]    rec_data
);

  localparam int BANKS = 2 * CARRIERS;

  // BUFFER START
  // Kept per carrier and occupancy bank, with the stale marks of the check stage one stage later.
  logic [BANKS-1:0]      stale;
  logic [BANKS-1:0]      stale_marked;
  logic [BANKS-1:0]      bank_used;
  logic [BANKS-1:0]      read_select;
  logic [BANKS-1:0]      write_select;
  logic [BANKS-1:0][7:0] start;
  logic [7:0]            start_selected;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stale_marked[b] = stale[b] || (select_opens && (b[0] == select_parity));
      bank_used[b] = select_uses && (3'(b) == {select_carrier, select_parity});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= '1;
      read_select <= '0;
      write_select <= '0;
    end else begin
      stale <= stale_marked & ~bank_used;
      read_select <= bank_used & ~stale_marked;
      write_select <= bank_used;
    end
  end

  always_comb begin
    start_selected = 8'd0;
    for (int b = 0; b < BANKS; b++) begin
      start_selected = start_selected | (start[b] & {8{read_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_select[b]) begin
        start[b] <= start_selected + (write ? 8'(bits[10:5]) + 8'(bits[4:0] != 5'd0) : 8'd0);
      end
    end
  end

  // RECORD
  logic [63:0] record;

  always_comb begin
    record = '0;
    record[REC_BITMAP +: 24] = bitmap;
    record[REC_ECCE +: 5] = ecce;
    record[REC_LEVEL +: 3] = level;
    record[REC_DIST] = distributed;
    record[REC_BEAM +: 8] = distributed ? {7'd0, set} : beam;
    record[REC_START +: 8] = start_selected;
    record[REC_TAIL +: 6] = bits[5:0];
    record[REC_NID +: 9] = nid;
  end

  logic        write_valid;
  logic [1:0]  write_carrier;
  logic [1:0]  write_slot;
  logic [4:0]  write_index;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write;
    end
  end

  epd_alloc_stage #(.WIDTH(73)) u_write (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write),
    .d       ({carrier, slot, index, record}),
    .q       ({write_carrier, write_slot, write_index, write_data})
  );

  // SLOT GRANT COUNTS
  // A grant counts from the cycle its record is in the macro. Each count is a register of its own,
  // written by a constant index.
  for (genvar s = 0; s < 3; s++) begin : g_slot_count
    for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
      logic [5:0] count;

      always_ff @(posedge clk) begin
        if (rst) begin
          count <= '0;
        end else if (write_valid && write_slot == 2'(s) && write_carrier == 2'(c)) begin
          count <= count + 6'd1;
        end else if (clear && clear_slot == 2'(s)) begin
          count <= '0;
        end
      end

      assign slot_grants[24*s + 6*c +: 6] = count;
    end
  end

  // RECORD MACROS
  // The allocator's write takes the macro, and a read waits for a cycle without one.
  for (genvar c = 0; c < CARRIERS; c++) begin : macro
    logic write_here;
    logic [6:0] address;

    assign write_here = write_valid && (write_carrier == 2'(c));
    assign rec_gnt[c] = !write_here;
    assign address = write_here ? {write_slot, write_index} : rec_addr[7*c +: 7];

    epd_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (write_here || rec_req[c]),
      .we    (write_here),
      .addr  (address),
      .wdata (write_data),
      .rdata (rec_data[64*c +: 64])
    );
  end

endmodule
