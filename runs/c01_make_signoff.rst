make signoff from a clean checkout (e06, t07, e08, t09)
=======================================================

``make signoff`` ran twice as a new user would run it: main cloned into a
new folder, build/ linked to an empty folder under /var/cache, an empty
HOME, PATH holding only the system folders, and the fixed thread count of
``tools/tools.mk`` (4). Each run built both levels from the RTL, made the
whole sign-off runs of the engine and then the top, the top flow's drop
estimate and the project's own checks.

.. list-table::
   :header-rows: 1

   * - commit
     - wall time
     - engine
     - top
     - own checks
   * - 7b865dd (new limits, collector before the change)
     - 52 min (3,126 s)
     - e06, SIGNOFF PASS, 30 passed
     - t07, SIGNOFF FAIL: goals (latency 5,102, at most 5,097); ir open
     - all passed
   * - bdfd2f0 (the sources of e07 and t08 and their recorded figures)
     - 48.5 min (2,911 s)
     - e08, SIGNOFF PASS, 30 passed
     - t09, SIGNOFF OPEN: ir open, 29 passed
     - all passed

No step was missing and no input came from an earlier build. Neither run
changed a committed file: the ``[power]`` table that the top's layout
writes into ``signoff/`` came out identical. The first run reproduced every
figure that the README then gave (t04: setup +55.7 ps, hold +16.8 ps, block
power 275.8 mW, 0.90% and 2.56% drop), and failed only on the six-pass
latency that the new limits hold exactly, as expected before the collector
change. The second run reproduced every figure of runs e07 and t08 exactly,
the simulation's wall time aside, so its ``record`` checks passed against
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN ldpc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS build/ldpc_top/final.v build/ldpc_engine/final.v
   RESET X PASS top
   FLAT TIMING PASS slow
   FLAT TIMING PASS fast
   TARGETS PASS
   MACRO POWER PASS

.. list-table:: The second run beside the README
   :header-rows: 1

   * - figure
     - README (e07, t08)
     - clean checkout (e08, t09)
   * - setup, engine / top / flat
     - +75.9 / +93.0 / +70.3 ps
     - +75.9 / +93.0 / +70.3 ps
   * - hold, engine / top / flat
     - +15.2 / +14.3 / +14.2 ps
     - +15.2 / +14.3 / +14.2 ps
   * - IR drop, engine, VDD / VSS
     - 0.90% / 0.86%
     - 0.90% / 0.86%
   * - IR drop, top, command / estimate
     - 2.55% / 2.56%, 0.49% / 0.50%
     - 2.55% / 2.56%, 0.49% / 0.50%
   * - six-pass latency, pass, interval
     - 5,097, 580, 870.5
     - 5,097, 580, 870.5
   * - mutants, engine / top
     - 90% and 95% / 97% and 95%
     - 90% and 95% / 97% and 95%
   * - cells synthesized, engine / top
     - 10,646 / 4,905
     - 10,646 / 4,905

``make signoff`` does not build the hand-off views; ``make handoff`` built
them from the same layouts in a separate call (3.8 minutes).
