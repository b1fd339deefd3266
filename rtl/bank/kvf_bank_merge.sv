// Merge registers: one outstanding miss each, with its key, page, parked slots and fill
//
// Every lookup compares its key and page with every open register in B1, and the
// match vector it carries is updated in B2, B3 and B4 with the register that B4
// allocates in the same cycle, so a lookup sees every miss ahead of it. Bits of
// cancelled and freed registers are cleared. In B4 a miss merges into the lowest
// matching register with room, or allocates the lowest free one, and the parked
// slots sit in a shift register whose oldest entry the replay engine takes.
module kvf_bank_merge
  import kvf_pkg::*;
#(
  parameter int MERGE_REGS = 16,
  localparam int MKEY_W = SHORT_KEY_W + PAGE_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Key and page of the entries in B1 to B4, {key id, variant, va[63:12]}
  input  logic [MKEY_W-1:0]      key_next_b1,
  input  logic [MKEY_W-1:0]      key_b1,
  input  logic [MKEY_W-1:0]      key_b2,
  input  logic [MKEY_W-1:0]      key_b3,
  input  logic [MKEY_W-1:0]      key_b4,

  // B4 decision
  input  logic                   b4_miss,
  input  logic                   b4_retry,
  input  logic [SLOT_W-1:0]      b4_slot,
  input  logic                   retry_waiting,
  output logic                   b4_no_reg,
  output logic                   alloc_valid,
  output logic [MREG_W-1:0]      alloc_reg,
  output logic                   free_any,
  output logic                   home_open,

  // Fills
  input  logic                   fill_valid,
  input  logic [MREG_W-1:0]      fill_reg,
  input  logic [1:0]             fill_status,
  input  logic [CTX_W-1:0]       fill_context,
  input  logic [FRAME_W-1:0]     fill_frame,
  output logic                   fill_taken,

  // Deregistration
  input  logic                   inv_cancel,
  input  logic [KEYID_W-1:0]     inv_key,

  // Miss port
  input  logic                   miss_sent,
  input  logic [MREG_W-1:0]      miss_sent_reg,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MREG_W-1:0]      miss_head_reg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SHORT_KEY_W-1:0] miss_head_key,
  output logic [PAGE_W-1:0]      miss_head_page,

  // Replay engine
  input  logic [MREG_W-1:0]      eng_reg,
  input  logic                   eng_pop,
  input  logic                   eng_free_req,
  output logic                   eng_freed,
  output logic                   eng_empty,
  output logic [SLOT_W-1:0]      eng_ref,
  output logic                   eng_cancelled,
  output logic [MKEY_W-1:0]      eng_key,
  output logic [CTX_W-1:0]       eng_ctx,
  output logic [FRAME_W-1:0]     eng_frame,
  output logic [1:0]             eng_status
);

  localparam int N      = MERGE_REGS;
  localparam int REFS   = 8;
  localparam int FILL_W = CTX_W + FRAME_W + 2;
  localparam int IDX_W  = (N > 16) ? 5 : (N > 8) ? 4 : (N > 4) ? 3 : 2;

  // Register state
  logic [N-1:0]          busy;
  logic [N-1:0]          sent;
  logic [N-1:0]          filled;
  logic [N-1:0]          cancelled;
  logic [N-1:0][3:0]     count;
  logic [N-1:0][MKEY_W-1:0] reg_key;
  logic [N-1:0][REFS-1:0][SLOT_W-1:0] refs;
  logic [N-1:0][FILL_W-1:0] fill;

  logic [N-1:0]          open;
  logic [N-1:0]          room;
  logic [N-1:0]          hit_b1;
  logic [N-1:0]          vec_b2;
  logic [N-1:0]          vec_b3;
  logic [N-1:0]          vec_b4;
  logic [N-1:0]          free_vec;
  logic [N-1:0]          free_pick;
  logic [N-1:0]          candidates;
  logic [N-1:0]          merge_pick;
  logic [N-1:0]          alloc_vec;
  logic [N-1:0]          merge_vec;
  logic [N-1:0]          push_vec;
  logic [N-1:0]          pop_vec;
  logic [N-1:0]          freed_vec;
  logic [N-1:0]          fill_vec;
  logic [N-1:0]          cancel_vec;
  logic [N-1:0]          sent_vec;
  logic [N-1:0]          keep;
  logic                  two_free;
  logic                  same_b1;
  logic                  same_b2;
  logic                  same_b3;
  logic                  do_merge;
  logic [3:0]            eng_count;
  logic [FILL_W-1:0]     eng_fill;
  logic [IDX_W-1:0]      eng_idx;
  logic [IDX_W-1:0]      miss_idx;

  // Lowest set bit, as a prefix OR so that synthesis can balance it
  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      lowest[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
  endfunction

  assign eng_idx  = eng_reg[IDX_W-1:0];
  assign miss_idx = miss_head_reg[IDX_W-1:0];

  for (genvar i = 0; i < N; i++) begin : g_flags
    assign open[i]   = busy[i] && !cancelled[i];
    assign room[i]   = !count[i][3];
    assign hit_b1[i] = open[i] && (reg_key[i] == key_b1);
  end

  assign free_vec  = ~busy;
  assign free_pick = lowest(free_vec);
  assign free_any  = |free_vec;
  assign two_free  = (free_vec & ~free_pick) != '0;

  // B4 loop: final match, then allocate; the last free register is kept for a waiting retry
  assign candidates = vec_b4 & open & room;
  assign merge_pick = lowest(candidates);
  assign do_merge   = b4_miss && (candidates != '0);
  assign alloc_valid = b4_miss && (candidates == '0) && free_any
                       && (b4_retry || !retry_waiting || two_free);
  assign b4_no_reg  = b4_miss && (candidates == '0) && !alloc_valid;

  // Register the last retry merged into or allocated, while it stays open with room
  logic [N-1:0] home;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home <= '0;
    end else if (b4_miss && b4_retry) begin
      home <= push_vec;
    end else begin
      home <= home & keep;
    end
  end

  assign home_open = (home & open & room) != '0;
  assign merge_vec  = do_merge ? merge_pick : '0;
  assign alloc_vec  = alloc_valid ? free_pick : '0;
  assign push_vec   = merge_vec | alloc_vec;

  always_comb begin
    alloc_reg = '0;
    for (int i = 0; i < N; i++) begin
      if (free_pick[i]) begin
        alloc_reg = MREG_W'(i);
      end
    end
  end

  // The replay engine frees its register once it is empty, unless B4 is about to merge into it
  assign eng_count = count[eng_idx];
  assign eng_empty = (eng_count == 4'd0);
  assign eng_freed = eng_free_req && eng_empty && !(b4_miss && vec_b4[eng_idx]);

  for (genvar i = 0; i < N; i++) begin : g_engine
    assign pop_vec[i]   = eng_pop && (eng_reg == MREG_W'(i));
    assign freed_vec[i] = eng_freed && (eng_reg == MREG_W'(i));
  end

  // Match vector through B2..B4. Whether an entry has the key of the one in B4 is decided a
  // cycle early against B3, so that the 75-bit compares stay out of the allocation loop.
  always_ff @(posedge clk) begin
    same_b1 <= (key_next_b1 == key_b3);
    same_b2 <= (key_b1 == key_b3);
    same_b3 <= (key_b2 == key_b3);
  end

  assign keep = open & ~freed_vec;

  always_ff @(posedge clk) begin
    vec_b2 <= (hit_b1 & ~freed_vec) | (same_b1 ? alloc_vec : '0);
    vec_b3 <= (vec_b2 & keep) | (same_b2 ? alloc_vec : '0);
    vec_b4 <= (vec_b3 & keep) | (same_b3 ? alloc_vec : '0);
  end

  // Fills, cancels and sent misses
  for (genvar i = 0; i < N; i++) begin : g_events
    assign fill_vec[i]   = fill_valid && (fill_reg == MREG_W'(i)) && busy[i] && sent[i] && !filled[i];
    assign cancel_vec[i] = inv_cancel && busy[i] && (reg_key[i][MKEY_W-1 -: KEYID_W] == inv_key);
    assign sent_vec[i]   = miss_sent && (miss_sent_reg == MREG_W'(i));
  end

  assign fill_taken = |fill_vec;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= '0;
      sent      <= '0;
      filled    <= '0;
      cancelled <= '0;
    end else begin
      busy      <= (busy | alloc_vec) & ~freed_vec;
      sent      <= (sent & ~alloc_vec) | sent_vec;
      filled    <= (filled & ~alloc_vec) | fill_vec;
      cancelled <= (cancelled & ~alloc_vec) | cancel_vec;
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_reg
    logic                         key_clk;
    logic                         ref_clk;
    logic                         fill_clk;
    logic [3:0]                   count_q;
    logic [MKEY_W-1:0]            key_q;
    logic [REFS-1:0][SLOT_W-1:0]  refs_q;
    logic [FILL_W-1:0]            fill_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (alloc_vec[i]) begin
        count_q <= 4'd1;
      end else if (merge_vec[i] && !pop_vec[i]) begin
        count_q <= count_q + 4'd1;
      end else if (pop_vec[i] && !merge_vec[i]) begin
        count_q <= count_q - 4'd1;
      end
    end

    kvf_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (alloc_vec[i]),
      .test_mode (test_mode),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= key_b4;
    end

    // Newest slot enters at 0, the oldest sits at count-1
    kvf_clock_gate u_ref_gate (
      .clk       (clk),
      .enable    (push_vec[i]),
      .test_mode (test_mode),
      .gated_clk (ref_clk)
    );

    always_ff @(posedge ref_clk) begin
      refs_q <= {refs_q[REFS-2:0], b4_slot};
    end

    kvf_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (fill_vec[i]),
      .test_mode (test_mode),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_q <= {fill_status, fill_frame, fill_context};
    end

    assign count[i]   = count_q;
    assign reg_key[i] = key_q;
    assign refs[i]    = refs_q;
    assign fill[i]    = fill_q;
  end

  // Read-outs for the miss port and the replay engine
  assign miss_head_key  = reg_key[miss_idx][MKEY_W-1 -: SHORT_KEY_W];
  assign miss_head_page = reg_key[miss_idx][PAGE_W-1:0];

  assign eng_ref       = refs[eng_idx][3'(eng_count - 4'd1)];
  assign eng_cancelled = cancelled[eng_idx];
  assign eng_key       = reg_key[eng_idx];
  assign eng_fill      = fill[eng_idx];
  assign eng_ctx       = eng_fill[CTX_W-1:0];
  assign eng_frame     = eng_fill[CTX_W +: FRAME_W];
  assign eng_status    = eng_fill[FILL_W-1 -: 2];

endmodule
