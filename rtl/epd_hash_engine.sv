// Background work on the UE contexts: the clear after reset, the hash sweep and context writes.
module epd_hash_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SUBFRAME OPENINGS
  input  logic        sf_open,
  input  logic [6:0]  sf_open_t,
  output logic        hash_ready,

  // CONTEXT WRITES
  input  logic        ctxw_valid,
  output logic        ctxw_ready,
  input  logic [7:0]  ctxw_ue,
  input  logic        ctxw_set,
  input  logic        ctxw_enable,
  input  logic [15:0] ctxw_rnti,
  input  logic [8:0]  ctxw_nid,
  input  logic        ctxw_dist,
  input  logic [23:0] ctxw_bitmap,
  output logic        ctxw_done,

  // MACRO REQUESTS
  output logic        eng_read,
  output logic        eng_write,
  output logic        eng_clear,
  output logic        eng_write_state,
  output logic        eng_first,
  output logic        eng_set,
  output logic [7:0]  eng_ue,
  output logic [6:0]  eng_t,
  output logic [15:0] eng_rnti,
  output logic [8:0]  eng_nid,
  output logic        eng_dist,
  output logic [23:0] eng_bitmap,
  output logic        eng_valid,
  output logic [5:0]  eng_tag0,
  output logic [5:0]  eng_tag1,
  output logic [16:0] eng_y0,
  output logic [16:0] eng_y1,
  input  logic        eng_grant,

  // READ DATA OF THE FIRST READ OF AN ENTRY
  input  logic        capture,
  input  logic [15:0] capture_rnti,
  input  logic [8:0]  capture_nid,
  input  logic        capture_dist,
  input  logic [23:0] capture_bitmap,
  input  logic        capture_valid,
  input  logic [5:0]  capture_tag0,
  input  logic [5:0]  capture_tag1,
  input  logic [16:0] capture_y0,
  input  logic [16:0] capture_y1,

  // HASH RESULTS
  input  logic        result,
  input  logic        result_half,
  input  logic [5:0]  result_tag,
  input  logic [16:0] result_y
);

  // Subframe tags run from 0 to 39; this one never matches.
  localparam logic [5:0] NO_TAG = 6'h3f;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    PLACE,
    READ,
    WAIT,
    WRITE,
    CHECK
  } state_t;

  state_t      state;
  logic [7:0]  clear_index;
  logic        ready_q;
  logic        done_q;

  logic [1:0]  open_valid;
  logic [6:0]  open_t [2];

  logic [1:0]  sweep_pending;
  logic        sweep_active;
  logic        sweep_half;
  logic [6:0]  sweep_t;
  logic [8:0]  sweep_index;

  logic        job_ring;
  logic        job_enable;
  logic        job_set;
  logic [7:0]  job_ue;
  logic [1:0]  target_mask;
  logic [6:0]  target_t [2];
  logic [1:0]  read_mask;
  logic [1:0]  result_mask;
  logic        first;
  logic        reopened;

  logic [15:0] hold_rnti;
  logic [8:0]  hold_nid;
  logic        hold_dist;
  logic [23:0] hold_bitmap;
  logic        hold_valid;
  logic [5:0]  hold_tag [2];
  logic [16:0] hold_y [2];

  logic        accept;
  logic        read_half;
  logic        sample;
  logic        mark;
  logic        skip_write;
  logic        entry_end;
  logic        hold_enable;
  logic        hold_clk;
  logic        start_sweep;
  logic        next_half;

  assign hash_ready = ready_q && !rst;
  assign ctxw_ready = ready_q && (state == IDLE) && !rst;
  assign ctxw_done = done_q;
  assign accept = ctxw_valid && ctxw_ready;

  // ENTRY CONTROL
  assign read_half = !read_mask[0];
  // Openings after the sample are remembered and looked at once the entry is written; an opening in that very
  // cycle makes the check wait one more cycle for its subframe register.
  assign sample = ((state == PLACE) && eng_grant && job_enable && (open_valid != 2'b00))
               || ((state == CHECK) && !sf_open && reopened);
  assign mark = ((state == PLACE) && eng_grant) || sample;
  assign skip_write = !job_ring && !hold_valid;
  assign entry_end = (state == WRITE) && (eng_grant || skip_write);
  assign start_sweep = (state == IDLE) && !accept && !sweep_active && (sweep_pending != 2'b00);
  assign next_half = !sweep_pending[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      clear_index <= '0;
      ready_q <= 1'b0;
      done_q <= 1'b0;
      open_valid <= '0;
      sweep_pending <= '0;
      sweep_active <= 1'b0;
    end else begin
      done_q <= 1'b0;

      // SUBFRAME TRACKING
      if (sf_open) begin
        open_valid[sf_open_t[0]] <= 1'b1;
        open_t[sf_open_t[0]] <= sf_open_t;
        sweep_pending[sf_open_t[0]] <= 1'b1;
      end

      if (mark) begin
        reopened <= sf_open;
      end else if (sf_open) begin
        reopened <= 1'b1;
      end

      if (sample) begin
        target_mask <= open_valid;
        read_mask <= open_valid;
        result_mask <= '0;
        first <= 1'b1;
        target_t <= open_t;
      end

      // SWEEP START AND ADVANCE
      if (start_sweep) begin
        sweep_active <= 1'b1;
        sweep_half <= next_half;
        sweep_t <= open_t[next_half];
        sweep_pending[next_half] <= sf_open && (sf_open_t[0] == next_half);
        sweep_index <= '0;
      end

      if (entry_end && !job_ring) begin
        if (sweep_pending[sweep_half]) begin
          sweep_t <= open_t[sweep_half];
          sweep_pending[sweep_half] <= sf_open && (sf_open_t[0] == sweep_half);
          sweep_index <= '0;
        end else if (sweep_index == 9'd511) begin
          sweep_active <= 1'b0;
        end else begin
          sweep_index <= sweep_index + 9'd1;
        end
      end

      // RESULTS
      if (result) begin
        result_mask[result_half] <= 1'b1;
      end

      case (state)
        CLEAR: begin
          if (eng_grant) begin
            clear_index <= clear_index + 8'd1;
            if (clear_index == 8'd255) begin
              ready_q <= 1'b1;
              state <= IDLE;
            end
          end
        end

        IDLE: begin
          if (accept) begin
            job_ring <= 1'b1;
            job_enable <= ctxw_enable;
            job_set <= ctxw_set;
            job_ue <= ctxw_ue;
            state <= PLACE;
          end else if (sweep_active) begin
            job_ring <= 1'b0;
            job_set <= sweep_index[8];
            job_ue <= sweep_index[7:0];
            target_mask <= 2'b01 << sweep_half;
            read_mask <= 2'b01 << sweep_half;
            result_mask <= '0;
            first <= 1'b1;
            target_t[sweep_half] <= sweep_t;
            state <= READ;
          end
        end

        PLACE: begin
          if (eng_grant) begin
            if (sample) begin
              state <= READ;
            end else if (job_enable) begin
              state <= CHECK;
            end else begin
              done_q <= 1'b1;
              state <= IDLE;
            end
          end
        end

        READ: begin
          if (eng_grant) begin
            read_mask[read_half] <= 1'b0;
            first <= 1'b0;
            if (read_mask != 2'b11) begin
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          if (result_mask == target_mask) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          if (entry_end) begin
            state <= job_ring ? CHECK : IDLE;
          end
        end

        CHECK: begin
          if (sample) begin
            state <= READ;
          end else if (!sf_open) begin
            done_q <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD CONTEXT
  // Loaded from the ring write, then from the first read of each entry, and updated by each hash result.
  assign hold_enable = accept || capture || result;

  epd_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (accept) begin
      hold_rnti <= ctxw_rnti;
      hold_nid <= ctxw_nid;
      hold_dist <= ctxw_dist;
      hold_bitmap <= ctxw_bitmap;
    end else if (capture) begin
      hold_rnti <= capture_rnti;
      hold_nid <= capture_nid;
      hold_dist <= capture_dist;
      hold_bitmap <= capture_bitmap;
      hold_valid <= capture_valid;
      hold_tag[0] <= capture_tag0;
      hold_tag[1] <= capture_tag1;
      hold_y[0] <= capture_y0;
      hold_y[1] <= capture_y1;
    end else if (result) begin
      hold_tag[result_half] <= result_tag;
      hold_y[result_half] <= result_y;
    end
  end

  // MACRO REQUESTS
  // A ring write first places the new context as not valid with no tags, reads it back through the hash
  // pipeline for each open subframe, and writes it valid with the results. With no subframe open yet, the
  // placed word is already the final one.
  assign eng_clear = state == CLEAR;
  assign eng_read = state == READ;
  assign eng_write = (state == PLACE) || ((state == WRITE) && !skip_write);
  assign eng_write_state = (state == WRITE) && !skip_write;
  assign eng_first = first;
  assign eng_set = job_set;
  assign eng_ue = (state == CLEAR) ? clear_index : job_ue;
  assign eng_t = target_t[read_half];

  always_comb begin
    eng_rnti = hold_rnti;
    eng_nid = hold_nid;
    eng_dist = hold_dist;
    eng_bitmap = hold_bitmap;
    eng_valid = job_ring || hold_valid;
    eng_tag0 = hold_tag[0];
    eng_tag1 = hold_tag[1];
    eng_y0 = hold_y[0];
    eng_y1 = hold_y[1];
    if (state == CLEAR) begin
      eng_rnti = '0;
      eng_nid = '0;
      eng_dist = 1'b0;
      eng_bitmap = '0;
      eng_valid = 1'b0;
      eng_tag0 = NO_TAG;
      eng_tag1 = NO_TAG;
    end else if (state == PLACE) begin
      eng_valid = job_enable && (open_valid == 2'b00);
      eng_tag0 = NO_TAG;
      eng_tag1 = NO_TAG;
    end
  end

endmodule
