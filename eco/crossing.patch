--- a/rtl/control_crossing.sv
+++ b/rtl/control_crossing.sv
@@ -17,38 +17,40 @@
     logic [1:0]  config_armed;
     logic        config_req;
     logic        config_ack_sync;
+    logic        config_req_next;
     logic        config_load;
     logic [18:0] config_hold;
     logic        config_req_sync;
+    logic        config_req_held;
 
     logic [1:0]  status_armed;
     logic        status_req;
     logic        status_ack_sync;
+    logic        status_req_next;
     logic        status_load;
     logic [31:0] status_hold;
     logic        status_req_sync;
 
     // Configuration request, ring side
-    // Load a holding register only while its side is armed and idle. The armed
-    // stages stay low through a reset of the sending side and until the
-    // acknowledge synchronizer holds samples taken after it, so the other side has
-    // stopped capturing before the word changes. This relies on the 200 ns
-    // minimum reset, which outlasts three ring_clk cycles.
+    // Load a holding register only while its side is armed and idle. A reset
+    // clears the load term's flops through separate clear pins in no set order,
+    // so the term must not rise while they clear. The second armed stage is 0
+    // whenever the request is 1, and the acknowledge synchronizer has no reset,
+    // so no clear can raise the term at an edge. The armed stages stay low for
+    // two edges after a reset, by which time the acknowledge holds samples taken
+    // after it.
     always_ff @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n) begin
             config_armed <= 2'b00;
             config_req   <= 1'b0;
         end else begin
-            config_armed <= {config_armed[0], 1'b1};
-            if (config_load) begin
-                config_req <= 1'b1;
-            end else if (config_req && config_ack_sync) begin
-                config_req <= 1'b0;
-            end
+            config_armed <= {config_armed[0] && !config_req_next, 1'b1};
+            config_req   <= config_req_next;
         end
     end
 
     assign config_load = config_armed[1] && !config_req && !config_ack_sync;
+    assign config_req_next = config_load || (config_req && !config_ack_sync);
 
     // Hold the configuration word
     // Leave the holding registers without reset. Clearing one would change the
@@ -60,10 +62,11 @@
     end
 
     // Synchronize the configuration handshake
-    // Keep each request synchronizer out of its receiving side's reset. The
-    // handshake then runs on through that reset, and the copy takes a fresh word
-    // within one handshake of release rather than the word held throughout the
-    // reset. The stages flush within two edges of the sending side's reset.
+    // Keep both synchronizers out of reset. The request's runs on through the
+    // receiving side's reset, so the copy takes a fresh word within one handshake
+    // of release rather than the word held throughout the reset. The
+    // acknowledge's keeps a reset from moving the load term. Each flushes within
+    // two edges of a change, and a reset lasts longer.
     sync_cell u_config_req_sync (
         .clk  (clk),
         .rst_n(1'b1),
@@ -73,18 +76,27 @@
 
     sync_cell u_config_ack_sync (
         .clk  (ring_clk),
-        .rst_n(ring_rst_n),
+        .rst_n(1'b1),
         .d    (config_req_sync),
         .q    (config_ack_sync)
     );
 
+    // Copy only a request seen at two edges
+    // A ring reset that reaches the request's clear just after the edge at which
+    // the request rose leaves a pulse far shorter than a clk period, which the
+    // synchronizer may pass for one edge, and the word loaded at that edge may be
+    // the ring's configuration as it clears.
+    always_ff @(posedge clk) begin
+        config_req_held <= config_req_sync;
+    end
+
     // Capture the configuration, core side
     // The synchronized request is also the acknowledge, so capture stops at the
     // edge at which the acknowledge falls.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             core_config <= CONFIG_RESET;
-        end else if (config_req_sync) begin
+        end else if (config_req_sync && config_req_held) begin
             core_config <= config_hold;
         end
     end
@@ -95,16 +107,13 @@
             status_armed <= 2'b00;
             status_req   <= 1'b0;
         end else begin
-            status_armed <= {status_armed[0], 1'b1};
-            if (status_load) begin
-                status_req <= 1'b1;
-            end else if (status_req && status_ack_sync) begin
-                status_req <= 1'b0;
-            end
+            status_armed <= {status_armed[0] && !status_req_next, 1'b1};
+            status_req   <= status_req_next;
         end
     end
 
     assign status_load = status_armed[1] && !status_req && !status_ack_sync;
+    assign status_req_next = status_load || (status_req && !status_ack_sync);
 
     // Build and hold the status word
     always_ff @(posedge clk) begin
@@ -123,7 +132,7 @@
 
     sync_cell u_status_ack_sync (
         .clk  (clk),
-        .rst_n(rst_n),
+        .rst_n(1'b1),
         .d    (status_req_sync),
         .q    (status_ack_sync)
     );
