// Iterative CORDIC with two micro-rotations a cycle, in rotation or vectoring mode.
module ptk_cordic (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               vectoring,
  input  logic signed [31:0] phase,          // predicted phase
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic signed [21:0] x,
  output logic signed [21:0] y,
  output logic [23:0]        angle,
  output logic [1:0]         quadrant
);

  localparam logic signed [19:0] GAIN_START = 20'sd159188;  // 2^18 / 1.646760258

  // ANGLE TABLE
  function automatic logic [23:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0: return 24'd2097152;
      4'd1: return 24'd1238021;
      4'd2: return 24'd654136;
      4'd3: return 24'd332050;
      4'd4: return 24'd166669;
      4'd5: return 24'd83416;
      4'd6: return 24'd41718;
      4'd7: return 24'd20860;
      4'd8: return 24'd10430;
      4'd9: return 24'd5215;
      4'd10: return 24'd2608;
      4'd11: return 24'd1304;
      4'd12: return 24'd652;
      4'd13: return 24'd326;
      4'd14: return 24'd163;
      default: return 24'd81;
    endcase
  endfunction

  // START VALUES
  logic [23:0]        turn;
  logic signed [19:0] vector_x;
  logic signed [19:0] vector_y;

  assign turn = phase[23:0] + 24'h200000;
  assign vector_x = 20'(sample_i) <<< 2;
  assign vector_y = 20'(sample_q) <<< 2;

  // DATAPATH WIDTH
  // x and y never exceed 305,250 in magnitude, a full-scale sample times the CORDIC gain, so
  // 20 bits hold them exactly. The ports keep 22 bits.
  logic signed [19:0] x_state;
  logic signed [19:0] y_state;

  assign x = 22'(x_state);
  assign y = 22'(y_state);

  // MICRO-ROTATIONS
  logic [2:0]         step;
  logic               running;
  logic               mode_vector;
  logic signed [19:0] x_mid;
  logic signed [19:0] y_mid;
  logic [23:0]        z_mid;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic [23:0]        z_next;

  // Rotation turns toward z = 0 and vectoring toward y = 0; both share one datapath.
  function automatic logic [63:0] rotate(input logic signed [19:0] x_in, input logic signed [19:0] y_in,
                                         input logic [23:0] z_in, input logic [3:0] index,
                                         input logic vector_mode);
    logic toward;
    logic signed [19:0] x_out;
    logic signed [19:0] y_out;
    logic [23:0] z_out;
    toward = vector_mode ? y_in[19] : !z_in[23];
    if (toward) begin
      x_out = x_in - (y_in >>> index);
      y_out = y_in + (x_in >>> index);
      z_out = z_in - arctangent(index);
    end else begin
      x_out = x_in + (y_in >>> index);
      y_out = y_in - (x_in >>> index);
      z_out = z_in + arctangent(index);
    end
    return {x_out, y_out, z_out};
  endfunction

  logic [23:0] z_unused;
  logic        second_toward;
  logic [23:0] first_angle;
  logic [23:0] z_toward;
  logic [23:0] z_away;

  assign {x_mid, y_mid, z_mid} = rotate(x_state, y_state, angle, {step, 1'b0}, mode_vector);
  assign {x_next, y_next, z_unused} = rotate(x_mid, y_mid, z_mid, {step, 1'b1}, mode_vector);

  // The angle after both steps is formed from the register in one sum for each second
  // direction, so that the sign of z_mid only selects and is not followed by another add.
  assign second_toward = mode_vector ? y_mid[19] : !z_mid[23];
  assign first_angle = (mode_vector ? y_state[19] : !angle[23]) ? -arctangent({step, 1'b0}) : arctangent({step, 1'b0});
  assign z_toward = angle + first_angle - arctangent({step, 1'b1});
  assign z_away = angle + first_angle + arctangent({step, 1'b1});
  assign z_next = second_toward ? z_toward : z_away;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_state <= '0;
      y_state <= '0;
      angle <= '0;
      quadrant <= '0;
      step <= '0;
      running <= 1'b0;
      mode_vector <= 1'b0;
    end else if (start) begin
      step <= '0;
      running <= 1'b1;
      mode_vector <= vectoring;
      if (vectoring) begin
        quadrant <= 2'd0;
        if (vector_x < 0) begin
          x_state <= -vector_x;
          y_state <= -vector_y;
          angle <= 24'h800000;
        end else begin
          x_state <= vector_x;
          y_state <= vector_y;
          angle <= 24'd0;
        end
      end else begin
        quadrant <= turn[23:22];
        x_state <= GAIN_START;
        y_state <= '0;
        angle <= {2'b00, turn[21:0]} - 24'h200000;
      end
    end else if (running) begin
      step <= step + 3'd1;
      running <= step != 3'd7;
      x_state <= x_next;
      y_state <= y_next;
      angle <= z_next;
    end
  end

endmodule
