// Multiplier column: operand select with bypass, then the f24 multiply-add in three stages.
module ptk_column
  import ptk_pkg::*;
  import ptk_schedule_pkg::*;
#(
  parameter int COLUMNS = 4,
  parameter int COLUMN = 0
) (
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  column_control_t                     control,
  input  logic                                kill,        // clear operand a for a held update
  input  logic [23:0]                         entry_a,
  input  logic [23:0]                         entry_b,
  input  logic [23:0]                         entry_c,
  input  logic [COLUMNS+SCHED_STATE_BUSES-1:0][23:0] sources,
  output logic [23:0]                         result
);

  localparam int SOURCES = COLUMNS + SCHED_STATE_BUSES;

  // OPERAND SELECT
  // Only the select codes that the schedule gives this operand are decoded. An entry code
  // matches none of them and takes the register file's word.
  function automatic logic [23:0] pick(input logic [SCHED_OPERAND_W-1:0] select, input int operand,
                                       input logic [23:0] entry,
                                       input logic [SOURCES-1:0][23:0] buses);
    logic [23:0] value;
    value = entry;
    for (int index = 0; index < SOURCES; index++) begin
      if (SCHED_OPERAND_SELECTS[COLUMN][operand][SELECT_COLUMN + index]
          && int'(select) == SELECT_COLUMN + index) begin
        value = buses[index];
      end
    end
    if (SCHED_OPERAND_SELECTS[COLUMN][operand][SELECT_ZERO] && int'(select) == SELECT_ZERO) begin
      value = F24_ZERO;
    end
    if (SCHED_OPERAND_SELECTS[COLUMN][operand][SELECT_ONE] && int'(select) == SELECT_ONE) begin
      value = F24_ONE;
    end
    if (SCHED_OPERAND_SELECTS[COLUMN][operand][SELECT_TWO] && int'(select) == SELECT_TWO) begin
      value = F24_TWO;
    end
    if (SCHED_OPERAND_SELECTS[COLUMN][operand][SELECT_TWO_PI] && int'(select) == SELECT_TWO_PI) begin
      value = F24_TWO_PI;
    end
    if (SCHED_OPERAND_SELECTS[COLUMN][operand][SELECT_FLOOR] && int'(select) == SELECT_FLOOR) begin
      value = F24_FLOOR;
    end
    return value;
  endfunction

  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [23:0] operand_c;

  assign operand_a = kill ? F24_ZERO : pick(control.a_operand, 0, entry_a, sources);
  assign operand_b = pick(control.b_operand, 1, entry_b, sources);
  assign operand_c = pick(control.c_operand, 2, entry_c, sources);

  // STAGE 1: PRODUCT AND ADDEND ALIGNMENT
  // The product exponent is known before the product, so the addend is aligned here in
  // parallel with the array, and only a product with the smaller exponent waits for stage 2.
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        product_zero;
  logic [16:0] a_mantissa;
  logic [16:0] b_mantissa;
  logic [32:0] addend_full;
  logic signed [8:0] difference;       // product LSB exponent minus addend LSB exponent
  logic signed [8:0] distance;
  logic [32:0] addend_aligned;
  logic [5:0]  product_shift;
  logic        product_lost;
  logic signed [8:0] sum_exponent;

  assign a_zero = operand_a[22:16] == 7'd0;
  assign b_zero = operand_b[22:16] == 7'd0;
  assign c_zero = operand_c[22:16] == 7'd0;
  assign product_zero = a_zero | b_zero;
  assign a_mantissa = {1'b1, operand_a[15:0]};
  assign b_mantissa = {1'b1, operand_b[15:0]};
  assign addend_full = {1'b1, operand_c[15:0], 16'd0};

  assign difference = $signed({2'b00, operand_a[22:16]}) + $signed({2'b00, operand_b[22:16]})
                      - $signed({2'b00, operand_c[22:16]}) - 9'sd64;
  assign distance = (product_zero || c_zero) ? 9'sd0 : difference;

  always_comb begin
    addend_aligned = addend_full;
    product_shift = 6'd0;
    product_lost = 1'b0;
    if (c_zero) begin
      addend_aligned = 33'd0;
    end else if (distance > 9'sd32) begin
      addend_aligned = 33'd0;
    end else if (distance > 9'sd0) begin
      addend_aligned = addend_full >> distance[5:0];
    end
    if (distance < -9'sd33) begin
      product_lost = 1'b1;
    end else if (distance < 9'sd0) begin
      product_shift = 6'(-distance);
    end
  end

  // Exponent of the sum, as the LSB exponent of the wider term plus 98 (bias and scale)
  always_comb begin
    if (product_zero) begin
      sum_exponent = $signed({2'b00, operand_c[22:16]}) + 9'sd2;
    end else if (distance >= 9'sd0) begin
      sum_exponent = $signed({2'b00, operand_a[22:16]}) + $signed({2'b00, operand_b[22:16]}) - 9'sd62;
    end else begin
      sum_exponent = $signed({2'b00, operand_c[22:16]}) + 9'sd2;
    end
  end

  logic [33:0] s1_product;
  logic        s1_product_sign;
  logic        s1_product_zero;
  logic [5:0]  s1_product_shift;
  logic        s1_product_lost;
  logic        s1_addend_sign;
  logic [32:0] s1_addend;
  logic signed [8:0] s1_exponent;
  logic        s1_clamp;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_product <= '0;
      s1_product_sign <= 1'b0;
      s1_product_zero <= 1'b1;
      s1_product_shift <= '0;
      s1_product_lost <= 1'b0;
      s1_addend_sign <= 1'b0;
      s1_addend <= '0;
      s1_exponent <= '0;
      s1_clamp <= 1'b0;
    end else begin
      s1_product <= a_mantissa * b_mantissa;
      s1_product_sign <= operand_a[23] ^ operand_b[23] ^ control.neg;
      s1_product_zero <= product_zero;
      s1_product_shift <= product_shift;
      s1_product_lost <= product_lost;
      s1_addend_sign <= operand_c[23];
      s1_addend <= addend_aligned;
      s1_exponent <= sum_exponent;
      s1_clamp <= control.clamp;
    end
  end

  // STAGE 2: ALIGNMENT, SUM AND LEADING ZEROS
  // The term with the smaller exponent loses its low bits toward zero before the sum.
  logic [33:0] product_aligned;
  logic [34:0] sum_same;
  logic [34:0] product_minus_addend;
  logic [34:0] addend_minus_product;
  logic [34:0] magnitude;
  logic        sign;

  assign product_aligned = (s1_product_zero || s1_product_lost) ? 34'd0 : s1_product >> s1_product_shift;

  assign sum_same = {1'b0, product_aligned} + {2'b00, s1_addend};
  assign product_minus_addend = {1'b0, product_aligned} - {2'b00, s1_addend};
  assign addend_minus_product = {2'b00, s1_addend} - {1'b0, product_aligned};

  always_comb begin
    if (s1_product_sign == s1_addend_sign) begin
      magnitude = sum_same;
      sign = s1_product_sign;
    end else if (!product_minus_addend[34]) begin
      magnitude = product_minus_addend;
      sign = s1_product_sign;
    end else begin
      magnitude = addend_minus_product;
      sign = s1_addend_sign;
    end
  end

  // Leading zero bytes are counted here and the rest of the count in stage 3.
  logic [2:0]  zero_bytes;

  always_comb begin
    zero_bytes = 3'd4;
    for (int index = 3; index >= 0; index--) begin
      if (magnitude[34 - 8 * index -: 8] != 8'd0) begin
        zero_bytes = 3'(index);
      end
    end
  end

  logic [34:0] s2_magnitude;
  logic [2:0]  s2_zero_bytes;
  logic        s2_sign;
  logic signed [8:0] s2_exponent;
  logic        s2_clamp;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_magnitude <= '0;
      s2_zero_bytes <= '0;
      s2_sign <= 1'b0;
      s2_exponent <= '0;
      s2_clamp <= 1'b0;
    end else begin
      s2_magnitude <= magnitude;
      s2_zero_bytes <= zero_bytes;
      s2_sign <= sign;
      s2_exponent <= s1_exponent;
      s2_clamp <= s1_clamp;
    end
  end

  // STAGE 3: NORMALIZE AND ROUND
  // Both exponents, before and after a rounding carry, are checked while the rounding adds.
  logic [34:0] byte_normalized;
  logic [2:0]  bit_zeros;
  logic [5:0]  leading_zeros;
  logic [34:0] normalized;
  logic [17:0] rounded;
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_carry;
  logic        underflow;
  logic        overflow;
  logic        clear;
  logic [23:0] packed_result;

  assign byte_normalized = s2_magnitude << {s2_zero_bytes, 3'b000};

  always_comb begin
    bit_zeros = 3'd7;
    for (int bit_index = 27; bit_index < 35; bit_index++) begin
      if (byte_normalized[bit_index]) begin
        bit_zeros = 3'(34 - bit_index);
      end
    end
  end

  assign leading_zeros = {s2_zero_bytes, 3'b000} + {3'd0, bit_zeros};
  assign normalized = byte_normalized << bit_zeros;
  // The rounding carries are written as wide ANDs, so that no carry chain forms behind the
  // normalization.
  always_comb begin
    for (int bit_index = 0; bit_index <= 17; bit_index++) begin
      logic [16:0] below;
      logic        carry;
      below = 17'((18'd1 << bit_index) - 18'd1);
      carry = normalized[17] && ((normalized[34:18] | ~below) == 17'h1FFFF);
      if (bit_index == 17) begin
        rounded[bit_index] = carry;
      end else begin
        rounded[bit_index] = normalized[18 + bit_index] ^ carry;
      end
    end
  end

  assign exponent = 10'(s2_exponent) - 10'(leading_zeros);
  assign exponent_carry = exponent + 10'sd1;
  assign underflow = rounded[17] ? (exponent_carry <= 0) : (exponent <= 0);
  assign overflow = rounded[17] ? (exponent_carry >= 10'sd128) : (exponent >= 10'sd128);
  assign clear = s2_magnitude == 35'd0 || (s2_clamp && s2_sign);

  always_comb begin
    if (clear || underflow) begin
      packed_result = F24_ZERO;
    end else if (overflow) begin
      packed_result = {s2_sign, 23'h7FFFFF};
    end else if (rounded[17]) begin
      packed_result = {s2_sign, exponent_carry[6:0], 16'd0};
    end else begin
      packed_result = {s2_sign, exponent[6:0], rounded[15:0]};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= F24_ZERO;
    end else begin
      result <= packed_result;
    end
  end

endmodule
