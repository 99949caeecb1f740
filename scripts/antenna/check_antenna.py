"""Judge the report of the kit's antenna rules run on a GDS in the strict way.

The strict copy of the kit's antenna deck (scripts/antenna/rules.mk) counts
a diode, or a driver's diffusion, only from the metal layer that joins it
to the gate, and sees the metal and gates inside the memories and the
lanes. This script reads its report database and passes only when:

- the report parses and names every category of the deck's rules 7.1 Ant.a
  to Ant.i, which shows that the deck ran to its end; and
- no category holds an item.

Each item is a gate polygon of a net over a limit. Gates of one net carry
the same per-layer ratios, so items are grouped into nets by them, and the
report lists each net's worst ratio with its layer, the limit and one gate's
place in um. A missing or unreadable report fails.

Usage: python check_antenna.py REPORT.lyrdb [--name NAME] [--out SUMMARY.txt]
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

EXPECTED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
RATIO_KEY = {}
for metal, key in zip(METALS, METAL_KEYS):
    for rule in ("Ant.b", "Ant.e"):
        EXPECTED.append(f"{rule}_{metal}")
        RATIO_KEY[f"{rule}_{metal}"] = key
for via, key in zip(VIAS, VIA_KEYS):
    for rule in ("Ant.d", "Ant.f"):
        EXPECTED.append(f"{rule}_{via}")
        RATIO_KEY[f"{rule}_{via}"] = key

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")
LIMIT = re.compile(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?$")


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = {}
    categories_node = root.find("categories")
    if categories_node is None:
        fail(f"{path} has no categories section")
    for category in categories_node.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        match = LIMIT.search(description.strip())
        categories[name] = float(match.group(1)) if match else None
    items = []
    items_node = root.find("items")
    if items_node is None:
        fail(f"{path} has no items section")
    for item in items_node.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        place = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(c) for c in p.split(",")) for p in match.group(1).split(";")]
                place = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                continue
            fail(f"{path}: an item of {category} has a value that this script does not read: {text}")
        items.append((category, values, place))
    return categories, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--name", default="")
    parser.add_argument("--out")
    args = parser.parse_args()
    categories, items = read_report(args.report)
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail(f"{args.report} lacks the categories {', '.join(missing)}, so the deck did not run to its end")
    lines = []
    nets = {}
    for category, values, place in items:
        if category not in categories:
            fail(f"{args.report}: an item names the category {category!r}, which the report does not list")
        key = RATIO_KEY.get(category)
        ratio = values.get(key) if key else None
        # The per-layer ratios are the net's; the cumulative sums grow with
        # the rule's layer.
        signature = tuple(sorted((k, v) for k, v in values.items() if not k.startswith("sum_")))
        net = nets.setdefault(signature, {"gates": 0, "place": place, "rules": {}})
        net["gates"] += 1
        net["rules"].setdefault(category, ratio)
    per_category = {}
    for net in nets.values():
        for category in net["rules"]:
            per_category[category] = per_category.get(category, 0) + 1
    name = f" {args.name}" if args.name else ""
    lines.append(f"antenna{name}: {len(items)} items in {len(nets)} nets, over {len(EXPECTED)} rules")
    for category in EXPECTED:
        if category in per_category:
            lines.append(f"  {category}: {per_category[category]} nets, limit {categories[category]}")
    for net in sorted(nets.values(), key=lambda n: -max((r or 0) for r in n["rules"].values())):
        worst = max(net["rules"].items(), key=lambda kv: kv[1] or 0)
        category, ratio = worst
        ratio_text = f"{ratio:.1f}" if ratio is not None else "no ratio"
        place = f"({net['place'][0]:.2f}, {net['place'][1]:.2f})" if net["place"] else "no place"
        lines.append(f"  net with {net['gates']} gate items at {place} um: {category} {ratio_text} "
                     f"against {categories[category]}; rules {', '.join(sorted(net['rules']))}")
    verdict = "ANTENNA PASS" if not items else "ANTENNA FAIL"
    lines.append(f"{verdict}{name}: {len(nets)} nets over a limit")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    sys.exit(0 if not items else 1)


if __name__ == "__main__":
    main()
