// Control crossings under skewed reset clears

`timescale 1ns/1ps

module crossing_reset_tb;

  // Specified words: the reset configuration (row length 1024, enable 1, clear
  // 0, round_up 0) and the ring's status copy after a ring reset, the reset
  // configuration in bits 17:0 and 0 in bits 31:18 (doc/interface.rst)
  localparam logic [18:0] CONFIG_RESET = 19'h10400;
  localparam logic [31:0] STATUS_RESET = {14'd0, CONFIG_RESET[17:0]};

  localparam longint RING_PERIOD_PS = 50000;
  localparam longint MIN_RESET_PS = 200000;
  localparam longint CONFIG_BOUND_PS = 500000;
  localparam longint STATUS_BOUND_PS = 600000;
  localparam longint SETTLE_PS = 700000;
  localparam int SKEW_PS = 400;
  localparam int INIT_EDGES = 260;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int REPORT_LIMIT = 10;
  localparam int PRINT_LIMIT = 20;
  localparam int SEARCH_EDGES = 400;
  localparam real STALL_NS = 100000.0;

  // Kinds of reset, phases of the transfer, anchors of the assertion, orders of the clears
  localparam int RING = 0;
  localparam int CORE = 1;
  localparam int BOTH = 2;
  localparam int REQ_RISE = 0;
  localparam int REQ_HIGH_ACK_LOW = 1;
  localparam int REQ_HIGH_ACK_HIGH = 2;
  localparam int REQ_LOW_ACK_HIGH = 3;
  localparam int IDLE = 4;
  localparam int AT_SENDER = 0;
  localparam int AT_RECEIVER = 1;
  localparam int CLOSE = 2;
  localparam int FIXED = 3;
  localparam int SENDER_FIRST = 0;
  localparam int ARMED_FIRST = 1;
  localparam int SHUFFLED = 2;
  localparam int WORDS_FIRST = 3;
  localparam int TOGETHER = 4;
  localparam int ORDERS = 4;
  localparam int RANDOM_CASE = 0;
  localparam int KNOWN = 1;
  localparam int RUNT = 2;

  // Flops of one domain, in the order of the offset arrays
  // armed stages, request, acknowledge synchronizer's two stages, the copy
  // that the domain receives, and the word that its own node drives in
  localparam int F_ARMED = 0;
  localparam int F_REQ = 1;
  localparam int F_ACK_FIRST = 2;
  localparam int F_ACK_Q = 3;
  localparam int F_COPY = 4;
  localparam int F_WORD = 5;
  localparam int F_ASSERT = 6;
  localparam int F_RELEASE_FORCES = 7;

  typedef int offsets_t [6];

  typedef struct {
    longint t;
    int domain;
    int flop;
  } clear_t;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [18:0] ring_config = CONFIG_RESET;
  logic [13:0] core_status = '0;
  wire [18:0] core_config;
  wire [31:0] ring_status;

  control_crossing dut (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_config(ring_config),
    .core_config(core_config),
    .core_status(core_status),
    .ring_status(ring_status)
  );

  // Settings
  int seed = 1;
  real period_ns = 7.52;
  int cases_per = 48;
  bit verbose = 1'b0;
  longint clk_period_ps;

  // Random streams: 0 for the cases, 1 for the ring node, 2 for the core
  longint unsigned rng_state [3];

  function automatic longint unsigned next_rand(int stream);
    longint unsigned x;
    x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int rand_range(int lo, int hi);
    return lo + int'(next_rand(0) % longint'(hi - lo + 1));
  endfunction

  // Time in picoseconds
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until(longint t);
    if (t > now_ps())
      #((t - now_ps()) / 1000.0);
  endtask

  function automatic string ps_text(longint value);
    if (value >= 0)
      return $sformatf("+%0d", value);
    return $sformatf("%0d", value);
  endfunction

  function automatic string ns_text(longint value);
    return $sformatf("%0.3f", value / 1000.0);
  endfunction

  // Clocks
  // Both run free from a seeded phase. A pending slip lengthens one low phase
  // of clk, which sets the phase of the two clocks for a case; no period is
  // ever shortened.
  bit clocks_on = 1'b0;
  longint clk_next_ps = 0;
  longint clk_last_ps = -1;
  longint clk_slip_ps = 0;
  longint ring_next_ps = 0;
  longint ring_last_ps = -1;

  initial begin
    wait (clocks_on);
    forever begin
      wait_until(clk_next_ps);
      clk = 1'b1;
      clk_last_ps = clk_next_ps;
      clk_next_ps = clk_next_ps + clk_period_ps + clk_slip_ps;
      clk_slip_ps = 0;
      wait_until(clk_last_ps + clk_period_ps / 2);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      wait_until(ring_next_ps);
      ring_clk = 1'b1;
      ring_last_ps = ring_next_ps;
      ring_next_ps = ring_next_ps + RING_PERIOD_PS;
      wait_until(ring_last_ps + RING_PERIOD_PS / 2);
      ring_clk = 1'b0;
    end
  end

  // Rising edges still to come
  function automatic longint clk_rise_at_or_after(longint t);
    longint base;
    if (t <= clk_next_ps)
      return clk_next_ps;
    base = clk_next_ps + clk_period_ps + clk_slip_ps;
    if (t <= base)
      return base;
    return base + ((t - base + clk_period_ps - 1) / clk_period_ps) * clk_period_ps;
  endfunction

  function automatic longint clk_rise_before(longint t);
    longint rise;
    rise = clk_rise_at_or_after(t);
    if (rise == clk_next_ps)
      return clk_last_ps;
    if (rise == clk_next_ps + clk_period_ps + clk_slip_ps)
      return clk_next_ps;
    return rise - clk_period_ps;
  endfunction

  function automatic longint clk_rise_nearest(longint t);
    longint later;
    longint earlier;
    later = clk_rise_at_or_after(t);
    earlier = clk_rise_before(t);
    return (later - t <= t - earlier) ? later : earlier;
  endfunction

  function automatic longint ring_rise_at_or_after(longint t);
    if (t <= ring_next_ps)
      return ring_next_ps;
    return ring_next_ps + ((t - ring_next_ps + RING_PERIOD_PS - 1) / RING_PERIOD_PS) * RING_PERIOD_PS;
  endfunction

  function automatic longint ring_rise_nearest(longint t);
    longint later;
    later = ring_rise_at_or_after(t);
    return (later - t <= RING_PERIOD_PS / 2) ? later : later - RING_PERIOD_PS;
  endfunction

  // Keep every scheduled event off the rising edges, so that no clear meets an
  // edge in the same instant
  function automatic longint nudge(longint t);
    while (t == clk_rise_at_or_after(t) || t == ring_rise_at_or_after(t))
      t++;
    return t;
  endfunction

  // Ring node: the configuration register, updated at ring_clk edges
  bit ring_node_cleared = 1'b1;
  bit ring_traffic = 1'b0;
  int ring_updates = 0;

  function automatic logic [18:0] ring_word();
    logic [18:0] word;
    word = next_rand(1) >> 20;
    if (word == CONFIG_RESET)
      word ^= 19'h00001;
    return word;
  endfunction

  always @(posedge ring_clk)
    if (ring_traffic && !ring_node_cleared && next_rand(1) % 3 == 0) begin
      ring_config <= ring_word();
      ring_updates++;
    end

  // Core: pixel count, framing flag and init_done, updated at clk edges
  // After a core reset the three are 0 until the init sequence ends, 260 clk
  // edges after the release.
  bit core_node_cleared = 1'b1;
  bit core_traffic = 1'b0;
  bit core_inited = 1'b0;
  int status_changes = 0;

  always @(posedge clk)
    if (core_traffic && core_inited && !core_node_cleared && next_rand(2) % 8 == 0) begin
      core_status <= {13'(next_rand(2) >> 30), 1'b1};
      status_changes++;
    end

  // Reset values of the crossing's flops, read while the real resets hold
  logic [1:0] rv_config_armed;
  logic rv_config_req;
  logic rv_config_ack_first;
  logic rv_config_ack_q;
  logic [31:0] rv_ring_status;
  logic [1:0] rv_status_armed;
  logic rv_status_req;
  logic rv_status_ack_first;
  logic rv_status_ack_q;
  logic [18:0] rv_core_config;
  bit rv_config_ack_cleared = 1'b1;
  bit rv_status_ack_cleared = 1'b1;

  // Words that each side presents to its holding register while it is out of reset
  // A transfer loaded before an assertion may still complete after it, so a
  // copy may take any word that its sender presented from the settled stretch
  // or from its last release up to its assertion. In a settled case that is
  // only the word that the copy already holds.
  bit ring_words [logic [18:0]];
  bit ring_recording = 1'b0;
  bit core_words [logic [31:0]];
  bit core_recording = 1'b0;

  always @(posedge ring_clk)
    if (ring_recording)
      ring_words[ring_config] = 1'b1;

  always @(posedge clk)
    if (core_recording)
      core_words[{core_status, core_config[17:0]}] = 1'b1;

  // Episode: one reset of one or both sides, from its first clear to its last deadline
  bit ep_on = 1'b0;
  bit ep_ring = 1'b0;
  bit ep_core = 1'b0;
  bit ep_config_new = 1'b0;
  longint ep_ring_t0 = NEVER;
  longint ep_core_t0 = NEVER;
  longint ep_copy_cleared_config = NEVER;
  longint ep_copy_cleared_status = NEVER;
  longint ep_ring_release = NEVER;
  longint ep_core_release = NEVER;
  logic [18:0] ep_w0;
  logic [18:0] ep_held;
  logic [18:0] ep_ring_word;
  logic [31:0] ep_s0;

  // Case bookkeeping
  string case_desc = "";
  bit case_failed = 1'b0;
  bit case_settled = 1'b0;
  int case_number = 0;
  int count_cases [3][5];
  int count_failing [3][5];
  int count_fallback [3][5];
  int directed_cases = 0;
  int directed_failing = 0;
  int violations = 0;
  int printed = 0;
  string failures [$];
  bit bench_error = 1'b0;

  function automatic string kind_name(int kind);
    case (kind)
      RING: return "ring";
      CORE: return "core";
      default: return "both";
    endcase
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      REQ_RISE: return "request rising";
      REQ_HIGH_ACK_LOW: return "request high, acknowledge low";
      REQ_HIGH_ACK_HIGH: return "request high, acknowledge high";
      REQ_LOW_ACK_HIGH: return "request low, acknowledge high";
      default: return "idle";
    endcase
  endfunction

  function automatic string anchor_name(int anchor);
    case (anchor)
      AT_SENDER: return "sender edge";
      AT_RECEIVER: return "receiver edge";
      CLOSE: return "sender edge with a receiver edge within 400 ps";
      default: return "directed";
    endcase
  endfunction

  function automatic string order_name(int order);
    case (order)
      SENDER_FIRST: return "request and acknowledge before armed";
      ARMED_FIRST: return "armed before request and acknowledge";
      SHUFFLED: return "random";
      WORDS_FIRST: return "request, acknowledge, copy and word before armed";
      TOGETHER: return "all at once";
      default: return "directed";
    endcase
  endfunction

  function automatic void case_fail(string message);
    violations++;
    if (case_failed)
      return;
    case_failed = 1'b1;
    if (failures.size() < REPORT_LIMIT)
      failures.push_back({case_desc, ": ", message});
    if (printed < PRINT_LIMIT) begin
      printed++;
      $display("[%0.3f ns] crossing_reset: case %0d FAIL: %s", $realtime, case_number, message);
    end
  endfunction

  // Configuration copy rules
  function automatic bit ring_presented(logic [18:0] word);
    return !$isunknown(word) && ring_words.exists(word);
  endfunction

  function automatic bit core_presented(logic [31:0] word);
    return !$isunknown(word) && core_words.exists(word);
  endfunction

  function automatic void check_config(string when);
    longint t;
    logic [18:0] seen;
    if (!ep_on)
      return;
    t = now_ps();
    seen = core_config;
    if (ep_core && t >= ep_copy_cleared_config && t < ep_core_release) begin
      if (seen !== CONFIG_RESET)
        case_fail($sformatf("core_config %s in the core reset expected %05h (its reset value), seen %05h at %0.3f ns",
                            when, CONFIG_RESET, seen, $realtime));
    end else if (ep_core && t >= ep_core_release) begin
      if (seen !== CONFIG_RESET && seen !== ep_ring_word)
        case_fail($sformatf("core_config %s after the core release expected %05h or the ring's %05h, seen %05h at %0.3f ns",
                            when, CONFIG_RESET, ep_ring_word, seen, $realtime));
    end else if (ep_ring && t >= ep_ring_release) begin
      if (seen === CONFIG_RESET)
        ep_config_new = 1'b1;
      else if (seen !== ep_held || ep_config_new)
        case_fail($sformatf("core_config %s after the ring release expected %05h (held) or %05h (reset), seen %05h at %0.3f ns",
                            when, ep_held, CONFIG_RESET, seen, $realtime));
    end else if (seen !== ep_w0 && !ring_presented(seen)) begin
      case_fail($sformatf("core_config %s during the %s reset expected %05h (held at the assertion)%s, seen %05h at %0.3f ns",
                          when, ep_ring ? "ring" : "core", ep_w0,
                          ring_words.num() > 1 || !ring_presented(ep_w0) ? " or a word loaded before it" : "", seen,
                          $realtime));
    end
  endfunction

  // Status copy rules
  function automatic void check_status(string when);
    longint t;
    logic [31:0] seen;
    if (!ep_on)
      return;
    t = now_ps();
    seen = ring_status;
    if (ep_ring && t >= ep_copy_cleared_status && t < ep_ring_release) begin
      if (seen !== STATUS_RESET)
        case_fail($sformatf("ring_status %s in the ring reset expected %08h (its reset value), seen %08h at %0.3f ns",
                            when, STATUS_RESET, seen, $realtime));
    end else if (ep_ring && t >= ep_ring_release) begin
      if (seen !== STATUS_RESET && !core_presented(seen))
        case_fail($sformatf("ring_status %s after the ring release expected %08h or a word the live core presented, seen %08h at %0.3f ns",
                            when, STATUS_RESET, seen, $realtime));
    end else if (seen !== ep_s0 && !core_presented(seen)) begin
      case_fail($sformatf("ring_status %s %s expected %08h (the last word before the reset)%s, seen %08h at %0.3f ns",
                          when, t < ep_core_release ? (ep_ring ? "at the ring reset's assertion" : "during the core reset")
                                                    : "after the core release", ep_s0,
                          t >= ep_core_release ? " or a word the reset core presented"
                          : core_words.num() > 1 || !core_presented(ep_s0) ? " or a word loaded before the assertion" : "",
                          seen, $realtime));
    end
  endfunction

  always @(core_config)
    check_config("changed");

  always @(ring_status)
    check_status("changed");

  // Deadlines after the releases
  function automatic void check_config_deadline(longint release_time);
    logic [18:0] want;
    want = ep_ring ? CONFIG_RESET : ep_ring_word;
    if (core_config !== want)
      case_fail($sformatf("core_config 0.5 us after the release at %s ns expected %05h, seen %05h",
                          ns_text(release_time), want, core_config));
  endfunction

  function automatic void check_status_deadline(longint release_time);
    if (!core_presented(ring_status) || (ep_core && ring_status[31:18] !== 14'd0))
      case_fail($sformatf("ring_status 0.6 us after the release at %s ns expected a word the %s core presented since, seen %08h",
                          ns_text(release_time), ep_core ? "reset" : "live", ring_status));
  endfunction

  // Force one flop to its reset value, or clear the node's own word
  task automatic apply_clear(int domain, int flop);
    if (domain == RING) begin
      case (flop)
        F_ARMED: force dut.config_armed = rv_config_armed;
        F_REQ: force dut.config_req = rv_config_req;
        F_ACK_FIRST: if (rv_config_ack_cleared) force dut.u_config_ack_sync.first_stage = rv_config_ack_first;
        F_ACK_Q: if (rv_config_ack_cleared) force dut.u_config_ack_sync.q = rv_config_ack_q;
        F_COPY: begin
          ep_copy_cleared_status = now_ps();
          force dut.ring_status = rv_ring_status;
        end
        F_WORD: begin
          ring_node_cleared = 1'b1;
          ring_config = CONFIG_RESET;
        end
        F_ASSERT: ring_rst_n = 1'b0;
        default: begin
          release dut.config_armed;
          release dut.config_req;
          release dut.u_config_ack_sync.first_stage;
          release dut.u_config_ack_sync.q;
          release dut.ring_status;
        end
      endcase
    end else begin
      case (flop)
        F_ARMED: force dut.status_armed = rv_status_armed;
        F_REQ: force dut.status_req = rv_status_req;
        F_ACK_FIRST: if (rv_status_ack_cleared) force dut.u_status_ack_sync.first_stage = rv_status_ack_first;
        F_ACK_Q: if (rv_status_ack_cleared) force dut.u_status_ack_sync.q = rv_status_ack_q;
        F_COPY: begin
          ep_copy_cleared_config = now_ps();
          force dut.core_config = rv_core_config;
        end
        F_WORD: begin
          core_node_cleared = 1'b1;
          core_inited = 1'b0;
          core_status = '0;
        end
        F_ASSERT: rst_n = 1'b0;
        default: begin
          release dut.status_armed;
          release dut.status_req;
          release dut.u_status_ack_sync.first_stage;
          release dut.u_status_ack_sync.q;
          release dut.core_config;
        end
      endcase
    end
  endtask

  // Start an episode at its first clear
  function automatic void episode_start(bit ring_reset, bit core_reset);
    ep_on = 1'b1;
    ep_ring = ring_reset;
    ep_core = core_reset;
    ep_config_new = 1'b0;
    ep_ring_t0 = NEVER;
    ep_core_t0 = NEVER;
    ep_copy_cleared_config = NEVER;
    ep_copy_cleared_status = NEVER;
    ep_ring_release = NEVER;
    ep_core_release = NEVER;
    ep_w0 = core_config;
    ep_s0 = ring_status;
    ep_ring_word = ring_reset ? CONFIG_RESET : ring_config;
    if (case_settled) begin
      if (core_config !== ring_config)
        case_fail($sformatf("before the reset the core's copy %05h differs from the ring's configuration %05h, held for %0.1f ns",
                            core_config, ring_config, SETTLE_PS / 1000.0));
      if (ring_status !== {core_status, core_config[17:0]})
        case_fail($sformatf("before the reset the ring's status copy %08h differs from the core's word %08h, held for %0.1f ns",
                            ring_status, {core_status, core_config[17:0]}, SETTLE_PS / 1000.0));
    end
  endfunction

  // Apply the clears of one reset, or of two, then the real resets, then release the forces
  task automatic run_clears(bit do_ring, longint ring_t0, offsets_t ring_off, bit do_core, longint core_t0,
                            offsets_t core_off);
    clear_t events [$];
    clear_t entry;
    longint last;
    int position;
    for (int domain = RING; domain <= CORE; domain++) begin
      if ((domain == RING && !do_ring) || (domain == CORE && !do_core))
        continue;
      last = 0;
      for (int flop = F_ARMED; flop <= F_WORD; flop++) begin
        entry.t = nudge((domain == RING ? ring_t0 : core_t0) + (domain == RING ? ring_off[flop] : core_off[flop]));
        entry.domain = domain;
        entry.flop = flop;
        if (entry.t > last)
          last = entry.t;
        events.push_back(entry);
      end
      entry.t = nudge(last + 1);
      entry.flop = F_ASSERT;
      events.push_back(entry);
      entry.t = nudge(entry.t + 1);
      entry.flop = F_RELEASE_FORCES;
      events.push_back(entry);
    end
    // Sort by time, keeping the listed order within an instant
    for (int i = 1; i < events.size(); i++) begin
      entry = events[i];
      position = i;
      while (position > 0 && events[position - 1].t > entry.t) begin
        events[position] = events[position - 1];
        position--;
      end
      events[position] = entry;
    end
    if (events[0].t <= now_ps()) begin
      bench_error = 1'b1;
      $display("CROSSING RESET ERROR: case %0d scheduled a clear in the past", case_number);
    end
    foreach (events[i]) begin
      wait_until(events[i].t);
      if (i == 0)
        episode_start(do_ring, do_core);
      if (events[i].domain == RING && ep_ring_t0 == NEVER) begin
        ep_ring_t0 = now_ps();
        ring_recording = 1'b0;
      end
      if (events[i].domain == CORE && ep_core_t0 == NEVER) begin
        ep_core_t0 = now_ps();
        core_recording = 1'b0;
      end
      apply_clear(events[i].domain, events[i].flop);
    end
  endtask

  // Release the real resets at their times
  task automatic release_ring(longint at);
    wait_until(at);
    ep_ring_release = now_ps();
    ep_held = core_config;
    ring_node_cleared = 1'b0;
    ring_words.delete();
    ring_recording = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic release_core(longint at);
    wait_until(at);
    ep_core_release = now_ps();
    core_node_cleared = 1'b0;
    core_words.delete();
    core_recording = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic run_releases(bit do_ring, longint ring_release, bit do_core, longint core_release);
    if (do_ring && do_core && core_release < ring_release) begin
      release_core(core_release);
      release_ring(ring_release);
    end else begin
      if (do_ring)
        release_ring(ring_release);
      if (do_core)
        release_core(core_release);
    end
  endtask

  // Draw the clear offsets of one domain
  function automatic offsets_t draw_offsets(int order);
    offsets_t offsets;
    int split;
    split = rand_range(1, SKEW_PS);
    for (int flop = F_ARMED; flop <= F_WORD; flop++)
      offsets[flop] = rand_range(0, SKEW_PS);
    case (order)
      SENDER_FIRST: begin
        offsets[F_ARMED] = rand_range(split, SKEW_PS);
        offsets[F_REQ] = rand_range(0, split - 1);
        offsets[F_ACK_FIRST] = rand_range(0, split - 1);
        offsets[F_ACK_Q] = rand_range(0, split - 1);
      end
      WORDS_FIRST: begin
        offsets[F_ARMED] = rand_range(split, SKEW_PS);
        offsets[F_REQ] = rand_range(0, split - 1);
        offsets[F_ACK_FIRST] = rand_range(0, split - 1);
        offsets[F_ACK_Q] = rand_range(0, split - 1);
        offsets[F_COPY] = rand_range(0, split - 1);
        offsets[F_WORD] = rand_range(0, split - 1);
      end
      ARMED_FIRST: begin
        offsets[F_ARMED] = rand_range(0, split - 1);
        offsets[F_REQ] = rand_range(split, SKEW_PS);
        offsets[F_ACK_FIRST] = rand_range(split, SKEW_PS);
        offsets[F_ACK_Q] = rand_range(split, SKEW_PS);
      end
      TOGETHER: begin
        for (int flop = F_ARMED; flop <= F_WORD; flop++)
          offsets[flop] = 0;
      end
      default: ;
    endcase
    return offsets;
  endfunction

  function automatic string offsets_text(int domain, offsets_t offsets);
    return $sformatf("armed +%0d, req +%0d, ack first_stage +%0d, ack q +%0d, %s +%0d, %s +%0d", offsets[F_ARMED],
                     offsets[F_REQ], offsets[F_ACK_FIRST], offsets[F_ACK_Q],
                     domain == RING ? "ring_status" : "core_config", offsets[F_COPY],
                     domain == RING ? "ring_config" : "core_status", offsets[F_WORD]);
  endfunction

  // Traffic, then a settled stretch so that each copy holds its sender's word
  task automatic traffic_and_settle();
    ring_traffic = 1'b1;
    core_traffic = 1'b1;
    wait_until(now_ps() + 1000 * rand_range(100, 400));
    ring_traffic = 1'b0;
    core_traffic = 1'b0;
    ring_words.delete();
    core_words.delete();
    wait_until(now_ps() + SETTLE_PS);
  endtask

  // Sender's state before its next edge
  function automatic logic [1:0] sender_state(int kind);
    if (kind == CORE)
      return {dut.status_req, dut.status_ack_sync};
    return {dut.config_req, dut.config_ack_sync};
  endfunction

  function automatic logic [1:0] phase_state(int phase);
    case (phase)
      REQ_HIGH_ACK_LOW: return 2'b10;
      REQ_HIGH_ACK_HIGH: return 2'b11;
      REQ_LOW_ACK_HIGH: return 2'b01;
      default: return 2'b00;
    endcase
  endfunction

  // Slip clk so that one of its rising edges lands at the given time
  function automatic void slip_clk_to(longint target);
    longint base;
    base = clk_next_ps + clk_period_ps;
    clk_slip_ps = (target - base) % clk_period_ps;
    if (clk_slip_ps < 0)
      clk_slip_ps += clk_period_ps;
  endfunction

  // Wait for the core's init sequence after a core release
  task automatic core_init(longint core_release);
    wait_until(core_release + INIT_EDGES * clk_period_ps);
    @(posedge clk);
    core_status <= 14'h0001;
    core_inited = 1'b1;
  endtask

  // One case
  // The reset (or both) is asserted near the sender's edge E that the phase
  // names: for a ring or both reset the configuration crossing's ring edge, for
  // a core reset the status crossing's clk edge. The idle phase is reached from
  // a first reset, E being the first or second sender edge after its release,
  // at which the sender may not load yet. In steady traffic the status
  // crossing's load edge and the edge at which its request falls come 2 to 3
  // clk periods after a ring edge, so no ring edge is near them and a core
  // reset in those phases is placed at the clk edge alone.
  task automatic run_case(int kind, int phase, int anchor, int order, bit long_reset, int directed);
    int k;
    int d;
    int g;
    int delta;
    bit prep;
    bit sender_ring;
    longint sender_edge;
    longint receiver_edge;
    longint t0;
    longint ring_t0;
    longint core_t0;
    longint ring_release;
    longint core_release;
    longint ring_length;
    longint core_length;
    longint last_release;
    longint t0_prep;
    longint candidate;
    offsets_t ring_off;
    offsets_t core_off;
    offsets_t zero_off;
    logic [1:0] state;
    logic [1:0] status_state;
    logic [1:0] want;
    logic receiver_sync;
    int tries;
    bit fallback;
    string place;

    case_number++;
    case_failed = 1'b0;
    case_desc = $sformatf("case %0d (%s reset, %s)", case_number, kind_name(kind), phase_name(phase));
    sender_ring = kind != CORE;
    want = phase_state(phase);
    fallback = 1'b0;
    zero_off = draw_offsets(TOGETHER);
    d = directed ? -100 : rand_range(-SKEW_PS, SKEW_PS);
    // The core reset of a both case comes within the skew of the ring's, or up
    // to 40 ns before or 100 ns after it, while the ring reset still holds
    delta = rand_range(0, 1) == 1 ? rand_range(-SKEW_PS, SKEW_PS) : 1000 * rand_range(-40, 100);

    // Directed case: the ring's configuration 0x10040 and the core's status 0x2abd
    if (directed) begin
      @(posedge ring_clk);
      ring_config <= 19'h10040;
      @(posedge clk);
      core_status <= 14'h2abd;
      ring_words.delete();
      core_words.delete();
      wait_until(now_ps() + SETTLE_PS);
    end else begin
      traffic_and_settle();
    end

    // Idle from a first reset of the same kind, or the phase in steady traffic
    prep = phase == IDLE;
    if (kind == CORE && (phase == REQ_HIGH_ACK_HIGH || phase == REQ_RISE))
      anchor = AT_SENDER;
    case_settled = !prep;
    if (prep) begin
      k = rand_range(1, 2);
      t0_prep = nudge(now_ps() + 1000 + rand_range(0, 49999));
      run_clears(kind != CORE, t0_prep, zero_off, kind != RING, t0_prep, zero_off);
      ring_release = NEVER;
      core_release = NEVER;
      if (sender_ring) begin
        ring_release = ring_rise_at_or_after(t0_prep + MIN_RESET_PS);
        sender_edge = ring_release + k * RING_PERIOD_PS;
        ring_release = nudge(ring_release + rand_range(50, SKEW_PS));
        if (anchor == CLOSE) begin
          g = rand_range(-SKEW_PS, SKEW_PS);
          slip_clk_to(sender_edge + g);
        end
        receiver_edge = clk_rise_nearest(sender_edge);
        if (kind == BOTH)
          core_release = nudge(clk_rise_at_or_after(t0_prep + MIN_RESET_PS + rand_range(0, 30000)) +
                               rand_range(50, SKEW_PS));
      end else begin
        candidate = clk_rise_at_or_after(t0_prep + MIN_RESET_PS);
        for (tries = 0; tries < 4000; tries++) begin
          sender_edge = candidate + k * clk_period_ps;
          receiver_edge = ring_rise_nearest(sender_edge);
          if (anchor == AT_SENDER || (anchor == AT_RECEIVER && 2 * (receiver_edge - sender_edge) <= clk_period_ps &&
                                      2 * (sender_edge - receiver_edge) <= clk_period_ps) ||
              (anchor == CLOSE && receiver_edge - sender_edge <= SKEW_PS && sender_edge - receiver_edge <= SKEW_PS))
            break;
          candidate += clk_period_ps;
        end
        if (tries == 4000) begin
          fallback = 1'b1;
          anchor = AT_SENDER;
          candidate = clk_rise_at_or_after(t0_prep + MIN_RESET_PS);
          sender_edge = candidate + k * clk_period_ps;
          receiver_edge = ring_rise_nearest(sender_edge);
        end
        core_release = nudge(candidate + rand_range(50, SKEW_PS));
      end
      run_releases(kind != CORE, ring_release, kind != RING, core_release);
    end else begin
      // Steady traffic: find the phase at the sender's next edge
      for (tries = 0; tries < SEARCH_EDGES; tries++) begin
        if (sender_ring) begin
          @(posedge ring_clk);
          #1;
          sender_edge = ring_next_ps;
          receiver_edge = clk_rise_nearest(sender_edge);
        end else begin
          @(posedge clk);
          #0.001;
          sender_edge = clk_next_ps;
          receiver_edge = ring_rise_nearest(sender_edge);
        end
        state = sender_state(kind);
        if (state !== want)
          continue;
        if (directed == KNOWN && (sender_ring ? dut.config_req_sync : dut.status_req_sync) !== 1'b1)
          continue;
        if (sender_ring || anchor != AT_RECEIVER && anchor != CLOSE)
          break;
        // A core reset near a ring edge: the edge must come after this instant
        if (receiver_edge + d <= now_ps() + 10)
          continue;
        if (anchor == AT_RECEIVER && 2 * (receiver_edge - sender_edge) <= clk_period_ps &&
            2 * (sender_edge - receiver_edge) <= clk_period_ps)
          break;
        if (anchor == CLOSE && receiver_edge - sender_edge <= SKEW_PS && sender_edge - receiver_edge <= SKEW_PS)
          break;
        if (tries >= SEARCH_EDGES / 2) begin
          fallback = 1'b1;
          anchor = AT_SENDER;
          break;
        end
      end
      if (tries == SEARCH_EDGES) begin
        bench_error = 1'b1;
        $display("CROSSING RESET ERROR: case %0d: the sender never stood in phase '%s' within %0d edges",
                 case_number, phase_name(phase), SEARCH_EDGES);
        return;
      end
      if (sender_ring && anchor == CLOSE) begin
        g = directed == RUNT ? 100 : rand_range(-SKEW_PS, SKEW_PS);
        slip_clk_to(sender_edge + g);
        receiver_edge = sender_edge + g;
      end
    end

    // The assertion
    t0 = ((anchor == AT_RECEIVER) ? receiver_edge : sender_edge) + d;
    if (kind == CORE) begin
      core_t0 = t0;
      ring_t0 = NEVER;
    end else begin
      ring_t0 = t0;
      core_t0 = kind == BOTH ? t0 + delta : NEVER;
      if (kind == BOTH && core_t0 < now_ps() + 1000)
        core_t0 = now_ps() + 1000;
    end
    if (directed == KNOWN) begin
      ring_off = zero_off;
      ring_off[F_ARMED] = 200;
      core_off = ring_off;
    end else if (directed == RUNT) begin
      ring_off = zero_off;
      ring_off[F_ARMED] = 300;
      ring_off[F_REQ] = 300;
      ring_off[F_ACK_FIRST] = 300;
      ring_off[F_ACK_Q] = 300;
      core_off = ring_off;
    end else begin
      ring_off = draw_offsets(order);
      core_off = draw_offsets(order);
    end
    ring_length = long_reset ? 1000 * rand_range(250, 1000) : MIN_RESET_PS;
    core_length = long_reset ? 1000 * rand_range(250, 1000) : MIN_RESET_PS;

    place = $sformatf("assertion %s ps from the %s edge at %s ns (nearest %s edge %s ps from it)", ps_text(t0 - sender_edge),
                      sender_ring ? "ring_clk" : "clk", ns_text(sender_edge), sender_ring ? "clk" : "ring_clk",
                      ps_text(receiver_edge - sender_edge));
    case_desc = $sformatf("case %0d: %s reset, phase %s%s, anchor %s%s, clears %s", case_number, kind_name(kind),
                          phase_name(phase), prep ? $sformatf(" (sender edge %0d after a first reset's release)", k) : "",
                          directed ? "directed" : anchor_name(anchor), fallback ? " (fallback)" : "",
                          directed ? "directed" : order_name(order));
    case_desc = {case_desc, "; ", place};

    // Releases at the first edge of the side's clock after the length, as its
    // synchronizer would; the clock schedule is fixed from here on
    ring_release = NEVER;
    core_release = NEVER;
    if (kind != CORE)
      ring_release = nudge(ring_rise_at_or_after(ring_t0 + ring_length) + rand_range(50, SKEW_PS));
    if (kind != RING)
      core_release = nudge(clk_rise_at_or_after(core_t0 + core_length) + rand_range(50, SKEW_PS));

    // Clears, after a look at the handshake just before the first
    wait_until((kind == BOTH && core_t0 < ring_t0 ? core_t0 : t0) - 1);
    state = sender_state(kind);
    status_state = sender_state(CORE);
    receiver_sync = sender_ring ? dut.config_req_sync : dut.status_req_sync;
    case_desc = {case_desc, $sformatf("; at the assertion the sender's req %b and synchronized ack %b, the receiver's synchronized request %b",
                                      state[1], state[0], receiver_sync)};
    if (kind == BOTH)
      case_desc = {case_desc, $sformatf("; the status crossing's req %b and ack %b", status_state[1], status_state[0])};
    if (kind != CORE)
      case_desc = {case_desc, $sformatf("; ring side: clears (ps after %s ns) %s, length %s ns", ns_text(ring_t0),
                                        offsets_text(RING, ring_off), ns_text(ring_release - ring_t0))};
    if (kind != RING)
      case_desc = {case_desc, $sformatf("; core side: clears (ps after %s ns) %s, length %s ns", ns_text(core_t0),
                                        offsets_text(CORE, core_off), ns_text(core_release - core_t0))};
    run_clears(kind != CORE, ring_t0, ring_off, kind != RING, core_t0, core_off);
    run_releases(kind != CORE, ring_release, kind != RING, core_release);

    // Deadlines
    last_release = ring_release;
    if (kind != RING && (kind == CORE || core_release > ring_release))
      last_release = core_release;
    wait_until(last_release + CONFIG_BOUND_PS);
    check_config("");
    check_config_deadline(last_release);
    wait_until(last_release + STATUS_BOUND_PS);
    check_status("");
    check_status_deadline(last_release);
    ep_on = 1'b0;

    if (verbose)
      $display("[%0.3f ns] crossing_reset: %s: %s", $realtime, case_failed ? "FAIL" : "pass", case_desc);
    if (directed) begin
      directed_cases++;
      if (case_failed)
        directed_failing++;
      $display("[%0.3f ns] crossing_reset: directed %s reset case, %s: %s", $realtime, kind_name(kind), phase_name(phase),
               case_failed ? "FAIL" : (kind == CORE ? $sformatf("ring_status held %08h through the core reset", ep_s0)
                                       : $sformatf("core_config held %05h through the ring reset, then %05h", ep_w0,
                                                   CONFIG_RESET)));
    end else begin
      count_cases[kind][phase]++;
      if (case_failed)
        count_failing[kind][phase]++;
      if (fallback)
        count_fallback[kind][phase]++;
    end
    if (kind != RING)
      core_init(core_release);
  endtask

  // Find out whether each reset clears its acknowledge synchronizer
  // With both resets held, the other side's synchronized request is forced to 1
  // for four ring periods. A synchronizer that the reset clears stays at 0, and
  // one without reset takes the 1 and gets no clear in the cases.
  task automatic probe_ack_resets();
    force dut.u_config_req_sync.q = 1'b1;
    force dut.u_status_req_sync.q = 1'b1;
    wait_until(now_ps() + 4 * RING_PERIOD_PS);
    rv_config_ack_cleared = dut.u_config_ack_sync.first_stage === 1'b0 && dut.u_config_ack_sync.q === 1'b0;
    rv_status_ack_cleared = dut.u_status_ack_sync.first_stage === 1'b0 && dut.u_status_ack_sync.q === 1'b0;
    release dut.u_config_req_sync.q;
    release dut.u_status_req_sync.q;
    wait_until(now_ps() + 4 * RING_PERIOD_PS);
    $display("[%0.3f ns] crossing_reset: the ring reset %s u_config_ack_sync, the core reset %s u_status_ack_sync",
             $realtime, rv_config_ack_cleared ? "clears" : "does not clear",
             rv_status_ack_cleared ? "clears" : "does not clear");
  endtask

  // Read the reset values of the crossing's flops with both real resets held
  task automatic read_reset_values();
    rv_config_armed = dut.config_armed;
    rv_config_req = dut.config_req;
    rv_config_ack_first = dut.u_config_ack_sync.first_stage;
    rv_config_ack_q = dut.u_config_ack_sync.q;
    rv_ring_status = dut.ring_status;
    rv_status_armed = dut.status_armed;
    rv_status_req = dut.status_req;
    rv_status_ack_first = dut.u_status_ack_sync.first_stage;
    rv_status_ack_q = dut.u_status_ack_sync.q;
    rv_core_config = dut.core_config;
    $display("[%0.3f ns] crossing_reset: reset values read in reset: config_armed %b, config_req %b, u_config_ack_sync %b%b, ring_status %08h; status_armed %b, status_req %b, u_status_ack_sync %b%b, core_config %05h",
             $realtime, rv_config_armed, rv_config_req, rv_config_ack_first, rv_config_ack_q, rv_ring_status,
             rv_status_armed, rv_status_req, rv_status_ack_first, rv_status_ack_q, rv_core_config);
    if ($isunknown({rv_config_armed, rv_config_req, rv_config_ack_first, rv_config_ack_q, rv_ring_status, rv_status_armed,
                    rv_status_req, rv_status_ack_first, rv_status_ack_q, rv_core_config})) begin
      bench_error = 1'b1;
      $display("CROSSING RESET ERROR: a flop of the crossing is unknown while its reset is held");
    end
    if (rv_core_config !== CONFIG_RESET) begin
      case_fail($sformatf("core_config resets to %05h, not the specified %05h", rv_core_config, CONFIG_RESET));
    end
    if (rv_ring_status !== STATUS_RESET) begin
      case_fail($sformatf("ring_status resets to %08h, not the specified %08h", rv_ring_status, STATUS_RESET));
    end
  endtask

  // Stall watch: every case starts within 100 us of the one before
  initial begin
    int seen;
    seen = -1;
    forever begin
      #(STALL_NS);
      if (case_number == seen) begin
        $display("CROSSING RESET ERROR: no case started in %0.0f ns after case %0d", STALL_NS, seen);
        $finish;
      end
      seen = case_number;
    end
  end

  // Main sequence
  initial begin
    int kind;
    int phase;
    int anchor;
    int order;
    int total_cases;
    int total_failing;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.52;
    if (!$value$plusargs("cases=%d", cases_per))
      cases_per = 48;
    verbose = $test$plusargs("verbose");
    clk_period_ps = longint'(period_ns * 1000.0);
    rng_state[0] = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    rng_state[1] = 64'hC2B2AE3D27D4EB4F ^ (longint'(seed) << 7);
    rng_state[2] = 64'h165667B19E3779F9 ^ (longint'(seed) << 17);
    for (int stream = 0; stream < 3; stream++)
      repeat (16) void'(next_rand(stream));
    if (clk_period_ps < 2000 || clk_period_ps > 40000) begin
      $display("CROSSING RESET ERROR: clk period %0.3f ns is outside the bench's range", period_ns);
      $finish;
    end
    clk_next_ps = 1000 + rand_range(0, int'(clk_period_ps) - 1);
    ring_next_ps = 1000 + rand_range(0, int'(RING_PERIOD_PS) - 1);
    $display("[%0.3f ns] crossing_reset: seed %0d, clk %0.3f ns, ring_clk %0.1f ns, %0d cases per reset and phase, clears 0 to %0d ps apart",
             $realtime, seed, period_ns, RING_PERIOD_PS / 1000.0, cases_per, SKEW_PS);
    case_desc = "reset values";
    case_number = 0;

    // Both resets from power-up, read the reset values, release
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    clocks_on = 1'b1;
    wait_until(MIN_RESET_PS + 10000);
    probe_ack_resets();
    read_reset_values();
    wait_until(nudge(ring_rise_at_or_after(now_ps()) + 100));
    ring_node_cleared = 1'b0;
    ring_recording = 1'b1;
    ring_rst_n = 1'b1;
    wait_until(nudge(clk_rise_at_or_after(now_ps()) + 100));
    core_node_cleared = 1'b0;
    core_recording = 1'b1;
    rst_n = 1'b1;
    core_init(now_ps());
    if (case_failed) begin
      directed_cases++;
      directed_failing++;
    end

    // The known failing cases of release 2.4's RTL
    run_case(RING, REQ_HIGH_ACK_LOW, FIXED, TOGETHER, 1'b0, KNOWN);
    run_case(CORE, REQ_HIGH_ACK_LOW, FIXED, TOGETHER, 1'b0, KNOWN);

    // A ring reset asserted 100 ps before the ring_clk edge at which the request
    // rises: the ring node's word is cleared at once and every flop of the load
    // term and the request 300 ps after the assertion, so the edge loads the
    // holding register and raises the request, which the clear then lowers
    // again. A clk edge comes 100 ps after the ring edge, inside that short
    // request.
    run_case(RING, REQ_RISE, CLOSE, TOGETHER, 1'b0, RUNT);

    // Every reset, phase, anchor and order
    for (kind = RING; kind <= BOTH && !bench_error; kind++) begin
      for (phase = REQ_RISE; phase <= IDLE && !bench_error; phase++) begin
        for (int index = 0; index < cases_per && !bench_error; index++) begin
          order = index % ORDERS;
          anchor = (index / ORDERS) % 3;
          run_case(kind, phase, anchor, order, (index / (3 * ORDERS)) % 2 == 1, RANDOM_CASE);
        end
        $display("[%0.3f ns] crossing_reset: %s reset, %s: %0d cases, %0d failing%s", $realtime, kind_name(kind),
                 phase_name(phase), count_cases[kind][phase], count_failing[kind][phase],
                 count_fallback[kind][phase] > 0 ? $sformatf(" (%0d at the sender edge for want of a receiver edge)",
                                                             count_fallback[kind][phase]) : "");
      end
    end
    if (bench_error) begin
      $display("CROSSING RESET ERROR: the bench stopped early");
      $finish;
    end

    // Summary
    total_cases = directed_cases;
    total_failing = directed_failing;
    for (kind = RING; kind <= BOTH; kind++)
      for (phase = REQ_RISE; phase <= IDLE; phase++) begin
        total_cases += count_cases[kind][phase];
        total_failing += count_failing[kind][phase];
      end
    $display("[%0.3f ns] crossing_reset: %0d cases (%0d directed), %0d failing, %0d violations; %0d ring updates, %0d status changes",
             $realtime, total_cases, directed_cases, total_failing, violations, ring_updates, status_changes);
    for (kind = RING; kind <= BOTH; kind++) begin
      string line;
      line = $sformatf("crossing_reset: %s reset failing cases by phase:", kind_name(kind));
      for (phase = REQ_RISE; phase <= IDLE; phase++)
        line = {line, $sformatf(" %s %0d/%0d%s", phase_name(phase), count_failing[kind][phase], count_cases[kind][phase],
                                phase == IDLE ? "" : ",")};
      $display("%s", line);
    end
    if (failures.size() > 0) begin
      $display("crossing_reset: first %0d failing cases:", failures.size());
      foreach (failures[i])
        $display("  %0d. %s", i + 1, failures[i]);
    end
    if (total_failing == 0 && violations == 0) begin
      $display("CROSSING RESET PASS");
    end else begin
      $error("%0d of %0d cases failing", total_failing, total_cases);
      $display("CROSSING RESET FAIL");
    end
    $finish;
  end

endmodule
