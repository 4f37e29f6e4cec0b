Top sign-off on the denser grid (t04)
=====================================

The second whole sign-off run of ``ldpc_top`` ran on the layout of commit
9f0c69b, whose M8 and M9 straps are at half the pitch of t02 (see t03),
with the engine of run e04. It ended SIGNOFF OPEN: 26 checks passed and
three are open, each listed in ``signoff/pending``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.5531 % (at most 1), 17.9 mV at u_engine3 (288.318, 52.433) [open: tool: ...]
   OPEN  mutants      1 of 2 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN ldpc_top (not signed off): 26 passed; open: mutants, ir, levels

.. list-table::
   :header-rows: 1

   * - figure
     - t02
     - t04
   * - setup slack, SS (func / shift)
     - +113.0 ps
     - +55.7 / +192.4 ps
   * - hold slack, FF
     - +9.2 ps
     - +16.8 ps
   * - core_clk latency, skew, port skew
     - 344, 49, 30.4 ps
     - 340, 36, 20.2 ps
   * - IR drop VDD / VSS, sign-off analysis
     - 3.50% / 3.36%
     - 2.55% / 2.56%
   * - IR drop VDD / VSS, current at the joints
     - 1.11% / 1.25%
     - 0.49% / 0.50%
   * - structure
     - fails on 18 unread inputs
     - passes, the inputs listed
   * - placed cells at the top
     - 8,619
     - 8,777

The worst setup path in the flow's own report is a ``cd_ready`` port
path, which lost about 50 ps when the denser grid doubled the via stacks.
Its cause was not analysed further, and it still meets timing.

The project's own checks on the same layouts (``make checks``) pass: the
scan shift through all 24 chains of the routed top (16 of 674 flops
through the engines, seven of 230 or 231 and one of 239 at the top),
the four-state reset simulation, flat timing (SS setup +59.6 ps and hold
+30.2 ps, FF setup +222.0 ps and hold +12.1 ps) and the targets report
(SLVT 2.5% of the chip's instances, outline and channels, no 256x128).
