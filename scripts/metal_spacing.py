#!/usr/bin/env python3
"""Gaps between metal shapes that break the kit's spacing rules, over the whole layout.

Reads a GDS with its cells and merges each metal layer (drawn and pin shapes) over the whole
hierarchy. Two measures, on every edge whatever its length, and on every part of the die:

- least: every gap of a layer below its least spacing, in any direction (euclidean). The least
  spacing is the SPACING of the technology LEF's routing layer, or the first entry of its spacing
  table; the kit's rules ask for that much or more between any two edges, so each such gap breaks
  one of them.
- edges (--edge-layers, the 18 nm layers): the kit's spacing rules by the length of the two facing
  edges, as the kit's rule text words them for M1 to M3: 18 nm when both edges are over 36 nm
  (S.1), 25 nm when one is over 36 nm and the other is not (S.2), 27 nm when both are 24 to 36 nm
  (S.3), 31 nm when both are 24 nm or shorter (S.4-5), and 20 nm from corner to corner (S.6). The
  rules give no value for an edge under 24 nm facing one of 24 to 36 nm; it is held to S.3's
  27 nm. Facing edges are measured by projection.

Prints one line for each layer and rule with the first places, writes every gap to a table, and
ends with a PASS or FAIL line. Fails when a named layer is missing from the LEF or the map.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# The kit's GDS layers of the metals; each has drawn (0) and pin (251) shapes
GDS_LAYERS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}
DATATYPES = (0, 251)

# Edge classes in nm: long is over 36, short is 24 or less
LONG_NM, SHORT_NM = 36.0, 24.0
CORNER_NM = 20.0


def lef_spacings(path):
    """{layer: least spacing in um} of the routing layers of a technology LEF"""
    found = {}
    text = Path(path).read_text()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        spacing = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)
        # A spacing table's least entry: its first width row's first column
        table = re.search(r"^\s*SPACINGTABLE\b.*?^\s*WIDTH\s+0(?:\.0*)?\s+([0-9.]+)", body, re.S | re.M)
        if spacing:
            found[name] = float(spacing.group(1))
        elif table:
            found[name] = float(table.group(1))
    return found


def edge_rule(first_nm, second_nm):
    """(rule, spacing in nm) for two facing edges of the given lengths"""
    long_count = (first_nm > LONG_NM) + (second_nm > LONG_NM)
    if long_count == 2:
        return "S.1", 18.0
    if long_count == 1:
        return "S.2", 25.0
    if first_nm <= SHORT_NM and second_nm <= SHORT_NM:
        return "S.4-5", 31.0
    return "S.3", 27.0


def place(pair, dbu):
    """Middle of the gap: of the part where the two edges face each other, for edges along an axis"""
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        if low <= high:
            return (low + high) / 2 * dbu, (first.y1 + second.y1) / 2 * dbu
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        if low <= high:
            return (first.x1 + second.x1) / 2 * dbu, (low + high) / 2 * dbu
    center = pair.bbox().center()
    return center.x * dbu, center.y * dbu


def least_gaps(region, limit_um, dbu):
    pairs = region.space_check(round(limit_um / dbu), False, db.Metrics.Euclidian)
    return [(*place(pair, dbu), pair.distance() * dbu, f"{limit_um * 1000:.0f} nm") for pair in pairs.each()]


def edge_gaps(region, dbu):
    """Gaps that break the length-class rules, as (x, y, gap um, rule)"""
    found = []
    widest = round(31.0e-3 / dbu)
    # Facing edges with some overlap: whole edges, so that their lengths are the drawn ones
    for pair in region.space_check(widest, True, db.Metrics.Projection, None, 1, None).each():
        first, second = pair.first.length() * dbu * 1000, pair.second.length() * dbu * 1000
        rule, spacing = edge_rule(first, second)
        gap = pair.distance() * dbu
        if gap * 1000 < spacing - 1e-6:
            found.append((*place(pair, dbu), gap, f"{rule} {spacing:.0f} nm"))
    # Corner to corner: edges whose projections do not overlap
    corner = round(CORNER_NM * 1e-3 / dbu)
    for pair in region.space_check(corner, False, db.Metrics.Euclidian, None, None, 1).each():
        found.append((*place(pair, dbu), pair.distance() * dbu, f"S.6 {CORNER_NM:.0f} nm"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the layout's top cell")
    parser.add_argument("--lef", required=True, help="technology LEF with each layer's SPACING")
    parser.add_argument("--layers", default="M2", help="layers measured against the least spacing, comma separated")
    parser.add_argument("--edge-layers", default="", help="layers measured against the length-class rules")
    parser.add_argument("--name", default=None, help="name in the printed lines")
    parser.add_argument("--table", default=None, help="table of every gap (layer, x, y, gap, rule)")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--show", type=int, default=20, help="places printed for each layer and measure")
    args = parser.parse_args()
    name = args.name or args.top

    def fail(text):
        print(f"FAIL spacing {name}: {text}")
        return 1

    if not Path(args.gds).is_file():
        return fail(f"no layout {args.gds}")
    if not Path(args.lef).is_file():
        return fail(f"no technology LEF {args.lef}")
    spacings = lef_spacings(args.lef)
    layers = [layer.strip() for layer in args.layers.split(",") if layer.strip()]
    edge_layers = [layer.strip() for layer in args.edge_layers.split(",") if layer.strip()]
    if not layers and not edge_layers:
        return fail("no layer named")
    for layer in layers + edge_layers:
        if layer not in GDS_LAYERS:
            return fail(f"{layer} has no GDS layer in the kit's map")
        if layer in layers and layer not in spacings:
            return fail(f"the technology LEF gives {layer} no SPACING")

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        return fail(f"no cell {args.top} in {args.gds}")
    top = layout.cell(args.top)
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = max(1, args.threads)

    rows = []
    for layer in dict.fromkeys(layers + edge_layers):
        region = db.Region(top.begin_shapes_rec(layout.layer(GDS_LAYERS[layer], DATATYPES[0])), store)
        for datatype in DATATYPES[1:]:
            region += db.Region(top.begin_shapes_rec(layout.layer(GDS_LAYERS[layer], datatype)), store)
        region.merge()
        if region.is_empty():
            print(f"{layer}: no shapes")
            continue
        measures = []
        if layer in layers:
            measures.append((f"below {spacings[layer] * 1000:.0f} nm", least_gaps(region, spacings[layer], dbu)))
        if layer in edge_layers:
            measures.append(("against the edge-length rules", edge_gaps(region, dbu)))
        for what, gaps in measures:
            # A corner meets another through two edge pairs: one gap for each place and rule
            gaps = list({(round(x, 3), round(y, 3), rule): (x, y, gap, rule) for x, y, gap, rule in gaps}.values())
            gaps.sort(key=lambda gap: (gap[2], gap[0], gap[1]))
            least = f", least {gaps[0][2] * 1000:.1f} nm" if gaps else ""
            rules = {}
            for gap in gaps:
                rules[gap[3]] = rules.get(gap[3], 0) + 1
            by_rule = f" ({', '.join(f'{rule}: {count}' for rule, count in sorted(rules.items()))})" if rules else ""
            print(f"{layer} {what}: {len(gaps)} gaps{least}{by_rule}")
            for x, y, gap, rule in gaps[: args.show]:
                print(f"  {layer} ({x:.3f}, {y:.3f}) um gap {gap * 1000:.1f} nm, rule {rule}")
            rows += [(layer, *gap) for gap in gaps]

    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        with open(args.table, "w") as handle:
            handle.write("layer\tx_um\ty_um\tgap_nm\trule\n")
            for layer, x, y, gap, rule in rows:
                handle.write(f"{layer}\t{x:.4f}\t{y:.4f}\t{gap * 1000:.2f}\t{rule}\n")
    measured = ", ".join(layers + [f"{layer} edges" for layer in edge_layers])
    if rows:
        return fail(f"{len(rows)} gaps that break the kit's spacing on {measured}")
    print(f"PASS spacing {name}: no gap that breaks the kit's spacing on {measured}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
