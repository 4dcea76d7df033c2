// Reciprocal seed r0 of the determinant for the two Newton steps. The top
// seven fraction bits index a 128-entry table of 8-bit mantissas, and the
// exponent is mirrored around the bias. Determinants with an exponent field
// above 252 give +0, as their reciprocal would not be normal.
module recip_seed (
  input  logic [31:16] determinant,
  output logic [31:0] seed
);

  // SEED[i] = min(255, round(256 * (256 / (128 + i + 0.5) - 1))), half up.
  // Scaled by 4 to stay in integers: floor((262144 - 511 * (257 + 2i)) / (514 + 4i)).
  function automatic logic [127:0][7:0] seed_table();
    int numerator;
    int denominator;
    int quotient;
    for (int i = 0; i < 128; i++) begin
      numerator = 262144 - 511 * (257 + 2 * i);
      denominator = 514 + 4 * i;
      quotient = numerator / denominator;
      seed_table[i] = (quotient > 255) ? 8'd255 : 8'(quotient);
    end
  endfunction

  localparam logic [127:0][7:0] SEED_TABLE = seed_table();

  logic       sign;
  logic [7:0] exponent;
  logic [6:0] index;
  logic [7:0] mantissa;
  logic [7:0] seed_exponent;

  assign sign = determinant[31];
  assign exponent = determinant[30:23];
  assign index = determinant[22:16];
  assign mantissa = SEED_TABLE[index];
  assign seed_exponent = 8'd253 - exponent;

  assign seed = (exponent <= 8'd252) ? {sign, seed_exponent, mantissa, 15'b0} : 32'h0000_0000;

endmodule
