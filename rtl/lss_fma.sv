// FP32 fused multiply-add, result = x * y + z with one rounding
//
// Stage 1 decodes the operands, aligns z against the product window, and
// reduces the Booth rows and the aligned z to one carry-save pair. Every
// special case (NaN, infinity, zero product, z far above the product) is
// resolved there into a ready result. Stage 2 adds the pair while the leading
// one is anticipated, normalises, rounds to nearest even, and flushes results
// below 2^-126 to zero. Operands presented in cycle c give the result on the
// output register in cycle c+2.
module lss_fma (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] z,
  output logic [31:0] result
);

  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  // Operand fields
  logic sign_x;
  logic sign_y;
  logic sign_z;
  logic [7:0] exp_x;
  logic [7:0] exp_y;
  logic [7:0] exp_z;
  logic [22:0] frac_x;
  logic [22:0] frac_y;
  logic [22:0] frac_z;

  assign sign_x = x[31];
  assign sign_y = y[31];
  assign sign_z = z[31];
  assign exp_x = x[30:23];
  assign exp_y = y[30:23];
  assign exp_z = z[30:23];
  assign frac_x = x[22:0];
  assign frac_y = y[22:0];
  assign frac_z = z[22:0];

  // Operand classes, a denormal reads as zero
  logic zero_x;
  logic zero_y;
  logic zero_z;
  logic max_x;
  logic max_y;
  logic max_z;
  logic nan_x;
  logic nan_y;
  logic nan_z;
  logic inf_x;
  logic inf_y;
  logic inf_z;

  assign zero_x = exp_x == 8'd0;
  assign zero_y = exp_y == 8'd0;
  assign zero_z = exp_z == 8'd0;
  assign max_x = exp_x == 8'hFF;
  assign max_y = exp_y == 8'hFF;
  assign max_z = exp_z == 8'hFF;
  assign nan_x = max_x & (frac_x != 23'd0);
  assign nan_y = max_y & (frac_y != 23'd0);
  assign nan_z = max_z & (frac_z != 23'd0);
  assign inf_x = max_x & (frac_x == 23'd0);
  assign inf_y = max_y & (frac_y == 23'd0);
  assign inf_z = max_z & (frac_z == 23'd0);

  logic sign_p;
  logic effective_sub;

  assign sign_p = sign_x ^ sign_y;
  assign effective_sub = (sign_p ^ sign_z) & ~zero_z;

  // Alignment distance
  //
  // The product sits in bits 47:0 of a 76-bit window and z starts with its
  // leading bit at bit 72, then moves right by ex + ey - ez - 101. We form
  // ex + ey + ~ez - 100 in 11 bits with one carry-save step and a prefix
  // adder, because the distance drives the shifter that feeds the tree.
  localparam logic [10:0] ALIGN_OFFSET = 11'h79C;

  logic [10:0] align_a;
  logic [10:0] align_b;
  logic [10:0] align_c;
  logic [10:0] align_sum;
  logic [10:0] align_carry;
  logic [10:0] distance;

  assign align_a = {3'd0, exp_x};
  assign align_b = {3'd0, exp_y};
  assign align_c = ~{3'd0, exp_z};
  assign align_sum = align_a ^ align_b ^ align_c;
  assign align_carry = {((align_a[9:0] & align_b[9:0]) | (align_a[9:0] & align_c[9:0]) | (align_b[9:0] & align_c[9:0])), 1'b0};

  logic [10:0] offset_sum;
  logic [10:0] offset_carry;

  assign offset_sum = align_sum ^ align_carry ^ ALIGN_OFFSET;
  assign offset_carry = {((align_sum[9:0] & align_carry[9:0]) | (align_sum[9:0] & ALIGN_OFFSET[9:0]) | (align_carry[9:0] & ALIGN_OFFSET[9:0])), 1'b0};

  lss_fma_add #(.W(11)) u_distance (
    .a(offset_sum),
    .b(offset_carry),
    .carry_in(1'b0),
    .sum(distance)
  );

  // A negative distance leaves the product below a quarter ulp of z, so z
  // is the rounded result. Past 127 every bit of z lies below the window.
  logic z_dominant;
  logic far_below;

  assign z_dominant = ~zero_z & distance[10];
  assign far_below = ~distance[10] & (distance[9:7] != 3'd0);

  // Addend alignment, inverted for an effective subtraction
  logic [23:0] significand_z;
  logic [72:0] align_step [8];
  logic [72:0] aligned;
  logic [75:0] addend;

  assign significand_z = {~zero_z, frac_z & {23{~zero_z}}};
  assign align_step[0] = {significand_z ^ {24{effective_sub}}, {49{effective_sub}}};

  for (genvar level = 0; level < 7; level++) begin : g_align
    assign align_step[level+1] = distance[level] ? {{(1 << level){effective_sub}}, align_step[level][72:(1 << level)]} : align_step[level];
  end

  assign aligned = far_below ? {73{effective_sub}} : align_step[7];
  assign addend = {{3{effective_sub}}, aligned};

  // Bits of z below the window
  //
  // Bit j of z falls below bit 0 when the distance exceeds j + 49, so some
  // bit does when the distance minus 50 reaches the trailing-zero count of
  // z. That difference comes from its own adder beside the distance.
  localparam logic [10:0] STICKY_OFFSET = 11'h76A;

  logic [10:0] sticky_sum;
  logic [10:0] sticky_carry;
  logic [10:0] sticky_distance;
  logic [4:0] trailing_zeros;
  logic sticky;

  assign sticky_sum = align_sum ^ align_carry ^ STICKY_OFFSET;
  assign sticky_carry = {((align_sum[9:0] & align_carry[9:0]) | (align_sum[9:0] & STICKY_OFFSET[9:0]) | (align_carry[9:0] & STICKY_OFFSET[9:0])), 1'b0};

  lss_fma_add #(.W(11)) u_sticky_distance (
    .a(sticky_sum),
    .b(sticky_carry),
    .carry_in(1'b0),
    .sum(sticky_distance)
  );

  // Trailing zeros as leading zeros of the bit-reversed fraction
  logic [31:0] reversed_z;

  for (genvar i = 0; i < 23; i++) begin : g_reverse_z
    assign reversed_z[31-i] = frac_z[i];
  end

  assign reversed_z[8:0] = 9'h100;

  lss_fma_lzc #(.N(32)) u_trailing (
    .value(reversed_z),
    .count(trailing_zeros)
  );

  assign sticky = ~zero_z & ~sticky_distance[10] & ((sticky_distance[9:5] != 5'd0) | (sticky_distance[4:0] >= trailing_zeros));

  // Product and addend in carry-save form
  logic [75:0] tree_sum;
  logic [75:0] tree_carry;

  lss_fma_tree u_tree (
    .multiplicand({1'b1, frac_x}),
    .multiplier({1'b1, frac_y}),
    .addend(addend),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  // Special results
  logic nan;
  logic inf_p;
  logic special;
  logic [31:0] special_value;

  assign nan = nan_x | nan_y | nan_z | (inf_x & zero_y) | (zero_x & inf_y) | ((inf_x | inf_y) & inf_z & (sign_p ^ sign_z));
  assign inf_p = inf_x | inf_y;
  assign special = nan | inf_p | inf_z | zero_x | zero_y | z_dominant;

  always_comb begin
    if (nan) begin
      special_value = QNAN;
    end else if (inf_p) begin
      special_value = {sign_p, 8'hFF, 23'd0};
    end else if (inf_z) begin
      special_value = {sign_z, 8'hFF, 23'd0};
    end else if ((zero_x | zero_y) & zero_z) begin
      special_value = {sign_p & sign_z, 31'd0};
    end else begin
      special_value = z;
    end
  end

  // An effective subtraction adds the one's complement of z, and the missing
  // one goes in as carry-in unless bits of z were lost below the window
  logic carry_in;

  assign carry_in = effective_sub & ~sticky;

  // Stage 1 registers
  logic [75:0] s1_sum;
  logic [75:0] s1_carry;
  logic s1_carry_in;
  logic s1_sticky;
  logic s1_sign_p;
  logic s1_sign_z;
  logic [9:0] s1_exponent;
  logic s1_special;
  logic [31:0] s1_special_value;

  always_ff @(posedge clk) begin
    s1_sum <= tree_sum;
    s1_carry <= tree_carry;
    s1_carry_in <= carry_in;
    s1_sticky <= sticky;
    s1_sign_p <= sign_p;
    s1_sign_z <= sign_z;
    s1_exponent <= 10'(exp_x) + 10'(exp_y) - 10'd99;
    s1_special <= special;
    s1_special_value <= special_value;
  end

  // Leading-one indicator
  logic [74:0] indicator;

  lss_fma_lza u_lza (
    .a(s1_sum),
    .b(s1_carry),
    .indicator(indicator)
  );

  // Run detection for the sticky bit
  //
  // With no carry-in the magnitude is the sum itself, and its bits up to i
  // are all zero exactly when every bit j <= i has p(j) different from
  // z(j-1). With a carry-in the magnitude is the sum plus one or the
  // complement of the sum, and either is zero up to i exactly when the sum is
  // all ones there, which needs p(j) different from g(j-1). Neither waits for
  // a carry.
  logic [48:0] low_p;
  logic [48:0] low_g_below;
  logic [48:0] low_z_below;
  logic [48:0] low_run;

  assign low_p = s1_sum[48:0] ^ s1_carry[48:0];
  assign low_g_below = {s1_sum[47:0] & s1_carry[47:0], 1'b0};
  assign low_z_below = {~s1_sum[47:0] & ~s1_carry[47:0], 1'b1};
  assign low_run = s1_carry_in ? (low_p ^ low_g_below) : (low_p ^ low_z_below);

  // Addition
  logic negative;
  logic [73:0] magnitude;

  lss_fma_adder #(.W(76)) u_adder (
    .p(s1_sum ^ s1_carry),
    .g(s1_sum & s1_carry),
    .carry_in(s1_carry_in),
    .negative(negative),
    .magnitude(magnitude)
  );

  // Leading-one count from the one-hot leading indicator bit
  logic [74:0] indicator_above;
  logic [6:0] count;

  lss_fma_or_scan #(.W(75)) u_indicator_above (
    .value(indicator),
    .above(indicator_above)
  );

  lss_fma_lead_count u_count (
    .indicator(indicator),
    .above(indicator_above),
    .count(count)
  );

  // Normalisation
  logic [75:49] shifted;
  logic all_ones_mid;
  logic all_ones_low;

  lss_fma_normalize u_normalize (
    .magnitude(magnitude),
    .count(count),
    .shifted(shifted),
    .all_ones_mid(all_ones_mid),
    .all_ones_low(all_ones_low)
  );

  // Sticky bit
  //
  // Magnitude bit i lands below bit 49 when count <= 48 - i, that is when the
  // indicator has a one at 26 + i or above. Taking this from the indicator and
  // the run bits keeps the sticky bit off the adder and count paths.
  logic sticky_below;

  assign sticky_below = |(~low_run & indicator_above[74:26]);

  // Rounding in both windows the leading one can take below the top
  logic sticky_low;
  logic sticky_mid;
  logic [23:0] significand_mid;
  logic [23:0] significand_low;
  logic round_mid;
  logic round_low;
  logic [23:0] incremented_mid;
  logic [23:0] incremented_low;

  assign sticky_low = sticky_below | s1_sticky;
  assign sticky_mid = sticky_low | shifted[49];
  assign significand_mid = shifted[74:51];
  assign significand_low = shifted[73:50];
  assign round_mid = shifted[50] & (sticky_mid | significand_mid[0]);
  assign round_low = shifted[49] & (sticky_low | significand_low[0]);

  lss_fma_increment #(.W(24)) u_increment_mid (
    .value(significand_mid),
    .incremented(incremented_mid)
  );

  lss_fma_increment #(.W(24)) u_increment_low (
    .value(significand_low),
    .incremented(incremented_low)
  );

  // Exponent candidates
  //
  // The leading one sits at bit 75, 74 or 73 of the shifted magnitude, and
  // rounding can carry one place up, so the exponent is ex + ey - 99 - count
  // plus -1, 0 or +1 (candidates 0, 1 and 2). The limits come from the base
  // exponent alone and settle while the count is still being formed.
  logic signed [9:0] base;
  logic signed [9:0] limit [3];
  logic signed [9:0] overflow_limit [3];
  logic [2:0] flush;
  logic [2:0] overflow;
  logic [7:0] exponent [3];
  logic [7:0] exponent_field [3];
  logic [2:0] in_range;

  assign base = signed'(s1_exponent);

  for (genvar i = 0; i < 3; i++) begin : g_candidate
    // Flush when limit - count <= 0, overflow when limit - count >= 255
    assign limit[i] = base + 10'(i) - 10'sd1;
    assign overflow_limit[i] = limit[i] - 10'sd255;
    assign flush[i] = limit[i][9] | ((limit[i][8:7] == 2'd0) & (count >= limit[i][6:0]));
    assign overflow[i] = ~overflow_limit[i][9] & ((overflow_limit[i][8:7] != 2'd0) | (count <= overflow_limit[i][6:0]));

    lss_fma_add #(.W(8)) u_exponent (
      .a(limit[i][7:0]),
      .b(~{1'b0, count}),
      .carry_in(1'b1),
      .sum(exponent[i])
    );

    assign exponent_field[i] = overflow[i] ? 8'hFF : (flush[i] ? 8'h00 : exponent[i]);
    assign in_range[i] = ~overflow[i] & ~flush[i];
  end

  // Result fields per window
  //
  // A rounding carry turns the significand into 1.0 and moves to the next
  // candidate. The incremented fraction is then zero, so the fraction never
  // waits for the carry and only the exponent field does.
  logic [22:0] fraction_mid;
  logic [22:0] fraction_low;
  logic [7:0] exponent_mid;
  logic [7:0] exponent_low;
  logic [30:0] body;

  assign fraction_mid = (round_mid ? incremented_mid[22:0] : significand_mid[22:0]) & {23{in_range[1]}};
  assign fraction_low = (round_low ? incremented_low[22:0] : significand_low[22:0]) & {23{in_range[0]}};
  assign exponent_mid = (round_mid & all_ones_mid) ? exponent_field[2] : exponent_field[1];
  assign exponent_low = (round_low & all_ones_low) ? exponent_field[1] : exponent_field[0];

  assign body = shifted[75] ? {exponent_field[2], 23'd0} : (shifted[74] ? {exponent_mid, fraction_mid} : {exponent_low, fraction_low});

  // Special results and an exact zero sum come last. The magnitude is zero
  // only for a sum of -1, whose p bits are all ones.
  logic sign;
  logic zero_sum;
  logic [31:0] value;

  assign sign = negative ? s1_sign_z : s1_sign_p;
  assign zero_sum = &(s1_sum ^ s1_carry);

  always_comb begin
    if (s1_special) begin
      value = s1_special_value;
    end else if (zero_sum) begin
      value = 32'd0;
    end else begin
      value = {sign, body};
    end
  end

  always_ff @(posedge clk) begin
    result <= value;
  end

endmodule
