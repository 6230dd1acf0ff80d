--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -363,7 +363,7 @@
 
   // revision 1: a live read of DROPPED clears it at the edge that ends DECODE, the edge at which register_read
   // takes its value; a write still clears it through the registered dropped_clear at the end of the answer cycle
-  assign dropped_read = (state == DECODE) & ~access_write & dropped_hit & live;
+  assign dropped_read = (state == DECODE) & ~access_write & dropped_hit;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
