import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--raw", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF coordinates in quarter nanometres, the kit's grid
SCALE = 4000


def to_units(value):
    return round(float(value) * SCALE)


def to_microns(value):
    return f"{value / SCALE:.4f}".rstrip("0").rstrip(".")


# The widest spacing of each routing layer's table is what a router keeps
# between any wire and a die-wide obstruction. Cut back by that much, the
# obstruction leaves no room for a wire beside a pin, so it hides nothing.
clearance = {}
for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", open(args.tech).read(), re.M | re.S):
    if not re.search(r"TYPE\s+ROUTING", body):
        continue
    spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+(\S+)\s*;", body, re.M)]
    table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
    if table:
        spacings += [float(value) for value in re.findall(r"WIDTH\s+\S+\s+([\d.]+)", table.group(1))]
    clearance[name] = to_units(max(spacings))

text = open(args.raw).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
die = db.Box(0, 0, to_units(size.group(1)), to_units(size.group(2)))

pins = {}
for body in re.findall(r"^\s*PIN\s+\S+\s*\n(.*?)^\s*END\s+\S+\s*$", text, re.M | re.S):
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(layer, []).append(db.Box(*(to_units(value) for value in words[1:5])))

obstruction = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.M | re.S)
lines = []
layer = None
cut = 0
for line in obstruction.group(2).splitlines():
    words = line.replace(";", " ").split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        lines.append(line)
        if layer in pins:
            if layer not in clearance:
                raise SystemExit(f"abstract_lef: no spacing for pin layer {layer}")
            region = db.Region(die)
            for box in pins[layer]:
                region -= db.Region(box.enlarged(clearance[layer], clearance[layer]))
            indent = re.match(r"\s*", line).group(0) + " "
            for polygon in region.merged().each():
                for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    box = piece.bbox()
                    lines.append(f"{indent}RECT  {to_microns(box.left)} {to_microns(box.bottom)} "
                                 f"{to_microns(box.right)} {to_microns(box.top)} ;")
            cut += 1
    elif words[:1] == ["RECT"] and layer in pins:
        if db.Box(*(to_units(value) for value in words[1:5])) != die:
            raise SystemExit(f"abstract_lef: obstruction on {layer} is not the whole die: {line.strip()}")
    else:
        lines.append(line)

with open(args.out, "w") as stream:
    stream.write(text[:obstruction.start(2)] + "\n".join(lines) + "\n" + text[obstruction.end(2):])
print(f"abstract_lef: obstructions cut back from the pins on {cut} layers "
      f"({', '.join(f'{name} {to_microns(clearance[name])} um' for name in sorted(pins))})")
