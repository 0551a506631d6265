// Scaling of one weighted sum by 1/sqrt(2), rounded and saturated to 16 bits.
module epd_precoder_scale (
  input  logic [16:0] operand,      // the sum, or its complement when negate is set
  input  logic        negate,
  output logic [15:0] result
);

  logic signed [31:0] product;
  logic signed [16:0] rounded;

  // The complement times 23170 falls short of the negated product by 23170, which the bias adds back.
  assign product = signed'(operand) * 32'sd23170 + (negate ? 32'sd39554 : 32'sd16384);
  assign rounded = 17'(product >>> 15);

  // SATURATION
  assign result = (rounded[16] == rounded[15]) ? rounded[15:0] : {rounded[16], {15{!rounded[16]}}};

endmodule
