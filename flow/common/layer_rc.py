#!/usr/bin/env python3
"""Wire parasitics for the flow's estimates"""

import argparse
import os
import re
import statistics
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT_RULES = "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx"
NOMINAL_RULES = f"{KIT_RULES}/IHP_rcx_patterns.rules"
CORNER_RULES = f"{KIT_RULES}/ihp-sg13g2.{{rc}}.magic.rules"
TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"

# Corners of the flow and the extraction that each one meets
CORNERS = [("slow", "max"), ("typ", "nom"), ("fast", "min")]

# Neighbour spacing of the typical wire, in routing pitches of its layer
# A neighbour on every other track, with the layers below and above, gave
# the routed lane's extracted wire capacitance within 2% in total
# (scripts/rc_correlation/fit_layers.py), and 31% above it on the sparse gcd.
NEIGHBOUR_PITCHES = 2

# Layers whose mean gives set_wire_rc
WIRE_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Routed share of the global route guides
# Guides on Metal2 are about twice as long as the wire that detailed routing
# leaves there (0.529 of them on the platform's gcd, 0.536 on the lane), and
# Metal3 to Metal5 agree within 2%. Metal2's set_layer_rc values are scaled
# by this share, so that estimates from guides count the routed wire.
# set_wire_rc serves placement estimates and keeps the values per routed um.
GUIDE_SHARE = {"Metal2": 0.53}


class RulesError(Exception):
    pass


def expand(path):
    """Expand $PDK_ROOT and $FLOW_HOME, and fail on either missing."""
    for name in re.findall(r"\$(\w+)", path):
        if not os.environ.get(name):
            raise RulesError(f"{path}: {name} is not set")
    return Path(os.path.expandvars(path))


def read_text(path):
    if not path.is_file():
        raise RulesError(f"{path}: no such file")
    return path.read_text()


def read_stack(path):
    """Routing layers with width and pitch, and cut layers with ohms a cut, in LEF order."""
    text = re.sub(r"#.*", "", read_text(path))
    routing, cuts = [], {}
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind:
            raise RulesError(f"{path}: layer {name} has no TYPE")
        if kind[1] == "ROUTING":
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
            if not width or not pitch:
                raise RulesError(f"{path}: routing layer {name} lacks WIDTH or PITCH")
            routing.append({"name": name, "width": float(width[1]), "pitch": float(pitch[1])})
        elif kind[1] == "CUT" and routing:
            ohms = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
            if not ohms:
                raise RulesError(f"{path}: cut layer {name} has no RESISTANCE")
            cuts[name] = float(ohms[1])
    if len(cuts) != len(routing) - 1:
        raise RulesError(f"{path}: {len(routing)} routing layers but {len(cuts)} cut layers between them")
    return routing, cuts


def read_rules(path):
    """Tables of an OpenRCX rules file: {heading: (width, [(distance, coupling, fringe, resistance)])}."""
    lines = read_text(path).splitlines()
    count = re.search(r"^LayerCount\s+(\d+)", "\n".join(lines), re.M)
    if not count:
        raise RulesError(f"{path}: no LayerCount")
    tables = {}
    heading = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if line.startswith("Metal "):
            heading = " ".join(words)
        elif line.startswith("DIST count"):
            match = re.fullmatch(r"DIST count (\d+) width ([\d.]+)", " ".join(words))
            if not match or heading is None:
                raise RulesError(f"{path}:{number}: unexpected '{line.strip()}'")
            rows, width = [], float(match[2])
            tables[heading] = (width, rows)
        elif line.startswith("END DIST"):
            heading = None
        elif heading in tables and words:
            try:
                rows.append(tuple(float(word) for word in words))
            except ValueError:
                raise RulesError(f"{path}:{number}: unreadable row '{line.strip()}'") from None
            if len(rows[-1]) != 4:
                raise RulesError(f"{path}:{number}: a row needs four numbers")
    return int(count[1]), tables


def table(tables, path, heading):
    if heading not in tables or not tables[heading][1]:
        raise RulesError(f"{path}: no table '{heading}'")
    return tables[heading]


def side_capacitance(rows, spacing):
    """Coupling plus fringe of one side at the given spacing, in pF/um, interpolated in distance."""
    if spacing <= rows[0][0]:
        return rows[0][1] + rows[0][2]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return (low[1] + low[2]) * (1 - share) + (high[1] + high[2]) * share
    return rows[-1][1] + rows[-1][2]


def surroundings(level, count):
    """The table heading of a wire between the layers right below and above it."""
    if level == 1:
        return "Metal 1 UNDER 2"
    if level == count:
        return f"Metal {level} OVER {level - 1}"
    return f"Metal {level} OVER {level - 1} UNDER {level + 1}"


def nominal_layers(rules_path, stack):
    count, tables = read_rules(rules_path)
    if count != len(stack):
        raise RulesError(f"{rules_path}: LayerCount {count}, but the LEF has {len(stack)} routing layers")
    layers = []
    for level, layer in enumerate(stack, 1):
        width, rows = table(tables, rules_path, f"Metal {level} RESOVER 0")
        if abs(width - layer["width"]) > 1e-6:
            raise RulesError(f"{rules_path}: Metal {level} is {width} um wide, {layer['name']} {layer['width']} um")
        resistances = {row[3] for row in rows}
        if max(resistances) > 1.01 * min(resistances):
            raise RulesError(f"{rules_path}: Metal {level} resistance depends on its neighbours")
        heading = surroundings(level, count)
        _, rows = table(tables, rules_path, heading)
        spacing = NEIGHBOUR_PITCHES * layer["pitch"] - layer["width"]
        # The rules give ohms per nm, which is kohm/um, and pF/um for each side.
        layers.append({
            "name": layer["name"], "level": level, "table": heading, "spacing": spacing,
            "resistance": min(resistances), "capacitance": 2 * side_capacitance(rows, spacing),
        })
    return layers


def spread(nominal_path, corner_path):
    """Median ratio of a corner's capacitance to nominal, over the table rows of both sets, to 0.01."""
    _, nominal = read_rules(nominal_path)
    _, corner = read_rules(corner_path)
    ratios = []
    for heading, (_, rows) in nominal.items():
        if heading not in corner or "RESOVER" in heading:
            continue
        for row, other in zip(rows, corner[heading][1]):
            if row[0] != other[0]:
                raise RulesError(f"{corner_path}: '{heading}' has other distances than {nominal_path}")
            if row[1] + row[2] > 0:
                ratios.append((other[1] + other[2]) / (row[1] + row[2]))
    if len(ratios) < 100:
        raise RulesError(f"{corner_path}: only {len(ratios)} capacitances to compare with {nominal_path}")
    return round(statistics.median(ratios), 2)


def number(value):
    return f"{value:.4e}"


def layer_block(layers, cuts, scale):
    lines = []
    for layer in layers:
        share = GUIDE_SHARE.get(layer["name"], 1.0)
        lines.append(f"      set_layer_rc -corner $layer_rc_corner -layer {layer['name']} "
                     f"-resistance {number(layer['resistance'] * share)} "
                     f"-capacitance {number(layer['capacitance'] * scale * share)}")
    for name, ohms in cuts.items():
        lines.append(f"      set_layer_rc -corner $layer_rc_corner -via {name} -resistance {number(ohms / 1000)}")
    chosen = [layer for layer in layers if layer["name"] in WIRE_LAYERS]
    resistance = statistics.mean(layer["resistance"] for layer in chosen)
    capacitance = statistics.mean(layer["capacitance"] for layer in chosen) * scale
    for kind in ("signal", "clock"):
        lines.append(f"      set_wire_rc -corner $layer_rc_corner -{kind} "
                     f"-resistance {number(resistance)} -capacitance {number(capacitance)}")
    return lines


def render(layers, cuts, scales):
    wire_layers = f"{WIRE_LAYERS[0]} to {WIRE_LAYERS[-1]}"
    lines = [
        "# Wire parasitics at each corner",
        "# Generated by flow/common/layer_rc.py from the kit's OpenRCX rules",
        f"# ({NOMINAL_RULES},",
        f"# {CORNER_RULES.format(rc='min|max')})",
        f"# and {TECH_LEF}.",
        "# Edit the generator and run it again, never this file.",
        "#",
        "# Units are the Liberty's: kohm/um, pF/um and kohm a cut. Resistance is",
        "# the nominal rules' at every corner, as in sign-off's extraction, and via",
        "# resistance is the technology LEF's. Capacitance is that of a wire of the",
        f"# layer's width between the layers below and above it, with a neighbour",
        f"# {NEIGHBOUR_PITCHES} pitches away on each side, scaled by the kit's corner spread:",
    ]
    lines += [f"#   {corner:5} {scales[corner]:.2f} ({rc} RC)" for corner, rc in CORNERS]
    lines += [f"# {name} is given per um of global route guide, {share:.2f} of it routed."
              for name, share in GUIDE_SHARE.items()]
    lines += [
        f"# Wires without a layer take the mean of {wire_layers} per routed um.",
        "",
        "# Match the corners",
        "# A run without CORNERS has one corner, named default, which takes the",
        "# typical values. Any other corner name stops the flow, so that no corner",
        "# is left with the platform's values.",
        "set layer_rc_corners [sta::scenes]",
        'if {$layer_rc_corners eq "default"} {',
        "  set layer_rc_corners {typ default}",
        "} else {",
        "  set layer_rc_pairs {}",
        "  foreach layer_rc_corner $layer_rc_corners {",
        "    if {$layer_rc_corner ni {slow typ fast}} {",
        '      error "layer_rc.tcl: corner $layer_rc_corner has no wire parasitics, expected slow, typ or fast"',
        "    }",
        "    lappend layer_rc_pairs $layer_rc_corner $layer_rc_corner",
        "  }",
        "  set layer_rc_corners $layer_rc_pairs",
        "}",
        "",
        "# Set each corner",
        "foreach {layer_rc_values layer_rc_corner} $layer_rc_corners {",
        "  switch $layer_rc_values {",
    ]
    for corner, _ in CORNERS:
        lines.append(f"    {corner} {{")
        lines += layer_block(layers, cuts, scales[corner])
        lines.append("    }")
    lines += ["  }", "}", "unset -nocomplain layer_rc_corners layer_rc_pairs layer_rc_corner layer_rc_values", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=HERE / "layer_rc.tcl", help="Tcl file to write")
    parser.add_argument("--check", action="store_true", help="fail if the file differs from what the rules give")
    args = parser.parse_args()

    try:
        print("layer_rc: reading the technology LEF and the kit's extraction rules")
        stack, cuts = read_stack(expand(TECH_LEF))
        nominal = expand(NOMINAL_RULES)
        layers = nominal_layers(nominal, stack)
        scales = {"typ": 1.0}
        for corner, rc in CORNERS:
            if rc != "nom":
                scales[corner] = spread(expand(CORNER_RULES.format(rc="nom")), expand(CORNER_RULES.format(rc=rc)))
        text = render(layers, cuts, scales)
    except RulesError as error:
        print(f"layer_rc: {error}", file=sys.stderr)
        return 1

    print(f"{'layer':10} {'ohm/um':>8} {'fF/um':>7}  {'spacing':>7}  {'guides':>6}  table")
    for layer in layers:
        print(f"{layer['name']:10} {layer['resistance'] * 1000:8.4f} {layer['capacitance'] * 1000:7.4f}"
              f"  {layer['spacing']:7.3f}  {GUIDE_SHARE.get(layer['name'], 1.0):6.2f}  {layer['table']}")
    print("corner scales: " + ", ".join(f"{corner} {scale:.2f}" for corner, scale in scales.items()))

    if args.check:
        if not args.out.is_file() or args.out.read_text() != text:
            print(f"layer_rc: {args.out} is not what the rules give; run flow/common/layer_rc.py", file=sys.stderr)
            return 1
        print(f"layer_rc: {args.out} is up to date")
        return 0
    args.out.write_text(text)
    print(f"layer_rc: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
