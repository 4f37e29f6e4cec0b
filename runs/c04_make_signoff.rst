Both grades rebuilt from a clean checkout under the release bars (c04)
=====================================================================

Commit 735d787, the design of release 2.0, was cloned into a fresh folder
with ``build`` linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there with an empty HOME in
94.1 minutes. For release 1.2 it rebuilt the engine, the release 1.1 top and
the change on it, and ran the engine's whole run (e14), the changed top's
(t18), the changed top's drop estimate and ``make checks-eco``. For release
2.0 it rebuilt the grade's engine and top, and ran their whole runs (e15 and
t19), ``make ir-top-1200`` and ``make checks-1200``. ``make handoff`` then
wrote the 22 views of release 2.0, and ``HANDOFF_RELEASE=1.2`` and ``1.1``
those of the earlier releases, in 8.5 minutes for the three, and
``make handoff-grade-compare`` passed in the same checkout.

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_eco (not signed off): 30 passed; failed: ir; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS ldpc_engine_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_1200 (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt
   SCAN SHIFT PASS build/ldpc_top_1200/final.v build/ldpc_engine_1200/final.v
   RESET X PASS top
   FLAT TIMING PASS
   TARGETS PASS
   MACRO POWER PASS
   SPARES PASS
   VSS worst drop 3.89 mV, 0.56% of 0.70 V, u_engine2_joint_399 at (285.6720, 150.6230)
   PASS ldpc_top hand-off of release 2.0: 11 views from build/ldpc_top_1200, manifest build/handoff/ldpc_top/manifest.txt

Under ``--release`` an open item fails, so each top's pending IR row
(``ldpc_top_eco:ir``, ``ldpc_top_1200:ir``) turns its verdict to FAIL and
``make signoff`` exits non-zero, as in records c02 and c03. Nothing else
failed. The four runs' ``record`` checks passed, and every figure of their
reports equals those of e09, t14, e13 and t17 but the bench's own run time.
The routed DEFs of the engine, the changed top, the grade's engine and the
grade's top are byte for byte those of the runs named, and the own drop
estimates read 0.49% and 0.67% (release 1.2) and 0.54% and 0.56% (release
2.0), as before. The changed top's run now also plants the seven faults of
the failure flag, all caught. ``lock`` is not applicable in a checkout
outside the project's working folder.

CI (``.ci/run``) passed on commit dbf6cf2, whose design is that of
735d787, from a clean clone with an empty HOME in 19.7 minutes, 14 steps,
while this run went on beside it.
