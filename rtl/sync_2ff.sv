// Two-flop synchronizer, the only way a bit crosses between clocks

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The first stage may go metastable and must feed only the second.
  (* async_reg = "true" *) logic [WIDTH-1:0] first_stage;
  (* async_reg = "true" *) logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
