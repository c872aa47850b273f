#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "cases" / "reset_xsim_tb.sv"


def plant_lost_reset(text):
    text, count = re.subn(r"\n\s*mir_tvalid <= 1'b0;", "", text, count=1)
    if count != 1:
        sys.exit("could not remove the reset of mir_tvalid")
    return text


def icarus(sources, output):
    command = ["iverilog", "-g2012", "-o", str(output), "-s", "reset_xsim_tb",
               "-y", str(ROOT / "tb" / "cells"), "-y", str(ROOT / "tb" / "models"),
               str(BENCH), *map(str, sources)]
    return subprocess.run(command, capture_output=True, text=True)


def convert(sources, work):
    # Icarus rejects some SystemVerilog of the RTL, so the design goes through
    # read_slang and comes back as plain Verilog, with kit cells and SRAM
    # models kept as black boxes and simulated from their own models.
    libraries = sorted((ROOT / "tb" / "cells").glob("*.v")) + sorted((ROOT / "tb" / "models").glob("*.v"))
    netlist = work / "lympstone_wmr_rtl.v"
    script = work / "convert.ys"
    script.write_text("\n".join([
        "read_verilog -sv -lib " + " ".join(map(str, libraries)),
        "read_slang --top lympstone_wmr " + " ".join(map(str, sources)),
        "hierarchy -top lympstone_wmr",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
        ""]))
    run = subprocess.run(["yosys", "-q", "-l", str(work / "convert.log"), str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        sys.exit("yosys conversion failed")
    return netlist


def assertion_text(work, place):
    name, number = place.split(":")
    netlist = work / name
    if not netlist.exists():
        return ""
    lines = netlist.read_text().splitlines()
    found = re.search(r"assert \((\S+)\)", lines[int(number) - 1])
    if not found:
        return ""
    for line in lines:
        if line.strip().startswith(f"assign {found.group(1)} ="):
            return " (" + line.split("=", 1)[1].strip().rstrip(";") + ")"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", action="store_true",
                        help="simulate a copy in which mir_tvalid has lost its reset; the check must fail")
    parser.add_argument("--work", default=str(ROOT / "build" / "own_checks" / "reset_xsim"))
    args = parser.parse_args()

    work = pathlib.Path(args.work) / ("broken" if args.broken else "clean")
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        text = (ROOT / name).read_text()
        if args.broken and name.endswith("wmr_mirror_tx.sv"):
            text = plant_lost_reset(text)
        path = work / "rtl" / pathlib.Path(name).name
        path.write_text(text)
        sources.append(path)

    started = time.monotonic()
    simulation = work / "reset_xsim.vvp"
    build = icarus(sources, simulation)
    if build.returncode == 0:
        print("simulated: RTL as written")
    else:
        print("Icarus rejects the RTL as written:")
        errors = [line.replace(str(work / "rtl") + "/", "rtl/")
                  for line in (build.stdout + build.stderr).splitlines() if ": error:" in line]
        for line in dict.fromkeys(errors):
            print("  " + line)
        netlist = convert(sources, work)
        build = icarus([netlist], simulation)
        if build.returncode != 0:
            print(build.stdout + build.stderr)
            sys.exit("Icarus build of the converted RTL failed")
        print(f"simulated: RTL converted by yosys read_slang ({netlist})")

    run = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)
    elapsed = time.monotonic() - started

    # Assertions of the RTL fire on unknown operands, and are summarised
    # rather than printed once a cycle.
    assertions = collections.Counter()
    for line in run.stdout.splitlines():
        found = re.match(r"ERROR: (\S+?):(\d+):", line)
        if found:
            assertions[f"{pathlib.Path(found.group(1)).name}:{found.group(2)}"] += 1
        elif not line.lstrip().startswith("Time:") and "$finish called" not in line:
            print(line)
    for place, count in sorted(assertions.items()):
        print(f"assertion failed {count} times at {place}{assertion_text(work, place)}")
    print(f"build and simulation took {elapsed:.1f} s")

    if run.returncode != 0 or "RESET XSIM PASS" not in run.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
