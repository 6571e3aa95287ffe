--- a/rtl/rpe_rail_memory.sv
+++ b/rtl/rpe_rail_memory.sv
@@ -61,6 +61,8 @@
 
   // Frame of the row in the network
   logic [15:0] row_frame_number;
+  logic [16:0] row_cycle_base;
+  logic [16:0] row_write_cycle;
 
   // Waiting outlier write
   logic        outlier_pending;
@@ -128,6 +130,22 @@
 
   assign point_buffer = row_frame_number[0];
 
+  // Count the write cycle from the tuser of the row's frame
+  // A tuser that cuts the frame restarts write_cycle before the point of its last row is written.
+  // This count takes write_cycle's value at the row end and goes on from there, so the record's
+  // write cycle and frame number name the same frame. Without a cut both counts are equal.
+  assign row_cycle_base = (ev_row_end && !ev_short_row) ? write_cycle : row_write_cycle;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      row_write_cycle <= CYCLE_LAST;
+    end else if (row_cycle_base != CYCLE_LAST) begin
+      row_write_cycle <= row_cycle_base + 17'd1;
+    end else begin
+      row_write_cycle <= row_cycle_base;
+    end
+  end
+
   // Track the written flags
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -259,7 +277,7 @@
       if (point_valid) begin
         record_row    <= point_row;
         record_column <= point_word[15:0];
-        record_cycle  <= write_cycle;
+        record_cycle  <= row_write_cycle;
         record_frame  <= row_frame_number;
       end
     end
