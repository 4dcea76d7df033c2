// Binary32 fused multiply-add with one rounding, subnormals flushed to zero.
// The product stays in carry-save form from stage 1 and is added to the
// aligned addend in a 77-bit two's complement field in stage 2, which keeps
// the exact sum. Stage 3 normalizes it, and stage 4 rounds to nearest even,
// flushes results below the normal range to +0 and packs the specials.
// Every stage advances on enable and holds otherwise. With STAGE_GATES set, each
// stage also sits behind its own clock gate, which stage_enable opens.
module fma32 #(
  parameter bit STAGE_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [3:0]  stage_enable = 4'b0000,
  input  logic        scan_en = 1'b0,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        negate_product,
  input  logic        negate_addend,
  output logic [31:0] result
);

  // Operand fields. A zero exponent field reads as zero, and the
  // significands keep their raw bits to stay off the multiplier's path.
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign c_exponent = c[30:23];
  assign a_zero = ~|a_exponent;
  assign b_zero = ~|b_exponent;
  assign c_zero = ~|c_exponent;
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};
  assign c_significand = {1'b1, c[22:0]};

  // Infinities and NaNs
  logic a_infinite;
  logic b_infinite;
  logic c_infinite;
  logic any_nan;
  logic product_sign;
  logic addend_sign;
  logic product_infinite;
  logic invalid;
  logic special;
  logic special_sign;

  assign a_infinite = (&a_exponent) & ~|a[22:0];
  assign b_infinite = (&b_exponent) & ~|b[22:0];
  assign c_infinite = (&c_exponent) & ~|c[22:0];
  assign any_nan = ((&a_exponent) & |a[22:0]) | ((&b_exponent) & |b[22:0]) | ((&c_exponent) & |c[22:0]);
  assign product_sign = a[31] ^ b[31] ^ negate_product;
  assign addend_sign = c[31] ^ negate_addend;
  assign product_infinite = a_infinite | b_infinite;
  assign invalid = any_nan | (a_infinite & b_zero) | (b_infinite & a_zero) | (product_infinite & c_infinite & (product_sign ^ addend_sign));
  assign special = invalid | product_infinite | c_infinite;
  assign special_sign = product_infinite ? product_sign : addend_sign;

  // Zero product. The multiplier still forms the product of the raw
  // significands, which is below a quarter of the last place of the addend
  // that is then placed on top. Forcing an effective addition keeps the
  // rounded sum equal to the addend and its exponent exact. A zero addend as
  // well gives +0 by the flag.
  logic product_zero;
  logic both_zero;
  logic subtract;
  logic sum_product_sign;

  assign product_zero = a_zero | b_zero;
  assign both_zero = product_zero & c_zero;
  assign subtract = (product_sign ^ addend_sign) & ~product_zero;
  assign sum_product_sign = product_zero ? addend_sign : product_sign;

  // Product significand
  logic [48:0] product_sum;
  logic [48:0] product_carry;

  fma32_multiplier u_multiplier (
    .multiplicand (a_significand),
    .multiplier   (b_significand),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // Addend alignment. Exponents are 11-bit two's complement from here on.
  // Bit 75 of the field has the exponent top_exponent, the product's unit
  // bit sits at bit 48 and the unshifted addend's hidden bit at bit 75. An
  // addend above the field is left unshifted, because the product then stays
  // below a quarter of its last place, so the rounded result and the flush
  // decision come out the same. Bits shifted out below the field are ORed
  // into bit 0, under the product's two empty low bits.
  logic [10:0] product_exponent;
  logic [10:0] alignment;
  logic        addend_on_top;
  logic        addend_below;
  logic [10:0] top_exponent;
  logic [75:0] shifted_addend;
  logic [75:0] aligned_addend;

  assign product_exponent = {3'b000, a_exponent} + {3'b000, b_exponent} - 11'd100;
  assign alignment = {3'b000, a_exponent} + {3'b000, b_exponent} - {3'b000, c_exponent} - 11'd100;
  assign addend_on_top = product_zero | alignment[10] | ~|alignment;
  assign addend_below = ~alignment[10] & |alignment[9:7];
  assign top_exponent = (addend_on_top & ~c_zero) ? {3'b000, c_exponent} : product_exponent;
  assign shifted_addend = {c_significand, 52'b0} >> alignment[6:0];

  always_comb begin
    if (c_zero | (addend_below & ~addend_on_top)) begin
      aligned_addend = 76'b0;
    end else if (addend_on_top) begin
      aligned_addend = {c_significand, 52'b0};
    end else begin
      aligned_addend = shifted_addend;
    end
  end

  // Sticky of the bits shifted out below the field. A set bit k of the
  // significand leaves the field when the shift passes 52 + k, so the
  // trailing zero count decides it beside the shifter.
  logic [4:0]  addend_trailing_zeros;
  logic [10:0] sticky_margin;
  logic        addend_sticky;

  always_comb begin
    addend_trailing_zeros = 5'd23;
    for (int k = 22; k >= 0; k--) begin
      if (c_significand[k]) begin
        addend_trailing_zeros = 5'(k);
      end
    end
  end

  assign sticky_margin = {3'b000, a_exponent} + {3'b000, b_exponent} - {3'b000, c_exponent} - {6'b0, addend_trailing_zeros} - 11'd153;
  assign addend_sticky = ~sticky_margin[10] & ~addend_on_top & ~c_zero;

  // stage clocks
  // A gated stage has no reset to clock, so its gate sees none.
  logic [3:0] stage_clk;

  if (STAGE_GATES) begin : g_stage_gates
    for (genvar k = 0; k < 4; k++) begin : g_stage
      clock_gate u_gate (
        .clk        (clk),
        .enable     (stage_enable[k]),
        .reset      (1'b0),
        .test_enable(scan_en),
        .gated_clk  (stage_clk[k])
      );
    end
  end else begin : g_common_clock
    assign stage_clk = {4{clk}};
  end

  // Stage 1 registers
  logic [47:0] s1_product_sum;
  logic [47:0] s1_product_carry;
  logic        s1_product_wrap;
  logic        s1_zero;
  logic [75:0] s1_addend;
  logic        s1_subtract;
  logic        s1_product_sign;
  logic        s1_addend_sign;
  logic [10:0] s1_top_exponent;
  logic        s1_special;
  logic        s1_invalid;
  logic        s1_special_sign;

  always_ff @(posedge stage_clk[0]) begin
    if (enable) begin
      s1_product_sum <= product_sum[47:0];
      s1_product_carry <= product_carry[47:0];
      s1_product_wrap <= product_sum[48] ^ product_carry[48];
      s1_zero <= both_zero;
      s1_addend <= {aligned_addend[75:1], aligned_addend[0] | addend_sticky} ^ {76{subtract}};
      s1_subtract <= subtract;
      s1_product_sign <= sum_product_sign;
      s1_addend_sign <= addend_sign;
      s1_top_exponent <= top_exponent;
      s1_special <= special;
      s1_invalid <= invalid;
      s1_special_sign <= special_sign;
    end
  end

  // Product in the field. The tree works modulo 2^49 and the product is
  // below 2^48, so a set bit 48 in exactly one of sum and carry means the
  // pair carries 2^48 too much. That bit is dropped and -2^48 is added by
  // sign-extending the sum.
  logic [76:0] field_sum;
  logic [76:0] field_carry;
  logic [76:0] field_addend;

  assign field_sum = {{27{s1_product_wrap}}, s1_product_sum, 2'b00};
  assign field_carry = {27'b0, s1_product_carry, 2'b00};
  assign field_addend = {s1_subtract, s1_addend};

  // Product plus the addend, which stage 1 complemented on an effective
  // subtraction. The missing +1 of the complement enters at the free low
  // bit of the carries.
  logic [76:0] merged_sum;
  logic [75:0] merged_carry;
  logic [76:0] forward;

  assign merged_sum = field_sum ^ field_carry ^ field_addend;
  assign merged_carry = (field_sum[75:0] & field_carry[75:0]) | (field_sum[75:0] & field_addend[75:0]) | (field_carry[75:0] & field_addend[75:0]);
  assign forward = merged_sum + {merged_carry, s1_subtract};

  // Addend minus product, in parallel. Its 3:2 inputs are the complements
  // of the ones above, so its sum and carries are too, and the two +1 of
  // the complemented product go into the low carry bit and the carry-in.
  logic [76:0] reverse;

  assign reverse = ~merged_sum + {~merged_carry, 1'b1} + 77'd1;

  // Magnitude and sign
  logic        negative;
  logic [75:0] magnitude;
  logic        sum_sign;

  assign negative = s1_subtract & forward[76];
  assign magnitude = negative ? reverse[75:0] : forward[75:0];
  assign sum_sign = negative ? s1_addend_sign : s1_product_sign;

  // Stage 2 registers
  logic [75:0] s2_magnitude;
  logic        s2_sign;
  logic        s2_zero;
  logic [10:0] s2_top_exponent;
  logic        s2_special;
  logic        s2_invalid;
  logic        s2_special_sign;

  always_ff @(posedge stage_clk[1]) begin
    if (enable) begin
      s2_magnitude <= magnitude;
      s2_sign <= sum_sign;
      s2_zero <= s1_zero;
      s2_top_exponent <= s1_top_exponent;
      s2_special <= s1_special;
      s2_invalid <= s1_invalid;
      s2_special_sign <= s1_special_sign;
    end
  end

  // Normalization
  logic [6:0]  leading_zeros;
  logic        sum_zero;
  logic [75:0] normalized;
  logic [10:0] normal_exponent;

  fma32_lzc u_lzc (
    .value (s2_magnitude),
    .count (leading_zeros),
    .zero  (sum_zero)
  );

  assign normalized = s2_magnitude << leading_zeros;
  assign normal_exponent = s2_top_exponent - {4'b0000, leading_zeros};

  // Stage 3 registers
  logic [75:0] s3_normalized;
  logic [10:0] s3_exponent;
  logic        s3_zero;
  logic        s3_sign;
  logic        s3_special;
  logic        s3_invalid;
  logic        s3_special_sign;

  always_ff @(posedge stage_clk[2]) begin
    if (enable) begin
      s3_normalized <= normalized;
      s3_exponent <= normal_exponent;
      s3_zero <= sum_zero | s2_zero;
      s3_sign <= s2_sign;
      s3_special <= s2_special;
      s3_invalid <= s2_invalid;
      s3_special_sign <= s2_special_sign;
    end
  end

  // Round to nearest even
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [10:0] final_exponent;
  logic        tiny;
  logic        overflow;

  assign round_bit = s3_normalized[51];
  assign sticky = |s3_normalized[50:0];
  assign round_up = round_bit & (sticky | s3_normalized[52]);
  assign rounded = {1'b0, s3_normalized[75:52]} + {24'b0, round_up};
  assign final_exponent = s3_exponent + {10'b0, rounded[24]};
  assign tiny = s3_exponent[10] | ~|s3_exponent;
  assign overflow = ~final_exponent[10] & (final_exponent[9] | final_exponent[8] | &final_exponent[7:0]);

  // Packing
  logic [31:0] packed_result;

  always_comb begin
    if (s3_invalid) begin
      packed_result = 32'h7FC0_0000;
    end else if (s3_special) begin
      packed_result = {s3_special_sign, 8'hFF, 23'b0};
    end else if (s3_zero | tiny) begin
      packed_result = 32'h0000_0000;
    end else if (overflow) begin
      packed_result = {s3_sign, 8'hFF, 23'b0};
    end else begin
      packed_result = {s3_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Stage 4 register
  always_ff @(posedge stage_clk[3]) begin
    if (enable) begin
      result <= packed_result;
    end
  end

endmodule
