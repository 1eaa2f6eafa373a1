// Unit test of fps_bucket_manager.
//
// The array side (load unit, lanes, selector, splitter, store unit) is a
// behavioural stand-in: each pass turns the stored records of its bucket into
// child lists, far points and statistics, with random delays; the sequencer
// keeps the records of each bucket as it would from pt_out. Handshakes stall
// at random (+stall=PCT). The test prints load requests, pass settings,
// samples and the final table rows of the live buckets; tb/unit/run_bm.py
// compares them with tb/unit/bm_model.py. Inputs are driven on the falling
// edge, outputs observed on the rising edge.
`timescale 1ns/1ps
module fps_bucket_manager_tb;
  import fps_pkg::*;

  parameter int R = 2;

  localparam logic [35:0] ALL1 = '1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // DUT ports
  logic                 job_start = 0;
  logic [19:0]          job_points = 0;
  logic [19:0]          job_samples = 0;
  logic [3:0]           job_height = 0;
  logic                 job_busy, job_end, job_ignored, job_active;
  logic [19:0]          job_samples_sent;
  logic                 tlo_ce, tlo_we, thi_ce, thi_we;
  logic [7:0]           tlo_addr, thi_addr;
  logic [255:0]         tlo_wdata, tlo_rdata, thi_wdata, thi_rdata;
  logic                 ldreq_valid;
  logic [63:0]          ldreq_data;
  logic                 ldreq_ready = 0;
  logic                 ld_push;
  logic [19:0]          ld_count;
  logic                 ld_first;
  logic                 ld_room = 0;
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

  // ---------------------------------------------------------------------------
  // Test state
  // ---------------------------------------------------------------------------
  int N, K, H, JOBS, STALL, fd, errors, cycle;
  logic [REC_W-1:0] pts[$];
  logic [REC_W-1:0] recs[256][$];

  // requests and pushes
  int  n_empty, n_pass_total, n_split_left, n_unlisted;
  int  n_push, n_req, n_started, n_done, n_samples, n_ignored, n_jobs_done;
  int  push_cnt[$];
  bit  push_first[$];
  bit  push_oe[$];
  int  req_b[$];
  int  last_req_iter;
  int  first_t;
  int  empty_t;

  // selector
  bit               itmax_v;
  logic [REC_W-1:0] itmax;
  int               smp_occ;
  int               iter_no;

  // passes
  typedef struct packed {
    logic [1:0]         refcnt;
    logic [R*REF_W-1:0] refs;
    logic               first;
    logic               split;
    logic [1:0]         axis;
    logic [15:0]        value;
    logic [7:0]         lnum;
    logic [7:0]         rnum;
    logic               iter_last;
  } pass_t;
  pass_t pass_pend[$];
  pass_t cur;
  bit    pass_active;     // from pass_start to stats_valid
  bit    array_busy;
  int    t_far, t_stats, t_oe;
  logic               r_lfar_v;
  logic [REC_W-1:0]   r_lfar, r_rfar;
  logic [COUNT_W-1:0] r_lcnt, r_rcnt;
  logic [3*SUM_W-1:0] r_lsum, r_rsum;
  logic [47:0]        r_llo, r_lhi, r_rlo, r_rhi;

  function automatic bit chance(int pct);
    return ($urandom_range(0, 99) < pct);
  endfunction

  function automatic logic signed [15:0] crd(logic [REC_W-1:0] r, int a);
    return $signed(r[16*a +: 16]);
  endfunction

  function automatic logic [35:0] dist2(logic [REC_W-1:0] r, logic [47:0] q);
    longint t, d;
    t = 0;
    for (int a = 0; a < 3; a++) begin
      d = longint'(crd(r, a)) - longint'($signed(q[16*a +: 16]));
      t += d * d;
    end
    return t[35:0];
  endfunction

  function automatic bit greater(logic [REC_W-1:0] a, logic [REC_W-1:0] b);
    return (a[103:68] > b[103:68]) || ((a[103:68] == b[103:68]) && (a[67:48] < b[67:48]));
  endfunction

  task automatic err(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
  endtask

  function automatic logic [47:0] cfg_ref(int r);
    return cfg_refs[REF_W*r +: REF_W];
  endfunction

  // ---------------------------------------------------------------------------
  // Observation on the rising edge
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (ldreq_valid && ldreq_ready) begin : req
        int b, c, it;
        b  = ldreq_data[7:0];
        c  = ldreq_data[27:8];
        it = ldreq_data[47:28];
        if (ldreq_data[63:48] != 0) err("ldreq reserved bits");
        if (n_req >= push_cnt.size()) err("ldreq without ld_push");
        else begin
          if (push_cnt[n_req] != c) err($sformatf("ld_count %0d vs ldreq count %0d", push_cnt[n_req], c));
          if (push_first[n_req] != (it == 1)) err("ld_first");
          if (it != last_req_iter && it > 1 && !push_oe[n_req]) err("first request of an iteration before out_empty");
        end
        if (it == 1) begin
          if (b != 0 || c != N) err("root request");
          first_t = $urandom_range(1, 8);
        end else if (c != recs[b].size()) begin
          err($sformatf("request count %0d, bucket %0d holds %0d", c, b, recs[b].size()));
        end
        last_req_iter = it;
        $fdisplay(fd, "REQ %0d %0d %0d", b, c, it);
        req_b.push_back(b);
        n_req++;
      end
      if (ld_push) begin
        if (!ld_room) err("ld_push without ld_room");
        // at most two requests wait in the ldreq output register
        if (n_push - n_req >= 2) err("ld_push while the ldreq register is full");
        n_push++;
        push_cnt.push_back(ld_count);
        push_first.push_back(ld_first);
        push_oe.push_back(out_empty);
      end
      if (pass_start) begin : ps
        pass_t p;
        string line;
        if (pass_active || pass_pend.size() != 0) err("pass_start before the previous pass's stats_valid");
        p.refcnt = cfg_ref_count; p.refs = cfg_refs; p.first = cfg_first_pass; p.split = cfg_split_en;
        p.axis = cfg_split_axis; p.value = cfg_split_value; p.lnum = cfg_left_num; p.rnum = cfg_right_num;
        p.iter_last = pass_iter_last;
        if (cfg_ref_count > R || cfg_ref_count == 0) err("cfg_ref_count");
        line = $sformatf("PASS %0d %0d %s %0d %s %s %0d", iter_no, cfg_right_num,
                         cfg_split_en ? $sformatf("%0d", cfg_left_num) : "-", cfg_split_en,
                         cfg_split_en ? $sformatf("%0d", cfg_split_axis) : "-",
                         cfg_split_en ? $sformatf("%0h", cfg_split_value) : "-", cfg_ref_count);
        for (int r = 0; r < R; r++) if (r < cfg_ref_count) line = {line, $sformatf(" %0h", cfg_ref(r))};
        $fdisplay(fd, "%s", line);
        pass_pend.push_back(p);
        n_pass_total++;
        pass_active = 1;
        cur = p;
      end else if (pass_active) begin
        if (cfg_ref_count != cur.refcnt || cfg_refs != cur.refs || cfg_first_pass != cur.first ||
            cfg_split_en != cur.split || cfg_split_axis != cur.axis || cfg_split_value != cur.value ||
            cfg_left_num != cur.lnum || cfg_right_num != cur.rnum) err("cfg changed during the pass");
      end
      if (iter_start) begin
        if (!smp_room) err("iter_start without smp_room");
        itmax_v = seed_valid;
        itmax   = seed_rec;
        iter_no++;
        if (iter_no == 1 && seed_valid) err("seed on the root iteration");
      end
      if (iter_empty) begin
        n_empty++;
        if (!itmax_v) err("iter_empty without seed");
        empty_t = $urandom_range(1, 3);
      end
      if (job_ignored) n_ignored++;
      if (job_end) n_jobs_done++;
    end
  end

  // debug trace of the DUT's state machines
  int DEBUG;
  initial if (!$value$plusargs("debug=%d", DEBUG)) DEBUG = 0;
  always @(posedge clk) begin
    if (DEBUG != 0 && cycle < DEBUG)
      $display("%0d m=%0d w=%0d p=%0d pe=%0d en_cv=%0d en_idx=%0d en_done=%0d fifo=%0d smp=%0d it=%0d ldv=%0d push=%0d oe=%0d room=%0d",
               cycle, dut.m_state, dut.w_state, dut.p_state, dut.pe_state, dut.en_cv, dut.en_idx, dut.en_done,
               dut.fifo_cnt, dut.samples_q, dut.iter_q, ldreq_valid, ld_push, out_empty, ld_room);
  end

  // ---------------------------------------------------------------------------
  // Driving on the falling edge
  // ---------------------------------------------------------------------------
  task automatic push_sample(logic [REC_W-1:0] rec);
    if (smp_occ >= 2) err("sample pushed into a full buffer");
    if (last_sample != (n_samples == K - 1)) err($sformatf("last_sample %0d at sample %0d", last_sample, n_samples));
    sample_valid = 1;
    sample_rec   = rec;
    smp_occ++;
    $fdisplay(fd, "SMP %0d %0h %0d", rec[67:48], rec[103:68], n_samples == K - 1);
    n_samples++;
  endtask

  task automatic run_pass(pass_t p, int b);
    logic [REC_W-1:0] left[$], right[$];
    logic [REC_W-1:0] nr;
    logic [35:0] nd, d;
    int cnt;
    cnt = recs[b].size();
    if (cnt == 0) err($sformatf("pass over empty bucket %0d", b));
    for (int i = 0; i < cnt; i++) begin
      nr = recs[b][i];
      nd = p.first ? ALL1 : nr[103:68];
      for (int r = 0; r < R; r++) begin
        if (r < p.refcnt) begin
          d = dist2(nr, p.refs[REF_W*r +: REF_W]);
          if (d < nd) nd = d;
        end
      end
      nr[103:68] = nd;
      if (!itmax_v || greater(nr, itmax)) begin
        itmax_v = 1;
        itmax   = nr;
      end
      if (p.split && (crd(nr, p.axis) < $signed(p.value))) left.push_back(nr);
      else right.push_back(nr);
    end
    r_lcnt = left.size();
    r_rcnt = right.size();
    r_lfar_v = (left.size() != 0);
    r_lsum = 0; r_rsum = 0; r_llo = 0; r_lhi = 0; r_rlo = 0; r_rhi = 0; r_lfar = 0; r_rfar = 0;
    for (int s = 0; s < 2; s++) begin
      logic [REC_W-1:0] far;
      logic [3*SUM_W-1:0] sm;
      logic [47:0] lo, hi;
      longint acc [3];
      logic [REC_W-1:0] q[$];
      q = (s == 0) ? left : right;
      acc[0] = 0; acc[1] = 0; acc[2] = 0;
      far = q.size() ? q[0] : 0;
      lo = far[47:0];
      hi = far[47:0];
      for (int i = 0; i < q.size(); i++) begin
        if (greater(q[i], far)) far = q[i];
        for (int a = 0; a < 3; a++) begin
          acc[a] += longint'(crd(q[i], a));
          if (crd(q[i], a) < $signed(lo[16*a +: 16])) lo[16*a +: 16] = q[i][16*a +: 16];
          if (crd(q[i], a) > $signed(hi[16*a +: 16])) hi[16*a +: 16] = q[i][16*a +: 16];
        end
      end
      for (int a = 0; a < 3; a++) sm[36*a +: 36] = acc[a][35:0];
      if (s == 0) begin r_lfar = far; r_lsum = sm; r_llo = lo; r_lhi = hi; end
      else        begin r_rfar = far; r_rsum = sm; r_rlo = lo; r_rhi = hi; end
    end
    if (left.size() != 0) begin
      recs[p.lnum] = left;
      n_split_left++;
    end
    recs[b] = right;
  endtask

  always @(negedge clk) begin
    first_rec_valid = 0;
    sample_valid    = 0;
    far_valid       = 0;
    stats_valid     = 0;
    left_far_valid  = 0;
    right_far_valid = 0;
    job_start       = 0;
    ldreq_ready     = chance(100 - STALL);
    if (smp_occ > 0 && chance(100 - STALL)) smp_occ--;

    if (first_t > 0) begin
      first_t--;
      if (first_t == 0) begin
        logic [REC_W-1:0] s0;
        first_rec_valid = 1;
        first_rec       = pts[0];
        s0 = pts[0];
        s0[103:68] = ALL1;
        push_sample(s0);
      end
    end
    if (empty_t > 0) begin
      empty_t--;
      if (empty_t == 0) push_sample(itmax);
    end

    // array: one pass at a time, once its request has been accepted
    if (!array_busy && pass_pend.size() != 0 && n_req > n_started) begin
      pass_t p;
      int b;
      p = pass_pend.pop_front();
      b = req_b[n_started];
      if (b != p.rnum) err($sformatf("pass for bucket %0d, request for %0d", p.rnum, b));
      n_started++;
      run_pass(p, b);
      cur = p;
      array_busy = 1;
      t_far   = $urandom_range(2, 12 + recs[b].size() / 8);
      t_stats = $urandom_range(2, 14 + recs[b].size() / 8);
      t_oe    = t_stats + $urandom_range(0, 12);
    end
    if (array_busy) begin
      if (t_far > 0) begin
        t_far--;
        if (t_far == 0) begin
          far_valid       = 1;
          left_far_valid  = r_lfar_v;
          left_far        = r_lfar;
          right_far_valid = 1;
          right_far       = r_rfar;
          if (cur.iter_last) push_sample(itmax);
        end
      end
      if (t_stats > 0) begin
        t_stats--;
        if (t_stats == 0) begin
          stats_valid = 1;
          left_count = r_lcnt; left_sum = r_lsum; left_lo = r_llo; left_hi = r_lhi;
          right_count = r_rcnt; right_sum = r_rsum; right_lo = r_rlo; right_hi = r_rhi;
          pass_active = 0;
        end
      end else begin
        // the splitter restarts its accumulators
        left_count = 'x; left_sum = 'x; right_count = 'x; right_sum = 'x;
      end
      if (t_far == 0 && t_stats == 0) begin
        array_busy = 0;
        n_done++;
      end
    end
    if (t_oe > 0) t_oe--;
    out_empty = !array_busy && (t_oe == 0) && (pass_pend.size() == 0);
    ld_room   = ((n_push - n_done) < 2) && chance(100 - STALL);
    smp_room  = (smp_occ < 2);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    string pfile, ofile;
    int pf, x, y, z, idx, dst, rc;
    longint maxcyc;
    logic [REC_W-1:0] r;
    if (!$value$plusargs("points=%s", pfile)) pfile = "points.txt";
    if (!$value$plusargs("out=%s", ofile)) ofile = "out.txt";
    if (!$value$plusargs("K=%d", K)) K = 4;
    if (!$value$plusargs("H=%d", H)) H = 2;
    if (!$value$plusargs("jobs=%d", JOBS)) JOBS = 1;
    if (!$value$plusargs("stall=%d", STALL)) STALL = 20;
    pf = $fopen(pfile, "r");
    if (pf == 0) $fatal(1, "cannot open %s", pfile);
    while ($fscanf(pf, "%h %h %h %h %h", x, y, z, idx, dst) == 5) begin
      r = 0;
      r[15:0] = x[15:0]; r[31:16] = y[15:0]; r[47:32] = z[15:0];
      r[67:48] = idx[19:0]; r[103:68] = {4'd0, dst[31:0]};
      pts.push_back(r);
    end
    $fclose(pf);
    N = pts.size();
    fd = $fopen(ofile, "w");
    maxcyc = 200000 + longint'(N) * K * 4;
    repeat (20) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    for (int j = 0; j < JOBS; j++) begin
      int ign;
      // the sequencer's view of the buckets restarts with the sweep
      for (int b = 0; b < 256; b++) recs[b].delete();
      for (int i = 0; i < pts.size(); i++) recs[0].push_back(pts[i]);
      n_samples = 0; iter_no = 0; last_req_iter = 0;
      @(negedge clk);
      #0.1;
      job_start = 1; job_points = N; job_samples = K; job_height = H;
      @(negedge clk);
      #0.1;
      job_start = 0;
      ign = n_ignored;
      // a start while the job runs is ignored
      repeat ($urandom_range(5, 50)) @(negedge clk);
      #0.1;
      if (job_busy) begin
        job_start = 1; job_points = 1; job_samples = 1; job_height = 0;
        @(negedge clk);
        #0.1;
        job_start = 0;
        repeat (3) @(negedge clk);
        if (n_ignored != ign + 1) err("second start not ignored");
      end
      while (n_jobs_done <= j && cycle < maxcyc) @(negedge clk);
      if (cycle >= maxcyc) err("timeout");
      repeat (2) @(negedge clk);
      if (job_busy) err("busy after job_end");
      if (n_samples != K) err($sformatf("%0d samples, expected %0d", n_samples, K));
      if (job_samples_sent != K) err($sformatf("job_samples_sent %0d", job_samples_sent));
      if (!out_empty) err("job ended before out_empty");
      for (int b = 0; b < 256; b++) begin
        if (dut.live_q[b]) $fdisplay(fd, "ROW %0d %064h %064h", b, u_lo.u_macro.mem[b], u_hi.u_macro.mem[b]);
      end
      $fdisplay(fd, "END %0d", job_samples_sent);
      repeat ($urandom_range(1, 20)) @(negedge clk);
    end
    $fclose(fd);
    $display("bm unit test: N=%0d K=%0d H=%0d R=%0d cycles=%0d passes=%0d left children=%0d live=%0d empty iterations=%0d errors=%0d",
             N, K, H, R, cycle, n_pass_total, n_split_left, $countones(dut.live_q), n_empty, errors);
    $finish;
  end

endmodule
