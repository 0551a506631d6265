// One lane of 16 antennas: QPSK signs, complex weighting and scaling.
module epd_precoder_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         sum_enable,
  input  logic         scale_enable,
  input  logic [511:0] weights,
  input  logic [1:0]   bits,          // scrambled bit pair of the stage with the weights
  input  logic [1:0]   negate,        // the same pair one stage later
  output logic [511:0] data
);

  localparam int ANTENNAS = 16;

  logic [543:0]  sums_next;
  logic [543:0]  sums;
  logic [511:0]  scaled;
  logic          swap;

  // SIGNED SUMS
  // With s_I and s_Q of +-1, the real part is +-(wI - wQ) or +-(wI + wQ), and so is the imaginary part.
  // A sum taken with a minus sign is stored as its complement, and the scaling adds back the missing one.
  assign swap = bits[0] ^ bits[1];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_sum
    logic signed [16:0] weight_i;
    logic signed [16:0] weight_q;
    logic signed [16:0] plus;
    logic signed [16:0] minus;

    assign weight_i = 17'(signed'(weights[32*a +: 16]));
    assign weight_q = 17'(signed'(weights[32*a+16 +: 16]));
    assign plus = weight_i + weight_q;
    assign minus = weight_i - weight_q;
    assign sums_next[34*a +: 17] = (swap ? plus : minus) ^ {17{bits[0]}};
    assign sums_next[34*a+17 +: 17] = (swap ? minus : plus) ^ {17{bits[1]}};
  end

  epd_precoder_gated_register #(
    .WIDTH (544),
    .GROUP (68)
  ) u_sums (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sum_enable),
    .d       (sums_next),
    .q       (sums)
  );

  // SCALING
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_scale
    epd_precoder_scale u_real (
      .operand (sums[34*a +: 17]),
      .negate  (negate[0]),
      .result  (scaled[32*a +: 16])
    );

    epd_precoder_scale u_imag (
      .operand (sums[34*a+17 +: 17]),
      .negate  (negate[1]),
      .result  (scaled[32*a+16 +: 16])
    );
  end

  epd_precoder_gated_register #(
    .WIDTH (512)
  ) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (scale_enable),
    .d       (scaled),
    .q       (data)
  );

endmodule
