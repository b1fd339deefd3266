#!/usr/bin/env python3
"""Chooses cell moves that take current off the top's most loaded M1 rails, and writes them as a
table for the rail stage of the layout (flow/kvf_top/rails.tcl).

The top's channel cells reach the M7 straps only over their M1 rails, and a rail carries the
current of every cell that it feeds to the rail's via stacks under the straps of its net. The
static drop at the M8 landings is set where a rail is long and its cells draw much: the far end
of a rail fed from one side, or the middle of a rail between two stacks. This script models each
rail as a line of resistors between its via stacks. The voltage at each via stack and each cell's
current are read from a sign-off run of the same layout (its drop tables and instance power), and
the rail's resistance per micron is fitted to that run's drop tables, and printed. Rails whose
modelled drop exceeds the goal give up cells, the one whose removal lowers the rail's peak most
first, each to the nearest free sites in a row whose two rails stay under the destination limit
with the cell added. Fill cells count as free. Clock-tree cells, flops and clock gates stay.

usage: rail_moves.py --def DEF --lef LEF... --power INSTANCES.TSV --ir IR_DIR --run NAME
                     [--goal-mv 33] [--dest-mv 25] [--radius 8] [--max-moves 60] --out TSV
"""
import argparse
import csv
import re
import sys
from collections import defaultdict

ROW_HEIGHT = 0.27
SUPPLY_V = 0.7
FIXED_NAMES = re.compile(r"^(clk|TAP_|PHY_|FILLER_)")
FIXED_MASTERS = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|CKINV|fakeram|kvf_bank)")
FILL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    """Rows (y, x0, x1, orient, step) and components {name: [master, x, y, orient, status]}."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, step = int(m.group(1)) / units, int(m.group(2)) / units, int(m.group(5)) / units
        rows.append((y, x, x + int(m.group(4)) * step, m.group(3), step))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("rail_moves: the DEF has no COMPONENTS")
    comps = {}
    for body in section.group(1).split(";"):
        if not body.strip():
            continue
        m = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", body, re.S)
        p = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", m.group(3))
        if not p:
            raise SystemExit(f"rail_moves: unplaced component {m.group(1)}")
        comps[m.group(1).replace("\\", "")] = [m.group(2), int(p.group(2)) / units, int(p.group(3)) / units, p.group(4), p.group(1)]
    return rows, comps, units


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for m in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    return sizes


def rail_index(y):
    return int(round(y / ROW_HEIGHT))


def solve(nodes, r):
    """Drop at each node of a rail. nodes: sorted [x, current, fixed drop or None]; r in ohm/um."""
    n = len(nodes)
    u = [None] * n
    fixed = [i for i in range(n) if nodes[i][2] is not None]
    if not fixed:
        return None
    cuts = [-1] + fixed + [n]
    for a, b in zip(cuts[:-1], cuts[1:]):
        if a >= 0:
            u[a] = nodes[a][2]
        idx = list(range(a + 1, b))
        if not idx:
            continue
        m = len(idx)
        low, diag, up, rhs = [0.0] * m, [0.0] * m, [0.0] * m, [0.0] * m
        for j, i in enumerate(idx):
            rhs[j] = nodes[i][1]
            for k, side in ((i - 1, 0), (i + 1, 1)):
                if not 0 <= k < n:
                    continue
                g = 1.0 / (r * max(abs(nodes[k][0] - nodes[i][0]), 1e-4))
                diag[j] += g
                if k in (a, b):
                    rhs[j] += g * nodes[k][2]
                elif side == 0:
                    low[j] = -g
                else:
                    up[j] = -g
        for j in range(1, m):
            w = low[j] / diag[j - 1]
            diag[j] -= w * up[j - 1]
            rhs[j] -= w * rhs[j - 1]
        x = [0.0] * m
        x[-1] = rhs[-1] / diag[-1]
        for j in range(m - 2, -1, -1):
            x[j] = (rhs[j] - up[j] * x[j + 1]) / diag[j]
        for j, i in enumerate(idx):
            u[i] = x[j]
    return u


class Rails:
    def __init__(self, rows, comps, sizes, power, ir_dir):
        self.rows = rows
        self.comps = comps
        self.sizes = sizes
        self.power = power
        self.net = {}
        self.extents = {}
        self.data = defaultdict(list)
        self.feeds = defaultdict(set)
        for net in ("VDD", "VSS"):
            with open(f"{ir_dir}/{net}.voltage.csv") as handle:
                for rec in csv.DictReader(handle):
                    k = rail_index(float(rec["Y location"]))
                    v = float(rec["Voltage"])
                    self.net[k] = net
                    self.data[k].append((float(rec["X location"]), SUPPLY_V - v if net == "VDD" else v))
            with open(f"{ir_dir}/{net}.current.csv") as handle:
                next(handle)
                for line in handle:
                    p = line.split(",")
                    if len(p) != 7:
                        raise SystemExit(f"rail_moves: unparsed line in {net}.current.csv: {line.strip()}")
                    if p[0] == "M1" and p[3] == "M2":
                        self.feeds[rail_index(float(p[2]))].add(float(p[1]))
        for k in self.data:
            self.data[k].sort()
        self.cells = defaultdict(dict)
        for name, (master, x, y, orient, status) in comps.items():
            if master not in sizes:
                continue
            w, h = sizes[master]
            if h > ROW_HEIGHT * 1.5:
                continue
            j = rail_index(y)
            for k in (j, j + 1):
                self.cells[k][name] = (x + w / 2, power.get(name, 0.0) / SUPPLY_V)

    def extent(self, k):
        if k in self.extents:
            return self.extents[k]
        spans = sorted((x0, x1) for (y, x0, x1, o, s) in self.rows if rail_index(y) in (k - 1, k))
        out = []
        for a, b in spans:
            if out and a <= out[-1][1] + 1e-6:
                out[-1][1] = max(out[-1][1], b)
            else:
                out.append([a, b])
        self.extents[k] = out
        return out

    def data_drop(self, k, x):
        pts = self.data[k]
        lo, hi = 0, len(pts) - 1
        while lo < hi:
            mid = (lo + hi) // 2
            if pts[mid][0] < x:
                lo = mid + 1
            else:
                hi = mid
        best = min((pts[i] for i in (lo - 1, lo) if 0 <= i < len(pts)), key=lambda t: abs(t[0] - x))
        return best[1]

    def model(self, k, r, extra=None, without=None):
        """[(segment, nodes, drops)] of rail k; extra adds (x, current), without drops a cell."""
        out = []
        for seg in self.extent(k):
            nodes = [[x, i, None] for name, (x, i) in self.cells[k].items()
                     if seg[0] - 1e-6 <= x <= seg[1] + 1e-6 and name != without]
            if extra and seg[0] <= extra[0] <= seg[1]:
                nodes.append([extra[0], extra[1], None])
            for fx in self.feeds.get(k, ()):
                if seg[0] - 1e-6 <= fx <= seg[1] + 1e-6:
                    nodes.append([fx, 0.0, self.data_drop(k, fx)])
            nodes.sort(key=lambda t: t[0])
            if not nodes:
                continue
            drops = solve(nodes, r)
            if drops is None:
                raise SystemExit(f"rail_moves: rail at y = {k * ROW_HEIGHT:.2f} has a segment without via stacks")
            out.append((seg, nodes, drops))
        return out

    def peak(self, k, r, **kw):
        return max((max(d) for s, n, d in self.model(k, r, **kw)), default=0.0)


def fit(rails, ks):
    """Rail resistance per micron that matches the run's peaks on rails ks best."""
    def err(r):
        return sum((rails.peak(k, r) - max(d for x, d in rails.data[k])) ** 2 for k in ks)
    lo, hi = 10.0, 200.0
    for _ in range(40):
        a, b = lo + (hi - lo) / 3, hi - (hi - lo) / 3
        if err(a) < err(b):
            hi = b
        else:
            lo = a
    return (lo + hi) / 2


def free_spans(row, names, comps, sizes):
    """Free intervals of a row, with fill cells counted free; names: the cells in the row's line."""
    y, x0, x1, orient, step = row
    used = []
    for name in names:
        master, x, cy, o, status = comps[name]
        if x0 - 1e-6 <= x < x1:
            used.append((x, x + sizes[master][0]))
    used.sort()
    spans, at = [], x0
    for a, b in used:
        if a > at + 1e-6:
            spans.append((at, a))
        at = max(at, b)
    if x1 > at + 1e-6:
        spans.append((at, x1))
    return spans


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--def", dest="def_path", required=True)
    ap.add_argument("--lef", nargs="+", required=True)
    ap.add_argument("--power", required=True)
    ap.add_argument("--ir", required=True)
    ap.add_argument("--run", required=True)
    ap.add_argument("--goal-mv", type=float, default=33.0)
    ap.add_argument("--dest-mv", type=float, default=25.0)
    ap.add_argument("--radius", type=float, default=8.0)
    ap.add_argument("--max-moves", type=int, default=60)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    rows, comps, units = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    unknown = sorted({c[0] for c in comps.values() if c[0] not in sizes and c[4] != "FIXED"})
    if unknown:
        raise SystemExit(f"rail_moves: no LEF gives the size of {', '.join(unknown)}")
    power = {}
    with open(args.power) as handle:
        for rec in csv.DictReader(handle, delimiter="\t"):
            power[rec["instance"]] = float(rec["total_w"])
    missing = [n for n, c in comps.items() if c[0] in sizes and not FILL_MASTERS.match(c[0]) and n not in power]
    if missing:
        raise SystemExit(f"rail_moves: {len(missing)} cells have no power in {args.power}, such as {missing[0]}")
    rails = Rails(rows, comps, sizes, power, args.ir)
    goal, dest = args.goal_mv / 1e3, args.dest_mv / 1e3

    worst = sorted(rails.data, key=lambda k: -max(d for x, d in rails.data[k]))
    r = fit(rails, worst[:6])
    for k in worst[:6]:
        print(f"rail y = {k * ROW_HEIGHT:7.2f} {rails.net[k]}: run {max(d for x, d in rails.data[k]) * 1e3:5.2f} mV,"
              f" model {rails.peak(k, r) * 1e3:5.2f} mV")
    print(f"rail resistance fitted to the run: {r:.1f} ohm/um")

    hot = {k for k in rails.data if max(d for x, d in rails.data[k]) > goal * 0.9}
    peaks = {k: rails.peak(k, r) for k in hot}
    moves, stuck = [], set()
    rows_at = defaultdict(list)
    for row in rows:
        rows_at[rail_index(row[0])].append(row)
    in_line = defaultdict(set)
    for name, (master, x, y, orient, status) in comps.items():
        if master in sizes and not FILL_MASTERS.match(master) and sizes[master][1] < ROW_HEIGHT * 1.5:
            in_line[rail_index(y)].add(name)
    moved = set()
    while len(moves) < args.max_moves:
        over = sorted((p, k) for k, p in peaks.items() if p > goal)
        if not over:
            break
        top, k = over[-1]
        choices = []
        for name in rails.cells[k]:
            master, x, y, orient, status = comps[name]
            if name in stuck or name in moved or status != "PLACED" or FIXED_NAMES.match(name) \
                    or FIXED_MASTERS.match(master):
                continue
            choices.append((top - rails.peak(k, r, without=name), name))
        choices.sort(reverse=True)
        done = False
        for gain, name in choices[:8]:
            if gain <= 0:
                break
            master, x, y, orient, status = comps[name]
            w = sizes[master][0]
            cx, current = x + w / 2, power[name] / SUPPLY_V
            best = None
            for j in range(rail_index(y - args.radius), rail_index(y + args.radius) + 1):
                if j == rail_index(y) or max(peaks.get(j, 0), peaks.get(j + 1, 0)) > dest:
                    continue
                for row, (a, b) in [(row, span) for row in rows_at[j]
                                    for span in free_spans(row, in_line[j], comps, sizes)]:
                    lo = max(a, cx - w / 2 - args.radius)
                    hi = min(b - w, cx - w / 2 + args.radius)
                    if hi < lo - 1e-9:
                        continue
                    tx = min(max(x, lo), hi)
                    tx = row[1] + round((tx - row[1]) / row[4]) * row[4]
                    while tx < a - 1e-6:
                        tx += row[4]
                    while tx + w > b + 1e-6:
                        tx -= row[4]
                    if tx < a - 1e-6:
                        continue
                    cost = abs(tx - x) + abs(row[0] - y)
                    if best is not None and cost >= best[0]:
                        continue
                    ok = all(rails.peak(q, r, extra=(tx + w / 2, current)) <= dest for q in (j, j + 1))
                    if ok:
                        best = (cost, j, tx, row)
            if best is None:
                stuck.add(name)
                continue
            cost, j, tx, row = best
            flip = orient in ("FN", "S")
            new_orient = {("N", False): "N", ("N", True): "FN", ("FS", False): "FS", ("FS", True): "S"}[(row[3], flip)]
            old_rails = (rail_index(y), rail_index(y) + 1)
            for q in old_rails:
                rails.cells[q].pop(name, None)
            in_line[rail_index(y)].discard(name)
            in_line[j].add(name)
            comps[name] = [master, tx, row[0], new_orient, status]
            for q in (j, j + 1):
                rails.cells[q][name] = (tx + w / 2, current)
            moved.add(name)
            moves.append((name, master, x, y, orient, tx, row[0], new_orient, current, k, gain))
            for q in set(old_rails) | {j, j + 1}:
                peaks[q] = rails.peak(q, r)
            done = True
            break
        if not done:
            print(f"rail y = {k * ROW_HEIGHT:.2f}: no further cell can move, {top * 1e3:.2f} mV left")
            peaks.pop(k)
    left = max(peaks.values(), default=0.0)
    print(f"{len(moves)} moves; the highest modelled rail drop among the rails looked at is {left * 1e3:.2f} mV")

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/rail_moves.py from the drop tables and instance power of sign-off run\n"
                  f"# {args.run} and its ECO database; do not edit. Goal {args.goal_mv} mV a rail, destinations under\n"
                  f"# {args.dest_mv} mV, moves within {args.radius} um, rail resistance {r:.1f} ohm/um.\n")
        out.write("instance\tmaster\tfrom_x\tfrom_y\tfrom_orient\tto_x\tto_y\tto_orient\tcurrent_ua\trail_y\tgain_mv\n")
        for name, master, x, y, orient, tx, ty, to, current, k, gain in moves:
            out.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{tx:.3f}\t{ty:.3f}\t{to}\t{current * 1e6:.2f}\t"
                      f"{k * ROW_HEIGHT:.2f}\t{gain * 1e3:.2f}\n")


if __name__ == "__main__":
    sys.exit(main())
