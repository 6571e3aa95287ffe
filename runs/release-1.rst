Release-1
=========

Run release-1 is the release run of version 1.0: one `make signoff
NUM_CORES=8` from a clean checkout of commit 6dcb8c5 with `build/` empty,
started at 03:27:33 and ended at 06:53:27 with exit code 0 (3:25:53, peak
memory 7.6 GB). A clean-checkout `.ci/run` of the same commit ran beside it
for its first 25 minutes at a lower priority, as did the extra-rules DRC
run below for the whole time, so the stage times are longer than those of
run route-2.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
   * - Flow to GDS (`base`)
     - 05:07:37
     - 1:40:04
   * - Sign-off's parasitics, ECO, finish and GDS (`eco`)
     - 06:01:48
     - 54:11
   * - Whole sign-off run on `eco`
     - 06:32:13
     - 30:25
   * - Own checks, views, view comparison and their tests
     - 06:53:27
     - 21:14

Result
------

The sign-off step ended in SIGNOFF PASS::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

`record` passed because every figure equals the one that run record-2
recorded on eco-2. The ECO's final database `6_final.odb`, its netlist
and its placed `3_place.odb` are byte-identical to those of run route-2
(eco-2), and every stage log matches route-2's apart from paths and times.
The GDS differs from eco-2's only in its time stamps. The flow therefore
repeats exactly at 8 threads.

Every check of the project's own passed on the same database::

  xcheck: PASS normal reset
  check_floorplan: 0 misses
  check-power-sources: the committed feed points match the placed design
  scan-shift: pass, every chain shifted its pattern
  clock-report: PASS                      (slow and fast)
  test-clock-report: the report rejected the delayed SRAM clock
  check_views: every view is in place
  every figure within the tolerance      (compare-views, three corners)
  test-views: the check rejected every planted fault
  test-compare-views: the check rejected every planted fault and found none in the good view

Views
-----

`make views` wrote the GDS, the abstract, the netlist, the SPEF and Liberty
of each corner and the constraints of both modes. The view comparison found
these largest differences, view less block:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup and hold slack (ns)
     - Output latest arrival (ns)
     - Output earliest arrival (ns)
   * - slow
     - -0.00001
     - -0.00168 (`meas_tdata[7]`)
     - -0.00187 (`cam_a_tready`)
   * - typ
     - -0.00001
     - -0.00258 (`cam_a_tready`)
     - -0.00290 (`cam_a_tready`)
   * - fast
     - +0.00001 / -0.00001
     - -0.00340 (`cam_a_tready`)
     - -0.00358 (`cam_a_tready`)

Before commit 64b1024 the timing views were written with the constraints'
15 fF output load built into their tables. On the eco-2 views the same
comparison then read every output 3.6 to 71 ps late at both the latest and
the earliest arrival (77 outputs at each corner over a 2 ps bound), which
would have made hold at the top level optimistic. The views are now
written without `set_load`, as they already were without
`set_driving_cell`.

README figures
--------------

Each figure of the README's table of targets was compared with this run's
sign-off report (`build/signoff/rpe/report.json`), its clock report and
its bench figures: setup and hold at each corner and mode, slew, load and
fanout, port skew, clock skew and insertion, SRAM clock lead, throughput,
stall, row and window latency, coverage, mutants, cell counts, areas,
power, IR drop, scan chain lengths, DRC, LVS and antennas. Each equals
the figure that the README gave for eco-2, so the table now names this
run.

Extra DRC rules
---------------

`make drc-extra` runs sign-off's `drc` check with `extra_rules = true` on
a copy of the configuration, in a folder of its own. It was started at
03:05 on the GDS of eco-2, streamed from the same database as this run's.
The main rules and five of the six extra decks found no marker. The
latch-up deck (LU.c and LU.c1), which runs flat on one thread, was still
running at 08:08, after 5 h, and has no result. The README lists it as
open.
