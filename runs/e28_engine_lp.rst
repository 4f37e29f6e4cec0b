Release 1.3 engine: the gated design at 937 ps (e28)
====================================================

Release 1.3's engine is release 2.1's RTL, every memory macro clock gated,
laid out anew at 937 ps on release 1.2's outline, pins, macro places and
grid (``make engine-1067-lp``, commit 32c8b4f). The stages are release
1.1's, with release 2.1's memory gate placement, gated clock-tree stage,
hold margin at global route and the gates' 70 ps lead while the clocks are
ideal (``sdc/ldpc_engine_lp_func.sdc``). The whole run is ``make
signoff-engine-1067-lp-run SIGNOFF_FLAGS=--record``: the power run, the
table ``signoff/ldpc_engine_lp.power.toml`` written from it, then the whole
run on that table.

Trials at routing
-----------------

Four routed trials (runs e28a to e28c and the kept layout) from the same
synthesized netlist, each judged by the flow's own reports and the
project's floorplan check, since a stage takes about a minute here.

.. list-table:: Engine trials, routed by the flow
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - trial
     - setup SS (ps)
     - hold FF (ps)
     - utilization
     - hold buffers
     - note
   * - e28a: release 2.1's stage wrappers (port budgets by stage), density 0.62
     - +64.2
     - +14.6
     - 57.0%
     - 2,465
     - 545 of them on scan-enable pins
   * - e28b: wrappers and release 2.1's density 0.60
     - +62.2
     - +11.9
     - 58.9%
     - not counted
     - a write gate 3.386 um from its pin
   * - e28c: release 1.1's stages, density 0.60
     - +26.5
     - +12.9
     - 58.1%
     - not counted
     - the same gate 3.386 um away
   * - kept: release 1.1's stages, density 0.62
     - +39.7
     - +13.4
     - 55.1%
     - 1,387
     - every gate within 2.615 um

With release 2.1's wrappers the global-route stage found 3,473 endpoints
with hold misses against 1,182 in release 1.2's engine: the wrappers pick
the fast corner's register for the ports' minimum delays, and at 937 ps the
scan enable's maximum delay of half a period leaves the repair room to
buffer 545 scan-enable pins, which the 833 ps grade did not (67). That is
19 um2 of hold buffers more than release 2.1's engine, and 0.5 points of
utilization. The lower density target of the 833 ps grade spreads the
logic, lengthens the wires and adds buffers. The kept layout uses the
stages that the plan names: release 1.1's, with release 2.1's gated
clock-tree and global-route stages.

Placed check
------------

The project's placed check fails on two forecasts, in every trial at
density 0.62, and the flow keeps its report in
``reports/placed_check.txt`` and goes on (``make placed-check-1067-lp``):

.. code-block:: text

   15811 standard cells and 266 spare and tie cells, 2097.9 and 33.3 um2 over 4067.7 um2 outside macros and halos: utilization 51.6% without spares, 52.4% with them
   highest local density 71.1% in the 10 um window at (84.0, 38.3) um
   FAIL utilization 51.6% without spares, not 50.5% +-1 (placed)
   FAIL local density 71.1% at (84.0, 38.3) um, over 70%

The placed target is the routed 56% over release 1.0's growth of 1.11.
The gated netlist places 10.5 um2 more than release 1.2's (51.3%), about
half of it the 18 memory gates, and this layout grew by 1.07 to 55.1%
routed. The window at (84, 38) um holds the same column datapath that
packed release 1.2 to 70.0% and release 2.1 to 72.5%; routed, it is clean.
Both stay listed misses of release 1.3; the routed check binds and passes.

Routed figures
--------------

.. code-block:: text

   17391 standard cells and 266 spare and tie cells, 2241.3 and 33.3 um2 over 4067.7 um2 outside macros and halos: utilization 55.1% without spares, 55.9% with them
   406 of 13986 instances SLVT (2.9%)
   18 of 18 macro clock pins each behind a memory gate of its own, the farthest 2.615 um away (limit 3.228 um: halo, 0.5 um clearance, gate width and 2 rows)
   chain scan_in[0]: 674 flops, ends at scan_out[0]   (4 chains of 674)
   28 of 28 spare flops off the chains
   PASS build/ldpc_engine_lp/final.def

.. list-table:: Worst setup slack at the slow corner by the flow (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - placed
     - tree
     - global route
     - routed
   * - whole engine
     - +40.0
     - +5.2
     - +11.7
     - +39.7
   * - C1 shifts
     - +82.5
     - +44.7
     - +43.1
     - +56.5
   * - memory gate enables
     - +167.2
     - +59.8
     - +56.8
     - +93.3

Hold at the fast corner by the flow: +16.0 ps after the tree and at global
route, +13.4 ps routed. The enables keep their margin with the 70 ps lead
from placement on (``make classes-engine-1067-lp``).

Sign-off
--------

.. code-block:: text

   slack setup/func/SS   0.063182 ns, u_column.c1_column[4] to u_column.c2_shift[16]
   slack hold/func/FF    0.013232 ns, cfg_flip_target[11] to u_sequencer.flip_target[11]
   clocks port_skew/func/SS/core_clk 0.019333 ns (at most 0.04685)
   ir drop/VDD 0.45586 % (at most 0.65), 3.19 mV at u_column.g_layer[0].u_syndrome.u_macro
   ir drop/VSS 0.436 % (at most 0.65)
   power total 49.35 mW on the workload, of which the memories' additions raise each gated RAM to its 3 mW floor
   mutants 93.333 % (28 of 30), control 95 % (19 of 20)
   SIGNOFF PASS ldpc_engine_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

On the workload at the typical corner without the additions
(``scripts/power_groups.py``), an estimate on the fake SRAMs' typical-only
models: memories 19.371 mW, clock 1.389, registers 3.129, logic 2.438,
26.327 mW in all (plan: about 26.5, at most 40). Release 1.2's engine drew
61.1 mW (e09) and release 2.1's 29.6 mW (e16). The bench gives 580 cycles a
pass, 870.5 cycles a codeword and 5,097 cycles of six-pass latency at
0.937 ns, as in release 1.2.
