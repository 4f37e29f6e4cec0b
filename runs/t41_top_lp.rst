Release 1.3 top: the gated design at 937 ps (t41)
=================================================

Release 1.3's top is release 2.1's RTL with its nine memory clock gates,
laid out anew around four copies of release 1.3's engine (run e28) with
release 1.1's top stages under the grade wrapper, which reads
``sdc/ldpc_top_lp.sdc`` (``sdc/ldpc_top.sdc`` and the gates' 70 ps lead while
the clocks are ideal), and release 2.1's gated clock-tree and global-route
stages (``make top-1067-lp``, commit 32c8b4f). The outline, pins, macro
places and grid are release 1.2's, the floorplan hooks keep release 1.x's
pins, and no stage swaps threshold voltages for the 833 ps period. The whole
run is ``make signoff-top-1067-lp-run SIGNOFF_FLAGS=--record``: the power
run, the table ``signoff/ldpc_top_lp.power.toml`` written from it, then the
whole run, whose ``levels`` check reads e28.

The source copy ``build/ldpc_top_lp/source``, made from ``rtl/``,
``eco/failure_flag`` and ``patches/memory_clock_gating``, holds release
2.1's ``rtl/`` and ``tb/`` to the byte (``make source-1067-lp-compare``);
only its design file differs, by the period (0.937 ns) and the flow
constraints.

Layout
------

.. list-table:: Top by the flow, setup at the slow corner and hold at the fast one (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - placed
     - tree
     - global route
     - routed
   * - setup, whole top
     - -109.3 (ideal clocks)
     - +53.1
     - +74.4
     - +95.3
   * - hold, whole top
     - +11.4 (ideal clocks)
     - +19.3
     - +16.1
     - +13.9
   * - memory gate enables
     - +442.4
     - +448.5
     - +455.7
     - +458.1

The placed miss is the scan outputs through the engines under ideal clocks,
as in releases 1.1 (-106.1 ps) and 2.1 (-189.4 ps); the tree removes it.
Routed, every memory gate stands within 2.612 um of its RAM's clock pin
(limit 3.228 um), the top holds 9,108 logic cells, 225 spare cells in 25
clusters and 50 spare ties, 358 of its logic instances are SLVT (3.9%) and
the chip's 1,982 of 65,052 (3.0%), and the outline, channels and pins are
release 1.2's (``make check-routed-top-1200`` with release 1.3's variables,
``build/checks_lp/targets.rpt``). The 24 scan chains shift with every flop
but the spares (``make checks-1067-lp``).

Sign-off
--------

.. code-block:: text

   slack setup/func/SS   0.092782 ns, cd_ready to u_collector.fifo_read_pointer[2]
   slack hold/func/FF    0.013767 ns, u_collector.order_pop to u_collector.unload_data[223]/SI
   slack setup/shift/SS  0.39519 ns
   clocks port_skew/func/SS/core_clk 0.010921 ns (at most 0.04685)
   ir drop/VDD 2.0654 % (at most 2.35), 14.5 mV at u_engine3
   ir drop/VSS 2.069 % (at most 2.35), 14.5 mV at u_engine2
   levels ldpc_engine build/signoff/ldpc_engine_lp/report.json says PASS
   faults 7 of 7 caught by the bench
   mutants 96.667 % (29 of 30), control 95 % (19 of 20)
   SIGNOFF PASS ldpc_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, record

The command's readings of the two levels add up to 2.52% on VDD and 2.51%
on VSS, against 3% a rail; release 1.2's add up to 3.46% and 3.42%. The top
reading follows the engine's power as in every top so far: 2.07% at
49.3 mW of engine power for the drop analysis (0.042% a milliwatt).

The project's checks of the gated grade on release 1.3 (``make
checks-1067-lp``) all pass, each with its bad input:

.. code-block:: text

   top's own drop estimate: VDD 0.33%, VSS 0.34% (at most 2.35%); worst joint with the engine's drop 0.71% / 0.70% (at most 3%)
   the column of raised joints: FAIL VDD drop of 2.74% is over the top's share of 2.35%; FAIL VDD joint u_engine0_joint_161 with the engine's drop reaches 3.20%, over 3%
   levels: PASS ldpc_engine_lp ran core_clk at 0.937 ns, and the top's design file build/ldpc_top_lp/source/design.json gives 0.937 ns
   levels, release 2.1's engine report: FAIL ... is a run of ldpc_engine_1200_lp, not of ldpc_engine_lp; FAIL ... ran core_clk at 0.833 ns
   flat timing: func SS setup +63.1 ps, FF hold +13.8 ps; shift SS setup +395.2 ps, FF hold +13.8 ps; 1,184 unannotated drivers load nothing
   macro power: MACRO POWER PASS with each gated RAM raised to its 3 mW floor by each level's table
   gating check: GATING CHECK PASS, 384 codewords at 0.937 ns, interval 870.5 cycles; five bad inputs fail on their own groups
   scan shift, reset simulation, spares, decap, floorplan, targets, macro arrivals: pass

Power on the workload at the typical corner without the additions
(``scripts/power_groups.py``), estimates on the fake SRAMs' typical-only
models: the top's own cells 11.932 mW (memories 7.341, clock 1.281,
registers 1.712, logic 1.598) and four engines at 26.327 mW, 117.240 mW for
the block (plan: about 118, at most 180). Release 1.2's block drew 276.4 mW
(t14) and release 2.1's 131.7 mW at 833 ps (t22).

The surviving mutants of e28 and t41 are those of release 2.1's runs e23
and t33 on the same RTL: numbers 2 and 17 (the engine's unload
``read_pending``), 18 (the core crossing's ``result_pending`` reset) and the
control mutants 105 and 106. Number 106, the metric gate also open in C4 of
the syndrome pass, changes only power and now fails the gating check (bad
input ``tests/cases/gating_metric_syndrome_pass.patch``).
