// One bit of the metal revision, taken from a pair of tie cells that both stay in the layout.
module icr_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  (* keep *) logic high;
  (* keep *) logic low;

  sg13g2_tiehi high_tie (.L_HI(high));
  sg13g2_tielo low_tie (.L_LO(low));

  assign value = VALUE ? high : low;

endmodule
