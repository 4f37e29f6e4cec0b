Top IR drop (t03)
=================

Run t02 failed the top's static IR drop at 3.50% on VDD and 3.36% on VSS
against the top's share of 1.0%, with the four worst nodes at the four
engine instances' terminals, in the same place in each copy.

Diagnosis
---------

The sign-off analysis gives each engine its whole power from its own run
as one instance power (61 mW, 87 mA a rail) and makes one node for the
engine's terminal, in the middle of the engine in x and at the mean of its
18 M6 pins in y. That node is tied to the middle of each M6 pin, so the
whole current enters the pins there. In ``VDD.current.csv`` the 36 M6
segments at the engines' middle carry 87.14 mA, the engine's current
exactly. From there it flows along the 0.288 um M6 pins to the nearest
M7 joints, which costs 10 to 16 mV. That stretch lies inside the engine,
whose own run (e04, 0.90%) already counts it, and the two joint columns
next to the middle carry almost all of the current, while the engine's
own run spreads 0.05 to 1.53 mA over all 252 joints of each net.

Part of the drop was real. With each engine's current placed at its
joints, as the engine's own run gives it, the same analysis on the t02
grid read 1.11% on VDD and 1.25% on VSS. About 3 mV of the worst joint's
drop was on the M9 strap beyond the bump pad, 2.6 mV on M8, 2.5 mV on the
M7 strap and 0.3 mV in the M6 to M7 via.

Fix
---

The M8 and M9 straps went from a 10.8 um to a 5.4 um pitch a net, 1.6 um
wide, since M8 straps may be at most 2.0 um wide. The top's drop estimate
(``flow/ldpc_top/ir_drop.tcl``) now takes each engine off the supply nets,
keeps its M6 pins as wires and puts a load at each joint with that joint's
current from the engine's run (``scripts/engine_joint_currents.py``).

.. list-table::
   :header-rows: 1

   * - analysis
     - grid pitch
     - VDD
     - VSS
   * - sign-off ir, engine as one node (t02)
     - 10.8 um
     - 3.50%
     - 3.36%
   * - sign-off ir, engine as one node
     - 5.4 um
     - 2.55%
     - 2.56%
   * - current at the joints
     - 10.8 um
     - 1.11%
     - 1.25%
   * - current at the joints (the project's estimate)
     - 5.4 um
     - 0.49%
     - 0.50%

The denser grid doubled the M5 to M8 via stacks. Global routing reported
an overflow of 46 that it cleared, detailed routing ended with no
violation, and the flow's worst setup slack at the slow corner fell from
+104 to +50 ps on a ``cd_ready`` port path. The sign-off figure for the
new layout is that of the next whole run.

The one-node attachment is listed in ``signoff/pending`` as a fault of
the sign-off command, with the project's estimate standing in. The top's
own cells in that estimate carry the timer's default activity, not the
workload's.
