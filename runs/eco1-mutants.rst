Eco1-mutants
============

Release 1.2 counts a point record's write cycle in `row_write_cycle`, a
17-bit register in each rail memory that takes `write_cycle` at the end of a
searched row, counts on from there and holds at 131,071. None of the random
mutants of sign-off's mutants check fell on this logic, so `make
eco1-mutants` runs the bench on hand-written changes to it, one at a time,
each in a copy of the patched tree under build/eco1/mutants/. The list and
its rules are described in Write-cycle mutants (testbench cases). Every
mutant runs `cut_sweep` with the plusargs of the copy's design.json, and one
that passes goes on through the other eleven runs.

The first run of the list caught 4 of its 10 live mutants and left 6
survivors. The bench then got three new tests, which are now in the ECO's
patches, and the list got one more saturation mutant. Every live mutant is
now caught by `cut_sweep`.

Every run below was made from commit a2915f3 with the ECO's five patches
under eco/ in the working tree, not yet committed, applied by `make
eco1-sources`. Verilator 5.046 built each mutant's bench with 4 threads, and
the mutants ran one after another. The whole list took 244 s.

Verdicts
--------

.. code-block:: text

   eco1-mutants: original copy passes 12 runs
   eco1-mutants: select_stuck_row_end CAUGHT by cut_sweep, BENCH FAIL: 36 row latency (16 s)
   eco1-mutants: select_stuck_held CAUGHT by cut_sweep, BENCH FAIL: 1006 row latency (16 s)
   ...
   eco1-mutants: saturation_removed CAUGHT by cut_sweep, BENCH FAIL: 6 row latency (13 s)
   eco1-mutants: saturation_one_short CAUGHT by cut_sweep, BENCH FAIL: 6 row latency (13 s)
   eco1-mutants: saturation_on_register CAUGHT by cut_sweep, BENCH FAIL: 4 row latency (20 s)
   ...
   eco1-mutants: reset_zero EQUIVALENT, passes every run as listed (33 s)
   eco1-mutants: record_restart_at_tuser CAUGHT by cut_sweep, BENCH FAIL: 38 row latency (13 s)
   eco1-mutants: 11 caught, 1 equivalent, 0 survived, 0 broken of 12

The row latency is the largest that `cut_sweep` reports for the mutant,
leaving out held points that read 131,071.

.. list-table::
   :header-rows: 1

   * - Mutant
     - First run
     - Now
     - Row latency
   * - select_stuck_row_end
     - caught, 34 row latency
     - caught, 36 row latency
     - 20, and less than 1 across a cut
   * - select_stuck_held
     - caught, 998 row latency
     - caught, 1006 row latency
     - 131,008
   * - select_short_row_dropped
     - survived
     - caught, 2 row latency
     - 20
   * - row_end_plus_one
     - survived
     - caught, 1010 row latency
     - 21
   * - row_end_minus_one
     - survived
     - caught, 1006 row latency
     - 19
   * - saturation_removed
     - survived
     - caught, 6 row latency
     - 20
   * - saturation_one_short
     - survived
     - caught, 6 row latency
     - 20
   * - saturation_on_register
     - not listed
     - caught, 4 row latency
     - 20
   * - increment_dropped
     - survived
     - caught, 1008 row latency
     - 2
   * - increment_two
     - caught, 998 row latency
     - caught, 1006 row latency
     - 38
   * - reset_zero
     - equivalent, passes
     - equivalent, passes
     - 20
   * - record_restart_at_tuser
     - caught, 36 row latency
     - caught, 38 row latency
     - 20, and less than 1 across a cut

`select_stuck_row_end` gives 36 errors where release 1.1 gives 38, because
its count lags `write_cycle` by one cycle after a `tuser`, and a point
written in that cycle still gets the cut frame's count. A mutant that is
off by a few cycles passes the held points of frame 37, because they read
131,071 either way, so it reports 4 or 6 fewer errors than it has point
records.

New tests
---------

The bench checked that a row latency lies between 1 and 32, so a count that
is off by a few cycles passed. `row_end_plus_one` and `row_end_minus_one`
give 21 and 19, and `increment_dropped` gives 2, the cycles from the row's
last beat to its end at the rail memory. Both releases write every point 20
cycles after its row's last beat, so the bench now takes `+row_latency=N`,
which fails the run unless every point record's latency is exactly N, and
design.json runs `cut_sweep` with `+row_latency=20`.

`select_short_row_dropped` lets the end of a row too short to be searched
load the count. Inside one frame that load gives the value that the count
already holds, so the mutant shows only when a `tuser` cuts a frame and the
next frame's first row ends short before the cut frame's point is written.
`cut_sweep` now cuts frame 35 1 cycle after its last beat by frame 36, whose
row 0 has 16 beats and ends 4 cycles before the point of frame 35's row 3 is
written. The mutant then fails with:

.. code-block:: text

   ERROR row latency: cycle 12116: rail A frame 35 row 3 written at cycle 19, row ended at cycle 255: latency -236 is outside 1 to 32
   ERROR row latency: cycle 12124: rail B frame 35 row 3 written at cycle 19, row ended at cycle 255: latency -236 is outside 1 to 32
   BENCH FAIL: 2 row latency

The saturation mutants differ from the patched RTL only when a point is
written after cycle 131,071 of its frame. The bench camera delivered rows
back to back, at most one idle cycle in eight, so its longest frame was about
37,450 cycles. The RPE interface specification (Point record) now says that
the write cycle holds at 131,071, and the camera takes a pause before a
chosen row (flag bit 4, in units of 16 cycles). `cut_sweep` pauses both
cameras for 130,928 cycles before row 1 of frame 37, so that row 1 ends at
cycle 131,055 and its point is written at 131,075, while rows 2 and 3 end
after 131,071. For a row that ends at cycle 131,039 or later the bench
expects the row's end plus the latency, or 131,071 when that is larger, and
`+held_points=6` fails the run unless it checks exactly those six records.
The two mutants fail with:

.. code-block:: text

   ERROR row latency: cycle 144880: rail A frame 37 row 1 written at cycle 3, row ended at cycle 131055: latency 1 to 32 with the count held at 131071 gives 131056 or more
   ERROR row latency: cycle 144944: rail A frame 37 row 2 written at cycle 17, row ended at cycle 131119: latency 1 to 32 with the count held at 131071 gives 131071 or more

   ERROR row latency: cycle 144880: rail A frame 37 row 1 written at cycle 131070, row ended at cycle 131055: latency 20 of +row_latency with the count held at 131071 gives 131071
   ERROR row latency: cycle 144944: rail A frame 37 row 2 written at cycle 17, row ended at cycle 131119: latency 1 to 32 with the count held at 131071 gives 131071 or more

Row 1 tells the two mutants apart from the patched RTL as the count passes
131,070 and 131,071 between the row's end and its point, and rows 2 and 3
as the count is loaded with 131,071. `saturation_on_register` tests the
register instead of the value that it takes, so the first row end after the
count has held at 131,071 (the first row after reset, and row 0 of frame 38
after the pause) loads one cycle short. It fails on those 4 records with
`latency 19 is not the 20 of +row_latency`.

Equivalent mutant
-----------------

`reset_zero` resets the count to 0. The count is read only at a point
write, which follows a searched row's end after the same core reset, and
that row end loads the count, so the reset value never reaches a record
(Write-cycle mutants, Equivalent mutants). The argument was made from the
RTL and not with a formal tool. The mutant passes every run.

Bad input
---------

A list in build/eco1/mutants-bad/ holds `reset_zero` as a live mutant, a
change whose text occurs twice, one whose text does not occur, one that
does not build, and `increment_two` listed as equivalent. On the current
patches the target fails as it must:

.. code-block:: text

   eco1-mutants: reset_zero SURVIVED every run (26 s)
   eco1-mutants: short_row_both ERROR, the change applies 2 times, not once
   eco1-mutants: increment_three ERROR, the change applies 0 times, not once
   eco1-mutants: select_typo ERROR, cut_sweep ended without a verdict: run_bench: build failed, see build/tb/build.log
   eco1-mutants: increment_two ERROR, listed as equivalent but caught by cut_sweep, BENCH FAIL: 1006 row latency
   eco1-mutants: 0 caught, 0 equivalent, 1 survived, 4 broken of 5
   make: *** [flow/eco1_bench.mk:102: eco1-mutants] Error 1

Rail memory unit testbench
--------------------------

The rail memory's unit testbench expected release 1.1's write cycle. Built
with the patched rail memory it ended with 48 record errors, of which it
printed the first 19, all in bits 33:17. Its random traffic wrote points
without a searched row end before them, which the block never does, and
after a later `tuser` it expected a count from that `tuser` instead of
from the tuser of the frame in the record. eco/unit.patch makes it expect
the new rule, writes no point before the first searched row end, and adds
a long frame whose rows end shortly before and after the count holds. It
passes on the patched RTL, fails on release 1.1's with 30 errors, and fails
on `saturation_removed` and `saturation_one_short` with 3 errors each
(Eco1-bench, Rail memory unit testbench). The other mutants were not run on
the unit testbench.

Commands
--------

.. code-block:: sh

   make eco1-mutants
   make eco1-mutants ECO1_MUTANTS=saturation_on_register
   make eco1-mutants ECO1_MUTANT_LIST=$PWD/build/eco1/mutants-bad/mutants.txt \
     ECO1_MUTANT_DIR=$PWD/build/eco1/mutants-bad/run

Not run
-------

Sign-off's mutants check was not run on release 1.2. `cut_twice` was not run
on any mutant, and the gate-level netlists were not mutated.
