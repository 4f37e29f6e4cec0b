Releases 2.1 and 3.0 under the gated grade's drop split (e23, t33, t34)
=======================================================================

The static drop of 3% a rail was split as 2.0% in the engine and 1.0% at
the top before the first layout. Memory clock gating cut the engine's drop
to 0.51% / 0.49% (run e16), and releases 2.1 and 3.0 now take 0.65% in the
engine and 2.35% at the top, in locked limits of their own
(``signoff/ldpc_engine_1200_lp.limits.toml``,
``signoff/ldpc_top_1200_lp.limits.toml``, ``signoff/ldpc_top_x2.limits.toml``).
The engine was signed off again first and each top after it, on the routed
layouts of runs e16, t22 and t29, whose DEFs are unchanged. The GDS streams
were written again at a fixed date before the runs (record h08), so the
GDS that each top's ``levels`` check compares is the new one. All three
runs were made at commit 04675f6 with ``SIGNOFF_FLAGS=--record`` and eight
threads, and none changed a recorded figure in ``runs/signoff.csv``.

.. list-table:: Whole runs
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - drop, VDD / VSS
     - time
   * - e23
     - ``ldpc_engine_1200_lp``
     - SIGNOFF PASS, 29 passed
     - 0.51% / 0.49% (at most 0.65)
     - 9.0 min
   * - t33
     - ``ldpc_top_1200_lp``
     - SIGNOFF PASS, 30 passed
     - 2.18% / 2.18% (at most 2.35)
     - 17.0 min
   * - t34
     - ``ldpc_top_x2``
     - SIGNOFF PASS, 30 passed
     - 2.14% / 1.91% (at most 2.35)
     - 14.2 min

From the reports::

  PASS  ir  drop/VDD 0.51014 % (at most 0.65), 3.57 mV at u_column.g_layer[0].u_syndrome.u_macro
  SIGNOFF PASS ldpc_engine_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
  drop/VDD 2.1753 % (at most 2.35), 15.2 mV at u_engine3 (288.318, 52.433)
  note: nothing fails under the pending row ldpc_top_1200_lp:ir in signoff 1.6d: remove the row if its fault is mended
  SIGNOFF PASS ldpc_top_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, record
  drop/VDD 2.1389 % (at most 2.35), 15 mV at u_engine0 (84.222, 107.717)
  SIGNOFF PASS ldpc_top_x2: 30 passed; not applicable: frozen, antenna, rebuilt, record

The pending rows ``ldpc_top_1200_lp:ir`` and ``ldpc_top_x2:ir`` were
removed after these runs. The rows of releases 1.2 and 2.0 stay, since their
levels' readings add up to 3.46% and 3.88% on VDD.

.. list-table:: Before and after, on the same layouts
   :header-rows: 1

   * - figure
     - release 2.1 before (e16, t22)
     - release 2.1 after (e23, t33)
     - release 3.0 before (t29)
     - release 3.0 after (t34)
   * - verdict of the top
     - OPEN on ``ir``
     - PASS
     - OPEN on ``ir``
     - PASS
   * - top's drop by the command, at most
     - 2.18% / 2.18%, 1.0%
     - 2.18% / 2.18%, 2.35%
     - 2.14% / 1.91%, 1.0%
     - 2.14% / 1.91%, 2.35%
   * - engine's drop, at most
     - 0.51% / 0.49%, 2.0%
     - 0.51% / 0.49%, 0.65%
     - as release 2.1
     - as release 2.1
   * - setup at SS, hold at FF (top)
     - +44.3, +12.2 ps
     - +44.3, +12.2 ps
     - +45.6, +13.6 ps
     - +45.6, +13.6 ps

The project's own checks were then run on the new runs, ``make
checks-1200-lp`` in 2.3 minutes and ``make checks-x2``, both passing. The
top's drop estimate (``make ir-top-grade``) is now judged on each rail
against the top's locked share and at each joint, with the engine's worst
drop added, against 3%::

  VDD worst drop 2.54 mV, 0.36% of 0.70 V (at most 2.35%), clkbuf_0_clock_west_tap_out at (57.5640, 107.1900)
  VDD worst joint 1.99 mV, 0.28%, u_engine2_joint_162 at (290.7120, 145.6070), with the engine's 3.57 mV, 0.51%, ..., 0.79% in all (at most 3%)
  VSS worst joint 2.09 mV, 0.30%, u_engine2_joint_399 at (285.6720, 150.6230), with the engine's 3.42 mV, 0.49%, ..., 0.79% in all (at most 3%)

.. list-table:: The top's drop estimate, VDD / VSS (estimates)
   :header-rows: 1

   * - release
     - rail, at most the top's share
     - worst joint
     - worst joint with the engine's drop, at most 3%
   * - 1.2
     - 0.49% / 0.67% (1.0%)
     - 0.49% / 0.50%
     - 1.38% / 1.35%
   * - 2.0
     - 0.54% / 0.56% (1.0%)
     - 0.54% / 0.56%
     - 1.55% / 1.52%
   * - 2.1
     - 0.36% / 0.34% (2.35%)
     - 0.28% / 0.30%
     - 0.79% / 0.79%
   * - 3.0
     - 0.30% / 0.35% (2.35%)
     - 0.29% / 0.26%
     - 0.80% / 0.75%

The figures of releases 1.2 and 2.0 were taken once with the same script
on their layouts and runs, outside their make targets. Its bad input,
``tests/cases/ir_joint_column.txt``, raises the current of the 18 VDD joints
of ``u_engine0`` in the column at x 63.0 um, the busiest strap with 7.38 mA
of the engine's 74.2 mA, twentyfold. At ten times, about the engine's whole
VDD current through one strap, the worst joint reads 1.52% and passes, so
the case is taken far enough to break both rules::

  FAIL VDD drop of 2.95% is over the top's share of 2.35%
  FAIL VDD joint u_engine0_joint_161 with the engine's drop reaches 3.46%, over 3%

Release 3.0 fails the same input at 3.20% and 3.71%. ``make levels-budget``
reads the engine report that each top's configuration names and passes on
e23::

  PASS ldpc_engine_1200_lp drop/VDD was judged against 0.65%, and the engine's share is 0.65% (signoff/ldpc_engine_1200_lp.limits.toml)
  PASS the engine's 0.65% (signoff/ldpc_engine_1200_lp.limits.toml) and the top's 2.35% (signoff/ldpc_top_1200_lp.limits.toml) add up to 3% (at most 3%)

Its bad input is e16's report as it stood before the split changed,
judged against 2.0% and trimmed to its ir check
(``tests/cases/levels_engine_report_2pct.json``)::

  FAIL ldpc_engine_1200_lp drop/VDD was judged against 2%, and the engine's share is 0.65% (signoff/ldpc_engine_1200_lp.limits.toml)

Before e23, each top's ``levels`` check would have passed on that report.

Not done: the engine flow's own drop estimate, with the timer's vectorless
activity, reads 1.17% / 0.96% in release 2.1 and keeps its stage bound of
2.0%, since it is no sign-off figure. The command's way of joining an
engine is unchanged, so its top readings still follow the engines' power,
and the per-joint estimate is the only check of the top's grid at the
joints.
