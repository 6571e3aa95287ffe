Trigger boundary at 193 cycles
==============================

The runs of this record check the trigger's time-out at the boundary that
the RPE specification gives (Pose filter, Trigger): a rail whose frame's
last beat comes at most 193 cycles after that of the first rail to arm is
present. Release 1.4's RTL is unchanged; the reference model's time-out and
the `skew` run changed at commit 4980dbf.

The fault
---------

The model started an update at its time-out 192 cycles after the first arm,
so a rail arming 193 cycles after the first one was absent in the model and
present in the RTL. The RTL's wait counter counts from the cycle after the
first arm and holds its limit of 192 from the 193rd cycle after that arm,
and no update starts in a cycle in which a rail arms. At 4980dbf
the model's time-out is 193 cycles; a rail's row end comes before the
time-out in the model's order of events, so a rail that arms in the
time-out's cycle is present.

Model tests
-----------

`make test-model` at 4980dbf: 118 passed. The timing test
`test_update_waits_at_most_193_cycles` holds skews of 191 and 193 present and
194 absent. With the time-out set back to 192 cycles in the working tree,
its cases at 193 and 194 fail (2 failed, 1 passed).

The case
--------

The `skew` run gains two frame pairs after its stopped camera: camera B
starts 193 cycles after camera A, then 194, so its last beat comes that much
after camera A's. From the model at 4980dbf (the `skew` run's figures):

- update 3 starts at cycle 172,804 with both rails present, in the cycle of
  rail B's last beat, 193 cycles after rail A's;
- update 4 starts at cycle 207,265, 193 cycles after rail A's last beat,
  with rail B absent; rail B's frame completes a cycle later and never arms.

`make cases` regenerated every case. Only the `skew` run's files changed,
apart from the event lists in the figures of `absent_rail` and
`offset_step`, where updates that start at the time-out now start a cycle
later. Every other record file is unchanged.

The same generator with the model's time-out at 192 cycles (a copy of the
tree at 4980dbf with release 1.4's engine) writes a `skew` case in which
rail B is absent from update 3. The held testbench fails it on the RTL::

  ERROR record mismatch: cycle 173449: pose record 3 differs: status got 0x1f expected 0xb; ...
  ERROR record mismatch: cycle 181175: frame record 3 differs: status got 0x3ff expected 0x6b; ...
  ERROR record mismatch: cycle 207779: pose record 4 differs: x0 got 0xffffd7a7 expected 0xffffd005; ...
  ERROR record mismatch: cycle 210936: frame record 4 differs: cant got 0x22dda expected 0x20000; ...
  FAIL skew                        3.7 s  BENCH FAIL: 4 record mismatch (exit 0)

Records 4 differ too, because update 3's state carries into update 4.

Runs at 4980dbf
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Result
   * - held bench
     - `tests/run_bench.sh`, sign-off's twelve runs on the RTL
     - 12 passed, 30.3 s of simulation; `skew` passes with a window
       latency of 832 cycles, from the pair with camera B 193 cycles late
   * - extended bench
     - `make bench-ext`
     - 15 passed, 45.9 s of simulation
   * - function-trigger
     - `signoff run signoff/rpe.toml --only lock,design,bench,coverage,mutants -j 8`
       on the working checkout
     - all five pass; lines 99.06%, branches 98.24%; mutants 28 of 30 and
       16 of 20 in control logic, the same six survivors as run
       function-1.4; throughput 3,443 profiles a second (`workload`),
       window latency 639 cycles (`workload`) and 832 at most
   * - gatesim-trigger
     - `signoff run signoff/rpe.toml --only gatesim -D variant=eco -j 6` on
       a checkout of 4980dbf whose `build/flow` is release-1.4's (its
       synthesized netlist and `6_final.odb`, built from 0cbc35a)
     - PASS, 24 of 24 items (the twelve runs on the synthesized and the
       final netlist), 223 s
   * - hand-written mutants
     - `make hand-mutants NUM_CORES=8` on the working checkout at 4980dbf
       (documents only edited beside it), 14:46 to 15:54
     - 24 caught, 0 survived, 0 broken of 24
