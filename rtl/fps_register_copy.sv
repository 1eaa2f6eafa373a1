// Copy of a register that synthesis keeps apart, so that it is placed among its own loads.
(* keep_hierarchy *)
module fps_register_copy (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
