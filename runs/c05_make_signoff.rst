Releases 1.2, 2.0 and 2.1 rebuilt from a clean checkout under the release bars (c05)
====================================================================================

Commit 92ea321, whose design is that of commit 3c56b88 (the commits between
change the README, the run table and the CI steps), was cloned into a fresh
folder with ``build`` linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran there with an empty
HOME in 48.2 minutes, on 2026-12-22 with signoff 1.6d. For release 1.2 it
rebuilt the engine, the release 1.1 top and the change on it, and ran the
engine's whole run (e17), the changed top's (t23), the changed top's drop
estimate and ``make checks-eco``. For release 2.1 it rebuilt the gated
engine and top, and ran their whole runs (e18 and t24) and
``make checks-1200-lp``. For its first 30 minutes release 2.0's rebuild and
runs e19, t25a and t25 went on beside it in the working folder.

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_eco (not signed off): 30 passed; failed: ir; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS ldpc_engine_1200_lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_1200_lp (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt
   SCAN SHIFT PASS build/ldpc_top_1200_lp/final.v build/ldpc_engine_1200_lp/final.v
   RESET X PASS top
   FLAT TIMING PASS
   TARGETS PASS
   MACRO POWER PASS
   SPARES PASS
   GATING CHECK PASS
   VDD worst drop 2.54 mV, 0.36% of 0.70 V, clkbuf_0_clock_west_tap_out at (57.5640, 107.1900)
   VSS worst drop 2.35 mV, 0.34% of 0.70 V, u_dispatcher.g_staging\[4\].u_ram.u_macro at (9.4400, 177.6000)

Under ``--release`` an open item fails, so each top's pending IR row
(``ldpc_top_eco:ir``, ``ldpc_top_1200_lp:ir``) turns its verdict to FAIL
and ``make signoff`` exits with status 2, as in records c02 to c04.
Nothing else failed: the only make errors in the log are those of the two
top runs, and every ``FAIL`` line besides is a check's own bad input
failing as it must (a spare flop put on a chain, a missing spare cluster, a
misconnected spare, a RAM under its power floor, a shift constraint too
short, a gate tied open, a load enable left out, a gate moved away from its
macro, a gate driving no macro pin, a macro pin fed by the tree). ``lock``
is not applicable in a checkout outside the project's working folder.

Figures against the runs of record
----------------------------------

The four runs' ``record`` checks passed, and every figure that
``runs/signoff.csv`` holds for them equals that of e09, t14, e16 and t22
(17, 18, 17 and 18 figures), but the bench's own run time:

.. list-table:: Runs of record c05 against those they repeat
   :header-rows: 1

   * - run
     - repeats
     - setup / hold ps
     - cell area um2
     - wire um
     - power mW (run total)
     - IR by the command
   * - e17 ``ldpc_engine``
     - e09
     - +44.8 / +14.2
     - 2,227.8
     - 189,757
     - 61.12
     - 0.90%
   * - t23 ``ldpc_top_eco``
     - t14
     - +65.6 / +15.0
     - 1,329.3
     - 166,757
     - 276.42
     - 2.56% / 2.56% (pending)
   * - e18 ``ldpc_engine_1200_lp``
     - e16
     - +47.3 / +14.2
     - 2,238.0
     - 187,405
     - 51.96 (29.60 without additions)
     - 0.51%
   * - t24 ``ldpc_top_1200_lp``
     - t22
     - +44.3 / +12.2
     - 1,347.9
     - 167,878
     - 240.42 (block 131.70 without additions)
     - 2.18% / 2.18% (pending)

The mutant scores are 90.0% and 95.0% (e17), 96.7% and 95.0% (t23),
93.3% and 95.0% (e18) and 96.7% and 95.0% (t24); the seven faults of the
failure flag were caught in t23 and t24. The checks of the variant gave
the figures of record t20: flat timing at 833 ps +46.4 ps setup and
+9.6 ps hold in functional mode, +291.5 ps and +9.6 ps in shift; the engine
at 56.5% utilization without spares and 57.5% with them; the farthest
memory gate 2.901 um from its macro pin in the engine and 2.612 um at the
top (limit 3.228 um); the top's own drop estimate 0.36% and 0.34%; the
enabled shares on the workload 0.229 (received RAMs), 0.264 (decision
RAMs), 0.977 and 0.192 (syndrome register files' read and write clocks),
0.261 (staging RAMs) and 0.291 (output RAMs), each equal to its access
share and its edge share. Release 1.2's checks gave +37.7 ps setup and
+14.2 ps hold flat at 937 ps, and its own drop estimate 0.49% and 0.67%.

The engine's routed DEF of release 1.x came out with SHA-256
``c816d6f1…0782aff4``, the same bytes as the working folder's build of it
at four threads. No hash of e16's or t22's DEFs was kept; e18's and t24's
cell areas and wire lengths equal those recorded for them, to the
0.01 um2 and the micron that ``runs/signoff.csv`` keeps.

Release 2.0 rebuilt
-------------------

In the working folder, with ``build`` linked to an empty folder on the
same day, ``make layout-1200 THREADS=4`` rebuilt release 2.0's engine and
top in 4.4 minutes. Their routed DEFs have SHA-256
``2214eee2…c9218b3b`` (engine) and ``22d5bf68…45431de0`` (top), the
same bytes as a rebuild of the same commit on another machine earlier that
day, and the regenerated power table of the top was the same bytes as the
committed one. The engine's whole run e19 then ended
``SIGNOFF PASS ldpc_engine_1200: 30 passed`` (``lock`` included) with its
``record`` check passing on every figure of e13. On the top, a run of
``slack``, ``placement``, ``routing``, ``power`` and ``ir`` (t25a) gave
+34.8 ps setup, +4.5 ps hold, 171,970 um of wire and 1,362.4 um2 of cells,
t17's figures, and a run of ``levels``, ``power`` and ``ir`` after e19 gave
310.47 mW and the pending IR row at 2.87% and 2.88% (t25), as in t17.

In the clean checkout, after the run and the hand-off views below,
release 2.0's own target, ``make signoff-1200 SIGNOFF_FLAGS=--release
THREADS=8``, rebuilt the grade's engine and top in 23.7 minutes to the same
two SHA-256 and ran their whole runs, ``make ir-top-1200`` and
``make checks-1200``:

.. code-block:: text

   SIGNOFF PASS ldpc_engine_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_1200 (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt
   VDD worst drop 3.80 mV, 0.54% of 0.70 V, u_engine2_joint_162 at (290.7120, 145.6070)
   VSS worst drop 3.89 mV, 0.56% of 0.70 V, u_engine2_joint_399 at (285.6720, 150.6230)

The engine's run (e20) and the top's (t27, on its pending IR row alone at
2.87% and 2.88%) have every recorded figure of e13 and t17, the seven
faults were caught, and every check of ``make checks-1200`` passed (scan
shift, reset, flat timing, targets, macro power, spares), the bad inputs
that it runs failing as they must.

Tool rows tried again
---------------------

Each pending 'tool:' row was run again with signoff 1.6d, the version that
``signoff --version`` names on this machine:

.. list-table::
   :header-rows: 1

   * - row
     - run
     - VDD / VSS
     - before
   * - ``ldpc_top:ir``
     - t26, ``--only levels,power,ir`` on release 1.1's top in the clean checkout
     - 2.5586% / 2.5631%, 17.9 mV at ``u_engine3`` and ``u_engine2``
     - t11: 2.56% / 2.56%
   * - ``ldpc_top_eco:ir``
     - t23
     - 2.5586% / 2.5631%
     - t14: 2.56% / 2.56%
   * - ``ldpc_top_1200:ir``
     - t25
     - 2.8736% / 2.8787%, 20.1 mV and 20.2 mV
     - t17: 2.87% / 2.88%
   * - ``ldpc_top_1200_lp:ir``
     - t24
     - 2.1753% / 2.1793%, 15.2 mV and 15.3 mV
     - t22: 2.18% / 2.18%

Every reading falls at an engine node, as before, so the four rows stay
with their reasons. A first run on release 2.0's top of ``slack``,
``placement``, ``routing``, ``power`` and ``ir`` alone, without ``levels``
(t25a), counted each engine at 0.0 mW (the IR script lists ``u_engine0``
to ``u_engine3`` at ``0.0``), gave 35.87 mW for the block and 0.36% and
0.40%, and noted that nothing failed under the pending row. That reading
leaves out the engines' current and is not a retry of the row; the runs of
the table include ``levels``, which gives each engine its own run's power
(``each ldpc_engine counts with the 61.12 mW of its own run``).

Hand-off views
--------------

In the clean checkout, after the run, ``make handoff`` wrote the 22 views
of release 2.1 in 2.1 minutes, and ``HANDOFF_RELEASE=1.2`` and ``1.1``
those of the earlier releases in 2.1 minutes each; every manifest check
passed. ``HANDOFF_RELEASE=2.0`` stopped at once on
``No rule to make target 'build/ldpc_engine_1200/final.gds'``, since
``make signoff`` does not build release 2.0, which keeps its own target;
so did ``make handoff-lp-compare``, on the missing views and runs of
release 2.0. After ``make signoff-1200`` (above) both passed:
``HANDOFF_RELEASE=2.0`` wrote the 22 views of release 2.0 in 2.2 minutes,
and ``make handoff-lp-compare`` took 5 s, failed its copy with one changed
byte in the engine's abstract as it must, and gave the figures of record
h05: the same abstracts, every engine arc moved, the top's own power
35.87 mW against 13.29 mW without additions, and the block 310.47 mW
against 131.70 mW. Its whole output is committed as
``runs/c05_handoff_lp_compare.txt``.

CI
--

CI (``.ci/run``) passed on commit 913b3a1, whose design is that of
3c56b88, from a clean clone with an empty HOME in 14.4 minutes, 16 steps,
with the machine otherwise idle: the model, the bench's cases, the
engine's, release 1.1 top's, the changed top's, release 2.0's and release
2.1's configurations in their subsets, the gating check, the placed-design,
fault, equivalence, early, floorplan, memory-list and decap checks. The
same steps had taken 28.1 minutes on commit 92ea321 on another machine
while runs went on beside them.
