module fps_selector_tb;
  import fps_pkg::*;

  localparam int ITERATIONS = 2000;
  localparam int MAX_LATENCY = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic [LANES-1:0]            sel_row = '0;
  logic [LANES-1:0]            sel_valid = '0;
  logic [LANES-1:0][REC_W-1:0] sel_rec = '0;
  logic [LANES-1:0]            sel_side = '0;
  logic                        sel_last = 1'b0;
  logic                        sel_iter_last = 1'b0;
  logic                        first_rec_valid = 1'b0;
  logic [REC_W-1:0]            first_rec = '0;
  logic                        iter_start = 1'b0;
  logic                        seed_valid = 1'b0;
  logic [REC_W-1:0]            seed_rec = '0;
  logic                        iter_empty = 1'b0;
  logic                        last_sample = 1'b0;
  logic                        far_valid;
  logic                        left_far_valid;
  logic [REC_W-1:0]            left_far;
  logic                        right_far_valid;
  logic [REC_W-1:0]            right_far;
  logic                        sample_valid;
  logic [REC_W-1:0]            sample_rec;
  logic                        smp_room;
  logic                        smp_empty;
  logic                        smp_valid;
  logic [63:0]                 smp_data;
  logic                        smp_ready = 1'b0;

  fps_selector dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sel_row         (sel_row),
    .sel_valid       (sel_valid),
    .sel_rec         (sel_rec),
    .sel_side        (sel_side),
    .sel_last        (sel_last),
    .sel_iter_last   (sel_iter_last),
    .first_rec_valid (first_rec_valid),
    .first_rec       (first_rec),
    .iter_start      (iter_start),
    .seed_valid      (seed_valid),
    .seed_rec        (seed_rec),
    .iter_empty      (iter_empty),
    .last_sample     (last_sample),
    .far_valid       (far_valid),
    .left_far_valid  (left_far_valid),
    .left_far        (left_far),
    .right_far_valid (right_far_valid),
    .right_far       (right_far),
    .sample_valid    (sample_valid),
    .sample_rec      (sample_rec),
    .smp_room        (smp_room),
    .smp_empty       (smp_empty),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_ready       (smp_ready)
  );

  // RECORD ORDER
  function automatic logic greater(logic [REC_W-1:0] a, logic [REC_W-1:0] b);
    logic [DIST_W-1:0]  a_dist = a[DIST_LSB +: DIST_W];
    logic [DIST_W-1:0]  b_dist = b[DIST_LSB +: DIST_W];
    logic [INDEX_W-1:0] a_index = a[INDEX_LSB +: INDEX_W];
    logic [INDEX_W-1:0] b_index = b[INDEX_LSB +: INDEX_W];
    return a_dist > b_dist || (a_dist == b_dist && a_index < b_index);
  endfunction

  int serial = 0;

  // Few distances and indices, so that ties and equal records are common; the
  // coordinates carry a serial number that tells equal records apart.
  function automatic logic [REC_W-1:0] random_record();
    logic [DIST_W-1:0]  distance;
    logic [INDEX_W-1:0] index;
    int                 pick = $urandom_range(0, 9);
    if (pick == 0) distance = '1;
    else if (pick == 1) distance = {$urandom, $urandom} & {DIST_W{1'b1}};
    else distance = DIST_W'($urandom_range(0, 5));
    index = INDEX_W'($urandom_range(0, 6));
    serial++;
    return {distance, index, 16'(serial >> 16), 16'(serial), 16'($urandom)};
  endfunction

  // EXPECTED RESULTS
  logic [REC_W-1:0] far_left_q[$];
  logic             far_left_valid_q[$];
  logic [REC_W-1:0] far_right_q[$];
  logic             far_right_valid_q[$];
  logic [REC_W-1:0] sample_q[$];
  logic [63:0]      smp_q[$];
  int               errors = 0;
  int               samples_seen = 0;
  int               words_seen = 0;
  int               fars_seen = 0;
  longint           cycle = 0;
  longint           last_row_cycle = -1;
  int               worst_latency = 0;
  int               in_flight = 0;
  int               stall_percent = 30;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 2_000_000) begin
      $display("FAIL fps_selector_tb: timeout");
      $finish;
    end
  end

  // MONITOR
  // Sampled at the rising edge, before the design's registers move.
  always @(posedge clk) begin
    logic [REC_W-1:0] left_exp;
    logic             left_valid_exp;
    logic [REC_W-1:0] right_exp;
    logic             right_valid_exp;
    logic [REC_W-1:0] expected;
    int               latency;
    if (rst_n) begin
      if (far_valid) begin
        fars_seen++;
        if (far_left_q.size() == 0) begin
          $display("ERROR far_valid without a pass at cycle %0d", cycle);
          errors++;
        end else begin
          left_exp = far_left_q.pop_front();
          left_valid_exp = far_left_valid_q.pop_front();
          right_exp = far_right_q.pop_front();
          right_valid_exp = far_right_valid_q.pop_front();
          if (left_far_valid !== left_valid_exp || (left_valid_exp && left_far !== left_exp)) begin
            $display("ERROR left far %0d %h, expected %0d %h", left_far_valid, left_far, left_valid_exp, left_exp);
            errors++;
          end
          if (right_far_valid !== right_valid_exp || (right_valid_exp && right_far !== right_exp)) begin
            $display("ERROR right far %0d %h, expected %0d %h", right_far_valid, right_far, right_valid_exp,
                     right_exp);
            errors++;
          end
        end
      end
      if (sample_valid) begin
        samples_seen++;
        if (sample_q.size() == 0) begin
          $display("ERROR unexpected sample at cycle %0d", cycle);
          errors++;
        end else begin
          expected = sample_q.pop_front();
          if (sample_rec !== expected) begin
            $display("ERROR sample %h, expected %h", sample_rec, expected);
            errors++;
          end
        end
        if (last_row_cycle >= 0) begin
          latency = int'(cycle - last_row_cycle);
          if (latency > worst_latency) worst_latency = latency;
          if (latency > MAX_LATENCY - 1) begin
            $display("ERROR sample pushed %0d cycles after the last row", latency + 1);
            errors++;
          end
          last_row_cycle = -1;
        end
        smp_q.push_back({7'd0, last_sample, sample_rec[DIST_LSB +: DIST_W], sample_rec[INDEX_LSB +: INDEX_W]});
        in_flight++;
        if (in_flight > 2) begin
          $display("ERROR more than two samples held at cycle %0d", cycle);
          errors++;
        end
      end
      if (smp_valid && smp_ready) begin
        words_seen++;
        in_flight--;
        if (smp_q.size() == 0 || smp_data !== smp_q[0]) begin
          $display("ERROR smp_data %h, expected %h", smp_data, smp_q.size() ? smp_q[0] : 64'hx);
          errors++;
        end
        if (smp_q.size() != 0) void'(smp_q.pop_front());
      end
    end
  end

  // SAMPLE SINK
  always @(negedge clk) begin
    smp_ready = $urandom_range(0, 99) >= stall_percent;
    if ($urandom_range(0, 7) == 0) last_sample = ~last_sample;
  end

  // STIMULUS
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic run_pass(int rows, logic iteration_last, inout logic [REC_W-1:0] iter_best,
                          inout logic iter_has);
    logic [REC_W-1:0] left_best;
    logic [REC_W-1:0] right_best;
    logic             left_has = 1'b0;
    logic             right_has = 1'b0;
    for (int r = 0; r < rows; r++) begin
      int lanes = ($urandom_range(0, 3) == 0) ? $urandom_range(1, LANES) : LANES;
      sel_row = '1;
      sel_last = r == rows - 1;
      sel_iter_last = r == rows - 1 && iteration_last;
      for (int l = 0; l < LANES; l++) begin
        sel_valid[l] = l < lanes;
        sel_side[l] = $urandom_range(0, 1);
        sel_rec[l] = random_record();
        if (l < lanes) begin
          if (!iter_has || greater(sel_rec[l], iter_best)) iter_best = sel_rec[l];
          iter_has = 1'b1;
          if (sel_side[l]) begin
            if (!left_has || greater(sel_rec[l], left_best)) left_best = sel_rec[l];
            left_has = 1'b1;
          end else begin
            if (!right_has || greater(sel_rec[l], right_best)) right_best = sel_rec[l];
            right_has = 1'b1;
          end
        end
      end
      if (sel_last) begin
        far_left_q.push_back(left_best);
        far_left_valid_q.push_back(left_has);
        far_right_q.push_back(right_best);
        far_right_valid_q.push_back(right_has);
      end
      if (sel_iter_last) begin
        last_row_cycle = cycle;
        sample_q.push_back(iter_best);
      end
      @(negedge clk);
      sel_row = '0;
      sel_last = 1'b0;
      sel_iter_last = 1'b0;
      sel_valid = '0;
      sel_rec = '0;
      if ($urandom_range(0, 3) == 0) idle($urandom_range(1, 3));
    end
  endtask

  task automatic wait_room();
    while (!smp_room) @(negedge clk);
  endtask

  task automatic run_iteration();
    logic [REC_W-1:0] best;
    logic             has;
    int               passes = ($urandom_range(0, 5) == 0) ? 0 : $urandom_range(1, 3);
    wait_room();
    has = $urandom_range(0, 2) != 0 || passes == 0;
    best = random_record();
    iter_start = 1'b1;
    seed_valid = has;
    seed_rec = best;
    if (passes == 0) begin
      if ($urandom_range(0, 1) == 0) begin
        @(negedge clk);
        iter_start = 1'b0;
        idle($urandom_range(0, 2));
      end
      iter_empty = 1'b1;
      sample_q.push_back(best);
      @(negedge clk);
      iter_empty = 1'b0;
      iter_start = 1'b0;
    end else begin
      @(negedge clk);
      iter_start = 1'b0;
      seed_valid = 1'b0;
      idle($urandom_range(0, 2));
      for (int p = 0; p < passes; p++) begin
        run_pass($urandom_range(1, 12), p == passes - 1, best, has);
        if ($urandom_range(0, 1) == 0) idle($urandom_range(0, 4));
      end
    end
    // The next iteration needs this sample, as in the engine.
    while (sample_q.size() != 0) @(negedge clk);
  endtask

  task automatic start_job();
    logic [REC_W-1:0] first = random_record();
    wait_room();
    first_rec_valid = 1'b1;
    first_rec = first;
    sample_q.push_back({{DIST_W{1'b1}}, first[DIST_LSB-1:0]});
    @(negedge clk);
    first_rec_valid = 1'b0;
    first_rec = '0;
  endtask

  initial begin
    int expected_passes = 0;
    idle(5);
    rst_n = 1'b1;
    idle(3);
    for (int i = 0; i < ITERATIONS; i++) begin
      if (i % 20 == 0) start_job();
      if (i == ITERATIONS / 2) stall_percent = 80;
      run_iteration();
    end
    stall_percent = 0;
    idle(20);
    if (far_left_q.size() != 0 || sample_q.size() != 0 || smp_q.size() != 0) begin
      $display("ERROR results missing: far %0d, samples %0d, words %0d", far_left_q.size(), sample_q.size(),
               smp_q.size());
      errors++;
    end
    $display("fps_selector_tb: %0d samples, %0d far points, worst push %0d cycles after the last row",
             samples_seen, fars_seen, worst_latency + 1);
    if (errors == 0) $display("PASS fps_selector_tb");
    else $display("FAIL fps_selector_tb: %0d errors", errors);
    $finish;
  end

endmodule
