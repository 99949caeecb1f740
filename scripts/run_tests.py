#!/usr/bin/env python3
"""Landing tests"""

import subprocess
import sys
import time

STEPS = [
    ("model", "python3 -m pytest -q model/test_model.py"),
    ("lock", "signoff lock"),
    ("top function", "signoff run signoff/iringa_dmc.toml --only lock,design,bench,coverage,mutants"),
    ("lane function", "signoff run signoff/dmc_lane.toml --only lock,design"),
    ("four-state reset", "make fourstate"),
    ("wire RC", "make layer-rc-check rc-correlation-test"),
    ("antenna check", "make antenna-bad"),
    ("lane placement", "make lane-gpl"),
    ("lane checks", "make lane-check"),
    ("lane early", "make lane-early"),
    ("lane early views", "make lane-early-views"),
    ("top synthesis", "make top-synth TOP_LANE_VIEWS=$PWD/build/lane/views_early"),
    ("top early", "make top-early TOP_LANE_VIEWS=$PWD/build/lane/views_early"),
]


def main():
    only = sys.argv[1:]
    passed = failed = 0
    for name, command in STEPS:
        if only and name not in only:
            continue
        print(f"== {name}: {command}", flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"== {name}: pass ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"== {name}: FAIL, exit {result.returncode} ({seconds:.0f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
