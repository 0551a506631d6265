`timescale 1ns/1ps

// Unit testbench of the coded-bit writer against a bit-serial scrambler and a word image of the buffer.
module writer_tb;

  import epd_pkg::*;

  localparam int HALF_BITS = 8192;
  localparam int MAX_BITS = 1152;
  localparam int GOLD_LIMIT = 1600 + MAX_BITS + 64;
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_OPEN = 2'd1;
  localparam logic [1:0] SLOT_CLOSED = 2'd2;
  localparam int WATCHDOG_CYCLES = 20000;

  typedef struct {
    bit                known;
    bit [7:0]          start;
    int                bits;
    bit [8:0]          nid;
    bit                half;
    bit [MAX_BITS-1:0] data;
    bit [MAX_BITS-1:0] expected;
  } grant_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         cb_valid = 1'b0;
  logic         cb_ready;
  logic [1:0]   cb_carrier = '0;
  logic [1:0]   cb_slot = '0;
  logic [4:0]   cb_index = '0;
  logic         cb_last = 1'b0;
  logic [63:0]  cb_data = '0;
  logic [5:0]   slot_state = '0;
  logic [20:0]  slot_t = '0;
  logic [71:0]  slot_grants = '0;
  logic         wr_rec_req;
  logic [1:0]   wr_rec_carrier;
  logic [6:0]   wr_rec_addr;
  logic         wr_rec_gnt;
  logic [63:0]  wr_rec_data;
  logic         wr_cb_req;
  logic         wr_cb_we;
  logic [1:0]   wr_cb_carrier;
  logic [7:0]   wr_cb_addr;
  logic [63:0]  wr_cb_wdata;
  logic         wr_cb_gnt;
  logic [63:0]  wr_cb_rdata;
  logic [383:0] complete_all;
  logic [383:0] complete_seen = '0;

  logic [63:0]  records [4][128];
  logic [63:0]  buffer [4][256];
  logic [63:0]  image [4][256];
  grant_t       grants [3][4][32];
  bit           gold_bits [MAX_BITS];

  logic         record_ok = 1'b1;
  logic [3:0]   steal = '0;
  int           steal_percent = 25;
  int           errors = 0;
  int           checks = 0;
  int           cycle = 0;
  int           beats_sent = 0;
  int           write_count = 0;

  always #0.5 clk = !clk;

  epd_mapper_writer dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .cb_valid       (cb_valid),
    .cb_ready       (cb_ready),
    .cb_carrier     (cb_carrier),
    .cb_slot        (cb_slot),
    .cb_index       (cb_index),
    .cb_last        (cb_last),
    .cb_data        (cb_data),
    .slot_state     (slot_state),
    .slot_t         (slot_t),
    .slot_grants    (slot_grants),
    .wr_rec_req     (wr_rec_req),
    .wr_rec_carrier (wr_rec_carrier),
    .wr_rec_addr    (wr_rec_addr),
    .wr_rec_gnt     (wr_rec_gnt),
    .wr_rec_data    (wr_rec_data),
    .wr_cb_req      (wr_cb_req),
    .wr_cb_we       (wr_cb_we),
    .wr_cb_carrier  (wr_cb_carrier),
    .wr_cb_addr     (wr_cb_addr),
    .wr_cb_wdata    (wr_cb_wdata),
    .wr_cb_gnt      (wr_cb_gnt),
    .wr_cb_rdata    (wr_cb_rdata),
    .complete_all   (complete_all)
  );

  // RECORD PORT
  // Read data is valid only in the cycle after a granted read; every other cycle carries noise.
  assign wr_rec_gnt = record_ok;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    record_ok <= ($urandom % 100) < 70;
    if (wr_rec_req && wr_rec_gnt) begin
      wr_rec_data <= records[wr_rec_carrier][wr_rec_addr];
    end else begin
      wr_rec_data <= {$urandom, $urandom};
    end
  end

  // CODED-BIT MACROS
  // A stand-in walker takes a random share of each carrier's cycles.
  assign wr_cb_gnt = !steal[wr_cb_carrier];

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      steal[c] <= ($urandom % 100) < steal_percent;
    end
    if (wr_cb_req && wr_cb_gnt && wr_cb_we) begin
      buffer[wr_cb_carrier][wr_cb_addr] <= wr_cb_wdata;
    end
    if (wr_cb_req && wr_cb_gnt && !wr_cb_we) begin
      wr_cb_rdata <= buffer[wr_cb_carrier][wr_cb_addr];
    end else begin
      wr_cb_rdata <= {$urandom, $urandom};
    end
  end

  // HALF-WAIT MONITOR
  // No grant may write the half of a closed subframe other than that subframe's own grants.
  always @(posedge clk) begin
    if (!rst && wr_cb_req && wr_cb_gnt && wr_cb_we) begin
      for (int s = 0; s < 3; s++) begin
        if ((slot_state[2*s +: 2] == SLOT_CLOSED) && (slot_t[7*s] == wr_cb_addr[7]) && (dut.grant_slot != 2'(s))) begin
          $display("ERROR cycle %0d: write to half %0d of closed slot %0d by slot %0d", cycle, wr_cb_addr[7], s,
                   dut.grant_slot);
          errors++;
        end
      end
      write_count++;
    end
  end

  // COMPLETE FLAG MONITOR
  // A flag may rise only for a delivered grant, and only once all its bits are in the buffer.
  always @(posedge clk) begin
    complete_seen <= complete_all;
    if (!rst) begin
      for (int f = 0; f < 384; f++) begin
        if (complete_all[f] && !complete_seen[f]) begin
          check_grant(f / 128, (f / 32) % 4, f % 32, "flag");
        end
      end
    end
  end

  // GOLD SEQUENCE, BIT BY BIT (TS 36.211 section 7.2)
  function automatic void gold(input int unsigned c_init, input int count);
    bit x1 [GOLD_LIMIT];
    bit x2 [GOLD_LIMIT];
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = c_init[n];
    end
    for (int n = 0; n + 31 < 1600 + count; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    for (int n = 0; n < count; n++) begin
      gold_bits[n] = x1[n + 1600] ^ x2[n + 1600];
    end
  endfunction

  function automatic bit buffer_bit(input int c, input bit half, input int position);
    logic [63:0] word;
    word = buffer[c][{half, 7'(position / 64)}];
    return word[position % 64];
  endfunction

  function automatic void check_grant(input int s, input int c, input int g, input string what);
    int wrong;
    wrong = 0;
    if (!grants[s][c][g].known) begin
      $display("ERROR cycle %0d (%s): flag of unknown grant slot %0d carrier %0d index %0d", cycle, what, s, c, g);
      errors++;
      return;
    end
    for (int i = 0; i < grants[s][c][g].bits; i++) begin
      if (buffer_bit(c, grants[s][c][g].half, 32 * grants[s][c][g].start + i) != grants[s][c][g].expected[i]) begin
        wrong++;
      end
    end
    checks++;
    if (wrong != 0) begin
      $display("ERROR cycle %0d (%s): slot %0d carrier %0d index %0d has %0d wrong bits of %0d", cycle, what, s, c, g,
               wrong, grants[s][c][g].bits);
      errors++;
    end
  endfunction

  // SETUP
  function automatic void set_slot(input int s, input logic [1:0] state, input int t);
    slot_state[2*s +: 2] = state;
    slot_t[7*s +: 7] = 7'(t);
  endfunction

  function automatic int words_of(input int bits);
    return (bits + 31) / 32;
  endfunction

  // Places a grant at start (in 32-bit units), writes its record and scrambles its data.
  function automatic void make_grant(input int s, input int c, input int g, input int start, input int bits,
                                     input int nid);
    int t;
    logic [63:0] record;
    t = int'(slot_t[7*s +: 7]);
    grants[s][c][g].known = 1'b1;
    grants[s][c][g].start = 8'(start);
    grants[s][c][g].bits = bits;
    grants[s][c][g].nid = 9'(nid);
    grants[s][c][g].half = t[0];
    for (int i = 0; i < MAX_BITS; i += 32) begin
      grants[s][c][g].data[i +: 32] = $urandom;
    end
    gold((t % 10) * 512 + nid, bits);
    grants[s][c][g].expected = '0;
    for (int i = 0; i < bits; i++) begin
      grants[s][c][g].expected[i] = grants[s][c][g].data[i] ^ gold_bits[i];
    end
    record = {$urandom, $urandom};
    record[REC_START +: 8] = 8'(start);
    record[REC_TAIL +: 6] = 6'(bits % 64);
    record[REC_NID +: 9] = 9'(nid);
    records[c][32 * s + g] = record;
    if (g + 1 > int'(slot_grants[24*s + 6*c +: 6])) begin
      slot_grants[24*s + 6*c +: 6] = 6'(g + 1);
    end
  endfunction

  function automatic void forget_slot(input int s);
    for (int c = 0; c < 4; c++) begin
      slot_grants[24*s + 6*c +: 6] = 6'd0;
      for (int g = 0; g < 32; g++) begin
        grants[s][c][g].known = 1'b0;
      end
    end
  endfunction

  // Fills one carrier's subframe with packed grants of random size; returns the grant count.
  function automatic int fill_carrier(input int s, input int c);
    int start;
    int bits;
    int g;
    start = 0;
    g = 0;
    while (g < 32) begin
      bits = 2 * (36 + ($urandom % 541));
      if (32 * start + bits > HALF_BITS) begin
        break;
      end
      make_grant(s, c, g, start, bits, (g == 0) ? 0 : (g == 1) ? 503 : int'($urandom % 504));
      start += words_of(bits);
      g++;
    end
    return g;
  endfunction

  function automatic void expect_grant(input int s, input int c, input int g);
    int position;
    for (int i = 0; i < grants[s][c][g].bits; i++) begin
      position = 32 * grants[s][c][g].start + i;
      image[c][{grants[s][c][g].half, 7'(position / 64)}][position % 64] = grants[s][c][g].expected[i];
    end
  endfunction

  function automatic void snapshot();
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 256; w++) begin
        image[c][w] = buffer[c][w];
      end
    end
  endfunction

  function automatic void compare_image(input string what);
    int wrong;
    wrong = 0;
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 256; w++) begin
        if (buffer[c][w] !== image[c][w]) begin
          if (wrong < 5) begin
            $display("  carrier %0d word %0d: %016x, expected %016x", c, w, buffer[c][w], image[c][w]);
          end
          wrong++;
        end
      end
    end
    checks++;
    if (wrong != 0) begin
      $display("ERROR cycle %0d (%s): %0d buffer words differ", cycle, what, wrong);
      errors++;
    end
  endfunction

  function automatic int flags_of(input int s, input int c);
    int count;
    count = 0;
    for (int g = 0; g < 32; g++) begin
      count += int'(complete_all[128*s + 32*c + g]);
    end
    return count;
  endfunction

  // ENCODER
  // Drives at the falling edge, so cb_ready seen there is the value at the next rising edge.
  task automatic send_beat(input int c, input int s, input int g, input bit last, input logic [63:0] data,
                           input bit gaps);
    @(negedge clk);
    while (gaps && ($urandom % 4 == 0)) begin
      cb_valid = 1'b0;
      @(negedge clk);
    end
    cb_valid = 1'b1;
    cb_carrier = 2'(c);
    cb_slot = 2'(s);
    cb_index = 5'(g);
    cb_last = last;
    cb_data = data;
    while (!cb_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    beats_sent++;
    #0.1;
    cb_valid = 1'b0;
    cb_data = {$urandom, $urandom};
  endtask

  task automatic send_grant(input int c, input int s, input int g, input int bits, input bit gaps);
    int beats;
    logic [63:0] data;
    beats = (bits + 63) / 64;
    for (int b = 0; b < beats; b++) begin
      data = {$urandom, $urandom};
      for (int i = 0; i < 64; i++) begin
        if (s < 3 && 64 * b + i < MAX_BITS && 64 * b + i < bits) begin
          data[i] = grants[s][c][g].data[64 * b + i];
        end
      end
      send_beat(c, s, g, b == beats - 1, data, gaps);
    end
  endtask

  task automatic deliver(input int s, input int c, input int g, input bit gaps);
    send_grant(c, s, g, grants[s][c][g].bits, gaps);
    expect_grant(s, c, g);
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      if (dut.state == dut.IDLE && !dut.beat_present) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic open_slot(input int s, input int t);
    @(negedge clk);
    forget_slot(s);
    set_slot(s, SLOT_FREE, 0);
    @(negedge clk);
    set_slot(s, SLOT_OPEN, t);
    @(negedge clk);
    @(negedge clk);
    if (complete_all[128*s +: 128] != '0) begin
      $display("ERROR cycle %0d: flags of slot %0d not cleared on open", cycle, s);
      errors++;
    end
    checks++;
  endtask

  // TESTS
  // Every carrier of one subframe, grants in random order, for each subframe number and several n_id.
  task automatic test_fill(input int s, input int t, input bit gaps);
    int count [4];
    int order [$];
    int pick;
    int started;
    open_slot(s, t);
    for (int c = 0; c < 4; c++) begin
      count[c] = fill_carrier(s, c);
      for (int g = 0; g < count[c]; g++) begin
        order.push_back(32 * c + g);
      end
    end
    order.shuffle();
    started = cycle;
    beats_sent = 0;
    foreach (order[i]) begin
      pick = order[i];
      deliver(s, pick / 32, pick % 32, gaps);
    end
    settle();
    compare_image($sformatf("fill t=%0d", t));
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < count[c]; g++) begin
        check_grant(s, c, g, "fill");
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (flags_of(s, c) != count[c]) begin
        $display("ERROR cycle %0d: slot %0d carrier %0d has %0d flags, expected %0d", cycle, s, c, flags_of(s, c),
                 count[c]);
        errors++;
      end
    end
    $display("fill t=%0d: %0d grants, %0d beats in %0d cycles", t, order.size(), beats_sent, cycle - started);
  endtask

  // Neighbours sharing a word, with odd starts and short tails, delivered forwards and backwards.
  task automatic test_neighbours(input int s);
    int start [5] = '{0, 3, 7, 10, 12};
    int bits [5] = '{72, 100, 72, 64, 98};
    open_slot(s, 17);
    for (int g = 0; g < 5; g++) begin
      make_grant(s, 1, g, start[g], bits[g], g + 1);
      make_grant(s, 2, g, start[g], bits[g], g + 101);
    end
    for (int g = 0; g < 5; g++) begin
      deliver(s, 1, g, 1'b0);
      deliver(s, 2, 4 - g, 1'b0);
    end
    settle();
    compare_image("neighbours");
    for (int g = 0; g < 5; g++) begin
      check_grant(s, 1, g, "neighbours");
      check_grant(s, 2, g, "neighbours");
    end
  endtask

  // Beats for the open subframe sharing the mapped subframe's half wait until that slot is freed.
  task automatic test_half_wait();
    bit finished;
    int waited;
    int writes_before;
    open_slot(0, 24);
    open_slot(1, 25);
    make_grant(0, 0, 0, 0, 200, 11);
    make_grant(1, 0, 0, 0, 150, 12);
    @(negedge clk);
    set_slot(0, SLOT_CLOSED, 24);
    open_slot(2, 26);
    make_grant(2, 0, 0, 0, 400, 14);
    deliver(1, 0, 0, 1'b0);
    deliver(0, 0, 0, 1'b0);
    settle();
    writes_before = write_count;
    finished = 1'b0;
    fork
      begin
        deliver(2, 0, 0, 1'b0);
        finished = 1'b1;
      end
    join_none
    waited = 0;
    while (waited < 300) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (write_count != writes_before || complete_all[256]) begin
      $display("ERROR cycle %0d: held beat was written", cycle);
      errors++;
    end
    if (cb_ready) begin
      $display("ERROR cycle %0d: cb_ready high while a beat waits", cycle);
      errors++;
    end
    if (dut.state != dut.IDLE || !dut.beat_present) begin
      $display("ERROR cycle %0d: writer not holding the waiting beat", cycle);
      errors++;
    end
    set_slot(0, SLOT_FREE, 24);
    wait (finished);
    settle();
    compare_image("half wait");
    if (!complete_all[256]) begin
      $display("ERROR cycle %0d: held grant not completed after the slot was freed", cycle);
      errors++;
    end
    $display("half wait: held for %0d cycles, released on free", waited);
  endtask

  // Late bits of the closed subframe itself go through at once.
  task automatic test_late_bits();
    open_slot(0, 30);
    make_grant(0, 3, 0, 0, 576, 77);
    make_grant(0, 3, 1, words_of(576), 1152, 78);
    deliver(0, 3, 0, 1'b1);
    @(negedge clk);
    set_slot(0, SLOT_CLOSED, 30);
    open_slot(1, 31);
    deliver(0, 3, 1, 1'b1);
    settle();
    compare_image("late bits");
    if (complete_all[96 +: 2] != 2'b11) begin
      $display("ERROR cycle %0d: late grant not flagged", cycle);
      errors++;
    end
    checks++;
    @(negedge clk);
    set_slot(0, SLOT_FREE, 30);
    set_slot(1, SLOT_FREE, 31);
  endtask

  // Handles naming no grant in flight are taken and dropped.
  task automatic test_drops();
    logic [383:0] flags_before;
    int waited;
    open_slot(0, 40);
    make_grant(0, 0, 0, 0, 200, 21);
    make_grant(0, 0, 1, words_of(200), 200, 22);
    slot_grants[5:0] = 6'd1;
    @(negedge clk);
    set_slot(1, SLOT_FREE, 41);
    set_slot(2, SLOT_FREE, 42);
    flags_before = complete_all;
    beats_sent = 0;
    waited = cycle;
    send_grant(0, 0, 1, 200, 1'b0);
    send_grant(0, 1, 0, 300, 1'b0);
    send_grant(0, 3, 0, 130, 1'b0);
    send_grant(2, 2, 31, 64, 1'b0);
    settle();
    compare_image("drops");
    if (complete_all != flags_before) begin
      $display("ERROR cycle %0d: dropped beats changed the complete flags", cycle);
      errors++;
    end
    checks++;
    deliver(0, 0, 0, 1'b0);
    settle();
    compare_image("after drops");
    $display("drops: %0d beats dropped in %0d cycles", beats_sent - 4, cycle - waited);
  endtask

  // Core reset in the middle of a grant, then a clean run.
  task automatic test_reset();
    logic [63:0] data;
    open_slot(0, 50);
    make_grant(0, 1, 0, 1, 1152, 99);
    for (int b = 0; b < 5; b++) begin
      data = grants[0][1][0].data[64 * b +: 64];
      send_beat(1, 0, 0, 1'b0, data, 1'b0);
    end
    rst = 1'b1;
    set_slot(0, SLOT_FREE, 0);
    set_slot(1, SLOT_FREE, 0);
    set_slot(2, SLOT_FREE, 0);
    repeat (3) begin
      @(negedge clk);
      if (cb_ready || wr_cb_req || wr_rec_req) begin
        $display("ERROR cycle %0d: link or macro request active in reset", cycle);
        errors++;
      end
    end
    rst = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    checks++;
    if (complete_all != '0) begin
      $display("ERROR cycle %0d: flags not cleared by reset", cycle);
      errors++;
    end
    snapshot();
    open_slot(0, 51);
    make_grant(0, 1, 0, 1, 1152, 98);
    deliver(0, 1, 0, 1'b0);
    settle();
    compare_image("after reset");
  endtask

  // MAIN
  initial begin
    for (int c = 0; c < 4; c++) begin
      for (int w = 0; w < 256; w++) begin
        buffer[c][w] = {$urandom, $urandom};
      end
    end
    snapshot();
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;

    for (int t = 0; t < 10; t++) begin
      test_fill(t % 3, 10 * (t % 8) + t, t >= 7);
    end
    steal_percent = 0;
    test_fill(1, 79, 1'b0);
    steal_percent = 25;
    test_neighbours(2);
    test_half_wait();
    test_late_bits();
    test_drops();
    test_reset();

    $display("writer_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES * 40) begin
      @(posedge clk);
    end
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
