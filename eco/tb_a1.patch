--- a/tb/carnelian_mot_tb.sv
+++ b/tb/carnelian_mot_tb.sv
@@ -42,6 +42,7 @@
   localparam logic [31:0] ID_VALUE = 32'h434D_4F54;
   localparam logic [31:0] APPLY_BUSY = 32'h0000_0300;
   localparam logic [31:0] CORE_IN_RESET = 32'h0080_0000;
+  localparam logic [31:0] EXCESS_DROP = 32'h0100_0000;
 
   // frame phases for injected events
   localparam int PHASE_INGRESS = 0;
@@ -237,6 +238,14 @@
   int sweep_offsets [$];
   int sweep_count;
 
+  // excess beat against a held clear
+  bit excess_mode;
+  int excess_offsets [$];
+  bit timed [MAX_FRAMES];
+  int last_beat_cycle [MAX_FRAMES];
+  logic excess_seen [MAX_FRAMES];
+  logic [31:0] status_ignore;
+
   // outputs as the next rising edge samples them, since they change on rising edges only
   logic         det_ready_seen;
   logic         trk_valid_seen;
@@ -293,8 +302,8 @@
   endfunction
 
   function automatic string status_text(input logic [31:0] value);
-    return $sformatf("live %0d detections %0d accepted %0d birth_drop %0d s_singular %0d core_in_reset %0d reserved %h",
-                     value[6:0], value[13:7], value[20:14], value[21], value[22], value[23], value[31:24]);
+    return $sformatf("live %0d detections %0d accepted %0d birth_drop %0d s_singular %0d core_in_reset %0d excess_drop %0d reserved %h",
+                     value[6:0], value[13:7], value[20:14], value[21], value[22], value[23], value[24], value[31:25]);
   endfunction
 
   task automatic finish_run();
@@ -655,12 +664,27 @@
       fab_step();
   endtask
 
+  // STATUS is read in the first fab_clk cycle after core_rst_n rises, while the core still waits in its
+  // reset synchronizer, so it must still show CORE_IN_RESET and the last captured word
   task automatic core_release();
+    logic [31:0] value;
+    ahb_acquire();
     core_step();
     while (core_cycle - core_reset_cycle < 24)
       core_step();
     #(core_period_ns * 0.35);
     core_rst_n = 1'b1;
+    ahb_address(1'b0, REG_STATUS, 3'd2);
+    @(posedge fab_clk);
+    #(DRIVE_DELAY_NS);
+    ahb_idle();
+    fab_step();
+    value = hrdata_seen;
+    transfers++;
+    ahb_release();
+    if (value !== (last_status | CORE_IN_RESET))
+      fail($sformatf("STATUS read in the first cycle after core_rst_n rose gave %h, expected %h", value,
+                     last_status | CORE_IN_RESET));
   endtask
 
   task automatic set_interrupt_enable(input logic [31:0] value);
@@ -894,6 +918,7 @@
             overlapped_frames++;
         end
         beats_accepted[frame]++;
+        last_beat_cycle[frame] = core_cycle;
         det_valid <= 1'b0;
         if (det_random)
           det_data <= {$urandom, $urandom};
@@ -1039,7 +1064,8 @@
       match = -1;
       if (!play_overlap) begin
         match = frame;
-        if ((value & ~CORE_IN_RESET) !== (status_expected[frame] & ~CORE_IN_RESET)) begin
+        excess_seen[frame] = value[24];
+        if ((value & ~CORE_IN_RESET & ~status_ignore) !== (status_expected[frame] & ~CORE_IN_RESET & ~status_ignore)) begin
           fail($sformatf("%s frame %0d: STATUS expected %h, got %h", scenario, frame, status_expected[frame], value));
           $display("  expected %s", status_text(status_expected[frame]));
           $display("  got      %s", status_text(value));
@@ -1183,6 +1209,8 @@
 
   // configuration and release of frames
   function automatic bit needs_idle_core(input int frame);
+    if (timed[frame])
+      return pre_hi[frame] > pre_lo[frame];
     if (!play_overlap)
       return 1;
     return pre_hi[frame] > pre_lo[frame] || in_hi[frame - 1] > in_lo[frame - 1];
@@ -1396,14 +1424,12 @@
       $display("%s: last word released %0d core cycles after ahb_hresetn rose, first event in INT_STATUS read %0d",
                scenario, delay, arrival);
     end else begin
-      ahb_address(1'b0, REG_ID, 3'd2);
-      fab_step();
-      ahb_idle();
-      fab_step();
-      value = hrdata_seen;
-      transfers++;
-      if (value !== ID_VALUE)
-        fail($sformatf("read of ID in the first cycle after ahb_hresetn rose gave %h", value));
+      logic [31:0] identity;
+      read_pair(REG_STATUS, REG_ID, value, identity);
+      if (value !== 32'h0)
+        fail($sformatf("read of STATUS in the first cycle after ahb_hresetn rose gave %h", value));
+      if (identity !== ID_VALUE)
+        fail($sformatf("read of ID in the second cycle after ahb_hresetn rose gave %h", identity));
     end
     if (action != ACTION_FAB_RESET_LINK)
       check_defaults("register after ahb_hresetn");
@@ -1433,7 +1459,11 @@
       frame = event_frame[number];
       if (frame < play_first || frame > play_last)
         continue;
+      // The hold is set once the frame has started, since a frame with in-frame records before it sets
+      // and clears the hold for its own last word.
       if (event_phase[number] == PHASE_EGRESS) begin
+        while (!started(frame) && !play_abort)
+          core_step();
         hold_frame = frame;
         hold_word = trk_n[frame] > 1 ? 1 : 0;
         if (event_action[number] == ACTION_FAB_RESET_LINK)
@@ -1464,7 +1494,7 @@
   task automatic play(input int first, input int last, input bit skip_setup, input bit resend);
     for (int frame = 0; frame < MAX_FRAMES; frame++) begin
       go[frame] = 0;
-      last_go[frame] = !(resend && frame == first);
+      last_go[frame] = !(resend && frame == first) && !timed[frame];
       closed[frame] = 0;
       ended[frame] = 0;
       checked[frame] = 0;
@@ -1496,6 +1526,10 @@
         if (bus_random)
           bus_traffic_thread();
       end
+      begin
+        if (excess_mode)
+          excess_thread();
+      end
     join
 
     if (!play_abort) begin
@@ -1748,6 +1782,94 @@
       fail($sformatf("%s has no CFG_APPLY_IN_FRAME to sweep", file_names[0]));
   endtask
 
+  // excess beat against a held clear
+  // Each timed frame B follows an empty frame A, whose capture a clear is held for, and is followed by
+  // frame C. A's last track word is held until B's first 64 beats are in, then B's last beat is taken at
+  // the next offset from that word, in core_clk cycles. The last beat is taken one cycle after last_go is
+  // set and the held word two cycles after hold_release.
+  task automatic excess_thread();
+    int count;
+    int offset;
+    int beat_step;
+    int release_step;
+    count = 0;
+    for (int frame = play_first; frame <= play_last && !play_abort; frame++) begin
+      if (!timed[frame])
+        continue;
+      offset = excess_offsets[count % excess_offsets.size()];
+      count++;
+      beat_step = offset >= -1 ? offset + 1 : 0;
+      release_step = offset >= -1 ? 0 : -offset - 1;
+      hold_frame = frame - 1;
+      hold_word = trk_n[frame - 1] - 1;
+      hold_release = 0;
+      while (!(hold_waiting && beats_accepted[frame] == det_n[frame] - 1) && !play_abort)
+        core_step();
+      for (int step = 0; step <= beat_step || step <= release_step; step++) begin
+        @(posedge core_clk);
+        #(DRIVE_DELAY_NS / 2.0);
+        if (step == beat_step)
+          last_go[frame] = 1;
+        if (step == release_step)
+          hold_release = 1;
+      end
+      while (!(ended[frame - 1] && closed[frame]) && !play_abort)
+        core_step();
+      hold_frame = -1;
+    end
+  endtask
+
+  task automatic run_excess_clear();
+    int earliest_late;
+    int latest_early;
+    int points;
+    string outcome;
+    excess_offsets = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7};
+    load_scenario(file_names[0]);
+    set_interrupt_enable(32'h3);
+    points = 0;
+    for (int frame = 1; frame < frame_total - 1; frame++) begin
+      timed[frame] = det_n[frame] > 64;
+      points += timed[frame];
+    end
+    if (points == 0) begin
+      fail($sformatf("%s has no frame of more than 64 beats between two others", scenario));
+      return;
+    end
+    excess_mode = 1;
+    status_ignore = EXCESS_DROP;
+    play(0, frame_total - 1, 0, 0);
+    excess_mode = 0;
+    status_ignore = 0;
+
+    // A single excess beat must be reported by exactly one capture: A's when it comes before that
+    // capture, otherwise B's and C's, after which C's held clear removes it.
+    earliest_late = 1 << 30;
+    latest_early = -(1 << 30);
+    for (int frame = 1; frame < frame_total - 1; frame++) begin
+      int offset;
+      if (!timed[frame])
+        continue;
+      offset = last_beat_cycle[frame] - end_cycle[frame - 1];
+      outcome = $sformatf("%b%b%b", excess_seen[frame - 1], excess_seen[frame], excess_seen[frame + 1]);
+      $display("%s frame %0d: last beat %0d cycles after frame %0d's last track word, EXCESS_DROP in frames %0d to %0d: %s",
+               scenario, frame, offset, frame - 1, frame - 1, frame + 1, outcome);
+      if (outcome == "100") begin
+        latest_early = offset > latest_early ? offset : latest_early;
+      end else if (outcome == "011") begin
+        earliest_late = offset < earliest_late ? offset : earliest_late;
+      end else begin
+        fail($sformatf("%s frame %0d: an excess beat %0d cycles after frame %0d's last track word gave EXCESS_DROP %s in frames %0d to %0d, expected 100 or 011",
+                       scenario, frame, offset, frame - 1, outcome, frame - 1, frame + 1));
+      end
+    end
+    if (latest_early < -(1 << 29) || earliest_late > (1 << 29))
+      fail($sformatf("%s: the offsets did not reach both sides of the frame-end capture", scenario));
+    else if (latest_early >= earliest_late)
+      fail($sformatf("%s: a beat %0d cycles after the last word was reported before the capture, one %0d cycles after it was not",
+                     scenario, latest_early, earliest_late));
+  endtask
+
   // plusargs
   task automatic split_names(input string text);
     int start;
@@ -1821,6 +1943,8 @@
     interrupted_play = 0;
     sweep_count = 0;
     sweep_mode = 0;
+    excess_mode = 0;
+    status_ignore = 0;
     det_random = 0;
     trk_random = 0;
     trk_sweep = 0;
@@ -1842,11 +1966,13 @@
       fab_period_ns = 2.5;
     void'($urandom(seed));
     case (test_name)
-      "workload", "backtoback": names = "workload";
-      "random": names = "random";
-      "cases": names = "excess,full_births,empty,nonassign,compete,confirm,cfg_in_frame,correlated,singular";
-      "reset_core": names = "nonassign";
-      "reset_fab": names = "random";
+      "workload": names = "a1_workload";
+      "backtoback": names = "workload,a1_random";
+      "random": names = "a1_random";
+      "cases": names = "a1_nonassign,full_births,empty,nonassign,compete,confirm,cfg_in_frame,correlated,singular";
+      "reset_core": names = "a1_excess";
+      "reset_fab": names = "a1_excess";
+      "excess_clear": names = "a1_excess_clear";
       "cfg_sweep": names = "cfg_in_frame";
       "edges": names = "limits,rows";
       "link": names = "confirm";
@@ -1887,6 +2013,7 @@
       "reset_fab": run_reset_fab();
       "cfg_sweep": run_cfg_sweep();
       "link": run_link();
+      "excess_clear": run_excess_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20)
