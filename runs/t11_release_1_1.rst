Whole sign-off of release 1.1 (e09, t10, t11)
=============================================

Release 1.1 adds spare-cell clusters after global placement and decap cells
before detailed routing to both levels, and the flow's timing sessions read
the memories' views marked as macros (record h01). The RTL, bench and
vectors are those of release 1.0. Both levels were rebuilt, the engine run
whole first (e09, 12.9 minutes) and the top after it, each with
``SIGNOFF_FLAGS=--record``. The project's own checks and the top flow's drop
estimate then ran on the same layouts with
``make checks CHECK_ENGINE_SIGNOFF=build/signoff/ldpc_engine CHECK_TOP_SIGNOFF=build/signoff/ldpc_top``
and ``make ir-top``.

.. code-block:: text

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FAIL  slack        33 of 36 items passed, 294 s
           fail hold/shift/SS: -0.052761 ns (at least 0), scan_en to u_collector.unload_data[121]$_DFF_P_/SE; 115 of 6619 endpoints miss
   OPEN  ir           0 of 2 items passed, 491 s
           fail drop/VDD: 2.5586 % (at most 1), 17.9 mV at u_engine3 (288.318, 52.433) [open: tool: ...]
   SIGNOFF OPEN ldpc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SPARES PASS (ldpc_engine, 15 clusters; ldpc_top, 22 clusters)
   SCAN SHIFT PASS build/ldpc_top/final.v build/ldpc_engine/final.v
   FLAT TIMING PASS (func and shift, slow and fast)
   TARGETS PASS
   MACRO POWER PASS

The first lines after the engine's verdict are from run t10, the rest from
t11.

Run t10 failed hold in the shift mode. ``scan_en`` is timed against both
clocks in shift, where both run at 10 ns, and the rebuilt top's ``reg_clk``
tree ended 166 ps before the ``core_clk`` tree (registers' mean 158 ps
against 324 ps at the slow corner). A ``scan_en`` change launched against
``reg_clk`` then reached the east strip's ``core_clk`` registers before
their clock. The flow times ``scan_en`` under the functional periods, where
the clocks have no common period, so its repair never saw these paths. In
release 1.0 the two trees had ended within 8 ps of each other without being
built to. The top's clock-tree stage now puts delay buffers in front of the
``reg_clk`` tree until its registers' mean lies within 30 ps below the
``core_clk`` registers' mean: nine buffers, 320 ps against 325 ps. A slack
run of the rebuilt top passed all 36 items, and t11 ran on it. t10 was
stopped after its slack check, so its other checks are not counted.

.. list-table::
   :header-rows: 1

   * - figure
     - e07 / t08 (release 1.0)
     - e09 / t11 (release 1.1)
   * - verdict, engine / top
     - PASS / OPEN (ir)
     - PASS / OPEN (ir)
   * - engine setup / hold
     - +75.9 / +15.2 ps
     - +44.8 / +14.2 ps
   * - top setup / hold
     - +93.0 / +14.3 ps
     - +65.6 / +15.0 ps
   * - flat timing, functional, SS setup / FF hold
     - +70.3 / +14.2 ps
     - +37.7 / +14.2 ps
   * - flat timing, shift, SS setup / FF hold
     - +282.2 / +14.2 ps
     - +361.3 / +14.2 ps
   * - engine routed cell area (sign-off)
     - 2,172.8 um\ :sup:`2`
     - 2,227.8 um\ :sup:`2`, spares included
   * - top cells, synthesized / placed (sign-off)
     - 4,905 / 8,598
     - 4,913 / 8,948
   * - spare cells, engine / top
     - none
     - 240 in 15 clusters / 198 in 22 clusters
   * - decap cells, engine / top
     - none
     - 8,778 / 77,636
   * - engine clock power
     - 1.562 mW
     - 1.582 mW
   * - power, engine / block
     - 61.0 / 275.8 mW
     - 61.1 / 276.4 mW
   * - top IR drop VDD / VSS, command
     - 2.55% / 2.56%
     - 2.56% / 2.56%
   * - top IR drop VDD / VSS, own estimate
     - 0.49% / 0.50%
     - 0.49% / 0.67%
   * - mutants, engine / top
     - 90%, 95% / 97%, 95%
     - 90%, 95% / 97%, 95%

The engine's worst setup path is the C1 shift computation, as in 1.0, and
lost its margin to the clock tree: its launch register is clocked 30 ps
after its capture register in the rebuilt tree. The top's worst setup path
is still ``cd_ready`` into the result handshake. The top synthesizes to 8
cells more because its synthesis reads the rebuilt engine's timing view.
The estimate's worst VSS point moved from the joints of ``u_engine2`` to a
clock leaf buffer of the east strip.

The top's spare cells come to 2.27% of its placed cells, over the aim of
about 1.5%: its logic lies in strips that run the width of the die, and 22
clusters of the smallest complete set are needed to bring every logic cell
within 25 um of one (worst 22.4 um). The engine's come to 1.65%.

Neither decap cell kind failed a check: drc and lvs pass with 8,778 decap
cells in the engine and 77,636 at the top, and the top's whole run took
31.9 minutes, about as long as t09's. The kit's Liberty has no decap cell, so
the sign-off power holds no decap leakage. ``make decap-summary`` puts it
at 1.50 uW for the block at the typical corner, an estimate from the kit's
device models.

The bench ran inside both whole runs as before. The records that rest on the
RTL alone (t06 and the latency note) were not rerun, since no RTL changed.
