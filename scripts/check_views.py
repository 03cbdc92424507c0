# Hand-off GDS check
import re
import sys

import pya

DESIGN = "tralee_ics"

# GDS layer numbers of TopVia2 and TopMetal2 in the kit's layer map
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}

views = globals().get("views")
if not views:
    print("views-check: FAIL, no views folder given (-rd views=DIR)")
    sys.exit(1)

failures = []

# Take the outline from the abstract
lef_path = f"{views}/{DESIGN}.lef"
size = None
try:
    with open(lef_path) as lef:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
    if size is None:
        failures.append(f"{lef_path} gives no SIZE, so the GDS outline cannot be compared")
except OSError as error:
    failures.append(f"cannot read {lef_path}, so the GDS outline cannot be compared: {error}")

# Read the stream
gds_path = f"{views}/{DESIGN}.gds"
print(f"views-check: reading {gds_path}")
layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    print(f"views-check: FAIL, KLayout cannot read {gds_path}: {error}")
    sys.exit(1)

# Find the top cell
tops = [cell.name for cell in layout.top_cells()]
print(f"views-check: GDS top cells {', '.join(tops) or 'none'}")
top = layout.cell(DESIGN)
if top is None or DESIGN not in tops:
    print(f"views-check: FAIL, {gds_path} has no top cell {DESIGN}")
    sys.exit(1)
for name in tops:
    if name != DESIGN:
        failures.append(f"{gds_path} has a second top cell {name}")

# Find the layers that hold shapes anywhere below the top cell
# A layer's bounding box through the hierarchy is empty exactly when no cell below the top draws on it.
used = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.dbbox(index).empty():
        used[(info.layer, info.datatype)] = top.dbbox(index)
own = sum(top.shapes(index).size() for index in layout.layer_indexes())
print(f"views-check: GDS {DESIGN} draws on {len(used)} layers, with {own} shapes of its own "
      f"and {top.child_instances()} instances")
if not used:
    failures.append(f"{DESIGN} in {gds_path} has no shapes")

# Keep TopVia2 and TopMetal2 clear for the chip
for (layer, datatype), box in sorted(used.items()):
    if layer in CHIP_LAYERS:
        failures.append(f"shapes on {CHIP_LAYERS[layer]} ({layer}/{datatype}) within {box}, a layer that belongs to the chip")

# Compare the extent with the outline
box = top.dbbox()
print(f"views-check: GDS extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
if size is not None:
    width, height = float(size.group(1)), float(size.group(2))
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        failures.append(f"GDS extent {box} leaves the outline {width} x {height} um of the abstract")

for failure in failures:
    print(f"views-check: FAIL, {failure}")
if failures:
    sys.exit(1)
print("views-check: GDS PASS")
