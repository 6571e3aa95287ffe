Release-1.4
===========

Run release-1.4 is the release run of version 1.4: one `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of commit 0cbc35a
with `build/` empty, started at 09:42:17 on 2026-12-25 and ended at
13:38:46 with exit code 0 (3:56:29, measured by `time`). Beside it ran sign-off's function
checks and the hand-written mutants on later commits, three local CI runs
and, until 11:30, the simulations of the mutant tests, so the machine's
load was 12 to 20 for most of the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
   * - Flow to GDS (`base`)
     - 11:46:09
     - 2:03:52
   * - Sign-off's parasitics, both repair rounds, finish and GDS (`eco`)
     - 12:55:12
     - 1:09:03
   * - Whole sign-off run at level `rpe`, own checks, views, view
       comparison and their tests (`make signoff-rpe`)
     - 13:38:46
     - 43:34

Result
------

Sign-off ended in SIGNOFF PASS, and every project check that follows it
passed (`make signoff` exit 0)::

  SIGNOFF PASS rpe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

`lock` is not applicable because the run's checkout has no copy of the
locked files beside it; on the working checkout `signoff lock` passes with
0 of 7 locked files changed. `record` wrote 17 figures into
runs/signoff.csv. They equal run full-2's to the last digit (setup
+0.598024 ns slow, hold +0.039073 ns fast, power 42.0395 mW, clock power
13.4274 mW, cell area 1,170,904.896 um2, 56,586 cells in synthesis), and
the file loses only the two figures that the held bench does not make
(`bench_cut_points`, `bench_held_points`). The project's own checks gave
the same results as in full-2: `check-floorplan` 0 misses, `scan-check`
every chain shifted (1,375 flip-flops on each `clk_core` chain, 586 on
chain 7), `clock-report` `clk_core` skew 0.182 ns over 9,625 registers and
`clk_fabric` 0.086 ns over 586, the four-state reset check, the views and
their comparison (every figure within 0.005 ns at each corner), and the
tests of the clock report, views and view comparison on planted faults.

The databases repeat run full-2's byte for byte (MD5), so every layout
figure of full-2 (runs/full-2.rst) is release 1.4's:

.. list-table::
   :header-rows: 1

   * - Database
     - Against
     - Result
   * - `1_synth.odb` to `5_2_route.odb` of `base`
     - run full-2 (the `.odb` digests that the flow prints after each
       stage)
     - identical, except `5_1_grt.odb`, whose digest differs while its log
       is the same line for line apart from the folder names;
       `5_2_route.odb` after it is identical again
   * - `6_final.odb` of `base`, `6_0_eco.odb` and `6_final.odb` of `eco`,
       `6_final.gds` of `eco`
     - run full-2
     - identical (`6_final.odb` of `eco` 1bda21866cc98e50058f2375d250975d); the GDS differs only as a stream written at another time, from the same database

Sign-off's bench
----------------

From this release, sign-off's bench is the testbench of release 1.1, held
fixed in tb/, and the cases fit it. Its twelve runs are those of
design.json at 0cbc35a. The runs that need a core reset pulse between clock
edges, a camera pause or a ring of eight frames (offset_step, reset_pulse,
cut_sweep) run on the extended testbench of tests/bench/, in `make
bench-ext` and CI, and were not run on the netlists. On release 1.3's RTL
and netlists the held bench fails hidden_stripe, profile_load, cut_frame
and negative_pivot (runs/release-1.4-held-bench-1.3.txt), and the extended
bench fails offset_step, reset_pulse and core_reset on that RTL.

Function checks at 231481d (function-1.4)
-----------------------------------------

Commit 231481d adds tests for two of the release run's mutant survivors
(rail B's row pitch bit 14 in `profile_load`, and bit 5 of rail B's row
frame number in a new phase of `cut_twice`), with the RTL unchanged.
`signoff run signoff/rpe.toml --only lock,design,bench,coverage,mutants -j
3` there passed every check (17:26, beside this run)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 118 s
  PASS  coverage     3 of 3 items passed, 119 s
  PASS  mutants      2 of 2 items passed, 1043 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (0cbc35a)
     - function-1.4 (231481d)
   * - Lines, branches
     - 99.06%, 98.24%
     - 99.06%, 98.24%
   * - Mutants, all and control logic
     - 26 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Survivors
     - 1, 3, 15, 22, 90, 94, 107, 113
     - 1, 3, 90, 94, 107, 113
   * - Throughput, window latency (`workload`, worst)
     - 3,443; 639, 767
     - 3,443; 639, 767

The survivors and why no case can catch them are in runs/mutants.rst.
`make hand-mutants HAND_MUTANT_JOBS=3` on a clean checkout of 231481d:
"24 caught, 0 survived, 0 broken of 24" (63 min). Commit 82c6e6d changes
only the case generator's code, and every case stays the same.

Not run
-------

* The kit's extra DRC rules (`make drc-extra`), as in full-2.
* The netlists on the extended bench's three runs, and the netlists on the
  cases of 231481d, which differ from 0cbc35a's in `profile_load` and
  `cut_twice`.
* `make compare-abstracts` against release 1.3, whose views are not in
  this build.
