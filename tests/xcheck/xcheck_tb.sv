// Four-state run of the top from an unknown power-up through both resets and three short jobs.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int MAX_POINTS = 4096;
  localparam int MAX_ITEMS = 8192;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // DUT
  // Every input that no transfer qualifies is driven unknown: data while its valid is
  // low, unkept records, reserved bits, the root's incoming distances and scan_in.
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         pt_in_tvalid = 1'b0;
  logic [511:0] pt_in_tdata = 'x;
  logic [63:0]  pt_in_tkeep = 'x;
  logic         pt_in_tlast = 1'bx;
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
  logic         reg_wr = 1'bx;
  logic [7:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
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

  // RESULTS
  int errors = 0;
  int control_misses = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // CONTROL OUTPUTS
  // Checking starts at the sixth edge of each clock with its reset pin low, by which
  // time the synchronizer and the first registered reset have acted.
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit core_checks_on = 1'b0;
  bit cfg_checks_on = 1'b0;
  longint core_checked = 0;
  longint cfg_checked = 0;

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 6) core_checks_on = 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (cfg_reset_edges >= 6) cfg_checks_on = 1'b1;
  end

  function automatic bit unknown(input logic [511:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic check_core_controls(input string edge_name);
    string names;
    names = "";
    if (unknown(pt_in_tready)) names = {names, " pt_in_tready"};
    if (unknown(pt_out_tvalid)) names = {names, " pt_out_tvalid"};
    if (unknown(pt_out_tlast)) names = {names, " pt_out_tlast"};
    if (unknown(pt_out_tdest)) names = {names, " pt_out_tdest"};
    if (unknown(pt_out_tkeep)) names = {names, " pt_out_tkeep"};
    if (unknown(ldreq_valid)) names = {names, " ldreq_valid"};
    if (unknown(smp_valid)) names = {names, " smp_valid"};
    if (unknown(scan_out)) names = {names, " scan_out"};
    if (names != "") begin
      control_misses++;
      fail($sformatf("unknown at core_clk %s edge:%s", edge_name, names));
    end
  endtask

  always @(posedge core_clk) if (core_checks_on) begin
    core_checked++;
    check_core_controls("rising");
  end

  always @(negedge core_clk) if (core_checks_on) check_core_controls("falling");

  always @(cfg_clk) if (cfg_checks_on && unknown(reg_ack)) begin
    control_misses++;
    fail($sformatf("unknown reg_ack at a cfg_clk edge (%b)", cfg_clk));
  end

  // DATA OUTPUTS
  // Unknown data is allowed while its valid is low and only counted here.
  longint out_data_x = 0;
  longint ldreq_data_x = 0;
  longint smp_data_x = 0;
  longint rdata_x = 0;
  longint out_idle = 0;
  longint ldreq_idle = 0;
  longint smp_idle = 0;
  longint rdata_idle = 0;

  always @(posedge core_clk) if (core_checks_on) begin
    if (pt_out_tvalid === 1'b1 && unknown(pt_out_tdata)) fail("unknown pt_out_tdata with pt_out_tvalid high");
    if (ldreq_valid === 1'b1 && unknown(ldreq_data)) fail("unknown ldreq_data with ldreq_valid high");
    if (smp_valid === 1'b1 && unknown(smp_data)) fail("unknown smp_data with smp_valid high");
    if (pt_out_tvalid === 1'b0) begin
      out_idle++;
      if (unknown(pt_out_tdata)) out_data_x++;
    end
    if (ldreq_valid === 1'b0) begin
      ldreq_idle++;
      if (unknown(ldreq_data)) ldreq_data_x++;
    end
    if (smp_valid === 1'b0) begin
      smp_idle++;
      if (unknown(smp_data)) smp_data_x++;
    end
  end

  always @(posedge cfg_clk) if (cfg_checks_on) begin
    cfg_checked++;
    if (reg_ack === 1'b1 && unknown(reg_rdata)) fail("unknown reg_rdata with reg_ack high");
    if (reg_ack === 1'b0) begin
      rdata_idle++;
      if (unknown(reg_rdata)) rdata_x++;
    end
  end

  // CASE DATA
  int           engine_r = 0;
  string        case_name;
  logic [31:0]  case_words [0:5];
  int           case_points;
  int           case_samples;
  int           case_ldreqs;
  int           case_beats;
  logic [127:0] sweep [0:MAX_POINTS-1];
  logic [63:0]  expected_ldreq [0:MAX_ITEMS-1];
  logic [63:0]  expected_sample [0:MAX_POINTS-1];
  logic [527:0] expected_beat [0:MAX_ITEMS-1];

  task automatic load_case(input string name);
    string stem;
    case_name = name;
    stem = $sformatf("tests/cases/%s_r%0d", name, engine_r);
    for (int i = 0; i < 6; i++) case_words[i] = 'x;
    $readmemh({stem, ".cfg.hex"}, case_words);
    $readmemh({"tests/cases/", name, ".pts.hex"}, sweep);
    $readmemh({stem, ".ldreq.hex"}, expected_ldreq);
    $readmemh({stem, ".smp.hex"}, expected_sample);
    $readmemh({stem, ".out.hex"}, expected_beat);
    if (unknown(case_words[5]) || case_words[5] != engine_r) begin
      fail($sformatf("case %s: no case file for R = %0d", name, engine_r));
      case_points = 0;
      return;
    end
    case_points = case_words[0];
    case_samples = case_words[1];
    case_ldreqs = case_words[3];
    case_beats = case_words[4];
    if (case_points > MAX_POINTS || case_ldreqs > MAX_ITEMS || case_beats > MAX_ITEMS) begin
      fail($sformatf("case %s is larger than this bench holds", name));
      case_points = 0;
    end
  endtask

  // SEQUENCER
  // Stored records wait in one pool, tagged with their bucket (-1 once loaded).
  logic [127:0] pool [0:MAX_POINTS-1];
  int           pool_bucket [0:MAX_POINTS-1];
  int           pool_used = 0;
  int           bucket_count [0:255];
  logic [127:0] send_records [0:MAX_ITEMS-1];
  int           send_head = 0;
  int           send_tail = 0;
  int           load_sizes [0:MAX_ITEMS-1];
  int           load_head = 0;
  int           load_tail = 0;
  int           load_left = 0;
  bit           job_active = 1'b0;
  int           ldreq_seen = 0;
  int           sample_seen = 0;
  int           beat_seen = 0;
  logic [15:0]  stall_random = 16'hACE1;

  function automatic logic [127:0] as_input(input logic [127:0] record, input bit root);
    logic [127:0] value;
    value = record;
    value[127:104] = 'x;
    if (root) value[103:68] = 'x;
    return value;
  endfunction

  task automatic queue_records(input int bucket, input int count);
    int kept;
    if (bucket < 0) begin
      for (int i = 0; i < count; i++) begin
        send_records[send_tail % MAX_ITEMS] = as_input(sweep[i], 1'b1);
        send_tail++;
      end
    end else begin
      for (int i = 0; i < pool_used; i++) begin
        if (pool_bucket[i] == bucket) begin
          send_records[send_tail % MAX_ITEMS] = as_input(pool[i], 1'b0);
          send_tail++;
          pool_bucket[i] = -1;
        end
      end
      kept = 0;
      for (int i = 0; i < pool_used; i++) begin
        if (pool_bucket[i] >= 0) begin
          pool[kept] = pool[i];
          pool_bucket[kept] = pool_bucket[i];
          kept++;
        end
      end
      pool_used = kept;
    end
    load_sizes[load_tail % MAX_ITEMS] = count;
    load_tail++;
  endtask

  always @(posedge core_clk) begin
    logic [527:0] expected;
    int           records;
    int           bucket;

    // load requests
    if (ldreq_valid === 1'b1 && ldreq_ready === 1'b1) begin
      if (!job_active || ldreq_seen >= case_ldreqs) begin
        fail($sformatf("load request %h beyond the %0d expected", ldreq_data, case_ldreqs));
      end else if (ldreq_data !== expected_ldreq[ldreq_seen]) begin
        fail($sformatf("load request %0d: %h, expected %h", ldreq_seen, ldreq_data, expected_ldreq[ldreq_seen]));
      end else if (ldreq_seen == 0) begin
        queue_records(-1, case_points);
      end else begin
        bucket = ldreq_data[7:0];
        if (bucket_count[bucket] != ldreq_data[27:8]) fail($sformatf("load request %0d for %0d records of bucket %0d, which holds %0d",
                                                              ldreq_seen, ldreq_data[27:8], bucket, bucket_count[bucket]));
        queue_records(bucket, bucket_count[bucket]);
        bucket_count[bucket] = 0;
      end
      ldreq_seen++;
    end

    // samples
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      if (!job_active || sample_seen >= case_samples) fail($sformatf("sample %h beyond the %0d expected", smp_data, case_samples));
      else if (smp_data !== expected_sample[sample_seen])
        fail($sformatf("sample %0d: %h, expected %h", sample_seen, smp_data, expected_sample[sample_seen]));
      sample_seen++;
    end

    // store beats
    if (pt_out_tvalid === 1'b1 && pt_out_tready === 1'b1) begin
      if (!job_active || beat_seen >= case_beats) begin
        fail($sformatf("store beat beyond the %0d expected", case_beats));
      end else begin
        expected = expected_beat[beat_seen];
        records = expected[515:512];
        if (pt_out_tlast !== expected[524] || pt_out_tdest !== expected[523:516] || pt_out_tkeep !== keep_for(records))
          fail($sformatf("store beat %0d: tlast %b tdest %0d tkeep %h, expected tlast %b tdest %0d records %0d",
                         beat_seen, pt_out_tlast, pt_out_tdest, pt_out_tkeep, expected[524], expected[523:516], records));
        for (int j = 0; j < records; j++) begin
          if (pt_out_tdata[128*j +: 128] !== expected[128*j +: 128])
            fail($sformatf("store beat %0d record %0d: %h, expected %h", beat_seen, j, pt_out_tdata[128*j +: 128], expected[128*j +: 128]));
          if (pool_used >= MAX_POINTS) begin
            fail("more stored records than the pool holds");
          end else begin
            pool[pool_used] = pt_out_tdata[128*j +: 128];
            pool_bucket[pool_used] = pt_out_tdest;
            pool_used++;
            bucket_count[pt_out_tdest]++;
          end
        end
      end
      beat_seen++;
    end

    // load stream
    stall_random = {stall_random[14:0], stall_random[15] ^ stall_random[13] ^ stall_random[12] ^ stall_random[10]};
    if (pt_in_tvalid !== 1'b1 || pt_in_tready === 1'b1) begin
      if (load_left == 0 && load_head < load_tail) begin
        load_left = load_sizes[load_head % MAX_ITEMS];
        load_head++;
      end
      if (load_left > 0 && stall_random[2:0] != 3'd0) begin
        logic [511:0] data;
        logic [63:0]  keep;
        records = 1 + stall_random[6:5];
        if (records > load_left) records = load_left;
        data = 'x;
        keep = '0;
        for (int j = 0; j < records; j++) begin
          data[128*j +: 128] = send_records[send_head % MAX_ITEMS];
          keep[16*j +: 16] = '1;
          send_head++;
        end
        load_left -= records;
        pt_in_tvalid <= 1'b1;
        pt_in_tdata <= data;
        pt_in_tkeep <= keep;
        pt_in_tlast <= load_left == 0;
      end else begin
        pt_in_tvalid <= 1'b0;
        pt_in_tdata <= 'x;
        pt_in_tkeep <= 'x;
        pt_in_tlast <= 1'bx;
      end
    end

    // readies, each stalled about one cycle in eight
    pt_out_tready <= stall_random[9:7] != 3'd0;
    smp_ready <= stall_random[12:10] != 3'd0;
    ldreq_ready <= stall_random[15:13] != 3'd0;
  end

  function automatic logic [63:0] keep_for(input int records);
    logic [63:0] keep;
    keep = '0;
    for (int j = 0; j < records; j++) keep[16*j +: 16] = 16'hFFFF;
    return keep;
  endfunction

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int edges;
    @(posedge cfg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = addr;
    reg_wdata = wdata;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      #0.2;
      edges++;
    end while (reg_ack !== 1'b1 && edges < 100);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_wr = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  // JOBS
  task automatic run_job(input string name);
    logic [31:0] status;
    int          polls;
    load_case(name);
    if (case_points == 0) return;
    for (int b = 0; b < 256; b++) bucket_count[b] = 0;
    pool_used = 0;
    ldreq_seen = 0;
    sample_seen = 0;
    beat_seen = 0;
    reg_write(8'h0C, case_words[0]);
    reg_write(8'h10, case_words[1]);
    reg_write(8'h14, case_words[2]);
    job_active = 1'b1;
    reg_write(8'h04, 32'h1);
    polls = 0;
    do begin
      repeat (12) @(posedge cfg_clk);
      reg_read(8'h08, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 2000);
    if (status[0] !== 1'b0) fail($sformatf("case %s: BUSY still set, STATUS %h", name, status));
    else if (status[5:1] !== 5'b00001) fail($sformatf("case %s: STATUS %h at the end of the job", name, status));
    if (ldreq_seen != case_ldreqs || sample_seen != case_samples || beat_seen != case_beats)
      fail($sformatf("case %s: %0d of %0d load requests, %0d of %0d samples, %0d of %0d store beats",
                     name, ldreq_seen, case_ldreqs, sample_seen, case_samples, beat_seen, case_beats));
    job_active = 1'b0;
    reg_write(8'h04, 32'h2);
    $display("case %s: N %0d K %0d, %0d load requests, %0d samples, %0d store beats, ended at %0.1f ns",
             name, case_points, case_samples, ldreq_seen, sample_seen, beat_seen, $realtime);
  endtask

  // MAIN
  initial begin
    logic [31:0] id;

    // Both resets are applied after a few cycles of the unknown power-up state.
    repeat (3) @(posedge cfg_clk);
    #0.3;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge cfg_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #1.9;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);

    reg_read(8'h00, id);
    if (id[31:8] !== 24'h4650_02 || id[7:0] < 1 || id[7:0] > 3) fail($sformatf("ID reads %h", id));
    engine_r = id[7:0];
    $display("ID %h, R = %0d", id, engine_r);

    if (errors == 0) run_job("tiny");
    if (errors == 0) run_job("emptyleft");
    if (errors == 0) run_job("chunks");
    repeat (300) @(posedge core_clk);

    $display("checked %0d core_clk and %0d cfg_clk cycles after the resets", core_checked, cfg_checked);
    $display("data unknown while its valid is low: pt_out_tdata %0d of %0d cycles, ldreq_data %0d of %0d, smp_data %0d of %0d, reg_rdata %0d of %0d",
             out_data_x, out_idle, ldreq_data_x, ldreq_idle, smp_data_x, smp_idle, rdata_x, rdata_idle);
    if (core_checked == 0 || cfg_checked == 0) fail("the resets never acted, nothing was checked");
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d errors, %0d with an unknown control output", errors, control_misses);
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog: 2 ms of simulated time");
    $display("XCHECK FAIL: %0d errors, %0d with an unknown control output", errors, control_misses);
    $finish;
  end

endmodule
