Releases 1.2, 2.1 and 3.0 rebuilt from a clean checkout (c06)
=============================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a clean clone of
commit f653e27, with ``build`` linked to an empty folder and an empty HOME.
It rebuilt and signed off release 1.2, then release 2.1, then release
3.0's two-engine top around release 2.1's engine and its run, each with its
own checks, in 63.5 minutes on a machine of 15 cores, which ran CI beside
it for its first 14 minutes. Under ``--release`` an open item fails, so
make ended with code 2, and the only failing steps were the three tops'
whole runs, each on its pending IR row alone:

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_eco (not signed off): 30 passed; failed: ir; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS ldpc_engine_1200_lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_1200_lp (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF FAIL ldpc_top_x2 (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt

These are runs e21, t30, e22, t31 and t32. Every figure of the five equals
that of the working build's run of the same level (e17 and t23 of record
c05, themselves equal to e09 and t14; e18 and t24; t29), and every routed
DEF is the same bytes:

.. list-table:: Routed DEFs, SHA-256, clean checkout and working build
   :header-rows: 1

   * - layout
     - SHA-256, first 16 digits
   * - release 1.1 engine (release 1.2)
     - ``c816d6f1fc8c447d``
   * - release 1.2 top
     - ``e0015c678976171f``
   * - release 2.1 engine (releases 2.1 and 3.0)
     - ``ccdb627e10e97957``
   * - release 2.1 top
     - ``10a25efa41e6adeb``
   * - release 3.0 top
     - ``f4476d26d129edd7``

The engine's LEF and three Liberty files are the same bytes too. Its GDS
differs in 1,320 bytes, the dates in the header of the library and of each
structure, which the stream writes at each run; within one build, release
3.0's engine GDS is the same bytes as release 2.1's, which the hand-off
checks. The committed power tables and spare lists came out unchanged.

The own checks passed for each release: flat timing (release 3.0: setup
+47.2 ps and hold +14.2 ps in ``func``, +254.3 ps and +14.2 ps in shift),
targets, macro power, power by group (release 3.0's block 67.7 mW), the
drop estimates (release 2.1 0.36% and 0.34%, release 3.0 0.30% and 0.35%),
spares, scan shift, reset simulations, floorplans with the two-engine
rules' bad input, the gating checks (release 2.1's top RAMs at 0.261 and
0.291 of cycles, release 3.0's at 0.132 and 0.146) and the macro arrivals.

In the same checkout, ``make handoff``, ``make handoff HANDOFF_RELEASE=3.0``
and ``make handoff-x2-compare`` took 4.4 minutes and passed, every manifest
on its run. The comparison's output equals ``runs/h07_handoff_x2_compare.txt``
but for the engine GDS's SHA-256 (the dates above, the same in both
releases of the build) and the top run's verdict, FAIL under ``--release``
where run t29 is OPEN. Release 2.0's layouts and the views of releases 2.0,
1.2 and 1.1 were not rebuilt in this checkout; record c05 rebuilt them on
the same sources of those releases.

CI, ``.ci/run`` in another clean clone of f653e27 with an empty HOME,
passed its 17 steps in 13.8 minutes beside this run, the new step
``signoff-x2`` (lock, design and bench on release 3.0's top and the
floorplan rules' bad input) in 52 s. On commit 35ee3ad, whose later
commits change only documents and run records, it passed the same 17 steps
in 14.7 minutes on an otherwise idle machine.
