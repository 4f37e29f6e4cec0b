Releases 1.3, 2.1 and 3.0 signed off from a clean checkout, and the kept releases rebuilt (c08)
===============================================================================================

Commit 07952ba was cloned twice, each clone with ``build`` linked to an empty
folder and run with only PATH in its environment and an empty HOME:

- ``make signoff SIGNOFF_FLAGS=--release THREADS=8``, which now signs off
  the releases in use, 1.3, 2.1 and 3.0, each with its own checks, and ends
  by comparing the three releases' hand-off views with ``runs/handoff/``
  and their routed layouts with ``runs/layouts/`` (review finding L1);
- beside it, in the second clone, the kept releases' targets ``make
  signoff-1067`` (release 1.2) and then ``make signoff-1200`` (release 2.0),
  each with ``SIGNOFF_FLAGS=--release THREADS=6``.

The first call of the second clone named both targets in one make, which
stopped after ``signoff-1067`` ended with code 2 on release 1.2's open row;
``make signoff-1200`` was then run alone in the same clone, whose release
2.0 folders were still empty.

Releases in use
---------------

``make signoff`` ended with code 0 in 95.1 minutes (runs e29, t42, e30, t43
and t44):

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

So one run gives SIGNOFF PASS at every level of every release in use, under
the release bars. The ``lock`` check is not applicable in a clone outside
the project's own folder, which it compares with; ``signoff lock`` passes in
the project. Every figure of the five runs equals that of the working
build's run of the same level (e28, t41, e23, t33 and t34), but the
simulator's own run time, and every routed DEF and GDS is the same bytes as
the working build's. Every project check of ``make checks-1067-lp``, ``make
checks-1200-lp`` and ``make checks-x2`` passed, each bad input failing for
its own reason, among them the dated GDS of each ``make handoff-verify``,
release 2.1's engine report given to release 1.3's top, and the two copies
of release 3.0's engine SDC (one byte changed, two lines swapped) that the
byte comparison must fail.

Kept releases
-------------

``make signoff-1067`` ended with code 2 in 37.7 minutes, on release 1.2's
changed top alone, whose 'tool:' drop row fails under ``--release`` (runs
e31 and t45):

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_eco (not signed off): 30 passed; failed: ir; not applicable: lock, antenna, rebuilt
   drop/VDD 2.5586 % (at most 1), 17.9 mV at u_engine3; drop/VSS 2.5631 %, 17.9 mV at u_engine2
   HANDOFF VERIFY PASS: 11 views in build/handoff_1_2/ldpc_engine equal to runs/handoff/1.2/ldpc_engine.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff_1_2/ldpc_top equal to runs/handoff/1.2/ldpc_top.txt
   build/ldpc_engine/final.def: OK   build/ldpc_top/final.def: OK   build/ldpc_top_eco/final.def: OK

The row ``ldpc_top_eco:ir`` was so tried again with signoff 1.6d and reads
as before. Every figure of e31 and t45 equals that of the working build's
run of the same level, and every DEF and GDS of the engine, release 1.1's top and the
changed top is the same bytes.

``make signoff-1200`` then rebuilt release 2.0 to the same routed DEFs in
the same clone (runs e32 and t46): the engine SIGNOFF PASS, the top SIGNOFF
FAIL on its 'tool:' row alone, at 2.87% and 2.88%, every figure equal to
the working build's runs. Its hand-off views did not equal the first
manifests of release 2.0 on the two GDS files:

.. code-block:: text

   HANDOFF VERIFY FAIL: build/handoff_2_0/ldpc_engine/ldpc_engine.gds: SHA-256 633d6366a8a562e9... (25059260 bytes) is not the manifest's 754b13beeb76a98d...
   HANDOFF VERIFY FAIL: build/handoff_2_0/ldpc_top/ldpc_top.gds: SHA-256 97959f6f6c32bbe8... (57608760 bytes) is not the manifest's 4cc21ab82c7db35b...

Those manifests had been written from the working build, whose release 2.0
GDS files were streamed before the stream took its fixed date, so they held
the date of their run; the sizes and every other view agreed. The working
build's two GDS files were streamed again, and equalled the clean ones, and
the manifests were written again from the clean checkout (commit 1082320).
``make signoff-1200`` ran once more in a third clean clone of that commit,
in 36.2 minutes (runs e33 and t47), and ended on the top's 'tool:' row
alone, with the same DEFs and GDS and every figure as e32 and t46:

.. code-block:: text

   SIGNOFF PASS ldpc_engine_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL ldpc_top_1200 (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt
   HANDOFF VERIFY PASS: 11 views in build/handoff_2_0/ldpc_engine equal to runs/handoff/2.0/ldpc_engine.txt
   HANDOFF VERIFY PASS: 11 views in build/handoff_2_0/ldpc_top equal to runs/handoff/2.0/ldpc_top.txt
   build/ldpc_engine_1200/final.def: OK   build/ldpc_top_1200/final.def: OK

The row ``ldpc_top_1200:ir`` was so tried again too and reads as before.

Noticed
-------

- A partial run ``signoff run signoff/ldpc_top.toml --only ir`` on release
  1.1's top, as a retry of the row ``ldpc_top:ir``, read 0.32% and 0.55%
  and passed, with the note "nothing fails under the pending row". Its
  script gives the four engines 0 W: without the power check the command
  takes no engine power, so that reading leaves out the engines' current
  and is no retry. The whole runs take each engine's power from its run
  and read 2.56% at the engine nodes, as t45 shows. The row stays.
- ``make`` given both kept targets stops at the first that fails; each is
  run on its own.

CI
--

``.ci/run``, each time on a new clone with only PATH and an empty HOME
(``build/ci/summary.txt``):

- commit 6e0564f, beside both clean runs: 18 steps passed in 19.3 minutes;
  release 1.3's lock and design checks took 12 s, and the gating check
  with its five bad inputs 119 s;
- commit 533e7ee, on an otherwise idle machine: 18 steps passed in 22.1
  minutes, over the aim of 20. Each sign-off step ran slower than in
  record c07's idle run (``signoff-engine`` 267 s against 201 s,
  ``signoff-eco`` 473 s against 380 s), and the gating step, with its two
  new bad inputs and the register gates, took 123 s against 50 s;
- ``make ci THREADS=8`` on commit 533e7ee: 16.4 minutes. CI now pins its
  steps at eight threads (commit ef82639);
- commit ef82639: 18 steps passed in 13.7 minutes.

Later commits change only documents and run records.
