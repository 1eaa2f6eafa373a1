STATUS.JOB_ERROR and ID version 0x02, the change from the RTL and bench of release 1.2
(written by git diff 5d71dcd HEAD -- rtl tb). The Makefile of c462e59 undoes it on a copy
in build/base to derive the base; the current build does not use it.

diff --git a/rtl/fps_reg_port.sv b/rtl/fps_reg_port.sv
index ab139f6..c387492 100644
--- a/rtl/fps_reg_port.sv
+++ b/rtl/fps_reg_port.sv
@@ -39,7 +39,7 @@ module fps_reg_port #(
   logic [31:0] id_value;
 
   fps_version_ties #(
-    .VALUE (8'h01)
+    .VALUE (8'h02)
   ) u_version (
     .version (version)
   );
@@ -262,21 +262,27 @@ module fps_reg_port #(
   logic done;
   logic lost;
   logic refused;
+  logic job_error;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done <= 1'b0;
       lost <= 1'b0;
       refused <= 1'b0;
+      job_error <= 1'b0;
     end else begin
       if (clear) begin
         done <= 1'b0;
         lost <= 1'b0;
         refused <= 1'b0;
+        job_error <= 1'b0;
       end
       if (job_ended) begin
         done <= 1'b1;
       end
+      if (job_ended && load_error) begin
+        job_error <= 1'b1;
+      end
       if (drop) begin
         lost <= 1'b1;
       end
@@ -292,7 +298,7 @@ module fps_reg_port #(
   always_comb begin
     case (word_addr)
       ADDR_ID:      read_value = id_value;
-      ADDR_STATUS:  read_value = {26'd0, load_error, core_reset, refused, lost, done, busy};
+      ADDR_STATUS:  read_value = {25'd0, job_error, load_error, core_reset, refused, lost, done, busy};
       ADDR_POINTS:  read_value = {12'd0, points};
       ADDR_SAMPLES: read_value = {12'd0, samples};
       ADDR_HEIGHT:  read_value = {28'd0, height};
diff --git a/tb/avellino_fps_tb.sv b/tb/avellino_fps_tb.sv
index 6d8144b..252b813 100644
--- a/tb/avellino_fps_tb.sv
+++ b/tb/avellino_fps_tb.sv
@@ -17,6 +17,9 @@ module avellino_fps_tb;
   localparam int REFUSED = 3;
   localparam int CORE_RESET = 4;
   localparam int LOAD_ERROR = 5;
+  localparam int JOB_ERROR = 6;
+
+  localparam logic [7:0] VERSION = 8'h02;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_CLEAR = 32'h2;
@@ -599,6 +602,8 @@ module avellino_fps_tb;
   logic       prev_reg_req = 1'b0;
   logic       prev_reg_ack = 1'b0;
   logic       sampled_read = 1'b0;
+  logic [7:0] sampled_addr = '0;
+  int         cfg_released_edges = 0;  // edges since cfg_rst_n last rose
 
   always @(posedge cfg_clk) begin
     if (!failed) begin
@@ -611,11 +616,16 @@ module avellino_fps_tb;
           fail("reg_ack high without a request sampled in the cycle before");
         else if (reg_rdata !== 32'h0 && !(reg_ack && sampled_read))
           fail($sformatf("reg_rdata %h outside the acknowledge of a read", reg_rdata));
+        else if (reg_ack && sampled_read && sampled_addr[7:2] == ADDR_STATUS[7:2] &&
+                 (reg_rdata[31:7] !== '0 || (reg_rdata[JOB_ERROR] && !reg_rdata[DONE])))
+          fail($sformatf("STATUS reads %s, with bits 31:7 set or JOB_ERROR without DONE", status_text(reg_rdata)));
       end
       cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
+      cfg_released_edges = cfg_rst_n ? cfg_released_edges + 1 : 0;
       if (cfg_reset_edges >= 6) cfg_checks_on = 1'b1;
       cfg_rst_history = {cfg_rst_history[1:0], cfg_rst_n};
       sampled_read = reg_req && !reg_ack && !reg_wr;
+      sampled_addr = reg_addr;
       prev_reg_req = reg_req;
       prev_reg_ack = reg_ack;
     end
@@ -665,15 +675,16 @@ module avellino_fps_tb;
   endtask
 
   function automatic string status_text(logic [31:0] status);
-    return $sformatf("%h (busy %0d done %0d lost %0d refused %0d core_reset %0d load_error %0d)", status,
-                     status[BUSY], status[DONE], status[LOST], status[REFUSED], status[CORE_RESET], status[LOAD_ERROR]);
+    return $sformatf("%h (busy %0d done %0d lost %0d refused %0d core_reset %0d load_error %0d job_error %0d)", status,
+                     status[BUSY], status[DONE], status[LOST], status[REFUSED], status[CORE_RESET], status[LOAD_ERROR],
+                     status[JOB_ERROR]);
   endfunction
 
   // Compares the STATUS bits selected by care.
-  task automatic expect_status(input logic [5:0] care, input logic [5:0] expected, input string context_text);
+  task automatic expect_status(input logic [6:0] care, input logic [6:0] expected, input string context_text);
     logic [31:0] status;
     reg_read(ADDR_STATUS, status);
-    if (status[31:6] !== '0 || (status[5:0] & care) !== (expected & care))
+    if (status[31:7] !== '0 || (status[6:0] & care) !== (expected & care))
       fail($sformatf("%s: STATUS %s, expected %b under mask %b", context_text, status_text(status), expected, care));
   endtask
 
@@ -871,14 +882,18 @@ module avellino_fps_tb;
     reg_write(ADDR_CTRL, ctrl);
     job_start_time = $realtime;
     if (points_after >= 0) reg_write(ADDR_NUM_POINTS, points_after, 1'b1);
-    expect_status(6'b001001, 6'b000001, $sformatf("right after START of case %s", case_name));
+    expect_status(7'b0001001, 7'b0000001, $sformatf("right after START of case %s", case_name));
   endtask
 
-  task automatic wait_job_end(input bit expect_load_error = 1'b0, input bit expect_refused = 1'b0);
+  // JOB_ERROR is expected to follow LOAD_ERROR unless expect_job_error is 0 or 1.
+  task automatic wait_job_end(input bit expect_load_error = 1'b0, input bit expect_refused = 1'b0,
+                              input int expect_job_error = -1);
     logic [31:0] status;
     logic [31:0] sent;
     logic [31:0] sent_before;
     int          polls;
+    bit          job_error;
+    job_error = (expect_job_error < 0) ? expect_load_error : expect_job_error[0];
     sent_before = 0;
     polls = 0;
     do begin
@@ -901,7 +916,8 @@ module avellino_fps_tb;
       fail($sformatf("case %s: BUSY cleared after %0d of %0d samples", case_name, sample_seen, case_samples));
     if (failed) return;
 
-    expect_status(6'b111111, {expect_load_error, 1'b0, expect_refused, 1'b0, 1'b1, 1'b0}, $sformatf("end of case %s", case_name));
+    expect_status(7'b1111111, {job_error, expect_load_error, 1'b0, expect_refused, 1'b0, 1'b1, 1'b0},
+                  $sformatf("end of case %s", case_name));
     expect_reg(ADDR_SAMPLES_SENT, case_samples, $sformatf("end of case %s", case_name));
     previous_samples_sent = case_samples;
     job_active = 1'b0;
@@ -932,7 +948,7 @@ module avellino_fps_tb;
 
   task automatic clear_status();
     reg_write(ADDR_CTRL, CTRL_CLEAR);
-    expect_status(6'b001110, 6'b000000, "after CLEAR");
+    expect_status(7'b1001110, 7'b0000000, "after CLEAR");
   endtask
 
   task automatic run_job(input string name, input bit expect_load_error = 1'b0);
@@ -1000,8 +1016,8 @@ module avellino_fps_tb;
   task automatic read_identity();
     logic [31:0] id;
     reg_read(ADDR_ID, id);
-    if (id[31:16] !== 16'h4650 || id[15:8] !== 8'h01 || id[7:0] < 1 || id[7:0] > 3)
-      fail($sformatf("ID reads %h, expected 4650_01xx with R from 1 to 3", id));
+    if (id[31:16] !== 16'h4650 || id[15:8] !== VERSION || id[7:0] < 1 || id[7:0] > 3)
+      fail($sformatf("ID reads %h, expected 4650_%h_xx with R from 1 to 3", id, VERSION));
     engine_r = int'(id[7:0]);
     $display("ID %h, R = %0d", id, engine_r);
   endtask
@@ -1172,9 +1188,9 @@ module avellino_fps_tb;
     logic [31:0] value;
     longint      offered_before;
     profile_clean();
-    expect_reg(ADDR_ID, {16'h4650, 8'h01, 8'(engine_r)}, "idle");
+    expect_reg(ADDR_ID, {16'h4650, VERSION, 8'(engine_r)}, "idle");
     expect_reg(ADDR_CTRL, 32'h0, "idle");
-    expect_status(6'b111111, 6'b000000, "idle");
+    expect_status(7'b1111111, 7'b0000000, "idle");
     expect_reg(ADDR_NUM_POINTS, 32'h0, "idle");
     expect_reg(ADDR_NUM_SAMPLES, 32'h0, "idle");
     expect_reg(ADDR_HEIGHT, 32'h0, "idle");
@@ -1193,7 +1209,7 @@ module avellino_fps_tb;
       fail($sformatf("pt_in took %0d beats and left %0d records with no job running",
                      in_beats_accepted - offered_before, load_records.size()));
     wait_core(2500);
-    expect_status(6'b111111, 6'b000000, "idle after discarded beats");
+    expect_status(7'b1111111, 7'b0000000, "idle after discarded beats");
     expect_reg(ADDR_SAMPLES_SENT, 32'h0, "idle after discarded beats");
   endtask
 
@@ -1205,9 +1221,9 @@ module avellino_fps_tb;
     logic [31:0] burst_data [4];
 
     // RESET VALUES
-    expect_reg(ADDR_ID, {16'h4650, 8'h01, 8'(engine_r)}, "reset value");
+    expect_reg(ADDR_ID, {16'h4650, VERSION, 8'(engine_r)}, "reset value");
     expect_reg(ADDR_CTRL, 32'h0, "reset value");
-    expect_status(6'b111111, 6'b000000, "reset value");
+    expect_status(7'b1111111, 7'b0000000, "reset value");
     expect_reg(ADDR_NUM_POINTS, 32'h0, "reset value");
     expect_reg(ADDR_NUM_SAMPLES, 32'h0, "reset value");
     expect_reg(ADDR_HEIGHT, 32'h0, "reset value");
@@ -1225,8 +1241,8 @@ module avellino_fps_tb;
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write(ADDR_SAMPLES_SENT, 32'hFFFF_FFFF);
     foreach (unused_addresses[i]) reg_write(unused_addresses[i], 32'hFFFF_FFFF);
-    expect_reg(ADDR_ID, {16'h4650, 8'h01, 8'(engine_r)}, "ID after writes");
-    expect_status(6'b111111, 6'b000000, "STATUS after writes to read-only and unused addresses");
+    expect_reg(ADDR_ID, {16'h4650, VERSION, 8'(engine_r)}, "ID after writes");
+    expect_status(7'b1111111, 7'b0000000, "STATUS after writes to read-only and unused addresses");
     expect_reg(ADDR_SAMPLES_SENT, 32'h0, "SAMPLES_SENT after a write");
     expect_reg(ADDR_NUM_POINTS, 32'h000F_FFFF, "NUM_POINTS after writes elsewhere");
     expect_reg(ADDR_CTRL, 32'h0, "CTRL reads zero");
@@ -1243,14 +1259,14 @@ module avellino_fps_tb;
         reg_write(ADDR_NUM_SAMPLES, parameters[i][1]);
         reg_write(ADDR_HEIGHT, parameters[i][2]);
         reg_write(ADDR_CTRL, CTRL_START);
-        expect_status(6'b111111, 6'b001000, $sformatf("START with N %0d K %0d H %0d", parameters[i][0],
+        expect_status(7'b1111111, 7'b0001000, $sformatf("START with N %0d K %0d H %0d", parameters[i][0],
                                                       parameters[i][1], parameters[i][2]));
         if (i == 4) begin
           reg_write(ADDR_CTRL, CTRL_START | CTRL_CLEAR);
-          expect_status(6'b111111, 6'b001000, "CLEAR and START in one write with H 15");
+          expect_status(7'b1111111, 7'b0001000, "CLEAR and START in one write with H 15");
         end
         reg_write(ADDR_CTRL, CTRL_CLEAR);
-        expect_status(6'b111111, 6'b000000, "CLEAR after a refused start");
+        expect_status(7'b1111111, 7'b0000000, "CLEAR after a refused start");
       end
     end
     wait_core(500);
@@ -1266,13 +1282,13 @@ module avellino_fps_tb;
     reg_read(ADDR_HEIGHT, burst_data[2], 1'b1);
     reg_read(ADDR_ID, burst_data[3], 1'b1);
     if (burst_data[0] !== case_points || burst_data[1] !== case_samples || burst_data[2] !== case_height ||
-        burst_data[3] !== {16'h4650, 8'h01, 8'(engine_r)})
+        burst_data[3] !== {16'h4650, VERSION, 8'(engine_r)})
       fail($sformatf("back-to-back reads returned %h %h %h %h", burst_data[0], burst_data[1], burst_data[2], burst_data[3]));
 
     // JOB WITH CLEAR AND START IN ONE WRITE
     reg_write(ADDR_HEIGHT, 9);
     reg_write(ADDR_CTRL, CTRL_START);
-    expect_status(6'b001001, 6'b001000, "START with H 9");
+    expect_status(7'b0001001, 7'b0001000, "START with H 9");
     reg_write(ADDR_HEIGHT, case_height);
     profile_clean();
     pause_ldreq = 1'b1;
@@ -1283,7 +1299,7 @@ module avellino_fps_tb;
 
     // REQUESTS DURING A JOB
     reg_write(ADDR_CTRL, CTRL_START);
-    expect_status(6'b001001, 6'b001001, "START while BUSY");
+    expect_status(7'b0001001, 7'b0001001, "START while BUSY");
     reg_write(ADDR_NUM_POINTS, next_points);
     reg_write(ADDR_NUM_SAMPLES, next_samples);
     reg_write(ADDR_HEIGHT, next_height);
@@ -1297,7 +1313,7 @@ module avellino_fps_tb;
     bad_last_load = -1;
     if (failed) return;
     reg_write(ADDR_CTRL, CTRL_CLEAR);
-    expect_status(6'b111111, 6'b100000, "CLEAR after a job with a malformed load");
+    expect_status(7'b1111111, 7'b0100000, "CLEAR after a job with a malformed load");
 
     // THE WRITES TAKE EFFECT AT THE NEXT START
     load_case("single");
@@ -1305,6 +1321,152 @@ module avellino_fps_tb;
     start_job();
     wait_job_end();
     clear_status();
+    if (failed) return;
+
+    // JOB_ERROR THROUGH A CLEAN JOB
+    load_case("tiny");
+    program_job();
+    bad_last_load = load_index + 1;
+    start_job();
+    wait_job_end(1'b1);
+    bad_last_load = -1;
+    if (failed) return;
+    start_job();
+    expect_status(7'b1000010, 7'b1000010, "during a clean job that follows one with a malformed load");
+    wait_job_end(1'b0, 1'b0, 1);
+    reg_write(ADDR_CTRL, CTRL_CLEAR);
+    expect_status(7'b1111111, 7'b0000000, "CLEAR after the clean job");
+    if (failed) return;
+
+    check_clear_at_job_end(60);
+  endtask
+
+  // CLEAR AGAINST A JOB END
+  // The status crossing cannot be seen from the pins, so each trial moves a
+  // write of START and CLEAR over the end of a job and places the job end
+  // afterwards. START is refused while BUSY reads 1, so a refused write means
+  // that DONE had not been set before the cycle of the CLEAR and must read 1
+  // afterwards. The reads two cycles before and after the write narrow the
+  // job end to two cycles. The job started by an accepted write is the next
+  // trial's, and jobs with and without a malformed load alternate.
+  task automatic check_clear_at_job_end(input int trials);
+    logic [31:0] earlier;
+    logic [31:0] later;
+    logic [31:0] settled;
+    int          offsets [2] = '{6, 6};  // cfg cycles from the release, by load error
+    int          place;
+    int          waited;
+    int          hits [2][4];
+    int          goals [2] = '{2, 2};    // place aimed at next, by load error
+    logic [31:0] sent;
+    int          polls;
+    bit          flagged;
+    string       names [4] = '{"set before the read ahead of the CLEAR", "set one or two cycles before the CLEAR",
+                               "set in the cycle of the CLEAR or the next", "set two or more cycles after the CLEAR"};
+
+    foreach (hits[i, j]) hits[i][j] = 0;
+    profile_clean();
+    load_case("tiny");
+    if (failed) return;
+    program_job();
+    hold_last_sample = 1'b1;
+    flagged = 1'b1;
+    bad_last_load = load_index + 1;
+    start_job();
+    for (int trial = 0; trial < trials && !failed; trial++) begin
+      bit next_flagged;
+
+      // RELEASE THE LAST SAMPLE
+      // The release follows the status transfer that brings the last sample
+      // to SAMPLES_SENT, which keeps the job ends at about one phase of the
+      // status crossing. Without it the job end moves over a whole round of
+      // the handshake, which is some 60 cfg_clk cycles at a 13 ns core clock.
+      waited = 0;
+      while (!failed && !(smp_valid && sample_seen == case_samples - 1)) begin
+        wait_core(1);
+        if (++waited > 50000) fail($sformatf("trial %0d never showed its last sample", trial));
+      end
+      reg_read(ADDR_SAMPLES_SENT, sent);
+      polls = 0;
+      while (!failed && sent != case_samples) begin
+        reg_read(ADDR_SAMPLES_SENT, sent, 1'b1);
+        if (++polls > 200) fail($sformatf("trial %0d: SAMPLES_SENT never reached %0d", trial, case_samples));
+      end
+      waited = 0;
+      while (!failed && beat_seen < case_beats) begin
+        wait_core(1);
+        if (++waited > 50000) fail($sformatf("trial %0d: store beats missing at its last sample", trial));
+      end
+      hold_last_sample = 1'b0;
+      while (!failed && sample_seen < case_samples) wait_core(1);
+      if (!failed && (ldreq_seen != case_ldreqs || loads_done != case_ldreqs))
+        fail($sformatf("trial %0d: last sample accepted after %0d of %0d load requests and %0d loads",
+                       trial, ldreq_seen, case_ldreqs, loads_done));
+      if (failed) return;
+
+      // START AND CLEAR AT THE JOB END
+      next_flagged = trial % 2 == 1;
+      wait_cfg(offsets[flagged]);
+      clear_job_state();
+      job_active = 1'b1;
+      hold_last_sample = 1'b1;
+      bad_last_load = next_flagged ? load_index + 1 : -1;
+      reg_read(ADDR_STATUS, earlier);
+      reg_write(ADDR_CTRL, CTRL_START | CTRL_CLEAR, 1'b1);
+      job_start_time = $realtime;
+      reg_read(ADDR_STATUS, later, 1'b1);
+      settled = later;
+      waited = 0;
+      while (!failed && later[REFUSED] && later[BUSY] && settled[BUSY]) begin
+        reg_read(ADDR_STATUS, settled);
+        if (++waited > 100) fail($sformatf("trial %0d: the job never ended after a refused START", trial));
+      end
+      if (!later[REFUSED]) reg_read(ADDR_STATUS, settled);
+      if (failed) return;
+
+      // PLACE THE JOB END
+      if (!later[REFUSED] && !later[BUSY])
+        fail($sformatf("trial %0d: a START at the job end neither ran nor was refused: STATUS %s", trial, status_text(later)));
+      if (later[REFUSED]) place = later[BUSY] ? 3 : 2;
+      else place = earlier[DONE] ? 0 : 1;
+      hits[flagged][place]++;
+
+      // OUTCOME
+      if (!failed && (settled[DONE] !== (later[REFUSED] || later[DONE]) || settled[JOB_ERROR] !== (settled[DONE] && flagged) ||
+                      (place == 2 && (!later[DONE] || later[JOB_ERROR] !== flagged)) ||
+                      (later[REFUSED] && settled[LOAD_ERROR] !== flagged)))
+        fail($sformatf("trial %0d, load error %0d, job end %s: STATUS %s two cycles before the write, %s two cycles after, %s settled",
+                       trial, flagged, names[place], status_text(earlier), status_text(later), status_text(settled)));
+      if (failed) return;
+      reg_write(ADDR_CTRL, CTRL_CLEAR);
+      if (later[REFUSED]) begin
+        expect_status(7'b1111111, {1'b0, flagged, 5'b00000}, $sformatf("CLEAR after trial %0d", trial));
+        start_job();
+      end else begin
+        expect_status(7'b1001111, 7'b0000001, $sformatf("CLEAR during the job after trial %0d", trial));
+      end
+
+      // AIM THE NEXT TRIAL
+      // The first trial of each kind jumps by its wait for the job end. Later
+      // ones step a cycle toward the aimed place, which alternates between the
+      // two next to the CLEAR once it is hit.
+      if (trial < 2 && place == 3) offsets[flagged] += 3 * waited;
+      else if (place == goals[flagged]) goals[flagged] = 3 - goals[flagged];
+      else offsets[flagged] += (place > goals[flagged]) ? 1 : -1;
+      if (offsets[flagged] < 0) offsets[flagged] = 0;
+      if (offsets[flagged] > 200) offsets[flagged] = 200;
+      flagged = next_flagged;
+    end
+    if (failed) return;
+    hold_last_sample = 1'b0;
+    wait_job_end(flagged);
+    bad_last_load = -1;
+    clear_status();
+    if (failed) return;
+    foreach (names[i])
+      $display("CLEAR against a job end: %0d trials with a load error and %0d without %s", hits[1][i], hits[0][i], names[i]);
+    if (hits[1][1] == 0 || hits[1][2] == 0 || hits[0][2] == 0)
+      fail("no trial set a job end with a load error one or two cycles before the CLEAR, or one with and one without in the cycle of the CLEAR or the next");
   endtask
 
   task automatic test_reset_core();
@@ -1332,9 +1494,9 @@ module avellino_fps_tb;
     abandon_job();
     wait_core(8);
     wait_cfg(8);
-    expect_status(6'b010000, 6'b010000, "during a core reset");
+    expect_status(7'b1010000, 7'b0010000, "during a core reset");
     reg_write(ADDR_CTRL, CTRL_START);
-    expect_status(6'b011000, 6'b011000, "START during a core reset");
+    expect_status(7'b0011000, 7'b0011000, "START during a core reset");
     wait_core(200);
     #(core_period_ns * 0.55);
     core_rst_n = 1'b1;
@@ -1345,7 +1507,7 @@ module avellino_fps_tb;
       reg_read(ADDR_STATUS, value);
       if (++waited > 100) fail($sformatf("STATUS %s long after the core reset", status_text(value)));
     end while (!failed && (value[BUSY] || value[CORE_RESET]));
-    expect_status(6'b111111, 6'b001000, "after a core reset during a job");
+    expect_status(7'b1111111, 7'b0001000, "after a core reset during a job");
     clear_status();
     wait_load_drained();
     if (failed) return;
@@ -1377,7 +1539,7 @@ module avellino_fps_tb;
     core_rst_n = 1'b1;
     reg_read(ADDR_STATUS, value);
     wait_cfg(60);
-    expect_status(6'b111111, 6'b000100, "after the core reset that dropped a start");
+    expect_status(7'b1111111, 7'b0000100, "after the core reset that dropped a start");
     clear_status();
     wait_core(200);
     run_job("tiny");
@@ -1403,12 +1565,105 @@ module avellino_fps_tb;
         reg_read(ADDR_STATUS, value);
         if (++waited > 100) fail($sformatf("STATUS %s long after core reset %0d", status_text(value), shift));
       end while (!failed && (value[BUSY] || value[CORE_RESET]));
-      if (!failed && (value[LOST] || value[REFUSED] || value[LOAD_ERROR] || (value[DONE] && !finished)))
+      if (!failed && (value[LOST] || value[REFUSED] || value[LOAD_ERROR] || value[JOB_ERROR] || (value[DONE] && !finished)))
         fail($sformatf("core reset %0d during a job left STATUS %s", shift, status_text(value)));
       clear_status();
       wait_load_drained();
       run_job("tiny");
     end
+    if (failed) return;
+
+    // JOB_ERROR ACROSS A CORE RESET
+    // JOB_ERROR stays set through the reset. LOAD_ERROR keeps the core's flag
+    // until the first status transfer after it.
+    profile_clean();
+    load_case("tiny");
+    program_job();
+    bad_last_load = load_index + 1;
+    start_job();
+    wait_job_end(1'b1);
+    bad_last_load = -1;
+    if (failed) return;
+    wait_core(1);
+    #(core_period_ns * 0.3);
+    core_rst_n = 1'b0;
+    wait_core(8);
+    wait_cfg(8);
+    expect_status(7'b1111111, 7'b1110010, "core reset after a job with a malformed load");
+    wait_core(20);
+    read_after_core_reset(ADDR_STATUS, value);
+    if (!failed && (value & ~(32'h1 << CORE_RESET)) !== 32'h62)
+      fail($sformatf("first access after a core reset with JOB_ERROR set: STATUS %s, expected DONE, LOAD_ERROR and JOB_ERROR",
+                     status_text(value)));
+    wait_core_reset_seen_end();
+    expect_status(7'b1111111, 7'b1000010, "after a core reset with JOB_ERROR set");
+    clear_status();
+    if (failed) return;
+
+    // JOB WITH A MALFORMED LOAD ABANDONED
+    load_case("tiny");
+    program_job();
+    bad_last_load = load_index + 1;
+    start_job();
+    waited = 0;
+    while (!failed && loads_done < 1) begin
+      wait_core(1);
+      if (++waited > 50000) fail("the malformed root load was never delivered");
+    end
+    pause_ldreq = 1'b1;
+    wait_cfg(30);
+    expect_status(7'b1100011, 7'b0100001, "job with a malformed load before a core reset");
+    wait_core(1);
+    #(core_period_ns * 0.3);
+    core_rst_n = 1'b0;
+    abandon_job();
+    bad_last_load = -1;
+    wait_core(20);
+    read_after_core_reset(ADDR_STATUS, value);
+    if (!failed && (value & ~(32'h1 << CORE_RESET)) !== 32'h21)
+      fail($sformatf("first access after a core reset that abandoned a job: STATUS %s, expected BUSY and LOAD_ERROR from the last word",
+                     status_text(value)));
+    waited = 0;
+    do begin
+      reg_read(ADDR_STATUS, value);
+      if (++waited > 100) fail($sformatf("STATUS %s long after the core reset that abandoned a job", status_text(value)));
+    end while (!failed && (value[BUSY] || value[CORE_RESET]));
+    expect_status(7'b1111111, 7'b0000000, "after a core reset that abandoned a job with a malformed load");
+    pause_ldreq = 1'b0;
+    wait_load_drained();
+    if (failed) return;
+
+    // ID IN THE FIRST ACCESS AFTER A CORE RESET
+    wait_core(1);
+    #(core_period_ns * 0.3);
+    core_rst_n = 1'b0;
+    wait_core(20);
+    read_after_core_reset(ADDR_ID, value);
+    if (!failed && value !== {16'h4650, VERSION, 8'(engine_r)})
+      fail($sformatf("first access after a core reset: ID reads %h", value));
+    wait_core_reset_seen_end();
+    run_job("tiny");
+  endtask
+
+  // The release comes away from a core_clk edge, and the read is sampled in
+  // the first cfg_clk cycle that begins after the core has left reset, on
+  // the fourth core_clk edge after the release.
+  task automatic read_after_core_reset(input logic [7:0] addr, output logic [31:0] value);
+    wait_core(1);
+    #(core_period_ns * 0.45);
+    core_rst_n = 1'b1;
+    wait_core(4);
+    reg_read(addr, value);
+  endtask
+
+  task automatic wait_core_reset_seen_end();
+    logic [31:0] value;
+    int          waited;
+    waited = 0;
+    do begin
+      reg_read(ADDR_STATUS, value);
+      if (++waited > 100) fail($sformatf("STATUS %s long after a core reset", status_text(value)));
+    end while (!failed && value[CORE_RESET]);
   endtask
 
   task automatic test_reset_cfg();
@@ -1426,7 +1681,7 @@ module avellino_fps_tb;
       if (++waited > 200000) fail("the root's first load was never delivered");
     end
     reg_write(ADDR_CTRL, CTRL_START);
-    expect_status(6'b001001, 6'b001001, "START while BUSY");
+    expect_status(7'b0001001, 7'b0001001, "START while BUSY");
     pause_ldreq = 1'b1;
 
     // REGISTER PORT RESET WITH READS IN FLIGHT
@@ -1435,7 +1690,7 @@ module avellino_fps_tb;
     fork
       begin
         reg_read(ADDR_ID, value);
-        if (!failed && value !== {16'h4650, 8'h01, 8'(engine_r)})
+        if (!failed && value !== {16'h4650, VERSION, 8'(engine_r)})
           fail($sformatf("the read that met the register port reset returned %h", value));
         wait_cfg(5);
         reg_read(ADDR_NUM_SAMPLES, value);
@@ -1456,7 +1711,7 @@ module avellino_fps_tb;
     expect_reg(ADDR_NUM_POINTS, 32'h0, "after a register port reset");
     expect_reg(ADDR_NUM_SAMPLES, 32'h0, "after a register port reset");
     expect_reg(ADDR_HEIGHT, 32'h0, "after a register port reset");
-    expect_status(6'b111110, 6'b000000, "after a register port reset");
+    expect_status(7'b1111110, 7'b0000000, "after a register port reset");
     waited = 0;
     do begin
       reg_read(ADDR_STATUS, value);
@@ -1500,10 +1755,13 @@ module avellino_fps_tb;
 
     // JOB END RIGHT AFTER A REGISTER PORT RESET
     // The last sample is held until the port has left its reset, so the job
-    // ends after the reset and DONE must be set.
+    // ends after the reset and must set DONE, and JOB_ERROR for its malformed
+    // load from before the reset. STATUS must read zero in the first cycle
+    // after the reset although the job runs.
     load_case("tiny");
     program_job();
     hold_last_sample = 1'b1;
+    bad_last_load = load_index + 1;
     start_job();
     waited = 0;
     while (!failed && !(smp_valid && sample_seen == case_samples - 1 && beat_seen == case_beats)) begin
@@ -1511,19 +1769,55 @@ module avellino_fps_tb;
       if (++waited > 50000) fail("the job never stood at its last sample with every beat stored");
     end
     wait_core(50);
-    @(posedge cfg_clk);
-    #1.1;
-    cfg_rst_n = 1'b0;
-    wait_cfg(20);
-    #1.3;
-    cfg_rst_n = 1'b1;
-    wait_cfg(2);
-    #0.3;
-    hold_last_sample = 1'b0;
-    wait_job_end();
+    fork
+      begin
+        @(posedge cfg_clk);
+        #1.1;
+        cfg_rst_n = 1'b0;
+        wait_cfg(20);
+        #1.3;
+        cfg_rst_n = 1'b1;
+        wait_cfg(2);
+        #0.3;
+        hold_last_sample = 1'b0;
+      end
+      read_across_cfg_reset(ADDR_STATUS, value);
+    join
+    if (!failed && value !== 32'h0)
+      fail($sformatf("first access after a register port reset during a job: STATUS %s", status_text(value)));
+    wait_job_end(1'b1);
+    bad_last_load = -1;
     clear_status();
     if (failed) return;
 
+    // JOB_ERROR ACROSS A REGISTER PORT RESET
+    // The reset clears JOB_ERROR while the core keeps its load-error flag,
+    // which LOAD_ERROR shows again from the first status transfer.
+    load_case("tiny");
+    program_job();
+    bad_last_load = load_index + 1;
+    start_job();
+    wait_job_end(1'b1);
+    bad_last_load = -1;
+    if (failed) return;
+    fork
+      pulse_cfg_reset();
+      read_across_cfg_reset(ADDR_STATUS, value);
+    join
+    if (!failed && value !== 32'h0)
+      fail($sformatf("first access after a register port reset with JOB_ERROR set: STATUS %s", status_text(value)));
+    wait_load_error_shown();
+    expect_status(7'b1111111, 7'b0100000, "after a register port reset with JOB_ERROR set");
+    fork
+      pulse_cfg_reset();
+      read_across_cfg_reset(ADDR_ID, value);
+    join
+    if (!failed && value !== {16'h4650, VERSION, 8'(engine_r)})
+      fail($sformatf("first access after a register port reset: ID reads %h", value));
+    wait_load_error_shown();
+    expect_status(7'b1111111, 7'b0100000, "after a second register port reset");
+    if (failed) return;
+
     // START UNSEEN BY THE REGISTER PORT
     // A START meets a register port reset, so the port forgets the job that the
     // core starts. A second START accepted before a status word shows that job
@@ -1583,6 +1877,38 @@ module avellino_fps_tb;
     run_job("single");
   endtask
 
+  task automatic pulse_cfg_reset();
+    @(posedge cfg_clk);
+    #1.1;
+    cfg_rst_n = 1'b0;
+    wait_cfg(20);
+    #1.3;
+    cfg_rst_n = 1'b1;
+  endtask
+
+  // A read raised inside a register port reset must be sampled in the cycle
+  // that begins at the second edge after the release, and so be seen
+  // acknowledged at the fourth.
+  task automatic read_across_cfg_reset(input logic [7:0] addr, output logic [31:0] value);
+    wait (cfg_rst_n === 1'b0);
+    wait_cfg(4);
+    reg_read(addr, value);
+    #0.1;
+    if (!failed && cfg_released_edges != 4)
+      fail($sformatf("a read held across a register port reset was acknowledged %0d edges after the release, expected 4",
+                     cfg_released_edges));
+  endtask
+
+  task automatic wait_load_error_shown();
+    logic [31:0] value;
+    int          waited;
+    waited = 0;
+    do begin
+      reg_read(ADDR_STATUS, value);
+      if (++waited > 100) fail($sformatf("LOAD_ERROR never returned after a register port reset: STATUS %s", status_text(value)));
+    end while (!failed && !value[LOAD_ERROR]);
+  endtask
+
   // SELF-TEST OF THE CASE FILES
   task automatic test_selftest();
     string names [10] = '{"workload", "quarter", "mixed", "deep", "chunks", "clobber", "emptyleft", "zero", "single", "tiny"};
diff --git a/tb/unit/fps_regs_tb.sv b/tb/unit/fps_regs_tb.sv
index f4fd310..214655d 100644
--- a/tb/unit/fps_regs_tb.sv
+++ b/tb/unit/fps_regs_tb.sv
@@ -10,7 +10,7 @@ module fps_regs_tb;
   localparam logic [7:0] HEIGHT = 8'h14;
   localparam logic [7:0] SAMPLES_SENT = 8'h18;
 
-  localparam logic [31:0] ID_VALUE = 32'h4650_0102;
+  localparam logic [31:0] ID_VALUE = 32'h4650_0202;
 
   localparam int BUSY = 0;
   localparam int DONE = 1;
@@ -341,21 +341,21 @@ module fps_regs_tb;
     end
   endtask
 
-  task automatic check_status(input logic [5:0] mask, input logic [5:0] expected);
+  task automatic check_status(input logic [6:0] mask, input logic [6:0] expected);
     logic [31:0] value;
     read_reg(STATUS, value);
-    if ((value[5:0] & mask) !== (expected & mask) || value[31:6] !== '0) begin
+    if ((value[6:0] & mask) !== (expected & mask) || value[31:7] !== '0) begin
       fail($sformatf("STATUS %h, expected %b under mask %b", value, expected, mask));
     end
   endtask
 
-  task automatic wait_status(input logic [5:0] mask, input logic [5:0] expected,
+  task automatic wait_status(input logic [6:0] mask, input logic [6:0] expected,
                              input int timeout_ns);
     logic [31:0] value;
     time limit;
     limit = $time + timeout_ns * 1000;
     read_reg(STATUS, value);
-    while ((value[5:0] & mask) !== (expected & mask)) begin
+    while ((value[6:0] & mask) !== (expected & mask)) begin
       if ($time > limit) begin
         fail($sformatf("STATUS %h never matched %b under mask %b", value, expected, mask));
         break;
@@ -598,11 +598,11 @@ module fps_regs_tb;
     wait_status(6'b100000, 6'b100000, 1000);
     inject_load_error = 1'b0;
     wait_idle(2000);
-    check_status(6'b100010, 6'b100010);
+    check_status(7'b1100010, 7'b1100010);
     clear_flags();
-    check_status(6'b100000, 6'b100000);
+    check_status(7'b1100000, 7'b0100000);
     run_job(20, 2, 2);
-    check_status(6'b100000, 6'b000000);
+    check_status(7'b1100000, 7'b0000000);
 
     // REFUSED STARTS
     section = "refused";
