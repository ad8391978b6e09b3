// f24 to two's complement fixed point, rounded half away from zero and saturated to 24 or 32 bits.
module ptk_float_to_fixed (
  input  logic [23:0]        value,
  input  logic [4:0]         fraction_bits,
  input  logic               wide,             // 32-bit result, else 24-bit
  output logic signed [31:0] result
);

  logic        sign;
  logic        zero;
  logic [16:0] mantissa;
  logic signed [8:0] shift;                    // value times 2^frac is mantissa times 2^shift
  logic        beyond;
  logic [17:0] rounded;
  logic [31:0] magnitude;
  logic [31:0] limit;

  assign sign = value[23];
  assign zero = value[22:16] == 7'd0;
  assign mantissa = {1'b1, value[15:0]};
  assign shift = 9'({2'b00, value[22:16]}) - 9'sd80 + 9'({4'd0, fraction_bits});
  assign limit = wide ? 32'h7FFF_FFFF : 32'h007F_FFFF;

  // A shift of 16 or more gives 2^32 or more, past both limits, so the magnitude needs 32 bits.
  always_comb begin
    beyond = 1'b0;
    rounded = 18'd0;
    if (shift > 9'sd15) begin
      beyond = 1'b1;
      magnitude = 32'd0;
    end else if (shift >= 0) begin
      magnitude = {15'd0, mantissa} << shift[3:0];
    end else if (shift < -9'sd17) begin
      magnitude = 32'd0;
    end else begin
      rounded = ({1'b0, mantissa} + (18'd1 << (6'(-shift) - 6'd1))) >> 6'(-shift);
      magnitude = {14'd0, rounded};
    end
  end

  // Saturate by magnitude; the negative limit is one more than the positive one.
  always_comb begin
    if (zero) begin
      result = 32'sd0;
    end else if (!sign) begin
      result = (beyond || magnitude > limit) ? $signed(limit) : $signed(magnitude);
    end else begin
      result = (beyond || magnitude > limit + 32'd1) ? -$signed(limit + 32'd1) : -$signed(magnitude);
    end
  end

endmodule
