// Applies one reference point to a record: squared distance and minimum, in three stages.
module fps_distance_unit
  import fps_pkg::*;
#(
  parameter int SIDE_W = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              hold,
  input  logic              in_row,
  input  logic              in_valid,
  input  logic [REC_W-1:0]  in_rec,
  input  logic [SIDE_W-1:0] in_side,
  input  logic [REF_W-1:0]  ref_point,
  input  logic              apply,
  output logic              out_row,
  output logic              out_fresh,
  output logic              out_valid,
  output logic [REC_W-1:0]  out_rec,
  output logic [SIDE_W-1:0] out_side
);
endmodule
