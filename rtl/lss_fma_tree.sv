// Booth product and addend in carry-save form
//
// The 24x24 significand product is built from thirteen radix-4 Booth rows.
// Signed rows carry the usual inverted-sign extension bits, and the last row
// carries the increments of the negative rows plus the ones that complete
// the extension up to bit 75. Three levels of 4:2 compressors reduce the rows
// to two, and the aligned addend joins at level 2, where it arrives from the
// alignment shifter, so sum + carry equals the product plus the addend
// modulo 2^76.
module lss_fma_tree (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  input  logic [75:0] addend,
  output logic [75:0] sum,
  output logic [75:0] carry
);

  localparam int W = 76;

  logic [25:0] multiplier_ext;
  logic [24:0] multiple_one;
  logic [24:0] multiple_two;
  logic [11:0] negative;
  logic [W-1:0] rows [13];

  assign multiplier_ext = {1'b0, multiplier, 1'b0};
  assign multiple_one = {1'b0, multiplicand};
  assign multiple_two = {multiplicand, 1'b0};

  // Signed rows 0 to 11, a digit of -0 is read as +0
  for (genvar i = 0; i < 12; i++) begin : g_booth
    logic [2:0] digit;
    logic odd;
    logic plus_one;
    logic minus_one;
    logic plus_two;
    logic minus_two;
    logic [24:0] selected;
    logic [27:0] row;

    assign digit = multiplier_ext[2*i+2:2*i];
    assign odd = digit[1] ^ digit[0];
    assign plus_one = ~digit[2] & odd;
    assign minus_one = digit[2] & odd;
    assign plus_two = ~digit[2] & digit[1] & digit[0];
    assign minus_two = digit[2] & ~digit[1] & ~digit[0];
    assign negative[i] = minus_one | minus_two;
    assign selected = ({25{plus_one}} & multiple_one) | ({25{minus_one}} & ~multiple_one) | ({25{plus_two}} & multiple_two) | ({25{minus_two}} & ~multiple_two);

    if (i == 0) begin : g_first
      assign row = {~negative[i], negative[i], negative[i], selected};
    end else begin : g_other
      assign row = {1'b0, 1'b1, ~negative[i], selected};
    end

    assign rows[i] = W'(row) << (2 * i);
  end

  // Row 12, the top digit is the hidden bit of the multiplier
  logic [W-1:0] increments;

  always_comb begin
    increments = '0;
    for (int i = 0; i < 12; i++) begin
      increments[2*i] = negative[i];
    end
  end

  assign rows[12] = {27'h7FF_FFFF, 1'b0, multiplicand & {24{multiplier[23]}}, 24'd0} | increments;

  // Compressor tree
  logic [W-1:0] level1 [6];
  logic [W-1:0] level2 [4];

  lss_fma_compress #(.W(W)) u_level1_a (
    .a(rows[0]),
    .b(rows[1]),
    .c(rows[2]),
    .d(rows[3]),
    .sum(level1[0]),
    .carry(level1[1])
  );

  lss_fma_compress #(.W(W)) u_level1_b (
    .a(rows[4]),
    .b(rows[5]),
    .c(rows[6]),
    .d(rows[7]),
    .sum(level1[2]),
    .carry(level1[3])
  );

  lss_fma_compress #(.W(W)) u_level1_c (
    .a(rows[8]),
    .b(rows[9]),
    .c(rows[10]),
    .d(rows[11]),
    .sum(level1[4]),
    .carry(level1[5])
  );

  lss_fma_compress #(.W(W)) u_level2_a (
    .a(level1[0]),
    .b(level1[1]),
    .c(level1[2]),
    .d(addend),
    .sum(level2[0]),
    .carry(level2[1])
  );

  lss_fma_compress #(.W(W)) u_level2_b (
    .a(level1[3]),
    .b(level1[4]),
    .c(level1[5]),
    .d(rows[12]),
    .sum(level2[2]),
    .carry(level2[3])
  );

  lss_fma_compress #(.W(W)) u_level3 (
    .a(level2[0]),
    .b(level2[1]),
    .c(level2[2]),
    .d(level2[3]),
    .sum(sum),
    .carry(carry)
  );

endmodule
