`timescale 1ps/1ps
module fps_xcheck_tb;

  import fps_pkg::*;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #500 core_clk = !core_clk;
  always #2437 cfg_clk = !cfg_clk;

  // DESIGN
  // Every bus that crosses with a request is unknown while its request is
  // low, and every register powers up unknown. The bucket manager's status
  // inputs are known, because the status word copies them.
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cmd_req;
  logic [19:0] cmd_points;
  logic [19:0] cmd_samples;
  logic [3:0]  cmd_height;
  logic        cmd_ack;
  logic        sts_req;
  logic [31:0] sts_data;
  logic        sts_ack;
  logic        job_start;
  logic [19:0] job_points;
  logic [19:0] job_samples;
  logic [3:0]  job_height;
  logic        core_rst_sync_n;
  logic        cfg_rst_sync_n;
  logic [19:0] cmd_points_bus;
  logic [31:0] sts_data_bus;

  logic               div_start = 1'b0;
  logic [SUM_W-1:0]   div_dividend = 'x;
  logic [COUNT_W-1:0] div_divisor = 'x;
  logic               div_busy;
  logic               div_done;
  logic [15:0]        div_quotient;

  assign cmd_points_bus = cmd_req ? cmd_points : 'x;
  assign sts_data_bus = sts_req ? sts_data : 'x;

  fps_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_sync_n)
  );

  fps_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .rst_n    (cfg_rst_sync_n)
  );

  fps_reg_port u_reg_port (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .cmd_req      (cmd_req),
    .cmd_points   (cmd_points),
    .cmd_samples  (cmd_samples),
    .cmd_height   (cmd_height),
    .cmd_ack_in   (cmd_ack),
    .sts_req_in   (sts_req),
    .sts_data_in  (sts_data_bus),
    .sts_ack      (sts_ack),
    .core_rst_in_n(core_rst_sync_n)
  );

  fps_job_control u_job_control (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .cmd_req_in       (cmd_req),
    .cmd_points       (cmd_points_bus),
    .cmd_samples      (cmd_req ? cmd_samples : 20'bx),
    .cmd_height       (cmd_req ? cmd_height : 4'bx),
    .cmd_ack          (cmd_ack),
    .sts_req          (sts_req),
    .sts_data         (sts_data),
    .sts_ack_in       (sts_ack),
    .job_start        (job_start),
    .job_points       (job_points),
    .job_samples      (job_samples),
    .job_height       (job_height),
    .job_busy         (1'b0),
    .job_end          (job_start),
    .job_samples_sent (20'd3),
    .load_error       (1'b0),
    .job_ignored      (1'b0)
  );

  fps_divider u_divider (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .start    (div_start),
    .dividend (div_dividend),
    .divisor  (div_divisor),
    .busy     (div_busy),
    .done     (div_done),
    .quotient (div_quotient)
  );

  // CHECKS
  // Outputs must be known from the first cycle after each reset is released.
  int errors = 0;
  bit cfg_out = 1'b0;
  bit core_out = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_out <= cfg_rst_sync_n === 1'b1;
    if (cfg_out && ^{reg_ack, reg_rdata, cmd_req, cmd_points, cmd_samples, cmd_height, sts_ack} === 1'bx) begin
      errors++;
      $display("FAIL %0t: unknown register port output", $time);
    end
  end

  always @(posedge core_clk) begin
    core_out <= core_rst_sync_n === 1'b1;
    if (core_out && ^{cmd_ack, sts_req, sts_data, job_start, job_points, job_samples, job_height,
                      div_busy, div_done, div_quotient} === 1'bx) begin
      errors++;
      $display("FAIL %0t: unknown core output", $time);
    end
  end

  // STIMULUS
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (!reg_ack);
    reg_req = 1'b0;
    reg_wr = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic divide(input longint dividend, input longint divisor);
    @(posedge core_clk);
    #1;
    div_start = 1'b1;
    div_dividend = dividend[SUM_W-1:0];
    div_divisor = divisor[COUNT_W-1:0];
    @(posedge core_clk);
    #1;
    div_start = 1'b0;
    div_dividend = 'x;
    div_divisor = 'x;
    wait (div_done);
  endtask

  initial begin
    repeat (20) @(posedge cfg_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Jobs of one sample, with reads of every register in between.
    access(1'b1, 8'h0C, 32'd4);
    access(1'b1, 8'h10, 32'd4);
    access(1'b1, 8'h14, 32'd2);
    for (int i = 0; i < 4; i++) begin
      access(1'b1, 8'h04, 32'h3);
      for (int address = 0; address < 32; address += 4) begin
        access(1'b0, 8'(address), 32'h0);
      end
      repeat (20) @(posedge cfg_clk);
    end
    divide(-7, 2);
    divide(123456789, 4321);

    // Each reset alone, then more traffic.
    #1234;
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    access(1'b1, 8'h04, 32'h3);
    repeat (20) @(posedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    access(1'b0, 8'h08, 32'h0);
    access(1'b1, 8'h0C, 32'd4);
    access(1'b1, 8'h10, 32'd4);
    access(1'b1, 8'h04, 32'h1);
    repeat (40) @(posedge cfg_clk);
    divide(-1, 3);

    $display("xcheck errors: %0d", errors);
    if (errors == 0) begin
      $display("PASS fps_xcheck");
    end else begin
      $display("FAIL fps_xcheck");
    end
    $finish;
  end

endmodule
