# Run as: openroad -python -exit flow/layout_image.py --odb DB --view placed|clock|overflow|usage --out PNG
import argparse
import re
import struct
import zlib

import numpy
import odb

SCALE = 6  # pixels per um
CELL = (200, 200, 200)
REGISTER = (90, 120, 200)
CLOCK_CELL = (220, 40, 40)
MACRO = (70, 70, 70)
TREE_COLOURS = {"core_clk": (30, 90, 220), "fabric_clk": (230, 120, 20), "ring_clk": (20, 160, 60)}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, block):
        self.units = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.width = int(die.dx() / self.units * SCALE) + 1
        self.height = int(die.dy() / self.units * SCALE) + 1
        self.image = numpy.full((self.height, self.width, 3), 255, dtype=numpy.uint8)

    def pixel(self, x, y):
        return (min(int(x / self.units * SCALE), self.width - 1),
                min(int(y / self.units * SCALE), self.height - 1))

    def fill(self, box, colour):
        x0, y0 = self.pixel(box.xMin(), box.yMin())
        x1, y1 = self.pixel(box.xMax(), box.yMax())
        self.image[y0:y1 + 1, x0:x1 + 1] = colour

    def outline(self, box, colour):
        x0, y0 = self.pixel(box.xMin(), box.yMin())
        x1, y1 = self.pixel(box.xMax(), box.yMax())
        self.image[y0:y1 + 1, x0] = colour
        self.image[y0:y1 + 1, x1] = colour
        self.image[y0, x0:x1 + 1] = colour
        self.image[y1, x0:x1 + 1] = colour

    def line(self, start, end, colour):
        (x0, y0), (x1, y1) = self.pixel(*start), self.pixel(*end)
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        xs = numpy.linspace(x0, x1, steps + 1).round().astype(int)
        ys = numpy.linspace(y0, y1, steps + 1).round().astype(int)
        self.image[ys, xs] = colour


def is_clock_cell(inst):
    return inst.getMaster().getName().startswith("ICG") or inst.getName().startswith(("clkbuf", "clkload", "delaybuf"))


def draw_cells(canvas, block, colour_of):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            continue
        canvas.fill(inst.getBBox(), colour_of(inst))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            canvas.fill(inst.getBBox(), MACRO)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def draw_tree(canvas, block, root_name, colour):
    pending = [block.findNet(root_name)]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        driver = net.getFirstOutput()
        if driver is None:
            continue
        source = centre(driver.getInst())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            canvas.line(source, centre(inst), colour)
            name = inst.getMaster().getName()
            if name.startswith(("BUF", "INV")):
                pending.append(inst.findITerm("Y").getNet())
            elif name.startswith("ICG"):
                pending.append(inst.findITerm("GCLK").getNet())


def overflow(canvas, block, report):
    # gcells that the global router reports over capacity, shaded by overflow
    pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:(\d+) "
                         r"usage:(\d+) overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    units = canvas.units
    totals = {"Horizontal": 0, "Vertical": 0}
    for kind, capacity, usage, excess, x0, y0, x1, y1 in pattern.findall(open(report).read()):
        totals[kind] += int(excess)
        level = min(int(excess) / max(int(capacity), 1) * 4, 1.0)
        fade = int(200 * (1 - level))
        colour = (255, fade, fade) if kind == "Horizontal" else (fade, fade, 255)
        box = odb.Rect(*(int(float(v) * units) for v in (x0, y0, x1, y1)))
        canvas.fill(box, colour)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            canvas.outline(inst.getBBox(), MACRO)
    print(f"overflow: horizontal {totals['Horizontal']}, vertical {totals['Vertical']}")


def usage(canvas, block, guides, layers):
    # route guide demand per gcell over the layers' track capacity, white at
    # none, yellow at half and red at full; each net counts once per gcell
    tech = block.getDataBase().getTech()
    boxes = re.findall(r"^(\d+) (\d+) (\d+) (\d+) (\w+)$", open(guides).read(), re.M)
    gcell = min(min(int(x1) - int(x0), int(y1) - int(y0)) for x0, y0, x1, y1, _ in boxes[:1000])
    die = block.getDieArea()
    shape = (die.yMax() // gcell + 1, die.xMax() // gcell + 1)
    demand = numpy.zeros(shape)
    capacity = sum(gcell / tech.findLayer(name).getPitch() for name in layers)
    net = set()
    for line in open(guides):
        fields = line.split()
        if len(fields) != 5:
            for layer_name, gx, gy in net:
                demand[gy, gx] += 1
            net = set()
            continue
        if fields[4] not in layers:
            continue
        x0, y0, x1, y1 = (int(v) // gcell for v in fields[:4])
        for gy in range(y0, max(y1, y0 + 1)):
            for gx in range(x0, max(x1, x0 + 1)):
                net.add((fields[4], gx, gy))
    level = numpy.clip(demand / capacity, 0.0, 1.0)
    red = numpy.where(level < 0.5, 255, 255).astype(numpy.uint8)
    green = numpy.where(level < 0.5, 255, 255 * (1 - level) * 2).clip(0, 255).astype(numpy.uint8)
    blue = numpy.where(level < 0.5, 255 * (1 - level * 2), 0).clip(0, 255).astype(numpy.uint8)
    colours = numpy.stack([red, green, blue], axis=-1)
    for gy in range(shape[0]):
        for gx in range(shape[1]):
            if demand[gy, gx]:
                canvas.fill(odb.Rect(gx * gcell, gy * gcell, (gx + 1) * gcell, (gy + 1) * gcell), colours[gy, gx])
    field = None
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            canvas.outline(inst.getBBox(), MACRO)
            if inst.getName().startswith("u_staging."):
                box = inst.getBBox()
                field = box if field is None else odb.Rect(min(field.xMin(), box.xMin()), min(field.yMin(), box.yMin()),
                                                           max(field.xMax(), box.xMax()), max(field.yMax(), box.yMax()))
    ratio = demand / capacity
    print(f"layers {' '.join(layers)}: gcell {gcell / canvas.units} um, capacity {capacity:.1f} tracks a gcell")
    print(f"whole die: mean {ratio.mean() * 100:.1f}%, max {ratio.max() * 100:.1f}%")
    if field is not None:
        inside = ratio[field.yMin() // gcell:field.yMax() // gcell + 1, field.xMin() // gcell:field.xMax() // gcell + 1]
        print(f"staging field {field.xMin() / canvas.units:.1f},{field.yMin() / canvas.units:.1f} to "
              f"{field.xMax() / canvas.units:.1f},{field.yMax() / canvas.units:.1f} um: mean {inside.mean() * 100:.1f}%, "
              f"max {inside.max() * 100:.1f}%, gcells over 80% {(inside > 0.8).sum()} of {inside.size}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--view", choices=["placed", "clock", "overflow", "usage"], required=True)
    parser.add_argument("--report", help="global route congestion report, for the overflow view")
    parser.add_argument("--guides", help="route guides, for the usage view")
    parser.add_argument("--layers", default="M6", help="layers of the usage view, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    canvas = Canvas(block)

    if args.view == "placed":
        draw_cells(canvas, block, lambda inst: CLOCK_CELL if is_clock_cell(inst)
                   else REGISTER if inst.getMaster().getName().startswith("SDFH") else CELL)
    elif args.view == "clock":
        draw_cells(canvas, block, lambda inst: CELL)
        for root, colour in TREE_COLOURS.items():
            draw_tree(canvas, block, root, colour)
    elif args.view == "overflow":
        overflow(canvas, block, args.report)
    else:
        usage(canvas, block, args.guides, args.layers.split(","))

    canvas.outline(block.getCoreArea(), (0, 0, 0))
    write_png(args.out, canvas.image)


main()
