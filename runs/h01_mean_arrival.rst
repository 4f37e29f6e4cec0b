Mean clock arrival behind the port budgets (h01)
================================================

The port budgets of both levels count from the mean clock arrival at the
registers, which the constraints take from the sign-off command's helper.
In the layout flow's sessions that mean counted the memories' clock pins as
well, which sign-off leaves out. Record h01 found the cause, changed the
flow (commit 1c15e52) and compared the flow's means with sign-off's on the
layouts of runs e07 and t08.

Cause
-----

Sign-off's helper leaves out every instance that it knows as a macro. In
sign-off's sessions it knows the macros by the layout's block masters, and
in the router's sessions by the Liberty attribute ``is_macro_cell``. The
engine's timing view has it, but the kit's memory views (``fakeram_256x64``
and ``fakeregfile_64x64``) do not, so the router counted 14 memory clock
pins of the engine and the 9 RAM clock pins of the top among the registers.
The top's clock report counted them too (1,613 ``core_clk`` registers
against sign-off's 1,604).

Fix
---

Every layout session now reads a copy of each memory view, written into the
level's build folder, that marks the cell as a macro. The copies differ
from the kit's views in that attribute alone. The clock report of each
stage also gives the mean that the budgets count from.

The final stage of both levels was run again on copies of the routed
databases of e07 and t08, at commit 94c888f (before) and at commit 1c15e52
(after). Its layout, parasitics and timing reports are the same in both, and
the means of ``reports/final_clock.rpt`` are below, in ps.

.. code-block:: text

   before  slow  core_clk, 1613 registers: mean 320.9, 305.5 to 335.6, spread 30.1
   before  slow  core_clk port budgets from a mean of 320.86
   after   slow  core_clk, 1604 registers: mean 320.9, 305.5 to 335.6, spread 30.1
   after   slow  core_clk port budgets from a mean of 320.86

.. list-table:: Mean clock arrival behind the budgets, ps
   :header-rows: 1

   * - level, clock
     - corner
     - flow, before
     - flow, after
     - sign-off (e07, t08)
     - flow's session with sign-off's parasitics
   * - engine ``core_clk``
     - slow
     - 187.67
     - 187.65
     - 187.34
     - 187.31
   * -
     - fast
     - 105.53
     - 105.52
     - 105.41
     - 105.42
   * - top ``core_clk``
     - slow
     - 320.86
     - 320.86
     - 323.55
     - 323.56
   * -
     - fast
     - 193.19
     - 193.20
     - 196.22
     - 196.21
   * - top ``reg_clk``
     - slow
     - 313.57
     - 313.57
     - 323.62
     - 323.69
   * -
     - fast
     - 197.47
     - 197.47
     - 205.61
     - 205.63

The memories moved the mean by 0.02 ps at most. The rest of the difference
from sign-off, up to 3.0 ps on the top's ``core_clk`` and 10.1 ps on its
``reg_clk``, comes from the parasitics. The flow times with the router's
extraction, and a session of the flow's own, reading sign-off's ``SS.spef``
of the same layout in place of the router's, gives sign-off's mean within
0.07 ps at both corners. The two extractions are compared in the integration
notes, section Parasitics. Sign-off's figures are the
``clock_arrival_*_func_*`` figures of the clocks check of e07 and t08.

What it changes
---------------

The engine's clock tree stage, run again on a copy of its placed database
with the marked views, wrote the same database bit for bit, and the timing
views of both levels are the same. The top's clock tree stage, run the same
way at both commits, did not. The worst setup slack before repair moved by
0.03 ps, on the port paths, and the timing repair after the tree took
another course (worst setup after the stage 53.5 ps against 61.3 ps, 2,983
cells resized against 3,051). The
top's layout will therefore change when it is rebuilt, and only a whole
rebuild and sign-off run can tell its figures. The flat timing of
``make signoff`` reads the kit's memory views itself, with the engines
flattened, and was not changed.
