#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist in the simulator."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import eco_patch

ROOT = Path(__file__).resolve().parent.parent

# cells that a chain may pass through, and the registers that must be on one
PASSING = re.compile(r"(BUF|HB|INV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTING = re.compile(r"INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"SDF[HL]\w*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")

# spare flops for metal-only changes, which stay off the chains
SPARE_FLOP = re.compile(r"spare_\w+_flop_\d+$")

# bits of each chain compared after its length
CHECKED_BITS = 128

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class InputError(Exception):
    pass


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def bracket_range(tokens, start):
    """[msb:lsb] or [bit] at tokens[start]; returns (msb, lsb, next index)."""
    close = tokens.index("]", start)
    inside = tokens[start + 1:close]
    if len(inside) == 3 and inside[1] == ":":
        return int(inside[0]), int(inside[2]), close + 1
    if len(inside) == 1:
        return int(inside[0]), int(inside[0]), close + 1
    raise InputError(f"cannot read the range {' '.join(tokens[start:close + 1])}")


def split_top(tokens, separator):
    """Splits a token list at separators outside brackets, braces and parentheses."""
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        module = None
        for statement in statements(tokens_of(text)):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                if "(" in statement:
                    names = statement[statement.index("(") + 1:-1]
                    module.ports = [name for name in names if name != ","]
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                index = 1
                msb = lsb = None
                if index < len(statement) and statement[index] == "[":
                    msb, lsb, index = bracket_range(statement, index)
                for name in statement[index:]:
                    if name == ",":
                        continue
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if head in ("input", "output", "inout"):
                        module.directions[name] = head
            elif head == "assign":
                left, right = split_top(statement[1:], "=")
                module.assigns.append((left, right))
            else:
                module.instances.append(read_instance(statement, path))
    return modules


def read_instance(statement, path):
    master = statement[0]
    index = 1
    if statement[index] == "#":
        depth = 0
        index += 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[index], 0)
            index += 1
            if depth == 0:
                break
    name = statement[index]
    body = statement[index + 2:-1]
    if statement[index + 1] != "(" or statement[-1] != ")":
        raise InputError(f"{path}: cannot read the instance statement {' '.join(statement[:6])} ...")
    connections = {}
    for part in split_top(body, ","):
        if not part:
            continue
        if part[0] != "." or part[2] != "(" or part[-1] != ")":
            raise InputError(f"{path}: instance {name} has a connection by position")
        connections[part[1]] = part[3:-1]
    return master, name, connections


def expression_bits(tokens, module):
    """The bits of an expression, most significant first, as names or constants."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        for part in split_top(tokens[1:-1], ","):
            bits += expression_bits(part, module)
        return bits
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", tokens[0])
    if match:
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "").lower()
        if match.group(2).lower() == "b":
            value = digits.rjust(width, "0")[-width:]
        elif "x" in digits or "z" in digits:
            value = digits[0] * width
        else:
            value = format(int(digits, 16 if match.group(2).lower() == "h" else 10), f"0{width}b")[-width:]
        return [f"1'b{bit}" for bit in value]
    name = tokens[0]
    if len(tokens) > 1 and tokens[1] == "[":
        msb, lsb, _ = bracket_range(tokens, 1)
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    return expression_bits([port], module)


# flattening

class Netlist:
    """The leaf cells of a design, with its nets joined across the hierarchy."""

    def __init__(self, modules, top):
        if top not in modules:
            raise InputError(f"no module {top} in the netlists")
        self.modules = modules
        self.parent = {}
        self.cells = {}
        self.raw_names = {}
        self.add(modules[top], "")
        self.top = modules[top]

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay the root of their group
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def node(self, prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def add(self, module, prefix):
        for left, right in module.assigns:
            left_bits = expression_bits(left, module)
            right_bits = expression_bits(right, module)
            if len(left_bits) != len(right_bits):
                raise InputError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.join(self.node(prefix, a), self.node(prefix, b))
        for master, name, connections in module.instances:
            path = prefix + name.lstrip("\\")
            if master in self.modules:
                inner = self.modules[master]
                for pin, expression in connections.items():
                    outer_bits = expression_bits(expression, module)
                    inner_bits = port_bits(inner, pin)
                    if len(outer_bits) != len(inner_bits):
                        raise InputError(f"{path}: {len(outer_bits)} bits on port {pin} of {len(inner_bits)}")
                    for a, b in zip(outer_bits, inner_bits):
                        self.join(self.node(prefix, a), path + "/" + b)
                self.add(inner, path + "/")
            else:
                self.cells[path] = (master, {pin: [self.node(prefix, bit) for bit in expression_bits(expression, module)]
                                             for pin, expression in connections.items()})
                self.raw_names[path] = (prefix, name)

    def loads(self, outputs):
        """Each net's passing-cell and scan inputs, and the cells' output nets."""
        loads = {}
        output_net = {}
        for path, (master, pins) in self.cells.items():
            if not (PASSING.match(master) or SCAN_FLOP.match(master)):
                continue
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if pin in outputs.get(master, ()):
                    output_net[path] = (pin, net)
                elif PASSING.match(master) or pin == "SI":
                    loads.setdefault(net, []).append((path, pin))
        return loads, output_net


def cell_outputs(model_text):
    outputs = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", model_text, re.M | re.S):
        names = re.findall(r"^\s*output\s+([^;]+);", match.group(3), re.M)
        outputs[match.group(1)] = {name.strip() for line in names for name in line.split(",")}
    return outputs


def trace_chains(netlist, outputs, chains):
    """Follows each scan input port through scan flops and buffers to a scan output port."""
    loads, output_net = netlist.loads(outputs)
    port_of = {}
    for index in range(chains):
        port_of[netlist.find(f"scan_out[{index}]")] = f"scan_out[{index}]"
    results = []
    for index in range(chains):
        net = netlist.find(f"scan_in[{index}]")
        inverted = 0
        flops = []
        end = None
        fault = None
        seen = set()
        while fault is None and end is None:
            reached = []
            frontier = [(net, inverted)]
            visited = set()
            while frontier:
                current, parity = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current in port_of:
                    reached.append(("port", port_of[current], parity))
                for path, pin in loads.get(current, []):
                    master = netlist.cells[path][0]
                    if SCAN_FLOP.match(master):
                        reached.append(("flop", path, parity))
                    elif path in output_net:
                        frontier.append((output_net[path][1], parity ^ bool(INVERTING.match(master))))
            if len(reached) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                names = ", ".join(name for _, name, _ in reached[:3]) or "nothing"
                fault = f"after {where} the chain reaches {names}"
                break
            kind, name, inverted = reached[0]
            if kind == "port":
                end = name
                break
            if name in seen:
                fault = f"the chain loops at {name}"
                break
            seen.add(name)
            flops.append(name)
            if name not in output_net:
                fault = f"{name} drives nothing"
                break
            pin, net = output_net[name]
            inverted ^= pin == "QN"
        results.append({"index": index, "flops": flops, "inverted": int(inverted), "end": end, "fault": fault})
    return results


# simulation

def write_cell_models(path):
    """The kit's cell models, renamed for each threshold flavour, in one file."""
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(glob.glob(str(folder / "asap7sc7p5t_*_RVT_TT_*.v"))) + [str(folder / "empty.v")]
    if len(files) < 6:
        raise InputError(f"{folder}: cell models missing")
    text = "".join(Path(name).read_text() + "\n" for name in files)
    flavours = [text] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for flavour in ("L", "SL")]
    Path(path).write_text("\n".join(flavours))
    return "\n".join(flavours)


def write_harness(path, top, chains, cycles, clocks, seed):
    connections = []
    for port in top.ports:
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif top.directions.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    ports = ",\n    ".join(connections)
    Path(path).write_text(f"""// written by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  {top.name} dut (
    {ports}
  );

  // every clock at the 10 ns shift period
  always #5 clock = ~clock;

  // scan_out is sampled and scan_in changes 3 ns before each rising edge
  initial begin
    int length;
    int errors;
    logic inverted;
    void'($urandom({seed}));
    for (int cycle = 0; cycle < CYCLES; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = 1'($urandom_range(1));
    #2;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      #10;
    end

    // the flops start unknown, so the first known bit gives the length
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      errors = 0;
      inverted = 1'b0;
      for (int cycle = CYCLES - 1; cycle >= 0; cycle--)
        if ($isunknown(observed[cycle][chain]))
          break;
        else
          length = cycle;
      for (int cycle = 0; length > 0 && cycle < length; cycle++)
        if (!$isunknown(observed[cycle][chain]))
          errors++;
      if (length >= 0) begin
        inverted = observed[length][chain] ^ pattern[0][chain];
        for (int cycle = length; cycle < CYCLES; cycle++)
          if (observed[cycle][chain] !== (pattern[cycle - length][chain] ^ inverted))
            errors++;
      end
      $display("CHAIN %0d length %0d inverted %0d errors %0d", chain, length, inverted, errors);
    end
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
""")


def tie_pin(netlist, flop, pin, paths, work):
    """A copy of the netlist file that holds a flop, with one input of that flop tied low."""
    raw = netlist.raw_names[flop][1]
    pattern = re.compile(re.escape(raw) + r"(\s|\()")
    for index, path in enumerate(paths):
        text = Path(path).read_text()
        match = pattern.search(text)
        if not match:
            continue
        end = text.index(";", match.end())
        statement = text[match.start():end]
        changed = re.sub(r"\." + pin + r"\s*\((.*?)\)", f".{pin}(1'b0)", statement, count=1, flags=re.S)
        if changed == statement:
            raise InputError(f"{flop} has no {pin} connection in {path}")
        copy = Path(work) / f"tied_{Path(path).name}"
        copy.write_text(text[:match.start()] + changed + text[end:])
        print(f"  bad input: {pin} of {flop} tied low in {copy}")
        return paths[:index] + [str(copy)] + paths[index + 1:]
    raise InputError(f"{flop} not found in {', '.join(paths)}")


def splice_spare(netlist, flop, paths, work, used=()):
    """A copy of the netlist file that holds a flop, with a spare flop put in the chain ahead of it."""
    prefix, raw = netlist.raw_names[flop]
    spares = sorted(path for path in netlist.cells if path.startswith(prefix) and SPARE_FLOP.match(path.rsplit("/", 1)[-1])
                    and path not in used)
    if not spares:
        raise InputError(f"no spare flop beside {flop}")
    spare = netlist.raw_names[spares[0]][1]
    for index, path in enumerate(paths):
        text = Path(path).read_text()
        edits = []
        for name in (raw, spare):
            match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
            if match:
                edits.append((match.start(), text.index(";", match.end())))
        if not edits:
            continue
        if len(edits) != 2:
            raise InputError(f"{flop} and {spares[0]} are not in one file")
        (flop_start, flop_end), (spare_start, spare_end) = edits
        statement = text[flop_start:flop_end]
        scan_in = re.search(r"\.SI\s*\((.*?)\)", statement, re.S)
        spare_statement = text[spare_start:spare_end]
        if not scan_in or ".SI(" not in spare_statement.replace(" ", ""):
            raise InputError(f"{flop} or {spares[0]} has no SI connection")
        spliced = re.sub(r"\.SI\s*\((.*?)\)", f".SI({scan_in.group(1)}),\n    .QN(spare_splice)", spare_statement, count=1, flags=re.S)
        statement = statement[:scan_in.start()] + ".SI(spare_splice)" + statement[scan_in.end():]
        pieces = sorted([(flop_start, flop_end, statement), (spare_start, spare_end, spliced)])
        changed = text[:pieces[0][0]] + pieces[0][2] + text[pieces[0][1]:pieces[1][0]] + pieces[1][2] + text[pieces[1][1]:]
        changed = re.sub(r"(\n\s*wire\s)", r"\n  wire spare_splice;\1", changed, count=1)
        copy = Path(work) / f"spliced_{Path(path).name}"
        copy.write_text(changed)
        print(f"  bad input: {spares[0]} put in the chain ahead of {flop} in {copy}")
        return paths[:index] + [str(copy)] + paths[index + 1:]
    raise InputError(f"{flop} not found in {', '.join(paths)}")


def scan_source(netlist, outputs, cell):
    """The register that feeds a cell through buffers and inverters."""
    drivers = None
    seen = set()
    while cell in netlist.cells and PASSING.match(netlist.cells[cell][0]) and cell not in seen:
        seen.add(cell)
        if drivers is None:
            drivers = {}
            for path, (master, pins) in netlist.cells.items():
                for pin, bits in pins.items():
                    if pin in outputs.get(master, ()) and len(bits) == 1:
                        drivers[netlist.find(bits[0])] = path
        master, pins = netlist.cells[cell]
        inputs = [bits for pin, bits in pins.items() if pin not in outputs.get(master, ()) and len(bits) == 1]
        if len(inputs) != 1:
            break
        cell = drivers.get(netlist.find(inputs[0][0]), cell)
    return cell


def check_patch(netlist, outputs, patch, traced):
    """Every tap and connection of the patch in the netlist, and the chain place of its spare flops."""
    faults = []
    notes = []

    # connections
    def pin_net(cell, pin):
        if cell not in netlist.cells:
            return None, f"the patch names {cell}, which the netlist lacks"
        bits = netlist.cells[cell][1].get(pin)
        if not bits:
            return None, f"{cell}/{pin} is not connected"
        if len(bits) != 1:
            return None, f"{cell}/{pin} is a bus"
        return bits[0], None

    def on_net(cell, pin, net):
        bit, problem = pin_net(cell, pin)
        if problem:
            return problem
        if netlist.find(bit) not in (netlist.find(net), netlist.find("\\" + net)):
            return f"{cell}/{pin} is on {bit}, not on {net} as the patch says"
        return None

    pins = [(cell, pin, net) for net, (cell, pin) in patch.taps.items()] + patch.connects
    wrong = [on_net(cell, pin, net) for cell, pin, net in pins]
    wrong = [problem for problem in wrong if problem]
    if wrong:
        faults.append(f"{len(wrong)} connections of the patch are not in the netlist: {wrong[0]}")
        notes.extend(f"  {problem}" for problem in wrong[1:10])
    else:
        notes.append(f"all {len(patch.taps)} taps and {len(patch.connects)} connections of the patch are in the netlist")

    # chain places of the spare flops
    place = {}
    for chain in traced:
        names = [f"scan_in[{chain['index']}]"] + chain["flops"] + [chain["end"] or "no port"]
        for index, flop in enumerate(chain["flops"], 1):
            place[flop] = (chain["index"], names[index - 1], names[index + 1])
    for spare in patch.spares():
        if spare not in netlist.cells or not SCAN_FLOP.match(netlist.cells[spare][0]):
            continue
        master = netlist.cells[spare][0]
        pins = patch.pins(spare)
        if "SI" not in pins:
            if spare in place:
                faults.append(f"spare flop {spare} is on chain {place[spare][0]}, where the patch does not put it")
            continue
        scan_net = pins["SI"]
        if scan_net in patch.taps:
            before = patch.taps[scan_net][0]
        else:
            sources = [cell for cell, pin in patch.terminals(scan_net)
                       if cell in netlist.cells and pin in outputs.get(netlist.cells[cell][0], ())]
            before = sources[0] if sources else None
        before = scan_source(netlist, outputs, before) if before else "nothing"
        driven = {net for pin, net in pins.items() if pin in outputs.get(master, ())}
        after = sorted(cell for cell, pin, net in patch.connects if pin == "SI" and net in driven)
        if spare not in place:
            faults.append(f"spare flop {spare} is on no chain, but the patch puts it after {before}")
            continue
        chain, previous, following = place[spare]
        notes.append(f"{spare} on chain {chain} after {previous} and before {following}")
        if previous != before:
            faults.append(f"spare flop {spare} is on chain {chain} after {previous}, not after {before} as the patch puts it")
        if after and following not in after:
            faults.append(f"spare flop {spare} is on chain {chain} before {following}, not before {after[0]} as the patch puts it")
    return faults, notes


def run(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = write_cell_models(work / "cells.v")
    outputs = cell_outputs(models)
    netlists = [str(Path(path)) for path in args.netlists]
    for path in netlists:
        if not Path(path).is_file():
            raise InputError(f"{path} does not exist")

    netlist = Netlist(read_modules(netlists), args.top)
    if "scan_in" not in netlist.top.ranges or "scan_out" not in netlist.top.ranges:
        raise InputError(f"{args.top} has no scan_in and scan_out buses")
    chains = netlist.top.ranges["scan_in"][0] + 1
    if args.tie:
        fields = args.tie.split(":")
        if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            flop = trace_chains(netlist, outputs, chains)[int(fields[0])]["flops"][int(fields[1])]
        else:
            flop, _, _ = args.tie.rpartition(":")
            if flop not in netlist.raw_names:
                raise InputError(f"no instance {flop} to tie")
        netlists = tie_pin(netlist, flop, fields[-1], netlists, work)
        netlist = Netlist(read_modules(netlists), args.top)
    patch = eco_patch.read_patch(args.eco) if args.eco else None
    used = set(patch.spares()) if patch else set()
    if args.splice_spare:
        chain, position = args.splice_spare.split(":")
        flops = trace_chains(netlist, outputs, chains)[int(chain)]["flops"]
        netlists = splice_spare(netlist, flops[int(position)], netlists, work, used)
        netlist = Netlist(read_modules(netlists), args.top)
    traced = trace_chains(netlist, outputs, chains)

    faults = []
    registers = {path for path, (master, _) in netlist.cells.items() if REGISTER.match(master)}
    unknown = sorted({master for master, _ in netlist.cells.values()} - set(outputs)
                     - {"fakeram_256x64", "fakeregfile_64x64"})
    if unknown:
        raise InputError(f"no simulation model for {', '.join(unknown)}")
    on_chains = [flop for chain in traced for flop in chain["flops"]]
    spares = {path for path in registers if SPARE_FLOP.match(path.rsplit("/", 1)[-1])}
    chained_spares = spares & set(on_chains)
    if patch:
        patch_faults, patch_notes = check_patch(netlist, outputs, patch, traced)
        faults += patch_faults
        chained_spares -= used
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops are on a chain, such as {sorted(chained_spares)[0]}")
    off_chains = registers - spares - set(on_chains)
    if off_chains:
        faults.append(f"{len(off_chains)} registers are on no chain, such as {sorted(off_chains)[0]}")
    for chain in traced:
        if chain["fault"]:
            faults.append(f"chain {chain['index']}: {chain['fault']}")
        elif chain["end"] != f"scan_out[{chain['index']}]":
            faults.append(f"chain {chain['index']} ends at {chain['end']}")
        if len(chain["flops"]) > args.max_length:
            faults.append(f"chain {chain['index']} holds {len(chain['flops'])} flops, over {args.max_length}")
    print(f"  {args.top}: {len(registers)} registers, {len(on_chains)} on {chains} traced chains, "
          f"{len(spares)} spare flops")
    spares_off = sorted(spares - chained_spares)
    print(f"  spare flops off the chains: {', '.join([str(len(spares_off))] + spares_off)}")
    if patch:
        print(f"  patch {args.eco}: {len(used)} spares used, {', '.join(sorted(used))}")
        for note in patch_notes:
            print(f"  {note}")

    # simulation
    cycles = max([len(chain["flops"]) for chain in traced] + [0]) + CHECKED_BITS
    write_harness(work / "scan_shift_tb.sv", netlist.top, chains, cycles, args.clocks.split(","), args.seed)
    files = [str(work / "cells.v")] + [str(ROOT / "models" / name) for name in ("fakeram_256x64.v", "fakeregfile_64x64.v")]
    files += [str(Path(path).resolve()) for path in netlists] + [str(work / "scan_shift_tb.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")
    command = shlex.split(args.simulator.format(files=work / "files.f", top="scan_shift_tb"))
    log = work / "simulation.log"
    try:
        with open(log, "w") as handle:
            finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise InputError(f"the simulation took over {args.timeout} s; see {log}")
    except OSError as error:
        raise InputError(f"cannot start the simulator: {error}")
    text = log.read_text()
    if finished.returncode != 0 or not re.search(r"^SHIFT DONE \d+ cycles", text, re.M):
        raise InputError(f"the simulation ended with code {finished.returncode} and no result; see {log}")

    measured = {int(m.group(1)): (int(m.group(2)), int(m.group(3)), int(m.group(4)))
                for m in re.finditer(r"^CHAIN (\d+) length (-?\d+) inverted (\d) errors (\d+)", text, re.M)}
    for chain in traced:
        index = chain["index"]
        if index not in measured:
            raise InputError(f"no result for chain {index} in {log}")
        length, inverted, errors = measured[index]
        expected = len(chain["flops"])
        print(f"  chain {index:2}: {expected:4} flops{', inverting' if chain['inverted'] else ''}; "
              f"simulated length {length}, {'inverting' if inverted else 'in phase'}, {errors} wrong bits")
        if chain["fault"] or chain["end"] is None:
            if errors == 0 and length >= 0:
                faults.append(f"chain {index} shifts {length} cycles, but the netlist holds no whole chain")
            else:
                faults.append(f"chain {index} does not shift: length {length}, {errors} wrong bits")
            continue
        if length != expected:
            faults.append(f"chain {index} shifts in {length} cycles, not its {expected} flops")
        if errors:
            faults.append(f"chain {index} gives {errors} wrong bits")
        if length == expected and inverted != chain["inverted"]:
            faults.append(f"chain {index} {'inverts' if inverted else 'keeps'} the data, which its cells do not")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist of the top module, then of each block in it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="clock ports, separated by commas")
    parser.add_argument("--simulator", default=os.environ.get("SIM_NETLIST_RUN"),
                        help="command with {files} and {top}; default $SIM_NETLIST_RUN")
    parser.add_argument("--work", required=True, help="folder for the models, the harness and the log")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--tie", help="CHAIN:POSITION:PIN or INSTANCE:PIN, a bad input: that flop's pin (SI or SE) tied low in a copy")
    parser.add_argument("--splice-spare", help="CHAIN:POSITION, a bad input: a spare flop put in the chain ahead of that flop in a copy")
    parser.add_argument("--eco", help="netlist patch of a metal-only change, whose spares may be connected and chained as it says")
    args = parser.parse_args()
    try:
        if not args.simulator:
            raise InputError("no simulator command: give --simulator or set SIM_NETLIST_RUN")
        faults = run(args)
    except (InputError, eco_patch.PatchError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        print(f"SCAN SHIFT FAIL {' '.join(args.netlists)}")
        return 2
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"SCAN SHIFT {'FAIL' if faults else 'PASS'} {' '.join(args.netlists)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
