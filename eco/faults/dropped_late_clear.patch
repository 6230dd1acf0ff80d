--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -363,7 +363,9 @@
 
   // revision 1: a live read of DROPPED clears it at the edge that ends DECODE, the edge at which register_read
   // takes its value; a write still clears it through the registered dropped_clear at the end of the answer cycle
-  assign dropped_read = (state == DECODE) & ~access_write & dropped_hit & live;
+  logic dropped_read_decode;
+
+  assign dropped_read_decode = (state == DECODE) & ~access_write & dropped_hit & live;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -371,7 +373,9 @@
       table_access <= 1'b0;
       user_apb_request <= 1'b0;
       dropped_clear <= 1'b0;
+      dropped_read <= 1'b0;
     end else begin
+      dropped_read <= dropped_read_decode;
       dropped_clear <= register_write & dropped_hit;
       case (state)
         IDLE: begin
