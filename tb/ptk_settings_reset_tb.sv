module ptk_settings_reset_tb;

  // CONSTANTS
  localparam logic [5:0]  NODE_ADDRESS = 6'h15;
  localparam real         RING_PERIOD = 50.0;
  localparam real         RESET_NS = 200.0;
  localparam real         RECOVERY_NS = 100.0;     // core reset release to the next access start
  localparam int          GAP = 6;                 // idle cycles after each frame
  localparam int          READY_LIMIT = 2000;
  localparam int          RETRY_LIMIT = 6;

  // Reset offsets from the frame end: every 2.9 ns while the access can be in the core, then
  // every 7.9 ns to 1 us. Both steps are finer than a core cycle.
  localparam real         FINE_STEP = 2.9;
  localparam real         FINE_END = 300.0;
  localparam real         COARSE_STEP = 7.9;
  localparam real         SWEEP_END = 1000.0;

  localparam logic [1:0]  CMD_NOP = 2'd0;
  localparam logic [1:0]  CMD_WRITE = 2'd1;
  localparam logic [1:0]  CMD_READ = 2'd2;

  localparam logic [15:0] REG_SCALE = 16'h0003;
  localparam logic [15:0] SETTINGS_ADDRESS = 16'h13F5;   // bank 1, bin 250, half 1
  localparam logic [31:0] SCALE_RESET = 32'h0001_0001;

  localparam int ST_DONE = 7;
  localparam int ST_ERROR = 6;
  localparam int ST_BUSY = 5;

  int    errors = 0;
  real   core_period = 8.333;
  string access_kind = "settings_write";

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
    $display("ERROR %0.1f ns %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.1f ns %s", $realtime, message);
  endfunction

  // RING HOST
  // Each frame returns the response of the access before it, and its status shows through the
  // sequence field whether that access started. A command goes out only in a frame whose
  // status will show the last access done, so no command of this bench is ever dropped.
  typedef struct {
    logic [1:0]  command;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  typedef struct {
    logic [7:0]  status;
    logic [31:0] data;
    bit          answered;
  } answer_t;

  answer_t     answers [$];       // by access number, from 1
  int          started = 0;
  bit          last_done = 1'b1;  // the last status showed done, or no access yet
  logic [1:0]  last_command = CMD_NOP;
  int          last_ticket = 0;
  real         frame_end = 0.0;   // the edge at which the node took the idle after the last frame

  task automatic judge(input logic [7:0] bytes [8]);
    logic [7:0] status;
    status = bytes[7];
    if (last_command inside {CMD_READ, CMD_WRITE}) begin
      if (status[4:0] == 5'(started + 1))
        started++;
      else
        fail($sformatf("access %0d did not start: sequence %0d", last_ticket, status[4:0]));
      if (started != last_ticket)
        fail($sformatf("access %0d started as number %0d", last_ticket, started));
    end else if (status[4:0] != 5'(started)) begin
      fail($sformatf("sequence %0d after a no-operation frame, %0d accesses started", status[4:0],
                     started));
    end
    if (status[ST_DONE] && started > 0 && started < answers.size()) begin
      answers[started].status = status;
      answers[started].data = {bytes[3], bytes[4], bytes[5], bytes[6]};
      answers[started].answered = 1'b1;
    end
    last_done = status[ST_DONE] || started == 0;
  endtask

  // One frame with its gap, driven and read 1 ns after each edge. Returns the number the
  // access will have if it starts.
  task automatic send_frame(input access_t a, output int ticket);
    logic [63:0] bytes;
    logic [7:0]  back [8];
    int          count;
    real         header_edge;
    bytes = {NODE_ADDRESS, a.command, a.address, a.data, 8'h00};
    count = 0;
    ticket = 0;
    if (a.command inside {CMD_READ, CMD_WRITE}) begin
      answers.push_back(answer_t'{8'h0, 32'h0, 1'b0});
      ticket = answers.size() - 1;
    end
    @(posedge ring_clk);
    header_edge = $realtime;
    frame_end = header_edge + 9 * RING_PERIOD;
    for (int k = 0; k < 8 + GAP; k++) begin
      if (k > 0)
        @(posedge ring_clk);
      #1.0;
      if (ring_out_valid === 1'b1 && count < 8)
        back[count++] = ring_out_data;
      if (count == 8) begin
        judge(back);
        count++;
      end
      ring_in_valid = k < 8;
      ring_in_data = k < 8 ? bytes[8 * (7 - k) +: 8] : 8'h00;
    end
    if (count != 9)
      fail($sformatf("a frame of 8 bytes came back with %0d", count));
    last_command = a.command;
    last_ticket = ticket;
  endtask

  // Sends the access once the last one shows done, and schedules a core reset pulse at
  // the given offset from the frame end when the offset is not negative.
  task automatic start_access(input access_t a, input real reset_offset, output int ticket);
    int unused;
    for (int k = 0; k < RETRY_LIMIT && !last_done; k++)
      send_frame(access_t'{CMD_NOP, 16'h0, 32'h0}, unused);
    if (!last_done)
      fail("the last access never showed done");
    fork
      begin
        if (reset_offset >= 0.0) begin
          // the frame end lies 9 ring edges after the header edge that send_frame waits for
          @(posedge ring_clk);
          #(9 * RING_PERIOD + reset_offset);
          core_rst_n = 1'b0;
          #(RESET_NS);
          core_rst_n = 1'b1;
        end
      end
    join_none
    send_frame(a, ticket);
  endtask

  task automatic collect(input int ticket, output logic [7:0] status, output logic [31:0] data);
    int unused;
    for (int k = 0; k < RETRY_LIMIT && !answers[ticket].answered; k++)
      send_frame(access_t'{CMD_NOP, 16'h0, 32'h0}, unused);
    if (!answers[ticket].answered)
      fail($sformatf("no response to access %0d", ticket));
    status = answers[ticket].status;
    data = answers[ticket].data;
  endtask

  // An access with no reset, repeated while the core answers with the error bit.
  task automatic plain_access(input access_t a, output logic [7:0] status, output logic [31:0] data);
    int ticket;
    for (int k = 0; k < RETRY_LIMIT; k++) begin
      start_access(a, -1.0, ticket);
      collect(ticket, status, data);
      if (!status[ST_ERROR])
        return;
      #(RESET_NS);
    end
    fail($sformatf("access to %h answered with the error bit %0d times", a.address, RETRY_LIMIT));
  endtask

  // SWEEP
  // Each offset takes two frames: the access with the reset pulse, and a read-back once the
  // core runs again. The read-back's response comes with the next offset's first frame, which
  // is when the offset before it is judged.
  typedef struct {
    real         offset;
    access_t     a;
    int          access;
    int          check;
  } point_t;

  int          points = 0;
  int          completed = 0;
  int          refused = 0;
  int          bad = 0;
  int          late_checks = 0;   // read-backs that still met the core in reset
  real         bad_first = -1.0;
  real         bad_last = -1.0;
  real         offsets [$];
  logic [31:0] word;              // the settings word as the last read-back found it
  real         access_end = 0.0;  // frame end of the access under test

  function automatic void offsets_of_sweep();
    offsets = {};
    for (int k = 0; k * FINE_STEP < FINE_END; k++)
      offsets.push_back(k * FINE_STEP);
    for (int k = 0; FINE_END + k * COARSE_STEP <= SWEEP_END; k++)
      offsets.push_back(FINE_END + k * COARSE_STEP);
  endfunction

  // The read-back frame may end no sooner than the core can take an access again.
  task automatic after_reset(input real offset);
    real ready;
    ready = access_end + offset + RESET_NS + RECOVERY_NS - 9 * RING_PERIOD;
    if (ready > $realtime)
      #(ready - $realtime);
  endtask

  function automatic access_t access_of_point(input int index);
    case (access_kind)
      "settings_write": return access_t'{CMD_WRITE, SETTINGS_ADDRESS, {8'h5E, 8'(index), 16'h0F00 + 16'(index)}};
      "register_write": return access_t'{CMD_WRITE, REG_SCALE, {16'h0040 + 16'(index), 16'h0300 + 16'(index)}};
      default:          return access_t'{CMD_READ, SETTINGS_ADDRESS, 32'h0};
    endcase
  endfunction

  function automatic void point_result(input bit good, input real offset, input string what);
    points++;
    if (!good) begin
      bad++;
      if (bad_first < 0.0)
        bad_first = offset;
      bad_last = offset;
      if (bad <= 12)
        fail($sformatf("core reset %0.1f ns after the frame end: %s", offset, what));
    end
  endfunction

  // The rule for status bit [6]: an access answered without it was done, and one answered
  // with it changed nothing. A core reset returns SCALE to its reset value in either case.
  task automatic judge_point(input point_t p);
    logic [7:0]  status;
    logic [31:0] data;
    logic [7:0]  back_status;
    logic [31:0] back;
    collect(p.access, status, data);
    collect(p.check, back_status, back);
    if (back_status[ST_ERROR]) begin
      late_checks++;
      plain_access(access_t'{CMD_READ, p.a.address, 32'h0}, back_status, back);
    end
    if (back_status[ST_ERROR] || back_status[ST_BUSY]) begin
      point_result(1'b0, p.offset, $sformatf("read-back answered with status %h", back_status));
      return;
    end
    if (status[ST_BUSY] || (p.a.command == CMD_WRITE && data !== 32'h0)) begin
      point_result(1'b0, p.offset, $sformatf("%s answered with status %h and data %h", access_kind,
                                             status, data));
      return;
    end
    if (status[ST_ERROR])
      refused++;
    else
      completed++;
    case (access_kind)
      "settings_write":
        if (!status[ST_ERROR])
          point_result(back === p.a.data, p.offset,
                       $sformatf("write of %h answered done without error, word reads %h", p.a.data,
                                 back));
        else
          point_result(back === word, p.offset,
                       $sformatf("write of %h answered with the error bit, word reads %h, held %h",
                                 p.a.data, back, word));
      "register_write":
        point_result(back === SCALE_RESET, p.offset,
                     $sformatf("SCALE reads %h after the core reset, its write answered %h", back,
                               status));
      default:
        if (!status[ST_ERROR])
          point_result(data === word && back === word, p.offset,
                       $sformatf("read answered done with %h, word reads %h afterwards, held %h", data,
                                 back, word));
        else
          point_result(back === word, p.offset,
                       $sformatf("read answered with the error bit, word reads %h afterwards, held %h",
                                 back, word));
    endcase
    if (p.a.address == SETTINGS_ADDRESS)
      word = back;
  endtask

  // RUN
  initial begin
    logic [7:0]  status;
    logic [31:0] data;
    point_t      pending;
    bit          have_pending;
    int          waited;
    void'($value$plusargs("access=%s", access_kind));
    answers.push_back(answer_t'{8'h0, 32'h0, 1'b0});
    if (!(access_kind inside {"settings_write", "register_write", "settings_read"}))
      fail($sformatf("unknown access kind %s", access_kind));

    #1.0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 100.0);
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

    // a known word in bank 1, which is free after every core reset
    word = 32'hA5C3_0F00;
    plain_access(access_t'{CMD_WRITE, SETTINGS_ADDRESS, word}, status, data);
    if (status[ST_BUSY])
      fail($sformatf("settings write to bank 1 refused, status %h", status));
    plain_access(access_t'{CMD_READ, SETTINGS_ADDRESS, 32'h0}, status, data);
    if (data !== word)
      fail($sformatf("settings word reads %h, written %h", data, word));

    offsets_of_sweep();
    have_pending = 1'b0;
    foreach (offsets[k]) begin
      point_t p;
      p.offset = offsets[k];
      p.a = access_of_point(k);
      start_access(p.a, p.offset, p.access);
      access_end = frame_end;
      if (have_pending)
        judge_point(pending);
      after_reset(p.offset);
      start_access(access_t'{CMD_READ, p.a.address, 32'h0}, -1.0, p.check);
      pending = p;
      have_pending = 1'b1;
    end
    if (have_pending)
      judge_point(pending);

    note($sformatf("%s with a core reset of %0.0f ns from 0 to %0.0f ns after the frame end: %0d offsets, %0d answered done, %0d with the error bit, %0d broke the rule for the error bit",
                   access_kind, RESET_NS, SWEEP_END, points, completed, refused, bad));
    if (late_checks > 0)
      note($sformatf("%0d read-backs met the core still in reset and were repeated", late_checks));
    if (bad > 0)
      note($sformatf("%s broke the rule at offsets from %0.1f to %0.1f ns", access_kind, bad_first,
                     bad_last));
    $display("RESULT settings reset %s: %0d errors", access_kind, errors);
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
