#!/usr/bin/env python3
# Moves the component u_slot_rf1.u_rf of a DEF 54 database units east
import re
import sys

good, bad = sys.argv[1:3]
moved = 0


def shift(match):
    return f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"


with open(good) as source, open(bad, "w") as target:
    for line in source:
        line, count = re.subn(r"^(\s*-\s+u_slot_rf1\.u_rf\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                              shift, line)
        moved += count
        target.write(line)
if moved != 1:
    sys.exit(f"{moved} placements of u_slot_rf1.u_rf in {good}")
print("u_slot_rf1.u_rf moved 54 units east")
