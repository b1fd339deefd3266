#!/usr/bin/env python3
# Macros of a layout against those of a reference layout: the same instances, masters, places and orientations
import argparse
import re
import sys
from pathlib import Path


def block_masters(lefs):
    names = set()
    for lef in lefs:
        text = Path(lef).read_text()
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                names.add(macro)
    return names


# Components of a DEF as {name: (master, status, x, y, orientation)}, in database units
def components(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        return None, None
    found = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unread component statement in {path}: {' '.join(words)[:80]}")
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if place:
            found[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            found[name] = (master, "UNPLACED", None, None, None)
    return found, int(units.group(1))


def describe(entry, units):
    master, status, x, y, orientation = entry
    if x is None:
        return f"{master} {status}"
    return f"{master} {status} ({x / units:.3f}, {y / units:.3f}) {orientation}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF of the layout under test")
    parser.add_argument("--reference", required=True, help="DEF of the reference layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro master")
    parser.add_argument("--name", default="kvf_bank", help="name in the printed lines")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL macros {args.name}: {text}")
        return 1

    for path in [args.layout, args.reference] + args.lef:
        if not Path(path).is_file():
            return fail(f"no file {path}")
    masters = block_masters(args.lef)
    if not masters:
        return fail(f"no CLASS BLOCK macro in {' '.join(args.lef)}")

    layouts = {}
    for role, path in (("layout", args.layout), ("reference", args.reference)):
        try:
            found, units = components(path)
        except ValueError as error:
            return fail(str(error))
        if found is None:
            return fail(f"no UNITS or COMPONENTS section in {path}")
        layouts[role] = ({name: entry for name, entry in found.items() if entry[0] in masters}, units)
    layout, layout_units = layouts["layout"]
    reference, reference_units = layouts["reference"]
    if layout_units != reference_units:
        return fail(f"database units differ, {layout_units} against {reference_units} a micron")
    if not reference:
        return fail(f"no macro of {', '.join(sorted(masters))} in {args.reference}")

    # Every difference is listed, so that one run shows them all
    differences = 0
    for name in sorted(set(layout) | set(reference)):
        if name not in layout:
            print(f"FAIL macros: {name} missing, reference {describe(reference[name], reference_units)}")
        elif name not in reference:
            print(f"FAIL macros: {name} not in the reference, here {describe(layout[name], layout_units)}")
        elif layout[name] != reference[name]:
            print(f"FAIL macros: {name} {describe(layout[name], layout_units)}, "
                  f"reference {describe(reference[name], reference_units)}")
        else:
            print(f"pass macros: {name} {describe(layout[name], layout_units)}")
            continue
        differences += 1

    if differences:
        return fail(f"{differences} of {len(set(layout) | set(reference))} macros differ from {args.reference}")
    print(f"PASS macros {args.name}: {len(layout)} macros with the same master, place, status and "
          f"orientation as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
