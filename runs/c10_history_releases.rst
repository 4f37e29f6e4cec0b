Releases 1.2 and 2.0 made history, the releases in use signed off from a clean checkout (c10)
=============================================================================================

Commit 48fe550 takes releases 1.0 to 1.2 and 2.0 out of the targets:
``make handoff`` stops on them, and ``make signoff-1067``, ``make
signoff-1200``, the comparisons of their views and their manifests and
layout hashes are gone. It changes no design, constraint, flow stage or
sign-off configuration of releases 1.3, 2.1 and 3.0, and the make
variables of their hand-off views print the same values as at commit
bc4f9b0 (``make -p``).

Releases in use
---------------

Commit 48fe550 was cloned with ``build`` empty and run with only PATH in
its environment and an empty HOME: ``make signoff SIGNOFF_FLAGS=--release
THREADS=8``. It ended with code 0 in 98.9 minutes (5,931 s), with CI's
``.ci/run`` of commit 4fb0268 beside it for 16 of them:

.. code-block:: text

   SIGNOFF PASS ldpc_engine_lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_top_lp: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS ldpc_engine_1200_lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_top_1200_lp: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS ldpc_top_x2: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   HANDOFF VERIFY PASS: 11 views in build/handoff/ldpc_engine equal to runs/handoff/1.3/ldpc_engine.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff/ldpc_top equal to runs/handoff/1.3/ldpc_top.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff_2_1/ldpc_engine equal to runs/handoff/2.1/ldpc_engine.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff_2_1/ldpc_top equal to runs/handoff/2.1/ldpc_top.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff_3_0/ldpc_engine equal to runs/handoff/3.0/ldpc_engine.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff_3_0/ldpc_top equal to runs/handoff/3.0/ldpc_top.txt
   build/ldpc_engine_lp/final.def: OK        build/ldpc_top_lp/final.def: OK
   build/ldpc_engine_1200_lp/final.def: OK   build/ldpc_top_1200_lp/final.def: OK
   build/ldpc_top_x2/final.def: OK

The runs are e40, t56, e41, t57 and t58. Setup and hold slack are +56.1 /
+9.8 ps (engine 1.3), +78.2 / +9.6 ps (top 1.3), +40.9 / +12.3 ps (engine
2.1), +31.6 / +12.9 ps (top 2.1) and +30.5 / +14.1 ps (top 3.0), the
figures of e34, t48, e35, t49 and t50. The command reads the drop as 0.46%,
2.08%, 0.51%, 2.18% and 2.14% on the worse rail (estimates, on the fake
SRAMs' typical-only models). The checks of ``make checks-1067-lp``,
``checks-1200-lp`` and ``checks-x2`` passed inside the target; flat timing
across the engine boundary gave setup +150.9 ps and hold +48.1 ps in release
1.3 and +173.3 ps and +38.6 ps in release 3.0, as recorded. Each hand-off
check also failed its copy of the engine views with a dated GDS, as it
must. The engines' placed checks printed their known misses, which do not
bind: 52.1% utilization against 50.5% +-1 in releases 1.3 and 2.1, and
70.8% local density against 70% in release 1.3.

Release 1.2's drop row tried again
----------------------------------

Before commit 48fe550, ``make signoff-1067 THREADS=8`` ran at commit
bc4f9b0 in a worktree and build of its own, with the sign-off command at
1.6d. It rebuilt release 1.2 in 31 minutes: the engine ended SIGNOFF PASS
(run e39, +44.8 / +14.2 ps, 0.90% drop), and the changed top SIGNOFF OPEN on
its pending 'tool:' row alone (run t55, +65.6 / +15.0 ps):

.. code-block:: text

   SIGNOFF OPEN ldpc_top_eco (not signed off): 30 passed; open: ir; not applicable: lock, antenna, rebuilt
   fail drop/VDD: 2.5586 % (at most 1), 17.9 mV at u_engine3 (288.318, 52.433)
   fail drop/VSS: 2.5631 % (at most 1), 17.9 mV at u_engine2 (288.318, 158.723)

The row reads as in every run since t13. The three routed DEFs matched
``runs/layouts/1.2.sha256`` and the 22 hand-off views ``runs/handoff/1.2``
of that commit. Release 2.0's row and the release 1.1 top's were not tried
again, since those releases are history.

Not run
-------

No layout was made, and no ECO. ``make integration-figures``, the power
tables and the macro arrivals were not run again, since no view or layout
changed. ``.ci/run`` passed 18 steps from a clean clone of commit 4fb0268
with only PATH and an empty HOME, in 16.2 minutes beside the sign-off run.
