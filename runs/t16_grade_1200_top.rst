Top of the 1,200 MHz grade, first layouts (t16)
===============================================

The grade's top is release 1.2's function laid out afresh at 833 ps. Its
sources are the copy that ``make grade-source`` writes to
``build/ldpc_top_1200/source``, with the failure flag's RTL and bench
patches and a design file at 0.833 ns, and its constraints are
``sdc/ldpc_top_1200.sdc``. ``make top-1200`` runs release 1.x's top stages
unchanged under those constraints, with the outline, pins, engine and RAM
places, grid, spare and decap schemes of release 1.1. It was laid out
around two sets of engine views:

- release 1.1's engine views (``TOP_1200_ENGINE_VIEWS=build/ldpc_engine``),
  whose minimum clock period is 906 ps;
- a copy of the grade's engine views, taken from the engine's build into
  ``build/engine_1200_preview``. Its LEF, Liberty, GDS and netlist are
  byte for byte those of the engine's whole run e13 (SIGNOFF PASS).

Each layout was checked by ``signoff run --only`` with a copy of
``signoff/ldpc_top_1200.toml`` that names the stand-in views, and for the
levels, power and IR checks the report of run e13. No whole run was made.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 62 s
   figures: bench_codeword_interval_cycles=870.5 bench_workload_start_ns=6251.2 bench_workload_end_ns=20754 bench_pass_cycles=580 bench_codeword_latency_cycles=5097
   FAIL  slack        35 of 36 items passed, 49 s
           fail min_period/func/SS: -0.073248 ns (at least 0), u_engine0/core_clk; 4 of 4 endpoints miss, by 0.293 ns in all
   PASS  slack        36 of 36 items passed, 50 s
   figures: period_ns=0.833 setup_slack_ns=0.04176 hold_slack_ns=0.011554

The first two lines are the bench of the grade's copy at 833 ps
(``build/so_top1200_bench``), the next two the slack check of attempt 3
around release 1.1's engine views, and the last two the same check around
the grade's engine views.

Attempts
--------

Each attempt was judged at global routing before detailed routing, and then
routed, extracted and timed by the sign-off command. The flow's figures are
the stage reports (``reports/<stage>_timing.rpt`` and
``reports/<stage>_ports.rpt``), setup at the slow corner and hold at the
fast one. The sign-off figures are its slack check, and for ``cd_ready``
hold and the ``cd_`` outputs a one-corner session on the extracted layout
and parasitics of the same run, which gives sign-off's worst slacks to
within 0.5 ps.

Attempt 1 is release 1.x's flow as it stands. Synthesis at 833 ps already
builds the ``cd_ready`` cone shallower than release 1.1's (an AND5 where
1.1 has an OR3, two AND2, an inverter and an AO332), and the repair after
the clock tree moves cells of failing paths to LVT and SLVT. Around release
1.1's engine views that met 833 ps with 28.9 ps to spare. Around the
grade's engine views the same flow left ``cd_ready`` at 2.6 ps at
sign-off, against 19.2 ps in the flow's own final report. The SDC picks
the reference register of the port budgets, the one nearest the mean clock
arrival, when it is read, and the global-routing stage and the final report
read it before their own parasitics. They therefore count the
``cd_ready`` budget from ``u_dispatcher.g_prefetch[1].data[0]``, which the
clock reaches at 355.6 ps at the slow corner, and sign-off, which reads the
parasitics first, from ``spare_c12_flop_0`` at 374.0 ps. The flow's repair
stopped 18 ps short of the path, and the two hold buffers that its 20 ps
hold margin put on the shared part of the cone cost 59 ps of it at the slow
corner.

Attempt 2 moved the cone to faster threshold voltages after the last
repair, in a hook of the global-routing stage
(``flow/ldpc_top/grade_vt.tcl``): the cells on ``cd_ready`` paths under
40 ps in the flow's reading, the hold buffers and the capture registers
among them, went from RVT to LVT and then to SLVT, one at a time, and a
cell kept its flavour where the worst hold at the fast corner would fall
under 10 ps, half the repair's margin. The flavours share their
footprints, so placement and global routes stay. Attempt 2b, not kept, held
the hold floor at 15 ps: seven more cells kept their flavour, and sign-off
read 21.3 ps of setup and 16.0 ps of hold.

Attempt 3, the one kept, reads the constraints again under the routed
estimate before the hook judges the cone, as the clock-tree stage does
before its repair, so that the budgets count from sign-off's reference
register, and aims at 30 ps there. The hook reads -13.6 ps for ``cd_ready``
before it and +24.7 ps after it, and sign-off reads +41.8 ps on the routed
layout. Around the grade's engine views 23 cells changed, 21 of them to
SLVT. Around release 1.1's views the worst ``cd_ready`` path ends on the
enable of the output clock gate, whose cells before the gate are already
SLVT, and three cells changed, as in attempt 2.

.. list-table:: Around the grade's engine views (``build/engine_1200_preview``), ps
   :header-rows: 1

   * - figure
     - attempt 1
     - attempt 2
     - attempt 3
   * - flow, clock tree: setup / hold / ``cd_ready`` / ``cd_`` outputs
     - +9.0 / +20.0 / +9.0 / +20.6
     - as attempt 1
     - as attempt 1
   * - flow, global routing
     - +11.3 / +20.0 / +11.3 / +43.7
     - +43.7 / +10.0 / +48.4 / +43.7
     - not read
   * - global routing, sign-off's reference: ``cd_ready``
     - -13.6
     - not read
     - +24.7
   * - flow, extracted
     - +19.2 / +10.2 / +19.2 / +58.8
     - +56.4 / +10.2 / +56.4 / +61.2
     - +56.3 / +10.4 / +56.3 / +60.4
   * - sign-off: setup SS / hold FF
     - +2.6 / +15.4
     - +42.2 / +10.0
     - +41.8 / +11.6
   * - one corner: ``cd_ready`` hold FF
     - +28.8
     - +21.5
     - +19.3
   * - one corner: ``cd_`` outputs setup SS / hold FF
     - +94.8 / +46.4
     - +95.0 / +46.4
     - +94.2 / +47.8
   * - SLVT share of the top's logic cells
     - 442 of 8,940 (4.9%)
     - 457 of 8,940 (5.1%)
     - 463 of 8,940 (5.2%)

.. list-table:: Around release 1.1's engine views (``build/ldpc_engine``), ps
   :header-rows: 1

   * - figure
     - attempt 1
     - attempts 2 and 3
   * - flow, placement, ideal clocks: ``cd_ready`` / ``cd_`` outputs
     - +19.6 / +43.9
     - as attempt 1
   * - flow, clock tree: setup / hold / ``cd_ready`` / ``cd_`` outputs
     - -29.3 / +20.0 / +3.1 / +3.6
     - as attempt 1
   * - flow, global routing
     - +20.5 / +20.0 / +20.5 / +48.3
     - +20.5 / +17.2 / +20.5 / +48.3
   * - flow, extracted
     - +30.7 / +17.6 / +30.7 / +56.5
     - +33.8 / +16.3 / +33.8 / +57.1
   * - sign-off: setup SS / hold FF
     - +28.9 / +15.9
     - +33.2 / +15.8
   * - one corner: ``cd_`` outputs setup SS / hold FF
     - +40.7 / +43.2
     - +58.6 / +33.1
   * - SLVT share of the top's logic cells
     - 747 of 9,430 (7.9%)
     - 747 of 9,430 (7.9%)

The flow's worst setup at the clock tree, -29.3 ps, is ``scan_en`` into an
engine under the functional periods, which the flow times and sign-off's
``func`` mode holds at 0. After attempts 2 and 3 around the grade's engine
views the worst hold at the fast corner is the scan path from
``u_core_crossing.result_held[4]`` to ``result_held[2]``, whose launching
register is now SLVT. The flow's final report still reads its constraints
before the extracted parasitics, so its port figures stay about 15 ps
better than sign-off's.

The specification's other levers (section Speed grades) were not needed. Clock offsets of the ``cd_ready``
registers would buy setup at the slow corner with hold at the fast one, as
the faster hold buffers do, and the registers on port paths already lie
within 32.9 ps of the mean arrival against the bar of 41.65 ps (clocks
check of attempt 3). No cell was resized or added beyond the flow's own repair.

Layout and logic checks
-----------------------

Around the grade's engine views (attempt 3): size, structure, equiv,
crossings, placement, parasitics, electrical, slack, corners, grid, rtl,
constrained, clocks, exceptions, sdc, macros, power and routing pass. The
top has 8,940 placed cells and 1,342.6 um\ :sup:`2` of cells (release 1.1:
8,948 and 1,329.3), the die is 89,617 um\ :sup:`2`, and the router left no
violation. The levels check passes on e13's report. The block draws
310.4 mW at the typical corner, each engine with the 68.65 mW of e13, and
without the macros 5.2 mW, of which 1.178 mW is leakage (t14 at 937 ps:
4.6 and 1.173 mW). The IR check fails as release 1.x's does and for the
same cause, the command joining each engine's whole current at one node
(``ldpc_top:ir`` in the pending list): 2.87% on VDD and 2.88% on VSS,
20.1 mV at ``u_engine3``, against 2.56% in t14, since each engine draws 12%
more. The grade has no pending row of its own, and the top flow's own drop
estimate was not run for it. DRC and LVS pass on its GDS (``build/so_top1200_preview_decks3``, 992 and
146 s), and ``make scan-shift-top-1200`` shifts all 24 chains of this
layout with the engine netlist of the same views.

Around release 1.1's views the layout and logic checks ran on attempt 1
and the timing group on each attempt: size, structure, placement, grid,
crossings, sdc, routing, macros, equiv, rtl, corners, parasitics, clocks,
electrical, constrained, exceptions and power pass, antenna is not
applicable, and slack fails only on the engine view's minimum period. ``make checks-top-1200`` passes scan shift through all 24
chains and the spare check, with 20 spare clusters (180 cells and 40 ties)
where release 1.1 has 22; the spare check failed a copy of the list with one
cell's orientation changed. The committed list
``runs/spares/ldpc_top_1200.csv`` is this layout's, and must be written
again by ``make spare-list-top-1200`` on the layout around the grade's own
engine.

On the grade's copy of the sources, coverage reaches 100% of lines (640)
and branches (199), and the mutant checks catch 29 of 30 and 19 of 20
(``build/so_top1200_cov``).

Not run: gatesim, and the top flow's own drop estimate at the grade's
power. The spare and decap figures of the grade were not compared
with the specification's aims.

These layouts kept the signal pins where the floorplan's pin placer put
them for the grade's netlist, 219 of 275 away from release 1.x's. The top
that run t17 judges takes every pin from release 1.x's floorplan
(``flow/ldpc_top/grade_pins.tcl``), with the same Vt hook, so its figures
replace these.
