Findings of the release 3.0 review: flat timing, GDS dates and mutant 26 (h08)
==============================================================================

Three findings on release 3.0 were left without a cause or a check in
records h06 and t29. Flat timing listed 1,326 drivers without parasitics and
passed, the GDS streams carried the run's date, and mutant 26 of run t29
held an engine register file's read clock gate open in cycles without a
read while no check saw it. The checks below were run on the layouts of
runs e16, t22 and t29 (unchanged since, every routed DEF the same bytes) and
on copies of their sign-off runs, with the scripts of commits 73506f0,
1605545 and d56499d.

Flat timing's unannotated drivers
---------------------------------

Every driver that the report listed loads nothing. None is a net that the
reading of the parasitics missed: each engine copy takes the engine's SPEF
under its instance path, and the two files join at the engine ports. The
flat net behind ``u_engine0/ul_data[11]``, for example, carries 5.58 fF of
wire, the engine's 0.59 fF and the top's 4.99 fF.

.. list-table:: Drivers without parasitics, by kind
   :header-rows: 1

   * - release
     - each engine copy
     - top
     - flat
   * - 1.2 (four engines)
     - 240 spare outputs, 9 unused adder carry outputs
     - 192 spare outputs, 5 adder carry outputs, 18 unread ports
     - 1,211
   * - 2.1 (four engines)
     - 256 spare outputs, 18 unused adder outputs (11 without a net)
     - 207 spare outputs, 5 adder carry outputs, 18 unread ports
     - 1,326
   * - 3.0 (two engines)
     - as in 2.1
     - 117 spare outputs, 5 adder carry outputs, 18 unread ports
     - 688

The unread ports are ``csr_addr[1:0]`` and ``csr_wdata[31:16]``, which the
macro arrival check already accepts. Every one of these nets that exists in
the DEFs holds its driver alone and no routed wire, so the extraction has
nothing to write for it. While the cause was traced, a gap of the timer's
own annotation report came to light: a net through an engine port is split
between the two files, and its driver counts as annotated when one half is
missing. With the top's SPEF cut alone, 195 nets were removed and 183
drivers reported. The 12 nets that an engine output drives or that feed an
engine input went unreported.

``scripts/flat_timing.tcl`` now fails on any unannotated or partly
annotated driver, unless it has no net or its net, followed across the
hierarchy, reaches no cell input and no output port. It also requires every
engine port that joins cells on both sides (708 in releases 1.2 and 2.1, 354
in 3.0) to be a connection of a net in the top's file and a port of a net in
the engine's. An unreadable line of the annotation report stops the run.
``make flat-timing`` cuts every 50th net out of copies of both levels'
SPEFs, and the run on them must fail::

  FAIL 1507 nets with a load lack parasitics in func at the slow corner, first rd_data[19] drives rd_data[19]

The same bad input failed release 1.2 with 1,496 nets and release 3.0 with
850. No figure moved.

.. list-table:: Flat timing, setup / hold slack in ps, before and after the guard
   :header-rows: 1

   * - release
     - func SS
     - func FF
     - shift SS
     - shift FF
     - drivers passed without parasitics
     - with a load
   * - 1.2
     - +37.7 / +39.7
     - +210.9 / +14.2
     - +361.3 / +39.7
     - +644.6 / +14.2
     - 1,211
     - 0
   * - 2.1
     - +46.4 / +29.6
     - +152.1 / +9.6
     - +291.5 / +29.6
     - +573.7 / +9.6
     - 1,326
     - 0
   * - 3.0
     - +47.2 / +39.1
     - +150.0 / +14.2
     - +254.3 / +36.1
     - +545.4 / +14.2
     - 688
     - 0

The cut parasitics are taken at the slow corner alone. Whether the passed
nets carry no wire was read from the DEFs once by a script, which is not
part of the check.

GDS dates
---------

KLayout wrote the time of the run into the library header and into each
structure's header, so two builds of one layout differed in 1,320 bytes of
the engine's GDS and a manifest's digest could not be reproduced.
``flow/stream.py`` now writes each stream without time stamps and sets
every BGNLIB and BGNSTR date to 1 January 2026. The engine's stream of
release 2.1 holds 220 dated records, all with that date. The manifests of
``make handoff`` now give each view's SHA-256, and ``make handoff-verify``
holds a rebuild's views to the committed manifests of a release in
``runs/handoff``. A copy of the engine's views whose GDS carries the date of
its run must fail on that file alone. Record c07 shows the comparison on a
clean rebuild.

Mutant 26
---------

Mutant 26 holds ``~issue_first_touch`` at 1 in the read enable of each
syndrome register file, so the file is read, and its ``rclk`` gate opened,
in the first touch of the syndrome pass as well, where the specification
gives no read. The gating check took the wrapper's own enable and the
macro's accesses as its reference, and both moved with the mutant.

The bench now works out, for every macro, the cycles in which the
specification gives it an access, from the sequencer's, the dispatcher's and
the collector's issue signals and its own copy of the column stages, and
never from the enable that drives the wrapper. Each clock edge in a cycle
without a specified access fails, and so does a specified access without an
edge. The mutant's change, applied as ``tests/cases/gating_first_touch_read.patch``,
passes the bench and fails the check::

  FAIL engine syndrome RF rclk: clock edges in cycles without a specified access on 16 of 16 pins, 1536 at u_engine0.u_column.g_layer[0].u_syndrome from cycle 1179

The 1,536 are 16 columns of 96 codewords an engine. Release 3.0's check fails
the same input on 8 of 8 pins. The two older bad inputs still fail, and on
the real design every pin's specified count equals its edge count, so the
shares of the specification's section Enabled share are unchanged (2.1:
received 0.230, decision 0.265, register file read 0.983 and write 0.192,
staging 0.259, output 0.294 in the throughput window). A change that
wrote the decision RAMs and the register files in every column, tried once
and not kept as a bad input, passed the bench and failed the new check on
both groups. The reference takes the load and unload requests and the
issue and cancel signals as given, so a fault in those is left to the
bench. The sign-off command's mutation run was not repeated for this
change.
