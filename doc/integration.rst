Integration notes
=================

The rail profile engine is delivered as one hard macro, `rpe`, for the
camera-head SoC. It runs on a single 1.2 V supply, has two asynchronous
clocks and holds six SRAMs. These notes are written for the engineer who
places and connects it. The ports, packets and records are given in the RPE
interface specification, and the function in the RPE specification. Figures
are those of the release run release-1.1 of version 1.1 (run records,
Release-1.1), whose database is byte-identical to that of run full-1,
unless another run is named. Version 1.0's are in these notes as of its
commit, 7af535c.

Outline and pins
----------------

The macro is a rectangle of 2375.52 x 1409.94 um with its origin at the
south-west corner. Every signal pin is a 0.2 um wide shape on the die edge,
0.72 um deep.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - `cam_a_*` (68)
     - west
     - Metal3
     - 3.36 um pitch, centred on the edge, `cam_a_tdata[0]` lowest
   * - `cam_b_*` (68)
     - east
     - Metal3
     - 3.36 um pitch, centred on the part of the edge below the keep-out
   * - `scan_*`, `scan_en`, `test_mode`, `host_*`, `rst_fabric_n`,
       `clk_fabric` (55)
     - south
     - Metal2
     - west of `clk_core`
   * - `clk_core`
     - south
     - Metal2
     - middle of the edge
   * - `rst_core_n`, `meas_*` (68)
     - south
     - Metal2
     - east of `clk_core`
   * - `VDD`, `VSS`
     - whole die, north-south
     - TopMetal1
     - 31 straps each, 4.0 um wide

The south pins lie between the two design-profile SRAMs, four Metal2
tracks (1.92 um) apart where the gap allows and never fewer than two. The
exact positions are in the abstract.

Supply and IR drop
------------------

The supply pins are the block's TopMetal1 straps, which run over the whole
height of the die. In block coordinates the VSS straps are centred at
x = 23.68 + 75.6 k um and the VDD straps at x = 61.48 + 75.6 k um, for k
from 0 to 30. The top level must join them from east-west TopMetal2 straps
of the kit's grid, 2.2 um wide at a pitch of 75.6 um, with the VSS straps
centred at y = 24.94 + 75.6 k um and the VDD straps at y = 62.74 + 75.6 k
um (18 VDD and 19 VSS straps over the die). The block's IR drop was computed
with the supply fed exactly at these crossings (558 points on VDD and 589
on VSS). A sparser top grid raises the block's drop, and a denser one
lowers it.

The requirements allow 3% of static drop on each rail from the supply pads
to the cells. The drops of the two levels add, so the top level's share is
what the block leaves.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop (sign-off, workload at 1.20 V)
     - Left to the top level
   * - VDD
     - 0.042% (0.51 mV)
     - 2.96% (35.5 mV)
   * - VSS
     - 0.056% (0.68 mV)
     - 2.94% (35.3 mV)

The block draws 42.1 mW (35.1 mA) at the typical corner in the testbench's
`workload` run, of which the clock network takes 13.7 mW (59.3 and 30.4 mW
in release 1.0).

Keep-out
--------

The north-east square of 200 x 200 um, from (2175.52, 1209.94) to
(2375.52, 1409.94) in block coordinates, holds no cell, SRAM, pin, via or
wire of the block below TopMetal1. It is reserved for the SoC's temperature
sensor and process monitor. In the abstract, Metal1 to Metal5 are
obstructed everywhere except in this square, and TopMetal1 is obstructed
over the whole macro, because three VDD and two VSS straps of the block
cross the square.

Place the sensor and the monitor inside the square as macros or cells of the
top level, with their own halo to its edges. Their signals and any supply of
their own come in from the north or east side of the square on Metal1 to
Metal5, so that the top level routes them outside the block. When they run
on VDD and VSS, they may take them from the block's TopMetal1 straps over the
square through TopVia1, because those straps are the block's supply pins.
Nothing of the top level may use TopMetal1 inside the square other than
these connections.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Insertion delay to the registers, slow / fast corner
   * - `clk_core`
     - 8.474 ns (118 MHz)
     - 40 ns
     - 2.807 to 2.989 ns / 1.216 to 1.298 ns
   * - `clk_fabric`
     - 16.0 ns (62.5 MHz)
     - 40 ns
     - 1.235 to 1.320 ns / 0.533 to 0.569 ns

The two clocks are asynchronous, and the block assumes no phase between
them. The insertion delays are those of the clock report on the routed
block. The timing views include them in every arc, so count them once
when you balance the top level's tree against the block's clock pins.

Release 1.1 changes the clock tree (implementation flow guide, Clock tree), so its
insertion delays and every port arc of its timing views differ from release 1.0's. A top
that was timed with 1.0's views needs new port timing and a new balance of its tree before
it takes 1.1. The figures below are sign-off's mean register arrival of `clk_core` and the
largest changes that `make compare-releases` found between 1.0's views (run release-1) and
1.1's (run full-1, whose views release-1.1 repeated byte for byte).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival of `clk_core`, 1.0 / 1.1 (ns)
     - Largest hold change of an input (ns)
     - Largest clock-to-output change of an output (ns)
   * - slow
     - 2.114 / 2.884
     - +1.502 (`scan_in[3]`), -0.507 (`host_tdata[13]`, `clk_fabric`)
     - +1.131 (`scan_out[5]`)
   * - typical
     - 1.350 / 1.789
     - +0.871 (`scan_in[3]`), -0.328 (`host_tdata[13]`, `clk_fabric`)
     - +0.668 (`scan_out[5]`)
   * - fast
     - 0.927 / 1.193
     - +0.536 (`scan_in[3]`), -0.231 (`host_tdata[13]`, `clk_fabric`)
     - +0.415 (`scan_out[5]`)

In release 1.1 the `clk_core` registers receive the clock between 2.876 and 3.064 ns at the
slow corner and between 1.239 and 1.324 ns at the fast one (clock report of release-1.1), and
the `clk_fabric` registers between 1.265 and 1.386 ns and between 0.542 and 0.600 ns.

Both resets are active low. Each may be asserted at any time and is
released inside the block through its own synchronizer, so you may also
release it at any time. `host_tready` is low from the assertion of either
reset until both domains are out of reset. A reset of one domain alone
behaves as below.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
     - First transfer after release
   * - `rst_core_n` low
     - Every core register is cleared, settings included. `cam_a_tready`,
       `cam_b_tready` and `meas_tvalid` fall at once, which can cut a
       record short. The host receiver and the fabric side of the host
       FIFO are cleared at once too, and `host_tready` falls with them,
       however short the reset.
     - `cam_a_tready` and `cam_b_tready` rise at the third `clk_core`
       edge after `rst_core_n` rises, and the first beat accepted is
       handled like any other. `host_tready` rises at the third
       `clk_fabric` edge after the second `clk_core` edge after
       `rst_core_n` rises. The settings were cleared and must be sent
       again.
   * - `rst_fabric_n` low
     - The host receiver and the fabric side of the host FIFO are cleared,
       and `host_tready` falls at once. The core side of the FIFO is
       cleared two core cycles later. Processing goes on with the
       settings already applied.
     - `host_tready` rises at the fifth `clk_fabric` edge after
       `rst_fabric_n` rises, and the first word accepted is taken as a
       packet header.

A packet that a reset cuts is lost, and its remaining words are normally
dropped as a malformed packet. Find the next measurement record by the kind
field in bits 63:60 of its first beat.

Port budgets
------------

Each stream port's delay is counted from the clock edge at the mean arrival
of the block's own registers, and the block meets the budgets below at the
slow corner with 5% on-chip variation and 0.25 ns of setup uncertainty. The
top level has the rest of the period for its own side. The timing views
give the resulting setup, hold and clock-to-output figures of each pin,
clock tree included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget of the top level (max)
     - Min
   * - camera inputs and `cam_*_tready`
     - `clk_core`
     - 3.4 ns
     - 0
   * - `meas_*`
     - `clk_core`
     - 4.2 ns
     - 0
   * - `host_*`
     - `clk_fabric`
     - 7.2 ns
     - 0
   * - `scan_in[0:6]`, `scan_out[0:6]`
     - `clk_core`
     - 16 ns in shift (40% of the period)
     - 0
   * - `scan_in[7]`, `scan_out[7]`
     - `clk_fabric`
     - 16 ns in shift (40% of the period)
     - 0
   * - `scan_en`
     - `clk_core`, with both clocks pulsed together in shift
     - 16 ns in shift, held at 0 in functional mode
     - 0
   * - `test_mode`
     - both
     - static for a whole test, held at 1 in shift and at 0 in functional
       mode
     - 0
   * - `rst_core_n`, `rst_fabric_n`
     - none
     - 8.0 ns to every reset pin inside the block, no hold relation
     -

The stream budgets are those of functional mode. In scan shift every
stream port takes 40% of the 40 ns period, as the scan ports do. The
budgets assume an `sg13g2_buf_4` driving each input and a load of 15 fF on
each output.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains. A chain never
changes clock, so no lockup latch is needed, and each runs from its own
`scan_in` pin to the `scan_out` pin of the same index.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flip-flops
   * - 0 to 6
     - `scan_in[0]` to `scan_in[6]`
     - `scan_out[0]` to `scan_out[6]`
     - `clk_core`
     - 1,375 on each chain
   * - 7
     - `scan_in[7]`
     - `scan_out[7]`
     - `clk_fabric`
     - 586

The longest chain has 1,375 flip-flops, so a pattern takes 1,375 shift
cycles of `clk_core`, and chain 7 needs 586 of `clk_fabric`. The test
protocol is:

1. Hold `test_mode` at 1 for the whole test. It bypasses both reset
   synchronizers, so the reset pins reach the flip-flops directly, and opens
   every clock gate while `scan_en` is 1.
2. Hold `rst_core_n` and `rst_fabric_n` at 1 during shift and capture.
3. Shift with `scan_en` at 1 and both clocks at 25 MHz, pulsed together.
   Each chain shifts on its own clock. `scan_en` is timed against
   `clk_core`, and because both clocks have the same edges in shift, that
   times it for chain 7 too. Change it within its budget after a shift edge.
4. Capture with `scan_en` at 0 and one pulse of each clock. The SRAMs are
   not on a chain.

Sign-off times scan shift in its own mode (`rpe_shift.sdc`) at 40 ns. The
capture cycle is not timed as a mode of its own. `make scan-check` shifts a
pattern through every chain of the final netlist in simulation.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirement
     - Measured
   * - Profiles a second per rail
     - at least 3,443
     - 3,443 (`workload` bench run)
   * - Camera stall cycles
     - 0
     - 0 in every bench run
   * - Row's last beat to its point in the buffer
     - at most 32 cycles
     - 20 cycles
   * - Last beat of a frame to the next frame's first-row window
     - at most 1,500 cycles
     - 639 cycles in `workload`, 832 at most over the twelve bench runs
       (camera B's last beat 193 cycles after camera A's)

The two cameras must start the frames of a pair within 128 cycles of each
other, which a shared trigger gives, and must leave at least 1,500 cycles
of blanking between frames. The block never stalls a camera, so the sensor
interface needs no buffer. Beats sent while the core is in reset are lost.

Host and measurement streams
----------------------------

Send settings, inertial samples and design-profile loads as packets on the
host stream. Before you load a rail's design profile, disable the rail with
a rail settings packet. A load without a disable applied or pending is
dropped and counted. A load waits, with `host_tready` low, until the
disable is applied and the rail's last second pass has ended. This takes
at most one frame. Send exactly one inertial sample between the starts of
two pose updates, for example after each pose record, because every update
adds the latest sample's rate changes.

The measurement receiver should keep `meas_tready` high. Records wait in a
small queue while it is low, and a record that finds no room is dropped and
counted in the next frame record.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - `u_mem_a/u_point0/u_macro`, `u_mem_a/u_point1/u_macro`,
       `u_mem_b/u_point0/u_macro`, `u_mem_b/u_point1/u_macro`
     - `RM_IHPSG13_1P_512x32_c2_bm_bist`
     - point buffers, two for each rail, north edge
   * - `u_mem_a/u_profile/u_macro`, `u_mem_b/u_profile/u_macro`
     - `RM_IHPSG13_1P_256x64_c2_bm_bist`
     - design profiles, south-west and south-east corners

The SRAMs are clocked by `clk_core` ahead of the registers that capture
their read data, by 0.227 to 0.531 ns at the slow corner and 0.109 to 0.216
ns at the fast corner. `A_DLY` is tied to 1, as the kit's datasheet asks,
and the BIST ports are tied off. The kit gives the SRAMs timing views at
`slow_1p08V_125C`, `typ_1p20V_25C` and `fast_1p32V_m55C`. The fast view is
characterised at -55 C, while the standard cells' fast view is at -40 C, so
the block's fast corner joins the two. The block's own fast view carries the
same mix.

Views
-----

Each view is written by `make views` from the final database of a flow
variant (`6_final.odb`) into `build/views/<variant>/`, and `make signoff`
writes them for the ECO's database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
   * - Layout
     - `rpe.gds`
     - all
   * - Abstract
     - `rpe.lef`
     - all
   * - Netlist, with the scan chains
     - `rpe.v`
     - all
   * - Constraints, functional mode
     - `rpe_func.sdc`
     - `func`
   * - Constraints, scan shift
     - `rpe_shift.sdc`
     - `shift`
   * - Timing
     - `rpe_slow.lib`
     - `slow_1p08V_125C`
   * - Timing
     - `rpe_typ.lib`
     - `typ_1p20V_25C`
   * - Timing
     - `rpe_fast.lib`
     - `fast_1p32V_m40C` (SRAMs at -55 C)
   * - Parasitics
     - `rpe_slow.spef`, `rpe_typ.spef`, `rpe_fast.spef`
     - as the timing view of the same name

The parasitics are extracted with the kit's nominal OpenRCX rules, as
sign-off extracts them, and the wire capacitance is scaled as sign-off
scales it: by 1.12 for the slow corner, 1 for the typical corner and 0.88
for the fast corner.

The check at the end of `make views` (also `make check-views`) fails when a
view is missing or empty, when a timing view or the abstract lacks a port of
the netlist or has one more, or when the directions differ. It fails when a
faster corner's clock-to-output is not below a slower one's or its wire
capacitance is above it, when an obstruction or pin below TopMetal1 enters
the keep-out or Metal1 to Metal5 are not obstructed elsewhere. It also
fails when a mode's constraints do not hold `test_mode` at that mode's value
or `scan_en` at 0 in functional mode, when the shift constraints hold
`scan_en`, and when a timing view lacks the setup and hold arcs of `scan_en`
to both clocks. `make test-views` plants faults in a copy of the views and passes
only if the check rejects each of them.

Timing views
~~~~~~~~~~~~

Each timing view is written by `write_timing_model` in an OpenROAD session
with only its own corner loaded. A session with several corners gives the
fast view the slow corner's clock-to-output, which hides hold misses at the
top level. The arcs include the block's clock tree, so the
top level must time the block with propagated clocks. The views are
written without the input drivers and output loads of the constraints,
because `write_timing_model` would build the clock port's driver into every
arc and the 15 fF load into every output table. Your own drivers and loads
therefore count once. The views carry no on-chip variation derate, so your
derates apply to the block as to any cell. Setup, hold and the clock
tree's delay are single values, taken at a sharp input edge, and do not
change with the transition of your driver.

The timing views are written in functional mode with `test_mode` held at 0
and `scan_en` free, so `scan_en` has setup and hold arcs to both clocks and
`test_mode` has none. Scan shift has no
timing view, and its constraints are given in `rpe_shift.sdc`. `VDD` and
`VSS` appear as input pins without timing and can be left unconnected in
timing analysis.

`make compare-views` times each port of the timing view, placed in a
wrapper, against the routed block with its SPEF at the same corner, both
with the same clocks, zero port delays, a 15 fF load and a sharp input
edge. It fails when a port or a figure is on one side only, or when any
figure differs by more than 5 ps, a tenth of the hold uncertainty. On the
views of run release-1.1 the differences, view less block, were:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup and hold slack
     - Output latest arrival
     - Output earliest arrival
   * - slow
     - within 0.01 ps
     - -1.90 ps at most (`meas_tdata[3]`)
     - -1.67 ps at most (`meas_tdata[3]`)
   * - typ
     - within 0.01 ps
     - -2.55 ps at most (`cam_a_tready`)
     - -2.80 ps at most (`cam_a_tready`)
   * - fast
     - within 0.01 ps
     - -3.49 ps at most (`cam_a_tready`)
     - -3.60 ps at most (`cam_a_tready`)

The output differences come from interpolation between the load points of
the output tables. A view's clock-to-output is thus up to 3.4 ps early for
setup at the top level and up to 3.6 ps early for hold, which is the
pessimistic side. The reset pins have a setup arc only, because the
constraints give the resets no hold relation.

`make compare-releases` compares the timing views of two releases table by
table. At every index point of every arc it takes the later release's
value less the earlier one's, and it gives for each timing type and table
the largest increase and the largest decrease with their pins. The tables
are not interpolated, so both releases must have the same index values. The
comparison fails when a pin, arc or table is in one release only, when an
index differs or when a view cannot be read. A new clock tree moves the port
arcs by its change of insertion delay, which the `min_clock_tree_path` and
`max_clock_tree_path` arcs of `clk_core` and `clk_fabric` show directly. You
balance your clock tree again from the largest changes of the `hold_rising`
and `rising_edge` arcs at each corner.

Abstract, netlist and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract holds the signal pins and the TopMetal1 supply pins where they
are placed. TopMetal2 is free over the whole macro. The abstract has no
antenna data, so a net that crosses the block's edge can break the antenna
rule in the GDS while the top level's router sees no violation. Place an
`sg13g2_antennanp` beside each input of the block and beside each gate that
the block drives before global routing.

The netlist is flat, holds the scan chains and has no supply ports. It
contains no fill or decap cells, but keeps the antenna diodes, because the
SPEF names their pins.

`rpe_func.sdc` and `rpe_shift.sdc` hold each mode's constraints as the block
reads them after its clock tree is built, written out by OpenSTA. They are
self-contained, name only ports and leaf pins, and keep the drivers and
loads that the port budgets assume. The clocks are propagated, and the port
delays count from the clock pin of a register at the mean clock arrival
(`-reference_pin`). Read them with `rpe.v` and a SPEF to time the block
flat. At the top level the timing views take their place.

Checks left out
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Reason
   * - The kit's extra DRC rules
     - left out of the sign-off run, as at a release of over 10,000
       cells. `make drc-extra` runs them on their own. On release 1.2's
       GDS all 862 rules, the latch-up deck (LU.c, LU.c1) included, found
       no marker (3 h 22 min on three threads). On the GDS of releases 1.0
       and 1.1 the main rules and five of the six extra decks found no
       marker, and the latch-up deck, which runs flat on one thread, had
       not finished.
   * - Metal and active density
     - not checked. The block holds no metal fill. The density rules apply
       to the whole die, so the top level's fill and its density check
       must cover the block's area.
   * - Antennas across the block's edge
     - not visible to the top level's router, because the abstract has no
       antenna data (see above)

Release 1.2
-----------

Release 1.2 changes the write cycle of the point record (RPE interface
specification, Point record) and nothing else that the ports show. It is an
ECO on release 1.1's final database, and the block has no spare cells, so
the ECO adds cells and routes on every layer. No release 1.1 cell was moved
or removed. Figures in this section are those of the release run
release-1.2 (run records, release-1.2), whose ECO database is
byte-identical to that of run eco1-4 (run records, eco1). The traces of
the port arcs were made on eco1-4's database.

The abstract has the same 262 pins and the same 446 pin shapes as release
1.1's, supplies included (`make compare-abstracts`), so release 1.2 takes
release 1.1's place at the top level without a change of floorplan.

.. list-table::
   :header-rows: 1

   * - Change (sign-off's frozen check)
     - Count
   * - Cells added (34 scan flip-flops, their fan-in gates, 6 clock leaf
       buffers, fanout buffers, hold buffers, antenna diodes)
     - 342
   * - Released cells resized, moved or removed
     - 0
   * - Nets routed again
     - 775

Port timing changed where the ECO loaded a clock node above a port
register. `make compare-releases` finds every port arc within 5 ps of
release 1.1's except these (largest change of any table value, new less
old):

.. list-table::
   :header-rows: 1

   * - Port
     - slow
     - typ
     - fast
   * - `cam_a_tuser` (hold and setup constraint)
     - +0.046 / -0.046 ns
     - +0.025 / -0.025 ns
     - +0.014 / -0.014 ns
   * - `cam_a_tready` (clock to output)
     - +0.044 ns
     - +0.027 ns
     - +0.015 ns
   * - `scan_out[2]` (clock to output)
     - +0.010 ns
     - +0.006 ns
     - within 0.005 ns

Each of the three changes was traced in a timing session at the slow
corner on the final databases of both releases, each with its own
slow-corner parasitics from the flow's extraction:

* `cam_a_tuser`: its capture register (`u_front_a/port_user`) sits below
  the clock node `clknet_7_38_0_clk_core_regs`, which also feeds one of the
  new clock leaves, so it is clocked later and `cam_a_tuser` needs 46 ps
  more hold at the slow corner and 14 ps more at the fast one.
* `cam_a_tready`: its launch clock is unchanged. The output path's
  455 um net from `place21309` to `wire6278`, along y = 816 um, has the
  same pins and route as in release 1.1, but new ECO nets were routed
  beside it. Its capacitance rose from 47.3 fF to 67.8 fF, 13.4 fF of it
  coupling to three new nets of the write-cycle logic, so `place21309`
  (`sg13g2_buf_4`) and `wire6278` each take about 21 ps more.
* `scan_out[2]`: the net `fifo_data[17]` of the flip-flop that ends chain
  2 gained 3.0 fF of coupling to `scan_en_3_0`, which the ECO routed again
  to reach a new flip-flop's scan enable. The flip-flop's clock-to-Q rose
  by 7 ps and the path to the port by 10 ps.

You must time these ports again with release 1.2's views. The `clk_core`
insertion in the views changed by 5.6 ps at most.

The new flip-flops join two scan chains, which then hold 1,387 flip-flops
(chain 3) and 1,386 (chain 4). A pattern therefore takes 1,387 shift cycles
of `clk_core`. The other chains and the test protocol are unchanged.

Release 1.3
-----------

Release 1.3 changes what the measurement records carry in two cases and
nothing else that the ports show (RPE interface specification, Frame record
and its erratum of releases 1.0 to 1.2):

* The first pass adds a point only when its row's whole frame number is the
  rail's current one, so a frame cut two or more times within a point's
  latency no longer passes its late point to the frame two later.
* A `tuser` that starts a frame in the buffer of a second pass that is
  pending or running ends that pass. The frame record then gives that
  rail's wear and crown points, and the gauge, as not valid. This is the
  record's only new not-valid case.

It is an ECO on release 1.2's final database, and again on every layer,
because the block has no spare cells. No release 1.2 cell was moved,
resized or removed, and no flip-flop was added, so the clock tree and the
scan chains are those of release 1.2 (chain lengths unchanged). Figures in
this section are those of run eco2-4 (run records, eco2), signed off and
recorded. It is not a release run.

.. list-table::
   :header-rows: 1

   * - Change (sign-off's frozen check)
     - Count
   * - Cells added (the new gates, fanout, slew and hold buffers, antenna
       diodes)
     - 329
   * - Released cells resized, moved or removed
     - 0
   * - Nets routed again
     - 1,038

The new wires are kept off the port arcs: no net between a port and its
first or last register gains a load. `make compare-releases` finds every
port arc within 4.9 ps of release 1.2's at every corner, and the
abstract has the same 262 pins and 446 pin shapes, supplies included
(`make compare-abstracts`), so release 1.3 takes release 1.2's place at the
top level with release 1.2's views and floorplan.

Release 1.4
-----------

Release 1.4 is a new build, so every port arc and the clock insertion
delays differ from release 1.3's. You must time the block again with
release 1.4's views and balance the top level's tree to its clock pins.
The outline, the pins and their shapes are placed by the same script as
in releases 1.1 to 1.3.

What the ports show changes in four ways:

* `host_tready` falls at once with `rst_core_n`, however short the pulse,
  and rises at the third `clk_fabric` edge after the core side's release
  (Clocks and resets). A word offered while it is low is not taken.
* After a run of misses at least as long as the open count (at least one),
  the next frames take every in-range point whatever the outlier gate, so
  the pose record regains offsets that moved more than E.
* A point whose row's frame has ended or been cut keeps that frame's
  enable, calibration, trace bit and gate half-width, so its point record
  and its place in the sums follow the frame's settings.
* The timing views carry `scan_en`'s setup and hold arcs to both clocks,
  and `rpe_shift.sdc` leaves `scan_en` free, timed against `clk_core`
  (Port budgets, Scan).

The scan chains hold 1,375 flip-flops on each `clk_core` chain and 586 on
chain 7, so a pattern takes 1,375 shift cycles.

Release 1.4's figures are those of its release run release-1.4 (run
records, Release-1.4), whose routed databases are byte-identical to those of run
full-2. Its timing views are written by `make views` from that database.
