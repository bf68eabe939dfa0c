// Reciprocal and reciprocal square root, FP32, four-cycle pipeline.
// The significand y = 2/M or 2/sqrt(z) in (1, 2) is a piecewise minimax quadratic
// indexed by the top 7 fraction bits (and the exponent parity for rsqrt). Each
// segment is expanded about its upper end, so with X = ~fraction[15:0] the sum
// C0 + C1*X + C2*X^2 has only positive terms, and C0 carries the rounding constant.
// Stage 1 decodes and squares X in carry-save form, stage 2 reads the tables and
// resolves the square, stage 3 reduces the 26 partial-product rows to three, and
// stage 4 adds them and packs the result.
module lss_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_in,
  input  logic        rsqrt_in,
  input  logic [31:0] x_in,
  output logic        valid_out,
  output logic [31:0] result
);

  // Three rows in, sum and carry out, modulo 2^40
  function automatic logic [79:0] add3(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Kogge-Stone adder, modulo 2^40
  function automatic logic [39:0] prefix_add(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] carry_generate;
    logic [39:0] carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int level = 0; level < 6; level++) begin
      for (int bit_index = 39; bit_index >= (1 << level); bit_index--) begin
        carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - (1 << level)]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - (1 << level)];
      end
    end
    return a ^ b ^ {carry_generate[38:0], 1'b0};
  endfunction

  // Operand fields
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        exponent_zero;
  logic        exponent_max;
  logic        fraction_zero;
  logic        odd;
  logic        exact;

  assign sign = x_in[31];
  assign exponent = x_in[30:23];
  assign fraction = x_in[22:0];
  assign exponent_zero = exponent == 8'd0;
  assign exponent_max = exponent == 8'hff;
  assign fraction_zero = fraction == 23'd0;
  assign odd = exponent[0];
  assign exact = fraction_zero & (~rsqrt_in | odd);

  // Result exponent, before the special cases
  logic [9:0] rcp_exponent;
  logic [7:0] rcp_exponent_low;
  logic [7:0] rsqrt_exponent;
  logic       rcp_flush;

  assign rcp_exponent = 10'd253 - {2'd0, exponent} + {9'd0, exact};
  assign rcp_exponent_low = rcp_exponent[7:0];
  assign rcp_flush = rcp_exponent[9] | (rcp_exponent == 10'd0);
  assign rsqrt_exponent = 8'(({1'b0, 9'd380} - {2'd0, exponent}) >> 1) + {7'd0, exact};

  // Special cases
  logic       is_nan;
  logic       is_infinite;
  logic       is_zero;
  logic       head_sign;
  logic [7:0] head_exponent;
  logic       use_table;

  always_comb begin
    is_nan = exponent_max & ~fraction_zero;
    is_infinite = exponent_zero;
    is_zero = (exponent_max | rcp_flush) & ~exponent_zero;
    head_sign = sign;
    head_exponent = rcp_exponent_low;
    if (rsqrt_in) begin
      is_nan = is_nan | (sign & ~exponent_zero);
      is_zero = exponent_max;
      head_sign = 1'b0;
      head_exponent = rsqrt_exponent;
    end
    if (is_nan) begin
      head_sign = 1'b0;
    end
    if (is_nan | is_infinite) begin
      head_exponent = 8'hff;
    end else if (is_zero) begin
      head_exponent = 8'h00;
    end
    use_table = ~(is_nan | is_infinite | is_zero | exact);
  end

  // Square of the top 13 bits of X, folded and packed by column into 7 rows
  logic [15:0] complement;
  logic [12:0] square_in;
  logic [25:0] square_rows [7];
  logic [39:0] square_level1 [5];
  logic [39:0] square_level2 [4];
  logic [39:0] square_level3 [3];
  logic [39:0] square_sum;
  logic [39:0] square_carry;

  assign complement = ~fraction[15:0];
  assign square_in = complement[15:3];

  always_comb begin
    int height;
    int j;
    for (int row = 0; row < 7; row++) begin
      square_rows[row] = 26'd0;
    end
    for (int column = 0; column < 25; column++) begin
      height = 0;
      if (column % 2 == 0) begin
        square_rows[height][column] = square_in[column / 2];
        height = height + 1;
      end
      for (int i = 0; i < 13; i++) begin
        j = column - 1 - i;
        if (i < j && j < 13) begin
          square_rows[height][column] = square_in[i] & square_in[j];
          height = height + 1;
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      {square_level1[2 * group + 1], square_level1[2 * group]} = add3(40'(square_rows[3 * group]), 40'(square_rows[3 * group + 1]), 40'(square_rows[3 * group + 2]));
    end
    square_level1[4] = 40'(square_rows[6]);
    {square_level2[1], square_level2[0]} = add3(square_level1[0], square_level1[1], square_level1[2]);
    square_level2[2] = square_level1[3];
    square_level2[3] = square_level1[4];
    {square_level3[1], square_level3[0]} = add3(square_level2[0], square_level2[1], square_level2[2]);
    square_level3[2] = square_level2[3];
    {square_carry, square_sum} = add3(square_level3[0], square_level3[1], square_level3[2]);
  end

  // Stage 1 registers
  logic [8:0]  index;
  logic [8:0]  c0_index_1;
  logic [8:0]  c1_index_1;
  logic [8:0]  c2_index_1;
  logic [15:0] complement_1;
  logic [25:0] square_sum_1;
  logic [25:0] square_carry_1;
  logic [8:0]  head_1;
  logic        nan_1;
  logic        use_table_1;

  assign index = {rsqrt_in, rsqrt_in & odd, fraction[22:16]};

  // One index copy for each table to split the fanout. Each copy sits in its
  // own kept block, because synthesis merges identical registers otherwise.
  (* keep *) always_ff @(posedge clk) begin
    c0_index_1 <= index;
  end

  (* keep *) always_ff @(posedge clk) begin
    c1_index_1 <= index;
  end

  (* keep *) always_ff @(posedge clk) begin
    c2_index_1 <= index;
  end

  always_ff @(posedge clk) begin
    complement_1 <= complement;
    square_sum_1 <= square_sum[25:0];
    square_carry_1 <= square_carry[25:0];
    head_1 <= {head_sign, head_exponent};
    nan_1 <= is_nan;
    use_table_1 <= use_table;
  end

  // Table lookup, and the square resolved and truncated to 16 bits
  logic [26:0] c0;
  logic [17:0] c1;
  logic [8:0]  c2;
  logic [39:0] square_full;

  lss_recip_table u_table (
    .c0_index (c0_index_1),
    .c1_index (c1_index_1),
    .c2_index (c2_index_1),
    .c0       (c0),
    .c1       (c1),
    .c2       (c2)
  );

  assign square_full = prefix_add(40'(square_sum_1), 40'(square_carry_1));

  // Stage 2 registers
  logic [26:0] c0_2;
  logic [17:0] c1_2;
  logic [8:0]  c2_2;
  logic [15:0] square_2;
  logic [15:0] complement_2;
  logic [8:0]  head_2;
  logic        nan_2;
  logic        use_table_2;

  always_ff @(posedge clk) begin
    c0_2 <= c0;
    c1_2 <= c1;
    c2_2 <= c2;
    square_2 <= square_full[25:10];
    complement_2 <= complement_1;
    head_2 <= head_1;
    nan_2 <= nan_1;
    use_table_2 <= use_table_1;
  end

  // Partial products on the 2^-40 grid: C0, C1*X by bits of X, C2*square by bits of C2
  logic [39:0] product_rows [26];
  logic [39:0] level1 [18];
  logic [39:0] level2 [12];
  logic [39:0] level3 [8];
  logic [39:0] level4 [6];
  logic [39:0] level5 [4];
  logic [39:0] level6 [3];

  always_comb begin
    product_rows[0] = {c0_2, 13'd0};
    for (int i = 0; i < 16; i++) begin
      product_rows[1 + i] = 40'(c1_2 & {18{complement_2[i]}}) << i;
    end
    for (int j = 0; j < 9; j++) begin
      product_rows[17 + j] = 40'(square_2 & {16{c2_2[j]}}) << (j + 2);
    end
  end

  // Wallace reduction, 26 rows to 3 in six levels
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      {level1[2 * group + 1], level1[2 * group]} = add3(product_rows[3 * group], product_rows[3 * group + 1], product_rows[3 * group + 2]);
    end
    level1[16] = product_rows[24];
    level1[17] = product_rows[25];
    for (int group = 0; group < 6; group++) begin
      {level2[2 * group + 1], level2[2 * group]} = add3(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    for (int group = 0; group < 4; group++) begin
      {level3[2 * group + 1], level3[2 * group]} = add3(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level4[2 * group + 1], level4[2 * group]} = add3(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
    for (int group = 0; group < 2; group++) begin
      {level5[2 * group + 1], level5[2 * group]} = add3(level4[3 * group], level4[3 * group + 1], level4[3 * group + 2]);
    end
    {level6[1], level6[0]} = add3(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
  end

  // Stage 3 registers
  logic [39:0] partial_3 [3];
  logic [8:0]  head_3;
  logic        nan_3;
  logic        use_table_3;

  always_ff @(posedge clk) begin
    partial_3[0] <= level6[0];
    partial_3[1] <= level6[1];
    partial_3[2] <= level6[2];
    head_3 <= head_2;
    nan_3 <= nan_2;
    use_table_3 <= use_table_2;
  end

  // Final sum and packing; the sum wraps modulo 2^40 by design
  logic [79:0] final_pair;
  logic [39:0] sum;
  logic [22:0] table_mantissa;
  logic [22:0] mantissa;

  assign final_pair = add3(partial_3[0], partial_3[1], partial_3[2]);
  assign sum = prefix_add(final_pair[39:0], final_pair[79:40]);
  assign table_mantissa = sum[39:17];

  always_comb begin
    mantissa = 23'd0;
    if (nan_3) begin
      mantissa = 23'h400000;
    end else if (use_table_3) begin
      mantissa = table_mantissa;
    end
  end

  always_ff @(posedge clk) begin
    result <= {head_3, mantissa};
  end

  // Valid pipeline
  logic [2:0] valid_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= 3'd0;
      valid_out <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1:0], valid_in};
      valid_out <= valid_stage[2];
    end
  end

endmodule
