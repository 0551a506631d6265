package epd_model_pkg;

  typedef struct packed {
    bit [1:0]  kind;
    bit [2:0]  reason;
    bit [1:0]  carrier;
    bit [2:0]  frame;
    bit [3:0]  subframe;
    bit [7:0]  ue;
    bit        set;
    bit [2:0]  level;
    bit [1:0]  slot;
    bit [4:0]  index;
    bit [4:0]  ecce;
    bit [10:0] bits;
  } gnt_t;

  typedef struct packed {
    bit [16:0]  addr;
    bit [511:0] data;
  } re_t;

  // Beyond the published calls, the class offers:
  //   note_mapping(frame, subframe, 0) ends the beam window of a closed subframe early (active = 1 is a no-op)
  //   bw_settled() tells that the last beam commit is done (bw_ready seen high again after bw_last)
  //   sync_bank_in_force(b) judges STATUS bit 3 as read after power-up or a core reset (see the function)
  //   commit_settled() tells that STATUS has shown the last commit in force
  //   mapped_response(frame, subframe) gives the expected MAPPED response
  //   oldest_open(), sf_t[], may_open(t), is_carrier_reg(addr) for stimulus and ring checks
  //   ctx_usable(), gold_bits(), position_of(), position_kl(), precode() for test writing
  // Beam versions are tracked without help from the testbench. The window of a subframe opens at its close and
  // ends at mapped(). A commit inside the window, or one not yet settled at the close, makes alt[] carry the weights
  // the beam had at the close. A commit is settled by bw_settled() or by the next bw_write().
  class epd_model;

    // RESPONSE CODES
    localparam bit [1:0] KIND_GRANT  = 2'd0;
    localparam bit [1:0] KIND_BLOCK  = 2'd1;
    localparam bit [1:0] KIND_MAPPED = 2'd2;

    localparam bit [2:0] REASON_SUBFRAME    = 3'd1;
    localparam bit [2:0] REASON_CONTEXT     = 3'd2;
    localparam bit [2:0] REASON_CAP         = 3'd3;
    localparam bit [2:0] REASON_CANDIDATE   = 3'd4;
    localparam bit [2:0] REASON_CLOSE_ORDER = 3'd5;

    localparam int FREE   = 0;
    localparam int OPEN   = 1;
    localparam int CLOSED = 2;
    localparam int DONE   = 3;

    localparam int MAX_BITS = 1152;       // 16 ECCEs of 36 REs

    // register word offsets within a carrier
    localparam int REG_CELL  = 0;
    localparam int REG_CSI   = 1;
    localparam int REG_ZPSUB = 2;
    localparam int REG_CAND0 = 3;
    localparam int REG_DBEAM = 5;

    typedef struct packed {
      bit [383:0] ereg;                   // bit 16r + e for EREG e of region pair r
      bit [10:0]  bits;
      bit [4:0]   ecce;
      bit [2:0]   level;
      bit [7:0]   ue;
      bit         set;
      bit [7:0]   beam;
      bit         distributed;
      bit [8:0]   n_id;
    } grant_t;

    // POSITION TABLE
    int pos_of [14][12];                  // -1 on DMRS
    int pos_k [144];
    int pos_l [144];

    // CSI-RS CONFIGURATIONS
    int csi_k0 [20] = '{9, 11, 9, 7, 9, 8, 10, 8, 6, 8, 3, 2, 5, 4, 3, 2, 1, 0, 3, 2};
    int csi_lp [20] = '{5, 2, 2, 2, 5, 5, 2, 2, 2, 5, 5, 5, 2, 2, 2, 2, 2, 2, 5, 5};
    int csi_s  [20] = '{0, 1, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1};

    // RING REGISTERS
    bit [31:0] shadow [4][6];
    bit [31:0] ctx_a;
    bit [31:0] ctx_b;
    bit [31:0] ctx_go;

    // CONFIGURATION BANKS
    bit [31:0]  bank [2][4][6];
    bit         in_force;
    bit         in_force_known;           // learnt from STATUS or fixed by the first commit
    bit [767:0] commit_q [$];             // shadow images taken at the COMMIT write
    bit         undo_valid;               // the last commit is not yet known to be in force
    bit         undo_reset;               // and a core reset came after its COMMIT write
    bit         undo_in_force;
    bit [767:0] undo_image;

    // UE CONTEXTS
    bit [15:0] ctx_rnti [2][256];
    bit [23:0] ctx_map [2][256];
    bit        ctx_dist [2][256];
    bit [8:0]  ctx_nid [2][256];
    bit        ctx_valid [2][256];

    // SUBFRAME SLOTS
    int         sf_state [3];
    int         sf_t [3];
    bit         sf_bank [3];
    int         sf_seq [3];
    bit [31:0]  sf_cfg [3][4][6];
    bit [383:0] sf_occ [3][4];
    bit [143:0] sf_skip [3][4];
    int         sf_ereg_res [3][4][16];   // REs left in each EREG of a pair
    int         sf_count [3][4];
    bit         any_subframe;
    int         newest_t;
    int         open_seq;

    // GRANTS
    grant_t            grants [3][4][32];
    bit [MAX_BITS-1:0] coded [3][4][32];
    int                beats [3][4][32];
    bit                complete [3][4][32];

    // BEAMS
    bit [511:0] beam_w [256];
    bit [511:0] bw_stage;
    int         unsettled_beam;
    bit [511:0] unsettled_prev;
    bit         sf_window [3];
    bit         sf_old_valid [3][256];
    bit [511:0] sf_old_w [3][256];
    bit         sf_final_valid [3];
    bit [511:0] sf_final_w [3][256];

    bit [MAX_BITS-1:0] gold_cache [int];

    function new();
      int p;

      p = 0;
      for (int l = 0; l < 14; l++) begin
        for (int k = 0; k < 12; k++) begin
          if (is_dmrs(k, l)) begin
            pos_of[l][k] = -1;
          end else begin
            pos_of[l][k] = p;
            pos_k[p] = k;
            pos_l[p] = l;
            p++;
          end
        end
      end

      for (int c = 0; c < 4; c++)
        for (int w = 0; w < 6; w++) begin
          shadow[c][w] = '0;
          bank[0][c][w] = '0;
          bank[1][c][w] = '0;
        end
      ctx_a = '0;
      ctx_b = '0;
      ctx_go = '0;
      in_force = 1'b0;
      in_force_known = 1'b0;
      undo_valid = 1'b0;
      undo_reset = 1'b0;

      for (int set = 0; set < 2; set++)
        for (int ue = 0; ue < 256; ue++) begin
          ctx_rnti[set][ue] = '0;
          ctx_map[set][ue] = '0;
          ctx_dist[set][ue] = 1'b0;
          ctx_nid[set][ue] = '0;
          ctx_valid[set][ue] = 1'b0;
        end

      for (int b = 0; b < 256; b++)
        beam_w[b] = '0;
      open_seq = 0;
      reset_core();
    endfunction

    // RESETS
    function void reset_core();
      for (int s = 0; s < 3; s++) begin
        sf_state[s] = FREE;
        sf_window[s] = 1'b0;
        sf_final_valid[s] = 1'b0;
      end
      any_subframe = 1'b1;
      newest_t = 0;

      for (int set = 0; set < 2; set++)
        for (int ue = 0; ue < 256; ue++)
          ctx_valid[set][ue] = 1'b0;

      bw_stage = '0;
      unsettled_beam = -1;

      // A waiting commit completes here because no subframe is left in flight. sync_bank_in_force() can undo it,
      // or an earlier commit that STATUS has not yet shown in force.
      apply_commits();
      undo_reset = undo_valid;
    endfunction

    function void reset_ring();
      for (int c = 0; c < 4; c++)
        for (int w = 0; w < 6; w++)
          shadow[c][w] = '0;
      ctx_a = '0;
      ctx_b = '0;
      ctx_go = '0;
    endfunction

    // RING REGISTERS
    function void ring_write(bit [11:0] addr, bit [31:0] data);
      case (addr)
        12'h002: begin
          commit_q.push_back(shadow_image());
          apply_commits();
        end
        12'h004: ctx_a = {6'd0, data[25:0]};
        12'h005: ctx_b = {8'd0, data[23:0]};
        12'h006: begin
          ctx_go = {22'd0, data[9:0]};
          ctx_rnti[data[8]][data[7:0]] = ctx_a[15:0];
          ctx_nid[data[8]][data[7:0]] = ctx_a[24:16];
          ctx_dist[data[8]][data[7:0]] = ctx_a[25];
          ctx_map[data[8]][data[7:0]] = ctx_b[23:0];
          ctx_valid[data[8]][data[7:0]] = data[9];
        end
        default: begin
          if (is_carrier_reg(addr))
            shadow[addr[5:3] - 2][addr[2:0]] = data & carrier_reg_mask(addr[2:0]);
        end
      endcase
    endfunction

    function bit [31:0] ring_read(bit [11:0] addr);
      case (addr)
        12'h000: return 32'h45504443;
        12'h001: return {28'd0, in_force, 1'b0, 1'b0, commit_pending()};
        12'h004: return ctx_a;
        12'h005: return ctx_b;
        12'h006: return ctx_go;
        default: begin
          if (is_carrier_reg(addr))
            return shadow[addr[5:3] - 2][addr[2:0]];
          return '0;
        end
      endcase
    endfunction

    function bit commit_pending();
      return commit_q.size() != 0;
    endfunction

    // STATUS bit 3 once nothing is pending. Before the first commit the bank is learnt, because power-up leaves
    // either. Later it must be the bank in force, or the bank before a commit that a core reset may have dropped
    // (its COMMIT write came before the reset and STATUS has not shown it in force), and that commit is then undone.
    // Any other bank gives 0 and is taken all the same, so that one fault is reported once.
    function bit sync_bank_in_force(bit in_force_read);
      bit agreed;
      agreed = 1'b1;
      if (!in_force_known) begin
        in_force = in_force_read;
      end else if (in_force_read != in_force) begin
        if (undo_valid && undo_reset) begin
          load_bank(in_force, undo_image);
          in_force = undo_in_force;
        end else begin
          agreed = 1'b0;
          in_force = in_force_read;
        end
      end
      in_force_known = 1'b1;
      undo_valid = 1'b0;
      undo_reset = 1'b0;
      return agreed;
    endfunction

    function void commit_settled();
      undo_valid = 1'b0;
      undo_reset = 1'b0;
    endfunction

    function bit is_carrier_reg(bit [11:0] addr);
      return addr >= 12'h010 && addr < 12'h030 && addr[2:0] < 3'd6;
    endfunction

    function bit [31:0] carrier_reg_mask(bit [2:0] offset);
      case (offset)
        3'd0: return 32'h001f_ffff;
        3'd1: return 32'h03ff_ffff;
        3'd2: return 32'h0000_00ff;
        3'd3: return 32'h000f_ffff;
        3'd4: return 32'h000f_ffff;
        default: return 32'hffff_ffff;
      endcase
    endfunction

    function bit [767:0] shadow_image();
      bit [767:0] image;
      for (int c = 0; c < 4; c++)
        for (int w = 0; w < 6; w++)
          image[(6 * c + w) * 32 +: 32] = shadow[c][w];
      return image;
    endfunction

    function bit [767:0] bank_image(bit b);
      bit [767:0] image;
      for (int c = 0; c < 4; c++)
        for (int w = 0; w < 6; w++)
          image[(6 * c + w) * 32 +: 32] = bank[b][c][w];
      return image;
    endfunction

    function void load_bank(bit b, bit [767:0] image);
      for (int c = 0; c < 4; c++)
        for (int w = 0; w < 6; w++)
          bank[b][c][w] = image[(6 * c + w) * 32 +: 32];
    endfunction

    function bit bank_used(bit b);
      for (int s = 0; s < 3; s++)
        if ((sf_state[s] == OPEN || sf_state[s] == CLOSED) && sf_bank[s] == b)
          return 1'b1;
      return 1'b0;
    endfunction

    function void apply_commits();
      while (commit_q.size() != 0 && !bank_used(!in_force)) begin
        undo_image = bank_image(!in_force);
        undo_in_force = in_force;
        undo_valid = 1'b1;
        undo_reset = 1'b0;
        load_bank(!in_force, commit_q.pop_front());
        in_force = !in_force;
        in_force_known = 1'b1;
      end
    endfunction

    // UE CONTEXTS
    function bit ctx_usable(bit set, bit [7:0] ue);
      int n;
      n = $countones(ctx_map[set][ue]);
      return ctx_valid[set][ue] && (n == 2 || n == 4 || n == 8);
    endfunction

    // SEARCH SPACE
    function bit [16:0] hash_y(bit set, bit [15:0] rnti, bit [3:0] k);
      longint a;
      longint y;
      a = set ? 39829 : 39827;
      y = longint'(rnti);
      for (int i = 0; i <= k; i++)
        y = (a * y) % 65537;
      return y[16:0];
    endfunction

    function bit [383:0] candidate_ereg(int first, int level_l, bit distributed, int pairs, int region [8]);
      bit [383:0] ereg;
      int e;
      int i;
      ereg = '0;
      for (int n = first; n < first + level_l; n++) begin
        for (int j = 0; j < 4; j++) begin
          if (distributed) begin
            e = n / pairs + 4 * j;
            i = (n + j * (pairs / 4 > 1 ? pairs / 4 : 1)) % pairs;
          end else begin
            e = n % 4 + 4 * j;
            i = n / 4;
          end
          ereg[16 * region[i] + e] = 1'b1;
        end
      end
      return ereg;
    endfunction

    // SUBFRAMES IN FLIGHT
    function int subframe_index(bit [2:0] frame, bit [3:0] subframe);
      return 10 * int'(frame) + int'(subframe);
    endfunction

    function gnt_t mapped_response(bit [2:0] frame, bit [3:0] subframe);
      gnt_t response;
      response = '0;
      response.kind = KIND_MAPPED;
      response.frame = frame;
      response.subframe = subframe;
      return response;
    endfunction

    function int slot_of(int t, int state);
      for (int s = 0; s < 3; s++)
        if (sf_state[s] == state && sf_t[s] == t)
          return s;
      return -1;
    endfunction

    function int open_count();
      int n;
      n = 0;
      for (int s = 0; s < 3; s++)
        if (sf_state[s] == OPEN)
          n++;
      return n;
    endfunction

    function int oldest_open();
      int o;
      o = -1;
      for (int s = 0; s < 3; s++)
        if (sf_state[s] == OPEN && (o < 0 || sf_seq[s] < sf_seq[o]))
          o = s;
      return o;
    endfunction

    function bit may_open(int t);
      return any_subframe || t == (newest_t + 1) % 80;
    endfunction

    function int open_subframe(int t);
      int s;
      int base;

      s = -1;
      for (int i = 2; i >= 0; i--)
        if (sf_state[i] == FREE || sf_state[i] == DONE)
          s = i;
      if (s < 0) begin
        $error("epd_model: no free slot to open subframe %0d", t);
        return -1;
      end

      sf_state[s] = OPEN;
      sf_t[s] = t;
      sf_bank[s] = in_force;
      sf_seq[s] = open_seq;
      open_seq++;
      sf_window[s] = 1'b0;
      sf_final_valid[s] = 1'b0;
      newest_t = t;
      any_subframe = 1'b0;
      undo_valid = 1'b0;
      undo_reset = 1'b0;

      for (int c = 0; c < 4; c++) begin
        for (int w = 0; w < 6; w++)
          sf_cfg[s][c][w] = bank[in_force][c][w];
        sf_count[s][c] = 0;
        sf_skip[s][c] = skip_mask(sf_cfg[s][c][REG_CELL], sf_cfg[s][c][REG_CSI], sf_cfg[s][c][REG_ZPSUB], t);
        for (int e = 0; e < 16; e++)
          sf_ereg_res[s][c][e] = 0;
        for (int p = 0; p < 144; p++)
          if (!sf_skip[s][c][p])
            sf_ereg_res[s][c][p % 16]++;

        // centre six PRBs in subframes 0 and 5
        sf_occ[s][c] = '0;
        base = int'(sf_cfg[s][c][REG_CELL][20:14]);
        if (t % 5 == 0)
          for (int r = 0; r < 24; r++)
            if (base + r >= 47 && base + r <= 52)
              sf_occ[s][c][16 * r +: 16] = 16'hffff;
      end
      return s;
    endfunction

    // DCI LINK
    function gnt_t request(bit [1:0] carrier, bit [2:0] frame, bit [3:0] subframe, bit [7:0] ue, bit set,
                           bit [2:0] level, bit [7:0] beam);
      gnt_t response;
      int t;
      int s;
      int pairs;
      int region [8];
      int necce;
      int level_l;
      int m_count;
      int y;
      int first;
      bit [383:0] ereg;
      grant_t g;

      response = '0;
      response.carrier = carrier;
      response.frame = frame;
      response.subframe = subframe;
      response.ue = ue;
      response.set = set;
      response.level = level;
      response.kind = KIND_BLOCK;
      t = subframe_index(frame, subframe);

      // subframe
      s = -1;
      if (subframe <= 9) begin
        s = slot_of(t, OPEN);
        if (s < 0 && may_open(t) && open_count() < 2)
          s = open_subframe(t);
      end
      if (s < 0) begin
        response.reason = REASON_SUBFRAME;
        return response;
      end

      // context and cap
      if (!ctx_usable(set, ue)) begin
        response.reason = REASON_CONTEXT;
        return response;
      end
      if (sf_count[s][carrier] >= 32) begin
        response.reason = REASON_CAP;
        return response;
      end

      // candidates
      pairs = 0;
      for (int r = 0; r < 24; r++)
        if (ctx_map[set][ue][r]) begin
          region[pairs] = r;
          pairs++;
        end
      necce = 4 * pairs;
      level_l = 1 << level;
      m_count = 0;
      if (level <= 4)
        m_count = int'(sf_cfg[s][carrier][REG_CAND0 + set][4 * level +: 4]);
      if (m_count > 8)
        m_count = 8;
      if (level_l > necce)
        m_count = 0;

      y = int'(hash_y(set, ctx_rnti[set][ue], subframe));
      for (int m = 0; m < m_count; m++) begin
        first = level_l * ((y + (m * necce) / (level_l * m_count)) % (necce / level_l));
        ereg = candidate_ereg(first, level_l, ctx_dist[set][ue], pairs, region);
        if ((ereg & sf_occ[s][carrier]) == '0) begin
          sf_occ[s][carrier] |= ereg;
          g.ereg = ereg;
          g.bits = 11'(2 * ereg_res_count(s, int'(carrier), ereg));
          g.ecce = 5'(first);
          g.level = level;
          g.ue = ue;
          g.set = set;
          g.beam = beam;
          g.distributed = ctx_dist[set][ue];
          g.n_id = ctx_nid[set][ue];
          grants[s][carrier][sf_count[s][carrier]] = g;
          coded[s][carrier][sf_count[s][carrier]] = '0;
          beats[s][carrier][sf_count[s][carrier]] = 0;
          complete[s][carrier][sf_count[s][carrier]] = 1'b0;

          response.kind = KIND_GRANT;
          response.slot = 2'(s);
          response.index = 5'(sf_count[s][carrier]);
          response.ecce = g.ecce;
          response.bits = g.bits;
          sf_count[s][carrier]++;
          return response;
        end
      end

      response.reason = REASON_CANDIDATE;
      return response;
    endfunction

    function int ereg_res_count(int s, int carrier, bit [383:0] ereg);
      int n;
      n = 0;
      for (int r = 0; r < 24; r++)
        if (ereg[16 * r +: 16] != 16'd0)
          for (int e = 0; e < 16; e++)
            if (ereg[16 * r + e])
              n += sf_ereg_res[s][carrier][e];
      return n;
    endfunction

    function bit close(bit [2:0] frame, bit [3:0] subframe, output gnt_t immediate);
      int t;
      int s;
      int o;

      immediate = '0;
      immediate.frame = frame;
      immediate.subframe = subframe;
      t = subframe_index(frame, subframe);

      s = -1;
      if (subframe <= 9) begin
        o = oldest_open();
        if (o >= 0 && sf_t[o] == t)
          s = o;
        else if (o < 0 && may_open(t))
          s = open_subframe(t);
      end
      if (s < 0) begin
        immediate.kind = KIND_BLOCK;
        immediate.reason = REASON_CLOSE_ORDER;
        return 1'b1;
      end

      for (int i = 0; i < 3; i++)
        if (sf_state[i] == CLOSED)
          $error("epd_model: close of subframe %0d accepted before subframe %0d was reported mapped", t, sf_t[i]);

      sf_state[s] = CLOSED;
      sf_window[s] = 1'b1;
      for (int b = 0; b < 256; b++)
        sf_old_valid[s][b] = 1'b0;
      if (unsettled_beam >= 0) begin
        sf_old_w[s][unsettled_beam] = unsettled_prev;
        sf_old_valid[s][unsettled_beam] = 1'b1;
      end
      return 1'b0;
    endfunction

    function void mapped(bit [2:0] frame, bit [3:0] subframe);
      int s;
      s = slot_of(subframe_index(frame, subframe), CLOSED);
      if (s < 0) begin
        $error("epd_model: MAPPED for frame %0d subframe %0d not expected", frame, subframe);
        return;
      end
      end_window(s);
      sf_state[s] = DONE;
      apply_commits();
    endfunction

    function void note_mapping(bit [2:0] frame, bit [3:0] subframe, bit active);
      int s;
      s = slot_of(subframe_index(frame, subframe), CLOSED);
      if (s >= 0 && !active)
        end_window(s);
    endfunction

    function void end_window(int s);
      if (!sf_window[s])
        return;
      for (int b = 0; b < 256; b++)
        sf_final_w[s][b] = beam_w[b];
      sf_final_valid[s] = 1'b1;
      sf_window[s] = 1'b0;
    endfunction

    // CODED BITS AND BEAMS
    function void cb_beat(bit [1:0] carrier, bit [1:0] slot, bit [4:0] index, bit last, bit [63:0] data);
      int b;
      if (slot > 2)
        return;
      if (sf_state[slot] != OPEN && sf_state[slot] != CLOSED)
        return;
      if (int'(index) >= sf_count[slot][carrier])
        return;

      b = beats[slot][carrier][index];
      if (b < MAX_BITS / 64)
        coded[slot][carrier][index][64 * b +: 64] = data;
      beats[slot][carrier][index] = b + 1;
      if (last) begin
        complete[slot][carrier][index] = 1'b1;
        beats[slot][carrier][index] = 0;
      end
    endfunction

    function void bw_write(bit [7:0] beam, bit [2:0] word, bit last, bit [63:0] data);
      unsettled_beam = -1;
      bw_stage[64 * word +: 64] = data;
      if (!last)
        return;

      for (int s = 0; s < 3; s++)
        if (sf_window[s] && !sf_old_valid[s][beam]) begin
          sf_old_w[s][beam] = beam_w[beam];
          sf_old_valid[s][beam] = 1'b1;
        end
      unsettled_beam = int'(beam);
      unsettled_prev = beam_w[beam];
      beam_w[beam] = bw_stage;
    endfunction

    function void bw_settled();
      unsettled_beam = -1;
    endfunction

    // EXPECTATIONS
    function int latest_slot(int t);
      int found;
      found = -1;
      for (int s = 0; s < 3; s++)
        if (sf_state[s] != FREE && sf_t[s] == t && (found < 0 || sf_seq[s] > sf_seq[found]))
          found = s;
      return found;
    endfunction

    function void expected_res(bit [2:0] frame, bit [3:0] subframe, ref re_t res[$], ref re_t alt[$]);
      int s;
      res.delete();
      alt.delete();
      s = latest_slot(subframe_index(frame, subframe));
      if (s < 0) begin
        $error("epd_model: no subframe frame %0d subframe %0d to map", frame, subframe);
        return;
      end
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < sf_count[s][c]; i++)
          grant_res(s, c, i, res, alt);
    endfunction

    function void grant_res(int s, int carrier, int index, ref re_t res[$], ref re_t alt[$]);
      grant_t g;
      bit [MAX_BITS-1:0] scrambled;
      bit [31:0] dbeam;
      int base;
      int j;
      int p;
      int beam;
      bit [511:0] w_new;
      bit [511:0] w_old;
      re_t re;

      g = grants[s][carrier][index];
      if (!complete[s][carrier][index])
        $error("epd_model: coded bits of grant carrier %0d slot %0d index %0d are incomplete", carrier, s, index);
      scrambled = coded[s][carrier][index] ^ gold_bits((sf_t[s] % 10) * 512 + int'(g.n_id));
      base = int'(sf_cfg[s][carrier][REG_CELL][20:14]);
      dbeam = sf_cfg[s][carrier][REG_DBEAM];

      // TS 36.211 section 6.8A.5 order
      j = 0;
      for (int l = 0; l < 14; l++)
        for (int r = 0; r < 24; r++) begin
          if (g.ereg[16 * r +: 16] == 16'd0)
            continue;
          for (int k = 0; k < 12; k++) begin
            p = pos_of[l][k];
            if (p < 0 || sf_skip[s][carrier][p] || !g.ereg[16 * r + p % 16])
              continue;

            if (!g.distributed)
              beam = int'(g.beam);
            else if ((p / 16) % 2 == 0)
              beam = int'(dbeam[16 * g.set +: 8]);
            else
              beam = int'(dbeam[16 * g.set + 8 +: 8]);
            w_new = sf_final_valid[s] ? sf_final_w[s][beam] : beam_w[beam];
            w_old = sf_old_valid[s][beam] ? sf_old_w[s][beam] : w_new;

            re.addr = {carrier[1:0], 4'(l), 11'(12 * (base + r) + k)};
            re.data = precode(w_new, scrambled[2 * j], scrambled[2 * j + 1]);
            res.push_back(re);
            if (w_old != w_new)
              re.data = precode(w_old, scrambled[2 * j], scrambled[2 * j + 1]);
            alt.push_back(re);
            j++;
          end
        end
    endfunction

    function int unsigned grant_bits(bit [1:0] carrier, bit [1:0] slot, bit [4:0] index);
      if (slot > 2 || sf_state[slot] == FREE || int'(index) >= sf_count[slot][carrier])
        return 0;
      return int'(grants[slot][carrier][index].bits);
    endfunction

    function int unsigned expected_re_count(bit [2:0] frame, bit [3:0] subframe);
      int s;
      int unsigned n;
      s = latest_slot(subframe_index(frame, subframe));
      n = 0;
      if (s < 0)
        return 0;
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < sf_count[s][c]; i++)
          n += int'(grants[s][c][i].bits) / 2;
      return n;
    endfunction

    // RESOURCE ELEMENTS
    function bit is_dmrs(int k, int l);
      return (l == 5 || l == 6 || l == 12 || l == 13) && (k == 0 || k == 1 || k == 5 || k == 6 || k == 10 || k == 11);
    endfunction

    function int position_of(int k, int l);
      return pos_of[l][k];
    endfunction

    function void position_kl(int p, output int k, output int l);
      k = pos_k[p];
      l = pos_l[p];
    endfunction

    function bit csi_present(int isub, int t);
      int period;
      int offset;
      if (isub <= 4) begin
        period = 5;
        offset = isub;
      end else if (isub <= 14) begin
        period = 10;
        offset = isub - 5;
      end else if (isub <= 34) begin
        period = 20;
        offset = isub - 15;
      end else if (isub <= 74) begin
        period = 40;
        offset = isub - 35;
      end else if (isub <= 154) begin
        period = 80;
        offset = isub - 75;
      end else begin
        return 1'b0;
      end
      return (t + 80 - offset) % period == 0;
    endfunction

    // Bit 12l + k of the result marks RE (k, l).
    function bit [167:0] csi_res(int configuration, int ports);
      bit [167:0] grid;
      int k0;
      int l0;
      int ks [4];
      int n;
      grid = '0;
      if (configuration > 19)
        return grid;
      k0 = csi_k0[configuration];
      l0 = csi_lp[configuration] + 7 * csi_s[configuration];
      ks = '{k0, k0 - 6, k0 - 1, k0 - 7};
      n = ports == 0 ? 1 : ports == 1 ? 2 : 4;
      for (int i = 0; i < n; i++)
        if (ks[i] >= 0 && ks[i] < 12) begin
          grid[12 * l0 + ks[i]] = 1'b1;
          grid[12 * (l0 + 1) + ks[i]] = 1'b1;
        end
      return grid;
    endfunction

    function bit [143:0] skip_mask(bit [31:0] cell_word, bit [31:0] csi_word, bit [31:0] zpsub_word, int t);
      bit [167:0] csi_grid;
      bit [143:0] skip;
      int v;
      int ports;
      int start;
      int k;
      int l;
      bit crs;

      v = int'(cell_word[8:0]) % 6;
      ports = int'(cell_word[10:9]);
      start = int'(cell_word[13:11]);

      csi_grid = '0;
      if (csi_word[0] && csi_present(int'(csi_word[15:8]), t))
        csi_grid |= csi_res(int'(csi_word[7:3]), int'(csi_word[2:1]));
      if (csi_word[25:16] != 10'd0 && csi_present(int'(zpsub_word[7:0]), t))
        for (int i = 0; i < 10; i++)
          if (csi_word[16 + i])
            csi_grid |= csi_res(i, 1);

      for (int p = 0; p < 144; p++) begin
        k = pos_k[p];
        l = pos_l[p];
        if (ports == 0)
          crs = ((l == 0 || l == 7) && k % 6 == v) || ((l == 4 || l == 11) && k % 6 == (v + 3) % 6);
        else if (ports == 1)
          crs = (l == 0 || l == 4 || l == 7 || l == 11) && k % 3 == v % 3;
        else
          crs = (l == 0 || l == 1 || l == 4 || l == 7 || l == 8 || l == 11) && k % 3 == v % 3;
        skip[p] = l < start || crs || csi_grid[12 * l + k];
      end
      return skip;
    endfunction

    // SCRAMBLING AND PRECODING
    function bit [MAX_BITS-1:0] gold_bits(int c_init);
      bit [30:0] x1;
      bit [30:0] x2;
      bit [MAX_BITS-1:0] c;
      if (gold_cache.exists(c_init))
        return gold_cache[c_init];

      // TS 36.211 section 7.2, Nc = 1600
      x1 = 31'd1;
      x2 = 31'(c_init);
      for (int n = 0; n < 1600 + MAX_BITS; n++) begin
        if (n >= 1600)
          c[n - 1600] = x1[0] ^ x2[0];
        x1 = {x1[3] ^ x1[0], x1[30:1]};
        x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
      end
      gold_cache[c_init] = c;
      return c;
    endfunction

    function bit [15:0] scale(int x);
      longint y;
      y = (longint'(x) * 23170 + 16384) >>> 15;
      if (y > 32767)
        y = 32767;
      if (y < -32768)
        y = -32768;
      return y[15:0];
    endfunction

    function bit [511:0] precode(bit [511:0] weights, bit s0, bit s1);
      bit [511:0] out;
      int sign_i;
      int sign_q;
      int w_i;
      int w_q;
      sign_i = s0 ? -1 : 1;
      sign_q = s1 ? -1 : 1;
      for (int a = 0; a < 16; a++) begin
        w_i = int'($signed(weights[32 * a +: 16]));
        w_q = int'($signed(weights[32 * a + 16 +: 16]));
        out[32 * a +: 16] = scale(w_i * sign_i - w_q * sign_q);
        out[32 * a + 16 +: 16] = scale(w_i * sign_q + w_q * sign_i);
      end
      return out;
    endfunction

  endclass

endpackage
