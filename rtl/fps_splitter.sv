// Left and right compaction into store beats, with the child bounds, sums and counts.
module fps_splitter
  import fps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        hold,
  input  logic [LANES-1:0]            out_row,
  input  logic [LANES-1:0]            out_valid,
  input  logic [LANES-1:0][REC_W-1:0] out_rec,
  input  logic [LANES-1:0]            out_side,
  input  logic                        out_last,
  input  logic [7:0]                  cfg_left_num,
  input  logic [7:0]                  cfg_right_num,
  output logic                        beat0_valid,
  output logic [BEAT_W-1:0]           beat0_data,
  output logic [2:0]                  beat0_count,
  output logic [7:0]                  beat0_dest,
  output logic                        beat0_last,
  output logic                        beat1_valid,
  output logic [BEAT_W-1:0]           beat1_data,
  output logic [2:0]                  beat1_count,
  output logic [7:0]                  beat1_dest,
  output logic                        beat1_last,
  output logic                        stats_valid,
  output logic [COUNT_W-1:0]          left_count,
  output logic [3*SUM_W-1:0]          left_sum,
  output logic [3*COORD_W-1:0]        left_lo,
  output logic [3*COORD_W-1:0]        left_hi,
  output logic [COUNT_W-1:0]          right_count,
  output logic [3*SUM_W-1:0]          right_sum,
  output logic [3*COORD_W-1:0]        right_lo,
  output logic [3*COORD_W-1:0]        right_hi
);
endmodule
