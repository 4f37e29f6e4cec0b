==========================
Gilthead-LDPC integration
==========================

``ldpc_top`` is delivered as a hard block for the controller chip. It has one
core clock and one register clock, two asynchronous resets, the ``rd_``
stream from the flash channel sequencer on its west edge, the ``cd_`` stream
to the buffer manager on its east edge, and the register port and scan on its
south edge. These notes give what the chip must provide and what it receives.
The ports and their protocols are specified in the interface specification,
and the latencies and their derivation in the specification.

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
asserted. The insertion delay of each clock from its pin to the block's port
registers is given in the specification, section Clocks, for balancing the
chip's trees.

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

Port timing
===========

Each budget below is the part of the period that the chip may use outside the
block, as an input delay for inputs and an output delay for outputs, counted
from the mean arrival of the clock at the block's port registers. The
minimum delays are zero. The block assumes that each input is driven by a
``BUFx2_ASAP7_75t_R`` and that each output drives 10 fF. The derivation of
the inside shares is in the specification, section Port timing.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - ports
     - clock
     - budget
     - edge
   * - ``rd_valid``, ``rd_data``, ``rd_last``, ``rd_ready``
     - ``core_clk``
     - 375 ps
     - west, at the middle
   * - ``cd_valid``, ``cd_data``, ``cd_last``, ``cd_passes``, ``cd_fail``,
       ``cd_ready``
     - ``core_clk``
     - 515 ps
     - east, at the middle
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``, ``csr_ack``,
       ``csr_rdata``
     - ``reg_clk``
     - 2.0 ns
     - south, under the west strip
   * - ``scan_en``, ``scan_in``, ``scan_out`` (shift only)
     - either, 10 ns
     - 2.0 ns
     - south, under the west strip
   * - ``core_rst_n``, ``reg_rst_n``
     - asynchronous
     - none
     - south, ``core_rst_n`` beside ``core_clk``

Pins on the west and east edges are on M4 and pins on the south edge on M5.
The resets have no input delay. Their paths into the reset synchronizers are
bounded to 937 ps inside the block.

Scan
====

Every flop of the block is on a scan chain of one clock domain, and no chain
is longer than 1,000 flops. ``scan_en`` is held low in functional operation
and high during shift, and both clocks shift at 10 ns from their own pins.
``scan_en`` drives every scan-enable pin and clock-gate test enable in the
block through buffers only.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - ``scan_in``, ``scan_out`` bits
     - clock
     - chains
   * - 4\ *e* + *j* (bits 15 to 0)
     - ``core_clk``
     - chain *j* (0 to 3) inside engine *e* (0 to 3)
   * - 22 to 16
     - ``core_clk``
     - the top's own core-domain chains
   * - 23
     - ``reg_clk``
     - the top's register-domain chain

The chains are stitched by the layout flow, and the order and length of every
chain come with the hand-off netlist.

Power
=====

The block has one supply net, VDD, and one ground, VSS, with the core supply
of the ASAP7 kit. The top carries its main grid on M8 (horizontal) and M9
(vertical), and the chip joins the block on its M9 straps. The block routes
signals on M2 to M7, so the chip routes nothing over it.

Inside the block the four engines carry their own grids on M1, M2, M5 and M6,
with their supply pins on horizontal M6. The top joins each engine with
vertical M7 straps, each crossing an M6 pin of its net, at a pitch of at most
20 um, and ties them to its M8 straps. These joints are part of the block and
need nothing from the chip.

The static IR-drop limit of 3% a rail is shared inside the block as 2.0% in
the engines and 1.0% in the top, measured from the M9 straps. The top's
analysis feeds those straps from bumps at a 30 um pitch for each rail, with
the two rails offset by half a pitch, so the chip must feed them at least that
densely. The chip's own drop up to the straps comes in addition and belongs to
the chip's budget. The memory macros are assumed to take 3 mW for each 256x64
and 2 mW for each 64x64, 179 mW for the 65 macros of the block. The power of
an engine and of the whole block on the sustained six-pass workload, and the
static drop of each level, are given in the specification, section Power. The
top's drop meets its share in the top flow's own estimate but not in the
sign-off command's analysis, which joins each engine through one node, so it
is still open.

Hand-off views
==============

``make handoff`` builds the views of both levels from the routed layouts, in
``build/handoff/ldpc_top/`` for the block and in ``build/handoff/ldpc_engine/``
for timing the engines flat, from a clean checkout with the installed tools.
None of the views is committed. A manifest in each folder lists every file
with its size, the commit it was built from and the level's last whole
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - merged layout of the level, the top's with the four engines. The
       memory macros have no layout in the kit and stay empty cells
   * - LEF
     - abstract: outline, pins, and obstructions on every layer that the
       level uses, M1 to M9 at the top, where the M9 straps are the VDD and
       VSS pins
   * - Liberty
     - timing model at the slow, typical and fast corners, each written with
       that corner alone and without driving cells at the inputs
   * - netlist
     - Verilog netlist without fill cells, with the scan chains
   * - SPEF
     - parasitics of the routed level, one file for each corner. ASAP7 has
       one set of extraction rules, so the three files are the same
   * - SDC
     - constraints of the functional and shift modes as sign-off reads them,
       in ps and fF, with each port budget a number counted from one
       register's clock pin (``-reference_pin``)

The memory macros have typical-corner views only. Sign-off derates them by
10% at every corner, and every figure that rests on them, in the timing views
as elsewhere, is an estimate.
