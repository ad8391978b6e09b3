// Lane partition: input FIFO, modulo-slot issue, memories and the update engine.
module ptk_lane import ptk_pkg::*; #(
  parameter int COLUMNS = 3,
  parameter int CREDIT_WINDOW = 3  // cycles in which the dealer may answer a credit, at least 3
) (
  input  logic        core_clk,
  input  logic        lane_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        in_valid,
  input  lane_in_t    in_data,
  output logic        in_credit,

  output logic        out_valid,
  output lane_out_t   out_data,
  input  logic        out_credit,

  input  logic [23:0] cfg_init_clutter_var,
  input  logic [23:0] cfg_init_phase_var,
  input  logic [23:0] cfg_init_rate_var,
  input  logic [23:0] cfg_cap_clutter,
  input  logic [23:0] cfg_cap_phase,
  input  logic [23:0] cfg_cap_rate,

  output logic        lane_ready,
  output logic        lane_error
);

  localparam int FLIGHT = (ptk_schedule_pkg::SCHED_LATENCY + ptk_schedule_pkg::SCHED_II - 1)
                        / ptk_schedule_pkg::SCHED_II;

  // Scan chains are stitched in the layout, which connects scan_in and drives scan_out.
  assign scan_out = 2'b00;

  // RESET
  logic rst_n;

  ptk_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (lane_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // INITIALIZATION SWEEP
  logic             sweep_write;
  logic [BIN_W-1:0] sweep_bin;

  ptk_lane_sweep u_sweep (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sweep_write (sweep_write),
    .sweep_bin   (sweep_bin),
    .lane_ready  (lane_ready)
  );

  // INPUT FIFO
  logic                         accept;
  logic                         issue_now;
  logic [FLIGHT-1:0]            flight_valid;
  logic [FLIGHT-1:0][BIN_W-1:0] flight_bin;
  logic                         head_ready;
  logic [BIN_W-1:0]             head_bin;
  logic                         head_command;
  lane_in_t                     issue_entry;
  logic [1:0]                   fifo_count;

  ptk_lane_input_fifo #(.FLIGHT(FLIGHT)) u_fifo (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (accept),
    .write_data   (in_data),
    .pop          (issue_now),
    .flight_valid (flight_valid),
    .flight_bin   (flight_bin),
    .head_ready   (head_ready),
    .head_bin     (head_bin),
    .head_command (head_command),
    .issue_entry  (issue_entry),
    .count        (fifo_count)
  );

  // ISSUE AND CREDITS
  logic             issue;
  logic             result_valid;
  logic             access_read;
  logic             access_state_write;
  logic             access_cov_write;
  logic             access_row;
  logic [BIN_W-1:0] access_bin;

  ptk_lane_issue #(
    .CREDIT_WINDOW (CREDIT_WINDOW),
    .FLIGHT        (FLIGHT)
  ) u_issue (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .lane_ready         (lane_ready),
    .in_valid           (in_valid),
    .in_credit          (in_credit),
    .accept             (accept),
    .fifo_count         (fifo_count),
    .head_ready         (head_ready),
    .head_bin           (head_bin),
    .head_command       (head_command),
    .issue_now          (issue_now),
    .issue              (issue),
    .result_valid       (result_valid),
    .out_credit         (out_credit),
    .lane_error         (lane_error),
    .flight_valid       (flight_valid),
    .flight_bin         (flight_bin),
    .access_read        (access_read),
    .access_state_write (access_state_write),
    .access_cov_write   (access_cov_write),
    .access_row         (access_row),
    .access_bin         (access_bin)
  );

  // MEMORIES
  logic [63:0]    state_rdata;
  logic [63:0]    cov0_rdata;
  logic [63:0]    cov1_rdata;
  logic [63:0]    state_wdata;
  logic [63:0]    cov0_wdata;
  logic [63:0]    cov1_wdata;
  logic           state_write_row0;
  logic           state_write_row1;
  logic           cov_write;
  logic           state_enable;
  logic           state_write;
  logic           cov_enable;
  logic           cov_write_pin;
  logic [BIN_W:0] address;
  logic [63:0]    state_write_data;

  ptk_lane_sram_control u_sram_control (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .sweep_write        (sweep_write),
    .sweep_bin          (sweep_bin),
    .access_read        (access_read),
    .access_state_write (access_state_write),
    .access_cov_write   (access_cov_write),
    .access_row         (access_row),
    .access_bin         (access_bin),
    .state_wdata        (state_wdata),
    .state_row0_request (state_write_row0),
    .state_row1_request (state_write_row1),
    .cov_request        (cov_write),
    .state_enable       (state_enable),
    .state_write        (state_write),
    .cov_enable         (cov_enable),
    .cov_write          (cov_write_pin),
    .address            (address),
    .state_write_data   (state_write_data)
  );

  ptk_sram_512x64 u_state (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (state_enable),
    .write      (state_write),
    .address    (address),
    .write_data (state_write_data),
    .read_data  (state_rdata)
  );

  ptk_sram_512x64 u_cov0 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (cov_enable),
    .write      (cov_write_pin),
    .address    (address),
    .write_data (cov0_wdata),
    .read_data  (cov0_rdata)
  );

  ptk_sram_512x64 u_cov1 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (cov_enable),
    .write      (cov_write_pin),
    .address    (address),
    .write_data (cov1_wdata),
    .read_data  (cov1_rdata)
  );

  // ENGINE
  lane_out_t result;

  ptk_ekf_engine #(.COLUMNS(COLUMNS)) u_engine (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .issue                (issue),
    .issue_entry          (issue_entry),
    .state_rdata          (state_rdata),
    .cov0_rdata           (cov0_rdata),
    .cov1_rdata           (cov1_rdata),
    .cfg_init_clutter_var (cfg_init_clutter_var),
    .cfg_init_phase_var   (cfg_init_phase_var),
    .cfg_init_rate_var    (cfg_init_rate_var),
    .cfg_cap_clutter      (cfg_cap_clutter),
    .cfg_cap_phase        (cfg_cap_phase),
    .cfg_cap_rate         (cfg_cap_rate),
    .state_wdata          (state_wdata),
    .cov0_wdata           (cov0_wdata),
    .cov1_wdata           (cov1_wdata),
    .state_write_row0     (state_write_row0),
    .state_write_row1     (state_write_row1),
    .cov_write            (cov_write),
    .result_valid         (result_valid),
    .result               (result)
  );

  // RESULT REGISTER
  logic result_clk;

  ptk_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= result;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_valid;
    end
  end

endmodule
