#!/usr/bin/env python3
"""Regenerate the tables of the integration notes from the engine's database, sign-off reports and model check."""

import argparse
import json
import re
import subprocess
import sys
from collections import OrderedDict
from pathlib import Path

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def views(args):
    commit = subprocess.run(["git", "describe", "--always", "--dirty=, with changes not yet committed"],
                            capture_output=True, text=True, check=True).stdout.strip()
    engine = f"run {args.engine_run} (flow at ``{args.engine_commit}``)"
    made = f"``make handoff`` at ``{commit}`` on {engine}"
    rows = [
        ["layout", "``tgc_engine.gds``", "", engine],
        ["abstract", "``tgc_engine.lef``", "", made],
        ["timing model, func", "``tgc_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``", "one a session", made],
        ["timing model, shift", "``tgc_engine_shift_slow.lib`` and so on", "one a session", made],
        ["netlist", "``tgc_engine.v``", "", made],
        ["parasitics", "``tgc_engine_slow.spef`` and so on", "sign-off's extraction", engine],
        ["constraints", "``tgc_engine_func.sdc``, ``tgc_engine_shift.sdc``", "", made],
    ]
    return table(["View", "File in ``build/handoff/tgc_engine/``", "Corners", "Made by"], rows)


def bus_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pins(args):
    signals = []
    for line in Path(args.pins).read_text().splitlines():
        if line.startswith("#") or line.startswith("die\t"):
            continue
        port, kind, direction, edge, layer, x0, y0, x1, y1 = line.split("\t")
        if kind != "SIGNAL":
            continue
        along = (float(x0) + float(x1)) / 2 if edge in ("south", "north") else (float(y0) + float(y1)) / 2
        signals.append((bus_key(port), direction.lower(), edge, layer, along))

    # runs of one bus on one edge and layer, cut where the step to the next bit
    # is over twice the run's pitch (a tile's slice of the bus) or over 100 um
    rows = []
    for (base, index), direction, edge, layer, along in sorted(signals, key=lambda item: (item[0][0], item[0][1] or 0)):
        last = rows[-1] if rows else None
        if (last and last["base"] == base and index is not None and last["high"] == index - 1
                and last["edge"] == edge and last["layer"] == layer):
            step = abs(along - last["end"])
            if step <= 100.0 and (last["step"] is None or step <= 2 * last["step"]):
                last.update(high=index, end=along, step=step)
                continue
        rows.append(dict(base=base, low=index, high=index, direction=direction, edge=edge, layer=layer,
                         start=along, end=along, step=None))
    order = {"south": 0, "west": 1, "north": 2, "east": 3}
    rows.sort(key=lambda row: (order[row["edge"]], min(row["start"], row["end"])))
    lines = []
    for row in rows:
        name = row["base"] if row["low"] is None else (
            f"{row['base']}[{row['low']}]" if row["low"] == row["high"] else f"{row['base']}[{row['high']}:{row['low']}]")
        low, high = sorted((row["start"], row["end"]))
        place = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
        lines.append([f"``{name}``", row["direction"], row["edge"], row["layer"], place])
    return table(["Port", "Dir", "Edge", "Layer", "Centre along the edge (um)"], lines)


def supplies(args):
    stripes = OrderedDict()
    for line in Path(args.pins).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[1] not in ("POWER", "GROUND"):
            continue
        port, kind, direction, edge, layer, x0, y0, x1, y1 = fields
        stripes.setdefault((port, layer), []).append(tuple(float(value) for value in (x0, y0, x1, y1)))
    rows = []
    for (port, layer), boxes in stripes.items():
        boxes.sort(key=lambda box: box[1])
        widths = {round(box[3] - box[1], 3) for box in boxes}
        pitches = {round(second[1] - first[1], 3) for first, second in zip(boxes, boxes[1:])}
        spans = {(box[0], box[2]) for box in boxes}
        if len(widths) != 1 or len(pitches) != 1 or len(spans) != 1:
            raise SystemExit(f"integration_tables: FAIL, the {port} stripes are not one regular set: {boxes}")
        (x0, x1), = spans
        rows.append([f"``{port}``", layer, str(len(boxes)), f"{widths.pop():g}", f"{pitches.pop():g}",
                     f"{boxes[0][1] + (boxes[0][3] - boxes[0][1]) / 2:.2f} to {boxes[-1][1] + (boxes[-1][3] - boxes[-1][1]) / 2:.2f}",
                     f"{x0:g} to {x1:g}"])
    return table(["Pin", "Layer", "Stripes", "Width (um)", "Pitch (um)", "Centres, y (um)", "Extent, x (um)"], rows)


def insertion(args):
    report = json.loads(Path(args.engine_report).read_text())
    figures = report["figures"]
    rows = []
    for clock in ("core_clk", "ring_clk"):
        row = [f"``{clock}``"]
        for corner, name in CORNERS:
            key = f"clock_arrival_{clock}_func_{name}_ns"
            if key not in figures:
                raise SystemExit(f"integration_tables: FAIL, {args.engine_report} has no figure {key}")
            skew = ""
            for item in report["checks"]["clocks"]["items"]:
                if item["name"] == f"port_skew/func/{name}/{clock}":
                    skew = re.match(r"([-0-9.]+) ns", item["text"]).group(1)
            row.append(f"{figures[key]:.3f} ({float(skew) * 1000:.0f})" if skew else f"{figures[key]:.3f}")
        rows.append(row)
    return table(["Clock", "Slow (ns)", "Typical (ns)", "Fast (ns)"], rows)


def drop(args):
    rows = []
    for level, path in (("tgc_engine", args.engine_report), ("tgc_tile", args.tile_report)):
        report = json.loads(Path(path).read_text())
        for item in report["checks"]["ir"]["items"]:
            match = re.match(r"drop/(\w+)", item["name"])
            value = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", item["text"])
            if not match or not value:
                raise SystemExit(f"integration_tables: FAIL, cannot read the drop item {item} of {path}")
            rows.append([f"``{level}``", f"``{match.group(1)}``", f"{float(value.group(1)):.3f}%", f"{value.group(3)} mV",
                         f"{value.group(2)}%", report["verdict"]])
    return table(["Level", "Rail", "Static drop", "", "Budget", "Sign-off"], rows)


def open_checks(args):
    report = json.loads(Path(args.engine_report).read_text())
    reasons = {}
    for line in Path(args.pending).read_text().splitlines():
        match = re.match(r"tgc_engine:(\w+)\s+(.*)", line)
        if match:
            reasons[match.group(1)] = match.group(2)
    rows = []
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        failing = [item for item in check["items"] if item["status"] != "pass"]
        what = "; ".join(f"{item['name']}: {item['text']}" for item in failing[:2])
        if len(failing) > 2:
            what += f"; and {len(failing) - 2} more items"
        rows.append((name, check["status"], what, reasons.get(name, "not listed in signoff/pending")))
    for name, check in report["checks"].items():
        for note in check.get("notes", []):
            if note.startswith("not checked"):
                rows.append((name, "not checked", note, "a note of the sign-off run"))
    lines = []
    for name, status, what, reason in rows:
        lines.append(f"``{name}`` ({status})")
        lines.append(f"   {what}")
        lines.append("")
        lines.append(f"   Reason: {reason}")
        lines.append("")
    return lines[:-1]


def accuracy(args):
    worst = OrderedDict()
    values = {}
    for path in sorted(Path(args.model_check).glob("*_*_*.tsv")):
        for line in path.read_text().splitlines():
            if line.startswith("#"):
                continue
            side, mode, corner, group, clock, check, value, *_ = line.split("\t")
            if clock == "-":
                continue
            values.setdefault((mode, corner, group, clock, check), {})[side] = float(value)
    for (mode, corner, group, clock, check), sides in values.items():
        if set(sides) != {"layout", "model"}:
            raise SystemExit(f"integration_tables: FAIL, {group} {clock} {check} in {mode} at {corner} has one side only")
        difference = (sides["model"] - sides["layout"]) * 1000.0
        key = (group, corner)
        if key not in worst or abs(difference) > abs(worst[key]):
            worst[key] = difference
    groups = sorted({group for group, _ in worst})
    rows = [[f"``{group}``"] + [f"{round(worst[(group, corner)]):+d}" if round(worst[(group, corner)]) else "0"
                                for corner in ("slow", "fast")] for group in groups]
    return table(["Port group", "Slow (ps)", "Fast (ps)"], rows)


def spares(args):
    """Summary of each level's spares here, and the full tables in a file of their own."""
    summary = []
    full = [".. Generated by scripts/integration_tables.py from the spare tables of scripts/spare_reach.tcl; "
            "not for editing", "",
            f"Spare cells of run {args.engine_run} (flow at ``{args.engine_commit}``), by instance. A place is the "
            "centre of the cell in um from the level's origin.", ""]
    for level in ("tgc_tile", "tgc_engine"):
        path = Path(args.spares) / f"{level}_final.tsv"
        if not path.is_file():
            raise SystemExit(f"integration_tables: FAIL, missing {path}")
        rows = []
        for line in path.read_text().splitlines():
            if line.startswith("#") or line.startswith("instance\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                raise SystemExit(f"integration_tables: FAIL, unparsed line in {path}: {line}")
            instance, kind, x, y, state = fields
            rows.append([f"``{instance}``", kind, x, y, state])
        if not rows:
            raise SystemExit(f"integration_tables: FAIL, no spares in {path}")
        groups = {row[0].split("_")[1] for row in rows}
        free = sum(1 for row in rows if row[4] == "free")
        summary.append([f"``{level}``", len(groups), len(rows), free])
        heading = f"{level}"
        full += [heading, "~" * len(heading), ""] + table(["Instance", "Kind", "x", "y", "State"], rows) + [""]
    Path(args.spare_tables).write_text("\n".join(full))
    return table(["Level", "Groups", "Spares", "Free"], summary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--pins", required=True, help="table of scripts/integration_pins.tcl")
    parser.add_argument("--engine-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--model-check", required=True, help="folder of the model check's tables")
    parser.add_argument("--engine-run", required=True)
    parser.add_argument("--engine-commit", required=True)
    parser.add_argument("--spares", required=True, help="folder of the spare tables of scripts/spare_reach.tcl")
    parser.add_argument("--spare-tables", required=True, help="document of the full spare tables, rewritten")
    args = parser.parse_args()

    sections = {"views": views, "pins": pins, "supplies": supplies, "insertion": insertion, "drop": drop,
                "open": open_checks, "accuracy": accuracy, "spares": spares}
    text = Path(args.doc).read_text()
    for name, make in sections.items():
        pattern = re.compile(rf"(\.\. generated {name} \(scripts/integration_tables\.py[^\n]*\n\n).*?(\.\. end of generated {name}\n)",
                             re.S)
        if not pattern.search(text):
            raise SystemExit(f"integration_tables: FAIL, {args.doc} has no generated section {name}")
        body = "\n".join(make(args))
        text = pattern.sub(lambda match: match.group(1) + body + "\n\n" + match.group(2), text)
    Path(args.doc).write_text(text)
    print(f"integration_tables: wrote {len(sections)} sections of {args.doc} from run {args.engine_run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
