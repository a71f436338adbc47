#!/usr/bin/env python3
# Functional ECO patch

import argparse
import gzip
import itertools
import hashlib
import math
import re
import subprocess
import sys
import threading
from collections import defaultdict

# Registers whose name changes with the new RTL (base name, new name)
# The eight ring flops of bits 71:64 leave the upper shift group for the one that takes a capture.
RENAMED = [
    (r"u_ring/shift_high\[(6[4-9]|7[01])\]", r"u_ring/shift_low[\1]"),
]

# Registers and clock gates that the new function may add or change
CHANGED = [
    r"u_ring/shift_(high|low)\[(6[4-9]|7[01])\]",
    r"u_ring/status_copy\[(5[6-9]|6[0-3])\]",
    r"u_config/status_hold\[(5[6-9]|6[0-3])\]",
    r"u_config/acc_saturated\[[0-7]\]",
    r"u_config/u_saturated_gate/u_icg",
    r"u_engine/.*saturat.*",
]

# Scan cell for each plain flop of the synthesis
SCAN_MASTER = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Inverter for a new net that is the complement of a base net
INVERTER = "INVx1_ASAP7_75t_SL"

BUFFER_CLASSES = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d|^MAJI?$")
TERMS = re.compile(r"^(AOI?|OAI?)\d+$")
IGNORED = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


# Random simulation patterns for matching nets by function
PATTERNS = 1024
ALL = (1 << PATTERNS) - 1
GATE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")


def random_word(key):
    digest = hashlib.shake_256(repr(key).encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


# Half the patterns give every bit of a bus but its top one a common value, so that sums reach their rails
BUS = re.compile(r"^(.*)\[(\d+)\]$")
HALF = (1 << (PATTERNS // 2)) - 1
BUS_TOPS = {}


def seed_value(key):
    value = random_word(key)
    name = key[1] if len(key) > 1 else ""
    match = BUS.match(name) if isinstance(name, str) else None
    if match is None or match.group(1) not in BUS_TOPS:
        return value
    bus, index = match.group(1), int(match.group(2))
    shared = random_word(("bus", bus, index == BUS_TOPS[bus]))
    return (value & HALF) | (shared & ~HALF & ALL)


def evaluate(group, values):
    """Output of a cell of the given class on simulation words, or None for an unknown class."""
    if group == "INV":
        return ~values["A"] & ALL
    if group in BUFFER_CLASSES:
        return values["A"]
    if group == "TIEHI":
        return ALL
    if group == "TIELO":
        return 0
    match = GATE.match(group)
    if match:
        kind = match.group(1)
        result = 0 if kind in ("OR", "NOR", "XOR", "XNOR") else ALL
        for value in values.values():
            if kind in ("AND", "NAND"):
                result &= value
            elif kind in ("OR", "NOR"):
                result |= value
            else:
                result ^= value
        return (~result & ALL) if kind in ("NAND", "NOR", "XNOR") else result
    if group in ("MAJ", "MAJI"):
        a, b, c = values["A"], values["B"], values["C"]
        result = (a & b) | (a & c) | (b & c)
        return (~result & ALL) if group == "MAJI" else result
    if TERMS.match(group):
        terms = defaultdict(list)
        for pin, value in values.items():
            terms[pin.rstrip("0123456789")].append(value)
        outer_and = group.startswith("OA")
        result = ALL if outer_and else 0
        for term in terms.values():
            inner = 0 if outer_and else ALL
            for value in term:
                inner = (inner | value) if outer_and else (inner & value)
            result = (result & inner) if outer_and else (result | inner)
        return (~result & ALL) if group.startswith(("AOI", "OAI")) else result
    return None


def smt_expression(group, inputs):
    """SMT-LIB expression of a cell of the given class, or None for an unknown class."""
    def join(operator, items):
        return items[0] if len(items) == 1 else f"({operator} {' '.join(items)})"
    if group == "INV":
        return f"(not {inputs['A']})"
    if group in BUFFER_CLASSES:
        return inputs["A"]
    if group == "TIEHI":
        return "true"
    if group == "TIELO":
        return "false"
    match = GATE.match(group)
    if match:
        kind = match.group(1)
        items = [inputs[pin] for pin in sorted(inputs)]
        operator = {"AND": "and", "NAND": "and", "OR": "or", "NOR": "or", "XOR": "xor", "XNOR": "xor"}[kind]
        expression = join(operator, items)
        return f"(not {expression})" if kind in ("NAND", "NOR", "XNOR") else expression
    if group in ("MAJ", "MAJI"):
        a, b, c = inputs["A"], inputs["B"], inputs["C"]
        expression = f"(or (and {a} {b}) (and {a} {c}) (and {b} {c}))"
        return f"(not {expression})" if group == "MAJI" else expression
    if TERMS.match(group):
        terms = defaultdict(list)
        for pin in sorted(inputs):
            terms[pin.rstrip("0123456789")].append(inputs[pin])
        outer_and = group.startswith("OA")
        inner = [join("or" if outer_and else "and", items) for items in terms.values()]
        expression = join("and" if outer_and else "or", inner)
        return f"(not {expression})" if group.startswith(("AOI", "OAI")) else expression
    return None


# Liberty functions of the cells, to hold the cell models above to them
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            found = re.search(r'pin\s*\(\s*"?Y"?\s*\)[^}]*?function\s*:\s*"([^"]+)"', body, re.S)
            if found:
                functions[match.group(1)] = found.group(1)
    return functions


def liberty_value(function, values):
    """Value of a Liberty function for one assignment of its pins."""
    spaced = function
    for symbol in "!()*+^&|":
        spaced = spaced.replace(symbol, f" {symbol} ")
    python = []
    operand = False
    for token in spaced.split():
        if token in ("*", "&", "+", "|", "^"):
            python.append({"*": " and ", "&": " and ", "+": " or ", "|": " or ", "^": " != "}[token])
            operand = False
            continue
        # Juxtaposition is an and
        if operand and token in ("!", "(") or operand and token not in (")",):
            python.append(" and ")
        if token == "!":
            python.append(" not ")
            operand = False
        elif token == "(":
            python.append("(")
            operand = False
        elif token == ")":
            python.append(")")
            operand = True
        else:
            python.append(f"values[{token!r}]")
            operand = True
    return bool(eval("".join(python), {"values": values}))


def check_models(masters, functions):
    """Masters whose model disagrees with Liberty, or that have no Liberty function."""
    wrong = []
    for master in sorted(masters):
        group = cell_class(master)
        if group in BUFFER_CLASSES or group.startswith("TIE") or master not in functions:
            if master not in functions and not (group in BUFFER_CLASSES or group.startswith("TIE")):
                wrong.append(f"{master} has no Liberty function")
            continue
        function = functions[master]
        pins = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))
        for combination in itertools.product((False, True), repeat=len(pins)):
            values = dict(zip(pins, combination))
            model = evaluate(group, {pin: ALL if value else 0 for pin, value in values.items()})
            if model is None or (model == ALL) != liberty_value(function, values):
                wrong.append(f"{master} ({function}) differs at {values}")
                break
    return wrong


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return plain(name).split("$")[0]


def cell_class(master):
    group = re.sub(r"x[0-9p]+f?_ASAP7_75t_\w+$", "", master)
    return "INV" if group == "CKINVDC" else group


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.pins = defaultdict(dict)
        self.nets = {}
        self.ports = {}
        self.masters = {}
        self.mterms = defaultdict(dict)
        self.modinsts = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "inst":
                    name, master, x, y, status, dont_touch = fields[1:7]
                    self.insts[name] = {"master": master, "x": int(x), "y": int(y),
                                        "status": status, "dont_touch": dont_touch == "1"}
                elif kind == "pin":
                    self.pins[fields[1]][fields[2]] = fields[3]
                elif kind == "net":
                    self.nets[fields[1]] = {"sig": fields[2], "special": fields[3] == "1"}
                elif kind == "port":
                    self.ports[fields[1]] = {"dir": fields[2], "net": fields[3]}
                elif kind == "master":
                    self.masters[fields[1]] = {"type": fields[2], "sequential": fields[3] == "1"}
                elif kind == "mterm":
                    self.mterms[fields[1]][fields[2]] = (fields[3], fields[4])
                elif kind == "modinst":
                    self.modinsts[fields[1]] = fields[2]
                else:
                    sys.exit(f"FAIL eco-patch: {path} line {number} is not a dump record")
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            master = self.insts[name]["master"]
            for pin, net in pins.items():
                direction, signal = self.mterms[master][pin]
                if signal in ("POWER", "GROUND"):
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, entry in self.ports.items():
            if entry["dir"] == "INPUT":
                self.driver[entry["net"]] = ("", port)
            else:
                self.loads[entry["net"]].append(("", port))
        self.canonical_cache = {}

    def kind(self, name):
        master = self.insts[name]["master"]
        group = cell_class(master)
        if self.masters[master]["type"] == "BLOCK":
            return "macro"
        if IGNORED.match(master):
            return "ignored"
        if group.startswith("ICG"):
            return "gate"
        if self.masters[master]["sequential"]:
            return "register"
        if group.startswith("TIE"):
            return "tie"
        if group in BUFFER_CLASSES:
            return "buffer"
        return "logic"

    def inputs(self, name):
        master = self.insts[name]["master"]
        return {pin: net for pin, net in self.pins[name].items()
                if self.mterms[master][pin][0] == "INPUT" and self.mterms[master][pin][1] not in ("POWER", "GROUND")}

    def outputs(self, name):
        master = self.insts[name]["master"]
        return {pin: net for pin, net in self.pins[name].items() if self.mterms[master][pin][0] == "OUTPUT"}

    # Net behind buffers and inverter pairs
    def canonical(self, net):
        if net in self.canonical_cache:
            return self.canonical_cache[net]
        result = net
        driver = self.driver.get(net)
        if driver is not None and driver[0] != "":
            inst = driver[0]
            group = cell_class(self.insts[inst]["master"])
            if group in BUFFER_CLASSES:
                result = self.canonical(self.inputs(inst)["A"])
            elif group == "INV":
                before = self.canonical(self.inputs(inst)["A"])
                inverter = self.driver.get(before)
                if inverter and inverter[0] and cell_class(self.insts[inverter[0]]["master"]) == "INV":
                    result = self.canonical(self.inputs(inverter[0])["A"])
        self.canonical_cache[net] = result
        return result

    # Cells whose outputs reach a port or a macro
    def live_cells(self):
        live = set()
        queue = [entry["net"] for entry in self.ports.values() if entry["dir"] != "INPUT"]
        for name in self.insts:
            if self.kind(name) == "macro":
                queue.extend(self.inputs(name).values())
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "" or driver[0] in live:
                continue
            live.add(driver[0])
            queue.extend(self.inputs(driver[0]).values())
        return live

    def location(self, name):
        return self.insts[name]["x"], self.insts[name]["y"]

    # Clock source of a clock pin: a clock gate's name or a port
    def clock_source(self, net):
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "":
                return "port " + driver[1]
            inst = driver[0]
            kind = self.kind(inst)
            if kind == "gate":
                return "gate " + re.sub(r"_clone\d+$", "", plain(inst))
            group = cell_class(self.insts[inst]["master"])
            if kind == "buffer" or group == "INV":
                net = self.inputs(inst)["A"]
                continue
            return "cell " + plain(inst)
        return None


def input_key(group, inputs):
    if SYMMETRIC.match(group):
        return (group, tuple(sorted(inputs.values())))
    groups = defaultdict(list)
    for pin, value in inputs.items():
        groups[pin.rstrip("0123456789")].append(value)
    terms = [(letter, tuple(sorted(values))) for letter, values in groups.items()]
    # Terms of an and-or or or-and cell can trade places
    if TERMS.match(group):
        return (group, tuple(sorted(values for letter, values in terms)))
    return (group, tuple(sorted(terms)))


# Clock gate master by the number of registers it clocks, as the clock tree step sizes the base's gates
def gate_master(sizes, count):
    for limit, master in sizes:
        if count <= limit:
            return master
    raise SystemExit(f"FAIL eco-patch: no clock gate size for {count} registers")


class Patch:
    def __init__(self, base, new, prefix):
        self.base = base
        self.new = new
        self.prefix = prefix
        self.renamed = {}
        self.lines = []
        self.created_nets = {}
        self.created_cells = {}
        self.mapping = {}
        self.count = 0
        self.base_registers = {}
        for name in base.insts:
            if base.kind(name) in ("register", "gate", "macro"):
                self.base_registers[self.rename(register_key(name))] = name
        self.inverted = {}
        self.candidates = set()
        self.refuted = set()
        self.proved = set()
        self.build_index()
        self.build_signatures()

    def rename(self, key):
        for pattern, replacement in RENAMED:
            if re.fullmatch(pattern, key):
                renamed = re.sub(pattern, replacement, key)
                return renamed
        return key

    # Structural classes of the base nets
    # Gates of one function on the same classes of inputs drive one class, so duplicated logic counts once.
    def build_index(self):
        base = self.base
        self.base_index = {}
        self.classes = {}
        self.members = defaultdict(list)
        for net in base.nets:
            if base.nets[net]["special"]:
                continue
            value = self.base_class(net)
            self.members[value].append(net)

    def base_class(self, net):
        base = self.base
        net = base.canonical(net)
        if net in self.classes:
            return self.classes[net]
        driver = base.driver.get(net)
        if driver is None:
            value = ("undriven", net)
        elif driver[0] == "":
            value = ("port", driver[1])
        else:
            inst, pin = driver
            kind = base.kind(inst)
            if kind == "tie":
                value = ("tie", cell_class(base.insts[inst]["master"]))
            elif kind in ("register", "macro", "gate"):
                value = ("register", self.rename(register_key(inst)) if kind != "macro" else plain(inst), pin)
            else:
                group = cell_class(base.insts[inst]["master"])
                inputs = {p: self.base_class(n) for p, n in base.inputs(inst).items()}
                key = input_key(group, inputs)
                value = self.base_index.setdefault(key, ("logic", len(self.base_index)))
        self.classes[net] = value
        return value

    # Simulation word of a net; registers, ports and macros are the shared inputs
    def signature(self, netlist, cache, net, base_side):
        net = netlist.canonical(net)
        if net in cache:
            return cache[net]
        driver = netlist.driver.get(net)
        value = None
        if driver is None:
            value = seed_value(("undriven", base_side, net))
        elif driver[0] == "":
            value = seed_value(("port", driver[1]))
        else:
            inst, pin = driver
            kind = netlist.kind(inst)
            if kind in ("register", "gate"):
                key = register_key(inst)
                value = seed_value(("register", self.rename(key) if base_side else key, pin))
            elif kind == "macro":
                value = seed_value(("macro", plain(inst), pin))
            else:
                inputs = {p: self.signature(netlist, cache, n, base_side) for p, n in netlist.inputs(inst).items()}
                value = evaluate(cell_class(netlist.insts[inst]["master"]), inputs)
                if value is None:
                    value = seed_value(("cell", base_side, inst))
        cache[net] = value
        return value

    @staticmethod
    def reliable(value):
        ones = bin(value).count("1")
        return PATTERNS // 16 < ones < PATTERNS - PATTERNS // 16

    def build_signatures(self):
        for netlist in (self.base, self.new):
            names = [register_key(inst) for inst in netlist.insts if netlist.kind(inst) in ("register", "gate")]
            names += [plain(port) for port in netlist.ports]
            for name in names:
                match = BUS.match(name)
                if match:
                    BUS_TOPS[match.group(1)] = max(BUS_TOPS.get(match.group(1), 0), int(match.group(2)))
        self.base_words = {}
        self.new_words = {}
        self.by_word = {}
        for net in self.base.nets:
            if self.base.nets[net]["special"]:
                continue
            value = self.signature(self.base, self.base_words, net, True)
            if self.reliable(value):
                self.by_word.setdefault(value, self.base.canonical(net))

    # SMT-LIB definition of a net, down to the shared inputs
    def smt_net(self, netlist, side, net, lines, names):
        net = netlist.canonical(net)
        if (side, net) in names:
            return names[(side, net)]
        driver = netlist.driver.get(net)
        symbol = None
        if driver is None:
            key = ("undriven", side, net)
        elif driver[0] == "":
            key = ("port", driver[1])
        else:
            inst, pin = driver
            kind = netlist.kind(inst)
            if kind in ("register", "gate"):
                name = register_key(inst)
                key = ("register", self.rename(name) if side == "b" else name, pin)
            elif kind == "macro":
                key = ("macro", plain(inst), pin)
            else:
                key = None
                group = cell_class(netlist.insts[inst]["master"])
                inputs = {p: self.smt_net(netlist, side, n, lines, names) for p, n in netlist.inputs(inst).items()}
                expression = smt_expression(group, inputs)
                if expression is None:
                    key = ("opaque", side, inst)
                else:
                    symbol = f"{side}{len(names)}"
                    lines.append(f"(define-fun {symbol} () Bool {expression})")
        if symbol is None:
            symbol = "v" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
            if symbol not in self.declared:
                self.declared.add(symbol)
                lines.append(f"(declare-const {symbol} Bool)")
        names[(side, net)] = symbol
        return symbol

    # Prove the simulation matches with the solver, and refute the others
    def prove_candidates(self, solver):
        pending = sorted(self.candidates - self.proved - self.refuted, key=repr)
        if not pending:
            return 0
        self.declared = set()
        lines = ["(set-option :timeout 20000)"]
        names = {}
        queries = []
        for new_net, base_net, inverted in pending:
            left = self.smt_net(self.new, "n", new_net, lines, names)
            right = self.smt_net(self.base, "b", base_net, lines, names)
            right = f"(not {right})" if inverted else right
            queries.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
        script = "\n".join(lines + queries) + "\n"
        result = subprocess.run([solver, "-smt2", "-in"], input=script, capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pending):
            raise SystemExit(f"FAIL eco-patch: the solver gave {len(answers)} answers to {len(pending)} queries: {result.stderr[:200]}")
        refuted = 0
        for pair, answer in zip(pending, answers):
            if answer == "unsat":
                self.proved.add(pair)
            else:
                self.refuted.add(pair)
                refuted += 1
        print(f"eco-patch: {len(pending) - refuted} matches by simulation proved, {refuted} refuted")
        return refuted

    def base_counterpart(self, new_name):
        key = register_key(new_name)
        base_name = self.base_registers.get(key)
        if base_name is None and self.new.kind(new_name) == "gate":
            base_name = self.base_registers.get(plain(new_name))
        return base_name

    # Value of a new net in the base: ("base", canonical net), ("new", new net) or ("tie", class)
    def map_net(self, net):
        new = self.new
        net = new.canonical(net)
        if net in self.mapping:
            return self.mapping[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"FAIL eco-patch: new net {net} has no driver")
        inst, pin = driver
        if inst == "":
            base_port = self.base.ports.get(pin)
            if base_port is None:
                raise SystemExit(f"FAIL eco-patch: port {pin} is not in the base")
            value = ("base", self.base_class(base_port["net"]))
        else:
            kind = new.kind(inst)
            if kind == "tie":
                value = ("base", ("tie", cell_class(new.insts[inst]["master"])))
            elif kind in ("register", "macro", "gate"):
                base_name = self.base_counterpart(inst)
                if base_name is None:
                    value = ("new", net)
                else:
                    base_net = self.base.pins[base_name].get(pin)
                    if base_net is None:
                        raise SystemExit(f"FAIL eco-patch: base {plain(base_name)} has no net on {pin}")
                    value = ("base", self.base_class(base_net))
            else:
                # A match by simulation stands only once the solver has proved it
                word = self.signature(new, self.new_words, net, False)
                for inverted, wanted in ((False, word), (True, ~word & ALL)):
                    if not self.reliable(word) or wanted not in self.by_word:
                        continue
                    pair = (net, self.by_word[wanted], inverted)
                    if pair in self.refuted:
                        continue
                    self.candidates.add(pair)
                    if inverted:
                        self.inverted[inst] = self.base_class(self.by_word[wanted])
                        value = ("new", net)
                    else:
                        value = ("base", self.base_class(self.by_word[wanted]))
                    self.mapping[net] = value
                    return value
                inputs = {p: self.map_net(n) for p, n in new.inputs(inst).items()}
                value = ("new", net)
                if all(v[0] == "base" for v in inputs.values()):
                    group = cell_class(new.insts[inst]["master"])
                    key = input_key(group, {p: v[1] for p, v in inputs.items()})
                    match = self.base_index.get(key)
                    if match is not None:
                        value = ("base", match)
                if value[0] == "new":
                    self.created_cells[inst] = "logic"
        self.mapping[net] = value
        return value

    @staticmethod
    def data_inputs(netlist, inst):
        master = netlist.insts[inst]["master"]
        scan = ("SI", "SE") if netlist.kind(inst) == "register" else ()
        return {pin: net for pin, net in netlist.inputs(inst).items()
                if netlist.mterms[master][pin][1] != "CLOCK" and pin != "CLK" and pin not in scan}

    @staticmethod
    def clock_pin(netlist, inst):
        master = netlist.insts[inst]["master"]
        for pin in netlist.inputs(inst):
            if pin == "CLK" or netlist.mterms[master][pin][1] == "CLOCK":
                return pin
        return None

    # Registers whose next state or clock differ from the base, and registers the base lacks
    def find_changes(self):
        new, base = self.new, self.base
        self.changed = []
        self.added = []
        self.dead = []
        self.moved_clocks = {}
        live = new.live_cells()
        for inst in new.insts:
            if new.kind(inst) not in ("register", "gate", "macro"):
                continue
            base_name = self.base_counterpart(inst)
            if base_name is None:
                if inst in live:
                    self.added.append(inst)
                else:
                    self.dead.append(inst)
                continue
            pin = self.clock_pin(new, inst)
            if pin is not None:
                new_clock = new.clock_source(new.pins[inst][pin])
                base_clock = base.clock_source(base.pins[base_name][pin])
                if new_clock != base_clock:
                    self.moved_clocks[inst] = (base_clock, new_clock)
            if not self.in_scope(inst):
                continue
            differs = False
            for pin, net in self.data_inputs(new, inst).items():
                base_net = base.pins[base_name].get(pin)
                if base_net is None or self.map_net(net) != ("base", self.base_class(base_net)):
                    differs = True
            if differs or inst in self.moved_clocks:
                self.changed.append(inst)

    def in_scope(self, inst):
        key = register_key(inst) if self.new.kind(inst) != "gate" else plain(inst)
        return any(re.fullmatch(pattern, key) for pattern in CHANGED)

    # Map every cone until each match by simulation is proved
    def settle(self, solver):
        for _ in range(20):
            self.mapping = {}
            self.inverted = {}
            self.candidates = set()
            self.find_changes()
            queue = [net for inst in self.changed + self.added for net in self.data_inputs(self.new, inst).values()]
            seen = set()
            while queue:
                net = self.new.canonical(queue.pop())
                if net in seen:
                    continue
                seen.add(net)
                if self.map_net(net)[0] != "new":
                    continue
                inst = self.new.driver[net][0]
                if self.new.kind(inst) == "logic" and inst not in self.inverted:
                    queue.extend(self.new.inputs(inst).values())
            if self.prove_candidates(solver) == 0:
                return
        raise SystemExit("FAIL eco-patch: matches by simulation still refuted after 20 rounds")

    # Check the changes against the list of what the function may touch
    def check_scope(self):
        return [plain(inst) for inst in self.added + list(self.moved_clocks) if not self.in_scope(inst)]

    # Working copy of the base connections, edited as the patch goes
    def start_edit(self):
        base = self.base
        self.connection = {name: dict(pins) for name, pins in base.pins.items()}
        self.cells = {name: dict(base.insts[name]) for name in base.insts}
        self.net_loads = defaultdict(set)
        for name, pins in self.connection.items():
            for pin, net in pins.items():
                if (name, pin) not in [base.driver.get(net)]:
                    self.net_loads[net].add((name, pin))
        self.new_nets = set()
        self.new_cells = {}
        self.edits = []

    def connect(self, inst, pin, net):
        old = self.connection.setdefault(inst, {}).get(pin)
        if old is not None:
            self.net_loads[old].discard((inst, pin))
            self.edits.append(("disconnect", inst, pin))
        self.connection[inst][pin] = net
        self.net_loads[net].add((inst, pin))
        self.edits.append(("connect", inst, pin, net))

    def fresh_name(self, template, kind):
        self.count += 1
        parent = template.rsplit("/", 1)[0] + "/" if "/" in template else ""
        return f"{parent}{self.prefix}_{kind}{self.count}"

    def driver_location(self, net):
        driver = self.base.driver.get(net)
        if driver is None or driver[0] == "" or driver[0] not in self.cells:
            return None
        return self.cells[driver[0]]["x"], self.cells[driver[0]]["y"]

    # The member of a class nearest to a place
    def nearest_member(self, value, place):
        members = [net for net in self.members[value] if not self.base.nets[net]["special"]]
        if not members:
            raise SystemExit(f"FAIL eco-patch: no base net carries {value}")
        def distance(net):
            where = self.driver_location(net)
            if where is None or place is None:
                return math.inf if where is None else 0
            return abs(where[0] - place[0]) + abs(where[1] - place[1])
        return min(members, key=lambda net: (distance(net), net))

    # Base clock nets that drive the given kind of clock pin, by clock port
    def clock_leaves(self, kind):
        base = self.base
        leaves = defaultdict(set)
        for inst, pins in base.pins.items():
            if base.kind(inst) != kind:
                continue
            pin = self.clock_pin(base, inst)
            if pin is None or pin not in pins:
                continue
            leaves[self.clock_port(pins[pin])].add(pins[pin])
        return leaves

    def clock_port(self, net):
        base = self.base
        for _ in range(64):
            driver = base.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "":
                return driver[1]
            inst = driver[0]
            if base.kind(inst) == "gate":
                net = base.pins[inst]["CLK"]
            else:
                inputs = base.inputs(inst)
                if "A" not in inputs:
                    return None
                net = inputs["A"]
        return None

    def build(self):
        new, base = self.new, self.base
        self.start_edit()
        created = {}
        places = {}

        # Names of the new cells and their output nets
        for inst in self.added:
            created[inst] = inst
        queue = []
        self.mapping = {}
        for inst in self.changed + self.added:
            for pin, net in self.data_inputs(new, inst).items():
                queue.append(net)
        logic = {}
        seen = set()
        while queue:
            net = new.canonical(queue.pop())
            if net in seen:
                continue
            seen.add(net)
            value = self.map_net(net)
            if value[0] != "new":
                continue
            inst = new.driver[net][0]
            if new.kind(inst) == "logic":
                logic[inst] = self.fresh_name(inst, "cell")
                if inst not in self.inverted:
                    queue.extend(new.inputs(inst).values())
        for inst, name in logic.items():
            created[inst] = name
        new_net_names = {}
        for inst in created:
            for pin, net in new.outputs(inst).items():
                canonical = new.canonical(net)
                self.mapping[canonical] = ("new", canonical)
                new_net_names[canonical] = self.fresh_name(created[inst], "net")
        self.new_net_names = new_net_names

        # Places: each new cell at the middle of what it connects
        base_of = {inst: self.base_counterpart(inst) for inst in self.changed}
        neighbours = defaultdict(list)
        for inst in created:
            if inst in self.inverted:
                neighbours[inst].append(("base", self.inverted[inst]))
                continue
            for pin, net in new.inputs(inst).items():
                value = self.mapping.get(new.canonical(net))
                if value and value[0] == "base":
                    neighbours[inst].append(("base", value[1]))
                elif value:
                    neighbours[inst].append(("new", new.driver[new.canonical(net)][0]))
        for inst in self.changed + self.added:
            for pin, net in self.data_inputs(new, inst).items():
                value = self.mapping.get(new.canonical(net))
                if value and value[0] == "new":
                    driver = new.driver[new.canonical(net)][0]
                    if inst in base_of:
                        neighbours[driver].append(("cell", base_of[inst]))
                    else:
                        neighbours[driver].append(("new", inst))
                        neighbours[inst].append(("new", driver))
        for inst in created:
            places[inst] = None
        for _ in range(8):
            for inst in created:
                points = []
                for kind, what in neighbours[inst]:
                    if kind == "cell":
                        points.append((self.cells[what]["x"], self.cells[what]["y"]))
                    elif kind == "base":
                        where = self.driver_location(self.nearest_member(what, places[inst]))
                        if where:
                            points.append(where)
                    elif places.get(what):
                        points.append(places[what])
                if points:
                    places[inst] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        # A new clock gate goes to the middle of its registers, as the clock tree step places the base's gates
        self.gate_loads = {}
        for inst in created:
            if new.kind(inst) != "gate":
                continue
            loads = [other for other in created if new.kind(other) == "register"
                     and new.clock_source(new.pins[other][self.clock_pin(new, other)]) == "gate " + plain(inst)]
            self.gate_loads[inst] = len(loads)
            points = [places[other] for other in loads if places[other]]
            if points:
                places[inst] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        for inst in created:
            if places[inst] is None:
                raise SystemExit(f"FAIL eco-patch: no place found for {plain(inst)}")
        self.places = places

        # Create the cells
        clock_nets = {new_net_names[new.canonical(net)] for inst in created if new.kind(inst) == "gate"
                      for net in new.outputs(inst).values()}
        for canonical, name in new_net_names.items():
            self.new_nets.add(name)
            self.edits.append(("net", name))
            if name in clock_nets:
                self.edits.append(("clock_net", name))
        for inst, name in created.items():
            master = new.insts[inst]["master"]
            if new.kind(inst) == "register":
                match = re.match(r"^(DFFHQNx\d)(_ASAP7_75t_\w+)$", master)
                if not match or match.group(1) not in SCAN_MASTER:
                    raise SystemExit(f"FAIL eco-patch: no scan cell for {master} of {plain(inst)}")
                master = SCAN_MASTER[match.group(1)] + match.group(2)
            if new.kind(inst) == "gate":
                master = gate_master(self.gate_sizes, self.gate_loads[inst])
            if inst in self.inverted:
                master = INVERTER
            x, y = places[inst]
            self.cells[name] = {"master": master, "x": x, "y": y}
            self.new_cells[name] = inst
            self.edits.append(("cell", name, master, x, y))

        # Wire the new cells and the changed registers
        def target(net, place):
            value = self.map_net(net)
            if value[0] == "new":
                return new_net_names[new.canonical(net)]
            return self.nearest_member(value[1], place)
        for inst, name in created.items():
            for pin, net in new.outputs(inst).items():
                canonical = new.canonical(net)
                if canonical in new_net_names:
                    self.connect(name, "Y" if inst in self.inverted else pin, new_net_names[canonical])
            if inst in self.inverted:
                self.connect(name, "A", self.nearest_member(self.inverted[inst], places[inst]))
                continue
            for pin, net in new.inputs(inst).items():
                if pin == self.clock_pin(new, inst):
                    continue
                self.connect(name, pin, target(net, places[inst]))
        for inst in self.changed:
            base_name = base_of[inst]
            place = (self.cells[base_name]["x"], self.cells[base_name]["y"])
            for pin, net in self.data_inputs(new, inst).items():
                wanted = target(net, place)
                if self.base_class(self.connection[base_name][pin]) != self.mapping[new.canonical(net)][1] \
                        or self.mapping[new.canonical(net)][0] == "new":
                    self.connect(base_name, pin, wanted)
        self.created = created
        self.renamed_cells = [(base_of[inst], inst) for inst in self.changed if register_key(base_of[inst]) != register_key(inst)]

        # Clocks, from the nearest copy of the gate that drives them in the new netlist
        leaves = {"register": self.clock_leaves("register"), "gate": self.clock_leaves("gate")}
        clocked = [(inst, created[inst]) for inst in created if new.kind(inst) in ("register", "gate")]
        clocked += [(inst, base_of[inst]) for inst in self.moved_clocks]
        def nearest(nets, place):
            def distance(net):
                where = self.driver_location(net) or place
                return abs(where[0] - place[0]) + abs(where[1] - place[1])
            return min(nets, key=lambda net: (distance(net), net))
        grouped = defaultdict(list)
        for inst, name in clocked:
            pin = self.clock_pin(new, inst)
            source = new.clock_source(new.pins[inst][pin])
            place = (self.cells[name]["x"], self.cells[name]["y"])
            if source.startswith("gate "):
                gate = source[5:]
                copies = [cell for cell in self.cells if self.cells[cell].get("master", "").startswith("ICG")
                          and re.fullmatch(re.escape(gate) + r"(_clone\d+)?", plain(cell))]
                added_gate = [created[i] for i in created if plain(i) == gate]
                if added_gate:
                    nets = [self.connection[added_gate[0]]["GCLK"]]
                elif copies:
                    grouped[gate].append((name, pin, place, copies))
                    continue
                else:
                    raise SystemExit(f"FAIL eco-patch: no clock gate {gate} in the base for {plain(inst)}")
            elif source.startswith("port "):
                kind = "gate" if new.kind(inst) == "gate" else "register"
                nets = sorted(leaves[kind].get(source[5:], ()))
                if not nets:
                    raise SystemExit(f"FAIL eco-patch: no {kind} leaf of {source} in the base")
            else:
                raise SystemExit(f"FAIL eco-patch: clock of {plain(inst)} comes from {source}")
            self.connect(name, pin, nearest(nets, place))

        # Registers that a base gate takes: one joins the gate's nearest copy; more get a copy of their own,
        # sized and placed as the clock tree step does for a group of registers (joined to the base's copies,
        # eight at a time they drove clock pins over the slew limit in run M)
        self.gate_clones = []
        for gate, members in sorted(grouped.items()):
            copies = members[0][3]
            if len(members) == 1:
                name, pin, place, _ = members[0]
                self.connect(name, pin, nearest([self.connection[cell]["GCLK"] for cell in copies], place))
                continue
            if len(members) > self.gate_max_sinks:
                raise SystemExit(f"FAIL eco-patch: {len(members)} registers for one copy of {gate}")
            xs = [member[2][0] for member in members]
            ys = [member[2][1] for member in members]
            place = (sum(xs) // len(xs), sum(ys) // len(ys))
            original = [cell for cell in copies if plain(cell) == gate]
            if not original:
                raise SystemExit(f"FAIL eco-patch: the base has clones of {gate} but not the gate itself")
            original = original[0]
            index = 1 + max([int(m.group(1)) for cell in copies
                             for m in [re.search(r"_clone(\d+)$", plain(cell))] if m] + [0])
            clone = f"{original}_clone{index}"
            net = f"{self.connection[original]['GCLK']}_clone{index}"
            if clone in self.cells or net in self.base.nets:
                raise SystemExit(f"FAIL eco-patch: {plain(clone)} or {plain(net)} exists already")
            nearest_copy = min(copies, key=lambda cell: (abs(self.cells[cell]["x"] - place[0]) +
                                                        abs(self.cells[cell]["y"] - place[1]), cell))
            master = gate_master(self.gate_sizes, len(members))
            self.new_nets.add(net)
            self.edits.append(("net", net))
            self.edits.append(("clock_net", net))
            self.cells[clone] = {"master": master, "x": place[0], "y": place[1]}
            self.new_cells[clone] = gate
            self.edits.append(("cell", clone, master, place[0], place[1]))
            port = self.clock_port(self.connection[nearest_copy]["CLK"])
            self.connect(clone, "CLK", nearest(sorted(leaves["gate"].get(port, ())), place))
            self.connect(clone, "ENA", self.connection[nearest_copy]["ENA"])
            self.connect(clone, "SE", self.connection[nearest_copy]["SE"])
            self.connect(clone, "GCLK", net)
            for name, pin, _, _ in members:
                self.connect(name, pin, net)
            span = max(xs) - min(xs) + max(ys) - min(ys)
            self.gate_clones.append((clone, master, len(members), span))

    # Chain of a flop, found by walking its scan inputs back to a scan input port
    def chain_of(self, flop, memo):
        path = []
        node = flop
        while node not in memo:
            path.append(node)
            pin = "SI" if "SI" in self.connection[node] else "D"
            driver = self.base.driver.get(self.base.canonical(self.connection[node][pin]))
            if driver is None:
                memo[node] = None
                break
            if driver[0] == "":
                memo[node] = driver[1]
                break
            node = driver[0]
            if node not in self.connection or len(path) > 5000:
                memo[node] = None
                break
        for visited in path:
            memo[visited] = memo[node]
        return memo[flop]

    def new_clock_port(self, inst):
        new = self.new
        net = new.pins[inst][self.clock_pin(new, inst)]
        for _ in range(64):
            driver = new.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "":
                return driver[1]
            cell = driver[0]
            net = new.pins[cell]["CLK"] if new.kind(cell) == "gate" else new.inputs(cell).get("A")
        return None

    # Added flops join a chain of their own clock, spread over the chains
    def stitch(self):
        base = self.base
        flops = [name for name in base.insts if base.insts[name]["master"].startswith("SDF")]
        memo = {}
        chain = {flop: self.chain_of(flop, memo) for flop in flops}
        clock_of = {flop: self.clock_port(base.pins[flop]["CLK"]) for flop in flops}
        before = {}
        for flop in flops:
            driver = base.driver.get(base.canonical(base.pins[flop]["SI"]))
            before[flop] = driver[0] if driver else None
        lengths = defaultdict(int)
        for flop in flops:
            lengths[chain[flop]] += 1
        added = defaultdict(int)
        self.stitched = []
        for inst in [i for i in self.added if self.new.kind(i) == "register"]:
            name = self.created[inst]
            clock = self.new_clock_port(inst)
            place = (self.cells[name]["x"], self.cells[name]["y"])
            # The flop before the insertion point shares the clock, so no hop changes clock
            candidates = [flop for flop in flops if chain[flop] and clock_of[flop] == clock
                          and before[flop] in clock_of and clock_of[before[flop]] == clock]
            if not candidates:
                raise SystemExit(f"FAIL eco-patch: no chain of {clock} for {plain(inst)}")
            def rank(flop):
                where = self.cells[flop]
                return (added[chain[flop]], abs(where["x"] - place[0]) + abs(where["y"] - place[1]), flop)
            after = min(candidates, key=rank)
            added[chain[after]] += 1
            lengths[chain[after]] += 1
            self.connect(name, "SI", self.connection[after]["SI"])
            self.connect(after, "SI", self.connection[name]["QN"])
            self.connect(name, "SE", self.connection[after]["SE"])
            flops.append(name)
            clock_of[name] = clock
            chain[name] = chain[after]
            before[name] = before[after]
            before[after] = name
            self.stitched.append((name, chain[after], after))
        self.chain_lengths = dict(lengths)

    # Remove the cells that drive nothing any more
    def sweep(self):
        base = self.base
        removed = []
        while True:
            dead = []
            for name, cell in self.cells.items():
                if name in self.new_cells or name not in base.insts:
                    continue
                if base.kind(name) not in ("logic", "buffer", "gate", "tie"):
                    continue
                outputs = [net for pin, net in self.connection.get(name, {}).items()
                           if base.mterms[cell["master"]][pin][0] == "OUTPUT"]
                if outputs and all(not self.net_loads[net] and not self.port_loads(net) for net in outputs):
                    dead.append(name)
            if not dead:
                break
            for name in dead:
                for pin, net in self.connection.pop(name).items():
                    self.net_loads[net].discard((name, pin))
                del self.cells[name]
                removed.append(name)
                self.edits.append(("remove", name))
        self.removed = removed
        gone = set(removed)
        for net in base.nets:
            if base.nets[net]["special"] or self.net_loads[net] or self.port_loads(net):
                continue
            driver = base.driver.get(net)
            if driver is not None and driver[0] in gone:
                self.edits.append(("remove_net", net))

    def port_loads(self, net):
        return any(entry["net"] == net for entry in self.base.ports.values())

    def write(self, path):
        with open(path, "w") as out:
            out.write("# Written by flow/eco_patch.py: the edit list of the functional ECO\n\n")
            out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n")
            out.write("proc eco_inst {name} {\n  set inst [[ord::get_db_block] findInst $name]\n"
                      "  if {$inst eq \"NULL\"} { error \"ECO patch: no cell $name\" }\n  return $inst\n}\n\n")
            out.write("proc eco_net {name} {\n  set net [[ord::get_db_block] findNet $name]\n"
                      "  if {$net eq \"NULL\"} { error \"ECO patch: no net $name\" }\n  return $net\n}\n\n")
            # A new cell whose hierarchy the base lacks gets its module instances, so that the timer finds
            # the cell and its nets by their hierarchical names, in the parasitics too
            modules = {}
            for edit in self.edits:
                if edit[0] != "cell" or "/" not in edit[1]:
                    continue
                levels = edit[1].split("/")[:-1]
                for depth in range(1, len(levels) + 1):
                    path = "/".join(levels[:depth])
                    if path in self.base.modinsts or path in modules:
                        continue
                    if path not in self.new.modinsts:
                        raise SystemExit(f"FAIL eco-patch: no module instance {plain(path)} in the new netlist")
                    parent = "/".join(levels[:depth - 1])
                    parent_module = "[$block getTopModule]" if not parent else \
                        (modules[parent] if parent in modules else
                         f"[$block findModule {{{self.base.modinsts[parent]}}}]")
                    if not parent_module.startswith("$") and parent:
                        out.write(f"if {{{parent_module} eq \"NULL\"}} "
                                  f"{{ error {{ECO patch: no module {self.base.modinsts[parent]}}} }}\n")
                    variable = f"eco_module_{len(modules) + 1}"
                    modules[path] = f"${variable}"
                    out.write(f"set {variable} [odb::dbModule_create $block {{{self.new.modinsts[path]}}}]\n")
                    out.write(f"if {{${variable} eq \"NULL\"}} "
                              f"{{ error {{ECO patch: module {self.new.modinsts[path]} exists already}} }}\n")
                    out.write(f"if {{[odb::dbModInst_create {parent_module} ${variable} {{{levels[depth - 1]}}}] eq \"NULL\"}} "
                              f"{{ error {{ECO patch: module instance {path} not created}} }}\n")
            self.new_modules = sorted(modules)
            for edit in self.edits:
                kind = edit[0]
                if kind == "net":
                    out.write(f"odb::dbNet_create $block {{{edit[1]}}}\n")
                elif kind == "clock_net":
                    out.write(f"[eco_net {{{edit[1]}}}] setSigType CLOCK\n")
                elif kind == "cell":
                    _, name, master, x, y = edit
                    out.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]\n")
                    out.write(f"$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\n")
                    parent = name.rsplit("/", 1)[0] if "/" in name else ""
                    if parent in modules:
                        out.write(f"{modules[parent]} addInst $inst\n")
                elif kind == "disconnect":
                    out.write(f"[[eco_inst {{{edit[1]}}}] findITerm {edit[2]}] disconnect\n")
                elif kind == "connect":
                    out.write(f"[[eco_inst {{{edit[1]}}}] findITerm {edit[2]}] connect [eco_net {{{edit[3]}}}]\n")
                elif kind == "remove":
                    out.write(f"odb::dbInst_destroy [eco_inst {{{edit[1]}}}]\n")
                elif kind == "remove_net":
                    out.write(f"odb::dbNet_destroy [eco_net {{{edit[1]}}}]\n")
            for old, new in self.renamed_cells:
                out.write(f"[eco_inst {{{old}}}] rename {{{new}}}\n")
            out.write(f"puts \"ECO patch: {len(self.new_cells)} cells added, {len(self.removed)} removed\"\n")


def unit(name):
    return plain(name).split("/")[0] if "/" in plain(name) else "top"


def main():
    parser = argparse.ArgumentParser(description="Write the ECO edit list from the base and the resynthesized netlist")
    parser.add_argument("base", nargs="?", help="dump of the database to patch")
    parser.add_argument("new", nargs="?", help="dump of the resynthesized netlist")
    parser.add_argument("edits", nargs="?", help="Tcl edit list to write")
    parser.add_argument("--models-only", action="store_true", help="only hold every cell model to the Liberty files")
    parser.add_argument("--report", help="summary to write")
    parser.add_argument("--solver", default="z3", help="SMT solver that proves the matches by simulation")
    parser.add_argument("--gate-sizes", default="",
                        help="clock gate masters by register count, as the clock tree step sizes them: 'COUNT MASTER ...'")
    parser.add_argument("--gate-max-sinks", type=int, default=24, help="most registers on one copy of a clock gate")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files whose functions the cell models must equal")
    args = parser.parse_args()

    # Hold every modelled cell of the Liberty files to its function
    if args.models_only:
        functions = liberty_functions(args.liberty)
        masters = {master for master in functions if evaluate(cell_class(master), defaultdict(int)) is not None
                   or cell_class(master) in BUFFER_CLASSES}
        wrong = check_models(masters, functions)
        for line in wrong:
            print(f"FAIL eco-patch: cell model of {line}")
        print(f"eco-patch: {len(masters) - len(wrong)} of {len(masters)} cell models equal their Liberty functions")
        return 1 if wrong or not masters else 0
    if not (args.base and args.new and args.edits):
        parser.error("give the base dump, the new dump and the edit list")

    print(f"eco-patch: reading {args.base}")
    base = Netlist(args.base)
    print(f"eco-patch: reading {args.new}")
    new = Netlist(args.new)

    # Hold the cell models to Liberty
    functions = liberty_functions(args.liberty)
    used = {master for netlist in (base, new) for master in netlist.masters
            if netlist.masters[master]["type"] == "CORE" and not netlist.masters[master]["sequential"]
            and not IGNORED.match(master) and not cell_class(master).startswith("ICG")}
    wrong = check_models(used, functions)
    for line in wrong:
        print(f"FAIL eco-patch: cell model of {line}")
    if wrong:
        return 1
    print(f"eco-patch: the models of {len(used)} cells equal their Liberty functions")
    patch = Patch(base, new, "eco")
    sizes = args.gate_sizes.split()
    if not sizes or len(sizes) % 2:
        print(f"FAIL eco-patch: --gate-sizes '{args.gate_sizes}' is not a list of register counts and masters")
        return 1
    patch.gate_sizes = [(int(sizes[i]), sizes[i + 1]) for i in range(0, len(sizes), 2)]
    patch.gate_max_sinks = args.gate_max_sinks

    # Find what the function changes
    patch.settle(args.solver)
    for inst in patch.dead:
        print(f"eco-patch: {plain(inst)} drives nothing in the new netlist and is left out")
    unexpected = patch.check_scope()
    if unexpected:
        for name in unexpected:
            print(f"FAIL eco-patch: {name} changes but is not one of the registers the function may touch")
        return 1

    # Build the edit
    patch.build()
    if patch.candidates - patch.proved:
        print(f"FAIL eco-patch: {len(patch.candidates - patch.proved)} matches by simulation were used without a proof")
        return 1
    patch.stitch()
    patch.sweep()
    patch.write(args.edits)

    lines = [f"registers changed: {len(patch.changed)}", f"registers added: {len(patch.added)}",
             f"clocks moved: {len(patch.moved_clocks)}", f"cells added: {len(patch.new_cells)}",
             f"cells removed: {len(patch.removed)}"]
    by_unit = defaultdict(lambda: [0, 0, 0])
    for name, source in patch.new_cells.items():
        by_unit[unit(name)][0] += 1
    for name in patch.removed:
        by_unit[unit(name)][1] += 1
    for inst in patch.changed:
        by_unit[unit(inst)][2] += 1
    lines.append("unit  cells added  cells removed  registers changed")
    for name in sorted(by_unit):
        added, removed, changed = by_unit[name]
        lines.append(f"{name}  {added}  {removed}  {changed}")
    for inst in sorted(patch.changed):
        lines.append(f"changed {plain(inst)}")
    for inst in sorted(patch.added):
        lines.append(f"added {plain(inst)}")
    for inst, (before, after) in sorted(patch.moved_clocks.items()):
        lines.append(f"clock of {plain(inst)}: {before} -> {after}")
    for old, renamed in patch.renamed_cells:
        lines.append(f"renamed {plain(old)} -> {plain(renamed)}")
    for inst, count in sorted(patch.gate_loads.items()):
        lines.append(f"clock gate {plain(patch.created[inst])}: {patch.cells[patch.created[inst]]['master']} "
                     f"for {count} registers")
    for clone, master, count, span in patch.gate_clones:
        lines.append(f"clock gate copy {plain(clone)}: {master} for {count} registers within {span / 1000:.1f} um")
    for path in patch.new_modules:
        lines.append(f"module instance added: {plain(path)}")
    for name, chain, after in patch.stitched:
        lines.append(f"scan: {plain(name)} on {plain(chain)} ahead of {plain(after)}")
    lengths = sorted(patch.chain_lengths.values())
    lines.append(f"chain lengths: {lengths[0]} to {lengths[-1]}")
    for line in lines:
        print(f"eco-patch: {line}")
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    print(f"eco-patch: edit list written to {args.edits}")
    return 0


if __name__ == "__main__":
    # Deep cones need a deep stack
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            status.append(main())
        except SystemExit as stop:
            print(stop)
            status.append(1)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
