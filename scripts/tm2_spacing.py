#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (the kit's TM2.bR) measured on a GDS with klayout.db."""

import argparse
import os
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"tm2_spacing: FAIL, {message}")
    sys.exit(1)


# TopMetal2 drawing, pin and fill datatypes, from the kit's layer map
def topmetal2_layers(map_file):
    layers = set()
    try:
        with open(map_file) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 4 and fields[0] == "TopMetal2":
                    purposes = fields[1].split(",")
                    if {"NET", "SPNET", "PIN", "FILL"} & set(purposes):
                        layers.add((int(fields[2]), int(fields[3])))
    except OSError as error:
        fail(f"cannot read the layer map: {error}")
    if not layers:
        fail(f"no TopMetal2 layer in {map_file}")
    return sorted(layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the GDS's only top cell)")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--list", type=int, default=50, help="violations to print")
    arguments = parser.parse_args()

    layers = topmetal2_layers(arguments.map)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {arguments.gds}, name one with --top")
        top = tops[0]

    # every TopMetal2 shape under the top cell, flat and merged
    metal = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    print(f"tm2_spacing: {arguments.gds}, cell {top.name}, TopMetal2 as {', '.join(f'{l}/{d}' for l, d in layers)}, "
          f"{metal.count()} merged polygons")
    if metal.is_empty():
        fail("no TopMetal2 shapes, nothing was measured")

    # Parts wider than 5 um survive an opening by half the width. Every
    # TopMetal2 edge that faces a wide part closer than 5 um, with a common
    # run of more than 50 um, is a violation. Shielding stays off, since the
    # wide parts lie on top of the metal itself and would shield every gap.
    half_width = int(round(WIDTH_UM / 2 / layout.dbu))
    wide = metal.sized(-half_width).sized(half_width)
    pairs = metal.separation_check(
        wide,
        int(round(SPACE_UM / layout.dbu)),
        False,
        db.Metrics.Projection,
        None,
        int(round(RUN_UM / layout.dbu)) + 1,
        None,
        False,
    )

    # widest line, by the largest shrink that leaves metal
    low, high = 0, int(round(50 / layout.dbu))
    while high - low > 1:
        middle = (low + high) // 2
        low, high = (middle, high) if not metal.sized(-middle).is_empty() else (low, middle)
    widest = 2 * low * layout.dbu
    print(f"tm2_spacing: {wide.count()} wide parts (over {WIDTH_UM:g} um, widest line {widest:.2f} um), "
          f"limit {SPACE_UM:g} um where the run exceeds {RUN_UM:g} um")

    # a gap between two wide lines is found from both sides
    violations = {}
    for pair in pairs.each():
        box = pair.bbox()
        if box not in violations or pair.distance() < violations[box][0]:
            run = min(pair.first.length(), pair.second.length()) * layout.dbu
            violations[box] = (pair.distance() * layout.dbu, run)
    for number, (box, (space, run)) in enumerate(sorted(violations.items(), key=lambda item: item[1][0])):
        if number == arguments.list:
            print(f"  ... {len(violations) - number} more")
            break
        box = box.to_dtype(layout.dbu)
        print(f"  violation: space {space:.3f} um over {run:.2f} um, "
              f"box ({box.left:.2f}, {box.bottom:.2f}) ({box.right:.2f}, {box.top:.2f})")
    if violations:
        fail(f"{len(violations)} TM2.bR violations")
    print("tm2_spacing: PASS, no TM2.bR violation")


if __name__ == "__main__":
    main()
