#!/usr/bin/env python3
# Pin map of the top from its routed DEF, as a reStructuredText document: groups, buses, supply straps, every pin
import argparse
import hashlib
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

# Port groups of the top, by name, in the order the documents use
GROUPS = [
    ("gather", re.compile(r"^gth_")),
    ("placement", re.compile(r"^plc_")),
    ("atomic", re.compile(r"^atm_")),
    ("miss", re.compile(r"^miss_")),
    ("fill", re.compile(r"^fill_")),
    ("AHB-Lite", re.compile(r"^ahb_")),
    ("clocks and resets", re.compile(r"^(core_clk|fabric_clk|core_rst_n|fabric_rst_n)$")),
    ("test", re.compile(r"^(scan_en|test_mode|scan_in|scan_out)")),
]


class Unreadable(Exception):
    pass


def read_pins(path):
    die = None
    units = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not in_pins:
                if line.startswith("DESIGN ") and words[1] != "kvf_top":
                    raise Unreadable(f"the DEF is of {words[1]}, and the groups are the top's")
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers[:4]
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if words[:1] == ["-"]:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": [], "at": None}
                pins.append(pin)
            if pin is None:
                continue
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
            if "LAYER" in words:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                pin["rects"].append((words[words.index("LAYER") + 1], numbers[:4]))
            for key in ("FIXED", "PLACED"):
                if key in words:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    orientation = words[words.index(")") + 1]
                    if orientation != "N":
                        raise Unreadable(f"pin {pin['name']} is placed {orientation}, and only N is read")
                    pin["at"] = numbers[:2]
    if units is None or die is None:
        raise Unreadable("no UNITS or DIEAREA before the pins")
    if not in_pins or not pins:
        raise Unreadable("no PINS section")
    for pin in pins:
        if pin["at"] is None or not pin["rects"] or pin["direction"] is None:
            raise Unreadable(f"pin {pin['name']} has no placement, shape or direction")
    return units, die, pins


def shapes(pin, units):
    x, y = pin["at"]
    return [(layer, [(x + rect[0]) / units, (y + rect[1]) / units, (x + rect[2]) / units, (y + rect[3]) / units])
            for layer, rect in pin["rects"]]


def edge(box, width, height):
    sides = [("south", box[1] <= 0), ("north", box[3] >= height), ("west", box[0] <= 0), ("east", box[2] >= width)]
    found = [side for side, touches in sides if touches]
    if len(found) != 1:
        raise Unreadable(f"a pin shape at {box} touches {len(found)} edges")
    return found[0]


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.search(name):
            return group
    raise Unreadable(f"pin {name} is in no group")


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--run", required=True, help="the run that made the DEF, as the documents name it")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
        width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        signals = []
        supplies = defaultdict(list)
        for pin in pins:
            placed = shapes(pin, units)
            if pin["use"] in ("POWER", "GROUND"):
                for layer, box in placed:
                    if box[1] <= 0 and box[3] >= height:
                        supplies[(pin["name"], layer)].append((box[0] + box[2]) / 2)
                continue
            if len(placed) != 1:
                raise Unreadable(f"pin {pin['name']} has {len(placed)} shapes")
            layer, box = placed[0]
            signals.append({"name": pin["name"], "direction": pin["direction"].lower(), "layer": layer,
                            "edge": edge(box, width, height), "x": (box[0] + box[2]) / 2,
                            "y": (box[1] + box[3]) / 2, "group": group_of(pin["name"])})
        if not supplies:
            raise Unreadable("no supply pin spans the die")
    except (OSError, Unreadable) as error:
        print(f"FAIL pin map {args.def_file}: {error}")
        return 1

    sha = hashlib.sha256(args.def_file.read_bytes()).hexdigest()[:12]
    title = "Ashford-KVF pin map"
    lines = ["=" * len(title), title, "=" * len(title), "",
             ".. Generated by scripts/pin_map.py (make pin-map) from the routed DEF of kvf_top,",
             f"   run {args.run}, DEF sha256 {sha}. Do not edit: generate it again.", "",
             *textwrap.wrap(f"Generated by ``scripts/pin_map.py`` from the routed DEF of ``kvf_top`` (run {args.run}). "
                            f"The die is {width:.3f} x {height:.3f} um with its origin at the south-west corner, "
                            "and positions are the centres of the pin shapes in um. Both revisions have these "
                            "pins.", 100), ""]

    # Groups
    lines += ["Groups", "======", ""]
    rows = []
    for group, _ in GROUPS:
        members = [pin for pin in signals if pin["group"] == group]
        if not members:
            continue
        edges = sorted({pin["edge"] for pin in members})
        layers = sorted({pin["layer"] for pin in members})
        xs = [pin["x"] for pin in members]
        rows.append([group, len(members), ", ".join(edges), ", ".join(layers), f"{min(xs):.3f}", f"{max(xs):.3f}"])
    rows.append(["all signals", len(signals), "", "", "", ""])
    lines += table(["group", "pins", "edge", "layer", "x from", "x to"], rows)

    # Buses
    lines += ["Buses", "=====", "", "A bus's x runs from its bit 0 to its highest bit.", ""]
    buses = defaultdict(list)
    for pin in signals:
        buses[split_name(pin["name"])[0]].append(pin)
    rows = []
    for bus in sorted(buses, key=lambda name: (buses[name][0]["edge"] != "south", min(pin["x"] for pin in buses[name]))):
        members = sorted(buses[bus], key=lambda pin: split_name(pin["name"])[1] or 0)
        bits = [split_name(pin["name"])[1] for pin in members]
        name = bus if bits[0] is None else f"{bus}[{max(bits)}:{min(bits)}]"
        rows.append([f"``{name}``", len(members), members[0]["direction"], members[0]["edge"], members[0]["layer"],
                     f"{members[0]['x']:.3f}", f"{members[-1]['x']:.3f}"])
    lines += table(["bus", "pins", "direction", "edge", "layer", "x of bit 0", "x of last bit"], rows)

    # Supply straps
    lines += ["Supply pins", "===========", "",
              "Each supply pin is a set of straps across the whole die, given by its centre lines.", ""]
    rows = []
    for (net, layer), centres in sorted(supplies.items()):
        centres = sorted(set(round(x, 3) for x in centres))
        steps = sorted(set(round(b - a, 3) for a, b in zip(centres, centres[1:])))
        pitch = ", ".join(f"{step:.3f}" for step in steps) if steps else "one strap"
        rows.append([net, layer, len(centres), f"{centres[0]:.3f}", f"{centres[-1]:.3f}", pitch])
    lines += table(["net", "layer", "straps", "first x", "last x", "pitch"], rows)

    # Every pin
    lines += ["Every pin", "=========", ""]
    rows = [[f"``{pin['name']}``", pin["direction"], pin["edge"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"]
            for pin in sorted(signals, key=lambda pin: (pin["edge"], pin["x"]))]
    lines += table(["pin", "direction", "edge", "layer", "x", "y"], rows)

    args.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"pin map kvf_top: {len(signals)} signal pins in {len(buses)} buses, "
          f"{sum(len(set(c)) for c in supplies.values())} supply straps, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
