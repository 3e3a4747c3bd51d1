#!/usr/bin/env python3
"""Layout picture"""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=420)
parser.add_argument("--layers", default="OUTLINE,REGIONS,M4,M4.PIN,M5.PIN,M6.PIN,M7.PIN",
                    help="layers to show, by name")
parser.add_argument("--bumps", help="bumps.txt of scripts/bumps.tcl, drawn as footprints")
parser.add_argument("--footprint", type=float, default=20.0, help="bump footprint in um")
parser.add_argument("--mark-prefix", help="draw a frame round each instance whose name starts with this prefix")
parser.add_argument("--mark-names", help="file of instance names (first word of each line), framed larger in green")
args = parser.parse_args()

# Read the DEF with the kit's technology, cell and macro LEFs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = sorted(glob.glob(os.path.join(platform, "asap7_tech_*.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
lefs += [os.path.join(platform, name) for name in ("fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Leave the power grid out so that cells and macros show
options.lefdef_config.produce_special_routing = False
print(f"picture: reading {args.def_file} with {len(lefs)} LEF files")

# Draw the layout and save it
view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()

# Draw the register-file outlines and the bump footprints as frames
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu
frame_width = int(0.8 / dbu)


def frame(layer, box):
    corners = [db.Point(box.left, box.bottom), db.Point(box.right, box.bottom), db.Point(box.right, box.top),
               db.Point(box.left, box.top), db.Point(box.left, box.bottom)]
    top.shapes(layer).insert(db.Path(corners, frame_width))


# The register files' LEF views carry no drawn outline, so their sizes
# come from the LEFs (um)
macro_sizes = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}
macro_layer = layout.layer(db.LayerInfo(1001, 0, "MACROS"))
macros = 0
for instance in top.each_inst():
    if instance.cell.name in macro_sizes:
        width, height = macro_sizes[instance.cell.name]
        frame(macro_layer, db.Box(0, 0, int(width / dbu), int(height / dbu)).transformed(instance.trans))
        macros += 1
print(f"picture: {macros} register-file outlines")
extra = ["MACROS"]
if args.bumps:
    half = args.footprint / 2 / dbu
    bump_layers = {net: layout.layer(db.LayerInfo(1002 + index, 0, f"BUMPS_{net}"))
                   for index, net in enumerate(("VDD", "VSS"))}
    count = 0
    with open(args.bumps) as bump_file:
        next(bump_file)
        for line in bump_file:
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"picture: unparsed line in {args.bumps}: {line.strip()}")
            x, y = float(fields[2]) / dbu, float(fields[3]) / dbu
            frame(bump_layers[fields[1]], db.Box(int(x - half), int(y - half), int(x + half), int(y + half)))
            count += 1
    if not count:
        raise SystemExit(f"picture: no bumps in {args.bumps}")
    print(f"picture: {count} bump footprints from {args.bumps}")
    extra += ["BUMPS_VDD", "BUMPS_VSS"]
if args.mark_prefix:
    mark_layer = layout.layer(db.LayerInfo(1004, 0, "MARKED"))
    marked = 0
    # The DEF reader keeps each instance's name as property 1
    for instance in top.each_inst():
        if str(instance.property(1) or "").startswith(args.mark_prefix):
            # The cells' LEF views load no drawn shapes, so a 2 um square
            # at the instance's origin marks it
            origin = instance.trans.disp
            frame(mark_layer, db.Box(origin.x - int(1.0 / dbu), origin.y - int(1.0 / dbu),
                                     origin.x + int(1.0 / dbu), origin.y + int(1.0 / dbu)))
            marked += 1
    if not marked:
        raise SystemExit(f"picture: no instance named {args.mark_prefix}*")
    print(f"picture: {marked} instances named {args.mark_prefix}* framed")
    extra += ["MARKED"]
if args.mark_names:
    with open(args.mark_names) as names_file:
        wanted = {line.split()[0] for line in names_file if line.strip() and not line.startswith("#")}
    used_layer = layout.layer(db.LayerInfo(1005, 0, "USED"))
    found = set()
    for instance in top.each_inst():
        name = str(instance.property(1) or "")
        if name in wanted:
            origin = instance.trans.disp
            frame(used_layer, db.Box(origin.x - int(2.5 / dbu), origin.y - int(2.5 / dbu),
                                     origin.x + int(2.5 / dbu), origin.y + int(2.5 / dbu)))
            found.add(name)
    if found != wanted:
        raise SystemExit(f"picture: {len(wanted - found)} listed instances not found, first {sorted(wanted - found)[0]}")
    print(f"picture: {len(found)} listed instances framed in green")
    extra += ["USED"]
view.add_missing_layers()
colours = {"MACROS": 0xffa000, "BUMPS_VDD": 0xd02020, "BUMPS_VSS": 0x2040d0, "MARKED": 0xff00ff, "USED": 0x00c000}

# Show only the named layers and the drawn frames
shown = set(args.layers.split(",")) | set(extra)
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else layer.name
    info = view.cellview(0).layout().get_info(layer.layer_index())
    layer.visible = info.name in shown
    if info.name in colours:
        layer.frame_color = colours[info.name]
        layer.fill_color = colours[info.name]
        layer.dither_pattern = 0
        layer.width = 2
view.zoom_fit()
height = int(args.width * 1.6)
view.save_image(args.png_file, args.width, height)
print(f"picture: wrote {args.png_file}")
