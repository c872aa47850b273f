#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_spares.py --odb 6_final.odb --config flow/config.mk

import argparse
import bisect
import collections
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

SPARE_NAME = re.compile(r"spare_([A-Za-z0-9]+)_g(\d+)_(\d+)_(\d+)$")
TIE = "TIELOx1"
TIE_MASTERS = ("TIELO", "TIEHI")
FIXED = ("FIRM", "LOCKED")
STEP = 1.0
SHOWN = 5


class Unreadable(Exception):
    pass


def read_config(path):
    values = {}
    for line in pathlib.Path(path).read_text().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = re.sub(r"\s*#.*$", "", match.group(2)).strip()
    return values


def spare_mix(config):
    if "SPARE_MIX" not in config:
        raise Unreadable("SPARE_MIX is not set in the configuration")
    mix = {}
    for item in config["SPARE_MIX"].split():
        match = re.fullmatch(r"([A-Za-z0-9]+):(\d+)", item)
        if not match or int(match.group(2)) < 1 or match.group(1) in mix:
            raise Unreadable(f"SPARE_MIX entry '{item}' is not <type>:<count>")
        mix[match.group(1)] = int(match.group(2))
    if not mix:
        raise Unreadable("SPARE_MIX is empty")
    if TIE in mix:
        raise Unreadable(f"SPARE_MIX lists {TIE}, which each group gets once as its tie cell")
    return mix


def spare_distance(config):
    if "SPARE_DISTANCE" not in config:
        raise Unreadable("SPARE_DISTANCE is not set in the configuration")
    try:
        distance = float(config["SPARE_DISTANCE"])
    except ValueError:
        raise Unreadable(f"SPARE_DISTANCE '{config['SPARE_DISTANCE']}' is not a number in um")
    if distance <= 0:
        raise Unreadable(f"SPARE_DISTANCE {distance} is not positive")
    return distance


def listed(items):
    items = sorted(items)
    text = " ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def is_tie(inst):
    return inst.getMaster().getName().startswith(TIE_MASTERS)


def drivers(net):
    found = [iterm for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT")]
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return found


def describe(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return f"port {term.getName()}"


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == direction and iterm.getSigType() not in ("POWER", "GROUND")]


class Check:
    def __init__(self, block, mix, distance):
        self.block = block
        self.mix = mix
        self.distance = distance
        self.units = block.getDbUnitsPerMicron()
        self.results = []
        self.spares = {}
        self.ties = {}
        self.strays = []

        for inst in block.getInsts():
            match = SPARE_NAME.match(inst.getName())
            if not match:
                if inst.getName().startswith("spare_"):
                    self.strays.append(inst)
                continue
            kind, column, row, _ = match.groups()
            group = f"g{column}_{row}"
            if kind == TIE:
                self.ties.setdefault(group, []).append(inst)
            elif kind in mix:
                self.spares.setdefault(group, {}).setdefault(kind, []).append(inst)
            else:
                self.strays.append(inst)

    def um(self, value):
        return value / self.units

    def result(self, name, ok, detail):
        self.results.append((name, ok, detail))

    def all_spares(self):
        return [inst for kinds in self.spares.values() for insts in kinds.values() for inst in insts]

    def all_ties(self):
        return [inst for insts in self.ties.values() for inst in insts]

    def groups(self):
        problems = []
        names = sorted(set(self.spares) | set(self.ties))
        for group in names:
            kinds = self.spares.get(group, {})
            for kind, count in self.mix.items():
                found = len(kinds.get(kind, []))
                if found != count:
                    problems.append(f"{group} has {found} {kind} for {count}")
                for inst in kinds.get(kind, []):
                    if not inst.getMaster().getName().startswith(f"{kind}_ASAP7"):
                        problems.append(f"{inst.getName()} is {inst.getMaster().getName()}")
            ties = self.ties.get(group, [])
            if len(ties) != 1 or ties[0].getName() != f"spare_{TIE}_{group}_0":
                problems.append(f"{group} has {len(ties)} tie cells")
            for inst in ties:
                if not inst.getMaster().getName().startswith(f"{TIE}_ASAP7"):
                    problems.append(f"{inst.getName()} is {inst.getMaster().getName()}")
        problems += [f"{inst.getName()} is not a spare of the mix" for inst in self.strays]
        if not names:
            problems.append("no spare cells found")
        mix = " ".join(f"{kind}:{count}" for kind, count in self.mix.items())
        self.result("spare groups", not problems,
                    f"{len(names)} groups, {len(self.all_spares())} spares and {len(self.all_ties())} tie cells "
                    f"against {mix} a group, {len(problems)} fault{'' if len(problems) == 1 else 's'} {listed(problems)}".strip())

    def placement(self):
        problems = []
        insts = self.all_spares() + self.all_ties()
        for inst in insts:
            status = inst.getPlacementStatus()
            if status not in FIXED:
                problems.append(f"{inst.getName()} {status}")
            if not inst.isDoNotTouch():
                problems.append(f"{inst.getName()} not dont_touch")
        self.result("spare placement", bool(insts) and not problems,
                    f"{len(insts)} spare and tie cells, {len(problems)} not fixed or not dont_touch "
                    f"{listed(problems)}".strip())

    def inputs(self):
        problems = []
        pins = 0
        for group, kinds in self.spares.items():
            tie_net = f"spare_tie_lo_{group}"
            for insts in kinds.values():
                for inst in insts:
                    for iterm in signal_pins(inst, "INPUT"):
                        pins += 1
                        name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                        net = iterm.getNet()
                        if net is None:
                            problems.append(f"{name} open")
                            continue
                        # spare flops hang on a clock leaf
                        if iterm.isClocked():
                            if net.getSigType() != "CLOCK":
                                problems.append(f"{name} on {net.getName()}, which is no clock net")
                            continue
                        sources = drivers(net)
                        if not sources:
                            problems.append(f"{name} on {net.getName()}, which has no driver")
                        elif not all(isinstance(term, odb.dbITerm) and is_tie(term.getInst()) for term in sources):
                            problems.append(f"{name} on {net.getName()}, driven by {listed(describe(term) for term in sources)}")
                        elif net.getName() != tie_net:
                            problems.append(f"{name} on {net.getName()}, not {tie_net}")
        for group, ties in self.ties.items():
            for inst in ties:
                for iterm in signal_pins(inst, "OUTPUT"):
                    net = iterm.getNet()
                    if net is None or net.getName() != f"spare_tie_lo_{group}":
                        problems.append(f"{inst.getName()} drives {net.getName() if net else 'nothing'}")
        self.result("spare inputs tied", pins > 0 and not problems,
                    f"{pins} input pins, {len(problems)} not on their group's tie net or, for a clock pin, a clock net {listed(problems)}".strip())

    def outputs(self):
        problems = []
        pins = 0
        for inst in self.all_spares():
            for iterm in signal_pins(inst, "OUTPUT") + signal_pins(inst, "INOUT"):
                pins += 1
                net = iterm.getNet()
                if net is None:
                    continue
                others = len(net.getITerms()) + len(net.getBTerms()) - 1
                if others:
                    problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on {net.getName()} "
                                    f"with {others} other pin{'s' if others > 1 else ''}")
        self.result("spare outputs open", pins > 0 and not problems,
                    f"{pins} output pins, {len(problems)} loaded {listed(problems)}".strip())

    def sample_points(self):
        # every row edge, and along it every STEP um and both ends
        lines = collections.defaultdict(set)
        step = round(STEP * self.units)
        for row in self.block.getRows():
            box = row.getBBox()
            xs = list(range(box.xMin(), box.xMax(), step)) + [box.xMax()]
            lines[box.yMin()].update(xs)
            lines[box.yMax()].update(xs)
        return {y: sorted(xs) for y, xs in lines.items()}

    def farthest(self, centres, lines):
        # lower envelope of |x - cx| + |y - cy| along each line, in two sweeps
        worst = (-1, None)
        centres = sorted(centres)
        xs_of_centres = [cx for cx, _ in centres]
        for y, xs in lines.items():
            offsets = [abs(y - cy) for _, cy in centres]
            left = []
            best = None
            for (cx, _), dy in zip(centres, offsets):
                best = dy - cx if best is None else min(best, dy - cx)
                left.append(best)
            right = [None] * len(centres)
            best = None
            for index in range(len(centres) - 1, -1, -1):
                cx = centres[index][0]
                best = cx + offsets[index] if best is None else min(best, cx + offsets[index])
                right[index] = best
            for x in xs:
                split = bisect.bisect_right(xs_of_centres, x)
                nearest = min(x + left[split - 1] if split > 0 else float("inf"),
                              right[split] - x if split < len(centres) else float("inf"))
                if nearest > worst[0]:
                    worst = (nearest, (x, y))
        return worst

    def coverage(self):
        lines = self.sample_points()
        count = sum(len(xs) for xs in lines.values())
        limit = round(self.distance * self.units)
        worst = None
        per_type = []
        for kind in self.mix:
            centres = []
            for kinds in self.spares.values():
                for inst in kinds.get(kind, []):
                    box = inst.getBBox()
                    centres.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            if not centres:
                per_type.append(f"{kind} none")
                if worst is None or worst[1] is not None:
                    worst = (float("inf"), None, kind)
                continue
            distance, point = self.farthest(centres, lines)
            per_type.append(f"{kind} {self.um(distance):.2f}")
            if worst is None or (worst[1] is not None and distance > worst[0]):
                worst = (distance, point, kind)
        if not lines or worst is None:
            self.result("spare distance", False, f"{len(lines)} row edges, nothing to sample")
            return
        distance, point, kind = worst
        if point is None:
            worst_text = f"no {kind} placed"
        else:
            worst_text = (f"worst point ({self.um(point[0]):.3f}, {self.um(point[1]):.3f}) "
                          f"{self.um(distance):.2f} um from the nearest {kind}")
        self.result("spare distance", distance <= limit,
                    f"{worst_text}, against {self.distance:g} um, {count} points on the row edges every {STEP:g} um, "
                    f"by type {', '.join(per_type)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        mix = spare_mix(config)
        distance = spare_distance(config)
        if not pathlib.Path(args.odb).is_file():
            raise Unreadable(f"{args.odb} not found")
        tech = Tech()
        design = Design(tech)
        design.readDb(args.odb)
        block = design.getBlock()
        if block is None or len(block.getInsts()) == 0 or len(block.getRows()) == 0:
            raise Unreadable(f"{args.odb} holds no placed block with rows")
    except (Unreadable, OSError) as error:
        print(f"FAIL  input: {error}")
        print("spare check: not run")
        sys.exit(2)

    check = Check(block, mix, distance)
    check.groups()
    check.placement()
    check.inputs()
    check.outputs()
    check.coverage()

    for name, ok, detail in check.results:
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    failed = sum(1 for _, ok, _ in check.results if not ok)
    print(f"spare check: {len(check.results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
