--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -44,6 +44,11 @@
   frame parity, the written flags through void frames and a disable, the
   frame tag that sends a point of an ended frame to that frame's buffer (short
   rows leave the tag alone), and the point records with their write cycle.
+  The write cycle counts from the `tuser` of the point's own frame, so a
+  point of an ended frame goes on counting from that frame's `tuser`, and a
+  long frame has rows that end shortly before and after the count holds at
+  131,071. No point is written before the first searched row end, because
+  the point network never writes one there.
 - ``rpe_residual_tb.sv``: residual unit with both rail memories. Frames at
   the row rate and at one point every 32 cycles on both rails at once, pitch
   shifts 0 to 8, settings and profiles with values at the saturation limits,
--- a/tests/unit/rpe_rail_memory_tb.sv
+++ b/tests/unit/rpe_rail_memory_tb.sv
@@ -60,6 +60,8 @@
   int          frame_number = -1;
   int          row_frame = 0;
   longint      tuser_edge = 0;
+  longint      row_tuser_edge = 0;
+  bit          row_seen = 0;
   bit          ref_pending = 0;
   int          ref_pending_row = 0;
   int          ref_pending_buffer = 0;
@@ -83,8 +85,11 @@
   int          late_points = 0;
   int          records_seen = 0;
   int          records_expected = 0;
+  int          records_held = 0;
   longint      record_expected_data [$];
 
+  localparam longint CYCLE_LAST = 131071;
+
   task automatic fail(input string message);
     errors++;
     if (errors < 20) begin
@@ -133,14 +138,21 @@
       end
 
       // Writes land after the reads of this edge
+      // The write cycle counts from the tuser of the point's own frame and holds at its last count.
       if (point_valid) begin
+        longint write_cycle;
         if (row_frame != frame_number) late_points++;
         shadow[buffer][point_row] = point_word;
         known[buffer][point_row] = 1'b1;
         if (point_word[31] && trace) begin
+          write_cycle = edge_count - row_tuser_edge;
+          if (write_cycle >= CYCLE_LAST) begin
+            write_cycle = CYCLE_LAST;
+            records_held++;
+          end
           records_expected++;
           record_expected_data.push_back({4'd3, 1'b1, point_row, point_word[15:0],
-                                          17'(edge_count - tuser_edge), 1'b0, 16'(row_frame)});
+                                          17'(write_cycle), 1'b0, 16'(row_frame)});
         end
       end
       for (int b = 0; b < 2; b++) begin
@@ -163,6 +175,8 @@
       // Frame events seen by the memory at this edge
       if (ev_row_end && !ev_short_row) begin
         row_frame = frame_number < 0 ? 0 : frame_number;
+        row_tuser_edge = tuser_edge;
+        row_seen = 1'b1;
       end
       if (!enable) begin
         ref_written = 2'b00;
@@ -231,10 +245,11 @@
   int point_percent = 20;
   int outlier_gap = 0;
 
+  // Write no point before the first searched row end, as the point network never does
   task automatic random_cycle();
     ev_row_end    <= ($urandom_range(99) < 4);
     ev_short_row  <= ($urandom_range(99) < 30);
-    point_valid   <= ($urandom_range(99) < point_percent);
+    point_valid   <= row_seen && ($urandom_range(99) < point_percent);
     point_row     <= 9'($urandom);
     point_word    <= {1'($urandom), 1'b0, 14'd0, 16'($urandom)};
     outlier_write <= 1'b0;
@@ -329,6 +344,30 @@
       end
     end
 
+    // End rows shortly before and after the write cycle's last count
+    $display("long frame");
+    quiet();
+    ev_frame_start <= 1'b1;
+    @(posedge clk);
+    quiet();
+    repeat (131030) @(posedge clk);
+    for (int row = 0; row < 4; row++) begin
+      ev_row_end <= 1'b1;
+      @(posedge clk);
+      quiet();
+      repeat (19) @(posedge clk);
+      point_valid <= 1'b1;
+      point_row   <= 9'(row);
+      point_word  <= {1'b1, 15'd0, 16'(row + 1)};
+      @(posedge clk);
+      quiet();
+      repeat (row == 0 ? 5 : 30) @(posedge clk);
+    end
+    ev_frame_end <= 1'b1;
+    @(posedge clk);
+    quiet();
+    repeat (4) @(posedge clk);
+
     // A frame cut short keeps its buffer flag clear
     $display("void frame and disable");
     ev_frame_start <= 1'b1;
@@ -340,13 +379,14 @@
     repeat (5) @(posedge clk);
     repeat (5) @(posedge clk);
 
-    $display("window waits %0d, pass waits %0d, delayed outlier writes %0d, records %0d, points of an ended frame %0d",
-             window_waits, pass_waits, outlier_delays, records_seen, late_points);
+    $display("window waits %0d, pass waits %0d, delayed outlier writes %0d, records %0d, points of an ended frame %0d, held write cycles %0d",
+             window_waits, pass_waits, outlier_delays, records_seen, late_points, records_held);
     if (window_waits == 0 || pass_waits == 0 || outlier_delays == 0) fail("a conflict was never exercised");
     if (late_points == 0) fail("no point of an ended frame");
+    if (records_held == 0) fail("no write cycle held at its last count");
     if (records_seen != records_expected || records_seen == 0) fail("record count");
     if (window_queue.size() != 0 || pass_queue.size() != 0 || profile_queue.size() != 0) fail("reads left over");
-    $display("%0d checks", checks);
+    $display("%0d checks, %0d errors", checks, errors);
     if (errors == 0) begin
       $display("1 passed, 0 failed");
     end else begin
