#!/usr/bin/env python3
"""Static drop shares of the engine and the top.

The top's levels check accepts the engine run that its configuration names
if that run passed. This check also requires that the run is one of the
same release's engine configuration, on its design file as it is now and
at the core clock period of the top's design file, that it judged the
engine's drop against the share of that release's engine limits file, and
that the two shares fit in the rail's whole budget.

Exits 1 on any failure and on input that cannot be read.
"""

import argparse
import hashlib
import json
import math
import re
import sys
import tomllib

# static drop of a rail, the engine and the top together, in % of the supply
TOTAL_PCT = 3.0


class InputError(Exception):
    pass


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")


def limits_share(path):
    """ir_drop_pct of a limits file, or None if it sets none."""
    limits = load_toml(path).get("limits", {})
    if "ir_drop_pct" not in limits:
        return None
    share = limits["ir_drop_pct"]
    if isinstance(share, bool) or not isinstance(share, (int, float)) or not 0 < share <= TOTAL_PCT:
        raise InputError(f"{path}: ir_drop_pct is {share!r}, not a share of the {TOTAL_PCT:g}% budget")
    return float(share)


def config_share(path):
    """The share that a configuration takes from the one file among its includes that sets it."""
    config = load_toml(path)
    found = []
    for included in config.get("include", []):
        share = limits_share(included)
        if share is not None:
            found.append((included, share))
    if "ir_drop_pct" in config.get("limits", {}):
        found.append((path, limits_share(path)))
    if len(found) != 1:
        raise InputError(f"{path} and its includes set ir_drop_pct {len(found)} times, not once")
    return config, found[0]


def engine_macro(config, path):
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == "ldpc_engine"]
    if len(macros) != 1:
        raise InputError(f"{path} has {len(macros)} ldpc_engine macros, not one")
    if "report" not in macros[0]:
        raise InputError(f"{path}: the ldpc_engine macro names no report, so the levels check reads no engine run")
    return macros[0]["report"]


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    except ValueError as error:
        raise InputError(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("name"), str):
        raise InputError(f"{path} is not a sign-off report with the run's name")
    return report


def judged_limits(report, path):
    """Status and limit of each drop item of the report's ir check."""
    try:
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError) as error:
        raise InputError(f"{path} is not a sign-off report with an ir check: {error!r}")
    judged = []
    for item in items:
        if not str(item.get("name", "")).startswith("drop/"):
            continue
        found = re.search(r"\(at most ([0-9.]+)\)", str(item.get("text", "")))
        if not found:
            raise InputError(f"{path}: the ir item {item.get('name')} gives no limit: {item.get('text')!r}")
        judged.append((item["name"], item.get("status"), float(found.group(1))))
    if not judged:
        raise InputError(f"{path}: the ir check holds no drop item")
    return judged


def run_period(report):
    """The core_clk period that the run's bench item clock/core_clk gives, or None."""
    bench = report.get("checks", {}).get("bench", {})
    items = bench.get("items", []) if isinstance(bench, dict) else []
    for item in items:
        if isinstance(item, dict) and item.get("name") == "clock/core_clk":
            found = re.search(r"\bperiod_ns is ([0-9.]+)", str(item.get("text", "")))
            return float(found.group(1)) if found else None
    return None


def design_period(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        clocks = [clock for clock in design["clocks"] if clock.get("port") == "core_clk"]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise InputError(f"{path} is not a design file with clocks: {error!r}")
    if len(clocks) != 1:
        raise InputError(f"{path} has {len(clocks)} core_clk clocks, not one")
    period = clocks[0].get("period_ns")
    if isinstance(period, bool) or not isinstance(period, (int, float)) or period <= 0:
        raise InputError(f"{path}: core_clk period_ns is {period!r}")
    return float(period)


def design_file(config, path):
    if not isinstance(config.get("design"), str):
        raise InputError(f"{path} names no design file")
    return config["design"]


def sha256(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def check(args):
    top, (top_file, top_share) = config_share(args.top_config)
    named = engine_macro(top, args.top_config)
    top_design = design_file(top, args.top_config)
    top_period = design_period(top_design)
    engine, (engine_file, engine_share) = config_share(args.engine_config)
    engine_name = engine.get("name", args.engine_config.rsplit("/", 1)[-1].removesuffix(".toml"))
    engine_design = design_file(engine, args.engine_config)
    path = args.report or named
    if path != named:
        print(f"reading {path} in place of {named}, which {args.top_config} names")
    report = read_report(path)
    run = report["name"]
    judged = judged_limits(report, path)

    failures = []
    if run == engine_name:
        print(f"PASS {path} is a run of {engine_name} ({args.engine_config})")
    else:
        failures.append(f"{path} is a run of {run}, not of {engine_name} ({args.engine_config})")
    inputs = report.get("inputs")
    digest = inputs.get(engine_design) if isinstance(inputs, dict) else None
    if digest is None:
        failures.append(f"{path} did not read {engine_design}, the design file of {args.engine_config}")
    elif digest != sha256(engine_design):
        failures.append(f"{path} is not a run of {engine_design} as it is now")
    else:
        print(f"PASS {path} read {engine_design} as it is now")
    period = run_period(report)
    if period is None:
        failures.append(f"{path} gives no core_clk period (no bench item clock/core_clk with period_ns)")
    else:
        line = (f"{run} ran core_clk at {period:g} ns, and the top's design file {top_design} "
                f"gives {top_period:g} ns")
        if not math.isclose(period, top_period, abs_tol=1e-9):
            failures.append(line)
        else:
            print(f"PASS {line}")
    for item, status, limit in judged:
        line = f"{run} {item} was judged against {limit:g}%, and the engine's share is {engine_share:g}% ({engine_file})"
        if not math.isclose(limit, engine_share, abs_tol=1e-9):
            failures.append(line)
        elif status != "pass":
            failures.append(f"{run} {item} is {status}")
        else:
            print(f"PASS {line}")
    total = engine_share + top_share
    line = (f"the engine's {engine_share:g}% ({engine_file}) and the top's {top_share:g}% ({top_file}) "
            f"add up to {total:g}% (at most {TOTAL_PCT:g}%)")
    if total > TOTAL_PCT + 1e-9:
        failures.append(line)
    else:
        print(f"PASS {line}")
    for line in failures:
        print(f"FAIL {line}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    share = commands.add_parser("share", help="print the ir_drop_pct of a limits file and the rail's whole budget")
    share.add_argument("limits")
    levels = commands.add_parser("check", help="check the engine run that a top's levels check reads")
    levels.add_argument("top_config", help="the top's sign-off configuration")
    levels.add_argument("--engine-config", required=True, help="the same release's engine configuration")
    levels.add_argument("--report", help="a copy of the engine run's report.json to read in place of the one named")
    args = parser.parse_args()

    if args.command == "share":
        share = limits_share(args.limits)
        if share is None:
            raise InputError(f"{args.limits} sets no ir_drop_pct")
        print(f"{share:g} {TOTAL_PCT:g}")
        return 0
    return check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"error: {error}")
