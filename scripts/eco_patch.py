#!/usr/bin/env python3
"""Functional ECO patch between two flat netlists of one design.

'placed' is the netlist of a routed database, written by the flow from it, so
that every net that the patch names is one of the database's; 'target' is the
synthesis netlist of the changed RTL. Both are simulated with the same random
values at their leaves (ports, register outputs, macro outputs), three
segments of 1,024 bits with ones at a half, seven eighths and an eighth of the
bits, through the Liberty functions of their cells. An endpoint of 'target'
(a register or macro input other than a clock, or an output port) has
changed when its value differs from that of the same endpoint of 'placed', or
when its cone holds a register that 'placed' lacks. For each changed endpoint
the target's cone is copied, down to the first nets whose values a net of
'placed' has, which it then reuses; a constant gets a tie cell of its own.
Registers that only 'target' has are copied under their own names; each
takes its clock from the first register of 'placed' that it feeds. The
patch renames registers first, so that it names every register as the target
does. Equal values are strong evidence, not proof: the sign-off's
equivalence check proves the patched layout.

The patch is a Tcl file of commands that the flow's ECO stage defines
(mend_rename, mend_cell, mend_net, mend_connect, mend_clock, mend_endpoint).
Usage:

  eco_patch.py --placed A.v --target B.v --lef F.lef [--lef ...]
               --liberty F.lib [--liberty ...] [--rename OLD=NEW ...]
               [--inserted PATTERN ...] --out patch.tcl

The run fails when a register of 'placed' has no counterpart in 'target',
when a netlist line cannot be read, when an endpoint cannot be matched or
copied, or when nothing differs.
"""

import argparse
import fnmatch
import re
import sys

sys.setrecursionlimit(1_000_000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
CLOCK_PINS = {"CLK"}
SIZE_VT = re.compile(r"(x\d+[a-z]?|xp\d+)_ASAP7_75t_(R|L|SL)$")


def function_of(cell):
    """Cell function with size and Vt taken off: AND2x2_ASAP7_75t_L -> AND2."""
    return SIZE_VT.sub("", cell)


def read_lef_directions(paths):
    """{macro: {pin: direction}} and {macro: {bus: width}} from LEF files."""
    directions, widths = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                    widths.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                    bus = re.match(r"^(.*)\[(\d+)\]$", pin)
                    if bus:
                        name, bit = bus.group(1), int(bus.group(2))
                        widths[macro][name] = max(widths[macro].get(name, 0), bit + 1)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions, widths


TOKEN = re.compile(r"\\(\S+)(\s*\[\d+\])?|([A-Za-z_][\w$]*)(\s*\[\d+\])?")


def net_name(escaped, plain, bit):
    """The database's name of a netlist net: an escaped name keeps its
    brackets with a backslash, a bit of a declared bus does not."""
    if escaped is not None:
        name = escaped.replace("[", "\\[").replace("]", "\\]")
    else:
        name = plain
    if bit:
        name += bit.strip()
    return name


def parse_nets(text):
    return [net_name(m.group(1), m.group(3), m.group(2) or m.group(4)) for m in TOKEN.finditer(text)]


def inst_name(raw):
    if raw.startswith("\\"):
        return raw[1:].replace("[", "\\[").replace("]", "\\]")
    return raw


class Netlist:
    def __init__(self, path, directions, widths):
        self.path = path
        self.ports = {}       # port bit -> input/output
        self.cells = {}       # instance -> master
        self.pins = {}        # instance -> {pin: net}
        self.driver = {}      # net -> (instance, pin) or ('<port>', name)
        self.loads = {}       # net -> [(instance, pin)]
        self.aliases = {}     # net -> net that an assign statement gives it
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            head = re.match(r"^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if head:
                kind = head.group(1)
                if kind == "wire":
                    continue
                name = head.group(5).strip()
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
                continue
            alias = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if alias:
                left, right = parse_nets(alias.group(1)), parse_nets(alias.group(2))
                if len(left) != 1 or len(right) != 1:
                    raise SystemExit(f"eco_patch: {path}: cannot read statement: {statement[:120]}")
                self.aliases[left[0]] = right[0]
                continue
            inst = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not inst:
                raise SystemExit(f"eco_patch: {path}: cannot read statement: {statement[:120]}")
            master, name = inst.group(1), inst_name(inst.group(2))
            if master not in directions:
                raise SystemExit(f"eco_patch: {path}: no LEF view of {master}")
            self.cells[name] = master
            pins = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", inst.group(3), re.S):
                nets = parse_nets(expr)
                if len(nets) == 1 and pin in directions[master]:
                    pins[pin] = nets[0]
                elif nets:
                    width = widths[master].get(pin)
                    if width != len(nets):
                        raise SystemExit(f"eco_patch: {path}: {name}.{pin} has {len(nets)} bits, LEF {width}")
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = net
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.aliases.items():
            if left in self.driver:
                raise SystemExit(f"eco_patch: {path}: net {left} has two drivers")
            self.driver[left] = ("<alias>", right)
            self.loads.setdefault(right, []).append(("<alias>", left))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads.setdefault(port, []).append(("<port>", port))
        self.directions = directions

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def is_macro(self, name):
        return not SIZE_VT.search(self.cells[name])

    def inputs(self, name):
        master = self.cells[name]
        return sorted((pin, net) for pin, net in self.pins[name].items()
                      if self.directions[master].get(pin, "INPUT") != "OUTPUT")


# Three segments of random leaf values, with ones at a half, seven eighths and
# an eighth of the bits, so that wide AND and OR terms are exercised too
SEGMENT = 1024
BITS = 3 * SEGMENT
MASK = (1 << BITS) - 1


def read_liberty_functions(paths):
    """{cell: {output pin: compiled function of the input pins}} from Liberty
    files; sequential cells have none and stay leaves."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if not names:
                        expression = "MASK" if expression.strip() in ("1", "1'b1") else "0"
                    code = compile(f"({expression}) & MASK", f"{cell}.{pin}", "eval")
                    functions.setdefault(cell, {})[pin] = code
    return functions


class Signatures:
    """Values of every net under random values of the leaves (ports, register
    outputs and macro outputs), shared by both netlists: nets with equal values
    have the same function with near certainty; the sign-off's equivalence
    check then proves the patched layout."""

    def __init__(self, functions):
        self.functions = functions

    @staticmethod
    def leaf(*words):
        import random
        draw = random.Random("\0".join(words))
        words = [draw.getrandbits(SEGMENT) for _ in range(7)]
        half = words[0]
        most = words[1] | words[2] | words[3]
        few = words[4] & words[5] & words[6]
        return half | (most << SEGMENT) | (few << (2 * SEGMENT))

    def of(self, netlist, renames):
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            source = netlist.driver.get(net)
            if source is None:
                result = 0
            elif source[0] == "<port>":
                result = self.leaf("port", source[1])
            elif source[0] == "<alias>":
                memo[net] = None
                result = value(source[1])
            else:
                name, pin = source
                master = netlist.cells[name]
                code = self.functions.get(master, {}).get(pin)
                if netlist.is_register(name) or netlist.is_macro(name) or code is None:
                    if not (netlist.is_register(name) or netlist.is_macro(name)):
                        raise SystemExit(f"eco_patch: no Liberty function for {master}.{pin}")
                    result = self.leaf("leaf", renames.get(name, name), pin)
                else:
                    memo[net] = None
                    inputs = {p: value(n) for p, n in netlist.inputs(name)}
                    inputs["MASK"] = MASK
                    result = eval(code, {}, inputs)
            memo[net] = result
            return result

        for net in list(netlist.driver):
            value(net)
        return memo


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--rename", action="append", default=[])
    parser.add_argument("--inserted", action="append", default=[],
                        help="endpoints that the layout rewires, such as scan: an output port's name "
                             "or INSTANCE/PIN, as fnmatch patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, widths = read_lef_directions(args.lef)
    placed = Netlist(args.placed, directions, widths)
    target = Netlist(args.target, directions, widths)

    renames = {}
    for pair in args.rename:
        old, new = pair.split("=", 1)
        old, new = inst_name("\\" + old), inst_name("\\" + new)
        if old not in placed.cells or new not in target.cells:
            raise SystemExit(f"eco_patch: rename {pair}: register missing from a netlist")
        renames[old] = new

    placed_registers = {renames.get(n, n) for n in placed.cells if placed.is_register(n)}
    target_registers = {n for n in target.cells if target.is_register(n)}
    lost = sorted(placed_registers - target_registers)
    if lost:
        raise SystemExit(f"eco_patch: {len(lost)} registers of the placed netlist are not in the target, "
                         f"first {lost[:5]}: name them with --rename")
    new_registers = sorted(target_registers - placed_registers)
    for name in target.cells:
        if target.is_macro(name) and name not in placed.cells:
            raise SystemExit(f"eco_patch: macro {name} is only in the target")

    signatures = Signatures(read_liberty_functions(args.liberty))
    placed_sig = signatures.of(placed, renames)
    target_sig = signatures.of(target, {})

    def inserted(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.inserted)

    # Endpoints: register and macro inputs (clocks aside) and output ports,
    # without those that the layout rewires (scan)
    def endpoints(netlist, names):
        found = {}
        for name in netlist.cells:
            if not (netlist.is_register(name) or netlist.is_macro(name)):
                continue
            for pin, net in netlist.inputs(name):
                if pin not in CLOCK_PINS and not inserted(f"{name}/{pin}"):
                    found[(names.get(name, name), pin)] = net
        for port, kind in netlist.ports.items():
            if kind == "output" and not inserted(port):
                found[("<port>", port)] = port
        return found

    # Target nets whose cone holds a register that the placed netlist lacks
    new_set = set(new_registers)
    fresh = {}

    def depends_new(net):
        if net in fresh:
            return fresh[net]
        fresh[net] = False
        source = target.driver.get(net)
        if source is None or source[0] == "<port>":
            result = False
        elif source[0] == "<alias>":
            result = depends_new(source[1])
        elif target.is_register(source[0]) or target.is_macro(source[0]):
            result = source[0] in new_set
        else:
            result = any(depends_new(n) for _, n in target.inputs(source[0]))
        fresh[net] = result
        return result

    placed_ends = endpoints(placed, renames)
    target_ends = endpoints(target, {})
    changed = []
    for end, net in sorted(target_ends.items()):
        if end[0] in new_registers:
            continue
        old_net = placed_ends.get(end)
        if old_net is None:
            raise SystemExit(f"eco_patch: endpoint {end} of the target is not in the placed netlist")
        if depends_new(net) or placed_sig.get(old_net) != target_sig.get(net):
            changed.append(end)

    # Output ports that the patch drives anew carry the new function: no cone reuses them
    redriven = {end[1] for end in changed if end[0] == "<port>"}
    by_sig = {}
    for net, value in placed_sig.items():
        if net in redriven:
            continue
        source = placed.driver.get(net)
        if source and source[0] == "<alias>":
            continue
        buffered = source and source[0] != "<port>" and function_of(placed.cells[source[0]]) == "BUF"
        if value not in by_sig or (by_sig[value][1] and not buffered):
            by_sig[value] = (net, buffered)

    lines = [
        "# Generated by scripts/eco_patch.py; do not edit.",
        f"# placed netlist: {args.placed}",
        f"# target netlist: {args.target}",
    ]
    for old, new in sorted(renames.items()):
        lines.append(f"mend_rename {{{old}}} {{{new}}}")
    created = {}
    nets_made = set()
    counter = [0, 0]
    copied_cells = []

    def reference(net):
        """('old', net) of the placed netlist, or ('new', net) made by the patch."""
        value = target_sig[net]
        source = target.driver.get(net)
        if value in (0, MASK) and source and source[0] not in ("<port>", "<alias>") \
                and function_of(target.cells[source[0]]) in ("TIEHI", "TIELO"):
            # A constant comes from a tie cell of its own beside its load
            counter[0] += 1
            name = f"mend_{counter[0]}"
            counter[1] += 1
            tie = f"mend_net_{counter[1]}"
            lines.append(f"mend_cell {{{name}}} {target.cells[source[0]]}")
            lines.append(f"mend_net {{{tie}}}")
            lines.append(f"mend_connect {{{name}}} {source[1]} new {{{tie}}}")
            return ("new", tie)
        if value in by_sig and not depends_new(net):
            return ("old", by_sig[value][0])
        if source and source[0] == "<alias>":
            return reference(source[1])
        if source is None or source[0] == "<port>":
            raise SystemExit(f"eco_patch: target net {net} has no match and no cell to copy")
        name, pin = source
        if function_of(target.cells[name]) == "BUF":
            return reference(target.pins[name]["A"])
        if name not in created:
            copy(name)
        new_net = created[name][pin]
        return ("new", new_net)

    def copy(name):
        master = target.cells[name]
        if target.is_register(name):
            new_name = name
        else:
            counter[0] += 1
            new_name = f"mend_{counter[0]}"
        outputs = {}
        for pin, net in target.pins[name].items():
            if directions[master].get(pin) == "OUTPUT":
                counter[1] += 1
                outputs[pin] = f"mend_net_{counter[1]}"
        created[name] = outputs
        copied_cells.append(name)
        lines.append(f"mend_cell {{{new_name}}} {master}")
        for pin, net in outputs.items():
            if net not in nets_made:
                nets_made.add(net)
                lines.append(f"mend_net {{{net}}}")
            lines.append(f"mend_connect {{{new_name}}} {pin} new {{{net}}}")
        for pin, net in target.inputs(name):
            if target.is_register(name) and pin in CLOCK_PINS:
                lines.append(f"mend_clock {{{new_name}}} {pin} {{{clock_source(name)}}}")
                continue
            kind, ref = reference(net)
            lines.append(f"mend_connect {{{new_name}}} {pin} {kind} {{{ref}}}")

    def clock_source(register):
        """First register of the placed netlist that this new register feeds."""
        seen, frontier = set(), [register]
        while frontier:
            following = []
            for name in frontier:
                for pin, net in target.pins[name].items():
                    if directions[target.cells[name]].get(pin) != "OUTPUT":
                        continue
                    for load, load_pin in target.loads.get(net, []):
                        if load in ("<port>", "<alias>") or load in seen:
                            continue
                        seen.add(load)
                        if target.is_register(load) and load not in new_registers:
                            return load
                        if not target.is_macro(load):
                            following.append(load)
            frontier = following
        raise SystemExit(f"eco_patch: new register {register} feeds no register of the placed netlist")

    for end in changed:
        owner, pin = end
        net = target_ends[end]
        kind, ref = reference(net)
        if owner == "<port>":
            lines.append(f"mend_endpoint {{<port>}} {{{pin}}} {kind} {{{ref}}}")
        else:
            lines.append(f"mend_endpoint {{{owner}}} {pin} {kind} {{{ref}}}")
    for name in new_registers:
        if name not in created:
            raise SystemExit(f"eco_patch: new register {name} reaches no changed endpoint")

    if not changed:
        raise SystemExit("eco_patch: the netlists match at every endpoint; no patch")
    summary = (f"eco_patch: {len(changed)} endpoints changed, {len(copied_cells)} cells copied "
               f"({len(new_registers)} new registers), {len(renames)} registers renamed")
    lines.append(f"# {summary}")
    for end in changed:
        lines.append(f"# changed endpoint {end[0]} {end[1]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)
    for end in changed:
        print(f"  {end[0]} {end[1]}")


if __name__ == "__main__":
    main()
