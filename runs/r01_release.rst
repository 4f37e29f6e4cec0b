Release bars of release 1.0 (r01)
=================================

``signoff run --release`` ran once on each level, on the clean-checkout
build of commit bdfd2f0 that ``make signoff`` had made (record c01), the
engine first. The release bars fail any open item.

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   FAIL  ir           0 of 2 items passed, 904 s
           fail drop/VDD: 2.5531 % (at most 1), 17.9 mV at u_engine3 (288.318, 52.433) [open: tool: ...]
           fail drop/VSS: 2.5576 % (at most 1), 17.9 mV at u_engine2 (288.318, 158.723) [open: tool: ...]
   SIGNOFF FAIL ldpc_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - level
     - wall time
     - verdict
   * - ``ldpc_engine``
     - 13 min (782 s)
     - SIGNOFF PASS under the release bars
   * - ``ldpc_top``
     - 33 min (1,964 s)
     - SIGNOFF FAIL, on the pending row ``ldpc_top:ir`` alone

The top fails as it must while its IR row stays pending. The row is a fault
of the sign-off command (records t03, t05 and t08), so it stays listed with
the project's estimate of 0.49% and 0.50% standing in, and the top is
released as it stands, not signed off. The run's figures equal those of t08
and t09. The checkout of bdfd2f0 still held the earlier wording of the
pending row, which names run t05 alone; the row's key and figures are the
same.
