# Changed copies of a GDS for the layer comparison

import argparse
import os

import klayout.db as kdb

GATE = (7, 0)
M3 = (30, 0)
SITE = 216


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f"gds_base_layer_change: {path} has {len(top)} top cells")
    return layout, top[0]


def centre_box(top, width, height):
    centre = top.bbox().center()
    return kdb.Box(centre.x, centre.y, centre.x + width, centre.y + height)


def add_shape(layout, top, layer):
    top.shapes(layout.layer(*layer)).insert(centre_box(top, 96, 1000))
    return f"one box on {layer[0]}/{layer[1]} in {top.name}"


def add_via(layout, top):
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("VIA_VIA12"):
            array = instance.cell_inst.dup()
            array.trans = kdb.Trans(kdb.Vector(0, 4 * SITE)) * array.trans
            top.insert(array)
            return f"one more {layout.cell(instance.cell_index).name} in {top.name}"
    raise SystemExit("gds_base_layer_change: no VIA_VIA12 instance in the top cell")


def move_cell(layout, top):
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.name.startswith("VIA_") and not cell.bbox().empty():
            instance.transform(kdb.Trans(kdb.Vector(SITE, 0)))
            return f"{cell.name} moved by one site in {top.name}"
    raise SystemExit("gds_base_layer_change: no placed cell in the top cell")


def main():
    parser = argparse.ArgumentParser(description="Write changed copies of a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    changes = {
        "base_shape": lambda layout, top: add_shape(layout, top, GATE),
        "metal_shape": lambda layout, top: add_shape(layout, top, M3),
        "via_instance": add_via,
        "moved_cell": move_cell,
    }
    for name, change in changes.items():
        # Change a fresh copy and write it
        layout, top = read(args.gds)
        description = change(layout, top)
        path = os.path.join(args.out, f"{name}.gds")
        options = kdb.SaveLayoutOptions()
        options.gds2_libname = "gds_base_layer_change"
        layout.write(path, options)
        print(f"gds_base_layer_change: {path}: {description}", flush=True)


if __name__ == "__main__":
    main()
