#!/usr/bin/env python3
"""Clock gating table from the idle and sustained windows"""

import argparse
import csv
import hashlib
import json
import re
import sys
import textwrap

CGE_DOCUMENT = "Power and CGE (Clock Gate Efficiency) Analysis Using PowerArtist Tool"
ARTICLE = "Clock gating (encyclopedia article)"
FLOP = "sg13g2_dfrbpq_1"
GATE = "sg13g2_slgcp_1"
HOLD_STATES = ("(D * RESET_B * Q)", "(!D * RESET_B * !Q)")
CLOCK_TRANSITION_NS = 0.1
TESTS = {"idle": "idle", "sustained": "workload"}
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")


class Failures:
    def __init__(self):
        self.items = []

    def require(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text, flush=True)
        if not condition:
            self.items.append(text)


# Liberty tables
def liberty_cell(text, name):
    """Return the text of one cell group."""
    match = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        raise SystemExit(f"table: no cell {name} in the Liberty file")
    depth, position = 1, match.end()
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        if brace is None:
            raise SystemExit(f"table: cell {name} is not closed in the Liberty file")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[match.end():position - 1]


def groups(text, kind):
    """Yield (argument, body) of each group of a kind at the top level of a text."""
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth, end = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, end)
            depth += 1 if brace.group() == "{" else -1
            end = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():end - 1]
        position = end


def numbers(text, key):
    match = re.search(r"\b" + key + r"\s*\(([^)]*)\)\s*;", text, re.S)
    if not match:
        return None
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[float(value) for value in row.split(",") if value.strip()] for row in rows]


def lookup(table_text, first, second=None):
    """Return a table value at the index nearest to each given value."""
    values = numbers(table_text, "values")
    if values is None:
        raise SystemExit("table: Liberty table without values")
    if len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    index_1 = numbers(table_text, "index_1")[0]
    row = min(range(len(index_1)), key=lambda k: abs(index_1[k] - first))
    if len(values) == 1:
        return values[0][row]
    index_2 = numbers(table_text, "index_2")[0]
    column = min(range(len(index_2)), key=lambda k: abs(index_2[k] - second))
    return values[row][column]


def pin_text(cell_text, pin):
    for name, body in groups(cell_text, "pin"):
        if name == pin:
            return body
    raise SystemExit(f"table: no pin {pin} in the Liberty cell")


def edge_energy(power_text, first, second=None):
    """Return rise plus fall internal energy of one internal_power group, in pJ."""
    total = 0.0
    for kind in ("rise_power", "fall_power"):
        tables = list(groups(power_text, kind))
        if len(tables) != 1:
            raise SystemExit(f"table: internal power without one {kind} table")
        total += lookup(tables[0][1], first, second)
    return total


def capacitance(text):
    match = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", text)
    if not match:
        raise SystemExit("table: pin without capacitance")
    return float(match.group(1))


class Energies:
    """Clock energies at the typical corner, in pJ per cycle."""

    def __init__(self, path):
        with open(path) as liberty:
            text = liberty.read()
        voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
        if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
            raise SystemExit("table: the Liberty capacitance unit is not 1 pF")
        self.path = path
        flop = liberty_cell(text, FLOP)
        clock = pin_text(flop, "CLK")
        self.flop_clock_pf = capacitance(clock)
        states = {}
        for _, body in groups(clock, "internal_power"):
            match = re.search(r'when\s*:\s*"([^"]*)"', body)
            if match:
                states[match.group(1)] = body
        if not all(state in states for state in HOLD_STATES):
            raise SystemExit(f"table: {FLOP} CLK has no internal power for {HOLD_STATES}")
        hold = sum(edge_energy(states[state], CLOCK_TRANSITION_NS) for state in HOLD_STATES) / len(HOLD_STATES)
        self.flop_hold = hold + self.flop_clock_pf * voltage ** 2
        gate = liberty_cell(text, GATE)
        gate_clock = pin_text(gate, "CLK")
        powers = list(groups(gate_clock, "internal_power"))
        if len(powers) != 1:
            raise SystemExit(f"table: {GATE} CLK has {len(powers)} internal power groups, expected one")
        self.gate_clock = edge_energy(powers[0][1], CLOCK_TRANSITION_NS) + capacitance(gate_clock) * voltage ** 2
        output = [body for _, body in groups(pin_text(gate, "GCLK"), "internal_power")
                  if re.search(r'related_pin\s*:\s*"CLK"', body)]
        if len(output) != 1:
            raise SystemExit(f"table: {GATE} GCLK has {len(output)} internal power groups related to CLK")
        self.gate_output = output[0]
        self.gate_area = float(re.search(r"area\s*:\s*([\d.]+)", gate).group(1))
        self.flop_area = float(re.search(r"area\s*:\s*([\d.]+)", flop).group(1))

    def gate_open(self, flops):
        """Return the output energy of a gate per passed edge into a number of flip-flop clock pins."""
        return edge_energy(self.gate_output, CLOCK_TRANSITION_NS, flops * self.flop_clock_pf)


# Runs
def read_run(path, test, period, failures, window):
    """Check one bench run log and return its window marks in ns."""
    with open(path) as log:
        text = log.read()
    figures = {key: float(value) for key, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M)}
    marks = {key: float(value) for key, value in re.findall(r"^WINDOW (\w+) ([-\d.]+)$", text, re.M)}
    first, last = figures.get(f"{test}_start_ns"), figures.get(f"{test}_end_ns")
    if None in (first, last, marks.get("start_ns"), marks.get("end_ns")):
        raise SystemExit(f"table: {window} run: no measurement window in {path} "
                         f"(bench figures {first} to {last}, marks {marks})")
    failures.require("BENCH PASS" in text.splitlines(), f"{window} run +test={test} ends with BENCH PASS ({path})")
    failures.require(abs(marks["start_ns"] - first) <= period and abs(marks["end_ns"] - last) <= period,
                     f"{window} run: activity from {marks['start_ns']:.1f} to {marks['end_ns']:.1f} ns, within a "
                     f"cycle of the bench's window {first:.1f} to {last:.1f} ns")
    return marks


def read_activity_nets(path, wanted):
    found = {}
    with open(path) as window:
        for line in window:
            fields = line.split()
            if fields and fields[0] in wanted:
                found[fields[0]] = int(fields[1])
    return found


def rtl_hash(files):
    digest = hashlib.sha256()
    for path in sorted(files):
        with open(path, "rb") as source:
            digest.update(path.encode() + b"\0" + source.read())
    return digest.hexdigest()[:16]


def percent(value):
    return "n/a" if value is None else f"{100.0 * value:.1f}%"


def mean(values):
    values = [value for value in values if value is not None]
    return sum(values) / len(values) if values else None


def paragraph(text):
    return textwrap.wrap(text, width=100, break_on_hyphens=False) + [""]


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="build stem of the idle window")
    parser.add_argument("--workload", required=True, help="build stem of the sustained window")
    parser.add_argument("--idle-log", help="bench log of the idle run, if not the stem's")
    parser.add_argument("--workload-log", help="bench log of the sustained run, if not the stem's")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--rtl-record", required=True, help="commit and hash of the synthesized RTL")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files as they are now")
    parser.add_argument("--period", type=float, default=8.333)
    parser.add_argument("--min-flops", type=int, default=4, help="CLOCK_GATE_MIN_FLOPS of the flow")
    parser.add_argument("--waste", type=float, default=0.5, help="wasted-edge share that makes a candidate")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()
    failures = Failures()
    stems = {"idle": arguments.idle, "sustained": arguments.workload}
    logs = {"idle": arguments.idle_log or f"{arguments.idle}_end.log",
            "sustained": arguments.workload_log or f"{arguments.workload}_end.log"}

    # RTL of the netlists
    with open(arguments.rtl_record) as record:
        rtl = dict(line.rstrip("\n").split(" ", 1) for line in record if line.strip())
    for key in ("commit", "changed", "hash"):
        if key not in rtl:
            raise SystemExit(f"table: {arguments.rtl_record} has no {key} line")
    failures.require(rtl["hash"] == rtl_hash(arguments.rtl),
                     f"the RTL is the one synthesized (commit {rtl['commit']}, content {rtl['hash']})")
    source = f"commit {rtl['commit']}" + ("" if rtl["changed"] == "none" else f" with {rtl['changed']} changed")

    # Bench runs and windows
    figures = {}
    for window, stem in stems.items():
        marks = read_run(logs[window], TESTS[window], arguments.period, failures, window)
        with open(f"{stem}.json") as data:
            figures[window] = json.load(data)
        data = figures[window]
        failures.require(abs(data["start_ps"] / 1000 - marks["start_ns"]) <= arguments.period
                         and abs((data["start_ps"] + data["duration_ps"]) / 1000 - marks["end_ns"]) <= arguments.period,
                         f"{window}: activity window {data['start_ps'] / 1000:.1f} ns for "
                         f"{data['duration_ps'] / 1000:.1f} ns matches the marks")
    idle, busy = figures["idle"], figures["sustained"]
    failures.require(set(idle["gates"]) == set(busy["gates"]) and busy["gates"],
                     f"both windows hold the same {len(busy['gates'])} clock gates")
    roots = sorted(name for name, gate in busy["gates"].items()
                   if gate["level"] == "lane" and gate["parent"] is None)
    failures.require(len(roots) == 4 and all(name.endswith("root_gate/gate_cell") for name in roots),
                     f"four lane root gates clocked from core_clk: {', '.join(roots)}")
    top_gates = sorted(name for name, gate in busy["gates"].items() if gate["level"] == "top")
    failures.require(len(top_gates) > 0, f"{len(top_gates)} clock gates of the top's own")
    empty = [name for name, gate in busy["gates"].items() if gate["flops"] == 0 and name not in roots]
    failures.require(not empty, f"every clock gate but the lane roots clocks flip-flops"
                                f"{', not ' + empty[0] if empty else ''}")

    # Candidates and their enables
    energies = Energies(arguments.liberty)
    with open(arguments.candidates) as listing:
        proposals = json.load(listing)
    wanted = {proposal["enable"].replace("u_lane*", lane) for proposal in proposals for lane in LANES}
    enable_high = read_activity_nets(f"{arguments.workload}.activity", wanted)
    missing = sorted(set(wanted) - set(enable_high))
    failures.require(not missing, f"every proposed enable is in the sustained activity"
                                  f"{', not ' + missing[0] if missing else ''}")
    duration = busy["duration_ps"]
    cycles = busy["cycles"]["core_clk"]
    rows = []
    proposed = {}
    for proposal in proposals:
        members = []
        for register in proposal["registers"]:
            key = f"{proposal['unit']}|root gate only|{register}"
            if key not in busy["registers"]:
                key = f"{proposal['unit']}|ungated|{register}"
            failures.require(key in busy["registers"], f"proposed register {proposal['unit']} {register} is in "
                                                       f"the netlist without a gate of its own")
            if key in busy["registers"]:
                proposed[key] = proposal
                members.append(busy["registers"][key])
        if len(members) != len(proposal["registers"]) or missing:
            continue
        flops = sum(member["flops"] for member in members)
        gates = max(member["instances"] for member in members)
        clocked = sum(member["clocked"] for member in members)
        changes = sum(member["changes"] for member in members)
        lanes = sorted({proposal["enable"].replace("u_lane*", lane) for lane in LANES})
        high = sum(enable_high[net] for net in lanes) / (arguments.period * 1000) / len(lanes)
        per_gate = flops / gates
        edges_after = high * flops
        saved = (clocked - edges_after) * energies.flop_hold
        cost = gates * cycles * energies.gate_clock + high * gates * energies.gate_open(per_gate)
        failures.require(changes / flops <= high + 1.0,
                         f"{proposal['unit']} {'+'.join(proposal['registers'])}: mean data changes "
                         f"({changes / flops:.0f} a flop) fit within the enable's {high:.0f} high cycles")
        rows.append({"unit": proposal["unit"], "registers": proposal["registers"], "flops": flops, "gates": gates,
                     "enable": proposal["enable"], "waste": 1.0 - changes / clocked, "duty": high / cycles,
                     "saved_uw": 1e3 * saved / (duration / 1000), "cost_uw": 1e3 * cost / (duration / 1000),
                     "area": gates * energies.gate_area, "pays": saved > cost and per_gate >= arguments.min_flops})
    others = sorted((group for key, group in busy["registers"].items()
                     if group["kind"] != "own gate" and key not in proposed
                     and group["flops"] / group["instances"] >= arguments.min_flops and group["clocked"] > 0
                     and 1.0 - group["changes"] / group["clocked"] >= arguments.waste),
                    key=lambda group: -(group["clocked"] - group["changes"]))

    if failures.items:
        print(f"table: FAIL, {len(failures.items)} checks failed, {arguments.rst} left as it was")
        return 1

    # Figures
    def gate_rows(level):
        units = {}
        for name, gate in busy["gates"].items():
            if gate["level"] == level and name not in roots:
                units.setdefault(gate["unit"], []).append(name)
        result = []
        for unit in sorted(units):
            names = units[unit]
            gate = busy["gates"][names[0]]
            result.append([f"``{unit}``", f"``{gate['module']}``", gate["root"], str(len(names)),
                           str(sum(busy["gates"][name]["flops"] for name in names)),
                           percent(mean(idle["gates"][name]["closed"] for name in names)),
                           percent(mean(busy["gates"][name]["closed"] for name in names)),
                           percent(min(busy["gates"][name]["closed"] for name in names))])
        return result

    def flop_figures(data, key):
        group = data["units"][key]
        waste = percent(1.0 - group["changes"] / group["clocked"]) if group["clocked"] > 0 else "no edges"
        idle_cycles = group["cycles"] - group["changes"]
        dacge = (group["cycles"] - group["clocked"]) / idle_cycles if idle_cycles > 0 else None
        return waste, percent(dacge)

    lane_flops = sum(group["flops"] for group in busy["units"].values()
                     if group["level"] == "lane" and group["kind"] == "all") // 4
    windows = {window: f"``+test={TESTS[window]}``, {data['start_ps'] / 1000:.1f} to "
                       f"{(data['start_ps'] + data['duration_ps']) / 1000:.1f} ns, "
                       f"{data['cycles']['core_clk']:.0f} ``core_clk`` and {data['cycles']['hclk']:.0f} ``hclk`` cycles"
               for window, data in figures.items()}

    lines = ["Clock gating figures", "====================", ""]
    lines += paragraph(
        "This file is generated by ``make gating`` (``scripts/gating/table.py``), so change the script and "
        "run it again rather than editing this file. Every figure comes from the testbench's idle and sustained "
        f"runs, simulated at gate level on the synthesized netlists of both levels from RTL {source}. The "
        "netlists come from the flow's own synthesis script, so they hold the clock gates that it infers. "
        "Both runs ended with BENCH PASS.")
    lines += [f"* Idle run: {windows['idle']}.", f"* Sustained run: {windows['sustained']}.", ""]
    lines += paragraph(
        "A gate's CGE is the share of its root clock's cycles in the window in which the gate was closed and "
        f"passed no edge. This is the clock gate efficiency of *{CGE_DOCUMENT}*, section 1 Introduction. A "
        "wasted edge is a clock edge that a flip-flop received while its D input equalled its Q output. The "
        "wasted-edge share is taken over the edges that the flip-flops received, and wasted edges a cycle is "
        "the mean number of flip-flops clocked without a data change in each cycle. DACGE, the data-aware clock "
        "gate efficiency of the same document (section 5 Results, DACGE Reports), is the share of a flip-flop's "
        "cycles without a data change in which its clock was gated.")
    lines += ["Lane root gates", "---------------", ""]
    lines += paragraph(f"Each root gate clocks all {lane_flops} flip-flops of its lane, nested gates included.")
    lines += rst_table("Lane root gates", ["Gate", "CGE, idle run", "CGE, sustained run"],
                       [[f"``{name}``", percent(idle["gates"][name]["closed"]), percent(busy["gates"][name]["closed"])]
                        for name in roots])
    header = ["Unit", "Module", "Clock", "Gates", "Flip-flops", "Mean CGE, idle run", "Mean CGE, sustained run",
              "Lowest CGE, sustained run"]
    lines += ["Top gates", "---------", ""]
    lines += paragraph("The top's gates are inferred by synthesis from the RTL enables. Copies of a unit are "
                       "added up (``[*]``). Every gate is listed in ``runs/gating.csv``.")
    lines += rst_table("Gates of the top, by unit", header, gate_rows("top"))
    lines += ["Lane gates", "----------", ""]
    lines += paragraph("The lane's inner gates are counted in all four lanes together and against ``core_clk``, "
                       "so a lane whose root gate is closed closes them too.")
    lines += rst_table("Inner gates of the lanes, by unit", header, gate_rows("lane"))

    # Flip-flops by unit
    flop_rows = []
    for key in sorted(key for key, group in busy["units"].items() if group["kind"] == "all"):
        group = busy["units"][key]
        counts = {kind: busy["units"].get(f"{group['unit']}|{kind}", {}).get("flops", 0)
                  for kind in ("own gate", "root gate only", "ungated")}
        waste_busy, dacge_busy = flop_figures(busy, key)
        waste_idle, dacge_idle = flop_figures(idle, key)
        per_cycle = (group["clocked"] - group["changes"]) / (group["cycles"] / group["flops"])
        flop_rows.append([f"``{group['unit']}``", str(group["flops"]), str(counts["own gate"]),
                          str(counts["root gate only"] + counts["ungated"]),
                          percent(group["clocked"] / group["cycles"]), f"{per_cycle:.1f}", waste_busy, dacge_busy,
                          waste_idle, dacge_idle])
    lines += ["Wasted clock edges", "------------------", ""]
    lines += paragraph("A flip-flop without a gate of its own is clocked by its lane's root gate alone or, in "
                       "the top, straight from its root clock.")
    lines += rst_table("Flip-flops by unit", ["Unit", "Flip-flops", "Behind a gate of their own",
                                              "Without a gate of their own", "Clocked share, sustained run",
                                              "Wasted edges a cycle, sustained run",
                                              "Wasted edges, sustained run", "DACGE, sustained run",
                                              "Wasted edges, idle run", "DACGE, idle run"], flop_rows)

    # Candidates
    lines += ["Candidates for a further gate", "-----------------------------", ""]
    lines += paragraph(
        "Each group below has no gate of its own. The enable is an existing signal that is high in every cycle "
        "in which the group's data changes in the sustained run. The saving is the clock-pin energy of the edges "
        "that the enable would remove, and the cost is the gate's own clock and output energy. Both come from "
        f"the typical-corner Liberty file ({energies.path.split('/')[-1]}) at a {CLOCK_TRANSITION_NS} ns clock "
        "transition and leave out the clock wiring, so they are estimates. A flip-flop that holds its data takes "
        f"{energies.flop_hold:.4f} pJ a clock cycle, and a gate takes {energies.gate_clock:.4f} pJ a cycle at "
        "its clock pin. A group pays when its saving exceeds its cost and each gate has at least "
        f"{arguments.min_flops} flip-flops, the flow's ``CLOCK_GATE_MIN_FLOPS``.")
    lines += rst_table("Proposed gates, sustained run", [
        "Unit", "Registers", "Flip-flops", "Gates", "Enable", "Wasted edges", "Enable high",
        "Saving (uW, estimate)", "Gate cost (uW, estimate)", "Gate area (um2)", "Pays"],
        [[f"``{row['unit']}``", ", ".join(f"``{name}``" for name in row["registers"]), str(row["flops"]),
          str(row["gates"]), f"``{row['enable'].replace(chr(92), '')}``", percent(row["waste"]), percent(row["duty"]),
          f"{row['saved_uw']:.0f}", f"{row['cost_uw']:.1f}", f"{row['area']:.0f}", "yes" if row["pays"] else "no"]
         for row in rows])
    lines += paragraph(f"The groups below have at least {arguments.min_flops} flip-flops in each copy and waste at "
                       f"least {percent(arguments.waste)} of their edges in the sustained run, but no enable is "
                       "named for them above.")
    lines += rst_table("Other wasteful groups, sustained run", ["Unit", "Register", "Flip-flops", "Copies",
                                                                "Wasted edges"],
                       [[f"``{group['unit']}``", f"``{group['register']}``", str(group["flops"]),
                         str(group["instances"]), percent(1.0 - group["changes"] / group["clocked"])]
                        for group in others])
    with open(arguments.rst, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"table: wrote {arguments.rst}")

    # Every gate
    with open(arguments.csv, "w", newline="") as out:
        out.write(f"# Generated by make gating (scripts/gating/table.py) from RTL {source}; "
                  f"idle run +test=idle, sustained run +test=workload\n")
        writer = csv.writer(out)
        writer.writerow(["level", "gate", "unit", "module", "clock", "parent", "flops", "registers",
                         "cge_idle", "cge_sustained", "wasted_edges_sustained"])
        for name in sorted(busy["gates"]):
            gate = busy["gates"][name]
            writer.writerow([gate["level"], name, gate["unit"], gate["module"], gate["root"], gate["parent"] or "",
                             gate["flops"], " ".join(gate["registers"]), f"{idle['gates'][name]['closed']:.4f}",
                             f"{gate['closed']:.4f}",
                             f"{1.0 - gate['changes'] / gate['clocked']:.4f}" if gate["clocked"] else ""])
    print(f"table: wrote {arguments.csv}, {len(busy['gates'])} gates")
    for row in rows:
        print(f"table: {row['unit']} {'+'.join(row['registers'])}: {row['flops']} flops, wasted "
              f"{percent(row['waste'])}, enable high {percent(row['duty'])}, saving {row['saved_uw']:.0f} uW, "
              f"cost {row['cost_uw']:.1f} uW, {'pays' if row['pays'] else 'does not pay'}")
    print("GATING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
