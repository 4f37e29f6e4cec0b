# Gilthead-LDPC

Gilthead-LDPC is the LDPC decoder of a UFS 4.0 controller's flash path. Four
identical engines run an adaptive-threshold multi-bit-flipping decoder over
36,864-bit quasi-cyclic codewords (4 KiB of data and 512 B of parity), one
64-bit circulant column a cycle. The top level stages codewords from the
flash channel sequencer, hands each to an engine and returns the corrected
data in arrival order, with its pass count and fail flag. The block is built
in ASAP7 at 1,067 MHz, with a 250 MHz register clock, in two levels.
`ldpc_engine` is hardened once and placed four times, and `ldpc_top` holds
the shared logic around the four engines. Each engine contains 14 memory
macros and the top nine, 65 in all, and synthesis gives 10,707 cells in the
engine and 4,920 at the top (release 1.3, runs e34 and t48).

Release 1.3 is the 1,067 MHz grade in use. Release 2.1 runs the same
function at 1,200 MHz for the 2,400 MT/s NAND interface, and release 3.0 is
its derivative with two engines on a die of 321.84 by 160.92 um for a
controller that needs half the block's rate. In releases 1.3, 2.1 and 3.0
each memory macro is clocked only in the cycles that access it.

![ldpc_top of release 1.3, routed](doc/images/top_lp_routed.png)

The picture is the routed top of release 1.3 (run t48), with its spare
clusters framed. The pictures of the other releases are listed in the
release notes.

Releases 1.3, 2.1 and 3.0 are built with the mends of STATUS at a core
reset and of the engine's load buffer (`patches/load_buffer_and_status`) and
are signed off at every level by the sign-off command on the layouts of
commit ee23e89: release 1.3 by runs e34 and t48, release 2.1 by e35 and t49,
and release 3.0 by e35 and t50 (records e34 and t48). Releases 1.0 to 1.2
and 2.0 are history and not for use: releases 1.2 and 2.0 carry both
defects, and releases 1.3 and 2.1 take their places on the same outlines,
pins and memory places. From a clean checkout of commit 48fe550, the last
that changes the build, `make signoff SIGNOFF_FLAGS=--release` rebuilt the
three releases in 98.9 minutes and gave SIGNOFF PASS at every level under
the release bars, with every figure as recorded and every routed DEF and
hand-off view the same bytes as committed (record c10, runs e40, t56, e41,
t57 and t58). The figures below come
from the runs named, on the layouts of commit ee23e89, and the project's
checks pass on them (`make checks-1067-lp`, `make checks-1200-lp` and
`make checks-x2`).

## Targets and results

Records of every run are in `runs/`. `runs/runs.csv` lists them, and
`runs/signoff.csv` holds the figures recorded by the whole runs, for
releases 1.3, 2.1 and 3.0 those of e34, e35, t48, t49 and t50.
Power, IR drop and macro power rest on the fake SRAMs' typical-only models
and are estimates. Where the releases' limits differ, the limit column names
the release. Release 3.0's engine is release 2.1's, the same GDS, LEF and
Liberty, so its engine figures are those of release 2.1 ("as 2.1"). A cell
reads "not listed" where no figure of that release has been entered here.
The figures of the history releases are in the release notes.

| target | limit | release 1.3 | release 2.1 | release 3.0 | runs |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 937 ps (1.3); 833 ps (2.1, 3.0) | engine +56.1 ps, top +78.2 ps, flat +49.2 ps | engine +40.9 ps, top +31.6 ps, flat +16.6 ps | top +30.5 ps, flat +29.0 ps | 1.3: e34, t48, flat timing of `make checks-1067-lp`; 2.1: e35, t49, flat timing of `make checks-1200-lp`; 3.0: t50, flat timing of `make checks-x2` |
| hold at SS and FF, 10 ps | 0 | engine +9.8 ps, top +9.6 ps, flat +9.6 ps | engine +12.3 ps, top +12.9 ps, flat +12.3 ps | top +14.1 ps, flat +12.3 ps | 1.3: e34, t48, flat timing; 2.1: e35, t49, flat timing; 3.0: t50, flat timing |
| flat timing in scan shift, 10 ns | 0 | setup +443.8 ps at SS, hold +9.6 ps at FF | setup +325.8 ps at SS, hold +12.3 ps at FF | setup +484.0 ps at SS, hold +12.3 ps at FF | flat timing of each release's checks |
| load and unload wires, routed | 0 | flat timing across the engine boundary: setup at least +150.9 ps, hold at least +48.1 ps | not listed | setup at least +173.3 ps, hold at least +38.6 ps | 1.3: flat timing; 3.0: flat timing |
| register clock, scan shift at 100 MHz | 4.0 ns, 10 ns | met in both modes | met in both modes | not listed | 1.3: t48; 2.1: t49 |
| port budgets: read data, corrected data, register port | 375 ps, 515 ps, 2 ns outside | met | met (428 ps and 288 ps inside in t22, not re-measured) | not listed | 1.3: t48 (sdc, slack); 2.1: t49 (sdc, slack) |
| crossings and reset inputs bounded to one `core_clk` period | 937 ps (1.3); 833 ps (2.1, 3.0) | met | met | not listed | 1.3: t48 (crossings, constrained); 2.1: t49 (crossings, constrained) |
| engine boundary and scan ports in `func` (project's budgets) | 468.5 and 187.4 ps (1.3); 416.5 and 166.6 ps (2.1, 3.0) | met | met | not listed | 1.3: e34, t48; 2.1: e35, t49 |
| engine outline | 56% utilization (2.1: at most 57.0%), aspect within 1.5, at most 13,398 um2 | 55.6% routed without spares (placed 52.1%, local density 70.8%, both listed misses), release 1.2's outline, pins and memory places | 56.3% routed without spares (placed 52.1%, a listed miss), release 2.0's outline, pins and memory places | as 2.1 | 1.3: e34d, `make check-routed-engine`; 2.1: e35d, `make check-routed-engine` |
| top outline | 2:1, channels at most 12 um, at most 89,617 um2 (3.0: two engines in R0 in one row, at most 55,000 um2) | release 1.2's outline, channels and pins | release 1.2's outline, channels and pins (423.36 by 211.68 um, channels 11.988 to 12.000 um) | 321.84 by 160.92 um, 51,790 um2, channels 11.988 and 11.956 um | 1.3: t48, `make check-routed-top-1200`; 2.1: t49, `make check-routed-top-1200`; 3.0: t50, `make check-routed-top-x2` |
| engine views of release 3.0 | release 2.1's GDS, LEF and Liberty to the byte | not applicable | the reference | the same bytes (SHA-256 in the manifests of `runs/handoff/2.1` and `runs/handoff/3.0`) | 3.0: `make handoff HANDOFF_RELEASE=3.0` |
| memory clock gates beside their macro pins | every gate within 3.228 um | engine 18, farthest 2.722 um; top 9, farthest 2.612 um | engine 18, farthest 2.955 um; top 9, farthest 2.612 um | top 9, farthest 2.535 um | 1.3: e34d, t48 (`make check-routed-engine`, `make check-routed-top-1200`); 2.1: e35d, t49 (the same); 3.0: t50 (`make check-routed-top-x2`) |
| cells | engine 28,000, top 18,000 (3.0: top 16,000) | engine 10,707, top 4,920 synthesized | engine 10,676, top 4,908 synthesized | top 4,529 synthesized | 1.3: e34, t48; 2.1: e35, t49; 3.0: t50 |
| spare cells | about 1.5% of placed cells, every logic cell within about 25 um of a complete cluster | engine 256 (1.86%), top 198 (2.41%) | engine 240 (1.71%), top 198 (2.39%) | top 126 in 14 clusters (1.43%), the farthest cell 22.90 um | spares check of each release's checks |
| decap | free row space filled | engine 9,087 cells, top 77,625 | engine 9,039 cells, top 77,710 | top 47,148 cells, 229.2 pF | `make decap-summary` in each release's checks |
| routing layers | engine M6, top M7 | engine at most M6, top at most M7 | engine at most M6, top at most M7 | not listed | 1.3: e34, t48 (routing); 2.1: e35, t49 (routing) |
| SLVT share | 32% of instances | engine 2.9%, chip 2.8% | engine 7.5%, chip 7.4% | top 2.6%, chip 6.3% | engines: routed check of e34d and e35d; chip: targets check |
| static IR drop, VDD / VSS | 3% in all, 0.65% in the engine and 2.35% at the top | engine 0.46% / 0.44%; top 2.07% / 2.08% by the command; project's estimate 0.33% / 0.34%, worst joint with the engine's drop 0.71% / 0.70%; each gated RAM raised to its 3 mW floor | engine 0.51% / 0.49%; top 2.18% / 2.18% by the command; project's estimate 0.33% / 0.34%, worst joint with the engine's drop 0.80% / 0.79%; each gated RAM raised to its 3 mW floor | top 2.14% / 1.91% by the command at the engine nodes; project's estimate 0.37% / 0.36%, worst joint with the engine's drop 0.80% / 0.75% | 1.3: e34, t48, `make ir-top-grade` and `make levels-budget-lp13`; 2.1: e35, t49, `make ir-top-grade`, `make levels-budget`; 3.0: t50, e35, `make ir-top-grade` and `make levels-budget` in `make checks-x2` |
| macro power for the drop analysis | 3 mW a 256x64, 2 mW a 64x64 | RAMs at their floor with 2.303 mW (engine) and 2.223 mW (top) added a RAM by each level's own table; register files at least 2.965 mW | RAMs at their floor with 2.233 mW (engine) and 2.143 mW (top) added a RAM by each level's own table; register files at least 3.318 mW | not listed | `make macro-power-grade` |
| engine power on the workload, typical corner, without additions | at most 40 mW (1.3); 45 mW (2.1) | 26.5 mW | 29.7 mW | as 2.1 | `make power-groups-grade` on e34 and e35 |
| block power on the workload, typical corner, without additions | at most 180 mW (1.3); 200 mW (2.1); 80 mW (3.0) | 117.8 mW (top 11.9, four engines 106.0) | 132.0 mW (top 13.2, four engines 118.8) | 67.8 mW (top 8.4, two engines 59.4) | `make power-groups-grade` on t48, t49 and t50 |
| block power by group, memories / clock / registers / logic |  | 84.8 / 7.1 / 14.2 / 11.8 mW | 94.2 / 8.0 / 16.0 / 13.8 mW | not listed | `make power-groups-grade` |
| memory clock edges on the workload, share of cycles | plan: received 0.23, decision 0.27 to 0.33, register file read 0.99 and write about 0.3, staging 0.26, output 0.33 | received 0.230, decision 0.265, register file read 0.983 and write 0.192, staging 0.259, output 0.294, every edge in a specified access | received 0.230, decision 0.265, register file read 0.983 and write 0.192, staging 0.259, output 0.294, every edge in a specified access | top's staging 0.132, output 0.146 | 1.3: gating check of `make checks-1067-lp`; 2.1: `make gating-check`; 3.0: `make gating-check-x2` |
| pass turnaround | 584 cycles | 580 | 580 | 580 | bench of t48, t49 and t50 |
| codeword interval, six passes, with `rd_valid` high in every cycle and at random in 90% of cycles | 876 cycles (3.0: 1,752) | 870.5 and 870.5 (5.02 GB/s) | 870.5 and 870.5 (5.65 GB/s) | 1,740.9 and 1,740.9 (2.82 GB/s) | bench runs `workload` and `backpressure` of t48, t49 and t50 |
| codeword latency, six passes, to the last `cd_` beat | 5,097 cycles exactly | 5,097 | 5,097 | 5,097 | bench of t48, t49 and t50 |
| codeword latency, 1 to 15 passes | 580P + 1,106 to the first `cd_` beat, 580P + 1,617 to the last | exactly as specified | exactly as specified | not listed | bench run `passes` of t48 and t49 |
| 256x128 instances | none | none | none | not listed | `scripts/memlist.py check` in the targets check |
| scan chains | every flop but the spares, at most 1,000 a chain | engine chains of 691, 691, 691 and 689 flops; shift through 24 chains, longest 691, with 150 spare flops off the chains | engine chains of 691, 691, 691 and 689 flops; shift through 24 chains, longest 691, with 142 spare flops off the chains | 16 chains, longest 691 (engines) and 236 (top), all shift; 74 spare flops off the chains | engines: routed check of e34d and e35d; shift: scan shift of each release's checks |
| coverage, lines and branches | 90% | 100% and 100% | 100% and 100% | 100% and 100% | 1.3: e34, t48; 2.1: e35, t49; 3.0: t50 |
| mutants, all and in control | 85% of 30, 70% of 20 in control | engine 93% and 95%, top 97% and 95% | engine 93% and 95%, top 97% and 95% | top 90% and 100% | 1.3: e34, t48; 2.1: e35, t49; 3.0: t50 |
| faults of the failure flag | each fails the bench | 7 of 7 | 7 of 7 | 7 of 7 | 1.3: t48; 2.1: t49; 3.0: t50 |
| timing models against flat timing | within 1% | every arc within 1%: setup and hold within 0.1% at the top and 0.7% in the engine, clock-to-output within 0.2% | every arc within 1%: setup and hold within 0.1% at the top and 0.2% in the engine, clock-to-output within 0.1% | all but the top's typical `scan_in` setup to the register clock, -0.3 against -0.4 ps | `make integration-figures` of each release, the h-records |

## Releases

A release is named by the commit that holds its design, and the release
notes give each release's changes, runs, closed and open items and known
limitations. Releases 2.1 and 3.0 are judged under the gated grade's drop
split of commit 96d2d8b (0.65% in the engine, 2.35% at the top), which
release 1.3 takes too. Releases 1.0 to 1.2 and 2.0 keep 2.0% and 1.0%.

| release | grade | change | `ldpc_engine` | `ldpc_top` | whole runs (engine; top) | design of commit | state |
|---|---|---|---|---|---|---|---|
| 1.3 | 1,067 MHz | release 2.1's gated design laid out anew at 937 ps on release 1.2's outlines, pins, macro places and grid, with the STATUS and load buffer mends | SIGNOFF PASS | SIGNOFF PASS | e34, e37, e40; t48, t52, t56 | ee23e89 | in use, the default hand-off |
| 3.0 | 1,200 MHz | two engines of release 2.1 around a top of its own, `ldpc_top_x2`, with the STATUS and load buffer mends | SIGNOFF PASS, release 2.1's engine | SIGNOFF PASS | e35, e38, e41; t50, t54, t58 | ee23e89 | in use |
| 2.1 | 1,200 MHz | memory clock gating, with the STATUS and load buffer mends | SIGNOFF PASS | SIGNOFF PASS | e35, e38, e41; t49, t53, t57 | ee23e89 | in use |
| 2.0 | 1,200 MHz | the 1,200 MHz grade of release 1.2's function | SIGNOFF PASS | SIGNOFF OPEN on its IR drop alone | e13, e33; t17, t47 | 735d787 | history, not for use: carries the STATUS and load buffer defects; superseded by 2.1 |
| 1.2 | 1,067 MHz | failure flag as a metal-only change of the release 1.1 top | SIGNOFF PASS, release 1.1's engine | SIGNOFF OPEN on its IR drop alone | e09, e31; t14, t45, t55 | 661afac | history, not for use: carries the STATUS and load buffer defects; superseded by 1.3 |
| 1.1 | 1,067 MHz | spare cells, decap, flat timing in scan shift | SIGNOFF PASS | SIGNOFF OPEN on its IR drop alone | e09; t11 | fe79b3e | history, not for use; superseded by 1.2 |
| 1.0 | 1,067 MHz | first release | SIGNOFF PASS | SIGNOFF OPEN on its IR drop alone | e07; t08 | bdfd2f0 | history, not for use; superseded by 1.1 |

No target builds, signs off or hands off a history release. Commit e73a42c
is the last whose targets do so for releases 1.2 and 2.0 (`make
signoff-1067`, `make signoff-1200`, `make handoff HANDOFF_RELEASE=1.2` or
`2.0`), and the release notes name the commit of each.

## Open items

- The history releases' top IR drop rows (`ldpc_top_eco:ir`,
  `ldpc_top_1200:ir`, and `ldpc_top:ir` for the release 1.1 top) stay in
  `signoff/pending`, a fault of the sign-off command. It joins each
  engine's whole current to its M6 pins through one node and reads 2.56%
  and 2.87%, which with the engines' 0.90% and 1.01% add up to more than
  3%. The project's estimate reads 0.49% / 0.67% and 0.54% / 0.56% against
  1.0% (records t14, t17), and the rows read the same again in runs t23 to
  t25 (record c05), t45 and t47 (record c08), t51 (record c09) and t55
  (record c10). No release in use has a pending row.
- On the layouts before the mends, four timing model figures were more
  than 1% from flat timing: the top's fast `scan_in` setup in release 2.1
  and three setup arcs in release 3.0, each 0.5 to 0.6 ps optimistic, all
  from the engine's clock entry wire (records h06, h07). On the layouts of
  commit ee23e89 (`make integration-figures` of each release) one figure
  remains, release 3.0's typical `scan_in` setup to the register clock,
  -0.3 ps in the model against -0.4 ps flat.
- The four-engine tops' spare cells are over the aim of about 1.5% of their
  placed cells (2.41% in release 1.3 and 2.39% in
  release 2.1), because every logic cell must lie within 25 um of a cluster
  (specification, Spare cells).
- The engines of releases 1.3 and 2.1 miss the project's placed forecast,
  52.1% placed utilization against 50.5% +-1, and release 1.3's engine has
  70.8% local density against 70%. Routed, they are at 55.6% and 56.3% and
  pass (record e34).
- Release 1.3's hold slack is +9.8 ps in the engine (e34, from the `ld_data`
  pins into a load word) and +9.6 ps at the top and in flat timing (t48),
  the lowest of the releases in use. Every figure passes. Release 2.1's flat setup is +16.6 ps,
  on `cd_ready` into the output gate's enable.
- The gapped six-pass workload of run `backpressure` passes on release
  3.0's two-engine top with and without the load buffer mend (1,740.9
  cycles against 1,752), so it cannot show that defect there; the runs
  `phases` and `core_reset` do (record t48).

Three surviving mutants change only power, which the bench cannot see:
control mutant 105 of e34 and e35 (the metric gate open in the syndrome
pass) and numbers 25 and 28 of t50 (a first-touch register file read and an
engine's front gate enable held on). Each makes the same change as a bad
input that fails the gating check (`make gating-check-faults`). The other
surviving mutants and known limitations of each release are listed in the
release notes.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the model and the generated vectors, and runs the sign-off
command's lock, design, bench, coverage and mutant checks on the engine's
base sources and on the top's copy with the failure flag's patch, which
every release in use carries. It runs the lock, design and bench checks on
the top's base sources, the lock and design checks on the 1,200 MHz
grade's copy without memory clock gating and on release 1.3's
configurations, and the lock, design and bench checks on
release 2.1's, whose bench runs at 833 ps on the gated copy of the sources,
and on release 3.0's top with the two-engine floorplan rules' bad input. It
runs the gating check on the workload with its five bad inputs. It places
the engine and holds it to its constraints and floorplan targets, proves
the placed netlist equal to the RTL, runs the early sign-off on both levels,
checks the memory list and the memories of both levels, and regenerates the
decap table. `build/ci/summary.txt` gives each step's result and time.
CI pins its steps at eight threads. From a clean clone of commit ef82639,
with only PATH in its environment and an empty HOME, it passed 18 steps in
13.7 minutes on a machine of 15 cores, within its aim of 20 minutes; at
four threads the same steps had taken 22.1 minutes (record c08). On
commit ee23e89, whose bench runs are longer by the mends' cases, they
passed in 15.3 minutes beside three sign-off runs (record c09), and on
commit 4fb0268 in 16.2 minutes beside a sign-off run (record c10).

| target | action |
|---|---|
| `make signoff` | rebuilds and signs off the releases in use, 1.3, 2.1 and 3.0, in turn from the sources, each with the project's checks, then compares the rebuilt hand-off views with the committed manifests in `runs/handoff/` and the routed layouts with their hashes in `runs/layouts/`, and fails if any step fails |
| `make signoff-1067-lp` | rebuilds and signs off release 1.3 alone: its engine, its whole run, its top, its whole run and `make checks-1067-lp` |
| `make signoff-1200-lp`, `make signoff-x2` | rebuild and sign off release 2.1 alone in the same way, and then release 3.0's top and its checks around release 2.1's engine and engine run |
| `make handoff` | writes the views of release 1.3 that the chip receives, and with `HANDOFF_RELEASE=2.1` or `3.0` those of another release in use; it stops on a history release |
| `make handoff-verify` | rebuilds a release's views and fails unless every one is the same bytes as its committed manifest gives (a GDS dated by its run must fail it) |
| `make handoff-record` | copies a release's manifests into `runs/handoff/` |
| `make integration-figures` | prints the figures of the integration notes from the views, beside the same figures timed on the routed netlists of both levels |
| `make handoff-spef-compare` | sets each level's hand-off SPEF beside the parasitics of its last whole sign-off run |
| `make levels-budget` | checks that the engine run which a top's `levels` check reads is a run of the same release's engine configuration and design file, at the top's core clock period, judged against that release's engine share of the drop (`make levels-budget-lp13` for release 1.3) |
| `make layouts-verify` | compares a release's routed layouts (`LAYOUTS_RELEASE=1.3`, `2.1` or `3.0`) with their committed hashes; `make layouts-record` writes them |
| `make macro-arrivals` | measures each memory macro's clock arrival against its partner registers at both levels |
| `make model` | runs the model's code checks |

`SIGNOFF_FLAGS=--record` records the whole runs' figures, and
`SIGNOFF_FLAGS=--release` applies the release bars, under which an open
item fails. The hand-off views of each level are the GDS, the LEF abstract,
the netlist without fill, Liberty and SPEF for the slow, typical and fast
corners, and the SDC of the `func` and `shift` modes. A manifest in each
folder lists every file with its size and SHA-256, the release, the commit
it was built from and the level's last whole sign-off run. It also names
each level's run folder in `build/signoff/` with its verdict, and fails
unless that run judged the layout as it is. Release 1.3's views are built
in `build/handoff/`, release 2.1's in `build/handoff_2_1/` and release
3.0's in `build/handoff_3_0/`. The folders are given
in the integration notes, section Hand-off views, and each release's own
layout and check targets in its section of the release notes.

## Tools

The project needs the following tools:

- the installed `signoff` command, which is the project's sign-off, and
  only its SIGNOFF PASS counts as signed off
- the tools for synthesis, layout, simulation and equivalence named in
  `tools/README.rst`, which gives their versions and which tool runs each
  step
- OpenROAD and OpenSTA for the hand-off SDCs and the pictures, KLayout for
  the GDS merge and the framed pictures, and ngspice with the kit's
  BSIM-CMG models for the decap table
- ASAP7 and OpenROAD-flow-scripts' platform files, read from `FLOW_HOME`
- GNU make and Python 3 with numpy

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the memory macros and the clock gate |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | top-level bench, generated vectors in `tests/cases/`, own check harnesses |
| `designs/` | design files of the engine's configurations |
| `sdc/` | constraints by level, mode and grade; `grade_1200.tcl` sets the 1,200 MHz grade's period |
| `flow/` | layout scripts, one a stage, the metal-only change's stages and make include (`flow/eco/`), the 1,200 MHz grade's make includes and hooks (`flow/grade_1200.mk`, `flow/ldpc_top/top_1200.mk`, `flow/ldpc_top/grade_*.tcl`), release 3.0's (`flow/x2_layout.mk`, `flow/x2.mk`, `flow/ldpc_top/*_x2.tcl`) and release 1.3's (`flow/grade_1067_lp.mk`, `flow/levels_lp13.mk`) |
| `patches/` | patch series on copies of the sources: releases 1.3 and 2.1 take `memory_clock_gating` and then `load_buffer_and_status`, and release 3.0 takes both and then `two_engines` |
| `eco/` | metal-only changes: RTL and bench patches and netlist patch of each (release 1.2's `failure_flag`) |
| `tools/` | tool commands and versions |
| `scripts/` | memory list and the project's own checks |
| `signoff/` | sign-off configurations of every release, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, latency note, release notes |
| `runs/` | run table and records, spare lists, the committed hand-off manifests in `runs/handoff/` and routed layout hashes in `runs/layouts/` |
