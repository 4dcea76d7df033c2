// Clock-gating cell for the proofs
//
// The gated clock is the clock itself, so a gated register loads in every cycle. Only data
// registers sit behind clock gates, and no property reads them: each one tracks the gate's
// enable instead, which is computed on the ungated clock.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
