Releases 1.2, 2.1 and 3.0 rebuilt and signed off from a clean checkout (c07)
===========================================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran twice in a clean
clone, with ``build`` linked to an empty folder and an empty HOME. It
rebuilds and signs off release 1.2, then release 2.1, engine first, then
release 3.0's top around release 2.1's engine and its run, each with its
own checks, and now ends by building the hand-off views of the three
releases and comparing each, byte for byte, with the committed manifests
in ``runs/handoff/`` (``make handoff-verify``).

First run, commit 0123adf
-------------------------

The first run took 73.2 minutes, with CI beside it for its first 15. Every
whole run came out as expected (runs e24, t35, e25, t36 and t37):

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_eco (not signed off): 30 passed; failed: ir; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS ldpc_engine_1200_lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_top_1200_lp: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS ldpc_top_x2: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The ``lock`` check is not applicable in a clone outside the project's own
folder, which it compares with. Every figure of the five runs equals that
of the working build's run of the same level (e21 and t30 of record c06,
e23, t33 and t34), every own check passed, and every routed DEF and every
GDS is the same bytes as the working build's. The comparison with the
manifests failed, on two files a release:

.. code-block:: text

   HANDOFF VERIFY FAIL: build/handoff_1_2/ldpc_engine/ldpc_engine_func.sdc: SHA-256 657d3073d8b35ff1... (76955 bytes) is not the manifest's 1bee6f6774a221be... (76955 bytes)
   HANDOFF VERIFY FAIL: build/handoff_1_2/ldpc_engine/ldpc_engine_shift.sdc: SHA-256 d6818db8dfc508a4... (77407 bytes) is not the manifest's 7828a7f694d2e79a... (77407 bytes)
   HANDOFF VERIFY PASS: 11 views in build/handoff_1_2/ldpc_top equal to runs/handoff/1.2/ldpc_top.txt

Release 3.0's engine SDCs failed the same way, and release 2.1's passed.
The files hold the same lines. The timing session that writes a mode SDC
puts the memories' derate lines (four for each memory kind) in an order of
its own each run, as record h07 had seen between releases 2.1 and 3.0, so
a manifest could hold only by chance. The hand-off now sorts those lines by
library cell where they stand (commit bb5d6f8), and the manifests were
written again. In the same build, with the SDCs written again, every view
of the three releases then equalled the new manifests, and the copy of the
engine's views with a GDS dated by its run failed on that file alone.

Second run, commit 96d2d8b
--------------------------

After the fix the run was repeated in a new clean clone, in 77.2 minutes
with CI beside it for its first 16. It ended with code 2, on release 1.2's
changed top alone, whose 'tool:' IR row fails under ``--release`` (runs
e26, t38, e27, t39 and t40):

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_eco (not signed off): 30 passed; failed: ir; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS ldpc_engine_1200_lp: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_top_1200_lp: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS ldpc_top_x2: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   HANDOFF VERIFY PASS: 11 views in build/handoff_1_2/ldpc_engine equal to runs/handoff/1.2/ldpc_engine.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff_1_2/ldpc_top equal to runs/handoff/1.2/ldpc_top.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff/ldpc_engine equal to runs/handoff/2.1/ldpc_engine.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff/ldpc_top equal to runs/handoff/2.1/ldpc_top.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff_3_0/ldpc_engine equal to runs/handoff/3.0/ldpc_engine.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff_3_0/ldpc_top equal to runs/handoff/3.0/ldpc_top.txt

Releases 2.1 and 3.0 are SIGNOFF PASS at every level under the release
bars. Every figure of the five runs equals that of the first run and of
the working build's runs. Every routed DEF and every GDS is the same bytes
in both clean checkouts and in the working build, and each of the 66
hand-off views equals its committed manifest. Each release's copy of the
engine's views with a GDS dated by its run failed on that file alone. The
own checks passed for each release, the new ones among them: flat timing
with its guard and cut parasitics, the drop estimate by rail and by joint
(release 2.1 0.79% / 0.79%, release 3.0 0.80% / 0.75% at the worst joint
with the engine's drop) and its raised joint column, the check of the
engine run's share and its report judged at 2.0%, and the gating check
with its three bad inputs.

.. list-table:: Routed DEFs, SHA-256, both clean checkouts and the working build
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

CI, ``.ci/run`` in another clean clone with only PATH in its environment
and an empty HOME, passed its 17 steps in 14.7 minutes on commit 0123adf
beside the first run, and in 16.4 minutes on commit 96d2d8b beside the
second, the gating step with its three bad inputs in 42 s. The commits
after 96d2d8b change only documents and run records, and on commit 1fa683f,
with this record, CI passed the same 17 steps in 15.7 minutes on an
otherwise idle machine.

Not run here: release 2.0's layouts and views, which ``make signoff`` does
not build (record c05 rebuilt them), and the sign-off command's mutation
run against the gating check's new reference.
