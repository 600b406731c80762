#!/usr/bin/env python3
"""Run a check on a bad case and pass only if it fails with exit status 1.

A pass (0) or a check that could not run (any other status) both count as errors.
"""

import subprocess
import sys


def main():
    if len(sys.argv) < 2:
        print("usage: expect_failure.py COMMAND [ARGUMENTS...]", file=sys.stderr)
        return 2
    result = subprocess.run(sys.argv[1:])
    if result.returncode == 1:
        print("expected failure seen")
        return 0
    print(f"error: expected exit status 1, got {result.returncode}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
