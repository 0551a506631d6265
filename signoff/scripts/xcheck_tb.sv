`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int errors = 0;

  always #0.5555 clk = ~clk;
  always #10 ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  logic dci_ready;
  logic gnt_valid;
  logic [1:0] gnt_kind;
  logic cb_ready;
  logic bw_ready;
  logic re_valid;
  logic [1:0] re_mask;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_done;
  logic ring_out_busy;

  // Every request link is idle and every response link ready; data inputs are held low.
  epdcch dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .dci_valid(1'b0), .dci_ready(dci_ready), .dci_close(1'b0), .dci_carrier('0), .dci_frame('0),
    .dci_subframe('0), .dci_ue('0), .dci_set(1'b0), .dci_level('0), .dci_beam('0),
    .gnt_valid(gnt_valid), .gnt_ready(1'b1), .gnt_kind(gnt_kind), .gnt_reason(), .gnt_carrier(),
    .gnt_frame(), .gnt_subframe(), .gnt_ue(), .gnt_set(), .gnt_level(), .gnt_slot(), .gnt_index(),
    .gnt_ecce(), .gnt_bits(),
    .cb_valid(1'b0), .cb_ready(cb_ready), .cb_carrier('0), .cb_slot('0), .cb_index('0),
    .cb_last(1'b0), .cb_data('0),
    .bw_valid(1'b0), .bw_ready(bw_ready), .bw_beam('0), .bw_word('0), .bw_last(1'b0), .bw_data('0),
    .re_valid(re_valid), .re_ready(1'b1), .re_mask(re_mask), .re_addr0(), .re_addr1(), .re_data(),
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_hop('0), .ring_in_addr('0),
    .ring_in_data('0), .ring_in_done(1'b0), .ring_in_busy(1'b0),
    .ring_out_valid(ring_out_valid), .ring_out_write(ring_out_write), .ring_out_hop(),
    .ring_out_addr(), .ring_out_data(), .ring_out_done(ring_out_done), .ring_out_busy(ring_out_busy),
    .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  task automatic check(string phase);
    string unknown = "";
    if ($isunknown(dci_ready)) unknown = {unknown, " dci_ready"};
    if ($isunknown(gnt_valid)) unknown = {unknown, " gnt_valid"};
    if ($isunknown(gnt_kind)) unknown = {unknown, " gnt_kind"};
    if ($isunknown(cb_ready)) unknown = {unknown, " cb_ready"};
    if ($isunknown(bw_ready)) unknown = {unknown, " bw_ready"};
    if ($isunknown(re_valid)) unknown = {unknown, " re_valid"};
    if ($isunknown(re_mask)) unknown = {unknown, " re_mask"};
    if ($isunknown(ring_out_valid)) unknown = {unknown, " ring_out_valid"};
    if ($isunknown(ring_out_write)) unknown = {unknown, " ring_out_write"};
    if ($isunknown(ring_out_done)) unknown = {unknown, " ring_out_done"};
    if ($isunknown(ring_out_busy)) unknown = {unknown, " ring_out_busy"};
    if (unknown != "") begin
      if (errors < 10) $display("xcheck: unknown %s at %0.1f ns:%s", phase, $realtime, unknown);
      errors++;
    end
  endtask

  // Both resets are held for 20 ring clock cycles, long enough for the synchronizers and the
  // pipelines behind them, and the outputs are watched in the last cycles of reset and for 400
  // core cycles after it.
  initial begin
    repeat (16) @(negedge ring_clk);
    repeat (4) begin
      @(negedge ring_clk);
      check("in reset");
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (400) begin
      @(negedge clk);
      check("after reset");
    end
    if (errors == 0) begin
      $display("xcheck: PASS, no control output unknown after reset");
    end else begin
      $display("xcheck: FAIL, control outputs unknown in %0d samples", errors);
      $error("control outputs unknown");
    end
    $finish;
  end

endmodule
