Release-1.1
===========

Run release-1.1 is the release run of version 1.1: one `make signoff
NUM_CORES=8` from a clean checkout of commit 2b3a7c8 with `build/` empty,
started at 18:10:56 and ended at 22:14:47 with exit code 0 (4:03:51, peak
memory 8.2 GB). Beside it ran a clean-checkout `.ci/run` of commit 6a9aa74
(18:42 to 19:06), `make drc-extra` on run full-1's GDS on three threads
(from 18:42) and two short OpenROAD timing sessions (`make compare-setup`,
runs/setup-1.1.rst), so its stage times are longer than those of run
full-1 (3:21 in its two steps).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
   * - Flow to GDS (`base`)
     - 20:11:26
     - 2:00:30
   * - Sign-off's parasitics, both ECO rounds, finish and GDS (`eco`)
     - 21:26:21
     - 1:14:55
   * - Whole sign-off run on `eco`
     - 21:51:43
     - 25:22
   * - Own checks, views, view comparison and their tests
     - 22:14:47
     - 23:04

Result
------

The sign-off step ended in SIGNOFF PASS::

  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=42.081 period_ns=8.474 setup_slack_ns=0.80974 hold_slack_ns=0.028824 ...
  SIGNOFF PASS rpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

`record` passed because every figure equals the one that run full-1
recorded in runs/signoff.csv. Every database of the flow that was compared
is byte-identical to full-1's (MD5 of `1_synth.odb`, `2_floorplan.odb`,
`3_place.odb`, `4_cts.odb`, `5_route.odb` and `6_final.odb` of `base`, and
`6_0_eco.odb` and `6_final.odb` of `eco`), and so are the views' Liberty
files of the three corners, the netlist and the abstract. The flow
therefore repeats exactly at 8 threads, and full-1's single database is
the one that one `make signoff` at 2b3a7c8 builds.

The ECO's rounds read as in full-1: the clock round padded subtrees in six
rounds to a latest register of 3.094 ns at the slow corner and routed
1,367 nets again, and the hold round read::

  ECO hold: before repair      slow 0.0967  typ 0.0471  fast 0.0091
  ECO hold: at repair          slow 0.1604  typ 0.0995  fast 0.0501
  ECO: 119 nets to route again

Every check of the project's own passed on the same database::

  xcheck: PASS normal reset
  xcheck: PASS the check fails without a reset
  check_floorplan: 0 misses
  check-power-sources: the committed feed points match the placed design
  scan-shift: pass, every chain shifted its pattern
  clock-report: PASS                      (slow and fast)
  test-clock-report: the report rejected the delayed SRAM clock
  test-clock-skew: the report rejected the skewed register
  check_views: every view is in place
  every figure within the tolerance      (compare-views, three corners)
  test-views: the check rejected every planted fault
  test-compare-views: the check rejected every planted fault and found none in the good view

Figures
-------

From sign-off's report (`build/signoff/rpe/report.json`) and the clock
report of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run)
     - Target
   * - Power at the workload; clock network; flip-flops
     - 42.08 mW; 13.67 mW; 26.00 mW
     - at most 45.0; at most 15.0; none
   * - Setup, func, slow / typ / fast
     - +0.810 / +2.760 / +3.203 ns
     - at least 0
   * - Setup, shift (recovery binds), slow / typ / fast
     - +2.990 / +4.938 / +6.068 ns
     - at least 0
   * - Hold, func and shift, slow / typ / fast
     - +0.161 / +0.082 / +0.0288 ns
     - at least +0.020 at the fast corner
   * - `clk_core` skew, slow / fast (clock report)
     - 0.188 ns (2.876 to 3.064) / 0.085 ns (1.239 to 1.324)
     - at most 0.30 ns at the slow corner
   * - `clk_fabric` skew, slow (clock report)
     - 0.122 ns over 586 registers
     - none
   * - SRAM clock lead over the earliest capture register, slow / fast
     - 0.227 to 0.531 ns / 0.109 to 0.216 ns
     - more than 0
   * - Sign-off clock skew; clock slew at the pins (typical)
     - 0.179 ns; 126 ps
     - none; at most 150 ps
   * - Port register skew, slow, `clk_core` / `clk_fabric`
     - 0.090 / 0.059 ns
     - at most 0.5 ns
   * - Cell area; utilization with the SRAMs; wire length
     - 1,158,554 um2; 50.9%; 3.355 m
     - none
   * - Static IR drop, VDD / VSS
     - 0.042% / 0.056%
     - at most 3%
   * - DRC (main rules), LVS, antennas
     - 0 markers on 590 rules; 11 of 11 items, 476,373 instances; 0 nets
     - clean
   * - Mutants
     - 28 of 30; 16 of 20 in control logic (the same six survivors as
       release-1)
     - 85%; 70%

README figures
--------------

Each figure of the release notes' Release 1.1 section, and of the README's
table of targets while 1.1 was the latest release, was taken from this
run's sign-off report, clock report, bench figures and project checks, and
both name this run for them.

Not run
-------

The kit's extra DRC rules are left out of this run, as sign-off does at a
release of over 10,000 cells (`extra_rules = false`). `make drc-extra` on
full-1's GDS, byte-identical in its database to this run's, is recorded in
the README's open items.
