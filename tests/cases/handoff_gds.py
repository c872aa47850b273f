# Writes the GDS inputs of the hand-off check's small block (GDS2 text):
# $PYTHON_EXE tests/cases/handoff_gds.py, from the repository's root
import klayout.db as db

GRID = 4000
PINS = {
    "a": (40, (0, 8, 0.2, 8.024)),
    "y": (50, (10, 15.8, 10.024, 16)),
    "VDD": (70, (4, 1, 4.544, 15)),
    "VSS": (70, (14, 1, 14.544, 15)),
}


def box(x1, y1, x2, y2):
    return db.Box(round(x1 * GRID), round(y1 * GRID), round(x2 * GRID), round(y2 * GRID))


def write(path, boundary=(0, 0, 20, 16), moved=None, labels=None):
    layout = db.Layout()
    layout.dbu = 1 / GRID
    top = layout.create_cell("lympstone_wmr")
    top.shapes(layout.layer(235, 0)).insert(box(*boundary))
    for name, (layer, rect) in PINS.items():
        if name == moved:
            rect = (rect[0], rect[1] + 0.048, rect[2], rect[3] + 0.048)
        top.shapes(layout.layer(layer, 0)).insert(box(*rect))
        top.shapes(layout.layer(layer, 251)).insert(box(*rect))
    for name in PINS:
        layer, rect = PINS[(labels or {}).get(name, name)]
        centre = db.Trans(round((rect[0] + rect[2]) / 2 * GRID), round((rect[1] + rect[3]) / 2 * GRID))
        top.shapes(layout.layer(layer, 2)).insert(db.Text(name, centre))
    options = db.SaveLayoutOptions()
    options.format = "GDS2Text"
    layout.write(path, options)


write("tests/cases/handoff_block.gds.txt")
write("tests/cases/handoff_boundary.gds.txt", boundary=(0, 0, 20.5, 16))
write("tests/cases/handoff_pin_shape.gds.txt", moved="a")
write("tests/cases/handoff_label.gds.txt", labels={"VDD": "VSS", "VSS": "VDD"})
