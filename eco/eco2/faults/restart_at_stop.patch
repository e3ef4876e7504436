deliberate test bug: FRAME_COUNT is cleared as soon as the sequencer is idle, so it reads 0 between runs

diff --git a/rtl/top/path_tracker.sv b/rtl/top/path_tracker.sv
--- a/rtl/top/path_tracker.sv
+++ b/rtl/top/path_tracker.sv
@@ -94,6 +94,7 @@
       end
     end else if (!sequence_running) begin
       frame_started <= 1'b0;
+      frame_number <= '0;
     end
   end
 
