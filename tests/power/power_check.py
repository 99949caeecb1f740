#!/usr/bin/env python3
"""Idle power and clock gating check"""

import argparse
import json
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CGE_DOCUMENT = "Power and CGE (Clock Gate Efficiency) Analysis Using PowerArtist Tool"
ARTICLE = "Clock gating (encyclopedia article)"


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = []

    def say(self, text="", quiet=False):
        """Print a line and keep it for the report; quiet lines go to the report only."""
        if not quiet:
            print(text, flush=True)
        self.lines.append(text)

    def require(self, condition, text):
        self.say(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)

    def write(self):
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


class Unreadable(Exception):
    pass


NUMBER = r"[-+]?\d+(\.\d+)?([eE][-+]?\d+)?"
SHARE = NUMBER + "%"


def numbers(fields):
    if not all(re.fullmatch(NUMBER, field) for field in fields):
        raise ValueError
    return [float(field) for field in fields]


def report_lines(path):
    """Yield the split lines of an OpenSTA power report that are not headers or rules."""
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields or re.fullmatch(r"-+", line.strip()):
                continue
            if fields[-4:] == ["Internal", "Switching", "Leakage", "Total"] or \
                    fields == ["Power", "Power", "Power", "Power", "(Watts)"]:
                continue
            yield line, fields


def read_power(path):
    """Return the group rows of an OpenSTA power report, in watts."""
    rows = {}
    for line, fields in report_lines(path):
        try:
            if len(fields) == 6 and fields[0] in GROUPS and fields[0] not in rows \
                    and re.fullmatch(SHARE, fields[5]):
                rows[fields[0]] = numbers(fields[1:5])
            elif not (len(fields) == 3 and all(re.fullmatch(SHARE, field) for field in fields)):
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}: unparsed line: {line.rstrip()}")
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)} row")
    return rows


def read_lane_power(path):
    lanes = {}
    for line, fields in report_lines(path):
        try:
            if len(fields) != 5 or not fields[4].startswith("u_lane") or fields[4] in lanes:
                raise ValueError
            lanes[fields[4]] = numbers(fields[:4])[3]
        except ValueError:
            raise Unreadable(f"{path}: unparsed line: {line.rstrip()}")
    if len(lanes) != 4:
        raise Unreadable(f"{path}: expected four lane rows, found {len(lanes)}")
    return lanes


def read_parasitics(path):
    """Return the counts of drivers without and with only part of their parasitics."""
    counts = {}
    with open(path) as report:
        for line in report:
            match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
            if match and match.group(2) not in counts:
                counts[match.group(2)] = int(match.group(1))
            elif line.strip():
                raise Unreadable(f"{path}: unparsed line: {line.rstrip()}")
    if len(counts) != 2:
        raise Unreadable(f"{path}: no count of unannotated drivers")
    return counts["unannotated"], counts["partially unannotated"]


def read_unannotated(path):
    """Return the pins that OpenSTA lists as unannotated."""
    pins = []
    listing = False
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if listing:
                pins.append(fields[0])
            elif fields == ["Unannotated", "pins:"]:
                listing = True
            elif not (len(fields) == 2 and fields[1].isdigit()):
                raise Unreadable(f"{path}: unparsed line: {line.rstrip()}")
    return pins


def read_sta_log(path, corner):
    """Return the errors and the warnings by code of an OpenSTA run, after checking its libraries."""
    with open(path) as log:
        text = log.read()
    libraries = re.findall(r"^power: liberty (\S+)$", text, re.M)
    if re.search(rf"^power: corner {corner}$", text, re.M) is None or len(libraries) != 4 \
            or not libraries[0].endswith(f"/sg13g2_stdcell_{corner}.lib") \
            or not all(library.endswith(f"_{corner}.lib") for library in libraries):
        raise Unreadable(f"{path}: the run did not read the four {corner} libraries")
    if "power: reports in" not in text:
        raise Unreadable(f"{path}: the run did not finish")
    errors = re.findall(r"^Error.*$", text, re.M)
    kinds = {}
    for code, message in re.findall(r"^Warning (\d+): (.*)$", text, re.M):
        kinds.setdefault(code, []).append(message)
    return errors, kinds


def corner_text(corner):
    """Return the supply and temperature that a kit corner name gives, as 1.20 V, 25 C."""
    match = re.fullmatch(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if match is None:
        raise SystemExit(f"power_check: no supply and temperature in the corner name {corner}")
    return f"{match.group(1)}.{match.group(2)} V, {'-' if match.group(3) else ''}{match.group(4)} C"


def named(values, option):
    pairs = {}
    for value in values:
        name, separator, text = value.partition("=")
        if not separator or not text or name in pairs:
            raise SystemExit(f"power_check: {option} {value} is not NAME=VALUE or names a corner twice")
        pairs[name] = text
    return pairs


def read_run(path):
    """Return the bench verdict, the bench's window figures and the simulator's window marks."""
    with open(path) as log:
        text = log.read()
    figures = {key: float(value) for key, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M)}
    marks = {key: float(value) for key, value in re.findall(r"^WINDOW (\w+) ([-\d.]+)$", text, re.M)}
    return "BENCH PASS" in text.splitlines(), figures, marks


def read_toggles(path):
    with open(path) as window:
        return {fields[0]: int(fields[2]) for fields in (line.split() for line in window) if len(fields) == 3}


def percent(value):
    return "n/a" if value is None else f"{100.0 * value:.1f}%"


def flop_figures(records):
    """Return the idle share of enabled cycles and the DACGE of a group of flip-flops."""
    enabled = sum(record["enabled"] for record in records)
    changes = sum(record["changes"] for record in records)
    data_idle = sum(record["data_idle"] for record in records)
    idle_enabled = (enabled - changes) / enabled if enabled > 0 else None
    dacge = sum(record["gated"] for record in records) / data_idle if data_idle > 0 else None
    return idle_enabled, dacge


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="name of the idle window")
    parser.add_argument("--workload", required=True, help="name of the sustained window")
    parser.add_argument("--gate", required=True, help="build folder of the gate-level runs")
    parser.add_argument("--rtl", required=True, help="build folder of the RTL runs")
    parser.add_argument("--corner", action="append", default=[], help="CORNER=FOLDER of its power reports")
    parser.add_argument("--parasitics", action="append", default=[], help="CORNER=TEXT naming its parasitics")
    parser.add_argument("--judged", required=True, help="the corner at which the bound is judged")
    parser.add_argument("--lane", required=True, help="lane netlist, for the report")
    parser.add_argument("--top", required=True, help="top netlist, for the report")
    parser.add_argument("--bound", type=float, default=0.15)
    parser.add_argument("--period", type=float, default=8.333)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    corners = named(arguments.corner, "--corner")
    sources = named(arguments.parasitics, "--parasitics")
    if arguments.judged not in corners or any(corner not in sources for corner in corners):
        raise SystemExit("power_check: every --corner needs its --parasitics, and --judged must be a --corner")
    supplies = {corner: corner_text(corner) for corner in corners}
    report = Report(arguments.report)
    windows = {"idle": arguments.idle, "sustained": arguments.workload}
    stems = {window: f"{arguments.gate}/{name}" for window, name in windows.items()}
    tests = {"idle": "idle", "sustained": "workload"}
    forced = arguments.idle.startswith("forced")

    report.say("Iringa-DMC idle power and clock gating")
    report.say(f"lane netlist: {arguments.lane}")
    report.say(f"top netlist:  {arguments.top}")
    for corner in corners:
        report.say(f"{corner} parasitics: {sources[corner]}")
    report.say(f"idle window:  {stems['idle']}{', every lane clk_en forced high' if forced else ''}")
    report.say(f"sustained window: {stems['sustained']}")
    report.say("Activity comes from a gate-level simulation of both netlists with the project's testbench.")
    report.say("Every cell pin is annotated in OpenSTA with its net's toggle rate and duty in the window.")
    report.say("Each corner's power is computed from the same activity with that corner's Liberty and parasitics.")
    report.say()

    # Bench runs and window marks
    report.say("Checks")
    for window, stem in stems.items():
        test = tests[window]
        for level, log in (("RTL", f"{arguments.rtl}/{test}_end.log"), ("gate-level", f"{stem}_end.log")):
            passed, figures, marks = read_run(log)
            report.require(passed, f"{level} {test} run ends with BENCH PASS ({log})")
            first, last = figures.get(f"{test}_start_ns"), figures.get(f"{test}_end_ns")
            inside = (None not in (first, last, marks.get("start_ns"), marks.get("end_ns"))
                      and abs(marks["start_ns"] - first) <= arguments.period
                      and abs(marks["end_ns"] - last) <= arguments.period)
            report.require(inside, f"{level} {test} activity from {marks.get('start_ns')} to {marks.get('end_ns')} ns, "
                                   f"within a cycle of the bench's window {first} to {last} ns")

    # Annotation
    figures = {}
    for window, stem in stems.items():
        with open(f"{stem}.json") as source:
            figures[window] = json.load(source)
        data = figures[window]
        report.require(data["pins_missing"] == 0,
                       f"{window}: {data['pins'] - data['pins_missing']} of {data['pins']} connected cell pins "
                       f"and input ports annotated from the gate-level simulation")

    # OpenSTA at each corner
    power, lanes, drivers = {}, {}, {}
    for corner, folder in corners.items():
        for window, name in windows.items():
            stem = f"{folder}/{name}"
            try:
                errors, kinds = read_sta_log(f"{stem}.sta.log", corner)
                count = sum(len(messages) for messages in kinds.values())
                tally = ", ".join(f"{len(kinds[code])} of kind {code}" for code in sorted(kinds))
                report.require(not errors, f"{corner}: {window}: OpenSTA ran on the {corner} libraries without "
                                           f"errors, {count} warnings ({tally})"
                                           f"{', first error ' + errors[0] if errors else ''}")
                for code in sorted(kinds):
                    report.say(f"      warning {code}, first of {len(kinds[code])}: {kinds[code][0]}", quiet=True)
                unconnected = set(figures[window]["unconnected"])
                stray = [pin for pin in read_unannotated(f"{stem}.power.annotation")
                         if "/" in pin and pin not in unconnected]
                report.require(not stray, f"{corner}: {window}: OpenSTA leaves only output ports and unconnected "
                                          f"cell pins without activity{', not ' + stray[0] if stray else ''}")
                drivers[corner, window] = read_parasitics(f"{stem}.power.parasitics")
                lanes[corner, window] = read_lane_power(f"{stem}.power.lanes")
                power[corner, window] = read_power(f"{stem}.power")
            except Unreadable as error:
                report.require(False, f"{corner}: {window}: {error}")
            except OSError as error:
                report.require(False, f"{corner}: {window}: cannot read {error.filename}")

    # Parasitics of each corner against the judged corner's
    judged = arguments.judged
    for (corner, window), (none, part) in sorted(drivers.items()):
        line = f"{corner}: {window}: parasitics leave {none} drivers without and {part} with only part of their nets"
        if corner == judged:
            report.say(f"      {line}")
        else:
            reference = drivers.get((judged, window))
            report.require(reference == (none, part),
                           f"{line}, as at {judged}{'' if reference is None else ' ({} and {})'.format(*reference)}")
    report.say()

    # Root gates against the RTL
    for window, stem in stems.items():
        if window == "idle" and forced:
            report.say("skip  idle: root gates against the RTL, since the gate-level enables are forced")
            continue
        rtl = read_toggles(f"{arguments.rtl}/{tests[window]}.activity")
        for lane, key in sorted(figures[window]["root_gates"].items()):
            rtl_toggles = rtl.get(f"{lane}/root_gate/gated_clk")
            edges = figures[window]["gates"][key]["rises"]
            report.require(rtl_toggles is not None and abs(rtl_toggles / 2.0 - edges) <= 1.0,
                           f"{window}: {lane} root gate passes {edges:.0f} edges at gate level and "
                           f"{'none' if rtl_toggles is None else f'{rtl_toggles / 2.0:.0f}'} in the RTL")
    report.say()

    # Terms
    idle, busy = figures["idle"], figures["sustained"]
    report.say("CGE is the share of the root clock's cycles in the window with the gate closed, the")
    report.say(f"clock gate efficiency of {CGE_DOCUMENT}, section 1")
    report.say("Introduction. A closed gate holds its output low and passes no clock edge")
    report.say(f"({ARTICLE}, section Mechanism of Clock Gating).")
    report.say("Idle enabled is the share of the clock edges a flip-flop received at which its data did not")
    report.say("change. DACGE, the data-aware clock gate efficiency of the same document (section 5 Results,")
    report.say("DACGE Reports), is taken here as the share of a flip-flop's cycles without a data change in")
    report.say("which its clock was gated.")
    report.say(f"Windows: idle {idle['cycles']['core_clk']:.0f} and sustained {busy['cycles']['core_clk']:.0f} "
               f"core_clk cycles.")
    report.say()

    # Root gates
    report.say("Lane root gates, the flip-flop columns over every flip-flop of the lane in the sustained window")
    report.say(f"{'gate':32} {'flops':>6} {'CGE idle':>9} {'CGE sust.':>10} {'idle enabled':>13} {'DACGE':>7}")
    for lane, key in sorted(idle["root_gates"].items()):
        members = [gate for gate in busy["gates"].values() if gate["scope"] == lane]
        idle_enabled, dacge = flop_figures(members)
        report.say(f"{key.replace(chr(92), ''):32} {sum(gate['flops'] for gate in members):>6} "
                   f"{percent(idle['gates'][key]['closed']):>9} {percent(busy['gates'][key]['closed']):>10} "
                   f"{percent(idle_enabled):>13} {percent(dacge):>7}")
    report.say()

    # Top gates
    top_gates = sorted(key for key, gate in idle["gates"].items() if gate["scope"] == "top")
    report.say(f"Top clock gates ({len(top_gates)}), the flip-flop columns in the sustained window")
    report.say(f"{'gate':50} {'clock':>8} {'flops':>6} {'CGE idle':>9} {'CGE sust.':>10} {'idle enabled':>13} "
               f"{'DACGE':>7}")
    for key in top_gates:
        gate = busy["gates"][key]
        idle_enabled, dacge = flop_figures([gate])
        report.say(f"{key.replace(chr(92), ''):50} {gate['root']:>8} {gate['flops']:>6} "
                   f"{percent(idle['gates'][key]['closed']):>9} {percent(gate['closed']):>10} "
                   f"{percent(idle_enabled):>13} {percent(dacge):>7}")
    report.say()

    # Nested lane gates, report only
    report.say("Nested gates of the lanes, CGE against core_clk", quiet=True)
    report.say(f"{'gate':64} {'flops':>6} {'CGE idle':>9} {'CGE sust.':>10} {'idle enabled':>13} {'DACGE':>7}",
               quiet=True)
    for key in sorted(key for key, gate in busy["gates"].items()
                      if gate["scope"] != "top" and key not in busy["root_gates"].values()):
        gate = busy["gates"][key]
        idle_enabled, dacge = flop_figures([gate])
        report.say(f"{key.replace(chr(92), ''):64} {gate['flops']:>6} {percent(idle['gates'][key]['closed']):>9} "
                   f"{percent(gate['closed']):>10} {percent(idle_enabled):>13} {percent(dacge):>7}", quiet=True)
    report.say(quiet=True)

    # Per lane and in total
    report.say("Flip-flops by group")
    report.say(f"{'group':22} {'flops':>6} {'idle enabled':>13} {'DACGE':>7} {'idle enabled':>13} {'DACGE':>7}")
    report.say(f"{'':22} {'':>6} {'(sustained)':>13} {'':>7} {'(idle)':>13} {'':>7}")

    def members(data, group):
        if group.startswith("u_lane"):
            return [gate for gate in data["gates"].values() if gate["scope"] == group]
        if group == "top, gated":
            return [data["gates"][key] for key in top_gates]
        if group == "all gated":
            return list(data["gates"].values())
        return list(data["ungated"].values())

    for group in sorted(idle["root_gates"]) + ["top, gated", "all gated", "ungated"]:
        sustained_figures = flop_figures(members(busy, group))
        idle_figures = flop_figures(members(idle, group))
        count = sum(record["flops"] for record in members(busy, group))
        report.say(f"{group:22} {count:>6} {percent(sustained_figures[0]):>13} {percent(sustained_figures[1]):>7} "
                   f"{percent(idle_figures[0]):>13} {percent(idle_figures[1]):>7}")
    report.say()

    # Power at each corner
    cells = {}
    for corner in corners:
        if any((corner, window) not in power for window in windows):
            continue
        report.say(f"Power at {corner} ({supplies[corner]}) in mW, an estimate")
        report.say(f"{'window':10} {'cells':>9} {'flops':>9} {'logic':>9} {'clock':>9} {'leakage':>9} {'lanes':>9} "
                   f"{'SRAMs':>9}")
        for window in windows:
            rows = power[corner, window]
            cells[corner, window] = sum(rows[group][3] for group in ("Sequential", "Combinational", "Clock", "Pad"))
            leakage = sum(rows[group][2] for group in ("Sequential", "Combinational", "Clock", "Pad"))
            report.say(f"{window:10} {1e3 * cells[corner, window]:>9.3f} {1e3 * rows['Sequential'][3]:>9.3f} "
                       f"{1e3 * rows['Combinational'][3]:>9.3f} {1e3 * rows['Clock'][3]:>9.3f} "
                       f"{1e3 * leakage:>9.3f} {1e3 * sum(lanes[corner, window].values()):>9.3f} "
                       f"{1e3 * rows['Macro'][3]:>9.3f}")
        report.say()
    report.say("Cells is the standard-cell power of both levels, the sum of the flops, logic and clock")
    report.say("columns. Lanes is the power of the four lane partitions with their SRAMs. SRAMs is the 18")
    report.say("macros, reported apart from the cells.")
    report.say()

    # Idle share at each corner
    ratios = {}
    for corner in corners:
        idle, busy = cells.get((corner, "idle")), cells.get((corner, "sustained"))
        if idle is not None and busy is not None:
            report.require(idle > 0 and busy > 0, f"{corner}: both windows have standard-cell power")
            ratios[corner] = idle / busy if idle > 0 and busy > 0 else None
    report.say()
    report.say(f"Idle against sustained standard-cell power, bound {percent(arguments.bound)}")
    report.say(f"{'corner':16} {'supply':>14} {'idle mW':>9} {'sust. mW':>9} {'ratio':>7} {'bound':>6} {'judged':>7}")
    for corner in corners:
        ratio = ratios.get(corner)
        verdict = "n/a" if ratio is None else "PASS" if ratio <= arguments.bound else "FAIL"
        idle, busy = cells.get((corner, "idle")), cells.get((corner, "sustained"))
        report.say(f"{corner:16} {supplies[corner]:>14} {'n/a' if idle is None else f'{1e3 * idle:.3f}':>9} "
                   f"{'n/a' if busy is None else f'{1e3 * busy:.3f}':>9} {percent(ratio):>7} {verdict:>6} "
                   f"{'yes' if corner == judged else 'no':>7}")
    report.say(f"The bound is judged at {judged}, the corner of the project's power sign-off and workload figures.")
    report.say("Every other corner is reported beside it and not judged.")
    report.say()

    # The bound at the judged corner, the others reported
    over = []
    for corner in corners:
        ratio = ratios.get(corner)
        if corner == judged:
            report.require(ratio is not None and ratio <= arguments.bound,
                           f"{corner}: idle standard-cell power is {percent(ratio)} of sustained, an estimate "
                           f"(bound {percent(arguments.bound)})")
        elif corner not in ratios:
            continue
        elif ratio is None:
            report.require(False, f"{corner}: no idle share, since a window has no standard-cell power")
        elif ratio <= arguments.bound:
            report.say(f"info  {corner}: idle standard-cell power is {percent(ratio)} of sustained, within the "
                       f"bound of {percent(arguments.bound)}, reported and not judged")
        else:
            over.append(corner)
            report.say(f"info  {corner}: idle standard-cell power is {percent(ratio)} of sustained, over the "
                       f"bound of {percent(arguments.bound)}. This corner is reported and not judged, and it "
                       f"does not pass.")
    report.say()
    print(f"power_check: report in {arguments.report}")
    if report.failures:
        report.say(f"POWER FAIL, {len(report.failures)} checks failed")
    else:
        report.say("POWER PASS" + "".join(f", {corner} over the bound and not judged" for corner in over))
    report.write()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
