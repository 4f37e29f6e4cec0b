==========================
Gilthead-LDPC integration
==========================

``ldpc_top`` is delivered to the controller chip as a hard block of 423.36 by
211.68 um. It has a core clock and a register clock, two asynchronous
resets, the ``rd_`` stream from the flash channel sequencer on its west edge,
the ``cd_`` stream to the buffer manager on its east edge, and the register
port, the clocks, the resets and scan on its south edge. The chip joins its
supplies on the M9 straps that cover it. These notes give what the chip must
provide and what it receives. The ports and their protocols are specified in
the interface specification, and the latencies in the specification.

The releases in use are 1.3, the default of ``make handoff``, 2.1 and 3.0.
Releases 1.0 to 1.2 and 2.0 are history and not for use, and no target
builds their views. The sections before section Release 1.3 give the
figures of release 1.2, unless another release or run is named, as they were measured
on its views at the commits that their records name. Its engine is that of
release 1.1 (run e09), and its top is the routed top of release 1.1 (run
t11) with a change of metal alone that adds a failure flag. The sections
of the releases in use give what each changes from those figures: section
Release 1.3 for release 2.1's gated design laid out at 937 ps on release
1.2's outlines and pins, in the same controller; section Release 2.1 for
the 1,200 MHz grade with its memory clocks gated, against the grade's
release 2.0 in section Release 2.0; and section Release 3.0 for its
derivative with two engines on a smaller die. ``make integration-figures``
prints the pin map, the grid, the clock insertion, the budgets' reference
registers and the timing arcs of a release in use, from the views and from
timing of the routed netlists. Commit e73a42c is the last whose targets
build and compare the views of releases 1.1, 1.2 and 2.0.

Pins
====

Every signal pin is on the west, south or east edge, and the north edge has
none. The pins on the west and east edges are 0.084 by 0.024 um on M4 and
those on the south edge 0.024 by 0.084 um on M5. The span of each group is
measured along its edge from the block's lower left corner, between the
centres of its first and last pin.

.. list-table:: Signal pins of ldpc_top
   :header-rows: 1
   :widths: 10 8 8 44 30

   * - edge
     - layer
     - pins
     - ports
     - span (um)
   * - west
     - M4
     - 67
     - ``rd_data`` (64), ``rd_valid``, ``rd_last``, ``rd_ready``
     - y 109.212 to 119.196
   * - east
     - M4
     - 72
     - ``cd_passes`` (4), ``cd_ready``, ``cd_fail``
     - y 77.916 to 100.092
   * -
     -
     -
     - ``cd_valid``, ``cd_last``, ``cd_data`` (64)
     - y 100.572 to 124.860
   * - south
     - M5
     - 136
     - ``csr_addr`` (16), ``csr_wdata`` (32), ``csr_rdata`` (32),
       ``csr_req``, ``csr_we``, ``csr_ack``, ``scan_in`` (24), ``scan_out``
       (24), ``scan_en``, ``reg_clk`` (x 27.612), ``reg_rst_n`` (x 27.516)
     - x 2.172 to 35.580
   * -
     -
     -
     - ``core_clk``, ``core_rst_n``
     - x 211.692 and 212.700
   * - north
     -
     - 0
     -
     -

The 275 signal pins of the abstract have the same layers and places as in
the routed layout. The abstract obstructs every layer from M1 to M9 over the
whole block, so the chip routes nothing over it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - clock
     - functional
     - shift
     - pin
   * - ``core_clk``
     - 1,067 MHz (937 ps), or 1,200 MHz (833 ps) in release 2.0
     - 100 MHz (10 ns)
     - middle of the south edge
   * - ``reg_clk``
     - 250 MHz (4.0 ns)
     - 100 MHz (10 ns)
     - south edge, under the west strip

The two clocks are asynchronous to each other, and the block synchronizes
every signal that passes between them. The block is timed with 30 ps of setup
and 10 ps of hold uncertainty on each clock. ``core_clk`` is half the
2,133 MT/s NAND bus rate, and in release 2.0 half the 2,400 MT/s rate. Where the chip derives it by division, the block
must receive the divided clock itself at its ``core_clk`` pin, and the
sequencer and the buffer manager must time their side of ``rd_`` and ``cd_``
against that same clock. Both clocks must run whenever either reset is
asserted, and ``reg_clk`` must run at its rated frequency whenever
``core_clk`` runs in functional operation.

Insertion delay
---------------

The table gives the insertion delay of each clock from the block's pin, for
balancing the chip's trees. ``core_clk`` reaches the top's own flops, the
top's memories and, through the four engine clock pins, each engine's tree,
whose own delay the engine's timing view gives. Each figure is the arrival
of a rising edge that is ideal at the pin (zero slew), midway between the
early and the late arrival, on the routed top with the engines' timing
views, with each corner timed in a session of its own. The clock gates are
not counted among the flops. The spare flops are, since each hangs on its
domain's tree like any other register.

.. list-table:: Insertion delay in ps (mean, and least to greatest)
   :header-rows: 1
   :widths: 22 26 26 26

   * - sinks
     - slow
     - typical
     - fast
   * - top's ``core_clk`` flops
     - 315.9 (293.8 to 339.7)
     - 236.4 (217.1 to 255.3)
     - 191.5 (173.7 to 208.4)
   * - top's memories
     - 316.9 (310.2 to 322.1)
     - 235.5 (231.0 to 239.3)
     - 188.9 (185.7 to 192.5)
   * - ``reg_clk`` flops
     - 309.3 (304.0 to 312.6)
     - 228.3 (223.5 to 232.3)
     - 181.9 (175.4 to 186.5)
   * - engine clock pins
     - 140.3 to 141.3
     - 105.1 to 106.0
     - 84.9 to 85.9
   * - engine's own tree, from its view
     - 179.1 to 179.2
     - 132.0 to 132.1
     - 105.4 to 105.6
   * - engine flops, pin and own tree
     - 319.4 to 320.5
     - 237.1 to 238.1
     - 190.4 to 191.5

The layout delays the ``reg_clk`` tree until the mean of its flops lies
within 30 ps below that of the top's ``core_clk`` flops at the slow corner,
because in shift both clocks run at 10 ns and ``scan_en`` is timed against
each. It lies 6.6 ps below at the slow corner, 8.1 ps at the typical and
9.6 ps at the fast corner.

The engine's own figure is midway between the shortest and the longest path
of its view, at the slew at its pin (32.7 to 33.2 ps at the slow corner).
Timed flat, with each engine's netlist and parasitics in place of its view,
the engine clock pins arrive 0.8 to 0.9 ps later, and the engines' flops lie
between 297.7 and 340.9 ps at the slow corner, with 318.7 to 319.9 ps
midway and a mean of 309.4 to 310.6 ps. The view's figure lies 0.3 to
0.8 ps above the flat midway figure at every corner. The chip's driver at
each clock pin adds its own delay and slew.

The timing models give each clock's shortest and longest tree path as a
function of the slew at the pin. At zero slew and the slow corner the top's
model gives 289.8 to 347.7 ps for ``core_clk`` and 297.7 to 319.4 ps for
``reg_clk``. At every corner these ranges hold the flat arrivals of the
top's own flops (293.8 to 339.6 ps and 304.0 to 312.6 ps at the slow
corner) and lie inside the same arrivals with the OCV derate (275.2 to
362.4 ps and 282.8 to 335.4 ps).

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. The block
synchronizes each in its own domain and resets every register synchronously,
so a reset takes effect only while its clock runs.

- A ``core_rst_n`` pulse must last at least 16 ``core_clk`` cycles in
  release 1.x and 17 in release 2.0, and a ``reg_rst_n`` pulse at least 4
  ``reg_clk`` cycles. The extra cycle of release 2.0 keeps the core reset
  that the register domain sees long enough at 833 ps (specification,
  section Speed grades).
- At power-on both resets must be asserted, with both clocks running, for at
  least those lengths.
- Either reset may be asserted alone at any time, in mid-traffic. The
  interface specification gives the outcome at every port.
- After scan shift, both resets must be asserted before functional
  operation.
- Transfers stop within three edges of the fall of a reset. After a core
  reset ``rd_ready`` rises within 32 ``core_clk`` cycles of the end of the
  reset while the register domain is out of reset, and after a register reset
  the first request is taken at the third ``reg_clk`` edge after the rise.

The resets have no input delay. Their paths into the reset synchronizers are
bounded to one ``core_clk`` period inside the block (937 ps, or 833 ps in
release 2.0), with no hold check, in both modes.

Port timing
===========

Each port of the block is registered next to its pin. Each budget below is
the part of the period that the chip may use outside the block, as an input
delay for inputs and an output delay for outputs. The minimum delays are
zero. The block assumes that each input is driven by a ``BUFx2_ASAP7_75t_R``
and that each output drives 10 fF. The derivation of the inside shares is in
the specification, section Port timing.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 14 23 23

   * - ports
     - clock
     - functional
     - shift
   * - ``rd_valid``, ``rd_data``, ``rd_last``, ``rd_ready``
     - ``core_clk``
     - 375 ps
     - 375 ps
   * - ``cd_valid``, ``cd_data``, ``cd_last``, ``cd_passes``, ``cd_fail``,
       ``cd_ready``
     - ``core_clk``
     - 515 ps
     - 515 ps
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``, ``csr_ack``,
       ``csr_rdata``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in`` and ``scan_out`` bits 22 to 0
     - ``core_clk``
     - 187.4 ps
     - 2.0 ns
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``reg_clk``
     - 800 ps
     - 2.0 ns
   * - ``scan_en``
     - both
     - held low
     - 2.0 ns

In release 2.0 every budget is the same but that of ``scan_in`` and
``scan_out`` bits 22 to 0 in the functional mode, which is a fifth of the
``core_clk`` period, 166.6 ps.

The budgets count from the mean arrival of the clock at the block's flops.
In the constraints of the hand-off each budget is a number counted from the
clock pin of one flop whose arrival lies near that mean, and the table gives
that flop's arrival in the routed top, timed as the insertion delay above.
It lies within 1.0 ps of the mean at every corner. The ``core_clk``
reference is a spare flop, which sits on the ``core_clk`` tree and is timed
like any other register.

.. list-table:: Reference flops of the budgets, arrival in ps
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - clock
     - flop
     - slow
     - typical
     - fast
   * - ``core_clk``
     - ``spare_c09_flop_0``
     - 316.9
     - 237.1
     - 191.6
   * - ``reg_clk``
     - ``u_registers.flip_target[15]``
     - 308.9
     - 227.9
     - 181.1

Timing models
-------------

The timing models state the inside of each budget as a setup time at an
input and a clock to output at an output, both counted from the clock pin.
The table gives the worst arc of each port group as read from the model of
each corner at zero slew and a 10 fF load, beside the same arc timed on the
routed netlists of both levels with their parasitics, each engine copy read
in place, with and without the 5% OCV derate. A negative setup means that
data may arrive after the edge at the clock pin, since the clock reaches the
port flops later than the pin.

.. list-table:: Worst arcs in ps, model and flat timing
   :header-rows: 1
   :widths: 26 14 12 16 16 16

   * - ports
     - arc
     - corner
     - model
     - flat
     - flat without OCV
   * - ``rd_valid``, ``rd_data``, ``rd_last``
     - setup
     - slow
     - −93.7
     - −93.6
     - −117.8
   * -
     -
     - typical
     - −88.3
     - −88.3
     - −104.9
   * -
     -
     - fast
     - −78.4
     - −78.4
     - −91.1
   * - ``rd_ready``
     - clock to output
     - slow
     - 630.5
     - 661.6
     - 630.1
   * -
     -
     - typical
     - 459.4
     - 481.7
     - 458.7
   * -
     -
     - fast
     - 362.7
     - 380.6
     - 362.4
   * - ``cd_ready``
     - setup
     - slow
     - −20.9
     - −20.8
     - −48.6
   * -
     -
     - typical
     - −29.3
     - −29.2
     - −49.4
   * -
     -
     - fast
     - −29.1
     - −29.1
     - −45.0
   * - ``cd_valid``, ``cd_data``, ``cd_last``, ``cd_passes``, ``cd_fail``
     - clock to output
     - slow
     - 568.5
     - 596.9
     - 568.4
   * -
     -
     - typical
     - 421.4
     - 441.8
     - 420.8
   * -
     -
     - fast
     - 336.3
     - 353.0
     - 336.2
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - setup
     - slow
     - 420.8
     - 420.8
     - 374.3
   * -
     -
     - typical
     - 251.3
     - 251.4
     - 219.7
   * -
     -
     - fast
     - 166.2
     - 166.2
     - 142.8
   * - ``csr_ack``, ``csr_rdata``
     - clock to output
     - slow
     - 1,138.2
     - 1,193.8
     - 1,137.0
   * -
     -
     - typical
     - 788.7
     - 827.4
     - 788.0
   * -
     -
     - fast
     - 591.1
     - 619.7
     - 590.2

The setup arcs carry the 5% OCV derate of the constraints and agree with
flat timing within 0.4%. The clock-to-output arcs are written without it.
They lie 4.6% to 4.8% below flat timing, agree with flat timing without the
derate within 0.2% and, times 1.05, with flat timing within 0.2% (630.5 ps
becomes 662.0 ps against 661.6 ps for ``rd_ready`` at the slow corner). The
chip's timing must therefore apply its OCV derate to the block's
clock-to-output arcs and must not apply it again to the setup arcs.

Each output pin of a model carries the capacitance of the level's own wire
from its port buffer to the pin. The model's tables give the delay against
the whole capacitance of the net that the pin drives, this wire included,
and a timing tool adds the pin's capacitance to the chip's net as it does
for any cell. The arcs are therefore read at 10 fF beyond the pin's
capacitance, and the chip's timing must count it into each output's load.
At the top it is 0.09 fF (``rd_ready``) to 3.67 fF (``cd_data[4]``) in
release 1.2. Read at 10 fF without it, as these notes did before record
h04, the ``cd_`` outputs seemed 0.5% short of flat timing without the
derate and the engine's outputs up to 5.3%. The worst ``cd_`` output is
``cd_passes[2]`` in the model at every corner, and in flat timing
``cd_passes[2]`` at the slow corner and ``cd_passes[1]`` at the others.

The figures of this section come from ``make integration-figures
INTEGRATION_HANDOFF=build/handoff_1_2
INTEGRATION_DEF=build/ldpc_top_eco/final.def`` on the views of release 1.2
(engine of run e09, top of run t14) at commit 2d98eda, record h04.

Hold, reset and scan arcs
^^^^^^^^^^^^^^^^^^^^^^^^^

The hold arcs, the earliest clock to output of each output, and the arcs of
the resets and the scan ports are compared in the same way, in the same
output of ``make integration-figures``. A hold arc is timed on the shortest
path from the port and an earliest clock to output on the shortest path to
it. In the tables below each model's arc
stands beside flat timing with the OCV derate for setup and hold and
without it for clock to output, which is how the models are written.

.. list-table:: Hold and earliest clock-to-output arcs of ldpc_top in ps, model and flat timing
   :header-rows: 1
   :widths: 30 16 9 9 9 9 9 9

   * - ports
     - arc
     - slow
     - flat
     - typical
     - flat
     - fast
     - flat
   * - ``rd_valid``, ``rd_data``, ``rd_last``
     - hold
     - 201.9
     - 201.9
     - 162.4
     - 162.3
     - 138.6
     - 138.5
   * - ``rd_ready``
     - earliest clock to output
     - 475.6
     - 475.8
     - 342.6
     - 342.7
     - 264.7
     - 264.7
   * - ``cd_ready``
     - hold
     - 204.1
     - 204.0
     - 156.6
     - 156.5
     - 129.9
     - 129.8
   * - ``cd_valid``, ``cd_data``, ``cd_last``, ``cd_passes``, ``cd_fail``
     - earliest clock to output
     - 476.1
     - 476.5
     - 346.9
     - 347.2
     - 274.3
     - 274.5
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - hold
     - 221.8
     - 221.8
     - 174.0
     - 174.0
     - 142.1
     - 142.1
   * - ``csr_ack``, ``csr_rdata``
     - earliest clock to output
     - 448.8
     - 449.0
     - 319.4
     - 319.5
     - 244.3
     - 244.3

The hold arcs carry the derate, as the setup arcs do, and agree with flat
timing within 0.1%. The earliest clock-to-output arcs agree with flat timing
without the derate within 0.1%, the ``cd_`` outputs included (476.1 ps
against 476.5 ps at the slow corner, both at ``cd_data[43]``). The chip's
timing must apply its early derate to these arcs.

.. list-table:: Reset and scan arcs of ldpc_top in ps, model and flat timing
   :header-rows: 1
   :widths: 30 16 9 9 9 9 9 9

   * - ports
     - arc
     - slow
     - flat
     - typical
     - flat
     - fast
     - flat
   * - ``core_rst_n``
     - setup
     - −212.1
     - −212.1
     - −170.1
     - −170.1
     - −141.5
     - −141.5
   * - ``reg_rst_n``
     - setup
     - −211.2
     - −211.2
     - −160.6
     - −160.6
     - −129.8
     - −129.8
   * - ``scan_in`` bits 22 to 0
     - setup
     - 133.2
     - 133.3
     - 84.7
     - 84.8
     - 57.8
     - 57.8
   * -
     - hold
     - 218.4
     - 218.3
     - 166.0
     - 165.9
     - 138.7
     - 138.6
   * - ``scan_in[23]``
     - setup
     - −136.5
     - −136.5
     - −111.4
     - −111.4
     - −93.9
     - −93.9
   * -
     - hold
     - 220.2
     - 220.2
     - 170.9
     - 170.9
     - 140.7
     - 140.7
   * - ``scan_en`` to ``core_clk``
     - setup
     - 273.8
     - 273.8
     - 202.5
     - 202.5
     - 163.1
     - 163.0
   * -
     - hold
     - 178.9
     - 178.8
     - 128.4
     - 128.3
     - 102.7
     - 102.6
   * - ``scan_en`` to ``reg_clk``
     - setup
     - 545.7
     - 545.7
     - 375.9
     - 375.9
     - 292.3
     - 292.3
   * -
     - hold
     - 186.7
     - 186.7
     - 134.5
     - 134.5
     - 106.0
     - 106.1
   * - ``scan_out`` bits 22 to 0
     - clock to output
     - 792.5
     - 791.5
     - 560.4
     - 559.4
     - 430.6
     - 430.2
   * -
     - earliest clock to output
     - 544.2
     - 544.4
     - 387.6
     - 387.7
     - 297.9
     - 298.1
   * - ``scan_out[23]``
     - clock to output
     - 677.2
     - 676.3
     - 478.1
     - 477.6
     - 362.8
     - 362.3
   * -
     - earliest clock to output
     - 656.8
     - 656.9
     - 463.0
     - 463.1
     - 350.5
     - 350.6

The constraints take the hold checks off the resets, so the models have a
setup arc alone at each reset. The flow writes the models with ``scan_en``
free, and it has an arc to each clock, since it reaches the flops of both.
Every reset and scan arc agrees with flat timing within 0.2%.

The engine's models are compared with the routed engine timed alone, from
its hand-off netlist and parasitics.

.. list-table:: Arcs of ldpc_engine in ps, model and flat timing
   :header-rows: 1
   :widths: 30 16 9 9 9 9 9 9

   * - ports
     - arc
     - slow
     - flat
     - typical
     - flat
     - fast
     - flat
   * - ``ld_valid``, ``ld_data``, ``ld_last``
     - setup
     - 44.4
     - 44.4
     - 26.2
     - 26.2
     - 16.1
     - 16.1
   * -
     - hold
     - 84.0
     - 84.0
     - 68.6
     - 68.6
     - 61.1
     - 61.1
   * - ``ld_ready``
     - clock to output
     - 377.6
     - 377.3
     - 257.4
     - 257.3
     - 191.3
     - 191.2
   * -
     - earliest clock to output
     - 342.5
     - 342.7
     - 238.3
     - 238.5
     - 179.5
     - 179.6
   * - ``ul_ready``
     - setup
     - 7.6
     - 7.6
     - −4.1
     - −4.1
     - −9.1
     - −9.1
   * -
     - hold
     - 69.2
     - 69.2
     - 60.4
     - 60.4
     - 55.8
     - 55.8
   * - ``ul_valid``, ``ul_data``, ``ul_last``, ``ul_passes``, ``ul_fail``
     - clock to output
     - 431.6
     - 431.5
     - 296.9
     - 297.0
     - 220.7
     - 220.8
   * -
     - earliest clock to output
     - 330.4
     - 330.7
     - 227.9
     - 228.1
     - 169.6
     - 169.7
   * - ``cfg_`` inputs
     - setup
     - −29.0
     - −29.0
     - −24.4
     - −24.5
     - −21.8
     - −21.8
   * -
     - hold
     - 123.8
     - 123.8
     - 90.3
     - 90.3
     - 71.3
     - 71.3
   * - ``st_idle``
     - clock to output
     - 392.7
     - 392.6
     - 268.4
     - 268.3
     - 199.5
     - 199.6
   * -
     - earliest clock to output
     - 355.4
     - 355.6
     - 247.8
     - 248.0
     - 187.2
     - 187.3
   * - ``core_rst_n``
     - setup
     - −6.3
     - −6.3
     - −17.2
     - −17.2
     - −16.6
     - −16.6
   * -
     - hold
     - 74.1
     - 74.1
     - 63.4
     - 63.4
     - 58.1
     - 58.1
   * - ``scan_in``
     - setup
     - 24.8
     - 24.7
     - 10.2
     - 10.2
     - 1.6
     - 1.6
   * -
     - hold
     - 74.6
     - 74.6
     - 60.2
     - 60.2
     - 53.0
     - 53.0
   * - ``scan_out``
     - clock to output
     - 411.7
     - 411.4
     - 279.5
     - 279.4
     - 209.3
     - 209.1
   * -
     - earliest clock to output
     - 314.0
     - 314.2
     - 218.9
     - 218.9
     - 165.9
     - 166.0
   * - ``scan_en`` to ``core_clk``
     - setup
     - 208.8
     - 208.8
     - 149.2
     - 149.2
     - 115.0
     - 115.0
   * -
     - hold
     - 100.3
     - 100.3
     - 71.2
     - 71.2
     - 58.3
     - 58.3

Every setup and hold arc of the engine agrees with flat timing within 0.2%,
or within 0.05 ps where the arc is a few picoseconds (the 1.9% of
``scan_in`` at the fast corner is 0.03 ps of 1.6 ps). Its clock-to-output
arcs, latest and earliest, agree with flat timing without the derate within
0.1%, and the worst ``ul_`` output is ``ul_passes[1]`` in the model and in
flat timing at every corner. The engine's outputs carry the largest pin
capacitances of the models, since some of its port buffers stand far from
their pins.

.. list-table:: Output pin capacitances of the engine's models at the slow corner, in fF
   :header-rows: 1
   :widths: 30 35 35

   * - output
     - release 1.2 (run e09)
     - release 2.0 (run e13)
   * - ``ul_valid``
     - 11.60
     - 0.33
   * - ``ul_passes[1]``
     - 8.32
     - 0.23
   * - ``st_idle``
     - 5.86
     - 8.19
   * - ``ld_ready``
     - 3.92
     - 6.51

Where the top is timed with the engines' models, each of these
capacitances joins the top's own net at the engine's pin, and the top's
paths from these outputs agree with flat timing (section Release 2.0).
``st_idle`` is a status level that the top synchronizes into the register
domain, and ``ld_ready`` and the ``ul_`` outputs meet registers next to the
engine's pins in the top.

Scan
====

Every flop of the block but the unused spare flops is on a scan chain of
one clock domain, and no chain is longer than 1,000 flops. The spare flops
stay off the chains, with their inputs tied low, until a metal change uses
them. Release 1.2 uses one for its failure flag and chains it into bit 23
between ``u_registers.csr_rdata[7]`` and ``u_registers.csr_rdata[8]``. The
chains are stitched by the layout flow, and their order comes with the
hand-off netlist. The scan flops have an inverted output only, so a chain
inverts its data at every flop.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 16 20 42

   * - ``scan_in``, ``scan_out`` bits
     - clock
     - flops a chain
     - chains
   * - 4\ *e* + *j* (bits 15 to 0)
     - ``core_clk``
     - 674
     - chain *j* (0 to 3) inside engine *e* (0 to 3)
   * - 16
     - ``core_clk``
     - 230
     - the top's own core-domain flops
   * - 22 to 17
     - ``core_clk``
     - 229
     - the top's own core-domain flops
   * - 23
     - ``reg_clk``
     - 240
     - the top's register-domain flops

In functional operation ``scan_en`` must be held low, and the block is timed
with it at a constant 0. In shift, ``scan_en`` is high and is a timed input
against both clocks with a budget of 2.0 ns, and both clocks shift at 10 ns
from their own pins. ``scan_en`` drives every scan-enable pin of the chains
and every clock-gate test enable in the block through buffers only, never
through a flop.

Power
=====

The block has one supply net, VDD, and one ground, VSS, with the core supply
of the ASAP7 kit. Its supply pins are its M9 straps, and the chip joins the
block on them. The top carries its main grid on M8 and M9, and both layers
are shown below as routed.

.. list-table:: Main grid of the top
   :header-rows: 1
   :widths: 10 10 16 12 12 10 30

   * - layer
     - net
     - direction
     - width (um)
     - pitch (um)
     - straps
     - centres (um)
   * - M9
     - VDD
     - vertical
     - 1.6
     - 5.4
     - 78
     - x 3.78 to 419.58
   * - M9
     - VSS
     - vertical
     - 1.6
     - 5.4
     - 78
     - x 6.48 to 422.28
   * - M8
     - VDD
     - horizontal
     - 1.6
     - 5.4
     - 39
     - y 3.78 to 208.98
   * - M8
     - VSS
     - horizontal
     - 1.6
     - 5.4
     - 38
     - y 6.48 to 206.28
   * - M8
     - VSS
     - horizontal
     - 0.4
     -
     - 1
     - y 1.56

The M9 straps of VDD run from y 2.98 to 209.78 um. Those of VSS end at
207.08 um and reach down as far as 1.356 um, the lower edge of the narrow M8
VSS strap, which lies between x 60.42 and 360.24 um. Inside the block the
four engines carry their own grids on M1, M2, M5 and M6, with their supply
pins on horizontal M6. The top joins each engine with vertical M7 straps at
a pitch of 10.08 um for each net, each crossing the M6 pins of its net, and
ties them to its M8 straps. These joints are part of the block and
need nothing from the chip.

The static IR-drop limit is 3% of the supply a rail, measured from the M9
straps. The block takes all 3% of it, shared as 2.0% in the engines and
1.0% in the top, and the chip's own drop up to the straps comes in addition
and belongs to the chip's budget. The top's analysis feeds the straps from
bumps at a 30 um pitch for each rail, with 12 um pads and the two rails offset
by half a pitch, so the chip must feed them at least that densely.

The drop and power figures below are of runs e07 and t08, on the layouts
of release 1.0 without the spare cells and decap cells, and have not been
taken again on the layouts of release 1.1 (runs e09 and t11) or release 1.2.

.. list-table:: Static IR drop a rail (estimates)
   :header-rows: 1
   :widths: 26 14 60

   * - level
     - share
     - measured
   * - engine
     - 2.0%
     - 0.90%, in the engine's whole sign-off run e07
   * - top
     - 1.0%
     - open: 0.49% on VDD and 0.50% on VSS in the top flow's own estimate,
       2.55% and 2.56% in the sign-off command's analysis, which joins each
       engine through one node (specification, section Sign-off status)
   * - block
     - 3.0%
     - open with the top's share

The power on the sustained six-pass workload at the typical corner is
61.0 mW for an engine, 53.9 mW of it in the memories, from run e07. For the
whole block it is 276 mW, from the top's whole sign-off run t08. The memory
macros have typical-corner views only, so every power and drop figure is an
estimate. The requirements assume 3 mW for each 256x64 macro and 2 mW for
each 64x64, 179 mW for the 65 macros of the block.

Drop split of the gated releases
--------------------------------

Memory clock gating cut the engine's drop to 0.51% on VDD and 0.49% on VSS,
so releases 2.1 and 3.0 share the 3% as 0.65% in each engine and 2.35% at
the top. Release 1.3, the same gated design at 937 ps, takes the same
split. Releases 1.2 and 2.0 keep 2.0% and 1.0%. The chip's own drop up to
the M9 straps stays outside the block's 3% in every release.

.. list-table:: Static IR drop a rail, releases 1.3, 2.1 and 3.0 (estimates)
   :header-rows: 1
   :widths: 24 12 64

   * - level
     - share
     - measured, VDD / VSS
   * - engine, release 1.3
     - 0.65%
     - 0.46% / 0.44% by the sign-off command (run e28)
   * - four-engine top, release 1.3
     - 2.35%
     - 2.07% / 2.07% by the sign-off command at the engine nodes (run
       t41); 0.33% / 0.34% by the project's estimate, and 0.71% / 0.70% at
       the worst joint with the engine's drop (record t41)
   * - engine, releases 2.1 and 3.0
     - 0.65%
     - 0.51% / 0.49% by the sign-off command (run e23)
   * - four-engine top, release 2.1
     - 2.35%
     - 2.18% / 2.18% by the sign-off command at the engine nodes (run
       t33); 0.36% / 0.34% by the project's estimate, and 0.79% / 0.79% at
       the worst joint with the engine's drop
   * - two-engine top, release 3.0
     - 2.35%
     - 2.14% / 1.91% by the sign-off command at the engine nodes (run
       t34); 0.30% / 0.35% by the project's estimate, and 0.80% / 0.75% at
       the worst joint with the engine's drop
   * - block
     - 3.0%
     - 2.52% / 2.51% (release 1.3), 2.69% / 2.67% (release 2.1) and
       2.65% / 2.40% (release 3.0) by the command's two readings

The sign-off analysis has a limit at the engines that the chip should know
of. The command takes each placed engine as one node, joins it to the
middles of the engine's M6 supply pins and draws the engine's whole
current there. Its top reading therefore follows the engine's power, about
0.042% a milliwatt in every top so far, and does not measure the drop
where the top's M7 straps cross the engine's pins. A weak strap over one
column of joints would not raise it.

The project's own estimate (``make ir-top-grade``) covers the joints. It
places a load at each of the 252 joints a rail of every engine, with the
current that the joint carries in the engine's own sign-off run, which is
fed at the same points, and draws the top's cells at the power of the
top's run. Each rail is held to the top's share, and each joint's drop
with the engine's highest drop added to 3%. With one column of an engine's
VDD joints raised twentyfold it fails on both rules. A second check requires
that the engine run which the top's ``levels`` check reads was judged
against the engine share of the same release, and that the two shares add
up to at most 3%.

Hand-off views
==============

``make handoff`` builds the views of both levels of release 1.3, the
default, from the routed layouts, in ``build/handoff/ldpc_top/`` for the
block and in ``build/handoff/ldpc_engine/`` for timing the engines flat,
from a clean checkout with the installed tools. ``make handoff
HANDOFF_RELEASE=2.1`` builds those of release 2.1 in
``build/handoff_2_1/`` and ``HANDOFF_RELEASE=3.0`` those of release 3.0 in
``build/handoff_3_0/``. It stops on a history release. The rules are in
``flow/handoff.mk``. None of the views is committed. A manifest in
each folder names the release and the build folder of the level's layout,
and lists every file with its size, its SHA-256 and the commit it was
built from. It names the last whole sign-off run of that layout's release
in the run table, or says that there is none. It also names the folder of
each level's whole run in ``build/signoff``, with its verdict, and fails
unless that run judged the level's DEF as it is now. The manifests of
releases 1.3, 2.1 and 3.0 are committed in ``runs/handoff``, and ``make
handoff-verify`` holds a rebuild's views to them byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - view
     - files
     - content
   * - GDS
     - ``ldpc_top.gds``
     - merged layout of the level, the top's with the four engines. The
       memory macros have no layout in the kit and stay empty cells
   * - LEF
     - ``ldpc_top.lef``
     - abstract: outline, pins, and obstructions on every layer that the
       level uses, M1 to M9 at the top, where the M9 straps are the VDD and
       VSS pins
   * - Liberty
     - ``ldpc_top_slow.lib``, ``_typical``, ``_fast``
     - timing model at each corner, each written with that corner alone and
       without driving cells at the inputs
   * - netlist
     - ``ldpc_top.v``
     - Verilog netlist without fill cells, with the scan chains
   * - SPEF
     - ``ldpc_top_slow.spef``, ``_typical``, ``_fast``
     - parasitics of the routed level, one file for each corner. ASAP7 has
       one set of extraction rules, so the three files are the same
   * - SDC
     - ``ldpc_top_func.sdc``, ``ldpc_top_shift.sdc``
     - constraints of the functional and shift modes as sign-off reads them,
       in ps and fF, with each port budget a number counted from one flop's
       clock pin (``-reference_pin``)

The engine's folder holds the same views of ``ldpc_engine``. The memory
macros have typical-corner views only. Sign-off derates them by 10% at every
corner, and every figure that rests on them, in the timing views as
elsewhere, is an estimate.

``make integration-figures`` reads the views and times the routed top at
each corner in two sessions of its own, one with the engines' timing views
and one flat with each engine's netlist and parasitics, and prints every
figure of these notes that the views and the layout give. By default it
reads the views of release 1.3 and writes its table to
``build/integration/figures.txt``, in about 20 s after ``make handoff``.
With ``HANDOFF_RELEASE=2.1`` it writes to ``build/integration_2_1/`` and
with ``HANDOFF_RELEASE=3.0`` to ``build/integration_3_0/``. A hand-off folder built
elsewhere is read with ``INTEGRATION_HANDOFF`` set to the folder and
``INTEGRATION_DEF`` to the routed DEF of its top, and the figures go to
``build/integration_`` followed by the folder's name. The views are then
read as they are, and make builds none of them. The target first fails
on a copy of the views whose engine model at the slow corner gives
``ld_ready`` no capacitance, since each output is read beyond it.

Parasitics
----------

The SPEF of the hand-off is the router's extraction of the routed level.
Sign-off extracts the same layout again with its own tool, and
``make handoff-spef-compare`` sets the two side by side on sample nets of each
level: the port net of largest capacitance in each port group, the clock net
of largest capacitance and the longest other net. It also sums the nets by
size, with the clock nets apart, and counts the nets that one file holds
alone. The table gives its figures on the layouts and the sign-off files of
runs e09 and t11, of release 1.1. On release 1.2 the top's hand-off SPEF was
set beside the extraction of the changed top's own whole sign-off run, with
the same figures (section Release 1.2, record h02). Each side writes one
extraction for all corners, so the
slow corner (against sign-off's ``SS``) and the fast corner (against
``FF``) give the same figures. The engine has no ``rd_`` or ``cd_`` ports,
and its load and unload ports stand in for them.

.. list-table:: Hand-off SPEF against sign-off's extraction, slow and fast corners
   :header-rows: 1
   :widths: 10 28 18 11 11 8 11 11 8

   * - level
     - net
     - sample
     - R (Ω)
     - sign-off
     - diff
     - C (fF)
     - sign-off
     - diff
   * - engine
     - ``ld_ready``
     - ``ld_`` port
     - 468.2
     - 470.5
     - −0.5%
     - 3.92
     - 3.67
     - +6.9%
   * -
     - ``ul_valid``
     - ``ul_`` port
     - 1,390.4
     - 1,396.6
     - −0.4%
     - 11.60
     - 10.87
     - +6.7%
   * -
     - ``clknet_leaf_1_core_clk``
     - clock
     - 4,778.4
     - 4,825.4
     - −1.0%
     - 29.01
     - 28.03
     - +3.5%
   * -
     - ``_03689_``
     - longest, 173.9 um
     - 4,952.7
     - 5,023.3
     - −1.4%
     - 35.82
     - 34.42
     - +4.1%
   * -
     - all 16,100 nets
     -
     -
     -
     - −1.5%
     -
     -
     - +5.6%
   * - top
     - ``rd_data[60]``
     - ``rd_`` port
     - 108.2
     - 108.8
     - −0.5%
     - 0.29
     - 0.27
     - +6.7%
   * -
     - ``cd_data[4]``
     - ``cd_`` port
     - 551.7
     - 556.2
     - −0.8%
     - 3.67
     - 3.42
     - +7.2%
   * -
     - ``clknet_0_clock_east_tap_out``
     - clock
     - 2,393.4
     - 2,420.3
     - −1.1%
     - 16.30
     - 16.02
     - +1.7%
   * -
     - ``clock_centre_out``
     - longest, 154.7 um
     - 2,084.7
     - 2,093.2
     - −0.4%
     - 21.14
     - 23.49
     - −10.0%
   * -
     - all 9,775 nets of both files
     -
     -
     -
     - −1.2%
     -
     -
     - +7.3%

Both files hold the resistance of every via: 17.2 Ω a cut on V1 to V3,
11.8 Ω on V4 and V5, 8.2 Ω on V6 and V7 and 6.3 Ω on V8. The extraction rules
have no via table and the kit's technology LEF gives the cut layers no
resistance, so both extractions take it from the cut layers of the layout
database. The flow's sessions set these values there from the platform's RC
settings, and sign-off sets the same values in its own session. The hand-off
file adds each via to the resistor of the wire beside it, so none of its
resistors reads 17.2 Ω, while sign-off writes the via at a cell pin as a
resistor of its own.

The hand-off resistance is 0.4% to 2.0% lower. Sign-off has between 0.64 and
0.71 Ω more for each resistor that it writes, on nets of every size, so the
difference lies at the ends of the wires and not in the resistance of a
micron of wire. On the two-pin nets of one M2 wire and one V1 via, sign-off
counts each wire with half its width added at each end, and the hand-off
extraction counts it a few hundredths of a micron shorter than drawn.

The hand-off capacitance is higher on short nets: 15.9% in the engine and
19.2% in the top on nets under 1 fF, 3.4% to 9.9% on nets of 1 to 20 fF and
within 2% on nets of 20 fF and more. The clock tree's nets (``clknet_``),
summed apart, have 12.6% more in the engine and 9.5% more in the top. The
6.7% of ``rd_data[60]`` is 0.02 fF. One net goes the other way: the longest
net of the top, ``clock_centre_out``, which carries ``core_clk`` from the
centre of the trunk to its west and east runs, has 10.0% less (21.14 fF
against 23.49 fF). Both extractions read the same rules file, and the
difference comes from their own capacitance models, which was not traced
further. The sign-off files are therefore the reference where a figure
depends on a few femtofarads or a few ohms, and timing of the top with the
hand-off files puts its clock arrivals a few picoseconds early (see the
specification, section Port timing).

The top's hand-off file holds 18 nets that sign-off's file does not: the
inputs of the register port that nothing in the block reads, ``csr_addr``
bits 1 and 0 and ``csr_wdata`` bits 31 to 16. The hand-off file writes each
of them with its port alone and no resistor, and sign-off leaves them out.
The engine's two files hold the same nets.

Release 1.3
===========

Release 1.3 is release 2.1's design at the 1,067 MHz grade, for the
controller of release 1.2, which it supersedes. Its RTL is release 2.1's,
with the failure flag and the 81 memory clock gates, and both levels are
laid out anew at 937 ps inside release 1.2's outlines, pins, macro places
and grid. The function, every latency in ``core_clk`` cycles, the ports
and the constraints are those of release 1.2. The engine of run e34 and
the top of run t48 end SIGNOFF PASS under the drop split of section Drop
split of the gated releases (specification, section Release 1.3).

Since commit ee23e89 release 1.3 carries the mends of STATUS at a core
reset and of the engine's load buffer (``patches/load_buffer_and_status``),
and both levels are laid out again (runs e34 and t48). The ports, pins,
constraints and latencies are unchanged. The figures of the views in this
section (arcs, insertion delays, power, parasitics) were measured on the
layouts before the mends (runs e28 and t41, record h09). On the new views,
``make integration-figures`` finds every arc within 1% of flat timing, and
the manifests of the new views are in ``runs/handoff/1.3``.

.. list-table:: What release 1.3 changes for the chip
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - release 1.2
     - release 1.3
     - release 2.1
   * - ``core_clk``, functional mode
     - 937 ps
     - 937 ps
     - 833 ps
   * - ``reg_clk``, and both clocks in shift
     - 4.0 ns, 10 ns
     - the same
     - the same
   * - LEF of the block and of the engine
     - section Pins
     - the same files byte for byte
     - the same files byte for byte
   * - SDC, both modes
     - section Port timing
     - the same periods, bounds, port budgets and commands, with other
       reference flops for the budgets
     - the period, bounds and budgets of 833 ps
   * - Liberty
     - section Timing models
     - the arcs of release 1.3's layouts (section Timing models of
       release 1.3)
     - the arcs of release 2.1's layouts
   * - netlist, SPEF and GDS
     - the routed top of release 1.1 with the change of metal
     - layouts of their own, with the 81 memory clock gates
     - layouts of their own, with the 81 memory clock gates
   * - ``core_clk`` insertion at the top's flops, slow corner, mean
     - 315.9 ps
     - 318.8 ps
     - 324.2 ps
   * - drop shares, engine and top
     - 2.0% and 1.0%
     - 0.65% and 2.35%
     - 0.65% and 2.35%
   * - power on the six-pass workload, typical corner (estimates)
     - 276.4 mW
     - 117.2 mW
     - 131.7 mW

The chip's constraints for the block are those of release 1.2, and it
places the block where release 1.2 stands. The gates need nothing from the
chip, as in release 2.1 (section Release 2.1). The timing models carry no
arc of the gates, and the chip must time the block with the models of
release 1.3 and not with those of release 1.2.

Views of release 1.3
--------------------

``make handoff`` builds the views of release 1.3 in ``build/handoff`` from
the layouts as they stand in ``build/ldpc_engine_lp`` and
``build/ldpc_top_lp``. The top's timing models and mode SDCs are written
under ``sdc/ldpc_top.sdc`` and the engine's functional SDC under
``sdc/ldpc_engine_func.sdc``, the constraints of release 1.2, which the
whole runs e28 and t41 read too. The flow's own files
(``sdc/ldpc_top_lp.sdc``, ``sdc/ldpc_engine_lp_func.sdc``) add only the
gates' lead of 70 ps while the clocks are ideal, which a session on the
routed layout leaves out. Written with them, the top's slow model and both
of its mode SDCs came out the same bytes, and the engine's functional SDC
the same lines, and no written SDC holds a ``set_clock_latency`` (record
h09). Each manifest names the level's run in the run table and the folder of
its whole run in ``build/signoff`` with its verdict (e28 and t41, SIGNOFF
PASS), and ``make handoff-verify HANDOFF_RELEASE=1.3`` holds a rebuild's
views to the committed manifests in ``runs/handoff/1.3``.

The views were set beside those of release 1.2 in ``build/handoff_1_2`` and
of release 2.1 in ``build/handoff_2_1`` by ``scripts/handoff_lp_compare.py``,
run on each pair with both levels' whole runs. The figures of this section come from those two runs,
from ``make integration-figures`` and from ``make handoff-spef-compare``,
on the engine of run e28 and the top of run t41 (record h09).

Abstracts and constraints of release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both abstracts are the same files as those of release 1.2, 28,925 bytes for
the engine and 48,927 bytes for the top, and therefore also those of
releases 2.0 and 2.1. The block keeps the outline, the 275 signal pins of
section Pins with their layers and spans, the supply pins and the
obstructions, and the routed DEF places every pin where the abstract does.
The main grid is that of section Power.

The mode SDCs of both levels hold the same periods, the same ten bounds of
937 ps at the top, the same port delays (540 and 544 at the top, 350 and
352 in the engine, in the functional and shift modes) and the same other
commands as release 1.2's. Only the reference flops of the budgets differ,
since the layout picks the flop nearest the mean clock arrival. Against
release 2.1, ``core_clk`` and the ten bounds take 937 ps in place of
833 ps, the 46 functional delays of ``scan_in`` and ``scan_out`` bits 22
to 0 take 187.4 ps in place of 166.6 ps, and the engine's 175 functional
maximum delays take 468.5 ps in place of 416.5 ps.

.. list-table:: Reference flops of the budgets, release 1.3, arrival in ps
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - clock
     - flop
     - slow
     - typical
     - fast
   * - ``core_clk``
     - ``u_collector.g_entry[1].last``
     - 318.5
     - 237.5
     - 191.6
   * - ``reg_clk``
     - ``u_registers.passes[11]``
     - 325.6
     - 240.8
     - 192.2

The ``core_clk`` reference lies within 0.3 ps of the mean arrival of the
top's ``core_clk`` flops at every corner, and the ``reg_clk`` reference
0.8 to 1.8 ps above that of the ``reg_clk`` flops. The engine's budgets
count from ``u_column.c5_syndrome[59]``, in place of
``u_load.g_entry[1].data[8]`` in release 1.2.

Timing models of release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The comparison reads every arc at zero slew and 10 fF of output
capacitance in all and counts an arc as moved where it changes by 1 ps or
more. Against release 1.2, 124 of the top's 127 setup arcs move at the slow
corner, 124 of the 125 hold arcs, 125 of the 129 clocks to output and 124
of the 129 earliest clocks to output. Against release 2.1 the counts are
122, 122, 126 and 126. In the engine's models 99 of the 99 setup arcs move
at the slow corner against both releases, and every clock to output
against release 1.2. The engine's arcs lie inside the block, and the top's
layout was closed with them.

.. list-table:: Arcs of ldpc_top at the slow corner, release 1.2 (run t14), release 1.3 (run t41) and release 2.1 (run t22), in ps
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - ports
     - arc
     - 1.2
     - 1.3
     - 2.1
   * - ``core_clk``
     - shortest clock tree path
     - 289.8
     - 280.7
     - 291.7
   * -
     - longest clock tree path
     - 347.7
     - 348.0
     - 358.9
   * - ``reg_clk``
     - shortest clock tree path
     - 297.7
     - 312.8
     - 314.0
   * -
     - longest clock tree path
     - 319.4
     - 335.6
     - 336.2
   * - ``rd_data``
     - setup
     - −93.7
     - −73.8
     - −82.9
   * - ``rd_ready``
     - clock to output
     - 630.3
     - 646.3
     - 603.5
   * - ``cd_ready``
     - setup
     - −20.9
     - −60.8
     - −117.9
   * -
     - hold
     - 204.1
     - 260.5
     - 267.3
   * - ``cd_data``
     - clock to output
     - 548.0
     - 563.9
     - 503.5
   * - ``cd_passes``
     - clock to output
     - 565.5
     - 558.7
     - 485.1
   * - ``csr_addr``
     - setup
     - 420.8
     - 425.0
     - 461.2
   * - ``csr_rdata``
     - clock to output
     - 525.0
     - 565.7
     - 581.4
   * - ``csr_ack``
     - clock to output
     - 1,137.2
     - 681.9
     - 730.4
   * - ``scan_in``, ``core_clk`` chains
     - setup
     - 133.2
     - 184.9
     - 152.6
   * - ``scan_out``, ``core_clk`` chains
     - clock to output
     - 791.7
     - 852.6
     - 793.1

Each figure is the worst arc of its port group, the largest but for the
shortest clock tree path, which is the least. ``csr_ack`` comes 455.3 ps
earlier than in release 1.2 at the slow corner. In releases 1.2, 2.0 and 2.1
this arc was set by how each layout buffers the register domain's reset
ahead of the port's NOR2 (section Release 2.0), and release 1.3's path was
not traced. The arc stays within the 2 ns that the register port's budget
leaves inside the block. The largest move of an engine arc against release
1.2 is ``st_idle``'s clock to output, 81.0 ps later at the slow corner
(372.3 to 453.3 ps), which the top synchronizes into the register domain.
The engine's ``core_clk`` tree paths span 130.4 to 194.3 ps at the slow
corner, against 143.4 to 195.8 ps in release 1.2 and 135.9 to 199.2 ps in
release 2.1.

Clock insertion of release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table gives the insertion delay of each clock in release 1.3, timed as
in section Insertion delay.

.. list-table:: Insertion delay of release 1.3 in ps (mean, and least to greatest)
   :header-rows: 1
   :widths: 22 26 26 26

   * - sinks
     - slow
     - typical
     - fast
   * - top's ``core_clk`` flops
     - 318.8 (304.8 to 335.4)
     - 237.5 (224.1 to 248.8)
     - 191.8 (178.8 to 201.5)
   * - top's memories
     - 305.7 (291.6 to 318.9)
     - 227.4 (221.1 to 238.0)
     - 183.5 (177.8 to 192.2)
   * - ``reg_clk`` flops
     - 324.8 (319.6 to 328.4)
     - 239.5 (233.3 to 243.8)
     - 190.4 (183.2 to 195.6)
   * - engine clock pins
     - 142.4 to 142.7
     - 106.8 to 107.5
     - 86.4 to 87.2
   * - engine sinks through the engine's model, earliest early to latest
       late
     - 281.1 to 348.0
     - 210.4 to 255.5
     - 170.4 to 203.1

The ``reg_clk`` flops' mean lies 6.0 ps above that of the top's
``core_clk`` flops at the slow corner and 2.0 ps above at the typical
corner, where the top flow aims for it to lie below, and 1.4 ps below at
the fast corner. Run t41 passes setup and hold in both modes, and this was
not followed further. The engine's model gives its ``core_clk`` pin
4.20 fF, against 3.72 fF in release 1.2 and 7.41 fF in release 2.1, and
flat timing puts the engine's first buffer 1.0 ps after the pin. Set
against the same span timed flat, the engine sinks read through the model
0.2 to 0.6 ps later at the slow corner, 0.1 to 0.4 ps at the typical corner
and 0.2 ps at most at the fast corner. The top's model has clock tree
paths of 280.7 to 348.0 ps for ``core_clk`` and 312.8 to 335.6 ps for
``reg_clk`` at zero slew and the slow corner, which hold the flat arrivals
of the top's own flops at every corner.

Models against flat timing of release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make integration-figures`` sets the models of release 1.3 beside flat
timing of its layouts, with each output's tables read at 10 fF beyond its
pin's capacitance, and passes its bad input first. Every arc of the views
lies within 1% of flat timing. Every setup and hold arc of the top agrees
with flat timing with the derate within 0.2%, and every one of the
engine's within 0.5%, the largest a ``cfg_first_threshold`` setup of
−10.3 ps at the slow corner that agrees to 0.05 ps. Every clock-to-output
arc of both levels, latest and earliest, agrees with flat timing without
the derate within 0.2%. The fast ``scan_in`` setup, which releases 2.1 and
3.0 list as a miss over 1%, reads 59.3 ps in the model and in flat timing.

Power of release 1.3
^^^^^^^^^^^^^^^^^^^^

The table gives each level's power on the six-pass workload at the typical
corner from the table of instance power of its whole run
(``scripts/power_groups.py``), which leaves out the power that the drop
analyses add to the memories. The runs' own totals include it, 49.35 mW in
run e28 and 229.33 mW in run t41 with the engines. The memory macros have
typical-corner views only, so every figure is an estimate.

.. list-table:: Power of releases 1.2 (runs e09, t14), 1.3 (runs e28, t41) and 2.1 (runs e23, t33), mW (estimates)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - group
     - engine 1.2
     - engine 1.3
     - engine 2.1
     - top's own 1.2
     - top's own 1.3
     - top's own 2.1
   * - memories
     - 53.95
     - 19.37
     - 21.52
     - 27.30
     - 7.34
     - 8.11
   * - clock network and gates
     - 1.58
     - 1.39
     - 1.55
     - 1.37
     - 1.28
     - 1.41
   * - registers
     - 3.11
     - 3.13
     - 3.51
     - 1.70
     - 1.71
     - 1.94
   * - logic
     - 2.48
     - 2.44
     - 3.02
     - 1.55
     - 1.60
     - 1.82
   * - level
     - 61.12
     - 26.33
     - 29.60
     - 31.93
     - 11.93
     - 13.29

The block draws 117.24 mW in release 1.3, the top's own 11.93 mW and four
engines of 26.33 mW, against 276.42 mW in release 1.2 for the same workload
of 23,485 ns, 57.6% less. The memories draw 64.1% less in the engine and
73.1% less in the top, and the rest of each level changes by 0.2 mW at
most. Against release 2.1 the block draws 11.0% less at the longer
period, and the energy of the workload is about the same, 2,753 nJ against
2,751 nJ. The drop analyses keep every memory at the requirements' power.
The engine's drop reads 0.46% on VDD and 0.44% on VSS (run e28), and the
sign-off command reads the top's at 2.07% on both rails at the engine
nodes (run t41), each within its share.

``make handoff-spef-compare`` sets the hand-off SPEF beside the extraction
of each level's whole run as section Parasitics describes. The sums over
the nets differ by −1.2% in resistance and +7.3% in capacitance at the top
(10,183 nets) and by −1.5% and +5.6% in the engine (15,519 nets), and the
top's hand-off file again holds the 18 unread inputs alone.

Release 3.0
===========

Release 3.0 is a two-engine derivative of release 2.1 for a controller
whose host link needs about half the block's rate. It places release 2.1's
engine twice, unchanged, around a top of its own, ``ldpc_top_x2``, on a die
of 321.84 by 160.92 um. The function, every latency of one codeword in
``core_clk`` cycles, the 833 ps period and the port budgets are those of
release 2.1. The codeword interval doubles to 1,740.9 cycles for six-pass
codewords, 2.82 GB/s, and the scan ports narrow to 16 bits. Its top ends
SIGNOFF PASS (run t50), with the engine of run e35, under the drop split
of section Drop split of the gated releases (specification, section
Two-engine derivative).

Since commit ee23e89 release 3.0 carries the mends of STATUS at a core
reset and of the engine's load buffer, with release 2.1's new engine and a
new top (runs e35 and t50). The figures of the views in this section were
measured on the layouts before the mends (runs e23 and t34, record h07). On
the new views, ``make integration-figures HANDOFF_RELEASE=3.0`` finds every
arc within 1% of flat timing but the top's typical ``scan_in`` setup to the
register clock (-0.3 ps against -0.4 ps), and the manifests of the new views
are in ``runs/handoff/3.0``.

.. list-table:: What release 3.0 changes for the chip
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.1
     - release 3.0
   * - outline
     - 423.36 x 211.68 um
     - 321.84 x 160.92 um
   * - ``scan_in``, ``scan_out``
     - 24 bits, the top's ``reg_clk`` chain on bit 23
     - 16 bits, the top's ``reg_clk`` chain on bit 15
   * - STATUS[7:6]
     - ``st_idle`` of engines 2 and 3
     - 1 outside a core reset, 0 in it
   * - ``rd_`` and ``cd_`` pins
     - west and east edges, 109.2 to 119.2 um and 77.9 to 124.9 um
     - west and east edges, 48.9 to 59.9 um and 48.9 to 55.7 um, at the channel's mouth
   * - ``core_clk`` pin
     - south edge, x 211.692 um
     - south edge, x 160.860 um
   * - engine views
     - release 2.1's
     - the same files, byte for byte
   * - ``core_clk`` insertion at the top's flops, slow corner, mean
     - 324.2 ps
     - 275.6 ps
   * - power on the six-pass workload, typical corner (estimates)
     - 131.7 mW
     - 67.7 mW

The constraints of the chip for the block are release 2.1's, with the scan
ports of 16 bits: the top's ``reg_clk`` chain is ``scan_in[15]`` and
``scan_out[15]``, and every other scan port is on ``core_clk``.

Views of release 3.0
--------------------

``make handoff HANDOFF_RELEASE=3.0`` builds the views of release 3.0 in
``build/handoff_3_0`` from the layout as it stands in ``build/ldpc_top_x2``,
with release 2.1's engine views beside them. The top's timing models and
mode SDCs are written under ``sdc/ldpc_top_x2.sdc``, each model in a
session of its own corner. The target fails unless every engine view is
the same bytes as release 2.1's hand-off view, and each mode SDC the same
lines. The session that writes a mode SDC orders the memories' derate lines
anew each time, so the hand-off sorts them by library cell, and the engine's
SDCs of releases 2.1 and 3.0 are then the same bytes too. The manifests
name run e23 for the engine and t34 for the top, with their verdicts, give
every view's SHA-256, and fail unless the run judged the level's DEF as it
stands. ``make handoff-verify HANDOFF_RELEASE=3.0`` holds a rebuild's views
to the committed manifests in ``runs/handoff/3.0`` (record c07).

``make handoff-x2-compare`` sets the top's views beside release 2.1's and
fails where an engine view differs or a run is missing or stale. It must
first fail on a copy of the engine's abstract with one byte changed.
``runs/h07_handoff_x2_compare.txt`` holds its output at commit c0ff9b2. The
16 scan pins of bits 23 to 16 go, no pin is added or changes edge, and 241
of the 259 remaining pins move. Of the 518 arcs of each model, 36 go and 4
come with the scan bits, and 481 of the others move by 1 ps or more at the
slow corner. ``csr_ack``'s clock to output rises from 730.4 to 856.1 ps,
within the register port's budget of 2 ns.

Clock insertion of release 3.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Insertion delay of release 3.0 in ps (mean, and least to greatest), top's model
   :header-rows: 1
   :widths: 22 26 26 26

   * - sinks
     - slow
     - typical
     - fast
   * - top's ``core_clk`` flops
     - 275.6 (268.1 to 283.3)
     - 204.4 (197.4 to 210.3)
     - 164.3 (156.7 to 169.0)
   * - top's memories
     - 261.6 (252.0 to 271.0)
     - 192.2 (183.8 to 199.1)
     - 152.8 (145.0 to 158.9)
   * - ``reg_clk`` flops
     - 262.7 (258.3 to 266.3)
     - 193.1 (188.0 to 195.8)
     - 153.7 (147.7 to 157.3)
   * - engine clock pins
     - 102.7 to 102.9
     - 77.1 to 77.4
     - 62.5 to 62.8

The tree is shorter than release 2.1's because the trunk climbs 52 um to
the channel and runs about 77 um to each engine, where release 2.1's
reached four engines and two strips. The ``reg_clk`` flops' mean lies
12.9 ps below that of the top's ``core_clk`` flops at the slow corner.

Models against flat timing of release 3.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make integration-figures HANDOFF_RELEASE=3.0`` sets the models of
release 3.0 beside flat timing of its layouts. The engine sinks read
through the engine's model within 1.0 ps of flat timing at every corner.
Three figures differ by more than 1%, each a setup arc that the models give
0.5 to 0.6 ps below flat timing: ``cd_ready``'s setup at the typical
(−54.7 against −54.1 ps) and fast corners (−41.5 against −41.0 ps) and
``scan_in``'s setup at the fast corner (34.8 against 35.4 ps). All three
come from the engine's clock entry of release 2.1's section Clock
insertion. Each run buffer of the trunk drives its engine's pin and the tap
of its half of the band, so the lumped capacitance of the engine's model
also delays the top's own registers. They stay listed as misses
(record h07).

Power of release 3.0
^^^^^^^^^^^^^^^^^^^^

On the six-pass workload at the typical corner, without the drop
analysis's additions, the top draws 8.50 mW of its own (memories 5.01,
clock network and gates 1.06, registers 1.34, logic 1.09 mW, run t29) and
the block 67.71 mW with two engines at 29.60 mW (run e16), against
131.70 mW in release 2.1. The memories have typical-corner views only, so
every figure is an estimate. The sign-off command's drop of the top stays
open at 2.14% on VDD and 1.91% on VSS, read at the two engine nodes alone,
and the top flow's own estimate reads 0.30% and 0.35%.

Release 2.1
===========

Release 2.1 is release 2.0 with the clock pin of every memory macro gated
by that macro's own access enable inside its wrapper
(``patches/memory_clock_gating``). A RAM's ``clk`` is opened by its
``enable``, and a register file's ``rclk`` and ``wclk`` by its ``read``
and ``write``. Each gate is an ICGx5 with its test enable tied low, and
each engine holds 18 of them and the top 9, 81 in the block. The function,
every latency in ``core_clk`` cycles, the 833 ps period and the ports are
those of release 2.0. Both levels are laid out again inside release 2.0's
outlines, pins and memory places, and both are signed off under the drop
split of section Drop split of the gated releases (runs e35 and t49;
specification, section Memory clock gating).

Since commit ee23e89 release 2.1 carries the mends of STATUS at a core
reset and of the engine's load buffer, and both levels are laid out again
(runs e35 and t49). The figures of the views in this section were measured
on the layouts before the mends (runs e16, e23, t22 and t33, records h05
and h06). On the new views, ``make integration-figures HANDOFF_RELEASE=2.1``
finds every arc within 1% of flat timing, and the manifests of the new views
are in ``runs/handoff/2.1``.

.. list-table:: What release 2.1 changes for the chip
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.0
     - release 2.1
   * - ``core_clk`` and ``reg_clk``, both modes
     - 833 ps and 4.0 ns, 10 ns in shift
     - the same
   * - LEF of the block and of the engine
     - section Views of release 2.0
     - the same files byte for byte
   * - SDC, both modes
     - section Constraints of release 2.0
     - the same periods, bounds, port budgets and commands, with other
       reference flops for the budgets
   * - Liberty
     - section Views of release 2.0
     - the arcs of release 2.1's layouts (section Timing models of
       release 2.1)
   * - netlist, SPEF and GDS
     - the grade's layouts
     - layouts of their own, with the 81 memory clock gates
   * - ``core_clk`` insertion at the top's flops, slow corner, mean
     - 329.8 ps
     - 324.2 ps
   * - power on the six-pass workload, typical corner (estimates)
     - 310.5 mW
     - 131.7 mW

The gates need nothing from the chip. They lie inside the levels on the
``core_clk`` tree, their enables come from the levels' own registers, and
``scan_en`` does not open them, so a memory receives a clock edge only in a
cycle that accesses it, in shift as in functional operation. Sign-off times
each gate's enable against its clock inside its level, and the timing
models carry no arc of the gates. The chip's constraints for the block are
those of release 2.0.

Views of release 2.1
--------------------

``make handoff HANDOFF_RELEASE=2.1`` builds the views of release 2.1 in
``build/handoff_2_1`` from the layouts as they stand in
``build/ldpc_engine_1200_lp`` and ``build/ldpc_top_1200_lp``. The top's
timing models and mode SDCs are written under ``sdc/ldpc_top_1200.sdc`` and
the engine's functional SDC under ``sdc/ldpc_engine_1200_func.sdc``, the
constraints of release 2.0, which the whole runs of release 2.1 read too.
The variant's own files (``sdc/ldpc_top_1200_lp.sdc``,
``sdc/ldpc_engine_1200_lp_func.sdc``) add only a clock latency at the gates
and the macro pins while the clocks are ideal, which a session on the routed
layout leaves out. Written with them, the top's slow model and both of its
mode SDCs came out the same bytes, and the engine's functional SDC the same
lines (record h05). Each manifest names the level's run in the run table and
the folder of its whole run in ``build/signoff`` with its verdict (e23 and
t33, SIGNOFF PASS), gives every view's SHA-256, and fails unless that run
judged the level's DEF as it stands. Every GDS is written with a fixed date
in its headers and the memories' derate lines of each mode SDC are sorted,
so a rebuild gives the same bytes, which ``make handoff-verify
HANDOFF_RELEASE=2.1`` checks against the committed manifests in
``runs/handoff/2.1`` (record c07).

``make handoff-lp-compare``, a target until commit e73a42c, set the views
of both levels beside those of release 2.0 in ``build/handoff_2_0`` and
wrote ``build/handoff_compare/lp/figures.txt`` in about 7 s. It failed
where an abstract differed from release 2.0's in any byte, and where a
level's whole run was missing, not whole or not of the layout in its build
folder, and it first had to fail on a copy of the engine's abstract with
one byte changed. The figures below come from that target and from
``make integration-figures``, then run on release 2.1 as the default, on
the engine of run e16 and the top of run t22, at commit 1e2b88e (record
h05).

Abstracts and constraints
^^^^^^^^^^^^^^^^^^^^^^^^^

Both abstracts are the same files as those of release 2.0, 28,925 bytes
for the engine and 48,927 bytes for the top, so the block keeps release
1.x's outline, 275 signal pins, supply pins and obstructions. The mode SDCs
of both levels set the same periods, the same ten bounds of 833 ps at the
top, the same port delays (540 and 544 at the top, 350 and 352 in the
engine, in the functional and shift modes) and the same other commands.
Only the reference flops of the budgets differ, since the layout picks the
flop nearest the mean clock arrival.

.. list-table:: Reference flops of the budgets, release 2.1, arrival in ps
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - clock
     - flop
     - slow
     - typical
     - fast
   * - ``core_clk``
     - ``u_collector.g_entry[1].data[9]``
     - 323.8
     - 242.5
     - 196.9
   * - ``reg_clk``
     - ``u_registers.flip_target[10]``
     - 325.6
     - 239.8
     - 190.2

The engine's budgets count from ``u_unload.ul_last`` in place of
``u_column.c2_syndrome[223]``.

Timing models of release 2.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The comparison reads every arc at zero slew and 10 fF of output
capacitance in all, as release 2.0's comparison did, and counts an
arc as moved where it changes by 1 ps or more. In the top's models 127 of
the 127 setup arcs move at the slow corner, 124 of the 125 hold arcs, 126
of the 129 clocks to output and 122 of the 129 earliest clocks to output,
and at the fast corner 118, 121, 124 and 123. In the engine's models every
setup, hold and clock-to-output arc moves at the slow and typical corners.
The engine's clock tree is 25.7 to 36.1 ps shorter at the slow corner, so
the setup of its inputs rises, by up to 146.7 ps (``ul_ready``, from
−87.0 to 59.7 ps), and their hold and its clocks to output fall. These arcs
lie inside the block, and the top's layout was closed with them.

.. list-table:: Arcs of ldpc_top, release 2.0 (run t17) and release 2.1 (run t22), in ps
   :header-rows: 1
   :widths: 16 24 10 10 10 10 10 10

   * - ports
     - arc
     - slow 2.0
     - 2.1
     - typical 2.0
     - 2.1
     - fast 2.0
     - 2.1
   * - ``core_clk``
     - shortest clock tree path
     - 298.9
     - 291.7
     - 223.6
     - 215.1
     - 179.6
     - 171.9
   * -
     - longest clock tree path
     - 373.6
     - 358.9
     - 273.7
     - 262.4
     - 216.9
     - 214.1
   * - ``reg_clk``
     - shortest clock tree path
     - 300.7
     - 314.0
     - 225.0
     - 231.0
     - 178.5
     - 182.0
   * -
     - longest clock tree path
     - 326.7
     - 336.2
     - 250.4
     - 247.4
     - 207.8
     - 198.1
   * - ``rd_data``
     - setup
     - −138.3
     - −82.9
     - −118.8
     - −86.0
     - −98.4
     - −80.6
   * - ``rd_ready``
     - clock to output
     - 650.1
     - 603.5
     - 475.2
     - 440.7
     - 378.3
     - 347.5
   * - ``cd_ready``
     - setup
     - −127.7
     - −117.9
     - −98.8
     - −92.9
     - −76.3
     - −75.4
   * -
     - hold
     - 305.4
     - 267.3
     - 222.6
     - 198.1
     - 176.7
     - 160.6
   * - ``cd_data``
     - clock to output
     - 520.6
     - 503.5
     - 379.1
     - 366.8
     - 300.5
     - 291.5
   * - ``cd_valid``
     - clock to output
     - 543.6
     - 484.3
     - 392.5
     - 358.4
     - 307.3
     - 287.2
   * - ``csr_addr``
     - setup
     - 469.8
     - 461.2
     - 282.1
     - 278.8
     - 183.7
     - 184.4
   * - ``csr_rdata``
     - clock to output
     - 589.4
     - 581.4
     - 413.4
     - 406.1
     - 312.1
     - 305.7
   * - ``csr_ack``
     - clock to output
     - 540.4
     - 730.4
     - 383.2
     - 511.6
     - 294.1
     - 387.8
   * - ``scan_in``, ``core_clk`` chains
     - setup
     - 95.0
     - 152.6
     - 51.6
     - 87.7
     - 29.8
     - 54.8
   * - ``scan_out``, ``core_clk`` chains
     - clock to output
     - 824.4
     - 793.1
     - 592.8
     - 562.3
     - 457.5
     - 435.4

Each figure is the worst arc of its port group, the largest but for the
shortest clock tree path, which is the least. ``csr_ack`` comes 190.0 ps
later at the slow corner, for the cause that record h04 gives between
releases 1.2 and 2.0. Its worst path starts at
``u_resets.u_reg_reset_sync.stage2``. Release 2.0's layout drove the
reset's inverter from the synchronizer itself, and release 2.1's reaches
it through a buffer and the NOR2 ahead of the port buffer through two more,
the first of them with 16 loads, and one after it, 730.1 ps in all when
timed on the routed netlist without the derate. The arc stays within the
2 ns that the register port's budget leaves inside the block. The chip must
time the block with the models of release 2.1 and not with those of
release 2.0.

Clock insertion
^^^^^^^^^^^^^^^

The table gives the insertion delay of each clock in release 2.1, timed as
in section Insertion delay.

.. list-table:: Insertion delay of release 2.1 in ps (mean, and least to greatest)
   :header-rows: 1
   :widths: 22 26 26 26

   * - sinks
     - slow
     - typical
     - fast
   * - top's ``core_clk`` flops
     - 324.2 (304.3 to 346.1)
     - 241.9 (225.0 to 257.8)
     - 195.5 (178.4 to 210.4)
   * - top's memories
     - 309.7 (298.6 to 319.0)
     - 231.8 (226.0 to 238.0)
     - 188.0 (182.3 to 192.1)
   * - ``reg_clk`` flops
     - 324.9 (320.4 to 328.8)
     - 239.7 (235.5 to 242.6)
     - 190.7 (185.2 to 194.6)
   * - engine clock pins
     - 146.0 to 147.4
     - 109.2 to 110.5
     - 88.0 to 89.3
   * - engine flops, pin and own tree
     - 324.6 to 326.2
     - 237.1 to 238.6
     - 188.0 to 189.4

The ``reg_clk`` flops' mean lies 0.7 ps above that of the top's
``core_clk`` flops at the slow corner, where release 2.0's lay 15.3 ps
below, and 2.2 and 4.8 ps below at the typical and fast corners. The
engine's first clock buffer stands 46.7 um from its ``core_clk`` pin, where
release 2.0's stood about 1.4 um from it, because the memory gates tap the
tree near its root. The pin therefore carries 6.24 fF and 987 ohm of wire
inside the engine, against 0.20 fF in release 2.0, and the engine's model
gives the pin 7.41 fF against 1.36 fF. The model's clock tree paths hold
that wire's delay and slew, and they span every clock sink of the engine,
its memory pins included, from the earliest early arrival to the latest
late one. Set against the same span timed flat, the engine's sinks read
through its model within 1.0 ps (0.3%) of flat timing at the slow corner
and within 0.7 ps at the typical and fast corners (record h06). Flat
timing gives the engine's clock pin the arrival at its first buffer, 2.7
to 3.0 ps after the pin itself, and the engine flops lie midway at 329.2 to
330.8 ps at the slow corner. The chip balances its tree at the block's
pins with the top's model, whose clock tree paths hold the flat arrivals
of the top's own flops at every corner.

Models against flat timing of release 2.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make integration-figures HANDOFF_RELEASE=2.1`` sets the models of release
2.1 beside flat timing of its layouts, with each output's tables read at 10
fF beyond its pin's capacitance. Every clock-to-output arc of both levels,
latest and earliest, agrees with flat timing without the derate within 0.3%,
and every setup and hold arc with flat timing with the derate within 0.6%,
but for the top's ``scan_in`` setup at the fast corner, 54.8 ps against 55.4
ps (1.1%). That figure comes from the engine's clock entry: the lumped 7.41
fF slows the top's buffer that drives the engine's pin by 0.64 ps against
the shielded wire seen flat, and the engine's capture clock arrives 0.67 ps
later through the models. A Liberty pin cannot carry the wire otherwise, and
the engine is used as released, so the figure stays listed as a miss of 0.6
ps on a path with 882 ps of slack (record h06).

Power of release 2.1
^^^^^^^^^^^^^^^^^^^^

The table gives each level's power on the six-pass workload at the typical
corner from the table of instance power of its whole run, which leaves out
the power that the drop analyses add to the memories. The runs' own totals
include it, 51.96 mW in run e16 and 240.42 mW in run t22 with the engines.
The memory macros have typical-corner views only, so every figure is an
estimate.

.. list-table:: Power of release 2.0 (runs e13, t17) and release 2.1 (runs e16, t22), mW (estimates)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - group
     - engine 2.0
     - engine 2.1
     - top's own 2.0
     - top's own 2.1
   * - memories
     - 60.45
     - 21.52
     - 30.57
     - 8.11
   * - clock network and gates
     - 1.83
     - 1.55
     - 1.60
     - 1.41
   * - registers
     - 3.44
     - 3.51
     - 1.93
     - 1.94
   * - logic
     - 2.93
     - 3.02
     - 1.77
     - 1.82
   * - level
     - 68.65
     - 29.60
     - 35.87
     - 13.29

The block draws 131.70 mW in release 2.1, the top's own 13.29 mW and four
engines of 29.60 mW, against 310.47 mW in release 2.0, 57.6% less for the
same workload of 20,889 ns. The memories draw 64.4% less in the engine and
73.5% less in the top, since each receives a clock edge only when it is
accessed, and the rest of each level changes by less than 0.3 mW. The
drop analyses keep every memory at the requirements' power. The engine's
drop reads 0.51% on VDD and 0.49% on VSS within its share of 0.65% (run
e23, e16's layout signed off again), and the sign-off command reads the
top's at 2.18% on both rails at the engine nodes, within 2.35% (run t33),
for the cause given in section Power of the specification.

Release 2.0
===========

Release 2.0 is a second speed grade of the block, with ``core_clk`` at
1,200 MHz (833 ps), half the 2,400 MT/s NAND bus rate. It has the function
of release 1.2, the failure flag included, and every latency of the
specification in ``core_clk`` cycles, so the sequencer, the buffer manager
and the register port see the same protocols cycle for cycle. ``reg_clk``
stays at 250 MHz, and both clocks shift at 10 ns. The outline, the signal
pins, the supply pins and the obstructions of the abstract must be those of
release 1.x, so that the chip places the block where release 1.x stands. The
layout inside the outline is the grade's own, built from the RTL of release
1.2 and closed at 833 ps (specification, section Speed grades).

.. list-table:: What release 2.0 changes for the chip
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.2
     - release 2.0
   * - ``core_clk``, functional mode
     - 1,067 MHz (937 ps)
     - 1,200 MHz (833 ps)
   * - ``reg_clk``, and both clocks in shift
     - 250 MHz, 100 MHz
     - the same
   * - bound on every crossing and on each reset input, in both modes of
       the SDC
     - 937 ps
     - 833 ps
   * - port budgets
     - section Port timing
     - the same, but 166.6 ps for ``scan_in`` and ``scan_out`` bits 22 to
       0 in the functional mode
   * - shortest ``core_rst_n`` pulse, 16 ``core_clk`` cycles in release
       1.x and 17 in release 2.0
     - 15.0 ns
     - 14.2 ns
   * - ``rd_ready`` after a core reset, at most 32 ``core_clk`` cycles
     - 30.0 ns
     - 26.7 ns
   * - six-pass workload, a codeword every 870.5 cycles
     - 5.02 GB/s
     - 5.65 GB/s
   * - LEF
     - outline, 275 signal pins, supply pins and obstructions
     - the same (section Views of release 2.0)
   * - Liberty
     - section Timing models
     - the arcs of the grade's layout (section Views of release 2.0)
   * - netlist, SPEF and GDS
     - the routed top of release 1.1 with the change of metal
     - the grade's own layout, with the same ports and the same scan
       inputs and outputs

The chip's constraints for the block take the grade's period and keep every
outside budget in picoseconds, since the block's inside shares carry the
whole reduction. The windows of the interface specification are counted in
cycles and hold as they stand, and the reset rules of section Resets hold
in cycles, so their lengths in nanoseconds shrink with the period as the
table shows.

The grade closes its paths on the same outline with faster
threshold-voltage cells and sizing, and the engine needed no useful skew
(record e12). Its timing models, the insertion delays
of its clock trees and the arrival of the budgets' reference flops
therefore differ from those of release 1.2, and the chip must take them from
the views of release 2.0 and not from the figures of the sections above.
The IR drop of both levels is analysed again at the grade's power against
the same shares of 2.0% in the engines and 1.0% in the top. The engine's
reads 1.01% in run e13, against 0.90% in run e09, an estimate like every
drop figure.

Views of release 2.0
--------------------

Release 2.0 is history and not for use. Its section stays because section
Release 2.1 gives that release as its changes from release 2.0. Until
commit e73a42c, ``make handoff HANDOFF_RELEASE=2.0`` built the views of
release 2.0 in ``build/handoff_2_0`` from the grade's layouts as they stood
in ``build/ldpc_engine_1200`` and ``build/ldpc_top_1200``. The
engine's layout is that of run e13, which is signed off, and the top's is
that of run t17, which passes every check but its IR drop (see section Power
of the specification and the README). The top's timing models
and mode SDCs are written under the grade's constraints and with the
grade's engine views, and the top's GDS is copied only where it was
streamed with the grade's engine layout.

``make handoff-grade-compare`` set the views of both levels in
``build/handoff_2_0`` beside those of release 1.2 in ``build/handoff_1_2``
and wrote ``build/handoff_compare/grade/figures.txt`` in a few seconds. It
failed where an abstract differed from release 1.2's in its outline or in
any pin, and where a level's whole sign-off run was missing or was not run
on the layout in its build folder, and it first had to fail on a copy of
the engine's abstract with the ``ld_ready`` pin moved by 0.24 um. The
figures below are from that target, on the engine of run e13 and the top
of run t17.

Abstracts
^^^^^^^^^

The engine's abstract of release 2.0 is the same file as that of release
1.2: an outline of 141.372 by 94.770 um, 177 signal pins, the VDD and VSS
pins and the same obstructions. The top's abstract is the same file as
that of release 1.2 as well: an outline of 423.36 by 211.68 um, 275 signal
pins and two supply pins, each with the same layers and shapes, and the same
obstructions. The grade's floorplan takes every signal pin from release
1.x's floorplan, since its pin placer put 219 of them elsewhere for the
grade's netlist (record t16).

Timing models
^^^^^^^^^^^^^

Every arc of this comparison is read at zero slew and 10 fF of output
capacitance in all, without the output pin's own capacitance that section
Timing models adds, so an output with a long port wire reads lower here
(``ld_ready`` of release 2.0 at 403.6 ps, against 425.6 ps at 10 fF beyond
its 6.51 fF). In the engine's models, 331 of the 356 arcs move by 1 ps or
more at the slow corner, 350 at the typical and 355 at the fast corner. At
the slow corner the moves range from −111.6 ps (the minimum period of
``core_clk``) to +91.0 ps (the hold of ``ul_ready``). The engine's clock
tree is 28.6 to 29.1 ps longer at the slow corner, and with it the setup of
most inputs falls and the hold and most clocks to output rise.

.. list-table:: Arcs of ldpc_engine, release 1.2 (run e09) and release 2.0 (run e13), in ps
   :header-rows: 1
   :widths: 16 24 10 10 10 10 10 10

   * - ports
     - arc
     - slow 1.2
     - 2.0
     - typical 1.2
     - 2.0
     - fast 1.2
     - 2.0
   * - ``core_clk``
     - shortest clock tree path
     - 143.4
     - 172.0
     - 105.5
     - 127.7
     - 83.9
     - 101.5
   * -
     - longest clock tree path
     - 195.8
     - 224.9
     - 146.2
     - 162.4
     - 118.6
     - 127.3
   * -
     - minimum period
     - 906.2
     - 794.7
     - 638.7
     - 564.7
     - 513.7
     - 466.4
   * - ``ld_data``
     - setup
     - 32.7
     - 2.9
     - 7.0
     - −15.0
     - −0.4
     - −20.1
   * -
     - hold
     - 73.1
     - 113.0
     - 62.2
     - 91.8
     - 54.8
     - 78.9
   * - ``ld_ready``
     - clock to output
     - 364.2
     - 403.6
     - 248.9
     - 278.8
     - 185.5
     - 208.4
   * - ``ul_data``
     - clock to output
     - 420.1
     - 395.3
     - 282.3
     - 274.3
     - 205.0
     - 205.6
   * - ``ul_ready``
     - setup
     - 7.6
     - −87.0
     - −4.1
     - −62.7
     - −9.1
     - −47.3
   * -
     - hold
     - 69.2
     - 160.2
     - 60.4
     - 116.0
     - 55.8
     - 88.5

In the top's models, 513 of the 518 arcs move by 1 ps or more at the slow
corner, 508 at the typical and 495 at the fast corner, from −596.8 ps (the
clock to output of ``csr_ack``) to +208.5 ps (the minimum period of
``reg_clk``) at the slow corner. The worst arc of each ``rd_`` port group
moves by 19.8 to 44.6 ps, the worst clock to output of each ``cd_`` output
group comes 14.4 to 37.7 ps earlier, and the register port's ``csr_rdata``
comes 64.4 ps later and ``csr_ack`` 596.8 ps earlier (1,137.2 ps in
release 1.2, 540.4 ps in release 2.0). Both lie within the register port's
budget of 2 ns.

Both figures of ``csr_ack`` are right for their own layouts, and flat
timing without the derate gives 1,137.0 ps and 540.5 ps. The port is the
acknowledge register gated by the register domain's reset
(``ack_held & ~reg_reset``), and in both layouts its worst path starts at
``u_resets.u_reg_reset_sync.stage2``. Synthesis gives both releases the
same gates, an inverter of the reset that drives the NOR2 ahead of the
port buffer and some twenty other loads. The layouts buffer that reset net
differently. In release 1.2 the NOR2 hangs at the end of the repaired
reset tree, behind five buffers, the inverter and three more buffers, and
the path takes 1,137 ps. In release 2.0 the inverter hangs on the
synchronizer's output itself, and the path runs through the inverter, the
NOR2, a hold buffer and the port buffer in 540 ps (record h04).

.. list-table:: Arcs of ldpc_top, release 1.2 (run t14) and release 2.0 (run t17), in ps
   :header-rows: 1
   :widths: 16 24 10 10 10 10 10 10

   * - ports
     - arc
     - slow 1.2
     - 2.0
     - typical 1.2
     - 2.0
     - fast 1.2
     - 2.0
   * - ``core_clk``
     - shortest clock tree path
     - 289.8
     - 298.9
     - 214.3
     - 223.6
     - 171.7
     - 179.6
   * -
     - longest clock tree path
     - 347.7
     - 373.1
     - 259.4
     - 272.9
     - 211.6
     - 215.9
   * - ``reg_clk``
     - shortest clock tree path
     - 297.7
     - 300.7
     - 218.2
     - 225.0
     - 171.5
     - 178.5
   * -
     - longest clock tree path
     - 319.4
     - 312.2
     - 236.8
     - 235.2
     - 189.8
     - 195.0
   * - ``rd_data``
     - setup
     - −93.7
     - −138.3
     - −88.3
     - −118.8
     - −78.4
     - −98.4
   * - ``rd_ready``
     - clock to output
     - 630.3
     - 650.1
     - 459.3
     - 475.2
     - 362.6
     - 378.3
   * - ``cd_ready``
     - setup
     - −20.9
     - −127.7
     - −29.3
     - −98.8
     - −29.1
     - −76.3
   * -
     - hold
     - 204.1
     - 259.8
     - 156.6
     - 192.1
     - 129.9
     - 150.5
   * - ``cd_data``
     - clock to output
     - 548.0
     - 520.6
     - 392.5
     - 379.1
     - 305.0
     - 300.5
   * - ``cd_passes``
     - clock to output
     - 565.5
     - 527.8
     - 418.9
     - 385.6
     - 334.5
     - 307.3
   * - ``csr_addr``
     - setup
     - 420.8
     - 469.8
     - 251.3
     - 282.1
     - 166.2
     - 183.7
   * - ``csr_rdata``
     - clock to output
     - 525.0
     - 589.4
     - 366.2
     - 413.4
     - 275.2
     - 312.1
   * - ``csr_ack``
     - clock to output
     - 1,137.2
     - 540.4
     - 788.0
     - 383.2
     - 590.7
     - 294.1
   * - ``scan_in``, ``core_clk`` chains
     - setup
     - 133.2
     - 95.0
     - 84.7
     - 51.6
     - 57.8
     - 29.8
   * - ``scan_out``, ``core_clk`` chains
     - clock to output
     - 791.7
     - 824.4
     - 559.9
     - 592.8
     - 430.5
     - 457.5

Each figure is the worst arc of its port group, the largest but for the
shortest clock tree path, which is the least.

Models against flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make integration-figures HANDOFF_RELEASE=2.0`` set the models of
release 2.0 beside flat timing of the grade's layouts as section Timing models does for release
1.2, with each output's tables read at 10 fF beyond its pin's capacitance.
Every setup and hold arc of both levels agrees with flat timing with the
derate within 0.1%, or within 0.05 ps where the arc is a few picoseconds,
and every clock-to-output arc, latest and earliest, with flat timing
without the derate within 0.2%. The table gives the outputs whose pins
carry the most capacitance, in ps, each as the model's figure and flat
timing's.

.. list-table:: Clock-to-output arcs of release 2.0 in ps, model and flat timing without OCV (commit 2d98eda, runs e13 and t17)
   :header-rows: 1
   :widths: 30 16 9 9 9 9 9 9

   * - ports
     - arc
     - slow
     - flat
     - typical
     - flat
     - fast
     - flat
   * - ``cd_valid``, ``cd_data``, ``cd_last``, ``cd_passes``, ``cd_fail``
     - clock to output
     - 548.8
     - 548.4
     - 396.0
     - 396.0
     - 310.1
     - 310.1
   * -
     - earliest clock to output
     - 451.8
     - 452.3
     - 335.0
     - 335.3
     - 269.1
     - 269.3
   * - engine's ``ld_ready``
     - clock to output
     - 425.6
     - 425.6
     - 292.8
     - 292.7
     - 218.0
     - 217.9
   * -
     - earliest clock to output
     - 389.1
     - 389.5
     - 273.7
     - 274.0
     - 207.1
     - 207.2
   * - engine's ``st_idle``
     - clock to output
     - 437.7
     - 437.6
     - 302.7
     - 302.8
     - 226.6
     - 226.7
   * -
     - earliest clock to output
     - 403.0
     - 403.4
     - 286.4
     - 286.6
     - 218.4
     - 218.5

Where the top is timed with the engines' models, the path from
``u_engine0``'s ``ld_ready`` to its register in the dispatcher arrives at
544.0 ps at the slow corner without the derate, against 543.6 ps flat, with
the pin's 6.51 fF and 1.37 fF of the top's own net as its load (record h04).

Constraints
^^^^^^^^^^^

In the functional mode of both levels, ``core_clk`` has a period of 833 ps
in place of 937 ps, and ``reg_clk`` keeps 4,000 ps. Both clocks keep
10,000 ps in the shift mode. The top's ten ``set_max_delay`` bounds of the
crossings and the reset inputs are 833 ps in place of 937 ps, in both modes.
Of the top's 540 port delays in the functional mode, the 46 maximum delays
of ``scan_in`` and ``scan_out`` bits 22 to 0 fall from 187.4 to 166.6 ps
and the others stay, and its 544 port delays in the shift mode all stay.
The engine's functional budgets are half the period, so its 175 maximum
delays fall from 468.5 to 416.5 ps, and its shift file keeps every delay.
The uncertainties, derates, loads, driving cells and false paths are the
same commands in both releases. Each budget counts from a reference flop
near the mean clock arrival, which the layout chooses: in the engine of
release 2.0 ``u_column.c2_syndrome[223]``, and in the top of release 2.0
``u_resets.u_core_reset_sync.stage1`` for ``core_clk`` and
``u_registers.flip_target[3]`` for ``reg_clk``.

Power
^^^^^

The table gives the engine's power on the six-pass workload at the typical
corner, from its whole sign-off runs of the two releases, whose layouts
are those of the hand-off. The memory macros have typical-corner views
only, so every figure is an estimate.

.. list-table:: Power of ldpc_engine, release 1.2 (run e09) and release 2.0 (run e13)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - release 2.0
     - change
   * - total
     - 61.12 mW
     - 68.65 mW
     - +12.3%
   * - memories
     - 53.95 mW
     - 60.45 mW
     - +12.0%
   * - leakage
     - 1.81 mW
     - 1.82 mW
     - +0.4%
   * - clock
     - 1.58 mW
     - 1.83 mW
     - +15.9%
   * - workload
     - 23,485 ns
     - 20,889 ns
     - −11.1%
   * - energy of the workload
     - 1,435.5 nJ
     - 1,434.0 nJ
     - −0.1%

The engine does the same work a codeword in 11.1% less time for the same
energy, so its power rises with the clock, by 12.3%, and its leakage by
0.4% with the grade's faster cells. The four engines then draw 274.6 mW in
place of 244.5 mW. The block draws 310.5 mW in release 2.0 (run t17)
against 276.4 mW in release 1.2 (run t14), 12.3% more for the same energy
of the workload (6,485 nJ against 6,492 nJ), with the top's leakage at
1.18 mW against 1.17 mW.

Release 1.2
===========

Release 1.2 adds a failure flag to the register port as bit 2 of STATUS. The
flag is set when the block counts a failed codeword and is cleared by a
STATUS read, and a failure counted at the edge of a STATUS read shows at the
next read. It is built from six spare cells of the top, in the spare
clusters ``registers`` and ``c16``, by a change of metal alone on the routed
top of release 1.1. Every cell, the fill, the clock tree and the engines
keep their places, and only the wires and vias from M1 to M5 change. The
engine is that of release 1.1.

Release 1.2 is history and not for use. Its section stays because the
sections before section Release 1.3 give its figures, and section Release 1.3 its
successor's changes from them.

The figures of this section set the hand-off views of release 1.2, built by
``make handoff HANDOFF_RELEASE=1.2`` from the layout in
``build/ldpc_top_eco``, beside those of release 1.1, built by ``make
handoff HANDOFF_RELEASE=1.1`` from the layout in ``build/ldpc_top``, both
targets until commit e73a42c. ``make handoff-release-compare`` printed them
from the two folders and wrote them to ``build/handoff_compare/figures.txt``,
in about 2 minutes, and record h02 holds its run. The timing models are read at
zero slew and a 10 fF load, as elsewhere in these notes. The GDS files are
compared by layer with an XOR in KLayout, on the top's own shapes and those
of its via cells, and every other cell is compared whole.

.. list-table:: Hand-off views of ldpc_top, release 1.2 against release 1.1
   :header-rows: 1
   :widths: 14 86

   * - view
     - release 1.2
   * - LEF
     - the same file, with the same outline, 275 signal pins, supply pins and
       obstructions
   * - netlist
     - the same ports and cells. Six spare cells
       (``spare_registers_flop_0``, ``spare_registers_inverter_0``,
       ``spare_registers_aoi21_0``, ``spare_registers_nor2_0``,
       ``spare_c16_nor2_0`` and ``spare_c16_mux2_0``) are joined by six new
       nets, and two pins change their net: an input of the NAND2 ahead of
       the ``csr_rdata[2]`` port register (``_06219_``) and the scan input of
       ``u_registers.csr_rdata[8]``
   * - scan
     - the chain of ``scan_in[23]`` holds 240 flops against 239 (scan shift
       on run t14). The other chains are the same
   * - SDC
     - the same files in both modes, with the same budgets
   * - Liberty
     - the same arcs, some of them moved (table below)
   * - SPEF
     - 9,799 nets against 9,793, the six new nets added. 132 nets change
       their capacitance by 0.005 fF or more, 15 of them by 0.1 fF or more
       and by 4.71 fF at most (``_01812_``, the inverted ``result_valid``)
   * - GDS
     - the same 267 cells, each of them unchanged, and the same 102,050 cell
       instances, with 48 more via instances. The top's own wires and vias
       differ on M1 to M5 (table below)

.. list-table:: Arcs of ldpc_top that move, models of release 1.1 and release 1.2 in ps
   :header-rows: 1
   :widths: 18 22 10 10 10 10 10 10

   * - port
     - arc
     - slow 1.1
     - 1.2
     - typical 1.1
     - 1.2
     - fast 1.1
     - 1.2
   * - ``csr_ack``
     - clock to output
     - 1,129.8
     - 1,137.2
     - 782.7
     - 788.0
     - 586.6
     - 590.7
   * - ``csr_rdata[7]``
     - clock to output
     - 508.6
     - 515.8
     - 356.2
     - 360.5
     - 268.1
     - 271.2
   * -
     - earliest clock to output
     - 482.2
     - 490.3
     - 340.7
     - 345.2
     - 258.5
     - 261.5
   * - ``csr_rdata[6]``
     - clock to output
     - 523.6
     - 525.0
     - 365.3
     - 366.2
     - 274.6
     - 275.2
   * -
     - earliest clock to output
     - 497.2
     - 498.8
     - 349.8
     - 350.7
     - 264.7
     - 265.3
   * - ``scan_out[0]``
     - clock to output
     - 660.5
     - 661.6
     - 462.4
     - 463.1
     - 349.9
     - 350.4
   * - ``csr_rdata[2]``
     - clock to output
     - 519.2
     - 519.4
     - 362.8
     - 362.9
     - 273.1
     - 273.2

The worst arc of ``csr_ack`` starts at the register domain's reset
synchronizer, and one of the buffered reset nets on its way now also drives
the gate ahead of the flag register. The output of the ``u_registers.csr_rdata[7]`` register also carries
the scan chain, and its wire now runs to the flag register in place of
``u_registers.csr_rdata[8]``. The flag enters ``csr_rdata[2]`` ahead of its
port register, so that port's arcs move by 0.2 ps alone. The nets at the
port buffers of ``scan_out[0]`` and ``csr_wdata[8]`` (``net360`` and
``net2186``) take 0.31 and 0.20 fF more from new wires beside them, and the
moves of ``csr_rdata[6]`` were not traced further.

Every other arc moves by less than 1 ps at every corner, the earliest clock
to output of ``scan_out[0]`` by 0.9 ps. The setup arcs of
``csr_req``, ``csr_we`` and ``csr_addr`` move by up to 0.8 ps, since the
decode of a STATUS read drives two more gates. ``csr_wdata[8]`` moves by
0.8 ps in setup and −0.7 ps in hold, ``csr_rdata[31]`` and ``csr_rdata[1]``
by 0.9 and −0.7 ps, the other ``csr_rdata`` bits by 0.4 ps at most and
``scan_en`` to ``reg_clk`` by 0.3 ps. The arcs of the ``rd_`` and ``cd_``
ports, the resets and the other scan ports move by 0.2 ps at most, and the
clock tree paths of ``reg_clk`` by 0.1 ps. The chip must time the register
port with the models of release 1.2.

.. list-table:: Layers of ldpc_top.gds that differ, the top's own wires and vias
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - layer
     - shapes, release 1.1
     - shapes, release 1.2
     - XOR polygons
     - XOR area (um²)
   * - M1
     - 31,991
     - 31,998
     - 39
     - 0.015
   * - V1
     - 2,640,878
     - 2,640,885
     - 39
     - 0.013
   * - M2
     - 134,734
     - 134,774
     - 49
     - 0.645
   * - V2
     - 139,362
     - 139,382
     - 68
     - 0.022
   * - M3
     - 186,875
     - 186,927
     - 45
     - 1.042
   * - V3
     - 86,389
     - 86,403
     - 30
     - 0.013
   * - M4
     - 120,950
     - 120,981
     - 19
     - 0.935
   * - V4
     - 92,142
     - 92,149
     - 7
     - 0.004
   * - M5
     - 82,768
     - 82,779
     - 5
     - 1.297

The M1 shapes that change are the pads of V1 vias, since the change is
routed from M2 up. Every layer from V5 up and the pin and label layers are
the same in both files, and V0 lies only in the cells, which are the same,
so the masks from V5 to M9 are those of release 1.1.

``make handoff-spef-compare HANDOFF_RELEASE=1.2`` set the top's
hand-off SPEF beside the extraction of the changed top's own whole sign-off
run (record h02). Its sample nets and their figures are those of release 1.1
in section Parasitics, and the sums over the nets of both files, 9,781 of
them against 9,775, differ by the same −1.2% in resistance and +7.3% in
capacitance. The hand-off file again holds the 18 unread inputs alone. The
engine's figures are unchanged.
