#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import json
import sys

SIDES = ("south", "north", "west", "east")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
            for problem in problems[1:5]:
                print(f"     {problem}")
        else:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def gap(a, b):
    """Box between two boxes that stand side by side or one above the other."""
    if a[2] <= b[0] or b[2] <= a[0]:
        return [min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3])]
    return [max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1])]


def side_of(box, die):
    distances = {
        "south": box[1] - die[1],
        "north": die[3] - box[3],
        "west": box[0] - die[0],
        "east": die[2] - box[2],
    }
    return min(SIDES, key=lambda side: distances[side])


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-6


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_utilization(facts, targets, report):
    # Macros of an excluded master, such as a hardened block, leave the core
    # together with their outlines.
    rules = targets["utilization"]
    excluded = [m for m in facts["macros"] if m["master"] in rules.get("exclude_masters", [])]
    outlines = sum(area(m["box"]) for m in excluded)
    core_area = area(facts["core"]) - outlines
    macro_area = facts["macro_area"] - outlines
    used = (facts["cell_area"] + macro_area) / core_area
    low, high = rules["min"], rules["max"]
    problems = [] if low <= used <= high else [f"{used:.1%} outside {low:.0%} to {high:.0%}"]
    region = f"the core less {len(excluded)} outlines of {', '.join(rules['exclude_masters'])}" if excluded else "the core"
    report.item("utilization", problems, f"{used:.1%} of {region}, {core_area:.0f} um2 (cells "
                f"{facts['cell_area']:.0f} um2, macros {macro_area:.0f} um2)")


def check_macros(facts, targets, stage, report):
    core, grid = facts["core"], facts["manufacturing_grid"]
    macros = facts["macros"]
    problems = []
    for rule in targets["macros"]:
        # North to south, and west to east within a row
        mine = sorted((m for m in macros if m["master"] == rule["master"]), key=lambda m: (-m["box"][1], m["box"][0]))
        if len(mine) != rule["count"]:
            problems.append(f"{len(mine)} instances of {rule['master']}, expected {rule['count']}")
            continue
        problems += [f"{macro['name']} of {rule['master']} is {macro['orient']}, expected {orient} "
                     f"(place {index + 1} from the north-west)"
                     for index, (macro, orient) in enumerate(zip(mine, rule["orient_north_to_south"]))
                     if macro["orient"] != orient]
    known = {rule["master"] for rule in targets["macros"]}
    problems += [f"{m['name']} of {m['master']} has no rule" for m in macros if m["master"] not in known]
    report.item("macro orientations", problems, f"{len(macros)} macros")

    problems = []
    for index, macro in enumerate(macros):
        box = macro["box"]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{macro['name']} at {box} lies outside the core {core}")
        if not all(on_grid(value, grid) for value in macro["origin"]):
            problems.append(f"{macro['name']} origin {macro['origin']} is off the {grid} um grid")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{macro['name']} is {macro['status']}, not fixed")
        problems += [f"{macro['name']} overlaps {other['name']}"
                     for other in macros[index + 1:] if overlaps(box, other["box"])]
    report.item("macro placement", problems, "inside the core, on grid, fixed, apart")

    halos = {rule["master"]: rule.get("halo_um", targets["halo_um"]) for rule in targets["macros"]}
    problems = []
    for macro in macros:
        halo = halos.get(macro["master"], targets["halo_um"])
        keep_out = grown(macro["box"], halo)
        cells = [cell for cell in facts["cells"] if stage == "placed" and overlaps(cell, keep_out)]
        rows = [row for row in facts["rows"] if overlaps(row, keep_out)]
        if cells:
            problems.append(f"{len(cells)} cells within {halo} um of {macro['name']}, first at {cells[0]}")
        if rows:
            problems.append(f"{len(rows)} rows within {halo} um of {macro['name']}, first at {rows[0]}")
    sizes = ", ".join(f"{halo} um of {master}" for master, halo in halos.items())
    report.item("macro halos", problems, f"no cell or row within {sizes}")

    # Channels between two macros that hold no registers
    if "keepouts" not in targets:
        return
    problems = []
    keepouts = targets["keepouts"]
    problems += [f"keepout {keepout} asks for no {keepout['no']}; only registers are known"
                 for keepout in keepouts if keepout["no"] != "registers"]
    if "registers" not in facts:
        problems.append("the facts give no register places")
        keepouts = []
    named = {macro["name"]: macro["box"] for macro in macros}
    for keepout in keepouts:
        first, second = keepout["between"]
        if first not in named or second not in named:
            problems.append(f"no macro {first if first not in named else second} to bound a channel")
            continue
        channel = gap(named[first], named[second])
        inside = [register["name"] for register in facts["registers"] if overlaps(register["box"], channel)]
        if inside:
            problems.append(f"{len(inside)} registers in the channel between {first} and {second}, such as {inside[0]}")
    report.item("channels", problems, "no register between " + ", ".join(" and ".join(k["between"]) for k in keepouts))


def check_pins(facts, targets, report):
    rules = targets["pins"]
    die = facts["die"]
    signals = [port for port in facts["ports"] if port["use"] not in ("POWER", "GROUND")]
    members = {index: [] for index in range(len(rules["groups"]))}
    problems = []
    for port in signals:
        group = next((index for index, rule in enumerate(rules["groups"])
                      if any(fnmatch.fnmatchcase(port["name"], pattern) for pattern in rule["ports"])), None)
        if group is None:
            problems.append(f"{port['name']} matches no pin group")
            continue
        if not port["shapes"]:
            problems.append(f"{port['name']} is not placed")
            continue
        members[group].append(port)
        rule = rules["groups"][group]
        for shape in port["shapes"]:
            side = side_of(shape["box"], die)
            if side != rule["side"]:
                problems.append(f"{port['name']} is on the {side} side, expected {rule['side']}")
            layers = rule.get("layers", rules["layers"])
            if shape["layer"] not in layers:
                problems.append(f"{port['name']} is on {shape['layer']}, expected one of {layers}")
    report.item("pin sides", problems, f"{len(signals)} signal ports in {len(rules['groups'])} groups")

    axis, sign = {"west": (0, -1), "east": (0, 1), "south": (1, -1), "north": (1, 1)}[rules["order"]]
    spans = []
    for index, rule in enumerate(rules["groups"]):
        centres = [sign * (shape["box"][axis] + shape["box"][axis + 2]) / 2
                   for port in members[index] for shape in port["shapes"]]
        if centres:
            spans.append((" ".join(rule["ports"]), min(centres), max(centres)))
    problems = [f"{first[0]} and {second[0]} are out of order toward the {rules['order']}"
                for first, second in zip(spans, spans[1:]) if first[2] >= second[1]]
    report.item("pin order", problems, f"groups follow each other toward the {rules['order']}")


def check_scan(facts, targets, report):
    rules = targets["scan"]
    flops = {flop["name"]: flop for flop in facts["scan_flops"]}
    sources = facts["output_sources"]
    chains = rules["chains"] if isinstance(rules["chains"], list) else list(range(rules["chains"]))
    domains = rules.get("domains", {})
    clocks = facts.get("scan_clocks")
    owner = {chain: clock for clock, members in domains.items() for chain in members}
    seen = {}
    problems = []
    if domains and clocks is None:
        problems.append("the facts give no clock of the scan flops")
    problems += [f"chain {chain} has no clock domain" for chain in chains if domains and chain not in owner]
    for chain in chains:
        scan_in = rules["input"].format(chain)
        scan_out = rules["output"].format(chain)
        source = sources.get(scan_out, "none")
        length = 0
        if source.startswith("inst:") and flops.get(source[5:], {}).get("first_stage"):
            problems.append(f"chain {chain} ends on {source[5:]}, a synchronizer's first stage")
        while source.startswith("inst:"):
            name = source[5:]
            if name not in flops:
                problems.append(f"chain {chain} passes {name}, which is no scan flip-flop")
                break
            if name in seen:
                problems.append(f"chain {chain} meets {name} again, first seen in chain {seen[name]}")
                break
            seen[name] = chain
            length += 1
            clock = (clocks or {}).get(name, "none")
            if clocks is not None and chain in owner and clock != owner[chain]:
                problems.append(f"chain {chain} of {owner[chain]} holds {name} of {clock}")
            source = flops[name]["source"]
        if source != f"port:{scan_in}":
            problems.append(f"chain {chain} from {scan_out} ends at {source}, not at {scan_in}")
        else:
            print(f"     chain {chain}: {scan_in} to {scan_out} through {length} flops")
    missing = sorted(set(flops) - set(seen))
    enable = f"port:{rules['enable']}"
    problems += [f"scan flop {name} takes SCE from {flop['enable']}, not {rules['enable']}"
                 for name, flop in sorted(flops.items()) if flop["enable"] != enable]
    problems += [f"clock gate {name} takes SCE from {source}, not {rules['enable']}"
                 for name, source in sorted(facts["clock_gates"].items()) if source != enable]
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    domain_text = "".join(f", {clock} on {', '.join(map(str, members))}" for clock, members in domains.items())
    report.item("scan chains", problems, f"{len(chains)} chains hold all {len(flops)} scan flops{domain_text}; "
                f"they and {len(facts['clock_gates'])} clock gates take SCE from {rules['enable']}")


def check_routing(facts, targets, report):
    rules = targets["routing"]
    problems = []
    for layer, (x_pitch, y_pitch) in rules["tracks"].items():
        grid = facts["tracks"].get(layer)
        if grid is None:
            problems.append(f"{layer} has no tracks")
            continue
        found = ([pattern[2] for pattern in grid["x"]], [pattern[2] for pattern in grid["y"]])
        if found != ([x_pitch], [y_pitch]):
            problems.append(f"{layer} tracks step {found}, expected {x_pitch} by {y_pitch}")
    report.item("routing tracks", problems, f"{len(rules['tracks'])} layers")

    settings = facts["settings"]
    problems = [f"{key} is {settings.get(key, 'not recorded')}, expected {value}"
                for key, value in rules["settings"].items() if settings.get(key) != value]
    report.item("flow settings", problems, ", ".join(f"{key} {value}" for key, value in rules["settings"].items()))


def check_constraints(facts, report):
    constraints = facts["constraints"]
    report.item("constraint names", constraints["unmatched"], "every name in the SDC matches")
    report.item("check_setup", constraints["check_setup"], "no unconstrained endpoint, unclocked register or loop")


def check_supplies(facts, targets, stage, report):
    rules = targets["supply"]
    problems = [f"{pin} has no supply net" for pin in facts["unconnected_supplies"]]
    for name in rules["nets"]:
        supply = facts["supplies"].get(name)
        if supply is None:
            problems.append(f"supply net {name} is missing")
            continue
        checks = ["grid", "cells"] if stage == "placed" else ["grid"]
        for check in checks:
            problems += [f"{name}, {check}: {line}" for line in supply["check_power_grid"][check]
                         if "PSM-0040" not in line]
    report.item("supply connections", problems, f"{', '.join(rules['nets'])} reach every supply pin")

    problems = []
    for port in facts["ports"]:
        if port["use"] in ("POWER", "GROUND"):
            problems += [f"{port['name']} pin on {shape['layer']}, expected {rules['pin_layer']}"
                         for shape in port["shapes"] if shape["layer"] != rules["pin_layer"]]
    core = facts["core"]
    for corridor in rules["corridors"]:
        edge = core[2] - corridor["width_um"]
        for name, supply in facts["supplies"].items():
            problems += [f"{name} {corridor['layer']} strap at {box} enters the east corridor from {edge:.2f} um"
                         for box in supply["shapes"].get(corridor["layer"], []) if box[2] > edge]
    report.item("supply pins and corridors", problems, f"pins on {rules['pin_layer']}, corridors clear")


def main():
    parser = argparse.ArgumentParser(description="Judge a level's floorplan facts against its targets.")
    parser.add_argument("--targets", required=True, help="the level's target file, such as flow/dmc_lane/targets.json")
    parser.add_argument("--facts", required=True, help="facts written by flow/common/floorplan_facts.tcl")
    parser.add_argument("--stage", choices=("gpl", "placed"), default="placed",
                        help="gpl leaves out the cells' halo and rail checks, since cells are not legal yet")
    args = parser.parse_args()

    with open(args.targets) as handle:
        targets = json.load(handle)
    with open(args.facts) as handle:
        facts = json.load(handle)
    if facts["design"] != targets["design"]:
        print(f"FAIL design: facts of {facts['design']}, targets of {targets['design']}")
        return 1

    print(f"Checking {facts['design']} at {args.stage} against {args.targets}")
    report = Report()
    check_constraints(facts, report)
    check_utilization(facts, targets, report)
    check_macros(facts, targets, args.stage, report)
    check_pins(facts, targets, report)
    check_scan(facts, targets, report)
    check_routing(facts, targets, report)
    check_supplies(facts, targets, args.stage, report)
    print(f"floorplan check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
