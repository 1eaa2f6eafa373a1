// Point load: skid buffer, realignment into bank rows and bank ping-pong for the passes.
module fps_load_unit
  import fps_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     pt_in_tvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0]             pt_in_tdata,   // reserved bits of each record are dropped
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]              pt_in_tkeep,
  input  logic                     pt_in_tlast,
  output logic                     pt_in_tready,
  input  logic                     job_active,
  input  logic                     job_start,
  input  logic                     ld_push,
  input  logic [19:0]              ld_count,
  input  logic                     ld_first,
  output logic                     ld_room,
  input  logic                     ld_sent,
  input  logic [19:0]              ld_sent_count,
  output logic                     load_error,
  output logic                     first_rec_valid,
  output logic [REC_W-1:0]         first_rec,
  input  logic                     pass_start,
  input  logic                     pass_iter_last,
  output logic                     pass_reading,
  input  logic                     hold,
  output logic [1:0]               bank_ce,
  output logic [1:0]               bank_we,
  output logic [1:0][7:0]          bank_addr,
  output logic [LANES-1:0][127:0]  lane_wdata,
  output logic                     row_valid,
  output logic                     row_bank,
  output logic [LANES-1:0]         row_lane_valid,
  output logic                     row_first,
  output logic                     row_last,
  output logic                     row_iter_last
);

  localparam int LOAD_W = 20;
  localparam logic [7:0] LAST_ROW = 8'(ROWS - 1);

  // INPUT DECODE
  logic [LANES-1:0]            group_full;
  logic [LANES-1:0]            group_used;
  logic [LANES-1:0][REC_W-1:0] in_rec;
  logic [2:0]                  in_count;
  logic                        in_bad;

  for (genvar j = 0; j < LANES; j++) begin : g_group
    assign group_full[j] = &pt_in_tkeep[16*j +: 16];
    assign group_used[j] = |pt_in_tkeep[16*j +: 16];
    assign in_rec[j] = pt_in_tdata[128*j +: REC_W];
  end

  // Records are counted up to the first group that is not whole.
  assign in_count = !group_full[0] ? 3'd0 :
                    !group_full[1] ? 3'd1 :
                    !group_full[2] ? 3'd2 :
                    !group_full[3] ? 3'd3 : 3'd4;

  assign in_bad = (group_used != group_full) || !group_full[0] || ((~group_full[2:0] & group_full[3:1]) != '0);

  // SKID BUFFER
  logic                        beat_valid;
  logic [LANES-1:0][REC_W-1:0] beat_rec;
  logic [2:0]                  beat_count;
  logic                        beat_bad;
  logic                        beat_last;
  logic                        skid_valid;
  logic [LANES-1:0][REC_W-1:0] skid_rec;
  logic [2:0]                  skid_count;
  logic                        skid_bad;
  logic                        skid_last;
  logic                        beat_take;
  logic                        accept;
  logic                        beat_open;
  logic                        skid_open;
  logic                        skid_valid_next;
  logic                        in_open;
  logic                        beat_clk;
  logic                        skid_clk;

  assign accept = pt_in_tvalid && pt_in_tready;
  assign skid_valid_next = skid_valid ? !beat_take : accept && beat_valid && !beat_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      pt_in_tready <= 1'b0;
    end else begin
      beat_valid <= skid_valid || accept || (beat_valid && !beat_take);
      skid_valid <= skid_valid_next;
      pt_in_tready <= !skid_valid_next && (!job_active || in_open);
    end
  end

  // The gates open on registered terms only, because a gate's clock arrives well
  // ahead of its flops' and leaves no room for a port. pt_in_tvalid picks the new
  // beat at the D pins instead. A beat taken with no job is dropped unread and is
  // not captured, except in the job_start cycle, after which the job keeps it.
  assign beat_open = skid_valid ? beat_take : pt_in_tready && (!beat_valid || beat_take) && (job_active || job_start);
  assign skid_open = pt_in_tready && beat_valid && !beat_take;

  fps_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (beat_open),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  // The select between the skid and the port reaches about 600 D pins, so each
  // record group and the beat's control take a copy of skid_valid of their own.
  logic [LANES:0] skid_select;

  for (genvar j = 0; j <= LANES; j++) begin : g_skid_select
    fps_register_copy u_skid_select (
      .clk (clk),
      .d   (rst_n && skid_valid_next),
      .q   (skid_select[j])
    );
  end

  for (genvar j = 0; j < LANES; j++) begin : g_beat_rec
    always_ff @(posedge beat_clk) begin
      if (skid_select[j]) begin
        beat_rec[j] <= skid_rec[j];
      end else if (pt_in_tvalid) begin
        beat_rec[j] <= in_rec[j];
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    if (skid_select[LANES]) begin
      beat_count <= skid_count;
      beat_bad <= skid_bad;
      beat_last <= skid_last;
    end else if (pt_in_tvalid) begin
      beat_count <= in_count;
      beat_bad <= in_bad;
      beat_last <= pt_in_tlast;
    end
  end

  fps_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_open),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (pt_in_tvalid) begin
      skid_rec <= in_rec;
      skid_count <= in_count;
      skid_bad <= in_bad;
      skid_last <= pt_in_tlast;
    end
  end

  // LOAD QUEUE
  logic [1:0][LOAD_W-1:0] queue_count;
  logic [1:0]             queue_first;
  logic                   queue_head;
  logic                   queue_tail;
  logic [1:0]             queue_used;
  logic                   queue_push;
  logic                   queue_pop;

  assign ld_room = (queue_used != 2'd2);
  assign queue_push = ld_push && ld_room && job_active;

  always_ff @(posedge clk) begin
    if (!rst_n || !job_active) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_used <= 2'd0;
    end else begin
      queue_head <= queue_head ^ queue_pop;
      queue_tail <= queue_tail ^ queue_push;
      queue_used <= queue_used + 2'(queue_push) - 2'(queue_pop);
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic              entry_clk;
    logic [LOAD_W-1:0] entry_count;
    logic              entry_first;

    fps_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (queue_push && queue_tail == 1'(q)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_count <= ld_count;
      entry_first <= ld_first;
    end

    assign queue_count[q] = entry_count;
    assign queue_first[q] = entry_first;
  end

  // RECORDS OWED AT THE PORT
  // The records of a beat are subtracted one cycle after it is accepted to
  // keep the late tkeep off the counter. Until then they are taken off the
  // owed count before it is compared with the beat in flight. A load's records
  // are owed from the transfer of its request on ldreq_, not from its queue entry,
  // so that no beat is taken ahead of its request.
  localparam int OWED_W = LOAD_W + 2;

  logic [OWED_W-1:0] owed;
  logic [2:0]        owed_pending;
  logic [OWED_W-1:0] owed_now;
  logic              owed_none;
  logic              owed_few;

  assign owed_now = (owed > OWED_W'(owed_pending)) ? owed - OWED_W'(owed_pending) : '0;
  assign owed_none = (owed_now == '0);
  assign owed_few = (owed_now <= OWED_W'(LANES));

  // A taken beat closes the port for one cycle whenever it may have carried the
  // last owed record, whatever its tkeep. The tkeep decode ahead of pt_in_tready
  // missed the port budget by over 100 ps after the clock tree.
  assign in_open = ld_sent || !(accept ? owed_few : owed_none);

  always_ff @(posedge clk) begin
    if (!rst_n || !job_active) begin
      owed <= '0;
      owed_pending <= 3'd0;
    end else begin
      owed <= ld_sent ? owed_now + OWED_W'(ld_sent_count) : owed_now;
      owed_pending <= accept ? in_count : 3'd0;
    end
  end

  // CURRENT LOAD
  logic              load_active;
  logic [LOAD_W-1:0] load_left;
  logic              load_first;
  logic              load_fresh;
  logic              load_ends;
  logic              load_over;
  logic [2:0]        used;

  // load_high keeps the zero test of the count's upper bits off the row assembly.
  logic              load_high;
  logic [LOAD_W-1:0] load_next;
  logic [LOAD_W-1:0] load_queued;

  assign load_ends = !load_high && (load_left[2:0] <= beat_count);
  assign load_over = !load_high && (load_left[2:0] < beat_count);
  assign used = load_ends ? load_left[2:0] : beat_count;

  // ROW ASSEMBLY
  logic                        take;
  logic                        flush;
  logic [1:0]                  fill;
  logic [LANES-2:0][REC_W-1:0] part_rec;   // lanes 0 to 2 of the row being gathered
  logic [7:0]                  fill_row;
  logic                        fill_bank;
  logic [2:0]                  total;
  logic                        row_done;
  logic [1:0]                  spill;
  logic [LANES-1:0][REC_W-1:0] turned;
  logic                        emit_take;
  logic                        emit_flush;
  logic                        emit;
  logic [2:0]                  emit_count;
  logic [LANES-1:0]            row_mask;
  logic                        emit_load_end;
  logic                        emit_chunk_end;
  logic                        write_free;
  logic                        part_clk;

  assign total = 3'(fill) + used;
  assign row_done = total[2] || load_ends;
  assign spill = total[2] ? total[1:0] : 2'd0;

  // While no job runs every beat is taken and dropped.
  assign take = beat_valid && (!job_active || (load_active && !flush && write_free));
  assign beat_take = take;

  assign emit_take = take && job_active && row_done;
  assign emit_flush = job_active && flush && write_free;
  assign emit = emit_take || emit_flush;
  assign emit_count = flush ? 3'(fill) : (total[2] ? 3'd4 : total);
  assign row_mask = ~(4'b1111 << emit_count);
  assign emit_load_end = flush || (load_ends && spill == 2'd0);
  assign emit_chunk_end = emit_load_end || (fill_row == LAST_ROW);

  // Record k of the beat goes to lane (fill + k) mod 4.
  for (genvar j = 0; j < LANES; j++) begin : g_turn
    assign turned[j] = beat_rec[2'(j) - fill];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !job_active) begin
      fill <= 2'd0;
      flush <= 1'b0;
      fill_row <= 8'd0;
      fill_bank <= 1'b0;
    end else begin
      if (emit_flush) begin
        fill <= 2'd0;
        flush <= 1'b0;
      end else if (take) begin
        fill <= row_done ? spill : total[1:0];
        flush <= load_ends && spill != 2'd0;
      end

      if (emit) begin
        fill_row <= emit_chunk_end ? 8'd0 : fill_row + 8'd1;
        fill_bank <= fill_bank ^ emit_chunk_end;
      end
    end
  end

  fps_clock_gate u_part_gate (
    .clk     (clk),
    .enable  (take && job_active),
    .scan_en (scan_en),
    .gclk    (part_clk)
  );

  for (genvar j = 0; j < LANES - 1; j++) begin : g_part
    always_ff @(posedge part_clk) begin
      if (2'(j) >= fill || row_done) begin
        part_rec[j] <= turned[j];
      end
    end
  end

  // LOAD BOOKKEEPING
  assign queue_pop = (queue_used != 2'd0) && (!load_active || (take && job_active && load_ends));

  assign load_next = load_left - LOAD_W'(used);
  assign load_queued = queue_count[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n || !job_active) begin
      load_active <= 1'b0;
      load_left <= '0;
      load_high <= 1'b0;
      load_first <= 1'b0;
      load_fresh <= 1'b0;
    end else if (queue_pop) begin
      load_active <= 1'b1;
      load_left <= load_queued;
      load_high <= load_queued[LOAD_W-1:3] != '0;
      load_first <= queue_first[queue_head];
      load_fresh <= 1'b1;
    end else if (take) begin
      load_active <= !load_ends;
      load_left <= load_next;
      load_high <= load_next[LOAD_W-1:3] != '0;
      load_fresh <= load_fresh && used == 3'd0;
    end
  end

  // WRITE REGISTER
  logic                        write_valid;
  logic [LANES-1:0][REC_W-1:0] write_rec;
  logic [LANES-1:0]            write_mask;
  logic [7:0]                  write_addr;
  logic                        write_bank;
  logic                        write_chunk_end;
  logic                        write_load_end;
  logic                        write_go;
  logic [1:0]                  bank_full;
  logic [1:0]                  bank_freeing;
  logic                        write_clk;

  assign write_go = write_valid && job_active && (!bank_full[write_bank] || bank_freeing[write_bank]);
  assign write_free = !write_valid || write_go;

  always_ff @(posedge clk) begin
    if (!rst_n || !job_active) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= emit || (write_valid && !write_go);
    end
  end

  fps_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  // Lanes past the last record are written as zero.
  logic [LANES-1:0][REC_W-1:0] row_rec;

  for (genvar j = 0; j < LANES; j++) begin : g_write
    if (j < LANES - 1) begin : g_gathered
      assign row_rec[j] = !row_mask[j] ? '0 : (flush || 2'(j) < fill) ? part_rec[j] : turned[j];
    end else begin : g_direct
      assign row_rec[j] = !row_mask[j] ? '0 : turned[j];
    end

    assign lane_wdata[j] = {{(128 - REC_W){1'b0}}, write_rec[j]};
  end

  always_ff @(posedge write_clk) begin
    write_rec <= row_rec;
    write_mask <= row_mask;
    write_addr <= fill_row;
    write_bank <= fill_bank;
    write_chunk_end <= emit_chunk_end;
    write_load_end <= emit_load_end;
  end

  // BANK STATE
  logic [1:0][7:0]       chunk_last_row;
  logic [1:0][LANES-1:0] chunk_last_mask;
  logic [1:0]            chunk_load_end;
  logic                  row_chunk_last;
  logic [7:0]            row_addr;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic             filled;
    logic             chunk_clk;
    logic [7:0]       last_row;
    logic [LANES-1:0] last_mask;
    logic             load_end;

    assign bank_freeing[b] = row_valid && row_chunk_last && !hold && row_bank == 1'(b);
    assign filled = write_go && write_chunk_end && write_bank == 1'(b);

    // A one-row chunk can fill a bank in the cycle that frees it.
    always_ff @(posedge clk) begin
      if (!rst_n || !job_active) begin
        bank_full[b] <= 1'b0;
      end else begin
        bank_full[b] <= filled || (bank_full[b] && !bank_freeing[b]);
      end
    end

    fps_clock_gate u_chunk_gate (
      .clk     (clk),
      .enable  (filled),
      .scan_en (scan_en),
      .gclk    (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      last_row <= write_addr;
      last_mask <= write_mask;
      load_end <= write_load_end;
    end

    assign chunk_last_row[b] = last_row;
    assign chunk_last_mask[b] = last_mask;
    assign chunk_load_end[b] = load_end;
  end

  // PASS READER
  logic       pass_open;
  logic       pass_first;
  logic       pass_iter;
  logic       read_bank;
  logic [7:0] read_addr;
  logic       issue;
  logic       issue_chunk_last;
  logic       issue_load_last;

  assign issue = job_active && !hold && pass_open && bank_full[read_bank];
  assign issue_chunk_last = (read_addr == chunk_last_row[read_bank]);
  assign issue_load_last = issue_chunk_last && chunk_load_end[read_bank];

  always_ff @(posedge clk) begin
    if (!rst_n || !job_active) begin
      pass_open <= 1'b0;
      pass_first <= 1'b0;
      pass_iter <= 1'b0;
      read_bank <= 1'b0;
      read_addr <= 8'd0;
    end else if (pass_start) begin
      pass_open <= 1'b1;
      pass_first <= 1'b1;
      pass_iter <= pass_iter_last;
    end else if (issue) begin
      pass_open <= !issue_load_last;
      pass_first <= 1'b0;
      read_bank <= read_bank ^ issue_chunk_last;
      read_addr <= issue_chunk_last ? 8'd0 : read_addr + 8'd1;
    end
  end

  // Under hold the row stays and its address is read again.
  always_ff @(posedge clk) begin
    if (!rst_n || !job_active) begin
      row_valid <= 1'b0;
      row_bank <= 1'b0;
      row_addr <= 8'd0;
      row_chunk_last <= 1'b0;
      row_lane_valid <= '0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_iter_last <= 1'b0;
    end else if (!hold) begin
      row_valid <= issue;
      row_bank <= read_bank;
      row_addr <= read_addr;
      row_chunk_last <= issue && issue_chunk_last;
      row_lane_valid <= !issue ? '0 : issue_chunk_last ? chunk_last_mask[read_bank] : '1;
      row_first <= issue && pass_first;
      row_last <= issue && issue_load_last;
      row_iter_last <= issue && issue_load_last && pass_iter;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !job_active) begin
      pass_reading <= 1'b0;
    end else if (pass_start) begin
      pass_reading <= 1'b1;
    end else if (row_valid && row_last && !hold) begin
      pass_reading <= 1'b0;
    end
  end

  // BANK PORTS
  logic       reader_ce;
  logic       reader_bank;
  logic [7:0] reader_addr;

  assign reader_ce = hold ? row_valid : issue;
  assign reader_bank = hold ? row_bank : read_bank;
  assign reader_addr = hold ? row_addr : read_addr;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_we[b] = write_go && write_bank == 1'(b);
    assign bank_ce[b] = bank_we[b] || (reader_ce && reader_bank == 1'(b));
    assign bank_addr[b] = bank_we[b] ? write_addr : reader_addr;
  end

  // FIRST RECORD
  logic first_in_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_rec_valid <= 1'b0;
      first_in_write <= 1'b0;
    end else begin
      first_rec_valid <= take && job_active && load_first && load_fresh && used != 3'd0;
      first_in_write <= row_done;
    end
  end

  assign first_rec = first_in_write ? write_rec[0] : part_rec[0];

  // LOAD ERROR
  logic job_active_last;
  logic beat_error;

  assign beat_error = take && job_active && (beat_bad || load_over || beat_last != load_ends);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active_last <= 1'b0;
      load_error <= 1'b0;
    end else begin
      job_active_last <= job_active;
      load_error <= (load_error && !(job_active && !job_active_last)) || beat_error;
    end
  end

endmodule
