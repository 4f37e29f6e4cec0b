Failure flag as a metal-only change of the top (t13, t14)
==========================================================

Release 1.2 adds STATUS bit 2, the failure flag, to the routed top of
release 1.1 without a new cell. The RTL and bench changes are the patches
``eco/failure_flag/rtl.patch`` and ``tb.patch``, and the layout change is
the netlist patch ``eco/failure_flag/netlist.eco``, applied by the stages
``eco_connect``, ``eco_route`` and ``final`` to ``build/ldpc_top/final.odb``
of release 1.1 (specification, Metal-only changes). The change's
configuration is ``signoff/ldpc_top_eco.toml``. Run t13 was its first whole
run, before the bench patch existed. Run t14 ran on the same layout with the
bench patch and ``SIGNOFF_FLAGS=--record``. The engine is release 1.1's
(run e09), and the project's own checks and the drop estimate ran on the
same layouts with ``make checks-eco`` and ``make ir-eco``.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 538 s
           fail run/test=passes: BENCH FAIL after 10 errors, after: read 2 codewords of set fail
   SIGNOFF FAIL ldpc_top_eco (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, ir, goals, record
   PASS  frozen       16 of 16 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  rtl          6 of 6 items passed, 393 s
   OPEN  ir           0 of 2 items passed, 649 s
           fail drop/VDD: 2.5586 % (at most 1), 17.9 mV at u_engine3 (288.318, 52.433) [open: tool: ...]
   SIGNOFF OPEN ldpc_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS build/ldpc_top_eco/final.v build/ldpc_engine/final.v
     spare_registers_flop_0 on chain 23 after u_registers.csr_rdata[7]$_SDFF_PP0_ and before u_registers.csr_rdata[8]$_SDFF_PP0_
     chain 23:  240 flops; simulated length 240, in phase, 0 wrong bits
   RESET X PASS top
   FLAT TIMING PASS (func and shift, slow and fast)
   SPARES PASS (ldpc_top, the change's six spares accepted)
   TARGETS PASS
   MACRO POWER PASS

The first two lines are from t13, the rest from t14 and the checks on it.

t13 failed its bench, coverage, mutants and gatesim checks on the run
``passes``, whose STATUS reads after failed codewords still expected bit 2
at 0: the bench patch that models the flag came after it. Its layout checks
passed, and t14 on the same layout with the bench patch passed every check
but the IR drop, which stands open under its own 'tool:' row
(``ldpc_top_eco:ir``), since the change keeps the grid and the command
joins each engine as for release 1.1. The own estimate reads 0.49% and
0.67% on the changed top, as on release 1.1.

The first mapping tapped the next value of ``csr_rdata[2]`` at its flop's D
and chained the flag between ``csr_rdata[8]`` and ``csr_rdata[5]``. Both
moved a pin off a net whose wires reached M6 and M7, and a net that loses a
pin is routed again, so M6, M7 and their vias would have changed. Routed
with every layer, the router also chose M6 and M7 for two new nets. The
patch now masks the term ``_03156_`` ahead of the NAND2 that forms the next
value, whose net lies on M1 and M2, chains the flag after ``csr_rdata[7]``,
whose net ends on M4, and leaves the wires of nets that only gain a pin in
place. The change is global-routed on M2 to M5. The detailed router takes
every signal layer, since it counts the old wires above its highest layer as
faults (52,273 of them with M4 as the highest), and it kept to the global
route. No other net's wiring moved.

What the change touched, from ``make eco-report`` against release 1.1:

.. code-block:: text

   cells added 0, removed 0, moved 0, resized 0
   spares used (6): spare_c16_nor2_0, spare_registers_flop_0, spare_registers_inverter_0, spare_registers_aoi21_0, spare_registers_nor2_0, spare_c16_mux2_0
   nets changed (17):
     _00008_                  rerouted     3 -> 3            2       25     28
     _01812_                  extended     3 -> 4           10        0     12
     _03133_                  extended     3 -> 5           10        1     21
     _03156_                  rerouted     2 -> 3            1        2     12
     csr_rdata_2_term         new          0 -> 2            0        0     11
     failure_event            new          0 -> 2            0        0     15
     failure_hold_n           new          0 -> 2            0        0      7
     failure_seen             new          0 -> 2            0        0      7
     failure_seen_n           new          0 -> 4            0        0     28
     failure_seen_next        new          0 -> 2            0        0      5
     net1755                  extended    12 -> 13          49        1      8
     net1849                  extended     3 -> 4           31        1      9
     net436                   extended     9 -> 10          64        0      8
     spare_c16_low_0          rerouted    17 -> 12          34       22      7
     spare_c16_low_1          rerouted     6 -> 5           16        8      1
     spare_registers_low_0    rerouted    17 -> 11          13       27     18
     spare_registers_low_1    rerouted     6 -> 3            2       27     10
   masks changed: M1 (-19 +26), V1 (-19 +26), M2 (-78 +118), V2 (-25 +45), M3 (-55 +107), V3 (-8 +22), M4 (-13 +44), V4 (-0 +7), M5 (-1 +12)
   masks held: V0, V5, M6, V6, M7, V7, M8, V8, M9, V9

The columns are the pins before and after, and the routing statements kept,
removed and added. The tie nets lose the pins of the used spares. An
extended net loses one statement where the router split a segment at the new
branch. M1 changes only by the landing pads of new V1 vias. The sign-off
command's frozen check agrees: 0 changes in base layers, placement, clock
tree, ports, pins, pin order, outline and in each of V5 to V9 and M6 to M9,
with ``nets_rerouted`` = 17.

.. figure:: images/eco_change.png

   The change's window (30 to 70 um by 0 to 60 um from the die's lower left
   corner), drawn by ``flow/eco_image.py``: shapes that differ from release
   1.1 bright, on M1 (white), M2 (blue), M3 (green), M4 (red) and M5
   (orange), the rest dim, and the six spares framed.

Slack of the new paths in t14, from the sign-off command's timing of every
endpoint in the functional mode (shift is the same with 6 ns more setup):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup SS, t11
     - setup SS, t14
     - hold FF, t11
     - hold FF, t14
   * - flag D (``spare_registers_flop_0``), from ``csr_addr[9]`` through the
       STATUS decode
     - spare
     - +1,457.9 ps
     - spare
     - +56.5 ps (its own QN)
   * - ``csr_rdata[2]`` port register D
     - +1,269.4 ps
     - +1,269.2 ps
     - +63.2 ps
     - +64.1 ps (from the flag)
   * - flag SI, from ``csr_rdata[7]``
     - spare
     - +3,807.4 ps
     - spare
     - +22.7 ps
   * - ``csr_rdata[8]`` SI, from ``csr_rdata[7]`` in t11, from the flag in t14
     - +3,814.9 ps
     - +3,823.2 ps
     - +20.0 ps
     - +30.2 ps

At the slow corner the flag's hold is +131.5 ps and ``csr_rdata[2]``'s
+136.6 ps (t11: +129.7 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - t11 (release 1.1)
     - t14 (release 1.2)
   * - verdict
     - OPEN (ir)
     - OPEN (ir)
   * - setup / hold, worst
     - +65.6 / +15.0 ps
     - +65.6 / +15.0 ps
   * - synthesized cells (patched RTL in t14)
     - 4,913
     - 4,948
   * - placed cells
     - 8,948
     - 8,948
   * - timed endpoints
     - 11,647
     - 11,652
   * - wire length
     - 166,616 um
     - 166,757 um
   * - wire capacitance, SS
     - 23.763 pF
     - 23.781 pF
   * - power on the workload, typical corner
     - 276.42 mW
     - 276.42 mW
   * - IR drop by the command, VDD / VSS
     - 2.56% / 2.56%
     - 2.56% / 2.56%
   * - IR drop, own estimate, VDD / VSS
     - 0.49% / 0.67%
     - 0.49% / 0.67%
   * - flat timing, func SS setup / FF hold
     - +37.7 / +14.2 ps
     - +37.7 / +14.2 ps
   * - flat timing, shift SS setup / FF hold
     - +361.3 / +14.2 ps
     - +361.3 / +14.2 ps
   * - coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
   * - mutants, all and control
     - 97% / 95%
     - 97% / 95% (the same two survivors)

The patched bench puts its new cases inside the runs ``framing``,
``core_reset`` and ``reg_reset``, because the command takes at most twelve
runs and the bench has twelve. None of the 50 drawn mutants landed in the
flag's logic, so hand-edited copies of the patched register block were run
against the bench, each outside the repository, and each failed it: a read
winning over a failure counted at its edge, the flag cleared by a core
reset, by a write or by any read, set by framing errors alone or by a held
result, never reset, and no flag at all. Two limits of the bench stay. It
accepts either value of the flag in a read taken within 24 ns of a failed
codeword's last ``cd_`` beat, since the flag is set 12 to 16 ns after that
beat. It cannot tell from the ports whether a failure was counted at the
very edge of a read while the flag was already set. The release 1.1
configuration's own bench still passes on the frozen ``tb/``.

Not checked: the gate-level bench on the changed layout runs through the
command's gatesim check only, and the spare check's bad inputs are made
from the changed DEF in copies, not from a second layout.
