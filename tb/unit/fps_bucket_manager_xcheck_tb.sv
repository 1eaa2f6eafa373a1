// Four-state check of fps_bucket_manager (Icarus): every register and both
// table macros power up unknown; after reset every output but the table
// write data is known, and stays known through a job of N = 3, K = 3, H = 1
// (root pass, a prune scan of the root, one split pass), with the array side
// answering with fixed, known values.
`timescale 1ns/1ps
module fps_bucket_manager_xcheck_tb;
  import fps_pkg::*;

  localparam int R = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  logic                 job_start = 0;
  logic [19:0]          job_points = 0, job_samples = 0;
  logic [3:0]           job_height = 0;
  logic                 job_busy, job_end, job_ignored, job_active;
  logic [19:0]          job_samples_sent;
  logic                 tlo_ce, tlo_we, thi_ce, thi_we;
  logic [7:0]           tlo_addr, thi_addr;
  logic [255:0]         tlo_wdata, tlo_rdata, thi_wdata, thi_rdata;
  logic                 ldreq_valid;
  logic [63:0]          ldreq_data;
  logic                 ldreq_ready = 1;
  logic                 ld_push, ld_first;
  logic [19:0]          ld_count;
  logic                 ld_room = 1;
  logic                 first_rec_valid = 0;
  logic [REC_W-1:0]     first_rec = 0;
  logic                 pass_start, pass_iter_last;
  logic [1:0]           cfg_ref_count;
  logic [R*REF_W-1:0]   cfg_refs;
  logic                 cfg_first_pass, cfg_split_en;
  logic [1:0]           cfg_split_axis;
  logic [15:0]          cfg_split_value;
  logic [7:0]           cfg_left_num, cfg_right_num;
  logic                 iter_start, seed_valid, iter_empty, last_sample;
  logic [REC_W-1:0]     seed_rec;
  logic                 far_valid = 0, left_far_valid = 0, right_far_valid = 0;
  logic [REC_W-1:0]     left_far = 0, right_far = 0;
  logic                 sample_valid = 0;
  logic [REC_W-1:0]     sample_rec = 0;
  logic                 smp_room = 1;
  logic                 smp_empty = 1;
  logic                 stats_valid = 0;
  logic [COUNT_W-1:0]   left_count = 0, right_count = 0;
  logic [3*SUM_W-1:0]   left_sum = 0, right_sum = 0;
  logic [3*COORD_W-1:0] left_lo = 0, left_hi = 0, right_lo = 0, right_hi = 0;
  logic                 out_empty = 1;

  fps_sram_256x256 u_lo (.clk(clk), .ce(tlo_ce), .we(tlo_we), .addr(tlo_addr), .wdata(tlo_wdata), .rdata(tlo_rdata));
  fps_sram_256x256 u_hi (.clk(clk), .ce(thi_ce), .we(thi_we), .addr(thi_addr), .wdata(thi_wdata), .rdata(thi_rdata));

  fps_bucket_manager #(.R(R)) dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .job_start(job_start), .job_points(job_points), .job_samples(job_samples), .job_height(job_height),
    .job_busy(job_busy), .job_end(job_end), .job_ignored(job_ignored), .job_samples_sent(job_samples_sent),
    .job_active(job_active),
    .tlo_ce(tlo_ce), .tlo_we(tlo_we), .tlo_addr(tlo_addr), .tlo_wdata(tlo_wdata), .tlo_rdata(tlo_rdata),
    .thi_ce(thi_ce), .thi_we(thi_we), .thi_addr(thi_addr), .thi_wdata(thi_wdata), .thi_rdata(thi_rdata),
    .ldreq_valid(ldreq_valid), .ldreq_data(ldreq_data), .ldreq_ready(ldreq_ready),
    .ld_push(ld_push), .ld_count(ld_count), .ld_first(ld_first), .ld_room(ld_room), .ld_sent(), .ld_sent_count(),
    .first_rec_valid(first_rec_valid), .first_rec(first_rec),
    .pass_start(pass_start), .pass_iter_last(pass_iter_last), .pass_reading(1'b0),
    .cfg_ref_count(cfg_ref_count), .cfg_refs(cfg_refs), .cfg_first_pass(cfg_first_pass),
    .cfg_split_en(cfg_split_en), .cfg_split_axis(cfg_split_axis), .cfg_split_value(cfg_split_value),
    .cfg_left_num(cfg_left_num), .cfg_right_num(cfg_right_num),
    .iter_start(iter_start), .seed_valid(seed_valid), .seed_rec(seed_rec), .iter_empty(iter_empty),
    .last_sample(last_sample),
    .far_valid(far_valid), .left_far_valid(left_far_valid), .left_far(left_far),
    .right_far_valid(right_far_valid), .right_far(right_far),
    .sample_valid(sample_valid), .sample_rec(sample_rec), .smp_room(smp_room), .smp_empty(smp_empty),
    .stats_valid(stats_valid), .left_count(left_count), .left_sum(left_sum), .left_lo(left_lo),
    .left_hi(left_hi), .right_count(right_count), .right_sum(right_sum), .right_lo(right_lo),
    .right_hi(right_hi), .out_empty(out_empty)
  );

  // Points (x, y, z, index): a = (0, 0, 0, 5), b = (10, 0, 0, 6), c = (1, 0, 0, 7).
  function automatic logic [REC_W-1:0] rec(input int x, input int idx, input logic [35:0] d);
    rec = '0;
    rec[15:0]   = x[15:0];
    rec[67:48]  = idx[19:0];
    rec[103:68] = d;
    return rec;
  endfunction

  int errors = 0;
  int wt;
  int cycle = 0;
  bit checking = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({job_busy, job_end, job_ignored, job_active, job_samples_sent,
                      tlo_ce, tlo_we, thi_ce, thi_we, ldreq_valid, ldreq_data, ld_push,
                      pass_start, pass_iter_last, cfg_ref_count, cfg_refs, cfg_first_pass, cfg_split_en,
                      cfg_split_axis, cfg_split_value, cfg_left_num, cfg_right_num,
                      iter_start, seed_valid, seed_rec, iter_empty, last_sample})) begin
        errors++;
        if (errors < 10) $display("X on an output at cycle %0d", cycle);
      end
      if ((tlo_ce && $isunknown({tlo_we, tlo_addr})) || (tlo_we && $isunknown(tlo_wdata)) ||
          (thi_ce && $isunknown({thi_we, thi_addr})) || (thi_we && $isunknown(thi_wdata)) ||
          (ld_push && $isunknown({ld_count, ld_first}))) begin
        errors++;
        if (errors < 10) $display("X on a table or load port in use at cycle %0d", cycle);
      end
    end
  end

  task automatic tick(input int n);
    repeat (n) @(negedge clk);
  endtask

  // Waits for a one-cycle output pulse seen on a rising edge.
  `define WAIT_FOR(SIG, WHAT) \
    begin \
      wt = 0; \
      while (SIG !== 1'b1 && wt < 400) begin @(posedge clk); wt++; end \
      if (wt >= 400) begin errors++; $display("timeout waiting for %s", WHAT); end \
      @(negedge clk); \
    end

  task automatic pass_end(input logic [REC_W-1:0] lf, input logic lfv, input logic [REC_W-1:0] rf,
                          input int lc, input int lx0, input int lx1, input int rc, input int rx0, input int rx1);
    tick(5);
    far_valid = 1; left_far_valid = lfv; left_far = lf; right_far_valid = 1; right_far = rf;
    tick(1);
    far_valid = 0;
    tick(3);
    stats_valid = 1;
    left_count = lc;  left_sum = {72'd0, 36'(lx0 + lx1)};  left_lo = {32'd0, 16'(lx0)};  left_hi = {32'd0, 16'(lx1)};
    right_count = rc; right_sum = {72'd0, 36'(rx0 + rx1)}; right_lo = {32'd0, 16'(rx0)}; right_hi = {32'd0, 16'(rx1)};
    tick(1);
    stats_valid = 0;
  endtask

  initial begin
    tick(20);
    rst_n = 1;
    tick(1);
    checking = 1;
    tick(20);
    // job N = 3, K = 3, H = 1
    job_start = 1; job_points = 3; job_samples = 3; job_height = 1;
    tick(1);
    job_start = 0;
    `WAIT_FOR(ld_push, "root ld_push")
    tick(3);
    first_rec_valid = 1; first_rec = rec(0, 5, 36'h123);
    sample_valid = 1; sample_rec = rec(0, 5, '1);
    tick(1);
    first_rec_valid = 0; sample_valid = 0;
    `WAIT_FOR(pass_start, "root pass_start")
    // root pass: every record right, far = b at 100; sample 1 = b
    pass_end('0, 0, rec(10, 6, 36'd100), 0, 0, 0, 3, 0, 10);
    sample_valid = 1; sample_rec = rec(10, 6, 36'd100);
    tick(1);
    sample_valid = 0;
    // iteration 2: scan of the root, request and split pass (value 3 on x)
    `WAIT_FOR(pass_start, "iteration 2 pass_start")
    if (cfg_split_en !== 1'b1 || cfg_split_value !== 16'd3 || cfg_left_num !== 8'd1) begin
      errors++;
      $display("unexpected pass settings: split %b value %0d left %0d", cfg_split_en, cfg_split_value, cfg_left_num);
    end
    pass_end(rec(1, 7, 36'd1), 1, rec(10, 6, 36'd0), 2, 0, 1, 1, 10, 10);
    sample_valid = 1; sample_rec = rec(1, 7, 36'd1);
    tick(1);
    sample_valid = 0;
    `WAIT_FOR(job_end, "job_end")
    tick(10);
    if (job_busy !== 1'b0 || job_samples_sent !== 20'd3) begin
      errors++;
      $display("job did not end cleanly: busy %b samples %0d", job_busy, job_samples_sent);
    end
    if (errors == 0) $display("PASS fps_bucket_manager_xcheck");
    else             $display("FAIL fps_bucket_manager_xcheck: %0d errors", errors);
    $finish;
  end

endmodule
