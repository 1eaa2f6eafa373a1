// Output queue and the pt_out register, with the array hold raised from queue occupancy.
module fps_store_unit
  import fps_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              beat0_valid,
  input  logic [BEAT_W-1:0] beat0_data,
  input  logic [2:0]        beat0_count,
  input  logic [7:0]        beat0_dest,
  input  logic              beat0_last,
  input  logic              beat1_valid,
  input  logic [BEAT_W-1:0] beat1_data,
  input  logic [2:0]        beat1_count,
  input  logic [7:0]        beat1_dest,
  input  logic              beat1_last,
  output logic              hold,
  output logic              out_empty,
  output logic              pt_out_tvalid,
  output logic [511:0]      pt_out_tdata,
  output logic [63:0]       pt_out_tkeep,
  output logic              pt_out_tlast,
  output logic [7:0]        pt_out_tdest,
  input  logic              pt_out_tready
);

  localparam int DEPTH = 4;
  localparam int PTR_W = 2;
  localparam int ENTRY_W = BEAT_W + LANES - 1 + BUCKET_W + 1;

  // ENTRY FORMAT
  // {last, dest, use of record slots 3 to 1, records}; slot 0 is always in use
  logic [ENTRY_W-1:0] entry0;
  logic [ENTRY_W-1:0] entry1;

  assign entry0 = {beat0_last, beat0_dest, beat0_count > 3'd3, beat0_count > 3'd2, beat0_count > 3'd1,
                   beat0_data};
  assign entry1 = {beat1_last, beat1_dest, beat1_count > 3'd3, beat1_count > 3'd2, beat1_count > 3'd1,
                   beat1_data};

  // QUEUE POINTERS
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   fill;
  logic [PTR_W:0]   fill_next;
  logic [PTR_W:0]   arrivals;
  logic [PTR_W-1:0] second_ptr;
  logic             pop;
  logic             head_valid;
  logic             spare_valid;

  assign arrivals   = (PTR_W + 1)'(beat0_valid) + (PTR_W + 1)'(beat1_valid);
  assign second_ptr = beat0_valid ? write_ptr + 1'b1 : write_ptr;
  assign pop        = (fill != '0) & ~spare_valid;
  assign fill_next  = fill + arrivals - (PTR_W + 1)'(pop);

  // Hold acts from the next cycle, which can still bring two beats, so it rises when
  // fewer than two places would be left after this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
      hold      <= 1'b0;
    end else begin
      write_ptr <= write_ptr + arrivals[PTR_W-1:0];
      read_ptr  <= read_ptr + PTR_W'(pop);
      fill      <= fill_next;
      hold      <= fill_next > (PTR_W + 1)'(DEPTH - 2);
    end
  end

  // QUEUE ENTRIES
  // Two beats of a cycle land in neighbouring entries, so in entries of different
  // parity. Each parity has one input, the first beat when the write pointer is on it
  // and beat 1 otherwise, which saves a mux in every entry.
  logic [1:0][ENTRY_W-1:0]       parity_input;
  logic [DEPTH-1:0][ENTRY_W-1:0] offered;

  for (genvar b = 0; b < 2; b++) begin : g_parity
    assign parity_input[b] = (beat0_valid && write_ptr[0] == b[0]) ? entry0 : entry1;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               write0;
    logic               write1;
    logic               read;
    logic [ENTRY_W-1:0] entry;
    logic               entry_gclk;

    assign write0 = beat0_valid & (write_ptr == PTR_W'(i));
    assign write1 = beat1_valid & (second_ptr == PTR_W'(i));
    assign read   = pop & (read_ptr == PTR_W'(i));

    fps_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write0 | write1),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= parity_input[i % 2];
    end

    assign offered[i][ENTRY_W-1:BEAT_W] = {(ENTRY_W - BEAT_W){read}} & entry[ENTRY_W-1:BEAT_W];
    assign offered[i][REC_W-1:0]        = {REC_W{read}} & entry[REC_W-1:0];

    for (genvar j = 1; j < LANES; j++) begin : g_slot
      assign offered[i][j*REC_W +: REC_W] = {REC_W{read & entry[BEAT_W + j - 1]}} & entry[j*REC_W +: REC_W];
    end
  end

  // QUEUE HEAD
  logic [ENTRY_W-1:0] queue_head;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_head = queue_head | offered[i];
    end
  end

  // SKID BUFFER
  // The head gate opens whenever a beat is ready to move up, because its clock arrives
  // too early for pt_out_tready. The port selects between the new and the held beat
  // at the D pins and reaches nothing else but the two valid bits.
  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] spare;
  logic               head_open;
  logic               head_free;
  logic               head_gclk;
  logic               spare_gclk;

  assign head_open = spare_valid | pop | ~rst_n;
  assign head_free = ~head_valid | ~rst_n | pt_out_tready;

  // The head register also loads during reset, so that pt_out leaves reset at zero.
  fps_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_open),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  fps_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (pop & head_valid),
    .scan_en (scan_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (head_free) begin
      head <= ({ENTRY_W{spare_valid}} & spare) | queue_head;
    end
  end

  always_ff @(posedge spare_gclk) begin
    spare <= queue_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= spare_valid | pop | (head_valid & ~pt_out_tready);
      spare_valid <= (spare_valid | (pop & head_valid)) & ~pt_out_tready;
    end
  end

  assign out_empty = (fill == '0) & ~head_valid;

  // STREAM
  assign pt_out_tvalid = head_valid;
  assign pt_out_tlast  = head[ENTRY_W-1];
  assign pt_out_tdest  = head[BEAT_W + LANES - 1 +: BUCKET_W];
  assign pt_out_tkeep[15:0] = '1;

  for (genvar j = 0; j < LANES; j++) begin : g_stream
    assign pt_out_tdata[128*j +: 128] = {24'd0, head[j*REC_W +: REC_W]};
  end

  for (genvar j = 1; j < LANES; j++) begin : g_keep
    assign pt_out_tkeep[16*j +: 16] = {16{head[BEAT_W + j - 1]}};
  end

endmodule
