#!/usr/bin/env python3
# Moves the first hold buffer of a DEF one site (54 nm) east
import re
import sys

good, bad = sys.argv[1:3]
moved = None
with open(good) as source, open(bad, "w") as target:
    for line in source:
        if moved is None:
            match = re.match(r"^(\s*-\s+(hold\d+)\s+\S+\s+.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", line)
            if match:
                moved = match.group(2)
                line = f"{match.group(1)}{int(match.group(3)) + 54}{match.group(4)}\n"
        target.write(line)
if moved is None:
    sys.exit(f"no placed hold buffer in {good}")
print(f"{moved} moved one site east")
