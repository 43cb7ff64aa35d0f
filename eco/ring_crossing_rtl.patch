Release 1.3: the core's copies of the ring's two toggles restart with the
ring and no longer with the core. A third reset synchronizer brings
ring_rst_n onto clk, and while it is low the copies clear on clk edges and
neither a configuration nor a snapshot is taken. A core reset leaves the
copies and the acknowledge alone. The patch applies after the release 1.1
patches.

--- a/rtl/sldc.sv
+++ b/rtl/sldc.sv
@@ -73,6 +73,16 @@
     .rst_n     (ring_sync_rst_n)
   );
 
+  // the ring reset on clk, for the core's copies of the ring's toggles
+  logic ring_core_rst_n;
+
+  sldc_reset_sync ring_core_reset (
+    .clk       (clk),
+    .rst_n_pin (ring_rst_n),
+    .test_mode (test_mode),
+    .rst_n     (ring_core_rst_n)
+  );
+
   // ------------------------------------------------------------
   // Register ring
   // ------------------------------------------------------------
@@ -113,6 +123,7 @@
   ) ring_core (
     .clk              (clk),
     .rst_n            (core_sync_rst_n),
+    .ring_rst_n       (ring_core_rst_n),
     .ring_config      (ring_config),
     .config_toggle    (config_toggle),
     .core_config      (core_config),
--- a/rtl/sldc_ring.sv
+++ b/rtl/sldc_ring.sv
@@ -60,8 +60,8 @@
   assign update_take   = ring_update && !ring_capture;
   assign shift_take    = ring_shift && !ring_capture && !ring_update && !capture_busy;
 
-  // With the core in reset no acknowledge will come, so the capture goes ahead. The
-  // core reset has then held the snapshot registers at zero for at least a ring cycle.
+  // With the core in reset the capture goes ahead without the acknowledge. The core
+  // reset has then held the snapshot registers at zero for at least a ring cycle.
   assign capture_load = capture_busy && (!alive_sync || (ack_sync == snapshot_request));
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
--- a/rtl/sldc_ring_core.sv
+++ b/rtl/sldc_ring_core.sv
@@ -10,6 +10,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     ring_rst_n,
 
   input  lane_config_t [LANES-1:0] ring_config,
   input  logic                     config_toggle,
@@ -25,37 +26,60 @@
 
   localparam lane_config_t CONFIG_DEFAULT = '{enable: 1'b1, retry_policy: 2'd0, mbist_run: 1'b0};
 
+  // ------------------------------------------------------------
+  // Ring toggles
+  // ------------------------------------------------------------
+
+  // The core's copies of the two toggles belong to the ring, not the core.
+  // A ring reset clears the toggles at once, and ring_rst_n, released on
+  // clk two edges later, clears the copies with them, so neither side sees
+  // a change. A core reset leaves both alone, so a capture in flight is
+  // still acknowledged on time. The copies clear on clk edges, and apply
+  // and snapshot are masked meanwhile, so that no copy changes between
+  // edges.
   logic toggle_sync;
   logic request_sync;
+  logic toggle_seen;
+  logic request_seen;
 
   sldc_sync #(
-    .WIDTH (2)
+    .WIDTH      (2),
+    .EDGE_CLEAR (1'b1)
   ) ring_sync (
     .clk      (clk),
-    .rst_n    (rst_n),
+    .rst_n    (ring_rst_n),
     .async_in ({config_toggle, snapshot_request}),
     .sync_out ({toggle_sync, request_sync})
   );
 
+  always_ff @(posedge clk) begin
+    if (!ring_rst_n) begin
+      toggle_seen  <= 1'b0;
+      request_seen <= 1'b0;
+      snapshot_ack <= 1'b0;
+    end else begin
+      toggle_seen  <= toggle_sync;
+      request_seen <= request_sync;
+      snapshot_ack <= request_seen;
+    end
+  end
+
   // ------------------------------------------------------------
   // Configuration from the ring
   // ------------------------------------------------------------
 
-  logic toggle_seen;
   logic apply;
 
-  assign apply = toggle_sync != toggle_seen;
+  assign apply = ring_rst_n && (toggle_sync != toggle_seen);
 
   // The ring holds ring_config steady for a whole ring_clk period after each toggle.
   // That covers the synchronizer delay, so the data is sampled here unsynchronized.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      toggle_seen    <= 1'b0;
       core_config    <= {LANES{CONFIG_DEFAULT}};
       config_loaded  <= 1'b0;
       reload_request <= 1'b0;
     end else begin
-      toggle_seen    <= toggle_sync;
       reload_request <= !(config_loaded || apply);
       if (apply) begin
         core_config   <= ring_config;
@@ -65,23 +89,17 @@
   end
 
   // ------------------------------------------------------------
-  // Counter snapshot handshake
+  // Counter snapshot
   // ------------------------------------------------------------
 
-  logic request_seen;
-
   // the acknowledge toggles on the edge that loads the snapshot registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      request_seen <= 1'b0;
-      snapshot     <= 1'b0;
-      snapshot_ack <= 1'b0;
-      core_alive   <= 1'b0;
+      snapshot   <= 1'b0;
+      core_alive <= 1'b0;
     end else begin
-      request_seen <= request_sync;
-      snapshot     <= request_sync != request_seen;
-      snapshot_ack <= request_seen;
-      core_alive   <= 1'b1;
+      snapshot   <= ring_rst_n && (request_sync != request_seen);
+      core_alive <= 1'b1;
     end
   end
 
--- a/rtl/sldc_sync.sv
+++ b/rtl/sldc_sync.sv
@@ -4,7 +4,8 @@
 // ============================================================
 
 module sldc_sync #(
-  parameter int WIDTH = 1
+  parameter int WIDTH      = 1,
+  parameter bit EDGE_CLEAR = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -15,14 +16,24 @@
   logic [WIDTH-1:0] stage1;
   logic [WIDTH-1:0] stage2;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      stage1 <= '0;
-      stage2 <= '0;
-    end else begin
-      stage1 <= async_in;
+  // With EDGE_CLEAR, rst_n clears the first stage on clock edges and resets
+  // nothing, so the output never changes between edges and follows the
+  // clear two edges later.
+  if (EDGE_CLEAR) begin : edge_clear
+    always_ff @(posedge clk) begin
+      stage1 <= rst_n ? async_in : '0;
       stage2 <= stage1;
     end
+  end else begin : reset
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        stage1 <= '0;
+        stage2 <= '0;
+      end else begin
+        stage1 <= async_in;
+        stage2 <= stage1;
+      end
+    end
   end
 
   assign sync_out = stage2;
