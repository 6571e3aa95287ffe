Runs
====

Each run below was made from the commit named in its row, with
`make place-timing FLOW_VARIANT=<run> NUM_CORES=4` unless its record says
otherwise. Placed timing is at the slow corner (1.08 V, 125 C) with 5%
derates, 0.25 ns setup uncertainty, ideal clocks and placement parasitics,
before and after the trial repair of `flow/scripts/place_timing.tcl`. For
the trial runs, overflow is global placement's estimate (`GPL-0042`, share
of overflowed tiles), and hold and DRC need a clock tree and routing. The
exploration runs went on to routing (explore-route.rst, route-1.rst). For
r1, route-1 and eco-1, timing is the flow's own after the tree or routing,
or sign-off's where the cell says so; cell area is that of the routed
database as sign-off reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS before / after repair (ns)
     - TNS after repair (ns)
     - Hold
     - Overflow estimate
     - DRC
     - Cell area (um2)
   * - trial-1
     - 722064d (RTL), flow as first written
     - detailed placement
     - -7.44 / -2.47
     - -729
     - not run
     - 5.40%
     - not run
     - 1,067,874
   * - trial-2
     - f1eb355
     - detailed placement, trial repair
     - -4.81 / -1.49
     - -52.5
     - not run
     - 5.45%
     - not run
     - 994,767
   * - trial-3
     - f736d80
     - detailed placement, trial repair
     - -1.84 / -0.116
     - -0.745
     - not run
     - 5.50%
     - not run
     - 1,011,114

   * - scan
     - 68634ae
     - detailed placement with 8 scan chains stitched
     - not timed
     - not timed
     - not run
     - 5.50%
     - not run
     - 1,011,114
   * - explore-route
     - 51ae23f
     - detailed routing clean after 5 passes, stopped in antenna repair
     - -0.06 at global route
     - -0.18 at global route
     - met at global route (0.01 ns least reported)
     - 0 after global routing
     - 0 router markers before antenna repair; no DRC deck run
     - 1,011,114 at synthesis
   * - r1
     - 68634ae (scan placement), flow of e9e2345
     - detailed routing clean after 6 passes, stopped in antenna repair
     - -0.05 after the tree, +0.002 at global route (flow)
     - not recorded
     - +0.07 after the tree (flow)
     - 0 after global routing
     - 0 router markers; no DRC deck run
     - not recorded
   * - route-1
     - e4dacfa (`make final NUM_CORES=8`)
     - GDS
     - -0.14 (flow) / -0.580 (sign-off, slow)
     - -5.848 (sign-off)
     - -0.032 (sign-off, slow)
     - 0 after global routing
     - 0 markers on the main rules; two extra decks timed out
     - 1,238,770
   * - eco-1
     - 52151d1 (`eco.tcl` on route-1)
     - GDS after the routed-database ECO
     - -0.580 / -0.225 (sign-off, slow)
     - -0.838 (sign-off)
     - +0.018 (sign-off, fast)
     - 0 (incremental)
     - 0 markers on the main rules (sign-off, commit c086ee7)
     - 1,243,500
   * - base
     - 6bc0211 (`make place NUM_CORES=8`)
     - detailed placement, not timing-driven
     - -2.400 at placement (flow, corner-scaled estimates)
     - -525.774 at placement
     - not run
     - not recorded
     - not run
     - 1,599,469 design area
   * - tdp
     - 6bc0211, `GPL_TIMING_DRIVEN=1`
     - detailed placement, timing-driven
     - +0.443 at placement
     - 0 at placement
     - not run
     - not recorded
     - not run
     - 1,594,320 design area
   * - p2
     - ae911d3 (`make place NUM_CORES=8`)
     - detailed placement, closure flow
     - +0.793 at placement
     - 0 at placement
     - not run
     - not recorded
     - not run
     - 1,606,835 design area
   * - route-2
     - 7bced6d (`make signoff NUM_CORES=8`, clean checkout)
     - GDS
     - +0.647 (flow, a SPEF a corner) / +0.647 (sign-off, slow)
     - 0 (sign-off)
     - -0.032 (sign-off, fast, 19 endpoints)
     - 0 after global routing
     - 0 router markers
     - 1,747,147 design area
   * - eco-2
     - 7bced6d (`eco.tcl` on route-2, in the same `make signoff`)
     - GDS after the routed-database ECO
     - +0.885 (sign-off, slow)
     - 0 (sign-off)
     - +0.0066 (sign-off, fast)
     - 0 (incremental)
     - 0 markers on the main rules (sign-off, commit 1cb5937)
     - 1,247,084
   * - record-2
     - 1cb5937, whole sign-off with `--record` on eco-2
     - sign-off only
     - as eco-2
     - as eco-2
     - as eco-2
     - as eco-2
     - as eco-2
     - as eco-2
   * - release-1
     - 6dcb8c5 (`make signoff NUM_CORES=8`, clean checkout, `build/` empty)
     - GDS after the ECO, whole sign-off (SIGNOFF PASS), views
     - +0.885 (sign-off, slow)
     - 0 (sign-off)
     - +0.0066 (sign-off, fast)
     - 0 (incremental)
     - 0 markers on the main rules (sign-off)
     - 1,247,084; database byte-identical to eco-2
   * - t1 to t7
     - 0540d2f and 0d4a3b7 with make settings (clock-trials.rst), on
       release-1's `3_place.odb`
     - global routing (t4 and t5 stopped in the tree stage)
     - not recorded; no setup repair needed at global routing (t6)
     - not recorded
     - 304 to 825 hold buffers at the tree stage
     - 0 after global routing (t6)
     - not run
     - not recorded
   * - v1
     - 4523c93, `do-cts NUM_CORES=8` on the `3_place.odb` of run full-1
     - clock tree
     - as full-1
     - as full-1
     - as full-1
     - not run
     - not run
     - `4_cts.odb` byte-identical to full-1's (commit 0d4a3b7), which
       shows that moving the padding into `clock_procs.tcl` left the
       tree stage unchanged
   * - hold-1
     - 7af535c, the first steps of `eco.tcl` on release-1's base database
       with a path report after each
     - ECO repair, not routed
     - as release-1
     - as release-1
     - the endpoint at +0.307 ns at the repair
     - not run
     - not run
     - as release-1
   * - hold-2
     - 46e3c56, `make eco NUM_CORES=4` on release-1's base database
     - GDS after both ECO rounds
     - +0.88 at the repair (flow, slow), +0.901 (sign-off, slow)
     - not recorded
     - +0.041 at the repair (fast), -0.0127 (sign-off, fast)
     - 0 (incremental)
     - 0 router markers
     - not recorded
   * - full-1
     - `make final` at 0d4a3b7, then `make signoff SIGNOFF_ARGS=--record`
       at 8c53cee in the same clean checkout (`NUM_CORES=8`)
     - GDS after both ECO rounds, whole sign-off (SIGNOFF PASS), views
     - +0.810 (sign-off, slow)
     - 0 (sign-off)
     - +0.0501 at the repair, +0.0288 (sign-off, fast)
     - 0 (incremental)
     - 0 markers on the main rules (sign-off)
     - 1,158,554
   * - release-1.1
     - 2b3a7c8 (`make signoff NUM_CORES=8`, clean checkout, `build/` empty)
     - GDS after both ECO rounds, whole sign-off (SIGNOFF PASS, `record`
       passed), views
     - +0.810 (sign-off, slow)
     - 0 (sign-off)
     - +0.0501 at the repair, +0.0288 (sign-off, fast)
     - 0 (incremental)
     - 0 markers on the main rules (sign-off)
     - 1,158,554; database byte-identical to full-1
   * - eco1-1
     - 62806ab, `make eco1 ECO1_DEPENDS= NUM_CORES=6` on release 1.1 rebuilt
     - stopped in the ECO's repair (RSZ-3006)
     - not timed
     - not timed
     - not timed
     - -
     - -
     - -
   * - eco1-2
     - scripts of bf9410f, `NUM_CORES=8`
     - GDS, whole sign-off (SIGNOFF FAIL, 10 checks: a combinational loop
       through a new buffer)
     - +0.83 (flow, slow)
     - -
     - +0.0303 before the hold round, +0.0500 at the repair (flow, fast)
     - 0 (incremental)
     - 0 markers (sign-off)
     - -
   * - eco1-3
     - scripts of fc367de, variant `eco1b`, `NUM_CORES=4`
     - GDS, whole sign-off (SIGNOFF FAIL: slew at 2 pins, no record row)
     - +0.806 (sign-off, slow)
     - 0 (sign-off)
     - +0.0502 at the repair, +0.0304 (sign-off, fast)
     - 0 (incremental)
     - 0 markers (sign-off)
     - 1,163,772
   * - eco1-4
     - 512dbab, `make eco1 ECO1_DEPENDS= NUM_CORES=4`, then `signoff run
       signoff/rpe_eco1.toml --record`
     - GDS, whole sign-off (SIGNOFF PASS at `rpe_eco1`), views, every
       project check
     - +0.802 (sign-off, slow)
     - 0 (sign-off)
     - +0.0502 at the repair, +0.0321 (sign-off, fast)
     - 0 (incremental)
     - 0 markers on the main rules (sign-off)
     - 1,163,792
   * - release-1.2
     - 61b4652 (`make signoff NUM_CORES=8`, clean checkout, `build/` empty)
     - release 1.1 and the release 1.2 ECO to GDS, whole sign-off of both
       (SIGNOFF PASS at `rpe` and `rpe_eco1`, `record` passed in both),
       views, every project check
     - +0.802 (sign-off, slow)
     - 0 (sign-off)
     - +0.0502 at the repair, +0.0321 (sign-off, fast)
     - 0 (incremental)
     - 0 markers on the main rules (sign-off)
     - 1,163,792; database byte-identical to eco1-4
   * - eco2-1
     - 6b9b72b, `make eco2 ECO2_DEPENDS= NUM_CORES=4`, then `signoff run
       signoff/rpe_eco2.toml -j 6`
     - release 1.3 ECO to GDS, whole sign-off (SIGNOFF FAIL: equiv and rtl,
       148 registers behind a clock gate; record), views
     - +0.785 (sign-off, slow)
     - 0 (sign-off)
     - +0.0501 at the repair, +0.0475 (sign-off, fast)
     - 0 (incremental)
     - 0 markers on the main rules (sign-off)
     - 1,167,340
   * - eco2-3
     - 2a5b580, `make eco2 ECO2_DEPENDS= ECO2_VARIANT=eco2c NUM_CORES=4`,
       then `signoff run signoff/rpe_eco2.toml -j 6 -D variant=eco2c`
     - release 1.3 ECO to GDS, whole sign-off (SIGNOFF FAIL: slew at the
       residual unit's settings-gate enable, 0.987 ns; record), views,
       release and abstract comparisons, clock report, scan shift
     - +0.788 (sign-off, slow)
     - 0 (sign-off)
     - +0.0500 at the repair, +0.0476 (sign-off, fast)
     - 0 (incremental)
     - 0 markers on the main rules (sign-off)
     - 1,167,605
   * - eco2-4
     - cab5ea3, `make eco2-repair ECO2_VARIANT=eco2d NUM_CORES=4` from
       eco2-3's routed patch, then `signoff run signoff/rpe_eco2.toml -j 8
       -D variant=eco2d --record`
     - repair rounds, GDS, whole sign-off (SIGNOFF PASS at `rpe_eco2`,
       recorded in runs/signoff.csv), views, release and abstract
       comparisons, clock report, scan shift
     - +0.788 (sign-off, slow)
     - 0 (sign-off)
     - +0.0500 at the repair, +0.0476 (sign-off, fast)
     - 0 (incremental)
     - 0 markers on the main rules (sign-off)
     - 1,167,603
   * - trial-1.4
     - e65a7e9 (`make eco NUM_CORES=8`, clean checkout), release 1.3's
       function with the new constraints
     - the base flow's `6_final.odb`, stopped before the repair rounds;
       its netlists fail the new bench runs
     - +0.27 (global route)
     - -
     - -
     - 0
     - -
     - -
   * - full-2
     - bbca102 (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`, clean
       checkout, `build/` empty), then `make signoff-rpe` at 0c79ccf
     - release 1.4 to GDS with its repair rounds, whole sign-off (SIGNOFF
       PASS at `rpe`, recorded in runs/signoff.csv), views, every project
       check
     - +0.598 (sign-off, slow)
     - 0 (sign-off)
     - +0.0502 at the repair, +0.0391 (sign-off, fast)
     - 0
     - 0 markers on the main rules (sign-off)
     - 1,170,905

   * - release-1.4
     - 0cbc35a (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`, clean
       checkout, `build/` empty)
     - the release run of version 1.4: to GDS with its repair rounds,
       whole sign-off (SIGNOFF PASS at `rpe`, recorded in runs/signoff.csv), views, every project check;
       full-2's databases repeated exactly
     - +0.598 (sign-off, slow)
     - 0 (sign-off)
     - +0.0502 at the repair, +0.0391 (sign-off, fast)
     - 0
     - 0 markers on the main rules (sign-off)
     - 1,170,905
   * - function-1.4
     - 231481d (`signoff run ... --only lock,design,bench,coverage,mutants`)
     - sign-off's function checks on the cases with two more mutant tests
       (all pass)
     - -
     - -
     - -
     - -
     - -
     - -
   * - function-trigger
     - 4980dbf (`signoff run ... --only lock,design,bench,coverage,mutants`)
     - sign-off's function checks on the cases with the trigger's boundary
       at 193 cycles (all pass)
     - -
     - -
     - -
     - -
     - -
     - -
   * - gatesim-trigger
     - 4980dbf (`signoff run ... --only gatesim -D variant=eco`) on
       release-1.4's netlists
     - the cases of 4980dbf on the synthesized and final netlists of
       release 1.4 (24 of 24 pass)
     - -
     - -
     - -
     - -
     - -
     - -

Runs eco2try (the flow on a known patch) and eco2-2 (stopped) are described
in eco2.rst.

Cell area is that of the scan-replaced cells without synthesis buffers, as
the outline derivation counts it. Trial-1's repair was made with a
stand-alone OpenROAD script of the same steps, before `place_timing.tcl`
existed, and without the 0.75 ns transition limit.

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - trial-synthesis.rst
     - cells per unit against the estimate, the adder map, `CANDIDATES` = 2,
       the planned size from trial-3
   * - release-1.rst
     - the release run of version 1.0: its verdict and times, the view
       comparison, the check of the README's figures, the extra DRC rules
   * - release-1.1.rst
     - the release run of version 1.1: its verdict and times, the repeat of
       full-1's databases and views, its figures
   * - release-1.4.rst, release-1.4-held-bench-1.3.txt
     - the release run of version 1.4 and its repeat of full-2's
       databases, the held testbench, the function checks at 231481d
       (function-1.4), and release 1.3's RTL and netlists on the held
       bench
   * - trigger-193.rst
     - the model's time-out at the trigger's boundary of 193 cycles, the
       `skew` run's two new pairs and their failure with the old model, the
       function checks and release 1.4's netlists on the new cases
   * - full-2.rst
     - release 1.4 built in one run: its verdict and figures against
       release 1.3, the stopped first sign-off and the `scan_en`
       constraints, the mutant survivors, release 1.3's netlists against
       the new runs
   * - release-1.2.rst
     - the release run of version 1.2: both releases' verdicts and times,
       the repeat of eco1-4's database and views, release 1.2's figures
   * - route-2.rst
     - the flow's parasitics against sign-off's on one routed database, the
       ECO's second round, the first `make signoff` run end to end
   * - placement-2.rst
     - timing-driven placement, the pose divider and read-port staging, SRAM
       read-data registers at their pins, fanout (runs base, tdp, p2)
   * - trial-placement.rst
     - the long paths of the first placement and their RTL fixes
   * - mutants.rst
     - the two runs added for the mutant survivors, and the survivors left
   * - explore-route.rst
     - what the clock tree and routing meet, and the layer adjustments to
       change before the next routing run
   * - clock-1.0.rst
     - release 1.0's clock network: power by level, cell and gate, the
       ungated flip-flops' load rates, and the cause of its skew
   * - full-1.rst
     - the first full run of release 1.1, recorded in runs/signoff.csv:
       its verdict, the ECO's clock and hold rounds, and release 1.0
       against 1.1
   * - clock-trials.rst
     - the clock tree of release 1.1, from seven tree-stage trials on
       release-1's placement (t1 to t7)
   * - setup-1.1.rst
     - the cause of release 1.1's lower setup slack against 1.0 (sign-off
       folders of release-1 and full-1, `make compare-setup`)
   * - hold-1.0.rst
     - the cause of release-1's fast-corner hold figure (run hold-1) and the
       ECO's second round for hold with its margin (run hold-2)
   * - route-1.rst
     - the SRAM clock lead and the flow's bound on the test controls (r1),
       the run of record to GDS, the whole sign-off run on it, the ECO and
       the sign-off run on its result, with the misses by cause
   * - eco1.rst
     - the release 1.2 ECO on release 1.1's rebuilt database (eco1-1 to
       eco1-4), recorded in runs/signoff.csv by eco1-4, and the traces of
       its port-arc changes and its worst slew
   * - eco1-bench.rst, eco1-mutants.rst
     - the `cut_sweep` and `cut_twice` bench runs on both releases' RTL
       and netlists, the record comparison, and the hand-written mutants
       of the new logic
   * - eco2.rst, release-1.3-bench-1.2.txt
     - the release 1.3 ECO on release 1.2's database (eco2try, eco2-1 to
       eco2-4): the patch, the clock-gate enable that eco2-1 missed, the
       choice of reused nets, the slew round's bound; and release 1.3's
       cases failing on release 1.2's RTL and netlists
   * - ci-time.rst
     - where the time of `make ci` goes, the scan shift check cut to its
       chains' cells, and the steps' order

Pictures
--------

The pictures are generated and are committed with their generators.
`clock-tree.png` is drawn by `make clock-tree-picture`
(`scripts/clock_tree_dump.tcl`, `scripts/clock_tree_png.py`) from the ECO's
final database of run full-1.
`layout.png` is drawn by `make picture FLOW_VARIANT=eco1`
(`scripts/layout_png.py`) from release 1.2's final database of run
release-1.2. `placement.png` is drawn by `make placement-picture`
(`scripts/placement_png.py`) from `3_place.odb` of run route-2 (commit
7bced6d). It shows each unit's cells in one colour, found by
instance-name prefix, and outlines the SRAMs and the keep-out.
