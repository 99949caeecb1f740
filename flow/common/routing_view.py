#!/usr/bin/env python3
# Routing copy of a macro LEF

import re
import sys


def main(argv):
    if len(argv) < 4:
        sys.exit("usage: routing_view.py SOURCE_LEF OUTPUT_LEF LAYER [LAYER ...]")
    source, output, layers = argv[1], argv[2], set(argv[3:])

    # Drop the named layers' obstructions
    kept = []
    in_obs = False
    dropping = False
    dropped = 0
    seen = set()
    for line in open(source):
        if re.match(r"^\s*OBS\s*$", line):
            in_obs = True
        elif in_obs and re.match(r"^\s*END\s*$", line):
            in_obs = False
            dropping = False
        elif in_obs:
            # An obstruction layer may carry its own spacing, as the SRAMs'
            # Metal4 does (0.21 um, the layer's own minimum).
            m = re.match(r"^\s*LAYER\s+(\S+)(\s+SPACING\s+\S+)?\s*;", line)
            if m:
                dropping = m.group(1) in layers
                if dropping:
                    seen.add(m.group(1))
                    continue
            elif dropping:
                if not re.match(r"^\s*RECT\s", line):
                    sys.exit(f"routing_view: unparsed obstruction line in {source}: {line.strip()}")
                dropped += 1
                continue
        kept.append(line)

    # Refuse a layer that the macro does not obstruct
    missing = layers - seen
    if missing:
        sys.exit(f"routing_view: {source} has no obstruction on {', '.join(sorted(missing))}")

    # Write the copy
    with open(output, "w") as out:
        out.write("# Routing copy written by flow/common/routing_view.py from " + source + "\n")
        out.writelines(kept)
    print(f"routing_view: {output}: {dropped} obstructions on {', '.join(sorted(layers))} left to the top")


if __name__ == "__main__":
    main(sys.argv)
