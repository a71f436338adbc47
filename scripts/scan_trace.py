#!/usr/bin/env python3
"""Scan chain trace of a flat netlist."""

import argparse
import re
import statistics
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\w]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^\s*(?:primitive|module)\s+(\w+)", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def message(text):
    print(f"scan-sim: {text}", flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith(("//", "/*")):
            continue
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    """Yield the token list of every statement, with endmodule as a statement of its own."""
    current = []
    for token in tokens(text):
        if token == ";":
            yield current
            current = []
        elif token == "endmodule" and not current:
            yield [token]
        else:
            current.append(token)
    if current:
        yield current


def read_reference(items, position):
    """Read one connection, return its single-bit net name (or None) and the next position."""
    if items[position] == "{":
        depth = 0
        while True:
            depth += {"{": 1, "}": -1}.get(items[position], 0)
            position += 1
            if depth == 0:
                return None, position
    if items[position] == ")":
        return None, position
    name = items[position]
    position += 1
    if position + 2 < len(items) and items[position] == "[" and items[position + 2] == "]":
        name = f"{name}[{items[position + 1]}]"
        position += 3
    if "'" in name:
        return None, position
    return name, position


class Netlist:
    def __init__(self):
        self.module = None
        self.modules = []
        self.ports = {}
        self.cell_types = {}
        self.connected_types = set()
        self.instances = {}
        self.links = {}
        self.drivers = {}
        self.aliases = {}

    def link(self, net, kind, target):
        self.links.setdefault(net, []).append((kind, target))

    def add_port(self, items):
        direction = items[0]
        position = 1
        width = 1
        low = 0
        if len(items) > 5 and items[1] == "[" and items[3] == ":":
            high, low = int(items[2]), int(items[4])
            width = abs(high - low) + 1
            low = min(high, low)
            position = 6
        for name in items[position:]:
            if name != ",":
                self.ports[name] = (direction, width, low)

    def add_instance(self, items):
        cell_type, name = items[0], items[1]
        self.cell_types[cell_type] = self.cell_types.get(cell_type, 0) + 1
        pins = {}
        position = 3
        while position < len(items) and items[position] == ".":
            pin = items[position + 1]
            net, position = read_reference(items, position + 3)
            pins[pin] = net
            position += 1
            if position < len(items) and items[position] == ",":
                position += 1
        if pins:
            self.connected_types.add(cell_type)
        for pin, net in pins.items():
            if net and pin in OUTPUT_PINS:
                self.drivers[net] = (name, cell_type, pin)
        kind = cell_kind(cell_type, pins)
        if kind is None:
            return
        self.instances[name] = (cell_type, kind, pins)
        if kind == "flop" and pins.get("SI"):
            self.link(pins["SI"], "flop", name)
        elif kind == "latch" and pins.get("D"):
            self.link(pins["D"], "latch", name)
        elif kind in ("buffer", "inverter") and pins.get("A"):
            self.link(pins["A"], kind, name)

    def add_assign(self, items):
        split = items.index("=")
        target, _ = read_reference(items, 1)
        source, _ = read_reference(items, split + 1)
        if target and source:
            self.link(source, "assign", target)
            self.aliases[target] = source


def cell_kind(cell_type, pins):
    if cell_type.startswith("SDF"):
        return "flop"
    if cell_type.startswith(("DLL", "DHL")):
        return "latch"
    if cell_type.startswith("ICG"):
        return "clock gate"
    if set(pins) == {"A", "Y"}:
        return "inverter" if cell_type.startswith(("INV", "CKINV")) else "buffer"
    return None


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    netlist = Netlist()
    inside = False
    for items in statements(text):
        head = items[0]
        if head == "module":
            netlist.modules.append(items[1])
            inside = items[1] == top
            if inside:
                netlist.module = top
            continue
        if head == "endmodule":
            inside = False
            continue
        if not inside:
            continue
        if head in ("input", "output", "inout"):
            netlist.add_port(items)
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            netlist.add_assign(items)
        elif len(items) > 2 and items[2] == "(":
            netlist.add_instance(items)
    return netlist


def next_stops(netlist, net, chain_out):
    """Walk from a net through buffers, inverters and assigns to the scan elements it reaches."""
    stops = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in chain_out:
            stops.append(("port", net, inverters))
        for kind, target in netlist.links.get(net, ()):
            if kind == "assign":
                stack.append((target, inverters))
            elif kind in ("buffer", "inverter"):
                output = netlist.instances[target][2].get("Y")
                if output:
                    stack.append((output, inverters + (kind == "inverter")))
            else:
                stops.append((kind, target, inverters))
    return stops


def trace_chain(netlist, chain, chain_out, owner, failures):
    flops = []
    latches = []
    sequence = []
    inverters = 0
    net = f"scan_in[{chain}]"
    last = net
    while True:
        stops = next_stops(netlist, net, chain_out) if net else []
        if not stops:
            failures.append(f"chain {chain} is broken after {last}: nothing on its output reaches a scan input or scan_out")
            return None
        if len(stops) > 1:
            names = ", ".join(sorted(target for _, target, _ in stops)[:4])
            failures.append(f"chain {chain} branches after {last} into {names}")
            return None
        kind, target, path_inverters = stops[0]
        inverters += path_inverters
        if kind == "port":
            if target != f"scan_out[{chain}]":
                failures.append(f"chain {chain} ends at {target}")
                return None
            return {"flops": flops, "latches": latches, "sequence": sequence, "inverters": inverters}
        pins = netlist.instances[target][2]
        sequence.append(target)
        if kind == "latch":
            latches.append(target)
            net = pins.get("Q")
        else:
            if target in owner:
                failures.append(f"flop {target} drives chain {owner[target]} and chain {chain}")
                return None
            owner[target] = chain
            flops.append(target)
            net = pins.get("QN")
        last = target


class ClockTracer:
    """Trace clock nets back to an input port through buffers, inverters and clock gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}

    def root(self, net):
        """Return the clock port of a net and whether the net is inverted from it, or raise ValueError."""
        if net is None:
            raise ValueError("the clock pin is not connected")
        path = []
        inverted = False
        current = net
        while current not in self.roots:
            path.append((current, inverted))
            if len(path) > 256:
                raise ValueError(f"net {net} is more than 256 cells from a port")
            port = self.netlist.ports.get(current)
            if port is not None and port[0] == "input":
                self.roots[current] = (current, False)
                path.pop()
                break
            if current in self.netlist.aliases:
                current = self.netlist.aliases[current]
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                raise ValueError(f"net {current} has no driver")
            name, cell_type, _ = driver
            kind, pins = None, {}
            if name in self.netlist.instances:
                _, kind, pins = self.netlist.instances[name]
            if kind in ("buffer", "inverter"):
                current = pins.get("A")
                inverted ^= kind == "inverter"
            elif kind == "clock gate":
                current = pins.get("CLK")
            else:
                raise ValueError(f"net {current} is driven by {name} ({cell_type}), not a buffer, inverter or clock gate")
            if current is None:
                raise ValueError(f"{name} ({cell_type}) has no clock input")
        port, end_inverted = self.roots[current]
        for step, step_inverted in path:
            self.roots[step] = (port, end_inverted ^ inverted ^ step_inverted)
        return self.roots[net]

    def name(self, net):
        port, inverted = self.root(net)
        return f"{port} inverted" if inverted else port


def check_clocks(netlist, chains, failures):
    """Check that every change of clock along a chain passes through a lockup latch on the launching clock."""
    tracer = ClockTracer(netlist)
    counts = {}
    hops = 0
    for chain, found in enumerate(chains):
        if found is None:
            continue
        previous = None
        previous_clock = None
        between = []
        for name in found["sequence"]:
            _, kind, pins = netlist.instances[name]
            try:
                clock = tracer.name(pins.get("CLK"))
            except ValueError as error:
                failures.append(f"chain {chain}, the clock of {name} cannot be traced to a port: {error}")
                break
            if kind == "latch":
                between.append((name, clock))
                continue
            counts[clock] = counts.get(clock, 0) + 1
            if previous is not None and clock != previous_clock:
                hops += 1
                if not between:
                    failures.append(f"chain {chain} changes clock from {previous_clock} to {clock} between {previous} and {name} with no lockup latch")
                elif all(latch_clock != previous_clock for _, latch_clock in between):
                    latches = ", ".join(f"{latch} on {latch_clock}" for latch, latch_clock in between)
                    failures.append(f"chain {chain} changes clock from {previous_clock} to {clock} between {previous} and {name}, but its lockup latch is not on {previous_clock} ({latches})")
                else:
                    latches = ", ".join(latch for latch, _ in between)
                    message(f"chain {chain} passes from {previous_clock} to {clock} after {previous} through lockup latch {latches}")
            elif between:
                latches = ", ".join(latch for latch, _ in between)
                message(f"chain {chain} has lockup latch {latches} between two flops on {clock}")
            previous = name
            previous_clock = clock
            between = []
    summary = ", ".join(f"{count} on {clock}" for clock, count in sorted(counts.items()))
    changes = "1 change" if hops == 1 else f"{hops} changes"
    message(f"scan flop clocks traced to their ports: {summary}, {changes} of clock along the chains")
    return counts


def model_names(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(MODULE.findall(stream.read()))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="galena_ime")
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--balance", type=float, default=0.05, help="largest deviation of a chain length from the mean")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog files whose modules the netlist may use")
    parser.add_argument("--empty-models", help="file to write empty modules for physical-only cells without a model")
    parser.add_argument("--header", help="SystemVerilog include to write with the chain lengths and inversions")
    arguments = parser.parse_args()

    # Read the netlist
    message(f"reading {arguments.netlist}")
    netlist = read_netlist(arguments.netlist, arguments.top)
    failures = []
    if netlist.module is None:
        print(f"FAIL scan-sim: {arguments.netlist} has no module {arguments.top}")
        return 1
    submodules = sorted(set(netlist.cell_types) & set(netlist.modules))
    if submodules:
        print(f"FAIL scan-sim: the netlist is hierarchical ({', '.join(submodules[:3])}), the trace needs a flat one")
        return 1
    flop_count = sum(1 for cell_type, kind, _ in netlist.instances.values() if kind == "flop")
    message(f"{sum(netlist.cell_types.values())} instances, {flop_count} scan flops")

    # Check that every cell type has a model
    if arguments.models:
        known = model_names(arguments.models)
        missing = sorted(set(netlist.cell_types) - known)
        physical = [name for name in missing if PHYSICAL.match(name) and name not in netlist.connected_types]
        for name in sorted(set(missing) - set(physical)):
            failures.append(f"no simulation model for {name} ({netlist.cell_types[name]} instances)")
        if arguments.empty_models:
            with open(arguments.empty_models, "w") as stream:
                stream.write("// Empty models of physical-only cells, written by scripts/scan_trace.py\n")
                for name in physical:
                    stream.write(f"\nmodule {name};\nendmodule\n")
        if physical:
            message(f"empty models for {', '.join(physical)}")

    # Check the scan ports
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        found = netlist.ports.get(port)
        if found is None or found[0] != direction or found[1] != arguments.chains or found[2] != 0:
            failures.append(f"{port} is not an {direction} [{arguments.chains - 1}:0]")
    if failures:
        for failure in failures:
            print(f"FAIL scan-sim: {failure}")
        return 1

    # Trace every chain from its scan input
    chain_out = {f"scan_out[{chain}]" for chain in range(arguments.chains)}
    owner = {}
    chains = [trace_chain(netlist, chain, chain_out, owner, failures) for chain in range(arguments.chains)]

    # Report each chain
    message(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'inversions':>10} {'lockup':>6}  first and last flop")
    for chain, found in enumerate(chains):
        if found is None:
            message(f"{chain:>5} {'broken':>6}")
            continue
        flops = found["flops"]
        inversions = len(flops) + found["inverters"]
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "none"
        message(f"{chain:>5} {len(flops):>6} {found['inverters']:>9} {inversions:>10} {len(found['latches']):>6}  {ends}")

    # Check every change of clock along the chains
    check_clocks(netlist, chains, failures)

    # Check balance and coverage
    lengths = [len(found["flops"]) for found in chains if found is not None]
    if lengths:
        mean = statistics.mean(lengths)
        for chain, found in enumerate(chains):
            if found is not None and abs(len(found["flops"]) - mean) > arguments.balance * mean:
                failures.append(f"chain {chain} has {len(found['flops'])} flops, more than {arguments.balance:.0%} from the mean of {mean:.1f}")
        message(f"chain lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f}")
    unchained = sorted(name for name, (_, kind, _) in netlist.instances.items() if kind == "flop" and name not in owner)
    if unchained:
        examples = ", ".join(unchained[:3]) + (" and more" if len(unchained) > 3 else "")
        count = f"{len(unchained)} scan flop is" if len(unchained) == 1 else f"{len(unchained)} scan flops are"
        failures.append(f"{count} on no chain: {examples}")
    message(f"{len(owner)} of {flop_count} scan flops on chains")

    if failures:
        for failure in failures:
            print(f"FAIL scan-sim: {failure}")
        return 1

    # Write the chain figures for the testbench
    if arguments.header:
        with open(arguments.header, "w") as stream:
            stream.write(f"// Scan chains of {arguments.netlist}, written by scripts/scan_trace.py\n\n")
            stream.write(f"localparam int CHAINS = {arguments.chains};\n")
            stream.write(f"localparam int LONGEST = {max(lengths)};\n\n")
            for function, values in (
                ("chain_length", [len(found["flops"]) for found in chains]),
                ("chain_inversions", [len(found["flops"]) + found["inverters"] for found in chains]),
            ):
                stream.write(f"function automatic int {function}(int chain);\n  case (chain)\n")
                for chain, value in enumerate(values):
                    stream.write(f"    {chain}: return {value};\n")
                stream.write("    default: return 0;\n  endcase\nendfunction\n\n")
    message(f"structure of {arguments.chains} chains is sound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
