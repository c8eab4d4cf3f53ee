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
  localparam real CONVERGE_NS = 500.0;
  localparam real RESET_NS = 200.0;
`ifdef BENCH_NETLIST
  localparam real RESET_OUTPUT_NS = 5.0;
`else
  localparam real RESET_OUTPUT_NS = 1.0;
`endif
  real reset_fall_ns = -1.0;
  localparam int CONFIG_RESET = 'h10400;
  localparam int MASK_LENGTH = 'hFFFF;
  localparam int MASK_ENABLE = 'h10000;
  localparam int MASK_CLEAR = 'h20000;
  localparam int MASK_CONFIG = 'h3FFFF;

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
    logic eor;
    longint transfer_cycle;
    bit seen;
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

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int coarse_groups = 128;
  int workload_rows = 2;
  real period = 7.52;
  real ring_period = 50.0;
  int fine_levels;
  int cadence;
  int latency;

  // Random streams
  longint unsigned main_state;
  longint unsigned feed_state;

  function automatic int unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[40:9];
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

  function automatic void finish_run();
    $display("[%0t] %s: %0d columns, %0d outputs, %0d status reads (%0d exact), %0d updates, %0d core resets, %0d ring resets",
             $realtime, test_name, columns_taken, outputs_taken, status_reads, status_exact_reads,
             config_updates, core_resets, ring_resets);
    if (init_ready_max > 0)
      $display("[%0t] col_ready first rose %0d to %0d cycles after a core reset release", $realtime,
               init_ready_min, init_ready_max);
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

  // Window result straight from the window
  function automatic void window_result(output logic [7:0] center, output logic [7:0] mapped);
    int below;
    int equal;
    int rank;
    int total;
    int histogram [256];
    center = window_test[8][8];
    below = 0;
    equal = 0;
    for (int c = 0; c < 16; c++)
      for (int r = 0; r < 16; r++) begin
        if (window_test[c][r] < center)
          below++;
        else if (window_test[c][r] == center)
          equal++;
      end
    rank = below + equal / 2;
    mapped = 8'd0;
    if (rank == 0)
      return;
    foreach (histogram[g])
      histogram[g] = 0;
    for (int c = 0; c < 16; c++)
      for (int r = 0; r < 16; r++)
        histogram[window_ref[c][r]]++;
    total = 0;
    for (int g = 0; g < 256; g++) begin
      total += histogram[g];
      if (total >= rank) begin
        mapped = g[7:0];
        return;
      end
    end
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
      if (!config_sure(now, now, MASK_LENGTH, length))
        fail("bench: row length not settled at a col_sor transfer");
      if (row_open)
        framing_event(now);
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
    if (entry.eor)
      row_open = 1'b0;
    if (row_position < 15)
      return;

    // Expect the window's output
    window_result(entry.test, entry.mapped);
    entry.transfer_cycle = cycle;
    entry.seen = 1'b0;
    expect_q.push_back(entry);
    if (expect_q.size() > BUFFER_ENTRIES)
      fail($sformatf("%0d outputs outstanding, more than the buffer holds", expect_q.size()));
  endtask

  // Pixel transfer
  task automatic take_output(real now);
    expect_t entry;
    entry = expect_q.pop_front();
    if ({pix_eor, pix_test, pix_mapped} !== {entry.eor, entry.test, entry.mapped})
      fail($sformatf("output %0d of column at cycle %0d: eor %0d test %0d mapped %0d, expected eor %0d test %0d mapped %0d",
                     outputs_taken, entry.transfer_cycle, pix_eor, pix_test, pix_mapped,
                     entry.eor, entry.test, entry.mapped));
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
    if (!rst_n) begin
`ifdef BENCH_NETLIST
      // Let the reset reach the outputs through the netlist's reset tree
      if (now - reset_fall_ns < RESET_OUTPUT_NS)
        return;
`endif
      if (col_ready !== 1'b0 || pix_valid !== 1'b0)
        fail("col_ready or pix_valid high during core reset");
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

  always @(negedge rst_n) begin
    reset_fall_ns = $realtime;
    core_reset_begin();
    #(RESET_OUTPUT_NS);
    if (judge && !rst_n && (col_ready !== 1'b0 || pix_valid !== 1'b0))
      fail($sformatf("col_ready or pix_valid still high %0.1f ns after rst_n fell", RESET_OUTPUT_NS));
  end

  always @(posedge rst_n) begin
    for (int field = HELD_INIT; field <= HELD_COUNT; field++)
      span_resolve(field, UNTIL_CORE_RELEASE, $realtime);
    span_resolve(HELD_DEFAULT, UNTIL_CORE_RELEASE, $realtime + CONVERGE_NS);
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
    #1;
    if (judge && !ring_rst_n && ring_out !== 1'b0)
      fail("ring_out still high 1 ns after ring_rst_n fell");
  end

  always @(posedge ring_rst_n) begin
    span_resolve(HELD_CONFIG, UNTIL_RING_RELEASE, $realtime + CONVERGE_NS);
    status_wild_until = $realtime + status_wild_ns;
    ring_release_time = $realtime;
    ring_edges = 0;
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
    if (segment_known[17:0] != '1)
      fail("bench: update from a segment the bench cannot predict");
    previous = ring_config_now();
    value = int'(segment_value[17:0]);
    span_close(HELD_CONFIG, now + CONVERGE_NS);
    span_begin(HELD_CONFIG, now + config_lag_ns, value, segment_known[17:0] != '1);
    config_updates++;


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
      if (ring_out !== 1'b0)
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
    // Hold back a row start while the row length may be changing, because the
    // bench could not tell which length the core latches.
    if (offer && feed_q[0].sor)
      if (host_busy || !config_sure($realtime, $realtime + period, MASK_LENGTH, length))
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
    return {next_random(main_state) & 32'hFFFC0000} | {14'd0, clear, enable, length[15:0]};
  endfunction

  task automatic configure(int length, bit enable = 1'b1, bit clear = 1'b0);
    ring_write(config_word(length, enable, clear));
    #(CONVERGE_NS + 10.0);
  endtask

  // Reads the status once the unit has been quiet for the convergence time
  task automatic settled_status(output logic [31:0] word, input bit with_feed = 1'b1);
    if (with_feed)
      drain();
    else
      while (expect_q.size() > 0)
        @(posedge clk);
    #(status_age_ns + 10.0);
    ring_read(word);
    if (!last_status_exact)
      fail("bench: status read was not settled enough to compare exactly");
    $display("[%0t] status %08h: length %0d enable %0d clear %0d init_done %0d framing %0d count %0d",
             $realtime, word, word[15:0], word[16], word[17], word[18], word[19], word[31:20]);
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

  // Workload
  task automatic run_workload();
    int length;
    length = 1024;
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

    $display("[%0t] rows: ring changes the length inside a row", $realtime);
    configure(40, 1'b1, 1'b1);
    configure(40);
    count = outputs_taken;
    ready_mode = READY_ALWAYS;
    push_random_row(40);
    push_random_row(24);
    push_random_row(24);
    wait (columns_taken > 0 && row_position >= 6 && row_open);
    ring_write(config_word(24));
    if (!row_open || row_position > 30)
      fail("bench: ring write did not land inside the row");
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

    $display("[%0t] resets: test mode bypasses both reset synchronizers", $realtime);
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    test_mode = 1'b1;
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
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
  task automatic run_vectors();
    logic [31:0] word;
    $readmemh("tests/cases/vectors_columns.hex", vector_columns);
    $readmemh("tests/cases/vectors_expected.hex", vector_outputs);
    $readmemh("tests/cases/vectors_setup.hex", vector_setup);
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

  // Main sequence
  initial begin
    real watchdog_ns;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("coarse_groups=%d", coarse_groups));
    void'($value$plusargs("rows=%d", workload_rows));
    void'($value$plusargs("period_ns=%f", period));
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
    main_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    feed_state = 64'hD1B54A32D192ED03 ^ (longint'(seed) << 20);
    for (int i = 0; i < 8; i++) begin
      void'(next_random(main_state));
      void'(next_random(feed_state));
    end
    $display("[%0t] test %s, seed %0d, coarse_groups %0d, clk %0.2f ns, cadence %0d, latency %0d",
             $realtime, test_name, seed, coarse_groups, period, cadence, latency);

    // Clocks
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // Watchdog
    watchdog_ns = 20.0e6;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    start_up();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "extremes": run_extremes();
      "rows": run_rows();
      "ring": run_ring();
      "resets": run_resets();
      "sweep_core": run_sweep(0, 0, 90);
      "sweep_ring": run_sweep(1, 2, 90);
      "review": run_review();
      "vectors": run_vectors();
      "random": run_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
