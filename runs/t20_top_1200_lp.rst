Run t20: the top of release 2.1
===============================

The top of release 2.1 gates each of its nine RAM clocks (five staging
RAMs, four output RAMs) with the RAM's access enable and is laid out by the
grade top's stages on release 2.0's outline and pins, around the engine of
run e16. Its own clock-tree stage (``flow/ldpc_top/clock_tree_lp.tcl``)
takes the gates off the port net while the trunk and strip trees are built,
puts each on the first row place beside its RAM pin that no fixed cell
holds, and taps it on its strip's tree where the RAM pin lands 15 ps ahead
of the registers beside the RAM's data. Port budgets follow each stage's
parasitics, and global routing and the threshold-voltage hook keep a hold
margin of 16 ps (record t21). The whole run with ``--record`` on the
design of commit 005c189 ended SIGNOFF FAIL on ``ir`` alone: the
pending row ``ldpc_top_1200_lp:ir`` was added while it ran, as for t17.
Every other check passed, ``levels`` on e16 and ``faults`` on the seven
faults of the failure flag included.

The first layout put one gate 4.3 um from its RAM pin, over the 3.2 um
that the floorplan check allows: the spot beside the pin held a tap cell
and the legalizer moved the gate three rows up. The stage now searches the
rows at the pin's height for a place that no fixed cell holds and fixes the
gate there. The farthest gate stands 2.6 um from its pin.

.. code-block:: text

   slack setup/func/SS   0.04428 ns, cd_ready to u_collector.fifo_read_pointer[2]
   slack hold/func/FF    0.012213 ns, csr_wdata[6] to u_registers.flip_target[6]
   clocks port_skew/func/SS/core_clk 0.017875 ns (at most 0.04165)
   ir drop/VDD 2.1753 % (at most 1), 15.2 mV at u_engine3
   mutants 96.667 % (29 of 30), control 95 % (19 of 20)
   faults 7 of 7 caught by the bench
   SIGNOFF FAIL ldpc_top_1200_lp: 29 passed; failed: ir

The flow's own port report on the routed top now sits on the safe side of
sign-off: ``cd_ready`` setup +39.3 ps against sign-off's +44.3 ps, and
the register port's hold +13.9 ps against +12.2 ps. In release 2.0 the flow
read ``cd_ready`` 18 ps better than sign-off before its hook (record
t16).

.. list-table:: Release 2.0 against release 2.1, top and block
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - t17 (2.0)
     - t20 (2.1)
   * - setup at SS / hold at FF
     - +34.8 / +4.5 ps
     - +44.3 / +12.2 ps
   * - top's own power: memories / clock / registers / logic
     - 30.6 / 1.6 / 1.9 / 1.8 mW
     - 8.1 / 1.4 / 1.9 / 1.8 mW
   * - block on the workload, four engines at their runs' power
     - 310.5 mW
     - 131.7 mW
   * - drop by the command, VDD / VSS ('tool:' row)
     - 2.87% / 2.88%
     - 2.18% / 2.18%
   * - own drop estimate, RAMs at their floors
     - 0.54% / 0.56%
     - 0.36% / 0.34%
   * - mutants, all / control
     - 97% / 95%
     - 96.7% / 95%

Power is the workload's at the typical corner, 833 ps, without the
memories' additions (``scripts/power_groups.py`` with the engines at
e16's 29.6 mW), and rests on the memories' typical-only models, so it is
an estimate. The command's own figure, 240.4 mW, holds the additions of
2.142 mW a RAM that raise each gated RAM to its 3 mW floor for the drop
analysis, and the engines at their views' power.

The command's drop reading stops at the four engine nodes alone
(``VDD.voltage.csv``), the cause of ``ldpc_top_1200:ir``, so it stands
as a 'tool:' row. The own estimate (``make ir-top-grade``) takes each
joint's current from e16 and the top's cells from t20 with the RAMs at
3 mW.

The top's enables come from registers (the collector's and the
dispatcher's bank enables), so they keep a wide margin at every stage
(``make gates-top-1200-lp``, worst setup at the slow corner):

.. list-table:: Memory gate enables of the top (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - placed, 70 ps lead
     - tree
     - global route
     - routed
   * - +281.3
     - +290.9
     - +344.3
     - +355.7

The worst is ``u_collector.bank_enable[1]`` into the gate of
``g_output[1]`` at every stage.

The mutant draws hit no memory gate. Survivors 18 (the result-pending
reset condition) and 105 (``c4_any_flip``) are those of release 2.0.

Not checked: the RAM pins' arrivals on the routed top (the tree stage's
report gives them against their partners at the tree, from -7.9 to
-22.8 ps at the slow corner); the top's gates are covered by the slack,
hold and slew items of this run and by the gating check.

Run t22
-------

The same whole run was made again on the same layout once the pending row
stood, with ``--record``. It ended SIGNOFF OPEN on ``ir`` alone, with every
figure equal to t20's:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 477 s
   SIGNOFF OPEN ldpc_top_1200_lp (not signed off): 29 passed; open: ir
