// Bucket table, prune scan, process list, free list, pass sequencing and load requests.
module fps_bucket_manager
  import fps_pkg::*;
#(
  parameter int R = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 job_start,
  input  logic [19:0]          job_points,
  input  logic [19:0]          job_samples,
  input  logic [3:0]           job_height,
  output logic                 job_busy,
  output logic                 job_end,
  output logic                 job_ignored,
  output logic [19:0]          job_samples_sent,
  output logic                 job_active,
  output logic                 tlo_ce,
  output logic                 tlo_we,
  output logic [7:0]           tlo_addr,
  output logic [255:0]         tlo_wdata,
  input  logic [255:0]         tlo_rdata,
  output logic                 thi_ce,
  output logic                 thi_we,
  output logic [7:0]           thi_addr,
  output logic [255:0]         thi_wdata,
  input  logic [255:0]         thi_rdata,
  output logic                 ldreq_valid,
  output logic [63:0]          ldreq_data,
  input  logic                 ldreq_ready,
  output logic                 ld_push,
  output logic [19:0]          ld_count,
  output logic                 ld_first,
  input  logic                 ld_room,
  output logic                 ld_sent,
  output logic [19:0]          ld_sent_count,
  input  logic                 first_rec_valid,
  input  logic [REC_W-1:0]     first_rec,
  output logic                 pass_start,
  output logic                 pass_iter_last,
  input  logic                 pass_reading,
  output logic [1:0]           cfg_ref_count,
  output logic [R*REF_W-1:0]   cfg_refs,
  output logic                 cfg_first_pass,
  output logic                 cfg_split_en,
  output logic [1:0]           cfg_split_axis,
  output logic [15:0]          cfg_split_value,
  output logic [7:0]           cfg_left_num,
  output logic [7:0]           cfg_right_num,
  output logic                 iter_start,
  output logic                 seed_valid,
  output logic [REC_W-1:0]     seed_rec,
  output logic                 iter_empty,
  output logic                 last_sample,
  input  logic                 far_valid,
  input  logic                 left_far_valid,
  input  logic [REC_W-1:0]     left_far,
  input  logic                 right_far_valid,
  input  logic [REC_W-1:0]     right_far,
  input  logic                 sample_valid,
  input  logic [REC_W-1:0]     sample_rec,
  input  logic                 smp_room,
  input  logic                 smp_empty,
  input  logic                 stats_valid,
  input  logic [COUNT_W-1:0]   left_count,
  input  logic [3*SUM_W-1:0]   left_sum,
  input  logic [3*COORD_W-1:0] left_lo,
  input  logic [3*COORD_W-1:0] left_hi,
  input  logic [COUNT_W-1:0]   right_count,
  input  logic [3*SUM_W-1:0]   right_sum,
  input  logic [3*COORD_W-1:0] right_lo,
  input  logic [3*COORD_W-1:0] right_hi,
  input  logic                 out_empty
);

  // BUCKET RECORD LAYOUT
  localparam int LO_BLO_LSB  = 0;    // box low x, y, z
  localparam int LO_BHI_LSB  = 48;   // box high x, y, z
  localparam int LO_SUM_LSB  = 96;   // sums x, y, z (36 bits each)
  localparam int LO_CNT_LSB  = 204;  // count (21 bits)
  localparam int LO_HGT_LSB  = 225;  // height (4 bits)
  localparam int LO_LIVE     = 229;
  localparam int LO_AXIS_LSB = 230;  // split axis (2 bits)
  localparam int LO_VAL_LSB  = 232;  // split value (16 bits)
  localparam int HI_FAR_LSB  = 0;    // far point record (104 bits)
  localparam int HI_REF_LSB  = 104;  // pending references, 48 bits each
  localparam int HI_PCNT_LSB = 248;  // pending reference count (2 bits)

  localparam int FIFO_D = 4;

  // HELPERS
  // Index of the lowest set bit of a 16-bit word (0 when none), log depth.
  function automatic logic [3:0] ffs16(input logic [15:0] v);
    logic [7:0] w8;
    logic [3:0] w4;
    logic [1:0] w2;
    logic [3:0] idx;
    idx[3] = ~|v[7:0];
    w8     = idx[3] ? v[15:8] : v[7:0];
    idx[2] = ~|w8[3:0];
    w4     = idx[2] ? w8[7:4] : w8[3:0];
    idx[1] = ~|w4[1:0];
    w2     = idx[1] ? w4[3:2] : w4[1:0];
    idx[0] = ~w2[0];
    return idx;
  endfunction

  // Unsigned a < b on 36 bits as two 18-bit compares side by side (the
  // flow builds ripple carries, so no compare spans more than 20 bits).
  function automatic logic lt36(input logic [35:0] a, input logic [35:0] b);
    return (a[35:18] < b[35:18]) || ((a[35:18] == b[35:18]) && (a[17:0] < b[17:0]));
  endfunction

  // Split axis from the widths hi - lo: the widest, ties to x, then y.
  function automatic logic [1:0] widest(input logic [16:0] w0, input logic [16:0] w1, input logic [16:0] w2);
    if ((w0 >= w1) && (w0 >= w2)) return 2'd0;
    else if (w1 >= w2)            return 2'd1;
    else                          return 2'd2;
  endfunction

  function automatic logic [255:0] lo_row(
    input logic [3*COORD_W-1:0] lo,
    input logic [3*COORD_W-1:0] hi,
    input logic [3*SUM_W-1:0]   sum,
    input logic [COUNT_W-1:0]   cnt,
    input logic [3:0]           hgt,
    input logic [1:0]           axis,
    input logic [15:0]          val
  );
    logic [255:0] row;
    row = '0;
    row[LO_BLO_LSB  +: 48]      = lo;
    row[LO_BHI_LSB  +: 48]      = hi;
    row[LO_SUM_LSB  +: 108]     = sum;
    row[LO_CNT_LSB  +: COUNT_W] = cnt;
    row[LO_HGT_LSB  +: 4]       = hgt;
    row[LO_LIVE]                = 1'b1;
    row[LO_AXIS_LSB +: 2]       = axis;
    row[LO_VAL_LSB  +: 16]      = val;
    return row;
  endfunction

  // STATE
  typedef enum logic [3:0] {
    M_IDLE, M_ROOT_REQ, M_ROOT_WAIT, M_ROOT_ITER, M_ROOT_PASS,
    M_WAIT, M_SCAN, M_ITER, M_PHASE, M_EMPTY, M_END
  } m_state_t;

  typedef enum logic [2:0] {W_IDLE, W_SEARCH, W_DATA, W_DEC, W_ISSUE, W_DONE} w_state_t;
  typedef enum logic [2:0] {P_IDLE, P_READ, P_DATA, P_START, P_RUN} p_state_t;
  typedef enum logic [3:0] {
    PE_IDLE, PE_WIDL, PE_AXL, PE_WIDR, PE_AXR, PE_DL, PE_DLW, PE_DR, PE_DRW, PE_WL, PE_WR, PE_DONE
  } pe_state_t;

  m_state_t  m_state;
  w_state_t  w_state;
  p_state_t  p_state;
  pe_state_t pe_state;

  // Job parameters and counters
  logic [19:0] n_q;
  logic [19:0] k_q;
  logic [3:0]  h_q;
  logic [19:0] samples_q;
  logic        sv_q;
  logic [19:0] iter_q;
  logic [19:0] iter1_q;     // iter_q + 1
  logic [19:0] km1_q;       // K - 1
  logic        busy_q;
  logic        job_end_q;
  logic        job_ignored_q;

  // Latest sample (reference of the next scan)
  logic [REF_W-1:0] samp_q;
  logic             first_seen_q;

  // Live and dirty vectors
  logic [255:0] live_q;
  logic [255:0] dirty_q;
  logic [1:0]   live_age_q;   // cycles since live last changed, saturating at 2

  // Best clean far point
  logic             best_v_q;
  logic [REC_W-1:0] best_q;

  // ldreq register
  logic        ldreq_valid_q;
  logic [63:0] ldreq_data_q;

  // LOWEST FREE BUCKET NUMBER: TWO-STAGE SEARCH OVER ~LIVE
  logic [15:0] gfull_q;
  logic [7:0]  free_q;
  logic [15:0] gnotfull;
  logic [3:0]  free_g;
  logic [15:0] free_word;

  always_comb begin
    gnotfull  = ~gfull_q;
    free_g    = ffs16(gnotfull);
    free_word = ~live_q[16*free_g +: 16];
  end

  // The flags follow live_q and dirty_q, so their gate opens for the two cycles after
  // live_q changes (free_q is two stages behind it) and the cycle after dirty_q changes.
  logic        dirty_moved_q;
  logic [15:0] live_gnz_q, dirty_gnz_q;
  logic        flags_gclk;

  fps_clock_gate u_flags_gate (
    .clk     (clk),
    .enable  ((live_age_q != 2'd2) | dirty_moved_q | ~rst_n),
    .scan_en (scan_en),
    .gclk    (flags_gclk)
  );

  always_ff @(posedge flags_gclk) begin
    if (!rst_n) begin
      gfull_q <= '0;
      free_q  <= '0;
    end else begin
      for (int g = 0; g < 16; g++) gfull_q[g] <= &live_q[16*g +: 16];
      free_q <= {free_g, ffs16(free_word)};
    end
    for (int g = 0; g < 16; g++) begin
      live_gnz_q[g]  <= |live_q[16*g +: 16];
      dirty_gnz_q[g] <= |dirty_q[16*g +: 16];
    end
  end

  // ENUMERATOR OVER A 256-BIT VECTOR, ASCENDING
  logic         en_start;
  logic         en_take;
  logic [255:0] en_vec;
  logic [7:0]   en_p;       // search position, or the candidate while en_cv
  logic         en_excl;    // the search starts after en_p, not at it
  logic         en_cv;      // candidate valid
  logic [7:0]   en_idx;     // candidate
  logic         en_done;
  logic [3:0]   en_pg, en_pl;
  logic [15:0]  en_word, en_m, en_gnz, en_gm;
  logic [3:0]   en_mi, en_gi;

  // The enumerated vector is stable from the cycle before en_start to the
  // end of the walk (live changes only at a pass end, dirty only in the
  // scan), so its group flags can be registered.
  logic         en_live_q;      // enumerating live (scan), else dirty (walk)

  assign en_vec = en_live_q ? live_q : dirty_q;

  always_ff @(posedge clk) begin
    if (en_start) en_live_q <= (m_state == M_WAIT);
  end

  always_comb begin
    en_pg   = en_p[7:4];
    en_pl   = en_p[3:0];
    en_word = en_vec[16*en_pg +: 16];
    en_m    = en_word & ((en_excl ? 16'hFFFE : 16'hFFFF) << en_pl);
    en_gnz  = en_live_q ? live_gnz_q : dirty_gnz_q;
    en_gm   = en_gnz & (16'hFFFE << en_pg);
    en_mi   = ffs16(en_m);
    en_gi   = ffs16(en_gm);
  end

  assign en_idx = en_p;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_p    <= '0;
      en_excl <= 1'b0;
      en_cv   <= 1'b0;
      en_done <= 1'b1;
    end else if (en_start) begin
      en_p    <= '0;
      en_excl <= 1'b0;
      en_cv   <= 1'b0;
      en_done <= 1'b0;
    end else begin
      if (en_take) en_cv <= 1'b0;
      if (!en_cv && !en_done) begin
        if (|en_m) begin
          en_cv   <= 1'b1;
          en_p    <= {en_pg, en_mi};
          en_excl <= 1'b1;
        end else if (|en_gm) begin
          en_p    <= {en_gi, 4'd0};
          en_excl <= 1'b0;
        end else begin
          en_done <= 1'b1;
        end
      end
    end
  end

  // PRUNE SCAN PIPELINE
  // Schedule of one bucket, from the low row read at t0 (sh[i] marks t0+1+i).
  // The macros' output is undefined after a cycle without access, so each row
  // is read again for as long as the scan uses it: the low row at t0+1 and t0+2
  // while its axes are taken, the high row at t0+9 and t0+10 until the write.
  //   t0    low row read
  //   t0+1  box and sample coordinate of x registered              (sh[0])
  //   t0+2  E1 of x; box of y                                       (sh[1])
  //   t0+3  P1 of x; E1 of y; box of z                              (sh[2])
  //   t0+4  P2 of x; P1 of y; E1 of z                               (sh[3])
  //   t0+5  P3 of x; P2 of y; P1 of z                               (sh[4])
  //   t0+6  P3 of y; P2 of z                                        (sh[5])
  //   t0+7  P3 of z: box_dist in carry-save form                    (sh[6])
  //   t0+8  F1: low half of box_dist; high row read                 (sh[7])
  //   t0+9  F2: high half of box_dist; far.dist, far.index and the
  //         pending count registered from the macro's output        (sh[8])
  //   t0+10 box_dist < far.dist, far > best clean, registered       (sh[9])
  //   t0+11 high row write if appended, from the macro's output of the
  //         row read again at t0+10; dirty bit; best clean update from
  //         the same output (no write for a clean one)              (sh[10])
  // E1: lo - s and s - hi; P1: the excess e of one axis and its 4x4 digit
  // products; P2: e^2 as a carry-save pair; P3: carry-save accumulation of
  // the three squares; F1/F2: the carry-propagate add in two halves.
  // A bucket is issued only when none was issued in the three cycles before,
  // so the low macro serves one bucket at a time, the high accesses of
  // successive buckets (t0+8 to t0+11) never meet, and each register is
  // reloaded only after its last use. No carry chain spans more
  // than 20 bits, and every add and compare runs between registers.
  //
  // Square of a 16-bit excess e = {d3, d2, d1, d0} (4-bit digits):
  //   e^2 = E + 2 (X + Y + Z), with the digit products p_ij = d_i * d_j and
  //   E = {p33, p22, p11, p00}, X = p01<<4 | p03<<12 | p23<<20,
  //   Y = p02<<8 | p13<<16, Z = p12<<12 (each a concatenation, no overlap).
  localparam int AW = 35;             // carry-save width (box_dist < 2^34)
  logic              scan_issue;
  logic              scan_hi_rd;
  logic              scan_hi_wr;
  logic              scan_done;
  logic [10:0]       sh;
  logic [7:0]        a_idx, i2_idx, i3_idx;
  logic [47:0]       bx_q;            // lo, hi and sample coordinate of one axis
  logic [16:0]       dl_q, dh_q;      // lo - s, s - hi
  logic [15:0]       e_ax;            // excess of one axis
  logic [7:0]        pp_q [4][4];     // digit products, i <= j used
  logic [AW-1:0]     ps_q, pc_q2;     // e^2 of one axis, carry-save
  logic [AW-1:0]     as_q, ac_q;      // sum of the squares, carry-save
  logic [17:0]       bdl_q;           // box_dist[17:0]
  logic              bdc_q;           // carry into bit 18
  logic [AW-19:0]    ash_q, ach_q;    // high halves of the pair
  logic [35:0]       bd_q;            // box_dist
  logic [DIST_W-1:0] fd_q;            // far.dist (scan and list walk)
  logic [INDEX_W-1:0] fi_q;           // far.index
  logic [1:0]        pc_q;            // pending count (scan and list walk)
  logic              lt_q;            // box_dist < far.dist
  logic              gt_q;            // far > best clean
  logic              d_v;
  logic              d_clean;
  logic [255:0]      scan_wrow;
  logic [AW-1:0]     t_e, t_x, t_y, t_z, c1_s, c1_c, c2_s, c2_c;
  logic [AW-1:0]     a1_s, a1_c, a2_s, a2_c;
  logic [18:0]       f1_sum;
  logic              fd_lt_best;      // fd_q < best.dist
  logic              fd_eq_best;      // fd_q == best.dist
  logic              fi_lt_best;      // fi_q < best.index

  assign scan_issue = (m_state == M_SCAN) && en_cv && !sh[0] && !sh[1] && !sh[2];
  assign scan_hi_rd = sh[7];
  assign d_v        = sh[10];
  assign scan_hi_wr = d_v && lt_q;
  assign fd_lt_best = lt36(fd_q, best_q[DIST_LSB +: DIST_W]);
  assign fd_eq_best = (fd_q == best_q[DIST_LSB +: DIST_W]);
  assign fi_lt_best = (fi_q < best_q[INDEX_LSB +: INDEX_W]);
  assign d_clean    = (pc_q == 2'd0) && !lt_q;
  assign scan_done  = (m_state == M_SCAN) && en_done && !en_cv && (sh == 11'd0);

  always_comb begin
    scan_wrow = '0;
    scan_wrow[HI_FAR_LSB +: REC_W] = thi_rdata[HI_FAR_LSB +: REC_W];
    for (int r = 0; r < R; r++) begin
      scan_wrow[HI_REF_LSB + REF_W*r +: REF_W] =
        (pc_q == r[1:0]) ? samp_q : thi_rdata[HI_REF_LSB + REF_W*r +: REF_W];
    end
    scan_wrow[HI_PCNT_LSB +: 2] = pc_q + 2'd1;
  end

  always_comb begin
    // P1 input: the excess of one axis
    if (!dl_q[16])      e_ax = dl_q[15:0];
    else if (!dh_q[16]) e_ax = dh_q[15:0];
    else                e_ax = 16'd0;
    // P2: E + 2X + 2Y + 2Z to a carry-save pair
    t_e  = {3'd0, pp_q[3][3], pp_q[2][2], pp_q[1][1], pp_q[0][0]};
    t_x  = {6'd0, pp_q[2][3], pp_q[0][3], pp_q[0][1], 5'd0};
    t_y  = {10'd0, pp_q[1][3], pp_q[0][2], 9'd0};
    t_z  = {14'd0, pp_q[1][2], 13'd0};
    c1_s = t_e ^ t_x ^ t_y;
    c1_c = ((t_e & t_x) | (t_e & t_y) | (t_x & t_y)) << 1;
    c2_s = c1_s ^ c1_c ^ t_z;
    c2_c = ((c1_s & c1_c) | (c1_s & t_z) | (c1_c & t_z)) << 1;
    // P3: (as, ac) + (ps, pc) to a carry-save pair
    a1_s = as_q ^ ac_q ^ ps_q;
    a1_c = ((as_q & ac_q) | (as_q & ps_q) | (ac_q & ps_q)) << 1;
    a2_s = a1_s ^ a1_c ^ pc_q2;
    a2_c = ((a1_s & a1_c) | (a1_s & pc_q2) | (a1_c & pc_q2)) << 1;
    // F1: low half
    f1_sum = {1'b0, as_q[17:0]} + {1'b0, ac_q[17:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) sh <= '0;
    else        sh <= {sh[9:0], scan_issue};
  end

  // SCAN STAGE GATES
  logic issue_gclk, box_gclk, edge_gclk, product_gclk, square_gclk, accum_gclk;
  logic half_gclk, index_gclk, dist_gclk, far_gclk, compare_gclk;

  fps_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (scan_issue),
    .scan_en (scan_en),
    .gclk    (issue_gclk)
  );

  fps_clock_gate u_box_gate (
    .clk     (clk),
    .enable  (sh[0] | sh[1] | sh[2]),
    .scan_en (scan_en),
    .gclk    (box_gclk)
  );

  fps_clock_gate u_edge_gate (
    .clk     (clk),
    .enable  (sh[1] | sh[2] | sh[3]),
    .scan_en (scan_en),
    .gclk    (edge_gclk)
  );

  fps_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (sh[2] | sh[3] | sh[4]),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  fps_clock_gate u_square_gate (
    .clk     (clk),
    .enable  (sh[3] | sh[4] | sh[5]),
    .scan_en (scan_en),
    .gclk    (square_gclk)
  );

  fps_clock_gate u_accum_gate (
    .clk     (clk),
    .enable  (sh[4] | sh[5] | sh[6] | sh[7] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (accum_gclk)
  );

  fps_clock_gate u_half_gate (
    .clk     (clk),
    .enable  (sh[7]),
    .scan_en (scan_en),
    .gclk    (half_gclk)
  );

  fps_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (sh[3]),
    .scan_en (scan_en),
    .gclk    (index_gclk)
  );

  fps_clock_gate u_dist_gate (
    .clk     (clk),
    .enable  (sh[8]),
    .scan_en (scan_en),
    .gclk    (dist_gclk)
  );

  fps_clock_gate u_far_gate (
    .clk     (clk),
    .enable  (sh[8] | (w_state == W_DATA)),
    .scan_en (scan_en),
    .gclk    (far_gclk)
  );

  fps_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  (sh[9]),
    .scan_en (scan_en),
    .gclk    (compare_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    a_idx <= en_idx;
  end

  // box and sample coordinate of one axis, the box from the low row on the
  // macro's output (t0+1..t0+3)
  always_ff @(posedge box_gclk) begin
    if (sh[2])      bx_q <= {samp_q[47:32], tlo_rdata[LO_BHI_LSB + 32 +: 16], tlo_rdata[LO_BLO_LSB + 32 +: 16]};
    else if (sh[1]) bx_q <= {samp_q[31:16], tlo_rdata[LO_BHI_LSB + 16 +: 16], tlo_rdata[LO_BLO_LSB + 16 +: 16]};
    else            bx_q <= {samp_q[15:0],  tlo_rdata[LO_BHI_LSB +: 16],      tlo_rdata[LO_BLO_LSB +: 16]};
  end

  // E1 (t0+2..t0+4)
  always_ff @(posedge edge_gclk) begin
    dl_q <= {bx_q[15], bx_q[15:0]} - {bx_q[47], bx_q[47:32]};     // lo - s
    dh_q <= {bx_q[47], bx_q[47:32]} - {bx_q[31], bx_q[31:16]};    // s - hi
  end

  // P1 (t0+3..t0+5)
  always_ff @(posedge product_gclk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j >= i) pp_q[i][j] <= e_ax[4*i +: 4] * e_ax[4*j +: 4];
      end
    end
  end

  // P2 (t0+4..t0+6)
  always_ff @(posedge square_gclk) begin
    ps_q  <= c2_s;
    pc_q2 <= c2_c;
  end

  // P3 (t0+5..t0+7); cleared once F1 has taken it (t0+8), before the next
  // bucket's first square (t0+9 at the earliest)
  always_ff @(posedge accum_gclk) begin
    if (!rst_n || sh[7]) begin
      as_q <= '0;
      ac_q <= '0;
    end else begin
      as_q <= a2_s;
      ac_q <= a2_c;
    end
  end

  // F1, F2 (t0+8, t0+9)
  always_ff @(posedge half_gclk) begin
    bdl_q  <= f1_sum[17:0];
    bdc_q  <= f1_sum[18];
    ash_q  <= as_q[AW-1:18];
    ach_q  <= ac_q[AW-1:18];
    i3_idx <= i2_idx;
  end

  always_ff @(posedge dist_gclk) begin
    bd_q <= {{(36-AW){1'b0}}, ash_q + ach_q + {{(AW-19){1'b0}}, bdc_q}, bdl_q};
  end

  always_ff @(posedge index_gclk) begin
    i2_idx <= a_idx;
  end

  // far point fields (the list walk uses the same registers)
  always_ff @(posedge far_gclk) begin
    fd_q <= thi_rdata[HI_FAR_LSB + DIST_LSB +: DIST_W];
    fi_q <= thi_rdata[HI_FAR_LSB + INDEX_LSB +: INDEX_W];
    pc_q <= thi_rdata[HI_PCNT_LSB +: 2];
  end

  // compares
  always_ff @(posedge compare_gclk) begin
    lt_q <= lt36(bd_q, fd_q);
    gt_q <= (!fd_lt_best && !fd_eq_best) || (fd_eq_best && fi_lt_best);
  end

  // PASS FIFO
  logic [7:0] fifo_mem [FIFO_D];
  logic [1:0] fifo_rp, fifo_wp;
  logic [2:0] fifo_cnt;
  logic       fifo_push, fifo_pop;
  logic [7:0] fifo_head;

  assign fifo_head = fifo_mem[fifo_rp];

  // LIST WALK
  logic        walk_rd;
  logic        w_first_q;     // next request is the iteration's first
  logic        w_any_q;       // some bucket listed in this iteration
  logic [7:0]  w_b_q;
  logic [19:0] w_count_q;
  logic        w_listed;
  logic        ldreq_free;
  logic        w_issue_ok;
  logic        root_push;
  logic        setup_rd;
  logic        pe_wr_cyc;

  assign setup_rd   = (p_state == P_READ);
  assign pe_wr_cyc  = (pe_state == PE_WL) || (pe_state == PE_WR);
  assign walk_rd    = (m_state == M_PHASE) && (w_state == W_SEARCH) && en_cv && !setup_rd && !pe_wr_cyc;
  assign en_take    = scan_issue || walk_rd;

  assign w_listed   = (pc_q == 2'(R)) || !best_v_q || !fd_lt_best;

  // Two-entry output register, so that loading a request never waits on
  // ldreq_ready in the same cycle.
  logic        ldq_v1;
  logic [47:0] ldq_d1;
  logic [47:0] ldq_new;

  assign ldreq_free = !ldq_v1;
  assign w_issue_ok = (w_state == W_ISSUE) && ldreq_free && ld_room && (fifo_cnt < 3'(FIFO_D)) &&
                      (!w_first_q || out_empty);
  assign root_push  = (m_state == M_ROOT_REQ) && ldreq_free && ld_room && smp_room;
  assign fifo_push  = w_issue_ok;

  assign ld_push    = root_push || w_issue_ok;
  assign ld_count   = root_push ? n_q : w_count_q;
  assign ld_first   = root_push;
  assign ldq_new    = root_push ? {20'd1, n_q, 8'd0} : {iter_q, w_count_q, w_b_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ldreq_valid_q <= 1'b0;
      ldq_v1        <= 1'b0;
    end else begin
      if (ldreq_valid_q && ldreq_ready) begin
        // head leaves
        if (ldq_v1) ldq_v1        <= ld_push;
        else        ldreq_valid_q <= ld_push;
      end else if (ld_push) begin
        if (ldreq_valid_q) ldq_v1        <= 1'b1;
        else               ldreq_valid_q <= 1'b1;
      end
    end
  end

  // The data gate opens on a push or while a request waits, because its clock arrives
  // too early for ldreq_ready. The port selects at the D pins only.
  logic ldreq_gclk;

  fps_clock_gate u_ldreq_gate (
    .clk     (clk),
    .enable  (ldreq_valid_q | ld_push | ~rst_n),
    .scan_en (scan_en),
    .gclk    (ldreq_gclk)
  );

  always_ff @(posedge ldreq_gclk) begin
    if (!rst_n) begin
      ldreq_data_q <= '0;
    end else if (ldreq_valid_q && ldreq_ready) begin
      if (ldq_v1) begin
        ldreq_data_q <= {16'd0, ldq_d1};
        ldq_d1       <= ldq_new;
      end else begin
        ldreq_data_q <= {16'd0, ldq_new};
      end
    end else if (ld_push) begin
      if (ldreq_valid_q) ldq_d1       <= ldq_new;
      else               ldreq_data_q <= {16'd0, ldq_new};
    end
  end

  assign ldreq_valid = ldreq_valid_q;
  assign ldreq_data  = ldreq_data_q;

  // A load is owed records only once its request has left on ldreq_.
  assign ld_sent       = ldreq_valid_q && ldreq_ready;
  assign ld_sent_count = ldreq_data_q[27:8];

  // PASS SEQUENCER STATE
  logic [3:0] height_q;    // height of the bucket of the running pass
  logic       pass_go;
  logic       pe_done;

  assign pass_go = (m_state == M_PHASE) && (p_state == P_IDLE) && (fifo_cnt != 3'd0) &&
                   ((fifo_cnt >= 3'd2) || (w_state == W_DONE) || (w_state == W_ISSUE)) &&
                   (pe_state == PE_IDLE) && (live_age_q == 2'd2);
  assign fifo_pop = (p_state == P_START);
  assign pass_start     = (p_state == P_START) || (m_state == M_ROOT_PASS);
  assign pass_iter_last = (m_state == M_ROOT_PASS) ? (k_q > 20'd1)
                                                   : ((w_state == W_DONE) && (fifo_cnt == 3'd1));

  // PASS END
  logic               have_far_q, have_stats_q;
  logic [REC_W-1:0]   lfar_q, rfar_q;
  logic [COUNT_W-1:0] lcnt_q, rcnt_q;
  logic [3*SUM_W-1:0] lsum_q, rsum_q;
  logic [47:0]        llo_q, lhi_q, rlo_q, rhi_q;
  logic [1:0]         pe_axis_l, pe_axis_r;
  logic [15:0]        pe_val_l, pe_val_r;
  logic               pe_dl_q, pe_dr_q;    // divided
  logic [3:0]         pe_ch;               // child height
  logic [16:0]        pe_w [3];            // widths hi - lo of one child
  logic               pe_left;             // left child exists

  logic               div_start;
  logic [SUM_W-1:0]   div_dividend;
  logic [COUNT_W-1:0] div_divisor;
  logic               div_busy;
  logic               div_done;
  logic [15:0]        div_quotient;

  logic [255:0]       pe_lo_row, pe_hi_row;

  assign pe_left = (lcnt_q != '0);
  assign pe_done = (pe_state == PE_DONE);

  always_comb begin
    div_start    = 1'b0;
    div_dividend = '0;
    div_divisor  = '0;
    if (pe_state == PE_DL) begin
      div_start    = pe_left && (pe_ch < h_q);
      div_dividend = lsum_q[SUM_W*pe_axis_l +: SUM_W];
      div_divisor  = lcnt_q;
    end else if (pe_state == PE_DR) begin
      div_start    = (pe_ch < h_q);
      div_dividend = rsum_q[SUM_W*pe_axis_r +: SUM_W];
      div_divisor  = rcnt_q;
    end
  end

  fps_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (div_start),
    .dividend (div_dividend),
    .divisor  (div_divisor),
    .busy     (div_busy),
    .done     (div_done),
    .quotient (div_quotient)
  );

  always_comb begin
    if (pe_state == PE_WL) begin
      pe_lo_row = lo_row(llo_q, lhi_q, lsum_q, lcnt_q, pe_ch,
                         pe_dl_q ? pe_axis_l : 2'd0, pe_dl_q ? pe_val_l : 16'd0);
      pe_hi_row = {152'd0, lfar_q};
    end else begin
      pe_lo_row = lo_row(rlo_q, rhi_q, rsum_q, rcnt_q, pe_ch,
                         pe_dr_q ? pe_axis_r : 2'd0, pe_dr_q ? pe_val_r : 16'd0);
      pe_hi_row = {152'd0, rfar_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_state     <= PE_IDLE;
      have_far_q   <= 1'b0;
      have_stats_q <= 1'b0;
      pe_dl_q      <= 1'b0;
      pe_dr_q      <= 1'b0;
    end else begin
      if (busy_q && far_valid) have_far_q <= 1'b1;
      if (busy_q && stats_valid) have_stats_q <= 1'b1;
      case (pe_state)
        PE_IDLE: if (have_far_q && have_stats_q && (p_state == P_RUN)) pe_state <= PE_WIDL;
        PE_WIDL: begin
          pe_dl_q  <= 1'b0;
          pe_dr_q  <= 1'b0;
          pe_state <= PE_AXL;
        end
        PE_AXL:  pe_state <= PE_WIDR;
        PE_WIDR: pe_state <= PE_AXR;
        PE_AXR:  pe_state <= PE_DL;
        PE_DL: begin
          if (div_start) pe_state <= PE_DLW;
          else           pe_state <= PE_DR;
        end
        PE_DLW: if (div_done) begin
          pe_dl_q  <= 1'b1;
          pe_state <= PE_DR;
        end
        PE_DR: begin
          if (div_start) pe_state <= PE_DRW;
          else           pe_state <= PE_WL;
        end
        PE_DRW: if (div_done) begin
          pe_dr_q  <= 1'b1;
          pe_state <= PE_WL;
        end
        PE_WL: pe_state <= PE_WR;
        PE_WR: pe_state <= PE_DONE;
        PE_DONE: begin
          have_far_q   <= 1'b0;
          have_stats_q <= 1'b0;
          pe_state     <= PE_IDLE;
        end
        default: pe_state <= PE_IDLE;
      endcase
      if (m_state == M_IDLE) begin
        pe_state     <= PE_IDLE;
        have_far_q   <= 1'b0;
        have_stats_q <= 1'b0;
      end
    end
  end

  // PASS END GATES
  logic child_far_gclk, stats_gclk, shape_gclk, quotient_gclk;
  logic shape_step;
  logic quotient_take;

  assign shape_step    = (pe_state == PE_WIDL) || (pe_state == PE_AXL) ||
                         (pe_state == PE_WIDR) || (pe_state == PE_AXR);
  assign quotient_take = ((pe_state == PE_DLW) || (pe_state == PE_DRW)) && div_done;

  fps_clock_gate u_child_far_gate (
    .clk     (clk),
    .enable  (busy_q & far_valid),
    .scan_en (scan_en),
    .gclk    (child_far_gclk)
  );

  fps_clock_gate u_stats_gate (
    .clk     (clk),
    .enable  (busy_q & stats_valid),
    .scan_en (scan_en),
    .gclk    (stats_gclk)
  );

  fps_clock_gate u_shape_gate (
    .clk     (clk),
    .enable  (shape_step),
    .scan_en (scan_en),
    .gclk    (shape_gclk)
  );

  fps_clock_gate u_quotient_gate (
    .clk     (clk),
    .enable  (quotient_take),
    .scan_en (scan_en),
    .gclk    (quotient_gclk)
  );

  always_ff @(posedge child_far_gclk) begin
    lfar_q <= left_far;
    rfar_q <= right_far;
  end

  always_ff @(posedge stats_gclk) begin
    lcnt_q <= left_count;
    lsum_q <= left_sum;
    llo_q  <= left_lo;
    lhi_q  <= left_hi;
    rcnt_q <= right_count;
    rsum_q <= right_sum;
    rlo_q  <= right_lo;
    rhi_q  <= right_hi;
  end

  // widths hi - lo of one child, then its split axis
  always_ff @(posedge shape_gclk) begin
    case (pe_state)
      PE_WIDL: begin
        for (int a = 0; a < 3; a++) pe_w[a] <= {lhi_q[16*a+15], lhi_q[16*a +: 16]} - {llo_q[16*a+15], llo_q[16*a +: 16]};
        pe_ch <= height_q + {3'd0, cfg_split_en};
      end
      PE_AXL:  pe_axis_l <= widest(pe_w[0], pe_w[1], pe_w[2]);
      PE_WIDR: for (int a = 0; a < 3; a++) pe_w[a] <= {rhi_q[16*a+15], rhi_q[16*a +: 16]} - {rlo_q[16*a+15], rlo_q[16*a +: 16]};
      PE_AXR:  pe_axis_r <= widest(pe_w[0], pe_w[1], pe_w[2]);
      default: ;
    endcase
  end

  always_ff @(posedge quotient_gclk) begin
    if (pe_state == PE_DLW) pe_val_l <= div_quotient;
    else                    pe_val_r <= div_quotient;
  end

  // TABLE PORTS
  always_comb begin
    tlo_ce    = 1'b0;
    tlo_we    = 1'b0;
    tlo_addr  = 8'd0;
    tlo_wdata = pe_lo_row;
    thi_ce    = 1'b0;
    thi_we    = 1'b0;
    thi_addr  = 8'd0;
    thi_wdata = pe_hi_row;
    // prune scan (runs alone)
    if (scan_issue) begin
      tlo_ce   = 1'b1;
      tlo_addr = en_idx;
    end
    if (scan_hi_rd) begin
      thi_ce   = 1'b1;
      thi_addr = i2_idx;
    end
    // The macros' output is undefined after a cycle without access, so the scan
    // reads its row again for as long as it uses the output.
    if (sh[0] || sh[1]) begin
      tlo_ce   = 1'b1;
      tlo_addr = a_idx;
    end
    if (sh[8] || sh[9]) begin
      thi_ce   = 1'b1;
      thi_addr = i3_idx;
    end
    if (d_v) begin
      thi_ce    = scan_hi_wr;
      thi_we    = scan_hi_wr;
      thi_addr  = i3_idx;
      thi_wdata = scan_wrow;
    end
    // pass setup read, list walk read, pass end writes (mutually exclusive)
    if (setup_rd) begin
      tlo_ce   = 1'b1;
      tlo_addr = fifo_head;
      thi_ce   = 1'b1;
      thi_addr = fifo_head;
    end
    if (walk_rd) begin
      tlo_ce   = 1'b1;
      tlo_addr = en_idx;
      thi_ce   = 1'b1;
      thi_addr = en_idx;
    end
    if ((pe_state == PE_WL) && pe_left) begin
      tlo_ce   = 1'b1;
      tlo_we   = 1'b1;
      tlo_addr = cfg_left_num;
      thi_ce   = 1'b1;
      thi_we   = 1'b1;
      thi_addr = cfg_left_num;
    end
    if (pe_state == PE_WR) begin
      tlo_ce   = 1'b1;
      tlo_we   = 1'b1;
      tlo_addr = cfg_right_num;
      thi_ce   = 1'b1;
      thi_we   = 1'b1;
      thi_addr = cfg_right_num;
    end
  end

  // MAIN SEQUENCER, LIST WALK, PASS SEQUENCER
  logic root_iter_go;
  logic iter_go;
  logic phase_idle;
  logic job_go;
  logic iter_next;
  logic live_set;
  logic live_open;
  logic dirty_open;
  logic best_take;
  logic root_settings;

  assign root_iter_go = (m_state == M_ROOT_ITER) && smp_room;
  assign iter_go      = (m_state == M_ITER) && smp_room;
  assign iter_start   = root_iter_go || iter_go;
  assign seed_valid   = best_v_q;
  assign seed_rec     = best_q;
  assign iter_empty   = (m_state == M_EMPTY);
  assign last_sample  = (samples_q == km1_q);

  assign phase_idle = (w_state == W_DONE) && (fifo_cnt == 3'd0) && (p_state == P_IDLE) &&
                      (pe_state == PE_IDLE);

  assign job_go        = (m_state == M_IDLE) && job_start;
  assign iter_next     = (m_state == M_WAIT) && (p_state == P_IDLE) && (pe_state == PE_IDLE) &&
                         (samples_q != k_q) && (samples_q == iter1_q);
  assign en_start      = iter_next || iter_go;
  assign live_set      = (pe_state == PE_WL) && pe_left;
  assign live_open     = job_go || live_set || !rst_n;
  assign dirty_open    = job_go || iter_next || d_v || !rst_n;
  assign best_take     = d_v && d_clean && (!best_v_q || gt_q);
  assign root_settings = busy_q && first_rec_valid && !first_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_state       <= M_IDLE;
      w_state       <= W_IDLE;
      p_state       <= P_IDLE;
      samples_q     <= '0;
      sv_q          <= 1'b0;
      iter_q        <= '0;
      iter1_q       <= '0;
      busy_q        <= 1'b0;
      job_end_q     <= 1'b0;
      job_ignored_q <= 1'b0;
      first_seen_q  <= 1'b0;
      live_age_q    <= '0;
      best_v_q      <= 1'b0;
      w_first_q     <= 1'b0;
      w_any_q       <= 1'b0;
      fifo_rp       <= '0;
      fifo_wp       <= '0;
      fifo_cnt      <= '0;
      dirty_moved_q <= 1'b1;
    end else begin
      job_end_q     <= 1'b0;
      job_ignored_q <= job_start && busy_q;

      // samples
      // The count follows sample_valid one cycle later, which keeps the input
      // off the incrementer's carry chain; the next sample is many cycles away.
      sv_q <= busy_q && sample_valid;
      if (sv_q) samples_q <= samples_q + 20'd1;
      if (busy_q && first_rec_valid) first_seen_q <= 1'b1;

      // live age
      if (live_age_q != 2'd2) live_age_q <= live_age_q + 2'd1;
      if (live_set) live_age_q <= 2'd0;
      dirty_moved_q <= dirty_open;

      // prune scan results
      if (best_take) best_v_q <= 1'b1;

      // pass FIFO
      if (fifo_push) fifo_wp <= fifo_wp + 2'd1;
      if (fifo_pop) fifo_rp <= fifo_rp + 2'd1;
      fifo_cnt <= fifo_cnt + {2'd0, fifo_push} - {2'd0, fifo_pop};

      // MAIN SEQUENCER
      case (m_state)
        M_IDLE: begin
          if (job_start) begin
            samples_q    <= '0;
            iter_q       <= 20'd1;
            iter1_q      <= 20'd2;
            busy_q       <= 1'b1;
            first_seen_q <= 1'b0;
            live_age_q   <= '0;
            best_v_q     <= 1'b0;
            fifo_rp      <= '0;
            fifo_wp      <= '0;
            fifo_cnt     <= '0;
            m_state      <= M_ROOT_REQ;
          end
        end
        M_ROOT_REQ: if (root_push) m_state <= M_ROOT_WAIT;
        M_ROOT_WAIT: begin
          if (first_seen_q || first_rec_valid) begin
            m_state <= M_ROOT_ITER;
          end
        end
        M_ROOT_ITER: if (root_iter_go) m_state <= M_ROOT_PASS;
        M_ROOT_PASS: begin
          p_state <= P_RUN;
          m_state <= M_WAIT;
        end
        M_WAIT: begin
          if ((p_state == P_IDLE) && (pe_state == PE_IDLE)) begin
            if (samples_q == k_q) begin
              m_state <= M_END;
            end else if (samples_q == iter1_q) begin
              iter_q   <= iter1_q;
              iter1_q  <= iter1_q + 20'd1;
              best_v_q <= 1'b0;
              m_state  <= M_SCAN;
            end
          end
        end
        M_SCAN: if (scan_done) m_state <= M_ITER;
        M_ITER: begin
          if (iter_go) begin
            w_state   <= W_SEARCH;
            w_first_q <= 1'b1;
            w_any_q   <= 1'b0;
            m_state   <= M_PHASE;
          end
        end
        M_PHASE: begin
          if (phase_idle) begin
            w_state <= W_IDLE;
            if (w_any_q) m_state <= M_WAIT;
            else         m_state <= M_EMPTY;
          end
        end
        M_EMPTY: m_state <= M_WAIT;
        M_END: begin
          if (out_empty && smp_empty) begin
            busy_q    <= 1'b0;
            job_end_q <= 1'b1;
            m_state   <= M_IDLE;
          end
        end
        default: m_state <= M_IDLE;
      endcase

      // LIST WALK
      case (w_state)
        W_SEARCH: begin
          if (walk_rd) begin
            w_state <= W_DATA;
          end else if (en_done && !en_cv) begin
            w_state <= W_DONE;
          end
        end
        W_DATA:  w_state <= W_DEC;
        W_DEC: begin
          if (w_listed) w_state <= W_ISSUE;
          else          w_state <= W_SEARCH;
        end
        W_ISSUE: begin
          if (w_issue_ok) begin
            w_first_q <= 1'b0;
            w_any_q   <= 1'b1;
            w_state   <= W_SEARCH;
          end
        end
        default: ;
      endcase

      // PASS SEQUENCER
      case (p_state)
        P_IDLE: if (pass_go) p_state <= P_READ;
        P_READ: p_state <= P_DATA;
        P_DATA:  p_state <= P_START;
        P_START: p_state <= P_RUN;
        P_RUN: if (pe_done) p_state <= P_IDLE;
        default: p_state <= P_IDLE;
      endcase

      if (m_state == M_IDLE) begin
        w_state <= W_IDLE;
        p_state <= P_IDLE;
      end
    end
  end

  // DATA REGISTER GATES
  logic job_gclk, limit_gclk, sample_gclk, live_gclk, dirty_gclk, best_gclk;
  logic fifo_gclk, walk_gclk, settings_gclk;

  fps_clock_gate u_job_gate (
    .clk     (clk),
    .enable  (job_go | ~rst_n),
    .scan_en (scan_en),
    .gclk    (job_gclk)
  );

  fps_clock_gate u_limit_gate (
    .clk     (clk),
    .enable  ((m_state == M_ROOT_REQ) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (limit_gclk)
  );

  fps_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  ((busy_q & sample_valid) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sample_gclk)
  );

  fps_clock_gate u_live_gate (
    .clk     (clk),
    .enable  (live_open),
    .scan_en (scan_en),
    .gclk    (live_gclk)
  );

  fps_clock_gate u_dirty_gate (
    .clk     (clk),
    .enable  (dirty_open),
    .scan_en (scan_en),
    .gclk    (dirty_gclk)
  );

  fps_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (best_take | ~rst_n),
    .scan_en (scan_en),
    .gclk    (best_gclk)
  );

  fps_clock_gate u_fifo_gate (
    .clk     (clk),
    .enable  (fifo_push),
    .scan_en (scan_en),
    .gclk    (fifo_gclk)
  );

  fps_clock_gate u_walk_gate (
    .clk     (clk),
    .enable  (walk_rd | (w_state == W_DATA) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (walk_gclk)
  );

  fps_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (root_settings | (p_state == P_DATA) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (settings_gclk)
  );

  // job parameters
  always_ff @(posedge job_gclk) begin
    if (!rst_n) begin
      n_q <= '0;
      k_q <= '0;
      h_q <= '0;
    end else begin
      n_q <= job_points;
      k_q <= job_samples;
      h_q <= job_height;
    end
  end

  always_ff @(posedge limit_gclk) begin
    if (!rst_n) km1_q <= '0;
    else        km1_q <= k_q - 20'd1;
  end

  always_ff @(posedge sample_gclk) begin
    if (!rst_n) samp_q <= '0;
    else        samp_q <= sample_rec[REF_W-1:0];
  end

  // live and dirty vectors
  always_ff @(posedge live_gclk) begin
    if (!rst_n)      live_q               <= '0;
    else if (job_go) live_q               <= 256'd1;
    else             live_q[cfg_left_num] <= 1'b1;
  end

  always_ff @(posedge dirty_gclk) begin
    if (!rst_n || job_go || iter_next) dirty_q         <= '0;
    else                               dirty_q[i3_idx] <= !d_clean;
  end

  // best clean far point
  always_ff @(posedge best_gclk) begin
    if (!rst_n) best_q <= '0;
    else        best_q <= thi_rdata[HI_FAR_LSB +: REC_W];
  end

  // pass FIFO entries and list walk bucket
  always_ff @(posedge fifo_gclk) begin
    fifo_mem[fifo_wp] <= w_b_q;
  end

  always_ff @(posedge walk_gclk) begin
    if (!rst_n) begin
      w_b_q     <= '0;
      w_count_q <= '0;
    end else if (walk_rd) begin
      w_b_q     <= en_idx;
    end else begin
      w_count_q <= tlo_rdata[LO_CNT_LSB +: 20];
    end
  end

  // pass settings, from the first record for the root pass, else from the bucket's rows
  always_ff @(posedge settings_gclk) begin
    if (!rst_n) begin
      cfg_ref_count   <= '0;
      cfg_refs        <= '0;
      cfg_first_pass  <= 1'b0;
      cfg_split_en    <= 1'b0;
      cfg_split_axis  <= '0;
      cfg_split_value <= '0;
      cfg_left_num    <= '0;
      cfg_right_num   <= '0;
      height_q        <= '0;
    end else if (p_state == P_DATA) begin
      cfg_refs        <= thi_rdata[HI_REF_LSB +: R*REF_W];
      cfg_ref_count   <= thi_rdata[HI_PCNT_LSB +: 2];
      cfg_first_pass  <= 1'b0;
      cfg_split_en    <= (tlo_rdata[LO_HGT_LSB +: 4] < h_q);
      cfg_split_axis  <= tlo_rdata[LO_AXIS_LSB +: 2];
      cfg_split_value <= tlo_rdata[LO_VAL_LSB +: 16];
      cfg_left_num    <= free_q;
      cfg_right_num   <= fifo_head;
      height_q        <= tlo_rdata[LO_HGT_LSB +: 4];
    end else begin
      cfg_refs        <= {{(R-1)*REF_W{1'b0}}, first_rec[REF_W-1:0]};
      cfg_ref_count   <= 2'd1;
      cfg_first_pass  <= 1'b1;
      cfg_split_en    <= 1'b0;
      cfg_split_axis  <= 2'd0;
      cfg_split_value <= 16'd0;
      cfg_left_num    <= 8'd0;
      cfg_right_num   <= 8'd0;
      height_q        <= 4'd0;
    end
  end

  assign job_busy         = busy_q;
  assign job_active       = busy_q;
  assign job_end          = job_end_q;
  assign job_ignored      = job_ignored_q;
  assign job_samples_sent = samples_q;

endmodule
