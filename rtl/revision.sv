// Layout revision byte, one tie-cell pair per bit; 0x07 is release 1.5.1, a metal-only revision of the 1.5 base

module revision #(
  parameter logic [7:0] VALUE = 8'h07
) (
  output logic [7:0] value
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    revision_bit #(
      .VALUE(VALUE[bit_index])
    ) u_bit (
      .value(value[bit_index])
    );
  end

endmodule
