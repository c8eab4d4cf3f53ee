// Reset and unknown-value testbench
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 3.76;
  localparam real RING_HALF_NS = 25.0;
  localparam real RESET_NS = 200.0;
  localparam real CONVERGE_NS = 500.0;
  localparam real POWER_UP_NS = 50.0;
  localparam int QUIET_EDGES = 4;
  localparam int ROW_LENGTH = 40;
  localparam int REPORT_LIMIT = 10;
  localparam int WAIT_LIMIT = 2000;
  localparam real TIME_LIMIT_NS = 200000.0;
  localparam int GATE_COUNT = 64;
  localparam int CORE_RESETS = 2;
  localparam int STREAM_COLUMNS = 20;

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

  // Tallies
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_edges = 0;
  int ring_edges = 0;
  int columns_taken = 0;
  int outputs_taken = 0;
  int rows_ended = 0;
  int unknown_total = 0;
  int unknown_count [string];

  // Clock gate enables in core reset
  // With +gates_shut_in_reset, a probe bound into every clock gate reads its
  // enable. The reset is held from rst_n's assertion until the synchronizer's
  // last stage rises, at the second clk edge after the release. Until then no
  // gate may pass the clock, that edge included. The core's own reset is
  // released one edge later, and for that edge every gate but the two delta
  // gates must open, so that the gated registers with a reset also take it at
  // a clock edge. From the next edge on, the init term opens the init, history
  // write and bank gates.
  bit gates_checked = 1'b0;
  string gate_names [$];
  int gate_faults = 0;
  int gate_fault_count [string];
  int gate_samples = 0;
  int running_samples = 0;
  int gate_resets = 0;
  int sweeps = 0;
  int sweep_faults = 0;
  event gate_sample;
  event sweep_sample;
  bit traffic_reached = 1'b0;

  // Report one unknown sample
  function automatic void flag_unknown(string name, string value);
    if (!unknown_count.exists(name))
      unknown_count[name] = 0;
    unknown_count[name]++;
    unknown_total++;
    if (unknown_count[name] <= REPORT_LIMIT)
      $display("XCHECK unknown %s = %s at %t", name, value, $realtime);
    if (unknown_count[name] == REPORT_LIMIT)
      $display("XCHECK further unknown samples of %s are counted only", name);
  endfunction

  // Register a clock gate probe
  function automatic int add_gate(string probe_path);
    string name;
    name = probe_path;
    if (name.len() > 13 && name.substr(name.len() - 13, name.len() - 1) == ".u_shut_probe")
      name = name.substr(0, name.len() - 14);
    if (name.len() > 15 && name.substr(0, 14) == "reset_x_tb.dut.")
      name = name.substr(15, name.len() - 1);
    gate_names.push_back(name);
    return gate_names.size() - 1;
  endfunction

  // Tell whether the enables must be shut now
  function automatic bit in_core_reset();
    return gates_checked && dut.u_core_reset.release_stages[1] === 1'b0;
  endfunction

  // Judge one enable at the edge that releases the core
  function automatic void check_sweep(int index, logic enable);
    string name;
    name = gate_names[index];
    if (name.len() > 12 && name.substr(name.len() - 12, name.len() - 1) == "u_delta_gate")
      return;
    if (enable !== 1'b1) begin
      sweep_faults++;
      $display("XCHECK gate %s enable = %b at the edge that releases the core at %t", name, enable, $realtime);
    end
  endfunction

  // Tell whether the enables must be known now
  function automatic bit core_running();
    return gates_checked && gate_resets > 0 && dut.core_rst_n === 1'b1;
  endfunction

  // Judge one enable sample after a release
  function automatic void check_known(int index, logic enable);
    running_samples++;
    if ($isunknown(enable))
      flag_unknown({gate_names[index], " enable"}, $sformatf("%b", enable));
  endfunction

  // Judge one enable sample
  function automatic void check_gate(int index, logic enable);
    string name;
    name = gate_names[index];
    gate_samples++;
    if (enable === 1'b0)
      return;
    if (!gate_fault_count.exists(name))
      gate_fault_count[name] = 0;
    gate_fault_count[name]++;
    gate_faults++;
    if (gate_fault_count[name] == 1)
      $display("XCHECK gate %s enable = %b in core reset at %t, further samples counted only", name, enable, $realtime);
  endfunction

  // Name what keeps the gate check from being complete
  function automatic string gate_shortfall(bit at_end);
    if (gate_names.size() != GATE_COUNT)
      return $sformatf("found %0d clock gate enables, not %0d", gate_names.size(), GATE_COUNT);
    if (at_end && gate_resets != CORE_RESETS)
      return $sformatf("enables checked through %0d core resets, not %0d", gate_resets, CORE_RESETS);
    if (at_end && !traffic_reached)
      return "no core reset came at full column rate with an output queued";
    if (at_end && sweeps != CORE_RESETS)
      return $sformatf("%0d sweep edges seen, not %0d", sweeps, CORE_RESETS);
    return "";
  endfunction

  // Check the core outputs at every clk edge
  // The outputs are read in the active region of the edge, so each sample is
  // the settled value that the previous edge or the asynchronous reset left.
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_armed = 1'b1;
    if (core_armed) begin
      core_edges++;
      if ($isunknown(col_ready))
        flag_unknown("col_ready", $sformatf("%b", col_ready));
      if ($isunknown(pix_valid))
        flag_unknown("pix_valid", $sformatf("%b", pix_valid));
      if ($isunknown(pix_eor))
        flag_unknown("pix_eor", $sformatf("%b", pix_eor));
      if ($isunknown(scan_out))
        flag_unknown("scan_out", $sformatf("%b", scan_out));
      if (pix_valid === 1'b1 && $isunknown(pix_test))
        flag_unknown("pix_test", $sformatf("%b", pix_test));
      if (pix_valid === 1'b1 && $isunknown(pix_mapped))
        flag_unknown("pix_mapped", $sformatf("%b", pix_mapped));
    end
  end

  // Check the ring output at every ring_clk edge
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0)
      ring_armed = 1'b1;
    if (ring_armed) begin
      ring_edges++;
      if ($isunknown(ring_out))
        flag_unknown("ring_out", $sformatf("%b", ring_out));
      if ($isunknown(scan_out))
        flag_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  // Sample every enable from the assertion to the edge that releases the core
  // The first sample waits 1 ps for the assertion's time step to settle. At
  // each later clk edge the probes read the enables before the edge's updates,
  // which is what each gate's latch holds. Changes in between are caught by
  // the probes themselves. The edge that releases the core, after the
  // synchronizer's last stage has risen, is the sweep.
  task automatic watch_gates();
    realtime asserted;
    realtime released;
    logic port;
    int edges;
    asserted = $realtime;
    port = rst_n;
    released = $realtime;
    edges = 0;
    #0.001;
    -> gate_sample;
    while (dut.core_rst_n === 1'b0) begin
      @(posedge clk);
      if (dut.u_core_reset.release_stages[1] === 1'b0) begin
        edges++;
        released = $realtime;
        -> gate_sample;
      end else if (dut.core_rst_n === 1'b0) begin
        sweeps++;
        -> sweep_sample;
      end
    end
    gate_resets++;
    $display("XCHECK %t enables checked from %t (rst_n %b) to the releasing edge at %t, %0d clk edges", $realtime,
             asserted, port, released, edges);
  endtask

  // Count transfers
  always @(posedge clk) begin
    if (col_valid === 1'b1 && col_ready === 1'b1)
      columns_taken++;
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      outputs_taken++;
      if (pix_eor === 1'b1)
        rows_ended++;
    end
  end

  // Stall the output now and then
  always @(posedge clk) begin
    #1;
    pix_ready = $urandom_range(3, 0) != 0;
  end

  // Give the verdict
  // A bench that stalls on an unknown col_ready still fails on the unknown
  // samples, and only a stall without them is an error of the run.
  // A gate check that found fewer or more gates than the design has, or that
  // missed a core reset, is an error of the run unless it already failed.
  function automatic void conclude(string stall);
    string shortfall;
    string message;
    $display("XCHECK checked %0d clk edges and %0d ring_clk edges", core_edges, ring_edges);
    $display("XCHECK %0d columns taken, %0d outputs taken, %0d row ends", columns_taken, outputs_taken, rows_ended);
    shortfall = "";
    if (gates_checked) begin
      $display("XCHECK %0d clock gate enables checked through %0d core resets, %0d samples, %0d not 0", gate_names.size(),
               gate_resets, gate_samples, gate_faults);
      $display("XCHECK %0d enable samples at clk edges after the releases", running_samples);
      $display("XCHECK %0d sweep edges, %0d enables shut at a sweep", sweeps, sweep_faults);
      shortfall = gate_shortfall(stall == "");
    end
    if (unknown_total == 0 && gate_faults == 0 && sweep_faults == 0 && stall == "" && shortfall == "") begin
      $display("XCHECK PASS");
      $finish;
    end else if (unknown_total == 0 && gate_faults == 0 && sweep_faults == 0) begin
      message = stall != "" ? stall : shortfall;
      $display("XCHECK ERROR %s at %t", message, $realtime);
      message = stall != "" ? "bench stalled" : "clock gate check incomplete";
      $fatal(1, message);
    end else begin
      if (stall != "")
        $display("XCHECK stopped early: %s at %t", stall, $realtime);
      if (shortfall != "")
        $display("XCHECK gate check incomplete: %s", shortfall);
      foreach (unknown_count[name])
        $display("XCHECK %0d unknown samples of %s", unknown_count[name], name);
      foreach (gate_fault_count[name])
        $display("XCHECK %0d samples of gate %s open or unknown in core reset", gate_fault_count[name], name);
      $display("XCHECK FAIL");
      message = unknown_total != 0 ? "unknown control outputs after reset"
          : gate_faults != 0 ? "clock gates open in core reset" : "clock gates shut at the sweep";
      $fatal(1, message);
    end
  endfunction

  // Wait for clk edges
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Wait for ring_clk edges
  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  // Wait until a column can be taken
  task automatic wait_ready();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        conclude($sformatf("col_ready stayed low for %0d cycles", WAIT_LIMIT));
    end while (col_ready !== 1'b1);
  endtask

  // Offer columns until each is taken
  task automatic feed_columns(int count, bit start_row);
    for (int c = 0; c < count; c++) begin
      col_valid = 1'b1;
      col_sor = start_row && c == 0;
      for (int w = 0; w < 4; w++) begin
        col_ref[32*w +: 32] = $urandom();
        col_test[32*w +: 32] = $urandom();
      end
      wait_ready();
      #1;
      col_valid = 1'b0;
      col_sor = 1'b0;
      if ($urandom_range(3, 0) == 0)
        clk_cycles($urandom_range(20, 1));
    end
  endtask

  // Shift a word into the ring segment and update the configuration
  task automatic ring_write(logic [31:0] word);
    for (int i = 0; i < 32; i++) begin
      ring_shift = 1'b1;
      ring_in = word[i];
      ring_cycles(1);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    ring_cycles(1);
    ring_update = 1'b0;
  endtask

  // Capture the status and shift it out
  task automatic ring_read(output logic [31:0] word);
    ring_capture = 1'b1;
    ring_cycles(1);
    ring_capture = 1'b0;
    for (int i = 0; i < 32; i++) begin
      word[i] = ring_out;
      ring_shift = 1'b1;
      ring_cycles(1);
    end
    ring_shift = 1'b0;
  endtask

  // Wait out the ring's quiet time
  task automatic ring_wake();
    ring_cycles(QUIET_EDGES + 2);
  endtask

  // Hold the core reset alone
  task automatic core_reset();
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // Reset the core at full column rate with an output queued
  // Columns are offered back to back from a row start, so each is taken as
  // soon as its slot opens. Once the row has outputs, the reset falls 2 ns
  // after the first edge that leaves a column in its stages and an entry in
  // the output buffer.
  task automatic traffic_reset();
    int streamed;
    int waited;
    int last_transfer;
    int gap;
    streamed = 0;
    waited = 0;
    last_transfer = 0;
    gap = 0;
    col_valid = 1'b1;
    col_sor = 1'b1;
    for (int w = 0; w < 4; w++) begin
      col_ref[32*w +: 32] = $urandom();
      col_test[32*w +: 32] = $urandom();
    end
    do begin
      @(posedge clk);
      waited++;
      if (col_ready === 1'b1) begin
        streamed++;
        gap = waited - last_transfer;
        last_transfer = waited;
        #1;
        col_sor = 1'b0;
        for (int w = 0; w < 4; w++) begin
          col_ref[32*w +: 32] = $urandom();
          col_test[32*w +: 32] = $urandom();
        end
      end else begin
        #1;
      end
      if (waited > WAIT_LIMIT)
        conclude($sformatf("no full-rate state with a queued output within %0d cycles", WAIT_LIMIT));
    end while (!(streamed >= STREAM_COLUMNS && dut.u_column_intake.column_stage !== '0
                 && dut.u_output_stage.entry_valid[0] === 1'b1));
    #1;
    rst_n = 1'b0;
    traffic_reached = 1'b1;
    $display("XCHECK %t core reset after %0d columns at full rate, the last two %0d cycles apart", $realtime, streamed,
             gap);
    $display("XCHECK %t column stages %b, output entries %b, %0d outputs outstanding", $realtime,
             dut.u_column_intake.column_stage, dut.u_output_stage.entry_valid, dut.u_output_stage.outstanding);
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // Hold the ring reset alone and release it at a falling edge
  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  // Wait for the output buffer to drain
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      quiet = pix_valid === 1'b1 ? 0 : quiet + 1;
    end
    #1;
  endtask

  // Show progress
  function automatic void progress(string step);
    $display("XCHECK %t %s (%0d columns, %0d outputs, %0d row ends, %0d unknown samples)", $realtime, step,
             columns_taken, outputs_taken, rows_ended, unknown_total);
  endfunction

  // Stop a stalled run
  initial begin
    #(TIME_LIMIT_NS);
    conclude($sformatf("time limit of %0.0f ns reached", TIME_LIMIT_NS));
  end

  // Stimulus
  initial begin
    logic [31:0] status;

    $timeformat(-9, 2, " ns", 12);
    gates_checked = $test$plusargs("gates_shut_in_reset");
    progress("start from unknown state, inputs known");
    #(POWER_UP_NS);
    $display("XCHECK %t before reset: col_ready %b, pix_valid %b, pix_eor %b, ring_out %b", $realtime, col_ready,
             pix_valid, pix_eor, ring_out);
    if (gates_checked) begin
      foreach (gate_names[i])
        $display("GATE %0d %s", i, gate_names[i]);
      $display("XCHECK %0d clock gate enables found, to be shut in core reset", gate_names.size());
      if (gate_names.size() != GATE_COUNT)
        conclude("");
    end

    // Assert both resets together
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    progress("both resets asserted");
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    progress("both resets released at a falling ring_clk edge");

    // Set a short row while the init sequence runs
    ring_wake();
    ring_write({14'd0, 1'b0, 1'b1, 16'(ROW_LENGTH)});
    progress("row length written through the ring");
    #(CONVERGE_NS);
    wait_ready();
    #1;
    progress("init sequence done, col_ready high");

    // Run two rows with a status read in between
    fork
      repeat (2) feed_columns(ROW_LENGTH, 1'b1);
      begin
        ring_cycles(20);
        ring_read(status);
        $display("XCHECK %t status word %h", $realtime, status);
      end
    join
    progress("two rows fed");

    // Reset the core alone with outputs in flight
    if (gates_checked) begin
      traffic_reset();
    end else begin
      feed_columns(ROW_LENGTH / 2, 1'b1);
      clk_cycles(3);
      col_valid = 1'b1;
      core_reset();
    end
    col_valid = 1'b0;
    progress("core reset alone released");
    wait_ready();
    #1;
    progress("init sequence done after core reset");

    // Reset the ring alone during a row
    fork
      feed_columns(ROW_LENGTH, 1'b1);
      begin
        clk_cycles(150);
        ring_reset();
        progress("ring reset alone released at a falling ring_clk edge");
        ring_wake();
        ring_read(status);
        $display("XCHECK %t status word %h", $realtime, status);
      end
    join
    progress("row fed across the ring reset");

    // Start a row at the reset row length
    #(CONVERGE_NS);
    feed_columns(ROW_LENGTH / 2, 1'b1);
    drain();
    progress("outputs drained");

    // Judge
    conclude("");
  end

  // Watch each core reset
  // This block and the bound probes stand after the stimulus, so that the
  // stimulus and the output stalls draw the same random values as without them.
  always @(negedge dut.core_rst_n)
    if (gates_checked)
      watch_gates();

  bind clock_gate reset_x_gate_probe u_shut_probe (.enable(enable));

endmodule

// Clock gate enable probe
module reset_x_gate_probe (
  input logic enable
);

  int index;

  initial index = reset_x_tb.add_gate($sformatf("%m"));

  // Sample at the bench's moments
  always @(reset_x_tb.gate_sample)
    reset_x_tb.check_gate(index, enable);

  always @(reset_x_tb.sweep_sample)
    reset_x_tb.check_sweep(index, enable);

  // Sample each change in core reset once its time step has settled
  always @(enable)
    if (reset_x_tb.in_core_reset()) begin
      #0.001;
      if (reset_x_tb.in_core_reset())
        reset_x_tb.check_gate(index, enable);
    end

  // Check that the enable is known at every clk edge after a release
  always @(posedge reset_x_tb.clk)
    if (reset_x_tb.core_running())
      reset_x_tb.check_known(index, enable);

endmodule
