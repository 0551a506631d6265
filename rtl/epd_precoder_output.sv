// Two-entry RE output buffer and the registered stall of the precoder pipeline.
module epd_precoder_output (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          in_beat,
  input  logic          in_end,
  input  logic [1:0]    in_mask,
  input  logic [16:0]   in_addr0,
  input  logic [16:0]   in_addr1,
  input  logic [1023:0] in_data,
  output logic          stall,
  output logic          done,
  output logic          re_valid,
  input  logic          re_ready,
  output logic [1:0]    re_mask,
  output logic [16:0]   re_addr0,
  output logic [16:0]   re_addr1,
  output logic [1023:0] re_data
);

  localparam int WIDTH = 1060;

  logic             head_beat;
  logic             head_end;
  logic             skid_beat;
  logic             skid_end;
  logic             head_valid;
  logic             skid_valid;
  logic             arrive;
  logic             leave;
  logic             head_stays;
  logic             head_load;
  logic             skid_load;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] skid;
  logic [WIDTH-1:0] head;

  // OCCUPANCY
  // The pipeline moves only while the skid entry is empty, so it can always take the beat that arrives.
  // An end marker leaves the head without a transfer, which is the pc_done pulse.
  assign head_valid = head_beat | head_end;
  assign skid_valid = skid_beat | skid_end;
  assign arrive = !stall & (in_beat | in_end);
  assign leave = head_end | (head_beat & re_ready);
  assign head_stays = head_valid & !leave;
  assign head_load = !head_stays & (skid_valid | arrive);
  assign skid_load = head_stays & !skid_valid & arrive;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_beat <= 1'b0;
      head_end <= 1'b0;
      skid_beat <= 1'b0;
      skid_end <= 1'b0;
      stall <= 1'b0;
    end else begin
      if (!head_stays) begin
        head_beat <= skid_valid ? skid_beat : arrive & in_beat;
        head_end <= skid_valid ? skid_end : arrive & in_end;
        skid_beat <= 1'b0;
        skid_end <= 1'b0;
      end else if (skid_load) begin
        skid_beat <= in_beat;
        skid_end <= in_end;
      end
      stall <= head_stays & (skid_valid | arrive);
    end
  end

  // ENTRIES
  assign incoming = {in_mask, in_addr1, in_addr0, in_data};

  epd_precoder_gated_register #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (skid_load),
    .d       (incoming),
    .q       (skid)
  );

  epd_precoder_gated_register #(
    .WIDTH (WIDTH)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       (skid_valid ? skid : incoming),
    .q       (head)
  );

  // The synchronized reset gates the valid at once; the head register itself clears an edge later.
  // The head register has no reset, so the mask is held at zero while the port's valid is low.
  assign re_valid = head_beat && !rst;
  assign done = head_end;
  assign re_mask = head[1059:1058] & {2{re_valid}};
  assign re_addr1 = head[1057:1041];
  assign re_addr0 = head[1040:1024];
  assign re_data = head[1023:0];

endmodule
