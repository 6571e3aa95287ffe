Clock network of release 1.0
============================

This record measures the clock network that release run release-1 (commit
6dcb8c5) built, so that the next release can be compared with it. The tree
is the stock TritonCTS tree. Every repeater is an `sg13g2_buf_16`, and the
86 clock gates are the RTL's `sg13g2_slgcp_1` cells.

The figures come from `make clock-power` at commit e788aa7, run on the
release's own files::

  R=/var/cache/release/build
  make clock-power CLOCK_THREADS=4 CLOCK_POWER_NAME=release-1 \
    CLOCK_POWER_ODB=$R/flow/results/ihp-sg13g2/rpe/eco/6_final.odb \
    CLOCK_POWER_SPEF=$R/signoff/rpe/parasitics/slow_1p08V_125C.spef \
    CLOCK_POWER_INSTANCES=$R/signoff/rpe/power/instances.tsv \
    CLOCK_POWER_ACTIVITY=$R/signoff/rpe/activity/activity.tcl

The target walks each clock from its port on the routed ECO database at the
slow corner with sign-off's slow SPEF, and writes one row per clock cell,
sink and net. It then takes each cell's power from sign-off's power table
(typical corner, the workload's activity) and each gate's and flip-flop's
toggle rate from the activity that sign-off used. The report is
`build/flow/clock_power/release-1/clock_power.rpt`. For release 1.1 you run
the same target with that release's paths and a new `CLOCK_POWER_NAME`.

`make test-clock-power` with the same variables then plants faults in
copies of the inputs and expects each stage to stop. On this run it gave::

  test-clock-power: missing_spef rejected: FAIL (cannot read .../bad/absent.spef)
  test-clock-power: missing_activity rejected: FAIL ([Errno 2] No such file or directory: '.../bad/absent.tcl')
  test-clock-power: garbled_activity rejected: FAIL (.../bad/garbled_activity.tcl:111211: unparsed line)
  test-clock-power: gate_activity rejected: FAIL (no activity for u_config.g_rail[0].u_applied_gate.u_cell.GCLK)
  test-clock-power: buffer_power rejected: FAIL (no power for 2732 clock tree cells, first clkbuf_0_clk_core)
  test-clock-power: garbled_power rejected: FAIL (.../bad/garbled_power.tsv:60865: '1.7022928659571335e-5x' is not a number)
  test-clock-power: every planted fault stopped the report

Tree
----

A level counts the cells between the port and a cell. Level 0 is the cells
that the clock port drives. Dummy loads are the cells that TritonCTS adds to
balance a net (`clkload*`), and their outputs are left open.

.. list-table::
   :header-rows: 1

   * - Clock
     - Buffers
     - Clock gates
     - Dummy loads
     - Flip-flops
     - SRAM clock pins
   * - clk_core
     - 2,557
     - 70
     - 477
     - 9,587
     - 6
   * - clk_fabric
     - 264
     - 16
     - 33
     - 586
     - 0

Power
-----

The clock network's cells use 30.406 mW, the same as sign-off's
`clock_power_mw` of 30.41 mW. A buffer's switching power is that of the net
it drives, so the clock wire and the flip-flops' clock pin capacitance are
counted in the buffer rows. The flip-flops' own internal power is not part of
the network and is given per unit further down.

.. list-table:: Power by level (mW)
   :header-rows: 1

   * - Clock
     - Level
     - Cells
     - Kind
     - Internal
     - Switching
     - Total
   * - clk_core
     - 0 to 9
     - 140
     - buffers
     - 1.584
     - 0.698
     - 2.283
   * - clk_core
     - 10 to 12
     - 504
     - buffers
     - 1.671
     - 0.777
     - 2.449
   * - clk_core
     - 13
     - 465
     - buffers
     - 1.173
     - 0.560
     - 1.734
   * - clk_core
     - 14
     - 465
     - buffers
     - 2.304
     - 3.037
     - 5.342
   * - clk_core
     - 15
     - 923
     - buffers
     - 12.265
     - 4.407
     - 16.674
   * - clk_core
     - 16 and 17
     - 60
     - buffers
     - 0.005
     - 0.001
     - 0.006
   * - clk_core
     - 6 to 14
     - 70
     - clock gates
     - 0.127
     - 0.000
     - 0.127
   * - clk_core
     - 6 to 17
     - 477
     - dummy loads
     - 1.274
     - 0.000
     - 1.274
   * - clk_fabric
     - 0 to 10
     - 313
     - all
     - 0.399
     - 0.117
     - 0.517

Levels 14 and 15 of clk_core hold 22.0 mW, which is 72% of the network.
They are the last two buffers ahead of the ungated flip-flops. Of the 923
buffers at level 15, 719 drive the 4,917 ungated flip-flops that have 16
buffers on their path, about seven each, and the other 204 lie below gates. The gates and
every cell below them use 0.234 mW in all (1,969 cells), because no gate is
enabled in more than 1.9% of cycles. The report lists every level of both
clocks.

.. list-table:: Power by cell type (mW)
   :header-rows: 1

   * - Cell
     - Kind
     - Cells
     - Internal
     - Switching
     - Total
   * - sg13g2_buf_16
     - buffers
     - 2,821
     - 19.384
     - 9.599
     - 28.988
   * - sg13g2_buf_16
     - dummy loads
     - 42
     - 0.661
     - 0.000
     - 0.661
   * - sg13g2_buf_8
     - dummy loads
     - 59
     - 0.444
     - 0.000
     - 0.444
   * - sg13g2_slgcp_1
     - clock gates
     - 86
     - 0.141
     - 0.000
     - 0.141
   * - sg13g2_inv_1, _2, _4, _8, _16 and sg13g2_buf_1
     - dummy loads
     - 409
     - 0.172
     - 0.000
     - 0.172

Flip-flops
----------

A flip-flop is gated when a clock gate lies on its path from the port. The
gated flip-flops are half of the total but use 1.2 mW of the flip-flops'
26.5 mW.

.. list-table:: Flip-flop power by unit (mW)
   :header-rows: 1

   * - Unit
     - Clock
     - Ungated
     - Ungated mW
     - Gated
     - Gated mW
   * - u_front_a
     - clk_core
     - 895
     - 4.933
     - 0
     - 0
   * - u_front_b
     - clk_core
     - 895
     - 4.949
     - 0
     - 0
   * - u_pose
     - clk_core
     - 895
     - 4.277
     - 1,408
     - 0.024
   * - u_resid
     - clk_core
     - 510
     - 2.673
     - 634
     - 0.408
   * - u_cand_a
     - clk_core
     - 440
     - 2.084
     - 0
     - 0
   * - u_cand_b
     - clk_core
     - 440
     - 2.088
     - 0
     - 0
   * - u_mem_a
     - clk_core
     - 234
     - 1.057
     - 0
     - 0
   * - u_mem_b
     - clk_core
     - 234
     - 1.051
     - 0
     - 0
   * - u_window
     - clk_core
     - 214
     - 0.959
     - 0
     - 0
   * - u_config
     - clk_core
     - 97
     - 0.487
     - 1,586
     - 0.004
   * - u_host_fifo
     - clk_core
     - 60
     - 0.306
     - 0
     - 0
   * - u_host_fifo
     - clk_fabric
     - 21
     - 0.057
     - 528
     - 0.703
   * - u_meas
     - clk_core
     - 27
     - 0.137
     - 1,015
     - 0.072
   * - u_host
     - clk_fabric
     - 35
     - 0.168
     - 0
     - 0
   * - u_reset_core, u_reset_fabric and the top level
     - both
     - 5
     - 0.021
     - 0
     - 0
   * - all
     -
     - 5,002
     - 25.248
     - 5,171
     - 1.211

Clock gates
-----------

No gate has sinks in more than one unit. The enable activity is the gate's
GCLK toggle rate over its clock's, which is the share of cycles whose edge
passes. The distance is the Manhattan distance from the gate to the centroid
of its flip-flops, and the arrival is at the gate's clock pin at the slow
corner. The report lists each of the 86 gates. Here they are grouped by RTL
instance.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Sinks
     - Enable activity
     - Level
     - Distance (um)
     - Arrival (ns)
   * - u_config/g_rail[*].u_applied_gate, u_pending_gate
     - 4
     - 792
     - 8.6e-6
     - 6
     - 153 to 174
     - 1.009 to 1.015
   * - u_config/g_rail[*].u_previous_gate
     - 2
     - 296
     - 2.6e-5
     - 8
     - 16 to 21
     - 1.278 to 1.283
   * - u_config/g_staging[*].u_gate
     - 6
     - 192
     - 2.6e-5 to 3.5e-5
     - 10 to 12
     - 20 to 83
     - 1.441 to 1.701
   * - u_config/u_inertial_gate, u_pose_gate
     - 2
     - 306
     - 8.6e-6
     - 7 to 9
     - 86 to 136
     - 1.123 to 1.329
   * - u_pose/u_registers.state_register[*].u_gate
     - 15
     - 480
     - 5.2e-5 to 1.0e-4
     - 9 to 13
     - 12 to 96
     - 1.356 to 1.804
   * - u_pose/u_registers.temporary_register[*].u_gate
     - 13
     - 416
     - 2.6e-5 to 1.6e-4
     - 11 to 13
     - 5 to 67
     - 1.532 to 1.777
   * - u_pose/u_registers.narrowed_register[*].u_gate
     - 10
     - 160
     - 2.6e-5
     - 10 to 14
     - 3 to 36
     - 1.574 to 1.919
   * - u_pose/u_registers.u_settings_gate
     - 1
     - 352
     - 2.6e-5
     - 8
     - 130
     - 1.272
   * - u_meas/u_buffer_gate, u_head_gate
     - 2
     - 520
     - 1.9e-2
     - 6 to 9
     - 18 to 31
     - 1.096 to 1.460
   * - u_meas/g_slot[*].u_gate
     - 4
     - 495
     - 2.6e-5 to 9.5e-3
     - 6 to 13
     - 14 to 65
     - 1.136 to 1.765
   * - u_resid first, product and crown gates (a and b)
     - 6
     - 352
     - 3.8e-3 to 9.1e-3
     - 7 to 12
     - 8 to 40
     - 1.226 to 1.774
   * - u_resid frame, gauge and pass gates
     - 5
     - 282
     - 2.6e-5 to 1.6e-4
     - 8 to 12
     - 19 to 44
     - 1.283 to 1.773
   * - u_host_fifo/g_word[*].u_gate (clk_fabric)
     - 16
     - 528
     - 1.1e-3
     - 3 and 4
     - 7 to 71
     - 0.503 to 0.621

The gates farthest from their flip-flops are `u_config`'s applied, pending
and pose gates and `u_pose`'s settings gate, at 130 to 174 um. Each drives
178 to 352 flip-flops through a subtree of five to seven levels.

Ungated flip-flops that load seldom
-----------------------------------

A flip-flop's load rate is given here as its Q toggles per clock cycle. A
flip-flop that loads an unchanged value does not toggle, so the figure is a
lower bound on how often it loads. A register group is the bits of one RTL
register (its name without the bit index), and the group's rate is that of
its most active bit. That is again a lower bound for the group's enable.

Of the 5,002 ungated flip-flops, 4,530 toggle in fewer than a tenth of
cycles and use 21.771 mW. Grouped by register, 455 groups whose every bit
toggles in fewer than a tenth of cycles hold 4,111 flip-flops and 19.455 mW
of flip-flop power. These are the candidates for clock gating in the RTL.
The leaf buffers that clock them, which hold most of the 22.0 mW at levels
14 and 15, would then toggle only when their gate is enabled.

.. list-table:: Ungated flip-flops by unit
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Mean load rate
     - Under 0.1
     - mW
     - mW under 0.1
   * - u_pose
     - 895
     - 0.001
     - 895
     - 4.277
     - 4.277
   * - u_front_a
     - 895
     - 0.087
     - 766
     - 4.933
     - 3.962
   * - u_front_b
     - 895
     - 0.087
     - 766
     - 4.949
     - 3.970
   * - u_cand_a
     - 440
     - 0.023
     - 423
     - 2.084
     - 1.964
   * - u_cand_b
     - 440
     - 0.022
     - 423
     - 2.088
     - 1.971
   * - u_resid
     - 510
     - 0.100
     - 371
     - 2.673
     - 1.609
   * - u_mem_a
     - 234
     - 0.011
     - 230
     - 1.057
     - 1.025
   * - u_mem_b
     - 234
     - 0.011
     - 230
     - 1.051
     - 1.021
   * - u_window
     - 214
     - 0.006
     - 214
     - 0.959
     - 0.959
   * - u_config
     - 97
     - 0.003
     - 97
     - 0.487
     - 0.487
   * - u_host_fifo (both clocks)
     - 81
     - 0.002
     - 81
     - 0.363
     - 0.363
   * - u_meas
     - 27
     - 0.001
     - 27
     - 0.137
     - 0.137
   * - u_host (clk_fabric)
     - 35
     - 0.495
     - 2
     - 0.168
     - 0.005

The largest seldom-loading groups are listed below. The report lists the
first 40 and sums the other 415.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Group load rate
     - mW
   * - u_front_a/mark_span, u_front_b/mark_span
     - 2 x 224
     - 0.0098, 0.0100
     - 2.315
   * - u_front_a/pk_record, u_front_b/pk_record
     - 2 x 128
     - 0.0167, 0.0168
     - 1.324
   * - u_front_a/hold, u_front_b/hold
     - 2 x 64
     - 0.0078, 0.0080
     - 0.662
   * - u_pose/u_mac.carry_1, sum_1, product_2, product_3, accumulate_3, a_0, b_0, result
     - 332
     - 0.0020 to 0.0032
     - 1.651
   * - u_mem_a/u_profile/read_data, u_mem_b/u_profile/read_data
     - 2 x 64
     - 0.0046
     - 0.525
   * - u_cand_a and u_cand_b beat_sum1, beat_sum0, beat_intensity
     - 248
     - 0.0053 to 0.0168
     - 1.282
   * - u_pose/u_program.decoded, pending
     - 90
     - 0.0003 to 0.0008
     - 0.457
   * - u_pose/u_divider (divisor_triple, divisor_value, remainder, quotient), staged_dividend, staged_divisor
     - 213
     - 0.0002 to 0.0053
     - 0.990
   * - u_front_a and u_front_b mark_intensity, hold_tail
     - 112
     - 0.0065 to 0.0111
     - 0.578
   * - u_host_fifo/read_data
     - 33
     - 0.0032
     - 0.168
   * - u_config/load_data
     - 32
     - 0.0032
     - 0.163

Skew
----

At the slow corner the 9,587 clk_core flip-flops receive the clock between
1.866 and 2.452 ns, a skew of 0.586 ns. The clock report of the release run
gave 1.824 to 2.410 ns (0.585 ns). It read the flow's `6_final.spef`, and
with that file this target gives the same figures (build folder
`release-1-flow-spef`). Sign-off's SPEF makes every stage a few picoseconds
slower, so every arrival moves by about 0.042 ns and the skew grows by
1 ps.

Each flip-flop's arrival is split into the delays of the buffers, of the
gate and of the wires on its path. The split adds up to the arrival within
2 ps for every flip-flop, or the target stops.

.. list-table:: Arrival by buffer levels on the path (slow corner, ns, means of each part)
   :header-rows: 1

   * - Buffers
     - Gated
     - Flip-flops
     - Min
     - Mean
     - Max
     - Buffers
     - Gate
     - Wire
   * - 16
     - yes
     - 230
     - 2.392
     - 2.433
     - 2.452
     - 1.955
     - 0.221
     - 0.257
   * - 15
     - yes
     - 745
     - 2.247
     - 2.337
     - 2.437
     - 1.863
     - 0.216
     - 0.258
   * - 14
     - yes
     - 1,166
     - 2.177
     - 2.274
     - 2.361
     - 1.790
     - 0.221
     - 0.262
   * - 16
     - no
     - 4,917
     - 2.203
     - 2.233
     - 2.296
     - 1.955
     - 0
     - 0.279
   * - 13
     - yes
     - 1,654
     - 2.091
     - 2.165
     - 2.290
     - 1.685
     - 0.215
     - 0.265
   * - 12
     - yes
     - 211
     - 2.020
     - 2.075
     - 2.126
     - 1.583
     - 0.223
     - 0.269
   * - 15
     - no
     - 27
     - 2.075
     - 2.104
     - 2.125
     - 1.827
     - 0
     - 0.277
   * - 11
     - yes
     - 636
     - 1.980
     - 2.006
     - 2.055
     - 1.507
     - 0.224
     - 0.275
   * - 10
     - yes
     - 1
     - 1.866
     - 1.866
     - 1.866
     - 1.385
     - 0.217
     - 0.263

The skew comes from the number of buffer levels on the gated paths. Each
`sg13g2_buf_16` level adds about 0.12 ns at the slow corner and each gate
about 0.22 ns, about two levels. The ungated flip-flops sit below 15 or 16
levels of the register tree and span 2.075 to 2.296 ns. The gates hang on
the tree that TritonCTS builds for the macros and gates, at levels 6 to 14,
and the subtree below each gate has 2 to 7 levels according to its sink
count. A gated path therefore has 10 to 16 buffers plus the gate, and the
tree builder does not balance the subtrees against the register tree.

* The latest flip-flops are gated ones with 16 buffers and a gate, at 2.39
  to 2.45 ns. The latest of all are below `u_pose`'s `state_register[0]`
  and `narrowed_register[4]` gates and `u_meas`'s `g_slot[2]` and
  `g_slot[3]` gates, whose gates sit at levels 13 and 14.
* The earliest are the 455 flip-flops of `u_meas/u_buffer_gate`, whose gate
  sits at level 6 with 4 or 5 levels below it, at 1.866 to 1.998 ns. One of
  them, `u_meas/buffer[353]`, has 10 buffers and is alone at 1.866 ns. The
  next earliest is at 1.980 ns.
* Against the earliest, the latest flip-flop has 0.576 ns more buffer delay,
  0.002 ns less gate delay and 0.012 ns more wire delay. Wire delay lies
  between 0.236 and 0.322 ns on every path, and the latest paths are shorter
  (about 1,700 um from the port, summed pin to pin) than the earliest (2,100
  to 2,300 um), so wire length is not the cause. The slews at these flip-flops' clock pins are 0.03 to
  0.06 ns, and their leaf nets carry 11 to 62 fF of pin load, too little to
  matter against whole buffer levels.

By unit, the spread lies in the units with gates: `u_meas` spans 1.866 to
2.447 ns, `u_pose` 2.020 to 2.452 ns, `u_resid` 2.063 to 2.437 ns and
`u_config` 2.091 to 2.371 ns. Every ungated unit stays within 2.075 to
2.296 ns.

Unchecked
---------

* Power is sign-off's at the typical corner and the workload's activity.
  Arrivals are at the slow corner only. The fast corner, hold and the
  clk_fabric skew were not measured here.
* Load rates from Q toggles are lower bounds, as stated above. The RTL's
  real enables for the candidate groups have not been looked at.
* A cell counts as a dummy load when its output is left open. Antenna diodes
  on clock nets (one on clk_core) are walked past and have no power row.
* The tree walk follows buffers, inverters and gates only. It stops if it
  misses a register clock pin, and it reached all 10,173 flip-flops and 6
  SRAMs.
