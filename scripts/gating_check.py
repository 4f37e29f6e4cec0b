#!/usr/bin/env python3
"""Counts the rising edges of every memory clock pin on the workload against
the wrapper's enable, the macro's accesses and the accesses that the
specification gives the macro, and those of the engine's pipeline clock gates
against the cycles in which the specification opens them, and gives each
group's share of cycles with an edge."""

import argparse
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

MODELS = ["models/fakeram_256x64.v", "models/fakeregfile_64x64.v",
          "models/ICGx1_ASAP7_75t_R.v", "models/ICGx5_ASAP7_75t_R.v"]
HARNESS = "tests/gating_check_tb.sv"
REFERENCE = "gating_reference"

# name, pattern, pins in each engine, pins at the top, kind
GROUPS = [
    ("engine received RAM clk", r"u_engine[0-3]\.u_banks\.g_bank\[[0-4]\]\.u_received\.clk_monitor", 5, 0, "macro"),
    ("engine decision RAM clk", r"u_engine[0-3]\.u_banks\.g_bank\[[0-4]\]\.u_decision\.clk_monitor", 5, 0, "macro"),
    ("engine syndrome RF rclk", r"u_engine[0-3]\.u_column\.g_layer\[[0-3]\]\.u_syndrome\.rclk_monitor", 4, 0, "macro"),
    ("engine syndrome RF wclk", r"u_engine[0-3]\.u_column\.g_layer\[[0-3]\]\.u_syndrome\.wclk_monitor", 4, 0, "macro"),
    ("top staging RAM clk", r"u_dispatcher\.g_staging\[[0-4]\]\.u_ram\.clk_monitor", 0, 5, "macro"),
    ("top output RAM clk", r"u_collector\.g_output\[[0-3]\]\.u_ram\.clk_monitor", 0, 4, "macro"),
    ("engine front gate GCLK", r"u_engine[0-3]\.u_gate_front\.gclk_monitor", 1, 0, "register"),
    ("engine back gate GCLK", r"u_engine[0-3]\.u_gate_back\.gclk_monitor", 1, 0, "register"),
    ("engine metric gate GCLK", r"u_engine[0-3]\.u_gate_metric\.gclk_monitor", 1, 0, "register"),
    ("engine count gate GCLK", r"u_engine[0-3]\.u_gate_count\.gclk_monitor", 1, 0, "register"),
    ("engine config gate GCLK", r"u_engine[0-3]\.u_gate_config\.gclk_monitor", 1, 0, "register"),
]

COUNTS = ["cycles", "enabled", "accesses", "specified", "edges"]
WINDOW = ["steady_cycles", "steady_enabled", "steady_edges"]
FAULTS = {
    "lost": "accesses without a clock edge",
    "spurious": "clock edges without the enable",
    "closed": "enabled cycles without a clock edge",
    "unused": "clock edges without an access",
    "stray": "clock edges outside the clock's high phase",
    "unknown": "cycles with an unknown enable, access, specified access or pin",
    "extra": "clock edges in cycles without a specified access",
    "missed": "specified accesses without a clock edge",
}

# a register gate has no access, so its monitor counts no lost or unused edge
GATE_FAULTS = {
    "spurious": FAULTS["spurious"],
    "closed": FAULTS["closed"],
    "stray": FAULTS["stray"],
    "unknown": "cycles with an unknown enable, specified opening or pin",
    "extra": "clock edges in cycles in which the specification shuts the gate",
    "missed": "cycles in which the specification opens the gate without a clock edge",
}
PIN_LINE = re.compile(r"^GATING (\S+) (macro|register) cycles (\d+) enabled (\d+) accesses (\d+) specified (\d+) edges (\d+) "
                      r"steady (\d+) (\d+) (\d+)"
                      + "".join(rf" {name} (\d+) (-?\d+)" for name in FAULTS) + r"\s*$")


class InputError(Exception):
    pass


def prepare_source(source, patches, work):
    try:
        design = json.loads((source / "design.json").read_text())
        files = design["files"] + design["bench"]["files"]
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise InputError(f"cannot read the files and core clock of {source / 'design.json'}: {error}")
    paths = [(ROOT / name).resolve() for name in files]
    if not patches:
        return paths, period

    # patched copy of the source folder
    copy = work / "source"
    if copy.exists():
        shutil.rmtree(copy)
    for folder in ("rtl", "tb"):
        shutil.copytree(source / folder, copy / folder)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(copy), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            raise InputError(f"{patch} does not apply exactly to {source}:\n{result.stdout}{result.stderr}")
        print(f"  applied {patch}")
    moved = []
    for path in paths:
        try:
            moved.append(copy / path.relative_to(source.resolve()))
        except ValueError:
            moved.append(path)
    return moved, period


def run(args, work):
    source = Path(args.source)
    paths, period = prepare_source(source, [Path(patch) for patch in args.patch], work)
    paths += [ROOT / name for name in MODELS] + [ROOT / HARNESS]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise InputError(f"missing {', '.join(missing)}")
    (work / "files.f").write_text("".join(f"{path}\n" for path in paths))

    # the bench reads its vectors from tests/cases under the run folder
    cases = work / "tests" / "cases"
    cases.parent.mkdir(exist_ok=True)
    if cases.is_symlink() or cases.exists():
        cases.unlink()
    cases.symlink_to(ROOT / "tests" / "cases")

    # the bench allows 40 us for its own 24 codewords
    watchdog = 40 * math.ceil(args.codewords / 24)
    command = shlex.split(args.simulator.format(files=work / "files.f", top="gating_check_tb"))
    command += ["+test=workload", f"+codewords={args.codewords}", f"+period_ns={period}", f"+watchdog_us={watchdog}"]
    log = work / "simulation.log"
    try:
        with open(log, "w") as handle:
            finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise InputError(f"the simulation took over {args.timeout} s; see {log}")
    except OSError as error:
        raise InputError(f"cannot start the simulator: {error}")
    return log.read_text(), finished.returncode, period, log


def parse(text, log):
    pins = {}
    for line in text.splitlines():
        if not line.startswith("GATING "):
            continue
        match = PIN_LINE.match(line)
        if not match:
            raise InputError(f"cannot read the monitor line '{line}' in {log}")
        values = [int(value) for value in match.groups()[2:]]
        counted = len(COUNTS + WINDOW)
        record = dict(zip(COUNTS + WINDOW, values[:counted]))
        record["kind"] = match.group(2)
        for index, name in enumerate(FAULTS):
            record[name] = values[counted + 2 * index]
            record[f"first_{name}"] = values[counted + 1 + 2 * index]
        # monitors sit in each level's reference module, named after the wrappers
        path = match.group(1).split(".dut.", 1)[-1].replace(f".{REFERENCE}.", ".")
        if path in pins:
            raise InputError(f"two monitor lines for {path} in {log}")
        pins[path] = record
    return pins


def share(part, whole):
    return f"{part / whole:.3f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/ldpc_top_1200_lp/source",
                        help="folder with the gated RTL, its bench and design.json")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RTL_RUN"),
                        help="command with {files} and {top}; default $SIM_RTL_RUN")
    parser.add_argument("--work", required=True, help="folder for the file list, a patched copy and the log")
    parser.add_argument("--patch", action="append", default=[], help="applied to a copy of the source folder, in order")
    parser.add_argument("--codewords", type=int, default=384, help="workload length")
    parser.add_argument("--engines", type=int, default=4, choices=range(1, 5), help="engines in the top")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    print(f"gating check of {args.source}{''.join(f' with {patch}' for patch in args.patch)}, "
          f"workload of {args.codewords} codewords")
    try:
        if not args.simulator:
            raise InputError("no simulator command: give --simulator or set SIM_RTL_RUN")
        if args.codewords < 2 * args.engines:
            raise InputError("the workload needs at least two codewords an engine")
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        text, code, period, log = run(args, work)
        pins = parse(text, log)
        if not pins:
            raise InputError(f"the simulation ended with code {code} and no monitor counts; see {log}")
    except InputError as error:
        print(f"ERROR {error}")
        print("GATING CHECK FAIL")
        return 2

    failures = []
    bench = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    delivered = re.search(r"^(\d+ codewords delivered in \S+ us), (\d+) errors", text, re.M)
    interval = re.search(r"^FIGURE codeword_interval_cycles (\S+)", text, re.M)
    print(f"  bench: {bench.group(0) if bench else 'no verdict'}"
          f"{', ' + delivered.group(1) if delivered else ''} at {period} ns"
          f"{', codeword interval ' + interval.group(1) + ' cycles' if interval else ''}")
    if not bench or bench.group(1) != "PASS":
        failures.append(f"the workload bench did not pass; see {log}")
    if code != 0:
        failures.append(f"the simulator exited with code {code}; see {log}")

    # pins by group
    grouped = {name: [] for name, *_ in GROUPS}
    for path in sorted(pins):
        kinds = [(name, kind) for name, pattern, *_, kind in GROUPS if re.search(rf"(^|\.){pattern}$", path)]
        if len(kinds) != 1:
            failures.append(f"the monitor {path} is of no group")
            continue
        name, kind = kinds[0]
        if pins[path]["kind"] != kind:
            failures.append(f"the monitor {path} reports a {pins[path]['kind']} pin in the {kind} group {name}")
            continue
        grouped[name].append(path)

    cycles = next(iter(pins.values()))["cycles"]
    steady = next(iter(pins.values()))["steady_cycles"]
    print(f"  {cycles} core cycles after the reset, of which {steady} in the bench's throughput window")
    print(f"  {'group':<24} {'pins':>4} {'specified':>9} {'accessed':>9} {'enabled':>8} {'edges':>7} {'window':>7}")
    for name, _, engine_pins, top_pins, kind in GROUPS:
        macro = kind == "macro"
        unit = "pins" if macro else "gates"
        expected = engine_pins * args.engines + top_pins
        members = [pins[path] for path in grouped[name]]
        total = {key: sum(pin[key] for pin in members) for key in COUNTS + WINDOW}
        accessed = share(total["accesses"], total["cycles"]) if macro else "-"
        print(f"  {name:<24} {len(members):>4} {share(total['specified'], total['cycles']):>9} {accessed:>9} "
              f"{share(total['enabled'], total['cycles']):>8} {share(total['edges'], total['cycles']):>7} "
              f"{share(total['steady_edges'], total['steady_cycles']):>7}")
        if len(members) != expected:
            failures.append(f"{name}: {len(members)} {unit} monitored, {expected} expected")
        if macro:
            idle = [path for path, pin in zip(grouped[name], members) if pin["accesses"] == 0 or pin["specified"] == 0]
            if idle:
                failures.append(f"{name}: {len(idle)} pins have no access in the run, such as {idle[0]}")
        else:
            idle = [path for path, pin in zip(grouped[name], members) if pin["specified"] == 0]
            if idle:
                failures.append(f"{name}: {len(idle)} gates are never opened by the specification in the run, "
                                f"such as {idle[0]}")
            counted = [path for path, pin in zip(grouped[name], members)
                       if pin["accesses"] or pin["lost"] or pin["unused"]]
            if counted:
                failures.append(f"{name}: the monitor of {counted[0]} counts accesses of a register gate")
        for fault, words in (FAULTS if macro else GATE_FAULTS).items():
            faulty = [(path, pin) for path, pin in zip(grouped[name], members) if pin[fault]]
            if faulty:
                path, pin = faulty[0]
                failures.append(f"{name}: {words} on {len(faulty)} of {len(members)} {unit}, "
                                f"{pin[fault]} at {path.rsplit('.', 1)[0]} from cycle {pin['first_' + fault]}")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"GATING CHECK {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
