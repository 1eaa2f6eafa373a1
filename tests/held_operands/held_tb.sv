// Traces the lanes of the design under the top-level bench.
module held_tb;

  avellino_fps_tb u_bench ();

  // The signals are chosen at build time by the tracing configuration.
  string trace_file;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) trace_file = "held.vcd";
    $dumpfile(trace_file);
    $dumpvars(0, u_bench.dut);
  end

endmodule
