Engine of the 1,200 MHz grade (e12, e13)
========================================

The first layout of ``ldpc_engine`` at 833 ps was synthesized from the
grade's patched copy of the sources under ``sdc/ldpc_engine_1200_func.sdc``
and laid out by release 1.x's stages, with two differences: the floorplan
takes the die, rows, ports and memory places of release 1.x's floorplan
(``flow/floorplan_kept.tcl``), and the global placement target is 0.60 in
place of 0.62. Its whole run e12 passed every check but ``record``, which had
no row for the new configuration. Run e13 repeated it with ``--record`` on
the same layout and ended SIGNOFF PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           ... 1.0063 % (at most 2), 7.04 mV at u_column.g_layer[0].u_syndrome.u_macro
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ldpc_engine_1200: run once with --record, and commit it
   SIGNOFF FAIL ldpc_engine_1200 (not signed off): 29 passed; failed: record

Placement
---------

The first placement at the target of release 1.x (0.62) packed one 10 um
window to 72.5%, over the floorplan check's local limit of 70%. The grade's
netlist carries 783 LVT and 226 SLVT cells where release 1.x's has 234 and
153, and its cells are sized for 833 ps, so the timing-driven placer drew
the histogram's population counts closer. At 0.60 the highest window reads
69.8% and placed utilization 51.4% without spares, under the 51.45% that
the routed limit of 57% leaves.

Synthesis at 833 ps gives 9,461.05 um2 of cells and memories against
9,460.28 um2 for release 1.x, 0.77 um2 more. The die is fixed, so the
utilization check at placement and after routing is the bar, and both pass.

Levers
------

The flow's own repair, with every threshold voltage allowed, closed the
grade at the first build, so no lever of the specification (section Speed
grades) beyond threshold voltage
was applied. The clock tree builder put the C1 launch registers 2.7 ps after
their capture registers (release 1.x's e09 had 30 ps against the stage), so
no useful skew was needed, and no placement group or extra sizing either.
Repair swapped cells to LVT and SLVT on failing cones. SLVT is 6.1% of the
logic cells (release 1.x: 2.3%), and leakage at the typical corner rose
from 1.813 to 1.820 mW.

Worst setup slack of each path class of the specification's section Speed
grades at the slow corner, by the
flow's timer in functional mode (``make classes-engine``), and the worst hold
slack at the fast corner. The placed column has ideal clocks and comes before
hold repair; the last column reads the routed SPEF.

.. list-table::
   :header-rows: 1

   * - path class (ps)
     - derived from 1.x
     - placed
     - clock tree
     - global route
     - routed
   * - C0 read addresses
     - +1.5
     - +75.0
     - +126.7
     - +87.9
     - +99.8
   * - C1 shifts
     - −59.2
     - +66.4
     - +43.4
     - +35.2
     - +47.2
   * - C1 bank multiplexer, an estimate
     - +62.3
     - +133.5
     - +170.0
     - +130.3
     - +142.9
   * - C3 aligned syndrome words
     - +13.4
     - +77.4
     - +45.8
     - +33.8
     - +73.7
   * - C4 population counts
     - −4.2
     - +49.7
     - +36.0
     - +27.1
     - +38.3
   * - C5 zero flags
     - +15.2
     - +93.1
     - +67.5
     - +58.5
     - +81.6
   * - C7 threshold
     - −2.7
     - +68.6
     - +32.0
     - +30.1
     - +50.7
   * - load and unload states
     - +4.3
     - +75.0
     - +58.1
     - +29.6
     - +53.0
   * - worst hold, fast corner
     - 
     - −15.4
     - +17.8
     - +19.8
     - +17.4

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.x (e09, 937 ps)
     - grade 1200 (e13, 833 ps)
   * - setup slack, slow corner
     - +44.8 ps
     - +46.1 ps
   * - hold slack, fast corner
     - +14.2 ps
     - +16.2 ps
   * - port skew (bar 5% of the period)
     - 28.3 ps (46.85)
     - 21.6 ps (41.65)
   * - cell area, routed utilization without spares
     - 2,227.8 um2, 56.3%
     - 2,237.7 um2, 56.6%
   * - synthesized cells
     - 10,646
     - 10,644
   * - power on the workload, typical corner (estimate)
     - 61.1 mW
     - 68.6 mW
   * - static IR drop, VDD / VSS (estimate)
     - 0.90% / 0.86%
     - 1.01% / 0.96%
   * - mutants caught, all / control
     - 90% / 95%
     - 90% / 95%
   * - pass, interval, six-pass latency (cycles)
     - 580, 870.5, 5,097
     - 580, 870.5, 5,097

The engine's three survivors and the control survivor are those of release
1.x, since the engine's RTL is the same. The gate-level simulation, DRC and
LVS ran on the new layout in e12 and e13 and passed. Run e12 read the
grade's source copy as first made by hand, whose top design file still gave
0.937 ns, and e13 the copy that make writes at 0.833 ns. The engine's runs
read only the bench files from the copy, and the period from the engine's
own design file, 0.833 ns, so both benched the engine at the grade's
clock.
