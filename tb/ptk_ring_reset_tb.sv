module ptk_ring_reset_tb;

  // CONSTANTS
  localparam logic [5:0]  NODE_ADDRESS = 6'h15;
  localparam real         RING_PERIOD = 50.0;
  localparam real         RESET_NS = 200.0;
  localparam int          PARSE_CYCLES = 6;        // ring_rst_n release to the first byte of a frame
  localparam int          GAP = 5;                 // idle cycles after each frame
  localparam int          RETRY_LIMIT = 6;
  localparam int          REPORT_LIMIT = 16;       // error lines printed
  localparam int          BAD_LIMIT = 4;           // bad offsets before the sweep stops

  // Offsets of the joint reset from the frame end of the access under test. The step is finer
  // than a core cycle, and each seed starts the sweep at a phase of its own.
  localparam real         STEP = 3.7;
  localparam real         SPAN = 350.0;

  localparam logic [1:0]  CMD_NOP = 2'd0;
  localparam logic [1:0]  CMD_WRITE = 2'd1;
  localparam logic [1:0]  CMD_READ = 2'd2;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCALE = 16'h0003;
  localparam logic [15:0] WORD_ADDRESS = 16'h1281;  // settings bank 1, bin 64, half 1
  localparam logic [31:0] BLOCK_ID = 32'h50544B01;
  localparam logic [31:0] SCALE_RESET = 32'h0001_0001;

  localparam int ST_DONE = 7;
  localparam int ST_ERROR = 6;
  localparam int ST_BUSY = 5;

  int          errors = 0;
  real         core_period = 8.333;
  int          seed = 1;
  logic [31:0] random_state = 32'h1;
  string       point = "";                         // offset under test, for the error lines

  // CLOCKS
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;

  // The seed sets the phase of core_clk against ring_clk
  initial begin
    real period;
    int  phase_seed;
    phase_seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("seed=%d", phase_seed));
    #(core_period * ((phase_seed * 37) % 100) / 100.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #12.5 smp_clk = ~smp_clk;
  end

  initial begin
    #2.9;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic        core_rst_n = 1'b1;
  logic        smp_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [11:0] scan_out;

  ptk_top dut (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .s_axis_tdata   (32'h0),
    .s_axis_tuser   (10'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'h0),
    .scan_out       (scan_out)
  );

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %0.1f ns %s%s", $realtime, point, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.1f ns %s", $realtime, message);
  endfunction

  // SEEDED DRAWS
  // The bench keeps its own generator, so a run repeats whatever seed $urandom is given
  function automatic int draw(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] word_draw();
    return {16'(draw(0, 65535)), 16'(draw(0, 65535))};
  endfunction

  // RING HOST
  // Each frame to this node returns the response of the access last started, and its sequence
  // field shows whether the command of the frame before started. A command is dropped when its
  // own frame shows an access still running, and is then sent again.
  typedef struct {
    logic [1:0]  command;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  typedef enum int {SENT, STARTED, IGNORED} start_t;

  typedef struct {
    access_t     a;
    start_t      start;
    logic [7:0]  status;
    logic [31:0] data;
    bit          answered;
  } ticket_t;

  ticket_t tickets [$];
  int      started = 0;      // accesses started since ring_rst_n
  int      sent = -1;        // ticket of the last frame's command, -1 for none
  int      current = -1;     // ticket of the access last started
  bit      running = 1'b0;   // the last status showed an access running
  int      retries = 0;
  real     frame_end = 0.0;  // the edge at which the node took the idle after the last frame
  real     released = 0.0;   // last release of ring_rst_n
  int      releases = 0;

  function automatic access_t nop();
    return access_t'{CMD_NOP, 16'h0, 32'h0};
  endfunction

  function automatic access_t read_of(input logic [15:0] address);
    return access_t'{CMD_READ, address, 32'h0};
  endfunction

  function automatic access_t write_of(input logic [15:0] address, input logic [31:0] data);
    return access_t'{CMD_WRITE, address, data};
  endfunction

  function automatic string describe(input access_t a);
    if (a.command == CMD_READ)
      return $sformatf("read of %h", a.address);
    if (a.command == CMD_WRITE)
      return $sformatf("write of %h to %h", a.data, a.address);
    return "no-operation";
  endfunction

  function automatic void judge(input logic [7:0] bytes [8], input logic [63:0] frame);
    logic [7:0]  status;
    logic [31:0] data;
    for (int k = 0; k < 3; k++)
      if (bytes[k] !== frame[8 * (7 - k) +: 8])
        fail($sformatf("byte %0d of a frame came back %h, sent %h", k, bytes[k],
                       frame[8 * (7 - k) +: 8]));
    status = bytes[7];
    data = {bytes[3], bytes[4], bytes[5], bytes[6]};

    // the command of the frame before
    if (sent >= 0) begin
      if (status[4:0] == 5'(started + 1)) begin
        if (running)
          fail($sformatf("%s started, though its frame showed an access running",
                         describe(tickets[sent].a)));
        started++;
        current = sent;
        tickets[sent].start = STARTED;
      end else begin
        if (!running)
          fail($sformatf("%s did not start: sequence %0d after %0d accesses",
                         describe(tickets[sent].a), status[4:0], started));
        tickets[sent].start = IGNORED;
      end
    end
    if (status[4:0] != 5'(started)) begin
      fail($sformatf("sequence %0d, %0d accesses started since ring_rst_n", status[4:0], started));
      started = int'(status[4:0]);
    end

    // the response of the access last started
    if (status[ST_DONE]) begin
      if (current < 0)
        fail($sformatf("status %h shows done before any access since ring_rst_n", status));
      else if (!tickets[current].answered) begin
        tickets[current].status = status;
        tickets[current].data = data;
        tickets[current].answered = 1'b1;
      end
    end else if (status[ST_ERROR] || status[ST_BUSY] || data !== 32'h0) begin
      fail($sformatf("status %h and data %h without done", status, data));
    end
    running = !status[ST_DONE] && current >= 0;
  endfunction

  // One frame with its gap, driven and read 1 ns after each edge. The header goes out at the
  // next ring edge.
  task automatic send(input access_t a, input int gap, output int ticket);
    logic [63:0] frame;
    logic [7:0]  back [8];
    int          count;
    frame = {NODE_ADDRESS, a.command, a.address, a.data, 8'h00};
    ticket = -1;
    if (a.command inside {CMD_READ, CMD_WRITE}) begin
      tickets.push_back(ticket_t'{a, SENT, 8'h0, 32'h0, 1'b0});
      ticket = tickets.size() - 1;
    end
    count = 0;
    @(posedge ring_clk);
    frame_end = $realtime + 9 * RING_PERIOD;
    for (int k = 0; k < 8 + gap; k++) begin
      if (k > 0)
        @(posedge ring_clk);
      #1.0;
      if (ring_out_valid === 1'b1 && count < 8)
        back[count++] = ring_out_data;
      if (count == 8) begin
        judge(back, frame);
        count++;
      end
      ring_in_valid = k < 8;
      ring_in_data = k < 8 ? frame[8 * (7 - k) +: 8] : 8'h00;
    end
    if (count != 9)
      fail($sformatf("a frame of 8 bytes came back with %0d", count));
    sent = ticket;
  endtask

  task automatic call(input access_t a, output int ticket);
    for (int k = 0; k < RETRY_LIMIT; k++) begin
      send(a, GAP, ticket);
      if (!running)
        return;
      retries++;
    end
    fail($sformatf("%s dropped %0d times", describe(a), RETRY_LIMIT));
  endtask

  // The response as it has come back, with no further frames. A command that was not started
  // has been reported by judge already.
  function automatic bit answer_of(input int ticket, input string what, output logic [31:0] data);
    data = 32'h0;
    if (tickets[ticket].start == IGNORED)
      return 1'b0;
    if (tickets[ticket].start == SENT) begin
      fail($sformatf("%s (%s) not seen to start", what, describe(tickets[ticket].a)));
      return 1'b0;
    end
    if (!tickets[ticket].answered) begin
      fail($sformatf("%s (%s) not answered", what, describe(tickets[ticket].a)));
      return 1'b0;
    end
    if (tickets[ticket].status[ST_ERROR] || tickets[ticket].status[ST_BUSY]) begin
      fail($sformatf("%s (%s) answered with status %h", what, describe(tickets[ticket].a),
                     tickets[ticket].status));
      return 1'b0;
    end
    data = tickets[ticket].data;
    return 1'b1;
  endfunction

  function automatic void expect_answer(input int ticket, input logic [31:0] expected,
                                        input string what);
    logic [31:0] data;
    if (answer_of(ticket, what, data) && data !== expected)
      fail($sformatf("%s (%s) answered %h, expected %h", what, describe(tickets[ticket].a), data,
                     expected));
  endfunction

  // No-operation frames until the access shows its response
  task automatic collect(input int ticket);
    int unused;
    for (int k = 0; k < RETRY_LIMIT && (tickets[ticket].start == SENT ||
                                         (tickets[ticket].start == STARTED &&
                                          !tickets[ticket].answered)); k++)
      send(nop(), GAP, unused);
  endtask

  // RESETS
  // After ring_rst_n the sequence starts again and the response of the access in flight is lost
  task automatic host_after_reset();
    started = 0;
    sent = -1;
    current = -1;
    running = 1'b0;
  endtask

  // Waits so that the next frame's first byte is on ring_in no sooner than PARSE_CYCLES ring
  // cycles after the release. The rule counts from the frame's start, which is taken here as
  // the first byte driven rather than the first byte taken, to meet either reading.
  task automatic wait_parse();
    while ($realtime < released + (PARSE_CYCLES - 1) * RING_PERIOD - 1.0)
      @(posedge ring_clk);
  endtask

  // core_rst_n and ring_rst_n together, at the offset from the end of the next frame
  task automatic joint_reset(input real offset);
    @(posedge ring_clk);
    #(9 * RING_PERIOD + offset);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = $realtime;
    releases++;
  endtask

  // SWEEP
  logic [31:0] scale;                 // bench copy of SCALE
  logic [31:0] word;                  // settings word at WORD_ADDRESS
  int          back_ticket = -1;      // SCALE read-back of the last offset
  real         answer_ns = -1.0;      // answer of a settings write taken on the ring side
  int          points = 0;
  int          before_answer = 0;
  int          executed = 0;
  int          not_executed = 0;
  int          test_dropped = 0;
  int          bad = 0;
  real         bad_first = -1.0;
  real         bad_last = -1.0;

  // Ring edge after the frame end at which the node takes the answer of a settings write with
  // no reset. The next frame shows it done only when its header is taken after that edge.
  task automatic calibrate();
    int ticket;
    int unused;
    for (int gap = 1; gap <= 8 && answer_ns < 0.0; gap++) begin
      word = {8'hC0, 8'(gap), 16'(draw(0, 65535))};
      send(write_of(WORD_ADDRESS, word), gap, ticket);
      send(nop(), GAP, unused);
      if (tickets[ticket].answered)
        answer_ns = (gap - 1) * RING_PERIOD;
      collect(ticket);
      expect_answer(ticket, 32'h0, "settings write");
    end
    if (answer_ns < 0.0)
      fail("no settings write answered within 8 idle cycles");
  endtask

  // A few accesses at random, so the sweep starts from a sequence count and a SCALE of the seed
  task automatic warm_up();
    int ticket;
    int count;
    count = draw(2, 7);
    for (int k = 0; k < count; k++) begin
      int kind;
      kind = draw(0, 2);
      if (kind == 0) begin
        scale = word_draw();
        call(write_of(REG_SCALE, scale), ticket);
        collect(ticket);
        expect_answer(ticket, 32'h0, "SCALE write");
      end else begin
        call(read_of(kind == 1 ? REG_SCALE : REG_ID), ticket);
        collect(ticket);
        expect_answer(ticket, kind == 1 ? scale : BLOCK_ID, "warm-up read");
      end
    end
  endtask

  // The access under test is a settings write, whose effect a core reset does not clear, so
  // the word read afterwards shows whether it was executed
  task automatic run_point(input int index, input real offset);
    int          test;
    int          id_read;
    int          word_read;
    int          scale_read;
    int          scale_write;
    int          errors_before;
    logic [31:0] word_new;
    logic [31:0] scale_new;
    logic [31:0] data;
    word_new = {8'h5A, 8'(index), 16'(draw(0, 65535))};
    scale_new = word_draw();

    // its frame also returns the read-back of the offset before
    fork
      joint_reset(offset);
    join_none
    send(write_of(WORD_ADDRESS, word_new), GAP, test);
    if (running)
      test_dropped++;
    if (back_ticket >= 0)
      expect_answer(back_ticket, scale, "SCALE read-back");
    errors_before = errors;
    point = $sformatf("offset %0.1f ns: ", offset);
    wait (releases == index + 1);
    host_after_reset();
    wait_parse();

    // the block at work again
    call(read_of(REG_ID), id_read);
    call(read_of(WORD_ADDRESS), word_read);
    expect_answer(id_read, BLOCK_ID, "first ID read after the resets");
    call(read_of(REG_SCALE), scale_read);
    if (answer_of(word_read, "settings read", data)) begin
      if (data === word_new)
        executed++;
      else if (data === word)
        not_executed++;
      else
        fail($sformatf("settings word reads %h, held %h before a write of %h", data, word, word_new));
      word = data;
    end
    call(write_of(REG_SCALE, scale_new), scale_write);
    expect_answer(scale_read, SCALE_RESET, "SCALE read after the core reset");
    call(read_of(REG_SCALE), back_ticket);
    expect_answer(scale_write, 32'h0, "SCALE write");
    scale = scale_new;

    points++;
    if (offset < answer_ns)
      before_answer++;
    if (errors > errors_before) begin
      bad++;
      if (bad_first < 0.0)
        bad_first = offset;
      bad_last = offset;
    end
  endtask

  // RUN
  initial begin
    real start;
    int  unused;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);

    // all three resets, then the first frame no sooner than the ring reset allows
    #1.0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 100.0);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = $realtime;
    wait_parse();

    scale = SCALE_RESET;
    warm_up();
    calibrate();
    if (answer_ns + 3 * RING_PERIOD > SPAN)
      fail($sformatf("the sweep ends %0.1f ns after the frame end, the answer is taken at %0.1f ns",
                     SPAN, answer_ns));

    start = 0.1 * draw(0, int'(10.0 * STEP) - 1);
    for (int k = 0; start + k * STEP < SPAN && bad < BAD_LIMIT; k++)
      run_point(k, start + k * STEP);
    send(nop(), GAP, unused);
    if (back_ticket >= 0)
      expect_answer(back_ticket, scale, "SCALE read-back");
    point = "";

    note($sformatf("seed %0d: core_rst_n and ring_rst_n together for %0.0f ns at %0d offsets from %0.1f to %0.1f ns after the frame of a settings write, every %0.1f ns",
                   seed, RESET_NS, points, start, start + (points - 1) * STEP, STEP));
    note($sformatf("the ring side takes the write's answer %0.0f ns after the frame end without a reset; %0d resets fell before that edge, %0d after it",
                   answer_ns, before_answer, points - before_answer));
    note($sformatf("the write was executed at %0d offsets and not at %0d; %0d test frames showed the last access running, %0d commands resent",
                   executed, not_executed, test_dropped, retries));
    if (bad > 0)
      note($sformatf("%0d offsets failed, from %0.1f to %0.1f ns%s", bad, bad_first, bad_last,
                     bad >= BAD_LIMIT ? ", where the sweep stopped" : ""));
    if (before_answer == 0 || before_answer == points)
      fail("the sweep did not reach both sides of the answer");
    $display("RESULT ring reset seed %0d: %0d errors", seed, errors);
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
