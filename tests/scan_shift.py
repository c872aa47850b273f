#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "cases" / "scan_shift_tb.sv"
DATABASE = ROOT / "build" / "flow" / "results" / "asap7" / "lympstone_wmr" / "base" / "3_place.odb"
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CHAINS = 16
# a pattern load takes as many shift cycles as the longest chain
BALANCE = 1.05

SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (output QN, input D, input SE, input SI, input CLK);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule
""",
    "ICG": """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""",
}


def write_netlist(database, work):
    netlist = work / "lympstone_wmr_place.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\nexit\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not netlist.exists():
        print(run.stdout + run.stderr)
        sys.exit("openroad could not write the netlist")
    return netlist


def parse_netlist(text):
    instances = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
    aliases = {}
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        aliases[net] = port
    return instances, aliases


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def trace_chains(instances, aliases):
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "GCLK", "H", "L", "rd_out"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def output_port(net):
        # the scan_out port behind a net, through the port buffer if there is one
        while True:
            if aliases.get(net, "").startswith("scan_out["):
                return aliases[net]
            buffers = [instances[name][1]["Y"] for name, pin in loads[net]
                       if is_buffer(instances[name][0]) and pin == "A"]
            if len(buffers) != 1:
                return ""
            net = buffers[0]

    def next_stops(net):
        # follow buffers and inverters, which repair may have put on a chain
        stops = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for name, pin in loads[current]:
                cell, pins = instances[name]
                if cell.startswith("SDFH") and pin == "SI":
                    stops.append((name, inversions))
                elif is_buffer(cell) and pin == "A":
                    pending.append((pins["Y"], inversions + cell.startswith("INV")))
                elif cell.startswith("AND2") and output_port(pins["Y"]):
                    stops.append((name, inversions))
        return stops

    def clock_root(name):
        net = instances[name][1]["CLK"]
        while net in drivers:
            cell, pins = instances[drivers[net]]
            if cell.startswith("ICG"):
                net = pins["CLK"]
            elif is_buffer(cell):
                net = pins["A"]
            else:
                return drivers[net]
        return net

    chains = []
    for k in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{k}]"
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                sys.exit(f"chain {k} has {len(stops)} successors after {len(flops)} flops (net {net})")
            name, path_inversions = stops[0]
            inversions += path_inversions
            cell, pins = instances[name]
            if not cell.startswith("SDFH"):
                port = output_port(pins["Y"])
                if port != f"scan_out[{k}]":
                    sys.exit(f"chain {k} ends on {port}")
                break
            flops.append(name)
            inversions += 1
            net = pins["QN"]
            if len(flops) > len(instances):
                sys.exit(f"chain {k} loops")
        runs = []
        for name in flops:
            root = clock_root(name).lstrip("\\")
            if runs and runs[-1][0] == root:
                runs[-1][1] += 1
            else:
                runs.append([root, 1])
        chains.append({"flops": flops, "inverted": inversions % 2, "runs": runs})
    return chains


def break_chain(text, chains, work):
    # tie the SI of the middle flop of chain 0 low
    victim = chains[0]["flops"][len(chains[0]["flops"]) // 2]
    pattern = re.compile(r"(\s" + re.escape(victim) + r"\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
    text, count = pattern.subn(lambda found: found.group(1) + ".SI(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"could not tie the SI of {victim}")
    print(f"broken copy: SI of {victim} (flop {len(chains[0]['flops']) // 2 + 1} of chain 0) tied to 0")
    path = work / "lympstone_wmr_place_broken.v"
    path.write_text(text)
    return path


def liberty_cells(names):
    wanted = set(names)
    found = {}
    files = sorted(LIBERTY.glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
    for path in files:
        if "SRAM" in path.name or "FAKE" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("cell ("):
                    name = line[6:line.index(")")].strip().strip('"')
                    cell = name if name in wanted and name not in found else None
                    if cell:
                        found[cell] = {"inputs": [], "outputs": {}, "sequential": False}
                    pin = None
                elif cell is None:
                    continue
                elif line.startswith("pin ("):
                    pin = line[5:line.index(")")].strip().strip('"')
                elif line.startswith(("ff (", "latch (", "statetable")):
                    found[cell]["sequential"] = True
                elif pin and line.startswith("direction"):
                    if "input" in line:
                        found[cell]["inputs"].append(pin)
                    elif "output" in line:
                        found[cell]["outputs"][pin] = None
                elif pin and line.startswith("function") and pin in found[cell]["outputs"]:
                    found[cell]["outputs"][pin] = line.split('"')[1]
    return found


def verilog_expression(function):
    if not re.fullmatch(r"[\w\s()!*+^&|]+", function):
        raise ValueError(function)
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def write_models(instances, work):
    cells = sorted({cell for cell, _ in instances.values()})
    macros = {path.stem: path for path in (ROOT / "tb" / "models").glob("*.v")}
    library = liberty_cells(cells)
    models = []
    for cell in cells:
        kind = next((prefix for prefix in SEQUENTIAL_MODELS if cell.startswith(prefix)), None)
        if cell in macros:
            models.append(macros[cell].read_text())
        elif kind:
            models.append(SEQUENTIAL_MODELS[kind].format(name=cell))
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            models.append(f"module {cell};\nendmodule\n")
        elif cell in library and not library[cell]["sequential"]:
            entry = library[cell]
            ports = [f"output {pin}" for pin in entry["outputs"]] + [f"input {pin}" for pin in entry["inputs"]]
            lines = [f"module {cell} ({', '.join(ports)});"]
            for pin, function in entry["outputs"].items():
                lines.append(f"  assign {pin} = {verilog_expression(function)};")
            models.append("\n".join(lines) + "\nendmodule\n")
        else:
            sys.exit(f"no model for {cell}")
    path = work / "cells.v"
    path.write_text("\n".join(models))
    return path, len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(DATABASE), help="placed database with stitched chains")
    parser.add_argument("--broken", action="store_true",
                        help="simulate a copy with one SI pin tied low; the check must fail")
    parser.add_argument("--work", default=str(ROOT / "build" / "own_checks" / "scan_shift"))
    parser.add_argument("--pattern", type=int, default=256, help="random bits after the walking patterns")
    args = parser.parse_args()

    database = pathlib.Path(args.odb).resolve()
    if not database.exists():
        sys.exit(f"no database {database}")
    work = pathlib.Path(args.work) / ("broken" if args.broken else "clean")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    started = time.monotonic()

    netlist = write_netlist(database, work)
    text = netlist.read_text()
    instances, aliases = parse_netlist(text)
    chains = trace_chains(instances, aliases)
    # spare cells are tied off and belong to no chain
    flops = sum(cell.startswith("SDFH") and not name.lstrip("\\").startswith("spare_")
                for name, (cell, _) in instances.items())
    stitched = sum(len(chain["flops"]) for chain in chains)
    print(f"database: {database}")
    print(f"netlist: {len(instances)} instances, {flops} scan flops, {stitched} on the chains")
    print(f"{'chain':<6} {'length':>7} {'inverted':>9} {'steps':>6}  clock roots in chain order (flops)")
    for k, chain in enumerate(chains):
        inverted = "yes" if chain["inverted"] else "no"
        roots = " > ".join(f"{root} ({count})" for root, count in chain["runs"])
        print(f"{k:<6} {len(chain['flops']):>7} {inverted:>9} {len(chain['runs']) - 1:>6}  {roots}")
    longest = max(len(chain["flops"]) for chain in chains)
    even = stitched / CHAINS
    print(f"longest chain {longest} flops ({longest} shift cycles a pattern), even split {even:.1f}, "
          f"limit {BALANCE * even:.1f}")
    if stitched != flops:
        sys.exit(f"{flops - stitched} scan flops are on no chain")
    if longest > BALANCE * even:
        sys.exit(f"longest chain {longest} is more than {round(100 * (BALANCE - 1))}% over the even split")
    if args.broken:
        netlist = break_chain(text, chains, work)
    models, cell_count = write_models(instances, work)
    print(f"models: {cell_count} cell types from the kit's TT Liberty functions, SRAMs from tb/models")

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", "4", "--build-jobs", "4",
         "--Mdir", str(work / "obj"), str(BENCH), str(netlist), str(models)],
        capture_output=True, text=True)
    if build.returncode != 0:
        print((build.stdout + build.stderr)[-4000:])
        sys.exit("verilator build failed")
    built = time.monotonic()

    plusargs = [f"+pattern={args.pattern}"]
    for k, chain in enumerate(chains):
        plusargs += [f"+length{k}={len(chain['flops'])}", f"+invert{k}={chain['inverted']}"]
    run = subprocess.run([str(work / "obj" / "Vscan_shift_tb"), *plusargs], capture_output=True, text=True)
    finished = time.monotonic()
    for line in run.stdout.splitlines():
        if not line.startswith("- "):
            print(line)
    print(f"netlist and build {built - started:.0f} s, simulation {finished - built:.1f} s")
    if run.returncode != 0 or "SCAN SHIFT PASS" not in run.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
