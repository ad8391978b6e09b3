module ptk_lane_tb;
  import ptk_pkg::*;
  import ptk_model_pkg::*;

  localparam int TEN_KHZ_SPACING = 46;     // 12,000 cycles per chirp over 256 bins
  localparam int MERGER_DELAY = 2;         // cycles from a result to its returned credit
  localparam int CREDIT_WINDOW = 3;        // the dealer's and the lane's
  localparam int FULL_SAMPLES = 240;
  localparam int SLOW_SAMPLES = 64;

  int  errors = 0;
  int  seed = 1;
  real core_period = 8.333;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic lane_rst_n = 1'b1;
  logic test_mode = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  longint cycle = 0;
  always @(posedge core_clk)
    cycle++;

  // DESIGN
  logic       in_valid = 1'b0;
  lane_in_t   in_data = '0;
  logic       in_credit;
  logic       out_valid;
  lane_out_t  out_data;
  logic       out_credit = 1'b0;
  logic       lane_ready;
  logic       lane_error;
  logic [1:0] scan_out;
  ptk_cfg_t   cfg;

  ptk_lane dut (
    .core_clk             (core_clk),
    .lane_rst_n           (lane_rst_n),
    .scan_en              (1'b0),
    .test_mode            (test_mode),
    .scan_in              (2'b00),
    .scan_out             (scan_out),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_credit            (in_credit),
    .out_valid            (out_valid),
    .out_data             (out_data),
    .out_credit           (out_credit),
    .cfg_init_clutter_var (cfg.init_clutter_var),
    .cfg_init_phase_var   (cfg.init_phase_var),
    .cfg_init_rate_var    (cfg.init_rate_var),
    .cfg_cap_clutter      (cfg.cap_clutter),
    .cfg_cap_phase        (cfg.cap_phase),
    .cfg_cap_rate         (cfg.cap_rate),
    .lane_ready           (lane_ready),
    .lane_error           (lane_error)
  );

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  int unsigned rng_state = 32'h1F2E_3D4C;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(input int lo, input int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  // MODEL STATE
  logic [63:0] model_row0 [256];
  logic [63:0] model_row1 [256];
  ptk_cov_t    model_cov [256];
  logic [63:0] settings [256];
  real         amplitude [256];
  real         phase0 [256];
  real         rate [256];

  // DEALER SIDE
  typedef struct {
    lane_in_t entry;
    longint   due;        // first cycle it may be sent
    longint   sent;
  } item_t;

  item_t pending [$];
  item_t in_flight [$];
  int    entries_sent = 0;
  logic  credit_pulse = 1'b0;  // the dealer's credit register
  int    credit_left = 0;      // window cycles left after the pulse cycle
  bit    send_twice = 1'b0;    // hold in_valid one more cycle on the next send, with no credit
  bit    repeat_now = 1'b0;

  // Like the dealer, the model answers a credit only within CREDIT_WINDOW cycles of its
  // register and lets it lapse otherwise, and drops a credit that comes as it sends or in the
  // next cycle.
  always @(posedge core_clk) begin
    bit sending;
    sending = 1'b0;
    if (lane_rst_n && credit_pulse && credit_left > 0)
      fail("credit granted while the last credit's window was open");
    in_valid <= repeat_now;
    repeat_now = 1'b0;
    if (lane_rst_n && (credit_pulse || credit_left > 0) && pending.size() > 0 &&
        pending[0].due <= cycle) begin
      item_t item;
      item = pending.pop_front();
      // the lane samples the entry at the next edge
      item.sent = cycle + 1;
      in_valid <= 1'b1;
      in_data <= item.entry;
      in_flight.push_back(item);
      credit_left = 0;
      sending = 1'b1;
      entries_sent++;
      repeat_now = send_twice;
      send_twice = 1'b0;
    end else if (credit_pulse) begin
      credit_left = CREDIT_WINDOW - 1;
    end else if (credit_left > 0) begin
      credit_left--;
    end
    credit_pulse <= lane_rst_n && in_credit === 1'b1 && !sending && in_valid !== 1'b1;
  end

  // MERGER SIDE
  int     results = 0;
  int     commands_done = 0;
  int     faults_seen = 0;
  int     low_phase_seen = 0;
  int     measure_from = 0;
  longint latency_worst = 0;
  longint latency_isolated = 0;
  longint credit_due [$];
  int     spare_credits = 0;     // credits returned for no result
  bit     error_expected = 1'b0;

  always @(posedge core_clk) begin
    out_credit <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      out_credit <= 1'b1;
    end else if (spare_credits > 0 && !out_credit) begin
      spare_credits--;
      out_credit <= 1'b1;
    end
    if (lane_rst_n && lane_error === 1'b1 && !error_expected)
      fail("lane_error set");
    if (lane_rst_n && out_valid === 1'b1) begin
      check(out_data);
      credit_due.push_back(cycle + MERGER_DELAY);
    end
  end

  task automatic check(input lane_out_t got);
    item_t     item;
    ptk_step_t step;
    longint    latency;
    lane_in_t  e;
    if (in_flight.size() == 0) begin
      fail($sformatf("result for bin %0d with no entry in flight", got.bin));
      return;
    end
    item = in_flight.pop_front();
    e = item.entry;
    latency = cycle - item.sent;
    if (results >= measure_from && latency > latency_worst)
      latency_worst = latency;
    results++;

    if (e.command) begin
      model_row0[e.bin] = '0;
      if (got.bin !== e.bin || got.chirp_count !== e.chirp_count || got.phase !== '0 ||
          got.rate !== '0 || got.flags !== {1'b1, e.last, e.bank, 4'b0000})
        fail($sformatf("bin %0d: command completion phase %h rate %h flags %b", e.bin, got.phase,
                       got.rate, got.flags));
      commands_done++;
      return;
    end

    step = ptk_sample(model_row0[e.bin], model_row1[e.bin], model_cov[e.bin], e.i, e.q, e.settings,
                      cfg);
    if (step.fault)
      faults_seen++;
    // with a zero phase cap every positive P22 caps, so an update left uncapped had P22 <= 0
    if (!step.init && !step.capped && cfg.cap_phase == '0)
      low_phase_seen++;
    model_row0[e.bin] = step.row0;
    model_row1[e.bin] = step.row1;
    model_cov[e.bin] = step.cov;
    if (got.bin !== e.bin || got.chirp_count !== e.chirp_count || got.phase !== step.phase ||
        got.rate !== step.rate || got.flags.init !== step.init || got.flags.gated !== step.gated ||
        got.flags.capped !== step.capped || got.flags.fault !== step.fault ||
        got.flags.bank !== e.bank || got.flags.last !== e.last || got.flags.command !== 1'b0)
      fail($sformatf("bin %0d: phase %h rate %h flags %b, model phase %h rate %h flags %b%b%b%b",
                     e.bin, got.phase, got.rate, got.flags, step.phase, step.rate, step.fault,
                     step.capped, step.init, step.gated));
  endtask

  // STIMULUS
  function automatic lane_in_t make_entry(input int bin, input int chirp);
    lane_in_t e;
    real      angle;
    real      noise_i;
    real      noise_q;
    angle = 6.283185307179586 * (phase0[bin] + rate[bin] * chirp);
    noise_i = real'(rnd_range(-20, 20));
    noise_q = real'(rnd_range(-20, 20));
    e = '0;
    e.bin = 8'(bin);
    e.i = 16'($rtoi(amplitude[bin] * $cos(angle) + noise_i));
    e.q = 16'($rtoi(amplitude[bin] * $sin(angle) + noise_q));
    e.chirp_count = 8'(chirp);
    e.chirp_start = bin == 0;
    e.last = bin == 255;
    e.bank = 1'(bin + chirp);
    e.settings = settings[bin];
    return e;
  endfunction

  function automatic lane_in_t make_command(input int bin, input int chirp);
    lane_in_t e;
    e = '0;
    e.bin = 8'(bin);
    e.chirp_count = 8'(chirp);
    e.bank = 1'b1;
    e.command = 1'b1;
    return e;
  endfunction

  task automatic send(input lane_in_t entry);
    pending.push_back(item_t'{entry, cycle, 0});
  endtask

  task automatic send_alone(input lane_in_t entry);
    send(entry);
    wait_idle(2000);
  endtask

  task automatic wait_sent();
    while (pending.size() > 0)
      @(posedge core_clk);
  endtask

  // The reset is asserted and released 1 ns after a clock edge, so the count of edges from the
  // release to lane_ready does not depend on where the call falls.
  int ready_cycles = 0;

  task automatic reset_lane();
    @(posedge core_clk);
    #1.0;
    lane_rst_n = 1'b0;
    repeat (36) @(posedge core_clk);
    #1.0;
    lane_rst_n = 1'b1;
    for (int b = 0; b < 256; b++)
      model_row0[b] = '0;
    credit_due.delete();
    for (ready_cycles = 0; ready_cycles < 4000 && lane_ready !== 1'b1; ready_cycles++)
      @(posedge core_clk);
    if (lane_ready !== 1'b1)
      fail("lane_ready did not rise");
  endtask

  // Several samples of each bin under corner settings, interleaved over the bins
  task automatic corner_stream(input int first, input int count, input int samples);
    for (int k = 0; k < samples; k++)
      for (int b = first; b < first + count; b++)
        send(make_entry(b, k));
    wait_idle(100 * count * samples);
  endtask

  task automatic wait_idle(input int limit);
    for (int k = 0; k < limit && (pending.size() > 0 || in_flight.size() > 0); k++)
      @(posedge core_clk);
    if (pending.size() > 0 || in_flight.size() > 0)
      fail($sformatf("%0d entries waiting and %0d in flight after %0d cycles", pending.size(),
                     in_flight.size(), limit));
  endtask

  initial begin
    longint start;
    longint full_latency;
    int     func_ready_cycles;
    void'($value$plusargs("seed=%d", seed));
    rng_state ^= 32'(seed) * 32'h9E37_79B9;
    cfg.init_clutter_var = 24'h520000;
    cfg.init_phase_var = 24'h3E0000;
    cfg.init_rate_var = 24'h380000;
    cfg.cap_clutter = 24'h600000;
    cfg.cap_phase = 24'h400000;
    cfg.cap_rate = 24'h3C0000;
    for (int b = 0; b < 256; b++) begin
      model_row0[b] = '0;
      model_row1[b] = '0;
      model_cov[b] = '0;
      amplitude[b] = real'(rnd_range(500, 20000));
      phase0[b] = real'(rnd() % 1000) / 1000.0;
      rate[b] = real'(rnd_range(-30, 30)) / 10000.0;
      settings[b] = {16'h0000, 6'(rnd_range(6, 12)), 5'(rnd_range(2, 8)), 5'(rnd_range(0, 8)),
                     5'd0, 11'd400, 16'($rtoi(amplitude[b]))};
    end

    // a falling edge before the first clock edge resets every start state
    #1.0;
    lane_rst_n = 1'b0;
    #(300.0);
    lane_rst_n = 1'b1;
    for (int k = 0; k < 4000 && lane_ready !== 1'b1; k++)
      @(posedge core_clk);
    if (lane_ready !== 1'b1)
      fail("lane_ready did not rise");

    // isolated updates give the reference latency
    for (int k = 0; k < 8; k++) begin
      pending.push_back(item_t'{make_entry(k, 0), cycle, 0});
      wait_idle(2000);
    end
    measure_from = results;
    latency_worst = 0;
    for (int k = 0; k < 8; k++) begin
      pending.push_back(item_t'{make_entry(k, 1), cycle + rnd_range(0, 40), 0});
      wait_idle(2000);
    end
    latency_isolated = latency_worst;

    // full rate: every entry waits in the dealer for its credit
    for (int k = 0; k < FULL_SAMPLES; k++)
      pending.push_back(item_t'{make_entry(k % 64, 2 + k / 64), cycle, 0});
    measure_from = results + 8;
    latency_worst = 0;
    start = cycle;
    wait_idle(100 * FULL_SAMPLES);
    full_latency = latency_worst;
    $display("NOTE full rate: %0d updates in %0d cycles, %0.1f cycles each", FULL_SAMPLES,
             cycle - start, real'(cycle - start) / FULL_SAMPLES);
    $display("FIGURE lane_latency_full %0d", full_latency);

    // steady 10 kHz
    start = cycle;
    for (int k = 0; k < SLOW_SAMPLES; k++)
      pending.push_back(item_t'{make_entry(64 + k, 0), start + k * TEN_KHZ_SPACING, 0});
    measure_from = results;
    latency_worst = 0;
    wait_idle(TEN_KHZ_SPACING * SLOW_SAMPLES + 4000);
    $display("FIGURE lane_latency_10khz %0d", latency_worst);
    $display("NOTE isolated update latency %0d cycles", latency_isolated);

    // a waiting entry may lose at most two slots of 32 cycles to those ahead of it
    if (full_latency > latency_isolated + 64)
      fail($sformatf("full-rate latency %0d, isolated %0d", full_latency, latency_isolated));
    if (latency_worst > latency_isolated + 64)
      fail($sformatf("10 kHz latency %0d, isolated %0d", latency_worst, latency_isolated));

    // EMPTY_BIN COMMANDS
    // A command, then an update of another bin and a gap: the update's write-back must not
    // take the command flag from the input FIFO. Three issues a round alternate the slots.
    for (int k = 0; k < 4; k++) begin
      send_alone(make_command(k, 5));
      send_alone(make_entry(32 + k, 5));
      send_alone(make_entry(32 + k, 6));
    end
    for (int k = 0; k < 4; k++)
      send_alone(make_entry(k, 6));

    // commands among full-rate updates of other bins, with gaps at random slot phases
    for (int k = 0; k < 120; k++) begin
      int bin;
      bin = rnd_range(0, 23);
      if (rnd_range(0, 4) == 0)
        send(make_command(bin, 7 + k / 24));
      else
        send(make_entry(bin, 7 + k / 24));
      wait_sent();
      if (rnd_range(0, 3) == 0)
        repeat (rnd_range(1, 90)) @(posedge core_clk);
    end
    wait_idle(200 * 120);
    $display("NOTE %0d commands completed", commands_done);

    // REPEATED BINS
    // The second entry of a bin waits in the FIFO for the first one's write-back, with the
    // entry of another bin close behind. The bank tag alternates from entry to entry, and
    // each result must keep its own.
    for (int k = 0; k < 12; k++) begin
      send(make_entry(100 + k % 3, 20 + 2 * k));
      send(make_entry(100 + k % 3, 21 + 2 * k));
      send(make_entry(110 + k, 20 + k));
    end
    wait_idle(200 * 36);

    // CORNER SETTINGS
    // Changed only while the lane is idle. Fresh bins initialize under each setting.
    cfg.cap_clutter = 24'h7FFFFF;
    cfg.cap_phase = 24'h7FFFFF;
    cfg.cap_rate = 24'h7FFFFF;
    cfg.init_phase_var = 24'h600000;
    corner_stream(128, 32, 4);
    cfg.init_phase_var = 24'h3E0000;
    cfg.init_rate_var = 24'h400000;
    cfg.cap_phase = 24'h000000;
    corner_stream(192, 32, 8);
    $display("NOTE corner settings: %0d faults, %0d updates with P22 at or below zero", faults_seen,
             low_phase_seen);
    if (faults_seen == 0)
      fail("no update faulted under a large initial phase variance");
    if (low_phase_seen == 0)
      fail("no update left P22 at or below zero under a zero phase cap");
    cfg.init_rate_var = 24'h380000;
    cfg.cap_clutter = 24'h600000;
    cfg.cap_phase = 24'h400000;
    cfg.cap_rate = 24'h3C0000;

    // Zero initial clutter and rate variances clear their rows and columns at the first
    // write-back, and rate noise exponents of 48 and above give no rate noise at all.
    for (int b = 224; b < 240; b++)
      settings[b][47:42] = 6'(40 + b % 16);
    cfg.init_clutter_var = '0;
    cfg.init_rate_var = '0;
    corner_stream(224, 16, 4);
    cfg.init_clutter_var = 24'h520000;
    cfg.init_rate_var = 24'h380000;

    // clutter and rate caps below the initial variances
    cfg.cap_clutter = 24'h500000;
    cfg.cap_rate = 24'h370000;
    corner_stream(240, 8, 3);
    cfg.cap_clutter = 24'h600000;
    cfg.cap_rate = 24'h3C0000;

    // ERROR FLAG
    // Four credits returned for no result wrap the lane's count, so the next result finds no
    // free slot and lane_error must rise and stay.
    send(make_entry(40, 0));
    wait_sent();
    repeat (4) @(posedge core_clk);
    spare_credits = 4;
    repeat (12) @(posedge core_clk);
    if (lane_error !== 1'b0)
      fail("lane_error set before the result");
    error_expected = 1'b1;
    wait_idle(2000);
    repeat (20) @(posedge core_clk);
    if (lane_error !== 1'b1)
      fail("lane_error not set by a result without a free slot");

    // an entry held for a second cycle has no credit
    reset_lane();
    error_expected = 1'b0;
    if (lane_error !== 1'b0)
      fail("lane_error not cleared by reset");
    send_alone(make_entry(40, 0));
    error_expected = 1'b1;
    send_twice = 1'b1;
    send_alone(make_entry(40, 1));
    repeat (20) @(posedge core_clk);
    if (lane_error !== 1'b1)
      fail("lane_error not set by an entry without a credit");

    // TEST MODE
    // The lane's reset synchronizer is bypassed, so lane_ready follows the release exactly
    // two cycles sooner, and updates run as before.
    func_ready_cycles = ready_cycles;
    test_mode = 1'b1;
    reset_lane();
    error_expected = 1'b0;
    $display("NOTE lane_ready %0d cycles after the release, %0d in test mode", func_ready_cycles,
             ready_cycles);
    if (ready_cycles != func_ready_cycles - 2)
      fail($sformatf("lane_ready %0d cycles after the release in test mode, %0d outside it",
                     ready_cycles, func_ready_cycles));
    if (lane_error !== 1'b0)
      fail("lane_error not cleared by reset in test mode");
    corner_stream(0, 8, 3);
    test_mode = 1'b0;

    $display("RESULT lane: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(2.0e6);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
