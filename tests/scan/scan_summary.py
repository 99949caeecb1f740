#!/usr/bin/env python3
"""Scan shift verdict"""

import argparse
import json
import re
import sys
from pathlib import Path

RESULT = re.compile(r"scan chain (\d+): length (\d+), delay (-?\d+), (\d+) mismatches, (\d+) unknown, "
                    r"first error at cycle (-?\d+), (PASS|FAIL)$")
FINISHED = re.compile(r"scan: simulation finished, (\d+) of (\d+) chains failed$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the level's run")
    parser.add_argument("--trace-status", type=int, required=True)
    parser.add_argument("--compile-status", type=int)
    parser.add_argument("--simulation-status", type=int)
    args = parser.parse_args()
    out = Path(args.out)
    level_failures = []
    not_run = []

    # Chains found in the netlist
    chains = []
    if args.trace_status != 0 or not (out / "chains.json").exists():
        not_run.append(f"the chain trace did not run to its end (exit {args.trace_status})")
    else:
        trace = json.loads((out / "chains.json").read_text())
        chains = trace["chains"]
        print(f"scan {trace['level']}: netlists {', '.join(trace['netlists'])}")
        print(f"scan {trace['level']}: {trace['flops_in_chains']} of {trace['scan_flops']} scan flops "
              f"in {len(chains)} chains, {trace['cells']} cells, {trace['macros']} SRAM macros as empty stubs")
        if trace["unowned"]:
            level_failures.append(f"{len(trace['unowned'])} scan flops are in no chain, "
                                  f"such as {trace['unowned'][0]}")

    # Results of the simulation
    results = {}
    finished = None
    log = out / "simulation.log"
    if args.compile_status is None:
        not_run.append("the testbench was not compiled, so nothing was simulated")
    elif args.compile_status != 0:
        not_run.append(f"the testbench did not compile (exit {args.compile_status}, see compile.log)")
    elif args.simulation_status is None or not log.exists():
        not_run.append("the simulation did not run")
    else:
        for line in log.read_text().splitlines():
            match = RESULT.match(line)
            if match:
                results[int(match[1])] = match
            match = FINISHED.match(line)
            if match:
                finished = match
        if args.simulation_status == 124:
            not_run.append("the simulation timed out")
        elif args.simulation_status != 0:
            not_run.append(f"the simulation stopped with exit {args.simulation_status}")
        if finished is None:
            not_run.append("the simulation did not report its end")
        elif int(finished[2]) != len(chains):
            level_failures.append(f"the simulation shifted {finished[2]} chains, the trace found {len(chains)}")

    # One line per chain
    failed = 0
    for chain in chains:
        reasons = list(chain["problems"])
        result = results.get(chain["chain"])
        if result is None:
            reasons.append("no simulation result")
        else:
            if int(result[2]) != chain["length"]:
                reasons.append(f"simulated with length {result[2]}")
            if int(result[3]) != chain["length"]:
                reasons.append(f"scan_out follows scan_in by {result[3]} cycles" if int(result[3]) >= 0
                               else "the signature never reached scan_out")
            if int(result[4]) or int(result[5]):
                reasons.append(f"{result[4]} wrong and {result[5]} unknown bits on scan_out, "
                               f"the first in cycle {result[6]}")
            if result[7] != "PASS" and len(reasons) == len(chain["problems"]):
                reasons.append("the simulation failed the chain")
        failed += bool(reasons)
        verdict = "FAIL" if reasons else "PASS"
        clocks = ", ".join(chain["clocks"]) or "no clock"
        print(f"{chain['name']:<32} {chain['length']:>5}  {verdict}  ({clocks})")
        for reason in reasons:
            print(f"    {reason}")
        for note in chain["notes"]:
            print(f"    note: {note}")
    for failure in level_failures + not_run:
        print(f"FAIL {failure}")

    # Exit 1 for a failed check, 2 for a check that could not run
    if failed or level_failures or not_run:
        print("SCAN FAIL")
        return 2 if not_run else 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
