# ============================================================================
# scan_shift.py : scan chain trace and shift simulation of a netlist
# ============================================================================

# Run as: python3 scripts/scan_shift.py NETLIST [--top rru] [--work DIR]
# Chains are traced from scan_in[i] through SI and QN pins, across buffers
# and inverters, to scan_out[i]. Each SDFH stage inverts. The netlist is
# then simulated in Icarus Verilog with scan_en high, and the random bits
# shifted into each chain must come out after exactly its length, inverted
# by the parity of the chain.

import argparse
import glob
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CheckError, need_file, need_tool, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
CHAINS = 16
MARGIN = 64
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        text = strip_comments(open(path).read())
        match = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise CheckError(f"no module {top} in {path}")
        body = match.group(1)
        self.modules = set(re.findall(r"\bmodule\s+\\?(\S+?)[\s(;]", text))
        header, _, body = body.partition(";")
        for number, statement in enumerate(body.split(";")):
            statement = " ".join(statement.split())
            if statement:
                self.read_statement(statement)

    def read_statement(self, statement):
        declaration = re.match(r"^(input|output|inout|wire|tri|supply0|supply1)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                               statement)
        if declaration:
            kind = declaration.group(1)
            for name in re.split(r",\s*", declaration.group(5)):
                name = net_name(name)
                if kind in ("input", "output", "inout"):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                    else:
                        self.ports[name] = kind
            return
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
        if assign:
            self.aliases.setdefault(net_name(assign.group(1)), []).append(net_name(assign.group(2)))
            return
        instance = re.match(r"^(\\?\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$", statement)
        if instance:
            cell, name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)\s*(?:,|$)",
                                              connections):
                pins[pin] = net_name(expression) if expression else None
            if connections.strip() and not pins:
                raise CheckError(f"unparsed connections of {name}: {connections[:80]}")
            self.instances[net_name(name)] = (cell.lstrip("\\"), pins)
            return
        raise CheckError(f"unparsed statement: {statement[:100]}")


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.parent = {}
        for left, rights in netlist.aliases.items():
            for right in rights:
                self.union(left, right)
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            cell_pins = directions.get(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell_pins is None or pin not in cell_pins:
                    continue
                net = self.find(net)
                if cell_pins[pin] == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.drivers.setdefault(net, []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def cell_directions(model_files):
    directions = {}
    for path in model_files:
        text = strip_comments(open(path).read())
        for module in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);",
                                          module.group(2), re.M):
                for name in names.split(","):
                    pins[name.strip()] = kind
            for kind, name in re.findall(r"\b(input|output)\s+(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)\s*[,)]",
                                         module.group(0)):
                pins.setdefault(name, kind)
            directions[module.group(1)] = pins
    return directions


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def is_scan_flop(cell):
    return cell.startswith("SDF")


def step(graph, net, outputs, seen):
    # Every scan flop SI or scan output reached from a net through buffers
    # and inverters, with the inversions on the way
    found = [("port", port, 0) for port in outputs.get(net, [])]
    for name, pin in graph.loads.get(net, []):
        cell = graph.netlist.instances[name][0]
        if is_scan_flop(cell) and pin == "SI":
            found.append(("flop", name, 0))
        elif cell.startswith(BUFFERS + INVERTERS) and name not in seen:
            seen.add(name)
            out = graph.netlist.instances[name][1].get("Y")
            if out is None:
                continue
            flip = 1 if cell.startswith(INVERTERS) else 0
            for kind, target, inversions in step(graph, graph.find(out), outputs, seen):
                found.append((kind, target, inversions + flip))
    return found


def trace(graph, chain, outputs):
    start = f"scan_in[{chain}]"
    if start not in graph.netlist.ports:
        raise CheckError(f"the netlist has no port {start}")
    flops, parity = [], 0
    net = graph.find(start)
    seen = set()
    while True:
        found = step(graph, net, outputs, set())
        if len(found) != 1:
            where = flops[-1] if flops else start
            return flops, parity, f"{len(found)} chain successors after {where}: {found[:3]}"
        kind, target, inversions = found[0]
        parity ^= inversions & 1
        if kind == "port":
            if target != f"scan_out[{chain}]":
                return flops, parity, f"ends at {target}"
            return flops, parity, None
        if target in seen:
            return flops, parity, f"loops at {target}"
        seen.add(target)
        flops.append(target)
        parity ^= 1
        out = graph.netlist.instances[target][1].get("QN")
        if out is None:
            return flops, parity, f"{target} has no QN connection"
        net = graph.find(out)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Liberty functions give every combinational cell and flip-flop. The clock
# gates have a state table that read_liberty skips, so their model is
# written here: a latch open while CLK is low, and GCLK = CLK and latch.
def build_models(work, cells, timeout):
    models = []
    for vt, suffix in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
        libraries = sorted(path for path in glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_*_{vt}_TT_*.lib*"))
                           if "FAKE" not in path)
        if len(libraries) < 5:
            raise CheckError(f"{len(libraries)} {vt} TT libraries in {LIBERTY}, five expected")
        target = os.path.join(work, f"cells_{suffix}.v")
        run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func -ignore_miss_data_latch "
             + " ".join(libraries) + f"; write_verilog -noattr {target}"],
            os.path.join(work, f"models_{suffix}.log"), timeout)
        models.append(target)
    gates = sorted(cell for cell in cells if re.match(r"ICG\w*_ASAP7_75t_(R|L|SL)$", cell))
    target = os.path.join(work, "cells_icg.v")
    with open(target, "w") as handle:
        for gate in gates:
            handle.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  reg open;\n"
                         f"  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
                         f"  assign GCLK = CLK & open;\n"
                         f"endmodule\n")
    models.append(target)
    return models


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rru")
    parser.add_argument("--macros", default=os.path.join(ROOT, "tb", "models"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "own_checks", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        need_tool(tool)
    need_file(args.netlist)
    bench = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
    need_file(bench)
    os.makedirs(args.work, exist_ok=True)

    # Models and pin directions
    netlist = Netlist(args.netlist, args.top)
    cells = {cell for cell, _ in netlist.instances.values()}
    nested = cells & netlist.modules
    if nested:
        raise CheckError(f"the netlist is not flat: {sorted(nested)[:4]}")
    macros = [path for path in sorted(glob.glob(os.path.join(args.macros, "fake*.v")))]
    models = build_models(args.work, cells, args.timeout)
    directions = cell_directions(models + macros)
    missing = sorted(cells - set(directions))
    if missing:
        raise CheckError(f"no model for {missing[:6]}")

    # Chains
    graph = Graph(netlist, directions)
    # Other output ports are functional loads of a chain net
    outputs = {}
    for port, kind in netlist.ports.items():
        if kind == "output" and port.startswith("scan_out["):
            outputs.setdefault(graph.find(port), []).append(port)
    lengths, parities, faults, on_chain = [], [], [], set()
    for chain in range(CHAINS):
        flops, parity, fault = trace(graph, chain, outputs)
        lengths.append(len(flops))
        parities.append(parity)
        if fault:
            faults.append(f"chain {chain}: {fault}")
        on_chain.update(flops)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell)}
    plain = sum(1 for cell, _ in netlist.instances.values()
                if cell.startswith("DFF"))
    loose = len(scan_flops - on_chain)
    print(f"scan_shift: {len(scan_flops)} scan flops, {plain} plain flops; chain lengths "
          f"{' '.join(str(n) for n in lengths)}; inverting {' '.join(str(p) for p in parities)}")
    if faults or loose:
        for fault in faults[:8]:
            print(f"scan_shift: {fault}")
        print(f"scan_shift: MISS trace, {len(faults)} broken chains, {loose} scan flops off every chain")
        return 1

    # Shift
    cycles = max(lengths) + MARGIN
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_path = os.path.join(args.work, "pattern.txt")
    out_path = os.path.join(args.work, "out.txt")
    with open(pattern_path, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")
    if os.path.exists(out_path):
        os.remove(out_path)
    image = os.path.join(args.work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, args.netlist] + models + macros,
        os.path.join(args.work, "compile.log"), args.timeout)
    text = run(["vvp", "-n", image, f"+pattern={pattern_path}", f"+out={out_path}", f"+cycles={cycles}"],
               os.path.join(args.work, "run.log"), args.timeout)
    if f"SCAN_SHIFT DONE {cycles} cycles" not in text:
        raise CheckError("the shift run did not finish")
    samples = [line.strip() for line in open(out_path)]
    if len(samples) != cycles or any(len(line) != CHAINS for line in samples):
        raise CheckError(f"{len(samples)} output lines of {cycles}, or a line of the wrong width")

    # Arrival
    misses = []
    for chain in range(CHAINS):
        sent = [bits[chain] for bits in pattern]
        seen = [line[CHAINS - 1 - chain] for line in samples]
        arrivals = [delay for delay in range(1, cycles - MARGIN // 2)
                    if all(seen[t] == str(sent[t - delay] ^ parities[chain]) for t in range(delay, cycles))]
        if arrivals != [lengths[chain]]:
            wrong = sum(1 for t in range(lengths[chain], cycles)
                        if seen[t] != str(sent[t - lengths[chain]] ^ parities[chain]))
            misses.append(f"chain {chain}: arrives after {arrivals or 'no delay'}, length {lengths[chain]}, "
                          f"{wrong} wrong bits")
    for miss in misses[:8]:
        print(f"scan_shift: {miss}")
    state = "PASS" if not misses else "MISS"
    print(f"scan_shift: {state} {CHAINS - len(misses)} of {CHAINS} chains shift {cycles} random bits out "
          f"after exactly their length ({min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all)")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as stop:
        status = 2 if stop.code else 0
    except Exception as error:
        print(f"scan_shift: FAIL could not run: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
