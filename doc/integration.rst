Integration notes
=================

The rail profile engine is delivered as one hard macro for the camera-head
SoC. This guide lists what you must provide around it and what you get from
it. The ports, packets and records are given in the RPE interface
specification, and the function in the RPE specification.

Views
-----

The block is handed over with the views below. They are not produced yet,
because the block has reached trial placement only. Their make target
(`make handoff`, into `build/handoff/`) comes with the routed design.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - `rpe.gds`
   * - Abstract
     - `rpe.lef`
   * - Timing, one file a corner
     - `rpe_slow_1p08V_125C.lib`, `rpe_typ_1p20V_25C.lib`,
       `rpe_fast_1p32V_m40C.lib`
   * - Netlist
     - `rpe.v`
   * - Parasitics, one file a corner
     - `rpe_<corner>.spef`
   * - Constraints
     - `rpe_func.sdc`, `rpe_shift.sdc`

Each timing view is written in an OpenROAD session with only its own corner
loaded, because a session with several corners gives the fast view the slow
corner's clock-to-output and hides hold misses at the top level.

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
