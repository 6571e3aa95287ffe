--- a/rtl/rpe.sv
+++ b/rtl/rpe.sv
@@ -121,7 +121,7 @@
   logic [31:0]           profile_data_a;
   logic                  load_write_a;
   logic                  current_buffer_a;
-  logic                  point_buffer_a;
+  logic                  point_current_a;
   logic [1:0]            written_a;
   logic                  point_record_valid_a;
   logic [63:0]           point_record_data_a;
@@ -219,7 +219,7 @@
   logic [31:0]           profile_data_b;
   logic                  load_write_b;
   logic                  current_buffer_b;
-  logic                  point_buffer_b;
+  logic                  point_current_b;
   logic [1:0]            written_b;
   logic                  point_record_valid_b;
   logic [63:0]           point_record_data_b;
@@ -402,7 +402,8 @@
     .load_write        (load_write_a),
     .load_index        (load_index),
     .load_data         (load_data),
-    .point_buffer      (point_buffer_a),
+    .point_buffer      (),
+    .point_current     (point_current_a),
     .current_buffer    (current_buffer_a),
     .written           (written_a),
     .record_valid      (point_record_valid_a),
@@ -495,7 +496,8 @@
     .load_write        (load_write_b),
     .load_index        (load_index),
     .load_data         (load_data),
-    .point_buffer      (point_buffer_b),
+    .point_buffer      (),
+    .point_current     (point_current_b),
     .current_buffer    (current_buffer_b),
     .written           (written_b),
     .record_valid      (point_record_valid_b),
@@ -510,14 +512,14 @@
     .point_valid_a          (point_valid_a),
     .point_row_a            (point_row_a),
     .point_word_a           (point_word_a),
-    .point_buffer_a         (point_buffer_a),
+    .point_current_a        (point_current_a),
     .ev_frame_start_a       (ev_frame_start_a),
     .current_buffer_a       (current_buffer_a),
     .enable_a               (enable_a),
     .point_valid_b          (point_valid_b),
     .point_row_b            (point_row_b),
     .point_word_b           (point_word_b),
-    .point_buffer_b         (point_buffer_b),
+    .point_current_b        (point_current_b),
     .ev_frame_start_b       (ev_frame_start_b),
     .current_buffer_b       (current_buffer_b),
     .enable_b               (enable_b),
@@ -684,6 +686,8 @@
     .pass_buffer_a      (pass_buffer_a),
     .pass_buffer_b      (pass_buffer_b),
     .pass_done          (pass_done),
+    .pass_busy_a        (pass_busy_a),
+    .pass_busy_b        (pass_busy_b),
     .crown_sum_a        (crown_sum_a),
     .crown_count_a      (crown_count_a),
     .gauge_sum_a        (gauge_sum_a),
--- a/rtl/rpe_pose_filter.sv
+++ b/rtl/rpe_pose_filter.sv
@@ -60,6 +60,8 @@
   output logic         pass_buffer_a,
   output logic         pass_buffer_b,
   input  logic         pass_done,
+  input  logic         pass_busy_a,
+  input  logic         pass_busy_b,
   input  logic [24:0]  crown_sum_a,
   input  logic [9:0]   crown_count_a,
   input  logic [24:0]  gauge_sum_a,
@@ -156,12 +158,19 @@
   logic [10:0] points;
   logic        count_failed;
   logic [1:0]  pass_written;
+  logic [1:0]  pass_cut;
   logic [7:0]  open_limit;
   logic [7:0]  miss_count;
   logic        division_flag;
 
   assign points = {1'b0, armed[0] ? count_a : 10'd0} + {1'b0, armed[1] ? count_b : 10'd0};
 
+  // Find a tuser that starts a frame in a pass's buffer
+  // The rail's enable is left out, so that a frame that enables the rail again ends a pass that
+  // a disable left running.
+  assign pass_cut = {ev_frame_start_b && current_buffer_b != pass_buffer_b,
+                     ev_frame_start_a && current_buffer_a != pass_buffer_a};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       present <= '0;
@@ -184,6 +193,8 @@
       pass_written <= {written_b[current_buffer_b], written_a[current_buffer_a]};
       open_limit <= open_count;
       update_number <= update_number + 16'd1;
+    end else begin
+      pass_written <= pass_written & ~pass_cut;
     end
   end
 
@@ -518,7 +529,7 @@
         end else begin
           miss_count <= '0;
         end
-        pass_rails <= present & pass_written;
+        pass_rails <= present & pass_written & ~pass_cut;
         awaiting_pass <= ((present & pass_written) != '0);
         measurement_requested <= ((present & pass_written) == '0);
       end else if (pass_done && awaiting_pass) begin
@@ -527,6 +538,13 @@
       end else if (start_measurement) begin
         measurement_requested <= 1'b0;
       end
+
+      // End a pending or running pass whose buffer a new frame takes
+      // The residual unit stops the pass when its bit falls, and the record gives its figures
+      // as not valid. In the cycle of pass_start the pass is not yet busy but already pending.
+      if (!update_end) begin
+        pass_rails <= pass_rails & ~(pass_cut & ({pass_busy_b, pass_busy_a} | {2{pass_start}}));
+      end
     end
   end
 
--- a/rtl/rpe_rail_memory.sv
+++ b/rtl/rpe_rail_memory.sv
@@ -46,6 +46,7 @@
 
   output logic        current_buffer,
   output logic        point_buffer,
+  output logic        point_current,
   output logic [1:0]  written,
   output logic        record_valid,
   output logic [63:0] record_data
@@ -130,6 +131,10 @@
 
   assign point_buffer = row_frame_number[0];
 
+  // Compare the whole frame number for the first pass
+  // Two tuser beats within a point's latency bring the buffer parity back to the row's own.
+  assign point_current = row_frame_number == frame_number;
+
   // Count the write cycle from the tuser of the row's frame
   // A tuser that cuts the frame restarts write_cycle before the point of its last row is written.
   // This count takes write_cycle's value at the row end and goes on from there, so the record's
--- a/rtl/rpe_residual.sv
+++ b/rtl/rpe_residual.sv
@@ -13,7 +13,7 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic        ev_frame_start_a,
   input  logic        current_buffer_a,
-  input  logic        point_buffer_a,
+  input  logic        point_current_a,
   input  logic        enable_a,
   input  logic        point_valid_b,
   input  logic [8:0]  point_row_b,
@@ -22,7 +22,7 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic        ev_frame_start_b,
   input  logic        current_buffer_b,
-  input  logic        point_buffer_b,
+  input  logic        point_current_b,
   input  logic        enable_b,
 
   input  logic [15:0] applied_y0_a,
@@ -235,6 +235,7 @@
   logic [8:0]  held_row;
   logic [15:0] held_column;
   logic        rail_pass_end;
+  logic        pass_cut;
 
   // Second-pass settings
   logic [15:0] pass_y0;
@@ -385,7 +386,7 @@
       wait_column_b <= '0;
       wait_buffer_b <= 1'b0;
     end else begin
-      if (point_valid_a && point_word_a[31] && enable_a && point_buffer_a == current_buffer_a) begin
+      if (point_valid_a && point_word_a[31] && enable_a && point_current_a) begin
         wait_valid_a  <= 1'b1;
         wait_row_a    <= point_row_a;
         wait_column_a <= point_word_a[15:0];
@@ -393,7 +394,7 @@
       end else if (issue_a) begin
         wait_valid_a <= 1'b0;
       end
-      if (point_valid_b && point_word_b[31] && enable_b && point_buffer_b == current_buffer_b) begin
+      if (point_valid_b && point_word_b[31] && enable_b && point_current_b) begin
         wait_valid_b  <= 1'b1;
         wait_row_b    <= point_row_b;
         wait_column_b <= point_word_b[15:0];
@@ -1104,11 +1105,15 @@
   // Run the second pass of each rail in turn
   // Reads run ahead of the points, one a cycle. A valid word that comes back while
   // another one waits is dropped, and the reads go back to its row.
+  // A tuser that starts a frame in a pass's buffer clears that rail's pass_rails bit. A pending
+  // pass is then discarded, and a running one stops reading and drains into sums that the frame
+  // record ignores.
   assign running       = pass_state == PASS_RUN;
+  assign pass_cut      = running && !pass_rails[pass_rail];
   assign begin_rail    = !pass_pending[0];
-  assign begin_enable  = begin_rail ? enable_b : enable_a;
+  assign begin_enable  = (begin_rail ? enable_b : enable_a) && pass_rails[begin_rail];
   assign pass_latch    = pass_state == PASS_BEGIN && !clear_pending[2] && pass_pending != 2'b00 && begin_enable;
-  assign read_request  = running && !read_finished && !held_valid;
+  assign read_request  = running && !read_finished && !held_valid && !pass_cut;
   assign read_grant    = read_request && (pass_rail ? pass_grant_b : pass_grant_a);
   assign read_valid    = flight_valid[1] && (pass_rail ? pass_data_valid_b : pass_data_valid_a);
   assign read_data     = pass_rail ? pass_data_b : pass_data_a;
@@ -1141,9 +1146,9 @@
     end else begin
       pass_done <= 1'b0;
 
-      // Discard the pass of a rail disabled before its turn
+      // Discard the pass of a rail disabled or cut before its turn
       for (int rail = 0; rail < 2; rail++) begin
-        if (!(running && pass_rail == rail[0]) && !(rail == 0 ? enable_a : enable_b)) begin
+        if (!(running && pass_rail == rail[0]) && (!(rail == 0 ? enable_a : enable_b) || !pass_rails[rail])) begin
           pass_pending[rail] <= 1'b0;
         end
       end
@@ -1174,6 +1179,9 @@
           read_finished <= 1'b1;
         end
       end
+      if (pass_cut) begin
+        read_finished <= 1'b1;
+      end
 
       // Hold a valid word until its slot
       if (read_valid && read_data[31] && !held_valid) begin
@@ -1201,7 +1209,9 @@
   assign pass_read_row_b    = read_row;
 
   // Latch the settings of the rail's last frame as its pass begins
-  // Before the rail's next frame starts they are still the applied ones.
+  // Before the rail's next frame starts they are still the applied ones. The parity names the
+  // frame here, since the rail is in the pass's frame or the next one. The frame after that
+  // clears pass_rails, so no pass begins.
   assign pass_use_applied = (begin_rail ? current_buffer_b : current_buffer_a) == pass_buffer[begin_rail];
 
   rpe_clock_gate u_pass_gate (
