--- a/rtl/control_crossing.sv
+++ b/rtl/control_crossing.sv
@@ -16,39 +16,44 @@
 
     logic [1:0]  config_armed;
     logic        config_req;
+    logic        config_ack_idle;
     logic        config_ack_sync;
+    logic        config_req_next;
     logic        config_load;
     logic [18:0] config_hold;
     logic        config_req_sync;
+    logic        config_req_held;
 
     logic [1:0]  status_armed;
     logic        status_req;
+    logic        status_ack_idle;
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
+    // Load a holding register only while its side is armed and idle. The second
+    // armed stage is also low while a request is out, and the acknowledge
+    // synchronizer holds the inverse of the other side's request, so every flop
+    // of the load term clears to 0. A reset assertion can then only lower the
+    // term, whatever order the clears land in. The armed stages stay low until
+    // the acknowledge synchronizer holds samples taken after the reset, so the
+    // other side has stopped capturing before the word changes. This relies on
+    // the 200 ns minimum reset, which outlasts three ring_clk cycles.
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
 
-    assign config_load = config_armed[1] && !config_req && !config_ack_sync;
+    assign config_load = config_armed[1] && !config_req && config_ack_idle;
+    assign config_req_next = config_load || (config_req && !config_ack_sync);
 
     // Hold the configuration word
     // Leave the holding registers without reset. Clearing one would change the
@@ -74,17 +79,29 @@
     sync_cell u_config_ack_sync (
         .clk  (ring_clk),
         .rst_n(ring_rst_n),
-        .d    (config_req_sync),
-        .q    (config_ack_sync)
+        .d    (!config_req_sync),
+        .q    (config_ack_idle)
     );
 
+    assign config_ack_sync = !config_ack_idle;
+
+    // Copy only a request seen at two edges
+    // A ring reset that reaches the request's clear just after the edge at which
+    // the request rises leaves a pulse far shorter than a clk period, which the
+    // synchronizer may pass for one edge, and the word loaded at that edge may be
+    // the ring's configuration as it clears. A request held for two edges is a
+    // real one.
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
@@ -95,16 +112,13 @@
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
 
-    assign status_load = status_armed[1] && !status_req && !status_ack_sync;
+    assign status_load = status_armed[1] && !status_req && status_ack_idle;
+    assign status_req_next = status_load || (status_req && !status_ack_sync);
 
     // Build and hold the status word
     always_ff @(posedge clk) begin
@@ -124,10 +138,12 @@
     sync_cell u_status_ack_sync (
         .clk  (clk),
         .rst_n(rst_n),
-        .d    (status_req_sync),
-        .q    (status_ack_sync)
+        .d    (!status_req_sync),
+        .q    (status_ack_idle)
     );
 
+    assign status_ack_sync = !status_ack_idle;
+
     // Capture the status, ring side
     always_ff @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n) begin
