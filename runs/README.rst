Runs
====

Each run below was made from the commit named in its row, with
`make place-timing FLOW_VARIANT=<run> NUM_CORES=4` unless its record says
otherwise. Placed timing is at the slow corner (1.08 V, 125 C) with 5%
derates, 0.25 ns setup uncertainty, ideal clocks and placement parasitics,
before and after the trial repair of `flow/scripts/place_timing.tcl`. For
the trial runs, overflow is global placement's estimate (`GPL-0042`, share
of overflowed tiles), and hold and DRC need a clock tree and routing. The
exploration run went on to routing (explore-route.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS before / after repair (ns)
     - TNS after repair (ns)
     - Hold
     - Overflow estimate
     - DRC
     - Cell area (um2)
   * - trial-1
     - 722064d (RTL), flow as first written
     - detailed placement
     - -7.44 / -2.47
     - -729
     - not run
     - 5.40%
     - not run
     - 1,067,874
   * - trial-2
     - f1eb355
     - detailed placement, trial repair
     - -4.81 / -1.49
     - -52.5
     - not run
     - 5.45%
     - not run
     - 994,767
   * - trial-3
     - f736d80
     - detailed placement, trial repair
     - -1.84 / -0.116
     - -0.745
     - not run
     - 5.50%
     - not run
     - 1,011,114

   * - scan
     - 68634ae
     - detailed placement with 8 scan chains stitched
     - not timed
     - not timed
     - not run
     - 5.50%
     - not run
     - 1,011,114
   * - explore-route
     - 51ae23f
     - detailed routing clean after 5 passes, stopped in antenna repair
     - -0.06 at global route
     - -0.18 at global route
     - met at global route (0.01 ns least reported)
     - 0 after global routing
     - 0 router markers before antenna repair; no DRC deck run
     - 1,011,114 at synthesis

Cell area is that of the scan-replaced cells without synthesis buffers, as
the outline derivation counts it. Trial-1's repair was made with a
stand-alone OpenROAD script of the same steps, before `place_timing.tcl`
existed, and without the 0.75 ns transition limit.

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - trial-synthesis.rst
     - cells per unit against the plan, the adder map, `CANDIDATES` = 2
   * - trial-placement.rst
     - the long paths of the first placement and their RTL fixes
   * - mutants.rst
     - the two runs added for the mutant survivors, and the survivors left
   * - explore-route.rst
     - what the clock tree and routing meet, and the layer adjustments to
       change before the next routing run
