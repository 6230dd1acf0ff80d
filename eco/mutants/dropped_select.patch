--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -359,7 +359,7 @@
 
   assign memory_done = (table_apb_request & table_apb_done) | (user_apb_request & user_apb_done);
   assign finish = (state == ANSWER) | ((state == MEMORY) & memory_done);
-  assign dropped_hit = global_hit & (access_address[4:2] == 3'd3);
+  assign dropped_hit = global_hit & (access_address[4:2] == 3'd2);
 
   // revision 1: a live read of DROPPED clears it at the edge that ends DECODE, the edge at which register_read
   // takes its value; a write still clears it through the registered dropped_clear at the end of the answer cycle
