diff -ru a/rtl/coarse_counters.sv b/rtl/coarse_counters.sv
--- a/rtl/coarse_counters.sv
+++ b/rtl/coarse_counters.sv
@@ -67,9 +67,7 @@
     // at or above the boundary lowers it and a leaving one raises it. Once the
     // window holds its 256 pixels, it too holds the count below. A lower block's
     // deltas grow with the group and an upper block's shrink, so the block's
-    // outermost delta tells whether any counter in it moves. The gates also run
-    // while reset is asserted, so that a simulation that starts with the reset
-    // already low still loads the reset counts.
+    // outermost delta tells whether any counter in it moves.
     for (genvar b = 0; b < BLOCKS; b++) begin : g_block
         localparam int FIRST = b == 0 ? 1 : b * BLOCK;
         localparam int LAST  = b * BLOCK + BLOCK - 1;
@@ -79,7 +77,7 @@
         logic                      count_enable;
         logic [LAST-FIRST:0][8:0]  counts;
 
-        assign count_enable = (delta_valid && delta[KEY] != 3'd0) || !rst_n;
+        assign count_enable = delta_valid && delta[KEY] != 3'd0;
 
         clock_gate u_count_gate (
             .clk        (clk),
diff -ru a/rtl/column_intake.sv b/rtl/column_intake.sv
--- a/rtl/column_intake.sv
+++ b/rtl/column_intake.sv
@@ -48,6 +48,7 @@
     logic [127:0]          port_test;
     logic                  port_sor;
     logic                  transfer;
+    logic                  init_running;
     logic [LAST_STAGE:0]   column_stage;
     logic                  slot_open;
 
@@ -97,12 +98,6 @@
     logic                  counter_event_clk;
     logic                  reference_event_clk;
 
-    // Gate a register's clock by its load condition
-    // Each gate also runs while reset is asserted, as the other gates do.
-    function automatic logic load(input logic condition, input logic reset_n);
-        load = condition || !reset_n;
-    endfunction
-
     // Pick one pixel by a one-hot slot
     function automatic logic [7:0] pick(input logic [7:0] slot_hot, input logic [7:0][7:0] pixel);
         pick = '0;
@@ -117,7 +112,7 @@
     // arrives late in the cycle, so the gate reads only the ready register.
     clock_gate u_port_gate (
         .clk        (clk),
-        .enable     (load(col_ready, rst_n)),
+        .enable     (col_ready),
         .test_enable(scan_en),
         .gated_clk  (port_clk)
     );
@@ -140,11 +135,14 @@
     end
 
     // Run the init sequence
-    assign init_active = !init_done;
+    // The init term waits for the reset's release, so that no gate opens
+    // while the reset is asserted.
+    assign init_active  = !init_done;
+    assign init_running = rst_n && !init_done;
 
     clock_gate u_init_gate (
         .clk        (clk),
-        .enable     (load(!init_done, rst_n)),
+        .enable     (init_running),
         .test_enable(scan_en),
         .gated_clk  (init_clk)
     );
@@ -174,7 +172,7 @@
     // Track the row
     clock_gate u_column_gate (
         .clk        (clk),
-        .enable     (load(column_stage[0], rst_n)),
+        .enable     (column_stage[0]),
         .test_enable(scan_en),
         .gated_clk  (column_clk)
     );
@@ -267,7 +265,7 @@
 
     clock_gate u_history_write_gate (
         .clk        (clk),
-        .enable     (load(init_active || (|column_stage[8:5]), rst_n)),
+        .enable     (init_running || (|column_stage[8:5])),
         .test_enable(scan_en),
         .gated_clk  (history_write_clk)
     );
@@ -300,7 +298,7 @@
     // The five words read in stages 1 to 5 are used in stages 3 to 7.
     clock_gate u_history_data_gate (
         .clk        (clk),
-        .enable     (load(|column_stage[6:2], rst_n)),
+        .enable     (|column_stage[6:2]),
         .test_enable(scan_en),
         .gated_clk  (history_data_clk)
     );
@@ -312,35 +310,35 @@
     // Hold the leaving pixels and the center pixel
     clock_gate u_test_leaving_low_gate (
         .clk        (clk),
-        .enable     (load(column_stage[3], rst_n)),
+        .enable     (column_stage[3]),
         .test_enable(scan_en),
         .gated_clk  (test_leaving_low_clk)
     );
 
     clock_gate u_test_leaving_high_gate (
         .clk        (clk),
-        .enable     (load(column_stage[4], rst_n)),
+        .enable     (column_stage[4]),
         .test_enable(scan_en),
         .gated_clk  (test_leaving_high_clk)
     );
 
     clock_gate u_center_gate (
         .clk        (clk),
-        .enable     (load(column_stage[5], rst_n)),
+        .enable     (column_stage[5]),
         .test_enable(scan_en),
         .gated_clk  (center_clk)
     );
 
     clock_gate u_reference_leaving_low_gate (
         .clk        (clk),
-        .enable     (load(column_stage[6], rst_n)),
+        .enable     (column_stage[6]),
         .test_enable(scan_en),
         .gated_clk  (reference_leaving_low_clk)
     );
 
     clock_gate u_reference_leaving_high_gate (
         .clk        (clk),
-        .enable     (load(column_stage[7], rst_n)),
+        .enable     (column_stage[7]),
         .test_enable(scan_en),
         .gated_clk  (reference_leaving_high_clk)
     );
@@ -432,21 +430,21 @@
     // counters' inputs stay steady.
     clock_gate u_test_event_gate (
         .clk        (clk),
-        .enable     (load(|column_stage[7:0], rst_n)),
+        .enable     (|column_stage[7:0]),
         .test_enable(scan_en),
         .gated_clk  (test_event_clk)
     );
 
     clock_gate u_counter_event_gate (
         .clk        (clk),
-        .enable     (load(|column_stage[12:5], rst_n)),
+        .enable     (|column_stage[12:5]),
         .test_enable(scan_en),
         .gated_clk  (counter_event_clk)
     );
 
     clock_gate u_reference_event_gate (
         .clk        (clk),
-        .enable     (load(|column_stage[FINE_LEVELS+12:FINE_LEVELS+5], rst_n)),
+        .enable     (|column_stage[FINE_LEVELS+12:FINE_LEVELS+5]),
         .test_enable(scan_en),
         .gated_clk  (reference_event_clk)
     );
diff -ru a/rtl/histogram_bank.sv b/rtl/histogram_bank.sv
--- a/rtl/histogram_bank.sv
+++ b/rtl/histogram_bank.sv
@@ -52,9 +52,9 @@
     logic [6:0] settled_count;
 
     // Gate the pipeline clock
-    // The clock also runs while reset is asserted, so that a simulation that
-    // starts with the reset already low still clears the gated registers.
-    assign busy = !rst_n || init_active || event_valid || fine_valid || issue_valid || access_valid
+    // The init term counts only once the reset is released, so that the clock
+    // stays stopped while the reset is asserted.
+    assign busy = (rst_n && init_active) || event_valid || fine_valid || issue_valid || access_valid
         || data_write || write_valid || written_valid;
 
     clock_gate u_clock_gate (
diff -ru a/rtl/level_search.sv b/rtl/level_search.sv
--- a/rtl/level_search.sv
+++ b/rtl/level_search.sv
@@ -82,7 +82,7 @@
 
     clock_gate u_group_gate (
         .clk        (clk),
-        .enable     (rank_valid || !rst_n),
+        .enable     (rank_valid),
         .test_enable(scan_en),
         .gated_clk  (group_clk)
     );
@@ -137,14 +137,14 @@
 
     clock_gate u_pair_gate (
         .clk        (clk),
-        .enable     (read_valid[2] || !rst_n),
+        .enable     (read_valid[2]),
         .test_enable(scan_en),
         .gated_clk  (pair_clk)
     );
 
     clock_gate u_sum_gate (
         .clk        (clk),
-        .enable     (pair_valid || !rst_n),
+        .enable     (pair_valid),
         .test_enable(scan_en),
         .gated_clk  (sum_clk)
     );
@@ -177,14 +177,14 @@
 
     clock_gate u_remaining_gate (
         .clk        (clk),
-        .enable     (base_pending || sum_valid || !rst_n),
+        .enable     (base_pending || sum_valid),
         .test_enable(scan_en),
         .gated_clk  (remaining_clk)
     );
 
     clock_gate u_level_gate (
         .clk        (clk),
-        .enable     ((sum_valid && !found) || !rst_n),
+        .enable     (sum_valid && !found),
         .test_enable(scan_en),
         .gated_clk  (level_clk)
     );
diff -ru a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -41,7 +41,7 @@
     // Clock the queue only while it holds an entry or takes one
     clock_gate u_entry_gate (
         .clk        (clk),
-        .enable     (push || entry_valid[0] || !rst_n),
+        .enable     (push || entry_valid[0]),
         .test_enable(scan_en),
         .gated_clk  (entry_clk)
     );
diff -ru a/rtl/rank_logic.sv b/rtl/rank_logic.sv
--- a/rtl/rank_logic.sv
+++ b/rtl/rank_logic.sv
@@ -73,7 +73,7 @@
 
     clock_gate u_prefix_gate (
         .clk        (clk),
-        .enable     ((read_valid[0] && !read_valid[1]) || !rst_n),
+        .enable     (read_valid[0] && !read_valid[1]),
         .test_enable(scan_en),
         .gated_clk  (prefix_clk)
     );
@@ -93,7 +93,7 @@
 
     clock_gate u_pair_gate (
         .clk        (clk),
-        .enable     (read_valid[2] || !rst_n),
+        .enable     (read_valid[2]),
         .test_enable(scan_en),
         .gated_clk  (pair_clk)
     );
@@ -142,7 +142,7 @@
 
     clock_gate u_rank_gate (
         .clk        (clk),
-        .enable     (pair_valid || !rst_n),
+        .enable     (pair_valid),
         .test_enable(scan_en),
         .gated_clk  (rank_clk)
     );
