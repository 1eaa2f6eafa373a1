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
  localparam int TERMS = 9;                // folded partial-product rows of one square
  localparam int KEPT = 3;                 // rows per square after the first compression

  // CARRY-SAVE STEP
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

  // A row counts as fresh only in the cycle after it entered stage 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_fresh <= 1'b0;
    end else begin
      s3_fresh <= s2_row && !hold;
    end
  end

  // STAGE 1: DIFFERENCES AND PARTIAL PRODUCTS
  logic [2:0][KEPT-1:0][SQUARE_W-1:0] kept_rows;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic signed [COORD_W:0] coord;
    logic signed [COORD_W:0] ref_coord;
    logic signed [COORD_W:0] forward;
    logic [COORD_W-1:0]      backward;
    logic [COORD_W-1:0]      magnitude;
    logic [COORD_W-1:0][SQUARE_W-1:0] terms;
    logic [TERMS-1:0][TOTAL_W-1:0]    rows;
    logic [5:0][TOTAL_W-1:0]          level1;
    logic [3:0][TOTAL_W-1:0]          level2;
    logic [1:0][TOTAL_W-1:0]          level3;

    assign coord = {in_rec[COORD_W*a+COORD_W-1], in_rec[COORD_W*a +: COORD_W]};
    assign ref_coord = {ref_point[COORD_W*a+COORD_W-1], ref_point[COORD_W*a +: COORD_W]};

    // Both differences are formed so that the sign only steers a mux. The
    // negated one always fits in 16 bits when it is taken.
    assign forward = coord - ref_coord;
    assign backward = ref_coord[COORD_W-1:0] - coord[COORD_W-1:0];
    assign magnitude = forward[COORD_W] ? backward : forward[COORD_W-1:0];

    // Square terms: m_i at 2i and m_i m_j at i+j+1 for j > i
    for (genvar i = 0; i < COORD_W; i++) begin : g_term
      logic [SQUARE_W-1:0] pattern;

      assign pattern = ((SQUARE_W'(magnitude) >> (i + 1)) << (2 * i + 2)) | (SQUARE_W'(1) << (2 * i));
      assign terms[i] = {SQUARE_W{magnitude[i]}} & pattern;
    end

    // Terms i and i + 8 never overlap for i > 0, so they share a row.
    assign rows[0] = TOTAL_W'(terms[0]);
    assign rows[8] = TOTAL_W'(terms[8]);
    for (genvar k = 1; k < 8; k++) begin : g_fold
      assign rows[k] = TOTAL_W'(terms[k] | terms[k+8]);
    end

    // Nine rows to three
    for (genvar g = 0; g < 3; g++) begin : g_level1
      assign level1[2*g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      assign level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end

    assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
    assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);

    assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);

    // Every row is non-negative and the rows add up to a square below 2^32,
    // so dropping the upper bits loses nothing.
    assign kept_rows[a][0] = level3[0][SQUARE_W-1:0];
    assign kept_rows[a][1] = level3[1][SQUARE_W-1:0];
    assign kept_rows[a][2] = level2[3][SQUARE_W-1:0];
  end

  logic                               stage1_clk;
  logic [REC_W-1:0]                   s1_rec;
  logic [2:0][KEPT-1:0][SQUARE_W-1:0] s1_rows;

  fps_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (in_valid && !hold),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_rec <= in_rec;
    s1_rows <= kept_rows;
  end

  // STAGE 2: COMPRESSION AND SUM
  logic [8:0][TOTAL_W-1:0] sum_rows;
  logic [5:0][TOTAL_W-1:0] sum_level1;
  logic [3:0][TOTAL_W-1:0] sum_level2;
  logic [2:0][TOTAL_W-1:0] sum_level3;
  logic [1:0][TOTAL_W-1:0] sum_level4;
  logic [TOTAL_W-1:0]      distance;

  for (genvar a = 0; a < 3; a++) begin : g_gather
    for (genvar k = 0; k < KEPT; k++) begin : g_row
      assign sum_rows[KEPT*a+k] = TOTAL_W'(s1_rows[a][k]);
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_sum_level1
    assign sum_level1[2*g] = csa_sum(sum_rows[3*g], sum_rows[3*g+1], sum_rows[3*g+2]);
    assign sum_level1[2*g+1] = csa_carry(sum_rows[3*g], sum_rows[3*g+1], sum_rows[3*g+2]);
  end

  assign sum_level2[0] = csa_sum(sum_level1[0], sum_level1[1], sum_level1[2]);
  assign sum_level2[1] = csa_carry(sum_level1[0], sum_level1[1], sum_level1[2]);
  assign sum_level2[2] = csa_sum(sum_level1[3], sum_level1[4], sum_level1[5]);
  assign sum_level2[3] = csa_carry(sum_level1[3], sum_level1[4], sum_level1[5]);

  assign sum_level3[0] = csa_sum(sum_level2[0], sum_level2[1], sum_level2[2]);
  assign sum_level3[1] = csa_carry(sum_level2[0], sum_level2[1], sum_level2[2]);
  assign sum_level3[2] = sum_level2[3];

  assign sum_level4[0] = csa_sum(sum_level3[0], sum_level3[1], sum_level3[2]);
  assign sum_level4[1] = csa_carry(sum_level3[0], sum_level3[1], sum_level3[2]);

  assign distance = sum_level4[0] + sum_level4[1];

  logic               stage2_clk;
  logic [REC_W-1:0]   s2_rec;
  logic [TOTAL_W-1:0] s2_distance;

  fps_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (s1_valid && !hold),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_rec <= s1_rec;
    s2_distance <= distance;
  end

  // STAGE 3: MINIMUM
  logic [DIST_W-1:0] old_dist;
  logic [DIST_W-1:0] new_dist;
  logic              closer;

  assign old_dist = s2_rec[DIST_LSB +: DIST_W];
  assign closer = apply && (DIST_W'(s2_distance) < old_dist);
  assign new_dist = closer ? DIST_W'(s2_distance) : old_dist;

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
