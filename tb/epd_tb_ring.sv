module epd_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic [1:0]  ring_in_hop,
  output logic [11:0] ring_in_addr,
  output logic [31:0] ring_in_data,
  output logic        ring_in_done,
  output logic        ring_in_busy,
  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic [1:0]  ring_out_hop,
  input  logic [11:0] ring_out_addr,
  input  logic [31:0] ring_out_data,
  input  logic        ring_out_done,
  input  logic        ring_out_busy
);
  import epd_model_pkg::*;
  import epd_tb_pkg::*;

  typedef struct {
    frame_t frame;
    int     cycle;
  } sent_t;

  // CYCLE AND RESET STATE
  int edge_count = 0;
  bit sync1 = 1'b1;
  bit sync2 = 1'b1;
  bit in_reset = 1'b0;
  bit was_in_reset = 1'b0;
  bit checks_on = 1'b0;
  int reset_count = 0;
  int reset_cycle = 0;
  bit reset_reported = 1'b0;
  int release_edge = -1;

  // POLICIES SET BY TESTS
  int gap_max = 0;
  bit junk_in_reset = 1'b0;
  bit bank_sync_allowed = 1'b1;

  // MASTER
  ring_op send_q [$];
  ring_op outstanding [$];
  ring_op blocking = null;
  int     next_id = 0;
  int     gap = 0;
  int     idle = 0;

  // OTHER NODES AND THE DUT PATH
  frame_t    node1_in = '0;              // input registers
  frame_t    node2_in = '0;
  frame_t    node3_in = '0;
  frame_t    node1 = '0;                 // output registers
  frame_t    node2 = '0;
  frame_t    node3 = '0;
  bit [31:0] node_regs [int];
  sent_t     dut_in_q [$];

  // STATISTICS
  int n_frames = 0;
  int n_busy = 0;
  int n_dut_writes = 0;
  int n_dut_reads = 0;
  int n_forwarded = 0;
  int n_dropped_in_reset = 0;
  int latency_min = 1000;
  int latency_max = 0;
  bit [31:0] status_last = '0;

  initial
    drive('0);

  // POWER-UP STATE AGAIN
  // Between two parts of a joined run every variable of this module takes its initial value again, and the
  // ring input is driven as at time 0, so that the next part starts as a run of its own.
  function automatic void restart();
    edge_count = 0;
    sync1 = 1'b1;
    sync2 = 1'b1;
    in_reset = 1'b0;
    was_in_reset = 1'b0;
    checks_on = 1'b0;
    reset_count = 0;
    reset_cycle = 0;
    reset_reported = 1'b0;
    release_edge = -1;
    gap_max = 0;
    junk_in_reset = 1'b0;
    bank_sync_allowed = 1'b1;
    send_q.delete();
    outstanding.delete();
    blocking = null;
    next_id = 0;
    gap = 0;
    idle = 0;
    node1_in = '0;
    node2_in = '0;
    node3_in = '0;
    node1 = '0;
    node2 = '0;
    node3 = '0;
    node_regs.delete();
    dut_in_q.delete();
    n_frames = 0;
    n_busy = 0;
    n_dut_writes = 0;
    n_dut_reads = 0;
    n_forwarded = 0;
    n_dropped_in_reset = 0;
    latency_min = 1000;
    latency_max = 0;
    status_last = '0;
    drive('0);
  endfunction

  // RING CYCLE
  always @(negedge ring_clk) begin
    frame_t from_dut;
    frame_t arriving;

    edge_count++;
    in_reset = !sync2;
    sync2 = sync1;
    sync1 = ring_rst_n;

    if (in_reset && !was_in_reset)
      reset_enter();
    if (!in_reset && was_in_reset)
      release_edge = edge_count;
    if (in_reset)
      checks_on = 1'b1;
    was_in_reset = in_reset;

    from_dut = {ring_out_valid, ring_out_write, ring_out_hop, ring_out_addr, ring_out_data, ring_out_done,
                ring_out_busy};
    if (checks_on)
      check_dut_out(from_dut);

    arriving = node3;
    if (in_reset) begin
      node3 = '0;
      node2 = '0;
      node1 = '0;
      node3_in = '0;
      node2_in = '0;
      node1_in = '0;
    end else begin
      node3 = node_step(3, node3_in);
      node3_in = node2;
      node2 = node_step(2, node2_in);
      node2_in = node1;
      node1 = node_step(1, node1_in);
      node1_in = from_dut.valid && checks_on ? from_dut : '0;
      master_receive(arriving);
    end

    master_send();
  end

  // RESET
  function automatic void reset_enter();
    reset_count++;
    reset_cycle = edge_count;
    reset_reported = 1'b0;
    model.reset_ring();
    dut_in_q.delete();
    foreach (outstanding[i]) begin
      outstanding[i].aborted = 1'b1;
      outstanding[i].complete = 1'b1;
    end
    outstanding.delete();
    if (blocking != null) begin
      if (!blocking.complete) begin
        blocking.aborted = 1'b1;
        blocking.complete = 1'b1;
      end
    end
    blocking = null;
    node_regs.delete();
  endfunction

  // OTHER NODES
  function automatic frame_t node_step(int node, frame_t f);
    frame_t out;
    out = f;
    if (!f.valid)
      return '0;
    if (f.hop == 2'd0 && !f.done && !f.busy) begin
      if (f.write)
        node_regs[4096 * node + int'(f.addr)] = f.data;
      else
        out.data = node_regs.exists(4096 * node + int'(f.addr)) ? node_regs[4096 * node + int'(f.addr)] : '0;
      out.done = 1'b1;
    end
    out.hop = f.hop - 2'd1;
    return out;
  endfunction

  // DUT NODE CHECKS
  function automatic void check_dut_out(frame_t out);
    sent_t  e;
    frame_t in;
    int     latency;

    if (in_reset) begin
      if (out.valid && !reset_reported) begin
        fail("ring_reset_quiet", $sformatf("ring_out_valid high %0d ring cycles into the ring reset",
                                           edge_count - reset_cycle));
        reset_reported = 1'b1;
      end
      return;
    end

    if (!out.valid) begin
      if (dut_in_q.size() != 0 && edge_count - dut_in_q[0].cycle > 6) begin
        fail("ring_frame_lost", $sformatf("frame addr 0x%03h hop %0d entered %0d ring cycles ago and never came out",
                                          dut_in_q[0].frame.addr, dut_in_q[0].frame.hop,
                                          edge_count - dut_in_q[0].cycle));
        void'(dut_in_q.pop_front());
      end
      return;
    end

    if (dut_in_q.size() == 0) begin
      fail("ring_frame_extra", $sformatf("frame addr 0x%03h hop %0d left the block without entering it",
                                         out.addr, out.hop));
      return;
    end

    e = dut_in_q.pop_front();
    in = e.frame;
    latency = edge_count - e.cycle;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;

    if (out.hop != in.hop - 2'd1 || out.write != in.write || out.addr != in.addr)
      fail("ring_forward", $sformatf("in write %0d hop %0d addr 0x%03h, out write %0d hop %0d addr 0x%03h",
                                     in.write, in.hop, in.addr, out.write, out.hop, out.addr));

    if (in.hop != 2'd0 || in.done || in.busy) begin
      n_forwarded++;
      if (out.done != in.done || out.busy != in.busy || out.data != in.data)
        fail("ring_forward", $sformatf("frame for another node changed: done %0d->%0d busy %0d->%0d data %h->%h",
                                       in.done, out.done, in.busy, out.busy, in.data, out.data));
      return;
    end

    if (in.write) begin
      n_dut_writes++;
      if (out.done == out.busy) begin
        fail("ring_write_status", $sformatf("write to 0x%03h came back with done %0d busy %0d",
                                            in.addr, out.done, out.busy));
        return;
      end
      if (out.busy) begin
        n_busy++;
        if (!busy_allowed(in.addr))
          fail("ring_busy", $sformatf("write to 0x%03h refused with busy, which the register never does now",
                                      in.addr));
        return;
      end
      write_taken(in.addr, in.data);
    end else begin
      n_dut_reads++;
      if (!out.done || out.busy) begin
        fail("ring_read_status", $sformatf("read of 0x%03h came back with done %0d busy %0d",
                                           in.addr, out.done, out.busy));
        return;
      end
      check_read(in.addr, out.data);
    end
  endfunction

  function automatic bit busy_allowed(bit [11:0] addr);
    if (addr == ADDR_COMMIT || addr == ADDR_CTX_GO)
      return pending_window || core_reset_window || model.commit_pending();
    if (model.is_carrier_reg(addr))
      return pending_window || model.commit_pending();
    return 1'b0;
  endfunction

  function automatic void write_taken(bit [11:0] addr, bit [31:0] data);
    if ((addr == ADDR_COMMIT || addr == ADDR_CTX_GO) && core_firmly_in_reset)
      fail("ring_busy_core_reset", $sformatf("write to 0x%03h taken while the core is in reset", addr));
    if ((addr == ADDR_COMMIT || addr == ADDR_CTX_GO || model.is_carrier_reg(addr)) && model.commit_pending())
      fail("ring_busy_commit", $sformatf("write to 0x%03h taken while a commit is pending", addr));

    model.ring_write(addr, data);
    if (addr == ADDR_COMMIT) begin
      pending_window = 1'b1;
      commit_executed++;
    end
    if (addr == ADDR_CTX_GO) begin
      pending_window = 1'b1;
      ctx_go_executed++;
    end
  endfunction

  function automatic void check_read(bit [11:0] addr, bit [31:0] data);
    bit [31:0] expected;

    expected = model.ring_read(addr);
    if (addr != ADDR_STATUS) begin
      if (data != expected)
        fail("ring_read", $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", addr, data, expected));
      return;
    end

    // STATUS: pending bits and the reset bit move with the crossing, so they are judged only when settled
    status_last = data;
    if (data[31:4] != '0)
      fail("ring_status", $sformatf("STATUS 0x%08h has bits set above bit 3", data));
    if (core_firmly_in_reset && !data[2])
      fail("ring_status", "STATUS bit 2 clear while the core is held in reset");
    if (core_firmly_running && data[2])
      fail("ring_status", "STATUS bit 2 set while the core runs");
    if (bank_sync_allowed) begin
      if (data[1:0] == 2'b00 && !model.commit_pending() && !core_firmly_in_reset) begin
        if (!model.sync_bank_in_force(data[3]))
          fail("ring_status_bank", $sformatf("STATUS bank in force %0d after the core reset, expected %0d with no commit that the reset could drop",
                                             data[3], expected[3]));
        bank_sync_allowed = 1'b0;
      end
    end else if (data[1:0] == 2'b00 && !model.commit_pending()) begin
      if (data[3] != expected[3])
        fail("ring_status", $sformatf("STATUS bank in force %0d, expected %0d", data[3], expected[3]));
      else
        model.commit_settled();
    end
  endfunction

  // MASTER
  function automatic void master_receive(frame_t f);
    ring_op op;
    if (!f.valid)
      return;
    if (outstanding.size() == 0) begin
      fail("ring_master", $sformatf("frame addr 0x%03h returned that was never sent", f.addr));
      return;
    end
    op = outstanding.pop_front();
    if (f.hop != op.frame.hop || f.addr != op.frame.addr || f.write != op.frame.write) begin
      fail("ring_master", $sformatf("returned frame hop %0d addr 0x%03h does not match sent hop %0d addr 0x%03h",
                                    f.hop, f.addr, op.frame.hop, op.frame.addr));
    end
    if (op.frame.done || op.frame.busy) begin
      op.complete = 1'b1;
      op.rdata = f.data;
    end else if (f.busy) begin
      op.retries++;
      if (op.retries > 20000) begin
        fail("ring_retry", $sformatf("write to 0x%03h refused %0d times", op.frame.addr, op.retries));
        op.aborted = 1'b1;
        op.complete = 1'b1;
      end else begin
        send_q.push_front(op);
      end
    end else if (f.done) begin
      op.complete = 1'b1;
      op.rdata = f.data;
    end else begin
      fail("ring_master", $sformatf("frame hop %0d addr 0x%03h came back executed by no node",
                                    op.frame.hop, op.frame.addr));
      op.aborted = 1'b1;
      op.complete = 1'b1;
    end
    if (blocking == op)
      blocking = null;
  endfunction

  function automatic void master_send();
    frame_t f;
    ring_op op;

    f = {1'b0, 1'($urandom), 2'($urandom), 12'($urandom), 32'($urandom), 1'($urandom), 1'($urandom)};
    op = null;

    if (in_reset) begin
      if (junk_in_reset && $urandom_range(0, 1) == 1) begin
        f.valid = 1'b1;
        f.write = 1'b1;
        f.hop = 2'd0;
        f.addr = carrier_addr($urandom_range(0, 3), 0);
        f.done = 1'b0;
        f.busy = 1'b0;
        n_dropped_in_reset++;
      end
      drive(f);
      return;
    end

    if (idle < gap) begin
      idle++;
    end else if (blocking == null && send_q.size() != 0) begin
      if (!send_q[0].wait_before || outstanding.size() == 0) begin
        op = send_q.pop_front();
        f = op.frame;
        outstanding.push_back(op);
        if (op.wait_after)
          blocking = op;
        dut_in_q.push_back('{frame: f, cycle: edge_count});
        n_frames++;
        idle = 0;
        gap = (gap_max > 0) ? $urandom_range(0, gap_max) : 0;
      end
    end
    drive(f);
  endfunction

  function automatic void drive(frame_t f);
    ring_in_valid = f.valid;
    ring_in_write = f.write;
    ring_in_hop = f.hop;
    ring_in_addr = f.addr;
    ring_in_data = f.data;
    ring_in_done = f.done;
    ring_in_busy = f.busy;
  endfunction

  // TEST INTERFACE
  function automatic ring_op post(bit write, bit [11:0] addr, bit [31:0] data = '0, int hop = 0, bit wait_after = 1'b0,
                                  bit wait_before = 1'b0);
    ring_op op;
    op = new();
    op.id = next_id++;
    op.frame = {1'b1, write, 2'(hop), addr, write ? data : 32'($urandom), 1'b0, 1'b0};
    op.wait_after = wait_after;
    op.wait_before = wait_before;
    op.complete = 1'b0;
    op.aborted = 1'b0;
    op.retries = 0;
    send_q.push_back(op);
    return op;
  endfunction

  function automatic ring_op post_frame(frame_t f);
    ring_op op;
    op = new();
    op.id = next_id++;
    op.frame = f;
    op.complete = 1'b0;
    op.aborted = 1'b0;
    op.retries = 0;
    send_q.push_back(op);
    return op;
  endfunction

  task automatic wait_op(ring_op op);
    while (!op.complete)
      @(negedge ring_clk);
  endtask

  task automatic write(bit [11:0] addr, bit [31:0] data, int hop = 0);
    ring_op op;
    op = post(1'b1, addr, data, hop, 1'b1);
    wait_op(op);
  endtask

  task automatic read(bit [11:0] addr, output bit [31:0] data, input int hop = 0);
    ring_op op;
    op = post(1'b0, addr, 32'd0, hop, 1'b1);
    wait_op(op);
    data = op.rdata;
  endtask

  task automatic wait_idle();
    while (send_q.size() != 0 || outstanding.size() != 0)
      @(negedge ring_clk);
  endtask

  task automatic write_context(int set, int ue, context_t c);
    ring_op go;
    void'(post(1'b1, ADDR_CTX_A, ctx_a_word(c)));
    void'(post(1'b1, ADDR_CTX_B, {8'd0, c.bitmap}));
    go = post(1'b1, ADDR_CTX_GO, ctx_go_word(set, ue, c.valid), 0, 1'b1);
    wait_op(go);
  endtask

  // Polls STATUS until no commit or context write is pending, in the block and in the model.
  task automatic quiet(int polls = 3000);
    bit [31:0] s;
    for (int i = 0; i < polls; i++) begin
      read(ADDR_STATUS, s);
      if (s[1:0] == 2'b00 && !model.commit_pending()) begin
        pending_window = 1'b0;
        return;
      end
      repeat (2)
        @(negedge ring_clk);
    end
    fail("ring_quiet", $sformatf("STATUS stays 0x%08h, model commit pending %0d", s, model.commit_pending()));
  endtask

endmodule
