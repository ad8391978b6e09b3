// Kalman update engine of one lane: sequencer, multiplier columns, CORDIC, state and write-back units.
module ptk_ekf_engine
  import ptk_pkg::*;
  import ptk_schedule_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  lane_in_t    issue_entry,
  input  logic [63:0] state_rdata,
  input  logic [63:0] cov0_rdata,
  input  logic [63:0] cov1_rdata,
  input  logic [23:0] cfg_init_clutter_var,
  input  logic [23:0] cfg_init_phase_var,
  input  logic [23:0] cfg_init_rate_var,
  input  logic [23:0] cfg_cap_clutter,
  input  logic [23:0] cfg_cap_phase,
  input  logic [23:0] cfg_cap_rate,
  output logic [63:0] state_wdata,
  output logic [63:0] cov0_wdata,
  output logic [63:0] cov1_wdata,
  output logic        state_write_row0,
  output logic        state_write_row1,
  output logic        cov_write,
  output logic        result_valid,
  output lane_out_t   result
);

  localparam int SOURCES = COLUMNS + SCHED_STATE_BUSES;

  // The control word is generated for one column count; the two must agree.
  initial begin
    assert (COLUMNS == SCHED_COLUMNS);
  end

  // SEQUENCER
  sched_control_t                 control;
  logic [SCHED_COPY_W-1:0]        issue_copy;
  logic [SCHED_COPIES-1:0]        copy_valid;
  logic [4:1]                     issue_delayed;
  logic [4:1][SCHED_COPY_W-1:0]   copy_delayed;
  logic                           misaligned;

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

  // The shell issues only in a modulo slot, so a busy engine is always at a slot boundary.
  assert property (@(posedge core_clk) disable iff (!rst_n) !misaligned);

  // RESULT BUSES
  logic [COLUMNS-1:0][23:0]                 column_bus;
  logic [SCHED_STATE_BUSES-1:0][23:0]       state_bus;
  logic [SOURCES-1:0][23:0]                 sources;
  logic [SCHED_COPIES-1:0]                  gated;

  assign sources = {state_bus, column_bus};

  // COLUMNS
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [23:0] entry_a;
    logic [23:0] entry_b;
    logic [23:0] entry_c;
    logic        kill;

    ptk_column_regfile #(
      .SOURCES (SOURCES),
      .COLUMN  (column)
    ) u_regfile (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .write    (control.write[column]),
      .sources  (sources),
      .read_a   (control.column[column].a_operand),
      .read_b   (control.column[column].b_operand),
      .read_c   (control.column[column].c_operand),
      .data_a   (entry_a),
      .data_b   (entry_b),
      .data_c   (entry_c)
    );

    assign kill = control.column[column].kill && gated[control.column[column].kill_copy];

    ptk_column #(
      .COLUMNS (COLUMNS),
      .COLUMN  (column)
    ) u_column (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .control  (control.column[column]),
      .kill     (kill),
      .entry_a  (entry_a),
      .entry_b  (entry_b),
      .entry_c  (entry_c),
      .sources  (sources),
      .result   (column_bus[column])
    );
  end

  // CORDIC
  logic               cordic_start;
  logic               cordic_vectoring;
  logic signed [31:0] cordic_phase;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [21:0] cordic_x;
  logic signed [21:0] cordic_y;
  logic [23:0]        cordic_angle;
  logic [1:0]         cordic_quadrant;

  ptk_cordic u_cordic (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .vectoring (cordic_vectoring),
    .phase     (cordic_phase),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .x         (cordic_x),
    .y         (cordic_y),
    .angle     (cordic_angle),
    .quadrant  (cordic_quadrant)
  );

  // STATE AND WRITE-BACK
  logic [SCHED_COPIES-1:0] capped;
  logic [SCHED_COPIES-1:0] empty;
  logic [SCHED_COPIES-1:0] command;

  ptk_state_unit #(.COLUMNS(COLUMNS)) u_state (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .control          (control.state),
    .write_load       (control.write_load),
    .write_copy       (control.write_copy),
    .issue            (issue),
    .issue_entry      (issue_entry),
    .issue_copy       (issue_copy),
    .issue_delayed    (issue_delayed),
    .copy_delayed     (copy_delayed),
    .copy_valid       (copy_valid),
    .state_rdata      (state_rdata),
    .cov0_rdata       (cov0_rdata),
    .cov1_rdata       (cov1_rdata),
    .column_bus       (column_bus),
    .cordic_x         (cordic_x),
    .cordic_y         (cordic_y),
    .cordic_angle     (cordic_angle),
    .cordic_quadrant  (cordic_quadrant),
    .capped           (capped),
    .cordic_start     (cordic_start),
    .cordic_vectoring (cordic_vectoring),
    .cordic_phase     (cordic_phase),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .state_bus        (state_bus),
    .gated            (gated),
    .empty            (empty),
    .command          (command),
    .result_valid     (result_valid),
    .result           (result),
    .state_wdata      (state_wdata),
    .state_write_row0 (state_write_row0),
    .state_write_row1 (state_write_row1),
    .cov_write        (cov_write)
  );

  ptk_writeback #(.COLUMNS(COLUMNS)) u_writeback (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .control              (control.writeback),
    .write_load           (control.write_load),
    .write_copy           (control.write_copy),
    .column_bus           (column_bus),
    .empty                (empty),
    .cfg_init_clutter_var (cfg_init_clutter_var),
    .cfg_init_phase_var   (cfg_init_phase_var),
    .cfg_init_rate_var    (cfg_init_rate_var),
    .cfg_cap_clutter      (cfg_cap_clutter),
    .cfg_cap_phase        (cfg_cap_phase),
    .cfg_cap_rate         (cfg_cap_rate),
    .capped               (capped),
    .cov0_wdata           (cov0_wdata),
    .cov1_wdata           (cov1_wdata)
  );

endmodule
