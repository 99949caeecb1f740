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


def read_power(path):
    """Return the group rows of an OpenSTA power report, in watts."""
    rows = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] in GROUPS:
                rows[fields[0]] = [float(value) for value in fields[1:5]]
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise SystemExit(f"power_check: {path}: no {', '.join(missing)} row")
    return rows


def read_lane_power(path):
    lanes = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 5 and fields[4].startswith("u_lane"):
                lanes[fields[4]] = float(fields[3])
    if len(lanes) != 4:
        raise SystemExit(f"power_check: {path}: expected four lane rows, found {len(lanes)}")
    return lanes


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
                raise SystemExit(f"power_check: {path}: unparsed line: {line.rstrip()}")
    return pins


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
    parser.add_argument("--idle", required=True, help="build stem of the idle window")
    parser.add_argument("--workload", required=True, help="build stem of the sustained window")
    parser.add_argument("--rtl", required=True, help="build folder of the RTL runs")
    parser.add_argument("--lane", required=True, help="lane netlist and parasitics, for the report")
    parser.add_argument("--top", required=True, help="top netlist and parasitics, for the report")
    parser.add_argument("--bound", type=float, default=0.15)
    parser.add_argument("--period", type=float, default=8.333)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Report(arguments.report)
    stems = {"idle": arguments.idle, "sustained": arguments.workload}
    tests = {"idle": "idle", "sustained": "workload"}
    forced = arguments.idle.split("/")[-1].startswith("forced")

    report.say("Iringa-DMC idle power and clock gating")
    report.say(f"lane netlist: {arguments.lane}")
    report.say(f"top netlist:  {arguments.top}")
    report.say(f"idle window:  {arguments.idle}{', every lane clk_en forced high' if forced else ''}")
    report.say(f"sustained window: {arguments.workload}")
    report.say("Activity comes from a gate-level simulation of both netlists with the project's testbench.")
    report.say("Every cell pin is annotated in OpenSTA with its net's toggle rate and duty in the window.")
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
        unconnected = set(data["unconnected"])
        stray = [pin for pin in read_unannotated(f"{stem}.power.annotation") if "/" in pin and pin not in unconnected]
        report.require(not stray, f"{window}: OpenSTA leaves only output ports and unconnected cell pins "
                                  f"unannotated{', not ' + stray[0] if stray else ''}")

    # OpenSTA messages
    for window, stem in stems.items():
        with open(f"{stem}.sta.log") as log:
            text = log.read()
        errors = re.findall(r"^Error.*$", text, re.M)
        warnings = re.findall(r"^Warning (\d+): (.*)$", text, re.M)
        kinds = {}
        for code, message in warnings:
            kinds.setdefault(code, []).append(message)
        report.require(not errors, f"{window}: OpenSTA ran without errors, {len(warnings)} warnings "
                                   f"({', '.join(f'{len(kinds[code])} of kind {code}' for code in sorted(kinds))})"
                                   f"{', first error ' + errors[0] if errors else ''}")
        for code in sorted(kinds):
            report.say(f"      warning {code}, first of {len(kinds[code])}: {kinds[code][0]}", quiet=True)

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

    # Power
    power = {window: read_power(f"{stem}.power") for window, stem in stems.items()}
    lanes = {window: read_lane_power(f"{stem}.power.lanes") for window, stem in stems.items()}
    cells = {window: sum(rows[group][3] for group in ("Sequential", "Combinational", "Clock", "Pad"))
             for window, rows in power.items()}
    report.say("Power at the typical corner (1.20 V, 25 C) in mW, an estimate")
    report.say(f"{'window':10} {'cells':>9} {'flops':>9} {'logic':>9} {'clock':>9} {'leakage':>9} {'lanes':>9} "
               f"{'SRAMs':>9}")
    for window, rows in power.items():
        leakage = sum(rows[group][2] for group in ("Sequential", "Combinational", "Clock", "Pad"))
        report.say(f"{window:10} {1e3 * cells[window]:>9.3f} {1e3 * rows['Sequential'][3]:>9.3f} "
                   f"{1e3 * rows['Combinational'][3]:>9.3f} {1e3 * rows['Clock'][3]:>9.3f} {1e3 * leakage:>9.3f} "
                   f"{1e3 * sum(lanes[window].values()):>9.3f} {1e3 * rows['Macro'][3]:>9.3f}")
    report.say("Cells is the standard-cell power of both levels, the sum of the flops, logic and clock")
    report.say("columns. Lanes is the power of the four lane partitions with their SRAMs. SRAMs is the 18")
    report.say("macros, reported apart from the cells.")
    report.say()

    # Idle share against the bound
    ratio = cells["idle"] / cells["sustained"] if cells["sustained"] > 0 else None
    report.require(cells["sustained"] > 0 and cells["idle"] > 0, "both windows have standard-cell power")
    report.require(ratio is not None and ratio <= arguments.bound,
                   f"idle standard-cell power is {percent(ratio)} of sustained, an estimate "
                   f"(bound {percent(arguments.bound)})")
    report.say()
    print(f"power_check: report in {arguments.report}")
    report.say("POWER PASS" if not report.failures else f"POWER FAIL, {len(report.failures)} checks failed")
    report.write()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
