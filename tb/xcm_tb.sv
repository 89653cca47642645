// Self-checking top-level testbench of xcm, driven by the step files in tests/cases
//
// We apply the steps of one run in order, so events are accepted in the model's
// order, and check every response against the model's expectation in acceptance
// order. Deadlines and timeouts are checked at run time against tick counts that
// we derive from TICK_PERIOD, the cycle count and calibration arms.

`timescale 1ns / 1ps

module xcm_tb;

  // step kinds and fields, as written by model/gen_cases.py
  localparam int EVENT = 8'h01;
  localparam int IDLE = 8'h02;
  localparam int REG_WRITE = 8'h03;
  localparam int REG_READ = 8'h04;
  localparam int QUIET = 8'h05;
  localparam int TMO_STALL = 8'h06;
  localparam int RSP_STALL = 8'h07;
  localparam int DRAIN = 8'h08;
  localparam int CALIBRATE = 8'h09;
  localparam int RESET = 8'h0A;
  localparam int ALIGN = 8'h0B;
  localparam int GAPS = 8'h0C;
  localparam int MEASURE = 8'h0D;
  localparam int LATENCY_REPORT = 8'h0E;
  localparam int RESET_MID = 8'h0F;
  localparam int RESUME = 8'h10;
  localparam int SWEEP = 8'h11;
  localparam int EXPECT_TMO = 8'h12;
  localparam int LATE_CHECK = 8'h13;
  localparam int WAIT = 8'h14;
  localparam int PORT_QUIET = 8'h15;
  localparam int LATE_BOUND = 8'h1C;
  localparam int GUARD_REACH = 8'h1D;
  localparam int WINDOW = 8'h1E;
  localparam int END = 8'hFF;

  localparam int MAX_STEPS = 65536;
  localparam int TCP = 0;
  localparam int RDMA = 1;

  localparam logic [3:0] OP_INSERT = 4'h1;
  localparam logic [3:0] OP_DELETE = 4'h3;
  localparam logic [3:0] OP_ARM = 4'h4;
  localparam logic [3:0] OP_DISARM = 4'h5;
  localparam logic [3:0] ST_OK = 4'h0;
  localparam logic [3:0] ST_NOT_FOUND = 4'h1;
  localparam logic [3:0] ST_FULL = 4'h3;
  localparam logic [3:0] ST_RANGE = 4'h4;
  localparam logic [3:0] ST_ILLEGAL = 4'hF;

  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_TICK_PERIOD = 16'h0008;
  localparam logic [31:0] TICK_PERIOD_RESET = 32'h3E7;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int READY_LIMIT = 400;
  localparam int UNCONTENDED_BOUND = 13;
  localparam int CONTENDED_BOUND = 20;
  localparam int BIG_DELAY = 12000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // clocks and ports

  real period_ns = 1.0;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 3.3;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic tcp_ev_valid = 1'b0;
  logic [95:0] tcp_ev_data = '0;
  logic rdma_ev_valid = 1'b0;
  logic [95:0] rdma_ev_data = '0;
  logic tcp_rsp_ready = 1'b1;
  logic rdma_rsp_ready = 1'b1;
  logic tmo_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [18:0] scan_in = '0;

  wire tcp_ev_ready;
  wire rdma_ev_ready;
  wire tcp_rsp_valid;
  wire [79:0] tcp_rsp_data;
  wire rdma_rsp_valid;
  wire [79:0] rdma_rsp_data;
  wire tmo_valid;
  wire [47:0] tmo_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [18:0] scan_out;

  xcm dut (
    .clk(clk),
    .rst_n(rst_n),
    .tcp_ev_valid(tcp_ev_valid),
    .tcp_ev_ready(tcp_ev_ready),
    .tcp_ev_data(tcp_ev_data),
    .rdma_ev_valid(rdma_ev_valid),
    .rdma_ev_ready(rdma_ev_ready),
    .rdma_ev_data(rdma_ev_data),
    .tcp_rsp_valid(tcp_rsp_valid),
    .tcp_rsp_ready(tcp_rsp_ready),
    .tcp_rsp_data(tcp_rsp_data),
    .rdma_rsp_valid(rdma_rsp_valid),
    .rdma_rsp_ready(rdma_rsp_ready),
    .rdma_rsp_data(rdma_rsp_data),
    .tmo_valid(tmo_valid),
    .tmo_ready(tmo_ready),
    .tmo_data(tmo_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options

  longint cycle = 0;
  longint reg_cycle = 0;
  string test_name = "opcodes";
  bit verbose = 1'b0;
  int unsigned seed = 1;
  logic [511:0] steps [0:MAX_STEPS-1];
  int errors = 0;

  // random numbers, xorshift64* so every simulator draws the same sequence

  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    logic [63:0] product;
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    product = rng_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // hashes of the interface specification, section Hashing

  function automatic logic [31:0] hash0(input logic [31:0] key);
    logic [31:0] a, b, c, d;
    a = key ^ (key << 5);
    b = {a[19:0], a[31:20]};
    c = b ^ (b << 8);
    d = {c[7:0], c[31:8]};
    return d ^ (d << 15);
  endfunction

  function automatic logic [31:0] hash1(input logic [31:0] key);
    logic [31:0] a, b, c, d;
    a = key ^ (key << 5);
    b = {a[17:0], a[31:18]};
    c = b ^ (b >> 13);
    d = {c[8:0], c[31:9]};
    return d ^ (d << 10);
  endfunction

  // clock and cycle phases
  //
  // Every handshake is sampled at the rising edge, with the values from before
  // the edge, and inputs change at the falling edge (the drive point). Cycle n
  // runs from edge n to edge n + 1, so a transfer sampled at the end of cycle n
  // happens at edge n + 1.

  event drive_point;
  event reg_drive_point;
  event reg_sample_point;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // The reset pins start high and fall a quarter cycle in, before the first clock
    // edge. Held low from time 0 they would give the synchronizer flops no falling
    // edge, and the simulator would keep their random start values until that edge.
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // reg_stretch_ns lengthens one low phase of reg_clk, which moves its phase against clk
  real reg_stretch_ns = 0.0;

  initial begin
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      if (!reg_clk && reg_stretch_ns > 0.0) begin
        #(reg_stretch_ns);
        reg_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      sample_core();
      cycle++;
      @(negedge clk);
      tcp_rsp_ready = stall_decision(rsp_mode[TCP], rsp_percent[TCP]);
      rdma_rsp_ready = stall_decision(rsp_mode[RDMA], rsp_percent[RDMA]);
      tmo_ready = stall_decision(tmo_mode, tmo_percent);
      for (int port = 0; port < 2; port++) begin
        if (rsp_mode[port] == 3) begin
          rsp_percent[port]--;
          if (rsp_percent[port] <= 0) rsp_mode[port] = 0;
        end
      end
      if (tmo_mode == 3) begin
        tmo_percent--;
        if (tmo_percent <= 0) tmo_mode = 0;
      end
      if (withdraw_pending) withdraw_offers();
      -> drive_point;
    end
  end

  initial begin
    forever begin
      @(posedge reg_clk);
      sample_register_port();
      reg_cycle++;
      -> reg_sample_point;
      @(negedge reg_clk);
      -> reg_drive_point;
    end
  end

  task automatic next_cycle();
    @(drive_point);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(drive_point);
  endtask

  // events in flight

  typedef struct {
    logic [31:0] key;
    logic [3:0] opcode;
    logic [59:0] argument;
    logic [3:0] status;
    logic armed;
    logic [28:0] context_value;
    logic [2:0] bank;
    logic range_alternative;
    int port;
    int tag;
    bit probe;
    longint accepted;
    longint presented;
    longint answered;
    logic [79:0] data;
    bit done;
    bit dropped;
    longint previous_transfer;
  } event_t;

  event_t events[int];
  int port_queue[2][$];
  int next_sequence = 0;
  int next_check = 0;
  event_t offer[2];
  bit offer_valid[2];
  bit offer_taken[2];
  bit pair_offer = 0;
  int accepted_count[2];
  int answered_full = 0;
  longint last_transfer[2];

  // responses and timeouts seen while stalled

  bit rsp_seen[2];
  longint rsp_first[2];
  logic [79:0] rsp_held[2];
  bit tmo_seen = 0;
  longint tmo_first = 0;
  logic [47:0] tmo_held = '0;
  int timeout_count = 0;
  longint last_tmo_stall = 0;

  // stalls

  int rsp_mode[2];
  int rsp_percent[2];
  int tmo_mode = 0;
  int tmo_percent = 0;
  int gap_percent = 0;

  // resets as seen by the checks

  bit core_in_reset = 1'b1;
  longint core_reset_at = 0;
  longint core_release_at = 0;
  bit reg_in_reset = 1'b1;
  bit ready_seen_after_reset = 1'b0;
  bit core_reset_hit = 1'b0;
  longint reg_reset_at = 0;

  // The port outputs may follow a reset only from the second or third edge after its
  // assertion, so up to the third edge the ports work as usual, transfers included, and
  // core_in_reset is set only after that edge's sample.
  localparam int RESET_EDGES = 3;
  bit core_reset_falling = 1'b0;
  bit hold_offers = 1'b0;
  bit withdraw_pending = 1'b0;

  // latency

  int latency_pair[4][4];
  int uncontended_worst = -1;
  int contended_worst = -1;
  int latency_worst = -1;
  int own_port_worst = -1;

  // timer tracking

  typedef struct {
    logic [31:0] key;
    int delay;
    int start;
    int deadline_count;
    logic [13:0] deadline;
    longint accepted;
    int quantum_min;
    bit on_grid;
    bit cancelled;
    longint cancel_answered;
    bit consumed;
    longint timed_out;
    longint answered;
    longint timeout_presented;
  } arm_t;

  arm_t arms[$];
  int arms_of_key[logic [31:0]][$];
  int latest_arm[logic [31:0]];
  logic [13:0] deadline_of[logic [31:0]];

  typedef struct {
    logic [31:0] key;
    logic [13:0] deadline;
    longint presented;
    longint transferred;
  } timeout_t;

  timeout_t unmatched[$];

  // responses and timeouts as transferred, for the built-in runs that look back at them
  bit logging = 1'b0;
  event_t answer_log[$];
  timeout_t timeout_log[$];
  int expect_timeout[logic [31:0]];
  int seen_timeout[logic [31:0]];
  int drained = 0;

  int tick_period = 1000;
  bit tick_enable = 1'b1;
  int ticks_min = 0;
  longint tick_min_next = NEVER;
  bit grid_valid = 1'b0;
  longint period_settled_at = 0;
  int pending_period = 1000;
  longint grid_low = 0;
  longint grid_high = 0;
  int grid_base = 0;
  int grid_period = 1000;
  bit late_check = 1'b0;
  longint lateness_worst = -NEVER;
  longint recent_timeouts[$];
  localparam int BURST_CYCLES = 12;
  int late_slack = 0;

  // grid: an uncontended ARM accepted at edge c sees bank time
  // grid_base + floor((c - g) / grid_period), with g in [grid_low, grid_high]
  function automatic int grid_tick(longint accepted, longint offset);
    longint delta;
    delta = accepted - offset;
    if (delta >= 0) return grid_base + int'(delta / grid_period);
    return grid_base + int'((delta - grid_period + 1) / grid_period);
  endfunction

  function automatic int unwrap(int modulo_value, int estimate);
    int delta;
    delta = (modulo_value - estimate) % 16384;
    if (delta < 0) delta += 16384;
    if (delta >= 8192) delta -= 16384;
    return estimate + delta;
  endfunction

  function automatic int time_estimate(longint at);
    if (grid_valid) return grid_tick(at, grid_low);
    return ticks_min;
  endfunction

  // earliest edge at which an arm can have expired
  function automatic longint earliest_expiry(arm_t arm);
    longint bound;
    bound = arm.accepted + longint'(arm.delay) * arm.quantum_min;
    if (arm.on_grid && grid_valid) begin
      longint on_grid;
      on_grid = grid_low + longint'(arm.deadline_count - grid_base) * grid_period;
      if (on_grid > bound) bound = on_grid;
    end
    return bound;
  endfunction

  function automatic void period_changed(int new_period);
    foreach (arms[index]) begin
      if (!arms[index].consumed && arms[index].quantum_min > new_period) arms[index].quantum_min = new_period;
    end
  endfunction

  // core sampling

  function automatic void sample_core();
    if (tick_enable && !core_in_reset && cycle >= tick_min_next) begin
      ticks_min++;
      tick_min_next += tick_period;
    end
    sample_event_port(TCP, tcp_ev_valid, tcp_ev_ready);
    sample_event_port(RDMA, rdma_ev_valid, rdma_ev_ready);
    if (pair_offer && offer_taken[RDMA] && !offer_taken[TCP] && !core_reset_falling)
      fail("pair split: RDMA event accepted before TCP event");
    sample_response_port(TCP, tcp_rsp_valid, tcp_rsp_ready, tcp_rsp_data);
    sample_response_port(RDMA, rdma_rsp_valid, rdma_rsp_ready, rdma_rsp_data);
    sample_timeout_port();
    if (!tmo_ready) last_tmo_stall = cycle;
    if (core_reset_falling) reset_falling_edge();
    if (!core_in_reset && !ready_seen_after_reset) begin
      if (tcp_ev_ready && rdma_ev_ready) ready_seen_after_reset = 1'b1;
      else if (cycle - core_release_at > READY_LIMIT && core_release_at > 0) begin
        fail($sformatf("event ports not ready %0d cycles after the core reset", READY_LIMIT));
        ready_seen_after_reset = 1'b1;
      end
    end
  endfunction

  // Up to the last edge an output may still rise or fall as in normal work, so it is
  // held low only from the next sample on.
  int reset_lost = 0;
  int reset_taken_late = 0;

  function automatic void reset_falling_edge();
    if (cycle < core_reset_at + RESET_EDGES - 1) return;
    reset_lost = 0;
    reset_taken_late = 0;
    foreach (events[index]) begin
      if (events[index].done) continue;
      reset_lost++;
      if (events[index].accepted > core_reset_at) reset_taken_late++;
    end
    core_reset_falling = 1'b0;
    core_in_reset = 1'b1;
    withdraw_pending = 1'b1;
    forget_core_state();
  endfunction

  function automatic void sample_event_port(int port, logic valid, logic ready);
    // low from the fourth edge after the assertion, at power-up as well
    if (core_in_reset && cycle >= core_reset_at + RESET_EDGES && ready !== 1'b0)
      fail($sformatf("%s event ready is %b during the core reset", port == TCP ? "TCP" : "RDMA", ready));
    if (valid && ready === 1'b1 && !offer_taken[port]) begin
      if (!offer_valid[port]) fail("bench: valid without an offer");
      else if (core_in_reset) fail("event accepted during the core reset");
      else accept(port);
    end
  endfunction

  function automatic void accept(int port);
    event_t entry;
    entry = offer[port];
    entry.accepted = cycle + 1;
    entry.done = 0;
    events[next_sequence] = entry;
    port_queue[port].push_back(next_sequence);
    next_sequence++;
    offer_taken[port] = 1'b1;
    accepted_count[port]++;
  endfunction

  function automatic void sample_response_port(int port, logic valid, logic ready, logic [79:0] data);
    if (core_in_reset) begin
      if (cycle >= core_reset_at + RESET_EDGES && valid !== 1'b0)
        fail($sformatf("%s response valid is %b during the core reset", port == TCP ? "TCP" : "RDMA", valid));
      rsp_seen[port] = 1'b0;
      return;
    end
    if (valid === 1'b1) begin
      if (!rsp_seen[port]) begin
        rsp_seen[port] = 1'b1;
        rsp_first[port] = cycle;
        rsp_held[port] = data;
      end else if (data !== rsp_held[port]) begin
        fail($sformatf("%s response changed while stalled: %h to %h", port == TCP ? "TCP" : "RDMA", rsp_held[port], data));
        rsp_held[port] = data;
      end
      if (ready) begin
        receive(port, data, rsp_first[port]);
        rsp_seen[port] = 1'b0;
      end
    end else begin
      if (valid !== 1'b0 && cycle > 2) fail("response valid is X");
      // a core reset may take back a response that was not transferred
      if (rsp_seen[port] && !core_reset_falling)
        fail($sformatf("%s response valid fell before the transfer", port == TCP ? "TCP" : "RDMA"));
      rsp_seen[port] = 1'b0;
    end
  endfunction

  function automatic void receive(int port, logic [79:0] data, longint presented);
    int sequence_number;
    if (port_queue[port].size() == 0) begin
      fail($sformatf("unexpected %s response %h", port == TCP ? "TCP" : "RDMA", data));
      return;
    end
    sequence_number = port_queue[port].pop_front();
    events[sequence_number].previous_transfer = last_transfer[port];
    last_transfer[port] = cycle;
    events[sequence_number].data = data;
    events[sequence_number].presented = presented;
    events[sequence_number].answered = cycle + 1;
    events[sequence_number].done = 1'b1;
    if (logging) answer_log.push_back(events[sequence_number]);
    check_in_order();
  endfunction

  function automatic void sample_timeout_port();
    if (core_in_reset) begin
      if (cycle >= core_reset_at + RESET_EDGES && tmo_valid !== 1'b0) fail($sformatf("timeout valid is %b during the core reset", tmo_valid));
      tmo_seen = 1'b0;
      return;
    end
    if (tmo_valid === 1'b1) begin
      if (!tmo_seen) begin
        tmo_seen = 1'b1;
        tmo_first = cycle;
        tmo_held = tmo_data;
      end else if (tmo_data !== tmo_held) begin
        fail($sformatf("timeout changed while stalled: %h to %h", tmo_held, tmo_data));
        tmo_held = tmo_data;
      end
      if (tmo_ready) begin
        timeout_t entry;
        entry.key = tmo_data[47:16];
        entry.deadline = tmo_data[13:0];
        entry.presented = tmo_first;
        entry.transferred = cycle + 1;
        if (tmo_data[15:14] !== 2'b00) fail($sformatf("timeout bits 15:14 not zero: %h", tmo_data));
        timeout_count++;
        if (logging) timeout_log.push_back(entry);
        unmatched.push_back(entry);
        match_timeouts();
        tmo_seen = 1'b0;
      end
    end else begin
      if (tmo_valid !== 1'b0 && cycle > 2) fail("timeout valid is X");
      if (tmo_seen && !core_reset_falling) fail("timeout valid fell before the transfer");
      tmo_seen = 1'b0;
    end
  endfunction

  // response checks, in acceptance order across both ports

  function automatic void check_in_order();
    while (events.exists(next_check) && events[next_check].done) begin
      if (!events[next_check].dropped) check_response(events[next_check]);
      events.delete(next_check);
      next_check++;
    end
  endfunction

  function automatic string describe(event_t entry);
    return $sformatf("%s key %h opcode %0h argument %h accepted at %0d (model: status %0h, bank %0d)",
                     entry.port == TCP ? "TCP" : "RDMA", entry.key, entry.opcode, entry.argument, entry.accepted,
                     entry.status, entry.bank);
  endfunction

  function automatic void check_response(event_t entry);
    logic [3:0] status;
    logic [31:0] key;
    logic armed;
    logic [13:0] deadline;
    logic [28:0] context_value;
    int latency;

    status = entry.data[79:76];
    key = entry.data[75:44];
    armed = entry.data[43];
    deadline = entry.data[42:29];
    context_value = entry.data[28:0];
    latency = int'(entry.presented - entry.accepted);
    if (verbose) $display("%0d: response %h latency %0d for %s", cycle, entry.data, latency, describe(entry));
    if (latency > latency_worst) latency_worst = latency;
    if (entry.tag == 1) begin
      logic [31:0] west, east;
      west = hash0(entry.key);
      east = hash1(entry.key);
      if (latency > latency_pair[west[31:30]][east[31:30]]) latency_pair[west[31:30]][east[31:30]] = latency;
      if (latency > uncontended_worst) uncontended_worst = latency;
    end
    if (entry.tag == 2 && latency > contended_worst) contended_worst = latency;
    // passed a stalled older event of the other port, so it waited for nothing
    if (entry.tag == 3 && latency > UNCONTENDED_BOUND)
      fail($sformatf("latency %0d over %0d cycles after passing a stalled event for %s", latency, UNCONTENDED_BOUND, describe(entry)));
    // held only by its own port, so it waits for nothing once the response before it has left
    if (entry.tag == 4) begin
      int gap;
      gap = int'(entry.presented - entry.previous_transfer);
      if (gap > own_port_worst) own_port_worst = gap;
      if (gap > UNCONTENDED_BOUND)
        fail($sformatf("response %0d cycles after the one before it on its port, over %0d, for %s",
                       gap, UNCONTENDED_BOUND, describe(entry)));
    end

    if ($isunknown(entry.data)) begin
      fail($sformatf("response with unknown bits %h for %s", entry.data, describe(entry)));
      return;
    end
    if (key !== entry.key) fail($sformatf("response key %h for %s", key, describe(entry)));
    if (status !== entry.status && !(entry.range_alternative && status == ST_RANGE)) begin
      fail($sformatf("status %0h, expected %0h, for %s", status, entry.status, describe(entry)));
      // an ARM taken where RANGE was expected still starts the timer that the timeout checks follow
      if (entry.opcode == OP_ARM && status == ST_OK) new_arm(entry, deadline);
      return;
    end
    if (status == ST_FULL) answered_full++;
    if (status == ST_NOT_FOUND || status == ST_FULL || status == ST_ILLEGAL) begin
      if (entry.data[43:0] !== '0) fail($sformatf("slice %h not zero for %s", entry.data[43:0], describe(entry)));
      return;
    end
    if (context_value !== entry.context_value)
      fail($sformatf("context %h, expected %h, for %s", context_value, entry.context_value, describe(entry)));

    if (entry.opcode == OP_INSERT && status == ST_OK) begin
      if (armed !== 1'b0 || deadline !== '0) fail($sformatf("inserted record armed %b deadline %h for %s", armed, deadline, describe(entry)));
      deadline_of[entry.key] = '0;
      latest_arm.delete(entry.key);
      return;
    end
    if (entry.opcode == OP_ARM && status == ST_OK) begin
      if (armed !== 1'b1) fail($sformatf("armed bit clear after ARM for %s", describe(entry)));
      new_arm(entry, deadline);
      return;
    end

    // the record as held: deadline from our own tracking, armed bit from the model where the timer cannot have run out
    if (!deadline_of.exists(entry.key)) fail($sformatf("bench lost the deadline of %s", describe(entry)));
    else if (deadline !== deadline_of[entry.key])
      fail($sformatf("deadline %h, expected %h, for %s", deadline, deadline_of[entry.key], describe(entry)));
    check_armed(entry, armed);

    if (status == ST_OK && (entry.opcode == OP_DISARM || entry.opcode == OP_DELETE)) begin
      cancel_arm(entry);
      if (entry.opcode == OP_DELETE) begin
        deadline_of.delete(entry.key);
        latest_arm.delete(entry.key);
      end
    end
  endfunction

  function automatic void check_armed(event_t entry, logic armed);
    bit must_be_set;
    bit must_be_clear;
    must_be_set = 1'b0;
    must_be_clear = 1'b0;
    if (entry.opcode == OP_DISARM && entry.status == ST_OK) must_be_clear = 1'b1;
    else if (entry.opcode == OP_ARM && entry.status == ST_OK) begin
      // refused for range where the model allowed it: the record as it was, from our own tracking
      if (!latest_arm.exists(entry.key) || arms[latest_arm[entry.key]].cancelled) must_be_clear = 1'b1;
      else if (!arms[latest_arm[entry.key]].consumed && entry.presented < earliest_expiry(arms[latest_arm[entry.key]]))
        must_be_set = 1'b1;
    end
    else if (!entry.armed) must_be_clear = 1'b1;
    else if (latest_arm.exists(entry.key)) begin
      arm_t arm;
      arm = arms[latest_arm[entry.key]];
      if (arm.consumed && arm.timed_out <= entry.accepted) must_be_clear = 1'b1;
      else if (!arm.consumed && entry.presented < earliest_expiry(arm)) must_be_set = 1'b1;
    end
    if (must_be_set && armed !== 1'b1) fail($sformatf("armed bit clear before the deadline for %s", describe(entry)));
    if (must_be_clear && armed !== 1'b0) fail($sformatf("armed bit set for %s", describe(entry)));
  endfunction

  function automatic void new_arm(event_t entry, logic [13:0] deadline);
    arm_t arm;
    int start;
    int delay;
    delay = int'(entry.argument[13:0]);
    start = unwrap(int'(deadline) - delay - 1, time_estimate(entry.accepted));
    cancel_arm(entry);
    arm.key = entry.key;
    arm.delay = delay;
    arm.start = start;
    arm.deadline_count = start + delay + 1;
    arm.deadline = deadline;
    arm.accepted = entry.accepted;
    arm.quantum_min = tick_period;
    arm.on_grid = grid_valid;
    arm.cancelled = 1'b0;
    arm.consumed = 1'b0;
    arm.timed_out = NEVER;
    arm.answered = entry.answered;
    arm.timeout_presented = NEVER;
    if (grid_valid && !entry.probe) begin
      int low, high;
      low = grid_tick(entry.accepted, grid_high);
      high = grid_tick(entry.presented, grid_low);
      if (start < low || start > high)
        fail($sformatf("deadline %h gives bank time %0d, outside %0d to %0d from the tick grid, for %s",
                       deadline, start, low, high, describe(entry)));
    end
    arms.push_back(arm);
    arms_of_key[entry.key].push_back(arms.size() - 1);
    record_bank[entry.key] = entry.bank;
    latest_arm[entry.key] = arms.size() - 1;
    deadline_of[entry.key] = deadline;
    foreach (arms_of_key[entry.key][n]) begin
      int older;
      older = arms_of_key[entry.key][n];
      if (arms[older].consumed && arms[older].deadline == deadline) stale_check(arms.size() - 1, arms[older].timeout_presented, arms[older].timed_out);
    end
    match_timeouts();
  endfunction

  function automatic void cancel_arm(event_t entry);
    if (latest_arm.exists(entry.key)) begin
      int index;
      index = latest_arm[entry.key];
      if (!arms[index].cancelled) begin
        arms[index].cancelled = 1'b1;
        arms[index].cancel_answered = entry.presented;
      end
    end
  endfunction

  // timeout checks

  // A timeout that leaves after an ARM of its key was answered OK with its deadline
  // looks like the expiry of that ARM, though it came from an older timer (interface
  // specification, section Ordering). The banks of the other subtable may count a
  // waiting timeout up to STALE_COUNT_LAG cycles late, so an ARM accepted that soon
  // after the timeout was presented is let pass.
  localparam int STALE_COUNT_LAG = 12;

  function automatic void stale_check(int later, longint presented, longint transferred);
    arm_t arm;
    arm = arms[later];
    if (arm.accepted < presented + STALE_COUNT_LAG || arm.answered > transferred) return;
    fail($sformatf("timeout of %h deadline %h presented at %0d and transferred at %0d, after an ARM accepted at %0d was answered with that deadline at %0d",
                   arm.key, arm.deadline, presented, transferred, arm.accepted, arm.answered));
  endfunction

  function automatic void match_timeouts();
    int remaining;
    remaining = unmatched.size();
    for (int n = 0; n < remaining; n++) begin
      timeout_t entry;
      int found;
      entry = unmatched.pop_front();
      found = -1;
      for (int index = arms.size() - 1; index >= 0; index--) begin
        if (arms[index].key == entry.key && arms[index].deadline == entry.deadline && !arms[index].consumed
            && arms[index].accepted < entry.presented) begin
          found = index;
          break;
        end
      end
      if (found < 0) unmatched.push_back(entry);
      else check_timeout(found, entry);
    end
  endfunction

  function automatic void check_timeout(int index, timeout_t entry);
    arm_t arm;
    int found_index;
    longint earliest;
    found_index = index;
    arm = arms[index];
    earliest = earliest_expiry(arm);
    if (entry.presented < earliest)
      fail($sformatf("timeout of %h deadline %h at %0d, earlier than %0d (armed at %0d with d %0d)",
                     entry.key, entry.deadline, entry.presented, earliest, arm.accepted, arm.delay));
    if (arm.cancelled && arm.cancel_answered < earliest)
      fail($sformatf("timeout of %h deadline %h after its timer was removed at %0d", entry.key, entry.deadline, arm.cancel_answered));
    if (arm.on_grid && grid_valid && last_tmo_stall < arm.accepted) begin
      longint due;
      longint latest;
      int others;
      // each other timeout that left since this deadline may have taken the list manager and the port a few cycles
      due = grid_low + longint'(arm.deadline_count - grid_base) * grid_period;
      others = 0;
      foreach (recent_timeouts[index]) if (recent_timeouts[index] >= due && recent_timeouts[index] < entry.presented) others++;
      // a deadline early in a revolution may also wait for the cascade of the records the wrap moved
      if (arm.deadline_count % 256 < 16) begin
        int wrap;
        wrap = arm.deadline_count - arm.deadline_count % 256;
        foreach (arms[index]) if (arms[index].start < wrap && arms[index].deadline_count >= wrap
                                  && arms[index].deadline_count < wrap + 256 && index != found_index) others++;
      end
      latest = grid_high + longint'(arm.deadline_count + 1 - grid_base) * grid_period;
      if (entry.presented - latest > lateness_worst) lateness_worst = entry.presented - latest;
      if (verbose) $display("%0d: timeout of %h deadline %h, %0d cycles after the next tick, %0d other timeouts",
                            cycle, entry.key, entry.deadline, entry.presented - latest, others);
      if (late_check && entry.presented > latest + late_slack + BURST_CYCLES * others)
        fail($sformatf("timeout of %h deadline %h at %0d, later than %0d with %0d other timeouts",
                       entry.key, entry.deadline, entry.presented, latest + late_slack + BURST_CYCLES * others, others));
    end
    if (bound_check) check_bound(index, entry);
    recent_timeouts.push_back(entry.presented);
    if (recent_timeouts.size() > 64) void'(recent_timeouts.pop_front());
    arms[index].consumed = 1'b1;
    arms[index].timed_out = entry.transferred;
    arms[index].timeout_presented = entry.presented;
    foreach (arms_of_key[entry.key][n]) begin
      int later;
      later = arms_of_key[entry.key][n];
      if (later != index && arms[later].deadline == entry.deadline) stale_check(later, entry.presented, entry.transferred);
    end
    if (seen_timeout.exists(entry.key)) seen_timeout[entry.key]++;
    else seen_timeout[entry.key] = 1;
    drained++;
  endfunction

  // an arm is due when its deadline has surely passed and nothing removed it
  function automatic bit arm_due(arm_t arm);
    if (arm.consumed || arm.cancelled) return 1'b0;
    if (arm.on_grid && grid_valid)
      return cycle > grid_high + longint'(arm.deadline_count + 2 - grid_base) * grid_period + late_slack + 64;
    return ticks_min >= arm.deadline_count + 2;
  endfunction

  // lateness bound under timer jobs
  //
  // A timeout must be presented within bound_base + bound_step * n cycles of the
  // earliest edge of its deadline's tick, where n counts the other records of its
  // bank that left before it with a deadline in the bound_window ticks up to its own,
  // and the records of its bank, itself included, that a wrap in those ticks moved
  // from the coarse wheel. An arm goes to the coarse wheel only when its deadline lies
  // 256 ticks or more after the bank's pointer, which trails the bank time of the ARM
  // by the backlog, so a record counts as moved when its delay reaches 256 less the
  // window. A record that moved with a shorter delay behind a longer backlog is left
  // out, and its timeouts then fail the check rather than pass a looser one.
  //
  // A window of 0 counts from the last core reset instead, when the wheel owed
  // nothing, so n can only come out above the specification's. Every timeout of the
  // bank before this one counts, and every ARM of the bank whose wrap came before
  // this timeout counts as a move, since its backlog may have sent it to the coarse
  // wheel.

  logic [2:0] record_bank[logic [31:0]];
  bit bound_check = 1'b0;
  int bound_base = 0;
  int bound_step = 0;
  int bound_window = 0;
  int bound_checked = 0;
  longint bound_worst = -NEVER;
  int bound_worst_others = 0;
  longint bound_margin = NEVER;

  function automatic void check_bound(int index, timeout_t entry);
    arm_t arm;
    longint due;
    longint wrap_due;
    longint limit;
    int wrap;
    int others;
    int bank;
    arm = arms[index];
    if (!arm.on_grid || !grid_valid || last_tmo_stall >= arm.accepted) return;
    bank = record_bank[arm.key];
    due = grid_low + longint'(arm.deadline_count - grid_base) * grid_period;
    wrap = arm.deadline_count - arm.deadline_count % 256;
    wrap_due = grid_low + longint'(wrap - grid_base) * grid_period;
    others = 0;
    foreach (arms[other]) begin
      arm_t record;
      record = arms[other];
      if (record_bank[record.key] != bank) continue;
      if (bound_window == 0) begin
        int record_wrap;
        record_wrap = record.deadline_count - record.deadline_count % 256;
        if (other != index && record.consumed) others++;
        if (record.accepted < entry.presented
            && (!record.on_grid || grid_low + longint'(record_wrap - grid_base) * grid_period < entry.presented)) others++;
        continue;
      end
      if (other != index && record.consumed && record.deadline_count <= arm.deadline_count
          && record.deadline_count >= arm.deadline_count - bound_window) others++;
      if (arm.deadline_count - wrap <= bound_window && record.start < wrap && record.deadline_count >= wrap
          && record.deadline_count < wrap + 256 && record.deadline_count - record.start >= 256 - bound_window
          && !(record.cancelled && record.cancel_answered < wrap_due)) others++;
    end
    if (bound_window == 0) begin
      foreach (unmatched[other])
        if (record_bank.exists(unmatched[other].key) && record_bank[unmatched[other].key] == bank
            && unmatched[other].presented < entry.presented) others++;
    end
    limit = due + bound_base + longint'(bound_step) * others;
    bound_checked++;
    if (entry.presented - due > bound_worst) begin
      bound_worst = entry.presented - due;
      bound_worst_others = others;
    end
    if (limit - entry.presented < bound_margin) bound_margin = limit - entry.presented;
    if (verbose) $display("%0d: timeout of %h deadline %h, %0d cycles after its tick with n = %0d, bound %0d",
                          cycle, entry.key, entry.deadline, entry.presented - due, others, limit - due);
    if (entry.presented > limit)
      fail($sformatf("timeout of %h deadline %h at %0d, %0d cycles after its tick, over the bound of %0d with n = %0d",
                     entry.key, entry.deadline, entry.presented, entry.presented - due, limit - due, others));
  endfunction

  function automatic void late_bound(bit enable, int window, int base, int step);
    if (enable) begin
      bound_check = 1'b1;
      bound_base = base;
      bound_step = step;
      bound_window = window;
      bound_checked = 0;
      bound_worst = -NEVER;
      bound_margin = NEVER;
      return;
    end
    bound_check = 1'b0;
    if (bound_checked == 0) begin
      fail("no timeout was held to the lateness bound");
      return;
    end
    $display("lateness bound %0d + %0d n, n %s: %0d timeouts, worst %0d cycles after the tick with n = %0d, least margin %0d cycles",
             bound_base, bound_step, bound_window == 0 ? "since the core reset" : $sformatf("over %0d ticks", bound_window),
             bound_checked, bound_worst, bound_worst_others, bound_margin);
  endfunction

  // stepped guard of the list managers
  //
  // We count the cycles in which stepped alone keeps an idle manager from a second
  // step, and those of them with an arm due at the pointer that step would reach.
  // The probe reads RTL signals by name, so only tb/run.sh defines XCM_LIST_PROBE,
  // and a netlist build leaves it out.

  int guard_masked[8];
  int guard_due[8];

`ifdef XCM_LIST_PROBE
  localparam bit LIST_PROBE = 1'b1;

  `define GUARD_PROBE(index, bank) \
    always @(negedge clk) begin \
      if (dut.bank.u_lists.stepped && dut.bank.u_lists.step_base && !dut.bank.u_lists.ahead_empty \
          && dut.bank.u_lists.wheel_first && dut.bank.u_lists.state == 5'd0) begin \
        guard_masked[index]++; \
        if (dut.bank.u_lists.clash_now) guard_due[index]++; \
      end \
    end

  `GUARD_PROBE(0, u_bank_w0)
  `GUARD_PROBE(1, u_bank_w1)
  `GUARD_PROBE(2, u_bank_w2)
  `GUARD_PROBE(3, u_bank_w3)
  `GUARD_PROBE(4, u_bank_e0)
  `GUARD_PROBE(5, u_bank_e1)
  `GUARD_PROBE(6, u_bank_e2)
  `GUARD_PROBE(7, u_bank_e3)
`else
  localparam bit LIST_PROBE = 1'b0;
`endif

  function automatic void guard_report();
    string names[8] = '{"w0", "w1", "w2", "w3", "e0", "e1", "e2", "e3"};
    string line;
    if (!LIST_PROBE) return;
    line = "stepped guard, steps held / with an arm due:";
    for (int bank = 0; bank < 8; bank++) line = {line, $sformatf(" %s %0d/%0d", names[bank], guard_masked[bank], guard_due[bank])};
    $display("%s", line);
  endfunction

  function automatic void guard_reach(int wanted);
    if (!LIST_PROBE) begin
      fail("stepped guard probe not built in (define XCM_LIST_PROBE)");
      return;
    end
    for (int bank = 0; bank < 8; bank++)
      if (guard_due[bank] < wanted)
        fail($sformatf("stepped guard of bank %0d held %0d steps with an arm due, expected at least %0d", bank, guard_due[bank], wanted));
  endfunction

  // register port

  bit reg_ack_previous = 1'b0;
  bit reg_req_previous = 1'b0;
  logic [31:0] reg_rdata_held = '0;
  bit reg_read_held = 1'b0;

  function automatic void sample_register_port();
    if (!reg_rst_n) begin
      if (reg_cycle >= reg_reset_at + RESET_EDGES && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b during the register reset", reg_ack));
      reg_ack_previous = 1'b0;
      reg_req_previous = reg_req;
      reg_read_held = 1'b0;
      return;
    end
    if (reg_ack === 1'bx || reg_ack === 1'bz) fail("reg_ack unknown");
    if (reg_ack && !reg_ack_previous) begin
      if (!reg_req_previous) fail("reg_ack rose without reg_req");
      reg_rdata_held = reg_rdata;
      reg_read_held = !reg_we;
    end
    if (!reg_ack && reg_ack_previous && reg_req_previous) fail("reg_ack fell while reg_req was high");
    if (reg_ack && reg_req_previous && reg_read_held && reg_rdata !== reg_rdata_held)
      fail($sformatf("reg_rdata changed from %h to %h while acknowledged", reg_rdata_held, reg_rdata));
    if (!reg_ack) reg_read_held = 1'b0;
    reg_ack_previous = reg_ack;
    reg_req_previous = reg_req;
  endfunction

  // Wire lags of the master's outputs: each one reaches its pin this long after the
  // reg_clk edge that launched it, and until then the pin holds its previous value.
  bit lagged = 1'b0;
  real req_lag_ns = 0.0;
  real we_lag_ns = 0.0;
  real addr_lag_ns = 0.0;
  real wdata_lag_ns = 0.0;

  task automatic drive_request_lagged(bit write, logic [15:0] address, logic [31:0] data);
    fork
      begin
        #(we_lag_ns);
        reg_we = write;
      end
      begin
        #(addr_lag_ns);
        reg_addr = address;
      end
      begin
        #(wdata_lag_ns);
        reg_wdata = data;
      end
      begin
        #(req_lag_ns);
        reg_req = 1'b1;
      end
    join
  endtask

  // one four-phase access; completed is clear when a register reset abandoned it
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed,
                                 output longint request_core, output longint ack_core);
    longint start;
    read_data = '0;
    completed = 1'b0;
    @(reg_drive_point);
    while (!reg_rst_n) @(reg_drive_point);
    request_core = cycle;
    if (lagged) begin
      drive_request_lagged(write, address, data);
    end else begin
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
    end
    start = reg_cycle;
    ack_core = 0;
    forever begin
      @(reg_sample_point);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (reg_cycle - start > 2000) begin
        fail($sformatf("register access to %h not acknowledged", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    ack_core = cycle;
    @(reg_drive_point);
    if (lagged) #(req_lag_ns);
    reg_req = 1'b0;
    start = reg_cycle;
    forever begin
      @(reg_sample_point);
      if (!reg_rst_n) return;
      if (reg_ack === 1'b0) break;
      if (reg_cycle - start > 2000) begin
        fail($sformatf("reg_ack of %h never fell", address));
        return;
      end
    end
    completed = 1'b1;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    longint request_core, ack_core;
    register_access(1'b1, address, data, ignored, completed, request_core, ack_core);
    if (!completed) fail($sformatf("register write to %h abandoned", address));
    written(address, data, request_core, ack_core);
  endtask

  // our view of the prescaler after a write
  function automatic void written(logic [15:0] address, logic [31:0] data, longint request_core, longint ack_core);
    if (address == REG_TICK_PERIOD) begin
      int old_period;
      old_period = tick_period;
      tick_period = int'(data[15:0]) + 1;
      grid_valid = 1'b0;
      tick_min_next = ack_core + (old_period > tick_period ? old_period : tick_period) + 4;
      // a period written before the last one took effect may still be counting
      if (ack_core >= period_settled_at) pending_period = old_period;
      else if (old_period > pending_period) pending_period = old_period;
      period_settled_at = ack_core + pending_period + 4;
      if (tick_period > pending_period) pending_period = tick_period;
      period_changed(tick_period);
    end
    if (address == REG_CONTROL) begin
      if (data[0] && !tick_enable) begin
        tick_min_next = ack_core + tick_period + 4;
        period_settled_at = ack_core + tick_period + 4;
        period_changed(tick_period);
      end
      if (!data[0]) tick_min_next = NEVER;
      if (data[0] != tick_enable) grid_valid = 1'b0;
      tick_enable = data[0];
    end
  endfunction

  logic [31:0] frozen_value = '0;
  bit frozen_valid = 1'b0;

  function automatic logic [31:0] bench_value(int source);
    case (source)
      1: return accepted_count[TCP];
      2: return accepted_count[RDMA];
      3: return timeout_count;
      4: return answered_full;
      default: return '0;
    endcase
  endfunction

  task automatic register_read_check(logic [15:0] address, logic [31:0] expected, int source, logic [31:0] alternative);
    logic [31:0] data;
    bit completed;
    longint request_core, ack_core;
    register_access(1'b0, address, '0, data, completed, request_core, ack_core);
    if (!completed) begin
      fail($sformatf("register read of %h abandoned", address));
      return;
    end
    case (source)
      0: if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
      1, 2, 3, 4: if (data !== bench_value(source))
        fail($sformatf("register %h reads %h, expected %h", address, data, bench_value(source)));
      5: begin
        int low, high;
        if (!grid_valid) fail("bench: TICK_COUNT read without a calibrated tick grid");
        low = grid_tick(request_core, grid_high) - 2;
        high = grid_tick(ack_core, grid_low) + 2;
        if (unwrap(int'(data[13:0]), low) > high || data[31:14] !== '0)
          fail($sformatf("TICK_COUNT reads %h, expected %0d to %0d modulo 16384", data, low, high));
      end
      7: if (data !== expected && data !== alternative)
        fail($sformatf("register %h reads %h, expected %h or %h", address, data, expected, alternative));
      8: begin
        if (frozen_valid && data !== frozen_value)
          fail($sformatf("register %h reads %h, expected %h with the prescaler stopped", address, data, frozen_value));
        frozen_value = data;
        frozen_valid = 1'b1;
      end
      9: if ($isunknown(data)) fail($sformatf("register %h reads %h", address, data));
      default: fail("bench: unknown read source");
    endcase
  endtask

  // resets

  // Events in flight are forgotten after the last edge at which the ports may still
  // transfer. With hold_offers clear the offers are withdrawn at once.
  task automatic apply_core_reset_start();
    rst_n = 1'b0;
    core_reset_at = cycle;
    core_reset_hit = 1'b1;
    core_reset_falling = 1'b1;
    if (!hold_offers) withdraw_offers();
  endtask

  function automatic void withdraw_offers();
    tcp_ev_valid = 1'b0;
    rdma_ev_valid = 1'b0;
    offer_valid[TCP] = 1'b0;
    offer_valid[RDMA] = 1'b0;
    pair_offer = 1'b0;
    withdraw_pending = 1'b0;
  endfunction

  function automatic void forget_core_state();
    int remaining;
    match_timeouts();

    // A timeout may leave before the answer of its ARM, which the reset then drops.
    remaining = unmatched.size();
    for (int n = 0; n < remaining; n++) begin
      timeout_t entry;
      bit arm_in_flight;
      entry = unmatched.pop_front();
      arm_in_flight = 1'b0;
      foreach (events[index])
        if (!events[index].done && events[index].key == entry.key && events[index].opcode == OP_ARM
            && events[index].accepted < entry.presented) arm_in_flight = 1'b1;
      if (!arm_in_flight) unmatched.push_back(entry);
    end
    if (unmatched.size() != 0) begin
      fail($sformatf("%0d timeouts matched no armed timer, first key %h deadline %h",
                     unmatched.size(), unmatched[0].key, unmatched[0].deadline));
      unmatched.delete();
    end
    port_queue[TCP].delete();
    port_queue[RDMA].delete();
    foreach (events[index]) begin
      if (!events[index].done) begin
        events[index].done = 1'b1;
        events[index].dropped = 1'b1;
      end
    end
    check_in_order();
    events.delete();
    next_check = next_sequence;
    arms.delete();
    arms_of_key.delete();
    latest_arm.delete();
    deadline_of.delete();
    accepted_count[TCP] = 0;
    accepted_count[RDMA] = 0;
    timeout_count = 0;
    answered_full = 0;
    rsp_seen[TCP] = 1'b0;
    rsp_seen[RDMA] = 1'b0;
    tmo_seen = 1'b0;
    tick_period = 1000;
    tick_enable = 1'b1;
    ticks_min = 0;
    tick_min_next = NEVER;
    grid_valid = 1'b0;
  endfunction

  task automatic apply_core_reset_end();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_at = cycle;
    ready_seen_after_reset = 1'b0;
    // the prescaler may start only once the banks have cleared their tables
    tick_min_next = cycle + 300 + tick_period;
    period_settled_at = tick_min_next;
  endtask

  task automatic core_reset_pulse();
    next_cycle();
    apply_core_reset_start();
    wait_cycles(CORE_RESET_CYCLES);
    apply_core_reset_end();
  endtask

  task automatic reg_reset_pulse();
    @(reg_drive_point);
    reg_rst_n = 1'b0;
    reg_reset_at = reg_cycle;
    reg_req = 1'b0;
    repeat (REG_RESET_CYCLES) @(reg_drive_point);
    reg_rst_n = 1'b1;
  endtask

  // skew > 0 starts the register reset later, skew < 0 the core reset
  task automatic both_resets(int skew);
    fork
      begin
        if (skew < 0) wait_cycles(-skew);
        core_reset_pulse();
      end
      begin
        if (skew > 0) wait_cycles(skew);
        reg_reset_pulse();
      end
    join
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(tcp_ev_ready === 1'b1 && rdma_ev_ready === 1'b1)) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        fail("event ports never opened");
        return;
      end
    end
  endtask

  // event presentation

  function automatic event_t unpack_event(logic [511:0] step, int port);
    event_t entry;
    logic [95:0] data;
    logic [37:0] expected;
    data = port == TCP ? step[415:320] : step[277:182];
    expected = port == TCP ? step[315:278] : step[177:140];
    entry.key = data[95:64];
    entry.opcode = data[63:60];
    entry.argument = data[59:0];
    entry.status = expected[37:34];
    entry.armed = expected[33];
    entry.context_value = expected[32:4];
    entry.bank = expected[3:1];
    entry.range_alternative = expected[0];
    entry.port = port;
    entry.tag = port == TCP ? int'(step[423:416]) : int'(step[431:424]);
    entry.probe = 1'b0;
    entry.presented = 0;
    entry.data = '0;
    entry.done = 1'b0;
    entry.dropped = 1'b0;
    return entry;
  endfunction

  function automatic void drive_offer(int port);
    logic [95:0] data;
    data = {offer[port].key, offer[port].opcode, offer[port].argument};
    if (port == TCP) begin
      tcp_ev_valid = 1'b1;
      tcp_ev_data = data;
    end else begin
      rdma_ev_valid = 1'b1;
      rdma_ev_data = data;
    end
  endfunction

  // present the events of one step and return once all are accepted, or a core reset hit
  task automatic present(event_t tcp_event, bit has_tcp, event_t rdma_event, bit has_rdma, bit exact);
    if (!exact) while (gap_percent > 0 && chance(gap_percent)) next_cycle();
    if (core_reset_hit) return;
    offer[TCP] = tcp_event;
    offer[RDMA] = rdma_event;
    offer_taken[TCP] = !has_tcp;
    offer_taken[RDMA] = !has_rdma;
    if (has_tcp && has_rdma) begin
      // a pair goes out only when both ports are ready, so both are accepted in one cycle
      while (!(tcp_ev_ready === 1'b1 && rdma_ev_ready === 1'b1)) begin
        next_cycle();
        if (core_reset_hit) return;
      end
      pair_offer = 1'b1;
    end
    offer_valid[TCP] = has_tcp;
    offer_valid[RDMA] = has_rdma;
    if (has_tcp) drive_offer(TCP);
    if (has_rdma) drive_offer(RDMA);
    // held offers stay up while the ports may still take them after a core reset
    while (!(offer_taken[TCP] && offer_taken[RDMA])) begin
      next_cycle();
      if (core_reset_hit && (!hold_offers || core_in_reset)) return;
      if (offer_taken[TCP]) tcp_ev_valid = 1'b0;
      if (offer_taken[RDMA]) rdma_ev_valid = 1'b0;
    end
    tcp_ev_valid = 1'b0;
    rdma_ev_valid = 1'b0;
    offer_valid[TCP] = 1'b0;
    offer_valid[RDMA] = 1'b0;
    pair_offer = 1'b0;
  endtask

  task automatic event_step(logic [511:0] step);
    event_t tcp_event, rdma_event;
    if (window_state == 2) return;
    tcp_event = unpack_event(step, TCP);
    rdma_event = unpack_event(step, RDMA);
    present(tcp_event, step[496], rdma_event, step[497], step[498]);
  endtask

  // stall drivers, one decision per cycle

  // mode 0 ready, 1 random stalls of the given percent, 2 held low, 3 held low for the given cycles
  function automatic logic stall_decision(int mode, int percent);
    if (mode == 1) return !chance(percent);
    return mode == 0;
  endfunction

  // waits

  function automatic int outstanding();
    return port_queue[TCP].size() + port_queue[RDMA].size();
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (outstanding() != 0 || rsp_seen[TCP] || rsp_seen[RDMA]) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d responses missing after %0d cycles", outstanding(), limit));
        return;
      end
    end
  endtask

  // one port only, while the other may stay stalled
  task automatic wait_port_quiet(int port, int limit);
    int waited;
    waited = 0;
    while (port_queue[port].size() != 0 || rsp_seen[port]) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d %s responses missing after %0d cycles", port_queue[port].size(),
                       port == TCP ? "TCP" : "RDMA", limit));
        return;
      end
    end
  endtask

  task automatic drain(int limit, int expected, int settle, bit use_due);
    int waited;
    bit pending;
    wait_quiet(limit);
    waited = 0;
    forever begin
      pending = 1'b0;
      if (expected >= 0) pending = drained < expected;
      else if (use_due) foreach (arms[index]) if (arm_due(arms[index])) pending = 1'b1;
      foreach (expect_timeout[key]) if (expect_timeout[key] == 1 && !seen_timeout.exists(key)) pending = 1'b1;
      if (!pending) break;
      next_cycle();
      waited++;
      if (waited > limit) break;
    end
    wait_cycles(settle);
    match_timeouts();
    $display("drain at %0d: %0d timeouts matched, %0d unmatched, tick count at least %0d", cycle, drained, unmatched.size(), ticks_min);
    if (use_due) foreach (arms[index]) if (arm_due(arms[index]))
      fail($sformatf("timeout of %h deadline %h lost (armed at %0d with d %0d)",
                     arms[index].key, arms[index].deadline, arms[index].accepted, arms[index].delay));
    foreach (expect_timeout[key]) begin
      if (expect_timeout[key] == 1 && !seen_timeout.exists(key)) fail($sformatf("no timeout for %h", key));
      if (expect_timeout[key] == 0 && seen_timeout.exists(key)) fail($sformatf("timeout for %h, whose timer was removed", key));
    end
    if (expected >= 0 && drained != expected) fail($sformatf("%0d timeouts, expected %0d", drained, expected));
    if (unmatched.size() != 0) begin
      fail($sformatf("%0d timeouts matched no armed timer, first key %h deadline %h",
                     unmatched.size(), unmatched[0].key, unmatched[0].deadline));
      unmatched.delete();
    end
    expect_timeout.delete();
    seen_timeout.delete();
    drained = 0;
  endtask

  // calibration: probe ARMs one cycle later in each tick period find the
  // acceptance edge at which bank time steps

  task automatic calibrate(logic [511:0] step);
    event_t probe;
    int probes;
    longint low, high;
    int base;
    bit have_base;
    longint start_cycle;
    probe = unpack_event(step, TCP);
    probe.key = step[495:464];
    probe.opcode = OP_ARM;
    probe.argument = 60'(BIG_DELAY);
    probe.armed = 1'b1;
    probe.probe = 1'b1;
    probes = int'(step[463:432]);
    grid_valid = 1'b0;
    wait_quiet(2000);
    // the period written last applies from the tick after the write
    while (cycle < period_settled_at) next_cycle();
    start_cycle = cycle;
    // probes a whole number of periods plus one cycle apart, at least 40 cycles so the list manager is idle
    for (int n = 0; n < probes; n++) begin
      present(probe, 1'b1, probe, 1'b0, 1'b1);
      wait_cycles(tick_period * ((40 + tick_period - 1) / tick_period));
    end
    wait_quiet(2000);
    low = -NEVER;
    high = NEVER;
    have_base = 1'b0;
    base = 0;
    foreach (arms[index]) begin
      if (arms[index].key == probe.key && arms[index].accepted >= start_cycle) begin
        longint accepted;
        int start;
        accepted = arms[index].accepted;
        start = arms[index].start;
        if (!have_base) begin
          base = start;
          have_base = 1'b1;
        end
        // start = base + floor((accepted - g) / period)
        if (accepted - longint'(start - base + 1) * tick_period + 1 > low) low = accepted - longint'(start - base + 1) * tick_period + 1;
        if (accepted - longint'(start - base) * tick_period < high) high = accepted - longint'(start - base) * tick_period;
      end
    end
    if (!have_base || low > high) begin
      fail($sformatf("calibration arms do not sit on one tick grid of %0d cycles", tick_period));
      return;
    end
    grid_base = base;
    grid_low = low;
    grid_high = high;
    grid_period = tick_period;
    grid_valid = 1'b1;
    foreach (arms[index]) if (!arms[index].consumed) arms[index].on_grid = arms[index].accepted >= start_cycle;
    $display("tick grid: period %0d cycles, bank time %0d from edge %0d to %0d", grid_period, grid_base, grid_low, grid_high);
    probe.opcode = OP_DISARM;
    probe.argument = '0;
    probe.armed = 1'b0;
    probe.probe = 1'b0;
    present(probe, 1'b1, probe, 1'b0, 1'b1);
    wait_quiet(2000);
  endtask

  task automatic align(int tick, int offset, int span);
    longint target;
    int count;
    if (!grid_valid) begin
      fail("bench: ALIGN without a calibrated tick grid");
      return;
    end
    // ticks modulo the fine wheel unless a longer span is given
    if (span == 0) span = 256;
    count = grid_tick(cycle + 4, grid_low);
    // a tick above the span takes the next tick boundary
    if (tick < span) count = count + ((tick - count) % span + span) % span;
    target = grid_low + longint'(count - grid_base) * grid_period + offset;
    while (target <= cycle + 2) begin
      count += tick < span ? span : 1;
      target = grid_low + longint'(count - grid_base) * grid_period + offset;
    end
    // an event driven in cycle n is accepted at edge n + 1
    while (cycle < target - 1) next_cycle();
  endtask

  // throughput and latency reports

  longint window_start = 0;
  int window_events = 0;

  // A window counts the events accepted over a fixed span of cycles that starts a
  // warm-up after its step. Event steps that come once it has closed are skipped, so
  // the steps after the stream must not depend on their answers.
  int window_state = 0;
  longint window_end = 0;
  int window_count = 0;

  // kind 3 has no figure and prints only its throughput line
  function automatic string figure_name(int what);
    case (what)
      1: return "sustained_events_per_cycle";
      2: return "peak_events_per_cycle";
      4: return "armed_events_per_cycle";
      default: return "";
    endcase
  endfunction

  task automatic open_window(int warm_up, int length);
    window_state = 1;
    fork
      begin
        wait_cycles(warm_up);
        window_start = cycle;
        window_events = accepted_count[TCP] + accepted_count[RDMA];
        wait_cycles(length);
        window_end = cycle;
        window_count = accepted_count[TCP] + accepted_count[RDMA] - window_events;
        window_state = 2;
      end
    join_none
  endtask

  // minimum in thousandths of an event per cycle, none when 0
  task automatic measure(int what, bit start, int minimum);
    real rate;
    int count;
    longint cycles;
    if (start) begin
      window_start = cycle;
      window_events = accepted_count[TCP] + accepted_count[RDMA];
      return;
    end
    if (window_state == 1) fail("events ran out before the measurement window closed");
    while (window_state == 1) next_cycle();
    if (window_state == 2) begin
      count = window_count;
      cycles = window_end - window_start;
      window_state = 0;
    end else begin
      count = accepted_count[TCP] + accepted_count[RDMA] - window_events;
      cycles = cycle - window_start;
    end
    rate = real'(count) / real'(cycles);
    if (figure_name(what) != "") $display("FIGURE %s %0.3f", figure_name(what), rate);
    if (what == 1) $display("FIGURE cycles %0d", cycles);
    $display("throughput: %0d events in %0d cycles", count, cycles);
    if (minimum > 0 && rate * 1000.0 < real'(minimum))
      fail($sformatf("%0.3f events per cycle, below the minimum of %0.3f", rate, real'(minimum) / 1000.0));
  endtask

  task automatic latency_report();
    int bank_latency[8];
    int best, worst;
    string names[8] = '{"u_bank_w0", "u_bank_w1", "u_bank_w2", "u_bank_w3",
                        "u_bank_e0", "u_bank_e1", "u_bank_e2", "u_bank_e3"};
    wait_quiet(2000);
    for (int bank = 0; bank < 8; bank++) bank_latency[bank] = 1 << 30;
    for (int west = 0; west < 4; west++) begin
      for (int east = 0; east < 4; east++) begin
        if (latency_pair[west][east] < 0) fail($sformatf("no uncontended event on banks w%0d and e%0d", west, east));
        if (latency_pair[west][east] < bank_latency[west]) bank_latency[west] = latency_pair[west][east];
        if (latency_pair[west][east] < bank_latency[4 + east]) bank_latency[4 + east] = latency_pair[west][east];
      end
    end
    best = 1 << 30;
    worst = 0;
    $display("per-bank uncontended latency, cycles from the accepting edge to the edge raising the response");
    for (int bank = 0; bank < 8; bank++) begin
      $display("  %s %0d", names[bank], bank_latency[bank]);
      if (bank_latency[bank] < best) best = bank_latency[bank];
      if (bank_latency[bank] > worst) worst = bank_latency[bank];
    end
    $display("FIGURE uncontended_latency_cycles %0d", uncontended_worst);
    $display("FIGURE bank_latency_spread_cycles %0d", worst - best);
    if (contended_worst >= 0) $display("FIGURE contended_latency_cycles %0d", contended_worst);
    if (uncontended_worst > UNCONTENDED_BOUND) fail($sformatf("uncontended latency %0d over %0d cycles", uncontended_worst, UNCONTENDED_BOUND));
    if (worst != best) fail($sformatf("banks answer in %0d to %0d cycles", best, worst));
    if (contended_worst > CONTENDED_BOUND) fail($sformatf("lookup behind an insert answered after %0d cycles, over %0d", contended_worst, CONTENDED_BOUND));
  endtask

  // a reset while a register access is in flight, at every core cycle of the access

  task automatic sweep(int mode, logic [31:0] value);
    bit write;
    int which;
    longint request_core, ack_core;
    logic [31:0] data;
    bit completed;
    int span;
    write = mode[0];
    which = mode >> 1;

    // length of an undisturbed access in core cycles
    register_write(REG_TICK_PERIOD, value);
    begin
      longint first;
      first = cycle;
      register_access(1'b0, REG_TICK_PERIOD, '0, data, completed, request_core, ack_core);
      span = int'(cycle - request_core) + 2;
      if (data !== value) fail($sformatf("TICK_PERIOD reads %h, expected %h", data, value));
    end
    $display("sweep %0d: %s with %s reset over %0d core cycles", mode, write ? "write" : "read",
             which == 1 ? "core" : which == 2 ? "register" : "both", span);

    for (int offset = 0; offset < span; offset += (which == 2 ? 5 : 1)) begin
      bit ack_before;
      bit core_hit;
      bit reg_hit;
      longint reset_cycle;
      logic [31:0] expect_after;
      core_hit = which[0];
      reg_hit = which[1];
      if (write) register_write(REG_TICK_PERIOD, TICK_PERIOD_RESET);
      else register_write(REG_TICK_PERIOD, value);
      fork
        register_access(write, REG_TICK_PERIOD, value, data, completed, request_core, ack_core);
        begin
          longint start;
          @(reg_drive_point);
          start = cycle;
          while (cycle < start + offset) next_cycle();
          reset_cycle = cycle;
          if (core_hit && reg_hit) both_resets(0);
          else if (core_hit) core_reset_pulse();
          else reg_reset_pulse();
        end
      join
      ack_before = completed && ack_core > 0 && ack_core <= reset_cycle;
      core_reset_hit = 1'b0;
      if (core_hit) wait_ready();
      if (!write && completed) begin
        if (ack_before && data !== value)
          fail($sformatf("read acknowledged before the reset at offset %0d returned %h, expected %h", offset, data, value));
        if (data !== value && !(core_hit && data === TICK_PERIOD_RESET))
          fail($sformatf("read with reset at offset %0d returned %h", offset, data));
      end
      if (!reg_hit && !completed) fail($sformatf("register access lost to a core reset at offset %0d", offset));
      // after the access the core holds the written value, or its reset value
      if (write) begin
        register_access(1'b0, REG_TICK_PERIOD, '0, data, completed, request_core, ack_core);
        if (data !== value && data !== TICK_PERIOD_RESET)
          fail($sformatf("TICK_PERIOD reads %h after a write with reset at offset %0d", data, offset));
        if (!reg_hit && !core_hit && data !== value) fail("write lost");
      end else begin
        expect_after = core_hit ? TICK_PERIOD_RESET : value;
        register_access(1'b0, REG_TICK_PERIOD, '0, data, completed, request_core, ack_core);
        if (data !== expect_after)
          fail($sformatf("TICK_PERIOD reads %h after the reset at offset %0d, expected %h", data, offset, expect_after));
      end
      if (core_hit) begin
        tick_period = 1000;
        tick_enable = 1'b1;
      end
    end
    register_write(REG_TICK_PERIOD, TICK_PERIOD_RESET);
  endtask

  // mid-traffic resets: the steps after RESET_MID run until the reset hits

  bit mid_active = 1'b0;
  bit mid_done = 1'b0;

  task automatic reset_mid(int which, int delay, bit with_write, logic [15:0] address, logic [31:0] data);
    mid_active = 1'b1;
    mid_done = 1'b0;
    fork
      begin
        if (with_write) begin
          logic [31:0] ignored;
          bit completed;
          longint request_core, ack_core;
          register_access(1'b1, address, data, ignored, completed, request_core, ack_core);
          if (!completed && !(which & 2)) fail("register write abandoned without a register reset");
        end
      end
      begin
        wait_cycles(delay);
        if ((which & 3) == 3) both_resets(0);
        else if (which & 1) core_reset_pulse();
        else reg_reset_pulse();
        mid_done = 1'b1;
      end
    join_none
  endtask

  // built-in runs
  //
  // The built-in runs make their events here rather than read a step file. We keep the
  // table rules they need (the d-left choice, FULL, and the LOOKUP and INSERT answers)
  // in a small model of bucket loads, updated as each event is made, which is also the
  // order of acceptance.

  localparam logic [3:0] OP_LOOKUP = 4'h0;
  localparam logic [3:0] ST_EXISTS = 4'h2;
  localparam int PASSING_OWN_PORT = 4;
  localparam int SEARCH_LIMIT = 1 << 16;

  bit key_used[logic [31:0]];
  logic [28:0] table_context[logic [31:0]];
  int table_load[2][1024];
  bit bucket_used[2][1024];

  function automatic logic [31:0] unshift_left(logic [31:0] value, int amount);
    logic [31:0] result;
    result = value;
    for (int n = 0; n < 32; n += amount) result = value ^ (result << amount);
    return result;
  endfunction

  function automatic logic [31:0] unshift_right(logic [31:0] value, int amount);
    logic [31:0] result;
    result = value;
    for (int n = 0; n < 32; n += amount) result = value ^ (result >> amount);
    return result;
  endfunction

  function automatic logic [31:0] unhash0(logic [31:0] hash);
    logic [31:0] a, b, c, d;
    d = unshift_left(hash, 15);
    c = {d[23:0], d[31:24]};
    b = unshift_left(c, 8);
    a = {b[11:0], b[31:12]};
    return unshift_left(a, 5);
  endfunction

  function automatic logic [31:0] unhash1(logic [31:0] hash);
    logic [31:0] a, b, c, d;
    d = unshift_left(hash, 10);
    c = {d[22:0], d[31:23]};
    b = unshift_right(c, 13);
    a = {b[13:0], b[31:14]};
    return unshift_left(a, 5);
  endfunction

  // bank row and bucket of a key, as ten bits
  function automatic logic [9:0] place(logic [31:0] key, int side);
    logic [31:0] hash;
    hash = side == 0 ? hash0(key) : hash1(key);
    return hash[31:22];
  endfunction

  // after a core reset, the table is empty
  function automatic void clear_table_model();
    table_context.delete();
    foreach (table_load[side, bucket]) begin
      table_load[side][bucket] = 0;
      bucket_used[side][bucket] = 1'b0;
    end
  endfunction

  function automatic bit claim(logic [31:0] key);
    if (key_used.exists(key)) return 1'b0;
    key_used[key] = 1'b1;
    return 1'b1;
  endfunction

  function automatic logic [31:0] fresh_key();
    logic [31:0] key;
    do key = random_word(); while (!claim(key));
    return key;
  endfunction

  // a key on the given east row and bucket, and on the west one unless west is negative
  function automatic logic [31:0] key_at(int west, logic [9:0] east);
    for (int attempt = 0; attempt < SEARCH_LIMIT; attempt++) begin
      logic [31:0] key;
      key = unhash1({east, 22'(random_word())});
      if ((west < 0 || place(key, 0) == 10'(west)) && claim(key)) return key;
    end
    fail($sformatf("bench: no free key on west %h and east %h", west, east));
    return '0;
  endfunction

  // a key on the given row of one side, on a bucket that no table key of that side uses,
  // and off the given row of the other side
  function automatic logic [31:0] key_on_row(int side, int row, int other_row);
    for (int attempt = 0; attempt < SEARCH_LIMIT; attempt++) begin
      logic [31:0] key;
      logic [31:0] hash;
      hash = {2'(row), 30'(random_word())};
      key = side == 0 ? unhash0(hash) : unhash1(hash);
      if (!bucket_used[side][hash[31:22]] && place(key, 1 - side) / 256 != other_row && claim(key)) return key;
    end
    fail($sformatf("bench: no free key on row %0d of side %0d", row, side));
    return '0;
  endfunction

  // the expected answer, with the table updated as the event acts
  function automatic event_t make_event(int port, logic [31:0] key, logic [3:0] opcode, logic [59:0] argument,
                                        int latency_class);
    event_t entry;
    logic [9:0] west, east;
    west = place(key, 0);
    east = place(key, 1);
    entry.key = key;
    entry.opcode = opcode;
    entry.argument = argument;
    entry.armed = 1'b0;
    entry.context_value = '0;
    entry.bank = {1'b0, west[9:8]};
    entry.range_alternative = 1'b0;
    entry.port = port;
    entry.tag = latency_class;
    entry.probe = 1'b0;
    entry.presented = 0;
    entry.data = '0;
    entry.done = 1'b0;
    entry.dropped = 1'b0;
    if (table_context.exists(key)) begin
      entry.status = opcode == OP_INSERT ? ST_EXISTS : ST_OK;
      entry.context_value = table_context[key];
    end else if (opcode != OP_INSERT) begin
      entry.status = ST_NOT_FOUND;
    end else if (table_load[0][west] == 4 && table_load[1][east] == 4) begin
      entry.status = ST_FULL;
    end else begin
      entry.status = ST_OK;
      entry.context_value = argument[28:0];
      table_context[key] = argument[28:0];
      if (table_load[0][west] <= table_load[1][east]) begin
        table_load[0][west]++;
      end else begin
        table_load[1][east]++;
        entry.bank = {1'b1, east[9:8]};
      end
    end
    return entry;
  endfunction

  task automatic single(int port, logic [31:0] key, logic [3:0] opcode, logic [59:0] argument, int latency_class,
                        bit exact);
    event_t entry;
    entry = make_event(port, key, opcode, argument, latency_class);
    if (port == TCP) present(entry, 1'b1, entry, 1'b0, exact);
    else present(entry, 1'b0, entry, 1'b1, exact);
  endtask

  task automatic pair(logic [31:0] tcp_key, logic [3:0] tcp_opcode, logic [31:0] rdma_key, logic [3:0] rdma_opcode,
                      bit exact);
    event_t tcp_event, rdma_event;
    tcp_event = make_event(TCP, tcp_key, tcp_opcode, 60'(random_word()), 0);
    rdma_event = make_event(RDMA, rdma_key, rdma_opcode, 60'(random_word()), 0);
    present(tcp_event, 1'b1, rdma_event, 1'b1, exact);
  endtask

  function automatic void check_unhash();
    for (int n = 0; n < 100; n++) begin
      logic [31:0] key;
      key = random_word();
      if (unhash0(hash0(key)) !== key || unhash1(hash1(key)) !== key)
        fail($sformatf("bench: inverse hash of %h is wrong", key));
    end
  endfunction

  // The two answers of an INSERT come apart when one of its banks is still busy with two
  // ops of the cycle before, so the reorder buffer pairs them and picks the winner from its
  // own records of both answers. West load 2 and east load 2 make a tie that the west side
  // wins, and west 3 against east 2 goes east, so each load bit of either record decides.
  // The winner is seen through later inserts that can only go to the east bucket. Every
  // port, reorder-buffer entry and east bank is covered, with the west or the east late.
  task automatic rob_east();
    logic [9:0] full_west;
    logic [9:0] spare_east;
    int instances;
    check_unhash();

    // one west bucket full, for the probes
    full_west = 10'(random_word());
    spare_east = 10'(random_word());
    bucket_used[0][full_west] = 1'b1;
    bucket_used[1][spare_east] = 1'b1;
    for (int n = 0; n < 8; n++) single(n % 2, key_at(full_west, spare_east), OP_INSERT, 60'(n), 0, 1'b0);

    instances = 0;
    for (int port = 0; port < 2; port++) begin
      for (int tag = 0; tag < 16; tag++) begin
        for (int east_row = 0; east_row < 4; east_row++) begin
          for (int variant = 0; variant < 2; variant++) begin
            logic [31:0] key;
            logic [9:0] west, east;
            logic [31:0] probes[3];
            logic [31:0] busy_tcp, busy_rdma;
            int base;
            int pads;
            bit west_late;
            base = variant == 0 ? 4 : 5;
            west_late = (tag + east_row + variant) % 2 == 0;

            // the insert and its bucket pair, both buckets new
            do begin
              east = {2'(east_row), 8'(random_word())};
              west = 10'(random_word());
            end while (bucket_used[1][east] || bucket_used[0][west]);
            bucket_used[0][west] = 1'b1;
            bucket_used[1][east] = 1'b1;
            key = key_at(west, east);
            for (int n = 0; n < base; n++) single(n % 2, key_at(west, east), OP_INSERT, 60'(random_word()), 0, 1'b0);
            for (int n = 0; n < 3; n++) probes[n] = key_at(full_west, east);

            // reorder-buffer entry of the insert
            pads = ((tag - 1 - accepted_count[port]) % 16 + 16) % 16;
            for (int n = 0; n < pads; n++) single(port, fresh_key(), OP_LOOKUP, '0, 0, 1'b0);
            wait_quiet(2000);

            // two ops for one bank, then the insert on it in the next cycle
            if (west_late) begin
              busy_tcp = key_on_row(0, west / 256, east_row);
              busy_rdma = key_on_row(0, west / 256, east_row);
            end else begin
              busy_tcp = key_on_row(1, east_row, west / 256);
              busy_rdma = key_on_row(1, east_row, west / 256);
            end
            pair(busy_tcp, OP_LOOKUP, busy_rdma, OP_LOOKUP, 1'b1);
            if (accepted_count[port] % 16 != tag)
              fail($sformatf("bench: insert would take entry %0d, not %0d", accepted_count[port] % 16, tag));
            single(port, key, OP_INSERT, 60'(random_word()), 0, 1'b1);

            for (int n = 0; n < 3; n++) single(n % 2, probes[n], OP_INSERT, 60'(random_word()), 0, 1'b0);
            single(1 - port, key, OP_LOOKUP, '0, 0, 1'b0);
            instances++;
          end
        end
      end
    end
    wait_quiet(2000);
    $display("rob_east: %0d inserts behind a busy bank, %0d FULL answers", instances, answered_full);
  endtask

  bit younger_offered;

  // A passing event first waits for an entry of its own reorder buffer, behind a stalled
  // response port, while the other port's head is stalled too. It has one older event on
  // the other port, that head, and a younger event of the other port that shares its
  // buckets arrives behind the head. Once its own port runs again, the event must pass
  // without waiting for the other port.
  task automatic older_odd();
    localparam int OWN_FILL = 18;
    localparam int HOLD = 200;
    for (int passing = 0; passing < 2; passing++) begin
      for (int fill = 16; fill < 20; fill++) begin
        int stalled;
        logic [31:0] head_key, key;
        stalled = 1 - passing;
        do begin
          head_key = fresh_key();
          key = fresh_key();
        end while (place(head_key, 0) == place(key, 0) || place(head_key, 1) == place(key, 1));
        wait_quiet(2000);

        // The 16 entries and the staging and response registers hold 18 events, so fills of
        // 16 to 19 let the head issue, leave it alone in its ingress, or put it behind one.
        rsp_mode[TCP] = 2;
        rsp_mode[RDMA] = 2;
        next_cycle();
        for (int n = 0; n < fill || n < OWN_FILL; n++) begin
          if (n < fill && n < OWN_FILL) begin
            logic [31:0] first, second;
            first = fresh_key();
            second = fresh_key();
            if (stalled == TCP) pair(first, OP_LOOKUP, second, OP_LOOKUP, 1'b0);
            else pair(second, OP_LOOKUP, first, OP_LOOKUP, 1'b0);
          end else begin
            single(n < fill ? stalled : passing, fresh_key(), OP_LOOKUP, '0, 0, 1'b0);
          end
        end
        wait_cycles(40);

        // The stalled head is older than the passing event: in the same cycle for a passing
        // RDMA event, a cycle earlier for a passing TCP event.
        if (passing == RDMA) begin
          event_t tcp_event, rdma_event;
          tcp_event = make_event(TCP, head_key, OP_LOOKUP, '0, 0);
          rdma_event = make_event(RDMA, key, OP_INSERT, 60'(random_word()), PASSING_OWN_PORT);
          present(tcp_event, 1'b1, rdma_event, 1'b1, 1'b1);
        end else begin
          single(RDMA, head_key, OP_LOOKUP, '0, 0, 1'b1);
          single(TCP, key, OP_INSERT, 60'(random_word()), PASSING_OWN_PORT, 1'b1);
        end
        wait_cycles(3);

        // The younger event may find its ingress full, so it is offered aside.
        younger_offered = 1'b0;
        fork
          begin
            single(stalled, key, OP_LOOKUP, '0, 0, 1'b1);
            younger_offered = 1'b1;
          end
        join_none
        wait_cycles(5);
        rsp_mode[passing] = 0;
        wait_cycles(HOLD);
        rsp_mode[stalled] = 0;
        while (!younger_offered) next_cycle();
      end
    end
    wait_quiet(2000);
    $display("older_odd: 8 passing inserts, worst %0d cycles after the response before them on their port", own_port_worst);
  endtask

  // a stale timeout against a re-armed timer
  //
  // One record K is armed at bank time 0 with d = D - 1, so its timeout (K, D) is
  // presented at tick D and waits while tmo_ready is low. ARMs of K then come a ticks
  // after that deadline, with no backlog, and each is refused with RANGE when a + d + 1
  // passes 16,383. An ARM that is taken gives K a deadline that the waiting timeout must
  // not carry, since the run ends long before the bank time comes round to it again.
  //
  // Far deadlines are reached on ticks of 8 cycles, and the period goes back to 50 cycles
  // SWITCH_LEAD ticks ahead of D, so the ticks around D and the ARMs are on the slow grid.

  localparam int REARM_PERIOD = 50;
  localparam int FAST_PERIOD = 8;
  localparam int SWITCH_LEAD = 64;
  localparam int RANGE_LIMIT = 16383;
  localparam int EXPIRY_LEAD = 6;
  localparam int ARM_LEAD = 15;

  task automatic rearm_round(int age, bit reinsert, int first_delay, int count, logic [13:0] deadline = 14'd3);
    logic [31:0] key;
    longint presented;
    longint deadline_tick;
    int rearm_time;
    int stale_count;
    logic [13:0] old_deadline;
    bit armed_now;
    bit fast;
    longint enabled;

    key = fresh_key();
    fast = int'(deadline) > SWITCH_LEAD;
    register_write(REG_CONTROL, 0);
    register_write(REG_TICK_PERIOD, (fast ? FAST_PERIOD : REARM_PERIOD) - 1);
    register_read_check(REG_TICK_COUNT, 0, 0, 0);
    logging = 1'b1;
    answer_log.delete();
    timeout_log.delete();

    // armed at bank time 0, then the ticks start with tmo_ready low
    single(TCP, key, OP_INSERT, 60'(random_word()), 0, 1'b1);
    single(RDMA, key, OP_ARM, 60'(deadline - 14'd1), 0, 1'b1);
    wait_quiet(2000);
    if (answer_log.size() != 2 || answer_log[1].data[79:76] !== ST_OK || answer_log[1].data[42:29] !== deadline)
      fail($sformatf("ARM of %h with d %0d at bank time 0 not answered OK with deadline %h", key, deadline - 14'd1, deadline));
    tmo_mode = 2;
    next_cycle();
    register_write(REG_CONTROL, 1);
    enabled = cycle;

    // The enable took effect during the write, so when the wait ends tick D is still
    // SWITCH_LEAD ticks away, less the few that the write took.
    if (fast) begin
      while (cycle < enabled + longint'(FAST_PERIOD) * (int'(deadline) - SWITCH_LEAD)) next_cycle();
      if (tmo_seen) fail($sformatf("timeout of %h presented before tick %0d", key, int'(deadline) - SWITCH_LEAD));
      register_write(REG_TICK_PERIOD, REARM_PERIOD - 1);
    end

    while (!tmo_seen) begin
      next_cycle();
      if (cycle > enabled + longint'(FAST_PERIOD) * int'(deadline) + 20000) begin
        fail($sformatf("no timeout of %h presented", key));
        return;
      end
    end
    presented = tmo_first;
    if (tmo_held !== {key, 2'b00, deadline})
      fail($sformatf("timeout %h presented, expected %h", tmo_held, {key, 2'b00, deadline}));

    // Tick D came 1 to 12 cycles before the timeout is presented, and an ARM takes its
    // bank time somewhere between its acceptance and its answer about 9 cycles later.
    // ARM_LEAD puts that window 10 to 36 cycles into the tick, so the bank time is known.
    deadline_tick = presented - EXPIRY_LEAD;
    rearm_time = int'(deadline) + age;
    old_deadline = deadline;
    if (reinsert) begin
      logic [9:0] west;
      while (cycle < deadline_tick + REARM_PERIOD + ARM_LEAD - 1) next_cycle();
      single(TCP, key, OP_DELETE, '0, 0, 1'b1);
      west = place(key, 0);
      table_context.delete(key);
      table_load[0][west]--;
      single(RDMA, key, OP_INSERT, 60'(random_word()), 0, 1'b1);
      old_deadline = '0;
    end
    armed_now = 1'b0;
    for (int n = 0; n < count; n++) begin
      event_t entry;
      int delay;
      delay = first_delay - n;
      while (cycle < deadline_tick + longint'(age) * REARM_PERIOD + ARM_LEAD + 6 * n - 1) next_cycle();
      entry = make_event(n % 2, key, OP_ARM, 60'(delay), 0);
      if (age + delay + 1 > RANGE_LIMIT) entry.status = ST_RANGE;
      else armed_now = 1'b1;
      if (n % 2 == TCP) present(entry, 1'b1, entry, 1'b0, 1'b1);
      else present(entry, 1'b0, entry, 1'b1, 1'b1);
    end
    begin
      event_t entry;
      entry = make_event(TCP, key, OP_LOOKUP, '0, 0);
      entry.armed = armed_now;
      present(entry, 1'b1, entry, 1'b0, 1'b1);
    end
    wait_quiet(2000);
    tmo_mode = 0;
    wait_cycles(200);

    // every ARM answer against the rule, then the timeouts against the ARMs taken
    foreach (answer_log[index]) begin
      event_t answer;
      int delay;
      logic [3:0] expected;
      answer = answer_log[index];
      if (answer.opcode != OP_ARM || answer.accepted < presented) continue;
      delay = int'(answer.argument[13:0]);
      expected = age + delay + 1 > RANGE_LIMIT ? ST_RANGE : ST_OK;
      if (answer.data[79:76] !== expected)
        fail($sformatf("ARM of %h with d %0d at bank time %0d (a = %0d) answered %h, expected %h",
                       key, delay, rearm_time, age, answer.data[79:76], expected));
      if (answer.data[79:76] === ST_RANGE && (answer.data[43] !== 1'b0 || answer.data[42:29] !== old_deadline))
        fail($sformatf("RANGE answer %h of %h does not carry the record as it was", answer.data, key));
      if (answer.data[79:76] !== ST_OK) continue;
      if (answer.data[42:29] !== 14'((rearm_time + delay + 1) % 16384))
        fail($sformatf("ARM of %h with d %0d at bank time %0d answered deadline %h, expected %h",
                       key, delay, rearm_time, answer.data[42:29], 14'((rearm_time + delay + 1) % 16384)));
      foreach (timeout_log[other])
        if (timeout_log[other].key == key && timeout_log[other].deadline == answer.data[42:29]
            && timeout_log[other].transferred > answer.answered)
          fail($sformatf("timeout of %h deadline %h transferred at %0d, after an ARM answered at %0d gave that deadline %0d ticks ahead",
                         key, timeout_log[other].deadline, timeout_log[other].transferred, answer.answered, delay + 1));
    end
    stale_count = 0;
    foreach (timeout_log[index]) begin
      if (timeout_log[index].key == key && timeout_log[index].deadline == deadline) stale_count++;
      else fail($sformatf("timeout of %h deadline %h, expected only %h deadline %h", timeout_log[index].key,
                          timeout_log[index].deadline, key, deadline));
    end
    if (stale_count != 1)
      fail($sformatf("timeout of %h deadline %h transferred %0d times, expected once", key, deadline, stale_count));
    begin
      string how;
      how = reinsert ? " after DELETE and INSERT" : "";
      $display("tmorearm: deadline %h, ARMs of d %0d down to %0d at bank time %0d (a = %0d)%s, timeout presented at %0d",
               deadline, first_delay, first_delay - count + 1, rearm_time, age, how, presented);
    end
    logging = 1'b0;

    core_reset_pulse();
    core_reset_hit = 1'b0;
    wait_ready();
    clear_table_model();
  endtask

  task automatic tmorearm();
    wait_ready();
    rearm_round(1, 1'b0, RANGE_LIMIT - 1, 1);
    rearm_round(2, 1'b1, RANGE_LIMIT - 2, 1);
    rearm_round(1, 1'b0, RANGE_LIMIT - 2, 1);
    rearm_round(2, 1'b1, RANGE_LIMIT - 3, 1);
    rearm_round(40, 1'b0, RANGE_LIMIT - 40, 2);
    rearm_round(40, 1'b1, RANGE_LIMIT - 40, 2);

    // far deadlines whose bits cover all 14
    rearm_round(1, 1'b0, RANGE_LIMIT - 1, 2, 14'h1555);
    rearm_round(3, 1'b1, RANGE_LIMIT - 3, 2, 14'h2AAA);
  endtask

  // an ARM against the second held timeout of a bank
  //
  // Two records of one bank are due at tick NEXT_DEADLINE while tmo_ready is low, so the
  // spine takes both, the second into the holding register. One transfer lets the first
  // go, and the bank then keeps the second's deadline in the entry that the first left.
  // ARMs of the first key NEXT_AGE ticks after the deadline must count a from the second.
  // The deadline has bit 6 set, as it is the bit that a mutant of that entry cleared.
  // The other subtable must count the second timeout from the first cycle after the
  // first transfer that can show it, and stop at the cycle that its own transfer reaches.

  localparam logic [13:0] NEXT_DEADLINE = 14'h0043;
  localparam int NEXT_AGE = 2;
  localparam int NEXT_TAKEN = 88;
  localparam int TWIN_TRANSFER = 38;

  task automatic tmotwin();
    logic [31:0] keys[2];
    logic [31:0] gone;
    logic [31:0] kept;
    logic [31:0] cross_keys[3];
    longint deadline_tick;
    longint first_transfer;
    longint second_transfer;
    int row;
    int rearm_time;

    // The core reset also resets the registers, so the ticks are stopped after it, well
    // before the first tick of the reset period, and bank time stays 0 until the enable.
    core_reset_pulse();
    core_reset_hit = 1'b0;
    wait_ready();
    clear_table_model();
    register_write(REG_CONTROL, 0);
    register_write(REG_TICK_PERIOD, REARM_PERIOD - 1);
    register_read_check(REG_TICK_COUNT, 0, 0, 0);
    logging = 1'b1;
    answer_log.delete();
    timeout_log.delete();
    block_arms.delete();

    // two keys on one west row, on different buckets, so both inserts go west
    row = int'(random_word() % 4);
    keys[0] = key_on_row(0, row, -1);
    bucket_used[0][place(keys[0], 0)] = 1'b1;
    keys[1] = key_on_row(0, row, -1);
    bucket_used[0][place(keys[1], 0)] = 1'b1;
    foreach (keys[n]) single(n, keys[n], OP_INSERT, 60'(random_word()), 0, 1'b1);
    foreach (cross_keys[n]) east_record(int'(random_word() % 4), cross_keys[n]);
    foreach (keys[n]) single(n, keys[n], OP_ARM, 60'(NEXT_DEADLINE - 14'd1), 0, 1'b1);
    wait_quiet(2000);
    tmo_mode = 2;
    next_cycle();
    block_base = -int'(NEXT_DEADLINE);
    block_enable();

    // the first timeout is presented, and the second is taken behind it
    while (!tmo_seen) begin
      next_cycle();
      if (cycle > core_release_at + longint'(REARM_PERIOD) * int'(NEXT_DEADLINE) + 20000) begin
        fail("tmotwin: no timeout presented");
        return;
      end
    end
    deadline_tick = block_tick(0);
    gone = tmo_held[47:16];
    kept = gone == keys[0] ? keys[1] : keys[0];
    if (tmo_held !== {gone, 2'b00, NEXT_DEADLINE} || (gone !== keys[0] && gone !== keys[1]))
      fail($sformatf("tmotwin: timeout %h presented, expected one of %h and %h with deadline %h",
                     tmo_held, keys[0], keys[1], NEXT_DEADLINE));

    // tmo_ready high for exactly one edge
    first_transfer = deadline_tick + NEXT_TAKEN;
    wait_edge(first_transfer);
    tmo_ready = 1'b1;
    next_cycle();
    wait_cycles(3);
    if (!tmo_seen || tmo_held !== {kept, 2'b00, NEXT_DEADLINE})
      fail($sformatf("tmotwin: after one transfer the port shows %h, expected %h",
                     tmo_held, {kept, 2'b00, NEXT_DEADLINE}));

    // the other subtable still counts a = 1 from the second timeout
    block_arm(TCP, cross_keys[0], RANGE_LIMIT - 1, 1, ST_RANGE, 1'b0, 1'b0, 14'd0, first_transfer + COUNTED_LAST + 1,
              "first transfer", first_transfer);

    // one ARM over the limit, one at it
    rearm_time = int'(NEXT_DEADLINE) + NEXT_AGE;
    for (int n = 0; n < 2; n++) begin
      event_t entry;
      int delay;
      delay = RANGE_LIMIT - NEXT_AGE - n;
      while (cycle < deadline_tick + longint'(NEXT_AGE) * REARM_PERIOD + ARM_LEAD + 6 * n - 1) next_cycle();
      entry = make_event(n, gone, OP_ARM, 60'(delay), 0);
      if (NEXT_AGE + delay + 1 > RANGE_LIMIT) entry.status = ST_RANGE;
      if (n == TCP) present(entry, 1'b1, entry, 1'b0, 1'b1);
      else present(entry, 1'b0, entry, 1'b1, 1'b1);
    end

    // the second transfer, after which nothing waits and d = 16,382 is the limit
    second_transfer = block_tick(NEXT_AGE) + TWIN_TRANSFER;
    wait_edge(second_transfer);
    tmo_ready = 1'b1;
    next_cycle();
    block_arm(TCP, cross_keys[1], RANGE_LIMIT - 1, NEXT_AGE, ST_RANGE, 1'b0, 1'b0, 14'd0, second_transfer + COUNTED_LAST,
              "second transfer", second_transfer);
    block_arm(TCP, cross_keys[2], RANGE_LIMIT - 1, NEXT_AGE, ST_OK, 1'b0, 1'b0, 14'd0, second_transfer + COUNTED_LAST + 1,
              "second transfer", second_transfer);
    wait_quiet(2000);
    tmo_mode = 0;
    wait_cycles(200);

    block_check_arms(NEXT_DEADLINE);
    foreach (answer_log[index]) begin
      event_t answer;
      int delay;
      answer = answer_log[index];
      if (answer.opcode != OP_ARM || answer.key != gone || answer.accepted < deadline_tick) continue;
      delay = int'(answer.argument[13:0]);
      if (answer.data[79:76] === ST_OK && answer.data[42:29] !== 14'((rearm_time + delay + 1) % 16384))
        fail($sformatf("tmotwin: ARM of %h with d %0d at bank time %0d answered deadline %h, expected %h",
                       gone, delay, rearm_time, answer.data[42:29], 14'((rearm_time + delay + 1) % 16384)));
    end
    if (timeout_log.size() != 2 || timeout_log[0].key !== gone || timeout_log[1].key !== kept
        || timeout_log[0].deadline !== NEXT_DEADLINE || timeout_log[1].deadline !== NEXT_DEADLINE)
      fail($sformatf("tmotwin: %0d timeouts transferred, expected %h and then %h with deadline %h",
                     timeout_log.size(), gone, kept, NEXT_DEADLINE));
    else if (timeout_log[0].transferred != first_transfer || timeout_log[1].transferred != second_transfer)
      fail($sformatf("bench: tmotwin timeouts transferred at %0d and %0d, planned for %0d and %0d",
                     timeout_log[0].transferred, timeout_log[1].transferred, first_transfer, second_transfer));
    $display("tmotwin: bank w%0d, deadline %h, ARMs of d %0d and %0d at bank time %0d (a = %0d from the second timeout), transfers at %0d and %0d",
             row, NEXT_DEADLINE, RANGE_LIMIT - NEXT_AGE, RANGE_LIMIT - NEXT_AGE - 1, rearm_time, NEXT_AGE, first_transfer,
             second_transfer);
    logging = 1'b0;

    core_reset_pulse();
    core_reset_hit = 1'b0;
    wait_ready();
    clear_table_model();
  endtask

  // register fields that reach their pins after the request
  //
  // Every field of a transfer comes from the same reg_clk edge as reg_req, with its own
  // wire lag of up to 4 ns, so the pins show the previous transfer's fields until then.
  // Each lag set runs a sequence in which no transfer repeats the fields before it, at
  // eight phases of reg_clk against clk.

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_TICK_LOST = 16'h0010;
  localparam logic [15:0] REG_TICK_COUNT = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h5843_4D01;
  localparam int SKEW_PHASES = 8;
  localparam real SKEW_STEP_NS = 0.125;
  localparam int LAG_SETS = 6;

  real skew_shift_ns = 0.0;

  task automatic skew_read(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    bit completed;
    longint request_core, ack_core;
    register_access(1'b0, address, '0, data, completed, request_core, ack_core);
    if (!completed || data !== expected)
      fail($sformatf("register %h reads %h, expected %h, with lags req %0.1f we %0.1f addr %0.1f wdata %0.1f ns, reg_clk moved %0.3f ns",
                     address, data, expected, req_lag_ns, we_lag_ns, addr_lag_ns, wdata_lag_ns, skew_shift_ns));
  endtask

  task automatic regskew();
    real lags[LAG_SETS][4] = '{'{0.0, 2.5, 2.5, 2.5}, '{0.0, 3.0, 3.0, 3.0}, '{0.0, 4.0, 4.0, 4.0},
                               '{4.0, 0.0, 0.0, 0.0}, '{0.0, 4.0, 2.5, 3.0}, '{2.5, 0.0, 4.0, 3.0}};
    for (int phase = 0; phase < SKEW_PHASES; phase++) begin
      if (phase > 0) begin
        reg_stretch_ns = SKEW_STEP_NS;
        skew_shift_ns += SKEW_STEP_NS;
        repeat (2) @(reg_drive_point);
      end
      for (int set = 0; set < LAG_SETS; set++) begin
        logic [31:0] period;
        period = 32'h2000 + 32'(phase) * 32'h0101 + 32'(set) * 32'h0010;
        req_lag_ns = lags[set][0];
        we_lag_ns = lags[set][1];
        addr_lag_ns = lags[set][2];
        wdata_lag_ns = lags[set][3];
        lagged = 1'b1;
        skew_read(REG_ID, ID_VALUE);
        register_write(REG_TICK_PERIOD, 32'h0417);
        skew_read(REG_TICK_PERIOD, 32'h0417);
        register_write(REG_CONTROL, 0);
        skew_read(REG_TICK_PERIOD, 32'h0417);
        register_write(REG_TICK_LOST, 32'hFF);
        skew_read(REG_CONTROL, 0);
        register_write(REG_TICK_PERIOD, period);
        skew_read(REG_TICK_LOST, 0);
        register_write(REG_CONTROL, 1);
        skew_read(REG_TICK_PERIOD, period);
        skew_read(REG_CONTROL, 1);
        lagged = 1'b0;
      end
    end
    register_write(REG_TICK_PERIOD, TICK_PERIOD_RESET);
    $display("regskew: %0d lag sets at %0d phases of reg_clk, %0.3f ns apart", LAG_SETS, SKEW_PHASES, SKEW_STEP_NS);
  endtask

  // port outputs change only just after a rising edge of their own clock

  localparam real EDGE_WINDOW_NS = 0.1;
  bit edge_check = 1'b0;
  realtime clk_edge_at = 0.0;
  realtime reg_clk_edge_at = 0.0;

  always @(posedge clk) clk_edge_at = $realtime;
  always @(posedge reg_clk) reg_clk_edge_at = $realtime;

  function automatic void edge_change(string name, realtime edge_at, string clock);
    if (edge_check && $realtime - edge_at > EDGE_WINDOW_NS)
      fail($sformatf("%s changed %0.3f ns after the rising edge of %s", name, $realtime - edge_at, clock));
  endfunction

  always @(tcp_ev_ready) edge_change("tcp_ev_ready", clk_edge_at, "clk");
  always @(rdma_ev_ready) edge_change("rdma_ev_ready", clk_edge_at, "clk");
  always @(tcp_rsp_valid) edge_change("tcp_rsp_valid", clk_edge_at, "clk");
  always @(rdma_rsp_valid) edge_change("rdma_rsp_valid", clk_edge_at, "clk");
  always @(tmo_valid) edge_change("tmo_valid", clk_edge_at, "clk");
  always @(reg_ack) edge_change("reg_ack", reg_clk_edge_at, "reg_clk");
  always @(tcp_rsp_data) edge_change("tcp_rsp_data", clk_edge_at, "clk");
  always @(rdma_rsp_data) edge_change("rdma_rsp_data", clk_edge_at, "clk");
  always @(tmo_data) edge_change("tmo_data", clk_edge_at, "clk");

  // reg_rdata is loaded in the core domain, so it may move just after a clk edge while
  // reg_ack is low. From a reg_clk edge that sees reg_ack high after a read until
  // reg_req falls it must not move at all.
  int rdata_off_reg_clk = 0;

  always @(reg_rdata) begin
    if (edge_check) begin
      if ($realtime - clk_edge_at > EDGE_WINDOW_NS && $realtime - reg_clk_edge_at > EDGE_WINDOW_NS)
        fail($sformatf("reg_rdata changed %0.3f ns after the rising edge of clk and %0.3f ns after that of reg_clk",
                       $realtime - clk_edge_at, $realtime - reg_clk_edge_at));
      if ($realtime - reg_clk_edge_at > EDGE_WINDOW_NS) rdata_off_reg_clk++;
      if (reg_read_held && reg_req === 1'b1) fail("reg_rdata changed while a read was acknowledged");
    end
  end

  // each reset alone at points inside a cycle of its clock, in mid-traffic
  //
  // Lookups, inserts and ARMs of d 0 or 1 keep both response ports and the timeout port
  // busy. The offers stay up through a core reset until its last edge, so an event may
  // still be taken at an edge where ready was high, and is then lost with the rest.

  localparam int LOOKUP_KEYS = 24;
  localparam int TIMER_KEYS = 48;
  localparam int TRIGGER_LIMIT = 2000;

  logic [31:0] traffic_lookups[$];
  logic [31:0] traffic_timers[$];
  bit traffic_stop = 1'b0;
  bit traffic_done = 1'b1;

  task automatic traffic_table();
    traffic_lookups.delete();
    traffic_timers.delete();
    for (int n = 0; n < LOOKUP_KEYS; n++) traffic_lookups.push_back(fresh_key());
    for (int n = 0; n < TIMER_KEYS; n++) traffic_timers.push_back(fresh_key());
    foreach (traffic_lookups[n]) single(n % 2, traffic_lookups[n], OP_INSERT, 60'(random_word()), 0, 1'b0);
    foreach (traffic_timers[n]) single(n % 2, traffic_timers[n], OP_INSERT, 60'(random_word()), 0, 1'b0);
    wait_quiet(2000);
  endtask

  // Each timer key is armed again only after about 380 events, well after its timeout.
  task automatic traffic();
    int turn;
    turn = 0;
    traffic_done = 1'b0;
    while (!traffic_stop && !core_reset_hit) begin
      int choice;
      choice = int'(random_word() % 8);
      if (choice < 6) begin
        pair(traffic_lookups[random_word() % LOOKUP_KEYS], OP_LOOKUP, traffic_lookups[random_word() % LOOKUP_KEYS], OP_LOOKUP, 1'b1);
      end else if (choice < 7) begin
        single(turn % 2, traffic_timers[turn % TIMER_KEYS], OP_ARM, 60'(random_word() % 2), 0, 1'b1);
        turn++;
      end else begin
        single(int'(random_word() % 2), fresh_key(), OP_INSERT, 60'(random_word()), 0, 1'b1);
      end
    end
    traffic_done = 1'b1;
  endtask

  function automatic logic [4:0] core_outputs();
    return {tmo_valid, rdma_rsp_valid, tcp_rsp_valid, rdma_ev_ready, tcp_ev_ready};
  endfunction

  task automatic core_reset_at_offset(real offset_ns);
    logic [4:0] outputs;
    longint assert_cycle;
    register_write(REG_TICK_PERIOD, 15);
    traffic_table();
    traffic_stop = 1'b0;
    fork
      traffic();
    join_none
    wait_cycles(100 + int'(random_word() % 50));

    // a moment with a timeout, a response and both event ports up
    for (int n = 0; n < TRIGGER_LIMIT; n++) begin
      @(posedge clk);
      #(offset_ns);
      outputs = core_outputs();
      if (outputs[4] === 1'b1 && (outputs[3] === 1'b1 || outputs[2] === 1'b1) && outputs[1:0] === 2'b11) break;
    end
    assert_cycle = cycle;
    apply_core_reset_start();
    repeat (CORE_RESET_CYCLES) @(drive_point);
    while (!traffic_done) @(drive_point);
    apply_core_reset_end();
    core_reset_hit = 1'b0;
    $display("resetedge: rst_n fell %0.1f ns after edge %0d with outputs %b (tmo, rdma rsp, tcp rsp, rdma ev, tcp ev), %0d events lost, %0d taken after it",
             offset_ns, assert_cycle, outputs, reset_lost, reset_taken_late);

    // the block works again
    wait_ready();
    clear_table_model();
    begin
      logic [31:0] key;
      key = fresh_key();
      single(TCP, key, OP_LOOKUP, '0, 0, 1'b1);
      single(RDMA, key, OP_INSERT, 60'(random_word()), 0, 1'b1);
      single(TCP, key, OP_LOOKUP, '0, 0, 1'b1);
      wait_quiet(2000);
    end
  endtask

  task automatic reg_reset_at_offset(real offset_ns, bit acknowledged);
    logic [31:0] data;
    bit completed;
    bit access_done;
    longint request_core, ack_core;
    logic ack_seen;
    access_done = 1'b0;
    fork
      begin
        register_access(1'b0, REG_TICK_PERIOD, '0, data, completed, request_core, ack_core);
        access_done = 1'b1;
      end
    join_none

    // a reg_clk edge with reg_ack high, or with the request still waiting for it
    if (acknowledged) begin
      do @(reg_sample_point); while (reg_ack !== 1'b1);
    end else begin
      @(reg_sample_point);
    end
    #(offset_ns);
    ack_seen = reg_ack;
    reg_rst_n = 1'b0;
    reg_reset_at = reg_cycle;
    reg_req = 1'b0;
    repeat (REG_RESET_CYCLES) @(reg_drive_point);
    reg_rst_n = 1'b1;
    while (!access_done) @(reg_drive_point);
    $display("resetedge: reg_rst_n fell %0.1f ns after a reg_clk edge with reg_ack %b", offset_ns, ack_seen);

    // the register port works again, and the core kept its configuration
    register_read_check(REG_ID, ID_VALUE, 0, 0);
    register_read_check(REG_TICK_PERIOD, 15, 0, 0);
    register_write(REG_CONTROL, 1);
    register_read_check(REG_CONTROL, 1, 0, 0);
  endtask

  task automatic resetedge();
    real offsets[3] = '{0.2, 0.5, 0.8};
    wait_ready();
    edge_check = 1'b1;
    hold_offers = 1'b1;

    // register resets beside event traffic, which must run on undisturbed
    register_write(REG_TICK_PERIOD, 15);
    traffic_table();
    traffic_stop = 1'b0;
    fork
      traffic();
    join_none
    for (int round = 0; round < 6; round++) reg_reset_at_offset(offsets[round % 3] * reg_period_ns, round < 3);
    traffic_stop = 1'b1;
    while (!traffic_done) next_cycle();
    wait_quiet(2000);

    for (int round = 0; round < 6; round++) core_reset_at_offset(offsets[round % 3]);
    hold_offers = 1'b0;
    $display("resetedge: reg_rdata changed %0d times more than %0.1f ns after a reg_clk edge", rdata_off_reg_clk, EDGE_WINDOW_NS);
  endtask

  // ARMs of a bank whose oldest waiting timeout has reached the age limit
  //
  // A timeout of deadline 3 is held at the port with ticks of 4 cycles until its age
  // is about 50 ticks short of 16,383. There the prescaler is stopped, an ARM on
  // another bank reads the bank time, and ticks of 50 cycles start from a release
  // edge that we take from the register request. Every ARM after that is accepted
  // 15 to 31 cycles into its tick and answered before the tick ends, so the bench
  // knows the age of the waiting timeout for each of them.

  localparam int BLOCK_FAST_PERIOD = 4;
  localparam int BLOCK_PERIOD = 50;
  localparam int BLOCK_LEAD = 15;
  localparam int BLOCK_STOP_AGE = RANGE_LIMIT - 70;
  localparam int BLOCK_EDGE = RANGE_LIMIT - 16;
  localparam int RELEASE_EDGES = 7;
  localparam int TRANSFER_TAIL = 4;
  localparam logic [13:0] BLOCK_DEADLINE = 14'd3;

  // The other subtable's figures reach an ARM six edges after the bank's state, and an
  // uncontended ARM accepted at edge c is applied at c + 5. A bank drops a timeout
  // transferred at edge E from its figures at E + 2, so an ARM of the other subtable
  // accepted at E + 3 still counts it and one at E + 4 does not. The banks' time steps at
  // T + 2 after a tick at edge T, so after the tick that brings a waiting timeout to the
  // age of 16,367 an ARM of the other subtable accepted at T + 2 is still taken and one
  // at T + 3 is refused.
  localparam int COUNTED_LAST = 3;
  localparam int UNBLOCKED_LAST = 2;

  typedef struct {
    logic [31:0] key;
    int delay;
    int age;
    logic [3:0] status;
    bit either;
    logic armed;
    logic [13:0] deadline;
    longint accepted;
    string origin;
    longint origin_edge;
  } block_arm_t;

  block_arm_t block_arms[$];

  // age of the waiting timeout at the release edge of the 50-cycle ticks
  longint block_release = 0;
  int block_base = 0;

  // a key that inserts into the given west bank, on a bucket of its own
  function automatic logic [31:0] key_in_bank(int row);
    logic [31:0] key;
    do key = fresh_key(); while (place(key, 0) / 256 != row || table_load[0][place(key, 0)] != 0);
    return key;
  endfunction

  // A key that inserts into the given east bank, on a bucket of its own. A key
  // on its west bucket goes in first, so the d-left choice sends it east.
  task automatic east_record(int row, output logic [31:0] key);
    logic [31:0] sharer;
    do key = fresh_key();
    while (place(key, 1) / 256 != row || table_load[0][place(key, 0)] != 0 || table_load[1][place(key, 1)] != 0);
    sharer = key_on_west(place(key, 0));
    single(TCP, sharer, OP_INSERT, 60'(random_word()), 0, 1'b1);
    single(RDMA, key, OP_INSERT, 60'(random_word()), 0, 1'b1);
  endtask

  task automatic side_record(int side, int row, output logic [31:0] key);
    if (side == 0) begin
      key = key_in_bank(row);
      single(TCP, key, OP_INSERT, 60'(random_word()), 0, 1'b1);
    end else begin
      east_record(row, key);
    end
  endtask

  function automatic longint block_tick(int age);
    return block_release + longint'(age - block_base) * BLOCK_PERIOD;
  endfunction

  task automatic wait_edge(longint edge_number);
    if (cycle > edge_number - 1) fail($sformatf("bench: edge %0d already passed at %0d", edge_number, cycle));
    while (cycle < edge_number - 1) next_cycle();
  endtask

  // One ARM accepted at the given edge. The record as it stands goes along for the
  // check of a RANGE answer.
  task automatic block_arm(int port, logic [31:0] key, int delay, int age, logic [3:0] status, bit either,
                           logic armed, logic [13:0] deadline, longint accepted, string origin = "",
                           longint origin_edge = 0);
    event_t entry;
    block_arm_t plan;
    wait_edge(accepted);
    entry = make_event(port, key, OP_ARM, 60'(delay), 0);
    entry.status = either ? ST_OK : status;
    entry.range_alternative = either;
    entry.armed = armed;
    if (port == TCP) present(entry, 1'b1, entry, 1'b0, 1'b1);
    else present(entry, 1'b0, entry, 1'b1, 1'b1);
    if (cycle != accepted) fail($sformatf("bench: ARM of %h accepted at %0d, planned for %0d", key, cycle, accepted));
    plan.key = key;
    plan.delay = delay;
    plan.age = age;
    plan.status = status;
    plan.either = either;
    plan.armed = armed;
    plan.deadline = deadline;
    plan.accepted = cycle;
    plan.origin = origin;
    plan.origin_edge = origin_edge;
    block_arms.push_back(plan);
  endtask

  function automatic void block_check_arms(logic [13:0] waiting_deadline);
    foreach (block_arms[n]) begin
      block_arm_t plan;
      bit found;
      string where;
      plan = block_arms[n];
      found = 1'b0;
      where = plan.origin == "" ? ""
              : $sformatf(", %0d cycles after the %s at %0d", plan.accepted - plan.origin_edge, plan.origin, plan.origin_edge);
      foreach (answer_log[index]) begin
        event_t answer;
        logic [3:0] status;
        logic [13:0] expected_deadline;
        answer = answer_log[index];
        if (answer.opcode != OP_ARM || answer.key != plan.key || answer.accepted != plan.accepted) continue;
        found = 1'b1;
        status = answer.data[79:76];
        if (plan.either ? (status !== ST_OK && status !== ST_RANGE) : status !== plan.status)
          fail($sformatf("ARM of %h with d %0d at a = %0d accepted at %0d%s answered %h, expected %s",
                         plan.key, plan.delay, plan.age, plan.accepted, where, status,
                         plan.either ? "OK or RANGE" : (plan.status == ST_OK ? "OK" : "RANGE")));
        if (status === ST_RANGE && (answer.data[43] !== plan.armed || answer.data[42:29] !== plan.deadline))
          fail($sformatf("RANGE answer %h of %h changed the record, expected armed %b deadline %h",
                         answer.data, plan.key, plan.armed, plan.deadline));
        expected_deadline = 14'((int'(waiting_deadline) + plan.age + plan.delay + 1) % 16384);
        if (status === ST_OK && answer.data[42:29] !== expected_deadline)
          fail($sformatf("ARM of %h with d %0d at a = %0d answered deadline %h, expected %h",
                         plan.key, plan.delay, plan.age, answer.data[42:29], expected_deadline));
        if (verbose) $display("%0d: ARM of %h d %0d at a = %0d accepted at %0d, presented at %0d, answered %h",
                              cycle, plan.key, plan.delay, plan.age, plan.accepted, answer.presented, status);
      end
      if (!found) fail($sformatf("bench: no answer logged for the ARM of %h accepted at %0d", plan.key, plan.accepted));
    end
  endfunction

  // the timeouts of a round, each transferred exactly once
  function automatic void block_check_timeouts(logic [31:0] keys[$], logic [13:0] deadlines[$]);
    foreach (keys[n]) begin
      int count;
      count = 0;
      foreach (timeout_log[index]) if (timeout_log[index].key == keys[n] && timeout_log[index].deadline == deadlines[n]) count++;
      if (count != 1) fail($sformatf("timeout of %h deadline %h transferred %0d times, expected once", keys[n], deadlines[n], count));
    end
    foreach (timeout_log[index]) begin
      bit known;
      known = 1'b0;
      foreach (keys[n]) if (timeout_log[index].key == keys[n] && timeout_log[index].deadline == deadlines[n]) known = 1'b1;
      if (!known) fail($sformatf("timeout of %h deadline %h, which no ARM of the round gave", timeout_log[index].key,
                                 timeout_log[index].deadline));
    end
  endfunction

  // Prescaler enable with the release edge of its ticks. The access is made at the
  // sixth clk edge after the first one that sees reg_req.
  task automatic block_enable();
    logic [31:0] ignored;
    bit completed;
    longint request_core, ack_core;
    register_access(1'b1, REG_CONTROL, 32'h1, ignored, completed, request_core, ack_core);
    if (!completed) fail("register write to CONTROL abandoned");
    written(REG_CONTROL, 32'h1, request_core, ack_core);
    block_release = request_core + RELEASE_EDGES;
  endtask

  task automatic block_reset();
    logging = 1'b0;
    core_reset_pulse();
    core_reset_hit = 1'b0;
    wait_ready();
    clear_table_model();
  endtask

  task automatic block_round(int side);
    logic [31:0] key, second, third, other;
    logic [13:0] other_deadline, second_deadline;
    logic [31:0] keys[$];
    logic [13:0] deadlines[$];
    logic [31:0] held[4];
    logic [31:0] cross_taken[4];
    logic [31:0] cross_refused[4];
    logic [13:0] cross_deadline;
    int row, other_row;
    int probe_delay;
    longint enabled;
    longint last_transfer;

    register_write(REG_CONTROL, 0);
    register_write(REG_TICK_PERIOD, BLOCK_FAST_PERIOD - 1);
    register_read_check(REG_TICK_COUNT, 0, 0, 0);
    logging = 1'b1;
    answer_log.delete();
    timeout_log.delete();
    block_arms.delete();

    // three records in one bank and one in another of its subtable, two in each bank
    // of the other subtable
    row = int'(random_word() % 4);
    other_row = (row + 1 + int'(random_word() % 3)) % 4;
    for (int n = 0; n < 12; n++) begin
      logic [31:0] made;
      side_record(n < 4 ? side : 1 - side, n < 3 ? row : n == 3 ? other_row : (n - 4) / 2, made);
      if (n < 4) held[n] = made;
      else if (n % 2 == 0) cross_taken[(n - 4) / 2] = made;
      else cross_refused[(n - 4) / 2] = made;
    end
    key = held[0];
    second = held[1];
    third = held[2];
    other = held[3];
    single(RDMA, key, OP_ARM, 60'(BLOCK_DEADLINE - 14'd1), 0, 1'b1);
    wait_quiet(2000);
    foreach (answer_log[index])
      if (answer_log[index].key == key && answer_log[index].opcode == OP_ARM && answer_log[index].data[42:29] !== BLOCK_DEADLINE)
        fail($sformatf("ARM of %h at bank time 0 not answered with deadline %h", key, BLOCK_DEADLINE));

    // the timeout waits at the port from tick 3 on
    tmo_mode = 2;
    next_cycle();
    register_write(REG_CONTROL, 1);
    enabled = cycle;
    while (!tmo_seen) begin
      next_cycle();
      if (cycle > enabled + 2000) begin
        fail($sformatf("no timeout of %h presented", key));
        return;
      end
    end
    if (tmo_held !== {key, 2'b00, BLOCK_DEADLINE})
      fail($sformatf("timeout %h presented, expected %h", tmo_held, {key, 2'b00, BLOCK_DEADLINE}));
    $display("tmoblock: bank %s%0d, timeout of %h deadline %h presented at %0d and held", side == 0 ? "w" : "e", row, key,
             BLOCK_DEADLINE, tmo_first);

    // The enable took effect before the write ended, so the stop comes at an age of
    // BLOCK_STOP_AGE to about 50 ticks more.
    while (cycle < enabled + longint'(BLOCK_FAST_PERIOD) * (int'(BLOCK_DEADLINE) + BLOCK_STOP_AGE)) next_cycle();
    register_write(REG_CONTROL, 0);
    wait_cycles(100);
    register_write(REG_TICK_PERIOD, BLOCK_PERIOD - 1);

    // the bank time from an ARM on the other bank, with the prescaler stopped
    probe_delay = 1000;
    single(TCP, other, OP_ARM, 60'(probe_delay), 0, 1'b1);
    wait_quiet(2000);
    block_base = (int'(answer_log[answer_log.size() - 1].data[42:29]) - probe_delay - 1 - int'(BLOCK_DEADLINE) + 2 * 16384) % 16384;
    $display("tmoblock: prescaler stopped at age %0d of the waiting timeout", block_base);
    if (block_base < BLOCK_STOP_AGE || block_base > BLOCK_EDGE - 4) begin
      fail($sformatf("bench: prescaler stopped at age %0d, expected %0d to %0d", block_base, BLOCK_STOP_AGE, BLOCK_EDGE - 4));
      return;
    end

    // the usual rule just below the limit
    block_arm(RDMA, key, RANGE_LIMIT - block_base, block_base, ST_RANGE, 1'b0, 1'b0, BLOCK_DEADLINE, cycle + 2);
    block_arm(TCP, second, RANGE_LIMIT - 1 - block_base, block_base, ST_OK, 1'b0, 1'b0, 14'd0, cycle + 2);
    wait_quiet(2000);

    // ticks of 50 cycles, checked early and late in the first tick
    block_enable();
    block_arm(TCP, other, probe_delay, block_base + 1, ST_OK, 1'b0, 1'b0, 14'd0, block_tick(block_base + 1) + BLOCK_LEAD);
    block_arm(TCP, other, probe_delay, block_base + 1, ST_OK, 1'b0, 1'b0, 14'd0, block_tick(block_base + 1) + 36 - 9);

    // In the other subtable the largest d just below the block, then none at all
    block_arm(TCP, cross_taken[0], RANGE_LIMIT - BLOCK_EDGE + 1, BLOCK_EDGE - 2, ST_OK, 1'b0, 1'b0, 14'd0,
              block_tick(BLOCK_EDGE - 2) + BLOCK_LEAD);
    block_arm(RDMA, cross_taken[1], RANGE_LIMIT - BLOCK_EDGE + 1, BLOCK_EDGE - 2, ST_OK, 1'b0, 1'b0, 14'd0,
              block_tick(BLOCK_EDGE - 2) + BLOCK_LEAD + 6);
    block_arm(TCP, cross_taken[2], RANGE_LIMIT - BLOCK_EDGE, BLOCK_EDGE - 1, ST_OK, 1'b0, 1'b0, 14'd0,
              block_tick(BLOCK_EDGE - 1) + BLOCK_LEAD);
    block_arm(RDMA, cross_taken[3], RANGE_LIMIT - BLOCK_EDGE, BLOCK_EDGE - 1, ST_OK, 1'b0, 1'b0, 14'd0,
              block_tick(BLOCK_EDGE - 1) + BLOCK_LEAD + 6);
    cross_deadline = 14'((int'(BLOCK_DEADLINE) + RANGE_LIMIT) % 16384);
    for (int bank = 0; bank < 4; bank++)
      block_arm(bank % 2, cross_refused[bank], 0, BLOCK_EDGE + bank / 2, ST_RANGE, 1'b0, 1'b0, 14'd0,
                block_tick(BLOCK_EDGE + bank / 2) + BLOCK_LEAD + 6 * (bank % 2));

    // the last age at which d = 0 is accepted, then every ARM of the bank refused
    second_deadline = 14'((int'(BLOCK_DEADLINE) + RANGE_LIMIT) % 16384);
    block_arm(TCP, second, 0, RANGE_LIMIT - 1, ST_OK, 1'b0, 1'b0, 14'd0, block_tick(RANGE_LIMIT - 1) + BLOCK_LEAD);
    block_arm(RDMA, key, 1, RANGE_LIMIT - 1, ST_RANGE, 1'b0, 1'b0, BLOCK_DEADLINE, block_tick(RANGE_LIMIT - 1) + BLOCK_LEAD + 6);
    block_arm(TCP, third, 0, RANGE_LIMIT, ST_RANGE, 1'b0, 1'b0, 14'd0, block_tick(RANGE_LIMIT) + BLOCK_LEAD);
    block_arm(RDMA, key, 0, RANGE_LIMIT, ST_RANGE, 1'b0, 1'b0, BLOCK_DEADLINE, block_tick(RANGE_LIMIT) + BLOCK_LEAD + 6);

    // age 16,384, which is 0 modulo 16384, and an ARM of the other bank
    block_arm(TCP, third, 0, RANGE_LIMIT + 1, ST_RANGE, 1'b0, 1'b0, 14'd0, block_tick(RANGE_LIMIT + 1) + BLOCK_LEAD);
    block_arm(RDMA, other, 0, RANGE_LIMIT + 1, ST_OK, 1'b0, 1'b0, 14'd0, block_tick(RANGE_LIMIT + 1) + BLOCK_LEAD + 6);
    other_deadline = 14'((int'(BLOCK_DEADLINE) + RANGE_LIMIT + 2) % 16384);
    block_arm(TCP, second, 0, RANGE_LIMIT + 2, ST_RANGE, 1'b0, 1'b0, second_deadline, block_tick(RANGE_LIMIT + 2) + BLOCK_LEAD);
    block_arm(RDMA, third, RANGE_LIMIT - 383, RANGE_LIMIT + 2, ST_RANGE, 1'b0, 1'b0, 14'd0,
              block_tick(RANGE_LIMIT + 2) + BLOCK_LEAD + 6);
    for (int bank = 0; bank < 4; bank++)
      block_arm(bank % 2, cross_refused[bank], 0, RANGE_LIMIT + 3 + bank / 2, ST_RANGE, 1'b0, 1'b0, 14'd0,
                block_tick(RANGE_LIMIT + 3 + bank / 2) + BLOCK_LEAD + 6 * (bank % 2));
    block_arm(TCP, key, 0, RANGE_LIMIT + 7, ST_RANGE, 1'b0, 1'b0, BLOCK_DEADLINE, block_tick(RANGE_LIMIT + 7) + BLOCK_LEAD);
    block_arm(TCP, third, 0, RANGE_LIMIT + 17, ST_RANGE, 1'b0, 1'b0, 14'd0, block_tick(RANGE_LIMIT + 17) + BLOCK_LEAD);
    block_arm(RDMA, second, 0, RANGE_LIMIT + 17, ST_RANGE, 1'b0, 1'b0, second_deadline, block_tick(RANGE_LIMIT + 17) + BLOCK_LEAD + 6);

    // port open, then ARMs under the usual rule
    if (timeout_log.size() != 0) fail("timeout transferred while tmo_ready was low");
    wait_edge(block_tick(RANGE_LIMIT + 18) + 5);
    tmo_mode = 0;
    tmo_ready = 1'b1;
    while (timeout_log.size() < 7 && cycle < block_tick(RANGE_LIMIT + 19)) next_cycle();
    last_transfer = 0;
    foreach (timeout_log[index]) if (timeout_log[index].transferred > last_transfer) last_transfer = timeout_log[index].transferred;
    if (timeout_log.size() != 7) fail($sformatf("%0d timeouts left within a tick of the port opening, expected 7", timeout_log.size()));
    else $display("tmoblock: port opened at %0d, last of seven timeouts transferred at %0d", block_tick(RANGE_LIMIT + 18) + 5, last_transfer);
    block_arm(TCP, third, RANGE_LIMIT - 1, RANGE_LIMIT + 19, ST_OK, 1'b0, 1'b0, 14'd0, block_tick(RANGE_LIMIT + 19) + BLOCK_LEAD);
    block_arm(RDMA, key, RANGE_LIMIT, RANGE_LIMIT + 19, ST_RANGE, 1'b0, 1'b0, BLOCK_DEADLINE, block_tick(RANGE_LIMIT + 19) + BLOCK_LEAD + 6);
    wait_quiet(2000);
    wait_cycles(200);

    // answers and timeouts of the round
    block_check_arms(BLOCK_DEADLINE);
    keys = '{key, second, other, cross_taken[0], cross_taken[1], cross_taken[2], cross_taken[3]};
    deadlines = '{BLOCK_DEADLINE, second_deadline, other_deadline, cross_deadline, cross_deadline, cross_deadline, cross_deadline};
    block_check_timeouts(keys, deadlines);
    $display("tmoblock: %0d ARMs from age %0d to %0d, the limit's refusals at ages %0d to %0d, in the other subtable from %0d",
             block_arms.size(), block_base, RANGE_LIMIT + 19, RANGE_LIMIT, RANGE_LIMIT + 17, BLOCK_EDGE);
    block_reset();
  endtask

  // The held timeout is transferred at edge E, shift cycles after the acceptance of
  // an ARM at the boundary d = 16383 - a. The ARM must be refused when its answer comes
  // before E and accepted when it is accepted after E + 4; between them either answer
  // is allowed. An ARM of d = 16382 - a before it and one at the boundary after
  // E + 4 on other records of the bank have one answer.
  task automatic window_round(int shift);
    logic [31:0] key, steady, spare;
    logic [31:0] keys[$];
    logic [13:0] deadlines[$];
    int row;
    int age;
    longint accepted;
    longint transfer;
    string outcome;

    register_write(REG_CONTROL, 0);
    register_write(REG_TICK_PERIOD, BLOCK_PERIOD - 1);
    register_read_check(REG_TICK_COUNT, 0, 0, 0);
    logging = 1'b1;
    answer_log.delete();
    timeout_log.delete();
    block_arms.delete();

    row = int'(random_word() % 4);
    key = key_in_bank(row);
    single(TCP, key, OP_INSERT, 60'(random_word()), 0, 1'b1);
    steady = key_in_bank(row);
    single(RDMA, steady, OP_INSERT, 60'(random_word()), 0, 1'b1);
    spare = key_in_bank(row);
    single(TCP, spare, OP_INSERT, 60'(random_word()), 0, 1'b1);
    single(RDMA, key, OP_ARM, 60'(BLOCK_DEADLINE - 14'd1), 0, 1'b1);
    wait_quiet(2000);
    tmo_mode = 2;
    next_cycle();
    block_base = -int'(BLOCK_DEADLINE);
    block_enable();

    age = 3;
    accepted = block_tick(age) + BLOCK_LEAD;
    transfer = accepted + shift;
    block_arm(RDMA, steady, RANGE_LIMIT - 1 - age, age, ST_OK, 1'b0, 1'b0, 14'd0, accepted - 8);
    if (!tmo_seen || tmo_held !== {key, 2'b00, BLOCK_DEADLINE} || tmo_first < block_tick(0) - 2)
      fail($sformatf("bench: timeout of %h deadline %h not presented after tick %0d", key, BLOCK_DEADLINE, block_tick(0)));
    if (transfer <= accepted) begin
      wait_edge(transfer);
      tmo_mode = 0;
      tmo_ready = 1'b1;
      block_arm(TCP, key, RANGE_LIMIT - age, age, ST_OK, 1'b1, 1'b0, BLOCK_DEADLINE, accepted);
    end else begin
      block_arm(TCP, key, RANGE_LIMIT - age, age, ST_OK, 1'b1, 1'b0, BLOCK_DEADLINE, accepted);
      wait_edge(transfer);
      tmo_mode = 0;
      tmo_ready = 1'b1;
    end
    block_arm(RDMA, spare, RANGE_LIMIT - age, age, ST_OK, 1'b0, 1'b0, 14'd0,
              (transfer > accepted ? transfer : accepted) + TRANSFER_TAIL + 2);
    wait_quiet(2000);
    wait_cycles(200);

    // the answer that the edges allow
    if (timeout_log.size() != 1 || timeout_log[0].transferred != transfer)
      fail($sformatf("bench: held timeout not transferred at edge %0d", transfer));
    outcome = "no answer";
    foreach (answer_log[index]) begin
      if (answer_log[index].key != key || answer_log[index].opcode != OP_ARM || answer_log[index].accepted != accepted) continue;
      outcome = answer_log[index].data[79:76] === ST_OK ? "OK" : "RANGE";
      foreach (block_arms[n]) if (block_arms[n].key == key) begin
        if (answer_log[index].presented < transfer) begin
          block_arms[n].either = 1'b0;
          block_arms[n].status = ST_RANGE;
        end else if (accepted > transfer + TRANSFER_TAIL) begin
          block_arms[n].either = 1'b0;
          block_arms[n].status = ST_OK;
        end
      end
    end
    block_check_arms(BLOCK_DEADLINE);
    keys = '{key};
    deadlines = '{BLOCK_DEADLINE};
    block_check_timeouts(keys, deadlines);
    $display("tmoblock: ARM of d %0d at a = %0d accepted at %0d, timeout transferred at %0d (%0d cycles later), answered %s",
             RANGE_LIMIT - age, age, accepted, transfer, shift, outcome);
    block_reset();
  endtask

  task automatic tmoblock();
    wait_ready();
    for (int side = 0; side < 2; side++) block_round(side);
    for (int shift = 10; shift >= -6; shift--) window_round(shift);
  endtask

  // a stale timeout of a key that moved to the other subtable
  //
  // K is armed at bank time 0 with d = 2, so its timeout (K, 3) is presented at tick 3
  // and waits while tmo_ready is low. K is then deleted and inserted again into the
  // other subtable: from west to east a key M that shares K's west bucket takes it
  // first, and from east to west the key that had pushed K east is deleted with it.
  // ARMs of K at tick 3 + a must count the age a of the waiting timeout, though it
  // waits in a bank of the other subtable, so d = 16383 - a is refused and one less is
  // accepted. A third kind of round holds the timeout of a key J in a west bank and
  // arms a record R that never moved in an east bank, and a record S in another west
  // bank, whose subtable does not count. In the tick after those ARMs the timeout is
  // transferred, and the subtable of the ARMs must refuse d = 16383 - a on a fresh record
  // at the last cycle that still counts it and take it on K (or R) at the next.

  localparam int MOVE_TO_EAST = 0;
  localparam int MOVE_TO_WEST = 1;
  localparam int MOVE_NONE = 2;
  localparam logic [13:0] MOVE_DEADLINE = 14'd3;
  localparam int MOVE_TRANSFER = 38;

  // a key on the given west bucket, with an east bucket of its own
  function automatic logic [31:0] key_on_west(logic [9:0] west);
    for (int attempt = 0; attempt < SEARCH_LIMIT; attempt++) begin
      logic [31:0] key;
      key = unhash0({west, 22'(random_word())});
      if (table_load[1][place(key, 1)] == 0 && claim(key)) return key;
    end
    fail($sformatf("bench: no free key on west %h", west));
    return '0;
  endfunction

  function automatic void forget_record(logic [31:0] key, int side);
    table_context.delete(key);
    table_load[side][place(key, side)]--;
  endfunction

  function automatic string bank_name(logic [31:0] key, int side);
    logic [9:0] bucket;
    bucket = place(key, side);
    return $sformatf("%s%0d", side == 0 ? "w" : "e", bucket[9:8]);
  endfunction

  // The bench inlines every task at each call, so a round makes its events in loops
  // and tmomove calls it once.
  task automatic move_round(int mode, int age, logic [31:0] given_key, logic [31:0] given_sharer);
    logic [31:0] key, sharer, moved, steady, other, fresh;
    logic [31:0] setup[$];
    logic [31:0] move_keys[$];
    logic [3:0] move_opcodes[$];
    logic [31:0] arm_keys[$];
    int arm_delays[$];
    logic [3:0] arm_status[$];
    logic [31:0] keys[$];
    logic [13:0] deadlines[$];
    longint presented;
    longint deadline_tick;
    longint arm_edge;
    longint transfer;
    int arm_side;
    string banks;

    register_write(REG_CONTROL, 0);
    register_write(REG_TICK_PERIOD, REARM_PERIOD - 1);
    register_read_check(REG_TICK_COUNT, 0, 0, 0);
    logging = 1'b1;
    answer_log.delete();
    timeout_log.delete();
    block_arms.delete();

    // the records, in the order of their inserts
    if (given_key != '0) begin
      key = given_key;
      sharer = given_sharer;
      if (!claim(key) || !claim(sharer)) fail("bench: given keys already used");
    end else begin
      key = mode == MOVE_NONE ? key_in_bank(int'(random_word() % 4)) : fresh_key();
      if (mode != MOVE_NONE) sharer = key_on_west(place(key, 0));
    end
    case (mode)
      MOVE_TO_EAST: begin
        setup = '{key};
        move_keys = '{key, sharer, key};
        move_opcodes = '{OP_DELETE, OP_INSERT, OP_INSERT};
        arm_keys = '{key, key};
        banks = $sformatf("%h from %s to %s", key, bank_name(key, 0), bank_name(key, 1));
      end
      MOVE_TO_WEST: begin
        setup = '{sharer, key};
        move_keys = '{key, sharer, key};
        move_opcodes = '{OP_DELETE, OP_DELETE, OP_INSERT};
        arm_keys = '{key, key};
        banks = $sformatf("%h from %s to %s", key, bank_name(key, 1), bank_name(key, 0));
      end
      default: begin
        do moved = fresh_key(); while (table_load[0][place(moved, 0)] != 0 || table_load[1][place(moved, 1)] != 0
                                       || place(moved, 0) == place(key, 0));
        other = key_on_west(place(moved, 0));
        do steady = key_in_bank(int'(random_word() % 4)); while (place(steady, 0) / 256 == place(key, 0) / 256);
        setup = '{key, other, moved, steady};
        arm_keys = '{moved, moved, steady};
        banks = $sformatf("timeout of %h waits in %s, ARMs of %h in %s and %h in %s", key, bank_name(key, 0), moved,
                          bank_name(moved, 1), steady, bank_name(steady, 0));
      end
    endcase
    arm_delays = '{RANGE_LIMIT - age, RANGE_LIMIT - 1 - age, RANGE_LIMIT - age};
    arm_status = '{ST_RANGE, ST_OK, ST_OK};
    foreach (setup[n]) single(n % 2, setup[n], OP_INSERT, 60'(random_word()), 0, 1'b1);
    single(RDMA, key, OP_ARM, 60'(MOVE_DEADLINE - 14'd1), 0, 1'b1);
    wait_quiet(2000);
    foreach (answer_log[index])
      if (answer_log[index].key == key && answer_log[index].opcode == OP_ARM
          && (answer_log[index].data[79:76] !== ST_OK || answer_log[index].data[42:29] !== MOVE_DEADLINE))
        fail($sformatf("ARM of %h at bank time 0 not answered OK with deadline %h", key, MOVE_DEADLINE));

    // the timeout waits at the port from tick 3 on
    tmo_mode = 2;
    next_cycle();
    block_base = -int'(MOVE_DEADLINE);
    block_enable();
    while (!tmo_seen) begin
      next_cycle();
      if (cycle > core_release_at + 20000) begin
        fail($sformatf("no timeout of %h presented", key));
        return;
      end
    end
    presented = tmo_first;
    if (tmo_held !== {key, 2'b00, MOVE_DEADLINE})
      fail($sformatf("timeout %h presented, expected %h", tmo_held, {key, 2'b00, MOVE_DEADLINE}));
    deadline_tick = block_tick(0);

    // K to the other subtable in the next tick
    if (move_keys.size() != 0) while (cycle < deadline_tick + REARM_PERIOD + ARM_LEAD - 1) next_cycle();
    foreach (move_keys[n]) begin
      single(n % 2, move_keys[n], move_opcodes[n], 60'(random_word()), 0, 1'b1);
      if (move_opcodes[n] == OP_DELETE) forget_record(move_keys[n], move_keys[n] == key && mode == MOVE_TO_WEST ? 1 : 0);
    end

    // a fresh record in the subtable of the ARMs, made once K has settled
    arm_side = mode == MOVE_TO_WEST ? 0 : 1;
    side_record(arm_side, int'(random_word() % 4), fresh);

    // ARMs a ticks after the deadline, on the boundary and one below
    arm_edge = deadline_tick + longint'(age) * REARM_PERIOD + ARM_LEAD;
    foreach (arm_keys[n])
      block_arm(1 - n % 2, arm_keys[n], arm_delays[n], age, arm_status[n], 1'b0, 1'b0, 14'd0, arm_edge + 6 * n);
    if (mode != MOVE_NONE) begin
      event_t entry;
      entry = make_event(TCP, key, OP_LOOKUP, '0, 0);
      entry.armed = 1'b1;
      present(entry, 1'b1, entry, 1'b0, 1'b1);
    end

    // the transfer, a tick later so that the job of the ARM taken above has ended
    transfer = block_tick(age + 1) + MOVE_TRANSFER;
    wait_edge(transfer);
    tmo_ready = 1'b1;
    next_cycle();
    block_arm(TCP, fresh, RANGE_LIMIT - age - 1, age + 1, ST_RANGE, 1'b0, 1'b0, 14'd0, transfer + COUNTED_LAST,
              "transfer", transfer);
    block_arm(TCP, arm_keys[0], RANGE_LIMIT - age - 1, age + 1, ST_OK, 1'b0, 1'b0, 14'd0, transfer + COUNTED_LAST + 1,
              "transfer", transfer);
    wait_quiet(2000);
    tmo_mode = 0;
    wait_cycles(200);
    if (timeout_log.size() == 0 || timeout_log[0].transferred != transfer)
      fail($sformatf("bench: timeout of %h not transferred at %0d", key, transfer));

    // answers against the rule, the waiting timeout once, and never after an ARM answer with its deadline
    block_check_arms(MOVE_DEADLINE);
    keys = '{key};
    deadlines = '{MOVE_DEADLINE};
    block_check_timeouts(keys, deadlines);
    foreach (answer_log[index]) begin
      event_t answer;
      answer = answer_log[index];
      if (answer.opcode != OP_ARM || answer.key != key || answer.accepted < presented || answer.data[79:76] !== ST_OK) continue;
      foreach (timeout_log[other_index])
        if (timeout_log[other_index].key == key && timeout_log[other_index].deadline == answer.data[42:29]
            && timeout_log[other_index].transferred >= answer.answered)
          fail($sformatf("timeout of %h deadline %h transferred at %0d, after an ARM of d %0d answered at %0d gave that deadline",
                         key, timeout_log[other_index].deadline, timeout_log[other_index].transferred,
                         int'(answer.argument[13:0]), answer.answered));
    end
    $display("tmomove: %s, ARMs at a = %0d, timeout presented at %0d and transferred at %0d", banks, age, presented,
             transfer);
    block_reset();
  endtask

  task automatic tmomove();
    int modes[7] = '{MOVE_TO_EAST, MOVE_TO_EAST, MOVE_TO_WEST, MOVE_TO_EAST, MOVE_TO_WEST, MOVE_NONE, MOVE_NONE};
    int ages[7] = '{2, 2, 2, 40, 40, 2, 40};
    wait_ready();
    for (int n = 0; n < 7; n++) move_round(modes[n], ages[n], n == 0 ? 32'h6D6A5C45 : '0, n == 0 ? 32'h0227673C : '0);
  endtask

  // the oldest waiting timeout of a subtable
  //
  // Two banks of one subtable hold timeouts a few ticks apart, the older one (deadline
  // 3) in the given row. An ARM in a bank of the other subtable a ticks after that
  // deadline must count the older one: d = 16383 - a is refused and one less accepted.
  // Each row of each subtable is the oldest in turn, against a younger timeout in the
  // other row of its pair and in a row of the other pair.

  localparam int OLDEST_AGE = 7;

  task automatic oldest_round(int side, int row, int younger_row, int gap);
    logic [31:0] key, younger, target;
    logic [31:0] keys[$];
    logic [13:0] deadlines[$];
    longint presented;
    longint arm_edge;

    register_write(REG_CONTROL, 0);
    register_write(REG_TICK_PERIOD, REARM_PERIOD - 1);
    register_read_check(REG_TICK_COUNT, 0, 0, 0);
    logging = 1'b1;
    answer_log.delete();
    timeout_log.delete();
    block_arms.delete();

    if (side == 0) begin
      key = key_in_bank(row);
      single(TCP, key, OP_INSERT, 60'(random_word()), 0, 1'b1);
      younger = key_in_bank(younger_row);
      single(RDMA, younger, OP_INSERT, 60'(random_word()), 0, 1'b1);
      east_record(int'(random_word() % 4), target);
    end else begin
      east_record(row, key);
      east_record(younger_row, younger);
      target = key_in_bank(int'(random_word() % 4));
      single(TCP, target, OP_INSERT, 60'(random_word()), 0, 1'b1);
    end
    single(RDMA, key, OP_ARM, 60'(MOVE_DEADLINE - 14'd1), 0, 1'b1);
    single(TCP, younger, OP_ARM, 60'(int'(MOVE_DEADLINE) - 1 + gap), 0, 1'b1);
    wait_quiet(2000);

    // the older timeout is presented first and held, the younger waits in its bank
    tmo_mode = 2;
    next_cycle();
    register_write(REG_CONTROL, 1);
    while (!tmo_seen) begin
      next_cycle();
      if (cycle > core_release_at + 20000) begin
        fail($sformatf("no timeout of %h presented", key));
        return;
      end
    end
    presented = tmo_first;
    if (tmo_held !== {key, 2'b00, MOVE_DEADLINE})
      fail($sformatf("timeout %h presented, expected %h", tmo_held, {key, 2'b00, MOVE_DEADLINE}));

    arm_edge = presented - EXPIRY_LEAD + longint'(OLDEST_AGE) * REARM_PERIOD + ARM_LEAD;
    block_arm(TCP, target, RANGE_LIMIT - OLDEST_AGE, OLDEST_AGE, ST_RANGE, 1'b0, 1'b0, 14'd0, arm_edge);
    block_arm(RDMA, target, RANGE_LIMIT - 1 - OLDEST_AGE, OLDEST_AGE, ST_OK, 1'b0, 1'b0, 14'd0, arm_edge + 6);
    wait_quiet(2000);
    tmo_mode = 0;
    wait_cycles(200);

    block_check_arms(MOVE_DEADLINE);
    keys = '{key, younger};
    deadlines = '{MOVE_DEADLINE, 14'(int'(MOVE_DEADLINE) + gap)};
    block_check_timeouts(keys, deadlines);
    $display("tmooldest: timeouts in %s%0d (a = %0d) and %s%0d (a = %0d), ARMs of %h in %s, timeout presented at %0d",
             side == 0 ? "w" : "e", row, OLDEST_AGE, side == 0 ? "w" : "e", younger_row, OLDEST_AGE - gap,
             target, side == 0 ? "the east" : "the west", presented);
    block_reset();
  endtask

  task automatic tmooldest();
    wait_ready();
    for (int n = 0; n < 16; n++) begin
      int side, row;
      side = n / 8;
      row = n / 2 % 4;
      oldest_round(side, row, n % 2 == 0 ? row ^ 1 : row ^ 2, n % 2 == 0 ? 1 : 1 + (row + side) % 4);
    end
  endtask

  // stopped prescaler and known time
  //
  // We stop the prescaler and read TICK_COUNT, which then holds still. approach runs
  // ticks of 4 cycles until the count, bank time less origin, is about 40 ticks short of
  // the target, and starts ticks of 50 cycles from a release edge known to the cycle,
  // with block_base at the count reached, so block_tick gives the edge of each later tick.

  localparam int APPROACH_LEAD = 60;

  task automatic stopped_time(output int count);
    logic [31:0] data;
    bit completed;
    longint request_core, ack_core;
    register_write(REG_CONTROL, 0);
    wait_cycles(100);
    register_access(1'b0, REG_TICK_COUNT, '0, data, completed, request_core, ack_core);
    if (!completed) fail("register read of TICK_COUNT abandoned");
    count = int'(data[13:0]);
  endtask

  task automatic approach(int target, int estimate, int origin);
    int count;
    int reached;
    stopped_time(count);
    reached = unwrap(count - origin, estimate);
    while (target - reached > APPROACH_LEAD) begin
      longint started;
      register_write(REG_TICK_PERIOD, BLOCK_FAST_PERIOD - 1);
      register_write(REG_CONTROL, 1);
      started = cycle;
      while (cycle < started + longint'(BLOCK_FAST_PERIOD) * (target - reached - APPROACH_LEAD)) next_cycle();
      estimate = reached + int'((cycle - started) / BLOCK_FAST_PERIOD);
      stopped_time(count);
      reached = unwrap(count - origin, estimate);
    end
    if (target - reached < 3) fail($sformatf("bench: stopped at %0d, too close to %0d", reached, target));
    register_write(REG_TICK_PERIOD, BLOCK_PERIOD - 1);
    block_base = reached;
    block_enable();
  endtask

  // ARMs while a timeout waits past a whole revolution of its age
  //
  // The timeout of deadline 3 is held at the port for 25,000 ticks, past the age of
  // 16,384, where a 14-bit age comes round to 0, and past 24,576, beyond which the
  // wrapped age lies above 8,192 again. At each checkpoint the bank and a bank of the
  // other subtable must refuse d = 0 and the largest d that the wrapped age would
  // allow, while another bank of the own subtable takes d = 16,382 and drops it again
  // at once, so that no second timeout joins the held one. After the port opens, both
  // subtables take d = 16,382 again. Around the tick that brings the age to 16,367 and
  // around the transfer, two banks of the other subtable pin the cycle at which the
  // block reaches them and the cycle at which it leaves.

  localparam int AGE_RELEASE = 25001;
  localparam int AGE_OPEN = 20;

  task automatic age_round(int side, int row);
    logic [31:0] key, mate;
    logic [31:0] own[2];
    logic [31:0] others[4];
    logic [31:0] edge_keys[2];
    logic [31:0] keys[$];
    logic [13:0] deadlines[$];
    int points[5];
    int mate_row;
    longint enabled;
    longint opened;

    register_write(REG_CONTROL, 0);
    register_write(REG_TICK_PERIOD, BLOCK_FAST_PERIOD - 1);
    register_read_check(REG_TICK_COUNT, 0, 0, 0);
    logging = 1'b1;
    answer_log.delete();
    timeout_log.delete();
    block_arms.delete();

    // the held record and two more in its bank, one in another bank of its subtable,
    // one in each bank of the other subtable and two more there for the tick of the block
    mate_row = (row + 1 + int'(random_word() % 3)) % 4;
    for (int n = 0; n < 10; n++) begin
      logic [31:0] made;
      side_record(n < 4 ? side : 1 - side, n < 3 ? row : n == 3 ? mate_row : n < 8 ? n - 4 : 2 * (n - 8), made);
      if (n == 0) key = made;
      else if (n < 3) own[n - 1] = made;
      else if (n == 3) mate = made;
      else if (n < 8) others[n - 4] = made;
      else edge_keys[n - 8] = made;
    end
    single(RDMA, key, OP_ARM, 60'(BLOCK_DEADLINE - 14'd1), 0, 1'b1);
    wait_quiet(2000);
    foreach (answer_log[index])
      if (answer_log[index].key == key && answer_log[index].opcode == OP_ARM && answer_log[index].data[42:29] !== BLOCK_DEADLINE)
        fail($sformatf("ARM of %h at bank time 0 not answered with deadline %h", key, BLOCK_DEADLINE));

    // held at the port from tick 3 on
    tmo_mode = 2;
    next_cycle();
    register_write(REG_CONTROL, 1);
    enabled = cycle;
    while (!tmo_seen) begin
      next_cycle();
      if (cycle > enabled + 2000) begin
        fail($sformatf("no timeout of %h presented", key));
        return;
      end
    end
    if (tmo_held !== {key, 2'b00, BLOCK_DEADLINE})
      fail($sformatf("timeout %h presented, expected %h", tmo_held, {key, 2'b00, BLOCK_DEADLINE}));

    // the tick at which the block is raised
    approach(BLOCK_EDGE, int'((cycle - enabled) / BLOCK_FAST_PERIOD), int'(BLOCK_DEADLINE));
    if (!tmo_seen || tmo_held !== {key, 2'b00, BLOCK_DEADLINE} || timeout_log.size() != 0)
      fail($sformatf("bench: timeout of %h not held at the port at age %0d", key, BLOCK_EDGE));
    block_arm(TCP, edge_keys[0], 0, BLOCK_EDGE, ST_OK, 1'b0, 1'b0, 14'd0, block_tick(BLOCK_EDGE) + UNBLOCKED_LAST,
              "tick", block_tick(BLOCK_EDGE));
    block_arm(TCP, edge_keys[1], 0, BLOCK_EDGE, ST_RANGE, 1'b0, 1'b0, 14'd0, block_tick(BLOCK_EDGE) + UNBLOCKED_LAST + 1,
              "tick", block_tick(BLOCK_EDGE));
    wait_quiet(200);
    single(RDMA, edge_keys[0], OP_DISARM, '0, 0, 1'b1);

    // five checkpoints, then the port opens
    points = '{16384, 16400, 20000, 24600, AGE_RELEASE - 1};
    opened = 0;
    for (int n = 0; n < 6; n++) begin
      logic [31:0] arm_keys[5];
      int arm_delays[5];
      logic [3:0] arm_status[5];
      logic [13:0] arm_deadlines[5];
      int age;
      int wrapped;
      longint start;
      if (n < 5) begin
        age = points[n];
        approach(age, block_base + int'((cycle - block_release) / BLOCK_PERIOD), int'(BLOCK_DEADLINE));
        if (!tmo_seen || tmo_held !== {key, 2'b00, BLOCK_DEADLINE} || timeout_log.size() != 0)
          fail($sformatf("bench: timeout of %h not held at the port at age %0d", key, age));
        wrapped = age % 16384;
        arm_keys = '{own[0], others[n % 4], key, others[n % 4], mate};
        arm_delays = '{0, 0, RANGE_LIMIT - 1 - wrapped, RANGE_LIMIT - 1 - wrapped, RANGE_LIMIT - 1};
        arm_status = '{ST_RANGE, ST_RANGE, ST_RANGE, ST_RANGE, ST_OK};
        arm_deadlines = '{14'd0, 14'd0, BLOCK_DEADLINE, 14'd0, 14'd0};
      end else begin
        wait_edge(block_tick(AGE_RELEASE) + AGE_OPEN);
        tmo_mode = 0;
        tmo_ready = 1'b1;
        opened = cycle + 1;
        block_arm(TCP, others[2], RANGE_LIMIT - 1, AGE_RELEASE, ST_RANGE, 1'b0, 1'b0, 14'd0, opened + COUNTED_LAST,
                  "transfer", opened);
        block_arm(TCP, others[3], RANGE_LIMIT - 1, AGE_RELEASE, ST_OK, 1'b0, 1'b0, 14'd0, opened + COUNTED_LAST + 1,
                  "transfer", opened);
        age = AGE_RELEASE + 1;
        arm_keys = '{own[1], others[0], own[0], others[1], key};
        arm_delays = '{RANGE_LIMIT - 1, RANGE_LIMIT - 1, RANGE_LIMIT, RANGE_LIMIT - 1, RANGE_LIMIT - 1};
        arm_status = '{ST_OK, ST_OK, ST_RANGE, ST_OK, ST_OK};
        arm_deadlines = '{14'd0, 14'd0, 14'd0, 14'd0, BLOCK_DEADLINE};
      end
      start = block_tick(age) + BLOCK_LEAD;
      for (int m = 0; m < 5; m++)
        block_arm(m % 2, arm_keys[m], arm_delays[m], age, arm_status[m], 1'b0, 1'b0, arm_deadlines[m], start + 3 * m);
      if (n < 5) single(RDMA, mate, OP_DISARM, '0, 0, 1'b1);
    end
    wait_quiet(2000);
    wait_cycles(200);

    // answers, and the held timeout once, well before the ARMs after it
    block_check_arms(BLOCK_DEADLINE);
    keys = '{key};
    deadlines = '{BLOCK_DEADLINE};
    block_check_timeouts(keys, deadlines);
    if (timeout_log.size() != 0 && timeout_log[0].transferred > opened + 12)
      fail($sformatf("held timeout of %h transferred at %0d, %0d cycles after the port opened", key,
                     timeout_log[0].transferred, timeout_log[0].transferred - opened));
    $display("tmoage: bank %s%0d, timeout of %h held to age %0d and transferred at %0d, %0d ARMs",
             side == 0 ? "w" : "e", row, key, AGE_RELEASE, timeout_log.size() != 0 ? timeout_log[0].transferred : 0,
             block_arms.size());
    block_reset();
  endtask

  task automatic tmoage();
    wait_ready();
    for (int side = 0; side < 2; side++) age_round(side, 2 - side);
  endtask

  // ARMs against a lagging bank of the other subtable
  //
  // The wrap at tick 256 moves the records of coarse slot 1 into the fine wheel one at a
  // time, and the pointer steps on only after the last move. A bank with LAG_RECORDS
  // records in that slot therefore lags one more tick at every tick of the cascade,
  // b = t - 256, while no timeout waits anywhere, because the records are due 200 to 249
  // ticks after the wrap. At each point of b the bank refuses d = 16,383 - b and takes
  // one less, and so does a bank of the other subtable, each of the four in turn. Once
  // the cascade is long over both take d = 16,382.
  //
  // The steps of the cascade cannot be timed from the ports, but the ticks can. The spine
  // sends the lagging bank's pointer, and each bank counts its age at its own time, so
  // at the tick after LAG_TICK_POINT the other subtable's limit falls at the cycle at which
  // the bank time of an ARM steps, with no lag. An ARM accepted at T - TICK_SEEN after a
  // tick at edge T has the new time.

  localparam int LAG_RECORDS = 240;
  localparam int LAG_WRAP = 256;
  localparam int LAG_POINTS = 7;
  localparam int LAG_AFTER = 150;
  localparam int LAG_TICK_POINT = 2;
  localparam int TICK_SEEN = 2;

  task automatic lag_round(int side, int row);
    logic [31:0] lagging[LAG_RECORDS];
    logic [31:0] own_refused;
    logic [31:0] cross_refused[4];
    logic [31:0] own_taken[LAG_POINTS + 1];
    logic [31:0] cross_taken[LAG_POINTS + 1];
    logic [31:0] tick_keys[2];
    logic [31:0] keys[$];
    logic [13:0] deadlines[$];
    int points[LAG_POINTS];
    int wrong;

    register_write(REG_CONTROL, 0);
    register_write(REG_TICK_PERIOD, BLOCK_FAST_PERIOD - 1);
    register_read_check(REG_TICK_COUNT, 0, 0, 0);
    logging = 1'b1;
    answer_log.delete();
    timeout_log.delete();
    block_arms.delete();

    // the lagging records and the probes of their bank, then probes in every bank of
    // the other subtable
    for (int n = 0; n < LAG_RECORDS + 2 * LAG_POINTS + 9; n++) begin
      logic [31:0] made;
      int probe;
      probe = n - LAG_RECORDS - LAG_POINTS - 2;
      side_record(probe < 0 ? side : 1 - side, probe < 0 ? row : probe % 4, made);
      if (n < LAG_RECORDS) lagging[n] = made;
      else if (n == LAG_RECORDS) own_refused = made;
      else if (probe < 0) own_taken[n - LAG_RECORDS - 1] = made;
      else if (probe < 4) cross_refused[probe] = made;
      else if (probe < LAG_POINTS + 5) cross_taken[probe - 4] = made;
      else tick_keys[probe - LAG_POINTS - 5] = made;
    end

    // all due after the wrap into 256, with the prescaler stopped at bank time 0
    for (int n = 0; n < LAG_RECORDS; n++)
      single(n % 2, lagging[n], OP_ARM, 60'(LAG_WRAP + 199 + n % 50), 0, 1'b1);
    wait_quiet(20000);
    wait_cycles(300);
    wrong = 0;
    foreach (answer_log[index])
      if (answer_log[index].opcode == OP_ARM && (answer_log[index].data[79:76] !== ST_OK
          || answer_log[index].data[42:29] !== 14'(answer_log[index].argument[13:0] + 1))) wrong++;
    if (wrong != 0) fail($sformatf("bench: %0d ARMs at bank time 0 not answered OK with deadline d + 1", wrong));

    points = '{2, 5, 9, 14, 20, 27, 35};
    approach(LAG_WRAP - 10, 0, 0);
    for (int n = 0; n <= LAG_POINTS; n++) begin
      logic [31:0] arm_keys[4];
      int arm_delays[4];
      logic [3:0] arm_status[4];
      int backlog;
      int bank_time;
      longint start;
      if (n < LAG_POINTS) begin
        backlog = points[n];
        bank_time = LAG_WRAP + backlog;
        arm_keys = '{own_refused, own_taken[n], cross_refused[n % 4], cross_taken[n]};
        arm_delays = '{RANGE_LIMIT - backlog, RANGE_LIMIT - 1 - backlog, RANGE_LIMIT - backlog, RANGE_LIMIT - 1 - backlog};
      end else begin
        wait_quiet(2000);
        block_check_arms(14'(LAG_WRAP));
        block_arms.delete();
        backlog = 0;
        bank_time = LAG_WRAP + LAG_AFTER;
        arm_keys = '{own_refused, own_taken[n], cross_refused[0], cross_taken[n]};
        arm_delays = '{RANGE_LIMIT, RANGE_LIMIT - 1, RANGE_LIMIT, RANGE_LIMIT - 1};
      end
      arm_status = '{ST_RANGE, ST_OK, ST_RANGE, ST_OK};
      start = block_tick(bank_time) + BLOCK_LEAD;
      for (int m = 0; m < 4; m++)
        block_arm(m % 2, arm_keys[m], arm_delays[m], backlog, arm_status[m], 1'b0, 1'b0, 14'd0, start + 3 * m);

      // Both tick ARMs go to banks of the other subtable whose jobs have ended. The
      // taken one has the old time and the refused one the new.
      if (n == LAG_TICK_POINT) begin
        longint tick_edge;
        tick_edge = block_tick(bank_time + 1);
        block_arm(TCP, tick_keys[0], RANGE_LIMIT - 1 - backlog, backlog, ST_OK, 1'b0, 1'b0, 14'd0,
                  tick_edge - TICK_SEEN - 1, "tick", tick_edge);
        block_arm(TCP, tick_keys[1], RANGE_LIMIT - 1 - backlog, backlog + 1, ST_RANGE, 1'b0, 1'b0, 14'd0,
                  tick_edge - TICK_SEEN, "tick", tick_edge);
      end
    end
    wait_quiet(2000);
    wait_cycles(200);

    // answers, and no timeout at all
    block_check_arms(14'(LAG_WRAP + LAG_AFTER));
    block_check_timeouts(keys, deadlines);
    $display("tmolag: bank %s%0d with %0d records due after the wrap into %0d, ARMs at b = %0d to %0d and at %0d ticks after the wrap",
             side == 0 ? "w" : "e", row, LAG_RECORDS, LAG_WRAP, points[0], points[LAG_POINTS - 1], LAG_AFTER);
    block_reset();
  endtask

  task automatic tmolag();
    wait_ready();
    for (int n = 0; n < 2; n++) lag_round(n, 1 + n);
  endtask

  // ARMs against the next waiting timeout
  //
  // Three timeouts of one bank, with deadlines 3, 3 + g1 and 3 + g1 + g2, wait at the port.
  // They are let through one at a time, NEXT_TRANSFER cycles into a tick, and in the next
  // tick the bank and a bank of the other subtable must refuse d = 16,383 - a and take
  // one less, where a is the age of the oldest timeout still waiting. Once the last has
  // left, both take d = 16,382. Right after each transfer, two more banks of the other
  // subtable pin the cycle at which the transferred timeout stops counting there, with
  // the largest d that the timeouts left allow.

  localparam int NEXT_TRANSFER = 38;

  task automatic next_round(int side, int row, int cross_row, int first_gap, int second_gap);
    logic [31:0] held[3];
    logic [13:0] held_deadlines[3];
    logic [31:0] own_refused;
    logic [31:0] cross_refused;
    logic [31:0] own_taken[4];
    logic [31:0] cross_taken[4];
    logic [31:0] edge_refused[3];
    logic [31:0] edge_taken[3];
    logic [31:0] keys[$];
    logic [13:0] deadlines[$];
    int first_age;

    register_write(REG_CONTROL, 0);
    register_write(REG_TICK_PERIOD, BLOCK_PERIOD - 1);
    register_read_check(REG_TICK_COUNT, 0, 0, 0);
    logging = 1'b1;
    answer_log.delete();
    timeout_log.delete();
    block_arms.delete();

    // The banks of the edge ARMs leave out cross_row, whose job from cross_taken may
    // still run, and the bank that took the edge ARM after the transfer before.
    for (int n = 0; n < 19; n++) begin
      logic [31:0] made;
      int transfer_index;
      transfer_index = (n - 13) / 2;
      if (n < 13) side_record(n < 8 ? side : 1 - side, n < 8 ? row : cross_row, made);
      else side_record(1 - side, (cross_row + 1 + (n % 2 == 1 ? (transfer_index + 1) % 3 : transfer_index)) % 4, made);
      if (n < 3) held[n] = made;
      else if (n == 3) own_refused = made;
      else if (n < 8) own_taken[n - 4] = made;
      else if (n == 8) cross_refused = made;
      else if (n < 13) cross_taken[n - 9] = made;
      else if (n % 2 == 1) edge_refused[transfer_index] = made;
      else edge_taken[transfer_index] = made;
    end
    held_deadlines = '{BLOCK_DEADLINE, 14'(int'(BLOCK_DEADLINE) + first_gap), 14'(int'(BLOCK_DEADLINE) + first_gap + second_gap)};
    for (int n = 0; n < 3; n++) single(n % 2, held[n], OP_ARM, 60'(held_deadlines[n] - 14'd1), 0, 1'b1);
    wait_quiet(2000);
    foreach (answer_log[index])
      for (int n = 0; n < 3; n++)
        if (answer_log[index].key == held[n] && answer_log[index].opcode == OP_ARM
            && answer_log[index].data[42:29] !== held_deadlines[n])
          fail($sformatf("ARM of %h at bank time 0 not answered with deadline %h", held[n], held_deadlines[n]));

    tmo_mode = 2;
    next_cycle();
    block_base = -int'(BLOCK_DEADLINE);
    block_enable();

    // in each phase block_tick(oldest) is the tick at which the first timeout has age oldest
    first_age = first_gap + second_gap + 3;
    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] arm_keys[4];
      int arm_delays[4];
      logic [3:0] arm_status[4];
      int oldest;
      int age;
      longint start;
      oldest = first_age + phase;
      if (phase < 3) begin
        age = oldest - int'(held_deadlines[phase] - BLOCK_DEADLINE);
        arm_delays = '{RANGE_LIMIT - age, RANGE_LIMIT - 1 - age, RANGE_LIMIT - age, RANGE_LIMIT - 1 - age};
      end else begin
        age = 0;
        arm_delays = '{RANGE_LIMIT, RANGE_LIMIT - 1, RANGE_LIMIT, RANGE_LIMIT - 1};
      end
      arm_keys = '{own_refused, own_taken[phase], cross_refused, cross_taken[phase]};
      arm_status = '{ST_RANGE, ST_OK, ST_RANGE, ST_OK};
      start = block_tick(oldest) + BLOCK_LEAD;
      wait_edge(start);
      if (timeout_log.size() != phase || (phase < 3 && (!tmo_seen || tmo_held !== {held[phase], 2'b00, held_deadlines[phase]})))
        fail($sformatf("bench: %0d timeouts transferred and %h at the port before the ARMs of phase %0d", timeout_log.size(),
                       tmo_held, phase));
      for (int m = 0; m < 4; m++)
        block_arm(m % 2, arm_keys[m], arm_delays[m], age, arm_status[m], 1'b0, 1'b0, 14'd0, start + 3 * m);
      wait_quiet(200);
      block_check_arms(phase < 3 ? held_deadlines[phase] : 14'(int'(BLOCK_DEADLINE) + oldest));
      block_arms.delete();

      // one transfer, a dozen cycles before the next tick
      if (phase < 3) begin
        longint transfer;
        int left_age;
        transfer = block_tick(oldest) + NEXT_TRANSFER;
        wait_edge(transfer);
        tmo_ready = 1'b1;
        next_cycle();
        if (timeout_log.size() != phase + 1 || timeout_log[phase].key != held[phase])
          fail($sformatf("bench: timeout of %h not transferred alone at %0d", held[phase], transfer));

        // the age that the other subtable counts once the transfer reaches it, 0 when
        // none waits and the bank shows its pointer
        left_age = phase < 2 ? oldest - int'(held_deadlines[phase + 1] - BLOCK_DEADLINE) : 0;
        block_arm(TCP, edge_refused[phase], RANGE_LIMIT - 1 - left_age, left_age, ST_RANGE, 1'b0, 1'b0, 14'd0,
                  transfer + COUNTED_LAST, "transfer", transfer);
        block_arm(TCP, edge_taken[phase], RANGE_LIMIT - 1 - left_age, left_age, ST_OK, 1'b0, 1'b0, 14'd0,
                  transfer + COUNTED_LAST + 1, "transfer", transfer);
        wait_quiet(200);
        block_check_arms(14'(int'(BLOCK_DEADLINE) + oldest - left_age));
        block_arms.delete();
      end
    end
    tmo_mode = 0;
    wait_quiet(2000);
    wait_cycles(200);

    keys = '{held[0], held[1], held[2]};
    deadlines = '{held_deadlines[0], held_deadlines[1], held_deadlines[2]};
    block_check_timeouts(keys, deadlines);
    $display("tmonext: bank %s%0d, timeouts of deadlines %0d, %0d and %0d let through one a tick from a = %0d, ARMs there and in %s%0d",
             side == 0 ? "w" : "e", row, held_deadlines[0], held_deadlines[1], held_deadlines[2], first_age,
             side == 0 ? "e" : "w", cross_row);
    block_reset();
  endtask

  task automatic tmonext();
    wait_ready();
    for (int n = 0; n < 8; n++) next_round(n / 4, n % 4, (n % 4 + 1 + n / 4) % 4, 1 + n % 3, 1 + n / 2 % 3);
  endtask

  // main sequence

  task automatic run_steps();
    int index;
    index = 0;
    forever begin
      logic [511:0] step;
      int kind;
      step = steps[index];
      kind = int'(step[511:504]);
      if (core_reset_hit && mid_active && kind != RESUME) begin
        index++;
        continue;
      end
      case (kind)
        EVENT: event_step(step);
        IDLE: begin
          tcp_ev_valid = 1'b0;
          rdma_ev_valid = 1'b0;
          wait_cycles(int'(step[495:464]));
        end
        WAIT: wait_cycles(int'(step[495:464]));
        REG_WRITE: register_write(step[479:464], step[463:432]);
        REG_READ: register_read_check(step[479:464], step[463:432], int'(step[431:416]), step[351:320]);
        QUIET: wait_quiet(int'(step[495:464]));
        PORT_QUIET: wait_port_quiet(int'(step[463:432]), int'(step[495:464]));
        TMO_STALL: begin
          tmo_mode = int'(step[495:464]);
          tmo_percent = int'(step[463:432]);
        end
        RSP_STALL: begin
          for (int port = 0; port < 2; port++) begin
            if (step[464 + port]) begin
              rsp_mode[port] = int'(step[463:432]);
              rsp_percent[port] = int'(step[431:416]);
            end
          end
        end
        DRAIN: drain(int'(step[495:464]), step[463:432] == 32'hFFFF_FFFF ? -1 : int'(step[463:432]), int'(step[430:416]), !step[431]);
        CALIBRATE: calibrate(step);
        RESET: begin
          int which;
          which = int'(step[495:464]);
          wait_quiet(4000);
          if ((which & 3) == 3) both_resets(int'(step[463:432]));
          else if (which & 1) core_reset_pulse();
          else reg_reset_pulse();
          core_reset_hit = 1'b0;
          rsp_mode[TCP] = 0;
          rsp_mode[RDMA] = 0;
          tmo_mode = 0;
        end
        RESET_MID: reset_mid(int'(step[495:464]), int'(step[463:432]), step[416], step[367:352], step[351:320]);
        RESUME: begin
          while (!mid_done) next_cycle();
          mid_active = 1'b0;
          core_reset_hit = 1'b0;
          rsp_mode[TCP] = 0;
          rsp_mode[RDMA] = 0;
          tmo_mode = 0;
        end
        ALIGN: align(int'(step[495:464]), int'($signed(step[463:432])), int'(step[431:416]));
        GAPS: gap_percent = int'(step[495:464]);
        MEASURE: measure(int'(step[495:464]), step[432], int'(step[431:416]));
        WINDOW: open_window(int'(step[495:464]), int'(step[463:432]));
        LATENCY_REPORT: latency_report();
        SWEEP: sweep(int'(step[495:464]), step[463:432]);
        EXPECT_TMO: expect_timeout[step[495:464]] = int'(step[463:432]);
        LATE_CHECK: begin
          late_check = step[464];
          late_slack = int'(step[463:432]);
        end
        LATE_BOUND: late_bound(step[464], int'(step[479:472]), int'(step[463:432]), int'(step[431:416]));
        GUARD_REACH: guard_reach(int'(step[495:464]));
        END: break;
        default: begin
          fail($sformatf("bench: unknown step kind %h at step %0d", kind, index));
          break;
        end
      endcase
      index++;
    end
  endtask

  function automatic bit built_in(string name);
    return name == "rob_east" || name == "older_odd" || name == "tmorearm" || name == "regskew" || name == "resetedge"
           || name == "tmoblock" || name == "tmomove" || name == "tmooldest" || name == "tmoage" || name == "tmolag"
           || name == "tmonext" || name == "tmotwin";
  endfunction

  task automatic run_built_in(string name);
    case (name)
      "rob_east": rob_east();
      "older_odd": older_odd();
      "tmorearm": tmorearm();
      "regskew": regskew();
      "tmoblock": tmoblock();
      "tmomove": tmomove();
      "tmooldest": tmooldest();
      "tmoage": tmoage();
      "tmolag": tmolag();
      "tmonext": tmonext();
      "tmotwin": tmotwin();
      default: resetedge();
    endcase
  endtask

  task automatic close_run(string name);
    wait_quiet(4000);
    match_timeouts();
    if (unmatched.size() != 0) begin
      fail($sformatf("%0d timeouts matched no armed timer, first key %h deadline %h",
                     unmatched.size(), unmatched[0].key, unmatched[0].deadline));
      unmatched.delete();
    end
    if (lateness_worst > -NEVER)
      $display("timeouts without backpressure: worst %0d cycles after the tick that follows the deadline", lateness_worst);
    $display("run %s: %0d TCP and %0d RDMA events since the last core reset, worst latency %0d cycles, %0d cycles",
             name, accepted_count[TCP], accepted_count[RDMA], latency_worst, cycle);
    guard_report();
  endtask

  // A built-in test named by +also runs after the main run, from a core reset of minimum
  // length. We restore the random state of the start, so it makes the same keys as on its own.
  task automatic restart_for_built_in(logic [63:0] start_state);
    for (int port = 0; port < 2; port++) begin
      rsp_mode[port] = 0;
      rsp_percent[port] = 0;
    end
    tmo_mode = 0;
    tmo_percent = 0;
    gap_percent = 0;
    core_reset_pulse();
    core_reset_hit = 1'b0;
    mid_active = 1'b0;

    // checks and the bucket-load model back to their start
    late_check = 1'b0;
    late_slack = 0;
    lateness_worst = -NEVER;
    latency_worst = -1;
    own_port_worst = -1;
    expect_timeout.delete();
    seen_timeout.delete();
    recent_timeouts.delete();
    drained = 0;
    key_used.delete();
    clear_table_model();
    rng_state = start_state;
  endtask

  initial begin
    string path;
    string also_name;
    logic [63:0] start_state;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    also_name = "";
    void'($value$plusargs("also=%s", also_name));
    verbose = $test$plusargs("verbose");
    rng_state = rng_state ^ {32'h0, seed};
    repeat (4) void'(random_word());
    reg_phase_ns = 2.0 + real'(random_word() % 6000) / 1000.0;
    start_state = rng_state;
    for (int west = 0; west < 4; west++) for (int east = 0; east < 4; east++) latency_pair[west][east] = -1;
    for (int port = 0; port < 2; port++) begin
      rsp_mode[port] = 0;
      rsp_percent[port] = 0;
      accepted_count[port] = 0;
      offer_valid[port] = 1'b0;
      offer_taken[port] = 1'b1;
      rsp_seen[port] = 1'b0;
      rsp_first[port] = 0;
      rsp_held[port] = '0;
    end
    if (also_name != "" && !built_in(also_name)) begin
      $display("BENCH FAIL: no built-in test %s", also_name);
      $finish;
    end
    if (!built_in(test_name)) begin
      path = {"tests/cases/", test_name, ".hex"};
      $readmemh(path, steps);
      if ($isunknown(steps[0]) || steps[0][511:504] == 8'h00) begin
        $display("BENCH FAIL: no steps in %s", path);
        $finish;
      end
    end

    // both resets at their minimum length from power-on
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(drive_point);
        apply_core_reset_end();
      end
      begin
        repeat (REG_RESET_CYCLES) @(reg_drive_point);
        reg_rst_n = 1'b1;
      end
    join
    core_reset_hit = 1'b0;

    if (built_in(test_name)) run_built_in(test_name);
    else run_steps();
    close_run(test_name);

    if (also_name != "") begin
      restart_for_built_in(start_state);
      run_built_in(also_name);
      close_run(also_name);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle > limit);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
