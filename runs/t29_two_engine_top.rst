Release 3.0: the two-engine top (t28, t29)
==========================================

Release 3.0 builds a top of its own, ``ldpc_top_x2``, around two engines
of release 2.1 used as they are. Its sources are release 2.1's patched copy
with the series of ``patches/two_engines/`` applied after it, in
``build/ldpc_top_x2/source``. Its layout comes from the grade top's stages
with a floorplan, scan stitching and clock trunk of its own
(``flow/ldpc_top/floorplan_x2.tcl``, ``place_x2.tcl``, ``clock_tree_x2.tcl``)
and from ``sdc/ldpc_top_x2.sdc``, which is release 2.1's constraint file
with the scan chains on bits 7 to 0, 14 to 8 and 15. The design is that of
commit ec674ad. ``make top-x2`` takes the top from synthesis to GDS in about
a minute on four threads.

Engine views
------------

The top reads release 2.1's engine build, ``build/ldpc_engine_1200_lp``, and
the ``levels`` check of run t29 found its whole run, e18, a SIGNOFF PASS.
Every view is the same bytes as release 2.1's hand-off view.

.. list-table:: SHA-256 of the engine views, release 3.0 and release 2.1's hand-off
   :header-rows: 1

   * - view
     - SHA-256 (both)
   * - GDS
     - ``4267e7b212cc191c41a1c221c4a3b95b706f9ea0aa4ea989a26440a7b7dbdc33``
   * - LEF
     - ``3c3e88a356312d24f87431b7018ca8b31ba4b6d9830f88191ad883f661c58d85``
   * - Liberty, slow
     - ``64d97ebaf4d4fb37a62dbddcf3bf508d3bc442b9d8aff10d85de8d899fd2854f``
   * - Liberty, typical
     - ``5c1ea9a298bf66defc832951fd16b97d83f3c1a86763bfdcfbf69c4b5ba0c891``
   * - Liberty, fast
     - ``97d7c43ae39e084878317c9e1fef251bb340efdb658f83015e33e61ef810e924``

The engine's routed DEF has SHA-256 ``ccdb627e10e97957…`` and the top's
``f4476d26d129edd7…``.

Floorplan and first route
-------------------------

A trial on a two-engine cut of release 2.1's netlist ran the flow through
global route at first try. Its detailed route stopped with 82 cut spacing
and cut short violations, all on V7 of VSS at y 59.7 um under the engines,
at four places along the channel. The nominal stack put the engines' south
edge at y 61.0 um, so the engine grid's M7 straps, which reach 1 um beyond
the engine, ended inside an M8 strap of the main grid. The top grid's
M5-to-M8 vias and the engine grid's M7-to-M8 vias then met in that strap.
The floorplan now moves the engines, the channel and the band down in
5 nm steps until both ends of the engine grid lie at least 0.3 um clear of
the M8 straps, which took 0.62 um, and the route was clean.

.. list-table:: Floorplan of the routed top, two-engine rules of ``scripts/check_top_floorplan.py``
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 321.840 by 160.920 um, 51,790 um2 (limit 55,000 um2)
   * - engines
     - R0 at x 13.536 and 166.896 um, y 60.38 um
   * - channel between the engines, and between band and engines
     - 11.988 um, 11.956 um
   * - band
     - 4.424 to 48.424 um, 44.000 um
   * - edge gaps, north and south; strips beside the engines
     - 5.770 and 4.424 um; 13.536 and 13.572 um
   * - ``core_clk``
     - x 160.848 um, below the engines' clock pins at mean x 160.884 um
   * - memory gates
     - 9 of 9 beside their pins, the farthest 2.535 um away (limit 3.228 um)

The rules' bad floorplan, the engines stacked on a 1.19:1 outline, fails
on the ratio, the row, the channels, a staging RAM in the east half, the
pin sides and ``core_clk``'s place (``make check-floorplan-x2-fault``).

Runs
----

Run t28 took the subset of every check but drc, lvs and the bench's (lock,
design, bench, coverage, mutants, gatesim, frozen, faults, rebuilt, record)
on a scratch copy of the configuration, with the layout built in another
folder from the same commit and a power table without additions. Its DEF
was the same as the final one but for its header. Every check passed but
``ir``, which read 2.14% on VDD and 1.91% on VSS, and ``goals``, whose bench
figures that subset does not make. Only the two engine nodes of 66,820
terminals were over 1.0% in its maps, so the reading has the cause of
``ldpc_top_1200_lp:ir``, and the pending row ``ldpc_top_x2:ir`` was written.

Run t29 is the whole run of ``make signoff-top-x2-run SIGNOFF_FLAGS=--record``,
after a power run and the table that it writes, and took 13.6 minutes on
eight threads:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 307 s
           fail drop/VDD: 2.1389 % (at most 1), 15 mV at u_engine0 (84.222, 107.717) [open: tool: ...]
           fail drop/VSS: 1.9053 % (at most 1), 13.3 mV at u_engine1 (237.582, 107.333) [open: tool: ...]
   PASS  faults       7 of 7 items passed, 188 s
   SIGNOFF OPEN ldpc_top_x2 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

.. list-table:: Figures of run t29
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, func
     - +45.6 ps (``cd_ready`` into ``u_core_crossing.result_toggle``)
   * - hold at FF
     - +13.6 ps
   * - shift, setup at SS and hold at FF
     - +254.3 ps and +13.6 ps
   * - clock skew, core_clk latency at SS
     - 16.1 ps, 285.5 ps
   * - cells
     - 4,534 synthesized, 9,077 placed (1,667 registers)
   * - bench
     - pass 580 cycles, six-pass latency 5,097, interval 1,740.9 cycles
   * - coverage
     - lines 100% (640 of 640), branches 100% (199 of 199)
   * - mutants
     - 90% (27 of 30, limit 85%), control 100% (20 of 20)
   * - power on the workload at TT, the run's own total
     - 134.6 mW, each engine at its run's 51.96 mW with its additions
   * - static drop by the command
     - 2.14% VDD, 1.91% VSS, at the two engine nodes alone (pending)

The bench's interval is 10 times 3,482 cycles over 20 codeword gaps, which
is the six-pass decode of one engine taken in turn by two, so the block
delivers 4,096 bytes every 1,740.9 cycles of 833 ps, 2.82 GB/s. A scratch
copy of the patched bench with the interval limit of 876 cycles failed as
it must:

.. code-block:: text

   FIGURE codeword_interval_cycles 1740.9
   error at 37195.533 ns, core cycle 44653: codeword interval of 1740.9 cycles exceeds the specification's 876
   BENCH FAIL after 1 errors

The bench patch also moves the configuration test's write until every
engine has started. With release 2.1's setting of it, codewords 2 and 3
started after the write on two engines, took the new configuration, and
the run failed with four mismatches.

Three mutants survived, as the bench's run also found: number 16 inverts
the reset condition of ``result_pending`` in the core crossing, which
matters only for two deliveries within the result handshake of about 15
cycles, while a delivery takes at least 512 (release 2.1's runs have the
same survivor). Number 26 holds a syndrome register file's read enable on
at the first touch of a row block, and number 29 an engine's front clock
gate enable on. Both change only power inside the engine, which is release
2.1's. Number 26 also holds that register file's read clock gate open in
those cycles. The gating check passes it, since every edge then has its
enable, and no check catches it. Mutant 3, set aside by the command's rule,
holds an output RAM's enable and gate open in a core reset.

Own checks
----------

``make checks-x2`` ran every check of the derivative, and all passed after
``scripts/macro_power.py`` learned to name the level of a configuration
called ``ldpc_top_x2`` (its first run failed there, before any figure).

.. list-table:: Own checks on the routed top with release 2.1's engine
   :header-rows: 1

   * - check
     - result
   * - flat timing, slack in ps
     - func SS setup +47.2, func FF hold +14.2, shift SS setup +254.3, shift FF hold +14.2; the short shift period fails as it must
   * - targets
     - pass; SLVT 2.7% of the top's instances, 7.5% of the chip's
   * - scan shift
     - 16 chains, engine chains of 674 flops, top chains 8 to 14 of 204 or 205 and chain 15 of 236, no wrong bit
   * - spares
     - 13 clusters, 117 spare and 26 tie cells, 1.31% of the 8,934 other placed cells, the farthest logic cell 23.16 um from a cluster
   * - decap
     - 47,182 cells, 13,819.8 um2, 229.1 pF
   * - macro power
     - every RAM at its 3 mW floor with 2.466 mW added, set by ``u_dispatcher.g_staging[3]`` at 0.534 mW
   * - power by group, block
     - 67.7 mW (estimate), the top's own 8.50 mW and two engines at 29.60 mW
   * - drop estimate
     - 0.30% VDD and 0.35% VSS against 1.0%
   * - reset simulation
     - engine 1,600 and top 5,391 samples, none unknown; the collector with its read pointer out of the reset fails with 957
   * - gating check
     - 384 codewords, interval 1,741.0 cycles; staging 0.132 and output 0.146 of cycles; both bad inputs fail on 10 of 10 pins
   * - floorplan, routed
     - pass, and its bad input fails

.. list-table:: Block power by group on the workload, without the drop analysis's additions, mW (estimates)
   :header-rows: 1

   * - group
     - release 2.1 (runs t22, e16)
     - release 3.0 (runs t29, e16)
   * - top's memories
     - 8.1
     - 5.0
   * - top's clock network
     - 1.4
     - 1.1
   * - top's registers
     - 1.9
     - 1.3
   * - top's other logic
     - 1.8
     - 1.1
   * - engines
     - 118.4 (four)
     - 59.2 (two)
   * - block
     - 131.7
     - 67.7

Load and unload wires
---------------------

The load bus runs east along the channel from the dispatcher to both
engines' load ports, and the unload buses east to the collector. Timed on
the flow's own sessions at SS for setup and FF for hold, the worst paths
are:

.. list-table:: Worst slack at the engine's load and unload pins, ps
   :header-rows: 1

   * - path
     - placed, setup / hold
     - routed, setup / hold
   * - load, ``u_engine0``
     - +316.2 / +129.8
     - +261.7 / +101.0
   * - load, ``u_engine1``
     - +234.1 / +169.6
     - +151.7 / +151.6
   * - unload, ``u_engine0`` (the longest, west to the collector)
     - +371.7 / +114.4
     - +322.2 / +74.5
   * - unload, ``u_engine1``
     - +530.9 / +60.2
     - +494.0 / +45.5

Macro clock arrivals
--------------------

``make macro-arrivals`` on runs e18 and t29 (part of ``checks-x2``):

.. list-table:: Clock arrival of the macro pins against their partners' mean, ps
   :header-rows: 1

   * - level
     - pins
     - slow, min / max / mean
     - fast, min / max / mean
   * - engine, alone
     - 18
     - −18.2 / +5.0 / −6.8
     - −11.7 / +4.9 / −5.5
   * - top, its own RAMs
     - 9
     - −22.9 / −3.7 / −14.2
     - −18.8 / −5.3 / −11.4
   * - top, both engines' macros in place
     - 36
     - −18.2 / +4.9 / −6.9
     - −11.7 / +4.9 / −5.5

Not covered
-----------

The drop by the sign-off command stays open on its pending row. The
hand-off views and their comparison with release 2.1 are in record h07.
The integration figures of ``make integration-figures`` were not run on
release 3.0's views, since the scripts time four engines. Power and drop
rest on the memories' typical-only models and are estimates.
