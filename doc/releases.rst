Release notes
=============

The rail profile engine is released as one flat IHP SG13G2 macro. Each
release is signed off by its release run, one ``make signoff NUM_CORES=8``
from a clean checkout with ``build/`` empty, and every figure below is given
with the run that measured it. Release 1.1 is a new build with a clock tree
of its own, releases 1.2 and 1.3 are functional ECOs on the final database
of the release before, and release 1.4 is a new build from sources that
hold them both. You will find the latest release's figures in the README's table
of targets, and the record of each run in the table of runs
(runs/README.rst).

Release 1.4
-----------

Release 1.4 mends four faults that legal input shows at the ports and
times one more port:

* A core reset closes the host port at once, however short it is. The
  write side of the host FIFO, the host receiver and `host_tready` are
  cleared by either reset and released on `clk_fabric` through a reset
  synchronizer of their own (`u_host_fifo/u_write_side_reset`), so no word
  is taken into a FIFO that the reset clears, and none is read twice after
  a pulse that holds no `clk_fabric` edge.
* The pose filter reacquires the offsets after misses. While the miss count
  is at least 1 and at least the open count at a frame's start, the first
  pass takes every in-range point of the frame whatever the outlier gate
  (specification, Residual unit, Reacquisition).
* Points in flight keep their own frame's settings: the first pass takes a
  point by its frame's enable and calibration, a point record is sent by
  its frame's trace bit, and a row is gated with its frame's half-width.
* Sign-off's shift mode times `scan_en` from its port against its 40%
  budget, and the timing views carry its setup and hold arcs.

The block is built in one run from the sources, which now hold releases
1.2 and 1.3, so the clock tree, placement and every port arc are new. The
pins are placed by the same script on the same outline. The RTL adds four
flip-flops (the trace bit that a row keeps and the reacquisition flag, on
each rail), the write-side reset synchronizer's two stages replace those of
the synchronizer that they remove, and every latency is kept.

The release run, release-1.4 (runs/release-1.4.rst), is one `make signoff
NUM_CORES=8` from a clean checkout of 0cbc35a with `build/` empty. It
rebuilt run full-2's databases exactly, so every layout figure below is the
same in both runs.

* Verdict: SIGNOFF PASS at level `rpe` with 28 checks passed; `record`
  wrote the run's figures into runs/signoff.csv.
* Sign-off's bench is the testbench of release 1.1, held fixed in tb/. The
  cases that need a core reset pulse between clock edges, a camera pause or
  a deeper frame ring run on the extended testbench (tests/bench/README.rst)
  in `make bench-ext`, outside sign-off.
* On the held bench, four of the twelve runs fail on release 1.3's RTL and
  on its synthesized and final netlists
  (runs/release-1.4-held-bench-1.3.txt). On the extended bench, the runs
  offset_step, reset_pulse and core_reset also fail on release 1.3's RTL.
* The tests that catch two more of sign-off's mutants came after the
  release commit (231481d, cases only). Sign-off's function checks at that
  commit give the mutant figures of the last column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (release-1.2)
     - Release 1.4 (release-1.4)
   * - Power at the workload, clock network
     - at most 45.0 mW, 15.0 mW
     - 42.42 mW, 13.78 mW
     - 42.04 mW, 13.43 mW
   * - Hold, fast corner, func and shift
     - at least +0.020 ns
     - +0.0321 ns
     - +0.0391 ns
   * - Setup, slow corner, func
     - at least 0
     - +0.802 ns
     - +0.598 ns
   * - Worst slew, slow corner
     - at most 0.75 ns
     - 0.725 ns
     - 0.506 ns
   * - IR drop, worst rail
     - at most 3%
     - 0.056%
     - 0.063%
   * - Cell area
     - \-
     - 1,163,792 um2
     - 1,170,905 um2
   * - Scan chains
     - \-
     - 1,369 to 1,387 flip-flops on clk_core
     - 1,375 on each clk_core chain
   * - Coverage of lines and branches; mutants
     - at least 90%; 85% and 70%
     - 99.1%, 98.3%; 28 of 30, 16 of 20
     - 99.1%, 98.2%; 28 of 30, 16 of 20 (at 231481d; 26 of 30 and 16 of
       20 in the release run)

Release 1.3
-----------

Release 1.3 takes a first-pass point only when its row's whole frame
number is the rail's current one, and a `tuser` that starts a frame in the
buffer of a pending or running second pass ends that pass. It was made as a
functional ECO on release 1.2's final database and signed off at level
`rpe_eco2` in run eco2-4 (SIGNOFF PASS, 30 checks, runs/eco2.rst) at commit
dc01576, where its flow still runs. It had no release run, and release 1.4
replaces it.

Release 1.2
-----------

Release 1.2 counts a point record's write cycle from the ``tuser`` of the
frame that the record names (interface specification, Point record). It is
made as a functional ECO on release 1.1's final database. The changes to the
RTL, model, cases and bench are patches under ``eco/``, and
``flow/scripts/eco1.tcl`` adds 34 scan flip-flops with the gates of their
fan-in, rewires 34 registers and routes on every layer (flow guide, Release
1.2 ECO). You sign it off with ``signoff/rpe_eco1.toml``.

Version 1.2 is commit 61b4652, the commit of its release run. Up to commit
12589dc, the commits after it change only documents, run records and the
``drc-extra`` target, which ``make signoff`` does not run. The figures come
from the release run release-1.2, one ``make signoff NUM_CORES=8`` from a
clean checkout of 61b4652 with ``build/`` empty (runs/release-1.2.rst). That
run rebuilt release 1.1, made the ECO on it and signed off both.

* Verdict: SIGNOFF PASS at level ``rpe_eco1`` with 30 checks passed,
  ``frozen``, ``equiv``, ``rtl`` and ``record`` among them. ``record``
  matched the 19 figures of run eco1-4 in runs/signoff.csv, and every check
  of the project's own passed on the same database. The ECO's hold round
  read +0.0332 ns at the fast corner before its repair and +0.0502 ns at the
  repair. Sign-off reads +0.0321 ns on the finished database.
* Release 1.1, rebuilt in the same run at level ``rpe``: SIGNOFF PASS with
  29 checks passed, ``record`` among them, and every check of the project's
  own passed.
* Release 1.1 erratum, corrected here: release 1.1 restarts the write cycle
  at every ``tuser``. A record whose point is written after a ``tuser`` cut
  its frame therefore carries the cut frame's number with a write cycle
  counted from the next frame's start (interface specification, Point
  record). The bench run ``cut_sweep`` cuts the frames of both rails at every
  offset from 1 to 33 cycles after the last row's end, and once twice within
  the latency. It fails on release 1.1's RTL with 38 row-latency errors and
  on its synthesized and final netlists (runs/eco1-bench.rst). It passes on
  release 1.2's RTL and netlists, where every point record's row latency is
  20 cycles. Every record of the two releases is equal outside bits 33:17
  (``make compare-records``).
* DRC with the kit's extra rules, which the release run leaves out as at any
  release of over 10,000 cells: sign-off's drc check with all 862 rules, the
  latch-up deck included, passes with 0 markers on the same layout
  (``make drc-extra`` on eco1-4's GDS, runs/release-1.2.rst, Not run).
* The abstract's 262 pins and their 446 shapes equal release 1.1's
  (``make compare-abstracts``). Three port arcs moved by more than 5 ps, those
  of ``cam_a_tuser``, ``cam_a_tready`` and ``scan_out[2]``, and each is traced
  to its cause (integration notes, Release 1.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (release-1.1)
     - Release 1.2 (release-1.2)
   * - Power at the workload, clock network
     - at most 45.0 mW, 15.0 mW
     - 42.08 mW, 13.67 mW
     - 42.42 mW, 13.78 mW
   * - Hold, fast corner, func and shift
     - at least +0.020 ns
     - +0.0288 ns
     - +0.0321 ns
   * - Setup, slow corner, func
     - at least 0
     - +0.810 ns
     - +0.802 ns
   * - ``clk_core`` skew at the slow corner (clock report)
     - at most 0.30 ns
     - 0.188 ns
     - 0.189 ns
   * - Clock-pin slew, typical corner
     - at most 150 ps
     - 126 ps
     - 126 ps
   * - Worst slew, slow corner
     - at most 0.75 ns
     - 0.486 ns (an SRAM pin)
     - 0.725 ns (a new gate's input)
   * - IR drop, worst rail
     - at most 3%
     - 0.056%
     - 0.056%
   * - Cell area
     - \-
     - 1,158,554 um2
     - 1,163,792 um2
   * - Cells added, resized, moved, removed; nets rerouted (``frozen``)
     - no released cell moved or removed
     - \-
     - 342, 0, 0, 0; 775
   * - Scan chains 3 and 4
     - \-
     - 1,370 and 1,369 flip-flops
     - 1,387 and 1,386 flip-flops
   * - Coverage of lines and branches; mutants
     - at least 90%; 85% and 70%
     - 99.1%, 98.3%; 28 of 30, 16 of 20
     - 99.1%, 98.3%; 28 of 30, 16 of 20; 11 of 11 hand-written mutants of
       the new logic (one more equivalent)

Release 1.1
-----------

Release 1.1 replaces release 1.0's stock clock tree with one designed for
power, skew and hold margin (flow guide, Clock tree; runs/clock-trials.rst).
It repairs hold in a second ECO round on sign-off's parasitics of the routed
first round.

Version 1.1 is commit 2b3a7c8. The figures come from the release run
release-1.1, one ``make signoff NUM_CORES=8`` from a clean checkout of
2b3a7c8 with ``build/`` empty (runs/release-1.1.rst). Its databases, from
synthesis to the ECO's final one, and its views are byte-identical to those
of run full-1 (runs/full-1.rst), which runs/signoff.csv records.

* Verdict: SIGNOFF PASS at level ``rpe`` with 29 checks passed, ``record``
  among them. The goals of 1.1 are met: power 42.08 mW (at most 45.0), clock
  network 13.67 mW (at most 15.0) and hold +0.0288 ns at the fast corner in
  both modes (at least +0.020). Every check of the project's own passed in
  the same run, with ``clk_core`` skew 0.188 ns at the slow corner (at most
  0.30).
* runs/signoff.csv holds full-1's figures, and the release run's ``record``
  check matched all 19 of them.
* From 2b3a7c8 to the start of release 1.2, only documents, run records and
  the ``compare-setup`` target changed, and ``make signoff`` does not run
  that target. Release 1.2 leaves release 1.1's RTL, bench, model, cases,
  flow scripts and sign-off configuration as they are. Its release run
  rebuilt 1.1 with ``record`` passing (release-1.2).
* You must give the top level new port timing for 1.1. Its insertion is
  0.77 ns later at the slow corner and 0.27 ns later at the fast one
  (integration notes, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-1)
     - Release 1.1 (release-1.1)
   * - Power at the workload, clock network
     - 59.30 mW, 30.41 mW
     - 42.08 mW, 13.67 mW
   * - ``clk_core`` skew at the slow corner (clock report)
     - 0.585 ns
     - 0.188 ns
   * - ``clk_core`` insertion, slow / fast
     - 1.824 to 2.410 / 0.832 to 1.097 ns
     - 2.876 to 3.064 / 1.239 to 1.324 ns
   * - Hold, fast corner; setup, slow corner
     - +0.0066 ns; +0.885 ns
     - +0.0288 ns; +0.810 ns
   * - Cell area; clock buffers
     - 1,247,084 um2; 2,821 and 510 dummy loads
     - 1,158,554 um2; 3,617 with the pads, no dummy load

.. image:: ../runs/clock-tree.png
   :width: 600
   :alt: clk_core tree of run full-1 by level, drawn by make clock-tree-picture
         (the release run's final database is byte-identical)

Release 1.0
-----------

Version 1.0 is commit 7af535c. Its figures come from the release run
release-1, one ``make signoff NUM_CORES=8`` from a clean checkout of commit
6dcb8c5 with ``build/`` empty (runs/release-1.rst). From 6dcb8c5 to 7af535c
only documents, run records and the ``drc-extra`` target changed, and
``make signoff`` does not run that target. You will find 1.0's table of
targets in the README of commit 7af535c.

* Verdict: SIGNOFF PASS at level ``rpe`` with 29 checks passed. Lock,
  frozen, rebuilt, levels and faults were not applicable, and the pending
  list was empty. Every check of the project's own passed on the same
  database.
* Hand-off views: GDS, abstract, netlist with the scan chains, SPEF and
  Liberty at the slow, typical and fast corners, and the constraints of both
  modes. They are built by ``make views`` and passed its check, with each
  timing view within 3.6 ps of the routed block at its corner. The
  integration notes tell you how to place and connect the block.
* Open at 1.0: the items in the README's open items, none of which misses a
  requirement. Hold at the fast corner has the least margin (+0.0066 ns).
  The kit's extra DRC rules and the density rules are not part of the
  sign-off run.

RTL freeze
----------

The RTL is frozen at commit 3c2187e. Since then ``rtl/`` has changed twice,
each time for a reason named in its commit. The residual unit's fix
(9bc4ab7) keeps a point of a frame that a ``tuser`` cut while the point was
in the unit out of the next frame's sums, as the ``cut_frame`` bench run
showed. The pose filter's change (3ef4256) stages the divider's operands a
cycle ahead of the issue and registers the register-read select, because
sign-off's slack report put every failing endpoint of run eco-1 on the
divider's operand registers. Both keep every record bit-exact with the
model.

The outline that the utilization formula gave at the trial netlist, and that
``flow/config.mk`` fixes, is a die of 2375.52 x 1409.94 um (3,349,341 um2)
with a core of 2355.36 x 1387.26 um, at 46.92% utilization by the plan's
formula.

Trial netlist
-------------

``CANDIDATES`` is 2, the value nearest the requirements' estimate (run record
trial-synthesis). The table gives the logic cells per line of the plan at
run trial-3, without buffers and tie cells, from ``scripts/unit_cells.py``.
These are the planned sizes that the specification gives per unit, and the
estimate is shown beside them.

.. list-table::
   :header-rows: 1

   * - Line of the plan
     - Cells
     - Flip-flops
     - Estimate
   * - Stripe front ends, candidate networks, rail memories
     - 20,415
     - 3,194
     - 17,000
   * - Residual unit
     - 7,426
     - 1,139
     - 5,500
   * - Pose filter and window generator
     - 16,053
     - 2,434
     - 9,500
   * - Host receiver, FIFO and configuration
     - 4,207
     - 2,331
     - 1,000
   * - Measurement formatter
     - 2,659
     - 1,042
     - 800
   * - Whole design
     - 50,768
     - 10,140
     - 33,000

At trial-3 the outline is a die of 2375.52 x 1409.94 um (core 2355.36 x
1387.26 um) at 46.92% utilization by the plan's formula, and 49.05% once
placed and repaired. Setup at the slow corner after the trial repair is WNS
-0.116 ns and TNS -0.745 ns. The outline was frozen there, with the RTL.
