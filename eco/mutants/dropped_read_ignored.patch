--- a/rtl/record_out.sv
+++ b/rtl/record_out.sv
@@ -136,7 +136,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped_count <= '0;
-    end else if (dropped_clear | dropped_read) begin
+    end else if (dropped_clear) begin
       dropped_count <= 32'(drop);
     end else if (drop & (dropped_count != '1)) begin
       dropped_count <= dropped_count + 32'd1;
