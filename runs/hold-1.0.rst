Hold-1.0
========

Release-1 signs off with +0.0066 ns of hold at the fast corner in both modes,
on `u_config/load_data[1]` into `u_mem_a/u_profile/u_macro/A_DIN[33]`. This
record traces that endpoint through the ECO of release-1 and gives the
result of the changed ECO (run hold-2) on the same base database.

The endpoint in release-1
-------------------------

The figures of the first table come from the sign-off timing reports of
release-1 (`timing/func/fast_1p32V_m40C/hold.rpt`) and from run hold-1,
which repeated the first steps of `eco.tcl` (commit 7af535c) on the base
database of release-1 with sign-off's parasitics and reported the path at
the fast corner after each of them.

The launch clock runs from `clk_core` through `delaybuf_88_clk_core` and the
register tree to `clkbuf_leaf_714_clk_core_regs` and reaches the flip-flop
at 0.925 ns. The capture clock runs through the SRAM clock branch
(`clkbuf_2_0_1_clk_core`, `delaybuf_83`, `84`, `clkbuf_leaf_18`,
`delaybuf_59` to `61` and the five `u_mem_a/u_profile/delaybuf_52` to `56`)
and reaches `A_CLK` at 0.940 ns. The skew is therefore small, and the path
is held by the SRAM's own hold time of about 0.32 ns. The data path is the
flip-flop, the hold cell `hold21709` that the base flow's repair placed
after the clock tree, and the placement buffer `u_mem_a/u_profile/place21100`
ahead of the SRAM pin.

.. list-table::
   :header-rows: 1

   * - Point (fast corner, func)
     - Base, sign-off
     - At the ECO's hold repair (hold-1)
     - ECO result, sign-off
   * - `hold21709`
     - `sg13g2_dlygate4sd3_1`
     - `sg13g2_dlygate4sd3_1`
     - `sg13g2_buf_2`
   * - `hold21709/X` delay (ns)
     - 0.3601
     - 0.3601
     - 0.0996
   * - `place21100/X` delay (ns)
     - 0.1552
     - 0.1552
     - 0.1230
   * - Data arrival (ns)
     - 1.6093
     - 1.6093
     - 1.3159
   * - Library hold time (ns)
     - 0.3126
     - 0.3126
     - 0.3198
   * - Slack (ns)
     - +0.3070
     - +0.3070
     - +0.0066

The path lost 0.300 ns between the repair and sign-off. At the hold repair of release-1 this
endpoint stood at +0.307 ns, so the repair left it alone. The 0.050 ns that
the repair reported is the worst slack over the whole design after it, and
it belongs to other endpoints::

  [INFO RSZ-0046] Found 276 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.032 |  -0.166 | u_pose/u_registers.temporary_register[8].value[14]$_DFF_PN0_/SCD
      final |       0 |     268 |            0 |    +0.3% |   0.050 |   0.000 | u_meas/point_slot_a[51]$_DFF_PN0_/SCD

The edit that cost the slack is the second `repair_design` of `eco.tcl`, on
placement estimates after the hold repair. Run hold-1 shows the hold cell
as `sg13g2_dlygate4sd3_1` after the estimates were made and as
`sg13g2_buf_2` after that repair (17 cells resized for slew and
capacitance). The estimate put 0.0814 pF on the cell's output net against
0.0728 pF in the extraction, and the resizer swapped the weak delay cell for
a buffer, which removed 0.26 ns of delay. The faster edge that followed took
another 0.03 ns off `place21100` and raised the SRAM's hold time by 7 ps.
Nothing checked hold after this step, and the log's closing figure (+0.03
ns) was on placement estimates, which put this endpoint at +0.127 ns.

Change
------

The first round of the ECO (`eco.tcl`) no longer repairs hold. After it has
routed its changes, `make eco` extracts its result `6_0_eco.odb` with
sign-off (`signoff run --only parasitics -D stage=6_0_eco`) and runs
`eco_hold.tcl`, which reads those parasitics, repairs hold alone, legalizes
and routes the changed nets. No edit of the first round can then undo the
hold repair, and the second round makes no edit apart from the hold cells
themselves and the moves that legalize them.

The resizer sees no wire on the nets that the second round makes, so a new
path looks faster at the repair than it is when routed, which errs on the
safe side for hold but hides the slew and load of a new cell's output.
Placement estimates made ahead of the extraction would give the new nets a
wire. A trial of that order on the base database (global routing started
first, since the estimates made ahead of it stopped it with `EST-0104
inconsistent parasitics state`) timed the endpoint and every slew miss as
the extraction alone does, but whether the new nets were estimated was not
checked, so the second round reads the extraction alone.

Hold margin
-----------

The second round repairs to `ECO_HOLD_MARGIN` = 0.05 ns. The next release
needs at least +0.020 ns at sign-off, so 0.030 ns is left for what the repair cannot
see: the wires of the nets that it makes and the moves of legalization,
which in run hold-2 displaced cells by up to 42 um and changed the pins of
1,444 nets. A hold cell's own wire adds delay to the path that it repairs,
so the loss is expected on the paths beside it, whose drivers and
neighbours were moved. The value is to be confirmed by the measured loss
below and lowered only when that loss is known across more than one run.

Run hold-2
----------

Run hold-2 is one `make eco NUM_CORES=4` of commit 46e3c56 on the base
database of release-1, copied into the build folder with its times moved
so that no stage of the flow ran again apart from the GDS merge, which the
flow's makefile always repeats. Note that the flow repeats exactly
only at the same thread count, so the routing of hold-2 is not that of
release-1 (eco-2), which used 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Time
   * - GDS merge of the base database and its sign-off parasitics
     - 12:42:07
     - 5:12
   * - First round (`eco.tcl`), 323 nets routed again, one antenna round
     - 12:47:19
     - 51:38
   * - Sign-off's parasitics of `6_0_eco.odb`
     - 13:38:57
     - 4:23
   * - Second round (`eco_hold.tcl`), 1,444 nets routed again
     - 13:43:20
     - running at the time of writing

The ECO log prints hold at each corner before and at the second round's
repair, on sign-off's parasitics of the routed first round::

  ECO hold: before repair
  ECO hold: slow worst slack 0.0532
  ECO hold: typ worst slack 0.0063
  ECO hold: fast worst slack -0.0317
  [INFO RSZ-0046] Found 279 endpoints with hold violations.
      final |       0 |       3 |            0 |    +0.2% |   0.041 |   0.000 | u_mem_b/record_frame[3]$_DFFE_PN0P_/SCD
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  ECO hold: at repair, margin 0.05
  ECO hold: slow worst slack 0.1776
  ECO hold: typ worst slack 0.1053
  ECO hold: fast worst slack 0.0411

Before the repair the routed first round stood at -0.032 ns at the fast
corner, on the same scan inputs that the base database misses, because the
first round no longer repairs hold. The resizer reports three hold buffers, but the legalizer counts 274 cells
more than after the first round (64,926 against 64,652), so the message
undercounts what it inserted. One endpoint (`u_mem_b/record_frame[3]` scan
input) stayed at +0.041 ns, below the margin, and every other of the 20
worst at the fast corner reached +0.050 ns. Setup at the repair was
+0.88 ns and no slew, capacitance or fanout limit was broken on the
extraction.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release-1, sign-off
     - Hold-2, at the repair
     - Hold-2, sign-off
   * - Hold, func, slow / typ / fast
     - +0.1266 / +0.0493 / +0.0066
     - +0.1776 / +0.1053 / +0.0411 (both modes timed together)
     - +0.0654 / +0.0171 / -0.0127
   * - Hold, shift, slow / typ / fast
     - +0.1266 / +0.0493 / +0.0066
     - as above
     - +0.0654 / +0.0171 / -0.0127
   * - Setup, func, slow / typ / fast
     - +0.885 / +2.737 / +3.180
     - +0.88 (worst over the corners)
     - +0.901 / +2.740 / +3.182
   * - Setup, shift, slow / typ / fast
     - +2.851 / +4.859 / +6.024
     - as above
     - +2.880 / +4.876 / +6.033

Setup figures are those that sign-off records, which count recovery, so
the shift figures are recovery slack. The sign-off timing of hold-2 was
`signoff run signoff/rpe.toml --only timing -D variant=eco -j 4 --out
build/signoff/hold-2` (SIGNOFF FAIL on the slack check alone; no other
check was run). The worst fast-corner hold fell from +0.041 ns at the
repair to -0.013 ns at sign-off, a loss of 0.054 ns, on
`u_mem_a/u_point1/u_macro/A_DIN[0]`, which stood above +0.041 ns at the
repair and took no hold cell.

The cause is the legalization after the repair. The repair inserted hold
cells, and `detailed_placement` then moved every cell that stood in their
way, up to 42 um, which changed the pins of 1,444 nets. A path that the
repair had timed was therefore moved after it. The round now locks every
cell that it neither added nor resized before it legalizes (commit
4523c93). Repeated on the first round of hold-2 up to the legalization,
the same repair then moved only its own 263 new and resized cells and
changed 525 nets. The effect at sign-off is measured by the next full
run, whose ECO log and sign-off give the repair's and sign-off's figures
on one database.
