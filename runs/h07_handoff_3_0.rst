Hand-off views of release 3.0 (h07)
===================================

``make handoff HANDOFF_RELEASE=3.0`` wrote release 3.0's views in
``build/handoff_3_0`` in 2.0 minutes: the top's GDS, abstract, netlist,
Liberty and SPEF of each corner and the SDC of each mode from the layout of
run t29, and release 2.1's engine views beside them. Both manifests passed,
the engine's on its whole run e18 and the top's on t29, each judged on the
layout as it stands. ``make handoff`` still builds release 2.1 by default,
and ``make -n handoff`` prints the same commands as before for releases
2.1, 2.0, 1.2 and 1.1. The figures are of commit c0ff9b2.

Engine views
------------

Every engine view must equal release 2.1's hand-off view, or the target
removes it and fails. The GDS, LEF, netlist, Liberty and SPEF files are the
same bytes. The two mode SDCs, written afresh from the same layout and
constraints, hold the same lines with the memories' derate lines in
another order, as record h05 found for release 2.0, and are held to
release 2.1's lines. A first version that held them to their bytes failed
on that order. A copy of the views with one byte of the engine's abstract
changed fails the comparison as it must:

.. code-block:: text

   HANDOFF COMPARE FAIL: build/handoff_compare/x2/changed_byte/ldpc_engine/ldpc_engine.lef: SHA-256 3eaca711e00537dbc665f85cd64401fc9c7a26c713971db7945a712c43e6f038 is not that of release 2.1's build/handoff/ldpc_engine/ldpc_engine.lef, 3c3e88a356312d24...

Comparison with release 2.1
---------------------------

``make handoff-x2-compare`` took 4 s, and its output is
``runs/h07_handoff_x2_compare.txt``. The top's outline falls from 423.36 by
211.68 um to 321.84 by 160.92 um (−42.2%). Of the 275 signal pins, 16 go
(``scan_in[23:16]`` and ``scan_out[23:16]``), none is added, none changes
edge, and 241 change place. Of the 518 arcs of each top model, 36 go and
4 come with the scan bits, and 481 of the 482 others move by 1 ps or more
at the slow corner, the most ``scan_out[9]``'s clock to output (−360.7 ps)
and ``scan_in[9]``'s hold (+180.1 ps). ``csr_ack``'s clock to output rises
from 730.4 to 856.1 ps at the slow corner, within the register port's
budget of 2 ns. On the workload at the typical corner, without the drop
analysis's additions, the top's own power falls from 13.29 to 8.50 mW and
the block's from 131.70 to 67.71 mW, with the engines at run e16's
29.60 mW each. These are estimates, since the memories have typical views
only.

Integration figures
-------------------

``make integration-figures HANDOFF_RELEASE=3.0`` now runs, since the
sessions take the engines from the top netlist and the top's ``reg_clk``
chain from its last scan bit. Release 2.1's figures came out the same as
in record h06. Release 3.0's engine sinks read within 1.0 ps of flat timing
at every corner, and three figures differ by more than 1%, each a setup arc
that the models give 0.5 to 0.6 ps below flat timing:

.. code-block:: text

   3 figures differ by more than 1% from flat timing, with the OCV derate for setup and hold and without it for clock to output:
     ldpc_top typical cd_in setup: view -54.7 ps, flat with OCV -54.1 ps
     ldpc_top fast cd_in setup: view -41.5 ps, flat with OCV -41.0 ps
     ldpc_top fast scan_in setup: view 34.8 ps, flat with OCV 35.4 ps

All three come from the engine's clock entry that record h06 traced. The
engine's model gives its ``core_clk`` pin the 987 ohm wire to its first
buffer as 7.41 fF of lumped capacitance, which slows the run buffer that
drives it by about 0.6 ps against the wire seen flat. In release 3.0 each
run buffer drives its engine's pin and also the tap of its half of the
band, so the top's own registers, ``cd_ready``'s capture registers among
them, are clocked later through the models as well. The figures stay
listed as misses of 0.5 to 0.6 ps on setup arcs. Driving the band taps from
the trunk's centre in place of the runs would take the top's registers out
of it and was not tried.
