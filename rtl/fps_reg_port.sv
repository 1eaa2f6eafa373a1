// Register port on cfg_clk with the command and status handshakes to the core.
module fps_reg_port #(
  parameter int R = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cmd_req,
  output logic [19:0] cmd_points,
  output logic [19:0] cmd_samples,
  output logic [3:0]  cmd_height,
  input  logic        cmd_ack_in,
  input  logic        sts_req_in,
  input  logic [31:0] sts_data_in,
  output logic        sts_ack,
  input  logic        core_rst_in_n
);
endmodule
