Exploration to detailed routing
===============================

To learn what the clock tree and routing stages meet, the placed database
of the first clean-checkout CI run (commit 51ae23f, before the scan chains
were stitched) was taken on with the flow's own stages, `cts`, `grt` and
`route` of the OpenROAD flow scripts with `flow/config.mk`, on 6 threads.
The make targets `cts`, `route` and `final` now run the same stages. This
run is no result of record: its netlist has no scan chains, and it was
stopped in its antenna repair rounds, before the finish stage.

Clock tree
----------

The tree builder found 4,856 register sinks on the main `clk_core` net, 98
gated branches behind `rpe_clock_gate`, and a separate tree of 76 sinks for
the SRAM clocks and the gates. The repair after the tree, with the SDC read
again for the port budgets (`post_cts.tcl`), inserted 247 hold buffers, and
18 more followed after global routing.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 76 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 4856 sinks.
   [INFO RSZ-0046] Found 316 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 247 hold buffers.

`report_clock_skew` gives 2.51 ns of latency at a host FIFO flip-flop
against 1.00 ns at a settings clock gate. The project's own skew script of
the next stage must measure the spread over all registers and SRAM clock
pins, because this figure mixes gated and free branches.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          475650        152287           32.02%             0 /  0 /  0
   Metal3          595992        222429           37.32%             0 /  0 /  0
   Metal4          475687         17839            3.75%             0 /  0 /  0
   Metal5          586572         33046            5.63%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4125528 um

Global routing ended with no overflow. Setup at the slow corner was WNS
-0.06 ns and TNS -0.18 ns with global-route parasitics, and the reported
hold paths had 0.01 to 0.16 ns of slack. Antenna repair found 8 violations
and cleared them.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23474.     first pass
   [INFO DRT-0199]   Number of violations = 9373.
   [INFO DRT-0199]   Number of violations = 8484.
   [INFO DRT-0199]   Number of violations = 150.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO GRT-0012] Found 19 antenna violations.
   ...
   [INFO GRT-0012] Found 1 antenna violations.
   Total wire length on LAYER Metal2 = 1144650 um.           after the first pass
   Total wire length on LAYER Metal3 = 1594052 um.
   Total wire length on LAYER Metal4 = 141309 um.
   Total wire length on LAYER Metal5 = 242749 um.

The router reached zero markers after five passes, in about 75 minutes on
6 threads. Antenna repair then found 19 violations, rerouted (752 markers,
then 0), and found 1 more, and the run was stopped in that round. Most of
the first pass's markers were Metal2 shorts (8,449) and spacing (5,764).

Diagnosis: the flat global-route adjustment of 0.3 on Metal2 to Metal5
leaves the lower layers cheapest, so 88% of the wire lies on Metal2 and
Metal3 while Metal4 and Metal5 stay almost empty, which makes the first
passes slow. The next run gives Metal2 and Metal3 higher adjustments than
Metal4 and Metal5 (0.65, 0.5 and 0.15 served on this kit), and spreads the
cells over the empty west and east bands seen in the placement picture.
