#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb --config flow/config.mk
#     or: openroad -python -exit scripts/check_floorplan.py --def PLACED.def --config flow/config.mk

import argparse
import os
import pathlib
import re
import sys

from openroad import Design, Tech

ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.02
# 48% at the first synthesis, with room for scan flops, port buffers and repair
UTILISATION_RANGE = (0.46, 0.62)
TOP_LAYER = "M7"

EDGES = {
    "north": ["pt_in_", "ring_", "clk_", "scan_clk", "scan_in", "scan_en", "rate_sel", "test_mode",
              "core_rst_n", "fabric_rst_n", "ring_rst_n"],
    "west": ["rsp_", "rdd_", "cmd_", "ack_", "oos_"],
    "east": ["mir_", "cpl_"],
    "south": ["axi_", "pt_out_", "scan_out"],
}

# unit, master, side its pins face
MACROS = [
    ("u_matcher.", "fakeram7_64x256", "west"),
    ("u_matcher.", "fakeram_256x64", "west"),
    ("u_completion.", "fakeram_256x128", "east"),
    ("u_ack_tracker.", "fakeram_256x64", "east"),
]
STAGING = ("u_staging.", "fakeram_256x128")


def read_config(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def platform_lefs():
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = [platform / "asap7_tech_1x_201209.lef"]
    lefs += [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [platform / f"{name}.lef" for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")]
    return lefs


class Check:
    def __init__(self, block, config):
        self.block = block
        self.config = config
        self.units = block.getDbUnitsPerMicron()
        self.failures = []
        self.passes = []

    def um(self, value):
        return value / self.units

    def result(self, name, ok, detail):
        (self.passes if ok else self.failures).append(f"{name}: {detail}")

    def outline(self):
        core = self.block.getCoreArea()
        width, height = self.um(core.dx()), self.um(core.dy())
        ratio = width / height
        self.result("outline", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                    f"core {width:.2f} x {height:.2f} um, {ratio:.3f} wide for each unit of height")

    def utilisation(self):
        core = self.block.getCoreArea()
        area = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST") or master.isFiller():
                continue
            area += master.getWidth() * master.getHeight()
        share = area / (core.dx() * core.dy())
        low, high = UTILISATION_RANGE
        self.result("utilisation", low <= share <= high,
                    f"{share:.1%} of the core, cells and macros, against {low:.0%} to {high:.0%}")

    def macro_insts(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def pin_side(self, inst):
        """The macro edge that its signal pins lie on, after orientation."""
        box = inst.getBBox()
        xs = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(x)
        if not xs:
            return "none"
        mean = sum(xs) / len(xs)
        if abs(mean - box.xMin()) < 0.1 * box.getDX():
            return "west"
        if abs(mean - box.xMax()) < 0.1 * box.getDX():
            return "east"
        return "elsewhere"

    def macros(self):
        core = self.block.getCoreArea()
        row_height = self.block.getRows()[0].getSite().getHeight()
        site_width = self.block.getRows()[0].getSite().getWidth()
        insts = self.macro_insts()
        self.result("macro count", len(insts) == 8, f"{len(insts)} macros")
        for inst in insts:
            name = inst.getName()
            box = inst.getBBox()
            orientation = inst.getOrient()
            self.result(f"macro {name} orientation", orientation in ("R0", "MY"), orientation)
            self.result(f"macro {name} status", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                        inst.getPlacementStatus())
            flush = (box.yMin() - core.yMin()) % row_height == 0 and (box.xMin() - core.xMin()) % site_width == 0
            self.result(f"macro {name} on rows", flush, f"origin ({self.um(box.xMin()):.3f}, {self.um(box.yMin()):.3f})")
            inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                      and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
            self.result(f"macro {name} inside core", inside, "")

        for unit, master, side in MACROS:
            found = [inst for inst in insts if inst.getName().startswith(unit) and inst.getMaster().getName() == master]
            for inst in found:
                faces = self.pin_side(inst)
                self.result(f"macro {inst.getName()} pins", faces == side, f"face {faces}, planned {side}")
            self.result(f"macro {unit}{master} found", len(found) == 1, f"{len(found)} found")

        staging = sorted((inst for inst in insts if inst.getName().startswith(STAGING[0])
                          and inst.getMaster().getName() == STAGING[1]), key=lambda inst: inst.getBBox().xMin())
        self.result("staging macros", len(staging) == 4, f"{len(staging)} found")
        for left, right in zip(staging[0::2], staging[1::2]):
            facing = self.pin_side(left) == "east" and self.pin_side(right) == "west"
            self.result(f"staging pair {left.getName()} {right.getName()}", facing,
                        f"pins face {self.pin_side(left)} and {self.pin_side(right)}")

    def keep_outs(self):
        halo_x = round(float(self.config["MACRO_ROWS_HALO_X"]) * self.units)
        halo_y = round(float(self.config["MACRO_ROWS_HALO_Y"]) * self.units)
        zones = []
        for inst in self.macro_insts():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
        intruders = []
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            for name, x0, y0, x1, y1 in zones:
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    intruders.append(f"{inst.getName()} in {name}")
        self.result("keep-outs", not intruders,
                    f"{len(intruders)} cells inside a macro halo {' '.join(intruders[:5])}".strip())

    def pins(self):
        die = self.block.getDieArea()
        edge_of = {}
        positions = {}
        unplaced = []
        for term in self.block.getBTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if not boxes:
                unplaced.append(term.getName())
                continue
            box = boxes[0]
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            positions[term.getName()] = (x, y, box.getTechLayer().getName())
            if box.yMax() == die.yMax():
                edge_of[term.getName()] = "north"
            elif box.yMin() == die.yMin():
                edge_of[term.getName()] = "south"
            elif box.xMin() == die.xMin():
                edge_of[term.getName()] = "west"
            elif box.xMax() == die.xMax():
                edge_of[term.getName()] = "east"
            else:
                edge_of[term.getName()] = "inside"
        self.result("pins placed", not unplaced, f"{len(unplaced)} unplaced {' '.join(unplaced[:5])}".strip())

        wrong = []
        for name, edge in edge_of.items():
            # longest prefix decides, so ring_rst_n stays with the resets
            best = max(((len(p), side) for side, prefixes in EDGES.items() for p in prefixes if name.startswith(p)),
                       default=(0, None))[1]
            if best != edge:
                wrong.append(f"{name} on {edge}, planned {best}")
        self.result("pin sides", not wrong, f"{len(wrong)} misplaced {' '.join(wrong[:5])}".strip())

        misaligned = []
        pairs = 0
        for name, (x, _, _) in positions.items():
            if not name.startswith("pt_in_"):
                continue
            partner = name.replace("pt_in_", "pt_out_", 1)
            if partner not in positions:
                misaligned.append(f"{partner} missing")
                continue
            pairs += 1
            if positions[partner][0] != x:
                misaligned.append(f"{name} at {self.um(x):.3f}, {partner} at {self.um(positions[partner][0]):.3f}")
        self.result("pass-through columns", pairs > 0 and not misaligned,
                    f"{pairs} pairs, {len(misaligned)} apart {' '.join(misaligned[:3])}".strip())

        high = [name for name, (_, _, layer) in positions.items() if layer_index(layer) > layer_index(TOP_LAYER)]
        self.result("pin layers", not high, f"{len(high)} pins above {TOP_LAYER}")

    def layers(self):
        settings = {key: self.config.get(key, "") for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")}
        ok = settings["MAX_ROUTING_LAYER"] and layer_index(settings["MAX_ROUTING_LAYER"]) <= layer_index(TOP_LAYER)
        self.result("routing layers", bool(ok), f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
        high = set()
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer() if not box.isVia() else None
                    if layer is not None and layer_index(layer.getName()) > layer_index(TOP_LAYER):
                        high.add(f"{net.getName()} on {layer.getName()}")
        self.result("supply layers", not high, f"{len(high)} above {TOP_LAYER} {' '.join(sorted(high)[:3])}".strip())

    def scan(self):
        plain = []
        scan = 0
        unconnected = []
        spares = 0
        for inst in self.block.getInsts():
            master = inst.getMaster().getName()
            # spare flops stay off the chains, with SE tied low
            if inst.getName().startswith("spare_"):
                spares += 1
                continue
            if master.startswith("DFF") or master.startswith("SDFL"):
                plain.append(inst.getName())
            elif master.startswith("SDFH"):
                scan += 1
                if not reaches_scan_enable(inst.findITerm("SE").getNet()):
                    unconnected.append(inst.getName())
        self.result("scan flops", scan > 0 and not plain,
                    f"{scan} scan flops, {len(plain)} plain flops, {spares} spare cells left out {' '.join(plain[:3])}".strip())
        self.result("scan enable", not unconnected,
                    f"{len(unconnected)} scan flops with SE off scan_en {' '.join(unconnected[:3])}".strip())


def reaches_scan_enable(net):
    # back from an SE pin through the buffer tree that repair builds on scan_en
    while net is not None:
        if net.getName() == "scan_en" or any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            return True
        driver = net.getFirstOutput()
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def layer_index(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--config", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legal yet, so keep-outs are reported and not judged")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    tech = Tech()
    if args.def_file:
        for lef in platform_lefs():
            tech.readLef(str(lef))
    design = Design(tech)
    if args.def_file:
        design.readDef(args.def_file)
    else:
        design.readDb(args.odb)

    check = Check(design.getBlock(), read_config(args.config))
    check.outline()
    check.utilisation()
    check.macros()
    if args.global_placement:
        print("note  keep-outs: not judged before detailed placement")
    else:
        check.keep_outs()
    check.pins()
    check.layers()
    check.scan()

    if args.verbose:
        for line in check.passes:
            print(f"pass  {line}")
    for line in check.failures:
        print(f"FAIL  {line}")
    print(f"floorplan check: {len(check.passes)} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


main()
