module packet_scheduler_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int FLOWS = 256;
  localparam int PROGRAM_WORDS = 65536;
  localparam int REORDER_BOUND = 40;      // cycles without a decision stall, calendar order rule
  localparam int LATENCY_LIMIT = 12;
  localparam int EVENT_LATENCY_CURRENT = 15;  // idle port, flow filed in the current bucket
  localparam int EVENT_LATENCY_OTHER = 22;    // idle port, any other bucket
  localparam int EVENT_QUIET = 32;        // cycles before an idle-port event with no other event
  localparam int EVENT_READY_LIMIT = 160; // cycles after core_rst_n rises
  localparam int CREDIT_READY_LIMIT = 8;
  localparam int RESET_ALLOWANCE = 4;     // ready and valid outputs fall within 4 cycles of core_rst_n
  localparam int CREDIT_HOLD_LOW = 10;
  localparam int CREDIT_HOLD_HIGH = 16;
  localparam int SHIFT_SETTLE = 16;
  localparam int COUNT_WINDOW = 8;        // cycles around a counter read in which a crossing is free
  localparam int QUIET_BEFORE = 16;       // cycles without a decision due, before and after an event
  localparam int QUIET_AFTER = 24;        // whose bucket is predicted
  localparam int RESEND_LENGTH_LOW = 512;
  localparam int RESEND_LENGTH_SPAN = 1000;
  localparam int RATE_WINDOW = 1000;
  localparam longint PRODUCT_LIMIT = (64'd1 << (scheduler_pkg::TAG_WIDTH - 1)) - 1;
  localparam int NO_BUCKET = -(1 << 30);

  // COMMAND CODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_EVENT = 8'h01;
  localparam logic [7:0] OP_CREDIT = 8'h02;
  localparam logic [7:0] OP_EXPECT = 8'h03;
  localparam logic [7:0] OP_CONFIG = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_SETTLE = 8'h06;
  localparam logic [7:0] OP_READY = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_RANDOM = 8'h09;
  localparam logic [7:0] OP_QUIESCE = 8'h0A;
  localparam logic [7:0] OP_MARK = 8'h0B;
  localparam logic [7:0] OP_COUNT = 8'h0C;
  localparam logic [7:0] OP_RATIO = 8'h0D;
  localparam logic [7:0] OP_ORDER = 8'h0E;
  localparam logic [7:0] OP_EXACT = 8'h0F;
  localparam logic [7:0] OP_PHASE = 8'h10;
  localparam logic [7:0] OP_RESPONSE_WITHIN = 8'h11;
  localparam logic [7:0] OP_AUDIT = 8'h12;
  localparam logic [7:0] OP_RACE = 8'h14;
  localparam logic [7:0] OP_RACE_END = 8'h15;

  // READY MODES AND TRAFFIC PROFILES
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTY = 3;
  localparam int PROFILE_CONFIG = 1;
  localparam int PROFILE_READY = 2;
  localparam int PROFILE_VALID = 4;

  // REGISTERS
  localparam int REG_WEIGHT = 0;
  localparam int REG_SHIFT = 1;
  localparam int REG_HORIZON = 2;
  localparam int REG_EVENT_COUNT = 4;
  localparam int REG_DECISION_COUNT = 5;
  localparam int REG_CREDIT_COUNT = 6;
  localparam int REG_ERROR_COUNT = 7;
  localparam int REG_COUNT_HIGH = 8;
  localparam int MAX_SHIFT = scheduler_pkg::MAX_SHIFT;

  // LAST TAG STATES OF THE BUCKET MODEL
  localparam int TAG_KNOWN = 0;           // exact, with its valid bit
  localparam int TAG_BOUNDED = 1;         // unknown, not beyond the bucket it was last sent from
  localparam int TAG_OPEN = 2;            // event accepted, not yet known to be predictable

  // CLOCK
  real period_ns;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.1199;
    end
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // DESIGN PORTS
  logic        event_valid [PORTS];
  logic [31:0] event_data [PORTS];
  logic        event_ready [PORTS];
  logic        decision_valid [PORTS];
  logic [15:0] decision_data [PORTS];
  logic        decision_ready [PORTS];
  logic        credit_valid [PORTS];
  logic        credit_ready [PORTS];
  logic        scan_enable = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  packet_scheduler dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .event0_valid     (event_valid[0]),
    .event0_data      (event_data[0]),
    .event0_ready     (event_ready[0]),
    .decision0_valid  (decision_valid[0]),
    .decision0_data   (decision_data[0]),
    .decision0_ready  (decision_ready[0]),
    .credit0_valid    (credit_valid[0]),
    .credit0_ready    (credit_ready[0]),
    .event1_valid     (event_valid[1]),
    .event1_data      (event_data[1]),
    .event1_ready     (event_ready[1]),
    .decision1_valid  (decision_valid[1]),
    .decision1_data   (decision_data[1]),
    .decision1_ready  (decision_ready[1]),
    .credit1_valid    (credit_valid[1]),
    .credit1_ready    (credit_ready[1]),
    .event2_valid     (event_valid[2]),
    .event2_data      (event_data[2]),
    .event2_ready     (event_ready[2]),
    .decision2_valid  (decision_valid[2]),
    .decision2_data   (decision_data[2]),
    .decision2_ready  (decision_ready[2]),
    .credit2_valid    (credit_valid[2]),
    .credit2_ready    (credit_ready[2]),
    .event3_valid     (event_valid[3]),
    .event3_data      (event_data[3]),
    .event3_ready     (event_ready[3]),
    .decision3_valid  (decision_valid[3]),
    .decision3_data   (decision_data[3]),
    .decision3_ready  (decision_ready[3]),
    .credit3_valid    (credit_valid[3]),
    .credit3_ready    (credit_ready[3]),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN STATE
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  longint cycle = 0;
  longint cycle_limit;
  int errors = 0;
  int phase = 0;
  bit verbose = 0;
  bit finished = 0;
  logic [63:0] program_memory [PROGRAM_WORDS];

  // reset bookkeeping
  int reset_cycles_left = 0;
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = 0;
  bit awaiting_event_ready [PORTS];
  bit awaiting_credit_ready [PORTS];

  // stimulus
  logic [31:0] event_words [PORTS][$];
  int          event_repeats [PORTS][$];
  bit          config_exact [PORTS][$];
  logic [15:0] config_expected [PORTS][$];
  bit          offer_random [PORTS];
  int          credit_owed [PORTS];
  bit          credit_flood [PORTS];
  int          ready_mode [PORTS];
  int          ready_parameter [PORTS];
  int          ready_hold [PORTS];
  bit          random_on [PORTS];
  int          random_profile;
  int          event_rate [PORTS];
  int          credit_rate [PORTS];
  bit          credit_pause [PORTS];       // random credits held back, so that events meet no decision
  int          config_rate [PORTS];
  int          flow_low [PORTS];
  int          flow_high [PORTS];
  int          length_limit [PORTS];
  bit          workload_on = 0;
  int          workload_flows = 192;
  int          idle_flows [PORTS][$];
  bit          resend_on = 0;              // each decided flow is filed again at once

  // scoreboard
  int          filed_count [PORTS][FLOWS];
  longint      accept_cycle [PORTS][FLOWS];
  longint      accept_clock [PORTS][FLOWS];
  longint      port_clock [PORTS];         // cycles without a decision stall
  longint      accept_sequence [PORTS][FLOWS];
  int          max_after [PORTS][FLOWS];
  int          flow_decisions [PORTS][FLOWS];
  longint      sequence_counter = 0;
  int          pending_flows [PORTS];
  longint      events_accepted [PORTS];
  longint      flow_filings [PORTS];
  longint      credits_accepted [PORTS];
  longint      decisions_seen [PORTS];
  longint      responses_seen [PORTS];
  longint      errors_seen [PORTS];
  longint      exact_matches [PORTS];
  longint      marked_decisions [PORTS];
  longint      decision_ring [PORTS][64];
  longint      credit_ring [PORTS][64];
  logic [15:0] expect_queue [PORTS][$];
  bit          exact_on [PORTS];
  bit          order_on [PORTS];
  bit          have_last_bucket [PORTS];
  int          last_bucket [PORTS];
  longint      last_sequence [PORTS];
  longint      order_checks [PORTS];
  int          history [PORTS][8];
  int          words_since_ready [PORTS];
  int          response_limit [PORTS];
  int          shift_value [PORTS];
  int          horizon_value [PORTS];
  bit          have_count [PORTS];
  longint      count_low [PORTS];
  longint      count_high [PORTS];
  int          count_bits [PORTS];
  int          settle_left [PORTS];
  logic [31:0] settle_word [PORTS];
  bit          settle_exact [PORTS];       // nothing waited ahead of the write, so ready rises after 16
  longint      last_word_cycle [PORTS];
  logic [63:0] race_pattern [PORTS];
  int          race_cases [PORTS];
  int          race_first [PORTS];

  // bucket model, in absolute buckets and tags (no wrap), which the old marking makes equivalent
  longint      model_vtime_bucket [PORTS];
  longint      model_current [PORTS];
  int          tag_state [PORTS][FLOWS];
  longint      last_tag [PORTS][FLOWS];
  bit          last_tag_valid [PORTS][FLOWS];
  longint      sent_bucket [PORTS][FLOWS];
  int          flow_weight [PORTS][FLOWS];
  longint      predicted_bucket [PORTS][FLOWS];   // -1 when not predicted
  longint      predicted_tag [PORTS][FLOWS];
  longint      event_cycle [PORTS][FLOWS];
  longint      quiet_mark [PORTS][FLOWS];
  int          verdict_flows [PORTS][$];          // events waiting for the end of their quiet window
  longint      verdict_cycles [PORTS][$];
  longint      busy_count [PORTS];                // cycles with a decision due or a shift or horizon write open
  longint      busy_ring [PORTS][64];
  longint      bucket_checks [PORTS];
  bit          model_lost [PORTS];                // an unpredicted decision came with HORIZON above 63

  // outstanding configuration requests, oldest first
  typedef struct packed {
    logic [31:0] word;
    logic        exact;
    logic [15:0] expected;
    logic [63:0] accepted;
    logic [63:0] events_before;
    logic [63:0] decisions_low;
    logic [63:0] credits_low;
    logic        high_taken;
    logic [63:0] decisions_high;
    logic [63:0] credits_high;
  } request_t;
  request_t requests [PORTS][$];

  // monitor history
  logic        last_decision_valid [PORTS];
  logic        last_decision_ready [PORTS];
  logic [15:0] last_decision_data [PORTS];
  bit          last_sample_in_reset = 1;

  // measurement
  bit          measure_latency [PORTS];
  longint      latency_credit_cycle [PORTS];
  int          latency_max = 0;
  int          latency_samples = 0;
  bit          event_trial_armed [PORTS];  // the next backlogged flow event of the port is a trial
  int          event_trial_flow [PORTS];
  longint      event_trial_cycle [PORTS];  // -1 when no trial is open
  logic [6:0]  event_trial_current [PORTS];  // bucket bits of C at acceptance
  int          event_latency_max = 0;
  int          event_latency_samples = 0;
  bit          window_on = 0;
  longint      window_decisions [PORTS];
  bit          log_on = 0;
  longint      logged_cycle [PORTS][$];
  int          logged_flow [PORTS][$];
  longint      decision_totals [PORTS][$];  // decisions seen, sampled once per cycle
  longint      logged_clock [PORTS][$];
  logic [6:0]  logged_bits [PORTS][$];

  // successor search cases on port 0 at shift 0, in absolute buckets
  longint      case_bucket [FLOWS];        // exact effective bucket, or -1 when the insert races a decision
  int          case_lead [FLOWS];          // buckets ahead of V, after the clamp
  longint      case_found [$];             // effective bucket of each logged decision, -1 when unmatched

  // ERRORS AND RANDOM NUMBERS
  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d phase %0d: %s", cycle, phase, message);
    if (errors == 40) $display("further errors are counted, not printed");
    if (errors >= 2000) finish_run();
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [31:0] flow_event_word(int flow, int length, bit backlog);
    return {2'd0, 8'(flow), 14'(length), backlog, 7'd0};
  endfunction

  function automatic logic [31:0] config_request(int kind, int register, int index, int data);
    return {2'(kind), 4'(register), 8'(index), 2'd0, 16'(data)};
  endfunction

  // SCOREBOARD RESET
  function automatic void clear_state();
    for (int p = 0; p < PORTS; p++) begin
      event_words[p].delete();
      event_repeats[p].delete();
      config_exact[p].delete();
      config_expected[p].delete();
      expect_queue[p].delete();
      requests[p].delete();
      offer_random[p] = 0;
      credit_owed[p] = 0;
      credit_flood[p] = 0;
      random_on[p] = 0;
      pending_flows[p] = 0;
      events_accepted[p] = 0;
      credits_accepted[p] = 0;
      decisions_seen[p] = 0;
      errors_seen[p] = 0;
      marked_decisions[p] = 0;
      have_last_bucket[p] = 0;
      words_since_ready[p] = 0;
      response_limit[p] = 0;
      shift_value[p] = 4;
      horizon_value[p] = 2047;
      have_count[p] = 0;
      count_bits[p] = 0;
      measure_latency[p] = 0;
      event_trial_armed[p] = 0;
      event_trial_cycle[p] = -1;
      settle_left[p] = 0;
      settle_exact[p] = 0;
      last_word_cycle[p] = 0;
      idle_flows[p].delete();
      logged_cycle[p].delete();
      logged_flow[p].delete();
      logged_clock[p].delete();
      logged_bits[p].delete();
      for (int i = 0; i < 64; i++) begin
        decision_ring[p][i] = 0;
        credit_ring[p][i] = 0;
      end
      for (int i = 0; i < 8; i++) begin
        history[p][i] = -1;
      end
      for (int f = 0; f < FLOWS; f++) begin
        filed_count[p][f] = 0;
        flow_decisions[p][f] = 0;
        tag_state[p][f] = TAG_KNOWN;
        last_tag_valid[p][f] = 0;
        flow_weight[p][f] = 1;
        predicted_bucket[p][f] = -1;
        event_cycle[p][f] = 0;
      end
      model_vtime_bucket[p] = 0;
      model_current[p] = 0;
      model_lost[p] = 0;
      verdict_flows[p].delete();
      verdict_cycles[p].delete();
      busy_count[p] = 0;
      for (int i = 0; i < 64; i++) busy_ring[p][i] = 0;
    end
    workload_on = 0;
    resend_on = 0;
    log_on = 0;
  endfunction

  // FLOW EVENTS AND CREDITS AT THE PORT
  function automatic void file_flow(int p, int flow);
    if (filed_count[p][flow] == 0) begin
      accept_cycle[p][flow] = cycle;
      accept_clock[p][flow] = port_clock[p];
      accept_sequence[p][flow] = sequence_counter;
      max_after[p][flow] = NO_BUCKET;
    end
    sequence_counter++;
    filed_count[p][flow]++;
    pending_flows[p]++;
    flow_filings[p]++;
  endfunction

  // BUCKET MODEL
  // An event is predicted when no decision was due in the 16 cycles before its acceptance and none
  // is due in the 24 after, and no shift or horizon write is open, so that V and C are those of the
  // model. A last tag of an unpredicted event is bounded by the bucket its flow was sent from, which
  // is enough once V has moved past that bucket (or reached it at shift 0). The 7-bit bucket of a
  // decision is unwrapped against C, which needs HORIZON at most 63 unless the model predicted it.
  //
  // An event accepted behind a request that waits for an earlier response to leave is not
  // predicted. It stays at the event input for as long as decision_ready keeps that response
  // back, and decisions made meanwhile may move V and C before it reaches the tag engine.
  function automatic bit geometry_open(int p);
    foreach (requests[p][i]) begin
      if (requests[p][i].word[31:30] == 2'd1
          && (requests[p][i].word[29:26] == 4'(REG_SHIFT) || requests[p][i].word[29:26] == 4'(REG_HORIZON))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void model_event(int p, int flow, int length);
    longint vtime = model_vtime_bucket[p] << shift_value[p];
    longint start;
    longint product;
    longint lead;
    longint offset;
    bit start_known = 0;
    event_cycle[p][flow] = cycle;
    predicted_bucket[p][flow] = -1;
    if (tag_state[p][flow] == TAG_KNOWN) begin
      start = (last_tag_valid[p][flow] && last_tag[p][flow] >= vtime) ? last_tag[p][flow] : vtime;
      start_known = 1;
    end else if (tag_state[p][flow] == TAG_BOUNDED && (model_vtime_bucket[p] > sent_bucket[p][flow]
               || (shift_value[p] == 0 && model_vtime_bucket[p] == sent_bucket[p][flow]))) begin
      start = vtime;
      start_known = 1;
    end
    tag_state[p][flow] = TAG_OPEN;
    if (!start_known || model_lost[p] || geometry_open(p) || requests[p].size() > 1
        || busy_count[p] != busy_ring[p][(cycle - QUIET_BEFORE - 1) & 63]) begin
      return;
    end
    product = longint'(length) * longint'(flow_weight[p][flow]);
    if (product > PRODUCT_LIMIT) product = PRODUCT_LIMIT;
    lead = start - vtime + product;
    offset = lead >> shift_value[p];
    if (offset > longint'(horizon_value[p])) begin
      offset = longint'(horizon_value[p]);
      predicted_tag[p][flow] = vtime + (offset << shift_value[p]);
    end else begin
      predicted_tag[p][flow] = vtime + lead;
    end
    predicted_bucket[p][flow] = model_vtime_bucket[p] + offset;
    quiet_mark[p][flow] = busy_ring[p][(cycle - QUIET_BEFORE - 1) & 63];
    verdict_flows[p].push_back(flow);
    verdict_cycles[p].push_back(cycle + QUIET_AFTER);
  endfunction

  // end of the cycle: count a busy cycle and settle the events whose quiet window closed
  function automatic void model_cycle(int p);
    int flow;
    if (credits_accepted[p] != decisions_seen[p] || geometry_open(p)) busy_count[p]++;
    busy_ring[p][cycle & 63] = busy_count[p];
    while (verdict_cycles[p].size() != 0 && verdict_cycles[p][0] <= cycle) begin
      flow = verdict_flows[p].pop_front();
      void'(verdict_cycles[p].pop_front());
      if (tag_state[p][flow] != TAG_OPEN || predicted_bucket[p][flow] < 0) continue;
      if (busy_count[p] == quiet_mark[p][flow]) begin
        tag_state[p][flow] = TAG_KNOWN;
        last_tag[p][flow] = predicted_tag[p][flow];
        last_tag_valid[p][flow] = 1;
      end else begin
        predicted_bucket[p][flow] = -1;
      end
    end
  endfunction

  function automatic void model_decision(int p, int flow, logic [6:0] bits);
    int delta = (int'(bits) - int'(model_current[p] & 127)) & 127;
    longint bucket;
    if (delta >= 64) delta -= 128;
    bucket = model_current[p] + delta;
    if (tag_state[p][flow] == TAG_KNOWN && predicted_bucket[p][flow] >= 0
        && (predicted_bucket[p][flow] & 127) == longint'(bits)) begin
      bucket = predicted_bucket[p][flow];
    end else if (horizon_value[p] > 63) begin
      model_lost[p] = 1;
    end
    model_current[p] = bucket;
    if (bucket > model_vtime_bucket[p]) model_vtime_bucket[p] = bucket;
    if (tag_state[p][flow] == TAG_KNOWN && predicted_bucket[p][flow] >= 0) begin
      bucket_checks[p]++;
      if (bucket != predicted_bucket[p][flow]) begin
        fail($sformatf("port %0d: flow %0d sent from bucket %0d, its event was filed for bucket %0d", p, flow,
                       bucket & 127, predicted_bucket[p][flow] & 127));
      end
      predicted_bucket[p][flow] = -1;
    end else if (tag_state[p][flow] != TAG_KNOWN) begin
      tag_state[p][flow] = TAG_BOUNDED;
      sent_bucket[p][flow] = bucket;
      predicted_bucket[p][flow] = -1;
    end
  endfunction

  // An applied shift marks every last tag old; events accepted after the write were not predicted.
  function automatic void model_shift_applied(int p, longint write_cycle);
    for (int f = 0; f < FLOWS; f++) begin
      if (event_cycle[p][f] <= write_cycle) begin
        tag_state[p][f] = TAG_KNOWN;
        last_tag_valid[p][f] = 0;
      end
    end
  endfunction

  // IDLE-PORT EVENT TRIALS
  // The trial counts only when the port meets every condition of the latency rule as the event is
  // accepted. A missed condition is an error of the sequence, so a trial never passes unmeasured.
  function automatic void open_event_trial(int p, int flow, longint previous_word);
    longint held = credits_accepted[p] - decisions_seen[p];
    event_trial_armed[p] = 0;
    if (pending_flows[p] != 0 || held < 1 || cycle - previous_word <= EVENT_QUIET || requests[p].size() != 0
        || ready_mode[p] != READY_HIGH || !decision_ready[p]) begin
      fail($sformatf("port %0d: event trial of flow %0d not on an idle port (%0d flows, %0d credits held, last word %0d cycles before, %0d responses due)",
                     p, flow, pending_flows[p], held, cycle - previous_word, requests[p].size()));
      return;
    end
    event_trial_flow[p] = flow;
    event_trial_cycle[p] = cycle;
    event_trial_current[p] = 7'(model_current[p]);
  endfunction

  function automatic void close_event_trial(int p, int flow, logic [6:0] bits);
    int latency;
    int limit;
    if (event_trial_cycle[p] < 0 || flow != event_trial_flow[p]) return;
    latency = int'(cycle - event_trial_cycle[p]);
    event_trial_cycle[p] = -1;
    event_latency_samples++;
    if (latency > event_latency_max) event_latency_max = latency;
    if (verbose) $display("cycle %0d port %0d: event of flow %0d decided after %0d cycles", cycle, p, flow, latency);
    limit = (bits == event_trial_current[p]) ? EVENT_LATENCY_CURRENT : EVENT_LATENCY_OTHER;
    if (latency > limit) begin
      fail($sformatf("port %0d: event of flow %0d on an idle port decided after %0d cycles, limit %0d", p, flow,
                     latency, limit));
    end
  endfunction

  function automatic void accept_event(int p, logic [31:0] word, bit from_queue);
    request_t request;
    longint previous_word = last_word_cycle[p];
    last_word_cycle[p] = cycle;
    if (word[31:30] == 2'd0) begin
      events_accepted[p]++;
      if (word[7]) begin
        if (event_trial_armed[p]) open_event_trial(p, int'(word[29:22]), previous_word);
        file_flow(p, int'(word[29:22]));
        model_event(p, int'(word[29:22]), int'(word[21:8]));
      end
      return;
    end
    if (word[31:30] == 2'd1 && word[29:26] == 4'(REG_WEIGHT)) begin
      flow_weight[p][int'(word[25:18])] = int'(word[15:0]);
    end
    request.word = word;
    request.exact = 0;
    request.expected = '0;
    if (from_queue) begin
      if (config_exact[p].size() == 0) begin
        fail($sformatf("port %0d: configuration word %h has no expectation", p, word));
      end else begin
        request.exact = config_exact[p].pop_front();
        request.expected = config_expected[p].pop_front();
      end
    end
    request.accepted = 64'(cycle);
    request.events_before = 64'(events_accepted[p]);
    request.decisions_low = 64'(decision_ring[p][(cycle - COUNT_WINDOW - 1) & 63]);
    request.credits_low = 64'(credit_ring[p][(cycle - COUNT_WINDOW - 1) & 63]);
    request.high_taken = 0;
    request.decisions_high = '0;
    request.credits_high = '0;
    requests[p].push_back(request);
    if (word[31:30] == 2'd1 && (word[29:26] == 4'(REG_SHIFT) || word[29:26] == 4'(REG_HORIZON))) begin
      settle_left[p] = SHIFT_SETTLE;
      settle_word[p] = word;
      settle_exact[p] = (requests[p].size() == 1) && (cycle - previous_word > COUNT_WINDOW);
    end
  endfunction

  // CONFIGURATION RESPONSES
  function automatic void check_counter(int p, logic [15:0] word, longint low, longint high, string name);
    longint value;
    value = (low & ~longint'(16'h3FFF)) | longint'(word[13:0]);
    if (value < low) begin
      value += 16384;
    end
    if (value > high) begin
      fail($sformatf("port %0d: %s reads %0d (low bits), expected a count from %0d to %0d",
                     p, name, word[13:0], low, high));
    end
    have_count[p] = 1;
    count_low[p] = low;
    count_high[p] = high;
    count_bits[p] = int'(word[13:0]);
  endfunction

  function automatic void check_response(int p, logic [15:0] word);
    request_t request;
    logic [1:0] kind;
    int register;
    int data;
    bit ok;
    bit refused;
    responses_seen[p]++;
    if (response_limit[p] != 0) begin
      if (words_since_ready[p] >= response_limit[p]) begin
        fail($sformatf("port %0d: response left as word %0d after decision_ready rose, limit %0d",
                       p, words_since_ready[p] + 1, response_limit[p]));
      end
      response_limit[p] = 0;
    end
    if (requests[p].size() == 0) begin
      fail($sformatf("port %0d: response %h without a request", p, word));
      return;
    end
    request = requests[p].pop_front();
    kind = request.word[31:30];
    register = int'(request.word[29:26]);
    data = int'(request.word[15:0]);
    refused = word[14];
    if (request.exact && word != request.expected) begin
      fail($sformatf("port %0d: request %h answered %h, model expects %h", p, request.word, word,
                     request.expected));
    end
    if (refused && word[13:0] != 0) begin
      fail($sformatf("port %0d: refused request %h carries data %h", p, request.word, word));
    end
    ok = 1;
    if (kind == 2'd3) begin
      ok = refused;
    end else if (kind == 2'd1) begin
      if (register == REG_SHIFT || register == REG_HORIZON) begin
        if (register == REG_SHIFT && data > MAX_SHIFT) ok = refused;
        if (register == REG_HORIZON && data > 2047) ok = refused;
        if (!refused) begin
          if (word[13:0] != 0) ok = 0;
          if (register == REG_SHIFT) begin
            shift_value[p] = data;
            model_shift_applied(p, longint'(request.accepted));
          end else begin
            horizon_value[p] = data;
          end
        end
      end else if (register == REG_WEIGHT) begin
        ok = (word == 16'h8000);
      end else begin
        ok = refused;
      end
    end else begin
      case (register)
        REG_SHIFT: ok = (word == (16'h8000 | 16'(shift_value[p])));
        REG_HORIZON: ok = (word == (16'h8000 | 16'(horizon_value[p])));
        REG_EVENT_COUNT, REG_DECISION_COUNT, REG_CREDIT_COUNT, REG_ERROR_COUNT: begin
          ok = !refused;
          if (ok) begin
            case (register)
              REG_EVENT_COUNT:
                check_counter(p, word, longint'(request.events_before), longint'(request.events_before),
                              "EVENT_COUNT");
              REG_DECISION_COUNT:
                check_counter(p, word, longint'(request.decisions_low),
                              request.high_taken ? longint'(request.decisions_high) : decisions_seen[p],
                              "DECISION_COUNT");
              REG_CREDIT_COUNT:
                check_counter(p, word, longint'(request.credits_low),
                              request.high_taken ? longint'(request.credits_high) : credits_accepted[p],
                              "CREDIT_COUNT");
              default:
                check_counter(p, word, errors_seen[p], errors_seen[p], "ERROR_COUNT");
            endcase
          end
        end
        REG_COUNT_HIGH: begin
          ok = !refused;
          if (ok && have_count[p]) begin
            longint value = (longint'(word[13:0]) << 14) | longint'(count_bits[p]);
            if (value < count_low[p] || value > count_high[p]) begin
              fail($sformatf("port %0d: COUNT_HIGH %0d gives %0d, expected %0d to %0d", p, word[13:0], value,
                             count_low[p], count_high[p]));
            end
          end else if (ok && word[13:0] != 0) begin
            fail($sformatf("port %0d: COUNT_HIGH %0d before any counter read", p, word[13:0]));
          end
        end
        default: ok = refused;
      endcase
    end
    if (!ok) begin
      fail($sformatf("port %0d: request %h answered %h against the register map", p, request.word, word));
    end
    if (refused) begin
      errors_seen[p]++;
    end
  endfunction

  // DECISIONS
  function automatic void check_order(int p, int flow, logic [6:0] bucket);
    int unwrapped;
    int delta;
    if (!have_last_bucket[p]) begin
      unwrapped = 4096 + int'(bucket);
    end else begin
      delta = int'(bucket) - (last_bucket[p] & 127);
      if (delta >= 64) delta -= 128;
      if (delta < -64) delta += 128;
      unwrapped = last_bucket[p] + delta;
    end
    order_checks[p]++;
    if (unwrapped < max_after[p][flow]) begin
      fail($sformatf("port %0d: flow %0d (bucket %0d) sent after bucket %0d, %0d cycles after its event",
                     p, flow, unwrapped, max_after[p][flow], cycle - accept_cycle[p][flow]));
    end
    if (have_last_bucket[p] && unwrapped == last_bucket[p] && accept_sequence[p][flow] < last_sequence[p]) begin
      fail($sformatf("port %0d: flow %0d left bucket %0d ahead of an earlier event", p, flow, unwrapped));
    end
    have_last_bucket[p] = 1;
    last_bucket[p] = unwrapped;
    last_sequence[p] = accept_sequence[p][flow];
    for (int f = 0; f < FLOWS; f++) begin
      if (filed_count[p][f] != 0 && port_clock[p] - accept_clock[p][f] >= REORDER_BOUND
          && unwrapped > max_after[p][f]) begin
        max_after[p][f] = unwrapped;
      end
    end
  endfunction

  function automatic void accept_decision(int p, logic [15:0] word);
    int flow;
    logic [15:0] wanted;
    flow = int'(word[7:0]);
    decisions_seen[p]++;
    if (verbose) $display("cycle %0d port %0d: decision flow %0d bucket %0d", cycle, p, word[7:0], word[14:8]);
    if (window_on) begin
      window_decisions[p]++;
    end
    if (log_on) begin
      logged_cycle[p].push_back(cycle);
      logged_flow[p].push_back(flow);
      logged_clock[p].push_back(port_clock[p]);
      logged_bits[p].push_back(word[14:8]);
    end
    if (decisions_seen[p] > credits_accepted[p]) begin
      fail($sformatf("port %0d: decision %0d without a credit (%0d credits accepted)", p, decisions_seen[p],
                     credits_accepted[p]));
    end
    if (expect_queue[p].size() != 0) begin
      wanted = expect_queue[p].pop_front();
      if (wanted != word) begin
        fail($sformatf("port %0d: decision flow %0d bucket %0d, model expects flow %0d bucket %0d", p, word[7:0],
                       word[14:8], wanted[7:0], wanted[14:8]));
      end else begin
        exact_matches[p]++;
      end
    end else if (exact_on[p]) begin
      fail($sformatf("port %0d: decision flow %0d bucket %0d not expected by the model", p, word[7:0], word[14:8]));
    end
    if (filed_count[p][flow] == 0) begin
      fail($sformatf("port %0d: decision for flow %0d, which is not in the calendar", p, flow));
      return;
    end
    model_decision(p, flow, word[14:8]);
    if (order_on[p]) begin
      check_order(p, flow, word[14:8]);
    end
    filed_count[p][flow]--;
    pending_flows[p]--;
    flow_decisions[p][flow]++;
    for (int i = 7; i > 0; i--) begin
      history[p][i] = history[p][i - 1];
    end
    history[p][0] = flow;
    close_event_trial(p, flow, word[14:8]);
    if (measure_latency[p]) begin
      int latency = int'(cycle - latency_credit_cycle[p]);
      measure_latency[p] = 0;
      latency_samples++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("port %0d: credit to decision took %0d cycles", p, latency));
      end
    end
    if (workload_on) begin
      workload_next(p, flow);
    end
    if (resend_on) begin
      queue_event(p, flow_event_word(flow, RESEND_LENGTH_LOW + int'(pick(RESEND_LENGTH_SPAN)), 1), 1);
    end
  endfunction

  // WORKLOAD TRAFFIC
  function automatic int workload_weight(int flow);
    case (flow % 6)
      0, 1: return 1;
      2, 3: return 2;
      4: return 4;
      default: return 8;
    endcase
  endfunction

  function automatic int workload_length();
    int draw = int'(pick(100));
    if (draw < 40) return 64;
    if (draw < 55) return 64 + int'(pick(512));
    if (draw < 70) return 576;
    if (draw < 95) return 1500;
    return 9000;
  endfunction

  function automatic void queue_event(int p, logic [31:0] word, int repeats);
    event_words[p].push_back(word);
    event_repeats[p].push_back(repeats);
  endfunction

  // Each decision gives exactly one flow event, so the event stream keeps pace with the decisions.
  // Now and then the flow just sent goes idle and an idle flow takes its place.
  function automatic void workload_next(int p, int flow);
    int returning;
    if (idle_flows[p].size() != 0 && chance(3)) begin
      returning = idle_flows[p].pop_front();
      idle_flows[p].push_back(flow);
      queue_event(p, flow_event_word(returning, workload_length(), 1), 1);
    end else begin
      queue_event(p, flow_event_word(flow, workload_length(), 1), 1);
    end
  endfunction

  // RANDOM TRAFFIC
  function automatic logic [31:0] random_config(int p);
    int draw = int'(pick(100));
    int register;
    if (draw < 30) return config_request(2, REG_EVENT_COUNT + int'(pick(4)), 0, 0);
    if (draw < 40) return config_request(2, REG_COUNT_HIGH, 0, 0);
    if (draw < 50) return config_request(2, REG_SHIFT + int'(pick(2)), 0, 0);
    if (draw < 68) return config_request(1, REG_WEIGHT, flow_low[p] + int'(pick(flow_high[p] - flow_low[p] + 1)),
                                         1 + int'(pick(6)));
    if (draw < 74) begin
      register = int'(pick(8));
      register = (register == 0) ? 3 : 8 + register;
      return config_request(1 + int'(pick(2)), register, int'(pick(256)), int'(pick(65536)));
    end
    if (draw < 76) return config_request(2, REG_WEIGHT, int'(pick(256)), 0);
    if (draw < 78) return config_request(1, REG_EVENT_COUNT + int'(pick(5)), 0, int'(pick(65536)));
    if (draw < 81) return config_request(3, int'(pick(16)), int'(pick(256)), int'(pick(65536)));
    if (draw < 86) return config_request(1, REG_SHIFT, 0, int'(pick(16)));
    if (draw < 91) return config_request(1, REG_HORIZON, 0, chance(70) ? 1 + int'(pick(63)) : 2048 + int'(pick(60000)));
    return config_request(2, REG_ERROR_COUNT, 0, 0);
  endfunction

  function automatic bit random_word(int p, output logic [31:0] word);
    int flow;
    if ((random_profile & PROFILE_CONFIG) != 0 && chance(config_rate[p])) begin
      word = random_config(p);
      return 1;
    end
    for (int tries = 0; tries < 8; tries++) begin
      flow = flow_low[p] + int'(pick(flow_high[p] - flow_low[p] + 1));
      if (filed_count[p][flow] == 0) begin
        word = flow_event_word(flow, int'(pick(length_limit[p] + 1)), !chance(8));
        return 1;
      end
    end
    word = '0;
    return 0;
  endfunction

  // PER-CYCLE MONITOR
  function automatic void monitor();
    bit in_reset = !core_rst_n;
    bit settled_reset = in_reset && (cycle - reset_assert_cycle >= RESET_ALLOWANCE);
    // every level leaves reset 4 cycles after core_rst_n rises
    bit levels_in_reset = !in_reset && reset_release_cycle > reset_assert_cycle
                          && (cycle - reset_release_cycle < RESET_ALLOWANCE);
    for (int p = 0; p < PORTS; p++) begin
      if (settled_reset) begin
        if (event_ready[p]) fail($sformatf("port %0d: event_ready high in reset", p));
        if (credit_ready[p]) fail($sformatf("port %0d: credit_ready high in reset", p));
        if (decision_valid[p]) fail($sformatf("port %0d: decision_valid high in reset", p));
      end
      if (levels_in_reset) begin
        if (event_ready[p]) fail($sformatf("port %0d: event_ready high in cycle %0d after core_rst_n rose, while a level is still in reset",
                                           p, cycle - reset_release_cycle + 1));
        if (credit_ready[p]) fail($sformatf("port %0d: credit_ready high in cycle %0d after core_rst_n rose, while a level is still in reset",
                                            p, cycle - reset_release_cycle + 1));
        if (decision_valid[p]) fail($sformatf("port %0d: decision_valid high in cycle %0d after core_rst_n rose, while a level is still in reset",
                                              p, cycle - reset_release_cycle + 1));
      end
      if (!in_reset && !last_sample_in_reset && last_decision_valid[p] && !last_decision_ready[p]) begin
        if (!decision_valid[p]) fail($sformatf("port %0d: decision_valid fell before its transfer", p));
        else if (decision_data[p] != last_decision_data[p])
          fail($sformatf("port %0d: decision_data changed before its transfer", p));
      end
      last_decision_valid[p] = decision_valid[p];
      last_decision_ready[p] = decision_ready[p];
      last_decision_data[p] = decision_data[p];
      if (in_reset) continue;

      // ready timing after reset
      if (awaiting_event_ready[p]) begin
        if (event_ready[p]) awaiting_event_ready[p] = 0;
        else if (cycle - reset_release_cycle > EVENT_READY_LIMIT) begin
          fail($sformatf("port %0d: event_ready still low %0d cycles after reset", p, EVENT_READY_LIMIT));
          awaiting_event_ready[p] = 0;
        end
      end
      if (awaiting_credit_ready[p]) begin
        if (credit_ready[p]) awaiting_credit_ready[p] = 0;
        else if (cycle - reset_release_cycle > CREDIT_READY_LIMIT) begin
          fail($sformatf("port %0d: credit_ready still low %0d cycles after reset", p, CREDIT_READY_LIMIT));
          awaiting_credit_ready[p] = 0;
        end
      end
      if (settle_left[p] > 0) begin
        if (event_ready[p]) begin
          fail($sformatf("port %0d: event_ready high %0d cycles after write %h was accepted", p,
                         SHIFT_SETTLE + 1 - settle_left[p], settle_word[p]));
          settle_left[p] = 0;
          settle_exact[p] = 0;
        end else begin
          settle_left[p]--;
        end
      end else if (settle_exact[p]) begin
        if (!event_ready[p]) begin
          fail($sformatf("port %0d: event_ready still low %0d cycles after write %h, with nothing ahead of it",
                         p, SHIFT_SETTLE + 1, settle_word[p]));
        end
        settle_exact[p] = 0;
      end
      if (!(decision_valid[p] && !decision_ready[p])) port_clock[p]++;

      // transfers
      if (event_valid[p] && event_ready[p]) begin
        accept_event(p, event_data[p], !offer_random[p]);
        if (!offer_random[p]) begin
          if (event_repeats[p][0] > 1) begin
            event_repeats[p][0]--;
          end else begin
            void'(event_words[p].pop_front());
            void'(event_repeats[p].pop_front());
          end
        end
        offer_random[p] = 0;
      end
      if (credit_valid[p] && credit_ready[p]) begin
        credits_accepted[p]++;
        if (credit_owed[p] > 0) credit_owed[p]--;
        if (measure_latency[p]) latency_credit_cycle[p] = cycle;
      end
      if (decision_valid[p] && decision_ready[p]) begin
        if (decision_data[p][15]) check_response(p, decision_data[p]);
        else accept_decision(p, decision_data[p]);
        words_since_ready[p]++;
      end
      decision_ring[p][cycle & 63] = decisions_seen[p];
      credit_ring[p][cycle & 63] = credits_accepted[p];
      model_cycle(p);
      foreach (requests[p][i]) begin
        if (!requests[p][i].high_taken && cycle >= longint'(requests[p][i].accepted) + COUNT_WINDOW) begin
          requests[p][i].high_taken = 1;
          requests[p][i].decisions_high = 64'(decisions_seen[p]);
          requests[p][i].credits_high = 64'(credits_accepted[p]);
        end
      end
    end
    last_sample_in_reset = in_reset;
  endfunction

  // PER-CYCLE STIMULUS
  function automatic void drive();
    logic [31:0] word;
    for (int p = 0; p < PORTS; p++) begin
      // event stream
      if (event_words[p].size() != 0 && !(offer_random[p] && event_valid[p])) begin
        event_valid[p] <= 1'b1;
        event_data[p] <= event_words[p][0];
        offer_random[p] = 0;
      end else if (random_on[p] && core_rst_n) begin
        if (offer_random[p]) begin
          if ((random_profile & PROFILE_VALID) != 0 && chance(6)) begin
            if (chance(50)) begin
              event_valid[p] <= 1'b0;
              offer_random[p] = 0;
            end else if (random_word(p, word)) begin
              event_data[p] <= word;
            end
          end
        end else if (chance(event_rate[p]) && random_word(p, word)) begin
          event_valid[p] <= 1'b1;
          event_data[p] <= word;
          offer_random[p] = 1;
        end else begin
          event_valid[p] <= 1'b0;
        end
      end else begin
        event_valid[p] <= 1'b0;
        offer_random[p] = 0;
      end

      // credits
      credit_valid[p] <= (credit_owed[p] > 0) || credit_flood[p]
                         || (random_on[p] && !credit_pause[p] && chance(credit_rate[p]));

      // decision ready
      case (ready_mode[p])
        READY_LOW: decision_ready[p] <= 1'b0;
        READY_HIGH: decision_ready[p] <= 1'b1;
        READY_RANDOM: decision_ready[p] <= chance(ready_parameter[p]);
        default: begin
          if (ready_hold[p] > 0) begin
            ready_hold[p]--;
          end else if (decision_ready[p]) begin
            decision_ready[p] <= 1'b0;
            if (chance(ready_parameter[p])) ready_hold[p] = 200 + int'(pick(800));
            else if (chance(75)) ready_hold[p] = int'(pick(8));
            else ready_hold[p] = 8 + int'(pick(60));
          end else begin
            decision_ready[p] <= 1'b1;
            ready_hold[p] = int'(pick(120));
          end
        end
      endcase
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    monitor();
    drive();
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // SEQUENCER PRIMITIVES (run on the falling edge, away from the monitor)
  task automatic wait_cycles(longint count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit quiet();
    for (int p = 0; p < PORTS; p++) begin
      if (event_words[p].size() != 0 || credit_owed[p] != 0 || expect_queue[p].size() != 0
          || requests[p].size() != 0 || event_valid[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void report_stuck(string where);
    for (int p = 0; p < PORTS; p++) begin
      fail($sformatf("%s: port %0d has %0d events queued, %0d credits owed, %0d decisions expected, %0d responses due, %0d flows in the calendar, event_ready %0b, credit_ready %0b",
                     where, p, event_words[p].size(), credit_owed[p], expect_queue[p].size(), requests[p].size(),
                     pending_flows[p], event_ready[p], credit_ready[p]));
    end
  endfunction

  task automatic settle(longint extra);
    longint started = cycle;
    while (!quiet()) begin
      @(negedge core_clk);
      if (cycle - started > 60000) begin
        report_stuck("settle timed out");
        finish_run();
      end
    end
    wait_cycles(extra);
  endtask

  task automatic start_reset(int length);
    core_rst_n = 1'b0;
    clear_state();
    reset_assert_cycle = cycle + 1;
    @(negedge core_clk);
    fork
      begin
        wait_cycles(length - 1);
        core_rst_n = 1'b1;
        reset_release_cycle = cycle + 1;
        for (int p = 0; p < PORTS; p++) begin
          awaiting_event_ready[p] = 1;
          awaiting_credit_ready[p] = 1;
        end
      end
    join_none
  endtask

  task automatic quiesce();
    longint started = cycle;
    longint total;
    for (int p = 0; p < PORTS; p++) begin
      random_on[p] = 0;
      ready_mode[p] = READY_HIGH;
    end
    workload_on = 0;
    @(negedge core_clk);
    forever begin
      bit busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        longint held = credits_accepted[p] - decisions_seen[p];
        if (pending_flows[p] > held + credit_owed[p]) begin
          credit_owed[p] = int'(longint'(pending_flows[p]) - held);
        end
        if (pending_flows[p] != 0) busy = 1;
      end
      if (!busy && quiet()) break;
      @(negedge core_clk);
      if (cycle - started > 40000) begin
        report_stuck("flows never sent");
        finish_run();
      end
    end
    total = decisions_seen[0] + decisions_seen[1] + decisions_seen[2] + decisions_seen[3];
    wait_cycles(40);
    if (decisions_seen[0] + decisions_seen[1] + decisions_seen[2] + decisions_seen[3] != total) begin
      fail("decisions left an empty calendar");
    end
  endtask

  // Credits offered every cycle into an empty calendar must be kept, 10 to 16 of them, and each must
  // give exactly one decision once flows arrive.
  task automatic audit();
    longint held [PORTS];
    bit saved_exact [PORTS];
    int flow;
    for (int p = 0; p < PORTS; p++) begin
      held[p] = credits_accepted[p] - decisions_seen[p];
      if (held[p] < 0 || held[p] > CREDIT_HOLD_HIGH) begin
        fail($sformatf("port %0d: %0d credits held after the calendar ran empty", p, held[p]));
      end
      credit_flood[p] = 1;
    end
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      credit_flood[p] = 0;
    end
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++) begin
      held[p] = credits_accepted[p] - decisions_seen[p];
      if (held[p] < CREDIT_HOLD_LOW || held[p] > CREDIT_HOLD_HIGH) begin
        fail($sformatf("port %0d: %0d credits accepted into an empty calendar, expected %0d to %0d", p, held[p],
                       CREDIT_HOLD_LOW, CREDIT_HOLD_HIGH));
      end
      saved_exact[p] = exact_on[p];
      exact_on[p] = 0;
      marked_decisions[p] = decisions_seen[p];
      flow = 0;
      for (int i = 0; i < 20; i++) begin
        while (filed_count[p][flow] != 0) flow++;
        queue_event(p, flow_event_word(flow, 0, 1), 1);
        flow++;
      end
    end
    settle(200);
    for (int p = 0; p < PORTS; p++) begin
      if (decisions_seen[p] - marked_decisions[p] != held[p]) begin
        fail($sformatf("port %0d: %0d held credits gave %0d decisions", p, held[p],
                       decisions_seen[p] - marked_decisions[p]));
      end
    end
    quiesce();
    for (int p = 0; p < PORTS; p++) begin
      exact_on[p] = saved_exact[p];
    end
  endtask

  task automatic queue_config(int p, logic [31:0] word, bit exact, logic [15:0] expected);
    queue_event(p, word, 1);
    config_exact[p].push_back(exact);
    config_expected[p].push_back(expected);
  endtask

  task automatic set_ready(int p, int mode, int setting);
    ready_mode[p] = mode;
    ready_parameter[p] = setting;
    ready_hold[p] = 0;
    words_since_ready[p] = 0;
  endtask

  task automatic start_random(int ports, int profile);
    random_profile = profile;
    for (int p = 0; p < PORTS; p++) begin
      if ((ports >> p & 1) == 0) continue;
      random_on[p] = 1;
      if (event_rate[p] == 0) begin
        event_rate[p] = 50 + int'(pick(50));
        credit_rate[p] = 30 + int'(pick(70));
        config_rate[p] = 2 + int'(pick(4));
        flow_low[p] = 0;
        flow_high[p] = (p == 3) ? 11 : 255;
        length_limit[p] = ((horizon_value[p] + 4) << shift_value[p]) > 16383 ? 16383
                          : ((horizon_value[p] + 4) << shift_value[p]);
      end
      if ((profile & PROFILE_READY) != 0) set_ready(p, READY_BURSTY, 3);
    end
  endtask

  // VECTOR PROGRAMS
  task automatic race_record(int p, int offset, logic [31:0] flows);
    int first = -1;
    for (int i = 2; i >= 0; i--) begin
      if (history[p][i] == int'(flows[7:0]) && first < 0) first = 0;
      if (history[p][i] == int'(flows[15:8]) && first < 0) first = 1;
    end
    if (race_cases[p] == 0) race_first[p] = offset;
    race_pattern[p] = {race_pattern[p][62:0], first == 1};
    race_cases[p]++;
  endtask

  task automatic run_program(string name);
    string path = {"tb/vectors/", name, ".hex"};
    logic [63:0] command;
    logic [7:0] op;
    int p;
    int aux;
    int a16;
    logic [31:0] a32;
    bit every;                              // port field 15: the command applies to all four ports
    int pc = 0;
    for (int i = 0; i < PROGRAM_WORDS; i++) program_memory[i] = '0;
    $readmemh(path, program_memory);
    if (program_memory[0] == 64'd0) begin
      fail({"cannot read ", path});
      finish_run();
    end
    forever begin
      command = program_memory[pc];
      pc++;
      op = command[63:56];
      p = int'(command[55:52]) % PORTS;
      every = (command[55:52] == 4'hF);
      aux = int'(command[51:48]);
      a16 = int'(command[47:32]);
      a32 = command[31:0];
      case (op)
        OP_END: break;
        OP_EVENT: for (int q = 0; q < PORTS; q++) if (every || q == p) queue_event(q, a32, a16 + 1);
        OP_CREDIT: for (int q = 0; q < PORTS; q++) if (every || q == p) credit_owed[q] += a16;
        OP_EXPECT: for (int q = 0; q < PORTS; q++) if (every || q == p) expect_queue[q].push_back(a32[15:0]);
        OP_CONFIG: for (int q = 0; q < PORTS; q++) if (every || q == p) queue_config(q, a32, aux == 0, 16'(a16));
        OP_WAIT: wait_cycles(longint'(a32));
        OP_SETTLE: settle(longint'(a32));
        OP_READY: set_ready(p, aux, int'(a32));
        OP_RESET: start_reset(int'(a32));
        OP_RANDOM: begin
          start_random(a16, aux);
          wait_cycles(longint'(a32));
        end
        OP_QUIESCE: quiesce();
        OP_MARK: begin
          marked_decisions[p] = decisions_seen[p];
          for (int f = 0; f < FLOWS; f++) flow_decisions[p][f] = 0;
        end
        OP_COUNT: begin
          if (decisions_seen[p] - marked_decisions[p] != longint'(a32))
            fail($sformatf("port %0d: %0d decisions, expected %0d", p, decisions_seen[p] - marked_decisions[p], a32));
        end
        OP_RATIO: begin
          int count_a = flow_decisions[p][a32[7:0]];
          int count_b = flow_decisions[p][a32[15:8]];
          int numerator = int'(a32[31:24]);
          int denominator = int'(a32[23:16]);
          int distance = count_a * denominator - count_b * numerator;
          if (distance < 0) distance = -distance;
          $display("port %0d: flow %0d sent %0d times, flow %0d %0d times, weights ask for %0d:%0d", p, a32[7:0],
                   count_a, a32[15:8], count_b, numerator, denominator);
          if (count_b == 0 || distance > numerator + denominator) begin
            fail($sformatf("port %0d: decision ratio %0d:%0d does not follow the weights (%0d:%0d)", p, count_a,
                           count_b, numerator, denominator));
          end
        end
        OP_ORDER: begin
          order_on[p] = (aux != 0);
          have_last_bucket[p] = 0;
          for (int f = 0; f < FLOWS; f++) max_after[p][f] = NO_BUCKET;
        end
        OP_EXACT: exact_on[p] = (aux != 0);
        OP_PHASE: begin
          phase = int'(a32);
          if (verbose) $display("phase %0d at cycle %0d", phase, cycle);
        end
        OP_RESPONSE_WITHIN: response_limit[p] = int'(a32);
        OP_AUDIT: audit();
        OP_RACE: race_record(p, int'($signed(16'(a16))), a32);
        OP_RACE_END: begin
          string pattern = "";
          for (int i = race_cases[p] - 1; i >= 0; i--) pattern = {pattern, race_pattern[p][i] ? "z" : "g"};
          $display("port %0d: order of the inserted flow (g) and the later bucket (z), offsets %0d to %0d: %s", p,
                   race_first[p], race_first[p] + race_cases[p] - 1, pattern);
        end
        default: begin
          fail($sformatf("unknown command %h at word %0d", command, pc - 1));
          finish_run();
        end
      endcase
    end
    settle(40);
    quiesce();
  endtask

  // CONFIGURATION THROUGH THE EVENT STREAM
  task automatic configure(int p, int register, int index, int data);
    queue_config(p, config_request(1, register, index, data), 0, '0);
  endtask

  task automatic reset_design();
    start_reset(10);
    wait_cycles(12);
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, READY_HIGH, 0);
    end
  endtask

  // RUNS OF ONE-ENTRY BUCKETS
  // Each middle word holds one bucket in each of its leaf words 0 to last_word, so the search hands
  // on one leaf word per decision. Round r ends every middle word at leaf word 2r + 1, on every
  // port. V is zero after reset and then the last bucket of each round, so the flows are placed by
  // absolute bucket, in the seven middle words that follow the one of V (all within the horizon).
  // Every bucket stands at the same position in its leaf word.
  task automatic run_bucket_runs(int position, int first_round, int last_round);
    int placed;
    int last_word;
    int first_word;
    int target;
    int vtime_bucket = 0;
    longint first_decision [PORTS];
    longint last_decision [PORTS];
    longint start_count [PORTS];
    longint span;
    bit busy;
    for (int p = 0; p < PORTS; p++) begin
      configure(p, REG_SHIFT, 0, 0);
    end
    settle(24);
    for (int round = first_round; round <= last_round; round++) begin
      last_word = 2 * round + 1;
      first_word = vtime_bucket / 256 + 1;
      placed = 0;
      for (int m = first_word; m < first_word + 7; m++) begin
        for (int w = 0; w <= last_word; w++) begin
          target = 256 * m + 16 * w + position;
          for (int p = 0; p < PORTS; p++) begin
            queue_event(p, flow_event_word(placed, target - vtime_bucket, 1), 1);
          end
          placed++;
        end
      end
      vtime_bucket = target;
      settle(24);
      for (int p = 0; p < PORTS; p++) begin
        start_count[p] = decisions_seen[p];
        first_decision[p] = -1;
        last_decision[p] = -1;
        credit_owed[p] = placed;
      end
      do begin
        @(negedge core_clk);
        busy = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (first_decision[p] < 0 && decisions_seen[p] != start_count[p]) first_decision[p] = cycle;
          if (decisions_seen[p] - start_count[p] == placed && last_decision[p] < 0) last_decision[p] = cycle;
          if (pending_flows[p] != 0) busy = 1;
        end
      end while (busy);
      for (int p = 0; p < PORTS; p++) begin
        span = last_decision[p] - first_decision[p] + 1;
        if (span != placed) begin
          fail($sformatf("port %0d: %0d decisions through one-entry buckets at leaf position %0d ending at leaf word %0d took %0d cycles, expected one per cycle",
                         p, placed, position, last_word, span));
        end
      end
      $display("%0d decisions per port through one-entry buckets at leaf position %0d ending at leaf word %0d",
               placed, position, last_word);
      settle(24);
    end
  endtask

  // Full middle words of one-entry buckets at each position of the leaf word in turn, each from
  // a reset of its own.
  task automatic run_leaf_positions();
    for (int position = 0; position < 16; position++) begin
      if (position != 0) reset_design();
      run_bucket_runs(position, 7, 7);
    end
  endtask

  // SUSTAINED WORKLOAD
  task automatic run_workload();
    longint window_start;
    longint window_length = 16384;
    int lowest = 1000000;
    longint low_events;
    for (int p = 0; p < PORTS; p++) begin
      configure(p, REG_SHIFT, 0, 8);
      configure(p, REG_HORIZON, 0, 63);
      for (int flow = 0; flow < workload_flows; flow++) begin
        if (workload_weight(flow) != 1) configure(p, REG_WEIGHT, flow, workload_weight(flow));
      end
    end
    settle(24);
    for (int p = 0; p < PORTS; p++) begin
      order_on[p] = 1;
      have_last_bucket[p] = 0;
      for (int flow = 0; flow < workload_flows; flow++) begin
        queue_event(p, flow_event_word(flow, workload_length(), 1), 1);
      end
      for (int flow = workload_flows; flow < FLOWS; flow++) begin
        queue_event(p, flow_event_word(flow, 0, 0), 1);
        idle_flows[p].push_back(flow);
      end
    end
    settle(24);
    workload_on = 1;
    for (int p = 0; p < PORTS; p++) begin
      credit_flood[p] = 1;
    end
    wait_cycles(500);

    // steady window
    window_start = cycle;
    for (int p = 0; p < PORTS; p++) window_decisions[p] = 0;
    window_on = 1;
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    wait_cycles(window_length);
    window_on = 0;
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    for (int p = 0; p < PORTS; p++) begin
      int rate = int'((window_decisions[p] * 1000) / (cycle - window_start));
      $display("port %0d: %0d decisions in %0d cycles", p, window_decisions[p], cycle - window_start);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE decisions_per_kcycle %0d", lowest);
    if (lowest < 1000) begin
      fail($sformatf("sustained rate %0d decisions per 1000 cycles, expected 1000", lowest));
    end

    // credit to decision latency, one credit at a time on an otherwise quiet port
    for (int p = 0; p < PORTS; p++) credit_flood[p] = 0;
    wait_cycles(80);
    for (int trial = 0; trial < 6; trial++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (pending_flows[p] == 0 || credits_accepted[p] != decisions_seen[p]) begin
          fail($sformatf("port %0d: not ready for a latency trial (%0d flows, %0d credits held)", p,
                         pending_flows[p], credits_accepted[p] - decisions_seen[p]));
          continue;
        end
        measure_latency[p] = 1;
        credit_owed[p] = 1;
        wait_cycles(40);
        if (measure_latency[p]) begin
          fail($sformatf("port %0d: no decision 40 cycles after a credit", p));
          measure_latency[p] = 0;
        end
      end
    end
    $display("FIGURE credit_to_decision_cycles %0d", latency_max);

    // counters past 14 bits
    workload_on = 0;
    settle(40);
    low_events = events_accepted[0];
    for (int p = 0; p < PORTS; p++) begin
      if (events_accepted[p] < low_events) low_events = events_accepted[p];
      for (int register = REG_EVENT_COUNT; register <= REG_ERROR_COUNT; register++) begin
        queue_config(p, config_request(2, register, 0, 0), 0, '0);
        queue_config(p, config_request(2, REG_COUNT_HIGH, 0, 0), 0, '0);
      end
    end
    settle(24);
    if (low_events < 16384) begin
      fail($sformatf("the workload accepted only %0d events on a port, so COUNT_HIGH stayed zero", low_events));
    end
    quiesce();
    audit();
    run_event_trials();
  endtask

  // EVENT TO DECISION ON AN IDLE PORT
  task automatic wait_flows_sent();
    longint started = cycle;
    bit busy;
    do begin
      @(negedge core_clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++) if (pending_flows[p] != 0) busy = 1;
    end while (busy && cycle - started < 200);
    if (busy) report_stuck("flows of the event trials never sent");
  endtask

  task automatic wait_event_trials();
    longint started = cycle;
    bit open;
    do begin
      @(negedge core_clk);
      open = 0;
      for (int p = 0; p < PORTS; p++) if (event_trial_armed[p] || event_trial_cycle[p] >= 0) open = 1;
    end while (open && cycle - started < 80);
    for (int p = 0; p < PORTS; p++) begin
      if (event_trial_armed[p] || event_trial_cycle[p] >= 0) begin
        fail($sformatf("port %0d: no decision 80 cycles after an event trial was queued", p));
        event_trial_armed[p] = 0;
        event_trial_cycle[p] = -1;
      end
    end
  endtask

  // Weight-1 flows (192 and up) go one at a time into an empty calendar with one to three credits
  // held. Their offsets carry C through more than a lap, over leaf word, middle word and calendar
  // ends. Every fourth trial first files a flow with no credit held and sends it with one of two
  // credits, so that the trial event meets the walk a few cycles after it parked at C.
  task automatic run_event_trials();
    int offsets [16] = '{0, 1, 14, 17, 63, 63, 63, 63, 33, 63, 63, 63, 48, 63, 63, 63};
    int gaps [4] = '{33, 40, 64, 120};
    int held_targets [3] = '{2, 3, 1};
    longint first_bucket [PORTS];
    longint held;
    longint quiet_from;
    int gap;
    for (int p = 0; p < PORTS; p++) first_bucket[p] = model_current[p];
    for (int trial = 0; trial < 48; trial++) begin
      if (trial % 4 == 3) begin
        for (int p = 0; p < PORTS; p++) begin
          queue_event(p, flow_event_word(224 + trial % 32, offsets[(trial + 7) % 16] << shift_value[p], 1), 1);
        end
        wait_cycles(30);
        for (int p = 0; p < PORTS; p++) credit_owed[p] += 2;
        wait_flows_sent();
        wait_cycles(trial / 4 % 6);
        gap = EVENT_QUIET + 1;
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          held = credits_accepted[p] - decisions_seen[p];
          if (held < held_targets[trial % 4]) credit_owed[p] += held_targets[trial % 4] - int'(held);
        end
        while (credit_owed[0] + credit_owed[1] + credit_owed[2] + credit_owed[3] != 0) @(negedge core_clk);
        wait_cycles(2);
        gap = gaps[(trial + trial / 4) % 4];
      end

      // the word is accepted two cycles after it is queued
      quiet_from = 0;
      for (int p = 0; p < PORTS; p++) if (last_word_cycle[p] > quiet_from) quiet_from = last_word_cycle[p];
      while (cycle < quiet_from + gap - 2) @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        event_trial_armed[p] = 1;
        queue_event(p, flow_event_word(192 + trial % 32, offsets[trial % 16] << shift_value[p], 1), 1);
      end
      wait_event_trials();
    end
    for (int p = 0; p < PORTS; p++) begin
      if (model_current[p] - first_bucket[p] < 2048) begin
        fail($sformatf("port %0d: event trials moved C by %0d buckets, less than a lap", p,
                       model_current[p] - first_bucket[p]));
      end
    end
    $display("FIGURE event_to_decision_cycles %0d", event_latency_max);
  endtask

  // RANDOM TRAFFIC ON EVERY STREAM
  task automatic run_random(int rounds, int length, int profile, int long_lows);
    for (int p = 0; p < PORTS; p++) begin
      int shift = int'(pick(MAX_SHIFT + 1));
      int horizon = 1 + int'(pick(63));
      configure(p, REG_SHIFT, 0, shift);
      configure(p, REG_HORIZON, 0, horizon);
      for (int flow = 0; flow < 24; flow++) configure(p, REG_WEIGHT, int'(pick(256)), 1 + int'(pick(4)));
    end
    settle(24);
    for (int p = 0; p < PORTS; p++) begin
      order_on[p] = 1;
      have_last_bucket[p] = 0;
    end
    for (int round = 0; round < rounds; round++) begin
      phase = round + 1;
      start_random(4'hF, profile);
      for (int p = 0; p < PORTS; p++) begin
        if (long_lows != 0) set_ready(p, READY_BURSTY, long_lows);
        if (round % 2 == 1) credit_rate[p] = 100;
      end
      // credits held back in every other stretch of 500 cycles, so that events are filed with no
      // decision due and their buckets can be predicted
      for (int stretch = 0; stretch < length / 500; stretch++) begin
        for (int p = 0; p < PORTS; p++) credit_pause[p] = stretch % 2;
        wait_cycles(500);
      end
      for (int p = 0; p < PORTS; p++) credit_pause[p] = 0;
      wait_cycles(length % 500);
      quiesce();
      audit();
      for (int p = 0; p < PORTS; p++) begin
        event_rate[p] = 0;
        for (int register = 0; register < 16; register++) begin
          queue_config(p, config_request(2, register, 0, 0), 0, '0);
        end
      end
      settle(24);
    end
  endtask

  // RUNS OF ONE-ENTRY BUCKETS WITH FLOWS FILED FAR AHEAD
  // At shift 0 right after reset, flows 0 to 119 fill buckets 10 to 248 one each. Credits then
  // come one per cycle, and from the first of them one more flow is filed every interval cycles,
  // 257 buckets or more ahead of V. Lengths rise by step, so the far flows leave in the order of
  // their events, after the whole run.
  task automatic run_far_round(int interval, int far_count, int far_length, int step);
    int far_flow;
    longint span;
    longint started;
    bit busy;
    for (int p = 0; p < PORTS; p++) begin
      configure(p, REG_SHIFT, 0, 0);
    end
    settle(24);
    for (int p = 0; p < PORTS; p++) begin
      for (int flow = 0; flow < 120; flow++) begin
        queue_event(p, flow_event_word(flow, 10 + 2 * flow, 1), 1);
      end
    end
    settle(40);

    // credits and far inserts
    for (int p = 0; p < PORTS; p++) begin
      for (int flow = 0; flow < 120; flow++) begin
        expect_queue[p].push_back({1'b0, 7'(10 + 2 * flow), 8'(flow)});
      end
      credit_owed[p] = 120 + far_count + 2;
    end
    log_on = 1;
    for (int i = 0; i < far_count * interval; i++) begin
      if (i % interval == 0) begin
        far_flow = 128 + i / interval;
        for (int p = 0; p < PORTS; p++) begin
          queue_event(p, flow_event_word(far_flow, far_length + step * (i / interval), 1), 1);
        end
      end
      @(negedge core_clk);
    end
    started = cycle;
    do begin
      @(negedge core_clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++) if (pending_flows[p] != 0) busy = 1;
    end while (busy && cycle - started < 2000);
    log_on = 0;

    // one decision per cycle, far flows after the run in order
    for (int p = 0; p < PORTS; p++) begin
      if (logged_cycle[p].size() != 120 + far_count) begin
        fail($sformatf("port %0d: %0d decisions, expected %0d", p, logged_cycle[p].size(), 120 + far_count));
        continue;
      end
      span = logged_cycle[p][119] - logged_cycle[p][0] + 1;
      $display("port %0d: 120 decisions through one-entry buckets with a far insert every %0d cycles took %0d cycles",
               p, interval, span);
      if (span != 120) begin
        fail($sformatf("port %0d: 120 decisions through one-entry buckets with a far insert every %0d cycles took %0d cycles, expected 120",
                       p, interval, span));
      end
      for (int i = 0; i < far_count; i++) begin
        if (logged_flow[p][120 + i] != 128 + i) begin
          fail($sformatf("port %0d: decision %0d is flow %0d, expected far flow %0d", p, 121 + i,
                         logged_flow[p][120 + i], 128 + i));
        end
      end
    end
    quiesce();
  endtask

  task automatic run_far_inserts();
    phase = 1;
    run_far_round(8, 8, 300, 0);
    reset_design();
    phase = 2;
    run_far_round(4, 30, 257, 17);
  endtask

  // BACKLOGGED PORT ACROSS GROUPS OF 256 BUCKETS
  // Every flow of every port is backlogged at shift 4 and filed again as soon as it is decided,
  // 512 to 1,511 bytes on (32 to 94 buckets ahead), so C crosses a group of 256 buckets about
  // every 1,000 decisions. Each round starts from reset with new lengths.
  task automatic run_backlog_groups(int rounds, int warmup, int window_length);
    longint window_start;
    longint lowest;
    longint lowest_end;
    longint count;
    longint first_bucket [PORTS];
    for (int round = 0; round < rounds; round++) begin
      phase = round + 1;
      if (round != 0) reset_design();
      for (int p = 0; p < PORTS; p++) begin
        order_on[p] = 1;
        have_last_bucket[p] = 0;
        for (int flow = 0; flow < FLOWS; flow++) begin
          queue_event(p, flow_event_word(flow, RESEND_LENGTH_LOW + int'(pick(RESEND_LENGTH_SPAN)), 1), 1);
        end
      end
      settle(24);
      resend_on = 1;
      for (int p = 0; p < PORTS; p++) credit_flood[p] = 1;
      wait_cycles(warmup);

      // decisions in every window of 1,000 cycles
      for (int p = 0; p < PORTS; p++) begin
        decision_totals[p].delete();
        first_bucket[p] = model_current[p];
      end
      window_start = cycle;
      for (int i = 0; i <= window_length; i++) begin
        for (int p = 0; p < PORTS; p++) decision_totals[p].push_back(decisions_seen[p]);
        @(negedge core_clk);
      end
      for (int p = 0; p < PORTS; p++) begin
        lowest = RATE_WINDOW + 1;
        lowest_end = 0;
        for (int i = RATE_WINDOW; i <= window_length; i++) begin
          count = decision_totals[p][i] - decision_totals[p][i - RATE_WINDOW];
          if (count < lowest) begin
            lowest = count;
            lowest_end = window_start + i;
          end
        end
        $display("port %0d: at least %0d decisions in every %0d cycles of %0d, C moved %0d buckets", p, lowest,
                 RATE_WINDOW, window_length, model_current[p] - first_bucket[p]);
        if (lowest < RATE_WINDOW) begin
          fail($sformatf("port %0d: %0d decisions in the %0d cycles to cycle %0d, expected %0d", p, lowest,
                         RATE_WINDOW, lowest_end, RATE_WINDOW));
        end
      end
      resend_on = 0;
      for (int p = 0; p < PORTS; p++) credit_flood[p] = 0;
      quiesce();
    end
  endtask

  // SHORT RESETS AROUND A SHIFT APPLY
  // Port 0 is idle when a SHIFT write of 5 is accepted in cycle t, and core_rst_n is low for one
  // or two cycles from cycle t + 13, t + 14 or t + 15, close to the cycle in which the write is
  // applied. Before that the port leaves a weight, a last tag far ahead, V, counters and an error
  // for the reset to clear.
  task automatic run_short_reset(int length, int offset);
    longint accepted;

    // state for the reset to clear
    exact_on[0] = 0;
    configure(0, REG_WEIGHT, 7, 3);
    queue_config(0, config_request(2, 3, 0, 0), 1, 16'hC000);
    queue_event(0, flow_event_word(3, 1000, 1), 1);
    settle(24);
    credit_owed[0] = 1;
    settle(24);

    // shift write, then reset
    queue_config(0, config_request(1, REG_SHIFT, 0, 5), 0, '0);
    while (requests[0].size() == 0) @(negedge core_clk);
    accepted = longint'(requests[0][0].accepted);
    while (cycle < accepted + offset - 1) @(negedge core_clk);
    start_reset(length);

    // A credit and the reads are offered as reset ends, and each is taken in the first cycle
    // that its ready is high.
    credit_owed[0] = 1;
    queue_config(0, config_request(2, REG_COUNT_HIGH, 0, 0), 1, 16'h8000);
    queue_config(0, config_request(2, REG_SHIFT, 0, 0), 1, 16'h8004);
    queue_config(0, config_request(2, REG_HORIZON, 0, 0), 1, 16'h87FF);
    queue_config(0, config_request(2, REG_EVENT_COUNT, 0, 0), 1, 16'h8000);
    queue_config(0, config_request(2, REG_DECISION_COUNT, 0, 0), 1, 16'h8000);
    queue_config(0, config_request(2, REG_CREDIT_COUNT, 0, 0), 1, 16'h8001);
    queue_config(0, config_request(2, REG_ERROR_COUNT, 0, 0), 1, 16'h8000);
    settle(24);

    // Flow 5 lies in C, so the held credit sends it without moving V. Flow 7 has inverse
    // weight 1 again, and flow 3 starts at V = 0.
    exact_on[0] = 1;
    expect_queue[0].push_back({1'b0, 7'd0, 8'd5});
    expect_queue[0].push_back({1'b0, 7'd1, 8'd7});
    expect_queue[0].push_back({1'b0, 7'd1, 8'd200});
    expect_queue[0].push_back({1'b0, 7'd3, 8'd3});
    expect_queue[0].push_back({1'b0, 7'd10, 8'd1});
    queue_event(0, flow_event_word(5, 8, 1), 1);
    queue_event(0, flow_event_word(7, 16, 1), 1);
    queue_event(0, flow_event_word(200, 31, 1), 1);
    queue_event(0, flow_event_word(3, 48, 1), 1);
    queue_event(0, flow_event_word(1, 160, 1), 1);
    while (event_words[0].size() != 0) @(negedge core_clk);
    wait_cycles(24);
    credit_owed[0] = 4;
    settle(24);

    // shift writes after reset
    queue_config(0, config_request(1, REG_SHIFT, 0, 5), 1, 16'h8000);
    queue_config(0, config_request(2, REG_SHIFT, 0, 0), 1, 16'h8005);
    queue_config(0, config_request(1, REG_SHIFT, 0, 4), 1, 16'h8000);
    settle(24);
  endtask

  task automatic run_short_resets();
    for (int length = 1; length <= 2; length++) begin
      for (int offset = 13; offset <= 15; offset++) begin
        phase = 3 * length + offset - 15;
        run_short_reset(length, offset);
      end
    end
  endtask

  // WEIGHT WRITE SHORTLY BEFORE A SHIFT WRITE
  // With no flow on any port, no credit held and decision0_ready low, port 0 takes a read of
  // EVENT_COUNT, a weight write and a SHIFT write back to back, the last in cycle t. The read's
  // response waits until decision0_ready is first high in cycle t + 16 - k, which for k above 18
  // comes before the read is accepted.
  task automatic run_weight_then_shift_case(int k);
    longint queued;
    longint rise;
    longint accepted;
    longint checks;
    int shift = (k % 2 == 0) ? 5 : 4;
    int flow = 16 + k;
    int weight = 2 + k % 4;
    set_ready(0, READY_LOW, 0);
    while (!event_ready[0]) @(negedge core_clk);
    wait_cycles(24);

    // three words back to back, and decision0_ready high from cycle t + 16 - k
    queued = cycle + 10;
    rise = queued + 18 - k;
    accepted = -1;
    while (cycle <= rise || accepted < 0) begin
      if (cycle == rise) set_ready(0, READY_HIGH, 0);
      if (cycle == queued) begin
        queue_config(0, config_request(2, REG_EVENT_COUNT, 0, 0), 0, '0);
        queue_config(0, config_request(1, REG_WEIGHT, flow, weight), 1, 16'h8000);
        queue_config(0, config_request(1, REG_SHIFT, 0, shift), 1, 16'h8000);
      end
      @(negedge core_clk);
      if (accepted < 0 && settle_left[0] == SHIFT_SETTLE) accepted = last_word_cycle[0];
      if (cycle > queued + 40) break;
    end
    if (accepted != queued + 4) begin
      fail($sformatf("port 0: SHIFT write accepted in cycle %0d, expected %0d, right behind the read and the weight write",
                     accepted, queued + 4));
      set_ready(0, READY_HIGH, 0);
    end
    settle(24);

    // new shift, no error, and the weight through a later flow's bucket
    queue_config(0, config_request(2, REG_SHIFT, 0, 0), 1, 16'h8000 | 16'(shift));
    queue_config(0, config_request(2, REG_ERROR_COUNT, 0, 0), 0, '0);
    settle(24);
    checks = bucket_checks[0];
    queue_event(0, flow_event_word(flow, 64, 1), 1);
    settle(24);
    credit_owed[0] = 1;
    settle(24);
    if (bucket_checks[0] != checks + 1) begin
      fail($sformatf("port 0: the bucket of flow %0d after its weight write was not predicted", flow));
    end
  endtask

  task automatic run_weight_then_shift();
    for (int k = 0; k <= 24; k++) begin
      phase = k;
      run_weight_then_shift_case(k);
    end
  endtask

  // SUCCESSOR SEARCH CASES
  // Port 0 runs at shift 0 with inverse weight 1, so an event of length n files its flow n buckets
  // ahead of V, clamped at HORIZON 2047. Every case starts from reset, logs the decisions of port 0
  // and holds them to the buckets that the case filed. An insert that races a decision has no exact
  // bucket, because it may meet any V reached so far or be filed in the C of its commit.
  task automatic begin_search_case(bit exact);
    reset_design();
    configure(0, REG_SHIFT, 0, 0);
    settle(24);
    for (int f = 0; f < FLOWS; f++) begin
      case_bucket[f] = -1;
      case_lead[f] = -1;
    end
    exact_on[0] = exact;
    log_on = 1;
  endtask

  // vtime -1 marks an insert that races a decision
  task automatic file_case_flow(int flow, int length, longint vtime);
    case_lead[flow] = (length > 2047) ? 2047 : length;
    case_bucket[flow] = (vtime < 0) ? -1 : vtime + case_lead[flow];
    queue_event(0, flow_event_word(flow, length, 1), 1);
  endtask

  task automatic expect_case(int flow);
    expect_queue[0].push_back({1'b0, 7'(case_bucket[flow]), 8'(flow)});
  endtask

  // Credits one per cycle, giving the cycle in which the last was accepted
  task automatic give_credits(int count, output longint last_accepted);
    longint previous = credits_accepted[0];
    credit_owed[0] += count;
    while (credits_accepted[0] < previous + count) @(negedge core_clk);
    last_accepted = cycle;
  endtask

  // Effective bucket of each logged decision, -1 when its bits match no bucket the flow can be in.
  // Returns the V in buckets after the last decision.
  function automatic longint resolve_case();
    longint vtime = 0;
    longint reached [$];
    longint found;
    int flow;
    case_found.delete();
    reached.push_back(0);
    for (int i = 0; i < logged_flow[0].size(); i++) begin
      flow = logged_flow[0][i];
      found = -1;
      if (case_bucket[flow] >= 0) begin
        if (7'(case_bucket[flow]) == logged_bits[0][i]) found = case_bucket[flow];
      end else if (case_lead[flow] >= 0) begin
        foreach (reached[k]) begin
          if (found < 0 && 7'(reached[k] + case_lead[flow]) == logged_bits[0][i]) found = reached[k] + case_lead[flow];
        end
        foreach (case_found[k]) begin
          if (found < 0 && case_found[k] >= 0 && 7'(case_found[k]) == logged_bits[0][i]) found = case_found[k];
        end
      end
      case_found.push_back(found);
      if (found > vtime) begin
        vtime = found;
        reached.push_back(vtime);
      end
    end
    return vtime;
  endfunction

  // Every filed flow sent once from a bucket it can be in, buckets in order within the reordering
  // bound, and flows of one bucket in the order of their events.
  function automatic void check_case(string name);
    int flow;
    int earlier;
    int filed = 0;
    string order = "";
    void'(resolve_case());
    for (int f = 0; f < FLOWS; f++) if (case_lead[f] >= 0) filed++;
    if (logged_flow[0].size() != filed) begin
      fail($sformatf("%s: %0d decisions for %0d filed flows", name, logged_flow[0].size(), filed));
    end
    for (int i = 0; i < logged_flow[0].size(); i++) begin
      flow = logged_flow[0][i];
      order = {order, $sformatf(" %0d:%0d", flow, case_found[i])};
      if (case_lead[flow] < 0) begin
        fail($sformatf("%s: decision of flow %0d, which the case did not file", name, flow));
      end else if (case_found[i] < 0) begin
        fail($sformatf("%s: flow %0d sent from bucket bits %0d, which match no bucket it can be filed in", name,
                       flow, logged_bits[0][i]));
      end
      for (int j = 0; j < i; j++) begin
        earlier = logged_flow[0][j];
        if (case_found[i] < 0 || case_found[j] < 0) continue;
        if (case_found[i] < case_found[j] && logged_clock[0][j] - accept_clock[0][flow] >= REORDER_BOUND) begin
          fail($sformatf("%s: flow %0d (bucket %0d) sent after flow %0d (bucket %0d), which left %0d cycles after its event",
                         name, flow, case_found[i], earlier, case_found[j], logged_clock[0][j] - accept_clock[0][flow]));
        end
        if (case_found[i] == case_found[j] && accept_sequence[0][flow] < accept_sequence[0][earlier]) begin
          fail($sformatf("%s: flow %0d left bucket %0d behind the later event of flow %0d", name, flow, case_found[i],
                         earlier));
        end
      end
    end
    $display("%s: flow:bucket in decision order%s", name, order);
  endfunction

  // C = 100 holds two flows and nothing else is filed, so the walk has run past bucket 101 when a
  // flow is filed there. Credits come one at a time on an empty decision path, or back to back.
  task automatic run_next_after_current(bit back_to_back);
    longint credit_cycle;
    begin_search_case(1);
    for (int f = 0; f < 3; f++) file_case_flow(f, 100, 0);
    settle(40);
    expect_case(0);
    give_credits(1, credit_cycle);
    settle(40);
    file_case_flow(3, 1, 100);
    settle(40);
    if (back_to_back) begin
      for (int f = 1; f < 4; f++) expect_case(f);
      give_credits(3, credit_cycle);
      settle(0);
      $display("current_then_next: credits back to back, flow 3 (bucket 101) sent %0d cycles after the last credit",
               logged_cycle[0][3] - credit_cycle);
    end else begin
      for (int f = 1; f < 4; f++) begin
        expect_case(f);
        measure_latency[0] = 1;
        give_credits(1, credit_cycle);
        settle(24);
        $display("current_then_next: flow %0d sent %0d cycles after its credit", f,
                 logged_cycle[0][f] - credit_cycle);
      end
    end
    quiesce();
    check_case(back_to_back ? "current_then_next, credits back to back" : "current_then_next, single credits");
  endtask

  // As above with a flow at 900, then a flow clamped at HORIZON 2047, which lands in bucket 99 one
  // lap ahead, in the leaf word of C.
  task automatic run_clamped_behind_current();
    longint credit_cycle;
    begin_search_case(1);
    for (int f = 0; f < 3; f++) file_case_flow(f, 100, 0);
    file_case_flow(4, 900, 0);
    settle(40);
    expect_case(0);
    give_credits(1, credit_cycle);
    settle(40);
    file_case_flow(5, 5000, 100);
    settle(40);
    expect_case(1);
    expect_case(2);
    expect_case(4);
    expect_case(5);
    give_credits(4, credit_cycle);
    settle(24);
    quiesce();
    check_case("clamped_behind_current");
  endtask

  // C = 96 with 97, 98, 99 and 101 filling the lookahead queue and a flow at 900. An insert into 105
  // must displace 900 and leave in its own place.
  task automatic run_insert_full_queue();
    longint credit_cycle;
    int buckets [7] = '{96, 96, 97, 98, 99, 101, 900};
    begin_search_case(1);
    for (int f = 0; f < 7; f++) file_case_flow(f, buckets[f], 0);
    settle(40);
    expect_case(0);
    give_credits(1, credit_cycle);
    settle(40);
    file_case_flow(7, 9, 96);
    settle(40);
    for (int f = 1; f < 6; f++) expect_case(f);
    expect_case(7);
    expect_case(6);
    give_credits(7, credit_cycle);
    settle(24);
    quiesce();
    check_case("insert_full_queue");
  endtask

  task automatic run_lookahead_inserts();
    phase = 1;
    run_next_after_current(0);
    phase = 2;
    run_next_after_current(1);
    phase = 3;
    run_clamped_behind_current();
    phase = 4;
    run_insert_full_queue();
  endtask

  // C = 50 holds 60 flows and the walk has handed on a flow at 300, when a flow is filed in the
  // empty bucket 200. Mode 0 files it after the walk has settled. Mode 1 files it delay cycles after
  // the flow at 300, which restarts the walk from C on an empty calendar. Mode 2 files it delay
  // cycles after credits start to come every cycle.
  task automatic run_skipped_insert(int mode, int delay);
    longint credit_cycle;
    begin_search_case(mode != 2);
    if (mode == 1) begin
      file_case_flow(0, 50, 0);
      settle(40);
      expect_case(0);
      give_credits(1, credit_cycle);
      settle(40);
      file_case_flow(100, 250, 50);
      wait_cycles(delay);
      file_case_flow(101, 150, 50);
      for (int f = 1; f <= 60; f++) file_case_flow(f, 0, 50);
      settle(40);
    end else begin
      for (int f = 0; f <= 60; f++) file_case_flow(f, 50, 0);
      file_case_flow(100, 300, 0);
      settle(40);
      expect_case(0);
      give_credits(1, credit_cycle);
      settle(40);
    end
    if (mode == 0) begin
      file_case_flow(101, 150, 50);
      settle(40);
    end
    if (mode == 2) begin
      credit_owed[0] = 62;
      wait_cycles(delay);
      file_case_flow(101, 150, -1);
    end else begin
      for (int f = 1; f <= 60; f++) expect_case(f);
      expect_case(101);
      expect_case(100);
      credit_owed[0] = 62;
    end
    settle(24);
    quiesce();
    check_case($sformatf("skipped_insert, mode %0d, delay %0d", mode, delay));
  endtask

  task automatic run_skipped_inserts();
    int delays [5] = '{0, 16, 32, 48, 60};
    phase = 1;
    run_skipped_insert(0, 0);
    for (int delay = 1; delay <= 8; delay++) begin
      phase = 1 + delay;
      run_skipped_insert(1, delay);
    end
    foreach (delays[i]) begin
      phase = 10 + i;
      run_skipped_insert(2, delays[i]);
    end
  endtask

  // One-entry buckets 10 and 30 take three credits back to back. An insert into bucket 20 is
  // accepted offset cycles from the first credit, so that its insert stages meet the decisions of
  // 10 and 30 at some offset. Buckets 60 and 70 wait without credits while a flow clamped at
  // HORIZON 2047 is filed behind C one lap ahead, and it must not pass them.
  task automatic run_straddle_insert(int offset);
    longint vtime;
    longint first_credit = -1;
    begin_search_case(0);
    file_case_flow(10, 10, 0);
    file_case_flow(30, 30, 0);
    file_case_flow(60, 60, 0);
    file_case_flow(70, 70, 0);
    settle(40);
    for (int step = -16; step <= 8; step++) begin
      if (step == offset) file_case_flow(20, 20, -1);
      if (step == 0) credit_owed[0] = 3;
      @(negedge core_clk);
      if (first_credit < 0 && credits_accepted[0] != 0) first_credit = cycle;
    end
    settle(40);
    $display("straddle_insert: flow 20 accepted %0d cycles from the first credit", accept_cycle[0][20] - first_credit);
    vtime = resolve_case();
    file_case_flow(99, 5000, vtime);
    settle(40);
    quiesce();
    check_case($sformatf("straddle_insert, offset %0d", offset));
  endtask

  task automatic run_straddle_inserts();
    for (int offset = -14; offset <= -3; offset++) begin
      phase = offset + 15;
      run_straddle_insert(offset);
    end
  endtask

  // One-entry buckets 10 to 20 (every other bucket) fill the lookahead queue, credits come every
  // cycle, decision0_ready is low for one cycle near the decision of 10, and a flow is filed in
  // bucket 10 close to the cycle in which it closes.
  task automatic run_reopen_full_queue(int offset, int ready_step);
    longint first_credit = -1;
    begin_search_case(0);
    for (int i = 0; i < 6; i++) file_case_flow(10 + 2 * i, 10 + 2 * i, 0);
    settle(40);
    for (int step = -16; step <= 12; step++) begin
      if (step == offset) file_case_flow(50, 10, -1);
      if (step == 0) credit_owed[0] = 7;
      if (step == ready_step) set_ready(0, READY_LOW, 0);
      if (step == ready_step + 1) set_ready(0, READY_HIGH, 0);
      @(negedge core_clk);
      if (first_credit < 0 && credits_accepted[0] != 0) first_credit = cycle;
    end
    settle(40);
    $display("reopen_full_queue: flow 50 accepted %0d cycles from the first credit", accept_cycle[0][50] - first_credit);
    quiesce();
    check_case($sformatf("reopen_full_queue, offset %0d, ready low at step %0d", offset, ready_step));
  endtask

  task automatic run_reopen_full_queues();
    for (int drop = 0; drop < 2; drop++) begin
      for (int offset = -11; offset <= -4; offset++) begin
        phase = 8 * drop + offset + 12;
        run_reopen_full_queue(offset, 4 + 3 * drop);
      end
    end
  endtask

  // A read is accepted with decision0_ready low, so its response waits, then a WEIGHT write, a flow
  // event and a SHIFT write. decision0_ready rises rise cycles after the read. The write must be
  // refused, because the flow is in the calendar. The settle length is printed as a figure.
  task automatic run_flow_behind_weight(int rise);
    longint accepted [$];
    longint crossed [$];
    longint start;
    longint write_cycle;
    longint high_cycle = -1;
    longint seen_responses;
    longint seen_word;
    reset_design();
    exact_on[0] = 0;
    set_ready(0, READY_LOW, 0);
    while (!event_ready[0]) @(negedge core_clk);
    wait_cycles(24);
    queue_config(0, config_request(2, REG_EVENT_COUNT, 0, 0), 1, 16'h8000);
    queue_config(0, config_request(1, REG_WEIGHT, 41, 3), 1, 16'h8000);
    queue_event(0, flow_event_word(41, 64, 1), 1);
    queue_config(0, config_request(1, REG_SHIFT, 0, 5), 1, 16'hC000);
    start = cycle;
    seen_word = last_word_cycle[0];
    seen_responses = responses_seen[0];
    while (cycle < start + 300 && (high_cycle < 0 || crossed.size() < 3)) begin
      @(negedge core_clk);
      if (last_word_cycle[0] != seen_word) begin
        seen_word = last_word_cycle[0];
        accepted.push_back(seen_word);
      end
      if (responses_seen[0] != seen_responses) begin
        seen_responses = responses_seen[0];
        crossed.push_back(cycle);
      end
      if (accepted.size() != 0 && cycle == accepted[0] + rise - 2) set_ready(0, READY_HIGH, 0);
      if (accepted.size() == 4 && cycle >= accepted[3] && event_ready[0]) high_cycle = cycle + 1;
    end
    if (accepted.size() != 4 || high_cycle < 0 || crossed.size() != 3) begin
      fail($sformatf("flow_behind_weight: %0d of 4 words accepted, %0d of 3 responses, event_ready high again: %0b",
                     accepted.size(), crossed.size(), high_cycle >= 0));
      set_ready(0, READY_HIGH, 0);
    end else begin
      write_cycle = accepted[3];
      $display("flow_behind_weight, rise %0d: words accepted at a + 0, %0d, %0d, %0d; responses cross at a + %0d, %0d, %0d",
               rise, accepted[1] - accepted[0], accepted[2] - accepted[0], accepted[3] - accepted[0],
               crossed[0] - accepted[0], crossed[1] - accepted[0], crossed[2] - accepted[0]);
      $display("FIGURE flow_behind_weight_ready_low_cycles %0d", high_cycle - write_cycle - 1);
    end
    settle(24);
    if (pending_flows[0] != 1) begin
      fail($sformatf("flow_behind_weight: %0d flows in the calendar after the SHIFT write, expected 1", pending_flows[0]));
    end
    quiesce();
  endtask

  task automatic run_flows_behind_weight();
    phase = 1;
    run_flow_behind_weight(10);
    phase = 2;
    run_flow_behind_weight(30);
  endtask

  // INSERTS BEHIND THE SUCCESSOR SEARCH
  // At shift 0 from reset flow 0 is sent from bucket 57, which leaves V and C there with no credit
  // held. A run of one-entry buckets is filed at 67 onward, spacing buckets apart, and after 40
  // quiet cycles credits come one per cycle. Flow 200 is offered delay cycles after the first
  // credit, and the V it meets is the highest bucket of the decisions that crossed by five cycles
  // after its acceptance. Each port takes a case of its own.
  localparam int NEAR_START = 57;
  localparam int NEAR_FLOW = 200;

  // Cycles that the case may lose, from the buckets that C can hold when the insert is filed. Its
  // filing lies between its acceptance and 22 cycles later, so C is the bucket of a decision that
  // crossed in that span. An insert filed in C or behind it costs nothing, and so does one that
  // joins a bucket still holding its flow or opens a bucket with six or more nonempty buckets
  // between C and it.
  function automatic int near_allowance(longint target, longint early, longint late, int spacing, int count);
    int between = 0;
    longint bucket;
    if (target <= early) return 0;
    if (target <= late) return 1;
    for (int i = 0; i < count; i++) begin
      bucket = NEAR_START + 10 + spacing * i;
      if (bucket == target) return 0;
      if (bucket > late && bucket < target) between++;
    end
    return (between >= 6) ? 0 : 1;
  endfunction

  task automatic run_near_round(int count, int spacing [PORTS], int length [PORTS], int delay [PORTS],
                                string name);
    longint first_credit [PORTS];
    longint accepted;
    longint vtime;
    longint early;
    longint late;
    longint target;
    longint bucket;
    longint span;
    longint started;
    int allowance;
    int flow;
    int run;
    int gap_first;
    int gap_last;
    bit busy;
    bit matched;
    reset_design();
    for (int p = 0; p < PORTS; p++) begin
      configure(p, REG_SHIFT, 0, 0);
    end
    settle(24);
    for (int p = 0; p < PORTS; p++) begin
      queue_event(p, flow_event_word(0, NEAR_START, 1), 1);
    end
    settle(24);
    for (int p = 0; p < PORTS; p++) begin
      expect_queue[p].push_back({1'b0, 7'(NEAR_START), 8'd0});
      credit_owed[p] = 1;
    end
    wait_flows_sent();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < count; i++) begin
        queue_event(p, flow_event_word(1 + i, 10 + spacing[p] * i, 1), 1);
      end
    end
    settle(40);

    // credits and the insert
    log_on = 1;
    for (int p = 0; p < PORTS; p++) begin
      first_credit[p] = -1;
      credit_owed[p] = count + 1;
    end
    for (int step = 0; step < 12; step++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (step == delay[p]) queue_event(p, flow_event_word(NEAR_FLOW, length[p], 1), 1);
      end
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (first_credit[p] < 0 && credits_accepted[p] > 1) first_credit[p] = cycle;
      end
    end
    started = cycle;
    do begin
      @(negedge core_clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++) if (pending_flows[p] != 0) busy = 1;
    end while (busy && cycle - started < 2000);
    log_on = 0;

    // one decision per cycle, but for the cycle that an insert behind the search may cost
    for (int p = 0; p < PORTS; p++) begin
      accepted = accept_cycle[p][NEAR_FLOW];
      if (logged_cycle[p].size() != count + 1) begin
        fail($sformatf("%s, port %0d: %0d decisions, expected %0d", name, p, logged_cycle[p].size(), count + 1));
        continue;
      end
      if (accepted - first_credit[p] != delay[p]) begin
        fail($sformatf("%s, port %0d: flow %0d accepted %0d cycles after the first credit, the case asks for %0d", name, p,
                       NEAR_FLOW, accepted - first_credit[p], delay[p]));
      end
      vtime = NEAR_START;
      early = NEAR_START;
      late = NEAR_START;
      run = 0;
      for (int i = 0; i <= count; i++) begin
        flow = logged_flow[p][i];
        if (flow == NEAR_FLOW) continue;
        run++;
        if (flow != run) begin
          fail($sformatf("%s, port %0d: decision %0d of the run is flow %0d, expected flow %0d", name, p, run, flow, run));
          break;
        end
        bucket = NEAR_START + 10 + spacing[p] * (flow - 1);
        if (logged_cycle[p][i] <= accepted + 5) vtime = bucket;
        if (logged_cycle[p][i] <= accepted) early = bucket;
        if (logged_cycle[p][i] <= accepted + EVENT_LATENCY_OTHER) late = bucket;
      end
      target = vtime + length[p];
      allowance = near_allowance(target, early, late, spacing[p], count);
      matched = 0;
      for (int i = 0; i <= count; i++) begin
        if (logged_flow[p][i] != NEAR_FLOW) continue;
        if (logged_bits[p][i] == 7'(target)) matched = 1;
        for (longint b = target; b <= late; b++) begin
          if (logged_bits[p][i] == 7'(b)) matched = 1;
        end
        if (!matched) begin
          fail($sformatf("%s, port %0d: flow %0d sent from bucket bits %0d, its event at V = %0d files it in bucket %0d",
                         name, p, NEAR_FLOW, logged_bits[p][i], vtime, target));
        end
      end
      span = logged_cycle[p][count] - logged_cycle[p][0] + 1;
      if (span > count + 1 + allowance) begin
        gap_first = -1;
        gap_last = -1;
        for (int i = 1; i <= count; i++) begin
          if (logged_cycle[p][i] != logged_cycle[p][i - 1] + 1 && gap_first < 0) begin
            gap_first = int'(logged_cycle[p][i - 1] + 1 - first_credit[p]);
            gap_last = int'(logged_cycle[p][i] - 1 - first_credit[p]);
          end
        end
        fail($sformatf("%s, port %0d: %0d decisions with flow %0d filed in bucket %0d (V %0d, offered at c + %0d) took %0d cycles, at most %0d; first gap c + %0d to c + %0d",
                       name, p, count + 1, NEAR_FLOW, target, vtime, delay[p], span, count + 1 + allowance, gap_first,
                       gap_last));
      end
      if (verbose) begin
        $display("%s, port %0d: bucket %0d, allowance %0d, %0d decisions in %0d cycles", name, p, target, allowance,
                 count + 1, span);
      end
    end
    quiesce();
  endtask

  task automatic run_behind_search_insert();
    int spacing [PORTS] = '{4, 4, 4, 4};
    int length [PORTS] = '{54, 54, 54, 54};
    int delay [PORTS] = '{4, 4, 4, 4};
    phase = 1;
    run_near_round(60, spacing, length, delay, "behind_search_insert");
  endtask

  // Spacings from 1 to 16 buckets, lengths of 40 buckets and one to twelve spacings, offered 0, 2
  // or 6 cycles after the first credit, four cases to a round.
  task automatic run_behind_search_sweep();
    int offsets [3] = '{0, 2, 6};
    int spacing [PORTS];
    int length [PORTS];
    int delay [PORTS];
    int index = 0;
    for (int s = 1; s <= 16; s++) begin
      for (int j = 1; j <= 12; j++) begin
        foreach (offsets[k]) begin
          spacing[index % PORTS] = s;
          length[index % PORTS] = 40 + s * j;
          delay[index % PORTS] = offsets[k];
          index++;
          if (index % PORTS == 0) begin
            phase = index / PORTS;
            run_near_round(64, spacing, length, delay, $sformatf("behind_search_sweep, spacing %0d", s));
          end
        end
      end
    end
  endtask

  // LATE INSERTS AHEAD OF FOUND BUCKETS
  // At shift 0 from reset, bucket 100 holds current flows and later holds one-entry buckets. One
  // credit sends flow 0, so that C is 100 and the search has found the later buckets, and with no
  // credit held flow 50 is filed in the empty bucket inserted. Credits come 60 cycles later, so
  // every flow was accepted 40 or more cycles before any decision and the order is exact.
  task automatic run_late_insert(int current_flows, int later [$], int inserted);
    int order [$];
    int buckets [$];
    reset_design();
    for (int p = 0; p < PORTS; p++) begin
      configure(p, REG_SHIFT, 0, 0);
      exact_on[p] = 1;
    end
    settle(24);
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < current_flows; f++) queue_event(p, flow_event_word(f, 100, 1), 1);
      foreach (later[i]) queue_event(p, flow_event_word(10 + i, later[i], 1), 1);
    end
    settle(40);
    for (int p = 0; p < PORTS; p++) begin
      expect_queue[p].push_back({1'b0, 7'd100, 8'd0});
      credit_owed[p] = 1;
    end
    settle(40);
    for (int p = 0; p < PORTS; p++) queue_event(p, flow_event_word(50, inserted - 100, 1), 1);
    settle(60);

    // expected order
    for (int f = 1; f < current_flows; f++) begin
      order.push_back(f);
      buckets.push_back(100);
    end
    foreach (later[i]) begin
      if (later[i] > inserted && (i == 0 || later[i - 1] < inserted)) begin
        order.push_back(50);
        buckets.push_back(inserted);
      end
      order.push_back(10 + i);
      buckets.push_back(later[i]);
    end
    if (later[later.size() - 1] < inserted) begin
      order.push_back(50);
      buckets.push_back(inserted);
    end
    for (int p = 0; p < PORTS; p++) begin
      foreach (order[i]) expect_queue[p].push_back({1'b0, 7'(buckets[i]), 8'(order[i])});
      credit_owed[p] = order.size();
    end
    settle(24);
    quiesce();
  endtask

  task automatic run_late_inserts();
    phase = 1;
    run_late_insert(3, '{110, 120, 130}, 105);
    phase = 2;
    run_late_insert(3, '{110, 120, 130}, 125);
    phase = 3;
    run_late_insert(1, '{110, 120, 130}, 105);
    phase = 4;
    run_late_insert(1, '{110, 120, 130}, 115);
    phase = 5;
    run_late_insert(2, '{110}, 105);
    phase = 6;
    run_late_insert(1, '{110, 120}, 105);
    phase = 7;
    run_late_insert(2, '{110, 120, 130, 140, 150}, 105);
    phase = 8;
    run_late_insert(2, '{110, 120, 130, 140, 150}, 135);
  endtask

  // SUMMARY AND VERDICT
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("run %s: %0d cycles", test_name, cycle);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d events, %0d filings, %0d credits, %0d decisions, %0d matched the model, %0d order checks, %0d buckets predicted, %0d responses, %0d refused",
               p, events_accepted[p], flow_filings[p], credits_accepted[p], decisions_seen[p], exact_matches[p],
               order_checks[p], bucket_checks[p], responses_seen[p], errors_seen[p]);
    end
    if (latency_samples != 0) $display("credit to decision: %0d trials, at most %0d cycles", latency_samples, latency_max);
    if (event_latency_samples != 0) begin
      $display("event to decision on an idle port: %0d trials, at most %0d cycles", event_latency_samples,
               event_latency_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": begin
        run_bucket_runs(8, 0, 7);
        run_workload();
      end
      "random": run_random(3, 5000, PROFILE_CONFIG | PROFILE_READY | PROFILE_VALID, 0);
      "backpressure": run_random(3, 4000, PROFILE_VALID, 25);
      "far_inserts": run_far_inserts();
      "backlog_groups": run_backlog_groups(3, 1000, 4000);
      "short_reset": run_short_resets();
      "weight_then_shift": run_weight_then_shift();
      "lookahead_inserts": run_lookahead_inserts();
      "skipped_insert": run_skipped_inserts();
      "straddle_insert": run_straddle_inserts();
      "reopen_full_queue": run_reopen_full_queues();
      "flow_behind_weight": run_flows_behind_weight();
      "behind_search_insert": run_behind_search_insert();
      "behind_search_sweep": run_behind_search_sweep();
      "late_insert_order": run_late_inserts();
      "leaf_positions": run_leaf_positions();
      default: begin
        for (int p = 0; p < PORTS; p++) exact_on[p] = 1;
        run_program(name);
      end
    endcase
  endtask

  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) random_state = 1;
    cycle_limit = 400000;
    for (int p = 0; p < PORTS; p++) begin
      event_valid[p] = 1'b0;
      event_data[p] = '0;
      credit_valid[p] = 1'b0;
      decision_ready[p] = 1'b0;
      exact_on[p] = 0;
      order_on[p] = 0;
      ready_mode[p] = READY_HIGH;
      event_rate[p] = 0;
      flow_filings[p] = 0;
      responses_seen[p] = 0;
      exact_matches[p] = 0;
      order_checks[p] = 0;
      bucket_checks[p] = 0;
      credit_pause[p] = 0;
      port_clock[p] = 0;
      race_cases[p] = 0;
      race_pattern[p] = '0;
      last_decision_valid[p] = 0;
      awaiting_event_ready[p] = 0;
      awaiting_credit_ready[p] = 0;
    end
    clear_state();
    reset_design();

    // tests of the run, joined by plus signs, each from a reset of its own
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        if (first != 0) begin
          for (int p = 0; p < PORTS; p++) begin
            exact_on[p] = 0;
            order_on[p] = 0;
          end
          reset_design();
        end
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    finish_run();
  end

endmodule
