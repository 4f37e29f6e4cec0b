Hand-off views of release 2.0 against release 1.2 (h03)
=======================================================

Record h03 built the hand-off views of release 2.0, the 1,200 MHz grade,
with ``make handoff``, and set them beside those of release 1.2 with
``make handoff-grade-compare``. The engine is that of run e13, which is
signed off. The top was a preliminary layout of the grade, copied into
``build/ldpc_top_1200``, whose stages had been run with release 1.x's
engine views standing in and with stage scripts that this repository does
not hold (``flow/ldpc_top/grade_vt.tcl`` among them). No whole sign-off run
of the grade's top existed, and none was run here.

Release 1.x unchanged
---------------------

Release 1.2's views moved from ``build/handoff`` to ``build/handoff_1_2``.
Before the change, ``make handoff HANDOFF_RELEASE=1.2`` wrote its 22 views
into ``build/handoff``, and with it the changed top's abstract and three
timing views in ``build/ldpc_top_eco``, which had none yet. After the
change the same command wrote ``build/handoff_1_2`` afresh, and each of
the 22 views and both manifests were the same bytes as before. The
commands that ``make -n`` printed for releases 1.2 and 1.1 were the same
before and after, but for the folder's name and the new ``release.stamp``.
No stamp of ``build/ldpc_engine``, ``build/ldpc_top`` or
``build/ldpc_top_eco`` changed, and no layout stage ran.
``make handoff HANDOFF_RELEASE=1.1`` wrote ``build/handoff_1_1``, whose views
were the same bytes as those of an earlier build of release 1.1, but for
the engine's two SDC files, whose RAM derate lines stand in another order.
``make handoff-release-compare`` passed again on the new folders.

Views of release 2.0
--------------------

``make -k handoff`` took 2.6 minutes. It wrote the engine's 11 views and
its manifest, and 10 of the top's 11 views, with the top's abstract and
three timing models written in ``build/ldpc_top_1200`` under
``sdc/ldpc_top_1200.sdc`` and the grade's engine views. Each mode SDC of
both levels read cleanly in OpenSTA. The top's GDS was refused, since the
preliminary layout had been streamed with another engine GDS:

.. code-block:: text

   PASS ldpc_engine hand-off of release 2.0: 11 views from build/ldpc_engine_1200, manifest build/handoff/ldpc_engine/manifest.txt
   sign-off: run e13 of commit 8ddd013, SIGNOFF PASS of signoff/ldpc_engine_1200.toml: release 2.0 grade 1200 engine; recorded; same layout as e12
   build/ldpc_top_1200/final.gds was not streamed from these files as they are now:
   af1af660dea78d910836fe6a3c1746e6e6af3232d5c3e666e623fb0c1f4bedf3  build/ldpc_engine_1200/final.gds

The top's manifest was therefore not written. Given the top's views and a
stand-in GDS in a scratch folder, the manifest script with
``--require-run`` failed as it must, and without it passed:

.. code-block:: text

   FAIL ldpc_top hand-off: runs/runs.csv has no whole sign-off run of the release 2.0 layout of ldpc_top

Comparison with release 1.2
---------------------------

``make handoff-grade-compare`` took 3 s. The copy with the engine's
``ld_ready`` pin moved by 0.24 um failed on that pin, and the run on the
views failed on the top's abstract and on the missing run:

.. code-block:: text

   HANDOFF COMPARE FAIL: build/handoff_compare/grade/moved_pin/ldpc_engine/ldpc_engine.lef: pin ld_ready at M5 51.504 0 51.528 0.084 against M5 51.264 0 51.288 0.084
   HANDOFF COMPARE FAIL: build/handoff/ldpc_top/ldpc_top.lef: pin cd_data[0] at M4 423.276 99.12 423.36 99.144 against M4 423.276 111.024 423.36 111.048
   HANDOFF COMPARE FAIL: build/handoff/ldpc_top/ldpc_top.lef: 220 pins differ in all, the first 10 of them listed
   HANDOFF COMPARE FAIL: ldpc_top: no whole sign-off run in build/signoff/ldpc_top_1200 (no report.json)

The engine's abstract is the same file in both releases. The top's keeps
the outline, the VDD and VSS straps and the obstructions, but 220 of its
275 signal pins lie elsewhere. A short script on the two abstracts, not
committed, found every signal pin on the same edge and layer as in release
1.2, with the groups reordered: the west pins span y 109.404 to 117.948 um
against 109.212 to 119.196 um, the east pins y 90.972 to 124.092 um
against 77.916 to 124.860 um, and the south pins x 2.172 to 212.988 um
against 2.172 to 212.700 um. The pin placement of the preliminary layout
does not keep release 1.x's, and the chip could not place it where release
1.x stands.

.. list-table:: Figures of make handoff-grade-compare, release 1.2 and release 2.0
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - ``core_clk`` period, functional mode
     - 937 ps
     - 833 ps
   * - top's crossing and reset bounds, both modes
     - 10 at 937 ps
     - 10 at 833 ps
   * - top's ``scan_in`` and ``scan_out`` bits 22 to 0, functional budget
     - 187.4 ps
     - 166.6 ps
   * - engine's functional budgets, 175 ports
     - 468.5 ps
     - 416.5 ps
   * - engine arcs moved by 1 ps or more, slow / typical / fast
     -
     - 331 / 350 / 355 of 356
   * - engine's ``core_clk`` tree, shortest and longest path, slow
     - 143.4, 195.8 ps
     - 172.0, 224.9 ps
   * - top arcs moved by 1 ps or more, slow / typical / fast, preliminary
     -
     - 494 / 477 / 470 of 518
   * - engine power on the workload, typical, an estimate
     - 61.12 mW (``build/signoff/ldpc_engine``, figures of e09)
     - 68.65 mW (``build/signoff/ldpc_engine_1200``, e13)
   * - engine energy of the workload, an estimate
     - 1,435.5 nJ in 23,485 ns
     - 1,434.0 nJ in 20,889 ns
   * - top power on the workload, typical, an estimate
     - 276.42 mW (``build/signoff/ldpc_top_eco``, t14)
     - no run

Each power figure comes from a run folder whose ``report.json`` names the
DEF of the hand-off layout with its present hash, and whose figures equal
those recorded for the run named.

Not checked
-----------

``make handoff-spef-compare`` and ``make integration-figures`` were not run
on release 2.0: the first needs the top's whole run, and the second would
only time the preliminary top. The top's netlist, SPEF and GDS were not
compared with release 1.2's, since the layout is the grade's own. The
figures of the top in the integration notes, section Release 2.0, are
those of the preliminary layout and must be taken again on the final one:
the abstract's outcome and the count of 220 pins, the top's arc table and
its counts of moved arcs (494, 477 and 470 of 518, from −228.8 to
+135.7 ps), the worst-arc moves of the ``rd_``, ``cd_`` and register port
groups (20.1, 12.0 to 64.2 and 67.5 ps), the top's reference flops
(``u_collector.unload_data[138]`` and ``u_registers.flip_target[0]``), and
the block's power, which needs the top's whole run. ``runs/runs.csv`` lists
sign-off runs alone, so this record has no row there.

Final top
---------

On the top of run t17, whose floorplan takes every signal pin from release
1.x's, ``make handoff`` wrote the 22 views of release 2.0 and both
manifests passed, naming runs e13 and t17. ``make handoff-grade-compare``
passed: the top's abstract, like the engine's, is the same file as release
1.2's byte for byte, 513, 508 and 495 of the top's 518 arcs move by 1 ps or
more at the slow, typical and fast corners, and the reference flops of the
top's budgets are ``u_resets.u_core_reset_sync.stage1`` and
``u_registers.flip_target[3]``. The integration notes, section Release 2.0,
give these figures and the block's power of 310.5 mW (t17).
``make handoff-spef-compare`` on release 2.0 passed: the top's hand-off SPEF
has 9,968 nets beside sign-off's extraction of t17, with sums −1.2% in
resistance and +7.5% in capacitance, and 18 nets in the hand-off file
alone, as in release 1.2. ``make integration-figures`` on release 2.0
timed both levels from the views and flat. Fifteen figures differ by more
than 1% from flat timing (with the OCV derate for setup and hold, without it
for clock to output). Twelve are the engine's ``ld_ready`` and
``st_idle`` clocks to output, latest and earliest, 4.2% to 5.4% below flat
timing at every corner (403.6 ps against 425.6 ps for ``ld_ready`` at the
slow corner), and three the top's earliest ``cd_`` clock to output, 1.2% to
1.3% below. Their cause was not traced in this run. The integration notes'
tables of model against flat timing are release 1.2's.
