`timescale 1ps/1ps
module fps_regs_tb;

  // REGISTER MAP
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] NUM_POINTS = 8'h0C;
  localparam logic [7:0] NUM_SAMPLES = 8'h10;
  localparam logic [7:0] HEIGHT = 8'h14;
  localparam logic [7:0] SAMPLES_SENT = 8'h18;

  localparam logic [31:0] ID_VALUE = 32'h4650_0202;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int LOST = 2;
  localparam int REFUSED = 3;
  localparam int CORE_RESET = 4;
  localparam int LOAD_ERROR = 5;

  // CLOCKS
  int core_half = 500;
  int cfg_half = 2500;
  int seed = 1;
  int iterations = 20;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cfg_half=%d", cfg_half));
    void'($value$plusargs("iterations=%d", iterations));
    void'($urandom(seed));
    #($urandom_range(cfg_half));
    forever #(cfg_half) cfg_clk = !cfg_clk;
  end

  always #(core_half) core_clk = !core_clk;

  // DESIGN
  logic        core_rst_sync_n;
  logic        cfg_rst_sync_n;
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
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
  logic        job_busy;
  logic        job_end;
  logic        job_ignored;
  logic [19:0] job_samples_sent;
  logic        load_error;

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

  fps_reg_port #(
    .R (2)
  ) u_reg_port (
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
    .sts_data_in  (sts_data),
    .sts_ack      (sts_ack),
    .core_rst_in_n(core_rst_sync_n)
  );

  fps_job_control u_job_control (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .cmd_req_in       (cmd_req),
    .cmd_points       (cmd_points),
    .cmd_samples      (cmd_samples),
    .cmd_height       (cmd_height),
    .cmd_ack          (cmd_ack),
    .sts_req          (sts_req),
    .sts_data         (sts_data),
    .sts_ack_in       (sts_ack),
    .job_start        (job_start),
    .job_points       (job_points),
    .job_samples      (job_samples),
    .job_height       (job_height),
    .job_busy         (job_busy),
    .job_end          (job_end),
    .job_samples_sent (job_samples_sent),
    .load_error       (load_error),
    .job_ignored      (job_ignored)
  );

  // BUCKET MANAGER STAND-IN
  // A job selects one sample every sample_gap core cycles until it has K.
  // A phantom job of ten samples starts without a command, standing for a
  // job that the register port does not know about.
  int          sample_gap = 20;
  bit          phantom_job = 1'b0;
  bit          inject_load_error = 1'b0;
  int          starts_seen = 0;
  int          ignored_seen = 0;
  int          ends_seen = 0;
  logic [19:0] started_points;
  logic [19:0] started_samples;
  logic [3:0]  started_height;
  int          gap_count;
  time         last_start_time = 0;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      job_busy <= 1'b0;
      job_end <= 1'b0;
      job_ignored <= 1'b0;
      job_samples_sent <= '0;
      load_error <= 1'b0;
      gap_count <= 0;
    end else begin
      job_end <= 1'b0;
      job_ignored <= 1'b0;
      if (job_start && job_busy) begin
        job_ignored <= 1'b1;
        ignored_seen++;
      end else if (job_start) begin
        job_busy <= 1'b1;
        job_samples_sent <= '0;
        load_error <= 1'b0;
        gap_count <= 0;
        starts_seen++;
        last_start_time = $time;
        started_points = job_points;
        started_samples = job_samples;
        started_height = job_height;
      end else if (phantom_job && !job_busy) begin
        phantom_job = 1'b0;
        job_busy <= 1'b1;
        job_samples_sent <= '0;
        gap_count <= 0;
        started_samples = 20'd10;
      end else if (job_busy) begin
        if (inject_load_error) begin
          load_error <= 1'b1;
        end
        if (gap_count == sample_gap - 1) begin
          gap_count <= 0;
          job_samples_sent <= job_samples_sent + 20'd1;
          if (job_samples_sent + 20'd1 == started_samples) begin
            job_busy <= 1'b0;
            job_end <= 1'b1;
            ends_seen++;
          end
        end else begin
          gap_count <= gap_count + 1;
        end
      end
    end
  end

  // CHECKS
  int errors = 0;
  string section = "reset";

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL [%s] %0t: %s", section, $time, message);
    end
  endtask

  // Register port protocol: acknowledge one cycle after a sampled request,
  // never in reset, read data zero outside a read acknowledge.
  bit   cfg_started = 1'b0;
  logic model_ack = 1'b0;
  logic model_read = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_sync_n === 1'b0) begin
      cfg_started <= 1'b1;
    end
    if (cfg_started) begin
      if (reg_ack !== model_ack) begin
        fail($sformatf("reg_ack %b, expected %b", reg_ack, model_ack));
      end
      if (!(model_ack && model_read) && reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata %h outside a read acknowledge", reg_rdata));
      end
      if (cmd_req === 1'bx || sts_ack === 1'bx) begin
        fail("handshake output unknown");
      end
    end
    model_ack <= cfg_rst_sync_n && reg_req && !reg_ack;
    model_read <= !reg_wr;
  end

  // Command bus held while the request is up, raised only with the
  // acknowledge low.
  logic        cmd_req_last = 1'b0;
  logic [43:0] cmd_bus_last;

  always @(posedge cfg_clk) begin
    if (cfg_started && cfg_rst_sync_n) begin
      if (cmd_req && cmd_req_last && {cmd_points, cmd_samples, cmd_height} !== cmd_bus_last) begin
        fail("command bus changed while the request is up");
      end
    end
    cmd_req_last <= cmd_req;
    cmd_bus_last <= {cmd_points, cmd_samples, cmd_height};
  end

  always @(posedge cmd_req) begin
    if (cmd_ack !== 1'b0) begin
      fail("command request raised with the acknowledge high");
    end
  end

  // Status word held while the request is up.
  logic        sts_req_last = 1'b0;
  logic [31:0] sts_data_last;
  bit          core_started = 1'b0;
  int          captures = 0;
  time         last_capture = 0;
  time         longest_gap = 0;
  logic        sts_ack_last = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_sync_n === 1'b0) begin
      core_started <= 1'b1;
    end
    if (core_started && core_rst_sync_n) begin
      if (sts_req && sts_req_last && sts_data !== sts_data_last) begin
        fail("status word changed while the request is up");
      end
      if (sts_req && ^sts_data === 1'bx) begin
        fail("status word unknown with the request up");
      end
      if (cmd_ack === 1'bx || sts_req === 1'bx || job_start === 1'bx) begin
        fail("core handshake output unknown");
      end
    end
    sts_req_last <= sts_req;
    sts_data_last <= sts_data;
  end

  // Status period, measured between captures with no reset in between.
  bit reset_since_capture = 1'b1;

  always @(negedge core_rst_sync_n or negedge cfg_rst_sync_n) begin
    reset_since_capture = 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (sts_ack && !sts_ack_last) begin
      captures++;
      if (!reset_since_capture && $time - last_capture > longest_gap) begin
        longest_gap = $time - last_capture;
      end
      last_capture = $time;
      reset_since_capture = !(core_rst_sync_n && cfg_rst_sync_n);
    end
    sts_ack_last <= sts_ack;
  end

  // HOST ACCESSES
  // Stimulus changes 1 ps after a register clock edge and outputs are read
  // there too, so the bench never races the design.
  task automatic cfg_cycle();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    cfg_cycle();
    while (reg_ack !== 1'b1) begin
      cfg_cycle();
      waited++;
      if (waited > 1000) begin
        fail("no acknowledge");
        break;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_wdata = '0;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused_rdata;
    access(1'b1, addr, wdata, unused_rdata);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, '0, rdata);
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected) begin
      fail($sformatf("register %h read %h, expected %h", addr, value, expected));
    end
  endtask

  task automatic check_status(input logic [6:0] mask, input logic [6:0] expected);
    logic [31:0] value;
    read_reg(STATUS, value);
    if ((value[6:0] & mask) !== (expected & mask) || value[31:7] !== '0) begin
      fail($sformatf("STATUS %h, expected %b under mask %b", value, expected, mask));
    end
  endtask

  task automatic wait_status(input logic [6:0] mask, input logic [6:0] expected,
                             input int timeout_ns);
    logic [31:0] value;
    time limit;
    limit = $time + timeout_ns * 1000;
    read_reg(STATUS, value);
    while ((value[6:0] & mask) !== (expected & mask)) begin
      if ($time > limit) begin
        fail($sformatf("STATUS %h never matched %b under mask %b", value, expected, mask));
        break;
      end
      read_reg(STATUS, value);
    end
  endtask

  // Waits for BUSY low. DONE must not show while BUSY is still high, because
  // the job that sets it has ended.
  task automatic wait_idle(input int timeout_ns);
    logic [31:0] value;
    time limit;
    limit = $time + timeout_ns * 1000;
    read_reg(STATUS, value);
    while (value[BUSY]) begin
      if (value[DONE]) begin
        fail($sformatf("STATUS %h, DONE before the job ended", value));
      end
      if ($time > limit) begin
        fail($sformatf("STATUS %h, BUSY stuck", value));
        break;
      end
      read_reg(STATUS, value);
    end
  endtask

  task automatic set_job(input int points, input int samples, input int height);
    write_reg(NUM_POINTS, points);
    write_reg(NUM_SAMPLES, samples);
    write_reg(HEIGHT, height);
  endtask

  task automatic idle_cfg(input int cycles);
    repeat (cycles) cfg_cycle();
  endtask

  task automatic clear_flags();
    write_reg(CTRL, 32'h2);
  endtask

  // A job of K samples takes K * sample_gap core cycles.
  task automatic run_job(input int points, input int samples, input int height);
    int earlier;
    logic [31:0] sent;
    earlier = starts_seen;
    set_job(points, samples, height);
    write_reg(CTRL, 32'h1);
    check_status(6'b000001, 6'b000001);
    wait_idle(samples * sample_gap + 2000);
    check_status(6'b011111, 6'b000010);
    if (starts_seen != earlier + 1) begin
      fail($sformatf("%0d job starts for one START", starts_seen - earlier));
    end
    if (started_points != 20'(points) || started_samples != 20'(samples)
        || started_height != 4'(height)) begin
      fail("job parameters differ from the registers");
    end
    read_reg(SAMPLES_SENT, sent);
    if (sent != 32'(samples)) begin
      fail($sformatf("SAMPLES_SENT %0d after a job of %0d", sent, samples));
    end
    clear_flags();
  endtask

  // RESETS
  time core_reset_time = 0;

  task automatic core_reset(input int cycles);
    #(1 + $urandom_range(2 * core_half - 2));
    core_rst_n = 1'b0;
    core_reset_time = $time;
    repeat (cycles) @(posedge core_clk);
    #(1 + $urandom_range(2 * core_half - 2));
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles);
    #(1 + $urandom_range(2 * cfg_half - 2));
    cfg_rst_n = 1'b0;
    repeat (cycles) cfg_cycle();
    #(1 + $urandom_range(2 * cfg_half - 2));
    cfg_rst_n = 1'b1;
  endtask

  // The port takes a request held through its reset in the first cycle after
  // the reset; the protocol monitor checks the acknowledge cycle.
  task automatic cfg_reset_with_access(input int cycles, input bit write, input logic [7:0] addr,
                                       input logic [31:0] wdata, output logic [31:0] rdata);
    fork
      cfg_reset(cycles);
      begin
        @(negedge cfg_rst_sync_n);
        cfg_cycle();
        reg_req = 1'b1;
        reg_wr = write;
        reg_addr = addr;
        reg_wdata = wdata;
      end
    join
    @(posedge cfg_rst_sync_n);
    #1;
    access(write, addr, wdata, rdata);
  endtask

  // WATCHDOG
  initial begin
    #(64'd400_000_000);
    fail("watchdog");
    $display("FAIL fps_regs");
    $finish;
  end

  // TESTS
  initial begin
    logic [31:0] value;
    logic [31:0] last_sent;
    int earlier;
    int ignored_before;
    int delay;
    int outcome_done;
    int outcome_refused;
    int outcome_ignored;
    logic [1:0] lost_expected;

    // Both resets, with an ID read held through the register port reset.
    section = "reset";
    fork
      begin
        repeat (20) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (3) cfg_cycle();
        reg_req = 1'b1;
        reg_wr = 1'b0;
        reg_addr = ID;
        repeat (20) cfg_cycle();
        cfg_rst_n = 1'b1;
      end
    join
    @(posedge cfg_rst_sync_n);
    #1;
    access(1'b0, ID, '0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID %h in the first access after reset", value));
    end
    idle_cfg(10);

    // REGISTERS
    section = "registers";
    check_reg(ID, ID_VALUE);
    check_reg(8'h01, ID_VALUE);
    check_reg(8'h03, ID_VALUE);
    check_reg(CTRL, 32'd0);
    check_reg(STATUS, 32'd0);
    check_reg(NUM_POINTS, 32'd0);
    check_reg(NUM_SAMPLES, 32'd0);
    check_reg(HEIGHT, 32'd0);
    check_reg(SAMPLES_SENT, 32'd0);
    check_reg(8'h1C, 32'd0);
    check_reg(8'hFC, 32'd0);
    write_reg(8'h1C, 32'hFFFF_FFFF);
    write_reg(8'h80, 32'hFFFF_FFFF);
    write_reg(ID, 32'h0);
    write_reg(STATUS, 32'hFFFF_FFFF);
    write_reg(SAMPLES_SENT, 32'hFFFF_FFFF);
    check_reg(8'h1C, 32'd0);
    check_reg(ID, ID_VALUE);
    check_reg(STATUS, 32'd0);
    check_reg(SAMPLES_SENT, 32'd0);
    write_reg(NUM_POINTS, 32'hFFFF_FFFF);
    write_reg(NUM_SAMPLES, 32'h1234_5678);
    write_reg(HEIGHT, 32'hFFFF_FFF5);
    check_reg(NUM_POINTS, 32'h000F_FFFF);
    check_reg(NUM_SAMPLES, 32'h0004_5678);
    check_reg(HEIGHT, 32'h0000_0005);
    write_reg(8'h0E, 32'd77);
    check_reg(NUM_POINTS, 32'd77);
    if (starts_seen != 0) begin
      fail("job started without START");
    end

    // Back-to-back accesses, one request every two cycles.
    cfg_cycle();
    reg_req = 1'b1;
    reg_wr = 1'b0;
    reg_addr = ID;
    for (int i = 0; i < 6; i++) begin
      cfg_cycle();
      if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE) begin
        fail("back-to-back read not acknowledged every second cycle");
      end
      cfg_cycle();
      if (reg_ack !== 1'b0) begin
        fail("acknowledge longer than one cycle");
      end
    end
    reg_req = 1'b0;
    idle_cfg(2);

    // NORMAL JOBS
    section = "jobs";
    run_job(64, 10, 3);
    run_job(1, 1, 0);
    run_job(1000, 1000, 8);
    check_reg(SAMPLES_SENT, 32'd1000);

    // Parameters written during a job apply to the next START only.
    set_job(100, 40, 4);
    write_reg(CTRL, 32'h1);
    set_job(7, 3, 1);
    write_reg(CTRL, 32'h1);
    check_status(6'b001001, 6'b001001);
    last_sent = 0;
    read_reg(STATUS, value);
    while (value[BUSY]) begin
      read_reg(SAMPLES_SENT, value);
      if (value < last_sent || value > 40) begin
        fail($sformatf("SAMPLES_SENT %0d after %0d", value, last_sent));
      end
      last_sent = value;
      read_reg(STATUS, value);
    end
    if (started_points != 100 || started_samples != 40 || started_height != 4) begin
      fail("running job took parameters written after its START");
    end
    check_status(6'b111111, 6'b001010);
    check_reg(SAMPLES_SENT, 32'd40);
    clear_flags();
    check_status(6'b111111, 6'b000000);
    run_job(7, 3, 1);

    // LOAD ERROR
    section = "load error";
    inject_load_error = 1'b1;
    set_job(20, 20, 2);
    write_reg(CTRL, 32'h1);
    wait_status(6'b100000, 6'b100000, 1000);
    inject_load_error = 1'b0;
    wait_idle(2000);
    check_status(7'b1100010, 7'b1100010);
    clear_flags();
    check_status(7'b1100000, 7'b0100000);
    run_job(20, 2, 2);
    check_status(7'b1100000, 7'b0000000);

    // REFUSED STARTS
    section = "refused";
    earlier = starts_seen;
    set_job(0, 0, 0);
    write_reg(CTRL, 32'h1);
    check_status(6'b111111, 6'b001000);
    clear_flags();
    set_job(10, 0, 0);
    write_reg(CTRL, 32'h1);
    check_status(6'b111111, 6'b001000);
    clear_flags();
    set_job(10, 11, 0);
    write_reg(CTRL, 32'h1);
    check_status(6'b111111, 6'b001000);
    clear_flags();
    set_job(10, 10, 9);
    write_reg(CTRL, 32'h1);
    check_status(6'b111111, 6'b001000);
    set_job(10, 10, 15);
    write_reg(CTRL, 32'h1);
    check_status(6'b111111, 6'b001000);
    set_job(0, 5, 2);
    write_reg(CTRL, 32'h3);
    check_status(6'b111111, 6'b001000);
    idle_cfg(100);
    if (starts_seen != earlier) begin
      fail("refused START reached the core");
    end

    // CLEAR acts earlier START in the same write.
    set_job(10, 10, 8);
    write_reg(CTRL, 32'h3);
    check_status(6'b001001, 6'b000001);
    write_reg(CTRL, 32'h3);
    check_status(6'b001001, 6'b001001);
    wait_idle(2000);
    check_status(6'b111111, 6'b001010);
    if (starts_seen != earlier + 1) begin
      fail("START while BUSY reached the core");
    end
    write_reg(CTRL, 32'h2);
    check_status(6'b111111, 6'b000000);

    // CORE RESET WITH NO JOB
    section = "core reset idle";
    earlier = starts_seen;
    fork
      core_reset(200);
      begin
        @(negedge core_rst_sync_n);
        wait_status(6'b010000, 6'b010000, 200);
        set_job(5, 5, 1);
        write_reg(CTRL, 32'h1);
        check_status(6'b011111, 6'b011000);
      end
    join
    wait_status(6'b010000, 6'b000000, 200);
    check_status(6'b111111, 6'b001000);
    clear_flags();
    if (starts_seen != earlier) begin
      fail("START during a core reset reached the core");
    end
    run_job(5, 5, 1);

    // CORE RESET DURING THE COMMAND HANDSHAKE
    // The reset falls at a random point from the START to well into the job,
    // and a START follows in the first register cycle after the reset pin
    // rises, or some cycles later. LOST is set when the core had not taken
    // the command, clear when it took it long before the reset, and may be
    // either in between. Either the core reset is still seen and the START is refused,
    // or it is taken and runs.
    section = "core reset command";
    outcome_done = 0;
    outcome_refused = 0;
    for (int i = 0; i < iterations * 3; i++) begin
      set_job(50, 20, 3);
      earlier = starts_seen;
      write_reg(CTRL, 32'h1);
      delay = $urandom_range(60_000);
      #(delay);
      core_reset($urandom_range(40, 16));
      lost_expected = starts_seen == earlier ? 2'd1 : last_start_time + 25_000 < core_reset_time ? 2'd0 : 2'd2;
      earlier = starts_seen;
      if (i % 2 == 0) begin
        idle_cfg($urandom_range(40));
      end
      cfg_cycle();
      write_reg(CTRL, 32'h1);
      idle_cfg(20);
      wait_idle(20 * sample_gap + 2000);
      read_reg(STATUS, value);
      if (lost_expected != 2'd2 && value[LOST] != lost_expected[0]) begin
        fail($sformatf("STATUS %h, LOST expected %0d after a core reset (delay %0d ps)", value,
                       lost_expected, delay));
      end
      if (starts_seen > earlier + 1) begin
        fail("stale request taken as a new command after a core reset");
      end
      if (starts_seen > earlier && (value[REFUSED] || !value[DONE])) begin
        fail($sformatf("STATUS %h, the START after the reset ran", value));
      end
      if (starts_seen == earlier && (!value[REFUSED] || value[DONE])) begin
        fail($sformatf("STATUS %h, the START after the reset did not run", value));
      end
      if (starts_seen > earlier) begin
        outcome_done++;
      end else begin
        outcome_refused++;
      end
      clear_flags();
    end
    $display("core reset with START after it: %0d ran, %0d refused", outcome_done, outcome_refused);
    run_job(9, 9, 2);

    // A short core reset that starts just as the request rises can end before
    // the port drops the request, which must then not start a job. The reset
    // is made shorter than the minimum (but longer than two register cycles)
    // so that this happens often.
    section = "short core reset";
    outcome_done = 0;
    for (int i = 0; i < iterations * 2; i++) begin
      set_job(50, 20, 3);
      lost_expected = starts_seen;
      fork
        write_reg(CTRL, 32'h1);
        begin
          @(posedge cmd_req);
          #($urandom_range(3000));
          core_rst_n = 1'b0;
          repeat ($urandom_range(16, 11)) @(posedge core_clk);
          #1;
          core_rst_n = 1'b1;
          @(posedge core_rst_sync_n);
          earlier = starts_seen;
          if (cmd_req) begin
            outcome_done++;
          end
        end
      join
      wait_idle(1000);
      idle_cfg(20);
      if (starts_seen != earlier) begin
        fail("request left up across a core reset started a job");
      end
      if (starts_seen == lost_expected) begin
        check_status(6'b011111, 6'b000100);
      end else begin
        check_status(6'b011011, 6'b000000);
      end
      clear_flags();
    end
    $display("short core reset: request still up after it %0d times", outcome_done);
    run_job(9, 9, 2);

    // START written over and over through a core reset, until it is taken.
    // The first one taken usually comes before the first status of the core
    // after its reset, whose counts restart from zero.
    section = "start through core reset";
    for (int i = 0; i < iterations; i++) begin
      run_job(5, 5, 1);
      set_job(40, 10, 3);
      earlier = ends_seen;
      fork
        core_reset($urandom_range(60, 16));
        begin
          wait_status(6'b010000, 6'b010000, 200);
          write_reg(CTRL, 32'h3);
          while (!u_reg_port.pending) begin
            write_reg(CTRL, 32'h3);
          end
        end
      join
      wait_idle(10 * sample_gap + 2000);
      if (job_busy || ends_seen != earlier + 1) begin
        fail("BUSY low before the job started through a core reset ended");
      end
      check_status(6'b011111, 6'b000010);
      clear_flags();
    end

    // START while the core is held in reset.
    fork
      core_reset(200);
      begin
        @(negedge core_rst_sync_n);
        wait_status(6'b010000, 6'b010000, 200);
        write_reg(CTRL, 32'h1);
        check_status(6'b011001, 6'b011000);
      end
    join
    wait_status(6'b010000, 6'b000000, 200);
    clear_flags();
    run_job(9, 9, 2);

    // CORE RESET DURING A JOB
    section = "core reset job";
    earlier = starts_seen;
    set_job(500, 200, 8);
    write_reg(CTRL, 32'h1);
    wait_status(6'b000001, 6'b000001, 100);
    repeat (200) @(posedge core_clk);
    read_reg(SAMPLES_SENT, value);
    if (value == 0) begin
      fail("SAMPLES_SENT not following the job");
    end
    earlier = ends_seen;
    core_reset(20);
    wait_idle(500);
    check_status(6'b011111, 6'b000000);
    if (ends_seen != earlier || job_busy) begin
      fail("job not abandoned by the core reset");
    end
    check_reg(SAMPLES_SENT, 32'd0);
    clear_flags();
    run_job(30, 30, 5);

    // CORE RESET DURING THE STATUS HANDSHAKE
    // One reset in each phase of the handshake, then transfers must go on.
    section = "core reset status";
    for (int i = 0; i < iterations * 4; i++) begin
      case (i % 4)
        0: wait (sts_req && !sts_ack);
        1: wait (sts_req && sts_ack);
        2: wait (!sts_req && sts_ack);
        default: wait (!sts_req && !sts_ack);
      endcase
      #($urandom_range(4000));
      earlier = captures;
      core_reset($urandom_range(30, 16));
      idle_cfg(40);
      if (captures <= earlier) begin
        fail($sformatf("status transfers stopped after a core reset in phase %0d", i % 4));
      end
    end
    check_status(6'b111111, 6'b000000);
    run_job(40, 12, 3);

    // REGISTER PORT RESET DURING A JOB
    // The job runs to its end, BUSY follows the core again, and DONE is set
    // when the port sees the job end.
    section = "cfg reset job";
    earlier = ends_seen;
    set_job(500, 100, 8);
    write_reg(CTRL, 32'h1);
    wait_status(6'b000001, 6'b000001, 100);
    repeat (100) @(posedge core_clk);
    cfg_reset_with_access($urandom_range(40, 16), 1'b0, STATUS, '0, value);
    if (value !== 32'd0) begin
      fail($sformatf("STATUS %h in the first access after a register port reset", value));
    end
    wait_status(6'b000001, 6'b000001, 200);
    check_status(6'b111110, 6'b000000);
    wait_idle(4000);
    check_status(6'b111111, 6'b000010);
    if (ends_seen != earlier + 1) begin
      fail("job did not run to its end across a register port reset");
    end
    check_reg(SAMPLES_SENT, 32'd100);
    check_reg(NUM_POINTS, 32'd0);
    clear_flags();
    run_job(8, 8, 1);

    // REGISTER PORT RESET DURING THE COMMAND HANDSHAKE
    // The START in the first cycle after the reset is refused, because the
    // parameters are back to zero. A START right after them either runs or,
    // behind the forgotten job, is refused by the port or ignored by the
    // core, which is also reported as refused. DONE is set by whichever job
    // ends.
    section = "cfg reset command";
    outcome_done = 0;
    outcome_refused = 0;
    outcome_ignored = 0;
    for (int i = 0; i < iterations * 2; i++) begin
      set_job(200, 30, 4);
      write_reg(CTRL, 32'h1);
      #($urandom_range(20_000));
      cfg_reset_with_access($urandom_range(30, 16), 1'b1, CTRL, 32'h1, value);
      earlier = starts_seen;
      ignored_before = ignored_seen;
      check_status(6'b111110, 6'b001000);
      write_reg(CTRL, 32'h2);
      write_reg(NUM_POINTS, 200);
      write_reg(NUM_SAMPLES, 30);
      write_reg(HEIGHT, 4);
      write_reg(CTRL, 32'h1);
      wait_idle(2 * 30 * sample_gap + 2000);
      read_reg(STATUS, value);
      if (!value[DONE]) begin
        fail($sformatf("STATUS %h, no DONE after a job ended", value));
      end
      if (starts_seen > earlier) begin
        outcome_done++;
        if (value[REFUSED]) begin
          fail($sformatf("STATUS %h, the START ran", value));
        end
      end else begin
        if (ignored_seen > ignored_before) begin
          outcome_ignored++;
        end else begin
          outcome_refused++;
        end
        if (!value[REFUSED]) begin
          fail($sformatf("STATUS %h, the START did not run", value));
        end
      end
      if (starts_seen > earlier + 1) begin
        fail("more job starts than commands");
      end
      clear_flags();
    end
    $display("register port reset, then START: %0d ran, %0d refused, %0d ignored by the core",
             outcome_done, outcome_refused, outcome_ignored);

    // A START that the core ignores, because a job the port does not know
    // about has started since the last status, is reported as refused. DONE
    // follows when that job ends.
    section = "start ignored";
    for (int i = 0; i < iterations; i++) begin
      earlier = starts_seen;
      ignored_before = ignored_seen;
      set_job(30, 10, 2);
      fork
        write_reg(CTRL, 32'h1);
        begin
          @(posedge cmd_req);
          phantom_job = 1'b1;
        end
      join
      wait_idle(10 * sample_gap + 2000);
      check_status(6'b011111, 6'b001010);
      if (starts_seen != earlier || ignored_seen != ignored_before + 1) begin
        fail("the command was not ignored by the stand-in");
      end
      clear_flags();
    end
    run_job(30, 10, 2);

    // REGISTER PORT RESET DURING THE STATUS HANDSHAKE
    section = "cfg reset status";
    for (int i = 0; i < iterations * 4; i++) begin
      case (i % 4)
        0: wait (sts_req && !sts_ack);
        1: wait (sts_req && sts_ack);
        2: wait (!sts_req && sts_ack);
        default: wait (!sts_req && !sts_ack);
      endcase
      #($urandom_range(4000));
      cfg_reset_with_access($urandom_range(24, 16), 1'b0, ID, '0, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID %h in the first access after a register port reset", value));
      end
      earlier = captures;
      idle_cfg(20);
      if (captures <= earlier) begin
        fail($sformatf("status transfers stopped after a register port reset in phase %0d", i % 4));
      end
    end
    run_job(64, 16, 4);

    // BOTH RESETS TOGETHER AT RANDOM OFFSETS
    section = "both resets";
    for (int i = 0; i < iterations; i++) begin
      set_job(100, 10, 2);
      write_reg(CTRL, 32'h1);
      #($urandom_range(30_000));
      fork
        core_reset($urandom_range(40, 16));
        cfg_reset($urandom_range(20, 16));
      join
      @(posedge cfg_rst_sync_n);
      #1;
      wait_status(6'b010001, 6'b000000, 2000);
      clear_flags();
      run_job(10, 10, 2);
    end

    // STATUS LATENCY
    section = "latency";
    if (longest_gap > 200_000) begin
      fail($sformatf("status transfers %0t apart", longest_gap));
    end
    $display("status transfers: %0d, longest gap %0d ps", captures, longest_gap);

    $display("fps_regs errors: %0d", errors);
    if (errors == 0) begin
      $display("PASS fps_regs");
    end else begin
      $display("FAIL fps_regs");
    end
    $finish;
  end

endmodule
