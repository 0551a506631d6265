// Unit testbench of the allocator, with stand-ins for the hash unit, the ring and the mapper.
module alloc_tb;
  import epd_pkg::*;

  // CLOCK AND DEVICE
  logic clk = 1'b0;
  always #5 clk = !clk;

  logic                rst;
  logic                scan_en;
  logic                dci_valid;
  logic                dci_ready;
  logic                dci_close;
  logic [1:0]          dci_carrier;
  logic [2:0]          dci_frame;
  logic [3:0]          dci_subframe;
  logic [7:0]          dci_ue;
  logic                dci_set;
  logic [2:0]          dci_level;
  logic [7:0]          dci_beam;
  logic                gnt_valid;
  logic                gnt_ready;
  logic [1:0]          gnt_kind;
  logic [2:0]          gnt_reason;
  logic [1:0]          gnt_carrier;
  logic [2:0]          gnt_frame;
  logic [3:0]          gnt_subframe;
  logic [7:0]          gnt_ue;
  logic                gnt_set;
  logic [2:0]          gnt_level;
  logic [1:0]          gnt_slot;
  logic [4:0]          gnt_index;
  logic [4:0]          gnt_ecce;
  logic [10:0]         gnt_bits;
  logic                hash_ready;
  logic                sf_open;
  logic [6:0]          sf_open_t;
  logic                lookup_valid;
  logic [7:0]          lookup_ue;
  logic                lookup_set;
  logic [6:0]          lookup_t;
  logic                ctx_usable;
  logic [16:0]         ctx_y;
  logic [23:0]         ctx_bitmap;
  logic                ctx_dist;
  logic [8:0]          ctx_nid;
  logic [CFG_BITS-1:0] cfg_bank0;
  logic [CFG_BITS-1:0] cfg_bank1;
  logic                cfg_in_force;
  logic [1:0]          bank_busy;
  logic [5:0]          slot_state;
  logic [20:0]         slot_t;
  logic [2:0]          slot_bank;
  logic [71:0]         slot_grants;
  logic                map_start;
  logic [1:0]          map_slot;
  logic                map_done;
  logic [3:0]          rec_req;
  logic [27:0]         rec_addr;
  logic [3:0]          rec_gnt;
  logic [255:0]        rec_data;

  epd_alloc u_dut (.*);

  // COUNTERS
  int cycle = 0;
  int errors = 0;
  int reason_seen [8];
  int grants_seen = 0;
  int mapped_seen = 0;
  int latency_max = 0;
  int latency_count [16];
  int latency_checked = 0;
  bit latency_on = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // CONFIGURATION BANKS
  logic [CFG_CARRIER_BITS-1:0] bank_cfg [2][4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cfg_bank0[128*c +: 128] = bank_cfg[0][c];
      cfg_bank1[128*c +: 128] = bank_cfg[1][c];
    end
  end

  function automatic logic [127:0] make_cfg(input int cell_id, input int crs, input int start, input int base,
                                            input int nzp_on, input int nzp_ports, input int nzp_config,
                                            input int nzp_isub, input int zp_bitmap, input int zp_isub,
                                            input logic [19:0] cand0, input logic [19:0] cand1);
    logic [127:0] cfg;
    cfg = '0;
    cfg[CFG_CELL_ID +: 9] = 9'(cell_id);
    cfg[CFG_CRS_PORTS +: 2] = 2'(crs);
    cfg[CFG_START +: 3] = 3'(start);
    cfg[CFG_BASE_PRB +: 7] = 7'(base);
    cfg[CFG_NZP_ENABLE] = 1'(nzp_on);
    cfg[CFG_NZP_PORTS +: 2] = 2'(nzp_ports);
    cfg[CFG_NZP_CONFIG +: 5] = 5'(nzp_config);
    cfg[CFG_NZP_ISUB +: 8] = 8'(nzp_isub);
    cfg[CFG_ZP_BITMAP +: 10] = 10'(zp_bitmap);
    cfg[CFG_ZP_ISUB +: 8] = 8'(zp_isub);
    cfg[CFG_CAND0 +: 20] = cand0;
    cfg[CFG_CAND1 +: 20] = cand1;
    cfg[CFG_DBEAM +: 32] = 32'h44332211;
    return cfg;
  endfunction

  // UE CONTEXTS
  logic        context_valid [2][256];
  logic [23:0] context_bitmap [2][256];
  logic        context_dist [2][256];
  logic [8:0]  context_nid [2][256];

  function automatic int ones(input logic [23:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < 24; i++) begin
      total += int'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic usable_context(input int set, input int ue);
    int n;
    n = ones(context_bitmap[set][ue]);
    return context_valid[set][ue] && ((n == 2) || (n == 4) || (n == 8));
  endfunction

  function automatic logic [16:0] hash_y(input int ue, input int set, input int t);
    return 17'((ue * 1103 + set * 7907 + (t % 10) * 251 + 17) % 65537);
  endfunction

  function automatic logic [23:0] random_bitmap(input int count);
    logic [23:0] bits;
    bits = '0;
    while (ones(bits) < count) begin
      bits[$urandom_range(23, 0)] = 1'b1;
    end
    return bits;
  endfunction

  // HASH UNIT STAND-IN
  // Answers a lookup three cycles later, from registers.
  logic [16:0] lookup_pipe [3];
  logic [2:0]  lookup_pipe_valid;

  always @(posedge clk) begin
    lookup_pipe[0] <= {lookup_ue, lookup_set, lookup_t, 1'b0};
    lookup_pipe[1] <= lookup_pipe[0];
    lookup_pipe[2] <= lookup_pipe[1];
    lookup_pipe_valid <= {lookup_pipe_valid[1:0], lookup_valid};
  end

  always_comb begin
    int ue;
    int set;
    int t;
    ue = int'(lookup_pipe[2][16:9]);
    set = int'(lookup_pipe[2][8]);
    t = int'(lookup_pipe[2][7:1]);
    ctx_usable = usable_context(set, ue);
    ctx_y = hash_y(ue, set, t);
    ctx_bitmap = context_bitmap[set][ue];
    ctx_dist = context_dist[set][ue];
    ctx_nid = context_nid[set][ue];
    if (!lookup_pipe_valid[2]) begin
      ctx_usable = 1'bx;
      ctx_y = 'x;
      ctx_bitmap = 'x;
    end
  end

  // POSITIONS OF A PAIR
  int position_k [144];
  int position_l [144];

  initial begin
    int p;
    p = 0;
    for (int l = 0; l < 14; l++) begin
      for (int k = 0; k < 12; k++) begin
        if (!is_dmrs(4'(k), 4'(l))) begin
          position_k[p] = k;
          position_l[p] = l;
          p++;
        end
      end
    end
  end

  // REFERENCE MODEL
  // Takes every accepted item in order, as the specification states the rules.
  int          model_state [3];
  int          model_t [3];
  int          model_bank [3];
  bit          model_newest_valid;
  int          model_newest;
  bit [383:0]  model_occupancy [3][4];
  int          model_grants [3][4];
  int          model_start [3][4];
  logic [63:0] model_record [3][4][32];
  int          responses_expected = 0;
  int          responses_checked = 0;

  logic [48:0] expected_response [$];
  int          expected_accept [$];
  bit          expected_timed [$];

  // One entry per close that takes effect: frame, subframe, slot, responses ahead of it, records.
  typedef struct {
    int          frame;
    int          subframe;
    int          slot;
    int          earlier;
    int          grants [4];
    logic [63:0] records [4][32];
  } mapping_t;

  mapping_t to_map [$];
  mapping_t to_report [$];

  function automatic logic [48:0] pack_response(input int kind, input int reason, input int carrier, input int frame,
                                                input int subframe, input int ue, input int set, input int level,
                                                input int slot, input int index, input int ecce, input int bits);
    return {2'(kind), 3'(reason), 2'(carrier), 3'(frame), 4'(subframe), 8'(ue), 1'(set), 3'(level), 2'(slot),
            5'(index), 5'(ecce), 11'(bits)};
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < 3; s++) begin
      model_state[s] = 0;
    end
    model_newest_valid = 1'b0;
    expected_response.delete();
    expected_accept.delete();
    expected_timed.delete();
    to_map.delete();
    to_report.delete();
    responses_expected = 0;
    responses_checked = 0;
  endfunction

  function automatic int region_of(input logic [23:0] bitmap, input int index);
    int seen;
    seen = 0;
    for (int r = 0; r < 24; r++) begin
      if (bitmap[r]) begin
        if (seen == index) begin
          return r;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic void model_open(input int slot, input int t);
    model_state[slot] = 1;
    model_t[slot] = t;
    model_bank[slot] = int'(cfg_in_force);
    model_newest_valid = 1'b1;
    model_newest = t;
    for (int c = 0; c < 4; c++) begin
      int base;
      model_occupancy[slot][c] = '0;
      model_grants[slot][c] = 0;
      model_start[slot][c] = 0;
      base = int'(bank_cfg[model_bank[slot]][c][CFG_BASE_PRB +: 7]);
      if ((t % 5) == 0) begin
        for (int r = 0; r < 24; r++) begin
          if ((base + r >= 47) && (base + r <= 52)) begin
            model_occupancy[slot][c][16*r +: 16] = '1;
          end
        end
      end
    end
  endfunction

  function automatic bit [383:0] candidate_mask(input int f, input int level_size, input int pairs,
                                                input logic distributed, input logic [23:0] bitmap);
    bit [383:0] mask;
    int step;
    mask = '0;
    step = (pairs / 4 > 1) ? pairs / 4 : 1;
    for (int n = f; n < f + level_size; n++) begin
      for (int j = 0; j < 4; j++) begin
        int ereg;
        int index;
        if (distributed) begin
          ereg = n / pairs + 4 * j;
          index = (n + j * step) % pairs;
        end else begin
          ereg = n % 4 + 4 * j;
          index = n / 4;
        end
        mask[16 * region_of(bitmap, index) + ereg] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic int grant_bits(input bit [383:0] mask, input logic [127:0] cfg, input int t);
    int total;
    int kept [16];
    for (int e = 0; e < 16; e++) begin
      kept[e] = 0;
    end
    for (int p = 0; p < 144; p++) begin
      if (!skipped(cfg, t, p)) begin
        kept[p % 16]++;
      end
    end
    total = 0;
    for (int i = 0; i < 384; i++) begin
      if (mask[i]) begin
        total += kept[i % 16];
      end
    end
    return 2 * total;
  endfunction

  function automatic bit skipped(input logic [127:0] cfg, input int t, input int p);
    return re_skipped(cfg, 7'(t), 4'(position_k[p]), 4'(position_l[p]));
  endfunction

  function automatic logic [48:0] model_request(input int carrier, input int frame, input int subframe, input int ue,
                                                input int set, input int level, input int beam, input int slot);
    logic [127:0] cfg;
    int           t;
    int           pairs;
    int           level_size;
    int           count;
    int           positions;
    logic [16:0]  y;
    int           found;
    int           found_f;
    bit [383:0]   found_mask;
    int           bits;
    logic [63:0]  record;
    int           index;

    t = model_t[slot];
    cfg = bank_cfg[model_bank[slot]][carrier];
    if (!usable_context(set, ue)) begin
      return pack_response(KIND_BLOCK, REASON_CONTEXT, carrier, frame, subframe, ue, set, level, 0, 0, 0, 0);
    end
    if (model_grants[slot][carrier] == 32) begin
      return pack_response(KIND_BLOCK, REASON_CAP, carrier, frame, subframe, ue, set, level, 0, 0, 0, 0);
    end
    pairs = ones(context_bitmap[set][ue]);
    level_size = 1 << level;
    count = int'(cand_count(cfg, 1'(set), 3'(level)));
    positions = 4 * pairs;
    y = hash_y(ue, set, t);
    found = -1;
    found_f = 0;
    found_mask = '0;
    if ((level <= 4) && (level_size <= positions) && (count > 0)) begin
      for (int m = 0; m < count; m++) begin
        int f;
        bit [383:0] mask;
        f = level_size * ((int'(y) + (m * positions) / (level_size * count)) % (positions / level_size));
        mask = candidate_mask(f, level_size, pairs, context_dist[set][ue], context_bitmap[set][ue]);
        if ((found < 0) && ((mask & model_occupancy[slot][carrier]) == '0)) begin
          found = m;
          found_f = f;
          found_mask = mask;
        end
      end
    end
    if (found < 0) begin
      return pack_response(KIND_BLOCK, REASON_CANDIDATE, carrier, frame, subframe, ue, set, level, 0, 0, 0, 0);
    end
    model_occupancy[slot][carrier] |= found_mask;
    index = model_grants[slot][carrier];
    model_grants[slot][carrier]++;
    bits = grant_bits(found_mask, cfg, t);
    record = '0;
    record[REC_BITMAP +: 24] = context_bitmap[set][ue];
    record[REC_ECCE +: 5] = 5'(found_f);
    record[REC_LEVEL +: 3] = 3'(level);
    record[REC_DIST] = context_dist[set][ue];
    record[REC_BEAM +: 8] = context_dist[set][ue] ? 8'(set) : 8'(beam);
    record[REC_START +: 8] = 8'(model_start[slot][carrier]);
    record[REC_TAIL +: 6] = 6'(bits % 64);
    record[REC_NID +: 9] = context_nid[set][ue];
    model_record[slot][carrier][index] = record;
    model_start[slot][carrier] += (bits + 31) / 32;
    return pack_response(KIND_GRANT, REASON_NONE, carrier, frame, subframe, ue, set, level, slot, index, found_f, bits);
  endfunction

  // Returns 1 when the item gives a response of its own.
  function automatic bit model_item(input logic close, input int carrier, input int frame, input int subframe,
                                    input int ue, input int set, input int level, input int beam,
                                    output logic [48:0] response);
    int  t;
    bit  legal;
    int  slot;
    int  open_count;
    bit  is_next;
    int  free_slot;

    t = 10 * frame + subframe;
    legal = subframe < 10;
    slot = -1;
    open_count = 0;
    free_slot = -1;
    for (int s = 2; s >= 0; s--) begin
      if ((model_state[s] == 1) && (model_t[s] == t)) begin
        slot = s;
      end
      if (model_state[s] == 1) begin
        open_count++;
      end
    end
    is_next = !model_newest_valid || (t == (model_newest + 1) % 80);
    if (close) begin
      bit closes;
      closes = legal && (((slot >= 0) && ((open_count == 1) || (t != model_newest)))
                         || ((open_count == 0) && is_next));
      if (!closes) begin
        response = pack_response(KIND_BLOCK, REASON_CLOSE_ORDER, 0, frame, subframe, 0, 0, 0, 0, 0, 0, 0);
        return 1'b1;
      end
      // The close waits until the subframe closed before it is mapped, so that slot is free by then.
      for (int s = 0; s < 3; s++) begin
        if (model_state[s] == 2) begin
          model_state[s] = 0;
        end
      end
      if (slot < 0) begin
        for (int s = 2; s >= 0; s--) begin
          if (model_state[s] == 0) begin
            free_slot = s;
          end
        end
        slot = free_slot;
        model_open(slot, t);
      end
      model_state[slot] = 2;
      begin
        mapping_t entry;
        entry.frame = frame;
        entry.subframe = subframe;
        entry.slot = slot;
        entry.earlier = responses_expected;
        for (int c = 0; c < 4; c++) begin
          entry.grants[c] = model_grants[slot][c];
          for (int g = 0; g < 32; g++) begin
            entry.records[c][g] = model_record[slot][c][g];
          end
        end
        to_map.push_back(entry);
        to_report.push_back(entry);
      end
      return 1'b0;
    end
    if (legal && (slot < 0) && is_next && (open_count < 2)) begin
      for (int s = 2; s >= 0; s--) begin
        if (model_state[s] == 0) begin
          free_slot = s;
        end
      end
      slot = free_slot;
      model_open(slot, t);
    end
    if (!legal || (slot < 0)) begin
      response = pack_response(KIND_BLOCK, REASON_SUBFRAME, carrier, frame, subframe, ue, set, level, 0, 0, 0, 0);
      return 1'b1;
    end
    response = model_request(carrier, frame, subframe, ue, set, level, beam, slot);
    return 1'b1;
  endfunction

  // DRIVER
  // Every stand-in drives and samples at the falling edge, so a transfer seen there happens at the
  // next rising edge.
  int accepted = 0;

  task automatic send(input logic close, input int carrier, input int t, input int ue, input int set,
                      input int level, input int beam);
    logic [48:0] response;
    dci_valid = 1'b1;
    dci_close = close;
    dci_carrier = 2'(carrier);
    dci_frame = 3'(t / 10);
    dci_subframe = 4'(t % 10);
    dci_ue = 8'(ue);
    dci_set = 1'(set);
    dci_level = 3'(level);
    dci_beam = 8'(beam);
    // Look a little after the falling edge, once every stand-in has driven its inputs for the
    // cycle, such as hash_ready after a reset or map_done and the slot it frees.
    #1;
    while (!dci_ready) begin
      @(negedge clk);
      #1;
    end
    accepted++;
    if (model_item(close, carrier, t / 10, t % 10, ue, set, level, beam, response)) begin
      expected_response.push_back(response);
      expected_accept.push_back(cycle);
      expected_timed.push_back(latency_on);
      responses_expected++;
    end
    @(negedge clk);
    dci_valid = 1'b0;
  endtask

  task automatic request(input int carrier, input int t, input int ue, input int set, input int level);
    send(1'b0, carrier, t, ue, set, level, (ue * 3 + 1) % 256);
  endtask

  task automatic close_subframe(input int t);
    send(1'b1, 0, t, 0, 0, 0, 0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // RESPONSE CHECK
  int  ready_percent = 100;
  int  head_visible = -1;
  logic [48:0] seen;

  always @(negedge clk) begin
    gnt_ready = $urandom_range(99, 0) < ready_percent;
    if (rst) begin
      head_visible = -1;
    end else if (gnt_valid) begin
      if (head_visible < 0) begin
        head_visible = cycle;
      end
      if (gnt_ready) begin
        check_response(head_visible);
        head_visible = -1;
      end
    end
  end

  task automatic check_response(input int visible);
    seen = {gnt_kind, gnt_reason, gnt_carrier, gnt_frame, gnt_subframe, gnt_ue, gnt_set, gnt_level, gnt_slot,
            gnt_index, gnt_ecce, gnt_bits};
    if (gnt_kind == KIND_MAPPED) begin
      mapped_seen++;
      if (to_report.size() == 0) begin
        fail("MAPPED response without a close");
      end else begin
        if (seen != pack_response(KIND_MAPPED, 0, 0, to_report[0].frame, to_report[0].subframe,
                                  0, 0, 0, 0, 0, 0, 0)) begin
          fail($sformatf("MAPPED response %h, expected frame %0d subframe %0d", seen, to_report[0].frame,
                         to_report[0].subframe));
        end
        if (responses_checked < to_report[0].earlier) begin
          fail("MAPPED response ahead of an earlier response");
        end
        void'(to_report.pop_front());
      end
      return;
    end
    if (expected_response.size() == 0) begin
      fail($sformatf("unexpected response %h", seen));
      return;
    end
    if (seen != expected_response[0]) begin
      fail($sformatf("response %h, expected %h (kind %0d reason %0d ecce %0d bits %0d)", seen, expected_response[0],
                     expected_response[0][48:47], expected_response[0][46:44], expected_response[0][15:11],
                     expected_response[0][10:0]));
    end
    reason_seen[gnt_reason]++;
    if (gnt_kind == KIND_GRANT) begin
      grants_seen++;
    end
    if (expected_timed[0]) begin
      int latency;
      latency = visible - 1 - expected_accept[0];
      latency_checked++;
      latency_count[latency]++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > 10) begin
        fail($sformatf("response %0d cycles after its request", latency));
      end
    end
    void'(expected_response.pop_front());
    void'(expected_accept.pop_front());
    void'(expected_timed.pop_front());
    responses_checked++;
  endtask

  // MAPPER STAND-IN
  // Reads every record of the closed slot through the record ports, then reports the slot mapped.
  int map_delay = 20;
  int mapping_generation = 0;

  task automatic read_record(input int carrier, input int address, output logic [63:0] data);
    rec_req[carrier] = 1'b1;
    rec_addr[7*carrier +: 7] = 7'(address);
    while (!rec_gnt[carrier]) begin
      @(negedge clk);
    end
    @(negedge clk);
    rec_req[carrier] = 1'b0;
    data = rec_data[64*carrier +: 64];
  endtask

  initial begin
    map_done = 1'b0;
    rec_req = '0;
    rec_addr = '0;
    forever begin
      @(negedge clk);
      if (map_start && !rst) begin
        int generation;
        mapping_t entry;
        generation = mapping_generation;
        if (to_map.size() == 0) begin
          fail("map_start without a close");
        end else begin
          entry = to_map.pop_front();
          if (int'(map_slot) != entry.slot) begin
            fail($sformatf("map_slot %0d, expected %0d", map_slot, entry.slot));
          end
          if (slot_state[2*map_slot +: 2] != 2'd2) begin
            fail("mapped slot not closed");
          end
          for (int c = 0; c < 4; c++) begin
            if (int'(slot_grants[24*map_slot + 6*c +: 6]) != entry.grants[c]) begin
              fail($sformatf("slot_grants carrier %0d: %0d, expected %0d", c, slot_grants[24*map_slot + 6*c +: 6],
                             entry.grants[c]));
            end
            for (int g = 0; g < entry.grants[c]; g++) begin
              logic [63:0] data;
              read_record(c, 32 * entry.slot + g, data);
              if ((data !== entry.records[c][g]) && (generation == mapping_generation)) begin
                fail($sformatf("record slot %0d carrier %0d grant %0d: %h, expected %h", entry.slot, c, g, data,
                               entry.records[c][g]));
              end
            end
          end
          repeat (map_delay) @(negedge clk);
          if (generation == mapping_generation) begin
            map_done = 1'b1;
            @(negedge clk);
            map_done = 1'b0;
          end
        end
      end
    end
  end

  // The slot is free from the edge where the MAPPED response enters the queue.
  always @(negedge clk) begin
    int slot;
    slot = int'(u_dut.map_slot);
    if (!rst && u_dut.push_mapped && (model_state[slot] == 2)
        && (model_t[slot] == 10 * int'(u_dut.mapped_frame) + int'(u_dut.mapped_subframe))) begin
      model_state[slot] = 0;
    end
  end

  // RESET
  task automatic reset_core(input int cycles);
    rst = 1'b1;
    hash_ready = 1'b0;
    model_reset();
    mapping_generation++;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);
    hash_ready = 1'b1;
  endtask

  // RANDOM TRAFFIC
  function automatic int open_subframe(input int pick);
    int found;
    int slots [$];
    found = -1;
    for (int s = 0; s < 3; s++) begin
      if (model_state[s] == 1) begin
        slots.push_back(model_t[s]);
      end
    end
    if (slots.size() > 0) begin
      found = slots[pick % slots.size()];
    end
    return found;
  endfunction

  function automatic int oldest_open();
    int found;
    found = -1;
    for (int s = 0; s < 3; s++) begin
      if ((model_state[s] == 1) && ((found < 0) || (model_t[s] != model_newest))) begin
        found = model_t[s];
      end
    end
    return found;
  endfunction

  task automatic random_item(input int close_percent);
    int choice;
    int t;
    choice = $urandom_range(99, 0);
    t = open_subframe($urandom);
    if (choice < close_percent) begin
      if ($urandom_range(9, 0) == 0) begin
        close_subframe($urandom_range(79, 0));
      end else if (oldest_open() >= 0) begin
        close_subframe(oldest_open());
      end else begin
        close_subframe(model_newest_valid ? (model_newest + 1) % 80 : 0);
      end
    end else begin
      if ((t < 0) || ($urandom_range(19, 0) == 0)) begin
        t = model_newest_valid ? (model_newest + 1) % 80 : $urandom_range(79, 0);
      end
      if ($urandom_range(49, 0) == 0) begin
        t = $urandom_range(79, 0);
      end
      request($urandom_range(3, 0), t, $urandom_range(47, 0), $urandom_range(1, 0),
              ($urandom_range(19, 0) == 0) ? $urandom_range(7, 5) : $urandom_range(4, 0));
    end
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (((expected_response.size() != 0) || (to_report.size() != 0)) && (guard < 20000)) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail("responses did not drain");
    end
  endtask

  // CONFIGURATION AND CONTEXTS
  task automatic configure();
    bank_cfg[0][0] = make_cfg(1, 1, 1, 40, 0, 0, 0, 0, 0, 0, 20'h12268, 20'h82448);
    bank_cfg[0][1] = make_cfg(7, 2, 2, 0, 1, 2, 3, 0, 0, 0, 20'h22488, 20'h14284);
    bank_cfg[0][2] = make_cfg(11, 0, 3, 76, 0, 0, 0, 0, 21, 7, 20'h31888, 20'hF2236);
    bank_cfg[0][3] = make_cfg(300, 1, 1, 28, 1, 1, 9, 20, 3, 40, 20'h12448, 20'h42868);
    for (int c = 0; c < 4; c++) begin
      bank_cfg[1][c] = bank_cfg[0][c];
      bank_cfg[1][c][CFG_START +: 3] = 3'd2;
      bank_cfg[1][c][CFG_CRS_PORTS +: 2] = 2'd2;
    end
    for (int set = 0; set < 2; set++) begin
      for (int ue = 0; ue < 256; ue++) begin
        int choice;
        choice = $urandom_range(9, 0);
        context_valid[set][ue] = choice != 0;
        context_bitmap[set][ue] = random_bitmap((choice == 1) ? 3 : (2 << $urandom_range(2, 0)));
        context_dist[set][ue] = 1'($urandom_range(1, 0));
        context_nid[set][ue] = 9'($urandom_range(503, 0));
      end
    end
  endtask

  // WATCH OF THE WAITING CLOSE
  int ready_low_while_waiting = 0;

  always @(negedge clk) begin
    if (u_dut.in_stall && dci_ready) begin
      fail("dci_ready high while a close waits");
    end
    if (u_dut.in_stall) begin
      ready_low_while_waiting++;
    end
  end

  // SEQUENCE
  initial begin
    int start_cycle;
    int start_accepted;
    scan_en = 1'b0;
    rst = 1'b1;
    hash_ready = 1'b0;
    dci_valid = 1'b0;
    dci_close = 1'b0;
    dci_carrier = '0;
    dci_frame = '0;
    dci_subframe = '0;
    dci_ue = '0;
    dci_set = 1'b0;
    dci_level = '0;
    dci_beam = '0;
    cfg_in_force = 1'b0;
    configure();
    model_reset();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    hash_ready = 1'b1;
    idle(2);

    // Back to back on one UE: the second request sees the first grant.
    context_valid[0][200] = 1'b1;
    context_bitmap[0][200] = 24'h000F00;
    context_dist[0][200] = 1'b0;
    request(0, 33, 200, 0, 0);
    request(0, 33, 200, 0, 0);
    request(0, 33, 200, 0, 0);
    request(0, 33, 200, 0, 2);
    request(0, 33, 200, 0, 2);
    request(0, 33, 200, 0, 2);
    drain();

    // Open and close rules, each block reason
    request(1, 35, 3, 0, 1);
    request(1, 34, 3, 0, 1);
    request(1, 35, 3, 0, 1);
    context_valid[1][201] = 1'b0;
    request(1, 34, 201, 1, 0);
    context_valid[1][202] = 1'b1;
    context_bitmap[1][202] = 24'h000007;
    request(1, 34, 202, 1, 0);
    request(1, 34, 3, 0, 6);
    close_subframe(34);
    close_subframe(33);
    request(1, 33, 3, 0, 1);
    request(1, 35, 3, 0, 1);
    drain();
    map_delay = 300;
    close_subframe(34);
    request(2, 35, 4, 0, 0);
    close_subframe(35);
    close_subframe(36);
    close_subframe(36);
    drain();
    map_delay = 20;

    // Grant cap on one carrier
    for (int ue = 0; ue < 64; ue++) begin
      context_valid[0][ue] = 1'b1;
      context_bitmap[0][ue] = 24'hFF << (8 * (ue % 3));
      context_dist[0][ue] = 1'(ue % 2);
    end
    for (int i = 0; i < 60; i++) begin
      request(3, 37, i, 0, 0);
    end
    drain();
    if (reason_seen[REASON_CAP] == 0) begin
      fail("no CAP block");
    end

    // Random traffic, link always ready
    configure();
    for (int i = 0; i < 20000; i++) begin
      random_item(3);
    end
    drain();

    // Back-to-back throughput over one open subframe
    while (oldest_open() >= 0) begin
      close_subframe(oldest_open());
    end
    drain();
    start_cycle = cycle;
    start_accepted = accepted;
    for (int i = 0; i < 2000; i++) begin
      request($urandom_range(3, 0), (model_newest + ((i == 0) ? 1 : 0)) % 80, $urandom_range(63, 0),
              $urandom_range(1, 0), $urandom_range(3, 0));
    end
    $display("throughput: %0d requests in %0d cycles", accepted - start_accepted, cycle - start_cycle);
    if ((cycle - start_cycle) > 2010) begin
      fail("requests not accepted one per cycle");
    end
    drain();

    // Random traffic with a busy grant link and a bank change
    latency_on = 1'b0;
    ready_percent = 60;
    for (int i = 0; i < 6000; i++) begin
      random_item(5);
    end
    drain();
    while (oldest_open() >= 0) begin
      close_subframe(oldest_open());
    end
    drain();
    if (bank_busy[1]) begin
      fail("bank 1 busy with no subframe on it");
    end
    cfg_in_force = 1'b1;
    idle(2);
    for (int i = 0; i < 6000; i++) begin
      random_item(5);
    end

    // Reset with traffic in flight, then any subframe may open
    ready_percent = 30;
    for (int i = 0; i < 30; i++) begin
      random_item(0);
    end
    fork
      reset_core(3);
      request(2, 71, 5, 1, 1);
    join
    ready_percent = 100;
    latency_on = 1'b1;
    request(2, 55, 5, 1, 1);
    for (int i = 0; i < 4000; i++) begin
      random_item(4);
    end
    drain();

    $display("accepted %0d items, %0d grants, %0d MAPPED", accepted, grants_seen, mapped_seen);
    $display("blocks: SUBFRAME %0d CONTEXT %0d CAP %0d CANDIDATE %0d CLOSE_ORDER %0d",
             reason_seen[REASON_SUBFRAME], reason_seen[REASON_CONTEXT], reason_seen[REASON_CAP],
             reason_seen[REASON_CANDIDATE], reason_seen[REASON_CLOSE_ORDER]);
    $display("latency: %0d grants and blocks timed, worst %0d cycles, %0d at 9, %0d at 10", latency_checked,
             latency_max, latency_count[9], latency_count[10]);
    $display("cycles with a close waiting: %0d", ready_low_while_waiting);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
