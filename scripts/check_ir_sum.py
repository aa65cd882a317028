#!/usr/bin/env python3
"""Static IR drop over both levels"""

import argparse
import json
import re
import sys


def fail(message):
    print(f"check_ir_sum: FAIL, {message}")
    sys.exit(1)


def level_drops(path):
    """Worst drop of each supply net, in percent of the supply, from one report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none listed'})")
    for note in check.get("notes", []):
        print(f"check_ir_sum:   {report.get('top', path)} note: {note}")

    # per-net items, as "drop/VDD" with a text that starts with the percentage
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        if item["status"] == "error":
            fail(f"{path}: {item['name']} could not be measured: {item['text']}")
        match = re.match(r"\s*([0-9.eE+-]+)\s*%", item["text"])
        if not match:
            fail(f"{path}: cannot read the drop of {net} from '{item['text']}'")
        drops[net] = float(match.group(1))

    figure = check.get("figures", {}).get("ir_drop_pct", {})
    figure = figure.get("value") if isinstance(figure, dict) else figure
    if figure is None:
        figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        fail(f"{path} has no figure ir_drop_pct (ir check {check.get('status')})")
    return report.get("top", path), drops, float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_report", nargs="?", default="build/signoff/dpi_slice/report.json")
    parser.add_argument("top_report", nargs="?", default="build/signoff/lobelia_dpi/report.json")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    levels = []
    for path in (arguments.slice_report, arguments.top_report):
        print(f"check_ir_sum: reading {path}")
        levels.append(level_drops(path))

    # The slice's own drop adds to the top's at the slice's supply pins, so
    # each rail's worst figures are summed. A level without per-net items
    # counts its worst figure on every rail.
    rails = sorted(set(levels[0][1]) | set(levels[1][1])) or ["VDD", "VSS"]
    failed = False
    for rail in rails:
        parts = []
        for name, drops, worst in levels:
            if rail in drops:
                parts.append((name, drops[rail], "net"))
            else:
                parts.append((name, worst, "worst net"))
        total = sum(value for _, value, _ in parts)
        words = " + ".join(f"{name} {value:.3f}% ({source})" for name, value, source in parts)
        verdict = "within" if total <= arguments.limit_pct else "over"
        print(f"check_ir_sum: {rail}: {words} = {total:.3f}% ({verdict} {arguments.limit_pct:g}%)")
        failed |= total > arguments.limit_pct
    if failed:
        fail(f"static drop over {arguments.limit_pct:g}% of the supply on a rail")
    print("check_ir_sum: PASS")


if __name__ == "__main__":
    main()
