// Beam-weight link, staging words and the commit of a beam to the weight macros.
module epd_precoder_beam_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bw_valid,
  output logic         bw_ready,
  input  logic [7:0]   bw_beam,
  input  logic [2:0]   bw_word,
  input  logic         bw_last,
  input  logic [63:0]  bw_data,
  input  logic         macro_busy,
  output logic         commit,
  output logic [7:0]   commit_beam,
  output logic [511:0] staging
);

  localparam int WORDS = 8;

  logic        valid_flop;
  logic        ready_flop;
  logic        window;          // bw_ready of the previous cycle
  logic        held_valid;
  logic [75:0] held;
  logic [7:0]  held_beam;
  logic [2:0]  held_word;
  logic        held_last;
  logic [63:0] held_data;
  logic        pending;
  logic        pending_next;

  // EDGE REGISTERS
  always_ff @(posedge clk) begin
    valid_flop <= bw_valid;
  end

  epd_precoder_gated_register #(
    .WIDTH (76),
    .GROUP (76)
  ) u_held (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bw_ready),
    .d       ({bw_beam, bw_word, bw_last, bw_data}),
    .q       (held)
  );

  assign held_beam = held[75:68];
  assign held_word = held[67:65];
  assign held_last = held[64];
  assign held_data = held[63:0];
  assign held_valid = valid_flop & window;

  // HANDSHAKE AND COMMIT
  // The ready flop cannot see a last word until it is held, so the held last word also masks bw_ready.
  // bw_ready is then low from the cycle after the last transfer until the commit has been written.
  assign bw_ready = ready_flop & !(held_valid & held_last) & !rst;
  assign commit = pending & !macro_busy;
  assign pending_next = (pending & !commit) | (held_valid & held_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= 1'b0;
      pending <= 1'b0;
      ready_flop <= 1'b1;
    end else begin
      window <= bw_ready;
      pending <= pending_next;
      ready_flop <= !pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && held_last) begin
      commit_beam <= held_beam;
    end
  end

  // STAGING WORDS
  for (genvar m = 0; m < WORDS; m++) begin : g_word
    epd_precoder_gated_register #(
      .WIDTH (64)
    ) u_staging (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (held_valid && held_word == 3'(m)),
      .d       (held_data),
      .q       (staging[64*m +: 64])
    );
  end

endmodule
