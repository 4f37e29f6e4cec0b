Faults of the failure flag (f01)
================================

None of the 50 mutants that sign-off draws reaches the failure flag, which
exists only in release 1.2's patch of the register block. Seven faults of
the flag are therefore planted by hand, each a patch of
``eco/failure_flag/rtl.patch`` in ``tests/cases/failure_flag_*.patch`` that
remakes the patched copy, listed under ``[[fault]]`` in
``signoff/ldpc_top_eco.toml`` (release 1.2, 937 ps) and in
``signoff/ldpc_top_1200.toml`` (release 2.0, 833 ps). Each must fail the
bench. ``signoff run ... --only faults`` caught all seven in both
configurations, with the bench of release 1.2 (``tb/ldpc_tb.sv`` and
``eco/failure_flag/tb.patch``).

.. list-table::
   :header-rows: 1

   * - fault
     - caught by (both configurations)
   * - the flag cleared by a write instead of a read
     - ``test=passes``
   * - a failure counted at the edge of a read lost
     - ``test=framing,seed=1``
   * - the flag cleared by a core reset alone
     - ``test=core_reset,seed=1``
   * - the flag set by every counted codeword
     - ``test=workload``
   * - a read returning the flag after its own clearing
     - ``test=passes``
   * - a read returning the flag as the read before left it
     - ``test=passes``
   * - the flag cleared by a read of any register
     - ``test=framing,seed=1``

.. code-block:: text

   ldpc_top_eco:  PASS  faults       7 of 7 items passed, 356 s
   ldpc_top_1200: PASS  faults       7 of 7 items passed, 272 s

``--record`` writes no figure for this check, so ``runs/signoff.csv`` holds
nothing of these runs. The whole runs of both configurations repeat the
check, which adds about five minutes to each.
