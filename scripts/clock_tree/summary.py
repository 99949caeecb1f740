#!/usr/bin/env python3
"""Clock tree summary"""

import argparse
import csv
import json
import re
import statistics
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
SLEW_LIMIT_PS = 150.0
PATH_COUNT = 10
EXPECTED = {
    "iringa_dmc": {"top registers": None, "lane clock ports": 4, "SRAM clock pins": 6},
    "dmc_lane": {"registers": None, "SRAM clock pins": 3},
}
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(.*?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \(\w+\))\s*$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")


class Unparsed(Exception):
    pass


def read_session(folder):
    """Read a session's facts, one key and its value a line."""
    path = folder / "session.txt"
    if not path.exists():
        log = folder / "session.log"
        errors = [line for line in log.read_text(errors="replace").splitlines()
                  if line.startswith(("ERROR", "Error"))] if log.exists() else []
        raise Unparsed(f"{folder.name} did not finish: {errors[-1] if errors else 'no error line in its log'}")
    facts = dict(line.partition(" ")[::2] for line in path.read_text().splitlines() if line)
    if facts.get("status") != "complete":
        raise Unparsed(f"{path}: status {facts.get('status')}")
    return facts


def read_pins(path):
    """Read every sink's latency and slew."""
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                row["slew_ps"] = float(row["slew_ps"])
                row["early_ns"] = float(row["early_ns"]) if row["early_ns"] else None
                row["late_ns"] = float(row["late_ns"]) if row["late_ns"] else None
            except (KeyError, ValueError) as error:
                raise Unparsed(f"{path}: {error}") from None
            pins.append(row)
    if not pins:
        raise Unparsed(f"{path}: no sinks")
    return pins


def parse_path(block, source):
    """Launch and capture clock paths, their common point and the CRPR credit of one path."""
    lines = block.splitlines()

    def field(name):
        found = [line.split(":", 1)[1].strip() for line in lines if line.startswith(name + ":")]
        if not found:
            raise Unparsed(f"{source}: a path without '{name}'")
        return found[0]

    start = field("Startpoint").split(" (")[0]
    end = field("Endpoint").split(" (")[0]
    kind = field("Path Type")
    points = []
    for line in lines:
        match = TOTAL.match(line)
        if match:
            points.append((None, float(match[1]), None, match[2]))
            continue
        match = POINT.match(line)
        if match:
            points.append((float(match[1]), float(match[2]), match[3], match[4]))
    arrival = [index for index, point in enumerate(points) if point[3] == "data arrival time"]
    required = [index for index, point in enumerate(points) if point[3] == "data required time"]
    slack = [point for point in points if point[3].startswith("slack (")]
    if not arrival or not required or not slack or required[0] < arrival[0]:
        raise Unparsed(f"{source}: path to {end} lacks its arrival, required time or slack")
    launch = points[:arrival[0]]
    capture = points[arrival[0] + 1:required[0]]

    # Clock edges
    # A set_max_delay or set_min_delay path has no capture edge, and with
    # -ignore_clock_latency no launch edge either.
    launch_edges = [point for point in launch if EDGE.match(point[3])]
    capture_edges = [point for point in capture if EDGE.match(point[3])]
    bound = [point for point in capture if point[3] in ("max_delay", "min_delay")]
    if not capture_edges and not bound:
        raise Unparsed(f"{source}: path to {end} has neither a capture edge nor a path delay")
    if launch_edges:
        launch = launch[launch.index(launch_edges[0]):]
    if capture_edges:
        capture = capture[capture.index(capture_edges[0]):]

    # Launch clock path, to the startpoint's clock pin or the budget's reference pin
    pins = [point for point in launch if point[2]]
    external = [index for index, point in enumerate(launch) if point[3] == "input external delay"]
    if external:
        launch_clock = [point for point in launch[:external[0]] if point[2]]
    else:
        owned = [index for index, point in enumerate(pins) if point[3].startswith(start + "/")]
        if not owned:
            raise Unparsed(f"{source}: no clock pin of the startpoint {start}")
        launch_clock = pins[:owned[0] + 1]
    capture_clock = [point for point in capture if point[2]]
    credit = [point[0] for point in capture if point[3] == "clock reconvergence pessimism"]

    # Common point of the two clock paths
    common = 0
    for first, second in zip(launch_clock, capture_clock):
        if (first[3], first[2]) != (second[3], second[2]):
            break
        common += 1
    launch_edge = launch_edges[0][1] if launch_edges else 0.0
    capture_edge = capture_edges[0][1] if capture_edges else None
    result = {
        "type": kind, "start": start, "end": end, "slack_ns": slack[0][1],
        "launch_clock": EDGE.match(launch_edges[0][3])[1] if launch_edges else None,
        "capture_clock": EDGE.match(capture_edges[0][3])[1] if capture_edges else None,
        "common_point": None, "launch_below_ns": None, "capture_below_ns": None, "pessimism_ns": None,
        "crpr_ns": abs(credit[0]) if credit else None,
        "launch_pin": launch_clock[-1][3].split(" (")[0] if launch_clock else None,
        "capture_pin": capture_clock[-1][3].split(" (")[0] if capture_clock else None,
    }
    if common and launch_clock and capture_clock and capture_edge is not None:
        result["common_point"] = launch_clock[common - 1][3].split(" (")[0]
        result["launch_below_ns"] = launch_clock[-1][1] - launch_clock[common - 1][1]
        result["capture_below_ns"] = capture_clock[-1][1] - capture_clock[common - 1][1]
        result["pessimism_ns"] = abs((launch_clock[common - 1][1] - launch_edge)
                                     - (capture_clock[common - 1][1] - capture_edge))
    return result


def read_paths(path):
    """The worst paths of a report, worst first."""
    if not path.exists():
        raise Unparsed(f"missing {path}")
    text = path.read_text()
    blocks = [block for block in re.split(r"(?m)^(?=Startpoint:)", text) if block.startswith("Startpoint:")]
    if not blocks:
        raise Unparsed(f"{path}: no path")
    paths = [parse_path(block, path) for block in blocks]
    return sorted(paths, key=lambda entry: entry["slack_ns"])[:PATH_COUNT]


def read_view(folder, corner):
    """The lane's own insertion delay as its timing view gives it."""
    view = {"clock_tree_min_ns": None, "clock_tree_max_ns": None, "mean_ns": None}
    if folder in (None, "none"):
        return view
    liberty = Path(folder) / f"dmc_lane_{corner}.lib"
    if liberty.exists():
        text = liberty.read_text()
        pin = re.search(r'pin\("?core_clk"?\)\s*\{(.*?)\n    \}', text, re.S)
        if pin:
            for side in ("min", "max"):
                found = re.search(rf"timing_type : {side}_clock_tree_path;.*?cell_rise\(scalar\) \{{\s*values\(\"([-\d.]+)\"\)",
                                  pin[1], re.S)
                if found:
                    view[f"clock_tree_{side}_ns"] = float(found[1])
    insertion = Path(folder) / f"dmc_lane_{corner}.insertion"
    if insertion.exists():
        view["mean_ns"] = float(insertion.read_text().split()[0])
    return view


def group_figures(members):
    reached = [pin for pin in members if pin["late_ns"] is not None and pin["early_ns"] is not None]
    if not reached:
        return None
    latency = [(pin["early_ns"] + pin["late_ns"]) / 2 for pin in reached]
    return {"sinks": len(reached), "min_ns": min(latency), "mean_ns": statistics.fmean(latency),
            "max_ns": max(latency), "skew_ns": max(latency) - min(latency),
            "earliest": reached[latency.index(min(latency))]["pin"], "latest": reached[latency.index(max(latency))]["pin"],
            "worst_slew_ps": max(pin["slew_ps"] for pin in members),
            "over_limit": sum(pin["slew_ps"] > SLEW_LIMIT_PS for pin in members)}


def rounded(value):
    if isinstance(value, float):
        return round(value, 4)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rounded(item) for item in value]
    return value


def owner(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="folder of the summary")
    parser.add_argument("--lane-views", help="folder of the lane's timing views")
    parser.add_argument("sessions", nargs="+", type=Path, help="one folder per corner, named after it")
    args = parser.parse_args()

    problems = []
    corners = {}
    for folder in args.sessions:
        print(f"clock tree summary: reading {folder}")
        if folder.name not in CORNERS:
            problems.append(f"{folder} is not named after a corner")
            continue
        try:
            facts = read_session(folder)
            if facts.get("corner") != folder.name:
                raise Unparsed(f"{folder} holds the {facts.get('corner')} corner")
            corners[folder.name] = {"facts": facts, "pins": read_pins(folder / "pins.csv"),
                                    "setup": read_paths(folder / "setup_paths.rpt"),
                                    "hold": read_paths(folder / "hold_paths.rpt")}
        except Unparsed as error:
            problems.append(str(error))
    missing = [corner for corner in CORNERS if corner not in corners and corner not in [f.name for f in args.sessions]]
    problems += [f"the {corner} corner was not given" for corner in missing]

    lines = []
    summary = {"corners": {}}
    for corner in [name for name in CORNERS if name in corners]:
        session = corners[corner]
        design = session["facts"]["design"]
        pins = session["pins"]
        expected = EXPECTED.get(design)
        if expected is None:
            problems.append(f"{corner}: no groups known for {design}")
            continue
        lines.append(f"{design} at the {corner} corner, database {session['facts']['database']}")
        lines.append(f"  Parasitics: {session['facts']['parasitics']}")
        figures = {"groups": {}, "lane_ports": {}, "setup": session["setup"], "hold": session["hold"]}

        # Unreached sinks
        unreached = [pin["pin"] for pin in pins if pin["late_ns"] is None]
        if unreached:
            problems.append(f"{corner}: {len(unreached)} sinks without a clock arrival, such as {', '.join(unreached[:3])}")

        # Insertion delay and skew by group
        lines.append(f"  {'group':<34} {'sinks':>6} {'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8}"
                     f" {'slew ps':>8} {'>150 ps':>8}")
        for group, count in expected.items():
            members = [pin for pin in pins if pin["group"] == group]
            clocks = sorted({pin["clock"] for pin in members if pin["clock"]})
            if not members:
                problems.append(f"{corner}: no sinks in the group {group}")
            if count is not None:
                found = len({owner(pin["pin"]) for pin in members if pin["late_ns"] is not None})
                if found != count:
                    problems.append(f"{corner}: {group} reached on {found} instances, expected {count}")
            rows = [(f"{group}, {clock}", [pin for pin in members if pin["clock"] == clock]) for clock in clocks]
            if group.endswith("registers"):
                rows += [(f"  {kind}s, {clock}", [pin for pin in members if pin["clock"] == clock and pin["kind"] == kind])
                         for clock in clocks for kind in ("flip-flop", "clock gate")]
            for label, subset in rows:
                result = group_figures(subset)
                if result is None:
                    continue
                figures["groups"][label.strip()] = result
                lines.append(f"  {label:<34} {result['sinks']:>6} {result['min_ns']:>8.3f} {result['mean_ns']:>8.3f}"
                             f" {result['max_ns']:>8.3f} {result['skew_ns']:>8.3f} {result['worst_slew_ps']:>8.1f}"
                             f" {result['over_limit']:>8}")

        # Lane clock ports with the lane's own insertion
        ports = [pin for pin in pins if pin["group"] == "lane clock ports"]
        if ports:
            view = read_view(args.lane_views, corner)
            lines.append("  Lane clock ports, and the lane's insertion from its timing view (earliest, mean and latest"
                         " register), which the view folds into its arcs")
            for pin in sorted(ports, key=lambda entry: entry["pin"]):
                if pin["late_ns"] is None:
                    continue
                port = (pin["early_ns"] + pin["late_ns"]) / 2
                entry = {"port_ns": port, "early_ns": pin["early_ns"], "late_ns": pin["late_ns"], **view}
                text = f"    {pin['pin']:<22} port {port:.3f} ns (early {pin['early_ns']:.3f}, late {pin['late_ns']:.3f})"
                if view["clock_tree_min_ns"] is not None and view["clock_tree_max_ns"] is not None:
                    text += (f", lane {view['clock_tree_min_ns']:.3f} to {view['clock_tree_max_ns']:.3f} ns,"
                             f" registers at {pin['early_ns'] + view['clock_tree_min_ns']:.3f} to"
                             f" {pin['late_ns'] + view['clock_tree_max_ns']:.3f} ns")
                else:
                    text += ", no clock tree path in the lane's view"
                if view["mean_ns"] is not None:
                    text += f", lane mean {view['mean_ns']:.3f} ns"
                figures["lane_ports"][pin["pin"]] = entry
                lines.append(text)

        # Clock-pin slew
        worst = max(pins, key=lambda pin: pin["slew_ps"])
        over = [pin for pin in pins if pin["slew_ps"] > SLEW_LIMIT_PS]
        figures["slew"] = {"worst_ps": worst["slew_ps"], "worst_pin": worst["pin"], "over_limit": len(over)}
        lines.append(f"  Clock-pin slew: worst {worst['slew_ps']:.1f} ps at {worst['pin']}, {len(over)} of"
                     f" {len(pins)} pins over {SLEW_LIMIT_PS:.0f} ps"
                     + (" (the limit applies at this corner)" if corner == "typ" else " (reported only)"))

        # Non-common clock path of the worst paths
        for check in ("setup", "hold"):
            lines.append(f"  {PATH_COUNT} worst {check} paths: clock path below the common point, launch and capture,"
                         " the pessimism at that point and the CRPR credit taken, ns")
            lines.append(f"    {'slack':>7} {'launch':>7} {'capture':>7} {'at common':>9} {'CRPR':>7}  endpoint, common point")
            for path in session[check]:
                cells = [path[key] for key in ("slack_ns", "launch_below_ns", "capture_below_ns", "pessimism_ns", "crpr_ns")]
                text = " ".join(f"{value:>7.3f}" if value is not None else f"{'-':>7}" for value in cells[:3])
                text += f" {cells[3]:>9.3f}" if cells[3] is not None else f" {'-':>9}"
                text += f" {cells[4]:>7.3f}" if cells[4] is not None else f" {'-':>7}"
                common = path["common_point"] or ("a path delay bound" if path["capture_clock"] is None else "none")
                lines.append(f"    {text}  {path['end']}, {common}")
        summary["corners"][corner] = figures

    # Verdict
    lines.append("Insertion delay is midway between the early and late arrival at each sink, with 5% derate, and skew is"
                 " the spread within a group. No limit on either is set in the plan, so they are reported only.")
    lines += [f"  {problem}" for problem in problems]
    verdict = "FAIL" if problems or not corners else "PASS"
    lines.append(f"CLOCK TREE REPORT {verdict}" + ("" if problems else ", every group reached at every corner"))
    summary["problems"] = problems
    summary["verdict"] = verdict
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    (args.out / "clock_tree.json").write_text(json.dumps(rounded(summary), indent=1) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
