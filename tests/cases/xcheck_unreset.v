// The ports of epdcch, with gnt_valid from a flop that no reset reaches; the other outputs are low.
module epdcch (clk, rst_n, ring_clk, ring_rst_n,
  dci_valid, dci_ready, dci_close, dci_carrier, dci_frame, dci_subframe, dci_ue, dci_set, dci_level, dci_beam,
  gnt_valid, gnt_ready, gnt_kind, gnt_reason, gnt_carrier, gnt_frame, gnt_subframe, gnt_ue, gnt_set,
  gnt_level, gnt_slot, gnt_index, gnt_ecce, gnt_bits,
  cb_valid, cb_ready, cb_carrier, cb_slot, cb_index, cb_last, cb_data,
  bw_valid, bw_ready, bw_beam, bw_word, bw_last, bw_data,
  re_valid, re_ready, re_mask, re_addr0, re_addr1, re_data,
  ring_in_valid, ring_in_write, ring_in_hop, ring_in_addr, ring_in_data, ring_in_done, ring_in_busy,
  ring_out_valid, ring_out_write, ring_out_hop, ring_out_addr, ring_out_data, ring_out_done, ring_out_busy,
  scan_en, scan_in, scan_out);
  input clk, rst_n, ring_clk, ring_rst_n;
  input dci_valid, dci_close, dci_set;
  input [1:0] dci_carrier;
  input [2:0] dci_frame, dci_level;
  input [3:0] dci_subframe;
  input [7:0] dci_ue, dci_beam;
  output dci_ready;
  input gnt_ready;
  output gnt_valid, gnt_set;
  output [1:0] gnt_kind, gnt_carrier, gnt_slot;
  output [2:0] gnt_reason, gnt_frame, gnt_level;
  output [3:0] gnt_subframe;
  output [7:0] gnt_ue;
  output [4:0] gnt_index, gnt_ecce;
  output [10:0] gnt_bits;
  input cb_valid, cb_last;
  input [1:0] cb_carrier, cb_slot;
  input [4:0] cb_index;
  input [63:0] cb_data;
  output cb_ready;
  input bw_valid, bw_last;
  input [7:0] bw_beam;
  input [2:0] bw_word;
  input [63:0] bw_data;
  output bw_ready;
  input re_ready;
  output re_valid;
  output [1:0] re_mask;
  output [16:0] re_addr0, re_addr1;
  output [1023:0] re_data;
  input ring_in_valid, ring_in_write, ring_in_done, ring_in_busy;
  input [1:0] ring_in_hop;
  input [11:0] ring_in_addr;
  input [31:0] ring_in_data;
  output ring_out_valid, ring_out_write, ring_out_done, ring_out_busy;
  output [1:0] ring_out_hop;
  output [11:0] ring_out_addr;
  output [31:0] ring_out_data;
  input scan_en;
  input [63:0] scan_in;
  output [63:0] scan_out;
  wire low;
  TIELOx1_ASAP7_75t_L tie (.L(low));
  DFFHQNx1_ASAP7_75t_L valid_flop (.CLK(clk), .D(gnt_valid), .QN(gnt_valid));
  assign {dci_ready, gnt_set, gnt_kind, gnt_carrier, gnt_slot, gnt_reason, gnt_frame, gnt_level, gnt_subframe,
          gnt_ue, gnt_index, gnt_ecce, gnt_bits, cb_ready, bw_ready, re_valid, re_mask, re_addr0, re_addr1,
          re_data, ring_out_valid, ring_out_write, ring_out_done, ring_out_busy, ring_out_hop, ring_out_addr,
          ring_out_data, scan_out} = {1277{low}};
endmodule
