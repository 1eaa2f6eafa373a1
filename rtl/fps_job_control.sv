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

  // COMMAND REQUEST DETECTOR
  // Both the synchronizer and the previous value leave reset high, so that a
  // request still up from before a core reset is not taken as a new command.
  logic request;
  logic request_last;
  logic request_rise;

  fps_sync #(
    .RESET_VALUE (1'b1)
  ) u_cmd_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req_in),
    .q     (request)
  );

  assign request_rise = request && !request_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_last <= 1'b1;
      job_start <= 1'b0;
      cmd_ack <= 1'b0;
      job_points <= '0;
      job_samples <= '0;
      job_height <= '0;
    end else begin
      request_last <= request;
      job_start <= request_rise;
      if (request_rise) begin
        cmd_ack <= 1'b1;
        job_points <= cmd_points;
        job_samples <= cmd_samples;
        job_height <= cmd_height;
      end else if (!request) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  // STATUS COUNTERS
  logic [3:0] ended_count;
  logic [3:0] ignored_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_count <= '0;
      ignored_count <= '0;
    end else begin
      if (job_end) begin
        ended_count <= ended_count + 4'd1;
      end
      if (job_ignored) begin
        ignored_count <= ignored_count + 4'd1;
      end
    end
  end

  // STATUS HANDSHAKE
  // The acknowledge synchronizer leaves reset high, so that after a core reset
  // the request is raised only once the register port has dropped an
  // acknowledge left over from before.
  logic ack;

  fps_sync #(
    .RESET_VALUE (1'b1)
  ) u_sts_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sts_ack_in),
    .q     (ack)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_req <= 1'b0;
    end else if (!sts_req && !ack) begin
      sts_req <= 1'b1;
    end else if (sts_req && ack) begin
      sts_req <= 1'b0;
    end
  end

  // The word keeps its value through a core reset, because the register port
  // may still be capturing it for a few of its cycles after the request falls.
  // It follows the core while the request is low and is loaded from the first
  // cycle after the reset. The running bit is held through the job's last cycle,
  // because the count of ended jobs moves a cycle after the bucket manager's
  // busy falls, and a word with neither would show a job that ended unseen.
  always_ff @(posedge clk) begin
    if (rst_n && !sts_req) begin
      sts_data <= {2'b00, job_samples_sent, load_error, ignored_count, ended_count, job_busy || job_end};
    end
  end

endmodule
