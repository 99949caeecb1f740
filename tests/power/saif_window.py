#!/usr/bin/env python3
"""Window activity from two SAIF files"""

import argparse
import re
import sys

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
HEADER = re.compile(r'^\((SAIFVERSION "[^"]*"|DIRECTION "[^"]*"|PROGRAM_NAME "[^"]*"|DIVIDER / |TIMESCALE 1ps)\)$')


def read_saif(path):
    """Return the duration and a map of net path to (T0, T1, TC) from a Verilator SAIF file."""
    nets = {}
    stack = []
    duration = None
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            if line.startswith("//") or not line.strip():
                continue
            match = NET.match(line)
            if match:
                name, t0, t1, tz, tx, tb, tc = match.groups()
                if int(tz) or int(tx) or int(tb):
                    raise SystemExit(f"saif_window: {path}:{number}: Z or X time on {name}")
                scope = [entry for entry in stack if entry not in ("SAIFILE", "NET")][1:]
                nets[tuple(scope + [name])] = (int(t0), int(t1), int(tc))
                continue
            match = INSTANCE.match(line)
            if match:
                stack.append(match.group(1))
                continue
            match = re.match(r"^\s*\(DURATION (\d+)\)\s*$", line)
            if match:
                duration = int(match.group(1))
                continue
            if line.strip() in ("(SAIFILE", "(NET"):
                stack.append(line.strip()[1:])
                continue
            if line.strip() == ")" and stack:
                stack.pop()
                continue
            if HEADER.match(line):
                continue
            raise SystemExit(f"saif_window: {path}:{number}: unparsed line: {line.rstrip()}")
    if duration is None or stack:
        raise SystemExit(f"saif_window: {path}: incomplete file")
    return duration, nets


def sta_name(name):
    """Return a Verilator SAIF name in the form that OpenSTA matches."""
    # Verilator escapes the brackets of a bus bit and writes escaped
    # identifiers raw. OpenSTA expects the opposite.
    if "\\" in name:
        return name.replace("\\", "")
    return re.sub(r"([\[\]/])", r"\\\1", name)


def write_window(path, start, duration, nets, scope):
    """Write one line a net below the scope: its path as OpenSTA names it, T1 and TC."""
    with open(path, "w") as out:
        out.write(f"start_ps {start}\nduration_ps {duration}\n")
        for key, (t0, t1, tc) in sorted(nets.items()):
            if list(key[: len(scope)]) != scope:
                continue
            out.write("/".join(sta_name(part) for part in key[len(scope):]) + f" {t1} {tc}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="SAIF from time zero to the window start")
    parser.add_argument("--end", required=True, help="SAIF from time zero to the window end")
    parser.add_argument("--scope", default="power_tb/bench/dut", help="instance path of the design")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both files
    start_duration, start_nets = read_saif(arguments.start)
    end_duration, end_nets = read_saif(arguments.end)
    print(f"saif_window: {len(end_nets)} nets, window {start_duration / 1000:.3f} to {end_duration / 1000:.3f} ns")
    if set(start_nets) != set(end_nets):
        raise SystemExit("saif_window: the two files do not trace the same nets")
    if end_duration <= start_duration:
        raise SystemExit("saif_window: the window is empty")

    # Subtract the lead-in
    duration = end_duration - start_duration
    window = {}
    for key, (t0, t1, tc) in end_nets.items():
        before = start_nets[key]
        difference = (t0 - before[0], t1 - before[1], tc - before[2])
        if min(difference) < 0 or difference[0] + difference[1] != duration:
            raise SystemExit(f"saif_window: inconsistent counts on {'/'.join(key)}")
        window[key] = difference

    # Write the window
    write_window(arguments.out, start_duration, duration, window, arguments.scope.split("/"))
    print(f"saif_window: wrote {arguments.out}, {duration / 1000:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
