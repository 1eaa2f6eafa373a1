// Shift of a known pattern through all sixteen scan chains of the stitched netlist.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int EXTRA_CYCLES = 100;

  // CLOCKS
  // Both clocks shift at 100 MHz. cfg_clk trails by a quarter period, so a chain that
  // hands over from core_clk to cfg_clk loses a bit and fails.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // DUT
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  avellino_fps dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .pt_in_tvalid  (1'b0),
    .pt_in_tdata   (512'd0),
    .pt_in_tkeep   (64'd0),
    .pt_in_tlast   (1'b0),
    .pt_in_tready  (),
    .pt_out_tvalid (),
    .pt_out_tdata  (),
    .pt_out_tkeep  (),
    .pt_out_tlast  (),
    .pt_out_tdest  (),
    .pt_out_tready (1'b0),
    .ldreq_valid   (),
    .ldreq_data    (),
    .ldreq_ready   (1'b0),
    .smp_valid     (),
    .smp_data      (),
    .smp_ready     (1'b0),
    .reg_req       (1'b0),
    .reg_wr        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAINS FROM THE NETLIST
  int   chain_length [0:CHAINS-1];
  bit   chain_inverts [0:CHAINS-1];
  int   longest = 0;
  logic sent [0:CHAINS-1][0:MAX_CYCLES-1];
  int   checked [0:CHAINS-1];
  int   misses [0:CHAINS-1];
  int   errors = 0;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    length;
    int    inverts;
    string clock_name;
    string first_flop;
    string last_flop;
    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) chain_length[i] = -1;
    while ($fscanf(file, "%d %d %d %s %s %s\n", chain, length, inverts, clock_name, first_flop, last_flop) == 6) begin
      if (chain >= 0 && chain < CHAINS) begin
        chain_length[chain] = length;
        chain_inverts[chain] = inverts != 0;
        if (length > longest) longest = length;
      end
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_length[i] < 1) begin
        $display("SCAN FAIL: no length for chain %0d in %s", i, path);
        $finish;
      end
    end
    if (longest + EXTRA_CYCLES > MAX_CYCLES) begin
      $display("SCAN FAIL: chain of %0d flops is longer than this bench shifts", longest);
      $finish;
    end
  endtask

  // SHIFT
  // At each step the outputs are sampled, then the next input bit is driven, away from
  // every clock edge. After m shifts, scan_out of a chain of length L shows the bit driven
  // at step m - L, inverted when the chain inverts.
  logic [31:0] pattern [0:CHAINS-1];

  initial begin
    int cycles;
    logic expected;

    read_chains();
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = 32'h9E37_79B9 * (i + 1) + 32'h1234_5677;
      checked[i] = 0;
      misses[i] = 0;
    end
    cycles = longest + EXTRA_CYCLES;

    #1;
    for (int step = 0; step <= cycles; step++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (step >= chain_length[i]) begin
          expected = sent[i][step - chain_length[i]] ^ chain_inverts[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            misses[i]++;
            errors++;
            if (misses[i] <= 3)
              $display("chain %0d shift %0d: scan_out %b, expected %b", i, step, scan_out[i], expected);
          end
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        pattern[i] = {pattern[i][30:0], pattern[i][31] ^ pattern[i][21] ^ pattern[i][1] ^ pattern[i][0]};
        sent[i][step] = pattern[i][0];
        scan_in[i] = pattern[i][0];
      end
      #10;
    end

    for (int i = 0; i < CHAINS; i++)
      $display("chain %2d: %4d flops, %s, %0d bits checked, %0d wrong", i, chain_length[i],
               chain_inverts[i] ? "inverts" : "keeps polarity", checked[i], misses[i]);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d wrong bits", errors);
    $finish;
  end

endmodule
