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

**Status: the engine is signed off, the top is not.** The engine's whole
sign-off run ends SIGNOFF PASS (run e05). The top's last whole run ends
SIGNOFF OPEN (run t04), on an IR-drop figure that the sign-off command gets
wrong, and on its mutant score and the engine's then open run, both closed
since by the tests of commit 8c995e2 but not yet confirmed by a whole top
run. The open items are listed in `signoff/pending`. The RTL is frozen (see
below).

## Targets and results

Figures are from the whole sign-off runs e05 (engine, layout of commit
45fa20b, bench of 8c995e2) and t04 (top, commit 9f0c69b), and from the project's own checks on
the same layouts. Records are in `runs/`. Power and IR drop rest on the fake
SRAMs' typical-only models and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps | 937 ps | engine +75.9 ps, top +55.7 ps, flat +59.6 ps | e05, t04, `make flat-timing` |
| hold at SS and FF, 10 ps | 0 | engine +15.2 ps, top +16.8 ps, flat +12.1 ps | e05, t04, `make flat-timing` |
| register clock, scan shift at 100 MHz | 4.0 ns, 10 ns | met in both modes | t04 |
| port budgets: read data, corrected data, register port | 375 ps, 515 ps, 2 ns | met from the mean register arrival | t04 (sdc, slack) |
| engine utilization | 56% | 55.9% routed | e03, `scripts/check_floorplan.py --stage routed` |
| engine aspect | 1.5 | 1.492 (141.372 by 94.770 um) | e05 |
| top outline | 2:1 | 423.36 by 211.68 um | t04, `scripts/check_top_floorplan.py` |
| top channels | 12 um | 11.96 to 12.00 um | same |
| routing layers | engine M6, top M7 | engine M2 to M6, top M1 to M7 | e04, t04 (routing) |
| SLVT share | 32% of instances | 2.5% of the chip's | `scripts/check_targets.py` |
| static IR drop | 2.0% engine, 1.0% top, 3% in all | engine 0.90%; top 0.50% own estimate, 2.56% by the command (open, "tool:"); sum 1.38% by the estimate, 3.45% by the command | t05 |
| pass turnaround | 584 cycles a pass | 580 | bench (`FIGURE pass_cycles`) |
| codeword interval, six passes | 876 cycles | 870.5 | bench (`FIGURE codeword_interval_cycles`) |
| codeword latency, six passes | 5,097 cycles (specification) | 5,102 (open) | bench (`FIGURE codeword_latency_cycles`) |
| 256x128 instances | none | none | `scripts/memlist.py check` |
| scan chains | every flop, at most 1,000 a chain | 24 chains, longest 674, all shift | `make scan-shift` |
| coverage | 90% lines and branches | 100% and 100% | e05, t04 |
| mutants | 85% of 30, 70% of 20 in control | engine 90% and 95%, top 97% and 90% | e05; top: `signoff run --only mutants` on commit 8c995e2 |

## Closed and open

Closed: at the engine, every check of the sign-off command (SIGNOFF PASS,
e05); at the top, every check but IR drop, with mutants and levels closed
since t04 as above; at both, the scan
shift through every chain on the routed netlists, the four-state reset
simulation, flat timing at SS and FF, the floorplan and scan targets, the
SLVT share, and each memory macro's power on the workload against the
requirements' figure (runs e05 and t04, `scripts/macro_power.py check`).

Open:

- A whole sign-off run of the top on the bench of commit 8c995e2, to confirm
  its mutant and levels checks.
- Top IR drop: the sign-off command (1.6d) still joins each engine's whole
  current to the middles of its M6 pins through one node and reads 2.56%,
  which with the engine's 0.90% is over the 3% in all. With each joint's
  current from the engine's own run and the top's cells at their workload
  power, the project's estimate reads 0.49% on VDD and 0.50% on VSS against
  the top's share of 1.0% (records t03 and t05).
- The codeword latency is 5 cycles over the specification's first figure;
  the cycles lie in the collector.
- The top's `levels` check stays open while the engine's run is open.

RTL freeze is declared on the RTL of commit 96df538. The outlines are
141.372 by 94.770 um (13,397.8 um2) for the engine, from the 56% utilization
rule (run e04), and 423.36 by 211.68 um (89,616.8 um2) for the top at 2:1
(run t04). A later RTL change needs a reason from a report, a review finding
or a failing test. One change has been made since: the collector lost the
five cycles by which the six-pass codeword latency missed the specification
(5,102 cycles against 5,097, a failing figure of the top's sign-off limits).
The engine's RTL is unchanged since the freeze, and both outlines stand.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the model and the generated vectors, runs the sign-off command's
lock, design, bench, coverage and mutant checks on both levels, places the
engine and holds it to its constraints and floorplan targets, proves the
placed netlist equal to the RTL, runs the early sign-off on both levels, and
checks the memory list and the memories of both levels (see below).

Other targets: `make engine` and `make top` build each level from the RTL to
GDS. `make handoff` writes the views that the chip receives for each level in
`build/handoff/ldpc_engine/` and `build/handoff/ldpc_top/`: the GDS, the LEF
abstract, the netlist without fill, Liberty and SPEF for the slow, typical
and fast corners, and the SDC of the `func` and `shift` modes. A manifest in
each folder lists every file with its size, the commit it was built from and
the level's last whole sign-off run. `make integration-figures` then prints
the figures of the integration notes from those views, beside the same
figures timed on the routed netlists of both levels. `make signoff` rebuilds both levels and
runs the sign-off command and the project's own checks, and `make model` runs
the model's code checks.

The project needs the installed `signoff` command for its sign-off, and the
tools named in `tools/README.rst` for synthesis, layout, simulation and
equivalence. ASAP7 and OpenROAD-flow-scripts' platform files are read from
`FLOW_HOME`.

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
