Top of the 1,200 MHz grade (t17)
================================

Run t17 is the first whole sign-off run of ``signoff/ldpc_top_1200.toml``,
on the grade's top laid out around the views of the signed-off grade engine
(run e13), with the signal pins of release 1.x and the ``cd_ready`` cone on
faster cells (record t16). It ran with ``--record``. Every check passed but
``ir``, for the cause that release 1.x's top has, and the run ended SIGNOFF
FAIL because the pending row ``ldpc_top_1200:ir`` was written while it ran.
With the row the same failure is open.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  levels       ldpc_engine: build/signoff/ldpc_engine_1200/report.json says PASS
   PASS  faults       7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.8736 % (at most 1), 20.1 mV at u_engine3 (288.318, 52.433)
           fail drop/VSS: 2.8787 % (at most 1), 20.2 mV at u_engine2 (288.318, 158.723)
   SIGNOFF FAIL ldpc_top_1200 (not signed off): 29 passed; failed: ir

Pins
----

A first whole run on the layout of record t16 was stopped when the hand-off
comparison found 219 of the top's 275 signal pins away from release 1.x's
places. The top's floorplan places its pins by the netlist's connections,
and the grade's netlist differs, so the grade's floorplan now gives every
pin the layer, shape, place and status of release 1.x's floorplan
(``flow/ldpc_top/grade_pins.tcl``). The routed top's PINS section and its
abstract are then the same as release 1.2's, byte for byte
(``make handoff-grade-compare``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (t14, 937 ps)
     - release 2.0 (t17, 833 ps)
   * - setup slack, slow corner
     - +65.6 ps
     - +34.8 ps, ``cd_ready`` to the output gate's enable
   * - hold slack, fast corner
     - +15.0 ps
     - +4.5 ps, ``cd_ready`` to ``u_core_crossing.result_pending``
   * - ``cd_`` outputs, setup at the slow corner
     - 
     - +74.5 ps
   * - port skew (bar 5% of the period)
     - 
     - 20.5 ps (41.65)
   * - synthesized cells
     - 4,948 (the patched RTL's synthesis)
     - 4,938
   * - power on the workload, typical corner (estimate)
     - 276.4 mW
     - 310.5 mW
   * - static IR drop by the command, VDD / VSS (estimate)
     - 2.56% / 2.56%
     - 2.87% / 2.88%
   * - own IR estimate, ``make ir-top-1200`` (estimate)
     - 0.49% / 0.67%
     - 0.54% / 0.56%
   * - mutants caught, all / control
     - 97% / 95%
     - 97% / 95%
   * - flat timing at 833 ps, ``make checks-1200``
     - 
     - setup +34.9 ps at SS, hold +4.5 ps at FF; shift +373.3 / +4.5 ps

The least hold slack is the ``cd_ready`` input into the result handshake's
pending register, whose cone the Vt hook moved to LVT and SLVT after global
routing; the hook keeps the flow's estimate of fast-corner hold at 10 ps or
more, and sign-off reads 4.5 ps on the extracted layout. ``make checks-1200``
passes: scan shift through all 24 chains with 132 spare flops off them, the
four-state reset simulation of the grade's patched RTL, flat timing in both
modes at SS and FF, the floorplan and target checks (SLVT 6.1% of the chip's
instances), macro power (lowest RAM 3.371 mW, register file 6.591 mW) and
the spare lists of both levels (engine 224 cells in 14 clusters, top 180 in
20).

Open
----

``ldpc_top_1200:ir`` stays listed as a fault of the command: it joins each
engine's whole current, 68.6 mW at 833 ps, at one node. With the own
estimate the engine and the top sum to 1.55% and 1.52%, under 3% a rail.
