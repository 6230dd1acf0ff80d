diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-26 04:05:51.746446226 +0000
+++ b/rtl/cfg_regs.sv	2026-12-26 04:05:51.924315645 +0000
@@ -18,6 +18,7 @@
   input  logic         result_valid,
   input  logic [31:0]  dropped_count,
   output logic         dropped_clear,
+  output logic         dropped_read,
 
   output logic         table_apb_request,
   output logic         table_apb_write,
@@ -50,6 +51,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4644_5043;
+  localparam logic [3:0] REVISION = 4'd1;
   localparam logic [15:0] LAST_FRAME_CHIP = 16'd38399;
   localparam logic [7:0] FIRST_PATH_WORD = 8'd96;
 
@@ -282,7 +284,7 @@
     if (global_hit) begin
       case (access_address[4:2])
         3'd0: register_value = ID_VALUE;
-        3'd1: register_value = 32'(NUM_CHANNELS);
+        3'd1: register_value = {24'd0, REVISION, 4'(NUM_CHANNELS)};
         3'd2: register_value = {12'd0, filter_noise, 4'd0, filter_amp, 4'd0, filter_est};
         3'd3: register_value = dropped_count;
         default: register_value = passes;
@@ -353,9 +355,15 @@
   // access sequence
   logic memory_done;
   logic finish;
+  logic dropped_hit;
 
   assign memory_done = (table_apb_request & table_apb_done) | (user_apb_request & user_apb_done);
   assign finish = (state == ANSWER) | ((state == MEMORY) & memory_done);
+  assign dropped_hit = global_hit & (access_address[4:2] == 3'd3);
+
+  // revision 1: a live read of DROPPED clears it at the edge that ends DECODE, the edge at which register_read
+  // takes its value; a write still clears it through the registered dropped_clear at the end of the answer cycle
+  assign dropped_read = (state == DECODE) & ~access_write & dropped_hit & live;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -364,7 +372,7 @@
       user_apb_request <= 1'b0;
       dropped_clear <= 1'b0;
     end else begin
-      dropped_clear <= register_write & global_hit & (access_address[4:2] == 3'd3);
+      dropped_clear <= register_write & dropped_hit;
       case (state)
         IDLE: begin
           if (start) begin
@@ -408,7 +416,9 @@
   logic [15:0] wait_longest;
 
   assign wait_hit = access_address == 12'd5;
-  assign wait_clear = (state == DECODE) & access_write & wait_hit;
+  // revision 1: a write clears in DECODE, and a live read at the edge that ends the answer cycle, where read_data
+  // takes wait_longest
+  assign wait_clear = ((state == DECODE) & access_write & wait_hit) | (finish & live & wait_hit & ~access_write);
   assign wait_saturated = &wait_count;
   assign wait_longer = input_waiting & ~wait_saturated & (wait_count == wait_longest);
 
diff -ruN a/rtl/fdpch.sv b/rtl/fdpch.sv
--- a/rtl/fdpch.sv	2026-12-26 04:05:51.746822550 +0000
+++ b/rtl/fdpch.sv	2026-12-26 04:05:51.924892274 +0000
@@ -151,6 +151,7 @@
   logic        queue_read_valid;
   logic [63:0] queue_read_data;
   logic        dropped_clear;
+  logic        dropped_read;
   logic [31:0] dropped_count;
 
   // configuration
@@ -440,6 +441,7 @@
     .queue_read_valid  (queue_read_valid),
     .queue_read_data   (queue_read_data),
     .dropped_clear     (dropped_clear),
+    .dropped_read      (dropped_read),
     .dropped_count     (dropped_count),
     .m_axis_rec_tdata  (m_axis_rec_tdata),
     .m_axis_rec_tvalid (m_axis_rec_tvalid),
@@ -485,6 +487,7 @@
     .result_valid            (result_valid),
     .dropped_count           (dropped_count),
     .dropped_clear           (dropped_clear),
+    .dropped_read            (dropped_read),
     .table_apb_request       (table_apb_request),
     .table_apb_write         (table_apb_write),
     .table_apb_address       (table_apb_address),
diff -ruN a/rtl/record_out.sv b/rtl/record_out.sv
--- a/rtl/record_out.sv	2026-12-26 04:05:51.747003870 +0000
+++ b/rtl/record_out.sv	2026-12-26 04:05:51.924635744 +0000
@@ -16,6 +16,7 @@
   input  logic [63:0] queue_read_data,
 
   input  logic        dropped_clear,
+  input  logic        dropped_read,
   output logic [31:0] dropped_count,
 
   output logic [63:0] m_axis_rec_tdata,
@@ -130,11 +131,12 @@
     end
   end
 
-  // drop count saturates, and a drop in the cycle of a clear counts after it
+  // drop count saturates, and a drop in the cycle of a clear counts after it; a clear comes from a write (registered)
+  // or from a read (in DECODE)
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped_count <= '0;
-    end else if (dropped_clear) begin
+    end else if (dropped_clear | dropped_read) begin
       dropped_count <= 32'(drop);
     end else if (drop & (dropped_count != '1)) begin
       dropped_count <= dropped_count + 32'd1;
