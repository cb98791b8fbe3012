"""Figures of the 900 MHz grade beside the counter revision and the base, as an RST table."""

import argparse
import json
import re
import sys
from pathlib import Path

REVISIONS = {
    "base": {"sb_bank": "sb_bank", "sb_credit": "sb_credit", "sb_top": "sb_top"},
    "counter": {"sb_bank": "sb_bank_eco", "sb_credit": "sb_credit_eco", "sb_top": "sb_top_counter"},
    "grade": {"sb_bank": "sb_bank_900", "sb_credit": "sb_credit_900", "sb_top": "sb_top_900"},
}
LOGIC_SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)|^(sb_bank|sb_credit|fakeregfile_64x64)$")


def fail(message):
    print(f"revision figures: {message}", file=sys.stderr)
    sys.exit(1)


def report_figures(reports, run):
    path = reports / run / "report.json"
    if not path.is_file():
        fail(f"cannot read {path}")
    return json.loads(path.read_text())["figures"]


def vt_shares(build, run):
    path = build / run / "final.def"
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text()
    start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no components in {path}")
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in re.findall(r"^\s*- \S+ (\S+)", text[start:end], re.M):
        if LOGIC_SKIP.search(master):
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not flavour:
            fail(f"cell {master} in {path} has no threshold-voltage flavour")
        counts[flavour.group(1)] += 1
    total = sum(counts.values())
    return {flavour: 100.0 * count / total for flavour, count in counts.items()}


def worst_slew(reports, run):
    path = reports / run / "timing" / "func" / "SS" / "max_slew.rpt"
    if not path.is_file():
        fail(f"cannot read {path}")
    rows = re.findall(r"^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)", path.read_text(), re.M)
    if not rows:
        fail(f"no slew row in {path}")
    return 1000.0 * max(float(slew) for _, slew in rows)


def reported_dispatch(reports, run):
    path = reports / run / "timing" / "func" / "SS" / "setup.rpt"
    if not path.is_file():
        fail(f"cannot read {path}")
    for block in path.read_text().split("\nStartpoint: ")[1:]:
        if block.startswith("disp_"):
            slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
            if slack:
                return 1000.0 * float(slack.group(1))
    return None


def credit_dispatch(logs, run):
    path = logs / f"{run}.log"
    if not path.is_file():
        fail(f"cannot read {path}")
    match = re.search(r"^dispatch path: \S+ from .* setup (-?[0-9.]+) ps at SS", path.read_text(), re.M)
    if not match:
        fail(f"no dispatch path in {path}")
    return float(match.group(1))


def flat_figure(path, check):
    if not path.is_file():
        fail(f"cannot read {path}")
    match = re.search(rf"^flat func\s+\S+\s+{check}\s+wns\s+(-?[0-9.]+) ps", path.read_text(), re.M)
    if not match:
        fail(f"no flat {check} figure in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--dispatch-logs", required=True, type=Path, help="folder of the dispatch path logs, one per run")
    parser.add_argument("--reports", action="append", default=[], metavar="REVISION=FOLDER",
                        help="folder of a revision's sign-off runs; default build/signoff")
    parser.add_argument("--flat", action="append", default=[], metavar="REVISION=FOLDER",
                        help="flat timing folder of a revision, with func_SS.log and func_FF.log")
    args = parser.parse_args()
    flat = dict(item.split("=", 1) for item in args.flat)
    reports = {revision: args.build / "signoff" for revision in REVISIONS}
    reports.update({revision: Path(folder) for revision, folder in (item.split("=", 1) for item in args.reports)})

    rows = []
    for level in ("sb_bank", "sb_credit", "sb_top"):
        for revision, runs in REVISIONS.items():
            run = runs[level]
            figures = report_figures(reports[revision], run)
            shares = vt_shares(args.build, run)
            dispatch = ""
            if level != "sb_bank":
                slack = reported_dispatch(reports[revision], run)
                if slack is not None:
                    dispatch = f"{slack:+.1f}"
                elif level == "sb_credit":
                    dispatch = f"{credit_dispatch(args.dispatch_logs, run):+.1f} (alone)"
                else:
                    dispatch = "not among the worst paths"
            rows.append([
                level, revision,
                f"{1000.0 * figures['setup_slack_func_SS_ns']:+.1f}",
                f"{1000.0 * figures['hold_slack_func_FF_ns']:+.1f}",
                f"{worst_slew(reports[revision], run):.1f}",
                f"{figures['placed_cells']:,}",
                f"{figures['cell_area_um2']:,.0f}",
                f"{shares['R']:.1f} / {shares['L']:.1f} / {shares['SL']:.1f}",
                f"{1000.0 * figures['leakage_power_mw']:.1f}",
                f"{figures['power_mw']:.2f}",
                f"{figures['utilisation_pct']:.2f}" if level != "sb_top" else "",
                dispatch,
            ])
    for revision, folder in flat.items():
        setup = flat_figure(Path(folder) / "func_SS.log", "setup")
        hold = flat_figure(Path(folder) / "func_FF.log", "hold")
        rows.append(["flat", revision, f"{setup:+.1f}", f"{hold:+.1f}"] + [""] * 8)

    header = ["Level", "Revision", "Setup SS (ps)", "Hold FF (ps)", "Worst slew (ps)", "Placed cells",
              "Cell area (um2)", "RVT / LVT / SLVT (%)", "Leakage TT (uW)", "Power TT (mW)", "Utilization (%)",
              "Dispatch path (ps)"]
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print(f"     - {cell}" if cell else "     -")


if __name__ == "__main__":
    main()
