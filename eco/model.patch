--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -13,7 +13,7 @@
 from rpe_model.engine import CORNERS, PeakCache, RaceError, expected, simulate  # noqa: E402
 from rpe_model.pixels import FrameDescriptor, Spot  # noqa: E402
 from rpe_model.scenario import (FLAG_IDLE, FLAG_NO_LAST, FLAG_SHORT_ROW,  # noqa: E402
-                                FLAG_UNSEARCHED_ROW, CameraFrame, Scenario)
+                                FLAG_UNSEARCHED_ROW, CameraFrame, Scenario, pause_flags)
 from rpe_model.track import (PITCH_SHIFT, PROFILE_ORIGIN_MM, Camera, Pose,  # noqa: E402
                              design_points, gauge_point, reflections, stripe)
 
@@ -69,6 +69,9 @@
         self.scenario = Scenario(name)
         self.summary = summary
         self.covers = []
+        self.covers_not = []
+        self.notes = []
+        self.check = None
         self.masked_dropped = False
 
     def descriptor(self, rail, pose, seed, wear=(0.5, 0.8), reflection_rows=None,
@@ -514,6 +517,228 @@
 
 RUNS.update({"negative_pivot": negative_pivot, "gauge_bands": gauge_bands})
 
+# Frames of cut_sweep: rows a frame, cuts after the last beat, camera B's lag, and the double cut
+SWEEP_ROWS = 4
+SWEEP_OFFSETS = range(1, 34)
+SWEEP_SKEW = 8
+DOUBLE_CUT = (3, 5)
+SHORT_ROW_CUT = 1
+
+# Camera pause of cut_sweep: row 1 of one frame ends 16 cycles before the write cycle reaches its
+# last count, so that the points of rows 1 to 3 are written after it
+WRITE_CYCLE_LAST = 131071
+PAUSE_ROW = 1
+PAUSE_END = WRITE_CYCLE_LAST - 16
+PAUSE = PAUSE_END - (PAUSE_ROW * 64 + 63)
+
+
+def cut_sweep():
+    first, second = DOUBLE_CUT
+    run = Run("cut_sweep", f"Both cameras deliver frames of {SWEEP_ROWS} rows, and the next "
+                           f"tuser cuts each frame {SWEEP_OFFSETS[0]} to {SWEEP_OFFSETS[-1]} "
+                           f"cycles after its last beat. Then a frame is cut {first} cycles "
+                           f"after its last beat by a frame that the next tuser cuts {second} "
+                           f"cycles later in its first row. The next frame is cut "
+                           f"{_cycles(SHORT_ROW_CUT)} after its last beat by a frame whose "
+                           f"row 0 has 16 beats. The cameras then pause for {PAUSE} cycles "
+                           f"before row {PAUSE_ROW} of a frame, and a whole frame ends the "
+                           f"run.")
+    run.covers = ["point of a frame's last row whose frame a tuser cuts 1 to 33 cycles after "
+                  "the row's last beat, before, in and after the cycle of the point's write, "
+                  "on both rails",
+                  "double cut: a second tuser inside the row latency, which cuts the frame "
+                  "after the cut in its first row, too short to be searched",
+                  "row latency of every such point record, from the tuser of the frame whose "
+                  "number the record carries",
+                  "cut frame whose point is written after the end of the next frame's row 0, "
+                  "too short to be searched",
+                  f"write cycle held at {WRITE_CYCLE_LAST}: points of rows that end after a "
+                  f"pause of the camera, one of them {WRITE_CYCLE_LAST - PAUSE_END} cycles "
+                  f"before that count and the others after it, on both rails",
+                  "whole frame after void frames, with open windows, and its update"]
+    run.covers_not = ["sums of a frame that a second tuser starts inside the row latency: that "
+                      "frame is short and void here, so no update reads its sums"]
+    run.setup()
+    pose = Pose(0.2, 0.35, 0.12)
+    short = [run.descriptor(rail, pose, 9200 + rail, wear=WEAR[rail]) for rail in (0, 1)]
+    cuts = []
+    held = []
+
+    # cut each frame of SWEEP_ROWS rows at the next offset after its last beat
+    cycle = FIRST_TUSER
+    for number, offset in enumerate(SWEEP_OFFSETS):
+        last_beat = cycle + SWEEP_ROWS * 64 - 1
+        for rail in (0, 1):
+            run.frame(cycle + SWEEP_SKEW * rail, rail, short[rail], SWEEP_ROWS,
+                      note=f"rail {'AB'[rail]} frame {number}, cut {_cycles(offset)} after "
+                           f"its last beat")
+            cuts.append((rail, number, last_beat + SWEEP_SKEW * rail, (offset,)))
+        cycle = last_beat + offset
+
+    # cut a frame, and the frame after it in its first row, before the first frame's point
+    number = len(SWEEP_OFFSETS)
+    cycle = _double_cut(run, cycle, number, short, cuts)
+    number += 2
+
+    # cut a frame by a frame whose row 0 ends before the first frame's point is written
+    last_beat = cycle + SWEEP_ROWS * 64 - 1
+    for rail in (0, 1):
+        skew = SWEEP_SKEW * rail
+        run.frame(cycle + skew, rail, short[rail], SWEEP_ROWS,
+                  note=f"rail {'AB'[rail]} frame {number}, cut "
+                       f"{_cycles(SHORT_ROW_CUT)} after its last beat")
+        run.frame(last_beat + SHORT_ROW_CUT + skew, rail, short[rail], SWEEP_ROWS,
+                  flags=FLAG_UNSEARCHED_ROW,
+                  note=f"rail {'AB'[rail]} frame {number + 1}, row 0 of 16 beats")
+        cuts.append((rail, number, last_beat + skew, (SHORT_ROW_CUT,)))
+    cycle = last_beat + SHORT_ROW_CUT
+    number += 2
+
+    # pause both cameras before row PAUSE_ROW of a frame after the blanking
+    paused = cycle + 16 + (SWEEP_ROWS - 1) * 64 + BLANKING
+    for rail in (0, 1):
+        run.frame(paused + SWEEP_SKEW * rail, rail, short[rail], SWEEP_ROWS,
+                  flags=pause_flags(PAUSE_ROW, PAUSE),
+                  note=f"rail {'AB'[rail]} frame {number}, paused for {PAUSE} cycles before "
+                       f"row {PAUSE_ROW}")
+        held.append((rail, number, run.scenario.frames[-1]))
+    number += 1
+
+    # end with a whole frame on each rail after the blanking
+    whole = paused + PAUSE + SWEEP_ROWS * 64 + BLANKING
+    pose = pose.moved(0.02, 0.05)
+    for rail in (0, 1):
+        descriptor = run.descriptor(rail, pose, 9210 + rail, wear=WEAR[rail])
+        run.frame(whole + SWEEP_SKEW * rail, rail, descriptor,
+                  note=f"rail {'AB'[rail]} frame {number}")
+    run.scenario.end = whole + SWEEP_SKEW + FRAME_CYCLES + TAIL
+    run.notes = _cut_notes(cuts) + _held_notes(held)
+    run.check = _cut_check(run.scenario.name, cuts,
+                           [(entry[0], entry[1], row) for entry in held
+                            for row in range(PAUSE_ROW, SWEEP_ROWS)])
+    return run
+
+
+def cut_twice():
+    first, second = DOUBLE_CUT
+    run = Run("cut_twice", f"Both cameras deliver a frame of {SWEEP_ROWS} rows that the next "
+                           f"tuser cuts {first} cycles after its last beat, as in cut_sweep. "
+                           f"The next tuser cuts the frame after it {second} cycles later in "
+                           f"its first row and starts a whole frame, whose update ends the run.")
+    run.covers = ["double cut of cut_sweep followed at once by a whole frame, on both rails",
+                  f"point of row {SWEEP_ROWS - 1} of the first cut frame, which leaves the "
+                  f"network after the second tuser and must be added to no sums",
+                  "sums of a frame that writes the same point buffer as a cut frame whose "
+                  "point is still in the network, read by an update",
+                  "row latency of the point records across the double cut"]
+    run.setup()
+    pose = Pose(0.2, 0.35, 0.12)
+    short = [run.descriptor(rail, pose, 9200 + rail, wear=WEAR[rail]) for rail in (0, 1)]
+    cuts = []
+
+    # cut frame 0 twice before its last point is written
+    whole = _double_cut(run, FIRST_TUSER, 0, short, cuts)
+
+    # start a whole frame on each rail at the second tuser
+    pose = pose.moved(0.02, 0.05)
+    for rail in (0, 1):
+        descriptor = run.descriptor(rail, pose, 9210 + rail, wear=WEAR[rail])
+        run.frame(whole + SWEEP_SKEW * rail, rail, descriptor,
+                  note=f"rail {'AB'[rail]} frame 2")
+    run.scenario.end = whole + SWEEP_SKEW + FRAME_CYCLES + TAIL
+
+    # note the fault that both releases show
+    # The RTL tells a cut frame's point by its point buffer alone. Frames 0 and 2 write the same
+    # buffer, so the point of frame 0 is taken into the sums of frame 2.
+    run.notes = _cut_notes(cuts) + [
+        "",
+        "Known fault: this run fails on release 1.1 and on release 1.2. Each rail's first "
+        f"pass adds the point of row {SWEEP_ROWS - 1} of frame 0 to the sums of frame 2, "
+        "which writes the same point buffer, so the pose record and the frame record differ "
+        "from the expected ones. The RPE specification keeps that point out of every sum "
+        "(sections Point buffers and Residual unit). Release 1.2 leaves the sums as they are, "
+        "so the run stays in as a known failure. On release 1.1 the two point records of "
+        f"row {SWEEP_ROWS - 1} of frame 0 also fail their row latency."]
+    run.check = _cut_check(run.scenario.name, cuts)
+    return run
+
+
+def _double_cut(run, cycle, number, short, cuts):
+    """Frame number of SWEEP_ROWS rows from cycle on, cut by the first tuser of DOUBLE_CUT
+    and followed by a frame of one row that the second cuts. Returns rail A's second tuser."""
+    first, second = DOUBLE_CUT
+    last_beat = cycle + SWEEP_ROWS * 64 - 1
+    for rail in (0, 1):
+        skew = SWEEP_SKEW * rail
+        run.frame(cycle + skew, rail, short[rail], SWEEP_ROWS,
+                  note=f"rail {'AB'[rail]} frame {number}, cut {first} cycles after its last "
+                       f"beat")
+        run.frame(last_beat + first + skew, rail, short[rail], 1,
+                  note=f"rail {'AB'[rail]} frame {number + 1}, cut after {second} beats")
+        cuts.append((rail, number, last_beat + skew, (first, first + second)))
+    return last_beat + first + second
+
+
+def _cut_notes(cuts):
+    """Each cut against the model's nominal point latency."""
+    latency = CORNERS["nominal"].point
+    notes = [f"Cuts: the last row of each frame below is row {SWEEP_ROWS - 1}. The model "
+             f"writes a point {latency} cycles after its row's last beat at nominal "
+             f"latencies, which places each tuser before, at or after that write."]
+    for rail, number, end, offsets in sorted(cuts):
+        tusers = " and ".join(f"{end + offset} ({_cycles(offset)} later, "
+                              f"{_against(offset, latency)})" for offset in offsets)
+        notes.append(f"  rail {'AB'[rail]} frame {number}: row {SWEEP_ROWS - 1} ends at "
+                     f"cycle {end}, tuser{'s' if len(offsets) > 1 else ''} at {tusers}")
+    return notes
+
+
+def _held_notes(held):
+    """Row ends of each paused frame against the last count of the write cycle."""
+    latency = CORNERS["nominal"].point
+    notes = ["",
+             f"Write cycle held: the camera pauses for {PAUSE} cycles before row {PAUSE_ROW} "
+             f"of each frame below. The model writes a point {latency} cycles after its row's "
+             f"last beat at nominal latencies, so the write cycle of rows {PAUSE_ROW} to "
+             f"{SWEEP_ROWS - 1} holds at {WRITE_CYCLE_LAST}."]
+    for rail, number, frame in held:
+        ends = [end - frame.cycle for end in frame.row_ends()[PAUSE_ROW:]]
+        notes.append(f"  rail {'AB'[rail]} frame {number}: rows {PAUSE_ROW} to "
+                     f"{SWEEP_ROWS - 1} end at cycles {', '.join(map(str, ends))} after its "
+                     f"tuser")
+    return notes
+
+
+def _cut_check(name, cuts, rows=()):
+    """Check that the last row of every cut frame, and every other row named, gives a point
+    record."""
+    def check(outcome):
+        points = set()
+        for kind in (records.POINT_A, records.POINT_B):
+            for beats, _ in outcome[kind]:
+                points.add(((beats[0] >> 59) & 1, beats[0] & 0xFFFF, (beats[0] >> 50) & 0x1FF))
+        wanted = [(rail, number, SWEEP_ROWS - 1) for rail, number, _, _ in cuts] + list(rows)
+        for rail, number, row in wanted:
+            if (rail, number, row) not in points:
+                raise ValueError(f"{name}: rail {'AB'[rail]} frame {number} has no point "
+                                 f"record of row {row}")
+    return check
+
+
+def _cycles(count):
+    return f"{count} cycle" if count == 1 else f"{count} cycles"
+
+
+def _against(offset, latency):
+    if offset < latency:
+        return "before the write"
+    if offset == latency:
+        return "in the cycle of the write"
+    return "after the write"
+
+
+RUNS.update({"cut_sweep": cut_sweep, "cut_twice": cut_twice})
+
 
 # case files
 def validate(run):
@@ -523,7 +748,10 @@
                         key=lambda frame: frame.cycle)
         for earlier, later in zip(frames, frames[1:]):
             gap = later.cycle - earlier.row_ends()[-1] - 1
-            if gap < 0 or (gap < BLANKING and earlier.rows == 512):
+            # A frame of one row may be cut in that row before it can be searched
+            cut_in_row = earlier.rows == 1 and earlier.flags == 0 \
+                and 0 < later.cycle - earlier.cycle < 32
+            if (gap < 0 and not cut_in_row) or (gap < BLANKING and earlier.rows == 512):
                 raise ValueError(f"{run.scenario.name}: rail {'AB'[rail]} blanking of {gap} "
                                  f"cycles before cycle {later.cycle}")
     if run.scenario.end <= max(frame.row_ends()[-1] for frame in run.scenario.frames):
@@ -615,6 +843,13 @@
     scenario = run.scenario
     lines = [GENERATED, "", f"Run {scenario.name}: {run.summary}", "", "Covers:"]
     lines.extend(f"  {item}" for item in run.covers)
+    if run.covers_not:
+        lines.append("")
+        lines.append("Does not cover:")
+        lines.extend(f"  {item}" for item in run.covers_not)
+    if run.notes:
+        lines.append("")
+        lines.extend(run.notes)
     lines.append("")
     lines.append(f"Length {scenario.end} core cycles, " + ", ".join(
         f"{len(outcome[kind])} {kind} records" for kind in records.KINDS) + ".")
@@ -676,6 +911,8 @@
         cache = PeakCache(run.scenario.descriptors)
         print(f"run {name}: simulating {len(CORNERS)} latency corners", flush=True)
         block, outcome = check_corners(run, cache, arguments.candidates)
+        if run.check is not None:
+            run.check(outcome)
         write_case(run, block, outcome, os.path.join(arguments.output, name))
         print(f"run {name}: " + ", ".join(f"{len(outcome[kind])} {kind}"
                                           for kind in records.KINDS)
--- a/model/README.rst
+++ b/model/README.rst
@@ -128,3 +128,14 @@
    * - ``gauge_bands``
      - each rail's own gauge band in its second pass, and a band change at a
        ``tuser`` that comes before the rail's pass of the frame before
+   * - ``cut_sweep``
+     - the write cycle of a point record whose frame a ``tuser`` cuts before
+       the point is written (RPE interface specification, Point record): cuts
+       1 to 33 cycles after the last row's last beat on both rails, a
+       second ``tuser`` within the row latency, a cut by a frame whose row 0
+       is too short to be searched and ends within the row latency, and a
+       camera pause after which the write cycle holds at 131,071
+   * - ``cut_twice``
+     - the sums of a whole frame that the second ``tuser`` of a double cut
+       starts, which must leave out the cut frame's last point (RPE
+       specification, Point buffers and Residual unit). Both releases fail it.
--- a/model/rpe_model/scenario.py
+++ b/model/rpe_model/scenario.py
@@ -6,6 +6,12 @@
 FLAG_NO_LAST = 2
 FLAG_IDLE = 4
 FLAG_UNSEARCHED_ROW = 8
+FLAG_PAUSE = 16
+
+# The pause before the special row is given in bits 30:17 of the flags, in units of 16 cycles
+PAUSE_SHIFT = 17
+PAUSE_UNIT = 16
+PAUSE_MAX = 0x3FFF * PAUSE_UNIT
 
 EVENT_FRAME = 1
 EVENT_PACKET = 2
@@ -15,6 +21,13 @@
 EVENT_END = 9
 
 
+def pause_flags(row, cycles):
+    """Flags of a frame whose camera holds tvalid low for cycles before row."""
+    if not 0 < row < 512 or cycles % PAUSE_UNIT or not 0 < cycles <= PAUSE_MAX:
+        raise ValueError(f"no pause of {cycles} cycles before row {row}")
+    return FLAG_PAUSE | (row << 8) | (cycles // PAUSE_UNIT << PAUSE_SHIFT)
+
+
 @dataclass
 class CameraFrame:
     cycle: int
@@ -34,17 +47,29 @@
             return 32
         return 64
 
+    def pause(self):
+        """Cycles of tvalid low before the special row."""
+        if not self.flags & FLAG_PAUSE:
+            return 0
+        if self.special_row() == 0:
+            raise ValueError(f"frame at cycle {self.cycle}: a pause before row 0 would move "
+                             f"its tuser")
+        return PAUSE_UNIT * ((self.flags >> PAUSE_SHIFT) & 0x3FFF)
+
     def row_ends(self):
         """Cycle of the last beat of every delivered row."""
         ends = []
         beat = 0
+        pause = self.pause()
         for row in range(self.rows):
             beat += self.row_beats(row)
             last = beat - 1
+            end = self.cycle + last
             if self.flags & FLAG_IDLE:
-                ends.append(self.cycle + last + last // 7)
-            else:
-                ends.append(self.cycle + last)
+                end += last // 7
+            if pause and row >= self.special_row():
+                end += pause
+            ends.append(end)
         return ends
 
     def schedule_flags(self):
--- a/tests/model/test_scenario.py
+++ b/tests/model/test_scenario.py
@@ -0,0 +1,27 @@
+"""Camera frame timing of the scenario"""
+
+import pytest
+
+from rpe_model.scenario import FLAG_IDLE, FLAG_PAUSE, CameraFrame, pause_flags
+
+
+def test_pause_delays_the_paused_row_and_every_row_after_it():
+    frame = CameraFrame(100, 0, 0, 4, pause_flags(2, 4096))
+    assert frame.row_ends() == [163, 227, 291 + 4096, 355 + 4096]
+
+
+def test_pause_adds_to_the_idle_cycles():
+    plain = CameraFrame(0, 0, 0, 3, FLAG_IDLE).row_ends()
+    paused = CameraFrame(0, 0, 0, 3, FLAG_IDLE | pause_flags(1, 32)).row_ends()
+    assert paused == [plain[0], plain[1] + 32, plain[2] + 32]
+
+
+def test_pause_before_row_0_is_refused():
+    with pytest.raises(ValueError):
+        CameraFrame(0, 0, 0, 4, FLAG_PAUSE | (1 << 17)).row_ends()
+
+
+@pytest.mark.parametrize("row, cycles", [(0, 16), (1, 24), (1, 0), (512, 16), (1, 16 * 0x4000)])
+def test_pause_flags_refuse_a_pause_that_the_camera_cannot_make(row, cycles):
+    with pytest.raises(ValueError):
+        pause_flags(row, cycles)
