CI time
=======

`make ci` ran its longest path through the flow to `3_place.odb` and then
the scan shift check, which simulated the whole placed netlist in Icarus.
Every run below is `make ci NUM_CORES=4` with `CI_JOBS` at 4 from a clean
checkout of 5848b58 and of the change, on the project's 15-thread machine
beside another layout run (load average 8 to 11 for the runs before and 11
to 15 for the runs after). Each step's time comes from a time stamp on
every recipe line. The placed database was byte-identical in all four runs.

Cause
-----

The check's phases on the same placed database, one at a time (s):

.. list-table::
   :header-rows: 1

   * - Netlist and cell models
     - Cells
     - Compile
     - Shift
   * - whole netlist, models as before
     - 60,863
     - 18
     - 136
   * - whole netlist, models through `opt_clean`
     - 60,863
     - 5.5
     - 79
   * - scan cone, models as before
     - 14,338
     - 12.5
     - 64
   * - scan cone, models through `opt_clean`
     - 14,338
     - 2.0
     - 26 to 28

Two causes shared the time. The functional logic toggles on every shift
although `scan_en` masks it at every `D`. Yosys's Liberty reader also
builds each flip-flop twice, once for `IQ` and once for the unused `IQN`,
which more than doubled the time of a shift and slowed Icarus's compile
six times. The 2,804 cycles are those of the longest chain's 1,370 bits
plus its pattern of 1,434 bits and were kept. A time scale of 1ns/1ps
instead of Icarus's default made no difference (26.8 s against 26.1 s).

Verilator 5.046 built the cone in 24.9 s on four threads and shifted it in
0.02 s, with the same bits out wherever Icarus gave known ones. It is
two-state, so an open link would show as wrong bits rather than unknown
ones, and two drivers on one link might not show at all. Icarus was kept,
at about the same total time.

Fix
---

`scripts/scan_shift.py` now writes the netlist through
`scripts/scan_cone.tcl`, which keeps the cells traced back from every
`scan_out` through the combinational cells, the clock gates and each scan
flip-flop's pins other than `D` (flow guide, Scan chains), and builds the
cell models through `opt_clean`. The SRAMs, empty modules before, are left
out. `ci-steps` lists its steps longest path first, so the flow starts in
the first job and `early` and `scan-check` start ahead of the short checks
when placement ends.

A run's lines::

  scan-shift: kept 14338 of 60863 cells, 10173 of them scan flip-flops
  scan-shift: openroad took 1.8 s
  scan-shift: iverilog took 2.7 s
  scan-shift: vvp took 28.4 s
  scan-shift: pass, every chain shifted its pattern

Both versions of the check gave the same verdicts on the placed database,
with the same output bits, unknown ones included:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After
   * - as placed
     - pass, 180 s
     - pass, 30 s
   * - `--break-chain 3` (`make test-scan-check`)
     - chain 3 FAIL, 1,434 unknown
     - chain 3 FAIL, 1,434 unknown
   * - scan inputs of flip-flops 600 and 601 of chain 5 swapped
     - chain 5 FAIL, 706 wrong
     - chain 5 FAIL, 706 wrong
   * - scan inputs of flip-flop 400 of chain 2 and 700 of chain 3 swapped
     - chains 2 and 3 FAIL, 565 wrong and 300 unknown, 708 wrong
     - the same
   * - `4_cts.odb`, with the clock trees
     - pass, 153 s
     - pass, 47 s (17,641 cells)

The swaps were planted by hand in the written netlist and are not a target.

Result
------

Times in seconds from the start of `make ci`, two runs each:

.. list-table::
   :header-rows: 1

   * - Step
     - Before, ends at
     - Before, takes
     - After, ends at
     - After, takes
   * - `test-model`, `xcheck`, the two check tests
     - 6 to 7
     - 0.5 to 7
     - 8
     - 0.5 to 8
   * - `signoff-function`
     - 330, 348
     - 330, 348
     - 353, 370
     - 353, 370
   * - flow through placement
     - 394, 420
     - 393, 419
     - 480, 495
     - 480, 495
   * - `check-floorplan`, `check-power-sources`
     - 396, 422
     - 1 to 2
     - 481, 497
     - 1 to 2
   * - `early`
     - 443, 461
     - 49, 41
     - 520, 535
     - 41, 39
   * - `scan-check`
     - 556, 572
     - 162, 152
     - 516, 529
     - 36, 33
   * - `make ci`
     - 556, 572
     -
     - 520, 535
     -

The time after placement fell from 152 to 162 s to 39 to 41 s, which is
now `early`'s. The flow itself ran 60 to 100 s longer in the runs after
under the heavier load (global placement 297 and 303 s against 231 and
259 s),
which hides most of the saving in the totals. At equal load `make ci` ends
about 115 s sooner, a fifth of its time. Sign-off's function checks end
before placement, and two jobs stay free through the flow.

Not checked
-----------

* `.ci/run` at `NUM_CORES=8` was not run in these measurements. On clean
  checkouts it later took 7:30 at 62806ab (beside an ECO run), 8:10 at
  61b4652 and 7:37 at 36794f7 (beside one thread of `make drc-extra`),
  with `make eco1-function` among its steps.
* The routed and ECO databases were not checked, as no routed database was
  at hand. The check on `4_cts.odb` covers the clock trees.
* The step that CI will gain for the ECO's bench was not in place and was
  not timed beside the flow.
