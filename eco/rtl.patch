diff --git a/rtl/column_intake.sv b/rtl/column_intake.sv
index 20d3dfd..2fc3c22 100644
--- a/rtl/column_intake.sv
+++ b/rtl/column_intake.sv
@@ -13,6 +13,7 @@ module column_intake #(
     input  logic            enable,
     input  logic            clear,
     input  logic [15:0]     row_length,
+    input  logic            round_up,
     input  logic            entry_free,
     output logic            reserve,
     output logic            framing,
@@ -31,7 +32,8 @@ module column_intake #(
     output logic            fine_start,
     output logic [7:0]      center_pixel,
     output logic            center_output,
-    output logic            center_end_of_row
+    output logic            center_end_of_row,
+    output logic            center_round_up
 );
 
     localparam int FINE_LEVELS   = 256 / COARSE_GROUPS;
@@ -51,6 +53,7 @@ module column_intake #(
     logic                  could_output;
     logic                  column_output;
     logic                  column_end_of_row;
+    logic                  row_round_up;
 
     logic [127:0]          buffer_ref;
     logic [127:0]          buffer_test;
@@ -129,6 +132,7 @@ module column_intake #(
             row_open          <= 1'b0;
             row_remaining     <= '0;
             row_position      <= '0;
+            row_round_up      <= 1'b0;
             column_output     <= 1'b0;
             column_end_of_row <= 1'b0;
         end else if (column_stage[0]) begin
@@ -138,6 +142,7 @@ module column_intake #(
                 row_open      <= row_length > 16'd1;
                 row_remaining <= row_length - 16'd2;
                 row_position  <= 4'd1;
+                row_round_up  <= round_up;
             end else if (row_open) begin
                 row_open      <= row_remaining != 16'd0;
                 row_remaining <= row_remaining - 16'd1;
@@ -261,9 +266,11 @@ module column_intake #(
         if (!rst_n) begin
             center_output     <= 1'b0;
             center_end_of_row <= 1'b0;
+            center_round_up   <= 1'b0;
         end else if (column_stage[5]) begin
             center_output     <= column_output;
             center_end_of_row <= column_end_of_row;
+            center_round_up   <= row_round_up;
         end
     end
 
diff --git a/rtl/control_crossing.sv b/rtl/control_crossing.sv
index ba952a7..04e447d 100644
--- a/rtl/control_crossing.sv
+++ b/rtl/control_crossing.sv
@@ -5,20 +5,20 @@ module control_crossing (
     input  logic        ring_rst_n,
     input  logic        clk,
     input  logic        rst_n,
-    input  logic [17:0] ring_config,
-    output logic [17:0] core_config,
+    input  logic [18:0] ring_config,
+    output logic [18:0] core_config,
     input  logic [13:0] core_status,
     output logic [31:0] ring_status
 );
 
-    localparam logic [17:0] CONFIG_RESET = {1'b0, 1'b1, 16'd1024};
-    localparam logic [31:0] STATUS_RESET = {14'd0, CONFIG_RESET};
+    localparam logic [18:0] CONFIG_RESET = {1'b0, 1'b0, 1'b1, 16'd1024};
+    localparam logic [31:0] STATUS_RESET = {14'd0, CONFIG_RESET[17:0]};
 
     logic [1:0]  config_armed;
     logic        config_req;
     logic        config_ack_sync;
     logic        config_load;
-    logic [17:0] config_hold;
+    logic [18:0] config_hold;
     logic        config_req_sync;
 
     logic [1:0]  status_armed;
@@ -109,7 +109,7 @@ module control_crossing (
     // Build and hold the status word
     always_ff @(posedge clk) begin
         if (status_load) begin
-            status_hold <= {core_status, core_config};
+            status_hold <= {core_status, core_config[17:0]};
         end
     end
 
diff --git a/rtl/level_search.sv b/rtl/level_search.sv
index 13870bf..35f0069 100644
--- a/rtl/level_search.sv
+++ b/rtl/level_search.sv
@@ -6,7 +6,7 @@ module level_search #(
     input  logic                          clk,
     input  logic                          rst_n,
     input  logic                          rank_valid,
-    input  logic [7:0]                    rank,
+    input  logic [8:0]                    rank,
     input  logic [7:0]                    center_pixel,
     input  logic                          center_output,
     input  logic                          center_end_of_row,
@@ -40,14 +40,14 @@ module level_search #(
     logic                               sum_valid;
     logic [8:0]                         level_sum;
     logic [FINE_BITS-1:0]               step_index;
-    logic [7:0]                         remaining;
+    logic [8:0]                         remaining;
     logic                               found;
 
     // Compare the rank with every reference counter
     // The last group always reaches the rank, as it counts all 256 pixels.
     always_comb begin
         for (int g = 0; g < COARSE_GROUPS - 1; g++) begin
-            reached[g] = below_counts[g + 1] >= 9'(rank);
+            reached[g] = below_counts[g + 1] >= rank;
         end
         reached[COARSE_GROUPS - 1] = 1'b1;
     end
@@ -145,7 +145,7 @@ module level_search #(
             if (base_pending) begin
                 found <= 1'b0;
             end else if (sum_valid) begin
-                found      <= found || level_sum >= 9'(remaining);
+                found      <= found || level_sum >= remaining;
                 step_index <= step_index + 1'b1;
             end
         end
@@ -153,9 +153,9 @@ module level_search #(
 
     always_ff @(posedge clk) begin
         if (base_pending) begin
-            remaining <= rank - prefix_table[group];
+            remaining <= rank - 9'(prefix_table[group]);
         end else if (sum_valid) begin
-            remaining <= remaining - level_sum[7:0];
+            remaining <= remaining - level_sum;
         end
         if (sum_valid && !found) begin
             result_level <= {group, step_index};
diff --git a/rtl/rank_logic.sv b/rtl/rank_logic.sv
index 1df77bd..ee1f7ab 100644
--- a/rtl/rank_logic.sv
+++ b/rtl/rank_logic.sv
@@ -7,12 +7,13 @@ module rank_logic #(
     input  logic                          rst_n,
     input  logic                          fine_start,
     input  logic [7:0]                    center_pixel,
+    input  logic                          round_up,
     input  logic [COARSE_GROUPS-1:1][8:0] below_counts,
     input  logic [3:0][6:0]               read_counts,
     output logic                          fine_valid,
     output logic [7:0]                    fine_address,
     output logic                          rank_valid,
-    output logic [7:0]                    rank
+    output logic [8:0]                    rank
 );
 
     localparam int FINE_LEVELS = 256 / COARSE_GROUPS;
@@ -29,10 +30,10 @@ module rank_logic #(
     logic [FINE_BITS-1:0]           center_offset;
     logic                           below_center;
     logic                           at_center;
-    logic [8:0]                     addend_low;
-    logic [8:0]                     addend_high;
-    logic [8:0]                     base;
-    logic [8:0]                     twice_rank;
+    logic [9:0]                     addend_low;
+    logic [9:0]                     addend_high;
+    logic [9:0]                     base;
+    logic [9:0]                     twice_rank;
 
     // Read the center pixel's group from the test banks
     always_ff @(posedge clk or negedge rst_n) begin
@@ -91,7 +92,9 @@ module rank_logic #(
     // Weigh each level against the center pixel
     // The sum is twice the rank. Levels below the center pixel count twice
     // and its own level once, so dropping the last bit rounds the equal half
-    // down.
+    // down. The row's rounding rule enters as the first sum's lowest bit, which
+    // rounds the half up when set. A unique maximum then reaches 512, so the sum
+    // is ten bits wide.
     assign center_offset = center_pixel[FINE_BITS-1:0];
     assign below_center  = pair_index < center_offset;
     assign at_center     = pair_index == center_offset;
@@ -100,15 +103,15 @@ module rank_logic #(
         addend_low  = '0;
         addend_high = '0;
         if (below_center) begin
-            addend_low  = {pair_low, 1'b0};
-            addend_high = {pair_high, 1'b0};
+            addend_low  = {1'b0, pair_low, 1'b0};
+            addend_high = {1'b0, pair_high, 1'b0};
         end else if (at_center) begin
-            addend_low  = {1'b0, pair_low};
-            addend_high = {1'b0, pair_high};
+            addend_low  = {2'b0, pair_low};
+            addend_high = {2'b0, pair_high};
         end
     end
 
-    assign base = pair_index == '0 ? {prefix_count, 1'b0} : twice_rank;
+    assign base = pair_index == '0 ? {1'b0, prefix_count, round_up} : twice_rank;
 
     // Accumulate the levels
     always_ff @(posedge clk or negedge rst_n) begin
@@ -129,6 +132,6 @@ module rank_logic #(
         end
     end
 
-    assign rank = twice_rank[8:1];
+    assign rank = twice_rank[9:1];
 
 endmodule
diff --git a/rtl/rank_match.sv b/rtl/rank_match.sv
index bb6e2dc..d1ed571 100644
--- a/rtl/rank_match.sv
+++ b/rtl/rank_match.sv
@@ -31,10 +31,11 @@ module rank_match #(
     logic                          core_rst_n;
     logic                          ring_sync_rst_n;
 
-    logic [17:0]                   ring_config;
+    logic [18:0]                   ring_config;
     logic [31:0]                   ring_status;
-    logic [17:0]                   core_config;
+    logic [18:0]                   core_config;
     logic [13:0]                   core_status;
+    logic                          round_up;
     logic                          clear;
     logic                          enable;
     logic [15:0]                   row_length;
@@ -60,6 +61,7 @@ module rank_match #(
     logic [7:0]                    center_pixel;
     logic                          center_output;
     logic                          center_end_of_row;
+    logic                          center_round_up;
 
     logic                          test_fine_valid;
     logic [7:0]                    test_fine_address;
@@ -71,7 +73,7 @@ module rank_match #(
     logic [COARSE_GROUPS-1:1][8:0] reference_below_counts;
 
     logic                          rank_valid;
-    logic [7:0]                    rank;
+    logic [8:0]                    rank;
     logic                          result_valid;
     logic                          result_end_of_row;
     logic [7:0]                    result_pixel;
@@ -116,7 +118,7 @@ module rank_match #(
         .ring_status(ring_status)
     );
 
-    assign {clear, enable, row_length} = core_config;
+    assign {round_up, clear, enable, row_length} = core_config;
     assign core_status                 = {pixel_count, framing, init_done};
 
     // Column intake
@@ -133,6 +135,7 @@ module rank_match #(
         .enable                   (enable),
         .clear                    (clear),
         .row_length               (row_length),
+        .round_up                 (round_up),
         .entry_free               (entry_free),
         .reserve                  (reserve),
         .framing                  (framing),
@@ -151,7 +154,8 @@ module rank_match #(
         .fine_start               (fine_start),
         .center_pixel             (center_pixel),
         .center_output            (center_output),
-        .center_end_of_row        (center_end_of_row)
+        .center_end_of_row        (center_end_of_row),
+        .center_round_up          (center_round_up)
     );
 
     // Histogram banks
@@ -226,6 +230,7 @@ module rank_match #(
         .rst_n       (core_rst_n),
         .fine_start  (fine_start),
         .center_pixel(center_pixel),
+        .round_up    (center_round_up),
         .below_counts(test_below_counts),
         .read_counts (test_read_counts),
         .fine_valid  (test_fine_valid),
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 720861a..b72273a 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -8,11 +8,11 @@ module ring_node (
     input  logic        ring_capture,
     input  logic        ring_update,
     output logic        ring_out,
-    output logic [17:0] config_word,
+    output logic [18:0] config_word,
     input  logic [31:0] status_word
 );
 
-    localparam logic [17:0] CONFIG_RESET = {1'b0, 1'b1, 16'd1024};
+    localparam logic [18:0] CONFIG_RESET = {1'b0, 1'b0, 1'b1, 16'd1024};
 
     logic [1:0]  wake_stages;
     logic        awake;
@@ -42,7 +42,7 @@ module ring_node (
             end else if (ring_capture) begin
                 segment <= status_word;
             end else if (ring_update) begin
-                config_word <= segment[17:0];
+                config_word <= segment[18:0];
             end
         end
     end
