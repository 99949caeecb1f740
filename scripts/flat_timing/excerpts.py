#!/usr/bin/env python3
"""Flat timing excerpts for a run record"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
CHECKS = [("setup", "setup_paths.rpt"), ("hold", "hold_paths.rpt")]
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
NET = re.compile(r"^\s+\S.*\(net\)\s*$")
PIN = re.compile(r"^[\s\d.-]+[\^v] (\S+) \(\S+\)\s*$")


class InputError(Exception):
    """A session that the excerpts can't use."""


def read_figures(path):
    """A session's figures, one key and its value a line."""
    if not path.exists():
        raise InputError(f"missing {path}")
    figures = dict(line.partition(" ")[::2] for line in path.read_text().splitlines() if line)
    missing = [key for key in ("mode", "corner", "setup_wns", "hold_wns", "setup_violators", "hold_violators",
                               "setup_tns", "hold_tns", "netlists", "parasitics", "clocks", "status") if key not in figures]
    if missing:
        raise InputError(f"{path}: missing {', '.join(missing)}")
    if figures["status"] != "complete":
        raise InputError(f"{path}: status {figures['status']}")
    return figures


def read_paths(path):
    """Split a report into its paths, each with its slack."""
    if not path.exists():
        raise InputError(f"missing {path}")
    paths, block = [], None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            if block is not None:
                raise InputError(f"{path}: a path before {line.strip()} has no slack line")
            block = []
        if block is None:
            continue
        block.append(line)
        found = SLACK.match(line)
        if found:
            paths.append((float(found.group(1)), block))
            block = None
    if block is not None:
        raise InputError(f"{path}: the last path has no slack line")
    if not paths:
        raise InputError(f"{path}: no paths")
    return paths


def point_name(block, label):
    """Startpoint or endpoint of a path."""
    for line in block:
        if line.startswith(f"{label}:"):
            return line.split()[1]
    raise InputError(f"a path without its {label.lower()}")


def shorten(block):
    """Drop net lines and the middle of each clock tree ahead of a register's clock pin."""
    registers = (point_name(block, "Startpoint"), point_name(block, "Endpoint"))
    kept, tree, in_clock = [], [], False

    # Keep the ends of a clock tree
    def close_tree():
        if len(tree) > 4:
            kept.extend(tree[:2] + [f"{'':45}({len(tree) - 4} clock tree lines left out)"] + tree[-2:])
        else:
            kept.extend(tree)
        tree.clear()

    for line in block:
        if NET.match(line):
            continue
        pin = PIN.match(line)
        if re.search(r"clock \S+ \((rise|fall) edge\)", line):
            in_clock = True
        elif in_clock and pin and pin.group(1).rsplit("/", 1)[0] not in registers:
            tree.append(line)
            continue
        elif in_clock and (pin or tree):
            close_tree()
            in_clock = False
        kept.append(line)
    close_tree()
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="the excerpt file")
    parser.add_argument("--run", default="", help="name of the run that the flat timing comes from")
    parser.add_argument("sessions", nargs="+", type=Path, help="one folder per mode and corner")
    args = parser.parse_args()

    # Read every session and its worst paths
    sessions = []
    try:
        for folder in args.sessions:
            print(f"flat timing excerpts: reading {folder}")
            figures = read_figures(folder / "figures.txt")
            if f"{figures['mode']}_{figures['corner']}" != folder.name:
                raise InputError(f"{folder}/figures.txt holds {figures['mode']} {figures['corner']}")
            worst = {}
            for check, name in CHECKS:
                slack, block = min(read_paths(folder / name), key=lambda entry: entry[0])
                expected = float(figures[f"{check}_wns"])
                if abs(slack - expected) > 0.0015:
                    raise InputError(f"{folder / name}: worst path slack {slack:.3f} ns, "
                                     f"but the session's {check} WNS is {expected:.3f} ns")
                worst[check] = (slack, shorten(block))
            sessions.append((figures, worst))
    except InputError as error:
        print(f"flat timing excerpts: {error}")
        print("FLAT TIMING EXCERPTS ERROR")
        return 2
    sessions.sort(key=lambda entry: (entry[0]["mode"], CORNERS.index(entry[0]["corner"])))

    # Write the summary
    figures = sessions[0][0]
    folder = args.sessions[0].parent
    run = f"the flat timing of run {args.run} in ``{folder}``" if args.run else f"the flat timing in ``{folder}``"
    netlists = " and ".join(f"``{name}``" for name in figures["netlists"].split())
    lines = [
        "Flat timing excerpts",
        "====================",
        "",
        "This file is generated by ``make flat-timing-excerpts`` (``scripts/flat_timing/excerpts.py``) from",
        f"{run}. The sessions read the netlists",
        f"{netlists} with {figures['clocks']} clocks.",
        "Slack is in ns with a 5% derate early and late, and a failing endpoint is one with negative slack.",
        "",
        ".. list-table:: Worst slack by mode and corner",
        "   :header-rows: 1",
        "",
    ]
    headings = ["Mode", "Corner", "Setup WNS", "Setup TNS", "Failing setup endpoints", "Hold WNS", "Hold TNS",
                "Failing hold endpoints"]
    for cells in [headings] + [[row["mode"], row["corner"], row["setup_wns"], row["setup_tns"], row["setup_violators"],
                                row["hold_wns"], row["hold_tns"], row["hold_violators"]] for row, _ in sessions]:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")
    lines.append("Parasitics of each corner:")
    lines.append("")
    for corner in CORNERS:
        found = sorted({row["parasitics"] for row, _ in sessions if row["corner"] == corner})
        if found:
            lines.append(f"* {corner}: {'; '.join(found) or 'none, so wires have no delay (estimate)'}")
    lines.append("")

    # Write the worst paths
    for row, worst in sessions:
        title = f"The {row['mode']} mode at the {row['corner']} corner"
        lines += [title, "-" * len(title), ""]
        for check, _ in CHECKS:
            slack, block = worst[check]
            lines += [f"Worst {check} path, slack {slack:.3f} ns. Net lines and the middle of each clock tree are "
                      "left out.", "", "::", ""]
            lines += [f"   {line}".rstrip() for line in block]
            lines.append("")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"flat timing excerpts: wrote {args.out}, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
