diff --git a/model/aoa_model_pkg.sv b/model/aoa_model_pkg.sv
--- a/model/aoa_model_pkg.sv
+++ b/model/aoa_model_pkg.sv
@@ -2,6 +2,7 @@
 package aoa_model_pkg;
 
   localparam int PATHS          = 12;
+  localparam bit [7:0] REVISION = 8'h02;
   localparam int ELEMENTS       = 4;
   localparam int TAPS           = 256;
   localparam int TEMPLATE_WORDS = 512;
@@ -228,6 +229,11 @@
       return 1;
     endfunction
 
+    // A run started from idle numbers its frames from 0 again, whatever the count reached before.
+    function void start_run();
+      frame_number = '0;
+    endfunction
+
     // Moves committed entries into free slots, in order, as the scanner does, and counts the
     // entries it moved or dropped.
     function int scan();
