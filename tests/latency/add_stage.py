#!/usr/bin/env python3
"""Extra register stage for a netlist copy"""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
RESULT = re.compile(r"accumulator/out_row\[(\d)\]\.row_data\[(\d+)\]\$")
REFERENCE_PORTS = ("ref_valid", "ref_addr", "ref_data")
REGISTER_CELL = "sg13g2_dfrbpq_1"


def connection(text, pin):
    """Find the expression connected to a pin, as a span and a list of bits, most significant first."""
    match = re.search(r"\." + pin + r"\s*\(", text)
    if not match:
        return None
    start = match.end()
    depth = 1
    position = start
    while depth:
        character = text[position]
        if character == "\\":
            position = text.index(" ", position)
        elif character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        position += 1
    expression = text[start:position - 1].strip()
    if expression.startswith("{"):
        bits = [item.strip() for item in expression[1:-1].split(",")]
    else:
        bits = [expression]
    return (start, position - 1), bits


def register(name, data, output):
    data = data if data.endswith(" ") or not data.startswith("\\") else data + " "
    return f" {REGISTER_CELL} {name} (.CLK(core_clk),\n    .D({data}),\n    .Q({output}),\n    .RESET_B(1'b1));\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("place", choices=("reference", "arithmetic"),
                        help="reference: the top's ref_ ports of every lane; arithmetic: the lane's result register inputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Collect the edits
    edits = []
    wires = []
    registers = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        body_start = match.start(3)
        if arguments.place == "reference" and cell == "dmc_lane":
            lane = re.sub(r"\W", "_", name.strip("\\ "))
            for port in REFERENCE_PORTS:
                found = connection(body, port)
                if found is None:
                    print(f"add stage: ERROR {name} has no {port} connection", flush=True)
                    return 1
                (start, end), bits = found
                outputs = []
                for index, bit in enumerate(bits):
                    output = f"latency_extra_{lane}_{port}_{len(bits) - 1 - index}"
                    wires.append(output)
                    registers.append(register(f"latency_extra_reg_{lane}_{port}_{len(bits) - 1 - index}", bit, output))
                    outputs.append(output)
                replacement = "{" + ", ".join(outputs) + "}" if len(outputs) > 1 else outputs[0]
                edits.append((body_start + start, body_start + end, replacement))
        elif arguments.place == "arithmetic" and RESULT.search(name) and ".D(" in body and ".Q(" in body:
            half, bit = RESULT.search(name).groups()
            (start, end), bits = connection(body, "D")
            output = f"latency_extra_result_{half}_{bit}"
            wires.append(output)
            registers.append(register(f"latency_extra_reg_result_{half}_{bit}", bits[0], output))
            edits.append((body_start + start, body_start + end, output))

    if not edits:
        print(f"add stage: ERROR nothing to edit for {arguments.place} in {arguments.netlist}", flush=True)
        return 1

    # Apply them from the end, then declare the new nets ahead of the first instance
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    first = INSTANCE.search(text, text.index(";", text.index("module")) + 1)
    declarations = "".join(f" wire {wire};\n" for wire in wires)
    text = text[:first.start()] + "\n" + declarations + text[first.start():]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(registers) + text[end:]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"add stage: {len(registers)} registers added on the {arguments.place} path, written to {arguments.out}",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
