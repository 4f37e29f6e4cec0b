Integration figures and macro clock arrivals of release 2.1 (h06)
================================================================

Record h05 left two findings of ``make integration-figures`` on release
2.1 without a cause: the engine flops' clock insertion read through the
engine's model 4.6 ps (1.4%) below flat timing at the slow corner and
3.1 ps (1.3%) at the typical one, and the top's ``scan_in`` setup at the
fast corner 1.1% below. Both are traced here, with the release 2.1 views
of ``build/handoff`` (run e16 and t22 layouts), and the memory macros'
clock arrivals are measured at both levels. The scripts are those of
commit 3c4c0ca.

The engine's clock entry
------------------------

In release 2.1 the engine's first clock buffer, ``clkbuf_0_core_clk``,
stands 46.7 um from the ``core_clk`` pin, where release 2.0's stood about
1.4 um from it, because the memory gates tap the tree near its root. The
M5 wire from the pin at (70.668, 0.042) to the buffer at (69.768, 46.710)
carries 986.8 ohm and 6.24 fF in the hand-off SPEF (4.06 fF to ground and
2.18 fF of coupling). With the buffer's 1.16 fF input its Elmore delay is
4.18 ps.

The model holds that wire. From an ideal port its clock tree paths reach
the buffer's input 2.70 ps (early) and 2.90 ps (late) after the pin,
against 0.69 times 4.18 ps, and add 9.18 ps of slew at every input slew,
against 2.2 times 4.18 ps. Rewritten from the layout with
``flow/timing_view.tcl`` as committed, the slow and fast models came out
the same bytes as the hand-off's.

Engine insertion
----------------

The finding came from the comparison, not from the model. The model's
shortest and longest clock tree paths span every clock sink of the engine,
its memory clock pins included, from the earliest early arrival to the
latest late one. The memory gates put the earliest memory pin 13.6 ps
ahead of the earliest flop, so the shortest path (135.9 ps at zero slew)
ends at a memory pin. The comparison took the middle of the two paths and
set it against the middle of the flat flops alone. In release 2.0 the
memory pins were not the earliest sinks, and the two middles agreed by
chance (344.59 against 344.45 ps).

.. list-table:: u_engine0 at the slow corner, the old figure taken apart
   :header-rows: 1

   * - part
     - ps
   * - flat flops, middle of earliest and latest (the old reference)
     - 330.8
   * - flat, all sinks, middle of 292.5 (earliest early) and 358.0 (latest late)
     - 325.3
   * - memories in the span (−6.8) and early against late (+1.25)
     - −5.5
   * - view against the same span
     - +0.9
   * - the old finding
     - −4.6

``scripts/integration_figures.py`` now adds the pin's early and late
arrivals to the model's shortest and longest paths and sets the two ends
against the same span timed flat, with the memory pins among the sinks.
Every arc line of the sessions is unchanged.

.. list-table:: Engine sinks of u_engine0 through the model and flat, earliest early to latest late
   :header-rows: 1

   * - corner
     - view, ps
     - flat, ps
     - difference
   * - slow
     - 293.5 to 358.9
     - 292.5 to 358.0
     - +1.0 and +0.8 ps (0.3%)
   * - typical
     - 216.8 to 260.5
     - 216.0 to 259.9
     - +0.7 and +0.6 ps
   * - fast
     - 173.4 to 205.4
     - 172.7 to 204.7
     - +0.7 and +0.7 ps (0.4%)

``make integration-figures`` on release 2.1 took 52 s and passed its bad
input. It now lists one figure over 1%:

.. code-block:: text

   1 figures differ by more than 1% from flat timing, with the OCV derate for setup and hold and without it for clock to output:
     ldpc_top fast scan_in setup: view 54.8 ps, flat with OCV 55.4 ps

Release 2.0's views still give every arc within 1% of flat timing.

Fast ``scan_in`` setup
----------------------

The worst path runs from ``scan_in[14]`` into ``u_engine3/scan_in[2]``,
through the engine's hold chain to ``st_idle``'s scan input. Its slack is
882.190 ps through the models and 881.588 ps flat. The data side agrees
(117.57 ps inside the engine through the model, 117.55 ps flat), and the
difference is in the capture clock, which arrives 0.67 ps later through
the models.

.. list-table:: Capture clock of u_engine3 at the fast corner, models against flat
   :header-rows: 1

   * - part
     - ps
   * - ``clock_east_run`` driving the lumped 7.41 fF against the wire flat (21.906 against 21.271)
     - +0.64
   * - the pin wire to ``clkbuf_0_core_clk/A`` (1022.70 against 1022.57)
     - −0.51
   * - slew at the buffer 31.42 against 28.22 ps, so the buffer takes 25.228 against 24.704
     - +0.52
   * - further down the tree
     - +0.02
   * - capture clock later through the models
     - +0.67

The cause lies in the engine's clock entry. A Liberty pin carries the
987 ohm wire only as a lumped capacitance, so the characterization cannot
give the driver the shielding that flat timing sees. The engine is reused
as released, so no change is made, and the figure stays listed as a miss
of 0.6 ps (1.1%), on the safe side for hold and 0.6 ps optimistic for
setup on a path with 882 ps of slack. Moving the root buffer to the pin,
as in release 2.0, would change the engine's clock tree stage and every
later stage of its layout, and with them runs e16 and t22. Writing the
top's model from a flat session with the engines' netlists and
parasitics was not tried.

Macro clock arrivals
--------------------

``make macro-arrivals`` times each memory macro's clock pin against the
mean of its partner registers (the registers that take its read data, or
that drive its write inputs for a register file's write clock), at the
midway between early and late arrival under the constraints' derates. It
reads each level's netlist and parasitics as the sign-off command exported
them, which flat timing also reads, the top with its four engines in
place, and fails on a net with loads but no parasitics. A copy of the
engine's parasitics cut after a whole net failed as it must
(``_12005_/Y drives net384 without parasitics``). The run below took
13 s in the functional mode, on runs e16 and t22, and is written into
``checks-1200-lp``.

.. list-table:: Clock arrival of the macro pins against their partners' mean, ps (negative: the pin is earlier)
   :header-rows: 1

   * - level
     - pins
     - slow, min / max / mean
     - fast, min / max / mean
   * - engine, alone
     - 18
     - −18.2 / +5.0 / −6.8
     - −11.7 / +4.9 / −5.5
   * - top, its own RAMs
     - 9
     - −23.3 / −7.1 / −16.0
     - −16.9 / −4.3 / −10.1
   * - top, the engines' macros in place
     - 72
     - −18.2 / +4.9 / −6.8
     - −11.7 / +4.9 / −5.5

The top's RAMs sit near the flow's target of 15 ps ahead of their
partners. In the engine, ``g_bank[0].u_received`` is the earliest
(−18.2 ps) and ``g_bank[1].u_received`` the latest (+5.0 ps) at the slow
corner. The engines in place read within 0.1 ps of the engine alone. On
the routed SPEF that the layout writes, in place of the sign-off command's
extraction, the offsets read up to 2 ps earlier (engine −19.0 to +3.2 ps,
mean −7.6; top RAMs −24.1 to −7.3 ps, mean −16.9, at the slow corner). The
memories' pin capacitance comes from their typical-only views, so these
figures are estimates.

Not covered
-----------

The arrivals were measured in the functional mode only. The sign-off
command's extraction of the top gives no parasitics for 18 port nets
without loads (``csr_addr[1:0]`` and ``csr_wdata[31:16]``), which the
arrival check accepts since nothing loads them. Flat timing's own report
lists 1,326 drivers without annotation and still passes. Their cause was
not traced, and this record lists it and leaves it as it is.
