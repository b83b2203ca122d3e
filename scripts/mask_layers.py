#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one level, by hierarchical XOR with klayout.db."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}


def fail(message):
    print(f"mask_layers: FAIL, {message}")
    sys.exit(1)


# layer names from the kit's KLayout layer properties
def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0]
        numbers = source.split("/")
        if name and len(numbers) == 2 and numbers[0].isdigit() and numbers[1].isdigit():
            names[(int(numbers[0]), int(numbers[1]))] = name
    if not names:
        fail(f"no layer named in {path}")
    return names


def read_top(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


# every text under the top cell, flat, as string and placement
def flat_texts(top, index):
    texts = Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, str(text.trans))] += 1
        shapes.next()
    return texts


def listing(rows):
    return ", ".join(f"{row['name']} {row['layer']}" for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the revision")
    parser.add_argument("--top", required=True, help="top cell, compared flat")
    parser.add_argument("--out", required=True, help="table of layers (TSV)")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allow-same", action="store_true", help="pass when no layer differs")
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    names = layer_names(arguments.layers)
    start = time.time()
    base_layout, base_top = read_top(arguments.base, arguments.top)
    new_layout, new_top = read_top(arguments.new, arguments.top)
    if abs(base_layout.dbu - new_layout.dbu) > 1e-9:
        fail(f"database units differ: {base_layout.dbu} um and {new_layout.dbu} um")
    dbu = base_layout.dbu

    layers = set()
    for layout in (base_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    if not layers:
        fail("no layer in either file")
    print(f"mask_layers: {arguments.base} against {arguments.new}, cell {arguments.top}, "
          f"{len(layers)} layers, read in {time.time() - start:.1f} s")

    # Both layouts share one deep shape store, so the XOR runs on the
    # hierarchy of each file and flattens only where the two differ.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for key in sorted(layers):
        layer_start = time.time()
        base_index = base_layout.layer(key[0], key[1])
        new_index = new_layout.layer(key[0], key[1])
        base_region = db.Region(base_top.begin_shapes_rec(base_index), store)
        new_region = db.Region(new_top.begin_shapes_rec(new_index), store)
        difference = base_region ^ new_region
        base_texts = flat_texts(base_top, base_index)
        new_texts = flat_texts(new_top, new_index)
        text_changes = sum(((base_texts - new_texts) + (new_texts - base_texts)).values())
        name = names.get(key, "")
        row = {
            "name": name or "unnamed",
            "layer": f"{key[0]}/{key[1]}",
            "class": "metal" if name.split(".")[0] in METAL_LAYERS else "base",
            "base_shapes": base_region.count(),
            "new_shapes": new_region.count(),
            "xor_area_um2": difference.area() * dbu * dbu,
            "base_texts": sum(base_texts.values()),
            "new_texts": sum(new_texts.values()),
            "texts_changed": text_changes,
            "differs": "yes" if not difference.is_empty() or text_changes else "no",
        }
        rows.append(row)
        if row["differs"] == "yes":
            print(f"  {row['name']} {row['layer']} ({row['class']}): XOR area {row['xor_area_um2']:.4f} um2, "
                  f"{text_changes} texts changed, {time.time() - layer_start:.1f} s")
    print(f"mask_layers: compared in {time.time() - start:.1f} s")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as table:
        table.write("\t".join(rows[0].keys()) + "\n")
        for row in rows:
            fields = [f"{value:.4f}" if isinstance(value, float) else str(value) for value in row.values()]
            table.write("\t".join(fields) + "\n")

    differing = [row for row in rows if row["differs"] == "yes"]
    base_differing = [row for row in differing if row["class"] == "base"]
    if base_differing:
        fail(f"base layers differ: {listing(base_differing)}")
    if not differing:
        if not arguments.allow_same:
            fail("no layer differs, so the revision changes no mask")
        print("mask_layers: PASS, no layer differs (allowed by --allow-same)")
        return
    print(f"mask_layers: PASS, {len(differing)} layers differ, all in the metal and via layers: {listing(differing)}")


if __name__ == "__main__":
    main()
