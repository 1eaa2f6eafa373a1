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
  localparam int HELD = LANES - 1;    // records an align buffer can keep between rows
  localparam int PAIRS = LANES / 2;
  localparam int PAIR_SUM_W = COORD_W + 1;
  localparam int ROW_SUM_W = COORD_W + 2;

  // CAPTURE STAGE
  logic                        take;
  logic                        cap_valid;
  logic                        cap_last;
  logic [LANES-1:0][REC_W-1:0] cap_rec;
  logic                        cap_gclk;

  assign take = out_row[0] & ~hold;

  fps_clock_gate u_cap_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (cap_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else if (!hold) begin
      cap_valid <= out_row[0];
    end
  end

  always_ff @(posedge cap_gclk) begin
    cap_rec  <= out_rec;
    cap_last <= out_last;
  end

  // END OF PASS
  // The last row's full beats go first (flush), then the records left over (done).
  // stats_valid follows the cycle in which the last beat is sent.
  logic                  flush;
  logic                  done;
  logic [SIDES-1:0][1:0] flush_count;
  logic                  rest_none;

  assign rest_none = flush_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush       <= 1'b0;
      done        <= 1'b0;
      stats_valid <= 1'b0;
    end else begin
      if (!hold) begin
        flush <= cap_valid & cap_last;
        done  <= flush & ~rest_none;
      end
      stats_valid <= ~hold & ((flush & rest_none) | done);
    end
  end

  // CHILD COMPACTION
  logic [SIDES-1:0][LANES-1:0]             side_mask;
  logic [SIDES-1:0]                        cap_full;
  logic [SIDES-1:0]                        rest_empty;
  logic [SIDES-1:0]                        beat_valid;
  logic [SIDES-1:0]                        beat_last;
  logic [SIDES-1:0][2:0]                   beat_count;
  logic [SIDES-1:0][LANES-1:0][REC_W-1:0]  beat_data;

  for (genvar s = 0; s < SIDES; s++) begin : g_side
    // intake: where each record of the row lands behind the records already held
    logic [1:0]                  held_count;
    logic [LANES-1:0]            mask;
    logic [LANES-1:0][2:0]       position;
    logic [2:0]                  total;
    logic [LANES-1:0][LANES-1:0] beat_from_lane;  // [slot][lane]
    logic [HELD-1:0][LANES-1:0]  held_from_lane;  // [slot][lane]
    logic [HELD-1:0]             held_load;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign mask[l] = out_row[l] & out_valid[l] & (out_side[l] == (s == 0));
      if (l == 0) begin : g_first
        assign position[l] = {1'b0, held_count};
      end else begin : g_next
        assign position[l] = position[l-1] + 3'(mask[l-1]);
      end
    end

    assign total        = position[LANES-1] + 3'(mask[LANES-1]);
    assign side_mask[s] = mask;

    for (genvar j = 0; j < LANES; j++) begin : g_beat_slot
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign beat_from_lane[j][l] = mask[l] & (position[l] == 3'(j));
      end
    end

    for (genvar k = 0; k < HELD; k++) begin : g_held_slot
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign held_from_lane[k][l] = mask[l] & (position[l] == {total[2], 2'(k)});
      end
      assign held_load[k] = |held_from_lane[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_count <= '0;
      end else if (take) begin
        held_count <= out_last ? 2'd0 : total[1:0];
      end
    end

    // capture
    logic [LANES-1:0][LANES-1:0] cap_beat_from_lane;
    logic [HELD-1:0]             cap_beat_from_held;
    logic [HELD-1:0][LANES-1:0]  cap_held_from_lane;
    logic [HELD-1:0]             cap_held_load;
    logic                        cap_side_full;
    logic [1:0]                  cap_rest;

    always_ff @(posedge cap_gclk) begin
      cap_side_full      <= total[2];
      cap_rest           <= total[1:0];
      cap_beat_from_lane <= beat_from_lane;
      cap_held_from_lane <= held_from_lane;
      cap_held_load      <= held_load;
      for (int j = 0; j < HELD; j++) begin
        cap_beat_from_held[j] <= held_count > 2'(j);
      end
    end

    assign cap_full[s]   = cap_side_full;
    assign rest_empty[s] = cap_rest == 2'd0;

    logic [1:0] rest;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rest <= '0;
      end else if (!hold && cap_valid && cap_last) begin
        rest <= cap_rest;
      end
    end

    assign flush_count[s] = rest;

    // beat slots, from the held records or from the captured row
    logic [HELD-1:0][REC_W-1:0]  held;
    logic [LANES-1:0][REC_W-1:0] slot;
    logic                        beat_load;
    logic                        beat_gclk;

    for (genvar j = 0; j < LANES; j++) begin : g_slot
      logic [REC_W-1:0] from_lanes;

      always_comb begin
        from_lanes = '0;
        for (int l = 0; l < LANES; l++) begin
          from_lanes = from_lanes | ({REC_W{cap_valid & cap_beat_from_lane[j][l]}} & cap_rec[l]);
        end
      end

      if (j < HELD) begin : g_with_held
        logic from_held;

        assign from_held = cap_valid ? cap_beat_from_held[j] : flush_count[s] > 2'(j);
        assign slot[j]   = from_lanes | ({REC_W{from_held}} & held[j]);
      end else begin : g_lanes_only
        assign slot[j] = from_lanes;
      end
    end

    assign beat_load = ~hold & ((cap_valid & cap_full[s]) | (flush & (flush_count[s] != 2'd0)));

    fps_clock_gate u_beat_gate (
      .clk     (clk),
      .enable  (beat_load),
      .scan_en (scan_en),
      .gclk    (beat_gclk)
    );

    logic [LANES-1:0][REC_W-1:0] data;
    logic [2:0]                  count;

    always_ff @(posedge beat_gclk) begin
      data  <= slot;
      count <= cap_valid ? 3'd4 : {1'b0, rest};
    end

    assign beat_data[s]  = data;
    assign beat_count[s] = count;

    // held records
    for (genvar k = 0; k < HELD; k++) begin : g_held
      logic [REC_W-1:0] from_lanes;
      logic             held_gclk;

      always_comb begin
        from_lanes = '0;
        for (int l = 0; l < LANES; l++) begin
          from_lanes = from_lanes | ({REC_W{cap_held_from_lane[k][l]}} & cap_rec[l]);
        end
      end

      fps_clock_gate u_held_gate (
        .clk     (clk),
        .enable  (~hold & cap_valid & cap_held_load[k]),
        .scan_en (scan_en),
        .gclk    (held_gclk)
      );

      always_ff @(posedge held_gclk) begin
        held[k] <= from_lanes;
      end
    end
  end

  // BEATS
  // The last beat of a pass is the right child's if it has one, else the left child's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_last  <= '0;
    end else if (!hold) begin
      if (cap_valid) begin
        beat_valid   <= cap_full;
        beat_last[0] <= cap_last & ~cap_full[1] & rest_empty[0] & rest_empty[1];
        beat_last[1] <= cap_last & rest_empty[0] & rest_empty[1];
      end else begin
        beat_valid[0] <= flush & (flush_count[0] != 2'd0);
        beat_valid[1] <= flush & (flush_count[1] != 2'd0);
        beat_last[0]  <= flush_count[1] == 2'd0;
        beat_last[1]  <= 1'b1;
      end
    end
  end

  assign beat0_valid = beat_valid[0] & ~hold;
  assign beat0_data  = beat_data[0];
  assign beat0_count = beat_count[0];
  assign beat0_dest  = cfg_left_num;
  assign beat0_last  = beat_last[0];
  assign beat1_valid = beat_valid[1] & ~hold;
  assign beat1_data  = beat_data[1];
  assign beat1_count = beat_count[1];
  assign beat1_dest  = cfg_right_num;
  assign beat1_last  = beat_last[1];

  // STATISTICS VALIDS
  // The statistics take each row once, as it enters the capture stage, and do not stop
  // under hold after that, so the totals are ready before the last beat is sent.
  logic pair_valid;
  logic part_valid;
  logic fresh;                        // the next row starts a pass
  logic part_gclk;
  logic total_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      part_valid <= 1'b0;
      fresh      <= 1'b1;
    end else begin
      pair_valid <= take;
      part_valid <= pair_valid;
      if (stats_valid) begin
        fresh <= 1'b1;
      end else if (part_valid) begin
        fresh <= 1'b0;
      end
    end
  end

  fps_clock_gate u_part_gate (
    .clk     (clk),
    .enable  (pair_valid),
    .scan_en (scan_en),
    .gclk    (part_gclk)
  );

  fps_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (part_valid),
    .scan_en (scan_en),
    .gclk    (total_gclk)
  );

  // CHILD STATISTICS
  // Bounds are kept in offset binary (sign bit inverted) so that every compare is
  // unsigned. A lane outside the child adds zero to the sums and the neutral value to
  // the bounds.
  logic [SIDES-1:0][COUNT_W-1:0]      total_count;
  logic [SIDES-1:0][2:0][SUM_W-1:0]   total_sum;
  logic [SIDES-1:0][2:0][COORD_W-1:0] total_lo;
  logic [SIDES-1:0][2:0][COORD_W-1:0] total_hi;

  for (genvar s = 0; s < SIDES; s++) begin : g_stats
    // counts
    logic [2:0]         pair_count;
    logic [2:0]         part_count;
    logic [COUNT_W-1:0] count;

    always_ff @(posedge cap_gclk) begin
      pair_count <= 3'(side_mask[s][0]) + 3'(side_mask[s][1]) + 3'(side_mask[s][2]) + 3'(side_mask[s][3]);
    end

    always_ff @(posedge part_gclk) begin
      part_count <= pair_count;
    end

    always_ff @(posedge total_gclk) begin
      count <= (fresh ? '0 : count) + COUNT_W'(part_count);
    end

    assign total_count[s] = count;

    for (genvar a = 0; a < 3; a++) begin : g_axis
      // lane values
      logic [LANES-1:0][COORD_W-1:0] lane_sum;
      logic [LANES-1:0][COORD_W-1:0] lane_lo;
      logic [LANES-1:0][COORD_W-1:0] lane_hi;

      for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [COORD_W-1:0] coord;
        logic [COORD_W-1:0] offset;

        assign coord       = out_rec[l][a*COORD_W +: COORD_W];
        assign offset      = {~coord[COORD_W-1], coord[COORD_W-2:0]};
        assign lane_sum[l] = side_mask[s][l] ? coord : '0;
        assign lane_lo[l]  = side_mask[s][l] ? offset : '1;
        assign lane_hi[l]  = side_mask[s][l] ? offset : '0;
      end

      // pairs of lanes
      logic [PAIRS-1:0][PAIR_SUM_W-1:0] pair_sum;
      logic [PAIRS-1:0][COORD_W-1:0]    pair_lo;
      logic [PAIRS-1:0][COORD_W-1:0]    pair_hi;

      for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        always_ff @(posedge cap_gclk) begin
          pair_sum[p] <= {lane_sum[2*p][COORD_W-1], lane_sum[2*p]}
                       + {lane_sum[2*p+1][COORD_W-1], lane_sum[2*p+1]};
          pair_lo[p]  <= (lane_lo[2*p+1] < lane_lo[2*p]) ? lane_lo[2*p+1] : lane_lo[2*p];
          pair_hi[p]  <= (lane_hi[2*p+1] > lane_hi[2*p]) ? lane_hi[2*p+1] : lane_hi[2*p];
        end
      end

      // whole row
      logic [ROW_SUM_W-1:0] part_sum;
      logic [COORD_W-1:0]   part_lo;
      logic [COORD_W-1:0]   part_hi;

      always_ff @(posedge part_gclk) begin
        part_sum <= {pair_sum[0][PAIR_SUM_W-1], pair_sum[0]} + {pair_sum[1][PAIR_SUM_W-1], pair_sum[1]};
        part_lo  <= (pair_lo[1] < pair_lo[0]) ? pair_lo[1] : pair_lo[0];
        part_hi  <= (pair_hi[1] > pair_hi[0]) ? pair_hi[1] : pair_hi[0];
      end

      // pass totals
      logic [SUM_W-1:0]   sum;
      logic [COORD_W-1:0] lo;
      logic [COORD_W-1:0] hi;
      logic [COORD_W-1:0] base_lo;
      logic [COORD_W-1:0] base_hi;

      assign base_lo = fresh ? '1 : lo;
      assign base_hi = fresh ? '0 : hi;

      always_ff @(posedge total_gclk) begin
        sum <= (fresh ? '0 : sum) + {{(SUM_W - ROW_SUM_W){part_sum[ROW_SUM_W-1]}}, part_sum};
        lo  <= (part_lo < base_lo) ? part_lo : base_lo;
        hi  <= (part_hi > base_hi) ? part_hi : base_hi;
      end

      assign total_sum[s][a] = sum;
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
