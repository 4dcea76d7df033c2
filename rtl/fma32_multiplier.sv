// Product of two 24-bit significands, left in carry-save form. Radix-4 Booth
// recoding of the multiplier gives 13 partial products, and five levels of
// 3:2 compressors reduce them to a sum and a carry vector whose total equals
// the product modulo 2^49.
module fma32_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [48:0] sum,
  output logic [48:0] carry
);

  // Booth digits
  logic [26:0] recode;
  logic [12:0] digit_one;
  logic [12:0] digit_two;
  logic [12:0] digit_negative;
  logic [24:0] selected [13];

  assign recode = {2'b00, multiplier, 1'b0};

  for (genvar j = 0; j < 13; j++) begin : g_digit
    logic [2:0] triplet;
    assign triplet = recode[2*j+2 -: 3];
    assign digit_one[j] = triplet[1] ^ triplet[0];
    assign digit_two[j] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign digit_negative[j] = triplet[2] & ~(triplet[1] & triplet[0]);
    assign selected[j] = (({25{digit_one[j]}} & {1'b0, multiplicand}) | ({25{digit_two[j]}} & {multiplicand, 1'b0})) ^ {25{digit_negative[j]}};
  end

  // Partial product rows, modulo 2^49. The sign extensions are folded into
  // the usual constant prefix bits, and the +1 of a negative row j sits in
  // row j+1 at bit 2j.
  logic [48:0] row [13];

  assign row[0] = {21'b0, ~digit_negative[0], digit_negative[0], digit_negative[0], selected[0]};

  for (genvar j = 1; j < 13; j++) begin : g_row
    logic [52:0] placed;
    assign placed = ({26'b0, 1'b1, ~digit_negative[j], selected[j]} << (2 * j)) | (53'(digit_negative[j-1]) << (2 * j - 2));
    assign row[j] = placed[48:0];
  end

  // Carry-save tree, 13 rows to 2 in five levels
  logic [48:0] level1_sum [4];
  logic [48:0] level1_carry [4];
  logic [48:0] level2_sum [3];
  logic [48:0] level2_carry [3];
  logic [48:0] level3_sum [2];
  logic [48:0] level3_carry [2];
  logic [48:0] level4_sum;
  logic [48:0] level4_carry;

  for (genvar k = 0; k < 4; k++) begin : g_level1
    assign level1_sum[k] = row[3*k] ^ row[3*k+1] ^ row[3*k+2];
    assign level1_carry[k] = {(row[3*k][47:0] & row[3*k+1][47:0]) | (row[3*k][47:0] & row[3*k+2][47:0]) | (row[3*k+1][47:0] & row[3*k+2][47:0]), 1'b0};
  end

  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = {(level1_sum[0][47:0] & level1_carry[0][47:0]) | (level1_sum[0][47:0] & level1_sum[1][47:0]) | (level1_carry[0][47:0] & level1_sum[1][47:0]), 1'b0};
  assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = {(level1_carry[1][47:0] & level1_sum[2][47:0]) | (level1_carry[1][47:0] & level1_carry[2][47:0]) | (level1_sum[2][47:0] & level1_carry[2][47:0]), 1'b0};
  assign level2_sum[2] = level1_sum[3] ^ level1_carry[3] ^ row[12];
  assign level2_carry[2] = {(level1_sum[3][47:0] & level1_carry[3][47:0]) | (level1_sum[3][47:0] & row[12][47:0]) | (level1_carry[3][47:0] & row[12][47:0]), 1'b0};

  assign level3_sum[0] = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry[0] = {(level2_sum[0][47:0] & level2_carry[0][47:0]) | (level2_sum[0][47:0] & level2_sum[1][47:0]) | (level2_carry[0][47:0] & level2_sum[1][47:0]), 1'b0};
  assign level3_sum[1] = level2_carry[1] ^ level2_sum[2] ^ level2_carry[2];
  assign level3_carry[1] = {(level2_carry[1][47:0] & level2_sum[2][47:0]) | (level2_carry[1][47:0] & level2_carry[2][47:0]) | (level2_sum[2][47:0] & level2_carry[2][47:0]), 1'b0};

  assign level4_sum = level3_sum[0] ^ level3_carry[0] ^ level3_sum[1];
  assign level4_carry = {(level3_sum[0][47:0] & level3_carry[0][47:0]) | (level3_sum[0][47:0] & level3_sum[1][47:0]) | (level3_carry[0][47:0] & level3_sum[1][47:0]), 1'b0};

  assign sum = level4_sum ^ level4_carry ^ level3_carry[1];
  assign carry = {(level4_sum[47:0] & level4_carry[47:0]) | (level4_sum[47:0] & level3_carry[1][47:0]) | (level4_carry[47:0] & level3_carry[1][47:0]), 1'b0};

endmodule
