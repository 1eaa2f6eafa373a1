// Sample latency probe around the top-level bench.
module latency_tb;

  int unsigned limit = 8;

  avellino_fps_tb u_bench ();

  // LAST ROW TO SAMPLE
  // An iteration is measured only when no earlier sample waits at the port, so that the next
  // rise of smp_valid belongs to it.
  int unsigned cycle;
  int unsigned last_row_cycle;
  logic        waiting;
  int unsigned worst;
  int unsigned iterations;
  int unsigned skipped;
  int unsigned misses;
  int unsigned held;

  // A lower limit on the command line shows that the probe can fail.
  initial begin
    if (!$value$plusargs("latency_limit=%d", limit)) limit = 8;
    cycle = 0;
    waiting = 1'b0;
    worst = 0;
    iterations = 0;
    skipped = 0;
    misses = 0;
    held = 0;
  end

  always @(posedge u_bench.dut.core_clk) begin
    cycle <= cycle + 1;

    if (waiting && u_bench.dut.smp_valid) begin
      waiting <= 1'b0;
      iterations <= iterations + 1;
      if (cycle - last_row_cycle > worst) begin
        worst <= cycle - last_row_cycle;
      end
      if (cycle - last_row_cycle > limit) begin
        misses <= misses + 1;
        $display("LATENCY MISS at cycle %0d: %0d cycles", cycle, cycle - last_row_cycle);
      end
    end

    if (u_bench.dut.sel_row[0] && u_bench.dut.sel_iter_last[0]) begin
      if (u_bench.dut.smp_valid) begin
        skipped <= skipped + 1;
      end else begin
        last_row_cycle <= cycle;
        waiting <= 1'b1;
        if (u_bench.dut.hold) begin
          held <= held + 1;
        end
      end
    end
  end

  final begin
    $display("LATENCY iterations %0d worst %0d cycles, %0d under hold, %0d not measured, limit %0d", iterations, worst, held, skipped, limit);
    if (iterations == 0) begin
      $display("LATENCY FAIL: no iteration end seen");
    end else if (misses != 0) begin
      $display("LATENCY FAIL: %0d iterations over the limit", misses);
    end else begin
      $display("LATENCY PASS");
    end
  end

endmodule
