#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import csv
import sys
from pathlib import Path

TEXT_KEYS = ["mode", "corner", "clocks", "sdc", "override", "netlists", "parasitics", "reference", "lanes", "status"]
COUNT_KEYS = ["leaf_instances", "setup_violators", "hold_violators", "seconds"]
SLACK_KEYS = [
    "setup_wns", "setup_tns", "hold_wns", "hold_tns",
    "top_to_lane_setup", "lane_to_top_setup", "inside_lane_setup",
    "top_to_lane_hold", "lane_to_top_hold", "inside_lane_hold",
]
COLUMNS = [
    "mode", "corner", "setup_wns", "setup_tns", "setup_violators", "hold_wns", "hold_tns", "hold_violators",
    "top_to_lane_setup", "lane_to_top_setup", "inside_lane_setup", "top_to_lane_hold", "lane_to_top_hold",
    "inside_lane_hold", "seconds",
]
TABLES = [
    [("mode", "mode"), ("corner", "corner"), ("setup_wns", "setup WNS"), ("setup_tns", "setup TNS"),
     ("setup_violators", "violators"), ("hold_wns", "hold WNS"), ("hold_tns", "hold TNS"),
     ("hold_violators", "violators"), ("seconds", "seconds")],
    [("mode", "mode"), ("corner", "corner"), ("top_to_lane_setup", "top to lane"),
     ("lane_to_top_setup", "lane to top"), ("inside_lane_setup", "inside lane"), ("top_to_lane_hold", "top to lane"),
     ("lane_to_top_hold", "lane to top"), ("inside_lane_hold", "inside lane")],
]
TABLE_TITLES = [
    "Worst and total negative slack in ns, 5% derate early and late",
    "Worst slack in ns across the lane ports and inside the lanes, setup then hold",
]


def read_figures(path):
    """Read a session's figures, one key and its value a line."""
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if not key:
            raise ValueError(f"{path}:{number}: empty line")
        figures[key] = value
    missing = [key for key in TEXT_KEYS + COUNT_KEYS + SLACK_KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    if figures["status"] != "complete":
        raise ValueError(f"{path}: status {figures['status']}")
    for key in COUNT_KEYS:
        figures[key] = int(figures[key])
    for key in SLACK_KEYS:
        figures[key] = float(figures[key])
    for key in [k for k in figures if k.startswith("inside_u_lane")]:
        figures[key] = float(figures[key])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="folder of the summary")
    parser.add_argument("sessions", nargs="+", type=Path, help="one folder per mode and corner")
    args = parser.parse_args()

    # Read every session
    rows, problems = [], []
    for folder in args.sessions:
        path = folder / "figures.txt"
        print(f"flat timing summary: reading {path}")
        if not path.exists():
            problems.append(f"{folder.name} not run: no {path}")
            continue
        try:
            rows.append(read_figures(path))
        except ValueError as error:
            problems.append(str(error))

    # Write the tables
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "summary.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row[key] for key in COLUMNS])
    lines = []
    for row in rows[:1]:
        lines.append(f"Netlists: {row['netlists']}")
        lines.append(f"Parasitics: {row['parasitics'] or 'none, wires have no delay'}")
        lines.append(f"Clocks: {row['clocks']}")
        lines.append(f"Lanes linked from their netlist: {row['lanes']}, {row['leaf_instances']:,} leaf instances")
    for row in rows:
        lines.append(f"{row['mode']} {row['corner']}: {row['sdc']}"
                     + (f" with {row['override']}" if row["override"] else "")
                     + (f", port budgets from {row['reference']}" if row["reference"] else ""))
    lines.append("Checked: setup and hold, with recovery, removal and clock gating checks among them. "
                 "Pulse width, slew, capacitance and fanout limits and the typical corner are not checked here.")
    for title, table in zip(TABLE_TITLES, TABLES):
        widths = [max(len(heading), 9) for _, heading in table]
        lines.append(title)
        lines.append("  ".join(heading.rjust(width) for (_, heading), width in zip(table, widths)))
        for row in rows:
            cells = [f"{row[key]:.3f}" if isinstance(row[key], float) else str(row[key]) for key, _ in table]
            lines.append("  ".join(cell.rjust(width) for cell, width in zip(cells, widths)))

    # Judge setup and hold
    for row in rows:
        for check in ("setup", "hold"):
            if row[f"{check}_wns"] < 0 or row[f"{check}_violators"]:
                problems.append(f"{row['mode']} {row['corner']} {check} WNS {row[check + '_wns']:.3f} ns, "
                                f"TNS {row[check + '_tns']:.3f} ns, {row[check + '_violators']} violating endpoints")
    estimates = sorted({"no parasitics" for row in rows if not row["parasitics"]}
                       | {"parasitics estimated from placement" for row in rows if "estimated" in row["parasitics"]}
                       | {"no parasitics for one level" for row in rows if "none for the" in row["parasitics"]}
                       | {"ideal clocks" for row in rows if row["clocks"] != "propagated"})
    qualifier = f" (estimate: {', '.join(estimates)})" if estimates else ""
    lines += [f"  {problem}" for problem in problems]
    lines.append(f"FLAT TIMING {'FAIL' if problems else 'PASS'}{qualifier}")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
