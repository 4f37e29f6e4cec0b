Hand-off views of release 1.3 against releases 1.2 and 2.1 (h09)
================================================================

Record h09 built the hand-off views of release 1.3, the default of ``make
handoff``, recorded their manifests in ``runs/handoff/1.3`` and set the
views beside those of release 1.2 and release 2.1. It read the engine of run
e28 and the top of run t41, whose whole run folders
``build/signoff/ldpc_engine_lp`` and ``build/signoff/ldpc_top_lp`` judged
the DEFs of ``build/ldpc_engine_lp`` and ``build/ldpc_top_lp`` as they stand
(SIGNOFF PASS both, by signoff 1.6d). Release 1.2's views were those in
``build/handoff_1_2`` (runs e09 and t14) and release 2.1's those in
``build/handoff_2_1`` (runs e23 and t33). The views were built at commit
849483e and recorded again at commit fd6d078, once the run table named e28
and t41. No hand-off rule or script changed between the two. Other files of
the working tree were being edited, so both manifests name the commit with
``-dirty``.

Views of release 1.3
--------------------

``make handoff THREADS=4`` took 2.7 minutes. It wrote the 22 views, with
the top's abstract and three timing models written afresh in
``build/ldpc_top_lp``, and each mode SDC of both levels read cleanly in
OpenSTA:

.. code-block:: text

   PASS build/handoff/ldpc_engine/ldpc_engine_func.sdc.new reads cleanly, clocks core_clk
   PASS ldpc_engine hand-off of release 1.3: 11 views from build/ldpc_engine_lp, manifest build/handoff/ldpc_engine/manifest.txt
   PASS build/handoff/ldpc_top/ldpc_top_shift.sdc.new reads cleanly, clocks core_clk reg_clk
   PASS ldpc_top hand-off of release 1.3: 11 views from build/ldpc_top_lp, manifest build/handoff/ldpc_top/manifest.txt

``make handoff-record HANDOFF_RELEASE=1.3`` copied both manifests into
``runs/handoff/1.3``. The first copy, at commit 849483e, said that the run
table had no whole run of the release 1.3 layouts. The copy kept here names
them:

.. code-block:: text

   sign-off: run e28 of commit 32c8b4f, SIGNOFF PASS of signoff/ldpc_engine_lp.toml: release 1.3 engine at 937 ps; ...
   sign-off run: build/signoff/ldpc_engine_lp, SIGNOFF PASS by signoff 1.6d, of build/ldpc_engine_lp/final.def as it is now
   sign-off: run t41 of commit 32c8b4f, SIGNOFF PASS of signoff/ldpc_top_lp.toml: release 1.3 top at 937 ps; levels on e28; ...
   sign-off run: build/signoff/ldpc_top_lp, SIGNOFF PASS by signoff 1.6d, of build/ldpc_top_lp/final.def as it is now

``make handoff-verify HANDOFF_RELEASE=1.3 THREADS=4`` passed both levels
in 4.5 s, and its copy of the engine's views with a GDS dated by the run
failed on that file alone, as it must:

.. code-block:: text

   HANDOFF VERIFY PASS: 11 views in build/handoff/ldpc_engine equal to runs/handoff/1.3/ldpc_engine.txt (ldpc_engine hand-off views of release 1.3)
   HANDOFF VERIFY PASS: 11 views in build/handoff/ldpc_top equal to runs/handoff/1.3/ldpc_top.txt (ldpc_top hand-off views of release 1.3)
   HANDOFF VERIFY FAIL: build/handoff_verify_fault/ldpc_engine/ldpc_engine.gds: SHA-256 79638afe... (24709144 bytes) is not the manifest's 93078cdd... (24709144 bytes)

The views are written under release 1.2's constraints, which runs e28 and
t41 read. The flow's own files add the gates' 70 ps lead only where
``clock_tree_built`` is unset, and every hand-off session sets it. The
top's slow model and both mode SDCs were written again in a scratch folder
with ``sdc/ldpc_top_lp.sdc`` (each log shows ``read_sdc
sdc/ldpc_top_lp.sdc``), and the engine's functional SDC with
``VIEW_MODE=lp_func``. The top's three files were the same bytes as the
hand-off's, and the engine's file the same lines with the RAM derate lines
in another order, which the hand-off sorts. No written SDC holds a
``set_clock_latency``.

Comparisons
-----------

The compare targets are each written for one pair: ``make
handoff-lp-compare`` for releases 2.0 and 2.1, ``make handoff-grade-compare``
for 1.2 and 2.0, and ``make handoff-release-compare`` for the tops of 1.1
and 1.2. Their make variables fix the runs of those releases, so
``scripts/handoff_lp_compare.py`` was run directly on each pair, with the
hand-off folders and both levels' whole runs and DEFs. The script checks
each folder's ``release.stamp`` against releases 2.0 and 2.1, so each run
exits 1 on these two lines alone, and its columns headed 2.0 and 2.1 hold
the earlier and the later release:

.. code-block:: text

   HANDOFF COMPARE FAIL: build/handoff_1_2 holds the views of release 1.2, not 2.0
   HANDOFF COMPARE FAIL: build/handoff holds the views of release 1.3, not 2.1

A copy of release 1.3's views with one byte of the engine's abstract
changed (``ld_ready`` at 51.265 um, the target's own bad input) added the
failure it must:

.. code-block:: text

   HANDOFF COMPARE FAIL: .../compare_1_2/changed_byte/ldpc_engine/ldpc_engine.lef is not the same bytes as build/handoff_1_2/ldpc_engine/ldpc_engine.lef: 28925 bytes against 28925, first difference at byte 14384, line 762

``scripts/handoff_grade_compare.py`` on releases 1.2 and 1.3 found the
outline and every pin of both abstracts the same, with the same
obstructions, and failed on the release stamp of ``build/handoff`` alone.
Its power section reads the runs' own totals, which for release 1.3 hold
the drop analysis's additions, so its power figures are not used.

.. list-table:: Figures of the comparisons, slow corner but where named
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - release 2.1
   * - abstracts
     - engine 28,925 bytes, top 48,927 bytes
     - the same bytes
     - the same bytes
   * - ``core_clk`` period, bounds, top scan budgets, engine budgets
     - 937, ten at 937, 187.4, 468.5 ps
     - the same
     - 833, ten at 833, 166.6, 416.5 ps
   * - other commands of the mode SDCs
     -
     - the same as both
     -
   * - top's budget references, ``core_clk`` and ``reg_clk``
     - ``spare_c09_flop_0``, ``u_registers.flip_target[15]``
     - ``u_collector.g_entry[1].last``, ``u_registers.passes[11]``
     - ``u_collector.g_entry[1].data[9]``, ``u_registers.flip_target[10]``
   * - top arcs moved by 1 ps or more against 1.3: setup, hold, clock to output, earliest
     - 124, 124, 125, 124
     -
     - 122, 122, 126, 126
   * - ``csr_ack`` clock to output
     - 1,137.2 ps
     - 681.9 ps
     - 730.4 ps
   * - engine's ``core_clk`` tree paths
     - 143.4 to 195.8 ps
     - 130.4 to 194.3 ps
     - 135.9 to 199.2 ps
   * - engine's ``core_clk`` pin capacitance in its model
     - 3.72 fF
     - 4.20 fF
     - 7.41 fF
   * - engine power without additions, typical (run total)
     - 61.12 mW (61.12, e09)
     - 26.33 mW (49.35, e28)
     - 29.60 mW (51.96, e23)
   * - top's own power without additions, typical (run total)
     - 31.93 mW (276.42, t14)
     - 11.93 mW (229.33, t41)
     - 13.29 mW (240.42, t33)
   * - block, top and four engines
     - 276.42 mW
     - 117.24 mW
     - 131.70 mW

``python3 scripts/power_groups.py build/signoff/ldpc_top_lp --engine
build/signoff/ldpc_engine_lp`` and the engine alone gave the same groups:
memories 7.341, clock 1.281, registers 1.712 and logic 1.598 mW at the top,
19.371, 1.389, 3.129 and 2.438 mW in the engine, and 117.240 mW for the
block. Every power figure rests on the memories' typical-only models and
is an estimate.

Integration figures
-------------------

``make integration-figures THREADS=4`` on release 1.3 took 21 s, failed its
copy with no capacitance on ``ld_ready`` as it must, and ended:

.. code-block:: text

   275 signal pins in the abstract, 275 in the DEF, 0 differing
   core_clk  u_engine0 sinks                    281.8   347.9              281.3   347.7   earliest early and latest late, view's own 140.5 to 204.4 at 34.6 ps
   core_clk  budget reference u_collector.g_entry[1].last$_DFF_P_/CLK: 318.5
   every arc of the views is within 1% of flat timing

The pin spans and the main grid are those of release 1.2. Setup and hold
arcs agree with flat timing with the derate within 0.2% at the top and
0.5% in the engine (``cfg_first_threshold[1]``, −10.3 ps at the slow
corner), and clock-to-output arcs with flat timing without it within 0.2%.
The fast ``scan_in`` setup that releases 2.1 and 3.0 list as a miss reads
59.3 ps in the model and flat. The engine's first buffer sits 1.0 ps after
its pin in flat timing, against 2.7 to 3.0 ps in release 2.1, and the
engine sinks read through the model 0.2 to 0.6 ps later than flat at the
slow corner.

``make handoff-spef-compare THREADS=4`` passed its truncated SPEF and gave
sums of −1.2% in resistance and +7.3% in capacitance at the top (10,183
nets) and −1.5% and +5.6% in the engine (15,519 nets), with the same 18
nets in the top's hand-off file alone.

Not checked
-----------

``make handoff-verify`` held the views to manifests written from the same
build, and no rebuild from a clean checkout was made here. The bad input
of the comparison was run on the pair with release 1.2 and not repeated on
the pair with release 2.1, which uses the same script. No make target sets
release 1.3's views beside another release's, and ``flow/handoff.mk`` and
the scripts were left as they are. The netlists, SPEF and GDS were not
compared with release 1.2's or 2.1's, since release 1.3's layouts are their
own. ``csr_ack``'s path in release 1.3 was not traced. At the slow corner
the mean of the top's ``reg_clk`` flops lies 6.0 ps above that of its
``core_clk`` flops, where the top flow aims for it to lie below, and this
was not followed further than run t41's passing slack in both modes.
