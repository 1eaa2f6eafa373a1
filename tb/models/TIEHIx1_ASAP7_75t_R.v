// Behavioural model of the kit's tie-high cell for the project's own simulations.
module TIEHIx1_ASAP7_75t_R (
  output H
);

  assign H = 1'b1;

endmodule
