# Gilthead-LDPC

Gilthead-LDPC is the LDPC decoder of a UFS 4.0 controller's flash path. Four
identical engines, one hardened partition placed four times, run an
adaptive-threshold multi-bit-flipping decoder over 36,864-bit quasi-cyclic
codewords (4 KiB of data and 512 B of parity), one 64-bit circulant column a
cycle. The top level stages codewords from the flash channel sequencer, hands
each to an engine and returns the corrected data, in arrival order, with its
pass count and fail flag. It is built in ASAP7 with a 1,067 MHz core clock and
a 250 MHz register clock, in two levels, `ldpc_engine` and `ldpc_top`.

![ldpc_top, routed](doc/images/top_routed.png)

**Status of release 1.2: the engine is signed off; the top is not, on one
item.** Release 1.2 adds a failure flag, STATUS bit 2, to the top's
register block as a change of metal layers only on the routed top of
release 1.1: six spare cells take on the flag and its read, 17 nets change,
and masks V5 and above are those of release 1.1. The engine does not change.
The engine's whole sign-off run ends SIGNOFF PASS (run e09, release 1.1's
engine), and the changed top's whole run ends SIGNOFF OPEN (run t14) with
frozen, equiv and rtl passing and no cell added, removed, moved or resized.
Every check passes there but the static IR drop, which the sign-off command
reads at 2.56% against 1.0% on the unchanged grid because it joins each
engine's current through one node, as in release 1.1. That item stays listed
in `signoff/pending` as a fault of the command, with the project's own
estimate of 0.67% standing in. The figures below come from those runs, on
the sources of release 1.2 (commit 661afac, see Releases), unless another
run is named, and `make signoff` from a clean checkout of that commit
reproduced them (record c03).

## Targets and results

Records of every run are in `runs/` (`runs/runs.csv` lists them, and
`runs/signoff.csv` holds the recorded figures of e09, t11 and t14). Power, IR
drop and macro power rest on the fake SRAMs' typical-only models and are
estimates. Where a figure moved from release 1.1 (runs e09 and t11), the
last column gives the 1.1 value and the cause.

| target | limit | measured (1.2) | run | 1.1 and cause |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 937 ps | engine +44.8 ps, top +65.6 ps, flat +37.7 ps | e09, t14, flat timing of `make signoff` | |
| hold at SS and FF, 10 ps | 0 | engine +14.2 ps, top +15.0 ps, flat +14.2 ps | e09, t14, flat timing | |
| flat timing in scan shift, 10 ns | 0 | setup +361.3 ps at SS, hold +14.2 ps at FF | flat timing of `make signoff` | |
| register clock, scan shift at 100 MHz | 4.0 ns, 10 ns | met in both modes | t14 | |
| port budgets: read data, corrected data, register port | 375 ps, 515 ps, 2 ns | met from the mean register arrival | t14 (sdc, slack) | |
| new paths of the change, slow corner setup / fast corner hold | 0 | into the flag +1,457.9 / +56.5 ps; into `csr_rdata[2]`'s port register +1,269.2 / +64.1 ps; scan into the flag and out of it to `csr_rdata[8]` hold +22.7 and +30.2 ps | t14 (timing of every endpoint) | `csr_rdata[2]` +1,269.4 / +63.2 ps, `csr_rdata[8]`'s scan input +20.0 ps, where the flag now stands between |
| metal-only change | no cell added, removed, moved or resized; fill and decap stay | 0 of each; 6 spares used, 17 nets changed (6 rerouted, 5 extended, 6 new); M1 to M5 and V1 to V4 change, V5 to V9 and M6 to M9 held | t14 (frozen, goals), `make eco-report` | new in 1.2 |
| engine outline | 56% utilization, aspect within 1.5, at most 13,398 um2 | 56.3% routed without spares (57.2% with them), 1.492, 141.372 by 94.770 um (13,397.8 um2) | e09, targets of `make signoff` | |
| top outline | 2:1, channels of 12 um, at most 89,617 um2 | 423.36 by 211.68 um (89,616.8 um2), channels 11.96 to 12.00 um | t14, `scripts/check_top_floorplan.py` | |
| cells | engine 28,000, top 18,000 | engine 10,646, top 4,948 synthesized; the changed top keeps release 1.1's 8,948 placed cells | e09, t14 | top 4,913; the patched RTL's synthesis, which is the equivalence reference alone |
| spare cells | about 1.5% of placed cells, every logic cell within about 25 um of a complete cluster | engine 240 (1.65%), top 198 (2.27%), of which the change uses 6; farthest logic cell 22.4 um | `make check-spares-eco` | none used |
| decap | free row space filled | engine 8,778 cells (23.1 pF), top 77,636 (389.4 pF), leakage 1.50 uW for the chip at the typical corner | `make decap-summary` | |
| routing layers | engine M6, top M7 | engine M2 to M6, top M1 to M7 | e09, t14 (routing) | |
| SLVT share | 32% of instances | 2.5% of the chip's | targets of `make signoff` | |
| static IR drop, VDD / VSS | 2.0% engine, 1.0% top, 3% in all | engine 0.90% / 0.86%; top 2.56% / 2.56% by the command (open, "tool:"), 0.49% / 0.67% by the own estimate; sum 3.46% / 3.42% by the command, 1.38% / 1.53% with the estimate | e09, t14, estimate of `make signoff` | |
| macro power on the workload | 3 mW a 256x64, 2 mW a 64x64 | lowest 3.010 mW and 5.874 mW, nothing added | e09, t14, `scripts/macro_power.py check` | |
| block power on the workload, typical corner | | 276.4 mW, engine 61.1 mW | t14, e09 | |
| pass turnaround | 584 cycles | 580 | bench (`FIGURE pass_cycles`), e09, t14 | |
| codeword interval, six passes | 876 cycles | 870.5 | bench (`FIGURE codeword_interval_cycles`), t14 | |
| codeword latency, six passes, to the last `cd_` beat | 5,097 cycles exactly | 5,097 | bench (`FIGURE codeword_latency_cycles`), t14 | |
| codeword latency, 1 to 15 passes | 580P + 1,106 to the first `cd_` beat, 580P + 1,617 to the last | exactly as specified | bench run `passes`, `doc/latency.rst` | |
| 256x128 instances | none | none | `scripts/memlist.py check` | |
| scan chains | every flop but the spares, at most 1,000 a chain | 24 chains, longest 674, all shift; the `reg_clk` chain holds 240 flops with the flag; 141 spare flops off the chains | scan shift of `make signoff` | 239 flops and 142 spare flops off the chains |
| coverage | 90% lines and branches | 100% and 100% | e09, t14 | |
| mutants | 85% of 30, 70% of 20 in control | engine 90% and 95%, top 97% and 95% | e09, t14 | |

## Closed and open

Closed: every check of the sign-off command at the engine (SIGNOFF PASS,
e09), and every check but IR drop at the changed top (t14), its `frozen`,
`equiv`, `rtl` and `levels` checks included; the failure flag's function in
the patched bench, with 100% of lines and branches; the codeword latencies
of the specification, judged by the bench to the cycle; on the engine and
the changed top, the scan shift through every chain on the routed netlists
with the flag on its chain and the other spare flops named off the chains,
the four-state reset simulation of the patched RTL, flat timing in both
modes at SS and FF, the spare clusters with the change's six spares
accepted and no other, the floorplan and scan targets, the SLVT share and
each memory macro's power against the requirements' figure.

Open:

- Top IR drop (`ldpc_top_eco:ir`, and `ldpc_top:ir` for the release 1.1
  top, a fault of the command). The sign-off command (1.6d) joins each
  engine's whole current, 87 mA a rail, to the middles of its M6 pins
  through one node, so it counts again the engine's own M6 detour to its
  joints and reads 2.56% on VDD and on VSS, which with the engine's 0.90%
  and 0.86% is over the 3% in all. Only the four engine nodes exceed 1.0% in
  its map. With each joint's current from the engine's own run and the
  top's cells at their workload power, the top flow's estimate
  (`flow/ldpc_top/ir_drop.tcl`) reads 0.49% and 0.67% against the top's
  1.0% (records t03, t05, t08, t11, t14). The change keeps the grid, so the
  figures are those of release 1.1.
- The top's spare cells are 2.27% of its placed cells, over the aim of about
  1.5%, because its logic lies in strips the width of the die and every
  logic cell must lie within 25 um of a cluster (specification, Spare cells).

Known and left as built: `csr_rdata` is not gated during a register reset
(interface specification), and the mutant survivors of records e05 and t06
change nothing that a legal input reaches. The patched bench accepts either
value of the flag in a STATUS read taken within 24 ns of a failed
codeword's last `cd_` beat, since the flag is set 12 to 16 ns after it in
the register domain, and it cannot tell from the ports whether a failure
was counted at the very edge of a read while the flag was already set
(record t14).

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
(specification, Metal-only changes).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the model and the generated vectors, runs the sign-off command's
lock, design, bench, coverage and mutant checks on both levels and on the
patched copy of release 1.2's top, and its lock, design and bench checks on
the 1,200 MHz grade's configurations, whose bench runs at 833 ps on the same
patched RTL, places the engine and holds it to its constraints and floorplan targets,
proves the placed netlist equal to the RTL, runs the early sign-off on
both levels, checks the memory list and the memories of both levels, and
regenerates the decap table (see below).

Other targets: `make engine` and `make top` build the engine and the release
1.1 top from the RTL to GDS, and `make eco-layout` applies release 1.2's
change to that top in `build/ldpc_top_eco/` (specification, Metal-only
changes). `make engine-1200` and `make top-1200` lay out the 1,200 MHz
grade's engine and top in `build/ldpc_engine_1200/` and
`build/ldpc_top_1200/` from the grade's own copy of release 1.2's sources
(`make grade-source`), and `make checks-1200` runs the project's own checks
on both. `make handoff` writes the views of release 2.0, the 1,200 MHz
grade, that the chip receives for each level in `build/handoff/ldpc_engine/`
and `build/handoff/ldpc_top/`: the GDS, the LEF abstract, the netlist
without fill, Liberty and SPEF for the slow, typical and fast corners, and
the SDC of the `func` and `shift` modes. It reads the grade's layouts as
they stand in `build/ldpc_engine_1200/` and `build/ldpc_top_1200/`.
`make handoff HANDOFF_RELEASE=1.2` writes those of release 1.2 in
`build/handoff_1_2/`, and `HANDOFF_RELEASE=1.1` those of release 1.1 in
`build/handoff_1_1/`. A manifest in each folder lists every file with its
size, the release, the commit it was built from and the level's last whole
sign-off run, and for release 2.0 it fails while the run table has no such
run. `make integration-figures` then prints the figures of the integration
notes from those views, beside the same figures timed on the routed
netlists of both levels, and `make handoff-spef-compare` sets each level's
hand-off SPEF beside the parasitics of its last whole sign-off run, each
for the same `HANDOFF_RELEASE`. `make handoff-release-compare` sets the
top's views of release 1.2 beside those of release 1.1, and
`make handoff-grade-compare` sets both levels' views of release 2.0 beside
those of release 1.2 and fails unless their abstracts have the same
outline and pins.
`make signoff` rebuilds the engine, the release 1.1 top and the changed top,
runs the sign-off command's whole run on the engine and on the changed top,
then the changed top's IR estimate and the project's own checks on both, and
fails if any of them fails (`SIGNOFF_FLAGS=--record` records the runs'
figures). The release 1.1 top keeps its own run, `make signoff-top-run`.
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

Release 1.0 was rebuilt by `make signoff` from a clean checkout of its commit
with every figure unchanged (runs e08 and t09, record c01). Release 1.1 was
rebuilt the same way with the release bars, in 51.7 minutes, with every
figure equal to e09 and t11, and `make handoff` wrote its 22 views in that
checkout (runs e10 and t12, record c02). Release 1.2 was rebuilt so as well,
the release 1.1 top and the change on it included, in 37.9 minutes, with
every figure equal to e09 and t14 and the changed top's DEF unchanged, and
`make handoff` wrote the 22 views of 1.2 and the 22 of 1.1 in that checkout
(runs e11 and t15, record c03). The commits after 661afac change only
documents and run records. Under `signoff run --release`, where an open item
fails, `ldpc_engine` passes and `ldpc_top` fails on its pending IR row
alone, in all three releases (records r01, c02 and c03). Each release contains both levels at full size with their hand-off
views (`make handoff`), the specification, the interface specification, the
integration notes, the latency note and the design review.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the memory macros and the clock gate |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | top-level bench, generated vectors in `tests/cases/`, own check harnesses |
| `sdc/` | constraints by level and mode |
| `flow/` | layout scripts, one a stage, and the metal-only change's stages and make include (`flow/eco/`) |
| `eco/` | metal-only changes: RTL and bench patches and netlist patch of each (release 1.2's `failure_flag`) |
| `tools/` | tool commands and versions |
| `scripts/` | memory list and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, latency note |
| `runs/` | run table and records |
