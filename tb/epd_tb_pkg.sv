package epd_tb_pkg;
  import epd_model_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID     = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h001;
  localparam bit [11:0] ADDR_COMMIT = 12'h002;
  localparam bit [11:0] ADDR_CTX_A  = 12'h004;
  localparam bit [11:0] ADDR_CTX_B  = 12'h005;
  localparam bit [11:0] ADDR_CTX_GO = 12'h006;
  localparam bit [31:0] ID_VALUE    = 32'h4550_4443;

  // RESPONSES
  localparam bit [1:0] KIND_GRANT  = 2'd0;
  localparam bit [1:0] KIND_BLOCK  = 2'd1;
  localparam bit [1:0] KIND_MAPPED = 2'd2;

  localparam bit [2:0] REASON_SUBFRAME    = 3'd1;
  localparam bit [2:0] REASON_CONTEXT     = 3'd2;
  localparam bit [2:0] REASON_CAP         = 3'd3;
  localparam bit [2:0] REASON_CANDIDATE   = 3'd4;
  localparam bit [2:0] REASON_CLOSE_ORDER = 3'd5;

  // CARRIER CONFIGURATION
  typedef struct {
    int cell_id;
    int crs_ports;                       // code 0, 1, 2
    int start_symbol;
    int base_prb;
    bit nzp_enable;
    int nzp_ports;                       // code 0, 1, 2
    int nzp_config;
    int nzp_isub;
    int zp_bitmap;
    int zp_isub;
    int cand [2][5];
    int dbeam [2][2];
  } carrier_cfg_t;

  // UE CONTEXT
  typedef struct {
    bit [15:0] rnti;
    int        n_id;
    bit        distributed;
    bit [23:0] bitmap;
    bit        valid;
  } context_t;

  // DCI LINK ITEM
  typedef struct {
    bit close;
    int carrier;
    int t;
    int ue;
    int set;
    int level;
    int beam;
    int gap;                             // idle cycles before it is offered
    int subframe_raw;                    // subframe field as driven when 0 or more, else from t
  } dci_item_t;

  // BEAM-WEIGHT LINK ITEM
  typedef struct {
    bit [7:0]  beam;
    bit [2:0]  word;
    bit        last;
    bit [63:0] data;
  } bw_item_t;

  // RING FRAME
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [1:0]  hop;
    logic [11:0] addr;
    logic [31:0] data;
    logic        done;
    logic        busy;
  } frame_t;

  class ring_op;
    int        id;
    frame_t    frame;
    bit        wait_before;              // sent only when nothing is outstanding
    bit        wait_after;               // nothing else is sent until it completes
    bit        complete;
    bit        aborted;
    int        retries;
    bit [31:0] rdata;
  endclass

  // CLOSED SUBFRAME
  class sub_rec;
    int         t;
    int         accept_edge;
    int         expected;
    int         got;
    int         last_edge;
    bit         retired;
    bit         dropped;
    bit         presented;
    int         alt_used;
    int         prbs [4];
    bit [511:0] re [int];
  endclass

  // GRANT AWAITING ITS CODED BITS
  class enc_grant;
    bit [1:0] carrier;
    bit [1:0] slot;
    bit [4:0] index;
    int       t;
    int       bits;
    int       beats;
    int       next;
    bit       hold;
    bit       bogus;
  endclass

  // SHARED STATE
  epd_model model;

  int    error_count = 0;
  string first_error = "";

  bit core_reset_window = 1'b1;          // ring writes to COMMIT and CTX_GO may be refused
  bit core_firmly_in_reset = 1'b0;
  bit core_firmly_running = 1'b0;
  bit pending_window = 1'b0;             // a commit or context write may still be pending
  int ctx_go_executed = 0;
  int commit_executed = 0;

  // Between two parts of a joined run the shared state takes its initial value again; the error log stays.
  function automatic void shared_restart();
    core_reset_window = 1'b1;
    core_firmly_in_reset = 1'b0;
    core_firmly_running = 1'b0;
    pending_window = 1'b0;
    ctx_go_executed = 0;
    commit_executed = 0;
  endfunction

  // REPORTING
  function automatic void fail(string check, string detail);
    error_count++;
    if (error_count == 1)
      first_error = {check, ": ", detail};
    if (error_count <= 25)
      $display("[%0t] ERROR %s: %s", $time, check, detail);
  endfunction

  function automatic void note(string text);
    $display("[%0t] note: %s", $time, text);
  endfunction

  // SUBFRAME NUMBERING
  function automatic int frame_of(int t);
    return (t / 10) % 8;
  endfunction

  function automatic int sub_of(int t);
    return t % 10;
  endfunction

  function automatic int next_t(int t, int step = 1);
    return (t + step) % 80;
  endfunction

  // REGISTER WORDS
  function automatic bit [11:0] carrier_addr(int carrier, int offset);
    return 12'(16 + 8 * carrier + offset);
  endfunction

  function automatic bit [31:0] cfg_word(carrier_cfg_t c, int offset);
    bit [31:0] w;
    w = '0;
    case (offset)
      0: begin
        w[8:0]   = 9'(c.cell_id);
        w[10:9]  = 2'(c.crs_ports);
        w[13:11] = 3'(c.start_symbol);
        w[20:14] = 7'(c.base_prb);
      end
      1: begin
        w[0]     = c.nzp_enable;
        w[2:1]   = 2'(c.nzp_ports);
        w[7:3]   = 5'(c.nzp_config);
        w[15:8]  = 8'(c.nzp_isub);
        w[25:16] = 10'(c.zp_bitmap);
      end
      2: w[7:0] = 8'(c.zp_isub);
      3, 4: begin
        for (int l = 0; l < 5; l++)
          w[4 * l +: 4] = 4'(c.cand[offset - 3][l]);
      end
      5: begin
        w[7:0]   = 8'(c.dbeam[0][0]);
        w[15:8]  = 8'(c.dbeam[0][1]);
        w[23:16] = 8'(c.dbeam[1][0]);
        w[31:24] = 8'(c.dbeam[1][1]);
      end
      default: w = '0;
    endcase
    return w;
  endfunction

  function automatic bit [31:0] ctx_a_word(context_t c);
    return {6'd0, c.distributed, 9'(c.n_id), c.rnti};
  endfunction

  function automatic bit [31:0] ctx_go_word(int set, int ue, bit valid);
    return {22'd0, valid, 1'(set), 8'(ue)};
  endfunction

  // CONFIGURATIONS
  function automatic carrier_cfg_t plain_cfg(int carrier);
    carrier_cfg_t c;
    c.cell_id = 17 + 101 * carrier;
    c.crs_ports = 1;
    c.start_symbol = 1;
    c.base_prb = 4 + 24 * carrier;
    c.nzp_enable = 1'b0;
    c.nzp_ports = 0;
    c.nzp_config = 0;
    c.nzp_isub = 0;
    c.zp_bitmap = 0;
    c.zp_isub = 0;
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < 5; l++)
        c.cand[p][l] = 8;
    for (int p = 0; p < 2; p++)
      for (int port = 0; port < 2; port++)
        c.dbeam[p][port] = 240 + 4 * carrier + 2 * p + port;
    return c;
  endfunction

  function automatic carrier_cfg_t random_cfg(int carrier);
    carrier_cfg_t c;
    c = plain_cfg(carrier);
    c.cell_id = $urandom_range(0, 503);
    c.crs_ports = $urandom_range(0, 3);
    c.start_symbol = $urandom_range(1, 4);
    c.base_prb = $urandom_range(0, 76);
    c.nzp_enable = 1'($urandom_range(0, 1));
    c.nzp_ports = $urandom_range(0, 3);
    c.nzp_config = ($urandom_range(0, 7) == 0) ? $urandom_range(10, 31) : $urandom_range(0, 7);
    c.nzp_isub = $urandom_range(0, 4);
    c.zp_bitmap = $urandom_range(0, 1023);
    c.zp_isub = $urandom_range(5, 14);
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < 5; l++)
        c.cand[p][l] = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 15);
    for (int p = 0; p < 2; p++)
      for (int port = 0; port < 2; port++)
        c.dbeam[p][port] = $urandom_range(0, 255);
    return c;
  endfunction

  // CONTEXTS
  function automatic bit [23:0] random_bitmap(int pairs, int first = 0, int count = 24);
    bit [23:0] map;
    int placed;
    map = '0;
    placed = 0;
    while (placed < pairs) begin
      int r;
      r = first + $urandom_range(0, count - 1);
      if (!map[r]) begin
        map[r] = 1'b1;
        placed++;
      end
    end
    return map;
  endfunction

  function automatic bit [23:0] range_bitmap(int first, int count);
    bit [23:0] map;
    map = '0;
    for (int r = first; r < first + count; r++)
      map[r] = 1'b1;
    return map;
  endfunction

  function automatic context_t random_context(int pairs = 0, bit [1:0] shape = 2'd2);
    context_t c;
    int sizes [3];
    sizes = '{2, 4, 8};
    if (pairs == 0)
      pairs = sizes[$urandom_range(0, 2)];
    c.rnti = 16'($urandom_range(1, 65535));
    c.n_id = $urandom_range(0, 503);
    c.distributed = (shape == 2'd2) ? 1'($urandom_range(0, 1)) : shape[0];
    c.bitmap = random_bitmap(pairs);
    c.valid = 1'b1;
    return c;
  endfunction

  // BEAM WEIGHTS
  function automatic bit [15:0] random_weight();
    case ($urandom_range(0, 9))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic bit [511:0] random_weights();
    bit [511:0] w;
    for (int i = 0; i < 32; i++)
      w[16 * i +: 16] = random_weight();
    return w;
  endfunction

  // SEARCH SPACE
  // ECCE n of a set of N pairs gives (set PRB index, EREG group) per TS 36.211 section 6.8A.1.
  function automatic int ecce_pair(int n, int pairs, bit distributed, int j);
    int step;
    if (!distributed)
      return n / 4;
    step = (pairs / 4 > 1) ? pairs / 4 : 1;
    return (n + j * step) % pairs;
  endfunction

  function automatic int ecce_group(int n, int pairs, bit distributed);
    return distributed ? n / pairs : n % 4;
  endfunction

  function automatic int first_ecce(bit [16:0] y, int level_l, int m, int m_count, int pairs);
    int necce;
    necce = 4 * pairs;
    return level_l * ((int'(y) + (m * necce) / (level_l * m_count)) % (necce / level_l));
  endfunction

  function automatic int region_pair(bit [23:0] bitmap, int index);
    int seen;
    seen = 0;
    for (int r = 0; r < 24; r++)
      if (bitmap[r]) begin
        if (seen == index)
          return r;
        seen++;
      end
    return -1;
  endfunction

endpackage
