#!/usr/bin/env python3
"""Commit and content of the RTL to be synthesized"""

import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from table import rtl_hash  # noqa: E402


def main():
    files = sys.argv[1:]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changed = subprocess.run(["git", "diff", "--name-only", "HEAD", "--", *files], capture_output=True, text=True,
                             check=True)
    untracked = subprocess.run(["git", "ls-files", "--others", "--exclude-standard", "--", *files],
                               capture_output=True, text=True, check=True)
    names = sorted(set(changed.stdout.split() + untracked.stdout.split()))
    print(f"commit {commit.stdout.strip()}")
    print(f"changed {' '.join(names) if names else 'none'}")
    print(f"hash {rtl_hash(files)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
