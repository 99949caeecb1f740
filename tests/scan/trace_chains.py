#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import json
import re
import sys
import time
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")

# Cells a scan path may pass
BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_(slgcp|lgcp)_\d+$")
PASS_PIN = {"buf": "A", "inv": "A", "gate": "CLK"}

CHAINS = {"lane": 2, "top": 12}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


def bit_list(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_verilog(path):
    """Modules of a structural netlist, nets listed by bit, most significant first"""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            context = " ".join(tokens[max(0, position - 8):position + 3])
            raise NetlistError(f"{path}: expected '{expected}', found '{token}' near: {context}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def read_expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += read_expression(module)
                if take() == "}":
                    return bits
        token = take()
        constant = CONSTANT.fullmatch(token)
        if constant:
            width, base, digits = int(constant[1]), constant[2].lower(), constant[3].replace("_", "")
            if base != "b":
                digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        name = name_of(token)
        if peek() == "[":
            take("[")
            msb = int(take())
            lsb = msb
            if peek() == ":":
                take(":")
                lsb = int(take())
            take("]")
            return bit_list(name, msb, lsb)
        if name in module.buses:
            return bit_list(name, *module.buses[name])
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(name_of(take()))
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = read_range() if peek() == "[" else None
                while True:
                    name = name_of(take())
                    if span:
                        module.buses[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                        module.port_bits[name] = bit_list(name, *span) if span else [name]
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = read_expression(module)
                take("=")
                source = read_expression(module)
                take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns += list(zip(target, source))
            else:
                cell = keyword
                if peek() == "#":
                    raise NetlistError(f"{path}: parameters on {cell} are not expected in a netlist")
                instance = name_of(take())
                pins = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if peek() == ")" else read_expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))
        modules[module.name] = module
    return modules


def read_cell_pins(paths):
    """Pin directions of library cells"""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = directions.setdefault(match[1], {})
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?([^;]*);", match[2]):
                for name in declaration[3].split(","):
                    if name.strip():
                        pins[name.strip()] = declaration[1]
    return directions


class Level:
    """Drivers and loads of one module's nets"""

    def __init__(self, module, cell_pins, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for name, direction in module.ports.items():
            for bit in module.port_bits[name]:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, None))
        for target, source in module.assigns:
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target, None))
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            if cell in blocks:
                directions = blocks[cell].ports
            elif cell in cell_pins:
                directions = cell_pins[cell]
            else:
                raise NetlistError(f"{module.name}: no model gives the pins of {cell} ({name})")
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} ({name})")
                width = len(bits)
                for offset, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    index = width - 1 - offset
                    if directions[pin] == "output":
                        self.driver[bit] = ("pin", name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append(("pin", name, pin, index))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin, index=0):
        bits = self.instances[name][1].get(pin, [])
        return bits[len(bits) - 1 - index] if index < len(bits) else None

    def is_scan_flop(self, name):
        return "SCD" in self.instances[name][1]

    def scan_flops(self):
        return [name for name, (cell, pins) in self.instances.items() if "SCD" in pins]

    def kind(self, cell):
        if BUFFERS.match(cell):
            return "buf"
        if INVERTERS.match(cell):
            return "inv"
        if CLOCK_GATES.match(cell):
            return "gate"
        return None


def clock_source(level, net, memo):
    """Clock port of a net, through buffers and clock gates"""
    path = []
    while net not in memo:
        path.append(net)
        driver = level.driver.get(net)
        if driver is None:
            result = f"undriven net {net}"
            break
        if driver[0] == "port":
            result = driver[1]
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        kind = level.kind(level.cell(driver[1]))
        if kind is None or len(path) > 1000:
            result = f"{level.cell(driver[1])} {driver[1]}"
            break
        net = level.net(driver[1], PASS_PIN[kind])
    else:
        result = memo[net]
    for step in path:
        memo[step] = result
    return result


def functional_sinks(level, net, seen=None):
    """Loads of a net other than scan data, through buffers"""
    seen = seen if seen is not None else set()
    sinks = []
    for load in level.loads.get(net, []):
        if load[0] == "port":
            sinks.append(f"port {load[1]}")
        elif load[0] == "assign":
            sinks += functional_sinks(level, load[1], seen)
        else:
            name, pin = load[1], load[2]
            cell = level.cell(name)
            if pin == "SCD":
                continue
            if level.kind(cell) in ("buf", "inv") and name not in seen:
                seen.add(name)
                output = next(pin for pin in level.instances[name][1] if pin in ("X", "Y"))
                sinks += functional_sinks(level, level.net(name, output), seen)
            else:
                sinks.append(f"{name}.{pin}")
    return sinks


def trace_chain(level, chain, block_chains):
    """One chain, walked back from scan_out to scan_in"""
    steps = []
    problems = []
    inversions = 0
    seen = set()
    net = f"scan_out[{chain}]"
    if net not in level.module.port_bits.get("scan_out", []):
        problems.append(f"{level.module.name} has no port {net}")
        net = None
    while net is not None:
        if net.startswith("1'b"):
            problems.append(f"SCD of {steps[-1]['name']} is tied to {net}" if steps else f"{net} drives scan_out")
            break
        driver = level.driver.get(net)
        if driver is None:
            problems.append(f"net {net} has no driver")
            break
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                problems.append(f"the chain starts at port {driver[1]}, not scan_in[{chain}]")
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin, index = driver[1], driver[2], driver[3]
        if name in seen:
            problems.append(f"the chain meets {name} twice")
            break
        seen.add(name)
        cell = level.cell(name)
        kind = level.kind(cell)
        if kind in ("buf", "inv"):
            inversions += kind == "inv"
            net = level.net(name, "A")
        elif level.is_scan_flop(name) and pin in ("Q", "Q_N"):
            inversions += pin == "Q_N"
            steps.append({"name": name, "length": 1})
            net = level.net(name, "SCD")
        elif cell in level.blocks and pin == "scan_out":
            inner = block_chains[cell][index]
            inner_steps = inner["steps"] or [{"name": "-"}]
            steps.append({"name": name, "block": cell, "chain": index, "length": inner["length"],
                          "first": f"{name}/{inner_steps[0]['name']}", "last": f"{name}/{inner_steps[-1]['name']}"})
            if inner["problems"]:
                problems.append(f"{name} chain {index} is broken: {inner['problems'][0]}")
            inversions += inner["inverted"]
            net = level.net(name, "scan_in", index)
        else:
            problems.append(f"the chain passes {cell} {name}.{pin}")
            break
    steps.reverse()
    return {
        "chain": chain,
        "scan_in": f"scan_in[{chain}]",
        "scan_out": f"scan_out[{chain}]",
        "length": sum(step["length"] for step in steps),
        "steps": steps,
        "inverted": inversions % 2,
        "problems": problems,
    }


def trace_level(level, chains, block_chains):
    """Every chain of a level, with its clocks and stray flops"""
    results = [trace_chain(level, chain, block_chains) for chain in range(chains)]
    memo = {}
    member = {}
    for result in results:

        # Clocks of the chain's flops
        clocks = set()
        for step in result["steps"]:
            if "block" in step:
                inner = block_chains[step["block"]][step["chain"]]
                result.setdefault("inner_notes", []).extend(f"{step['name']}: {note}" for note in inner["notes"])
                for clock in inner["clocks"]:
                    net = level.net(step["name"], clock) if clock in level.blocks[step["block"]].ports else None
                    clocks.add(clock_source(level, net, memo) if net else f"{step['name']}: {clock}")
            else:
                member[step["name"]] = result["chain"]
                clocks.add(clock_source(level, level.net(step["name"], "CLK"), memo))
        result["clocks"] = sorted(clocks)

        # Flag mixed clocks and a synchronizer at the end
        result["notes"] = result.pop("inner_notes", [])
        if len(clocks) > 1:
            result["notes"].append(f"the chain mixes clocks {', '.join(sorted(clocks))}")
        if result["steps"] and "block" not in result["steps"][-1]:
            last = result["steps"][-1]["name"]
            sinks = [sink for sink in functional_sinks(level, level.net(last, "Q"))
                     if sink != f"port scan_out[{result['chain']}]"]
            if len(sinks) == 1 and sinks[0].endswith(".D") and level.is_scan_flop(sinks[0][:-2]):
                result["notes"].append(f"the chain ends on {last}, whose Q feeds only {sinks[0]}: "
                                       "a synchronizer's first stage")
        result["stray"] = []

    # Scan flops in no chain, charged to the chain they hang off
    strays = [name for name in level.scan_flops() if name not in member]
    for name in strays:
        net = level.net(name, "SCD")
        owner = None
        for _ in range(100000):
            driver = level.driver.get(net) if net else None
            if driver is None:
                break
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
                owner = int(match[1]) if match and int(match[1]) < chains else None
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[1] in member:
                owner = member[driver[1]]
                break
            if level.is_scan_flop(driver[1]):
                net = level.net(driver[1], "SCD")
            elif level.kind(level.cell(driver[1])) in ("buf", "inv"):
                net = level.net(driver[1], "A")
            else:
                break
        if owner is None:
            results.append({"chain": None, "stray": [name]})
        else:
            results[owner]["stray"].append(name)
    unowned = [result["stray"][0] for result in results if result["chain"] is None]
    results = [result for result in results if result["chain"] is not None]
    for result in results:
        if result["stray"]:
            count = len(result["stray"])
            result["problems"].append(f"{count} scan flop{'s' if count > 1 else ''} hang{'' if count > 1 else 's'} "
                                      f"off the chain and never reach scan_out, such as {result['stray'][0]}")
    return results, unowned


def flop_count(module):
    return sum(1 for cell, name, pins in module.instances if "SCD" in pins)


def macro_count(module):
    return sum(1 for cell, name, pins in module.instances if cell.startswith("RM_IHPSG13_"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=CHAINS, required=True)
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", help="top netlist, for the top level")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--out", required=True, help="folder for chains.json and chains.svh")
    args = parser.parse_args()
    start = time.time()

    # Read the netlists
    cell_pins = read_cell_pins(args.cells)
    print(f"trace: {len(cell_pins)} cell models read", flush=True)
    lane_modules = read_verilog(args.lane)
    if "dmc_lane" not in lane_modules:
        raise NetlistError(f"{args.lane} defines no dmc_lane")
    lane_module = lane_modules["dmc_lane"]
    print(f"trace: {args.lane} read, dmc_lane has {len(lane_module.instances)} cells, "
          f"{flop_count(lane_module)} scan flops", flush=True)

    # Trace the lane
    lane = Level(lane_module, cell_pins, {})
    lane_chains, lane_unowned = trace_level(lane, CHAINS["lane"], {})
    lane_flops = flop_count(lane_module)
    netlists = [args.lane]
    result = {"level": args.level, "netlists": netlists}

    if args.level == "lane":
        chains, unowned, scan_flops, cells = lane_chains, lane_unowned, lane_flops, len(lane_module.instances)
        macros = macro_count(lane_module)
        for chain in chains:
            chain["name"] = f"scan_out[{chain['chain']}]"
    else:
        if not args.top:
            parser.error("--top is needed for the top level")
        top_modules = read_verilog(args.top)
        if "iringa_dmc" not in top_modules:
            raise NetlistError(f"{args.top} defines no iringa_dmc")
        if "dmc_lane" in top_modules and top_modules["dmc_lane"].instances:
            print(f"trace: {args.top} defines dmc_lane itself; the lane netlist's dmc_lane is used", flush=True)
        top_module = top_modules["iringa_dmc"]
        lanes = [name for cell, name, pins in top_module.instances if cell == "dmc_lane"]
        print(f"trace: {args.top} read, iringa_dmc has {len(top_module.instances)} cells, "
              f"{flop_count(top_module)} scan flops, lanes {', '.join(lanes)}", flush=True)
        netlists.insert(0, args.top)
        top = Level(top_module, cell_pins, {"dmc_lane": lane_module})
        chains, unowned = trace_level(top, CHAINS["top"], {"dmc_lane": lane_chains})
        unowned += [f"{lane_name}/{name}" for lane_name in lanes for name in lane_unowned]
        scan_flops = flop_count(top_module) + len(lanes) * lane_flops
        cells = len(top_module.instances) - len(lanes) + len(lanes) * len(lane_module.instances)
        macros = macro_count(top_module) + len(lanes) * macro_count(lane_module)
        for chain in chains:
            blocks = [f"{step['name']} chain {step['chain']}" for step in chain["steps"] if "block" in step]
            chain["name"] = f"scan_out[{chain['chain']}]" + (f" via {', '.join(blocks)}" if blocks else "")

    # Report the chains
    in_chains = sum(chain["length"] for chain in chains)
    result.update({"cells": cells, "macros": macros, "scan_flops": scan_flops, "flops_in_chains": in_chains,
                   "unowned": unowned, "chains": chains})
    for chain in chains:
        first = chain["steps"][0].get("first", chain["steps"][0]["name"]) if chain["steps"] else "-"
        last = chain["steps"][-1].get("last", chain["steps"][-1]["name"]) if chain["steps"] else "-"
        print(f"trace: {chain['name']}: {chain['length']} flops, clock {', '.join(chain['clocks']) or '-'}, "
              f"{first} to {last}", flush=True)
        for problem in chain["problems"]:
            print(f"trace: {chain['name']}: FAIL {problem}")
        for note in chain["notes"]:
            print(f"trace: {chain['name']}: note {note}")
        if chain["inverted"]:
            print(f"trace: {chain['name']}: note the chain inverts its data")
    if unowned:
        print(f"trace: FAIL {len(unowned)} scan flops are in no chain, such as {unowned[0]}")
    print(f"trace: {in_chains} of {scan_flops} scan flops in {len(chains)} chains, "
          f"{cells} cells in all ({time.time() - start:.1f} s)", flush=True)

    # Write the results and the testbench's chain table
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps(result, indent=1) + "\n")
    lines = ["// Chain table, generated by tests/scan/trace_chains.py", "",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int LONGEST = {max(chain['length'] for chain in chains)};", "",
             "function automatic int chain_length(input int chain);",
             "  case (chain)"]
    lines += [f"    {chain['chain']}: return {chain['length']};" for chain in chains]
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]
    (out / "chains.svh").write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"trace: FAIL {error}", flush=True)
        sys.exit(2)
