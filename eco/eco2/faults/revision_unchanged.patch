deliberate test bug: INFO still gives design revision 0x01

diff --git a/rtl/top/axi_lite_slave.sv b/rtl/top/axi_lite_slave.sv
--- a/rtl/top/axi_lite_slave.sv
+++ b/rtl/top/axi_lite_slave.sv
@@ -39,7 +39,7 @@
 
   localparam logic [1:0]  OKAY   = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
-  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [7:0]  REVISION = 8'h01;
   localparam logic [4:0]  MAXIMUM_COUNT = 5'(PATH_COUNT);
 
   localparam logic [13:0] CONTROL_WORD    = 14'h0000;
