// Records the ports of the design under the top-level bench, up to the end of a power window.
module power_tb;

  avellino_fps_tb u_bench ();

  // WINDOW
  // The window opens at an accepted pt_in beat and lasts a fixed number of core cycles.
  // The workload and quarter windows are whole numbers of bank fills (256 and 4,096
  // cycles), so they hold the same number of bank passes whatever their phase.
  string       load_name = "";
  string       vector_file;
  int unsigned start_beat;
  int unsigned start_delay;
  int unsigned length;
  int unsigned min_beats;
  int unsigned max_beats;

  initial begin
    if (!$value$plusargs("power_load=%s", load_name)) load_name = "";
    if (!$value$plusargs("power_vectors=%s", vector_file)) vector_file = "vectors.txt";
    case (load_name)
      "workload": begin  // the root's first pass, one beat of four records a cycle
        start_beat = 256;
        start_delay = 0;
        length = 2048;
        min_beats = 2000;
        max_beats = 2048;
      end
      "quarter": begin  // the root's first load, one record every fourth cycle
        start_beat = 256;
        start_delay = 0;
        length = 4096;
        min_beats = 1023;
        max_beats = 1025;
      end
      "idle": begin  // after the beats that are discarded with no job
        start_beat = 1;
        start_delay = 500;
        length = 2000;
        min_beats = 0;
        max_beats = 0;
      end
      default: begin
        $display("POWER WINDOW FAIL: unknown +power_load=%s", load_name);
        $finish;
      end
    endcase
  end

  // PORT RECORD
  // Every input and output is written at each falling edge of core_clk. The bench changes
  // inputs only after rising edges of either clock, and never between a falling edge and
  // the next rising edge, so a replay that applies the inputs at the falling edges is exact.
  logic [641:0] inputs;
  logic [765:0] outputs;
  int           vectors = 0;

  assign inputs = {u_bench.core_rst_n, u_bench.cfg_rst_n, u_bench.pt_in_tvalid, u_bench.pt_in_tdata,
                   u_bench.pt_in_tkeep, u_bench.pt_in_tlast, u_bench.pt_out_tready, u_bench.ldreq_ready,
                   u_bench.smp_ready, u_bench.reg_req, u_bench.reg_wr, u_bench.reg_addr, u_bench.reg_wdata,
                   u_bench.scan_en, u_bench.scan_in};
  assign outputs = {u_bench.pt_in_tready, u_bench.pt_out_tvalid, u_bench.pt_out_tdata, u_bench.pt_out_tkeep,
                    u_bench.pt_out_tlast, u_bench.pt_out_tdest, u_bench.ldreq_valid, u_bench.ldreq_data,
                    u_bench.smp_valid, u_bench.smp_data, u_bench.reg_ack, u_bench.reg_rdata, u_bench.scan_out};

  initial begin
    vectors = $fopen(vector_file, "w");
    if (vectors == 0) begin
      $display("POWER WINDOW FAIL: cannot write %s", vector_file);
      $finish;
    end
  end

  // MONITOR
  int unsigned cycle = 0;
  int unsigned beats = 0;
  int unsigned open_cycle = 0;
  bit          open = 1'b0;
  int unsigned window_beats = 0;
  int unsigned window_transfers = 0;
  int unsigned window_accesses = 0;
  logic        previous_ack = 1'b0;

  always @(negedge u_bench.core_clk) begin
    $fwrite(vectors, "%0d %h %h\n", cycle, inputs, outputs);
  end

  always @(posedge u_bench.core_clk) begin
    cycle <= cycle + 1;

    if (u_bench.pt_in_tvalid && u_bench.pt_in_tready) begin
      beats <= beats + 1;
      if (open) window_beats <= window_beats + 1;
    end
    previous_ack <= u_bench.reg_ack;
    if (open && u_bench.reg_ack && !previous_ack) window_accesses <= window_accesses + 1;
    if (open && ((u_bench.pt_out_tvalid && u_bench.pt_out_tready) || (u_bench.ldreq_valid && u_bench.ldreq_ready) ||
                 (u_bench.smp_valid && u_bench.smp_ready))) begin
      window_transfers <= window_transfers + 1;
    end

    if (!open && open_cycle == 0 && beats + 1 == start_beat && u_bench.pt_in_tvalid && u_bench.pt_in_tready) begin
      open_cycle <= cycle + 1 + start_delay;
    end
    if (!open && open_cycle != 0 && cycle == open_cycle) begin
      open <= 1'b1;
    end
    if (open && cycle == open_cycle + length) begin
      $display("POWER WINDOW %s: %0d core cycles from cycle %0d, %0d pt_in beats, %0d other transfers, %0d register accesses",
               load_name, length, open_cycle, window_beats, window_transfers, window_accesses);
      $display("POWER WINDOW cycles %0d %0d", open_cycle, open_cycle + length);
      if (window_beats < min_beats || window_beats > max_beats)
        $display("POWER WINDOW FAIL: %0d pt_in beats, expected %0d to %0d", window_beats, min_beats, max_beats);
      else if (load_name == "idle" && (window_transfers != 0 || window_accesses != 0))
        $display("POWER WINDOW FAIL: the idle window has %0d transfers and %0d register accesses", window_transfers,
                 window_accesses);
      else
        $display("POWER WINDOW PASS");
      $fclose(vectors);
      $finish;
    end
  end

  final begin
    if (!open) $display("POWER WINDOW FAIL: the window never opened (%0d pt_in beats seen)", beats);
  end

endmodule
