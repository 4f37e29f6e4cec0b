#!/usr/bin/env python3
"""Holds both levels' layouts and netlists to the targets that the sign-off command does not measure."""

import argparse
import glob
import json
import os
import re
import sys
from pathlib import Path

import check_floorplan
import check_top_floorplan
import memlist

ROOT = Path(__file__).resolve().parent.parent

ROW_HEIGHT = 0.27
REGISTER = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_(R|L|SL)$")

# measured elsewhere, so only named in the report
ELSEWHERE = [
    ("pass turnaround, at most 584 cycles a pass", "the sign-off goal bench_pass_cycles of both levels"),
    ("static drop within 3% a rail", "the sign-off ir check at each level's locked share, 2.0% in the engine and 1.0% "
     "at the top in releases 1.2 and 2.0, 0.65% and 2.35% in releases 1.3, 2.1 and 3.0, with make ir-top-grade and "
     "make levels-budget"),
]


class InputError(Exception):
    pass


def kit_lefs():
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    lefs = sorted(glob.glob(str(platform / "lef" / "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not lefs:
        raise InputError(f"{platform}: cell LEFs missing")
    memory_list = memlist.load_list(str(ROOT / "flow" / "memories.json"))
    return platform, lefs + [str(platform / shape["lef"]) for shape in memory_list["shapes"] if shape["usable"]]


def cell_counts(instances, cells):
    """Placed instances by kind, and the standard-cell area with and without the spares."""
    counts = dict.fromkeys(("logic", "flops", "slvt", "spares", "spare flops", "ties", "taps", "fill", "macros"), 0)
    area = {"logic": 0.0, "spares": 0.0}
    for name, master in instances:
        if master not in cells:
            raise InputError(f"no LEF for {master}")
        kind = cells[master]["class"]
        size = cells[master]["width"] * cells[master]["height"]
        spare = check_floorplan.SPARE.match(name.replace("\\", ""))
        if not kind.startswith("CORE"):
            counts["macros"] += 1
        elif "SPACER" in kind or master.startswith(("DECAP", "FILLER")):
            counts["fill"] += 1
        elif "WELLTAP" in kind:
            counts["taps"] += 1
            area["logic"] += size
        elif spare:
            counts["ties" if "_tie_" in name else "spares"] += 1
            counts["spare flops"] += master.startswith("SDF")
            area["spares"] += size
        else:
            counts["logic"] += 1
            counts["flops"] += bool(REGISTER.match(master))
            counts["slvt"] += master.endswith("_SL")
            area["logic"] += size
    return counts, area


def row_area(def_path):
    """Placeable area of a layout's rows in um2."""
    text = check_floorplan.read(def_path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    if not units or not rows:
        raise InputError(f"{def_path}: no UNITS or no rows")
    return sum(int(sites) * int(step) for sites, step in rows) / float(units.group(1)) * ROW_HEIGHT


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--engine-stage", choices=("placed", "routed"), default="routed")
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-lef", required=True, help="abstract of the engine, as the top places it")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-stage", choices=("placed", "routed"), default="routed")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engines", type=int, default=4, help="engines that the top places")
    parser.add_argument("--top-rules", choices=("four-engine", "two-engine"), default="four-engine",
                        help="rule set of the top's floorplan")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    lines = []
    faults = []

    def section(title, notes, found):
        lines.append(title)
        lines.extend(f"  {note}" for note in notes)
        lines.extend(f"  FAIL {fault}" for fault in found)
        faults.extend(found)

    try:
        for path in (args.engine_def, args.engine_netlist, args.engine_lef, args.top_def, args.top_netlist):
            if not Path(path).is_file():
                raise InputError(f"{path} does not exist")
        platform, lefs = kit_lefs()
        cells = check_floorplan.read_lef_cells(lefs + [args.engine_lef])

        # outline, utilization, halos, orientations, ports, layers and chains of the engine
        found, notes = check_floorplan.check(args.engine_def, str(ROOT / "flow" / "settings.tcl"), lefs, None,
                                             stage=args.engine_stage)
        section(f"engine floorplan, {args.engine_stage} ({args.engine_def})", notes, found)

        # outline, channels, engine orientations, pin sides, layers and memory gates of the top
        die, components, pins, wire_layers, nets = check_top_floorplan.read_def(args.top_def)
        sizes = check_top_floorplan.macro_sizes([args.engine_lef, str(platform / "lef" / "fakeram_256x64.lef")])
        rules = check_top_floorplan.check_two_engine if args.top_rules == "two-engine" else check_top_floorplan.check
        found, notes = rules(die, components, pins, wire_layers, sizes, 0.01)
        gate_found, gate_notes = check_floorplan.memory_gates(components, nets, cells, check_top_floorplan.MACRO_HALO_UM,
                                                              args.top_stage)
        section(f"top floorplan ({args.top_def})", notes + gate_notes, found + gate_found)

        # cells of each level, the spares apart
        engine_layout = check_floorplan.read_def(args.engine_def)
        engine_counts, engine_area = cell_counts(((name, c["master"]) for name, c in engine_layout["components"].items()), cells)
        top_counts, top_area = cell_counts(((name, value[0]) for name, value in components.items()), cells)
        notes = []
        for name, counts in (("engine", engine_counts), ("top", top_counts)):
            notes.append(f"{name}: {counts['logic']} cells ({counts['flops']} flops), {counts['spares']} spare cells "
                         f"({counts['spare flops']} flops) and {counts['ties']} spare tie cells, {counts['taps']} taps, "
                         f"{counts['fill']} fill and decap cells, {counts['macros']} macros")

        # the engine's utilization is that of its floorplan section
        rows = row_area(args.top_def)
        notes.append(f"top: {top_area['logic']:.1f} um2 of cells and taps and {top_area['spares']:.1f} um2 of spares "
                     f"in {rows:.1f} um2 of rows, {100 * top_area['logic'] / rows:.1f}% without spares and "
                     f"{100 * (top_area['logic'] + top_area['spares']) / rows:.1f}% with them")
        section("cells, spares apart (decap counted as fill)", notes, [])

        # SLVT share of each level and of the chip with its engines
        engine_slvt, engine_logic = engine_counts["slvt"], engine_counts["logic"]
        top_slvt, top_logic = top_counts["slvt"], top_counts["logic"]
        engine_copies = sum(1 for master, x, y, orient in components.values() if master == "ldpc_engine")
        if engine_copies != args.engines:
            raise InputError(f"{args.top_def} places {engine_copies} engines, not {args.engines}")
        limit = float(check_floorplan.read_settings(str(ROOT / "flow" / "settings.tcl"))["max_slvt_share"])
        shares = [("engine", engine_slvt, engine_logic), ("top", top_slvt, top_logic),
                  ("chip", args.engines * engine_slvt + top_slvt, args.engines * engine_logic + top_logic)]
        notes = []
        found = []
        for name, slvt, logic in shares:
            share = slvt / max(1, logic)
            notes.append(f"{name}: {slvt} of {logic} logic instances SLVT, {100 * share:.1f}%")
            if logic == 0:
                found.append(f"{name}: no logic instances found")
            elif share > limit + 1e-9:
                found.append(f"{name} SLVT share {100 * share:.1f}%, over {100 * limit:.0f}%")
        section(f"SLVT share, at most {100 * limit:.0f}% of instances", notes, found)

        # no withdrawn or over-wide memory shape anywhere
        try:
            rtl = json.loads((ROOT / "design.json").read_text())["files"]
        except (OSError, ValueError, KeyError) as error:
            raise InputError(f"cannot read the RTL files from design.json: {error}")
        files = [str(ROOT / name) for name in rtl] + [args.engine_netlist, args.top_netlist, args.engine_def, args.top_def]
        found, used = memlist.check(files, memlist.load_list(str(ROOT / "flow" / "memories.json")))
        in_layouts = {}
        for path in (args.engine_def, args.top_def):
            for line, macro, instance in memlist.instances(path, set(used)):
                in_layouts.setdefault(path, 0)
                in_layouts[path] += 1
        notes = [f"{len(files)} files: RTL of design.json, both netlists and both layouts"]
        notes += [f"{path}: {count} memory macros" for path, count in in_layouts.items()]
        section("memory shapes, none withdrawn (256x128) or wider than 64 bits", notes, found)
    except (InputError, check_floorplan.InputError, check_top_floorplan.Unreadable, memlist.InputError,
            OSError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        print("TARGETS FAIL")
        return 2

    lines.append("not measured here")
    lines.extend(f"  {target}: {where}" for target, where in ELSEWHERE)
    lines.append(f"TARGETS {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
