diff --git a/tb/crossing_checks.sv b/tb/crossing_checks.sv
index ca71da1..1b59346 100644
--- a/tb/crossing_checks.sv
+++ b/tb/crossing_checks.sv
@@ -151,10 +151,10 @@ module crossing_checks (
     end \
   end
 
-  logic [17:0] config_before;
+  logic [18:0] config_before;
   logic [31:0] status_before;
 
-  `TEAR(18, config_hold, core_config, config_req_sync, rst_n, clk, config_before)
+  `TEAR(19, config_hold, core_config, config_req_sync, rst_n, clk, config_before)
   `TEAR(32, status_hold, ring_status, status_req_sync, ring_rst_n, ring_clk, status_before)
 
   // Check the handshake
@@ -190,9 +190,9 @@ module crossing_checks (
       report({"the ", name, " copy changed with its synchronized request low"}); \
   end
 
-  `SENDER(18, config_req, config_ack_sync, config_hold, ring_rst_n, ring_clk, "configuration")
+  `SENDER(19, config_req, config_ack_sync, config_hold, ring_rst_n, ring_clk, "configuration")
   `SENDER(32, status_req, status_ack_sync, status_hold, rst_n, clk, "status")
-  `RECEIVER(18, config_req_sync, core_config, rst_n, clk, "configuration")
+  `RECEIVER(19, config_req_sync, core_config, rst_n, clk, "configuration")
   `RECEIVER(32, status_req_sync, ring_status, ring_rst_n, ring_clk, "status")
 
   // Record the words held whole
@@ -214,7 +214,7 @@ module crossing_checks (
 
   initial forever begin
     @(`CROSSING.core_status or `CROSSING.core_config);
-    hold_word(source_words, {`CROSSING.core_status, `CROSSING.core_config}, $realtime);
+    hold_word(source_words, {`CROSSING.core_status, `CROSSING.core_config[17:0]}, $realtime);
   end
 
   // Check every configuration the core applies
diff --git a/tb/rank_match_tb.sv b/tb/rank_match_tb.sv
index c1df375..587efeb 100644
--- a/tb/rank_match_tb.sv
+++ b/tb/rank_match_tb.sv
@@ -29,6 +29,8 @@ module rank_match_tb;
   localparam int MASK_ENABLE = 'h10000;
   localparam int MASK_CLEAR = 'h20000;
   localparam int MASK_CONFIG = 'h3FFFF;
+  localparam int MASK_ROUND_UP = 'h40000;
+  localparam int RULE_EITHER = -1;
 
   // Span bookkeeping
   // The two markers stand for stop times that a reset release will fix.
@@ -73,9 +75,18 @@ module rank_match_tb;
   typedef struct {
     logic [7:0] test;
     logic [7:0] mapped;
+    logic [7:0] mapped_up;
     logic eor;
     longint transfer_cycle;
     bit seen;
+    int rule;
+    int row;
+    int rank_down;
+    int rank_up;
+    bit ref_one_group;
+    bit eor_either;
+    int word_short;
+    int word_long;
   } expect_t;
 
   typedef struct {
@@ -137,6 +148,8 @@ module rank_match_tb;
 
   // Run settings
   string test_name = "workload";
+  string cases_dir = "tests/cases";
+  string then_tests [$];
   int seed = 1;
   int coarse_groups = 128;
   int workload_rows = 2;
@@ -145,6 +158,8 @@ module rank_match_tb;
   int fine_levels;
   int cadence;
   int latency;
+  real watchdog_ns = 20.0e6;
+  real test_deadline;
 
   // Random streams
   longint unsigned main_state;
@@ -157,6 +172,15 @@ module rank_match_tb;
     return state[40:9];
   endfunction
 
+  function automatic void seed_streams();
+    main_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
+    feed_state = 64'hD1B54A32D192ED03 ^ (longint'(seed) << 20);
+    for (int i = 0; i < 8; i++) begin
+      void'(next_random(main_state));
+      void'(next_random(feed_state));
+    end
+  endfunction
+
   function automatic int rand_range(int low, int high);
     int unsigned span;
     span = high - low + 1;
@@ -171,6 +195,7 @@ module rank_match_tb;
 
   // Result tracking
   int errors = 0;
+  int test_errors = 0;
   bit judge = 1'b0;
   longint cycle = 0;
   int outputs_taken = 0;
@@ -183,13 +208,32 @@ module rank_match_tb;
   int init_ready_min = 1 << 30;
   int init_ready_max = 0;
 
-  function automatic void finish_run();
+  // Rounding figures
+  int told_apart [2] = '{0, 0};
+  int rank_one [2] = '{0, 0};
+  int rank_top = 0;
+  int rank_top_group = 0;
+
+  function automatic void test_summary();
     $display("[%0t] %s: %0d columns, %0d outputs, %0d status reads (%0d exact), %0d updates, %0d core resets, %0d ring resets",
              $realtime, test_name, columns_taken, outputs_taken, status_reads, status_exact_reads,
              config_updates, core_resets, ring_resets);
     if (init_ready_max > 0)
       $display("[%0t] col_ready first rose %0d to %0d cycles after a core reset release", $realtime,
                init_ready_min, init_ready_max);
+    if (told_apart[1] > 0 || rank_top > 0)
+      $display("[%0t] rounding: %0d outputs told the rules apart rounded down, %0d rounded up, %0d of rank 256 (%0d in one group), %0d and %0d of rank 1",
+               $realtime, told_apart[0], told_apart[1], rank_top, rank_top_group, rank_one[0], rank_one[1]);
+    if (then_tests.size() > 0) begin
+      if (errors == test_errors)
+        $display("[%0t] %s passed", $realtime, test_name);
+      else
+        $display("[%0t] %s failed, %0d errors", $realtime, test_name, errors - test_errors);
+    end
+  endfunction
+
+  function automatic void finish_run();
+    test_summary();
 `ifdef INSIDE_CHECKS
     u_crossing_checks.summary();
 `endif
@@ -296,6 +340,29 @@ module rank_match_tb;
     return (value != 0) == level;
   endfunction
 
+  // The two words the core may hold while an update crosses
+  function automatic bit config_pair(real now, output int first, output int second);
+    int count;
+    count = 0;
+    first = 0;
+    second = 0;
+    foreach (spans[i])
+      if (spans[i].field <= HELD_DEFAULT && spans[i].start <= now && spans[i].stop >= now) begin
+        if (spans[i].unknown)
+          return 1'b0;
+        if (count == 0) begin
+          first = spans[i].value;
+          count = 1;
+        end else if (count == 1 && spans[i].value != first) begin
+          second = spans[i].value;
+          count = 2;
+        end else if (spans[i].value != first && spans[i].value != second) begin
+          return 1'b0;
+        end
+      end
+    return count == 2;
+  endfunction
+
   function automatic int ring_config_now();
     int value;
     value = CONFIG_RESET;
@@ -312,6 +379,11 @@ module rank_match_tb;
   bit row_open = 1'b0;
   int row_position = 0;
   int row_length = 0;
+  int row_rule = 0;
+  int rows_started = 0;
+  int row_found [int];
+  bit row_word_either = 1'b0;
+  int row_words [2];
   int framing_value = 0;
   bit framing_unknown = 1'b0;
   int count_value = 0;
@@ -333,6 +405,9 @@ module rank_match_tb;
   int column_cycles_min = 1 << 30;
   int latency_max = 0;
 
+  int eor_taken = 0;
+  int overlap_starts = 0;
+
   // Model vectors
   bit vector_mode = 1'b0;
   int vector_index = 0;
@@ -364,40 +439,51 @@ module rank_match_tb;
   real capture_time;
   bit last_status_exact = 1'b0;
 
-  // Window result straight from the window
-  function automatic void window_result(output logic [7:0] center, output logic [7:0] mapped);
+  // Window result straight from the window, under both rounding rules
+  function automatic void window_result(inout expect_t entry);
     int below;
     int equal;
-    int rank;
     int total;
+    int lowest;
+    int highest;
     int histogram [256];
-    center = window_test[8][8];
+    entry.test = window_test[8][8];
     below = 0;
     equal = 0;
     for (int c = 0; c < 16; c++)
       for (int r = 0; r < 16; r++) begin
-        if (window_test[c][r] < center)
+        if (window_test[c][r] < entry.test)
           below++;
-        else if (window_test[c][r] == center)
+        else if (window_test[c][r] == entry.test)
           equal++;
       end
-    rank = below + equal / 2;
-    mapped = 8'd0;
-    if (rank == 0)
-      return;
+    entry.rank_down = below + equal / 2;
+    entry.rank_up = below + (equal + 1) / 2;
     foreach (histogram[g])
       histogram[g] = 0;
     for (int c = 0; c < 16; c++)
       for (int r = 0; r < 16; r++)
         histogram[window_ref[c][r]]++;
+
+    // Find the smallest level that reaches each rank
+    entry.mapped = 8'd0;
+    entry.mapped_up = 8'd0;
+    lowest = -1;
+    highest = 0;
     total = 0;
     for (int g = 0; g < 256; g++) begin
-      total += histogram[g];
-      if (total >= rank) begin
-        mapped = g[7:0];
-        return;
+      if (histogram[g] > 0) begin
+        if (lowest < 0)
+          lowest = g;
+        highest = g;
       end
+      if (total < entry.rank_down && total + histogram[g] >= entry.rank_down)
+        entry.mapped = g[7:0];
+      if (total < entry.rank_up && total + histogram[g] >= entry.rank_up)
+        entry.mapped_up = g[7:0];
+      total += histogram[g];
     end
+    entry.ref_one_group = lowest < highest && lowest / fine_levels == highest / fine_levels;
   endfunction
 
   // Status events
@@ -435,6 +521,7 @@ module rank_match_tb;
   // Column transfer
   task automatic take_column(real now);
     int length;
+    int rule;
     expect_t entry;
     bit in_row;
 
@@ -453,10 +540,31 @@ module rank_match_tb;
     // Apply the row rules
     in_row = 1'b0;
     if (col_sor) begin
-      if (!config_sure(now, now, MASK_LENGTH, length))
-        fail("bench: row length not settled at a col_sor transfer");
+      // Take the length of one word, or of either word in the rounding sweep.
+      // The sweep's two words differ in length by one and it feeds the shorter
+      // length, so they differ at the ports only in pix_eor of the last output.
+      row_word_either = 1'b0;
+      if (!config_sure(now, now, MASK_LENGTH, length)) begin
+        if (word_either && config_pair(now, row_words[0], row_words[1])) begin
+          if ((row_words[0] & MASK_LENGTH) > (row_words[1] & MASK_LENGTH)) begin
+            length = row_words[0];
+            row_words[0] = row_words[1];
+            row_words[1] = length;
+          end
+          length = row_words[0] & MASK_LENGTH;
+          row_word_either = (row_words[1] & MASK_LENGTH) == length + 1;
+        end
+        if (!row_word_either)
+          fail("bench: row length not settled at a col_sor transfer");
+      end
       if (row_open)
         framing_event(now);
+      if (expect_q.size() > 0)
+        overlap_starts++;
+
+      // Take the rounding rule, or either while the ring may be changing it
+      row_rule = config_sure(now, now, MASK_ROUND_UP, rule) ? int'(rule != 0) : RULE_EITHER;
+      rows_started++;
       row_open = 1'b1;
       row_position = 0;
       row_length = length;
@@ -470,13 +578,18 @@ module rank_match_tb;
     if (!in_row)
       return;
     entry.eor = row_position == row_length - 1;
+    entry.eor_either = row_word_either && entry.eor;
+    entry.word_short = row_words[0];
+    entry.word_long = row_words[1];
     if (entry.eor)
       row_open = 1'b0;
     if (row_position < 15)
       return;
 
     // Expect the window's output
-    window_result(entry.test, entry.mapped);
+    window_result(entry);
+    entry.rule = row_rule;
+    entry.row = rows_started;
     entry.transfer_cycle = cycle;
     entry.seen = 1'b0;
     expect_q.push_back(entry);
@@ -484,14 +597,68 @@ module rank_match_tb;
       fail($sformatf("%0d outputs outstanding, more than the buffer holds", expect_q.size()));
   endtask
 
+  function automatic string rule_name(int rule);
+    if (rule == 1)
+      return "up";
+    return "down";
+  endfunction
+
   // Pixel transfer
   task automatic take_output(real now);
     expect_t entry;
+    logic [7:0] mapped;
+    logic eor;
+    int rule;
+    int rank;
+    int word;
     entry = expect_q.pop_front();
-    if ({pix_eor, pix_test, pix_mapped} !== {entry.eor, entry.test, entry.mapped})
-      fail($sformatf("output %0d of column at cycle %0d: eor %0d test %0d mapped %0d, expected eor %0d test %0d mapped %0d",
-                     outputs_taken, entry.transfer_cycle, pix_eor, pix_test, pix_mapped,
-                     entry.eor, entry.test, entry.mapped));
+
+    // Settle an open rule at the row's first output that tells the rules apart
+    rule = entry.rule;
+    if (rule == RULE_EITHER && row_found.exists(entry.row))
+      rule = row_found[entry.row];
+    if (rule == RULE_EITHER && entry.mapped != entry.mapped_up) begin
+      rule = pix_mapped === entry.mapped_up ? 1 : 0;
+      row_found[entry.row] = rule;
+    end
+
+    // Settle an open word at the row's last output, whose pix_eor gives the length
+    eor = entry.eor;
+    if (entry.eor_either) begin
+      eor = pix_eor;
+      word = pix_eor === 1'b1 ? entry.word_short : entry.word_long;
+      if (rule == RULE_EITHER)
+        rule = int'((word & MASK_ROUND_UP) != 0);
+      else if (rule != int'((word & MASK_ROUND_UP) != 0))
+        fail($sformatf("row %0d took its length %0d and its rounding rule from different words", entry.row,
+                       word & MASK_LENGTH));
+      row_found[entry.row] = rule;
+      if (pix_eor !== 1'b1) begin
+        row_open = 1'b1;
+        row_length = word & MASK_LENGTH;
+      end
+    end
+    mapped = rule == 1 ? entry.mapped_up : entry.mapped;
+    if ({pix_eor, pix_test, pix_mapped} !== {eor, entry.test, mapped})
+      fail($sformatf("output %0d of column at cycle %0d, row %0d rounded %s: eor %0d test %0d mapped %0d, expected eor %0d test %0d mapped %0d",
+                     outputs_taken, entry.transfer_cycle, entry.row, rule_name(rule),
+                     pix_eor, pix_test, pix_mapped, eor, entry.test, mapped));
+
+    // Count the outputs that exercise the rounding
+    if (rule != RULE_EITHER) begin
+      rank = rule == 1 ? entry.rank_up : entry.rank_down;
+      if (entry.mapped != entry.mapped_up)
+        told_apart[rule]++;
+      if (rank == 1)
+        rank_one[rule]++;
+      if (rank == 256) begin
+        rank_top++;
+        if (entry.ref_one_group)
+          rank_top_group++;
+      end
+    end
+    if (pix_eor === 1'b1)
+      eor_taken++;
     if (vector_mode) begin
       if (vector_index >= int'(vector_setup[2]))
         fail("more outputs than the model's vectors");
@@ -773,12 +940,12 @@ module rank_match_tb;
   function automatic void config_update(real now);
     int previous;
     int value;
-    if (segment_known[17:0] != '1)
+    if (segment_known[18:0] != '1)
       fail("bench: update from a segment the bench cannot predict");
     previous = ring_config_now();
-    value = int'(segment_value[17:0]);
+    value = int'(segment_value[18:0]);
     span_close(HELD_CONFIG, now + CONVERGE_NS);
-    span_begin(HELD_CONFIG, now + config_lag_ns, value, segment_known[17:0] != '1);
+    span_begin(HELD_CONFIG, now + config_lag_ns, value, segment_known[18:0] != '1);
     config_updates++;
 
 
@@ -849,6 +1016,9 @@ module rank_match_tb;
   int stall_max = 1;
   int ready_left = 0;
   bit ready_value = 1'b1;
+  bit round_rule = 1'b0;
+  bit word_either = 1'b0;
+  real start_at = 0.0;
 
   always @(posedge clk)
     if (rst_n && col_valid && col_ready === 1'b1 && feed_q.size() > 0)
@@ -873,10 +1043,13 @@ module rank_match_tb;
     end else if (feed_range(0, 99) >= valid_percent) begin
       offer = 1'b0;
     end
-    // Hold back a row start while the row length may be changing, because the
-    // bench could not tell which length the core latches.
+    // Hold back a row start while the row length or the rounding rule may be
+    // changing, because the bench could not tell which one the core latches.
+    // The rounding sweep lifts this and checks instead that the row keeps one
+    // word throughout.
     if (offer && feed_q[0].sor)
-      if (host_busy || !config_sure($realtime, $realtime + period, MASK_LENGTH, length))
+      if (host_busy || $realtime < start_at
+          || (!word_either && !config_sure($realtime, $realtime + period, MASK_LENGTH | MASK_ROUND_UP, length)))
         offer = 1'b0;
     col_valid = offer;
     if (offer) begin
@@ -1055,7 +1228,7 @@ module rank_match_tb;
   endtask
 
   function automatic logic [31:0] config_word(int length, bit enable = 1'b1, bit clear = 1'b0);
-    return {next_random(main_state) & 32'hFFFC0000} | {14'd0, clear, enable, length[15:0]};
+    return {next_random(main_state) & 32'hFFF80000} | {13'd0, round_rule, clear, enable, length[15:0]};
   endfunction
 
   task automatic configure(int length, bit enable = 1'b1, bit clear = 1'b0);
@@ -1124,10 +1297,18 @@ module rank_match_tb;
   endtask
 
   // Workload
-  task automatic run_workload();
+  task automatic run_workload(bit round_up = 1'b0);
     int length;
     length = 1024;
-    $display("[%0t] workload: %0d rows of %0d columns, col_valid and pix_ready high", $realtime, workload_rows, length);
+    if (round_up) begin
+      round_rule = 1'b1;
+      configure(length);
+    end
+    if (round_up)
+      $display("[%0t] workload: %0d rows of %0d columns, col_valid and pix_ready high, rounding up", $realtime,
+               workload_rows, length);
+    else
+      $display("[%0t] workload: %0d rows of %0d columns, col_valid and pix_ready high", $realtime, workload_rows, length);
     ready_mode = READY_ALWAYS;
     valid_percent = 100;
     measure = 1'b1;
@@ -1148,6 +1329,8 @@ module rank_match_tb;
       fail($sformatf("latency %0d cycles over the limit", latency_max));
     if (latency_max != latency)
       fail($sformatf("latency %0d cycles, expected %0d", latency_max, latency));
+    if (round_up && told_apart[1] == 0)
+      fail("bench: no workload output told the rounding rules apart");
     drain();
     expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
   endtask
@@ -1707,11 +1890,11 @@ module rank_match_tb;
   endtask
 
   // Model vectors
-  task automatic run_vectors();
+  task automatic run_vectors(string name);
     logic [31:0] word;
-    $readmemh("tests/cases/vectors_columns.hex", vector_columns);
-    $readmemh("tests/cases/vectors_expected.hex", vector_outputs);
-    $readmemh("tests/cases/vectors_setup.hex", vector_setup);
+    $readmemh({cases_dir, "/", name, "_columns.hex"}, vector_columns);
+    $readmemh({cases_dir, "/", name, "_expected.hex"}, vector_outputs);
+    $readmemh({cases_dir, "/", name, "_setup.hex"}, vector_setup);
     if ($isunknown(vector_setup[1]) || vector_setup[1] == 0 || vector_setup[1] > VECTOR_COLUMNS)
       fail("model vectors missing or unreadable");
     $display("[%0t] vectors: %0d columns, %0d outputs from the model", $realtime, vector_setup[1], vector_setup[2]);
@@ -1791,15 +1974,591 @@ module rank_match_tb;
     settled_status(word);
   endtask
 
+  // Spread images
+  // Any 16 consecutive spread columns hold every level once in each image, so a
+  // window ranks its center pixel v as v, or v + 1 rounded up, and maps it to
+  // v - 1 or v. Every output but those of level 0 tells the rules apart.
+  int spread_column = 0;
+  int spread_scale = 1;
+  int spread_offset = 0;
+
+  task automatic spread_start();
+    spread_scale = 2 * rand_range(0, 127) + 1;
+    spread_offset = rand_range(0, 255);
+  endtask
+
+  task automatic push_spread_row(int length);
+    logic [127:0] ref_word;
+    logic [127:0] test_word;
+    int slot;
+    for (int position = 0; position < length; position++) begin
+      slot = spread_column % 16;
+      for (int r = 0; r < 16; r++) begin
+        test_word[8 * r +: 8] = 8'(spread_scale * (16 * slot + r) + spread_offset);
+        ref_word[8 * r +: 8] = 8'(spread_scale * (16 * r + slot) + spread_offset);
+      end
+      spread_column++;
+      push_column(position == 0, ref_word, test_word);
+    end
+  endtask
+
+  // Column cadence over a stretch of traffic
+  task automatic measure_begin();
+    measure = 1'b1;
+    measure_last = -1;
+    column_cycles_max = 0;
+    column_cycles_min = 1 << 30;
+  endtask
+
+  task automatic measure_end(string label);
+    while (feed_q.size() > 0)
+      @(posedge clk);
+    measure = 1'b0;
+    if (column_cycles_max != cadence || column_cycles_min != cadence)
+      fail($sformatf("%s: column cadence %0d to %0d cycles, expected full rate", label, column_cycles_min,
+                     column_cycles_max));
+  endtask
+
+  function automatic void expect_told_apart(string label, int down, int up);
+    if (told_apart[0] == down || told_apart[1] == up)
+      fail($sformatf("bench: %s: %0d outputs rounded down and %0d up told the rules apart", label,
+                     told_apart[0] - down, told_apart[1] - up));
+  endfunction
+
+  // Random traffic rounded up
+  task automatic run_random_round_up();
+    round_rule = 1'b1;
+    run_random();
+    if (told_apart[1] == 0)
+      fail("bench: no output told the rounding rules apart");
+  endtask
+
+  // Rule changes inside rows
+  task automatic mid_row_changes(int rows, int length, int first, int last, int land_first, int land_last);
+    int started;
+    int down;
+    int up;
+    int position;
+    down = told_apart[0];
+    up = told_apart[1];
+    spread_start();
+    for (int row = 0; row < rows; row++)
+      push_spread_row(length);
+    started = rows_started;
+    for (int row = 1; row < rows; row++) begin
+      position = rand_range(first, last);
+      wait (rows_started == started + row && row_position >= position);
+      round_rule = !round_rule;
+      ring_write(config_word(length));
+      if (rows_started != started + row || !row_open || row_position < land_first || row_position > land_last)
+        fail($sformatf("bench: ring write landed at position %0d of row %0d", row_position, rows_started));
+      $display("[%0t] round_mid_row: rule %0d written at position %0d of row %0d", $realtime, round_rule,
+               row_position, rows_started);
+    end
+    drain();
+    expect_told_apart("mid_row_changes", down, up);
+  endtask
+
+  task automatic run_round_mid_row();
+    int length;
+    int started;
+    int down;
+    int up;
+    length = 60;
+    round_rule = 1'b0;
+    configure(length);
+
+    $display("[%0t] round_mid_row: rows of %0d at full rate, rule written after the first outputs", $realtime, length);
+    ready_mode = READY_ALWAYS;
+    measure_begin();
+    mid_row_changes(6, length, 1, 20, 15, length - 10);
+    measure_end("round_mid_row");
+
+    $display("[%0t] round_mid_row: slow columns, rule written before the first output", $realtime);
+    length = 40;
+    configure(length);
+    ready_mode = READY_RANDOM;
+    ready_percent = 50;
+    valid_percent = 4;
+    mid_row_changes(6, length, 1, 3, 1, 14);
+    valid_percent = 100;
+    ready_mode = READY_ALWAYS;
+    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
+
+    $display("[%0t] round_mid_row: ring reset inside a row rounded up", $realtime);
+    round_rule = 1'b1;
+    configure(length);
+    up = told_apart[1];
+    down = told_apart[0];
+    started = rows_started;
+    push_spread_row(length);
+    push_spread_row(length);
+    wait (rows_started == started + 1 && row_position >= 4);
+    ring_reset_pulse(RESET_NS);
+    if (rows_started != started + 1 || !row_open)
+      fail("bench: ring reset did not land inside the row");
+    drain();
+    ring_idle(QUIET_EDGES + 2);
+    expect_told_apart("ring reset", down, up);
+
+    // Close the open row of 1024, then clear the framing flag it leaves
+    configure(length);
+    push_spread_row(length);
+    drain();
+    configure(length, 1'b1, 1'b1);
+    configure(length);
+    expect_status(length, 1'b1, 1'b0, 1'b0, 0);
+  endtask
+
+  // Rule changes at row boundaries at full rate
+  task automatic run_round_rows();
+    int rows;
+    int lengths [12];
+    bit rules [12];
+    int started;
+    int outputs;
+    int eors;
+    int overlaps;
+    int down;
+    int up;
+    int expected;
+    rows = 12;
+    ready_mode = READY_ALWAYS;
+    valid_percent = 100;
+    spread_start();
+    expected = 0;
+    for (int row = 0; row < rows; row++) begin
+      lengths[row] = row == 0 || row % 4 == 3 ? rand_range(44, 64) : lengths[row - 1];
+      rules[row] = row == 0 ? 1'(rand_range(0, 1)) : row % 3 == 2 ? rules[row - 1] : !rules[row - 1];
+      expected += lengths[row] - 15;
+    end
+    round_rule = rules[0];
+    configure(lengths[0]);
+    $display("[%0t] round_rows: %0d rows back to back at full rate, rule changed at most row starts", $realtime, rows);
+
+    // Write each row's settings while the row before it runs
+    outputs = outputs_taken;
+    eors = eor_taken;
+    overlaps = overlap_starts;
+    down = told_apart[0];
+    up = told_apart[1];
+    for (int row = 0; row < rows; row++)
+      push_spread_row(lengths[row]);
+    started = rows_started;
+    measure_begin();
+    for (int row = 1; row < rows; row++) begin
+      wait (rows_started == started + row && row_position >= 2);
+      if (rules[row] != rules[row - 1] || lengths[row] != lengths[row - 1]) begin
+        round_rule = rules[row];
+        ring_write(config_word(lengths[row]));
+        if (rows_started != started + row)
+          fail("bench: ring write did not land inside the row");
+      end
+    end
+    measure_end("round_rows");
+    drain();
+
+    // Check the rows as a whole
+    if (outputs_taken - outputs != expected)
+      fail($sformatf("%0d outputs from %0d rows, expected %0d", outputs_taken - outputs, rows, expected));
+    if (eor_taken - eors != rows)
+      fail($sformatf("%0d outputs with pix_eor from %0d rows", eor_taken - eors, rows));
+    if (overlap_starts - overlaps != rows - 1)
+      fail($sformatf("bench: %0d of %0d row starts came before the last row's outputs left", overlap_starts - overlaps,
+                     rows - 1));
+    expect_told_apart("round_rows", down, up);
+    expect_status(lengths[rows - 1], 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
+  endtask
+
+  // Directed extremes at the center
+  // Kinds: 0 unique maximum, 1 unique minimum, 2 doubled minimum, 3 doubled
+  // maximum. A group of -1 draws the reference pixels from all levels, and any
+  // other puts them on the group's levels, three quarters on its top level.
+  task automatic push_extreme_row(int length, int kind, int group);
+    logic [127:0] ref_word;
+    logic [127:0] test_word;
+    int center;
+    bit top;
+    top = kind == 0 || kind == 3;
+    center = top ? rand_range(1, 255) : rand_range(0, 254);
+    for (int position = 0; position < length; position++) begin
+      for (int r = 0; r < 16; r++) begin
+        if (group < 0)
+          ref_word[8 * r +: 8] = 8'(rand_range(0, 255));
+        else if (rand_range(0, 3) == 0)
+          ref_word[8 * r +: 8] = 8'(group * fine_levels + rand_range(0, fine_levels - 2));
+        else
+          ref_word[8 * r +: 8] = 8'(group * fine_levels + fine_levels - 1);
+        test_word[8 * r +: 8] = top ? 8'(rand_range(0, center - 1)) : 8'(rand_range(center + 1, 255));
+      end
+      if (position % 16 == 8) begin
+        test_word[64 +: 8] = 8'(center);
+        if (kind >= 2)
+          test_word[72 +: 8] = 8'(center);
+      end
+      push_column(position == 0, ref_word, test_word);
+    end
+  endtask
+
+  task automatic run_round_ranks();
+    int groups [5];
+    int length;
+    length = 40;
+    groups[0] = -1;
+    groups[1] = 0;
+    groups[2] = 1;
+    groups[3] = rand_range(2, coarse_groups - 2);
+    groups[4] = coarse_groups - 1;
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    for (int rule = 0; rule < 2; rule++) begin
+      round_rule = rule[0];
+      configure(length);
+      $display("[%0t] round_ranks: extremes at the center, reference groups %0d %0d %0d %0d %0d, rounding %s", $realtime,
+               groups[0], groups[1], groups[2], groups[3], groups[4], rule_name(rule));
+      foreach (groups[g])
+        for (int kind = 0; kind < 4; kind++)
+          push_extreme_row(length, kind, groups[g]);
+      drain();
+    end
+    if (rank_top < 10 || rank_top_group < 8 || rank_one[0] < 10 || rank_one[1] < 20)
+      fail($sformatf("bench: %0d windows of rank 256 (%0d in one group), %0d and %0d of rank 1", rank_top,
+                     rank_top_group, rank_one[0], rank_one[1]));
+    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
+  endtask
+
+  // Ring update swept over a row start
+  // Each point writes a word that changes both the rule and the row length, and
+  // offers the row start at an offset from the update edge. Steps are fine
+  // where the core may take either word.
+  function automatic real sweep_offset(int point);
+    if (point < 170)
+      return -1600.0 + 9.4 * point;
+    if (point < 580)
+      return 1.1 * (point - 170);
+    return 451.0 + 9.4 * (point - 580);
+  endfunction
+
+  task automatic run_round_sweep();
+    logic [31:0] unused;
+    real update_edge;
+    real offset;
+    real old_last;
+    real new_first;
+    int length;
+    int points;
+    int row;
+    int sure_old;
+    int sure_new;
+    int either_old;
+    int either_new;
+    int count;
+    points = 618;
+    ready_mode = READY_ALWAYS;
+    valid_percent = 100;
+    round_rule = 1'b0;
+    configure(20);
+    spread_start();
+    word_either = 1'b1;
+    sure_old = 0;
+    sure_new = 0;
+    either_old = 0;
+    either_new = 0;
+    old_last = -FOREVER_NS;
+    new_first = FOREVER_NS;
+    $display("[%0t] round_sweep: row start from %0.0f ns before to %0.0f ns after the update edge, %0d points", $realtime,
+             -sweep_offset(0), sweep_offset(points - 1), points);
+    for (int point = 0; point < points; point++) begin
+      offset = sweep_offset(point);
+
+      // Flip the rule and length, and offer the row start at the chosen time
+      #(CONVERGE_NS);
+      round_rule = !round_rule;
+      length = point % 2 == 0 ? 21 : 20;
+      start_at = FOREVER_NS;
+      push_spread_row(20);
+      @(negedge ring_clk);
+      update_edge = $realtime + 33.5 * ring_period;
+      start_at = update_edge + offset;
+      ring_shift_word(config_word(length), unused);
+      ring_step(1'b0, 1'b0, 1'b1, 1'b0);
+      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
+      drain();
+
+      // Sort the row by the word it followed
+      row = rows_started;
+      if (row_rule == RULE_EITHER) begin
+        if (!row_found.exists(row)) begin
+          fail($sformatf("bench: swept row %0d was not told apart", row));
+        end else if (row_found[row] == round_rule) begin
+          either_new++;
+          if (offset < new_first)
+            new_first = offset;
+        end else begin
+          either_old++;
+          if (offset > old_last)
+            old_last = offset;
+        end
+      end else if (row_rule == round_rule) begin
+        sure_new++;
+      end else begin
+        sure_old++;
+      end
+      if (point % 100 == 99)
+        $display("[%0t] round_sweep: %0d points, %0d outputs", $realtime, point + 1, outputs_taken);
+    end
+    word_either = 1'b0;
+    start_at = 0.0;
+    $display("[%0t] round_sweep: %0d rows old and %0d new by the spans, %0d old and %0d new inside them", $realtime,
+             sure_old, sure_new, either_old, either_new);
+    $display("[%0t] round_sweep: old word seen up to %0.1f ns, new word from %0.1f ns after the update edge", $realtime,
+             old_last, new_first);
+    if (either_old == 0 || either_new == 0 || sure_old == 0 || sure_new == 0)
+      fail("bench: the sweep did not cross the change of word");
+
+    // Clear the framing flag that the rows of 21 set
+    configure(20, 1'b1, 1'b1);
+    configure(20);
+    count = outputs_taken;
+    push_spread_row(20);
+    drain();
+    expect_status(20, 1'b1, 1'b0, 1'b0, outputs_taken - count);
+  endtask
+
+  // Status bit 18 and the unused configuration bits
+  task automatic run_round_status();
+    logic [31:0] word;
+    int length;
+    int count;
+    int down;
+    int up;
+    length = 30;
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    spread_start();
+    for (int rule = 0; rule < 2; rule++) begin
+      $display("[%0t] round_status: bits 31:19 set, rounding %s", $realtime, rule_name(rule));
+      down = told_apart[0];
+      up = told_apart[1];
+      ring_write({13'h1FFF, rule[0], 1'b0, 1'b1, 16'(length)});
+      #(CONVERGE_NS + 10.0);
+      push_spread_row(length);
+      push_random_row(length);
+      push_spread_row(length);
+      drain();
+      if (told_apart[rule] == (rule ? up : down))
+        fail("bench: no output told the rounding rules apart");
+      expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
+    end
+
+    $display("[%0t] round_status: random bits 31:19, rounding up", $realtime);
+    round_rule = 1'b1;
+    for (int write = 0; write < 4; write++) begin
+      configure(length);
+      push_spread_row(length);
+      drain();
+    end
+    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
+
+    $display("[%0t] round_status: status read in the init sequence, rounding up", $realtime);
+    core_reset_pulse(RESET_NS);
+    #(1300.0);
+    ring_read(word);
+    if (!last_status_exact)
+      fail("bench: status read in the init sequence was not settled enough to compare exactly");
+    if (word[18] !== 1'b0)
+      fail($sformatf("status %08h read in the init sequence has bit 18 set", word));
+    $display("[%0t] status %08h in the init sequence: length %0d init_done %0d", $realtime, word, word[15:0], word[18]);
+    wait_init();
+    count = outputs_taken;
+    push_spread_row(length);
+    push_spread_row(length);
+    drain();
+    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken - count);
+  endtask
+
+  // Bench state of a fresh run
+  function automatic void clear_bench();
+    // Return the driven ports to their start values
+    col_valid = 1'b0;
+    col_sor = 1'b0;
+    col_ref = '0;
+    col_test = '0;
+    pix_ready = 1'b0;
+    ring_in = 1'b0;
+    ring_shift = 1'b0;
+    ring_capture = 1'b0;
+    ring_update = 1'b0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+    reset_fall_ns = -1.0;
+
+    // Clear the counters and figures
+    cycle = 0;
+    outputs_taken = 0;
+    columns_taken = 0;
+    status_reads = 0;
+    status_exact_reads = 0;
+    config_updates = 0;
+    core_resets = 0;
+    ring_resets = 0;
+    init_ready_min = 1 << 30;
+    init_ready_max = 0;
+    told_apart = '{0, 0};
+    rank_one = '{0, 0};
+    rank_top = 0;
+    rank_top_group = 0;
+    measure = 1'b0;
+    measure_last = -1;
+    column_cycles_max = 0;
+    column_cycles_min = 1 << 30;
+    latency_max = 0;
+    eor_taken = 0;
+    overlap_starts = 0;
+
+    // Clear the scoreboard, rows and held values
+    spans.delete();
+    expect_q.delete();
+    row_open = 1'b0;
+    row_position = 0;
+    row_length = 0;
+    row_rule = 0;
+    rows_started = 0;
+    row_found.delete();
+    row_word_either = 1'b0;
+    row_words = '{0, 0};
+    framing_value = 0;
+    framing_unknown = 1'b0;
+    count_value = 0;
+    count_unknown = 1'b0;
+    release_cycle = -1;
+    release_bypassed = 1'b0;
+    first_ready = -1;
+    last_transfer = -1000;
+    last_pop = -1000;
+    credit_since = -1;
+    ready_idle = 1'b0;
+    stalled = 1'b0;
+    vector_mode = 1'b0;
+    vector_index = 0;
+    vector_setup = '{default: 'x};
+
+    // Clear the ring model
+    segment_value = '0;
+    segment_known = '0;
+    ring_release_time = -1.0e9;
+    ring_edges = 0;
+    status_wild_until = FOREVER_NS;
+    readback_active = 1'b0;
+    readback_bits = 0;
+    last_status_exact = 1'b0;
+
+    // Clear the feed and the image settings
+    feed_q.delete();
+    feed_taken = 1'b0;
+    host_busy = 1'b0;
+    valid_percent = 100;
+    starve_percent = 0;
+    starve_max = 0;
+    starve_left = 0;
+    ready_mode = READY_ALWAYS;
+    ready_percent = 100;
+    stall_min = 1;
+    stall_max = 1;
+    ready_left = 0;
+    ready_value = 1'b1;
+    round_rule = 1'b0;
+    word_either = 1'b0;
+    start_at = 0.0;
+    spread_column = 0;
+    spread_scale = 1;
+    spread_offset = 0;
+  endfunction
+
+  function automatic void test_header();
+    $display("[%0t] test %s, seed %0d, coarse_groups %0d, clk %0.2f ns, cadence %0d, latency %0d",
+             $realtime, test_name, seed, coarse_groups, period, cadence, latency);
+  endfunction
+
+  task automatic run_test();
+    case (test_name)
+      "workload": run_workload();
+      "backpressure": run_backpressure();
+      "extremes": run_extremes();
+      "rows": run_rows();
+      "ring": run_ring();
+      "resets": run_resets();
+      "sweep_core": run_sweep(0, 0, 90);
+      "sweep_ring": run_sweep(1, 2, 90);
+      "review": run_review();
+      "vectors": run_vectors("vectors");
+      "random": run_random();
+      "workload_round_up": run_workload(1'b1);
+      "random_round_up": run_random_round_up();
+      "vectors_round_up": run_vectors("vectors_round_up");
+      "round_mid_row": run_round_mid_row();
+      "round_rows": run_round_rows();
+      "round_ranks": run_round_ranks();
+      "round_sweep": run_round_sweep();
+      "round_status": run_round_status();
+      default: fail({"unknown test ", test_name});
+    endcase
+  endtask
+
+  // Restart for a chained test
+  // Wait for a falling clk edge at which ring_clk stands as it did at time 0,
+  // every 625 cycles at 7.52 ns, so that the test meets both clocks as in a run
+  // of its own. Where no such edge comes within 10000 cycles the test starts at
+  // another phase. Then clear the bench half a nanosecond later, after the
+  // feed has taken its draw at the edge. The checks stay on through the
+  // restart, because the unit's outputs are known by then.
+  task automatic restart(string name);
+    real now;
+    longint ring_ps;
+    ring_ps = longint'($floor(ring_period * 1000.0 + 0.5));
+    for (int edges = 0; edges < 10000; edges++) begin
+      @(negedge clk);
+
+      // Copy the time first, because Verilator rounds $realtime to whole ns inside a product
+      now = $realtime;
+      if (longint'($floor(now * 1000.0 + 0.5)) % ring_ps == 0)
+        break;
+    end
+    #0.5;
+    clear_bench();
+    test_name = name;
+    test_errors = errors;
+    test_deadline = $realtime + watchdog_ns;
+`ifdef INSIDE_CHECKS
+    u_crossing_checks.start(period, ring_period, seed);
+`endif
+    seed_streams();
+    test_header();
+    start_up();
+  endtask
+
   // Main sequence
   initial begin
-    real watchdog_ns;
+    string names;
+    int first;
     $timeformat(-9, 1, " ns", 0);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("coarse_groups=%d", coarse_groups));
     void'($value$plusargs("rows=%d", workload_rows));
     void'($value$plusargs("period_ns=%f", period));
+    void'($value$plusargs("cases_dir=%s", cases_dir));
+
+    // Split the tests that follow the main one
+    if ($value$plusargs("then=%s", names)) begin
+      first = 0;
+      for (int i = 0; i <= names.len(); i++)
+        if (i == names.len() || names[i] == ",") begin
+          then_tests.push_back(names.substr(first, i - 1));
+          first = i + 1;
+        end
+    end
     fine_levels = 256 / coarse_groups;
     cadence = 8 + fine_levels;
     latency = 20 + 2 * fine_levels;
@@ -1811,14 +2570,8 @@ module rank_match_tb;
     status_age_ns = u_crossing_checks.status_bound_ns;
     status_wild_ns = 2.0 * ring_period + status_age_ns;
 `endif
-    main_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
-    feed_state = 64'hD1B54A32D192ED03 ^ (longint'(seed) << 20);
-    for (int i = 0; i < 8; i++) begin
-      void'(next_random(main_state));
-      void'(next_random(feed_state));
-    end
-    $display("[%0t] test %s, seed %0d, coarse_groups %0d, clk %0.2f ns, cadence %0d, latency %0d",
-             $realtime, test_name, seed, coarse_groups, period, cadence, latency);
+    seed_streams();
+    test_header();
 
     // Clocks
     fork
@@ -1830,30 +2583,24 @@ module rank_match_tb;
     join_none
 
     // Watchdog
-    watchdog_ns = 20.0e6;
+    // Each test has the full time from its own start.
+    test_deadline = watchdog_ns;
     fork
       begin
-        #(watchdog_ns);
+        while (test_deadline - $realtime > 1.0)
+          #(test_deadline - $realtime);
         fail("watchdog expired");
         finish_run();
       end
     join_none
 
     start_up();
-    case (test_name)
-      "workload": run_workload();
-      "backpressure": run_backpressure();
-      "extremes": run_extremes();
-      "rows": run_rows();
-      "ring": run_ring();
-      "resets": run_resets();
-      "sweep_core": run_sweep(0, 0, 90);
-      "sweep_ring": run_sweep(1, 2, 90);
-      "review": run_review();
-      "vectors": run_vectors();
-      "random": run_random();
-      default: fail({"unknown test ", test_name});
-    endcase
+    run_test();
+    foreach (then_tests[i]) begin
+      test_summary();
+      restart(then_tests[i]);
+      run_test();
+    end
     finish_run();
   end
 
