// Lane max tree, running maxima per child bucket and per iteration, and the sample stream.
module fps_selector
  import fps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            sel_row,
  input  logic [LANES-1:0]            sel_valid,
  input  logic [LANES-1:0][REC_W-1:0] sel_rec,
  input  logic [LANES-1:0]            sel_side,
  input  logic                        sel_last,
  input  logic                        sel_iter_last,
  input  logic                        first_rec_valid,
  input  logic [REC_W-1:0]            first_rec,
  input  logic                        iter_start,
  input  logic                        seed_valid,
  input  logic [REC_W-1:0]            seed_rec,
  input  logic                        iter_empty,
  input  logic                        last_sample,
  output logic                        far_valid,
  output logic                        left_far_valid,
  output logic [REC_W-1:0]            left_far,
  output logic                        right_far_valid,
  output logic [REC_W-1:0]            right_far,
  output logic                        sample_valid,
  output logic [REC_W-1:0]            sample_rec,
  output logic                        smp_room,
  output logic                        smp_empty,
  output logic                        smp_valid,
  output logic [63:0]                 smp_data,
  input  logic                        smp_ready
);

  localparam int KEY_W = DIST_W + INDEX_W;
  localparam int PAIRS = LANES / 2;
  localparam int SMP_W = DIST_W + INDEX_W + 1;

  // ORDER KEYS
  // A larger key is the greater record: higher distance, then lower index.
  logic [LANES-1:0][KEY_W-1:0] lane_key;
  logic [LANES-1:0]            lane_left;
  logic [LANES-1:0]            lane_right;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_key
    assign lane_key[l]   = {sel_rec[l][DIST_LSB +: DIST_W], ~sel_rec[l][INDEX_LSB +: INDEX_W]};
    assign lane_left[l]  = sel_row[l] & sel_valid[l] & sel_side[l];
    assign lane_right[l] = sel_row[l] & sel_valid[l] & ~sel_side[l];
  end

  // PAIR STAGE
  logic                        pair_valid;
  logic                        pair_last;
  logic                        pair_iter_last;
  logic [PAIRS-1:0]            pair_left_valid;
  logic [PAIRS-1:0]            pair_right_valid;
  logic [PAIRS-1:0][REC_W-1:0] pair_left;
  logic [PAIRS-1:0][REC_W-1:0] pair_right;
  logic [PAIRS-1:0][REC_W-1:0] pair_best;
  logic                        pair_gclk;

  fps_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (sel_row[0]),
    .scan_en (scan_en),
    .gclk    (pair_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid       <= 1'b0;
      pair_left_valid  <= '0;
      pair_right_valid <= '0;
    end else begin
      pair_valid <= sel_row[0];
      for (int p = 0; p < PAIRS; p++) begin
        pair_left_valid[p]  <= lane_left[2*p] | lane_left[2*p+1];
        pair_right_valid[p] <= lane_right[2*p] | lane_right[2*p+1];
      end
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic upper_greater;
    logic upper_wins;
    logic left_upper;
    logic right_upper;

    // Equal records keep the lower lane, so the upper lane needs a strict win.
    assign upper_greater = lane_key[2*p+1] > lane_key[2*p];
    assign upper_wins    = (lane_left[2*p+1] | lane_right[2*p+1])
                         & (~(lane_left[2*p] | lane_right[2*p]) | upper_greater);
    assign left_upper    = lane_left[2*p+1] & (~lane_left[2*p] | upper_greater);
    assign right_upper   = lane_right[2*p+1] & (~lane_right[2*p] | upper_greater);

    always_ff @(posedge pair_gclk) begin
      pair_left[p]  <= left_upper ? sel_rec[2*p+1] : sel_rec[2*p];
      pair_right[p] <= right_upper ? sel_rec[2*p+1] : sel_rec[2*p];
      pair_best[p]  <= upper_wins ? sel_rec[2*p+1] : sel_rec[2*p];
    end
  end

  always_ff @(posedge pair_gclk) begin
    pair_last      <= sel_last;
    pair_iter_last <= sel_iter_last;
  end

  // ROW STAGE
  logic [PAIRS-1:0] pair_best_valid;
  logic             row_left_upper;
  logic             row_right_upper;
  logic             row_best_upper;

  assign pair_best_valid = pair_left_valid | pair_right_valid;

  assign row_left_upper  = pair_left_valid[1] & (~pair_left_valid[0]
                         | {pair_left[1][DIST_LSB +: DIST_W], ~pair_left[1][INDEX_LSB +: INDEX_W]}
                         > {pair_left[0][DIST_LSB +: DIST_W], ~pair_left[0][INDEX_LSB +: INDEX_W]});
  assign row_right_upper = pair_right_valid[1] & (~pair_right_valid[0]
                         | {pair_right[1][DIST_LSB +: DIST_W], ~pair_right[1][INDEX_LSB +: INDEX_W]}
                         > {pair_right[0][DIST_LSB +: DIST_W], ~pair_right[0][INDEX_LSB +: INDEX_W]});
  assign row_best_upper  = pair_best_valid[1] & (~pair_best_valid[0]
                         | {pair_best[1][DIST_LSB +: DIST_W], ~pair_best[1][INDEX_LSB +: INDEX_W]}
                         > {pair_best[0][DIST_LSB +: DIST_W], ~pair_best[0][INDEX_LSB +: INDEX_W]});

  logic             row_valid;
  logic             row_last;
  logic             row_iter_last;
  logic             row_left_valid;
  logic             row_right_valid;
  logic             row_best_valid;
  logic [REC_W-1:0] row_left;
  logic [REC_W-1:0] row_right;
  logic [REC_W-1:0] row_best;
  logic             row_gclk;

  fps_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (pair_valid),
    .scan_en (scan_en),
    .gclk    (row_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid       <= 1'b0;
      row_last        <= 1'b0;
      row_iter_last   <= 1'b0;
      row_left_valid  <= 1'b0;
      row_right_valid <= 1'b0;
      row_best_valid  <= 1'b0;
    end else begin
      row_valid       <= pair_valid;
      row_last        <= pair_valid & pair_last;
      row_iter_last   <= pair_valid & pair_iter_last;
      row_left_valid  <= pair_valid & (|pair_left_valid);
      row_right_valid <= pair_valid & (|pair_right_valid);
      row_best_valid  <= pair_valid & (|pair_best_valid);
    end
  end

  always_ff @(posedge row_gclk) begin
    row_left  <= row_left_upper ? pair_left[1] : pair_left[0];
    row_right <= row_right_upper ? pair_right[1] : pair_right[0];
    row_best  <= row_best_upper ? pair_best[1] : pair_best[0];
  end

  // CHILD MAXIMA
  // Each running maximum has one compare and select, with registered operands.
  logic             left_max_valid;
  logic             right_max_valid;
  logic [REC_W-1:0] left_max;
  logic [REC_W-1:0] right_max;
  logic             left_take;
  logic             right_take;
  logic             child_gclk;

  assign left_take  = row_left_valid & (~left_max_valid | far_valid
                    | {row_left[DIST_LSB +: DIST_W], ~row_left[INDEX_LSB +: INDEX_W]}
                    > {left_max[DIST_LSB +: DIST_W], ~left_max[INDEX_LSB +: INDEX_W]});
  assign right_take = row_right_valid & (~right_max_valid | far_valid
                    | {row_right[DIST_LSB +: DIST_W], ~row_right[INDEX_LSB +: INDEX_W]}
                    > {right_max[DIST_LSB +: DIST_W], ~right_max[INDEX_LSB +: INDEX_W]});

  fps_clock_gate u_child_gate (
    .clk     (clk),
    .enable  (row_valid),
    .scan_en (scan_en),
    .gclk    (child_gclk)
  );

  always_ff @(posedge child_gclk) begin
    left_max  <= left_take ? row_left : left_max;
    right_max <= right_take ? row_right : right_max;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_max_valid  <= 1'b0;
      right_max_valid <= 1'b0;
      far_valid       <= 1'b0;
    end else begin
      left_max_valid  <= (left_max_valid & ~far_valid) | row_left_valid;
      right_max_valid <= (right_max_valid & ~far_valid) | row_right_valid;
      far_valid       <= row_last;
    end
  end

  assign left_far_valid  = left_max_valid;
  assign left_far        = left_max;
  assign right_far_valid = right_max_valid;
  assign right_far       = right_max;

  // ITERATION MAXIMUM
  logic             iter_max_valid;
  logic [REC_W-1:0] iter_max;
  logic             iter_take;
  logic             iter_gclk;

  assign iter_take = row_best_valid & (~iter_max_valid
                   | {row_best[DIST_LSB +: DIST_W], ~row_best[INDEX_LSB +: INDEX_W]}
                   > {iter_max[DIST_LSB +: DIST_W], ~iter_max[INDEX_LSB +: INDEX_W]});

  fps_clock_gate u_iter_gate (
    .clk     (clk),
    .enable  (row_valid | iter_start),
    .scan_en (scan_en),
    .gclk    (iter_gclk)
  );

  always_ff @(posedge iter_gclk) begin
    if (iter_start) begin
      iter_max <= seed_rec;
    end else if (iter_take) begin
      iter_max <= row_best;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_max_valid <= 1'b0;
    end else if (iter_start) begin
      iter_max_valid <= seed_valid;
    end else begin
      iter_max_valid <= iter_max_valid | row_best_valid;
    end
  end

  // SAMPLE PUSH
  // Sample 0 wins a collision with an iteration sample, which then waits a cycle.
  logic             push_pending;
  logic             push;
  logic [SMP_W-1:0] push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= (push_pending & first_rec_valid) | row_iter_last | iter_empty;
    end
  end

  assign push         = first_rec_valid | push_pending;
  assign sample_valid = push;
  assign sample_rec   = first_rec_valid ? {{DIST_W{1'b1}}, first_rec[DIST_LSB-1:0]} : iter_max;
  assign push_data    = {last_sample, sample_rec[DIST_LSB +: DIST_W], sample_rec[INDEX_LSB +: INDEX_W]};

  // SAMPLE SKID BUFFER
  // Both gates open on registered terms, because their clocks arrive too early for
  // smp_ready, which only selects the head's next value at its D pins. A spare
  // loaded in the cycle that the push goes straight to the head stays invalid.
  logic             smp_head_valid;
  logic             smp_spare_valid;
  logic [SMP_W-1:0] smp_head;
  logic [SMP_W-1:0] smp_spare;
  logic [SMP_W-1:0] head_if_ready;
  logic [SMP_W-1:0] head_if_stalled;
  logic             smp_pop;
  logic             head_gclk;
  logic             spare_gclk;

  assign smp_pop         = smp_head_valid & smp_ready;
  assign head_if_ready   = !rst_n ? '0 : smp_spare_valid ? smp_spare : push_data;
  assign head_if_stalled = !rst_n ? '0 : smp_head_valid ? smp_head : push_data;

  // The head register also loads during reset, so that smp_data leaves reset at zero.
  fps_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (smp_spare_valid | push | ~rst_n),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  fps_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (push & smp_head_valid),
    .scan_en (scan_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge head_gclk) begin
    smp_head <= smp_ready ? head_if_ready : head_if_stalled;
  end

  always_ff @(posedge spare_gclk) begin
    smp_spare <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_head_valid  <= 1'b0;
      smp_spare_valid <= 1'b0;
    end else begin
      smp_head_valid  <= smp_spare_valid | push | (smp_head_valid & ~smp_ready);
      smp_spare_valid <= smp_head_valid & (smp_spare_valid | push) & (~smp_pop | (smp_spare_valid & push));
    end
  end

  assign smp_valid = smp_head_valid;
  assign smp_data  = {{(64 - SMP_W){1'b0}}, smp_head};

  // ROOM
  // Samples already decided in the pipeline count as taken places.
  logic [2:0] smp_taken;

  assign smp_taken = 3'(smp_head_valid) + 3'(smp_spare_valid) + 3'(pair_valid & pair_iter_last)
                   + 3'(row_iter_last) + 3'(push_pending);
  assign smp_room  = smp_taken < 3'd2;
  assign smp_empty = smp_taken == 3'd0;

endmodule
