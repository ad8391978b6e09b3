// Top level of the phase tracker: sample input, dealer, settings, four lanes, merger and register ring.
module ptk_top
  import ptk_pkg::*;
(
  // SAMPLE LINK
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [9:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // RESULT STREAM
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  // Bits 11 to 8 are only connected once the layout flow stitches the top's own chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  localparam int ENTRY_W = LANE_IN_W - SETTINGS_W - 1;

  // Resets
  logic smp_reset_n;
  logic smp_core_reset_n;
  logic smp_input_reset_n;
  logic smp_input_reset_retimed;
  /* verilator lint_off SYNCASYNCNET */
  logic smp_input_sync_reset_n;         // asserted and released on smp_clk edges
  logic core_output_reset_n;            // also retimed for the settings side
  logic core_sync_reset_n;              // asserted and released on core_clk edges
  /* verilator lint_on SYNCASYNCNET */
  logic core_reset_retimed;
  logic core_smp_reset_n;
  logic core_smp_reset_retimed;
  logic core_smp_sync_reset_n;
  logic fifo_read_reset_n;
  logic link_reset_n;
  logic link_reset_retimed;
  logic link_sync_reset_n;
  logic ring_reset_n;
  logic ring_reset_retimed;
  logic ring_sync_reset_n;

  // Sample FIFOs
  logic [3:0]               fifo_write;
  logic [ENTRY_W-1:0]       fifo_write_data;
  logic [3:0]               fifo_full;
  logic [3:0]               fifo_almost_full;
  logic [3:0]               fifo_read;
  logic [3:0][ENTRY_W-1:0]  fifo_read_data;
  logic [3:0]               fifo_empty;
  logic [3:0][3:0]          fifo_read_pointer;
  logic [3:0][3:0]          fifo_write_pointer;

  // Bank swap
  logic swap_command;
  logic swap_request;
  logic swap_acknowledge;
  logic active_bank;
  logic swap_pending;
  logic inactive_free;
  logic returned;
  logic returned_bank;
  logic [3:0] taken_bank;

  // Settings
  logic [3:0]            read_request;
  logic [3:0][8:0]       read_address;
  logic [3:0]            read_grant;
  logic [3:0]            read_valid;
  logic [SETTINGS_W-1:0] read_data;
  logic                  settings_request;
  logic                  settings_write;
  logic [9:0]            settings_address;
  logic [31:0]           settings_write_data;
  logic                  settings_done;
  logic [31:0]           settings_read_data;
  logic                  settings_active;
  logic [1:0]            sram_enable;
  logic                  sram_write;
  logic [8:0]            sram_address;
  logic [31:0]           sram_write_data;
  logic [31:0]           sram_read_data0;
  logic [31:0]           sram_read_data1;

  // Commands
  logic             command_request;
  logic [1:0]       command_channel;
  logic [BIN_W-1:0] command_bin;
  logic             command_accept;
  logic             command_done;

  // Lanes
  logic [3:0]                 lane_in_valid;
  lane_in_t [3:0]             lane_in_data;
  logic [3:0]                 lane_in_credit;
  logic [3:0]                 lane_out_valid;
  logic [3:0][LANE_OUT_W-1:0] lane_out_data;
  logic [3:0]                 lane_out_credit;
  logic [3:0]                 lane_ready;
  logic [3:0]                 lane_error;
  logic [F24_W-1:0]           cfg_init_clutter_var;
  logic [F24_W-1:0]           cfg_init_phase_var;
  logic [F24_W-1:0]           cfg_init_rate_var;
  logic [F24_W-1:0]           cfg_cap_clutter;
  logic [F24_W-1:0]           cfg_cap_phase;
  logic [F24_W-1:0]           cfg_cap_rate;
  logic [15:0]                disp_scale;
  logic [15:0]                vel_scale;

  // Ring access
  logic        ring_request;
  logic        ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic [31:0] ring_response_data;
  logic        ring_response_error;
  logic        ring_response_busy;
  logic        access_valid;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        access_busy;

  // SAMPLE DOMAIN RESETS
  // The core reset also reaches this domain, where it holds the FIFO write sides in flush
  // and keeps s_axis_tready low.
  ptk_reset_sync u_smp_reset (
    .clk       (smp_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_reset_n)
  );

  ptk_reset_sync u_smp_core_reset (
    .clk       (smp_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_core_reset_n)
  );

  assign smp_input_reset_n = smp_reset_n && smp_core_reset_n;

  // Only s_axis_tready takes the input reset at once. The skid register and the FIFO write
  // sides take it two plain flops later, so that it asserts on an smp_clk edge and the bank,
  // swap and chirp registers, each of which outlives one of the two resets, never see an
  // input move between edges.
  ptk_sync #(.WIDTH(1)) u_smp_sync_reset (
    .clk   (smp_clk),
    .rst_n (1'b1),
    .d     (smp_input_reset_n),
    .q     (smp_input_reset_retimed)
  );

  ptk_reset_mux u_smp_sync_reset_mux (
    .test_mode  (test_mode),
    .test_rst_n (smp_rst_n && core_rst_n),
    .func_rst_n (smp_input_reset_retimed),
    .rst_n      (smp_input_sync_reset_n)
  );

  // CORE DOMAIN RESETS
  // The lanes and the merger take the core reset at once, so the result stream drops
  // m_axis_tvalid as the reset asserts. Neither feeds the settings macro pins.
  ptk_reset_sync u_core_output_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_output_reset_n)
  );

  // The units in front of the settings macros take that reset two plain flops later, so it
  // asserts as well as releases on a core_clk edge and no register feeding a macro pin
  // changes between edges. The dealer, the settings port and the register file's access
  // logic take it as a synchronous reset.
  ptk_sync #(.WIDTH(1)) u_core_sync_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_output_reset_n),
    .q     (core_reset_retimed)
  );

  ptk_reset_mux u_core_sync_reset_mux (
    .test_mode  (test_mode),
    .test_rst_n (core_rst_n),
    .func_rst_n (core_reset_retimed),
    .rst_n      (core_sync_reset_n)
  );

  // A sample reset reaches the FIFO read sides through two plain flops as well, so the flush
  // asserts on a core_clk edge and the dealer and the bank control never see a read pointer
  // or the empty flag move between edges. The flush comes on the second or third core_clk
  // edge after the reset falls. The write pointers return to zero on the second or third
  // smp_clk edge, at least three core_clk periods after the fall, so the write pointer
  // synchronizer is already held clear when the zero reaches it.
  ptk_reset_sync u_core_smp_reset (
    .clk       (core_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_smp_reset_n)
  );

  ptk_sync #(.WIDTH(1)) u_core_smp_sync_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_smp_reset_n),
    .q     (core_smp_reset_retimed)
  );

  ptk_reset_mux u_core_smp_sync_reset_mux (
    .test_mode  (test_mode),
    .test_rst_n (smp_rst_n),
    .func_rst_n (core_smp_reset_retimed),
    .rst_n      (core_smp_sync_reset_n)
  );
  assign fifo_read_reset_n = core_sync_reset_n && core_smp_sync_reset_n;

  // The ring handshake's core side is reset only when both the core and the ring are in
  // reset, so it still answers a ring access while the core alone is in reset. It feeds the
  // register file's access logic, so its reset is retimed in the same way.
  ptk_reset_sync u_link_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n || ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_n)
  );

  ptk_sync #(.WIDTH(1)) u_link_sync_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (link_reset_n),
    .q     (link_reset_retimed)
  );

  ptk_reset_mux u_link_sync_reset_mux (
    .test_mode  (test_mode),
    .test_rst_n (core_rst_n || ring_rst_n),
    .func_rst_n (link_reset_retimed),
    .rst_n      (link_sync_reset_n)
  );

  // RING DOMAIN RESET
  // The ring node takes its reset two plain flops later, so that it asserts on a ring_clk
  // edge and the forwarding stage and the held access, which have no reset, never see a
  // parser output move between edges.
  ptk_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  ptk_sync #(.WIDTH(1)) u_ring_sync_reset (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_reset_n),
    .q     (ring_reset_retimed)
  );

  ptk_reset_mux u_ring_sync_reset_mux (
    .test_mode  (test_mode),
    .test_rst_n (ring_rst_n),
    .func_rst_n (ring_reset_retimed),
    .rst_n      (ring_sync_reset_n)
  );

  // SAMPLE INPUT
  ptk_sample_input u_sample_input (
    .clk              (smp_clk),
    .rst_n            (smp_input_reset_n),
    .sync_rst_n       (smp_input_sync_reset_n),
    .chirp_rst_n      (smp_reset_n),
    .bank_rst_n       (smp_core_reset_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .lane_ready       (lane_ready),
    .swap_request     (swap_request),
    .swap_acknowledge (swap_acknowledge),
    .fifo_full        (fifo_full),
    .fifo_almost_full (fifo_almost_full),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_write_data)
  );

  // SAMPLE FIFOS
  for (genvar c = 0; c < 4; c++) begin : g_channel
    ptk_cdc_fifo #(.WIDTH(ENTRY_W), .DEPTH(8)) u_fifo (
      .scan_en          (scan_en),
      .wr_clk           (smp_clk),
      .wr_rst_n         (smp_input_sync_reset_n),
      .wr_en            (fifo_write[c]),
      .wr_data          (fifo_write_data),
      .wr_full          (fifo_full[c]),
      .wr_almost_full   (fifo_almost_full[c]),
      .rd_clk           (core_clk),
      .rd_rst_n         (fifo_read_reset_n),
      .rd_en            (fifo_read[c]),
      .rd_data          (fifo_read_data[c]),
      .rd_empty         (fifo_empty[c]),
      .rd_pointer       (fifo_read_pointer[c]),
      .rd_write_pointer (fifo_write_pointer[c])
    );

    assign taken_bank[c] = fifo_read_data[c][ENTRY_W-1];
  end

  // DEALER
  ptk_dealer u_dealer (
    .clk             (core_clk),
    .sync_rst_n      (core_sync_reset_n),
    .scan_en         (scan_en),
    .fifo_empty      (fifo_empty),
    .fifo_data       (fifo_read_data),
    .fifo_read       (fifo_read),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .command_request (command_request),
    .command_channel (command_channel),
    .command_bin     (command_bin),
    .command_accept  (command_accept),
    .in_credit       (lane_in_credit),
    .in_valid        (lane_in_valid),
    .in_data         (lane_in_data)
  );

  // SETTINGS
  ptk_settings u_settings (
    .clk             (core_clk),
    .sync_rst_n      (core_sync_reset_n),
    .scan_en         (scan_en),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .ring_request    (settings_request),
    .ring_write      (settings_write),
    .ring_address    (settings_address),
    .ring_write_data (settings_write_data),
    .ring_done       (settings_done),
    .ring_read_data  (settings_read_data),
    .ring_active     (settings_active),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data0 (sram_read_data0),
    .sram_read_data1 (sram_read_data1)
  );

  // The capture registers take the ring handshake's reset, so that a ring read already on the
  // pins keeps its data through a core reset.
  ptk_sram_512x32 u_set0 (
    .clk        (core_clk),
    .rst_n      (link_sync_reset_n),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data0)
  );

  ptk_sram_512x32 u_set1 (
    .clk        (core_clk),
    .rst_n      (link_sync_reset_n),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data1)
  );

  // BANK CONTROL
  ptk_bank_control u_bank_control (
    .clk                (core_clk),
    .rst_n              (core_sync_reset_n),
    .swap_command       (swap_command),
    .swap_request       (swap_request),
    .swap_acknowledge   (swap_acknowledge),
    .fifo_read_pointer  (fifo_read_pointer),
    .fifo_write_pointer (fifo_write_pointer),
    .fifo_empty         (fifo_empty),
    .taken              (fifo_read),
    .taken_bank         (taken_bank),
    .returned           (returned),
    .returned_bank      (returned_bank),
    .active_bank        (active_bank),
    .swap_pending       (swap_pending),
    .inactive_free      (inactive_free)
  );

  // LANES
  ptk_lane u_lane0 (
    .core_clk             (core_clk),
    .lane_rst_n           (core_output_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[1:0]),
    .scan_out             (scan_out[1:0]),
    .in_valid             (lane_in_valid[0]),
    .in_data              (lane_in_data[0]),
    .in_credit            (lane_in_credit[0]),
    .out_valid            (lane_out_valid[0]),
    .out_data             (lane_out_data[0]),
    .out_credit           (lane_out_credit[0]),
    .cfg_init_clutter_var (cfg_init_clutter_var),
    .cfg_init_phase_var   (cfg_init_phase_var),
    .cfg_init_rate_var    (cfg_init_rate_var),
    .cfg_cap_clutter      (cfg_cap_clutter),
    .cfg_cap_phase        (cfg_cap_phase),
    .cfg_cap_rate         (cfg_cap_rate),
    .lane_ready           (lane_ready[0]),
    .lane_error           (lane_error[0])
  );

  ptk_lane u_lane1 (
    .core_clk             (core_clk),
    .lane_rst_n           (core_output_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[3:2]),
    .scan_out             (scan_out[3:2]),
    .in_valid             (lane_in_valid[1]),
    .in_data              (lane_in_data[1]),
    .in_credit            (lane_in_credit[1]),
    .out_valid            (lane_out_valid[1]),
    .out_data             (lane_out_data[1]),
    .out_credit           (lane_out_credit[1]),
    .cfg_init_clutter_var (cfg_init_clutter_var),
    .cfg_init_phase_var   (cfg_init_phase_var),
    .cfg_init_rate_var    (cfg_init_rate_var),
    .cfg_cap_clutter      (cfg_cap_clutter),
    .cfg_cap_phase        (cfg_cap_phase),
    .cfg_cap_rate         (cfg_cap_rate),
    .lane_ready           (lane_ready[1]),
    .lane_error           (lane_error[1])
  );

  ptk_lane u_lane2 (
    .core_clk             (core_clk),
    .lane_rst_n           (core_output_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[5:4]),
    .scan_out             (scan_out[5:4]),
    .in_valid             (lane_in_valid[2]),
    .in_data              (lane_in_data[2]),
    .in_credit            (lane_in_credit[2]),
    .out_valid            (lane_out_valid[2]),
    .out_data             (lane_out_data[2]),
    .out_credit           (lane_out_credit[2]),
    .cfg_init_clutter_var (cfg_init_clutter_var),
    .cfg_init_phase_var   (cfg_init_phase_var),
    .cfg_init_rate_var    (cfg_init_rate_var),
    .cfg_cap_clutter      (cfg_cap_clutter),
    .cfg_cap_phase        (cfg_cap_phase),
    .cfg_cap_rate         (cfg_cap_rate),
    .lane_ready           (lane_ready[2]),
    .lane_error           (lane_error[2])
  );

  ptk_lane u_lane3 (
    .core_clk             (core_clk),
    .lane_rst_n           (core_output_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[7:6]),
    .scan_out             (scan_out[7:6]),
    .in_valid             (lane_in_valid[3]),
    .in_data              (lane_in_data[3]),
    .in_credit            (lane_in_credit[3]),
    .out_valid            (lane_out_valid[3]),
    .out_data             (lane_out_data[3]),
    .out_credit           (lane_out_credit[3]),
    .cfg_init_clutter_var (cfg_init_clutter_var),
    .cfg_init_phase_var   (cfg_init_phase_var),
    .cfg_init_rate_var    (cfg_init_rate_var),
    .cfg_cap_clutter      (cfg_cap_clutter),
    .cfg_cap_phase        (cfg_cap_phase),
    .cfg_cap_rate         (cfg_cap_rate),
    .lane_ready           (lane_ready[3]),
    .lane_error           (lane_error[3])
  );

  // The layout flow stitches and rewires the top's own chains
  assign scan_out[11:8] = 4'b0000;

  // MERGER
  ptk_merger u_merger (
    .clk           (core_clk),
    .rst_n         (core_output_reset_n),
    .scan_en       (scan_en),
    .out_valid     (lane_out_valid),
    .out_data      (lane_out_data),
    .out_credit    (lane_out_credit),
    .disp_scale    (disp_scale),
    .vel_scale     (vel_scale),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .command_done  (command_done),
    .returned      (returned),
    .returned_bank (returned_bank)
  );

  // REGISTERS
  ptk_registers u_registers (
    .clk                  (core_clk),
    .rst_n                (core_sync_reset_n),
    .sync_rst_n           (core_sync_reset_n),
    .access_valid         (access_valid),
    .access_write         (ring_request_write),
    .access_address       (ring_request_address),
    .access_data          (ring_request_data),
    .access_done          (access_done),
    .access_read_data     (access_read_data),
    .access_error         (access_error),
    .access_busy          (access_busy),
    .settings_request     (settings_request),
    .settings_write       (settings_write),
    .settings_address     (settings_address),
    .settings_write_data  (settings_write_data),
    .settings_done        (settings_done),
    .settings_read_data   (settings_read_data),
    .settings_active      (settings_active),
    .swap_command         (swap_command),
    .active_bank          (active_bank),
    .swap_pending         (swap_pending),
    .inactive_free        (inactive_free),
    .command_request      (command_request),
    .command_channel      (command_channel),
    .command_bin          (command_bin),
    .command_accept       (command_accept),
    .command_done         (command_done),
    .lane_ready           (lane_ready),
    .lane_error           (lane_error),
    .disp_scale           (disp_scale),
    .vel_scale            (vel_scale),
    .cfg_init_clutter_var (cfg_init_clutter_var),
    .cfg_init_phase_var   (cfg_init_phase_var),
    .cfg_init_rate_var    (cfg_init_rate_var),
    .cfg_cap_clutter      (cfg_cap_clutter),
    .cfg_cap_phase        (cfg_cap_phase),
    .cfg_cap_rate         (cfg_cap_rate)
  );

  // RING
  ptk_ring_handshake u_ring_handshake (
    .clk              (core_clk),
    .rst_n            (link_sync_reset_n),
    .core_running     (core_sync_reset_n),
    .request          (ring_request),
    .acknowledge      (ring_acknowledge),
    .response_data    (ring_response_data),
    .response_error   (ring_response_error),
    .response_busy    (ring_response_busy),
    .access_valid     (access_valid),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .access_error     (access_error),
    .access_busy      (access_busy)
  );

  ptk_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_sync_reset_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .response_data   (ring_response_data),
    .response_error  (ring_response_error),
    .response_busy   (ring_response_busy)
  );

endmodule
