#!/usr/bin/env python3
"""Compare the port timing of a level's Liberty model with that of its routed layout."""

import argparse
import sys
import tomllib
from pathlib import Path

LATER_IS_WORSE = {"setup": True, "max_delay": True, "hold": True, "output_max": True, "output_min": False}


def read_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "# end":
        raise SystemExit(f"model_check: FAIL, {path} is incomplete (its session did not finish)")
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 10:
            raise SystemExit(f"model_check: FAIL, cannot read this line of {path}: {line}")
        side, mode, corner, group, clock, check, value, count, port, endpoint = fields
        key = (mode, corner, group, clock, check)
        rows[key] = None if clock == "-" else (float(value), int(count), port, endpoint)
    return rows


def explanation(explained, key, difference_ps, ports):
    mode, corner, group, clock, check = key
    for entry in explained:
        if (entry["group"] == group and entry["clock"] == clock and check in entry["checks"]
                and mode in entry["modes"] and corner in entry["corners"]
                and all(port == entry["port"] for port in ports)
                and abs(difference_ps) <= entry["up_to_ps"]):
            return entry
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs="+", required=True, help="tables of the routed layout")
    parser.add_argument("--model", nargs="+", required=True, help="tables of the model, same modes and corners")
    parser.add_argument("--explained", required=True, help="TOML of the differences whose cause is known")
    parser.add_argument("--required", nargs="+", default=[], help="MODE:GROUP that must be compared")
    parser.add_argument("--limit-ps", type=float, default=20.0)
    args = parser.parse_args()

    layout = {}
    model = {}
    for path in args.layout:
        layout.update(read_table(path))
    for path in args.model:
        model.update(read_table(path))
    explained = tomllib.loads(Path(args.explained).read_text()).get("explained", [])

    failures = []
    results = []
    for key in sorted(set(layout) | set(model)):
        mode, corner, group, clock, check = key
        if clock == "-":
            continue
        found_layout = layout.get(key)
        found_model = model.get(key)
        if found_layout is None or found_model is None:
            missing = "model" if found_model is None else "layout"
            failures.append(f"{mode} {corner} {group} {clock} {check}: the {missing} has no path, so it cannot be compared")
            results.append((key, found_model, found_layout, None, "FAIL"))
            continue
        difference_ps = (found_model[0] - found_layout[0]) * 1000.0
        verdict = "ok"
        if found_model[1] != found_layout[1]:
            verdict = "FAIL"
            failures.append(f"{mode} {corner} {group} {clock} {check}: {found_layout[1]} ports have paths on the layout, "
                            f"{found_model[1]} in the model")
        elif abs(difference_ps) > args.limit_ps:
            entry = explanation(explained, key, difference_ps, (found_model[2], found_layout[2]))
            if entry:
                verdict = "explained"
            else:
                verdict = "FAIL"
                failures.append(f"{mode} {corner} {group} {clock} {check}: the model differs by {difference_ps:+.0f} ps "
                                f"(at {found_model[2]} in the model, {found_layout[2]} on the layout), unexplained")
        if verdict != "FAIL" and difference_ps and abs(difference_ps) > 0.5:
            worse = (difference_ps > 0) == LATER_IS_WORSE[check]
            verdict += ", model pessimistic" if worse else ", model optimistic"
        results.append((key, found_model, found_layout, difference_ps, verdict))

    # groups that must be timed in a mode
    modes_corners = {(key[0], key[1]) for key in layout}
    for required in args.required:
        mode, group = required.split(":")
        for found_mode, corner in sorted(modes_corners):
            if found_mode != mode:
                continue
            if not any(key[:3] == (mode, corner, group) and layout[key] for key in layout):
                failures.append(f"{mode} {corner} {group}: no path on the layout, so the group cannot be compared")

    corners = sorted({key[1] for key, *_ in results}, key=lambda corner: ["slow", "typ", "fast"].index(corner))
    for corner in corners:
        print(f"\nmodel_check: model against layout at the {corner} corner "
              "(input: setup and hold around the clock's edge at its pin; output: arrival after that edge)")
        print(f"{'mode':6} {'group':14} {'clock':9} {'check':11} {'ports':>5} {'model ns':>9} {'layout ns':>9} "
              f"{'diff ps':>8}  verdict")
        for key, found_model, found_layout, difference_ps, verdict in results:
            if key[1] != corner:
                continue
            mode, _, group, clock, check = key
            value_model = f"{found_model[0]:9.3f}" if found_model else f"{'-':>9}"
            value_layout = f"{found_layout[0]:9.3f}" if found_layout else f"{'-':>9}"
            count = found_layout[1] if found_layout else found_model[1]
            difference = f"{difference_ps:+8.0f}" if difference_ps is not None else f"{'-':>8}"
            print(f"{mode:6} {group:14} {clock:9} {check:11} {count:5} {value_model} {value_layout} {difference}  {verdict}")

    print()
    for entry in explained:
        matched = [key for key, found_model, found_layout, difference_ps, verdict in results
                   if verdict.startswith("explained")
                   and explanation([entry], key, difference_ps, (found_model[2], found_layout[2])) is not None]
        if matched:
            print(f"model_check: explained, {entry['port']} to {entry['clock']} ({', '.join(entry['checks'])}, "
                  f"up to {entry['up_to_ps']} ps): {entry['reason']}")
    for failure in failures:
        print(f"model_check: FAIL, {failure}")
    if failures:
        print(f"model_check: FAIL, {len(failures)} differences")
        return 1
    print(f"model_check: PASS, {len(results)} comparisons within {args.limit_ps:.0f} ps or explained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
