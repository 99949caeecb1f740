#!/usr/bin/env python3
"""Pin order of a block abstract."""

import argparse
import os
import re
import sys

LANE_GROUPS = "core_clk,clk_en,ref,job,rsd,out,tbl,rst_n,scan,test_mode"
SUPPLY_USES = ("POWER", "GROUND")

# Pins must touch their edge, since place_pin puts the lane's pins on the outline.
EDGE_TOLERANCE = 0.005

# Statements that end in a semicolon and carry nothing for the pin order
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "DENSITY"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
                  "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                  "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                  "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                for word in line.replace(";", " ; ").split():
                    self.items.append((word, number))
        self.index = 0

    def next(self):
        if self.index >= len(self.items):
            raise LefError(f"{self.path}: unexpected end of file")
        word, self.line = self.items[self.index]
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        word = self.next()
        if word != name:
            self.fail(f"expected END {name}, found END {word}")

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line}: {message}")

    def done(self):
        return self.index >= len(self.items)


def number(tokens, word):
    try:
        return float(word)
    except ValueError:
        tokens.fail(f"expected a number, found {word}")


def read_port(tokens, shapes):
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word == "CLASS":
            continue
        elif word == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                tokens.fail(f"cannot read RECT {' '.join(words)}")
            x0, y0, x1, y1 = (number(tokens, value) for value in words)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word == "POLYGON":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) < 6 or len(words) % 2 or layer is None:
                tokens.fail(f"cannot read POLYGON {' '.join(words)}")
            xs = [number(tokens, value) for value in words[0::2]]
            ys = [number(tokens, value) for value in words[1::2]]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        else:
            tokens.fail(f"pin geometry {word} is not supported")


def read_pin(tokens, name):
    pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect_end(name)
            return pin
        if word == "PORT":
            read_port(tokens, pin["shapes"])
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = words[0].lower()
        elif word == "USE":
            pin["use"] = words[0].upper()
        elif word not in PIN_STATEMENTS:
            tokens.fail(f"unknown statement {word} in pin {name}")


def skip_obstructions(tokens):
    while tokens.next() != "END":
        tokens.statement()


def read_macro(tokens, name):
    macro = {"name": name, "origin": (0.0, 0.0), "size": None, "pins": []}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect_end(name)
            return macro
        if word == "PIN":
            macro["pins"].append(read_pin(tokens, tokens.next()))
            continue
        if word == "OBS":
            skip_obstructions(tokens)
            continue
        words = tokens.statement()
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"cannot read SIZE {' '.join(words)}")
            macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif word == "ORIGIN":
            macro["origin"] = (number(tokens, words[0]), number(tokens, words[1]))
        elif word not in MACRO_STATEMENTS:
            tokens.fail(f"unknown statement {word} in macro {name}")


def read_lef(path, wanted):
    tokens = Tokens(path)
    found = None
    while not tokens.done():
        word = tokens.next()
        if word == "MACRO":
            macro = read_macro(tokens, tokens.next())
            if macro["name"] == wanted:
                found = macro
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.next() != "END":
                tokens.statement()
            tokens.expect_end(word)
        elif word == "END":
            tokens.expect_end("LIBRARY")
        elif word in TOP_STATEMENTS:
            tokens.statement()
        else:
            tokens.fail(f"unknown statement {word}")
    if found is None:
        raise LefError(f"{path}: no macro {wanted}")
    if found["size"] is None:
        raise LefError(f"{path}: macro {wanted} has no SIZE")
    return found


def group_of(name, groups):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in groups:
        return base
    prefix = base.split("_", 1)[0]
    if "_" in base and prefix in groups:
        return prefix
    return None


def side_of(box, width, height):
    _, x0, y0, x1, y1 = box
    if x0 < -EDGE_TOLERANCE or y0 < -EDGE_TOLERANCE or x1 > width + EDGE_TOLERANCE or y1 > height + EDGE_TOLERANCE:
        return None, "lies partly outside the outline"
    touched = [side for side, touches in (
        ("south", y0 <= EDGE_TOLERANCE), ("north", y1 >= height - EDGE_TOLERANCE),
        ("west", x0 <= EDGE_TOLERANCE), ("east", x1 >= width - EDGE_TOLERANCE)) if touches]
    if not touched:
        return None, "touches no edge of the outline"
    if len(touched) > 1:
        return None, f"touches the {' and '.join(touched)} edges"
    return touched[0], ""


# Clockwise from the south-east corner
def edge_position(side, x, y):
    return {"south": (0, -x), "west": (1, y), "north": (2, x), "east": (3, -y)}[side]


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a block from its LEF abstract.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="dmc_lane")
    parser.add_argument("--groups", default=LANE_GROUPS, help="port groups, comma separated")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    groups = [group for group in arguments.groups.split(",") if group]

    # Read the abstract
    print(f"pin order: reading {arguments.macro} from {arguments.lef}")
    try:
        macro = read_lef(arguments.lef, arguments.macro)
    except (LefError, OSError) as error:
        print(f"pin order: FAIL {error}")
        return 1
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    print(f"pin order: outline {width:.2f} x {height:.2f} um, {len(macro['pins'])} pins")

    # Assign each signal pin a side and a group
    rows = []
    supplies = []
    problems = []
    for pin in macro["pins"]:
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin)
            continue
        name = pin["name"]
        if not pin["shapes"]:
            problems.append(f"{name}: has no shape")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        box = ("/".join(layers),
               min(shape[1] for shape in pin["shapes"]) + origin_x,
               min(shape[2] for shape in pin["shapes"]) + origin_y,
               max(shape[3] for shape in pin["shapes"]) + origin_x,
               max(shape[4] for shape in pin["shapes"]) + origin_y)
        side, reason = side_of(box, width, height)
        group = group_of(name, groups)
        x = (box[1] + box[3]) / 2
        y = (box[2] + box[4]) / 2
        if side is None:
            problems.append(f"{name}: {reason} (centre {x:.3f}, {y:.3f} um), so it has no side")
        if group is None:
            problems.append(f"{name}: belongs to none of the port groups {', '.join(groups)}")
        if side and group:
            rows.append({"group": group, "name": name, "direction": pin["direction"], "side": side,
                         "layer": box[0], "x": x, "y": y, "key": edge_position(side, x, y)})
    if not rows and not problems:
        problems.append(f"{arguments.macro} has no signal pins")
    if problems:
        for problem in problems:
            print(f"pin order: FAIL {problem}")
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"pin order: FAIL, {len(problems)} problems, {arguments.out} not written")
        return 1

    # Number the pins along the edges, then list them group by group
    rows.sort(key=lambda row: row["key"])
    for index, row in enumerate(rows, 1):
        row["index"] = index
    first = {}
    for row in rows:
        first.setdefault(row["group"], row["index"])
    rows.sort(key=lambda row: (first[row["group"]], row["index"]))

    # Report each group's place
    for group in sorted(first, key=first.get):
        members = [row for row in rows if row["group"] == group]
        sides = sorted({row["side"] for row in members})
        indexes = [row["index"] for row in members]
        runs = 1 + sum(1 for a, b in zip(indexes, indexes[1:]) if b != a + 1)
        along = [row["x"] if row["side"] in ("south", "north") else row["y"] for row in members]
        print(f"pin order: {group:9s} {len(members):4d} {'pin ' if len(members) == 1 else 'pins'} on {'/'.join(sides)}, "
              f"{along[0]:.2f} to {along[-1]:.2f} um" + (f", split into {runs} runs" if runs > 1 else ""))

    # Write the file, replacing the old one only when complete
    supply_text = ", ".join(f"{pin['name']} ({'/'.join(sorted({shape[0] for shape in pin['shapes']}))})"
                            for pin in supplies) or "none"
    lines = [
        f"# {arguments.macro} pin order, generated by scripts/handoff/pin_order.py "
        f"from {os.path.basename(arguments.lef)}",
        f"# Outline {width:.2f} x {height:.2f} um, lower-left corner at (0, 0); "
        f"x_um and y_um are pin centres in the block's own coordinates.",
        "# The order column counts clockwise from the south-east corner: south edge east to west, west edge",
        "# south to north, north edge west to east, east edge north to south. Rows are grouped by port group.",
        f"# Supply pins, not listed: {supply_text}",
        "group,pin,direction,side,layer,x_um,y_um,order",
    ]
    for row in rows:
        lines.append(f"{row['group']},{row['name']},{row['direction']},{row['side']},{row['layer']},"
                     f"{row['x']:.3f},{row['y']:.3f},{row['index']}")
    temporary = arguments.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, arguments.out)
    print(f"pin order: {len(rows)} pins in {len(first)} groups written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
