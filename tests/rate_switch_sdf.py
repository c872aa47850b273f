#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

# The kit ships its cell models in RVT only. Every threshold flavour has the same function and pins, so SLVT and
# LVT instances are renamed to the RVT model and take their own delays from the SDF.
FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t)_(SL|L)\b")


ESCAPED = re.compile(r"\\(\S+)\s")
PAREN = re.compile(r"[()]")
SDF_TOKEN = re.compile(r"(?:[^\s()\\]|\\.)*\\(?:[^\s()\\]|\\.)*")


def plain_names(netlist):
    """Icarus reads an escaped '.' in an SDF path as a hierarchy step, so every escaped name becomes a plain one."""
    taken = set(re.findall(r"\b[A-Za-z_][A-Za-z0-9_$]*\b", ESCAPED.sub(" ", netlist)))
    names = {}
    for name in dict.fromkeys(ESCAPED.findall(netlist)):
        plain = re.sub(r"[^A-Za-z0-9_]", "_", name)
        if not re.match(r"[A-Za-z_]", plain):
            plain = "n_" + plain
        while plain in taken:
            plain += "_"
        taken.add(plain)
        names[name] = plain
    return names


def rename_sdf_token(match, names):
    text = re.sub(r"\\(.)", r"\1", match.group(0))
    if "/" in text:
        instance, pin = text.rsplit("/", 1)
        return f"{names.get(instance, instance)}/{pin}"
    return names.get(text, text)


def strip_lists(text, heads):
    """Drops every list that starts with one of heads, nested lists included."""
    parts = []
    position = 0
    dropped = 0
    for match in re.finditer(r"\((?:%s)\b" % "|".join(heads), text):
        if match.start() < position:
            continue
        depth = 0
        for paren in PAREN.finditer(text, match.start()):
            depth += 1 if paren.group() == "(" else -1
            if depth == 0:
                break
        parts.append(text[position:match.start()])
        position = paren.end()
        dropped += 1
    parts.append(text[position:])
    return "".join(parts), dropped


def drop_conditions(cell):
    """Keeps each unconditional arc, and for an arc that has none (XOR and XNOR inputs) its first conditional one."""
    lines = cell.split("\n")
    plain = set(re.findall(r"^    \(IOPATH (\S+) (\S+) ", cell, re.MULTILINE))
    kept = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("    (COND ") and index + 1 < len(lines):
            arc = re.match(r"^     \(IOPATH (\S+) (\S+) (.*)\)$", lines[index + 1])
            if arc and (arc.group(1), arc.group(2)) not in plain:
                plain.add((arc.group(1), arc.group(2)))
                kept.append(f"    (IOPATH {arc.group(1)} {arc.group(2)} {arc.group(3)}")
            index += 2
            continue
        kept.append(line)
        index += 1
    return "\n".join(kept)


def reference(pin, names):
    instance, name = pin.rsplit("/", 1)
    return f"dut.{names.get(instance, instance)}.{name}"


def write_probes(probes, path, names):
    rows = [line.split() for line in probes.read_text().splitlines() if line.strip()]
    if len(rows) < 2:
        sys.exit(f"{probes}: no sampled clock pins")
    mux, leaves = rows[0], rows[1:]
    need_high = max(float(row[1]) for row in leaves)
    need_low = max(float(row[2]) for row in leaves)
    lines = [f"  pulse_meter mux_output (.clk ({reference(mux[0], names)}), .window (window));"]
    for number, row in enumerate(leaves):
        lines.append(f"  pulse_meter leaf_{number} (.clk ({reference(row[0], names)}), .window (window));")

    # the mux output feeds every core register, so it is held to the largest requirement among them
    lines += ["", "  task report_window(input string name);", "    begin"]
    lines.append(f'      $display("PULSE %0s mux_output high %0d low %0d edges %0d unknown %0d", name, mux_output.min_high, '
                 f'mux_output.min_low, mux_output.edges, mux_output.unknown);')
    lines.append(f"      check_width(name, \"mux_output\", mux_output.min_high, mux_output.min_low, mux_output.unknown, "
                 f"{round(need_high)}, {round(need_low)});")
    for number, row in enumerate(leaves):
        meter = f"leaf_{number}"
        lines.append(f'      $display("PULSE %0s {meter} high %0d low %0d edges %0d unknown %0d {row[0]}", name, '
                     f"{meter}.min_high, {meter}.min_low, {meter}.edges, {meter}.unknown);")
        lines.append(f'      check_width(name, "{meter}", {meter}.min_high, {meter}.min_low, {meter}.unknown, '
                     f"{round(float(row[1]))}, {round(float(row[2]))});")
    lines += ["    end", "  endtask", "", "  task clear_meters;", "    begin"]
    for meter in ["mux_output"] + [f"leaf_{number}" for number in range(len(leaves))]:
        lines.append(f"      {meter}.min_high = 0; {meter}.min_low = 0; {meter}.edges = 0; {meter}.unknown = 0;")
    lines += ["    end", "  endtask", ""]
    path.write_text("\n".join(lines) + "\n")
    return len(leaves), need_high, need_low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, help="SS or FF, the corner whose SDF, netlist and probes are read")
    parser.add_argument("--inputs", default=str(ROOT / "build" / "switch_sdf"),
                        help="folder where scripts/switch_sdf.tcl wrote CORNER.sdf, CORNER.v and CORNER.probes")
    parser.add_argument("--no-sdf", action="store_true", help="simulate the same netlist without delays")
    parser.add_argument("--broken", action="store_true",
                        help="simulate a copy whose rate B gate has its enable tied high, so that both rate clocks "
                             "reach the mux output; the check must fail")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    inputs = pathlib.Path(args.inputs).resolve()
    work = inputs / (args.corner + ("_zero" if args.no_sdf else "") + ("_broken" if args.broken else ""))
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for suffix in ["v", "probes"] + ([] if args.no_sdf else ["sdf"]):
        if not (inputs / f"{args.corner}.{suffix}").is_file():
            sys.exit(f"missing {inputs / f'{args.corner}.{suffix}'}: run make -f flow/flow.mk switch-sdf first")
    for name in KIT_FILES:
        if not (KIT / name).is_file():
            sys.exit(f"missing kit model {KIT / name}")

    text = FLAVOUR.sub(r"\1_R", (inputs / f"{args.corner}.v").read_text())
    names = plain_names(text)
    text = ESCAPED.sub(lambda match: names[match.group(1)] + " ", text)
    if args.broken:
        gate = names["u_core_clock_mux.u_gate_b.u_icg"]
        text, count = re.subn(r"(\b%s\s*\((?:(?!\);).)*?\.ENA\()[^)]*\)" % gate, r"\g<1>1'b1)", text, count=1,
                              flags=re.DOTALL)
        if count != 1:
            sys.exit("could not plant the broken gate enable")
    netlist = work / "netlist.v"
    netlist.write_text(text)
    defines = []
    if not args.no_sdf:
        sdf = work / "delays.sdf"
        text = FLAVOUR.sub(r"\1_R", (inputs / f"{args.corner}.sdf").read_text())
        if "(TIMESCALE 1ps)" not in text:
            sys.exit("the SDF is not in ps")

        # Wire delays are dropped, since Icarus looks up both pins of every INTERCONNECT by name in the flat
        # netlist and had not finished them after 20 minutes. The largest are reported.
        wires = [(max(float(value) for value in re.findall(r"-?[0-9.]+", delays)), load)
                 for load, delays in re.findall(r"\(INTERCONNECT \S+ (\S+) ((?:\([^()]*\)\s*)+)\)", text)]
        if not wires:
            sys.exit("no wire delay in the SDF")
        print(f"{len(wires)} wire delays dropped, largest {max(wires)[0]:.1f} ps, largest at a register clock pin "
              f"{max(delay for delay, load in wires if load.endswith('/CLK')):.1f} ps")

        # Icarus reads SDF values in ns whatever the TIMESCALE line says, and only the typical value, which
        # OpenSTA leaves empty, so every delay is written in ns with the late value as the typical one
        text = re.sub(r"^ \((VOLTAGE|PROCESS|TEMPERATURE) .*\)\n", "", text, flags=re.MULTILINE)
        text = text.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ns)")
        text, count = re.subn(r"\((-?[0-9.]+)::(-?[0-9.]+)\)",
                              lambda match: "({0:.6f}:{1:.6f}:{1:.6f})".format(float(match.group(1)) / 1000,
                                                                        float(match.group(2)) / 1000), text)
        if count == 0:
            sys.exit("no delay triple in the SDF")

        # Icarus reads no COND, no bit of a bus pin and no timing check, so conditional arcs, the macros' arcs
        # (their models carry the delay) and timing checks are dropped
        cells = [cell for cell in text.split("\n (CELL\n")
                 if '(CELLTYPE "fakeram' not in cell and '(CELLTYPE "lympstone_wmr")' not in cell]
        text = "\n (CELL\n".join(drop_conditions(cell) for cell in cells)
        text, dropped = strip_lists(text, ["TIMINGCHECK", "COND"])
        if dropped == 0:
            sys.exit("no timing check in the SDF")
        sdf.write_text(SDF_TOKEN.sub(lambda match: rename_sdf_token(match, names), text))
        defines = [f'-DSDF_FILE="{sdf}"']
    leaves, need_high, need_low = write_probes(inputs / f"{args.corner}.probes", work / "clock_probes.vh", names)
    print(f"{leaves} sampled register clock pins, largest required width high {need_high:.1f} ps, low {need_low:.1f} ps")

    # Icarus scales SDF values by the time unit of the scope that calls $sdf_annotate, so the bench runs in ps,
    # and the kit's models round every delay to their own 10 ps precision.
    library = []
    for name in KIT_FILES:
        library += ["-l", str(KIT / name)]
    build = subprocess.run(
        ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-s", "rate_switch_sdf_tb", "-o", str(work / "sim.vvp"),
         "-I", str(work), *defines, str(ROOT / "tests" / "cases" / "rate_switch_sdf_tb.sv"),
         str(ROOT / "tests" / "cases" / "rate_switch_sdf_macros.v"), str(netlist), *library],
        capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0 or not (work / "sim.vvp").is_file():
        print(build.stderr[-4000:])
        sys.exit("build failed")

    with open(work / "sim.log", "w") as log:
        try:
            run = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                 timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"simulation did not finish within {args.timeout} s")
    lines = (work / "sim.log").read_text().splitlines()
    sdf_errors = [line for line in lines if "SDF ERROR" in line]
    windows = {}
    for line in lines:
        pulse = re.match(r"PULSE (.+?) leaf_\d+ high (\d+) low (\d+) edges (\d+) unknown \d+ (\S+)", line)
        if pulse:
            leaf = windows.setdefault(pulse.group(1), [0, 0, None, None])
            leaf[1] += 1
            if int(pulse.group(4)) > 0:
                leaf[0] += 1
                high, low = int(pulse.group(2)), int(pulse.group(3))
                if leaf[2] is None or high < leaf[2][0]:
                    leaf[2] = (high, pulse.group(5))
                if leaf[3] is None or low < leaf[3][0]:
                    leaf[3] = (low, pulse.group(5))
        else:
            print(line)
    for window, (toggling, total, high, low) in windows.items():
        if high:
            print(f"LEAVES {window}: {toggling} of {total} toggling, narrowest high {high[0]} ps ({high[1]}), "
                  f"narrowest low {low[0]} ps ({low[1]})")
    if sdf_errors:
        print("\n".join(sdf_errors[:10]))
        sys.exit(f"{len(sdf_errors)} SDF errors")
    if run.returncode != 0 or not any(line == "RATE SWITCH SDF PASS" for line in lines):
        sys.exit(1)


if __name__ == "__main__":
    main()
