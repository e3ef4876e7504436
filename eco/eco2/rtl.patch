diff --git a/rtl/top/aoa_emulator.sv b/rtl/top/aoa_emulator.sv
index e55c611..cf9b8dd 100644
--- a/rtl/top/aoa_emulator.sv
+++ b/rtl/top/aoa_emulator.sv
@@ -253,6 +253,7 @@ module aoa_emulator #(
     .test_mode             (test_mode),
     .track_request         (track_request),
     .track_path            (track_path),
+    .sequence_running      (status_running),
     .state_host_request    (state_host_request),
     .state_host_write      (state_host_write),
     .state_host_address    (state_host_address),
diff --git a/rtl/top/axi_lite_slave.sv b/rtl/top/axi_lite_slave.sv
index 6ac62bf..35efccb 100644
--- a/rtl/top/axi_lite_slave.sv
+++ b/rtl/top/axi_lite_slave.sv
@@ -39,7 +39,7 @@ module axi_lite_slave #(
 
   localparam logic [1:0]  OKAY   = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
-  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [7:0]  REVISION = 8'h02;
   localparam logic [4:0]  MAXIMUM_COUNT = 5'(PATH_COUNT);
 
   localparam logic [13:0] CONTROL_WORD    = 14'h0000;
diff --git a/rtl/top/path_tracker.sv b/rtl/top/path_tracker.sv
index 043cb6f..053e965 100644
--- a/rtl/top/path_tracker.sv
+++ b/rtl/top/path_tracker.sv
@@ -8,6 +8,7 @@ module path_tracker #(
 
   input  logic        track_request,
   input  logic [4:0]  track_path,
+  input  logic        sequence_running,
 
   input  logic        state_host_request,
   input  logic        state_host_write,
@@ -74,6 +75,7 @@ module path_tracker #(
   end
 
   // FRAME NUMBER
+  // A run that starts from idle numbers its frames from 0 again.
   logic frame_started;
   logic new_frame;
 
@@ -87,7 +89,11 @@ module path_tracker #(
       frame_started <= 1'b1;
       if (frame_started) begin
         frame_number <= frame_number + 16'd1;
+      end else begin
+        frame_number <= '0;
       end
+    end else if (!sequence_running) begin
+      frame_started <= 1'b0;
     end
   end
 
