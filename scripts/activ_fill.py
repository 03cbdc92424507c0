# Activ fill of the streamed block
#
# The standard-cell rows leave no room for Activ fill under the kit's keep-outs, so the block's Activ density
# (33.3% without fill) stays under the kit's 35% minimum. This script derives the kit's Activ:filler keep-outs
# from the streamed GDS, fills what is left (the ring between the rows and the die edge, and the macro halos)
# with squares and bars on the Activ:filler layer, and writes the filled GDS. The fill shapes go flat into the
# top cell; the pattern cells that place them are deleted before the GDS is written.
#
# Usage: python3 activ_fill.py SOURCE.gds TARGET.gds
# It fails when the fill is empty, when a shape lies off the 5 nm grid, outside the die margin or closer than
# the spacing to another fill shape, or when a pattern cell is left in the layout.
import sys
import time
import klayout.db as db

# Kit rules for Activ:filler (table Activ:filler of the kit's layout rules), in um
FILL_SPACE = 1.0        # AFil.b, fill to fill
FILL_MAX = 5.0          # AFil.a, widest fill
ACTIV_SPACE = 0.42      # AFil.c1, fill to Activ
POLY_CONT_SPACE = 1.1   # AFil.c, fill to Cont and GatPoly
NWELL_SPACE = 1.0       # AFil.d, fill to NWell and nBuLay edges
TRANS_SPACE = 1.0       # AFil.e, fill to TRANS
PWELL_BLOCK_SPACE = 1.5 # AFil.i, fill to PWell:block edges
# Block's own margins: from the die edge the largest keep-out above, so that whatever a chip draws beyond the
# edge keeps its distance; from the macros' outlines 2 um, since the SRAM layouts fill their own area.
DIE_MARGIN = 1.5
MACRO_MARGIN = 2.0
# Shapes, largest first, each in both orientations
SHAPES = ((5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (5.0, 1.0), (1.0, 5.0), (2.0, 2.0), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0))

source, target = sys.argv[1], sys.argv[2]
start = time.time()


def say(text):
    print(f'activ-fill: {time.time() - start:6.0f} s  {text}', flush=True)


def fail(text):
    print(f'activ-fill: FAIL, {text}', flush=True)
    sys.exit(1)


layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
store = db.DeepShapeStore()
store.threads = 4
say(f'read {source}, top cell {top.name}')


def deep(layer, datatype):
    return db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)), store)


def um(value):
    return int(round(value / dbu))


def edges_band(region, distance):
    # Area within distance of the region's edges, on both sides
    merged = region.merged()
    return merged.sized(um(distance)) - merged.sized(-um(distance))


# Keep-outs from the kit's Activ:filler rules
keepout = deep(1, 0).sized(um(ACTIV_SPACE))                             # AFil.c1, Activ
keepout += (deep(6, 0) + deep(5, 0)).sized(um(POLY_CONT_SPACE))         # AFil.c, Cont and GatPoly
keepout += edges_band(deep(31, 0), NWELL_SPACE)                         # AFil.d, NWell edges
keepout += edges_band(deep(32, 0), NWELL_SPACE)                         # AFil.d, nBuLay edges
keepout += deep(26, 0).sized(um(TRANS_SPACE))                           # AFil.e, TRANS
keepout += edges_band(deep(46, 21), PWELL_BLOCK_SPACE)                  # AFil.i, PWell:block edges
keepout += deep(1, 23)                                                  # Activ:nofill
say('keep-outs derived')

# Room inside the die margin and outside the macros' margin
die = db.Region(top.bbox())
inside = die.sized(-um(DIE_MARGIN))
macros = db.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith('RM_IHPSG13'):
        macros.insert(inst.bbox())
available = (inside - macros.sized(um(MACRO_MARGIN))) - keepout.flatten()
available.merge()
say(f'available area {available.area() * dbu * dbu:.0f} um2 in {available.count()} polygons')

# Fill largest shapes first; each footprint is the shape grown by half the spacing, and the next size fills what
# the footprints left
filler = layout.layer(1, 22)
scratch = layout.create_cell('activ_fill_scratch')
patterns = []
remaining = available
total = 0.0
for width, height in SHAPES:
    cell = layout.create_cell(f'activ_fill_{width}x{height}')
    patterns.append(cell.cell_index())
    shape = db.Box(0, 0, um(width), um(height))
    cell.shapes(filler).insert(shape)
    footprint = shape.enlarged(um(FILL_SPACE) // 2, um(FILL_SPACE) // 2)
    left = db.Region()
    scratch.fill_region(remaining, cell.cell_index(), footprint, None, left, db.Vector(0, 0), None)
    placed = 0
    for inst in scratch.each_inst():
        for trans in inst.cell_inst.each_cplx_trans():
            top.shapes(filler).insert(shape.transformed(trans))
            placed += 1
    scratch.clear_insts()
    total += placed * width * height
    say(f'{width} x {height} um: {placed} shapes')
    remaining = left

# Delete the scratch and pattern cells, which hold no instance now
layout.delete_cell(scratch.cell_index())
for index in patterns:
    layout.delete_cell(index)
left_over = [cell.name for cell in layout.each_cell() if cell.name.startswith('activ_fill')]
if left_over:
    fail(f'pattern cells left in the layout: {left_over}')

# Check the fill: on the grid, inside the die margin, spaced and not empty
fill = db.Region(top.shapes(filler))
if fill.is_empty():
    fail('no fill shape was placed')
offgrid = sum(1 for box in fill.each() if any(v % 5 for v in (box.bbox().left, box.bbox().bottom, box.bbox().right, box.bbox().top)))
if offgrid:
    fail(f'{offgrid} fill shapes lie off the 5 nm grid')
outside = fill - inside
if not outside.is_empty():
    fail(f'{outside.count()} fill shapes reach into the {DIE_MARGIN} um die margin')
too_close = fill.space_check(um(FILL_SPACE))
if not too_close.is_empty():
    fail(f'{too_close.count()} fill shape pairs stand closer than {FILL_SPACE} um')
too_wide = fill.merged().sized(-um(FILL_MAX) // 2).sized(um(FILL_MAX) // 2)
if not too_wide.is_empty():
    fail(f'{too_wide.count()} fill shapes are wider than {FILL_MAX} um')
say(f'Activ fill {total:.0f} um2 in {fill.count()} shapes, {100 * total / (die.area() * dbu * dbu):.2f}% of the die '
    f'{die.bbox().width() * dbu:.2f} x {die.bbox().height() * dbu:.2f} um')
layout.write(target)
say(f'wrote {target}')
