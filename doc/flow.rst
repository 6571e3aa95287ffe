Implementation flow
===================

The rail profile engine is hardened as one flat block in IHP SG13G2. The flow is the
OpenROAD flow scripts (ORFS) platform ``ihp-sg13g2``, driven by ``flow/config.mk`` and a set of
hook scripts in ``flow/scripts`` that place the SRAMs, pins, keep-out and power grid by query.
Every stage writes its database under ``build/flow/results/ihp-sg13g2/rpe/<variant>``, with
logs and reports beside it under ``build/flow/logs`` and ``build/flow/reports``.

Running the flow
----------------

You run each stage from the repository's root. Every target runs the stages before it when
they are out of date.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - ``1_2_yosys.v`` (hierarchical netlist) and ``1_synth.odb`` with scan flip-flops
   * - ``make floorplan``
     - ``2_floorplan.odb``: outline, keep-out, SRAMs, pins, rows and power grid
   * - ``make place``
     - ``3_place.odb``: global placement, resizing and detailed placement, with the checks
   * - ``make place-timing``
     - ``3_6_place_timing.odb`` and ``reports/.../3_6_place_timing.rpt``: the trial repair
       (``repair_design``, ``repair_timing``) and the placed timing at the slow corner
   * - ``make picture``
     - ``runs/layout.png`` from ``6_final.odb`` (``PICTURE_STAGE=3_place`` draws the placed
       design)
   * - ``make placement-picture``
     - ``runs/placement.png`` from ``3_place.odb``: the placed cells coloured by unit, the SRAMs
       outlined and labelled, with a legend
   * - ``make clock-tree-picture``, ``make test-clock-tree-picture``
     - ``runs/clock-tree.png``: the ``clk_core`` tree of the ECO's ``6_final.odb`` by level (see
       Clock tree), and its test with a missing database and a port without loads
   * - ``make early``
     - ``signoff run signoff/rpe.toml --early`` on ``3_place.odb``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py`` on ``3_place.odb`` (``FLOORPLAN_STAGE`` names another
       stage) and the outline record
   * - ``make test-floorplan-check``
     - the same check on a deliberately wrong floorplan, which it must reject
   * - ``make scan-check``
     - ``scripts/scan_shift.py``: shifts a pattern through every scan chain of ``3_place.odb``
   * - ``make test-scan-check``
     - the same check with one chain connection opened, which it must reject
   * - ``make cts``, ``make route``, ``make final``
     - ``4_cts.odb`` (clock trees, post-tree repair, SRAM clock lead), ``5_route.odb`` (global
       and detailed routing with antenna repair), ``6_final.odb`` and ``6_final.gds``
   * - ``make eco``
     - ``signoff run --only parasitics`` on ``6_final.odb``, then the routed-database repair of
       ``flow/scripts/eco.tcl`` with those parasitics, sign-off's parasitics of its routed result
       ``6_0_eco.odb``, the hold repair of ``flow/scripts/eco_hold.tcl`` with these, finish and
       GDS in the variant ``eco``
   * - ``make signoff``
     - ``make eco``, then the whole ``signoff run`` on the variant ``eco`` and the project's own
       checks on its final database (four-state reset, floorplan, feed points, scan shift,
       clock report, hand-off views with their comparison and tests)
   * - ``make clock-report``, ``make test-clock-report``
     - ``scripts/clock_report.tcl``: skew and insertion delay of both clocks at the slow and
       fast corners, and its test with an SRAM clock delayed
   * - ``make views``, ``make check-views``, ``make test-views``
     - the hand-off views (abstract with the keep-out open below TopMetal1, netlist, constraints
       of each mode, a timing view and SPEF for each corner in a session of its own, GDS) and
       their check, and its test with planted faults
   * - ``make compare-views``, ``make test-compare-views``
     - each timing view's port figures against the routed block at the same corner, one session
       for each side and corner, and its test with a view that lost a pin and has a slower output
   * - ``make compare-releases OLD_VIEWS=<folder>``, ``make test-compare-releases``
     - ``scripts/compare_releases.py``: every port arc's tables of an earlier release's timing
       views against this build's (``NEW_VIEWS``) at each corner, with reports in
       ``build/compare_releases``, and its test with planted changes and faulty copies

``NUM_CORES`` sets the thread count (default 8) and ``FLOW_VARIANT`` the result folder (default
``base``). Placement and routing give the same result again only at the same thread count, so keep
the default for runs of record. The outline is frozen by ``DIE_WIDTH`` and ``DIE_HEIGHT`` in
``flow/config.mk``. The flow keeps that outline and only reports the utilization that the netlist
reaches in it. Give both as empty values (``make place DIE_WIDTH= DIE_HEIGHT=``) to derive the
outline again from the netlist.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - Synthesis
     - ``synth_keep.tcl``
     - Yosys with the slang front end, ``ABC_AREA = 1`` and ``SYNTH_ARGS = -noabc``. The plan's
       units, the SRAM and clock-gate wrappers and ``rpe_sync`` keep their hierarchy, so that
       their cells keep their instance names. Everything else is flattened into them.
   * - Scan flip-flops
     - ``scan.tcl``
     - ``scan_replace`` swaps every flip-flop for its scan twin (``sg13g2_sdfrbpq_1``) in a
       session of its own, before the power grid exists.
   * - Outline
     - ``outline.tcl``
     - Removes the synthesis buffers, measures the cells and SRAMs and derives the die.
   * - Floorplan
     - ``floorplan.tcl``, ``tracks.tcl``, ``layers.tcl``
     - Keep-out blockages and cut rows, routing tracks on the cells' grid, signal layers
       Metal2 to Metal5.
   * - Macros and pins
     - ``macros.tcl``, ``pins.tcl``
     - Places the six SRAMs and the soft channel blockages, then the pins by edge.
   * - Rows
     - ``rows.tcl``
     - Cuts the rows under each SRAM and its halo.
   * - Power grid
     - ``pdn.tcl``, ``check_grid.tcl``
     - Builds the grid and checks both supply nets.
   * - Placement
     - ``post_global_place.tcl``, ``sram_capture.tcl``, ``scan_chains.tcl``,
       ``post_resize.tcl``, ``fanout.tcl``, ``check_global_place.tcl``,
       ``check_detail_place.tcl``
     - Timing-driven global placement. Moves each SRAM read-data register to its pin and
       stitches the scan chains, then checks constraints, SRAMs and supplies. After the
       resizer, splits every net still over 8 loads by location. Checks legality after
       detailed placement.
   * - Clock tree
     - ``clock_tree.tcl``, ``post_cts.tcl``, ``clock_balance.tcl``, ``sram_clock.tcl``
     - Moves each clock gate to its registers' centroid and builds both trees with buffers by
       role and clusters of at most 8 sinks (see Clock tree). Reads the SDC again for the port
       budgets, sizes each clock buffer to its load, pads early subtrees, takes delay buffers
       off each SRAM's clock until it leads the earliest register that captures its read data
       by 0.10 ns, and repairs setup and hold.
   * - Routing
     - ``route_layers.tcl``
     - Global routing with the layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
       0.15), detailed routing on Metal1 to Metal5, antenna repair, fill cells without decap.
   * - Final report
     - ``final_parasitics.tcl``
     - Writes a SPEF a corner from the extraction, scaled as sign-off scales it, and reports
       each corner's worst setup and hold slack and every slew, load and fanout miss in
       ``reports/.../6_final_corners.rpt``.
   * - Routed-database ECO
     - ``eco.tcl``, ``eco_clock.tcl``, ``clock_procs.tcl``, ``fanout.tcl``, ``reroute.tcl``
     - Reads sign-off's parasitics of the three corners. Buffers each SRAM clock pin whose
       slew exceeds 0.18 ns at the slow corner and pads the ``clk_core`` subtrees that routing
       left more than ``ECO_SKEW_WINDOW`` (0.15 ns) before the latest register, never whole
       above an SRAM. Then repairs slew, capacitance and setup. Buffers each SRAM pin still over its limit, then repairs again on placement
       estimates, which the nets that it made lack, and splits fanout over 8. Legalizes,
       removes the wires of every net whose pins changed or moved, and routes them again
       incrementally.
   * - ECO hold repair
     - ``eco_hold.tcl``, ``reroute.tcl``
     - Reads sign-off's parasitics of the routed ECO and repairs hold alone, with the margin
       ``ECO_HOLD_MARGIN`` (0.05 ns). Reports the hold slack of each corner and the 20 worst
       endpoints at the fast corner before and at the repair. Legalizes the new and resized
       cells with every other cell locked, then routes the changed nets as the ECO does.

A stage stops with an error, and ``make`` with it, on any of these faults: a constraint pattern
that matches nothing (the SDC raises it), an unconstrained endpoint, an input with neither an
input delay nor a ``set_max_delay``, an SRAM that is not fixed, leaves the core, lies off the
manufacturing grid, overlaps another or enters the keep-out, a supply pin on no net, a supply
net that ``check_power_grid`` finds broken, a placement violation, and a scan input (SCD, SCE)
without a driver.

Constraints
-----------

``constraints/rpe.sdc`` holds every constraint. ``constraints/func.sdc`` and
``constraints/shift.sdc`` name their sign-off mode and read it, and the flow reads it directly.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks (``clk_core``, ``clk_fabric``)
     - ``scan_en``, ``test_mode``
     - Stream port budgets
   * - ``func``
     - 8.474 ns, 16.0 ns
     - 0, 0 by case analysis
     - cameras 3.4 ns, host 7.2 ns, measurement 4.2 ns
   * - ``shift``
     - 40 ns, 40 ns
     - free and timed, 1 by case analysis
     - 40% of the period
   * - flow
     - 8.474 ns, 16.0 ns
     - free, so that shift paths get hold repair
     - as ``func``

Every budget counts from the mean clock arrival at the registers (``at_mean_arrival``). The scan
ports take 40% of the period in every mode. The crossings keep a bound of 8.0 ns
(``set_max_delay -ignore_clock_latency``) with ``set_false_path -hold``:

.. list-table::
   :header-rows: 1

   * - Paths
     - Found by
   * - ``rst_core_n``, ``rst_fabric_n`` to the reset and synchroniser pins
     - port names
   * - the other clock to every ``rpe_sync`` first stage (Gray pointers, released resets)
     - ``*sync*/meta_q*``, split by clock
   * - host FIFO words to ``clk_core``
     - ``u_host_fifo/*memory*`` on ``clk_fabric``

A pattern that matches nothing stops the SDC with an error. In the flow the test controls take
an input delay on ``clk_core`` and a bound of 40% of the fabric period into ``clk_fabric``,
because the func periods of the two clocks have no common multiple.

Outline
-------

The outline is sized at the first synthesis for 47% utilization, defined as

.. math::

   U = \frac{A_\mathrm{cells} + A_\mathrm{SRAM}}{W_\mathrm{core} H_\mathrm{core} - A_\mathrm{keep\text{-}out}}

where :math:`A_\mathrm{cells}` is the area of the standard cells after scan replacement and
without the synthesis buffers, :math:`A_\mathrm{SRAM}` that of the six SRAMs (505,241 um²), and
:math:`A_\mathrm{keep\text{-}out}` the part of the 200 um square that lies inside the core.
``outline.tcl`` solves this for a core of aspect ratio 1.7, rounds the width up to whole sites
(0.48 um) and the height up to whole rows (3.78 um), and adds a margin of 10.08 um (21 sites)
at the sides and 11.34 um (3 rows) at the top and bottom. The core is never narrower than the
north edge needs:

.. math::

   W_\mathrm{core} \ge 4 W_\mathrm{point} + 4 \cdot 40 + (200 - 10.08) + 3 \cdot 0.48 = 2017.92\ \mathrm{um}

which holds rail A's pair, the channel to rail B's pair, that pair, the channel to the keep-out
and the keep-out's part of the core. The south edge needs less (both design profiles and the
124 south pins at four Metal2 tracks). ``outline.tcl`` writes the derivation to
``reports/.../outline.rpt`` and the numbers that the floorplan check reads to
``results/.../outline.json``.

At the trial netlist (run trial-3 of runs/README.rst) the outline comes out as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after scan replacement
     - 50,593 cells (10,085 scan flip-flops), 1,011,114 um²
   * - Six SRAMs
     - 505,241 um²
   * - Core area needed at 47%
     - 1,516,355 / 0.47 + 35,830 = 3,262,117 um²
   * - Core
     - 2355.36 x 1387.26 um (4,907 sites by 367 rows), aspect 1.70
   * - Die
     - 2375.52 x 1409.94 um, aspect 1.68
   * - Keep-out inside the core
     - 189.92 x 188.66 um = 35,830 um²
   * - Utilization
     - 46.92%

The requirements' estimate of 33,000 cells gave about 2.2 mm by 1.3 mm. The RTL synthesizes to
about 50,800 logic cells, the planned size in the specification, so the die is larger by the
ratio of the areas. The outline was frozen with the RTL at the die size above, which the
derivation gives for the frozen netlist (50,593 cells with scan, 46.92%), so the frozen
floorplan is the derived one.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Position
   * - ``u_mem_a.u_point0``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0 (pins south)
     - north-west corner of the core
   * - ``u_mem_a.u_point1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0
     - 40 um east of ``u_mem_a.u_point0``, flush with the north edge
   * - ``u_mem_b.u_point0``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0
     - 40 um west of ``u_mem_b.u_point1``, flush with the north edge
   * - ``u_mem_b.u_point1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - R0
     - ends 40 um west of the keep-out, flush with the north edge
   * - ``u_mem_a.u_profile``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - MX (pins north)
     - south-west corner of the core
   * - ``u_mem_b.u_profile``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - MX
     - south-east corner of the core

The SRAMs are found by their master and instance pattern (``u_mem_a[./]u_point0[./]*``) and
snapped to the site grid in the direction that keeps every channel at 40 um or more. Rows are
cut 20 um around each SRAM, so a 40 um channel holds no rows and is left to routing: pdngen
cannot feed a short row that no TopMetal1 strap crosses. Every gap of up to 80 um between the
north SRAMs, and the one between rail B's pair and the keep-out, also carries a soft placement
blockage, which keeps global placement out and still lets buffers in. A wider gap is placement
area. At the size above, the gap between the rail pairs is 421 um wide and holds ``u_resid``.

The keep-out is the 200 um square at the die's north-east corner. It carries a hard placement
blockage over its part of the core and routing obstructions on Metal1 to Metal5 over the whole
square. The rows are cut 20 um short of it, west and south, before the power grid is built, so
no follow-pin and no via stack below TopMetal1 reaches into it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``cam_a_*`` (68)
     - west
     - Metal3
     - 3.36 um pitch, centred on the edge, ``cam_a_tdata[0]`` lowest
   * - ``cam_b_*`` (68)
     - east
     - Metal3
     - 3.36 um pitch, centred on the part of the edge below the keep-out
   * - test, ``scan_*``, ``host_*``, ``rst_fabric_n``, ``clk_fabric`` (55)
     - south
     - Metal2
     - west of ``clk_core``
   * - ``clk_core``
     - south
     - Metal2
     - middle of the edge
   * - ``rst_core_n``, ``meas_*`` (68)
     - south
     - Metal2
     - east of ``clk_core``

The south pins take four Metal2 tracks (1.92 um) each where the gap between the design
profiles allows, and never fewer than two. ``pins.tcl`` stops when a port has no place, when
camera B would reach the keep-out, or when the south pins do not fit between the profiles.

Power grid
----------

The standard cells take their supply from Metal1 follow-pins on every row boundary, which join
the TopMetal1 straps through via stacks wherever a strap of the same net crosses them. The
TopMetal1 straps run north-south over the whole die and are the block's supply pins. Each SRAM
has a grid of its own, Metal5 straps that join its Metal4 supply pins to TopMetal1. There are
no Metal5 straps over the standard cells and no TopMetal2, which is left to the top level.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Count per net
     - Role
   * - Metal1
     - east-west
     - 0.44 um
     - 7.56 um (every row boundary)
     - 184 follow-pins
     - feeds the rows
   * - Via1 to TopVia1
     - stacked
     - 4.0 x 0.44 um
     - at every crossing of a follow-pin and a strap of its net
     - 4,570 (VDD), 4,577 (VSS)
     - joins each follow-pin to TopMetal1
   * - Metal5
     - east-west
     - 1.6 um
     - 12.6 um, over the SRAMs
     - 78 (VDD), 84 (VSS)
     - joins the SRAMs' Metal4 pins (VDD!, VDDARRAY!, VSS!)
   * - TopMetal1
     - north-south
     - 4.0 um
     - 75.6 um a net pair, to the die edge
     - 31
     - block supply pins VDD and VSS

Each via stack holds one Via1, Via2, Via3 and Via4 array of 10 cuts (0.19 um, 0.41 um pitch)
and one TopVia1 array of 4 cuts (0.42 um, 0.84 um pitch). The follow-pin segments are up to
75.6 um between two stacks of their net, and the end segments at the core edges and beside
the SRAMs are up to 73.76 um long. VDD! runs only along the bottom 38.8 um of each SRAM (its
periphery) and VDDARRAY! over the array, so the 12.6 um pitch puts at least two VDD straps
over the periphery in either orientation. Both join VDD, and VSS! joins VSS. The SRAM straps
stop short of the keep-out, and TopMetal1 crosses it.

With Metal5 straps over the rows as well, pdngen stopped in its channel repair with PDN-0179
(unable to repair all channels), because it left the follow-pins under the straps without a
via stack. The grid is kept without them. The sections below show that it meets the IR-drop
limit and the kit's current-density limits with wide margins.

IR drop
~~~~~~~

Sign-off computes the static IR drop with each supply fed only where the top level's TopMetal2
straps will cross the block's TopMetal1 pins. Fed along the whole pins, the drop would read
almost nothing. The top level is taken to use the kit's own grid, with TopMetal2 straps 2.2 um
wide at a pitch of 75.6 um and an offset of 13.6 um, counted from the block's core edge
(y = 11.34 um) as TopMetal1 is. pdngen places the ground net of a pair at the offset and the
power net half a pitch above it, so the VSS straps are centred at y = 24.94 um and the VDD
straps at y = 62.74 um, each repeated every 75.6 um. ``scripts/power_sources.py`` reads the
placed database and puts a feed point on the centre line of every TopMetal1 strap where a
TopMetal2 strap of the same net crosses it. It stops with exit code 1, and writes nothing, when
a supply net has no TopMetal1 strap or no crossing.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal1 straps
     - TopMetal2 straps over the die
     - Feed points
   * - VDD
     - 31
     - 18
     - 558
   * - VSS
     - 31
     - 19
     - 589

The outline is fixed, so the points are committed in ``signoff/power_sources.toml``, which
``signoff/rpe.toml`` includes. ``make power-sources`` writes the file again from ``3_place.odb``,
and ``make check-power-sources`` fails when the committed file differs from the placed design.
``make test-power-sources`` runs the script on a deliberately wrong grid
(``tests/cases/power_sources_bad``), in which VDD's straps are too short to be crossed and VSS
has none on TopMetal1, and the script must reject both nets.

Power is taken from the testbench's ``workload`` run in the ``func`` mode at the typical corner
(1.20 V). Sign-off's power and IR-drop checks on run eco-1 read these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off on eco-1
     - Limit
   * - Power at the workload
     - 59.42 mW (49.52 mA at 1.20 V)
     -
   * - IR drop on VDD
     - 0.055% (0.664 mV)
     - 3%
   * - IR drop on VSS
     - 0.106% (1.27 mV)
     - 3%

A hand estimate of the lower grid agrees in size. At full local utilization (see below) the
longest follow-pin segment, 73.76 um of 0.44 um Metal1 at 0.135 ohm/sq (22.6 ohm), drops
0.25 mV to its far end, and its via stack (2 ohm for each 10-cut array of Via1 to Via4 and
1 ohm for TopVia1, 9 ohm in all) drops 0.30 mV at 0.034 mA. Sign-off's figures also hold the
TopMetal1 straps and the SRAMs, which the estimate leaves out.

Current density
~~~~~~~~~~~~~~~

The currents below are bounds at the workload. All 49.52 mA is taken to flow through the
standard cells, although the SRAMs draw part of it through their own grid, and the cells are
taken to draw it in proportion to their area (1,243,500 um² on run eco-1). That is
3.98e-5 mA/um². A follow-pin feeds the row on each side of it, a band 7.56 um high, so at full
local utilization it collects 3.01e-4 mA for each micron of its length. The cells of run eco-1
fill 47.5% of the 2,615,350 um² of rows, so these bounds are about twice the average. The
49.52 mA spread over the 4,570 VDD stacks gives 0.011 mA a stack. The limits are the kit's
DCCURRENTDENSITY values in the technology LEF, which the SG13G2 process specification
(Maximum current densities, 11 years at 105 C) gives as 1 mA/um for Metal1 wider than 0.36 um,
15 mA/um for TopMetal1, and per cut 0.4 mA for Via1 to Via4 and 1.4 mA for TopVia1.

.. list-table::
   :header-rows: 1

   * - Element
     - Rail that it carries
     - Current
     - Limit
     - Margin
   * - Metal1 follow-pin (0.44 um) beside a stack
     - 73.76 um (longest end segment)
     - 0.022 mA
     - 0.44 mA
     - 20
   * - Via1 to Via4 (10 cuts each)
     - 111.56 um (end segment and half a segment)
     - 0.034 mA
     - 4.0 mA
     - 119
   * - TopVia1 (4 cuts)
     - 111.56 um
     - 0.034 mA
     - 5.6 mA
     - 167
   * - TopMetal1 strap (4.0 um)
     - the whole block
     - at most 49.52 mA
     - 60 mA
     - 1.2

Inside the rows a stack carries 75.6 um of rail (0.023 mA) and a follow-pin 37.8 um on each
side (0.011 mA). Cells along a follow-pin must therefore draw about 20 times the cells'
average power for their area before the follow-pin reaches its limit. Note that LEF defines a
cut layer's DCCURRENTDENSITY in mA/um² of cut area. Read that way, the limits would be
0.0144 mA a Via1 cut (0.144 mA for a 10-cut array) and 0.247 mA a TopVia1 cut (0.988 mA for
4 cuts), and the worst stack would still be 4.3 times below them.

Routing tracks
~~~~~~~~~~~~~~

The via stacks are the only part of the grid on Metal2 to Metal5 over the rows. Signal tracks
are 0.48 um apart on the vertical layers and 0.42 um apart on the horizontal ones (``tracks.tcl``).
A track is taken where a wire of minimum width (0.20 um) on it would come closer to a stack
than the minimum spacing (0.21 um, and 0.24 um beside the 0.62 um TopVia1 landing).

.. list-table::
   :header-rows: 1

   * - Layer
     - Stack shape
     - Tracks taken at each stack
     - Effect on routing
   * - Metal2
     - 3.89 x 0.29 um
     - 9 or 10
     - closed to through-routes along every strap, 589 of 4,948 tracks (11.9%)
   * - Metal3
     - 3.98 x 0.20 um
     - 1
     - the track on the row boundary is cut for 4.6 um at every strap of its net
   * - Metal4
     - 3.89 x 0.29 um
     - 9 or 10
     - as Metal2
   * - Metal5
     - 3.98 x 0.20 um and the 3.14 x 0.62 um TopVia1 landing
     - 3
     - three of the nine tracks of a row are cut for 4.6 um at every strap of their net

On the vertical layers the stacks of one strap are 7.56 um apart, so a wire on those tracks
cannot pass them. On the horizontal layers the cut tracks stay open between the straps, which
are 75.6 um apart for each net. The global router sees the stacks as blockages, on top of its
layer adjustments.

Parasitics
----------

Sign-off extracts the routed layout with the kit's OpenRCX rules, which are nominal, and takes
the slow and fast corners' wire capacitance as 1.12 and 0.88 times nominal. The flow matches it
at every stage, so that each repair sees the figures that sign-off will judge.
``LAYER_PARASITICS_FILE`` points every stage at ``set_rc.tcl``, which reads the platform's
layer values (correlated with the same rules) and sets them for each loaded corner with the
capacitance scaled by ``RPE_RC_SCALE``. Placement and global-route estimates then use them. The
final report extracts once and writes ``6_final_slow.spef`` and ``6_final_fast.spef`` with
``adjust_rc``, whose factor applies to the extraction and not to the last factor, and times each
corner with its own. The stock report before it still times both corners with the nominal SPEF,
so its figures in the log are the flow's old reading. The ECO reads sign-off's own SPEFs.

SRAM pins
---------

The placer pulls each SRAM read-data register towards its fanout, up to 720 um from its pin, and
the resizer does not buffer a macro pin, so the SRAM's output broke its 64 fF load limit. After
global placement, ``sram_capture.tcl`` moves every register on an ``A_DOUT`` pin next to that
pin, outside the halo, and the register's own output then drives the long wire. The SDC holds
the fanout limit of 8, and the resizer honours it, except that it keeps loads on one macro
together, such as the 32 byte-mask pins of one bit. ``fanout.tcl`` splits every net still over
8 loads (antenna diodes and clock pins aside) into groups by x, each behind an
``sg13g2_buf_2`` at the group's centre, until the driver's own net fits.

Scan chains
-----------

Every flip-flop is a scan flip-flop on one of eight chains, which ``scan_chains.tcl`` stitches
in the database right after global placement. Each chain runs from ``scan_in[i]`` to
``scan_out[i]`` and stays on one clock, traced from the flip-flop's clock pin through the clock
gates to the port. Every flip-flop's SCE is on ``scan_en``. The clock gates already take
``scan_en`` on their own SCE in the RTL. The RTL ties ``scan_out`` low, and the stitching
removes those tie cells and drives each ``scan_out`` through a buffer beside its pin, as the
flow's port buffering does for the other outputs. Each ``scan_in`` gets its own buffer too,
because the port buffering skips an input with no load.

The stitching also builds the ``scan_en`` tree by location. Its 10,181 loads are taken in the
order of a Hilbert curve over the die, cut into runs of at most 8, and driven by a buffer at
each run's centre, sized from its estimated load against the 0.75 ns transition limit. The
buffers are grouped the same way, level by level, up to the port's buffer (1,456 buffers in 4
levels on the run of record). The resizer then has little left to do on it (152 s of
``repair_design`` against 471 s when it built the tree itself).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 6
     - ``clk_core``
     - 1,357
   * - 7
     - ``clk_fabric``
     - 586

The flip-flops of a clock are cut into as many columns of equal count as the clock has chains,
west to east. A chain goes north through the west half of its column and back south through
the east half, in bands 26.46 um (seven rows) high that it crosses in alternating directions,
so it starts and ends near its pins on the south edge. The chains are about 23 to 28 mm long
on ``clk_core`` and 11 mm on ``clk_fabric``, 17 to 20 um from one flip-flop to the next. A
chain must not end on a synchronizer's first stage (``meta_q`` in ``rpe_sync``), because that
stage would then drive ``scan_out`` directly, which sign-off's crossing check does not allow
(inside a chain, the scan input is cut by ``scan_en`` held at 0). When one does, the
nearest flip-flop before it is moved to the chain's end. The stitching writes the chain lengths
to ``results/.../scan_chains.json`` and the order to ``reports/.../scan_chains.rpt``.

``make scan-check`` writes from ``3_place.odb`` the netlist of the cells that the scan outputs
depend on in shift (``scripts/scan_cone.tcl``) and simulates it in Icarus with cell models that
Yosys builds from the kit's typical Liberty. The cut is traced back from every ``scan_out``
through the combinational cells and clock gates, and through each scan flip-flop's ``SCD``,
``SCE``, ``CLK`` and ``RESET_B`` but not its ``D``. It keeps the flip-flops of all eight chains
with their scan path, clock, enable and reset logic (14,338 of 60,863 cells at placement) and
leaves out the functional logic and the SRAMs. A flip-flop whose ``SCE`` is not held at 1 reads
its undriven ``D`` and shifts unknown bits, so the cut hides no fault from the check. The clock
gate has no function in Liberty, so the script models it. Yosys removes the second register that
its Liberty reader builds for each flip-flop's unused inverted output (``opt_clean``), because
it more than doubled the time of the shift. With ``scan_en``, ``test_mode`` and both resets held
at 1, each chain shifts a random pattern of its length plus 64 bits on its own clock (both at
40 ns, out of phase), and the pattern must come out at ``scan_out`` after exactly the chain's
length. Any wrong or unknown bit, a chain missing from the record or a tool error fails the
check. ``make test-scan-check`` opens the scan input of the middle flip-flop of chain 3 in a
copy of the netlist (``--break-chain 3``), and the check must then fail on chain 3 with unknown
bits.

Clock tree
----------

Each clock has one port on the south edge (``clk_core`` at its middle). The clock of
``clk_core`` fans out to 9,587 flip-flops, six SRAMs and 70 clock gates, and ``clk_fabric``
to 586 flip-flops and 16 gates. The gates sit in the units whose registers they clock, and no
gate clocks registers of two units, so each gate stays one cell and is never cloned.

The tree is built in three steps.

1. ``clock_tree.tcl`` (before the tree) moves every ``sg13g2_slgcp_1`` to the centroid of the
   registers that it clocks. Placement leaves a gate beside its enable logic, on average
   285 um from its registers, and the subtree below a gate is built from where the gate
   stands. The script then calls TritonCTS with a ``sg13g2_buf_16`` root, which drives the
   trunk from the pin to the centre of the unit regions, ``sg13g2_buf_8`` branches and
   ``sg13g2_buf_4`` sink clusters of at most 8 sinks within 50 um, a buffer every 100 um and
   no dummy loads.
2. ``clock_balance.tcl`` (after the tree) takes every clock buffer one size down at a time
   while the slew at its loads stays at or under 0.18 ns at the slow corner. Buffers that
   drive registers may go down to ``sg13g2_buf_2``, and branch buffers stop at
   ``sg13g2_buf_8``. It then walks each ``clk_core`` subtree from the root down and pads any
   subtree whose registers are all more than 0.15 ns before the latest register. A pad is a
   delay cell or ``sg13g2_buf_2`` at the subtree's clock input, chosen so that the subtree's
   latest register stays at or before the latest of all. Where a cell drives early registers
   beside a later branch, only the early registers are padded, by a ``sg13g2_buf_2`` of their
   own.
3. ``sram_clock.tcl`` takes delay buffers off each SRAM's clock until it leads its capture
   registers by 0.10 ns, as in release 1.0. A buffer whose load grew by that is sized up
   again to the slew bound.
4. The routed-database ECO balances the tree once more on sign-off's parasitics
   (``eco_clock.tcl``). The size-up of step 3 speeds up the subtrees that it touches after
   the padding of step 2, and routing moves arrivals too. On the full run's tree stage the
   skew read 0.325 ns with placement estimates, and the same padding took it to 0.150 ns.
   A subtree that holds an SRAM is not padded whole there, so that the SRAM keeps its lead.
   An SRAM clock pin whose slew exceeds the bound gets a ``sg13g2_buf_8`` beside it, because
   one buffer can be left driving two SRAMs over several hundred microns after step 3.

The sizes follow from the loads. A flip-flop's clock pin is 2.9 fF. A cluster of eight with
about 50 um of wire (0.145 fF/um, 1.12 times at the slow corner) loads its buffer with about
31 fF. ``sg13g2_buf_2`` (2.6 fF input) drives that with a slew near 0.14 ns at the slow corner,
17 ps later than ``sg13g2_buf_4``, and release 1.0's ``sg13g2_buf_16`` puts 17.0 fF on the
level above for each leaf. Sign-off allows 150 ps of clock-pin slew at the typical corner,
and the bound of 0.18 ns at the slow corner keeps every register's clock pin under it. The
branch floor of ``sg13g2_buf_8`` holds the insertion delay: with ``sg13g2_buf_4`` branches it
rose from about 3.0 to 4.2 ns at the slow corner, and every nanosecond of insertion that two
registers do not share costs them about 0.1 ns under the 5% derates.

The window of 0.15 ns leaves room below the skew bound of 0.30 ns for the tree's own spread
within a subtree, which padding cannot reach, and for routing, which moved release 1.0's skew
by 0.06 ns. On release 1.0's placement it gave 0.184 ns at the clock tree stage, against
0.220 ns with a window of 0.20 ns, for 0.4 mW more clock power. The pad delays at the slow corner, measured ahead of a leaf
buffer, are 0.10 ns (``sg13g2_buf_2``), 0.215 ns (``sg13g2_dlygate4sd1_1``), 0.30 ns
(``sg13g2_dlygate4sd2_1``) and 0.61 ns (``sg13g2_dlygate4sd3_1``).

``make tree-power`` estimates the power of a stage (``TREE_STAGE``, default ``4_cts``) at the
typical corner with placement wires and the activity of a sign-off run's power check
(``TREE_ACTIVITY``). On release 1.0's tree it gave 30.65 mW for the clock network against
sign-off's 30.41 mW.

``make clock-tree-picture`` draws the ``clk_core`` tree into ``runs/clock-tree.png``.
``scripts/clock_tree_dump.tcl`` walks the tree in OpenROAD from the port and writes each clock
pin with its net's driver to ``build/flow/clock_picture/<variant>/tree.tsv``, and
``scripts/clock_tree_png.py`` draws it in KLayout. Every pin is a straight line from the driver
of its net, coloured by the net's level (level 0 is the net that the port drives). A buffer,
clock gate or pad takes the level of the net that it drives, and the legend counts them by level.
Lines to registers and SRAMs are drawn thin, buffers as small squares, clock gates
(``sg13g2_slgcp_1``) as white squares and pads (``clkpad_*``) as black diamonds. You draw another
database with ``CLOCK_PICTURE_ODB`` (or another ECO stage with ``CLOCK_PICTURE_STAGE``) and write
elsewhere with ``CLOCK_PICTURE_PNG``. The picture stops without a PNG when the database is missing
or the tree has no buffer or no register.

Clock tree report
-----------------

The SRAM clock pins must not be clocked later than the registers that capture their read data.
Sign-off measures the skew of the registers on port paths only and counts no SRAM pin, so
``make clock-report`` reports the tree of both clocks and checks this rule. It reads
``4_cts.odb`` (``CLOCK_STAGE`` names another stage) with ``constraints/rpe.sdc``, the tree
marked as built so that the clocks are propagated. The slow and fast corners each run in their
own OpenROAD session on two threads (``CLOCK_THREADS``). Parasitics are estimated from
placement, or read from a SPEF file when you give one in ``CLOCK_SPEF``. Each corner writes
``<stage>_<corner>.rpt`` and its log under ``build/flow/clock_report/<variant>``.

An arrival is the late arrival of the rising clock edge at a clock pin, with the 5% late derate
of the constraints. The report gives these figures in ns:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - Registers, SRAMs
     - number of register clock pins and of SRAM clock pins (A_CLK) on the clock
   * - Register min, mean, max
     - insertion delay over the register clock pins
   * - SRAM min, mean, max
     - insertion delay over the SRAM clock pins
   * - Skew, Skew with SRAMs
     - latest less earliest arrival over the registers, and over the registers and SRAM pins
   * - Captures
     - registers whose D input is reached from the SRAM's A_DOUT pins, through any
       combinational cells
   * - Earliest
     - the earliest arrival among those registers
   * - Margin
     - Earliest less the SRAM's arrival, which must not be negative

A second table gives the registers of each unit by whether a clock gate clocks them, and a
third the three gates whose registers are clocked earliest and the three latest.

At the slow corner the skew of ``clk_core`` over its registers must not exceed 0.30 ns
(``CLOCK_SKEW_LIMIT_slow``). The last line is ``clock-report: PASS``, or
``clock-report: FAIL`` with every fault, and the session then exits with 1. The report also fails when a file cannot be read, a clock pin has no
arrival, a clock reaches no register, an SRAM has no capture register or fewer than six SRAMs
are found. ``make test-clock-report`` puts four delay cells (``sg13g2_dlygate4sd3_1``) ahead of
the clock pin of ``u_mem_a/u_profile/u_macro`` in the session at the fast corner, and the
report must then fail on that SRAM. ``make test-clock-skew`` puts the same cells ahead of the
clock pin of ``u_reset_core.u_sync/data_out`` at the slow corner, and the report must then
fail on a skew of at least 2.0 ns.

Earlier functional ECOs
-----------------------

The sources hold the function of releases 1.2 and 1.3, and the block is built from them in one
run. Releases 1.2 and 1.3 were made as functional ECOs on the final database of the release
before, and their flows stay in the tree for reference, outside the build and CI:
``eco/`` and ``eco/release-1.3/`` (the patches, now part of the sources),
``flow/eco1.mk``, ``flow/eco1_bench.mk``, ``flow/eco2.mk``, ``flow/eco2_bench.mk``, their
scripts in ``flow/scripts`` and ``scripts/eco_rebuild.py``, and ``signoff/rpe_eco1.toml`` and
``signoff/rpe_eco2.toml``. The Makefile does not include them. They run at commit dc01576, whose
sources are release 1.1's with the patches applied to copies, and the two sections below describe
them there.

Release 1.2 ECO
~~~~~~~~~~~~~~~

Release 1.2 changes the point record's write cycle (RPE interface specification, Point record)
and is made as a functional ECO on release 1.1's final database. Release 1.1's RTL, bench,
model, cases and flow scripts stay as they are, so ``make eco`` still rebuilds it and
``signoff/rpe.toml`` still signs it off. The changes of release 1.2 are patches under ``eco/``.
The block has no spare cells, so the ECO adds cells and routes on every layer.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco1-sources``
     - a copy of ``rtl``, ``tb``, ``model``, ``tests`` and ``design.json`` in
       ``build/eco1/src`` with the patches applied in name order, and ``build/eco1/design.json``,
       its design description with paths from the repository's root, for sign-off
   * - ``make eco1-synth``
     - the patched RTL synthesised by the release's synthesis settings, in the variant
       ``eco1_synth``: sign-off's reference for equivalence
   * - ``make eco1-patch``
     - ``scripts/eco_patch.py``: ``build/eco1/eco1_patch.tcl``, the new flip-flops with the
       gates of their fan-in, and the registers that read a new leaf
   * - ``make eco1``
     - the database ECO below, then release 1.1's hold round, finish and GDS in the variant
       ``eco1``. ``ECO1_DEPENDS=`` starts from the release's database as it stands
   * - ``make eco1-bench``, ``make eco1-bench-frozen``
     - the bench of the patched copy, and its ``cut_sweep`` run on release 1.1's RTL, which
       must fail on row latency alone
   * - ``make eco1-bench-cut-twice``
     - the ``cut_twice`` run, which fails on both releases (see the README's open items)
   * - ``make compare-records``, ``make test-compare-records``
     - ``scripts/compare_records.py``: every record of ``cut_sweep`` on both releases' RTL,
       equal outside bits 33:17 of the point records, and its test with planted differences
   * - ``make eco1-mutants``
     - hand-written mutants of the new logic (``tests/cases/eco1_mutants``), each of which the
       bench must catch
   * - ``make eco1-gates-frozen``
     - sign-off's gate simulation of the patched bench on release 1.1's netlists, which must
       fail
   * - ``make eco1-function``
     - ``signoff run signoff/rpe_eco1.toml --only lock,design,bench``, as CI runs it

Both netlists come from one synthesis script, so registers and macros keep their names while
gates and nets do not. ``eco_patch.py`` reads both, flattened by Yosys, and compares the leaves
(registers, macros, ports) of every register input and output. A register that the old netlist
lacks is new, and the gates of its fan-in are copied down to registers or to a named net that
computes the same in both, such as ``core_rst_n``. A register whose fan-in reads one other
leaf is rewired in place. Any other difference stops the script.

``flow/scripts/eco1.tcl`` then works on a copy of release 1.1's ``6_final.odb`` with sign-off's
parasitics of it:

1. It adds the new flip-flops as scan flip-flops and the copied gates, and places each new cell
   at the mean of the cells that it connects to. A load on a released net goes to the buffered
   copy of that net nearest it whose driver has a free load.
2. In each register that reads a new leaf, it moves the pins that read the old leaf to the new
   one, through gates that serve that register alone. It stops when a gate is shared.
3. It splits the new flip-flops into groups of at most eight by location and clocks each group
   from a new ``sg13g2_buf_4`` leaf at its centroid, with no clock gate, because every
   released leaf drives eight clock pins already. The leaf's input is the leaf-level node of
   ``clk_core`` with a free load whose arrival is nearest the median leaf input, with 10 ps
   charged for every 100 um of new wire.
4. It enables scan on the new flip-flops and stitches each group, ordered by nearest neighbour,
   into the ``clk_core`` chain link whose detour is shortest, and writes the new chain lengths
   to ``scan_chains.json``.
5. It legalizes the new cells with every released cell locked, repairs slew, load and fanout on
   placement estimates, legalizes again, and routes every net whose pins changed, with antenna
   repair and fill, into ``6_0_eco.odb``.

Hold is repaired afterwards by release 1.1's ``eco_hold.tcl``, on sign-off's parasitics of that
routed result, so that the new nets and the router's changes are timed before the repair.
The configuration ``signoff/rpe_eco1.toml`` keeps release 1.1's limits and goals and compares
the result with release 1.1's final database in its ``[frozen]`` table, with the new
flip-flops and their clock leaves excepted.

Release 1.3 ECO
~~~~~~~~~~~~~~~

Release 1.3 takes a first-pass point only when its row's whole frame number is the rail's
current one, and ends a second pass whose buffer a new frame takes (RPE specification, Point
buffers and Residual unit). It is made as a second functional ECO on release 1.2's final
database. Its patches sit in ``eco/release-1.3/``, out of reach of release 1.2's
``eco/*.patch``, and are applied after release 1.2's to a copy of their own, so that
``make eco1`` and ``signoff/rpe_eco1.toml`` still build and sign off release 1.2 unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco2-sources``
     - a copy in ``build/eco2/src`` with release 1.2's patches and then release 1.3's applied,
       and ``build/eco2/design.json`` for sign-off
   * - ``make eco2-synth``
     - the copy's RTL synthesised by the release's synthesis settings, in the variant
       ``eco2_synth``: sign-off's reference for equivalence
   * - ``make eco2-patch``
     - ``scripts/eco_rebuild.py``: ``build/eco2/eco2_patch.tcl``, the gates to add and the
       register and macro pins to rewire
   * - ``make eco2``
     - the database ECO below, its slew round, release 1.1's hold round, finish and GDS in the
       variant ``eco2``. ``ECO2_DEPENDS=`` starts from the patch as it stands
   * - ``make signoff-eco2``
     - ``make eco2``, the whole ``signoff run`` of ``signoff/rpe_eco2.toml`` and the project's
       own checks on its final database, with the port arcs and the abstract compared with
       release 1.2's views
   * - ``make eco2-function``
     - ``signoff run signoff/rpe_eco2.toml --only lock,design,bench``, as CI runs it

Release 1.2's database is not its synthesised netlist: the flow removed dead registers, added
buffers and scan, and release 1.2 added its own gates. ``eco_rebuild.py`` therefore reads the
final netlist of release 1.2 (``6_final.v``) and the synthesised netlist of release 1.3, matches
registers and macros by name, and simulates both with the same random values on every register
output and input port (4,096 vectors, a quarter of them with the bits of equal index on every
bus alike, so that wide equality compares come out true as well as false). A register or macro
input whose values or leaves differ is changed. Its new fan-in is copied from release 1.3's
netlist down to the first net that release 1.2's database already carries with the same values
and leaves, and the pin is moved to the copy's output. No net on a port arc (from an input port
to its first register, or from the last register to an output port) is reused. The released
gates that no longer drive a register stay in place, since no released cell may be removed.

Sign-off's equivalence check against release 1.3's synthesised netlist decides whether the patch
is right. Run on release 1.2's own synthesised netlist the script finds no changed endpoint
(20,665 compared). On release 1.1's synthesised netlist it finds release 1.2's 34 write-cycle
registers changed.

``flow/scripts/eco2.tcl`` adds and places the gates as ``eco1.tcl`` does, rewires the pins,
legalizes the new cells alone, splits fanout and upsizes new gates over 0.40 ns on placement
estimates, and routes every net whose pins changed into ``6_0_patch.odb``. Sign-off's
parasitics of that database are then read by ``eco2_slew.tcl``, which puts one
``sg13g2_buf_4`` beside the driver of every signal net over 0.60 ns at the slow corner, taking
all its loads, and routes again into ``6_0_eco.odb``. Release 1.2's ``eco1_0711`` (an
``sg13g2_o21ai_1``, which has no larger size, driving four loads) is among them. Hold is
repaired last by release 1.1's ``eco_hold.tcl`` on sign-off's parasitics of the slew round. The
ECO steps read ``constraints/rpe_eco2.sdc``, which adds the 0.60 ns transition limit of
``constraints/slew_eco2.sdc`` to the flow's constraints, and ``signoff/rpe_eco2.toml`` adds the
same file to both modes.

Run times
---------

Measured on this machine with ``NUM_CORES = 8`` in run route-2 (one ``make signoff`` from a
clean checkout, 2:53:30 in all). Synthesis and the stages before global placement run on one
thread.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis and scan replacement
     - 1 min 15 s
     - 0.23 GB
   * - Floorplan, outline, SRAMs, pins, rows and power grid
     - 1 min 1 s
     - 0.38 GB
   * - Global placement (timing-driven), SRAM registers and stitching
     - 8 min 22 s
     - 0.95 GB
   * - Resizing and fanout split
     - 3 min 23 s
     - 0.67 GB
   * - Detailed placement and checks
     - 4 min 10 s
     - 1.12 GB
   * - Clock tree and its repair
     - 5 min 10 s
     - 1.03 GB
   * - Global routing and its repair
     - 9 min 18 s
     - 1.79 GB
   * - Detailed routing and antenna repair
     - 49 min 27 s
     - 4.96 GB
   * - Final report with a SPEF a corner
     - 7 min 22 s
     - 2.88 GB
   * - Sign-off's parasitics, the ECO, its finish and GDS
     - about 41 min
     - 5.6 GB
   * - Whole sign-off run (``-j 8``, DRC the longest at 24 min 27 s)
     - about 25 min
     -
   * - The project's own checks and the views
     - about 15 min
     -

Release 1.4's run full-2 took 2:59 from a clean checkout to the repaired GDS, beside another
flow run on the other threads for its first 80 minutes. Its detailed routing took 48 min 37 s and
its clock tree step 19 min 24 s (runs/full-2.rst). The release run release-1.4 repeated it in
3:56:29 for the whole ``make signoff``, beside other jobs: 2:04 for the flow to GDS, 1:09 for the
repair rounds and 44 min for sign-off and the project's checks (runs/release-1.4.rst).

``make ci`` runs its steps four at a time (``CI_JOBS``), listed longest path first, so the flow
takes the first job. Its longest path is the flow through placement followed by
``signoff run --early``, which takes about 40 s. Sign-off's function checks and the short checks
run beside the flow and leave two jobs free for most of it. The run record CI time gives each
step's time.
