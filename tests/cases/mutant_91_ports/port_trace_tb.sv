// Port trace for mutant 91
`timescale 1ns/1ps

module port_trace_tb;

  localparam real CLK_HALF_NS = 3.76;
  localparam real RING_HALF_NS = 25.0;
  localparam real RESET_START_NS = 1.0;
  localparam real RING_RELEASE_NS = 300.0;
  localparam real CORE_RELEASE_NS = 2376.0;
  localparam int QUIET_EDGES = 4;
  localparam int CAPTURE_EDGE = 53;
  localparam logic [31:0] CONFIG_WORD = {13'd0, 1'b0, 1'b0, 1'b1, 16'd21};
  localparam int ROW_LENGTH = 21;
  localparam int ROWS = 5;
  localparam int TRACE_CYCLES = 2000;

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

  // Clocks
  always #(CLK_HALF_NS) clk = !clk;
  always #(RING_HALF_NS) ring_clk = !ring_clk;

  // Resets
  // The core release comes 3.44 ns before clk edge 316, so the synchronized
  // reset rises at edge 317. Edges 318 to 323 then fall in the ring period
  // from 2375 ns, in which the mutant's request is down and the original's is
  // up, and the first status word is built at edge 320.
  initial begin
    #(RESET_START_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_RELEASE_NS - RESET_START_NS);
    ring_rst_n = 1'b1;
    #(CORE_RELEASE_NS - RING_RELEASE_NS);
    rst_n = 1'b1;
  end

  // Ring controls
  // Each control is set at a falling edge of ring_clk and acts at the rising
  // edge after it. Ring edges are counted from the first at 25 ns.
  int ring_edges = 0;

  always @(posedge ring_clk)
    ring_edges++;

  task automatic ring_step(logic shift, logic data, logic capture, logic update);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_in = data;
    ring_capture = capture;
    ring_update = update;
  endtask

  initial begin
    @(posedge ring_rst_n);
    // Quiet edges after the release
    repeat (QUIET_EDGES) @(negedge ring_clk);
    // Shift the word in, bit 0 first
    for (int i = 0; i < 32; i++)
      ring_step(1'b1, CONFIG_WORD[i], 1'b0, 1'b0);
    // Update the configuration
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    // Capture the status and shift it out
    // In the mutant, the status word that the core builds at clk edge 320
    // stands in the ring's copy from ring edge 51 to ring edge 55, so a capture
    // at edges 52 to 55 loads it.
    wait (ring_edges == CAPTURE_EDGE - 1);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < 32; i++)
      ring_step(1'b1, 1'b0, 1'b0, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
  end

  // Column pixels from a fixed sequence
  logic [31:0] pattern_state = 32'h1234_5678;

  function automatic logic [31:0] next_pattern(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Columns
  // Every row starts with col_sor and has the configured length.
  int columns_taken = 0;
  int outputs_taken = 0;
  int rows_ended = 0;

  always @(posedge clk) begin
    if (col_valid === 1'b1 && col_ready === 1'b1)
      columns_taken++;
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      outputs_taken++;
      if (pix_eor === 1'b1)
        rows_ended++;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && columns_taken < ROWS * ROW_LENGTH) begin
      if (!col_valid || col_ready === 1'b1) begin
        for (int w = 0; w < 4; w++) begin
          pattern_state = next_pattern(pattern_state);
          col_test[32*w +: 32] = pattern_state;
          pattern_state = next_pattern(pattern_state);
          col_ref[32*w +: 32] = pattern_state;
        end
      end
      col_valid = 1'b1;
      col_sor = columns_taken % ROW_LENGTH == 0;
    end else begin
      col_valid = 1'b0;
      col_sor = 1'b0;
    end
  end

  // Trace every output port
  // Each clk cycle is sampled at its falling edge, where every output is
  // settled. Cycle n follows rising edge n, counted from 0 at 3.76 ns.
  int cycle = 0;

  initial begin
    @(posedge clk);
    repeat (TRACE_CYCLES) begin
      @(negedge clk);
      $display("PORTS %0d %0.2f col_ready=%b pix_valid=%b pix_eor=%b pix_test=%h pix_mapped=%h ring_out=%b scan_out=%h",
               cycle, $realtime, col_ready, pix_valid, pix_eor, pix_test, pix_mapped, ring_out, scan_out);
      cycle++;
    end
    $display("SUMMARY %0d columns taken, %0d outputs taken, %0d row ends", columns_taken, outputs_taken, rows_ended);
    $display("PORTS END");
    $finish;
  end

endmodule
