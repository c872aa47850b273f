# Run as: openroad -python -exit flow/layout_image.py --odb DB --view placed|clock|overflow --out PNG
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--view", choices=["placed", "clock", "overflow"], required=True)
    parser.add_argument("--report", help="global route congestion report, for the overflow view")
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
    else:
        overflow(canvas, block, args.report)

    canvas.outline(block.getCoreArea(), (0, 0, 0))
    write_png(args.out, canvas.image)


main()
