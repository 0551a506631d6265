// Unit testbench of the configuration ring unit: frames, registers, busy rules, commits, context writes, resets.
module ring_tb;

  int clk_half = 556;
  int ring_half = 10000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst = 1'b1;
  logic         ring_rst = 1'b1;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [1:0]   ring_in_hop = '0;
  logic [11:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_in_done = 1'b0;
  logic         ring_in_busy = 1'b0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [1:0]   ring_out_hop;
  logic [11:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         ring_out_done;
  logic         ring_out_busy;

  logic [511:0] cfg_bank0;
  logic [511:0] cfg_bank1;
  logic         cfg_in_force;
  logic [1:0]   bank_busy = '0;

  logic         ctxw_valid;
  logic         ctxw_ready = 1'b0;
  logic [7:0]   ctxw_ue;
  logic         ctxw_set;
  logic         ctxw_enable;
  logic [15:0]  ctxw_rnti;
  logic [8:0]   ctxw_nid;
  logic         ctxw_dist;
  logic [23:0]  ctxw_bitmap;
  logic         ctxw_done = 1'b0;

  epd_ring dut (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (1'b0),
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
    .cfg_bank0      (cfg_bank0),
    .cfg_bank1      (cfg_bank1),
    .cfg_in_force   (cfg_in_force),
    .bank_busy      (bank_busy),
    .ctxw_valid     (ctxw_valid),
    .ctxw_ready     (ctxw_ready),
    .ctxw_ue        (ctxw_ue),
    .ctxw_set       (ctxw_set),
    .ctxw_enable    (ctxw_enable),
    .ctxw_rnti      (ctxw_rnti),
    .ctxw_nid       (ctxw_nid),
    .ctxw_dist      (ctxw_dist),
    .ctxw_bitmap    (ctxw_bitmap),
    .ctxw_done      (ctxw_done)
  );

  initial begin
    forever begin
      #(clk_half) clk = !clk;
    end
  end

  initial begin
    #3;
    forever begin
      #(ring_half) ring_clk = !ring_clk;
    end
  end

  int errors = 0;
  bit [11:0] quiet_addr [5] = '{12'h003, 12'h007, 12'h016, 12'h030, 12'hfff};

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // REGISTER REFERENCE
  localparam int WIDTH [6] = '{21, 26, 8, 20, 20, 32};
  localparam int OFFSET [6] = '{0, 21, 47, 55, 75, 95};

  bit [31:0] shadow_ref [4][6];
  bit [25:0] ctx_a_ref;
  bit [23:0] ctx_b_ref;
  bit [9:0]  ctx_go_ref;

  function automatic bit [31:0] field_mask(input int r);
    return 32'((64'd1 << WIDTH[r]) - 64'd1);
  endfunction

  function automatic bit [511:0] bank_image();
    bit [511:0] image;
    image = '0;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 6; r++) begin
        for (int b = 0; b < WIDTH[r]; b++) begin
          image[128 * c + OFFSET[r] + b] = shadow_ref[c][r][b];
        end
      end
    end
    return image;
  endfunction

  function automatic void ring_registers_reset();
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 6; r++) begin
        shadow_ref[c][r] = '0;
      end
    end
    ctx_a_ref = '0;
    ctx_b_ref = '0;
    ctx_go_ref = '0;
  endfunction

  function automatic bit [31:0] read_ref(input bit [11:0] addr);
    if (addr == 12'h000) begin
      return 32'h45504443;
    end else if (addr == 12'h001) begin
      return {28'd0, in_force_ref, 3'd0};
    end else if (addr == 12'h004) begin
      return {6'd0, ctx_a_ref};
    end else if (addr == 12'h005) begin
      return {8'd0, ctx_b_ref};
    end else if (addr == 12'h006) begin
      return {22'd0, ctx_go_ref};
    end else if ((addr >= 12'h010) && (addr < 12'h030) && (addr[2:0] < 3'd6)) begin
      return shadow_ref[addr[5:3] - 3'd2][addr[2:0]];
    end
    return '0;
  endfunction

  // RING MASTER
  int frame_latency_errors = 0;

  task automatic drive_idle();
    ring_in_valid = 1'b0;
    ring_in_write = 1'($urandom);
    ring_in_hop = 2'($urandom);
    ring_in_addr = 12'($urandom);
    ring_in_data = $urandom;
    ring_in_done = 1'($urandom);
    ring_in_busy = 1'($urandom);
  endtask

  // One frame to this node; it must come out two ring edges after the edge that takes it in.
  task automatic frame(input bit write, input bit [11:0] addr, input bit [31:0] data, output bit done,
                       output bit busy, output bit [31:0] read_data);
    int edges;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_hop = 2'd0;
    ring_in_addr = addr;
    ring_in_data = data;
    ring_in_done = 1'b0;
    ring_in_busy = 1'b0;
    @(posedge ring_clk);
    #1;
    drive_idle();
    edges = 1;
    forever begin
      @(posedge ring_clk);
      edges++;
      if (ring_out_valid) begin
        break;
      end
      if (edges > 4) begin
        fail($sformatf("frame to %h never came out", addr));
        done = 1'b0;
        busy = 1'b0;
        read_data = '0;
        return;
      end
    end
    if (edges != 3) begin
      fail($sformatf("frame to %h came out after %0d edges", addr, edges));
    end
    if ((ring_out_hop != 2'd3) || (ring_out_addr != addr) || (ring_out_write != write)) begin
      fail($sformatf("frame to %h came out as hop %0d addr %h write %0d", addr, ring_out_hop, ring_out_addr,
                     ring_out_write));
    end
    done = ring_out_done;
    busy = ring_out_busy;
    read_data = ring_out_data;
    if (done == busy) begin
      fail($sformatf("frame to %h: done %0d busy %0d", addr, done, busy));
    end
    if (write && (read_data != data)) begin
      fail($sformatf("write to %h came back with data %h", addr, read_data));
    end
    if (!write && !done) begin
      fail($sformatf("read of %h refused", addr));
    end
    #1;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] value);
    bit done;
    bit busy;
    frame(1'b0, addr, $urandom, done, busy, value);
  endtask

  task automatic check_read(input bit [11:0] addr);
    bit [31:0] value;
    read(addr, value);
    if (value != read_ref(addr)) begin
      fail($sformatf("read %h gave %h, expected %h", addr, value, read_ref(addr)));
    end
  endtask

  // One attempt; the reference follows only a completed write.
  task automatic write_once(input bit [11:0] addr, input bit [31:0] data, output bit done);
    bit busy;
    bit [31:0] value;
    frame(1'b1, addr, data, done, busy, value);
    if (done) begin
      if (addr == 12'h004) begin
        ctx_a_ref = data[25:0];
      end else if (addr == 12'h005) begin
        ctx_b_ref = data[23:0];
      end else if (addr == 12'h006) begin
        ctx_go_ref = data[9:0];
      end else if ((addr >= 12'h010) && (addr < 12'h030) && (addr[2:0] < 3'd6)) begin
        shadow_ref[addr[5:3] - 3'd2][addr[2:0]] = data & field_mask(addr[2:0]);
      end
    end
  endtask

  task automatic write_retry(input bit [11:0] addr, input bit [31:0] data, output int refusals);
    bit done;
    refusals = 0;
    forever begin
      write_once(addr, data, done);
      if (done) begin
        break;
      end
      refusals++;
      if (refusals > 5000) begin
        fail($sformatf("write to %h refused for ever", addr));
        break;
      end
    end
  endtask

  task automatic status(output bit [3:0] value);
    bit [31:0] word;
    read(12'h001, word);
    if (word[31:4] != '0) begin
      fail($sformatf("STATUS %h", word));
    end
    value = word[3:0];
  endtask

  task automatic wait_not_pending(input int limit);
    bit [3:0] value;
    for (int i = 0; i < limit; i++) begin
      status(value);
      if (value[1:0] == 2'b00) begin
        return;
      end
    end
    fail("pending bits never cleared");
  endtask

  // HASH UNIT STAND-IN
  typedef struct {
    bit [7:0]  ue;
    bit        set;
    bit        enable;
    bit [15:0] rnti;
    bit [8:0]  nid;
    bit        distributed;
    bit [23:0] bitmap;
  } ctx_t;

  ctx_t ctx_got [$];
  int   ready_percent = 50;
  int   done_countdown = 0;
  bit   hold_done = 1'b0;

  always @(posedge clk) begin
    if (ctxw_valid && ctxw_ready) begin
      ctx_t c;
      c.ue = ctxw_ue;
      c.set = ctxw_set;
      c.enable = ctxw_enable;
      c.rnti = ctxw_rnti;
      c.nid = ctxw_nid;
      c.distributed = ctxw_dist;
      c.bitmap = ctxw_bitmap;
      ctx_got.push_back(c);
      done_countdown = $urandom_range(1, 60);
    end
    ctxw_done <= 1'b0;
    if (done_countdown > 0) begin
      done_countdown--;
      if ((done_countdown == 0) && !hold_done) begin
        ctxw_done <= 1'b1;
      end
    end
    if (rst) begin
      done_countdown = 0;
    end
    ctxw_ready <= !rst && ($urandom_range(0, 99) < ready_percent);
  end

  // BANK MONITOR
  // Banks change only by a commit into the bank not in force, while it is not busy or the core is in reset.
  bit [511:0] bank_ref [2];
  bit         in_force_ref = 1'b0;
  bit         commit_open = 1'b0;
  bit [511:0] commit_image;
  bit [1:0]   busy_before = '0;
  bit         rst_before = 1'b0;
  int         commits_seen = 0;
  bit         monitor_on = 1'b0;

  always @(posedge clk) begin
    if (monitor_on) begin
      bit [511:0] now [2];
      now[0] = cfg_bank0;
      now[1] = cfg_bank1;
      if ((now[0] != bank_ref[0]) || (now[1] != bank_ref[1]) || (cfg_in_force != in_force_ref)) begin
        bit target;
        target = !in_force_ref;
        if (!commit_open) begin
          fail("banks changed without a commit");
        end else if ((now[target] != commit_image) || (now[!target] != bank_ref[!target])
                     || (cfg_in_force != target)) begin
          fail("commit wrote the wrong bank or data");
        end else if (busy_before[target] && !rst_before) begin
          fail("commit wrote a busy bank");
        end
        bank_ref[0] = now[0];
        bank_ref[1] = now[1];
        in_force_ref = cfg_in_force;
        commit_open = 1'b0;
        commits_seen++;
      end
    end
    busy_before = bank_busy;
    rst_before = rst;
  end

  // COMMIT AND CONTEXT HELPERS
  task automatic commit(output int refusals);
    commit_image = bank_image();
    commit_open = 1'b1;
    write_retry(12'h002, $urandom, refusals);
  endtask

  task automatic commit_and_wait();
    int refusals;
    int previous_count;
    previous_count = commits_seen;
    commit(refusals);
    wait_not_pending(200);
    if (commits_seen != previous_count + 1) begin
      fail("commit did not take effect");
    end
  endtask

  task automatic send_context(output ctx_t c);
    int refusals;
    c.ue = 8'($urandom);
    c.set = 1'($urandom);
    c.enable = 1'($urandom);
    c.rnti = 16'($urandom);
    c.nid = 9'($urandom);
    c.distributed = 1'($urandom);
    c.bitmap = 24'($urandom);
    write_retry(12'h004, {$urandom_range(0, 63), c.distributed, c.nid, c.rnti}, refusals);
    write_retry(12'h005, {$urandom_range(0, 255), c.bitmap}, refusals);
    write_retry(12'h006, {$urandom_range(0, 1 << 22), c.enable, c.set, c.ue}, refusals);
  endtask

  task automatic expect_context(input ctx_t c);
    if (ctx_got.size() != 1) begin
      fail($sformatf("%0d context writes reached the hash unit, expected 1", ctx_got.size()));
    end else if (ctx_got[0] != c) begin
      fail("context write reached the hash unit with other fields");
    end
    ctx_got.delete();
  endtask

  task automatic random_carrier_writes(input int count);
    int refusals;
    for (int i = 0; i < count; i++) begin
      write_retry(12'h010 + 12'(8 * $urandom_range(0, 3)) + 12'($urandom_range(0, 5)), $urandom, refusals);
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
    end
    #1;
    rst = 1'b0;
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #1;
    ring_rst = 1'b1;
    drive_idle();
    repeat (cycles) begin
      @(posedge ring_clk);
      if (ring_out_valid) begin
        fail("ring_out_valid during ring reset");
      end
    end
    #1;
    ring_rst = 1'b0;
    ring_registers_reset();
  endtask

  typedef struct {
    bit    valid;
    bit    write;
    bit [1:0]  hop;
    bit [11:0] addr;
    bit [31:0] data;
    bit    done;
    bit    busy;
  } frame_t;

  // PASS-THROUGH STREAM
  // Frames every cycle: those not for this node, or already done or busy, pass with hop less one.
  task automatic stream(input int count);
    frame_t sent [$];
    frame_t f;
    frame_t e;
    bit [11:0] quiet [4] = '{12'h000, 12'h003, 12'h007, 12'h7ff};
    for (int i = 0; i < count + 2; i++) begin
      @(posedge ring_clk);
      if (sent.size() > 2) begin
        e = sent.pop_front();
        if (e.valid && (e.hop == 2'd0) && !e.done && !e.busy) begin
          e.done = 1'b1;
          if (!e.write) begin
            e.data = (e.addr == 12'h000) ? 32'h45504443 : 32'd0;
          end
        end
        if (ring_out_valid != e.valid) begin
          fail("stream: valid differs");
        end else if (e.valid && ((ring_out_write != e.write) || (ring_out_hop != e.hop - 2'd1)
                                 || (ring_out_addr != e.addr) || (ring_out_data != e.data)
                                 || (ring_out_done != e.done) || (ring_out_busy != e.busy))) begin
          fail($sformatf("stream: frame addr %h hop %0d differs", e.addr, e.hop));
        end
      end
      #1;
      f.valid = (i < count) && ($urandom_range(0, 3) != 0);
      f.write = 1'($urandom);
      f.hop = 2'($urandom);
      f.addr = quiet[$urandom_range(0, 3)];
      f.data = $urandom;
      f.done = $urandom_range(0, 3) == 0;
      f.busy = !f.done && ($urandom_range(0, 3) == 0);
      ring_in_valid = f.valid;
      ring_in_write = f.write;
      ring_in_hop = f.hop;
      ring_in_addr = f.addr;
      ring_in_data = f.data;
      ring_in_done = f.done;
      ring_in_busy = f.busy;
      sent.push_back(f);
    end
    drive_idle();
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int fast;
    int refusals;
    bit done;
    bit [3:0] st;
    bit [31:0] value;
    ctx_t c;
    ctx_t c2;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("fast=%d", fast)) begin
      fast = 0;
    end
    void'($urandom(seed));
    if (fast != 0) begin
      clk_half = 1500;
      ring_half = 500;
    end
    $display("clk period %0d ps, ring_clk period %0d ps", 2 * clk_half, 2 * ring_half);
    drive_idle();
    ring_registers_reset();

    // Power-up: both resets together.
    repeat (8) begin
      @(posedge ring_clk);
      if (ring_out_valid) begin
        fail("ring_out_valid during ring reset");
      end
    end
    #1;
    ring_rst = 1'b0;
    @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (4) begin
      @(posedge ring_clk);
    end
    if (cfg_in_force !== 1'b0) begin
      fail("bank in force is not 0 after power-up");
    end

    // Registers.
    $display("phase: registers");
    check_read(12'h000);
    status(st);
    if (st != 4'b0000) begin
      fail($sformatf("STATUS %b after power-up", st));
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 8; r++) begin
        write_once(12'h010 + 12'(8 * c + r), 32'hffffffff, done);
        if (!done) begin
          fail("carrier write refused");
        end
        check_read(12'h010 + 12'(8 * c + r));
      end
    end
    random_carrier_writes(40);
    for (int a = 0; a < 64; a++) begin
      check_read(12'(a));
    end
    foreach (quiet_addr[i]) begin
      write_once(quiet_addr[i], $urandom, done);
      if (!done) begin
        fail("write to an unused address refused");
      end
      check_read(quiet_addr[i]);
    end
    stream(300);

    // First commit, then commits alternate banks.
    $display("phase: commits");
    bank_ref[0] = cfg_bank0;
    bank_ref[1] = cfg_bank1;
    in_force_ref = cfg_in_force;
    monitor_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      random_carrier_writes(10);
      commit_and_wait();
      status(st);
      if (st[3] != in_force_ref) begin
        fail("STATUS bank in force differs");
      end
    end

    // Busy rules while a commit waits for a busy bank.
    $display("phase: commit on a busy bank");
    random_carrier_writes(5);
    bank_busy[!cfg_in_force] = 1'b1;
    commit(refusals);
    for (int i = 0; i < 5; i++) begin
      status(st);
      if (st[0] != 1'b1) begin
        fail("commit_pending clear while the bank is busy");
      end
      write_once(12'h002, 0, done);
      if (done) begin
        fail("COMMIT taken while pending");
      end
      write_once(12'h006, 0, done);
      if (done) begin
        fail("CTX_GO taken while a commit is pending");
      end
      write_once(12'h010 + 12'($urandom_range(0, 5)), $urandom, done);
      if (done) begin
        fail("carrier register taken while a commit is pending");
      end
      write_once(12'h004, $urandom, done);
      if (!done) begin
        fail("CTX_A refused while a commit is pending");
      end
      write_once(12'h005, $urandom, done);
      if (!done) begin
        fail("CTX_B refused while a commit is pending");
      end
      check_read(12'h004);
    end
    bank_busy = '0;
    wait_not_pending(200);
    if (commit_open) begin
      fail("commit on a busy bank never done");
    end

    // Context writes, with CTX_A and CTX_B written again while one is pending.
    $display("phase: context writes");
    for (int i = 0; i < 8; i++) begin
      ready_percent = (i % 2 == 0) ? 100 : 10;
      hold_done = 1'b1;
      send_context(c);
      write_once(12'h004, $urandom, done);
      write_once(12'h005, $urandom, done);
      if (!done) begin
        fail("CTX_B refused while a context write is pending");
      end
      write_once(12'h010, $urandom, done);
      if (done) begin
        fail("carrier register taken while a context write is pending");
      end
      hold_done = 1'b0;
      done_countdown = 1;
      wait_not_pending(200);
      expect_context(c);
    end

    // Back-to-back requests: the second is retried until the first completes.
    $display("phase: back to back");
    random_carrier_writes(4);
    bank_busy[!cfg_in_force] = 1'b1;
    commit(refusals);
    fork
      begin
        repeat (30) begin
          @(posedge ring_clk);
        end
        bank_busy = '0;
      end
      begin
        write_retry(12'h004, {6'd0, 1'b1, 9'd77, 16'hbeef}, refusals);
        write_retry(12'h005, 32'h00f0f0, refusals);
        write_retry(12'h006, {22'd0, 1'b1, 1'b1, 8'd200}, refusals);
        if (refusals == 0) begin
          fail("CTX_GO was not refused behind a pending commit");
        end
      end
    join
    wait_not_pending(200);
    expect_context('{8'd200, 1'b1, 1'b1, 16'hbeef, 9'd77, 1'b1, 24'h00f0f0});
    if (commit_open) begin
      fail("commit ahead of the context write never done");
    end

    // Core reset: a commit waiting on a busy bank completes; COMMIT and CTX_GO are refused meanwhile.
    $display("phase: core reset");
    random_carrier_writes(4);
    bank_busy[!cfg_in_force] = 1'b1;
    commit(refusals);
    repeat (3) begin
      @(posedge ring_clk);
    end
    fork
      core_reset(2000);
      begin
        bit seen;
        seen = 1'b0;
        for (int i = 0; i < 200; i++) begin
          status(st);
          if (st[2]) begin
            seen = 1'b1;
            break;
          end
        end
        if (!seen) begin
          fail("core reset never seen in STATUS");
        end
        write_once(12'h002, 0, done);
        if (done) begin
          fail("COMMIT taken in core reset");
        end
        wait_not_pending(200);
        if (commit_open) begin
          fail("commit not completed by the core reset");
        end
        status(st);
        if (st[2]) begin
          write_once(12'h006, 0, done);
          if (done) begin
            fail("CTX_GO taken in core reset");
          end
          write_once(12'h011, 32'h1234, done);
          if (!done) begin
            fail("carrier register refused in core reset");
          end
        end
      end
    join
    bank_busy = '0;
    status(st);
    if (st[2]) begin
      repeat (10) begin
        @(posedge ring_clk);
      end
      status(st);
    end
    if (st != {in_force_ref, 3'b000}) begin
      fail($sformatf("STATUS %b after core reset", st));
    end

    // Core reset while the hash unit holds a context write: dropped, and the pending bit clears.
    $display("phase: core reset during a context write");
    hold_done = 1'b1;
    ready_percent = 100;
    send_context(c);
    repeat (5) begin
      @(posedge ring_clk);
    end
    core_reset(20);
    hold_done = 1'b0;
    wait_not_pending(200);
    if (ctxw_valid) begin
      fail("ctxw_valid after the core reset");
    end
    ctx_got.delete();
    send_context(c);
    wait_not_pending(200);
    expect_context(c);

    // Ring reset: registers to 0, banks and the bank in force kept, a context write taken by the core completes,
    // a commit still waiting for its bank is dropped.
    $display("phase: ring reset");
    hold_done = 1'b1;
    send_context(c);
    repeat (3) begin
      @(posedge ring_clk);
    end
    while (ctx_got.size() == 0) begin
      @(posedge clk);
    end
    ring_reset(3);
    check_read(12'h004);
    status(st);
    if (st[1] != 1'b1) begin
      fail("ctx_pending clear while the core still works on the write");
    end
    hold_done = 1'b0;
    done_countdown = 1;
    wait_not_pending(200);
    expect_context(c);
    for (int a = 0; a < 48; a++) begin
      check_read(12'(a));
    end
    random_carrier_writes(8);
    bank_busy[!cfg_in_force] = 1'b1;
    commit(refusals);
    repeat (4) begin
      @(posedge ring_clk);
    end
    ring_reset(4);
    commit_open = 1'b0;
    repeat (10) begin
      @(posedge ring_clk);
    end
    bank_busy = '0;
    wait_not_pending(200);
    repeat (100) begin
      @(posedge clk);
    end

    // First access right after each reset.
    $display("phase: access after reset");
    ring_reset(2);
    check_read(12'h000);
    write_once(12'h013, 32'h5, done);
    if (!done) begin
      fail("first write after the ring reset refused");
    end
    check_read(12'h013);
    core_reset(3);
    commit_and_wait();
    check_read(12'h013);

    // Random mix.
    $display("phase: random mix");
    for (int i = 0; i < 60; i++) begin
      case ($urandom_range(0, 4))
        0: random_carrier_writes(3);
        1: begin
          bank_busy = 2'($urandom);
          commit(refusals);
          repeat ($urandom_range(0, 20)) begin
            @(posedge ring_clk);
          end
          bank_busy = '0;
          wait_not_pending(200);
        end
        2: begin
          ready_percent = $urandom_range(5, 100);
          send_context(c);
          wait_not_pending(200);
          expect_context(c);
        end
        3: check_read(12'($urandom_range(0, 63)));
        default: stream(20);
      endcase
    end

    $display("commits %0d", commits_seen);
    if ((errors == 0) && (commits_seen >= 15)) begin
      $display("PASS ring_tb");
    end else begin
      $display("FAIL ring_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
