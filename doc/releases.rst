=============================
Gilthead-LDPC release notes
=============================

A release is named by the commit that holds its design: the RTL, bench,
vectors, constraints, flows and sign-off configuration that its whole runs
judged. Later commits that change only documents and run records do not
change a release. Each release contains both levels at full size with their
hand-off views (``make handoff``), the specification, the interface
specification, the integration notes, the latency note and the design
review.

Releases 1.3, 2.1 and 3.0 are in use. Releases 1.0 to 1.2 and 2.0 are
history and not for use: no target of this commit builds, signs off or
hands them off, and each section's Build names the commit whose targets do.
Releases 1.2 and 2.0 carry the two defects that releases 1.3, 2.1 and 3.0
mend (release 1.2, section Known limitations), and releases 1.3 and 2.1
take their places on the same outlines, pins and memory places. Power, IR drop and macro power rest on the fake SRAMs'
typical-only models and are estimates, in these notes as in the run records.

Release 1.3
===========

Changes
-------

Release 1.3 is release 2.1's design, memory clock gating included,
implemented anew at 937 ps with the 1,067 MHz grade's constraints and
release 1.1's stage settings. It keeps release 1.2's outlines, pins, macro
places and grid, and takes the gated grade's drop split of 0.65% in the
engine and 2.35% at the top. It supersedes release 1.2 in the same
controller, whose NAND bus runs at 2,133 MT/s, and it is the release that
``make handoff`` builds by default. The build variant is named ``lp``. Its
configurations are ``signoff/ldpc_engine_lp.toml`` and
``signoff/ldpc_top_lp.toml``, which read the layouts in
``build/ldpc_engine_lp/`` and ``build/ldpc_top_lp/``.

The design of commit ee23e89 adds the patches of
``patches/load_buffer_and_status`` after the memory clock gating patches.
STATUS[1] reads 1 while the synchronized core reset is high, so a STATUS
read with bit 0 set returns 0x0000_0003 (0x0000_0007 with the failure flag).
The engine's load buffer takes the beats straight from the ``ld_`` pins into
six words, and ``ld_ready`` stays high while at most three words will be
held, so a bank wait no longer stops the load bus. The bench runs
``core_reset``, ``backpressure`` and ``phases`` test both mends, and the
engine's scan stitch keeps each buffer word's flops together. Every latency
in cycles is unchanged.

The power budgets below are estimates.

.. list-table:: Power budgets of release 1.3 on the workload (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - quantity
     - budget
     - expected
     - measured
   * - engine power
     - at most 40 mW
     - about 26.5 mW
     - 26.5 mW (e34), 26.3 mW before the mends (e28)
   * - block power
     - at most 180 mW
     - about 118 mW
     - 117.8 mW (t48), 117.2 mW before the mends (t41)

Runs and verdicts
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - level
     - verdict of the sign-off command
     - whole runs
   * - ``ldpc_engine``
     - SIGNOFF PASS, 29 passed
     - e34 (record e34)
   * - ``ldpc_top``
     - SIGNOFF PASS, 30 passed, its ``levels`` check on e34
     - t48 (record t48)

The design is that of commit ee23e89. Runs e34 and t48 wrote the record
(``--record``) and did not apply the release bars, and e37 and t52 repeated
them under ``--release`` from a clean checkout of commit 0f63243, with every
figure equal (record c09), as did e40 and t56 from one of commit 48fe550
(record c10). The project's checks on
these layouts pass (``make checks-1067-lp``). Before the mends, e28 and t41
(commit 32c8b4f) signed the release off, and e29 and t42 repeated them
under ``--release`` from a clean checkout (record c08). The routed top is
drawn in ``doc/images/top_lp_routed.png`` and the engine in
``doc/images/engine_lp_routed.png`` (the layouts of t48 and e34, spare
clusters framed, ``flow/spare_image.py``). The engine's trials at routing
are in records e28 (e28a to e28c) and e34 (e34a to e34d).

.. list-table:: Figures of release 1.3 against releases 1.2 and 2.1
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2 (ungated, 937 ps)
     - release 2.1 (gated, 833 ps)
     - release 1.3 (gated, 937 ps)
   * - engine setup at SS / hold at FF
     - +44.8 / +14.2 ps (e09)
     - +40.9 / +12.3 ps (e35)
     - +56.1 / +9.8 ps (e34)
   * - top setup at SS / hold at FF
     - +65.6 / +15.0 ps (t14)
     - +31.6 / +12.9 ps (t49)
     - +78.2 / +9.6 ps (t48)
   * - flat timing, func, setup at SS / hold at FF
     - not listed here
     - +16.6 / +12.3 ps (``make checks-1200-lp``)
     - +49.2 / +9.6 ps (``make checks-1067-lp``)
   * - engine drop by the command, VDD / VSS
     - 0.90% / 0.86% (e09), share 2.0%
     - 0.51% / 0.49% (e35), share 0.65%
     - 0.46% / 0.44% (e34), share 0.65%
   * - top drop by the command, VDD / VSS
     - 2.56% / 2.56% (t14), share 1.0%
     - 2.18% / 2.18% (t49), share 2.35%
     - 2.07% / 2.08% (t48), share 2.35%
   * - the two levels' readings, VDD / VSS
     - 3.46% / 3.42%
     - 2.69% / 2.67%
     - 2.53% / 2.51%
   * - engine power on the workload, typical, without additions (estimate)
     - 61.1 mW (e09)
     - 29.7 mW (e35)
     - 26.5 mW (e34)
   * - block power on the workload, typical, without additions (estimate)
     - 276.4 mW (t14)
     - 132.0 mW (t49)
     - 117.8 mW (t48)
   * - engine utilization without spares, routed
     - 56.3%
     - 56.3% (e35d)
     - 55.6% (e34d)
   * - SLVT share of the chip's instances
     - 2.5%
     - 7.4%
     - 2.8%
   * - pass, six-pass interval, six-pass latency
     - 580, 870.5, 5,097 cycles
     - the same (bench of t49)
     - the same (bench of t48)

Closed
------

- Release 1.3 is signed off at both levels by the command under the gated
  grade's drop split, at the requirements' own clock of 1,067 MHz: e34 and
  t48 on the design of commit ee23e89, each SIGNOFF PASS with
  ``--record``. The command's two readings add up to 2.53% and 2.51% a
  rail, within 3%.
- STATUS at a core reset: every STATUS read with bit 0 set returns
  0x0000_0003 plus the failure flag. Without patch 0001 the bench run
  ``core_reset`` reads 0x0000_0001 and fails, and with it 80 and 79 reads
  (two seeds) pass (record t48).
- The load buffer: without patch 0002 the six-pass interval with
  ``rd_valid`` high in 90% of cycles is 931.2 and 941.9 cycles against 876,
  and a codeword loaded beside the other context's stop starts up to 314
  cycles late. With it the interval is 870.5 cycles and B's first ``cd_``
  beat follows A's by 3,482 cycles at every margin (runs ``backpressure``
  and ``phases``, record t48).
- Power is recovered: 117.2 mW for the block on the workload against
  276.4 mW in release 1.2 (estimates, t41 and t14, before the mends), within
  the budget of 180 mW; the engine drew 26.3 mW against at most 40.
- The project's checks of the gated grade ran on release 1.3 before the
  mends as on release 2.1, each with its bad input (``make checks-1067-lp``,
  record t41), and on the layouts of commit ee23e89 they pass again: scan
  shift through the 24 chains, the four-state reset simulation, flat timing
  in both modes at SS and FF with its guard, floorplan and targets, spares,
  decap, macro power by its own table, power groups, the top's per-joint
  drop estimate, the levels check and the gating check.
- The source copy ``build/ldpc_top_lp/source`` holds release 2.1's
  ``rtl/`` and ``tb/`` to the byte (``make source-1067-lp-compare``).
- Review finding L4: the levels check compares the engine run's
  configuration, design file and core clock period with the top's release,
  and fails on release 2.1's engine run given to release 1.3's top
  (``make levels-budget-lp13-fault``). The same rules now hold for the tops
  of releases 2.1 and 3.0, which read e23.
- Review finding L1: ``make signoff`` signs off the releases in use, 1.3,
  2.1 and 3.0, and ends with each one's hand-off manifests and its routed
  layouts' committed hashes (``runs/layouts/``, ``make layouts-verify``).
  Releases 1.2 and 2.0 are history, and no target builds them.
- Mutant 29 of release 3.0 (the front gate's enable held on) fails the
  gating check, which now counts each engine's register clock gates
  against the specification's cycles (bad input
  ``tests/cases/gating_front_enable_on.patch``, 4 of 4 gates in release 2.1
  and 1.3, 2 of 2 in release 3.0). Mutant 106 of e16, e23 and e28 (the
  metric gate also open in C4 of the syndrome pass) fails it too
  (``tests/cases/gating_metric_syndrome_pass.patch``).
- Release 3.0's engine views and SDCs are compared with release 2.1's
  byte for byte, with a bad input of two lines swapped that the old line
  comparison passed (``make handoff-same-engine-fault``).

Open
----

- The project's placed check of the engine is unmet on its two forecasts:
  52.1% placed utilization against the routed target over release 1.0's
  growth (50.5% +-1), and 70.8% local density in the 10 um window at
  (85.1, 39.2) um against 70%. The six-word load buffer adds 65 flops to
  the gated netlist, which e28 had placed at 51.6% and 71.1%. The routed
  check binds and passes: 55.6% routed, every gate within 2.722 um (record
  e34). The make target keeps and prints the placed report and goes on
  (``make placed-check-1067-lp``).
- The top's spare cells were 2.47% of its placed cells in t41, over the aim
  of about 1.5%, as in releases 1.2 and 2.1 (specification, Spare cells).
  Those of t48 are 2.41% (``make checks-1067-lp``).
- On the layouts of commit ee23e89, ``make integration-figures`` finds every
  arc of the views within 1% of flat timing: setup and hold within 0.1% at
  the top and 0.7% in the engine, clock-to-output within 0.2%. The tables of
  the integration notes, section Release 1.3, are those of record h09,
  before the mends.

Known limitations
-----------------

- Release 1.3 leaves out release 2.1's stage wrappers, whose port budgets
  follow each stage's parasitics, as release 1.1's stages do. With them
  the engine's hold repair buffered 545 scan-enable pins and routed at
  57.0% (trial e28a). Sign-off judges the ports on its own, and passes.
- The register files' lowest power on the workload was 2.965 mW in e28,
  above their 2 mW floor, so no power is added to them; the plan's 3.8 mW
  was an estimate (review finding L2).
- The surviving mutants of e34 are numbers 2 and 17 (the engine's unload
  ``read_pending``) and the control mutant 105, which leaves the metric gate
  open in C4 of the syndrome pass and changes only power. The gating
  check's bad input ``gating_metric_syndrome_pass.patch`` makes the same
  change. Those of t48 are number 18 (the core crossing's
  ``result_pending`` reset) and the control mutant 106 (``c4_any_flip``
  held at 1). Release 2.1's runs e35 and t49 leave the same survivors.
- The command's top drop reading follows the engines' power (0.042% a
  milliwatt) and does not measure the top's grid at the joints; the
  project's per-joint estimate stands beside it as a check that fails.

Build
-----

``make signoff-1067-lp`` builds and signs off release 1.3: ``make
engine-1067-lp``, the whole engine run (``make signoff-engine-1067-lp-run``,
its power run and table first), ``make top-1067-lp``, the whole top run
(``make signoff-top-1067-lp-run``) and ``make checks-1067-lp``. Both
floorplans read release 1.x's, which make builds first. ``make
source-1067-lp`` makes the source copy, ``make classes-engine-1067-lp``,
``make gates-engine-1067-lp`` and ``make gates-top-1067-lp`` report the path
classes and the memory gates by stage, and ``make spare-list-engine-1067-lp``
writes the engine's committed spare list. ``make handoff`` builds release
1.3's views in ``build/handoff/`` (``make handoff-verify`` compares them with
``runs/handoff/1.3/``). The configurations are ``signoff/ldpc_engine_lp.toml``
and ``signoff/ldpc_top_lp.toml``, the flow constraints
``sdc/ldpc_engine_lp_func.sdc`` and ``sdc/ldpc_top_lp.sdc`` and the make
include ``flow/grade_1067_lp.mk``.

Release 3.0
===========

Changes
-------

Release 3.0 is the two-engine derivative of release 2.1 (specification,
Two-engine derivative). It places release 2.1's engine twice, the same GDS,
LEF and Liberty to the byte, around a top of its own, ``ldpc_top_x2``, with
release 2.1's top logic, memories and memory clock gating. The engines stand
in one row over a band that holds the nine RAMs and the top's logic, on a
2:1 die of 321.84 by 160.92 um (51,790 um2) for a controller that needs half
the block's rate.

The top is built from release 2.1's patched copy of the sources with the
patches of ``patches/two_engines/``, in ``build/ldpc_top_x2/source``. They
change the top, the dispatcher, the collector, both crossings and the bench:
dispatch goes to engine *n* mod 2, the collector takes two engines, the top
has 16 scan bits, STATUS[7:6] read as idle engines' bits, and the bench's
interval limit is 1,752 cycles. ``rtl/``, ``tb/``, ``eco/`` and releases
1.2, 2.0 and 2.1 are unchanged. The release also contains:

- a clock trunk to both engines and both halves of the band, and the
  constraints in ``sdc/ldpc_top_x2*.sdc``
- the floorplan check's two-engine rules
- its own power table, spare list and a pending IR row, removed once run
  t34 passed (record t33)
- hand-off views on request, with a comparison to release 2.1
- the corrected comparison of the engine's clock insertion in the
  integration figures, and the macro clock arrivals measured (records h06,
  h07)

Every latency of one codeword is unchanged from the four-engine block. The
six-pass codeword interval is 1,740.9 cycles (2.82 GB/s), and the block
drew 67.7 mW on the workload in run t29.

The design of commit ee23e89 takes release 2.1's mends of
``patches/load_buffer_and_status``, applied before the two-engine patches:
STATUS[1] reads 1 while the synchronized core reset is high, and the
engine's load buffer takes the beats straight from the ``ld_`` pins into six
words, so a bank wait no longer stops the load bus. The top is laid out
again around two engines of run e35.

Runs and verdicts
-----------------

On the design of commit ee23e89, release 2.1's engine run e35 and the
top's t50 end SIGNOFF PASS with ``--record``, without the release bars, and
e38 and t54 repeated them under ``--release`` from a clean checkout (record
c09), and e41 and t58 from another (record c10). The
command reads the top's drop at the two engine nodes as 2.14% and 1.91%. The
project's checks (``make checks-x2``) pass on these layouts. Their hand-off
views are built by ``make handoff HANDOFF_RELEASE=3.0``, with the engine
views the same bytes as release 2.1's, and their manifests are in
``runs/handoff/3.0``. The figures stand in the project's README, section
Targets and results, and in record t48. Before
the mends, e23 and t34 signed the release off on the layout of run t29
(commit f653e27), and e27 and t40 repeated them from a clean checkout
(record c07). The routed top of run t50 is drawn in
``doc/images/top_x2_routed.png``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - level
     - verdict of the sign-off command
     - whole runs
   * - ``ldpc_engine``, release 2.1's
     - SIGNOFF PASS
     - e35 (record e34)
   * - ``ldpc_top_x2``
     - SIGNOFF PASS (``signoff/ldpc_top_x2.toml``)
     - t50 (record t48)

Closed
------

Release 3.0 closed the following items:

- SIGNOFF PASS of the two-engine top (t34) on release 2.1's engine run e23,
  with every check of the command, IR drop at 2.35%, its ``levels`` check
  and the seven faults of the failure flag included
- the bench at 833 ps with every codeword latency of the specification and
  the interval of 1,740.9 cycles against 1,752, and the bench with the
  four-engine limit of 876 seen to fail (review finding X1)
- the floorplan with its two-engine rule set and their bad input (X2)
- on the derivative's top, each with its bad input: the scan shift through
  every chain, the four-state reset simulation of the patched RTL, flat
  timing in both modes at SS and FF, the targets, spares, decap, macro power
  by configuration, the drop estimate by rail and by joint and the engine
  run's share of the drop (``make checks-x2``)
- the gating check with its three bad inputs
- the block's 67.7 mW against 80 mW
- the hand-off views, with release 2.1's engine views checked to the byte
- STATUS at a core reset and the load buffer, by the bench of t50: the run
  ``core_reset`` reads 0x0000_0001 without patch 0001 and 0x03 or 0x07 in
  72 and 72 reads with it, and the run ``phases`` puts B's first ``cd_``
  beat 3,782 to 3,796 cycles after A's without patch 0002 and 3,482 cycles
  after at every margin with it (record t48). The six-pass interval with
  ``rd_valid`` high in 90% of cycles is 1,740.9 cycles either way, because
  two engines keep pace with the slow loads.

The findings of the review of release 2.1 are traced (record h06). The
engine model's clock insertion read 1.4% below flat timing only because the
comparison set the model's span over all sinks against the flops alone, and
now reads within 0.3%. The memory macros' clock arrivals against their
partner registers are measured at both levels of releases 2.1 and 3.0 on the
sign-off extraction (``make macro-arrivals``).

Open
----

On the layouts before the mends, three model figures of release 3.0 were
more than 1% from flat timing: ``cd_ready``'s setup at the typical and fast
corners and ``scan_in``'s at the fast one, each 0.5 to 0.6 ps optimistic.
They come from the engine's clock entry, as the one of release 2.1 does
(release 2.1, section Open, record h07). On the layouts of commit ee23e89,
``make integration-figures HANDOFF_RELEASE=3.0`` finds one figure more than
1% from flat timing, the top's typical ``scan_in`` setup to the register
clock, -0.3 ps in the model against -0.4 ps flat, and every other arc within
0.2%.

The engine of run e35 misses the placed forecast at 52.1% (release 2.1,
section Open).

The top's spare cells were 1.31% of its placed cells in t29, within the aim
of about 1.5% that the four-engine tops miss, because its logic lies in the
band. Those of t50 are 1.43%, with every logic cell within 22.90 um of a
complete cluster (``make checks-x2``).

Known limitations
-----------------

The surviving mutants of t50 are number 16 (the core crossing's
``result_pending`` reset), 25, which also reads the engine's syndrome
register files in the first touch, and 28, which holds an engine's front
gate enable on. Numbers 25 and 28 change only power, which the bench cannot
see. They make the same changes as the bad inputs
``gating_first_touch_read.patch`` and ``gating_front_enable_on.patch``,
which fail ``make gating-check-faults`` and ``make gating-check-x2-faults``
(record h08).

The command's drop reading at a top follows the engines' power and does not
measure the top's grid at the joints, so the project's per-joint estimate
stands beside it as a check that fails (integration notes, Drop split of
releases 2.1 and 3.0). This holds for releases 2.1 and 3.0 alike. The top's
worst hold at the fast corner is +14.1 ps, on the collector's write data
into an output RAM (t50). It was 13.6 ps on ``cd_ready`` into the result
handshake in t29 (release 2.0, section Known limitations).

Build
-----

``make top-x2`` lays out release 3.0's top in ``build/ldpc_top_x2/`` around
release 2.1's engine, ``make signoff-top-x2-run`` gives it its power run,
table and whole run, and ``make checks-x2`` runs the project's own checks on
it. These include the checks of its patched RTL (``make checks-x2-rtl``) and
the two-engine floorplan rules' bad input
(``make check-floorplan-x2-fault``). ``make signoff-x2`` runs the three in
turn. ``make handoff HANDOFF_RELEASE=3.0`` writes the views in
``build/handoff_3_0/``, whose engine views must equal release 2.1's, and
``make handoff-x2-compare`` sets the top beside release 2.1's (ports and
pins, outline, arcs, engine views and power).

Release 2.1
===========

Changes
-------

Release 2.1 gates the clock of each of the 65 memory macros with the access
enable that the macro already receives (specification, Memory clock gating),
in the 1,200 MHz grade. An ICGx5 gate for each macro clock pin stands inside
the memory wrappers, opened by that enable. The release is built from
release 2.0's sources with the patches of ``patches/memory_clock_gating/``,
applied after release 1.2's patches to a copy of its own in
``build/ldpc_top_1200_lp/source``, and they change only the two memory
wrappers. It keeps release 2.0's outlines, pins, macro places and grid, at
833 ps. The release also contains:

- constraints that give the gates a 70 ps lead while the clocks are ideal
- clock-tree stages that place each gate beside its macro pin and tap it by
  the pin's arrival
- port budgets that follow each stage's parasitics, and a hold margin of
  16 ps
- power tables, macro power checks and the top's drop estimate kept by
  configuration
- the gating check (see `Memory clock gating`_)
- hand-off views of release 2.1, the default of ``make handoff`` until
  release 1.3

``rtl/``, ``tb/``, ``eco/`` and release 1.2's and 2.0's configurations are
unchanged, and their flows rebuild the same routed DEFs. The block drew
131.7 mW on the workload against release 2.0's 310.5 mW (runs t22, t17), and
every latency in cycles is unchanged.

The design of commit ee23e89 adds the patches of
``patches/load_buffer_and_status`` after the memory clock gating patches.
STATUS[1] reads 1 while the synchronized core reset is high, so a STATUS
read with bit 0 set returns 0x0000_0003 (0x0000_0007 with the failure flag).
The engine's load buffer takes the beats straight from the ``ld_`` pins into
six words, and ``ld_ready`` stays high while at most three words will be
held, so a bank wait no longer stops the load bus. The bench runs
``core_reset``, ``backpressure`` and ``phases`` test both mends, and the
engine's scan stitch keeps each buffer word's flops together. Both levels
are laid out again on the same outlines, pins, macro places and grid.

Runs and verdicts
-----------------

On the design of commit ee23e89, against the gated grade's split of
commit 96d2d8b (0.65% in the engine and 2.35% at the top), the engine's
whole run e35 and the top's t49 end SIGNOFF PASS with ``--record``, without
the release bars, and e38 and t53 repeated them under ``--release`` from a
clean checkout (record c09), and e41 and t57 from another (record c10). The
command reads the top's drop at 2.18% on both rails,
and the project's per-joint estimate at 0.33% and 0.34% (0.80% and 0.79% at
the worst joint with the engine's drop, ``make checks-1200-lp``). The figures
stand in the project's README, section Targets and results, and in records
e34 and t48.
Before the mends, e23 and t33 signed the release off on the layouts of runs
e16 and t22, and e27 and t39 repeated them from a clean checkout (record
c07). The routed top of run t49 and its engine of e35, with their spare
clusters framed, are drawn in ``doc/images/top_1200_lp_routed.png`` and
``doc/images/engine_1200_lp_routed.png`` by ``flow/spare_image.py``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - level
     - verdict of the sign-off command
     - whole runs
   * - ``ldpc_engine``
     - SIGNOFF PASS (``signoff/ldpc_engine_1200_lp.toml``)
     - e35 (record e34)
   * - ``ldpc_top``
     - SIGNOFF PASS (``signoff/ldpc_top_1200_lp.toml``)
     - t49 (record t48)

Closed
------

Release 2.1 closed the following items, the last on the layouts of commit
ee23e89 and the others on those of runs e16 and t22:

- SIGNOFF PASS at the engine (e23, judged at its new share of 0.65%) and at
  the top (t33, at 2.35%), with the top's ``levels`` check on e23 and the
  seven faults of the failure flag included
- the bench at 833 ps with every codeword latency of the specification to
  the cycle
- on both levels, each with a bad input (``make checks-1200-lp``): the scan
  shift through every chain, the four-state reset simulation of the patched
  RTL, flat timing in both modes at SS and FF, the floorplan and target
  checks with each memory gate beside its pin, the spare clusters against
  their definition and their own lists, each memory's power against the
  level's own table, both drop estimates (the top's by rail against 2.35%
  and by joint with the engine's drop against 3%), and the check that the
  top reads an engine run judged at the engine's share
- the gating check with its three bad inputs
- the engine's power of 29.6 mW against 45 mW and the block's 131.7 mW
  against 200 mW, before the mends (e16, t22)
- STATUS at a core reset and the load buffer, by the bench of t49: without
  patch 0001 the run ``core_reset`` reads 0x0000_0001, and with it 71 and
  72 reads with bit 0 set return 0x03 or 0x07. Without patch 0002 the
  six-pass interval with ``rd_valid`` high in 90% of cycles is 939.2 and
  939.1 cycles against 876 and B's first ``cd_`` beat comes 3,782 to 3,796
  cycles after A's, and with it 870.5 cycles and 3,482 at every margin
  (record t48)

The findings of the review of release 2.0 are traced. The models' output
arcs read within 1% of flat timing once the output pin's own capacitance is
counted (record h04). ``csr_ack``'s clock to output follows each layout's
register reset tree, and both figures are right for their release
(integration notes). The flow's port budgets count from the registers that
sign-off picks in every port group at both levels of release 2.1, and its
hold margin of 16 ps follows from the estimate's measured gap (record t21).

Open
----

On the layouts before the mends, the top's fast ``scan_in`` setup in the
model of release 2.1 was more than 1% from flat timing (54.8 against
55.4 ps). It came from the engine's clock entry: its first clock buffer
stood 46.7 um from the pin, and the model can give the 987 ohm wire only as
7.41 fF of lumped pin capacitance (records h06, h07). On the layouts of
commit ee23e89, ``make integration-figures HANDOFF_RELEASE=2.1`` finds every
arc within 1% of flat timing, setup and hold within 0.2% and clock-to-output
within 0.1%.

The engine's placed check is unmet on its utilization forecast, 52.1%
against 50.5% +-1, since the six-word load buffer added 65 flops. Its local
density of 68.7% is within 70%. The routed check binds and passes at 56.3%,
every gate within 2.955 um (record e34). ``make place-engine-1200-lp``
keeps and prints the placed report and goes on.

The top's spare cells were 2.38% of its placed cells in t22, over the aim of
about 1.5%, because its logic lies in strips the width of the die and every
logic cell must lie within 25 um of a cluster (specification, Spare cells).
The engine's were 1.74%, with 16 clusters against release 2.0's 14. Those
of e35 and t49 are 1.71%, with 15 clusters, and 2.39% (``make
checks-1200-lp``).

Known limitations
-----------------

The memory gates tap the register tree where their macro pins land 15 ps
ahead of the registers beside the macros' data, and a gate tapped near the
root loads it. The engine's insertion delay therefore rose by about 7 ps,
and the C1 bank multiplexer, bounded by the bank select's fanout, keeps
+75.9 ps against release 2.0's +142.9 ps (record e16). No access moved by a
cycle and no enable needed registering a cycle earlier. With the gates' 70
ps lead the engine's enables keep +32.5 ps at placement and +102.6 ps
routed, and the top's +281.3 ps and +355.7 ps.

Before the mends, every clock-to-output arc of the models lay within 0.3%
of flat timing and every other setup and hold arc within 0.6%, but the one
listed under Open above. Flat timing passes 1,326 drivers without
parasitics, every one of which loads nothing (spare outputs, unused adder
outputs and unread ports), and fails on any driver with a load that lacks
them (record h08).

No mutant drawn in e16 or t22 touched a memory gate. One that held a gate
open would leave the function unchanged and survive the bench, and the
gating check catches it (its bad input ``gating_gate_open.patch``).
The surviving mutants of e35 and t49 are those of release 1.3's runs e34
and t48 (release 1.3, section Known limitations). The top's worst hold at
the fast corner is +12.9 ps, on ``scan_in[16]`` (t49).

Build
-----

``make lp-source`` writes the gated copy of the sources, and
``make engine-1200-lp`` and ``make top-1200-lp`` lay out the engine and top
in ``build/ldpc_engine_1200_lp/`` and ``build/ldpc_top_1200_lp/`` from it.
``make checks-1200-lp`` runs the project's own checks on both.
``make signoff-1200-lp`` rebuilds the engine, runs its power check, writes
its ``[power]`` table with the memory power that the drop analysis needs,
runs its whole run, does the same for the top, and runs
``make checks-1200-lp``.

The variables of the pair of configurations are in
``flow/grade_1200_lp.mk``. ``make macro-power-grade`` checks both runs
against their tables, ``make power-groups-grade`` sums each run's power by
group without the additions, and ``make ir-top-grade`` gives the top's own
drop estimate. ``make classes-engine-1200-lp`` gives the worst slack of each
path class of the engine at each stage, the memory gate enables included,
``make gates-engine-1200-lp`` each macro pin's clock arrival against its
partner registers, and ``make gates-top-1200-lp`` the top's gate enables.
``make handoff HANDOFF_RELEASE=2.1`` writes the release's views, and
``make handoff-lp-compare`` sets them beside release 2.0's and fails unless
their abstracts are the same bytes.

Release 2.0
===========

Release 2.0 is history and not for use. Release 2.1 takes its place on the
same outlines, pins and memory places.

Changes
-------

Release 2.0 is the 1,200 MHz grade of release 1.2's function. ``core_clk``
runs at 833 ps with every crossing bounded to it, in the grade's own copy of
the sources, constraints (``sdc/grade_1200.tcl``, ``sdc/*_1200*.sdc``),
configurations and build folders. The copy in ``build/ldpc_top_1200/source``
takes release 1.2's patches and then any of ``eco/grade_1200/``, of which
there are none. Release 1.x's outlines, pins, memory places and grid are
kept, and the engine's floorplan and the top's pins are taken from release
1.x's. The release also contains:

- the engine's placement target of 0.60
- the top's ``cd_ready`` cone on LVT and SLVT
- a core reset of 17 cycles
- hand-off views of release 2.0, the default of ``make handoff`` until
  release 2.1
- seven faults of the failure flag in both grades' configurations
- release 1.2 rebuilt and signed off from the same checkout

``rtl/`` and ``tb/`` are unchanged, and both outlines stand.

Runs and verdicts
-----------------

The engine is signed off (e13). The top ends SIGNOFF OPEN on its IR drop
alone (t17, ``signoff/ldpc_top_1200.toml``), so release 2.0 is not signed
off. Its figures are in records e12, e13 and t17 and in the specification,
section Speed grades. The engine draws 68.6 mW on the workload (e13) and the
block 310.5 mW (t17), by group 272.4 mW in the memories, 8.9 mW in the
clock, 15.7 mW in the registers and 13.5 mW in the logic (t17, e13). The
routed top and engine are drawn in ``doc/images/top_1200_routed.png`` and
``doc/images/engine_1200_routed.png``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - level
     - verdict of the sign-off command
     - whole runs
   * - ``ldpc_engine``
     - SIGNOFF PASS
     - e13
   * - ``ldpc_top``
     - SIGNOFF OPEN on its IR drop alone
     - t17

Open
----

The top's IR drop (``ldpc_top_1200:ir``) is a fault of the command, as in
release 1.2 (release 1.2, section Open). The command reads 2.87% on the top,
which with the engine's 1.01% adds up to more than 3%, so the release keeps
the split of 2.0% and 1.0%. The top flow's estimate reads 0.54% and 0.56%
against the top's 1.0% (record t17). The row was tried again with the same
version of the command in run t25 and read as before (record c05), and
again in run t46 of the clean rebuild of record c08, at 2.87% and 2.88%.

Known limitations
-----------------

Release 2.0 carries the two defects of release 1.2 given below, the STATUS
read of 0x0000_0001 at a core reset and the load that stops the load bus
after every bank wait. With
``rd_valid`` high at random in 90% of cycles its six-pass interval is about
935 cycles, over the limit of 876.

Release 2.0's top has 4.5 ps of hold at the fast corner on ``cd_ready`` into
the result handshake (record t17), and before the mends release 2.1's top
had 12.2 ps (t22) and release 3.0's 13.6 ps (t29). A core reset of the
1,200 MHz grade must last 17 ``core_clk`` cycles, one more than in release
1.x (specification, Speed grades).

Build
-----

At commit e73a42c, the last that builds release 2.0, ``make engine-1200``
and ``make top-1200`` lay out its levels in ``build/ldpc_engine_1200/`` and
``build/ldpc_top_1200/``, ``make checks-1200`` checks them, ``make
signoff-1200`` rebuilds and signs off the release against its manifests in
``runs/handoff/2.0`` and layout hashes in ``runs/layouts/2.0.sha256``, and
``make handoff HANDOFF_RELEASE=2.0`` writes its views in
``build/handoff_2_0/``. Release 2.1's flow builds on the grade's make
rules, which stay.

Release 1.2
===========

Release 1.2 is history and not for use. Release 1.3 takes its place on the
same outlines, pins, memory places and grid.

Changes
-------

Release 1.2, the 1,067 MHz grade, adds a failure flag, STATUS bit 2, cleared
on read, as a metal-only change of the routed release 1.1 top on six spare
cells (specification, Metal-only changes). The RTL and bench changes are
patches in ``eco/failure_flag/``, which make applies to a copy, and the
layout runs the stages ``eco_connect``, ``eco_route`` and ``final``.
Seventeen nets changed on M1 to M5, and no cell was added, removed, moved or
resized. ``rtl/``, ``tb/``, the constraints and the flow of release 1.1 are
unchanged. The release also contains:

- the change's own sign-off configuration with a frozen table
- scan and spare checks that take the change's patch
- hand-off views of release 1.2, the default of ``make handoff`` until
  release 2.0, and of release 1.1 on request

Its changes from release 1.1 are also given in record t14 and the
integration notes. Release 1.3 supersedes it in the same controller.

Runs and verdicts
-----------------

The engine passes (run e09, release 1.1's engine), and the changed top ends
SIGNOFF OPEN on its IR drop alone (run t14, ``signoff/ldpc_top_eco.toml``),
since with its engine's 0.90% the command's readings add up to more than 3%.
Release 1.2 is therefore not signed off. Under ``signoff run --release``,
where an open item fails, its ``ldpc_top`` fails on its pending IR row alone
(records r01, c02 to c07). The routed top and engine are drawn in
``doc/images/top_routed.png`` and ``doc/images/engine_routed.png``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - level
     - verdict of the sign-off command
     - whole runs
   * - ``ldpc_engine``
     - SIGNOFF PASS (release 1.1's engine)
     - e09
   * - ``ldpc_top``
     - SIGNOFF OPEN on its IR drop alone
     - t14

Release 1.2 has no memory clock gates, so every memory macro is clocked in
every cycle.

.. list-table:: Targets and results of release 1.2
   :header-rows: 1
   :widths: 24 26 32 18

   * - target
     - limit
     - release 1.2, 1,067 MHz
     - runs
   * - core clock, setup at SS with 5% OCV and 30 ps
     - 937 ps
     - engine +44.8 ps, top +65.6 ps, flat +37.7 ps
     - e09, t14, flat timing of ``make signoff``
   * - hold at SS and FF, 10 ps
     - 0
     - engine +14.2 ps, top +15.0 ps, flat +14.2 ps
     - e09, t14, flat timing
   * - flat timing in scan shift, 10 ns
     - 0
     - setup +361.3 ps at SS, hold +14.2 ps at FF
     - flat timing
   * - register clock, scan shift at 100 MHz
     - 4.0 ns, 10 ns
     - met in both modes
     - t14
   * - port budgets: read data, corrected data, register port
     - 375 ps, 515 ps, 2 ns outside
     - met from the mean register arrival
     - t14
   * - crossings and reset inputs bounded to one ``core_clk`` period
     - 937 ps
     - met
     - t14
   * - engine boundary and scan ports in ``func`` (project's budgets)
     - 468.5 and 187.4 ps
     - met
     - e09, t14
   * - engine outline
     - 56% utilization, aspect within 1.5, at most 13,398 um2
     - 56.3% routed without spares, 1.492, 141.372 by 94.770 um
     - e09
   * - top outline
     - 2:1, channels of 12 um, at most 89,617 um2
     - 423.36 by 211.68 um, channels 11.96 to 12.00 um
     - t14
   * - cells
     - engine 28,000, top 18,000
     - engine 10,646, top 4,948 synthesized
     - e09, t14
   * - spare cells
     - about 1.5% of placed cells, every logic cell within about 25 um of a
       complete cluster
     - engine 240 (1.65%), top 198 (2.27%), 6 used by the change
     - ``make check-spares-eco``
   * - decap
     - free row space filled
     - engine 8,778 cells (23.1 pF), top 77,636 (389.4 pF)
     - ``make decap-summary``
   * - routing layers
     - engine M6, top M7
     - engine M2 to M6, top M1 to M7
     - e09, t14 (routing)
   * - SLVT share
     - 32% of instances
     - 2.5% of the chip's
     - targets of ``make signoff``
   * - static IR drop, VDD / VSS
     - 3% in all, 2.0% in the engine and 1.0% at the top
     - engine 0.90% / 0.86%; top 2.56% / 2.56% by the command (open,
       "tool:"), 0.49% / 0.67% by the project's estimate
     - e09, t14
   * - macro power for the drop analysis
     - 3 mW a 256x64, 2 mW a 64x64
     - lowest 3.010 mW and 5.874 mW
     - ``make macro-power-grade``
   * - engine power on the workload, typical corner, without additions
     -
     - 61.1 mW
     - e09
   * - block power on the workload, typical corner, without additions
     -
     - 276.4 mW
     - t14
   * - pass turnaround
     - 584 cycles
     - 580
     - bench (``FIGURE pass_cycles``)
   * - codeword interval, six passes
     - 876 cycles
     - 870.5 (5.02 GB/s)
     - bench (``FIGURE codeword_interval_cycles``), t14
   * - codeword latency, six passes, to the last ``cd_`` beat
     - 5,097 cycles exactly
     - 5,097
     - bench (``FIGURE codeword_latency_cycles``)
   * - codeword latency, 1 to 15 passes
     - 580P + 1,106 to the first ``cd_`` beat, 580P + 1,617 to the last
     - exactly as specified
     - bench run ``passes``
   * - 256x128 instances
     - none
     - none
     - ``scripts/memlist.py check``
   * - scan chains
     - every flop but the spares, at most 1,000 a chain
     - 24 chains, longest 674, all shift; 141 spare flops off the chains
     - scan shift of ``make signoff``
   * - coverage, lines and branches
     - 90%
     - 100% and 100%
     - e09, t14
   * - mutants, all and in control
     - 85% of 30, 70% of 20 in control
     - engine 90% and 95%, top 97% and 95%
     - e09, t14
   * - faults of the failure flag
     - each fails the bench
     - 7 of 7
     - record f01

Closed
------

Every check at the engine (e09), and every check but IR drop at the changed
top (t14), are closed as before. These include its ``frozen``, ``equiv``,
``rtl`` and ``levels`` checks, the project's own checks on both levels
(``make checks-eco``) and the seven faults of the flag (record f01).

Open
----

The top IR drop of releases 1.2 and 2.0 is a fault of the command
(``ldpc_top_eco:ir``, ``ldpc_top_1200:ir``, and ``ldpc_top:ir`` for the
release 1.1 top). The sign-off command (1.6d) joins each engine's whole
current to the middles of its M6 pins through one node, so it counts again
the engine's own M6 detour to its joints, and only the engine nodes exceed
1.0% in its map. It reads 2.56% on release 1.2's top and 2.87% on release
2.0's, which with their engines' 0.90% and 1.01% add up to more than 3%, so
these releases keep the split of 2.0% and 1.0%. The top flow's estimate
reads 0.49% and 0.67% in release 1.2 and 0.54% and 0.56% in release 2.0,
against the top's 1.0% (records t14, t17). The three rows were tried again
with the same version of the command on 2026-12-22 and read as before (runs
t23 to t25, record c05), and release 1.2's again in run t45 of record c08,
at 2.56% and 2.56%. Release 1.2's row was tried again in run t55 of record
c10, ``make signoff-1067`` at commit bc4f9b0 with the command at 1.6d:
2.56% and 2.56% (17.9 mV), unchanged. Releases 2.1 and 3.0, whose readings add up to
2.69% and 2.65% at most, pass under the gated grade's split, and their rows
are gone (record t33).

The top's spare cells are 2.27% of its placed cells, over the aim of about
1.5%, for the reason given for release 2.1 (release 2.1, section Open).

Known limitations
-----------------

Release 1.2 carries two defects that releases 1.3, 2.1 and 3.0 mend
(``patches/load_buffer_and_status``). At every core reset, one STATUS read with bit 0 set returns 0x0000_0001
(0x0000_0005 with the flag) in place of 0x0000_0003 (0x0000_0007). The
engine's load stops the load bus for the round trip of ``ld_ready`` after
every bank wait, so a load beside the other context's decoding can take up
to 1,291 cycles, a codeword can start up to about 320 cycles after the
other context's stop, and with ``rd_valid`` high at random in 90% of cycles
the six-pass interval is about 935 cycles, over the limit of 876.

The patched bench accepts either value of the flag in a STATUS read taken
within 24 ns of a failed codeword's last ``cd_`` beat, since the flag is set
12 to 16 ns after it in the register domain. It cannot tell from the ports
whether a failure was counted at the very edge of a read while the flag was
already set (record t14).

Build
-----

At commit e73a42c, the last that builds release 1.2, ``make engine`` and
``make top`` build the engine and the release 1.1 top from the RTL to GDS,
and ``make eco-layout`` applies the change to that top in
``build/ldpc_top_eco/``. ``make signoff-1067`` rebuilds all three, runs the
sign-off command's whole run on the engine and on the changed top, then the
changed top's IR estimate and the project's own checks on both (``make
checks-eco``), and compares the views and layouts with
``runs/handoff/1.2`` and ``runs/layouts/1.2.sha256``. ``make handoff
HANDOFF_RELEASE=1.2`` writes the release's views in ``build/handoff_1_2/``,
and ``make handoff-release-compare`` sets the top's beside release 1.1's.
The engine, the release 1.1 top and the changed top keep their make rules,
since the floorplans of releases 1.3 and 2.1 read those of release 1.x, and
``make scan-shift-top-eco`` and ``make check-spares-eco`` check the changed
top (see `Spare cells`_).

Release 1.1
===========

Release 1.1 adds spare-cell clusters and decap cells in both levels and flat
timing in scan shift. The top's ``reg_clk`` tree is brought to the
``core_clk`` tree's mean, and the memory views are marked as macros in the
flow's timing sessions, so that the port budgets count from the registers
alone. The hand-off SPEF is compared with sign-off's extraction, and the
models' hold, scan and reset arcs with flat timing. No RTL, bench or vector
changed, and both outlines stand.

The engine is signed off (e09), and ``ldpc_top`` ends SIGNOFF OPEN on its IR
drop alone (t11), so release 1.1 is not signed off. Its IR row
``ldpc_top:ir`` is the fault of the command described for release 1.2
(release 1.2, section Open). The design is that of commit fe79b3e. At
commit e73a42c, the last that does so, ``make signoff-top-run`` runs the
release 1.1 top's whole run, and ``make handoff HANDOFF_RELEASE=1.1`` writes
its views in ``build/handoff_1_1/``.

Release 1.0
===========

The engine of release 1.0 is signed off (e07), and ``ldpc_top`` ends SIGNOFF
OPEN on its IR drop alone (t08), on the design of commit bdfd2f0.

RTL freeze is declared on the RTL of commit 96df538. The outlines are
141.372 by 94.770 um (13,397.8 um2) for the engine, from the 56% utilization
rule (run e04), and 423.36 by 211.68 um (89,616.8 um2) for the top at 2:1
(run t04). A later RTL change needs a reason from a report, a review finding
or a failing test. One change has been made since, in commit 52995e3: the
collector lost the five cycles by which the six-pass codeword latency missed
the specification (5,102 cycles against 5,097, a failing figure of the top's
sign-off limits), record t06. Every later release leaves ``rtl/`` and
``tb/`` as they are and applies its changes to a copy.

``csr_rdata`` is not gated during a register reset (interface
specification), and the mutant survivors of records e05 and t06 change
nothing that a legal input reaches.

Clean rebuilds
==============

Every release has been rebuilt by ``make signoff``, or by its own target
while the commit had one, from clean checkouts of the commits below, and
``make handoff`` wrote the views named in the same checkout.

.. list-table::
   :header-rows: 1
   :widths: 9 12 13 16 50

   * - record
     - commit
     - releases
     - runs
     - result
   * - c01
     - bdfd2f0
     - 1.0
     - e08, t09
     - every figure unchanged
   * - c02
     - fe79b3e
     - 1.1
     - e10, t12
     - with the release bars, in 51.7 minutes, every figure equal to e09 and
       t11, and the 22 views of release 1.1
   * - c03
     - 661afac
     - 1.2
     - e11, t15
     - the release 1.1 top and the change on it included, in 37.9 minutes,
       every figure equal to e09 and t14 and the changed top's DEF
       unchanged, and the 22 views of each of releases 1.2 and 1.1
   * - c04
     - 735d787
     - 2.0, 1.2
     - e14, t18, e15, t19
     - in 94.1 minutes for both grades, every figure equal to e09, t14, e13
       and t17 and every routed DEF unchanged, and the 22 views of each of
       releases 2.0, 1.2 and 1.1
   * - c05
     - 92ea321
     - 1.2, 2.1, 2.0
     - e17, t23, e18, t24, e20, t27
     - on the design of 3c56b88, in 48.2 minutes, every figure equal to e09,
       t14, e16 and t22 and every own check passing; release 2.0's own
       target, ``make signoff-1200``, then rebuilt it to the same routed
       DEFs with every figure equal to e13 and t17, and the 22 views of
       each of releases 2.1, 2.0, 1.2 and 1.1
   * - c06
     - f653e27
     - 1.2, 2.1, 3.0
     - e21, t30, e22, t31, t32
     - in 63.5 minutes, every routed DEF the same bytes and every figure
       equal to the runs of record c05 and to t29, every own check passing,
       and the views of releases 2.1 and 3.0, with release 3.0's comparison
       equal but for the GDS's dates
   * - c07
     - 96d2d8b
     - 1.2, 2.1, 3.0
     - e26, t38, e27, t39, t40
     - under the gated grade's drop split, every routed DEF and every GDS
       the same bytes, every figure equal, releases 2.1 and 3.0 SIGNOFF
       PASS at every level under ``--release``, and every hand-off view of
       the three releases the same bytes as its committed manifest in
       ``runs/handoff/``
   * - c08
     - 07952ba
     - 1.3, 2.1, 3.0; 1.2, 2.0
     - e29, t42, e30, t43, t44; e31, t45, e32, t46, e33, t47
     - ``make signoff`` of the releases in use in 95.1 minutes, SIGNOFF PASS
       at every level under ``--release``, every routed DEF and GDS the same
       bytes and every figure equal, every hand-off view of releases 1.3,
       2.1 and 3.0 equal to its manifest and every routed layout to its
       hash in ``runs/layouts/``; the kept releases' targets rebuilt
       releases 1.2 and 2.0 to the same routed DEFs, each top open on its
       'tool:' row alone, release 2.0's manifests written again from the
       clean checkout of 1082320, after which ``make signoff-1200`` passed
       every step but the top's 'tool:' row
   * - c09
     - 0f63243
     - 1.3, 2.1, 3.0
     - e37, t52, e38, t53, t54
     - the releases with the STATUS and load buffer mends, ``make signoff``
       in 104.4 minutes, SIGNOFF PASS at every level under ``--release``,
       every figure equal to e34, e35 and t48 to t50, every hand-off view
       equal to its manifest and every routed layout to its hash; in the
       working build, ``make signoff-1067`` rebuilt release 1.2 to its
       recorded layouts and views (e36, t51, the top open on its 'tool:'
       row alone)
   * - c10
     - 48fe550
     - 1.3, 2.1, 3.0
     - e40, t56, e41, t57, t58
     - after releases 1.2 and 2.0 became history, ``make signoff`` in 98.9
       minutes, SIGNOFF PASS at every level under ``--release``, every
       figure equal to e34, e35 and t48 to t50, every hand-off view equal
       to its manifest and every routed layout to its hash; beforehand,
       ``make signoff-1067`` at commit bc4f9b0 rebuilt release 1.2 to its
       recorded layouts and views (e39, t55, the top open on its 'tool:'
       row alone)

At the time of record c04, the commits after 735d787 changed only documents
and run records. A first run of record c07, on commit 0123adf, had found the
memories' derate lines of the engine's mode SDCs in another order (runs e24,
t35, e25, t36 and t37).

Design notes
============

Memory list
-----------

The memory macros that the design may use are listed in
``flow/memories.json``, which ``scripts/memlist.py`` generates from the LEF
and Liberty files of the kit under ``FLOW_HOME``. The list leaves out the
256x128 shape, which the product's new memory release withdraws, and marks
as usable only the shapes whose words are at most 64 bits wide. Each shape
is listed with its words, bits, port kind, outline, pin layers, Liberty
conditions and the paths of its views in the kit. The file is generated, so
it is changed only through the script.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - action
   * - ``python3 scripts/memlist.py build``
     - writes ``flow/memories.json`` from the kit (``--platform`` names
       another kit folder, ``-o`` another output) and prints the shapes
   * - ``python3 scripts/memlist.py check FILE ...``
     - checks RTL, netlists and DEF files against the list and prints
       ``PASS`` with the macros used, or one ``FAIL`` line for each refused
       instance
   * - ``python3 scripts/memlist.py libs [--kind lef] FILE ...``
     - makes the same check, then prints the Liberty (or LEF) file of every
       shape used

Synthesis of the engine runs the check on its RTL and on the netlist it
writes, and the layout reads the macro views that ``libs`` gives. The check
refuses the instances below, each with its file, line and instance name. It
exits with 1 on a refused instance and with 2 on a file it cannot read.

.. list-table::
   :header-rows: 1
   :widths: 38 27 35

   * - refused instance
     - message
     - bad input in ``tests/cases/``
   * - a 256x128 macro, in RTL, a netlist or a DEF
     - ``a withdrawn shape``
     - ``memlist_256x128.v``, ``memlist_256x128.def``,
       ``memlist_wide_bank.sv``
   * - a listed macro with words over 64 bits (a 256-bit bank)
     - ``256 bits wide, over 64``
     - ``memlist_wide_bank.sv``
   * - a cell named for a shape (``fakeram_512x64``) that is neither listed
       nor a module of the files checked
     - ``not in the memory list``
     - ``memlist_unlisted.v``

A wrapper such as ``ldpc_ram_256x64`` is named like a shape, so its module
must be among the files checked. The CI step ``memlist`` regenerates the
list and fails if it differs from the committed one. It checks the RTL of
both levels, the engine's synthesized and placed netlists and the top's
netlist synthesized with the engine as a black box, and it requires each bad
input to fail with its own message.

Decap cells
-----------

The layout fills free row space with the kit's decap cells (specification,
Decoupling capacitance). The kit's Liberty files have no decap cells, so
``flow/decap_cells.tsv`` gives each cell's width, area, supply capacitance
and static leakage at the three corners. It is generated by
``scripts/decap_figures.py``, which simulates each cell's extracted netlist
from the kit in ngspice with the kit's BSIM-CMG models.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - action
   * - ``python3 scripts/decap_figures.py build``
     - simulates the cells and writes ``flow/decap_cells.tsv`` (``--table``
       names another file), with the decks and logs in
       ``build/decap_figures`` (``--work``)
   * - ``python3 scripts/decap_figures.py summary DEF ...``
     - prints each level's decap count by cell, with the area, capacitance
       and leakage at each corner, from the committed table
   * - ``make decap-figures``
     - regenerates the table, fails if it differs from the committed one,
       and requires each bad input below to fail
   * - ``make decap-summary``
     - runs ``summary`` on the final layouts of both levels

Both commands exit with 1 and a ``FAIL`` line on an input they cannot use.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - bad input
     - message
     - file in ``tests/cases/``
   * - a decap netlist whose NMOS names a model that the kit lacks
     - ``Unable to find definition of model nmos_hvt``
     - ``decap_broken.sp``
   * - a layout with a DECAPx2b, which the table leaves out
     - ``not in flow/decap_cells.tsv``
     - ``decap_unlisted.def``

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only changes
(specification, Spare cells). The cluster definition is
``flow/spares.json``. ``runs/spares/ldpc_engine.csv`` and
``runs/spares/ldpc_top.csv`` list every spare and tie cell with its cell,
cluster, location and orientation. They are generated from the routed
layouts by ``make spare-lists``, and ``make check-spares`` holds each level
to its definition and its list, and requires a copy of the engine's layout
without cluster c02 to fail.

A metal-only change is described by its netlist patch
(``eco/failure_flag/netlist.eco``). Given the patch with ``--eco``,
``scripts/scan_shift.py`` and ``scripts/check_spares.py`` accept exactly the
spares that the patch connects. Each pin that the patch names must be on its
net, a spare flop must sit in the chain between the registers that the patch
puts around it, and every other spare is held to the usual rules.
``runs/spares/ldpc_top_eco.csv`` lists the spares of the changed top with a
``used`` column, and is written by ``make spare-list-eco``.
``make scan-shift-top-eco`` and ``make check-spares-eco`` run both checks on
the changed top (``build/ldpc_top_eco``) and require each bad input below to
fail on the spare that it names.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input, made from the changed top in a copy
     - message
   * - spare flop ``spare_c01_flop_0`` spliced into chain 23
     - ``FAIL 1 spare flops are on a chain, such as spare_c01_flop_0``
   * - scan input of the patch's flop tied low
     - ``FAIL spare flop spare_registers_flop_0 is on no chain``
   * - input A of ``spare_registers_nand2_0`` moved from its tie to
       ``failure_event``
     - ``SPARES FAIL 1 spare connections are wrong: input A of
       spare_registers_nand2_0``
   * - input B of ``spare_registers_aoi21_0`` left on its tie
     - ``SPARES FAIL 1 connections differ from eco/failure_flag/netlist.eco:
       spare_registers_aoi21_0/B``

Memory clock gating
-------------------

Release 2.1 gates each macro clock pin inside its wrapper
(``patches/memory_clock_gating/``). The RAM's clock is opened by the
wrapper's ``enable``, the register file's ``rclk`` by ``read`` and its
``wclk`` by ``write``. ``make gating-check`` runs the workload bench for 384
codewords on the gated copy of the sources (``GATING_SOURCE``, by default
``build/ldpc_top_1200_lp/source``), with a monitor bound to every wrapper
(``tests/gating_check_tb.sv``). Each of the 81 clock pins is counted cycle
by cycle against its wrapper port, sampled at the rising edge of the ungated
clock, against its macro's access (``ce_in``, ``ren_in`` or ``wen_in``), and
against the accesses that the specification gives the macro. The bench works
these out from the sequencer's, dispatcher's and collector's issue signals
and its own copy of the column stages, never from the wrapper's enable.

The check fails on an access without an edge, an edge without the enable or
without an access, an edge in a cycle without a specified access, a
specified access without an edge, an enabled cycle without an edge, an
unknown value, a missing pin and a bench that does not pass. It prints each
group's share of cycles with an edge, over the whole run and over the
bench's throughput window. ``make gating-check-faults`` applies each bad
input below after the release's patch and requires the check to fail on it.

.. list-table::
   :header-rows: 1
   :widths: 32 43 25

   * - bad input
     - message
     - file in ``tests/cases/``
   * - the RAM's gate tied open
     - ``FAIL engine received RAM clk: clock edges without the enable on 20
       of 20 pins``
     - ``gating_gate_open.patch``
   * - the received RAM's gate opened by the decoding read alone
     - ``FAIL engine received RAM clk: accesses without a clock edge on 20
       of 20 pins``
     - ``gating_load_ungated.patch``
   * - the register files also read in the first touch of the syndrome pass
       (mutant 26 of run t29), which the bench cannot see
     - ``FAIL engine syndrome RF rclk: clock edges in cycles without a
       specified access on 16 of 16 pins``
     - ``gating_first_touch_read.patch``
