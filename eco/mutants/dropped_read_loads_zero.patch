--- a/rtl/record_out.sv
+++ b/rtl/record_out.sv
@@ -137,7 +137,7 @@
     if (!rst_n) begin
       dropped_count <= '0;
     end else if (dropped_clear | dropped_read) begin
-      dropped_count <= 32'(drop);
+      dropped_count <= dropped_read ? '0 : 32'(drop);
     end else if (drop & (dropped_count != '1)) begin
       dropped_count <= dropped_count + 32'd1;
     end
