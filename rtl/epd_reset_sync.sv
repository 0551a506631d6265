// Reset synchronizer giving an active-high reset that asserts and releases on the clock.
module epd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic first_stage;

  // Plain flops without an asynchronous reset, because the scan flops have none.
  always_ff @(posedge clk) begin
    first_stage <= !rst_n_in;
    rst <= first_stage;
  end

endmodule
