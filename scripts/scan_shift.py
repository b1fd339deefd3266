#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist: writes the testbench and the pattern, then compares scan_out
import argparse
import json
import random
import re
import sys
from pathlib import Path

SHIFT_MARGIN = 64
PERIOD_NS = 10


def fail(text):
    print(f"FAIL scan: {text}")
    sys.exit(1)


# Structural netlist: ports, instances with their pin connections, and assigns
def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        ports = {}
        instances = []
        aliases = {}
        for statement in body.split(";"):
            statement = statement.strip()
            match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if match:
                direction, high, low, port = match.groups()
                ports[port] = (direction, int(high) if high else None, int(low) if low else None)
                continue
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if match:
                aliases[match.group(1)] = match.group(2)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if match and not statement.startswith(("wire", "reg")):
                master, inst, pins = match.groups()
                connections = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                    bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = bit
                instances.append((master, inst, connections))
        modules[name] = {"ports": ports, "instances": instances, "aliases": aliases}


# Output pins of the kit's cells, from their models
def read_cell_outputs(cell_dir):
    outputs = {}
    for path in sorted(Path(cell_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            pins = set()
            for names in re.findall(r"\boutput\s+([^;]+);", body):
                pins.update(pin.strip() for pin in names.split(","))
            outputs[re.sub(r"_ASAP7_75t_R$", "", name)] = pins
    return outputs


def cell_family(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


class Level:
    def __init__(self, module, modules, cell_outputs):
        self.aliases = module["aliases"]
        self.drivers = {}
        self.instances = {}
        for master, inst, connections in module["instances"]:
            self.instances[inst] = (master, connections)
            if master in modules:
                outputs = {pin for pin, (direction, _, _) in modules[master]["ports"].items() if direction == "output"}
            else:
                outputs = cell_outputs.get(cell_family(master), set())
            for pin, net in connections.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    self.drivers[net] = (inst, pin)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 16:
            net = self.aliases[net]
            seen += 1
        return net

    def scan_flops(self):
        return [inst for inst, (master, _) in self.instances.items() if master.startswith("SDFH")]


# Walk one chain back from scan_out[chain] through buffers, inverters, scan flops and blocks
def trace_chain(chain, top_name, levels, modules):
    path = [(top_name, "")]
    net = levels[top_name].resolve(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    for _ in range(10_000_000):
        name, prefix = path[-1]
        level = levels[name]
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            if len(path) == 1:
                if int(port.group(1)) != chain:
                    return flops, inversions, f"starts at scan_in[{port.group(1)}]"
                return flops, inversions, None
            path.pop()
            outer_name, _ = path[-1]
            block = prefix.rstrip("/").split("/")[-1]
            net = levels[outer_name].resolve(levels[outer_name].instances[block][1][net])
            continue
        if net not in level.drivers:
            return flops, inversions, f"net {prefix}{net} has no driver"
        inst, pin = level.drivers[net]
        master, connections = level.instances[inst]
        family = cell_family(master)
        if family.startswith("SDFH") and pin == "QN":
            flops.append(prefix + inst)
            inversions += 1
            net = connections.get("SI")
        elif family.startswith(("BUF", "HB")):
            net = connections.get("A")
        elif family.startswith(("INV", "CKINVDC")):
            inversions += 1
            net = connections.get("A")
        elif master in modules and pin.startswith("scan_out["):
            path.append((master, f"{prefix}{inst}/"))
            net = levels[master].resolve(pin)
        else:
            return flops, inversions, f"{prefix}{net} is driven by {prefix}{inst}/{pin} ({master})"
        if net is None:
            return flops, inversions, f"{prefix}{inst} has an open input on the chain"
        net = levels[path[-1][0]].resolve(net)
    return flops, inversions, "no end"


def all_scan_flops(name, prefix, levels, modules):
    level = levels[name]
    flops = [prefix + inst for inst in level.scan_flops()]
    for inst, (master, _) in level.instances.items():
        if master in modules:
            flops += all_scan_flops(master, f"{prefix}{inst}/", levels, modules)
    return flops


def port_declaration(name, port):
    direction, high, low = port
    width = f"[{high}:{low}] " if high is not None else ""
    return f"  {'logic' if direction == 'input' else 'wire'} {width}{name};"


def prepare(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.txt", "chains.json"):
        (out / stale).unlink(missing_ok=True)
    modules = {}
    for netlist in args.netlist:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")
        read_netlist(netlist, modules)
    if args.top not in modules:
        fail(f"module {args.top} is not in {' '.join(args.netlist)}")
    cell_outputs = read_cell_outputs(args.cells)
    if not cell_outputs:
        fail(f"no cell models in {args.cells}")
    levels = {name: Level(module, modules, cell_outputs) for name, module in modules.items()}
    design = json.loads(Path(args.design).read_text())
    ports = modules[args.top]["ports"]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in ports:
            fail(f"{args.top} has no port {port}")
    chains = ports["scan_in"][1] + 1

    # Chains as the netlist wires them
    records = []
    traced = set()
    broken = 0
    for chain in range(chains):
        flops, inversions, fault = trace_chain(chain, args.top, levels, modules)
        traced.update(flops)
        records.append({"chain": chain, "length": len(flops), "parity": inversions % 2, "fault": fault,
                        "first": flops[-1] if flops else None, "last": flops[0] if flops else None})
        if fault:
            broken += 1
            print(f"FAIL scan: chain {chain} broken after {len(flops)} flops from scan_out: {fault}")
    every = all_scan_flops(args.top, "", levels, modules)
    missing = [flop for flop in every if flop not in traced]
    shared = sum(record["length"] for record in records) - len(traced)
    print(f"scan: {len(every)} scan flops, {len(traced)} on the {chains} chains as traced")
    for flop in missing[:5]:
        print(f"FAIL scan: {flop} is on no chain")
    if shared:
        print(f"FAIL scan: {shared} scan flops are on two chains")

    # Pattern, one random bit a chain each shift clock
    length = max(record["length"] for record in records)
    cycles = length + SHIFT_MARGIN
    draw = random.Random(args.seed)
    rows = ["".join(str(draw.randint(0, 1)) for _ in range(chains)) for _ in range(cycles)]
    (out / "pattern.txt").write_text("\n".join(rows) + "\n")

    # Testbench: test controls high, resets released, clocks together, other inputs low
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {design["reset"]["port"]: design["reset"]["active"]}
    for reset in design.get("more_resets", []):
        resets[reset["port"]] = reset.get("active", "low")
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    lines += [port_declaration(name, port) for name, port in ports.items()]
    lines.append(f"  logic [{chains - 1}:0] pattern [{cycles}];")
    lines.append("  integer result;")
    lines.append(f"  {args.top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("  initial begin")
    for name, (direction, _, _) in ports.items():
        if direction != "input" or name == "scan_in":
            continue
        value = "'1" if name in ("scan_en", "test_mode") or resets.get(name) == "low" else "'0"
        lines.append(f"    {name} = {value};")
    lines.append(f'    $readmemb("{out}/pattern.txt", pattern);')
    lines.append(f'    result = $fopen("{out}/scan_out.txt", "w");')
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      #1;")
    lines.append('      $fwrite(result, "%b\\n", scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append(f"      #{PERIOD_NS // 2 - 1};")
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append(f"      #{PERIOD_NS // 2};")
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines.append("    end")
    lines.append("    #1;")
    lines.append('    $fwrite(result, "%b\\n", scan_out);')
    lines.append("    $fclose(result);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")

    # Cell models of the other two Vt flavours, renamed from the kit's RVT models at run time
    sources = sorted(Path(args.cells).glob("asap7sc7p5t_*.v")) + [Path(args.cells) / "empty.v"]
    files = [str(path) for path in sources]
    for flavour in ("L", "SL"):
        copy = out / f"cells_{flavour}.v"
        copy.write_text("".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", path.read_text()) for path in sources))
        files.append(str(copy))
    files += [str(Path(model).resolve()) for model in args.model]
    files += [str(Path(netlist).resolve()) for netlist in args.netlist]
    files.append(str(out / "scan_shift_tb.sv"))
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "chains.json").write_text(json.dumps({"cycles": cycles, "chains": records}, indent=1) + "\n")
    if broken or missing or shared:
        fail(f"{broken} of {chains} chains broken, {len(missing)} scan flops on no chain, {shared} on two")
    print(f"scan: {chains} chains traced, lengths {min(r['length'] for r in records)} to {length}, "
          f"{cycles} shift clocks to simulate")


# Delay and polarity under which scan_out follows scan_in over the whole window
def measure(sent, seen):
    found = []
    for delay in range(1, len(seen)):
        for parity in (0, 1):
            if all(seen[cycle + delay] == str(int(sent[cycle]) ^ parity) for cycle in range(len(seen) - delay)):
                found.append((delay, parity))
        if found:
            break
    return found


def compare(args):
    out = Path(args.out)
    if not (out / "chains.json").is_file():
        fail(f"no chain record in {out}: the preparation did not finish")
    if not (out / "scan_out.txt").is_file():
        fail("no scan_out record: the simulation did not run to its end")
    record = json.loads((out / "chains.json").read_text())
    rows = (out / "pattern.txt").read_text().split()
    samples = (out / "scan_out.txt").read_text().split()
    cycles = record["cycles"]
    chains = len(record["chains"])
    if len(samples) != cycles + 1 or any(len(row) != chains for row in samples):
        fail(f"scan_out record has {len(samples)} rows of {len(samples[0]) if samples else 0} bits, "
             f"expected {cycles + 1} of {chains}")
    failures = 0
    for chain in record["chains"]:
        index = chains - 1 - chain["chain"]
        sent = [row[index] for row in rows]
        seen = [row[index] for row in samples]
        length, parity = chain["length"], chain["parity"]
        window = seen[length:length + len(sent)]
        expected = [str(int(bit) ^ parity) for bit in sent[:len(window)]]
        label = f"chain {chain['chain']}: length {length}, {'inverting' if parity else 'not inverting'}"
        if window == expected:
            print(f"pass scan: {label}, {len(window)} bits out as sent")
            continue
        failures += 1
        wrong = sum(a != b for a, b in zip(window, expected))
        unknown = window.count("x") + window.count("z")
        found = measure(sent, seen)
        seen_as = ", ".join(f"length {d} {'inverting' if p else 'not inverting'}" for d, p in found) or "no length"
        print(f"FAIL scan: {label}: {wrong} of {len(window)} bits wrong ({unknown} unknown); the output fits {seen_as}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} scan {args.top}: {chains - failures} of {chains} chains shift, "
          f"{cycles} shift clocks, lengths {min(c['length'] for c in record['chains'])} to "
          f"{max(c['length'] for c in record['chains'])}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "compare"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--cells")
    parser.add_argument("--design")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
