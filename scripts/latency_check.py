#!/usr/bin/env python3
# ----------------------------------------------------------------------
# latency_check.py
# Worst output latency of the workload run against its bound
# ----------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "workload" / "frame0_settings.mem"

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "--x-initial", "unique", "--x-assign", "unique"]


class CheckError(RuntimeError):
    pass


# ----------------------------------------------------------------------
# Bound from the workload case
# ----------------------------------------------------------------------

def read_words(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        try:
            words.append(int(line, 16))
        except ValueError as error:
            raise CheckError(f"{path.name}: unreadable line {line!r}") from error
    return words


# Output beat (y, c) within 4 x T_row + 40 cycles of its input beat, with
# T_row = (IN_WIDTH / 4 + 1) x 4 / LANES. The smaller stripe sets it.
def latency_bound(lanes):
    settings = read_words(CASE)
    if len(settings) != 12:
        raise CheckError(f"{CASE.name} holds {len(settings)} settings, expected 12")
    if lanes not in (1, 2, 4):
        raise CheckError(f"LANES {lanes} is not 1, 2 or 4")
    widths = [settings[5], settings[9]]
    row_cycles = min((width // 4 + 1) * 4 // lanes for width in widths)
    return 4 * row_cycles + 40, row_cycles


# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

def run_workload(build, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    config = tomllib.loads((ROOT / "signoff" / "nuc_engine.toml").read_text())
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    sources = ["tb/nuc_cell_models.sv"] + models + design["files"] + bench["files"]
    for name in sources:
        if not (ROOT / name).is_file():
            raise CheckError(f"missing source {name}")

    build.mkdir(parents=True, exist_ok=True)
    command = (["verilator"] + VERILATOR_FLAGS + ["-j", str(jobs), "--Mdir", str(build / "obj"),
               "--top-module", bench["top"], "-o", "bench", "-Itb", "-Irtl"] + sources)
    with open(build / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0:
        raise CheckError(f"verilator exit {status}, see {build / 'build.log'}")

    log_path = build / "workload.log"
    with open(log_path, "w") as log:
        status = subprocess.run([str(build / "obj" / "bench"), "+test=workload", f"+period_ns={period_ns}"],
                                cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0:
        raise CheckError(f"workload run exit {status}, see {log_path}")
    return log_path


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def figure(lines, name):
    values = []
    for line in lines:
        if line.startswith(f"FIGURE {name} ") or line == f"FIGURE {name}":
            match = re.fullmatch(rf"FIGURE {name} (\d+)", line)
            if not match:
                raise CheckError(f"unreadable figure line {line!r}")
            values.append(int(match.group(1)))
    if len(values) != 1:
        raise CheckError(f"FIGURE {name} appears {len(values)} times in the log, expected once")
    return values[0]


def judge(log_path, bound_override):
    if not log_path.is_file():
        raise CheckError(f"no log {log_path}")
    lines = [line.strip() for line in log_path.read_text().splitlines()]
    if any(line.startswith("BENCH FAIL") for line in lines) or "BENCH PASS" not in lines:
        raise CheckError(f"the workload run did not pass, see {log_path}")

    worst = figure(lines, "latency_max_cycles")
    lanes = figure(lines, "lanes")
    bound, row_cycles = latency_bound(lanes)
    where = f"4 x {row_cycles} + 40"
    if bound_override is not None:
        bound, where = bound_override, "given"
    if worst <= 0:
        raise CheckError(f"worst latency of {worst} cycles means no beat was measured")
    return worst, bound, where


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "latency")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--log", type=Path, help="judge this workload log instead of running the bench")
    parser.add_argument("--bound", type=int, help="replace the bound of the specification, in cycles")
    args = parser.parse_args()

    try:
        log_path = args.log if args.log else run_workload(args.build.resolve(), args.jobs)
        worst, bound, where = judge(log_path, args.bound)
    except (CheckError, OSError, subprocess.SubprocessError, KeyError, ValueError) as error:
        print(f"LATENCY FAIL: {error}")
        return 1

    if worst > bound:
        print(f"LATENCY FAIL: worst latency {worst} cycles exceeds the bound of {bound} cycles ({where})")
        return 1
    print(f"LATENCY PASS: worst latency {worst} cycles, bound {bound} cycles ({where}), {bound - worst} to spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
