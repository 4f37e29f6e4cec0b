Collector latency and the top's new layout (t06)
================================================

Run t06 decided the one RTL change after freeze. The whole runs e05 and
t04 read ``bench_codeword_latency_cycles`` 5,102 against the
specification's 5,097, which the top's limits now hold exactly. The change
is in the collector alone (commit 52995e3), and the top was laid out again
with it and with the RAMs' early hold derate (commit 9638151). The engine's
RTL and layout did not change.

Cause
-----

A grant on ``ul_ready`` reaches the engine's pin register at the next edge,
the engine's ``ul_valid`` register one edge later and the collector's pin
registers at the third. The collector counted the grants of the last five
cycles as still in flight, although the two oldest had already arrived as
beats and were counted again, so ``ul_ready`` fell two beats early at the end
of every codeword. The last two beats were granted again once the window had
drained, 4 cycles late. A fifth cycle lay in a register that passed a full
slot and its descriptor to the reader one cycle after the last beat. The
specification's latency table had given that cycle to the write register
ahead of the output bank registers, which is on the write path only and
stays.

Fix
---

The window now holds the grants of the last three cycles, and the slot is
full, with its descriptor, at the edge after the last beat. The bench judges
every isolated codeword of its ``passes`` run against 580\ *P* + 1,106 cycles
to the first ``cd_`` beat and 580\ *P* + 1,617 to the last, and decodes a
codeword at pass limits of 1 to 15 with thresholds that flip nothing. A new
assertion in the collector, ``a_unload_closed``, fails if any engine's beat
reaches the pin registers within three cycles of a codeword's last beat,
while that beat goes to the output RAM. It is active in every bench run,
including both ``backpressure`` runs, whose random ``cd_ready`` stalls and
13,000-cycle hold keep both output slots full. The assertion sits in the
RTL beside the collector's other protocol checks, since the sign-off
command also runs the bench on flattened netlists, where the collector's
signals have no names.

.. list-table:: Latency, six passes, cycles from the last ``rd_`` beat
   :header-rows: 1

   * - figure
     - specified
     - before (e05, t04)
     - after (bench of commit 58c1454)
   * - first ``cd_`` beat
     - 4,586
     - 4,591
     - 4,586
   * - last ``cd_`` beat
     - 5,097
     - 5,102
     - 5,097
   * - pass
     - 580
     - 580
     - 580
   * - codeword interval, six-pass workload
     - 870.5
     - 870.5
     - 870.5

The judged checks were seen to fail on bad inputs, each a copy of the
collector built with the bench of commit 58c1454 in Verilator:

.. code-block:: text

   collector of commit 8c995e2, +test=passes:
   error at 2695.281 ns, core cycle 2877: codeword 0 of 1 passes: first cd_ beat after 1691 cycles, specified 1686
   error at 8075.535 ns, core cycle 8619: codeword 1 of 6 passes: last cd_ beat after 5102 cycles, specified 5097

   window of two grants, +test=backpressure +seed=1:
   [25517000] %Error: ldpc_collector.sv:402: Assertion failed in ldpc_tb.dut.u_collector.a_granted_beat

   window of two grants, a_granted_beat removed, +test=backpressure +seed=1:
   [25517000] %Error: ldpc_collector.sv:405: Assertion failed in ldpc_tb.dut.u_collector.a_unload_closed

With one grant too few in the window the collector grants a 513th beat,
which arrives in the cycle after the last one. Both assertions catch it in
that cycle, and the simulator stops at the first, so the second copy
removes ``a_granted_beat`` to show ``a_unload_closed`` failing on its own.

The sign-off command's mutant check on the new RTL (``--only mutants``,
seed of the project's configuration) passed: the survivors are #17 and #105,
the same as on commit 8c995e2 and explained in record e05.

Placement and routing
---------------------

The collector's paths at placement (slow corner, ideal clocks, func mode)
have at least 83.3 ps of setup slack, the worst from ``cd_ready`` to the
output buffer's read pointer. The placed top's worst path is the end of
scan chain 22 at ``scan_out[22]``, -45.7 ps, within the 5% bound of 46.9 ps
and met once routed.

.. list-table:: The top's flow report, routed
   :header-rows: 1

   * - figure
     - t04 layout
     - t06 layout
   * - setup, slow
     - +55.7 ps
     - +94.7 ps
   * - hold, slow / fast
     - +30.2 / +16.8 ps
     - +40.6 / +14.9 ps
   * - hold, fast, RAM inputs with the early derate
     - +12.1 ps (sign-off command on the t04 layout)
     - see the whole run

The sign-off figures of this layout are in the whole runs that follow it.
