#!/usr/bin/env python3
"""Workload run of the top-level testbench at the ends of the FABRIC_FIFO_DEPTH range.

The sign-off bench leaves the parameter at its default, so this script builds the
bench with the depth passed down from a bench parameter and set with -G.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "lympstone_wmr_tb.sv"
GOALS = {
    "local_beats_per_kcycle": (1000, None),
    "mirror_beats_per_kcycle": (1000, None),
    "mirror_latency_cycles": (None, 12),
}


def bench_with_depth(folder):
    text = BENCH.read_text()
    header = "module lympstone_wmr_tb;"
    instance = "lympstone_wmr dut (.*);"
    if text.count(header) != 1 or text.count(instance) != 1:
        sys.exit(f"{BENCH.relative_to(ROOT)}: the module header or the dut instance has changed")
    text = text.replace(header, "module lympstone_wmr_tb #(parameter int FABRIC_FIFO_DEPTH = 6);")
    text = text.replace(instance, "lympstone_wmr #(.FABRIC_FIFO_DEPTH(FABRIC_FIFO_DEPTH)) dut (.*);")
    path = folder / "lympstone_wmr_tb.sv"
    path.write_text(text)
    return path


def build(depth, folder, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    models = sorted((ROOT / "tb" / "cells").glob("*.v")) + sorted((ROOT / "tb" / "models").glob("*.v"))
    folder.mkdir(parents=True, exist_ok=True)
    bench = bench_with_depth(folder)
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "lympstone_wmr_tb",
        f"-GFABRIC_FIFO_DEPTH={depth}", "-j", str(threads), "-O1", "--Mdir", str(folder / "obj"), "-o", "bench",
        *map(str, models), *map(str, sources), str(bench),
    ]
    log = folder / "build.log"
    with open(log, "w") as out:
        done = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"depth {depth}: the build failed, see {log}")
    return folder / "obj" / "bench"


def run(depth, program, folder):
    log = folder / "run.log"
    with open(log, "w") as out:
        done = subprocess.run([str(program), "+test=workload", "+period_ns=1.066667"], cwd=ROOT, stdout=out,
                              stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M)}
    passed = done.returncode == 0 and "BENCH FAIL" not in text and re.search(r"^BENCH PASS$", text, re.M) is not None
    return passed, figures, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", type=int, nargs="+", default=[5, 7])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "depth_sim")
    arguments = parser.parse_args()

    failures = []
    rows = []
    for depth in arguments.depths:
        folder = arguments.out / f"depth{depth}"
        program = build(depth, folder, arguments.threads)
        passed, figures, log = run(depth, program, folder)
        if not passed:
            failures.append(f"depth {depth}: the workload run did not pass, see {log}")
        for name, (low, high) in GOALS.items():
            value = figures.get(name)
            if value is None:
                failures.append(f"depth {depth}: no FIGURE {name}")
            elif (low is not None and value < low) or (high is not None and value > high):
                failures.append(f"depth {depth}: {name} {value:g} misses its goal")
        rows.append((depth, "pass" if passed else "FAIL", *(figures.get(name, float("nan")) for name in GOALS)))

    print(f"{'depth':>5}  {'bench':>5}  {'local':>6}  {'mirror':>6}  {'latency':>7}")
    for depth, verdict, local, mirror, latency in rows:
        print(f"{depth:>5}  {verdict:>5}  {local:>6g}  {mirror:>6g}  {latency:>7g}")
    for failure in failures:
        print(failure)
    print("DEPTH SIM " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
