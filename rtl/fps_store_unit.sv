// Output queue and the pt_out register, with the array hold raised from queue occupancy.
module fps_store_unit
  import fps_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              beat0_valid,
  input  logic [BEAT_W-1:0] beat0_data,
  input  logic [2:0]        beat0_count,
  input  logic [7:0]        beat0_dest,
  input  logic              beat0_last,
  input  logic              beat1_valid,
  input  logic [BEAT_W-1:0] beat1_data,
  input  logic [2:0]        beat1_count,
  input  logic [7:0]        beat1_dest,
  input  logic              beat1_last,
  output logic              hold,
  output logic              out_empty,
  output logic              pt_out_tvalid,
  output logic [511:0]      pt_out_tdata,
  output logic [63:0]       pt_out_tkeep,
  output logic              pt_out_tlast,
  output logic [7:0]        pt_out_tdest,
  input  logic              pt_out_tready
);
endmodule
