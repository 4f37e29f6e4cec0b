#!/usr/bin/env python3
"""Compare rtl/ldpc_matrix.sv with the reference model over all 576 columns."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ldpc_model as model  # noqa: E402

PASS_LINE = f"MATRIX PASS {model.COLUMNS} columns"


def expected_lines():
    for column in range(model.COLUMNS):
        row_blocks = 0
        shifts = 0
        for layer in range(model.LAYERS):
            row_blocks |= (model.row_block(layer, column) % model.INDICES) << (4 * layer)
            shifts |= model.shift(layer, column) << (6 * layer)
        yield f"{row_blocks << 24 | shifts:010x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "ldpc_matrix.sv"))
    parser.add_argument("--build", default=str(ROOT / "build" / "model" / "matrix_check"))
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    expected = build / "expected.hex"
    expected.write_text("\n".join(expected_lines()) + "\n")

    # VERILATOR may name any command that takes Verilator's options
    verilator = shlex.split(os.environ.get("VERILATOR", "verilator"))
    compile_command = verilator + [
        "--binary", "--timing", "--build-jobs", "4",
        "--top-module", "matrix_check_tb",
        "--Mdir", str(build / "obj"),
        "-o", "matrix_check",
        args.rtl, str(ROOT / "tests" / "matrix_check_tb.sv"),
    ]
    try:
        compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"MATRIX FAIL: cannot compile: {error}")
        return 1
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print("MATRIX FAIL: compile error")
        return 1

    try:
        ran = subprocess.run([str(build / "obj" / "matrix_check"), f"+expected={expected}"], capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"MATRIX FAIL: cannot run: {error}")
        return 1
    print(ran.stdout, end="")
    lines = ran.stdout.splitlines()
    if ran.returncode != 0 or PASS_LINE not in lines or any(line.startswith("MISMATCH") for line in lines):
        print(ran.stderr, end="")
        print("MATRIX FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
