--- a/tb/README.rst
+++ b/tb/README.rst
@@ -63,12 +63,47 @@
 errors of each class are printed as they happen, with the cycle and the
 fields that differ.
 
+The bench also takes these plusargs:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Plusarg
+     - Use
+   * - `+cases=DIR`
+     - reads the case folders under DIR instead of tests/cases/, for a bench
+       that runs from another folder than the one holding its cases
+   * - `+print_records`
+     - prints every record that the monitor collects, one line a beat, as
+       `RECORD KIND INDEX BEAT DATA`: KIND is `frame`, `pose`, `point_a`,
+       `point_b` or `other` (beat 0 giving no known kind), INDEX the
+       record's place among the records of its kind that arrived, from 0,
+       BEAT the beat from 0, and DATA the beat's 64 bits in 16 hexadecimal
+       digits. A record that a core reset cuts is not printed.
+   * - `+cut_points=N`
+     - fails the run with a row latency error unless it checks the row
+       latency of exactly N point records across a cut (see Checks)
+   * - `+row_latency=N`
+     - fails the run with a row latency error unless every point record has
+       a row latency of exactly N cycles (see Checks)
+   * - `+held_points=N`
+     - fails the run with a row latency error unless it checks exactly N
+       point records of rows that ended at cycle 131,039 or later of their
+       frame (see Checks)
+   * - `+latency_offset=N`
+     - shifts every window latency that the monitor reads (see Pose record
+       timing)
+
+`scripts/compare_records.py` compares the records of two logs printed with
+`+print_records`, outside the write cycle of the point records.
+
 Case folders
 ------------
 
-Each run is named by `+test=NAME` and reads tests/cases/NAME/. The bench
-only reads these files, and fails a run whose files are missing, short or
-malformed.
+Each run is named by `+test=NAME` and reads tests/cases/NAME/, or NAME/
+under the folder that `+cases=DIR` gives. The bench prints the folder that
+it reads, only reads these files, and fails a run whose files are missing,
+short or malformed.
 
 .. list-table::
    :header-rows: 1
@@ -132,7 +167,9 @@
 rows takes 32,768 cycles. Flag bit 0 ends row `(flags >> 8) & 511` with
 `tlast` on its 32nd beat, bit 1 drops the `tlast` of that row's 64th beat,
 bit 2 inserts one idle cycle after every 7th beat of the frame, and bit 3
-ends row `(flags >> 8) & 511` with `tlast` on its 16th beat. A new
+ends row `(flags >> 8) & 511` with `tlast` on its 16th beat. Bit 4 holds
+`tvalid` low for 16 times `(flags >> 17) & 16383` cycles before the first
+beat of row `(flags >> 8) & 511`, which must not be row 0. A new
 frame event on a rail cuts the frame in progress. Beats are offered whether
 or not `tready` is high, so a beat offered while `tready` is low is lost, as
 it would be from a sensor. Pixels are rendered as
@@ -179,8 +216,11 @@
        `meas_tvalid` is high and `meas_tready` low; the first beat of each
        record gives kind 1, 2 or 3 (both are concurrent assertions)
    * - row latency
-     - the write cycle of each point record, less the cycle of its row's last
-       beat counted from the rail's `tuser` beat, lies between 1 and 32
+     - the write cycle of each point record is the cycle of its row's last
+       beat plus a row latency of 1 to 32, both counted from the `tuser` beat
+       that started the frame whose number the record carries, or 131,071
+       when that sum is larger. The options `+cut_points`, `+row_latency`
+       and `+held_points` tighten the check (below).
    * - window latency
      - for a rail present in a pose record (status bits 3 and 4) the latency
        lies between 1 and 1,500, and the record arrives at least 4 cycles
@@ -209,6 +249,31 @@
 the point record, and the row-end cycles of the last four frames of each rail
 are kept for the point records that arrive late.
 
+A point record is across a cut when its row ended at most 32 cycles before
+the `tuser` beat that cut its frame, so that the `tuser` can come before the
+point is written. Its row latency is still read from its own frame's `tuser`
+(RPE interface specification, Point record). The monitor counts these
+records whether they arrive before or after the `tuser`. The cut_sweep run
+cuts a frame within 32 cycles of its last row's end 34 times on each rail
+and sets `+cut_points=68`, so that a case or a design that leaves out the
+point of a cut row, or a bench that no longer checks it, fails the run.
+
+The point network writes every point 20 cycles after its row's last beat in
+both releases, so cut_sweep also sets `+row_latency=20`. A write cycle that
+is counted from the right `tuser` but is a few cycles off, which the bound of
+1 to 32 lets through, then fails the run.
+
+The write cycle counts up to 131,071 and holds there (RPE interface
+specification, Point record). For a row that ended at cycle 131,039 or later
+of its frame, the monitor therefore reads 131,071 as a write in that cycle or
+after it, and with `+row_latency=N` it expects the row's end plus N, or
+131,071 when that is larger. With N = 20, a row that ends at cycle 131,060
+must read 131,071. Only a camera pause (flag bit 4) makes a row end that
+late. The cut_sweep run pauses both cameras for 130,928 cycles before row 1
+of one frame, so that row 1 ends at cycle 131,055 and rows 2 and 3 end after
+131,071, and sets `+held_points=6`. A count that wraps, or holds one cycle
+short, then fails the run.
+
 A core reset cuts the record in progress. The bench drops the beats
 collected so far, prints a note, and takes the next beat as the first of a
 record.
@@ -308,7 +373,16 @@
        low
    * - `FIGURE row_latency_cycles N`
      - the largest row latency of any point record, as in the row latency
-       check
+       check, leaving out a record that reads 131,071 for a row that ended at
+       cycle 131,039 or later
+   * - `FIGURE cut_points N`
+     - the point records across a cut whose row latency was checked, as in
+       the row latency check; printed when there is one, or when the run
+       gives `+cut_points`
+   * - `FIGURE held_points N`
+     - the point records of rows that ended at cycle 131,039 or later of
+       their frame, as in the row latency check, printed when there is one
+       or when the run gives `+held_points`
    * - `FIGURE window_latency_cycles N`
      - the largest window latency of a present rail in any pose record
 
--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -324,6 +324,7 @@
     workload = (test_name == "workload");
     dir = case_dir();
     $display("bench: run %s, clk_core period %0d ps, clk_fabric period %0d ps, test_mode %0d", test_name, period_ps, 2 * FABRIC_HALF_PS, test_mode);
+    if (test_name != "") $display("bench: case folder %s", dir);
 
     if (test_name == "") fail(ERR_SETUP, "no +test=NAME plusarg");
     else if (period_ps < 2000) fail(ERR_SETUP, $sformatf("clk_core period of %0d ps is too short", period_ps));
--- a/tb/rpe_tb_camera.sv
+++ b/tb/rpe_tb_camera.sv
@@ -31,6 +31,7 @@
   int beat = 0;
   int group_beats = 0;
   int special_row = 0;
+  int pause = 0;
   logic [31:0] junk = 32'h1234_5678;
 
   // Load the frame descriptors
@@ -98,6 +99,7 @@
       rows = start_rows;
       flags = start_flags;
       special_row = (start_flags >> 8) & 511;
+      pause = start_flags[4] ? 16 * ((start_flags >> 17) & 16383) : 0;
       row = 0;
       beat = 0;
       group_beats = 0;
@@ -109,11 +111,22 @@
         setup_error($sformatf("row count %0d is outside 1 to 512", start_rows));
         active = 1'b0;
       end
+      if (start_flags[4] && special_row == 0) begin
+        setup_error("a pause before row 0 would move the tuser beat");
+        active = 1'b0;
+      end
     end
 
     junk = junk * 32'h0019_660D + 32'h3C6E_F35F;
 
-    if (active && flags[2] && group_beats == 7) begin
+    // Hold tvalid low before the paused row
+    if (active && pause > 0 && row == special_row && beat == 0) begin
+      pause--;
+      tvalid <= 1'b0;
+      tdata <= {junk, ~junk};
+      tlast <= junk[3];
+      tuser <= junk[7];
+    end else if (active && flags[2] && group_beats == 7) begin
       group_beats = 0;
       tvalid <= 1'b0;
       tdata <= {junk, ~junk};
--- a/tb/rpe_tb_monitor.sv
+++ b/tb/rpe_tb_monitor.sv
@@ -82,6 +82,7 @@
   // Figures
   longint stall_cycles = 0;
   int row_latency_max = -1;
+  int row_latency_wanted = -1;
   int window_latency_max = -1;
   int profile_records = 0;
   int frames_complete [2];
@@ -92,6 +93,22 @@
   longint ready_low_last = -1;
   int cut_records = 0;
 
+  // Point records of rows that ended at most ROW_LATENCY_MAX cycles before a tuser cut their
+  // frame, against the count that +cut_points=N asks for
+  longint slot_tuser [2][4];
+  int last_point_row [2][4];
+  int cut_points = 0;
+  int cut_points_wanted = -1;
+
+  // Point records of rows that ended late enough in their frame for the write cycle to hold at
+  // WRITE_CYCLE_LAST, against the count that +held_points=N asks for
+  int held_points = 0;
+  int held_points_wanted = -1;
+
+  // Records printed by +print_records, counted by kind (frame, pose, point A, point B, other)
+  bit print_records = 1'b0;
+  int printed [5];
+
   // Report an error of one class
   task automatic fail(int kind, string message);
     if (errors[kind] < ERROR_PRINT_LIMIT)
@@ -214,9 +231,16 @@
       frame_end_cycle[k] = -1;
       for (int s = 0; s < 4; s++) begin
         ring_frame[k][s] = -1;
+        slot_tuser[k][s] = -1;
+        last_point_row[k][s] = -1;
         for (int r = 0; r < 512; r++) row_end[k][s][r] = -1;
       end
     end
+    for (int kind = 0; kind < 5; kind++) printed[kind] = 0;
+    print_records = $test$plusargs("print_records");
+    if (!$value$plusargs("cut_points=%d", cut_points_wanted)) cut_points_wanted = -1;
+    if (!$value$plusargs("row_latency=%d", row_latency_wanted)) row_latency_wanted = -1;
+    if (!$value$plusargs("held_points=%d", held_points_wanted)) held_points_wanted = -1;
     if (!$value$plusargs("latency_offset=%d", latency_offset)) latency_offset = 0;
     if (latency_offset != 0) $display("monitor: every window latency is read %0d cycles off (+latency_offset)", latency_offset);
     load_expected();
@@ -292,8 +316,12 @@
     int row;
     int frame;
     int slot;
+    int next;
     int write_cycle;
     int latency;
+    int ended;
+    int lowest;
+    int wanted;
     row = int'(beats[0][58:50]);
     write_cycle = int'(beats[0][33:17]);
     frame = int'(beats[0][15:0]);
@@ -308,11 +336,53 @@
                                       rail != 0 ? "B" : "A", frame, row));
       return;
     end
-    latency = write_cycle - row_end[rail][slot][row];
-    if (latency > row_latency_max) row_latency_max = latency;
-    if (latency < 1 || latency > ROW_LATENCY_MAX)
-      fail(ERR_ROW_LATENCY, $sformatf("rail %s frame %0d row %0d written at cycle %0d, row ended at cycle %0d: latency %0d is outside 1 to %0d",
-                                      rail != 0 ? "B" : "A", frame, row, write_cycle, row_end[rail][slot][row], latency, ROW_LATENCY_MAX));
+    ended = row_end[rail][slot][row];
+    latency = write_cycle - ended;
+    if (ended + ROW_LATENCY_MAX < WRITE_CYCLE_LAST) begin
+      if (latency > row_latency_max) row_latency_max = latency;
+      if (latency < 1 || latency > ROW_LATENCY_MAX)
+        fail(ERR_ROW_LATENCY, $sformatf("rail %s frame %0d row %0d written at cycle %0d, row ended at cycle %0d: latency %0d is outside 1 to %0d",
+                                        rail != 0 ? "B" : "A", frame, row, write_cycle, ended, latency, ROW_LATENCY_MAX));
+      else if (row_latency_wanted >= 0 && latency != row_latency_wanted)
+        fail(ERR_ROW_LATENCY, $sformatf("rail %s frame %0d row %0d written at cycle %0d, row ended at cycle %0d: latency %0d is not the %0d of +row_latency",
+                                        rail != 0 ? "B" : "A", frame, row, write_cycle, ended, latency, row_latency_wanted));
+    end else begin
+      // Allow for the write cycle holding at its last count, which hides the latency of a write
+      // from that cycle on
+      held_points++;
+      if (write_cycle < WRITE_CYCLE_LAST && latency > row_latency_max) row_latency_max = latency;
+      lowest = (ended + 1 < WRITE_CYCLE_LAST) ? ended + 1 : WRITE_CYCLE_LAST;
+      wanted = (ended + row_latency_wanted < WRITE_CYCLE_LAST) ? ended + row_latency_wanted : WRITE_CYCLE_LAST;
+      if (write_cycle < lowest)
+        fail(ERR_ROW_LATENCY, $sformatf("rail %s frame %0d row %0d written at cycle %0d, row ended at cycle %0d: latency 1 to %0d with the count held at %0d gives %0d or more",
+                                        rail != 0 ? "B" : "A", frame, row, write_cycle, ended, ROW_LATENCY_MAX, WRITE_CYCLE_LAST, lowest));
+      else if (row_latency_wanted >= 0 && write_cycle != wanted)
+        fail(ERR_ROW_LATENCY, $sformatf("rail %s frame %0d row %0d written at cycle %0d, row ended at cycle %0d: latency %0d of +row_latency with the count held at %0d gives %0d",
+                                        rail != 0 ? "B" : "A", frame, row, write_cycle, ended, row_latency_wanted, WRITE_CYCLE_LAST, wanted));
+    end
+
+    // Count the record when the rail's next tuser has already cut the frame close to the row's end
+    // A record that comes before that tuser is counted there, by last_point_row.
+    last_point_row[rail][slot] = row;
+    next = (frame + 1) % 4;
+    if (ring_frame[rail][next] == (frame + 1) % 65536
+        && slot_tuser[rail][next] - slot_tuser[rail][slot] - longint'(row_end[rail][slot][row]) <= longint'(ROW_LATENCY_MAX))
+      cut_points++;
+  endtask
+
+  // Print a collected record, one line a beat: kind, index within its kind, beat and data
+  task automatic print_record();
+    int code;
+    string name;
+    case (beats[0][63:60])
+      4'd1: begin code = 0; name = "frame"; end
+      4'd2: begin code = 1; name = "pose"; end
+      4'd3: begin code = beats[0][59] ? 3 : 2; name = beats[0][59] ? "point_b" : "point_a"; end
+      default: begin code = 4; name = "other"; end
+    endcase
+    for (int b = 0; b < beat_count && b < 8; b++)
+      $display("RECORD %s %0d %0d %016h", name, printed[code], b, beats[b]);
+    printed[code]++;
   endtask
 
   // Check the window latencies of a pose record
@@ -485,8 +555,17 @@
         if (cam_tuser[k]) begin
           // Take the last beat of a row cut by tuser as its end
           if (in_frame[k] && row_beats[k] > 0) row_end[k][(frames_started[k] - 1) % 4][frame_row[k]] = int'(last_accepted[k]);
+          // Count a point record that came before this tuser, of a row that ended close to it
+          if (frames_started[k] > 0) begin
+            slot = (frames_started[k] - 1) % 4;
+            if (last_point_row[k][slot] >= 0
+                && cycle - tuser_cycle[k] - longint'(row_end[k][slot][last_point_row[k][slot]]) <= longint'(ROW_LATENCY_MAX))
+              cut_points++;
+          end
           slot = frames_started[k] % 4;
           ring_frame[k][slot] = frames_started[k] % 65536;
+          slot_tuser[k][slot] = cycle;
+          last_point_row[k][slot] = -1;
           for (int r = 0; r < 512; r++) row_end[k][slot][r] = -1;
           frames_started[k]++;
           in_frame[k] = 1'b1;
@@ -538,6 +617,7 @@
       if (beat_count == 5 && !meas_tlast)
         fail(ERR_FORMAT, $sformatf("record of kind %0d has no tlast after 4 beats", beats[0][63:60]));
       if (meas_tlast) begin
+        if (print_records) print_record();
         check_record();
         beat_count = 0;
       end
@@ -684,6 +764,20 @@
         figure("row_latency_cycles", 0);
       end
 
+      // cut_points: point records of rows that ended at most ROW_LATENCY_MAX cycles before a tuser
+      // cut their frame, each checked for its row latency
+      if (cut_points > 0 || cut_points_wanted >= 0) figure("cut_points", longint'(cut_points));
+      if (cut_points_wanted >= 0 && cut_points != cut_points_wanted)
+        fail(ERR_ROW_LATENCY, $sformatf("%0d point records of rows that a tuser cut within %0d cycles of their end were checked, not the %0d of +cut_points",
+                                        cut_points, ROW_LATENCY_MAX, cut_points_wanted));
+
+      // held_points: point records of rows that ended at most ROW_LATENCY_MAX cycles before the
+      // write cycle's last count, or after it
+      if (held_points > 0 || held_points_wanted >= 0) figure("held_points", longint'(held_points));
+      if (held_points_wanted >= 0 && held_points != held_points_wanted)
+        fail(ERR_ROW_LATENCY, $sformatf("%0d point records of rows that ended at cycle %0d or later of their frame were checked, not the %0d of +held_points",
+                                        held_points, WRITE_CYCLE_LAST - ROW_LATENCY_MAX, held_points_wanted));
+
       // window_latency_cycles: largest window latency of a present rail in a pose record
       if (window_latency_max >= 0) figure("window_latency_cycles", longint'(window_latency_max));
       else if (workload) begin
--- a/tb/rpe_tb_pkg.sv
+++ b/tb/rpe_tb_pkg.sv
@@ -30,6 +30,8 @@
 
   // Latency bounds of the interface
   localparam int ROW_LATENCY_MAX = 32;
+  // Last count of a point record's write cycle, which it holds from then on
+  localparam int WRITE_CYCLE_LAST = 131071;
   localparam int WINDOW_LATENCY_MAX = 1500;
 
   typedef logic [ERROR_KINDS-1:0][31:0] error_counts_t;
@@ -61,11 +63,14 @@
     endcase
   endfunction
 
-  // Read the run's case folder from +test=NAME
+  // Read the run's case folder from +test=NAME, under the case root of +cases=DIR
   function automatic string case_dir();
     string name;
+    string root;
     if (!$value$plusargs("test=%s", name)) return "";
-    return {"tests/cases/", name, "/"};
+    if (!$value$plusargs("cases=%s", root)) root = "tests/cases/";
+    if (root.len() > 0 && root.getc(root.len() - 1) != "/") root = {root, "/"};
+    return {root, name, "/"};
   endfunction
 
   function automatic bit file_exists(string path);
--- a/design.json
+++ b/design.json
@@ -56,7 +56,8 @@
       "+test=host_backlog +test_mode=1",
       "+test=cut_frame",
       "+test=negative_pivot",
-      "+test=gauge_bands"
+      "+test=gauge_bands",
+      "+test=cut_sweep +cut_points=68 +row_latency=20 +held_points=6"
     ]
   },
   "spec": "doc/specification.rst",
