// Covariance write-back: term capture from the buses, initial values, bounds and row packing.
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

  // TERM CAPTURE
  // Each term arrives once an update from the columns the schedule names, through its own
  // clock gate.
  logic [TERMS:1][23:0] term;

  for (genvar index = 1; index <= TERMS; index++) begin : g_term
    logic        load;
    logic [23:0] load_data;
    logic        term_clk;

    always_comb begin
      load = 1'b0;
      load_data = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (SCHED_TERM_COLUMNS[index][column] && int'(control.term[column]) == index) begin
          load = 1'b1;
          load_data = column_bus[column];
        end
      end
    end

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

  // PHASE CAP FLAG
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      capped <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (SCHED_TERM_COLUMNS[TERM_P22][column] && int'(control.term[column]) == TERM_P22) begin
          capped[control.copy] <= !not_positive(column_bus[column]) && at_cap(column_bus[column], cfg_cap_phase);
        end
      end
    end
  end

  // SOURCE OF THE WRITTEN TERMS
  logic [TERMS:1][23:0]    source;
  logic                    row0_pending;   // row 0 on the write data pins
  logic                    row1_pending;   // row 1 on the write data pins
  logic [SCHED_COPY_W-1:0] copy;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_pending <= 1'b0;
      row1_pending <= 1'b0;
      copy <= '0;
    end else begin
      row0_pending <= write_load;
      row1_pending <= row0_pending;
      if (write_load) begin
        copy <= write_copy;
      end
    end
  end

  always_comb begin
    source = term;
    if (empty[copy]) begin
      source = '0;
      source[1] = cfg_init_clutter_var;
      source[5] = cfg_init_clutter_var;
      source[8] = cfg_init_phase_var;
      source[10] = cfg_init_rate_var;
    end
  end

  // BOUNDS
  // A diagonal term at or below zero, or at or above its cap, clears its row and column. The
  // four decisions are taken in the cycle before the write-back and held for both rows, so
  // that the caps and initial values reach the write data pins through selects alone.
  logic [3:0][23:0] diagonal;
  logic [3:0][23:0] cap;
  logic [3:0]       low_next;
  logic [3:0]       high_next;
  logic [3:0]       low;
  logic [3:0]       high;
  logic [3:0]       hit;
  logic [TERMS:1][23:0] bounded;

  assign diagonal = empty[write_copy] ?
                    {cfg_init_rate_var, cfg_init_phase_var, cfg_init_clutter_var, cfg_init_clutter_var} :
                    {term[10], term[8], term[5], term[1]};
  assign cap = {cfg_cap_rate, cfg_cap_phase, cfg_cap_clutter, cfg_cap_clutter};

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
    bounded[1] = low[0] ? 24'd0 : high[0] ? cap[0] : source[1];
    bounded[2] = (hit[0] || hit[1]) ? 24'd0 : source[2];
    bounded[3] = (hit[0] || hit[2]) ? 24'd0 : source[3];
    bounded[4] = (hit[0] || hit[3]) ? 24'd0 : source[4];
    bounded[5] = low[1] ? 24'd0 : high[1] ? cap[1] : source[5];
    bounded[6] = (hit[1] || hit[2]) ? 24'd0 : source[6];
    bounded[7] = (hit[1] || hit[3]) ? 24'd0 : source[7];
    bounded[8] = low[2] ? 24'd0 : high[2] ? cap[2] : source[8];
    bounded[9] = (hit[2] || hit[3]) ? 24'd0 : source[9];
    bounded[10] = low[3] ? 24'd0 : high[3] ? cap[3] : source[10];
  end

  // ROWS
  // The write data pins are driven from the terms through the bounds, with no register in
  // between, because the macro samples them late in its write cycle. The terms and the copy
  // hold until both rows are written.
  logic [119:0] cov0_word;
  logic [119:0] cov1_word;

  assign cov0_word = {bounded[5], bounded[4], bounded[3], bounded[2], bounded[1]};
  assign cov1_word = {bounded[10], bounded[9], bounded[8], bounded[7], bounded[6]};
  assign cov0_wdata = row1_pending ? {8'd0, cov0_word[119:64]} : cov0_word[63:0];
  assign cov1_wdata = row1_pending ? {8'd0, cov1_word[119:64]} : cov1_word[63:0];

endmodule
