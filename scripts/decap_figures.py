#!/usr/bin/env python3
"""Supply capacitance and leakage of the kit's decap cells, and the decap of a layout."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

GENERATOR = "scripts/decap_figures.py"
TABLE = "flow/decap_cells.tsv"

SIZES = ("x1", "x2", "x4", "x6", "x10")
FLAVOURS = ("R", "L", "SL")
MASTERS = [f"DECAP{size}_ASAP7_75t_{flavour}" for flavour in FLAVOURS for size in SIZES]

# corner, model file, supply in V, temperature in C, as the kit's Liberty has them
CORNERS = (("tt", "TT", 0.70, 25), ("ss", "SS", 0.63, 100), ("ff", "FF", 0.77, 0))

# The capacitance is taken at a frequency far under the cell's own RC
# corner, where the gates are charged through the other device's channel.
CAP_FREQUENCY = 1e6

# The default tolerances are coarser than the currents wanted here (a few
# pA), and the internal nodes settle within nanovolts of the rails.
OPTIONS = ".options abstol=1e-18 vntol=1e-15"

SHORT_OHM = 1e-3

# The wiring carries no DC current but leakage, so both netlists of a cell
# must give the same leakage.
LEAK_AGREEMENT = 0.001

COLUMNS = ["master", "width_um", "area_um2", "cap_fF"] + [f"{corner}_leak_nW" for corner, *_ in CORNERS]


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def kit_root():
    if "PDK_ROOT" not in os.environ:
        raise InputError("PDK_ROOT is not set")
    return os.path.join(os.environ["PDK_ROOT"], "asap7")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def spice_lines(text):
    lines = []
    for raw in text.splitlines():
        line = re.sub(r"\s\$.*", "", raw).rstrip()
        if not line.strip() or line.lstrip().startswith("*"):
            continue
        if line.startswith("+"):
            if not lines:
                raise InputError(f"continuation line with nothing before it: {raw}")
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line.strip())
    return lines


def subcircuits(path):
    cells = {}
    name = None
    for line in spice_lines(read_text(path)):
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            name = words[1]
            cells[name] = {"ports": words[2:], "body": [], "path": path}
        elif keyword == ".ends":
            name = None
        elif name is not None:
            cells[name]["body"].append(words)
    return cells


def spice_number(text):
    match = re.fullmatch(r"([-+]?[\d.]+(?:e[-+]?\d+)?)(meg|[tgkmunpf])?\w*", text.lower())
    if not match:
        raise InputError(f"cannot read the value {text}")
    scale = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    return float(match.group(1)) * scale.get(match.group(2), 1)


# Transistors are renamed to the N prefix that ngspice gives the compiled
# BSIM-CMG model, and lose W, which that model does not take (it counts fins).
# The extraction's 10 uohm resistors become zero-volt sources, since they
# stop the operating point of some cells.
def deck_body(name, cells, done):
    if name in done:
        return []
    done.add(name)
    cell = cells[name]
    lines = [f".subckt {name} {' '.join(cell['ports'])}"]
    children = []
    for words in cell["body"]:
        kind = words[0][0].lower()
        if kind == "m":
            words = ["N" + words[0]] + [word for word in words[1:] if not word.lower().startswith("w=")]
        elif kind == "r" and len(words) == 4 and spice_number(words[3]) < SHORT_OHM:
            words = ["V" + words[0], words[1], words[2], "0"]
        elif kind == "x":
            child = [word for word in words[1:] if "=" not in word][-1]
            if child not in cells:
                raise InputError(f"{name} in {cell['path']} instantiates {child}, which has no netlist there")
            children.append(child)
        lines.append(" ".join(words))
    lines.append(".ends")
    for child in children:
        lines = deck_body(child, cells, done) + lines
    return lines


def cell_netlists(masters, netlist_paths):
    found = {}
    for path in netlist_paths:
        cells = subcircuits(path)
        for master in masters:
            if master in found or master not in cells:
                continue
            ports = [port.upper() for port in cells[master]["ports"]]
            if sorted(ports) != ["VDD", "VSS"]:
                raise InputError(f"{master} in {path} has ports {' '.join(cells[master]['ports'])}, not VDD and VSS")
            transistors = [words for words in cells[master]["body"] if words[0][0].lower() == "m"]
            if not transistors:
                raise InputError(f"{master} in {path} has no transistor")
            fins = sum(int(spice_number(word.split("=")[1])) for words in transistors for word in words
                       if word.lower().startswith("nfin="))
            found[master] = {"ports": ports, "lines": deck_body(master, cells, set()),
                             "devices": ["N" + words[0] for words in transistors], "fins": fins}
    missing = [master for master in masters if master not in found]
    if missing:
        raise InputError(f"no netlist of {', '.join(missing)} in {', '.join(netlist_paths)}")
    return found


# The leakage is read at the VSS return. The node between the on PMOS and
# the NMOS gate settles only within the tolerance of a node at 0.7 V, which
# across the PMOS channel left the current at VDD off by up to a third.
def write_deck(path, title, model, temperature, supply, netlist, master, with_ac):
    nodes = " ".join("supply" if port == "VDD" else "return" for port in netlist["ports"])
    lines = [title, f".include {model}", OPTIONS, f".temp {temperature}"] + netlist["lines"]
    lines += [f"xcell {nodes} {master}", f"vsupply supply 0 dc {supply} ac 1", "vreturn return 0 dc 0"]
    lines += [".control", "op", "echo result op", "print i(vreturn)", "echo result gate"]
    lines += [f"print @n.xcell.{device.lower()}[igtot]" for device in netlist["devices"]]
    if with_ac:
        lines += [f"ac lin 1 {CAP_FREQUENCY:g} {CAP_FREQUENCY:g}", "echo result ac", "print i(vsupply)"]
    lines += [".endc", ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_deck(ngspice, work, deck, devices, with_ac):
    log = os.path.splitext(deck)[0] + ".log"
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    with open(log, "w") as handle:
        process = subprocess.run([ngspice, "-b", os.path.basename(deck)], cwd=work, stdout=handle,
                                 stderr=subprocess.STDOUT, env=environment, timeout=300)
    text = read_text(log)
    results = {}
    section = None
    for line in text.splitlines():
        marker = re.fullmatch(r"result (\w+)", line.strip())
        value = re.fullmatch(r"(?:i\(v(?:supply|return)\)|@n\.xcell\.\w+\[igtot\]) = (\S+)", line.strip())
        if marker:
            section = marker.group(1)
        elif value and section:
            try:
                results.setdefault(section, []).append([float(part) for part in value.group(1).split(",")])
            except ValueError:
                raise InputError(f"{log}: cannot read the current in '{line.strip()}'")
    wanted = {"op": 1, "gate": devices, "ac": 1 if with_ac else 0}
    missing = [name for name, count in wanted.items() if len(results.get(name, [])) != count]
    failed = [line.strip() for line in text.splitlines() if re.search(r"error|could not|can.t find|unable to|unknown|transient op", line, re.I)]
    if process.returncode != 0 or missing or failed:
        raise InputError(f"{log}: exit {process.returncode}, {' and '.join(missing) or 'no'} results missing: "
                         f"{'; '.join(failed[:3]) or 'no error line'}")
    return results


def simulate(masters, extracted, schematic, models, osdi, ngspice, work):
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {osdi}\n")

    # the schematic run checks the extracted one and sizes the wiring's share
    runs = []
    for corner, kit, supply, temperature in CORNERS:
        model = os.path.join(models, f"7nm_{kit}.pm")
        if not os.path.isfile(model):
            raise InputError(f"no {corner} models: {model} does not exist")
        runs.append((corner, extracted, model, supply, temperature, corner == "tt"))
        if corner == "tt":
            runs.append(("tt_schematic", schematic, model, supply, temperature, True))

    def one(job):
        (name, netlists, model, supply, temperature, with_ac), master = job
        deck = os.path.join(work, f"{master}_{name}.sp")
        write_deck(deck, f"* {master}, {name}, {supply} V, {temperature} C", model, temperature, supply,
                   netlists[master], master, with_ac)
        return (name, master), run_deck(ngspice, work, deck, len(netlists[master]["devices"]), with_ac)

    jobs = [(run, master) for run in runs for master in masters]
    with ThreadPoolExecutor(max_workers=4) as pool:
        return dict(pool.map(one, jobs))


def capacitance(master, current):
    real, imaginary = current
    value = -imaginary / (2 * math.pi * CAP_FREQUENCY) * 1e15
    if value <= 0:
        raise InputError(f"{master}: the supply current at {CAP_FREQUENCY:g} Hz is not capacitive ({real:g}, {imaginary:g} A)")
    return value


# Each gate sits at one rail and its channel at the other, so every gate
# current flows from VDD to VSS, whichever its sign.
def figures(masters, results, sizes, extracted):
    rows = []
    for master in masters:
        width, height = sizes[master]
        row = {"master": master, "width_um": width, "area_um2": width * height, "fins": extracted[master]["fins"],
               "cap_fF": capacitance(master, results["tt", master]["ac"][0]),
               "schematic_cap_fF": capacitance(master, results["tt_schematic", master]["ac"][0])}
        for corner, _, supply, _ in CORNERS:
            current = results[corner, master]["op"][0][0]
            if current <= 0:
                raise InputError(f"{master}: no current returned through VSS at {corner} ({current:g} A)")
            row[f"{corner}_leak_nW"] = current * supply * 1e9
        typical = results["tt", master]["op"][0][0]
        schematic = results["tt_schematic", master]["op"][0][0]
        if abs(schematic - typical) > LEAK_AGREEMENT * typical:
            raise InputError(f"{master}: typical leakage of {typical * 1e12:.4f} pA from the extracted netlist, "
                             f"{schematic * 1e12:.4f} pA from the schematic")
        row["tt_leak_pA"] = typical * 1e12
        row["gate_share"] = sum(abs(value[0]) for value in results["tt", master]["gate"]) / typical
        rows.append(row)
    return rows


def check_scaling(rows):
    for flavour in FLAVOURS:
        members = sorted((row for row in rows if row["master"].endswith(f"_{flavour}")), key=lambda row: row["width_um"])
        for smaller, larger in zip(members, members[1:]):
            if larger["cap_fF"] <= smaller["cap_fF"]:
                raise InputError(f"{larger['master']} has no more capacitance than {smaller['master']}")


def write_table(path, rows):
    conditions = ", ".join(f"{corner} {supply:.2f} V {temperature} C" for corner, _, supply, temperature in CORNERS)
    lines = [f"# generated by {GENERATOR}; do not edit",
             f"# capacitance VDD to VSS, small-signal at 0.70 V and {CAP_FREQUENCY / 1e6:g} MHz, typical models, 25 C",
             f"# static leakage power at {conditions}",
             "\t".join(COLUMNS)]
    for row in rows:
        lines.append("\t".join([row["master"], f"{row['width_um']:.3f}", f"{row['area_um2']:.5f}", f"{row['cap_fF']:.4f}"]
                               + [f"{row[f'{corner}_leak_nW']:.3e}" for corner, *_ in CORNERS]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(args):
    ngspice = shutil.which(args.ngspice)
    if ngspice is None:
        raise InputError(f"{args.ngspice} is not on PATH")
    kit = kit_root()
    extracted_paths = args.extracted or [os.path.join(kit, "netlist", f"asap7sc7p5t_28_{flavour}.sp") for flavour in FLAVOURS]
    schematic_paths = args.schematic or [os.path.join(kit, "netlist", f"asap7sc7p5t_28_{flavour}.cdl") for flavour in FLAVOURS]
    models = os.path.join(kit, "models", "ngspice")
    osdi = os.path.join(kit, "models", "osdi", "bsimcmg.osdi")
    for path in extracted_paths + schematic_paths + [osdi]:
        if not os.path.isfile(path):
            raise InputError(f"{path} does not exist")
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set")
    lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
            for flavour in FLAVOURS]

    masters = args.masters or MASTERS
    sizes = lef_sizes(lefs)
    missing = [master for master in masters if master not in sizes]
    if missing:
        raise InputError(f"no LEF size of {', '.join(missing)} in {', '.join(lefs)}")
    extracted = cell_netlists(masters, extracted_paths)
    schematic = cell_netlists(masters, schematic_paths)
    results = simulate(masters, extracted, schematic, models, osdi, ngspice, os.path.abspath(args.work))
    rows = figures(masters, results, sizes, extracted)
    if not args.masters:
        check_scaling(rows)
    write_table(args.table, rows)

    print(f"{args.table}: {len(rows)} decap cells, decks and logs in {args.work}")
    print(f"  {'master':22} {'fins':>4} {'fF':>7} {'fF/fin':>7} {'schematic fF':>12} {'tt pA':>7} {'pA/fin':>7} "
          f"{'gate tunnelling':>15}")
    for row in rows:
        print(f"  {row['master']:22} {row['fins']:4d} {row['cap_fF']:7.3f} {row['cap_fF'] / row['fins']:7.4f} "
              f"{row['schematic_cap_fF']:12.3f} {row['tt_leak_pA']:7.3f} {row['tt_leak_pA'] / row['fins']:7.4f} "
              f"{100 * row['gate_share']:14.2f}%")
    return 0


def load_table(path):
    rows = {}
    header = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise InputError(f"{path}:{number}: columns {' '.join(fields)}, not {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        try:
            rows[fields[0]] = {column: float(value) for column, value in zip(COLUMNS[1:], fields[1:])}
        except ValueError:
            raise InputError(f"{path}:{number}: a figure is not a number")
    if not rows:
        raise InputError(f"{path} lists no decap cell")
    return rows


def def_decaps(path):
    design = None
    counts = {}
    section = False
    seen = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                section = seen = True
            elif section and words[:2] == ["END", "COMPONENTS"]:
                section = False
            elif section and words[0] == "-" and len(words) > 2 and words[2].startswith("DECAP"):
                counts[words[2]] = counts.get(words[2], 0) + 1
    if design is None or not seen or section:
        raise InputError(f"{path} has no DESIGN or no complete COMPONENTS section")
    return design, counts


def summary(args):
    table = load_table(args.table)
    corners = [corner for corner, *_ in CORNERS]
    faults = []
    for path in args.defs:
        design, counts = def_decaps(path)
        unlisted = sorted(master for master in counts if master not in table)
        for master in unlisted:
            faults.append(f"{design}: {counts[master]} instances of {master}, which is not in {args.table}")
        if unlisted:
            continue
        print(f"{design} ({path}): {sum(counts.values())} decap cells")
        if not counts:
            continue
        print(f"  {'master':22} {'count':>7} {'area um2':>10} {'cap pF':>9}" + "".join(f" {corner + ' nW':>9}" for corner in corners))
        totals = {"area_um2": 0.0, "cap_fF": 0.0, **{f"{corner}_leak_nW": 0.0 for corner in corners}}
        for master in sorted(counts):
            count = counts[master]
            share = {column: count * table[master][column] for column in totals}
            for column in totals:
                totals[column] += share[column]
            print(f"  {master:22} {count:7d} {share['area_um2']:10.2f} {share['cap_fF'] / 1000:9.3f}"
                  + "".join(f" {share[f'{corner}_leak_nW']:9.3f}" for corner in corners))
        print(f"  {'total':22} {sum(counts.values()):7d} {totals['area_um2']:10.2f} {totals['cap_fF'] / 1000:9.3f}"
              + "".join(f" {totals[f'{corner}_leak_nW']:9.3f}" for corner in corners))
    for fault in faults:
        print(f"FAIL {fault}", file=sys.stderr)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build", help="simulate the decap cells and write their table")
    build_parser.add_argument("--table", default=TABLE)
    build_parser.add_argument("--work", default="build/decap_figures")
    build_parser.add_argument("--extracted", nargs="+", help="extracted cell netlists, the kit's by default")
    build_parser.add_argument("--schematic", nargs="+", help="schematic cell netlists, the kit's by default")
    build_parser.add_argument("--masters", nargs="+", help=f"cells to simulate, all {len(MASTERS)} by default")
    build_parser.add_argument("--ngspice", default="ngspice")
    summary_parser = commands.add_parser("summary", help="decap count, area, capacitance and leakage of layouts")
    summary_parser.add_argument("--table", default=TABLE)
    summary_parser.add_argument("defs", nargs="+")
    args = parser.parse_args()
    try:
        return build(args) if args.command == "build" else summary(args)
    except (InputError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
