Releases 1.3, 2.1 and 3.0 with the mends signed off from a clean checkout (c09)
===============================================================================

Commit 0f63243, which holds the mended design of commit ee23e89 with its
records, manifests and layout hashes, was cloned with ``build`` empty and
run with only PATH in its environment and an empty HOME:
``make signoff SIGNOFF_FLAGS=--release THREADS=8``. It rebuilt the three
releases in use from the sources, ran each level's whole run under the
release bars, ran the project's checks on both levels of each release, and
compared the hand-off views with ``runs/handoff/`` and the routed layouts
with ``runs/layouts/``.

``make signoff`` ended with code 0 in 104.4 minutes, beside a kept-release
run and the timing-model figures in the working build (runs e37, t52, e38,
t53 and t54):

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

Every figure of the five runs equals that of the working build's runs e34,
e35, t48, t49 and t50: setup and hold +56.1/+9.8 ps (engine 1.3),
+78.2/+9.6 ps (top 1.3), +40.9/+12.3 ps (engine 2.1), +31.6/+12.9 ps (top
2.1) and +30.5/+14.1 ps (top 3.0). These are the release verdicts of the
mended layouts, since the sign-off command refuses ``--release`` together
with ``--record`` and the working build's runs were recorded with
``--record`` alone. The checks of ``make checks-1067-lp``,
``checks-1200-lp`` and ``checks-x2`` passed inside the target.

Kept release 1.2
----------------

In the working build, ``make signoff-1067`` (without ``--release``) rebuilt
release 1.2 after the scan stitch script gained its buffer-word option,
which release 1.1's engine does not set. The three routed DEFs matched
``runs/layouts/1.2.sha256`` and all 22 hand-off views matched
``runs/handoff/1.2``. The engine ended SIGNOFF PASS (e36) and the changed
top SIGNOFF OPEN on its 'tool:' drop row alone (t51), which reads 2.56% and
2.56% as in every run since t13. Release 2.0 was not rebuilt in this
session.

Not run
-------

``.ci/run`` ran separately, from a clean clone of commit ee23e89 with only
PATH and an empty HOME, and passed 18 steps in 15.3 minutes beside three
sign-off runs. The kept release 2.0's target ``make signoff-1200`` was
not run.
