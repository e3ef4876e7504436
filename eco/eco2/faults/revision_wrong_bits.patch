deliberate test bug: INFO gives the design revision in bits 23:16 instead of 15:8

diff --git a/rtl/top/axi_lite_slave.sv b/rtl/top/axi_lite_slave.sv
--- a/rtl/top/axi_lite_slave.sv
+++ b/rtl/top/axi_lite_slave.sv
@@ -163,7 +163,7 @@
             case (word)
               CONTROL_WORD:    finish(OKAY, {31'd0, run});
               PATH_COUNT_WORD: finish(OKAY, {27'd0, path_count});
-              default:         finish(OKAY, {16'd0, REVISION, 8'(PATH_COUNT)});
+              default:         finish(OKAY, {8'd0, REVISION, 8'd0, 8'(PATH_COUNT)});
             endcase
           end else begin
             bridge_request <= 1'b1;
