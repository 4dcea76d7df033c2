// Reset synchronizer for one clock domain, active low

module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n
);

  // The chain samples the pin, so assertion reaches reset_n within two cycles and release is synchronous.
  sync_2ff #(.WIDTH(1)) u_sync (
    .clk     (clk),
    .data_in (reset_n_async),
    .data_out(reset_n)
  );

endmodule
