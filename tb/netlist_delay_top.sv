// Netlist bench with annotated delays
`timescale 1ns/1ps

module netlist_delay_top;

  localparam real SETTLE_NS = 20.0;
  localparam int REPORT_LIMIT = 10;

  rank_match_tb bench ();

`ifdef NETLIST_TRACE
  // Trace the flops that the verdict asks for
  flop_trace trace ();
`endif

  // Report the reset edges
  always @(bench.rst_n)
    $display("NETLIST reset rst_n %b at %0.3f ns", bench.rst_n, $realtime);

  always @(bench.ring_rst_n)
    $display("NETLIST reset ring_rst_n %b at %0.3f ns", bench.ring_rst_n, $realtime);

  // Time each reset to the outputs
  real core_reset_delay_max = 0.0;
  real ring_reset_delay_max = 0.0;

  always @(negedge bench.rst_n) begin
    real start;
    start = $realtime;
    if (bench.col_ready === 1'b1 || bench.pix_valid === 1'b1) begin
      wait ((bench.col_ready === 1'b0 && bench.pix_valid === 1'b0) || bench.rst_n !== 1'b0);
      if (bench.rst_n === 1'b0) begin
        $display("NETLIST col_ready and pix_valid low %0.3f ns after rst_n fell", $realtime - start);
        if ($realtime - start > core_reset_delay_max)
          core_reset_delay_max = $realtime - start;
      end
    end
  end

  always @(negedge bench.ring_rst_n) begin
    real start;
    start = $realtime;
    if (bench.ring_out === 1'b1) begin
      wait (bench.ring_out === 1'b0 || bench.ring_rst_n !== 1'b0);
      if (bench.ring_rst_n === 1'b0) begin
        $display("NETLIST ring_out low %0.3f ns after ring_rst_n fell", $realtime - start);
        if ($realtime - start > ring_reset_delay_max)
          ring_reset_delay_max = $realtime - start;
      end
    end
  end

  // Arm the unknown-output checks
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int unknown_total = 0;
  int unknown_count [string];
  real unknown_first [string];
  real unknown_last [string];

  always @(negedge bench.rst_n)
    if (!core_armed) begin
      #(SETTLE_NS);
      core_armed = 1'b1;
    end

  always @(negedge bench.ring_rst_n)
    if (!ring_armed) begin
      #(SETTLE_NS);
      ring_armed = 1'b1;
    end

  function automatic void flag_unknown(string name);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
    end
    unknown_count[name]++;
    unknown_last[name] = $realtime;
    unknown_total++;
    if (unknown_count[name] <= REPORT_LIMIT)
      $display("NETLIST ERROR %s unknown at %0.3f ns", name, $realtime);
  endfunction

  // Sample the outputs at their own clock
  // The outputs are read in the active region of the edge, so each sample is
  // the settled value that the previous edge or an asynchronous reset left.
  // scan_out is left out: in functional mode it shows the last flop of each
  // chain, which may be one without reset and stays unknown until written.
  always @(posedge bench.clk)
    if (core_armed) begin
      if ($isunknown(bench.col_ready))
        flag_unknown("col_ready");
      if ($isunknown(bench.pix_valid))
        flag_unknown("pix_valid");
      if ($isunknown(bench.pix_eor))
        flag_unknown("pix_eor");
      if (bench.pix_valid === 1'b1 && $isunknown(bench.pix_test))
        flag_unknown("pix_test");
      if (bench.pix_valid === 1'b1 && $isunknown(bench.pix_mapped))
        flag_unknown("pix_mapped");
    end

  always @(posedge bench.ring_clk)
    if (ring_armed) begin
      if ($isunknown(bench.ring_out))
        flag_unknown("ring_out");
    end

  // Report the holding registers' loads and copies
  // Each signal is read from the crossing's flops at the clock port, ahead of
  // the tree, so it is the value that the edge takes at the flops. A load
  // raises the request, so a rise between two edges marks a load at the first.
  // A load whose request a reset clears before the next edge is not counted,
  // which can only lengthen the time in which a copy fails the run. A copy term
  // that is unknown counts as a copy.
  wire status_req = bench.dut.\u_control_crossing.status_req ;
  wire status_copy = bench.dut.\u_control_crossing.u_status_req_sync.q ;
  wire config_req = bench.dut.\u_control_crossing.config_req ;
`ifdef CONFIG_REQ_HELD
  wire config_copy = bench.dut.\u_control_crossing.u_config_req_sync.q
                     && bench.dut.\u_control_crossing.config_req_held ;
`else
  // Copy at every edge of the synchronized request where the netlist has no second stage
  wire config_copy = bench.dut.\u_control_crossing.u_config_req_sync.q ;
`endif

  int status_loads = 0;
  int config_loads = 0;
  int status_copy_runs = 0;
  int config_copy_runs = 0;
  logic status_req_before = 1'bx;
  logic config_req_before = 1'bx;
  real clk_edge_before = 0.0;
  real ring_edge_before = 0.0;
  real status_copy_first = -1.0;
  real status_copy_last = -1.0;
  real config_copy_first = -1.0;
  real config_copy_last = -1.0;

  always @(posedge bench.clk) begin
    if (status_req_before === 1'b0 && status_req === 1'b1) begin
      status_loads++;
      $display("NETLIST status_hold load at %0.3f ns", clk_edge_before);
    end
    status_req_before = status_req;
    clk_edge_before = $realtime;
    if (config_copy !== 1'b0) begin
      if (config_copy_first < 0.0)
        config_copy_first = $realtime;
      config_copy_last = $realtime;
    end else if (config_copy_first >= 0.0) begin
      $display("NETLIST config_hold copy edges from %0.3f to %0.3f ns", config_copy_first, config_copy_last);
      config_copy_runs++;
      config_copy_first = -1.0;
    end
  end

  always @(posedge bench.ring_clk) begin
    if (config_req_before === 1'b0 && config_req === 1'b1) begin
      config_loads++;
      $display("NETLIST config_hold load at %0.3f ns", ring_edge_before);
    end
    config_req_before = config_req;
    ring_edge_before = $realtime;
    if (status_copy !== 1'b0) begin
      if (status_copy_first < 0.0)
        status_copy_first = $realtime;
      status_copy_last = $realtime;
    end else if (status_copy_first >= 0.0) begin
      $display("NETLIST status_hold copy edges from %0.3f to %0.3f ns", status_copy_first, status_copy_last);
      status_copy_runs++;
      status_copy_first = -1.0;
    end
  end

  // Summarize the run
  final begin
    if (status_copy_first >= 0.0) begin
      $display("NETLIST status_hold copy edges from %0.3f ns to the end", status_copy_first);
      status_copy_runs++;
    end
    if (config_copy_first >= 0.0) begin
      $display("NETLIST config_hold copy edges from %0.3f ns to the end", config_copy_first);
      config_copy_runs++;
    end
    $display("NETLIST holding register loads %0d (status_hold), %0d (config_hold)", status_loads, config_loads);
    $display("NETLIST holding register copy runs %0d (status_hold), %0d (config_hold)", status_copy_runs,
             config_copy_runs);
    $display("NETLIST reset to outputs at most %0.3f ns (rst_n), %0.3f ns (ring_rst_n)",
             core_reset_delay_max, ring_reset_delay_max);
    foreach (unknown_count[name])
      $display("NETLIST %s unknown in %0d samples from %0.3f to %0.3f ns", name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
    $display("NETLIST unknown output samples %0d", unknown_total);
  end

endmodule
