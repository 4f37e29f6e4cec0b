=============
Design review
=============

The plan was reviewed before design work by reviewers who had taken no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second review covered
the framing of the output stream and the rank of the code. Each finding below
has its failing case, its severity, the fix now in the specification, and the
test or run that covers it with its status. A finding is passed when that test
or run has passed, and open while a part of its cover is missing. Testbench
runs are named as in the specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 26 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Each handshake toggle and the receiver's copy were reset only in their
       own domain. A core reset after two configuration writes left the two
       equal, so no transfer started and ``rd_ready`` stayed low, while after
       one write the same reset recovered. A register reset could load the
       reset values into the core in mid-traffic, and a core reset could count
       a codeword that never existed.
     - serious
     - Each domain's synchronized reset crosses to the other, and a side
       clears its toggles and pending flags while its peer is in reset. The
       register domain sends its configuration once after either reset.
       Results completing while the register domain is in reset are not
       counted, and the ``cd_`` stream keeps running.
     - testbench runs ``core_reset`` and ``reg_reset``: resets after one and
       two writes and after one and two deliveries, during a pending
       transfer and with the other domain in reset, each with a register
       access in the first cycle after it ends
     - passed, testbench of commit b2d6e6f
   * - R2
     - An idle engine's clock gates close a few cycles after reset, so the
       valid bits, strobes and addresses behind them keep random start
       values. A stale strobe writes a random word when the first codeword
       opens the gate, and a gated configuration register survives a
       register reset.
     - serious
     - Every clock gate opens while its domain's reset is active. Resets last
       at least 16 ``core_clk`` and 4 ``reg_clk`` cycles with the clocks
       running. An engine is idle only after the C7 of its last column.
     - ``scripts/reset_x.py`` (four-state reset simulation of both levels),
       the gate-level testbench from random start states, and testbench run
       ``passes``, which resets with every engine idle and then decodes
     - passed for the four-state simulation (RTL of commit 96df538), for
       ``passes`` (commit b2d6e6f), and for the gate-level runs of the
       synthesized and routed netlists from three random starts and all ones
       (runs e07 and t08, and again with the spare cells in runs e09 and
       t11), and for the four-state simulation on the RTL of commit a37a1e0
       (``make signoff``)
   * - R3
     - Registering ``scan_en`` at both sides of the engine boundary put it on
       the scan chains, so in shift the scan enables inside the engine
       followed the shifted data and all 16 engine chains lost their
       contents.
     - serious
     - ``core_clk`` and ``scan_en`` have no boundary registers, and
       ``scan_en`` reaches every scan-enable pin and test enable through
       buffers only.
     - ``scripts/scan_shift.py``, a shift through every chain of both levels
       on the routed netlists
     - passed on the routed netlists of both levels, four chains in the
       engine and 24 in the top (``make signoff`` on commit a37a1e0)
   * - R4
     - At 145 by 97 um the datapath region between the RAM pairs came to 87%
       local density, and with the kit's default 2 um halos only 92% of the
       needed area was placeable.
     - serious
     - Utilization is measured outside the macros and halos of 1 um, and
       each halo is also a placement blockage. Pair channels are sized from
       their escapes and the cells at their pins and hold the bank-local
       cells, and the register files leave the port region. The trial
       placement must show no routing overflow and no datapath region above
       70%.
     - run e01, trial placement with density and congestion maps, and the
       floorplan check in CI
     - passed in run e01 (specification, section Floorplan), and the
       floorplan check passes on the placed and routed engine (run e04)
   * - R5
     - A port budget named ``reg_*`` also matched the clock ``reg_clk`` and
       the reset ``reg_rst_n``, which must carry no input delay.
     - serious
     - The register port is named ``csr_``, and the budgets name ``csr_*``.
     - early sign-off of ``ldpc_top`` in CI, and the sdc and constrained
       checks of the routed top
     - passed, CI of commit a5db0d4 and runs t01 and t08
   * - R6
     - ``scan_en`` held constant by case analysis in both modes, so its tree
       was never timed and the constraint check fails.
     - serious
     - In the shift mode ``scan_en`` is a timed input with the scan budget,
       and in the functional mode it is held low.
     - early sign-off of both levels in CI, sign-off timing in the shift
       mode, and flat timing of both levels in the shift mode, which times
       the tree from the top's port into every engine
     - passed, CI of commit a5db0d4, runs e04, e07 and e09 for the engine
       and runs t01, t08 and t11 for the top, and flat on the layouts of e09
       and t11 (``make flat-timing``), where the tree's worst pin in an
       engine has +7,349.0 ps at the slow corner (specification, section
       Flat timing). Run t10 failed hold in shift on ``scan_en`` into the
       top's ``core_clk`` registers, with the ``reg_clk`` tree 166 ps
       shorter than the ``core_clk`` tree, and t11 passed once the
       ``reg_clk`` tree was brought to the ``core_clk`` tree's mean
   * - R7
     - A load can wait twice and an unload three times for a bank, and the
       bank phase moves at every context switch because 576 mod 5 is 1.
       About four beats are in flight when ``ld_ready`` falls.
     - minor
     - Decoding goes first, then the unload, then the load, and the load
       never overtakes the unload. Either may wait up to three cycles after
       every switch. The engine's load buffer takes the beats from the pins
       into six words and keeps ``ld_ready`` high while it holds at most
       three, so the two beats that follow a fall always find a word and the
       load never runs dry through a wait. The unload path holds two words,
       and the collector reserves a whole output slot before it raises
       ``ul_ready``, so an unload never waits for it.
     - testbench runs ``phases`` (stepped bank phases, random gaps, and a
       load that ends 16 to 40 cycles before the other context's stop, which
       must start in the stop cycle) and ``backpressure`` (the six-pass
       workload with ``rd_valid`` high in 90% of cycles, held to 876 cycles)
     - passed in the whole runs of releases 1.3, 2.1 and 3.0 (e34, e35,
       t48, t49, t50)
   * - R8
     - The plan's outline assumed 0.137 um\ :sup:`2` an instance against
       0.125 from the cell LEF, which would give about 51% utilization.
     - minor
     - The outline follows from the cell area of the synthesis, grown by the
       measured share of placement, clock tree and hold repair.
     - run e02, outline from the synthesis and the growth it measured
     - passed, run e04 (specification, section Floorplan)
   * - R9
     - M8 of the top runs parallel to the engines' M6 supply pins, so they
       join only by chance, and the drop along M6 between real joints
       (12 mV, 1.7% at a 50 um pitch) falls in neither level's analysis.
     - minor
     - Vertical M7 straps at a pitch of at most 20 um join the engines, and
       the engine's IR analysis is fed at those joints.
     - engine IR sign-off fed at the M7 strap crossings, and top IR sign-off
     - passed for the engine (runs e04, e07 and e09, the last with decap
       cells). Open for the top, whose whole run t11 reads 2.56% and 2.56%
       by the sign-off command, which joins each engine through one node,
       and 0.49% and 0.67% by the top flow's estimate (specification,
       section Power)
   * - R10
     - Macro timing was quoted from typical-only views without the 10%
       derate that sign-off applies.
     - minor
     - The specification quotes 240 ps clock to output and 55 ps setup and
       marks them as estimates.
     - sign-off slack report of C1 at the slow corner
     - passed in runs e02, e04 and e09: the macro read path of C1 meets timing,
       and the worst path of the engine is the C1 shift computation
       (specification, section Stage timing)
   * - R11
     - After a failed codeword, a reused context still holds a nonzero
       syndrome, and the start value of the next syndrome pass was not
       defined.
     - minor
     - The syndrome pass writes the first touch of each row block without
       reading it. Columns 0 to 15 touch every row block exactly once.
     - testbench run ``reuse``: failing codewords followed in the same
       contexts by error-free ones, which must stop after one pass
     - passed, testbench of commit b2d6e6f
   * - S1
     - The result of a misframed codeword was not defined, and the ``cd_``
       stream carries no codeword identity, so the buffer manager would lose
       track of which data belongs to which request.
     - serious
     - Each accepted ``rd_last`` yields exactly one ``cd_`` codeword in
       arrival order, with ``cd_fail`` set and ``cd_passes`` = 0 for a
       framing error. The rest of a codeword cut by a core reset is framed
       as a codeword of its own.
     - testbench runs ``framing`` (early, late and missing ``rd_last``) and
       ``core_reset`` (a codeword cut on ``rd_``)
     - passed, testbench of commit b2d6e6f
   * - S2
     - *H* has rank at most 4,088, not 4,093, because the base matrix has
       eight row-block dependencies, and nothing ensured that the parity
       columns could encode every data word.
     - serious
     - The reference model computes the rank of *H* and of its parity
       columns, the shift formula is chosen so that both are 4,088, and the
       specification lists the eight free parity positions.
     - the reference model's code checks (ranks, 4-cycles, reuse distances)
     - passed, model of commit f6ca2fd

Release 1.1 changed no RTL, bench or vector. Its spare cells, decap cells and
rebuilt clock trees changed the layouts that several covers run on, so those
covers were run again on the layouts of runs e09 and t11: the gate-level
runs (R2), the timing of ``scan_en`` in both modes and flat (R6), the
floorplan targets with the spares counted apart (R8), the IR drop with the
decap in the rows (R9) and sign-off timing of the macro paths (R10).
The other covers are testbench runs and model checks, which the release did
not touch.

Release 1.2 adds the failure flag, STATUS bit 2, as a metal-only change of
the routed top of release 1.1 (specification, Metal-only changes). Its plan
had a review of its own, by a reviewer who read the requirements, the plan's
release 1.2 section and the release 1.1 project, and worked limit, reset and
sign-off cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 26 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - With a write-one-to-clear flag, failure A sets the flag, a STATUS read
       returns 1, failure B is counted while the flag is still 1, and the
       clearing write then clears it, so B never shows.
     - serious
     - The flag is cleared by the STATUS read itself, at the read's edge,
       and a failure counted at that edge leaves it set.
     - testbench cases of the patched bench: a read at the edge of a
       failure, and failures between two reads
     - passed, run t14 (bench of the patched copy)
   * - E2
     - STATUS during a reset of the core domain alone was given as
       0x0000_0003 "with bit 2 as held" in the plan and as 0x0000_0003 with
       bits 3 and 2 zero in the interface specification and the bench.
     - serious
     - STATUS in a core reset reads 0x0000_0003 plus bit 2 from the flag.
       The register map gives bit 2 as cleared on read, and the bench
       models the flag instead of fixed STATUS values.
     - testbench cases of a core reset alone with the flag set, and a STATUS
       read in the first cycle after it ends
     - passed, run t14 (bench of the patched copy)
   * - E3
     - The patched synthesis builds ``csr_rdata[2]``'s new cone from cells
       that the clusters lack (AO222, NOR4), so copying its cones adds cells
       against the rule that none is added.
     - serious
     - The netlist patch is a delta on the release 1.1 netlist, mapped by
       hand onto spares of the ``registers`` cluster and cluster c16 (six
       spares), naming each tapped net with its driver, which the first
       stage confirms on the rebuilt netlist. The flag keeps the source
       polarity, and the patched synthesis is the equivalence reference
       only.
     - the change's sign-off run: frozen (no cell added, removed, moved or
       resized), equiv and rtl
     - passed, run t14
   * - E4
     - The scan shift fails any spare flop on a chain, and the spare check
       fails any spare whose output is used or whose input is not tied, so
       both would refuse the changed top.
     - serious
     - Both checks read the netlist patch and accept on the changed layout
       exactly the spares that it uses, connected as it says, and still
       fail any other spare that is connected or chained.
     - ``make scan-shift-top-eco`` and ``make check-spares-eco``, each with
       bad inputs that must fail: another spare spliced into chain 23, the
       flag's scan input tied, another spare's input moved off its tie, and
       a patch pin left on its tie
     - passed, on the layout of run t14
   * - E5
     - The metal change leaves the grid as it is, so the command still reads
       about 2.56% at the top, and the ``ldpc_top:ir`` row does not name a
       configuration called ``ldpc_top_eco``, whose verdict would then be
       FAIL.
     - serious
     - The change's configuration has its own pending row,
       ``ldpc_top_eco:ir``, with the same 'tool:' cause and its own
       figures, and its own rows in ``runs/signoff.csv``.
     - the change's whole sign-off run
     - passed: t14 ends SIGNOFF OPEN on ``ldpc_top_eco:ir`` alone

The reviewer also worked these through and found them sound: a failure at
the edge of a register reset, no count in the first cycle after it, the
counters and the flag seeing the same codeword in a core reset, chain 23 as
one ``reg_clk`` chain of 239 to 240 flops, ``scan_en`` held low in ``func``,
no timing exception on the new paths, and a frozen table that keeps the
placement, the base layers, the clock tree, the ports, the pins, their order
and the outline.

Release 2.0 adds a second speed grade, with ``core_clk`` at 1,200 MHz
(specification, Speed grades). Its plan had a review of its own, by a
reviewer who read the requirements, the plan's release 2.0 section and the
release 1.2 project (constraints, sign-off configurations, the metal-only
change's source copy, floorplan scripts and checks, records t11 and t14),
and worked budget, reset and build cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 26 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The plan put the grade's 833 ps in the design file of release 1.2's
       patched copy (``build/ldpc_top_eco/source``). Release 1.2's own run
       would then hold its 937 ps constraints to an 833 ps target and fail,
       and once the next copy wrote 937 ps again the grade's bench would
       never run at its own clock. The engine's design file gave 937 ps as
       well.
     - serious
     - The grade writes its own patched copy in
       ``build/ldpc_top_1200/source`` with a design file at 833 ps, and has
       its own engine design file, ``designs/ldpc_engine_1200.json``, at
       833 ps. Release 1.2's copy and design files stay at 937 ps.
     - the bench of both grades' whole runs, each at its own period, and
       CI's bench step of each grade
     - passed: the engines' and tops' whole runs of both grades bench at their
       own period (e13 and t17 at 833 ps with the copy's design file at
       0.833 ns, e09 and t14 at 937 ps), and CI's steps ``signoff-eco`` and
       ``signoff-1200`` run each grade's bench (CI of commit f2324f8)
   * - G2
     - The floorplan sizes the engine's die from the synthesized cell area
       on every build, and about 0.13% more area adds a row or a column and
       breaks the die-area limit of 13,398 um\ :sup:`2`. With the die fixed,
       the utilization target of 56% within one point leaves about
       6 um\ :sup:`2` of cells at placement and 27 um\ :sup:`2` after routing
       over release 1.1, so a synthesis at 833 ps with 0.5% more area
       already fails it.
     - serious
     - The grade's die and core are fixed at release 1.x's figures. Its
       synthesis gives no more cell area than release 1.x's, and
       threshold-voltage swaps, which keep the footprints in this kit, and
       clock skew come before sizing and buffering.
     - the floorplan and target checks of the grade's engine at placement
       and after routing, and the die-area goal of its whole run
     - passed: placed 51.4% without spares and a local peak of 69.8%, routed
       56.6%, die 13,397.8 um\ :sup:`2` (e13, record e12). The grade's
       synthesis gives 0.77 um\ :sup:`2` more than release 1.x's
       (9,461.05 against 9,460.28 um\ :sup:`2`), which the checks at
       placement and after routing absorb
   * - G3
     - The top's constraints bounded every crossing to 937 ps. At 833 ps a
       cleared result toggle can reach the register domain up to 104 ps
       before the core reset's own crossing, so the held result is counted
       twice and a failed codeword sets the failure flag twice. The window
       after which a codeword is counted, the bound and three cycles
       (3.436 ns), exceeds the four cycles of the interface specification
       (3.332 ns).
     - serious
     - Every crossing is bounded to one ``core_clk`` period of the grade,
       833 ps. The specification and the integration notes restate for the
       grade the crossing bound, the synchronizer's resolution time, the
       order of the resets' handshakes, the counting window and the core
       reset's length in nanoseconds.
     - the grade's constraints with the sign-off ``constrained`` and
       ``crossings`` checks of its top, and the testbench runs
       ``core_reset`` and ``reg_reset`` at 833 ps
     - passed: ``constrained``, ``crossings`` and ``sdc`` of run t17 with
       every bound at 833 ps, and ``core_reset`` and ``reg_reset`` at
       833 ps in t17. The grade's core reset is specified at 17 cycles,
       since 16 can reach the register domain as 15 (specification, Speed
       grades)
   * - G4
     - A change in ``rtl/`` for the grade changes the engine that release
       1.2 is built on. The release 1.1 top's synthesis reads the engine's
       timing view, its net names move, and the metal-only change of
       release 1.2 stops on the nets that its netlist patch taps.
     - serious
     - A change of the grade's RTL, made only where three layout attempts
       fail on a path whose cause is in the RTL, is a patch of the grade's
       own applied to the grade's copy after release 1.2's patches.
       ``rtl/`` stays as frozen.
     - ``make signoff`` from a clean checkout, rebuilding both grades with
       the metal-only change of release 1.2
     - passed: ``rtl/`` and ``tb/`` are unchanged, no grade patch was
       needed, and ``make signoff`` from a clean checkout rebuilt both
       grades with release 1.2's change (record c04)
   * - G5
     - The plan's placement lever for ``cd_ready`` was the layout as
       already built. The ``cd_`` pins, the collector and the result side
       of the core crossing lie together at the east edge, so placing the
       ``cd_ready`` cone beside the pins gains nothing toward its
       −38.4 ps, and the ``cd_`` outputs keep only about +8 ps.
     - serious
     - The levers are threshold voltage on the cone (12% of its 326 ps
       inside path) and clock offsets of its registers within the 41.65 ps
       allowed at ports, with the ``cd_`` outputs judged in the same run,
       and the grade's RTL patch after three attempts.
     - the placed and routed timing of the grade's top, and its whole run
     - passed: the ``cd_ready`` cone moved to LVT and SLVT after global
       routing (records t16, t17), setup +34.8 ps at the slow corner and
       hold +4.5 ps at the fast one on ``cd_ready``, the ``cd_`` outputs
       +74.5 ps, port skew 20.5 ps against 41.65 ps

The reviewer also worked these through and found them sound: the budgets at
833 ps (803 ps flop to flop, 428 ps inside on ``rd_``, 288 ps on ``cd_``,
416.5 and 386.5 ps at the engine boundary, 166.6 ps for the scan ports in
``func``), every slack derived for 833 ps (specification, section Speed
grades), the port rule of 41.65 ps against register offsets of at most 28.3 ps
in the engine and 23.9 ps at the top, useful skew from C1 into C2 on one clock
branch covering −59.2 ps in the engine and −66.3 ps flat on paper, the lock
and levels checks finding the grade's limits and engine run, the bench's
windows in cycles at 833 ps (``rd_ready``, the guards around resets, the
flag's lag), synchronous resets with no recovery or removal paths, a core
reset of 16 cycles lasting 13.3 ns against the 12.8 ns that the register
domain needs (12.9 ns with a bound of 937 ps), an IR drop of about 1.0% in
the engine and 0.76% at the top, both estimates, and the ``rd_ready``,
``scan_out`` and engine boundary paths.

Release 2.1 gates the clock of every memory macro of grade 1200 with that
macro's own access enable (specification, Memory clock gating). Its plan
had a review of its own, by a reviewer who read the requirements, the plan's
release 2.1 section, the memory wrappers, the bank, load and unload logic,
the clock-tree and power scripts of release 2.0, records e12 and t17, and
the kit's memory and clock-gate models, and worked workload, reset, shift
and budget cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 26 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - A macro clock pin is 25 fF. A gate of the pipeline's size, an
       ICGx1, drives it with 186 ps of delay and a 371 ps slew at the slow
       corner, over the cell's limit of 320 ps, and the tree builder adds no
       buffer to a net with one sink. Release 2.0's clock-tree stage finds the memories as bare pins
       on ``core_clk``'s net, so behind a gate they are dropped without a
       message and the gate joins the register tree as an ordinary sink. The
       macro pins then arrive 186 ps late at the slow corner, the C1 read
       path falls from +142.9 ps to about −52 ps, and every macro input with
       less than 79 ps of hold fails at the fast corner.
     - serious
     - Every memory gate is an ICGx5, sized for the pin (about 66 ps and
       82 ps of slew at the slow corner). The variant has clock-tree stages
       of its own, which leave the gates off the clock net while the tree is
       built, place each gate beside its macro pin and tap it on the register
       tree where the macro pin arrives 15 ps ahead of its partner registers
       at both corners. Release 2.0's scripts stay as they are.
     - the gate report of run e16 (``make gates-engine-1200-lp``), the
       floorplan and target checks of each gate's place, and the slack, hold
       and slew items of the whole runs of both levels
     - passed: every slack, hold and slew item of runs e16 and t20 passes
       (setup +47.3 and +44.3 ps at the slow corner, hold +14.2 and
       +12.2 ps at the fast one). The engine's routed pins lie −19.7 to
       +3.8 ps from their partners at the slow corner and −11.7 to +2.8 ps
       at the fast one (run e16), and the top's RAM pins −22.8 to −7.9 ps
       and −17.5 to −2.4 ps at the clock tree of run t20's layout, on the
       flow's estimate. The farthest gate stands
       2.901 um from its pin in the engine and 2.612 um at the top, within
       3.228 um
   * - P2
     - Placed timing uses ideal clocks, so the gate's clock pin and the
       macro's both arrive at 0. An enable with +25 ps after placement is
       kept, and falls to about −45 ps once the tree puts the gate 70 ps
       ahead of its macro pin.
     - moderate
     - The layout constraints of the variant give every gate's clock pin a
       latency of −70 ps while the clocks are ideal, and the enables are
       judged with that lead at placement and again after the clock tree.
     - the memory gate enables' class of ``make classes-engine-1200-lp`` at
       placement, clock tree, global routing and routed, in run e16
     - passed: +32.5, +93.6, +70.7 and +102.6 ps in run e16, never under
       the +20 ps at which a decoding enable is registered a cycle earlier,
       so none is
   * - P3
     - A load beat taken from the ``ld_`` pins into the load buffer is
       granted in the next cycle through the ten-bit column compare, and an unload word
       likewise after the pin register of ``ul_ready``. An enable registered
       a cycle earlier would need the port straight from its pin, against
       the rule of a register next to every engine pin but ``core_clk``,
       ``scan_en`` and ``ld_valid``, which reaches only the load buffer's
       word enables and count, and a write delayed instead would move a
       locked latency.
     - moderate
     - Only a decoding enable may be registered a cycle early. The load and
       unload enables are timed with the gates' lead from placement on, and
       a failing one would take a wider enable of fewer terms (the unit's
       request for the bank before arbitration). No access moves by a cycle.
     - the latencies of the locked bench, and ``make gating-check``, which
       compares each macro clock pin's edges with its enable and with the
       macro's accesses on the workload
     - passed: no enable fell under +20 ps, so none was widened or
       registered early, and every run of the locked bench passes in run
       t20, with a pass of 580 cycles, an interval of 870.5 and a six-pass
       latency of 5,097 in runs e16 and t20. ``make gating-check`` passed
       on 384 codewords of commit d4762f7, and its two bad inputs failed
   * - P4
     - One table of added macro power served every release, and the engine's
       and the top's power files were shared by releases 1.2 and 2.0. A
       gated RAM draws about 0.87 mW and needs 2.13 mW added for the drop
       analysis. In the shared table that lifts every RAM of releases 1.2
       and 2.0 to about 5.2 mW, and left out it runs release 2.1's drop
       analysis at a third of the requirements' 3 mW. The sign-off command
       also adds the additions into its power figure, so release 2.1's engine
       would read about 57 mW against its target of 45 mW.
     - moderate
     - The additions are kept by configuration. Release 2.1 has power tables
       of its own, written from each level's power run, and the scripts that
       write and check the tables and the top's own drop estimate take the
       configuration. The power targets are read from each run's table of
       instance power, which holds no additions.
     - the macro power checks of each release, unchanged for releases 1.2
       and 2.0, and the power record of release 2.1
     - passed: the tables of releases 1.2 and 2.0 regenerate byte for
       byte with the macro power and drop figures of record c04 (commit
       04deafc). Release 2.1's tables add 2.236 mW to each RAM of the
       engine and 2.142 mW at the top, ``make macro-power-grade`` passes
       on runs e16 and t20 with its bad inputs failing, and the power
       figures without the additions are 29.6 mW for the engine (run e16)
       and 131.7 mW for the block (run t20)

The reviewer also worked these through and found them sound. The power
recomputed from the models (2.69 pJ a clock cycle a pin, 3.23 mW a pin at
1.2 GHz) gives 60.0 mW for the memories of release 2.0's engine, about
27.3 mW for those of release 2.1's engine and 9.6 mW for those of its top,
about 160 mW for the block and about 4.3 mW for a register file. The
15.8 um\ :sup:`2` left under the engine's 57.0% holds the gates. The gate
enables equal the macros' own enables in reset, in scan shift, in an idle
engine, where a load or an unload meets a decoding access, and in the first
cycle after a reset. The register files' reuse distances of 13 and 7 cycles
stay above their five-cycle latency with separate read and write gates.

Release 3.0 places two engines of release 2.1 around a new top on a smaller
die (specification, Two-engine derivative). Its plan had a review of its
own, by a reviewer who read the requirements, the plan's release 3.0 section
with the derivative's locked limits, and the bench, the dispatcher, the
collector, the register map and the top floorplan script of release 2.1, and
worked workload, STATUS, scan, pin and area cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 26 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - X1
     - The workload's 24 six-pass codewords on two engines give a mean
       interval of 10 x 3,482 / 20 = 1,741.0 cycles over codewords 3 to 23.
       The bench compared it with its own constant of 876 cycles, the
       four-engine limit, and ended BENCH FAIL on the RTL and every
       netlist, so its sign-off item and CI would fail although the locked
       limit of 1,752 cycles is met.
     - serious
     - The derivative's bench patch also sets the bench's own interval
       limit to 1,752 cycles, and the specification lists it among the
       bench changes.
     - the derivative's bench at 833 ps, which must give
       ``FIGURE codeword_interval_cycles`` near 1,741 and BENCH PASS, and a
       run of the bench with the limit of 876 cycles, which must fail
     - passed: 1,740.9 cycles and BENCH PASS with all twelve runs (run
       t29), and the run with the limit of 876 ended "codeword interval of
       1740.9 cycles exceeds the specification's 876" and BENCH FAIL
       (record t29)
   * - X2
     - With the engines stacked in one column the height is 211.68 um, and
       the planned strips give about 252 by 211.68 um, 1.19:1, where the
       requirements fix the top at 2:1. A 2:1 die of that height is 423.36
       by 211.68 um, 89,617 um\ :sup:`2`, over the derivative's ceiling of
       55,000 um\ :sup:`2`. The top floorplan check would also fail on the
       ratio and on its list of four engines.
     - moderate
     - The engines stand in one row in R0 with their ports facing south onto
       a channel of 12 um, and a band of 44 um south of it holds the nine
       RAMs and the top's logic. The height is 5 + 44 + 12 + 94.77 + 5 um
       rounded up to two rows, 160.92 um, and the width 321.84 um (2:1),
       51,790 um\ :sup:`2`. The pin sides stay as required, and the floorplan
       check gains a rule set for two engines.
     - the floorplan check with the two-engine rules and its bad input,
       ``die_area_um2`` in the whole run t29, and the placed and routed
       timing of the load and unload wires in run t29
     - passed: the floorplan check on the routed layout of run t29 (2:1,
       both engines in R0 in one row, channels of 11.988 and 11.956 um, the
       pin sides), and its bad input, the stacked arrangement, fails on
       every rule that it breaks; ``die_area_um2`` reads 51,790 um\ :sup:`2`
       against at most 55,000 in run t29; the load and unload wires meet
       setup with at least +151.7 ps and hold with at least +45.5 ps,
       routed (record t29)

The reviewer also worked these through and found them sound: the interval,
with each engine decoding back to back 580 cycles apart, loads and unloads
within each decode of 3,482 cycles and no deadlock in the in-order
collector, the bench's other limits on two engines (1,106 and 1,617 cycles to
the first and the last beat, 584 cycles a pass), its watchdog of 40 us, of
which the workload takes about 37.3 us at 833 ps, STATUS reading 0xF0 when
idle and 0 in bits 7 to 4 while bit 0 is 1, room on the south edge for its
118 pins, the 37 macros, about 70 mW on the workload (an estimate) and
2.82 GB/s. The points where the engine's drop analysis is fed lie in the
engine's own frame, so moving the engine changes none of them.

The drop split of releases 2.1 and 3.0, 0.65% in the engine and 2.35% at the
top in place of 2.0% and 1.0% (specification, Drop split by release), had a
review of its own. The reviewer read the requirements, the plan's section on
the gated grade's drop budget with the sections on power and on releases
2.1 and 3.0, the locked limits, the pending list and the records of runs
e16, t20, t22 and t29, and recomputed the shares, the sums by rail and the
macro power behind each drop figure.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 26 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - The command's top reading over the engine's power is the same in
       every top (2.56/61.1, 2.87/68.6, 2.18/52.0 and 2.14/52.0, all 0.041
       to 0.042% a milliwatt), and 162 to 172 of each engine's 252 joints
       carry under 0.05 mA in its map, where the engine's own run puts 0.04
       to 1.5 mA on each. Weak straps over an engine's outer joints could
       raise the real drop there to 2.5%, 3.01% with the engine's 0.51%,
       while the command still reads about 2.18% and passes at 2.35%.
     - serious
     - The top flow's per-joint estimate stays a check that fails, judged by
       rail against the top's share and, joint by joint with the engine's
       highest drop added, against 3%.
     - ``make ir-top-grade`` in the top checks of releases 2.1 and 3.0, and
       its bad input ``tests/cases/ir_joint_column.txt``, one column of an
       engine's VDD joints raised twentyfold
     - passed: 0.36% / 0.34% by rail and 0.79% / 0.79% at the worst joint
       in release 2.1, 0.30% / 0.35% and 0.80% / 0.75% in release 3.0; the
       bad input fails on both rules (2.95% over 2.35%, 3.46% over 3%)
       (record t33)
   * - D2
     - The ``levels`` check takes any engine PASS on the same GDS and does
       not judge whether the levels' budgets match. Run before the engine's
       repeat, a top at 2.35% reads the engine run judged at 2.0% (e18), a
       budget of 4.35% that nothing reports.
     - serious
     - A project check fails unless the engine run that each top's
       ``levels`` check reads was judged against the same release's engine
       share and the two shares add up to at most 3.0%. The engine is
       signed off again first.
     - ``make levels-budget`` in the top checks of releases 2.1 and 3.0,
       and its bad input, release 2.1's engine report judged at 2.0%
     - passed: both tops read e23, judged at 0.65%, with 2.35% at the top,
       3.0% in all; the report judged at 2.0% fails on both rails (record
       t33)
   * - D3
     - Release 2.1's top, on the same DEF and at the same 2.18%, ended OPEN
       at 1.0% (t22) and passes at 2.35%, while the same fault of the
       command stays 'tool:' in releases 1.2 and 2.0.
     - serious
     - Kept: the requirements fix the sum, 3% a rail, and leave its division
       between the levels to the plan. The engine's share falls by as much
       as the top's rises, and the command's own readings of both levels
       add up to at most 2.69%. Releases 1.2 and 2.0, whose readings add up
       to more than 3%, stay open with their rows. D1 and D2 keep the top's
       grid and the pairing of the levels under checks that fail.
     - the whole runs of both levels of releases 2.1 and 3.0, engine first,
       and the checks of D1 and D2
     - passed: e23, t33 and t34 SIGNOFF PASS on the layouts of e16, t22 and
       t29, and the checks of D1 and D2 pass (record t33)
   * - D4
     - The release 3.0 budget table gave the old shares, release 2.1's
       configurations included the 1,200 MHz grade's limits, and the README
       judged the engine at 2.0% and the top's estimate at 1.0%.
     - minor
     - The configurations of release 2.1 include their own locked limits,
       and the specification, the target scripts, the integration notes
       and the README follow the new split.
     - the lock check of releases 2.1 and 3.0, and the README's drop row
       naming the runs
     - passed: ``lock`` passes in e23, t33 and t34; the README's drop rows
       name e23, t33 and t34

The reviewer also recomputed and found right every quoted figure against
its record, the sums by rail (2.69% and 2.67% in release 2.1, 2.65% and
2.40% in release 3.0), and the macro power under every drop figure, with
each RAM raised to at least 3 mW and each register file at 3.317 mW or
more.

Release 1.3, release 2.1's gated design implemented at 937 ps on release
1.2's outlines (specification, Drop split by release), had a review of its
own. The reviewer read the requirements and the plan, mainly its section on
release 1.3 with the sections on releases 2.1 and 3.0 and the drop budget,
and recomputed the power, drop, utilization, enable lead and port budget
figures.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 26 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L1
     - Release 1.2's levels read 0.90% and 2.56% by the command, 3.46% in
       all, over 3% a rail under any split, so every ``make signoff`` that
       includes release 1.2 ends open at its top, even once release 1.3
       passes for the same controller.
     - serious
     - ``make signoff`` signs off the releases in use, 1.3, 2.1 and 3.0.
       Releases 1.2 and 2.0 are history and not for use, and no target
       builds, signs off or hands them off.
     - the release record of release 1.3, with ``make signoff``
     - passed: ``make signoff`` from a clean checkout, SIGNOFF PASS at every
       level of releases 1.3, 2.1 and 3.0 under ``--release`` (records c08
       to c10)
   * - L2
     - A register file's two clock pins draw 3.70 mW before any access at
       1,067 MHz, and release 2.1's 4.3 mW scaled to 937 ps is 3.82 mW,
       against the plan's 3.0 mW.
     - minor
     - The plan gives about 3.8 mW; the engine's 49 to 50 mW for the drop
       analysis holds.
     - the macro power check of release 1.3, by its own table
       (``make macro-power-grade POWER_ENGINE=ldpc_engine_lp
       POWER_TOP=ldpc_top_lp`` in ``make checks-1067-lp``)
     - passed: ``MACRO POWER PASS`` on e28 and t41, each gated RAM raised to
       its 3 mW floor (2.302 mW added in the engine, 2.223 mW at the top);
       the register files draw at least 2.965 mW on the workload, above
       their 2 mW floor, and the engine 49.3 mW for the drop analysis
       (record t41)
   * - L3
     - The drop budget section named e16 and t22, judged at 2.0% and 1.0%,
       while the release 1.3 table named e23 and t33; a levels check of
       release 3.0 read against e16 would fail the check that pairs the
       shares.
     - minor
     - The drop budget names e23, t33 and t34 as the runs at the new split,
       and every later levels check of releases 2.1 and 3.0 reads e23 or
       its repeat; the specification and integration notes name them so.
     - ``make levels-budget`` in the top checks of releases 2.1 and 3.0
     - passed: ``make levels-budget`` of releases 2.1 and 3.0 reads e23 and
       passes with the configuration, design file and period rules of L4
   * - L4
     - Releases 1.3 and 2.1 take the same shares, so release 1.3's top
       reading release 2.1's engine run (833 ps, judged at 0.65%) passes
       the check that pairs the levels.
     - minor
     - The check also requires the engine run to be a run of the engine
       configuration given, on that configuration's design file as it is
       now, at the core clock period of the top's design file.
     - ``make levels-budget-lp13`` in release 1.3's top checks, and its bad
       input ``tests/cases/levels_engine_report_2_1.json``, release 2.1's
       engine report trimmed to what the check reads
       (``make levels-budget-lp13-fault``)
     - passed: release 1.3's top passes on e28 at 0.937 ns; the bad input
       fails on its run name, design file and 0.833 ns (record t41)
   * - L5
     - Release 1.3 becomes the default of ``make handoff``, while the
       section on release 3.0 kept release 2.1 as the default.
     - minor
     - Release 3.0's top views are built on request, always beside release
       2.1's engine views, and release 1.3 is the default.
     - the hand-off manifests of release 1.3 in ``runs/handoff/1.3`` and
       ``make handoff-verify``
     - passed: ``make handoff-verify HANDOFF_RELEASE=1.3`` equals
       ``runs/handoff/1.3``, and release 3.0's engine views equal release
       2.1's byte for byte
   * - L6
     - Release 1.2's top is a metal-only change of release 1.1's routed top
       and adds, removes, moves or resizes no cell, so its stage settings
       cannot build release 1.3's top from source.
     - minor
     - The stage settings are those of the 1,067 MHz grade's build from
       source, release 1.1's; only the constraints and the floorplan, pin,
       macro and grid definitions come from release 1.2.
     - release 1.3's layout runs and their records
     - passed: e28 and t41 SIGNOFF PASS on layouts built from source by
       release 1.1's stages (records e28, t41)
