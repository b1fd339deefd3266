// Bank lookup pipeline, from the input register B0 to the slot write in B5
//
// B0 holds the admitted lookup, with a skid entry behind it so that req_ready
// comes from a register, and passes it to B1 unless B1 is taken by a retry or
// replay coming back from the slot memory, by a fill's cache write or by a
// deregistration. B1 reads the key context, B2 checks it and reads both
// translation ways, B3 picks the way, finishes the checks and sends done, B4
// hands misses to the merge unit and B5 writes the result or the parked lookup.
module kvf_bank_pipe
  import kvf_pkg::*;
#(
  localparam int MKEY_W = SHORT_KEY_W + PAGE_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready,
  input  logic                  inv_block,

  // Lookups
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [SLOT_W-1:0]     req_slot,
  input  logic [BANK_KEY_W-1:0] req_key,
  input  logic [VA_W-1:0]       req_va,
  input  logic [LEN_W-1:0]      req_len,
  input  logic [ACCESS_W-1:0]   req_access,

  // Protection domain table
  input  logic                  cfg_valid,
  input  logic [QUEUE_W-1:0]    cfg_queue,
  input  logic [PD_W-1:0]       cfg_pd,

  // Slot memory read data, and what the read was for
  input  logic [63:0]           slot_rd_lo,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           slot_rd_hi,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  back_valid,
  input  logic                  back_replay,
  input  logic [SLOT_W-1:0]     back_slot,
  input  logic                  res_load,

  // Results of releases
  output logic                  res_valid,
  output logic [FAULT_W-1:0]    res_fault,
  output logic [PA_W-1:0]       res_pa,

  // Cache write of a fill
  input  logic                  wop_req,
  output logic                  wop_grant,
  input  logic                  wop_ctx_we,
  input  logic                  wop_xlt_we,
  input  logic                  wop_way,
  input  logic [SET_W-1:0]      wop_ctx_set,
  input  logic [SET_W-1:0]      wop_xlt_set,
  input  logic [XLT_W-1:0]      wop_xlt_data,

  // Fill of the register being replayed
  input  logic [CTX_W-1:0]      hold_ctx,
  input  logic [FRAME_W-1:0]    eng_frame,
  input  logic [1:0]            eng_status,
  input  logic                  eng_cancelled,

  // Caches
  output logic                  ctx_en,
  output logic                  ctx_we,
  output logic [SET_W-1:0]      ctx_addr,
  input  logic [CTX_W-1:0]      ctx_rdata,
  output logic [1:0]            xlt_en,
  output logic [1:0]            xlt_we,
  output logic [SET_W-1:0]      xlt_addr,
  output logic [XLT_W-1:0]      xlt_wdata,
  input  logic [XLT_W-1:0]      xlt_rdata0,
  input  logic [XLT_W-1:0]      xlt_rdata1,

  // Merge unit
  output logic [MKEY_W-1:0]     key_next_b1,
  output logic [MKEY_W-1:0]     key_b1,
  output logic [MKEY_W-1:0]     key_b2,
  output logic [MKEY_W-1:0]     key_b3,
  output logic [MKEY_W-1:0]     key_b4,
  output logic                  b4_miss,
  output logic                  b4_retry,
  output logic [SLOT_W-1:0]     b4_slot,
  input  logic                  b4_no_reg,

  // Completion
  output logic                  done_valid,
  output logic [SLOT_W-1:0]     done_slot,

  // Slot write
  output logic                  slot_we_lo,
  output logic                  slot_we_hi,
  output logic [SLOT_W-1:0]     slot_waddr,
  output logic [63:0]           slot_wdata_lo,
  output logic [63:0]           slot_wdata_hi,

  // Retry list and status
  output logic                  retry_push,
  output logic                  ram_busy,
  output logic                  replay_busy
);

  // Slot word: a parked lookup uses both halves, a result only the low one
  localparam int SLOT_LEN_LSB     = 0;
  localparam int SLOT_ACCESS_LSB  = 32;
  localparam int SLOT_KEYID_LSB   = 35;
  localparam int SLOT_VARIANT_LSB = 50;
  localparam int RES_FAULT_LSB    = 48;
  localparam int SPAN_W           = LEN_W + 1;

  // B0 and its skid entry
  logic                  b0_valid;
  logic [SLOT_W-1:0]     b0_slot;
  logic [BANK_KEY_W-1:0] b0_key;
  logic [VA_W-1:0]       b0_va;
  logic [LEN_W-1:0]      b0_len;
  logic [ACCESS_W-1:0]   b0_access;
  logic                  sk_valid;
  logic [SLOT_W-1:0]     sk_slot;
  logic [BANK_KEY_W-1:0] sk_key;
  logic [VA_W-1:0]       sk_va;
  logic [LEN_W-1:0]      sk_len;
  logic [ACCESS_W-1:0]   sk_access;
  logic                  take;
  logic                  b0_go;
  logic                  b0_free;
  logic                  sk_next;

  assign take      = req_valid && req_ready;
  assign wop_grant = wop_req && !back_valid && !inv_block;
  assign b0_go     = b0_valid && !back_valid && !wop_grant && !inv_block;
  assign b0_free   = !b0_valid || b0_go;
  assign sk_next   = !b0_free && (sk_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid  <= 1'b0;
      sk_valid  <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (b0_free) begin
        b0_valid <= sk_valid || take;
      end
      sk_valid  <= sk_next;
      req_ready <= ready && !sk_next;
    end
  end

  // The payload registers load whether or not a lookup is offered, so that req_valid
  // reaches only the valid flops
  always_ff @(posedge clk) begin
    if (b0_free) begin
      b0_slot   <= sk_valid ? sk_slot : req_slot;
      b0_key    <= sk_valid ? sk_key : req_key;
      b0_va     <= sk_valid ? sk_va : req_va;
      b0_len    <= sk_valid ? sk_len : req_len;
      b0_access <= sk_valid ? sk_access : req_access;
    end
    if (!sk_valid) begin
      sk_slot   <= req_slot;
      sk_key    <= req_key;
      sk_va     <= req_va;
      sk_len    <= req_len;
      sk_access <= req_access;
    end
  end

  // Protection domain table
  logic                 cfg_q;
  logic [QUEUE_W-1:0]   cfg_queue_q;
  logic [PD_W-1:0]      cfg_pd_q;
  logic [PD_W-1:0]      pd_table [NUM_QUEUES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_q <= 1'b0;
    end else begin
      cfg_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_queue_q <= cfg_queue;
    cfg_pd_q    <= cfg_pd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        pd_table[q] <= '0;
      end
    end else if (cfg_q) begin
      pd_table[cfg_queue_q] <= cfg_pd_q;
    end
  end

  // B1: from the slot memory, a cache write, or B0
  logic                  b1_look;
  logic                  b1_retry;
  logic                  b1_replay;
  logic                  b1_write;
  logic [SLOT_W-1:0]     b1_slot;
  logic [KEYID_W-1:0]    b1_keyid;
  logic [VARIANT_W-1:0]  b1_variant;
  logic                  b1_key_bad;
  logic [VA_W-1:0]       b1_va;
  logic [LEN_W-1:0]      b1_len;
  logic [ACCESS_W-1:0]   b1_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_look   <= 1'b0;
      b1_retry  <= 1'b0;
      b1_replay <= 1'b0;
      b1_write  <= 1'b0;
    end else begin
      b1_look   <= (back_valid && !back_replay) || b0_go;
      b1_retry  <= back_valid && !back_replay;
      b1_replay <= back_valid && back_replay;
      b1_write  <= wop_grant;
    end
  end

  // The merge unit compares the key entering B1 with B3's a cycle ahead
  logic [KEYID_W-1:0]    in_keyid;
  logic [VARIANT_W-1:0]  in_variant;
  logic [VA_W-1:0]       in_va;

  assign in_keyid    = back_valid ? slot_rd_hi[SLOT_KEYID_LSB +: KEYID_W] : b0_key[VARIANT_W +: KEYID_W];
  assign in_variant  = back_valid ? slot_rd_hi[SLOT_VARIANT_LSB +: VARIANT_W] : b0_key[VARIANT_W-1:0];
  assign in_va       = back_valid ? slot_rd_lo : b0_va;
  assign key_next_b1 = {in_keyid, in_variant, in_va[VA_W-1:12]};

  always_ff @(posedge clk) begin
    if (back_valid || b0_go) begin
      b1_keyid   <= in_keyid;
      b1_variant <= in_variant;
      b1_va      <= in_va;
    end
    if (back_valid) begin
      b1_slot    <= back_slot;
      b1_key_bad <= 1'b0;
      b1_len     <= slot_rd_hi[SLOT_LEN_LSB +: LEN_W];
      b1_access  <= slot_rd_hi[SLOT_ACCESS_LSB +: ACCESS_W];
    end else if (b0_go) begin
      b1_slot    <= b0_slot;
      b1_key_bad <= (b0_key[BANK_KEY_W-1:VARIANT_W+KEYID_W] != '0);
      b1_len     <= (b0_len == '0) ? LEN_W'(1) : b0_len;
      b1_access  <= b0_access;
    end
  end

  // B1: end of the access and 4 KB crossing. B1 holds len' (1 for a length of 0), and so does
  // a parked slot, which gives the same checks.
  logic [VA_W:0]      b1_end;
  logic [SPAN_W-1:0]  b1_span;

  assign b1_end     = {1'b0, b1_va} + {{(VA_W-LEN_W+1){1'b0}}, b1_len};
  assign b1_span    = SPAN_W'(b1_va[11:0]) + {1'b0, b1_len};
  assign key_b1     = {b1_keyid, b1_variant, b1_va[VA_W-1:12]};

  // B2
  logic                  b2_look;
  logic                  b2_retry;
  logic                  b2_replay;
  logic                  b2_write;
  logic [SLOT_W-1:0]     b2_slot;
  logic [KEYID_W-1:0]    b2_keyid;
  logic [VARIANT_W-1:0]  b2_variant;
  logic                  b2_key_bad;
  logic [VA_W-1:0]       b2_va;
  logic [LEN_W-1:0]      b2_len;
  logic [ACCESS_W-1:0]   b2_access;
  logic [VA_W:0]         b2_end;
  logic                  b2_cross;
  logic [PD_W-1:0]       b2_pd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_look   <= 1'b0;
      b2_retry  <= 1'b0;
      b2_replay <= 1'b0;
      b2_write  <= 1'b0;
    end else begin
      b2_look   <= b1_look;
      b2_retry  <= b1_retry;
      b2_replay <= b1_replay;
      b2_write  <= b1_write;
    end
  end

  always_ff @(posedge clk) begin
    b2_slot    <= b1_slot;
    b2_keyid   <= b1_keyid;
    b2_variant <= b1_variant;
    b2_key_bad <= b1_key_bad;
    b2_va      <= b1_va;
    b2_len     <= b1_len;
    b2_access  <= b1_access;
    b2_end     <= b1_end;
    b2_cross   <= (b1_span > SPAN_W'(4096));
    b2_pd      <= pd_table[b1_slot[SLOT_W-1 -: QUEUE_W]];
  end

  // B2: context checks; a replay takes the context from its fill
  logic [CTX_W-1:0]    ctx;
  logic [VA_W-1:0]     ctx_base;
  logic [3:0]          ctx_rights;
  logic                access_bad;

  assign ctx        = b2_replay ? hold_ctx : ctx_rdata;
  assign ctx_base   = ctx[CTX_BASE_LSB +: VA_W];
  assign ctx_rights = ctx[CTX_RIGHTS_LSB +: 4];
  assign key_b2     = {b2_keyid, b2_variant, b2_va[VA_W-1:12]};

  always_comb begin
    case (b2_access)
      ACCESS_LOCAL_READ:    access_bad = 1'b0;
      ACCESS_LOCAL_WRITE:   access_bad = !ctx_rights[RIGHT_LOCAL_WRITE];
      ACCESS_REMOTE_READ:   access_bad = !ctx_rights[RIGHT_REMOTE_READ];
      ACCESS_REMOTE_WRITE:  access_bad = !ctx_rights[RIGHT_REMOTE_WRITE];
      ACCESS_REMOTE_ATOMIC: access_bad = !ctx_rights[RIGHT_REMOTE_ATOMIC];
      default:              access_bad = 1'b1;
    endcase
  end

  // B3
  logic                  b3_look;
  logic                  b3_retry;
  logic                  b3_replay;
  logic [SLOT_W-1:0]     b3_slot;
  logic [KEYID_W-1:0]    b3_keyid;
  logic [VARIANT_W-1:0]  b3_variant;
  logic                  b3_key_bad;
  logic [VA_W-1:0]       b3_va;
  logic [LEN_W-1:0]      b3_len;
  logic [ACCESS_W-1:0]   b3_access;
  logic [VA_W:0]         b3_end;
  logic                  b3_cross;
  logic                  b3_ctx_hit;
  logic                  b3_variant_bad;
  logic                  b3_pd_bad;
  logic                  b3_access_bad;
  logic                  b3_below;
  logic [VA_W:0]         b3_limit;
  logic [RPAGE_W-1:0]    b3_rpage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_look   <= 1'b0;
      b3_retry  <= 1'b0;
      b3_replay <= 1'b0;
    end else begin
      b3_look   <= b2_look;
      b3_retry  <= b2_retry;
      b3_replay <= b2_replay;
    end
  end

  always_ff @(posedge clk) begin
    b3_slot        <= b2_slot;
    b3_keyid       <= b2_keyid;
    b3_variant     <= b2_variant;
    b3_key_bad     <= b2_key_bad;
    b3_va          <= b2_va;
    b3_len         <= b2_len;
    b3_access      <= b2_access;
    b3_end         <= b2_end;
    b3_cross       <= b2_cross;
    b3_ctx_hit     <= ctx[CTX_VALID_BIT] && (ctx[CTX_TAG_LSB +: CTX_TAG_W] == b2_keyid[KEYID_W-1 -: CTX_TAG_W]);
    b3_variant_bad <= (ctx[CTX_VARIANT_LSB +: VARIANT_W] != b2_variant);
    b3_pd_bad      <= (ctx[CTX_PD_LSB +: PD_W] != b2_pd);
    b3_access_bad  <= access_bad;
    b3_below       <= (b2_va < ctx_base);
    b3_limit       <= {1'b0, ctx_base} + {{(VA_W-LEN_W+1){1'b0}}, ctx[CTX_LENGTH_LSB +: LEN_W]};
    b3_rpage       <= b2_va[32:12] - ctx_base[32:12];
  end

  // B3: way select, fault priority and done
  logic [1:0]           way_hit;
  logic [FRAME_W-1:0]   frame;
  logic [FAULT_W-1:0]   check_fault;
  logic [FAULT_W-1:0]   fault;
  logic                 b3_done;
  logic                 b3_miss;

  assign way_hit[0] = xlt_rdata0[XLT_VALID_BIT]
                      && (xlt_rdata0[XLT_KEYID_LSB +: KEYID_W] == b3_keyid)
                      && (xlt_rdata0[XLT_RPAGE_LSB +: 12] == b3_rpage[19:8]);
  assign way_hit[1] = xlt_rdata1[XLT_VALID_BIT]
                      && (xlt_rdata1[XLT_KEYID_LSB +: KEYID_W] == b3_keyid)
                      && (xlt_rdata1[XLT_RPAGE_LSB +: 12] == b3_rpage[19:8]);
  assign key_b3     = {b3_keyid, b3_variant, b3_va[VA_W-1:12]};

  always_comb begin
    if (b3_replay) begin
      frame = eng_frame;
    end else if (way_hit[0]) begin
      frame = xlt_rdata0[XLT_FRAME_LSB +: FRAME_W];
    end else begin
      frame = xlt_rdata1[XLT_FRAME_LSB +: FRAME_W];
    end
  end

  always_comb begin
    if (b3_variant_bad) begin
      check_fault = FAULT_VARIANT;
    end else if (b3_pd_bad) begin
      check_fault = FAULT_DOMAIN;
    end else if (b3_access_bad) begin
      check_fault = FAULT_ACCESS;
    end else if (b3_below || (b3_end > b3_limit)) begin
      check_fault = FAULT_BOUNDS;
    end else if (b3_cross) begin
      check_fault = FAULT_CROSSING;
    end else if (b3_rpage[RPAGE_W-1]) begin
      check_fault = FAULT_REGION;
    end else begin
      check_fault = FAULT_NONE;
    end
  end

  always_comb begin
    b3_miss = 1'b0;
    if (b3_replay) begin
      if (eng_cancelled || (eng_status == FILL_KEY_INVALID) || !b3_ctx_hit) begin
        fault = FAULT_KEY_INVALID;
      end else if (check_fault != FAULT_NONE) begin
        fault = check_fault;
      end else if (eng_status == FILL_PAGE_ABSENT) begin
        fault = FAULT_PAGE_ABSENT;
      end else if (eng_status == FILL_HOST_ERROR) begin
        fault = FAULT_HOST_ERROR;
      end else begin
        fault = FAULT_NONE;
      end
    end else begin
      if (b3_key_bad) begin
        fault = FAULT_KEY_INVALID;
      end else if (!b3_ctx_hit) begin
        fault   = FAULT_NONE;
        b3_miss = b3_look;
      end else begin
        fault   = check_fault;
        b3_miss = b3_look && (check_fault == FAULT_NONE) && (way_hit == 2'b00);
      end
    end
  end

  assign b3_done = b3_replay || (b3_look && !b3_miss);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= b3_done;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= b3_slot;
  end

  // B4
  logic                  b4_done;
  logic [FAULT_W-1:0]    b4_fault;
  logic [PA_W-1:0]       b4_pa;
  logic [KEYID_W-1:0]    b4_keyid;
  logic [VARIANT_W-1:0]  b4_variant;
  logic [VA_W-1:0]       b4_va;
  logic [LEN_W-1:0]      b4_len;
  logic [ACCESS_W-1:0]   b4_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_done  <= 1'b0;
      b4_miss  <= 1'b0;
      b4_retry <= 1'b0;
    end else begin
      b4_done  <= b3_done;
      b4_miss  <= b3_miss;
      b4_retry <= b3_retry;
    end
  end

  always_ff @(posedge clk) begin
    b4_slot    <= b3_slot;
    b4_fault   <= fault;
    b4_pa      <= (fault == FAULT_NONE) ? {frame, b3_va[11:0]} : '0;
    b4_keyid   <= b3_keyid;
    b4_variant <= b3_variant;
    b4_va      <= b3_va;
    b4_len     <= b3_len;
    b4_access  <= b3_access;
  end

  assign key_b4 = {b4_keyid, b4_variant, b4_va[VA_W-1:12]};

  // B5: slot write; a retried lookup is still parked in its slot
  logic b4_park;

  assign b4_park = b4_miss && !b4_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_we_lo <= 1'b0;
      slot_we_hi <= 1'b0;
      retry_push <= 1'b0;
    end else begin
      slot_we_lo <= b4_done || b4_park;
      slot_we_hi <= b4_park;
      retry_push <= b4_park && b4_no_reg;
    end
  end

  always_ff @(posedge clk) begin
    slot_waddr    <= b4_slot;
    slot_wdata_lo <= b4_park ? b4_va : {{(64-RES_FAULT_LSB-FAULT_W){1'b0}}, b4_fault, b4_pa};
    slot_wdata_hi <= {{(64-SLOT_VARIANT_LSB-VARIANT_W){1'b0}}, b4_variant, b4_keyid, b4_access, b4_len};
  end

  // Results of releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= res_load;
    end
  end

  always_ff @(posedge clk) begin
    if (res_load) begin
      res_fault <= slot_rd_lo[RES_FAULT_LSB +: FAULT_W];
      res_pa    <= slot_rd_lo[PA_W-1:0];
    end
  end

  // Cache ports of the pipeline
  logic [SET_W-1:0] xlt_set;

  assign xlt_set = (b2_va[19:12] - ctx_rdata[CTX_BASE_LSB+12 +: SET_W]) ^ b2_keyid[SET_W-1:0];

  always_comb begin
    ctx_en    = b1_look || (b1_write && wop_ctx_we);
    ctx_we    = b1_write && wop_ctx_we;
    ctx_addr  = b1_write ? wop_ctx_set : b1_keyid[SET_W-1:0];
    xlt_en    = {2{b2_look}};
    xlt_we    = 2'b00;
    xlt_addr  = xlt_set;
    xlt_wdata = wop_xlt_data;
    if (b2_write) begin
      xlt_en   = {wop_way, !wop_way} & {2{wop_xlt_we}};
      xlt_we   = {wop_way, !wop_way} & {2{wop_xlt_we}};
      xlt_addr = wop_xlt_set;
    end
  end

  assign ram_busy    = b1_look || b1_write || b2_look || b2_write;
  assign replay_busy = b1_replay || b2_replay || b3_replay;

endmodule
