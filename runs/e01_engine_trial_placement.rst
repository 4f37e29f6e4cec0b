Engine trial placement (e01)
============================

The first placement of the engine ran the flow of commit a0e36be on a
draft of the engine RTL that preceded its first commit (11,297 synthesized
cells, 2,749 registers). It was judged at placement and global route, as
the review finding R4 asks.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 139.97 by 94.23 um, aspect 1.485
   * - utilization after placement
     - 56.6% (2,185 um2 over 3,858 um2 outside macros and halos)
   * - highest local density
     - 66.7% in a 10 um window (limit 70%)
   * - global-route overflow
     - 0 on every layer
   * - setup after global route, slow corner
     - -4.0 ps, one endpoint

.. image:: images/engine_placement.png
.. image:: images/engine_placement_density.png
.. image:: images/engine_congestion.png

The pictures are of the current placement (commit bc0c335), which has
the same arrangement on a slightly larger outline.

Causes and fixes
----------------

The first channel sizing gave 11 um codeword channels. The congestion map
showed them less than half used while the band between the register files
and the ports was crowded, and the register files no longer fitted. The
channels are now sized from their escapes at 75% of the M3 and M5 tracks,
plus room for the cells wired to the pins and five hold buffers a timed
input (7.39 um).

The placer treated the halos as free, and legalization then pushed those
cells into the channels (local density up to 75%). Each halo is now also a
placement blockage.

All 64 write-mask pins of each register file hung on one tie cell, and
tie cells and port buffers were added after placement. Both now come
before global placement.

The one failing path ran from the unload column counter to ``ld_ready``
through 22 levels across the die. On the committed engine RTL this path
meets timing, and the worst path of later runs is the shift computation
in C1 (+63 ps in e02).

Not run: clock tree, detailed route and hold repair.
