// Rank-order gray-level matching testbench
`timescale 1ns/1ps

// The crossing checks reach inside the design, so a netlist build never has them
`ifdef CROSSING_CHECKS
`ifndef BENCH_NETLIST
`define INSIDE_CHECKS
`endif
`endif

module rank_match_tb;

  // Specification figures
  localparam int INIT_CYCLES = 256;
  localparam int SYNC_STAGES = 2;
  localparam int INIT_SLACK = 6;
  localparam int BUFFER_ENTRIES = 4;
  localparam int QUIET_EDGES = 4;
  localparam int WRITE_EDGES = 34;
  localparam int TRANSFER_EDGES = 6;
  localparam int REQUEST_EDGES = 3;
  localparam real CONVERGE_NS = 500.0;
  localparam real RESET_NS = 200.0;
  localparam real TEST_RELEASE_EARLY_NS = 1.5;
  localparam real TEST_INPUT_DELAY_NS = 20.0;
  localparam real TEST_NEXT_EDGE_NS = 30.0;
  localparam real RESET_OUTPUT_NS = 5.0;
  localparam real RING_RESET_OUTPUT_NS = 3.0;
  real reset_fall_ns = -1.0;
  real ring_reset_fall_ns = -1.0;
  localparam int CONFIG_RESET = 'h10400;
  localparam int MASK_LENGTH = 'hFFFF;
  localparam int MASK_ENABLE = 'h10000;
  localparam int MASK_CLEAR = 'h20000;
  localparam int MASK_CONFIG = 'h3FFFF;
  localparam int MASK_ROUND_UP = 'h40000;
  localparam int RULE_EITHER = -1;

  // Span bookkeeping
  // The two markers stand for stop times that a reset release will fix.
  localparam real FOREVER_NS = 1.0e30;
  localparam real UNTIL_CORE_RELEASE = 2.0e29;
  localparam real UNTIL_RING_RELEASE = 3.0e29;
  localparam int HELD_CONFIG = 0;
  localparam int HELD_DEFAULT = 1;
  localparam int HELD_INIT = 2;
  localparam int HELD_FRAMING = 3;
  localparam int HELD_COUNT = 4;

  // Image kinds
  localparam int KIND_UNIFORM = 0;
  localparam int KIND_FEW = 1;
  localparam int KIND_NARROW = 2;
  localparam int KIND_GRADIENT = 3;
  localparam int KIND_CONSTANT = 4;
  localparam int KIND_GROUPS = 5;
  localparam int KIND_DARK = 6;
  localparam int KIND_BRIGHT = 7;
  localparam int KIND_COUNT = 8;

  // Pixel ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_TOGGLE = 3;

  // Vector files
  localparam int VECTOR_COLUMNS = 1024;
  localparam int VECTOR_OUTPUTS = 1024;

  typedef struct {
    int field;
    real start;
    real stop;
    int value;
    bit unknown;
  } span_t;

  typedef struct {
    logic [7:0] test;
    logic [7:0] mapped;
    logic [7:0] mapped_up;
    logic eor;
    longint transfer_cycle;
    bit seen;
    int rule;
    int row;
    int rank_down;
    int rank_up;
    bit ref_one_group;
    bit eor_either;
    int word_short;
    int word_long;
  } expect_t;

  typedef struct {
    logic sor;
    logic [127:0] ref_word;
    logic [127:0] test_word;
  } column_t;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic col_valid = 1'b0;
  logic col_sor = 1'b0;
  logic [127:0] col_ref = '0;
  logic [127:0] col_test = '0;
  logic col_ready;
  logic pix_valid;
  logic pix_eor;
  logic [7:0] pix_test;
  logic [7:0] pix_mapped;
  logic pix_ready = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  rank_match dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .col_valid(col_valid),
    .col_sor(col_sor),
    .col_ref(col_ref),
    .col_test(col_test),
    .col_ready(col_ready),
    .pix_valid(pix_valid),
    .pix_eor(pix_eor),
    .pix_test(pix_test),
    .pix_mapped(pix_mapped),
    .pix_ready(pix_ready),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reset levels before the current instant
  // Each copy takes its reset's change only after the instant's processes
  // have run, so a clock edge at the very instant of an assertion reads the
  // level that its flops and outputs still followed.
  logic rst_n_before = 1'b1;
  logic ring_rst_n_before = 1'b1;

  always @(rst_n)
    rst_n_before <= rst_n;

  always @(ring_rst_n)
    ring_rst_n_before <= ring_rst_n;

  // Run settings
  string test_name = "workload";
  string cases_dir = "tests/cases";
  string then_tests [$];
  int seed = 1;
  int coarse_groups = 128;
  int workload_rows = 2;
  real period = 7.52;
  real ring_period = 50.0;
  int fine_levels;
  int cadence;
  int latency;
  real watchdog_ns = 20.0e6;
  real test_deadline;
  int clk_held_edges = 0;
  real clk_rise_at = -1.0;

  // Random streams
  longint unsigned main_state;
  longint unsigned feed_state;

  function automatic int unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[40:9];
  endfunction

  function automatic void seed_streams();
    main_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    feed_state = 64'hD1B54A32D192ED03 ^ (longint'(seed) << 20);
    for (int i = 0; i < 8; i++) begin
      void'(next_random(main_state));
      void'(next_random(feed_state));
    end
  endfunction

  function automatic int rand_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random(main_state) % span);
  endfunction

  function automatic int feed_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random(feed_state) % span);
  endfunction

  // Result tracking
  int errors = 0;
  int test_errors = 0;
  bit judge = 1'b0;
  longint cycle = 0;
  int outputs_taken = 0;
  int columns_taken = 0;
  int status_reads = 0;
  int status_exact_reads = 0;
  int config_updates = 0;
  int core_resets = 0;
  int ring_resets = 0;
  int init_ready_min = 1 << 30;
  int init_ready_max = 0;

  // Rounding figures
  int told_apart [2] = '{0, 0};
  int rank_one [2] = '{0, 0};
  int rank_top = 0;
  int rank_top_group = 0;

  function automatic void test_summary();
    $display("[%0t] %s: %0d columns, %0d outputs, %0d status reads (%0d exact), %0d updates, %0d core resets, %0d ring resets",
             $realtime, test_name, columns_taken, outputs_taken, status_reads, status_exact_reads,
             config_updates, core_resets, ring_resets);
    if (init_ready_max > 0)
      $display("[%0t] col_ready first rose %0d to %0d cycles after a core reset release", $realtime,
               init_ready_min, init_ready_max);
    if (told_apart[1] > 0 || rank_top > 0)
      $display("[%0t] rounding: %0d outputs told the rules apart rounded down, %0d rounded up, %0d of rank 256 (%0d in one group), %0d and %0d of rank 1",
               $realtime, told_apart[0], told_apart[1], rank_top, rank_top_group, rank_one[0], rank_one[1]);
    if (then_tests.size() > 0) begin
      if (errors == test_errors)
        $display("[%0t] %s passed", $realtime, test_name);
      else
        $display("[%0t] %s failed, %0d errors", $realtime, test_name, errors - test_errors);
    end
  endfunction

  function automatic void finish_run();
    test_summary();
`ifdef INSIDE_CHECKS
    u_crossing_checks.summary();
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] ERROR %s", $realtime, message);
    if (errors == 20)
      finish_run();
  endfunction

  // Crossing checks inside the design
`ifdef INSIDE_CHECKS
  crossing_checks u_crossing_checks (
    .clk(clk),
    .ring_clk(ring_clk),
    .judge(judge)
  );
`endif

  // Held values over time
  // A span is a value that the unit may hold from its start to its stop. The
  // crossings give every change up to 0.5 us, so old and new values overlap,
  // and a check accepts any value whose span meets the time it looks at.
  span_t spans [$];

  function automatic void span_begin(int field, real start, int value, bit unknown);
    span_t entry;
    for (int i = spans.size() - 1; i >= 0; i--)
      if (spans[i].stop < start - 20000.0)
        spans.delete(i);
    entry.field = field;
    entry.start = start;
    entry.stop = FOREVER_NS;
    entry.value = value;
    entry.unknown = unknown;
    spans.push_back(entry);
  endfunction

  function automatic void span_close(int field, real stop);
    foreach (spans[i])
      if (spans[i].field == field && spans[i].stop == FOREVER_NS)
        spans[i].stop = stop;
  endfunction

  function automatic void span_hold(int field, real now, real marker);
    for (int i = spans.size() - 1; i >= 0; i--)
      if (spans[i].field == field && spans[i].start > now)
        spans.delete(i);
    foreach (spans[i])
      if (spans[i].field == field && spans[i].stop > now)
        spans[i].stop = marker;
  endfunction

  function automatic void span_resolve(int field, real marker, real stop);
    foreach (spans[i])
      if (spans[i].field == field && spans[i].stop == marker)
        spans[i].stop = stop;
  endfunction

  function automatic bit span_allows(int first, int last, real from, real to, int mask, int value);
    foreach (spans[i])
      if (spans[i].field >= first && spans[i].field <= last && spans[i].start <= to && spans[i].stop >= from)
        if (spans[i].unknown || ((spans[i].value ^ value) & mask) == 0)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit span_sure(int first, int last, real from, real to, int mask, output int value);
    bit found;
    found = 1'b0;
    value = 0;
    foreach (spans[i])
      if (spans[i].field >= first && spans[i].field <= last && spans[i].start <= to && spans[i].stop >= from) begin
        if (spans[i].unknown)
          return 1'b0;
        if (!found) begin
          value = spans[i].value & mask;
          found = 1'b1;
        end else if ((spans[i].value & mask) != value) begin
          return 1'b0;
        end
      end
    return found;
  endfunction

  function automatic bit config_sure(real from, real to, int mask, output int value);
    return span_sure(HELD_CONFIG, HELD_DEFAULT, from, to, mask, value);
  endfunction

  function automatic bit enable_sure(real from, real to, bit level);
    int value;
    if (!config_sure(from, to, MASK_ENABLE, value))
      return 1'b0;
    return (value != 0) == level;
  endfunction

  // The two words the core may hold while an update crosses
  function automatic bit config_pair(real now, output int first, output int second);
    int count;
    count = 0;
    first = 0;
    second = 0;
    foreach (spans[i])
      if (spans[i].field <= HELD_DEFAULT && spans[i].start <= now && spans[i].stop >= now) begin
        if (spans[i].unknown)
          return 1'b0;
        if (count == 0) begin
          first = spans[i].value;
          count = 1;
        end else if (count == 1 && spans[i].value != first) begin
          second = spans[i].value;
          count = 2;
        end else if (spans[i].value != first && spans[i].value != second) begin
          return 1'b0;
        end
      end
    return count == 2;
  endfunction

  function automatic int ring_config_now();
    int value;
    value = CONFIG_RESET;
    foreach (spans[i])
      if (spans[i].field == HELD_CONFIG)
        value = spans[i].value;
    return value;
  endfunction

  // Scoreboard state
  logic [7:0] window_ref [16][16];
  logic [7:0] window_test [16][16];
  expect_t expect_q [$];
  bit row_open = 1'b0;
  int row_position = 0;
  int row_length = 0;
  int row_rule = 0;
  int rows_started = 0;
  int row_found [int];
  bit row_word_either = 1'b0;
  int row_words [2];
  int framing_value = 0;
  bit framing_unknown = 1'b0;
  int count_value = 0;
  bit count_unknown = 1'b0;
  longint release_cycle = -1;
  bit release_bypassed = 1'b0;
  longint first_ready = -1;
  longint last_transfer = -1000;
  longint last_pop = -1000;
  longint credit_since = -1;
  bit ready_idle = 1'b0;
  bit stalled = 1'b0;
  logic [16:0] stalled_word;

  // Workload figures
  bit measure = 1'b0;
  longint measure_last = -1;
  int column_cycles_max = 0;
  int column_cycles_min = 1 << 30;
  int latency_max = 0;

  int eor_taken = 0;
  int overlap_starts = 0;

  // Model vectors
  bit vector_mode = 1'b0;
  int vector_index = 0;
  logic [259:0] vector_columns [VECTOR_COLUMNS];
  logic [19:0] vector_outputs [VECTOR_OUTPUTS];
  logic [31:0] vector_setup [4];

  // Crossing schedule
  // The span of a ring update starts when the core could first hold it. The
  // holding register loads at the next ring_clk edge and the core copies at the
  // third clk edge after that, so later than Tr + 2 Tc. A capture shows a core
  // change only if it came more than 3 Tr + Tc earlier, because the change is
  // loaded at the next clk edge at the soonest and the request then passes two
  // synchronizer edges and the copy edge before the capture edge.
  real config_lag_ns;
  real status_lag_ns;
  real status_age_ns = CONVERGE_NS;
  real status_wild_ns = CONVERGE_NS;

  // Late edges at the ring side of the configuration handshake
  // The core's synchronized request changes within three clk periods of a
  // ring_clk edge, never in the aperture of the next one, so the ring's
  // synchronizer takes each change at its first edge. The injection build
  // holds it one edge late at random.
`ifdef INSIDE_CHECKS
  localparam int LATE_RING_EDGES = 1;
`else
  localparam int LATE_RING_EDGES = 0;
`endif

  // Last ring_clk edge before each rise of col_ready
  real ring_rise_ns = -1.0;
  real ready_rise_ns = -1.0;
  real ready_edge_ns = -1.0;

  always @(posedge ring_clk)
    ring_rise_ns = $realtime;

  always @(posedge col_ready) begin
    ready_rise_ns = $realtime;
    ready_edge_ns = ring_rise_ns;
  end

  // Ring state as the specification defines it
  logic [31:0] segment_value = '0;
  logic [31:0] segment_known = '0;
  real ring_release_time = -1.0e9;
  int ring_edges = 0;
  real status_wild_until = FOREVER_NS;
  bit readback_active = 1'b0;
  int readback_bits = 0;
  logic [31:0] readback_word;
  real capture_time;
  bit last_status_exact = 1'b0;

  // Last configuration change the core can see: an update or a reset release
  real config_changed_ns = 0.0;

  // Window result straight from the window, under both rounding rules
  function automatic void window_result(inout expect_t entry);
    int below;
    int equal;
    int total;
    int lowest;
    int highest;
    int histogram [256];
    entry.test = window_test[8][8];
    below = 0;
    equal = 0;
    for (int c = 0; c < 16; c++)
      for (int r = 0; r < 16; r++) begin
        if (window_test[c][r] < entry.test)
          below++;
        else if (window_test[c][r] == entry.test)
          equal++;
      end
    entry.rank_down = below + equal / 2;
    entry.rank_up = below + (equal + 1) / 2;
    foreach (histogram[g])
      histogram[g] = 0;
    for (int c = 0; c < 16; c++)
      for (int r = 0; r < 16; r++)
        histogram[window_ref[c][r]]++;

    // Find the smallest level that reaches each rank
    entry.mapped = 8'd0;
    entry.mapped_up = 8'd0;
    lowest = -1;
    highest = 0;
    total = 0;
    for (int g = 0; g < 256; g++) begin
      if (histogram[g] > 0) begin
        if (lowest < 0)
          lowest = g;
        highest = g;
      end
      if (total < entry.rank_down && total + histogram[g] >= entry.rank_down)
        entry.mapped = g[7:0];
      if (total < entry.rank_up && total + histogram[g] >= entry.rank_up)
        entry.mapped_up = g[7:0];
      total += histogram[g];
    end
    entry.ref_one_group = lowest < highest && lowest / fine_levels == highest / fine_levels;
  endfunction

  // Status events
  function automatic void status_change(int field, real now, int value, bit unknown);
    span_close(field, now);
    span_begin(field, now, value, unknown);
  endfunction

  function automatic void framing_event(real now);
    int clear;
    if (!config_sure(now, now, MASK_CLEAR, clear)) begin
      if (!framing_unknown) begin
        framing_unknown = 1'b1;
        status_change(HELD_FRAMING, now, 0, 1'b1);
      end
    end else if (clear == 0 && !framing_unknown && framing_value == 0) begin
      framing_value = 1;
      status_change(HELD_FRAMING, now, 1, 1'b0);
    end
  endfunction

  function automatic void count_event(real now);
    int clear;
    if (!config_sure(now, now, MASK_CLEAR, clear)) begin
      if (!count_unknown) begin
        count_unknown = 1'b1;
        status_change(HELD_COUNT, now, 0, 1'b1);
      end
    end else if (clear == 0 && !count_unknown) begin
      count_value = (count_value + 1) % 4096;
      status_change(HELD_COUNT, now, count_value, 1'b0);
    end
  endfunction

  // Column transfer
  task automatic take_column(real now);
    int length;
    int rule;
    expect_t entry;
    bit in_row;

    // Slide the window
    for (int c = 0; c < 15; c++)
      for (int r = 0; r < 16; r++) begin
        window_ref[c][r] = window_ref[c + 1][r];
        window_test[c][r] = window_test[c + 1][r];
      end
    for (int r = 0; r < 16; r++) begin
      window_ref[15][r] = col_ref[8 * r +: 8];
      window_test[15][r] = col_test[8 * r +: 8];
    end
    columns_taken++;

    // Apply the row rules
    in_row = 1'b0;
    if (col_sor) begin
      // Take the length of one word, or of either word in the rounding sweep.
      // The sweep's two words differ in length by one and it feeds the shorter
      // length, so they differ at the ports only in pix_eor of the last output.
      row_word_either = 1'b0;
      if (!config_sure(now, now, MASK_LENGTH, length)) begin
        if (word_either && config_pair(now, row_words[0], row_words[1])) begin
          if ((row_words[0] & MASK_LENGTH) > (row_words[1] & MASK_LENGTH)) begin
            length = row_words[0];
            row_words[0] = row_words[1];
            row_words[1] = length;
          end
          length = row_words[0] & MASK_LENGTH;
          row_word_either = (row_words[1] & MASK_LENGTH) == length + 1;
        end
        if (!row_word_either)
          fail("bench: row length not settled at a col_sor transfer");
      end
      if (row_open)
        framing_event(now);
      if (expect_q.size() > 0)
        overlap_starts++;

      // Take the rounding rule, or either while the ring may be changing it
      row_rule = config_sure(now, now, MASK_ROUND_UP, rule) ? int'(rule != 0) : RULE_EITHER;
      rows_started++;
      row_open = 1'b1;
      row_position = 0;
      row_length = length;
      in_row = 1'b1;
    end else if (row_open) begin
      row_position++;
      in_row = 1'b1;
    end else begin
      framing_event(now);
    end
    if (!in_row)
      return;
    entry.eor = row_position == row_length - 1;
    entry.eor_either = row_word_either && entry.eor;
    entry.word_short = row_words[0];
    entry.word_long = row_words[1];
    if (entry.eor)
      row_open = 1'b0;
    if (row_position < 15)
      return;

    // Expect the window's output
    window_result(entry);
    entry.rule = row_rule;
    entry.row = rows_started;
    entry.transfer_cycle = cycle;
    entry.seen = 1'b0;
    expect_q.push_back(entry);
    if (expect_q.size() > BUFFER_ENTRIES)
      fail($sformatf("%0d outputs outstanding, more than the buffer holds", expect_q.size()));
  endtask

  function automatic string rule_name(int rule);
    if (rule == 1)
      return "up";
    return "down";
  endfunction

  // Pixel transfer
  task automatic take_output(real now);
    expect_t entry;
    logic [7:0] mapped;
    logic eor;
    int rule;
    int rank;
    int word;
    entry = expect_q.pop_front();

    // Settle an open rule at the row's first output that tells the rules apart
    rule = entry.rule;
    if (rule == RULE_EITHER && row_found.exists(entry.row))
      rule = row_found[entry.row];
    if (rule == RULE_EITHER && entry.mapped != entry.mapped_up) begin
      rule = pix_mapped === entry.mapped_up ? 1 : 0;
      row_found[entry.row] = rule;
    end

    // Settle an open word at the row's last output, whose pix_eor gives the length
    eor = entry.eor;
    if (entry.eor_either) begin
      eor = pix_eor;
      word = pix_eor === 1'b1 ? entry.word_short : entry.word_long;
      if (rule == RULE_EITHER)
        rule = int'((word & MASK_ROUND_UP) != 0);
      else if (rule != int'((word & MASK_ROUND_UP) != 0))
        fail($sformatf("row %0d took its length %0d and its rounding rule from different words", entry.row,
                       word & MASK_LENGTH));
      row_found[entry.row] = rule;
      if (pix_eor !== 1'b1) begin
        row_open = 1'b1;
        row_length = word & MASK_LENGTH;
      end
    end
    mapped = rule == 1 ? entry.mapped_up : entry.mapped;
    if ({pix_eor, pix_test, pix_mapped} !== {eor, entry.test, mapped})
      fail($sformatf("output %0d of column at cycle %0d, row %0d rounded %s: eor %0d test %0d mapped %0d, expected eor %0d test %0d mapped %0d",
                     outputs_taken, entry.transfer_cycle, entry.row, rule_name(rule),
                     pix_eor, pix_test, pix_mapped, eor, entry.test, mapped));

    // Count the outputs that exercise the rounding
    if (rule != RULE_EITHER) begin
      rank = rule == 1 ? entry.rank_up : entry.rank_down;
      if (entry.mapped != entry.mapped_up)
        told_apart[rule]++;
      if (rank == 1)
        rank_one[rule]++;
      if (rank == 256) begin
        rank_top++;
        if (entry.ref_one_group)
          rank_top_group++;
      end
    end
    if (pix_eor === 1'b1)
      eor_taken++;
    if (vector_mode) begin
      if (vector_index >= int'(vector_setup[2]))
        fail("more outputs than the model's vectors");
      else if ({3'b0, pix_eor, pix_test, pix_mapped} !== vector_outputs[vector_index])
        fail($sformatf("vector output %0d: eor %0d test %0d mapped %0d, model %05h", vector_index,
                       pix_eor, pix_test, pix_mapped, vector_outputs[vector_index]));
      vector_index++;
    end
    outputs_taken++;
    last_pop = cycle;
    count_event(now);
  endtask

  // Core clock edge checks
  task automatic core_edge();
    real now;
    longint due;
    now = $realtime;
    if ($isunknown({col_ready, pix_valid}))
      fail("col_ready or pix_valid unknown");
    // An edge at the very instant of a release still finds the unit in reset,
    // because edges are counted from the first one after the release.
    if (!rst_n || !rst_n_before) begin
      // Check from the first edge after the assertion. An edge at the very
      // instant of the assertion samples the outputs as they stood before it,
      // and the check at the interface's bound covers that instant.
      if (rst_n_before)
        return;

      // Let the reset reach the outputs within the interface's bound
      if (now - reset_fall_ns < RESET_OUTPUT_NS)
        return;
      if ({col_ready, pix_valid, pix_eor, pix_test, pix_mapped} !== '0)
        fail($sformatf("%s during core reset", reset_outputs_high()));
      return;
    end

    // Start of the init sequence
    if (release_cycle < 0) begin
      release_cycle = cycle;
      release_bypassed = test_mode === 1'b1;
      first_ready = -1;
      span_close(HELD_INIT, now + (INIT_CYCLES + INIT_SLACK) * period);
      span_begin(HELD_INIT, now + (INIT_CYCLES - 1) * period, 1, 1'b0);
    end

    // Check the output side
    if (pix_valid === 1'b1) begin
      if (expect_q.size() == 0) begin
        fail("pix_valid high with no output expected");
      end else begin
        if (cycle < expect_q[0].transfer_cycle + latency + 1)
          fail($sformatf("output of column at cycle %0d valid after %0d cycles, before the latency of %0d",
                         expect_q[0].transfer_cycle, cycle - 1 - expect_q[0].transfer_cycle, latency));
        if (!expect_q[0].seen) begin
          expect_q[0].seen = 1'b1;
          if (cycle - 1 - expect_q[0].transfer_cycle > latency_max)
            latency_max = int'(cycle - 1 - expect_q[0].transfer_cycle);
        end
        if (stalled && {pix_eor, pix_test, pix_mapped} !== stalled_word)
          fail("pixel output changed while stalled");
        if ($isunknown(pix_ready))
          fail("bench: pix_ready unknown");
        if (pix_ready)
          take_output(now);
      end
    end else begin
      if (stalled)
        fail("pix_valid fell before its transfer");
      if (expect_q.size() > 0) begin
        due = expect_q[0].transfer_cycle + latency + 1;
        if (last_pop + 2 > due)
          due = last_pop + 2;
        if (cycle >= due)
          fail($sformatf("output of column at cycle %0d not valid %0d cycles after its transfer",
                         expect_q[0].transfer_cycle, cycle - 1 - expect_q[0].transfer_cycle));
      end
    end
    stalled = pix_valid === 1'b1 && pix_ready !== 1'b1;
    stalled_word = {pix_eor, pix_test, pix_mapped};

    // Check the column side
    // The col_ready seen here was registered at the last edge from the enable
    // bit that the core held before it, so the enable checks end 1.5 periods back.
    if (col_ready === 1'b1) begin
      if (first_ready < 0) begin
        first_ready = cycle - release_cycle;
        if (first_ready < init_ready_min)
          init_ready_min = int'(first_ready);
        if (first_ready > init_ready_max)
          init_ready_max = int'(first_ready);
      end
      if (cycle - release_cycle < INIT_CYCLES + (release_bypassed ? 0 : SYNC_STAGES))
        fail($sformatf("col_ready high %0d cycles after reset release, inside the init sequence",
                       cycle - release_cycle));
      if (cycle - last_transfer < cadence)
        fail($sformatf("col_ready high %0d cycles after a transfer, cadence %0d", cycle - last_transfer, cadence));
      if (enable_sure(now - 2 * period, now - 1.5 * period, 1'b0))
        fail(col_valid === 1'b1 ? "column transferred while enable is 0" : "col_ready high while enable is 0");
      if (col_valid === 1'b1) begin
        if (measure) begin
          if (measure_last >= 0) begin
            if (cycle - measure_last > column_cycles_max)
              column_cycles_max = int'(cycle - measure_last);
            if (cycle - measure_last < column_cycles_min)
              column_cycles_min = int'(cycle - measure_last);
          end
          measure_last = cycle;
        end
        take_column(now);
        last_transfer = cycle;
        ready_idle = 1'b0;
      end else begin
        ready_idle = 1'b1;
      end
    end else begin
      if (ready_idle && enable_sure(now - 3 * period, now - 1.5 * period, 1'b1))
        fail("col_ready fell with no column transferred");
      ready_idle = 1'b0;
      if (cycle >= release_cycle + INIT_CYCLES + INIT_SLACK
          && enable_sure(now - 3 * period, now - 1.5 * period, 1'b1)
          && cycle - last_transfer >= cadence
          && credit_since >= 0 && cycle - credit_since >= 2)
        fail($sformatf("col_ready low with a free slot: %0d cycles after a transfer, %0d outputs outstanding",
                       cycle - last_transfer, expect_q.size()));
    end

    // Track free buffer entries
    if (expect_q.size() < BUFFER_ENTRIES) begin
      if (credit_since < 0)
        credit_since = cycle;
    end else begin
      credit_since = -1;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (judge)
      core_edge();
  end

  // Core reset
  task automatic core_reset_begin();
    real now;
    now = $realtime;
    expect_q.delete();
    row_open = 1'b0;
    framing_value = 0;
    framing_unknown = 1'b0;
    count_value = 0;
    count_unknown = 1'b0;
    release_cycle = -1;
    last_transfer = -1000;
    last_pop = -1000;
    credit_since = -1;
    ready_idle = 1'b0;
    stalled = 1'b0;
    foreach (window_ref[c, r]) begin
      window_ref[c][r] = 8'd0;
      window_test[c][r] = 8'd0;
    end
    for (int field = HELD_INIT; field <= HELD_COUNT; field++) begin
      span_hold(field, now, UNTIL_CORE_RELEASE);
      span_begin(field, now, 0, 1'b0);
    end
    span_begin(HELD_DEFAULT, now, CONFIG_RESET, 1'b0);
    span_close(HELD_DEFAULT, UNTIL_CORE_RELEASE);
    core_resets++;
  endtask

  // Outputs that the core reset clears and that are not yet 0
  function automatic string reset_outputs_high();
    string names;
    names = "";
    if (col_ready !== 1'b0)
      names = {names, " col_ready"};
    if (pix_valid !== 1'b0)
      names = {names, " pix_valid"};
    if (pix_eor !== 1'b0)
      names = {names, " pix_eor"};
    if (pix_test !== '0)
      names = {names, " pix_test"};
    if (pix_mapped !== '0)
      names = {names, " pix_mapped"};
    return names.substr(1, names.len() - 1);
  endfunction

  always @(negedge rst_n) begin
    reset_fall_ns = $realtime;
    core_reset_begin();
    #(RESET_OUTPUT_NS);
    if (judge && !rst_n && {col_ready, pix_valid, pix_eor, pix_test, pix_mapped} !== '0)
      fail($sformatf("%s still not 0 %0.1f ns after rst_n fell", reset_outputs_high(), RESET_OUTPUT_NS));
  end

  always @(posedge rst_n) begin
    for (int field = HELD_INIT; field <= HELD_COUNT; field++)
      span_resolve(field, UNTIL_CORE_RELEASE, $realtime);
    span_resolve(HELD_DEFAULT, UNTIL_CORE_RELEASE, $realtime + CONVERGE_NS);
    config_changed_ns = $realtime;
  end

  // Ring reset
  always @(negedge ring_rst_n) begin
    // Keep an update in flight possible, because its load may already be done
    foreach (spans[i])
      if (spans[i].field == HELD_CONFIG && spans[i].start > $realtime)
        spans[i].start = $realtime;
    span_hold(HELD_CONFIG, $realtime, UNTIL_RING_RELEASE);
    span_begin(HELD_CONFIG, $realtime, CONFIG_RESET, 1'b0);
    segment_value = '0;
    segment_known = '1;
    readback_active = 1'b0;
    status_wild_until = FOREVER_NS;
    ring_resets++;
    ring_reset_fall_ns = $realtime;
    #(RING_RESET_OUTPUT_NS);
    if (judge && !ring_rst_n && ring_out !== 1'b0)
      fail($sformatf("ring_out still high %0.1f ns after ring_rst_n fell", RING_RESET_OUTPUT_NS));
  end

  always @(posedge ring_rst_n) begin
    span_resolve(HELD_CONFIG, UNTIL_RING_RELEASE, $realtime + CONVERGE_NS);
    status_wild_until = $realtime + status_wild_ns;
    ring_release_time = $realtime;
    ring_edges = 0;
    config_changed_ns = $realtime;
  end

  // Status as captured by the ring
  function automatic void capture_status(real now);
    int value;
    real oldest;
    real newest;
    segment_known = '0;
    readback_active = 1'b1;
    readback_bits = 0;
    capture_time = now;
    if (now < status_wild_until)
      return;
    oldest = now - status_age_ns;
    newest = now - status_lag_ns;
    if (config_sure(oldest, newest, MASK_CONFIG, value)) begin
      segment_value[17:0] = value[17:0];
      segment_known[17:0] = '1;
    end
    if (span_sure(HELD_INIT, HELD_INIT, oldest, newest, 1, value)) begin
      segment_value[18] = value[0];
      segment_known[18] = 1'b1;
    end
    if (span_sure(HELD_FRAMING, HELD_FRAMING, oldest, newest, 1, value)) begin
      segment_value[19] = value[0];
      segment_known[19] = 1'b1;
    end
    if (span_sure(HELD_COUNT, HELD_COUNT, oldest, newest, 'hFFF, value)) begin
      segment_value[31:20] = value[11:0];
      segment_known[31:20] = '1;
    end
  endfunction

  function automatic void check_status(logic [31:0] word, real taken);
    bit config_ok;
    bit init_ok;
    bit framing_ok;
    bit count_ok;
    int value;
    real oldest;
    real newest;
    status_reads++;
    last_status_exact = 1'b0;
    if (taken < status_wild_until) begin
      $display("[%0t] status %08h read within 0.5 us of a ring reset, not compared", $realtime, word);
      return;
    end
    oldest = taken - status_age_ns;
    newest = taken - status_lag_ns;
    config_ok = span_allows(HELD_CONFIG, HELD_DEFAULT, oldest, newest, MASK_CONFIG, int'(word[17:0]));
    init_ok = span_allows(HELD_INIT, HELD_INIT, oldest, newest, 1, int'(word[18]));
    framing_ok = span_allows(HELD_FRAMING, HELD_FRAMING, oldest, newest, 1, int'(word[19]));
    count_ok = span_allows(HELD_COUNT, HELD_COUNT, oldest, newest, 'hFFF, int'(word[31:20]));
    last_status_exact = config_sure(oldest, newest, MASK_CONFIG, value)
                        && span_sure(HELD_INIT, HELD_INIT, oldest, newest, 1, value)
                        && span_sure(HELD_FRAMING, HELD_FRAMING, oldest, newest, 1, value)
                        && span_sure(HELD_COUNT, HELD_COUNT, oldest, newest, 'hFFF, value);
    if (last_status_exact)
      status_exact_reads++;
    if (!config_ok) begin
      fail($sformatf("status %08h: configuration echo %05h is not one the core held", word, word[17:0]));
      foreach (spans[i])
        if (spans[i].field <= HELD_DEFAULT)
          $display("  held %05h from %0.1f to %0.1f ns", spans[i].value, spans[i].start, spans[i].stop);
    end
    if (!init_ok)
      fail($sformatf("status %08h: init_done %0d is wrong", word, word[18]));
    if (!framing_ok)
      fail($sformatf("status %08h captured at %0.1f ns: framing %0d was not held from %0.1f to %0.1f ns (now %0d)",
                     word, taken, word[19], oldest, newest, framing_value));
    if (!count_ok)
      fail($sformatf("status %08h captured at %0.1f ns: pixel_count %0d was not held from %0.1f to %0.1f ns (now %0d)",
                     word, taken, word[31:20], oldest, newest, count_value));
  endfunction

  // Configuration update from the segment
  function automatic void config_update(real now);
    int previous;
    int value;
    if (segment_known[18:0] != '1)
      fail("bench: update from a segment the bench cannot predict");
    previous = ring_config_now();
    value = int'(segment_value[18:0]);
    span_close(HELD_CONFIG, now + CONVERGE_NS);
    span_begin(HELD_CONFIG, now + config_lag_ns, value, segment_known[18:0] != '1);
    config_updates++;
    config_changed_ns = now;

    // Clear zeroes the count and the flag within the convergence time
    if ((value & MASK_CLEAR) != 0 && (previous & MASK_CLEAR) == 0) begin
      span_close(HELD_COUNT, now + CONVERGE_NS);
      span_begin(HELD_COUNT, now, 0, 1'b0);
      span_close(HELD_FRAMING, now + CONVERGE_NS);
      span_begin(HELD_FRAMING, now, 0, 1'b0);
      count_value = 0;
      count_unknown = 1'b0;
      framing_value = 0;
      framing_unknown = 1'b0;
    end
  endfunction

  // Ring clock edge checks
  task automatic ring_edge();
    real now;
    now = $realtime;
    if ($isunknown(ring_out))
      fail("ring_out unknown");
    if (!ring_rst_n) begin
      // Let the reset reach ring_out within the interface's bound
      if (!ring_rst_n_before && now - ring_reset_fall_ns >= RING_RESET_OUTPUT_NS && ring_out !== 1'b0)
        fail("ring_out high during ring reset");
      return;
    end
    if (now - ring_release_time < 1.0)
      return;
    ring_edges++;
    if (segment_known[0] && ring_out !== segment_value[0])
      fail($sformatf("ring_out %0d, segment bit 0 is %0d", ring_out, segment_value[0]));
    if (ring_edges <= QUIET_EDGES)
      return;
    if (ring_shift) begin
      if (readback_active) begin
        readback_word[readback_bits] = ring_out;
        readback_bits++;
        if (readback_bits == 32) begin
          check_status(readback_word, capture_time);
          readback_active = 1'b0;
        end
      end
      segment_value = {ring_in, segment_value[31:1]};
      segment_known = {1'b1, segment_known[31:1]};
    end else if (ring_capture) begin
      capture_status(now);
    end else if (ring_update) begin
      config_update(now);
    end
  endtask

  always @(posedge ring_clk)
    if (judge)
      ring_edge();

  // Column feed and pixel ready
  column_t feed_q [$];
  bit feed_taken = 1'b0;
  bit host_busy = 1'b0;
  int valid_percent = 100;
  int starve_percent = 0;
  int starve_max = 0;
  int starve_left = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stall_min = 1;
  int stall_max = 1;
  int ready_left = 0;
  bit ready_value = 1'b1;
  bit round_rule = 1'b0;
  bit word_either = 1'b0;
  real start_at = 0.0;

  always @(posedge clk)
    if (rst_n && col_valid && col_ready === 1'b1 && feed_q.size() > 0)
      feed_taken <= 1'b1;

  always @(negedge clk) begin
    bit offer;
    int length;
    if (feed_taken) begin
      void'(feed_q.pop_front());
      feed_taken = 1'b0;
    end

    // Offer the next column, with random data while col_valid is low
    offer = feed_q.size() > 0;
    if (starve_left > 0) begin
      starve_left--;
      offer = 1'b0;
    end else if (feed_range(0, 99) < starve_percent) begin
      starve_left = feed_range(1, starve_max);
      offer = 1'b0;
    end else if (feed_range(0, 99) >= valid_percent) begin
      offer = 1'b0;
    end
    // Hold back a row start while the row length or the rounding rule may be
    // changing, because the bench could not tell which one the core latches.
    // The rounding sweep lifts this and checks instead that the row keeps one
    // word throughout.
    if (offer && feed_q[0].sor)
      if (host_busy || $realtime < start_at
          || (!word_either && !config_sure($realtime, $realtime + period, MASK_LENGTH | MASK_ROUND_UP, length)))
        offer = 1'b0;
    col_valid = offer;
    if (offer) begin
      col_sor = feed_q[0].sor;
      col_ref = feed_q[0].ref_word;
      col_test = feed_q[0].test_word;
    end else begin
      col_sor = feed_range(0, 1) == 1;
      col_ref = {next_random(feed_state), next_random(feed_state), next_random(feed_state), next_random(feed_state)};
      col_test = {next_random(feed_state), next_random(feed_state), next_random(feed_state), next_random(feed_state)};
    end

    // Choose pixel ready
    if (ready_left > 0) begin
      ready_left--;
    end else begin
      case (ready_mode)
        READY_RANDOM: ready_value = feed_range(0, 99) < ready_percent;
        READY_STALLS: begin
          ready_value = !ready_value;
          ready_left = ready_value ? feed_range(0, stall_min) : feed_range(stall_min, stall_max);
        end
        READY_TOGGLE: begin
          ready_value = !ready_value;
          ready_left = feed_range(0, 3);
        end
        default: ready_value = 1'b1;
      endcase
    end
    pix_ready = ready_value;
  end

  // Image generation
  function automatic logic [7:0] clip(int value);
    if (value < 0)
      return 8'd0;
    if (value > 255)
      return 8'd255;
    return value[7:0];
  endfunction

  function automatic logic [7:0] pixel(int kind, int base, int position, int row);
    int group;
    case (kind)
      KIND_FEW: begin
        case (rand_range(0, 4))
          0: return 8'd0;
          1: return clip(base - 1);
          2: return clip(base);
          3: return clip(base + 1);
          default: return 8'd255;
        endcase
      end
      KIND_NARROW: return clip(base + rand_range(-4, 4));
      KIND_GRADIENT: return 8'((base + 7 * position + 3 * row) & 255);
      KIND_CONSTANT: return clip(base);
      KIND_GROUPS: begin
        group = (base / fine_levels + rand_range(0, 2)) * fine_levels;
        case (rand_range(0, 3))
          0: return clip(group - 1);
          1: return clip(group);
          2: return clip(group + 1);
          default: return clip(group + fine_levels - 1);
        endcase
      end
      KIND_DARK: return 8'(rand_range(0, 7));
      KIND_BRIGHT: return 8'(rand_range(248, 255));
      default: return 8'(rand_range(0, 255));
    endcase
  endfunction

  task automatic push_column(bit sor, logic [127:0] ref_word, logic [127:0] test_word);
    column_t entry;
    entry.sor = sor;
    entry.ref_word = ref_word;
    entry.test_word = test_word;
    feed_q.push_back(entry);
  endtask

  task automatic push_row(int length, int ref_kind, int test_kind, bit sor = 1'b1, int base = -1);
    logic [127:0] ref_word;
    logic [127:0] test_word;
    if (base < 0)
      base = rand_range(8, 247);
    for (int position = 0; position < length; position++) begin
      for (int r = 0; r < 16; r++) begin
        ref_word[8 * r +: 8] = pixel(ref_kind, base, position, r);
        test_word[8 * r +: 8] = pixel(test_kind, base, position, r);
      end
      push_column(sor && position == 0, ref_word, test_word);
    end
  endtask

  task automatic push_random_row(int length, bit sor = 1'b1);
    push_row(length, rand_range(0, KIND_COUNT - 1), rand_range(0, KIND_COUNT - 1), sor);
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (feed_q.size() > 0 || expect_q.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == 400000) begin
        fail($sformatf("traffic did not drain: %0d columns waiting, %0d outputs expected",
                       feed_q.size(), expect_q.size()));
        feed_q.delete();
      end
    end
    wait_cycles(latency + 8);
  endtask

  task automatic wait_init();
    while (release_cycle < 0 || cycle < release_cycle + INIT_CYCLES + INIT_SLACK)
      @(posedge clk);
  endtask

  // Ring host
  task automatic ring_step(bit shift, bit capture, bit update, bit data);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_in = data;
  endtask

  task automatic ring_idle(int edges);
    for (int i = 0; i < edges; i++)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_shift_word(logic [31:0] word_in, output logic [31:0] word_out);
    for (int i = 0; i < 32; i++) begin
      @(negedge ring_clk);
      word_out[i] = ring_out;
      ring_shift = 1'b1;
      ring_capture = 1'b0;
      ring_update = 1'b0;
      ring_in = word_in[i];
    end
  endtask

  // Releases the ring reset at a falling edge, with the controls for the first rising edge
  task automatic ring_reset_and_drive(bit shift, bit capture, bit update, bit data);
    host_busy = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_in = data;
    host_busy = 1'b0;
  endtask

  // Most columns that full rate transfers in a time
  function automatic int columns_within(real span_ns);
    return int'($ceil(span_ns / (cadence * period)));
  endfunction

  // Whether the last update reaches the core before the open row's last column
  // The core holds the word CONVERGE_NS after the update at the latest, and the
  // row can move on by at most one column a column slot until then.
  function automatic bit update_inside_row();
    return row_open && row_position + columns_within(config_changed_ns + CONVERGE_NS - $realtime) <= row_length - 2;
  endfunction

  // Writes a word and updates the configuration, within WRITE_EDGES ring periods
  task automatic ring_write(logic [31:0] word);
    logic [31:0] unused;
    host_busy = 1'b1;
    ring_shift_word(word, unused);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    host_busy = 1'b0;
  endtask

  task automatic ring_read(output logic [31:0] word);
    ring_step(1'b0, 1'b1, 1'b0, 1'b0);
    ring_shift_word(32'd0, word);
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  function automatic logic [31:0] config_word(int length, bit enable = 1'b1, bit clear = 1'b0);
    return {next_random(main_state) & 32'hFFF80000} | {13'd0, round_rule, clear, enable, length[15:0]};
  endfunction

  task automatic configure(int length, bit enable = 1'b1, bit clear = 1'b0);
    ring_write(config_word(length, enable, clear));
    #(CONVERGE_NS + 10.0);
  endtask

  // Waits until a capture at the next ring edge can be exact
  // The core may hold the old word for CONVERGE_NS after a change, and a capture
  // shows a core state up to status_age_ns old, so both count in time whatever
  // the clk period.
  task automatic wait_settled();
    // Step past this instant first, so that a release made in it is counted
    #0.001;
    while ($realtime <= config_changed_ns + CONVERGE_NS + status_age_ns)
      #(config_changed_ns + CONVERGE_NS + status_age_ns - $realtime + 0.001);
  endtask

  // Reads the status once the unit has been quiet for the convergence time
  task automatic settled_status(output logic [31:0] word, input bit with_feed = 1'b1);
    if (with_feed)
      drain();
    else
      while (expect_q.size() > 0)
        @(posedge clk);
    #(status_age_ns + 10.0);
    wait_settled();
    ring_read(word);
    if (!last_status_exact)
      fail("bench: status read was not settled enough to compare exactly");
    $display("[%0t] status %08h: length %0d enable %0d clear %0d init_done %0d framing %0d count %0d, captured %0.1f ns after the last change",
             $realtime, word, word[15:0], word[16], word[17], word[18], word[19], word[31:20],
             capture_time - config_changed_ns);
  endtask

  task automatic expect_status(int length, bit enable, bit clear, bit framing, int count, bit with_feed = 1'b1);
    logic [31:0] word;
    settled_status(word, with_feed);
    if (word !== {12'(count), framing, 1'b1, clear, enable, 16'(length)})
      fail($sformatf("status %08h, expected length %0d enable %0d clear %0d framing %0d count %0d",
                     word, length, enable, clear, framing, count));
  endtask

  // Resets
  task automatic start_up();
    #1;
    $display("[%0t] outputs before reset: col_ready %b pix_valid %b pix_test %h pix_mapped %h ring_out %b",
             $realtime, col_ready, pix_valid, pix_test, pix_mapped, ring_out);
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60;
    judge = 1'b1;
    #300;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ring_idle(QUIET_EDGES + 4);
    wait_init();
    #(CONVERGE_NS);
  endtask

  task automatic core_reset_pulse(real length);
    @(negedge clk);
    #(feed_range(0, 300) / 100.0);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real length);
    host_busy = 1'b1;
    @(negedge clk);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
    host_busy = 1'b0;
  endtask

  // Asserts rst_n at the very instant of a clk rising edge
  task automatic core_reset_on_edge();
    @(negedge clk);
    #(period / 2.0);
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Asserts ring_rst_n at the very instant of a ring_clk rising edge, with ring_out high
  task automatic ring_reset_on_edge();
    logic [31:0] unused;
    host_busy = 1'b1;
    ring_shift_word(32'hFFFFFFFF, unused);
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    if (ring_out !== 1'b1)
      fail("bench: ring_out low before the ring reset at the ring_clk edge");
    #(ring_period / 2.0);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    host_busy = 1'b0;
  endtask

  // Rising edges of a clock from the one before a test-mode release to the one after it
  function automatic int test_release_edges(real clock_period);
    return int'($floor((TEST_INPUT_DELAY_NS + TEST_NEXT_EDGE_NS) / clock_period + 1.0e-6));
  endfunction

  // Releases both resets in test mode as the shift-mode timing allows
  // Each release comes TEST_RELEASE_EARLY_NS or more after a rising edge of
  // its own clock, at most TEST_INPUT_DELAY_NS after it, and the next rising
  // edge exactly TEST_NEXT_EDGE_NS after the release, the least that is
  // allowed. The release falls on the latest point of that range that keeps
  // the clock's grid. For clk the generator leaves out the rising edges in
  // between, which holds clk low from the falling edge before the release
  // until 30 ns after it.
  task automatic test_mode_release();
    int edges;
    real edge_time;
    real release_time;

    // Release the ring reset
    edges = test_release_edges(ring_period);
    @(posedge ring_clk);
    edge_time = $realtime;
    #(edges * ring_period - TEST_NEXT_EDGE_NS);
    ring_rst_n = 1'b1;
    release_time = $realtime;
    @(posedge ring_clk);
    test_release_check("ring_rst_n", "ring_clk", edge_time, release_time);

    // Release the core reset with clk held low
    edges = test_release_edges(period);
    @(posedge clk);
    edge_time = $realtime;
    clk_held_edges = edges - 1;
    #(edges * period - TEST_NEXT_EDGE_NS);
    rst_n = 1'b1;
    release_time = $realtime;
    @(posedge clk);
    test_release_check("rst_n", "clk", edge_time, release_time);
  endtask

  function automatic void test_release_check(string reset, string clock, real edge_time, real release_time);
    $display("[%0t] test mode: %s released %0.2f ns after a %s rising edge, next rising edge %0.2f ns after the release",
             $realtime, reset, release_time - edge_time, clock, $realtime - release_time);
    if (release_time - edge_time < TEST_RELEASE_EARLY_NS - 0.0005 || release_time - edge_time > TEST_INPUT_DELAY_NS + 0.0005
        || $realtime - release_time < TEST_NEXT_EDGE_NS - 0.0005 || $realtime - release_time > TEST_NEXT_EDGE_NS + 0.0005)
      fail($sformatf("bench: %s released outside the test-mode timing", reset));
  endfunction

  // Releases both resets in test mode at one end of the shift-mode window
  // ring_rst_n comes RING_AFTER ns and rst_n CORE_AFTER ns after a rising edge
  // of its own clock. A release at the edge itself follows the edge's own
  // updates, so that no simulator lets that edge take it. clk is held low until
  // exactly TEST_NEXT_EDGE_NS after its release. ring_clk keeps the 50 ns
  // period that the interface gives it, so its next edge comes 30 ns after a
  // release at 20 ns and 48.5 ns after one at 1.5 ns.
  task automatic test_window_release(real ring_after, real core_after);
    real edge_time;
    real release_time;

    // Release the ring reset
    @(posedge ring_clk);
    edge_time = $realtime;
    if (ring_after > 0.0)
      #(ring_after);
    ring_rst_n <= 1'b1;
    release_time = $realtime;
    @(posedge ring_clk);
    test_point_check("ring_rst_n", "ring_clk", ring_after, ring_period - ring_after, edge_time, release_time);

    // Release the core reset with clk held low
    @(posedge clk);
    edge_time = $realtime;
    clk_rise_at = edge_time + core_after + TEST_NEXT_EDGE_NS;
    if (core_after > 0.0)
      #(core_after);
    rst_n <= 1'b1;
    release_time = $realtime;
    @(posedge clk);
    test_point_check("rst_n", "clk", core_after, TEST_NEXT_EDGE_NS, edge_time, release_time);
  endtask

  // Reports a release and holds it to its planned point and to the window
  function automatic void test_point_check(string reset, string clock, real after, real next, real edge_time,
                                           real release_time);
    real now;
    real released;
    real waited;
    now = $realtime;
    released = release_time - edge_time;
    waited = now - release_time;
    $display("[%0t] test_mode_release: %s released %0.3f ns after a %s rising edge, next rising edge %0.3f ns after the release",
             now, reset, released, clock, waited);
    if (released < after - 0.0005 || released > after + 0.0005 || waited < next - 0.0005 || waited > next + 0.0005)
      fail($sformatf("bench: %s not released at its planned point, %0.3f ns after the edge and %0.3f ns before the next",
                     reset, after, next));
    if (released < TEST_RELEASE_EARLY_NS - 0.0005 || released > TEST_INPUT_DELAY_NS + 0.0005
        || waited < TEST_NEXT_EDGE_NS - 0.0005)
      fail($sformatf("bench: %s released outside the test-mode window", reset));
  endfunction

  // Brings clk back to its grid with one longer low phase
  // The grid's rising edges come at odd multiples of half a period.
  task automatic clk_to_grid();
    longint half_ps;
    longint edge_ps;
    longint target_ps;
    real now;
    @(posedge clk);
    now = $realtime;
    half_ps = longint'($floor(period * 500.0 + 0.5));
    edge_ps = longint'($floor(now * 1000.0 + 0.5));
    target_ps = (2 * ((edge_ps + 3 * half_ps - 1) / (2 * half_ps)) + 1) * half_ps;
    clk_rise_at = target_ps / 1000.0;
    @(posedge clk);
  endtask

  // Workload
  task automatic run_workload(bit round_up = 1'b0);
    int length;
    length = 1024;
    if (round_up) begin
      round_rule = 1'b1;
      configure(length);
    end
    if (round_up)
      $display("[%0t] workload: %0d rows of %0d columns, col_valid and pix_ready high, rounding up", $realtime,
               workload_rows, length);
    else
      $display("[%0t] workload: %0d rows of %0d columns, col_valid and pix_ready high", $realtime, workload_rows, length);
    ready_mode = READY_ALWAYS;
    valid_percent = 100;
    measure = 1'b1;
    for (int row = 0; row < workload_rows; row++)
      push_row(length, row % 2 ? KIND_GRADIENT : KIND_UNIFORM, KIND_UNIFORM);
    while (feed_q.size() > 0) begin
      wait_cycles(2000);
      $display("[%0t] workload: %0d columns, %0d outputs", $realtime, columns_taken, outputs_taken);
    end
    drain();
    measure = 1'b0;
    $display("FIGURE column_cycles %0d", column_cycles_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE coarse_groups %0d", coarse_groups);
    if (column_cycles_max != cadence || column_cycles_min != cadence)
      fail($sformatf("column cadence %0d to %0d cycles, expected %0d", column_cycles_min, column_cycles_max, cadence));
    if (latency_max > (latency > 28 ? latency : 28))
      fail($sformatf("latency %0d cycles over the limit", latency_max));
    if (latency_max != latency)
      fail($sformatf("latency %0d cycles, expected %0d", latency_max, latency));
    if (round_up && told_apart[1] == 0)
      fail("bench: no workload output told the rounding rules apart");
    drain();
    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
  endtask

  // Backpressure and starvation
  task automatic run_backpressure();
    int length;
    length = rand_range(40, 64);
    configure(length);
    $display("[%0t] backpressure: random pix_ready, rows of %0d", $realtime, length);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int row = 0; row < 4; row++)
      push_random_row(length);
    drain();

    $display("[%0t] backpressure: long stalls", $realtime);
    ready_mode = READY_STALLS;
    stall_min = 20;
    stall_max = 600;
    for (int row = 0; row < 4; row++)
      push_random_row(length);
    drain();

    $display("[%0t] backpressure: short stalls with column starvation", $realtime);
    ready_mode = READY_TOGGLE;
    valid_percent = 70;
    starve_percent = 3;
    starve_max = 80;
    for (int row = 0; row < 4; row++)
      push_random_row(length);
    drain();

    $display("[%0t] backpressure: pix_ready mostly low", $realtime);
    ready_mode = READY_RANDOM;
    ready_percent = 8;
    valid_percent = 100;
    starve_percent = 0;
    for (int row = 0; row < 2; row++)
      push_random_row(length);
    drain();
    ready_mode = READY_ALWAYS;
    drain();
    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
  endtask

  // Extreme images
  task automatic push_unique_center(int length, int center, int others_low, int others_high);
    logic [127:0] ref_word;
    logic [127:0] test_word;
    for (int position = 0; position < length; position++) begin
      for (int r = 0; r < 16; r++) begin
        ref_word[8 * r +: 8] = 8'(rand_range(0, 255));
        test_word[8 * r +: 8] = 8'(rand_range(others_low, others_high));
      end
      if (position % 16 == 8)
        test_word[64 +: 8] = 8'(center);
      push_column(position == 0, ref_word, test_word);
    end
  endtask

  task automatic run_extremes();
    int length;
    length = 40;
    configure(length);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    $display("[%0t] extremes: flat images", $realtime);
    push_row(length, KIND_CONSTANT, KIND_CONSTANT, 1'b1, 0);
    push_row(length, KIND_CONSTANT, KIND_CONSTANT, 1'b1, 255);
    push_row(length, KIND_CONSTANT, KIND_CONSTANT, 1'b1, 128);
    push_row(length, KIND_UNIFORM, KIND_CONSTANT, 1'b1, 200);
    push_row(length, KIND_CONSTANT, KIND_UNIFORM, 1'b1, 255);
    push_row(length, KIND_CONSTANT, KIND_UNIFORM, 1'b1, 0);
    push_row(length, KIND_DARK, KIND_BRIGHT);
    push_row(length, KIND_BRIGHT, KIND_DARK);
    drain();

    $display("[%0t] extremes: unique minimum and maximum at the center", $realtime);
    push_unique_center(length, 0, 1, 255);
    push_unique_center(length, 255, 0, 254);
    push_unique_center(length, 5, 6, 6);
    push_unique_center(length, 250, 249, 249);
    push_unique_center(length, 0, 255, 255);
    push_unique_center(length, 255, 0, 0);
    drain();
    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
  endtask

  // Row framing
  task automatic run_rows();
    int count;
    int length;
    int started;
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    $display("[%0t] rows: columns without col_sor after reset", $realtime);
    push_row(3, KIND_UNIFORM, KIND_UNIFORM, 1'b0);
    expect_status(1024, 1'b1, 1'b0, 1'b1, 0);
    configure(16, 1'b1, 1'b1);
    expect_status(16, 1'b1, 1'b1, 1'b0, 0);
    configure(16);

    $display("[%0t] rows: shortest rows of 16, back to back", $realtime);
    for (int row = 0; row < 5; row++)
      push_random_row(16);
    drain();
    count = outputs_taken;
    if (count != 5)
      fail($sformatf("%0d outputs from five rows of 16", count));
    expect_status(16, 1'b1, 1'b0, 1'b0, count);

    $display("[%0t] rows: lengths below 16 give no output", $realtime);
    configure(15);
    push_random_row(15);
    push_random_row(15);
    drain();
    configure(1);
    for (int i = 0; i < 5; i++)
      push_random_row(1);
    drain();
    expect_status(1, 1'b1, 1'b0, 1'b0, count);
    push_row(2, KIND_UNIFORM, KIND_UNIFORM, 1'b0);
    expect_status(1, 1'b1, 1'b0, 1'b1, count);

    $display("[%0t] rows: restarts and overlong rows", $realtime);
    configure(20, 1'b1, 1'b1);
    configure(20);
    push_random_row(20);
    push_random_row(10);
    push_random_row(20);
    drain();
    expect_status(20, 1'b1, 1'b0, 1'b1, outputs_taken - count);
    configure(20, 1'b1, 1'b1);
    configure(20);
    count = outputs_taken;
    push_random_row(17);
    push_random_row(20);
    push_row(3, KIND_FEW, KIND_FEW, 1'b0);
    push_random_row(20);
    push_random_row(19);
    push_random_row(20);
    drain();
    expect_status(20, 1'b1, 1'b0, 1'b1, outputs_taken - count);

    // Make the first row long enough at this period that the write from
    // position 6 and the time for its word to reach the core end inside it
    $display("[%0t] rows: ring changes the length inside a row", $realtime);
    length = 8 + columns_within(WRITE_EDGES * ring_period) + columns_within(CONVERGE_NS);
    if (length < 40)
      length = 40;
    configure(length, 1'b1, 1'b1);
    configure(length);
    count = outputs_taken;
    ready_mode = READY_ALWAYS;
    push_random_row(length);
    push_random_row(24);
    push_random_row(24);
    wait (columns_taken > 0 && row_position >= 6 && row_open);
    started = rows_started;
    ring_write(config_word(24));
    if (rows_started != started || !update_inside_row())
      fail("bench: ring write did not land inside the row");
    $display("[%0t] rows: update at position %0d of the row of %0d, in the core by position %0d at the latest",
             $realtime, row_position, length,
             row_position + columns_within(config_changed_ns + CONVERGE_NS - $realtime));
    drain();
    expect_status(24, 1'b1, 1'b0, 1'b0, outputs_taken - count);

    $display("[%0t] rows: long row", $realtime);
    ready_mode = READY_RANDOM;
    configure(300);
    push_random_row(300);
    push_random_row(300);
    drain();
    expect_status(300, 1'b1, 1'b0, 1'b0, outputs_taken - count);
  endtask

  // Control ring
  task automatic run_ring();
    logic [31:0] pattern;
    logic [31:0] other;
    logic [31:0] seen;
    int count;

    $display("[%0t] ring: write and read back", $realtime);
    configure(333);
    expect_status(333, 1'b1, 1'b0, 1'b0, 0);
    pattern = next_random(main_state);
    other = next_random(main_state);
    ring_shift_word(pattern, seen);
    ring_shift_word(other, seen);
    if (seen !== pattern)
      fail($sformatf("segment shifted out %08h, shifted in %08h", seen, pattern));
    ring_idle(1);

    $display("[%0t] ring: update then capture at the next edge", $realtime);
    host_busy = 1'b1;
    ring_shift_word(config_word(77), seen);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b1, 1'b0, 1'b0);
    ring_shift_word(32'd0, seen);
    ring_idle(1);
    host_busy = 1'b0;
    expect_status(77, 1'b1, 1'b0, 1'b0, 0);

    $display("[%0t] ring: priority of shift, capture and update", $realtime);
    host_busy = 1'b1;
    ring_shift_word(config_word(99), seen);
    ring_step(1'b1, 1'b1, 1'b0, 1'b1);
    ring_step(1'b1, 1'b0, 1'b1, 1'b0);
    ring_step(1'b1, 1'b1, 1'b1, 1'b1);
    ring_step(1'b0, 1'b1, 1'b1, 1'b0);
    ring_shift_word(32'd0, seen);
    ring_idle(1);
    host_busy = 1'b0;
    if (seen[17:0] !== 18'h10000 + 77)
      fail($sformatf("capture with update read %08h, expected the status of length 77", seen));
    expect_status(77, 1'b1, 1'b0, 1'b0, 0);

    $display("[%0t] ring: enable off stops the column feed", $realtime);
    configure(30);
    ready_mode = READY_ALWAYS;
    for (int row = 0; row < 6; row++)
      push_random_row(30);
    wait (columns_taken >= 20);
    ring_write(config_word(30, 1'b0));
    #(CONVERGE_NS + 4 * period);
    count = columns_taken;
    #(3000.0);
    if (columns_taken != count)
      fail("columns transferred with enable 0");
    if (feed_q.size() == 0)
      fail("bench: no columns left to offer");
    while (expect_q.size() > 0)
      @(posedge clk);
    expect_status(30, 1'b0, 1'b0, 1'b0, outputs_taken, 1'b0);
    configure(30);
    drain();
    expect_status(30, 1'b1, 1'b0, 1'b0, outputs_taken);

    $display("[%0t] ring: clear holds the count and framing flag", $realtime);
    configure(30, 1'b1, 1'b1);
    push_random_row(30);
    push_random_row(20);
    push_random_row(30);
    push_row(4, KIND_UNIFORM, KIND_UNIFORM, 1'b0);
    expect_status(30, 1'b1, 1'b1, 1'b0, 0);
    configure(30);
    count = outputs_taken;
    push_random_row(30);
    drain();
    expect_status(30, 1'b1, 1'b0, 1'b0, outputs_taken - count);

    $display("[%0t] ring: status captures close behind pixel transfers", $realtime);
    ready_mode = READY_ALWAYS;
    for (int read = 0; read < 40; read++) begin
      push_random_row(30);
      ring_idle(rand_range(0, 7));
      ring_read(seen);
    end
    drain();
    expect_status(30, 1'b1, 1'b0, 1'b0, outputs_taken - count);

    $display("[%0t] ring: enable changes while col_ready waits for a column", $realtime);
    for (int toggle = 1; toggle <= 24; toggle++) begin
      ring_idle(rand_range(0, 7));
      ring_write(config_word(30, toggle % 2 == 0));
      #(CONVERGE_NS + 10.0);
      if (col_ready !== (toggle % 2 == 0))
        fail($sformatf("col_ready %b with enable %0d and no column offered", col_ready, toggle % 2 == 0));
    end
    expect_status(30, 1'b1, 1'b0, 1'b0, outputs_taken - count);

    $display("[%0t] ring: updates at the four quiet edges after ring reset are ignored", $realtime);
    ring_reset_and_drive(1'b0, 1'b0, 1'b1, 1'b0);
    for (int i = 1; i < QUIET_EDGES; i++)
      ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle(1);
    drain();
    expect_status(1024, 1'b1, 1'b0, 1'b0, outputs_taken - count);

    $display("[%0t] ring: shifts at the quiet edges are ignored, the fifth is taken", $realtime);
    ring_reset_and_drive(1'b1, 1'b0, 1'b0, 1'b1);
    for (int i = 1; i <= QUIET_EDGES; i++)
      ring_step(1'b1, 1'b0, 1'b0, 1'b1);
    ring_shift_word(32'd0, seen);
    ring_idle(1);
    if (seen !== 32'h80000000)
      fail($sformatf("segment %08h after shifts at edges 1 to 5 of the quiet time, expected 80000000", seen));

    $display("[%0t] ring: an update at the fifth edge is taken", $realtime);
    ring_reset_and_drive(1'b0, 1'b0, 1'b0, 1'b0);
    ring_idle(QUIET_EDGES - 1);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle(1);
    drain();
    expect_status(0, 1'b0, 1'b0, 1'b0, outputs_taken - count);

    run_ring_reset_edge(count);
  endtask

  // Ring reset at a ring_clk edge, counting outputs from the given total
  task automatic run_ring_reset_edge(int count);
    $display("[%0t] ring: ring reset asserted at a ring_clk rising edge, ring_out high", $realtime);
    ring_reset_on_edge();
    ring_idle(QUIET_EDGES + 2);
    expect_status(1024, 1'b1, 1'b0, 1'b0, outputs_taken - count);
    configure(30);
    push_random_row(30);
    drain();
    expect_status(30, 1'b1, 1'b0, 1'b0, outputs_taken - count);
  endtask

  // Resets in traffic
  task automatic traffic_check(string label, int length);
    int count;
    count = outputs_taken;
    push_random_row(length);
    drain();
    if (outputs_taken - count != (length >= 16 ? length - 15 : 0))
      fail($sformatf("%s: %0d outputs from a row of %0d", label, outputs_taken - count, length));
  endtask

  task automatic run_resets();
    int count;
    int length;
    length = 30;
    configure(length);

    $display("[%0t] resets: core reset alone in traffic, 200 ns", $realtime);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int row = 0; row < 3; row++)
      push_random_row(length);
    wait (columns_taken >= 50);
    core_reset_pulse(RESET_NS);
    count = outputs_taken;
    wait_init();
    drain();
    traffic_check("after core reset", length);
    drain();
    expect_status(length, 1'b1, 1'b0, 1'b1, outputs_taken - count);

    $display("[%0t] resets: core reset with the output buffer full", $realtime);
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    push_random_row(length);
    wait (expect_q.size() == BUFFER_ENTRIES);
    wait_cycles(40);
    core_reset_pulse(RESET_NS);
    ready_mode = READY_ALWAYS;
    wait_init();
    drain();
    expect_status(length, 1'b1, 1'b0, 1'b1, 0);

    $display("[%0t] resets: ring reset alone in traffic, 200 ns", $realtime);
    configure(length, 1'b1, 1'b1);
    configure(length);
    count = outputs_taken;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    push_random_row(length);
    wait (columns_taken > 0 && row_open && row_position >= 8);
    ring_reset_pulse(RESET_NS);
    if (!update_inside_row())
      fail("bench: ring reset did not land inside the row");
    push_random_row(40);
    drain();
    expect_status(1024, 1'b1, 1'b0, 1'b0, outputs_taken - count);
    push_random_row(20);
    drain();
    expect_status(1024, 1'b1, 1'b0, 1'b1, outputs_taken - count);

    $display("[%0t] resets: both resets together in traffic", $realtime);
    configure(length);
    push_random_row(length);
    push_random_row(length);
    wait (columns_taken > 0 && row_open && row_position >= 18);
    host_busy = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    host_busy = 1'b0;
    count = outputs_taken;
    wait_init();
    drain();
    expect_status(1024, 1'b1, 1'b0, 1'b1, outputs_taken - count);

    $display("[%0t] resets: a column offered through the reset waits for init", $realtime);
    configure(length);
    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    @(negedge clk);
    rst_n = 1'b0;
    push_random_row(length);
    #(RESET_NS);
    rst_n = 1'b1;
    wait_init();
    drain();
    expect_status(length, 1'b1, 1'b0, 1'b0, length - 15);

    $display("[%0t] resets: core reset during the init sequence", $realtime);
    @(negedge clk);
    rst_n = 1'b0;
    push_random_row(length);
    #(RESET_NS);
    rst_n = 1'b1;
    wait_cycles(100);
    core_reset_pulse(RESET_NS);
    wait_init();
    drain();
    expect_status(length, 1'b1, 1'b0, 1'b0, length - 15);

    $display("[%0t] resets: ring access in the first cycle after the ring reset", $realtime);
    ring_reset_and_drive(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle(8);
    expect_status(1024, 1'b1, 1'b0, 1'b0, length - 15);

    $display("[%0t] resets: core reset asserted at a clk rising edge, col_ready high", $realtime);
    if (col_ready !== 1'b1)
      fail("bench: col_ready low before the core reset at the clk edge");
    core_reset_on_edge();
    wait_init();
    expect_status(1024, 1'b1, 1'b0, 1'b0, 0);

    $display("[%0t] resets: core reset asserted at a clk rising edge, pix_valid high", $realtime);
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    push_random_row(length);
    wait (expect_q.size() == BUFFER_ENTRIES && pix_valid === 1'b1);
    core_reset_on_edge();
    ready_mode = READY_ALWAYS;
    wait_init();
    drain();
    expect_status(1024, 1'b1, 1'b0, 1'b1, 0);

    $display("[%0t] resets: test mode bypasses both reset synchronizers", $realtime);
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    test_mode = 1'b1;
    #(RESET_NS);
    test_mode_release();
    ring_idle(2 * QUIET_EDGES);
    wait_init();
    if (first_ready < 0 || first_ready >= INIT_CYCLES + SYNC_STAGES)
      fail($sformatf("col_ready first rose %0d cycles after release in test mode, as if synchronized", first_ready));
    configure(length);
    count = outputs_taken;
    traffic_check("in test mode", length);
    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken - count);

    // Leave test mode under reset
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    test_mode = 1'b0;
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ring_idle(QUIET_EDGES + 4);
    wait_init();
    count = outputs_taken;
    traffic_check("after test mode", 20);
    expect_status(1024, 1'b1, 1'b0, 1'b0, outputs_taken - count);
  endtask

  // Test-mode releases at both ends of the window
  task automatic run_test_mode_release();
    real ends [2];
    real core_ends [2];
    real core_early;
    int count;
    int length;
    ends = '{TEST_RELEASE_EARLY_NS, TEST_INPUT_DELAY_NS};
    core_ends = ends;
    length = 20;
    ready_mode = READY_ALWAYS;
    valid_percent = 100;

    // Move the early rst_n release where the plusarg asks
    // Only the failing case of the netlist runs sets it, to release rst_n
    // outside the window. The window check then fails as well.
    if ($value$plusargs("core_release_early_ns=%f", core_early)) begin
      core_ends[0] = core_early;
      $display("[%0t] test_mode_release: early rst_n release moved to %0.3f ns after the edge",
               $realtime, core_early);
    end

    foreach (ends[i]) begin
      $display("[%0t] test_mode_release: ring_rst_n released %0.1f ns and rst_n %0.1f ns after a rising edge of their clocks",
               $realtime, ends[i], core_ends[i]);
      @(negedge clk);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(RESET_NS);
      test_mode = 1'b1;
      #(RESET_NS);
      test_window_release(ends[i], core_ends[i]);
      ring_idle(2 * QUIET_EDGES);
      wait_init();
      $display("[%0t] test_mode_release: col_ready first rose %0d cycles after the release", $realtime, first_ready);
      if (first_ready != INIT_CYCLES + 1)
        fail($sformatf("col_ready first rose %0d cycles after release in test mode, not %0d", first_ready,
                       INIT_CYCLES + 1));
      configure(length);
      count = outputs_taken;
      traffic_check("after the release in test mode", length);
      expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken - count);
    end

    // Leave test mode under reset, with clk back on its grid
    $display("[%0t] test_mode_release: functional mode again", $realtime);
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    test_mode = 1'b0;
    clk_to_grid();
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ring_idle(QUIET_EDGES + 4);
    wait_init();
    count = outputs_taken;
    traffic_check("after test mode", length);
    expect_status(1024, 1'b1, 1'b0, 1'b0, outputs_taken - count);
  endtask

  // Reset sweeps across the crossings
  task automatic sweep_point(int kind, real offset, int length);
    logic [31:0] unused;
    real release_time;
    real phase;
    int expected_length;

    // Update the configuration, then reset part way through its transfer
    host_busy = 1'b1;
    ring_shift_word(config_word(length), unused);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    @(posedge ring_clk);
    #0.5;
    ring_update = 1'b0;
    ring_shift = 1'b0;

    // Keep the core release clear of a clock edge
    release_time = $realtime + offset + RESET_NS;
    phase = release_time - period / 2.0 - period * $floor((release_time - period / 2.0) / period);
    if (phase < 0.3 || phase > period - 0.3)
      offset += 0.6;
    #(offset);
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 0)
      ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    host_busy = 1'b0;
    ring_idle(QUIET_EDGES + 2);
    wait_init();

    // Compare configuration and status, then run a row
    expected_length = kind == 0 ? length : 1024;
    if (count_unknown || framing_unknown)
      fail("bench: status not predictable in the sweep");
    expect_status(expected_length, 1'b1, 1'b0, framing_value != 0, count_value);
    traffic_check("after the sweep point", 20);
  endtask

  task automatic run_sweep(int first_kind, int last_kind, int points);
    string names [3];
    real step;
    names[0] = "core reset";
    names[1] = "ring reset";
    names[2] = "both resets";
    step = 6.71;
    ready_mode = READY_ALWAYS;
    for (int kind = first_kind; kind <= last_kind; kind++) begin
      $display("[%0t] sweep: %s from 0 to %0.0f ns after a ring update", $realtime, names[kind], step * (points - 1));
      for (int point = 0; point < points; point++) begin
        sweep_point(kind, step * point, point % 2 ? 20 : 24);
        if (point % 10 == 9)
          $display("[%0t] sweep: %s, %0d points", $realtime, names[kind], point + 1);
      end
    end
  endtask

  // Review cases: next column below the center, and bank collisions
  task automatic run_review();
    logic [127:0] ref_word;
    logic [127:0] test_word;
    int length;
    int base;
    int ref_base;
    length = 64;
    configure(length);
    ready_mode = READY_ALWAYS;

    $display("[%0t] review: every pixel of the next column below the center", $realtime);
    for (int variant = 0; variant < 3; variant++) begin
      for (int position = 0; position < length; position++) begin
        for (int r = 0; r < 16; r++) begin
          test_word[8 * r +: 8] = 8'(rand_range(0, 60));
          ref_word[8 * r +: 8] = variant == 0 ? 8'(rand_range(0, 255)) : 8'(clip(250 - 3 * position - rand_range(0, 2)));
        end
        test_word[64 +: 8] = 8'(clip(230 - 2 * position));
        if (variant == 2)
          for (int r = 0; r < 16; r++)
            if (r != 8)
              test_word[8 * r +: 8] = 8'(clip(190 - 2 * position - rand_range(0, 40)));
        push_column(position == 0, ref_word, test_word);
      end
    end
    for (int position = 0; position < length; position++) begin
      for (int r = 0; r < 16; r++) begin
        test_word[8 * r +: 8] = 8'(clip(30 + 3 * position + rand_range(0, 20)));
        ref_word[8 * r +: 8] = 8'(clip(20 + 3 * position + rand_range(0, 5)));
      end
      push_column(position == 0, ref_word, test_word);
    end
    drain();

    $display("[%0t] review: entering and leaving pixels on the first fine bin of the center group", $realtime);
    for (int variant = 0; variant < 8; variant++) begin
      base = rand_range(1, 30) * 8;
      ref_base = rand_range(1, 30) * 8;
      for (int position = 0; position < length; position++) begin
        for (int r = 0; r < 16; r++) begin
          if (position % 2 == 0 || variant >= 4) begin
            test_word[8 * r +: 8] = 8'(base);
            ref_word[8 * r +: 8] = 8'(ref_base);
          end else begin
            test_word[8 * r +: 8] = 8'(base + rand_range(-2, fine_levels + 1));
            ref_word[8 * r +: 8] = 8'(ref_base + rand_range(-2, fine_levels + 1));
          end
        end
        if (variant >= 4 && position % 3 == 0)
          ref_word[8 * rand_range(0, 15) +: 8] = 8'(ref_base + rand_range(1, fine_levels - 1));
        test_word[64 +: 8] = 8'(base + rand_range(0, fine_levels - 1));
        push_column(position == 0, ref_word, test_word);
      end
    end
    for (int row = 0; row < 4; row++)
      push_row(length, KIND_GROUPS, KIND_GROUPS);
    drain();
    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
  endtask

  // Model vectors
  task automatic run_vectors(string name);
    logic [31:0] word;
    $readmemh({cases_dir, "/", name, "_columns.hex"}, vector_columns);
    $readmemh({cases_dir, "/", name, "_expected.hex"}, vector_outputs);
    $readmemh({cases_dir, "/", name, "_setup.hex"}, vector_setup);
    if ($isunknown(vector_setup[1]) || vector_setup[1] == 0 || vector_setup[1] > VECTOR_COLUMNS)
      fail("model vectors missing or unreadable");
    $display("[%0t] vectors: %0d columns, %0d outputs from the model", $realtime, vector_setup[1], vector_setup[2]);
    ring_write(vector_setup[0]);
    #(CONVERGE_NS + 10.0);
    vector_mode = 1'b1;
    vector_index = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    valid_percent = 80;
    for (int i = 0; i < int'(vector_setup[1]); i++)
      push_column(vector_columns[i][256], vector_columns[i][255:128], vector_columns[i][127:0]);
    drain();
    if (vector_index != int'(vector_setup[2]))
      fail($sformatf("%0d outputs, the model gives %0d", vector_index, vector_setup[2]));
    vector_mode = 1'b0;
    settled_status(word);
    if (word !== vector_setup[3])
      fail($sformatf("status %08h, the model gives %08h", word, vector_setup[3]));
  endtask

  // Random traffic with ring changes and resets
  task automatic run_random();
    logic [31:0] word;
    int length;
    int action;
    int rows;
    length = rand_range(16, 48);
    configure(length);
    for (int round = 0; round < 24; round++) begin
      ready_mode = rand_range(0, 3);
      ready_percent = rand_range(10, 100);
      stall_min = rand_range(1, 20);
      stall_max = stall_min + rand_range(0, 200);
      valid_percent = rand_range(40, 100);
      starve_percent = rand_range(0, 3);
      starve_max = rand_range(1, 60);
      rows = rand_range(1, 3);
      for (int row = 0; row < rows; row++)
        case (rand_range(0, 9))
          0: push_random_row(rand_range(1, length - 1));
          1: push_random_row(rand_range(length + 1, length + 8));
          2: push_random_row(rand_range(1, 3), 1'b0);
          default: push_random_row(length);
        endcase
      if (rand_range(0, 2) == 0) begin
        ring_idle(rand_range(0, 7));
        ring_read(word);
      end
      action = rand_range(0, 11);
      if (action == 0) begin
        wait_cycles(rand_range(0, 300));
        core_reset_pulse(RESET_NS + rand_range(0, 100));
        wait_init();
      end else if (action == 1) begin
        wait_cycles(rand_range(0, 300));
        ring_reset_pulse(RESET_NS + rand_range(0, 100));
        ring_idle(QUIET_EDGES + 2);
        length = rand_range(16, 48);
        ring_write(config_word(length));
      end else if (action <= 4) begin
        wait_cycles(rand_range(0, 200));
        length = rand_range(16, 48);
        ring_write(config_word(length));
      end
      if (rand_range(0, 3) == 0) begin
        drain();
        #(CONVERGE_NS + 10.0);
        ring_read(word);
      end
      if (round % 6 == 5)
        $display("[%0t] random: round %0d, %0d columns, %0d outputs", $realtime, round + 1, columns_taken, outputs_taken);
    end
    ready_mode = READY_ALWAYS;
    valid_percent = 100;
    starve_percent = 0;
    settled_status(word);
  endtask

  // Spread images
  // Any 16 consecutive spread columns hold every level once in each image, so a
  // window ranks its center pixel v as v, or v + 1 rounded up, and maps it to
  // v - 1 or v. Every output but those of level 0 tells the rules apart.
  int spread_column = 0;
  int spread_scale = 1;
  int spread_offset = 0;

  task automatic spread_start();
    spread_scale = 2 * rand_range(0, 127) + 1;
    spread_offset = rand_range(0, 255);
  endtask

  task automatic push_spread_row(int length);
    logic [127:0] ref_word;
    logic [127:0] test_word;
    int slot;
    for (int position = 0; position < length; position++) begin
      slot = spread_column % 16;
      for (int r = 0; r < 16; r++) begin
        test_word[8 * r +: 8] = 8'(spread_scale * (16 * slot + r) + spread_offset);
        ref_word[8 * r +: 8] = 8'(spread_scale * (16 * r + slot) + spread_offset);
      end
      spread_column++;
      push_column(position == 0, ref_word, test_word);
    end
  endtask

  // Column cadence over a stretch of traffic
  task automatic measure_begin();
    measure = 1'b1;
    measure_last = -1;
    column_cycles_max = 0;
    column_cycles_min = 1 << 30;
  endtask

  task automatic measure_end(string label);
    while (feed_q.size() > 0)
      @(posedge clk);
    measure = 1'b0;
    if (column_cycles_max != cadence || column_cycles_min != cadence)
      fail($sformatf("%s: column cadence %0d to %0d cycles, expected full rate", label, column_cycles_min,
                     column_cycles_max));
  endtask

  function automatic void expect_told_apart(string label, int down, int up);
    if (told_apart[0] == down || told_apart[1] == up)
      fail($sformatf("bench: %s: %0d outputs rounded down and %0d up told the rules apart", label,
                     told_apart[0] - down, told_apart[1] - up));
  endfunction

  // Random traffic rounded up
  task automatic run_random_round_up();
    round_rule = 1'b1;
    run_random();
    if (told_apart[1] == 0)
      fail("bench: no output told the rounding rules apart");
  endtask

  // Rule changes inside rows
  task automatic mid_row_changes(int rows, int length, int first, int last, int land_first, int land_last);
    int started;
    int down;
    int up;
    int position;
    down = told_apart[0];
    up = told_apart[1];
    spread_start();
    for (int row = 0; row < rows; row++)
      push_spread_row(length);
    started = rows_started;
    for (int row = 1; row < rows; row++) begin
      position = rand_range(first, last);
      wait (rows_started == started + row && row_position >= position);
      round_rule = !round_rule;
      ring_write(config_word(length));
      if (rows_started != started + row || !update_inside_row() || row_position < land_first || row_position > land_last)
        fail($sformatf("bench: ring write landed at position %0d of row %0d", row_position, rows_started));
      $display("[%0t] round_mid_row: rule %0d written at position %0d of row %0d", $realtime, round_rule,
               row_position, rows_started);
    end
    drain();
    expect_told_apart("mid_row_changes", down, up);
  endtask

  task automatic run_round_mid_row();
    int length;
    int started;
    int down;
    int up;
    length = 60;
    round_rule = 1'b0;
    configure(length);

    $display("[%0t] round_mid_row: rows of %0d at full rate, rule written after the first outputs", $realtime, length);
    ready_mode = READY_ALWAYS;
    measure_begin();
    mid_row_changes(6, length, 1, 20, 15, length - 10);
    measure_end("round_mid_row");

    $display("[%0t] round_mid_row: slow columns, rule written before the first output", $realtime);
    length = 40;
    configure(length);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    valid_percent = 4;
    mid_row_changes(6, length, 1, 3, 1, 14);
    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);

    $display("[%0t] round_mid_row: ring reset inside a row rounded up", $realtime);
    round_rule = 1'b1;
    configure(length);
    up = told_apart[1];
    down = told_apart[0];
    started = rows_started;
    push_spread_row(length);
    push_spread_row(length);
    wait (rows_started == started + 1 && row_position >= 4);
    ring_reset_pulse(RESET_NS);
    if (rows_started != started + 1 || !update_inside_row())
      fail("bench: ring reset did not land inside the row");
    drain();
    ring_idle(QUIET_EDGES + 2);
    expect_told_apart("ring reset", down, up);

    // Close the open row of 1024, then clear the framing flag it leaves
    configure(length);
    push_spread_row(length);
    drain();
    configure(length, 1'b1, 1'b1);
    configure(length);
    expect_status(length, 1'b1, 1'b0, 1'b0, 0);
  endtask

  // Rule changes at row boundaries at full rate
  task automatic run_round_rows();
    int rows;
    int lengths [12];
    bit rules [12];
    int started;
    int outputs;
    int eors;
    int overlaps;
    int down;
    int up;
    int expected;
    rows = 12;
    ready_mode = READY_ALWAYS;
    valid_percent = 100;
    spread_start();
    expected = 0;
    for (int row = 0; row < rows; row++) begin
      lengths[row] = row == 0 || row % 4 == 3 ? rand_range(44, 64) : lengths[row - 1];
      rules[row] = row == 0 ? 1'(rand_range(0, 1)) : row % 3 == 2 ? rules[row - 1] : !rules[row - 1];
      expected += lengths[row] - 15;
    end
    round_rule = rules[0];
    configure(lengths[0]);
    $display("[%0t] round_rows: %0d rows back to back at full rate, rule changed at most row starts", $realtime, rows);

    // Write each row's settings while the row before it runs
    outputs = outputs_taken;
    eors = eor_taken;
    overlaps = overlap_starts;
    down = told_apart[0];
    up = told_apart[1];
    for (int row = 0; row < rows; row++)
      push_spread_row(lengths[row]);
    started = rows_started;
    measure_begin();
    for (int row = 1; row < rows; row++) begin
      wait (rows_started == started + row && row_position >= 2);
      if (rules[row] != rules[row - 1] || lengths[row] != lengths[row - 1]) begin
        round_rule = rules[row];
        ring_write(config_word(lengths[row]));
        if (rows_started != started + row || !update_inside_row())
          fail("bench: ring write did not land inside the row");
      end
    end
    measure_end("round_rows");
    drain();

    // Check the rows as a whole
    if (outputs_taken - outputs != expected)
      fail($sformatf("%0d outputs from %0d rows, expected %0d", outputs_taken - outputs, rows, expected));
    if (eor_taken - eors != rows)
      fail($sformatf("%0d outputs with pix_eor from %0d rows", eor_taken - eors, rows));
    if (overlap_starts - overlaps != rows - 1)
      fail($sformatf("bench: %0d of %0d row starts came before the last row's outputs left", overlap_starts - overlaps,
                     rows - 1));
    expect_told_apart("round_rows", down, up);
    expect_status(lengths[rows - 1], 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
  endtask

  // Directed extremes at the center
  // Kinds: 0 unique maximum, 1 unique minimum, 2 doubled minimum, 3 doubled
  // maximum. A group of -1 draws the reference pixels from all levels, and any
  // other puts them on the group's levels, three quarters on its top level.
  task automatic push_extreme_row(int length, int kind, int group);
    logic [127:0] ref_word;
    logic [127:0] test_word;
    int center;
    bit top;
    top = kind == 0 || kind == 3;
    center = top ? rand_range(1, 255) : rand_range(0, 254);
    for (int position = 0; position < length; position++) begin
      for (int r = 0; r < 16; r++) begin
        if (group < 0)
          ref_word[8 * r +: 8] = 8'(rand_range(0, 255));
        else if (rand_range(0, 3) == 0)
          ref_word[8 * r +: 8] = 8'(group * fine_levels + rand_range(0, fine_levels - 2));
        else
          ref_word[8 * r +: 8] = 8'(group * fine_levels + fine_levels - 1);
        test_word[8 * r +: 8] = top ? 8'(rand_range(0, center - 1)) : 8'(rand_range(center + 1, 255));
      end
      if (position % 16 == 8) begin
        test_word[64 +: 8] = 8'(center);
        if (kind >= 2)
          test_word[72 +: 8] = 8'(center);
      end
      push_column(position == 0, ref_word, test_word);
    end
  endtask

  task automatic run_round_ranks();
    int groups [5];
    int length;
    length = 40;
    groups[0] = -1;
    groups[1] = 0;
    groups[2] = 1;
    groups[3] = rand_range(2, coarse_groups - 2);
    groups[4] = coarse_groups - 1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int rule = 0; rule < 2; rule++) begin
      round_rule = rule[0];
      configure(length);
      $display("[%0t] round_ranks: extremes at the center, reference groups %0d %0d %0d %0d %0d, rounding %s", $realtime,
               groups[0], groups[1], groups[2], groups[3], groups[4], rule_name(rule));
      foreach (groups[g])
        for (int kind = 0; kind < 4; kind++)
          push_extreme_row(length, kind, groups[g]);
      drain();
    end
    if (rank_top < 10 || rank_top_group < 8 || rank_one[0] < 10 || rank_one[1] < 20)
      fail($sformatf("bench: %0d windows of rank 256 (%0d in one group), %0d and %0d of rank 1", rank_top,
                     rank_top_group, rank_one[0], rank_one[1]));
    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
  endtask

  // Ring update swept over a row start
  // Each point writes a word that changes both the rule and the row length, and
  // offers the row start at an offset from the update edge. Steps are fine
  // where the core may take either word.
  function automatic real sweep_offset(int point);
    if (point < 170)
      return -1600.0 + 9.4 * point;
    if (point < 580)
      return 1.1 * (point - 170);
    return 451.0 + 9.4 * (point - 580);
  endfunction

  task automatic run_round_sweep();
    logic [31:0] unused;
    real update_edge;
    real offset;
    real old_last;
    real new_first;
    int length;
    int points;
    int row;
    int sure_old;
    int sure_new;
    int either_old;
    int either_new;
    int count;
    points = 618;
    ready_mode = READY_ALWAYS;
    valid_percent = 100;
    round_rule = 1'b0;
    configure(20);
    spread_start();
    word_either = 1'b1;
    sure_old = 0;
    sure_new = 0;
    either_old = 0;
    either_new = 0;
    old_last = -FOREVER_NS;
    new_first = FOREVER_NS;
    $display("[%0t] round_sweep: row start from %0.0f ns before to %0.0f ns after the update edge, %0d points", $realtime,
             -sweep_offset(0), sweep_offset(points - 1), points);
    for (int point = 0; point < points; point++) begin
      offset = sweep_offset(point);

      // Flip the rule and length, and offer the row start at the chosen time
      #(CONVERGE_NS);
      round_rule = !round_rule;
      length = point % 2 == 0 ? 21 : 20;
      start_at = FOREVER_NS;
      push_spread_row(20);
      @(negedge ring_clk);
      update_edge = $realtime + 33.5 * ring_period;
      start_at = update_edge + offset;
      ring_shift_word(config_word(length), unused);
      ring_step(1'b0, 1'b0, 1'b1, 1'b0);
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
      drain();

      // Sort the row by the word it followed
      row = rows_started;
      if (row_rule == RULE_EITHER) begin
        if (!row_found.exists(row)) begin
          fail($sformatf("bench: swept row %0d was not told apart", row));
        end else if (row_found[row] == round_rule) begin
          either_new++;
          if (offset < new_first)
            new_first = offset;
        end else begin
          either_old++;
          if (offset > old_last)
            old_last = offset;
        end
      end else if (row_rule == round_rule) begin
        sure_new++;
      end else begin
        sure_old++;
      end
      if (point % 100 == 99)
        $display("[%0t] round_sweep: %0d points, %0d outputs", $realtime, point + 1, outputs_taken);
    end
    word_either = 1'b0;
    start_at = 0.0;
    $display("[%0t] round_sweep: %0d rows old and %0d new by the spans, %0d old and %0d new inside them", $realtime,
             sure_old, sure_new, either_old, either_new);
    $display("[%0t] round_sweep: old word seen up to %0.1f ns, new word from %0.1f ns after the update edge", $realtime,
             old_last, new_first);
    if (either_old == 0 || either_new == 0 || sure_old == 0 || sure_new == 0)
      fail("bench: the sweep did not cross the change of word");

    // Clear the framing flag that the rows of 21 set
    configure(20, 1'b1, 1'b1);
    configure(20);
    count = outputs_taken;
    push_spread_row(20);
    drain();
    expect_status(20, 1'b1, 1'b0, 1'b0, outputs_taken - count);
  endtask

  // Status bit 18 and the unused configuration bits
  task automatic run_round_status();
    logic [31:0] word;
    int length;
    int count;
    int down;
    int up;
    length = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    spread_start();
    for (int rule = 0; rule < 2; rule++) begin
      $display("[%0t] round_status: bits 31:19 set, rounding %s", $realtime, rule_name(rule));
      down = told_apart[0];
      up = told_apart[1];
      ring_write({13'h1FFF, rule[0], 1'b0, 1'b1, 16'(length)});
      #(CONVERGE_NS + 10.0);
      push_spread_row(length);
      push_random_row(length);
      push_spread_row(length);
      drain();
      if (told_apart[rule] == (rule ? up : down))
        fail("bench: no output told the rounding rules apart");
      expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);
    end

    $display("[%0t] round_status: random bits 31:19, rounding up", $realtime);
    round_rule = 1'b1;
    for (int write = 0; write < 4; write++) begin
      configure(length);
      push_spread_row(length);
      drain();
    end
    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken % 4096);

    $display("[%0t] round_status: status read in the init sequence, rounding up", $realtime);
    core_reset_pulse(RESET_NS);
    wait_settled();
    ring_read(word);
    if (!last_status_exact)
      fail("bench: status read in the init sequence was not settled enough to compare exactly");
    if (word[18] !== 1'b0)
      fail($sformatf("status %08h read in the init sequence has bit 18 set", word));
    $display("[%0t] status %08h in the init sequence: length %0d init_done %0d, captured %0.1f ns after the release",
             $realtime, word, word[15:0], word[18], capture_time - config_changed_ns);
    wait_init();
    count = outputs_taken;
    push_spread_row(length);
    push_spread_row(length);
    drain();
    expect_status(length, 1'b1, 1'b0, 1'b0, outputs_taken - count);
  endtask

  // Core release during a configuration transfer
  // The core copies the held word at every clk edge while its synchronized
  // request is high, from its first edge out of reset on, and builds its first
  // status word SYNC_STAGES + 3 edges after the release from that copy. The
  // case times one transfer of the word by the rise of col_ready, three to five
  // clk periods after the ring edge that loaded it. The next transfer loads
  // TRANSFER_EDGES ring edges later and keeps its request up for REQUEST_EDGES,
  // each ring-side pass one edge later at most where late edges are injected.
  // The core is released so that its copy edges fall in the middle of the time
  // in which its synchronized request is surely high, so it must copy the word.
  task automatic release_in_transfer(logic [31:0] word);
    logic [31:0] seen;
    logic [31:0] expected;
    real now;
    real load;
    real sure_from;
    real sure_to;
    real target;
    real asserted;
    real released;
    real copies [2];

    // Let the core hold the word with enable 0, so that col_ready stays low
    host_busy = 1'b1;
    ring_write(word & ~MASK_ENABLE);
    host_busy = 1'b1;
    #(CONVERGE_NS + 10.0);
    if (col_ready !== 1'b0)
      fail("bench: col_ready high with enable 0 before the transfer");

    // Time the transfer that brings enable 1
    ready_rise_ns = -1.0;
    ring_write(word);
    host_busy = 1'b1;
    for (int i = 0; i < int'(CONVERGE_NS / period) + 2 && col_ready !== 1'b1; i++)
      @(posedge clk);
    if (ready_rise_ns < 0.0) begin
      fail($sformatf("col_ready did not rise within %0.1f ns of an update with enable 1", CONVERGE_NS));
      host_busy = 1'b0;
      return;
    end
    load = ready_edge_ns;
    if (ready_rise_ns - load <= 2.0 * period || ready_rise_ns - load >= ring_period)
      fail($sformatf("bench: col_ready rose %0.1f ns after a ring_clk edge, no transfer's copy", ready_rise_ns - load));

    // Find when the next transfer's request is surely high at the core
    sure_from = load + (TRANSFER_EDGES + 2 * LATE_RING_EDGES) * ring_period + (SYNC_STAGES + 1) * period;
    sure_to = load + (TRANSFER_EDGES + REQUEST_EDGES) * ring_period + period;
    target = (sure_from + sure_to) / 2.0 - period;

    // Hold the core in reset until its copy edges come around the middle
    @(negedge clk);
    rst_n = 1'b0;
    asserted = $realtime;
    now = $realtime;
    #(target - (SYNC_STAGES + 0.5) * period - now);
    @(negedge clk);
    rst_n = 1'b1;
    released = $realtime;
    if (released - asserted < RESET_NS)
      fail($sformatf("bench: core reset of %0.1f ns, shorter than the minimum", released - asserted));
    repeat (SYNC_STAGES + 1)
      @(posedge clk);
    copies[0] = $realtime;
    @(posedge clk);
    copies[1] = $realtime;
    $display("[%0t] release_in_transfer: word %08h loaded at %0.1f ns, core released at %0.1f ns, copy edges at %0.1f and %0.1f ns, request surely up from %0.1f to %0.1f ns",
             $realtime, word, load, released, copies[0], copies[1], sure_from, sure_to);
    if (copies[0] <= sure_from || copies[1] > sure_to)
      fail("bench: the core's first copy edges fall outside the transfer");

    // Capture the first status word, loaded at the next edge
    // The ring copies it at the third ring edge after the load, or the fourth
    // with a late edge, and the next word, whose request waits for the
    // acknowledge to fall and rise again, no sooner than the seventh.
    @(posedge clk);
    @(posedge ring_clk);
    ring_idle(3);
    ring_read(seen);
    host_busy = 1'b0;
    expected = {14'd0, word[17:0]};
    $display("[%0t] release_in_transfer: first status word %08h, captured %0.1f ns after the release", $realtime,
             seen, capture_time - released);
    if (seen !== expected)
      fail($sformatf("first status word after the core release %08h, expected %08h from the word in transfer",
                     seen, expected));
    wait_init();
    expect_status(word[15:0], word[16], word[17], 1'b0, 0);
  endtask

  task automatic run_release_in_transfer();
    ready_mode = READY_ALWAYS;
    $display("[%0t] release_in_transfer: core released while the configuration crosses", $realtime);
    release_in_transfer(32'h00010015);
    release_in_transfer(config_word(rand_range(16, 1023)));
    release_in_transfer(config_word(rand_range(1025, 65535), 1'b1, 1'b1));
  endtask

  // Bench state of a fresh run
  function automatic void clear_bench();
    // Return the driven ports to their start values
    col_valid = 1'b0;
    col_sor = 1'b0;
    col_ref = '0;
    col_test = '0;
    pix_ready = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reset_fall_ns = -1.0;
    ring_reset_fall_ns = -1.0;

    // Clear the counters and figures
    cycle = 0;
    outputs_taken = 0;
    columns_taken = 0;
    status_reads = 0;
    status_exact_reads = 0;
    config_updates = 0;
    core_resets = 0;
    ring_resets = 0;
    init_ready_min = 1 << 30;
    init_ready_max = 0;
    told_apart = '{0, 0};
    rank_one = '{0, 0};
    rank_top = 0;
    rank_top_group = 0;
    measure = 1'b0;
    measure_last = -1;
    column_cycles_max = 0;
    column_cycles_min = 1 << 30;
    latency_max = 0;
    eor_taken = 0;
    overlap_starts = 0;

    // Clear the scoreboard, rows and held values
    spans.delete();
    expect_q.delete();
    row_open = 1'b0;
    row_position = 0;
    row_length = 0;
    row_rule = 0;
    rows_started = 0;
    row_found.delete();
    row_word_either = 1'b0;
    row_words = '{0, 0};
    framing_value = 0;
    framing_unknown = 1'b0;
    count_value = 0;
    count_unknown = 1'b0;
    release_cycle = -1;
    release_bypassed = 1'b0;
    first_ready = -1;
    last_transfer = -1000;
    last_pop = -1000;
    credit_since = -1;
    ready_idle = 1'b0;
    stalled = 1'b0;
    vector_mode = 1'b0;
    vector_index = 0;
    vector_setup = '{default: 'x};

    // Clear the ring model
    segment_value = '0;
    segment_known = '0;
    ring_release_time = -1.0e9;
    ring_edges = 0;
    status_wild_until = FOREVER_NS;
    readback_active = 1'b0;
    readback_bits = 0;
    last_status_exact = 1'b0;
    config_changed_ns = 0.0;

    // Clear the feed and the image settings
    feed_q.delete();
    feed_taken = 1'b0;
    host_busy = 1'b0;
    valid_percent = 100;
    starve_percent = 0;
    starve_max = 0;
    starve_left = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    stall_min = 1;
    stall_max = 1;
    ready_left = 0;
    ready_value = 1'b1;
    round_rule = 1'b0;
    word_either = 1'b0;
    start_at = 0.0;
    spread_column = 0;
    spread_scale = 1;
    spread_offset = 0;
  endfunction

  function automatic void test_header();
    $display("[%0t] test %s, seed %0d, coarse_groups %0d, clk %0.2f ns, cadence %0d, latency %0d",
             $realtime, test_name, seed, coarse_groups, period, cadence, latency);
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "extremes": run_extremes();
      "rows": run_rows();
      "ring": run_ring();
      "ring_reset_edge": run_ring_reset_edge(0);
      "resets": run_resets();
      "sweep_core": run_sweep(0, 0, 90);
      "sweep_ring": run_sweep(1, 2, 90);
      "review": run_review();
      "vectors": run_vectors("vectors");
      "random": run_random();
      "workload_round_up": run_workload(1'b1);
      "random_round_up": run_random_round_up();
      "vectors_round_up": run_vectors("vectors_round_up");
      "round_mid_row": run_round_mid_row();
      "round_rows": run_round_rows();
      "round_ranks": run_round_ranks();
      "round_sweep": run_round_sweep();
      "round_status": run_round_status();
      "release_in_transfer": run_release_in_transfer();
      "test_mode_release": run_test_mode_release();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  // Restart for a chained test
  // Wait for a falling clk edge at which ring_clk stands as it did at time 0,
  // every 625 cycles at 7.52 ns, so that the test meets both clocks as in a run
  // of its own. Where no such edge comes within 10000 cycles the test starts at
  // another phase. Then clear the bench half a nanosecond later, after the
  // feed has taken its draw at the edge. The checks stay on through the
  // restart, because the unit's outputs are known by then.
  task automatic restart(string name);
    real now;
    longint ring_ps;
    ring_ps = longint'($floor(ring_period * 1000.0 + 0.5));
    for (int edges = 0; edges < 10000; edges++) begin
      @(negedge clk);

      // Copy the time first, because Verilator rounds $realtime to whole ns inside a product
      now = $realtime;
      if (longint'($floor(now * 1000.0 + 0.5)) % ring_ps == 0)
        break;
    end
    #0.5;
    clear_bench();
    test_name = name;
    test_errors = errors;
    test_deadline = $realtime + watchdog_ns;
`ifdef INSIDE_CHECKS
    u_crossing_checks.start(period, ring_period, seed);
`endif
    seed_streams();
    test_header();
    start_up();
  endtask

  // Main sequence
  initial begin
    string names;
    int first;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("coarse_groups=%d", coarse_groups));
    void'($value$plusargs("rows=%d", workload_rows));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("cases_dir=%s", cases_dir));

    // Split the tests that follow the main one
    if ($value$plusargs("then=%s", names)) begin
      first = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          then_tests.push_back(names.substr(first, i - 1));
          first = i + 1;
        end
    end
    fine_levels = 256 / coarse_groups;
    cadence = 8 + fine_levels;
    latency = 20 + 2 * fine_levels;
    config_lag_ns = ring_period + 2.0 * period;
    status_lag_ns = 3.0 * ring_period + period;
`ifdef INSIDE_CHECKS
    // Allow the status age that late synchronizer edges give
    u_crossing_checks.start(period, ring_period, seed);
    status_age_ns = u_crossing_checks.status_bound_ns;
    status_wild_ns = 2.0 * ring_period + status_age_ns;
`endif
    seed_streams();
    test_header();

    // Clocks
    // A held rising edge of clk is left out on the clock's own grid, so every
    // later edge comes where the period puts it and the bench's times stay right.
    // A rising edge asked for at clk_rise_at comes off the grid instead, with
    // clk low since the falling edge before it, and the period runs on from it.
    fork
      begin
        bit level;
        real now;
        level = 1'b0;
        forever begin
          now = $realtime;
          if (!level && clk_rise_at > now) begin
            #(clk_rise_at - now);
            clk_rise_at = -1.0;
          end else begin
            #(period / 2.0);
          end
          level = !level;
          if (level && clk_held_edges > 0)
            clk_held_edges--;
          else
            clk = level;
        end
      end
      begin
        #(3.3);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // Watchdog
    // Each test has the full time from its own start.
    test_deadline = watchdog_ns;
    fork
      begin
        while (test_deadline - $realtime > 1.0)
          #(test_deadline - $realtime);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    start_up();
    run_test();
    foreach (then_tests[i]) begin
      test_summary();
      restart(then_tests[i]);
      run_test();
    end
    finish_run();
  end

endmodule
