// Unit testbench of the search-space hash unit against the recursion of TS 36.213 section 9.1.4.
module hash_tb;

  localparam int LATENCY = 3;
  localparam int NO_TAG = 63;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        sf_open = 1'b0;
  logic [6:0]  sf_open_t = '0;
  logic        hash_ready;
  logic        lookup_valid = 1'b0;
  logic [7:0]  lookup_ue = '0;
  logic        lookup_set = 1'b0;
  logic [6:0]  lookup_t = '0;
  logic        ctx_usable;
  logic [16:0] ctx_y;
  logic [23:0] ctx_bitmap;
  logic        ctx_dist;
  logic [8:0]  ctx_nid;
  logic        ctxw_valid = 1'b0;
  logic        ctxw_ready;
  logic [7:0]  ctxw_ue = '0;
  logic        ctxw_set = 1'b0;
  logic        ctxw_enable = 1'b0;
  logic [15:0] ctxw_rnti = '0;
  logic [8:0]  ctxw_nid = '0;
  logic        ctxw_dist = 1'b0;
  logic [23:0] ctxw_bitmap = '0;
  logic        ctxw_done;

  epd_hash dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sf_open      (sf_open),
    .sf_open_t    (sf_open_t),
    .hash_ready   (hash_ready),
    .lookup_valid (lookup_valid),
    .lookup_ue    (lookup_ue),
    .lookup_set   (lookup_set),
    .lookup_t     (lookup_t),
    .ctx_usable   (ctx_usable),
    .ctx_y        (ctx_y),
    .ctx_bitmap   (ctx_bitmap),
    .ctx_dist     (ctx_dist),
    .ctx_nid      (ctx_nid),
    .ctxw_valid   (ctxw_valid),
    .ctxw_ready   (ctxw_ready),
    .ctxw_ue      (ctxw_ue),
    .ctxw_set     (ctxw_set),
    .ctxw_enable  (ctxw_enable),
    .ctxw_rnti    (ctxw_rnti),
    .ctxw_nid     (ctxw_nid),
    .ctxw_dist    (ctxw_dist),
    .ctxw_bitmap  (ctxw_bitmap),
    .ctxw_done    (ctxw_done)
  );

  always #5 clk = !clk;

  // REFERENCE
  typedef struct {
    bit        valid;
    bit [15:0] rnti;
    bit [8:0]  nid;
    bit        distributed;
    bit [23:0] bitmap;
  } context_t;

  context_t ctx_now [2][256];
  context_t ctx_new;
  bit       write_busy;
  bit       write_handed;
  int       write_set;
  int       write_ue;

  function automatic bit [16:0] y_ref(input bit set, input bit [15:0] rnti, input int k);
    longint y;
    longint a;
    a = set ? 39829 : 39827;
    y = rnti;
    for (int i = 0; i <= k; i++) begin
      y = (a * y) % 65537;
    end
    return 17'(y);
  endfunction

  function automatic bit usable_ref(input context_t c);
    int n;
    n = $countones(c.bitmap);
    return c.valid && ((n == 2) || (n == 4) || (n == 8));
  endfunction

  // LOOKUP CHECKS
  typedef struct {
    longint    due;
    bit        set;
    int        ue;
    int        t;
    bit        pending;
    context_t  old_ctx;
    context_t  new_ctx;
  } expect_t;

  expect_t expects [$];
  longint  cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      checked_usable = 0;
  int      accepted_old = 0;

  function automatic bit fits(input context_t c, input bit set, input int t);
    if (!usable_ref(c)) begin
      return 1'b0;
    end
    return (ctx_usable == 1'b1) && (ctx_y == y_ref(set, c.rnti, t % 10)) && (ctx_bitmap == c.bitmap)
        && (ctx_nid == c.nid) && (ctx_dist == c.distributed);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      expects.delete();
    end
    while ((expects.size() > 0) && (expects[0].due == cycle)) begin
      expect_t e;
      bit ok;
      e = expects.pop_front();
      checked++;
      if (!e.pending) begin
        if (usable_ref(e.old_ctx)) begin
          ok = fits(e.old_ctx, e.set, e.t);
          checked_usable++;
        end else begin
          ok = !ctx_usable;
        end
      end else begin
        ok = !ctx_usable || fits(e.old_ctx, e.set, e.t) || fits(e.new_ctx, e.set, e.t);
        if (ctx_usable && fits(e.old_ctx, e.set, e.t)) begin
          accepted_old++;
        end
      end
      if (!ok) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR cycle %0d: lookup set %0d ue %0d t %0d: usable %0d y %0d (expected %0d) bitmap %h nid %0d dist %0d",
                   cycle, e.set, e.ue, e.t, ctx_usable, ctx_y, y_ref(e.set, e.old_ctx.rnti, e.t % 10), ctx_bitmap,
                   ctx_nid, ctx_dist);
        end
      end
    end
  end

  // STIMULUS HELPERS
  int lookup_percent = 50;
  int open_t_list [2];
  bit open_seen [2];
  int t_next = 0;

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // One lookup per call, driven for one cycle.
  task automatic drive_lookup(input bit set, input int ue, input int t);
    expect_t e;
    lookup_valid = 1'b1;
    lookup_set = set;
    lookup_ue = 8'(ue);
    lookup_t = 7'(t);
    e.due = cycle + LATENCY;
    e.set = set;
    e.ue = ue;
    e.t = t;
    e.old_ctx = ctx_now[set][ue];
    e.pending = write_busy && (write_set == int'(set)) && (write_ue == ue);
    e.new_ctx = ctx_new;
    expects.push_back(e);
  endtask

  function automatic int pick_t();
    if (open_seen[0] && open_seen[1]) begin
      return open_t_list[$urandom_range(0, 1)];
    end else if (open_seen[0]) begin
      return open_t_list[0];
    end else if (open_seen[1]) begin
      return open_t_list[1];
    end
    return $urandom_range(0, 79);
  endfunction

  // Random lookups in the background, a share of them on the context being written.
  bit lookups_on = 1'b0;

  always @(posedge clk) begin
    #2;
    lookup_valid = 1'b0;
    if (lookups_on && !rst && hash_ready && ($urandom_range(0, 99) < lookup_percent)) begin
      bit set;
      int ue;
      if (write_busy && ($urandom_range(0, 3) == 0)) begin
        set = 1'(write_set);
        ue = write_ue;
      end else begin
        set = 1'($urandom_range(0, 1));
        ue = $urandom_range(0, 15) == 0 ? $urandom_range(0, 255) : $urandom_range(0, 15);
      end
      drive_lookup(set, ue, ($urandom_range(0, 9) == 0) ? $urandom_range(0, 79) : pick_t());
    end
  end

  // Subframe openings in order, with the frame wrap.
  task automatic open_next();
    sf_open = 1'b1;
    sf_open_t = 7'(t_next);
    open_t_list[t_next % 2] = t_next;
    open_seen[t_next % 2] = 1'b1;
    t_next = (t_next + 1) % 80;
    tick();
    sf_open = 1'b0;
  endtask

  // A context write as the ring unit makes it: hold valid until ready, then wait for done.
  task automatic write_context(input bit set, input int ue, input context_t c, input int open_delay);
    longint start;
    bit opened;
    opened = 1'b0;
    ctx_new = c;
    write_set = set;
    write_ue = ue;
    write_busy = 1'b1;
    ctxw_valid = 1'b1;
    ctxw_set = set;
    ctxw_ue = 8'(ue);
    ctxw_enable = c.valid;
    ctxw_rnti = c.rnti;
    ctxw_nid = c.nid;
    ctxw_dist = c.distributed;
    ctxw_bitmap = c.bitmap;
    start = cycle;
    forever begin
      if (!opened && (open_delay >= 0) && (cycle - start >= longint'(open_delay))) begin
        sf_open = 1'b1;
        sf_open_t = 7'(t_next);
        open_t_list[t_next % 2] = t_next;
        open_seen[t_next % 2] = 1'b1;
        t_next = (t_next + 1) % 80;
        opened = 1'b1;
      end
      @(posedge clk);
      if (ctxw_valid && ctxw_ready) begin
        #1;
        ctxw_valid = 1'b0;
        ctxw_set = 1'($urandom);
        ctxw_ue = 8'($urandom);
      end else begin
        #1;
      end
      sf_open = 1'b0;
      if (ctxw_done) begin
        break;
      end
      if (cycle - start > 20000) begin
        $display("ERROR: context write never done");
        errors++;
        break;
      end
    end
    ctx_now[set][ue] = c;
    write_busy = 1'b0;
    check_entry(set, ue, 1'b1);
    if (!opened && (open_delay >= 0)) begin
      open_next();
    end
  endtask

  function automatic context_t random_context();
    context_t c;
    int n;
    c.valid = $urandom_range(0, 9) != 0;
    c.rnti = 16'($urandom);
    if ($urandom_range(0, 19) == 0) begin
      c.rnti = 16'hffff;
    end
    c.nid = 9'($urandom_range(0, 503));
    c.distributed = 1'($urandom);
    n = $urandom_range(0, 9) == 0 ? $urandom_range(0, 24) : (2 << $urandom_range(0, 2));
    c.bitmap = '0;
    while ($countones(c.bitmap) < n) begin
      c.bitmap[$urandom_range(0, 23)] = 1'b1;
    end
    return c;
  endfunction

  // WHITE-BOX CHECKS OF THE STORED STATE
  // Every tagged half holds Y of its tagged subframe; right after a write, the halves of the subframes
  // opened so far are tagged.
  function automatic void check_entry(input bit set, input int ue, input bit after_write);
    bit [63:0] word;
    bit [33:0] state;
    word = set ? dut.g_set[1].u_context.u_macro.mem[ue] : dut.g_set[0].u_context.u_macro.mem[ue];
    state = set ? dut.g_set[1].u_state.u_macro.mem[ue] : dut.g_set[0].u_state.u_macro.mem[ue];
    if (!word[50]) begin
      return;
    end
    for (int h = 0; h < 2; h++) begin
      int tag;
      bit [16:0] y;
      tag = h ? int'(word[62:57]) : int'(word[56:51]);
      y = h ? state[33:17] : state[16:0];
      if (tag != NO_TAG) begin
        if (y != y_ref(set, word[15:0], (2 * tag + h) % 10)) begin
          errors++;
          $display("ERROR: set %0d ue %0d half %0d tag %0d holds %0d", set, ue, h, tag, y);
        end
      end
      if (after_write && open_seen[h] && (tag != open_t_list[h] / 2)) begin
        errors++;
        $display("ERROR: set %0d ue %0d half %0d tag %0d after the write, open subframe %0d", set, ue, h, tag,
                 open_t_list[h]);
      end
    end
  endfunction

  function automatic int scan_all(input bit require_open);
    int stale;
    stale = 0;
    for (int p = 0; p < 2; p++) begin
      for (int u = 0; u < 256; u++) begin
        bit [63:0] word;
        word = p ? dut.g_set[1].u_context.u_macro.mem[u] : dut.g_set[0].u_context.u_macro.mem[u];
        check_entry(1'(p), u, 1'b0);
        if (require_open && word[50]) begin
          for (int h = 0; h < 2; h++) begin
            int tag;
            tag = h ? int'(word[62:57]) : int'(word[56:51]);
            if (open_seen[h] && (tag != open_t_list[h] / 2)) begin
              stale++;
            end
          end
        end
      end
    end
    return stale;
  endfunction

  task automatic wait_quiet(input int cycles);
    repeat (cycles) begin
      tick();
    end
  endtask

  task automatic core_reset(input int cycles);
    longint start;
    rst = 1'b1;
    repeat (cycles) begin
      tick();
    end
    rst = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int u = 0; u < 256; u++) begin
        ctx_now[p][u].valid = 1'b0;
      end
    end
    open_seen[0] = 1'b0;
    open_seen[1] = 1'b0;
    expects.delete();
    start = cycle;
    while (!hash_ready) begin
      tick();
    end
    if ((cycle - start < 256) || (cycle - start > 300)) begin
      errors++;
      $display("ERROR: hash_ready after %0d cycles", cycle - start);
    end else begin
      $display("clear took %0d cycles", cycle - start);
    end
  endtask

  // SEQUENCE
  initial begin
    int stale;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int p = 0; p < 2; p++) begin
      for (int u = 0; u < 256; u++) begin
        ctx_now[p][u].valid = 1'b0;
      end
    end
    write_busy = 1'b0;

    repeat (4) begin
      tick();
    end
    core_reset(3);
    lookups_on = 1'b1;

    // Contexts written before any subframe opens, then every context of both sets looked up once.
    for (int i = 0; i < 40; i++) begin
      write_context(1'($urandom), $urandom_range(0, 15), random_context(), -1);
    end
    write_context(1'b0, 3, '{1'b1, 16'd0, 9'd1, 1'b0, 24'h3}, -1);
    write_context(1'b1, 4, '{1'b1, 16'hffff, 9'd503, 1'b1, 24'hff0000}, -1);

    // Subframes 0 to 5 of frame 0; both halves are in use once two are open.
    $display("phase: openings");
    for (int i = 0; i < 6; i++) begin
      open_next();
      wait_quiet($urandom_range(5, 600));
      write_context(1'($urandom), $urandom_range(0, 15), random_context(), -1);
    end

    // A context write against an opening at every offset of the write's window.
    $display("phase: write while opening");
    for (int d = 0; d < 24; d++) begin
      write_context(1'($urandom), $urandom_range(0, 15), random_context(), d);
      wait_quiet($urandom_range(0, 40));
    end

    // Long run over two frame wraps with sweeps cut short by quick openings.
    $display("phase: frame wrap");
    lookup_percent = 70;
    for (int i = 0; i < 260; i++) begin
      if ($urandom_range(0, 2) == 0) begin
        write_context(1'($urandom), $urandom_range(0, 15), random_context(), $urandom_range(0, 3) == 0 ?
                      $urandom_range(0, 12) : -1);
      end else begin
        open_next();
      end
      wait_quiet($urandom_range(0, 5) == 0 ? $urandom_range(2000, 4000) : $urandom_range(0, 60));
    end

    // Without lookups the sweep must reach every valid context.
    $display("phase: sweep coverage");
    lookups_on = 1'b0;
    wait_quiet(8000);
    stale = scan_all(1'b1);
    if (stale != 0) begin
      errors++;
      $display("ERROR: %0d halves not brought up by the sweep", stale);
    end

    // Lookups every cycle hold the engine off, and results stay right.
    $display("phase: full lookup load");
    lookups_on = 1'b1;
    lookup_percent = 100;
    open_next();
    wait_quiet(3000);
    lookup_percent = 60;
    wait_quiet(200);

    // Core reset in the middle of a context write and a sweep.
    $display("phase: core reset");
    fork
      begin
        write_context(1'b0, 7, '{1'b1, 16'd1234, 9'd11, 1'b0, 24'h0f}, -1);
      end
      begin
        wait_quiet(2);
        rst = 1'b1;
      end
    join_any
    disable fork;
    ctxw_valid = 1'b0;
    write_busy = 1'b0;
    core_reset(5);
    wait_quiet(100);
    open_next();
    for (int i = 0; i < 30; i++) begin
      write_context(1'($urandom), $urandom_range(0, 15), random_context(), $urandom_range(0, 1) ? -1 :
                    $urandom_range(0, 10));
      if ($urandom_range(0, 3) == 0) begin
        open_next();
      end
    end
    wait_quiet(3000);
    lookups_on = 1'b0;
    wait_quiet(10);
    void'(scan_all(1'b0));

    $display("lookups checked %0d, usable %0d, old context seen during a write %0d", checked, checked_usable,
             accepted_old);
    if ((errors == 0) && (checked_usable > 1000)) begin
      $display("PASS hash_tb");
    end else begin
      $display("FAIL hash_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
