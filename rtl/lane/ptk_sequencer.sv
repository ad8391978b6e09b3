// Modulo sequencer: table row counter, control word and the updates in flight.
module ptk_sequencer
  import ptk_schedule_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      issue,
  output sched_control_t            control,
  output logic [SCHED_COPY_W-1:0]   issue_copy,    // copy taken by the update issued now
  output logic [SCHED_COPIES-1:0]   copy_valid,
  output logic [4:1]                issue_delayed,
  output logic [4:1][SCHED_COPY_W-1:0] copy_delayed,
  output logic                      misaligned     // issue outside a modulo slot while busy
);

  logic [SCHED_ROW_W-1:0] row;
  logic [SCHED_ROW_W-1:0] next_row;
  logic [SCHED_COPIES-1:0] retire_mask;
  logic [SCHED_COPIES-1:0] issue_mask;
  logic [SCHED_COPIES-1:0] next_valid;
  sched_control_t next_control;
  sched_control_t row_control;
  column_control_t [SCHED_COLUMNS-1:0] column;
  logic write_load;
  logic [SCHED_COPY_W-1:0] write_copy;
  logic retire;
  logic [SCHED_COPY_W-1:0] retire_copy;

  // Rows advance while an update is in flight and rest at zero otherwise, so an issue into an
  // idle engine always starts at row 0 with copy 0.
  assign issue_copy = SCHED_COPY_W'(int'(row) / SCHED_II);
  assign misaligned = issue && (int'(row) % SCHED_II != 0);

  always_comb begin
    retire_mask = '0;
    issue_mask = '0;
    if (retire) begin
      retire_mask[retire_copy] = 1'b1;
    end
    if (issue) begin
      issue_mask[issue_copy] = 1'b1;
    end
  end

  assign next_valid = (copy_valid & ~retire_mask) | issue_mask;
  assign next_row = (next_valid == '0) ? '0 :
                    (int'(row) == SCHED_ROWS - 1) ? '0 : row + 1'b1;

  // TABLE
  // The operand fields of the columns, the write-back strobe and the retire strobe are
  // registered from the next row, because they start the longest paths of the lane or feed
  // the row count. The other fields are decoded from the row register, which holds the same
  // row, and take no registers of their own.
  ptk_schedule_table u_table (
    .row     (next_row),
    .control (next_control)
  );

  ptk_schedule_table u_row_table (
    .row     (row),
    .control (row_control)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      copy_valid <= '0;
      column <= '0;
      write_load <= 1'b0;
      write_copy <= '0;
      retire <= 1'b0;
      retire_copy <= '0;
    end else begin
      row <= next_row;
      copy_valid <= next_valid;
      if (next_valid == '0) begin
        column <= '0;
        write_load <= 1'b0;
        write_copy <= '0;
        retire <= 1'b0;
        retire_copy <= '0;
      end else begin
        column <= next_control.column;
        write_load <= next_control.write_load;
        write_copy <= next_control.write_copy;
        retire <= next_control.retire;
        retire_copy <= next_control.retire_copy;
      end
    end
  end

  always_comb begin
    control = (copy_valid == '0) ? '0 : row_control;
    control.column = column;
    control.write_load = write_load;
    control.write_copy = write_copy;
    control.retire = retire;
    control.retire_copy = retire_copy;
  end

  // FIXED EVENTS OF THE FIRST CYCLES
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delayed <= '0;
      copy_delayed <= '0;
    end else begin
      issue_delayed <= {issue_delayed[3:1], issue};
      copy_delayed <= {copy_delayed[3:1], issue_copy};
    end
  end

endmodule
