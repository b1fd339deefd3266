The RTL that the base top is placed from: rtl/ without the ready gates and
their reset synchronisers. The flow applies it to a copy of rtl/ (eco/eco.mk).

diff --git a/rtl/kvf_top.sv b/rtl/kvf_top.sv
--- a/rtl/kvf_top.sv
+++ b/rtl/kvf_top.sv
@@ -126,54 +126,6 @@ module kvf_top
     core_rst_local_n <= core_rst_sync_n;
   end
 
-  // Ready gates: a synchroniser beside each ready pin's group holds the pin low
-  // from the fall of core_rst_n, an edge before the skid buffer's registered
-  // reset, because one synchroniser cannot reach pins 460 um apart within the
-  // port budget. A release an edge apart from the others' is harmless, since
-  // ready stays low through the cache clear. They have no test-mode bypass,
-  // which synthesis would merge into the skid buffers' logic and so let the
-  // asynchronous pin reach their flops.
-  logic gth_ready_rst_n;
-  logic plc_ready_rst_n;
-  logic atm_ready_rst_n;
-  logic fill_ready_rst_n;
-
-  kvf_reset_sync #(
-    .TEST_BYPASS (1'b0)
-  ) u_gth_ready_sync (
-    .clk       (core_clk),
-    .rst_in_n  (core_rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (gth_ready_rst_n)
-  );
-
-  kvf_reset_sync #(
-    .TEST_BYPASS (1'b0)
-  ) u_plc_ready_sync (
-    .clk       (core_clk),
-    .rst_in_n  (core_rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (plc_ready_rst_n)
-  );
-
-  kvf_reset_sync #(
-    .TEST_BYPASS (1'b0)
-  ) u_atm_ready_sync (
-    .clk       (core_clk),
-    .rst_in_n  (core_rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (atm_ready_rst_n)
-  );
-
-  kvf_reset_sync #(
-    .TEST_BYPASS (1'b0)
-  ) u_fill_ready_sync (
-    .clk       (core_clk),
-    .rst_in_n  (core_rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (fill_ready_rst_n)
-  );
-
   assign scan_out = '0;
 
   // Client ingress
@@ -192,7 +144,6 @@ module kvf_top
   kvf_ingress u_gth_ingress (
     .clk            (core_clk),
     .rst_n          (core_rst_local_n),
-    .rst_sync_n     (gth_ready_rst_n),
     .open           (all_ready),
     .req_valid      (gth_req_valid),
     .req_ready      (gth_req_ready),
@@ -217,7 +168,6 @@ module kvf_top
   kvf_ingress u_plc_ingress (
     .clk            (core_clk),
     .rst_n          (core_rst_local_n),
-    .rst_sync_n     (plc_ready_rst_n),
     .open           (all_ready),
     .req_valid      (plc_req_valid),
     .req_ready      (plc_req_ready),
@@ -242,7 +192,6 @@ module kvf_top
   kvf_ingress u_atm_ingress (
     .clk            (core_clk),
     .rst_n          (core_rst_local_n),
-    .rst_sync_n     (atm_ready_rst_n),
     .open           (all_ready),
     .req_valid      (atm_req_valid),
     .req_ready      (atm_req_ready),
@@ -456,7 +405,6 @@ module kvf_top
   kvf_fill_dispatch u_fill_dispatch (
     .clk           (core_clk),
     .rst_n         (core_rst_local_n),
-    .rst_sync_n    (fill_ready_rst_n),
     .open          (all_ready),
     .fill_valid    (fill_valid),
     .fill_ready    (fill_ready),
@@ -496,7 +444,6 @@ module kvf_top
   kvf_ahb_bridge u_ahb_bridge (
     .clk        (fabric_clk),
     .rst_n      (fabric_rst_local_n),
-    .rst_sync_n (fabric_rst_sync_n),
     .hsel       (ahb_hsel),
     .haddr      (ahb_haddr),
     .transfer   (ahb_htrans[1]),
diff --git a/rtl/lib/kvf_reset_sync.sv b/rtl/lib/kvf_reset_sync.sv
--- a/rtl/lib/kvf_reset_sync.sv
+++ b/rtl/lib/kvf_reset_sync.sv
@@ -1,14 +1,8 @@
 // Reset synchroniser: asserted asynchronously, released after two clock edges
-module kvf_reset_sync #(
-  // Without the bypass the output always comes from the last flop, so the pin
-  // never meets the logic that the output gates
-  parameter bit TEST_BYPASS = 1'b1
-) (
+module kvf_reset_sync (
   input  logic clk,
   input  logic rst_in_n,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic test_mode,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic rst_out_n
 );
 
@@ -23,10 +17,6 @@ module kvf_reset_sync #(
   end
 
   // Scan controls the reset straight from the pin
-  if (TEST_BYPASS) begin : g_bypass
-    assign rst_out_n = test_mode ? rst_in_n : stage[1];
-  end else begin : g_direct
-    assign rst_out_n = stage[1];
-  end
+  assign rst_out_n = test_mode ? rst_in_n : stage[1];
 
 endmodule
diff --git a/rtl/top/kvf_ahb_bridge.sv b/rtl/top/kvf_ahb_bridge.sv
--- a/rtl/top/kvf_ahb_bridge.sv
+++ b/rtl/top/kvf_ahb_bridge.sv
@@ -5,7 +5,6 @@
 module kvf_ahb_bridge (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        rst_sync_n,
 
   input  logic        hsel,
   input  logic [11:0] haddr,
@@ -46,8 +45,6 @@ module kvf_ahb_bridge (
   logic       core_up;
   logic       bad_format;
   logic       error;
-  logic       ready_q;
-  logic       resp_q;
 
   // Not reset with the bridge, so that the core side's acknowledge and reset
   // are already known when the bridge leaves reset
@@ -79,34 +76,29 @@ module kvf_ahb_bridge (
     end
   end
 
-  // The control flops are reset asynchronously from a fabric-domain copy of the synchronised reset,
-  // which falls an edge after the synchroniser's output. That output itself holds the response
-  // ready and OKAY from the fall of the reset pin until the bridge leaves reset.
-  assign hreadyout = ready_q | ~rst_sync_n;
-  assign hresp     = resp_q & rst_sync_n;
-
+  // Reset at once from the synchroniser, which asserts asynchronously
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      state    <= IDLE;
-      xfer_req <= 1'b0;
-      ready_q  <= 1'b1;
-      resp_q   <= 1'b0;
+      state     <= IDLE;
+      xfer_req  <= 1'b0;
+      hreadyout <= 1'b1;
+      hresp     <= 1'b0;
     end else begin
       case (state)
         IDLE, ERROR_LAST: begin
-          resp_q <= 1'b0;
+          hresp <= 1'b0;
           if (start) begin
-            state   <= DATA;
-            ready_q <= 1'b0;
+            state     <= DATA;
+            hreadyout <= 1'b0;
           end else begin
-            state   <= IDLE;
-            ready_q <= 1'b1;
+            state     <= IDLE;
+            hreadyout <= 1'b1;
           end
         end
         DATA: begin
           if (bad_format || !core_up) begin
-            state  <= ERROR_FIRST;
-            resp_q <= 1'b1;
+            state <= ERROR_FIRST;
+            hresp <= 1'b1;
           end else if (ack) begin
             state <= DRAIN;
           end else begin
@@ -117,8 +109,8 @@ module kvf_ahb_bridge (
         // The previous access's acknowledge has not fallen yet
         DRAIN: begin
           if (!core_up) begin
-            state  <= ERROR_FIRST;
-            resp_q <= 1'b1;
+            state <= ERROR_FIRST;
+            hresp <= 1'b1;
           end else if (!ack) begin
             state    <= WAIT_ACK;
             xfer_req <= 1'b1;
@@ -128,7 +120,7 @@ module kvf_ahb_bridge (
           if (!core_up) begin
             state    <= ERROR_FIRST;
             xfer_req <= 1'b0;
-            resp_q   <= 1'b1;
+            hresp    <= 1'b1;
           end else if (ack) begin
             state    <= RESPOND;
             xfer_req <= 1'b0;
@@ -136,16 +128,16 @@ module kvf_ahb_bridge (
         end
         RESPOND: begin
           if (error) begin
-            state  <= ERROR_FIRST;
-            resp_q <= 1'b1;
+            state <= ERROR_FIRST;
+            hresp <= 1'b1;
           end else begin
-            state   <= IDLE;
-            ready_q <= 1'b1;
+            state     <= IDLE;
+            hreadyout <= 1'b1;
           end
         end
         ERROR_FIRST: begin
-          state   <= ERROR_LAST;
-          ready_q <= 1'b1;
+          state     <= ERROR_LAST;
+          hreadyout <= 1'b1;
         end
         default: begin
           state <= IDLE;
diff --git a/rtl/top/kvf_fill_dispatch.sv b/rtl/top/kvf_fill_dispatch.sv
--- a/rtl/top/kvf_fill_dispatch.sv
+++ b/rtl/top/kvf_fill_dispatch.sv
@@ -9,7 +9,6 @@ module kvf_fill_dispatch
 (
   input  logic                  clk,
   input  logic                  rst_n,
-  input  logic                  rst_sync_n,
   input  logic                  open,
 
   input  logic                  fill_valid,
@@ -61,7 +60,6 @@ module kvf_fill_dispatch
   ) u_skid (
     .clk        (clk),
     .rst_n      (rst_n),
-    .rst_sync_n (rst_sync_n),
     .open       (open),
     .in_valid   (fill_valid),
     .in_ready   (fill_ready),
diff --git a/rtl/top/kvf_ingress.sv b/rtl/top/kvf_ingress.sv
--- a/rtl/top/kvf_ingress.sv
+++ b/rtl/top/kvf_ingress.sv
@@ -5,7 +5,6 @@ module kvf_ingress
 (
   input  logic                  clk,
   input  logic                  rst_n,
-  input  logic                  rst_sync_n,
   input  logic                  open,
 
   input  logic                  req_valid,
@@ -36,7 +35,6 @@ module kvf_ingress
   ) u_skid (
     .clk        (clk),
     .rst_n      (rst_n),
-    .rst_sync_n (rst_sync_n),
     .open       (open),
     .in_valid   (req_valid),
     .in_ready   (req_ready),
diff --git a/rtl/top/kvf_skid.sv b/rtl/top/kvf_skid.sv
--- a/rtl/top/kvf_skid.sv
+++ b/rtl/top/kvf_skid.sv
@@ -1,15 +1,11 @@
 // Two-entry skid buffer at an input port. Ready comes from a register, and the head entry is a
 // register of its own, so its user reads it without a multiplexer. While ready is high the second
 // entry is free and takes the pins in every cycle, and the valid pin reaches only the valid flops.
-// The buffer is reset from a registered copy of the reset, which falls an edge after the reset
-// synchroniser's output; ready is gated with that output as well, so that no transfer is taken
-// from the fall of the reset pin on.
 module kvf_skid #(
   parameter int WIDTH = 8
 ) (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             rst_sync_n,
   input  logic             open,
   input  logic             in_valid,
   output logic             in_ready,
@@ -19,7 +15,6 @@ module kvf_skid #(
   output logic [WIDTH-1:0] head_data
 );
 
-  logic             ready_q;
   logic             second_valid;
   logic [WIDTH-1:0] second_data;
   logic             push;
@@ -28,7 +23,6 @@ module kvf_skid #(
   logic [WIDTH-1:0] refill;
   logic [WIDTH-1:0] keep;
 
-  assign in_ready          = ready_q & rst_sync_n;
   assign push              = in_valid & in_ready;
   assign head_valid_next   = pop ? (second_valid | push) : (head_valid | push);
   assign second_valid_next = pop ? (second_valid & push) : (second_valid | (head_valid & push));
@@ -37,11 +31,11 @@ module kvf_skid #(
     if (!rst_n) begin
       head_valid   <= 1'b0;
       second_valid <= 1'b0;
-      ready_q      <= 1'b0;
+      in_ready     <= 1'b0;
     end else begin
       head_valid   <= head_valid_next;
       second_valid <= second_valid_next;
-      ready_q      <= open & ~second_valid_next;
+      in_ready     <= open & ~second_valid_next;
     end
   end
 
@@ -53,9 +47,8 @@ module kvf_skid #(
     head_data <= pop ? refill : keep;
   end
 
-  // Loading the free second entry while the port is gated off takes nothing
   always_ff @(posedge clk) begin
-    if (ready_q) begin
+    if (in_ready) begin
       second_data <= in_data;
     end
   end
