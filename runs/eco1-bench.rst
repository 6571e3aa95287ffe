Eco1-bench
==========

Release 1.2 counts the write cycle of a point record from the `tuser` beat
that started the frame whose number the record carries (RPE interface
specification, Point record, and its Release 1.1 erratum). This record
shows the bench run `cut_sweep`, which is written for that rule, failing on
release 1.1's RTL and passing on the patched RTL of release 1.2, with the
other eleven runs. It also shows that every record of the sweep is the same
in both releases outside bits 33:17 of the point records. A further run,
`cut_twice`, fails on both releases because of a fault in the sums that
release 1.2 leaves in.

Every run below was made from commit 5848b58 with the patches eco/bench.patch,
eco/cases.patch, eco/model.patch and eco/rtl.patch in the working tree, not
yet committed, applied by `make eco1-sources` to the copy in
build/eco1/src/. Verilator 5.046 built the bench with 4 threads, and the
generator ran on Python 3.11.7.

The run
-------

Both cameras deliver frames of 4 rows, camera B 8 cycles behind camera A,
with the stripe in every row and tracing on. The next `tuser` cuts each
frame 1, 2, and so on up to 33 cycles after the last beat of its row 3, so
that it comes before, in and after the cycle in which the point of row 3 is
written (20 cycles after the row's last beat). Frame 33 is then cut 3 cycles
after its last beat by frame 34, which the next `tuser` cuts 5 cycles later,
after 5 beats of its row 0: a double cut 8 cycles after the row's last
beat, before its point is written. Frame 35 has 4 rows, and after 1,500
cycles frame 36 is whole on both rails and takes part in an update, so that
the run also sends a pose record and a frame record. The run is 56,871
cycles long and sends 1 frame record, 1 pose record and 501 and 497 point
records.

The bench counts a point record as across a cut when its row ended at most
32 cycles before the `tuser` that cut its frame, whether the record arrives
before or after that `tuser`. The run has 33 such cuts on each rail (1 to
32 cycles and the double cut; the cut at 33 cycles comes after any write
that the 32-cycle bound allows), and design.json runs it with
`+cut_points=66`, so that the run fails unless the row latency of all 66 is
checked.

Release 1.1
-----------

`make eco1-bench-frozen` runs `cut_sweep` with the patched bench and cases
on rtl/ as it is. The run fails with row-latency errors alone, which is
what the target requires:

.. code-block:: text

   FAIL cut_sweep                   0.7 s  BENCH FAIL: 36 row latency (exit 0), see build/tb/cut_sweep.log

The log (build/eco1/bench-frozen/build/tb/cut_sweep.log) prints the first
12 errors of the class and counts the rest:

.. code-block:: text

   ERROR row latency: cycle 2877: rail A frame 0 row 3 written at cycle 19, row ended at cycle 255: latency -236 is outside 1 to 32
   ERROR row latency: cycle 2885: rail B frame 0 row 3 written at cycle 19, row ended at cycle 255: latency -236 is outside 1 to 32
   ERROR row latency: cycle 3133: rail A frame 1 row 3 written at cycle 18, row ended at cycle 255: latency -237 is outside 1 to 32
   ERROR row latency: cycle 3141: rail B frame 1 row 3 written at cycle 18, row ended at cycle 255: latency -237 is outside 1 to 32
   ERROR row latency: cycle 3390: rail A frame 2 row 3 written at cycle 17, row ended at cycle 255: latency -238 is outside 1 to 32
   ERROR row latency: cycle 3398: rail B frame 2 row 3 written at cycle 17, row ended at cycle 255: latency -238 is outside 1 to 32
   ERROR row latency: cycle 3648: rail A frame 3 row 3 written at cycle 16, row ended at cycle 255: latency -239 is outside 1 to 32
   ERROR row latency: cycle 3656: rail B frame 3 row 3 written at cycle 16, row ended at cycle 255: latency -239 is outside 1 to 32
   ERROR row latency: cycle 3907: rail A frame 4 row 3 written at cycle 15, row ended at cycle 255: latency -240 is outside 1 to 32
   ERROR row latency: cycle 3915: rail B frame 4 row 3 written at cycle 15, row ended at cycle 255: latency -240 is outside 1 to 32
   ERROR row latency: cycle 4167: rail A frame 5 row 3 written at cycle 14, row ended at cycle 255: latency -241 is outside 1 to 32
   ERROR row latency: cycle 4175: rail B frame 5 row 3 written at cycle 14, row ended at cycle 255: latency -241 is outside 1 to 32
   ERROR row latency: further errors of this class are counted only
   FIGURE cut_points 66
   BENCH FAIL: 36 row latency

The 36 records are those of row 3 of frames 0 to 16 and of frame 33 on
each rail, that is the cuts of 1 to 17 cycles and the double cut.
Release 1.1 writes them with a write cycle of 19 down to 3 (12 for the
double cut), counted from the `tuser` that cut the frame, where release 1.2
writes 275, which is the row's end at cycle 255 plus 20. The cuts of 18
cycles and later give the same write cycle in both releases.

Both releases compared
----------------------

`make compare-records` runs `cut_sweep` with `+print_records` on release
1.1's RTL and on the patched RTL, and compares the two logs
(build/eco1/bench-compare/release-1.1.log and release-1.2.log) with
`scripts/compare_records.py --list`:

.. code-block:: text

   compare_records: .../release-1.1.log: BENCH FAIL: 36 row latency
   compare_records: .../release-1.2.log: BENCH PASS
   compare_records: 1 frame, 1 pose, 501 point_a, 497 point_b records in .../release-1.1.log
   compare_records: 36 point records differ in bits 33:17 alone
   compare_records: point_a record 3, row 3 of frame 0: write cycle 19 against 275
   ...
   compare_records: point_b record 135, row 3 of frame 33: write cycle 12 against 275
   compare_records: PASS, every record is equal outside bits 33:17 of the point records

`make test-compare-records` compares each log of
tests/cases/compare_records_bad/ with its reference log in both orders (17
comparisons). The comparison passes on bits 33 and 17 of a point record and
fails on bit 34, on bit 16, on bit 20 of a frame record, on a missing
record, on a gap in a kind's indices, on an unreadable RECORD line and on a
log without a `BENCH` line. With a copy of the comparison whose mask leaves
out bits 34:17, one bit too many
(build/eco1/bench-compare-test/compare_records_wide.py, passed as
`COMPARE_RECORDS`), the test fails: `2 of 17 comparisons went wrong`, both
on the column bit.

Release 1.2
-----------

`make eco1-bench` runs all twelve runs on the patched copy:

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Figures
   * - workload
     - 1.3
     - profiles_per_s 3443, row_latency_cycles 20, window_latency_cycles 639
   * - core_reset
     - 0.9
     - row_latency_cycles 20, window_latency_cycles 639
   * - fabric_reset
     - 0.8
     - row_latency_cycles 20, window_latency_cycles 676
   * - hidden_stripe
     - 1.0
     - profiles_per_s 2295, row_latency_cycles 20, window_latency_cycles 767
   * - profile_load
     - 0.8
     - profiles_per_s 2957, row_latency_cycles 20, window_latency_cycles 639
   * - skew
     - 1.1
     - profiles_per_s 3435, row_latency_cycles 20, window_latency_cycles 701
   * - absent_rail
     - 1.0
     - profiles_per_s 3443, row_latency_cycles 20, window_latency_cycles 701
   * - host_backlog
     - 0.9
     - row_latency_cycles 20, window_latency_cycles 639
   * - cut_frame
     - 1.0
     - profiles_per_s 4309, row_latency_cycles 20, cut_points 1, window_latency_cycles 657
   * - negative_pivot
     - 0.4
     - row_latency_cycles 20, window_latency_cycles 639
   * - gauge_bands
     - 0.7
     - profiles_per_s 3443, row_latency_cycles 20, window_latency_cycles 639
   * - cut_sweep
     - 0.6
     - profiles_per_s 386383, row_latency_cycles 20, cut_points 66, window_latency_cycles 647

All twelve pass, with 11.0 s of simulation together against the bound of
40 s, and cam_stall_cycles is 0 in every run. The sweep's profile rate
counts one frame record against 37 short frames and means nothing; sign-off
takes bench_profiles_per_s from the workload run. Run by hand from the
repository root, with the plusargs of build/eco1/design.json (which add
`+cases=build/eco1/src/tests/cases/`) and `+period_ns=8.474`, as sign-off
runs them, the same twelve runs pass in 10.8 s together. Without `+cases`
from the root, cut_sweep ends with `BENCH FAIL: 8 setup`, because
tests/cases/cut_sweep/ is not in the frozen tree. With `+cut_points=65` it
ends with `BENCH FAIL: 1 row latency`.

In the copy, `python3 -m pytest tests/model` passes (91 tests), which
regenerates every case and compares it with the patched cases, and
`model/generate_cases.py cut_sweep` writes the same bytes again. The
generator refuses the run when a cut frame's row 3 has no point record:
with rail B's trace off it stops with `ValueError: cut_sweep: rail B frame
0 has no point record of row 3`.

A fault outside the sweep
-------------------------

The frame after the double cut is short in `cut_sweep`, because with a
whole frame there the run fails on both releases. The run `cut_twice` keeps
that case as a standing test. Both cameras deliver one frame of 4 rows,
camera B 8 cycles behind camera A. The next `tuser` cuts it 3 cycles after
its last beat, and the frame of one row that it starts is cut 5 cycles later
by a whole frame (frame 2 of each rail), which takes part in update 0. The
run is 46,139 cycles long and sends 1 frame record, 1 pose record and 365
and 361 point records. It uses the frame descriptors of `cut_sweep`, and its
expected pose and frame records are those of `cut_sweep`.

Each rail's first pass adds the point of row 3 of frame 0 to the sums of
frame 2, which the RPE specification forbids (sections Point buffers and
Residual unit). Frames 0 and 2 write the same point buffer, and the point
leaves the network after the second `tuser`, so the first pass takes it as
a point of frame 2. Release 1.2 must not change the sums, so the fault is
not fixed. `cut_twice` is a listed miss, and its figures.txt says that it
fails on both releases and why. It is not among the plusargs of
design.json, because sign-off allows twelve runs and there are twelve.

`make eco1-bench-cut-twice` runs it on the patched copy, prints its errors
and verdict, and exits with the bench's status, so the target fails while
the fault stands:

.. code-block:: text

   FAIL cut_twice                   0.8 s  BENCH FAIL: 2 record mismatch (exit 0), see build/tb/cut_twice.log
   ERROR record mismatch: cycle 36283: pose record 0 differs: x0 got 0xfffff22e expected 0xfffff204; x1 got 0x55a expected 0x524; x2 got 0x1419 expected 0x144c;
   ERROR record mismatch: cycle 42452: frame record 0 differs: cant got 0x22832 expected 0x22898; A points got 0x16a expected 0x169; B points got 0x15d expected 0x15c;
   BENCH FAIL: 2 record mismatch
   make: *** [flow/eco1_bench.mk:28: eco1-bench-cut-twice] Error 1

On release 1.1's RTL, in the copy that `make eco1-frozen-copy` writes, the
same two record mismatches come with the row-latency errors that release
1.2 corrects:

.. code-block:: text

   ERROR row latency: cycle 2877: rail A frame 0 row 3 written at cycle 12, row ended at cycle 255: latency -243 is outside 1 to 32
   ERROR row latency: cycle 2885: rail B frame 0 row 3 written at cycle 12, row ended at cycle 255: latency -243 is outside 1 to 32
   BENCH FAIL: 2 record mismatch, 2 row latency

.. list-table::
   :header-rows: 1

   * - Field
     - Expected
     - Both releases
   * - Pose record x0
     - 0xfffff204
     - 0xfffff22e
   * - Pose record x1
     - 0x524
     - 0x55a
   * - Pose record x2
     - 0x144c
     - 0x1419
   * - Frame record cant
     - 0x22898
     - 0x22832
   * - Frame record A points
     - 361
     - 362
   * - Frame record B points
     - 348
     - 349

With `cut_twice` in eco/model.patch and eco/cases.patch, `make eco1-sources`
applies all four patches, `python3 -m pytest tests/model` still passes in
the copy (91 tests), and `make eco1-bench` still passes all twelve runs, in
12.7 s of simulation. These runs were limited to 2 CPUs and shared the
machine with a layout run, so their times are not comparable with the table
above.

Commands
--------

.. code-block:: sh

   make eco1-bench
   make eco1-bench-frozen
   make compare-records
   make test-compare-records
   sed 's/WRITE_CYCLE = 0x1FFFF << 17/WRITE_CYCLE = 0x3FFFF << 17/' scripts/compare_records.py \
     > build/eco1/bench-compare-test/compare_records_wide.py
   make test-compare-records COMPARE_RECORDS="python3 build/eco1/bench-compare-test/compare_records_wide.py"
   cd build/eco1/src && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/model
   build/eco1/src/build/tb/Vrpe_tb +test=cut_sweep +cut_points=65 +cases=build/eco1/src/tests/cases +period_ns=8.474
   make eco1-bench-cut-twice
   make eco1-frozen-copy
   cd build/eco1/bench-frozen && tests/run_bench.sh cut_twice

Sign-off's bench check (`signoff run ... --only bench`) was not run on the
ECO's design description.
