// Replay engine: drains filled merge registers one at a time, in fill order
//
// For each register it first decides which cache entries the fill may write and
// asks the pipeline for a B0 pause to write them, then reads every parked slot
// back through the slot memory so that its result is checked against the fill.
// Lookups may merge until the register frees, which waits until it is empty and
// every lookup that read the caches before the write has passed B4.
module kvf_bank_replay
  import kvf_pkg::*;
#(
  parameter int MERGE_REGS = 16,
  localparam int MKEY_W = SHORT_KEY_W + PAGE_W
) (
  input  logic               clk,
  input  logic               rst_n,

  // Fills taken by the merge unit
  input  logic               fill_taken,
  input  logic [MREG_W-1:0]  fill_reg,

  // Register being drained
  output logic [MREG_W-1:0]  eng_reg,
  output logic               eng_pop,
  output logic               eng_free_req,
  input  logic               eng_freed,
  input  logic               eng_empty,
  input  logic [SLOT_W-1:0]  eng_ref,
  input  logic               eng_cancelled,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MKEY_W-1:0]  eng_key,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CTX_W-1:0]   eng_ctx,
  output logic [CTX_W-1:0]   hold_ctx,
  input  logic [FRAME_W-1:0] eng_frame,
  input  logic [1:0]         eng_status,

  // Cache write in a B0 pause
  output logic               wop_req,
  input  logic               wop_grant,
  output logic               wop_ctx_we,
  output logic               wop_xlt_we,
  output logic               wop_way,
  output logic [SET_W-1:0]   wop_ctx_set,
  output logic [SET_W-1:0]   wop_xlt_set,
  output logic [XLT_W-1:0]   wop_xlt_data,

  // Slot read for a replay
  output logic               rp_valid,
  output logic [SLOT_W-1:0]  rp_slot,
  input  logic               rp_grant,
  input  logic               replay_busy
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    LIMIT,
    DECIDE,
    WRITE,
    REPLAY
  } phase_t;

  phase_t              phase;
  logic [MREG_W-1:0]   eng_reg_next;
  logic                queued;
  logic                start;
  logic [1:0]          settle;
  logic                victim;

  logic [VA_W:0]       limit;
  logic [RPAGE_W-1:0]  rpage;
  logic                ctx_ok;

  logic [KEYID_W-1:0]  keyid;
  logic [PAGE_W-1:0]   page;
  logic [VA_W-1:0]     base;
  logic [LEN_W-1:0]    length;

  assign base   = hold_ctx[CTX_BASE_LSB +: VA_W];
  assign length = hold_ctx[CTX_LENGTH_LSB +: LEN_W];

  kvf_bank_fifo #(
    .DEPTH (MERGE_REGS),
    .WIDTH (MREG_W)
  ) u_filled (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fill_taken),
    .push_data (fill_reg),
    .pop       (start),
    .not_empty (queued),
    .head      (eng_reg_next)
  );

  assign start = (phase == IDLE) && queued;

  // Write decision, over two cycles from a copy of the register's key, page and context. The
  // copy also lets replays and the cache write start B1 and B2 from flops, not the register mux.
  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      hold_ctx <= eng_ctx;
      keyid    <= eng_key[MKEY_W-1 -: KEYID_W];
      page     <= eng_key[PAGE_W-1:0];
    end
    if (phase == LIMIT) begin
      limit      <= {1'b0, base} + {{(VA_W-LEN_W+1){1'b0}}, length};
      rpage      <= page[RPAGE_W-1:0] - base[32:12];
      ctx_ok     <= hold_ctx[CTX_VALID_BIT] && (hold_ctx[CTX_TAG_LSB +: CTX_TAG_W] == keyid[KEYID_W-1 -: CTX_TAG_W]);
    end
    if (phase == DECIDE) begin
      wop_ctx_we <= ctx_ok && ((eng_status == FILL_OK) || (eng_status == FILL_PAGE_ABSENT));
      wop_xlt_we <= ctx_ok && (eng_status == FILL_OK) && !rpage[RPAGE_W-1]
                    && (page >= base[VA_W-1:12]) && ({1'b0, page, 12'h000} < limit);
    end
    if (wop_grant) begin
      wop_way <= victim;
    end
  end

  assign wop_ctx_set  = keyid[SET_W-1:0];
  assign wop_xlt_set  = rpage[SET_W-1:0] ^ keyid[SET_W-1:0];
  assign wop_xlt_data = {1'b1, keyid, rpage[19:8], eng_frame};
  assign wop_req      = (phase == WRITE) && (wop_ctx_we || wop_xlt_we) && !eng_cancelled;

  // Replays, oldest slot first
  assign eng_pop      = (phase == REPLAY) && !eng_empty && (!rp_valid || rp_grant);
  assign eng_free_req = (phase == REPLAY) && (settle == 2'd0) && !rp_valid && !replay_busy;

  always_ff @(posedge clk) begin
    if (eng_pop) begin
      rp_slot <= eng_ref;
    end
    if (start) begin
      eng_reg <= eng_reg_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase    <= IDLE;
      settle   <= '0;
      victim   <= 1'b0;
      rp_valid <= 1'b0;
    end else begin
      rp_valid <= eng_pop || (rp_valid && !rp_grant);
      if (wop_grant && wop_xlt_we) begin
        victim <= !victim;
      end
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      case (phase)
        IDLE: begin
          if (queued) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= LIMIT;
        end
        LIMIT: begin
          phase <= DECIDE;
        end
        DECIDE: begin
          phase <= WRITE;
        end
        WRITE: begin
          // Lookups that read the caches before the write leave B4 within two more cycles
          if (!wop_req || wop_grant) begin
            phase  <= REPLAY;
            settle <= 2'd2;
          end
        end
        default: begin
          if (eng_freed) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
