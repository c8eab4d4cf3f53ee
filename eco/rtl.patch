diff -ru a/rtl/coarse_counters.sv b/rtl/coarse_counters.sv
--- a/rtl/coarse_counters.sv
+++ b/rtl/coarse_counters.sv
@@ -6,6 +6,7 @@
 ) (
     input  logic                               clk,
     input  logic                               rst_n,
+    input  logic                               reset_sweep,
     input  logic                               scan_en,
     input  logic                               event_valid,
     input  logic                               event_decrement,
@@ -68,8 +69,8 @@
     // window holds its 256 pixels, it too holds the count below. A lower block's
     // deltas grow with the group and an upper block's shrink, so the block's
     // outermost delta tells whether any counter in it moves. The gates also run
-    // while reset is asserted, so that a simulation that starts with the reset
-    // already low still loads the reset counts.
+    // for the reset's last edge, so that a simulation that starts with the
+    // reset already low still loads the reset counts.
     for (genvar b = 0; b < BLOCKS; b++) begin : g_block
         localparam int FIRST = b == 0 ? 1 : b * BLOCK;
         localparam int LAST  = b * BLOCK + BLOCK - 1;
@@ -79,7 +80,7 @@
         logic                      count_enable;
         logic [LAST-FIRST:0][8:0]  counts;
 
-        assign count_enable = (delta_valid && delta[KEY] != 3'd0) || !rst_n;
+        assign count_enable = (delta_valid && delta[KEY] != 3'd0) || reset_sweep;
 
         clock_gate u_count_gate (
             .clk        (clk),
diff -ru a/rtl/column_intake.sv b/rtl/column_intake.sv
--- a/rtl/column_intake.sv
+++ b/rtl/column_intake.sv
@@ -6,6 +6,7 @@
 ) (
     input  logic            clk,
     input  logic            rst_n,
+    input  logic            reset_sweep,
     input  logic            scan_en,
     input  logic            col_valid,
     input  logic            col_sor,
@@ -48,6 +49,7 @@
     logic [127:0]          port_test;
     logic                  port_sor;
     logic                  transfer;
+    logic                  init_running;
     logic [LAST_STAGE:0]   column_stage;
     logic                  slot_open;
 
@@ -98,9 +100,9 @@
     logic                  reference_event_clk;
 
     // Gate a register's clock by its load condition
-    // Each gate also runs while reset is asserted, as the other gates do.
-    function automatic logic load(input logic condition, input logic reset_n);
-        load = condition || !reset_n;
+    // Each gate also runs for the reset's last edge, as the other gates do.
+    function automatic logic load(input logic condition, input logic sweep);
+        load = condition || sweep;
     endfunction
 
     // Pick one pixel by a one-hot slot
@@ -117,7 +119,7 @@
     // arrives late in the cycle, so the gate reads only the ready register.
     clock_gate u_port_gate (
         .clk        (clk),
-        .enable     (load(col_ready, rst_n)),
+        .enable     (load(col_ready, reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (port_clk)
     );
@@ -140,11 +142,14 @@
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
+        .enable     (load(init_running, reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (init_clk)
     );
@@ -174,7 +179,7 @@
     // Track the row
     clock_gate u_column_gate (
         .clk        (clk),
-        .enable     (load(column_stage[0], rst_n)),
+        .enable     (load(column_stage[0], reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (column_clk)
     );
@@ -267,7 +272,7 @@
 
     clock_gate u_history_write_gate (
         .clk        (clk),
-        .enable     (load(init_active || (|column_stage[8:5]), rst_n)),
+        .enable     (load(init_running || (|column_stage[8:5]), reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (history_write_clk)
     );
@@ -300,7 +305,7 @@
     // The five words read in stages 1 to 5 are used in stages 3 to 7.
     clock_gate u_history_data_gate (
         .clk        (clk),
-        .enable     (load(|column_stage[6:2], rst_n)),
+        .enable     (load(|column_stage[6:2], reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (history_data_clk)
     );
@@ -312,35 +317,35 @@
     // Hold the leaving pixels and the center pixel
     clock_gate u_test_leaving_low_gate (
         .clk        (clk),
-        .enable     (load(column_stage[3], rst_n)),
+        .enable     (load(column_stage[3], reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (test_leaving_low_clk)
     );
 
     clock_gate u_test_leaving_high_gate (
         .clk        (clk),
-        .enable     (load(column_stage[4], rst_n)),
+        .enable     (load(column_stage[4], reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (test_leaving_high_clk)
     );
 
     clock_gate u_center_gate (
         .clk        (clk),
-        .enable     (load(column_stage[5], rst_n)),
+        .enable     (load(column_stage[5], reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (center_clk)
     );
 
     clock_gate u_reference_leaving_low_gate (
         .clk        (clk),
-        .enable     (load(column_stage[6], rst_n)),
+        .enable     (load(column_stage[6], reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (reference_leaving_low_clk)
     );
 
     clock_gate u_reference_leaving_high_gate (
         .clk        (clk),
-        .enable     (load(column_stage[7], rst_n)),
+        .enable     (load(column_stage[7], reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (reference_leaving_high_clk)
     );
@@ -432,21 +437,21 @@
     // counters' inputs stay steady.
     clock_gate u_test_event_gate (
         .clk        (clk),
-        .enable     (load(|column_stage[7:0], rst_n)),
+        .enable     (load(|column_stage[7:0], reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (test_event_clk)
     );
 
     clock_gate u_counter_event_gate (
         .clk        (clk),
-        .enable     (load(|column_stage[12:5], rst_n)),
+        .enable     (load(|column_stage[12:5], reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (counter_event_clk)
     );
 
     clock_gate u_reference_event_gate (
         .clk        (clk),
-        .enable     (load(|column_stage[FINE_LEVELS+12:FINE_LEVELS+5], rst_n)),
+        .enable     (load(|column_stage[FINE_LEVELS+12:FINE_LEVELS+5], reset_sweep)),
         .test_enable(scan_en),
         .gated_clk  (reference_event_clk)
     );
diff -ru a/rtl/histogram_bank.sv b/rtl/histogram_bank.sv
--- a/rtl/histogram_bank.sv
+++ b/rtl/histogram_bank.sv
@@ -6,6 +6,7 @@
 ) (
     input  logic       clk,
     input  logic       rst_n,
+    input  logic       reset_sweep,
     input  logic       scan_en,
     input  logic       init_active,
     input  logic [7:0] init_address,
@@ -52,10 +53,11 @@
     logic [6:0] settled_count;
 
     // Gate the pipeline clock
-    // The clock also runs while reset is asserted, so that a simulation that
-    // starts with the reset already low still clears the gated registers.
-    assign busy = !rst_n || init_active || event_valid || fine_valid || issue_valid || access_valid
-        || data_write || write_valid || written_valid;
+    // The clock runs for the reset's last edge, so that a simulation that
+    // starts with the reset already low still clears the gated registers. The
+    // init term waits for the release.
+    assign busy = reset_sweep || (rst_n && init_active) || event_valid || fine_valid || issue_valid
+        || access_valid || data_write || write_valid || written_valid;
 
     clock_gate u_clock_gate (
         .clk        (clk),
diff -ru a/rtl/level_search.sv b/rtl/level_search.sv
--- a/rtl/level_search.sv
+++ b/rtl/level_search.sv
@@ -5,6 +5,7 @@
 ) (
     input  logic                          clk,
     input  logic                          rst_n,
+    input  logic                          reset_sweep,
     input  logic                          scan_en,
     input  logic                          rank_valid,
     input  logic [8:0]                    rank,
@@ -82,7 +83,7 @@
 
     clock_gate u_group_gate (
         .clk        (clk),
-        .enable     (rank_valid || !rst_n),
+        .enable     (rank_valid || reset_sweep),
         .test_enable(scan_en),
         .gated_clk  (group_clk)
     );
@@ -137,14 +138,14 @@
 
     clock_gate u_pair_gate (
         .clk        (clk),
-        .enable     (read_valid[2] || !rst_n),
+        .enable     (read_valid[2] || reset_sweep),
         .test_enable(scan_en),
         .gated_clk  (pair_clk)
     );
 
     clock_gate u_sum_gate (
         .clk        (clk),
-        .enable     (pair_valid || !rst_n),
+        .enable     (pair_valid || reset_sweep),
         .test_enable(scan_en),
         .gated_clk  (sum_clk)
     );
@@ -177,14 +178,14 @@
 
     clock_gate u_remaining_gate (
         .clk        (clk),
-        .enable     (base_pending || sum_valid || !rst_n),
+        .enable     (base_pending || sum_valid || reset_sweep),
         .test_enable(scan_en),
         .gated_clk  (remaining_clk)
     );
 
     clock_gate u_level_gate (
         .clk        (clk),
-        .enable     ((sum_valid && !found) || !rst_n),
+        .enable     ((sum_valid && !found) || reset_sweep),
         .test_enable(scan_en),
         .gated_clk  (level_clk)
     );
diff -ru a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -3,6 +3,7 @@
 module output_stage (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        reset_sweep,
     input  logic        scan_en,
     input  logic        clear,
     input  logic        reserve,
@@ -41,7 +42,7 @@
     // Clock the queue only while it holds an entry or takes one
     clock_gate u_entry_gate (
         .clk        (clk),
-        .enable     (push || entry_valid[0] || !rst_n),
+        .enable     (push || entry_valid[0] || reset_sweep),
         .test_enable(scan_en),
         .gated_clk  (entry_clk)
     );
diff -ru a/rtl/rank_logic.sv b/rtl/rank_logic.sv
--- a/rtl/rank_logic.sv
+++ b/rtl/rank_logic.sv
@@ -5,6 +5,7 @@
 ) (
     input  logic                          clk,
     input  logic                          rst_n,
+    input  logic                          reset_sweep,
     input  logic                          scan_en,
     input  logic                          fine_start,
     input  logic [7:0]                    center_pixel,
@@ -73,7 +74,7 @@
 
     clock_gate u_prefix_gate (
         .clk        (clk),
-        .enable     ((read_valid[0] && !read_valid[1]) || !rst_n),
+        .enable     ((read_valid[0] && !read_valid[1]) || reset_sweep),
         .test_enable(scan_en),
         .gated_clk  (prefix_clk)
     );
@@ -93,7 +94,7 @@
 
     clock_gate u_pair_gate (
         .clk        (clk),
-        .enable     (read_valid[2] || !rst_n),
+        .enable     (read_valid[2] || reset_sweep),
         .test_enable(scan_en),
         .gated_clk  (pair_clk)
     );
@@ -142,7 +143,7 @@
 
     clock_gate u_rank_gate (
         .clk        (clk),
-        .enable     (pair_valid || !rst_n),
+        .enable     (pair_valid || reset_sweep),
         .test_enable(scan_en),
         .gated_clk  (rank_clk)
     );
diff -ru a/rtl/rank_match.sv b/rtl/rank_match.sv
--- a/rtl/rank_match.sv
+++ b/rtl/rank_match.sv
@@ -31,6 +31,8 @@
 
     logic                          core_rst_n;
     logic                          ring_sync_rst_n;
+    logic                          reset_sweep;
+    logic                          core_sync_rst_n;
 
     logic [18:0]                   ring_config;
     logic [31:0]                   ring_status;
@@ -82,18 +84,27 @@
     logic [7:0]                    result_level;
 
     // Reset synchronizers
-    reset_sync u_core_reset (
-        .clk      (clk),
-        .rst_in_n (rst_n),
-        .test_mode(test_mode),
-        .rst_out_n(core_rst_n)
+    // The crossing's core side leaves reset with the synchronizer, one edge
+    // ahead of the core, so that a status request after a release starts at
+    // the same edge as before.
+    reset_sync #(
+        .SWEEP(1'b1)
+    ) u_core_reset (
+        .clk       (clk),
+        .rst_in_n  (rst_n),
+        .test_mode (test_mode),
+        .rst_out_n (core_rst_n),
+        .rst_sync_n(core_sync_rst_n),
+        .sweep     (reset_sweep)
     );
 
     reset_sync u_ring_reset (
-        .clk      (ring_clk),
-        .rst_in_n (ring_rst_n),
-        .test_mode(test_mode),
-        .rst_out_n(ring_sync_rst_n)
+        .clk       (ring_clk),
+        .rst_in_n  (ring_rst_n),
+        .test_mode (test_mode),
+        .rst_out_n (ring_sync_rst_n),
+        .rst_sync_n(),
+        .sweep     ()
     );
 
     // Control ring
@@ -113,7 +124,7 @@
         .ring_clk   (ring_clk),
         .ring_rst_n (ring_sync_rst_n),
         .clk        (clk),
-        .rst_n      (core_rst_n),
+        .rst_n      (core_sync_rst_n),
         .ring_config(ring_config),
         .core_config(core_config),
         .core_status(core_status),
@@ -130,6 +141,7 @@
     ) u_column_intake (
         .clk                      (clk),
         .rst_n                    (core_rst_n),
+        .reset_sweep              (reset_sweep),
         .scan_en                  (scan_en),
         .col_valid                (col_valid),
         .col_sor                  (col_sor),
@@ -171,6 +183,7 @@
         ) u_bank (
             .clk            (clk),
             .rst_n          (core_rst_n),
+            .reset_sweep    (reset_sweep),
             .scan_en        (scan_en),
             .init_active    (init_active),
             .init_address   (init_address),
@@ -190,6 +203,7 @@
         ) u_bank (
             .clk            (clk),
             .rst_n          (core_rst_n),
+            .reset_sweep    (reset_sweep),
             .scan_en        (scan_en),
             .init_active    (init_active),
             .init_address   (init_address),
@@ -209,6 +223,7 @@
     ) u_test_counters (
         .clk            (clk),
         .rst_n          (core_rst_n),
+        .reset_sweep    (reset_sweep),
         .scan_en        (scan_en),
         .event_valid    (test_event_valid),
         .event_decrement(test_event_decrement),
@@ -222,6 +237,7 @@
     ) u_reference_counters (
         .clk            (clk),
         .rst_n          (core_rst_n),
+        .reset_sweep    (reset_sweep),
         .scan_en        (scan_en),
         .event_valid    (counter_event_valid),
         .event_decrement(counter_event_decrement),
@@ -235,6 +251,7 @@
     ) u_rank_logic (
         .clk         (clk),
         .rst_n       (core_rst_n),
+        .reset_sweep (reset_sweep),
         .scan_en     (scan_en),
         .fine_start  (fine_start),
         .center_pixel(center_pixel),
@@ -252,6 +269,7 @@
     ) u_level_search (
         .clk              (clk),
         .rst_n            (core_rst_n),
+        .reset_sweep      (reset_sweep),
         .scan_en          (scan_en),
         .rank_valid       (rank_valid),
         .rank             (rank),
@@ -272,6 +290,7 @@
     output_stage u_output_stage (
         .clk            (clk),
         .rst_n          (core_rst_n),
+        .reset_sweep    (reset_sweep),
         .scan_en        (scan_en),
         .clear          (clear),
         .reserve        (reserve),
diff -ru a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,13 +1,18 @@
 // Reset synchronizer
 
-module reset_sync (
+module reset_sync #(
+    parameter bit SWEEP = 1'b0
+) (
     input  logic clk,
     input  logic rst_in_n,
     input  logic test_mode,
-    output logic rst_out_n
+    output logic rst_out_n,
+    output logic rst_sync_n,
+    output logic sweep
 );
 
     logic [1:0] release_stages;
+    logic       synchronized_n;
 
     // Assert at once and release after two edges
     always_ff @(posedge clk or negedge rst_in_n) begin
@@ -19,6 +24,29 @@
     end
 
     // Bypass in test mode
-    assign rst_out_n = test_mode ? rst_in_n : release_stages[1];
+    assign synchronized_n = test_mode ? rst_in_n : release_stages[1];
+    assign rst_sync_n     = synchronized_n;
+
+    // Release one edge later, and open the clock gates for the edge between
+    // The gated registers with a reset then also take it at a clock edge. A
+    // simulation that starts with the reset already low never sees it fall,
+    // and clears a register only at one of its edges.
+    if (SWEEP) begin : g_sweep
+        logic released;
+
+        always_ff @(posedge clk or negedge synchronized_n) begin
+            if (!synchronized_n) begin
+                released <= 1'b0;
+            end else begin
+                released <= 1'b1;
+            end
+        end
+
+        assign rst_out_n = test_mode ? rst_in_n : released;
+        assign sweep     = synchronized_n && !rst_out_n;
+    end else begin : g_direct
+        assign rst_out_n = synchronized_n;
+        assign sweep     = 1'b0;
+    end
 
 endmodule
