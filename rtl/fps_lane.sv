// One point lane: bank read mux, read register, split side and the distance units in series.
module fps_lane
  import fps_pkg::*;
#(
  parameter int R = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               hold,
  input  logic               row_valid,
  input  logic               row_bank,
  input  logic               row_lane_valid,
  input  logic               row_first,
  input  logic               row_last,
  input  logic               row_iter_last,
  input  logic [127:0]       rd_data0,
  input  logic [127:0]       rd_data1,
  input  logic [1:0]         cfg_ref_count,
  input  logic [R*REF_W-1:0] cfg_refs,
  input  logic               cfg_first_pass,
  input  logic               cfg_split_en,
  input  logic [1:0]         cfg_split_axis,
  input  logic [15:0]        cfg_split_value,
  output logic               sel_row,
  output logic               sel_valid,
  output logic [REC_W-1:0]   sel_rec,
  output logic               sel_side,
  output logic               sel_last,
  output logic               sel_iter_last,
  output logic               out_row,
  output logic               out_valid,
  output logic [REC_W-1:0]   out_rec,
  output logic               out_side,
  output logic               out_last
);
endmodule
