// Replays the recorded ports into a netlist of the design and dumps its nets over the power window.
`timescale 1ns / 1ps

module power_replay;

  // CLOCKS
  // The phases are the bench's: core_clk rises at 0.5 ns, cfg_clk at 3.87 ns.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // DUT
  logic [641:0] inputs = '0;
  logic [765:0] expected;
  wire          pt_in_tready;
  wire          pt_out_tvalid;
  wire  [511:0] pt_out_tdata;
  wire  [63:0]  pt_out_tkeep;
  wire          pt_out_tlast;
  wire  [7:0]   pt_out_tdest;
  wire          ldreq_valid;
  wire  [63:0]  ldreq_data;
  wire          smp_valid;
  wire  [63:0]  smp_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  avellino_fps dut (
    .core_clk      (core_clk),
    .core_rst_n    (inputs[641]),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (inputs[640]),
    .pt_in_tvalid  (inputs[639]),
    .pt_in_tdata   (inputs[638:127]),
    .pt_in_tkeep   (inputs[126:63]),
    .pt_in_tlast   (inputs[62]),
    .pt_in_tready  (pt_in_tready),
    .pt_out_tvalid (pt_out_tvalid),
    .pt_out_tdata  (pt_out_tdata),
    .pt_out_tkeep  (pt_out_tkeep),
    .pt_out_tlast  (pt_out_tlast),
    .pt_out_tdest  (pt_out_tdest),
    .pt_out_tready (inputs[61]),
    .ldreq_valid   (ldreq_valid),
    .ldreq_data    (ldreq_data),
    .ldreq_ready   (inputs[60]),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_ready     (inputs[59]),
    .reg_req       (inputs[58]),
    .reg_wr        (inputs[57]),
    .reg_addr      (inputs[56:49]),
    .reg_wdata     (inputs[48:17]),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (inputs[16]),
    .scan_in       (inputs[15:0]),
    .scan_out      (scan_out)
  );

  // RECORDED FIELDS
  logic         want_tready;
  logic         want_out_valid;
  logic [584:0] want_out_beat;  // tdata, tkeep, tlast, tdest
  logic         want_ldreq_valid;
  logic [63:0]  want_ldreq_data;
  logic         want_smp_valid;
  logic [63:0]  want_smp_data;
  logic         want_ack;
  logic [31:0]  want_rdata;

  // REPLAY
  // The outputs are compared once both resets have been low for 40 core cycles; scan_out
  // is left out, because the RTL ties it low and the netlist drives it from the chains.
  // Data buses are compared only while their valid is high.
  int          vectors;
  int          open_cycle;
  int          close_cycle;
  string       dump_file;
  int          cycle;
  int          reset_cycles = 0;
  bit          compare = 1'b0;
  int          compared = 0;
  int          mismatches = 0;

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= 10) $display("cycle %0d: %s", cycle, what);
  endtask

  initial begin
    string vector_file;
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("open=%d", open_cycle) ||
        !$value$plusargs("close=%d", close_cycle) || !$value$plusargs("dump=%s", dump_file)) begin
      $display("REPLAY FAIL: +vectors, +open, +close and +dump are needed");
      $finish;
    end
    vectors = $fopen(vector_file, "r");
    if (vectors == 0) begin
      $display("REPLAY FAIL: cannot read %s", vector_file);
      $finish;
    end
  end

  always @(negedge core_clk) begin
    if ($fscanf(vectors, "%d %h %h\n", cycle, inputs, expected) != 3) begin
      $display("REPLAY FAIL: the record ends before cycle %0d", close_cycle);
      $finish;
    end

    {want_tready, want_out_valid, want_out_beat, want_ldreq_valid, want_ldreq_data, want_smp_valid, want_smp_data,
     want_ack, want_rdata} = expected[765:16];

    if (compare) begin
      compared++;
      if (pt_in_tready !== want_tready) mismatch("pt_in_tready");
      if (pt_out_tvalid !== want_out_valid) mismatch("pt_out_tvalid");
      if (ldreq_valid !== want_ldreq_valid) mismatch("ldreq_valid");
      if (smp_valid !== want_smp_valid) mismatch("smp_valid");
      if (reg_ack !== want_ack) mismatch("reg_ack");
      if (reg_rdata !== want_rdata) mismatch($sformatf("reg_rdata %h, recorded %h", reg_rdata, want_rdata));
      if (want_out_valid && {pt_out_tdata, pt_out_tkeep, pt_out_tlast, pt_out_tdest} !== want_out_beat)
        mismatch("pt_out beat");
      if (want_ldreq_valid && ldreq_data !== want_ldreq_data) mismatch("ldreq_data");
      if (want_smp_valid && smp_data !== want_smp_data) mismatch("smp_data");
    end
    reset_cycles = (!inputs[641] && !inputs[640]) ? reset_cycles + 1 : reset_cycles;
    if (reset_cycles >= 40) compare = 1'b1;

    if (cycle == open_cycle) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
    end
    if (cycle == close_cycle) begin
      $display("replayed %0d core cycles, outputs compared in %0d, %0d mismatches, nets dumped from cycle %0d to %0d",
               cycle, compared, mismatches, open_cycle, close_cycle);
      if (compared == 0) $display("REPLAY FAIL: no output was compared");
      else if (mismatches != 0) $display("REPLAY FAIL: the netlist does not reproduce the recorded outputs");
      else $display("REPLAY PASS");
      $finish;
    end
  end

endmodule
