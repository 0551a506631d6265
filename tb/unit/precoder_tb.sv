`timescale 1ns/1ps

module precoder_tb;

  parameter int NUM_BEAM_SLOTS = 4;

  localparam logic [1:0] KIND_BEAT = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam int WATCHDOG_CYCLES = 100000;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  beam;
    logic [1:0]  mask;
    logic [16:0] addr0;
    logic [16:0] addr1;
    logic [1:0]  bits0;
    logic [1:0]  bits1;
    logic [2:0]  slot0;
    logic [2:0]  slot1;
  } command_t;

  typedef struct packed {
    logic [1:0]    mask;
    logic [16:0]   addr0;
    logic [16:0]   addr1;
    logic [1023:0] data;
  } beat_t;

  typedef struct packed {
    logic [7:0]  beam;
    logic [2:0]  word;
    logic        last;
    logic [63:0] data;
  } weight_t;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          bw_valid;
  logic          bw_ready;
  logic          pc_valid;
  logic          pc_ready;
  logic          pc_done;
  logic          re_valid;
  logic          re_ready;
  logic [1:0]    re_mask;
  logic [16:0]   re_addr0;
  logic [16:0]   re_addr1;
  logic [1023:0] re_data;
  command_t      presented;
  weight_t       offered;

  always #0.5 clk = !clk;

  epd_precoder #(
    .NUM_BEAM_SLOTS (NUM_BEAM_SLOTS)
  ) dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .bw_valid (bw_valid),
    .bw_ready (bw_ready),
    .bw_beam  (offered.beam),
    .bw_word  (offered.word),
    .bw_last  (offered.last),
    .bw_data  (offered.data),
    .pc_valid (pc_valid),
    .pc_ready (pc_ready),
    .pc_kind  (presented.kind),
    .pc_beam  (presented.beam),
    .pc_mask  (presented.mask),
    .pc_addr0 (presented.addr0),
    .pc_addr1 (presented.addr1),
    .pc_bits0 (presented.bits0),
    .pc_bits1 (presented.bits1),
    .pc_slot0 (presented.slot0),
    .pc_slot1 (presented.slot1),
    .pc_done  (pc_done),
    .re_valid (re_valid),
    .re_ready (re_ready),
    .re_mask  (re_mask),
    .re_addr0 (re_addr0),
    .re_addr1 (re_addr1),
    .re_data  (re_data)
  );

  // REFERENCE STATE
  logic [511:0] beam_ref [256];
  logic [63:0]  staging_ref [8];
  logic [511:0] slot_ref [8];
  command_t     commands [$];
  weight_t      weights [$];
  beat_t        expected [$];
  int           marker_counts [$];
  int           pc_rate = 100;
  int           bw_rate = 100;
  int           ready_rate = 100;
  int           beats_sent = 0;
  int           beats_taken = 0;
  int           markers_seen = 0;
  int           errors = 0;
  int           cycles = 0;
  int           stall_cycles = 0;
  int           rereads = 0;
  int           commits = 0;
  int           commit_waits = 0;
  int           bubbles = 0;
  logic         count_bubbles = 1'b0;

  function automatic logic [15:0] scale(longint x);
    longint r;
    r = (x * 23170 + 16384) >>> 15;
    if (r > 32767) begin
      r = 32767;
    end
    if (r < -32768) begin
      r = -32768;
    end
    return r[15:0];
  endfunction

  function automatic logic [511:0] lane_expect(logic [511:0] w, logic [1:0] bits);
    logic [511:0] out;
    longint wi;
    longint wq;
    longint si;
    longint sq;
    si = bits[0] ? -1 : 1;
    sq = bits[1] ? -1 : 1;
    for (int a = 0; a < 16; a++) begin
      wi = longint'($signed(w[32*a +: 16]));
      wq = longint'($signed(w[32*a+16 +: 16]));
      out[32*a +: 16] = scale(wi * si - wq * sq);
      out[32*a+16 +: 16] = scale(wi * sq + wq * si);
    end
    return out;
  endfunction

  // Odd multiples of 8192 in a sum meet the rounding tie, so they are drawn often.
  function automatic logic [15:0] random_weight();
    case ($urandom_range(11))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'hffff;
      3: return 16'h0000;
      4: return 16'h2000;
      5: return 16'he000;
      6: return 16'h6000;
      7: return 16'ha000;
      default: return 16'($urandom);
    endcase
  endfunction

  // QUEUE BUILDERS
  task automatic queue_beam(int beam);
    int order [8];
    weight_t w;
    for (int m = 0; m < 8; m++) begin
      order[m] = m;
    end
    order.shuffle();
    for (int i = 0; i < 8; i++) begin
      w.beam = 8'(beam);
      w.word = 3'(order[i]);
      w.last = i == 7;
      w.data = {random_weight(), random_weight(), random_weight(), random_weight()};
      weights.push_back(w);
    end
  endtask

  task automatic queue_load(int beam, int slot);
    command_t c;
    c = '0;
    c.kind = KIND_LOAD;
    c.beam = 8'(beam);
    c.slot0 = 3'(slot);
    commands.push_back(c);
  endtask

  task automatic queue_beat(int slot0, int slot1);
    command_t c;
    c.kind = KIND_BEAT;
    c.beam = 8'($urandom);
    c.mask = ($urandom_range(3) == 0) ? 2'($urandom_range(1, 2)) : 2'b11;
    c.addr0 = 17'($urandom);
    c.addr1 = 17'($urandom);
    c.bits0 = 2'($urandom);
    c.bits1 = 2'($urandom);
    c.slot0 = 3'(slot0);
    c.slot1 = 3'(slot1);
    commands.push_back(c);
  endtask

  task automatic queue_end();
    command_t c;
    c = '0;
    c.kind = KIND_END;
    commands.push_back(c);
  endtask

  task automatic queue_traffic(int count, int first_beam, int beams);
    int s;
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(19))
        0, 1, 2: queue_load(first_beam + $urandom_range(beams - 1), $urandom_range(NUM_BEAM_SLOTS - 1));
        3: begin
          s = $urandom_range(NUM_BEAM_SLOTS - 1);
          queue_load(first_beam + $urandom_range(beams - 1), s);
          queue_beat(s, s);
          queue_load(first_beam + $urandom_range(beams - 1), s);
          queue_beat(s, $urandom_range(NUM_BEAM_SLOTS - 1));
        end
        4: queue_end();
        default: queue_beat($urandom_range(NUM_BEAM_SLOTS - 1), $urandom_range(NUM_BEAM_SLOTS - 1));
      endcase
    end
  endtask

  task automatic wait_idle();
    while (commands.size() != 0 || weights.size() != 0 || expected.size() != 0 || marker_counts.size() != 0
           || pc_valid || bw_valid || !bw_ready) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
  endtask

  // STREAM DRIVER
  always @(posedge clk) begin
    if (rst) begin
      pc_valid <= 1'b0;
    end else begin
      if (pc_valid && pc_ready) begin
        case (presented.kind)
          KIND_LOAD: slot_ref[presented.slot0] = beam_ref[presented.beam];
          KIND_BEAT: begin
            expected.push_back({presented.mask, presented.addr0, presented.addr1,
                                lane_expect(slot_ref[presented.slot1], presented.bits1),
                                lane_expect(slot_ref[presented.slot0], presented.bits0)});
            beats_sent++;
          end
          default: marker_counts.push_back(beats_sent);
        endcase
      end
      if (count_bubbles && pc_valid && !pc_ready) begin
        bubbles++;
      end
      if (!pc_valid || pc_ready) begin
        if (commands.size() != 0 && $urandom_range(99) < pc_rate) begin
          presented <= commands.pop_front();
          pc_valid <= 1'b1;
        end else begin
          pc_valid <= 1'b0;
        end
      end
    end
  end

  // BEAM-WEIGHT DRIVER
  logic last_taken = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      bw_valid <= 1'b0;
      last_taken = 1'b0;
    end else begin
      if (last_taken && bw_ready) begin
        $error("bw_ready high in the cycle after a last transfer");
        errors++;
      end
      last_taken = bw_valid && bw_ready && offered.last;
      if (bw_valid && bw_ready) begin
        staging_ref[offered.word] = offered.data;
        if (offered.last) begin
          for (int m = 0; m < 8; m++) begin
            beam_ref[offered.beam][64*m +: 64] = staging_ref[m];
          end
        end
      end
      if (!bw_valid || bw_ready) begin
        if (weights.size() != 0 && $urandom_range(99) < bw_rate) begin
          offered <= weights.pop_front();
          bw_valid <= 1'b1;
        end else begin
          bw_valid <= 1'b0;
        end
      end
    end
  end

  // OUTPUT MONITOR
  logic  hold_check = 1'b0;
  beat_t held;
  beat_t want;

  always @(posedge clk) begin
    re_ready <= $urandom_range(99) < ready_rate;
    if (!rst) begin
      cycles++;
      if (hold_check && (!re_valid || {re_mask, re_addr0, re_addr1, re_data} !== held)) begin
        $error("re_* changed while the front end held it");
        errors++;
      end
      hold_check = re_valid && !re_ready;
      held = {re_mask, re_addr0, re_addr1, re_data};
      if (pc_done) begin
        if (marker_counts.size() == 0) begin
          $error("pc_done without an end marker");
          errors++;
        end else if (marker_counts.pop_front() != beats_taken) begin
          $error("pc_done before every earlier beat was taken");
          errors++;
        end
        markers_seen++;
      end
      if (re_valid && re_ready) begin
        if (expected.size() == 0) begin
          $error("unexpected beat");
          errors++;
        end else begin
          want = expected.pop_front();
          if (re_mask !== want.mask) begin
            $error("beat %0d: mask %b, expected %b", beats_taken, re_mask, want.mask);
            errors++;
          end
          if (want.mask[0] && (re_addr0 !== want.addr0 || re_data[511:0] !== want.data[511:0])) begin
            $error("beat %0d: lane 0 differs", beats_taken);
            errors++;
          end
          if (want.mask[1] && (re_addr1 !== want.addr1 || re_data[1023:512] !== want.data[1023:512])) begin
            $error("beat %0d: lane 1 differs", beats_taken);
            errors++;
          end
        end
        beats_taken++;
      end
      if (dut.stall) begin
        stall_cycles++;
      end
      if (dut.stall && dut.s1_load) begin
        rereads++;
      end
      if (dut.commit) begin
        commits++;
      end
      if (dut.u_beam_link.pending && !dut.commit) begin
        commit_waits++;
      end
    end
  end

  // SEQUENCE
  initial begin
    int seed;
    int first_cycle;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    presented = '0;
    offered = '0;

    repeat (4) @(posedge clk);
    if (bw_ready || pc_ready || re_valid) begin
      $error("a ready or re_valid is high in reset");
      errors++;
    end
    rst <= 1'b0;

    // weights, with the extreme values in beam 0
    weights.push_back('{beam: 8'd0, word: 3'd0, last: 1'b0, data: {16'h8000, 16'h8000, 16'h8000, 16'h8000}});
    weights.push_back('{beam: 8'd0, word: 3'd1, last: 1'b0, data: {16'h7fff, 16'h7fff, 16'h7fff, 16'h7fff}});
    weights.push_back('{beam: 8'd0, word: 3'd2, last: 1'b0, data: {16'h8000, 16'h7fff, 16'h7fff, 16'h8000}});
    for (int m = 3; m < 8; m++) begin
      weights.push_back('{beam: 8'd0, word: 3'(m), last: m == 7, data: {random_weight(), random_weight(), random_weight(), random_weight()}});
    end
    for (int b = 1; b < 24; b++) begin
      queue_beam(b);
    end
    wait_idle();

    // random traffic with back-pressure, and commits of other beams on the side
    pc_rate = 80;
    bw_rate = 70;
    ready_rate = 60;
    for (int s = 0; s < NUM_BEAM_SLOTS; s++) begin
      queue_load(s, s);
    end
    for (int s = 0; s < NUM_BEAM_SLOTS; s++) begin
      for (int bits = 0; bits < 4; bits++) begin
        queue_beat(s, s);
      end
    end
    queue_traffic(1500, 0, 24);
    queue_end();
    for (int b = 128; b < 144; b++) begin
      queue_beam(b);
    end
    wait_idle();

    // full rate: loads must not cost a cycle
    pc_rate = 100;
    ready_rate = 100;
    count_bubbles = 1'b1;
    first_cycle = cycles;
    queue_traffic(600, 128, 16);
    queue_end();
    queue_end();
    wait_idle();
    count_bubbles = 1'b0;
    if (bubbles != 0) begin
      $error("%0d cycles without pc_ready at full rate", bubbles);
      errors++;
    end

    // back-pressure only
    ready_rate = 30;
    queue_traffic(400, 0, 24);
    queue_end();
    wait_idle();

    $display("slots %0d: %0d beats, %0d end markers, %0d stall cycles, %0d re-reads, %0d commits, %0d commit waits, %0d cycles",
             NUM_BEAM_SLOTS, beats_taken, markers_seen, stall_cycles, rereads, commits, commit_waits, cycles - first_cycle);
    if (errors == 0 && beats_taken == beats_sent && commits == 40) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
