Release-1.2
===========

Run release-1.2 is the release run of version 1.2: one `make signoff
NUM_CORES=8` from a clean checkout of commit 61b4652 with `build/` empty,
started at 04:07:25 on 2026-12-24 and ended at 07:17:47 with exit code 0
(3:10:21, peak memory 8.9 GB). Beside it ran `make drc-extra` on run
eco1-4's GDS on three threads (from 04:16) and, from 04:10 to 04:40, a few
short OpenROAD timing sessions on eco1-4's databases (runs/eco1.rst,
Traces on eco1-4's database).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
   * - Release 1.1: flow to GDS (`base`)
     - 05:06:20
     - 58:55
   * - Release 1.1: sign-off's parasitics, both ECO rounds, finish and GDS
       (`eco`)
     - 05:45:45
     - 39:25
   * - Release 1.1: whole sign-off run at level `rpe` (4 threads)
     - 06:14:31
     - 28:46
   * - Release 1.1: own checks, views, view comparison and their tests
     - about 06:25
     - about 10 min
   * - Release 1.2: patched sources, synthesis, ECO, hold round, finish and
       GDS (`eco1`, 4 threads, beside the two steps above)
     - 06:46:53
     - 1:01:08
   * - Release 1.2: whole sign-off run at level `rpe_eco1` (4 threads)
     - 07:12:22
     - 25:29
   * - Release 1.2: own checks, views, view comparison and their tests
     - 07:17:37
     - 5:15
   * - Port-arc and abstract comparisons of the two releases, with their
       tests
     - 07:17:47
     - 0:10

Result
------

Both sign-off steps ended in SIGNOFF PASS::

  SIGNOFF PASS rpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS rpe_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

At `rpe`, `record` passed with every one of its 19 figures equal to the
one that run full-1 recorded (hold +0.028824 ns, setup +0.80974 ns, power
42.081 mW, cell area 1,158,554 um2). At `rpe_eco1`, `record` passed with
every figure equal to run eco1-4's, and `frozen`, `equiv` and `rtl`
passed::

  frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes each;
          0 frozen.except names that match no change
  figures: cells_added=342 cells_resized=0 cells_moved=0 cells_removed=0 nets_rerouted=775
  equiv: 69 of 69 outputs and 10207 of 10207 registers' next states proved equal
         to the synthesised netlist

Every figure of sign-off's report at `rpe_eco1` equals eco1-4's, except
the RTL simulation's run time. The databases repeat byte for byte (MD5):

.. list-table::
   :header-rows: 1

   * - Database
     - Against
     - Result
   * - `1_synth.odb` to `6_final.odb` of `base` (six stages)
     - the rebuild of commit 5848b58 (runs/eco1.rst)
     - identical
   * - `6_0_eco.odb`, `6_final.odb` of `eco`
     - the same rebuild (`6_final.odb` dc092d9aa1887891e58da45d6e57333a)
     - identical
   * - `6_final.odb` of `eco1`
     - run eco1-4 (e60a3089e7e7580cad824c201057a126)
     - identical
   * - views of `eco1`: Liberty at three corners, abstract, netlist
     - run eco1-4
     - identical
   * - `6_final.gds` of `eco1`
     - run eco1-4
     - equal apart from the time stamps of its header records (see Not run)

The ECO's rounds read as in eco1-4 and, for release 1.1, as in
release-1.1::

  release 1.1  ECO hold: before repair  slow 0.0967  typ 0.0471  fast 0.0091
  release 1.1  ECO hold: at repair      slow 0.1604  typ 0.0995  fast 0.0501
  release 1.2  ECO hold: before repair  slow 0.1616  typ 0.0894  fast 0.0332
  release 1.2  ECO hold: at repair      slow 0.1616  typ 0.1017  fast 0.0502

Every check of the project's own passed on both databases::

  release 1.1 (eco)
    xcheck: PASS normal reset; PASS the check fails without a reset
    check_floorplan: 0 misses
    check-power-sources: the committed feed points match the placed design
    scan-shift: pass, every chain shifted its pattern (chains 0 to 6: 1,369 or 1,370; chain 7: 586)
    clock-report: PASS (slow and fast); test-clock-report and test-clock-skew rejected their faults
    check_views: every view is in place; compare-views: every figure within the tolerance
    test-views and test-compare-views: every planted fault rejected
  release 1.2 (eco1)
    eco1-xcheck: PASS normal reset; PASS the check fails without a reset
    check_floorplan: 0 misses
    scan-shift: pass, every chain shifted its pattern (chain 3: 1,387, chain 4: 1,386)
    clock-report: PASS (slow and fast); test-clock-skew rejected its fault
    check_views: every view is in place; compare-views: every figure within the tolerance
    test-views: every planted fault rejected
  both
    compare-releases: PASS, 2874 values in 437 arcs compared at each corner
    test-compare-releases: planted changes found, every fault stopped the comparison
    compare-abstracts: PASS, 262 pins and 446 shapes compared
    test-compare-abstracts: every planted fault failed with its own message

The lines `clock-report: FAIL` and `check_views: 8 misses` in the log are
those of the tests, which must fail on their planted faults.

Figures
-------

From sign-off's report at `rpe_eco1` (`build/signoff/rpe_eco1/report.json`),
the clock report and the comparisons of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run, `rpe`)
     - Release 1.2 (this run, `rpe_eco1`)
     - Target
   * - Power at the workload; clock network
     - 42.08 mW; 13.67 mW
     - 42.42 mW; 13.78 mW
     - at most 45.0; at most 15.0
   * - Setup, func, slow / typ / fast
     - +0.810 / +2.760 / +3.203 ns
     - +0.802 / +2.760 / +3.203 ns
     - at least 0
   * - Setup, shift (recovery binds), slow / typ / fast
     - +2.990 / +4.938 / +6.068 ns
     - +2.963 / +4.930 / +6.067 ns
     - at least 0
   * - Hold, func and shift, slow / typ / fast
     - +0.161 / +0.082 / +0.0288 ns
     - +0.161 / +0.0876 / +0.0321 ns
     - at least +0.020 at the fast corner
   * - Worst slew, slow corner
     - 0.486 ns
     - 0.725 ns (`u_mem_a/eco1_0742/B`, a new gate)
     - at most 0.75 ns
   * - `clk_core` skew, slow / fast (clock report)
     - 0.188 / 0.085 ns
     - 0.189 ns (2.876 to 3.065) / 0.085 ns (1.239 to 1.324)
     - at most 0.30 ns at the slow corner
   * - SRAM clock lead over the earliest capture register, slow / fast
     - 0.227 to 0.531 / 0.109 to 0.216 ns
     - 0.227 to 0.530 / 0.109 to 0.215 ns
     - more than 0
   * - Sign-off clock skew; clock slew at the pins (typical)
     - 0.179 ns; 126 ps
     - 0.180 ns; 126 ps
     - none; at most 150 ps
   * - Port register skew, slow, `clk_core` / `clk_fabric`
     - 0.090 / 0.059 ns
     - 0.091 / 0.060 ns
     - at most 0.5 ns
   * - Cell area; utilization with the SRAMs; wire length
     - 1,158,554 um2; 50.9%; 3.355 m
     - 1,163,792 um2; 51.1%; 3.392 m
     - none
   * - Static IR drop, VDD / VSS
     - 0.042% / 0.056%
     - 0.042% / 0.056%
     - at most 3%
   * - DRC (main rules), LVS, antennas
     - 0 markers; 11 of 11 items; 0 nets
     - 0 markers on 590 rules; 11 of 11 items, 475,286 instances; 0 nets
     - clean
   * - Coverage; mutants
     - 99.1% / 98.3%; 28 of 30, 16 of 20
     - 99.1% / 98.3%; 28 of 30, 16 of 20
     - 90%; 85% and 70%
   * - Timing views against the routed block (compare-views)
     - within 3.6 ps
     - within 3.5 ps
     - 5 ps
   * - Port arcs moved by more than 5 ps (compare-releases, slow)
     - -
     - `cam_a_tuser` +0.046 ns (hold constraint), `cam_a_tready`
       +0.044 ns, `scan_out[2]` +0.010 ns
     - none set

README figures
--------------

Each figure of the release notes' Release 1.2 section and of the README's
table of targets was taken from this run's sign-off report at `rpe_eco1`,
its clock report, bench figures and project checks, or from the comparisons
above, and both name this run for them.

Not run
-------

The kit's extra DRC rules are left out of this run, as sign-off does at a
release of over 10,000 cells (`extra_rules = false`). `make drc-extra
DRC_EXTRA_CONFIG=signoff/rpe_eco1.toml DRC_EXTRA_VARIANT=eco1` (the
target as commit 95296c4 has it) ran beside this run on eco1-4's GDS, whose database is byte-identical to this run's,
from 04:16 to 07:34:34 on three threads::

  PASS  drc          3 of 3 items passed, 12131 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
        note: density was not checked
  deck: ran 862 KLayout rules

Every deck's marker database is empty, the latch-up deck's (LU.c, LU.c1)
included, which ended at 07:34:29. The GDS files of the two runs have the same
length and differ in 1,656 bytes. A record-by-record reading of both
(10,036,727 records, by a short script that is not part of the project)
found them equal except 276 library and structure header records, which
carry the time of writing.
