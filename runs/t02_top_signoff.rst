Top sign-off (t02)
==================

The first whole sign-off run of ``ldpc_top`` ran on the routed top of
commit 45fa20b with the engine of run e04 (31.6 minutes at four cores).
Twenty-five checks passed, among them slack in both modes at SS and FF,
clocks, crossings, gate-level simulation from four starts, routing, DRC
and LVS. Two failed and two are open.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": csr_addr[0], csr_addr[1], csr_wdata[16], ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.4991 % (at most 1), 24.5 mV at u_engine1 (134.958, 52.433)
           fail drop/VSS: 3.3626 % (at most 1), 23.5 mV at u_engine3 (288.318, 52.817)
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   OPEN  levels       0 of 1 items passed
           fail ldpc_engine: build/signoff/ldpc_engine/report.json says OPEN
   SIGNOFF FAIL ldpc_top (not signed off): 25 passed; failed: structure, ir; open: mutants, levels

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack
     - +113.0 ps / +9.2 ps
   * - core_clk latency, skew, port skew
     - 344 ps, 49 ps, 30.4 ps
   * - power on the six-pass workload
     - 275.9 mW (estimate: macro power is the typical-only Liberty's)
   * - die
     - 423.36 by 211.68 um (89,617 um2)
   * - cells of all levels
     - 47,488 logic cells (synthesis), 8,619 placed at the top

Causes and fixes
----------------

The unread inputs are the byte-select bits of the word-addressed register
port and the upper half of the write data, which no writable register
stores. The interface specification states both, and the configuration
now lists them under ``[[allow]]`` with that reason.

The four worst IR nodes are the four engine instances' terminals at the
same place in each copy, 24.5 mV below the supply, while the top's own
cells and RAMs stay within about 0.5%. The next record gives the analysis
of that figure.

``levels`` stays open while the engine's own run is open on its mutant
score.
