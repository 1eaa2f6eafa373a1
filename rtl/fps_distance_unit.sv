// Applies one reference point to a record: squared distance and minimum, in three stages.
module fps_distance_unit
  import fps_pkg::*;
#(
  parameter int SIDE_W = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              hold,
  input  logic              in_row,
  input  logic              in_valid,
  input  logic [REC_W-1:0]  in_rec,
  input  logic [SIDE_W-1:0] in_side,
  input  logic [REF_W-1:0]  ref_point,
  input  logic              apply,
  output logic              out_row,
  output logic              out_fresh,
  output logic              out_valid,
  output logic [REC_W-1:0]  out_rec,
  output logic [SIDE_W-1:0] out_side
);

  localparam int SQUARE_W = 2 * COORD_W;
  localparam int TOTAL_W = SQUARE_W + 2;   // three squares stay below 2^34
  localparam int GAP_W = DIST_W + 1;       // signed room for dist minus the distance
  localparam int TERMS = 9;                // folded rows of one square

  // CARRY-SAVE STEP
  // Every row is non-negative and all rows add up to less than 2^34, so the
  // carry dropped above bit 33 is always zero.
  function automatic logic [TOTAL_W-1:0] csa_sum(
    input logic [TOTAL_W-1:0] a,
    input logic [TOTAL_W-1:0] b,
    input logic [TOTAL_W-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [TOTAL_W-1:0] csa_carry(
    input logic [TOTAL_W-1:0] a,
    input logic [TOTAL_W-1:0] b,
    input logic [TOTAL_W-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // SIDEBAND
  logic              s1_row;
  logic              s1_valid;
  logic [SIDE_W-1:0] s1_side;
  logic              s2_row;
  logic              s2_valid;
  logic [SIDE_W-1:0] s2_side;
  logic              s3_row;
  logic              s3_fresh;
  logic              s3_valid;
  logic [SIDE_W-1:0] s3_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_row <= 1'b0;
      s1_valid <= 1'b0;
      s1_side <= '0;
      s2_row <= 1'b0;
      s2_valid <= 1'b0;
      s2_side <= '0;
      s3_row <= 1'b0;
      s3_valid <= 1'b0;
      s3_side <= '0;
    end else if (!hold) begin
      s1_row <= in_row;
      s1_valid <= in_valid;
      s1_side <= in_side;
      s2_row <= s1_row;
      s2_valid <= s1_valid;
      s2_side <= s1_side;
      s3_row <= s2_row;
      s3_valid <= s2_valid;
      s3_side <= s2_side;
    end
  end

  // A row is fresh only in its first cycle in stage 3, so a held row is not
  // presented twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_fresh <= 1'b0;
    end else begin
      s3_fresh <= s2_row && !hold;
    end
  end

  // STAGE 1: DIFFERENCES
  logic [2:0][COORD_W-1:0] magnitude;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic signed [COORD_W:0] coord;
    logic signed [COORD_W:0] ref_coord;
    logic signed [COORD_W:0] forward;
    logic [COORD_W-1:0]      backward;

    assign coord = {in_rec[COORD_W*a+COORD_W-1], in_rec[COORD_W*a +: COORD_W]};
    assign ref_coord = {ref_point[COORD_W*a+COORD_W-1], ref_point[COORD_W*a +: COORD_W]};

    // Both differences are formed so that the sign only steers a mux. The
    // negated one always fits in 16 bits when it is taken.
    assign forward = coord - ref_coord;
    assign backward = ref_coord[COORD_W-1:0] - coord[COORD_W-1:0];
    assign magnitude[a] = forward[COORD_W] ? backward : forward[COORD_W-1:0];
  end

  logic                    stage1_clk;
  logic [REC_W-1:0]        s1_rec;
  logic [2:0][COORD_W-1:0] s1_magnitude;

  fps_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (in_valid && !hold),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_rec <= in_rec;
    s1_magnitude <= magnitude;
  end

  // STAGE 2: PARTIAL PRODUCTS AND COMPRESSION
  logic [3*TERMS-1:0][TOTAL_W-1:0] level0;
  logic [17:0][TOTAL_W-1:0]        level1;
  logic [11:0][TOTAL_W-1:0]        level2;
  logic [7:0][TOTAL_W-1:0]         level3;
  logic [5:0][TOTAL_W-1:0]         level4;
  logic [3:0][TOTAL_W-1:0]         level5;
  logic [2:0][TOTAL_W-1:0]         level6;
  logic [1:0][TOTAL_W-1:0]         level7;

  for (genvar a = 0; a < 3; a++) begin : g_square
    logic [COORD_W-1:0]              m;
    logic [COORD_W-1:0][TOTAL_W-1:0] terms;

    assign m = s1_magnitude[a];

    // Square terms, m_i m_j at bit i+j+1 and m_i at bit 2i
    for (genvar i = 0; i < COORD_W; i++) begin : g_term
      logic [TOTAL_W-1:0] pattern;

      assign pattern = ((TOTAL_W'(m) >> (i + 1)) << (2 * i + 2)) | (TOTAL_W'(1) << (2 * i));
      assign terms[i] = {TOTAL_W{m[i]}} & pattern;
    end

    // Terms i and i + 8 never overlap for i > 0, so they share a row.
    assign level0[TERMS*a] = terms[0];
    assign level0[TERMS*a+8] = terms[8];
    for (genvar k = 1; k < 8; k++) begin : g_fold
      assign level0[TERMS*a+k] = terms[k] | terms[k+8];
    end
  end

  // 27 rows to 2
  for (genvar g = 0; g < 9; g++) begin : g_level1
    assign level1[2*g] = csa_sum(level0[3*g], level0[3*g+1], level0[3*g+2]);
    assign level1[2*g+1] = csa_carry(level0[3*g], level0[3*g+1], level0[3*g+2]);
  end

  for (genvar g = 0; g < 6; g++) begin : g_level2
    assign level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  for (genvar g = 0; g < 4; g++) begin : g_level3
    assign level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    assign level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2*g] = csa_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
    assign level4[2*g+1] = csa_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
  end

  assign level4[5:4] = level3[7:6];

  for (genvar g = 0; g < 2; g++) begin : g_level5
    assign level5[2*g] = csa_sum(level4[3*g], level4[3*g+1], level4[3*g+2]);
    assign level5[2*g+1] = csa_carry(level4[3*g], level4[3*g+1], level4[3*g+2]);
  end

  assign level6[0] = csa_sum(level5[0], level5[1], level5[2]);
  assign level6[1] = csa_carry(level5[0], level5[1], level5[2]);
  assign level6[2] = level5[3];

  assign level7[0] = csa_sum(level6[0], level6[1], level6[2]);
  assign level7[1] = csa_carry(level6[0], level6[1], level6[2]);

  logic               stage2_clk;
  logic [REC_W-1:0]   s2_rec;
  logic [TOTAL_W-1:0] s2_sum;
  logic [TOTAL_W-1:0] s2_carry;

  fps_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (s1_valid && !hold),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_rec <= s1_rec;
    s2_sum <= level7[0];
    s2_carry <= level7[1];
  end

  // STAGE 3: SUM AND MINIMUM
  logic [DIST_W-1:0] old_dist;
  logic [DIST_W-1:0] distance;
  logic [GAP_W-1:0]  gap_a;
  logic [GAP_W-1:0]  gap_b;
  logic [GAP_W-1:0]  gap_c;
  logic [GAP_W-1:0]  gap;
  logic              closer;
  logic [DIST_W-1:0] new_dist;

  assign old_dist = s2_rec[DIST_LSB +: DIST_W];
  assign distance = DIST_W'(s2_sum) + DIST_W'(s2_carry);

  // The compare works on the carry-save pair so that it runs beside the sum.
  // dist + ~sum + ~carry + 1 equals dist - distance - 1, which is negative
  // exactly when the record is not closer.
  assign gap_a = GAP_W'(old_dist);
  assign gap_b = ~GAP_W'(s2_sum);
  assign gap_c = ~GAP_W'(s2_carry);
  assign gap = (gap_a ^ gap_b ^ gap_c) + (((gap_a & gap_b) | (gap_a & gap_c) | (gap_b & gap_c)) << 1) + GAP_W'(1);
  assign closer = apply && !gap[GAP_W-1];
  assign new_dist = closer ? distance : old_dist;

  logic             stage3_clk;
  logic [REC_W-1:0] s3_rec;

  fps_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (s2_valid && !hold),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_rec <= {new_dist, s2_rec[DIST_LSB-1:0]};
  end

  // OUTPUTS
  assign out_row = s3_row;
  assign out_fresh = s3_fresh;
  assign out_valid = s3_valid;
  assign out_rec = s3_rec;
  assign out_side = s3_side;

endmodule
