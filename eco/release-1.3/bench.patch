--- a/tb/README.rst
+++ b/tb/README.rst
@@ -246,16 +246,17 @@
 A row's last beat is the beat with `tlast` or its 64th beat, counted over
 the beats that the design accepted. A row that a new `tuser` cuts ends at its
 last accepted beat. Frames are numbered from 0 after each core reset, as in
-the point record, and the row-end cycles of the last four frames of each rail
-are kept for the point records that arrive late.
+the point record, and the row-end cycles of the last eight frames of each rail
+are kept for the point records that arrive late. A frame that is cut four
+times before its last point is written needs five of them.
 
 A point record is across a cut when its row ended at most 32 cycles before
 the `tuser` beat that cut its frame, so that the `tuser` can come before the
 point is written. Its row latency is still read from its own frame's `tuser`
 (RPE interface specification, Point record). The monitor counts these
 records whether they arrive before or after the `tuser`. The cut_sweep run
-cuts a frame within 32 cycles of its last row's end 34 times on each rail
-and sets `+cut_points=68`, so that a case or a design that leaves out the
+cuts a frame within 32 cycles of its last row's end 37 times on each rail
+and sets `+cut_points=74`, so that a case or a design that leaves out the
 point of a cut row, or a bench that no longer checks it, fails the run.
 
 The point network writes every point 20 cycles after its row's last beat in
--- a/tb/rpe_tb_monitor.sv
+++ b/tb/rpe_tb_monitor.sv
@@ -54,7 +54,10 @@
   int received [4];
   longint seen [4][0:POINT_MAX-1];
 
-  // Accepted camera beats, four frames deep per rail
+  // Accepted camera beats, eight frames deep per rail
+  // A point record can arrive after four more tuser beats of its rail, as in a quadruple cut
+  // inside the row latency, so the ring keeps more frames than that.
+  localparam int FRAME_RING = 8;
   int frames_started [2];
   bit in_frame [2];
   int frame_row [2];
@@ -62,8 +65,8 @@
   longint tuser_cycle [2];
   longint last_accepted [2];
   longint frame_end_cycle [2];
-  int ring_frame [2][4];
-  int row_end [2][4][512];
+  int ring_frame [2][FRAME_RING];
+  int row_end [2][FRAME_RING][512];
 
   // Reset tracking
   int core_high_edges = 0;
@@ -95,8 +98,8 @@
 
   // Point records of rows that ended at most ROW_LATENCY_MAX cycles before a tuser cut their
   // frame, against the count that +cut_points=N asks for
-  longint slot_tuser [2][4];
-  int last_point_row [2][4];
+  longint slot_tuser [2][FRAME_RING];
+  int last_point_row [2][FRAME_RING];
   int cut_points = 0;
   int cut_points_wanted = -1;
 
@@ -229,7 +232,7 @@
       tuser_cycle[k] = 0;
       last_accepted[k] = 0;
       frame_end_cycle[k] = -1;
-      for (int s = 0; s < 4; s++) begin
+      for (int s = 0; s < FRAME_RING; s++) begin
         ring_frame[k][s] = -1;
         slot_tuser[k][s] = -1;
         last_point_row[k][s] = -1;
@@ -325,7 +328,7 @@
     row = int'(beats[0][58:50]);
     write_cycle = int'(beats[0][33:17]);
     frame = int'(beats[0][15:0]);
-    slot = frame % 4;
+    slot = frame % FRAME_RING;
     if (ring_frame[rail][slot] != frame) begin
       fail(ERR_ROW_LATENCY, $sformatf("point record of rail %s frame %0d row %0d names a frame that camera %s did not start since reset (%0d started)",
                                       rail != 0 ? "B" : "A", frame, row, rail != 0 ? "B" : "A", frames_started[rail]));
@@ -364,7 +367,7 @@
     // Count the record when the rail's next tuser has already cut the frame close to the row's end
     // A record that comes before that tuser is counted there, by last_point_row.
     last_point_row[rail][slot] = row;
-    next = (frame + 1) % 4;
+    next = (frame + 1) % FRAME_RING;
     if (ring_frame[rail][next] == (frame + 1) % 65536
         && slot_tuser[rail][next] - slot_tuser[rail][slot] - longint'(row_end[rail][slot][row]) <= longint'(ROW_LATENCY_MAX))
       cut_points++;
@@ -550,19 +553,19 @@
         frames_complete[k] = 0;
         in_frame[k] = 1'b0;
         frame_end_cycle[k] = -1;
-        for (int s = 0; s < 4; s++) ring_frame[k][s] = -1;
+        for (int s = 0; s < FRAME_RING; s++) ring_frame[k][s] = -1;
       end else if (cam_tvalid[k] && cam_tready[k] === 1'b1) begin
         if (cam_tuser[k]) begin
           // Take the last beat of a row cut by tuser as its end
-          if (in_frame[k] && row_beats[k] > 0) row_end[k][(frames_started[k] - 1) % 4][frame_row[k]] = int'(last_accepted[k]);
+          if (in_frame[k] && row_beats[k] > 0) row_end[k][(frames_started[k] - 1) % FRAME_RING][frame_row[k]] = int'(last_accepted[k]);
           // Count a point record that came before this tuser, of a row that ended close to it
           if (frames_started[k] > 0) begin
-            slot = (frames_started[k] - 1) % 4;
+            slot = (frames_started[k] - 1) % FRAME_RING;
             if (last_point_row[k][slot] >= 0
                 && cycle - tuser_cycle[k] - longint'(row_end[k][slot][last_point_row[k][slot]]) <= longint'(ROW_LATENCY_MAX))
               cut_points++;
           end
-          slot = frames_started[k] % 4;
+          slot = frames_started[k] % FRAME_RING;
           ring_frame[k][slot] = frames_started[k] % 65536;
           slot_tuser[k][slot] = cycle;
           last_point_row[k][slot] = -1;
@@ -576,7 +579,7 @@
           row_beats[k] = 0;
         end
         if (in_frame[k]) begin
-          slot = (frames_started[k] - 1) % 4;
+          slot = (frames_started[k] - 1) % FRAME_RING;
           row_beats[k]++;
           last_accepted[k] = cycle - tuser_cycle[k];
           if (cam_tlast[k] || row_beats[k] == 64) begin
