Design review
=============

The plan of the rail profile engine was reviewed before design work by
reviewers who had only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second
review of the plan followed with six more cases. Every fault below was
fixed in the specification before the RTL was written, and each row names
the bench run or flow run that covers it. The bench runs are described in
the reference model's guide (Reference model, section Runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 5 words passed, a core reset alone sets the FIFO read pointer to
       0 and 5 old words are read again, so a profile tail is parsed as a
       header. A fabric reset alone makes the core count 27 words in a
       16-word FIFO.
     - serious
     - Either reset clears both FIFO sides. A core reset clears the fabric
       side and `host_tready` at once, and a fabric reset reaches the core
       side through a synchronizer. `host_tready` stays low until both
       domains are out of reset. The decoder drops bad packets and restarts
       at the next header.
     - bench runs `core_reset` and `fabric_reset`: each reset alone in
       mid-packet, then a packet in the first cycle that `host_tready` is
       high; phase `reset_edge` of `negative_pivot`: a packet offered at the
       first `clk_fabric` edge of a core reset. The extended bench's run
       `reset_pulse` (a core reset pulse between clock edges) and its
       `host_tready` rule in every run. The host FIFO unit testbench: a core
       reset with the host idle, and a core reset pulse that ends before the
       next `clk_fabric` edge
   * - R2
     - After a core reset, frame 0's windows come from a buffer that was
       never written, so `meas_tvalid` goes to X in a four-state simulation.
     - serious
     - A written flag per buffer, cleared by reset and disable. While it is
       clear, windows are open, the second pass skips the buffer and wear is
       flagged invalid. Point words carry a valid bit.
     - bench runs `core_reset` (first frame after reset) and
       `profile_load` (after re-enable), and the four-state reset simulation
   * - R3
     - A profile load right after a disable meets the running second pass
       of the previous frame, and settings changed at frame N reach frame
       N-1's second pass.
     - serious
     - A load waits, with `host_tready` falling, until the disable is
       applied and the last second pass has ended. Each frame's settings
       are latched for its own second pass.
     - bench run `profile_load`: a load right after a disable, and a
       calibration change at a frame boundary
   * - R4
     - With camera B 300 cycles behind camera A, A's next window comes 68
       cycles late, and a stopped camera stops every pose update.
     - serious
     - The update starts when both enabled rails have ended, or 193 cycles
       after the first. A missing rail is flagged. The 128-cycle skew is an
       integration requirement, and window latency counts from each rail's
       own last beat.
     - bench runs `hidden_stripe` (128 cycles of skew) and `skew` (camera B
       300 cycles late, a stopped camera, a short frame, and camera B's last
       beat 193 cycles after camera A's, present, then 194, absent)
   * - R5
     - With every point gated out the normal equations are zero, the
       saturated quotient moves the pose by metres, and no window finds the
       stripe again.
     - serious
     - Below the minimum point count or pivot, only the predict step runs,
       and the frame is flagged. The zero-divisor result is defined. After
       the set number of misses every window opens, and the first pass
       takes every in-range point whatever the outlier gate, so that the
       offsets are regained after a step of more than E.
     - bench run `hidden_stripe` (phases `reacquire` and
       `hidden_stripe`); the extended bench's run `offset_step` (a frame
       that starts during the update that reaches the open count); model
       test of the reacquisition
   * - R6
     - Both rails' point records are due in the same cycle, so a fixed
       record offset reads 33 or 34 cycles against the bound of 32.
     - serious
     - A point record carries its write cycle, and a pose record carries
       each rail's window latency.
     - bench run `workload` (tracing on, aligned cameras), figure
       `row_latency_cycles`
   * - R7
     - Row r is gated while row r+1's window must already be loaded.
     - moderate
     - Two window entries, selected by row parity.
     - bench run `workload` (the stripe moves about 12 pixels a row on the
       gauge face)
   * - R8
     - Gauge (1,435 mm) and cant (up to 180 mm) saturate in Q8.8.
     - moderate
     - Both are signed Q16.16 mm, computed by the pose filter's program.
     - bench run `hidden_stripe` (standard gauge and 180 mm of cant)
   * - R9
     - Uncut rows put about 53 Metal1 rails and 150 via stacks into the
       keep-out.
     - moderate
     - Rows are cut before the grid is built, and Metal1 to Metal5 are
       blocked over the square.
     - floorplan check in CI
   * - R10
     - The host, configuration and formatter line cannot hold 1,000 cells,
       and clock-tree and hold buffers had no line.
     - moderate
     - The formatter has its own line of about 800 cells, and buffers are
       counted apart.
     - cell count per unit at the first synthesis (run record
       `trial-synthesis`)
   * - R11
     - A 6.5 ns stage leaves 0.53 ns for wires after clock-to-output,
       setup, OCV and uncertainty.
     - moderate
     - Stages hold about 5.5 ns of logic before placement, and any stage
       added to the row chain counts against its 32 cycles.
     - placed timing at the slow corner (run record `trial-placement`)
   * - R12
     - Fed along the whole TopMetal1 pins, the IR drop reads near 0.01%
       whatever the grid is.
     - moderate
     - The drop is computed with the supply fed only where the top level's
       TopMetal2 straps will cross the pins.
     - sign-off IR-drop check with those sources
   * - R13
     - SRAM inputs need about 0.9 ns of hold at the slow corner, against
       0.47 ns of clock-to-output.
     - moderate
     - The flow adds hold delay on the inputs, or clocks the macros later
       within the read path's slack.
     - hold at both corners after the clock tree
   * - R14
     - A core reset at beat 2 of a frame record drops its `tlast`, and the
       receiver merges the next record into it.
     - moderate
     - Beat 0 of every record carries its kind, and the interface
       specification says that a reset can cut a record short.
     - bench run `core_reset` (reset in the middle of a frame record)
   * - R15
     - At 2.2 mm, rail B's point buffers cannot sit east of the centre.
     - minor
     - The pair ends 40 um west of the keep-out, with at least 40 um of
       channel to rail A's pair.
     - floorplan check in CI (macro positions)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A brighter steady reflection wins a row once, is stored as valid, and
       then steers that row's window in every later frame, because the
       outlier gate leaves the stored point unchanged.
     - serious
     - The first pass writes its outlier result back into the row's point
       word, and the window generator skips such rows.
     - bench run `workload` (a brighter reflection beside the stripe)
   * - S2
     - A profile load sent while the rail is enabled holds `host_tready` low
       until a reset, because the disable can only come behind it. A
       disable sent while the camera is stopped never takes effect.
     - serious
     - A load with no disable applied or pending is dropped and counted. A
       pending disable takes effect at once between frames or after 1,500
       cycles without a beat.
     - bench runs `fabric_reset` (a load without a disable) and `skew` (a
       disable applied after 1,500 idle cycles with a load waiting)
   * - S3
     - A buffer that held a complete frame keeps its written flag while a
       later frame that stops after 300 rows refills it, so old rows pass as
       new.
     - serious
     - The `tuser` beat that starts a frame clears its buffer's flag, and
       only the end of its 512th row sets it again.
     - bench run `skew` (a camera stopped in a buffer that held an older
       frame)
   * - S4
     - A reset of one domain changes the other side of the FIFO between
       clock edges while that side keeps running.
     - serious
     - A fabric reset reaches the core side through a synchronizer of the
       core domain, so both its assertion and release are synchronous
       there. A core reset clears the fabric side at once, as it does the
       camera ports, because the host port must close with the core side
       and a short core reset can end before any `clk_fabric` edge. The
       fabric side is released on `clk_fabric` through its own reset
       synchronizer.
     - bench runs `fabric_reset` (reset while a settings packet is read)
       and `core_reset`, the host FIFO unit testbench, and the crossing
       check of sign-off
   * - S5
     - A frame that loses one row ends only at the next `tuser`, and its
       pose update runs during the next frame.
     - moderate
     - A frame ended by `tuser` is void: it starts no update, its sums are
       discarded, its flag stays clear, and the next frame's windows are
       open.
     - bench run `skew` (a frame that loses its last row)
   * - S6
     - A window written early replaces the entry that the previous row
       still needs.
     - moderate
     - The window of row r+2 is written 19 to 31 cycles after row r's last
       beat, and only rows 0 and 1 are written before a frame starts.
     - bench run `workload` (the stripe moves about 12 pixels a row)

Clock tree of release 1.1
-------------------------

Release 1.1 replaces the stock clock tree of release 1.0 with one designed for power, skew and
hold margin (see the implementation flow guide, section Clock tree). Its plan was reviewed
against release 1.0's reports in the same way, and each fault was fixed as shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ECO repairs hold with a 0.05 ns margin on the parasitics from
       before its edits, then buffers SRAM pins, repairs slew on estimates,
       splits fanout and routes, with no hold check after. Release 1.0's
       worst endpoint (`A_DIN[33]` of a profile SRAM) fell from 0.05 ns to
       +0.0066 ns, so a 0.020 ns target repaired the same way reads about
       -0.023 ns.
     - serious
     - Hold is repaired in a second ECO round, on sign-off's parasitics of
       the first round's routed database, and only the nets that it changes
       are routed again.
     - the ECO log's hold slack at the repair and sign-off's hold slack on
       the same database, and the goal `hold_slack_ns` of at least
       0.020 ns
   * - C2
     - The plan compared 0.321 ns of skew at the fast corner on the tree
       stage with 0.585 ns at the slow corner after routing, and concluded
       that skew grows after the tree. At the fast corner the routed skew
       is 0.265 ns, lower than at the tree.
     - moderate
     - Skew is traced in the tree as built and ideas are compared at the
       slow corner, where 0.30 ns is about 0.14 ns at the fast one.
     - `make clock-report` with its 0.30 ns bound at the slow corner, and
       `make test-clock-skew`
   * - C3
     - A new insertion delay changes every port arc that the top sees. A
       top balanced for release 1.0 with a mean insertion 0.10 ns later at
       the fast corner misses hold on a camera input by about 0.05 to
       0.07 ns.
     - moderate
     - Release 1.1 is stated as needing new port timing at the top, and
       the integration notes give the change of mean insertion and of the
       largest port arcs at each corner.
     - `make compare-views` on the new database, and the table of changes
       in the integration notes
   * - C4
     - A clock gate cloned for each leaf cluster costs about 1.7 uW
       whether open or not and makes the level above it run every cycle.
       Some 420 clusters of eight seldom-enabled registers would add about
       2 mW against a 15.0 mW clock target.
     - moderate
     - A gate is cloned at most once per unit region. No gate of this
       design clocks registers of two units, so none is cloned; each is
       moved to its registers' centroid.
     - sign-off's `clock_power_mw` on the run that places the gates
   * - C5
     - runs/signoff.csv holds 59.30 mW, and sign-off's `record` check
       allows 2%, so a release run at 45 mW ends in SIGNOFF FAIL.
     - moderate
     - The best full run is recorded with `--record` and committed before
       the release run, which must repeat its database.
     - the release run's `record` check (release-1.1: 19 of 19 items
       passed)

Release 1.2 ECO
---------------

Release 1.2 counts a point record's write cycle from its own frame and is made as a functional
ECO on release 1.1's final database (see the implementation flow guide, section Release 1.2
ECO). Its plan was reviewed against the requirements and the sign-off tool's documentation, and
each fault was fixed as shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan repaired hold after placing and stitching the new cells
       and before routing them. The new nets (scan links of 0.16 to 0.20 ns
       clock-to-output at fast among them) have no wires then, and the
       incremental router and antenna diodes move nearby paths after it.
       Release 1.1 signs off at +0.0288 ns against +0.020 ns, so 9 ps of
       change fails the goal.
     - serious
     - The ECO routes, repairs antennas and is extracted with sign-off's
       parasitics first. Hold is then repaired at the fast corner in both
       modes by release 1.1's second round, which routes again.
     - the hold slack at the repair and at sign-off on one database, and
       sign-off's hold goal on `rpe_eco1` (eco1-4 and release-1.2: +0.0502 ns at the
       repair, +0.0321 ns at sign-off, fast corner, both modes)
   * - E2
     - About 17 new flip-flops a rail need clock pins, and every released
       leaf buffer drives eight, the fanout limit. Stretching a leaf 150 um
       to a free pin makes its sinks 14 ps later at fast. A new clock gate
       adds 0.33 to 0.36 ns at slow and breaks the 0.30 ns skew bound.
     - serious
     - The new flip-flops have no clock gate. Each group of at most eight
       gets a new `sg13g2_buf_4` leaf at its centroid, fed from a
       leaf-level node with a free load and the median arrival. The leaves
       and the new clock pins are excepted in `[frozen]` with the reason.
     - sign-off's frozen, electrical, clocks and slack checks on
       `rpe_eco1`, and `make clock-report` with its 0.30 ns bound on the
       ECO database (eco1-4 and release-1.2: all pass, `clk_core` skew 0.189 ns)
   * - E3
     - The acceptance run cut frames at eight offsets. A `tuser` at any
       offset from 1 to the point's latency comes before the write, and a
       second `tuser` inside that latency is a case of its own.
     - moderate
     - The bench run `cut_sweep` cuts both rails' frames at every offset
       from 1 to 33 cycles and once twice within the latency.
     - `cut_sweep` (on the extended bench from release 1.4) fails on
       release 1.1's RTL and netlists (38 row-latency
       errors) and passes on the patched RTL and the ECO's netlists (eco1-4 and release-1.2
       gatesim); `make compare-records` finds every record equal outside
       bits 33:17
   * - E4
     - Views written from the ECO's session with several corners loaded
       would give the fast view the slow clock-to-output (1.85 ns for
       0.84 ns), which hides hold misses at the top.
     - moderate
     - The views are written from the ECO's final database by the
       project's views flow, one corner to a session.
     - `make check-views` and `make compare-views` on the ECO database,
       and `make compare-releases` against release 1.1 (eco1-4 and release-1.2: views
       within 3.5 ps of the block, three ports moved by over 5 ps, listed
       in the integration notes)
   * - E5
     - The plan met SRAM input hold by clocking the macros later than
       their input registers, which adds to the hold needed.
     - minor
     - The macros lead their input registers, as the clock plan states.
       The ECO adds no SRAM clock and moves no SRAM clock pin.
     - the clock report's SRAM margin on every database (eco1-4 and release-1.2: 0.227 to
       0.530 ns at the slow corner)
   * - E6
     - Not a fault: a configuration that includes the locked limits file
       passes the lock check under the name `rpe_eco1`. A patched file
       that is missing fails it, so CI must apply the patch first.
     - none
     - CI runs `make eco1-sources` ahead of sign-off's lock, design and
       bench checks on `signoff/rpe_eco1.toml`.
     - `make eco1-function` in CI

Release 1.3 ECO
---------------

Release 1.3 compares a first-pass point's whole frame number and ends a
second pass whose buffer a new frame takes (RPE specification, Point
buffers and Residual unit). It is made as a second functional ECO on
release 1.2's final database (see the implementation flow guide, section
Release 1.3 ECO). Its plan was reviewed against the requirements, the
released RTL, model and flow and the sign-off tool's documentation, and
each fault was fixed as shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Release 1.2's copy applies every `eco/*.patch` in name order. A
       release 1.3 patch there would be signed off as release 1.2, or
       applied ahead of the lines that it needs.
     - serious
     - The release 1.3 patches sit in `eco/release-1.3/` and are applied
       after release 1.2's to a copy of their own (`make eco2-sources`).
     - `make eco2-isolation` in CI (release 1.2's copy holds no whole-frame
       compare, and the check fails on release 1.3's copy), and `rpe_eco1`'s
       record check in the release run
   * - F2
     - A pose update latches each rail's written flag and buffer at its
       start. Rail B's pass can start some 4,700 cycles after its frame's
       end, so a next frame cut within about 50 rows starts writing the
       buffer that the pass is still to read, and the pass reads the new
       frame's rows and settings. The model raised a race there.
     - serious
     - A `tuser` that clears the written flag of a buffer whose pass is
       pending or running ends that pass, and its figures are not valid.
       The specification gives the cycle boundary, the model the outcome,
       and the RTL follows.
     - `cut_sweep` (on the extended bench from release 1.4) ends a pending
       and a running pass on each rail,
       bit-exact with the model. It fails on release 1.2's RTL and
       netlists (runs/release-1.3-bench-1.2.txt) and passes on release
       1.3's. The pass-end unit testbench sweeps the boundary cycle by
       cycle, and catches the mutants that end a pass one cycle late
   * - F3
     - Release 1.2's worst slew, 0.725 ns, is the rise of `eco1_0711`, an
       `sg13g2_o21ai_1` with four loads and no larger size. A buffer before
       one load leaves three on the weak driver, and the resizer either
       stops on held cells or moves released ones.
     - moderate
     - A slew round on sign-off's parasitics puts one buffer beside the
       driver of every net over 0.60 ns, `eco1_0711` among them, taking
       all its loads. Hold is repaired after it, last.
     - sign-off's electrical check of `rpe_eco2` with a 0.60 ns transition
       limit, and its hold goal (eco2-4: worst slew 0.578 ns at slow, hold
       +0.0476 ns at fast in both modes)
   * - F4
     - `make signoff` runs releases 1.1 and 1.2 side by side, and 1.2's ECO
       empties its result folder. A third parallel job for 1.3 has no
       database to start from, and one that calls 1.2's ECO target runs two
       of them in one folder.
     - moderate
     - `make signoff` runs `eco`, then releases 1.1 and 1.2 side by side,
       then `make signoff-eco2`, whose ECO copies release 1.2's final
       database. No release 1.3 step calls release 1.2's ECO target.
     - the release run from a clean checkout with `build/` empty
   * - F5
     - Sign-off allows twelve bench runs, and `rpe_eco1` has twelve.
     - minor
     - Release 1.3's cases go into `cut_sweep`, and `cut_twice` stays a
       make target. From release 1.4, `cut_sweep` needs the extended bench
       and runs in `make bench-ext`, and `cut_twice` is among sign-off's
       twelve runs.
     - sign-off's design and bench checks on `rpe_eco2` (`make
       eco2-function` in CI)
