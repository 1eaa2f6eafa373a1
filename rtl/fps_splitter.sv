// Left and right compaction into store beats, with the child bounds, sums and counts.
module fps_splitter
  import fps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        hold,
  input  logic [LANES-1:0]            out_row,
  input  logic [LANES-1:0]            out_valid,
  input  logic [LANES-1:0][REC_W-1:0] out_rec,
  input  logic [LANES-1:0]            out_side,
  input  logic                        out_last,
  input  logic [7:0]                  cfg_left_num,
  input  logic [7:0]                  cfg_right_num,
  output logic                        beat0_valid,
  output logic [BEAT_W-1:0]           beat0_data,
  output logic [2:0]                  beat0_count,
  output logic [7:0]                  beat0_dest,
  output logic                        beat0_last,
  output logic                        beat1_valid,
  output logic [BEAT_W-1:0]           beat1_data,
  output logic [2:0]                  beat1_count,
  output logic [7:0]                  beat1_dest,
  output logic                        beat1_last,
  output logic                        stats_valid,
  output logic [COUNT_W-1:0]          left_count,
  output logic [3*SUM_W-1:0]          left_sum,
  output logic [3*COORD_W-1:0]        left_lo,
  output logic [3*COORD_W-1:0]        left_hi,
  output logic [COUNT_W-1:0]          right_count,
  output logic [3*SUM_W-1:0]          right_sum,
  output logic [3*COORD_W-1:0]        right_lo,
  output logic [3*COORD_W-1:0]        right_hi
);

  localparam int SIDES = 2;           // 0 left, 1 right
  localparam int HELD = LANES - 1;    // records an align buffer keeps between rows
  localparam int ROW_SUM_W = COORD_W + 2;
  localparam int HALF_W = SUM_W / 2;

  // PASS SEQUENCE
  // A row is taken straight from the lane output registers. After the last row, the
  // flush cycle sends the records left over and the settle cycle lets the statistics
  // finish, so stats_valid always follows the last beat.
  logic             take;
  logic             flush;
  logic             settle;
  logic             rest_none;
  logic [SIDES-1:0] beat_full;
  logic [SIDES-1:0] rest_empty;       // no record held
  logic [SIDES-1:0] row_rest_empty;   // no record held after the row

  assign take      = out_row[0] & ~hold;
  assign rest_none = &rest_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush       <= 1'b0;
      settle      <= 1'b0;
      stats_valid <= 1'b0;
    end else begin
      flush       <= (take & out_last) | (flush & hold & ~rest_none);
      settle      <= flush & ~(hold & ~rest_none);
      stats_valid <= settle;
    end
  end

  // CHILD COMPACTION
  // Each child keeps up to three records between rows. A row's records of a child go
  // behind them in lane order, the first four form a beat and the rest are kept. The
  // new records take consecutive places, so each place modulo four gets at most one
  // lane, and a kept record stays in its slot.
  logic [SIDES-1:0][LANES-1:0]            side_mask;
  logic [SIDES-1:0]                       beat_valid;
  logic [SIDES-1:0][2:0]                  beat_count;
  logic [SIDES-1:0][LANES-1:0][REC_W-1:0] beat_data;

  for (genvar s = 0; s < SIDES; s++) begin : g_side
    logic [1:0]                  held_count;
    logic [HELD-1:0][REC_W-1:0]  held;
    logic [LANES-1:0]            mask;
    logic [LANES-1:0][2:0]       position;
    logic [2:0]                  total;
    logic [LANES-1:0][LANES-1:0] slot_lane;   // [slot][lane]
    logic [LANES-1:0][REC_W-1:0] rotated;     // the row's records by slot

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign mask[l] = out_row[l] & out_valid[l] & (out_side[l] == (s == 0));
      if (l == 0) begin : g_first
        assign position[l] = {1'b0, held_count};
      end else begin : g_next
        assign position[l] = position[l-1] + 3'(mask[l-1]);
      end
    end

    assign total             = position[LANES-1] + 3'(mask[LANES-1]);
    assign side_mask[s]      = mask;
    assign beat_full[s]      = total[2];
    assign rest_empty[s]     = held_count == 2'd0;
    assign row_rest_empty[s] = total[1:0] == 2'd0;

    for (genvar j = 0; j < LANES; j++) begin : g_slot
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign slot_lane[j][l] = mask[l] & (position[l][1:0] == 2'(j));
      end

      always_comb begin
        rotated[j] = '0;
        for (int l = 0; l < LANES; l++) begin
          rotated[j] = rotated[j] | ({REC_W{slot_lane[j][l]}} & out_rec[l]);
        end
      end
    end

    // held records
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_count <= '0;
      end else if (take) begin
        held_count <= total[1:0];
      end else if (flush && !hold) begin
        held_count <= '0;
      end
    end

    // A slot may also load a record that goes into the beat, but only beyond the new
    // held count, where it is never read.
    for (genvar k = 0; k < HELD; k++) begin : g_held
      logic held_gclk;

      fps_clock_gate u_held_gate (
        .clk     (clk),
        .enable  (take & (|slot_lane[k])),
        .scan_en (scan_en),
        .gclk    (held_gclk)
      );

      always_ff @(posedge held_gclk) begin
        held[k] <= rotated[k];
      end
    end

    // beat slots: held records first, then the row
    for (genvar j = 0; j < LANES; j++) begin : g_beat_slot
      if (j < HELD) begin : g_with_held
        assign beat_data[s][j] = (held_count > 2'(j)) ? held[j] : rotated[j];
      end else begin : g_lanes_only
        assign beat_data[s][j] = rotated[j];
      end
    end

    assign beat_valid[s] = (take & beat_full[s]) | (flush & ~hold & ~rest_empty[s]);
    assign beat_count[s] = flush ? {1'b0, held_count} : 3'd4;
  end

  // BEATS
  // The last beat of a pass is the right child's if it has one, else the left child's.
  assign beat0_valid = beat_valid[0];
  assign beat0_data  = beat_data[0];
  assign beat0_count = beat_count[0];
  assign beat0_dest  = cfg_left_num;
  assign beat0_last  = flush ? rest_empty[1] : out_last & ~beat_full[1] & (&row_rest_empty);
  assign beat1_valid = beat_valid[1];
  assign beat1_data  = beat_data[1];
  assign beat1_count = beat_count[1];
  assign beat1_dest  = cfg_right_num;
  assign beat1_last  = flush | (out_last & (&row_rest_empty));

  // STATISTICS SEQUENCE
  // The statistics take each row once, as it is taken, and run free afterwards.
  logic row_valid;
  logic total_valid;
  logic fresh;                        // the next row starts a pass
  logic fresh_high;                   // the high sum halves restart with the next carry
  logic row_gclk;
  logic total_gclk;
  logic high_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid   <= 1'b0;
      total_valid <= 1'b0;
      fresh       <= 1'b1;
    end else begin
      row_valid   <= take;
      total_valid <= row_valid;
      if (stats_valid) begin
        fresh <= 1'b1;
      end else if (row_valid) begin
        fresh <= 1'b0;
      end
    end
  end

  fps_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (row_gclk)
  );

  fps_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (row_valid),
    .scan_en (scan_en),
    .gclk    (total_gclk)
  );

  fps_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (total_valid),
    .scan_en (scan_en),
    .gclk    (high_gclk)
  );

  always_ff @(posedge total_gclk) begin
    fresh_high <= fresh;
  end

  // CHILD STATISTICS
  // Bounds are kept in offset binary (sign bit inverted), so that every compare is
  // unsigned. A sum is kept in two halves, and the carry and sign of the low half reach
  // the high half a cycle later.
  logic [SIDES-1:0][COUNT_W-1:0]      total_count;
  logic [SIDES-1:0][2:0][SUM_W-1:0]   total_sum;
  logic [SIDES-1:0][2:0][COORD_W-1:0] total_lo;
  logic [SIDES-1:0][2:0][COORD_W-1:0] total_hi;

  // lane order per axis, shared by both children
  logic [2:0][LANES-1:0][COORD_W-1:0] offset;
  logic [2:0][LANES-1:0][LANES-1:0]   below;        // [axis][l][m]: lane l below lane m
  logic [2:0][LANES-1:0][LANES-1:0]   not_above;    // [axis][l][m]: lane l at most lane m

  for (genvar a = 0; a < 3; a++) begin : g_order
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign offset[a][l] = {~out_rec[l][a*COORD_W + COORD_W - 1], out_rec[l][a*COORD_W +: COORD_W-1]};
    end
    for (genvar l = 0; l < LANES; l++) begin : g_first
      for (genvar m = 0; m < LANES; m++) begin : g_second
        if (l < m) begin : g_compare
          assign below[a][l][m]     = offset[a][l] < offset[a][m];
          assign not_above[a][l][m] = below[a][l][m] | (offset[a][l] == offset[a][m]);
        end else if (l > m) begin : g_mirror
          assign below[a][l][m]     = ~not_above[a][m][l];
          assign not_above[a][l][m] = ~below[a][m][l];
        end else begin : g_self
          assign below[a][l][m]     = 1'b0;
          assign not_above[a][l][m] = 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < SIDES; s++) begin : g_stats
    logic [LANES-1:0] mask;

    assign mask = side_mask[s];

    // count
    logic [2:0]         row_count;
    logic [COUNT_W-1:0] count;

    always_ff @(posedge row_gclk) begin
      row_count <= 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
    end

    always_ff @(posedge total_gclk) begin
      count <= (fresh ? '0 : count) + COUNT_W'(row_count);
    end

    assign total_count[s] = count;

    for (genvar a = 0; a < 3; a++) begin : g_axis
      // row bounds: a lane wins over each other lane of the child, ties to the lower lane
      logic [LANES-1:0]   low_lane;
      logic [LANES-1:0]   high_lane;
      logic [COORD_W-1:0] row_low;
      logic [COORD_W-1:0] row_high;

      for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [LANES-1:0] low_wins;
        logic [LANES-1:0] high_wins;

        for (genvar m = 0; m < LANES; m++) begin : g_other
          if (m < l) begin : g_before
            assign low_wins[m]  = ~mask[m] | below[a][l][m];
            assign high_wins[m] = ~mask[m] | below[a][m][l];
          end else begin : g_after
            assign low_wins[m]  = ~mask[m] | not_above[a][l][m];
            assign high_wins[m] = ~mask[m] | not_above[a][m][l];
          end
        end

        assign low_lane[l]  = mask[l] & (&low_wins);
        assign high_lane[l] = mask[l] & (&high_wins);
      end

      always_comb begin
        row_low  = {COORD_W{~|mask}};
        row_high = '0;
        for (int l = 0; l < LANES; l++) begin
          row_low  = row_low | ({COORD_W{low_lane[l]}} & offset[a][l]);
          row_high = row_high | ({COORD_W{high_lane[l]}} & offset[a][l]);
        end
      end

      // row sum: two carry-save steps and one carry-propagate add
      logic [LANES-1:0][ROW_SUM_W-1:0] addend;
      logic [ROW_SUM_W-1:0]            save0;
      logic [ROW_SUM_W-1:0]            carry0;
      logic [ROW_SUM_W-1:0]            save1;
      logic [ROW_SUM_W-1:0]            carry1;

      for (genvar l = 0; l < LANES; l++) begin : g_addend
        logic [COORD_W-1:0] coord;

        assign coord     = out_rec[l][a*COORD_W +: COORD_W];
        assign addend[l] = {ROW_SUM_W{mask[l]}} & {{(ROW_SUM_W - COORD_W){coord[COORD_W-1]}}, coord};
      end

      assign save0  = addend[0] ^ addend[1] ^ addend[2];
      assign carry0 = {(addend[0][ROW_SUM_W-2:0] & addend[1][ROW_SUM_W-2:0])
                     | (addend[0][ROW_SUM_W-2:0] & addend[2][ROW_SUM_W-2:0])
                     | (addend[1][ROW_SUM_W-2:0] & addend[2][ROW_SUM_W-2:0]), 1'b0};
      assign save1  = save0 ^ carry0 ^ addend[3];
      assign carry1 = {(save0[ROW_SUM_W-2:0] & carry0[ROW_SUM_W-2:0])
                     | (save0[ROW_SUM_W-2:0] & addend[3][ROW_SUM_W-2:0])
                     | (carry0[ROW_SUM_W-2:0] & addend[3][ROW_SUM_W-2:0]), 1'b0};

      // row registers
      logic [ROW_SUM_W-1:0] part_sum;
      logic [COORD_W-1:0]   part_lo;
      logic [COORD_W-1:0]   part_hi;

      always_ff @(posedge row_gclk) begin
        part_sum <= save1 + carry1;
        part_lo  <= row_low;
        part_hi  <= row_high;
      end

      // pass totals
      logic [HALF_W-1:0]  sum_low;
      logic [HALF_W-1:0]  sum_high;
      logic               low_carry;
      logic               low_sign;
      logic [COORD_W-1:0] lo;
      logic [COORD_W-1:0] hi;
      logic [COORD_W-1:0] base_lo;
      logic [COORD_W-1:0] base_hi;

      assign base_lo = fresh ? '1 : lo;
      assign base_hi = fresh ? '0 : hi;

      always_ff @(posedge total_gclk) begin
        {low_carry, sum_low} <= {1'b0, fresh ? {HALF_W{1'b0}} : sum_low} + {1'b0, part_sum};
        low_sign             <= part_sum[ROW_SUM_W-1];
        lo                   <= (part_lo < base_lo) ? part_lo : base_lo;
        hi                   <= (part_hi > base_hi) ? part_hi : base_hi;
      end

      // The high half adds the carry and the sign extension of the row sum, -1, 0 or +1.
      always_ff @(posedge high_gclk) begin
        sum_high <= (fresh_high ? '0 : sum_high) + {{(HALF_W - 1){low_sign & ~low_carry}}, low_sign ^ low_carry};
      end

      assign total_sum[s][a] = {sum_high, sum_low};
      assign total_lo[s][a]  = lo;
      assign total_hi[s][a]  = hi;
    end
  end

  // RESULTS
  for (genvar a = 0; a < 3; a++) begin : g_bounds
    assign left_lo[a*COORD_W +: COORD_W]  = {~total_lo[0][a][COORD_W-1], total_lo[0][a][COORD_W-2:0]};
    assign left_hi[a*COORD_W +: COORD_W]  = {~total_hi[0][a][COORD_W-1], total_hi[0][a][COORD_W-2:0]};
    assign right_lo[a*COORD_W +: COORD_W] = {~total_lo[1][a][COORD_W-1], total_lo[1][a][COORD_W-2:0]};
    assign right_hi[a*COORD_W +: COORD_W] = {~total_hi[1][a][COORD_W-1], total_hi[1][a][COORD_W-2:0]};
  end

  assign left_count  = total_count[0];
  assign left_sum    = total_sum[0];
  assign right_count = total_count[1];
  assign right_sum   = total_sum[1];

endmodule
