#!/usr/bin/env python3
"""Worst paths of sign-off's timing reports, as a table for a run record."""

import argparse
import re
import sys
from pathlib import Path


def paths(report):
    text = Path(report).read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        if start and end and slack:
            found.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1) if group else "-"))
        elif start or end or slack:
            sys.exit(f"worst_paths: FAIL, unparsed path in {report}")
    if not found:
        sys.exit(f"worst_paths: FAIL, no path in {report}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="setup.rpt or hold.rpt files of sign-off's timing folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    rows = []
    for report in args.reports:
        parts = Path(report).parts
        where = "/".join(parts[-3:-1])
        rows += [(slack, where, Path(report).stem, group, start, end) for slack, start, end, group in paths(report)]
    rows.sort()
    print(f"{'slack':>8}  {'mode/corner':<24} {'check':<6} {'group':<13} startpoint -> endpoint")
    for slack, where, check, group, start, end in rows[:args.count]:
        print(f"{slack:+8.4f}  {where:<24} {check:<6} {group:<13} {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
