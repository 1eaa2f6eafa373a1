// One point lane: bank read mux, read register, split side and the distance units in series.
module fps_lane
  import fps_pkg::*;
#(
  parameter int R = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               hold,
  input  logic               row_valid,
  input  logic               row_bank,
  input  logic               row_lane_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic               row_first,       // the lanes carry no first-row marker
  // verilator lint_on UNUSEDSIGNAL
  input  logic               row_last,
  input  logic               row_iter_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]       rd_data0,
  input  logic [127:0]       rd_data1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]         cfg_ref_count,
  input  logic [R*REF_W-1:0] cfg_refs,
  input  logic               cfg_first_pass,
  input  logic               cfg_split_en,
  input  logic [1:0]         cfg_split_axis,
  input  logic [15:0]        cfg_split_value,
  output logic               sel_row,
  output logic               sel_valid,
  output logic [REC_W-1:0]   sel_rec,
  output logic               sel_side,
  output logic               sel_last,
  output logic               sel_iter_last,
  output logic               out_row,
  output logic               out_valid,
  output logic [REC_W-1:0]   out_rec,
  output logic               out_side,
  output logic               out_last
);

  // Sideband bits that travel with the row
  localparam int SIDE = 0;
  localparam int LAST = 1;
  localparam int ITER_LAST = 2;
  localparam int SIDE_W = 3;

  // BANK READ MUX
  logic [REC_W-1:0] bank_rec;
  logic             lane_take;

  assign bank_rec = row_bank ? rd_data1[REC_W-1:0] : rd_data0[REC_W-1:0];
  assign lane_take = row_valid && row_lane_valid;

  // SPLIT SIDE
  logic signed [COORD_W-1:0] split_coord;
  logic signed [COORD_W-1:0] split_value;
  logic                      left;

  assign split_coord = cfg_split_axis == 2'd0 ? bank_rec[X_LSB +: COORD_W] :
                       cfg_split_axis == 2'd1 ? bank_rec[Y_LSB +: COORD_W] :
                       bank_rec[Z_LSB +: COORD_W];
  assign split_value = cfg_split_value;
  assign left = lane_take && cfg_split_en && (split_coord < split_value);

  // READ REGISTER
  logic              read_row;
  logic              read_valid;
  logic [REC_W-1:0]  read_rec;
  logic [SIDE_W-1:0] read_side;
  logic              read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row <= 1'b0;
      read_valid <= 1'b0;
      read_side <= '0;
    end else if (!hold) begin
      read_row <= row_valid;
      read_valid <= lane_take;
      read_side[SIDE] <= left;
      read_side[LAST] <= row_valid && row_last;
      read_side[ITER_LAST] <= row_valid && row_iter_last;
    end
  end

  fps_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (lane_take && !hold),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // The root's first pass starts every record at the largest distance.
  always_ff @(posedge read_clk) begin
    read_rec[DIST_LSB-1:0] <= bank_rec[DIST_LSB-1:0];
    read_rec[REC_W-1:DIST_LSB] <= cfg_first_pass ? '1 : bank_rec[REC_W-1:DIST_LSB];
  end

  // DISTANCE UNITS
  logic [R:0]             chain_row;
  logic [R:0]             chain_valid;
  logic [R:0][REC_W-1:0]  chain_rec;
  logic [R:0][SIDE_W-1:0] chain_side;

  assign chain_row[0] = read_row;
  assign chain_valid[0] = read_valid;
  assign chain_rec[0] = read_rec;
  assign chain_side[0] = read_side;

  // verilator lint_off UNUSEDSIGNAL
  logic [R-1:0] chain_fresh;   // only the last unit feeds the selector
  // verilator lint_on UNUSEDSIGNAL

  for (genvar r = 0; r < R; r++) begin : g_distance
    fps_distance_unit #(
      .SIDE_W (SIDE_W)
    ) u_distance (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .hold      (hold),
      .in_row    (chain_row[r]),
      .in_valid  (chain_valid[r]),
      .in_rec    (chain_rec[r]),
      .in_side   (chain_side[r]),
      .ref_point (cfg_refs[REF_W*r +: REF_W]),
      .apply     (cfg_ref_count > 2'(r)),
      .out_row   (chain_row[r+1]),
      .out_fresh (chain_fresh[r]),
      .out_valid (chain_valid[r+1]),
      .out_rec   (chain_rec[r+1]),
      .out_side  (chain_side[r+1])
    );
  end

  // SELECTOR TAP
  logic fresh;

  assign fresh = chain_fresh[R-1];
  assign sel_row = fresh;
  assign sel_valid = fresh && chain_valid[R];
  assign sel_rec = chain_rec[R];
  assign sel_side = chain_side[R][SIDE];
  assign sel_last = fresh && chain_side[R][LAST];
  assign sel_iter_last = fresh && chain_side[R][ITER_LAST];

  // OUTPUT REGISTER
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_row <= 1'b0;
      out_valid <= 1'b0;
      out_side <= 1'b0;
      out_last <= 1'b0;
    end else if (!hold) begin
      out_row <= chain_row[R];
      out_valid <= chain_valid[R];
      out_side <= chain_side[R][SIDE];
      out_last <= chain_side[R][LAST];
    end
  end

  fps_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (chain_valid[R] && !hold),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_rec <= chain_rec[R];
  end

endmodule
