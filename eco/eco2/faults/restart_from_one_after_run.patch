deliberate test bug: the first frame of a run is numbered 1 when an earlier run counted past 0, and 0 after a core reset

diff --git a/rtl/top/path_tracker.sv b/rtl/top/path_tracker.sv
--- a/rtl/top/path_tracker.sv
+++ b/rtl/top/path_tracker.sv
@@ -90,7 +90,7 @@
       if (frame_started) begin
         frame_number <= frame_number + 16'd1;
       end else begin
-        frame_number <= '0;
+        frame_number <= {15'd0, |frame_number};
       end
     end else if (!sequence_running) begin
       frame_started <= 1'b0;
