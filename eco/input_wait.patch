diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-25 20:09:01.527889887 +0000
+++ b/rtl/cfg_regs.sv	2026-12-25 20:58:54.573906124 +0000
@@ -14,6 +14,7 @@
   output logic [31:0]  read_data,
   output logic         error,
 
+  input  logic         input_waiting,
   input  logic         result_valid,
   input  logic [31:0]  dropped_count,
   output logic         dropped_clear,
@@ -395,6 +396,35 @@
     end
   end
 
+  // longest input wait
+  // INPUT_WAIT is decoded apart from the register file and answered at the end of the access, so the register
+  // select behind access_address keeps its depth. The count never passes the longest wait, so the longest wait
+  // grows by one in each cycle in which the running wait reaches it.
+  logic        wait_hit;
+  logic        wait_clear;
+  logic        wait_saturated;
+  logic        wait_longer;
+  logic [15:0] wait_count;
+  logic [15:0] wait_longest;
+
+  assign wait_hit = access_address == 12'd5;
+  assign wait_clear = (state == DECODE) & access_write & wait_hit;
+  assign wait_saturated = &wait_count;
+  assign wait_longer = input_waiting & ~wait_saturated & (wait_count == wait_longest);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wait_count <= '0;
+      wait_longest <= '0;
+    end else if (wait_clear) begin
+      wait_count <= '0;
+      wait_longest <= '0;
+    end else begin
+      wait_count <= {16{input_waiting}} & (wait_count + {15'd0, ~wait_saturated});
+      wait_longest <= wait_longest + {15'd0, wait_longer};
+    end
+  end
+
   // an APB reset during a memory access lets the access finish but must not answer it, because the bridge has forgotten it
   always_ff @(posedge clk or negedge handshake_rst_n) begin
     if (!handshake_rst_n) begin
@@ -408,16 +438,29 @@
     end
   end
 
+  // answer of the register file and the memories
+  // kept as a net of its own, so that the change on the routed layout puts the INPUT_WAIT select in front of
+  // the answer register without rebuilding the memory and register selects behind it
+  (* keep *) logic [31:0] answer_value;
+
+  always_comb begin
+    if (access_error | access_write) begin
+      answer_value = '0;
+    end else if (state == MEMORY) begin
+      answer_value = memory_value;
+    end else begin
+      answer_value = register_read;
+    end
+  end
+
   // the answer has no reset, because a core reset can arrive while the bridge is still sampling it
   always_ff @(posedge clk) begin
     if (finish & live) begin
-      error <= access_error;
-      if (access_error | access_write) begin
-        read_data <= '0;
-      end else if (state == MEMORY) begin
-        read_data <= memory_value;
+      error <= access_error & ~wait_hit;
+      if (wait_hit & ~access_write) begin
+        read_data <= {16'd0, wait_longest};
       end else begin
-        read_data <= register_read;
+        read_data <= answer_value;
       end
     end
   end
diff -ruN a/rtl/fdpch.sv b/rtl/fdpch.sv
--- a/rtl/fdpch.sv	2026-12-25 20:09:01.528166275 +0000
+++ b/rtl/fdpch.sv	2026-12-25 20:09:08.844802419 +0000
@@ -82,6 +82,7 @@
   logic        chip_valid;
   logic        chip_ready;
   logic        chip_waiting;
+  logic        input_waiting;
   logic [15:0] chip_frame_pos;
   logic        buffer_write;
   logic [9:0]  buffer_write_pos;
@@ -212,6 +213,7 @@
     .chip_ready         (chip_ready),
     .chip_valid         (chip_valid),
     .chip_waiting       (chip_waiting),
+    .input_waiting      (input_waiting),
     .chip_frame_pos     (chip_frame_pos),
     .buffer_write       (buffer_write),
     .buffer_write_pos   (buffer_write_pos),
@@ -479,6 +481,7 @@
     .acknowledge_toggle      (acknowledge_toggle),
     .read_data               (acknowledge_read_data),
     .error                   (acknowledge_error),
+    .input_waiting           (input_waiting),
     .result_valid            (result_valid),
     .dropped_count           (dropped_count),
     .dropped_clear           (dropped_clear),
diff -ruN a/rtl/sample_writer.sv b/rtl/sample_writer.sv
--- a/rtl/sample_writer.sv	2026-12-25 20:09:01.528404070 +0000
+++ b/rtl/sample_writer.sv	2026-12-25 20:09:06.335580522 +0000
@@ -9,6 +9,7 @@
   input  logic        chip_ready,
   output logic        chip_valid,
   output logic        chip_waiting,
+  output logic        input_waiting,
   output logic [15:0] chip_frame_pos,
   output logic        buffer_write,
   output logic [9:0]  buffer_write_pos,
@@ -56,6 +57,15 @@
     end
   end
 
+  // a beat offered and refused, counted by INPUT_WAIT
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      input_waiting <= 1'b0;
+    end else begin
+      input_waiting <= s_axis_samp_tvalid & ~s_axis_samp_tready;
+    end
+  end
+
   // frame position
   assign following_frame_pos = (next_frame_pos == LAST_FRAME_POS) ? 16'd0 : next_frame_pos + 16'd1;
   assign beat_frame_pos = frame_strobe ? 16'd0 : next_frame_pos;
