#!/usr/bin/env python3
"""usage: slack_table.py LABEL=build/signoff/full/report.json [LABEL=...]"""
import json
import re
import sys

ROWS = [(kind, mode, corner) for mode in ("func", "shift") for kind in ("setup", "hold")
        for corner in ("SS", "TT", "FF")]


def read(path):
    report = json.load(open(path))
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        raise SystemExit(f"slack table: no slack items in {path}")
    found = {}
    for item in items:
        match = re.match(r"([0-9.eE+-]+) ns \(at least 0\), (.*)$", item["text"])
        if not match:
            raise SystemExit(f"slack table: unparsed item {item['name']}: {item['text']}")
        found[item["name"]] = (float(match.group(1)) * 1000.0, match.group(2))
    return found


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    columns = []
    for arg in sys.argv[1:]:
        label, _, path = arg.partition("=")
        columns.append((label, read(path)))
    print("| Mode, check, corner | " + " | ".join(label for label, _ in columns) + " |")
    print("|---" * (len(columns) + 1) + "|")
    for kind, mode, corner in ROWS:
        key = f"{kind}/{mode}/{corner}"
        cells = []
        for label, found in columns:
            if key not in found:
                raise SystemExit(f"slack table: {label} has no {key}")
            cells.append(f"{found[key][0]:+,.1f} ps")
        print(f"| {mode} {kind} {corner} | " + " | ".join(cells) + " |")
    for label, found in columns:
        for kind in ("setup", "hold"):
            print(f"{label}: worst {kind} func SS: {found[f'{kind}/func/SS'][1]}")
            print(f"{label}: worst {kind} func FF: {found[f'{kind}/func/FF'][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
