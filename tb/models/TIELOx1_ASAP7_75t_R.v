// Behavioural model of the kit's tie-low cell for the project's own simulations.
module TIELOx1_ASAP7_75t_R (
  output L
);

  assign L = 1'b0;

endmodule
