Mutants
=======

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and needs 85% and 70% of them caught by the bench runs.

The first draw, on the six runs of commit 722064d, caught 18 of 30. Its
survivors showed what the runs left out: no update with rail A absent and
rail B present, no frame voided by a row shorter than 32 beats, no run with
`test_mode` high, no host FIFO filled to its 16 words, and no frame record
held in its place behind backpressure.

Two runs were added (commit 1606c7b), with a camera flag for a 16-beat row
and a `+test_mode=1` plusarg in the bench. `absent_rail` runs camera A 300
cycles late and hides a stripe so that an update fails. `host_backlog` holds
a profile load in test mode while eight packets queue behind it, and keeps
`meas_tready` low until the first frame record has waited in its place. The
bench now also checks, once the stream has drained, that the dropped-record
counts equal the records missing.

The `cut_frame` run (commit bf305c6) stops both cameras after row 319 and
starts the next frames 19 and 37 cycles after the last beat, so that a
`tuser` meets a point inside the residual unit and a window read on its way.
It came with the residual unit's fix of commit 9bc4ab7, which changed the
draw: of the fix's two new mutants, `cut_frame` catches one and the other is
proved equivalent.

Two more runs and a timing check followed (commits d6a113d to b8e9695):

* `negative_pivot` gives a negative divisor. The stripe shows only on the
  crown of both rails, in rows whose design-profile point has no step, and in
  one sloped row of rail A. The lateral pivot rounds to zero, and with a
  minimum pivot of -64 mm the program divides by zero and then by the
  vertical pivot of -10.0. Its quotients reach x1 and x2 in the pose record
  and the cant in the frame record.
* `gauge_bands` gives rail B a gauge band of 0.75 mm against rail A's
  2.0 mm, and widens it to 6.0 mm at a `tuser` that comes before rail B's
  second pass of the frame before. Each band gives its own gauge and rail B
  lateral wear.
* The bench times each pose record from the row-0 windows that its window
  latencies place (RPE testbench guide, Pose record timing), so a window
  latency 2 cycles off fails the workload run.

A single present rail cannot give a negative pivot. Its lateral and
vertical columns are then equal, so p2 and c3 are exactly zero, and a
negative minimum pivot only turns the roll step into a division of zero by
zero. That is why `negative_pivot` takes both rails.

.. list-table::
   :header-rows: 1

   * - Draw
     - First draw (722064d)
     - Commit 1606c7b
     - Commit 9bc4ab7 (`cut_frame`)
     - Commit b8e9695 (`negative_pivot`, `gauge_bands`)
     - Merged runs (5aab1ed)
   * - All modules
     - 18 of 30 (60%)
     - 28 of 30 (93.3%), 2 more proved equivalent
     - 28 of 30 (93.3%), 2 more proved equivalent
     - 28 of 30 (93.3%), 2 more proved equivalent
     - 28 of 30 (93.3%), 2 more proved equivalent
   * - Control logic
     - not reached
     - 14 of 20 (70%), 3 more proved equivalent
     - 15 of 20 (75%), 4 more proved equivalent
     - 16 of 20 (80%), 3 more proved equivalent
     - 16 of 20 (80%), 3 more proved equivalent

Each figure comes from `signoff run signoff/rpe.toml --only mutants` on the
runs of its commit (1,107 s on 9bc4ab7 and 861 s on b8e9695, both at
`-j 2`). Commits 9bc4ab7 and b8e9695 were made apart, each without the
other's runs, and the merged column comes from one check on all eleven runs
(`--only mutants,coverage -j 3`, 576 s), which also gives 99.1% of lines
(2,169 of 2,188) and 98.3% of branches (853 of 868). Six mutants survive it.
`divisor` and `preparing` (below) are caught at b8e9695, both first by
`negative_pivot`.

Survivors
---------

Only the `flush_count` survivor can change an output, and only in a field
that the interface leaves free. Line numbers are those of commit 9bc4ab7 and
later, except for `divisor_triple`, whose line is that of commit f113a1d.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - `rpe_residual.sv:793`, `gauge_hit` inverted in the phase case
     - The held value is inverted in every cycle with a point in slot 0. Slot
       0 changes only in phase 7, so phases 0 and 1 flip the value twice
       before phase 2 reads it.
   * - `rpe_rail_memory.sv:139`, `ev_frame_void` stuck at 0 in rail B's
       written flag
     - The flag of a void frame is set at its 512th row. The window generator
       opens every window after a void frame anyway, and an update latches
       the flag only for an armed rail, which a void frame never is. The
       `tuser` of the next frame but one clears the flag before any other
       read.
   * - `rpe_residual.sv:810`, `gauge_hit` case match stuck at 1
     - `gauge_hit` is then taken again in phases 0 and 1, from the same
       `z_value` (written in phase 6). The pass's gauge band changes only when
       a rail's pass begins, and a pass ends only once no second-pass point
       is left in slots 0 to 2, so the band is the same as in phase 7.
       `gauge_bands` shows each band in the records and still cannot reach
       it.
   * - `rpe_window_rail.sv:125`, `flush_count[1]` stuck at 0
     - Needs a window read on its way when a frame starts. The `cut_frame`
       run has that timing, because camera A's frame start comes in the
       cycle that grants the read of row 321. With the bit forced to 0 in a
       copy of the RTL, that read's data is taken as the window of row 0.
       Only a frame that a `tuser` cuts leaves a read on its way at the next
       frame start, and a cut frame is void, so every window of the next
       frame is open and the windows stay the same. Without a cut, a read
       can be on its way only when a frame follows a complete frame with no
       blanking, which the specification's 1,500 cycles rule out. The bit
       does reach the port, because every flush of rail B then lasts 1 cycle
       instead of 3. Its row-0 window is written 2 cycles sooner after each
       update, and each pose record gives rail B a window latency 2 cycles
       lower (637 instead of 639 in `workload`). The latency still places
       the window where it was written, so the bench's pose record timing
       holds, and the cases mask the latency because the model does not
       predict it. Only a check of this RTL's exact latency, which the
       interface bounds at 1,500 but does not fix, would catch the mutant.
   * - `rpe_residual.sv:388`, the point-queue condition inverted for
       `wait_row_a`
     - The row register then loads `point_row_a` in every cycle without a
       new point. The centroid divider holds `point_row_a` at its point's row
       from at least 9 cycles before the point until the next row's division
       starts, at least 32 cycles after the row end, and a point waits at
       most 16 cycles. Only a row shorter than 32 beats starts a division
       sooner, and such a row voids its frame, whose sums and windows are not
       used. The idle beats of `fabric_reset` give every phase alignment.
   * - `rpe_stripe_front.sv:261`, `hold_pending` stuck at 1 in
       `evaluate_next`
     - `hold_pending` is low with `hold_last` low only before the first frame
       beat after a reset. The mutant then evaluates the cleared hold
       register once, which gives no peak and ends an unsearched row 0 in a
       network that is fresh anyway.
   * - `rpe_pose_divider.sv:116`, the `PREPARE` case match stuck at 1 for
       `divisor_triple`
     - The triple is then loaded from `divisor_value` in every cycle. Only
       the trial subtraction of `ITERATE` reads it, and `divisor_value`
       holds from `PREPARE` through `ITERATE`, so the triple read there is
       the same.

The four survivors that cannot change an output in the table (both
`gauge_hit` mutants, `hold_pending` and `divisor_triple`) were checked at
commit f113a1d in two ways. A copy of the RTL that prints every change of an
output port gave the same trace with each mutant as without it, in the
twelve runs of design.json and the three runs of the extended bench. With
`flush_count` the traces differ only in rail B's window latency. SymbiYosys
also proves, by k-induction on a copy of each module with the properties
added, the facts that the reasons use: the held `gauge_hit` of the first
mutant differs from the design's only in odd phases of a slot with a point
in slot 0, the second mutant's value read in phase 2 equals the design's,
the hold stage is idle with `hold_last` low only before a frame's first
beat has reached it, and in `ITERATE` the triple is three times
`divisor_value`, which was the same in the cycle before. The second
`gauge_hit` proof assumes that a pass starts only while the residual unit's
pass control is idle, which the pose filter's busy flag gives, and a check
of that condition in the fifteen runs never failed. Each proof passed
(SymbiYosys DONE, PASS), and with a wrong property in place of each the
induction step found a counterexample (DONE, UNKNOWN), so none of them holds
vacuously. A full output comparison of the divider and its mutant did not
finish within 15 minutes and was stopped. The copies with their
properties and the proof scripts were not kept in the repository, so the
proofs cannot be run again from it.
