// Farthest point sampling engine with the KD-tree built during sampling.
module avellino_fps
  import fps_pkg::*;
#(
  parameter int R = 1
) (
  // CLOCKS AND RESETS
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,

  // POINT LOAD STREAM
  input  logic                 pt_in_tvalid,
  input  logic [511:0]         pt_in_tdata,
  input  logic [63:0]          pt_in_tkeep,
  input  logic                 pt_in_tlast,
  output logic                 pt_in_tready,

  // POINT STORE STREAM
  output logic                 pt_out_tvalid,
  output logic [511:0]         pt_out_tdata,
  output logic [63:0]          pt_out_tkeep,
  output logic                 pt_out_tlast,
  output logic [7:0]           pt_out_tdest,
  input  logic                 pt_out_tready,

  // LOAD REQUESTS
  output logic                 ldreq_valid,
  output logic [63:0]          ldreq_data,
  input  logic                 ldreq_ready,

  // SAMPLES
  output logic                 smp_valid,
  output logic [63:0]          smp_data,
  input  logic                 smp_ready,

  // REGISTER PORT
  input  logic                 reg_req,
  input  logic                 reg_wr,
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  // SCAN
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  fps_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_sync_n)
  );

  // Each unit of the core takes its own copy of the synchronized reset, placed among
  // its registers, so that the reset reaches the far units within one cycle and every
  // unit leaves reset in the same cycle. Synthesis keeps the copies apart.
  logic             core_rst_job_n;
  logic             core_rst_load_n;
  logic [LANES-1:0] core_rst_lane_n;
  logic             core_rst_select_n;
  logic             core_rst_split_n;
  logic             core_rst_store_n;
  logic             core_rst_bucket_n;

  fps_register_copy u_core_reset_job (
    .clk      (core_clk),
    .d        (core_rst_sync_n),
    .q        (core_rst_job_n)
  );

  fps_register_copy u_core_reset_load (
    .clk      (core_clk),
    .d        (core_rst_sync_n),
    .q        (core_rst_load_n)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane_reset
    fps_register_copy u_core_reset_lane (
      .clk      (core_clk),
      .d        (core_rst_sync_n),
      .q        (core_rst_lane_n[l])
    );
  end

  fps_register_copy u_core_reset_select (
    .clk      (core_clk),
    .d        (core_rst_sync_n),
    .q        (core_rst_select_n)
  );

  fps_register_copy u_core_reset_split (
    .clk      (core_clk),
    .d        (core_rst_sync_n),
    .q        (core_rst_split_n)
  );

  fps_register_copy u_core_reset_store (
    .clk      (core_clk),
    .d        (core_rst_sync_n),
    .q        (core_rst_store_n)
  );

  fps_register_copy u_core_reset_bucket (
    .clk      (core_clk),
    .d        (core_rst_sync_n),
    .q        (core_rst_bucket_n)
  );

  fps_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .rst_n    (cfg_rst_sync_n)
  );

  // COMMAND AND STATUS CROSSING
  logic        cmd_req;
  logic [19:0] cmd_points;
  logic [19:0] cmd_samples;
  logic [3:0]  cmd_height;
  logic        cmd_ack;
  logic        sts_req;
  logic [31:0] sts_data;
  logic        sts_ack;

  fps_reg_port #(
    .R (R)
  ) u_reg_port (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .cmd_req      (cmd_req),
    .cmd_points   (cmd_points),
    .cmd_samples  (cmd_samples),
    .cmd_height   (cmd_height),
    .cmd_ack_in   (cmd_ack),
    .sts_req_in   (sts_req),
    .sts_data_in  (sts_data),
    .sts_ack      (sts_ack),
    .core_rst_in_n(core_rst_sync_n)
  );

  logic        job_start;
  logic [19:0] job_points;
  logic [19:0] job_samples;
  logic [3:0]  job_height;
  logic        job_busy;
  logic        job_ignored;
  logic        job_end;
  logic [19:0] job_samples_sent;
  logic        load_error;

  fps_job_control u_job_control (
    .clk              (core_clk),
    .rst_n            (core_rst_job_n),
    .cmd_req_in       (cmd_req),
    .cmd_points       (cmd_points),
    .cmd_samples      (cmd_samples),
    .cmd_height       (cmd_height),
    .cmd_ack          (cmd_ack),
    .sts_req          (sts_req),
    .sts_data         (sts_data),
    .sts_ack_in       (sts_ack),
    .job_start        (job_start),
    .job_points       (job_points),
    .job_samples      (job_samples),
    .job_height       (job_height),
    .job_busy         (job_busy),
    .job_end          (job_end),
    .job_samples_sent (job_samples_sent),
    .load_error       (load_error),
    .job_ignored      (job_ignored)
  );

  // BANK MACROS
  logic [1:0]             bank_ce;
  logic [1:0]             bank_we;
  logic [1:0][7:0]        bank_addr;
  logic [LANES-1:0][127:0] lane_wdata;
  logic [LANES-1:0][127:0] bank0_rdata;
  logic [LANES-1:0][127:0] bank1_rdata;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fps_sram_256x128 u_bank0 (
      .clk   (core_clk),
      .ce    (bank_ce[0]),
      .we    (bank_we[0]),
      .addr  (bank_addr[0]),
      .wdata (lane_wdata[l]),
      .rdata (bank0_rdata[l])
    );

    fps_sram_256x128 u_bank1 (
      .clk   (core_clk),
      .ce    (bank_ce[1]),
      .we    (bank_we[1]),
      .addr  (bank_addr[1]),
      .wdata (lane_wdata[l]),
      .rdata (bank1_rdata[l])
    );
  end

  // LOAD UNIT
  logic        hold;
  logic        job_active;
  logic        ld_push;
  logic [19:0] ld_count;
  logic        ld_first;
  logic        ld_room;
  logic        ld_sent;
  logic [19:0] ld_sent_count;
  logic        pass_start;
  logic        pass_iter_last;
  logic        pass_reading;
  logic        row_valid;
  logic        row_bank;
  logic [LANES-1:0] row_lane_valid;
  logic        row_first;
  logic        row_last;
  logic        row_iter_last;
  logic        first_rec_valid;
  logic [REC_W-1:0] first_rec;

  fps_load_unit u_load_unit (
    .clk             (core_clk),
    .rst_n           (core_rst_load_n),
    .scan_en         (scan_en),
    .pt_in_tvalid    (pt_in_tvalid),
    .pt_in_tdata     (pt_in_tdata),
    .pt_in_tkeep     (pt_in_tkeep),
    .pt_in_tlast     (pt_in_tlast),
    .pt_in_tready    (pt_in_tready),
    .job_active      (job_active),
    .job_start       (job_start),
    .ld_push         (ld_push),
    .ld_count        (ld_count),
    .ld_first        (ld_first),
    .ld_room         (ld_room),
    .ld_sent         (ld_sent),
    .ld_sent_count   (ld_sent_count),
    .load_error      (load_error),
    .first_rec_valid (first_rec_valid),
    .first_rec       (first_rec),
    .pass_start      (pass_start),
    .pass_iter_last  (pass_iter_last),
    .pass_reading    (pass_reading),
    .hold            (hold),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .lane_wdata      (lane_wdata),
    .row_valid       (row_valid),
    .row_bank        (row_bank),
    .row_lane_valid  (row_lane_valid),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_iter_last   (row_iter_last)
  );

  // LANES
  logic [1:0]         cfg_ref_count;
  logic [R*REF_W-1:0] cfg_refs;
  logic               cfg_first_pass;
  logic               cfg_split_en;
  logic [1:0]         cfg_split_axis;
  logic [15:0]        cfg_split_value;
  logic [7:0]         cfg_left_num;
  logic [7:0]         cfg_right_num;

  logic [LANES-1:0]            sel_row;
  logic [LANES-1:0]            sel_valid;
  logic [LANES-1:0][REC_W-1:0] sel_rec;
  logic [LANES-1:0]            sel_side;
  logic [LANES-1:0]            sel_last;
  logic [LANES-1:0]            sel_iter_last;

  logic [LANES-1:0]            out_row;
  logic [LANES-1:0]            out_valid;
  logic [LANES-1:0][REC_W-1:0] out_rec;
  logic [LANES-1:0]            out_side;
  logic [LANES-1:0]            out_last;

  for (genvar l = 0; l < LANES; l++) begin : g_datapath
    fps_lane #(
      .R (R)
    ) u_lane (
      .clk             (core_clk),
      .rst_n           (core_rst_lane_n[l]),
      .scan_en         (scan_en),
      .hold            (hold),
      .row_valid       (row_valid),
      .row_bank        (row_bank),
      .row_lane_valid  (row_lane_valid[l]),
      .row_first       (row_first),
      .row_last        (row_last),
      .row_iter_last   (row_iter_last),
      .rd_data0        (bank0_rdata[l]),
      .rd_data1        (bank1_rdata[l]),
      .cfg_ref_count   (cfg_ref_count),
      .cfg_refs        (cfg_refs),
      .cfg_first_pass  (cfg_first_pass),
      .cfg_split_en    (cfg_split_en),
      .cfg_split_axis  (cfg_split_axis),
      .cfg_split_value (cfg_split_value),
      .sel_row         (sel_row[l]),
      .sel_valid       (sel_valid[l]),
      .sel_rec         (sel_rec[l]),
      .sel_side        (sel_side[l]),
      .sel_last        (sel_last[l]),
      .sel_iter_last   (sel_iter_last[l]),
      .out_row         (out_row[l]),
      .out_valid       (out_valid[l]),
      .out_rec         (out_rec[l]),
      .out_side        (out_side[l]),
      .out_last        (out_last[l])
    );
  end

  // SELECTION
  logic             iter_start;
  logic             seed_valid;
  logic [REC_W-1:0] seed_rec;
  logic             iter_empty;
  logic             last_sample;
  logic             far_valid;
  logic             left_far_valid;
  logic [REC_W-1:0] left_far;
  logic             right_far_valid;
  logic [REC_W-1:0] right_far;
  logic             sample_valid;
  logic [REC_W-1:0] sample_rec;
  logic             smp_room;
  logic             smp_empty;

  fps_selector u_selector (
    .clk             (core_clk),
    .rst_n           (core_rst_select_n),
    .scan_en         (scan_en),
    .sel_row         (sel_row),
    .sel_valid       (sel_valid),
    .sel_rec         (sel_rec),
    .sel_side        (sel_side),
    .sel_last        (sel_last[0]),
    .sel_iter_last   (sel_iter_last[0]),
    .first_rec_valid (first_rec_valid),
    .first_rec       (first_rec),
    .iter_start      (iter_start),
    .seed_valid      (seed_valid),
    .seed_rec        (seed_rec),
    .iter_empty      (iter_empty),
    .last_sample     (last_sample),
    .far_valid       (far_valid),
    .left_far_valid  (left_far_valid),
    .left_far        (left_far),
    .right_far_valid (right_far_valid),
    .right_far       (right_far),
    .sample_valid    (sample_valid),
    .sample_rec      (sample_rec),
    .smp_room        (smp_room),
    .smp_empty       (smp_empty),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_ready       (smp_ready)
  );

  // SPLITTER
  logic                  beat0_valid;
  logic [BEAT_W-1:0]     beat0_data;
  logic [2:0]            beat0_count;
  logic [7:0]            beat0_dest;
  logic                  beat0_last;
  logic                  beat1_valid;
  logic [BEAT_W-1:0]     beat1_data;
  logic [2:0]            beat1_count;
  logic [7:0]            beat1_dest;
  logic                  beat1_last;
  logic                  stats_valid;
  logic [COUNT_W-1:0]    left_count;
  logic [3*SUM_W-1:0]    left_sum;
  logic [3*COORD_W-1:0]  left_lo;
  logic [3*COORD_W-1:0]  left_hi;
  logic [COUNT_W-1:0]    right_count;
  logic [3*SUM_W-1:0]    right_sum;
  logic [3*COORD_W-1:0]  right_lo;
  logic [3*COORD_W-1:0]  right_hi;

  fps_splitter u_splitter (
    .clk          (core_clk),
    .rst_n        (core_rst_split_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .out_row      (out_row),
    .out_valid    (out_valid),
    .out_rec      (out_rec),
    .out_side     (out_side),
    .out_last     (out_last[0]),
    .cfg_left_num (cfg_left_num),
    .cfg_right_num(cfg_right_num),
    .beat0_valid  (beat0_valid),
    .beat0_data   (beat0_data),
    .beat0_count  (beat0_count),
    .beat0_dest   (beat0_dest),
    .beat0_last   (beat0_last),
    .beat1_valid  (beat1_valid),
    .beat1_data   (beat1_data),
    .beat1_count  (beat1_count),
    .beat1_dest   (beat1_dest),
    .beat1_last   (beat1_last),
    .stats_valid  (stats_valid),
    .left_count   (left_count),
    .left_sum     (left_sum),
    .left_lo      (left_lo),
    .left_hi      (left_hi),
    .right_count  (right_count),
    .right_sum    (right_sum),
    .right_lo     (right_lo),
    .right_hi     (right_hi)
  );

  // STORE UNIT
  logic out_empty;

  fps_store_unit u_store_unit (
    .clk           (core_clk),
    .rst_n         (core_rst_store_n),
    .scan_en       (scan_en),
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

  // BUCKET TABLE MACROS
  logic         tlo_ce;
  logic         tlo_we;
  logic [7:0]   tlo_addr;
  logic [255:0] tlo_wdata;
  logic [255:0] tlo_rdata;
  logic         thi_ce;
  logic         thi_we;
  logic [7:0]   thi_addr;
  logic [255:0] thi_wdata;
  logic [255:0] thi_rdata;

  fps_sram_256x256 u_table_lo (
    .clk   (core_clk),
    .ce    (tlo_ce),
    .we    (tlo_we),
    .addr  (tlo_addr),
    .wdata (tlo_wdata),
    .rdata (tlo_rdata)
  );

  fps_sram_256x256 u_table_hi (
    .clk   (core_clk),
    .ce    (thi_ce),
    .we    (thi_we),
    .addr  (thi_addr),
    .wdata (thi_wdata),
    .rdata (thi_rdata)
  );

  // BUCKET MANAGER
  fps_bucket_manager #(
    .R (R)
  ) u_bucket_manager (
    .clk              (core_clk),
    .rst_n            (core_rst_bucket_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .job_points       (job_points),
    .job_samples      (job_samples),
    .job_height       (job_height),
    .job_busy         (job_busy),
    .job_end          (job_end),
    .job_ignored      (job_ignored),
    .job_samples_sent (job_samples_sent),
    .job_active       (job_active),
    .tlo_ce           (tlo_ce),
    .tlo_we           (tlo_we),
    .tlo_addr         (tlo_addr),
    .tlo_wdata        (tlo_wdata),
    .tlo_rdata        (tlo_rdata),
    .thi_ce           (thi_ce),
    .thi_we           (thi_we),
    .thi_addr         (thi_addr),
    .thi_wdata        (thi_wdata),
    .thi_rdata        (thi_rdata),
    .ldreq_valid      (ldreq_valid),
    .ldreq_data       (ldreq_data),
    .ldreq_ready      (ldreq_ready),
    .ld_push          (ld_push),
    .ld_count         (ld_count),
    .ld_first         (ld_first),
    .ld_room          (ld_room),
    .ld_sent          (ld_sent),
    .ld_sent_count    (ld_sent_count),
    .first_rec_valid  (first_rec_valid),
    .first_rec        (first_rec),
    .pass_start       (pass_start),
    .pass_iter_last   (pass_iter_last),
    .pass_reading     (pass_reading),
    .cfg_ref_count    (cfg_ref_count),
    .cfg_refs         (cfg_refs),
    .cfg_first_pass   (cfg_first_pass),
    .cfg_split_en     (cfg_split_en),
    .cfg_split_axis   (cfg_split_axis),
    .cfg_split_value  (cfg_split_value),
    .cfg_left_num     (cfg_left_num),
    .cfg_right_num    (cfg_right_num),
    .iter_start       (iter_start),
    .seed_valid       (seed_valid),
    .seed_rec         (seed_rec),
    .iter_empty       (iter_empty),
    .last_sample      (last_sample),
    .far_valid        (far_valid),
    .left_far_valid   (left_far_valid),
    .left_far         (left_far),
    .right_far_valid  (right_far_valid),
    .right_far        (right_far),
    .sample_valid     (sample_valid),
    .sample_rec       (sample_rec),
    .smp_room         (smp_room),
    .smp_empty        (smp_empty),
    .stats_valid      (stats_valid),
    .left_count       (left_count),
    .left_sum         (left_sum),
    .left_lo          (left_lo),
    .left_hi          (left_hi),
    .right_count      (right_count),
    .right_sum        (right_sum),
    .right_lo         (right_lo),
    .right_hi         (right_hi),
    .out_empty        (out_empty)
  );

  // Chains are stitched after placement; the ports stay low until then.
  assign scan_out = '0;

endmodule
