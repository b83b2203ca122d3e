#!/usr/bin/env python3
"""Copy of a GDS with one standard cell instance of the top cell moved, a base-layer change for the mask check."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--dx", type=float, default=3.0, help="move in um")
    parser.add_argument("--dy", type=float, default=2.0, help="move in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"mask_move_cell: no cell {arguments.top} in {arguments.gds}")

    # first logic cell with gate poly, by name and place, so the pick is the same every run
    poly = layout.find_layer(5, 0)
    candidates = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sg13g2_") and poly is not None and not cell.bbox_per_layer(poly).empty():
            origin = instance.trans.disp
            candidates.append((cell.name, origin.x, origin.y, instance))
    if not candidates:
        sys.exit(f"mask_move_cell: no standard cell with GatPoly in {arguments.top}")
    name, x, y, instance = min(candidates, key=lambda candidate: candidate[:3])

    instance.transform(db.DTrans(arguments.dx, arguments.dy).to_itype(layout.dbu))
    layout.write(arguments.out)
    print(f"mask_move_cell: {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um moved by "
          f"({arguments.dx:g}, {arguments.dy:g}) um, written to {arguments.out}")


if __name__ == "__main__":
    main()
