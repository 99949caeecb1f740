# Routing use by region and layer

import argparse
import re
import sys

import odb


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--congestion", help="global route congestion report")
    parser.add_argument("--corridor", type=float, default=320.0)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def clip(box, region):
    x0 = max(box[0], region[0])
    y0 = max(box[1], region[1])
    x1 = min(box[2], region[2])
    y1 = min(box[3], region[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return (x0, y0, x1, y1)


def main():
    args = parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    tech = db.getTech()

    # Find the lanes and the regions between them
    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "dmc_lane":
            box = inst.getBBox()
            lanes[inst.getName()] = (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)
    if len(lanes) != 4:
        sys.exit(f"FAIL: expected four dmc_lane instances, found {len(lanes)}")
    core = block.getCoreArea()
    core = (core.xMin() / unit, core.yMin() / unit, core.xMax() / unit, core.yMax() / unit)
    west = sorted(lanes.values(), key=lambda box: box[0])[:2]
    east = sorted(lanes.values(), key=lambda box: box[0])[2:]
    channel_left = max(box[2] for box in west)
    channel_right = min(box[0] for box in east)
    spine_bottom = min(box[3] for box in lanes.values() if box[3] < (core[1] + core[3]) / 2)
    spine_top = max(box[1] for box in lanes.values() if box[1] > (core[1] + core[3]) / 2)
    regions = {
        "north channel": (channel_left, spine_top, channel_right, core[3]),
        "south channel": (channel_left, core[1], channel_right, spine_bottom),
        "spine": (core[0], spine_bottom, core[2], spine_top),
    }
    for name, box in sorted(lanes.items()):
        inner_west = box[0] >= channel_right - 1
        corridor = (box[0], box[1], box[0] + args.corridor, box[3]) if inner_west else \
            (box[2] - args.corridor, box[1], box[2], box[3])
        regions[f"{name} corridor"] = corridor

    # Sum signal wire length by region and layer
    layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    used = {(region, layer.getName()): 0.0 for region in regions for layer in layers}
    nets = {region: set() for region in regions}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            box = (shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit)
            for region, area in regions.items():
                part = clip(box, area)
                if part is None:
                    continue
                used[(region, layer)] += max(part[2] - part[0], part[3] - part[1])
                nets[region].add(net.getName())

    # Count the global route's overflow by region
    overflow = {region: 0 for region in regions}
    if args.congestion:
        pattern = re.compile(r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
        text = open(args.congestion).read()
        for match in pattern.finditer(text):
            count = int(match.group(1))
            x = (float(match.group(2)) + float(match.group(4))) / 2
            y = (float(match.group(3)) + float(match.group(5))) / 2
            for region, area in regions.items():
                if area[0] <= x <= area[2] and area[1] <= y <= area[3]:
                    overflow[region] += count

    # Report track use against the tracks that each region offers
    lines = []
    lines.append(f"{'region':22s} {'box um':32s} {'layer':10s} {'wire um':>10s} {'tracks um':>11s} {'use':>6s}")
    for region, area in regions.items():
        span = f"({area[0]:.0f}, {area[1]:.0f}) - ({area[2]:.0f}, {area[3]:.0f})"
        for layer in layers:
            name = layer.getName()
            if name in ("Metal1", "TopMetal2"):
                continue
            pitch = layer.getPitch() / unit
            offered = (area[2] - area[0]) * (area[3] - area[1]) / pitch
            wire = used[(region, name)]
            lines.append(f"{region:22s} {span:32s} {name:10s} {wire:10.0f} {offered:11.0f} {100 * wire / offered:5.1f}%")
        lines.append(f"{region:22s} signal nets {len(nets[region])}, global route overflow {overflow[region]}")
    if args.congestion is None:
        lines.append("global route overflow: not read (no congestion report given)")
    report = "\n".join(lines)
    print(report)
    with open(args.out, "w") as out:
        out.write(report + "\n")


main()
