Release 1.3 ECO runs
====================

Release 1.3 is built by `make eco2` on a copy of release 1.2's final
database (the variant `eco1`, byte-identical to run eco1-4's). Every run
below was made at `NUM_CORES=4` with `ECO2_DEPENDS=` and a variant of its
own, from the patch that `make eco2-patch` wrote for it. Sign-off figures
are those of `signoff run signoff/rpe_eco2.toml -j 6` on the run's final
database.

The patch
---------

`scripts/eco_rebuild.py` compared 20,665 register and macro inputs of
release 1.2's final netlist with release 1.3's synthesised netlist (and, from
eco2-3 on, the enables of the 86 clock gates as well). On release 1.2's own
synthesised netlist it finds no change, and on release 1.1's it finds the 34
write-cycle registers of release 1.2, so the comparison is seen to pass and
to fail where it must.

.. list-table::
   :header-rows: 1

   * - Changed inputs
     - Count
   * - `wait_row_a/b`, `wait_column_a/b`, `wait_valid_a/b`, `wait_buffer_a/b`
       (the first pass's queue, loaded on the whole-frame compare)
     - 54
   * - `pass_pending`, `pass_state`, `pass_rail`, `read_finished`,
       `flight_valid`, `pass_read_row_a` (the second pass's control)
     - 16
   * - `pass_rails`, `pass_written` (the pose filter)
     - 4
   * - `pass_delay` and the read and enable pins of the four point-buffer
       SRAMs
     - 10
   * - the enable of the residual unit's settings clock gate (from eco2-3)
     - 1

The 249 new gates come from release 1.3's netlist down to the first net
that release 1.2's database carries with the same values and leaves (275
nets reused). No net of a port arc is reused.

eco2try: the flow on a known patch
----------------------------------

Before release 1.3's RTL existed, the flow was run on the patch that turns
release 1.2's database back into release 1.1's logic (34 write-cycle
inputs, 34 gates). It went through the patch, the slew round (5 nets over
0.60 ns, among them `eco1_0711`'s at 0.7267 ns) and the hold round to GDS in
about 60 minutes. Each detailed routing took 13 to 14 minutes, whatever the
number of nets.

eco2-1: equivalence fails on a clock gate's enable
--------------------------------------------------

The patch of eco2-1 rewired 84 inputs and added 249 gates. Sign-off passed
every physical check and failed two:

::

    FAIL  equiv        5 of 6 items passed, 520 s
            fail registers: 148 of 10207 registers' next states differ from the
            synthesised netlist: u_resid.pass_crown_high[0], ...
    FAIL  rtl          5 of 6 items passed, 1167 s

The 148 registers are the second pass's settings (`pass_y0` to
`pass_gauge_band`), which load through the clock gate `u_resid/u_pass_gate`
when a pass begins. Release 1.3 lets a pass begin only while its
`pass_rails` bit is set, so the gate's enable changed, but the script took
the gate's GATE pin for a clock pin and never compared it. From eco2-3 the
enable of every clock gate is an endpoint. The bench and the gate
simulation pass either way, because the settings of a pass that never
begins are not read.

The slew round found 30 nets over 0.60 ns on sign-off's parasitics of the
patch. The worst were new nets (1.16 ns) and three SRAM data inputs
(1.03 ns) whose hold delay cells the patch had loaded with new gates 300 um
away, because the script took the copy of a signal with the fewest loads.
From eco2-2 the script leaves out nets that a delay cell or a hold buffer
drives and nets that feed a macro, and takes the copy whose driver is
nearest the register that the cone serves. After the round, released nets
still stood at up to 0.5994 ns, so from eco2-2 the round buffers every net
over 0.58 ns.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, eco2-1)
     - Release 1.2 (release-1.2)
     - eco2-1
   * - Setup, slow corner, func
     - +0.802 ns
     - +0.785 ns
   * - Hold, fast corner, both modes
     - +0.0321 ns
     - +0.0475 ns (+0.0501 at the repair)
   * - Worst slew, slow corner
     - 0.725 ns
     - 0.5994 ns (`u_meas/_2345_/C1`, a release 1.1 net)
   * - Power, clock network power
     - see release-1.2
     - 42.45 mW, 13.80 mW
   * - `clk_core` skew, clock-pin slew
     - 0.189 ns
     - 0.180 ns, 126 ps
   * - Cells added, resized, moved, removed; nets routed again
     - 342, 0, 0, 0; 775
     - 297, 0, 0, 0; 1,000
   * - Port arcs against release 1.2 (`make compare-releases`)
     - -
     - every arc within 4.9 ps at every corner (largest: `clk_core`
       insertion +4.86 ps at slow)
   * - Abstract against release 1.2 (`make compare-abstracts`)
     - -
     - PASS, 262 pins and 446 shapes equal

DRC (0 markers on the main rules), LVS, antennas, IR drop (0.056%), the
clock checks, crossings, coverage (99.14% of lines, 98.29% of branches),
sign-off's mutants (93.3%) and the gate simulation (24 items) passed.

eco2-2: stopped
---------------

eco2-2 had the new choice of reused nets and the 0.58 ns bound, but the
patch of eco2-1, so it carried the same unseen clock-gate enable. It was
stopped during its slew round once eco2-1's equivalence result came.

eco2-3: equivalence passes, one new net over the slew limit
-----------------------------------------------------------

eco2-3 took the patch with the clock-gate enable (85 inputs, 249 gates) and
the new choice of reused nets. Its slew round buffered 26 nets over 0.58 ns,
among them `eco1_0711`'s (0.7252 ns). Sign-off passed 29 checks, equivalence
and the RTL comparison among them, and failed two:

::

    FAIL  electrical   17 of 19 items passed, 184 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst
            u_resid/u_pass_gate/u_cell/GATE 0.9872 ns (at most 0.6),
            u_resid/eco2_12384/A 0.9843 ns (at most 0.6)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rpe_eco2

The slew round had skipped the net into the clock gate's enable for the
same reason as the script before eco2-3: it took every GATE pin for a clock
pin. It now skips GATE only on a latch. The record check fails until a run
is recorded.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco2-1
     - eco2-3
   * - Setup, slow corner, func
     - +0.785 ns
     - +0.788 ns
   * - Hold, fast corner, both modes
     - +0.0475 ns
     - +0.0476 ns (+0.0500 at the repair)
   * - Worst slew, slow corner
     - 0.5994 ns
     - 0.9872 ns at the clock gate's enable, the only net over 0.60 ns
   * - Power, clock network power
     - 42.45 mW, 13.80 mW
     - 42.44 mW, 13.79 mW
   * - `clk_core` skew, clock-pin slew
     - 0.180 ns, 126 ps
     - 0.181 ns, 126 ps
   * - Cells added, resized, moved, removed; nets routed again
     - 297, 0, 0, 0; 1,000
     - 329, 0, 0, 0; 1,039
   * - Equivalence with release 1.3's netlist and RTL
     - 148 registers differ
     - PASS
   * - Port arcs against release 1.2 (`make compare-releases`)
     - within 4.9 ps
     - within 4.9 ps (largest: `scan_out[2]` -4.88 ps at slow)
   * - Abstract against release 1.2
     - PASS, 262 pins, 446 shapes
     - PASS, 262 pins, 446 shapes
   * - Clock report (`clk_core` register skew at slow), scan shift
     - not run
     - 0.189 ns, PASS; every chain shifts its pattern (lengths as in 1.2)

eco2-4: the repair rounds again on eco2-3's patch
-------------------------------------------------

eco2-4 restarts from eco2-3's routed patch (`make eco2-repair
ECO2_VARIANT=eco2d`, with eco2-3's `6_0_patch.odb` copied in), with the
enable net counted. Its slew round buffered 27 nets over 0.58 ns, the
enable's driver (0.9881 ns) among them.
The hold round inserted its buffers at the fast corner (+0.0500 ns at the
repair), and sign-off, run with `--record`, gave SIGNOFF PASS at `rpe_eco2`
with 30 checks, the record check not applicable while recording:

::

    PASS  electrical   19 of 19 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  frozen       6 of 6 items passed, 297 s
    SIGNOFF PASS rpe_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, eco2-4)
     - Target
     - Measured
   * - Setup, func: slow, typ, fast
     - slack >= 0
     - +0.788, +2.759, +3.203 ns
   * - Hold, fast corner, both modes
     - at least +0.020 ns
     - +0.0476 ns (+0.0500 at the repair)
   * - Worst slew, slow corner
     - at most 0.60 ns
     - 0.578 ns (`u_mem_a/u_profile/place21056/A`)
   * - Power, clock network power
     - at most 45.0 mW, 15.0 mW
     - 42.44 mW, 13.79 mW
   * - `clk_core` register skew at slow, clock-pin slew
     - at most 0.30 ns, 150 ps
     - 0.189 ns (clock report, PASS), 126 ps
   * - Cells added, resized, moved, removed; nets routed again
     - no released cell moved or removed
     - 329, 0, 0, 0; 1,038
   * - Port arcs against release 1.2
     - within 5 ps
     - within 4.9 ps (largest `scan_out[2]` -4.88 ps at slow)
   * - Abstract against release 1.2
     - equal
     - PASS, 262 pins and 446 shapes
   * - IR drop, DRC, LVS, antennas
     - the limits
     - 0.056%, 0 markers on the main rules, PASS, PASS
   * - Coverage, sign-off's mutants
     - at least 90%
     - 99.14% of lines, 98.29% of branches; 93.3% of mutants caught

The scan shift check passed on every chain. The view check against the
block (`make compare-views`, `make test-views`) and the floorplan check were
not run on eco2-4; `make signoff-eco2` runs them, and the release run has
not been made.
