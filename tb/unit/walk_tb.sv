// Unit testbench of the mapper walk against a brute-force list of every grant's REs.
module walk_tb;

  import epd_pkg::*;

  parameter int NUM_BEAM_SLOTS = 4;
  parameter int SEED = 1;

  // DUT PORTS
  logic         clk;
  logic         rst;
  logic         map_start;
  logic [1:0]   map_slot;
  logic [20:0]  slot_t;
  logic [2:0]   slot_bank;
  logic [71:0]  slot_grants;
  logic [511:0] cfg_bank0;
  logic [511:0] cfg_bank1;
  logic [127:0] complete;
  logic         walk_rec_req;
  logic [1:0]   walk_rec_carrier;
  logic [6:0]   walk_rec_addr;
  logic         walk_rec_gnt;
  logic [63:0]  walk_rec_data;
  logic         walk_cb_req;
  logic [1:0]   walk_cb_carrier;
  logic [7:0]   walk_cb_addr;
  logic [63:0]  walk_cb_data;
  logic         pc_valid;
  logic         pc_ready;
  logic [1:0]   pc_kind;
  logic [7:0]   pc_beam;
  logic [1:0]   pc_mask;
  logic [16:0]  pc_addr0;
  logic [16:0]  pc_addr1;
  logic [1:0]   pc_bits0;
  logic [1:0]   pc_bits1;
  logic [2:0]   pc_slot0;
  logic [2:0]   pc_slot1;
  logic         pc_done;
  logic         map_done;

  epd_mapper_walk #(
    .NUM_BEAM_SLOTS (NUM_BEAM_SLOTS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .map_start        (map_start),
    .map_slot         (map_slot),
    .slot_t           (slot_t),
    .slot_bank        (slot_bank),
    .slot_grants      (slot_grants),
    .cfg_bank0        (cfg_bank0),
    .cfg_bank1        (cfg_bank1),
    .complete         (complete),
    .walk_rec_req     (walk_rec_req),
    .walk_rec_carrier (walk_rec_carrier),
    .walk_rec_addr    (walk_rec_addr),
    .walk_rec_gnt     (walk_rec_gnt),
    .walk_rec_data    (walk_rec_data),
    .walk_cb_req      (walk_cb_req),
    .walk_cb_carrier  (walk_cb_carrier),
    .walk_cb_addr     (walk_cb_addr),
    .walk_cb_data     (walk_cb_data),
    .pc_valid         (pc_valid),
    .pc_ready         (pc_ready),
    .pc_kind          (pc_kind),
    .pc_beam          (pc_beam),
    .pc_mask          (pc_mask),
    .pc_addr0         (pc_addr0),
    .pc_addr1         (pc_addr1),
    .pc_bits0         (pc_bits0),
    .pc_bits1         (pc_bits1),
    .pc_slot0         (pc_slot0),
    .pc_slot1         (pc_slot1),
    .pc_done          (pc_done),
    .map_done         (map_done)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // RANDOM NUMBERS
  longint unsigned state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function automatic int pick(input int range);
    return int'(next_random() % $unsigned(range));
  endfunction

  function automatic logic [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  // SCENARIO
  logic [127:0] cfg [4];
  logic [6:0]   t;
  logic [1:0]   slot;
  logic         bank;
  int           grant_count [4];
  logic [63:0]  rec_mem [4][128];
  logic [63:0]  cb_mem [4][256];
  int           gnt_percent;
  int           ready_percent;
  int           late_carrier;
  int           late_grant;
  int           late_cycle;

  // grant description
  logic [23:0]  g_bitmap [4][32];
  logic         g_dist [4][32];
  logic [2:0]   g_level [4][32];
  logic [4:0]   g_ecce [4][32];
  logic [7:0]   g_beam [4][32];
  int           g_start [4][32];
  int           g_bits [4][32];
  logic [2303:0] g_data [4][32];
  int           owner [4][24][16];

  // expectations, by RE address
  logic [1:0]   expect_bits [int];
  logic [7:0]   expect_beam [int];
  int           expect_pair [int];
  int           expect_grant [int];
  bit           seen [int];
  int           expected_total;
  int           received_total;
  int           errors;
  int           run_errors;
  int           checks_failed;
  int           checks_passed;

  // precoder slot model
  logic [7:0]   slot_beam [8];
  int           slot_load [8];
  int           load_count;
  int           pair_version [int];
  int           loads_seen;
  int           last_re_cycle;
  int           pair_last [96];
  int           cycle;
  int           start_cycle;
  bit           end_seen;
  int           done_delay;
  int           late_violations;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int popcount24(input logic [23:0] bits);
    int n;
    n = 0;
    for (int b = 0; b < 24; b++) begin
      n += int'(bits[b]);
    end
    return n;
  endfunction

  // EREGs of a grant per region pair, from the ECCE rule of TS 36.211 section 6.8A.1
  function automatic void grant_eregs(input logic [23:0] bitmap, input logic distributed, input int level,
                                      input int ecce, output bit own [24][16]);
    int pairs [8];
    int n_pairs;
    int step;
    int index;
    int ereg;
    n_pairs = 0;
    for (int r = 0; r < 24; r++) begin
      for (int e = 0; e < 16; e++) begin
        own[r][e] = 1'b0;
      end
      if (bitmap[r]) begin
        pairs[n_pairs] = r;
        n_pairs++;
      end
    end
    step = (n_pairs / 4 > 1) ? n_pairs / 4 : 1;
    for (int n = ecce; n < ecce + level; n++) begin
      for (int j = 0; j < 4; j++) begin
        if (!distributed) begin
          index = n / 4;
          ereg = (n % 4) + 4 * j;
        end else begin
          index = (n + j * step) % n_pairs;
          ereg = n / n_pairs + 4 * j;
        end
        own[pairs[index]][ereg] = 1'b1;
      end
    end
  endfunction

  function automatic int position_of(input int k, input int l);
    int p;
    p = 0;
    for (int ll = 0; ll < l; ll++) begin
      for (int kk = 0; kk < 12; kk++) begin
        if (!is_dmrs(4'(kk), 4'(ll))) begin
          p++;
        end
      end
    end
    for (int kk = 0; kk < k; kk++) begin
      if (!is_dmrs(4'(kk), 4'(l))) begin
        p++;
      end
    end
    return p;
  endfunction

  int position_table [12][14];

  initial begin
    for (int l = 0; l < 14; l++) begin
      for (int k = 0; k < 12; k++) begin
        position_table[k][l] = position_of(k, l);
      end
    end
  end

  // Skip pattern per carrier, recomputed when the carrier's configuration changes.
  logic [127:0] skip_cfg [4];
  logic [6:0]   skip_t [4];
  bit           skip_valid [4];
  bit           skip_flag [4][12][14];

  function automatic bit skipped(input int c, input int k, input int l);
    if (!skip_valid[c] || (skip_cfg[c] != cfg[c]) || (skip_t[c] != t)) begin
      for (int kk = 0; kk < 12; kk++) begin
        for (int ll = 0; ll < 14; ll++) begin
          skip_flag[c][kk][ll] = re_skipped(cfg[c], t, 4'(kk), 4'(ll));
        end
      end
      skip_cfg[c] = cfg[c];
      skip_t[c] = t;
      skip_valid[c] = 1'b1;
    end
    return skip_flag[c][k][l];
  endfunction

  // Count of a grant's REs, as the allocator gives E / 2.
  function automatic int grant_res(input int c, input bit own [24][16]);
    int n;
    int p;
    n = 0;
    for (int l = 0; l < 14; l++) begin
      for (int r = 0; r < 24; r++) begin
        for (int k = 0; k < 12; k++) begin
          if (!is_dmrs(4'(k), 4'(l))) begin
            p = position_table[k][l];
            if (own[r][p % 16] && !skipped(c, k, l)) begin
              n++;
            end
          end
        end
      end
    end
    return n;
  endfunction

  // CONFIGURATION
  function automatic logic [127:0] make_cfg(input int cell_id, input int crs_ports, input int start_symbol,
                                            input int base_prb, input int nzp_enable, input int nzp_ports,
                                            input int nzp_config, input int nzp_isub, input int zp_bitmap,
                                            input int zp_isub, input logic [31:0] dbeam);
    logic [127:0] value;
    value = {next_random(), next_random(), next_random(), next_random()};
    value[CFG_CELL_ID +: 9] = 9'(cell_id);
    value[CFG_CRS_PORTS +: 2] = 2'(crs_ports);
    value[CFG_START +: 3] = 3'(start_symbol);
    value[CFG_BASE_PRB +: 7] = 7'(base_prb);
    value[CFG_NZP_ENABLE] = 1'(nzp_enable);
    value[CFG_NZP_PORTS +: 2] = 2'(nzp_ports);
    value[CFG_NZP_CONFIG +: 5] = 5'(nzp_config);
    value[CFG_NZP_ISUB +: 8] = 8'(nzp_isub);
    value[CFG_ZP_BITMAP +: 10] = 10'(zp_bitmap);
    value[CFG_ZP_ISUB +: 8] = 8'(zp_isub);
    value[CFG_DBEAM +: 32] = dbeam;
    return value;
  endfunction

  function automatic void clear_scenario();
    for (int c = 0; c < 4; c++) begin
      grant_count[c] = 0;
      for (int r = 0; r < 24; r++) begin
        for (int e = 0; e < 16; e++) begin
          owner[c][r][e] = -1;
        end
      end
      for (int w = 0; w < 128; w++) begin
        rec_mem[c][w] = random_word();
      end
      for (int w = 0; w < 256; w++) begin
        cb_mem[c][w] = random_word();
      end
    end
    late_carrier = -1;
    late_grant = -1;
    late_cycle = 0;
  endfunction

  // Adds a grant if its EREGs are free, and gives its index or -1.
  function automatic int add_grant(input int c, input logic [23:0] bitmap, input logic distributed,
                                   input int level_code, input int ecce, input logic [7:0] beam);
    bit own [24][16];
    int g;
    int level;
    level = 1 << level_code;
    if (grant_count[c] >= 32) begin
      return -1;
    end
    if (level > 4 * popcount24(bitmap)) begin
      return -1;
    end
    grant_eregs(bitmap, distributed, level, ecce, own);
    for (int r = 0; r < 24; r++) begin
      for (int e = 0; e < 16; e++) begin
        if (own[r][e] && (owner[c][r][e] >= 0)) begin
          return -1;
        end
      end
    end
    g = grant_count[c];
    grant_count[c]++;
    for (int r = 0; r < 24; r++) begin
      for (int e = 0; e < 16; e++) begin
        if (own[r][e]) begin
          owner[c][r][e] = g;
        end
      end
    end
    g_bitmap[c][g] = bitmap;
    g_dist[c][g] = distributed;
    g_level[c][g] = 3'(level_code);
    g_ecce[c][g] = 5'(ecce);
    g_beam[c][g] = beam;
    g_bits[c][g] = 2 * grant_res(c, own);
    return g;
  endfunction

  function automatic logic [23:0] random_set(input int size);
    logic [23:0] bitmap;
    int r;
    bitmap = 24'd0;
    while (popcount24(bitmap) < size) begin
      r = pick(24);
      bitmap[r] = 1'b1;
    end
    return bitmap;
  endfunction

  // Random grants on a carrier: sets of 2, 4 or 8 pairs, localized, distributed or both.
  function automatic void random_grants(input int c, input int attempts, input int dist_percent);
    logic [23:0] sets [4];
    logic        set_dist [4];
    int          s;
    int          n;
    int          level_code;
    int          level;
    int          ecce;
    logic [7:0]  beam;
    for (int i = 0; i < 4; i++) begin
      sets[i] = random_set(2 << pick(3));
      set_dist[i] = pick(100) < dist_percent;
    end
    for (int a = 0; a < attempts; a++) begin
      s = pick(4);
      n = popcount24(sets[s]);
      level_code = pick(5);
      level = 1 << level_code;
      if (level > 4 * n) begin
        continue;
      end
      ecce = level * pick(4 * n / level);
      beam = set_dist[s] ? 8'(s & 1) : 8'(pick(256));
      void'(add_grant(c, sets[s], set_dist[s], level_code, ecce, beam));
    end
  endfunction

  // Lays out the records, coded bits and expected REs of the scenario.
  function automatic void finish_scenario();
    int start32;
    int address;
    int index;
    int key;
    int p;
    logic [6:0] base_prb;
    logic [127:0] chosen;
    logic [63:0] record;
    expect_bits.delete();
    expect_beam.delete();
    expect_pair.delete();
    expect_grant.delete();
    seen.delete();
    pair_version.delete();
    expected_total = 0;
    received_total = 0;
    for (int c = 0; c < 4; c++) begin
      start32 = 0;
      for (int gg = 0; gg < grant_count[c]; gg++) begin
        g_start[c][gg] = start32;
        start32 += (g_bits[c][gg] + 31) / 32;
        for (int i = 0; i < g_bits[c][gg]; i++) begin
          g_data[c][gg][i] = 1'(next_random());
          address = g_start[c][gg] * 32 + i;
          cb_mem[c][int'(t[0]) * 128 + address / 64][address % 64] = g_data[c][gg][i];
        end
        cover_level[g_level[c][gg]]++;
        cover_set_size[(popcount24(g_bitmap[c][gg]) == 2) ? 0 : ((popcount24(g_bitmap[c][gg]) == 4) ? 1 : 2)]++;
        if (g_dist[c][gg]) begin
          cover_distributed++;
        end
        record = random_word();
        record[REC_BITMAP +: 24] = g_bitmap[c][gg];
        record[REC_ECCE +: 5] = g_ecce[c][gg];
        record[REC_LEVEL +: 3] = g_level[c][gg];
        record[REC_DIST] = g_dist[c][gg];
        record[REC_BEAM +: 8] = g_beam[c][gg];
        record[REC_START +: 8] = 8'(g_start[c][gg]);
        rec_mem[c][32 * int'(slot) + gg] = record;
      end
      if (start32 > 256) begin
        $display("scenario overflow on carrier %0d", c);
      end
    end

    // every grant's REs by symbol, then absolute subcarrier
    for (int c = 0; c < 4; c++) begin
      if (grant_count[c] > 0) begin
        cover_start[cfg[c][CFG_START +: 3]]++;
      end
      base_prb = cfg[c][CFG_BASE_PRB +: 7];
      for (int gg = 0; gg < grant_count[c]; gg++) begin
        index = 0;
        for (int l = 0; l < 14; l++) begin
          for (int r = 0; r < 24; r++) begin
            for (int k = 0; k < 12; k++) begin
              if (is_dmrs(4'(k), 4'(l))) begin
                continue;
              end
              p = position_table[k][l];
              if ((owner[c][r][p % 16] != gg) || skipped(c, k, l)) begin
                continue;
              end
              key = (c << 15) | (l << 11) | (12 * (int'(base_prb) + r) + k);
              expect_bits[key] = {g_data[c][gg][2 * index + 1], g_data[c][gg][2 * index]};
              if (g_dist[c][gg]) begin
                expect_beam[key] = dist_beam(cfg[c], g_beam[c][gg][0], 1'((p / 16) % 2));
              end else begin
                expect_beam[key] = g_beam[c][gg];
              end
              expect_pair[key] = c * 24 + r;
              expect_grant[key] = c * 32 + gg;
              index++;
              expected_total++;
            end
          end
        end
        if (2 * index != g_bits[c][gg]) begin
          $display("reference mismatch in grant bits");
        end
      end
    end

    // ports of the slot
    slot_t = 21'(next_random());
    slot_bank = 3'(next_random());
    slot_grants = 72'({next_random(), next_random(), next_random()});
    slot_t[7 * slot +: 7] = t;
    slot_bank[slot] = bank;
    for (int c = 0; c < 4; c++) begin
      slot_grants[24 * slot + 6 * c +: 6] = 6'(grant_count[c]);
    end
    for (int w = 0; w < 16; w++) begin
      cfg_bank0[32 * w +: 32] = next_random();
      cfg_bank1[32 * w +: 32] = next_random();
    end
    for (int c = 0; c < 4; c++) begin
      chosen = cfg[c];
      if (bank) begin
        cfg_bank1[128 * c +: 128] = chosen;
      end else begin
        cfg_bank0[128 * c +: 128] = chosen;
      end
    end
    complete = 128'd0;
    for (int c = 0; c < 4; c++) begin
      for (int gg = 0; gg < grant_count[c]; gg++) begin
        complete[32 * c + gg] = 1'b1;
      end
    end
  endfunction

  // A late grant's flag and bits arrive late_cycle cycles after the start.
  function automatic void hide_late_grant();
    int address;
    if (late_grant < 0) begin
      return;
    end
    complete[32 * late_carrier + late_grant] = 1'b0;
    for (int i = 0; i < g_bits[late_carrier][late_grant]; i++) begin
      address = g_start[late_carrier][late_grant] * 32 + i;
      cb_mem[late_carrier][int'(t[0]) * 128 + address / 64][address % 64] = ~g_data[late_carrier][late_grant][i];
    end
  endfunction

  function automatic void reveal_late_grant();
    int address;
    for (int i = 0; i < g_bits[late_carrier][late_grant]; i++) begin
      address = g_start[late_carrier][late_grant] * 32 + i;
      cb_mem[late_carrier][int'(t[0]) * 128 + address / 64][address % 64] = g_data[late_carrier][late_grant][i];
    end
    complete[32 * late_carrier + late_grant] = 1'b1;
  endfunction

  // MEMORIES AND PRECODER
  always @(posedge clk) begin
    if (walk_rec_req && walk_rec_gnt) begin
      walk_rec_data <= rec_mem[walk_rec_carrier][walk_rec_addr];
    end else begin
      walk_rec_data <= random_word();
    end
    walk_rec_gnt <= pick(100) < gnt_percent;
    if (walk_cb_req) begin
      walk_cb_data <= cb_mem[walk_cb_carrier][walk_cb_addr];
    end else begin
      walk_cb_data <= random_word();
    end
    pc_ready <= pick(100) < ready_percent;
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      run_errors++;
      if (run_errors <= 8) begin
        $display("  error at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  task automatic take_re(input logic [16:0] address, input logic [1:0] bits, input logic [2:0] slot_index);
    int key;
    int version_key;
    key = int'(address);
    received_total++;
    last_re_cycle = cycle;
    if (expect_pair.exists(key)) begin
      pair_last[expect_pair[key]] = cycle;
    end
    if (!expect_bits.exists(key)) begin
      check(1'b0, $sformatf("unexpected RE 0x%05h", address));
      return;
    end
    check(!seen.exists(key), $sformatf("RE 0x%05h sent twice", address));
    seen[key] = 1'b1;
    check(bits == expect_bits[key], $sformatf("RE 0x%05h bits %b, expected %b", address, bits, expect_bits[key]));
    check(int'(slot_index) < NUM_BEAM_SLOTS, "slot out of range");
    check(slot_beam[slot_index] == expect_beam[key],
          $sformatf("RE 0x%05h slot %0d holds beam %0d, expected %0d", address, slot_index, slot_beam[slot_index],
                    expect_beam[key]));
    version_key = expect_pair[key] * 256 + int'(expect_beam[key]);
    if (pair_version.exists(version_key)) begin
      check(pair_version[version_key] == slot_load[slot_index],
            $sformatf("pair %0d uses two loads of beam %0d", expect_pair[key], expect_beam[key]));
    end else begin
      pair_version[version_key] = slot_load[slot_index];
    end
    if ((late_grant >= 0) && (expect_grant[key] == 32 * late_carrier + late_grant)
        && (cycle < start_cycle + late_cycle)) begin
      late_violations++;
    end
  endtask

  always @(posedge clk) begin
    pc_done <= 1'b0;
    if (done_delay > 0) begin
      done_delay <= done_delay - 1;
      if (done_delay == 1) begin
        pc_done <= 1'b1;
      end
    end
    if (pc_valid && pc_ready) begin
      case (pc_kind)
        2'd0: begin
          check(pc_mask != 2'b00, "RE beat without lanes");
          if (pc_mask[0]) begin
            take_re(pc_addr0, pc_bits0, pc_slot0);
          end
          if (pc_mask[1]) begin
            take_re(pc_addr1, pc_bits1, pc_slot1);
          end
        end
        2'd1: begin
          check(int'(pc_slot0) < NUM_BEAM_SLOTS, "load slot out of range");
          load_count++;
          loads_seen++;
          slot_beam[pc_slot0] = pc_beam;
          slot_load[pc_slot0] = load_count;
        end
        2'd2: begin
          check(!end_seen, "second end marker");
          end_seen = 1'b1;
          done_delay <= 3;
        end
        default: begin
          check(1'b0, "bad beat kind");
        end
      endcase
    end
  end

  // COVERAGE OF THE WALK'S SPECIAL CASES
  int cover_split;
  int cover_replay;
  int cover_pass;
  int cover_flag_wait;
  int cover_level [5];
  int cover_set_size [3];
  int cover_distributed;
  int cover_start [8];

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.u_emit.issue && dut.u_emit.split) begin
        cover_split++;
      end
      if (dut.u_scan.replay) begin
        cover_replay++;
      end
      if (dut.u_scan.pass_done && dut.u_scan.deferred) begin
        cover_pass++;
      end
      if (dut.u_emit.read_valid && dut.u_emit.flag_wait) begin
        cover_flag_wait++;
      end
    end
  end

  // TRACE
  bit trace;
  int idle_emit;
  int idle_owner;
  int idle_hold;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (dut.u_pick.idle) begin
      idle_emit++;
      if (trace) begin
        $display("%0d emit stage empty", cycle);
      end
    end
    if (!dut.u_symbol.item_valid && (dut.pending == 0)) begin
      idle_owner++;
    end
    if (dut.u_emit.hold) begin
      idle_hold++;
    end
    if (trace && dut.u_scan.pass_done) begin
      $display("%0d pass end: carrier %0d pair %0d pending %h deferred %0d list %0d base %0d", cycle,
               dut.u_scan.carrier, dut.u_scan.pair, dut.u_scan.pending_pairs, dut.u_scan.deferred,
               dut.u_scan.list_count, dut.u_scan.pass_base);
    end
    if (trace && dut.write) begin
      $display("%0d owner: end %0d carrier %0d grant %0d emit %b load %b", cycle, dut.write_end, dut.write_carrier,
               dut.write_grant, dut.write_emit, dut.write_load);
    end
  end

  // RUN ONE MAPPING
  int last_cycles;

  task automatic run(input string name, input int limit);
    int errors_before;
    int cycles;
    bit timed_out;
    errors_before = errors;
    run_errors = 0;
    end_seen = 1'b0;
    loads_seen = 0;
    late_violations = 0;
    last_re_cycle = 0;
    hide_late_grant();
    @(posedge clk);
    idle_emit = 0;
    idle_owner = 0;
    idle_hold = 0;
    map_slot <= slot;
    map_start <= 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    map_start <= 1'b0;
    timed_out = 1'b1;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if ((late_grant >= 0) && (cycle == start_cycle + late_cycle)) begin
        reveal_late_grant();
      end
      if (map_done) begin
        timed_out = 1'b0;
        break;
      end
    end
    cycles = last_re_cycle - start_cycle;
    last_cycles = cycles;
    check(!timed_out, "mapping did not finish");
    check(end_seen, "no end marker");
    check(received_total == expected_total,
          $sformatf("%0d REs received, %0d expected", received_total, expected_total));
    check(late_violations == 0, $sformatf("%0d REs of the late grant ahead of its flag", late_violations));
    if (errors == errors_before) begin
      checks_passed++;
      $display("PASS %-28s %5d REs %4d loads, last RE at cycle %0d", name, expected_total, loads_seen, cycles);
      if (trace) begin
        $display("     emit stage empty %0d, no owner %0d, held %0d cycles", idle_emit, idle_owner, idle_hold);
        for (int pair = 1; pair < 24; pair++) begin
          $display("     carrier 1 pair %0d ends %0d cycles after pair %0d", pair, pair_last[24 + pair] - pair_last[23 + pair],
                   pair - 1);
        end
      end
    end else begin
      checks_failed++;
      $display("FAIL %-28s %5d REs expected, %0d received", name, expected_total, received_total);
    end
    repeat (3) @(posedge clk);
  endtask

  // The full runs must map in the time of the workload, 7,000 cycles, with the slots as built or more.
  task automatic check_rate(input string name);
    if ((NUM_BEAM_SLOTS >= 4) && (last_cycles > 7000)) begin
      checks_failed++;
      $display("FAIL %s mapped in %0d cycles, limit 7000", name, last_cycles);
    end
  endtask

  // A mapping cut short by a reset; the next run must start clean.
  task automatic run_reset(input int after);
    end_seen = 1'b0;
    run_errors = 0;
    @(posedge clk);
    map_slot <= slot;
    map_start <= 1'b1;
    @(posedge clk);
    map_start <= 1'b0;
    repeat (after) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int s = 0; s < 8; s++) begin
      slot_load[s] = -1;
    end
    end_seen = 1'b0;
    check(received_total <= expected_total, "more REs than expected before the reset");
    $display("     reset after %0d cycles, %0d of %0d REs out", after, received_total, expected_total);
    if (run_errors != 0) begin
      checks_failed++;
      $display("FAIL reset during a mapping");
    end else begin
      checks_passed++;
    end
    run_errors = 0;
    repeat (2) @(posedge clk);
  endtask

  // SCENARIOS
  function automatic logic [31:0] random_dbeam();
    return next_random();
  endfunction

  function automatic void random_cfg(input int csi_percent);
    int nzp_on;
    int zp_on;
    for (int c = 0; c < 4; c++) begin
      nzp_on = pick(100) < csi_percent;
      zp_on = pick(100) < csi_percent;
      cfg[c] = make_cfg(pick(504), pick(3), pick(8), pick(77), nzp_on, pick(3), pick(20),
                        nzp_on ? int'(t % 5) : pick(155), zp_on ? pick(1024) : 0, zp_on ? int'(t % 5) : pick(155),
                        random_dbeam());
    end
  endfunction

  function automatic void new_subframe();
    t = 7'(pick(80));
    slot = 2'(pick(3));
    bank = 1'(pick(2));
  endfunction

  // Every pair of every carrier filled with localized grants: per carrier two pairs of four L=1, two pairs of two
  // L=2 and twenty pairs of one L=4, 32 grants with distinct beams. With shuffle set, the grants are written in a
  // random order rather than by pair.
  function automatic void full_localized(input bit shuffle);
    int order [24];
    int other;
    int swap;
    int index;
    int beam;
    logic [23:0] set_bitmap;
    beam = 0;
    for (int c = 0; c < 4; c++) begin
      cfg[c] = make_cfg(pick(504), 0, 1, 8 * c, 0, 0, 0, 200, 0, 200, random_dbeam());
      for (int i = 0; i < 24; i++) begin
        order[i] = i;
      end
      if (shuffle) begin
        for (int i = 23; i > 0; i--) begin
          other = pick(i + 1);
          swap = order[i];
          order[i] = order[other];
          order[other] = swap;
        end
      end
      for (int i = 0; i < 24; i++) begin
        index = order[i];
        set_bitmap = 24'hFF << (8 * (index / 8));
        if (index < 2) begin
          for (int n = 0; n < 4; n++) begin
            void'(add_grant(c, set_bitmap, 1'b0, 0, 4 * (index % 8) + n, 8'(beam++)));
          end
        end else if (index < 4) begin
          for (int n = 0; n < 2; n++) begin
            void'(add_grant(c, set_bitmap, 1'b0, 1, 4 * (index % 8) + 2 * n, 8'(beam++)));
          end
        end else begin
          void'(add_grant(c, set_bitmap, 1'b0, 2, 4 * (index % 8), 8'(beam++)));
        end
      end
    end
  endfunction

  // One distributed set of eight pairs per carrier, all L=1 grants, for the walk rate of such pairs.
  function automatic void full_distributed();
    for (int c = 0; c < 4; c++) begin
      cfg[c] = make_cfg(pick(504), 1, 1, 8 * c, 0, 0, 0, 200, 0, 200, random_dbeam());
      for (int n = 0; n < 32; n++) begin
        void'(add_grant(c, 24'h0000FF << (4 * c), 1'b1, 0, n, 8'(n & 1)));
      end
    end
  endfunction

  // Every pair of every carrier filled with distributed grants of sets of eight pairs: sixteen L=2 grants of both
  // sets on pairs 0 to 7 (one EREG per owner, four beams per pair), eight L=4 on pairs 8 to 15 and four L=8 on pairs
  // 16 to 23, 28 grants.
  function automatic void full_distributed_levels();
    for (int c = 0; c < 4; c++) begin
      cfg[c] = make_cfg(pick(504), pick(3), 1, 8 * c, 0, 0, 0, 200, 0, 200, random_dbeam());
      for (int n = 0; n < 16; n++) begin
        void'(add_grant(c, 24'h0000FF, 1'b1, 1, 2 * n, 8'(n & 1)));
      end
      for (int n = 0; n < 8; n++) begin
        void'(add_grant(c, 24'h00FF00, 1'b1, 2, 4 * n, 8'(1)));
      end
      for (int n = 0; n < 4; n++) begin
        void'(add_grant(c, 24'hFF0000, 1'b1, 3, 8 * n, 8'(0)));
      end
    end
  endfunction

  initial begin
    int n_runs;
    int seed;
    if (!$value$plusargs("runs=%d", n_runs)) begin
      n_runs = 4;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    errors = 0;
    checks_passed = 0;
    checks_failed = 0;
    load_count = 0;
    done_delay = 0;
    cycle = 0;
    map_start = 1'b0;
    map_slot = 2'd0;
    gnt_percent = 100;
    ready_percent = 100;
    for (int s = 0; s < 8; s++) begin
      slot_beam[s] = 8'hxx;
      slot_load[s] = 0;
    end
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // empty subframe
    new_subframe();
    clear_scenario();
    random_cfg(0);
    finish_scenario();
    run("empty", 1000);

    // throughput, all pairs localized
    new_subframe();
    clear_scenario();
    full_localized(1'b0);
    finish_scenario();
    run("full localized", 20000);
    check_rate("full localized");

    new_subframe();
    clear_scenario();
    full_localized(1'b1);
    finish_scenario();
    run("full localized shuffled", 20000);
    check_rate("full localized shuffled");

    // throughput, distributed sets of eight pairs
    new_subframe();
    clear_scenario();
    full_distributed();
    finish_scenario();
    run("full distributed L=1", 40000);

    new_subframe();
    clear_scenario();
    full_distributed_levels();
    finish_scenario();
    run("full distributed L=2, 4, 8", 40000);
    check_rate("full distributed L=2, 4, 8");

    for (int i = 0; i < n_runs; i++) begin
      gnt_percent = 60 + pick(41);
      ready_percent = 40 + pick(61);

      new_subframe();
      clear_scenario();
      random_cfg(0);
      for (int c = 0; c < 4; c++) begin
        random_grants(c, 40, 0);
      end
      finish_scenario();
      run($sformatf("localized %0d", i), 60000);

      new_subframe();
      clear_scenario();
      random_cfg(0);
      for (int c = 0; c < 4; c++) begin
        random_grants(c, 40, 100);
      end
      finish_scenario();
      run($sformatf("distributed %0d", i), 60000);

      new_subframe();
      clear_scenario();
      random_cfg(80);
      for (int c = 0; c < 4; c++) begin
        random_grants(c, 60, 50);
      end
      finish_scenario();
      run($sformatf("mixed with CSI-RS %0d", i), 60000);

      // beams shared between sets and localized grants, so passes and slot reuse meet
      new_subframe();
      clear_scenario();
      random_cfg(50);
      for (int c = 0; c < 4; c++) begin
        cfg[c][CFG_DBEAM +: 32] = {8'(pick(4)), 8'(pick(4)), 8'(pick(4)), 8'(pick(4))};
        random_grants(c, 60, 50);
        for (int g = 0; g < grant_count[c]; g++) begin
          if (!g_dist[c][g]) begin
            g_beam[c][g] = 8'(pick(6));
          end
        end
      end
      finish_scenario();
      run($sformatf("shared beams %0d", i), 60000);

      // late coded bits of one grant
      new_subframe();
      clear_scenario();
      random_cfg(30);
      for (int c = 0; c < 4; c++) begin
        random_grants(c, 30, 50);
      end
      finish_scenario();
      for (int c = 0; c < 4; c++) begin
        if ((late_grant < 0) && (grant_count[c] > 0)) begin
          late_carrier = c;
          late_grant = pick(grant_count[c]);
          late_cycle = 300 + pick(2000);
        end
      end
      run($sformatf("late flag %0d", i), 60000);

      new_subframe();
      clear_scenario();
      random_cfg(30);
      for (int c = 0; c < 4; c++) begin
        random_grants(c, 30, 50);
      end
      finish_scenario();
      run_reset(20 + pick(2000));
    end

    $display("coverage: %0d split lane pairs, %0d record replays, %0d extra passes, %0d cycles waiting on a flag",
             cover_split, cover_replay, cover_pass, cover_flag_wait);
    $display("coverage: grants by level L=1..16 %0d %0d %0d %0d %0d, by set size 2/4/8 %0d %0d %0d, %0d distributed",
             cover_level[0], cover_level[1], cover_level[2], cover_level[3], cover_level[4], cover_set_size[0],
             cover_set_size[1], cover_set_size[2], cover_distributed);
    $display("coverage: carriers by start symbol 0..7 %0d %0d %0d %0d %0d %0d %0d %0d", cover_start[0], cover_start[1],
             cover_start[2], cover_start[3], cover_start[4], cover_start[5], cover_start[6], cover_start[7]);
    if ((errors != 0) && (checks_failed == 0)) begin
      checks_failed++;
      $display("FAIL errors outside the checked runs");
    end
    if ((cover_split == 0) || (cover_replay == 0) || (cover_flag_wait == 0)
        || ((NUM_BEAM_SLOTS < 4) && (cover_pass == 0))) begin
      checks_failed++;
      $display("FAIL coverage: a special case was never reached");
    end else begin
      checks_passed++;
    end
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) begin
      $fatal(1, "walk bench failed");
    end
    $finish;
  end

endmodule
