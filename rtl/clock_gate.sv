// Clock gate around the kit's integrated clock-gating cell

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // The clock also runs during reset, so that gated state sees the synchronous reset.
  logic cell_enable;

  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (cell_enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
