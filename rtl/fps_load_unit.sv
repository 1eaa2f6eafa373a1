// Point load: skid buffer, realignment into bank rows and bank ping-pong for the passes.
module fps_load_unit
  import fps_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     pt_in_tvalid,
  input  logic [511:0]             pt_in_tdata,
  input  logic [63:0]              pt_in_tkeep,
  input  logic                     pt_in_tlast,
  output logic                     pt_in_tready,
  input  logic                     job_active,
  input  logic                     ld_push,
  input  logic [19:0]              ld_count,
  input  logic                     ld_first,
  output logic                     ld_room,
  output logic                     load_error,
  output logic                     first_rec_valid,
  output logic [REC_W-1:0]         first_rec,
  input  logic                     pass_start,
  input  logic                     pass_iter_last,
  output logic                     pass_reading,
  input  logic                     hold,
  output logic [1:0]               bank_ce,
  output logic [1:0]               bank_we,
  output logic [1:0][7:0]          bank_addr,
  output logic [LANES-1:0][127:0]  lane_wdata,
  output logic                     row_valid,
  output logic                     row_bank,
  output logic [LANES-1:0]         row_lane_valid,
  output logic                     row_first,
  output logic                     row_last,
  output logic                     row_iter_last
);
endmodule
