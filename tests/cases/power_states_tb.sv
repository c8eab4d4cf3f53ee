// Power states stimulus

`timescale 1ns/1ps

module power_states_tb;

  localparam real RING_PERIOD = 50.0;
  localparam int ROW_LENGTH = 1024;
  localparam int WINDOW_CYCLES = 2000;
  localparam int SETTLE_CYCLES = 200;
  localparam int STREAM_FIRST = 200;
  localparam int STREAM_LAST = 800;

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
  logic pix_ready = 1'b1;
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

  real period = 7.52;
  int seed = 1;
  int outputs = 0;
  int errors = 0;
  int unsigned random_state;

  // Count the outputs taken
  always @(posedge clk)
    if (rst_n && pix_valid && pix_ready)
      outputs <= outputs + 1;

  function automatic logic [31:0] next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  function automatic logic [127:0] random_pixels();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  task automatic fail(string message);
    $display("[%0t] BENCH FAIL %s", $realtime, message);
    errors++;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Shift a configuration word into the ring, bit 0 first, and update
  task automatic ring_write(logic [31:0] word);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = word[bit_index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Offer one column and wait for its transfer
  // col_ready read at the falling edge is the level that the next rising edge takes.
  task automatic send_column(bit start_of_row);
    @(negedge clk);
    col_valid = 1'b1;
    col_sor = start_of_row;
    col_ref = random_pixels();
    col_test = random_pixels();
    while (!col_ready)
      @(negedge clk);
    @(posedge clk);
  endtask

  // Mark a window for the power check
  task automatic mark(string name);
    $display("FIGURE %s %0d", name, $rtoi($realtime));
  endtask

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog expired");
    $finish;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    $display("[%0t] power states: clk %.2f ns, ring_clk %.1f ns, seed %0d", $realtime, period, RING_PERIOD, seed);

    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // Reset both domains
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #400;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Configure after the ring's quiet edges
    repeat (8) @(negedge ring_clk);
    ring_write({13'd0, 1'b0, 1'b0, 1'b1, 16'(ROW_LENGTH)});
    #(1000.0);
    while (!col_ready)
      @(negedge clk);
    $display("[%0t] power states: configured, row length %0d, col_ready high", $realtime, ROW_LENGTH);

    // Stream one row at the full column rate
    for (int column = 0; column < ROW_LENGTH; column++) begin
      send_column(column == 0);
      if (column == STREAM_FIRST)
        mark("stream_from_ns");
      if (column == STREAM_LAST)
        mark("stream_to_ns");
    end
    @(negedge clk);
    col_valid = 1'b0;
    col_sor = 1'b0;
    $display("[%0t] power states: row sent, col_valid low, data held", $realtime);

    // Drain the pipeline and the output buffer
    wait_cycles(100);
    while (pix_valid)
      @(posedge clk);
    wait_cycles(SETTLE_CYCLES);
    if (outputs != ROW_LENGTH - 15)
      fail($sformatf("%0d outputs after the row, expected %0d", outputs, ROW_LENGTH - 15));
    $display("[%0t] power states: drained, %0d outputs", $realtime, outputs);

    // No column flowing, out of reset, clocks running
    mark("idle_from_ns");
    wait_cycles(WINDOW_CYCLES);
    mark("idle_to_ns");
    if (pix_valid || !col_ready || outputs != ROW_LENGTH - 15)
      fail("the unit did not stay idle with col_ready high");

    // Core reset asserted, clocks running
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(SETTLE_CYCLES);
    mark("reset_from_ns");
    wait_cycles(WINDOW_CYCLES);
    mark("reset_to_ns");
    if (pix_valid || col_ready)
      fail("an output stayed valid or ready in reset");

    $display("[%0t] power states: done", $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
