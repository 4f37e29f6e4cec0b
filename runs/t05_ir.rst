IR drop with the macro power floor (t05)
========================================

Run t05 repeats the static drop of both levels on the layouts of t04 (top,
commit 9f0c69b) and e05 (engine, commit 45fa20b), with ``signoff run
--only ir`` of signoff 1.6d and the configurations of commit 931ad55, and
the top flow's own estimate with the scripts of commit 3bf73c8. Every
figure rests on the fake SRAMs' typical-only models and is an estimate.

Cause
-----

The specification counted each 256x64 RAM at the kit's 2.9 mW, below the
requirements' 3 mW, without adding the difference. The top flow's estimate
gave the top's own cells the timer's vectorless activity (35.8 mW in all,
against 31.8 mW on the workload). The row that lists the top's drop as a
fault of the sign-off command had to be tried again with the command's
current version.

Fix
---

Power added to the macros is a committed table in
``scripts/macro_power.py``, each entry a macro kind, the milliwatts added to
every instance and the reason. The scripts that write each level's
``[power]`` table write its entries for the level's own macros as
``macro_mw``, or a comment line when there are none. The table is empty,
because no macro draws less than the requirements' figure on the
workload. The run was made with scripts (commit 931ad55) that took the
shortfall from the level's last sign-off run instead, which made the layout
targets depend on an earlier build. Those scripts were replaced by the
table, and the tables written now differ from the run's only in their
comment lines, so the figures below stand.

After the whole runs, ``make signoff`` calls ``scripts/macro_power.py
check`` on both levels. It fails when the lowest instance of a macro kind,
with the configured addition, is under its floor, and names the addition
needed. It also fails on a table it can't read, on a run without a macro
kind that the level must have, and on a configuration whose ``macro_mw`` is
not the table's.

.. list-table::
   :header-rows: 1

   * - macro
     - floor
     - instances
     - power on the workload
     - added
   * - fakeram_256x64, engine (e05)
     - 3 mW
     - 10
     - 3.018 to 3.067 mW
     - none
   * - fakeregfile_64x64, engine (e05)
     - 2 mW
     - 4
     - 5.874 to 5.879 mW
     - none
   * - fakeram_256x64, top (t04)
     - 3 mW
     - 9
     - 3.012 to 3.059 mW
     - none

The estimate now sets each of the top's cells to its power in the top's
sign-off run, with any ``macro_mw`` added, and stops on a run of another
layout. It was seen to stop on a table with one instance fewer, with a
renamed RAM and with a RAM of another master. Its total is the command's
275.8 mW. ``make signoff`` runs it after the top's run.

Results
-------

.. code-block:: text

   ldpc_engine  PASS  ir  2 of 2 items passed
           drop/VDD: 0.89643 % (at most 2), 6.27 mV at u_column.g_layer[0].u_syndrome.u_macro (50.884, 31.056)
           drop/VSS: 0.85729 % (at most 2), 6 mV at u_column.g_layer[0].u_syndrome.u_macro (50.884, 31.056)
   ldpc_top     OPEN  ir  0 of 2 items passed
           fail drop/VDD: 2.5531 % (at most 1), 17.9 mV at u_engine3 (288.318, 52.433)
           fail drop/VSS: 2.5576 % (at most 1), 17.9 mV at u_engine2 (288.318, 158.723)
   estimate     VDD worst drop 3.40 mV, 0.49% of 0.70 V, u_engine2_joint_162 at (290.7120, 145.6070)
                VSS worst drop 3.48 mV, 0.50% of 0.70 V, u_engine2_joint_399 at (285.6720, 150.6230)

   macro power of ldpc_engine in build/signoff/ldpc_engine/power/instances.tsv, with the additions of signoff/ldpc_engine.power.toml
     fakeram_256x64: 10 instances, lowest 3.018 mW (u_banks.g_bank[2].u_received.u_macro), 0 mW added, floor 3 mW
     fakeregfile_64x64: 4 instances, lowest 5.874 mW (u_column.g_layer[0].u_syndrome.u_macro), 0 mW added, floor 2 mW
   MACRO POWER PASS
   macro power of ldpc_top in build/signoff/ldpc_top/power/instances.tsv, with the additions of signoff/ldpc_top.power.toml
     fakeram_256x64: 9 instances, lowest 3.012 mW (u_collector.g_output[2].u_ram.u_macro), 0 mW added, floor 3 mW
   MACRO POWER PASS

.. list-table::
   :header-rows: 1

   * - figure, VDD / VSS
     - limit
     - before (e05, t04)
     - after (t05)
   * - engine drop, sign-off command
     - 2.0%
     - 0.90% / 0.86%
     - 0.90% / 0.86%
   * - top drop, sign-off command
     - 1.0%
     - 2.55% / 2.56%
     - 2.55% / 2.56%
   * - top drop, own estimate
     - 1.0%
     - 0.49% / 0.50% (vectorless top cells)
     - 0.49% / 0.50% (workload power)
   * - both levels, sign-off command
     - 3%
     - 3.45% / 3.41%
     - 3.45% / 3.41%
   * - both levels, own estimate
     - 3%
     - 1.38% / 1.35%
     - 1.38% / 1.35%

The new maps of both levels are byte for byte those of e05 and t04, whose
report names version 1.6d as well. In the top's current map each engine
still takes its 87 mA a rail through one node at the middles of its M6
pins. The two joint columns beside it carry up to 3.2 mA a joint, 162 to 172
of its 252 joints carry under 0.05 mA (the engine's own run spreads 0.04 to
1.5 mA over all of them), and M6 from the middle to the nearest joint drops
9 to 16 mV, which the engine's own 0.90% already holds. Of 827,591 terminals
only the four engine nodes are over 1.0%, and the top's own cells reach
0.34% on VDD and 0.53% on VSS. The diagnosis of t03 therefore stands, and
the row in ``signoff/pending`` keeps its ``tool:`` reason, now with the
sum of 3.45% and 3.41% over the 3% a rail. The real drop at the top, in
the estimate, is within its share, so no grid change is proposed.

Not checked
-----------

No whole run was made, so ``levels`` and ``record`` were not run on the new
tables. ``rebuilt`` was run alone (``--only rebuilt``) on the engine's
regenerated table and passes. The macro power check was run on the copies
of runs e05 and t04, and on ``tests/cases/macro_power_low.tsv``, a short
table with one RAM at 2.892 mW, on which it fails as it must. A nonzero
``macro_mw`` was only read by ``signoff validate``, not counted in a run,
and whether the top then takes an engine's addition with the engine's own
power was not seen. Current density and dynamic drop were not analysed. The
top's layout is to be rebuilt, and these figures hold for the layouts above
only.
