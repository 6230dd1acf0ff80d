--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -284,7 +284,7 @@
     if (global_hit) begin
       case (access_address[4:2])
         3'd0: register_value = ID_VALUE;
-        3'd1: register_value = {24'd0, REVISION, 4'(NUM_CHANNELS)};
+        3'd1: register_value = {20'd0, REVISION, 4'd0, 4'(NUM_CHANNELS)};
         3'd2: register_value = {12'd0, filter_noise, 4'd0, filter_amp, 4'd0, filter_est};
         3'd3: register_value = dropped_count;
         default: register_value = passes;
