module ptk_sequencer_write_check
  import ptk_schedule_pkg::*;
#(
  parameter int CYCLES = 6000,
  parameter int SEED = 1
) (
  input  logic core_clk,
  output logic finished
);

  int errors = 0;

  function automatic int idle_ports_set(
      input write_control_t [SCHED_COLUMNS-1:0][SCHED_WRITE_PORTS-1:0] write);
    int count;
    count = 0;
    for (int column = 0; column < SCHED_COLUMNS; column++)
      for (int port = 0; port < SCHED_WRITE_PORTS; port++)
        if (!write[column][port].enable && (write[column][port].entry != '0 ||
                                             write[column][port].source != '0))
          count++;
    return count;
  endfunction

  // TABLE
  // Only the rows that the sequencer can present are decoded. The codes above them reach the
  // table's default, which would otherwise count as covered for the lane.
  logic [SCHED_ROW_W-1:0] code = '0;
  sched_control_t         code_control;

  ptk_schedule_table u_table (
    .row     (code),
    .control (code_control)
  );

  initial begin
    for (int value = 0; value < SCHED_ROWS; value++) begin
      code = SCHED_ROW_W'(value);
      #1;
      if (idle_ports_set(code_control.write) != 0) begin
        errors++;
        $error("table row %0d sets an entry or source on a write port it does not enable", value);
      end
    end
  end

  // SEQUENCER
  logic                         rst_n = 1'b0;
  logic                         issue = 1'b0;
  sched_control_t               control;
  logic [SCHED_COPY_W-1:0]      issue_copy;
  logic [SCHED_COPIES-1:0]      copy_valid;
  logic [4:1]                   issue_delayed;
  logic [4:1][SCHED_COPY_W-1:0] copy_delayed;
  logic                         misaligned;

  ptk_sequencer u_sequencer (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .issue         (issue),
    .control       (control),
    .issue_copy    (issue_copy),
    .copy_valid    (copy_valid),
    .issue_delayed (issue_delayed),
    .copy_delayed  (copy_delayed),
    .misaligned    (misaligned)
  );

  // The register files take control.write unchanged, so a write port is checked here for every
  // column in every cycle after the reset.
  for (genvar column = 0; column < SCHED_COLUMNS; column++) begin : g_column
    for (genvar port = 0; port < SCHED_WRITE_PORTS; port++) begin : g_port
      assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
                       !control.write[column][port].enable |->
                       control.write[column][port].entry == '0 &&
                       control.write[column][port].source == '0)
        else $error("column %0d write port %0d idle with entry %0d and source %0d", column, port,
                    control.write[column][port].entry, control.write[column][port].source);
    end
  end

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !misaligned);

  // RANDOM ISSUES
  // The row register is mirrored here, because the shell issues only in a modulo slot. It
  // rests at 0 while no update is in flight and counts the rows otherwise. An idle sequencer
  // issues less often, so that it also stays idle for a while.
  int unsigned rng_state = 32'h5EC0_0001;
  int          row = 0;
  bit [SCHED_ROWS-1:0]   rows_busy = '0;
  bit [SCHED_COPIES-1:0] copies_seen = '0;
  int          idle_cycles = 0;
  int          write_cycles = 0;
  int          issues = 0;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  always @(negedge core_clk) begin
    if (rst_n !== 1'b1 || copy_valid == '0)
      row = 0;
    else
      row = (row + 1) % SCHED_ROWS;
    if (copy_valid == '0)
      idle_cycles++;
    else
      rows_busy[row] = 1'b1;
    copies_seen |= copy_valid;
    for (int column = 0; column < SCHED_COLUMNS; column++)
      for (int port = 0; port < SCHED_WRITE_PORTS; port++)
        if (control.write[column][port].enable)
          write_cycles++;
    issue = rst_n === 1'b1 && row % SCHED_II == 0 && rnd() % (copy_valid == '0 ? 8 : 2) == 0;
    if (issue)
      issues++;
  end

  // A reset in mid-flight must leave the write ports idle from its first cycle on.
  initial begin
    int reset_at;
    rng_state ^= 32'(SEED) * 32'h9E37_79B9;
    finished = 1'b0;
    reset_at = CYCLES / 2 + int'(rnd() % SCHED_ROWS);
    repeat (4) @(posedge core_clk);
    #1 rst_n = 1'b1;
    repeat (reset_at) @(posedge core_clk);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #1 rst_n = 1'b1;
    repeat (CYCLES - reset_at) @(posedge core_clk);

    $display("NOTE sequencer: %0d issues, %0d of %0d rows busy, %0d idle cycles, %0d port writes",
             issues, $countones(rows_busy), SCHED_ROWS, idle_cycles, write_cycles);
    if ($countones(rows_busy) != SCHED_ROWS || copies_seen != '1 || idle_cycles == 0)
      $error("random issues left some sequencer rows or copies unvisited");
    finished = errors == 0;
  end

endmodule
