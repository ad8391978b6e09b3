// Register file of the core domain, serving ring accesses to the registers and the settings memory.
module ptk_registers
  import ptk_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sync_rst_n,       // core reset, asserted and released on clk edges

  // ACCESS FROM THE RING HANDSHAKE, fields held while it runs
  input  logic               access_valid,      // one-cycle start
  input  logic               access_write,
  input  logic [15:0]        access_address,
  input  logic [31:0]        access_data,
  output logic               access_done,
  output logic [31:0]        access_read_data,
  output logic               access_error,
  output logic               access_busy,

  // SETTINGS PORT
  output logic               settings_request,
  output logic               settings_write,
  output logic [9:0]         settings_address,
  output logic [31:0]        settings_write_data,
  input  logic               settings_done,
  input  logic [31:0]        settings_read_data,
  input  logic               settings_active,   // issued to the macro pins, until done

  // BANK CONTROL
  output logic               swap_command,
  input  logic               active_bank,
  input  logic               swap_pending,
  input  logic               inactive_free,

  // EMPTY-BIN COMMAND
  output logic               command_request,
  output logic [1:0]         command_channel,
  output logic [BIN_W-1:0]   command_bin,
  input  logic               command_accept,
  input  logic               command_done,

  // LANES
  input  logic [3:0]         lane_ready,
  input  logic [3:0]         lane_error,
  output logic [15:0]        disp_scale,
  output logic [15:0]        vel_scale,
  output logic [F24_W-1:0]   cfg_init_clutter_var,
  output logic [F24_W-1:0]   cfg_init_phase_var,
  output logic [F24_W-1:0]   cfg_init_rate_var,
  output logic [F24_W-1:0]   cfg_cap_clutter,
  output logic [F24_W-1:0]   cfg_cap_phase,
  output logic [F24_W-1:0]   cfg_cap_rate
);

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL          = 16'h0001;
  localparam logic [15:0] ADDR_STATUS           = 16'h0002;
  localparam logic [15:0] ADDR_SCALE            = 16'h0003;
  localparam logic [15:0] ADDR_INIT_CLUTTER_VAR = 16'h0004;
  localparam logic [15:0] ADDR_INIT_PHASE_VAR   = 16'h0005;
  localparam logic [15:0] ADDR_INIT_RATE_VAR    = 16'h0006;
  localparam logic [15:0] ADDR_CAP_CLUTTER      = 16'h0007;
  localparam logic [15:0] ADDR_CAP_PHASE        = 16'h0008;
  localparam logic [15:0] ADDR_CAP_RATE         = 16'h0009;
  localparam logic [15:0] ADDR_EMPTY_BIN        = 16'h000A;
  localparam logic [5:0]  SETTINGS_PAGE         = 6'b000100;  // 0x1000 to 0x13FF

  localparam logic [31:0] BLOCK_ID = 32'h50544B01;

  logic [3:0]  lane_ready_q;
  logic [3:0]  lane_error_q;
  logic        command_running;
  logic        is_register;
  logic        is_settings;
  logic        settings_refused;
  logic [31:0] status;
  logic [31:0] register_value;

  // DECODE
  assign is_register = (access_address <= ADDR_EMPTY_BIN);
  assign is_settings = (access_address[15:10] == SETTINGS_PAGE);

  // Settings writes go only to the inactive bank, and only once it has drained
  assign settings_refused = access_write && ((access_address[9] == active_bank) || !inactive_free);

  assign status = {19'd0, command_running, lane_error_q, lane_ready_q, 1'b0, inactive_free, swap_pending, active_bank};

  always_comb begin
    case (access_address)
      ADDR_ID:               register_value = BLOCK_ID;
      ADDR_STATUS:           register_value = status;
      ADDR_SCALE:            register_value = {vel_scale, disp_scale};
      ADDR_INIT_CLUTTER_VAR: register_value = {8'd0, cfg_init_clutter_var};
      ADDR_INIT_PHASE_VAR:   register_value = {8'd0, cfg_init_phase_var};
      ADDR_INIT_RATE_VAR:    register_value = {8'd0, cfg_init_rate_var};
      ADDR_CAP_CLUTTER:      register_value = {8'd0, cfg_cap_clutter};
      ADDR_CAP_PHASE:        register_value = {8'd0, cfg_cap_phase};
      ADDR_CAP_RATE:         register_value = {8'd0, cfg_cap_rate};
      default:               register_value = 32'd0;
    endcase
  end

  assign swap_command = access_valid && access_write && is_register
                        && (access_address == ADDR_CONTROL) && access_data[0];

  // SETTINGS PORT
  assign settings_write = access_write;
  assign settings_address = access_address[9:0];
  assign settings_write_data = access_data;

  // ACCESS
  // The access and command requests feed the settings macros' pins, so their reset takes
  // effect on a clock edge only. A settings access already on the pins completes as usual,
  // at most two cycles into the reset. One that the reset stops before the pins has changed
  // nothing and ends with the error bit at the first reset edge.
  always_ff @(posedge clk) begin
    if (!sync_rst_n && !settings_active) begin
      settings_request <= 1'b0;
      access_done <= settings_request;
      access_read_data <= '0;
      access_error <= settings_request;
      access_busy <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_valid) begin
        access_read_data <= '0;
        access_error <= 1'b0;
        access_busy <= 1'b0;
        if (is_register) begin
          access_done <= 1'b1;
          access_busy <= access_write && (access_address == ADDR_EMPTY_BIN) && command_running;
          if (!access_write) begin
            access_read_data <= register_value;
          end
        end else if (is_settings) begin
          if (settings_refused) begin
            access_done <= 1'b1;
            access_busy <= 1'b1;
          end else begin
            settings_request <= 1'b1;
          end
        end else begin
          access_done <= 1'b1;
          access_error <= 1'b1;
        end
      end else if (settings_request && settings_done) begin
        settings_request <= 1'b0;
        access_done <= 1'b1;
        if (!access_write) begin
          access_read_data <= settings_read_data;
        end
      end
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_scale <= 16'h0001;
      vel_scale <= 16'h0001;
      cfg_init_clutter_var <= 24'h520000;
      cfg_init_phase_var <= 24'h3E0000;
      cfg_init_rate_var <= 24'h380000;
      cfg_cap_clutter <= 24'h600000;
      cfg_cap_phase <= 24'h400000;
      cfg_cap_rate <= 24'h3C0000;
    end else if (access_valid && access_write) begin
      case (access_address)
        ADDR_SCALE: begin
          disp_scale <= access_data[15:0];
          vel_scale <= access_data[31:16];
        end
        ADDR_INIT_CLUTTER_VAR: cfg_init_clutter_var <= access_data[23:0];
        ADDR_INIT_PHASE_VAR:   cfg_init_phase_var <= access_data[23:0];
        ADDR_INIT_RATE_VAR:    cfg_init_rate_var <= access_data[23:0];
        ADDR_CAP_CLUTTER:      cfg_cap_clutter <= access_data[23:0];
        ADDR_CAP_PHASE:        cfg_cap_phase <= access_data[23:0];
        ADDR_CAP_RATE:         cfg_cap_rate <= access_data[23:0];
        default: ;
      endcase
    end
  end

  // EMPTY-BIN COMMAND
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      command_running <= 1'b0;
      command_request <= 1'b0;
      command_channel <= '0;
      command_bin <= '0;
    end else begin
      if (access_valid && access_write && (access_address == ADDR_EMPTY_BIN) && !command_running) begin
        command_running <= 1'b1;
        command_request <= 1'b1;
        command_channel <= access_data[9:8];
        command_bin <= access_data[7:0];
      end else begin
        if (command_accept) begin
          command_request <= 1'b0;
        end
        if (command_done) begin
          command_running <= 1'b0;
        end
      end
    end
  end

  // LANE STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready_q <= '0;
      lane_error_q <= '0;
    end else begin
      lane_ready_q <= lane_ready;
      lane_error_q <= lane_error;
    end
  end

endmodule
