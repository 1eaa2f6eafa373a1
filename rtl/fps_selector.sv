// Lane max tree, running maxima per child bucket and per iteration, and the sample stream.
module fps_selector
  import fps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            sel_row,
  input  logic [LANES-1:0]            sel_valid,
  input  logic [LANES-1:0][REC_W-1:0] sel_rec,
  input  logic [LANES-1:0]            sel_side,
  input  logic                        sel_last,
  input  logic                        sel_iter_last,
  input  logic                        first_rec_valid,
  input  logic [REC_W-1:0]            first_rec,
  input  logic                        iter_start,
  input  logic                        seed_valid,
  input  logic [REC_W-1:0]            seed_rec,
  input  logic                        iter_empty,
  input  logic                        last_sample,
  output logic                        far_valid,
  output logic                        left_far_valid,
  output logic [REC_W-1:0]            left_far,
  output logic                        right_far_valid,
  output logic [REC_W-1:0]            right_far,
  output logic                        sample_valid,
  output logic [REC_W-1:0]            sample_rec,
  output logic                        smp_room,
  output logic                        smp_valid,
  output logic [63:0]                 smp_data,
  input  logic                        smp_ready
);
endmodule
