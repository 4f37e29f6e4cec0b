# Gilthead-LDPC

Gilthead-LDPC is the LDPC decoder of a UFS 4.0 controller's flash path. Four
identical engines, one hardened partition placed four times, run an
adaptive-threshold multi-bit-flipping decoder over 36,864-bit quasi-cyclic
codewords (4 KiB of data and 512 B of parity), one 64-bit circulant column a
cycle. The top level stages codewords from the flash channel sequencer, hands
each to an engine and returns the corrected data, in arrival order, with its
pass count and fail flag. It is built in ASAP7 in two levels, `ldpc_engine`
and `ldpc_top`, with a 250 MHz register clock, in two speed grades of the same
function, ports and outline. The releases in use are 1.2, with a 1,067 MHz
core clock, and 2.1, with a 1,200 MHz core clock for the 2,400 MT/s NAND
interface, whose memory macros are clocked only in the cycles that access
them, and 3.0, a derivative of 2.1 with two engines on a die of 321.84 by
160.92 um for a controller that needs half the block's rate. Release 2.0,
the same grade without memory clock gating, keeps its own targets.

![ldpc_top of release 2.1, routed, with its spare clusters framed](doc/images/top_1200_lp_routed.png)

The picture is the top of release 2.1 (run t22), drawn by
`flow/spare_image.py` (`make top-1200-lp`). Its engine is in
`doc/images/engine_1200_lp_routed.png`, release 2.0's top and engine in
`doc/images/top_1200_routed.png` and `doc/images/engine_1200_routed.png`,
release 1.2's in `doc/images/top_routed.png` and
`doc/images/engine_routed.png`, and release 3.0's top (run t29) in
`doc/images/top_x2_routed.png`.

**Status of release 3.0: signed off at every level.** Release 3.0 places
release 2.1's engine twice, the same
GDS, LEF and Liberty to the byte, around a top of its own, `ldpc_top_x2`,
with release 2.1's top logic, memories and memory clock gating, built with
the patches of `patches/two_engines/` (specification, Two-engine
derivative). The engines stand in one row over a band that holds the nine
RAMs and the top's logic, on a 2:1 die of 51,790 um2. With the drop split
of the gated grade, 0.65% in the engine and 2.35% at the top
(specification, Drop split by release), the engine's whole run e23 and the
top's t34 end SIGNOFF PASS; the command reads the top's drop at the two
engine nodes as 2.14% and 1.91%. Every latency of one codeword is
unchanged, the six-pass codeword interval is 1,740.9 cycles (2.82 GB/s),
and the block draws 67.7 mW on the workload.

**Status of release 2.1: signed off at every level.** Release 2.1 gates the
clock of each of the 65 memory macros with the
access enable that the macro already receives (specification, Memory clock
gating). It is built from release 2.0's sources with the patches of
`patches/memory_clock_gating/`, on release 2.0's outlines, pins, macro
places and grid, at 833 ps. Against the gated grade's split of 0.65% in
the engine and 2.35% at the top, the engine's whole run e23 and the top's
t33 end SIGNOFF PASS on the layouts of runs e16 and t22; the command reads
the top's drop at 2.18%, and the project's per-joint estimate at 0.36% and
0.34% (0.79% at the worst joint with the engine's drop). The block draws 131.7 mW on
the workload against release 2.0's 310.5 mW, and every latency in cycles
is unchanged.

**Release 1.2, the 1,067 MHz grade, stays as it was signed off**: the engine
passes (run e09) and the changed top ends SIGNOFF OPEN on its IR drop alone
(run t14), since with its engine's 0.90% the command's readings add up to
more than 3%. Releases 1.2, 2.1 and 3.0 are rebuilt and signed off by one
`make signoff` from a clean checkout (record c07), which also rebuilds
their hand-off views to the same bytes as their committed manifests in
`runs/handoff/`. The figures below come from the runs named; the layouts
are those of commit f653e27, and the drop split, checks and records of
commit 96d2d8b and later.

## Targets and results

Records of every run are in `runs/` (`runs/runs.csv` lists them, and
`runs/signoff.csv` holds the recorded figures of e09, t11, t14, e13, t17,
e16, t22 and t29, which runs e23, t33 and t34 recorded again unchanged). Power, IR drop and macro power rest on the fake SRAMs'
typical-only models and are estimates. Where the two grades' limits differ,
the limit column gives release 1.2's first. Release 1.2's changes from
release 1.1 are in record t14 and the integration notes, and release 2.0's
figures in records e12, t17 and the specification's section Speed grades.

| target | limit | release 1.2, 1,067 MHz | release 2.1, 1,200 MHz | runs (1.2; 2.1) |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 937 ps; 833 ps | engine +44.8 ps, top +65.6 ps, flat +37.7 ps | engine +47.3 ps, top +44.3 ps, flat +46.4 ps | e09, t14; e16, t22; flat timing of `make signoff` |
| hold at SS and FF, 10 ps | 0 | engine +14.2 ps, top +15.0 ps, flat +14.2 ps | engine +14.2 ps, top +12.2 ps, flat +9.6 ps | same |
| flat timing in scan shift, 10 ns | 0 | setup +361.3 ps at SS, hold +14.2 ps at FF | setup +291.5 ps at SS, hold +9.6 ps at FF | flat timing |
| register clock, scan shift at 100 MHz | 4.0 ns, 10 ns | met in both modes | met in both modes | t14; t22 |
| port budgets: read data, corrected data, register port | 375 ps, 515 ps, 2 ns outside | met from the mean register arrival | met, with 428 ps and 288 ps inside | t14; t22 (sdc, slack) |
| crossings and reset inputs bounded to one `core_clk` period | 937 ps; 833 ps | met | met | t14; t22 (crossings, constrained) |
| engine boundary and scan ports in `func` (project's budgets) | 468.5 and 187.4 ps; 416.5 and 166.6 ps | met | met | e09, t14; e16, t22 |
| engine outline | 56% utilization (2.1: at most 57.0%), aspect within 1.5, at most 13,398 um2 | 56.3% routed without spares, 1.492, 141.372 by 94.770 um | 56.5% routed without spares, release 2.0's outline, pins and memory places | e09; e16, `make check-routed-engine` |
| top outline | 2:1, channels of 12 um, at most 89,617 um2 | 423.36 by 211.68 um, channels 11.96 to 12.00 um | the same outline, channels and pins | t14; t22, `scripts/check_top_floorplan.py`, `make handoff-lp-compare` |
| memory clock gates beside their macro pins | every gate within 3.228 um | none | engine 18, farthest 2.901 um; top 9, farthest 2.612 um | `make check-routed-engine`, `make check-routed-top-1200` |
| cells | engine 28,000, top 18,000 | engine 10,646, top 4,948 synthesized | engine 10,682, top 4,915 synthesized | e09, t14; e16, t22 |
| spare cells | about 1.5% of placed cells, every logic cell within about 25 um of a complete cluster | engine 240 (1.65%), top 198 (2.27%), 6 used by the change | engine 256 (1.74%), top 207 (2.38%) | `make check-spares-eco`; `make checks-1200-lp` |
| decap | free row space filled | engine 8,778 cells (23.1 pF), top 77,636 (389.4 pF) | engine 8,743 cells, top 77,641 | `make decap-summary` |
| routing layers | engine M6, top M7 | engine M2 to M6, top M1 to M7 | the same | e09, t14; e16, t22 (routing) |
| SLVT share | 32% of instances | 2.5% of the chip's | 8.6% of the chip's (engine 8.9%, top 6.7%) | targets of `make signoff` |
| static IR drop, VDD / VSS | 3% in all; 1.2: 2.0% engine, 1.0% top; 2.1: 0.65% engine, 2.35% top | engine 0.90% / 0.86%; top 2.56% / 2.56% by the command (open, "tool:"), 0.49% / 0.67% by the own estimate | engine 0.51% / 0.49%; top 2.18% / 2.18% by the command; 0.36% / 0.34% by the own estimate, worst joint with the engine's drop 0.79% / 0.79%; each gated RAM raised to its 3 mW floor | e09, t14; e23, t33, `make ir-top-grade`, `make levels-budget` |
| macro power for the drop analysis | 3 mW a 256x64, 2 mW a 64x64 | lowest 3.010 mW and 5.874 mW | RAMs at their floor with 2.236 mW (engine) and 2.142 mW (top) added a RAM by each level's own table; register files at least 3.317 mW | `make macro-power-grade` |
| engine power on the workload, typical corner, without additions | 2.1: at most 45 mW | 61.1 mW | 29.6 mW (release 2.0: 68.6 mW) | e09; e16 (e13), `make power-groups-grade` |
| block power on the workload, typical corner, without additions | 2.1: at most 200 mW | 276.4 mW | 131.7 mW (release 2.0: 310.5 mW) | t14; t22 (t17) |
| block power by group, memories / clock / registers / logic | | | 94.2 / 7.6 / 16.0 / 13.9 mW (release 2.0: 272.4 / 8.9 / 15.7 / 13.5 mW) | t22, e16 (t17, e13) |
| memory clock edges on the workload, share of cycles | plan: received 0.23, decision 0.27 to 0.33, register file read 0.99 and write about 0.3, staging 0.26, output 0.33 | every cycle | received 0.230, decision 0.265, register file read 0.983 and write 0.192, staging 0.259, output 0.294, every edge in a specified access | `make gating-check` |
| pass turnaround | 584 cycles | 580 | 580 | bench (`FIGURE pass_cycles`) |
| codeword interval, six passes | 876 cycles | 870.5 (5.02 GB/s) | 870.5 (5.65 GB/s) | bench (`FIGURE codeword_interval_cycles`), t14; t22 |
| codeword latency, six passes, to the last `cd_` beat | 5,097 cycles exactly | 5,097 | 5,097 | bench (`FIGURE codeword_latency_cycles`) |
| codeword latency, 1 to 15 passes | 580P + 1,106 to the first `cd_` beat, 580P + 1,617 to the last | exactly as specified | exactly as specified | bench run `passes` |
| 256x128 instances | none | none | none | `scripts/memlist.py check` |
| scan chains | every flop but the spares, at most 1,000 a chain | 24 chains, longest 674, all shift; 141 spare flops off the chains | 24 chains, longest 674, all shift; 151 spare flops off the chains | scan shift of `make signoff` |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | e09, t14; e16, t22 |
| mutants | 85% of 30, 70% of 20 in control | engine 90% and 95%, top 97% and 95% | engine 93% and 95%, top 97% and 95% | e09, t14; e16, t22 |
| faults of the failure flag | each fails the bench | 7 of 7 | 7 of 7 | record f01; t22 |

### Release 3.0

Release 3.0's engine is release 2.1's, whose figures stand in the table
above. The top's figures come from runs t29 and t34 on the same layout,
its own checks (`make checks-x2`) and records t29, h07 and t33, on the
design of commit f653e27.

| target | limit | release 3.0 | run or check |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 833 ps | top +45.6 ps, flat +47.2 ps | t29; flat timing of `checks-x2` |
| hold at SS and FF, 10 ps | 0 | top +13.6 ps, flat +14.2 ps | t29; flat timing |
| flat timing in scan shift, 10 ns | 0 | setup +254.3 ps at SS, hold +14.2 ps at FF | flat timing |
| load and unload wires, routed | 0 | setup at least +151.7 ps, hold at least +45.5 ps | record t29 |
| top outline | 2:1, two engines in R0 in one row, channels at most 12 um, at most 55,000 um2 | 321.84 by 160.92 um, 51,790 um2, channels 11.988 and 11.956 um | t29 (`die_area_um2`), `make check-routed-top-x2` |
| engine views | release 2.1's, GDS, LEF and Liberty to the byte | the same bytes (SHA-256 in record t29) | `make handoff HANDOFF_RELEASE=3.0`, record h07 |
| cells | 16,000 | 4,534 synthesized, 9,077 placed | t29 |
| memory clock gates beside their pins | 3.228 um | 9, the farthest 2.535 um | `make check-routed-top-x2` |
| spare cells | about 1.5%, every logic cell within 25 um of a cluster | 117 in 13 clusters (1.31%), the farthest cell 23.16 um | spares check of `checks-x2` |
| decap | free row space filled | 47,182 cells, 229.1 pF | `make decap-summary` |
| SLVT share | 32% of instances | top 2.7%, chip 7.5% | targets check |
| static IR drop, VDD / VSS | 2.35% at the top, 0.65% in the engine | 2.14% / 1.91% by the command at the engine nodes; 0.30% / 0.35% by the own estimate, worst joint with the engine's drop 0.80% / 0.75% | t34, e23; `make ir-top-grade` and `make levels-budget` in `checks-x2` |
| block power on the workload, typical corner, without additions | 80 mW | 67.7 mW (top 8.5, two engines 59.2) | t29, e16, `make power-groups-grade` |
| pass turnaround | 584 cycles | 580 | bench of t29 |
| codeword interval, six passes | 1,752 cycles | 1,740.9 (2.82 GB/s) | bench of t29 |
| codeword latency, six passes | 5,097 cycles exactly | 5,097 | bench of t29 |
| memory clock edges on the workload, top's share of cycles | | staging 0.132, output 0.146 | `make gating-check-x2` |
| scan chains | every flop but the spares, at most 1,000 a chain | 16 chains, longest 674 (engines) and 236 (top), all shift | scan shift of `checks-x2` |
| coverage, mutants | 90%; 85% and 70% | 100% and 100%; 90% and 100% | t29 |
| faults of the failure flag | each fails the bench | 7 of 7 | t29 |
| models against flat timing | within 1% | all but three setup arcs 0.5 to 0.6 ps below | `make integration-figures HANDOFF_RELEASE=3.0`, record h07 |

## Closed and open

Closed in release 3.0: SIGNOFF PASS of the two-engine top (t34) on release
2.1's engine run e23, every check of the command, IR drop at 2.35%, its
`levels` check and the seven faults of the failure flag included; the bench at 833 ps with
every codeword latency of the specification and the interval of 1,740.9
cycles against 1,752, and the bench with the four-engine limit of 876 seen
to fail (review finding X1); the floorplan with its two-engine rule set and
their bad input (X2); on the derivative's top, the scan shift through every
chain, the four-state reset simulation of the patched RTL with a bad input,
flat timing in both modes at SS and FF, the targets, spares, decap, macro
power by configuration, the drop estimate by rail and by joint and the
engine run's share of the drop, each with its bad input, and the gating
check with its three bad inputs (`make checks-x2`); the block's 67.7 mW against 80 mW; the
hand-off views with release 2.1's engine views checked to the byte. The
findings of the review of release 2.1 are traced (record h06): the engine
model's clock insertion read 1.4% below flat timing only because the
comparison set the model's span over all sinks against the flops alone, and
now reads within 0.3%; the memory macros' clock arrivals against their
partner registers are measured at both levels of releases 2.1 and 3.0 on
the sign-off extraction (`make macro-arrivals`).

Closed in release 2.1: SIGNOFF PASS at the engine (e23, judged at its new
share of 0.65%) and at the top (t33, at 2.35%), the top's `levels` check on
e23 and the seven faults of the failure flag included, on the layouts of
runs e16 and t22;
the bench at 833 ps with every codeword latency of the specification to the
cycle; on both levels, the scan shift through every chain, the four-state
reset simulation of the patched RTL, flat timing in both modes at SS and FF,
the floorplan and target checks with each memory gate beside its pin, the
spare clusters against their definition and their own lists, each memory's
power against the level's own table, both drop estimates, the top's by rail
against 2.35% and by joint with the engine's drop against 3%, the check
that the top reads an engine run judged at the engine's share, each with a
bad input, and the gating check with its three bad inputs
(`make checks-1200-lp`); the engine's power of
29.6 mW against 45 mW and the block's 131.7 mW against 200 mW. The findings
of the review of release 2.0 are traced: the models' output arcs read
within 1% of flat timing once the output pin's own capacitance is counted
(record h04), `csr_ack`'s clock to output follows each layout's register
reset tree and both figures are right for their release (integration
notes), the flow's port budgets count from the registers that sign-off
picks in every port group at both levels of release 2.1, and its hold
margin of 16 ps follows from the estimate's measured gap (record t21).

Closed in release 1.2, as before: every check at the engine (e09), and every
check but IR drop at the changed top (t14), its `frozen`, `equiv`, `rtl` and
`levels` checks included, with the project's own checks on both
(`make checks-eco`) and the seven faults of the flag (record f01).

Open:

- Top IR drop of releases 1.2 and 2.0 (`ldpc_top_eco:ir`,
  `ldpc_top_1200:ir`, and `ldpc_top:ir` for the release 1.1 top, a fault of
  the command). The sign-off command (1.6d) joins each engine's whole
  current to the middles of its M6 pins through one node, so it counts
  again the engine's own M6 detour to its joints, and only the engine nodes
  exceed 1.0% in its map. It reads 2.56% on release 1.2's top and 2.87% on
  release 2.0's, which with their engines' 0.90% and 1.01% add up to more
  than 3%, so these releases keep the split of 2.0% and 1.0%. The top
  flow's estimate reads 0.49% and 0.67% in release 1.2 and 0.54% and 0.56%
  in release 2.0, against the top's 1.0% (records t14, t17). The three rows
  were tried again with the same version of the command on 2026-12-22 and
  read as before (runs t23 to t25, record c05). Releases 2.1 and 3.0, whose
  readings add up to 2.69% and 2.65% at most, pass under the gated grade's
  split, and their rows are gone (record t33).
- Model figures over 1% from flat timing: the top's fast `scan_in` setup in
  release 2.1 (54.8 against 55.4 ps), and in release 3.0 `cd_ready`'s
  setup at the typical and fast corners and `scan_in`'s at the fast one,
  each 0.5 to 0.6 ps optimistic. All come from the engine's clock entry:
  its first clock buffer stands 46.7 um from the pin, and the model can
  give the 987 ohm wire only as 7.41 fF of lumped pin capacitance. The
  engine is reused as released, so they stay listed (records h06, h07).
- The top's spare cells are 2.38% of its placed cells in release 2.1 and
  2.27% in release 1.2, over the aim of about 1.5%, because its logic lies
  in strips the width of the die and every logic cell must lie within 25 um
  of a cluster (specification, Spare cells). The engine's are 1.74% in
  release 2.1, with 16 clusters against release 2.0's 14, by the same rule
  on the new placement. Release 3.0's top, whose logic lies in the band,
  has 1.31%.

Known and left as built: the memory gates tap the register tree where
their macro pins land 15 ps ahead of the registers beside the macros' data,
and a gate tapped near the root loads it, so the engine's insertion delay
rose by about 7 ps and the C1 bank multiplexer, bounded by the bank
select's fanout, keeps +75.9 ps against release 2.0's +142.9 ps (record
e16). No access moved by a cycle and no enable needed registering a cycle
earlier: the engine's enables keep +32.5 ps at placement with the gates'
70 ps lead and +102.6 ps routed, the top's +281.3 ps and +355.7 ps. Release
2.0's top has 4.5 ps of hold at the fast corner on `cd_ready` into the
result handshake (record t17), release 2.1's top 12.2 ps and release
3.0's 13.6 ps. In release 2.1 every clock-to-output arc lies within 0.3%
of flat timing and every other setup and hold arc within 0.6%, but the one
listed above. Flat timing passes 1,326 drivers without parasitics in
release 2.1, every one of which loads nothing (spare outputs, unused adder
outputs and unread ports), and fails on any driver with a load that lacks
them (record h08). Release 3.0's mutants 26 and 29 hold an engine register
file's read enable and an engine clock gate's enable on, which changes only
power. The bench cannot see number 26, but the gating check now catches
it: each macro clock edge is counted against the accesses that the
specification gives the macro, and the first-touch reads of its bad input
`gating_first_touch_read.patch` fail `make gating-check-faults` and
`make gating-check-x2-faults` (record h08). Number 29 stays uncaught. The
command's drop reading at a top follows the engines' power and does not
measure the top's grid at the joints, so the project's per-joint estimate
stands beside it as a check that fails (integration notes, Drop split of
releases 2.1 and 3.0). A core reset
of the 1,200 MHz grade must last 17 `core_clk` cycles, one more than in
release 1.x (specification, Speed grades). `csr_rdata` is not gated during
a register reset (interface specification), and the mutant survivors of
records e05 and t06 change nothing that a legal input reaches. No mutant
drawn in e16 or t22 touched a memory gate; one that held a gate open would
leave the function unchanged and survive the bench, and the gating check
catches it (its bad input `gating_gate_open.patch`). The patched bench
accepts either value of the flag in a STATUS read taken within 24 ns of a
failed codeword's last `cd_` beat, since the flag is set 12 to 16 ns after
it in the register domain, and it cannot tell from the ports whether a
failure was counted at the very edge of a read while the flag was already
set (record t14).

RTL freeze is declared on the RTL of commit 96df538. The outlines are
141.372 by 94.770 um (13,397.8 um2) for the engine, from the 56% utilization
rule (run e04), and 423.36 by 211.68 um (89,616.8 um2) for the top at 2:1
(run t04). A later RTL change needs a reason from a report, a review finding
or a failing test. One change has been made since, in commit 52995e3: the
collector lost the five cycles by which the six-pass codeword latency missed
the specification (5,102 cycles against 5,097, a failing figure of the top's
sign-off limits), record t06. Release 1.1 changed no RTL, bench or vector,
and both outlines stand. Release 1.2 leaves `rtl/` and `tb/` as frozen and
changes the top as a metal-only change: its RTL and bench changes are
patches in `eco/failure_flag/`, which make applies to a copy
(specification, Metal-only changes). Release 2.0 leaves `rtl/` and `tb/` as
they are too: its copy in `build/ldpc_top_1200/source` takes release 1.2's
patches and then any of `eco/grade_1200/`, of which there are none, and
both outlines stand. Release 2.1 leaves them as they are as well: its copy
in `build/ldpc_top_1200_lp/source` takes release 2.0's patches and then
those of `patches/memory_clock_gating/`, which change only the two memory
wrappers. Release 3.0 leaves them as they are too: its copy in
`build/ldpc_top_x2/source` takes release 2.1's patches and then those of
`patches/two_engines/`, which change the top, the dispatcher, the
collector, both crossings and the bench, on a top outline of its own.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the model and the generated vectors, runs the sign-off command's
lock, design, bench, coverage and mutant checks on the engine and on the
patched copy of release 1.2's top, its lock, design and bench checks on
release 1.1's top, its lock and design checks on release 2.0's
configurations, its lock, design and bench checks on release
2.1's, whose bench runs at 833 ps on the gated copy of the sources, and
the same on release 3.0's top with the two-engine floorplan rules' bad
input. It runs
the gating check on the workload with its three bad inputs. It places the
engine and holds it to its constraints and floorplan targets, proves the
placed netlist equal to the RTL, runs the early sign-off on both levels,
checks the memory list and the memories of both levels, and regenerates the
decap table (see below). `build/ci/summary.txt` gives each step's result
and time. From a clean clone of commit 96d2d8b, with only PATH in its
environment and an empty HOME, it passed 17 steps in 16.4 minutes on a
machine of 15 cores that was also running `make signoff`, and in 14.7
minutes on commit 0123adf beside another such run, and 15.7 minutes on
commit 1fa683f on an otherwise idle machine, within its aim of 20 minutes
(record c07).

Other targets: `make engine` and `make top` build the engine and the release
1.1 top from the RTL to GDS, and `make eco-layout` applies release 1.2's
change to that top in `build/ldpc_top_eco/` (specification, Metal-only
changes). `make engine-1200-lp` and `make top-1200-lp` lay out release
2.1's engine and top in `build/ldpc_engine_1200_lp/` and
`build/ldpc_top_1200_lp/` from its own gated copy of the sources
(`make lp-source`), and `make checks-1200-lp` runs the project's own checks
on both. `make engine-1200` and `make top-1200` lay out release 2.0's in
`build/ldpc_engine_1200/` and `build/ldpc_top_1200/` (`make layout-1200`
does both), and `make checks-1200` checks them. `make top-x2` lays out
release 3.0's top in `build/ldpc_top_x2/` around release 2.1's engine,
`make signoff-top-x2-run` gives it its power run, table and whole run, and
`make checks-x2` runs the project's own checks on it, those of its patched
RTL (`make checks-x2-rtl`) and the two-engine floorplan rules' bad input
(`make check-floorplan-x2-fault`) included.

`make signoff` signs off the releases in use in turn. For release 1.2
(`make signoff-1067`) it rebuilds the engine, the release 1.1 top and the
changed top, runs the sign-off command's whole run on the engine and on the
changed top, then the changed top's IR estimate and the project's own checks
on both. For release 2.1 (`make signoff-1200-lp`) it rebuilds the engine,
runs its power check, writes its `[power]` table with the memory power that
the drop analysis needs, runs its whole run, does the same for the top, and
runs `make checks-1200-lp`. For release 3.0 (`make signoff-x2`) it lays
out the two-engine top around release 2.1's engine, runs its power run,
table and whole run, and runs `make checks-x2`. It fails if any step fails
(`SIGNOFF_FLAGS=--record` records the runs' figures, and
`SIGNOFF_FLAGS=--release` applies the release bars). Release 2.0 keeps its
own target, `make signoff-1200`, and the release 1.1 top its own run,
`make signoff-top-run`. For release 2.1's pair of configurations (variables
in `flow/grade_1200_lp.mk`), `make macro-power-grade` checks both runs
against their tables, `make power-groups-grade` sums each run's power by
group without the additions, and `make ir-top-grade` gives the top's own
drop estimate. `make classes-engine-1200-lp` gives the worst slack of each
path class of release 2.1's engine at each stage, the memory gate enables
included, `make gates-engine-1200-lp` each macro pin's clock arrival against
its partner registers, and `make gates-top-1200-lp` the top's gate enables.

`make handoff` writes the views of release 2.1 that the chip receives for
each level in `build/handoff/ldpc_engine/` and `build/handoff/ldpc_top/`:
the GDS, the LEF abstract, the netlist without fill, Liberty and SPEF for
the slow, typical and fast corners, and the SDC of the `func` and `shift`
modes. `make handoff HANDOFF_RELEASE=2.0` writes those of release 2.0 in
`build/handoff_2_0/`, `HANDOFF_RELEASE=1.2` those of release 1.2 in
`build/handoff_1_2/`, and `HANDOFF_RELEASE=1.1` those of release 1.1 in
`build/handoff_1_1/`, and `HANDOFF_RELEASE=3.0` those of release 3.0 in
`build/handoff_3_0/`, whose engine views must equal release 2.1's. A
manifest in each folder lists every file with its
size and SHA-256, the release, the commit it was built from and the level's
last whole sign-off run. For release 2.0 it fails while the run table has no
such run, and for releases 1.2, 2.1 and 3.0 it also names each level's run
folder in `build/signoff/`, with its verdict, and fails unless that run
judged the layout as it is. `make handoff-record` copies a release's
manifests into `runs/handoff/`, and `make handoff-verify` rebuilds the views
and fails unless every one is the same bytes as the committed manifest
gives (a GDS dated by its run must fail it). `make levels-budget` checks
that the engine run which a top's `levels` check reads was judged against
the same release's engine share of the drop.
`make macro-arrivals` measures each memory macro's clock arrival against
its partner registers at both levels, and
`make integration-figures` prints the figures of the
integration notes from those views, beside the same figures timed on the
routed netlists of both levels, and `make handoff-spef-compare` sets each
level's hand-off SPEF beside the parasitics of its last whole sign-off run.
`make handoff-x2-compare` sets release 3.0's top beside release 2.1's
(ports and pins, outline, arcs, engine views and power).
`make handoff-lp-compare` sets release 2.1's views beside release 2.0's
and fails unless their abstracts are the same bytes,
`make handoff-grade-compare` release 2.0's beside release 1.2's, and
`make handoff-release-compare` the top's of release 1.2 beside release
1.1's.
`make model` runs the model's code checks.

The project needs the installed `signoff` command for its sign-off, and only
its SIGNOFF PASS counts as signed off. It also needs the tools named in
`tools/README.rst` for synthesis, layout, simulation and equivalence. ASAP7
and OpenROAD-flow-scripts' platform files are read from `FLOW_HOME`.

## Memory list

The memory macros that the design may use are listed in `flow/memories.json`,
which `scripts/memlist.py` generates from the LEF and Liberty files of the
kit under `FLOW_HOME`. The list leaves out the 256x128 shape, which the
product's new memory release withdraws, and marks as usable only the shapes
whose words are at most 64 bits wide. Each shape is listed with its words,
bits, port kind, outline, pin layers, Liberty conditions and the paths of its
views in the kit. The file is generated, so it is changed only through the
script.

| command | action |
|---|---|
| `python3 scripts/memlist.py build` | writes `flow/memories.json` from the kit (`--platform` names another kit folder, `-o` another output) and prints the shapes |
| `python3 scripts/memlist.py check FILE ...` | checks RTL, netlists and DEF files against the list and prints `PASS` with the macros used, or one `FAIL` line for each refused instance |
| `python3 scripts/memlist.py libs [--kind lef] FILE ...` | makes the same check, then prints the Liberty (or LEF) file of every shape used |

Synthesis of the engine runs the check on its RTL and on the netlist it
writes, and the layout reads the macro views that `libs` gives. The check refuses the
instances below, each with its file, line and instance name. It exits with 1
on a refused instance and with 2 on a file it cannot read.

| refused instance | message | bad input in `tests/cases/` |
|---|---|---|
| a 256x128 macro, in RTL, a netlist or a DEF | `a withdrawn shape` | `memlist_256x128.v`, `memlist_256x128.def`, `memlist_wide_bank.sv` |
| a listed macro with words over 64 bits (a 256-bit bank) | `256 bits wide, over 64` | `memlist_wide_bank.sv` |
| a cell named for a shape (`fakeram_512x64`) that is neither listed nor a module of the files checked | `not in the memory list` | `memlist_unlisted.v` |

A wrapper such as `ldpc_ram_256x64` is named like a shape, so its module must
be among the files checked. The CI step `memlist` regenerates the list and
fails if it differs from the committed one. It checks the RTL of both levels,
the engine's synthesized and placed netlists and the top's netlist
synthesized with the engine as a black box, and it requires each bad input to
fail with its own message.

## Decap cells

The layout fills free row space with the kit's decap cells (specification,
Decoupling capacitance). The kit's Liberty files have no decap cells, so
`flow/decap_cells.tsv` gives each cell's width, area, supply capacitance and
static leakage at the three corners. It is generated by
`scripts/decap_figures.py`, which simulates each cell's extracted netlist from
the kit in ngspice with the kit's BSIM-CMG models.

| command | action |
|---|---|
| `python3 scripts/decap_figures.py build` | simulates the cells and writes `flow/decap_cells.tsv` (`--table` names another file), with the decks and logs in `build/decap_figures` (`--work`) |
| `python3 scripts/decap_figures.py summary DEF ...` | prints each level's decap count by cell, with the area, capacitance and leakage at each corner, from the committed table |
| `make decap-figures` | regenerates the table, fails if it differs from the committed one, and requires each bad input below to fail |
| `make decap-summary` | runs `summary` on the final layouts of both levels |

Both commands exit with 1 and a `FAIL` line on an input they cannot use.

| bad input | message | file in `tests/cases/` |
|---|---|---|
| a decap netlist whose NMOS names a model that the kit lacks | `Unable to find definition of model nmos_hvt` | `decap_broken.sp` |
| a layout with a DECAPx2b, which the table leaves out | `not in flow/decap_cells.tsv` | `decap_unlisted.def` |

## Spare cells

Both levels carry clusters of spare cells for metal-only changes
(specification, Spare cells). The cluster definition is `flow/spares.json`.
`runs/spares/ldpc_engine.csv` and `runs/spares/ldpc_top.csv` list every spare
and tie cell with its cell, cluster, location and orientation. They are
generated from the routed layouts by `make spare-lists`, and
`make check-spares` holds each level to its definition and its list, and
requires a copy of the engine's layout without cluster c02 to fail.

A metal-only change is described by its netlist patch
(`eco/failure_flag/netlist.eco`). Given the patch with `--eco`,
`scripts/scan_shift.py` and `scripts/check_spares.py` accept exactly the
spares that the patch connects. Each pin that the patch names must be on its
net, a spare flop must sit in the chain between the registers that the patch
puts around it, and every other spare is held to the usual rules.
`runs/spares/ldpc_top_eco.csv` lists the spares of the changed top with a
`used` column, and is written by `make spare-list-eco`.
`make scan-shift-top-eco` and `make check-spares-eco` run both checks on the
changed top (`build/ldpc_top_eco`) and require each bad input below to fail
on the spare that it names.

| bad input, made from the changed top in a copy | message |
|---|---|
| spare flop `spare_c01_flop_0` spliced into chain 23 | `FAIL 1 spare flops are on a chain, such as spare_c01_flop_0` |
| scan input of the patch's flop tied low | `FAIL spare flop spare_registers_flop_0 is on no chain` |
| input A of `spare_registers_nand2_0` moved from its tie to `failure_event` | `SPARES FAIL 1 spare connections are wrong: input A of spare_registers_nand2_0` |
| input B of `spare_registers_aoi21_0` left on its tie | `SPARES FAIL 1 connections differ from eco/failure_flag/netlist.eco: spare_registers_aoi21_0/B` |

## Memory clock gating

Release 2.1 gates each macro clock pin inside its wrapper
(`patches/memory_clock_gating/`). The RAM's clock is opened by the wrapper's
`enable`, the register file's `rclk` by `read` and its `wclk` by `write`.
`make gating-check` runs the workload bench for 384 codewords on the gated
copy of the sources (`GATING_SOURCE`, by default
`build/ldpc_top_1200_lp/source`), with a monitor bound to every wrapper
(`tests/gating_check_tb.sv`). Each of the 81 clock pins is counted cycle by
cycle against its wrapper port, sampled at the rising edge of the ungated
clock, against its macro's access (`ce_in`, `ren_in` or `wen_in`), and
against the accesses that the specification gives the macro, which the
bench works out from the sequencer's, dispatcher's and collector's issue
signals and its own copy of the column stages, never from the wrapper's
enable. The check fails on an access without an edge, an edge without the
enable or without an access, an edge in a cycle without a specified access,
a specified access without an edge, an enabled cycle without an edge, an
unknown value, a missing pin and a bench that does not pass. It prints each group's share of
cycles with an edge, over the whole run and over the bench's throughput
window. `make gating-check-faults` applies each bad input below after the
release's patch and requires the check to fail on it.

| bad input | message | file in `tests/cases/` |
|---|---|---|
| the RAM's gate tied open | `FAIL engine received RAM clk: clock edges without the enable on 20 of 20 pins` | `gating_gate_open.patch` |
| the received RAM's gate opened by the decoding read alone | `FAIL engine received RAM clk: accesses without a clock edge on 20 of 20 pins` | `gating_load_ungated.patch` |
| the register files also read in the first touch of the syndrome pass (mutant 26 of run t29), which the bench cannot see | `FAIL engine syndrome RF rclk: clock edges in cycles without a specified access on 16 of 16 pins` | `gating_first_touch_read.patch` |

## Releases

A release is named by the commit that holds its design: the RTL, bench,
vectors, constraints, flows and sign-off configuration that its whole runs
judged. Later commits that change only documents and run records do not
change a release.

| release | design of commit | state | changes from the release before |
|---|---|---|---|
| 1.0 | bdfd2f0 | `ldpc_engine` signed off (e07); `ldpc_top` SIGNOFF OPEN on its IR drop alone (t08) | |
| 1.1 | fe79b3e | `ldpc_engine` signed off (e09); `ldpc_top` SIGNOFF OPEN on its IR drop alone (t11) | spare-cell clusters and decap cells in both levels; flat timing in scan shift; the top's `reg_clk` tree brought to the `core_clk` tree's mean; memory views marked as macros in the flow's timing sessions, so that the port budgets count from the registers alone; the hand-off SPEF compared with sign-off's extraction and the models' hold, scan and reset arcs compared with flat timing; no RTL, bench or vector changed |
| 1.2 | 661afac | `ldpc_engine` signed off (e09, release 1.1's engine); `ldpc_top` SIGNOFF OPEN on its IR drop alone (t14, `signoff/ldpc_top_eco.toml`) | failure flag, STATUS bit 2, cleared on read, as a metal-only change of the routed release 1.1 top on six spare cells (patches in `eco/failure_flag/`, stages `eco_connect`, `eco_route`, `final`); 17 nets changed on M1 to M5, no cell added, removed, moved or resized; the change's own sign-off configuration with a frozen table; scan and spare checks that take the change's patch; hand-off views of 1.2 by default and of 1.1 on request; `rtl/`, `tb/`, constraints and flow of 1.1 unchanged |
| 2.0 | 735d787 | `ldpc_engine` signed off (e13); `ldpc_top` SIGNOFF OPEN on its IR drop alone (t17, `signoff/ldpc_top_1200.toml`) | the 1,200 MHz grade of release 1.2's function: `core_clk` at 833 ps with every crossing bounded to it, in the grade's own copy of the sources, constraints (`sdc/grade_1200.tcl`, `sdc/*_1200*.sdc`), configurations and build folders; release 1.x's outlines, pins, memory places and grid kept, the engine's floorplan and the top's pins taken from release 1.x's; the engine's placement target 0.60; the top's `cd_ready` cone on LVT and SLVT; a core reset of 17 cycles; hand-off views of 2.0 by default; seven faults of the failure flag in both grades' configurations; release 1.2 rebuilt and signed off from the same checkout; `rtl/` and `tb/` unchanged |
| 2.1 | 3c56b88 | signed off at every level under the gated grade's drop split of commit 96d2d8b (0.65% engine, 2.35% top): `ldpc_engine` (e23, e27) and `ldpc_top` (t33, t39, `signoff/ldpc_top_1200_lp.toml`) SIGNOFF PASS on this commit's layouts, where the top had ended SIGNOFF OPEN on its IR drop alone at 1.0% (t22) | memory clock gating in the 1,200 MHz grade: an ICGx5 gate for each macro clock pin inside the memory wrappers, opened by the enable that the macro already receives (`patches/memory_clock_gating/`, applied after release 1.2's patches to a copy of its own); constraints that give the gates a 70 ps lead while the clocks are ideal; clock-tree stages that place each gate beside its macro pin and tap it by the pin's arrival; port budgets that follow each stage's parasitics and a hold margin of 16 ps; power tables, macro power checks and the top's drop estimate kept by configuration; the gating check; release 2.0's outlines, pins, memory places and grid; block power 131.7 mW against 310.5 mW; hand-off views of 2.1 by default; `rtl/`, `tb/`, `eco/` and release 1.2's and 2.0's configurations unchanged, and their flows rebuild the same routed DEFs |
| 3.0 | f653e27 | signed off at every level under the drop split of commit 96d2d8b: `ldpc_engine` of release 2.1 (e23, e27) and `ldpc_top_x2` (t34, t40, `signoff/ldpc_top_x2.toml`) SIGNOFF PASS on this commit's layout, where the top had ended SIGNOFF OPEN on its IR drop alone at 1.0% (t29) | the two-engine derivative: release 2.1's engine placed twice, the same GDS, LEF and Liberty; a top of its own from release 2.1's patched copy and `patches/two_engines/` (dispatch to engine *n* mod 2, the collector from two engines, 16 scan bits, STATUS[7:6] read as idle engines' bits, the bench's interval limit of 1,752 cycles); a 2:1 outline of 321.84 by 160.92 um with both engines in one row over a RAM band, a clock trunk to both engines and both halves of the band, its constraints (`sdc/ldpc_top_x2*.sdc`); the floorplan check's two-engine rules; its power table, spare list and pending IR row; hand-off views on request with a comparison to release 2.1; the integration figures' comparison of the engine's clock insertion corrected and the macro clock arrivals measured (records h06, h07); block power 67.7 mW; `rtl/`, `tb/`, `eco/` and releases 1.2, 2.0 and 2.1 unchanged |

Release 1.0 was rebuilt by `make signoff` from a clean checkout of its commit
with every figure unchanged (runs e08 and t09, record c01). Release 1.1 was
rebuilt the same way with the release bars, in 51.7 minutes, with every
figure equal to e09 and t11, and `make handoff` wrote its 22 views in that
checkout (runs e10 and t12, record c02). Release 1.2 was rebuilt so as well,
the release 1.1 top and the change on it included, in 37.9 minutes, with
every figure equal to e09 and t14 and the changed top's DEF unchanged, and
`make handoff` wrote the 22 views of 1.2 and the 22 of 1.1 in that checkout
(runs e11 and t15, record c03). Release 2.0 was rebuilt so with release
1.2 in the same checkout of 735d787, in 94.1 minutes for both grades, with
every figure equal to e09, t14, e13 and t17 and every routed DEF unchanged,
and `make handoff` wrote the 22 views of each of releases 2.0, 1.2 and 1.1
there (runs e14, t18, e15 and t19, record c04). The commits after 735d787
change only documents and run records. Releases 1.2 and 2.1 were rebuilt
so from commit 92ea321, whose design is that of 3c56b88, in 48.2 minutes,
with every figure equal to e09, t14, e16 and t22 and every own check
passing; release 2.0's own target, `make signoff-1200`, then rebuilt it
there to the same routed DEFs with every figure equal to e13 and t17, and
`make handoff` wrote the 22 views of each of releases 2.1, 2.0, 1.2 and 1.1
(runs e17, t23, e18, t24, e20 and t27, record c05). Releases 1.2, 2.1
and 3.0 were rebuilt so from commit f653e27 in 63.5 minutes, with every
routed DEF the same bytes and every figure equal to the runs of record c05
and to t29, every own check passing, and `make handoff` wrote the views of
releases 2.1 and 3.0 there, with release 3.0's comparison equal but for
the GDS's dates (runs e21, t30, e22, t31 and t32, record c06). Under the
gated grade's drop split, releases 1.2, 2.1 and 3.0 were rebuilt so from
commit 96d2d8b, with every routed DEF and every GDS the same bytes, every
figure equal, releases 2.1 and 3.0 SIGNOFF PASS at every level under
`--release`, and every hand-off view of the three releases the same bytes
as its committed manifest in `runs/handoff/` (runs e26, t38, e27, t39 and
t40, record c07); a first such run, on commit 0123adf, had found the
memories' derate lines of the engine's mode SDCs in another order (runs
e24, t35, e25, t36 and t37). Under `signoff run --release`, where an open
item fails, release 1.2's `ldpc_top` fails on its pending IR row alone
(records r01, c02 to c07). Each release contains both levels at full size with their hand-off
views (`make handoff`), the specification, the interface specification, the
integration notes, the latency note and the design review.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the memory macros and the clock gate |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | top-level bench, generated vectors in `tests/cases/`, own check harnesses |
| `sdc/` | constraints by level, mode and grade; `grade_1200.tcl` sets the 1,200 MHz grade's period |
| `flow/` | layout scripts, one a stage, the metal-only change's stages and make include (`flow/eco/`), the 1,200 MHz grade's make includes and hooks (`flow/grade_1200.mk`, `flow/ldpc_top/top_1200.mk`, `flow/ldpc_top/grade_*.tcl`), and release 3.0's (`flow/x2_layout.mk`, `flow/x2.mk`, `flow/ldpc_top/*_x2.tcl`) |
| `patches/` | patch series of releases 2.1 (`memory_clock_gating`) and 3.0 (`two_engines`) on copies of the sources |
| `eco/` | metal-only changes: RTL and bench patches and netlist patch of each (release 1.2's `failure_flag`) |
| `tools/` | tool commands and versions |
| `scripts/` | memory list and the project's own checks |
| `signoff/` | sign-off configurations of both grades, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, latency note |
| `runs/` | run table and records, spare lists, and the committed hand-off manifests of releases 1.2, 2.1 and 3.0 in `runs/handoff/` |
