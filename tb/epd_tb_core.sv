module epd_tb_core (
  input  logic          clk,
  input  logic          rst_n,

  output logic          dci_valid,
  input  logic          dci_ready,
  output logic          dci_close,
  output logic [1:0]    dci_carrier,
  output logic [2:0]    dci_frame,
  output logic [3:0]    dci_subframe,
  output logic [7:0]    dci_ue,
  output logic          dci_set,
  output logic [2:0]    dci_level,
  output logic [7:0]    dci_beam,

  input  logic          gnt_valid,
  output logic          gnt_ready,
  input  logic [1:0]    gnt_kind,
  input  logic [2:0]    gnt_reason,
  input  logic [1:0]    gnt_carrier,
  input  logic [2:0]    gnt_frame,
  input  logic [3:0]    gnt_subframe,
  input  logic [7:0]    gnt_ue,
  input  logic          gnt_set,
  input  logic [2:0]    gnt_level,
  input  logic [1:0]    gnt_slot,
  input  logic [4:0]    gnt_index,
  input  logic [4:0]    gnt_ecce,
  input  logic [10:0]   gnt_bits,

  output logic          cb_valid,
  input  logic          cb_ready,
  output logic [1:0]    cb_carrier,
  output logic [1:0]    cb_slot,
  output logic [4:0]    cb_index,
  output logic          cb_last,
  output logic [63:0]   cb_data,

  output logic          bw_valid,
  input  logic          bw_ready,
  output logic [7:0]    bw_beam,
  output logic [2:0]    bw_word,
  output logic          bw_last,
  output logic [63:0]   bw_data,

  input  logic          re_valid,
  output logic          re_ready,
  input  logic [1:0]    re_mask,
  input  logic [16:0]   re_addr0,
  input  logic [16:0]   re_addr1,
  input  logic [1023:0] re_data
);
  import epd_model_pkg::*;
  import epd_tb_pkg::*;

  typedef struct {
    gnt_t wanted;
    int   accept_edge;
    bit   seen;
    bit   contended;                     // something was ahead of it or gnt_ready fell
    bit   streamed;                      // gnt_ready stayed high and no MAPPED came between
    int   beam;
  } pending_t;

  // CYCLE AND RESET STATE
  int edge_count = 0;
  bit sync1 = 1'b1;
  bit sync2 = 1'b1;
  bit in_reset = 1'b0;
  bit was_in_reset = 1'b0;
  bit checks_on = 1'b0;
  int reset_count = 0;
  int reset_edge = 0;
  int ready_cycles = 0;
  int valid_cycles = 0;
  string ready_first = "";
  string valid_first = "";
  int release_edge = -1;
  bit seen_dci_ready = 1'b0;
  bit seen_cb_ready = 1'b0;
  bit seen_bw_ready = 1'b0;
  int ready_rise_max = 0;
  int ready_rises = 0;

  // POLICIES SET BY TESTS
  int gnt_stall_pct = 0;
  int re_stall_pct = 0;
  int dci_gap_max = 0;
  int cb_gap_max = 0;
  int bw_gap_max = 0;
  int enc_order = 0;                     // 0 grant order, 1 reverse, 2 random
  bit enc_early = 1'b0;                  // offer bits of a subframe that must wait for MAPPED
  bit bw_hold_last = 1'b0;
  bit gnt_hold = 1'b0;                   // gnt_ready held low
  bit re_hold = 1'b0;                    // re_ready held low

  // DCI DRIVER
  dci_item_t dci_q [$];
  dci_item_t dci_cur;
  bit dci_taken = 1'b0;
  int dci_idle = 0;
  int dci_extra = 0;

  // RESPONSES
  pending_t exp_q [$];
  int latency_max = 0;
  int latency_count = 0;
  int stream_latency_max = 0;
  gnt_t grant_log [$];
  int   grant_beam [$];

  // SUBFRAMES
  sub_rec closed_q [$];
  sub_rec done_log [$];
  bit     close_held = 1'b0;             // a close waits for the MAPPED response of closed_q[0]
  int     held_t = -1;
  int     held_edge = 0;
  bit     held_early_seen = 1'b0;
  int     n_held = 0;

  // ENCODER
  enc_grant enc_list [$];
  enc_grant enc_cur = null;
  enc_grant bogus_q [$];
  bit enc_hold_t [int];
  bit cb_taken = 1'b0;
  int cb_idle = 0;
  int cb_gap = 0;
  int early_wait_cycles = 0;
  int cb_hold_t = -1;                    // subframe whose MAPPED response a taken beat waits for

  // BEAM WEIGHTS
  bw_item_t bw_q [$];
  bit bw_taken = 1'b0;
  int bw_idle = 0;
  int bw_gap = 0;
  bit bw_commit_open = 1'b0;
  int bw_last_edge = 0;

  // STATISTICS
  int n_requests = 0;
  int n_closes = 0;
  int n_grants = 0;
  int n_blocks [8];
  int n_mapped = 0;
  int n_res = 0;
  int n_beats = 0;
  int n_bogus = 0;
  int n_bw = 0;
  int n_bw_commits = 0;
  int n_alt = 0;
  int n_gnt_moves = 0;

  initial begin
    foreach (n_blocks[i])
      n_blocks[i] = 0;
    dci_valid = 1'b0;
    cb_valid = 1'b0;
    bw_valid = 1'b0;
    gnt_ready = 1'b1;
    re_ready = 1'b1;
    {dci_close, dci_carrier, dci_frame, dci_subframe, dci_ue, dci_set, dci_level, dci_beam} = '0;
    {cb_carrier, cb_slot, cb_index, cb_last, cb_data} = '0;
    {bw_beam, bw_word, bw_last, bw_data} = '0;
  end

  // POWER-UP STATE AGAIN
  // Between two parts of a joined run every variable of this module takes its initial value again, and the
  // links are driven as at time 0, so that the next part starts as a run of its own.
  function automatic void restart();
    edge_count = 0;
    sync1 = 1'b1;
    sync2 = 1'b1;
    in_reset = 1'b0;
    was_in_reset = 1'b0;
    checks_on = 1'b0;
    reset_count = 0;
    reset_edge = 0;
    ready_cycles = 0;
    valid_cycles = 0;
    ready_first = "";
    valid_first = "";
    release_edge = -1;
    seen_dci_ready = 1'b0;
    seen_cb_ready = 1'b0;
    seen_bw_ready = 1'b0;
    ready_rise_max = 0;
    ready_rises = 0;
    gnt_stall_pct = 0;
    re_stall_pct = 0;
    dci_gap_max = 0;
    cb_gap_max = 0;
    bw_gap_max = 0;
    enc_order = 0;
    enc_early = 1'b0;
    bw_hold_last = 1'b0;
    gnt_hold = 1'b0;
    re_hold = 1'b0;
    dci_q.delete();
    dci_cur = '{default: 0};
    dci_taken = 1'b0;
    dci_idle = 0;
    dci_extra = 0;
    exp_q.delete();
    latency_max = 0;
    latency_count = 0;
    stream_latency_max = 0;
    grant_log.delete();
    grant_beam.delete();
    closed_q.delete();
    done_log.delete();
    close_held = 1'b0;
    held_t = -1;
    held_edge = 0;
    held_early_seen = 1'b0;
    n_held = 0;
    enc_list.delete();
    enc_cur = null;
    bogus_q.delete();
    enc_hold_t.delete();
    cb_taken = 1'b0;
    cb_idle = 0;
    cb_gap = 0;
    early_wait_cycles = 0;
    cb_hold_t = -1;
    bw_q.delete();
    bw_taken = 1'b0;
    bw_idle = 0;
    bw_gap = 0;
    bw_commit_open = 1'b0;
    bw_last_edge = 0;
    n_requests = 0;
    n_closes = 0;
    n_grants = 0;
    foreach (n_blocks[i])
      n_blocks[i] = 0;
    n_mapped = 0;
    n_res = 0;
    n_beats = 0;
    n_bogus = 0;
    n_bw = 0;
    n_bw_commits = 0;
    n_alt = 0;
    n_gnt_moves = 0;
    dci_valid = 1'b0;
    cb_valid = 1'b0;
    bw_valid = 1'b0;
    gnt_ready = 1'b1;
    re_ready = 1'b1;
    {dci_close, dci_carrier, dci_frame, dci_subframe, dci_ue, dci_set, dci_level, dci_beam} = '0;
    {cb_carrier, cb_slot, cb_index, cb_last, cb_data} = '0;
    {bw_beam, bw_word, bw_last, bw_data} = '0;
  endfunction

  // CORE CYCLE
  // Every decision is taken at the falling edge for the next rising edge, where the outputs are stable.
  always @(negedge clk) begin
    edge_count++;
    in_reset = !sync2;
    sync2 = sync1;
    sync1 = rst_n;

    if (in_reset && !was_in_reset)
      reset_enter();
    if (!in_reset && was_in_reset)
      reset_leave();
    if (in_reset)
      checks_on = 1'b1;
    was_in_reset = in_reset;

    gnt_ready = ($urandom_range(0, 99) >= gnt_stall_pct) && !gnt_hold;
    re_ready = ($urandom_range(0, 99) >= re_stall_pct) && !re_hold;

    if (checks_on) begin
      idle_fields();
      if (in_reset) begin
        reset_checks();
      end else begin
        watch_readies();
        monitor_gnt();
        monitor_re();
      end
    end

    drive_dci();
    drive_cb();
    drive_bw();
  end

  // RESET
  function automatic void reset_enter();
    reset_count++;
    reset_edge = edge_count;
    ready_cycles = 0;
    valid_cycles = 0;
    model.reset_core();
    exp_q.delete();
    closed_q.delete();
    close_held = 1'b0;
    enc_list.delete();
    bogus_q.delete();
    if (!cb_valid)
      enc_cur = null;
    else if (enc_cur != null)
      enc_cur.bogus = 1'b1;
    bw_q.delete();
    bw_commit_open = 1'b0;
    cb_hold_t = -1;
  endfunction

  function automatic void reset_leave();
    reset_report();
    release_edge = edge_count;
    seen_dci_ready = 1'b0;
    seen_cb_ready = 1'b0;
    seen_bw_ready = 1'b0;
  endfunction

  // The first in-reset edge is the third rising edge after rst_n falls: outputs seen there come from the second.
  function automatic void reset_checks();
    if (dci_ready || cb_ready || bw_ready) begin
      if (ready_cycles == 0)
        ready_first = $sformatf("from cycle %0d (dci %0d cb %0d bw %0d)", edge_count - reset_edge, dci_ready, cb_ready,
                                bw_ready);
      ready_cycles++;
    end
    if (gnt_valid || re_valid) begin
      if (valid_cycles == 0)
        valid_first = $sformatf("from cycle %0d (gnt %0d re %0d)", edge_count - reset_edge, gnt_valid, re_valid);
      valid_cycles++;
    end
  endfunction

  function automatic void reset_report();
    if (ready_cycles != 0)
      fail("reset_ready", $sformatf("a ready was high in %0d of %0d cycles of the core reset, %s", ready_cycles,
                                    edge_count - reset_edge, ready_first));
    if (valid_cycles != 0)
      fail("reset_valid", $sformatf("a valid was high in %0d of %0d cycles of the core reset, %s", valid_cycles,
                                    edge_count - reset_edge, valid_first));
  endfunction

  function automatic void watch_readies();
    if (release_edge < 0)
      return;
    seen_dci_ready |= dci_ready;
    seen_cb_ready |= cb_ready;
    seen_bw_ready |= bw_ready;
    if (seen_dci_ready && seen_cb_ready && seen_bw_ready) begin
      if (edge_count - release_edge > ready_rise_max)
        ready_rise_max = edge_count - release_edge;
      ready_rises++;
      release_edge = -1;
    end else if (edge_count - release_edge > 600) begin
      fail("reset_ready_rise", $sformatf("600 cycles after the core reset: dci_ready %0d cb_ready %0d bw_ready %0d seen",
                                         seen_dci_ready, seen_cb_ready, seen_bw_ready));
      release_edge = -1;
    end
  endfunction

  // FIELDS DEFINED WITHOUT VALID
  function automatic void idle_fields();
    string where;
    where = in_reset ? $sformatf(" at edge %0d of the core reset", edge_count - reset_edge + 1) : "";
    if (!gnt_valid && gnt_kind != 2'd0)
      fail("gnt_kind_idle", $sformatf("gnt_kind %0d while gnt_valid is low%s", gnt_kind, where));
    if (!re_valid && re_mask != 2'd0)
      fail("re_mask_idle", $sformatf("re_mask %0d while re_valid is low%s", re_mask, where));
  endfunction

  // GRANT MONITOR
  function automatic gnt_t gnt_seen();
    gnt_t g;
    g.kind = gnt_kind;
    g.reason = gnt_reason;
    g.carrier = gnt_carrier;
    g.frame = gnt_frame;
    g.subframe = gnt_subframe;
    g.ue = gnt_ue;
    g.set = gnt_set;
    g.level = gnt_level;
    g.slot = gnt_slot;
    g.index = gnt_index;
    g.ecce = gnt_ecce;
    g.bits = gnt_bits;
    return g;
  endfunction

  function automatic string gnt_text(gnt_t g);
    return $sformatf("kind %0d reason %0d carrier %0d frame %0d subframe %0d ue %0d set %0d level %0d slot %0d index %0d ecce %0d bits %0d",
                     g.kind, g.reason, g.carrier, g.frame, g.subframe, g.ue, g.set, g.level, g.slot, g.index,
                     g.ecce, g.bits);
  endfunction

  function automatic void monitor_gnt();
    gnt_t g;

    if (!gnt_ready)
      foreach (exp_q[i])
        if (!exp_q[i].seen) begin
          exp_q[i].contended = 1'b1;
          exp_q[i].streamed = 1'b0;
        end
    if (!gnt_valid)
      return;

    g = gnt_seen();
    if (g.kind == KIND_MAPPED) begin
      foreach (exp_q[i])
        if (!exp_q[i].seen) begin
          exp_q[i].contended = 1'b1;
          exp_q[i].streamed = 1'b0;
        end
      if (closed_q.size() == 0) begin
        if (gnt_ready)
          fail("gnt_mapped", $sformatf("MAPPED for frame %0d subframe %0d with no subframe closed", g.frame, g.subframe));
        return;
      end
      if (close_held && int'(g.frame) == frame_of(held_t) && int'(g.subframe) == sub_of(held_t) &&
          closed_q[0].t != held_t) begin
        if (gnt_ready)
          fail("close_hold_mapped", $sformatf("MAPPED for the held close of subframe %0d before the MAPPED response of subframe %0d",
                                              held_t, closed_q[0].t));
        return;
      end
      closed_q[0].presented = 1'b1;
      if (gnt_ready) begin
        mapped_taken(g);
        release_held();
      end
      return;
    end

    if (exp_q.size() == 0) begin
      if (gnt_ready)
        fail("gnt_unexpected", {"response with nothing outstanding: ", gnt_text(g)});
      return;
    end

    if (!exp_q[0].seen) begin
      int latency;
      exp_q[0].seen = 1'b1;
      latency = edge_count - 1 - exp_q[0].accept_edge;
      if (exp_q[0].wanted.kind == KIND_GRANT) begin
        if (!exp_q[0].contended) begin
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
        end
        if (exp_q[0].streamed && latency > stream_latency_max)
          stream_latency_max = latency;
      end
    end

    if (gnt_ready) begin
      pending_t p;
      p = exp_q.pop_front();
      n_gnt_moves++;
      if (g != p.wanted) begin
        fail("gnt_compare", {"got ", gnt_text(g), " expected ", gnt_text(p.wanted)});
        return;
      end
      if (g.kind == KIND_GRANT) begin
        grant_taken(g);
        grant_beam.push_back(p.beam);
      end
    end
  endfunction

  function automatic void grant_taken(gnt_t g);
    enc_grant e;
    n_grants++;
    grant_log.push_back(g);
    e = new();
    e.carrier = g.carrier;
    e.slot = g.slot;
    e.index = g.index;
    e.t = 10 * int'(g.frame) + int'(g.subframe);
    e.bits = int'(g.bits);
    e.beats = (e.bits + 63) / 64;
    e.next = 0;
    e.hold = enc_hold_t.exists(e.t);
    e.bogus = 1'b0;
    if (e.beats > 0)
      enc_list.push_back(e);
  endfunction

  function automatic void mapped_taken(gnt_t g);
    sub_rec rec;
    gnt_t   expected;

    rec = closed_q.pop_front();
    if (cb_hold_t == rec.t)
      cb_hold_t = -1;
    expected = model.mapped_response(3'(frame_of(rec.t)), 4'(sub_of(rec.t)));
    if (g != expected)
      fail("gnt_mapped", {"got ", gnt_text(g), " expected ", gnt_text(expected)});
    n_gnt_moves++;
    n_mapped++;

    if (rec.retired)
      return;
    if (bits_left(rec.t)) begin
      int missing;
      missing = 0;
      foreach (enc_list[i])
        if (enc_list[i].t == rec.t)
          missing++;
      fail("map_before_bits", $sformatf("subframe %0d reported mapped while the bits of %0d grants were still to come",
                                        rec.t, missing + (current_is(rec.t) ? 1 : 0)));
      model.mapped(3'(frame_of(rec.t)), 4'(sub_of(rec.t)));
      rec.retired = 1'b1;
      return;
    end
    retire(rec);
  endfunction

  // Compares the REs gathered for a subframe with the model once the block is done with it.
  function automatic void retire(sub_rec rec);
    re_t res [$];
    re_t alt [$];
    int  missing;
    int  wrong;
    int  found;
    bit  prb_seen [4][110];
    bit  known [int];
    string first_missing;
    string first_wrong;

    model.mapped(3'(frame_of(rec.t)), 4'(sub_of(rec.t)));
    model.expected_res(3'(frame_of(rec.t)), 4'(sub_of(rec.t)), res, alt);
    rec.retired = 1'b1;
    done_log.push_back(rec);

    foreach (prb_seen[c, k])
      prb_seen[c][k] = 1'b0;
    missing = 0;
    wrong = 0;
    found = 0;
    first_missing = "";
    first_wrong = "";
    foreach (res[i]) begin
      int a;
      a = int'(res[i].addr);
      known[a] = 1'b1;
      prb_seen[res[i].addr[16:15]][int'(res[i].addr[10:0]) / 12 % 110] = 1'b1;
      if (!rec.re.exists(a)) begin
        missing++;
        if (missing == 1)
          first_missing = re_text(res[i].addr);
      end else begin
        found++;
        if (rec.re[a] != res[i].data) begin
          if (rec.re[a] == alt[i].data) begin
            rec.alt_used++;
            n_alt++;
          end else begin
            wrong++;
            if (wrong == 1)
              first_wrong = data_text(res[i].addr, rec.re[a], res[i].data, alt[i].data);
          end
        end
      end
    end
    foreach (rec.prbs[c]) begin
      rec.prbs[c] = 0;
      for (int k = 0; k < 110; k++)
        if (prb_seen[c][k])
          rec.prbs[c]++;
    end

    if (missing != 0)
      fail("re_missing", $sformatf("subframe %0d: %0d of %0d REs never sent, first %s", rec.t, missing, res.size(),
                                   first_missing));
    if (rec.got != found) begin
      foreach (rec.re[a])
        if (!known.exists(a)) begin
          fail("re_extra", $sformatf("subframe %0d: %0d REs sent that belong to no grant, first %s", rec.t,
                                     rec.got - found, re_text(17'(a))));
          break;
        end
    end
    if (wrong != 0)
      fail("re_data", $sformatf("subframe %0d: %0d REs with wrong data, first %s", rec.t, wrong, first_wrong));
  endfunction

  function automatic string re_text(bit [16:0] addr);
    return $sformatf("carrier %0d symbol %0d subcarrier %0d (PRB %0d)", addr[16:15], addr[14:11], addr[10:0],
                     addr[10:0] / 12);
  endfunction

  function automatic string data_text(bit [16:0] addr, bit [511:0] got, bit [511:0] want, bit [511:0] other);
    for (int a = 0; a < 16; a++)
      if (got[32 * a +: 32] != want[32 * a +: 32])
        return $sformatf("%s antenna %0d: got I %0d Q %0d, expected I %0d Q %0d (or I %0d Q %0d)", re_text(addr), a,
                         $signed(got[32 * a +: 16]), $signed(got[32 * a + 16 +: 16]),
                         $signed(want[32 * a +: 16]), $signed(want[32 * a + 16 +: 16]),
                         $signed(other[32 * a +: 16]), $signed(other[32 * a + 16 +: 16]));
    return re_text(addr);
  endfunction

  // RE MONITOR
  function automatic void monitor_re();
    sub_rec rec;
    if (!re_valid || !re_ready)
      return;
    rec = (closed_q.size() != 0) ? closed_q[closed_q.size() - 1] : null;
    foreach (closed_q[i])
      if (!closed_q[i].retired) begin
        rec = closed_q[i];
        break;
      end
    for (int lane = 0; lane < 2; lane++) begin
      bit [16:0]  addr;
      bit [511:0] data;
      if (!re_mask[lane])
        continue;
      addr = (lane == 0) ? re_addr0 : re_addr1;
      data = re_data[512 * lane +: 512];
      n_res++;
      if (rec == null) begin
        fail("re_unexpected", {"RE with no subframe being mapped: ", re_text(addr)});
        continue;
      end
      if (rec.retired) begin
        fail("re_unexpected", {"RE after its subframe was complete: ", re_text(addr)});
        continue;
      end
      // The previous subframe has sent all of its REs, so this one can only belong to the held close.
      if (close_held && rec.got >= rec.expected) begin
        if (!held_early_seen)
          fail("close_hold_early", $sformatf("RE %s sent while the close of subframe %0d is held, after all %0d REs of subframe %0d and before its MAPPED response",
                                             re_text(addr), held_t, rec.expected, rec.t));
        held_early_seen = 1'b1;
        continue;
      end
      if (rec.re.exists(int'(addr))) begin
        fail("re_duplicate", $sformatf("subframe %0d: RE sent twice, %s", rec.t, re_text(addr)));
        continue;
      end
      rec.re[int'(addr)] = data;
      rec.got++;
      rec.last_edge = edge_count;
    end
  endfunction

  // DCI DRIVER
  function automatic bit [3:0] sub_field(dci_item_t item);
    return (item.subframe_raw >= 0) ? 4'(item.subframe_raw) : 4'(sub_of(item.t));
  endfunction

  function automatic void drive_dci_junk();
    dci_close = 1'($urandom);
    dci_carrier = 2'($urandom);
    dci_frame = 3'($urandom);
    dci_subframe = 4'($urandom);
    dci_ue = 8'($urandom);
    dci_set = 1'($urandom);
    dci_level = 3'($urandom);
    dci_beam = 8'($urandom);
  endfunction

  function automatic void drive_dci();
    if (dci_taken) begin
      dci_valid = 1'b0;
      dci_taken = 1'b0;
    end
    if (!dci_valid) begin
      if (dci_q.size() != 0) begin
        if (dci_idle < dci_q[0].gap + dci_extra) begin
          dci_idle++;
        end else begin
          dci_cur = dci_q.pop_front();
          dci_valid = 1'b1;
          dci_close = dci_cur.close;
          dci_carrier = 2'(dci_cur.carrier);
          dci_frame = 3'(frame_of(dci_cur.t));
          dci_subframe = sub_field(dci_cur);
          dci_ue = 8'(dci_cur.ue);
          dci_set = 1'(dci_cur.set);
          dci_level = 3'(dci_cur.level);
          dci_beam = 8'(dci_cur.beam);
          if (dci_cur.close) begin
            dci_carrier = 2'($urandom);
            dci_ue = 8'($urandom);
            dci_set = 1'($urandom);
            dci_level = 3'($urandom);
            dci_beam = 8'($urandom);
          end
          dci_idle = 0;
          dci_extra = (dci_gap_max > 0) ? $urandom_range(0, dci_gap_max) : 0;
        end
      end
      if (!dci_valid)
        drive_dci_junk();
    end
    if (dci_valid && dci_ready && checks_on && !in_reset) begin
      if (close_held)
        hold_broken();
      dci_accept(dci_cur);
      dci_taken = 1'b1;
    end
  endfunction

  function automatic void dci_accept(dci_item_t item);
    pending_t p;
    p.accept_edge = edge_count;
    p.seen = 1'b0;
    p.contended = (exp_q.size() != 0);
    p.streamed = 1'b1;
    p.beam = item.beam;

    if (item.close) begin
      gnt_t immediate;
      bit   blocked;
      bit   allowed;
      int   oldest;
      n_closes++;
      oldest = model.oldest_open();
      allowed = item.subframe_raw < 0 && ((oldest >= 0) ? (model.sf_t[oldest] == item.t) : model.may_open(item.t));
      // An allowed close behind a subframe not yet reported mapped is held and reaches the model later.
      if (allowed && closed_q.size() != 0) begin
        close_held = 1'b1;
        held_t = item.t;
        held_edge = edge_count;
        held_early_seen = 1'b0;
        n_held++;
        return;
      end
      blocked = model.close(3'(frame_of(item.t)), sub_field(item), immediate);
      if (blocked) begin
        p.wanted = immediate;
        exp_q.push_back(p);
        n_blocks[immediate.reason]++;
      end else begin
        close_taken(item.t);
      end
    end else begin
      n_requests++;
      p.wanted = model.request(2'(item.carrier), 3'(frame_of(item.t)), sub_field(item), 8'(item.ue), 1'(item.set),
                               3'(item.level), 8'(item.beam));
      exp_q.push_back(p);
      if (p.wanted.kind == KIND_BLOCK)
        n_blocks[p.wanted.reason]++;
    end
  endfunction

  function automatic void close_taken(int t);
    sub_rec rec;
    rec = new();
    rec.t = t;
    rec.accept_edge = edge_count;
    rec.expected = int'(model.expected_re_count(3'(frame_of(t)), 4'(sub_of(t))));
    rec.got = 0;
    rec.last_edge = edge_count;
    rec.retired = 1'b0;
    rec.presented = 1'b0;
    rec.dropped = 1'b0;
    rec.alt_used = 0;
    closed_q.push_back(rec);
  endfunction

  // A held close takes effect at the edge that transfers the previous MAPPED response.
  function automatic void release_held();
    gnt_t immediate;
    if (!close_held)
      return;
    foreach (closed_q[i])
      if (!closed_q[i].retired)
        return;
    close_held = 1'b0;
    if (model.close(3'(frame_of(held_t)), 4'(sub_of(held_t)), immediate)) begin
      fail("close_hold", $sformatf("held close of subframe %0d is refused by the model when it takes effect", held_t));
      return;
    end
    close_taken(held_t);
  endfunction

  // A DCI taken while a close is held. The subframe being mapped is left out of the comparison, because its bits
  // may not all be known, and the held close is applied so that the model keeps the block's order.
  function automatic void hold_broken();
    if (closed_q.size() == 0) begin
      fail("close_hold", $sformatf("DCI taken while the close of subframe %0d is held", held_t));
      release_held();
      return;
    end
    fail("close_hold", $sformatf("DCI taken while the close of subframe %0d is held (accepted %0d cycles before, subframe %0d has sent %0d of %0d REs and is not reported mapped)",
                                 held_t, edge_count - held_edge, closed_q[0].t, closed_q[0].got,
                                 closed_q[0].expected));
    foreach (closed_q[i])
      if (!closed_q[i].retired) begin
        model.mapped(3'(frame_of(closed_q[i].t)), 4'(sub_of(closed_q[i].t)));
        closed_q[i].retired = 1'b1;
        closed_q[i].dropped = 1'b1;
      end
    release_held();
  endfunction

  // ENCODER
  function automatic void drive_cb_junk();
    cb_carrier = 2'($urandom);
    cb_slot = 2'($urandom);
    cb_index = 5'($urandom);
    cb_last = 1'($urandom);
    cb_data = {$urandom, $urandom};
  endfunction

  function automatic bit bits_left(int t);
    foreach (enc_list[i])
      if (enc_list[i].t == t)
        return 1'b1;
    return current_is(t);
  endfunction

  // The null test is nested because the simulator may evaluate both sides of a logical and.
  function automatic bit current_is(int t);
    if (enc_cur == null)
      return 1'b0;
    return enc_cur.t == t && !enc_cur.bogus;
  endfunction

  function automatic bit current_waits();
    if (enc_cur == null)
      return 1'b0;
    if (enc_cur.bogus)
      return 1'b0;
    foreach (closed_q[i])
      if (closed_q[i].t != enc_cur.t && closed_q[i].t % 2 == enc_cur.t % 2)
        return 1'b1;
    return 1'b0;
  endfunction

  // Bits for a subframe wait while another subframe of its parity is closed and not yet reported mapped.
  function automatic bit may_send(enc_grant e);
    if (e.hold)
      return 1'b0;
    foreach (closed_q[i])
      if (!closed_q[i].retired && closed_q[i].t != e.t && closed_q[i].t % 2 == e.t % 2) begin
        if (!enc_early || bits_left(closed_q[i].t))
          return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic void pick_grant();
    int choices [$];
    int pick;
    foreach (enc_list[i])
      if (may_send(enc_list[i]))
        choices.push_back(i);
    if (choices.size() == 0) begin
      if (bogus_q.size() != 0)
        enc_cur = bogus_q.pop_front();
      return;
    end
    case (enc_order)
      1: pick = choices[choices.size() - 1];
      2: pick = choices[$urandom_range(0, choices.size() - 1)];
      default: pick = choices[0];
    endcase
    if (bogus_q.size() != 0 && $urandom_range(0, 3) == 0) begin
      enc_cur = bogus_q.pop_front();
      return;
    end
    enc_cur = enc_list[pick];
    enc_list.delete(pick);
  endfunction

  function automatic void drive_cb();
    if (cb_taken) begin
      cb_valid = 1'b0;
      cb_taken = 1'b0;
    end
    if (!cb_valid) begin
      if (cb_idle < cb_gap) begin
        cb_idle++;
      end else begin
        if (enc_cur == null)
          pick_grant();
        if (enc_cur != null) begin
          cb_valid = 1'b1;
          cb_carrier = enc_cur.carrier;
          cb_slot = enc_cur.slot;
          cb_index = enc_cur.index;
          cb_last = (enc_cur.next == enc_cur.beats - 1);
          cb_data = {$urandom, $urandom};
          cb_idle = 0;
          cb_gap = (cb_gap_max > 0) ? $urandom_range(0, cb_gap_max) : 0;
        end
      end
      if (!cb_valid)
        drive_cb_junk();
    end
    if (cb_valid && !cb_ready && current_waits())
      early_wait_cycles++;
    if (cb_valid && cb_ready && checks_on && !in_reset) begin
      cb_accept();
      cb_taken = 1'b1;
    end
  endfunction

  function automatic void cb_accept();
    model.cb_beat(cb_carrier, cb_slot, cb_index, cb_last, cb_data);
    if (enc_cur == null)
      return;
    if (enc_cur.bogus) begin
      n_bogus++;
      enc_cur = null;
      return;
    end
    n_beats++;
    if (cb_hold_t >= 0)
      fail("cb_mapped_rule", $sformatf("beat of subframe %0d taken while a beat waits for the MAPPED response of subframe %0d",
                                       enc_cur.t, cb_hold_t));
    foreach (closed_q[i])
      if (closed_q[i].t != enc_cur.t && closed_q[i].t % 2 == enc_cur.t % 2)
        cb_hold_t = closed_q[i].t;
    enc_cur.next++;
    if (enc_cur.next >= enc_cur.beats)
      enc_cur = null;
  endfunction

  // BEAM WEIGHTS
  function automatic void drive_bw_junk();
    bw_beam = 8'($urandom);
    bw_word = 3'($urandom);
    bw_last = 1'($urandom);
    bw_data = {$urandom, $urandom};
  endfunction

  function automatic void drive_bw();
    if (bw_taken) begin
      bw_valid = 1'b0;
      bw_taken = 1'b0;
    end
    if (bw_commit_open && bw_ready && edge_count > bw_last_edge + 1) begin
      bw_commit_open = 1'b0;
      model.bw_settled();
    end
    if (!bw_valid) begin
      if (bw_idle < bw_gap) begin
        bw_idle++;
      end else if (bw_q.size() != 0 && !(bw_q[0].last && bw_hold_last)) begin
        bw_item_t item;
        item = bw_q.pop_front();
        bw_valid = 1'b1;
        bw_beam = item.beam;
        bw_word = item.word;
        bw_last = item.last;
        bw_data = item.data;
        bw_idle = 0;
        bw_gap = (bw_gap_max > 0) ? $urandom_range(0, bw_gap_max) : 0;
      end
      if (!bw_valid)
        drive_bw_junk();
    end
    if (bw_valid && bw_ready && checks_on && !in_reset) begin
      model.bw_write(bw_beam, bw_word, bw_last, bw_data);
      n_bw++;
      if (bw_last) begin
        n_bw_commits++;
        bw_commit_open = 1'b1;
        bw_last_edge = edge_count;
      end
      bw_taken = 1'b1;
    end
  endfunction

  // TEST INTERFACE
  function automatic void request(int carrier, int t, int ue, int set, int level, int beam, int gap = 0);
    dci_item_t item;
    item.close = 1'b0;
    item.carrier = carrier;
    item.t = t;
    item.ue = ue;
    item.set = set;
    item.level = level;
    item.beam = beam;
    item.gap = gap;
    item.subframe_raw = -1;
    dci_q.push_back(item);
  endfunction

  function automatic void close(int t, int gap = 0);
    dci_item_t item;
    item.close = 1'b1;
    item.carrier = 0;
    item.t = t;
    item.ue = 0;
    item.set = 0;
    item.level = 0;
    item.beam = 0;
    item.gap = gap;
    item.subframe_raw = -1;
    dci_q.push_back(item);
  endfunction

  // A DCI naming subframe number 10 to 15, which is never open.
  function automatic void stray(bit close_it, int carrier, int frame, int subframe, int ue, int set, int level);
    dci_item_t item;
    item.close = close_it;
    item.carrier = carrier;
    item.t = 10 * frame;
    item.ue = ue;
    item.set = set;
    item.level = level;
    item.beam = 0;
    item.gap = 0;
    item.subframe_raw = subframe;
    dci_q.push_back(item);
  endfunction

  // Eight word transfers in a random order, the last one committing the beam.
  function automatic void write_beam(int beam, bit [511:0] weights, bit shuffle = 1'b1);
    int order [8];
    foreach (order[i])
      order[i] = i;
    if (shuffle)
      order.shuffle();
    foreach (order[i]) begin
      bw_item_t item;
      item.beam = 8'(beam);
      item.word = 3'(order[i]);
      item.last = (i == 7);
      item.data = weights[64 * order[i] +: 64];
      bw_q.push_back(item);
    end
  endfunction

  function automatic void hold(int t);
    enc_hold_t[t] = 1'b1;
  endfunction

  function automatic void release_subframe(int t, bit keep_last = 1'b0);
    int last_index [4];
    if (enc_hold_t.exists(t))
      enc_hold_t.delete(t);
    foreach (last_index[c])
      last_index[c] = -1;
    foreach (enc_list[i])
      if (enc_list[i].t == t && int'(enc_list[i].index) > last_index[enc_list[i].carrier])
        last_index[enc_list[i].carrier] = int'(enc_list[i].index);
    foreach (enc_list[i])
      if (enc_list[i].t == t)
        enc_list[i].hold = keep_last && int'(enc_list[i].index) == last_index[enc_list[i].carrier];
  endfunction

  function automatic void release_carrier(int t, int carrier);
    foreach (enc_list[i])
      if (enc_list[i].t == t && int'(enc_list[i].carrier) == carrier)
        enc_list[i].hold = 1'b0;
  endfunction

  function automatic void bogus(int carrier, int slot, int index);
    enc_grant e;
    e = new();
    e.carrier = 2'(carrier);
    e.slot = 2'(slot);
    e.index = 5'(index);
    e.t = -1;
    e.bits = 64;
    e.beats = 1;
    e.next = 0;
    e.hold = 1'b0;
    e.bogus = 1'b1;
    bogus_q.push_back(e);
  endfunction

  function automatic bit dci_idle_now();
    return dci_q.size() == 0 && !dci_valid && exp_q.size() == 0 && !close_held;
  endfunction

  task automatic wait_responses();
    while (!dci_idle_now())
      @(negedge clk);
  endtask

  function automatic int unheld_left(int t);
    int n;
    n = 0;
    foreach (enc_list[i])
      if (enc_list[i].t == t && !enc_list[i].hold)
        n++;
    if (current_is(t))
      n++;
    return n;
  endfunction

  task automatic wait_bits(int t);
    while (bits_left(t))
      @(negedge clk);
  endtask

  task automatic wait_mapped();
    while (!dci_idle_now() || closed_q.size() != 0)
      @(negedge clk);
  endtask

  task automatic wait_beams();
    while (bw_q.size() != 0 || bw_valid || bw_commit_open)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n)
      @(negedge clk);
  endtask

  // True once the oldest closed subframe has sent at least the given share of its REs, and at least one.
  function automatic bit mapping_reached(int numerator, int denominator);
    if (closed_q.size() == 0)
      return 1'b0;
    return closed_q[0].got > 0 && closed_q[0].got * denominator >= closed_q[0].expected * numerator;
  endfunction

  function automatic sub_rec log_of(int t);
    for (int i = done_log.size() - 1; i >= 0; i--)
      if (done_log[i].t == t)
        return done_log[i];
    return null;
  endfunction

  function automatic int map_cycles(int t);
    sub_rec rec;
    rec = log_of(t);
    if (rec == null)
      return -1;
    return rec.last_edge - rec.accept_edge;
  endfunction

endmodule
