`timescale 1ns/1ps
module fps_distance_unit_tb;

  import fps_pkg::*;

  localparam int SIDE_W = 3;
  localparam int STAGES = 3;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              hold = 1'b0;
  logic              in_row = 1'b0;
  logic              in_valid = 1'b0;
  logic [REC_W-1:0]  in_rec = '0;
  logic [SIDE_W-1:0] in_side = '0;
  logic [REF_W-1:0]  ref_point = '0;
  logic              apply = 1'b0;
  logic              out_row;
  logic              out_fresh;
  logic              out_valid;
  logic [REC_W-1:0]  out_rec;
  logic [SIDE_W-1:0] out_side;

  fps_distance_unit #(
    .SIDE_W (SIDE_W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .hold      (hold),
    .in_row    (in_row),
    .in_valid  (in_valid),
    .in_rec    (in_rec),
    .in_side   (in_side),
    .ref_point (ref_point),
    .apply     (apply),
    .out_row   (out_row),
    .out_fresh (out_fresh),
    .out_valid (out_valid),
    .out_rec   (out_rec),
    .out_side  (out_side)
  );

  always #0.5 clk = !clk;

  // REFERENCE
  function automatic longint square(longint v);
    return v * v;
  endfunction

  function automatic logic [REC_W-1:0] expected_rec(logic [REC_W-1:0] rec, logic [REF_W-1:0] point, logic use_ref);
    longint distance;
    logic [DIST_W-1:0] kept;
    distance = 0;
    for (int a = 0; a < 3; a++) begin
      distance += square(longint'($signed(rec[16*a +: 16])) - longint'($signed(point[16*a +: 16])));
    end
    kept = rec[DIST_LSB +: DIST_W];
    if (use_ref && distance < longint'(kept)) begin
      kept = DIST_W'(distance);
    end
    return {kept, rec[DIST_LSB-1:0]};
  endfunction

  function automatic logic [15:0] pick_coord();
    case ($urandom_range(0, 5))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'(int'($urandom_range(0, 40)) - 20);
      default: return 16'($urandom);
    endcase
  endfunction

  // SCOREBOARD
  logic [REC_W-1:0]  queue_rec[$];
  logic [SIDE_W-1:0] queue_side[$];
  logic              queue_valid[$];
  int                queue_stamp[$];
  int                advances = 0;
  int                errors = 0;
  int                rows_checked = 0;
  int                records_checked = 0;
  int                closer_seen = 0;
  logic              last_hold = 1'b1;
  logic              held_row = 1'b0;
  logic [REC_W-1:0]  held_rec;
  logic              held_valid;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!hold) begin
        advances <= advances + 1;
        if (in_row) begin
          queue_rec.push_back(expected_rec(in_rec, ref_point, apply));
          closer_seen <= closer_seen + (in_valid && expected_rec(in_rec, ref_point, apply) != in_rec);
          queue_side.push_back(in_side);
          queue_valid.push_back(in_valid);
          queue_stamp.push_back(advances);
        end
      end

      if (out_fresh) begin
        if (queue_rec.size() == 0) begin
          $display("ERROR fresh row with nothing expected");
          errors++;
        end else begin
          logic [REC_W-1:0] rec;
          int stamp;
          rec = queue_rec.pop_front();
          stamp = queue_stamp.pop_front();
          if (!out_row || out_valid !== queue_valid.pop_front() || out_side !== queue_side.pop_front()) begin
            $display("ERROR row markers at advance %0d", advances);
            errors++;
          end
          if (out_valid && out_rec !== rec) begin
            $display("ERROR record %h expected %h", out_rec, rec);
            errors++;
          end
          if (advances - stamp != STAGES || last_hold) begin
            $display("ERROR latency: %0d advances", advances - stamp + 1);
            errors++;
          end
          rows_checked++;
          records_checked += out_valid;
        end
      end

      // A held row stays put and is not presented again.
      if (held_row && (out_fresh || !out_row || (held_valid && out_rec !== held_rec))) begin
        $display("ERROR held row changed");
        errors++;
      end
      held_row <= hold && out_row;
      held_rec <= out_rec;
      held_valid <= out_valid;
      last_hold <= hold;
    end
  end

  // STIMULUS
  task automatic run_segment(int rows, int hold_percent, int gap_percent);
    ref_point = {pick_coord(), pick_coord(), pick_coord()};
    apply = ($urandom_range(0, 4) != 0);
    for (int n = 0; n < rows; n++) begin
      logic [REC_W-1:0] rec;
      longint distance;
      rec = {$urandom, $urandom, $urandom, $urandom};
      rec[47:0] = {pick_coord(), pick_coord(), pick_coord()};
      distance = 0;
      for (int a = 0; a < 3; a++) begin
        distance += square(longint'($signed(rec[16*a +: 16])) - longint'($signed(ref_point[16*a +: 16])));
      end
      case ($urandom_range(0, 6))
        0: rec[DIST_LSB +: DIST_W] = '1;
        1: rec[DIST_LSB +: DIST_W] = '0;
        2: rec[DIST_LSB +: DIST_W] = DIST_W'(distance);
        3: rec[DIST_LSB +: DIST_W] = DIST_W'(distance + 1);
        4: rec[DIST_LSB +: DIST_W] = DIST_W'(distance > 0 ? distance - 1 : 0);
        default: ;
      endcase
      @(negedge clk);
      hold = ($urandom_range(0, 99) < hold_percent);
      in_row = ($urandom_range(0, 99) >= gap_percent);
      in_valid = in_row && ($urandom_range(0, 5) != 0);
      in_rec = rec;
      in_side = SIDE_W'($urandom);
      @(posedge clk);
      while (hold) begin
        @(negedge clk);
        hold = ($urandom_range(0, 99) < hold_percent);
        @(posedge clk);
      end
    end
    @(negedge clk);
    in_row = 1'b0;
    in_valid = 1'b0;
    hold = 1'b0;
    repeat (STAGES + 2) @(negedge clk);
  endtask

  int segments = 200;

  initial begin
    void'($value$plusargs("segments=%d", segments));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int s = 0; s < segments; s++) begin
      run_segment(200, 0, 0);
      run_segment(200, 30, 20);
    end
    repeat (8) @(negedge clk);
    if (queue_rec.size() != 0) begin
      $display("ERROR %0d rows never left", queue_rec.size());
      errors++;
    end
    if (closer_seen == 0) begin
      $display("ERROR no record took a new distance");
      errors++;
    end
    $display("fps_distance_unit: %0d rows, %0d records, %0d took a new distance", rows_checked, records_checked, closer_seen);
    if (errors == 0) begin
      $display("PASS fps_distance_unit");
    end else begin
      $display("FAIL fps_distance_unit: %0d errors", errors);
    end
    $finish;
  end

endmodule
