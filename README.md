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
macros and the top nine, 65 in all, and synthesis gives 10,690 cells in the
engine and 4,939 at the top (release 1.3, runs e28 and t41).

Release 1.3 is the 1,067 MHz grade in use. Release 2.1 runs the same
function at 1,200 MHz for the 2,400 MT/s NAND interface, and release 3.0 is
its derivative with two engines on a die of 321.84 by 160.92 um for a
controller that needs half the block's rate. In releases 1.3, 2.1 and 3.0
each memory macro is clocked only in the cycles that access it.

![ldpc_top of release 1.3, routed](doc/images/top_lp_routed.png)

The picture is the routed top of release 1.3 (run t41), with its spare
clusters framed. The pictures of the other releases are listed in the
release notes.

Releases 1.3, 2.1 and 3.0 are signed off at every level by the sign-off
command: release 1.3 by runs e28 and t41 on the layouts of commit 32c8b4f,
release 2.1 by e23 and t33 and release 3.0 by t34, on the layouts of commit
f653e27. Kept releases 1.2 and 2.0 are not signed off, because their tops
end SIGNOFF OPEN on IR drop alone, a fault of the sign-off command (see Open
items). From a clean checkout of commit 07952ba, one `make signoff
SIGNOFF_FLAGS=--release` rebuilt the three releases in use and gave SIGNOFF
PASS at every level, with every routed DEF, GDS and hand-off view the same
bytes as before, and the kept releases' targets rebuilt releases 1.2 and 2.0
to the same routed DEFs, each top open on its 'tool:' row alone (record
c08). The figures below come from the runs named, of the layouts of commits
32c8b4f (release 1.3) and f653e27 (releases 2.1 and 3.0) with the checks of
commit 07952ba.

## Targets and results

Records of every run are in `runs/`. `runs/runs.csv` lists them, and
`runs/signoff.csv` holds the recorded figures of e09, t11, t14, e13, t17,
e16, t22 and t29, which runs e23, t33 and t34 recorded again unchanged.
Power, IR drop and macro power rest on the fake SRAMs' typical-only models
and are estimates. Where the releases' limits differ, the limit column names
the release. Release 3.0's engine is release 2.1's, the same GDS, LEF and
Liberty, so its engine figures are those of release 2.1 ("as 2.1"). A cell
reads "not listed" where no figure of that release has been entered here.
The figures of releases 1.2 and 2.0 are in the release notes.

| target | limit | release 1.3 | release 2.1 | release 3.0 | runs |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 937 ps (1.3); 833 ps (2.1, 3.0) | engine +63.2 ps, top +92.8 ps, flat +63.1 ps | engine +47.3 ps, top +44.3 ps, flat +46.4 ps | top +45.6 ps, flat +47.2 ps | 1.3: e28, t41, flat timing of `make checks-1067-lp`; 2.1: e16, t22, flat timing of `make signoff`; 3.0: t29, flat timing of `make checks-x2` |
| hold at SS and FF, 10 ps | 0 | engine +13.2 ps, top +13.8 ps, flat +13.8 ps | engine +14.2 ps, top +12.2 ps, flat +9.6 ps | top +13.6 ps, flat +14.2 ps | 1.3: e28, t41, flat timing; 2.1: e16, t22, flat timing; 3.0: t29, flat timing |
| flat timing in scan shift, 10 ns | 0 | setup +395.2 ps at SS, hold +13.8 ps at FF | setup +291.5 ps at SS, hold +9.6 ps at FF | setup +254.3 ps at SS, hold +14.2 ps at FF | 1.3: flat timing; 2.1: flat timing; 3.0: flat timing |
| load and unload wires, routed | 0 | flat timing across the engine boundary: setup at least +123.2 ps, hold at least +42.4 ps | not listed | setup at least +151.7 ps, hold at least +45.5 ps | 1.3: flat timing; 3.0: record t29 |
| register clock, scan shift at 100 MHz | 4.0 ns, 10 ns | met in both modes | met in both modes | not listed | 1.3: t41; 2.1: t22 |
| port budgets: read data, corrected data, register port | 375 ps, 515 ps, 2 ns outside | met | met, with 428 ps and 288 ps inside | not listed | 1.3: t41 (sdc, slack); 2.1: t22 (sdc, slack) |
| crossings and reset inputs bounded to one `core_clk` period | 937 ps (1.3); 833 ps (2.1, 3.0) | met | met | not listed | 1.3: t41 (crossings, constrained); 2.1: t22 (crossings, constrained) |
| engine boundary and scan ports in `func` (project's budgets) | 468.5 and 187.4 ps (1.3); 416.5 and 166.6 ps (2.1, 3.0) | met | met | not listed | 1.3: e28, t41; 2.1: e16, t22 |
| engine outline | 56% utilization (2.1: at most 57.0%), aspect within 1.5, at most 13,398 um2 | 55.1% routed without spares (placed 51.6%, over the placed forecast, a listed miss), release 1.2's outline, pins and memory places | 56.5% routed without spares, release 2.0's outline, pins and memory places | as 2.1 | 1.3: e28, `make check-routed-engine`; 2.1: e16, `make check-routed-engine` |
| top outline | 2:1, channels at most 12 um, at most 89,617 um2 (3.0: two engines in R0 in one row, at most 55,000 um2) | release 1.2's outline, channels and pins | release 1.2's outline, channels and pins (423.36 by 211.68 um, channels 11.96 to 12.00 um, run t14) | 321.84 by 160.92 um, 51,790 um2, channels 11.988 and 11.956 um | 1.3: t41, `scripts/check_top_floorplan.py`; 2.1: t22, `scripts/check_top_floorplan.py`, `make handoff-lp-compare`; 3.0: t29 (`die_area_um2`), `make check-routed-top-x2` |
| engine views of release 3.0 | release 2.1's GDS, LEF and Liberty to the byte | not applicable | the reference | the same bytes (SHA-256 in record t29) | 1.3: none; 3.0: `make handoff HANDOFF_RELEASE=3.0`, record h07 |
| memory clock gates beside their macro pins | every gate within 3.228 um | engine 18, farthest 2.615 um; top 9, farthest 2.612 um | engine 18, farthest 2.901 um; top 9, farthest 2.612 um | top 9, farthest 2.535 um | 1.3: e28, t41 (`make check-routed-engine`, `make check-routed-top-1200`); 2.1: `make check-routed-engine`, `make check-routed-top-1200`; 3.0: `make check-routed-top-x2` |
| cells | engine 28,000, top 18,000 (3.0: top 16,000) | engine 10,690, top 4,939 synthesized | engine 10,682, top 4,915 synthesized | top 4,534 synthesized, 9,077 placed | 1.3: e28, t41; 2.1: e16, t22; 3.0: t29 |
| spare cells | about 1.5% of placed cells, every logic cell within about 25 um of a complete cluster | engine 224 (1.60%), top 225 (2.47%) | engine 256 (1.74%), top 207 (2.38%) | top 117 in 13 clusters (1.31%), the farthest cell 23.16 um | 1.3: `make checks-1067-lp`; 2.1: `make checks-1200-lp`; 3.0: spares check of `make checks-x2` |
| decap | free row space filled | engine 9,207 cells, top 77,558 | engine 8,743 cells, top 77,641 | top 47,182 cells, 229.1 pF | 1.3: `make decap-summary` in `make checks-1067-lp`; 2.1: `make decap-summary`; 3.0: `make decap-summary` |
| routing layers | engine M6, top M7 | engine M2 to M6, top M1 to M7 | engine M2 to M6, top M1 to M7 | not listed | 1.3: e28, t41 (routing); 2.1: e16, t22 (routing) |
| SLVT share | 32% of instances | 3.0% of the chip's (engine 2.9%, top 3.9%) | 8.6% of the chip's (engine 8.9%, top 6.7%) | top 2.7%, chip 7.5% | 1.3: targets of `make checks-1067-lp`; 2.1: targets of `make signoff`; 3.0: targets check |
| static IR drop, VDD / VSS | 3% in all, 0.65% in the engine and 2.35% at the top | engine 0.46% / 0.44%; top 2.07% / 2.07% by the command, 0.33% / 0.34% by the project's estimate, worst joint with the engine's drop 0.71% / 0.70%; each gated RAM raised to its 3 mW floor | engine 0.51% / 0.49%; top 2.18% / 2.18% by the command, 0.36% / 0.34% by the project's estimate, worst joint with the engine's drop 0.79% / 0.79%; each gated RAM raised to its 3 mW floor | top 2.14% / 1.91% by the command at the engine nodes, 0.30% / 0.35% by the project's estimate, worst joint with the engine's drop 0.80% / 0.75% | 1.3: e28, t41, `make ir-top-grade` and `make levels-budget-lp13` in `make checks-1067-lp`; 2.1: e23, t33, `make ir-top-grade`, `make levels-budget`; 3.0: t34, e23, `make ir-top-grade` and `make levels-budget` in `make checks-x2` |
| macro power for the drop analysis | 3 mW a 256x64, 2 mW a 64x64 | RAMs at their floor with 2.302 mW (engine) and 2.223 mW (top) added a RAM by each level's own table; register files at least 2.965 mW | RAMs at their floor with 2.236 mW (engine) and 2.142 mW (top) added a RAM by each level's own table; register files at least 3.317 mW | not listed | 1.3: `make macro-power-grade` in `make checks-1067-lp`; 2.1: `make macro-power-grade` |
| engine power on the workload, typical corner, without additions | at most 40 mW (1.3); 45 mW (2.1) | 26.3 mW | 29.6 mW (release 2.0: 68.6 mW) | as 2.1 | 1.3: e28, `make power-groups-grade`; 2.1: e16 (e13), `make power-groups-grade` |
| block power on the workload, typical corner, without additions | at most 180 mW (1.3); 200 mW (2.1); 80 mW (3.0) | 117.2 mW (top 11.9, four engines 105.3) | 131.7 mW (release 2.0: 310.5 mW) | 67.7 mW (top 8.5, two engines 59.2) | 1.3: t41, e28, `make power-groups-grade`; 2.1: t22 (t17); 3.0: t29, e16, `make power-groups-grade` |
| block power by group, memories / clock / registers / logic |  | 84.8 / 6.8 / 14.2 / 11.4 mW | 94.2 / 7.6 / 16.0 / 13.9 mW (release 2.0: 272.4 / 8.9 / 15.7 / 13.5 mW) | not listed | 1.3: t41, e28; 2.1: t22, e16 (t17, e13) |
| memory clock edges on the workload, share of cycles | plan: received 0.23, decision 0.27 to 0.33, register file read 0.99 and write about 0.3, staging 0.26, output 0.33 | received 0.230, decision 0.265, register file read 0.983 and write 0.192, staging 0.259, output 0.294, every edge in a specified access | received 0.230, decision 0.265, register file read 0.983 and write 0.192, staging 0.259, output 0.294, every edge in a specified access | top's staging 0.132, output 0.146 | 1.3: gating check of `make checks-1067-lp`; 2.1: `make gating-check`; 3.0: `make gating-check-x2` |
| pass turnaround | 584 cycles | 580 | 580 | 580 | 1.3: bench of e28 and t41; 2.1: bench (`FIGURE pass_cycles`); 3.0: bench of t29 |
| codeword interval, six passes | 876 cycles (3.0: 1,752) | 870.5 (5.02 GB/s) | 870.5 (5.65 GB/s) | 1,740.9 (2.82 GB/s) | 1.3: bench of t41; 2.1: bench (`FIGURE codeword_interval_cycles`), t22; 3.0: bench of t29 |
| codeword latency, six passes, to the last `cd_` beat | 5,097 cycles exactly | 5,097 | 5,097 | 5,097 | 1.3: bench of t41; 2.1: bench (`FIGURE codeword_latency_cycles`); 3.0: bench of t29 |
| codeword latency, 1 to 15 passes | 580P + 1,106 to the first `cd_` beat, 580P + 1,617 to the last | exactly as specified | exactly as specified | not listed | 1.3: bench run `passes` of t41; 2.1: bench run `passes` |
| 256x128 instances | none | none | none | not listed | 1.3: `scripts/memlist.py check` in the targets check; 2.1: `scripts/memlist.py check` |
| scan chains | every flop but the spares, at most 1,000 a chain | 24 chains, longest 674, all shift; 137 spare flops off the chains | 24 chains, longest 674, all shift; 151 spare flops off the chains | 16 chains, longest 674 (engines) and 236 (top), all shift | 1.3: scan shift of `make checks-1067-lp`; 2.1: scan shift of `make signoff`; 3.0: scan shift of `make checks-x2` |
| coverage, lines and branches | 90% | 100% and 100% | 100% and 100% | 100% and 100% | 1.3: e28, t41; 2.1: e16, t22; 3.0: t29 |
| mutants, all and in control | 85% of 30, 70% of 20 in control | engine 93% and 95%, top 97% and 95% | engine 93% and 95%, top 97% and 95% | top 90% and 100% | 1.3: e28, t41; 2.1: e16, t22; 3.0: t29 |
| faults of the failure flag | each fails the bench | 7 of 7 | 7 of 7 | 7 of 7 | 1.3: t41; 2.1: t22; 3.0: t29 |
| timing models against flat timing | within 1% | every arc within 1%: setup and hold within 0.2% at the top and 0.5% in the engine, clock-to-output within 0.2% | all but the top's fast `scan_in` setup (54.8 against 55.4 ps) | all but three setup arcs, 0.5 to 0.6 ps below | 1.3: `make integration-figures`, record h09; 2.1: record h06; 3.0: `make integration-figures HANDOFF_RELEASE=3.0`, record h07 |

## Releases

A release is named by the commit that holds its design, and the release
notes give each release's changes, runs, closed and open items and known
limitations. Releases 2.1 and 3.0 are judged under the gated grade's drop
split of commit 96d2d8b (0.65% in the engine, 2.35% at the top), which
release 1.3 takes too. Releases 1.0 to 1.2 and 2.0 keep 2.0% and 1.0%.

| release | grade | change | `ldpc_engine` | `ldpc_top` | whole runs (engine; top) | design of commit | state |
|---|---|---|---|---|---|---|---|
| 1.3 | 1,067 MHz | release 2.1's gated design laid out anew at 937 ps on release 1.2's outlines, pins, macro places and grid | SIGNOFF PASS | SIGNOFF PASS | e28, e29; t41, t42 | 32c8b4f | in use, the default hand-off |
| 3.0 | 1,200 MHz | two engines of release 2.1 around a top of its own, `ldpc_top_x2` | SIGNOFF PASS, release 2.1's engine | SIGNOFF PASS | e23, e30; t34, t44 | f653e27 | in use |
| 2.1 | 1,200 MHz | memory clock gating | SIGNOFF PASS | SIGNOFF PASS | e23, e30; t33, t43 | 3c56b88 | in use |
| 2.0 | 1,200 MHz | the 1,200 MHz grade of release 1.2's function | SIGNOFF PASS | SIGNOFF OPEN on its IR drop alone | e13, e33; t17, t47 | 735d787 | kept |
| 1.2 | 1,067 MHz | failure flag as a metal-only change of the release 1.1 top | SIGNOFF PASS, release 1.1's engine | SIGNOFF OPEN on its IR drop alone | e09, e31; t14, t45 | 661afac | kept, superseded by 1.3 for the same controller |
| 1.1 | 1,067 MHz | spare cells, decap, flat timing in scan shift | SIGNOFF PASS | SIGNOFF OPEN on its IR drop alone | e09; t11 | fe79b3e | history, superseded by 1.2 |
| 1.0 | 1,067 MHz | first release | SIGNOFF PASS | SIGNOFF OPEN on its IR drop alone | e07; t08 | bdfd2f0 | history, superseded by 1.1 |

## Open items

- The top IR drop of releases 1.2 and 2.0 (`ldpc_top_eco:ir`,
  `ldpc_top_1200:ir`, and `ldpc_top:ir` for the release 1.1 top) is a fault
  of the sign-off command. It joins each engine's whole current to its M6
  pins through one node and reads 2.56% and 2.87%, which with the engines'
  0.90% and 1.01% add up to more than 3%. The project's estimate reads
  0.49% / 0.67% and 0.54% / 0.56% against 1.0% (records t14, t17), and the
  rows read the same again in runs t23 to t25 (record c05) and t45 and t47
  (record c08). Under `signoff run --release` the tops of releases 1.2 and
  2.0 fail on this row alone (records r01, c02 to c08).
- Four timing model figures are more than 1% from flat timing: the top's
  fast `scan_in` setup in release 2.1 and three setup arcs in release 3.0,
  each 0.5 to 0.6 ps optimistic. All come from the engine's clock entry
  wire, which the model can give only as lumped pin capacitance (records
  h06, h07).
- The top's spare cells are 2.38% of its placed cells in release 2.1 and
  2.27% in release 1.2, over the aim of about 1.5%, because every logic cell
  must lie within 25 um of a cluster (specification, Spare cells).
- Release 1.3's engine misses the project's placed check on its two
  forecasts, 51.6% placed utilization against 50.5% +-1 and 71.1% local
  density against 70%; routed, it is at 55.1% and clean (record e28). The
  top's spare cells are 2.47% of its placed cells.

Release 3.0's mutant 29, which holds an engine clock gate's enable on, and
mutant 106 of the engine runs, which opens the metric gate in the syndrome
pass, now fail the gating check, which counts each engine's register clock
gates against the specification's cycles (`make gating-check-faults`). The
other surviving mutants and known limitations of each release are listed in
the release notes.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the model and the generated vectors, and runs the sign-off
command's lock, design, bench, coverage and mutant checks on the engine and
on the patched copy of release 1.2's top. It runs the lock, design and bench
checks on release 1.1's top, the lock and design checks on release 2.0's
and release 1.3's configurations, and the lock, design and bench checks on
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
four threads the same steps had taken 22.1 minutes (record c08).

| target | action |
|---|---|
| `make signoff` | rebuilds and signs off the releases in use, 1.3, 2.1 and 3.0, in turn from the sources, each with the project's checks, then compares the rebuilt hand-off views with the committed manifests in `runs/handoff/` and the routed layouts with their hashes in `runs/layouts/`, and fails if any step fails |
| `make signoff-1067-lp` | rebuilds and signs off release 1.3 alone: its engine, its whole run, its top, its whole run and `make checks-1067-lp` |
| `make signoff-1067` | rebuilds and signs off kept release 1.2: the engine, the release 1.1 top, the metal-only change on it, the whole runs of the engine and the changed top, the changed top's drop estimate and the project's checks on both, then its hand-off views and routed layouts against `runs/handoff/1.2` and `runs/layouts/1.2.sha256` |
| `make signoff-1200` | rebuilds and signs off kept release 2.0 in the same way, against `runs/handoff/2.0` and `runs/layouts/2.0.sha256` |
| `make handoff` | writes the views of release 1.3 that the chip receives, and with `HANDOFF_RELEASE=2.1`, `3.0`, `2.0` or `1.2` those of another release |
| `make handoff-verify` | rebuilds a release's views and fails unless every one is the same bytes as its committed manifest gives (a GDS dated by its run must fail it) |
| `make handoff-record` | copies a release's manifests into `runs/handoff/` |
| `make integration-figures` | prints the figures of the integration notes from the views, beside the same figures timed on the routed netlists of both levels |
| `make handoff-spef-compare` | sets each level's hand-off SPEF beside the parasitics of its last whole sign-off run |
| `make levels-budget` | checks that the engine run which a top's `levels` check reads is a run of the same release's engine configuration and design file, at the top's core clock period, judged against that release's engine share of the drop (`make levels-budget-lp13` for release 1.3) |
| `make layouts-verify` | compares a release's routed layouts (`LAYOUTS_RELEASE=1.3`, `2.1`, `3.0`, `2.0` or `1.2`) with their committed hashes; `make layouts-record` writes them |
| `make macro-arrivals` | measures each memory macro's clock arrival against its partner registers at both levels |
| `make model` | runs the model's code checks |

`SIGNOFF_FLAGS=--record` records the whole runs' figures, and
`SIGNOFF_FLAGS=--release` applies the release bars, under which an open
item fails. The hand-off views of each level are the GDS, the LEF abstract,
the netlist without fill, Liberty and SPEF for the slow, typical and fast
corners, and the SDC of the `func` and `shift` modes. A manifest in each
folder lists every file with its size and SHA-256, the release, the commit
it was built from and the level's last whole sign-off run. For releases
1.2, 1.3, 2.0, 2.1 and 3.0 it also names each level's run folder in
`build/signoff/` with its verdict, and fails unless that run judged the
layout as it is. Release 1.3's views are built in `build/handoff/`, release
2.1's in `build/handoff_2_1/`. The folders are given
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
| `patches/` | patch series of releases 2.1 and 1.3 (`memory_clock_gating`) and 3.0 (`two_engines`) on copies of the sources |
| `eco/` | metal-only changes: RTL and bench patches and netlist patch of each (release 1.2's `failure_flag`) |
| `tools/` | tool commands and versions |
| `scripts/` | memory list and the project's own checks |
| `signoff/` | sign-off configurations of every release, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, latency note, release notes |
| `runs/` | run table and records, spare lists, the committed hand-off manifests in `runs/handoff/` and routed layout hashes in `runs/layouts/` |
