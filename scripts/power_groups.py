#!/usr/bin/env python3
"""Power of a sign-off run on its workload by group, from the run's own
table of instance power, so without the [power] macro_mw that the sign-off
command adds into its power figure.

The groups are those of the command's figures: memories, the clock network,
registers and other logic. The clock network is traced through the run's
final netlist from the ports that power/mode.sdc clocks, through every cell
and the kit's clock gates, up to register clock pins and macros. A top's
engines draw nothing in its own table, and each is counted at the whole
power of the engine's run when that run is named.
"""

import argparse
import os
import re
import sys
from pathlib import Path

from macro_power import FLOOR_MW, InputError, read_instances

# the kit's clock gates, through which the clock passes to GCLK
GATE = re.compile(r"^ICG")

GROUPS = ("memories", "clock", "registers", "logic")


def read_abstracts(platform):
    """Direction and use of each pin of each master, and the masters of class BLOCK."""
    paths = sorted((platform / "lef").glob("*.lef"))
    if not paths:
        raise InputError(f"{platform}/lef holds no abstract")
    pins = {}
    blocks = set()
    for path in paths:
        text = path.read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(name)
            pins[name] = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                pins[name][pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                            use.group(1) if use else "SIGNAL")
    return pins, blocks


def read_clock_ports(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    ports = re.findall(r"^create_clock\b.*\[get_ports\s+\{?([^}\]\s]+)\}?\]", text, re.M)
    if not ports:
        raise InputError(f"{path} clocks no port")
    return ports


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Master and pin connections of each instance of the netlist's one module."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    text = re.sub(r"//.*?$|/\*.*?\*/", "", text, flags=re.M | re.S)
    modules = re.findall(r"^\s*module\b(.*?)^\s*endmodule", text, re.M | re.S)
    if len(modules) != 1:
        raise InputError(f"{path} holds {len(modules)} modules, not one flat module")
    instances = {}
    for statement in modules[0].split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise InputError(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, body = found.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                connections[pin] = name_of(net.strip())
        instances[name_of(name)] = (master, connections)
    if not instances:
        raise InputError(f"{path} holds no instance")
    return instances


def clock_network(instances, pins, blocks, ports):
    """Instances through which a clock passes from the clocked ports."""
    loads = {}
    for name, (master, connections) in instances.items():
        if master in blocks:
            continue
        for pin, net in connections.items():
            if pin not in pins[master]:
                raise InputError(f"{name} connects a pin {pin}, which the abstract of {master} does not have")
            if pins[master][pin][0] == "INPUT":
                loads.setdefault(net, []).append((name, pin))
    network = set()
    pending = list(ports)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, connections = instances[name]
            clocked = any(use == "CLOCK" for _, use in pins[master].values())
            if clocked and not (GATE.match(master) and pins[master][pin][1] == "CLOCK"):
                continue
            network.add(name)
            pending += [net for pin, net in connections.items() if pins[master][pin][0] == "OUTPUT"]
    return network


def groups_of(run, table, platform):
    pins, blocks = read_abstracts(platform)
    instances = read_netlist(f"{run}/layout/final.v")
    ports = read_clock_ports(f"{run}/power/mode.sdc")
    rows = {instance: (cell, watts) for instance, cell, watts in read_instances(table)}

    engines = []
    for name, (master, _) in instances.items():
        if master == "ldpc_engine":
            engines.append(name)
            pins.setdefault(master, {})
            blocks.add(master)
        elif master not in pins:
            raise InputError(f"{name} is a {master}, which no abstract in {platform}/lef describes")
        if name not in rows:
            raise InputError(f"{table} lists no {name} of {run}/layout/final.v")
        if rows[name][0] != master:
            raise InputError(f"{name} is a {master} in the netlist and a {rows[name][0]} in {table}")
    for name, (cell, watts) in rows.items():
        if name not in instances and watts != 0.0:
            raise InputError(f"{table} gives {name} power, and the netlist of {run} does not hold it")
    for name in engines:
        if rows[name][1] != 0.0:
            raise InputError(f"{table} gives the engine {name} power of its own")

    network = clock_network(instances, pins, blocks, ports)
    totals = {group: [0, 0.0] for group in GROUPS}
    for name, (master, _) in instances.items():
        if master == "ldpc_engine":
            continue
        if master in blocks:
            if master not in FLOOR_MW:
                raise InputError(f"{name} is a {master}, a macro that is no memory of the design")
            group = "memories"
        elif name in network:
            group = "clock"
        elif any(use == "CLOCK" for _, use in pins[master].values()):
            group = "registers"
        else:
            group = "logic"
        totals[group][0] += 1
        totals[group][1] += rows[name][1]
    return totals, engines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", help="folder of a sign-off run with its power and layout")
    parser.add_argument("--engine", metavar="RUN", help="the engine's run, whose power each engine of a top draws")
    parser.add_argument("--table", help="table of instance power in place of the run's power/instances.tsv")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set, so the kit's abstracts cannot be found")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    table = args.table or f"{args.run}/power/instances.tsv"
    totals, engines = groups_of(args.run, table, platform)

    print(f"power of {args.run} on its workload from {table}, without macro_mw")
    print(f"  {'group':<10} {'instances':>9} {'mW':>10}")
    for group in GROUPS:
        count, watts = totals[group]
        print(f"  {group:<10} {count:>9} {1000 * watts:>10.3f}")
    own = sum(watts for _, watts in totals.values())
    print(f"  {'total':<10} {sum(count for count, _ in totals.values()):>9} {1000 * own:>10.3f}")

    if engines and not args.engine:
        print(f"  {len(engines)} engines not counted: name the engine's run with --engine")
    elif engines:
        engine_table = f"{args.engine}/power/instances.tsv"
        engine_watts = sum(watts for _, _, watts in read_instances(engine_table))
        print(f"  {'engines':<10} {len(engines):>9} {1000 * len(engines) * engine_watts:>10.3f}"
              f"  ({1000 * engine_watts:.3f} mW each from {engine_table})")
        print(f"  {'block':<10} {'':>9} {1000 * (own + len(engines) * engine_watts):>10.3f}")
    elif args.engine:
        raise InputError(f"{args.run} holds no engine, so --engine has nothing to count")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"error: {error}")
