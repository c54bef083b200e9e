#!/usr/bin/env python3
"""Programmable-blend loop bound from the bench's logs."""

import argparse
import re
import sys

# The bench counts a loop from the STORE's cycle to the first beat's, one
# less than the cycles it spans, so the 15-cycle bound is a count of 14.
LIMIT = 14

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+")
arguments = parser.parse_args()

loops = []
for path in arguments.logs:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL loop_bound: {path} cannot be read ({error.strerror})")
        sys.exit(1)
    for match in re.finditer(r"^FIGURE blend_loop_max (\S+)$", text, re.MULTILINE):
        try:
            loops.append((int(match.group(1)), path))
        except ValueError:
            print(f"FAIL loop_bound: {path} gives '{match.group(1)}', not a cycle count")
            sys.exit(1)

if not loops:
    print(f"FAIL loop_bound: no FIGURE blend_loop_max line in {', '.join(arguments.logs)}")
    sys.exit(1)

worst, source = max(loops)
passed = worst <= LIMIT
print(f"{'PASS' if passed else 'FAIL'} loop_bound: worst programmable-blend loop counted {worst} "
      f"({source}), limit {LIMIT}")
sys.exit(0 if passed else 1)
