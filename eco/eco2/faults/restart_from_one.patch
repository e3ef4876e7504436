deliberate test bug: the first frame after a core reset or an idle sequencer is numbered 1

diff --git a/rtl/top/path_tracker.sv b/rtl/top/path_tracker.sv
--- a/rtl/top/path_tracker.sv
+++ b/rtl/top/path_tracker.sv
@@ -90,7 +90,7 @@
       if (frame_started) begin
         frame_number <= frame_number + 16'd1;
       end else begin
-        frame_number <= '0;
+        frame_number <= 16'd1;
       end
     end else if (!sequence_running) begin
       frame_started <= 1'b0;
