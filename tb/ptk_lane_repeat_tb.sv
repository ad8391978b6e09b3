module ptk_lane_repeat_tb;
  import ptk_pkg::*;
  import ptk_model_pkg::*;

  localparam int MERGER_DELAY = 2;         // cycles from a result to its returned credit
  localparam int CREDIT_WINDOW = 3;
  localparam int ALONE_LIMIT = 2000;

  int  errors = 0;
  int  seed = 1;
  real core_period = 8.333;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic lane_rst_n = 1'b1;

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
    .test_mode            (1'b0),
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

  // SEQUENCER WRITE PORTS
  logic sequencer_checked;

  ptk_sequencer_write_check u_sequencer_check (
    .core_clk (core_clk),
    .finished (sequencer_checked)
  );

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  int unsigned rng_state = 32'h7A41_0C3B;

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
  int          chirp [256];
  bit          last_alone [256];     // the bin's last entry ran with the lane idle before and after
  bit          last_command [256];

  // DEALER SIDE
  typedef struct {
    lane_in_t entry;
    bit       alone;
  } item_t;

  item_t pending [$];
  item_t in_flight [$];
  logic  credit_pulse = 1'b0;  // the dealer's credit register
  int    credit_left = 0;      // window cycles left after the pulse cycle

  // A credit is answered within its window or lapses, and a pulse in the cycle of a send or
  // the next one is void.
  always @(posedge core_clk) begin
    bit sending;
    sending = 1'b0;
    in_valid <= 1'b0;
    if (lane_rst_n && (credit_pulse || credit_left > 0) && pending.size() > 0) begin
      item_t item;
      item = pending.pop_front();
      in_valid <= 1'b1;
      in_data <= item.entry;
      in_flight.push_back(item);
      credit_left = 0;
      sending = 1'b1;
    end else if (credit_pulse) begin
      credit_left = CREDIT_WINDOW - 1;
    end else if (credit_left > 0) begin
      credit_left--;
    end
    credit_pulse <= lane_rst_n && in_credit === 1'b1 && !sending && in_valid !== 1'b1;
  end

  // MERGER SIDE
  int     results = 0;
  int     after_alone = 0;       // updates of a bin whose last update ran alone
  int     after_command = 0;     // initializations of a bin emptied by a command
  longint last_result = 0;
  longint credit_due [$];

  always @(posedge core_clk) begin
    out_credit <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      out_credit <= 1'b1;
    end
    if (lane_rst_n && lane_error === 1'b1)
      fail("lane_error set");
    if (lane_rst_n && out_valid === 1'b1) begin
      check(out_data);
      credit_due.push_back(cycle + MERGER_DELAY);
      last_result = cycle;
    end
  end

  task automatic check(input lane_out_t got);
    item_t     item;
    ptk_step_t step;
    lane_in_t  e;
    if (in_flight.size() == 0) begin
      fail($sformatf("result for bin %0d with no entry in flight", got.bin));
      return;
    end
    item = in_flight.pop_front();
    e = item.entry;
    results++;

    if (e.command) begin
      model_row0[e.bin] = '0;
      if (got.bin !== e.bin || got.chirp_count !== e.chirp_count || got.phase !== '0 ||
          got.rate !== '0 || got.flags !== {1'b1, e.last, e.bank, 4'b0000})
        fail($sformatf("bin %0d: command completion phase %h rate %h flags %b", e.bin, got.phase,
                       got.rate, got.flags));
      last_alone[e.bin] = 1'b0;
      last_command[e.bin] = 1'b1;
      return;
    end

    step = ptk_sample(model_row0[e.bin], model_row1[e.bin], model_cov[e.bin], e.i, e.q, e.settings,
                      cfg);
    if (!step.init && last_alone[e.bin])
      after_alone++;
    if (step.init && last_command[e.bin])
      after_command++;
    last_alone[e.bin] = item.alone;
    last_command[e.bin] = 1'b0;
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
  function automatic lane_in_t sample(input int bin);
    lane_in_t e;
    real      angle;
    angle = 6.283185307179586 * (phase0[bin] + rate[bin] * chirp[bin]);
    e = '0;
    e.bin = 8'(bin);
    e.i = 16'($rtoi(amplitude[bin] * $cos(angle) + real'(rnd_range(-20, 20))));
    e.q = 16'($rtoi(amplitude[bin] * $sin(angle) + real'(rnd_range(-20, 20))));
    e.chirp_count = 8'(chirp[bin]);
    e.bank = 1'(chirp[bin]);
    e.last = bin == 255;
    e.settings = settings[bin];
    chirp[bin]++;
    return e;
  endfunction

  function automatic lane_in_t empty_bin(input int bin);
    lane_in_t e;
    e = '0;
    e.bin = 8'(bin);
    e.chirp_count = 8'(chirp[bin]);
    e.bank = 1'b1;
    e.command = 1'b1;
    return e;
  endfunction

  task automatic wait_idle();
    for (int k = 0; k < ALONE_LIMIT && (pending.size() > 0 || in_flight.size() > 0); k++)
      @(posedge core_clk);
    if (pending.size() > 0 || in_flight.size() > 0)
      fail($sformatf("%0d entries waiting and %0d in flight after %0d cycles", pending.size(),
                     in_flight.size(), ALONE_LIMIT));
  endtask

  // The entry goes out with the lane idle, and nothing follows until its result is in and
  // the given number of cycles has passed. Its write-back ends only just after the result.
  task automatic send_alone(input lane_in_t entry, input int gap);
    wait_idle();
    pending.push_back(item_t'{entry, 1'b1});
    wait_idle();
    repeat (gap) @(posedge core_clk);
  endtask

  task automatic send(input lane_in_t entry);
    pending.push_back(item_t'{entry, 1'b0});
  endtask

  initial begin
    int first_round;
    int long_gaps [3] = '{40, 90, 300};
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
      chirp[b] = 0;
      last_alone[b] = 1'b0;
      last_command[b] = 1'b0;
      amplitude[b] = real'(rnd_range(500, 20000));
      phase0[b] = real'(rnd() % 1000) / 1000.0;
      rate[b] = real'(rnd_range(-30, 30)) / 10000.0;
      settings[b] = {16'h0000, 6'(rnd_range(6, 12)), 5'(rnd_range(2, 8)), 5'(rnd_range(0, 8)),
                     5'd0, 11'd400, 16'($rtoi(amplitude[b]))};
    end

    #1.0;
    lane_rst_n = 1'b0;
    #(300.0);
    lane_rst_n = 1'b1;
    for (int k = 0; k < 4000 && lane_ready !== 1'b1; k++)
      @(posedge core_clk);
    if (lane_ready !== 1'b1)
      fail("lane_ready did not rise");

    // ISOLATED UPDATES
    // Three rounds over 16 bins, every sample alone, so each write-back is that of an update
    // with no other in flight.
    for (int round = 0; round < 3; round++)
      for (int b = 0; b < 16; b++)
        send_alone(sample(b), rnd_range(0, 60));
    first_round = after_alone;

    // A bin sampled again after idle gaps of 0 to 12 cycles and a few long ones.
    for (int gap = 0; gap <= 12; gap++)
      send_alone(sample(20), gap);
    foreach (long_gaps[k])
      send_alone(sample(20), long_gaps[k]);
    send_alone(sample(20), 0);

    // AFTER A COMMAND
    // An isolated update, an EMPTY_BIN command alone, then the bin initializes and updates
    // again. The last two bins take the command and the sample back to back, or another bin
    // in between.
    for (int b = 24; b < 28; b++) begin
      send_alone(sample(b), 0);
      send_alone(empty_bin(b), rnd_range(0, 20));
      send_alone(sample(b), rnd_range(0, 20));
      send_alone(sample(b), 0);
    end
    send_alone(sample(28), 0);
    send(empty_bin(28));
    send(sample(28));
    wait_idle();
    send_alone(sample(28), 0);
    send_alone(sample(29), 0);
    send_alone(empty_bin(29), 0);
    send_alone(sample(30), 0);
    send_alone(sample(29), 0);
    send_alone(sample(29), 0);

    // UPDATES IN BOTH COPIES
    // A pair back to back puts the second update in the other copy, where it is alone at its
    // write-back. Both bins are then sampled alone.
    for (int k = 0; k < 6; k++) begin
      send(sample(32 + 2 * k));
      send(sample(33 + 2 * k));
      wait_idle();
      send_alone(sample(32 + 2 * k), rnd_range(0, 10));
      send_alone(sample(33 + 2 * k), rnd_range(0, 10));
    end

    // Random gaps over a few bins, with commands, so updates meet at every slot phase.
    for (int k = 0; k < 60; k++) begin
      int bin;
      bin = 48 + rnd_range(0, 5);
      if (rnd_range(0, 7) == 0)
        send(empty_bin(bin));
      else
        send(sample(bin));
      while (pending.size() > 0)
        @(posedge core_clk);
      repeat (rnd_range(0, 100)) @(posedge core_clk);
    end
    wait_idle();
    for (int b = 48; b < 54; b++)
      send_alone(sample(b), 0);

    while (sequencer_checked !== 1'b1 && cycle < 20000)
      @(posedge core_clk);
    if (sequencer_checked !== 1'b1)
      fail("sequencer write port check did not finish");

    $display("NOTE %0d results, %0d updates after an isolated one (%0d in rounds), %0d inits after a command",
             results, after_alone, first_round, after_command);
    if (first_round != 32 || after_alone < 50)
      fail("too few updates follow an isolated update of their bin");
    if (after_command < 6)
      fail("too few bins initialize after a command");
    $display("RESULT lane repeat: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(1.0e6);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
