// Core side of the command and status handshakes.
module fps_job_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_req_in,
  input  logic [19:0] cmd_points,
  input  logic [19:0] cmd_samples,
  input  logic [3:0]  cmd_height,
  output logic        cmd_ack,
  output logic        sts_req,
  output logic [31:0] sts_data,
  input  logic        sts_ack_in,
  output logic        job_start,
  output logic [19:0] job_points,
  output logic [19:0] job_samples,
  output logic [3:0]  job_height,
  input  logic        job_busy,
  input  logic        job_end,
  input  logic [19:0] job_samples_sent,
  input  logic        load_error,
  input  logic        job_ignored
);
endmodule
