Engine sign-off (e05)
=====================

The third whole sign-off run of ``ldpc_engine`` ran on the same engine
layout as e04, with the bench and vectors of commit 8c995e2. It ended
SIGNOFF PASS: 29 checks passed and five were not applicable (frozen,
antenna, levels, faults, record).

.. code-block:: text

   PASS  bench        5 of 5 items passed
   PASS  gatesim      4 of 4 items passed
   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - e04
     - e05
   * - mutants caught, all / control
     - 80% / 90%
     - 90% / 95%
   * - setup / hold slack
     - +75.9 / +15.2 ps
     - +75.9 / +15.2 ps
   * - static IR drop, VDD
     - 0.90%
     - 0.90%

Cause and fix
-------------

With the default flip target of 2 the next threshold rarely depended on an
exact histogram count, so a miscounted bit went unseen. Four vector sets
now set the flip target to a count that the model reports in some pass, or
one above the highest count so that an odd floor is taken, and the
generator checks that moving the target by one changes the result. They
choose thresholds 1 to 5 between them. The bench also reads the engines'
idle status while codewords load.

The three engine survivors left change no port value that a legal input
reaches: the unload buffer's busy term and entry write (the collector keeps
``ul_ready`` high within a codeword, so the affected states never occur in
the nine runs that were probed), a received RAM's enable held on (extra
reads that no output uses) and the metric clock gate during the syndrome
pass (the histogram does not count in that pass).

The top's whole run t04 predates this bench and was not repeated; its
``levels`` check was open only because e04 was.
