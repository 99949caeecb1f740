#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import re
import sys


def read_groups(text):
    """Return the Liberty text as nested (kind, argument, attributes, children) groups."""
    tokens = re.finditer(r'\s*(?:(/\*.*?\*/)|(\\\n)|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|'
                         r'([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*)\s*;|'
                         r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;)', text, re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    for token in tokens:
        if token.start() != position and text[position:token.start()].strip():
            raise SystemExit(f"cell_models: unparsed Liberty text near offset {position}")
        position = token.end()
        if token.group(1) or token.group(2):
            continue
        if token.group(3):
            group = (token.group(3), token.group(4).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0).strip() == "}":
            stack.pop()
        elif token.group(5):
            stack[-1][2][token.group(5)] = token.group(6).strip().strip('"')
    if len(stack) != 1:
        raise SystemExit("cell_models: unbalanced braces in the Liberty file")
    return root


# Boolean expressions
class Expression:
    def __init__(self, text, cell):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise SystemExit(f"cell_models: {cell}: cannot read the expression {text!r}")
        self.cell = cell
        self.text = text
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise SystemExit(f"cell_models: {self.cell}: trailing text in {self.text!r}")
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.parse_not()
        result = self.parse_atom()
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result

    def parse_atom(self):
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise SystemExit(f"cell_models: {self.cell}: unbalanced parentheses in {self.text!r}")
            return "(" + result + ")"
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise SystemExit(f"cell_models: {self.cell}: unexpected {token!r} in {self.text!r}")
        return token


def verilog(text, cell):
    return Expression(text, cell).parse()


def edge_of(text, cell):
    """Return the event and the asserted condition of a clear or preset pin."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*('?)\s*", text)
    if not match:
        raise SystemExit(f"cell_models: {cell}: asynchronous pin {text!r} is not a single pin")
    low = bool(match.group(1)) != bool(match.group(3))
    pin = match.group(2)
    return ("negedge " if low else "posedge ") + pin, ("~" if low else "") + pin


def model(cell):
    name, attributes, children = cell[1], cell[2], cell[3]
    pins = [child for child in children if child[0] == "pin"]
    inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    lines = [f"module {name} ({', '.join([pin[1] for pin in outputs] + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin[1]};" for pin in outputs]

    # Storage
    for child in children:
        if child[0] == "ff":
            state, inverted = [part.strip() for part in child[1].split(",")]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverted} = ~{state};")
            clock = verilog(child[2]["clocked_on"], name)
            if not re.fullmatch(r"[A-Za-z_]\w*", clock):
                raise SystemExit(f"cell_models: {name}: clock {clock!r} is not a single pin")
            events = [f"posedge {clock}"]
            branches = []
            if "clear" in child[2] and "preset" in child[2]:
                raise SystemExit(f"cell_models: {name}: flip-flops with clear and preset are not modelled")
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in child[2]:
                    event, condition = edge_of(child[2][key], name)
                    events.append(event)
                    branches.append(f"if ({condition}) {state} <= {value}; else ")
            next_state = verilog(child[2]["next_state"], name)
            lines.append(f"  always @({' or '.join(events)}) {''.join(branches)}{state} <= {next_state};")
        elif child[0] == "latch":
            state, inverted = [part.strip() for part in child[1].split(",")]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverted} = ~{state};")
            branches = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in child[2]:
                    branches.append(f"if ({verilog(child[2][key], name)}) {state} = {value}; else ")
            enable = verilog(child[2]["enable"], name)
            data = verilog(child[2]["data_in"], name)
            lines.append(f"  always_latch {''.join(branches)}if ({enable}) {state} = {data};")

    # Integrated clock gates
    # Model the gate as a latch that is open while CLK is low, followed by an
    # AND, as the cell's table gives. The test pin joins the enable only on the
    # precontrol style.
    style = attributes.get("clock_gating_integrated_cell")
    if style:
        pin_of = {key: pin[1] for pin in pins for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                           "clock_gate_test_pin", "clock_gate_out_pin")
                  if pin[2].get(key) == "true"}
        if style not in ("latch_posedge", "latch_posedge_precontrol"):
            raise SystemExit(f"cell_models: {name}: clock gate style {style} is not modelled")
        enable = pin_of["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in pin_of:
            enable += " | " + pin_of["clock_gate_test_pin"]
        clock = pin_of["clock_gate_clock_pin"]
        lines.append("  reg enable_latched;")
        lines.append(f"  always_latch if (!{clock}) enable_latched = {enable};")
        lines.append(f"  assign {pin_of['clock_gate_out_pin']} = {clock} & enable_latched;")

    # Outputs
    for pin in outputs:
        if "three_state" in pin[2]:
            raise SystemExit(f"cell_models: {name}: three-state outputs are not modelled")
        if pin[2].get("clock_gate_out_pin") == "true":
            continue
        if "function" not in pin[2]:
            raise SystemExit(f"cell_models: {name}: output {pin[1]} has no function")
        lines.append(f"  assign {pin[1]} = {verilog(pin[2]['function'], name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+", help="Verilog files whose kit cells are modelled")
    arguments = parser.parse_args()

    # Collect the cells in use
    used = set()
    for path in arguments.sources:
        with open(path) as source:
            used |= set(re.findall(r"^\s*(sg13g2_\w+)\s", source.read(), re.M))
    print(f"cell_models: {len(used)} kit cells used in {len(arguments.sources)} files")

    # Read the library
    with open(arguments.liberty) as liberty:
        library = read_groups(liberty.read())[3]
    cells = {cell[1]: cell for group in library for cell in group[3] if cell[0] == "cell"}
    missing = sorted(used - set(cells))
    if missing:
        raise SystemExit(f"cell_models: not in {arguments.liberty}: {' '.join(missing)}")

    # Write the models
    with open(arguments.out, "w") as out:
        out.write(f"// Generated by tests/power/cell_models.py from {arguments.liberty.split('/')[-1]}\n")
        out.write("`timescale 1ns / 1ps\n\n")
        for name in sorted(used):
            out.write(model(cells[name]) + "\n\n")
    print(f"cell_models: wrote {len(used)} models to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
