`timescale 1ns/1ps
module fps_lane_tb;

  import fps_pkg::*;

  parameter int R = 2;

  localparam int SEL_DELAY = 3 * R + 1;   // non-hold edges from the read register to the last unit stage

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               hold = 1'b0;
  logic               row_valid = 1'b0;
  logic               row_bank = 1'b0;
  logic               row_lane_valid = 1'b0;
  logic               row_first = 1'b0;
  logic               row_last = 1'b0;
  logic               row_iter_last = 1'b0;
  logic [127:0]       rd_data0 = '0;
  logic [127:0]       rd_data1 = '0;
  logic [1:0]         cfg_ref_count = '0;
  logic [R*REF_W-1:0] cfg_refs = '0;
  logic               cfg_first_pass = 1'b0;
  logic               cfg_split_en = 1'b0;
  logic [1:0]         cfg_split_axis = '0;
  logic [15:0]        cfg_split_value = '0;
  logic               sel_row;
  logic               sel_valid;
  logic [REC_W-1:0]   sel_rec;
  logic               sel_side;
  logic               sel_last;
  logic               sel_iter_last;
  logic               out_row;
  logic               out_valid;
  logic [REC_W-1:0]   out_rec;
  logic               out_side;
  logic               out_last;

  fps_lane #(
    .R (R)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .hold            (hold),
    .row_valid       (row_valid),
    .row_bank        (row_bank),
    .row_lane_valid  (row_lane_valid),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_iter_last   (row_iter_last),
    .rd_data0        (rd_data0),
    .rd_data1        (rd_data1),
    .cfg_ref_count   (cfg_ref_count),
    .cfg_refs        (cfg_refs),
    .cfg_first_pass  (cfg_first_pass),
    .cfg_split_en    (cfg_split_en),
    .cfg_split_axis  (cfg_split_axis),
    .cfg_split_value (cfg_split_value),
    .sel_row         (sel_row),
    .sel_valid       (sel_valid),
    .sel_rec         (sel_rec),
    .sel_side        (sel_side),
    .sel_last        (sel_last),
    .sel_iter_last   (sel_iter_last),
    .out_row         (out_row),
    .out_valid       (out_valid),
    .out_rec         (out_rec),
    .out_side        (out_side),
    .out_last        (out_last)
  );

  always #0.5 clk = !clk;

  // REFERENCE
  function automatic longint coord(logic [REC_W-1:0] rec, int axis);
    return longint'($signed(rec[16*axis +: 16]));
  endfunction

  function automatic logic [REC_W-1:0] expected_rec(logic [REC_W-1:0] rec);
    logic [DIST_W-1:0] kept;
    kept = cfg_first_pass ? '1 : rec[DIST_LSB +: DIST_W];
    for (int r = 0; r < R; r++) begin
      longint distance;
      distance = 0;
      for (int a = 0; a < 3; a++) begin
        longint delta;
        delta = coord(rec, a) - longint'($signed(cfg_refs[REF_W*r + 16*a +: 16]));
        distance += delta * delta;
      end
      if (r < cfg_ref_count && distance < longint'(kept)) begin
        kept = DIST_W'(distance);
      end
    end
    return {kept, rec[DIST_LSB-1:0]};
  endfunction

  function automatic logic expected_side(logic [REC_W-1:0] rec);
    int axis;
    axis = (cfg_split_axis == 2'd3) ? 2 : int'(cfg_split_axis);
    return cfg_split_en && coord(rec, axis) < longint'($signed(cfg_split_value));
  endfunction

  // SCOREBOARD
  typedef struct packed {
    logic             valid;
    logic [REC_W-1:0] rec;
    logic             side;
    logic             last;
    logic             iter_last;
  } row_t;

  logic [$bits(row_t)-1:0] sel_queue[$];
  logic [$bits(row_t)-1:0] out_queue[$];
  int   sel_stamp[$];
  int   out_stamp[$];
  int   advances = 0;
  int   errors = 0;
  int   rows_checked = 0;
  int   left_seen = 0;
  int   changed_seen = 0;
  logic last_hold = 1'b1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!hold) begin
        advances <= advances + 1;
        if (row_valid) begin
          row_t entry;
          logic [127:0] word;
          word = row_bank ? rd_data1 : rd_data0;
          entry.valid = row_lane_valid;
          entry.rec = expected_rec(word[REC_W-1:0]);
          entry.side = row_lane_valid && expected_side(word[REC_W-1:0]);
          entry.last = row_last;
          entry.iter_last = row_iter_last;
          sel_queue.push_back(entry);
          out_queue.push_back(entry);
          sel_stamp.push_back(advances);
          out_stamp.push_back(advances);
          left_seen <= left_seen + entry.side;
          changed_seen <= changed_seen + (row_lane_valid && entry.rec[DIST_LSB +: DIST_W] != word[DIST_LSB +: DIST_W]);
        end
      end

      if (sel_row) begin
        if (sel_queue.size() == 0) begin
          $display("ERROR sel_row with nothing expected");
          errors++;
        end else begin
          row_t entry;
          int stamp;
          entry = row_t'(sel_queue.pop_front());
          stamp = sel_stamp.pop_front();
          if (sel_valid !== entry.valid || sel_last !== entry.last || sel_iter_last !== entry.iter_last) begin
            $display("ERROR selector markers");
            errors++;
          end
          if (entry.valid && (sel_rec !== entry.rec || sel_side !== entry.side)) begin
            $display("ERROR selector record %h side %b, expected %h %b", sel_rec, sel_side, entry.rec, entry.side);
            errors++;
          end
          if (advances - stamp != SEL_DELAY || last_hold) begin
            $display("ERROR selector latency %0d", advances - stamp);
            errors++;
          end
        end
      end else if (sel_valid || sel_last || sel_iter_last) begin
        $display("ERROR selector markers without sel_row");
        errors++;
      end

      if (out_row && !hold) begin
        if (out_queue.size() == 0) begin
          $display("ERROR out_row with nothing expected");
          errors++;
        end else begin
          row_t entry;
          int stamp;
          entry = row_t'(out_queue.pop_front());
          stamp = out_stamp.pop_front();
          if (out_valid !== entry.valid || out_last !== entry.last) begin
            $display("ERROR output markers");
            errors++;
          end
          if (entry.valid && (out_rec !== entry.rec || out_side !== entry.side)) begin
            $display("ERROR output record %h side %b, expected %h %b", out_rec, out_side, entry.rec, entry.side);
            errors++;
          end
          if (advances - stamp != SEL_DELAY + 1) begin
            $display("ERROR output latency %0d", advances - stamp);
            errors++;
          end
          rows_checked++;
        end
      end
      last_hold <= hold;
    end
  end

  // Without hold a row read in cycle c leaves the output register in cycle c + 3R + 3.
  int read_cycle[$];
  int cycle = 0;
  int latency_checked = 0;
  logic hold_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hold_seen <= hold_seen || hold;
    if (rst_n && !hold_seen && !hold) begin
      if (row_valid) begin
        read_cycle.push_back(cycle - 1);
      end
      if (out_row) begin
        if (cycle - read_cycle.pop_front() != 3 * R + 3) begin
          $display("ERROR read to output latency");
          errors++;
        end
        latency_checked++;
      end
    end
  end

  // STIMULUS
  function automatic logic [15:0] pick_coord();
    case ($urandom_range(0, 4))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'(int'($urandom_range(0, 40)) - 20);
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic run_segment(int rows, int hold_percent, int gap_percent);
    cfg_ref_count = 2'($urandom_range(0, R));
    for (int r = 0; r < R; r++) begin
      cfg_refs[REF_W*r +: REF_W] = {pick_coord(), pick_coord(), pick_coord()};
    end
    cfg_first_pass = ($urandom_range(0, 3) == 0);
    cfg_split_en = ($urandom_range(0, 3) != 0);
    cfg_split_axis = 2'($urandom);
    cfg_split_value = ($urandom_range(0, 2) == 0) ? pick_coord() : 16'(int'($urandom_range(0, 40)) - 20);
    for (int n = 0; n < rows; n++) begin
      logic [127:0] word;
      word = {$urandom, $urandom, $urandom, $urandom};
      word[47:0] = {pick_coord(), pick_coord(), pick_coord()};
      if ($urandom_range(0, 3) == 0) begin
        word[DIST_LSB +: DIST_W] = '1;
      end
      @(negedge clk);
      hold = ($urandom_range(0, 99) < hold_percent);
      row_valid = ($urandom_range(0, 99) >= gap_percent);
      row_bank = $urandom;
      row_lane_valid = row_valid && ($urandom_range(0, 4) != 0);
      row_first = row_valid && n == 0;
      row_last = row_valid && ($urandom_range(0, 9) == 0);
      row_iter_last = row_last && $urandom;
      rd_data0 = row_bank ? {$urandom, $urandom, $urandom, $urandom} : word;
      rd_data1 = row_bank ? word : {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      while (hold) begin
        @(negedge clk);
        hold = ($urandom_range(0, 99) < hold_percent);
        @(posedge clk);
      end
    end
    @(negedge clk);
    row_valid = 1'b0;
    row_lane_valid = 1'b0;
    row_last = 1'b0;
    row_iter_last = 1'b0;
    hold = 1'b0;
    repeat (SEL_DELAY + 3) @(negedge clk);
  endtask

  int segments = 60;

  initial begin
    void'($value$plusargs("segments=%d", segments));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run_segment(300, 0, 0);
    run_segment(300, 0, 30);
    for (int s = 0; s < segments; s++) begin
      run_segment(300, 0, 10);
      run_segment(300, 35, 20);
    end
    repeat (20) @(negedge clk);
    if (sel_queue.size() != 0 || out_queue.size() != 0) begin
      $display("ERROR rows never left");
      errors++;
    end
    if (left_seen == 0 || changed_seen == 0 || latency_checked < 300) begin
      $display("ERROR weak coverage: %0d left, %0d changed, %0d latency", left_seen, changed_seen, latency_checked);
      errors++;
    end
    $display("fps_lane R=%0d: %0d rows, %0d left, %0d new distances, %0d latency checks", R, rows_checked, left_seen, changed_seen, latency_checked);
    if (errors == 0) begin
      $display("PASS fps_lane R=%0d", R);
    end else begin
      $display("FAIL fps_lane R=%0d: %0d errors", R, errors);
    end
    $finish;
  end

endmodule
