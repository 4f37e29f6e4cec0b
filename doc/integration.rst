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

Every figure below is of the layouts that the whole sign-off runs e07
(engine) and t08 (top) judged, built from the sources of commit a37a1e0.
``make handoff`` builds their views, and ``make integration-figures`` prints
the pin map, the grid, the clock insertion, the budgets' reference registers
and the timing arcs, from the views and from timing of the routed netlists.
Where a figure comes from another run, that run is named. The engine is
signed off, the top ends SIGNOFF OPEN on its IR drop alone, and the open
items are listed in the specification, section Sign-off status.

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
     - y 106.524 to 115.452
   * - east
     - M4
     - 72
     - ``cd_fail``, ``cd_passes`` (4)
     - y 77.916 to 106.428
   * -
     -
     -
     - ``cd_data`` (64), ``cd_valid``, ``cd_last``, ``cd_ready``
     - y 100.956 to 119.964
   * - south
     - M5
     - 136
     - ``csr_addr`` (16), ``csr_wdata`` (32), ``csr_rdata`` (32),
       ``csr_req``, ``csr_we``, ``csr_ack``, ``scan_in`` (24), ``scan_out``
       (24), ``scan_en``, ``reg_clk`` (x 27.708), ``reg_rst_n`` (x 27.996)
     - x 2.172 to 35.580
   * -
     -
     -
     - ``core_clk``, ``core_rst_n``
     - x 211.692 and 215.100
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
     - 1,067 MHz (937 ps)
     - 100 MHz (10 ns)
     - middle of the south edge
   * - ``reg_clk``
     - 250 MHz (4.0 ns)
     - 100 MHz (10 ns)
     - south edge, under the west strip

The two clocks are asynchronous to each other, and the block synchronizes
every signal that passes between them. The block is timed with 30 ps of setup
and 10 ps of hold uncertainty on each clock. ``core_clk`` is half the
2,133 MT/s NAND bus rate. Where the chip derives it by division, the block
must receive the divided clock itself at its ``core_clk`` pin, and the
sequencer and the buffer manager must time their side of ``rd_`` and ``cd_``
against that same clock. Both clocks must run whenever either reset is
asserted.

Insertion delay
---------------

The table gives the insertion delay of each clock from the block's pin, for
balancing the chip's trees. ``core_clk`` reaches the top's own flops and,
through the four engine clock pins, each engine's tree, whose own delay the
engine's timing view gives. Each figure is the arrival of a rising edge that
is ideal at the pin (zero slew), midway between the early and the late
arrival, on the routed top with the engines' timing views, with each corner
timed in a session of its own. The memories' clock pins and the clock gates
are not counted among the flops.

.. list-table:: Insertion delay in ps (mean, and least to greatest)
   :header-rows: 1
   :widths: 22 26 26 26

   * - sinks
     - slow
     - typical
     - fast
   * - top's ``core_clk`` flops (1,604)
     - 311.9 (296.7 to 326.7)
     - 233.3 (222.2 to 246.4)
     - 189.0 (178.1 to 201.6)
   * - ``reg_clk`` flops (239)
     - 288.3 (268.7 to 295.6)
     - 223.2 (210.1 to 226.8)
     - 187.2 (171.7 to 193.9)
   * - engine clock pins
     - 142.6 to 142.7
     - 106.8 to 107.2
     - 86.4 to 86.8
   * - engine's own tree, from its view
     - 176.3 to 176.5
     - 128.4 to 128.5
     - 100.9 to 101.0
   * - engine flops, pin and own tree
     - 318.9 to 319.1
     - 235.3 to 235.7
     - 187.3 to 187.8

The engine's own figure is midway between the shortest and the longest path
of its view, at the slew at its pin (34 to 35 ps at the slow corner). Timed
flat, with each engine's netlist and parasitics in place of its view, the
engine clock pins arrive 1.2 ps later, and the engines' flops lie between
302.2 and 336.5 ps at the slow corner, with 319.2 to 319.5 ps midway, so the
view's figure holds within 0.5 ps. The chip's driver at each clock pin adds
its own delay and slew. The timing models give each clock's shortest and
longest tree path as a function of the slew at the pin.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. The block
synchronizes each in its own domain and resets every register synchronously,
so a reset takes effect only while its clock runs.

- A ``core_rst_n`` pulse must last at least 16 ``core_clk`` cycles, and a
  ``reg_rst_n`` pulse at least 4 ``reg_clk`` cycles.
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
bounded to 937 ps inside the block, with no hold check, in both modes.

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

The budgets count from the mean arrival of the clock at the block's flops.
In the constraints of the hand-off each budget is a number counted from the
clock pin of the flop whose arrival lies nearest that mean, and the table
gives that flop's arrival in the routed top, timed as the insertion delay
above.

.. list-table:: Reference flops of the budgets, arrival in ps
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - clock
     - flop
     - slow
     - typical
     - fast
   * - ``core_clk``
     - ``u_collector.data_select[0]``
     - 311.5
     - 233.2
     - 188.3
   * - ``reg_clk``
     - ``u_registers.failures[10]``
     - 284.6
     - 224.1
     - 191.6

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
     - −118.4
     - −118.3
     - −140.3
   * -
     -
     - typical
     - −104.4
     - −104.3
     - −119.6
   * -
     -
     - fast
     - −90.5
     - −90.3
     - −102.3
   * - ``rd_ready``
     - clock to output
     - slow
     - 629.3
     - 660.7
     - 629.2
   * -
     -
     - typical
     - 463.0
     - 485.6
     - 462.5
   * -
     -
     - fast
     - 367.0
     - 385.2
     - 366.9
   * - ``cd_ready``
     - setup
     - slow
     - −60.0
     - −59.8
     - −84.3
   * -
     -
     - typical
     - −57.2
     - −57.1
     - −74.9
   * -
     -
     - fast
     - −51.6
     - −51.5
     - −65.5
   * - ``cd_valid``, ``cd_data``, ``cd_last``, ``cd_passes``, ``cd_fail``
     - clock to output
     - slow
     - 572.7
     - 609.9
     - 580.9
   * -
     -
     - typical
     - 409.8
     - 430.1
     - 409.7
   * -
     -
     - fast
     - 325.2
     - 341.2
     - 325.0
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - setup
     - slow
     - 489.8
     - 489.8
     - 441.0
   * -
     -
     - typical
     - 297.1
     - 297.1
     - 263.5
   * -
     -
     - fast
     - 195.8
     - 195.8
     - 170.6
   * - ``csr_ack``, ``csr_rdata``
     - clock to output
     - slow
     - 945.3
     - 992.6
     - 945.4
   * -
     -
     - typical
     - 666.5
     - 699.4
     - 666.1
   * -
     -
     - fast
     - 509.3
     - 534.8
     - 509.4

The setup arcs carry the 5% OCV derate of the constraints and agree with
flat timing within 0.3%. The clock-to-output arcs are written without it.
They lie 4.6% to 6.1% below flat timing, and but for the case below they
agree with flat timing without the derate within 0.2% and, times 1.05, with
flat timing within 0.2% (629.3 ps becomes 660.8 ps against 660.7 ps for
``rd_ready`` at the slow corner). The chip's timing must therefore apply its OCV derate to the
block's clock-to-output arcs and must not apply it again to the setup arcs.

One difference remains. At the slow corner the worst ``cd_`` output is
``cd_data[35]``, whose wire from its port buffer to the pin adds 3.2 fF and
6.2 ps. The model drives the 10 fF from the buffer directly and leaves the
wire out, so its arc for that pin is 10.7 ps short, and the group's worst arc
is 1.4% below flat timing without the derate. At the typical and fast
corners the worst ``cd_`` output is ``cd_fail``, whose wire is short.

Hold, reset and scan arcs
^^^^^^^^^^^^^^^^^^^^^^^^^

The hold arcs, the earliest clock to output of each output, and the arcs of
the resets and the scan ports are compared in the same way, by
``make integration-figures`` at commit 21ac3e9 on the same layouts. A hold
arc is timed on the shortest path from the port and an earliest clock to
output on the shortest path to it. In the tables below each model's arc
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
     - 220.2
     - 220.1
     - 174.7
     - 174.5
     - 148.4
     - 148.3
   * - ``rd_ready``
     - earliest clock to output
     - 523.8
     - 524.5
     - 371.9
     - 372.1
     - 285.0
     - 285.1
   * - ``cd_ready``
     - hold
     - 247.0
     - 246.8
     - 185.6
     - 185.4
     - 151.4
     - 151.2
   * - ``cd_valid``, ``cd_data``, ``cd_last``, ``cd_passes``, ``cd_fail``
     - earliest clock to output
     - 461.2
     - 466.6
     - 335.1
     - 338.7
     - 264.2
     - 266.8
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - hold
     - 209.5
     - 209.5
     - 169.4
     - 169.5
     - 144.1
     - 144.1
   * - ``csr_ack``, ``csr_rdata``
     - earliest clock to output
     - 441.4
     - 442.3
     - 320.1
     - 320.6
     - 250.7
     - 251.0

The hold arcs carry the derate, as the setup arcs do, and agree with flat
timing within 0.2%. The earliest clock-to-output arcs agree with flat timing
without the derate within 0.2%, but for the ``cd_`` outputs, whose model is
1.0% to 1.2% short (461.2 ps against 466.6 ps at the slow corner, at
``cd_data[57]``). As at ``cd_data[35]`` above, the model leaves out the
wire from the port buffer to the pin, 18 um long in the routed layout of
run t08. The chip's timing
must apply its early derate to these arcs.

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
     - −127.9
     - −127.8
     - −109.7
     - −109.5
     - −96.5
     - −96.3
   * - ``reg_rst_n``
     - setup
     - −203.3
     - −203.3
     - −162.9
     - −162.9
     - −136.1
     - −136.1
   * - ``scan_in`` bits 22 to 0
     - setup
     - 137.0
     - 137.2
     - 77.4
     - 77.6
     - 45.6
     - 45.7
   * -
     - hold
     - 235.5
     - 235.4
     - 178.2
     - 178.0
     - 146.6
     - 146.4
   * - ``scan_in[23]``
     - setup
     - −89.3
     - −89.3
     - −93.6
     - −93.6
     - −95.8
     - −95.8
   * -
     - hold
     - 173.4
     - 173.4
     - 156.3
     - 156.3
     - 147.4
     - 147.4
   * - ``scan_en`` to ``core_clk``
     - setup
     - 274.1
     - 274.2
     - 196.1
     - 196.1
     - 151.3
     - 151.3
   * -
     - hold
     - 157.7
     - 157.6
     - 127.9
     - 127.8
     - 112.4
     - 112.2
   * - ``scan_en`` to ``reg_clk``
     - setup
     - 503.5
     - 503.5
     - 302.1
     - 302.1
     - 195.1
     - 195.1
   * -
     - hold
     - 165.9
     - 165.9
     - 139.0
     - 139.0
     - 131.6
     - 131.6
   * - ``scan_out`` bits 22 to 0
     - clock to output
     - 824.2
     - 823.9
     - 577.2
     - 576.5
     - 440.8
     - 440.6
   * -
     - earliest clock to output
     - 547.6
     - 548.4
     - 387.8
     - 388.5
     - 297.8
     - 298.2
   * - ``scan_out[23]``
     - clock to output
     - 822.4
     - 822.8
     - 577.7
     - 577.5
     - 442.0
     - 442.0
   * -
     - earliest clock to output
     - 794.2
     - 795.2
     - 564.5
     - 565.1
     - 427.9
     - 428.4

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
     - 35.3
     - 35.3
     - 17.7
     - 17.7
     - 10.7
     - 10.7
   * -
     - hold
     - 91.0
     - 91.0
     - 73.9
     - 73.9
     - 63.5
     - 63.5
   * - ``ld_ready``
     - clock to output
     - 376.0
     - 384.5
     - 255.7
     - 261.1
     - 188.9
     - 192.5
   * -
     - earliest clock to output
     - 334.5
     - 341.2
     - 235.4
     - 240.0
     - 178.2
     - 181.5
   * - ``ul_ready``
     - setup
     - 3.5
     - 3.5
     - −7.0
     - −7.0
     - −11.1
     - −11.1
   * -
     - hold
     - 71.9
     - 71.9
     - 59.2
     - 59.2
     - 52.0
     - 52.0
   * - ``ul_valid``, ``ul_data``, ``ul_last``, ``ul_passes``, ``ul_fail``
     - clock to output
     - 401.5
     - 420.8
     - 276.2
     - 289.6
     - 205.1
     - 214.4
   * -
     - earliest clock to output
     - 298.7
     - 299.0
     - 209.0
     - 209.4
     - 157.2
     - 157.7
   * - ``cfg_`` inputs
     - setup
     - −25.0
     - −25.0
     - −24.4
     - −24.4
     - −24.6
     - −24.6
   * -
     - hold
     - 122.9
     - 122.9
     - 94.0
     - 94.0
     - 77.2
     - 77.3
   * - ``st_idle``
     - clock to output
     - 363.2
     - 393.4
     - 248.9
     - 268.5
     - 185.0
     - 198.7
   * -
     - earliest clock to output
     - 335.2
     - 358.5
     - 234.4
     - 250.6
     - 176.6
     - 188.8
   * - ``core_rst_n``
     - setup
     - 7.6
     - 7.6
     - −8.6
     - −8.6
     - −12.2
     - −12.2
   * -
     - hold
     - 55.5
     - 55.5
     - 53.3
     - 53.3
     - 52.1
     - 52.1
   * - ``scan_in`` bits 22 to 0
     - setup
     - −4.2
     - −4.2
     - −13.3
     - −13.3
     - −16.4
     - −16.4
   * -
     - hold
     - 88.4
     - 88.4
     - 69.7
     - 69.7
     - 60.0
     - 60.0
   * - ``scan_out`` bits 22 to 0
     - clock to output
     - 375.3
     - 375.4
     - 258.0
     - 258.1
     - 191.4
     - 191.3
   * -
     - earliest clock to output
     - 310.5
     - 311.0
     - 217.5
     - 217.7
     - 164.8
     - 165.1
   * - ``scan_en`` to ``core_clk``
     - setup
     - 172.0
     - 172.0
     - 119.5
     - 119.5
     - 90.3
     - 90.3
   * -
     - hold
     - 88.5
     - 88.5
     - 65.8
     - 65.8
     - 55.7
     - 55.7

Every setup and hold arc of the engine agrees with flat timing within 0.3%
or 0.1 ps (the 1.1% of ``ul_ready`` at the slow corner is 0.04 ps of 3.5 ps).
Its clock-to-output arcs fall short of flat timing without the derate at
three outputs, each of which has a long wire inside the engine from its
port buffer to the pin, which the model leaves out. The wires' lengths are
those of the routed layout of run e07, and their capacitance that of its
hand-off SPEF.

.. list-table:: Engine outputs with long port wires, slow corner
   :header-rows: 1
   :widths: 22 14 16 24 24

   * - output
     - wire (um)
     - wire (fF)
     - clock to output, model and flat (ps)
     - earliest, model and flat (ps)
   * - ``ld_ready``
     - 21.3
     - 2.5
     - 376.0, 384.5 (−2.2%)
     - 334.5, 341.2 (−2.0%)
   * - ``ul_passes[1]``
     - 38.4
     - 5.9
     - 401.5, 420.8 (−4.6%)
     - the worst ``ul_`` output has a short wire
   * - ``st_idle``
     - 42.8
     - 8.5
     - 363.2, 393.4 (−7.7%)
     - 335.2, 358.5 (−6.5%)

The shares are much the same at the typical and fast corners. Where the top
is timed with the engines' models, the paths from these outputs are short
by as much, while flat timing holds the wires. ``st_idle`` is a status
level that the top synchronizes into the register domain, and ``ld_ready``
and the ``ul_`` outputs meet registers next to the engine's pins in the
top.

Scan
====

Every flop of the block is on a scan chain of one clock domain, and no chain
is longer than 1,000 flops. The chains are stitched by the layout flow, and
their order comes with the hand-off netlist. The scan flops have an inverted
output only, so a chain inverts its data at every flop.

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
     - 239
     - the top's register-domain flops

In functional operation ``scan_en`` must be held low, and the block is timed
with it at a constant 0. In shift, ``scan_en`` is high and is a timed input
against both clocks with a budget of 2.0 ns, and both clocks shift at 10 ns
from their own pins. ``scan_en`` drives every scan-enable pin and clock-gate
test enable in the block through buffers only, never through a flop.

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

The M9 straps of VDD run from y 2.98 to 209.78 um and those of VSS from
5.68 to 207.08 um, 55 of the VSS straps reaching down to 1.356 um. Inside the
block the four engines carry their own grids on M1, M2, M5 and M6, with their
supply pins on horizontal M6. The top joins each engine with vertical M7
straps at a pitch of 10.08 um for each net, each crossing the M6 pins of its
net, and ties them to its M8 straps. These joints are part of the block and
need nothing from the chip.

The static IR-drop limit is 3% of the supply a rail, measured from the M9
straps. The block takes all 3% of it, shared as 2.0% in the engines and
1.0% in the top, and the chip's own drop up to the straps comes in addition
and belongs to the chip's budget. The top's analysis feeds the straps from
bumps at a 30 um pitch for each rail, with 12 um pads and the two rails offset
by half a pitch, so the chip must feed them at least that densely.

.. list-table:: Static IR drop a rail (estimates)
   :header-rows: 1
   :widths: 26 14 60

   * - level
     - share
     - measured
   * - engine
     - 2.0%
     - 0.90%, in the engine's whole sign-off run e07, of the engine's
       current layout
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
macros have
typical-corner views only, so every power and drop figure is an estimate.
The requirements assume 3 mW for each 256x64 macro and 2 mW for each 64x64,
179 mW for the 65 macros of the block.

Hand-off views
==============

``make handoff`` builds the views of both levels from the routed layouts, in
``build/handoff/ldpc_top/`` for the block and in ``build/handoff/ldpc_engine/``
for timing the engines flat, from a clean checkout with the installed tools.
Its rules are in ``flow/handoff.mk``. None of the views is committed. A
manifest in each folder lists every file with its size, the commit it was
built from and the level's last whole sign-off run.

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
figure of these notes that the views and the layout give. It writes its
table to ``build/integration/figures.txt`` and takes about 20 s after
``make handoff``.

Parasitics
----------

The SPEF of the hand-off is the router's extraction of the routed level.
Sign-off extracts the same layout again with its own tool, and
``make handoff-spef-compare`` sets the two side by side on sample nets of each
level: the port net of largest capacitance in each port group, the clock net
of largest capacitance and the longest other net. It also sums every net by
size. The table gives its figures of commit 9cd78fa, on the layouts and the
sign-off files of runs e07 and t08. Each side writes one extraction for all
corners, so the slow corner (against sign-off's ``SS``) and the fast corner
(against ``FF``) give the same figures. The engine has no ``rd_`` or ``cd_``
ports, and its load and unload ports stand in for them.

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
     - ``ld_data[61]``
     - ``ld_`` port
     - 429.9
     - 432.2
     - −0.5%
     - 3.21
     - 2.82
     - +13.8%
   * -
     - ``ul_valid``
     - ``ul_`` port
     - 1,423.6
     - 1,431.8
     - −0.6%
     - 13.20
     - 12.68
     - +4.1%
   * -
     - ``clknet_2_0__f__03596_``
     - clock
     - 3,482.8
     - 3,527.1
     - −1.3%
     - 22.31
     - 21.73
     - +2.7%
   * -
     - ``net1958``
     - longest, 170.7 um
     - 3,927.1
     - 3,965.2
     - −1.0%
     - 33.07
     - 32.37
     - +2.2%
   * -
     - all 15,731 nets
     -
     -
     -
     - −1.5%
     -
     -
     - +5.5%
   * - top
     - ``rd_data[30]``
     - ``rd_`` port
     - 107.8
     - 109.0
     - −1.1%
     - 0.26
     - 0.19
     - +38.7%
   * -
     - ``cd_data[14]``
     - ``cd_`` port
     - 576.5
     - 582.1
     - −1.0%
     - 4.57
     - 4.83
     - −5.4%
   * -
     - ``clknet_0_clock_west_tap_out``
     - clock
     - 3,650.4
     - 3,687.5
     - −1.0%
     - 29.41
     - 30.73
     - −4.3%
   * -
     - ``clock_centre_out``
     - longest, 159.9 um
     - 2,201.5
     - 2,212.6
     - −0.5%
     - 21.81
     - 21.86
     - −0.3%
   * -
     - all 9,623 nets
     -
     -
     -
     - −1.2%
     -
     -
     - +6.6%

Both files hold the resistance of every via: 17.2 Ω a cut on V1 to V3,
11.8 Ω on V4 and V5, 8.2 Ω on V6 and V7 and 6.3 Ω on V8. The extraction rules
have no via table and the kit's technology LEF gives the cut layers no
resistance, so both extractions take it from the cut layers of the layout
database. The flow's sessions set these values there from the platform's RC
settings, and sign-off sets the same values in its own session. The hand-off
file adds each via to the resistor of the wire beside it, so none of its
resistors reads 17.2 Ω, while sign-off writes the via at a cell pin as a
resistor of its own.

The hand-off resistance is 0.5% to 2.0% lower. Sign-off has between 0.64 and
0.70 Ω more for each resistor that it writes, on nets of every size, so the
difference lies at the ends of the wires and not in the resistance of a
micron of wire. On the two-pin nets of one M2 wire and one V1 via, sign-off
counts each wire with half its width added at each end, and the hand-off
extraction counts it a few hundredths of a micron shorter than drawn.

The hand-off capacitance is higher on short nets: 15.3% in the engine and
19.0% in the top on nets under 1 fF, 3.4% to 8.9% on nets of 1 to 20 fF and
within 2% on nets of 20 fF and more. The wire from the port buffer to
``rd_data[30]`` is 1.9 um long, which makes its 38.7% only 0.07 fF.
The largest clock net of the top, the ``core_clk`` trunk from the west tap,
has 4.3% less. Both extractions read the same rules file, and the
difference comes from their own capacitance models, which was not traced
further. The sign-off files are therefore the reference where a figure
depends on a few femtofarads or a few ohms, and timing of the top with the
hand-off files puts its clock arrivals a few picoseconds early (see the
specification, section Port timing).
