#!/usr/bin/env python3
# Share of SLVT cells among a level's standard cells, from its DEF or netlist
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Fill, decap and tap cells carry no logic and are left out of the count
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def masters(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            return None
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="percent")
    args = parser.parse_args()

    if not Path(args.layout).is_file():
        print(f"FAIL slvt {args.level}: no file {args.layout}")
        return 1
    found = masters(args.layout)
    if found is None:
        print(f"FAIL slvt {args.level}: no COMPONENTS section in {args.layout}")
        return 1

    flavours = Counter()
    physical = 0
    for master in found:
        match = FLAVOUR.match(master)
        if not match:
            continue
        if PHYSICAL_ONLY.match(match.group(1)):
            physical += 1
        else:
            flavours[match.group(2)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL slvt {args.level}: no standard cells read from {args.layout}")
        return 1

    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt {args.level}: {share:.1f}% SLVT ({flavours['SL']} of {cells} standard cells; "
          f"LVT {flavours['L']}, RVT {flavours['R']}; {physical} fill, decap and tap cells left out), "
          f"limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
