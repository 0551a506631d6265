// Beam slot loads and two-lane, 16-antenna QPSK precoding of the mapped REs.
module epd_precoder #(
  parameter int NUM_BEAM_SLOTS = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          bw_valid,
  output logic          bw_ready,
  input  logic [7:0]    bw_beam,
  input  logic [2:0]    bw_word,
  input  logic          bw_last,
  input  logic [63:0]   bw_data,

  input  logic          pc_valid,
  output logic          pc_ready,
  input  logic [1:0]    pc_kind,
  input  logic [7:0]    pc_beam,
  input  logic [1:0]    pc_mask,
  input  logic [16:0]   pc_addr0,
  input  logic [16:0]   pc_addr1,
  input  logic [1:0]    pc_bits0,
  input  logic [1:0]    pc_bits1,
  input  logic [2:0]    pc_slot0,
  input  logic [2:0]    pc_slot1,
  output logic          pc_done,

  output logic          re_valid,
  input  logic          re_ready,
  output logic [1:0]    re_mask,
  output logic [16:0]   re_addr0,
  output logic [16:0]   re_addr1,
  output logic [1023:0] re_data
);

  localparam int WORDS = 8;
  localparam logic [1:0] KIND_BEAT = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef struct packed {
    logic [1:0]  mask;
    logic [16:0] addr1;
    logic [16:0] addr0;
    logic [1:0]  bits1;
    logic [1:0]  bits0;
  } beat_t;

  logic                                stall;
  logic                                advance;
  logic                                s0_beat;
  logic                                s0_load;
  logic                                s0_end;
  logic                                s1_beat;
  logic                                s1_load;
  logic                                s1_end;
  logic                                s2_beat;
  logic                                s2_load;
  logic                                s2_end;
  logic                                s3_beat;
  logic                                s3_end;
  logic                                s4_beat;
  logic                                s4_end;
  logic                                s5_beat;
  logic                                s5_end;
  beat_t                               s0_info;
  beat_t                               s1_info;
  beat_t                               s2_info;
  beat_t                               s3_info;
  beat_t                               s4_info;
  logic [1:0]                          s5_mask;
  logic [16:0]                         s5_addr0;
  logic [16:0]                         s5_addr1;
  logic [7:0]                          s0_beam;
  logic [7:0]                          s1_beam;
  logic [2:0]                          s0_slot0;
  logic [2:0]                          s0_slot1;
  logic [2:0]                          s1_slot0;
  logic [2:0]                          s1_slot1;
  logic [WORDS-1:0][NUM_BEAM_SLOTS-1:0] s2_select0;
  logic [WORDS-1:0][NUM_BEAM_SLOTS-1:0] s2_select1;
  logic [NUM_BEAM_SLOTS-1:0]           s2_target;
  logic                                load_read;
  logic                                commit;
  logic [7:0]                          commit_beam;
  logic [511:0]                        staging;
  logic                                macro_ce;
  logic [7:0]                          macro_addr;
  logic [511:0]                        macro_data;
  logic [511:0]                        load_data;
  logic [511:0]                        slot_data0;
  logic [511:0]                        slot_data1;
  logic [1023:0]                       s3_weights;
  logic [1023:0]                       s5_data;

  // PIPELINE CONTROL
  // s0 input, s1 macro read, s2 slot write or slot read, s3 weights, s4 sums, s5 scaled values.
  // The whole pipeline moves or holds together on the registered stall of the output buffer.
  assign advance = !stall;
  assign pc_ready = advance & !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_beat <= 1'b0;
      s0_load <= 1'b0;
      s0_end <= 1'b0;
      s1_beat <= 1'b0;
      s1_load <= 1'b0;
      s1_end <= 1'b0;
      s2_beat <= 1'b0;
      s2_load <= 1'b0;
      s2_end <= 1'b0;
      s3_beat <= 1'b0;
      s3_end <= 1'b0;
      s4_beat <= 1'b0;
      s4_end <= 1'b0;
      s5_beat <= 1'b0;
      s5_end <= 1'b0;
    end else if (advance) begin
      s0_beat <= pc_valid && pc_kind == KIND_BEAT;
      s0_load <= pc_valid && pc_kind == KIND_LOAD;
      s0_end <= pc_valid && pc_kind == KIND_END;
      s1_beat <= s0_beat;
      s1_load <= s0_load;
      s1_end <= s0_end;
      s2_beat <= s1_beat;
      s2_load <= s1_load;
      s2_end <= s1_end;
      s3_beat <= s2_beat;
      s3_end <= s2_end;
      s4_beat <= s3_beat;
      s4_end <= s3_end;
      s5_beat <= s4_beat;
      s5_end <= s4_end;
    end
  end

  // INPUT AND READ STAGES
  always_ff @(posedge clk) begin
    if (pc_ready && pc_valid) begin
      s0_info <= '{mask: pc_mask, addr1: pc_addr1, addr0: pc_addr0, bits1: pc_bits1, bits0: pc_bits0};
      s0_beam <= pc_beam;
      s0_slot0 <= pc_slot0;
      s0_slot1 <= pc_slot1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (s0_beat || s0_load)) begin
      s1_info <= s0_info;
      s1_beam <= s0_beam;
      s1_slot0 <= s0_slot0;
      s1_slot1 <= s0_slot1;
    end
  end

  // Each 64-bit word of the slot read has its own copy of the selects, to keep their fanout low.
  always_ff @(posedge clk) begin
    if (advance && s1_beat) begin
      s2_info <= s1_info;
      for (int m = 0; m < WORDS; m++) begin
        for (int k = 0; k < NUM_BEAM_SLOTS; k++) begin
          s2_select0[m][k] <= s1_slot0 == 3'(k);
          s2_select1[m][k] <= s1_slot1 == 3'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_load) begin
      for (int k = 0; k < NUM_BEAM_SLOTS; k++) begin
        s2_target[k] <= s1_slot0 == 3'(k);
      end
    end
  end

  // WEIGHT MACROS
  // A load reads its beam on leaving s0. A load held in s1 by a stall reads it again in every held
  // cycle, because the macro output is valid only in the cycle after a read. Loads win over a commit.
  assign load_read = advance ? s0_load : s1_load;
  assign macro_ce = load_read | commit;
  assign macro_addr = !load_read ? commit_beam : advance ? s0_beam : s1_beam;

  epd_precoder_beam_link u_beam_link (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bw_valid    (bw_valid),
    .bw_ready    (bw_ready),
    .bw_beam     (bw_beam),
    .bw_word     (bw_word),
    .bw_last     (bw_last),
    .bw_data     (bw_data),
    .macro_busy  (load_read),
    .commit      (commit),
    .commit_beam (commit_beam),
    .staging     (staging)
  );

  for (genvar m = 0; m < WORDS; m++) begin : g_macro
    epd_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (commit),
      .addr  (macro_addr),
      .wdata (staging[64*m +: 64]),
      .rdata (macro_data[64*m +: 64])
    );
  end

  // SLOTS
  epd_precoder_gated_register #(
    .WIDTH (512)
  ) u_load_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & s1_load),
    .d       (macro_data),
    .q       (load_data)
  );

  epd_precoder_slots #(
    .NUM_BEAM_SLOTS (NUM_BEAM_SLOTS)
  ) u_slots (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable ({NUM_BEAM_SLOTS{advance & s2_load}} & s2_target),
    .write_data   (load_data),
    .select0      (s2_select0),
    .select1      (s2_select1),
    .read_data0   (slot_data0),
    .read_data1   (slot_data1)
  );

  // ARITHMETIC STAGES
  epd_precoder_gated_register #(
    .WIDTH (1024)
  ) u_stage_weights (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & s2_beat),
    .d       ({slot_data1, slot_data0}),
    .q       (s3_weights)
  );

  always_ff @(posedge clk) begin
    if (advance && s2_beat) begin
      s3_info <= s2_info;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s3_beat) begin
      s4_info <= s3_info;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s4_beat) begin
      s5_mask <= s4_info.mask;
      s5_addr0 <= s4_info.addr0;
      s5_addr1 <= s4_info.addr1;
    end
  end

  epd_precoder_lane u_lane0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .sum_enable   (advance & s3_beat),
    .scale_enable (advance & s4_beat),
    .weights      (s3_weights[511:0]),
    .bits         (s3_info.bits0),
    .negate       (s4_info.bits0),
    .data         (s5_data[511:0])
  );

  epd_precoder_lane u_lane1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .sum_enable   (advance & s3_beat),
    .scale_enable (advance & s4_beat),
    .weights      (s3_weights[1023:512]),
    .bits         (s3_info.bits1),
    .negate       (s4_info.bits1),
    .data         (s5_data[1023:512])
  );

  // OUTPUT
  epd_precoder_output u_output (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_beat  (s5_beat),
    .in_end   (s5_end),
    .in_mask  (s5_mask),
    .in_addr0 (s5_addr0),
    .in_addr1 (s5_addr1),
    .in_data  (s5_data),
    .stall    (stall),
    .done     (pc_done),
    .re_valid (re_valid),
    .re_ready (re_ready),
    .re_mask  (re_mask),
    .re_addr0 (re_addr0),
    .re_addr1 (re_addr1),
    .re_data  (re_data)
  );

endmodule
