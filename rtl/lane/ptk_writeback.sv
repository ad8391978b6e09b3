// Covariance write-back: term and cap capture, initial values, bounds and row packing.
module ptk_writeback
  import ptk_schedule_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  writeback_control_t           control,
  input  logic                         write_load,
  input  logic [SCHED_COPY_W-1:0]      write_copy,
  input  logic [COLUMNS-1:0][23:0]     column_bus,
  input  logic [SCHED_COPIES-1:0]      empty,
  input  logic [23:0]                  cfg_init_clutter_var,
  input  logic [23:0]                  cfg_init_phase_var,
  input  logic [23:0]                  cfg_init_rate_var,
  input  logic [23:0]                  cfg_cap_clutter,
  input  logic [23:0]                  cfg_cap_phase,
  input  logic [23:0]                  cfg_cap_rate,
  output logic [SCHED_COPIES-1:0]      capped,
  output logic [63:0]                  cov0_wdata,
  output logic [63:0]                  cov1_wdata
);

  localparam int TERMS = 10;
  localparam int TERM_P22 = 8;         // terms are numbered from 1 in the order P00 P01 P02 P03 P11 P12 P13 P22 P23 P33

  // Caps compare as values: a zero or negative cap is reached by every positive term.
  function automatic logic at_cap(input logic [23:0] value, input logic [23:0] cap);
    if (cap[23] || cap[22:16] == 7'd0) begin
      return 1'b1;
    end
    return value[22:0] >= cap[22:0];
  endfunction

  function automatic logic not_positive(input logic [23:0] value);
    return value[23] || value[22:16] == 7'd0;
  endfunction

  // INITIAL VALUES
  // An empty bin's initial covariance replaces the terms of its update in the cycle before
  // the write-back, so the term registers hold the values that the bounds compare.
  logic                 initialize;
  logic [TERMS:1][23:0] initial_term;

  assign initialize = write_load && empty[write_copy];

  always_comb begin
    initial_term = '0;
    initial_term[1] = cfg_init_clutter_var;
    initial_term[5] = cfg_init_clutter_var;
    initial_term[8] = cfg_init_phase_var;
    initial_term[10] = cfg_init_rate_var;
  end

  // TERM CAPTURE
  // Each term arrives once an update from the columns the schedule names, through its own
  // clock gate.
  logic [TERMS:1][23:0] term;
  logic [TERMS:1]       bus_load;      // term on a column bus
  logic [TERMS:1][23:0] bus_data;

  for (genvar index = 1; index <= TERMS; index++) begin : g_term
    logic        load;
    logic [23:0] load_data;
    logic        term_clk;

    always_comb begin
      bus_load[index] = 1'b0;
      bus_data[index] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (SCHED_TERM_COLUMNS[index][column] && int'(control.term[column]) == index) begin
          bus_load[index] = 1'b1;
          bus_data[index] = column_bus[column];
        end
      end
    end

    assign load = bus_load[index] || initialize;
    assign load_data = bus_load[index] ? bus_data[index] : initial_term[index];

    ptk_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk or negedge rst_n) begin
      if (!rst_n) begin
        term[index] <= '0;
      end else begin
        term[index] <= load_data;
      end
    end
  end

  // No column delivers a term in a cycle of write_load
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !(initialize && |bus_load));

  // CAPS
  // The caps are taken in the cycle in which the phase variance is on its bus, the cycle of
  // the capped flag's compare, and hold with the terms until the second row is written, so
  // the flag, the bounds and the written caps of an update see one value of each register.
  // The next update's phase variance arrives an interval later, after that row.
  logic [2:0][23:0] cap_held;  // clutter, phase, rate
  logic             cap_clk;

  ptk_clock_gate u_cap_gate (
    .clk         (core_clk),
    .enable      (bus_load[TERM_P22]),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  always_ff @(posedge cap_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_held <= '0;
    end else begin
      cap_held <= {cfg_cap_rate, cfg_cap_phase, cfg_cap_clutter};
    end
  end

  // PHASE CAP FLAG
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      capped <= '0;
    end else if (bus_load[TERM_P22]) begin
      capped[control.copy] <= !not_positive(bus_data[TERM_P22]) && at_cap(bus_data[TERM_P22], cfg_cap_phase);
    end
  end

  // WRITE-BACK CYCLES
  logic row0_pending;   // row 0 on the write data pins
  logic row1_pending;   // row 1 on the write data pins

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_pending <= 1'b0;
      row1_pending <= 1'b0;
    end else begin
      row0_pending <= write_load;
      row1_pending <= row0_pending;
    end
  end

  // BOUNDS
  // A diagonal term at or below zero, or at or above its cap, clears its row and column. The
  // four decisions are taken in the cycle before the write-back and held for both rows.
  logic [3:0][23:0] diagonal;
  logic [3:0][23:0] cap;
  logic [3:0]       low_next;
  logic [3:0]       high_next;
  logic [3:0]       low;
  logic [3:0]       high;
  logic [3:0]       hit;
  logic [TERMS:1][23:0] bounded;

  assign diagonal = empty[write_copy] ?
                    {initial_term[10], initial_term[8], initial_term[5], initial_term[1]} :
                    {term[10], term[8], term[5], term[1]};
  assign cap = {cap_held[2], cap_held[1], cap_held[0], cap_held[0]};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      low_next[index] = not_positive(diagonal[index]);
      high_next[index] = !low_next[index] && at_cap(diagonal[index], cap[index]);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
    end else if (write_load) begin
      low <= low_next;
      high <= high_next;
    end
  end

  assign hit = low | high;

  always_comb begin
    bounded[1] = low[0] ? 24'd0 : high[0] ? cap[0] : term[1];
    bounded[2] = (hit[0] || hit[1]) ? 24'd0 : term[2];
    bounded[3] = (hit[0] || hit[2]) ? 24'd0 : term[3];
    bounded[4] = (hit[0] || hit[3]) ? 24'd0 : term[4];
    bounded[5] = low[1] ? 24'd0 : high[1] ? cap[1] : term[5];
    bounded[6] = (hit[1] || hit[2]) ? 24'd0 : term[6];
    bounded[7] = (hit[1] || hit[3]) ? 24'd0 : term[7];
    bounded[8] = low[2] ? 24'd0 : high[2] ? cap[2] : term[8];
    bounded[9] = (hit[2] || hit[3]) ? 24'd0 : term[9];
    bounded[10] = low[3] ? 24'd0 : high[3] ? cap[3] : term[10];
  end

  // ROWS
  // The write data pins are driven from the terms through the bounds, with no register in
  // between, because the macro samples them late in its write cycle. The terms and caps hold
  // until both rows are written.
  logic [119:0] cov0_word;
  logic [119:0] cov1_word;

  assign cov0_word = {bounded[5], bounded[4], bounded[3], bounded[2], bounded[1]};
  assign cov1_word = {bounded[10], bounded[9], bounded[8], bounded[7], bounded[6]};
  assign cov0_wdata = row1_pending ? {8'd0, cov0_word[119:64]} : cov0_word[63:0];
  assign cov1_wdata = row1_pending ? {8'd0, cov1_word[119:64]} : cov1_word[63:0];

endmodule
