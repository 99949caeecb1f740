#!/usr/bin/env python3
"""Utilization check"""

import argparse
import json
import sys
from collections import Counter


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def between(first, second):
    """The gap between two outlines, as the floorplan check draws a channel."""
    return [min(first[2], second[2]), max(first[1], second[1]), max(first[0], second[0]), min(first[3], second[3])]


def check_level(name, facts, targets, report):
    if facts["design"] != targets["design"]:
        raise ValueError(f"{name}: facts of {facts['design']} against targets of {targets['design']}")
    rules = targets["utilization"]

    # Figures of the level
    # Macros of an excluded master, such as a hardened lane, leave the core
    # together with their outlines.
    excluded = [m for m in facts["macros"] if m["master"] in rules.get("exclude_masters", [])]
    outlines = sum(m["area"] for m in excluded)
    macro_area = sum(m["area"] for m in facts["macros"]) - outlines
    region_area = facts["core_area"] - outlines
    used = (facts["cell_area"] + macro_area) / region_area
    region = "core less the lane outlines" if excluded else "core"
    print(f"{name}: {facts['odb']}")
    print(f"  standard cells    {facts['cell_area']:>14,.0f} um2  {facts['cells']:,} cells, without "
          f"{facts['fill_cells']:,} fill cells ({facts['fill_area']:,.0f} um2) and {facts['tap_cells']} tap cells")
    print(f"  macros            {macro_area:>14,.0f} um2  {len(facts['macros']) - len(excluded)} SRAMs")
    if excluded:
        print(f"  lane outlines     {outlines:>14,.0f} um2  {len(excluded)} instances")
    print(f"  core              {facts['core_area']:>14,.0f} um2")
    if excluded:
        print(f"  own region        {region_area:>14,.0f} um2  core less the lane outlines")

    # Utilization against its bounds
    low, high, start = rules["min"], rules["max"], rules.get("start")
    start_note = f", start target {start:.0%}" if start is not None else ""
    report(f"{name} utilization", low <= used <= high,
           f"{used:.1%} of the {region} ({facts['cell_area']:,.0f} + {macro_area:,.0f} um2 over {region_area:,.0f} um2),"
           f" bounds {low:.0%} to {high:.0%}{start_note}")

    # Macro count by master
    counts = Counter(m["master"] for m in facts["macros"])
    for rule in targets.get("macros", []):
        found = counts.get(rule["master"], 0)
        report(f"{name} macros", found == rule["count"], f"{found} of {rule['master']}, target {rule['count']}")

    # Regions
    print(f"  {'region':<22} {'rows um2':>12} {'cells um2':>12} {'density':>8} {'cells':>7} {'registers':>10}  target")
    keepouts = {}
    boxes = {m["name"]: m["box"] for m in facts["macros"]}
    for keepout in targets.get("keepouts", []):
        first, second = keepout["between"]
        keepouts[tuple(between(boxes[first], boxes[second]))] = keepout
    matched = 0
    for entry in facts["regions"]:
        density = entry["cell_area"] / entry["row_area"] if entry["row_area"] else 0.0
        rule = next((k for box, k in keepouts.items() if entry["box"]
                     and all(abs(a - b) < 0.01 for a, b in zip(box, entry["box"]))), None)
        target = "none, reported only"
        if rule:
            target = f"no {rule['no']}, between {' and '.join(rule['between'])}"
        print(f"  {entry['name']:<22} {entry['row_area']:>12,.0f} {entry['cell_area']:>12,.0f} {density:>7.1%}"
              f" {entry['cells']:>7,} {entry['registers']:>10,}  {target}")
        if rule:
            if rule["no"] != "registers":
                raise ValueError(f"{name}: keepout of {rule['no']} is not known")
            report(f"{name} {entry['name']}", entry["registers"] == 0, f"{entry['registers']} registers, target 0")
            matched += 1
    if keepouts:
        report(f"{name} keepouts", matched == len(keepouts), f"{matched} of {len(keepouts)} keepouts found as regions")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FACTS", "TARGETS"),
                        help="a level, the facts from utilization.tcl and its targets")
    args = parser.parse_args()

    results = []

    def report(item, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")

    for name, facts_path, targets_path in args.level:
        print(f"utilization: checking {name} against {targets_path}")
        with open(facts_path) as handle:
            facts = json.load(handle)
        with open(targets_path) as handle:
            targets = json.load(handle)
        check_level(name, facts, targets, report)
    if not results:
        print("UTILIZATION FAIL: nothing checked")
        return 1
    failed = results.count(False)
    print(f"UTILIZATION {'FAIL' if failed else 'PASS'}: {len(results) - failed} of {len(results)} items pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
