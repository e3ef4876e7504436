deliberate test bug: FRAME_COUNT never restarts and counts on across runs, as in release 1.0

diff --git a/rtl/top/path_tracker.sv b/rtl/top/path_tracker.sv
--- a/rtl/top/path_tracker.sv
+++ b/rtl/top/path_tracker.sv
@@ -92,8 +92,6 @@
       end else begin
         frame_number <= '0;
       end
-    end else if (!sequence_running) begin
-      frame_started <= 1'b0;
     end
   end
 
