module ptk_lane_cap_race_tb;
  import ptk_pkg::*;
  import ptk_model_pkg::*;

  localparam int MERGER_DELAY = 2;         // cycles from a result to its returned credit
  localparam int CREDIT_WINDOW = 3;
  localparam int MARGIN = 12;              // cycles after a result in which its write-back may still read the registers
  localparam int IDLE_LIMIT = 4000;
  localparam int LATER_SAMPLES = 3;
  localparam int TRAFFIC_BINS = 6;
  localparam int TRAFFIC_ROUNDS = 5;

  // Register values of the races
  localparam f24_t CAP_PHASE_LOW = 24'h38F645;     // about 0.0077
  localparam f24_t CAP_PHASE_HIGH = 24'h661CA1;    // about 2^38
  localparam f24_t INIT_RATE_HIGH = 24'h4377BE;    // about 11.7, above the reset CAP_RATE of 2^-4
  localparam f24_t CAP_CLUTTER_LOW = 24'h440000;   // 16, below the clutter variance of a tracked bin
  localparam f24_t CAP_CLUTTER_HIGH = 24'h630000;  // 2^35

  // Registers of ptk_cfg_t, numbered for the masks below
  localparam int REG_INIT_CLUTTER = 0;
  localparam int REG_INIT_PHASE = 1;
  localparam int REG_INIT_RATE = 2;
  localparam int REG_CAP_CLUTTER = 3;
  localparam int REG_CAP_PHASE = 4;
  localparam int REG_CAP_RATE = 5;

  int    errors = 0;
  real   core_period = 8.333;
  string race = "cap_phase";

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic lane_rst_n = 1'b1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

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

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.1f ns %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  int unsigned rng_state = 32'h5C0F_1E27;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(input int lo, input int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  // REGISTER VALUES
  function automatic ptk_cfg_t cfg_after_reset();
    ptk_cfg_t c;
    c.init_clutter_var = 24'h520000;
    c.init_phase_var = 24'h3E0000;
    c.init_rate_var = 24'h380000;
    c.cap_clutter = 24'h600000;
    c.cap_phase = 24'h400000;
    c.cap_rate = 24'h3C0000;
    return c;
  endfunction

  function automatic f24_t field(input ptk_cfg_t c, input int index);
    case (index)
      REG_INIT_CLUTTER: return c.init_clutter_var;
      REG_INIT_PHASE:   return c.init_phase_var;
      REG_INIT_RATE:    return c.init_rate_var;
      REG_CAP_CLUTTER:  return c.cap_clutter;
      REG_CAP_PHASE:    return c.cap_phase;
      default:          return c.cap_rate;
    endcase
  endfunction

  // the registers in the mask from the new values, the others from the old
  function automatic ptk_cfg_t mix(input ptk_cfg_t old_values, input ptk_cfg_t new_values, input logic [5:0] mask);
    ptk_cfg_t c;
    c = old_values;
    if (mask[REG_INIT_CLUTTER]) c.init_clutter_var = new_values.init_clutter_var;
    if (mask[REG_INIT_PHASE])   c.init_phase_var = new_values.init_phase_var;
    if (mask[REG_INIT_RATE])    c.init_rate_var = new_values.init_rate_var;
    if (mask[REG_CAP_CLUTTER])  c.cap_clutter = new_values.cap_clutter;
    if (mask[REG_CAP_PHASE])    c.cap_phase = new_values.cap_phase;
    if (mask[REG_CAP_RATE])     c.cap_rate = new_values.cap_rate;
    return c;
  endfunction

  function automatic logic [5:0] changed(input ptk_cfg_t old_values, input ptk_cfg_t new_values);
    logic [5:0] mask;
    for (int k = 0; k < 6; k++)
      mask[k] = field(old_values, k) != field(new_values, k);
    return mask;
  endfunction

  // CHANGES OF THE REGISTERS
  // A change is taken by the lane from its edge on. An update whose window, from the edge that
  // takes its entry to MARGIN cycles after its result, holds the edge of a change may take
  // each changed register at its old or its new value.
  typedef struct {
    longint   at_edge;
    ptk_cfg_t old_values;
    ptk_cfg_t new_values;
  } change_t;

  change_t  changes [$];
  ptk_cfg_t cfg_start;

  function automatic ptk_cfg_t cfg_at(input longint at_edge);
    ptk_cfg_t c;
    c = cfg_start;
    foreach (changes[k])
      if (changes[k].at_edge <= at_edge)
        c = changes[k].new_values;
    return c;
  endfunction

  // MODEL STATE
  // Each bin keeps every state that the results so far allow. A state that took the new value
  // of a register in a change keeps it for the later updates of that change.
  typedef struct packed {
    logic [63:0] row0;
    logic [63:0] row1;
    ptk_cov_t    cov;
    int          change;
    logic [5:0]  taken_new;
  } state_t;

  state_t      states [256][$];
  logic [63:0] settings [256];
  real         amplitude [256];
  real         phase0 [256];
  real         rate [256];
  int          chirp [256];

  task automatic empty_bins();
    for (int b = 0; b < 256; b++) begin
      states[b] = {};
      states[b].push_back(state_t'{64'h0, 64'h0, '0, -1, 6'h0});
    end
  endtask

  // DEALER SIDE
  typedef struct {
    lane_in_t entry;
    int       change_after;   // cycles from the edge that takes the entry to the edge of the change, or -1
    longint   taken;
    int       point;
  } item_t;

  item_t    pending [$];
  item_t    in_flight [$];
  logic     credit_pulse = 1'b0;  // the dealer's credit register
  int       credit_left = 0;      // window cycles left after the pulse cycle
  longint   cycle = 0;
  longint   change_cycle = -1;
  ptk_cfg_t change_to;
  bit       change_now = 1'b0;    // apply change_to at the next edge

  // MERGER SIDE
  longint credit_due [$];

  // FIGURES OF THE RUN
  int    results = 0;
  int    points = 0;
  int    ambiguous = 0;
  int    kept_old = 0;
  int    kept_new = 0;
  int    kept_both = 0;
  int    bad_points = 0;
  int    bad_first = -1;
  int    bad_last = -1;
  int    bad_first_after = 0;
  int    bad_last_after = 0;
  int    offset_of_point [$];
  int    after_result_of_point [$];
  bit    point_bad [$];

  function automatic void point_failed(input int point);
    if (point < 0 || point_bad[point])
      return;
    point_bad[point] = 1'b1;
    bad_points++;
    note($sformatf("%s: failed with the change %0d cycles after the entry of the race sample, %0d after its result",
                   race, offset_of_point[point], after_result_of_point[point]));
    if (bad_first < 0 || offset_of_point[point] < bad_first) begin
      bad_first = offset_of_point[point];
      bad_first_after = after_result_of_point[point];
    end
    if (offset_of_point[point] > bad_last) begin
      bad_last = offset_of_point[point];
      bad_last_after = after_result_of_point[point];
    end
  endfunction

  function automatic bit same_result(input lane_out_t got, input lane_in_t e, input ptk_step_t step);
    return got.bin === e.bin && got.chirp_count === e.chirp_count && got.phase === step.phase &&
           got.rate === step.rate && got.flags.init === step.init && got.flags.gated === step.gated &&
           got.flags.capped === step.capped && got.flags.fault === step.fault &&
           got.flags.bank === e.bank && got.flags.last === e.last && got.flags.command === 1'b0;
  endfunction

  // The result must follow from one of the bin's states under one of the register values that
  // the update may have taken. The capped flag is part of the result, so it agrees with the
  // phase term of the state that is kept.
  task automatic check(input lane_out_t got);
    item_t      item;
    lane_in_t   e;
    state_t     kept [$];
    int         window_change;
    ptk_cfg_t   versions [$];
    logic [5:0] masks [$];
    logic [5:0] registers;
    if (in_flight.size() == 0) begin
      fail($sformatf("result for bin %0d with no entry in flight", got.bin));
      return;
    end
    item = in_flight.pop_front();
    e = item.entry;
    results++;

    window_change = -1;
    foreach (changes[k])
      if (changes[k].at_edge > item.taken && changes[k].at_edge <= cycle + MARGIN) begin
        if (window_change >= 0)
          fail($sformatf("bin %0d: two register changes in one update's window", e.bin));
        window_change = k;
      end
    if (window_change < 0) begin
      versions.push_back(cfg_at(item.taken));
      masks.push_back(6'h0);
    end else begin
      registers = changed(changes[window_change].old_values, changes[window_change].new_values);
      for (int m = 0; m < 64; m++)
        if ((6'(m) & ~registers) == 6'h0) begin
          versions.push_back(mix(changes[window_change].old_values, changes[window_change].new_values, 6'(m)));
          masks.push_back(6'(m));
        end
      ambiguous++;
    end

    foreach (states[e.bin][s]) begin
      state_t state;
      state = states[e.bin][s];
      foreach (versions[v]) begin
        ptk_step_t step;
        state_t    next;
        bit        known;
        if (window_change >= 0 && state.change == window_change && (state.taken_new & ~masks[v]) != 6'h0)
          continue;
        step = ptk_sample(state.row0, state.row1, state.cov, e.i, e.q, e.settings, versions[v]);
        if (!same_result(got, e, step))
          continue;
        next = state_t'{step.row0, step.row1, step.cov, state.change, state.taken_new};
        if (window_change >= 0) begin
          next.change = window_change;
          next.taken_new = masks[v];
        end
        known = 1'b0;
        foreach (kept[j])
          if (kept[j] == next)
            known = 1'b1;
        if (!known)
          kept.push_back(next);
      end
    end

    if (kept.size() == 0) begin
      ptk_step_t step;
      state_t    state;
      state = states[e.bin][0];
      step = ptk_sample(state.row0, state.row1, state.cov, e.i, e.q, e.settings, versions[0]);
      fail($sformatf("bin %0d sample %0d: phase %h rate %h flags %b, no state of the bin and no register value gives it (first: phase %h rate %h fault %b capped %b init %b gated %b)",
                     e.bin, e.chirp_count, got.phase, got.rate, got.flags, step.phase, step.rate,
                     step.fault, step.capped, step.init, step.gated));
      point_failed(item.point);
      // carry on from the first state under the first value, so later results are still read
      kept.push_back(state_t'{step.row0, step.row1, step.cov, -1, 6'h0});
    end
    states[e.bin] = kept;
  endtask

  // At the end of a point: which values of the change the states of a bin still allow
  task automatic count_kept(input int bin, input int change);
    bit old_kept;
    bit new_kept;
    old_kept = 1'b0;
    new_kept = 1'b0;
    foreach (states[bin][s])
      if (states[bin][s].change == change) begin
        if (states[bin][s].taken_new == 6'h0)
          old_kept = 1'b1;
        else
          new_kept = 1'b1;
      end
    if (old_kept && new_kept)
      kept_both++;
    else if (old_kept)
      kept_old++;
    else if (new_kept)
      kept_new++;
  endtask

  // The dealer answers a credit within its window and lets it lapse otherwise, and drops a
  // credit that comes as it sends or in the next cycle. A change of the registers is applied
  // in the same process, so it stands at an exact edge from the entry.
  always @(posedge core_clk) begin
    bit sending;
    cycle++;

    // merger
    out_credit <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      out_credit <= 1'b1;
    end
    if (lane_rst_n && lane_error === 1'b1)
      fail("lane_error set");
    if (lane_rst_n && out_valid === 1'b1) begin
      if (in_flight.size() > 0 && in_flight[0].point >= 0 && in_flight[0].change_after >= 0)
        after_result_of_point[in_flight[0].point] = int'(in_flight[0].taken + in_flight[0].change_after - cycle);
      check(out_data);
      credit_due.push_back(cycle + MERGER_DELAY);
    end

    // registers
    if (change_now) begin
      cfg <= change_to;
      changes.push_back(change_t'{cycle + 1, cfg, change_to});
      change_now = 1'b0;
    end else if (cycle == change_cycle) begin
      cfg <= change_to;
      change_cycle = -1;
    end

    // dealer
    sending = 1'b0;
    in_valid <= 1'b0;
    if (lane_rst_n && (credit_pulse || credit_left > 0) && pending.size() > 0) begin
      item_t item;
      item = pending.pop_front();
      item.taken = cycle + 1;
      in_valid <= 1'b1;
      in_data <= item.entry;
      in_flight.push_back(item);
      credit_left = 0;
      sending = 1'b1;
      // the change is known ahead, so results before it can be judged against it
      if (item.change_after >= 0) begin
        changes.push_back(change_t'{item.taken + item.change_after, cfg, change_to});
        change_cycle = item.taken + item.change_after - 1;
        if (item.change_after == 0) begin
          cfg <= change_to;
          change_cycle = -1;
        end
      end
    end else if (credit_pulse) begin
      credit_left = CREDIT_WINDOW - 1;
    end else if (credit_left > 0) begin
      credit_left--;
    end
    credit_pulse <= lane_rst_n && in_credit === 1'b1 && !sending && in_valid !== 1'b1;
  end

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
    e.settings = settings[bin];
    chirp[bin]++;
    return e;
  endfunction

  task automatic send(input lane_in_t entry, input int change_after = -1, input int point = -1);
    pending.push_back(item_t'{entry, change_after, 0, point});
  endtask

  task automatic wait_idle();
    for (int k = 0; k < IDLE_LIMIT && (pending.size() > 0 || in_flight.size() > 0); k++)
      @(posedge core_clk);
    if (pending.size() > 0 || in_flight.size() > 0)
      fail($sformatf("%0d entries waiting and %0d in flight after %0d cycles", pending.size(),
                     in_flight.size(), IDLE_LIMIT));
    repeat (MARGIN + 2) @(posedge core_clk);
  endtask

  task automatic set_registers(input ptk_cfg_t c);
    change_to = c;
    change_now = 1'b1;
    while (change_now)
      @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic reset_lane();
    @(posedge core_clk);
    #1.0;
    lane_rst_n = 1'b0;
    repeat (30) @(posedge core_clk);
    #1.0;
    lane_rst_n = 1'b1;
    credit_due.delete();
    empty_bins();
    for (int k = 0; k < 4000 && lane_ready !== 1'b1; k++)
      @(posedge core_clk);
    if (lane_ready !== 1'b1)
      fail("lane_ready did not rise");
  endtask

  function automatic int new_point(input int offset);
    offset_of_point.push_back(offset);
    after_result_of_point.push_back(0);
    point_bad.push_back(1'b0);
    points++;
    return offset_of_point.size() - 1;
  endfunction

  // An empty bin initializes with the change at the given edge from its entry, and its later
  // samples run alone under the new values.
  task automatic init_point(input int bin, input int offset, input ptk_cfg_t old_values,
                            input ptk_cfg_t new_values);
    int point;
    set_registers(old_values);
    point = new_point(offset);
    change_to = new_values;
    send(sample(bin), offset, point);
    wait_idle();
    while (change_cycle >= 0)
      @(posedge core_clk);
    for (int k = 0; k < LATER_SAMPLES; k++) begin
      send(sample(bin), -1, point);
      wait_idle();
    end
    count_kept(bin, changes.size() - 1);
  endtask

  // A tracked bin updates with CAP_PHASE lowered to half the phase variance that the update
  // writes, so the update caps under the new value and not under the old one.
  task automatic update_point(input int bin, input int offset, input ptk_cfg_t old_values);
    int        point;
    lane_in_t  entry;
    ptk_step_t step;
    ptk_cfg_t  lowered;
    set_registers(old_values);
    for (int k = 0; k < 2; k++) begin
      send(sample(bin));
      wait_idle();
    end
    entry = sample(bin);
    step = ptk_sample(states[bin][0].row0, states[bin][0].row1, states[bin][0].cov, entry.i, entry.q,
                      entry.settings, old_values);
    lowered = old_values;
    lowered.cap_phase = {1'b0, step.cov[7][22:16] - 7'd1, step.cov[7][15:0]};
    point = new_point(offset);
    change_to = lowered;
    send(entry, offset, point);
    wait_idle();
    while (change_cycle >= 0)
      @(posedge core_clk);
    for (int k = 0; k < LATER_SAMPLES; k++) begin
      send(sample(bin), -1, point);
      wait_idle();
    end
    count_kept(bin, changes.size() - 1);
  endtask

  // Several bins back to back, with the change at the given edge from the entry of the first
  // sample of the third round.
  task automatic traffic_point(input int offset, input ptk_cfg_t old_values, input ptk_cfg_t new_values);
    int point;
    reset_lane();
    set_registers(old_values);
    point = new_point(offset);
    change_to = new_values;
    for (int round = 0; round < TRAFFIC_ROUNDS; round++)
      for (int b = 0; b < TRAFFIC_BINS; b++)
        send(sample(b), round == 2 && b == 0 ? offset : -1, point);
    wait_idle();
    for (int b = 0; b < TRAFFIC_BINS; b++)
      count_kept(b, changes.size() - 1);
  endtask

  // RUN
  initial begin
    ptk_cfg_t old_values;
    ptk_cfg_t new_values;
    int       last_offset;
    void'($value$plusargs("race=%s", race));

    for (int b = 0; b < 256; b++) begin
      chirp[b] = 0;
      amplitude[b] = real'(rnd_range(500, 20000));
      phase0[b] = real'(rnd() % 1000) / 1000.0;
      rate[b] = real'(rnd_range(-30, 30)) / 10000.0;
      settings[b] = {16'h0000, 6'(rnd_range(6, 12)), 5'(rnd_range(2, 8)), 5'(rnd_range(0, 8)),
                     5'd0, 11'd400, 16'($rtoi(amplitude[b]))};
    end
    cfg_start = cfg_after_reset();
    cfg = cfg_start;
    empty_bins();

    #1.0;
    lane_rst_n = 1'b0;
    #(300.0);
    lane_rst_n = 1'b1;
    for (int k = 0; k < 4000 && lane_ready !== 1'b1; k++)
      @(posedge core_clk);
    if (lane_ready !== 1'b1)
      fail("lane_ready did not rise");

    old_values = cfg_after_reset();
    old_values.cap_phase = CAP_PHASE_LOW;
    new_values = old_values;
    case (race)
      "cap_phase": new_values.cap_phase = CAP_PHASE_HIGH;
      "init_rate": new_values.init_rate_var = INIT_RATE_HIGH;
      "both": begin
        new_values.cap_phase = CAP_PHASE_HIGH;
        new_values.init_rate_var = INIT_RATE_HIGH;
      end
      "cap_phase_update": old_values = cfg_after_reset();
      "cap_clutter": begin
        old_values = cfg_after_reset();
        old_values.cap_clutter = CAP_CLUTTER_LOW;
        new_values = old_values;
        new_values.cap_clutter = CAP_CLUTTER_HIGH;
        for (int b = 0; b < TRAFFIC_BINS; b++)
          settings[b][36:32] = 5'd8;
      end
      default: fail($sformatf("unknown race %s", race));
    endcase

    // The change is stepped over every edge from the entry to well after the result; an
    // isolated update takes about 80 cycles, and under traffic an update ends every 45.
    if (race == "cap_clutter") begin
      last_offset = 100;
      for (int offset = 0; offset <= last_offset; offset++)
        traffic_point(offset, old_values, new_values);
    end else if (race == "cap_phase_update") begin
      last_offset = 110;
      for (int offset = 0; offset <= last_offset; offset++)
        update_point(offset, offset, old_values);
    end else begin
      last_offset = 110;
      for (int offset = 0; offset <= last_offset; offset++)
        init_point(offset, offset, old_values, new_values);
    end
    set_registers(old_values);

    note($sformatf("%s: %0d points with the change 0 to %0d cycles after the entry, %0d results, %0d updates in a change's window, bins left with only the old values %0d, only the new %0d, either %0d, %0d points failed",
                   race, points, last_offset, results, ambiguous, kept_old, kept_new, kept_both,
                   bad_points));
    if (bad_points > 0)
      note($sformatf("%s: failed with the change %0d to %0d cycles after the entry (%0d to %0d after the result of the race sample)",
                     race, bad_first, bad_last, bad_first_after, bad_last_after));
    if (kept_old == 0 || kept_new == 0)
      fail("the sweep did not reach updates that took only the old or only the new values");
    $display("RESULT lane cap race %s: %0d errors", race, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(4.0e6);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
