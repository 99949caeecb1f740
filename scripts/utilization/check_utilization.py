#!/usr/bin/env python3
"""Utilization check"""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

START_TOLERANCE = 0.01


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def between(first, second):
    """The gap between two outlines, as the floorplan check draws a channel."""
    return [min(first[2], second[2]), max(first[1], second[1]), max(first[0], second[0]), min(first[3], second[3])]


def check_level(name, start, facts, targets, report):
    for stage in (start, facts):
        if stage["design"] != targets["design"]:
            raise ValueError(f"{name}: facts of {stage['design']} against targets of {targets['design']}")
    if start.get("stage") != "start" or facts.get("stage") != "final":
        raise ValueError(f"{name}: expected facts of the start and the final stage")
    rules = targets["utilization"]
    excluded_masters = rules.get("exclude_masters", [])
    region = "own region" if excluded_masters else "core"
    summary = {"region": "core less the lane outlines" if excluded_masters else "core"}

    # Starting figure
    # Macros of an excluded master, such as a hardened lane, leave the core
    # together with their outlines.
    excluded = [m for m in start["macros"] if m["master"] in excluded_masters]
    outlines = sum(m["area"] for m in excluded)
    macro_area = sum(m["area"] for m in start["macros"]) - outlines
    region_area = start["core_area"] - outlines
    used = (start["cell_area"] + macro_area) / region_area
    floorplan_used = (start["floorplan_cell_area"] + macro_area) / region_area
    print(f"{name}: start from {start['odb']}, core from {start['core_odb']}")
    print(f"  synthesized cells {start['cell_area']:>14,.0f} um2  {start['cells']:,} cells, without ABC's "
          f"{start['buffers']:,} buffers ({start['buffer_area']:,.0f} um2)")
    print(f"  macros            {macro_area:>14,.0f} um2  {len(start['macros']) - len(excluded)} SRAMs")
    if excluded:
        print(f"  lane outlines     {outlines:>14,.0f} um2  {len(excluded)} instances")
    print(f"  core              {start['core_area']:>14,.0f} um2")
    if excluded:
        print(f"  own region        {region_area:>14,.0f} um2  core less the lane outlines")
    print(f"  floorplan cells   {start['floorplan_cell_area']:>14,.0f} um2  {start['floorplan_cells']:,} cells after"
          f" scan swap and tie repair, {floorplan_used:.1%} (not judged)")
    target = rules["start"]
    passed = abs(used - target) <= START_TOLERANCE + 1e-9
    report(f"{name} start", passed,
           f"{used:.2%} of the {region} ({start['cell_area']:,.0f} + {macro_area:,.0f} um2 over {region_area:,.0f} um2),"
           f" target {target:.0%} within {START_TOLERANCE * 100:.0f} point either way")
    summary["start"] = {"figure": round(used, 4), "target": target, "tolerance": START_TOLERANCE, "pass": passed,
                        "cell_area_um2": start["cell_area"], "buffer_area_um2": start["buffer_area"],
                        "macro_area_um2": round(macro_area, 2), "region_area_um2": round(region_area, 2),
                        "floorplan_figure": round(floorplan_used, 4), "odb": start["odb"], "core_odb": start["core_odb"]}

    # Final figure
    excluded = [m for m in facts["macros"] if m["master"] in excluded_masters]
    outlines = sum(m["area"] for m in excluded)
    macro_area = sum(m["area"] for m in facts["macros"]) - outlines
    region_area = facts["core_area"] - outlines
    used = (facts["cell_area"] + macro_area) / region_area
    print(f"{name}: final from {facts['odb']}")
    print(f"  standard cells    {facts['cell_area']:>14,.0f} um2  {facts['cells']:,} cells, without "
          f"{facts['fill_cells']:,} fill cells ({facts['fill_area']:,.0f} um2) and {facts['tap_cells']} tap cells")
    print(f"  macros            {macro_area:>14,.0f} um2  {len(facts['macros']) - len(excluded)} SRAMs")
    if excluded:
        print(f"  lane outlines     {outlines:>14,.0f} um2  {len(excluded)} instances")
    print(f"  core              {facts['core_area']:>14,.0f} um2")
    if excluded:
        print(f"  own region        {region_area:>14,.0f} um2  core less the lane outlines")
    low, high = rules["min"], rules["max"]
    passed = low <= used <= high
    report(f"{name} final", passed,
           f"{used:.2%} of the {region} ({facts['cell_area']:,.0f} + {macro_area:,.0f} um2 over {region_area:,.0f} um2),"
           f" bounds {low:.0%} to {high:.0%}")
    summary["final"] = {"figure": round(used, 4), "min": low, "max": high, "pass": passed,
                        "cell_area_um2": facts["cell_area"], "macro_area_um2": round(macro_area, 2),
                        "region_area_um2": round(region_area, 2), "odb": facts["odb"]}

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
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "START", "FINAL", "TARGETS"),
                        help="a level, its facts from start.tcl and utilization.tcl, and its targets")
    parser.add_argument("--summary", type=Path, help="JSON summary to write")
    args = parser.parse_args()

    results = []

    def report(item, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")

    # Check every level
    # A missing or unreadable file fails the check rather than skipping its level.
    summary = {"levels": {}}
    problems = []
    for name, start_path, facts_path, targets_path in args.level:
        print(f"utilization: checking {name} against {targets_path}")
        try:
            start, facts, targets = (json.loads(Path(path).read_text()) for path in (start_path, facts_path, targets_path))
            summary["levels"][name] = check_level(name, start, facts, targets, report)
            summary["levels"][name]["targets"] = targets_path
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{name}: {type(error).__name__} {error}")
            print(f"FAIL {name}: {type(error).__name__} {error}")
    failed = results.count(False) + len(problems)
    if not results:
        verdict = "UTILIZATION FAIL: nothing checked"
    else:
        verdict = f"UTILIZATION {'FAIL' if failed else 'PASS'}: {len(results) - results.count(False)} of " \
                  f"{len(results) + len(problems)} items pass"
    print(verdict)

    # Write the summary
    if args.summary:
        summary["items"] = len(results) + len(problems)
        summary["failed"] = failed
        summary["problems"] = problems
        summary["verdict"] = "PASS" if results and not failed else "FAIL"
        args.summary.write_text(json.dumps(summary, indent=2) + "\n")
        print(f"utilization: wrote {args.summary}")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
