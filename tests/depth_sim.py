#!/usr/bin/env python3
"""Workload run of the top-level testbench over the FABRIC_FIFO_DEPTH range, with every FIFO pointer crossing
delayed."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "lympstone_wmr_tb.sv"
TOP = ROOT / "rtl" / "lympstone_wmr.sv"
FIFO = "rtl/wmr_async_fifo.sv"
GOALS = {
    "local_beats_per_kcycle": (1000, None),
    "mirror_beats_per_kcycle": (1000, None),
    "mirror_latency_cycles": (None, 12),
}
RATES = ("local_beats_per_kcycle", "mirror_beats_per_kcycle")

# core periods of the two rate modes, the 100G one driven on clk_core_a
MODES = {"200g": 1.066667, "100g": 2.133333}

# The simulated delay is the mode SDCs' 250 ps bound on each pointer path plus
# 80 ps for the clock arrival difference between its two flops, which the
# bound leaves out.
POINTER_BOUND_PS = 250
CLOCK_ARRIVAL_PS = 80


def built_depth():
    found = re.search(r"parameter int FABRIC_FIFO_DEPTH = (\d+)", TOP.read_text())
    if not found:
        sys.exit(f"{TOP.relative_to(ROOT)}: no default for FABRIC_FIFO_DEPTH")
    return int(found.group(1))


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"{name}: expected exactly one '{old.strip()}'")
    return text.replace(old, new)


def bench_with_depth(folder):
    name = str(BENCH.relative_to(ROOT))
    text = BENCH.read_text()
    text = replace_once(text, "module lympstone_wmr_tb;",
                        "module lympstone_wmr_tb #(parameter int FABRIC_FIFO_DEPTH = 6);", name)
    text = replace_once(text, "lympstone_wmr dut (.*);",
                        "lympstone_wmr #(.FABRIC_FIFO_DEPTH(FABRIC_FIFO_DEPTH)) dut (.*);", name)
    path = folder / "lympstone_wmr_tb.sv"
    path.write_text(text)
    return path


# Each Gray pointer reaches its first synchroniser stage through a transport
# delay read from +pointer_delay_ps, so one build serves every delay.
def fifo_with_delays(text):
    text = replace_once(text, "  // pointer crossings\n", """  // pointer crossings
  real pointer_delay_ns = 0.0;
  logic [3:0] rd_gray_late;
  logic [3:0] wr_gray_late;

  initial begin
    int delay_ps;
    if ($value$plusargs("pointer_delay_ps=%d", delay_ps)) begin
      pointer_delay_ns = delay_ps / 1000.0;
    end
  end

  always @(rd_gray_q) begin
    rd_gray_late <= #(pointer_delay_ns) rd_gray_q;
  end

  always @(wr_gray_q) begin
    wr_gray_late <= #(pointer_delay_ns) wr_gray_q;
  end

""", FIFO)
    text = replace_once(text, ".d(rd_gray_q),", ".d(rd_gray_late),", FIFO)
    return replace_once(text, ".d(wr_gray_q),", ".d(wr_gray_late),", FIFO)


def sources(folder):
    design = json.loads((ROOT / "design.json").read_text())
    copies = []
    for name in design["files"]:
        path = folder / "rtl" / Path(name).name
        path.parent.mkdir(parents=True, exist_ok=True)
        text = (ROOT / name).read_text()
        path.write_text(fifo_with_delays(text) if name == FIFO else text)
        copies.append(path)
    return copies


def build(depth, folder, threads):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    models = sorted((ROOT / "tb" / "cells").glob("*.v")) + sorted((ROOT / "tb" / "models").glob("*.v"))
    design = sources(folder)
    bench = bench_with_depth(folder)

    # The bench's main task compiles to one large coroutine, which takes about
    # five minutes at -O1 and half a minute at -O0. A run then takes seconds.
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "lympstone_wmr_tb",
        "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
        f"-GFABRIC_FIFO_DEPTH={depth}", "-j", str(threads), "--Mdir", str(folder / "obj"), "-o", "bench",
        *map(str, models), *map(str, design), str(bench),
    ]
    log = folder / "build.log"
    with open(log, "w") as out:
        done = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"depth {depth}: the build failed, see {log}")
    return folder / "obj" / "bench"


def run(program, mode, delay, log):
    command = [str(program), "+test=workload", f"+period_ns={MODES[mode]}", f"+pointer_delay_ps={delay}"]
    with open(log, "w") as out:
        done = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M)}
    passed = done.returncode == 0 and "BENCH FAIL" not in text and re.search(r"^BENCH PASS$", text, re.M) is not None
    return passed, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", type=int, nargs="+", default=[5, 6, 7])
    parser.add_argument("--delays-ps", type=int, nargs="+", default=[POINTER_BOUND_PS + CLOCK_ARRIVAL_PS],
                        help="transport delay on each pointer crossing")
    parser.add_argument("--modes", nargs="+", choices=sorted(MODES), default=sorted(MODES))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "depth_sim")
    arguments = parser.parse_args()
    gated = built_depth()

    failures = []
    notes = []
    rows = []
    for depth in arguments.depths:
        folder = arguments.out / f"depth{depth}"
        program = build(depth, folder, arguments.threads)
        for mode in arguments.modes:
            for delay in arguments.delays_ps:
                log = folder / f"{mode}_{delay}ps.log"
                passed, figures = run(program, mode, delay, log)
                case = f"depth {depth}, {mode}, {delay} ps"
                if not passed:
                    failures.append(f"{case}: the workload run did not pass, see {log}")
                misses = []
                for name, (low, high) in GOALS.items():
                    value = figures.get(name)
                    if value is None:
                        failures.append(f"{case}: no FIGURE {name}")
                    elif (low is not None and value < low) or (high is not None and value > high):
                        misses.append(name)

                # the other depths of the range are reported, and only the built depth must hold full rate
                for name in misses:
                    line = f"{case}: {name} {figures[name]:g} misses its goal"
                    if depth == gated or name not in RATES:
                        failures.append(line)
                    else:
                        notes.append(line)
                verdict = "FAIL" if not passed else "miss" if misses else "pass"
                rows.append((depth, mode, delay, verdict, *(figures.get(name, float("nan")) for name in GOALS)))

    print(f"built depth {gated}")
    print(f"{'depth':>5}  {'mode':>4}  {'delay':>5}  {'run':>4}  {'local':>6}  {'mirror':>6}  {'latency':>7}")
    for depth, mode, delay, verdict, local, mirror, latency in rows:
        print(f"{depth:>5}  {mode:>4}  {delay:>5}  {verdict:>4}  {local:>6g}  {mirror:>6g}  {latency:>7g}")
    for note in notes:
        print(f"{note} (depth {gated} is built)")
    for failure in failures:
        print(failure)
    print("DEPTH SIM " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
