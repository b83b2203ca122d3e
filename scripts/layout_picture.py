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
parser.add_argument("--mark", help="table of spare cells (scripts/spare_reach.tcl) whose groups are drawn over the layout")
parser.add_argument("--mark-size", type=float, default=30.0, help="side of a group's mark, um")
args = parser.parse_args()

for path in [args.layout, args.layers] + args.lef + args.gds + ([args.mark] if args.mark else []):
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

# spare groups, one square each over its spares' centre
if args.mark:
    groups = {}
    with open(args.mark) as table:
        for line in table:
            if line.startswith("#") or line.startswith("instance\t"):
                continue
            instance, kind, x, y, state = line.rstrip("\n").split("\t")
            groups.setdefault(instance.split("_")[1], []).append((float(x), float(y)))
    if not groups:
        sys.exit(f"layout_picture: no spare groups in {args.mark}")
    layout = view.cellview(0).layout()
    mark = layout.layer(db.LayerInfo(1000, 0, "spare_groups"))
    half = args.mark_size / 2
    for points in groups.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        layout.top_cell().shapes(mark).insert(db.DBox(x - half, y - half, x + half, y + half))
    node = lay.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.fill_color = 0x00e000
    node.frame_color = 0x000000
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    print(f"layout_picture: marked {len(groups)} spare groups from {args.mark}")

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
view.save_image(args.out, args.width, height)
print(f"layout_picture: wrote {args.out} ({args.width} x {height})")
