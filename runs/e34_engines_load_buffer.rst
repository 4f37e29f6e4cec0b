Engines of releases 1.3 and 2.1 with the six-word load buffer (e34, e35)
=========================================================================

The engines of release 1.3 (937 ps) and release 2.1 (833 ps) are laid out
again from sources mended by ``patches/load_buffer_and_status`` (design of
commit ee23e89). Patch 0002 replaces the engine's load pin register and
four-word buffer with six words written straight from the ``ld_`` pins, and
``ld_ready`` stays high while at most three words will be held after the
edge. The engine gains 65 flops. Patch 0001 changes the register crossing at
the top and leaves the engine alone. Outlines, pins, macro places, grid and
stages are those of e28 (release 1.3) and e16 (release 2.1), with one
change: the scan stitch keeps the flops of each buffer word together
(``flow/scan_stitch_grouped.tcl``). The layouts come from ``make
engine-1067-lp`` and ``make engine-1200-lp``, and the whole runs from
``make signoff-engine-1067-lp-run`` (e34) and ``make
signoff-engine-1200-lp-run`` (e35), each with ``SIGNOFF_FLAGS=--record``.

Trials at routing
-----------------

Each trial was routed by the flow and judged by the project's floorplan
check. The routed target is 56% +-1 point of utilization without spares.

.. list-table:: Engine trials, routed by the flow
   :header-rows: 1
   :widths: 10 36 12 12 12 18

   * - run
     - load buffer and scan order
     - placed
     - routed
     - hold buffers
     - verdict
   * - e34a
     - 8 words behind the pin register, ready while at most 3 are held, release 1.3
     - 54.4%
     - 59.7%
     - not counted
     - fails
   * - e34b
     - 7 words from the pins, ready while at most 4 are held, release 1.3
     - 52.9%
     - 56.5%
     - not counted
     - passes
   * - e35b
     - as e34b, release 2.1
     - 52.7%
     - 57.1%
     - not counted
     - fails
   * - e34c
     - 6 words from the pins, ready while at most 3 are held, scan order by location, release 1.3
     - 52.1%
     - 57.1%
     - 1,891 (326 on load word scan inputs)
     - fails
   * - e35c
     - as e34c, release 2.1
     - 52.1%
     - 58.1%
     - 2,404 (305 on load word scan inputs)
     - fails
   * - e34d
     - as e34c, each buffer word's flops chained together, release 1.3
     - 52.1%
     - 55.6%
     - 1,193
     - passes, kept
   * - e35d
     - as e35c, each buffer word's flops chained together, release 2.1
     - 52.1%
     - 56.3%
     - 1,237
     - passes, kept

The RTL of e34a, e34b and e35b was not committed. Trial b met the target in
release 1.3 but not in release 2.1, and both releases take the same patch.
Release 1.3's engine at 4 and 8 threads gave the same routed figures.

Cause and fix
-------------

Each of the six load words and two unload words has a clock gate of its
own. Stitched by location alone, a chain stepped from one word's gated
branch to another's at nearly every flop of the buffers. The shift path from
one flop's output to the next one's scan input is short, and the skew
between two branches is enough for a hold miss at the fast corner, so hold
repair put a buffer at most of those steps. Against trials d they cost
1.5 points of routed utilization in release 1.3 and 1.8 in release 2.1.

The stitch now takes a pattern for the buffer words
(``flow/scan_stitch_grouped.tcl``) and places all of a word's flops in the
chain where the chain first meets that word. A chain crosses between
branches once a word, and the hold buffers fell to 1,193 and 1,237. Releases
1.1, 1.2 and 2.0 set no pattern and stitch as before.

Placed and routed checks
------------------------

Release 1.3 (``make placed-check-1067-lp``, then the routed check):

.. code-block:: text

   15938 standard cells and 304 spare and tie cells, 2119.9 and 38.0 um2 over 4067.7 um2 outside macros and halos: utilization 52.1% without spares, 53.1% with them
   highest local density 70.8% in the 10 um window at (85.1, 39.2) um
   FAIL utilization 52.1% without spares, not 50.5% +-1 (placed)
   FAIL local density 70.8% at (85.1, 39.2) um, over 70%
   17180 standard cells and 304 spare and tie cells, 2262.4 and 38.0 um2 over 4067.7 um2 outside macros and halos: utilization 55.6% without spares, 56.6% with them
   18 of 18 macro clock pins each behind a memory gate of its own, the farthest 2.722 um away (limit 3.228 um: halo, 0.5 um clearance, gate width and 2 rows)
   chain scan_in[0]: 691 flops, ends at scan_out[0]
   PASS build/ldpc_engine_lp/final.def

Release 2.1 (``make placed-check-1200-lp``, then the routed check):

.. code-block:: text

   15835 standard cells and 285 spare and tie cells, 2117.5 and 35.6 um2 over 4067.7 um2 outside macros and halos: utilization 52.1% without spares, 52.9% with them
   highest local density 68.7% in the 10 um window at (61.0, 75.9) um
   FAIL utilization 52.1% without spares, not 50.5% +-1 (placed)
   17407 standard cells and 285 spare and tie cells, 2289.5 and 35.6 um2 over 4067.7 um2 outside macros and halos: utilization 56.3% without spares, 57.2% with them
   18 of 18 macro clock pins each behind a memory gate of its own, the farthest 2.955 um away (limit 3.228 um: halo, 0.5 um clearance, gate width and 2 rows)
   chain scan_in[0]: 691 flops, ends at scan_out[0]
   PASS build/ldpc_engine_1200_lp/final.def

Both engines miss the placed forecast, the routed 56% over release 1.0's
growth of 1.11, and release 1.3's engine also misses the local density
limit in the column datapath's window, as e28 did at 71.1%. The make targets
keep and print the placed report and go on, and the routed check binds.

.. list-table:: Worst slack by the flow, setup at the slow corner and hold at the fast one (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - tree
     - global route
     - routed
   * - release 1.3, setup
     - +18.5
     - +33.8
     - +48.8
   * - release 1.3, hold
     - +16.0
     - +16.0
     - +13.6
   * - release 2.1, setup
     - +28.9
     - +33.8
     - +22.9
   * - release 2.1, hold
     - +14.5
     - +16.1
     - +12.7

Sign-off
--------

Release 1.3 (e34):

.. code-block:: text

   slack setup/func/SS   0.056115 ns, u_column.c1_column[0] to u_column.c2_shift[5]
   slack hold/func/FF    0.009843 ns, ld_data[8] to u_load.g_entry[2].data[8]
   clocks port_skew/func/SS/core_clk 0.017114 ns (at most 0.04685)
   ir drop/VDD 0.45657 % (at most 0.65), 3.2 mV at u_column.g_layer[0].u_syndrome.u_macro
   ir drop/VSS 0.43671 % (at most 0.65)
   power total 49.52 mW on the run test=workload, mode func, corner TT
   coverage lines 100 % (284 of 284), branches 100 % (97 of 97)
   mutants 93.333 % (28 of 30), control 95 % (19 of 20)
   record 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ldpc_engine_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 2.1 (e35):

.. code-block:: text

   slack setup/func/SS   0.04087 ns, u_load.u_address.column[3] to u_banks.g_bank[3].u_decision.u_macro/we_in
   slack hold/func/FF    0.012312 ns, u_column.c2_syndrome[27] to u_column.c4_aligned[31]/SI
   clocks port_skew/func/SS/core_clk 0.020769 ns (at most 0.04165)
   ir drop/VDD 0.50971 % (at most 0.65), 3.57 mV at u_column.g_layer[0].u_syndrome.u_macro
   ir drop/VSS 0.48686 % (at most 0.65)
   power total 52.02 mW on the run test=workload, mode func, corner TT
   coverage lines 100 % (284 of 284), branches 100 % (97 of 97)
   mutants 93.333 % (28 of 30), control 95 % (19 of 20)
   record 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ldpc_engine_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 1.3's worst hold at the fast corner now runs from the ``ld_data``
pins into a load word, +9.8 ps against +13.2 ps in e28, because the beats
no longer pass a pin register. Release 2.1's worst setup path runs from the
load address to a decision RAM's write enable. Both engines time 16,130
endpoints against 15,797 before.

The surviving mutants of both runs are numbers 2 and 17, the unload's
``read_pending`` held at 0 and at 1, and control mutant 105, which leaves
the metric gate open in C4 of the syndrome pass (``c4_syndrome_pass`` held
at 0) and changes only power. The gating check's bad input
``tests/cases/gating_metric_syndrome_pass.patch`` makes the same change.

Before and after
----------------

.. list-table:: Engines before and after the mends
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - release 1.3, e28
     - release 1.3, e34
     - release 2.1, e16 and e23
     - release 2.1, e35
   * - load buffer
     - pin register and 4 words
     - 6 words from the pins
     - pin register and 4 words
     - 6 words from the pins
   * - routed utilization without spares
     - 55.1%
     - 55.6%
     - 56.5%
     - 56.3%
   * - placed utilization without spares
     - 51.6%
     - 52.1%
     - not listed
     - 52.1%
   * - hold buffers
     - 1,387
     - 1,193
     - 2,054
     - 1,237
   * - setup at SS / hold at FF by sign-off
     - +63.2 / +13.2 ps
     - +56.1 / +9.8 ps
     - +47.3 / +14.2 ps
     - +40.9 / +12.3 ps
   * - timed endpoints
     - 15,797
     - 16,130
     - 15,797
     - 16,130
   * - drop, VDD / VSS
     - 0.46% / 0.44%
     - 0.46% / 0.44%
     - 0.51% / 0.49%
     - 0.51% / 0.49%
   * - power with the memories' additions (estimate)
     - 49.35 mW
     - 49.52 mW
     - 51.96 mW
     - 52.02 mW
   * - power without additions (estimate)
     - 26.3 mW
     - 26.5 mW
     - 29.6 mW
     - 29.7 mW
   * - mutants, all and in control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Failed or not checked
---------------------

- Both engines miss the placed check's forecast (52.1% against 50.5% +-1),
  and release 1.3's engine also its local density (70.8% against 70%).
  Both stay listed misses, and the routed check binds.
- The first attempt at the whole runs, with ``SIGNOFF_FLAGS="--release
  --record"``, was refused by the sign-off command ("CI and releases compare
  figures with the record; write it in a run of your own"). e34 and e35 ran
  with ``--record`` alone, so the release bars were not applied in them. An
  earlier run of release 1.3's engine without ``--record`` failed its
  ``record`` check alone (16,130 timed endpoints against 15,797 recorded).
- Trials a and b kept no slack figures and their hold buffers were not
  counted.
- The project's checks on these layouts pass (``make checks-1067-lp`` and
  ``make checks-1200-lp``), and with them the power by group, spares, decap
  and macro power of e34 and e35 (26.5 and 29.7 mW without additions, spare
  cells 1.86% and 1.71% of the placed cells, 9,087 and 9,039 decap cells,
  and each RAM raised to its 3 mW floor with 2.303 and 2.233 mW added while
  the register files draw at least 2.965 and 3.318 mW). The hand-off views
  of these layouts are built by ``make handoff`` and ``make handoff
  HANDOFF_RELEASE=2.1``, and their manifests are in ``runs/handoff/1.3``
  and ``runs/handoff/2.1``.
