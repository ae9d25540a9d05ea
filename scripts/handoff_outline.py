# Usage: $PYTHON_EXE scripts/handoff_outline.py LEF GDS LAYER_TECH
# Compares an abstract's size and obstructions with its layout's outline.
import re
import sys

import klayout.db as db

lef_path, gds_path, tech_path = sys.argv[1:4]

# layer names of the kit's layer map
with open(tech_path) as tech:
    mapping = max(re.findall(r"layer_map\((.*?)\)</layer-map>", tech.read()), key=len)
layers = {}
for entry in re.findall(r"'([^']+)'", mapping):
    name, number = [part.strip() for part in entry.split(":")]
    layers[name] = tuple(int(value) for value in number.split("/"))

# outline and metal layers in use, from the layout
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()


def shapes(name):
    index = layout.find_layer(*layers[name])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


outline = shapes("DIEAREA")
if outline.is_empty():
    sys.exit(f"{gds_path} has no shape on DIEAREA {layers['DIEAREA']}")
outline_box = outline.bbox()
used = [name for name in layers if re.fullmatch(r"M\d+", name) and not shapes(name).is_empty()]

# size and obstructions of the abstract
text = open(lef_path).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
if not size or not obstruction:
    sys.exit(f"{lef_path} has no SIZE or no OBS")
units = 1 / layout.dbu
left, bottom = (-float(value) for value in origin.groups()) if origin else (0.0, 0.0)
size_box = db.Box(round(left * units), round(bottom * units),
                  round((left + float(size.group(1))) * units), round((bottom + float(size.group(2))) * units))
covered = {}
layer = None
for line in obstruction.group(1).splitlines():
    if match := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
        layer = match.group(1)
        covered.setdefault(layer, db.Region())
    elif match := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line):
        corners = [round(float(value) * units) for value in match.groups()]
        covered[layer].insert(db.Box(*corners))

failures = 0


def item(passed, text):
    global failures
    failures += not passed
    print(("PASS  " if passed else "FAIL  ") + text)


micron = lambda box: box.to_dtype(layout.dbu)
item(size_box == outline_box, f"size {micron(size_box)} against the layout's outline {micron(outline_box)}")
for name in used:
    gap = db.Region(outline_box) - covered.get(name, db.Region())
    if name not in covered:
        item(False, f"{name} is used in the layout and has no obstruction")
    elif gap.is_empty():
        item(True, f"{name} obstruction covers the outline")
    else:
        item(False, f"{name} obstruction leaves {gap.area() * layout.dbu ** 2:.3f} um2 of the outline open, "
                    f"within {micron(gap.bbox())}")
sys.exit(1 if failures else 0)
