Eco1-bench
==========

Release 1.2 counts the write cycle of a point record from the `tuser` beat
that started the frame whose number the record carries, up to 131,071, where
it holds (RPE interface specification, Point record, and its Release 1.1
erratum). This record shows the bench run `cut_sweep`, which is written for
that rule, failing on release 1.1's RTL and passing on the patched RTL of
release 1.2, with the other eleven runs. It also shows that every record of
the sweep is the same in both releases outside bits 33:17 of the point
records, and that the rail memory's unit testbench follows the new rule. A
further run, `cut_twice`, fails on both releases because of a fault in the
sums that release 1.2 leaves in.

Every run below was made from commit a2915f3 with the five patches under
eco/ as they stand in the working tree, not yet committed, applied by `make
eco1-sources` to the copy in build/eco1/src/. Against the first version of
this record, eco/bench.patch, eco/cases.patch and eco/model.patch take in
the exact row latency, the cut by a short row and the camera pause described
below, and eco/unit.patch is new. Verilator 5.046 built the bench with 4
threads, and the generator ran on Python 3.11.7.

The run
-------

Both cameras deliver frames of 4 rows, camera B 8 cycles behind camera A,
with the stripe in every row and tracing on. The next `tuser` cuts each
frame 1, 2, and so on up to 33 cycles after the last beat of its row 3, so
that it comes before, in and after the cycle in which the point of row 3 is
written (20 cycles after the row's last beat). Frame 33 is then cut 3 cycles
after its last beat by frame 34, which the next `tuser` cuts 5 cycles later,
after 5 beats of its row 0. This double cut comes 8 cycles after the row's
last beat, before its point is written.

Frame 35 is cut 1 cycle after its last beat by frame 36, whose row 0 has 16
beats and so is too short to be searched. That row ends 16 cycles after frame
35's last beat, 4 cycles before the point of frame 35's row 3 is written.
After 1,500 cycles of blanking, both cameras deliver frame 37 with `tvalid`
held low for 130,928 cycles before row 1 (camera flag bit 4). Its rows 1, 2
and 3 end at cycles 131,055, 131,119 and 131,183 of the frame, so all three
points are written after the write cycle has reached 131,071. After another
1,500 cycles frame 38 is whole on both rails and takes part in an update, so
that the run also sends a pose record and a frame record. The run is 189,763
cycles long and sends 1 frame record, 1 pose record and 508 and 504 point
records.

The bench counts a point record as across a cut when its row ended at most
32 cycles before the `tuser` that cut its frame, whether the record arrives
before or after that `tuser`. The run has 34 such cuts on each rail (1 to
32 cycles, the double cut and the cut by the short row; the cut at 33 cycles
comes after any write that the 32-cycle bound allows). A row that ends at
cycle 131,039 or later of its frame is a held point, whose write cycle can
read 131,071. For such a row the bench expects the row's end plus the
latency, or 131,071 when that is larger (RPE testbench, Checks). design.json
runs the sweep with `+cut_points=68 +row_latency=20 +held_points=6`, so the
run fails unless all 68 cuts and all 6 held points are checked, and unless
every point record reads exactly 20 cycles after its row's end, or 131,071.

Release 1.1
-----------

`make eco1-bench-frozen` runs `cut_sweep` with the patched bench and cases
on rtl/ as it is. The run fails with row-latency errors alone, which is
what the target requires:

.. code-block:: text

   FAIL cut_sweep                   1.7 s  BENCH FAIL: 38 row latency (exit 0), see build/tb/cut_sweep.log
   eco1-bench-frozen: the sweep fails on release 1.1's RTL as it must (BENCH FAIL: 38 row latency), see .../build/eco1/bench-frozen/build/tb/cut_sweep.log

The log prints the first 12 errors of the class and counts the rest:

.. code-block:: text

   ERROR row latency: cycle 2877: rail A frame 0 row 3 written at cycle 19, row ended at cycle 255: latency -236 is outside 1 to 32
   ERROR row latency: cycle 2885: rail B frame 0 row 3 written at cycle 19, row ended at cycle 255: latency -236 is outside 1 to 32
   ...
   ERROR row latency: cycle 4175: rail B frame 5 row 3 written at cycle 14, row ended at cycle 255: latency -241 is outside 1 to 32
   ERROR row latency: further errors of this class are counted only
   FIGURE cut_points 68
   FIGURE held_points 6
   BENCH FAIL: 38 row latency

The 38 records are those of row 3 of frames 0 to 16, 33 and 35 on each rail,
that is the cuts of 1 to 17 cycles, the double cut and the cut by the short
row. Release 1.1 writes them with a write cycle of 19 down to 3 (12 for the
double cut, 19 for the cut by the short row), counted from the `tuser` that
cut the frame, where release 1.2 writes 275, which is the row's end at
cycle 255 plus 20. The cuts of 18 cycles and later give the same write cycle
in both releases. Release 1.1's count also holds at 131,071, so the 6 held
points of frame 37 pass on both releases.

.. list-table::
   :header-rows: 1

   * - Figure
     - First version
     - Now
   * - Cuts checked (`+cut_points`)
     - 66
     - 68
   * - Held points checked (`+held_points`)
     - none
     - 6
   * - Row latency required
     - 1 to 32
     - exactly 20, or 131,071 when held
   * - Run length (cycles)
     - 56,871
     - 189,763
   * - Point records, rail A and rail B
     - 501 and 497
     - 508 and 504
   * - Release 1.1's row-latency errors
     - 36
     - 38

Both releases compared
----------------------

`make compare-records` runs `cut_sweep` with `+print_records` on release
1.1's RTL and on the patched RTL, and compares the two logs
(build/eco1/bench-compare/release-1.1.log and release-1.2.log) with
`scripts/compare_records.py --list`:

.. code-block:: text

   compare_records: .../release-1.1.log: BENCH FAIL: 38 row latency
   compare_records: .../release-1.2.log: BENCH PASS
   compare_records: 1 frame, 1 pose, 508 point_a, 504 point_b records in .../release-1.1.log
   compare_records: 38 point records differ in bits 33:17 alone
   compare_records: point_a record 3, row 3 of frame 0: write cycle 19 against 275
   ...
   compare_records: point_a record 139, row 3 of frame 35: write cycle 19 against 275
   ...
   compare_records: point_b record 139, row 3 of frame 35: write cycle 19 against 275
   compare_records: PASS, every record is equal outside bits 33:17 of the point records

`make test-compare-records` compares each log of
tests/cases/compare_records_bad/ with its reference log in both orders and
ends with `all 17 comparisons gave the expected outcome`. The comparison
passes on bits 33 and 17 of a point record and fails on bit 34, on bit 16,
on bit 20 of a frame record, on a missing record, on a gap in a kind's
indices, on an unreadable RECORD line and on a log without a `BENCH` line.
With a copy of the comparison whose mask leaves out bits 34:17, one bit too
many (build/eco1/bench-compare-test/compare_records_wide.py, passed as
`COMPARE_RECORDS`), the test fails with `2 of 17 comparisons went wrong`.

Release 1.2
-----------

`make eco1-bench` runs all twelve runs on the patched copy. Every run
prints `cam_stall_cycles 0` as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Figures
   * - workload
     - 1.1
     - profiles_per_s 3443, row_latency_cycles 20, window_latency_cycles 639
   * - core_reset
     - 0.8
     - row_latency_cycles 20, window_latency_cycles 639
   * - fabric_reset
     - 0.9
     - row_latency_cycles 20, window_latency_cycles 676
   * - hidden_stripe
     - 1.0
     - profiles_per_s 2295, row_latency_cycles 20, window_latency_cycles 767
   * - profile_load
     - 0.7
     - profiles_per_s 2957, row_latency_cycles 20, window_latency_cycles 639
   * - skew
     - 1.0
     - profiles_per_s 3435, row_latency_cycles 20, window_latency_cycles 701
   * - absent_rail
     - 1.1
     - profiles_per_s 3443, row_latency_cycles 20, window_latency_cycles 701
   * - host_backlog
     - 0.8
     - row_latency_cycles 20, window_latency_cycles 639
   * - cut_frame
     - 0.9
     - profiles_per_s 4309, row_latency_cycles 20, cut_points 1, window_latency_cycles 657
   * - negative_pivot
     - 0.4
     - row_latency_cycles 20, window_latency_cycles 639
   * - gauge_bands
     - 0.7
     - profiles_per_s 3443, row_latency_cycles 20, window_latency_cycles 639
   * - cut_sweep
     - 1.7
     - profiles_per_s 31165, row_latency_cycles 20, cut_points 68, held_points 6, window_latency_cycles 647

All twelve pass, with 11.6 s of simulation together against the bound of
40 s. `cut_sweep` is 132,892 cycles longer than in the first version of
this record, almost all of it the camera pause, and still runs in under 2 s.
The sweep's profile rate counts one frame record against many short frames
and means nothing, and sign-off takes bench_profiles_per_s from the workload
run. Run by hand from the repository root, with the
plusargs of build/eco1/design.json (which add
`+cases=build/eco1/src/tests/cases/`) and `+period_ns=8.474`, as sign-off
runs them one after another in a shell loop, the same twelve runs pass in
14.1 s together. The record of frame 37 on each rail reads 83 for row 0 and
131,071 for rows 1 to 3 with `+print_records`.

Each of the sweep's own checks was seen to fail once:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - `+cut_points=67`
     - `BENCH FAIL: 1 row latency`, 68 cuts checked, not 67
   * - `+row_latency=21`
     - `BENCH FAIL: 1006 row latency`, every point record but the 6 held
       ones, beginning with `latency 20 is not the 21 of +row_latency`
   * - `+held_points=5`
     - `BENCH FAIL: 1 row latency`, 6 held points checked, not 5
   * - the count wrapping at 131,071 (`saturation_removed`)
     - `BENCH FAIL: 6 row latency`, beginning with `rail A frame 37 row 1
       written at cycle 3, row ended at cycle 131055: latency 1 to 32 with
       the count held at 131071 gives 131056 or more`
   * - the count holding at 131,070 (`saturation_one_short`)
     - `BENCH FAIL: 6 row latency`, beginning with `rail A frame 37 row 1
       written at cycle 131070, row ended at cycle 131055: latency 20 of
       +row_latency with the count held at 131071 gives 131071`
   * - a schedule with the pause before row 0
     - `ERROR setup: camera A: a pause before row 0 would move the tuser
       beat`, and the run fails
   * - the generator with the stripe hidden in row 2 of frame 37
     - `ValueError: cut_sweep: rail A frame 37 has no point record of row 2`
   * - the model with the pause left out of its row ends
     - 2 of the 8 tests of the camera pause fail

In the copy, `python3 -m pytest tests/model` passes (99 tests, 8 of them
for the camera pause), which regenerates every case and compares it with the
patched cases, and `model/generate_cases.py cut_sweep cut_twice` writes the
same bytes again. `make eco1-sources` applies all five patches cleanly, and
patches written again from release 1.1's tree and the copy are the same
bytes.

Rail memory unit testbench
--------------------------

The unit testbench of the rail memory (run by tests/unit/run_resid.sh) now
expects the write cycle of each point record to count from the `tuser` of
the frame in the record and to hold at 131,071. It writes no point before
the first searched row end after reset, as the point network never does,
and adds a frame whose rows end 131,033, 131,059, 131,110 and 131,161 edges
after its `tuser`. The first version of the testbench, built with the
patched rail memory, ended with 48 record errors (only the first 19 are
printed). With eco/unit.patch:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 1.2 (patched copy)
     - `333981 checks, 0 errors`, `1 passed, 0 failed`, 3 held write
       cycles
   * - release 1.1 (`RTL_DIR=rtl`)
     - `333981 checks, 30 errors`, `0 passed, 1 failed`, for example
       `record 3960101000280000, expected 3960101017a40000` (write cycle 20
       against 3,026)
   * - `saturation_removed`
     - 3 errors
   * - `saturation_one_short`
     - 3 errors

The residual testbench and its model check, which the same script runs, pass
on both releases. With the long frame shortened to 1,000 cycles, the
testbench fails with `no write cycle held at its last count`.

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

   FAIL cut_twice                   0.4 s  BENCH FAIL: 2 record mismatch (exit 0), see build/tb/cut_twice.log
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

Commands
--------

.. code-block:: sh

   make eco1-sources
   make eco1-bench
   make eco1-bench-frozen
   make compare-records
   make test-compare-records
   sed 's/WRITE_CYCLE = 0x1FFFF << 17/WRITE_CYCLE = 0x3FFFF << 17/' scripts/compare_records.py \
     > build/eco1/bench-compare-test/compare_records_wide.py
   make test-compare-records COMPARE_RECORDS="python3 build/eco1/bench-compare-test/compare_records_wide.py"
   cd build/eco1/src && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/model
   cd build/eco1/src && python3 model/generate_cases.py cut_sweep cut_twice
   build/eco1/src/build/tb/Vrpe_tb +test=cut_sweep +cut_points=67 +row_latency=20 +held_points=6 \
     +cases=build/eco1/src/tests/cases +period_ns=8.474
   cd build/eco1/src && tests/unit/run_resid.sh
   cd build/eco1/src && UNIT_WORK=$PWD/../fold/unit-release-1.1 RTL_DIR=$PWD/../../../rtl tests/unit/run_resid.sh
   make eco1-bench-cut-twice
   cd build/eco1/bench-frozen && tests/run_bench.sh cut_twice

Not run
-------

Sign-off's bench check (`signoff run ... --only bench`) and its gate-level
simulation were not run on the ECO's design description or netlist with
these patches. The bad inputs in the tables above were made by hand in
scratch copies under build/eco1/fold/, apart from the two saturation
mutants, which `make eco1-mutants` also runs, so they are not standing
tests. The
specification's data flow still says that rows follow each other with no
gap, while the interface specification allows the pause that the sweep
uses, and this was not reconciled.

Release 1.1's netlists
----------------------

`make eco1-gates-frozen NUM_CORES=4` ran sign-off's gate simulation of the patched bench on
release 1.1's synthesised netlist and on its final netlist (the variant `eco` of run eco1-4's
build). Eleven runs passed on both netlists, and `cut_sweep` failed on both, from every start,
with row-latency errors alone::

  FAIL  gatesim      22 of 24 items passed, 170 s
        fail synth/test=cut_sweep,cut_points=68,row_latency=20,held_points=6,cases=: fails from seed1, seed2, seed3, ones: BENCH FAIL: 38 row latency
        fail final/test=cut_sweep,cut_points=68,row_latency=20,held_points=6,cases=: fails from seed1, seed2, seed3, ones: BENCH FAIL: 38 row latency
  ERROR row latency: cycle 2885: rail B frame 0 row 3 written at cycle 19, row ended at cycle 255: latency -236 is outside 1 to 32

The ECO's own netlists pass every run in sign-off's gatesim check of run eco1-4 (24 of 24).
