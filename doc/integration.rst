Integration notes
=================

The rail profile engine is delivered as one hard macro for the camera-head
SoC. This guide lists what you must provide around it and what you get from
it. The ports, packets and records are given in the RPE interface
specification, and the function in the RPE specification.

Views
-----

The block is handed over with the views below. Each is written from the final
database of a flow variant (`6_final.odb`) into `build/views/<variant>/`.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
   * - Layout
     - `rpe.gds`
     - all
   * - Abstract
     - `rpe.lef`
     - all
   * - Netlist
     - `rpe.v`
     - all
   * - Constraints, functional mode
     - `rpe.sdc`
     - all
   * - Timing
     - `rpe_slow.lib`
     - `slow_1p08V_125C` (SRAMs `slow_1p08V_125C`)
   * - Timing
     - `rpe_typ.lib`
     - `typ_1p20V_25C`
   * - Timing
     - `rpe_fast.lib`
     - `fast_1p32V_m40C` (SRAMs `fast_1p32V_m55C`)
   * - Parasitics
     - `rpe_slow.spef`, `rpe_typ.spef`, `rpe_fast.spef`
     - as the timing view of the same name

The parasitics are extracted with the kit's nominal OpenRCX rules, as
sign-off extracts them, and the wire capacitance is scaled as sign-off
scales it: by 1.12 for the slow corner, 1 for the typical corner and 0.88
for the fast corner. The flow's reports use the same rules file, unscaled.

Building the views
~~~~~~~~~~~~~~~~~~

You build the views from the repository's root once the flow has finished,
for example `make views FLOW_VARIANT=base`. The target needs only
`6_final.odb` and `6_final.gds` and never starts the flow. It takes about
six minutes with `NUM_CORES=2`, and the three corners can run at once with
`make -j3`. The check at its end (also `make check-views`) fails when a
view is missing or empty, when a timing view or the abstract lacks a port
of the netlist or has one more, or when the directions differ. It also
fails when a faster corner's clock-to-output is not below a slower one's,
or its wire capacitance is above it. `make test-views` plants faults in a
copy of the views and passes only if the check rejects each of them.

To try the views before routing, name the stage, for example `make views
VIEWS_STAGE=4_cts`. These trial views go to
`build/views/<variant>_4_cts/`, have no GDS and no SPEF, and are timed with
placement estimates. They must not be handed over.

Timing views
~~~~~~~~~~~~

Each timing view is written by `write_timing_model` in an OpenROAD session
with only its own corner loaded. A session with several corners gives the
fast view the slow corner's clock-to-output, which hides hold misses at the
top level. The arcs include the block's clock tree. The views are written
without the input drivers of `rpe.sdc`, because `write_timing_model`
would add the clock port's driver to every arc. Your own drivers therefore
count once. The views carry no on-chip variation derate, so your derates
apply to the block as to any cell.

The timing views are written in functional mode, with `scan_en` and
`test_mode` held at 0, so these two pins have no arcs. Scan shift has no
timing view. `VDD` and `VSS` appear as input pins without timing and can be
left unconnected in timing analysis.

Abstract, netlist and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract holds the signal pins on Metal2 and Metal3 at the edges and the
supply pins on the TopMetal1 straps. Every layer from Metal1 to TopMetal1 is
obstructed over the whole macro, the keep-out square included, and TopMetal2
is free. The abstract has no antenna data, so a net that crosses the
block's edge can break the antenna rule in the GDS while the top level's
router sees no violation. Place an `sg13g2_antennanp` beside each input of
the block and beside each gate that the block drives before global routing.

The netlist is flat and has no supply ports. It contains no fill or decap
cells, but keeps the antenna diodes, because the SPEF names their pins.

`rpe.sdc` holds the functional-mode constraints as the block reads them
after its clock tree is built, written out by OpenSTA. It is
self-contained and keeps the drivers and loads that the port budgets
assume. The clocks are propagated, and the port delays count from the
clock pin of a register at the mean clock arrival (`-reference_pin`). It
is meant for timing the block with `rpe.v` and the SPEF. At the top level
the timing views take its place.

Clocks and resets
-----------------

You must drive `clk_core` at 118 MHz and `clk_fabric` at 62.5 MHz in
functional mode, and both at 25 MHz in scan shift. The two clocks are
asynchronous, and the block makes no assumption about their phase. Both
resets are active low and may be asserted asynchronously. Each is released
inside the block through its own synchronizer, so you may release it at any
time. Hold `scan_en` and `test_mode` at 0 in functional mode.

Cameras
-------

The two cameras must start the frames of a pair within 128 cycles of each
other, which a shared trigger gives, and must leave at least 1,500 cycles
of blanking between frames. The block never stalls a camera, so the sensor
interface needs no buffer. Beats sent while the core is in reset are lost.

Host
----

Send settings, inertial samples and design-profile loads as packets on the
host stream. Before you load a rail's design profile, disable the rail with
a rail settings packet. A load without a disable applied or pending is
dropped and counted. A load waits, with `host_tready` low, until the
disable is applied and the rail's last second pass has ended. This takes
at most one frame.

Measurement stream
------------------

The measurement receiver should keep `meas_tready` high. Records wait in a
small queue while it is low, and a record that finds no room is dropped and
counted in the next frame record. A core reset can cut a record short. Find
the next record by the kind field in bits 63:60 of its first beat.

Floorplan and power
-------------------

The macro's outline, pin edges and keep-out are given in the RPE
specification under Floorplan. The north-east square of 200 by 200 um holds
no cell, SRAM or routing below TopMetal1, and is reserved for the SoC's
temperature sensor and process monitor.

The supply pins are the TopMetal1 straps of VDD and VSS, which run
north-south. Join them from TopMetal2 straps at the kit's 75.6 um pitch.
TopMetal2 is free for the top level over the whole macro. The static IR
drop inside the block was computed with the supply fed only where such
TopMetal2 straps cross the pins. The block's share of the 3% budget must be
agreed with the top level, because the drops of both levels add.
