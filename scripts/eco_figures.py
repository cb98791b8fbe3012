#!/usr/bin/env python3
# ECO figures before and after

import argparse
import json
import re
import sys


def figures(path):
    try:
        with open(path) as report:
            data = json.load(report)
    except (OSError, ValueError) as error:
        sys.exit(f"eco figures: cannot read {path}: {error}")
    values = {name: (value["value"] if isinstance(value, dict) else value)
              for name, value in data["figures"].items()}
    values["verdict"] = data.get("verdict", "")

    # Take the worst slew at SS from the electrical check's item
    items = data["checks"].get("electrical", {}).get("items", [])
    for item in items if isinstance(items, list) else items.values():
        if item.get("name") == "slew/func/SS":
            match = re.search(r"worst (\S+) ([0-9.]+) ns", item.get("text", ""))
            if match:
                values["worst_slew_ps"] = 1000.0 * float(match.group(2))
                values["worst_slew_pin"] = match.group(1)
    return values


def need(values, name, path):
    if name not in values:
        sys.exit(f"eco figures: {path} has no figure {name}")
    return values[name]


parser = argparse.ArgumentParser(description="ECO figures of each level against the revision it starts from")
parser.add_argument("--build", default="build")
parser.add_argument("--levels", nargs="+", default=["sb_bank", "sb_credit", "sb_top"])
parser.add_argument("--start", default="", help="suffix of the start revision's runs, empty for the base")
parser.add_argument("--revision", default="_eco", help="suffix of the ECO revision's runs")
arguments = parser.parse_args()

rows = []
for level in arguments.levels:
    base_path = f"{arguments.build}/signoff/{level}{arguments.start}/report.json"
    eco_path = f"{arguments.build}/signoff/{level}{arguments.revision}/report.json"
    base = figures(base_path)
    eco = figures(eco_path)
    print(f"eco figures: {level}: start {base['verdict']}, ECO {eco['verdict']}")

    # Compare the base and ECO runs
    placed = need(base, "placed_cells", base_path)
    moved = need(eco, "cells_moved", eco_path)
    rows.append((level, "verdict", base["verdict"], eco["verdict"]))
    rows.append((level, "setup at SS, ps",
                 f"{1000 * need(base, 'setup_slack_func_SS_ns', base_path):+.1f}",
                 f"{1000 * need(eco, 'setup_slack_func_SS_ns', eco_path):+.1f}"))
    rows.append((level, "hold at FF, ps",
                 f"{1000 * need(base, 'hold_slack_func_FF_ns', base_path):+.1f}",
                 f"{1000 * need(eco, 'hold_slack_func_FF_ns', eco_path):+.1f}"))
    rows.append((level, "worst slew at SS, ps",
                 f"{need(base, 'worst_slew_ps', base_path):.1f}",
                 f"{need(eco, 'worst_slew_ps', eco_path):.1f}"))
    rows.append((level, "placed cells", f"{placed}", f"{need(eco, 'placed_cells', eco_path)}"))
    rows.append((level, "cell area, um2",
                 f"{need(base, 'cell_area_um2', base_path):.1f}",
                 f"{need(eco, 'cell_area_um2', eco_path):.1f}"))
    rows.append((level, "cells added, resized, removed", "",
                 f"{need(eco, 'cells_added', eco_path)}, {need(eco, 'cells_resized', eco_path)}, "
                 f"{need(eco, 'cells_removed', eco_path)}"))
    rows.append((level, "cells moved", "", f"{moved} ({100.0 * moved / placed:.2f}% of {placed})"))
    rows.append((level, "nets rerouted", "", f"{need(eco, 'nets_rerouted', eco_path)}"))
    rows.append((level, "power at TT, mW",
                 f"{need(base, 'power_mw', base_path):.3f}", f"{need(eco, 'power_mw', eco_path):.3f}"))

print(f"{'level':10} {'figure':32} {'start':>14} {'ECO':>28}")
for level, name, before, after in rows:
    print(f"{level:10} {name:32} {before:>14} {after:>28}")
