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

# Show only the named layers
shown = set(args.layers.split(","))
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else layer.name
    info = view.cellview(0).layout().get_info(layer.layer_index())
    layer.visible = info.name in shown
view.zoom_fit()
height = int(args.width * 1.6)
view.save_image(args.png_file, args.width, height)
print(f"picture: wrote {args.png_file}")
