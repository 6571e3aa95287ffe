First routed pass and whole sign-off
====================================

This record covers three runs: the exploration run r1, the run of record
route-1 from the scan netlist to GDS, and the routed-database ECO eco-1 on
it. The whole sign-off run was made on route-1 and again on eco-1. Every
tool line below is copied from the named run's log or report.

Exploration run r1
------------------

r1 took the scan-stitched placement (run scan) through the clock tree,
global and detailed routing on 6 threads, before the SRAM clock rule was
written. Its clock report found the SRAMs clocked up to 0.152 ns after
the earliest register that captures their read data, against the plan's
rule that they come no later. `flow/scripts/sram_clock.tcl` (commit
e4dacfa) now takes delay buffers off each SRAM's own clock branch, nearest
the pin first, until the SRAM leads by 0.10 ns. Global routing had no
overflow; detailed routing went from 16,463 markers to 0 in six passes in
about 55 minutes. r1 was stopped in its third antenna round and has no
final database.

Post-tree timing first showed 3,718 failing endpoints led by `scan_en` to
the scan-enable pins (-3.29 ns): the flow timed the free test controls
with the functional clock. Commit e9e2345 bounds `scan_en` and
`test_mode` in the flow by `set_max_delay` of 0.6 of the 40 ns shift
period; sign-off's modes hold them by case analysis.

Run of record route-1
---------------------

`make final NUM_CORES=8` in a clean clone, started at commit e9e2345;
commit e4dacfa was taken in before the clock-tree stage (the stages up to
placement are the same in both). `make final` took 2:20:55.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 1:12, 1:14
     -
   * - global placement, resizing, detailed placement
     - 4:06, 11:42, 4:21
     - `repair_design` takes most of resizing
   * - clock tree
     - 6:32
     - 252 hold buffers; SRAM clocks lead their capture registers by
       0.117 to 0.323 ns
   * - global routing
     - 22:37
     - 0 overflow, WNS +0.001 ns with the flow's parasitics, antenna
       violations 66, 39, 4, 2, 0
   * - detailed routing
     - 1:19:39
     - 16,440, 3,625, 2,962, 69, 0 markers in 34:51, then two antenna
       rounds (16 to 1 to 0)
   * - fill, final report
     - 0:10, 7:34
     - the flow's own final: WNS -0.14 ns, TNS -0.26 ns

.. code-block:: text

   [INFO GRT-0018] Total wirelength: ... Metal2 47.8%, Metal3 46.4%, Metal4 14.7%, Metal5 11.3% usage
   [INFO DRT-0199]   Number of violations = 0.

Routed wire: Metal2 0.874, Metal3 1.435, Metal4 0.594, Metal5 0.596 m
(Metal2 and Metal3 65% of the total against 88% in run explore-route, from
the layer adjustments of commit ac6fa86).

Whole sign-off on route-1
-------------------------

`signoff run signoff/rpe.toml -D variant=rec -j 14 --record`, with the
sign-off configuration of commit 5007eb1, in 3:18:34.

.. code-block:: text

   FAIL  electrical   4 of 19 items passed, 269 s
         fail slew/func/slow_1p08V_125C: 467 pins over; worst u_resid/_12354_/A_N 1.28 ns (at most 0.75)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_mem_b/u_point1/u_macro/A_DOUT[9] 79.88 fF (at most 64)
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_mem_a/u_profile/wire6627/X 15 (at most 8)
         fail slew/func/typ_1p20V_25C: 1 pins over; worst u_mem_b/u_profile/u_macro/A_WEN 0.5309 ns (at most 0.476)
   FAIL  slack        32 of 39 items passed, 281 s
         fail setup/func/slow_1p08V_125C: -0.5798 ns (at least 0), u_pose/u_program.operand_held$_DFFE_PN0P_/Q to u_pose/u_divider.divisor_value[0]$_DFFE_PN0P_/D; 29 of 20758 endpoints miss, by 5.848 ns in all
         fail hold/func/slow_1p08V_125C: -0.032226 ns (at least 0), u_cand_b/u_divider.point_word[12]$_DFF_PN0_/Q to u_mem_b/u_point0/u_macro/A_DIN[12]; 1 of 20744 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.017417 ns (at least 0), u_meas/pose_slot_head[14]$_DFF_PN0_/Q to u_pose/u_registers.cant[12]$_DFF_PN0_/SCD; 12 of 20744 endpoints miss, by 0.1167 ns in all
   ERROR drc          2 of 3 items passed, 11785 s
         error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL rpe (not signed off): 26 passed; failed: drc, slack, electrical

The main DRC rules (front end, back end, wells) found no marker, and four
of the six extra decks found none. The front-end extra rules and the
latch-up rules (LU.c, LU.c1) had not finished after 180 minutes on one
thread. Commit c086ee7 sets `extra_rules = false`, which is what a
release of over 10,000 cells runs; the extra rules are therefore not
checked on the block, and this stands in the README's open items.

Diagnosis by class:

* **Setup**: the pose divider's operand and divisor registers. The flow's
  final report read WNS -0.14 ns where sign-off reads -0.58 ns. Both
  extract with the same OpenRCX rules file and the same via resistances;
  sign-off scales the slow corner's capacitance by 1.12, which the flow
  does not. How much of the gap that explains was not measured.
* **Slew, capacitance, fanout**: the flow's repair ran on its own,
  unscaled parasitics. Three SRAM outputs of u_mem_b/u_point1 drive more
  than 64 fF; the byte-mask pins of each profile SRAM share one buffer.
* **Hold**: one SRAM data input and 12 scan inputs (SCD), all under
  0.04 ns; the flow's hold margin was met with its own parasitics.

ECO eco-1
---------

`flow/scripts/eco.tcl` (commit 52151d1) on route-1's final database, with
the three SPEF files of the sign-off run above, on 8 threads: 49:48 for
the repair and routing, 5:42 for the finish stage.

.. code-block:: text

   [INFO RSZ-0034] Found 251 slew violations.
   [INFO RSZ-0035] Found 8 fanout violations.
   [INFO RSZ-0036] Found 6 capacitance violations.
   [INFO RSZ-0039] Resized 179 instances.
   [INFO RSZ-0038] Inserted 93 buffers in 172 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 212 hold buffers.
   ECO: 2215 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 0.02
   worst slack min 0.05

Whole sign-off on eco-1
-----------------------

`signoff run signoff/rpe.toml -D variant=ecorec -j 14 --record` with the
configuration of commit c086ee7, in 30:14. `runs/signoff.csv` holds its
figures.

.. code-block:: text

   FAIL  electrical   4 of 19 items passed, 300 s
         fail slew/func/slow_1p08V_125C: 77 pins over; worst u_resid/_10779_/B1 1.614 ns (at most 0.75), u_config/_729_/A 1.613 ns (at most 0.75)
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_mem_b/u_point1/u_macro/A_DOUT[13] 75.46 fF (at most 64)
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_mem_a/u_profile/wire6627/X 15 (at most 8)
         fail slew/func/typ_1p20V_25C: 10 pins over; worst u_resid/_10779_/B1 0.957 ns (at most 0.75)
         fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[3], scan_out[4], scan_out[5], scan_out[7]
   FAIL  slack        38 of 39 items passed, 313 s
         fail setup/func/slow_1p08V_125C: -0.22495 ns (at least 0), u_pose/u_program.mean_select[0]$_DFFE_PN0P_/Q to u_pose/u_divider.divisor_value[20]$_DFFE_PN0P_/D; 7 of 20758 endpoints miss, by 0.8381 ns in all
   PASS  ir           2 of 2 items passed, 991 s
   PASS  lvs          11 of 11 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 1803 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF FAIL rpe (not signed off): 27 passed; failed: slack, electrical

.. list-table:: route-1 against eco-1 (sign-off figures)
   :header-rows: 1

   * - Figure
     - route-1
     - eco-1
   * - setup, func, slow
     - -0.580 ns, 29 endpoints, TNS -5.848
     - -0.225 ns, 7 endpoints, TNS -0.838
   * - hold, worst of both modes and three corners
     - -0.032 ns (slow), 12 endpoints at fast
     - +0.018 ns (fast)
   * - slew over the limit, slow corner
     - 467 pins, worst 1.28 ns
     - 77 pins, worst 1.614 ns
   * - capacitance, fanout
     - 3 and 2 pins
     - 2 and 2 pins
   * - cell area
     - 1,238,770 um2
     - 1,243,500 um2
   * - wire
     - 3.4985 m
     - 3.5081 m

The ECO cleared hold and four fifths of the slew misses, and halved the
setup miss. What it left, by cause:

* Nets that the ECO made have no parasitics in its session once the
  SPEF files are read (`EST-0027 no estimated parasitics. Using wire load
  models.`), so repair sized them blind. The worst slews are on its own
  fanout buffers (`fanout10657`, `sg13g2_buf_1`) driving 1.4 mm of wire
  (212 fF in sign-off's SPEF; the platform's per-layer estimate gives
  226 fF for the same routes, so estimates would have shown it).
* Setup: the 2,215 rerouted nets kept their old parasitics in the repair,
  so it stopped at +0.020 ns where sign-off reads -0.225 ns.
* `repair_design` neither buffers the two SRAM outputs over 64 fF nor
  splits the 15 byte-mask loads on one macro, and the last flip-flop of
  five scan chains drives `scan_out` with no buffer.

The next ECO round should estimate every net from placement after the
SPEF-based repair and repair design again, buffer SRAM pins over their
limits at the pin, split fanout by location, buffer the scan outputs, and
repair setup with a larger margin.

The project's own checks on eco-1
---------------------------------

Run from the record clone at commit c086ee7 on the eco-1 database, each
with exit 0: the four-state reset check (`make xcheck`), the floorplan
check on `6_final.odb` (0 misses), the feed-point comparison, the scan
shift (8 chains: 7 of 1,357 flip-flops on clk_core, 586 on clk_fabric,
each shifted its pattern), the clock report at both corners and its test,
and the hand-off views with their check and test.

.. code-block:: text

                        Register                             SRAM                            Skew with
   Clock      Registers      min     mean      max SRAMs      min     mean      max     Skew    SRAMs
   clk_core        9499    2.018    2.223    2.397     6    1.924    1.974    2.036    0.379    0.473
   clk_fabric       586    1.173    1.252    1.285     0        -        -        -    0.112    0.112
   clock-report: PASS

That clock report is at the slow corner with the flow's own SPEF of the
final database, whose wires read lighter than sign-off's. Every SRAM leads
its earliest capture register, by 0.055 to 0.305 ns.
