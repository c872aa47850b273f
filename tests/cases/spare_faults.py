# Writes three bad copies of a database with spare cells, for the spare check:
# openroad -python -exit tests/cases/spare_faults.py --odb GOOD.odb --config flow/config.mk --out DIR
import argparse
import pathlib
import re
import sys

import odb

SPARE_NAME = re.compile(r"spare_([A-Za-z0-9]+)_g(\d+)_(\d+)_(\d+)$")


def read_distance(path):
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+SPARE_DISTANCE\s*[:?]?=\s*(\S+)", line)
        if match:
            return float(match.group(1))
    sys.exit("SPARE_DISTANCE is not set")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def spares(block):
    found = sorted((inst.getName(), inst) for inst in block.getInsts() if SPARE_NAME.match(inst.getName()))
    return [inst for _, inst in found]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# dont_touch on a cell or on its nets refuses the edit, so it is lifted
# for the edit alone
def destroy(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.getNet().isDoNotTouch()]
    for net in nets:
        net.setDoNotTouch(False)
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
    for net in nets:
        net.setDoNotTouch(True)


def spare_removed(block):
    # the first of two of a kind, whose twin keeps the distances as they were
    logic = [inst for inst in spares(block) if not inst.getName().startswith("spare_TIELO")]
    names = {inst.getName() for inst in logic}
    inst = next((inst for inst in logic if re.sub(r"_\d+$", "_1", inst.getName()) in names
                 and not inst.getName().endswith("_1")), logic[0])
    name = inst.getName()
    destroy(inst)
    return f"{name} destroyed"


def spare_output_loaded(block):
    # a spare output takes over one input of the nearest logic cell
    spare = next(inst for inst in spares(block) if not inst.getName().startswith("spare_TIELO"))
    output = next(iterm for iterm in spare.getITerms()
                  if iterm.getIoType() == "OUTPUT" and iterm.getSigType() not in ("POWER", "GROUND"))
    x, y = centre(spare)
    candidates = []
    for inst in block.getInsts():
        if SPARE_NAME.match(inst.getName()) or inst.getMaster().getType() != "CORE":
            continue
        for iterm in inst.getITerms():
            if iterm.getIoType() == "INPUT" and iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None:
                cx, cy = centre(inst)
                candidates.append((abs(cx - x) + abs(cy - y), inst.getName(), iterm))
                break
    _, _, load = min(candidates, key=lambda item: item[:2])
    spare.setDoNotTouch(False)
    net = output.getNet() or odb.dbNet_create(block, "spare_fault_load")
    if output.getNet() is None:
        output.connect(net)
    load.disconnect()
    load.connect(net)
    spare.setDoNotTouch(True)
    return f"{spare.getName()}/{output.getMTerm().getName()} drives {load.getInst().getName()}/{load.getMTerm().getName()} on {net.getName()}"


def spare_gap(block, distance):
    # every group within D of the row point nearest the core centre goes, so
    # that point is left farther than D from every spare
    core = block.getCoreArea()
    target = ((core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2)
    points = []
    for row in block.getRows():
        box = row.getBBox()
        x = min(max(target[0], box.xMin()), box.xMax())
        for y in (box.yMin(), box.yMax()):
            points.append((abs(x - target[0]) + abs(y - target[1]), (x, y)))
    point = min(points)[1]
    limit = distance * block.getDbUnitsPerMicron()
    groups = set()
    for inst in spares(block):
        cx, cy = centre(inst)
        if abs(cx - point[0]) + abs(cy - point[1]) <= limit:
            groups.add("g{}_{}".format(*SPARE_NAME.match(inst.getName()).group(2, 3)))
    removed = 0
    for inst in spares(block):
        if "g{}_{}".format(*SPARE_NAME.match(inst.getName()).group(2, 3)) in groups:
            destroy(inst)
            removed += 1
    for group in groups:
        net = block.findNet(f"spare_tie_lo_{group}")
        if net is not None:
            net.setDoNotTouch(False)
            odb.dbNet_destroy(net)
    units = block.getDbUnitsPerMicron()
    return (f"groups {' '.join(sorted(groups))} destroyed ({removed} cells), "
            f"({point[0] / units:.3f}, {point[1] / units:.3f}) left bare")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    distance = read_distance(args.config)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = {
        "spare_removed": spare_removed,
        "spare_output_loaded": spare_output_loaded,
        "spare_gap": lambda block: spare_gap(block, distance),
    }
    for name, make in cases.items():
        database, block = load(args.odb)
        if not spares(block):
            sys.exit(f"{args.odb} has no spare cells")
        print(f"{name}: {make(block)}")
        odb.write_db(database, str(out / f"{name}.odb"))
        database.destroy(database)


main()
