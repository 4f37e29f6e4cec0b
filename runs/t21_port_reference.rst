Port budgets under the stage's parasitics (t21)
==============================================

The port budgets of both levels count from the register nearest the mean
clock arrival, which the constraints pick when they are read. Release 2.0's
flow read them right after opening each stage's database, so the global
routing stage, its hooks and the final report judged the ports from a
register picked without parasitics. Sign-off reads its parasitics first,
and one corner in each session. ``flow/port_reference.tcl``, for the
stage wrappers of variant ``1200_lp``, makes the flow count from the
registers that sign-off picks. Release 1.2's and 2.0's scripts are
unchanged.

Cause
-----

Two differences, both measured on copies of release 2.0's databases of the
top (``6_groute``, ``final``) and the engine (``9_groute``, ``final``) in
sessions of the router:

- Order. Picked without parasitics, the top's ``core_clk`` register
  (``u_collector.unload_data[10]``) is clocked 20.3 ps after the mean at
  the slow corner and 14.8 ps after it at the fast corner under the global
  routing estimate.
- Corners. With both corners loaded the helper takes the register nearest
  the mean at every corner at once. On the top no register is near both
  means: the best one (``u_dispatcher.input_data[40]``) is 2.8 ps after
  sign-off's slow register and 8.1 ps before its fast one, so the flow read
  input hold at the fast corner 8 ps worse than sign-off and setup 3 ps
  worse.

Reading the parasitics once or once for each corner (``read_spef
-corner``) gave the same slacks, so that is no cause here.

Fix
---

A stage wrapper sources ``flow/port_reference.tcl`` before the stage
script. After each ``estimate_parasitics`` and ``read_spef`` it picks the
registers again, and where a pick has changed it unsets the port delays,
clears the derates and runs again the command that read the constraints,
the stage's own additions included. With two corners loaded, each port delay
counts its ``-max`` side from the register nearest the slow corner's mean
and its ``-min`` side from the one nearest the fast corner's mean, as
sign-off does for setup at the slow and hold at the fast corner. Before the
tree the constraints carry no reference pin and nothing is read again.

Results
-------

The flow's figures are ``grade_ports.tcl`` and, for the engine, the worst
slack of each port group, setup at the slow and hold at the fast corner, in
ps. One corner means a session that loads only that corner and reads the
parasitics before the constraints. Sign-off is run t17 (top) and e13
(engine), whose ``sta.tsv`` names the registers.

.. list-table:: Top, ``core_clk`` registers and ``cd_ready``
   :header-rows: 1

   * - session
     - register, setup / hold side
     - ``cd_ready`` setup, slow
     - ``cd_ready`` hold, fast
   * - global route, release 2.0
     - ``unload_data[10]``, both
     - +8.4
     - +20.6
   * - global route, parasitics first, two corners
     - ``input_data[40]``, both
     - +23.9
     - +1.4
   * - global route, one corner
     - ``write_word[0]`` / ``fetched_fail``
     - +27.1
     - +8.9
   * - global route, with the fix
     - ``write_word[0]`` / ``fetched_fail``
     - +27.1
     - +8.9
   * - routed, release 2.0 final report
     - ``unload_data[10]``, both
     - +30.8
     - +10.9
   * - routed, with the fix
     - ``u_core_reset_sync.stage1`` / ``input_data[19]``
     - +36.1
     - +3.9
   * - routed, with the fix and sign-off's SPEF
     - ``bank_write_data[57]`` / ``input_data[19]``
     - +34.9
     - +4.4
   * - sign-off (t17)
     - ``bank_write_data[57]`` / ``input_data[19]``
     - +34.8
     - +4.5

With the fix every port group of both levels, at global routing and
routed, read the same worst slacks to 0.1 ps as the one-corner sessions
(for example the top's ``csr`` hold 13.5, ``rd_`` inputs hold 18.2 and
``cd_`` outputs setup 52.0 routed, against 8.1, 25.2 and 54.5 in release
2.0's final report). The engine's picks moved from
``u_banks.c2_received[34]`` for both sides to the one-corner registers,
and its ``ul_`` outputs hold at global routing from +46.4 to +43.0 and
``ld_ready`` setup from +122.6 to +123.5. The one exception is
``scan_en``, within 0.4 ps, whose flow-only delay the one-corner
session picks after the derates. With sign-off's SPEF the top's
``core_clk`` and slow ``reg_clk`` registers are sign-off's own. The fast
``reg_clk`` register and both of the engine's differ in name from
sign-off's, and lie within 0.05 ps of them in the router's timing.

.. code-block:: text

   port budgets of core_clk count from u_collector.bank_write_data[57]$_DFF_P_/CLK (max) and u_dispatcher.input_data[19]$_DFF_P_/CLK (min), read again
   port budgets of reg_clk count from u_registers.flip_target[5]$_SDFF_PP0_/CLK (max) and u_registers.flip_target[7]$_SDFF_PP0_/CLK (min), read again
   cd_ready        setup slow      34.9  cd_ready -> u_collector.u_output_gate.u_cell/ENA
   cd_ready        hold  fast       4.4  cd_ready -> u_core_crossing.result_pending$_SDFFE_PP0P_/D

Cost
----

The fix's own time, one check and one read again, was 0.7 to 1.6 s in each
of the sessions above at four threads: the top's routed session took 3.6 s
against 2.7 s, the engine's 4.6 s against 2.7 s. A check that finds the
same registers costs only the latencies of each clock. The calls of
``estimate_parasitics`` in the top's clock tree stage before it reads the
constraints after the tree return at once, since the constraints then
carry no reference pin. Every swap of the Vt hook at global routing costs
one check.

Hold margin
-----------

The hold repair at global routing of release 2.0 left +20.0 ps at the fast
corner, which sign-off read as +4.5 ps on ``cd_ready`` to
``u_core_crossing.result_pending``. Along that path, in ps:

.. list-table::
   :header-rows: 1

   * - step
     - hold, fast
     - change
   * - global route, release 2.0's register
     - +20.6
     -
   * - sign-off's fast register (the fix)
     - +8.9
     - −11.7
   * - extracted by the router
     - +3.9
     - −5.0
   * - sign-off's extraction
     - +4.4
     - +0.5
   * - sign-off's timer (t17)
     - +4.5
     - +0.1

The Vt hook of release 2.0 read the constraints again under the routed
estimate, with both corners' register, and found +1.1 ps before its first
swap. That is under its floor of 10 ps, so it changed no cell
(``reports/6_groute_vt.rpt``). With the fix only the estimate stands
between the flow and sign-off. It was 5.0 ps optimistic on the top's path
and 3.6 ps on the engine's worst hold (+19.8 at global routing, +16.2 at
sign-off in e13).

For variant ``1200_lp`` the hold margin at global routing, for the repair
and the Vt hook's floor alike, is 16 ps. It is 10 ps kept at sign-off, the
floor that record t16 meant for the hook, plus 5.6 ps for the estimate,
the extractions and the timers on the worst port path (5.0 + 0.5 + 0.1),
rounded up. Halving the margin for the hook, as release 2.0 does, would
leave 10 ps at global routing and about 4.5 ps at sign-off, as in t17.

Not checked
-----------

No stage was run with the fix. The sessions read the saved databases and,
at global routing, the saved guides. The hooks' own unset and read, the
repair's response to the new budgets, and the whole-run cost therefore
remain unmeasured. With two corners loaded, hold at the slow corner counts
from the fast corner's register and setup at the fast corner from the slow
one's. On the top at global routing that reads input hold at the slow
corner 13.3 ps better and input setup at the fast corner 10.7 ps better
than sign-off would. Both passed here with room (sign-off's worst slow-corner hold
is +10.7 ps, on the same ``cd_ready`` path), but the slow corner's hold is
then judged by sign-off alone. In a one-corner session with sign-off's SPEF the router
read the top's slow-corner hold into ``result_held[2]`` 4.6 ps worse than
sign-off (+8.7 against +13.3, from the ``AO22x1_ASAP7_75t_SL`` and the
input driver), which was not followed further. The engine's timing views
read their constraints before the SPEF too, outside the stages that this
file serves.
