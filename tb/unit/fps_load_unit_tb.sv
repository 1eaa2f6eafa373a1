`timescale 1ns/1ps
module fps_load_unit_tb;

  import fps_pkg::*;

  localparam int MAX_LOADS = 64;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     pt_in_tvalid = 1'b0;
  logic [511:0]             pt_in_tdata = '0;
  logic [63:0]              pt_in_tkeep = '0;
  logic                     pt_in_tlast = 1'b0;
  logic                     pt_in_tready;
  logic                     job_active = 1'b0;
  logic                     job_start = 1'b0;
  logic                     ld_push = 1'b0;
  logic [19:0]              ld_count = '0;
  logic                     ld_first = 1'b0;
  logic                     ld_room;
  logic                     load_error;
  logic                     first_rec_valid;
  logic [REC_W-1:0]         first_rec;
  logic                     pass_start = 1'b0;
  logic                     pass_iter_last = 1'b0;
  logic                     pass_reading;
  logic                     hold = 1'b0;
  logic [1:0]               bank_ce;
  logic [1:0]               bank_we;
  logic [1:0][7:0]          bank_addr;
  logic [LANES-1:0][127:0]  lane_wdata;
  logic                     row_valid;
  logic                     row_bank;
  logic [LANES-1:0]         row_lane_valid;
  logic                     row_first;
  logic                     row_last;
  logic                     row_iter_last;
  logic [LANES-1:0][127:0]  bank0_rdata;
  logic [LANES-1:0][127:0]  bank1_rdata;

  fps_load_unit dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .pt_in_tvalid    (pt_in_tvalid),
    .pt_in_tdata     (pt_in_tdata),
    .pt_in_tkeep     (pt_in_tkeep),
    .pt_in_tlast     (pt_in_tlast),
    .pt_in_tready    (pt_in_tready),
    .job_active      (job_active),
    .job_start       (job_start),
    .ld_push         (ld_push),
    .ld_count        (ld_count),
    .ld_first        (ld_first),
    .ld_sent         (ld_push),
    .ld_sent_count   (ld_count),
    .ld_room         (ld_room),
    .load_error      (load_error),
    .first_rec_valid (first_rec_valid),
    .first_rec       (first_rec),
    .pass_start      (pass_start),
    .pass_iter_last  (pass_iter_last),
    .pass_reading    (pass_reading),
    .hold            (hold),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .lane_wdata      (lane_wdata),
    .row_valid       (row_valid),
    .row_bank        (row_bank),
    .row_lane_valid  (row_lane_valid),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_iter_last   (row_iter_last)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fps_sram_256x128 u_bank0 (
      .clk   (clk),
      .ce    (bank_ce[0]),
      .we    (bank_we[0]),
      .addr  (bank_addr[0]),
      .wdata (lane_wdata[l]),
      .rdata (bank0_rdata[l])
    );

    fps_sram_256x128 u_bank1 (
      .clk   (clk),
      .ce    (bank_ce[1]),
      .we    (bank_we[1]),
      .addr  (bank_addr[1]),
      .wdata (lane_wdata[l]),
      .rdata (bank1_rdata[l])
    );
  end

  always #0.5 clk = !clk;

  // RECORDS
  int job = 0;

  function automatic logic [127:0] make_rec(int load, int index);
    logic [63:0] h;
    h = 64'(job) * 64'h9e3779b97f4a7c15 ^ 64'(load) * 64'hbf58476d1ce4e5b9 ^ 64'(index) * 64'h94d049bb133111eb;
    h = h ^ (h >> 31);
    h = h * 64'hd6e8feb86659fd93;
    h = h ^ (h >> 29);
    return {h[63:40], h[35:0], 20'(index), h[47:0]};
  endfunction

  // JOB PLAN
  int   load_count[MAX_LOADS];
  logic load_iter[MAX_LOADS];
  int   num_loads = 0;
  int   pushed = 0;
  int   started = 0;
  int   finished = 0;
  int   errors = 0;

  // Knobs
  int   beat_mode = 0;         // 0 random sizes, 1 full beats, 2 single records
  int   gap_percent = 0;
  int   hold_percent = 0;
  int   pass_delay_max = 0;
  int   push_delay_max = 0;
  logic check_rows = 1'b1;

  int   cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // LOAD REQUESTS AND PASSES
  int push_wait = 0;
  int pass_wait = 0;
  logic pass_waiting = 1'b0;

  always @(posedge clk) begin
    ld_push <= 1'b0;
    pass_start <= 1'b0;
    if (job_active && check_rows) begin
      if (push_wait > 0) begin
        push_wait <= push_wait - 1;
      end else if (pushed < num_loads && ld_room && !ld_push) begin
        ld_push <= 1'b1;
        ld_count <= 20'(load_count[pushed]);
        ld_first <= (pushed == 0);
        pushed <= pushed + 1;
        push_wait <= $urandom_range(0, push_delay_max);
      end

      // A pass starts once its load is requested and the pass before it has ended.
      if (!pass_waiting && started < pushed && started == finished && !pass_reading && !pass_start) begin
        pass_waiting <= 1'b1;
        pass_wait <= $urandom_range(0, pass_delay_max);
      end else if (pass_waiting && pass_wait > 0) begin
        pass_wait <= pass_wait - 1;
      end else if (pass_waiting) begin
        pass_waiting <= 1'b0;
        pass_start <= 1'b1;
        pass_iter_last <= load_iter[started];
        started <= started + 1;
      end
    end
  end

  // LOAD STREAM
  int   send_load = 0;
  int   send_index = 0;
  int   first_accept = -1;
  int   last_accept = -1;
  int   beats_accepted = 0;
  int   first_accept_cycle = -1;
  int   measure_load = 0;
  int   beat_load = 0;
  int   straddles = 0;

  task automatic next_beat();
    int left;
    int size;
    left = load_count[send_load] - send_index;
    case (beat_mode)
      1: size = 4;
      2: size = 1;
      default: size = $urandom_range(1, 4);
    endcase
    if (size > left) begin
      size = left;
    end
    pt_in_tvalid <= 1'b1;
    pt_in_tlast <= (size == left);
    beat_load <= send_load;
    if (send_index % CHUNK + size > CHUNK) begin
      straddles++;
    end
    for (int j = 0; j < LANES; j++) begin
      pt_in_tdata[128*j +: 128] <= (j < size) ? make_rec(send_load, send_index + j) : 128'({$urandom, $urandom, $urandom, $urandom});
      pt_in_tkeep[16*j +: 16] <= (j < size) ? 16'hffff : 16'h0000;
    end
    send_index = send_index + size;
    if (send_index == load_count[send_load]) begin
      send_load = send_load + 1;
      send_index = 0;
    end
  endtask

  always @(posedge clk) begin
    if (check_rows && job_active) begin
      if (pt_in_tvalid && pt_in_tready && beat_load == measure_load) begin
        beats_accepted <= beats_accepted + 1;
        if (first_accept < 0) begin
          first_accept <= cycle;
        end
        last_accept <= cycle;
      end
      if (pt_in_tvalid && pt_in_tready) begin
        if (first_accept_cycle < 0) begin
          first_accept_cycle <= cycle;
        end
      end
      if (!pt_in_tvalid || pt_in_tready) begin
        if (send_load < pushed && $urandom_range(0, 99) >= gap_percent) begin
          next_beat();
        end else begin
          pt_in_tvalid <= 1'b0;
        end
      end
    end
  end

  // HOLD
  always @(posedge clk) begin
    hold <= job_active && $urandom_range(0, 99) < hold_percent;
  end

  // ROW CHECK
  int pass_row = 0;
  int rows_taken = 0;
  int partial_rows = 0;

  function automatic int pass_rows(int count);
    int rows;
    rows = 0;
    for (int base = 0; base < count; base += CHUNK) begin
      int size;
      size = (count - base < CHUNK) ? count - base : CHUNK;
      rows += (size + LANES - 1) / LANES;
    end
    return rows;
  endfunction

  always @(posedge clk) begin
    if (job_active && check_rows && row_valid && !hold) begin
      if (finished >= started) begin
        $display("ERROR row outside a pass");
        errors++;
      end else begin
        int count;
        int total;
        int base;
        logic [LANES-1:0] mask;
        count = load_count[finished];
        total = pass_rows(count);
        base = (pass_row / ROWS) * CHUNK + (pass_row % ROWS) * LANES;
        for (int l = 0; l < LANES; l++) begin
          logic [127:0] word;
          logic [127:0] expected;
          word = row_bank ? bank1_rdata[l] : bank0_rdata[l];
          mask[l] = (base + l < count);
          expected = make_rec(finished, base + l);
          expected[127:REC_W] = '0;
          if (!mask[l]) begin
            expected = '0;
          end
          if (word !== expected) begin
            $display("ERROR pass %0d row %0d lane %0d: %h expected %h", finished, pass_row, l, word, expected);
            errors++;
          end
        end
        if (row_lane_valid !== mask || row_first !== (pass_row == 0) || row_last !== (pass_row == total - 1) ||
            row_iter_last !== (pass_row == total - 1 && load_iter[finished])) begin
          $display("ERROR pass %0d row %0d markers %b %b %b %b", finished, pass_row, row_lane_valid, row_first, row_last, row_iter_last);
          errors++;
        end
        if (!pass_reading) begin
          $display("ERROR pass_reading low during a pass");
          errors++;
        end
        partial_rows <= partial_rows + (mask != 4'b1111);
        rows_taken <= rows_taken + 1;
        if (pass_row == total - 1) begin
          pass_row <= 0;
          finished <= finished + 1;
        end else begin
          pass_row <= pass_row + 1;
        end
      end
    end
  end

  // Checks on every cycle
  logic last_taken_end = 1'b0;
  int   reuse_cycles = 0;
  int   full_queue_cycles = 0;
  int   held_rows = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        logic [127:0] word;
        word = lane_wdata[l];
        if ((bank_we != 2'b00) && word[127:REC_W] != '0) begin
          $display("ERROR reserved bits written");
          errors++;
        end
      end
      if (bank_we[0] && bank_we[1]) begin
        $display("ERROR both banks written in one cycle");
        errors++;
      end
      if (row_valid && hold && !(bank_ce[row_bank] && !bank_we[row_bank] && bank_addr[row_bank] == dut.row_addr)) begin
        $display("ERROR held row not read again");
        errors++;
      end
      if (!job_active && bank_we != 2'b00) begin
        $display("ERROR bank written with no job");
        errors++;
      end
      if (last_taken_end && pass_reading) begin
        $display("ERROR pass_reading still high after the last row");
        errors++;
      end
      last_taken_end <= row_valid && row_last && !hold;
      reuse_cycles <= reuse_cycles + (row_valid && bank_we[row_bank]);
      full_queue_cycles <= full_queue_cycles + (job_active && !ld_room);
      held_rows <= held_rows + (row_valid && hold);
    end
  end

  // A ready port during a job means that records are still owed.
  int owed_records = 0;
  int job_cycle = 0;

  always @(posedge clk) begin
    job_cycle <= job_active ? job_cycle + 1 : 0;
  end

  always @(posedge clk) begin
    int delivered;
    delivered = 0;
    for (int j = 0; j < LANES; j++) begin
      delivered += (pt_in_tkeep[16*j +: 16] == 16'hffff);
    end
    if (!job_active) begin
      owed_records <= 0;
    end else begin
      if (check_rows && job_cycle > 0 && pt_in_tready && owed_records <= 0) begin
        $display("ERROR pt_in_tready high with no record owed, cycle %0d, job cycle %0d", cycle, job_cycle);
        errors++;
      end
      owed_records <= owed_records + (ld_push ? int'(ld_count) : 0) - ((pt_in_tvalid && pt_in_tready) ? delivered : 0);
    end
  end

  // FIRST RECORD
  int first_seen = 0;

  always @(posedge clk) begin
    logic [127:0] record0;
    record0 = make_rec(0, 0);
    if (rst_n && first_rec_valid) begin
      first_seen <= first_seen + 1;
      if (!check_rows || first_rec !== record0[REC_W-1:0]) begin
        $display("ERROR first record %h", first_rec);
        errors++;
      end
      if (cycle - first_accept_cycle > 2) begin
        $display("ERROR first record %0d cycles after it was accepted", cycle - first_accept_cycle);
        errors++;
      end
    end
  end

  // JOB TASKS
  task automatic start_job();
    @(negedge clk);
    job++;
    pushed = 0;
    started = 0;
    finished = 0;
    send_load = 0;
    send_index = 0;
    pass_row = 0;
    first_seen = 0;
    first_accept_cycle = -1;
    first_accept = -1;
    last_accept = -1;
    beats_accepted = 0;
    pass_waiting = 1'b0;
    push_wait = 0;
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    job_active = 1'b1;
  endtask

  task automatic end_job();
    @(negedge clk);
    job_active = 1'b0;
    pt_in_tvalid = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic run_job(string name, int limit);
    int waited;
    start_job();
    waited = 0;
    while (finished < num_loads && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (finished < num_loads) begin
      $display("ERROR %s: %0d of %0d passes after %0d cycles", name, finished, num_loads, limit);
      errors++;
    end
    if (load_error) begin
      $display("ERROR %s: load_error on a clean job", name);
      errors++;
    end
    if (first_seen != 1) begin
      $display("ERROR %s: first record seen %0d times", name, first_seen);
      errors++;
    end
    repeat (4) @(negedge clk);
    end_job();
  endtask

  // Sends one beat by hand and waits for it to be taken.
  task automatic send_raw(logic [63:0] keep, logic last, int index);
    @(negedge clk);
    pt_in_tvalid = 1'b1;
    pt_in_tkeep = keep;
    pt_in_tlast = last;
    for (int j = 0; j < LANES; j++) begin
      pt_in_tdata[128*j +: 128] = make_rec(0, index + j);
    end
    while (!pt_in_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    pt_in_tvalid = 1'b0;
  endtask

  task automatic push_raw(int count);
    @(negedge clk);
    ld_push = 1'b1;
    ld_count = 20'(count);
    ld_first = 1'b0;
    @(negedge clk);
    ld_push = 1'b0;
  endtask

  task automatic error_case(string name, int count, int kind);
    job++;
    check_rows = 1'b0;
    @(negedge clk);
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    job_active = 1'b1;
    @(negedge clk);
    if (load_error) begin
      $display("ERROR %s: load_error not cleared by the job start", name);
      errors++;
    end
    push_raw(count);
    case (kind)
      0: send_raw(64'h0000_0000_ffff_ffff, 1'b1, 0);         // exact, clean
      1: send_raw(64'hffff_0000_ffff_ffff, 1'b1, 0);         // gap in the groups
      2: send_raw(64'h0000_0000_0fff_ffff, 1'b1, 0);         // partial group
      3: send_raw(64'h0000_ffff_ffff_ffff, 1'b1, 0);         // one record too many
      4: send_raw(64'h0000_0000_ffff_ffff, 1'b0, 0);         // tlast missing
      5: begin                                               // early tlast
        send_raw(64'h0000_0000_0000_ffff, 1'b1, 0);
        send_raw(64'h0000_0000_0000_ffff, 1'b1, 1);
      end
      default: send_raw(64'h0000_0000_0000_0000, 1'b1, 0);  // no record
    endcase
    repeat (6) @(negedge clk);
    if (load_error !== (kind != 0)) begin
      $display("ERROR %s: load_error %b", name, load_error);
      errors++;
    end
    job_active = 1'b0;
    repeat (3) @(negedge clk);
    if (load_error !== (kind != 0)) begin
      $display("ERROR %s: load_error not kept after the job", name);
      errors++;
    end
    check_rows = 1'b1;
  endtask

  // A beat taken in the cycle of job_start belongs to the job.
  task automatic start_beat_case();
    logic [127:0] expected;
    int waited;
    job++;
    check_rows = 1'b0;
    expected = make_rec(0, 77);
    @(negedge clk);
    if (!pt_in_tready) begin
      $display("ERROR start beat: pt_in_tready low with no job");
      errors++;
    end
    pt_in_tvalid = 1'b1;
    pt_in_tkeep = 64'h0000_0000_0000_ffff;
    pt_in_tlast = 1'b1;
    pt_in_tdata = {384'd0, expected};
    job_start = 1'b1;
    @(negedge clk);
    pt_in_tvalid = 1'b0;
    pt_in_tdata = '0;
    job_start = 1'b0;
    job_active = 1'b1;
    push_raw(1);
    waited = 0;
    while (bank_we == 2'b00 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (bank_we == 2'b00 || lane_wdata[0] !== {24'd0, expected[REC_W-1:0]}) begin
      $display("ERROR start beat: bank write %b of %h", bank_we, lane_wdata[0]);
      errors++;
    end
    repeat (6) @(negedge clk);
    if (load_error) begin
      $display("ERROR start beat: load_error");
      errors++;
    end
    job_active = 1'b0;
    repeat (3) @(negedge clk);
    check_rows = 1'b1;
  endtask

  task automatic plan_random(int loads);
    num_loads = loads;
    for (int k = 0; k < loads; k++) begin
      case ($urandom_range(0, 7))
        0: load_count[k] = $urandom_range(1, 8);
        1: load_count[k] = $urandom_range(1, 60);
        2: load_count[k] = 1020 + $urandom_range(0, 8);
        3: load_count[k] = 2044 + $urandom_range(0, 8);
        4: load_count[k] = $urandom_range(1, 5000);
        5: load_count[k] = 4 * $urandom_range(1, 300);
        default: load_count[k] = $urandom_range(1, 1500);
      endcase
      load_iter[k] = $urandom;
    end
  endtask

  // SEQUENCE
  int workload_cycles;

  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    // No job: beats are taken and dropped.
    repeat (3) @(negedge clk);
    for (int n = 0; n < 20; n++) begin
      send_raw(64'hffff_ffff_ffff_ffff, n == 19, 4 * n);
    end
    if (first_seen != 0) begin
      $display("ERROR first record with no job");
      errors++;
    end

    // Random loads, beats, gaps, hold and pass starts
    for (int round = 0; round < 6; round++) begin
      plan_random(24);
      beat_mode = 0;
      gap_percent = 20 * (round % 3);
      hold_percent = (round < 2) ? 0 : 25;
      pass_delay_max = (round % 2) ? 800 : 8;
      push_delay_max = (round % 2) ? 4 : 300;
      run_job("random", 400000);
    end

    // Single-record beats
    num_loads = 3;
    load_count[0] = 1500;
    load_count[1] = 7;
    load_count[2] = 1025;
    load_iter[0] = 1'b0;
    load_iter[1] = 1'b0;
    load_iter[2] = 1'b1;
    beat_mode = 2;
    gap_percent = 10;
    hold_percent = 30;
    pass_delay_max = 50;
    run_job("single", 100000);

    // Workload: 16 full banks at one beat a cycle, pass running, no hold
    num_loads = 1;
    load_count[0] = 16384;
    load_iter[0] = 1'b1;
    measure_load = 0;
    beat_mode = 1;
    gap_percent = 0;
    hold_percent = 0;
    pass_delay_max = 0;
    push_delay_max = 0;
    run_job("workload", 100000);
    workload_cycles = last_accept - first_accept + 1;
    $display("fps_load_unit workload: %0d beats accepted in %0d cycles", beats_accepted, workload_cycles);
    if (beats_accepted != 4096 || workload_cycles != 4096) begin
      $display("ERROR workload took %0d cycles for %0d beats", workload_cycles, beats_accepted);
      errors++;
    end

    // Workload after a short load that leaves bank 1 next
    num_loads = 2;
    load_count[0] = 600;
    load_count[1] = 16384;
    load_iter[1] = 1'b1;
    measure_load = 1;
    run_job("workload shifted", 100000);
    workload_cycles = last_accept - first_accept + 1;
    measure_load = 0;
    if (beats_accepted != 4096 || workload_cycles != 4096) begin
      $display("ERROR shifted workload took %0d cycles", workload_cycles);
      errors++;
    end

    // Malformed loads
    error_case("clean", 2, 0);
    error_case("gap", 3, 1);
    error_case("partial group", 2, 2);
    error_case("too many", 1, 3);
    error_case("tlast missing", 2, 4);
    error_case("early tlast", 2, 5);
    error_case("no record", 2, 6);
    error_case("clean again", 2, 0);
    start_beat_case();

    // Job dropped in mid-load with both banks full, then a clean job
    num_loads = 2;
    load_count[0] = 3000;
    load_count[1] = 40;
    beat_mode = 0;
    gap_percent = 0;
    hold_percent = 10;
    pass_delay_max = 100000;
    push_delay_max = 0;
    start_job();
    repeat (700) @(negedge clk);
    end_job();
    plan_random(10);
    pass_delay_max = 20;
    run_job("after abort", 200000);

    $display("fps_load_unit: %0d rows checked, %0d partial rows, %0d beats across a chunk end", rows_taken, partial_rows, straddles);
    $display("fps_load_unit: %0d cycles with a held row, %0d bank writes beside the bank's last read, %0d cycles with the load queue full",
             held_rows, reuse_cycles, full_queue_cycles);
    if (partial_rows == 0 || straddles == 0 || held_rows == 0 || reuse_cycles == 0 || full_queue_cycles == 0) begin
      $display("ERROR weak coverage");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fps_load_unit");
    end else begin
      $display("FAIL fps_load_unit: %0d errors", errors);
    end
    $finish;
  end

endmodule
