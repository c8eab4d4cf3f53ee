// Crossing checks with synchronizer latency injection

`ifndef BENCH_NETLIST
`define CROSSING rank_match_tb.dut.u_control_crossing

module crossing_checks (
  input logic clk,
  input logic ring_clk,
  input logic judge
);

  localparam real SETTLE_NS = 0.001;
  localparam real APERTURE_NS = 1.0;
  localparam real HISTORY_NS = 5000.0;
  localparam real OPEN_NS = 1.0e30;

  typedef struct {
    logic [31:0] word;
    real start;
    real stop;
  } held_t;

  real config_bound_ns;
  real status_bound_ns;
  longint unsigned state;
  int late_edges = 0;
  int torn_captures = 0;
  int config_words_checked = 0;
  int status_words_checked = 0;

  // Random stream
  function automatic logic [31:0] draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[40:9];
  endfunction

  // Bounds and seed
  // A word reaches the other side within five synchronizer passes and the
  // edges that act on them: the request rises, the acknowledge comes back, the
  // request falls, the acknowledge falls and the new word is loaded, and the
  // request rises again before the copy. The core copies at the second edge of
  // its synchronized request. With one late edge allowed at every pass, three
  // on the receiving side and two on the sending side, the configuration takes
  // at most 11 Tc + 8 Tr (482.72 ns) and the status at most 10 Tr + 8 Tc
  // (560.16 ns), counted from the change that just missed a load.
  function automatic void start(real period, real ring_period, int seed);
    config_bound_ns = 11.0 * period + 8.0 * ring_period;
    status_bound_ns = 10.0 * ring_period + 8.0 * period;
    state = 64'hA0761D6478BD642F ^ longint'(seed);
    repeat (8)
      void'(draw());
    $display("[%0t] crossing: late synchronizer edges at random, seed %0d, configuration within %0.2f ns, status within %0.2f ns",
             $realtime, seed, config_bound_ns, status_bound_ns);
  endfunction

  function automatic void summary();
    $display("[%0t] crossing: %0d late synchronizer edges, %0d torn captures, %0d configuration and %0d status words checked",
             $realtime, late_edges, torn_captures, config_words_checked, status_words_checked);
  endfunction

  function automatic void report(string message);
    rank_match_tb.fail({"crossing: ", message});
    $error("crossing: %s", message);
  endfunction

  // Word history
  function automatic void hold_word(ref held_t words [$], input logic [31:0] word, input real now);
    held_t entry;
    while (words.size() > 0 && words[0].stop < now - HISTORY_NS)
      void'(words.pop_front());
    if (words.size() > 0)
      words[words.size() - 1].stop = now;
    entry.word = word;
    entry.start = now;
    entry.stop = OPEN_NS;
    words.push_back(entry);
  endfunction

  function automatic bit held_since(ref held_t words [$], input logic [31:0] word, input real since);
    foreach (words[i])
      if (words[i].stop >= since && words[i].word === word)
        return 1'b1;
    return 1'b0;
  endfunction

  // Delay a synchronizer by one edge
  // When a first stage has just taken a change, put its old value back for one
  // more edge, as a flop that resolves late would. The choice is random and
  // never made twice running, so the output follows after two or three edges.
`define LATE_EDGE(stage_cell, clock, late) \
  always @(posedge clock) begin \
    logic old_stage; \
    old_stage = `CROSSING.stage_cell.first_stage; \
    if (judge && `CROSSING.stage_cell.rst_n === 1'b1 && !$isunknown(old_stage) \
        && `CROSSING.stage_cell.d !== old_stage && !late && draw() % 2 == 1) begin \
      late = 1'b1; \
      #(SETTLE_NS); \
      force `CROSSING.stage_cell.first_stage = old_stage; \
      release `CROSSING.stage_cell.first_stage; \
      late_edges++; \
    end else begin \
      late = 1'b0; \
    end \
  end

  bit config_req_late = 1'b0;
  bit config_ack_late = 1'b0;
  bit status_req_late = 1'b0;
  bit status_ack_late = 1'b0;

  `LATE_EDGE(u_config_req_sync, clk, config_req_late)
  `LATE_EDGE(u_config_ack_sync, ring_clk, config_ack_late)
  `LATE_EDGE(u_status_req_sync, ring_clk, status_req_late)
  `LATE_EDGE(u_status_ack_sync, clk, status_ack_late)

  // Tear a capture of a changing word
  // A capture at the end of the receiving cycle in which the held word changed,
  // or one that the change follows within the aperture, takes each changed bit
  // old or new at random. The copy is deposited over the capture register.
`define TEAR(width, hold, copy, copying, reset_n, clock, before) \
  always @(posedge clock) begin \
    logic [width-1:0] held; \
    logic [width-1:0] copied; \
    logic [width-1:0] torn; \
    bit captured; \
    held = `CROSSING.hold; \
    copied = `CROSSING.copy; \
    captured = `CROSSING.copying === 1'b1; \
    #(SETTLE_NS); \
    captured = captured || `CROSSING.copy !== copied; \
    if (judge && `CROSSING.reset_n === 1'b1 && !$isunknown({held, before}) && held !== before \
        && `CROSSING.copy === held && copied !== held) begin \
      torn = held ^ (draw() & (held ^ before)); \
      if (torn !== held) begin \
        force `CROSSING.copy = torn; \
        release `CROSSING.copy; \
        torn_captures++; \
      end \
    end \
    before = held; \
    #(APERTURE_NS - SETTLE_NS); \
    if (judge && captured && `CROSSING.reset_n === 1'b1 && `CROSSING.copy === held \
        && !$isunknown(`CROSSING.hold) && `CROSSING.hold !== held) begin \
      torn = held ^ (draw() & (held ^ `CROSSING.hold)); \
      if (torn !== held) begin \
        force `CROSSING.copy = torn; \
        release `CROSSING.copy; \
        torn_captures++; \
      end \
    end \
  end

  logic [18:0] config_before;
  logic [31:0] status_before;

  `TEAR(19, config_hold, core_config, config_req_sync, rst_n, clk, config_before)
  `TEAR(32, status_hold, ring_status, status_req_sync, ring_rst_n, ring_clk, status_before)

  // Check the handshake
  // A sender loads its holding register only while its request and its
  // synchronized acknowledge are low, and lowers the request only once the
  // acknowledge is high. A receiver copies only while its synchronized request
  // is high.
`define SENDER(width, request, acknowledge, hold, reset_n, clock, name) \
  always @(posedge clock) begin \
    logic raised; \
    logic answered; \
    logic [width-1:0] held; \
    raised = `CROSSING.request; \
    answered = `CROSSING.acknowledge; \
    held = `CROSSING.hold; \
    #(SETTLE_NS); \
    if (judge && `CROSSING.reset_n === 1'b1) begin \
      if (raised === 1'b1 && `CROSSING.request === 1'b0 && answered !== 1'b1) \
        report({"the ", name, " request fell before its acknowledge rose"}); \
      if ((raised !== 1'b0 || answered !== 1'b0) && !$isunknown(held) && `CROSSING.hold !== held) \
        report({"the ", name, " holding register changed during a transfer"}); \
    end \
  end

`define RECEIVER(width, request, copy, reset_n, clock, name) \
  always @(posedge clock) begin \
    logic raised; \
    logic [width-1:0] copied; \
    raised = `CROSSING.request; \
    copied = `CROSSING.copy; \
    #(SETTLE_NS); \
    if (judge && `CROSSING.reset_n === 1'b1 && raised !== 1'b1 && `CROSSING.copy !== copied) \
      report({"the ", name, " copy changed with its synchronized request low"}); \
  end

  `SENDER(19, config_req, config_ack_sync, config_hold, ring_rst_n, ring_clk, "configuration")
  `SENDER(32, status_req, status_ack_sync, status_hold, rst_n, clk, "status")
  `RECEIVER(19, config_req_sync, core_config, rst_n, clk, "configuration")
  `RECEIVER(32, status_req_sync, ring_status, ring_rst_n, ring_clk, "status")

  // Record the words held whole
  held_t config_words [$];
  held_t status_words [$];
  held_t source_words [$];

  // Wait on each change in a loop, because a plain always block on these
  // signals is taken as combinational logic and misses the time of the change.
  initial forever begin
    @(`CROSSING.config_hold);
    hold_word(config_words, 32'(`CROSSING.config_hold), $realtime);
  end

  initial forever begin
    @(`CROSSING.status_hold);
    hold_word(status_words, `CROSSING.status_hold, $realtime);
  end

  initial forever begin
    @(`CROSSING.core_status or `CROSSING.core_config);
    hold_word(source_words, {`CROSSING.core_status, `CROSSING.core_config[17:0]}, $realtime);
  end

  // Check every configuration the core applies
  initial forever begin
    @(`CROSSING.core_config);
    if (judge && `CROSSING.rst_n === 1'b1 && !$isunknown(`CROSSING.core_config)) begin
      config_words_checked++;
      if (!held_since(config_words, 32'(`CROSSING.core_config), $realtime - config_bound_ns))
        report($sformatf("the core applies configuration %05h, which the ring side never held whole",
                         `CROSSING.core_config));
    end
  end

  // Check every status copy the ring can capture
  initial forever begin
    @(`CROSSING.ring_status);
    if (judge && `CROSSING.ring_rst_n === 1'b1 && !$isunknown(`CROSSING.ring_status)) begin
      status_words_checked++;
      if (!held_since(status_words, `CROSSING.ring_status, $realtime - status_bound_ns))
        report($sformatf("the ring copies status %08h, which the core never held whole", `CROSSING.ring_status));
    end
  end

  // Track the start of each bound
  // After a reset the bound counts from the release of its synchronizer, where
  // the handshake stands in one of its phases again.
  real config_since = 0.0;
  real status_since = 0.0;

  initial forever begin
    @(`CROSSING.ring_config);
    config_since = $realtime;
  end

  always @(posedge `CROSSING.rst_n) begin
    config_since = $realtime;
    status_since = $realtime;
  end

  always @(posedge `CROSSING.ring_rst_n) begin
    config_since = $realtime;
    status_since = $realtime;
  end

  // Check progress of the configuration
  always @(posedge clk)
    if (judge && `CROSSING.rst_n === 1'b1 && `CROSSING.ring_rst_n === 1'b1
        && $realtime - config_since > config_bound_ns && `CROSSING.core_config !== `CROSSING.ring_config) begin
      report($sformatf("configuration %05h, held by the ring since %0.1f ns, not applied by the core within %0.2f ns",
                       `CROSSING.ring_config, config_since, config_bound_ns));
      config_since = $realtime;
    end

  // Check progress of the status
  always @(posedge ring_clk)
    if (judge && `CROSSING.rst_n === 1'b1 && `CROSSING.ring_rst_n === 1'b1
        && $realtime - status_since > status_bound_ns
        && !held_since(source_words, `CROSSING.ring_status, $realtime - status_bound_ns)) begin
      report($sformatf("status copy %08h is older than %0.2f ns", `CROSSING.ring_status, status_bound_ns));
      status_since = $realtime;
    end

endmodule

`undef RECEIVER
`undef SENDER
`undef TEAR
`undef LATE_EDGE
`undef CROSSING
`endif
