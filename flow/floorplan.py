#!/usr/bin/env python3
# Run as: openroad -python -exit flow/floorplan.py --odb 1_synth.odb --config flow/config.mk --out DIR
# Writes DIR/macro_placement.tcl and DIR/pin_placement.tcl, both generated.

import argparse
import math
import pathlib
import re

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PIN_TRACK = 0.048

# Eight rows (2.16 um) is the least step that puts a macro on a row and its
# M4 pins on the M4 tracks at once; place_macro moves a macro off its row to
# reach the tracks otherwise.
MACRO_Y_STEP = 8 * ROW_HEIGHT

# Macros by unit, west to east along the response path. A macro is found by
# its master and the unit instance it sits under, so wrapper names do not matter.
WEST_COLUMN = [("fakeram7_64x256", "u_matcher"), ("fakeram_256x64", "u_matcher")]
STAGING = ("fakeram_256x128", "u_staging")
EAST_COLUMN = [("fakeram_256x128", "u_completion"), ("fakeram_256x64", "u_ack_tracker")]

# Gap between the pin edges of a facing staging pair, for the pack and read registers.
STAGING_CHANNEL = 24.0

# Keep-out band above and below each channel end, where routing leaves the macro field.
MOUTH_DEPTH = 6.48

# Pins by edge, listed from north to south on the side edges and west to east on the others.
WEST_PINS = ["oos_", "rdd_", "rsp_", "ack_", "cmd_"]
EAST_PINS = ["mir_", "cpl_"]
NORTH_CONTROL = ["clk_core_a", "clk_core_b", "clk_fabric", "clk_ring", "scan_clk",
                 "core_rst_n", "fabric_rst_n", "ring_rst_n", "rate_sel", "test_mode", "scan_en"]
PASS_THROUGH_FIELDS = ["data", "ctrl", "valid", "ready"]


def read_config(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def snap(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 4)


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Floorplan:
    def __init__(self, block, config):
        self.block = block
        self.core = [float(v) for v in config["CORE_AREA"].split()]
        self.die = [float(v) for v in config["DIE_AREA"].split()]
        self.halo_x = float(config["MACRO_ROWS_HALO_X"])
        self.halo_y = float(config["MACRO_ROWS_HALO_Y"])
        self.placements = []
        self.mouths = []

    def find_macros(self, master, unit):
        found = [inst for inst in self.block.getInsts()
                 if inst.getMaster().getName() == master and inst.getName().startswith(unit + ".")]
        if not found:
            raise SystemExit(f"no {master} macro under a '{unit}' instance")
        return sorted(found, key=lambda inst: inst.getName())

    def size(self, inst):
        master = inst.getMaster()
        units = self.block.getDbUnitsPerMicron()
        return master.getWidth() / units, master.getHeight() / units

    def place(self, inst, x, y, orientation):
        x0, y0 = self.core[0], self.core[1]
        x = x0 + snap(x - x0, SITE_WIDTH)
        y = y0 + snap(y - y0, MACRO_Y_STEP)
        self.placements.append((inst, x, y, orientation))
        return x, y

    def macros(self):
        x0, y0, x1, y1 = self.core
        width, height = x1 - x0, y1 - y0

        west = [self.find_macros(master, unit)[0] for master, unit in WEST_COLUMN]
        staging = self.find_macros(*STAGING)
        east = [self.find_macros(master, unit)[0] for master, unit in EAST_COLUMN]
        if len(staging) != 4:
            raise SystemExit(f"expected four staging macros, found {len(staging)}")

        west_width = max(self.size(inst)[0] for inst in west)
        bank_width, bank_height = self.size(staging[0])
        pair_width = 2 * bank_width + STAGING_CHANNEL
        east_width = max(self.size(inst)[0] for inst in east)

        # bands of logic on both sides, and equal gaps between the macro groups
        band = 0.15 * width
        spare = width - 2 * band - west_width - 2 * pair_width - east_width
        gap = spare / 3
        if gap < 0:
            raise SystemExit("core too narrow for the macro row")

        # west column: pins face west toward the matcher
        x = x0 + band
        self.stack(west, x, "R0", y0, height)
        x += west_width + gap

        # staging: two facing pairs, MY on the west with its pins east, R0 beside it
        staging_y = y0 + (height - bank_height) / 2
        for pair in (staging[0:2], staging[2:4]):
            left, _ = self.place(pair[0], x, staging_y, "MY")
            right, bottom = self.place(pair[1], x + bank_width + STAGING_CHANNEL, staging_y, "R0")
            self.add_mouths(left + bank_width, right, bottom, bottom + bank_height)
            x += pair_width + gap

        # east column: both MY so the pins face east toward the completion poster
        self.stack(east, x1 - band - east_width, "MY", y0, height)

    def stack(self, insts, x, orientation, y0, height):
        total = sum(self.size(inst)[1] for inst in insts) + 2 * self.halo_y * (len(insts) - 1)
        y = y0 + (height - total) / 2
        for inst in insts:
            self.place(inst, x, y, orientation)
            y += self.size(inst)[1] + 2 * self.halo_y

    def add_mouths(self, left, right, bottom, top):
        self.mouths.append((left, top, right, top + MOUTH_DEPTH))
        self.mouths.append((left, bottom - MOUTH_DEPTH, right, bottom))

    def write_macros(self, path):
        lines = []
        for inst, x, y, orientation in self.placements:
            lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
        lines.append("")
        lines.append("set units [[ord::get_db_block] getDbUnitsPerMicron]")
        lines.append("")
        lines.append("# halos: tapcell cuts the rows there, and the global placer keeps out too")
        for inst, x, y, orientation in self.placements:
            width, height = self.size(inst)
            halo = (x - self.halo_x, y - self.halo_y, x + width + self.halo_x, y + height + self.halo_y)
            box = " ".join(f"[expr {{round({v:.3f} * $units)}}]" for v in halo)
            lines.append(f"odb::dbBlockage_create [ord::get_db_block] {box}")
        lines.append("")
        lines.append("# channel mouths")
        for left, bottom, right, top in self.mouths:
            box = " ".join(f"[expr {{round({v:.3f} * $units)}}]" for v in (left, bottom, right, top))
            lines.append(f"[odb::dbBlockage_create [ord::get_db_block] {box}] setSoft")
        path.write_text("\n".join(lines) + "\n")

    def ports(self, prefix):
        found = [term.getName() for term in self.block.getBTerms()
                 if term.getName().startswith(prefix) and term.getSigType() not in ("POWER", "GROUND")]
        if not found:
            raise SystemExit(f"no port starts with {prefix}")
        return sorted(found, key=bit_key)


def spread(names, start, end, pitch=None):
    """Pin names with their centres, evenly between start and end on the track grid."""
    if not names:
        return []
    if pitch is None:
        pitch = max(PIN_TRACK * 2, snap((end - start) / len(names), PIN_TRACK))
    if pitch * len(names) > end - start + 1e-6:
        raise SystemExit(f"{len(names)} pins do not fit between {start:.2f} and {end:.2f}")
    first = start + (end - start - pitch * (len(names) - 1)) / 2
    return [(name, first + i * pitch) for i, name in enumerate(names)]


def pin_commands(plan):
    dx0, dy0, dx1, dy1 = plan.die
    width = dx1 - dx0
    height = dy1 - dy0
    centre = dx0 + width / 2
    margin = 2.0
    pins = []

    # pass-through: each pt_out_ bit at the x of its pt_in_ bit, split around the clock pins
    incoming = []
    for field in PASS_THROUGH_FIELDS:
        incoming += plan.ports(f"pt_in_{field}")
    outgoing = [name.replace("pt_in_", "pt_out_", 1) for name in incoming]
    half = len(incoming) // 2
    pass_pitch = 0.192
    control_span = 0.384 * (len(NORTH_CONTROL) + 2)
    field = pass_pitch * half
    field_west = centre - control_span / 2 - field
    field_east = centre + control_span / 2 + field
    bits = list(zip(incoming, outgoing))
    columns = spread(bits[:half], field_west, centre - control_span / 2, pass_pitch)
    columns += spread(bits[half:], centre + control_span / 2, field_east, pass_pitch)
    for (pin_in, pin_out), x in columns:
        pins.append((pin_in, "M5", x, dy1))
        pins.append((pin_out, "M5", x, dy0))

    # north: ring at the west, clocks and straps at the centre above the tree root, scan in at the east
    for name, x in spread(plan.ports("ring_"), dx0 + margin, field_west - margin):
        pins.append((name, "M5", x, dy1))
    for name, x in spread(NORTH_CONTROL, centre - control_span / 2, centre + control_span / 2):
        pins.append((name, "M5", x, dy1))
    for name, x in spread(plan.ports("scan_in"), field_east + margin, dx1 - margin):
        pins.append((name, "M5", x, dy1))

    # south: AXI under the fabric side of placement, scan out at the east
    for name, x in spread(plan.ports("axi_"), dx0 + margin, field_west - margin):
        pins.append((name, "M5", x, dy0))
    for name, x in spread(plan.ports("scan_out"), field_east + margin, dx1 - margin):
        pins.append((name, "M5", x, dy0))

    # west and east: interfaces stacked north to south, each over its share of the edge
    for prefixes, x in ((WEST_PINS, dx0), (EAST_PINS, dx1)):
        groups = [plan.ports(prefix) for prefix in prefixes]
        total = sum(len(group) for group in groups)
        top = dy1 - margin
        span = height - 2 * margin
        for group in groups:
            share = span * len(group) / total
            for name, y in spread(group, top - share, top):
                pins.append((name, "M4", x, y))
            top -= share

    return pins


def write_pins(pins, path):
    lines = []
    for name, layer, x, y in pins:
        size = "0.024 0.2" if layer == "M5" else "0.2 0.024"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}} -force_to_die_boundary")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    plan = Floorplan(db.getChip().getBlock(), read_config(args.config))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    plan.macros()
    plan.write_macros(out / "macro_placement.tcl")

    pins = pin_commands(plan)
    placed = {name for name, *_ in pins}
    missing = [term.getName() for term in plan.block.getBTerms()
               if term.getName() not in placed and term.getSigType() not in ("POWER", "GROUND")]
    if missing:
        raise SystemExit(f"ports with no edge: {' '.join(missing[:10])}")
    write_pins(pins, out / "pin_placement.tcl")


main()
