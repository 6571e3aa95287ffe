Runs eco1-1 to eco1-4
=====================

These runs build release 1.2, the write-cycle ECO, on release 1.1's final database as
`make eco NUM_CORES=8` rebuilt it at commit 5848b58 (1:26:15 from an empty `build/`, SIGNOFF
PASS for `rpe` with `record` passing in `make signoff-rpe NUM_CORES=4`, 32:40). Each ran
`make eco1 ECO1_DEPENDS=` and then `signoff run signoff/rpe_eco1.toml`. The patch is the same
in all of them: 34 new flip-flops (`row_write_cycle` of both rail memories), 264 gates of their
fan-in and 34 rewired `record_cycle` registers.

eco1-1: the resizer stops on held cells
---------------------------------------

Commit 62806ab, `NUM_CORES=6`. Repairing slew and fanout on placement estimates, the resizer
also picked released nets whose slew the estimates put over the limit. With every released
cell held (dont touch), it could not buffer one of them and stopped::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_pose/u_registers.state_register\[12\].u_gate/u_cell/SCE' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_pose/net21319

A trial on the base variant's final database (before release 1.1's ECO rounds), without the hold,
had resized 43 released cells, which
legalization then moved, and sign-off's frozen placement failed on 19 moved cells. The fix is
the project's own fanout split on the ten new gates with ten loads, and no resizer.

eco1-2: a new buffer feeds itself
---------------------------------

The scripts of commit bf9410f, `NUM_CORES=8`, 0:50 to GDS. Sign-off failed 10 checks::

  fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (u_mem_a.eco1_0645), (u_mem_b.eco1_0644)
  fail registers: 34 of 10207 registers' next states differ from the synthesised netlist
  fail slew/func/slow_1p08V_125C: 16 pins over; worst u_mem_a/row_write_cycle[7]$_DFF_PN1_/SCE 0.8973 ns

The copied buffer `eco1_0645` (the fan-out of `ev_row_end`) still had its input on the
released net when its load was moved to the nearest buffered copy of that net, and its own
output was that copy. The loop made every `row_write_cycle` register wrong, so gate
simulation, equivalence, power and the goals failed with it. Scan enables had been hung on the
copy whose driver was nearest, a net that reaches clock-gate enables across the die. The fix
takes every new load off first, measures the distance to a copy's nearest pin, and takes only
copies with at most six loads.

eco1-3: two slew misses
-----------------------

The scripts of commit fc367de, variant `eco1b`, `NUM_CORES=4`, 0:49:25 to GDS, sign-off 15:40 on 8 threads.
SIGNOFF FAIL with 29 checks passed (frozen, equiv, rtl, gatesim, goals, DRC and LVS among
them). Two checks failed::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_mem_b/eco1_0655/A 0.7571 ns (at most 0.75), u_mem_b/eco1_0654/Y 0.7569 ns
  error run: runs/signoff.csv has no row for rpe_eco1

The copied `eco1_0654` is the small gate that synthesis had put ahead of a large buffer with
ten loads, which the fanout split had since given two buffers. The clock report passed with
0.265 ns of `clk_core` skew at the slow corner against 0.188 ns in release 1.1. Rail A's new
registers were the latest (3.142 ns), because all three of its new leaves hung on one padded
node, which their load slowed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1
     - eco1-3
   * - Setup, slow corner, func
     - +0.810 ns
     - +0.806 ns
   * - Hold, fast corner, func and shift
     - +0.0288 ns
     - +0.0304 ns
   * - Power, clock network power
     - 42.08, 13.67 mW
     - 42.41, 13.77 mW
   * - Cell area
     - 1,158,554 um2
     - 1,163,772 um2
   * - Cells added, resized, moved, removed; nets rerouted
     - -
     - 342, 0, 0, 0; 784
   * - `clk_core` skew, clock report, slow corner
     - 0.188 ns
     - 0.265 ns
   * - IR drop, worst rail
     - 0.056%
     - 0.056%

The ECO's hold round found +0.0306 ns at the fast corner before its repair and +0.0502 ns at
it. Sign-off read +0.0304 ns on the same database (review E1). The project's floorplan, scan
shift (chains 3 and 4 at 1,387 and 1,386 flip-flops) and clock report checks passed on it.

The fix feeds each new leaf from its own leaf-level node that a buffer of size 4 or more
drives, and upsizes new gates whose estimated slew exceeds 0.45 ns.

eco1-4: SIGNOFF PASS
--------------------

Commit 512dbab, `make eco1 ECO1_DEPENDS= NUM_CORES=4` (the thread count that `make signoff
NUM_CORES=8` gives each release), 53:40 to GDS, then `signoff run signoff/rpe_eco1.toml -j 6
--record` (19:19). The six new leaves hang on six nodes of `clk_core` driven by `sg13g2_buf_8`,
at input arrivals of 2.804 to 2.824 ns against the leaves' median of 2.810 ns, and seven new
gates were upsized in two rounds. SIGNOFF PASS with 30 checks passed, `record` writing its 19
figures into runs/signoff.csv::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS rpe_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - eco1-3
     - eco1-4
   * - Setup, slow corner, func (sign-off)
     - +0.810 ns
     - +0.806 ns
     - +0.802 ns
   * - Hold, fast corner: before the round, at the repair, sign-off
     - - / +0.0501 / +0.0288 ns
     - +0.0306 / +0.0502 / +0.0304 ns
     - +0.0332 / +0.0502 / +0.0321 ns
   * - Power, clock network power
     - 42.08, 13.67 mW
     - 42.41, 13.77 mW
     - 42.42, 13.78 mW
   * - Worst slew against the 0.75 ns limit
     - met
     - 0.757 ns at two pins
     - met
   * - `clk_core` skew, clock report, slow / fast
     - 0.188 / 0.085 ns
     - 0.265 / 0.115 ns
     - 0.189 / 0.085 ns
   * - Cells added, resized, moved, removed; nets rerouted
     - -
     - 342, 0, 0, 0; 784
     - 342, 0, 0, 0; 775
   * - Cell area
     - 1,158,554 um2
     - 1,163,772 um2
     - 1,163,792 um2

Every check of the project's own passed on the database: `make eco1-xcheck`, check-floorplan,
scan-check (chains 3 and 4 at 1,387 and 1,386 flip-flops), clock-report with the 0.30 ns
bound, test-clock-skew, views, compare-views (within 3.5 ps at every corner), test-views,
compare-releases against release 1.1's views, compare-abstracts (262 pins and 446 shapes
equal) and test-compare-abstracts. Release 1.1's own run, `make signoff-rpe NUM_CORES=4` on
the same build, gave SIGNOFF PASS for `rpe` with `record` passing.

The release comparison found three ports whose arcs moved by more than 5 ps: `cam_a_tuser`
(hold constraint +0.046 ns at the slow corner), whose capture register hangs below the node
`clknet_7_38_0_clk_core_regs` that feeds one new leaf, `cam_a_tready` (+0.044 ns), whose
output wires lie where the new cells were placed, and `scan_out[2]` (+0.010 ns). A feed node
without port registers below it would avoid the first.

Traces on eco1-4's database
---------------------------

Two OpenROAD timing sessions at the slow corner, one on each release's final database with its
own slow-corner SPEF from the flow's extraction, reported the paths to `cam_a_tready` and
`scan_out[2]`, and the SPEF nets on them were compared:

* `cam_a_tready`: the launch clock is within 0.1 ps. The 455 um net from `place21309` to
  `wire6278` has the same pins and route, and its total capacitance rose from 47.3 to 67.8 fF,
  13.4 fF of it coupling to three new nets (`eco1_net_28547` 8.2 fF, `eco1_net_28453` 3.6 fF,
  `eco1_net_29635` 1.6 fF). `place21309` took 0.2876 ns and then 0.3119 ns, `wire6278` 0.2153
  and then 0.2364 ns: +46 ps on the path.
* `scan_out[2]`: `fifo_data[17]`, the output of `u_host_fifo/read_data[17]`, gained 3.0 fF of
  coupling to `scan_en_3_0`, which the ECO routed again for a new scan enable; clock-to-Q rose
  from 0.5375 to 0.5449 ns, and the path by 10 ps.

Sign-off's worst slew at the slow corner is at a new gate, `u_mem_a/eco1_0742/B`, at 0.7253 ns
against the 0.75 ns limit (release 1.1: 0.486 ns at an SRAM pin). Its driver `eco1_0711`
(`sg13g2_o21ai_1`) drives four new loads over 33 fF of wire (46 fF in all). The ECO's upsizing
judged slew on placement estimates before routing, which put it under 0.45 ns, and the
library has no larger `o21ai`. The limit is met with 25 ps to spare.

Not run here: a `make signoff` from a clean checkout (the release run of 1.2), `make
test-compare-releases` with these views, and the kit's extra DRC rules.
