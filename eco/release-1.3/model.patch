--- a/model/README.rst
+++ b/model/README.rst
@@ -64,6 +64,14 @@
 corner gives the same records. A scenario in which two events are too close
 for a defined outcome raises ``RaceError``.
 
+A ``tuser`` that clears the written flag of a buffer whose second pass waits
+or runs ends that pass, and the rail's second-pass figures are not valid
+(RPE specification, Point buffers). Whether the RTL's pass has issued its
+last read by then is not modelled, so a ``tuser`` within 64 cycles either
+side of the modelled end of the pass raises ``RaceError``. The corners place
+that end thousands of cycles apart, and a run must give one outcome at all
+of them.
+
 Regenerating the cases
 ----------------------
 
@@ -134,8 +142,12 @@
        1 to 33 cycles after the last row's last beat on both rails, a
        second ``tuser`` within the row latency, a cut by a frame whose row 0
        is too short to be searched and ends within the row latency, and a
-       camera pause after which the write cycle holds at 131,071
+       camera pause after which the write cycle holds at 131,071. From
+       release 1.3 also the second passes that a ``tuser`` on their buffer
+       ends, while one runs and while one waits, and the sums of whole frames
+       after a triple, a double and a quadruple cut within the row latency
    * - ``cut_twice``
      - the sums of a whole frame that the second ``tuser`` of a double cut
        starts, which must leave out the cut frame's last point (RPE
-       specification, Point buffers and Residual unit). Both releases fail it.
+       specification, Point buffers and Residual unit). Releases 1.1 and 1.2
+       fail it, and release 1.3 passes it.
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -72,6 +72,7 @@
         self.covers_not = []
         self.notes = []
         self.check = None
+        self.corner_check = None
         self.masked_dropped = False
 
     def descriptor(self, rail, pose, seed, wear=(0.5, 0.8), reflection_rows=None,
@@ -531,6 +532,22 @@
 PAUSE_END = WRITE_CYCLE_LAST - 16
 PAUSE = PAUSE_END - (PAUSE_ROW * 64 + 63)
 
+# Second passes that a tuser ends in cut_sweep: rows of the frame cut after a whole frame, and the
+# next tuser of rails A and B after rail A's end of the whole frame, when rail B's pass waits and
+# rail A's runs at every corner, then when rail A's pass has completed and rail B's runs
+# Rail B's tuser comes first in the first pair, because the end of rail A's pass lets rail B's
+# begin a few cycles later.
+PASS_CUT_ROWS = 8
+PASS_CUT_RUNNING = (2300, 2200)
+PASS_CUT_LATE = (5750, 5758)
+
+# Repeated cuts of cut_sweep: tusers after the last beat of a frame of SWEEP_ROWS rows, all before
+# its last point is written, each followed by a whole frame whose sums an update reads
+# The triple cut comes first, so that a fault in the sums after another cut cannot reach its
+# update through the pose filter.
+REPEATED_CUTS = ((3, 7, 11), (3, 8), (3, 7, 11, 15))
+PASS_GAP = 15000
+
 
 def cut_sweep():
     first, second = DOUBLE_CUT
@@ -541,8 +558,12 @@
                            f"cycles later in its first row. The next frame is cut "
                            f"{_cycles(SHORT_ROW_CUT)} after its last beat by a frame whose "
                            f"row 0 has 16 beats. The cameras then pause for {PAUSE} cycles "
-                           f"before row {PAUSE_ROW} of a frame, and a whole frame ends the "
-                           f"run.")
+                           f"before row {PAUSE_ROW} of a frame, and a whole frame follows. "
+                           f"A frame of {PASS_CUT_ROWS} rows after it is cut so that the next "
+                           f"frame starts on the buffers of both rails' second passes of that "
+                           f"update, and again of the next update. Last, a frame of "
+                           f"{SWEEP_ROWS} rows is cut 3, 2 and 4 times before its last point "
+                           f"is written, each time followed by a whole frame and its update.")
     run.covers = ["point of a frame's last row whose frame a tuser cuts 1 to 33 cycles after "
                   "the row's last beat, before, in and after the cycle of the point's write, "
                   "on both rails",
@@ -555,9 +576,15 @@
                   f"write cycle held at {WRITE_CYCLE_LAST}: points of rows that end after a "
                   f"pause of the camera, one of them {WRITE_CYCLE_LAST - PAUSE_END} cycles "
                   f"before that count and the others after it, on both rails",
-                  "whole frame after void frames, with open windows, and its update"]
-    run.covers_not = ["sums of a frame that a second tuser starts inside the row latency: that "
-                      "frame is short and void here, so no update reads its sums"]
+                  "whole frame after void frames, with open windows, and its update",
+                  "tuser on the buffer of a running second pass (rail A) and of a pending one "
+                  "(rail B): both passes end, and the frame record gives their figures as not "
+                  "valid",
+                  "tuser on the buffer of a second pass that has completed (rail A) and of a "
+                  "running one (rail B) of the next update",
+                  "whole frame after a triple, a double and a quadruple cut inside the row "
+                  "latency, whose sums leave out the cut frame's last point although the "
+                  "double and the quadruple cut bring back its buffer parity"]
     run.setup()
     pose = Pose(0.2, 0.35, 0.12)
     short = [run.descriptor(rail, pose, 9200 + rail, wear=WEAR[rail]) for rail in (0, 1)]
@@ -611,8 +638,33 @@
         descriptor = run.descriptor(rail, pose, 9210 + rail, wear=WEAR[rail])
         run.frame(whole + SWEEP_SKEW * rail, rail, descriptor,
                   note=f"rail {'AB'[rail]} frame {number}")
-    run.scenario.end = whole + SWEEP_SKEW + FRAME_CYCLES + TAIL
-    run.notes = _cut_notes(cuts) + _held_notes(held)
+    number += 1
+    passes = []
+
+    # cut the next frame early, twice, so that a tuser meets the passes of the update before
+    frame_end = whole + FRAME_CYCLES - 1
+    for late in (PASS_CUT_RUNNING, PASS_CUT_LATE):
+        pose = pose.moved(0.02, 0.05)
+        cycle = _pass_cut(run, frame_end, late, number, short, pose)
+        passes.append((number - 1, frame_end, late))
+        number += 2
+        frame_end = cycle + FRAME_CYCLES - 1
+
+    # cut a frame 3, 2 and 4 times inside the row latency, each time before a whole frame
+    for offsets in REPEATED_CUTS:
+        cycle = frame_end + PASS_GAP
+        pose = pose.moved(0.02, 0.05)
+        whole = _repeated_cut(run, cycle, number, short, cuts, offsets)
+        number += len(offsets)
+        for rail in (0, 1):
+            descriptor = run.descriptor(rail, pose, 9220 + 2 * number + rail, wear=WEAR[rail])
+            run.frame(whole + SWEEP_SKEW * rail, rail, descriptor,
+                      note=f"rail {'AB'[rail]} frame {number}, after {len(offsets)} cuts")
+        number += 1
+        frame_end = whole + FRAME_CYCLES - 1
+    run.scenario.end = frame_end + SWEEP_SKEW + TAIL
+    run.notes = _cut_notes(cuts) + _held_notes(held) + _pass_notes(passes)
+    run.corner_check = _pass_check(passes)
     run.check = _cut_check(run.scenario.name, cuts,
                            [(entry[0], entry[1], row) for entry in held
                             for row in range(PAUSE_ROW, SWEEP_ROWS)])
@@ -647,18 +699,19 @@
                   note=f"rail {'AB'[rail]} frame 2")
     run.scenario.end = whole + SWEEP_SKEW + FRAME_CYCLES + TAIL
 
-    # note the fault that both releases show
-    # The RTL tells a cut frame's point by its point buffer alone. Frames 0 and 2 write the same
+    # note the fault of releases 1.1 and 1.2
+    # Their RTL tells a cut frame's point by its point buffer alone. Frames 0 and 2 write the same
     # buffer, so the point of frame 0 is taken into the sums of frame 2.
     run.notes = _cut_notes(cuts) + [
         "",
-        "Known fault: this run fails on release 1.1 and on release 1.2. Each rail's first "
-        f"pass adds the point of row {SWEEP_ROWS - 1} of frame 0 to the sums of frame 2, "
-        "which writes the same point buffer, so the pose record and the frame record differ "
-        "from the expected ones. The RPE specification keeps that point out of every sum "
-        "(sections Point buffers and Residual unit). Release 1.2 leaves the sums as they are, "
-        "so the run stays in as a known failure. On release 1.1 the two point records of "
-        f"row {SWEEP_ROWS - 1} of frame 0 also fail their row latency."]
+        "Fault of releases 1.1 and 1.2: this run fails on both. Each rail's first pass adds "
+        f"the point of row {SWEEP_ROWS - 1} of frame 0 to the sums of frame 2, which writes "
+        "the same point buffer, so the pose record and the frame record differ from the "
+        "expected ones. The RPE specification keeps that point out of every sum (sections "
+        "Point buffers and Residual unit). On release 1.1 the two point records of "
+        f"row {SWEEP_ROWS - 1} of frame 0 also fail their row latency. From release 1.3 the "
+        "first pass takes a point only when the whole frame number of its row is the rail's "
+        "current one, and the run passes."]
     run.check = _cut_check(run.scenario.name, cuts)
     return run
 
@@ -679,6 +732,72 @@
     return last_beat + first + second
 
 
+def _pass_cut(run, frame_end, late, number, short, pose):
+    """Frame number of PASS_CUT_ROWS rows after the blanking that follows frame_end, rail A's
+    last beat of the whole frame before, and the whole frame that cuts it on each rail late
+    cycles after frame_end. Returns rail A's tuser of that frame."""
+    cycle = frame_end + BLANKING + 1
+    for rail in (0, 1):
+        run.frame(cycle + SWEEP_SKEW * rail, rail, short[rail], PASS_CUT_ROWS,
+                  note=f"rail {'AB'[rail]} frame {number}, cut after {PASS_CUT_ROWS} rows")
+        descriptor = run.descriptor(rail, pose, 9220 + 2 * number + rail, wear=WEAR[rail])
+        run.frame(frame_end + late[rail], rail, descriptor,
+                  note=f"rail {'AB'[rail]} frame {number + 1}, on the buffer of frame "
+                       f"{number - 1}")
+    return frame_end + late[0]
+
+
+def _repeated_cut(run, cycle, number, short, cuts, offsets):
+    """Frame number of SWEEP_ROWS rows from cycle on, cut by a tuser at each offset after its
+    last beat, with frames of one row between them. Returns rail A's last tuser."""
+    last_beat = cycle + SWEEP_ROWS * 64 - 1
+    for rail in (0, 1):
+        skew = SWEEP_SKEW * rail
+        run.frame(cycle + skew, rail, short[rail], SWEEP_ROWS,
+                  note=f"rail {'AB'[rail]} frame {number}, cut {offsets[0]} cycles after its "
+                       f"last beat")
+        for index, offset in enumerate(offsets[1:]):
+            run.frame(last_beat + offsets[index] + skew, rail, short[rail], 1,
+                      note=f"rail {'AB'[rail]} frame {number + index + 1}, cut after "
+                           f"{offset - offsets[index]} beats")
+        cuts.append((rail, number, last_beat + skew, offsets))
+    return last_beat + offsets[-1]
+
+
+def _pass_notes(passes):
+    """Each tuser on the buffer of a whole frame, against that frame's second passes."""
+    notes = ["",
+             f"Second passes ended: the frame after each whole frame below has "
+             f"{PASS_CUT_ROWS} rows, and the next tuser starts a frame on the whole frame's "
+             f"buffer at the cycle given. At every latency corner of the model, rail B's pass "
+             f"waits at its tuser of the first pair and rail A's runs, and at the second pair "
+             f"rail A's has completed and rail B's runs."]
+    for number, end, late in passes:
+        notes.append(f"  frame {number}: rail A's ends at cycle {end}, tusers at {end + late[0]} "
+                     f"on rail A and {end + late[1]} on rail B")
+    return notes
+
+
+def _pass_check(passes):
+    """Check at every corner that each tuser meets the passes that the notes give."""
+    wanted = {PASS_CUT_RUNNING: ["rail A second pass ended by tuser",
+                                 "rail B pending second pass ended by tuser"],
+              PASS_CUT_LATE: [None, "rail B second pass ended by tuser"]}
+
+    def check(blocks):
+        for name, block in blocks.items():
+            for number, end, late in passes:
+                for rail, text in enumerate(wanted[late]):
+                    time = end + late[rail]
+                    found = [line for stamp, line in block.log
+                             if stamp == time and "second pass ended" in line]
+                    if found != ([text] if text else []):
+                        raise RaceError(f"cut_sweep, corner {name}: the tuser at {time} after "
+                                        f"frame {number} gives {found or 'no end of a pass'}, "
+                                        f"not {text or 'no end of a pass'}")
+    return check
+
+
 def _cut_notes(cuts):
     """Each cut against the model's nominal point latency."""
     latency = CORNERS["nominal"].point
@@ -787,6 +906,8 @@
                         break
                 raise RaceError(f"{run.scenario.name}: corner {name} differs in {kind} records "
                                 f"({len(outcome[kind])} against {len(reference[kind])})")
+    if run.corner_check is not None:
+        run.corner_check(blocks)
     return blocks["nominal"], reference
 
 
--- a/model/rpe_model/engine.py
+++ b/model/rpe_model/engine.py
@@ -14,6 +14,11 @@
 TRIGGER_WAIT = 192
 IDLE_DISABLE = 1500
 
+# Cycles either side of a second pass's modelled end in which a tuser on its buffer is refused
+# The RTL clears the pass's busy flag near that end, so the model cannot tell there whether the
+# tuser finds the pass busy and ends it.
+PASS_END_BAND = 64
+
 
 class RaceError(Exception):
     """The scenario puts two events so close that the outcome depends on latencies."""
@@ -105,7 +110,9 @@
     pass_pending: bool = False
     pass_buffer: int = None
     pass_discarded: bool = False
+    pass_end: int = None
     reading: tuple = None
+    last_read: tuple = None
     idle_check: int = None
 
 
@@ -370,15 +377,10 @@
                            self.now)
         rail.current = frame
         rail.accumulators.clear()
+        self.end_pass_of_buffer(rail_index, buffer)
         if not frame.enabled:
             return
 
-        if rail.reading is not None and rail.reading[0] == buffer and rail.reading[2] > self.now:
-            raise RaceError(f"rail {'AB'[rail_index]} tuser at {self.now} clears a buffer "
-                            f"that its second pass reads")
-        if rail.pass_pending and rail.pass_buffer == buffer:
-            raise RaceError(f"rail {'AB'[rail_index]} tuser at {self.now} before the second "
-                            f"pass of its buffer")
         rail.written[buffer] = False
         if rail.armed:
             raise RaceError(f"rail {'AB'[rail_index]} starts a frame while armed")
@@ -391,6 +393,32 @@
                                 f"first-row windows")
             self.write_first_windows(rail_index, number)
 
+    def end_pass_of_buffer(self, rail_index, buffer):
+        """End a pending or running second pass whose buffer a tuser's flag clear takes."""
+        rail = self.rails[rail_index]
+        name = 'AB'[rail_index]
+        last = rail.last_read
+        if last is not None and last[0] == buffer and self.now - last[1] < PASS_END_BAND:
+            raise RaceError(f"rail {name} tuser at {self.now} within {PASS_END_BAND} cycles "
+                            f"after the end of the second pass of its buffer")
+        if not rail.pass_pending or rail.pass_buffer != buffer:
+            return
+        update = self.current_update
+        if rail.reading is not None:
+            if rail.reading[2] - self.now <= PASS_END_BAND:
+                raise RaceError(f"rail {name} tuser at {self.now} within {PASS_END_BAND} "
+                                f"cycles before the end of the second pass of its buffer")
+            update.passes[rail_index] = None
+            rail.reading = None
+            rail.pass_end = self.now + self.timing.pass_start
+            self.at(rail.pass_end, 7, self.on_pass_end, update, rail_index, rail.pass_end)
+            self.note(self.now, f"rail {name} second pass ended by tuser")
+            return
+        rail.pass_discarded = True
+        rail.pass_pending = False
+        self.note(self.now, f"rail {name} pending second pass ended by tuser")
+        self.release_load_wait()
+
     def pending_first_windows(self, rail_index):
         update = self.current_update
         return update is not None and update.present[rail_index] and update.result is None
@@ -610,10 +638,15 @@
             self.note(self.now, f"rail {'AB'[rail_index]} second pass for {duration} cycles")
         elif frame is not None:
             self.note(self.now, f"rail {'AB'[rail_index]} second pass skipped")
-        self.at(self.now + duration, 7, self.on_pass_end, update, rail_index)
+        rail.pass_end = self.now + duration
+        self.at(rail.pass_end, 7, self.on_pass_end, update, rail_index, rail.pass_end)
 
-    def on_pass_end(self, update, rail_index):
+    def on_pass_end(self, update, rail_index, end):
         rail = self.rails[rail_index]
+        if rail.pass_end != end:
+            return
+        if rail.reading is not None:
+            rail.last_read = (rail.reading[0], self.now)
         rail.reading = None
         rail.pass_pending = False
         self.release_load_wait()
--- a/tests/model/test_pass_end.py
+++ b/tests/model/test_pass_end.py
@@ -0,0 +1,125 @@
+"""Second passes that a tuser on their buffer ends"""
+
+import pytest
+
+from rpe_model import config, records
+from rpe_model.engine import CORNERS, PASS_END_BAND, PeakCache, RaceError, expected, simulate
+from test_timing import FRAME_END, events, frame, rail_settings, scenario
+
+START = 2600
+NEXT = START + FRAME_END + 1501
+ROWS = 8
+
+
+@pytest.fixture(scope="module")
+def cache():
+    return PeakCache(scenario().descriptors)
+
+
+def cut(tusers, end=60000):
+    """A whole frame on both rails, the next frame cut after ROWS rows, and the frame after it
+    on each rail at the cycle given, None for no such frame."""
+    run = scenario()
+    for rail in (0, 1):
+        frame(run, START, rail=rail)
+        frame(run, NEXT, rail=rail, rows=ROWS)
+        if tusers[rail] is not None:
+            frame(run, tusers[rail], rail=rail)
+    run.end = end
+    return run
+
+
+def frame_record(delivered):
+    return next(record for record in delivered if record.kind == records.FRAME)
+
+
+def fields(record):
+    beats = record.beats
+    return {"status": (beats[0] >> 32) & 0xFFF, "gauge": beats[1] >> 32,
+            "wear": [(beats[2] >> shift) & 0xFFFF for shift in (48, 32, 16, 0)],
+            "points": [(beats[3] >> 48) & 0x3FF, (beats[3] >> 32) & 0x3FF],
+            "crown": [(beats[3] >> 16) & 0x3FF, beats[3] & 0x3FF], "cant": beats[1] & 0xFFFFFFFF}
+
+
+def passes(cache, timing=CORNERS["nominal"]):
+    """Start and end of each rail's pass in the run without a cut."""
+    block, _ = simulate(cut((None, None)), timing, cache=cache)
+    starts = {rail: (time, int(line.split(" for ")[1].split()[0])) for time, line in block.log
+              for rail in (0, 1) if line.startswith(f"rail {'AB'[rail]} second pass for")}
+    return {rail: (start, start + length) for rail, (start, length) in starts.items()}
+
+
+def test_tuser_on_the_buffer_of_a_running_pass_ends_it(cache):
+    times = passes(cache)
+    tuser = NEXT + ROWS * 64 + 600
+    assert times[0][0] < tuser < times[0][1] - PASS_END_BAND
+    _, plain = simulate(cut((None, None)), cache=cache)
+    block, delivered = simulate(cut((tuser, None)), cache=cache)
+    assert events(block, "rail A second pass ended by tuser") == [tuser]
+    got, want = fields(frame_record(delivered)), fields(frame_record(plain))
+    assert got["status"] == want["status"] & ~((1 << 5) | (1 << 6) | (1 << 9))
+    assert got["wear"][:2] == [0, 0] and got["wear"][2:] == want["wear"][2:]
+    assert got["crown"] == [0, want["crown"][1]] and got["gauge"] == 0
+    assert got["points"] == want["points"] and got["cant"] == want["cant"]
+    pose = [record.beats for record in delivered if record.kind == records.POSE]
+    assert pose == [record.beats for record in plain if record.kind == records.POSE]
+
+
+def test_tuser_on_the_buffer_of_a_pending_pass_ends_it(cache):
+    times = passes(cache)
+    tuser = NEXT + ROWS * 64 + 600
+    assert tuser < times[1][0]
+    _, plain = simulate(cut((None, None)), cache=cache)
+    block, delivered = simulate(cut((None, tuser)), cache=cache)
+    assert events(block, "rail B pending second pass ended by tuser") == [tuser]
+    assert events(block, "rail B second pass skipped")
+    got, want = fields(frame_record(delivered)), fields(frame_record(plain))
+    assert got["status"] == want["status"] & ~((1 << 7) | (1 << 8) | (1 << 9))
+    assert got["wear"][2:] == [0, 0] and got["wear"][:2] == want["wear"][:2]
+    assert got["crown"] == [want["crown"][0], 0] and got["gauge"] == 0
+
+
+def test_ended_pass_lets_the_next_rail_begin_at_once(cache):
+    times = passes(cache)
+    tuser = NEXT + ROWS * 64 + 600
+    block, _ = simulate(cut((tuser, None)), cache=cache)
+    begun = [time for time, line in block.log if line.startswith("rail B second pass for")]
+    assert begun == [tuser + CORNERS["nominal"].pass_start]
+
+
+def test_tuser_after_the_pass_leaves_its_figures(cache):
+    times = passes(cache)
+    tuser = times[0][1] + PASS_END_BAND
+    _, plain = simulate(cut((None, None)), cache=cache)
+    block, delivered = simulate(cut((tuser, None)), cache=cache)
+    assert not events(block, "ended by tuser")
+    assert fields(frame_record(delivered)) == fields(frame_record(plain))
+
+
+@pytest.mark.parametrize("before", [PASS_END_BAND, 1, 0, -PASS_END_BAND + 1])
+def test_tuser_near_the_end_of_the_pass_is_refused(cache, before):
+    times = passes(cache)
+    with pytest.raises(RaceError):
+        simulate(cut((times[0][1] - before, None)), cache=cache)
+
+
+def test_running_and_pending_passes_end_at_every_corner(cache):
+    outcomes = []
+    for timing in CORNERS.values():
+        block, delivered = simulate(cut((NEXT + ROWS * 64 + 600, NEXT + ROWS * 64 + 500)), timing,
+                                    cache=cache)
+        assert len(events(block, "ended by tuser")) == 2
+        outcomes.append(expected(delivered))
+    assert all(outcome == outcomes[0] for outcome in outcomes)
+
+
+def test_tuser_of_a_disabled_rail_ends_its_running_pass(cache):
+    times = passes(cache)
+    tuser = NEXT + ROWS * 64 + 600
+    run = cut((tuser, None))
+    run.add_packet(times[0][0] + 100, config.rail_packet(0, rail_settings(enable=0)))
+    block, delivered = simulate(run, cache=cache)
+    disabled = events(block, "rail A disabled")
+    assert disabled and times[0][0] < disabled[0] < NEXT
+    assert events(block, "rail A second pass ended by tuser") == [tuser]
+    assert fields(frame_record(delivered))["crown"][0] == 0
