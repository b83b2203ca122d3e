#!/usr/bin/env python3
"""Writes the TM2.bR test layouts: legal.gds, which must pass, and close_lines.gds, which must fail."""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from tm2_spacing import topmetal2_layers  # noqa: E402


def line(cell, layer, x, y, width, length, upright=True):
    if upright:
        box = db.DBox(x, y, x + width, y + length)
    else:
        box = db.DBox(x, y, x + length, y + width)
    cell.shapes(layer).insert(box)


def write(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    number, datatype = topmetal2_layers(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map"))[0]
    layer = layout.layer(number, datatype)
    for item in lines:
        line(top, layer, *item)
    layout.write(path)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/checks/tm2"
    os.makedirs(folder, exist_ok=True)

    # Legal: two 6 um lines exactly 5 um apart over 60 um, two 6 um lines
    # 4 um apart that run side by side for 40 um only, two 4.8 um lines 3 um
    # apart over 200 um, a 10 um strap with a 2 um line 6 um away, and a
    # power ring of 8 um with a strap 5 um inside it.
    write(os.path.join(folder, "legal.gds"), [
        (0, 0, 6, 60),
        (11, 0, 6, 60),
        (40, 0, 6, 100),
        (50, 60, 6, 100),
        (80, 0, 4.8, 200),
        (87.8, 0, 4.8, 200),
        (120, 0, 10, 200),
        (136, 0, 2, 200),
        (200, 0, 8, 300, False),
        (200, 292, 8, 300, False),
        (200, 0, 8, 300),
        (492, 0, 8, 300),
        (200, 13, 6, 300, False),
    ])

    # Illegal: two 6 um lines 4 um apart over 60 um.
    write(os.path.join(folder, "close_lines.gds"), [
        (0, 0, 6, 60),
        (10, 0, 6, 60),
    ])


if __name__ == "__main__":
    main()
