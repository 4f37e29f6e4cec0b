Engine first route (e02)
========================

The first routed engine (flow of commit c4152ab) met timing and routed
clean, but its utilization missed the target.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - routed
   * - cell area (um2)
     - not recorded
     - 2,213.4
   * - utilization
     - 56.5%
     - 62.8%
   * - setup WNS at SS / FF (ps, sign-off subset)
     -
     - +62.8 / +307.2
   * - hold WNS at SS / FF (ps)
     -
     - +51.0 / +15.1
   * - router violations
     -
     - 0

Cause and fix
-------------

The outline had been sized so that the placed engine came to 56%. Hold
repair then added 2,081 buffers, most of them on scan-in pins, and the
clock tree 183, which took 11% more area after placement. Since the
specification counts buffers and the clock tree in the utilization, the
outline is now sized for the routed cell area: ``flow/settings.tcl`` has
a placement growth of 5% and a routing growth of 11%, and the floorplan
check judges the placed engine against 56% divided by the latter. The
next run (e03) reads 55.9% routed on 141.37 by 94.77 um.

The M5 strap pitch was halved from 5.4 to 2.7 um because at 5.4 um a
register file met only one strap of each net, and the own drop estimate
read 2.37% against the engine's share of 2.0%.
