module ptk_ring_spacing_tb;

  // CONSTANTS
  localparam logic [5:0]  NODE_ADDRESS = 6'h15;
  localparam real         RESET_NS = 300.0;
  localparam int          READY_LIMIT = 2000;       // sample cycles, for the lanes' sweep
  localparam int          ROUND_LIMIT = 8;

  localparam logic [1:0]  CMD_NOP = 2'd0;
  localparam logic [1:0]  CMD_WRITE = 2'd1;
  localparam logic [1:0]  CMD_READ = 2'd2;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCALE = 16'h0003;
  localparam logic [31:0] BLOCK_ID = 32'h50544B01;
  localparam logic [31:0] SCALE_RESET = 32'h0001_0001;

  localparam int ST_DONE = 7;
  localparam int ST_ERROR = 6;
  localparam int ST_BUSY = 5;

  int  errors = 0;
  real core_period = 8.333;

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

  initial begin
    #1.3;
    forever #12.5 smp_clk = ~smp_clk;
  end

  initial begin
    #2.9;
    forever #25.0 ring_clk = ~ring_clk;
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
    $display("ERROR %0.1f ns %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.1f ns %s", $realtime, message);
  endfunction

  function automatic string count_of(input int n, input string one, input string more);
    if (n == 1)
      return $sformatf("%0d %s", n, one);
    return $sformatf("%0d %s", n, more);
  endfunction

  // ACCESSES
  typedef struct {
    logic [1:0]  command;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  typedef struct {
    logic [31:0] data;
    logic        busy;
    bit          known;
  } response_t;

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

  function automatic bit is_settings(input logic [15:0] address);
    return address[15:10] == 6'b000100;
  endfunction

  // BENCH COPY OF THE REGISTERS
  // Bank 0 stays active, so settings writes to it are refused and those to bank 1 land.
  logic [31:0] scale = SCALE_RESET;
  logic [31:0] settings_word [int];

  // Expected response of an access as it starts, which also takes its effect.
  function automatic response_t start_effect(input access_t a);
    response_t r;
    r = response_t'{32'h0, 1'b0, 1'b1};
    if (a.command == CMD_READ) begin
      if (a.address == REG_ID)
        r.data = BLOCK_ID;
      else if (a.address == REG_SCALE)
        r.data = scale;
      else if (settings_word.exists(int'(a.address)))
        r.data = settings_word[int'(a.address)];
      else
        r.known = 1'b0;
    end else if (is_settings(a.address)) begin
      if (a.address[9] == 1'b0)
        r.busy = 1'b1;
      else
        settings_word[int'(a.address)] = a.data;
    end else if (a.address == REG_SCALE) begin
      scale = a.data;
    end
    return r;
  endfunction

  // RING HOST
  // The host keeps the rule that a command is dropped when its own frame showed an access
  // still running, and resends it. The sequence field of the next status shows what happened.
  typedef enum int {UNSENT, SENT, STARTED, DROPPED} item_state_t;

  typedef struct {
    access_t a;
    int      item;       // index in the case's list, -1 for a no-operation frame
  } sent_t;

  sent_t       sent_q [$];
  sent_t       previous;
  bit          have_previous = 1'b0;
  bit          previous_running = 1'b0;   // its status showed done clear after an access
  int          started = 0;               // accesses started since ring_rst_n
  access_t     current;
  response_t   current_expected;
  bit          current_answered = 1'b1;
  item_state_t item_state [$];

  // figures of the case that runs
  int case_started;
  int case_reads;
  int case_dropped;
  int case_lost;
  int case_lost_reads;
  int case_against_rule;
  int case_frames;
  int total_reads = 0;
  int total_lost_reads = 0;
  int total_lost = 0;
  int total_against_rule = 0;

  task automatic check_response(input logic [31:0] data, input logic [7:0] status);
    if (status[ST_ERROR])
      fail($sformatf("%s (access %0d) answered with the error bit, status %h", describe(current),
                     started, status));
    if (status[ST_BUSY] !== current_expected.busy)
      fail($sformatf("%s (access %0d) answered with busy %b, expected %b", describe(current),
                     started, status[ST_BUSY], current_expected.busy));
    if (current.command == CMD_READ && !current_expected.known) begin
      settings_word[int'(current.address)] = data;
      current_expected.data = data;
      current_expected.known = 1'b1;
    end
    if (data !== current_expected.data)
      fail($sformatf("%s (access %0d) answered with data %h, expected %h", describe(current),
                     started, data, current_expected.data));
  endtask

  // One frame as it came back from the node, judged against the frame that was sent.
  task automatic judge(input logic [7:0] bytes [$]);
    sent_t       frame;
    logic [7:0]  status;
    logic [31:0] data;
    logic [63:0] sent_bytes;
    if (sent_q.size() == 0) begin
      fail("a frame came back that was never sent");
      return;
    end
    frame = sent_q.pop_front();
    case_frames++;
    sent_bytes = {NODE_ADDRESS, frame.a.command, frame.a.address, frame.a.data, 8'h00};
    for (int k = 0; k < 3; k++)
      if (bytes[k] !== sent_bytes[8 * (7 - k) +: 8])
        fail($sformatf("byte %0d of a frame came back %h, sent %h", k, bytes[k],
                       sent_bytes[8 * (7 - k) +: 8]));
    data = {bytes[3], bytes[4], bytes[5], bytes[6]};
    status = bytes[7];

    // did the command of the frame before start
    if (have_previous && previous.a.command inside {CMD_READ, CMD_WRITE}) begin
      if (status[4:0] == 5'(started + 1)) begin
        if (previous_running) begin
          case_against_rule++;
          fail($sformatf("%s started, though its frame showed access %0d running", describe(previous.a),
                         started));
        end
        if (started > 0 && !current_answered) begin
          string what;
          what = $sformatf("response to %s (access %0d) lost: access %0d started before it was shown",
                           describe(current), started, started + 1);
          if (current_expected.busy)
            what = {what, ", so its busy bit was never seen"};
          case_lost++;
          if (current.command == CMD_READ)
            case_lost_reads++;
          fail(what);
        end
        started++;
        current = previous.a;
        current_expected = start_effect(previous.a);
        current_answered = 1'b0;
        case_started++;
        if (current.command == CMD_READ)
          case_reads++;
        if (previous.item >= 0)
          item_state[previous.item] = STARTED;
      end else if (status[4:0] == 5'(started)) begin
        if (!previous_running)
          fail($sformatf("%s dropped, though its frame showed no access running", describe(previous.a)));
        case_dropped++;
        if (previous.item >= 0)
          item_state[previous.item] = DROPPED;
      end else begin
        fail($sformatf("sequence %0d after %0d accesses", status[4:0], started));
        started = int'(status[4:0]);
      end
    end else if (have_previous && status[4:0] != 5'(started)) begin
      fail($sformatf("sequence %0d after a no-operation frame, %0d accesses started", status[4:0],
                     started));
      started = int'(status[4:0]);
    end

    // the response of the access last started
    if (status[ST_DONE]) begin
      if (started == 0)
        fail($sformatf("status %h shows done before any access", status));
      else
        check_response(data, status);
      current_answered = 1'b1;
    end else if (status[ST_ERROR] || status[ST_BUSY] || data !== 32'h0) begin
      fail($sformatf("status %h and data %h without done", status, data));
    end
    previous_running = !status[ST_DONE] && started > 0;
    previous = frame;
    have_previous = 1'b1;
  endtask

  // Every ring edge of a run passes here. Bytes are read and driven 1 ns after the edge, so
  // the status of a frame is judged one cycle before the header of the next can go out.
  logic [7:0] back_bytes [$];

  task automatic ring_edge();
    @(posedge ring_clk);
    #1.0;
    if (ring_out_valid === 1'b1) begin
      back_bytes.push_back(ring_out_data);
      if (back_bytes.size() == 8)
        judge(back_bytes);
    end else begin
      if (back_bytes.size() > 0 && back_bytes.size() != 8)
        fail($sformatf("a frame of 8 bytes came back with %0d", back_bytes.size()));
      back_bytes = {};
    end
  endtask

  // The header goes out at the edge that the caller has just passed.
  task automatic send_frame(input access_t a, input int item, input int gap);
    logic [63:0] bytes;
    bytes = {NODE_ADDRESS, a.command, a.address, a.data, 8'h00};
    sent_q.push_back(sent_t'{a, item});
    for (int k = 0; k < 8 + gap; k++) begin
      if (k > 0)
        ring_edge();
      ring_in_valid = k < 8;
      ring_in_data = k < 8 ? bytes[8 * (7 - k) +: 8] : 8'h00;
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) ring_edge();
  endtask

  // CASES
  // The list goes out one frame each, with gap idle cycles after every frame and a
  // no-operation frame after each round. Commands dropped in a round are sent again in the
  // next, and the last response is collected with further no-operation frames.
  task automatic run_case(input string name, input int gap, input access_t list [$]);
    int round_list [$];
    int round_position;
    int rounds;
    access_t nop;
    nop = access_t'{CMD_NOP, 16'h0, 32'h0};
    case_started = 0;
    case_reads = 0;
    case_dropped = 0;
    case_lost = 0;
    case_lost_reads = 0;
    case_against_rule = 0;
    case_frames = 0;
    item_state = {};
    foreach (list[k]) begin
      item_state.push_back(UNSENT);
      round_list.push_back(k);
    end
    round_position = 0;
    rounds = 1;

    forever begin
      ring_edge();
      if (round_position < round_list.size()) begin
        int item;
        item = round_list[round_position++];
        item_state[item] = SENT;
        send_frame(list[item], item, gap);
      end else if (round_position == round_list.size()) begin
        round_position++;
        send_frame(nop, -1, gap);
      end else begin
        round_list = {};
        foreach (item_state[k])
          if (item_state[k] == DROPPED)
            round_list.push_back(k);
          else if (item_state[k] != STARTED)
            fail($sformatf("%s has no verdict at the end of round %0d", describe(list[k]), rounds));
        if (round_list.size() == 0)
          break;
        if (rounds == ROUND_LIMIT) begin
          fail($sformatf("%s: %0d commands still dropped after %0d rounds", name, round_list.size(),
                         rounds));
          break;
        end
        rounds++;
        round_position = 1;
        item_state[round_list[0]] = SENT;
        send_frame(list[round_list[0]], round_list[0], gap);
      end
    end

    for (int k = 0; k < 4 && !current_answered; k++) begin
      ring_edge();
      send_frame(nop, -1, gap);
    end
    ring_idle(12);
    if (!current_answered)
      fail($sformatf("%s: no response to %s", name, describe(current)));

    note($sformatf("%s, %s: %s in %s, %s started (%s), %0d dropped and resent, %0d started from a frame that showed an access running, %0d responses lost (%0d of them to reads)",
                   name, count_of(gap, "idle cycle", "idle cycles"),
                   count_of(case_frames, "frame", "frames"), count_of(rounds, "round", "rounds"),
                   count_of(case_started, "access", "accesses"), count_of(case_reads, "read", "reads"),
                   case_dropped, case_against_rule, case_lost, case_lost_reads));
    total_reads += case_reads;
    total_lost_reads += case_lost_reads;
    total_lost += case_lost;
    total_against_rule += case_against_rule;
  endtask

  // SETTINGS ADDRESSES
  function automatic logic [15:0] settings_address(input logic bank, input logic [7:0] bin,
                                                   input logic half);
    return 16'h1000 | {6'd0, bank, bin, half};
  endfunction

  // RUN
  initial begin
    access_t reads [$];
    access_t writes [$];
    int      waited;

    // all resets together, then the lanes' sweep
    #1.0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge smp_clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready did not rise after reset");

    run_case("first read after reset", 8, '{read_of(REG_ID)});

    for (int k = 0; k < 6; k++)
      reads.push_back(read_of(k % 2 ? REG_ID : REG_SCALE));
    for (int gap = 1; gap <= 4; gap++)
      run_case("six reads", gap, reads);

    // A refused settings write leads, so its busy bit is the response most at risk.
    writes.push_back(write_of(settings_address(1'b0, 8'h21, 1'b0), 32'h0BAD_0BAD));
    writes.push_back(read_of(REG_SCALE));
    writes.push_back(write_of(REG_SCALE, 32'h0002_0003));
    writes.push_back(read_of(REG_SCALE));
    writes.push_back(write_of(settings_address(1'b1, 8'h21, 1'b1), 32'h1234_5678));
    writes.push_back(read_of(settings_address(1'b1, 8'h21, 1'b1)));
    writes.push_back(write_of(settings_address(1'b0, 8'h22, 1'b1), 32'h0BAD_0BAD));
    writes.push_back(write_of(REG_SCALE, SCALE_RESET));
    writes.push_back(read_of(REG_ID));
    for (int gap = 1; gap <= 3; gap++)
      run_case("writes and reads", gap, writes);

    note($sformatf("in all: %0d of %0d read responses lost, %0d responses lost, %0d commands started from a frame that showed an access running",
                   total_lost_reads, total_reads, total_lost, total_against_rule));
    $display("RESULT ring spacing: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(200.0e3);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
