Engine sign-off (e04)
=====================

The whole sign-off run of ``ldpc_engine`` on the layout of commit 45fa20b
(the same engine layout as e03, with the bench's reset and assertion fixes)
ended SIGNOFF OPEN: 28 checks passed, four were not applicable (frozen,
antenna, levels, faults) and one, mutants, is open. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN ldpc_engine (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - e03 (first whole run)
     - e04
   * - setup / hold slack (ps)
     - +75.9 / +15.2
     - +75.9 / +15.2
   * - gate-level bench
     - fails from a random start
     - passes from three random starts and all ones
   * - bench_pass_cycles goal
     - not measured at this level
     - 580 (limit 584)
   * - static IR drop, VDD
     - 0.90%
     - 0.90% (estimate: typical-only macro power)
   * - mutants caught, all / control
     - 24 of 30 / 17 of 20
     - 24 of 30 / 18 of 20

Causes and fixes between the two runs
-------------------------------------

Gate-level runs start from random register states. The collector's own
assertions fired at time 0, before any reset had acted, and the bench
judged the ``cd_`` outputs in the first cycles of the power-on reset,
while the port registers still held random values. The bench now holds
the design's assertions off until its power-on reset has acted, and the
``cd_`` outputs, ``rd_ready`` and ``csr_ack`` are gated by their domain's
synchronized reset after their registers (commit 96df538), as the
interface specification requires.

The engine's bench ran only the workload, which prints no pass length, so
the goal on ``bench_pass_cycles`` could not be judged. The engine's bench
now also runs the pass test.

The committed IR feed points differed from the rebuilt ones by a header
line; the generator now writes that line itself.

Open
----

The mutant survivors sit in the histogram's partial counts, the threshold
floor's low bit, the unload buffer's busy flag and entry write, the enable
of one received RAM and the metric clock-gate enable. With the default flip
target of 2 the next threshold rarely depends on an exact count, so a
miscount goes unseen. Vector sets whose flip target equals a count that
the model reports are the planned answer.
