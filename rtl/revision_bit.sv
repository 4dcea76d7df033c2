// One bit of the layout revision, from a pair of tie cells

module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both cells are kept in every layout, so a metal-only revision can move the output's
  // wire from one to the other without adding or moving a cell.
  logic high;
  logic low;

  (* keep *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H(high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
