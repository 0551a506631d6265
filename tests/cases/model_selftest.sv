module model_selftest;
  import epd_model_pkg::*;

  int passed = 0;
  int failed = 0;

  epd_model m;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic void check_grant(gnt_t g, bit [1:0] slot, bit [4:0] index, bit [4:0] ecce, bit [10:0] bits,
                                      string what);
    check(g.kind == 2'd0 && g.reason == 3'd0 && g.slot == slot && g.index == index && g.ecce == ecce &&
          g.bits == bits, $sformatf("%s: kind %0d reason %0d slot %0d index %0d ecce %0d bits %0d", what, g.kind,
          g.reason, g.slot, g.index, g.ecce, g.bits));
  endfunction

  function automatic void check_block(gnt_t g, bit [2:0] reason, string what);
    check(g.kind == 2'd1 && g.reason == reason && g.slot == 0 && g.index == 0 && g.ecce == 0 && g.bits == 0,
          $sformatf("%s: kind %0d reason %0d", what, g.kind, g.reason));
  endfunction

  function automatic bit [31:0] cell_word(int cell_id, int crs_ports, int start_symbol, int base_prb);
    return 32'(cell_id) | 32'(crs_ports) << 9 | 32'(start_symbol) << 11 | 32'(base_prb) << 14;
  endfunction

  // beam 7 typed in, others from a formula
  function automatic bit [511:0] beam_weights(int beam);
    int w_i [16] = '{-32768, 32767, 1, -1, 2, 3, 1000, -1000, 12345, -23456, 0, 0, 30000, -30000, 77, -77};
    int w_q [16] = '{-32768, 32767, 0, 1, -2, 3, 2000, 500, -12345, -8, 0, 1, 30000, 30000, -32768, 5};
    bit [511:0] w;
    for (int a = 0; a < 16; a++) begin
      if (beam != 7) begin
        w_i[a] = (beam * 1103 + a * 2029) % 65536 - 32768;
        w_q[a] = (beam * 709 + a * 4093) % 65536 - 32768;
      end
      w[32 * a +: 16] = 16'(w_i[a]);
      w[32 * a + 16 +: 16] = 16'(w_q[a]);
    end
    return w;
  endfunction

  function automatic void load_beam(int beam, int last_word);
    bit [511:0] w;
    w = beam_weights(beam);
    for (int i = 0; i < 8; i++) begin
      int word;
      word = (last_word + 1 + i) % 8;
      m.bw_write(8'(beam), 3'(word), i == 7, w[64 * word +: 64]);
    end
  endfunction

  function automatic void write_ctx(bit set, int ue, bit [15:0] rnti, int n_id, bit distributed, bit [23:0] bitmap,
                                    bit valid);
    m.ring_write(12'h004, {6'd0, distributed, 9'(n_id), rnti});
    m.ring_write(12'h005, {8'd0, bitmap});
    m.ring_write(12'h006, {22'd0, valid, set, 8'(ue)});
  endfunction

  initial begin
    gnt_t g;
    re_t res[$];
    re_t alt[$];
    bit [511:0] w;
    bit [1151:0] c;
    int k;
    int l;
    int count [16];
    bit ok;

    m = new();

    // POSITION TABLE
    check(m.position_of(0, 0) == 0, "position of (0, 0)");
    check(m.position_of(11, 4) == 59, "position of (11, 4)");
    check(m.position_of(2, 5) == 60, "position of (2, 5)");
    check(m.position_of(9, 6) == 71, "position of (9, 6)");
    check(m.position_of(0, 7) == 72, "position of (0, 7)");
    check(m.position_of(11, 11) == 131, "position of (11, 11)");
    check(m.position_of(2, 12) == 132, "position of (2, 12)");
    check(m.position_of(9, 13) == 143, "position of (9, 13)");
    check(m.position_of(0, 5) == -1 && m.position_of(11, 13) == -1 && m.position_of(6, 12) == -1, "DMRS excluded");
    m.position_kl(100, k, l);
    check(k == 4 && l == 9, "position 100 is (4, 9)");
    foreach (count[e])
      count[e] = 0;
    for (int kk = 0; kk < 12; kk++)
      for (int ll = 0; ll < 14; ll++)
        if (m.position_of(kk, ll) >= 0)
          count[m.position_of(kk, ll) % 16]++;
    ok = 1;
    foreach (count[e])
      ok &= count[e] == 9;
    check(ok, "nine positions in every EREG");

    // GOLD SEQUENCE AND HASH
    c = m.gold_bits(1637);
    check(c[63:0] == 64'hcffe88869d3d6821, $sformatf("gold c_init 1637: %h", c[63:0]));
    c = m.gold_bits(0);
    check(c[63:0] == 64'h6ac0a9a45e485840, $sformatf("gold c_init 0: %h", c[63:0]));
    c = m.gold_bits(5119);
    check(c[63:0] == 64'h2a7dd4d2f538d72d, $sformatf("gold c_init 5119: %h", c[63:0]));
    check(m.hash_y(0, 16'h1234, 0) == 17'h0e4cd, "hash set 0 RNTI 0x1234 k 0");
    check(m.hash_y(0, 16'h1234, 9) == 17'd3106, "hash set 0 RNTI 0x1234 k 9");
    check(m.hash_y(1, 16'hbeef, 4) == 17'd49851, "hash set 1 RNTI 0xbeef k 4");
    check(m.hash_y(1, 16'hffff, 9) == 17'd8365, "hash set 1 RNTI 0xffff k 9");

    // PRECODING
    w = '0;
    w[31:0] = {16'h7fff, 16'h7fff};
    w[63:32] = {16'h7fff, 16'h8000};
    w[79:64] = 16'h1;
    w[111:96] = 16'h2;
    w[143:128] = 16'h3;
    w[175:160] = 16'hffff;
    w[207:192] = 16'hfffe;
    w[239:224] = 16'hfffd;
    check(m.precode(w, 0, 1) == 512'h2fffe0001ffff0001fffffffe0002ffff0001ffff00017fffffff00007fff,
          "precode with rounding and saturation");

    // RING REGISTERS AND FIRST COMMIT
    for (int carrier = 0; carrier < 4; carrier++) begin
      m.ring_write(12'(16 + 8 * carrier), cell_word(7, 0, 1, carrier == 1 ? 40 : 10));
      m.ring_write(12'(17 + 8 * carrier), carrier == 2 ? 32'h305 : 32'h0);
      m.ring_write(12'(18 + 8 * carrier), 32'h0);
      m.ring_write(12'(19 + 8 * carrier), carrier == 3 ? 32'h12228 : 32'h12222);
      m.ring_write(12'(20 + 8 * carrier), 32'h13333);
      m.ring_write(12'(21 + 8 * carrier), 32'h1f1e1514);
    end
    check(m.ring_read(12'h000) == 32'h45504443, "ID");
    check(m.ring_read(12'h010) == 32'h28807, "CELL of carrier 0");
    check(m.ring_read(12'h018) == 32'ha0807, "CELL of carrier 1");
    m.ring_write(12'h02a, 32'hffffffff);
    check(m.ring_read(12'h02a) == 32'hff, "ZPSUB of carrier 3 masked");
    m.ring_write(12'h02a, 32'h0);
    check(m.ring_read(12'h016) == 0 && m.ring_read(12'h030) == 0 && m.ring_read(12'h003) == 0, "unused addresses");
    check(m.ring_read(12'h001) == 32'h0, "STATUS before commit");
    m.ring_write(12'h002, 32'h0);
    check(m.ring_read(12'h001) == 32'h8 && !m.commit_pending(), "first commit fills bank 1");

    // CONTEXTS AND BEAMS
    write_ctx(0, 5, 16'h1234, 101, 0, 24'h00000f, 1);
    write_ctx(1, 9, 16'hbeef, 300, 1, 24'h00ff00, 1);
    write_ctx(0, 11, 16'h0042, 7, 0, 24'h000180, 1);
    write_ctx(0, 6, 16'h0777, 1, 0, 24'h000007, 1);
    for (int i = 0; i < 5; i++)
      write_ctx(0, 20 + i, 16'(256 + i), 1, 0, 24'h3 << (2 * i), 1);
    check(m.ring_read(12'h006) == 32'h218 && m.ring_read(12'h005) == 32'h300, "CTX_GO and CTX_B read back");
    check(!m.ctx_usable(0, 6) && m.ctx_usable(0, 5) && !m.ctx_usable(1, 5), "context usable");
    load_beam(7, 2);
    load_beam(8, 7);
    load_beam(30, 0);
    load_beam(31, 5);
    m.bw_settled();

    // SUBFRAMES 3 AND 4
    g = m.request(0, 0, 3, 5, 0, 0, 7);
    check_grant(g, 0, 0, 5, 64, "first L1 grant");
    check(g.carrier == 0 && g.frame == 0 && g.subframe == 3 && g.ue == 5 && g.set == 0 && g.level == 0,
          "grant echoes the request");
    check_grant(m.request(0, 0, 3, 5, 0, 0, 8), 0, 1, 13, 64, "second L1 grant takes candidate 1");
    g = m.request(0, 0, 3, 5, 0, 0, 7);
    check_block(g, 3'd4, "third L1 request finds no candidate");
    check(g.ue == 5 && g.subframe == 3, "block echoes the request");
    check_block(m.request(0, 0, 3, 6, 0, 0, 7), 3'd2, "three PRB pairs are not usable");
    check_block(m.request(0, 0, 5, 5, 0, 0, 7), 3'd1, "subframe 5 is not next");
    check_grant(m.request(0, 0, 3, 9, 1, 1, 0), 0, 2, 28, 128, "distributed L2 grant");
    check_grant(m.request(2, 0, 3, 5, 0, 2, 7), 0, 0, 4, 236, "L4 grant with 8-port CSI-RS");
    check(m.grant_bits(2, 0, 0) == 236 && m.grant_bits(2, 0, 1) == 0, "grant_bits");
    check_grant(m.request(1, 0, 4, 11, 0, 1, 3), 1, 0, 6, 126, "request opens subframe 4");
    ok = m.close(0, 4, g);
    check(ok && g.kind == 1 && g.reason == 5 && g.frame == 0 && g.subframe == 4 && g.ue == 0 && g.carrier == 0,
          "close of the newer open subframe is blocked");
    check_block(m.request(0, 0, 6, 5, 0, 0, 7), 3'd1, "no third open subframe");

    // grant cap on carrier 3
    ok = 1;
    for (int i = 0; i < 32; i++) begin
      g = m.request(3, 0, 4, 8'(20 + i / 8), 0, 0, 1);
      ok &= g.kind == 0 && g.slot == 1 && g.index == 5'(i);
    end
    check(ok, "32 grants on carrier 3");
    check_block(m.request(3, 0, 4, 24, 0, 0, 1), 3'd3, "33rd grant hits the cap");
    check_block(m.request(3, 0, 4, 6, 0, 0, 1), 3'd2, "context is checked before the cap");
    check_grant(m.request(0, 0, 4, 24, 0, 0, 1), 1, 0, 4, 62, "cap is per carrier");

    // COMMITS WHILE SUBFRAMES ARE IN FLIGHT
    m.ring_write(12'h010, cell_word(7, 0, 2, 10));
    m.ring_write(12'h002, 32'h0);
    check(m.ring_read(12'h001) == 32'h0, "second commit fills the free bank 0");
    m.ring_write(12'h002, 32'h0);
    check(m.ring_read(12'h001) == 32'h1 && m.commit_pending(), "third commit waits for bank 1");

    // MAPPING OF SUBFRAME 3
    check(m.close(0, 3, g) == 0, "close of subframe 3");
    m.cb_beat(0, 0, 0, 1, 64'h0);
    m.cb_beat(0, 0, 1, 1, '1);
    m.cb_beat(0, 0, 2, 0, 64'h0123456789abcdef);
    m.cb_beat(0, 0, 2, 1, 64'h0123456789abcdef);
    for (int i = 0; i < 4; i++)
      m.cb_beat(2, 0, 0, i == 3, 64'h0);
    m.cb_beat(0, 2, 0, 1, '1);
    m.cb_beat(0, 0, 9, 1, '1);
    check(m.expected_re_count(0, 3) == 246, "RE count of subframe 3");
    m.expected_res(0, 3, res, alt);
    check(res.size() == 246 && alt.size() == 246, $sformatf("%0d REs expected", res.size()));
    if (res.size() == 246) begin
      check(res[0].addr == 17'h885 && res[0].data == 512'hffc600335ab85a4c8000000000008000ffffffff00000000bf3c40cf44320000fbdb0162fd3df7b70000fffc00030000ffff00000001ffff0000800000007fff,
            "first RE of grant 0");
      check(res[32].addr == 17'h89d && res[32].data == 512'h97cbbba6471b5fc141684ed93bb53df036012d07304e1c1e2a9a0b3524e7fa4d1f33e9641980d87b13ccc7920e19b6a90866a5c002b294d8fcff83eff74b8000,
            "first RE of grant 1, coded bits all ones");
      check(res[63].addr == 17'h68a3 && res[63].data == 512'hbba668355fc1b8e54ed9be983df0c44b2d07c9ff1c1ecfb20b35d566fa4ddb19e964e0cdd87be680c792ec34b6a9f1e7a5c0f79a94d8fd4e83ef0301800008b5,
            "last RE of grant 1");
      check(res[64].addr == 17'h8f3 && res[64].data == 512'h29c27fff18d97fff07f07ffff7077fffe61f7fff7fffe7a37951ed576868f30a577ff8be4696fe7135ae042524c509d813dc0f8c02f3153ff20a1af2e12220a6,
            "first RE of the distributed grant, port 107 beam");
      check(res[66].addr == 17'h90f && res[66].data == 512'h7fffd13d7fffe2267ffff30f7fff03f77fff14e0e8ba8000ee6d81aef4219297f9d4a37fff88b468053bc5510aefd63a10a2e7231656f80c1c0908f421bc19dd,
            "third RE of the distributed grant, port 109 beam");
      check(res[245].addr[16:15] == 2'd2, "carrier 2 comes last");
      ok = 1;
      foreach (res[i])
        ok &= alt[i] == res[i];
      check(ok, "no alternative without a beam commit");
    end
    m.mapped(0, 3);
    check(m.commit_pending(), "commit still waits for subframe 4");

    // SUBFRAME 5 ON BANK 0
    check_block(m.request(1, 0, 5, 11, 0, 1, 3), 3'd4, "centre six PRBs preset in subframe 5");
    check_grant(m.request(0, 0, 5, 5, 0, 2, 7), 0, 0, 12, 228, "start symbol 2 from bank 0");
    check(m.close(0, 4, g) == 0, "close of subframe 4");
    m.mapped(0, 4);
    check(m.ring_read(12'h001) == 32'h8 && !m.commit_pending(), "third commit done after subframe 4");

    // BEAM COMMIT DURING MAPPING
    check(m.close(0, 5, g) == 0, "close of subframe 5");
    w = beam_weights(77);
    for (int i = 0; i < 8; i++)
      m.bw_write(7, 3'(i), i == 7, w[64 * i +: 64]);
    for (int i = 0; i < 4; i++)
      m.cb_beat(0, 0, 0, i == 3, 64'h0);
    m.mapped(0, 5);
    load_beam(7, 4);
    m.expected_res(0, 5, res, alt);
    check(res.size() == 114, "RE count of subframe 5");
    if (res.size() == 114) begin
      check(res[0].addr == 17'h109c && alt[0].addr == 17'h109c, "first RE of subframe 5");
      check(res[0].data == 512'hfe48a00703fcb0f009afc1d90f63d2c21516e3ab1ac9f493207d057c263016652be4274e31973837374b49203cfe5a0842b16af19361c6d69914d7bf9ec8e8a8,
            "new weights in res");
      check(alt[0].data == 512'hffc600335ab85a4c8000000000008000ffffffff00000000bf3c40cf44320000fbdb0162fd3df7b70000fffc00030000ffff00000001ffff0000800000007fff,
            "weights at the close in alt");
      check(alt[1].addr == 17'h109d && alt[1].data == 512'h33003a5a4ca54800007fff80000000ffff00010000000040cf40c40000bbce01620425f7b702c3fffc00000000fffd00000001ffffffff800000007fff0000,
            "second RE of subframe 5 in alt");
    end

    // CORE RESET
    m.reset_core();
    check(m.ring_read(12'h001) == 32'h8 && m.ring_read(12'h010) == cell_word(7, 0, 2, 10), "reset keeps banks");
    check_block(m.request(0, 2, 7, 5, 0, 0, 7), 3'd2, "any subframe after reset, contexts invalid");
    check_block(m.request(0, 2, 9, 5, 0, 0, 7), 3'd1, "subframe 29 is not next");
    ok = m.close(2, 8, g);
    check(ok && g.reason == 5, "close of an unopened subframe is blocked");
    check(m.close(2, 7, g) == 0, "close of subframe 27");
    m.mapped(2, 7);
    check(m.close(2, 9, g) == 1 && g.reason == 5, "close skips no subframe");
    check(m.close(2, 8, g) == 0, "close of the next subframe opens it");
    m.mapped(2, 8);

    // WRAP FROM 79 TO 0
    m.reset_core();
    write_ctx(0, 5, 16'h1234, 101, 0, 24'h00000f, 1);
    check(m.request(0, 7, 9, 5, 0, 0, 7).kind == 0, "subframe 79 after reset");
    check(m.request(0, 0, 0, 5, 0, 0, 7).kind == 0, "subframe 0 follows 79");
    check_block(m.request(0, 0, 1, 5, 0, 0, 7), 3'd1, "two subframes open");

    // COMMIT CUT SHORT BY A CORE RESET
    m.ring_write(12'h010, cell_word(7, 0, 3, 10));
    m.ring_write(12'h002, 32'h0);
    m.ring_write(12'h010, cell_word(7, 0, 4, 10));
    m.ring_write(12'h002, 32'h0);
    check(m.ring_read(12'h001) == 32'h1, "commit waits for bank 1");
    m.reset_core();
    check(m.ring_read(12'h001) == 32'h8, "reset completes the waiting commit");
    check(m.sync_bank_in_force(0), "bank before a commit cut short by the reset is accepted");
    check(m.ring_read(12'h001) == 32'h0, "bank 0 in force as read");
    write_ctx(0, 5, 16'h1234, 101, 0, 24'h00000f, 1);
    check_grant(m.request(0, 1, 3, 5, 0, 2, 7), 0, 0, 4, 204, "dropped commit leaves start symbol 3");

    // BANK IN FORCE AFTER A CORE RESET
    m.reset_core();
    check(!m.sync_bank_in_force(1), "bank changed by a reset with no commit taken is refused");
    check(m.ring_read(12'h001) == 32'h8, "refused bank is taken as read");
    m.ring_write(12'h010, cell_word(7, 0, 2, 10));
    m.ring_write(12'h002, 32'h0);
    m.commit_settled();
    m.reset_core();
    check(!m.sync_bank_in_force(1), "commit shown in force by STATUS is not undone");
    m.reset_core();
    m.ring_write(12'h002, 32'h0);
    check(m.ring_read(12'h001) == 32'h0, "commit after the reset fills bank 0");
    check(!m.sync_bank_in_force(1), "commit written after the reset is not undone");
    m.ring_write(12'h002, 32'h0);
    m.reset_core();
    check(m.sync_bank_in_force(1) && m.ring_read(12'h001) == 32'h8, "commit taken before the reset may be dropped");
    m.ring_write(12'h002, 32'h0);
    m.reset_core();
    check(m.sync_bank_in_force(0), "commit taken before the reset may complete");
    m.reset_core();
    check(!m.sync_bank_in_force(1), "commit seen completed is not undone at the next reset");

    // BANK IN FORCE AFTER POWER-UP
    m = new();
    check(m.sync_bank_in_force(1) && m.ring_read(12'h001) == 32'h8, "bank 1 learnt before the first commit");
    m.ring_write(12'h002, 32'h0);
    check(m.ring_read(12'h001) == 32'h0, "first commit fills bank 0");
    m = new();
    m.ring_write(12'h002, 32'h0);
    check(!m.sync_bank_in_force(0), "bank is not learnt once a commit has been taken");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model self-test failed");
  end

endmodule
