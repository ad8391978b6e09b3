module ptk_tb;
  import ptk_model_pkg::*;

  // CONSTANTS
  localparam logic [5:0]  NODE_ADDRESS = 6'h15;
  localparam logic [5:0]  PEER_ADDRESS = 6'h2A;
  localparam real         RESET_MIN_NS = 200.0;
  localparam real         SMP_PERIOD = 25.0;
  localparam real         RING_PERIOD = 50.0;
  localparam real         SWAP_BOUND_NS = 2000.0;   // request frame end to the sample domain, generous
  localparam int          SWEEP_CYCLES = 256;

  localparam logic [1:0]  CMD_NOP = 2'd0;
  localparam logic [1:0]  CMD_WRITE = 2'd1;
  localparam logic [1:0]  CMD_READ = 2'd2;
  localparam logic [1:0]  CMD_NOP3 = 2'd3;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_SCALE = 16'h0003;
  localparam logic [15:0] REG_INIT_CLUTTER = 16'h0004;
  localparam logic [15:0] REG_INIT_PHASE = 16'h0005;
  localparam logic [15:0] REG_INIT_RATE = 16'h0006;
  localparam logic [15:0] REG_CAP_CLUTTER = 16'h0007;
  localparam logic [15:0] REG_CAP_PHASE = 16'h0008;
  localparam logic [15:0] REG_CAP_RATE = 16'h0009;
  localparam logic [15:0] REG_EMPTY_BIN = 16'h000A;

  localparam int ST_DONE = 7;
  localparam int ST_ERROR = 6;
  localparam int ST_BUSY = 5;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // RUN OPTIONS
  string  test_name = "workload";
  int     seed = 1;
  real    core_period = 8.333;
  int     errors = 0;
  bit     finished = 1'b0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the slower clocks start off the core edges and drift slowly against them
  real smp_period = SMP_PERIOD;

  initial begin
    #1.3;
    forever #(smp_period / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #2.9;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint core_cycle = 0;
  always @(posedge core_clk)
    core_cycle++;

  // DESIGN
  logic        core_rst_n = 1'b1;
  logic        smp_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [9:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  ptk_top dut (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // DOWNSTREAM RING NODE
  logic [7:0] peer_out_data;
  logic       peer_out_valid;

  ptk_tb_ring_node #(.ADDRESS(PEER_ADDRESS)) u_peer (
    .clk       (ring_clk),
    .in_data   (ring_out_data),
    .in_valid  (ring_out_valid),
    .out_data  (peer_out_data),
    .out_valid (peer_out_valid)
  );

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns %s", $realtime, message);
    if (errors >= 25 && !finished) begin
      finished = 1'b1;
      $display("RESULT %s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.1f ns %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // Kept in a class so that the simulator builds one routine rather than a copy per caller.
  class random_source;
    static int unsigned state = 32'h2545_F491;

    static function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // roughly normal, unit variance
    static function real normal();
      real sum;
      sum = 0.0;
      for (int k = 0; k < 12; k++)
        sum += real'(next() % 65536) / 65536.0;
      return sum - 6.0;
    endfunction
  endclass

  function automatic int unsigned rnd();
    return random_source::next();
  endfunction

  function automatic int rnd_range(input int lo, input int hi);
    return lo + int'(random_source::next() % 32'(hi - lo + 1));
  endfunction

  // WAITING
  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic smp_cycles(input int n);
    repeat (n) @(posedge smp_clk);
  endtask

  task automatic ring_cycles(input int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // CHECKING STATE
  real core_reset_at = 0.0;
  real smp_reset_at = 0.0;

  // asserted before this instant, so a reset that lands on a clock edge is not judged there
  function automatic bit reset_held(input logic reset_n, input real asserted_at);
    return !reset_n && $realtime > asserted_at;
  endfunction

  // Outputs are judged only once every reset has acted, so that a random start state is harmless.
  bit  checks_on = 1'b0;
  real core_release_time = 0.0;

  // BENCH COPY OF THE REGISTERS
  logic [31:0] reg_scale;
  ptk_cfg_t    cfg;
  logic [63:0] settings_word [2][256];
  bit          settings_known [2][256];

  task automatic registers_after_reset();
    reg_scale = 32'h0001_0001;
    cfg.init_clutter_var = 24'h520000;
    cfg.init_phase_var = 24'h3E0000;
    cfg.init_rate_var = 24'h380000;
    cfg.cap_clutter = 24'h600000;
    cfg.cap_phase = 24'h400000;
    cfg.cap_rate = 24'h3C0000;
  endtask

  // MODEL STATE PER CHANNEL AND BIN
  logic [63:0] model_row0 [4][256];
  logic [63:0] model_row1 [4][256];
  ptk_cov_t    model_cov [4][256];

  task automatic model_empty_all();
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 256; b++) begin
        model_row0[c][b] = '0;
        model_row1[c][b] = '0;
        model_cov[c][b] = '0;
      end
  endtask

  // SAMPLES AND EXPECTED RESULTS
  typedef struct packed {
    logic [1:0]  channel;
    logic [7:0]  bin;
    logic [15:0] i;
    logic [15:0] q;
    logic        last;
  } sample_t;

  typedef struct {
    sample_t      s;
    real          accepted;
    longint       chirp_index;
    logic [7:0]   chirp_count;
    logic [63:0]  settings [2];
    bit           known [2];
    bit           optional;
  } entry_t;

  entry_t expect_q [4][$];

  // chirps as the bench counts them
  longint     chirp_index = 0;
  logic [7:0] chirp_count = '0;
  bit         chirp_open = 1'b0;
  longint     last_tlast_index = -1;

  // result statistics
  int  results = 0;
  int  count_init = 0;
  int  count_gated = 0;
  int  count_capped = 0;
  int  count_fault = 0;
  int  count_disp_high = 0;   // displacement saturated
  int  count_disp_low = 0;
  int  count_bank [2] = '{0, 0};
  int  accepted = 0;
  int  count_errors = 0;
  int  lost = 0;
  real tlast_result_time [$];

  // BANK SWAPS
  // A swap is applied at the tlast of some chirp A; chirps up to A use the old bank.
  // A lies in [a_lo, a_hi], narrowed by the tlast times and by every result seen.
  typedef struct {
    real    t_lo;
    longint a_lo;
    longint a_hi;
  } swap_t;

  swap_t swaps [$];
  real   tlast_time [longint];

  function automatic void swaps_on_tlast(input longint index, input real t);
    foreach (swaps[k]) begin
      if (swaps[k].a_lo == NEVER && t >= swaps[k].t_lo)
        swaps[k].a_lo = index;
      if (swaps[k].a_hi == NEVER && t >= swaps[k].t_lo + SWAP_BOUND_NS)
        swaps[k].a_hi = index;
    end
  endfunction

  // banks allowed for a chirp: bit 0 and bit 1 of the mask
  function automatic logic [1:0] bank_options(input longint index, output int open_swap);
    logic bank;
    bank = 1'b0;
    open_swap = -1;
    foreach (swaps[k]) begin
      if (swaps[k].a_hi != NEVER && index > swaps[k].a_hi) begin
        bank = ~bank;
      end else if (swaps[k].a_lo == NEVER || index <= swaps[k].a_lo) begin
        return bank ? 2'b10 : 2'b01;
      end else begin
        open_swap = k;
        return 2'b11;
      end
    end
    return bank ? 2'b10 : 2'b01;
  endfunction

  function automatic void bank_observed(input longint index, input logic bank);
    int   open_swap;
    logic old_bank;
    logic [1:0] options;
    options = bank_options(index, open_swap);
    if (open_swap < 0)
      return;
    // the bank before the open swap is the lower option once the earlier ones are counted
    old_bank = 1'b0;
    for (int k = 0; k < open_swap; k++)
      old_bank = ~old_bank;
    if (bank == old_bank)
      swaps[open_swap].a_lo = index;
    else
      swaps[open_swap].a_hi = index - 1;
    if (swaps[open_swap].a_lo > swaps[open_swap].a_hi)
      fail($sformatf("bank of chirp %0d contradicts earlier results", index));
  endfunction

  // EMPTY_BIN COMMANDS
  typedef struct {
    real issued;
    real confirmed;   // 0 until STATUS[12] was read clear afterwards
  } empty_t;

  empty_t pending_empty [4][256][$];

  // SAMPLE LINK
  function automatic void accept_sample(input sample_t s, input real t);
    entry_t e;
    if (!chirp_open) begin
      chirp_open = 1'b1;
    end
    e.s = s;
    e.accepted = t;
    e.chirp_index = chirp_index;
    e.chirp_count = chirp_count;
    for (int b = 0; b < 2; b++) begin
      e.settings[b] = settings_word[b][s.bin];
      e.known[b] = settings_known[b][s.bin];
    end
    e.optional = 1'b0;
    expect_q[s.channel].push_back(e);
    accepted++;
    if (s.last) begin
      tlast_time[chirp_index] = t;
      swaps_on_tlast(chirp_index, t);
      last_tlast_index = chirp_index;
      chirp_index++;
      chirp_count++;
      chirp_open = 1'b0;
    end
  endfunction


  always @(posedge smp_clk) begin
    if (checks_on) begin
      if ((reset_held(smp_rst_n, smp_reset_at) || reset_held(core_rst_n, core_reset_at)) &&
          s_axis_tready !== 1'b0)
        fail("s_axis_tready high while a reset is asserted");
      if (s_axis_tvalid && s_axis_tready === 1'b1 && core_cycle > 0) begin
        if ($realtime - core_release_time < SWEEP_CYCLES * core_period)
          fail("sample accepted before the lanes could finish their initialization sweep");
        accept_sample(sample_t'{s_axis_tuser[9:8], s_axis_tuser[7:0], s_axis_tdata[15:0],
                                s_axis_tdata[31:16], s_axis_tlast}, $realtime);
      end
    end
  end

  // Samples wait in a queue; the driver presents the head from a clock edge until it is taken.
  sample_t send_q [$];
  longint  samples_queued = 0;
  longint  samples_taken = 0;

  always @(posedge smp_clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1 && send_q.size() > 0) begin
      void'(send_q.pop_front());
      samples_taken++;
    end
    if (send_q.size() > 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= {send_q[0].q, send_q[0].i};
      s_axis_tuser <= {send_q[0].channel, send_q[0].bin};
      s_axis_tlast <= send_q[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
  end

  task automatic queue_sample(input sample_t s);
    send_q.push_back(s);
    samples_queued++;
  endtask

  // Wait until at most the given number of samples remain queued.
  task automatic wait_queue(input int remaining, input int timeout_cycles = 40000);
    int waited;
    waited = 0;
    while (samples_queued - samples_taken > remaining && waited < timeout_cycles) begin
      @(posedge smp_clk);
      waited++;
    end
    if (samples_queued - samples_taken > remaining) begin
      fail("s_axis_tready stayed low");
      samples_taken += send_q.size();
      send_q.delete();
    end
  endtask

  // Returns at the edge that takes the sample.
  task automatic offer(input sample_t s, input int timeout_cycles = 40000);
    queue_sample(s);
    wait_queue(0, timeout_cycles);
  endtask

  // RESULT STREAM
  logic [63:0] held_data;
  logic        held_last;
  bit          held = 1'b0;

  task automatic apply_step(input logic [1:0] channel, input logic [7:0] bin, input ptk_step_t step);
    model_row0[channel][bin] = step.row0;
    model_row1[channel][bin] = step.row1;
    model_cov[channel][bin] = step.cov;
  endtask

  // The simulator copies a function into every caller; a class method stays one routine, and the
  // update is large.
  class model_call;
    static function ptk_step_t sample(input logic [63:0] row0, input logic [63:0] row1,
                                      input ptk_cov_t cov, input logic signed [15:0] i_sample,
                                      input logic signed [15:0] q_sample,
                                      input logic [63:0] settings, input ptk_cfg_t cfg);
      return ptk_sample(row0, row1, cov, i_sample, q_sample, settings, cfg);
    endfunction
  endclass

  function automatic logic [63:0] expected_word(input entry_t e, input logic bank, input bit emptied,
                                                output ptk_step_t step);
    logic [63:0] row0;
    row0 = model_row0[e.s.channel][e.s.bin];
    if (emptied)
      row0 = '0;
    step = model_call::sample(row0, model_row1[e.s.channel][e.s.bin],
                              model_cov[e.s.channel][e.s.bin], e.s.i, e.s.q, e.settings[bank], cfg);
    return ptk_result_word(e.s.channel, e.s.bin, e.chirp_count, bank, step, reg_scale[15:0],
                           reg_scale[31:16]);
  endfunction

  // Expected word of an entry under each allowed bank and EMPTY_BIN placement; returns the match.
  function automatic bit match_entry(input entry_t e, input logic [63:0] word, output logic bank,
                                     output bit emptied, output ptk_step_t step,
                                     output logic [63:0] first_expected, output string why,
                                     input bit count_free = 1'b0);
    logic [1:0]  options;
    int          open_swap;
    bit          may_empty;
    bit          must_empty;
    bit          have_first;
    ptk_step_t   candidate;
    logic [63:0] expected;
    options = bank_options(e.chirp_index, open_swap);
    may_empty = pending_empty[e.s.channel][e.s.bin].size() > 0;
    must_empty = may_empty && pending_empty[e.s.channel][e.s.bin][0].confirmed != 0.0 &&
                 pending_empty[e.s.channel][e.s.bin][0].confirmed < e.accepted;
    have_first = 1'b0;
    first_expected = '0;
    why = "";
    for (int empty_first = 0; empty_first < 2; empty_first++) begin
      if ((empty_first == 1 && !may_empty) || (empty_first == 0 && must_empty))
        continue;
      for (int b = 0; b < 2; b++) begin
        if (!options[b])
          continue;
        if (!e.known[b] && model_row0[e.s.channel][e.s.bin][0] && empty_first == 0) begin
          why = $sformatf("settings of bank %0d bin %0d unknown to the bench", b, e.s.bin);
          continue;
        end
        expected = expected_word(e, b[0], empty_first == 1, candidate);
        if (!have_first) begin
          first_expected = expected;
          have_first = 1'b1;
        end
        if (expected === word || (count_free && expected[63:54] === word[63:54] &&
                                  expected[45:0] === word[45:0])) begin
          bank = b[0];
          emptied = empty_first == 1;
          step = candidate;
          return 1'b1;
        end
      end
    end
    bank = word[45];
    emptied = must_empty;
    void'(expected_word(e, bank, emptied, step));
    return 1'b0;
  endfunction

  task automatic check_result(input logic [63:0] word, input logic last);
    logic [1:0]  channel;
    entry_t      e;
    ptk_step_t   step;
    logic [63:0] expected;
    logic        bank;
    bit          emptied;
    bit          matched;
    string       why;

    channel = word[63:62];
    results++;
    if (last)
      tlast_result_time.push_back($realtime);

    // optional entries that this result does not match were lost, with all optional ones after
    if (expect_q[channel].size() > 0 && expect_q[channel][0].optional &&
        !match_entry(expect_q[channel][0], word, bank, emptied, step, expected, why)) begin
      while (expect_q[channel].size() > 0 && expect_q[channel][0].optional) begin
        void'(expect_q[channel].pop_front());
        lost++;
      end
    end
    if (expect_q[channel].size() == 0) begin
      fail($sformatf("result %h on channel %0d with no sample outstanding", word, channel));
      return;
    end
    e = expect_q[channel].pop_front();

    if (last !== e.s.last)
      fail($sformatf("m_axis_tlast %b for channel %0d bin %0d, sample had %b", last, channel, e.s.bin,
                     e.s.last));

    // A chirp count alone that differs is counted apart, so the remaining checks still run.
    matched = match_entry(e, word, bank, emptied, step, expected, why);
    if (!matched && match_entry(e, word, bank, emptied, step, expected, why, 1'b1)) begin
      matched = 1'b1;
      count_errors++;
      if (count_errors <= 4)
        $display("ERROR %0.1f ns channel %0d bin %0d: chirp count %0d, expected %0d", $realtime,
                 channel, e.s.bin, word[53:46], e.chirp_count);
    end
    if (!matched)
      fail($sformatf("channel %0d bin %0d chirp %0d: result %h, expected %h (I %0d Q %0d) %s",
                     channel, e.s.bin, e.chirp_index, word, expected, $signed(e.s.i),
                     $signed(e.s.q), why));
    else
      bank_observed(e.chirp_index, bank);
    if (matched) begin
      count_disp_high += word[39:16] == 24'h7FFFFF;
      count_disp_low += word[39:16] == 24'h800000;
    end

    if (emptied)
      void'(pending_empty[channel][e.s.bin].pop_front());
    apply_step(channel, e.s.bin, step);

    count_init += step.init;
    count_gated += step.gated;
    count_capped += step.capped;
    count_fault += step.fault;
    count_bank[bank]++;
  endtask

  // latency of isolated samples, from the s_axis handshake to m_axis_tvalid
  real hs_time = 0.0;
  bit  latency_armed = 1'b0;
  real latency_worst = 0.0;
  real latency_last = 0.0;
  int  latency_samples = 0;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (reset_held(core_rst_n, core_reset_at) && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high while core_rst_n is asserted");
      if (held && core_rst_n) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before the result was taken");
        else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
          fail($sformatf("m_axis data changed while stalled: %h to %h", held_data, m_axis_tdata));
      end
      held = 1'b0;
      if (core_rst_n && m_axis_tvalid === 1'b1) begin
        if (latency_armed) begin
          real cycles;
          cycles = $ceil(($realtime - hs_time) / core_period - 0.01);
          latency_last = cycles;
          latency_samples++;
          if (cycles > latency_worst)
            latency_worst = cycles;
          latency_armed = 1'b0;
        end
        if (m_axis_tready) begin
          check_result(m_axis_tdata, m_axis_tlast);
        end else begin
          held = 1'b1;
          held_data = m_axis_tdata;
          held_last = m_axis_tlast;
        end
      end else if (core_rst_n && m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid unknown");
      end
    end
  end

  // m_axis_tready patterns
  int ready_percent = 100;

  always @(posedge core_clk) begin
    if (ready_percent >= 100)
      m_axis_tready <= 1'b1;
    else if (ready_percent <= 0)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= (rnd() % 100) < 32'(ready_percent);
  end

  // RESETS
  // Resets are asserted and released off the clock edges; the design's synchronizers take them.
  task automatic assert_resets(input bit core, input bit smp, input bit ring);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_at = $realtime;
      core_reset_effects();
    end
    if (smp) begin
      smp_rst_n = 1'b0;
      smp_reset_at = $realtime;
      smp_reset_effects();
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_reset_effects();
    end
  endtask

  task automatic release_resets(input bit core, input bit smp, input bit ring);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_time = $realtime;
    end
    if (smp)
      smp_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input bit core, input bit smp, input bit ring, input real length_ns);
    assert_resets(core, smp, ring);
    #(length_ns);
    release_resets(core, smp, ring);
  endtask

  // results in flight are lost, every bin is empty, registers and bank 0 return
  task automatic core_reset_effects();
    for (int c = 0; c < 4; c++) begin
      lost += expect_q[c].size();
      expect_q[c].delete();
      for (int b = 0; b < 256; b++)
        pending_empty[c][b].delete();
    end
    model_empty_all();
    registers_after_reset();
    swaps.delete();
    held = 1'b0;
    latency_armed = 1'b0;
  endtask

  // samples still in the FIFOs are lost, those in the lanes complete
  task automatic smp_reset_effects();
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < expect_q[c].size(); k++)
        expect_q[c][k].optional = 1'b1;
    chirp_count = '0;
    if (chirp_open) begin
      chirp_index++;
      chirp_open = 1'b0;
    end
  endtask

  // REGISTER RING, HOST SIDE
  typedef logic [7:0] frame_t [$];

  int ring_seq = 0;              // accesses started since ring_rst_n, as the bench counts them
  bit ring_lost_response = 1'b0;

  task automatic ring_reset_effects();
    ring_seq = 0;
    ring_lost_response = 1'b1;
  endtask

  frame_t ring_rx [$];
  frame_t rx_frame;
  real    ring_frame_end = 0.0;
  int     ring_gap = 2;

  always @(posedge ring_clk) begin
    if (peer_out_valid === 1'b1) begin
      rx_frame.push_back(peer_out_data);
    end else if (rx_frame.size() > 0) begin
      ring_rx.push_back(rx_frame);
      rx_frame = {};
    end
  end

  // bytes leave one ring cycle after they arrive, unchanged except the response of own frames
  logic [7:0] port_last_data;
  logic       port_last_valid = 1'b0;
  int         port_index = 0;
  logic [7:0] port_header = '0;

  always @(posedge ring_clk) begin
    if (checks_on) begin
      if (ring_out_valid !== port_last_valid)
        fail($sformatf("ring_out_valid %b, one cycle after ring_in_valid %b", ring_out_valid,
                       port_last_valid));
      else if (port_last_valid && !(port_header[7:2] == NODE_ADDRESS && port_index >= 3 &&
                                    port_index <= 7) && ring_out_data !== port_last_data)
        fail($sformatf("ring byte %0d of a frame for node %h changed from %h to %h", port_index,
                       port_header[7:2], port_last_data, ring_out_data));
    end
    if (ring_in_valid) begin
      port_index = port_last_valid ? port_index + 1 : 0;
      if (port_index == 0)
        port_header = ring_in_data;
    end
    port_last_valid = ring_in_valid;
    port_last_data = ring_in_data;
  end

  // peer node as the host expects it
  logic [31:0] peer_registers [16];
  int          peer_started = 0;
  logic [39:0] peer_response = '0;

  // Bytes wait in a queue; the driver presents one a cycle from a clock edge.
  logic [8:0] ring_tx_q [$];
  int         ring_frames_started = 0;

  always @(posedge ring_clk) begin
    if (ring_tx_q.size() > 0) begin
      logic [8:0] entry;
      entry = ring_tx_q.pop_front();
      if (entry[8] && !ring_in_valid) begin
        ring_frames_started++;
      end
      ring_in_valid <= entry[8];
      ring_in_data <= entry[7:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // A frame ends on the ninth edge after its first byte is presented (for eight bytes).
  task automatic ring_send(input frame_t bytes, output frame_t back);
    int waited;
    int started;
    started = ring_frames_started;
    ring_rx.delete();
    foreach (bytes[k])
      ring_tx_q.push_back({1'b1, bytes[k]});
    ring_tx_q.push_back(9'h000);
    wait (ring_frames_started > started);
    repeat (bytes.size() + 1) @(posedge ring_clk);
    ring_frame_end = $realtime;
    repeat (ring_gap - 1) @(posedge ring_clk);
    waited = 0;
    while (ring_rx.size() == 0 && waited < 8) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_rx.size() == 0) begin
      fail("ring frame did not come back");
      back = {};
    end else begin
      back = ring_rx.pop_front();
      if (back.size() != bytes.size())
        fail($sformatf("ring frame of %0d bytes came back with %0d", bytes.size(), back.size()));
    end
  endtask

  function automatic frame_t make_frame(input logic [5:0] node, input logic [1:0] command,
                                        input logic [15:0] address, input logic [31:0] data,
                                        input int length = 8);
    frame_t f;
    logic [63:0] packed_frame;
    packed_frame = {node, command, address, data, 8'h00};
    for (int k = 0; k < length; k++)
      f.push_back(k < 8 ? packed_frame[8 * (7 - k) +: 8] : 8'(rnd()));
    return f;
  endfunction

  // one frame to the downstream node, checked against its expected response
  task automatic peer_access(input logic [1:0] command, input logic [15:0] address,
                             input logic [31:0] data, input int length = 8);
    frame_t f;
    frame_t back;
    f = make_frame(PEER_ADDRESS, command, address, data, length);
    ring_send(f, back);
    foreach (back[k]) begin
      logic [7:0] want;
      want = (k >= 3 && k <= 7) ? peer_response[8 * (7 - k) +: 8] : f[k];
      if (back[k] !== want)
        fail($sformatf("byte %0d of a frame for the downstream node came back %h, expected %h", k,
                       back[k], want));
    end
    if (length >= 8 && (command == CMD_WRITE || command == CMD_READ)) begin
      peer_started++;
      peer_response = {32'h0, 1'b1, address >= 16, 1'b0, 5'(peer_started)};
      if (address < 16) begin
        if (command == CMD_WRITE)
          peer_registers[address[3:0]] = data;
        else
          peer_response[39:8] = peer_registers[address[3:0]];
      end
    end
  endtask

  // one frame to this node; the response it returns belongs to the previous access
  task automatic dut_frame(input logic [1:0] command, input logic [15:0] address,
                           input logic [31:0] data, output logic [31:0] read_data,
                           output logic [7:0] status, input int length = 8);
    frame_t f;
    frame_t back;
    f = make_frame(NODE_ADDRESS, command, address, data, length);
    ring_send(f, back);
    if (back.size() >= 8) begin
      read_data = {back[3], back[4], back[5], back[6]};
      status = back[7];
    end else begin
      read_data = '0;
      status = '0;
    end
    for (int k = 0; k < back.size(); k++)
      if ((k < 3 || k > 7) && back[k] !== f[k])
        fail($sformatf("byte %0d of an own frame came back %h, sent %h", k, back[k], f[k]));
  endtask

  // ACCESSES
  // Each frame to this node starts one access and returns the response of the one before, so a
  // list of accesses runs one frame each. The sequence number tells whether a command started.
  typedef struct {
    logic [1:0]  command;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  typedef struct {
    logic [31:0] data;
    logic [7:0]  status;
    bit          lost;
    real         started;
  } response_t;

  task automatic ring_run(input access_t list [$], output response_t answers [$]);
    int          next;
    int          frames;
    int          outstanding;
    bit          previous_done;
    logic [31:0] read_data;
    logic [7:0]  status;
    answers = {};
    foreach (list[k])
      answers.push_back(response_t'{32'h0, 8'h0, 1'b1, 0.0});
    next = 0;
    frames = 0;
    outstanding = -1;
    while ((next < list.size() || outstanding >= 0) && frames < 40 + 4 * list.size()) begin
      access_t a;
      a = next < list.size() ? list[next] :
          access_t'{(frames % 2) ? CMD_NOP3 : CMD_NOP, 16'(rnd()), rnd()};
      dut_frame(a.command, a.address, a.data, read_data, status);
      frames++;

      // the response belongs to the last access started
      previous_done = !ring_lost_response;
      if (outstanding >= 0) begin
        if (status[4:0] != 5'(ring_seq)) begin
          fail($sformatf("ring sequence %0d, expected %0d", status[4:0], 5'(ring_seq)));
          ring_seq = int'(status[4:0]);
        end
        if (status[ST_DONE]) begin
          answers[outstanding].data = read_data;
          answers[outstanding].status = status;
          answers[outstanding].lost = 1'b0;
          outstanding = -1;
        end else begin
          previous_done = 1'b0;
        end
      end
      if (next >= list.size())
        continue;

      if (previous_done) begin
        // nothing was running at the status byte, so the command starts at the frame end
        ring_seq++;
        answers[next].started = ring_frame_end;
        outstanding = next;
        next++;
      end else begin
        // a no-operation frame shows whether the command started
        dut_frame(CMD_NOP, 16'(rnd()), rnd(), read_data, status);
        frames++;
        if (status[4:0] == 5'(ring_seq + 1)) begin
          if (outstanding >= 0)
            note($sformatf("response to %h lost to a late completion", list[outstanding].address));
          ring_seq++;
          ring_lost_response = 1'b0;
          answers[next].started = ring_frame_end;
          outstanding = next;
          next++;
          if (status[ST_DONE]) begin
            answers[outstanding].data = read_data;
            answers[outstanding].status = status;
            answers[outstanding].lost = 1'b0;
            outstanding = -1;
          end
        end else begin
          if (status[4:0] != 5'(ring_seq) && !ring_lost_response)
            fail($sformatf("ring sequence %0d, expected %0d", status[4:0], 5'(ring_seq)));
          if (status[4:0] != 5'(ring_seq))
            ring_seq = int'(status[4:0]);
          if (outstanding >= 0 && status[ST_DONE]) begin
            answers[outstanding].data = read_data;
            answers[outstanding].status = status;
            answers[outstanding].lost = 1'b0;
            outstanding = -1;
          end
          // an access from before a ring reset may still hold the node
          ring_cycles(4);
        end
      end
    end
    if (next < list.size() || outstanding >= 0)
      fail($sformatf("ring accesses did not complete (%0d of %0d started)", next, list.size()));
  endtask

  // Every access list runs in one process, and callers wait for it.
  access_t   call_list [$];
  response_t call_answers [$];
  int        calls_made = 0;
  int        calls_done = 0;
  bit        call_busy = 1'b0;

  task automatic ring_call(input access_t list [$], output response_t answers [$]);
    int ticket;
    wait (!call_busy);
    call_busy = 1'b1;
    call_list = list;
    calls_made++;
    ticket = calls_made;
    wait (calls_done == ticket);
    answers = call_answers;
    call_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (calls_made != calls_done);
      ring_run(call_list, call_answers);
      calls_done++;
    end
  end

  real access_started = 0.0;

  task automatic dut_access(input logic [1:0] command, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output logic [7:0] status);
    response_t answers [$];
    ring_call('{access_t'{command, address, data}}, answers);
    read_data = answers[0].data;
    status = answers[0].status;
    access_started = answers[0].started;
    if (answers[0].lost)
      fail($sformatf("no response to the access of %h", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [7:0] status);
    logic [31:0] unused;
    dut_access(CMD_WRITE, address, data, unused, status);
    if (unused !== 32'h0)
      fail($sformatf("write response to %h carries data %h", address, unused));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [7:0] status);
    dut_access(CMD_READ, address, 32'h0, data, status);
  endtask

  // writes that must succeed
  task automatic reg_set(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    reg_write(address, data, status);
    if (status[ST_ERROR] || status[ST_BUSY])
      fail($sformatf("write of %h to %h refused, status %h", data, address, status));
    case (address)
      REG_SCALE: reg_scale = data;
      REG_INIT_CLUTTER: cfg.init_clutter_var = data[23:0];
      REG_INIT_PHASE: cfg.init_phase_var = data[23:0];
      REG_INIT_RATE: cfg.init_rate_var = data[23:0];
      REG_CAP_CLUTTER: cfg.cap_clutter = data[23:0];
      REG_CAP_PHASE: cfg.cap_phase = data[23:0];
      REG_CAP_RATE: cfg.cap_rate = data[23:0];
      default: ;
    endcase
  endtask

  task automatic reg_get(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    reg_read(address, data, status);
    if (status[ST_ERROR] || status[ST_BUSY])
      fail($sformatf("read of %h refused, status %h", address, status));
  endtask

  function automatic logic [15:0] settings_address(input logic bank, input logic [7:0] bin,
                                                   input logic half);
    return 16'h1000 | {6'd0, bank, bin, half};
  endfunction

  // STATUS, with the parts that always hold checked on every read
  logic [31:0] status_word;

  task automatic read_status();
    reg_get(REG_STATUS, status_word);
    if (status_word[11:8] != 4'h0)
      fail($sformatf("STATUS reports a lane error: %h", status_word));
    if (status_word[7:4] != 4'hF)
      fail($sformatf("STATUS lane ready bits %h after the sweep", status_word[7:4]));
    if (status_word[31:13] != '0 || status_word[3] != 1'b0)
      fail($sformatf("STATUS reserved bits set: %h", status_word));
  endtask

  // The swap is recorded once its write has answered, so tlasts taken since then are replayed.
  task automatic request_swap();
    reg_set(REG_CONTROL, 32'h1);
    swaps.push_back(swap_t'{access_started, NEVER, NEVER});
    foreach (tlast_time[index])
      if (tlast_time[index] >= access_started)
        swaps_on_tlast(index, tlast_time[index]);
  endtask

  // After STATUS shows the swap applied, the swap happened at a tlast already accepted.
  task automatic note_swap_applied();
    if (swaps.size() > 0 && swaps[$].a_hi == NEVER) begin
      swaps[$].a_hi = last_tlast_index;
      if (swaps[$].a_lo == NEVER || swaps[$].a_lo > swaps[$].a_hi)
        fail("STATUS shows a swap applied before any tlast could apply it");
    end
  endtask

  function automatic logic active_bank();
    return logic'(swaps.size() % 2);
  endfunction

  // Settings writes, one frame each; every frame also collects the previous response.
  task automatic settings_stream(input logic bank, input int bin_list [$], input logic [63:0] words [$],
                                 input bit expect_busy = 1'b0);
    access_t   list [$];
    response_t answers [$];
    foreach (bin_list[k])
      for (int half = 0; half < 2; half++)
        list.push_back(access_t'{CMD_WRITE, settings_address(bank, bin_list[k][7:0], half[0]),
                                 half ? words[k][63:32] : words[k][31:0]});
    ring_call(list, answers);
    foreach (answers[k]) begin
      if (answers[k].lost) begin
        logic [31:0] value;
        reg_get(list[k].address, value);
        answers[k].status[ST_BUSY] = value !== list[k].data;
      end
      if (expect_busy) begin
        if (!answers[k].status[ST_BUSY])
          fail($sformatf("settings write to %h accepted in the active bank", list[k].address));
      end else if (answers[k].status[ST_BUSY] || answers[k].status[ST_ERROR]) begin
        fail($sformatf("settings write to %h refused, status %h", list[k].address,
                       answers[k].status));
      end
    end
    if (!expect_busy)
      foreach (bin_list[k]) begin
        settings_word[bank][bin_list[k]] = words[k];
        settings_known[bank][bin_list[k]] = 1'b1;
      end
  endtask

  task automatic settings_check(input logic bank, input int bin);
    logic [31:0] low;
    logic [31:0] high;
    reg_get(settings_address(bank, bin[7:0], 1'b0), low);
    reg_get(settings_address(bank, bin[7:0], 1'b1), high);
    if (settings_known[bank][bin] && {high, low} !== settings_word[bank][bin])
      fail($sformatf("settings bank %0d bin %0d read %h, written %h", bank, bin, {high, low},
                     settings_word[bank][bin]));
  endtask

  // TONES
  real tone_amplitude [256];
  real tone_clutter_i [256];
  real tone_clutter_q [256];
  real tone_noise [256];
  real tone_phase [4][256];
  real tone_rate [4][256];

  function automatic logic [15:0] clip16(input real v);
    if (v > 32767.0)
      return 16'sh7FFF;
    if (v < -32768.0)
      return 16'sh8000;
    return 16'($rtoi(v >= 0.0 ? v + 0.5 : v - 0.5));
  endfunction

  function automatic sample_t tone_sample(input int channel, input int bin, input int chirp,
                                          input bit last = 1'b0);
    real phase;
    sample_t s;
    phase = 6.283185307179586 * (tone_phase[channel][bin] + tone_rate[channel][bin] * chirp);
    s.channel = 2'(channel);
    s.bin = 8'(bin);
    s.i = clip16(tone_clutter_i[bin] + tone_amplitude[bin] * $cos(phase) + tone_noise[bin] * random_source::normal());
    s.q = clip16(tone_clutter_q[bin] + tone_amplitude[bin] * $sin(phase) + tone_noise[bin] * random_source::normal());
    s.last = last;
    return s;
  endfunction

  function automatic void tones_random(input real amplitude_lo, input real amplitude_hi);
    for (int b = 0; b < 256; b++) begin
      tone_amplitude[b] = amplitude_lo + (amplitude_hi - amplitude_lo) * real'(rnd() % 1000) / 1000.0;
      tone_clutter_i[b] = real'(rnd_range(-600, 600));
      tone_clutter_q[b] = real'(rnd_range(-600, 600));
      tone_noise[b] = real'(rnd_range(1, 40));
      for (int c = 0; c < 4; c++) begin
        tone_phase[c][b] = real'(rnd() % 10000) / 10000.0;
        tone_rate[c][b] = real'(rnd_range(-40, 40)) / 10000.0;
      end
    end
  endfunction

  // settings word that matches a bin's tone
  function automatic logic [63:0] tone_settings(input int bin, input logic [15:0] gate);
    int variance;
    int exponent;
    logic [63:0] word;
    variance = $rtoi(tone_noise[bin] * tone_noise[bin]) + 1;
    exponent = 0;
    while (variance > 2047) begin
      variance = variance / 2;
      exponent++;
    end
    word[15:0] = 16'($rtoi(tone_amplitude[bin]));
    word[26:16] = 11'(variance);
    word[31:27] = 5'(exponent);
    word[36:32] = 5'(rnd_range(0, 8));
    word[41:37] = 5'(rnd_range(2, 8));
    word[47:42] = 6'(rnd_range(6, 12));
    word[63:48] = gate;
    return word;
  endfunction

  // CHIRPS
  // Bin-major order over the given bins; the driver sends as fast as s_axis_tready allows.
  // One process sends every chirp, and callers wait for it.
  typedef struct {
    int         chirp;
    int         first_bin;
    int         count;
    logic [3:0] channels;
    int         gap_percent;
    bit         hold_last;
  } chirp_t;

  chirp_t chirp_request;
  int     chirps_asked = 0;
  int     chirps_sent = 0;
  bit     chirp_busy = 1'b0;

  task automatic send_chirp(input int chirp, input int first_bin, input int count,
                            input logic [3:0] channels = 4'hF, input int gap_percent = 0,
                            input bit hold_last = 1'b0);
    int ticket;
    wait (!chirp_busy);
    chirp_busy = 1'b1;
    chirp_request = chirp_t'{chirp, first_bin, count, channels, gap_percent, hold_last};
    chirps_asked++;
    ticket = chirps_asked;
    wait (chirps_sent == ticket);
    chirp_busy = 1'b0;
  endtask

  initial begin
    forever begin
      chirp_t r;
      wait (chirps_asked != chirps_sent);
      r = chirp_request;
      for (int b = r.first_bin; b < r.first_bin + r.count; b++)
        for (int c = 0; c < 4; c++) begin
          bit last;
          if (!r.channels[c])
            continue;
          last = (b == r.first_bin + r.count - 1) && ((r.channels >> (c + 1)) == 4'h0);
          if (last && r.hold_last)
            continue;
          if (r.gap_percent > 0 && int'(rnd() % 100) < r.gap_percent) begin
            wait_queue(0);
            smp_cycles(rnd_range(1, 4));
          end
          wait_queue(1);
          queue_sample(tone_sample(c, b, r.chirp, last));
        end
      wait_queue(0);
      chirps_sent++;
    end
  end

  task automatic send_last(input int chirp, input int bin, input int channel = 3);
    offer(tone_sample(channel, bin, chirp, 1'b1));
  endtask

  // Wait until every outstanding result has arrived.
  task automatic drain(input int limit_cycles = 60000);
    int waited;
    waited = 0;
    while (waited < limit_cycles) begin
      bit busy;
      busy = 1'b0;
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < expect_q[c].size(); k++)
          if (!expect_q[c][k].optional)
            busy = 1'b1;
      if (!busy)
        break;
      core_cycles(16);
      waited += 16;
    end
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < expect_q[c].size(); k++)
        if (!expect_q[c][k].optional) begin
          fail($sformatf("no result for channel %0d bin %0d chirp %0d", c, expect_q[c][k].s.bin,
                         expect_q[c][k].chirp_index));
          break;
        end
    // optional entries whose results did not come in time were lost
    for (int c = 0; c < 4; c++) begin
      lost += expect_q[c].size();
      expect_q[c].delete();
    end
  endtask

  // BRING-UP
  task automatic wait_ready(input int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < limit_cycles) begin
      @(posedge smp_clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready did not rise after reset");
  endtask

  task automatic bring_up();
    logic [31:0] value;
    registers_after_reset();
    model_empty_all();
    foreach (settings_known[b, k])
      settings_known[b][k] = 1'b0;
    foreach (peer_registers[k])
      peer_registers[k] = 32'h0;
    // a falling edge before the first clock edge resets every start state
    // the design's own assertions start once the resets have reached every register
    $assertoff(0, dut);
    #1.0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS + 100.0);
    $asserton(0, dut);
    checks_on = 1'b1;
    core_reset_effects();
    smp_reset_effects();
    ring_reset_effects();
    // release in a seed-dependent order
    case (seed % 3)
      0: begin release_resets(1, 0, 0); #7.0; release_resets(0, 1, 1); end
      1: begin release_resets(0, 1, 0); #31.0; release_resets(1, 0, 1); end
      default: begin release_resets(0, 0, 1); #3.0; release_resets(1, 1, 0); end
    endcase
    ring_lost_response = 1'b0;
    wait_ready();
    reg_get(REG_ID, value);
    if (value !== 32'h50544B01)
      fail($sformatf("ID reads %h", value));
    read_status();
    if (status_word[2:0] != 3'b100)
      fail($sformatf("STATUS after reset %h, expected bank 0, no swap, inactive bank free", status_word));
    scale_for_checking();
  endtask

  // With DISP_SCALE 2^15 the displacement is phase[31:8] itself, and with VEL_SCALE 0xFFFF the
  // velocity keeps rate[23:8]; the reset value of SCALE would hide all but the top bits.
  task automatic scale_for_checking();
    reg_set(REG_SCALE, 32'hFFFF_8000);
  endtask

  // Both banks programmed for the given bins; bank 1 ends active.
  // The swap needs a tlast, which a chirp of spare_bin on every channel provides.
  task automatic program_banks(input int bin_list [$], input logic [63:0] words0 [$],
                               input logic [63:0] words1 [$], input int spare_bin = 255);
    settings_stream(1'b1, bin_list, words1);
    request_swap();
    #(SWAP_BOUND_NS);
    for (int c = 0; c < 4; c++)
      offer(sample_t'{2'(c), 8'(spare_bin), 16'sd1000, 16'(c * 100), c == 3});
    wait_bank_free();
    settings_stream(1'b0, bin_list, words0);
  endtask

  task automatic wait_bank_free(input int tries = 60);
    for (int k = 0; k < tries; k++) begin
      read_status();
      if (status_word[2] && !status_word[1]) begin
        note_swap_applied();
        if (status_word[0] !== active_bank())
          fail($sformatf("STATUS active bank %b, expected %b", status_word[0], active_bank()));
        return;
      end
    end
    fail($sformatf("inactive bank never became free, STATUS %h", status_word));
  endtask

  // RUNS
  `include "ptk_tb_runs.svh"

  // TOP
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY %s: %0d accepted, %0d results, %0d lost to resets, init %0d, gated %0d, capped %0d, fault %0d, bank0 %0d, bank1 %0d",
             test_name, accepted, results, lost, count_init, count_gated, count_capped, count_fault,
             count_bank[0], count_bank[1]);
    if (count_errors > 0)
      fail($sformatf("%0d results carried another chirp count", count_errors));
    $display("RESULT %s: %0d errors", test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  real watchdog_ns = 4.0e6;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    random_source::state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_source::state == 0)
      random_source::state = 1;
    run_test();
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
