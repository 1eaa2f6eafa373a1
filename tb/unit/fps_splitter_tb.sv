module fps_splitter_tb;
  import fps_pkg::*;

  localparam int PASSES = 600;
  localparam int MAX_LATENCY = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // LANE PIPELINE MODEL
  // The last distance stage (sel_*) and the lane output register (out_*) both stop
  // under hold, and a row is shown to the selector once, when it enters the stage.
  logic                        hold;
  logic                        src_valid = 1'b0;
  logic [LANES-1:0]            src_lane_valid = '0;
  logic [LANES-1:0][REC_W-1:0] src_rec = '0;
  logic [LANES-1:0]            src_side = '0;
  logic                        src_last = 1'b0;
  logic                        src_iter_last = 1'b0;
  logic                        src_taken;

  logic                        stage_valid;
  logic                        stage_fresh;
  logic [LANES-1:0]            stage_lane_valid;
  logic [LANES-1:0][REC_W-1:0] stage_rec;
  logic [LANES-1:0]            stage_side;
  logic                        stage_last;
  logic                        stage_iter_last;

  logic                        out_valid_row;
  logic [LANES-1:0]            out_lane_valid;
  logic [LANES-1:0][REC_W-1:0] out_rec;
  logic [LANES-1:0]            out_side;
  logic                        out_last;

  logic src_accepted;

  assign src_taken = src_valid & ~hold;

  always @(posedge clk) src_accepted <= src_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_fresh   <= 1'b0;
      out_valid_row <= 1'b0;
    end else begin
      stage_fresh <= src_taken;
      if (!hold) begin
        stage_valid      <= src_valid;
        stage_lane_valid <= src_lane_valid;
        stage_rec        <= src_rec;
        stage_side       <= src_side;
        stage_last       <= src_last;
        stage_iter_last  <= src_iter_last;
        out_valid_row    <= stage_valid;
        out_lane_valid   <= stage_lane_valid;
        out_rec          <= stage_rec;
        out_side         <= stage_side;
        out_last         <= stage_last;
      end
    end
  end

  // DESIGN
  logic                  iter_start = 1'b0;
  logic                  seed_valid = 1'b0;
  logic [REC_W-1:0]      seed_rec = '0;
  logic [7:0]            cfg_left_num = '0;
  logic [7:0]            cfg_right_num = '0;
  logic                  pt_out_tready = 1'b0;
  logic                  far_valid;
  logic                  left_far_valid;
  logic [REC_W-1:0]      left_far;
  logic                  right_far_valid;
  logic [REC_W-1:0]      right_far;
  logic                  sample_valid;
  logic [REC_W-1:0]      sample_rec;
  logic                  smp_room;
  logic                  smp_empty;
  logic                  smp_valid;
  logic [63:0]           smp_data;
  logic                  beat0_valid;
  logic [BEAT_W-1:0]     beat0_data;
  logic [2:0]            beat0_count;
  logic [7:0]            beat0_dest;
  logic                  beat0_last;
  logic                  beat1_valid;
  logic [BEAT_W-1:0]     beat1_data;
  logic [2:0]            beat1_count;
  logic [7:0]            beat1_dest;
  logic                  beat1_last;
  logic                  stats_valid;
  logic [COUNT_W-1:0]    left_count;
  logic [3*SUM_W-1:0]    left_sum;
  logic [3*COORD_W-1:0]  left_lo;
  logic [3*COORD_W-1:0]  left_hi;
  logic [COUNT_W-1:0]    right_count;
  logic [3*SUM_W-1:0]    right_sum;
  logic [3*COORD_W-1:0]  right_lo;
  logic [3*COORD_W-1:0]  right_hi;
  logic                  out_empty;
  logic                  pt_out_tvalid;
  logic [511:0]          pt_out_tdata;
  logic [63:0]           pt_out_tkeep;
  logic                  pt_out_tlast;
  logic [7:0]            pt_out_tdest;

  fps_selector u_selector (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sel_row         ({LANES{stage_valid & stage_fresh}}),
    .sel_valid       (stage_lane_valid),
    .sel_rec         (stage_rec),
    .sel_side        (stage_side),
    .sel_last        (stage_last),
    .sel_iter_last   (stage_iter_last),
    .first_rec_valid (1'b0),
    .first_rec       ('0),
    .iter_start      (iter_start),
    .seed_valid      (seed_valid),
    .seed_rec        (seed_rec),
    .iter_empty      (1'b0),
    .last_sample     (1'b0),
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
    .smp_ready       (1'b1)
  );

  fps_splitter u_splitter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .hold         (hold),
    .out_row      ({LANES{out_valid_row}}),
    .out_valid    (out_lane_valid),
    .out_rec      (out_rec),
    .out_side     (out_side),
    .out_last     (out_last),
    .cfg_left_num (cfg_left_num),
    .cfg_right_num(cfg_right_num),
    .beat0_valid  (beat0_valid),
    .beat0_data   (beat0_data),
    .beat0_count  (beat0_count),
    .beat0_dest   (beat0_dest),
    .beat0_last   (beat0_last),
    .beat1_valid  (beat1_valid),
    .beat1_data   (beat1_data),
    .beat1_count  (beat1_count),
    .beat1_dest   (beat1_dest),
    .beat1_last   (beat1_last),
    .stats_valid  (stats_valid),
    .left_count   (left_count),
    .left_sum     (left_sum),
    .left_lo      (left_lo),
    .left_hi      (left_hi),
    .right_count  (right_count),
    .right_sum    (right_sum),
    .right_lo     (right_lo),
    .right_hi     (right_hi)
  );

  fps_store_unit u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .beat0_valid   (beat0_valid),
    .beat0_data    (beat0_data),
    .beat0_count   (beat0_count),
    .beat0_dest    (beat0_dest),
    .beat0_last    (beat0_last),
    .beat1_valid   (beat1_valid),
    .beat1_data    (beat1_data),
    .beat1_count   (beat1_count),
    .beat1_dest    (beat1_dest),
    .beat1_last    (beat1_last),
    .hold          (hold),
    .out_empty     (out_empty),
    .pt_out_tvalid (pt_out_tvalid),
    .pt_out_tdata  (pt_out_tdata),
    .pt_out_tkeep  (pt_out_tkeep),
    .pt_out_tlast  (pt_out_tlast),
    .pt_out_tdest  (pt_out_tdest),
    .pt_out_tready (pt_out_tready)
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

  function automatic logic [15:0] random_coord();
    case ($urandom_range(0, 9))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'($urandom_range(0, 3)) - 16'd2;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [REC_W-1:0] random_record();
    logic [DIST_W-1:0] distance;
    distance = ($urandom_range(0, 3) == 0) ? {$urandom, $urandom} & {DIST_W{1'b1}}
                                           : DIST_W'($urandom_range(0, 9));
    serial++;
    return {distance, INDEX_W'($urandom_range(0, 40)), random_coord(), random_coord(), random_coord()};
  endfunction

  // EXPECTED RESULTS
  // A beat word is {last, dest, count, records} as it should appear on pt_out.
  typedef logic [BEAT_W+8+3+1-1:0] beat_word_t;

  beat_word_t       beat_q[$];
  logic [REC_W-1:0] sample_q[$];
  logic [REC_W-1:0] far_q[$];            // left, right, alternating
  logic             far_has_q[$];
  longint           stat_q[$];           // per pass: counts, sums, bounds of both children
  int               beats_in_pass = 0;   // beats the splitter has sent in the open pass
  int               beats_expected_q[$];
  int               errors = 0;
  longint           cycle = 0;
  longint           last_row_cycle = -1;
  longint           last_beat_cycle = -1;
  int               worst_latency = 0;
  int               worst_stats_gap = 0;
  int               beats_out = 0;
  int               hold_cycles = 0;
  int               free_hold_cycles = 0;  // rows held back in a clean run
  logic             clean_run = 1'b0;      // pt_out_tready high since the store unit was empty
  int               ready_percent = 70;
  int               passes_done = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 5_000_000) begin
      $display("FAIL fps_splitter_tb: timeout");
      $finish;
    end
  end

  // MONITOR
  always @(posedge clk) begin
    beat_word_t expected;
    beat_word_t seen;
    int                   latency;
    logic [COUNT_W-1:0]   count;
    logic [3*SUM_W-1:0]   sum;
    logic [3*COORD_W-1:0] lo;
    logic [3*COORD_W-1:0] hi;
    longint               count_exp;
    longint               sum_exp;
    longint               lo_exp;
    longint               hi_exp;
    longint               sum_seen;
    longint               lo_seen;
    longint               hi_seen;
    logic                 has;
    logic [REC_W-1:0]     best;
    logic                 has_seen;
    logic [REC_W-1:0]     best_seen;
    if (rst_n) begin
      if (hold) hold_cycles++;
      clean_run = pt_out_tready && (clean_run || out_empty);
      if (hold && clean_run && src_valid) begin
        free_hold_cycles++;
        $display("hold without backpressure at cycle %0d", cycle);
      end

      // splitter side: beats only with hold low, and stats after the last one
      if ((beat0_valid || beat1_valid) && hold) begin
        $display("ERROR beat offered while hold is high at cycle %0d", cycle);
        errors++;
      end
      if (beat0_valid) beats_in_pass++;
      if (beat1_valid) beats_in_pass++;
      if ((beat0_valid && beat0_last) || (beat1_valid && beat1_last)) last_beat_cycle = cycle;
      if (stats_valid) begin
        if (beats_expected_q.size() == 0 || beats_in_pass != beats_expected_q[0]) begin
          $display("ERROR stats_valid after %0d beats of the pass at cycle %0d", beats_in_pass, cycle);
          errors++;
        end
        if (beats_expected_q.size() != 0) void'(beats_expected_q.pop_front());
        if (last_beat_cycle < 0 || cycle - last_beat_cycle < 1) begin
          $display("ERROR stats_valid before the last beat at cycle %0d", cycle);
          errors++;
        end else if (int'(cycle - last_beat_cycle) > worst_stats_gap) begin
          worst_stats_gap = int'(cycle - last_beat_cycle);
        end
        beats_in_pass = 0;
        last_beat_cycle = -1;
        passes_done++;
        for (int s = 0; s < 2; s++) begin
          count = s == 0 ? left_count : right_count;
          sum = s == 0 ? left_sum : right_sum;
          lo = s == 0 ? left_lo : right_lo;
          hi = s == 0 ? left_hi : right_hi;
          count_exp = stat_q.pop_front();
          if (longint'(count) != count_exp) begin
            $display("ERROR child %0d count %0d, expected %0d", s, count, count_exp);
            errors++;
          end
          for (int a = 0; a < 3; a++) begin
            sum_exp = stat_q.pop_front();
            lo_exp = stat_q.pop_front();
            hi_exp = stat_q.pop_front();
            sum_seen = longint'($signed(sum[a*SUM_W +: SUM_W]));
            lo_seen = longint'($signed(lo[a*COORD_W +: COORD_W]));
            hi_seen = longint'($signed(hi[a*COORD_W +: COORD_W]));
            if (sum_seen != sum_exp || (count_exp != 0 && (lo_seen != lo_exp || hi_seen != hi_exp))) begin
              $display("ERROR child %0d axis %0d sum %0d lo %0d hi %0d, expected %0d %0d %0d", s, a, sum_seen,
                       lo_seen, hi_seen, sum_exp, lo_exp, hi_exp);
              errors++;
            end
          end
        end
      end

      // store stream
      if (pt_out_tvalid && pt_out_tready) begin
        beats_out++;
        seen = '0;
        seen[BEAT_W+11] = pt_out_tlast;
        seen[BEAT_W+3 +: 8] = pt_out_tdest;
        for (int j = 0; j < LANES; j++) begin
          seen[j*REC_W +: REC_W] = pt_out_tdata[128*j +: REC_W];
          if (pt_out_tdata[128*j + REC_W +: 24] != 0) begin
            $display("ERROR reserved bits set in record %0d", j);
            errors++;
          end
          if (pt_out_tkeep[16*j +: 16] == 16'hffff) seen[BEAT_W +: 3] = 3'(j + 1);
          if ((pt_out_tkeep[16*j +: 16] != 16'hffff && pt_out_tkeep[16*j +: 16] != 0)
              || (j > 0 && pt_out_tkeep[16*j +: 16] != 0 && pt_out_tkeep[16*(j-1) +: 16] == 0)) begin
            $display("ERROR tkeep %h", pt_out_tkeep);
            errors++;
          end
        end
        if (beat_q.size() == 0) begin
          $display("ERROR unexpected beat at cycle %0d", cycle);
          errors++;
        end else begin
          expected = beat_q.pop_front();
          if (seen !== expected) begin
            $display("ERROR beat at cycle %0d\n  seen     %h\n  expected %h", cycle, seen, expected);
            errors++;
          end
        end
      end

      // selector
      if (far_valid) begin
        for (int s = 0; s < 2; s++) begin
          has = far_has_q.pop_front();
          best = far_q.pop_front();
          has_seen = s == 0 ? left_far_valid : right_far_valid;
          best_seen = s == 0 ? left_far : right_far;
          if (has_seen !== has || (has && best_seen !== best)) begin
            $display("ERROR far point of child %0d: %0d %h, expected %0d %h", s, has_seen, best_seen, has, best);
            errors++;
          end
        end
      end
      if (sample_valid) begin
        if (sample_q.size() == 0 || sample_rec !== sample_q[0]) begin
          $display("ERROR sample %h at cycle %0d", sample_rec, cycle);
          errors++;
        end
        if (sample_q.size() != 0) void'(sample_q.pop_front());
        latency = int'(cycle - last_row_cycle);
        if (latency > worst_latency) worst_latency = latency;
        if (latency > MAX_LATENCY - 1) begin
          $display("ERROR sample pushed %0d cycles after the last row left the array", latency + 1);
          errors++;
        end
      end
    end
  end

  // The last row of an iteration leaves the array when it enters the selector's stage.
  always @(posedge clk) begin
    if (rst_n && stage_valid && stage_fresh && stage_iter_last) last_row_cycle <= cycle;
  end

  // STORE SINK
  always @(negedge clk) begin
    pt_out_tready = $urandom_range(0, 99) < ready_percent;
  end

  // STIMULUS
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic run_pass(int rows, int left_percent, logic iteration_last,
                          inout logic [REC_W-1:0] iter_best, inout logic iter_has);
    logic [REC_W-1:0] queue[2][$];
    logic [REC_W-1:0] best[2];
    logic             has[2];
    longint           count[2];
    longint           sum[2][3];
    longint           lo[2][3];
    longint           hi[2][3];
    int               beats = 0;
    beat_word_t       word;

    for (int s = 0; s < 2; s++) begin
      has[s] = 1'b0;
      count[s] = 0;
      for (int a = 0; a < 3; a++) begin
        sum[s][a] = 0;
        lo[s][a] = 32767;
        hi[s][a] = -32768;
      end
    end
    cfg_left_num = 8'($urandom);
    cfg_right_num = 8'($urandom);

    for (int r = 0; r < rows; r++) begin
      int lanes = (r == rows - 1 || $urandom_range(0, 9) == 0) ? $urandom_range(1, LANES) : LANES;
      src_valid = 1'b1;
      src_last = r == rows - 1;
      src_iter_last = src_last && iteration_last;
      for (int l = 0; l < LANES; l++) begin
        int s;
        src_lane_valid[l] = l < lanes;
        src_side[l] = $urandom_range(0, 99) < left_percent;
        src_rec[l] = random_record();
        s = src_side[l] ? 0 : 1;
        if (l < lanes) begin
          queue[s].push_back(src_rec[l]);
          if (!has[s] || greater(src_rec[l], best[s])) best[s] = src_rec[l];
          has[s] = 1'b1;
          if (!iter_has || greater(src_rec[l], iter_best)) iter_best = src_rec[l];
          iter_has = 1'b1;
          count[s]++;
          for (int a = 0; a < 3; a++) begin
            longint value = longint'($signed(src_rec[l][16*a +: 16]));
            sum[s][a] += value;
            if (value < lo[s][a]) lo[s][a] = value;
            if (value > hi[s][a]) hi[s][a] = value;
          end
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (queue[s].size() >= LANES) begin
          word = '0;
          word[BEAT_W+3 +: 8] = s == 0 ? cfg_left_num : cfg_right_num;
          word[BEAT_W +: 3] = 3'd4;
          for (int j = 0; j < LANES; j++) word[j*REC_W +: REC_W] = queue[s].pop_front();
          beat_q.push_back(word);
          beats++;
        end
      end
      if (src_last) begin
        for (int s = 0; s < 2; s++) begin
          if (queue[s].size() != 0) begin
            word = '0;
            word[BEAT_W+3 +: 8] = s == 0 ? cfg_left_num : cfg_right_num;
            word[BEAT_W +: 3] = 3'(queue[s].size());
            for (int j = 0; queue[s].size() != 0; j++) word[j*REC_W +: REC_W] = queue[s].pop_front();
            beat_q.push_back(word);
            beats++;
          end
        end
        beat_q[beat_q.size() - 1][BEAT_W+11] = 1'b1;
        beats_expected_q.push_back(beats);
        for (int s = 0; s < 2; s++) begin
          far_q.push_back(best[s]);
          far_has_q.push_back(has[s]);
          stat_q.push_back(count[s]);
          for (int a = 0; a < 3; a++) begin
            stat_q.push_back(sum[s][a]);
            stat_q.push_back(lo[s][a]);
            stat_q.push_back(hi[s][a]);
          end
        end
        if (iteration_last) sample_q.push_back(iter_best);
      end

      // the row is held at the source until the pipeline takes it
      @(negedge clk);
      while (!src_accepted) @(negedge clk);
      src_valid = 1'b0;
      src_last = 1'b0;
      src_iter_last = 1'b0;
      if ($urandom_range(0, 7) == 0) idle($urandom_range(1, 3));
    end
  endtask

  initial begin
    logic [REC_W-1:0] best;
    logic             has;
    int               remaining = 0;
    int               target;
    idle(5);
    rst_n = 1'b1;
    idle(3);
    for (int p = 0; p < PASSES; p++) begin
      target = passes_done + 1;
      if (p == PASSES / 3) ready_percent = 100;
      if (p == 2 * PASSES / 3) ready_percent = 15;
      if (remaining == 0) begin
        while (!smp_room) @(negedge clk);
        remaining = $urandom_range(1, 3);
        has = $urandom_range(0, 1);
        best = random_record();
        iter_start = 1'b1;
        seed_valid = has;
        seed_rec = best;
        @(negedge clk);
        iter_start = 1'b0;
      end
      remaining--;
      run_pass(($urandom_range(0, 4) == 0) ? $urandom_range(1, 3) : $urandom_range(4, 70),
               ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(0, 100), remaining == 0, best, has);
      // the next pass waits for the statistics, as in the engine
      while (passes_done < target) @(negedge clk);
      if ($urandom_range(0, 1) == 0) idle($urandom_range(0, 5));
    end
    ready_percent = 100;
    while (!out_empty) @(negedge clk);
    idle(10);
    if (beat_q.size() != 0 || sample_q.size() != 0 || far_q.size() != 0) begin
      $display("ERROR results missing: beats %0d, samples %0d, far points %0d", beat_q.size(), sample_q.size(),
               far_q.size());
      errors++;
    end
    $display("fps_splitter_tb: %0d passes, %0d beats, %0d hold cycles, worst sample push %0d cycles after",
             passes_done, beats_out, hold_cycles, worst_latency + 1);
    $display("fps_splitter_tb: stats_valid at most %0d cycles after the last beat", worst_stats_gap);
    $display("fps_splitter_tb: %0d rows held back while pt_out_tready stayed high since the store unit was empty", free_hold_cycles);
    if (free_hold_cycles != 0) begin
      $display("ERROR hold raised without backpressure");
      errors++;
    end
    if (errors == 0) $display("PASS fps_splitter_tb");
    else $display("FAIL fps_splitter_tb: %0d errors", errors);
    $finish;
  end

endmodule
