import sys

import klayout.db as db

gds_path = globals().get("gds", "build/redm_stream/final.gds")
lef_path = globals().get("lef", "build/redm_stream/redm_stream.lef")
cell_name = globals().get("cell", "redm_stream")

# Kit's GDS numbers of the routing layers; datatype 251 holds the pin shapes.
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DATATYPES = (0, 251)


def fail(message):
    print("ABSTRACT-CHECK FAIL: %s" % message)
    sys.exit(1)


# ABSTRACT
# Pin ports and obstructions together are what the top's router keeps clear.
covered = {name: [] for name in METALS}
in_macro = False
section = None
layer = None
size = None
try:
    lines = open(lef_path).read().splitlines()
except OSError as error:
    fail("cannot read %s (%s)" % (lef_path, error))
for number, line in enumerate(lines, 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        in_macro = words[1] == cell_name
        continue
    if not in_macro:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] in ("PORT", "OBS"):
        section = words[0]
        layer = None
    elif words[0] == "END" and len(words) == 1:
        section = None
    elif words[0] == "END" and words[1] == cell_name:
        in_macro = False
    elif section and words[0] == "LAYER":
        layer = words[1]
    elif section and words[0] == "RECT":
        if layer in covered:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            covered[layer].append(db.DBox(x0, y0, x1, y1))
    elif section and words[0] in ("POLYGON", "PATH", "VIA", "WIDTH"):
        fail("%s line %d: %s is not read by this check" % (lef_path, number, words[0]))
if size is None:
    fail("no MACRO %s with a SIZE in %s" % (cell_name, lef_path))
if not any(covered.values()):
    fail("no pin or obstruction on a routing layer in %s" % lef_path)

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail("cannot read %s (%s)" % (gds_path, error))
cell = layout.cell(cell_name)
if cell is None:
    fail("no cell %s in %s" % (cell_name, gds_path))

# METAL BEYOND THE ABSTRACT
# Every shape on a routing layer, the partition's cells included, must lie
# under a pin or an obstruction of its layer.
dbu = layout.dbu
total = 0
shapes = 0
for name, number in METALS.items():
    metal = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal.insert(db.Region(cell.begin_shapes_rec(index)))
    shapes += metal.count()
    allowed = db.Region([box.to_itype(dbu) for box in covered[name]])
    beyond = (metal - allowed).merged()
    if beyond.is_empty():
        print("%s: %d shapes, all under the abstract" % (name, metal.count()))
        continue
    total += beyond.count()
    box = beyond.bbox().to_dtype(dbu)
    print("%s: %d areas beyond the abstract, %.4f um2, within (%.3f, %.3f) to (%.3f, %.3f)" % (
        name, beyond.count(), beyond.area() * dbu * dbu, box.left, box.bottom, box.right, box.top))
    for polygon in list(beyond.each())[:5]:
        area = polygon.bbox().to_dtype(dbu)
        print("    (%.3f, %.3f) to (%.3f, %.3f)" % (area.left, area.bottom, area.right, area.top))
if shapes == 0:
    fail("no shape on any routing layer of %s in %s" % (cell_name, gds_path))
if total:
    fail("%d areas of %s metal lie beyond the pins and obstructions of %s" % (total, cell_name, lef_path))
print("ABSTRACT-CHECK PASS: %d shapes of %s lie under the pins and obstructions of %s" % (
    shapes, cell_name, lef_path))
