Trial placement
===============

The trial netlist was taken through global and detailed placement on the
designed floorplan at 8.474 ns from the first run, and timed at the slow
corner with scan flip-flops, clock gates, 5% derates and 0.25 ns of setup
uncertainty. The target of this stage is a setup WNS no worse than 5% of
the period (-0.42 ns). The runs are listed in the table of runs.

Trial-1
-------

The placed netlist had no timing repair, and the library allows 2.5 ns
transitions, so fanout trees of `sg13g2_buf_1` drove the reset and the wide
selects with 1.3 to 1.7 ns slews. After `repair_design` with a 0.75 ns limit
and `repair_timing`:

.. code-block:: text

   u_meas/meas_tdata[44]$_DFF_PN0_/D     7.81   15.25   -7.44 (VIOLATED)   before repair
   u_resid/partial[22]$_DFF_PN0_/D       7.87   10.34   -2.47 (VIOLATED)   after repair
   cam_a_tready (output)                 4.82    5.77   -0.94 (VIOLATED)

Diagnosis: `meas_tready` arrives 4.2 ns after the edge and then ran through
about 20 levels of the formatter's room and move logic into every FIFO entry
and the output data. In the residual unit, the phase decode that selects the
multiplier's operands fanned out through seven buffer levels into the Booth
tree. `cam_*_tready` were the synchronized core reset itself, which drives
every core register.

Fixes: the formatter counts room from registers only, so `meas_tready`
enables just the output register (commit 13f2788). The camera `tready`
outputs come from flops of their own (13f2788). The residual unit registers
its operands, slot settings and accumulator selects a phase ahead (002af6b).
The SDC limits transitions to 0.75 ns, and adders map as Brent-Kung
(f1eb355).

Trial-2 and trial-3
-------------------

Trial-2 still had the residual path (-1.49 ns) and three control paths
outside it: the pose program's destination decode into the divider
(-0.87 ns), the rail enables into the program (-0.62 ns) and the host FIFO's
read pointer into the decoder's counters (-0.56 ns). Each was a register
that fanned out through buffer trees and was decoded again in the same
cycle. The program ROM now decodes each instruction as it is fetched, the
divider loads its operands from registered selects, and the FIFO registers
its head word (f736d80). An update takes 531 cycles, one more than before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial-2
     - Trial-3
   * - WNS after repair
     - -1.486 ns
     - -0.116 ns
   * - TNS after repair
     - -52.489 ns
     - -0.745 ns
   * - Logic cells
     - 49,924
     - 50,768
   * - Die
     - 2362.56 x 1402.38 um
     - 2375.52 x 1409.94 um
   * - Placed utilization
     -
     - 49.05%

The worst paths of trial-3 (from `3_6_place_timing.rpt`):

.. code-block:: text

   u_pose/u_program.decoded[39]$_DFFE_PN0P_/D          7.86    7.97   -0.12 (VIOLATED)
   u_pose/u_divider.divisor_value[10]$_DFFE_PN0P_/D    7.83    7.92   -0.08 (VIOLATED)
   u_pose/u_divider.divisor_value[0]$_DFFE_PN0P_/D     7.84    7.88   -0.04 (VIOLATED)
   u_front_b/mark_intensity[4]$_DFF_PN0_/D             7.73    7.74   -0.02 (VIOLATED)
   u_pose/u_divider.remainder[31]$_DFFE_PN0P_/D        7.84    7.85   -0.01 (VIOLATED)

Trial-3 meets the target of this stage. Still open after it:

* `cam_a_tready` has a 1.73 ns slew against the 0.75 ns limit, because the
  port has no output buffer yet.
* Recovery paths of the core reset reach -0.04 ns. The reset tree gets its
  own buffering with the clock tree.
* Global placement could not reach its routability target (congestion
  1.025, 5.5% of tiles overflowed in its estimate). The cells crowd the
  centre and leave the west and east bands and the corners below the north
  SRAMs empty (the placement picture, `make picture PICTURE_STAGE=3_place
  PICTURE_LAYERS=`). Lower density or region guides for the
  front ends are the first things to try before global routing.
* The scan chains are not stitched: 20,170 scan pins have no driver yet.
