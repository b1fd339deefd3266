diff -ruN a/rtl/bank/kvf_bank.sv b/rtl/bank/kvf_bank.sv
--- a/rtl/bank/kvf_bank.sv
+++ b/rtl/bank/kvf_bank.sv
@@ -3,8 +3,9 @@
 // Inputs are registered at the edge, apart from miss_ready, and every output comes from a
 // register. Up to three lookups a cycle enter a four-entry drop-off FIFO, which feeds the
 // pipeline B0 to B5 one a cycle and returns a credit for each lookup it gives up. Lookups run
-// through the pipeline, and misses wait in merge registers until
-// their fill returns, when the replay engine reads each parked lookup back from the slot memory.
+// through the pipeline, which checks six 2 MB entries in flops beside the translation ways, and
+// misses wait in merge registers until their fill returns, when the replay engine reads each
+// parked lookup back from the slot memory.
 // The slot memory's read port serves releases first, so that a result leaves exactly three
 // cycles after its release, then replays and retries.
 module kvf_bank
@@ -57,9 +58,7 @@
   input  logic [1:0]             fill_status,
   input  logic [CTX_W-1:0]       fill_context,
   input  logic [FRAME_W-1:0]     fill_frame,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                   fill_page_2m,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // Deregistration of a key
   input  logic                   inv_valid,
@@ -96,6 +95,7 @@
   logic [1:0]           fill_status_q;
   logic [CTX_W-1:0]     fill_context_q;
   logic [FRAME_W-1:0]   fill_frame_q;
+  logic                 fill_page_2m_q;
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
@@ -116,6 +116,7 @@
     fill_status_q  <= fill_status;
     fill_context_q <= fill_context;
     fill_frame_q   <= fill_frame;
+    fill_page_2m_q <= fill_page_2m;
   end
 
   // Interconnect
@@ -171,6 +172,11 @@
   logic [SET_W-1:0]      wop_ctx_set;
   logic [SET_W-1:0]      wop_xlt_set;
   logic [XLT_W-1:0]      wop_xlt_data;
+  logic                  wop_page2m_we;
+  logic [KEYID_W-1:0]    wop_keyid;
+  logic [PAGE2M_W-1:0]   wop_page2m;
+  logic                  page2m_hit;
+  logic [FRAME2M_W-1:0]  page2m_frame;
 
   logic [MREG_W-1:0]     eng_reg;
   logic                  eng_pop;
@@ -184,6 +190,7 @@
   logic [CTX_W-1:0]      hold_ctx;
   logic [FRAME_W-1:0]    eng_frame;
   logic [1:0]            eng_status;
+  logic                  eng_page_2m;
 
   logic                  rp_valid;
   logic [SLOT_W-1:0]     rp_slot;
@@ -348,6 +355,8 @@
     .xlt_wdata     (p_xlt_wdata),
     .xlt_rdata0    (xlt_rdata0),
     .xlt_rdata1    (xlt_rdata1),
+    .page2m_hit    (page2m_hit),
+    .page2m_frame  (page2m_frame),
     .key_next_b1   (key_next_b1),
     .key_b1        (key_b1),
     .key_b2        (key_b2),
@@ -395,6 +404,7 @@
     .fill_status    (fill_status_q),
     .fill_context   (fill_context_q),
     .fill_frame     (fill_frame_q),
+    .fill_page_2m   (fill_page_2m_q),
     .fill_taken     (fill_taken),
     .inv_cancel     (inv_cancel),
     .inv_key        (inv_key_q),
@@ -413,7 +423,8 @@
     .eng_key        (eng_key),
     .eng_ctx        (eng_ctx),
     .eng_frame      (eng_frame),
-    .eng_status     (eng_status)
+    .eng_status     (eng_status),
+    .eng_page_2m    (eng_page_2m)
   );
 
   // Replay engine
@@ -436,6 +447,7 @@
     .hold_ctx      (hold_ctx),
     .eng_frame     (eng_frame),
     .eng_status    (eng_status),
+    .eng_page_2m   (eng_page_2m),
     .wop_req       (wop_req),
     .wop_grant     (wop_grant),
     .wop_ctx_we    (wop_ctx_we),
@@ -444,12 +456,32 @@
     .wop_ctx_set   (wop_ctx_set),
     .wop_xlt_set   (wop_xlt_set),
     .wop_xlt_data  (wop_xlt_data),
+    .wop_page2m_we (wop_page2m_we),
+    .wop_keyid     (wop_keyid),
+    .wop_page2m    (wop_page2m),
     .rp_valid      (rp_valid),
     .rp_slot       (rp_slot),
     .rp_grant      (rp_grant),
     .replay_busy   (replay_busy || rd_replay_q)
   );
 
+  // 2 MB entries: compared with the lookup in B1, written in a fill's B0 pause
+  kvf_bank_page2m u_page2m (
+    .clk         (core_clk),
+    .rst_n       (rst_n),
+    .test_mode   (test_mode),
+    .look_keyid  (key_b1[MKEY_W-1 -: KEYID_W]),
+    .look_page   (key_b1[PAGE_W-1 -: PAGE2M_W]),
+    .hit_b2      (page2m_hit),
+    .frame_b2    (page2m_frame),
+    .write       (wop_grant && wop_page2m_we),
+    .write_keyid (wop_keyid),
+    .write_page  (wop_page2m),
+    .write_frame (eng_frame[FRAME_W-1 -: FRAME2M_W]),
+    .clear       (inv_cancel),
+    .clear_keyid (inv_key_q)
+  );
+
   // Retry list
   kvf_bank_retry u_retry (
     .clk          (core_clk),
diff -ruN a/rtl/bank/kvf_bank_merge.sv b/rtl/bank/kvf_bank_merge.sv
--- a/rtl/bank/kvf_bank_merge.sv
+++ b/rtl/bank/kvf_bank_merge.sv
@@ -40,6 +40,7 @@
   input  logic [1:0]             fill_status,
   input  logic [CTX_W-1:0]       fill_context,
   input  logic [FRAME_W-1:0]     fill_frame,
+  input  logic                   fill_page_2m,
   output logic                   fill_taken,
 
   // Deregistration
@@ -66,12 +67,13 @@
   output logic [MKEY_W-1:0]      eng_key,
   output logic [CTX_W-1:0]       eng_ctx,
   output logic [FRAME_W-1:0]     eng_frame,
-  output logic [1:0]             eng_status
+  output logic [1:0]             eng_status,
+  output logic                   eng_page_2m
 );
 
   localparam int N      = MERGE_REGS;
   localparam int REFS   = 8;
-  localparam int FILL_W = CTX_W + FRAME_W + 2;
+  localparam int FILL_W = CTX_W + FRAME_W + 3;
   localparam int IDX_W  = (N > 16) ? 5 : (N > 8) ? 4 : (N > 4) ? 3 : 2;
 
   // Register state
@@ -273,7 +275,7 @@
     );
 
     always_ff @(posedge fill_clk) begin
-      fill_q <= {fill_status, fill_frame, fill_context};
+      fill_q <= {fill_page_2m, fill_status, fill_frame, fill_context};
     end
 
     assign count[i]   = count_q;
@@ -292,6 +294,7 @@
   assign eng_fill      = fill[eng_idx];
   assign eng_ctx       = eng_fill[CTX_W-1:0];
   assign eng_frame     = eng_fill[CTX_W +: FRAME_W];
-  assign eng_status    = eng_fill[FILL_W-1 -: 2];
+  assign eng_status    = eng_fill[CTX_W + FRAME_W +: 2];
+  assign eng_page_2m   = eng_fill[FILL_W-1];
 
 endmodule
diff -ruN a/rtl/bank/kvf_bank_page2m.sv b/rtl/bank/kvf_bank_page2m.sv
--- a/rtl/bank/kvf_bank_page2m.sv
+++ b/rtl/bank/kvf_bank_page2m.sv
@@ -0,0 +1,131 @@
+// 2 MB translations: six fully associative entries in flops, keyed like the translation ways
+//
+// A fill with fill_page_2m set writes its key id, VA[63:21] and 2 MB frame into the entry that
+// already holds that key and page, else into the lowest free entry, else into the entry under a
+// round-robin pointer. Every lookup compares its key id and 2 MB page with all six entries in B1,
+// and the hit and the hitting entry's frame are registered for B2, so a later write cannot change
+// a lookup in flight. A deregistration clears every entry of its key.
+module kvf_bank_page2m
+  import kvf_pkg::*;
+(
+  input  logic                 clk,
+  input  logic                 rst_n,
+  input  logic                 test_mode,
+
+  // Lookup in B1, result for B2
+  input  logic [KEYID_W-1:0]   look_keyid,
+  input  logic [PAGE2M_W-1:0]  look_page,
+  output logic                 hit_b2,
+  output logic [FRAME2M_W-1:0] frame_b2,
+
+  // Write of a fill
+  input  logic                 write,
+  input  logic [KEYID_W-1:0]   write_keyid,
+  input  logic [PAGE2M_W-1:0]  write_page,
+  input  logic [FRAME2M_W-1:0] write_frame,
+
+  // Deregistration
+  input  logic                 clear,
+  input  logic [KEYID_W-1:0]   clear_keyid
+);
+
+  localparam int N = PAGE2M_ENTRIES;
+
+  logic [N-1:0]                valid;
+  logic [N-1:0]                pointer;
+  logic [N-1:0][KEYID_W-1:0]   entry_keyid;
+  logic [N-1:0][PAGE2M_W-1:0]  entry_page;
+  logic [N-1:0][FRAME2M_W-1:0] entry_frame;
+  logic [N-1:0]                look_hit;
+  logic [N-1:0]                same;
+  logic [N-1:0]                free_pick;
+  logic [N-1:0]                victim;
+  logic [N-1:0]                write_vec;
+  logic [N-1:0]                clear_vec;
+  logic                        replace;
+  logic [FRAME2M_W-1:0]        look_frame;
+
+  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
+    logic seen;
+    seen = 1'b0;
+    for (int i = 0; i < N; i++) begin
+      lowest[i] = bits[i] && !seen;
+      seen = seen || bits[i];
+    end
+  endfunction
+
+  // Compares
+  for (genvar i = 0; i < N; i++) begin : g_compare
+    assign look_hit[i]  = valid[i] && (entry_keyid[i] == look_keyid) && (entry_page[i] == look_page);
+    assign same[i]      = valid[i] && (entry_keyid[i] == write_keyid) && (entry_page[i] == write_page);
+    assign clear_vec[i] = clear && valid[i] && (entry_keyid[i] == clear_keyid);
+  end
+
+  // Lookup result; at most one entry holds a key and page, so the frames are OR-ed
+  always_comb begin
+    look_frame = '0;
+    for (int i = 0; i < N; i++) begin
+      look_frame = look_frame | (look_hit[i] ? entry_frame[i] : '0);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    hit_b2   <= (look_hit != '0);
+    frame_b2 <= look_frame;
+  end
+
+  // Victim
+  assign free_pick = lowest(~valid);
+  assign replace   = (same == '0) && (valid == '1);
+
+  always_comb begin
+    if (same != '0) begin
+      victim = same;
+    end else if (!replace) begin
+      victim = free_pick;
+    end else begin
+      victim = pointer;
+    end
+  end
+
+  assign write_vec = write ? victim : '0;
+
+  // A write never meets a clear: fills write only in a B0 pause, which a deregistration blocks
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      valid   <= '0;
+      pointer <= N'(1);
+    end else begin
+      valid <= (valid & ~clear_vec) | write_vec;
+      if (write && replace) begin
+        pointer <= {pointer[N-2:0], pointer[N-1]};
+      end
+    end
+  end
+
+  // Entries
+  for (genvar i = 0; i < N; i++) begin : g_entry
+    logic                 entry_clk;
+    logic [KEYID_W-1:0]   keyid_q;
+    logic [PAGE2M_W-1:0]  page_q;
+    logic [FRAME2M_W-1:0] frame_q;
+
+    kvf_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (write_vec[i]),
+      .test_mode (test_mode),
+      .gated_clk (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      keyid_q <= write_keyid;
+      page_q  <= write_page;
+      frame_q <= write_frame;
+    end
+
+    assign entry_keyid[i] = keyid_q;
+    assign entry_page[i]  = page_q;
+    assign entry_frame[i] = frame_q;
+  end
+
+endmodule
diff -ruN a/rtl/bank/kvf_bank_pipe.sv b/rtl/bank/kvf_bank_pipe.sv
--- a/rtl/bank/kvf_bank_pipe.sv
+++ b/rtl/bank/kvf_bank_pipe.sv
@@ -3,9 +3,10 @@
 // B0 holds the admitted lookup, with a skid entry behind it so that req_ready
 // comes from a register, and passes it to B1 unless B1 is taken by a retry or
 // replay coming back from the slot memory, by a fill's cache write or by a
-// deregistration. B1 reads the key context, B2 checks it and reads both
-// translation ways, B3 picks the way, finishes the checks and sends done, B4
-// hands misses to the merge unit and B5 writes the result or the parked lookup.
+// deregistration. B1 reads the key context and compares the 2 MB entries, B2
+// checks the context and reads both translation ways, B3 picks a 2 MB hit or
+// else the way, finishes the checks and sends done, B4 hands misses to the
+// merge unit and B5 writes the result or the parked lookup.
 module kvf_bank_pipe
   import kvf_pkg::*;
 #(
@@ -73,6 +74,10 @@
   input  logic [XLT_W-1:0]      xlt_rdata0,
   input  logic [XLT_W-1:0]      xlt_rdata1,
 
+  // 2 MB hit of the lookup in B2
+  input  logic                  page2m_hit,
+  input  logic [FRAME2M_W-1:0]  page2m_frame,
+
   // Merge unit
   output logic [MKEY_W-1:0]     key_next_b1,
   output logic [MKEY_W-1:0]     key_b1,
@@ -345,6 +350,8 @@
   logic                  b3_below;
   logic [VA_W:0]         b3_limit;
   logic [RPAGE_W-1:0]    b3_rpage;
+  logic                  b3_page2m_hit;
+  logic [FRAME2M_W-1:0]  b3_page2m_frame;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -377,7 +384,12 @@
     b3_rpage       <= b2_va[32:12] - ctx_base[32:12];
   end
 
-  // B3: way select, fault priority and done
+  always_ff @(posedge clk) begin
+    b3_page2m_hit   <= page2m_hit;
+    b3_page2m_frame <= page2m_frame;
+  end
+
+  // B3: 2 MB entry or way select, fault priority and done
   logic [1:0]           way_hit;
   logic [FRAME_W-1:0]   frame;
   logic [FAULT_W-1:0]   check_fault;
@@ -396,6 +408,8 @@
   always_comb begin
     if (b3_replay) begin
       frame = eng_frame;
+    end else if (b3_page2m_hit) begin
+      frame = {b3_page2m_frame, b3_va[20:12]};
     end else if (way_hit[0]) begin
       frame = xlt_rdata0[XLT_FRAME_LSB +: FRAME_W];
     end else begin
@@ -443,7 +457,7 @@
         b3_miss = b3_look;
       end else begin
         fault   = check_fault;
-        b3_miss = b3_look && (check_fault == FAULT_NONE) && (way_hit == 2'b00);
+        b3_miss = b3_look && (check_fault == FAULT_NONE) && (way_hit == 2'b00) && !b3_page2m_hit;
       end
     end
   end
diff -ruN a/rtl/bank/kvf_bank_replay.sv b/rtl/bank/kvf_bank_replay.sv
--- a/rtl/bank/kvf_bank_replay.sv
+++ b/rtl/bank/kvf_bank_replay.sv
@@ -1,8 +1,9 @@
 // Replay engine: drains filled merge registers one at a time, in fill order
 //
-// For each register it first decides which cache entries the fill may write and
-// asks the pipeline for a B0 pause to write them, then reads every parked slot
-// back through the slot memory so that its result is checked against the fill.
+// For each register it first decides which cache entries the fill may write, a
+// 2 MB entry included, and asks the pipeline for a B0 pause to write them, then
+// reads every parked slot back through the slot memory so that its result is
+// checked against the fill.
 // Lookups may merge until the register frees, which waits until it is empty and
 // every lookup that read the caches before the write has passed B4.
 module kvf_bank_replay
@@ -33,6 +34,7 @@
   output logic [CTX_W-1:0]   hold_ctx,
   input  logic [FRAME_W-1:0] eng_frame,
   input  logic [1:0]         eng_status,
+  input  logic               eng_page_2m,
 
   // Cache write in a B0 pause
   output logic               wop_req,
@@ -43,6 +45,9 @@
   output logic [SET_W-1:0]   wop_ctx_set,
   output logic [SET_W-1:0]   wop_xlt_set,
   output logic [XLT_W-1:0]   wop_xlt_data,
+  output logic               wop_page2m_we,
+  output logic [KEYID_W-1:0] wop_keyid,
+  output logic [PAGE2M_W-1:0] wop_page2m,
 
   // Slot read for a replay
   output logic               rp_valid,
@@ -70,6 +75,7 @@
   logic [VA_W:0]       limit;
   logic [RPAGE_W-1:0]  rpage;
   logic                ctx_ok;
+  logic                xlt_ok;
 
   logic [KEYID_W-1:0]  keyid;
   logic [PAGE_W-1:0]   page;
@@ -108,18 +114,24 @@
       ctx_ok     <= hold_ctx[CTX_VALID_BIT] && (hold_ctx[CTX_TAG_LSB +: CTX_TAG_W] == keyid[KEYID_W-1 -: CTX_TAG_W]);
     end
     if (phase == DECIDE) begin
-      wop_ctx_we <= ctx_ok && ((eng_status == FILL_OK) || (eng_status == FILL_PAGE_ABSENT));
-      wop_xlt_we <= ctx_ok && (eng_status == FILL_OK) && !rpage[RPAGE_W-1]
-                    && (page >= base[VA_W-1:12]) && ({1'b0, page, 12'h000} < limit);
+      wop_ctx_we    <= ctx_ok && ((eng_status == FILL_OK) || (eng_status == FILL_PAGE_ABSENT));
+      wop_xlt_we    <= xlt_ok;
+      wop_page2m_we <= xlt_ok && eng_page_2m;
     end
     if (wop_grant) begin
       wop_way <= victim;
     end
   end
 
+  // A 2 MB entry is written under the same conditions as the 4 KB translation of the missed page
+  assign xlt_ok = ctx_ok && (eng_status == FILL_OK) && !rpage[RPAGE_W-1]
+                  && (page >= base[VA_W-1:12]) && ({1'b0, page, 12'h000} < limit);
+
   assign wop_ctx_set  = keyid[SET_W-1:0];
   assign wop_xlt_set  = rpage[SET_W-1:0] ^ keyid[SET_W-1:0];
   assign wop_xlt_data = {1'b1, keyid, rpage[19:8], eng_frame};
+  assign wop_keyid    = keyid;
+  assign wop_page2m   = page[PAGE_W-1 -: PAGE2M_W];
   assign wop_req      = (phase == WRITE) && (wop_ctx_we || wop_xlt_we) && !eng_cancelled;
 
   // Replays, oldest slot first
diff -ruN a/rtl/kvf_pkg.sv b/rtl/kvf_pkg.sv
--- a/rtl/kvf_pkg.sv
+++ b/rtl/kvf_pkg.sv
@@ -42,6 +42,11 @@
   localparam int FRAME_W  = 36;               // PA[47:12]
   localparam int RPAGE_W  = 21;               // VA[32:12] - base[32:12]
 
+  // 2 MB translations of the p2m revision
+  localparam int PAGE2M_ENTRIES = 6;
+  localparam int PAGE2M_W       = 43;         // VA[63:21]
+  localparam int FRAME2M_W      = 27;         // PA[47:21], fill_frame[35:9]
+
   // Miss and fill tag: {bank[2:0], merge register[4:0]}
   localparam int MREG_W   = 5;
   localparam int MISS_TAG_W = 8;
