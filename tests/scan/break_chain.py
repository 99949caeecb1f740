#!/usr/bin/env python3
"""Cut a scan chain in a copy of a lane netlist"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="lane netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True, help="netlist with the cut chain")
    args = parser.parse_args()

    # Find the chain's middle flop
    module = trace_chains.read_verilog(args.netlist)["dmc_lane"]
    level = trace_chains.Level(module, trace_chains.read_cell_pins(args.cells), {})
    chain = trace_chains.trace_chain(level, args.chain, {})
    if chain["problems"] or not chain["steps"]:
        print(f"break: FAIL chain {args.chain} is not whole before the cut: {chain['problems']}")
        return 2
    place = len(chain["steps"]) // 2
    victim = chain["steps"][place]["name"]

    # Tie its SCD high
    text = Path(args.netlist).read_text()
    escaped = "\\" + victim + " " if re.search(r"[^A-Za-z0-9_$]", victim) else victim
    instance = re.search(r"\s" + re.escape(escaped) + r"\s*\((.*?)\);", text, flags=re.S)
    if instance is None:
        print(f"break: FAIL instance {victim} not found in {args.netlist}")
        return 2
    connections, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b1)", instance[1])
    if count != 1:
        print(f"break: FAIL {victim} has {count} SCD connections")
        return 2
    Path(args.out).write_text(text[:instance.start(1)] + connections + text[instance.end(1):])
    print(f"break: SCD of {victim}, flop {place + 1} of {len(chain['steps'])} in chain {args.chain}, "
          f"tied to 1'b1 in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
