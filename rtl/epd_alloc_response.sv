// Response queue in front of the registers of the grant link.
module epd_alloc_response #(
  parameter int WIDTH = 49,
  parameter int DEPTH = 11
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             gnt_ready,
  output logic             gnt_valid,
  output logic [WIDTH-1:0] gnt_data
);

  localparam int POINTER_BITS = 4;   // DEPTH up to 16

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     head;
  logic [POINTER_BITS-1:0]     head_after;
  logic [POINTER_BITS-1:0]     tail;
  logic [POINTER_BITS:0]       filled;
  logic [POINTER_BITS:0]       filled_kept;
  logic [POINTER_BITS:0]       filled_taken;
  logic                        load;

  // WRITE
  for (genvar i = 0; i < DEPTH; i++) begin : place
    epd_alloc_stage #(.WIDTH(WIDTH)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push && (tail == POINTER_BITS'(i))),
      .d       (push_data),
      .q       (entry[i])
    );
  end

  // READ
  // gnt_ready comes late from the port, so it only picks between values worked out before it.
  assign load = (filled != '0) && (!gnt_valid || gnt_ready);
  assign head_after = (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign filled_kept = filled + (POINTER_BITS + 1)'(push);
  assign filled_taken = filled_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      filled <= '0;
      gnt_valid <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      head <= load ? head_after : head;
      filled <= load ? filled_taken : filled_kept;
      gnt_valid <= load || (gnt_valid && !gnt_ready);
    end
  end

  epd_alloc_stage #(.WIDTH(WIDTH)) u_link (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load),
    .d       (entry[head]),
    .q       (gnt_data)
  );

endmodule
