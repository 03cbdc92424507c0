#!/usr/bin/env python3
# Antenna check cases

import argparse
import os
from pathlib import Path

import klayout.db as db

LAYERS = {
    "Metal1": (8, 0),
    "Via1": (19, 0),
    "Metal2": (10, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
    "Via3": (49, 0),
    "Metal4": (50, 0),
    "Via4": (66, 0),
    "Metal5": (67, 0),
}

# Wire lengths west of the gate, 0.4 um wide, against 0.2418 um2 of inverter gate
WIRES = {"Metal2": 60.0, "Metal3": 90.0, "Metal4": 120.0}
DRIVER_X = 40.0


def um(value):
    return int(round(value * 1000))


def box(x1, y1, x2, y2):
    return db.Box(um(x1), um(y1), um(x2), um(y2))


def stack(top, layout, x, y, lowest, highest):
    names = list(LAYERS)
    for name in names[names.index(lowest):names.index(highest) + 1]:
        if name.startswith("Via"):
            shape = box(x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        else:
            shape = box(x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        top.shapes(layout.layer(*LAYERS[name])).insert(shape)


def build(kit, name, with_diode):
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell(name)

    # Copy the kit cells into the case
    cells = {}
    for cell_name in ["sg13g2_inv_1", "sg13g2_antennanp"] if with_diode else ["sg13g2_inv_1"]:
        cells[cell_name] = layout.create_cell(cell_name)
        cells[cell_name].copy_tree(kit.cell(cell_name))

    # Place the gate, with its driver far to the east on the same row
    inverter = cells["sg13g2_inv_1"].cell_index()
    top.insert(db.CellInstArray(inverter, db.Trans(0, 0)))
    top.insert(db.CellInstArray(inverter, db.Trans(um(DRIVER_X), 0)))

    # Stack vias on the gate's input pin and run the long wires west from it
    gate_x, gate_y = 0.47, 1.685
    stack(top, layout, gate_x, gate_y, "Via1", "Via4")
    for layer, length in WIRES.items():
        top.shapes(layout.layer(*LAYERS[layer])).insert(box(gate_x + 0.2 - length, gate_y - 0.2, gate_x + 0.2, gate_y + 0.2))

    # Join the driver's output only on Metal5, so that no diffusion reaches the gate through Metal4 or lower
    driver_x = DRIVER_X + 0.97
    stack(top, layout, driver_x, gate_y, "Via1", "Via4")
    top.shapes(layout.layer(*LAYERS["Metal5"])).insert(box(gate_x - 0.2, gate_y - 0.2, driver_x + 0.2, gate_y + 0.2))

    # Abut a diode cell east of the gate and strap its pin to the gate on Metal2
    if with_diode:
        top.insert(db.CellInstArray(cells["sg13g2_antennanp"].cell_index(), db.Trans(um(1.44), 0)))
        diode_x, diode_y = 1.44 + 0.68, 2.38
        stack(top, layout, diode_x, diode_y, "Via1", "Via1")
        metal2 = layout.layer(*LAYERS["Metal2"])
        top.shapes(metal2).insert(box(gate_x, gate_y - 0.2, diode_x + 0.2, gate_y + 0.2))
        top.shapes(metal2).insert(box(diode_x - 0.2, gate_y - 0.2, diode_x + 0.2, diode_y + 0.2))

    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()

    kit_gds = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"
    print(f"antenna-cases: reading {kit_gds}", flush=True)
    kit = db.Layout()
    kit.read(str(kit_gds))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, with_diode in [("antenna_bad", False), ("antenna_good", True)]:
        path = out / f"{name}.gds"
        build(kit, name, with_diode).write(str(path))
        print(f"antenna-cases: wrote {path}, top cell {name}, diode beside the gate: {'yes' if with_diode else 'no'}")


if __name__ == "__main__":
    main()
