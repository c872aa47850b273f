#!/usr/bin/env python3
# Run as: make handoff-check [HANDOFF_RESULTS=...] [CHECK_LEF=...] [CHECK_ARGS=...]

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as db

# Pass band of the timing views, model slack less flat slack per port, in ps.
# The views are set to flat timing at the SDC's port drivers and loads, so
# what is left is interpolation error: the load tables are linear between
# their points, and the wrapper's driver sees each pin's capacitance lumped
# where flat timing drives the routed net. 2 ps bounds both, and a port
# that reads more optimistic than that fails.
OPTIMISM_PS = 2.0
# Pessimism costs the chip budget, not silicon. More than 10 ps of it means
# that the view no longer follows the block.
PESSIMISM_PS = 10.0
# Without derates a port may also read pessimistic by as much as the
# derates change its own flat slack, because the check arcs carry them.
# The asynchronous inputs are judged in the same band. Their model slack is
# the chip's own bound (the table's budget, set_max_delay
# -ignore_clock_latency to the block's pin) less the SDC driver's delay into
# the lumped pin, and their flat slack is the block's bound less the same
# driver into the routed net and the path to the first synchroniser stage.
# The difference is the driver's interpolation error and the table's 0.1 ps
# rounding, which is pessimistic. Without derates the table keeps the
# derated internal delay, so it reads pessimistic by the derates' effect.

LAYERS = [f"M{index}" for index in range(1, 8)]
TOP = "lympstone_wmr"

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--results")
parser.add_argument("--lef")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--gds")
parser.add_argument("--tech", default=os.environ.get("TECH_LEF"))
parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt"))
parser.add_argument("--modes", nargs="+", default=["func_200g", "func_100g", "scan_shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--jobs", type=int, default=2)
# the release 1.0 views: write_timing_model's own output, late arcs only
parser.add_argument("--late-only", action="store_true")
# one budget table for every mode and corner, in place of the hand-off's own
parser.add_argument("--async-table")
parser.add_argument("--abstract-only", action="store_true")
args = parser.parse_args()

views = pathlib.Path(args.views).resolve()
results = pathlib.Path(args.results).resolve() if args.results else None
lef_path = pathlib.Path(args.lef).resolve() if args.lef else views / f"{TOP}.lef"
def_path = pathlib.Path(args.def_file).resolve() if args.def_file else results / "6_final.def"
gds_path = pathlib.Path(args.gds).resolve() if args.gds else views / f"{TOP}.gds"
work = views / "work" / "check"
work.mkdir(parents=True, exist_ok=True)
helper = pathlib.Path(__file__).resolve().with_name("check_handoff.tcl")
failures = []
for name, path in (("--tech (or TECH_LEF)", args.tech), ("--layer-map (or PLATFORM_DIR)", args.layer_map)):
    if not path or not os.path.isfile(path):
        sys.exit(f"HANDOFF CHECK FAIL: no file for {name}: {path}")


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# LEF against DEF

def lef_shapes(text, scale):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = pins.setdefault(name, set())
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value) * scale) for value in words[1:5])))
    obstructions = {}
    block = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(round(float(value) * scale) for value in words[1:5]))
    die = (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)) if size else None
    return die, pins, obstructions


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def def_pins(path):
    text = path.read_text()
    scale = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;\s*\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = pins.setdefault(name, set())
        for port in re.split(r"\+\s+PORT\b", entry):
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not layers or not place:
                continue
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                x1, y1 = ORIENT[orient](int(corners[0]), int(corners[1]))
                x2, y2 = ORIENT[orient](int(corners[2]), int(corners[3]))
                shapes.add((layer, origin_x + min(x1, x2), origin_y + min(y1, y2),
                            origin_x + max(x1, x2), origin_y + max(y1, y2)))
    return scale, (int(die.group(3)) - int(die.group(1)), int(die.group(4)) - int(die.group(2))), pins


def widest_spacing(tech, scale):
    spacing = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", tech.read_text(), re.M | re.S):
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+(\S+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            values += [float(value) for value in re.findall(r"WIDTH\s+\S+\s+([\d.]+)", table.group(1))]
        if values:
            spacing[name] = round(max(values) * scale)
    return spacing


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(db.Box(*box))
    return result


def check_abstract():
    scale, def_die, pins = def_pins(def_path)
    lef_die, lef, obstructions = lef_shapes(lef_path.read_text(), scale)
    print(f"LEF {lef_path}: {len(lef)} pins, {sum(len(shapes) for shapes in lef.values())} rectangles")
    print(f"DEF {def_path}: {len(pins)} pins, {sum(len(shapes) for shapes in pins.values())} rectangles")
    if lef_die != def_die:
        fail(f"LEF size {lef_die} against DEF die {def_die}")
    for name in sorted(set(lef) | set(pins)):
        if name not in pins:
            fail(f"pin {name} is in the LEF only")
        elif name not in lef:
            fail(f"pin {name} is in the DEF only")
        elif lef[name] != pins[name]:
            fail(f"pin {name}: LEF {sorted(lef[name] - pins[name])} against DEF {sorted(pins[name] - lef[name])}")
    for name in ("VDD", "VSS"):
        if {shape[0] for shape in lef.get(name, ())} != {"M7"}:
            fail(f"supply pin {name} is not on M7 alone")

    # Every pin shape lies outside every obstruction on its layer, and the
    # obstructions leave open only the clearance around the pins, which is
    # the widest spacing of the layer.
    spacing = widest_spacing(pathlib.Path(args.tech), scale)
    die = region([(0, 0, *lef_die)])
    for layer in LAYERS:
        pin_boxes = [shape[1:] for shapes in lef.values() for shape in shapes if shape[0] == layer]
        blocked = region(obstructions.get(layer, []))
        covered = 0
        for name, shapes in sorted(lef.items()):
            for shape in sorted(shapes):
                if shape[0] == layer and not (blocked & region([shape[1:]])).is_empty():
                    covered += 1
                    if covered <= 5:
                        fail(f"pin {name} shape {shape} lies under an obstruction on {layer}")
        if covered > 5:
            fail(f"{covered - 5} more pin shapes lie under obstructions on {layer}")
        halo = db.Region()
        for box in pin_boxes:
            halo.insert(db.Box(*box).enlarged(spacing[layer], spacing[layer]))
        opening = (die - blocked) - halo
        if not opening.is_empty():
            fail(f"{layer} is open beyond the pins' clearance of {spacing[layer] / scale} um, "
                 f"{opening.area() / scale ** 2:.3f} um2 first at {opening.bbox()}")
        print(f"obstructions {layer}: {len(obstructions.get(layer, []))} rectangles, {len(pin_boxes)} pin shapes, "
              f"{covered} covered")
    return lef, lef_die, scale


# GDS against LEF

def gds_layers():
    text = pathlib.Path(args.layer_map).read_text()
    lefdef = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S).group(1)
    entries = dict(re.findall(r"'([\w.]+)\s*:\s*(\d+/\d+)'", re.search(r"<layer-map>(.*?)</layer-map>", lefdef).group(1)))
    outline = re.search(r"<cell-outline-layer>(.*?)</cell-outline-layer>", lefdef).group(1)
    return entries, outline


def check_gds(lef, lef_die, scale):
    entries, outline = gds_layers()
    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.cell(TOP)
    if top is None:
        fail(f"{gds_path} has no cell {TOP}")
        return
    units = 1 / layout.dbu

    def to_gds(value):
        return round(value / scale * units)

    def layer_index(name):
        number, datatype = (int(value) for value in entries[name].split("/"))
        return layout.find_layer(number, datatype)

    die = db.Box(0, 0, to_gds(lef_die[0]), to_gds(lef_die[1]))
    index = layer_index(outline)
    boundary = [shape.bbox() for shape in top.shapes(index).each()] if index is not None else []
    print(f"GDS {gds_path}: boundary {boundary} on {outline} {entries[outline]}, extent {top.bbox()}")
    if boundary != [die]:
        fail(f"GDS boundary {boundary} against the LEF's {die}")
    if not die.contains(top.bbox().p1) or not die.contains(top.bbox().p2):
        fail(f"GDS extent {top.bbox()} reaches beyond the boundary {die}")

    labelled = set()
    for layer in LAYERS:
        expected = {}
        for name, shapes in lef.items():
            for shape in shapes:
                if shape[0] == layer:
                    expected[db.Box(*(to_gds(value) for value in shape[1:]))] = name
        found = set()
        index = layer_index(f"{layer}.PIN")
        for shape in top.shapes(index).each() if index is not None else []:
            if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                fail(f"GDS pin shape on {layer} is not a rectangle: {shape}")
                continue
            found.add(shape.bbox())
        missing = sorted(set(expected) - found, key=str)
        extra = sorted(found - set(expected), key=str)
        for box in missing[:5]:
            fail(f"pin {expected[box]} shape {box} on {layer} is not in the GDS")
        for box in extra[:5]:
            fail(f"GDS pin shape {box} on {layer} is not in the LEF")
        if len(missing) + len(extra) > 10:
            fail(f"{len(missing)} LEF shapes missing and {len(extra)} extra shapes on {layer}")

        texts = 0
        index = layer_index(f"{layer}.LABEL")
        for shape in top.shapes(index).each() if index is not None else []:
            if not shape.is_text():
                continue
            texts += 1
            name, point = shape.text_string, db.Point(shape.text_trans.disp.x, shape.text_trans.disp.y)
            owners = {expected[box] for box in expected if box.contains(point)}
            if name not in lef:
                fail(f"GDS label {name} on {layer} names no LEF pin")
            elif name not in owners:
                fail(f"GDS label {name} on {layer} at {point} lies on {sorted(owners) or 'no pin'}")
            else:
                labelled.add(name)
        print(f"GDS {layer}: {len(found)} pin shapes against {len(expected)} in the LEF, {texts} labels")
    for name in sorted(set(lef) - labelled)[:5]:
        fail(f"pin {name} has no label on its shapes in the GDS")


# Liberty views against flat timing

def run(command, environment, log):
    with open(log, "w") as stream:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=stream, stderr=subprocess.STDOUT)
    if status.returncode:
        raise RuntimeError(f"{command[0]} failed, see {log}")


def read_slacks(path, state):
    references, ports, through = {}, {}, set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words[1] != state:
            continue
        if words[0] == "reference":
            references[words[2]] = (float(words[3]), float(words[4]))
        elif words[0] == "port":
            ports[words[2]] = (words[3], *(float(value) if abs(float(value)) < 1e20 else None for value in words[4:6]))
        elif words[0] == "through":
            through.add(words[2])
    return references, ports, through


def logical_lines(text):
    return re.sub(r"\\\n", " ", text).splitlines()


def wrapper_sdc(handoff_sdc, references, derated, budgets):
    lines = []
    for line in logical_lines(handoff_sdc.read_text()):
        if port_bound(line):
            continue
        reference = re.search(r"\s-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", line)
        if reference:
            command, delay = line.split()[:2]
            late, early = references[reference.group(1)]
            arrival = late if " -max " in line else early
            shifted = float(delay) + arrival if command == "set_input_delay" else float(delay) - arrival
            line = line[:reference.start()] + line[reference.end():]
            line = line.replace(f"{command} {delay} ", f"{command} {shifted:.4f} ", 1)
        elif re.search(r"get_(pins|cells|lib_cells)\b", line) or line.startswith("current_design"):
            continue
        elif line.startswith("set_timing_derate") and not derated:
            continue
        lines.append(line)

    # the chip's bound on each asynchronous input, as the integration notes
    # give it
    for name, budget in sorted(budgets.items()):
        lines.append(f"set_max_delay -ignore_clock_latency {budget:.1f} -to [get_pins {{u_block/{name}}}]")
        lines.append(f"set_false_path -hold -to [get_pins {{u_block/{name}}}]")
    return "\n".join(lines) + "\n"


def port_bound(line):
    # the ports of a set_max_delay -ignore_clock_latency -from ports, with
    # its bound
    if not (line.startswith("set_max_delay") and "-ignore_clock_latency" in line and "-from" in line):
        return {}
    source = line.split("-from", 1)[1].split("-to", 1)[0]
    names = [name for group in re.findall(r"get_ports\s+\{([^}]*)\}", source) for name in group.split()]
    return {name: float(line.split()[-1]) for name in names}


def asynchronous_bounds(handoff_sdc):
    bounds = {}
    for line in logical_lines(handoff_sdc.read_text()):
        bounds.update(port_bound(line))
    return bounds


def read_budgets(path, bounds):
    if not path.is_file():
        raise RuntimeError(f"no budget table {path}")
    budgets = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise RuntimeError(f"unread line in {path}: {line}")
        name, bound, internal, budget = words[0], *(float(value) for value in words[1:])
        if name not in bounds:
            raise RuntimeError(f"{path} gives a budget for {name}, which the SDC does not bound")
        if abs(bound - bounds[name]) > 0.05 or abs(bound - internal - budget) > 0.15:
            raise RuntimeError(f"{path}: {name} bound {bound} internal {internal} budget {budget} "
                               f"against the SDC's bound {bounds[name]}")
        budgets[name] = budget
    missing = sorted(set(bounds) - set(budgets))
    if missing:
        raise RuntimeError(f"{path} has no budget for {' '.join(missing)}")
    return budgets


def left_out(handoff_sdc):
    # ports held constant
    ports = set()
    for line in logical_lines(handoff_sdc.read_text()):
        if line.startswith("set_case_analysis"):
            ports.update(re.findall(r"get_ports\s+\{([^}]*)\}", line))
    return ports


def wrapper_verilog():
    header = []
    for line in (views / f"{TOP}.v").read_text().splitlines():
        if re.match(r"\s*(input|output|inout)\b", line):
            header.append(line.strip())
        elif header and not line.strip().startswith(("input", "output", "inout", "wire", "//")) and line.strip():
            break
    names = [re.search(r"(\S+)\s*;$", line).group(1) for line in header]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    return (f"module {TOP}_wrapper ({', '.join(names)});\n  " + "\n  ".join(header)
            + f"\n  {TOP} u_block (\n    {connections});\nendmodule\n")


def compare(mode, corner):
    stem = f"{mode}_{corner}"
    handoff_sdc = views / f"{TOP}_{stem}.sdc"
    names = sorted(set(re.findall(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", handoff_sdc.read_text())))
    flat = work / f"flat_{stem}.txt"
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(helper)],
        {"CHECK_SIDE": "flat", "CHECK_CORNER": corner, "CHECK_STATE": "derated",
         "CHECK_ODB": str(results / "6_final.odb"), "CHECK_SPEF": str(views / f"{TOP}_{corner}.spef"),
         "CHECK_SDC": str(handoff_sdc), "CHECK_REFERENCES": " ".join("{" + name + "}" for name in names),
         "CHECK_OUT": str(flat)},
        work / f"flat_{stem}.log")
    if args.late_only:
        models = {"CHECK_MODEL": str(views / "work" / f"{stem}.raw.lib")}
    else:
        models = {"CHECK_MODEL": str(views / f"{TOP}_{stem}.lib"), "CHECK_EARLY": str(views / f"{TOP}_{stem}_early.lib")}

    # Delays that the hand-off SDC refers to a register inside the block are
    # referred to the clock port instead, by that register's clock arrival
    # in the flat timing.
    flat_states = {state: read_slacks(flat, state) for state in ("underated", "derated")}
    bounds = asynchronous_bounds(handoff_sdc)
    table = pathlib.Path(args.async_table).resolve() if args.async_table else views / f"{TOP}_{stem}_async.txt"
    budgets = read_budgets(table, bounds) if bounds else {}
    tables, watched = {}, {}
    for state, (references, flat_ports, _) in flat_states.items():
        sdc = work / f"wrapper_{stem}_{state}.sdc"
        sdc.write_text(wrapper_sdc(handoff_sdc, references, state == "derated", budgets))
        model = work / f"model_{stem}_{state}.txt"
        run(["sta", "-no_init", "-no_splash", "-exit", str(helper)],
            {"CHECK_SIDE": "model", "CHECK_CORNER": corner, "CHECK_STATE": state, **models,
             "CHECK_WRAPPER": str(work / "wrapper.v"), "CHECK_SDC": str(sdc), "CHECK_OUT": str(model)},
            work / f"model_{stem}_{state}.log")
        _, model_ports, through = read_slacks(model, state)
        derate_effect = None
        if state == "underated":
            derated_ports = flat_states["derated"][1]
            derate_effect = {name: [u - d if u is not None and d is not None else 0.0
                                    for u, d in zip(flat_ports[name][1:], derated_ports[name][1:])]
                             for name in flat_ports}
        tables[state] = differences(flat_ports, model_ports, left_out(handoff_sdc), through, derate_effect, bounds)
        watched[state] = {name: (flat_ports[name][1:], model_ports.get(name, (None, None, None))[1:])
                          for name in watched_ports if name in flat_ports}
    return tables, watched, budgets


def differences(flat_ports, model_ports, left, through, derate_effect, bounds):
    rows = {}
    for name, (direction, *flat_slacks) in flat_ports.items():
        if name in left:
            continue
        if name in through:
            direction = "through"
        if name in bounds:
            direction = "asynchronous"
        model_slacks = model_ports.get(name, (direction, None, None))[1:]
        for index, (check, flat_slack, model_slack) in enumerate(zip(("setup", "hold"), flat_slacks, model_slacks)):
            # an asynchronous input that is not measured on both sides fails
            if flat_slack is None and model_slack is None and not (name in bounds and check == "setup"):
                continue
            row = rows.setdefault(f"{direction} {check}", {"ports": 0, "sum": 0.0, "low": (1e30, ""), "high": (-1e30, ""),
                                                           "flat": None, "model": None, "missing": [], "outside": []})
            if flat_slack is None or model_slack is None:
                row["missing"].append(name)
                continue
            row["ports"] += 1
            difference = model_slack - flat_slack
            allowed = PESSIMISM_PS + (max(derate_effect[name][index], 0.0) if derate_effect else 0.0)
            if difference > OPTIMISM_PS or difference < -allowed:
                row["outside"].append((difference, name))
            row["sum"] += difference
            row["low"] = min(row["low"], (difference, name))
            row["high"] = max(row["high"], (difference, name))
            row["flat"] = flat_slack if row["flat"] is None else min(row["flat"], flat_slack)
            row["model"] = model_slack if row["model"] is None else min(row["model"], model_slack)
    return rows


lef, lef_die, scale = check_abstract()
check_gds(lef, lef_die, scale)

if args.abstract_only:
    print("timing views not compared (--abstract-only)")
else:
    (work / "wrapper.v").write_text(wrapper_verilog())
    watched_ports = set()
    for mode in args.modes:
        for corner in args.corners:
            path = views / f"{TOP}_{mode}_{corner}.sdc"
            if path.is_file():
                watched_ports.update(asynchronous_bounds(path))
    if not watched_ports:
        fail("no asynchronous input is bounded in any mode SDC")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {(mode, corner): pool.submit(compare, mode, corner) for mode in args.modes for corner in args.corners}
    print(f"views: {'late only, as written by write_timing_model' if args.late_only else 'late (-max) and early (-min)'}; "
          f"band +{OPTIMISM_PS} ps optimistic, -{PESSIMISM_PS} ps pessimistic (less the derate effect without derates)")
    print(f"{'mode':<11} {'corner':<6} {'derates':<9} {'paths':<13} {'ports':>5} {'flat_ps':>8} {'model_ps':>8} "
          f"{'diff_ps: low':>12} {'mean':>6} {'high':>6} {'out':>4}  ports at low and high")
    results_by_corner = {}
    for (mode, corner), job in jobs.items():
        try:
            tables, watched, budgets = job.result()
        except RuntimeError as error:
            fail(f"{mode} {corner}: {error}")
            continue
        results_by_corner[(mode, corner)] = (watched, budgets)
        for state, rows in tables.items():
            if not sum(row["ports"] for row in rows.values()):
                fail(f"{mode} {corner} {state}: no port was timed on both sides")
            for kind in ("input setup", "input hold", "output setup", "output hold", "through setup", "through hold",
                         "asynchronous setup", "asynchronous hold"):
                if kind not in rows:
                    continue
                row = rows[kind]
                flat = f"{row['flat']:.1f}" if row["flat"] is not None else "-"
                model = f"{row['model']:.1f}" if row["model"] is not None else "-"
                mean = row["sum"] / row["ports"] if row["ports"] else 0.0
                (low, low_port), (high, high_port) = row["low"], row["high"]
                print(f"{mode:<11} {corner:<6} {state:<9} {kind:<13} {row['ports']:>5} {flat:>8} {model:>8} "
                      f"{low:>12.1f} {mean:>6.1f} {high:>6.1f} {len(row['outside']):>4}  {low_port} {high_port}")
                if row["missing"]:
                    fail(f"{mode} {corner} {state} {kind}: {len(row['missing'])} ports timed on one side only, "
                         f"first {row['missing'][0]}")
                if row["outside"]:
                    difference, name = max(row["outside"], key=lambda item: abs(item[0]))
                    fail(f"{mode} {corner} {state} {kind}: {len(row['outside'])} ports outside the band, "
                         f"worst {name} at {difference:+.1f} ps")

    # the asynchronous inputs port by port, in every mode, bounded or clocked
    print(f"asynchronous inputs{' (budgets from ' + args.async_table + ')' if args.async_table else ''}")
    print(f"{'mode':<11} {'corner':<6} {'derates':<9} {'port':<13} {'budget_ps':>9} {'setup: flat_ps':>14} "
          f"{'model_ps':>8} {'diff_ps':>7} {'hold: flat_ps':>13} {'model_ps':>8} {'diff_ps':>7}")
    for (mode, corner), (watched, budgets) in results_by_corner.items():
        for state, ports in watched.items():
            for name in sorted(watched_ports):
                if name not in ports:
                    fail(f"{mode} {corner} {state}: {name} was not timed on the flat block")
                    continue
                values = []
                for flat_slack, model_slack in zip(*ports[name]):
                    values += [f"{flat_slack:.1f}" if flat_slack is not None else "-",
                               f"{model_slack:.1f}" if model_slack is not None else "-",
                               f"{model_slack - flat_slack:+.1f}" if None not in (flat_slack, model_slack) else "-"]
                budget = f"{budgets[name]:.1f}" if name in budgets else "clocked"
                print(f"{mode:<11} {corner:<6} {state:<9} {name:<13} {budget:>9} {values[0]:>14} {values[1]:>8} "
                      f"{values[2]:>7} {values[3]:>13} {values[4]:>8} {values[5]:>7}")

print("HANDOFF CHECK", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
sys.exit(1 if failures else 0)
