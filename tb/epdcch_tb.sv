module epdcch_tb;
  import epd_model_pkg::*;
  import epd_tb_pkg::*;

  typedef struct {
    int set;
    int ue;
  } ue_ref_t;

  // CLOCKS AND RESETS
  real  period_ns = 1.111;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int   core_reset_id = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // The ring clock starts off phase so that its edges walk across the core clock.
  initial begin
    #(3.7ns);
    forever
      #(10ns) ring_clk = ~ring_clk;
  end

  // DUT PORTS
  logic          dci_valid;
  logic          dci_ready;
  logic          dci_close;
  logic [1:0]    dci_carrier;
  logic [2:0]    dci_frame;
  logic [3:0]    dci_subframe;
  logic [7:0]    dci_ue;
  logic          dci_set;
  logic [2:0]    dci_level;
  logic [7:0]    dci_beam;
  logic          gnt_valid;
  logic          gnt_ready;
  logic [1:0]    gnt_kind;
  logic [2:0]    gnt_reason;
  logic [1:0]    gnt_carrier;
  logic [2:0]    gnt_frame;
  logic [3:0]    gnt_subframe;
  logic [7:0]    gnt_ue;
  logic          gnt_set;
  logic [2:0]    gnt_level;
  logic [1:0]    gnt_slot;
  logic [4:0]    gnt_index;
  logic [4:0]    gnt_ecce;
  logic [10:0]   gnt_bits;
  logic          cb_valid;
  logic          cb_ready;
  logic [1:0]    cb_carrier;
  logic [1:0]    cb_slot;
  logic [4:0]    cb_index;
  logic          cb_last;
  logic [63:0]   cb_data;
  logic          bw_valid;
  logic          bw_ready;
  logic [7:0]    bw_beam;
  logic [2:0]    bw_word;
  logic          bw_last;
  logic [63:0]   bw_data;
  logic          re_valid;
  logic          re_ready;
  logic [1:0]    re_mask;
  logic [16:0]   re_addr0;
  logic [16:0]   re_addr1;
  logic [1023:0] re_data;
  logic          ring_in_valid;
  logic          ring_in_write;
  logic [1:0]    ring_in_hop;
  logic [11:0]   ring_in_addr;
  logic [31:0]   ring_in_data;
  logic          ring_in_done;
  logic          ring_in_busy;
  logic          ring_out_valid;
  logic          ring_out_write;
  logic [1:0]    ring_out_hop;
  logic [11:0]   ring_out_addr;
  logic [31:0]   ring_out_data;
  logic          ring_out_done;
  logic          ring_out_busy;

  // DUT
  epdcch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dci_valid      (dci_valid),
    .dci_ready      (dci_ready),
    .dci_close      (dci_close),
    .dci_carrier    (dci_carrier),
    .dci_frame      (dci_frame),
    .dci_subframe   (dci_subframe),
    .dci_ue         (dci_ue),
    .dci_set        (dci_set),
    .dci_level      (dci_level),
    .dci_beam       (dci_beam),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready),
    .gnt_kind       (gnt_kind),
    .gnt_reason     (gnt_reason),
    .gnt_carrier    (gnt_carrier),
    .gnt_frame      (gnt_frame),
    .gnt_subframe   (gnt_subframe),
    .gnt_ue         (gnt_ue),
    .gnt_set        (gnt_set),
    .gnt_level      (gnt_level),
    .gnt_slot       (gnt_slot),
    .gnt_index      (gnt_index),
    .gnt_ecce       (gnt_ecce),
    .gnt_bits       (gnt_bits),
    .cb_valid       (cb_valid),
    .cb_ready       (cb_ready),
    .cb_carrier     (cb_carrier),
    .cb_slot        (cb_slot),
    .cb_index       (cb_index),
    .cb_last        (cb_last),
    .cb_data        (cb_data),
    .bw_valid       (bw_valid),
    .bw_ready       (bw_ready),
    .bw_beam        (bw_beam),
    .bw_word        (bw_word),
    .bw_last        (bw_last),
    .bw_data        (bw_data),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_mask        (re_mask),
    .re_addr0       (re_addr0),
    .re_addr1       (re_addr1),
    .re_data        (re_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_done   (ring_in_done),
    .ring_in_busy   (ring_in_busy),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_done  (ring_out_done),
    .ring_out_busy  (ring_out_busy),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // LINK DRIVERS AND MONITORS
  epd_tb_core u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .dci_valid    (dci_valid),
    .dci_ready    (dci_ready),
    .dci_close    (dci_close),
    .dci_carrier  (dci_carrier),
    .dci_frame    (dci_frame),
    .dci_subframe (dci_subframe),
    .dci_ue       (dci_ue),
    .dci_set      (dci_set),
    .dci_level    (dci_level),
    .dci_beam     (dci_beam),
    .gnt_valid    (gnt_valid),
    .gnt_ready    (gnt_ready),
    .gnt_kind     (gnt_kind),
    .gnt_reason   (gnt_reason),
    .gnt_carrier  (gnt_carrier),
    .gnt_frame    (gnt_frame),
    .gnt_subframe (gnt_subframe),
    .gnt_ue       (gnt_ue),
    .gnt_set      (gnt_set),
    .gnt_level    (gnt_level),
    .gnt_slot     (gnt_slot),
    .gnt_index    (gnt_index),
    .gnt_ecce     (gnt_ecce),
    .gnt_bits     (gnt_bits),
    .cb_valid     (cb_valid),
    .cb_ready     (cb_ready),
    .cb_carrier   (cb_carrier),
    .cb_slot      (cb_slot),
    .cb_index     (cb_index),
    .cb_last      (cb_last),
    .cb_data      (cb_data),
    .bw_valid     (bw_valid),
    .bw_ready     (bw_ready),
    .bw_beam      (bw_beam),
    .bw_word      (bw_word),
    .bw_last      (bw_last),
    .bw_data      (bw_data),
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_mask      (re_mask),
    .re_addr0     (re_addr0),
    .re_addr1     (re_addr1),
    .re_data      (re_data)
  );

  epd_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_done   (ring_in_done),
    .ring_in_busy   (ring_in_busy),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_done  (ring_out_done),
    .ring_out_busy  (ring_out_busy)
  );

  // RUN STATE
  string        test_name = "workload";      // one test, or several joined by commas
  int           seed = 1;
  localparam real DEADLINE_US = 150.0;        // the longest test takes about 80 us
  localparam int  NODE_LATENCY = 2;           // ring cycles from ring_in to ring_out
  bit           finished = 1'b0;
  carrier_cfg_t cfg [4];
  context_t     ctx_table [2][256];
  ue_ref_t      pool [$];

  // PARTS
  // A run holds one test or several joined by commas (+test=beams,sharing), each a part of the run with the
  // seed of the run. Every test has an initial block of its own below that waits for its part, so that each
  // test body is built as a function of its own.
  string   part_names [$];
  int      part = -1;                         // index of the test now running, -1 between parts
  int      parts_done = 0;
  realtime part_start = 0;
  bit      part_reported = 1'b1;
  int      grant_latency_all = 0;             // the largest grant latency of all parts

  function automatic int test_index(string name);
    case (name)
      "workload":   return 0;
      "levels":     return 1;
      "hash":       return 2;
      "codedbits":  return 3;
      "config":     return 4;
      "centre":     return 5;
      "beams":      return 6;
      "sharing":    return 7;
      "settings":   return 8;
      "stalls":     return 9;
      "reset_core": return 10;
      "reset_ring": return 11;
      "ring":       return 12;
      "reset_both": return 13;
      "reset_held": return 14;
      "throughput": return 15;
      default:      return -1;
    endcase
  endfunction

  function automatic void split_parts(string text);
    string name;
    part_names.delete();
    name = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ",") begin
        part_names.push_back(name);
        name = "";
      end else begin
        name = {name, text.substr(i, i)};
      end
    end
    part_names.push_back(name);
  endfunction

  // The state in which every part starts: the seed, a new model, no contexts and plain carriers.
  function automatic void fresh_state();
    void'($urandom(seed));
    model = new();
    foreach (ctx_table[p, u])
      ctx_table[p][u] = '{rnti: 16'd0, n_id: 0, distributed: 1'b0, bitmap: 24'd0, valid: 1'b0};
    foreach (cfg[c])
      cfg[c] = plain_cfg(c);
    pool.delete();
  endfunction

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    split_parts(test_name);
    foreach (part_names[i])
      for (int j = 0; j < i; j++)
        if (part_names[j] == part_names[i])
          part_names[i] = {part_names[i], " (twice)"};
    foreach (part_names[i]) begin
      if (i > 0)
        restart();
      fresh_state();
      $display("run test=%s seed=%0d period_ns=%0.3f", part_names[i], seed, period_ns);
      if (test_index(part_names[i]) < 0) begin
        fail("bench", {"unknown test ", part_names[i]});
        finish_run();
      end
      part_start = $realtime;
      part_reported = 1'b0;
      part = test_index(part_names[i]);
      wait (parts_done == i + 1);
      part = -1;
      report_part();
    end
    finish_run();
  end

  // TESTS
  // One initial block per test, each started by its part.
  initial begin wait (part == 0);  test_workload();   parts_done++; end
  initial begin wait (part == 1);  test_levels();     parts_done++; end
  initial begin wait (part == 2);  test_hash();       parts_done++; end
  initial begin wait (part == 3);  test_codedbits();  parts_done++; end
  initial begin wait (part == 4);  test_config();     parts_done++; end
  initial begin wait (part == 5);  test_centre();     parts_done++; end
  initial begin wait (part == 6);  test_beams();      parts_done++; end
  initial begin wait (part == 7);  test_sharing();    parts_done++; end
  initial begin wait (part == 8);  test_settings();   parts_done++; end
  initial begin wait (part == 9);  test_stalls();     parts_done++; end
  initial begin wait (part == 10); test_reset_core(); parts_done++; end
  initial begin wait (part == 11); test_reset_ring(); parts_done++; end
  initial begin wait (part == 12); test_ring();       parts_done++; end
  initial begin wait (part == 13); test_reset_both(); parts_done++; end
  initial begin wait (part == 14); test_reset_held(); parts_done++; end
  initial begin wait (part == 15); test_throughput(); parts_done++; end

  // BETWEEN PARTS
  // Both reset pins fall as in core_reset and ring_reset and stay low. The next part starts one picosecond
  // after the next time at which both clocks stand as they do at time 0 (a multiple of both periods), and
  // every variable of the bench takes its initial value again, so the part draws the same random numbers at
  // the same clock edges as a run of its own.
  task automatic restart();
    realtime edge_time;
    longint  clk_ps;
    longint  common_ps;
    longint  now_ps;
    longint  a;
    longint  b;
    longint  r;
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    clk_ps = longint'(($realtime - edge_time) * 1000.0);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    @(posedge ring_clk);
    #(5ns);
    ring_rst_n = 1'b0;
    repeat (8)
      @(posedge ring_clk);
    a = clk_ps;
    b = 20000;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    common_ps = clk_ps / a * 20000;
    now_ps = longint'($realtime * 1000.0);
    #(((now_ps / common_ps + 1) * common_ps + 1 - now_ps) * 1ps);
    u_core.restart();
    u_ring.restart();
    shared_restart();
    core_reset_id = 0;
  endtask

  // WATCHDOG
  initial begin
    forever begin
      #(100ns);
      if (error_count >= 25) begin
        $display("stopping after %0d errors", error_count);
        finish_run();
      end
      if (part >= 0 && $realtime - part_start > DEADLINE_US * 1000.0 * 1ns) begin
        fail("watchdog", $sformatf("%s still running after %0.0f us: %0d DCIs queued, %0d responses due, %0d subframes closed, %0d grants without bits, %0d ring frames queued",
                                   part_names[parts_done], DEADLINE_US, u_core.dci_q.size(), u_core.exp_q.size(),
                                   u_core.closed_q.size(), u_core.enc_list.size(), u_ring.send_q.size()));
        finish_run();
      end
    end
  end

  // END OF A PART AND OF THE RUN
  function automatic void report_part();
    if (part_reported)
      return;
    part_reported = 1'b1;
    $display("summary: %0d requests, %0d closes, %0d grants, blocks %0d/%0d/%0d/%0d/%0d, %0d mapped, %0d REs, %0d REs on previous weights, %0d coded-bit beats, %0d dropped beats, %0d weight words, %0d closes held",
             u_core.n_requests, u_core.n_closes, u_core.n_grants, u_core.n_blocks[1], u_core.n_blocks[2],
             u_core.n_blocks[3], u_core.n_blocks[4], u_core.n_blocks[5], u_core.n_mapped, u_core.n_res,
             u_core.n_alt, u_core.n_beats, u_core.n_bogus, u_core.n_bw, u_core.n_held);
    $display("summary: ring %0d frames, %0d block writes, %0d block reads, %0d forwarded, %0d refused, node latency %0d..%0d",
             u_ring.n_frames, u_ring.n_dut_writes, u_ring.n_dut_reads, u_ring.n_forwarded, u_ring.n_busy,
             u_ring.latency_min, u_ring.latency_max);
    $display("summary: grant latency %0d over %0d uncontended grants, %0d with earlier responses streaming",
             u_core.latency_max, u_core.latency_count, u_core.stream_latency_max);
    if (u_core.latency_max > grant_latency_all)
      grant_latency_all = u_core.latency_max;
    if (u_core.latency_count == 0)
      fail("grant_latency", "no uncontended grant was measured");
    else if (u_core.latency_max > 10)
      fail("grant_latency", $sformatf("%0d cycles from request to grant", u_core.latency_max));
    if (u_core.stream_latency_max > 10)
      fail("grant_latency_stream", $sformatf("%0d cycles from request to grant behind other responses",
                                             u_core.stream_latency_max));
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    report_part();
    $display("FIGURE grant_latency %0d", grant_latency_all);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s", first_error);
      $fatal(1, "%0d errors", error_count);
    end
  endtask

  // RESETS
  // Reset pins change a quarter period after a rising edge, so the synchronizers see them at a known edge.
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    core_pin_low();
    repeat (cycles)
      @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    core_pin_high();
  endtask

  task automatic core_pin_low();
    int id;
    rst_n = 1'b0;
    core_reset_id++;
    id = core_reset_id;
    core_reset_window = 1'b1;
    core_firmly_running = 1'b0;
    u_ring.bank_sync_allowed = 1'b1;
    fork
      begin
        #(200ns);
        if (!rst_n && core_reset_id == id)
          core_firmly_in_reset = 1'b1;
      end
    join_none
  endtask

  task automatic core_pin_high();
    int id;
    id = core_reset_id;
    rst_n = 1'b1;
    core_firmly_in_reset = 1'b0;
    fork
      begin
        #(3us);
        if (rst_n && core_reset_id == id) begin
          core_reset_window = 1'b0;
          core_firmly_running = 1'b1;
        end
      end
    join_none
  endtask

  // STATUS must show no pending commit or context write within the limit, else the run stops here.
  task automatic expect_settled(string check, real limit_us);
    bit [31:0] status;
    realtime   start;
    start = $realtime;
    forever begin
      u_ring.read(ADDR_STATUS, status);
      if (status[1:0] == 2'b00)
        return;
      if ($realtime - start > limit_us * 1000.0 * 1ns) begin
        fail(check, $sformatf("STATUS still 0x%08h %0.1f us after the core reset", status, limit_us));
        finish_run();
      end
    end
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(5ns);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    #(5ns);
    ring_rst_n = 1'b1;
  endtask

  // Both resets at once. The ring pin changes within a ring half period after a rising ring edge and the core pin
  // a quarter period after a core edge, so that both synchronizer models hold. Patterns: 0 both pins together,
  // 1 the core first, 2 the ring first, 3 and 4 a core reset that falls 1 or 24 cycles after the ring pin rises,
  // while the ring reset is still on its way into the core.
  task automatic both_resets(int pattern);
    case (pattern)
      0: begin
        @(posedge ring_clk);
        @(posedge clk);
        #(period_ns * 0.25 * 1ns);
        ring_rst_n = 1'b0;
        core_pin_low();
        repeat (100)
          @(posedge clk);
        @(posedge ring_clk);
        @(posedge clk);
        #(period_ns * 0.25 * 1ns);
        ring_rst_n = 1'b1;
        core_pin_high();
      end
      1: begin
        @(posedge clk);
        #(period_ns * 0.25 * 1ns);
        core_pin_low();
        repeat (40)
          @(posedge clk);
        @(posedge ring_clk);
        #(5ns);
        ring_rst_n = 1'b0;
        repeat (100)
          @(posedge clk);
        #(period_ns * 0.25 * 1ns);
        core_pin_high();
        repeat (4)
          @(posedge ring_clk);
        #(5ns);
        ring_rst_n = 1'b1;
      end
      2: begin
        @(posedge ring_clk);
        #(5ns);
        ring_rst_n = 1'b0;
        repeat (2)
          @(posedge ring_clk);
        @(posedge clk);
        #(period_ns * 0.25 * 1ns);
        core_pin_low();
        @(posedge ring_clk);
        #(5ns);
        ring_rst_n = 1'b1;
        repeat (200)
          @(posedge clk);
        #(period_ns * 0.25 * 1ns);
        core_pin_high();
      end
      default: begin
        ring_reset(5);
        repeat ((pattern == 3) ? 1 : 24)
          @(posedge clk);
        #(period_ns * 0.25 * 1ns);
        core_pin_low();
        repeat ((pattern == 3) ? 10 : 500)
          @(posedge clk);
        #(period_ns * 0.25 * 1ns);
        core_pin_high();
      end
    endcase
  endtask

  // BRING-UP
  task automatic bring_up(bit beams = 1'b1);
    bit [31:0] id;
    repeat (4)
      @(posedge ring_clk);
    #(5ns);
    ring_rst_n = 1'b1;
    core_reset_id++;
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
    fork
      begin
        #(3us);
        if (rst_n && core_reset_id == 1) begin
          core_reset_window = 1'b0;
          core_firmly_running = 1'b1;
        end
      end
    join_none
    while (!(dci_ready && cb_ready && bw_ready && u_core.checks_on))
      @(negedge clk);
    u_ring.read(ADDR_ID, id);
    u_ring.quiet();
    if (beams)
      write_all_beams();
  endtask

  task automatic write_all_beams();
    for (int b = 0; b < 256; b++)
      u_core.write_beam(b, random_weights());
    u_core.wait_beams();
  endtask

  // CONFIGURATION
  function automatic void show_config();
    foreach (cfg[c])
      $display("config carrier %0d: cell %0d crs code %0d start %0d base %0d nzp %0d/%0d/%0d/%0d zp 0x%03h/%0d",
               c, cfg[c].cell_id, cfg[c].crs_ports, cfg[c].start_symbol, cfg[c].base_prb, cfg[c].nzp_enable,
               cfg[c].nzp_ports, cfg[c].nzp_config, cfg[c].nzp_isub, cfg[c].zp_bitmap, cfg[c].zp_isub);
  endfunction

  function automatic void post_config();
    for (int c = 0; c < 4; c++)
      for (int offset = 0; offset < 6; offset++)
        void'(u_ring.post(1'b1, carrier_addr(c, offset), cfg_word(cfg[c], offset)));
  endfunction

  task automatic configure();
    ring_op commit;
    show_config();
    post_config();
    commit = u_ring.post(1'b1, ADDR_COMMIT, 32'd0, 0, 1'b1, 1'b1);
    u_ring.wait_op(commit);
    u_ring.quiet();
  endtask

  task automatic set_context(int set, int ue, context_t c);
    ctx_table[set][ue] = c;
    u_ring.write_context(set, ue, c);
  endtask

  // Valid contexts of random shape on random UEs of both sets, plus a few that the block must refuse.
  task automatic make_pool(int per_set, int first_ue, int last_ue, int unusable);
    int counts [6];
    counts = '{0, 1, 3, 5, 7, 24};
    pool.delete();
    for (int set = 0; set < 2; set++) begin
      int made;
      made = 0;
      while (made < per_set) begin
        int ue;
        ue = $urandom_range(first_ue, last_ue);
        if (ctx_table[set][ue].valid)
          continue;
        set_context(set, ue, random_context());
        pool.push_back('{set: set, ue: ue});
        made++;
      end
    end
    for (int i = 0; i < unusable; i++) begin
      context_t c;
      int set;
      int ue;
      set = i % 2;
      ue = last_ue + 1 + i;
      c = random_context();
      if (i % 3 == 0)
        c.valid = 1'b0;
      else
        c.bitmap = (counts[i % 6] == 24) ? 24'hff_ffff : random_bitmap(counts[i % 6] == 0 ? 1 : counts[i % 6]) &
                   ((counts[i % 6] == 0) ? 24'd0 : 24'hff_ffff);
      if (i % 3 != 2)
        set_context(set, ue, c);
      pool.push_back('{set: set, ue: ue});
    end
    u_ring.quiet();
  endtask

  // TRAFFIC
  function automatic void random_request(int t, int gap = 0);
    ue_ref_t u;
    u = pool[$urandom_range(0, pool.size() - 1)];
    u_core.request($urandom_range(0, 3), t, u.ue, u.set,
                   ($urandom_range(0, 24) == 0) ? $urandom_range(5, 7) : $urandom_range(0, 4), $urandom_range(0, 255),
                   gap);
  endfunction

  // Subframes follow one another with two open at a time: each new subframe is opened by its first request,
  // requests then alternate between the two open ones, and the older one is closed.
  task automatic traffic(int t_first, int count, int per_subframe, int misfits = 0);
    int previous;
    previous = -1;
    for (int i = 0; i < count; i++) begin
      int t;
      t = next_t(t_first, i);
      random_request(t);
      for (int r = 1; r < per_subframe; r++) begin
        if (previous >= 0 && r % 2 == 1)
          random_request(previous);
        else
          random_request(t);
        if ($urandom_range(0, 4) == 0 && u_core.dci_q.size() != 0) begin
          dci_item_t again;
          again = u_core.dci_q[u_core.dci_q.size() - 1];
          u_core.dci_q.push_back(again);
        end
      end
      if (misfits > 0 && previous >= 0) begin
        random_request(next_t(t, 1));
        random_request(next_t(t, 78));
        u_core.close(t);
        u_core.close(next_t(t, 40));
      end
      if (previous >= 0)
        u_core.close(previous);
      previous = t;
      while (u_core.dci_q.size() > 16)
        u_core.wait_cycles(8);
    end
    u_core.close(previous);
    u_core.wait_mapped();
  endtask

  // RNTI SEARCH
  function automatic bit [15:0] rnti_with(int set, int k, int modulus, int residue);
    for (int tries = 0; tries < 200000; tries++) begin
      bit [15:0] r;
      r = 16'($urandom_range(1, 65535));
      if (int'(model.hash_y(1'(set), r, 4'(k))) % modulus == residue)
        return r;
    end
    fail("bench", "no RNTI found for the search-space layout");
    return 16'd1;
  endfunction

  // An RNTI whose Y(k) is a multiple of the modulus in every listed subframe k.
  function automatic bit [15:0] rnti_aligned(int set, int numbers [$], int modulus);
    for (int tries = 0; tries < 200000; tries++) begin
      bit [15:0] r;
      bit ok;
      r = 16'($urandom_range(1, 65535));
      ok = 1'b1;
      foreach (numbers[i])
        if (int'(model.hash_y(1'(set), r, 4'(numbers[i]))) % modulus != 0)
          ok = 1'b0;
      if (ok)
        return r;
    end
    fail("bench", "no RNTI found aligned in every subframe");
    return 16'd1;
  endfunction

  // An RNTI whose first candidate moves from every subframe to the next and differs between the sets.
  function automatic bit [15:0] rnti_distinct(int set);
    for (int tries = 0; tries < 200000; tries++) begin
      bit [15:0] r;
      bit ok;
      r = 16'($urandom_range(1, 65535));
      ok = 1'b1;
      for (int k = 0; k < 10; k++) begin
        int y;
        y = int'(model.hash_y(1'(set), r, 4'(k))) % 32;
        if (y == int'(model.hash_y(1'(set), r, 4'((k + 1) % 10))) % 32
            || y == int'(model.hash_y(1'(1 - set), r, 4'(k))) % 32)
          ok = 1'b0;
      end
      if (ok)
        return r;
    end
    fail("bench", "no RNTI found with distinct candidates");
    return 16'd1;
  endfunction

  // GRANT GEOMETRY
  // Beams that each region pair of a carrier carries in subframe t, from the grants and the configuration.
  function automatic int max_beams_per_pair(int t, output int pairs_over_four);
    int beams_of [int][int];
    int best;
    pairs_over_four = 0;
    best = 0;
    foreach (u_core.grant_log[i]) begin
      gnt_t     g;
      context_t c;
      int       pairs;
      g = u_core.grant_log[i];
      if (10 * int'(g.frame) + int'(g.subframe) != t)
        continue;
      c = ctx_table[g.set][g.ue];
      pairs = $countones(c.bitmap);
      for (int n = int'(g.ecce); n < int'(g.ecce) + (1 << g.level); n++)
        for (int j = 0; j < 4; j++) begin
          int r;
          int key;
          r = region_pair(c.bitmap, ecce_pair(n, pairs, c.distributed, j));
          key = 32 * int'(g.carrier) + r;
          if (c.distributed) begin
            beams_of[key][cfg[g.carrier].dbeam[g.set][0]] = 1;
            beams_of[key][cfg[g.carrier].dbeam[g.set][1]] = 1;
          end else begin
            beams_of[key][u_core.grant_beam[i]] = 1;
          end
        end
    end
    foreach (beams_of[key]) begin
      if (beams_of[key].num() > best)
        best = beams_of[key].num();
      if (beams_of[key].num() > 4)
        pairs_over_four++;
    end
    return best;
  endfunction

  function automatic int res_in_centre(int t);
    sub_rec rec;
    int n;
    rec = u_core.log_of(t);
    n = 0;
    if (rec == null)
      return 0;
    foreach (rec.re[a]) begin
      int prb;
      prb = (a & 2047) / 12;
      if (prb >= 47 && prb <= 52)
        n++;
    end
    return n;
  endfunction

  // WORKLOAD
  // All 24 pairs of all four carriers are granted, localized in one subframe and distributed in the next.
  task automatic test_workload();
    int bases [4];
    int first_pair [7];
    int pair_count [7];
    int level_code [7];
    int ue_count [7];
    int t_local;
    int t_dist;
    int t_again;
    int ue;
    int cycles_local;
    int cycles_dist;

    bases = '{0, 76, 22, 50};
    first_pair = '{0, 2, 4, 6, 8, 12, 20};
    pair_count = '{2, 2, 2, 2, 4, 8, 4};
    level_code = '{0, 0, 1, 2, 2, 3, 4};
    ue_count = '{8, 8, 4, 2, 4, 4, 1};
    t_local = 21;
    t_dist = 22;
    t_again = 23;

    foreach (cfg[c]) begin
      cfg[c] = plain_cfg(c);
      cfg[c].cell_id = $urandom_range(0, 503);
      cfg[c].base_prb = bases[c];
      cfg[c].dbeam[1][0] = 200 + 2 * c;
      cfg[c].dbeam[1][1] = 201 + 2 * c;
    end
    bring_up();
    configure();

    // localized UEs, one group of equal sets per level
    ue = 0;
    foreach (first_pair[gr])
      for (int i = 0; i < ue_count[gr]; i++) begin
        context_t c;
        c = random_context(pair_count[gr], 2'd0);
        c.bitmap = range_bitmap(first_pair[gr], pair_count[gr]);
        set_context(0, ue, c);
        ue++;
      end

    // distributed UEs: two level-2 sets on pairs 0 to 7 need opposite parities of Y to fill all 16 positions
    for (int i = 0; i < 4; i++) begin
      context_t c;
      c = random_context(8, 2'd1);
      c.bitmap = range_bitmap((i < 2) ? 0 : 8 * (i - 1), 8);
      if (i < 2)
        c.rnti = rnti_with(1, sub_of(t_dist), 2, i);
      set_context(1, 40 + i, c);
    end
    u_ring.quiet();

    // localized subframe
    for (int c = 0; c < 4; c++) begin
      ue = 0;
      foreach (first_pair[gr])
        for (int i = 0; i < ue_count[gr]; i++) begin
          u_core.request(c, t_local, ue, 0, level_code[gr], 31 * c + ue, (ue == 0) ? 40 : 0);
          ue++;
        end
    end
    u_core.wait_responses();

    // distributed subframe
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 8; i++)
        u_core.request(c, t_dist, 40, 1, 1, $urandom_range(0, 255), (i == 0) ? 40 : 0);
      for (int i = 0; i < 8; i++)
        u_core.request(c, t_dist, 41, 1, 1, $urandom_range(0, 255));
      for (int i = 0; i < 8; i++)
        u_core.request(c, t_dist, 42, 1, 2, $urandom_range(0, 255));
      for (int i = 0; i < 4; i++)
        u_core.request(c, t_dist, 43, 1, 3, $urandom_range(0, 255));
    end
    u_core.wait_responses();
    u_core.wait_bits(t_local);
    u_core.wait_bits(t_dist);

    // map the localized subframe while the next one fills
    u_core.close(t_local);
    for (int c = 0; c < 4; c++) begin
      ue = 0;
      foreach (first_pair[gr])
        for (int i = 0; i < ue_count[gr]; i++) begin
          u_core.request(c, t_again, ue, 0, level_code[gr], 31 * c + ue);
          ue++;
        end
    end
    u_core.close(t_dist);
    u_core.wait_responses();
    u_core.wait_bits(t_again);
    u_core.close(t_again);
    u_core.wait_mapped();

    foreach (cfg[c]) begin
      int t_list [3];
      t_list = '{t_local, t_dist, t_again};
      foreach (t_list[i]) begin
        sub_rec rec;
        rec = u_core.log_of(t_list[i]);
        if (rec == null)
          fail("workload_cover", $sformatf("subframe %0d was never mapped", t_list[i]));
        else if (rec.prbs[c] != 24)
          fail("workload_cover", $sformatf("subframe %0d carrier %0d uses %0d PRB pairs, not 24", t_list[i], c,
                                           rec.prbs[c]));
      end
    end

    if (u_core.n_held == 0)
      fail("workload_cover", "no close was held behind a subframe being mapped");

    cycles_local = u_core.map_cycles(t_local);
    if (u_core.map_cycles(t_again) > cycles_local)
      cycles_local = u_core.map_cycles(t_again);
    cycles_dist = u_core.map_cycles(t_dist);
    $display("FIGURE map_cycles %0d", cycles_local);
    $display("FIGURE map_cycles_distributed %0d", cycles_dist);
    if (cycles_local > 7000 || cycles_local < 0)
      fail("map_cycles", $sformatf("localized workload mapped in %0d cycles, limit 7000", cycles_local));
    if (cycles_dist > 7000 || cycles_dist < 0)
      fail("map_cycles_distributed", $sformatf("distributed workload mapped in %0d cycles, limit 7000", cycles_dist));
  endtask

  // THROUGHPUT
  // Region pairs of subframe t, over all carriers, whose 16 EREGs are all granted.
  function automatic int full_pairs(int t);
    bit [15:0] used [int];
    int        full;
    foreach (u_core.grant_log[i]) begin
      gnt_t     g;
      context_t x;
      int       pairs;
      g = u_core.grant_log[i];
      if (10 * int'(g.frame) + int'(g.subframe) != t)
        continue;
      x = ctx_table[g.set][g.ue];
      pairs = $countones(x.bitmap);
      for (int n = int'(g.ecce); n < int'(g.ecce) + (1 << g.level); n++)
        for (int j = 0; j < 4; j++) begin
          int key;
          key = 32 * int'(g.carrier) + region_pair(x.bitmap, ecce_pair(n, pairs, x.distributed, j));
          if (!used.exists(key))
            used[key] = '0;
          used[key][ecce_group(n, pairs, x.distributed) + 4 * j] = 1'b1;
        end
    end
    full = 0;
    foreach (used[key])
      if (used[key] == 16'hffff)
        full++;
    return full;
  endfunction

  // The same 32 grants on every carrier: distributed UE g of both sets, then the localized UEs from UE 10, each
  // with a beam of its own.
  task automatic throughput_subframe(int t, int localized_levels [$]);
    for (int c = 0; c < 4; c++) begin
      for (int group = 0; group < 3; group++)
        for (int set = 0; set < 2; set++)
          u_core.request(c, t, group, set, 3, 0, (c == 0 && group == 0 && set == 0) ? 40 : 0);
      foreach (localized_levels[i])
        u_core.request(c, t, 10 + i, 0, localized_levels[i], 64 * c + i);
    end
    u_core.wait_responses();
    u_core.wait_bits(t);
    u_core.close(t);
    u_core.wait_mapped();
  endtask

  // Every pair of all four carriers full with five beams or more. The region is three groups of eight pairs, each
  // with a distributed level-8 grant of both sets and a localized level-2 grant on ECCEs 4i+2 and 4i+3 of each pair
  // i, where pairs 0 and 1 of the first group take two level-1 grants instead. There is one candidate at every
  // level, so the RNTIs place each grant.
  task automatic test_throughput();
    int bases [4];
    int levels [$];
    int t;
    int t_zero;
    int over_four;
    int cycles;

    bases = '{0, 76, 22, 50};
    foreach (cfg[c]) begin
      cfg[c] = plain_cfg(c);
      cfg[c].cell_id = $urandom_range(0, 503);
      cfg[c].base_prb = bases[c];
      for (int p = 0; p < 2; p++)
        for (int l = 0; l < 5; l++)
          cfg[c].cand[p][l] = 1;
    end
    bring_up();
    configure();
    t = 32;
    t_zero = 42;

    // distributed UE g of each set on group g: ECCE 0 (EREGs 0, 4, 8, 12) for set 0, ECCE 8 for set 1
    for (int group = 0; group < 3; group++)
      for (int set = 0; set < 2; set++) begin
        context_t x;
        x = random_context(8, 2'd1);
        x.bitmap = range_bitmap(8 * group, 8);
        x.rnti = rnti_with(set, sub_of(t), 4, set);
        set_context(set, group, x);
      end

    // localized UEs of set 0 from UE 10, pair by pair: Y mod 16 = 2i+1 puts level 2 on ECCE 4i+2 of pair i
    for (int group = 0; group < 3; group++)
      for (int pair = 0; pair < 8; pair++)
        for (int k = 0; k < ((group == 0 && pair < 2) ? 2 : 1); k++) begin
          context_t x;
          x = random_context(8, 2'd0);
          x.bitmap = range_bitmap(8 * group, 8);
          if (group == 0 && pair < 2) begin
            x.rnti = rnti_with(0, sub_of(t), 32, 4 * pair + 2 + k);
            levels.push_back(0);
          end else begin
            x.rnti = rnti_with(0, sub_of(t), 16, 2 * pair + 1);
            levels.push_back(1);
          end
          set_context(0, 10 + levels.size() - 1, x);
        end
    u_ring.quiet();

    throughput_subframe(t, levels);
    if (u_core.n_grants != 128)
      fail("throughput_cover", $sformatf("%0d grants, not 32 on every carrier", u_core.n_grants));
    if (full_pairs(t) != 96)
      fail("throughput_cover", $sformatf("%0d of the 96 pairs are full", full_pairs(t)));
    void'(max_beams_per_pair(t, over_four));
    if (over_four != 96)
      fail("throughput_cover", $sformatf("%0d of the 96 pairs carry five beams or more", over_four));
    cycles = u_core.map_cycles(t);
    $display("FIGURE map_cycles_mixed %0d", cycles);
    if (cycles > 7000 || cycles < 0)
      fail("map_cycles_mixed", $sformatf("five beams in every pair mapped in %0d cycles, limit 7000", cycles));

    // the same load from start symbol 0, in a subframe with the same number so that the RNTIs hold
    foreach (cfg[c])
      cfg[c].start_symbol = 0;
    configure();
    for (int s = t + 1; s < t_zero; s++)
      u_core.close(s);
    u_core.wait_mapped();
    throughput_subframe(t_zero, levels);
    if (full_pairs(t_zero) != 96)
      fail("throughput_cover", $sformatf("%0d of the 96 pairs are full from start symbol 0", full_pairs(t_zero)));
    $display("note: from start symbol 0 the same load mapped in %0d cycles", u_core.map_cycles(t_zero));
  endtask

  // LEVELS
  // Every level against both set types and all set sizes, then random back-to-back DCIs and every block reason.
  task automatic test_levels();
    int t;
    int ue;
    int sizes [3];
    int cap_ues [$];
    int granted [2][5];
    int sized [9];

    sizes = '{2, 4, 8};
    foreach (cfg[c])
      cfg[c] = random_cfg(c);
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < 5; l++) begin
        cfg[1].cand[p][l] = 8;
        cfg[3].cand[p][l] = 8;
        cfg[0].cand[p][l] = (l == 0) ? 8 : cfg[0].cand[p][l];
      end
    cfg[2].cand[0][3] = 0;
    bring_up();
    configure();

    // one UE per set type and size on its own pairs, each level in a subframe of its own
    ue = 200;
    for (int d = 0; d < 2; d++)
      foreach (sizes[s]) begin
        context_t c;
        c = random_context(sizes[s], 2'(d));
        c.bitmap = range_bitmap((s == 0) ? 0 : ((s == 1) ? 2 : 6), sizes[s]);
        set_context(d, ue, c);
        ue++;
      end
    make_pool(40, 0, 150, 12);

    t = $urandom_range(0, 79);
    for (int l = 0; l < 5; l++) begin
      ue = 200;
      for (int d = 0; d < 2; d++)
        foreach (sizes[s]) begin
          u_core.request((d != 0) ? 3 : 1, next_t(t, l), ue, d, l, $urandom_range(0, 255), 30);
          ue++;
        end
      if (l == 3)
        u_core.request(2, next_t(t, l), 200, 0, 3, 5);
      u_core.close(next_t(t, l));
    end
    u_core.wait_mapped();
    t = next_t(t, 5);

    // random traffic with misplaced requests and closes
    traffic(t, 6, 40, 1);
    t = next_t(t, 6);

    // cap: 36 level-1 UEs spread over the 12 residue classes of three 8-pair sets
    for (int i = 0; i < 36; i++) begin
      context_t c;
      c = random_context(8, 2'd0);
      c.bitmap = range_bitmap(8 * ((i % 12) / 4), 8);
      c.rnti = rnti_with(0, sub_of(t), 4, i % 4);
      set_context(0, 210 + i, c);
    end
    u_ring.quiet();
    for (int i = 0; i < 40; i++)
      u_core.request(0, t, 210 + (i % 36), 0, 0, i);
    u_core.request(0, t, pool[pool.size() - 1].ue, pool[pool.size() - 1].set, 0, 1);
    u_core.request(0, t, 255, 1, 0, 1);
    u_core.request(0, next_t(t, 2), 210, 0, 0, 1);
    u_core.request(1, t, 210, 0, 6, 1);
    u_core.stray(1'b0, 2, frame_of(t), 10 + $urandom_range(0, 5), 211, 0, 0);
    u_core.stray(1'b1, 0, frame_of(t), 15, 0, 0, 0);
    u_core.close(next_t(t, 1));
    u_core.close(t);
    u_core.wait_mapped();

    // occupancy of every region pair: three level-4 requests on each two-pair set, the third one blocked
    t = next_t(t, 1);
    for (int i = 0; i < 12; i++) begin
      context_t c;
      c = random_context(2, 2'd0);
      c.bitmap = range_bitmap(2 * i, 2);
      set_context(1, 170 + i, c);
    end
    u_ring.quiet();
    for (int i = 0; i < 12; i++)
      for (int k = 0; k < 3; k++)
        u_core.request(1, t, 170 + i, 1, 2, 9);
    u_core.close(t);
    u_core.wait_mapped();

    // coverage of the run
    foreach (granted[d, l])
      granted[d][l] = 0;
    foreach (sized[n])
      sized[n] = 0;
    foreach (u_core.grant_log[i]) begin
      context_t c;
      c = ctx_table[u_core.grant_log[i].set][u_core.grant_log[i].ue];
      granted[c.distributed][u_core.grant_log[i].level]++;
      sized[$countones(c.bitmap)]++;
    end
    foreach (granted[d, l])
      if (granted[d][l] == 0)
        fail("levels_cover", $sformatf("no %s grant at level %0d", (d != 0) ? "distributed" : "localized", 1 << l));
    foreach (sizes[s])
      if (sized[sizes[s]] == 0)
        fail("levels_cover", $sformatf("no grant from a set of %0d pairs", sizes[s]));
    for (int r = 1; r <= 5; r++)
      if (u_core.n_blocks[r] == 0)
        fail("levels_cover", $sformatf("no block with reason %0d", r));
  endtask

  // HASH
  // Both open subframes served alternately across the frame wrap, with contexts rewritten while subframes are open.
  task automatic test_hash();
    int ues [$];
    int t;
    int previous;
    int rewritten [$];

    foreach (cfg[c]) begin
      cfg[c] = plain_cfg(c);
      cfg[c].base_prb = $urandom_range(0, 76);
      for (int p = 0; p < 2; p++)
        for (int l = 0; l < 5; l++)
          cfg[c].cand[p][l] = 2;
    end
    bring_up();
    configure();

    for (int i = 0; i < 64; i++)
      ues.push_back(4 * i + 3);
    foreach (ues[i])
      for (int set = 0; set < 2; set++) begin
        context_t c;
        c = random_context(8);
        c.rnti = rnti_distinct(set);
        set_context(set, ues[i], c);
      end
    u_ring.quiet();

    t = 76;
    previous = -1;
    for (int step = 0; step < 11; step++) begin
      // the newest subframe opens, and the UEs the context sweep reaches last are asked for first
      u_core.request($urandom_range(0, 3), t, 255, step % 2, 0, 7, (step < 3) ? 40 : 0);
      for (int i = 1; i < 6; i++)
        u_core.request($urandom_range(0, 3), t, 255 - 4 * i, $urandom_range(0, 1), $urandom_range(0, 2), 8);
      for (int i = 0; i < 30; i++) begin
        int target;
        target = (previous >= 0 && i % 2 == 0) ? previous : t;
        u_core.request($urandom_range(0, 3), target, ues[$urandom_range(0, 63)], $urandom_range(0, 1),
                       $urandom_range(0, 3), $urandom_range(0, 255));
      end

      // context writes that land while the new subframe's sweep runs, each to an unusable spare context
      if (step == 2) begin
        for (int i = 0; i < 14; i++) begin
          context_t c;
          c = random_context(8);
          c.bitmap = random_bitmap(3);
          set_context(i % 2, 4 * i + 1, c);
        end
      end
      u_core.wait_responses();

      // every usable context must have kept its own values through the sweep
      if (step == 2) begin
        u_ring.quiet();
        foreach (ues[i])
          for (int set = 0; set < 2; set++)
            u_core.request(i % 4, t, ues[i], set, 4, 6);
        u_core.wait_responses();
      end

      // a context write meets a lookup on its set in every cycle, and its UE is asked for as soon as STATUS
      // shows the write complete, ahead of the lookups still queued
      if (step == 3) begin
        context_t  c;
        dci_item_t first;
        bit [31:0] status;
        int        executed;
        // the opening's context sweep ends first, so the write is taken at once and then waits for the lookups
        u_core.wait_cycles(8000);
        c = random_context(8);
        c.rnti = rnti_distinct(1);
        ctx_table[1][ues[13]] = c;
        executed = ctx_go_executed;
        void'(u_ring.post(1'b1, ADDR_CTX_A, ctx_a_word(c)));
        void'(u_ring.post(1'b1, ADDR_CTX_B, {8'd0, c.bitmap}));
        void'(u_ring.post(1'b1, ADDR_CTX_GO, ctx_go_word(1, ues[13], 1'b1), 0, 1'b1));
        for (int i = 0; i < 600; i++)
          u_core.request(i % 4, t, 4 * (i % 64), 1, i % 5, 5);
        while (ctx_go_executed == executed)
          @(negedge ring_clk);
        do
          u_ring.read(ADDR_STATUS, status);
        while (status[1]);
        first = '{close: 1'b0, carrier: 0, t: t, ue: ues[13], set: 1, level: 0, beam: 5, gap: 0, subframe_raw: -1};
        u_core.dci_q.push_front(first);
        u_core.wait_responses();
        u_ring.quiet();
      end

      // mid-frame rewrite with two subframes open
      if (step == 6) begin
        for (int i = 0; i < 8; i++) begin
          context_t c;
          int u;
          u = ues[8 * i + 1];
          c = random_context(8);
          c.rnti = rnti_distinct(i % 2);
          set_context(i % 2, u, c);
          rewritten.push_back(u);
        end
        u_ring.quiet();
        foreach (rewritten[i]) begin
          u_core.request(i % 4, previous, rewritten[i], i % 2, 0, 9);
          u_core.request(i % 4, t, rewritten[i], i % 2, 0, 9);
        end
        u_core.wait_responses();
      end

      if (previous >= 0)
        u_core.close(previous);
      previous = t;
      t = next_t(t, 1);

      // a context written while the next subframe opens
      if (step == 7) begin
        context_t c;
        int executed;
        u_core.wait_responses();
        c = random_context(8);
        c.rnti = rnti_distinct(1);
        ctx_table[1][ues[5]] = c;
        executed = ctx_go_executed;
        void'(u_ring.post(1'b1, ADDR_CTX_A, ctx_a_word(c)));
        void'(u_ring.post(1'b1, ADDR_CTX_B, {8'd0, c.bitmap}));
        void'(u_ring.post(1'b1, ADDR_CTX_GO, ctx_go_word(1, ues[5], 1'b1), 0, 1'b1));
        while (ctx_go_executed == executed)
          @(negedge clk);
        u_core.request(0, t, ues[9], 0, 0, 3);
        u_ring.quiet();
        u_core.request(1, previous, ues[5], 1, 0, 4);
        u_core.request(2, t, ues[5], 1, 0, 4);
        u_core.request(3, t, ues[5], 1, 1, 4);
      end
    end
    u_core.close(previous);
    u_core.wait_mapped();
  endtask

  // CODED BITS
  task automatic test_codedbits();
    int t0;
    int t1;
    int t2;
    int waited;

    foreach (cfg[c]) begin
      cfg[c] = random_cfg(c);
      for (int p = 0; p < 2; p++)
        for (int l = 0; l < 5; l++)
          cfg[c].cand[p][l] = 8;
    end
    bring_up();
    configure();
    make_pool(30, 0, 200, 0);

    t0 = 40 + 2 * $urandom_range(0, 10);
    t1 = next_t(t0, 1);
    t2 = next_t(t0, 2);

    // two open subframes whose bits are held back
    u_core.hold(t0);
    u_core.hold(t1);
    for (int i = 0; i < 60; i++)
      random_request(t0, (i < 4) ? 30 : 0);
    for (int i = 0; i < 40; i++)
      random_request(t1);
    u_core.wait_responses();

    // neighbours in grant order for the older one, the last grant of each carrier kept back
    u_core.enc_order = 0;
    u_core.release_subframe(t0, 1'b1);
    u_core.bogus(0, 0, 31);
    u_core.bogus(3, 2, 17);
    while (u_core.unheld_left(t0) != 0 || u_core.cb_valid)
      @(negedge clk);

    // neighbours in reverse order for the newer one
    u_core.enc_order = 1;
    u_core.release_subframe(t1);
    u_core.wait_bits(t1);

    // close with the last bits missing, and open the next subframe of the same parity
    u_core.close(t0);
    for (int i = 0; i < 30; i++)
      random_request(t2);
    waited = 0;
    while (waited < 600) begin
      @(negedge clk);
      waited++;
      if (u_core.n_mapped != 0)
        break;
    end
    if (u_core.n_mapped != 0)
      fail("map_before_bits", "subframe reported mapped while the bits of its last grants were held back");

    // the last bits arrive late, and the bits of the same-parity subframe are offered before MAPPED
    u_core.enc_early = 1'b1;
    u_core.enc_order = 2;
    u_core.release_subframe(t0);
    u_core.bogus(1, 1, 30);
    u_core.close(t1);
    u_core.wait_bits(t2);
    u_core.close(t2);
    u_core.wait_mapped();
    if (u_core.early_wait_cycles == 0)
      fail("codedbits_cover", "no beat waited for the MAPPED response of its buffer half");
    u_core.enc_early = 1'b0;

    // a few more subframes with grants delivered in random order
    traffic(next_t(t2, 1), 4, 40);
    if (u_core.n_bogus < 3)
      fail("codedbits_cover", "beats for handles without a grant were not taken");

    shared_word_late(next_t(t2, 5));
  endtask

  // Two level-2 grants of one UE share a pair on each carrier, the first with 90 coded bits, so the second starts in
  // the upper half of the first one's last buffer word and its first RE shares a beat with the first one's last RE.
  // Its bits come only once the mapping waits on that beat, one carrier at a time.
  task automatic shared_word_late(int t);
    bit [15:0] rnti;
    int        bits [4];
    int        mapped_before;

    foreach (cfg[c]) begin
      cfg[c] = plain_cfg(c);
      cfg[c].crs_ports = 0;
      cfg[c].start_symbol = 4;
    end
    configure();
    rnti = rnti_with(0, sub_of(t), 2, 0);
    for (int c = 0; c < 4; c++)
      set_context(0, 210 + c, '{rnti: rnti, n_id: $urandom_range(0, 503), distributed: 1'b0,
                                bitmap: random_bitmap(2), valid: 1'b1});
    u_ring.quiet();

    u_core.hold(t);
    for (int c = 0; c < 4; c++) begin
      u_core.request(c, t, 210 + c, 0, 1, 9 + c);
      u_core.request(c, t, 210 + c, 0, 1, 9 + c);
    end
    u_core.wait_responses();
    foreach (u_core.grant_log[i])
      if (10 * int'(u_core.grant_log[i].frame) + int'(u_core.grant_log[i].subframe) == t
          && u_core.grant_log[i].index == 5'd0)
        bits[u_core.grant_log[i].carrier] = int'(u_core.grant_log[i].bits);
    foreach (bits[c])
      if (bits[c] != 90)
        fail("codedbits_cover", $sformatf("first grant of carrier %0d has %0d coded bits, not 90", c, bits[c]));

    u_core.release_subframe(t, 1'b1);
    while (u_core.unheld_left(t) != 0 || u_core.cb_valid)
      @(negedge clk);
    mapped_before = u_core.n_mapped;
    u_core.close(t);
    for (int c = 0; c < 4; c++) begin
      u_core.wait_cycles(300);
      if (u_core.n_mapped != mapped_before)
        fail("map_before_bits", "subframe reported mapped while the bits of a grant were held back");
      u_core.release_carrier(t, c);
    end
    u_core.wait_mapped();
  endtask

  // CONFIGURATION
  task automatic write_config_and_commit(output ring_op commit);
    post_config();
    commit = u_ring.post(1'b1, ADDR_COMMIT, 32'd0, 0, 1'b1, 1'b1);
    u_ring.wait_op(commit);
  endtask

  function automatic void few_requests(int t, int count);
    for (int i = 0; i < count; i++)
      random_request(t);
  endfunction

  task automatic test_config();
    ring_op    commit;
    ring_op    refused;
    bit [31:0] status;
    int        t;
    int        isub [4];

    foreach (cfg[c]) begin
      cfg[c] = plain_cfg(c);
      cfg[c].crs_ports = 1;
      cfg[c].start_symbol = 2;
    end
    bring_up();
    configure();
    make_pool(24, 0, 200, 0);

    // two subframes on the first bank
    u_core.request(0, 10, pool[0].ue, pool[0].set, 1, 1, 30);
    few_requests(10, 20);
    few_requests(11, 20);
    u_core.wait_responses();

    // four CRS ports and start symbol 1 while both are open
    foreach (cfg[c]) begin
      cfg[c].crs_ports = 2;
      cfg[c].start_symbol = 1;
      cfg[c].cell_id = $urandom_range(0, 503);
    end
    write_config_and_commit(commit);
    u_ring.quiet();
    u_core.close(10);
    u_core.wait_mapped();
    few_requests(12, 20);
    u_core.wait_responses();

    // a commit that must wait for subframe 11, with writes refused meanwhile
    foreach (cfg[c]) begin
      cfg[c].crs_ports = 0;
      cfg[c].start_symbol = 3;
      cfg[c].base_prb = $urandom_range(0, 76);
    end
    write_config_and_commit(commit);
    u_ring.read(ADDR_STATUS, status);
    if (!status[0])
      fail("config_commit_pending", "STATUS.commit_pending clear while the commit waits for a bank in use");
    refused = u_ring.post(1'b1, carrier_addr(0, 0), cfg_word(cfg[0], 0), 0, 1'b1);
    u_core.wait_cycles(300);
    if (refused.complete)
      fail("config_commit_busy", "carrier register write taken while a commit waits");
    u_core.close(11);
    u_core.wait_mapped();
    u_ring.wait_op(refused);
    if (refused.retries == 0)
      fail("config_commit_busy", "carrier register write never refused while the commit waited");
    u_ring.quiet();
    few_requests(13, 20);
    u_core.close(12);
    u_core.close(13);
    u_core.wait_mapped();

    // CSI-RS of every period class across frames 2 and 3
    foreach (cfg[c]) begin
      cfg[c].crs_ports = $urandom_range(0, 2);
      cfg[c].start_symbol = $urandom_range(1, 3);
    end
    cfg[0].nzp_enable = 1'b1;  cfg[0].nzp_ports = 0; cfg[0].nzp_config = 5;  cfg[0].nzp_isub = 3;
    cfg[0].zp_bitmap = 'h011; cfg[0].zp_isub = 7;
    cfg[1].nzp_enable = 1'b1;  cfg[1].nzp_ports = 1; cfg[1].nzp_config = 9;  cfg[1].nzp_isub = 22;
    cfg[1].zp_bitmap = 'h3ff; cfg[1].zp_isub = 60;
    cfg[2].nzp_enable = 1'b1;  cfg[2].nzp_ports = 2; cfg[2].nzp_config = 17; cfg[2].nzp_isub = 105;
    cfg[2].zp_bitmap = 'h200; cfg[2].zp_isub = 200;
    cfg[3].nzp_enable = 1'b1;  cfg[3].nzp_ports = 2; cfg[3].nzp_config = 2;  cfg[3].nzp_isub = 101;
    cfg[3].zp_bitmap = 'h000; cfg[3].zp_isub = 0;
    configure();

    // step to subframe 20 with empty closes
    for (t = 14; t < 20; t++)
      u_core.close(t);
    u_core.wait_mapped();
    for (t = 20; t <= 35; t++) begin
      few_requests(t, 12);
      if (t > 20)
        u_core.close(t - 1);
      if (t == 28) begin
        // a CSI-RS change committed with two subframes in flight
        u_core.wait_responses();
        cfg[0].nzp_ports = 1;
        cfg[0].nzp_config = 19;
        cfg[0].nzp_isub = 13;
        cfg[1].nzp_enable = 1'b0;
        cfg[2].zp_bitmap = 'h155;
        cfg[2].zp_isub = 34;
        write_config_and_commit(commit);
        u_ring.quiet();
      end
      while (u_core.dci_q.size() > 8)
        u_core.wait_cycles(8);
    end
    u_core.close(35);
    u_core.wait_mapped();

    // around the frame wrap for the 80-subframe periods
    cfg[2].nzp_isub = 154;
    cfg[3].nzp_isub = 153;
    cfg[1].nzp_enable = 1'b1;
    cfg[1].nzp_isub = 155;
    cfg[0].zp_isub = 156;
    configure();
    for (t = 36; t < 76; t++)
      u_core.close(t);
    u_core.wait_mapped();
    for (t = 76; t < 84; t++) begin
      few_requests(t % 80, 10);
      if (t > 76)
        u_core.close((t - 1) % 80);
    end
    u_core.close(83 % 80);
    u_core.wait_mapped();
  endtask

  // SETTINGS
  // Carrier c of image v takes row (c + v) mod 4. Neighbouring rows differ in every walker setting, so a carrier
  // differs from the carrier before it, carrier 0 from carrier 3, and each carrier from its previous image.
  bit [95:0] walk_words [$];                  // ZPSUB, CSI and CELL of each carrier walked, in walk order
  int        walk_t [$];
  bit [95:0] subframe_words [int];            // the same by 4 t + carrier

  function automatic int csi_isub(int t, bit present);
    int periods [5];
    int firsts [5];
    int k;
    periods = '{5, 10, 20, 40, 80};
    firsts = '{0, 5, 15, 35, 75};
    k = $urandom_range(0, 4);
    if (present)
      return firsts[k] + t % periods[k];
    if ($urandom_range(0, 4) == 0)
      return $urandom_range(155, 255);
    return firsts[k] + (t + $urandom_range(1, periods[k] - 1)) % periods[k];
  endfunction

  // NZP CSI-RS is present in subframe t on rows 0 and 1, ZP on rows 1 and 2.
  function automatic void settings_image(int image, int t);
    int shifts [4];
    int crs [4];
    int starts [4];
    int nzp_ports [4];
    int nzp_config [4];
    int zp_bitmap [4];
    shifts = '{0, 1, 2, 4};
    crs = '{0, 1, 2, 1};
    starts = '{1, 3, 2, 4};
    nzp_ports = '{0, 2, 1, 3};
    if ($urandom_range(0, 1) == 1)
      crs[2] = 3;
    for (int row = 0; row < 4; row++) begin
      do
        nzp_config[row] = $urandom_range(0, (nzp_ports[row] == 0) ? 19 : ((nzp_ports[row] == 1) ? 9 : 7));
      while ((row > 0 && nzp_config[row] == nzp_config[row - 1]) || (row == 3 && nzp_config[row] == nzp_config[0]));
      do
        zp_bitmap[row] = $urandom_range(1, 1023);
      while (row > 0 && zp_bitmap[row] == zp_bitmap[row - 1]);
    end
    foreach (cfg[c]) begin
      int row;
      row = (c + image) % 4;
      cfg[c].cell_id = 6 * $urandom_range(0, 83) + shifts[row];
      cfg[c].crs_ports = crs[row];
      cfg[c].start_symbol = starts[row];
      cfg[c].nzp_enable = (row != 3) || ($urandom_range(0, 1) == 1);
      cfg[c].nzp_ports = nzp_ports[row];
      cfg[c].nzp_config = nzp_config[row];
      cfg[c].nzp_isub = csi_isub(t, row < 2);
      cfg[c].zp_bitmap = (row == 3) ? 0 : zp_bitmap[row];
      cfg[c].zp_isub = csi_isub(t, row == 1 || row == 2);
      for (int p = 0; p < 2; p++)
        for (int port = 0; port < 2; port++)
          cfg[c].dbeam[p][port] = $urandom_range(0, 255);
    end
    $display("note: image %0d", image);
    show_config();
  endfunction

  function automatic bit [95:0] settings_words(int c);
    return {cfg_word(cfg[c], 2), cfg_word(cfg[c], 1), cfg_word(cfg[c], 0)};
  endfunction

  // Requests on the carriers of the mask, then a record of every carrier that holds grants, in walk order.
  task automatic settings_subframe(int t, bit [3:0] carriers, int count);
    bit granted [4];
    for (int c = 0; c < 4; c++)
      if (carriers[c])
        for (int i = 0; i < count; i++) begin
          ue_ref_t u;
          u = pool[$urandom_range(0, pool.size() - 1)];
          u_core.request(c, t, u.ue, u.set, $urandom_range(0, 2), $urandom_range(0, 255), (i == 0) ? 30 : 0);
        end
    u_core.wait_responses();
    foreach (granted[c])
      granted[c] = 1'b0;
    foreach (u_core.grant_log[i])
      if (10 * int'(u_core.grant_log[i].frame) + int'(u_core.grant_log[i].subframe) == t)
        granted[u_core.grant_log[i].carrier] = 1'b1;
    for (int c = 0; c < 4; c++)
      if (granted[c]) begin
        walk_words.push_back(settings_words(c));
        walk_t.push_back(t);
        subframe_words[4 * t + c] = settings_words(c);
      end else if (carriers[c]) begin
        fail("settings_cover", $sformatf("subframe %0d has no grant on carrier %0d", t, c));
      end
  endtask

  // The subframe's own bank must skip other REs than the bank now in force, or its check would show nothing.
  function automatic void settings_bank_check(int t);
    int differ;
    differ = 0;
    for (int c = 0; c < 4; c++)
      if (subframe_words.exists(4 * t + c)) begin
        bit [95:0] own;
        bit [95:0] now;
        own = subframe_words[4 * t + c];
        now = settings_words(c);
        if (model.skip_mask(own[31:0], own[63:32], own[95:64], t)
            != model.skip_mask(now[31:0], now[63:32], now[95:64], t))
          differ++;
      end
    if (differ == 0)
      fail("settings_cover", $sformatf("subframe %0d would map alike on the bank in force", t));
  endfunction

  task automatic settings_release_wait(int t);
    u_core.release_subframe(t, 1'b1);
    while (u_core.unheld_left(t) != 0 || u_core.cb_valid)
      @(negedge clk);
  endtask

  // Every setting must change between two carriers walked one after the other.
  function automatic void settings_transitions();
    string names [8];
    int    changed [8];
    names = '{"CRS shift", "CRS ports", "start symbol", "NZP CSI-RS presence", "NZP CSI-RS ports",
              "NZP CSI-RS configuration", "ZP CSI-RS presence", "ZP CSI-RS bitmap"};
    foreach (changed[i])
      changed[i] = 0;
    for (int i = 1; i < walk_words.size(); i++) begin
      bit [31:0] cell_word [2];
      bit [31:0] csi [2];
      bit        nzp [2];
      bit        zp [2];
      int        crs [2];
      int        nzp_ports [2];
      for (int k = 0; k < 2; k++) begin
        bit [95:0] w;
        w = walk_words[i - 1 + k];
        cell_word[k] = w[31:0];
        csi[k] = w[63:32];
        nzp[k] = csi[k][0] && model.csi_present(int'(csi[k][15:8]), walk_t[i - 1 + k]);
        zp[k] = csi[k][25:16] != 10'd0 && model.csi_present(int'(w[71:64]), walk_t[i - 1 + k]);
        crs[k] = (cell_word[k][10:9] == 2'd3) ? 2 : int'(cell_word[k][10:9]);
        nzp_ports[k] = (csi[k][2:1] == 2'd3) ? 2 : int'(csi[k][2:1]);
      end
      if (int'(cell_word[0][8:0]) % 6 != int'(cell_word[1][8:0]) % 6)
        changed[0]++;
      if (crs[0] != crs[1])
        changed[1]++;
      if (cell_word[0][13:11] != cell_word[1][13:11])
        changed[2]++;
      if (nzp[0] != nzp[1])
        changed[3]++;
      if (nzp[0] && nzp[1] && nzp_ports[0] != nzp_ports[1])
        changed[4]++;
      if (nzp[0] && nzp[1] && csi[0][7:3] != csi[1][7:3])
        changed[5]++;
      if (zp[0] != zp[1])
        changed[6]++;
      if (zp[0] && zp[1] && csi[0][25:16] != csi[1][25:16])
        changed[7]++;
    end
    $display("note: %0d carriers walked, settings changed %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d times", walk_words.size(),
             changed[0], changed[1], changed[2], changed[3], changed[4], changed[5], changed[6], changed[7]);
    foreach (changed[i])
      if (changed[i] == 0)
        fail("settings_cover", {"the ", names[i], " never changed from one carrier walked to the next"});
  endfunction

  task automatic test_settings();
    ring_op    commit;
    bit [31:0] status;
    int        t;
    int        mapped_before;

    foreach (cfg[c]) begin
      cfg[c] = plain_cfg(c);
      cfg[c].base_prb = $urandom_range(0, 76);
    end
    walk_words.delete();
    walk_t.delete();
    subframe_words.delete();
    t = 31;
    settings_image(0, t);
    bring_up();
    write_config_and_commit(commit);
    u_ring.quiet();
    make_pool(24, 0, 200, 0);

    // t on image 0, image 1 committed while t is open, t + 1 on image 1
    u_core.hold(t);
    settings_subframe(t, 4'b1111, 16);
    settings_image(1, t + 1);
    write_config_and_commit(commit);
    u_ring.quiet();
    settings_bank_check(t);
    settings_subframe(t + 1, 4'b1111, 16);

    // image 2 waits for the bank of t, whose walk stops at the last grants; the held close of t + 1 takes effect
    // at the same MAPPED response
    settings_release_wait(t);
    u_core.close(t);
    u_core.wait_cycles(300);
    settings_image(2, t + 2);
    write_config_and_commit(commit);
    u_ring.read(ADDR_STATUS, status);
    if (!status[0])
      fail("settings_commit_pending", "STATUS.commit_pending clear while the commit waits for a subframe being mapped");
    settings_bank_check(t + 1);
    u_core.close(t + 1);
    for (int c = 0; c < 4; c++)
      u_core.release_carrier(t, c);
    u_core.wait_mapped();
    u_ring.quiet();

    // t + 2 on carrier 3 alone, image 3 committed while its walk waits on the last grant
    u_core.hold(t + 2);
    settings_subframe(t + 2, 4'b1000, 30);
    settings_release_wait(t + 2);
    u_core.close(t + 2);
    u_core.wait_cycles(300);
    mapped_before = u_core.n_mapped;
    settings_image(3, t + 3);
    write_config_and_commit(commit);
    u_ring.quiet();
    if (u_core.n_mapped != mapped_before)
      fail("settings_cover", $sformatf("subframe %0d was reported mapped before the commit completed", t + 2));
    settings_bank_check(t + 2);
    u_core.release_carrier(t + 2, 3);
    u_core.wait_mapped();

    // t + 3 on carrier 0 alone and t + 4 on carriers 1 and 2; image 4 is committed right after the MAPPED
    // response of t + 3, and t + 4 is closed once the commit has completed
    u_core.hold(t + 3);
    settings_subframe(t + 3, 4'b0001, 30);
    settings_subframe(t + 4, 4'b0110, 16);
    settings_release_wait(t + 3);
    u_core.close(t + 3);
    settings_image(4, t + 6);
    post_config();
    u_ring.wait_idle();
    mapped_before = u_core.n_mapped;
    u_core.release_carrier(t + 3, 0);
    while (u_core.n_mapped == mapped_before)
      @(negedge clk);
    commit = u_ring.post(1'b1, ADDR_COMMIT, 32'd0, 0, 1'b1);
    u_ring.wait_op(commit);
    u_ring.quiet();
    settings_bank_check(t + 4);
    u_core.close(t + 4);
    u_core.wait_mapped();

    // an empty subframe, then t + 6 on all four carriers with image 5 committed while the walk waits on each
    // carrier's last grant
    u_core.close(t + 5);
    u_core.wait_mapped();
    u_core.hold(t + 6);
    settings_subframe(t + 6, 4'b1111, 16);
    settings_release_wait(t + 6);
    u_core.close(t + 6);
    u_core.wait_cycles(300);
    mapped_before = u_core.n_mapped;
    settings_image(5, t + 7);
    write_config_and_commit(commit);
    u_ring.quiet();
    if (u_core.n_mapped != mapped_before)
      fail("settings_cover", $sformatf("subframe %0d was reported mapped before the commit completed", t + 6));
    settings_bank_check(t + 6);
    for (int c = 0; c < 4; c++) begin
      u_core.release_carrier(t + 6, c);
      u_core.wait_cycles(200);
    end
    u_core.wait_mapped();

    // t + 7 on carriers 0 and 2
    settings_subframe(t + 7, 4'b0101, 20);
    u_core.close(t + 7);
    u_core.wait_mapped();
    if (u_core.n_held == 0)
      fail("settings_cover", "no close was held behind a subframe being mapped");
    settings_transitions();
  endtask

  // CENTRE
  task automatic test_centre();
    int bases [4];
    int centre_res;

    bases = '{40, 29, 47, 53};
    foreach (cfg[c]) begin
      cfg[c] = plain_cfg(c);
      cfg[c].base_prb = bases[c];
      cfg[c].crs_ports = $urandom_range(0, 2);
      for (int p = 0; p < 2; p++) begin
        cfg[c].cand[p][3] = 4;
        cfg[c].cand[p][4] = 2;
      end
    end
    bring_up();
    configure();

    // sets over the centre of each carrier, some of them wholly centre_res it
    for (int i = 0; i < 24; i++) begin
      context_t c;
      c = random_context((i % 3 == 0) ? 2 : ((i % 3 == 1) ? 4 : 8));
      case (i % 4)
        0: c.bitmap = random_bitmap($countones(c.bitmap), 4, 12);
        1: c.bitmap = random_bitmap($countones(c.bitmap), 14, 10);
        2: c.bitmap = random_bitmap($countones(c.bitmap), 0, 8);
        default: c.bitmap = random_bitmap($countones(c.bitmap), 0, 24);
      endcase
      if (i == 0)
        c.bitmap = range_bitmap(8, 2);
      set_context(i % 2, i, c);
      pool.push_back('{set: i % 2, ue: i});
    end
    u_ring.quiet();

    u_core.request(0, 48, 0, 0, 0, 1, 30);
    traffic(48, 9, 40);

    centre_res = 0;
    for (int t = 48; t < 57; t++) begin
      if (t % 5 == 0) begin
        if (res_in_centre(t) != 0)
          fail("centre_re", $sformatf("subframe %0d carries %0d REs in PRBs 47 to 52", t, res_in_centre(t)));
      end else begin
        centre_res += res_in_centre(t);
      end
    end
    if (centre_res == 0)
      fail("centre_cover", "no subframe other than 0 and 5 used the centre PRBs, so the preset was not tested");

    // in subframe 60 on carrier 0, whose pairs 7 to 12 are the centre PRBs, candidates 4 to 7 of an eight-pair
    // set are the first free ones, behind candidates on the centre pairs and on a pair already granted
    for (int t = 57; t < 60; t++)
      u_core.close(t);
    begin
      context_t c;
      int       residues [4];
      residues = '{20, 17, 14, 11};
      c = random_context(2, 2'd0);
      c.bitmap = range_bitmap(0, 1) | range_bitmap(13, 1);
      set_context(0, 30, c);
      for (int i = 0; i < 4; i++) begin
        c = random_context(8, 2'd0);
        c.bitmap = range_bitmap(0, 2) | range_bitmap(7, 6);
        c.rnti = rnti_with(0, 0, 32, residues[i]);
        set_context(0, 31 + i, c);
      end
      u_ring.quiet();
      u_core.request(0, 60, 30, 0, 2, 1);
      u_core.request(0, 60, 30, 0, 2, 1);
      for (int i = 0; i < 4; i++)
        u_core.request(0, 60, 31 + i, 0, 0, 2);
      u_core.close(60);
      u_core.wait_mapped();
    end
  endtask

  // BEAMS
  task automatic test_beams();
    int t;
    int most;
    int over_four;
    int total_over;

    foreach (cfg[c]) begin
      cfg[c] = plain_cfg(c);
      cfg[c].base_prb = $urandom_range(0, 76);
      cfg[c].crs_ports = $urandom_range(0, 2);
      cfg[c].dbeam[0][0] = 16 * c + 1;
      cfg[c].dbeam[0][1] = 16 * c + 2;
      cfg[c].dbeam[1][0] = 16 * c + 3;
      cfg[c].dbeam[1][1] = 16 * c + 4;
    end
    bring_up();
    configure();

    // pairs 0-1: one distributed set and localized UEs, five beams per pair
    set_context(1, 0, '{rnti: 16'($urandom_range(1, 65535)), n_id: 11, distributed: 1'b1, bitmap: range_bitmap(0, 2),
                        valid: 1'b1});
    for (int u = 1; u <= 6; u++)
      set_context(0, u, '{rnti: 16'($urandom_range(1, 65535)), n_id: u, distributed: 1'b0,
                          bitmap: range_bitmap(0, 2), valid: 1'b1});
    // pairs 2-3: distributed sets of both sets and localized UEs, six beams per pair
    set_context(0, 10, '{rnti: 16'($urandom_range(1, 65535)), n_id: 300, distributed: 1'b1,
                         bitmap: range_bitmap(2, 2), valid: 1'b1});
    set_context(1, 11, '{rnti: 16'($urandom_range(1, 65535)), n_id: 301, distributed: 1'b1,
                         bitmap: range_bitmap(2, 2), valid: 1'b1});
    for (int u = 12; u <= 15; u++)
      set_context(0, u, '{rnti: 16'($urandom_range(1, 65535)), n_id: u, distributed: 1'b0,
                          bitmap: range_bitmap(2, 2), valid: 1'b1});
    // pairs 4-11: localized level 1 and 2 with distinct beams, distributed over 16-23
    for (int u = 20; u < 28; u++)
      set_context(1, u, '{rnti: 16'($urandom_range(1, 65535)), n_id: u, distributed: 1'b0,
                          bitmap: range_bitmap(4, 8), valid: 1'b1});
    set_context(0, 30, '{rnti: 16'($urandom_range(1, 65535)), n_id: 30, distributed: 1'b1,
                         bitmap: range_bitmap(16, 8), valid: 1'b1});
    u_ring.quiet();

    t = 60;
    total_over = 0;
    for (int step = 0; step < 4; step++) begin
      for (int c = 0; c < 4; c++) begin
        u_core.request(c, t, 0, 1, 1, 0, (step == 0 && c == 0) ? 30 : 0);
        for (int u = 1; u <= 6; u++)
          u_core.request(c, t, u, 0, 0, 64 * c + 10 * step + u);
        u_core.request(c, t, 10, 0, 1, 0);
        u_core.request(c, t, 11, 1, 1, 0);
        for (int u = 12; u <= 15; u++)
          for (int k = 0; k < 2; k++)
            u_core.request(c, t, u, 0, 0, 64 * c + 10 * step + u + 20 * k);
        for (int u = 20; u < 28; u++)
          u_core.request(c, t, u, 1, u % 2, 64 * c + 2 * u + step);
        for (int k = 0; k < 4; k++)
          u_core.request(c, t, 30, 0, 2, 0);
      end
      u_core.wait_responses();
      most = max_beams_per_pair(t, over_four);
      total_over += over_four;
      u_core.wait_bits(t);
      u_core.close(t);

      // new weights for beams of this subframe while it is mapped
      while (!u_core.mapping_reached(0, 1))
        @(negedge clk);
      for (int k = 0; k < 12; k++)
        u_core.write_beam((k < 4) ? 16 * k + 1 + (step % 4) : 64 * (k % 4) + 10 * step + 1 + k / 4,
                          random_weights());
      u_core.wait_mapped();
      u_core.wait_beams();
      t = next_t(t, 1);
    end
    $display("note: %0d pairs carried more than four beams, up to %0d in one pair", total_over, most);
    if (total_over == 0)
      fail("beams_cover", "no PRB pair needed more beams than the slot count");
    if (u_core.n_alt == 0)
      note("no RE was mapped with the previous weights of a beam written during mapping");
  endtask

  // SHARING
  // One plan per block of region pairs. d and e are distributed requests of the set whose port beams are P and Q
  // and of the other set, whose port 107 beam is E. l is a localized request on beam P, Q, E, X, Y or Z. The digit
  // is the level.
  localparam int BEAM_SLOTS = 2;              // beams the precoder holds as built
  localparam int SHARE_CASES = 10;
  string sharing_plans [11] = '{"d2 lP2 lQ2 lP1", "lP1 d1 lQ1 lX1", "d4 lX1 lY1 lP1 lQ1", "lQ2 d2 d2 lP1",
                                "d1 e1 lX1 lY1 lZ1", "e2 lE1 lX1 lE2", "d2 lX2 lX1", "lX1 e1 lE1",
                                "lP1 lQ1 d2 lX2", "e1 d1 lQ1 lP1 lE1", "d1 lP1 lQ1 d2 lX1"};
  string share_names [SHARE_CASES] = '{"a localized grant on the port 107 beam",
                                       "a localized grant on the port 109 beam", "a localized grant on another beam",
                                       "a distributed set with equal port beams", "more beams than slots",
                                       "a localized grant on the first EREG", "a distributed grant on the first EREG",
                                       "a localized grant granted first", "a distributed grant granted first",
                                       "two distributed sets"};
  int share_seen [4][SHARE_CASES];
  int share_levels [2][5];
  int share_most = 0;

  function automatic void split_words(string text, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == " ") begin
        if (word.len() != 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, text.substr(i, i)};
      end
    end
    if (word.len() != 0)
      words.push_back(word);
  endfunction

  // Blocks 0 to 9 are region pairs 2b and 2b+1 and block 10 is pairs 20 to 23. UE 2b is localized and UE 2b+1
  // distributed, in both sets.
  function automatic void sharing_block(int c, int t, int block, int distributed_set, int localized_set, int base,
                                        bit reverse, int gap);
    string words [$];
    split_words(sharing_plans[block], words);
    if (reverse)
      words.reverse();
    foreach (words[i]) begin
      string word;
      int    level;
      int    beam;
      word = words[i];
      level = $clog2(word.substr(word.len() - 1, word.len() - 1).atoi());
      case (word.getc(0))
        "d": u_core.request(c, t, 2 * block + 1, distributed_set, level, base + 7, gap);
        "e": u_core.request(c, t, 2 * block + 1, 1 - distributed_set, level, base + 7, gap);
        default: begin
          case (word.getc(1))
            "P": beam = cfg[c].dbeam[distributed_set][0];
            "Q": beam = cfg[c].dbeam[distributed_set][1];
            "E": beam = cfg[c].dbeam[1 - distributed_set][0];
            "X": beam = base + 3;
            "Y": beam = base + 4;
            default: beam = base + 5;
          endcase
          u_core.request(c, t, 2 * block, localized_set, level, beam, gap);
        end
      endcase
      gap = 0;
    end
  endfunction

  // Owners of every region pair in subframe t, from the grants and the configuration in force.
  function automatic void sharing_survey(int t);
    int beams_of [int][int];
    bit distributed_beam [int][int];
    bit port107 [int][int];                   // port beams of distributed sets whose two beams differ
    bit port109 [int][int];
    bit localized_beam [int][int];
    int distributed_sets [int];
    bit equal_ports [int];
    int low_ereg [int];
    bit low_distributed [int];
    bit first_distributed [int];
    int levels [int];
    int shared;
    int most;

    foreach (u_core.grant_log[i]) begin
      gnt_t     g;
      context_t x;
      int       pairs;
      int       beam107;
      int       beam109;
      g = u_core.grant_log[i];
      if (10 * int'(g.frame) + int'(g.subframe) != t)
        continue;
      x = ctx_table[g.set][g.ue];
      pairs = $countones(x.bitmap);
      beam107 = cfg[g.carrier].dbeam[g.set][0];
      beam109 = cfg[g.carrier].dbeam[g.set][1];
      for (int n = int'(g.ecce); n < int'(g.ecce) + (1 << g.level); n++)
        for (int j = 0; j < 4; j++) begin
          int r;
          int e;
          int key;
          r = region_pair(x.bitmap, ecce_pair(n, pairs, x.distributed, j));
          e = ecce_group(n, pairs, x.distributed) + 4 * j;
          key = 32 * int'(g.carrier) + r;
          if (!first_distributed.exists(key)) begin
            first_distributed[key] = x.distributed;
            low_ereg[key] = e;
            low_distributed[key] = x.distributed;
            levels[key] = 0;
            distributed_sets[key] = 0;
          end
          if (e < low_ereg[key]) begin
            low_ereg[key] = e;
            low_distributed[key] = x.distributed;
          end
          levels[key] |= 1 << (5 * int'(x.distributed) + int'(g.level));
          if (x.distributed) begin
            beams_of[key][beam107] = 1;
            beams_of[key][beam109] = 1;
            distributed_beam[key][beam107] = 1'b1;
            distributed_beam[key][beam109] = 1'b1;
            distributed_sets[key] |= 1 << g.set;
            if (beam107 == beam109) begin
              equal_ports[key] = 1'b1;
            end else begin
              port107[key][beam107] = 1'b1;
              port109[key][beam109] = 1'b1;
            end
          end else begin
            beams_of[key][u_core.grant_beam[i]] = 1;
            localized_beam[key][u_core.grant_beam[i]] = 1'b1;
          end
        end
    end

    shared = 0;
    most = 0;
    foreach (beams_of[key]) begin
      int c;
      bit here [int];
      c = key / 32;
      if (beams_of[key].num() > most)
        most = beams_of[key].num();
      if (distributed_sets[key] == 3)
        share_seen[c][9]++;
      if (distributed_sets[key] == 0 || !localized_beam.exists(key))
        continue;
      shared++;
      here = localized_beam[key];
      foreach (here[b]) begin
        if (port107.exists(key) && port107[key].exists(b))
          share_seen[c][0]++;
        if (port109.exists(key) && port109[key].exists(b))
          share_seen[c][1]++;
        if (!distributed_beam[key].exists(b))
          share_seen[c][2]++;
      end
      if (equal_ports.exists(key))
        share_seen[c][3]++;
      if (beams_of[key].num() > BEAM_SLOTS)
        share_seen[c][4]++;
      share_seen[c][low_distributed[key] ? 6 : 5]++;
      share_seen[c][first_distributed[key] ? 8 : 7]++;
      for (int d = 0; d < 2; d++)
        for (int l = 0; l < 5; l++)
          if (levels[key][5 * d + l])
            share_levels[d][l]++;
    end
    if (most > share_most)
      share_most = most;
    $display("note: subframe %0d has %0d pairs shared by distributed and localized grants, up to %0d beams in a pair",
             t, shared, most);
  endfunction

  task automatic test_sharing();
    int numbers [$];
    int t;
    int gap;
    bit [15:0] rnti [2];

    foreach (cfg[c]) begin
      cfg[c] = plain_cfg(c);
      cfg[c].cell_id = $urandom_range(0, 503);
      cfg[c].crs_ports = $urandom_range(0, 2);
      cfg[c].base_prb = $urandom_range(0, 76);
    end
    foreach (share_seen[c, i])
      share_seen[c][i] = 0;
    foreach (share_levels[d, l])
      share_levels[d][l] = 0;
    bring_up();

    // every set's first candidate is ECCE 0 in all four subframes
    numbers = '{1, 2, 3, 4};
    for (int set = 0; set < 2; set++)
      rnti[set] = rnti_aligned(set, numbers, 8);
    for (int block = 0; block < 11; block++)
      for (int set = 0; set < 2; set++)
        for (int d = 0; d < 2; d++)
          set_context(set, 2 * block + d, '{rnti: rnti[set], n_id: $urandom_range(0, 503), distributed: 1'(d),
                                            bitmap: (block < 10) ? range_bitmap(2 * block, 2) : range_bitmap(20, 4),
                                            valid: 1'b1});
    u_ring.quiet();

    // port beams of the other set: equal, equal, crossed, equal to P
    for (int step = 0; step < 4; step++) begin
      int distributed_set;
      t = 60 + numbers[step];
      distributed_set = step % 2;
      foreach (cfg[c]) begin
        int base;
        base = 64 * c + 16 * step;
        cfg[c].dbeam[distributed_set][0] = base + 1;
        cfg[c].dbeam[distributed_set][1] = base + 2;
        case (step)
          2: cfg[c].dbeam[1 - distributed_set] = '{base + 2, base + 1};
          3: cfg[c].dbeam[1 - distributed_set] = '{base + 1, base + 1};
          default: cfg[c].dbeam[1 - distributed_set] = '{base + 6, base + 6};
        endcase
      end
      configure();

      // half of the blocks on each carrier, the other half in the next subframe, plans reversed in the last two
      gap = 30;
      for (int c = 0; c < 4; c++)
        for (int block = 0; block < 11; block++)
          if ((block + c + step) % 2 == 0) begin
            sharing_block(c, t, block, distributed_set, (block + step) % 2, 64 * c + 16 * step, step >= 2, gap);
            gap = 0;
          end
      u_core.wait_responses();
      sharing_survey(t);
      u_core.wait_bits(t);
      u_core.close(t);
      u_core.wait_mapped();
    end

    foreach (share_seen[c])
      $display("note: carrier %0d sharing cases %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d", c, share_seen[c][0],
               share_seen[c][1], share_seen[c][2], share_seen[c][3], share_seen[c][4], share_seen[c][5],
               share_seen[c][6], share_seen[c][7], share_seen[c][8], share_seen[c][9]);
    foreach (share_seen[c, i])
      if (share_seen[c][i] == 0)
        fail("sharing_cover", $sformatf("carrier %0d: no pair with %s", c, share_names[i]));
    for (int l = 0; l < 3; l++)
      if (share_levels[1][l] == 0)
        fail("sharing_cover", $sformatf("no shared pair with a distributed grant of level %0d", 1 << l));
    for (int l = 0; l < 2; l++)
      if (share_levels[0][l] == 0)
        fail("sharing_cover", $sformatf("no shared pair with a localized grant of level %0d", 1 << l));
    if (u_core.n_blocks[REASON_CANDIDATE] != 0)
      note($sformatf("%0d requests found no free candidate", u_core.n_blocks[REASON_CANDIDATE]));
    $display("note: up to %0d beams in one pair", share_most);
  endtask

  // STALLS
  task automatic test_stalls();
    foreach (cfg[c])
      cfg[c] = random_cfg(c);
    bring_up();
    configure();
    make_pool(40, 0, 200, 6);

    for (int i = 0; i < 6; i++)
      random_request(5, 30);
    u_core.close(5);
    u_core.wait_mapped();

    u_core.gnt_stall_pct = 40;
    u_core.re_stall_pct = 50;
    u_core.dci_gap_max = 3;
    u_core.cb_gap_max = 3;
    u_core.bw_gap_max = 3;
    u_core.enc_order = 2;
    u_ring.gap_max = 3;
    fork
      begin
        for (int k = 0; k < 40; k++) begin
          u_core.write_beam($urandom_range(0, 255), random_weights());
          u_core.wait_cycles(200);
        end
      end
    join_none
    traffic(6, 8, 36, 1);
    u_core.wait_beams();
    if (u_core.n_alt == 0)
      note("no RE was mapped with the previous weights of a beam written during mapping");
  endtask

  // CORE RESET
  task automatic test_reset_core();
    int       t;
    ring_op   go;
    ring_op   commit;
    context_t late;

    foreach (cfg[c])
      cfg[c] = random_cfg(c);
    bring_up();
    configure();
    make_pool(40, 0, 200, 0);

    // traffic until a subframe is a third of the way through its mapping
    t = 30;
    for (int i = 0; i < 4; i++)
      random_request(t, 30);
    for (int i = 0; i < 60; i++)
      random_request(t);
    for (int i = 0; i < 40; i++)
      random_request(next_t(t, 1));
    u_core.wait_responses();
    u_core.close(t);
    while (!u_core.mapping_reached(1, 3))
      @(negedge clk);

    // every link busy across the reset edge: DCIs, beats, and weight words that only stage
    for (int i = 0; i < 24; i++)
      random_request(next_t(t, 1));
    for (int i = 0; i < 6; i++)
      u_core.bogus(i % 4, 2, 31 - i);
    for (int i = 0; i < 40; i++)
      u_core.bw_q.push_back('{beam: 8'd7, word: 3'(i % 8), last: 1'b0, data: {$urandom, $urandom}});
    // One statement, so that the simulator keeps the fork and its join in one function.
    if (part >= 0) begin
      fork
        core_reset(900);
        begin
          // ring writes that the core must refuse while it is in reset
          #(250ns);
          late = random_context(4);
          ctx_table[0][250] = late;
          void'(u_ring.post(1'b1, ADDR_CTX_A, ctx_a_word(late)));
          void'(u_ring.post(1'b1, ADDR_CTX_B, {8'd0, late.bitmap}));
          go = u_ring.post(1'b1, ADDR_CTX_GO, ctx_go_word(0, 250, 1'b1));
          commit = u_ring.post(1'b1, ADDR_COMMIT, 32'd0);
        end
      join
    end
    u_ring.wait_op(go);
    u_ring.wait_op(commit);
    if (go.retries == 0)
      fail("reset_core_ring", "CTX_GO during the core reset was never refused");
    if (commit.retries == 0)
      fail("reset_core_ring", "COMMIT during the core reset was never refused");

    // the DCIs left on offer are taken after the reset: the first opens its subframe, the contexts are invalid
    u_core.wait_responses();
    u_ring.quiet();
    if (u_core.n_blocks[REASON_CONTEXT] == 0)
      fail("reset_core_context", "no request was refused for a context cleared by the core reset");

    // contexts are written again, then traffic resumes from the subframe the first DCI opened
    foreach (pool[i])
      u_ring.write_context(pool[i].set, pool[i].ue, ctx_table[pool[i].set][pool[i].ue]);
    u_ring.quiet();
    u_core.write_beam(7, random_weights());
    u_core.wait_beams();
    t = next_t(t, 1);
    u_core.request(1, t, 250, 0, 1, 3, 30);
    traffic(t, 4, 40);

    // a two-cycle pulse in the middle of a mapping
    t = next_t(t, 4);
    for (int i = 0; i < 40; i++)
      random_request(t);
    u_core.close(t);
    while (!u_core.mapping_reached(0, 1))
      @(negedge clk);
    for (int i = 0; i < 8; i++)
      random_request(next_t(t, 1));

    // the pulse drops a context write that the core has just taken, and its pending bit must still clear
    begin
      context_t dropped;
      int       executed;
      dropped = random_context(4);
      ctx_table[1][252] = dropped;
      executed = ctx_go_executed;
      void'(u_ring.post(1'b1, ADDR_CTX_A, ctx_a_word(dropped)));
      void'(u_ring.post(1'b1, ADDR_CTX_B, {8'd0, dropped.bitmap}));
      void'(u_ring.post(1'b1, ADDR_CTX_GO, ctx_go_word(1, 252, 1'b1)));
      while (ctx_go_executed == executed)
        @(negedge clk);
    end
    core_reset(2);
    expect_settled("reset_core_pending", 10.0);
    u_core.wait_responses();
    u_core.wait_cycles(700);
    u_ring.quiet();
    foreach (pool[i])
      u_ring.write_context(pool[i].set, pool[i].ue, ctx_table[pool[i].set][pool[i].ue]);
    u_ring.quiet();
    traffic(next_t(t, 1), 3, 40);
    if (u_core.reset_count < 3)
      fail("reset_core_cover", "the core resets did not all take effect");
    if (u_core.ready_rises < 3)
      fail("reset_core_cover", "the readies were not timed after every core reset");
    $display("note: readies rose %0d cycles after the core reset at most", u_core.ready_rise_max);
  endtask

  // RING RESET
  task automatic test_reset_ring();
    context_t late;
    ring_op   go;
    bit [31:0] value;
    int        moves;
    int        executed;

    foreach (cfg[c])
      cfg[c] = random_cfg(c);
    bring_up();
    configure();
    make_pool(30, 0, 200, 0);

    // One statement, so that the simulator keeps the fork and its join in one function.
    if (part >= 0) begin
      fork
        traffic(12, 6, 40);
        begin
          // ring traffic, then a context write the core takes just before the ring reset
          u_core.wait_cycles(3000);
          for (int i = 0; i < 20; i++) begin
            void'(u_ring.post(1'b0, 12'($urandom_range(0, 63))));
            void'(u_ring.post(1'b1, carrier_addr($urandom_range(0, 3), $urandom_range(0, 2)), $urandom));
            void'(u_ring.post(1'b1, 12'($urandom_range(0, 4095)), $urandom, $urandom_range(1, 3)));
          end
          u_ring.wait_idle();
          late = random_context(4);
          ctx_table[1][251] = late;
          executed = ctx_go_executed;
          void'(u_ring.post(1'b1, ADDR_CTX_A, ctx_a_word(late)));
          void'(u_ring.post(1'b1, ADDR_CTX_B, {8'd0, late.bitmap}));
          go = u_ring.post(1'b1, ADDR_CTX_GO, ctx_go_word(1, 251, 1'b1));
          for (int i = 0; i < 8; i++)
            void'(u_ring.post(1'b0, ADDR_ID));
          while (ctx_go_executed == executed)
            @(negedge ring_clk);
          repeat (2)
            @(negedge ring_clk);

          // ring reset in mid-traffic, frames offered all through it
          moves = u_core.n_gnt_moves + u_core.n_res;
          u_ring.junk_in_reset = 1'b1;
          void'(u_ring.post(1'b0, carrier_addr(0, 0)));
          ring_reset(12);
          u_ring.junk_in_reset = 1'b0;
          u_ring.wait_idle();
          if (u_core.n_gnt_moves + u_core.n_res == moves)
            fail("reset_ring_core", "core traffic stopped during the ring reset");
          for (int c2 = 0; c2 < 4; c2++) begin
            u_ring.read(carrier_addr(c2, 0), value);
            if (value != 0)
              fail("reset_ring_registers", $sformatf("CELL of carrier %0d reads 0x%08h after the ring reset", c2, value));
          end
          u_core.wait_cycles(2000);
          u_ring.quiet();
        end
      join
    end

    // the context written before the reset is in use
    if (!model.ctx_usable(1, 251))
      fail("bench", "model lost the context written before the ring reset");
    u_core.request(2, 18, 251, 1, 1, 9, 30);
    u_core.request(3, 18, 251, 1, 0, 9);

    // new configuration after the reset, then more traffic
    foreach (cfg[c2])
      cfg[c2] = random_cfg(c2);
    configure();
    traffic(18, 4, 40);

    // a second ring reset right after a commit was taken
    executed = commit_executed;
    // One statement, so that the simulator keeps the fork and its join in one function.
    if (part >= 0) begin
      fork
        traffic(22, 4, 40);
        begin
          // the same configuration again, so subframes opening around the commit map alike on either bank
          for (int c2 = 0; c2 < 4; c2++)
            for (int offset = 0; offset < 6; offset++)
              void'(u_ring.post(1'b1, carrier_addr(c2, offset), cfg_word(cfg[c2], offset)));
          void'(u_ring.post(1'b1, ADDR_COMMIT, 32'd0, 0, 1'b1, 1'b1));
          while (commit_executed == executed)
            @(negedge ring_clk);
          repeat (3)
            @(negedge ring_clk);
          ring_reset(4);
          u_ring.wait_idle();
          u_ring.quiet();
        end
      join
    end
    traffic(26, 2, 30);
    if (u_ring.reset_count < 3)
      fail("reset_ring_cover", "the ring resets did not all take effect");
    if (u_ring.n_dropped_in_reset == 0)
      fail("reset_ring_cover", "no frame was offered during the ring reset");
  endtask

  // BOTH RESETS
  // Each pattern of both_resets in mid-traffic, with bank 1 in force and another configuration on bank 0. The
  // STATUS read after the reset must show bank 1, and the next subframe must map on its configuration.
  task automatic test_reset_both();
    carrier_cfg_t on_bank0 [4];
    carrier_cfg_t on_bank1 [4];
    ring_op       commit;
    string        names [5];
    int           t;

    foreach (cfg[c]) begin
      on_bank0[c] = random_cfg(c);
      on_bank1[c] = random_cfg(c);
    end
    bring_up();

    // The commits that put the second configuration on bank 1 and the first on bank 0 depend on the bank that
    // the part starts with. A fixed ring edge, a new draw of the seed and the ring counts from zero follow, so that
    // a part joined behind another goes on exactly as the test alone.
    cfg = on_bank0;
    show_config();
    do begin
      write_config_and_commit(commit);
      u_ring.quiet();
    end while (model.in_force != 1'b0);
    cfg = on_bank1;
    show_config();
    write_config_and_commit(commit);
    u_ring.quiet();
    if (u_ring.edge_count >= 450)
      fail("bench", $sformatf("the commits of bank 0 and bank 1 took until ring edge %0d", u_ring.edge_count));
    while (u_ring.edge_count < 450)
      @(negedge ring_clk);
    @(negedge clk);
    void'($urandom(seed));
    u_ring.n_frames = 0;
    u_ring.n_dut_writes = 0;
    u_ring.n_dut_reads = 0;
    make_pool(4, 0, 200, 0);

    names = '{"both pins together", "the core pin first", "the ring pin first",
              "the core pin 1 cycle after the ring pin rises", "the core pin 24 cycles after the ring pin rises"};
    t = 40;
    for (int pattern = 0; pattern < 5; pattern++) begin
      // a subframe a quarter mapped and the next one open. No DCI is left on offer, because a subframe opened
      // before STATUS is read would take the bank that the model assumes.
      for (int i = 0; i < 20; i++)
        random_request(t, (i == 0) ? 30 : 0);
      for (int i = 0; i < 10; i++)
        random_request(next_t(t, 1));
      u_core.wait_responses();
      u_core.close(t);
      for (int i = 0; i < 20000 && !u_core.mapping_reached(1, 4); i++)
        @(negedge clk);
      if (!u_core.mapping_reached(1, 4))
        fail("reset_both_cover", $sformatf("subframe %0d never reached a quarter of its mapping", t));

      $display("note: both resets, %s", names[pattern]);
      both_resets(pattern);
      u_core.wait_responses();
      u_core.wait_cycles(700);
      u_ring.quiet();
      foreach (pool[i])
        u_ring.write_context(pool[i].set, pool[i].ue, ctx_table[pool[i].set][pool[i].ue]);
      u_ring.quiet();
      t = next_t(t, 1);
      for (int i = 0; i < 16; i++)
        random_request(t);
      u_core.close(t);
      u_core.wait_mapped();
      t = next_t(t, 1);

      // After a failure bank 1 is committed again, so that the next pattern starts as this one did.
      if (model.in_force != 1'b1)
        configure();
    end
    if (u_core.reset_count < 5 || u_ring.reset_count < 5)
      fail("reset_both_cover", "the resets did not all take effect");
  endtask

  // HELD OUTPUTS AT A CORE RESET
  // An RE and a block response stand on their links with the ready held low when the core reset falls.
  task automatic test_reset_held();
    int t;
    bit shown;

    foreach (cfg[c])
      cfg[c] = random_cfg(c);
    bring_up();
    configure();
    make_pool(4, 0, 200, 0);

    t = 70;
    for (int i = 0; i < 24; i++)
      random_request(t, (i == 0) ? 30 : 0);
    u_core.wait_responses();
    u_core.wait_bits(t);
    u_core.close(t);
    for (int i = 0; i < 20000 && !u_core.mapping_reached(1, 4); i++)
      @(negedge clk);

    // both readies low, and a request for subframe 12 for a block response
    u_core.re_hold = 1'b1;
    u_core.gnt_hold = 1'b1;
    u_core.stray(1'b0, 1, frame_of(t), 12, pool[0].ue, pool[0].set, 0);
    shown = 1'b0;
    for (int i = 0; i < 200 && !shown; i++) begin
      @(negedge clk);
      shown = gnt_valid && gnt_kind == KIND_BLOCK && re_valid && re_mask != 2'd0;
    end
    if (!shown)
      fail("reset_held_cover", "no RE and block response stood on their links with the readies low");
    core_reset(20);
    u_core.re_hold = 1'b0;
    u_core.gnt_hold = 1'b0;

    u_core.wait_cycles(700);
    u_ring.quiet();
    foreach (pool[i])
      u_ring.write_context(pool[i].set, pool[i].ue, ctx_table[pool[i].set][pool[i].ue]);
    u_ring.quiet();
    traffic(next_t(t, 1), 2, 20);
    if (u_core.reset_count < 2)
      fail("reset_held_cover", "the core reset did not take effect");
  endtask

  // RING
  task automatic test_ring();
    ring_op    ops [$];
    ring_op    first;
    ring_op    second;
    bit [31:0] value;
    frame_t    f;
    bit [11:0] unused [6];

    bring_up();
    configure();
    make_pool(20, 0, 200, 0);
    u_core.request(0, 3, pool[0].ue, pool[0].set, 0, 1, 30);
    traffic(3, 3, 30);

    // identity and unused addresses
    unused = '{12'h003, 12'h007, 12'h00f, 12'h036, 12'h040, 12'hfff};
    u_ring.read(ADDR_ID, value);
    foreach (unused[i])
      u_ring.read(unused[i], value);
    u_ring.write(ADDR_ID, 32'h1234_5678);
    u_ring.write(ADDR_STATUS, 32'hffff_ffff);
    u_ring.write(12'h017, 32'hffff_ffff);
    u_ring.read(ADDR_ID, value);
    u_ring.read(12'h017, value);

    // back-to-back writes and reads of every carrier register
    for (int c = 0; c < 4; c++)
      for (int offset = 0; offset < 6; offset++)
        void'(u_ring.post(1'b1, carrier_addr(c, offset), $urandom));
    void'(u_ring.post(1'b1, ADDR_CTX_A, $urandom));
    void'(u_ring.post(1'b1, ADDR_CTX_B, $urandom));
    for (int c = 0; c < 4; c++)
      for (int offset = 0; offset < 6; offset++)
        void'(u_ring.post(1'b0, carrier_addr(c, offset)));
    void'(u_ring.post(1'b0, ADDR_CTX_A));
    void'(u_ring.post(1'b0, ADDR_CTX_B));
    u_ring.wait_idle();

    // frames for the other nodes, and frames already done or refused, pass the block untouched
    for (int i = 0; i < 30; i++)
      void'(u_ring.post(1'($urandom_range(0, 1)), carrier_addr($urandom_range(0, 3), 0), $urandom, $urandom_range(1, 3)));
    for (int hop = 1; hop < 4; hop++)
      void'(u_ring.post(1'b1, ADDR_COMMIT, 32'd0, hop));
    for (int i = 0; i < 4; i++) begin
      f = {1'b1, 1'b1, 2'd0, carrier_addr(i, 0), $urandom, 1'(i % 2), 1'(1 - i % 2)};
      void'(u_ring.post_frame(f));
    end
    u_ring.wait_idle();
    for (int c = 0; c < 4; c++)
      u_ring.read(carrier_addr(c, 0), value);

    // refusals: a write right behind COMMIT or CTX_GO is refused and retried
    foreach (cfg[c])
      cfg[c] = random_cfg(c);
    for (int c = 0; c < 4; c++)
      for (int offset = 0; offset < 6; offset++)
        u_ring.write(carrier_addr(c, offset), cfg_word(cfg[c], offset));
    first = u_ring.post(1'b1, ADDR_COMMIT, 32'd0, 0, 1'b0, 1'b1);
    second = u_ring.post(1'b1, ADDR_COMMIT, 32'd0);
    u_ring.wait_op(second);
    if (second.retries == 0)
      fail("ring_busy_commit", "COMMIT right behind COMMIT was not refused");
    u_ring.quiet();
    first = u_ring.post(1'b1, ADDR_COMMIT, 32'd0, 0, 1'b0, 1'b1);
    second = u_ring.post(1'b1, carrier_addr(2, 3), cfg_word(cfg[2], 3));
    u_ring.wait_op(second);
    if (second.retries == 0)
      fail("ring_busy_commit", "carrier register write right behind COMMIT was not refused");
    u_ring.quiet();

    begin
      context_t a;
      context_t b;
      a = random_context(4);
      b = random_context(8);
      ctx_table[0][100] = a;
      ctx_table[0][101] = b;
      void'(u_ring.post(1'b1, ADDR_CTX_A, ctx_a_word(a), 0, 1'b0, 1'b1));
      void'(u_ring.post(1'b1, ADDR_CTX_B, {8'd0, a.bitmap}));
      first = u_ring.post(1'b1, ADDR_CTX_GO, ctx_go_word(0, 100, 1'b1));
      second = u_ring.post(1'b1, ADDR_CTX_GO, ctx_go_word(0, 100, 1'b1));
      ops.push_back(u_ring.post(1'b1, ADDR_COMMIT, 32'd0));
      u_ring.wait_idle();
      if (second.retries == 0)
        fail("ring_busy_ctx", "CTX_GO right behind CTX_GO was not refused");
      if (ops[0].retries == 0)
        fail("ring_busy_ctx", "COMMIT right behind CTX_GO was not refused");
      u_ring.quiet();
      void'(u_ring.post(1'b1, ADDR_COMMIT, 32'd0, 0, 1'b0, 1'b1));
      ops.push_back(u_ring.post(1'b1, ADDR_CTX_GO, ctx_go_word(0, 101, 1'b1)));
      u_ring.wait_idle();
      if (ops[1].retries == 0)
        fail("ring_busy_ctx", "CTX_GO right behind COMMIT was not refused");
      u_ring.quiet();
      u_ring.write(ADDR_CTX_A, ctx_a_word(b));
      u_ring.write(ADDR_CTX_B, {8'd0, b.bitmap});
      u_ring.write(ADDR_CTX_GO, ctx_go_word(0, 101, 1'b1));
      u_ring.quiet();
    end

    // random mix with gaps, all hops
    u_ring.gap_max = 2;
    for (int i = 0; i < 200; i++) begin
      int kind;
      kind = $urandom_range(0, 9);
      if (kind < 4)
        void'(u_ring.post(1'b0, 12'($urandom_range(0, 63)), 32'd0, $urandom_range(0, 3)));
      else if (kind < 7)
        void'(u_ring.post(1'b1, carrier_addr($urandom_range(0, 3), $urandom_range(0, 5)), $urandom,
                          $urandom_range(0, 3)));
      else
        void'(u_ring.post(1'b1, 12'($urandom_range(0, 4095)), $urandom, $urandom_range(1, 3)));
    end
    u_ring.wait_idle();
    u_ring.gap_max = 0;
    u_ring.quiet();

    // the block still works on the configuration now in force
    foreach (cfg[c])
      cfg[c] = random_cfg(c);
    configure();
    u_core.request(0, 6, 100, 0, 0, 1, 30);
    u_core.request(1, 6, 101, 0, 1, 2);
    traffic(6, 2, 30);
    if (u_ring.n_forwarded < 30)
      fail("ring_cover", "too few frames for other nodes passed the block");
    if (u_ring.latency_max != NODE_LATENCY || u_ring.latency_min != NODE_LATENCY)
      fail("ring_latency", $sformatf("a node should pass a frame on after %0d ring cycles, the block takes %0d to %0d",
                                     NODE_LATENCY, u_ring.latency_min, u_ring.latency_max));
  endtask

endmodule
