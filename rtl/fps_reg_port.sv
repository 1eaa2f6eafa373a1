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

  // REGISTER MAP
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_POINTS = 6'h03;
  localparam logic [5:0] ADDR_SAMPLES = 6'h04;
  localparam logic [5:0] ADDR_HEIGHT = 6'h05;
  localparam logic [5:0] ADDR_SENT = 6'h06;

  localparam logic [3:0] MAX_HEIGHT = 4'd8;

  // VERSION
  // The version reaches the read multiplexer as a signal from tie cells, so
  // that synthesis cannot fold it into the decode.
  logic [7:0]  version;
  logic [31:0] id_value;

  fps_version_ties #(
    .VALUE (8'h02)
  ) u_version (
    .version (version)
  );

  assign id_value = {16'h4650, version, 8'(R)};

  // SYNCHRONIZERS
  // The acknowledge synchronizer leaves reset high, so that after a reset of
  // this port no request is raised before the core's acknowledge is seen low.
  // The core reset synchronizer leaves reset high, so that CORE_RESET does not
  // read as set in the first cycles after a reset of this port alone.
  logic ack;
  logic sts_request;
  logic core_running;
  logic core_reset;

  fps_sync #(
    .RESET_VALUE (1'b1)
  ) u_cmd_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_ack_in),
    .q     (ack)
  );

  fps_sync u_sts_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sts_req_in),
    .q     (sts_request)
  );

  fps_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_in_n),
    .q     (core_running)
  );

  assign core_reset = !core_running;

  // ACCESS DECODE
  logic       access;
  logic [5:0] word_addr;
  logic       write;
  logic       start;
  logic       clear;

  assign access = reg_req && !reg_ack;
  assign word_addr = reg_addr[7:2];
  assign write = access && reg_wr;
  assign start = write && word_addr == ADDR_CTRL && reg_wdata[0];
  assign clear = write && word_addr == ADDR_CTRL && reg_wdata[1];

  // PARAMETER REGISTERS
  logic [19:0] points;
  logic [19:0] samples;
  logic [3:0]  height;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points <= '0;
      samples <= '0;
      height <= '0;
    end else if (write) begin
      if (word_addr == ADDR_POINTS) begin
        points <= reg_wdata[19:0];
      end
      if (word_addr == ADDR_SAMPLES) begin
        samples <= reg_wdata[19:0];
      end
      if (word_addr == ADDR_HEIGHT) begin
        height <= reg_wdata[3:0];
      end
    end
  end

  // STATUS CAPTURE
  // The word is registered before any compare. A word is compared with the
  // one before only within one reset period of the core, because the core's
  // counts restart at its reset. DONE is set by every job end seen this way,
  // which includes a job that outlives a reset of this port.
  logic        capture;
  logic        status_new;
  logic        status_valid;
  logic        compare_valid;
  logic        core_busy;
  logic [3:0]  ended_count;
  logic [3:0]  ended_previous;
  logic [3:0]  ignored_count;
  logic        load_error;
  logic [19:0] samples_sent;

  assign capture = sts_request && !sts_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ack <= 1'b0;
      status_new <= 1'b0;
      compare_valid <= 1'b0;
      core_busy <= 1'b0;
      ended_count <= '0;
      ended_previous <= '0;
      ignored_count <= '0;
      load_error <= 1'b0;
      samples_sent <= '0;
    end else begin
      status_new <= capture;
      if (capture) begin
        sts_ack <= 1'b1;
        compare_valid <= status_valid;
        core_busy <= sts_data_in[0];
        ended_count <= sts_data_in[4:1];
        ended_previous <= ended_count;
        ignored_count <= sts_data_in[8:5];
        load_error <= sts_data_in[9];
        samples_sent <= sts_data_in[29:10];
      end else if (!sts_request) begin
        sts_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_reset) begin
      status_valid <= 1'b0;
    end else if (capture) begin
      status_valid <= 1'b1;
    end
  end

  // START CHECK
  logic busy;
  logic start_ok;
  logic accept;
  logic refuse;

  assign start_ok = !busy && !core_reset && points != '0 && samples != '0 && samples <= points
                    && height <= MAX_HEIGHT;
  assign accept = start && start_ok;
  assign refuse = start && !start_ok;

  // JOB TRACKING
  // The counts at the start are the base against which the end of the job,
  // or the core ignoring its command, is recognized. Without a valid status
  // at the start, the next word gives the base, because the core held that
  // word before the command could reach it.
  logic       send;
  logic       pending;
  logic       base_valid;
  logic [3:0] base_ended;
  logic [3:0] base_ignored;
  logic       tracked;
  logic       job_ended;
  logic       tracked_ended;
  logic       tracked_ignored;
  logic       drop;

  assign busy = pending || send || cmd_req || core_busy;
  assign tracked = status_new && pending && base_valid && !core_reset;
  assign tracked_ended = tracked && ended_count != base_ended;
  assign tracked_ignored = tracked && ended_count == base_ended && ignored_count != base_ignored;
  assign job_ended = status_new && compare_valid && !core_reset && ended_count != ended_previous;
  assign drop = core_reset && (send || cmd_req);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      base_valid <= 1'b0;
      base_ended <= '0;
      base_ignored <= '0;
    end else if (core_reset) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
      base_valid <= status_valid && !capture;
      base_ended <= ended_count;
      base_ignored <= ignored_count;
    end else if (pending && status_new && !base_valid) begin
      base_valid <= 1'b1;
      base_ended <= ended_count;
      base_ignored <= ignored_count;
    end else if (tracked_ended || tracked_ignored) begin
      pending <= 1'b0;
    end
  end

  // COMMAND HANDSHAKE
  // The parameters are copied at the start and the request follows one cycle
  // later at the earliest, once the core's acknowledge is seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= 1'b0;
      cmd_req <= 1'b0;
      cmd_points <= '0;
      cmd_samples <= '0;
      cmd_height <= '0;
    end else if (core_reset) begin
      send <= 1'b0;
      cmd_req <= 1'b0;
    end else begin
      if (accept) begin
        send <= 1'b1;
        cmd_points <= points;
        cmd_samples <= samples;
        cmd_height <= height;
      end else if (send && !ack) begin
        send <= 1'b0;
        cmd_req <= 1'b1;
      end
      if (cmd_req && ack) begin
        cmd_req <= 1'b0;
      end
    end
  end

  // STICKY FLAGS
  logic done;
  logic lost;
  logic refused;
  logic job_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      lost <= 1'b0;
      refused <= 1'b0;
      job_error <= 1'b0;
    end else begin
      if (clear) begin
        done <= 1'b0;
        lost <= 1'b0;
        refused <= 1'b0;
        job_error <= 1'b0;
      end
      if (job_ended) begin
        done <= 1'b1;
      end
      if (job_ended && load_error) begin
        job_error <= 1'b1;
      end
      if (drop) begin
        lost <= 1'b1;
      end
      if (refuse || tracked_ignored) begin
        refused <= 1'b1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (word_addr)
      ADDR_ID:      read_value = id_value;
      ADDR_STATUS:  read_value = {25'd0, job_error, load_error, core_reset, refused, lost, done, busy};
      ADDR_POINTS:  read_value = {12'd0, points};
      ADDR_SAMPLES: read_value = {12'd0, samples};
      ADDR_HEIGHT:  read_value = {28'd0, height};
      ADDR_SENT:    read_value = {12'd0, samples_sent};
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access && !reg_wr) ? read_value : '0;
    end
  end

  // UNUSED INPUT BITS
  logic unused_bits;

  assign unused_bits = ^{reg_addr[1:0], reg_wdata[31:20], sts_data_in[31:30]};

endmodule
