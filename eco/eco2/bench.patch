diff --git a/tb/aoa_emulator_tb.sv b/tb/aoa_emulator_tb.sv
--- a/tb/aoa_emulator_tb.sv
+++ b/tb/aoa_emulator_tb.sv
@@ -1001,6 +1001,9 @@
     endtask
 
     task start_run();
+      if (!sequencer_running)
+        foreach (worlds[i])
+          worlds[i].model.start_run();
       sequencer_running = 1;
       arm_continuous = 1;
       write_expect(CONTROL, 32'h1, OKAY);
@@ -1197,7 +1200,7 @@
         end
       join
       wait_cfg(4);
-      read_expect(INFO, {16'h0, 8'h01, 8'(PATHS)});
+      read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
       read_expect(PATH_COUNT, PATHS, 32'h1F);
       read_expect(CONTROL, 32'h0, 32'h1);
       read_expect(STATE_BASE + 16'h4, 32'h0);
@@ -1374,7 +1377,7 @@
         write_expect(STATE_BASE + 16'h1F0, ~original[31:0], SLVERR);
         write_expect(STATE_BASE + 16'h1F4, ~original[63:32], SLVERR);
         write_expect(QUEUE_COMMIT, 32'(queue_tail), SLVERR);
-        read_expect(INFO, {16'h0, 8'h01, 8'(PATHS)});
+        read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
         write_expect(CONTROL, 32'h0, OKAY);
       end else begin
         #(RESET_PS * 1ps);
@@ -1749,12 +1752,12 @@
       // responses held until a late ready
       ready_delay = 3;
       write_path_count(9, 9);
-      read_expect(INFO, {16'h0, 8'h01, 8'(PATHS)});
+      read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
       read_expect(FRAME_COUNT, 32'h0, 32'hFFFF);
       ready_delay = 0;
 
       write_path_count(PATHS, PATHS);
-      read_expect(INFO, {16'h0, 8'h01, 8'(PATHS)});
+      read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
       write_expect(UNDERFLOW_CLEAR, 32'h1, OKAY);
       begin
         bit [15:0] unmapped [8] = '{16'h0020, 16'h0FFC, 16'h1200, 16'h1FFC, 16'h3000, 16'h6010, 16'h7000, 16'hFFFC};
@@ -1999,6 +2002,111 @@
       stop_run();
     endtask
 
+    // FRAME NUMBER ACROSS RUNS
+    // FRAME_COUNT is read once at every FRAME. The tracker starts frame f + 1 before frame f reaches the
+    // lanes, and frame f + 2 at the start of frame f + 1's last path, about half a frame after FRAME at
+    // 12 paths, so a read just after FRAME sees f + 1. The run's last frame is the exception: no frame
+    // follows it, so the read sees f. The reads are judged after the stop, once the model shows which
+    // frame was last.
+    bit [15:0] frames_read [$];
+    bit [15:0] counts_read [$];
+
+    // Waits for the next FRAME for at most the given lane cycles.
+    task wait_next_frame(int limit_cycles, output bit seen);
+      int count;
+
+      count = frames_seen;
+      for (int c = 0; c < limit_cycles && frames_seen == count; c++)
+        @(posedge lane_clk);
+      seen = frames_seen != count;
+      if (frames_seen > count + 1)
+        fail($sformatf("%0d frames passed while one was awaited", frames_seen - count));
+    endtask
+
+    task read_frame_count();
+      bit [31:0] data;
+
+      frames_read.push_back(next_frame_number());
+      read_register(FRAME_COUNT, data);
+      counts_read.push_back(data[15:0]);
+    endtask
+
+    task follow_frames(int frames);
+      bit seen;
+
+      repeat (frames) begin
+        wait_next_frame(4 * FRAME_LANE_CYCLES, seen);
+        if (!seen) begin
+          fail("no FRAME while running");
+          return;
+        end
+        read_frame_count();
+      end
+    endtask
+
+    // Clears run, reads FRAME_COUNT at each frame until the lanes stop, and judges the run's reads.
+    task stop_following(output bit [15:0] last);
+      bit seen;
+      bit [15:0] expected;
+
+      arm_continuous = 0;
+      expect_continuous = 0;
+      write_expect(CONTROL, 32'h0, OKAY);
+      forever begin
+        wait_next_frame(FRAME_LANE_CYCLES + 40, seen);
+        if (!seen)
+          break;
+        read_frame_count();
+      end
+      stop_run();
+
+      last = next_frame_number() - 16'd1;
+      if (frames_read.size() != int'(last) + 1)
+        fail($sformatf("FRAME_COUNT read at %0d frames of a run of %0d", frames_read.size(), int'(last) + 1));
+      foreach (frames_read[i]) begin
+        expected = frames_read[i] == last ? last : frames_read[i] + 16'd1;
+        if (frames_read[i] != 16'(i))
+          fail($sformatf("read %0d of the run made at frame %0d", i, frames_read[i]));
+        if (counts_read[i] != expected)
+          fail($sformatf("FRAME_COUNT %0d at FRAME of frame %0d, expected %0d (last frame %0d)", counts_read[i],
+                         frames_read[i], expected, last));
+      end
+      note($sformatf("run of %0d frames, FRAME_COUNT read at each", int'(last) + 1));
+      frames_read = {};
+      counts_read = {};
+      read_expect(FRAME_COUNT, 32'(last), 32'hFFFF);
+    endtask
+
+    task test_frame_restart();
+      bit [63:0] entries [$];
+      bit [15:0] last;
+
+      power_up();
+      read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
+      load_setup();
+
+      // run cleared and set again well before the sequencer samples it, so the run goes on
+      start_run();
+      follow_frames(3);
+      write_expect(CONTROL, 32'h0, OKAY);
+      write_expect(CONTROL, 32'h1, OKAY);
+      follow_frames(3);
+      stop_following(last);
+
+      // the count holds while idle
+      wait_lane_cycles(2 * FRAME_LANE_CYCLES);
+      read_expect(FRAME_COUNT, 32'(last), 32'hFFFF);
+      read_expect(INFO, {16'h0, REVISION, 8'(PATHS)});
+
+      // segments due at frames 2 and 3 of the next run, which a count carried on would apply at once
+      entries = {gain_segment(1, 16'd2, 1, 16'd15000, 16'h4000), gain_segment(4, 16'd3, 1, 16'd18000, 16'hC000)};
+      commit_segments(entries, 0);
+
+      start_run();
+      follow_frames(5);
+      stop_following(last);
+    endtask
+
     // RESETS AT MINIMUM LENGTH
     // Each step asserts the chosen resets for exactly 100 ns with the asserting edge in one core_clk
     // cycle of a crossing, at a random point of that cycle, and makes a host access in the first
@@ -2239,6 +2347,7 @@
       "host_state":  tests.test_host_state();
       "host_access": tests.test_host_access();
       "review":      tests.test_review();
+      "frame_restart": tests.test_frame_restart();
       "reset_min_core": tests.test_reset_minimum(CORE_RESET);
       "reset_min_cfg":  tests.test_reset_minimum(CFG_RESET);
       "reset_min_lane": tests.test_reset_minimum(LANE_RESET);
