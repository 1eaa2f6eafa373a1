module fps_store_unit_tb;
  import fps_pkg::*;

  localparam int CYCLES = 200_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DESIGN
  logic              beat0_valid = 1'b0;
  logic [BEAT_W-1:0] beat0_data = '0;
  logic [2:0]        beat0_count = '0;
  logic [7:0]        beat0_dest = '0;
  logic              beat0_last = 1'b0;
  logic              beat1_valid = 1'b0;
  logic [BEAT_W-1:0] beat1_data = '0;
  logic [2:0]        beat1_count = '0;
  logic [7:0]        beat1_dest = '0;
  logic              beat1_last = 1'b0;
  logic              hold;
  logic              out_empty;
  logic              pt_out_tvalid;
  logic [511:0]      pt_out_tdata;
  logic [63:0]       pt_out_tkeep;
  logic              pt_out_tlast;
  logic [7:0]        pt_out_tdest;
  logic              pt_out_tready = 1'b0;

  fps_store_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .beat0_valid   (beat0_valid),
    .beat0_data    (beat0_data),
    .beat0_count   (beat0_count),
    .beat0_dest    (beat0_dest),
    .beat0_last    (beat0_last),
    .beat1_valid   (beat1_valid),
    .beat1_data    (beat1_data),
    .beat1_count   (beat1_count),
    .beat1_dest    (beat1_dest),
    .beat1_last    (beat1_last),
    .hold          (hold),
    .out_empty     (out_empty),
    .pt_out_tvalid (pt_out_tvalid),
    .pt_out_tdata  (pt_out_tdata),
    .pt_out_tkeep  (pt_out_tkeep),
    .pt_out_tlast  (pt_out_tlast),
    .pt_out_tdest  (pt_out_tdest),
    .pt_out_tready (pt_out_tready)
  );

  // EXPECTED STREAM
  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [7:0]   dest;
  } word_t;

  word_t  expected_q[$];
  int     errors = 0;
  int     sent = 0;
  int     received = 0;
  int     hold_cycles = 0;
  int     free_hold_cycles = 0;
  int     ready_streak = 0;
  int     mode = 0;                   // 0 random, 1 two beats whenever allowed, 2 one beat a cycle
  int     ready_percent = 60;
  longint cycle = 0;
  logic   stalled = 1'b0;
  word_t  stalled_word;

  function automatic word_t expected_word(logic [BEAT_W-1:0] data, logic [2:0] count, logic [7:0] dest,
                                          logic last);
    word_t word;
    word = '0;
    word.last = last;
    word.dest = dest;
    for (int j = 0; j < LANES; j++) begin
      if (j < count) begin
        word.data[128*j +: REC_W] = data[REC_W*j +: REC_W];
        word.keep[16*j +: 16] = '1;
      end
    end
    return word;
  endfunction

  // MONITOR
  always @(posedge clk) begin
    word_t seen;
    word_t expected;
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      if (hold) hold_cycles++;
      ready_streak = pt_out_tready ? ready_streak + 1 : 0;
      if (hold && ready_streak > 8 && mode == 2) free_hold_cycles++;
      if (hold && (beat0_valid || beat1_valid)) begin
        $display("ERROR bench offered a beat under hold");
        errors++;
      end
      if (beat0_valid) expected_q.push_back(expected_word(beat0_data, beat0_count, beat0_dest, beat0_last));
      if (beat1_valid) expected_q.push_back(expected_word(beat1_data, beat1_count, beat1_dest, beat1_last));
      if (dut.fill > 4) begin
        $display("ERROR queue overflow at cycle %0d", cycle);
        errors++;
      end

      seen = '{data: pt_out_tdata, keep: pt_out_tkeep, last: pt_out_tlast, dest: pt_out_tdest};
      if (stalled && (!pt_out_tvalid || seen !== stalled_word)) begin
        $display("ERROR pt_out changed while stalled at cycle %0d", cycle);
        errors++;
      end
      stalled = pt_out_tvalid && !pt_out_tready;
      stalled_word = seen;
      if (pt_out_tvalid && pt_out_tready) begin
        received++;
        if (expected_q.size() == 0) begin
          $display("ERROR unexpected beat at cycle %0d", cycle);
          errors++;
        end else begin
          expected = expected_q.pop_front();
          if (seen !== expected) begin
            $display("ERROR beat at cycle %0d\n  seen     %h\n  expected %h", cycle, seen, expected);
            errors++;
          end
        end
      end
      if (!pt_out_tvalid && (pt_out_tdata !== '0 && received == 0)) begin
        $display("ERROR pt_out_tdata not zero after reset");
        errors++;
      end
    end
  end

  // out_empty is checked a cycle late, once the beats offered have been written.
  always @(negedge clk) begin
    if (rst_n && cycle > 2 && out_empty !== (expected_q.size() == 0)) begin
      $display("ERROR out_empty %0d with %0d beats outstanding at cycle %0d", out_empty, expected_q.size(), cycle);
      errors++;
    end
  end

  // STIMULUS
  function automatic logic [BEAT_W-1:0] random_data();
    logic [BEAT_W-1:0] data;
    for (int i = 0; i < BEAT_W / 32; i++) data[32*i +: 32] = $urandom;
    return data;
  endfunction

  task automatic drive_cycle();
    logic both;
    logic first;
    logic second;
    case (mode)
      1: begin
        first = 1'b1;
        second = 1'b1;
      end
      2: begin
        first = 1'b1;
        second = 1'b0;
      end
      default: begin
        both = $urandom_range(0, 3) == 0;
        first = both || $urandom_range(0, 2) == 0;
        second = both || $urandom_range(0, 5) == 0;
      end
    endcase
    pt_out_tready = $urandom_range(0, 99) < ready_percent;
    beat0_valid = !hold && first;
    beat1_valid = !hold && second;
    beat0_data = random_data();
    beat1_data = random_data();
    beat0_count = 3'($urandom_range(1, 4));
    beat1_count = 3'($urandom_range(1, 4));
    beat0_dest = 8'($urandom);
    beat1_dest = 8'($urandom);
    beat0_last = $urandom_range(0, 1);
    beat1_last = $urandom_range(0, 1);
    if (beat0_valid || beat1_valid) sent += int'(beat0_valid) + int'(beat1_valid);
    @(negedge clk);
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int c = 0; c < CYCLES; c++) begin
      if (c == CYCLES / 4) mode = 1;
      if (c == CYCLES / 2) begin
        mode = 2;
        ready_percent = 100;
      end
      if (c == 3 * CYCLES / 4) begin
        mode = 0;
        ready_percent = 20;
      end
      drive_cycle();
    end
    beat0_valid = 1'b0;
    beat1_valid = 1'b0;
    pt_out_tready = 1'b1;
    repeat (20) @(negedge clk);
    if (expected_q.size() != 0 || received != sent) begin
      $display("ERROR %0d beats sent, %0d received", sent, received);
      errors++;
    end
    $display("fps_store_unit_tb: %0d beats, %0d hold cycles, %0d of them at one beat a cycle with no stall",
             received, hold_cycles, free_hold_cycles);
    if (free_hold_cycles != 0) begin
      $display("ERROR hold raised at one beat a cycle without backpressure");
      errors++;
    end
    if (errors == 0) $display("PASS fps_store_unit_tb");
    else $display("FAIL fps_store_unit_tb: %0d errors", errors);
    $finish;
  end

endmodule
