Hand-off views of release 2.1 against release 2.0 (h05)
=======================================================

Record h05 made ``make handoff`` build the views of release 2.1, the
1,200 MHz grade with gated memory clocks, by default, moved release 2.0's
views to ``build/handoff_2_0``, and set the two releases side by side with
a new target, ``make handoff-lp-compare``. It read the engine of run e16
and the top of run t22, whose whole run folders judged the DEFs of
``build/ldpc_engine_1200_lp`` and ``build/ldpc_top_1200_lp`` as they stood
(same SHA-256), and the layouts and runs e13 and t17 of release 2.0. The
figures are of commit 1e2b88e.

Release 2.0 unchanged
---------------------

The grade top's view rules, the layout stamp and the GDS check of
``flow/handoff.mk`` now take either release's build folders. For release
2.0 ``make -n handoff HANDOFF_RELEASE=2.0`` printed the same commands as
before but for the folder's name and the line breaks of one recipe, and
those of releases 1.2 and 1.1 were the same but for one blank. With the
top's abstract, its three models and their stamps moved aside, the target
wrote all 22 views of release 2.0 afresh in 2.6 minutes. The top's four
views and five stamps came out the same bytes as those moved aside, and
every view in ``build/handoff_2_0`` is the same bytes as in an earlier
build of release 2.0 from commit 735d787, with two exceptions. The engine's
functional SDC holds the same lines with the four RAM derate lines in
another place, as record h03 saw for release 1.1. The manifests name
another commit and, for the run, e15 and t19 in place of e13 and t17, the
last whole runs of the same layouts that the run table now lists.
``make handoff-grade-compare`` then gave the same figures as before, but
for the folder's name.

Views of release 2.1
--------------------

``make handoff`` took 2.7 minutes and wrote the 22 views, each mode SDC
reading cleanly in OpenSTA. Before the runs existed, and on an earlier
copy of the top laid out around a previous engine, it failed as it must:

.. code-block:: text

   FAIL ldpc_engine hand-off: no whole sign-off run in build/signoff/ldpc_engine_1200_lp (no report.json)
   build/ldpc_top_1200_lp/final.gds was not streamed from these files as they are now:

With the runs in place both manifests passed:

.. code-block:: text

   sign-off: run e16 of commit 1c70ceb, SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml: release 2.1 engine with memory clock gates; ...
   sign-off run: build/signoff/ldpc_engine_1200_lp, SIGNOFF PASS by signoff 1.6d, of build/ldpc_engine_1200_lp/final.def as it is now
   sign-off: run t20 of commit 005c189, SIGNOFF FAIL of signoff/ldpc_top_1200_lp.toml on ir alone ...
   sign-off run: build/signoff/ldpc_top_1200_lp, SIGNOFF OPEN by signoff 1.6d (open ir), of build/ldpc_top_1200_lp/final.def as it is now

The top's table row is t20, since the note of t22, the same layout run
again, does not name the release, and the folder holds t22.

The views are written under release 2.0's constraints, which the whole
runs of release 2.1 read. The variant's own files add a clock latency at
the gates and macro pins only where ``clock_tree_built`` is unset, and
every hand-off session sets it. The top's slow model and both mode SDCs
were written again in a scratch folder with ``sdc/ldpc_top_1200_lp.sdc``
(the log shows ``read_sdc sdc/ldpc_top_1200_lp.sdc``), and the engine's
functional SDC with ``VIEW_MODE=1200_lp_func``. The top's three files were
the same bytes as the hand-off's, and the engine's file the same lines
with the RAM derate lines in another place. No written SDC holds a
``set_clock_latency``.

Comparison with release 2.0
---------------------------

``make handoff-lp-compare`` took 7 s. Its copy of release 2.1's views with
one byte of the engine's abstract changed (``ld_ready`` at 51.265 um in
place of 51.264 um) failed as it must, and the run on the views passed:

.. code-block:: text

   HANDOFF COMPARE FAIL: build/handoff_compare/lp/changed_byte/ldpc_engine/ldpc_engine.lef is not the same bytes as build/handoff_2_0/ldpc_engine/ldpc_engine.lef: 28925 bytes against 28925, first difference at byte 14384, line 762

Before the top's run existed, it failed on ``no whole sign-off run in
build/signoff/ldpc_top_1200_lp (no report.json)``. Its power section first
summed the groups from the runs' clock reports and checked them against
the runs' own figures. That check failed on run e16, whose memories sum to
21.524 mW against a ``macro_power_mw`` of 43.884 mW, because the variant's
power tables add ``macro_mw`` to every RAM for the drop analyses. The
section now takes its groups from ``scripts/power_groups.py`` and prints
what each run's own total adds. Both groupings gave the same figures on
runs e13, e16 and t17.

.. list-table:: Figures of make handoff-lp-compare, release 2.0 and release 2.1
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - abstracts
     - engine 28,925 bytes, top 48,927 bytes
     - the same bytes
   * - periods, bounds, port delays, other commands
     - 833 ps, ten bounds at 833 ps, 540 / 544 and 350 / 352 delays
     - the same
   * - top's budget references, ``core_clk`` and ``reg_clk``
     - ``u_resets.u_core_reset_sync.stage1``, ``u_registers.flip_target[3]``
     - ``u_collector.g_entry[1].data[9]``, ``u_registers.flip_target[10]``
   * - top arcs moved by 1 ps or more, slow: setup, hold, clock to output, earliest
     -
     - 127 of 127, 124 of 125, 126 of 129, 122 of 129
   * - engine arcs moved by 1 ps or more, slow
     -
     - every one of 99, 99, 77 and 77
   * - engine's ``core_clk`` tree paths, slow
     - 172.0 to 224.9 ps
     - 135.9 to 199.2 ps
   * - largest move of a top port arc, slow
     -
     - +190.0 ps, ``csr_ack`` clock to output (540.4 to 730.4 ps)
   * - engine power without additions (run total)
     - 68.65 mW (68.65 mW, e13)
     - 29.60 mW (51.96 mW, e16)
   * - top's own power without additions (run total)
     - 35.87 mW (310.47 mW, t17)
     - 13.29 mW (240.42 mW, t22)
   * - block, top and four engines
     - 310.47 mW
     - 131.70 mW

Every figure rests on the memories' typical-only models and is an estimate.

Integration figures
-------------------

``make integration-figures`` on release 2.1 took 24 s and passed its bad
input. Nine figures differ by more than 1% from flat timing:

.. code-block:: text

   slow u_engine0: view 326.2 ps, flat midway 330.8 ps     (and u_engine1 to 3, 4.6 ps each)
   typical u_engine0: view 238.6 ps, flat midway 241.8 ps  (and u_engine1 to 3, 3.1 to 3.2 ps)
   ldpc_top fast scan_in setup: view 54.8 ps, flat with OCV 55.4 ps

The eight are the engine flops' insertion from the engine's model. The
engine's ``core_clk`` pin carries 6.24 fF of wire to its first buffer in
the hand-off SPEF (0.20 fF in release 2.0), and its model gives the pin
7.41 fF (1.36 fF). Timed flat, the engine pins arrive 2.7 to 3.0 ps later
than with the models, where release 2.0 differed by 0.1 ps. Every
clock-to-output arc lies within 0.3% of flat timing without the derate and
every other setup and hold arc within 0.6% of flat timing with it.
``make integration-figures HANDOFF_RELEASE=2.0`` still ends with every arc
of the views within 1% of flat timing. ``make handoff-spef-compare`` on
release 2.1 passed, with sums of −1.2% in resistance and +7.4% in
capacitance at the top (9,769 nets) and −1.5% and +6.0% in the engine, and
the same 18 nets in the top's hand-off file alone.

Not checked
-----------

The cause of the engine flops' 4.6 ps was not traced beyond the pin's
wire. At the slow corner the mean of the top's ``reg_clk`` flops lies
0.7 ps above that of its ``core_clk`` flops, where the top flow aims for it
to lie below, and this was not followed further than run t22's passing
slack in both modes. The path of ``csr_ack`` was timed in a scratch session
at the slow corner alone. ``make handoff`` was not run for releases 1.2 and
1.1, whose commands ``make -n`` showed unchanged. The netlists, SPEF and
GDS of releases 2.0 and 2.1 were not compared with each other, since the
layouts are their own, and ``make handoff-lp-compare`` reads every arc at
10 fF of output capacitance in all, as ``make handoff-grade-compare``
does.
