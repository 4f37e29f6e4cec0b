Run e16: the engine of release 2.1
==================================

Release 2.1 gates the clock of each memory macro with that macro's access
enable. The engine gains 18 ICGx5 gates, one for each RAM ``clk`` and one
for each register file's ``rclk`` and ``wclk``, inside the memory
wrappers (``patches/memory_clock_gating``). It is laid out by the grade
engine's stages with three changes: constraints that give the gates' clock
pins a 70 ps lead while the clocks are ideal
(``sdc/ldpc_engine_1200_lp_func.sdc``), a clock-tree stage that finds each
macro through its gate (``flow/clock_tree_lp.tcl``), and port budgets
that follow each stage's parasitics, with a hold margin of 16 ps (record
t21). The whole run with ``--record`` on the design of commit
1c70ceb ended SIGNOFF PASS.

Clock tree
----------

The gates leave the clock net while the tree is built and then join the
register tree. Each gate stands beside its macro pin and taps the tree
where the pin lands nearest its target at both corners: 15 ps ahead of the
registers that capture the macro's read data (C2 for the decoding reads),
or, for a write clock, of the registers that launch its data. A macro pin
ahead of its partners gives the C1 read path more time and the macro
inputs, whose hold times are long, more hold. The stage picks among the
eight nearest tree nets that reach the pin at least 20 ps early and the
three flavours of ICGx5.

The first attempts showed two faults of the choice, both seen at global
route rather than at the tree.

.. list-table:: Engine attempts, routed by the flow
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - run
     - tap choice
     - macro pins from the registers' mean, slow / fast (ps)
     - hold buffers
     - utilization without spares
   * - a
     - nearest six nets, R and L gates, balanced on the partners
     - -24.0 to +16.9 / -17.0 to +15.7
     - 2,750
     - 58.3%, fails
   * - b
     - as a, with SL gates and 0.2 ps of cost a micron of tap
     - -9.0 to +11.7 / -5.1 to +6.6
     - 2,411
     - 57.5%, fails
   * - c
     - as b, pins 15 ps ahead of their partners
     - -24.3 to -1.2 / -13.8 to +0.8
     - 1,906
     - 56.3%
   * - d
     - as c, port budgets following the parasitics
     - as c
     - 2,389
     - 57.2%, fails
   * - e (e16)
     - as d, hold margin 16 ps at the tree and at global route
     - see below
     - 2,054
     - 56.5%

In run a the estimate of a long tap (the root net, or a net of the first
level) missed its routed delay by up to 50 ps, and the late pins cost 260
more hold buffers on the macro inputs than release 2.0. Run d counted the
port budgets from the registers that sign-off picks, which asked for more
hold repair at the inputs with the margin of 20 ps.

The routed pins against their partners (``make gates-engine-1200-lp``,
on the router's extraction):

.. code-block:: text

   u_banks.g_bank[1].u_received.u_macro/clk   ICGx5 SL  slow +2.2 fast +2.8
   u_banks.g_bank[0].u_received.u_macro/clk   ICGx5 SL  slow -19.7 fast -11.7
   u_column.g_layer[3].u_syndrome.u_macro/wclk ICGx5 L  slow +3.8 fast -1.9

Every pin lies between -19.7 and +3.8 ps of its partners at the slow corner
and between -11.7 and +2.8 ps at the fast one. The gates lead their pins by
45 to 85 ps, the SL gates least.

Path classes
------------

The enables are judged with the 70 ps lead at placement and with the tree's
own lead after it (``make classes-engine-1200-lp``). None falls below
+20 ps, so no decoding enable is registered a cycle earlier.

.. list-table:: Worst setup slack at the slow corner (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - placed
     - tree
     - global route
     - routed
   * - C1 shifts
     - +75.1
     - +19.8
     - +31.8
     - +40.5
   * - C1 bank multiplexer
     - +38.7
     - +118.6
     - +54.3
     - +75.9
   * - memory gate enables
     - +32.5
     - +93.6
     - +70.7
     - +102.6

The C1 bank multiplexer class, which e12 gave at +142.9 ps routed, is
bounded by the bank select ``u_banks.c1_bank`` fanning out to the 5:1
multiplexers of 128 bits, not by the macros: +75.9 ps here, after a longer
buffer chain on the select. The paths launched by the macros themselves, to
C2 and to the unload entries, keep +193.8 ps at the slow corner (release
2.0: +227.2 ps) and +172.6 ps of hold at the fast corner (+183.9 ps), by
the flow's timer on the router's extraction.

Sign-off
--------

.. code-block:: text

   slack setup/func/SS   0.047257 ns, u_column.c1_column[4] to u_column.c2_shift[16]
   slack hold/func/FF    0.014152 ns, u_unload.g_entry[1].owner to u_column.c5_last_column/SI
   clocks port_skew/func/SS/core_clk 0.029274 ns (at most 0.04165)
   ir drop/VDD 0.51014 % (at most 2), at u_column.g_layer[0].u_syndrome.u_macro
   power total 51.96 mW, of which 22.36 mW are the memories' additions
   mutants 93.333 % (28 of 30), control 95 % (19 of 20)
   SIGNOFF PASS ldpc_engine_1200_lp: 29 passed

.. list-table:: Release 2.0 against release 2.1, engine
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - e13 (2.0)
     - e16 (2.1)
   * - setup at SS / hold at FF
     - +46.1 / +16.2 ps
     - +47.3 / +14.2 ps
   * - workload power without additions
     - 68.6 mW
     - 29.6 mW
   * - memories / clock / registers / logic
     - 60.4 / 1.8 / 3.4 / 2.9 mW
     - 21.5 / 1.5 / 3.5 / 3.0 mW
   * - drop VDD / VSS, memories at their floors
     - 1.01% / 0.96%
     - 0.51% / 0.49%
   * - routed utilization without spares
     - 56.6%
     - 56.5%

The power is the workload's at the typical corner, from the run's own
instance table without the additions (``scripts/power_groups.py``), and
rests on the memories' typical-only models, so it is an estimate. The drop
analysis raises each gated RAM to its 3 mW floor: the engine's table adds
2.236 mW to every 256x64, set by the lowest, 0.765 mW
(``u_banks.g_bank[3].u_received``). The register files draw over 2 mW
and get nothing.

The mutant draws hit no memory gate. A mutant that holds a gate open leaves
the function as it is and would survive the bench. The gating check
(``make gating-check``) catches it: its bad input with every RAM's gate
tied open fails on all four RAM groups.

Not checked here: the macro pins' arrivals in sign-off's own extraction
(the router's extraction gave the table above), and the engine's spare
clusters against release 2.0's, which the variant's checks compare.
