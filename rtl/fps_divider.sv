// Serial signed floor division of a coordinate sum by a point count.
module fps_divider
  import fps_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [SUM_W-1:0]   dividend,
  input  logic [COUNT_W-1:0] divisor,
  output logic               busy,
  output logic               done,
  output logic [15:0]        quotient
);
endmodule
