`timescale 1ns / 1ps

module avellino_fps_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_NUM_POINTS = 8'h0C;
  localparam logic [7:0] ADDR_NUM_SAMPLES = 8'h10;
  localparam logic [7:0] ADDR_HEIGHT = 8'h14;
  localparam logic [7:0] ADDR_SAMPLES_SENT = 8'h18;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int LOST = 2;
  localparam int REFUSED = 3;
  localparam int CORE_RESET = 4;
  localparam int LOAD_ERROR = 5;
  localparam int JOB_ERROR = 6;

  localparam logic [7:0] VERSION = 8'h02;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;

  // STREAM NUMBERS FOR STALL SETTINGS
  localparam int ST_LDREQ = 0;
  localparam int ST_SMP = 1;
  localparam int ST_OUT = 2;
  localparam int ST_IN = 3;

  localparam logic [35:0] DIST_MAX = 36'hF_FFFF_FFFF;

  // CLOCKS
  real core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The offset keeps the two clock edges from lining up.
  initial begin
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // DUT
  logic         pt_in_tvalid = 1'b0;
  logic [511:0] pt_in_tdata = '0;
  logic [63:0]  pt_in_tkeep = '0;
  logic         pt_in_tlast = 1'b0;
  logic         pt_in_tready;
  logic         pt_out_tvalid;
  logic [511:0] pt_out_tdata;
  logic [63:0]  pt_out_tkeep;
  logic         pt_out_tlast;
  logic [7:0]   pt_out_tdest;
  logic         pt_out_tready = 1'b0;
  logic         ldreq_valid;
  logic [63:0]  ldreq_data;
  logic         ldreq_ready = 1'b0;
  logic         smp_valid;
  logic [63:0]  smp_data;
  logic         smp_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_wr = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  avellino_fps dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .pt_in_tvalid  (pt_in_tvalid),
    .pt_in_tdata   (pt_in_tdata),
    .pt_in_tkeep   (pt_in_tkeep),
    .pt_in_tlast   (pt_in_tlast),
    .pt_in_tready  (pt_in_tready),
    .pt_out_tvalid (pt_out_tvalid),
    .pt_out_tdata  (pt_out_tdata),
    .pt_out_tkeep  (pt_out_tkeep),
    .pt_out_tlast  (pt_out_tlast),
    .pt_out_tdest  (pt_out_tdest),
    .pt_out_tready (pt_out_tready),
    .ldreq_valid   (ldreq_valid),
    .ldreq_data    (ldreq_data),
    .ldreq_ready   (ldreq_ready),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_ready     (smp_ready),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string       test_name = "";
  int unsigned seed = 1;
  int          engine_r = 0;
  longint      core_cycle = 0;
  longint      cfg_cycle = 0;
  longint      cycle_limit = 1000000;
  bit          failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL [%s] core cycle %0d (%0.3f ns): %s", test_name, core_cycle, $realtime, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] s;
    s = (state == 0) ? 32'h1234_5678 : state;
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    return s;
  endfunction

  // CASE DATA
  string        case_name = "";
  int           case_points = 0;
  int           case_samples = 0;
  int           case_height = 0;
  int           case_ldreqs = 0;
  int           case_beats = 0;
  logic [127:0] sweep [int];
  logic [63:0]  expected_ldreq [int];
  logic [63:0]  expected_sample [int];
  logic [527:0] expected_beat [int];
  int           beat_iteration [int];
  bit           beat_ends_iteration [int];
  int           loads_through [int];  // loads of iterations up to the index
  int           load_iteration [int];
  bit           load_ends_iteration [int];
  int           pass_first_beat [int];

  // CHECKER STATE
  bit     job_active = 1'b0;
  int     ldreq_seen = 0;
  int     sample_seen = 0;
  int     beat_seen = 0;
  int     passes_done = 0;
  int     last_ldreq_iteration = 0;
  bit     smp_stalled_in_job = 1'b0;
  longint last_progress = 0;
  real    sample_time [$];  // acceptance time of each sample of the job
  real    job_start_time = 0.0;
  int     previous_samples_sent = 0;  // negative when unknown
  bit     pt_in_window = 1'b0;
  longint records_owed = 0;  // records of transferred requests not yet taken

  // SEQUENCER STATE
  logic [127:0] bucket_store [256][$];
  logic [127:0] load_records [$];
  int           load_sizes [$];
  int           loads_queued = 0;
  int           loads_done = 0;
  int           load_index = -1;
  int           load_left = 0;
  int           load_size = 0;
  int           load_beat = 0;
  longint       in_beats_accepted = 0;
  longint       job_beats_in = 0;
  bit           in_valid = 1'b0;
  bit           in_ends_load = 1'b0;
  int           in_beat_load = 0;
  bit           early_load = 1'b0;  // the next load is queued ahead of its request

  // STREAM SETTINGS
  int          stall_permille [4] = '{0, 0, 0, 0};
  int          stall_min [4] = '{1, 1, 1, 1};
  int          stall_span [4] = '{1, 1, 1, 1};
  int          stall_left [4] = '{0, 0, 0, 0};
  logic [31:0] stream_random [4] = '{32'h1, 32'h2, 32'h3, 32'h4};
  logic [31:0] fill_random = 32'h5;
  int          beat_max = 4;
  bit          beat_random = 1'b0;
  int          in_every = 1;
  bit          junk_fill = 1'b0;
  bit          pause_ldreq = 1'b0;
  bit          hold_readies = 1'b0;
  int          bad_last_load = -1;
  bit          tail_hold = 1'b0;  // hold the last two samples for 3000 cycles
  int          tail_hold_cycles = 0;
  bit          hold_last_sample = 1'b0;  // hold the job's last sample until cleared
  int          hold_samples_from = -1;  // hold smp_ready once this many samples are taken

  // OUTSTALL STATE
  bit     outstall = 1'b0;
  int     forced_beat = -1;
  longint forced_since = 0;
  bit     forced_counted = 1'b0;
  int     forced_checks = 0;
  int     forced_held = 0;
  int     samples_in_stall = 0;
  int     row_stall_target = 0;
  longint row_stall_since = -1;
  int     row_checks = 0;

  // SAMPLE LATENCY STATE
  int     latency_beat = -1;
  longint latency_since = -1;
  int     latency_target = 0;

  // STALL STEP STATE
  int     step_cycles = 0;      // length of each pt_out hold
  int     step_beats [$];       // beats whose showing starts a hold
  longint step_since = -1;
  longint step_starts [$];      // job cycles at which the holds started
  longint job_origin = 0;       // cycle the root's request is shown
  longint ldreq_times [$];
  longint sample_times [$];
  longint beat_times [$];

  // FIGURE
  int     figure_load = -1;
  longint figure_first = -1;
  longint figure_last = -1;

  // Stretch generator shared by the four streams: a stretch starts with the
  // stream's probability and lasts stall_min to stall_min + stall_span - 1 cycles.
  function automatic bit stream_go(int stream);
    if (stall_left[stream] > 0) begin
      stall_left[stream]--;
      return 1'b0;
    end
    stream_random[stream] = next_random(stream_random[stream]);
    if (stall_permille[stream] > 0 && int'(stream_random[stream] % 1000) < stall_permille[stream]) begin
      stream_random[stream] = next_random(stream_random[stream]);
      stall_left[stream] = stall_min[stream] + int'(stream_random[stream] % stall_span[stream]) - 1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] fill_word();
    fill_random = next_random(fill_random);
    return fill_random;
  endfunction

  function automatic logic [63:0] keep_for(int records);
    logic [63:0] keep;
    keep = '0;
    for (int j = 0; j < records; j++) keep[16*j +: 16] = 16'hFFFF;
    return keep;
  endfunction

  function automatic int records_in(logic [63:0] keep);
    int records;
    records = 0;
    for (int j = 0; j < 4; j++) if (keep[16*j +: 16] == 16'hFFFF) records++;
    return records;
  endfunction

  function automatic string beat_text(logic [527:0] beat);
    return $sformatf("tlast %0d tdest %0d records %0d tdata %h", beat[527:524], beat[523:516], beat[515:512], beat[511:0]);
  endfunction

  // CORE RESET HISTORY
  logic [4:0] core_rst_history = 5'h1F;
  int         core_reset_edges = 0;
  bit         core_checks_on = 1'b0;
  bit         core_reset_recent;

  // PREVIOUS CYCLE OF EACH OUTPUT STREAM
  logic         prev_ldreq_valid = 1'b0;
  logic         prev_ldreq_ready = 1'b0;
  logic [63:0]  prev_ldreq_data = '0;
  logic         prev_smp_valid = 1'b0;
  logic         prev_smp_ready = 1'b0;
  logic [63:0]  prev_smp_data = '0;
  logic         prev_out_valid = 1'b0;
  logic         prev_out_ready = 1'b0;
  logic [511:0] prev_out_data = '0;
  logic [63:0]  prev_out_keep = '0;
  logic         prev_out_last = 1'b0;
  logic [7:0]   prev_out_dest = '0;

  // CORE SIDE: MONITORS, SEQUENCER AND STREAM DRIVERS
  always @(posedge core_clk) begin
    if (!failed) begin
      core_cycle++;
      if (core_cycle > cycle_limit) fail($sformatf("watchdog: run limit of %0d core cycles reached", cycle_limit));
      if (job_active && !pause_ldreq && core_cycle - last_progress > 50000)
        fail($sformatf("watchdog: no transfer on any stream for 50000 cycles (ldreq %0d/%0d, samples %0d/%0d, beats %0d/%0d, loads sent %0d/%0d)",
                       ldreq_seen, case_ldreqs, sample_seen, case_samples, beat_seen, case_beats, loads_done, loads_queued));

      core_rst_history = {core_rst_history[3:0], core_rst_n};
      core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
      if (core_reset_edges >= 6) core_checks_on = 1'b1;
      core_reset_recent = core_rst_history != 5'h1F;
      pt_in_window = job_active && ldreq_seen > 0 && beat_seen < case_beats;
    end

    // OUTPUTS IN CORE RESET
    if (!failed && core_checks_on && core_rst_history == 5'h0) begin
      if (pt_in_tready || pt_out_tvalid || ldreq_valid || smp_valid)
        fail($sformatf("core in reset but pt_in_tready %0d pt_out_tvalid %0d ldreq_valid %0d smp_valid %0d",
                       pt_in_tready, pt_out_tvalid, ldreq_valid, smp_valid));
    end

    // VALID WITH NO JOB
    if (!failed && core_checks_on && !core_reset_recent && !job_active && (pt_out_tvalid || ldreq_valid || smp_valid))
      fail($sformatf("output valid with no job running: pt_out_tvalid %0d ldreq_valid %0d smp_valid %0d",
                     pt_out_tvalid, ldreq_valid, smp_valid));

    // HOLD RULE ON OUTPUTS
    if (!failed && core_checks_on && !core_reset_recent) begin
      if (prev_ldreq_valid && !prev_ldreq_ready && (!ldreq_valid || ldreq_data !== prev_ldreq_data))
        fail($sformatf("ldreq changed before acceptance: valid %0d data %h, was %h", ldreq_valid, ldreq_data, prev_ldreq_data));
      if (prev_smp_valid && !prev_smp_ready && (!smp_valid || smp_data !== prev_smp_data))
        fail($sformatf("smp changed before acceptance: valid %0d data %h, was %h", smp_valid, smp_data, prev_smp_data));
      if (prev_out_valid && !prev_out_ready &&
          (!pt_out_tvalid || pt_out_tdata !== prev_out_data || pt_out_tkeep !== prev_out_keep ||
           pt_out_tlast !== prev_out_last || pt_out_tdest !== prev_out_dest))
        fail($sformatf("pt_out beat %0d changed before acceptance: valid %0d tdest %0d tlast %0d tkeep %h",
                       beat_seen, pt_out_tvalid, pt_out_tdest, pt_out_tlast, pt_out_tkeep));
    end

    // LOAD REQUEST SHOWN
    if (!failed && core_checks_on && !core_reset_recent && ldreq_valid && !(prev_ldreq_valid && !prev_ldreq_ready)) begin
      int iteration;
      iteration = int'(ldreq_data[47:28]);
      if (ldreq_seen == 0) job_origin = core_cycle;
      if (iteration != last_ldreq_iteration && ldreq_seen > 0 && (passes_done != ldreq_seen || pt_out_tvalid))
        fail($sformatf("load request %0d of iteration %0d shown while store beats of earlier passes are outstanding (%0d of %0d passes ended, pt_out_tvalid %0d)",
                       ldreq_seen, iteration, passes_done, ldreq_seen, pt_out_tvalid));
      if (iteration >= 2 && sample_seen < iteration - 1)
        fail($sformatf("load request %0d of iteration %0d shown with only %0d samples accepted, so more than two samples are held",
                       ldreq_seen, iteration, sample_seen));
      if (iteration >= 2 && !smp_stalled_in_job && sample_seen + int'(smp_valid) < iteration)
        fail($sformatf("load request %0d of iteration %0d shown before sample %0d left (%0d samples shown)",
                       ldreq_seen, iteration, iteration - 1, sample_seen + int'(smp_valid)));
    end

    // SAMPLE SHOWN
    if (!failed && core_checks_on && !core_reset_recent && smp_valid && !(prev_smp_valid && !prev_smp_ready) && job_active) begin
      int needed;
      needed = (sample_seen == 0) ? 0 : loads_through[(sample_seen < case_samples) ? sample_seen : case_samples - 1];
      if (sample_seen == 0 && job_beats_in == 0)
        fail("sample 0 shown before the first record of the root's load was accepted");
      if (loads_done < needed)
        fail($sformatf("sample %0d shown after only %0d of the %0d loads of its iterations were delivered",
                       sample_seen, loads_done, needed));
    end

    // SAMPLE LATENCY
    // The last beat of an iteration leaves after its last record has left the
    // distance units, so the iteration's sample must be shown within 8 cycles
    // of that beat unless smp_ready has held samples back.
    if (!failed && core_checks_on && !core_reset_recent && job_active && beat_seen < case_beats) begin
      if (pt_out_tvalid && beat_ends_iteration[beat_seen] && latency_beat != beat_seen) begin
        latency_beat = beat_seen;
        latency_since = core_cycle;
        latency_target = beat_iteration[beat_seen] + 1;
        if (latency_target > case_samples) latency_target = case_samples;
      end
    end
    if (!failed && latency_since >= 0 && job_active) begin
      if (sample_seen + int'(smp_valid) >= latency_target || smp_stalled_in_job) begin
        latency_since = -1;
      end else if (core_cycle - latency_since > 8) begin
        fail($sformatf("sample %0d not shown within 8 cycles of beat %0d, the last of iteration %0d",
                       latency_target - 1, latency_beat, beat_iteration[latency_beat]));
      end
    end

    // STALL STEP START
    if (!failed && job_active && step_beats.size() > 0 && pt_out_tvalid && beat_seen == step_beats[0]) begin
      void'(step_beats.pop_front());
      step_since = core_cycle;
      step_starts.push_back(core_cycle - job_origin);
    end

    // STORE STREAM TRANSFER
    if (!failed && core_checks_on && !core_reset_recent && pt_out_tvalid && pt_out_tready) begin
      logic [527:0] expected;
      int           records;
      last_progress = core_cycle;
      if (beat_seen >= case_beats) begin
        fail($sformatf("pt_out beat %0d beyond the %0d expected: tdest %0d tlast %0d tkeep %h",
                       beat_seen, case_beats, pt_out_tdest, pt_out_tlast, pt_out_tkeep));
      end else begin
        expected = expected_beat[beat_seen];
        records = int'(expected[515:512]);
        if (pt_out_tkeep !== keep_for(records) || pt_out_tlast !== expected[524] || pt_out_tdest !== expected[523:516])
          fail($sformatf("pt_out beat %0d: expected %s, got tlast %0d tdest %0d tkeep %h",
                         beat_seen, beat_text(expected), pt_out_tlast, pt_out_tdest, pt_out_tkeep));
        for (int j = 0; j < records; j++) begin
          if (!failed && pt_out_tdata[128*j +: 128] !== expected[128*j +: 128])
            fail($sformatf("pt_out beat %0d record %0d: expected %h, got %h",
                           beat_seen, j, expected[128*j +: 128], pt_out_tdata[128*j +: 128]));
        end
        if (!failed) begin
          for (int j = 0; j < records; j++) bucket_store[pt_out_tdest].push_back(pt_out_tdata[128*j +: 128]);
          if (pt_out_tlast) passes_done++;
          beat_times.push_back(core_cycle - job_origin);
          beat_seen++;
        end
      end
    end

    // SAMPLE TRANSFER
    if (!failed && core_checks_on && !core_reset_recent && smp_valid && smp_ready) begin
      last_progress = core_cycle;
      if (sample_seen >= case_samples || !job_active)
        fail($sformatf("sample %0d beyond the %0d expected: %h", sample_seen, case_samples, smp_data));
      else if (smp_data !== expected_sample[sample_seen])
        fail($sformatf("sample %0d: expected %h, got %h", sample_seen, expected_sample[sample_seen], smp_data));
      else if (smp_data[56] && ldreq_valid)
        fail($sformatf("last sample %0d taken with load request %h still shown on ldreq_", sample_seen, ldreq_data));
      if (!failed) begin
        if (pt_out_tvalid && !pt_out_tready) samples_in_stall++;
        sample_time.push_back($realtime);
        sample_times.push_back(core_cycle - job_origin);
        sample_seen++;
      end
    end

    // LOAD REQUEST TRANSFER
    if (!failed && core_checks_on && !core_reset_recent && ldreq_valid && ldreq_ready) begin
      int bucket;
      int count;
      last_progress = core_cycle;
      bucket = int'(ldreq_data[7:0]);
      count = int'(ldreq_data[27:8]);
      if (ldreq_seen >= case_ldreqs || !job_active)
        fail($sformatf("load request %0d beyond the %0d expected: %h", ldreq_seen, case_ldreqs, ldreq_data));
      else if (ldreq_data !== expected_ldreq[ldreq_seen])
        fail($sformatf("load request %0d: expected %h, got %h", ldreq_seen, expected_ldreq[ldreq_seen], ldreq_data));
      else if (ldreq_seen == 0) begin
        for (int i = 0; i < case_points; i++) load_records.push_back(sweep[i]);
        load_sizes.push_back(case_points);
      end else if (early_load) begin
        early_load = 1'b0;
      end else if (bucket_store[bucket].size() != count) begin
        fail($sformatf("load request %0d asks for %0d records of bucket %0d, which holds %0d",
                       ldreq_seen, count, bucket, bucket_store[bucket].size()));
      end else begin
        foreach (bucket_store[bucket][i]) load_records.push_back(bucket_store[bucket][i]);
        bucket_store[bucket].delete();
        load_sizes.push_back(count);
      end
      if (!failed) begin
        loads_queued++;
        records_owed += count;
        ldreq_times.push_back(core_cycle - job_origin);
        last_ldreq_iteration = int'(ldreq_data[47:28]);
        ldreq_seen++;
      end
    end

    // LOAD STREAM READY
    // A load counts as outstanding from the cycle that transfers its request
    // to the cycle that takes its last beat.
    if (!failed && core_checks_on && !core_reset_recent && pt_in_window && pt_in_tready && loads_queued == loads_done)
      fail($sformatf("pt_in_tready high during a job with no load outstanding (%0d loads requested, %0d delivered, ldreq_valid %0d)",
                     loads_queued, loads_done, ldreq_valid));

    // LOAD STREAM DRIVER
    if (!failed) begin
      if (in_valid && pt_in_tready) begin
        // Records left over in the beat that completes a load are owed to no
        // load, so the count stops at zero.
        if (job_active && ldreq_seen > 0 && core_checks_on && !core_reset_recent) begin
          if (records_owed <= 0)
            fail($sformatf("pt_in beat taken during a job with no record owed (%0d requests transferred, %0d loads delivered, ldreq_valid %0d)",
                           ldreq_seen, loads_done, ldreq_valid));
          records_owed -= records_in(pt_in_tkeep);
          if (records_owed < 0) records_owed = 0;
        end
        in_beats_accepted++;
        job_beats_in++;
        last_progress = core_cycle;
        if (in_beat_load == figure_load) begin
          if (figure_first < 0) figure_first = core_cycle;
          figure_last = core_cycle;
        end
        // A final load of one row with an empty store path cannot raise the
        // hold before its row has passed the distance units, so its sample
        // must come while pt_out is held.
        if (in_ends_load && outstall && job_active && loads_done < case_ldreqs && load_ends_iteration[loads_done] &&
            load_size <= 4 && beat_seen == pass_first_beat[loads_done] && !pt_out_tvalid) begin
          row_stall_target = load_iteration[loads_done] + 1;
          if (row_stall_target > case_samples) row_stall_target = case_samples;
          row_stall_since = core_cycle;
        end
        if (in_ends_load) loads_done++;
        in_valid = 1'b0;
      end

      if (!in_valid && load_left == 0 && load_sizes.size() > 0) begin
        load_size = load_sizes.pop_front();
        load_left = load_size;
        load_index++;
        load_beat = 0;
      end

      if (!in_valid && load_left > 0 && (in_every <= 1 || core_cycle % in_every == 0) && stream_go(ST_IN)) begin
        logic [511:0] data;
        int           records;
        bit           last;
        stream_random[ST_IN] = next_random(stream_random[ST_IN]);
        records = beat_random ? 1 + int'(stream_random[ST_IN] % 4) : beat_max;
        if (records > load_left) records = load_left;

        // The malformed load has tlast on its first beat, a beat with no
        // record next, and no tlast on its last beat.
        if (load_index == bad_last_load && load_beat == 0 && load_left > 1) records = 1;
        if (load_index == bad_last_load && load_beat == 1) records = 0;

        data = '0;
        if (junk_fill || records == 0) for (int w = 0; w < 16; w++) data[32*w +: 32] = fill_word();
        for (int j = 0; j < records; j++) begin
          logic [127:0] record;
          record = load_records.pop_front();
          if (junk_fill) record[127:104] = fill_word();
          data[128*j +: 128] = record;
        end
        load_left -= records;
        last = load_left == 0;
        in_ends_load = last;
        if (load_index == bad_last_load) last = load_beat == 0;
        load_beat++;
        in_beat_load = load_index;
        in_valid = 1'b1;
        pt_in_tdata <= data;
        pt_in_tkeep <= keep_for(records);
        pt_in_tlast <= last;
      end
      pt_in_tvalid <= in_valid;
    end

    // READY DRIVERS
    if (!failed) begin
      bit out_go;
      bit smp_go;
      ldreq_ready <= !hold_readies && !pause_ldreq && stream_go(ST_LDREQ);
      smp_go = !hold_readies && stream_go(ST_SMP);
      if (tail_hold && job_active && sample_seen >= case_samples - 2 && tail_hold_cycles < 3000) begin
        smp_go = 1'b0;
        tail_hold_cycles++;
      end
      if (hold_last_sample && job_active && sample_seen >= case_samples - 1) smp_go = 1'b0;
      if (hold_samples_from >= 0 && job_active && sample_seen >= hold_samples_from) smp_go = 1'b0;
      if (!smp_go && job_active) smp_stalled_in_job = 1'b1;
      smp_ready <= smp_go;

      // Under outstall the last beat of every iteration is held until the
      // iteration's sample has been accepted, which the engine must allow.
      out_go = !hold_readies && stream_go(ST_OUT);
      if (outstall && job_active && beat_seen < case_beats && beat_ends_iteration[beat_seen]) begin
        int target;
        target = beat_iteration[beat_seen] + 1;
        if (target > case_samples) target = case_samples;
        if (forced_beat != beat_seen) begin
          forced_beat = beat_seen;
          forced_since = -1;
          forced_counted = 1'b0;
        end
        if (sample_seen < target) begin
          out_go = 1'b0;
          if (pt_out_tvalid && forced_since < 0) forced_since = core_cycle;
          if (forced_since >= 0 && core_cycle - forced_since > 400)
            fail($sformatf("sample %0d not sent within 400 cycles while pt_out holds beat %0d, the last of iteration %0d",
                           target - 1, beat_seen, beat_iteration[beat_seen]));
        end else if (!forced_counted) begin
          forced_checks++;
          if (forced_since >= 0) forced_held++;
          forced_counted = 1'b1;
        end
      end
      if (row_stall_since >= 0) begin
        if (sample_seen >= row_stall_target) begin
          row_checks++;
          row_stall_since = -1;
        end else begin
          out_go = 1'b0;
          if (core_cycle - row_stall_since > 200)
            fail($sformatf("sample %0d not sent within 200 cycles of its iteration's one-row last load while pt_out was held",
                           row_stall_target - 1));
        end
      end
      if (step_since >= 0 && core_cycle - step_since < step_cycles) out_go = 1'b0;
      pt_out_tready <= out_go;
    end

    prev_ldreq_valid = ldreq_valid;
    prev_ldreq_ready = ldreq_ready;
    prev_ldreq_data = ldreq_data;
    prev_smp_valid = smp_valid;
    prev_smp_ready = smp_ready;
    prev_smp_data = smp_data;
    prev_out_valid = pt_out_tvalid;
    prev_out_ready = pt_out_tready;
    prev_out_data = pt_out_tdata;
    prev_out_keep = pt_out_tkeep;
    prev_out_last = pt_out_tlast;
    prev_out_dest = pt_out_tdest;
  end

  // REGISTER PORT MONITOR
  logic [2:0] cfg_rst_history = 3'b111;
  int         cfg_reset_edges = 0;
  bit         cfg_checks_on = 1'b0;
  bit         cfg_reset_in_access = 1'b0;
  logic       prev_reg_req = 1'b0;
  logic       prev_reg_ack = 1'b0;
  logic       sampled_read = 1'b0;
  logic [7:0] sampled_addr = '0;
  int         cfg_released_edges = 0;  // edges since cfg_rst_n last rose

  always @(posedge cfg_clk) begin
    if (!failed) begin
      cfg_cycle++;
      if (!cfg_rst_n) cfg_reset_in_access = 1'b1;
      if (cfg_checks_on) begin
        if (reg_ack && !cfg_rst_history[2])
          fail($sformatf("reg_ack high with cfg_rst_n low three edges before (reset pin at the last three edges %b)", cfg_rst_history));
        else if (reg_ack && !(prev_reg_req && !prev_reg_ack))
          fail("reg_ack high without a request sampled in the cycle before");
        else if (reg_rdata !== 32'h0 && !(reg_ack && sampled_read))
          fail($sformatf("reg_rdata %h outside the acknowledge of a read", reg_rdata));
        else if (reg_ack && sampled_read && sampled_addr[7:2] == ADDR_STATUS[7:2] &&
                 (reg_rdata[31:7] !== '0 || (reg_rdata[JOB_ERROR] && !reg_rdata[DONE])))
          fail($sformatf("STATUS reads %s, with bits 31:7 set or JOB_ERROR without DONE", status_text(reg_rdata)));
      end
      cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
      cfg_released_edges = cfg_rst_n ? cfg_released_edges + 1 : 0;
      if (cfg_reset_edges >= 6) cfg_checks_on = 1'b1;
      cfg_rst_history = {cfg_rst_history[1:0], cfg_rst_n};
      sampled_read = reg_req && !reg_ack && !reg_wr;
      sampled_addr = reg_addr;
      prev_reg_req = reg_req;
      prev_reg_ack = reg_ack;
    end
  end

  // REGISTER ACCESS
  // A chained access starts in the cycle after the previous acknowledge, which
  // makes back-to-back traffic. Every other access waits for the next edge.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit chained = 1'b0);
    int edges;
    if (!chained) @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_wr <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    cfg_reset_in_access = cfg_rst_history != 3'b111 || !cfg_rst_n;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
      if (edges > 200) fail($sformatf("no reg_ack within 200 cycles for a %s of address %h", write ? "write" : "read", addr));
    end while (!reg_ack && !failed);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    reg_wr <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    if (edges != 2 && !cfg_reset_in_access)
      fail($sformatf("reg_ack for address %h came %0d cycles after the request instead of 2", addr, edges));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata, input bit chained = 1'b0);
    reg_access(1'b0, addr, 32'h0, rdata, chained);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata, input bit chained = 1'b0);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused, chained);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string context_text);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", context_text, addr, value, expected));
  endtask

  function automatic string status_text(logic [31:0] status);
    return $sformatf("%h (busy %0d done %0d lost %0d refused %0d core_reset %0d load_error %0d job_error %0d)", status,
                     status[BUSY], status[DONE], status[LOST], status[REFUSED], status[CORE_RESET], status[LOAD_ERROR],
                     status[JOB_ERROR]);
  endfunction

  // Compares the STATUS bits selected by care.
  task automatic expect_status(input logic [6:0] care, input logic [6:0] expected, input string context_text);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[31:7] !== '0 || (status[6:0] & care) !== (expected & care))
      fail($sformatf("%s: STATUS %s, expected %b under mask %b", context_text, status_text(status), expected, care));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // CASE FILES
  function automatic string case_path(string name, string kind);
    if (kind == "pts") return $sformatf("tests/cases/%s.pts.hex", name);
    return $sformatf("tests/cases/%s_r%0d.%s.hex", name, engine_r, kind);
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Reads a case and replays it through the sequencer rules, so that the
  // files are known to be consistent before the engine is judged against them.
  task automatic load_case(input string name);
    logic [31:0] config_words [int];
    string       kind [5] = '{"pts", "cfg", "ldreq", "smp", "out"};

    foreach (kind[i])
      if (!file_exists(case_path(name, kind[i]))) fail($sformatf("case file %s is missing", case_path(name, kind[i])));
    if (failed) return;

    case_name = name;
    sweep.delete();
    expected_ldreq.delete();
    expected_sample.delete();
    expected_beat.delete();
    $readmemh(case_path(name, "cfg"), config_words);
    $readmemh(case_path(name, "pts"), sweep);
    $readmemh(case_path(name, "ldreq"), expected_ldreq);
    $readmemh(case_path(name, "smp"), expected_sample);
    $readmemh(case_path(name, "out"), expected_beat);
    if (config_words.num() != 6) begin
      fail($sformatf("%s holds %0d words, expected 6", case_path(name, "cfg"), config_words.num()));
      return;
    end
    case_points = int'(config_words[0]);
    case_samples = int'(config_words[1]);
    case_height = int'(config_words[2]);
    case_ldreqs = int'(config_words[3]);
    case_beats = int'(config_words[4]);
    if (int'(config_words[5]) != engine_r)
      fail($sformatf("case %s was made for R = %0d, the engine reports R = %0d", name, config_words[5], engine_r));
    if (sweep.num() != case_points || expected_ldreq.num() != case_ldreqs || expected_sample.num() != case_samples ||
        expected_beat.num() != case_beats)
      fail($sformatf("case %s: files hold %0d points, %0d requests, %0d samples, %0d beats; cfg says %0d, %0d, %0d, %0d",
                     name, sweep.num(), expected_ldreq.num(), expected_sample.num(), expected_beat.num(),
                     case_points, case_ldreqs, case_samples, case_beats));
    if (failed) return;
    replay_case();
  endtask

  task automatic replay_case();
    string name;
    int    pass;
    int    beat;
    name = case_name;
    beat_iteration.delete();
    beat_ends_iteration.delete();
    loads_through.delete();
    load_iteration.delete();
    load_ends_iteration.delete();
    pass_first_beat.delete();
    for (int i = 0; i < 256; i++) bucket_store[i].delete();
    for (int it = 0; it <= case_samples; it++) loads_through[it] = 0;
    beat = 0;
    for (pass = 0; pass < case_ldreqs && !failed; pass++) begin
      int           bucket;
      int           count;
      int           iteration;
      int           records_out;
      longint       index_sum_in;
      longint       index_sum_out;
      logic [127:0] record;
      bucket = int'(expected_ldreq[pass][7:0]);
      count = int'(expected_ldreq[pass][27:8]);
      iteration = int'(expected_ldreq[pass][47:28]);
      for (int it = iteration; it <= case_samples; it++) if (it > 0) loads_through[it] = loads_through[it] + 1;
      load_iteration[pass] = iteration;
      load_ends_iteration[pass] = pass == case_ldreqs - 1 || int'(expected_ldreq[pass + 1][47:28]) != iteration;
      pass_first_beat[pass] = beat;
      index_sum_in = 0;
      if (pass == 0) begin
        if (bucket != 0 || count != case_points || iteration != 1)
          fail($sformatf("case %s: first request %h is not the root's load", name, expected_ldreq[pass]));
        for (int i = 0; i < case_points; i++) index_sum_in += longint'(sweep[i][67:48]);
      end else begin
        if (bucket_store[bucket].size() != count)
          fail($sformatf("case %s: request %0d asks for %0d records of bucket %0d, which holds %0d",
                         name, pass, count, bucket, bucket_store[bucket].size()));
        foreach (bucket_store[bucket][i]) index_sum_in += longint'(bucket_store[bucket][i][67:48]);
        bucket_store[bucket].delete();
      end
      records_out = 0;
      index_sum_out = 0;
      while (!failed) begin
        logic [527:0] expected;
        if (beat >= case_beats) begin
          fail($sformatf("case %s: beats end inside pass %0d", name, pass));
          break;
        end
        expected = expected_beat[beat];
        if (expected[515:512] < 1 || expected[515:512] > 4)
          fail($sformatf("case %s: beat %0d has %0d records", name, beat, expected[515:512]));
        for (int j = 0; j < int'(expected[515:512]) && j < 4; j++) begin
          record = expected[128*j +: 128];
          bucket_store[expected[523:516]].push_back(record);
          index_sum_out += longint'(record[67:48]);
          records_out++;
        end
        beat_iteration[beat] = iteration;
        beat_ends_iteration[beat] = 1'b0;
        if (expected[524]) begin
          beat_ends_iteration[beat] = pass == case_ldreqs - 1 || int'(expected_ldreq[pass + 1][47:28]) != iteration;
          beat++;
          break;
        end
        beat++;
      end
      if (!failed && (records_out != count || index_sum_out != index_sum_in))
        fail($sformatf("case %s: pass %0d takes %0d records and stores %0d, or changes their indices", name, pass, count, records_out));
    end
    if (!failed && beat != case_beats)
      fail($sformatf("case %s: %0d beats left after the last pass", name, case_beats - beat));
    if (!failed && case_samples > 0 && expected_sample[case_samples - 1][56] !== 1'b1)
      fail($sformatf("case %s: the last expected sample is not marked last", name));
    for (int i = 0; i < 256; i++) bucket_store[i].delete();
    $display("case %s (R = %0d): N %0d K %0d H %0d, %0d load requests, %0d samples, %0d store beats",
             name, engine_r, case_points, case_samples, case_height, case_ldreqs, case_samples, case_beats);
  endtask

  task automatic read_case_parameters(input string name, output int points, output int samples, output int height);
    logic [31:0] config_words [int];
    if (!file_exists(case_path(name, "cfg"))) fail($sformatf("case file %s is missing", case_path(name, "cfg")));
    else $readmemh(case_path(name, "cfg"), config_words);
    points = failed ? 0 : int'(config_words[0]);
    samples = failed ? 0 : int'(config_words[1]);
    height = failed ? 0 : int'(config_words[2]);
  endtask

  // FLAT CASES
  // With H = 0 bucket 0 is never split, so every iteration loads it whole and
  // its records leave in load order. The expected streams are worked out here
  // from the first points of a sweep, and hold for every R.
  function automatic logic [35:0] squared_distance(logic [127:0] record, logic [127:0] reference);
    longint total;
    total = 0;
    for (int axis = 0; axis < 3; axis++) begin
      longint delta;
      delta = longint'($signed(record[16*axis +: 16])) - longint'($signed(reference[16*axis +: 16]));
      total += delta * delta;
    end
    return 36'(total);
  endfunction

  // Equal distances go to the lower index, and an exact tie keeps the first.
  function automatic bit farther(logic [127:0] record, logic [127:0] best);
    return record[103:68] > best[103:68] || (record[103:68] == best[103:68] && record[67:48] < best[67:48]);
  endfunction

  task automatic make_flat_case(input string name, input string source, input int points, input int samples);
    logic [127:0] source_sweep [int];
    logic [127:0] records [int];
    logic [127:0] reference;
    int           beat;

    if (!file_exists(case_path(source, "pts"))) begin
      fail($sformatf("case file %s is missing", case_path(source, "pts")));
      return;
    end
    $readmemh(case_path(source, "pts"), source_sweep);
    if (source_sweep.num() < points) begin
      fail($sformatf("%s holds %0d points, fewer than %0d", case_path(source, "pts"), source_sweep.num(), points));
      return;
    end

    case_name = name;
    case_points = points;
    case_samples = samples;
    case_height = 0;
    sweep.delete();
    expected_ldreq.delete();
    expected_sample.delete();
    expected_beat.delete();
    for (int i = 0; i < points; i++) begin
      sweep[i] = source_sweep[i];
      records[i] = {24'h0, DIST_MAX, source_sweep[i][67:0]};
    end

    // Sample k comes from the load of iteration k, and the root's load runs even for K = 1.
    reference = records[0];
    expected_sample[0] = {7'h0, samples == 1, DIST_MAX, reference[67:48]};
    beat = 0;
    for (int iteration = 1; iteration == 1 || iteration < samples; iteration++) begin
      logic [127:0] far;
      logic [527:0] word;
      expected_ldreq[iteration - 1] = {16'h0, 20'(iteration), 20'(points), 8'h0};
      for (int i = 0; i < points; i++) begin
        logic [127:0] record;
        logic [35:0]  distance;
        record = records[i];
        distance = squared_distance(record, reference);
        if (distance < record[103:68]) record[103:68] = distance;
        records[i] = record;
        if (i == 0 || farther(record, far)) far = record;
        if (i % 4 == 0) word = '0;
        word[128*(i%4) +: 128] = record;
        word[515:512] = 4'(i % 4 + 1);
        word[524] = i == points - 1;
        if (i % 4 == 3 || i == points - 1) expected_beat[beat++] = word;
      end
      if (iteration < samples) expected_sample[iteration] = {7'h0, iteration == samples - 1, far[103:68], far[67:48]};
      reference = far;
    end
    case_ldreqs = expected_ldreq.num();
    case_beats = beat;
    replay_case();
  endtask

  // JOBS
  task automatic clear_job_state();
    for (int i = 0; i < 256; i++) bucket_store[i].delete();
    ldreq_seen = 0;
    sample_seen = 0;
    beat_seen = 0;
    passes_done = 0;
    last_ldreq_iteration = 0;
    smp_stalled_in_job = 1'b0;
    loads_queued = 0;
    loads_done = 0;
    records_owed = 0;
    early_load = 1'b0;
    forced_beat = -1;
    last_progress = core_cycle;
    sample_time.delete();
    job_beats_in = 0;
    tail_hold_cycles = 0;
    latency_beat = -1;
    latency_since = -1;
    step_since = -1;
    step_starts.delete();
    job_origin = 0;
    ldreq_times.delete();
    sample_times.delete();
    beat_times.delete();
  endtask

  task automatic program_job();
    reg_write(ADDR_NUM_POINTS, case_points);
    reg_write(ADDR_NUM_SAMPLES, case_samples);
    reg_write(ADDR_HEIGHT, case_height);
  endtask

  task automatic check_parameters(input string context_text);
    expect_reg(ADDR_NUM_POINTS, case_points, context_text);
    expect_reg(ADDR_NUM_SAMPLES, case_samples, context_text);
    expect_reg(ADDR_HEIGHT, case_height, context_text);
  endtask

  // The bench opens its job window before START, because the core may answer
  // within a few cycles of the command crossing. A value in points_after is
  // written to NUM_POINTS in the access right after START, which a slow core
  // clock lets land before the core takes the command.
  task automatic start_job(input logic [31:0] ctrl = CTRL_START, input int points_after = -1);
    wait_core(1);
    clear_job_state();
    job_active = 1'b1;
    reg_write(ADDR_CTRL, ctrl);
    job_start_time = $realtime;
    if (points_after >= 0) reg_write(ADDR_NUM_POINTS, points_after, 1'b1);
    expect_status(7'b0001001, 7'b0000001, $sformatf("right after START of case %s", case_name));
  endtask

  // JOB_ERROR is expected to follow LOAD_ERROR unless expect_job_error is 0 or 1.
  task automatic wait_job_end(input bit expect_load_error = 1'b0, input bit expect_refused = 1'b0,
                              input int expect_job_error = -1);
    logic [31:0] status;
    logic [31:0] sent;
    logic [31:0] sent_before;
    int          polls;
    bit          job_error;
    job_error = (expect_job_error < 0) ? expect_load_error : expect_job_error[0];
    sent_before = 0;
    polls = 0;
    do begin
      wait_cfg(12);
      reg_read(ADDR_STATUS, status);
      if (status[CORE_RESET] || status[LOST])
        fail($sformatf("case %s: STATUS %s during the job", case_name, status_text(status)));
      if (polls % 2 == 0) begin
        reg_read(ADDR_SAMPLES_SENT, sent);
        check_samples_sent(sent, sent_before);
      end
      polls++;
    end while (status[BUSY] && !failed);
    if (failed) return;

    if (ldreq_seen != case_ldreqs || beat_seen != case_beats || loads_done != case_ldreqs)
      fail($sformatf("case %s: BUSY cleared after %0d of %0d load requests, %0d of %0d loads, %0d of %0d store beats",
                     case_name, ldreq_seen, case_ldreqs, loads_done, case_ldreqs, beat_seen, case_beats));
    else if (sample_seen != case_samples)
      fail($sformatf("case %s: BUSY cleared after %0d of %0d samples", case_name, sample_seen, case_samples));
    if (failed) return;

    expect_status(7'b1111111, {job_error, expect_load_error, 1'b0, expect_refused, 1'b0, 1'b1, 1'b0},
                  $sformatf("end of case %s", case_name));
    expect_reg(ADDR_SAMPLES_SENT, case_samples, $sformatf("end of case %s", case_name));
    previous_samples_sent = case_samples;
    job_active = 1'b0;
    $display("case %s passed at core cycle %0d: %0d load requests, %0d samples, %0d store beats",
             case_name, core_cycle, ldreq_seen, sample_seen, beat_seen);
  endtask

  // SAMPLES_SENT counts selected samples, at most two ahead of those accepted.
  // It lags the core by the status crossing, so for a while after START it
  // may still show the count of the job before.
  task automatic check_samples_sent(input logic [31:0] sent, inout logic [31:0] sent_before);
    real lag;
    int  accepted_earlier;
    lag = status_lag_ns();
    if ($realtime - job_start_time < lag && sent_before == 0 && (previous_samples_sent < 0 || sent == previous_samples_sent))
      return;
    accepted_earlier = 0;
    foreach (sample_time[i]) if (sample_time[i] < $realtime - lag) accepted_earlier++;
    if (sent < sent_before || sent > case_samples || sent > sample_seen + 2 || sent < accepted_earlier)
      fail($sformatf("case %s: SAMPLES_SENT reads %0d (before %0d) with %0d samples accepted, %0d of them over %0.0f ns ago, K = %0d",
                     case_name, sent, sent_before, sample_seen, accepted_earlier, lag, case_samples));
    sent_before = sent;
  endtask

  function automatic real status_lag_ns();
    return 1000.0 + 100.0 * core_period_ns;
  endfunction

  task automatic clear_status();
    reg_write(ADDR_CTRL, CTRL_CLEAR);
    expect_status(7'b1001110, 7'b0000000, "after CLEAR");
  endtask

  task automatic run_job(input string name, input bit expect_load_error = 1'b0);
    load_case(name);
    if (failed) return;
    program_job();
    check_parameters($sformatf("before START of case %s", name));
    start_job();
    wait_job_end(expect_load_error);
    clear_status();
  endtask

  // STREAM PROFILES
  task automatic set_stall(input int stream, input int permille, input int min_length, input int max_length);
    stall_permille[stream] = permille;
    stall_min[stream] = min_length;
    stall_span[stream] = max_length - min_length + 1;
    stall_left[stream] = 0;
  endtask

  task automatic profile_clean();
    for (int s = 0; s < 4; s++) set_stall(s, 0, 1, 1);
    beat_max = 4;
    beat_random = 1'b0;
    in_every = 1;
    junk_fill = 1'b0;
    outstall = 1'b0;
  endtask

  task automatic profile_mild();
    profile_clean();
    set_stall(ST_IN, 50, 1, 4);
    set_stall(ST_LDREQ, 20, 1, 8);
    set_stall(ST_SMP, 20, 1, 8);
    set_stall(ST_OUT, 20, 1, 8);
    beat_random = 1'b1;
  endtask

  task automatic profile_heavy();
    profile_clean();
    set_stall(ST_IN, 150, 1, 12);
    set_stall(ST_LDREQ, 100, 1, 30);
    set_stall(ST_SMP, 30, 1, 300);
    set_stall(ST_OUT, 100, 1, 40);
    beat_random = 1'b1;
    junk_fill = 1'b1;
  endtask

  // RESETS
  task automatic power_on_reset();
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cfg(20);
    wait_core(20);
    #0.31;
    core_rst_n = 1'b1;
    wait_cfg(2);
    #1.9;
    cfg_rst_n = 1'b1;
    wait_core(8);
    wait_cfg(8);
  endtask

  task automatic read_identity();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    if (id[31:16] !== 16'h4650 || id[15:8] !== VERSION || id[7:0] < 1 || id[7:0] > 3)
      fail($sformatf("ID reads %h, expected 4650_%h_xx with R from 1 to 3", id, VERSION));
    engine_r = int'(id[7:0]);
    $display("ID %h, R = %0d", id, engine_r);
  endtask

  // Drops what is queued for the abandoned job, but a load that has started
  // runs to its end because a beat that is valid must stay valid.
  task automatic abandon_job();
    int keep;
    job_active = 1'b0;
    previous_samples_sent = -1;
    if (load_beat == 0 && !in_valid) load_left = 0;
    keep = load_left;
    while (load_records.size() > keep) void'(load_records.pop_back());
    load_sizes.delete();
    for (int i = 0; i < 256; i++) bucket_store[i].delete();
    case_ldreqs = 0;
    case_beats = 0;
    case_samples = 0;
  endtask

  task automatic wait_load_drained();
    int cycles;
    cycles = 0;
    while ((load_left > 0 || in_valid || load_records.size() > 0) && !failed) begin
      wait_core(1);
      cycles++;
      if (cycles > 20000) fail($sformatf("pt_in did not take the %0d remaining records of the abandoned load", load_left));
    end
  endtask

  task automatic final_quiet_check();
    wait_core(300);
    if (!failed && (load_records.size() > 0 || in_valid))
      fail("records left in the sequencer at the end of the run");
  endtask

  // TESTS
  task automatic test_workload();
    profile_clean();
    figure_load = load_index + 2;
    run_job("workload");
    if (failed) return;
    if (figure_first < 0) begin
      fail("the root's split pass was never loaded, so pass_cycles cannot be measured");
      return;
    end
    $display("root split load: first beat at cycle %0d, last at %0d", figure_first, figure_last);
    $display("FIGURE pass_cycles %0d", (figure_last - figure_first + 1 + 15) / 16);
  endtask

  task automatic test_quarter();
    profile_clean();
    beat_max = 1;
    in_every = 4;
    run_job("quarter");
  endtask

  // +case=NAME runs that case alone under stalls, in place of the usual jobs.
  task automatic test_stalls();
    string name;
    profile_heavy();
    if ($value$plusargs("case=%s", name)) begin
      run_job(name);
    end else begin
      run_job("mixed");
      run_job("chunks");
      tail_hold = 1'b1;
      run_job("tiny");
    end
  endtask

  task automatic test_deep();
    profile_mild();
    run_job("deep");
  endtask

  task automatic test_edges();
    string names [5] = '{"clobber", "emptyleft", "zero", "single", "tiny"};
    profile_mild();
    junk_fill = 1'b1;
    foreach (names[i]) if (!failed) run_job(names[i]);
    if (!failed) check_load_after_request();
  endtask

  // LOAD OFFERED AHEAD OF ITS REQUEST
  // Samples 1 and 2 are held on smp_, so iteration 3 cannot start, and the
  // sequencer shows the first beat of that iteration's load early. The
  // request is then held on ldreq_ready, and the beat must stay on pt_in
  // until the request has been transferred.
  task automatic check_load_after_request();
    int     waited;
    longint beats_before;

    profile_clean();
    make_flat_case("flat", "mixed", 22, 4);
    if (failed) return;
    program_job();
    hold_samples_from = 1;
    start_job();

    // TWO SAMPLES HELD
    waited = 0;
    while (!failed && beat_seen < pass_first_beat[2]) begin
      wait_core(1);
      if (++waited > 20000) fail($sformatf("case flat: only %0d store beats of iterations 1 and 2 taken", beat_seen));
    end
    wait_core(20);
    if (!failed && (sample_seen != 1 || !smp_valid || ldreq_seen != 2 || ldreq_valid || bucket_store[0].size() != case_points))
      fail($sformatf("case flat: with two samples held, %0d samples taken, smp_valid %0d, %0d requests taken, ldreq_valid %0d, %0d records stored",
                     sample_seen, smp_valid, ldreq_seen, ldreq_valid, bucket_store[0].size()));
    if (failed) return;

    // NEXT LOAD SHOWN EARLY
    foreach (bucket_store[0][i]) load_records.push_back(bucket_store[0][i]);
    bucket_store[0].delete();
    load_sizes.push_back(case_points);
    early_load = 1'b1;
    while (!failed && !pt_in_tvalid) wait_core(1);
    beats_before = job_beats_in;
    for (int cycle = 0; cycle < 100 && !failed; cycle++) begin
      wait_core(1);
      #(core_period_ns * 0.3);
      if (pt_in_tready || job_beats_in != beats_before)
        fail($sformatf("case flat: pt_in_tready %0d with no request outstanding and two samples held", pt_in_tready));
    end
    if (failed) return;

    // REQUEST HELD ON LDREQ_
    pause_ldreq = 1'b1;
    wait_core(2);
    hold_samples_from = -1;
    waited = 0;
    while (!failed && !ldreq_valid) begin
      wait_core(1);
      if (++waited > 2000) fail("case flat: the request of iteration 3 was not shown after samples 1 and 2 were freed");
    end
    if (!failed && ldreq_data !== expected_ldreq[2])
      fail($sformatf("case flat: request %h shown, expected %h", ldreq_data, expected_ldreq[2]));
    for (int cycle = 0; cycle < 300 && !failed; cycle++) begin
      wait_core(1);
      #(core_period_ns * 0.3);
      if (pt_in_tready || job_beats_in != beats_before)
        fail($sformatf("case flat: pt_in_tready %0d and %0d beats taken %0d cycles into the hold of the request of iteration 3",
                       pt_in_tready, job_beats_in - beats_before, cycle));
    end
    expect_status(7'b0000011, 7'b0000001, "case flat with the request of iteration 3 held");
    if (!failed && (sample_seen != 3 || job_beats_in != beats_before || !ldreq_valid))
      fail($sformatf("case flat: after the hold of the request of iteration 3, %0d samples taken, %0d beats taken, ldreq_valid %0d",
                     sample_seen, job_beats_in - beats_before, ldreq_valid));
    if (failed) return;

    pause_ldreq = 1'b0;
    wait_job_end();
    clear_status();
  endtask

  task automatic test_outstall();
    string names [4] = '{"quarter", "emptyleft", "clobber", "tiny"};
    profile_clean();
    beat_random = 1'b1;
    set_stall(ST_OUT, 20, 300, 1800);
    outstall = 1'b1;
    forced_checks = 0;
    forced_held = 0;
    samples_in_stall = 0;
    row_checks = 0;
    foreach (names[i]) if (!failed) run_job(names[i]);
    if (failed) return;
    $display("outstall: %0d iteration ends checked, %0d held on pt_out, %0d one-row last loads, %0d samples accepted while pt_out was stalled",
             forced_checks, forced_held, row_checks, samples_in_stall);
    if (forced_checks == 0) fail("no iteration ended while pt_out was held, so the sample timing was not checked");
    else if (row_checks == 0) fail("no one-row last load met an empty store path, so sample timing under a stall was not checked");
    if (failed) return;

    // Holds over the splitter's last rows of every pass, one cycle longer at
    // each job
    check_stall_steps("chunks", 6, 1, 3);
    check_stall_steps("chunks", 8, 1, 3);
  endtask

  // STALL STEPS
  // Transfer times of a job against the same job with every pt_out hold one
  // cycle shorter: no transfer comes earlier, and none comes later by more
  // than the number of holds started before it.
  task automatic compare_step(input string stream, input longint shorter [$], input longint longer [$],
                              input string setting);
    for (int i = 0; i < longer.size() && i < shorter.size() && !failed; i++) begin
      int holds;
      holds = 0;
      foreach (step_starts[j]) if (step_starts[j] < longer[i]) holds++;
      if (longer[i] < shorter[i] || longer[i] > shorter[i] + holds)
        fail($sformatf("case %s, %s: %s %0d at cycle %0d of the job after %0d holds, at %0d with each hold one cycle shorter",
                       case_name, setting, stream, i, longer[i], holds, shorter[i]));
    end
  endtask

  // One job for each hold length from first to last. In every pass, pt_out is
  // held from the cycle that shows the beat lying back beats before the pass's
  // last.
  task automatic check_stall_steps(input string name, input int back, input int first, input int last);
    longint ldreq_shorter [$];
    longint sample_shorter [$];
    longint beat_shorter [$];
    profile_clean();
    outstall = 1'b0;
    for (int cycles = first; cycles <= last && !failed; cycles++) begin
      string setting;
      load_case(name);
      if (failed) return;
      for (int pass = 0; pass < case_ldreqs; pass++) begin
        int end_beat;
        end_beat = (pass + 1 < case_ldreqs) ? pass_first_beat[pass + 1] - 1 : case_beats - 1;
        if (end_beat - back >= pass_first_beat[pass]) step_beats.push_back(end_beat - back);
      end
      step_cycles = cycles;
      program_job();
      start_job();
      wait_job_end();
      clear_status();
      if (!failed && step_beats.size() > 0)
        fail($sformatf("case %s: beat %0d never shown on pt_out, so its hold did not start", name, step_beats[0]));
      else if (!failed && step_starts.size() == 0)
        fail($sformatf("case %s has no pass of more than %0d beats, so pt_out was never held", name, back));
      if (failed) return;
      setting = $sformatf("pt_out held %0d cycles from %0d beats before each pass's last", cycles, back);
      if (cycles > first) begin
        compare_step("load request", ldreq_shorter, ldreq_times, setting);
        compare_step("sample", sample_shorter, sample_times, setting);
        compare_step("store beat", beat_shorter, beat_times, setting);
      end
      ldreq_shorter = ldreq_times;
      sample_shorter = sample_times;
      beat_shorter = beat_times;
    end
    if (!failed)
      $display("stall steps: case %s, %0d holds a job from %0d beats before each pass's last, %0d to %0d cycles long",
               name, step_starts.size(), back, first, last);
  endtask

  task automatic test_idle();
    logic [31:0] value;
    longint      offered_before;
    profile_clean();
    expect_reg(ADDR_ID, {16'h4650, VERSION, 8'(engine_r)}, "idle");
    expect_reg(ADDR_CTRL, 32'h0, "idle");
    expect_status(7'b1111111, 7'b0000000, "idle");
    expect_reg(ADDR_NUM_POINTS, 32'h0, "idle");
    expect_reg(ADDR_NUM_SAMPLES, 32'h0, "idle");
    expect_reg(ADDR_HEIGHT, 32'h0, "idle");
    expect_reg(ADDR_SAMPLES_SENT, 32'h0, "idle");
    wait_core(1500);

    // Beats with no job are accepted and discarded.
    junk_fill = 1'b1;
    beat_random = 1'b1;
    offered_before = in_beats_accepted;
    for (int i = 0; i < 40; i++) load_records.push_back({fill_word(), fill_word(), fill_word(), fill_word()});
    load_sizes.push_back(25);
    load_sizes.push_back(15);
    wait_core(200);
    if (load_records.size() > 0 || in_valid)
      fail($sformatf("pt_in took %0d beats and left %0d records with no job running",
                     in_beats_accepted - offered_before, load_records.size()));
    wait_core(2500);
    expect_status(7'b1111111, 7'b0000000, "idle after discarded beats");
    expect_reg(ADDR_SAMPLES_SENT, 32'h0, "idle after discarded beats");
  endtask

  task automatic test_regs();
    int          next_points;
    int          next_samples;
    int          next_height;
    logic [7:0]  unused_addresses [6] = '{8'h1C, 8'h20, 8'h40, 8'h80, 8'hC4, 8'hFC};
    logic [31:0] burst_data [4];

    // RESET VALUES
    expect_reg(ADDR_ID, {16'h4650, VERSION, 8'(engine_r)}, "reset value");
    expect_reg(ADDR_CTRL, 32'h0, "reset value");
    expect_status(7'b1111111, 7'b0000000, "reset value");
    expect_reg(ADDR_NUM_POINTS, 32'h0, "reset value");
    expect_reg(ADDR_NUM_SAMPLES, 32'h0, "reset value");
    expect_reg(ADDR_HEIGHT, 32'h0, "reset value");
    expect_reg(ADDR_SAMPLES_SENT, 32'h0, "reset value");
    foreach (unused_addresses[i]) expect_reg(unused_addresses[i], 32'h0, "unused address");

    // WIDTHS, READ-ONLY AND UNUSED ADDRESSES
    reg_write(ADDR_NUM_POINTS, 32'hFFFF_FFFF);
    reg_write(ADDR_NUM_SAMPLES, 32'hFFFF_FFFF);
    reg_write(ADDR_HEIGHT, 32'hFFFF_FFFF);
    expect_reg(ADDR_NUM_POINTS, 32'h000F_FFFF, "NUM_POINTS width");
    expect_reg(ADDR_NUM_SAMPLES, 32'h000F_FFFF, "NUM_SAMPLES width");
    expect_reg(ADDR_HEIGHT, 32'h0000_000F, "HEIGHT width");
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_SAMPLES_SENT, 32'hFFFF_FFFF);
    foreach (unused_addresses[i]) reg_write(unused_addresses[i], 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, {16'h4650, VERSION, 8'(engine_r)}, "ID after writes");
    expect_status(7'b1111111, 7'b0000000, "STATUS after writes to read-only and unused addresses");
    expect_reg(ADDR_SAMPLES_SENT, 32'h0, "SAMPLES_SENT after a write");
    expect_reg(ADDR_NUM_POINTS, 32'h000F_FFFF, "NUM_POINTS after writes elsewhere");
    expect_reg(ADDR_CTRL, 32'h0, "CTRL reads zero");
    foreach (unused_addresses[i]) expect_reg(unused_addresses[i], 32'h0, "unused address after a write");
    reg_write(ADDR_NUM_POINTS | 8'h3, 32'h0001_2345);
    expect_reg(ADDR_NUM_POINTS, 32'h0001_2345, "write with address bits 1:0 set");
    expect_reg(ADDR_NUM_POINTS | 8'h2, 32'h0001_2345, "read with address bits 1:0 set");

    // REFUSED STARTS
    begin
      int parameters [5][3] = '{'{0, 1, 0}, '{5, 0, 0}, '{5, 6, 0}, '{5, 5, 9}, '{5, 5, 15}};
      foreach (parameters[i]) begin
        reg_write(ADDR_NUM_POINTS, parameters[i][0]);
        reg_write(ADDR_NUM_SAMPLES, parameters[i][1]);
        reg_write(ADDR_HEIGHT, parameters[i][2]);
        reg_write(ADDR_CTRL, CTRL_START);
        expect_status(7'b1111111, 7'b0001000, $sformatf("START with N %0d K %0d H %0d", parameters[i][0],
                                                      parameters[i][1], parameters[i][2]));
        if (i == 4) begin
          reg_write(ADDR_CTRL, CTRL_START | CTRL_CLEAR);
          expect_status(7'b1111111, 7'b0001000, "CLEAR and START in one write with H 15");
        end
        reg_write(ADDR_CTRL, CTRL_CLEAR);
        expect_status(7'b1111111, 7'b0000000, "CLEAR after a refused start");
      end
    end
    wait_core(500);

    // BACK-TO-BACK ACCESSES
    load_case("tiny");
    if (failed) return;
    reg_write(ADDR_NUM_POINTS, case_points);
    reg_write(ADDR_NUM_SAMPLES, case_samples, 1'b1);
    reg_write(ADDR_HEIGHT, case_height, 1'b1);
    reg_read(ADDR_NUM_POINTS, burst_data[0], 1'b1);
    reg_read(ADDR_NUM_SAMPLES, burst_data[1], 1'b1);
    reg_read(ADDR_HEIGHT, burst_data[2], 1'b1);
    reg_read(ADDR_ID, burst_data[3], 1'b1);
    if (burst_data[0] !== case_points || burst_data[1] !== case_samples || burst_data[2] !== case_height ||
        burst_data[3] !== {16'h4650, VERSION, 8'(engine_r)})
      fail($sformatf("back-to-back reads returned %h %h %h %h", burst_data[0], burst_data[1], burst_data[2], burst_data[3]));

    // JOB WITH CLEAR AND START IN ONE WRITE
    reg_write(ADDR_HEIGHT, 9);
    reg_write(ADDR_CTRL, CTRL_START);
    expect_status(7'b0001001, 7'b0001000, "START with H 9");
    reg_write(ADDR_HEIGHT, case_height);
    profile_clean();
    pause_ldreq = 1'b1;
    bad_last_load = load_index + 1;
    read_case_parameters("single", next_points, next_samples, next_height);
    start_job(CTRL_START | CTRL_CLEAR, next_points);
    if (failed) return;

    // REQUESTS DURING A JOB
    reg_write(ADDR_CTRL, CTRL_START);
    expect_status(7'b0001001, 7'b0001001, "START while BUSY");
    reg_write(ADDR_NUM_POINTS, next_points);
    reg_write(ADDR_NUM_SAMPLES, next_samples);
    reg_write(ADDR_HEIGHT, next_height);
    expect_reg(ADDR_NUM_POINTS, next_points, "write during a job");
    expect_reg(ADDR_NUM_SAMPLES, next_samples, "write during a job");
    expect_reg(ADDR_HEIGHT, next_height, "write during a job");
    wait_cfg(40);
    if (ldreq_seen != 0) fail("a load request was accepted while ldreq_ready was held low");
    pause_ldreq = 1'b0;
    wait_job_end(1'b1, 1'b1);
    bad_last_load = -1;
    if (failed) return;
    reg_write(ADDR_CTRL, CTRL_CLEAR);
    expect_status(7'b1111111, 7'b0100000, "CLEAR after a job with a malformed load");

    // THE WRITES TAKE EFFECT AT THE NEXT START
    load_case("single");
    check_parameters("before the second START");
    start_job();
    wait_job_end();
    clear_status();
    if (failed) return;

    // JOB_ERROR THROUGH A CLEAN JOB
    load_case("tiny");
    program_job();
    bad_last_load = load_index + 1;
    start_job();
    wait_job_end(1'b1);
    bad_last_load = -1;
    if (failed) return;
    start_job();
    expect_status(7'b1000010, 7'b1000010, "during a clean job that follows one with a malformed load");
    wait_job_end(1'b0, 1'b0, 1);
    reg_write(ADDR_CTRL, CTRL_CLEAR);
    expect_status(7'b1111111, 7'b0000000, "CLEAR after the clean job");
    if (failed) return;

    check_clear_at_job_end(60);
  endtask

  // CLEAR AGAINST A JOB END
  // The status crossing cannot be seen from the pins, so each trial moves a
  // write of START and CLEAR over the end of a job and places the job end
  // afterwards. START is refused while BUSY reads 1, so a refused write means
  // that DONE had not been set before the cycle of the CLEAR and must read 1
  // afterwards. The reads two cycles before and after the write narrow the
  // job end to two cycles. The job started by an accepted write is the next
  // trial's, and jobs with and without a malformed load alternate.
  task automatic check_clear_at_job_end(input int trials);
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] settled;
    int          offsets [2] = '{0, 0};  // cfg cycles from the status transfer, by load error
    int          steps [2] = '{1, 1};    // release steps past the last pass, by load error
    int          last_places [2] = '{-1, -1};
    int          place;
    int          placed;
    int          waited;
    int          hits [2][4];
    int          goals [2] = '{2, 2};    // place aimed at next, by load error
    logic [31:0] sent;
    int          polls;
    longint      sent_cycle;
    bit          flagged;
    bit          straddled;
    bit          reversed;
    string       names [4] = '{"set before the read ahead of the CLEAR", "set one or two cycles before the CLEAR",
                               "set in the cycle of the CLEAR or the next", "set two or more cycles after the CLEAR"};

    foreach (hits[i, j]) hits[i][j] = 0;
    profile_clean();
    load_case("tiny");
    if (failed) return;
    program_job();
    hold_last_sample = 1'b1;
    flagged = 1'b1;
    bad_last_load = load_index + 1;
    start_job();
    for (int trial = 0; trial < trials && !failed; trial++) begin
      bit next_flagged;

      // RELEASE THE LAST SAMPLE
      // The release and the CLEAR are both timed from the status transfer
      // that brings the last sample to SAMPLES_SENT, which keeps each job end
      // at one phase of the status handshake. The release waits 48 core cycles
      // because the last pass can end that long after its last store beat, and
      // a job ended by the pass would take its phase from the job start.
      waited = 0;
      while (!failed && !(smp_valid && sample_seen == case_samples - 1)) begin
        wait_core(1);
        if (++waited > 50000) fail($sformatf("trial %0d never showed its last sample", trial));
      end
      reg_read(ADDR_SAMPLES_SENT, sent);
      polls = 0;
      while (!failed && sent != case_samples) begin
        reg_read(ADDR_SAMPLES_SENT, sent, 1'b1);
        if (++polls > 200) fail($sformatf("trial %0d: SAMPLES_SENT never reached %0d", trial, case_samples));
      end
      sent_cycle = cfg_cycle;
      waited = 0;
      while (!failed && beat_seen < case_beats) begin
        wait_core(1);
        if (++waited > 50000) fail($sformatf("trial %0d: store beats missing at its last sample", trial));
      end
      wait_core(48);
      repeat (steps[flagged]) begin
        wait_cfg(2);
        wait_core(2);
      end
      hold_last_sample = 1'b0;
      while (!failed && sample_seen < case_samples) wait_core(1);
      if (!failed && (ldreq_seen != case_ldreqs || loads_done != case_ldreqs))
        fail($sformatf("trial %0d: last sample accepted after %0d of %0d load requests and %0d loads",
                       trial, ldreq_seen, case_ldreqs, loads_done));
      if (failed) return;

      // START AND CLEAR AT THE JOB END
      next_flagged = trial % 2 == 1;
      while (!failed && cfg_cycle - sent_cycle < offsets[flagged]) wait_cfg(1);
      placed = int'(cfg_cycle - sent_cycle);
      clear_job_state();
      job_active = 1'b1;
      hold_last_sample = 1'b1;
      bad_last_load = next_flagged ? load_index + 1 : -1;
      reg_read(ADDR_STATUS, earlier);
      reg_write(ADDR_CTRL, CTRL_START | CTRL_CLEAR, 1'b1);
      job_start_time = $realtime;
      reg_read(ADDR_STATUS, later, 1'b1);
      settled = later;
      waited = 0;
      while (!failed && later[REFUSED] && later[BUSY] && settled[BUSY]) begin
        reg_read(ADDR_STATUS, settled);
        if (++waited > 100) fail($sformatf("trial %0d: the job never ended after a refused START", trial));
      end
      if (!later[REFUSED]) reg_read(ADDR_STATUS, settled);
      if (failed) return;

      // PLACE THE JOB END
      if (!later[REFUSED] && !later[BUSY])
        fail($sformatf("trial %0d: a START at the job end neither ran nor was refused: STATUS %s", trial, status_text(later)));
      if (later[REFUSED]) place = later[BUSY] ? 3 : 2;
      else place = earlier[DONE] ? 0 : 1;
      hits[flagged][place]++;

      // OUTCOME
      if (!failed && (settled[DONE] !== (later[REFUSED] || later[DONE]) || settled[JOB_ERROR] !== (settled[DONE] && flagged) ||
                      (place == 2 && (!later[DONE] || later[JOB_ERROR] !== flagged)) ||
                      (later[REFUSED] && settled[LOAD_ERROR] !== flagged)))
        fail($sformatf("trial %0d, load error %0d, job end %s: STATUS %s two cycles before the write, %s two cycles after, %s settled",
                       trial, flagged, names[place], status_text(earlier), status_text(later), status_text(settled)));
      if (failed) return;
      reg_write(ADDR_CTRL, CTRL_CLEAR);
      if (later[REFUSED]) begin
        expect_status(7'b1111111, {1'b0, flagged, 5'b00000}, $sformatf("CLEAR after trial %0d", trial));
        start_job();
      end else begin
        expect_status(7'b1001111, 7'b0000001, $sformatf("CLEAR during the job after trial %0d", trial));
      end

      // AIM THE NEXT TRIAL
      // A job end that jumps from the CLEAR to well after it, or from the
      // CLEAR or after it to before the read, has moved to another status
      // transfer, because the release straddles the cycle in which the core's
      // word is taken. The release then moves one step of two cycles of each
      // clock, which is more than its spread against the handshake and less
      // than a round of it. It moves back after a late end while it can, and
      // forward otherwise. An end well after the CLEAR moves the CLEAR by the
      // wait for it. Other trials step the CLEAR a cycle toward the aimed
      // place, which alternates between the two next to the CLEAR once it is
      // hit. A trial that lands across the aimed place from the one before
      // keeps its offset, which breaks a pattern of steps back and forth over it.
      straddled = last_places[flagged] >= 0 &&
                  ((last_places[flagged] <= 2 && place == 3 && waited >= 2) || (last_places[flagged] >= 2 && place == 0));
      reversed = last_places[flagged] >= 0 && (last_places[flagged] - goals[flagged]) * (place - goals[flagged]) < 0;
      last_places[flagged] = straddled ? -1 : place;
      if (straddled && place == 3 && steps[flagged] > 0) steps[flagged]--;
      else if (straddled) steps[flagged]++;
      else if (place == 3 && waited >= 2) offsets[flagged] = placed + 3 * waited - 2;
      else if (place == goals[flagged]) goals[flagged] = 3 - goals[flagged];
      else if (reversed) offsets[flagged] = placed;
      else offsets[flagged] = placed + ((place > goals[flagged]) ? 1 : -1);
      if (offsets[flagged] < 0) offsets[flagged] = 0;
      if (offsets[flagged] > 1000) offsets[flagged] = 1000;
      flagged = next_flagged;
    end
    if (failed) return;
    hold_last_sample = 1'b0;
    wait_job_end(flagged);
    bad_last_load = -1;
    clear_status();
    if (failed) return;
    foreach (names[i])
      $display("CLEAR against a job end: %0d trials with a load error and %0d without %s", hits[1][i], hits[0][i], names[i]);
    if (hits[1][1] == 0 || hits[1][2] == 0 || hits[0][2] == 0)
      fail("no trial set a job end with a load error one or two cycles before the CLEAR, or one with and one without in the cycle of the CLEAR or the next");
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int          waited;

    // CORE RESET IN MID-LOAD
    profile_mild();
    load_case("chunks");
    program_job();
    start_job();
    waited = 0;
    while (!failed && !(load_index == 1 && load_left < load_size / 2 && in_valid)) begin
      wait_core(1);
      if (++waited > 200000) fail("the second load never reached its middle");
    end
    if (failed) return;
    hold_readies = 1'b1;
    wait_core(6);
    do begin
      wait_core(1);
      #(core_period_ns * 0.3);
    end while (!pt_in_tvalid);
    core_rst_n = 1'b0;
    abandon_job();
    wait_core(8);
    wait_cfg(8);
    expect_status(7'b1010000, 7'b0010000, "during a core reset");
    reg_write(ADDR_CTRL, CTRL_START);
    expect_status(7'b0011000, 7'b0011000, "START during a core reset");
    wait_core(200);
    #(core_period_ns * 0.55);
    core_rst_n = 1'b1;
    reg_read(ADDR_STATUS, value);
    hold_readies = 1'b0;
    waited = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      if (++waited > 100) fail($sformatf("STATUS %s long after the core reset", status_text(value)));
    end while (!failed && (value[BUSY] || value[CORE_RESET]));
    expect_status(7'b1111111, 7'b0001000, "after a core reset during a job");
    clear_status();
    wait_load_drained();
    if (failed) return;
    $display("abandoned load drained at core cycle %0d", core_cycle);
    run_job("chunks");
    if (failed) return;

    // CORE RESET WITH A START PENDING
    load_case("tiny");
    program_job();
    clear_job_state();
    fork
      reg_write(ADDR_CTRL, CTRL_START);
      begin
        @(posedge cfg_clk);
        #2.5;
        core_rst_n = 1'b0;
      end
    join
    waited = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      if (++waited > 50) fail($sformatf("STATUS %s long after a start met a core reset", status_text(value)));
    end while (!failed && value[BUSY]);
    if (!failed && (value[LOST] !== 1'b1 || value[REFUSED] !== 1'b0 || value[DONE] !== 1'b0))
      fail($sformatf("a start pending at a core reset left STATUS %s, expected LOST and not REFUSED", status_text(value)));
    wait_core(100);
    #(core_period_ns * 0.45);
    core_rst_n = 1'b1;
    reg_read(ADDR_STATUS, value);
    wait_cfg(60);
    expect_status(7'b1111111, 7'b0000100, "after the core reset that dropped a start");
    clear_status();
    wait_core(200);
    run_job("tiny");

    // CORE RESETS AT SHIFTED POINTS
    // Short jobs cut at another cycle each with the streams running, each
    // followed by a job that must come out exact.
    for (int shift = 0; shift < 12 && !failed; shift++) begin
      bit finished;
      load_case((shift % 2 == 0) ? "clobber" : "emptyleft");
      program_job();
      start_job();
      wait_core(20 + 45 * shift);
      #(core_period_ns * (0.1 + 0.07 * shift));
      finished = sample_seen == case_samples && beat_seen == case_beats;
      core_rst_n = 1'b0;
      abandon_job();
      wait_core(20);
      #(core_period_ns * 0.45);
      core_rst_n = 1'b1;
      waited = 0;
      do begin
        reg_read(ADDR_STATUS, value);
        if (++waited > 100) fail($sformatf("STATUS %s long after core reset %0d", status_text(value), shift));
      end while (!failed && (value[BUSY] || value[CORE_RESET]));
      if (!failed && (value[LOST] || value[REFUSED] || value[LOAD_ERROR] || value[JOB_ERROR] || (value[DONE] && !finished)))
        fail($sformatf("core reset %0d during a job left STATUS %s", shift, status_text(value)));
      clear_status();
      wait_load_drained();
      run_job("tiny");
    end
    if (failed) return;

    // JOB_ERROR ACROSS A CORE RESET
    // JOB_ERROR stays set through the reset. LOAD_ERROR keeps the core's flag
    // until the first status transfer after it.
    profile_clean();
    load_case("tiny");
    program_job();
    bad_last_load = load_index + 1;
    start_job();
    wait_job_end(1'b1);
    bad_last_load = -1;
    if (failed) return;
    wait_core(1);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    wait_core(8);
    wait_cfg(8);
    expect_status(7'b1111111, 7'b1110010, "core reset after a job with a malformed load");
    wait_core(20);
    read_after_core_reset(ADDR_STATUS, value);
    if (!failed && (value & ~(32'h1 << CORE_RESET)) !== 32'h62)
      fail($sformatf("first access after a core reset with JOB_ERROR set: STATUS %s, expected DONE, LOAD_ERROR and JOB_ERROR",
                     status_text(value)));
    wait_core_reset_seen_end();
    expect_status(7'b1111111, 7'b1000010, "after a core reset with JOB_ERROR set");
    clear_status();
    if (failed) return;

    // JOB WITH A MALFORMED LOAD ABANDONED
    load_case("tiny");
    program_job();
    bad_last_load = load_index + 1;
    start_job();
    waited = 0;
    while (!failed && loads_done < 1) begin
      wait_core(1);
      if (++waited > 50000) fail("the malformed root load was never delivered");
    end
    pause_ldreq = 1'b1;
    wait_cfg(30);
    expect_status(7'b1100011, 7'b0100001, "job with a malformed load before a core reset");
    wait_core(1);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    abandon_job();
    bad_last_load = -1;
    wait_core(20);
    read_after_core_reset(ADDR_STATUS, value);
    if (!failed && (value & ~(32'h1 << CORE_RESET)) !== 32'h21)
      fail($sformatf("first access after a core reset that abandoned a job: STATUS %s, expected BUSY and LOAD_ERROR from the last word",
                     status_text(value)));
    waited = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      if (++waited > 100) fail($sformatf("STATUS %s long after the core reset that abandoned a job", status_text(value)));
    end while (!failed && (value[BUSY] || value[CORE_RESET]));
    expect_status(7'b1111111, 7'b0000000, "after a core reset that abandoned a job with a malformed load");
    pause_ldreq = 1'b0;
    wait_load_drained();
    if (failed) return;

    // ID IN THE FIRST ACCESS AFTER A CORE RESET
    wait_core(1);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    wait_core(20);
    read_after_core_reset(ADDR_ID, value);
    if (!failed && value !== {16'h4650, VERSION, 8'(engine_r)})
      fail($sformatf("first access after a core reset: ID reads %h", value));
    wait_core_reset_seen_end();
    run_job("tiny");
  endtask

  // The release comes away from a core_clk edge, and the read is sampled in
  // the first cfg_clk cycle that begins after the core has left reset, on
  // the fourth core_clk edge after the release.
  task automatic read_after_core_reset(input logic [7:0] addr, output logic [31:0] value);
    wait_core(1);
    #(core_period_ns * 0.45);
    core_rst_n = 1'b1;
    wait_core(4);
    reg_read(addr, value);
  endtask

  task automatic wait_core_reset_seen_end();
    logic [31:0] value;
    int          waited;
    waited = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      if (++waited > 100) fail($sformatf("STATUS %s long after a core reset", status_text(value)));
    end while (!failed && value[CORE_RESET]);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    int          waited;
    int          unseen;

    profile_mild();
    load_case("chunks");
    program_job();
    start_job();
    waited = 0;
    while (!failed && loads_done < 1) begin
      wait_core(1);
      if (++waited > 200000) fail("the root's first load was never delivered");
    end
    reg_write(ADDR_CTRL, CTRL_START);
    expect_status(7'b0001001, 7'b0001001, "START while BUSY");
    pause_ldreq = 1'b1;

    // REGISTER PORT RESET WITH READS IN FLIGHT
    // The first read meets the reset while its synchronizer still lets it
    // through. The second is raised inside the reset and must wait for its end.
    fork
      begin
        reg_read(ADDR_ID, value);
        if (!failed && value !== {16'h4650, VERSION, 8'(engine_r)})
          fail($sformatf("the read that met the register port reset returned %h", value));
        wait_cfg(5);
        reg_read(ADDR_NUM_SAMPLES, value);
        if (!failed && value !== 32'h0)
          fail($sformatf("the read held across the register port reset returned NUM_SAMPLES %h", value));
        if (!failed && (cfg_rst_n !== 1'b1 || cfg_reset_edges != 0))
          fail("the read raised during the register port reset was acknowledged before the reset ended");
      end
      begin
        @(posedge cfg_clk);
        #2.5;
        cfg_rst_n = 1'b0;
        wait_cfg(20);
        #1.3;
        cfg_rst_n = 1'b1;
      end
    join
    expect_reg(ADDR_NUM_POINTS, 32'h0, "after a register port reset");
    expect_reg(ADDR_NUM_SAMPLES, 32'h0, "after a register port reset");
    expect_reg(ADDR_HEIGHT, 32'h0, "after a register port reset");
    expect_status(7'b1111110, 7'b0000000, "after a register port reset");
    waited = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      if (++waited > 100) fail($sformatf("BUSY did not return after the register port reset: STATUS %s", status_text(value)));
    end while (!failed && !value[BUSY]);
    pause_ldreq = 1'b0;
    wait_job_end();
    clear_status();

    // REGISTER PORT RESETS AT SHIFTED PHASES
    // Short jobs, each paused after its first load while a register port reset
    // with a read in flight meets the status crossing at another point.
    for (int shift = 0; shift < 40 && !failed; shift++) begin
      load_case("clobber");
      program_job();
      start_job();
      while (!failed && loads_done < 1) wait_core(1);
      pause_ldreq = 1'b1;
      wait_cfg(shift % 7);
      fork
        reg_read(ADDR_ID, value);
        begin
          @(posedge cfg_clk);
          #(0.3 + 0.11 * shift);
          cfg_rst_n = 1'b0;
          wait_cfg(20);
          #1.3;
          cfg_rst_n = 1'b1;
        end
      join
      waited = 0;
      do begin
        reg_read(ADDR_STATUS, value);
        if (++waited > 100) fail($sformatf("BUSY did not return after register port reset %0d: STATUS %s", shift, status_text(value)));
      end while (!failed && !value[BUSY]);
      pause_ldreq = 1'b0;
      wait_job_end();
      clear_status();
    end
    if (failed) return;

    // JOB END RIGHT AFTER A REGISTER PORT RESET
    // The last sample is held until the port has left its reset, so the job
    // ends after the reset and must set DONE, and JOB_ERROR for its malformed
    // load from before the reset. STATUS must read zero in the first cycle
    // after the reset although the job runs.
    load_case("tiny");
    program_job();
    hold_last_sample = 1'b1;
    bad_last_load = load_index + 1;
    start_job();
    waited = 0;
    while (!failed && !(smp_valid && sample_seen == case_samples - 1 && beat_seen == case_beats)) begin
      wait_core(1);
      if (++waited > 50000) fail("the job never stood at its last sample with every beat stored");
    end
    wait_core(50);
    fork
      begin
        @(posedge cfg_clk);
        #1.1;
        cfg_rst_n = 1'b0;
        wait_cfg(20);
        #1.3;
        cfg_rst_n = 1'b1;
        wait_cfg(2);
        #0.3;
        hold_last_sample = 1'b0;
      end
      read_across_cfg_reset(ADDR_STATUS, value);
    join
    if (!failed && value !== 32'h0)
      fail($sformatf("first access after a register port reset during a job: STATUS %s", status_text(value)));
    wait_job_end(1'b1);
    bad_last_load = -1;
    clear_status();
    if (failed) return;

    // JOB_ERROR ACROSS A REGISTER PORT RESET
    // The reset clears JOB_ERROR while the core keeps its load-error flag,
    // which LOAD_ERROR shows again from the first status transfer.
    load_case("tiny");
    program_job();
    bad_last_load = load_index + 1;
    start_job();
    wait_job_end(1'b1);
    bad_last_load = -1;
    if (failed) return;
    fork
      pulse_cfg_reset();
      read_across_cfg_reset(ADDR_STATUS, value);
    join
    if (!failed && value !== 32'h0)
      fail($sformatf("first access after a register port reset with JOB_ERROR set: STATUS %s", status_text(value)));
    wait_load_error_shown();
    expect_status(7'b1111111, 7'b0100000, "after a register port reset with JOB_ERROR set");
    fork
      pulse_cfg_reset();
      read_across_cfg_reset(ADDR_ID, value);
    join
    if (!failed && value !== {16'h4650, VERSION, 8'(engine_r)})
      fail($sformatf("first access after a register port reset: ID reads %h", value));
    wait_load_error_shown();
    expect_status(7'b1111111, 7'b0100000, "after a second register port reset");
    if (failed) return;

    // START UNSEEN BY THE REGISTER PORT
    // A START meets a register port reset, so the port forgets the job that the
    // core starts. A second START accepted before a status word shows that job
    // reaches a busy core and must end as REFUSED. Whether the first word after
    // the reset predates the job depends on the phase of the status crossing,
    // so the START moves over the cycles and at least one must land there.
    unseen = 0;
    for (int shift = 0; shift < 14 && !failed; shift++) begin
      bit running;
      load_case("single");
      program_job();
      clear_job_state();
      job_active = 1'b1;
      pause_ldreq = 1'b1;
      wait_cfg(shift % 7);
      fork
        reg_write(ADDR_CTRL, CTRL_START);
        begin
          @(posedge cfg_clk);
          #2.5;
          cfg_rst_n = 1'b0;
          wait_cfg(20);
          #1.3;
          cfg_rst_n = 1'b1;
        end
      join
      job_start_time = $realtime;

      // A forgotten job shows its root request, held by pause_ldreq. If the
      // core missed the first START, the second one runs the job instead. The
      // first write is raised while the port is still in reset and the rest
      // are chained, so the second START lands a few cycles after the reset.
      running = ldreq_valid;
      reg_write(ADDR_NUM_POINTS, case_points);
      reg_write(ADDR_NUM_SAMPLES, case_samples, 1'b1);
      reg_write(ADDR_CTRL, CTRL_START, 1'b1);
      reg_read(ADDR_STATUS, value, 1'b1);
      if (!failed && !value[BUSY])
        fail($sformatf("START %0d after a register port reset left STATUS %s", shift, status_text(value)));
      if (!failed && running && !value[REFUSED]) begin
        unseen++;
        waited = 0;
        do begin
          reg_read(ADDR_STATUS, value);
          if (++waited > 40)
            fail($sformatf("START %0d reached the core during a job unknown to the register port and was never refused: STATUS %s",
                           shift, status_text(value)));
        end while (!failed && !value[REFUSED]);
      end
      pause_ldreq = 1'b0;
      wait_job_end(1'b0, running);
      clear_status();
    end
    if (failed) return;
    $display("reset_cfg: %0d of 14 starts reached the core while it ran a job unknown to the register port", unseen);
    if (unseen == 0) fail("no START was accepted while the core ran a job unknown to the register port, so its refusal was not checked");
    run_job("single");
  endtask

  task automatic pulse_cfg_reset();
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    wait_cfg(20);
    #1.3;
    cfg_rst_n = 1'b1;
  endtask

  // A read raised inside a register port reset must be sampled in the cycle
  // that begins at the second edge after the release, and so be seen
  // acknowledged at the fourth.
  task automatic read_across_cfg_reset(input logic [7:0] addr, output logic [31:0] value);
    wait (cfg_rst_n === 1'b0);
    wait_cfg(4);
    reg_read(addr, value);
    #0.1;
    if (!failed && cfg_released_edges != 4)
      fail($sformatf("a read held across a register port reset was acknowledged %0d edges after the release, expected 4",
                     cfg_released_edges));
  endtask

  task automatic wait_load_error_shown();
    logic [31:0] value;
    int          waited;
    waited = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      if (++waited > 100) fail($sformatf("LOAD_ERROR never returned after a register port reset: STATUS %s", status_text(value)));
    end while (!failed && !value[LOAD_ERROR]);
  endtask

  // SELF-TEST OF THE CASE FILES
  task automatic test_selftest();
    string names [10] = '{"workload", "quarter", "mixed", "deep", "chunks", "clobber", "emptyleft", "zero", "single", "tiny"};
    if (!$value$plusargs("r=%d", engine_r)) engine_r = 2;
    foreach (names[i]) if (!failed) load_case(names[i]);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("cycles=%d", cycle_limit));
    for (int s = 0; s < 4; s++) stream_random[s] = next_random(seed * 32'h9E37_79B9 + s * 32'h85EB_CA6B);
    fill_random = next_random(seed * 32'hC2B2_AE35 + 7);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    if (test_name == "selftest") begin
      test_selftest();
    end else begin
      power_on_reset();
      read_identity();
      if (!failed) begin
        case (test_name)
          "workload": test_workload();
          "quarter": test_quarter();
          "idle": test_idle();
          "stalls": test_stalls();
          "deep": test_deep();
          "edges": test_edges();
          "outstall": test_outstall();
          "reset_core": test_reset_core();
          "reset_cfg": test_reset_cfg();
          "regs": test_regs();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end
      if (!failed) final_quiet_check();
    end
    if (!failed) begin
      $display("core cycles %0d", core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
