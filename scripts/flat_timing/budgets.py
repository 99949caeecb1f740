#!/usr/bin/env python3
"""Partition budgets against flat timing"""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

CHECKS = [("max", "setup", "slow"), ("min", "hold", "fast")]
DIRECTIONS = ["input", "output"]
KNOWN_KEYS = {"name", "modes", "input_ns", "output_ns", "input_pct", "output_pct", "driver", "load_ff", "against",
              "both_edges", "optional"}
COLUMNS = ["ports", "mode", "direction", "check", "corner", "budget_ns", "measured_ns", "margin_ns", "worst_pin",
           "pins_timed"]


class InputError(Exception):
    """A configuration or a flat timing file that the table can't use."""


def load_config(path, seen=()):
    """Read a sign-off configuration with the files that it includes."""
    if path in seen:
        raise InputError(f"{path} includes itself")
    if not path.exists():
        raise InputError(f"missing configuration {path}")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    includes = config.get("include", [])
    merged = {"mode": [], "port": []}
    for name in [includes] if isinstance(includes, str) else includes:
        other = load_config(Path(name), seen + (path,))
        merged["mode"] += other["mode"]
        merged["port"] += other["port"]
    merged["mode"] += config.get("mode", [])
    merged["port"] += config.get("timing", {}).get("port", [])
    return merged


def port_entries(config, path):
    """Port entries in the order of the configuration, with their modes and windows."""
    modes = [mode["name"] for mode in config["mode"]] or ["func"]
    entries = []
    for number, entry in enumerate(config["port"], 1):
        where = f"{path}: timing.port entry {number}"
        unknown = set(entry) - KNOWN_KEYS
        if unknown:
            raise InputError(f"{where}: unknown keys {', '.join(sorted(unknown))}")
        names = entry.get("name")
        names = [names] if isinstance(names, str) else names
        if not names:
            raise InputError(f"{where}: no name")
        if entry.get("against", "mean") != "mean" or entry.get("both_edges"):
            raise InputError(f"{where}: budgets against a pin or on both edges are not measured by the flat timing")
        entry_modes = entry.get("modes", modes)
        strange = [mode for mode in entry_modes if mode not in modes]
        if strange:
            raise InputError(f"{where}: modes {', '.join(strange)} are not among {', '.join(modes)}")
        windows = {}
        for direction in DIRECTIONS:
            for unit in ("ns", "pct"):
                window = entry.get(f"{direction}_{unit}")
                if window is None:
                    continue
                if direction in windows:
                    raise InputError(f"{where}: {direction} has both a ns and a pct window")
                if len(window) != 2:
                    raise InputError(f"{where}: {direction}_{unit} is not a pair")
                windows[direction] = (unit, float(window[0]), float(window[1]))
        entries.append({"number": number, "names": names, "modes": entry_modes, "windows": windows,
                        "driver": entry.get("driver"), "load_ff": entry.get("load_ff"),
                        "optional": entry.get("optional", False)})
    return modes, entries


def read_boundary(path):
    """Read one session's boundary figures."""
    if not path.exists():
        raise InputError(f"missing flat timing figures {path}; run make flat-timing first")
    session = {"references": {}, "ports": {}}
    status = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words:
            raise InputError(f"{where}: empty line")
        try:
            if words[0] == "period" and len(words) == 2:
                session["period"] = float(words[1])
            elif words[0] == "uncertainty" and len(words) == 5:
                session["uncertainty"] = {words[1]: float(words[2]), words[3]: float(words[4])}
            elif words[0] == "sides":
                session["sides"] = words[1:]
            elif words[0] == "reference" and len(words) == 7:
                session["references"][words[1]] = (words[2], float(words[4]), float(words[6]))
            elif words[0] == "port" and len(words) == 4 and words[3] == "clock":
                session["ports"][(words[1], words[2])] = ("clock", {})
            elif words[0] == "port" and len(words) == 8 and words[3] in DIRECTIONS and words[4:7:2] == ["max", "min"]:
                values = {side: None if value == "none" else value if value == "skipped" else float(value)
                          for side, value in zip(("max", "min"), words[5:8:2])}
                session["ports"][(words[1], words[2])] = (words[3], values)
            elif words[0] == "error":
                raise InputError(f"{where}: the session could not time the lane ports: {line[6:]}")
            elif words[0] == "status" and len(words) == 2:
                status = words[1]
            else:
                raise InputError(f"{where}: unexpected line: {line}")
        except ValueError:
            raise InputError(f"{where}: unexpected line: {line}") from None
    if status != "complete":
        raise InputError(f"{path}: status {status or 'missing'}")
    missing = [key for key in ("period", "uncertainty", "sides") if key not in session]
    if missing or not session["ports"]:
        raise InputError(f"{path}: no {', '.join(missing) or 'ports'}")
    return session


def read_figures(path):
    """Netlists, parasitics and clocks of a session."""
    if not path.exists():
        raise InputError(f"missing {path}")
    figures = dict(line.partition(" ")[::2] for line in path.read_text().splitlines() if line)
    missing = [key for key in ("netlists", "parasitics", "clocks", "status") if key not in figures]
    if missing or figures["status"] != "complete":
        raise InputError(f"{path}: incomplete, {', '.join(missing) or 'status ' + figures['status']}")
    return figures


def matches(pattern, port):
    """Match a port name as get_ports does, with brackets taken as they are."""
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(regex, port) is not None


def group_rows(entry, mode, sessions, lanes, ports):
    """Rows of one port entry in one mode."""
    members = {port: direction for port, direction in ports.items()
               if direction != "clock" and any(matches(name, port) for name in entry["names"])}
    rows = []
    for direction, (unit, low, high) in entry["windows"].items():
        pins = sorted(port for port, kind in members.items() if kind == direction)
        if not pins:
            raise InputError(f"timing.port entry {entry['number']} ({', '.join(entry['names'])}) has an {direction} "
                             f"window but matches no lane {direction}")
        for side, check, corner in CHECKS:
            session = sessions[(mode, corner)]
            if side not in session["sides"]:
                raise InputError(f"{mode} {corner}: the session did not record the {side} side")
            scale = session["period"] / 100 if unit == "pct" else 1.0
            budget = (high if side == "max" else low) * scale
            worst, timed = None, 0
            for lane in lanes:
                for port in pins:
                    value = session["ports"][(lane, port)][1][side]
                    if value == "skipped":
                        raise InputError(f"{mode} {corner}: {lane}/{port} was not timed on the {side} side")
                    if value is None:
                        continue
                    timed += 1
                    if worst is None or (value > worst[0] if side == "max" else value < worst[0]):
                        worst = (value, f"{lane}/{port}")
            margin = None if worst is None else budget - worst[0] if side == "max" else worst[0] - budget
            rows.append({"ports": ", ".join(entry["names"]), "mode": mode, "direction": direction, "check": check,
                         "corner": corner, "budget_ns": f"{budget:.3f}",
                         "measured_ns": "no path" if worst is None else f"{worst[0]:.3f}",
                         "margin_ns": "" if margin is None else f"{margin:.3f}",
                         "worst_pin": "" if worst is None else worst[1],
                         "pins_timed": f"{timed} of {len(pins) * len(lanes)}", "margin": margin})
    return rows


def rst_table(title, headings, rows):
    """A list-table."""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def literal(text):
    """Inline literal of a name, if any."""
    return f"``{text}``" if text else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--toml", required=True, type=Path, help="the lane's sign-off configuration")
    parser.add_argument("--flat", required=True, type=Path, help="flat timing folder, one MODE_CORNER folder a session")
    parser.add_argument("--out", required=True, type=Path, help="folder of the table")
    parser.add_argument("--run", default="", help="name of the run that the flat timing comes from")
    args = parser.parse_args()

    # Read the configuration and every session that the table needs
    try:
        print(f"partition budgets: reading {args.toml}")
        modes, entries = port_entries(load_config(args.toml), args.toml)
        sessions, figures = {}, {}
        for mode in modes:
            for _, _, corner in CHECKS:
                folder = args.flat / f"{mode}_{corner}"
                print(f"partition budgets: reading {folder}")
                sessions[(mode, corner)] = read_boundary(folder / "lane_boundary.txt")
                figures[(mode, corner)] = read_figures(folder / "figures.txt")

        # Check that every session saw the same lanes and ports
        first = next(iter(sessions.values()))
        lanes = sorted({lane for lane, _ in first["ports"]})
        ports = {port: kind for (lane, port), (kind, _) in first["ports"].items() if lane == lanes[0]}
        expected = {(lane, port) for lane in lanes for port in ports}
        for (mode, corner), session in sessions.items():
            if set(session["ports"]) != expected:
                raise InputError(f"{mode} {corner}: lane ports differ from the first session's")

        # Match every name of the configuration against the lane's ports
        for entry in entries:
            for name in entry["names"]:
                if not entry["optional"] and not any(matches(name, port) for port in ports):
                    raise InputError(f"timing.port entry {entry['number']}: {name} matches no lane port "
                                     f"(ports of {lanes[0]}: {len(ports)})")

        # Compare each window with the measured share
        rows, unwindowed = [], []
        for entry in entries:
            if not entry["windows"]:
                unwindowed.append(entry)
            for mode in entry["modes"] if entry["windows"] else []:
                rows += group_rows(entry, mode, sessions, lanes, ports)
    except InputError as error:
        print(f"partition budgets: {error}")
        print("PARTITION BUDGETS ERROR")
        return 2

    # Name the flat timing run
    netlists = sorted({figure["netlists"] for figure in figures.values()})
    clocks = sorted({figure["clocks"] for figure in figures.values()})
    parasitics = {corner: sorted({figure["parasitics"] or "none" for (_, other), figure in figures.items()
                                  if other == corner}) for _, _, corner in CHECKS}
    estimates = sorted({"ideal clocks" for name in clocks if name != "propagated"}
                       | {"no parasitics" for names in parasitics.values() if "none" in names}
                       | {"parasitics estimated from placement or missing for one level" for names in parasitics.values()
                          for name in names if "estimated" in name or "none for the" in name})
    flat = f"run {args.run} in {args.flat}" if args.run else f"{args.flat}"
    flat_literal = f"run {args.run} in ``{args.flat}``" if args.run else f"``{args.flat}``"
    registers = {register.split("/", 1)[1] for register, _, _ in first["references"].values()}
    if len(registers) == 1:
        references = f"the clock pin ``{registers.pop()}`` in each lane"
    else:
        references = ", ".join(f"``{register}``" for register, _, _ in sorted(first["references"].values()))

    # Write the CSV
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "partition_budgets.csv", "w", newline="") as handle:
        handle.write(f"# Generated by make partition-budgets (scripts/flat_timing/budgets.py) from {args.toml} "
                     f"and the flat timing of {flat}\n")
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row[key] for key in COLUMNS])
        for entry in unwindowed:
            writer.writerow([", ".join(entry["names"]), " ".join(entry["modes"]), "", "", "", "", "no window", "",
                             "", ""])

    # Write the reStructuredText table
    exceeded = [row for row in rows if row["margin"] is not None and row["margin"] < 0]
    unmeasured = [row for row in rows if row["margin"] is None]
    lines = [
        "Partition budgets",
        "=================",
        "",
        "This file is generated by ``make partition-budgets`` (``scripts/flat_timing/budgets.py``) from",
        f"``{args.toml}`` and the flat timing of {flat_literal}. To change it, edit the script or its",
        "inputs and run it again rather than editing this file.",
        "",
        "Each row sets a port window of the lane's sign-off configuration against the top's share of the",
        "worst path across those lane pins in the flat timing, over all four lanes. Setup comes from the slow",
        "corner and hold from the fast corner. An input's share is the data arrival at the lane's first cells",
        "behind the pin. An output's share for setup is the period less the clock uncertainty and less the",
        "required time at the top's first cells, and for hold it is the hold uncertainty less that required",
        "time. Every share counts from the clock arrival at the lane's reference register, the one nearest",
        "the mean latency of the lane's registers, as the lane's constraints count their port delays. The",
        "late arrival is used for input setup and output hold, the early one for the other two checks. A",
        "positive margin means that the top leaves the lane what it was signed off with. Only paths launched",
        "and captured by ``core_clk`` count. A pin that no constrained path crosses, such as an unread",
        "input, is not among the pins timed, and a row without any is marked as having no path.",
        "",
        "Note that the crossing wire and the top's driver count to an input's share, whereas the lane's",
        "sign-off put an ``sg13g2_buf_4`` after the budget. An input's setup margin is therefore",
        "pessimistic, and its hold margin optimistic, by that driver's delay.",
        "",
        f"The reference is {references} at the slow corner.",
        "",
    ]
    if estimates:
        lines += [f"The figures are estimates because the flat timing had {', '.join(estimates)}.", ""]
    headings = ["Ports", "Mode", "Direction", "Check", "Budget (ns)", "Measured (ns)", "Margin (ns)", "Worst pin",
                "Pins timed"]
    table = [[", ".join(literal(name) for name in row["ports"].split(", ")), row["mode"], row["direction"],
              f"{row['check']} ({row['corner']})", row["budget_ns"], row["measured_ns"], row["margin_ns"],
              literal(row["worst_pin"]), row["pins_timed"]] for row in rows]
    lines += rst_table("Lane port budgets against the flat timing", headings, table)
    if unwindowed:
        lines.append("These entries set only the model of the world outside the lane and have no window to compare:")
        lines.append("")
        for entry in unwindowed:
            model = [f"driver ``{entry['driver']}``" if entry["driver"] else "",
                     f"load {entry['load_ff']:g} fF" if entry["load_ff"] is not None else ""]
            lines.append(f"* {', '.join(literal(name) for name in entry['names'])}: "
                         f"{', '.join(part for part in model if part) or 'nothing'}")
        lines.append("")
    names = " and ".join(literal(name) for name in " ".join(netlists).split())
    lines.append(f"The sessions read the netlists {names} with {', '.join(clocks)} clocks, and these parasitics:")
    lines.append("")
    lines += [f"* {corner}: {'; '.join(names)}" for corner, names in parasitics.items()]
    lines.append("")
    (args.out / "partition_budgets.rst").write_text("\n".join(lines))

    # Report the verdict
    for row in rows:
        print(f"  {row['ports']:<40} {row['mode']:<5} {row['direction']:<6} {row['check']:<5} "
              f"budget {row['budget_ns']:>7} measured {row['measured_ns']:>8} margin {row['margin_ns'] or '-':>7} "
              f"{row['worst_pin']}")
    for row in unmeasured:
        print(f"  no path: {row['ports']} {row['mode']} {row['direction']} {row['check']}")
    for row in exceeded:
        print(f"  exceeded: {row['ports']} {row['mode']} {row['direction']} {row['check']} by {-row['margin']:.3f} ns "
              f"at {row['worst_pin']}")
    print(f"partition budgets: wrote {args.out / 'partition_budgets.rst'} and {args.out / 'partition_budgets.csv'}")
    print("PARTITION BUDGETS " + (f"EXCEEDED in {len(exceeded)} rows" if exceeded else "MET"))
    return 1 if exceeded else 0


if __name__ == "__main__":
    sys.exit(main())
