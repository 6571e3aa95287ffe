Clock tree trials
=================

These runs judged the clock tree of release 1.1 at the clock tree stage, before any of them
went to routing. Each ran `do-cts` and `do-grt` of the flow on a copy of release run
release-1's `3_place.odb`, so that the placement, the netlist and the hold repair are those
of release 1.0 and only the tree differs. The settings of each run were given on make's
command line, as noted in the table.

The figures are taken from the clock tree stage (`4_cts.odb`, after the post-tree hold
repair) with placement estimates:

* power from `make tree-power` at the typical corner with the activity of release-1's
  sign-off power check (`TREE_ACTIVITY`), and
* insertion and skew over the 9,587 `clk_core` flip-flops from `make clock-report`, which
  applies the 5% late derate of the constraints.

`make tree-power` on release 1.0's own tree stage (run r1 below) gave 30.65 mW for the clock
network and 59.5 mW in total, against sign-off's 30.41 and 59.30 mW on the routed database,
so the estimate is close enough to rank trees.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, settings
     - Clock network (mW)
     - Total (mW)
     - Insertion, slow (ns)
     - Skew, slow / fast (ns)
     - Pads
     - Hold buffers
   * - r1
     - release 1.0's tree (release-1)
     - 30.65
     - 59.5
     - 2.008 to 2.533
     - 0.525 / 0.321
     - none
     - 267
   * - t1
     - `sg13g2_buf_16` root, `sg13g2_buf_8` branches, `sg13g2_buf_4` sink clusters, no
       dummy loads, gates at their registers' centroid, buffer every 100 um
     - 15.3
     - 44.0
     - 2.277 to 2.988
     - 0.711 / 0.298
     - none
     - 458
   * - t2
     - as t1, buffer every 200 um
     - 15.8
     - 44.5
     - 1.923 to 2.604
     - 0.681 / 0.276
     - none
     - 439
   * - t3
     - as t1, then every clock buffer sized down to `sg13g2_buf_2` within a 0.18 ns slew
       bound, and pads into a 0.20 ns window
     - 9.7
     - 38.2
     - 3.682 to 4.259
     - 0.577 / 0.306
     - 113
     - 825
   * - t4
     - as t3, branches no smaller than `sg13g2_buf_4`
     - stopped
     - stopped
     - latest register 4.24, rising to 4.58
     - stopped
     - 206 in 6 rounds
     - stopped
   * - t6
     - 0540d2f: as t3, branches no smaller than `sg13g2_buf_8`, pads beside a later branch
       only by `sg13g2_buf_2`
     - 12.6
     - 41.1
     - 2.855 to 3.075
     - 0.220 / 0.120
     - 138
     - 304
   * - t7
     - as t6, window 0.15 ns (0d4a3b7 without its SRAM clock sizing)
     - 13.0
     - 41.5
     - 2.913 to 3.097
     - 0.184 / 0.136
     - 388
     - 319

What the runs showed
--------------------

The stock tree's power was nearly all in its size. Every buffer of release 1.0 was an
`sg13g2_buf_16` (17.0 fF of input capacitance), and 477 dummy loads, themselves buffers, were
added to balance branch loads. Buffers by role without dummy loads (t1) halved the clock
network's power at once, but the skew grew from 0.525 to 0.711 ns. The clock report of t1
traced it to the gated subtrees, whose gates hang on the tree that TritonCTS builds for
macros and gates, with 3 to 5 levels of their own below: the pose filter's gated registers
arrived up to 2.988 ns and the measurement formatter's as early as 2.277 ns. Fewer levels
(t2, a buffer every 200 um) moved the whole tree earlier and left the spread.

The skew was then taken out after the tree. `clock_balance.tcl` pads each subtree whose
registers are all early, from the root down, so that one cell serves a whole gated subtree
where it can. In t3 every buffer was also sized down to the smallest that holds the slew,
which cut the clock power to 9.7 mW but put 4 ns of insertion on every register. That
doubled the hold buffers (825), because the 5% derates act on the part of the tree that two
registers do not share. With branches held at `sg13g2_buf_4` (t4), each round of padding
pushed the latest register later: a delay cell that drives registers directly is slower
than its delay ahead of a buffer, so the pads overshot. The run was stopped after six
rounds.

t6 holds branches at `sg13g2_buf_8`, lets leaves go down to `sg13g2_buf_2`, and pads a
group of registers beside a later branch only with a `sg13g2_buf_2`, whose delay is that of
the table. Insertion stayed within 0.1 ns of t1, the padding converged in five rounds, and
the skew fell to 0.220 ns at the slow corner. Global routing of t6 had no overflow after its
extra iterations, 4.59 m of wire against release 1.0's 4.62 m, and its hold repair added 42
buffers against 66.

t7 narrowed the window to 0.15 ns for 0.184 ns of skew at the slow corner, for 0.4 mW more,
and was taken for the full run, to leave room for routing under the 0.30 ns bound. Its fast
corner skew rose from 0.120 to 0.136 ns, because the delay cells slow down more from the fast
to the slow corner than buffers do.

t7 also showed one fault, at the typical corner: removing the SRAMs' delay buffers after the
tree had been sized left `u_mem_b/delaybuf_26_clk_core` (`sg13g2_buf_8`) driving both point
SRAMs of the rail memory with 0.185 ns of clock slew, over sign-off's 150 ps. The flow now
sizes such buffers up again after the SRAM clock lead. On t7's database that sized up three
buffers, that one among them.

Not run
-------

None of the trials went to detailed routing or sign-off. Their power and skew are estimates
at the tree stage, and the figures of the release come from the full run.
