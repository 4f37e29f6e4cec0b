Release 1.2 rebuilt from a clean checkout under the release bars (c03)
=====================================================================

Commit 661afac, the design of release 1.2, was cloned into a fresh folder
with ``build`` linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there with an empty HOME in
37.9 minutes: the engine and the release 1.1 top from the RTL, the change on
that top, the engine's whole run (e11), the changed top's (t15), the changed
top's drop estimate and the project's own checks on both. ``make handoff``
then wrote the 22 views of release 1.2 and
``make handoff HANDOFF_RELEASE=1.1`` the 22 of release 1.1 in the same
checkout, in 4.5 minutes for both.

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   FAIL  ir           0 of 2 items passed, 635 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ldpc_top_eco (not signed off): 29 passed; failed: ir; not applicable: lock, antenna, rebuilt, faults
   SCAN SHIFT PASS build/ldpc_top_eco/final.v build/ldpc_engine/final.v
   RESET X PASS top
   FLAT TIMING PASS
   TARGETS PASS
   MACRO POWER PASS
   SPARES PASS
   VSS worst drop 4.68 mV, 0.67% of 0.70 V, clkbuf_leaf_20_clock_east_tap_out at (378.8640, 111.7800)
   PASS ldpc_top hand-off of release 1.2: 11 views from build/ldpc_top_eco, manifest build/handoff/ldpc_top/manifest.txt
   PASS ldpc_top hand-off of release 1.1: 11 views from build/ldpc_top, manifest build/handoff_1_1/ldpc_top/manifest.txt

Under ``--release`` an open item fails, so the changed top's pending IR row,
the same 2.56% as in t14, turns its verdict to FAIL and ``make signoff``
exits non-zero, as for release 1.1 (record c02). Nothing else failed. Both
runs' ``record`` checks passed, and of the 95 and 108 figures in the runs'
reports every one equals those of e09 and t14 but the bench's own run time.
The changed top's DEF is byte for byte the one of t14, and the change's
report lists the same cells, nets and masks. The drop estimate reads 0.49%
and 0.67%, as on t14. ``lock`` is not applicable in a checkout outside the
project's working folder.

CI (``.ci/run``) passed on the same commit from a clean clone with an empty
HOME in 17.3 minutes, 13 steps, while this run went on beside it.
