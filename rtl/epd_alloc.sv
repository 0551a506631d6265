// Allocator unit: subframe slots, search-space candidates, the one-cycle blocking check and grant records.
module epd_alloc
  import epd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // DCI LINK
  input  logic                dci_valid,
  output logic                dci_ready,
  input  logic                dci_close,
  input  logic [1:0]          dci_carrier,
  input  logic [2:0]          dci_frame,
  input  logic [3:0]          dci_subframe,
  input  logic [7:0]          dci_ue,
  input  logic                dci_set,
  input  logic [2:0]          dci_level,
  input  logic [7:0]          dci_beam,

  // GRANT LINK
  output logic                gnt_valid,
  input  logic                gnt_ready,
  output logic [1:0]          gnt_kind,
  output logic [2:0]          gnt_reason,
  output logic [1:0]          gnt_carrier,
  output logic [2:0]          gnt_frame,
  output logic [3:0]          gnt_subframe,
  output logic [7:0]          gnt_ue,
  output logic                gnt_set,
  output logic [2:0]          gnt_level,
  output logic [1:0]          gnt_slot,
  output logic [4:0]          gnt_index,
  output logic [4:0]          gnt_ecce,
  output logic [10:0]         gnt_bits,

  // HASH UNIT
  input  logic                hash_ready,
  output logic                sf_open,
  output logic [6:0]          sf_open_t,
  output logic                lookup_valid,
  output logic [7:0]          lookup_ue,
  output logic                lookup_set,
  output logic [6:0]          lookup_t,
  input  logic                ctx_usable,
  input  logic [16:0]         ctx_y,
  input  logic [23:0]         ctx_bitmap,
  input  logic                ctx_dist,
  input  logic [8:0]          ctx_nid,

  // CONFIGURATION
  input  logic [CFG_BITS-1:0] cfg_bank0,
  input  logic [CFG_BITS-1:0] cfg_bank1,
  input  logic                cfg_in_force,
  output logic [1:0]          bank_busy,

  // SLOTS AND RECORDS
  output logic [5:0]          slot_state,
  output logic [20:0]         slot_t,
  output logic [2:0]          slot_bank,
  output logic [71:0]         slot_grants,
  output logic                map_start,
  output logic [1:0]          map_slot,
  input  logic                map_done,
  input  logic [3:0]          rec_req,
  input  logic [27:0]         rec_addr,
  output logic [3:0]          rec_gnt,
  output logic [255:0]        rec_data
);

  localparam int LAST = 7;                    // stage that writes the record and sends the response
  localparam int QUEUE_DEPTH = 11;
  localparam int CREDITS = QUEUE_DEPTH + 1;   // queue entries and the grant link register

  // ITEM FIELDS CARRIED DOWN THE PIPELINE
  typedef struct packed {
    logic       close;
    logic       served;     // request for an open or opening subframe
    logic       opens;
    logic       closes;
    logic [1:0] slot;
    logic       bank;       // configuration bank
    logic       parity;     // occupancy bank, t[0]
    logic [1:0] carrier;
    logic [2:0] frame;
    logic [3:0] subframe;
    logic [7:0] ue;
    logic       set;
    logic [2:0] level;
    logic [7:0] beam;
  } travel_t;

  localparam int TRAVEL_BITS = 37;

  // CONTEXT FIELDS FROM STAGE 5 TO THE RECORD
  typedef struct packed {
    logic        usable;
    logic        distributed;
    logic [8:0]  nid;
    logic [23:0] bitmap;
  } context_t;

  localparam int CONTEXT_BITS = 35;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  reason;
    logic [1:0]  carrier;
    logic [2:0]  frame;
    logic [3:0]  subframe;
    logic [7:0]  ue;
    logic        set;
    logic [2:0]  level;
    logic [1:0]  slot;
    logic [4:0]  index;
    logic [4:0]  ecce;
    logic [10:0] bits;
  } response_t;

  localparam int RESPONSE_BITS = 49;

  // INPUT REGISTER
  // The register loads in every cycle where dci_ready could be high, so the link's fields reach
  // flops without logic in between. dci_ready drops for a cycle after each close, which is the
  // only item that can wait here.
  logic       ready;
  logic       accept;
  logic       in_valid;
  logic       in_stall;
  logic       in_take;
  logic       in_close;
  logic [1:0] in_carrier;
  logic [2:0] in_frame;
  logic [3:0] in_subframe;
  logic [7:0] in_ue;
  logic       in_set;
  logic [2:0] in_level;
  logic [7:0] in_beam;

  assign dci_ready = ready && !rst && hash_ready;
  assign accept = dci_valid && dci_ready;
  assign in_take = in_valid && !in_stall;

  epd_alloc_stage #(.WIDTH(30)) u_input (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ready),
    .d       ({dci_close, dci_carrier, dci_frame, dci_subframe, dci_ue, dci_set, dci_level, dci_beam}),
    .q       ({in_close, in_carrier, in_frame, in_subframe, in_ue, in_set, in_level, in_beam})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept || in_stall;
    end
  end

  // CREDITS
  // Every accepted item holds a credit until its response leaves. A close that takes effect keeps
  // its credit for the MAPPED response, so the queue has room for that one as well.
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic       pop;
  logic       push;
  logic       push_mapped;
  logic       mapped_pending;

  assign pop = gnt_valid && gnt_ready;
  assign outstanding_next = outstanding + 4'(accept) - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 4'd0;
      ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      ready <= (outstanding_next < 4'(CREDITS)) && !(accept && dci_close) && !in_stall && !map_done;
    end
  end

  // MAPPED RESPONSE
  // It waits for a cycle in which the last stage sends nothing, so that it never delays a grant.
  // dci_ready drops for one cycle at map_done, and that gap reaches the last stage within eight
  // cycles. The slot is free only once the response has been taken on gnt_*, as the scheduler
  // may not close again before it has seen the report.
  logic mapped_sent;

  assign push_mapped = mapped_pending && !push;

  always_ff @(posedge clk) begin
    if (rst) begin
      mapped_sent <= 1'b0;
    end else begin
      mapped_sent <= gnt_valid && gnt_ready && (gnt_kind == KIND_MAPPED);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mapped_pending <= 1'b0;
    end else if (map_done) begin
      mapped_pending <= 1'b1;
    end else if (push_mapped) begin
      mapped_pending <= 1'b0;
    end
  end

  // SUBFRAME DECISION (STAGE 0)
  logic       decide_served;
  logic       decide_opens;
  logic       decide_closes;
  logic [1:0] decide_slot;
  logic       decide_bank;
  logic [6:0] decide_t;
  travel_t    travel [1:LAST];
  logic [LAST:1] stage_valid;
  logic [2:0] mapped_frame;
  logic [3:0] mapped_subframe;

  epd_alloc_subframe u_subframe (
    .clk             (clk),
    .rst             (rst),
    .cfg_in_force    (cfg_in_force),
    .in_valid        (in_valid),
    .in_close        (in_close),
    .in_frame        (in_frame),
    .in_subframe     (in_subframe),
    .in_stall        (in_stall),
    .decide_served   (decide_served),
    .decide_opens    (decide_opens),
    .decide_closes   (decide_closes),
    .decide_slot     (decide_slot),
    .decide_bank     (decide_bank),
    .decide_t        (decide_t),
    .end_valid       (stage_valid[LAST]),
    .end_opens       (travel[LAST].opens),
    .end_closes      (travel[LAST].closes),
    .end_slot        (travel[LAST].slot),
    .end_frame       (travel[LAST].frame),
    .end_subframe    (travel[LAST].subframe),
    .mapped          (mapped_sent),
    .map_start       (map_start),
    .map_slot        (map_slot),
    .mapped_frame    (mapped_frame),
    .mapped_subframe (mapped_subframe),
    .slot_state      (slot_state),
    .slot_t          (slot_t),
    .slot_bank       (slot_bank),
    .bank_busy       (bank_busy),
    .sf_open         (sf_open),
    .sf_open_t       (sf_open_t)
  );

  // PIPELINE
  travel_t decided;

  always_comb begin
    decided.close = in_close;
    decided.served = decide_served;
    decided.opens = decide_opens;
    decided.closes = decide_closes;
    decided.slot = decide_slot;
    decided.bank = decide_bank;
    decided.parity = decide_t[0];
    decided.carrier = in_carrier;
    decided.frame = in_frame;
    decided.subframe = in_subframe;
    decided.ue = in_ue;
    decided.set = in_set;
    decided.level = in_level;
    decided.beam = in_beam;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], in_take};
    end
  end

  epd_alloc_stage #(.WIDTH(TRAVEL_BITS + 7)) u_stage1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       ({decided, decide_t}),
    .q       ({travel[1], lookup_t})
  );

  for (genvar stage = 2; stage <= LAST; stage++) begin : carry
    epd_alloc_stage #(.WIDTH(TRAVEL_BITS)) u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid[stage - 1]),
      .d       (travel[stage - 1]),
      .q       (travel[stage])
    );
  end

  // HASH LOOKUP (STAGE 1)
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_take && decide_served;
    end
  end

  assign lookup_ue = travel[1].ue;
  assign lookup_set = travel[1].set;

  // RES PER EREG GROUP (STAGES 1 TO 4)
  context_t        context_info [5:LAST];
  logic [3:0][5:0] group_count;
  logic [1:0][6:0] pair_count;
  logic [7:0]      all_count;
  logic [1:0]      log_n;

  epd_alloc_skip u_skip (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[4:1]),
    .cfg         (carrier_cfg(travel[1].bank ? cfg_bank1 : cfg_bank0, travel[1].carrier)),
    .t           (lookup_t),
    .group_count (group_count),
    .pair_count  (pair_count),
    .all_count   (all_count)
  );

  // CANDIDATES (STAGE 4)
  logic [7:0]       cand_exists;
  logic [2:0]       size_fits;
  logic [2:0][7:0][4:0] ecce_by_size;
  logic [23:0][2:0] pair_index;
  logic [23:0]      centre;
  logic [2:0]       key_mask;
  logic [1:0]       group_mask;
  logic [2:0]       pair_mask;
  logic             double_step;

  epd_alloc_candidate u_candidate (
    .clk           (clk),
    .scan_en       (scan_en),
    .cfg_bank0     (cfg_bank0),
    .cfg_bank1     (cfg_bank1),
    .early_valid   (stage_valid[3]),
    .early_bank    (travel[3].bank),
    .early_carrier (travel[3].carrier),
    .early_set     (travel[3].set),
    .early_level   (travel[3].level),
    .valid         (stage_valid[4]),
    .eligible      (stage_valid[4] && travel[4].served),
    .bank          (travel[4].bank),
    .carrier       (travel[4].carrier),
    .level         (travel[4].level),
    .subframe      (travel[4].subframe),
    .ctx_usable    (ctx_usable),
    .ctx_y_low     (ctx_y[4:0]),
    .ctx_bitmap    (ctx_bitmap),
    .ctx_dist      (ctx_dist),
    .ctx_nid       (ctx_nid),
    .cand_exists   (cand_exists),
    .size_fits     (size_fits),
    .ecce_by_size  (ecce_by_size),
    .pair_index    (pair_index),
    .centre        (centre),
    .key_mask      (key_mask),
    .group_mask    (group_mask),
    .pair_mask     (pair_mask),
    .double_step   (double_step),
    .usable        (context_info[5].usable),
    .log_n         (log_n),
    .distributed   (context_info[5].distributed),
    .nid           (context_info[5].nid),
    .bitmap        (context_info[5].bitmap)
  );

  for (genvar stage = 6; stage <= LAST; stage++) begin : carry_context
    epd_alloc_stage #(.WIDTH(CONTEXT_BITS)) u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid[stage - 1]),
      .d       (context_info[stage - 1]),
      .q       (context_info[stage])
    );
  end

  // MASKS (STAGE 5)
  logic [7:0]            cand_valid;
  logic [7:0][4:0]       check_ecce;
  logic [23:0]           check_centre;
  logic [3:0][5:0]       check_group_count;
  logic [1:0][6:0]       check_pair_count;
  logic [7:0]            check_all_count;
  logic [1:0]            check_log_n;
  logic [7:0][3:0][1:0][3:0] group_select;
  logic [7:0][3:0][23:0] row_pairs;

  epd_alloc_mask u_mask (
    .clk           (clk),
    .scan_en       (scan_en),
    .valid         (stage_valid[5]),
    .cand_exists   (cand_exists),
    .size_fits     (size_fits),
    .ecce_by_size  (ecce_by_size),
    .pair_index    (pair_index),
    .key_mask      (key_mask),
    .group_mask    (group_mask),
    .pair_mask     (pair_mask),
    .double_step   (double_step),
    .log_n         (log_n),
    .distributed   (context_info[5].distributed),
    .bitmap        (context_info[5].bitmap),
    .cand_valid    (cand_valid),
    .cand_ecce_out (check_ecce),
    .group_select  (group_select),
    .row_pairs     (row_pairs)
  );

  epd_alloc_stage #(.WIDTH(72)) u_stage6_sizes (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[5]),
    .d       ({centre, group_count, pair_count, all_count, log_n}),
    .q       ({check_centre, check_group_count, check_pair_count, check_all_count, check_log_n})
  );

  // CHECK AND UPDATE (STAGE 6)
  logic       granted;
  logic       capped;
  logic [4:0] grant_ecce;
  logic [10:0] grant_bits;
  logic [4:0] grant_index;

  epd_alloc_check u_check (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .select_uses    (stage_valid[5] && travel[5].served),
    .select_opens   (stage_valid[5] && travel[5].opens),
    .select_carrier (travel[5].carrier),
    .select_parity  (travel[5].parity),
    .cand_valid     (cand_valid),
    .cand_ecce      (check_ecce),
    .group_select   (group_select),
    .row_pairs      (row_pairs),
    .centre         (check_centre),
    .level          (travel[6].level),
    .distributed    (context_info[6].distributed),
    .log_n          (check_log_n),
    .group_count    (check_group_count),
    .pair_count     (check_pair_count),
    .all_count      (check_all_count),
    .granted        (granted),
    .capped         (capped),
    .grant_ecce     (grant_ecce),
    .grant_bits     (grant_bits),
    .grant_index    (grant_index)
  );

  // RECORD (STAGE 7)
  context_t   info;
  logic       writes;

  assign info = context_info[LAST];
  assign writes = stage_valid[LAST] && travel[LAST].served && granted;

  epd_alloc_record u_record (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .select_uses    (stage_valid[6] && travel[6].served),
    .select_opens   (stage_valid[6] && travel[6].opens),
    .select_carrier (travel[6].carrier),
    .select_parity  (travel[6].parity),
    .write          (writes),
    .carrier        (travel[LAST].carrier),
    .slot           (travel[LAST].slot),
    .index          (grant_index),
    .ecce           (grant_ecce),
    .bits           (grant_bits),
    .level          (travel[LAST].level),
    .set            (travel[LAST].set),
    .beam           (travel[LAST].beam),
    .distributed    (info.distributed),
    .nid            (info.nid),
    .bitmap         (info.bitmap),
    .clear          (stage_valid[LAST] && travel[LAST].opens),
    .clear_slot     (travel[LAST].slot),
    .slot_grants    (slot_grants),
    .rec_req        (rec_req),
    .rec_addr       (rec_addr),
    .rec_gnt        (rec_gnt),
    .rec_data       (rec_data)
  );

  // RESPONSE
  response_t response;
  response_t mapped;
  response_t link;
  logic      link_valid;

  assign push = stage_valid[LAST] && !travel[LAST].closes;

  always_comb begin
    response = '0;
    response.frame = travel[LAST].frame;
    response.subframe = travel[LAST].subframe;
    if (travel[LAST].close) begin
      response.kind = KIND_BLOCK;
      response.reason = REASON_CLOSE_ORDER;
    end else begin
      response.carrier = travel[LAST].carrier;
      response.ue = travel[LAST].ue;
      response.set = travel[LAST].set;
      response.level = travel[LAST].level;
      if (writes) begin
        response.kind = KIND_GRANT;
        response.reason = REASON_NONE;
        response.slot = travel[LAST].slot;
        response.index = grant_index;
        response.ecce = grant_ecce;
        response.bits = grant_bits;
      end else begin
        response.kind = KIND_BLOCK;
        if (!travel[LAST].served) begin
          response.reason = REASON_SUBFRAME;
        end else if (!info.usable) begin
          response.reason = REASON_CONTEXT;
        end else if (capped) begin
          response.reason = REASON_CAP;
        end else begin
          response.reason = REASON_CANDIDATE;
        end
      end
    end
  end

  always_comb begin
    mapped = '0;
    mapped.kind = KIND_MAPPED;
    mapped.frame = mapped_frame;
    mapped.subframe = mapped_subframe;
  end

  epd_alloc_response #(
    .WIDTH (RESPONSE_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_response (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (push || push_mapped),
    .push_data   (push ? response : mapped),
    .gnt_ready   (gnt_ready),
    .gnt_valid   (link_valid),
    .gnt_data    (link)
  );

  assign gnt_valid = link_valid && !rst;

  // The link register has no reset, so the kind is held at zero while the port's valid is low.
  assign gnt_kind = link.kind & {2{gnt_valid}};
  assign gnt_reason = link.reason;
  assign gnt_carrier = link.carrier;
  assign gnt_frame = link.frame;
  assign gnt_subframe = link.subframe;
  assign gnt_ue = link.ue;
  assign gnt_set = link.set;
  assign gnt_level = link.level;
  assign gnt_slot = link.slot;
  assign gnt_index = link.index;
  assign gnt_ecce = link.ecce;
  assign gnt_bits = link.bits;

endmodule
