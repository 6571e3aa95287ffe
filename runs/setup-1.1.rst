Setup-1.1
=========

Release 1.1's setup slack at the slow corner in the functional mode is
+0.810 ns (run full-1) against release 1.0's +0.885 ns (run release-1).
This record traces the 0.075 ns. Both figures are sign-off's, and both
runs' sign-off folders were read again by `make compare-setup
OLD_SIGNOFF=<release-1>/build/signoff/rpe NEW_SIGNOFF=<full-1>/build/signoff/rpe`
(`scripts/setup_paths.tcl`, `scripts/compare_setup.py`). Each session
loads the libraries, database, parasitics and constraints that sign-off's
own timing script of that run names, at the slow corner in the functional
mode. Both sessions give the same worst slacks as the sign-off reports,
+0.8097 and +0.8852 ns.

Where the worst path moved
--------------------------

Release 1.0's worst endpoint is the pose divider's
`u_pose/staged_dividend[45]` (+0.8852 ns). In 1.1 that endpoint reads
+0.9661 ns. Release 1.1's worst is the pose filter's program decoder,
`u_pose/u_program.decoded[0]`, from `u_pose/u_program.axes_updated[2]`,
which reads +1.0513 ns in 1.0. The ten worst endpoints of 1.1 are all
`decoded` bits from the same start point.

The path's slack in terms, release 1.0 and 1.1 (ns)::

  term                  old       new    change
  launch clock      -2.2500   -2.9704   -0.7204
  data path         -6.7361   -7.0101   -0.2740
  capture clock     +2.0571   +2.7639   +0.7068
  reconvergence     +0.1045   +0.1352   +0.0307
  uncertainty       -0.2500   -0.2500   +0.0000
  setup time        -0.3482   -0.3328   +0.0154
  slack             +1.0513   +0.8097   -0.2416

The clock terms together changed by +0.017 ns: the later insertion of 1.1
adds 0.72 ns at the launch flip-flop and 0.71 ns at the capture flip-flop,
and the larger common part of the two paths gives 0.031 ns more
reconvergence pessimism back. The loss is in the data path.

The data path
-------------

The data path runs through the same cells in both releases. Two cells
account for 0.250 of its 0.274 ns::

  +0.1284  u_pose/_20302_/Y  sg13g2_inv_1 -> sg13g2_inv_1
  +0.1216  u_pose/_20030_/Y  sg13g2_nor2_2 -> sg13g2_nor2_1

`u_pose/_20030_` is a `sg13g2_nor2_1` in both releases' placed, tree,
global-route and base-flow databases. Release 1.0's ECO resized it to
`sg13g2_nor2_2` in one of its two slew repairs (`repair_design
-slew_margin 20` in `flow/scripts/eco.tcl`, first on sign-off's parasitics
and then on placement estimates, which resized 39 and 17 instances; its
hold repair resized none). The log does not name the instances, so which
of the two it was is not known. Release 1.1's ECO runs the same repairs
and leaves the cell a `sg13g2_nor2_1`: sign-off reads its output slew at
0.513 ns on 39 fF at the slow corner, under the repairs' bound of 0.75 ns
less 20%. The inverter that it drives is slower by its slower input slew. The setup repair that follows (`repair_timing -setup
-setup_margin 0.15`) acts only on paths under 0.15 ns of slack, and the
worst path has 0.81 ns, so nothing repairs it.

Over all endpoints
------------------

Over the 2,827 `clk_core` endpoints that both runs list among their 3,000
worst, slack moved by a mean of -0.039 ns (median -0.047 ns). By unit the
mean shift is -0.10 ns in the residual unit (600 endpoints), -0.08 and
-0.09 ns in the two stripe front ends (372 and 408), -0.014 ns in the pose
filter (918), and +0.16, +0.07 and +0.11 ns in the measurement formatter,
the rail memories and the host FIFO. These follow the new tree's insertion
by unit, and none of these endpoints is near the worst.

Result
------

The 0.075 ns fall of the worst slack is a data-path sizing difference
left by release 1.0's ECO slew repair, not a cost of the clock tree, whose
terms on the worst path changed by +0.017 ns. Setup at the slow corner
stays met with +0.810 ns, and no change is made for it.

`make test-compare-setup` shows the comparison failing on a report line
that it cannot read, on a missing list of endpoints and on terms that do
not add up to the slack.
