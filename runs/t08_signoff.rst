Whole sign-off of both levels on the changed collector (e07, t08)
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the sources of commit a37a1e0
in 54 minutes: the engine's layout, its whole run e07, the top's layout with
the changed collector and the RAMs' early hold derate, its whole run t08,
the top flow's drop estimate and the project's own checks. Both runs wrote
their figures to ``runs/signoff.csv``, which is why their ``record`` checks
are not applicable.

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1285 s
           fail drop/VSS: 2.5576 % (at most 1), 17.9 mV at u_engine2 (288.318, 158.723) [open: tool: ...]
   SIGNOFF OPEN ldpc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS build/ldpc_top/final.v build/ldpc_engine/final.v
   RESET X PASS top
   FLAT TIMING PASS slow
   FLAT TIMING PASS fast
   TARGETS PASS
   MACRO POWER PASS

The engine's layout did not change, and its figures equal e05's except for
the bench's six-pass latency and the workload's timing. At the top the
collector lost a register stage and hold repair rebuilt its buffers around
the new RAM hold derate.

.. list-table::
   :header-rows: 1

   * - figure
     - e05 / t04
     - e07 / t08
   * - verdict, engine / top
     - PASS / OPEN (mutants, levels, ir)
     - PASS / OPEN (ir)
   * - six-pass codeword latency, cycles
     - 5,102
     - 5,097
   * - top setup, SS
     - +55.7 ps (``cd_ready``)
     - +93.0 ps (``cd_ready``)
   * - top hold, FF
     - +16.8 ps
     - +14.3 ps (``scan_in[23]``)
   * - engine setup / hold
     - +75.9 / +15.2 ps
     - +75.9 / +15.2 ps
   * - flat timing, SS setup / FF hold
     - +59.6 / +12.1 ps
     - +70.3 / +14.2 ps
   * - top mutants, all / control
     - 29 of 30 / 18 of 20 (commit 8c995e2)
     - 29 of 30 / 19 of 20
   * - top cells of its own, synthesized / placed
     - 4,937 / 8,777
     - 4,905 / 8,598
   * - top IR drop VDD / VSS, command
     - 2.55% / 2.56%
     - 2.55% / 2.56%
   * - top IR drop VDD / VSS, own estimate
     - 0.49% / 0.50%
     - 0.49% / 0.50%
   * - block power on the workload (estimate)
     - 275.8 mW
     - 275.8 mW

The top's IR check stays open as a fault of the command: its map still puts
the worst drop on the one node of each engine (``u_engine2`` and
``u_engine3``), and the analysis is otherwise as diagnosed in records t03
and t05. By the command's own figures the two levels sum to 3.45% on VDD
and 3.41% on VSS, over the 3% a rail. The top flow's estimate gives 1.38%
and 1.35%.

Not run: the ``--release`` bars (record r01), and the hand-off views, which
``make signoff`` does not build.
