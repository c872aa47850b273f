import argparse
import bisect
import math
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--raw", required=True)
parser.add_argument("--measured", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--late", required=True)
parser.add_argument("--early", required=True)
parser.add_argument("--asynchronous", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"timing_views: {message}")


# measurements
inputs = {"model": {}, "flat": {}}
clocks = {"model": {}, "flat": {}}
outputs = {}
through = {}
with open(args.measured) as stream:
    for line in stream:
        words = line.split()
        if words[0] == "input":
            values = [None if value == "-" or abs(float(value)) > 1e20 else float(value) for value in words[3:]]
            inputs[words[1]][words[2]] = dict(zip(
                ["setup rise", "setup fall", "hold rise", "hold fall",
                 "late rise", "late fall", "early rise", "early fall"], values))
        elif words[0] == "clock":
            clocks[words[1]][words[3]] = {"name": words[2], "late": float(words[4]), "early": float(words[5])}
        elif words[0] == "output":
            outputs[(words[1], words[2], words[3])] = (float(words[4]), float(words[5]))
        elif words[0] == "through":
            through[(words[1], words[2], words[3])] = (float(words[4]), float(words[5]))
        else:
            fail(f"unread line in {args.measured}: {line.strip()}")

# derates, loads and asynchronous inputs from the hand-off SDC
sdc = re.sub(r"\\\n", " ", open(args.sdc).read())
derate = {"late": 1.0, "early": 1.0}
for line in sdc.splitlines():
    match = re.fullmatch(r"set_timing_derate -(early|late) (\S+)", line.strip())
    if match:
        derate[match.group(1)] = float(match.group(2))
    elif line.startswith("set_timing_derate") and "get_lib_cells" not in line:
        fail(f"derate not understood: {line}")
loads = {}
for value, names in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]", sdc, re.M):
    for name in names.split():
        loads[name] = float(value)
drivers = {}
for cell, pin, names in re.findall(r"^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?.*?\[get_ports \{([^}]*)\}\]", sdc, re.M):
    if "-input_transition_rise 0.0000 -input_transition_fall 0.0000" not in sdc.split(f"-lib_cell {cell} -pin", 1)[1].split("\n", 1)[0]:
        fail(f"driving cell {cell} with an input transition is not handled")
    for name in names.split():
        drivers[name] = (cell, pin)
bounds = {}
for line in sdc.splitlines():
    if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and "-from" in line:
        source = line.split("-from", 1)[1].split("-to", 1)[0]
        for names in re.findall(r"get_ports\s+\{([^}]*)\}", source):
            for name in names.split():
                bounds[name] = float(line.split()[-1])
asynchronous = set(bounds)


def interpolate(axis, values, x):
    index = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


def driver_tables(cell, pin):
    # cell_rise and cell_fall of the driving cell, with both axes, from the
    # corner's Liberty
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = None
            for line in stream:
                if text is None and re.match(rf"\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", line):
                    text = [line]
                elif text is not None:
                    if re.match(r"\s*cell\s*\(", line):
                        break
                    text.append(line)
            if text is None:
                continue
        body = "".join(text).replace("\\\n", " ")
        pin_body = re.search(rf"pin\s*\(\s*\"?{pin}\"?\s*\)(.*)", body, re.S).group(1)
        tables = {}
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(rf"{kind}\s*\(\w*\)\s*\{{(.*?)\}}", pin_body, re.S).group(1)
            slews = [float(value) for value in re.search(r'index_1\s*\("([^"]*)"\)', table).group(1).split(",")]
            loads = [float(value) for value in re.search(r'index_2\s*\("([^"]*)"\)', table).group(1).split(",")]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)", table, re.S).group(1))]
            tables[kind[5:]] = (slews, loads, rows)
        return tables
    fail(f"driving cell {cell} is in none of the corner's Liberty files")


driver_cache = {}


def driver_delay(port, rf, derate_value):
    # What OpenSTA adds for a set_driving_cell at zero input transition: the
    # cell's delay into the pin's capacitance, lumped, less its delay into
    # no load. Linear outside the table, as OpenSTA extends it.
    if port not in drivers:
        return 0.0
    if drivers[port] not in driver_cache:
        driver_cache[drivers[port]] = driver_tables(*drivers[port])
    slews, loads, rows = driver_cache[drivers[port]][rf]

    def at(load):
        column = [interpolate(loads, row, load) for row in rows]
        return interpolate(slews, column, 0.0)

    return (at(capacitances[port]) - at(0.0)) * derate_value


def check_margin(pin, rf, role, raw):
    # Margins are moved from the state in which the model was written (no
    # port drivers, no loads, no derates) to flat timing, by the change of
    # the port's slack less the change of its own arrival. The chip's
    # driver delays into the view's pins, data and clock, are then taken out
    # again, at the SDC's driving cell, so that the view stays right for
    # that driver.
    model, flat = inputs["model"].get(pin), inputs["flat"].get(pin)
    clock = clocks["flat"][related]
    if model is None or flat is None:
        fail(f"{pin} was not measured")
    arrival = "late" if role == "setup" else "early"
    needed = [model[f"{role} {rf}"], flat[f"{role} {rf}"], model[f"{arrival} {rf}"], flat[f"{arrival} {rf}"]]
    if None in needed:
        fail(f"{pin} {role} {rf}: no slack or no single clocked arrival")
    slack_model, slack_flat, arrival_model, arrival_flat = needed
    if role == "setup":
        data = driver_delay(pin, rf, derate["late"])
        clock_pin = driver_delay(related, "rise", derate["early"])
        return raw + (slack_model - slack_flat) + clock["early"] - (arrival_flat - arrival_model) - data + clock_pin
    data = driver_delay(pin, rf, derate["early"])
    clock_pin = driver_delay(related, "rise", derate["late"])
    return raw + (slack_model - slack_flat) + (arrival_flat - arrival_model) - clock["late"] + data - clock_pin


def delay_target(pin, rf):
    if timing_type == "combinational":
        key = (related, pin, rf)
        if key not in through:
            fail(f"no measured path from {related} to {pin} ({rf})")
        late, early = through[key]
        late -= min(driver_delay(related, edge, derate["late"]) for edge in ("rise", "fall"))
        early -= max(driver_delay(related, edge, derate["early"]) for edge in ("rise", "fall"))
    else:
        clock = clocks["flat"][related]
        key = (pin, clock["name"], rf)
        if key not in outputs:
            fail(f"no measured arrival at {pin} from {clock['name']} ({rf})")
        late, early = outputs[key]
        late -= clock["late"] + driver_delay(related, "rise", derate["late"])
        early -= clock["early"] + driver_delay(related, "rise", derate["early"])
    # the chip derates the arc as it derates any cell
    return late / derate["late"], early / derate["early"]


# pin capacitances of the model
capacitances = {}
current = None
for line in open(args.raw):
    if match := re.match(r'\s*pin\("(.*)"\)', line):
        current = match.group(1)
    elif current and (match := re.match(r"\s*capacitance : (\S+);", line)):
        capacitances[current] = float(match.group(1))
        current = None


late_lines, early_lines = [], []
pin = related = timing_type = table = axis = None
counts = {"checks": 0, "removed": 0, "delays": 0}
checks_by_pin = {}
removing = 0
for line in open(args.raw).read().splitlines():
    late_line = early_line = line
    stripped = line.strip()

    # The check arcs of an asynchronous input relate it to a clock that it
    # never meets, so they are removed and its budget goes to the table.
    if removing:
        removing += line.count("{") - line.count("}")
        match = re.match(r"timing_type : (\S+);", stripped)
        if match and match.group(1) not in ("setup_rising", "hold_rising"):
            fail(f"{pin}: asynchronous input with a {match.group(1)} arc")
        continue
    if stripped == "timing() {" and pin in asynchronous:
        removing = 1
        counts["removed"] += 1
        continue

    if stripped.startswith("library ("):
        name = re.search(r"library \((\S+)\)", stripped).group(1)
        early_line = line.replace(f"({name})", f"({name}_early)")
        header = ("/* Generated by flow/handoff/timing_model.tcl and timing_views.py from write_timing_model.\n"
                  "   Check arcs carry the block's derates. Delay arcs are {} arrivals with the SDC's\n"
                  f"   load, divided by its derates (late {derate['late']}, early {derate['early']}), which the chip\n"
                  "   applies to this cell as to any other. Asynchronous inputs have no arc: their budgets\n"
                  f"   are in {os.path.basename(args.asynchronous)}. */")
        late_lines.append(header.format("the latest"))
        early_lines.append(header.format("the earliest"))
    elif match := re.match(r'pin\("(.*)"\)', stripped):
        pin = match.group(1)
    elif stripped == "timing() {":
        related = timing_type = None
    elif match := re.match(r'related_pin : "(.*)";', stripped):
        related = match.group(1)
    elif match := re.match(r"timing_type : (\S+);", stripped):
        timing_type = match.group(1)
        if timing_type.endswith("falling") or timing_type == "falling_edge":
            fail(f"{pin}: falling clock edge arcs are not handled")
    elif match := re.match(r"(\w+)\((\w+)\) \{", stripped):
        table, axis = match.group(1), None
    elif match := re.match(r'index_1\("(.*)"\);', stripped):
        axis = [float(value) for value in match.group(1).split(",")]
    elif match := re.match(r'values\("(.*)"\);', stripped):
        values = [float(value) for value in match.group(1).split(",")]
        rf = "rise" if table.endswith("rise") or table.startswith("rise") else "fall"
        indent = line[:line.index("values")]
        if table in ("rise_constraint", "fall_constraint") and timing_type in ("setup_rising", "hold_rising"):
            role = timing_type.split("_")[0]
            checks_by_pin.setdefault((pin, role), set()).add(related)
            margin = check_margin(pin, rf, role, values[0])
            late_line = early_line = f'{indent}values("{margin:.5f}");'
            counts["checks"] += 1
        elif table in ("cell_rise", "cell_fall") and timing_type in ("rising_edge", "combinational"):
            late, early = delay_target(pin, rf)
            if axis is None:
                shift_late, shift_early = late - values[0], early - values[0]
            else:
                at_load = interpolate(axis, values, capacitances.get(pin, 0.0) + loads.get(pin, 0.0))
                shift_late, shift_early = late - at_load, early - at_load
            late_line = f'{indent}values("{",".join(f"{value + shift_late:.5f}" for value in values)}");'
            early_line = f'{indent}values("{",".join(f"{value + shift_early:.5f}" for value in values)}");'
            counts["delays"] += 1
        elif timing_type not in ("min_clock_tree_path", "max_clock_tree_path") and table.endswith(("rise", "fall")) \
                and "transition" not in table:
            fail(f"{pin}: table {table} of {timing_type} is not handled")
    late_lines.append(late_line)
    early_lines.append(early_line)

several = sorted(f"{pin} {role}" for (pin, role), related_pins in checks_by_pin.items() if len(related_pins) > 1)
if several:
    fail(f"{len(several)} inputs are checked against more than one clock, first {several[0]}")

# Budgets of the asynchronous inputs. The internal delay is the bound less
# the flat slack, setup of the first stage included, less the SDC driver's
# delay into the pin's capacitance, which the chip counts on its side. It is
# rounded up and the budget down, so the table never reads optimistic.
rows = []
for name in sorted(asynchronous):
    flat = inputs["flat"].get(name)
    if flat is None or flat["setup rise"] is None or flat["setup fall"] is None:
        fail(f"{name}: no flat slack against its max delay bound")
    internal = max(bounds[name] - flat[f"setup {rf}"] - driver_delay(name, rf, derate["late"]) for rf in ("rise", "fall"))
    internal = math.ceil(internal * 10) / 10
    budget = math.floor((bounds[name] - internal) * 10) / 10
    rows.append(f"{name:<14} {bounds[name]:>9.1f} {internal:>12.1f} {budget:>10.1f}")
with open(args.asynchronous, "w") as stream:
    stream.write(f"# Generated by flow/handoff/timing_views.py from flat timing with {os.path.basename(args.sdc)}.\n"
                 "# Internal delay from the pin to the first synchroniser stage, setup included, with the block's\n"
                 f"# derate late {derate['late']}. The chip bounds each pin with set_max_delay -ignore_clock_latency\n"
                 "# at the budget and cuts its hold.\n")
    stream.write(f"# {'port':<12} {'bound_ps':>9} {'internal_ps':>12} {'budget_ps':>10}\n")
    stream.write("".join(row + "\n" for row in rows) if rows else "# none: every input is clocked in this mode\n")

with open(args.late, "w") as stream:
    stream.write("\n".join(late_lines) + "\n")
with open(args.early, "w") as stream:
    stream.write("\n".join(early_lines) + "\n")
print(f"timing_views: {counts['checks']} check values derated, {counts['removed']} arcs of asynchronous inputs removed, "
      f"{len(rows)} budgets written, "
      f"{counts['delays']} delay tables set to the measured arrivals, derates late {derate['late']} early {derate['early']}")
