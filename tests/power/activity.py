#!/usr/bin/env python3
"""Gating figures and power annotation of one window"""

import argparse
import json
import sys
from collections import defaultdict

from netlist import Library, read_netlist

ROOT_GATE = r"root_gate\/gate_cell"
CHUNK = 4000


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
                raise SystemExit(f"activity: {path}:{number}: unparsed line: {line.rstrip()}")
    if "duration_ps" not in header or header["duration_ps"] <= 0:
        raise SystemExit(f"activity: {path}: no window duration")
    return header.get("start_ps", 0), header["duration_ps"], nets


class Scope:
    """One level of the hierarchy with its drivers, as seen from the top."""

    def __init__(self, prefix, module, library):
        self.prefix = prefix
        self.module = module
        self.driver = {}
        for cell, name, pins in module.instances:
            for pin, net in pins.items():
                if library.directions.get(cell, {}).get(pin) == "output":
                    self.driver[net] = (cell, name, pins)
        for left, right in module.aliases:
            if right is not None and right in self.driver:
                self.driver[left] = self.driver[right]

    def clock_source(self, net, library):
        """Follow a clock net back through buffers to a clock gate, a port or other logic."""
        for _ in range(64):
            if net not in self.driver:
                if self.module.ports.get(net.split("[")[0]) == "input":
                    return ("port", net)
                return ("undriven", net)
            cell, name, pins = self.driver[net]
            if cell in library.buffers:
                net = pins[library.buffers[cell][0]]
            elif cell in library.gates:
                return ("gate", name)
            else:
                return ("logic", name)
        raise SystemExit(f"activity: clock path from {self.prefix}{net} does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--period", type=float, default=8.333, help="core_clk period in ns")
    parser.add_argument("--tcl", required=True, help="set_power_activity commands for OpenSTA")
    parser.add_argument("--figures", required=True, help="gating figures as JSON")
    arguments = parser.parse_args()

    # Read the design
    library = Library(arguments.liberty)
    top = read_netlist(arguments.top_netlist).get("iringa_dmc")
    lane = read_netlist(arguments.lane_netlist).get("dmc_lane")
    if top is None or lane is None:
        raise SystemExit("activity: the netlists must define iringa_dmc and dmc_lane")
    lanes = sorted(name for cell, name, pins in top.instances if cell == "dmc_lane")
    if len(lanes) != 4:
        raise SystemExit(f"activity: expected four dmc_lane instances, found {len(lanes)}")
    scopes = [Scope("", top, library)] + [Scope(name + "/", lane, library) for name in lanes]
    start_ps, duration_ps, nets = read_activity(arguments.activity)
    cycles = duration_ps / (arguments.period * 1000.0)
    print(f"activity: {arguments.activity}: {duration_ps / 1000:.1f} ns, {cycles:.0f} core_clk cycles, "
          f"{len(nets)} nets")

    def toggles(scope, net):
        key = scope.prefix + net
        if key not in nets:
            raise SystemExit(f"activity: no activity for {key}")
        return nets[key][1]

    # Annotate every cell pin with its net's activity
    # OpenSTA's SAIF and VCD readers match cell pins only and reject the escaped
    # hierarchical names of the flattened netlists, so each pin is set directly.
    groups = defaultdict(list)
    pins_total = 0
    missing = []
    unconnected = []
    for scope in scopes:
        for cell, name, pins in scope.module.instances:
            if cell == "dmc_lane":
                continue
            unconnected += [f"{scope.prefix}{name}/{pin}" for pin in library.directions.get(cell, {})
                            if pin not in pins and library.directions[cell][pin] in ("input", "output")]
            for pin, net in pins.items():
                pins_total += 1
                key = scope.prefix + net
                if key not in nets:
                    missing.append(f"{scope.prefix}{name}/{pin}")
                    continue
                high, count = nets[key]
                groups[(f"{count / cycles:.6g}", f"{high / duration_ps:.6g}")].append(f"{scope.prefix}{name}/{pin}")
    ports = defaultdict(list)
    for port, direction in top.ports.items():
        if direction != "input" or port in ("core_clk", "hclk"):
            continue
        bits = [port] if port not in top.vectors else [
            f"{port}[{bit}]" for bit in range(min(top.vectors[port]), max(top.vectors[port]) + 1)]
        for bit in bits:
            if bit in nets:
                high, count = nets[bit]
                ports[(f"{count / cycles:.6g}", f"{high / duration_ps:.6g}")].append(bit)
            else:
                missing.append(bit)
    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Activity of {arguments.activity}, transitions per core_clk cycle\n")
        for (rate, duty), members in sorted(ports.items()):
            tcl.write(f"set_power_activity -input_ports [get_ports {{{' '.join(members)}}}] "
                      f"-activity {rate} -duty {duty}\n")
        for (rate, duty), members in sorted(groups.items()):
            for first in range(0, len(members), CHUNK):
                chunk = " ".join(members[first: first + CHUNK])
                tcl.write(f"set_power_activity -pins [get_pins {{{chunk}}}] -activity {rate} -duty {duty}\n")
    print(f"activity: {pins_total - len(missing)} of {pins_total} cell pins and input ports annotated, "
          f"{len(missing)} without activity")

    # Clock edges of the roots
    roots = {}
    for port in ("core_clk", "hclk"):
        roots[port] = toggles(scopes[0], port) / 2.0

    # Clock gates
    gates = {}
    for scope in scopes:
        for cell, name, pins in scope.module.instances:
            if cell not in library.gates:
                continue
            clock_pin, enable_pin, out_pin = library.gates[cell]
            parent = scope.clock_source(pins[clock_pin], library)
            gates[scope.prefix + name] = {
                "scope": scope.prefix.rstrip("/") or "top", "name": name, "cell": cell,
                "parent": scope.prefix + parent[1] if parent[0] == "gate" else parent[1],
                "parent_kind": parent[0], "rises": toggles(scope, pins[out_pin]) / 2.0,
                "input_rises": toggles(scope, pins[clock_pin]) / 2.0,
                "flops": 0, "enabled": 0.0, "changes": 0.0, "gated": 0.0, "data_idle": 0.0}

    def root_of(key):
        for _ in range(16):
            gate = gates[key]
            if gate["parent_kind"] != "gate":
                return gate["parent"] if gate["parent_kind"] == "port" else None
            key = gate["parent"]
        raise SystemExit(f"activity: clock gates nest too deep at {key}")

    for key, gate in gates.items():
        gate["root"] = root_of(key)
        if gate["root"] not in ("core_clk", "hclk") and not gate["scope"].startswith("u_lane"):
            raise SystemExit(f"activity: clock gate {key} is not clocked from core_clk or hclk")
        if gate["scope"].startswith("u_lane"):
            gate["root"] = "core_clk"
        cycles_root = roots[gate["root"]]
        gate["closed"] = 1.0 - gate["rises"] / cycles_root if cycles_root else None
        gate["closed_input"] = 1.0 - gate["rises"] / gate["input_rises"] if gate["input_rises"] else None

    # Flip-flops behind each gate
    ungated = defaultdict(lambda: {"flops": 0, "enabled": 0.0, "changes": 0.0, "gated": 0.0, "data_idle": 0.0})
    other_clocks = []
    for scope in scopes:
        for cell, name, pins in scope.module.instances:
            if cell not in library.flops:
                continue
            clock_pin, outputs = library.flops[cell]
            source = scope.clock_source(pins[clock_pin], library)
            enabled = toggles(scope, pins[clock_pin]) / 2.0
            data = [pins[pin] for pin in outputs if pin in pins]
            if not data:
                raise SystemExit(f"activity: flip-flop {scope.prefix}{name} has no connected output")
            changes = min(float(toggles(scope, data[0])), enabled)
            if source[0] == "gate":
                record = gates[scope.prefix + source[1]]
                total = roots[record["root"]]
            elif source[0] == "port" and scope.prefix == "":
                record = ungated[source[1]]
                total = roots[source[1]]
            elif source[0] == "port":
                record = ungated[scope.prefix + source[1]]
                total = roots["core_clk"]
            else:
                other_clocks.append(f"{scope.prefix}{name}")
                continue
            record["flops"] += 1
            record["enabled"] += enabled
            record["changes"] += changes
            record["gated"] += max(total - enabled, 0.0)
            record["data_idle"] += max(total - changes, 0.0)
    if other_clocks:
        raise SystemExit(f"activity: {len(other_clocks)} flip-flops clocked from logic, first {other_clocks[0]}")

    # Root gates of the lanes
    root_gates = {}
    for name in lanes:
        key = f"{name}/{ROOT_GATE}"
        if key not in gates:
            raise SystemExit(f"activity: {name} has no root gate {ROOT_GATE}")
        root_gates[name] = key

    figures = {"activity": arguments.activity, "start_ps": start_ps, "duration_ps": duration_ps,
               "cycles": roots, "pins": pins_total, "pins_missing": len(missing), "missing_examples": missing[:20],
               "unconnected": unconnected,
               "gates": gates, "ungated": dict(ungated), "root_gates": root_gates}
    with open(arguments.figures, "w") as out:
        json.dump(figures, out, indent=1, sort_keys=True)
    print(f"activity: {len(gates)} clock gates, "
          f"{sum(gate['flops'] for gate in gates.values())} gated and "
          f"{sum(group['flops'] for group in ungated.values())} ungated flip-flops, figures in {arguments.figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
