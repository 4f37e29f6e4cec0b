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

**Status: the engine is signed off; the top is not, on one item.** The
engine's whole sign-off run ends SIGNOFF PASS (run e07). The top's whole run
ends SIGNOFF OPEN (run t08): every check passes but its static IR drop,
which the sign-off command reads at 2.56% against 1.0% because it joins each
engine's current through one node. That item stays listed in
`signoff/pending` as a fault of the command, with the project's own estimate
of 0.50% standing in. Both runs come from `make signoff` on the sources of
commit a37a1e0, and the figures below are theirs unless another run is
named. `make signoff` from a clean checkout of commit bdfd2f0, which holds
the same sources, reproduced every one of them in 48.5 minutes (runs e08
and t09, record c01).

## Targets and results

Records of every run are in `runs/` (`runs/runs.csv` lists them, and
`runs/signoff.csv` holds the recorded figures of e07 and t08). Power, IR drop
and macro power rest on the fake SRAMs' typical-only models and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 937 ps | engine +75.9 ps, top +93.0 ps, flat +70.3 ps | e07, t08, flat timing of `make signoff` |
| hold at SS and FF, 10 ps | 0 | engine +15.2 ps, top +14.3 ps, flat +14.2 ps | e07, t08, flat timing |
| register clock, scan shift at 100 MHz | 4.0 ns, 10 ns | met in both modes | t08 |
| port budgets: read data, corrected data, register port | 375 ps, 515 ps, 2 ns | met from the mean register arrival | t08 (sdc, slack) |
| engine outline | 56% utilization, aspect within 1.5, at most 13,398 um2 | 55.9% routed, 1.492, 141.372 by 94.770 um (13,397.8 um2) | e07, targets of `make signoff` |
| top outline | 2:1, channels of 12 um, at most 89,617 um2 | 423.36 by 211.68 um (89,616.8 um2), channels 11.96 to 12.00 um | t08, `scripts/check_top_floorplan.py` |
| cells | engine 28,000, top 18,000 | engine 10,646, top 4,905 synthesized | e07, t08 |
| routing layers | engine M6, top M7 | engine M2 to M6, top M1 to M7 | e07, t08 (routing) |
| SLVT share | 32% of instances | 2.5% of the chip's | targets of `make signoff` |
| static IR drop, VDD / VSS | 2.0% engine, 1.0% top, 3% in all | engine 0.90% / 0.86%; top 2.55% / 2.56% by the command (open, "tool:"), 0.49% / 0.50% by the own estimate; sum 3.45% / 3.41% by the command, 1.38% / 1.35% with the estimate | e07, t08, estimate of `make signoff` |
| macro power on the workload | 3 mW a 256x64, 2 mW a 64x64 | 3.010 to 3.067 mW, 5.874 to 5.879 mW, nothing added | e07, t08, `scripts/macro_power.py check` |
| pass turnaround | 584 cycles | 580 | bench (`FIGURE pass_cycles`), e07, t08 |
| codeword interval, six passes | 876 cycles | 870.5 | bench (`FIGURE codeword_interval_cycles`), t08 |
| codeword latency, six passes, to the last `cd_` beat | 5,097 cycles exactly | 5,097 | bench (`FIGURE codeword_latency_cycles`), t08 |
| codeword latency, 1 to 15 passes | 580P + 1,106 to the first `cd_` beat, 580P + 1,617 to the last | exactly as specified | bench run `passes`, `doc/latency.rst` |
| 256x128 instances | none | none | `scripts/memlist.py check` |
| scan chains | every flop, at most 1,000 a chain | 24 chains, longest 674, all shift | scan shift of `make signoff` |
| coverage | 90% lines and branches | 100% and 100% | e07, t08 |
| mutants | 85% of 30, 70% of 20 in control | engine 90% and 95%, top 97% and 95% | e07, t08 |

## Closed and open

Closed: every check of the sign-off command at the engine (SIGNOFF PASS,
e07), and every check but IR drop at the top (t08), its `levels` check
included; the codeword latencies of the specification, judged by the bench
to the cycle; at both levels, the scan shift through every chain on the
routed netlists, the four-state reset simulation, flat timing at SS and FF,
the floorplan and scan targets, the SLVT share and each memory macro's power
against the requirements' figure.

Open:

- Top IR drop (`ldpc_top:ir`, a fault of the command). The sign-off command
  (1.6d) joins each engine's whole current, 87 mA a rail, to the middles of
  its M6 pins through one node, so it counts again the engine's own M6 detour
  to its joints and reads 2.55% on VDD and 2.56% on VSS, which with the
  engine's 0.90% and 0.86% is over the 3% in all. Only the four engine nodes
  exceed 1.0% in its map. With each joint's current from the engine's own
  run and the top's cells at their workload power, the top flow's estimate
  (`flow/ldpc_top/ir_drop.tcl`) reads 0.49% and 0.50% against the top's
  1.0% (records t03, t05, t08).

Known and left as built: `csr_rdata` is not gated during a register reset
(interface specification), and the mutant survivors of records e05 and t06
change nothing that a legal input reaches.

RTL freeze is declared on the RTL of commit 96df538. The outlines are
141.372 by 94.770 um (13,397.8 um2) for the engine, from the 56% utilization
rule (run e04), and 423.36 by 211.68 um (89,616.8 um2) for the top at 2:1
(run t04). A later RTL change needs a reason from a report, a review finding
or a failing test. One change has been made since, in commit 52995e3: the
collector lost the five cycles by which the six-pass codeword latency missed
the specification (5,102 cycles against 5,097, a failing figure of the top's
sign-off limits), record t06. The engine's RTL is unchanged since the
freeze, and both outlines stand.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the model and the generated vectors, runs the sign-off command's
lock, design, bench, coverage and mutant checks on both levels, places the
engine and holds it to its constraints and floorplan targets, proves the
placed netlist equal to the RTL, runs the early sign-off on both levels,
checks the memory list and the memories of both levels, and regenerates the
decap table (see below).

Other targets: `make engine` and `make top` build each level from the RTL to
GDS. `make handoff` writes the views that the chip receives for each level in
`build/handoff/ldpc_engine/` and `build/handoff/ldpc_top/`: the GDS, the LEF
abstract, the netlist without fill, Liberty and SPEF for the slow, typical
and fast corners, and the SDC of the `func` and `shift` modes. A manifest in
each folder lists every file with its size, the commit it was built from and
the level's last whole sign-off run. `make integration-figures` then prints
the figures of the integration notes from those views, beside the same
figures timed on the routed netlists of both levels, and
`make handoff-spef-compare` sets each level's hand-off SPEF beside the
parasitics of its last whole sign-off run. `make signoff` rebuilds
both levels, runs the sign-off command's whole run on each, the engine first,
then the top flow's IR estimate and the project's own checks, and fails if
any of them fails (`SIGNOFF_FLAGS=--record` records the runs' figures).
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

The layout fills free row space with the kit's decap cells, DECAPx1, x2, x4,
x6 and x10 in the R, L and SL flavours. The kit's Liberty files have no decap
cells, so the sign-off power holds no decap leakage and no capacitance figure
exists for them. `flow/decap_cells.tsv` gives each cell's width, area, supply
capacitance and static leakage power at the three corners. It is generated by
`scripts/decap_figures.py`, which simulates each cell's extracted netlist from
the kit in ngspice with the kit's BSIM-CMG models.

The capacitance is the small-signal capacitance from VDD to VSS at 0.7 V and
1 MHz, with the typical models at 25 C. The leakage is the static current
returned through VSS times the supply, at the Liberty corners' supply and
temperature (typical 0.70 V and 25 C, slow 0.63 V and 100 C, fast 0.77 V and
0 C). The current at VDD is not used, because the node between the on PMOS
and the NMOS gate settles only within the simulator's tolerance of a node at
0.7 V. Each cell's schematic netlist is simulated as well, and its leakage
must agree with that of the extracted netlist to 0.1%.

Both transistors of a decap are on with no drain-source voltage, so no
subthreshold current flows, and the leakage is the gate tunnelling current
of the two gates. The models include gate-to-channel and gate-to-source and
drain tunnelling (`igcmod = 1`) but no gate-to-body tunnelling
(`igbmod = 0`). The table's leakage therefore scales exactly with the fin
count, and the capacitance almost so, with the cell's wiring on top of the
gate capacitance.

| command | action |
|---|---|
| `python3 scripts/decap_figures.py build` | simulates the cells and writes `flow/decap_cells.tsv` (`--table` names another file), with the decks and logs in `build/decap_figures` (`--work`), and prints each cell's capacitance and leakage per fin and the schematic's capacitance |
| `python3 scripts/decap_figures.py summary DEF ...` | prints each level's decap count by cell, with the area, capacitance and leakage at each corner, from the committed table |
| `make decap-figures` | regenerates the table, fails if it differs from the committed one, and requires each bad input below to fail |
| `make decap-summary` | runs `summary` on the final layouts of both levels |

A level's summary covers its own cells only, so the top's does not include
the engines' decap cells. Both commands exit with 1 and a `FAIL` line on an
input they cannot use. `build` fails when ngspice is missing, a netlist, model
or LEF file cannot be found, an operating point does not converge or a result
cannot be read, and `summary` fails on a layout without a complete COMPONENTS
section or with a decap cell that the table leaves out.

| bad input | message | file in `tests/cases/` |
|---|---|---|
| a decap netlist whose NMOS names a model that the kit lacks | `Unable to find definition of model nmos_hvt` | `decap_broken.sp` |
| a layout with a DECAPx2b, which the table leaves out | `not in flow/decap_cells.tsv` | `decap_unlisted.def` |

## Releases

| release | design of commit | state |
|---|---|---|
| 1.0 | bdfd2f0 | `ldpc_engine` signed off; `ldpc_top` SIGNOFF OPEN on its IR drop alone |

Release 1.0 is the design of commit bdfd2f0: the RTL, bench, vectors,
constraints, flows and sign-off configuration that runs e07 and t08 judged,
and that `make signoff` rebuilt from a clean checkout with every figure
unchanged (runs e08 and t09, record c01). The later commits up to the tag
`v1.0` change only documents, run records, the wording of the pending row
and the hand-off manifest's check of the run table, and none of them is an
input of a layout or a sign-off run. The release contains both levels at
full size with their hand-off views (`make handoff`), the specification,
the interface specification, the integration notes, the latency note and
the design review.

`signoff run --release` applies the release bars, under which an open item
fails. On the release it passes for `ldpc_engine` and fails for `ldpc_top`
on its pending IR row, which stays listed (record r01).

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the memory macros and the clock gate |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | top-level bench, generated vectors in `tests/cases/`, own check harnesses |
| `sdc/` | constraints by level and mode |
| `flow/` | layout scripts, one a stage |
| `tools/` | tool commands and versions |
| `scripts/` | memory list and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, latency note |
| `runs/` | run table and records |
