Run full-1
==========

Run full-1 is the first full run of release 1.1 and the run that runs/signoff.csv records.
It was made in one clean checkout with `build/` empty, in two steps:

* `make final NUM_CORES=8` at commit 0d4a3b7, 13:41 to 15:09 (1:28), and
* `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` at commit 8c53cee in the same checkout,
  15:21 to 17:14 (1:53, 7.6 GB peak), exit 0.

Between the two commits only the ECO, the clock report, the view comparison and the
documents changed. The flow's stages were not run again, and run v1 repeated the tree stage
at 4523c93 byte for byte, so the database is the one that a single `make signoff` at 8c53cee
builds, if the flow repeats as it did for release 1.0.

Sign-off
--------

SIGNOFF PASS at level `rpe`, 28 checks passed, lock, frozen, rebuilt, levels, faults and
record not applicable (record wrote its 17 figures). Every goal passed::

  PASS  goals        8 of 8 items passed
  figures: ... power_mw=42.081 ... setup_slack_ns=0.80974 hold_sl...

Every check of the project's own in `make signoff` passed: xcheck, check-floorplan,
check-power-sources, scan-check, clock-report with its 0.30 ns bound, test-clock-report,
test-clock-skew, views, compare-views, test-views and test-compare-views.

ECO
---

The first round padded 331 `clk_core` subtrees on sign-off's parasitics (six rounds, the
latest register 3.072 to 3.094 ns at the slow corner) and routed 1,367 nets again. No SRAM
clock pin exceeded the slew bound. The hold round read the routed first round::

  ECO hold: before repair      slow 0.0967  typ 0.0471  fast 0.0091
  [INFO RSZ-0032] Inserted 1 hold buffers.
  ECO hold: at repair          slow 0.1604  typ 0.0995  fast 0.0501
  ECO: 119 nets to route again

Sign-off read +0.0288 ns at the fast corner on the same database, so hold lost 0.021 ns
between the repair and sign-off (0.054 ns in run hold-2, before cells were locked).

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-1)
     - Release 1.1 (full-1)
     - Target of 1.1
   * - Power at the workload (mW)
     - 59.30
     - 42.08
     - at most 45.0
   * - Clock network (mW)
     - 30.41
     - 13.67
     - at most 15.0
   * - Clock network by level (mW, gates and dummy loads included)
     - `clk_core` levels 0 to 12: 4.84, 13 to 14: 7.10, 15 to 17 (the last two
       ahead of the registers): 17.95; `clk_fabric` 0.52
     - `clk_core` levels 0 to 12: 1.23, 13 to 19: 4.47, 20 to 22 (the last two
       ahead of the registers): 7.74; `clk_fabric` 0.22
     - none
   * - Flip-flops (sequential, mW)
     - 26.46
     - 26.00
     - none
   * - `clk_core` skew, slow corner (clock report / sign-off)
     - 0.585 / 0.558 ns
     - 0.188 / 0.179 ns
     - at most 0.30 ns
   * - `clk_core` insertion, slow / fast (ns)
     - 1.824 to 2.410 / 0.832 to 1.097
     - 2.876 to 3.064 / 1.239 to 1.324
     - none
   * - Hold, fast corner, func / shift (ns)
     - +0.0066 / +0.0066
     - +0.0288 / +0.0288
     - at least +0.020
   * - Setup, slow corner, func (ns)
     - +0.885
     - +0.810
     - at least 0
   * - Cell area (um2)
     - 1,247,084
     - 1,158,554
     - none
   * - Clock buffers (`clk_core` and `clk_fabric`)
     - 2,821 `sg13g2_buf_16` and 510 dummy loads
     - 3,617 buffers and pads (2,452 `sg13g2_buf_2`, 992 `sg13g2_buf_8`, 152
       `sg13g2_buf_4`, 4 `sg13g2_buf_16`, 17 delay cells), no dummy load
     - none
   * - Clock slew at the pins, typical corner (sign-off)
     - 79 ps
     - 126 ps
     - at most 150 ps
   * - Static IR drop, worst rail
     - 0.086%
     - 0.056%
     - at most 3%

The 1.0 levels are those of runs/clock-1.0.rst, and 1.1's come from `make clock-power` on
full-1's final database, sign-off's slow SPEF, power table and activity (build folder
`clock_power/full-1`). The clock network falls by 16.7 mW and the flip-flops by 0.5 mW, so
the saving is the tree's. Setup lost 0.075 ns at the slow corner. `make compare-setup` traced it to a
NOR gate on the pose filter's program-decode paths that release 1.0's ECO slew repair had upsized
and 1.1's did not; the clock terms of the worst path changed by +0.017 ns (runs/setup-1.1.rst).

Not run
-------

The kit's extra DRC rules were not run in this run. The release run release-1.1, one
`make signoff` from a clean checkout of 2b3a7c8 with `build/` empty, repeated this run's
databases and views byte for byte and passed `record` against its figures
(runs/release-1.1.rst).
