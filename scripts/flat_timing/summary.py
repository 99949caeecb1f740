#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import csv
import sys
from pathlib import Path

TEXT_KEYS = ["mode", "corner", "clocks", "sdc", "override", "netlists", "parasitics", "reference", "lanes", "status"]
COUNT_KEYS = ["leaf_instances", "setup_violators", "hold_violators", "seconds"]
SLACK_KEYS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]
LANE_KEYS = [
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
    lane_keys = LANE_KEYS if figures.get("lanes") else []
    missing = [key for key in TEXT_KEYS + COUNT_KEYS + SLACK_KEYS + lane_keys if key not in figures]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    if figures["status"] != "complete":
        raise ValueError(f"{path}: status {figures['status']}")
    try:
        for key in COUNT_KEYS:
            figures[key] = int(figures[key])
        for key in SLACK_KEYS + lane_keys + [k for k in figures if k.startswith("inside_u_lane")]:
            figures[key] = float(figures[key])
    except ValueError as error:
        raise ValueError(f"{path}: {error}") from None
    for key in LANE_KEYS:
        figures.setdefault(key, None)
    return figures


def stop_reason(folder):
    """The last error line of a session that stopped."""
    log = folder / "session.log"
    if not log.exists():
        return "no session.log"
    errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith(("ERROR", "Error"))]
    return errors[-1] if errors else f"no error line in {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="folder of the summary")
    parser.add_argument("sessions", nargs="+", type=Path, help="one folder per mode and corner")
    args = parser.parse_args()

    # Read every session
    # Each folder is named MODE_CORNER, and its figures must say the same.
    rows, problems = [], []
    for folder in args.sessions:
        path = folder / "figures.txt"
        print(f"flat timing summary: reading {path}")
        if not path.exists():
            problems.append(f"{folder.name} did not finish: {stop_reason(folder)}")
            continue
        try:
            row = read_figures(path)
        except ValueError as error:
            problems.append(str(error))
            continue
        if f"{row['mode']}_{row['corner']}" != folder.name:
            problems.append(f"{path} holds {row['mode']} {row['corner']}, not {folder.name}")
            continue
        rows.append(row)
    names = [folder.name for folder in args.sessions]
    problems += [f"{name} given more than once" for name in sorted(set(names)) if names.count(name) > 1]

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
        lines.append(f"Clocks: {row['clocks']}")
        if row["lanes"]:
            lines.append(f"Lanes linked from their netlist: {row['lanes']}, {row['leaf_instances']:,} leaf instances")
    for corner in sorted({row["corner"] for row in rows}, key=lambda name: ["slow", "typ", "fast"].index(name)):
        found = sorted({row["parasitics"] for row in rows if row["corner"] == corner})
        lines.append(f"Parasitics at {corner}: {'; '.join(found) or 'none, wires have no delay'}")
    for row in rows:
        lines.append(f"{row['mode']} {row['corner']}: {row['sdc']}"
                     + (f" with {row['override']}" if row["override"] else "")
                     + (f", port budgets from {row['reference']}" if row["reference"] else ""))
    lines.append("Checked: setup and hold, with recovery, removal and clock gating checks among them. "
                 "Pulse width, slew, capacitance and fanout limits are not checked here.")
    for title, table in zip(TABLE_TITLES, TABLES):
        if not any(row[key] is not None for row in rows for key, _ in table[2:]):
            continue
        widths = [max(len(heading), 9) for _, heading in table]
        lines.append(title)
        lines.append("  ".join(heading.rjust(width) for (_, heading), width in zip(table, widths)))
        for row in rows:
            cells = [f"{row[key]:.3f}" if isinstance(row[key], float) else "-" if row[key] is None else str(row[key])
                     for key, _ in table]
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
                       | {"ideal clocks" for row in rows if row["clocks"] != "propagated"}
                       | {"one SPEF for several corners" for row in rows for other in rows
                          if row["parasitics"] and row["parasitics"] == other["parasitics"]
                          and row["corner"] != other["corner"]})
    qualifier = f" (estimate: {', '.join(estimates)})" if estimates else ""
    lines += [f"  {problem}" for problem in problems]
    lines.append(f"FLAT TIMING {'FAIL' if problems else 'PASS'}{qualifier}")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
