# Activ fill of a streamed block
import sys
import time
import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
start = time.time()

def say(text):
    print(f'activ-fill: {time.time() - start:6.0f} s  {text}', flush=True)

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
store = db.DeepShapeStore()
store.threads = 1
say(f'read {source}')

def deep(layer, datatype):
    return db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)), store)

def um(value):
    return int(round(value / dbu))

# Keep-outs from the kit's Activ:filler rules
activ = deep(1, 0)
keepout = activ.sized(um(0.42))                                   # AFil.c1
keepout += (deep(6, 0) + deep(5, 0)).sized(um(1.1))               # AFil.c
nwell = deep(31, 0).merged()
keepout += nwell.sized(um(1.0)) - nwell.sized(-um(1.0))           # AFil.d
keepout += deep(32, 0).sized(um(1.0))                             # AFil.d, nBuLay
keepout += deep(26, 0).sized(um(1.0))                             # AFil.e
pwell_block = deep(46, 21).merged()
keepout += pwell_block.sized(um(1.5)) - pwell_block.sized(-um(1.5))  # AFil.i
keepout += deep(1, 23)                                            # Activ:nofill
say('keep-outs derived')

# Keep macros clear with a 2 um margin
die = db.Region(top.bbox())
macros = db.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith('RM_IHPSG13'):
        macros.insert(inst.bbox())
available = (die - macros.sized(um(2.0))) - keepout.flatten()
available.merge()
say(f'available area {available.area() * dbu * dbu:.0f} um2 in {available.count()} polygons')
for polygon in available.each():
    say(f'  polygon {polygon.bbox().to_dtype(dbu)}, {polygon.holes()} holes, {polygon.area() * dbu * dbu:.0f} um2')


# Fill largest bars first, on the 5 nm grid, 1.0 um apart
filler = layout.layer(1, 22)
space = um(1.0)
scratch = layout.create_cell('activ_fill_scratch')
remaining = available
total = 0
for width, height in ((5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)):
    cell = layout.create_cell(f'activ_fill_{width}x{height}')
    shape = db.Box(0, 0, um(width), um(height))
    cell.shapes(filler).insert(shape)
    footprint = shape.enlarged(space // 2, space // 2)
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
layout.delete_cell(scratch.cell_index())

fill = db.Region(top.shapes(filler))
offgrid = sum(1 for box in fill.each() if any(v % 5 for v in (box.bbox().left, box.bbox().bottom, box.bbox().right, box.bbox().top)))
say(f'Activ fill {total:.0f} um2, {fill.count()} shapes, {offgrid} off the 5 nm grid')
layout.write(target)
say(f'wrote {target}')
