# Render a DEF or GDS of one level to a PNG for the run records and README
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF or GDS file")
parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first (DEF only)")
parser.add_argument("--gds", action="append", default=[], help="cell and macro layouts (DEF only)")
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--hide", action="append", default=[], help="layer names to leave out")
args = parser.parse_args()

for path in [args.layout, args.layers] + args.lef + args.gds:
    if not os.path.isfile(path):
        sys.exit(f"layout_picture: missing {path}")

options = db.LoadLayoutOptions()
if args.layout.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_labels = False
    lefdef.produce_lef_labels = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(args.layout, options, True)
view.load_layer_props(args.layers)
view.max_hier()

for layer in view.each_layer():
    if any(name in layer.name for name in args.hide):
        layer.visible = False

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
view.save_image(args.out, args.width, height)
print(f"layout_picture: wrote {args.out} ({args.width} x {height})")
