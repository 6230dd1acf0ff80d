--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -418,7 +418,7 @@
   assign wait_hit = access_address == 12'd5;
   // revision 1: a write clears in DECODE, and a live read at the edge that ends the answer cycle, where read_data
   // takes wait_longest
-  assign wait_clear = ((state == DECODE) & access_write & wait_hit) | (finish & live & wait_hit & ~access_write);
+  assign wait_clear = ((state == DECODE) & access_write & wait_hit) | (finish & live & wait_hit & access_write);
   assign wait_saturated = &wait_count;
   assign wait_longer = input_waiting & ~wait_saturated & (wait_count == wait_longest);
 
