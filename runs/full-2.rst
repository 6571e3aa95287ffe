Full-2
======

Run full-2 builds release 1.4 in one run from sources that hold the function
of releases 1.2 and 1.3 and the four mends of release 1.4. The flow and its
repair rounds ran from a clean checkout of commit bbca102 with `build/`
empty (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`), from 04:07:25 to
07:06 on 2026-12-25 (2:59, peak memory 6.1 GB), beside run trial-1.4 and
the testbench work on the other threads. Its own sign-off was stopped, and
the sign-off and the project's checks ran again on the same database with
`make signoff-rpe NUM_CORES=8 SIGNOFF_ARGS=--record` at commit 0c79ccf,
whose RTL and flow constraints are bbca102's.

Result
------

::

  SIGNOFF PASS rpe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: ... synth_cells=56586 die_area_um2=3.3493e+06 core_area_um2=3.2675e+06 cell_area_um2=1.1709e+06

`record` wrote the run's 19 figures into runs/signoff.csv, so it compared
nothing. `make signoff-rpe` ended with exit code 0 after 1:01:58: every
project check passed on the same database (four-state reset check,
`check-floorplan` with 0 misses, feed points, the scan shift of all eight
chains, the clock report, the hand-off views with their check and the
comparison of each timing view against the block, and the tests of each
check with planted faults). Because the checkout had moved on, its
`check-power-sources` ran the base flow through placement again first,
which leaves the repaired database alone.

The clock report at the slow corner::

  Clock      Registers      min     mean      max SRAMs      min     mean      max     Skew    SRAMs
  clk_core        9625    2.807    2.885    2.989     6    2.413    2.546    2.627    0.182    0.576
  clk_fabric       586    1.235    1.280    1.320     0        -        -        -    0.086    0.086

Each SRAM leads its earliest capture register by 0.196 to 0.453 ns at the
slow corner and 0.080 to 0.186 ns at the fast one.

`make hand-mutants HAND_MUTANT_JOBS=4` on a clean checkout of 43f2a44: "22 caught, 0 survived, 0 broken of 22". The three mutants that
survived the bench before offset_step and disable_in_flight were improved
(reacquire_swapped, frame_applied, frame_calibration_applied_b) are among
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (eco2-4)
     - Release 1.4 (full-2)
   * - Setup, slow corner, func
     - +0.788 ns
     - +0.598 ns (`u_pose/u_program.mean_select[2]` to
       `u_pose/staged_dividend[45]`)
   * - Hold, fast corner, func and shift
     - +0.0476 ns
     - +0.0391 ns (`host_tdata[3]` to `u_host/fifo_data[3]`)
   * - Setup, slow corner, shift
     - `scan_en` held at 1 (figure not kept)
     - +2.873 ns, `scan_en` timed from its port
   * - Worst slew, slow corner
     - 0.578 ns
     - 0.506 ns (`u_mem_a/u_point0/u_macro/A_DIN[4]`)
   * - Power at the workload, clock network
     - 42.44 mW, 13.79 mW
     - 42.04 mW, 13.43 mW
   * - IR drop, worst rail
     - 0.056%
     - 0.063% (VSS; VDD 0.041%)
   * - Cells in synthesis, logic cells
     - 55,479, -
     - 56,586, 52,201
   * - Cell area
     - 1,167,603 um2
     - 1,170,905 um2
   * - Coverage of lines and branches
     - 99.14%, 98.29%
     - 99.15%, 98.35%
   * - Sign-off mutants
     - 93.3%
     - 27 of 30, 16 of 20 (2 and 4 proved equivalent)

The repair rounds on sign-off's parasitics buffered 68 nets for slew in two
passes, and the hold round took the fast corner from +0.0183 ns to
+0.0502 ns with 56 hold buffers (`6_0_eco_hold.log`). Sign-off reads
+0.0391 ns on the finished database.

What was stopped, and why
-------------------------

The first sign-off of the run failed two checks, and neither fault was in
the layout:

* `design`: "bench/runs: 19 runs (at most 12)". The new cases had been
  added as runs of their own. They were made later phases of four existing
  runs, each after a core and fabric reset (tests/cases/README.rst), and
  cut_twice left design.json for `make bench-extra`, since cut_sweep holds
  the same double cut.
* `slack` in shift, once `scan_en` was free there: setup -13.247 ns at 15
  synchroniser first stages and hold -0.215 ns at 4,815 scan enables at the
  slow corner (-0.146 ns at 8,662 at the fast one). The setup misses were
  the crossing bounds of 8.0 ns, which named whole registers and so also
  bounded `scan_en` to their scan enables. The hold misses were `scan_en`
  given against `clk_fabric` as well, whose tree arrives 1.8 ns before
  `clk_core`'s, reaching `clk_core` flip-flops::

    Startpoint: scan_en (input port clocked by clk_fabric)
    Endpoint: u_front_b/level[47]$_DFF_PN0_ (clocked by clk_core)
      1.1853   input external delay (mean clk_fabric arrival)
      2.6374   data arrival time
      2.8525   data required time
     -0.2151   slack (VIOLATED)

  The sign-off modes now give `scan_en` against `clk_core` alone, since the
  tester pulses both shift clocks together, and the bounds end at the
  synchronisers' data pins and the write-side reset pins. The flow's own
  mode keeps its constraints: its `scan_en` paths were already bounded by
  the 24 ns shift bound. `signoff run --only sdc,constrained,exceptions,slack`
  then passed on the database, and the whole run above followed.

Mutant survivors
----------------

Sign-off's draw leaves these, for which no better test has been written::

  1   rtl/rpe_residual.sv:802: u_resid.gauge_hit inverted in 'case (phase)'
  3   rtl/rpe_rail_memory.sv:167: u_front_b.ev_frame_void stuck at 0 in '!ev_frame_void'
  15  rtl/rpe.sv:536: frame_dy_b[14] stuck at 0
  90  rtl/rpe_window_rail.sv:125: u_window.u_rail_b.flush_count[1] stuck at 0
  94  rtl/rpe_residual.sv:819: the case match for 'gauge_hit <= ...' stuck at 1
  107 rtl/rpe_stripe_front.sv:261: u_front_a.hold_pending stuck at 1
  113 rtl/rpe_pose_divider.sv:116: the case match for 'PREPARE: begin' stuck at 1

Release 1.3's RTL and netlists against the new runs
---------------------------------------------------

Run trial-1.4 built release 1.3's function (commit e65a7e9, the sources
with both ECOs' patches and the new constraints) with `make eco
NUM_CORES=8` from a clean checkout, and was stopped after the base flow's
final stage (setup +0.27 ns at global route). On its synthesised and final
netlists, and on e65a7e9's RTL, the bench of 86aa63e fails in core_reset,
hidden_stripe, profile_load, cut_frame and negative_pivot, the runs that
hold the new cases, and passes in the other seven
(runs/release-1.4-bench-1.3.txt).

Not run
-------

* The release run: one `make signoff` at the release commit.
* The kit's extra DRC rules, and `make compare-abstracts` against release
  1.3's abstract, whose views are not in this build.
* A better test for each sign-off mutant survivor above.
