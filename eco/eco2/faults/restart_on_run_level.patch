deliberate test bug: the count restarts after CONTROL.run was seen low in the core, even when the sequencer never stopped

diff --git a/rtl/top/aoa_emulator.sv b/rtl/top/aoa_emulator.sv
--- a/rtl/top/aoa_emulator.sv
+++ b/rtl/top/aoa_emulator.sv
@@ -253,7 +253,7 @@
     .test_mode             (test_mode),
     .track_request         (track_request),
     .track_path            (track_path),
-    .sequence_running      (status_running),
+    .sequence_running      (run),
     .state_host_request    (state_host_request),
     .state_host_write      (state_host_write),
     .state_host_address    (state_host_address),
