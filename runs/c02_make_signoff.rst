Release 1.1 rebuilt from a clean checkout under the release bars (c02)
=====================================================================

Commit fe79b3e, the design of release 1.1, was cloned into a fresh folder
with ``build`` linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there in 51.7 minutes: both
levels from the RTL, the engine's whole run (e10), the top's (t12), the top
flow's drop estimate and the project's own checks. ``make handoff`` then
wrote all 22 views of both levels in the same checkout in 3.0 minutes.

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   FAIL  ir           0 of 2 items passed, 700 s
           fail drop/VDD: 2.5586 % (at most 1), 17.9 mV at u_engine3 (288.318, 52.433) [open: tool: ...]
   SIGNOFF FAIL ldpc_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS build/ldpc_top/final.v build/ldpc_engine/final.v
   RESET X PASS top
   FLAT TIMING PASS
   TARGETS PASS
   MACRO POWER PASS
   SPARES PASS
   PASS ldpc_top hand-off: 11 views, manifest build/handoff/ldpc_top/manifest.txt

Under ``--release`` an open item fails, so the top's pending IR row, the
same 2.56% as in t11, turns its verdict to FAIL and ``make signoff`` exits
non-zero. Nothing else failed. Both runs' ``record`` checks passed, and of
the 95 and 103 figures in the runs' reports every one equals those of e09
and t11 but the bench's own run time. The flat timing summary, the top's
drop estimate and the spare lists came out equal to the committed ones.
``lock`` is not applicable in a checkout outside the project's working
folder.

CI (``.ci/run``) passed on the same commit from a clean clone with an empty
HOME in 15.3 minutes, 12 steps.
