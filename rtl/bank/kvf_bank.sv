// Bank partition: key-context and translation caches, merge registers and slot memory
//
// Inputs are registered at the edge, apart from miss_ready, and every output comes from a
// register. Up to three lookups a cycle enter a four-entry drop-off FIFO, which feeds the
// pipeline B0 to B5 one a cycle and returns a credit for each lookup it gives up. Lookups run
// through the pipeline, and misses wait in merge registers until
// their fill returns, when the replay engine reads each parked lookup back from the slot memory.
// The slot memory's read port serves releases first, so that a result leaves exactly three
// cycles after its release, then replays and retries.
module kvf_bank
  import kvf_pkg::*;
#(
  parameter int MERGE_REGS = 18
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  // Request lanes (gather, placement, atomic) and the drop-off FIFO's credit
  input  logic [NUM_CLIENTS-1:0]                  req_valid,
  input  logic [NUM_CLIENTS-1:0][SLOT_W-1:0]      req_slot,
  input  logic [NUM_CLIENTS-1:0][BANK_KEY_W-1:0]  req_key,
  input  logic [NUM_CLIENTS-1:0][VA_W-1:0]        req_va,
  input  logic [NUM_CLIENTS-1:0][LEN_W-1:0]       req_len,
  input  logic [NUM_CLIENTS-1:0][ACCESS_W-1:0]    req_access,
  output logic                                    req_credit,

  // Completion of a slot's result
  output logic                   done_valid,
  output logic [SLOT_W-1:0]      done_slot,

  // Release of a slot, and its result a fixed time later
  input  logic                   rel_valid,
  input  logic [SLOT_W-1:0]      rel_slot,
  output logic                   res_valid,
  output logic [FAULT_W-1:0]     res_fault,
  output logic [PA_W-1:0]        res_pa,

  // Misses to the fetch engine
  output logic                   miss_valid,
  input  logic                   miss_ready,
  output logic [MREG_W-1:0]      miss_reg,
  output logic [SHORT_KEY_W-1:0] miss_key,
  output logic [PAGE_W-1:0]      miss_page,

  // Fills from the fetch engine
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [MREG_W-1:0]      fill_reg,
  input  logic [1:0]             fill_status,
  input  logic [CTX_W-1:0]       fill_context,
  input  logic [FRAME_W-1:0]     fill_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   fill_page_2m,
  /* verilator lint_on UNUSEDSIGNAL */

  // Deregistration of a key
  input  logic                   inv_valid,
  input  logic [KEYID_W-1:0]     inv_key,

  // Protection domain table writes
  input  logic                   cfg_valid,
  input  logic [QUEUE_W-1:0]     cfg_queue,
  input  logic [PD_W-1:0]        cfg_pd,

  // Status
  output logic                   stat_ready,
  output logic                   stat_inv_busy,
  output logic                   stat_replay_wait
);

  localparam int MKEY_W = SHORT_KEY_W + PAGE_W;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset, registered once more at the partition edge
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Input registers
  logic                 rel_q;
  logic [SLOT_W-1:0]    rel_slot_q;
  logic                 fill_q;
  logic [MREG_W-1:0]    fill_reg_q;
  logic [1:0]           fill_status_q;
  logic [CTX_W-1:0]     fill_context_q;
  logic [FRAME_W-1:0]   fill_frame_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rel_q      <= 1'b0;
      fill_q     <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      rel_q      <= rel_valid;
      fill_q     <= fill_valid && fill_ready;
      fill_ready <= stat_ready;
    end
  end

  // Payloads are used only in the cycle after their valid, so they load every cycle
  always_ff @(posedge core_clk) begin
    rel_slot_q     <= rel_slot;
    fill_reg_q     <= fill_reg;
    fill_status_q  <= fill_status;
    fill_context_q <= fill_context;
    fill_frame_q   <= fill_frame;
  end

  // Interconnect
  logic                  inv_block;
  logic                  inv_cancel;
  logic [KEYID_W-1:0]    inv_key_q;
  logic                  maint;
  logic                  m_ctx_en;
  logic [SET_W-1:0]      m_ctx_addr;
  logic [1:0]            m_xlt_en;
  logic [1:0]            m_xlt_we;
  logic [SET_W-1:0]      m_xlt_addr;

  logic                  p_ctx_en;
  logic                  p_ctx_we;
  logic [SET_W-1:0]      p_ctx_addr;
  logic [1:0]            p_xlt_en;
  logic [1:0]            p_xlt_we;
  logic [SET_W-1:0]      p_xlt_addr;
  logic [XLT_W-1:0]      p_xlt_wdata;

  logic                  ctx_en;
  logic                  ctx_we;
  logic [SET_W-1:0]      ctx_addr;
  logic [CTX_W-1:0]      ctx_wdata;
  logic [CTX_W-1:0]      ctx_rdata;
  logic [1:0]            xlt_en;
  logic [1:0]            xlt_we;
  logic [SET_W-1:0]      xlt_addr;
  logic [XLT_W-1:0]      xlt_wdata;
  logic [XLT_W-1:0]      xlt_rdata0;
  logic [XLT_W-1:0]      xlt_rdata1;

  logic [MKEY_W-1:0]     key_next_b1;
  logic [MKEY_W-1:0]     key_b1;
  logic [MKEY_W-1:0]     key_b2;
  logic [MKEY_W-1:0]     key_b3;
  logic [MKEY_W-1:0]     key_b4;
  logic                  b4_miss;
  logic                  b4_retry;
  logic [SLOT_W-1:0]     b4_slot;
  logic                  b4_no_reg;
  logic                  alloc_valid;
  logic [MREG_W-1:0]     alloc_reg;
  logic                  free_any;
  logic                  fill_taken;

  logic                  wop_req;
  logic                  wop_grant;
  logic                  wop_ctx_we;
  logic                  wop_xlt_we;
  logic                  wop_way;
  logic [SET_W-1:0]      wop_ctx_set;
  logic [SET_W-1:0]      wop_xlt_set;
  logic [XLT_W-1:0]      wop_xlt_data;

  logic [MREG_W-1:0]     eng_reg;
  logic                  eng_pop;
  logic                  eng_free_req;
  logic                  eng_freed;
  logic                  eng_empty;
  logic [SLOT_W-1:0]     eng_ref;
  logic                  eng_cancelled;
  logic [MKEY_W-1:0]     eng_key;
  logic [CTX_W-1:0]      eng_ctx;
  logic [CTX_W-1:0]      hold_ctx;
  logic [FRAME_W-1:0]    eng_frame;
  logic [1:0]            eng_status;

  logic                  rp_valid;
  logic [SLOT_W-1:0]     rp_slot;
  logic                  rp_grant;
  logic [SLOT_W-1:0]     rt_slot;
  logic                  rt_ok;
  logic                  rt_waiting;
  logic                  rt_grant;
  logic                  retry_push;
  logic                  retry_back;
  logic                  home_open;

  logic                  miss_sent;
  logic [MREG_W-1:0]     miss_head_reg;
  logic [SHORT_KEY_W-1:0] miss_head_key;
  logic [PAGE_W-1:0]     miss_head_page;

  logic                  slot_we_lo;
  logic                  slot_we_hi;
  logic [SLOT_W-1:0]     slot_waddr;
  logic [63:0]           slot_wdata_lo;
  logic [63:0]           slot_wdata_hi;
  logic [63:0]           slot_rd_lo;
  logic [63:0]           slot_rd_hi;
  logic [3:0][63:0]      slot_rdata;

  logic                  ram_busy;
  logic                  replay_busy;

  // Slot memory read port: releases first, then replays, then retries
  logic                  rd_back;
  logic [SLOT_W-1:0]     rd_slot;
  logic                  rd_res_q;
  logic                  rd_back_q;
  logic                  rd_replay_q;
  logic                  rd_half_q;
  logic [SLOT_W-1:0]     rd_slot_q;
  logic [4:0]            wait_count;

  assign rp_grant = !rel_q && rp_valid;
  assign rt_grant = !rel_q && !rp_valid && rt_ok;
  assign rd_back  = rp_grant || rt_grant;
  assign retry_back = b4_retry && b4_no_reg;

  always_comb begin
    if (rel_q) begin
      rd_slot = rel_slot_q;
    end else if (rp_valid) begin
      rd_slot = rp_slot;
    end else begin
      rd_slot = rt_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_res_q    <= 1'b0;
      rd_back_q   <= 1'b0;
      rd_replay_q <= 1'b0;
    end else begin
      rd_res_q    <= rel_q;
      rd_back_q   <= rd_back;
      rd_replay_q <= rp_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rel_q || rd_back) begin
      rd_half_q <= rd_slot[SLOT_W-1];
      rd_slot_q <= rd_slot;
    end
  end

  assign slot_rd_lo = rd_half_q ? slot_rdata[2] : slot_rdata[0];
  assign slot_rd_hi = rd_half_q ? slot_rdata[3] : slot_rdata[1];

  // A replay or retry kept off the read port by releases for 16 cycles asks the top to skip a release
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (rd_back) begin
      wait_count <= '0;
    end else if (rel_q && (rp_valid || rt_ok) && !wait_count[4]) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign stat_replay_wait = wait_count[4];

  // Drop-off FIFO
  logic                  head_valid;
  logic                  head_ready;
  logic [SLOT_W-1:0]     head_slot;
  logic [BANK_KEY_W-1:0] head_key;
  logic [VA_W-1:0]       head_va;
  logic [LEN_W-1:0]      head_len;
  logic [ACCESS_W-1:0]   head_access;

  kvf_bank_dropoff u_dropoff (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .lane_valid  (req_valid),
    .lane_slot   (req_slot),
    .lane_key    (req_key),
    .lane_va     (req_va),
    .lane_len    (req_len),
    .lane_access (req_access),
    .req_valid   (head_valid),
    .req_ready   (head_ready),
    .req_slot    (head_slot),
    .req_key     (head_key),
    .req_va      (head_va),
    .req_len     (head_len),
    .req_access  (head_access),
    .credit      (req_credit)
  );

  // Lookup pipeline
  kvf_bank_pipe u_pipe (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .ready         (stat_ready),
    .inv_block     (inv_block),
    .req_valid     (head_valid),
    .req_ready     (head_ready),
    .req_slot      (head_slot),
    .req_key       (head_key),
    .req_va        (head_va),
    .req_len       (head_len),
    .req_access    (head_access),
    .cfg_valid     (cfg_valid),
    .cfg_queue     (cfg_queue),
    .cfg_pd        (cfg_pd),
    .slot_rd_lo    (slot_rd_lo),
    .slot_rd_hi    (slot_rd_hi),
    .back_valid    (rd_back_q),
    .back_replay   (rd_replay_q),
    .back_slot     (rd_slot_q),
    .res_load      (rd_res_q),
    .res_valid     (res_valid),
    .res_fault     (res_fault),
    .res_pa        (res_pa),
    .wop_req       (wop_req),
    .wop_grant     (wop_grant),
    .wop_ctx_we    (wop_ctx_we),
    .wop_xlt_we    (wop_xlt_we),
    .wop_way       (wop_way),
    .wop_ctx_set   (wop_ctx_set),
    .wop_xlt_set   (wop_xlt_set),
    .wop_xlt_data  (wop_xlt_data),
    .hold_ctx      (hold_ctx),
    .eng_frame     (eng_frame),
    .eng_status    (eng_status),
    .eng_cancelled (eng_cancelled),
    .ctx_en        (p_ctx_en),
    .ctx_we        (p_ctx_we),
    .ctx_addr      (p_ctx_addr),
    .ctx_rdata     (ctx_rdata),
    .xlt_en        (p_xlt_en),
    .xlt_we        (p_xlt_we),
    .xlt_addr      (p_xlt_addr),
    .xlt_wdata     (p_xlt_wdata),
    .xlt_rdata0    (xlt_rdata0),
    .xlt_rdata1    (xlt_rdata1),
    .key_next_b1   (key_next_b1),
    .key_b1        (key_b1),
    .key_b2        (key_b2),
    .key_b3        (key_b3),
    .key_b4        (key_b4),
    .b4_miss       (b4_miss),
    .b4_retry      (b4_retry),
    .b4_slot       (b4_slot),
    .b4_no_reg     (b4_no_reg),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .slot_we_lo    (slot_we_lo),
    .slot_we_hi    (slot_we_hi),
    .slot_waddr    (slot_waddr),
    .slot_wdata_lo (slot_wdata_lo),
    .slot_wdata_hi (slot_wdata_hi),
    .retry_push    (retry_push),
    .ram_busy      (ram_busy),
    .replay_busy   (replay_busy)
  );

  // Merge registers
  kvf_bank_merge #(
    .MERGE_REGS (MERGE_REGS)
  ) u_merge (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .key_next_b1    (key_next_b1),
    .key_b1         (key_b1),
    .key_b2         (key_b2),
    .key_b3         (key_b3),
    .key_b4         (key_b4),
    .b4_miss        (b4_miss),
    .b4_retry       (b4_retry),
    .b4_slot        (b4_slot),
    .retry_waiting  (rt_waiting),
    .b4_no_reg      (b4_no_reg),
    .alloc_valid    (alloc_valid),
    .alloc_reg      (alloc_reg),
    .free_any       (free_any),
    .home_open      (home_open),
    .fill_valid     (fill_q),
    .fill_reg       (fill_reg_q),
    .fill_status    (fill_status_q),
    .fill_context   (fill_context_q),
    .fill_frame     (fill_frame_q),
    .fill_taken     (fill_taken),
    .inv_cancel     (inv_cancel),
    .inv_key        (inv_key_q),
    .miss_sent      (miss_sent),
    .miss_sent_reg  (miss_reg),
    .miss_head_reg  (miss_head_reg),
    .miss_head_key  (miss_head_key),
    .miss_head_page (miss_head_page),
    .eng_reg        (eng_reg),
    .eng_pop        (eng_pop),
    .eng_free_req   (eng_free_req),
    .eng_freed      (eng_freed),
    .eng_empty      (eng_empty),
    .eng_ref        (eng_ref),
    .eng_cancelled  (eng_cancelled),
    .eng_key        (eng_key),
    .eng_ctx        (eng_ctx),
    .eng_frame      (eng_frame),
    .eng_status     (eng_status)
  );

  // Replay engine
  kvf_bank_replay #(
    .MERGE_REGS (MERGE_REGS)
  ) u_replay (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .fill_taken    (fill_taken),
    .fill_reg      (fill_reg_q),
    .eng_reg       (eng_reg),
    .eng_pop       (eng_pop),
    .eng_free_req  (eng_free_req),
    .eng_freed     (eng_freed),
    .eng_empty     (eng_empty),
    .eng_ref       (eng_ref),
    .eng_cancelled (eng_cancelled),
    .eng_key       (eng_key),
    .eng_ctx       (eng_ctx),
    .hold_ctx      (hold_ctx),
    .eng_frame     (eng_frame),
    .eng_status    (eng_status),
    .wop_req       (wop_req),
    .wop_grant     (wop_grant),
    .wop_ctx_we    (wop_ctx_we),
    .wop_xlt_we    (wop_xlt_we),
    .wop_way       (wop_way),
    .wop_ctx_set   (wop_ctx_set),
    .wop_xlt_set   (wop_xlt_set),
    .wop_xlt_data  (wop_xlt_data),
    .rp_valid      (rp_valid),
    .rp_slot       (rp_slot),
    .rp_grant      (rp_grant),
    .replay_busy   (replay_busy || rd_replay_q)
  );

  // Retry list
  kvf_bank_retry u_retry (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .push         (retry_push),
    .push_slot    (slot_waddr),
    .blocked      (inv_block),
    .free_any     (free_any),
    .home_open    (home_open),
    .request      (rt_ok),
    .request_slot (rt_slot),
    .waiting      (rt_waiting),
    .issue        (rt_grant),
    .pass         (b4_retry),
    .back         (retry_back),
    .back_slot    (b4_slot)
  );

  // Miss queue and port
  kvf_bank_missq #(
    .MERGE_REGS (MERGE_REGS)
  ) u_missq (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .push       (alloc_valid),
    .push_reg   (alloc_reg),
    .head_reg   (miss_head_reg),
    .head_key   (miss_head_key),
    .head_page  (miss_head_page),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_reg   (miss_reg),
    .miss_key   (miss_key),
    .miss_page  (miss_page),
    .sent       (miss_sent)
  );

  // Cache clear and deregistration sweep
  kvf_bank_clear u_clear (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .inv_valid     (inv_valid),
    .inv_key       (inv_key),
    .ram_busy      (ram_busy || (rd_back_q && !rd_replay_q)),
    .xlt_rdata0    (xlt_rdata0),
    .xlt_rdata1    (xlt_rdata1),
    .stat_ready    (stat_ready),
    .stat_inv_busy (stat_inv_busy),
    .inv_block     (inv_block),
    .inv_cancel    (inv_cancel),
    .inv_key_q     (inv_key_q),
    .maint         (maint),
    .ctx_en        (m_ctx_en),
    .ctx_addr      (m_ctx_addr),
    .xlt_en        (m_xlt_en),
    .xlt_we        (m_xlt_we),
    .xlt_addr      (m_xlt_addr)
  );

  // Cache ports: maintenance writes zero and takes the ports while it runs
  assign ctx_en    = maint ? m_ctx_en : p_ctx_en;
  assign ctx_we    = maint ? m_ctx_en : p_ctx_we;
  assign ctx_addr  = maint ? m_ctx_addr : p_ctx_addr;
  assign ctx_wdata = maint ? '0 : hold_ctx;
  assign xlt_en    = maint ? m_xlt_en : p_xlt_en;
  assign xlt_we    = maint ? m_xlt_we : p_xlt_we;
  assign xlt_addr  = maint ? m_xlt_addr : p_xlt_addr;
  assign xlt_wdata = maint ? '0 : p_xlt_wdata;

  kvf_sram_256x128 u_ctx_ram (
    .clk   (core_clk),
    .en    (ctx_en),
    .we    (ctx_we),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  kvf_sram_256x64 u_xlt_ram0 (
    .clk   (core_clk),
    .en    (xlt_en[0]),
    .we    (xlt_we[0]),
    .addr  (xlt_addr),
    .wdata (xlt_wdata),
    .rdata (xlt_rdata0)
  );

  kvf_sram_256x64 u_xlt_ram1 (
    .clk   (core_clk),
    .en    (xlt_en[1]),
    .we    (xlt_we[1]),
    .addr  (xlt_addr),
    .wdata (xlt_wdata),
    .rdata (xlt_rdata1)
  );

  // Slot memory: rf0 and rf1 hold queues 0..15 (low and high word), rf2 and rf3 queues 16..31
  logic       rd_lo_en;
  logic       rd_hi_en;
  logic       rd_half;
  logic       wr_half;

  assign rd_half  = rd_slot[SLOT_W-1];
  assign rd_lo_en = rel_q || rd_back;
  assign rd_hi_en = rd_back;
  assign wr_half  = slot_waddr[SLOT_W-1];

  kvf_rf_128x64 u_slot_rf0 (
    .clk     (core_clk),
    .rd_en   (rd_lo_en && !rd_half),
    .rd_addr (rd_slot[SLOT_W-2:0]),
    .rd_data (slot_rdata[0]),
    .wr_en   (slot_we_lo && !wr_half),
    .wr_addr (slot_waddr[SLOT_W-2:0]),
    .wr_data (slot_wdata_lo)
  );

  kvf_rf_128x64 u_slot_rf1 (
    .clk     (core_clk),
    .rd_en   (rd_hi_en && !rd_half),
    .rd_addr (rd_slot[SLOT_W-2:0]),
    .rd_data (slot_rdata[1]),
    .wr_en   (slot_we_hi && !wr_half),
    .wr_addr (slot_waddr[SLOT_W-2:0]),
    .wr_data (slot_wdata_hi)
  );

  kvf_rf_128x64 u_slot_rf2 (
    .clk     (core_clk),
    .rd_en   (rd_lo_en && rd_half),
    .rd_addr (rd_slot[SLOT_W-2:0]),
    .rd_data (slot_rdata[2]),
    .wr_en   (slot_we_lo && wr_half),
    .wr_addr (slot_waddr[SLOT_W-2:0]),
    .wr_data (slot_wdata_lo)
  );

  kvf_rf_128x64 u_slot_rf3 (
    .clk     (core_clk),
    .rd_en   (rd_hi_en && rd_half),
    .rd_addr (rd_slot[SLOT_W-2:0]),
    .rd_data (slot_rdata[3]),
    .wr_en   (slot_we_hi && wr_half),
    .wr_addr (slot_waddr[SLOT_W-2:0]),
    .wr_data (slot_wdata_hi)
  );

endmodule
