// State unit: row capture, conversions onto the state buses, state update, result and state rows.
module ptk_state_unit
  import ptk_pkg::*;
  import ptk_schedule_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  state_control_t                    control,
  input  logic                              write_load,
  input  logic [SCHED_COPY_W-1:0]           write_copy,
  input  logic                              issue,
  input  lane_in_t                          issue_entry,
  input  logic [SCHED_COPY_W-1:0]           issue_copy,
  input  logic [4:1]                        issue_delayed,
  input  logic [4:1][SCHED_COPY_W-1:0]      copy_delayed,
  input  logic [SCHED_COPIES-1:0]           copy_valid,
  input  logic [63:0]                       state_rdata,
  input  logic [63:0]                       cov0_rdata,
  input  logic [63:0]                       cov1_rdata,
  input  logic [COLUMNS-1:0][23:0]          column_bus,
  input  logic signed [21:0]                cordic_x,
  input  logic signed [21:0]                cordic_y,
  input  logic [23:0]                       cordic_angle,
  input  logic [1:0]                        cordic_quadrant,
  input  logic [SCHED_COPIES-1:0]           capped,
  output logic                              cordic_start,
  output logic                              cordic_vectoring,
  output logic signed [31:0]                cordic_phase,
  output logic signed [15:0]                sample_i,
  output logic signed [15:0]                sample_q,
  output logic [SCHED_STATE_BUSES-1:0][23:0] state_bus,
  output logic [SCHED_COPIES-1:0]           gated,         // keep the predicted covariance
  output logic [SCHED_COPIES-1:0]           empty,
  output logic [SCHED_COPIES-1:0]           command,
  output logic                              result_valid,
  output lane_out_t                         result,
  output logic [63:0]                       state_wdata,
  output logic                              state_write_row0,
  output logic                              state_write_row1,
  output logic                              cov_write
);

  // ROW 0 CLOCK
  // Row 0 loads once an update, so it has a clock gate in place of a hold multiplexer on
  // every bit.
  logic row0_clk;

  ptk_clock_gate u_row0_gate (
    .clk         (core_clk),
    .enable      (issue_delayed[2]),
    .test_enable (scan_en),
    .gated_clk   (row0_clk)
  );

  // ISSUED ENTRY
  // The input FIFO keeps the popped entry intact until the next pop, so the sample and its
  // settings are read there and not copied.
  lane_in_t entry;

  assign entry = issue_entry;
  assign sample_i = entry.i;
  assign sample_q = entry.q;

  // ROWS
  // The capture registers at the macro pins hold row 0 at issue + 2 and row 1 from issue + 3
  // until the next issue's row 0 arrives, two cycles after that issue. Row 0 of the
  // covariance is kept here for the bus loads, and row 1 is read from the capture registers.
  logic [63:0] cov0_row0;
  logic [63:0] cov1_row0;

  always_ff @(posedge row0_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov0_row0 <= '0;
      cov1_row0 <= '0;
    end else begin
      cov0_row0 <= cov0_rdata;
      cov1_row0 <= cov1_rdata;
    end
  end

  logic [119:0] cov0_word;
  logic [119:0] cov1_word;

  assign cov0_word = {cov0_rdata[55:0], cov0_row0};
  assign cov1_word = {cov1_rdata[55:0], cov1_row0};

  // PER-UPDATE CONTEXT
  logic [SCHED_COPIES-1:0][BIN_W-1:0]     context_bin;
  logic [SCHED_COPIES-1:0][CHIRP_W-1:0]   context_chirp;
  logic [SCHED_COPIES-1:0]                context_last;
  logic [SCHED_COPIES-1:0]                context_bank;
  logic [SCHED_COPIES-1:0]                gate_enabled;
  logic [SCHED_COPIES-1:0]                fault;
  logic [SCHED_COPIES-1:0]                hold;
  logic [SCHED_COPIES-1:0][CLUTTER_W-1:0] clutter_i;
  logic [SCHED_COPIES-1:0][CLUTTER_W-1:0] clutter_q;
  logic [SCHED_COPIES-1:0][PHASE_W-1:0]   phase;
  logic [SCHED_COPIES-1:0][RATE_W-1:0]    rate;

  // A fault keeps the predicted state but writes the updated covariance of an emptied bin.
  assign hold = gated | fault;

  // INNOVATION, FIXED POINT
  logic signed [24:0] error_i;
  logic signed [24:0] error_q;

  always_ff @(posedge row0_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
    end else begin
      error_i <= {entry.i[15], entry.i, 8'd0} - {state_rdata[63], state_rdata[63:40]};
      error_q <= {entry.q[15], entry.q, 8'd0} - {state_rdata[39], state_rdata[39:16]};
    end
  end

  // PREDICTION AND CORDIC START
  assign cordic_start = issue_delayed[4];
  assign cordic_vectoring = empty[copy_delayed[4]];
  assign cordic_phase = state_rdata[63:32] + {{8{state_rdata[31]}}, state_rdata[31:8]};

  // STATE BUS SOURCES
  logic [4:0]  qc_exponent;
  logic [4:0]  qp_exponent;
  logic [5:0]  qr_exponent;
  logic [23:0] noise_qc;
  logic [23:0] noise_qp;
  logic [23:0] noise_qr;
  logic [23:0] seed;
  logic signed [21:0] cosine_fixed;
  logic signed [21:0] sine_fixed;

  assign qc_exponent = entry.settings[36:32];
  assign qp_exponent = entry.settings[41:37];
  assign qr_exponent = entry.settings[47:42];
  assign noise_qc = {1'b0, 7'(qc_exponent) + 7'd56, 16'd0};
  assign noise_qp = {1'b0, 7'd48 - 7'(qp_exponent), 16'd0};
  assign noise_qr = (qr_exponent >= 6'd48) ? 24'd0 : {1'b0, 7'd48 - 7'(qr_exponent), 16'd0};

  ptk_reciprocal_seed u_seed (
    .value (column_bus[control.seed_column]),
    .seed  (seed)
  );

  always_comb begin
    case (cordic_quadrant)
      2'd0: begin
        cosine_fixed = cordic_x;
        sine_fixed = cordic_y;
      end
      2'd1: begin
        cosine_fixed = -cordic_y;
        sine_fixed = cordic_x;
      end
      2'd2: begin
        cosine_fixed = -cordic_x;
        sine_fixed = -cordic_y;
      end
      default: begin
        cosine_fixed = cordic_y;
        sine_fixed = -cordic_x;
      end
    endcase
  end

  // CONVERSION
  // The schedule gives at most one conversion a cycle, so both buses share one converter.
  logic [2:0]         convert_code;
  logic signed [25:0] convert_value;
  logic signed [7:0]  convert_exponent;
  logic [23:0]        converted;

  always_comb begin
    convert_code = '0;
    for (int bus = 0; bus < SCHED_STATE_BUSES; bus++) begin
      if (SCHED_BUS_SOURCES[bus][BUS_CONVERT] && int'(control.bus[bus].source) == BUS_CONVERT) begin
        convert_code = control.bus[bus].conv;
      end
    end
  end

  always_comb begin
    case (int'(convert_code))
      CONVERT_EI: begin
        convert_value = 26'(error_i);
        convert_exponent = -8'sd8;
      end
      CONVERT_EQ: begin
        convert_value = 26'(error_q);
        convert_exponent = -8'sd8;
      end
      CONVERT_CS: begin
        convert_value = 26'(cosine_fixed);
        convert_exponent = -8'sd18;
      end
      CONVERT_SN: begin
        convert_value = 26'(sine_fixed);
        convert_exponent = -8'sd18;
      end
      CONVERT_A_F: begin
        convert_value = {10'd0, entry.settings[15:0]};
        convert_exponent = 8'sd0;
      end
      CONVERT_R: begin
        convert_value = {15'd0, entry.settings[26:16]};
        convert_exponent = {3'd0, entry.settings[31:27]};
      end
      default: begin
        convert_value = {10'd0, entry.settings[63:48]};
        convert_exponent = -8'sd8;
      end
    endcase
  end

  ptk_fixed_to_float #(.WIDTH(26)) u_convert (
    .value        (convert_value),
    .lsb_exponent (convert_exponent),
    .result       (converted)
  );

  // BUS SELECT
  function automatic logic [23:0] bus_word(input int code, input logic [119:0] word0,
                                           input logic [119:0] word1, input logic [23:0] noise_c,
                                           input logic [23:0] noise_p, input logic [23:0] noise_r,
                                           input logic [23:0] seed_word, input logic [23:0] convert_word);
    case (code)
      BUS_P00: return word0[23:0];
      BUS_P01: return word0[47:24];
      BUS_P02: return word0[71:48];
      BUS_P03: return word0[95:72];
      BUS_P11: return word0[119:96];
      BUS_P12: return word1[23:0];
      BUS_P13: return word1[47:24];
      BUS_P22: return word1[71:48];
      BUS_P23: return word1[95:72];
      BUS_P33: return word1[119:96];
      BUS_QC: return noise_c;
      BUS_QP: return noise_p;
      BUS_QR: return noise_r;
      BUS_SEED: return seed_word;
      BUS_CONVERT: return convert_word;
      default: return 24'd0;
    endcase
  endfunction

  logic [SCHED_STATE_BUSES-1:0][23:0] bus_next;

  always_comb begin
    for (int bus = 0; bus < SCHED_STATE_BUSES; bus++) begin
      bus_next[bus] = '0;
      for (int code = 1; code < 16; code++) begin
        if (SCHED_BUS_SOURCES[bus][code] && int'(control.bus[bus].source) == code) begin
          bus_next[bus] = bus_word(code, cov0_word, cov1_word, noise_qc, noise_qp, noise_qr, seed, converted);
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_bus <= '0;
    end else begin
      state_bus <= bus_next;
    end
  end

  // SCHEDULE LIMITS
  // Row 1 is read from the capture registers, which take the next issue's row 0 two cycles
  // after that issue, the innovation registers reload one cycle earlier than the bus loads
  // of the next update could reach them, and the issued entry changes at the next issue.
  logic row1_load;
  logic error_load;
  logic settings_load;

  always_comb begin
    row1_load = 1'b0;
    error_load = 1'b0;
    settings_load = 1'b0;
    for (int bus = 0; bus < SCHED_STATE_BUSES; bus++) begin
      if (int'(control.bus[bus].source) == BUS_P02 || int'(control.bus[bus].source) == BUS_P03
          || int'(control.bus[bus].source) == BUS_P11 || int'(control.bus[bus].source) == BUS_P22
          || int'(control.bus[bus].source) == BUS_P23 || int'(control.bus[bus].source) == BUS_P33) begin
        row1_load = 1'b1;
      end
      if (int'(control.bus[bus].source) == BUS_CONVERT && (int'(control.bus[bus].conv) == CONVERT_EI
          || int'(control.bus[bus].conv) == CONVERT_EQ)) begin
        error_load = 1'b1;
      end
      if (int'(control.bus[bus].source) == BUS_QC || int'(control.bus[bus].source) == BUS_QP
          || int'(control.bus[bus].source) == BUS_QR) begin
        settings_load = 1'b1;
      end
      if (int'(control.bus[bus].source) == BUS_CONVERT && (int'(control.bus[bus].conv) == CONVERT_A_F
          || int'(control.bus[bus].conv) == CONVERT_R || int'(control.bus[bus].conv) == CONVERT_GATE)) begin
        settings_load = 1'b1;
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) issue_delayed[2] |-> !row1_load);
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) issue |-> !settings_load);
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) issue_delayed[3] |-> !error_load);

  // INCREMENT: BUS CAPTURE, CONVERSION, THEN THE ADD
  logic [23:0]             tox_value;
  logic [1:0]              tox_target;
  logic [SCHED_COPY_W-1:0] tox_copy;
  logic                    tox_valid;
  logic signed [31:0]      increment;
  logic signed [31:0]      increment_reg;
  logic [1:0]              increment_target;
  logic [SCHED_COPY_W-1:0] increment_copy;
  logic                    increment_valid;
  logic                    target_wide;
  logic [4:0]              target_fraction;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tox_value <= '0;
      tox_target <= '0;
      tox_copy <= '0;
      tox_valid <= 1'b0;
    end else begin
      tox_value <= column_bus[control.tox_column];
      tox_target <= control.tox_target;
      tox_copy <= control.tox_copy;
      tox_valid <= control.tox_enable;
    end
  end

  assign target_wide = tox_target == 2'd2;
  assign target_fraction = (tox_target[1]) ? 5'd24 : 5'd8;

  ptk_float_to_fixed u_increment (
    .value         (tox_value),
    .fraction_bits (target_fraction),
    .wide          (target_wide),
    .result        (increment)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_reg <= '0;
      increment_target <= '0;
      increment_copy <= '0;
      increment_valid <= 1'b0;
    end else begin
      increment_reg <= increment;
      increment_target <= tox_target;
      increment_copy <= tox_copy;
      increment_valid <= tox_valid;
    end
  end

  // One adder serves the four targets, since the schedule converts one increment a cycle.
  // The 24-bit targets and their increments are sign-extended, so the 32-bit sum is exact
  // before it saturates.
  logic [31:0] increment_base;
  logic [31:0] increment_sum;
  logic [23:0] increment_saturated;

  always_comb begin
    case (increment_target)
      2'd0: increment_base = 32'($signed(clutter_i[increment_copy]));
      2'd1: increment_base = 32'($signed(clutter_q[increment_copy]));
      2'd2: increment_base = phase[increment_copy];
      default: increment_base = 32'($signed(rate[increment_copy]));
    endcase
  end

  assign increment_sum = increment_base + increment_reg;

  always_comb begin
    if ($signed(increment_sum) > 32'sd8388607) begin
      increment_saturated = 24'h7FFFFF;
    end else if ($signed(increment_sum) < -32'sd8388608) begin
      increment_saturated = 24'h800000;
    end else begin
      increment_saturated = increment_sum[23:0];
    end
  end

  logic increment_apply;

  assign increment_apply = increment_valid && !empty[increment_copy] && !command[increment_copy]
                           && !hold[increment_copy];

  // FLAGS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      gated <= '0;
      fault <= '0;
      empty <= '0;
    end else begin
      if (issue) begin
        gated[issue_copy] <= 1'b0;
        fault[issue_copy] <= 1'b0;
      end
      if (issue_delayed[2]) begin
        empty[copy_delayed[2]] <= !state_rdata[0];
      end
      if (control.flag_g_enable) begin
        gated[control.flag_g_copy] <= gate_enabled[control.flag_g_copy] & column_bus[control.flag_g_column][23];
      end
      if (control.flag_stat_enable) begin
        fault[control.flag_stat_copy] <= column_bus[control.flag_stat_column][23];
      end
    end
  end

  // CONTEXT AND STATE OF EACH COPY
  // Each group has a clock gate of its own in place of a hold multiplexer on every bit. The
  // state is loaded from the rows, set for an empty bin when the CORDIC finishes, and then
  // takes its increment.
  for (genvar copy = 0; copy < SCHED_COPIES; copy++) begin : g_copy
    logic entry_load;
    logic row0_load;
    logic row1_load;
    logic start_load;    // initial state of an empty bin
    logic add_load;
    logic [4:0] enable;  // context, clutter I and Q, phase, rate
    logic [4:0] group_clk;

    assign entry_load = issue && int'(issue_copy) == copy;
    assign row0_load = issue_delayed[2] && int'(copy_delayed[2]) == copy;
    assign row1_load = issue_delayed[4] && int'(copy_delayed[4]) == copy;
    assign start_load = control.cordic_capture && empty[copy] && int'(control.cordic_copy) == copy;
    assign add_load = increment_apply && int'(increment_copy) == copy;

    assign enable[0] = entry_load;
    assign enable[1] = row0_load || start_load || (add_load && increment_target == 2'd0);
    assign enable[2] = row0_load || start_load || (add_load && increment_target == 2'd1);
    assign enable[3] = row1_load || start_load || (add_load && increment_target == 2'd2);
    assign enable[4] = row1_load || start_load || (add_load && increment_target == 2'd3);

    for (genvar group = 0; group < 5; group++) begin : g_gate
      ptk_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (enable[group]),
        .test_enable (scan_en),
        .gated_clk   (group_clk[group])
      );
    end

    always_ff @(posedge group_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        context_bin[copy] <= '0;
        context_chirp[copy] <= '0;
        context_last[copy] <= 1'b0;
        context_bank[copy] <= 1'b0;
        command[copy] <= 1'b0;
        gate_enabled[copy] <= 1'b0;
      end else begin
        context_bin[copy] <= issue_entry.bin;
        context_chirp[copy] <= issue_entry.chirp_count;
        context_last[copy] <= issue_entry.last;
        context_bank[copy] <= issue_entry.bank;
        command[copy] <= issue_entry.command;
        gate_enabled[copy] <= issue_entry.settings[63:48] != 16'd0;
      end
    end

    always_ff @(posedge group_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        clutter_i[copy] <= '0;
      end else if (add_load) begin
        clutter_i[copy] <= increment_saturated;
      end else if (start_load) begin
        clutter_i[copy] <= '0;
      end else begin
        clutter_i[copy] <= state_rdata[63:40];
      end
    end

    always_ff @(posedge group_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        clutter_q[copy] <= '0;
      end else if (add_load) begin
        clutter_q[copy] <= increment_saturated;
      end else if (start_load) begin
        clutter_q[copy] <= '0;
      end else begin
        clutter_q[copy] <= state_rdata[39:16];
      end
    end

    always_ff @(posedge group_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        phase[copy] <= '0;
      end else if (add_load) begin
        phase[copy] <= increment_sum;
      end else if (start_load) begin
        phase[copy] <= {{8{cordic_angle[23]}}, cordic_angle};
      end else begin
        phase[copy] <= cordic_phase;
      end
    end

    always_ff @(posedge group_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        rate[copy] <= '0;
      end else if (add_load) begin
        rate[copy] <= increment_saturated;
      end else if (start_load) begin
        rate[copy] <= '0;
      end else begin
        rate[copy] <= state_rdata[31:8];
      end
    end
  end

  // RESULT
  // The word is formed from the copy's registers in the cycle after the load, as the shell
  // takes it into out_data. The copy's state and flags hold until its write-back.
  logic [SCHED_COPY_W-1:0] result_copy;
  logic                    result_update;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_copy <= '0;
    end else begin
      result_valid <= control.result_load && copy_valid[control.result_copy];
      if (control.result_load) begin
        result_copy <= control.result_copy;
      end
    end
  end

  assign result_update = !command[result_copy] && !empty[result_copy];

  always_comb begin
    result.flags.command = command[result_copy];
    result.flags.last = context_last[result_copy];
    result.flags.bank = context_bank[result_copy];
    result.flags.fault = result_update && fault[result_copy];
    result.flags.capped = result_update && capped[result_copy];
    result.flags.init = !command[result_copy] && empty[result_copy];
    result.flags.gated = result_update && gated[result_copy];
    result.chirp_count = context_chirp[result_copy];
    result.bin = context_bin[result_copy];
    result.rate = command[result_copy] ? '0 : rate[result_copy];
    result.phase = command[result_copy] ? '0 : phase[result_copy];
  end

  // STATE ROWS FOR THE WRITE-BACK
  // The write data pins are driven from the state registers with no register in between,
  // because the macro samples them late in its write cycle. The copy's state holds until
  // both rows are written.
  logic                    row0_pending;   // row 0 on the write data pins
  logic                    row1_pending;   // row 1 on the write data pins
  logic [SCHED_COPY_W-1:0] row_copy;
  logic                    keep_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_pending <= 1'b0;
      row1_pending <= 1'b0;
      row_copy <= '0;
    end else begin
      row0_pending <= write_load;
      row1_pending <= row0_pending;
      if (write_load) begin
        row_copy <= write_copy;
      end
    end
  end

  assign keep_valid = empty[row_copy] || !(fault[row_copy] || capped[row_copy]);

  always_comb begin
    if (row1_pending) begin
      state_wdata = {phase[row_copy], rate[row_copy], 8'd0};
    end else if (command[row_copy]) begin
      state_wdata = 64'd0;
    end else begin
      state_wdata = {clutter_i[row_copy], clutter_q[row_copy], 15'd0, keep_valid};
    end
  end

  // Write requests, which the shell checks against its own pin registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write_row0 <= 1'b0;
      state_write_row1 <= 1'b0;
      cov_write <= 1'b0;
    end else begin
      state_write_row0 <= write_load && copy_valid[write_copy];
      state_write_row1 <= state_write_row0 && !command[row_copy];
      cov_write <= (write_load && copy_valid[write_copy] && !command[write_copy])
                   || (state_write_row0 && !command[row_copy]);
    end
  end

endmodule
