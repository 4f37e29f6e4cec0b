Timing models of releases 1.2 and 2.0 against flat timing (h04)
================================================================

Record h03 left fifteen figures of ``make integration-figures`` on release
2.0 more than 1% away from flat timing: the engine's ``ld_ready`` and
``st_idle`` clocks to output, latest and earliest, 4.2% to 5.4% below flat
timing without the derate at every corner (403.6 ps against 425.6 ps for
``ld_ready`` at the slow corner), and the top's earliest ``cd_`` clock to
output, 1.2% to 1.3% below. It also left the move of ``csr_ack`` from
1,137.2 ps to 540.4 ps untraced. This record read the views and layouts of
runs e09 and t14 (release 1.2) and e13 and t17 (release 2.0) as the
hand-off folders hold them.

Cause
-----

The path to ``ld_ready`` was timed in the session that writes the engine's
slow model and in the flat session of the figures, side by side. Both read
the slow corner alone, both propagate the clock from an ideal edge, both
leave the driving cells out and load the port with 10 fF, and both time the
same path, from ``u_load.ld_ready`` through an inverter and the port buffer
``output364`` (BUFx2), whose net carries 6.51 fF of wire to the pin and
16.51 fF in all. With the derate the model's session gives 446.9 ps, as
flat timing does. The model itself is right as well: it gives the output
pin a capacitance of 6.51 fF, the port wire, and its tables take the
whole capacitance of the net that the pin drives as their load. The
figures read those tables at 10 fF, where the tool that times a model adds
the pin's 6.51 fF to the 10 fF outside:

.. code-block:: text

   pin("ld_ready") { direction : output; capacitance : 6.5121;
   cell_rise, late, zero slew: 391.87 at 6.5121 fF, 525.28 at 46.08 fF
     at 10 fF: 403.6 ps      at 16.51 fF: 425.6 ps
   the model in a wrapper with 10 fF on ld_ready, clock propagated:
     16.51  132.49  425.59  425.59 ^ u/ld_ready (ldpc_engine)

``st_idle`` has 8.19 fF, and the ``cd_`` outputs of the top up to
4.09 fF (``cd_data[15]``). In release 1.2 the largest were ``ul_valid``
(11.60 fF) and ``ul_passes[1]`` (8.32 fF), which the integration notes had
put down to a port wire that the model left out. Where the top is timed
with the engines' models, the path from ``u_engine0``'s ``ld_ready`` to
``u_dispatcher.load_ready[0]`` has a load of 7.88 fF, the pin's 6.51 fF
and 1.37 fF of the top's own net, and arrives at 544.0 ps against 543.6 ps
flat, at the slow corner without the derate. The models were never
optimistic, and the comparison was wrong.

Fix
---

``scripts/integration_figures.py`` now reads each output's tables at 10 fF
beyond the pin's capacitance, and fails on an output pin that has none.
No Liberty file changes, and no layout rule reads the script, so the
routed DEFs of both releases cannot change. ``make integration-figures`` on
release 2.0 left every view of ``build/handoff`` and every session's
figures the same bytes as those of the earlier run, and the routed DEFs and
engine models of both releases kept their hashes. The target first fails
on a copy of the views whose slow engine model lacks the capacitance of
``ld_ready``:

.. code-block:: text

   integration figures: build/integration/no_capacitance/ldpc_engine/ldpc_engine_slow.lib: output ld_ready has no capacitance

``INTEGRATION_HANDOFF`` and ``INTEGRATION_DEF`` let the target read a
hand-off folder built elsewhere without building any view, with the
figures in ``build/integration_`` and the folder's name. Release 1.2 was
run that way, in 21 s, and release 2.0 by default, in 48 s with every
session.

.. code-block:: text

   make integration-figures THREADS=4
   make integration-figures THREADS=4 INTEGRATION_HANDOFF=build/handoff_1_2 INTEGRATION_DEF=build/ldpc_top_eco/final.def

The table of release 2.0 now ends with the first line below, and that of
release 1.2 lists one figure, the engine's setup of ``scan_in`` at the fast
corner, which differs by 0.03 ps of 1.6 ps.

.. code-block:: text

   every arc of the views is within 1% of flat timing
   1 figures differ by more than 1% from flat timing, ...
     ldpc_engine fast scan_in setup: view 1.6 ps, flat with OCV 1.6 ps

.. list-table:: Model against flat timing without OCV, release 2.0, in ps
   :header-rows: 1

   * - arc
     - corner
     - before
     - after
     - flat
   * - ``ld_ready``, clock to output
     - slow
     - 403.6 (−5.2%)
     - 425.6 (0.0%)
     - 425.6
   * -
     - fast
     - 208.4 (−4.4%)
     - 218.0 (+0.0%)
     - 217.9
   * - ``ld_ready``, earliest
     - slow
     - 372.3 (−4.4%)
     - 389.1 (−0.1%)
     - 389.5
   * - ``st_idle``, clock to output
     - slow
     - 414.1 (−5.4%)
     - 437.7 (+0.0%)
     - 437.6
   * -
     - typical
     - 286.9 (−5.3%)
     - 302.7 (−0.0%)
     - 302.8
   * - ``st_idle``, earliest
     - slow
     - 384.9 (−4.6%)
     - 403.0 (−0.1%)
     - 403.4
   * - ``cd_`` outputs, earliest
     - slow
     - 446.6 (−1.3%)
     - 451.8 (−0.1%)
     - 452.3
   * -
     - typical
     - 331.2 (−1.2%)
     - 335.0 (−0.1%)
     - 335.3
   * - ``cd_`` outputs, clock to output
     - slow
     - 543.6 (−0.9%)
     - 548.8 (+0.1%)
     - 548.4

Every clock-to-output arc of both releases now lies within 0.2% of flat
timing without the derate, and every setup and hold arc within 0.5% of
flat timing with it, or within 0.05 ps where the arc is a few picoseconds.
The integration notes give the figures in sections Timing models and
Release 2.0.

csr_ack
-------

Both figures are right for their own layouts. Timed in the top with the
engines' views, the worst path to ``csr_ack`` starts at
``u_resets.u_reg_reset_sync.stage2`` in both releases, since the port is
``ack_held & ~reg_reset``. Synthesis gives both the same inverter of the
reset, with the NOR2 ahead of the port buffer among its twenty-odd loads.
In release 1.2 the routed top feeds that inverter from the end of the
repaired reset tree and the NOR2 from three more buffers behind it:

.. code-block:: text

   release 1.2  stage2/QN 385.7, rebuffer107 456.9, rebuffer108 545.3, rebuffer109 637.1,
                load_slew2695 717.6, rebuffer2108 787.6, _05791_ (INV) 840.6, rebuffer435 902.0,
                rebuffer436 977.0, rebuffer2126 1045.7, _05792_ (NOR2) 1073.7, csr_ack 1137.0
   release 2.0  stage2/QN 399.9, _05820_ (INV) 429.1, _05821_ (NOR2) 451.5, hold4254 486.3,
                csr_ack 540.5

Flat timing without the derate gives 540.5 ps in release 2.0, as the
model's 540.4 ps. The chip must time the register port of release 2.0
with its own models.

Not checked
-----------

The reading of the output pin's capacitance was shown for OpenSTA and the
project's own sessions, and not for the chip's timing tool.
``make handoff-release-compare`` and ``make handoff-grade-compare`` still
read the models at 10 fF of total output capacitance, so their figures and
those of the integration notes' release 2.0 arc table are unchanged and
read lower than the pins' loads give at ports with long port wires. Why
the two top layouts buffer the register-domain reset differently was not
traced beyond the routed netlists. ``make integration-figures
HANDOFF_RELEASE=1.2`` was not run, since this build holds no release 1.1
top for its rules. Release 2.1 was not run.
