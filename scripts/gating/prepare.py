#!/usr/bin/env python3
"""Simulation copies of the synthesized netlists"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="synthesized top with the lane as a black box")
    parser.add_argument("--lane", required=True, help="synthesized lane")
    parser.add_argument("--out", required=True, help="folder of the copies")
    arguments = parser.parse_args()

    # Drop the attributes, which the netlist reader does not take
    texts = {}
    for name, path in (("iringa_dmc", arguments.top), ("dmc_lane", arguments.lane)):
        with open(path) as netlist:
            texts[name] = re.sub(r"\(\*.*?\*\)", "", netlist.read(), flags=re.S)

    # Drop the lane parameter, checked against the slices that the lane was synthesized with
    # The synthesized lane has no parameters left, so Verilator would refuse the override.
    slices = len(re.findall(r"^module \\dmc_mult_slice\$", texts["dmc_lane"], re.M))
    values = [int(value, 2) for value in re.findall(r"\.MULTIPLIERS\(32'b([01]+)\)", texts["iringa_dmc"])]
    if len(values) != 4 or set(values) != {slices}:
        raise SystemExit(f"prepare: the top sets MULTIPLIERS to {values}, the lane netlist has {slices} slices")
    texts["iringa_dmc"] = re.sub(r"dmc_lane\s*#\(\s*\.MULTIPLIERS\(32'b[01]+\)\s*\)", "dmc_lane",
                                 texts["iringa_dmc"])

    for name, text in texts.items():
        with open(f"{arguments.out}/{name}.v", "w") as out:
            out.write(text)
    print(f"prepare: copies of both netlists in {arguments.out}, MULTIPLIERS {slices}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
