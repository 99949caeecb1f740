#!/usr/bin/env python3
"""Clock gate and flip-flop activity of one window"""

import argparse
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "power"))
from netlist import Library, read_netlist  # noqa: E402

ROOT_CLOCKS = ("core_clk", "hclk")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
ROOT_GATE = "root_gate/gate_cell"


def read_activity(path):
    """Return the window's start and duration in ps and a map of net to (T1, TC)."""
    nets = {}
    header = {}
    with open(path) as window:
        for number, line in enumerate(window, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("start_ps", "duration_ps"):
                header[fields[0]] = int(fields[1])
            elif len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
                nets[fields[0]] = (int(fields[1]), int(fields[2]))
            else:
                raise SystemExit(f"gating: {path}:{number}: unparsed line: {line.rstrip()}")
    if header.get("duration_ps", 0) <= 0:
        raise SystemExit(f"gating: {path}: no measurement window")
    return header.get("start_ps", 0), header["duration_ps"], nets


def base_module(name):
    """Return the RTL module of a netlist module, without Yosys's instance suffix."""
    return name.lstrip("\\").split("$")[0]


def plain(name):
    return name.replace("\\", "")


def unit_of(path):
    """Return a unit path with lane and generate indices folded, so copies add up."""
    path = plain(path)
    path = re.sub(r"^u_lane\d", "u_lane*", path)
    return re.sub(r"\[\d+\]", "[*]", path) or "iringa_dmc"


class Scope:
    """One instance of the hierarchy, with its drivers and the nets on its ports."""

    def __init__(self, path, module, parent, pins, library, modules):
        self.path = path
        self.prefix = path + "/" if path else ""
        self.module = module
        self.parent = parent
        self.pins = pins
        self.alias = {}
        for left, right in module.aliases:
            if right is not None:
                self.alias[left] = right
        self.driver = {}
        for cell, name, connections in module.instances:
            for pin, net in connections.items():
                if cell in modules:
                    if modules[cell].ports.get(pin.split("[")[0]) == "output":
                        self.driver[net] = ("child", name, pin)
                elif library.directions.get(cell, {}).get(pin) == "output":
                    self.driver[net] = ("cell", name, (cell, connections))

    def resolve(self, net):
        for _ in range(64):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise SystemExit(f"gating: alias loop at {self.prefix}{net}")


def build_scopes(top, modules, library):
    """Return every instance of the design below the top, by path."""
    scopes = {}
    pending = [Scope("", top, None, {}, library, modules)]
    while pending:
        scope = pending.pop()
        scopes[scope.path] = scope
        for cell, name, connections in scope.module.instances:
            if cell in modules:
                pending.append(Scope(scope.prefix + name, modules[cell], scope, connections, library, modules))
    return scopes


def clock_source(scopes, scope, net, library):
    """Follow a clock net through buffers and ports to a clock gate or a root clock port."""
    for _ in range(256):
        net = scope.resolve(net)
        driver = scope.driver.get(net)
        if driver is None:
            port = net.split("[")[0]
            if scope.module.ports.get(port) != "input":
                return ("undriven", scope.prefix + net)
            if scope.parent is None:
                return ("port", net)
            if net not in scope.pins:
                return ("undriven", scope.prefix + net)
            net, scope = scope.pins[net], scope.parent
            continue
        kind, name, detail = driver
        if kind == "child":
            child = scopes[scope.prefix + name]
            net, scope = detail, child
            continue
        cell, connections = detail
        if cell in library.buffers:
            net = connections[library.buffers[cell][0]]
        elif cell in library.gates:
            return ("gate", scope.prefix + name)
        else:
            return ("logic", scope.prefix + name)
    raise SystemExit(f"gating: clock path from {scope.prefix}{net} does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--out", required=True, help="figures as JSON")
    arguments = parser.parse_args()

    # Read the design
    library = Library(arguments.liberty)
    modules = read_netlist(arguments.top_netlist)
    modules.update(read_netlist(arguments.lane_netlist))
    if "iringa_dmc" not in modules or "dmc_lane" not in modules:
        raise SystemExit("gating: the netlists must define iringa_dmc and dmc_lane")
    scopes = build_scopes(modules["iringa_dmc"], modules, library)
    missing_lanes = [lane for lane in LANES if lane not in scopes]
    if missing_lanes:
        raise SystemExit(f"gating: no lane instance {' '.join(missing_lanes)}")
    start_ps, duration_ps, nets = read_activity(arguments.activity)
    print(f"gating: {arguments.activity}: {duration_ps / 1000:.1f} ns, {len(nets)} nets, {len(scopes)} instances")

    def toggles(scope, net):
        key = scope.prefix + scope.resolve(net)
        if key not in nets:
            raise SystemExit(f"gating: no activity for {plain(key)} in {arguments.activity}")
        return nets[key][1]

    def high(scope, net):
        key = scope.prefix + scope.resolve(net)
        if key not in nets:
            raise SystemExit(f"gating: no activity for {plain(key)} in {arguments.activity}")
        return nets[key][0] / duration_ps

    cycles = {clock: toggles(scopes[""], clock) / 2.0 for clock in ROOT_CLOCKS}
    if min(cycles.values()) <= 0:
        raise SystemExit(f"gating: a root clock is stopped in the window: {cycles}")

    # Unit of each instance, a clock gate wrapper counting with its parent
    def unit_scope(scope):
        while scope.parent is not None and base_module(scope.module.name) == "dmc_clock_gate":
            scope = scope.parent
        return scope

    # Root gates of the lanes
    found = {scope.prefix + name for scope in scopes.values()
             for cell, name, connections in scope.module.instances if cell in library.gates}
    for lane in LANES:
        if f"{lane}/{ROOT_GATE}" not in found:
            raise SystemExit(f"gating: {lane} has no root gate {ROOT_GATE}")

    # Clock gates
    gates = {}
    for scope in scopes.values():
        for cell, name, connections in scope.module.instances:
            if cell not in library.gates:
                continue
            clock_pin, enable_pin, out_pin = library.gates[cell]
            owner = unit_scope(scope)
            gates[scope.prefix + name] = {
                "name": plain(scope.prefix + name), "level": "lane" if scope.path.startswith("u_lane") else "top",
                "unit": unit_of(owner.path), "module": base_module(owner.module.name),
                "source": clock_source(scopes, scope, connections[clock_pin], library),
                "rises": toggles(scope, connections[out_pin]) / 2.0,
                "input_rises": toggles(scope, connections[clock_pin]) / 2.0,
                "enable_high": high(scope, connections[enable_pin]) if enable_pin in connections else None,
                "flops": 0, "clocked": 0.0, "changes": 0.0, "registers": Counter()}

    def root_of(key):
        for _ in range(16):
            kind, name = gates[key]["source"]
            if kind == "port":
                return name
            if kind != "gate":
                raise SystemExit(f"gating: clock gate {plain(key)} is clocked from {kind} {plain(name)}")
            key = name
        raise SystemExit(f"gating: clock gates nest too deep at {plain(key)}")

    for key, gate in gates.items():
        gate["root"] = root_of(key)
        gate["parent"] = plain(gate["source"][1]) if gate["source"][0] == "gate" else None
        gate["cycles"] = cycles[gate["root"]]
        gate["closed"] = 1.0 - gate["rises"] / gate["cycles"]
        gate["closed_input"] = 1.0 - gate["rises"] / gate["input_rises"] if gate["input_rises"] else None

    # Flip-flops, each under its nearest gate or root clock
    flops = []
    for scope in scopes.values():
        owner = unit_scope(scope)
        for cell, name, connections in scope.module.instances:
            if cell not in library.flops:
                continue
            clock_pin, outputs = library.flops[cell]
            data = [connections[pin] for pin in outputs if pin in connections]
            if not data:
                raise SystemExit(f"gating: flip-flop {plain(scope.prefix + name)} has no connected output")
            kind, source = clock_source(scopes, scope, connections[clock_pin], library)
            if kind == "gate":
                root = gates[source]["root"]
            elif kind == "port" and source in ROOT_CLOCKS:
                root = source
            else:
                raise SystemExit(f"gating: flip-flop {plain(scope.prefix + name)} is clocked from {kind} "
                                 f"{plain(source)}")
            clocked = toggles(scope, connections[clock_pin]) / 2.0
            changes = min(float(toggles(scope, data[0])), clocked)
            register = re.sub(r"\[\d+\]$", "", plain(scope.resolve(data[0])))
            record = {"unit": unit_of(owner.path), "module": base_module(owner.module.name),
                      "level": "lane" if scope.path.startswith("u_lane") else "top",
                      "gate": plain(source) if kind == "gate" else None, "root": root, "register": register,
                      "instance": owner.path,
                      "cycles": cycles[root], "clocked": clocked, "changes": changes}
            flops.append(record)
            if kind == "gate":
                gate = gates[source]
                gate["flops"] += 1
                gate["clocked"] += clocked
                gate["changes"] += changes
                gate["registers"][register] += 1

    # Group the flip-flops by unit and by the kind of gate in front of them
    units = {}
    registers = {}
    for record in flops:
        if record["gate"] is None:
            kind = "ungated"
        elif record["gate"].endswith(ROOT_GATE) and record["level"] == "lane":
            kind = "root gate only"
        else:
            kind = "own gate"
        for key in ((record["unit"], "all"), (record["unit"], kind)):
            group = units.setdefault("|".join(key), {
                "unit": key[0], "kind": key[1], "module": record["module"], "level": record["level"],
                "flops": 0, "cycles": 0.0, "clocked": 0.0, "changes": 0.0, "instances": set()})
            group["instances"].add(record["instance"])
            group["flops"] += 1
            group["cycles"] += record["cycles"]
            group["clocked"] += record["clocked"]
            group["changes"] += record["changes"]
        group = registers.setdefault("|".join((record["unit"], kind, record["register"])), {
            "unit": record["unit"], "kind": kind, "register": record["register"], "level": record["level"],
            "gate": record["gate"], "flops": 0, "cycles": 0.0, "clocked": 0.0, "changes": 0.0, "instances": set()})
        group["instances"].add(record["instance"])
        group["flops"] += 1
        group["cycles"] += record["cycles"]
        group["clocked"] += record["clocked"]
        group["changes"] += record["changes"]

    for group in list(units.values()) + list(registers.values()):
        group["instances"] = len(group["instances"])
    for gate in gates.values():
        gate["source"] = list(gate["source"])
        gate["registers"] = [name for name, count in gate["registers"].most_common(3)]
    figures = {"activity": arguments.activity, "start_ps": start_ps, "duration_ps": duration_ps, "cycles": cycles,
               "gates": {gate["name"]: gate for gate in gates.values()}, "units": units,
               "registers": registers,
               "flops": len(flops)}
    with open(arguments.out, "w") as out:
        json.dump(figures, out, indent=1, sort_keys=True)
    print(f"gating: {len(gates)} clock gates, {len(flops)} flip-flops "
          f"({sum(gate['flops'] for gate in gates.values())} behind a gate), figures in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
