#!/usr/bin/env python3
"""Memory macros of the ASAP7 platform, and the check that a design uses only listed ones."""

import argparse
import gzip
import json
import os
import re
import sys

# withdrawn by the product's new memory release
WITHDRAWN = {"fakeram_256x128": "withdrawn by the memory release"}

# widest word that banking may use
MAX_BITS = 64

GENERATOR = "scripts/memlist.py"

# Any cell named for a shape (fakeram_512x64) is taken for a memory, so
# that a shape missing from the list is refused, not passed over.
MEMORY_NAME = r"[A-Za-z_][\w$]*_\d+x\d+"


class InputError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def lef_blocks(path):
    text = read_text(path)
    blocks = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            continue
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if not size:
            raise InputError(f"{path}: macro {name} has no SIZE")
        properties = dict(re.findall(r"^\s*PROPERTY\s+(\w+)\s+(\S+)\s*;", body, re.M))
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
            layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin.group(2), re.M)))
            pins[pin.group(1)] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "",
                "layers": layers,
            }
        blocks[name] = {
            "width_um": float(size.group(1)),
            "height_um": float(size.group(2)),
            "properties": properties,
            "pins": pins,
        }
    return blocks


def liberty_memory(path, name):
    text = read_text(path)
    cell = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", text)
    if not cell:
        raise InputError(f"{path}: no cell {name}")
    memory = re.search(r"memory\s*\(\s*\)\s*\{(.*?)\}", text[cell.end():], re.S)
    if not memory:
        raise InputError(f"{path}: cell {name} has no memory group")
    fields = dict(re.findall(r"(\w+)\s*:\s*([\w.]+)\s*;", memory.group(1)))
    try:
        address_width = int(fields["address_width"])
        word_width = int(fields["word_width"])
    except (KeyError, ValueError):
        raise InputError(f"{path}: memory group of {name} lacks address_width or word_width")
    read_addresses = set(re.findall(r"memory_read\s*\(\s*\)\s*\{\s*address\s*:\s*(\w+)\s*;", text))
    write_groups = re.findall(r"memory_write\s*\(\s*\)\s*\{(.*?)\}", text, re.S)
    write_addresses = set()
    write_clocks = set()
    for group in write_groups:
        address = re.search(r"address\s*:\s*(\w+)", group)
        clock = re.search(r"clocked_on\s*:\s*\"?(\w+)\"?", group)
        if address:
            write_addresses.add(address.group(1))
        if clock:
            write_clocks.add(clock.group(1))
    if not read_addresses or not write_addresses:
        raise InputError(f"{path}: {name} has no memory_read or memory_write address")
    conditions = re.findall(r"operating_conditions\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    return {
        "address_width": address_width,
        "word_width": word_width,
        "read_addresses": sorted(read_addresses),
        "write_addresses": sorted(write_addresses),
        "write_clocks": sorted(write_clocks),
        "conditions": conditions,
    }


def port_kind(memory):
    reads = memory["read_addresses"]
    writes = memory["write_addresses"]
    if reads == writes and len(reads) == 1:
        return "1RW"
    return f"{len(reads)}R{len(writes)}W"


def build(platform):
    lef_dir = os.path.join(platform, "lef")
    lib_dir = os.path.join(platform, "lib", "NLDM")
    if not os.path.isdir(lef_dir) or not os.path.isdir(lib_dir):
        raise InputError(f"{platform}: no lef/ or lib/NLDM/ folder")
    shapes = []
    removed = []
    for lef_name in sorted(os.listdir(lef_dir)):
        if not lef_name.endswith(".lef"):
            continue
        for name, block in sorted(lef_blocks(os.path.join(lef_dir, lef_name)).items()):
            if name in WITHDRAWN:
                removed.append({"name": name, "reason": WITHDRAWN[name]})
                continue
            lib_name = name + ".lib"
            if not os.path.exists(os.path.join(lib_dir, lib_name)):
                raise InputError(f"macro {name} in {lef_name} has no Liberty file {lib_name}")
            memory = liberty_memory(os.path.join(lib_dir, lib_name), name)
            words = int(block["properties"].get("depth", 2 ** memory["address_width"]))
            bits = memory["word_width"]
            if "width" in block["properties"] and int(block["properties"]["width"]) != bits:
                raise InputError(f"{name}: LEF width {block['properties']['width']} differs from Liberty {bits}")
            shape = re.search(r"_(\d+)x(\d+)$", name)
            if shape and (int(shape.group(1)), int(shape.group(2))) != (words, bits):
                raise InputError(f"{name}: name differs from its views ({words} words of {bits} bits)")
            if words > 2 ** memory["address_width"]:
                raise InputError(f"{name}: {words} words need more than {memory['address_width']} address bits")
            signal_pins = {pin: data for pin, data in block["pins"].items() if data["use"] == "SIGNAL"}
            shapes.append({
                "name": name,
                "words": words,
                "bits": bits,
                "ports": port_kind(memory),
                "usable": bits <= MAX_BITS,
                "width_um": block["width_um"],
                "height_um": block["height_um"],
                "pin_layers": sorted({layer for data in signal_pins.values() for layer in data["layers"]}),
                "liberty_conditions": memory["conditions"],
                "lef": f"lef/{lef_name}",
                "lib": f"lib/NLDM/{lib_name}",
            })
    missing = set(WITHDRAWN) - {entry["name"] for entry in removed}
    if missing:
        raise InputError(f"withdrawn shapes not found in the platform: {', '.join(sorted(missing))}")
    if not shapes:
        raise InputError(f"{lef_dir}: no memory macros")
    return {
        "generated_by": f"{GENERATOR} build; edit the script, not this file",
        "platform": "asap7",
        "max_bits": MAX_BITS,
        "shapes": shapes,
        "removed": removed,
    }


def load_list(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the memory list {path}: {error}")
    if "shapes" not in data or "removed" not in data:
        raise InputError(f"{path}: not a memory list")
    return data


def strip_verilog_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def instances(path, names, any_memory=False):
    """Yield (line, macro, instance) for each instance of a named macro, and of any memory name if asked."""
    text = read_text(path)
    choices = [re.escape(name) for name in sorted(names)] + ([MEMORY_NAME] if any_memory else [])
    if not choices:
        return []
    name_pattern = "|".join(choices)
    found = []
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise InputError(f"{path}: COMPONENTS section not closed")
        start = text[:section.start(1)].count("\n") + 1
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)", section.group(1)):
            if re.fullmatch(name_pattern, match.group(2)):
                line = start + section.group(1)[:match.start()].count("\n")
                found.append((line, match.group(2), match.group(1)))
        return found
    clean = strip_verilog_comments(text)
    pattern = (r"(?<![\w$\\])(" + name_pattern + r")(?![\w$])\s*"
               r"(#\s*\(|(?:\\\S+|[A-Za-z_][\w$]*)(?=\s*(?:\[[^\]]*\]\s*)?\())")
    for match in re.finditer(pattern, clean):
        before = clean[:match.start()].rstrip()
        if before.endswith("module") or before.endswith("macromodule"):
            continue
        instance = match.group(2)
        line = clean[:match.start()].count("\n") + 1
        found.append((line, match.group(1), instance))
    return found


def modules(path):
    text = read_text(path)
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        return set()
    clean = strip_verilog_comments(text)
    return set(re.findall(r"\b(?:macro)?module\s+(?:(?:automatic|static)\s+)?([A-Za-z_][\w$]*)", clean))


def check(files, memory_list):
    listed = {shape["name"]: shape for shape in memory_list["shapes"]}
    withdrawn = {entry["name"] for entry in memory_list["removed"]}
    defined = set().union(*(modules(path) for path in files))
    faults = []
    used = {}
    for path in files:
        for line, macro, instance in instances(path, set(listed) | withdrawn, any_memory=True):
            where = f"{path}:{line}: {instance}"
            if macro in withdrawn:
                faults.append(f"{where} is a {macro}, a withdrawn shape")
            elif macro not in listed:
                if macro not in defined:
                    faults.append(f"{where} is a {macro}, not in the memory list")
            elif not listed[macro]["usable"]:
                faults.append(f"{where} is a {macro}, {listed[macro]['bits']} bits wide, over {memory_list['max_bits']}")
            else:
                used.setdefault(macro, 0)
                used[macro] += 1
    return faults, used


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build")
    build_parser.add_argument("--platform", default=None)
    build_parser.add_argument("-o", "--output", default="flow/memories.json")
    for name in ("check", "libs"):
        sub = commands.add_parser(name)
        sub.add_argument("--list", default="flow/memories.json")
        sub.add_argument("files", nargs="+")
        if name == "libs":
            sub.add_argument("--kind", choices=("lib", "lef"), default="lib")
    args = parser.parse_args()

    try:
        if args.command == "build":
            platform = args.platform
            if platform is None:
                if "FLOW_HOME" not in os.environ:
                    raise InputError("FLOW_HOME is not set and no --platform was given")
                platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
            memory_list = build(platform)
            with open(args.output, "w") as handle:
                json.dump(memory_list, handle, indent=2)
                handle.write("\n")
            usable = sum(shape["usable"] for shape in memory_list["shapes"])
            print(f"{args.output}: {len(memory_list['shapes'])} shapes listed, {usable} of at most "
                  f"{MAX_BITS} bits, removed {', '.join(e['name'] for e in memory_list['removed'])}")
            for shape in memory_list["shapes"]:
                print(f"  {shape['name']:22} {shape['words']:5} x {shape['bits']:3}  {shape['ports']:5}"
                      f"{'' if shape['usable'] else '  too wide'}")
            return 0

        memory_list = load_list(args.list)
        faults, used = check(args.files, memory_list)
        for fault in faults:
            print(f"FAIL {fault}", file=sys.stderr)
        if faults:
            return 1
        if args.command == "check":
            summary = ", ".join(f"{count} x {name}" for name, count in sorted(used.items())) or "no memory macros"
            print(f"PASS {summary}")
            return 0
        if "FLOW_HOME" not in os.environ:
            raise InputError("FLOW_HOME is not set")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        for shape in memory_list["shapes"]:
            if shape["name"] in used:
                print(os.path.join(platform, shape[args.kind]))
        return 0
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
