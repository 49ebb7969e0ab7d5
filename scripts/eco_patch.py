#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 128                 # 64 patterns a word
TRIES = 4                   # candidate functions simulated for each routed net
TAP_LOADS = 6               # new loads in one bank that a reused routed net takes through a buffer
HELD = {"scan_en": 0}       # ports at a constant in the functional mode
SKIPPED_OUTPUTS = re.compile(r"^scan_out\[")
SPARE = re.compile(r"^spare_[0-9]+_")  # spare cells of the base layers, never part of a plan
REGION_OF_BANK = {"u_lookup.u_tag0.": 0, "u_lookup.u_tag1.": 1}


class PlanError(Exception):
    pass


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZERO


# LIBERTY

def tokens_of_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*+^&|']|[01]", text)


def function_to_python(text):
    """Liberty function to a fully parenthesized Python expression over numpy words."""
    tokens = tokens_of_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise PlanError(f"unbalanced function {text}")
        elif token == "!":
            value = f"(~{primary()})"
        elif token == "0":
            value = "ZERO"
        elif token == "1":
            value = "ONES"
        else:
            value = f"p[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise PlanError(f"cannot parse function {text}")
    return result


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        widths = {m.group(1): int(m.group(2)) for m in re.finditer(
            r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
        # cells do not nest, so each one's body runs to the next cell
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text))
        for match, following in zip(starts, starts[1:] + [None]):
            name = match.group(1)
            body = text[match.end():following.start() if following else len(text)]
            cell = {"inputs": [], "outputs": {}, "kind": "comb", "buses": {}}
            state = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body)
            if state:
                cell["kind"] = "flop"
                cell["state"] = state.groups()
                cell["next_state"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body).group(1)
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            if re.search(r"\bstatetable\b|\blatch\s*\(", body) and cell["kind"] == "comb":
                cell["kind"] = "latch"
            for group in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                kind, pin = group.group(1), group.group(2)
                tail = body[group.end():group.end() + 4000]
                # the next pin's attributes must not be taken for this one's
                cut = re.search(r"\b(pin|bus)\s*\(", tail)
                own = tail[:cut.start()] if cut else tail
                direction = re.search(r"direction\s*:\s*(\w+)", own)
                if not direction:
                    continue
                direction = direction.group(1)
                if kind == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*(\w+)", own).group(1)
                    cell["buses"][pin] = widths[bus_type]
                if direction == "input":
                    cell["inputs"].append(pin)
                elif direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                    cell["outputs"][pin] = function.group(1) if function else None
            if not cell["outputs"] and not cell["inputs"]:
                cell["kind"] = "physical"
            if cell["kind"] == "comb" and (cell["buses"] or any(f is None for f in cell["outputs"].values())):
                cell["kind"] = "macro"
            cells.setdefault(name, cell)
    for name, cell in cells.items():
        if cell["kind"] == "flop":
            cell["inverted"] = {pin: flop_inverts(name, cell, function) for pin, function in cell["outputs"].items()}
        if cell["kind"] == "comb":
            cell["code"] = {pin: eval("lambda p: " + function_to_python(function))  # noqa: S307
                            for pin, function in cell["outputs"].items()}
    return cells


def flop_inverts(name, cell, function):
    """Whether an output of a flop holds the complement of the D value that it sampled, with scan off."""
    first, second = cell["state"]
    code = eval("lambda p: " + function_to_python(cell["next_state"]))  # noqa: S307
    pins = {pin: ZERO for pin in cell["inputs"]}
    pins["D"] = ONES
    follows = bool(code(pins).all())
    pins["D"] = ZERO
    if bool(code(pins).any()) == follows:
        raise PlanError(f"{name}: next state does not follow D with the other inputs low")
    if function == first:
        return not follows
    if function in (second, "!" + first):
        return follows
    raise PlanError(f"{name}: output function {function} is not a state of the flop")


# NETLIST

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                   re.S)


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, ident, const, number, comment, punct = match.groups()
            if comment:
                continue
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif ident is not None:
                self.tokens.append(("id", ident))
            elif const is not None:
                self.tokens.append(("const", const))
            elif number is not None:
                self.tokens.append(("num", int(number)))
            else:
                self.tokens.append(("p", punct))
        self.position = 0
        self.ports = {}       # bit name -> direction
        self.vectors = {}     # name -> (msb, lsb)
        self.insts = {}       # name -> (master, {pin bit: net or constant})
        self.parse()

    @classmethod
    def from_parts(cls, netlist, insts):
        """A copy of a netlist's ports with other instances."""
        copy = cls.__new__(cls)
        copy.name, copy.ports, copy.vectors, copy.insts = netlist.name, netlist.ports, netlist.vectors, insts
        return copy

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            raise PlanError(f"expected {expected}, found {token[1]}")
        return token

    def peek(self):
        return self.tokens[self.position][1]

    def parse(self):
        while self.peek() != "module":
            self.position += 1
        self.take("module")
        self.name = self.take()[1]
        while self.take()[1] != ";":
            pass
        while self.peek() != "endmodule":
            word = self.take()[1]
            if word in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    self.take("[")
                    msb = self.take()[1]
                    self.take(":")
                    lsb = self.take()[1]
                    self.take("]")
                    width = (msb, lsb)
                while True:
                    name = self.take()[1]
                    if width:
                        self.vectors[name] = width
                    if word != "wire":
                        for bit in self.bits_of(name):
                            self.ports[bit] = word
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                raise PlanError("assign statements are not supported")
            else:
                master, name = word, self.take()[1]
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    nets = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.insts[name] = (master, pins)

    def bits_of(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.expression()
                if self.take()[1] == "}":
                    return nets
        kind, value = self.take()
        if kind == "const":
            width, digits = value.split("'")
            bits = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()]))[2:]
            bits = bits.zfill(int(width))[-int(width):]
            return [f"<const{bit}>" for bit in bits]
        if self.peek() == "[":
            self.take("[")
            index = self.take()[1]
            if self.peek() == ":":
                self.take(":")
                low = self.take()[1]
                self.take("]")
                step = -1 if index >= low else 1
                return [f"{value}[{i}]" for i in range(index, low + step, step)]
            self.take("]")
            return [f"{value}[{index}]"]
        return self.bits_of(value)


def read_placement(path):
    """Locations of the routed block's instances and the boxes of its keep-out regions, in microns."""
    locations, regions, units = {}, {}, 1000.0
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*- (eco_keepout_(\d+)) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups()[2:])
                regions[int(match.group(2))] = ((x0 + x1) / 2, (y0 + y1) / 2)
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                                   int(match.group(3)) / units)
    if not locations or sorted(regions) != sorted(set(REGION_OF_BANK.values())):
        raise PlanError(f"{path}: no placed components or keep-out regions")
    return locations, regions


def database_name(name, ports):
    """The layout database keeps a name's brackets escaped unless it is a port bit."""
    if name in ports:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# MODEL OF A NETLIST FOR SIMULATION

class Model:
    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.label = label
        self.driver = {}                  # net -> (inst, pin)
        self.loads = defaultdict(list)    # net -> [(inst, pin)]
        self.starts = {}                  # net -> start key, or a constant
        self.endpoints = {}               # endpoint key -> net
        self.endpoint_pins = {}           # endpoint key -> (inst, pin)
        self.registers = {}               # register key -> inst
        self.gates = []                   # combinational insts
        missing = set()
        for name, (master, pins) in netlist.insts.items():
            if SPARE.match(name):
                continue
            cell = cells.get(master)
            if cell is None:
                if pins:
                    missing.add(master)
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if net.startswith("<const"):
                    continue
                if base in cell["outputs"]:
                    if net in self.driver:
                        raise PlanError(f"{label}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            kind = cell["kind"]
            if kind == "comb":
                if not cell["inputs"]:
                    value = 1 if "1" in cell["outputs"][next(iter(cell["outputs"]))] else 0
                    for pin, net in pins.items():
                        self.starts[net] = f"<const{value}>"
                else:
                    self.gates.append(name)
            elif kind == "flop":
                key = register_key(name)
                self.registers[key] = name
                outputs = [pin for pin in pins if pin in cell["outputs"]]
                for pin in outputs:
                    self.starts[pins[pin]] = ("~" if cell["inverted"][pin] else "") + "reg:" + key
                if "D" not in pins:
                    raise PlanError(f"{label}: register {name} has no D connection")
                self.endpoints["D:" + key] = pins["D"]
                self.endpoint_pins["D:" + key] = (name, "D")
            elif kind == "gate":
                for pin, net in pins.items():
                    if pin in cell["outputs"]:
                        self.starts[net] = "clock:" + name
                if "ENA" in pins:
                    self.endpoints["ENA:" + name] = pins["ENA"]
                    self.endpoint_pins["ENA:" + name] = (name, "ENA")
            elif kind == "macro":
                for pin, net in pins.items():
                    base = pin.split("[")[0]
                    if base in cell["outputs"]:
                        self.starts[net] = f"macro:{name}:{pin}"
                    elif base != "clk":
                        self.endpoints[f"macro:{name}:{pin}"] = net
                        self.endpoint_pins[f"macro:{name}:{pin}"] = (name, pin)
            elif kind == "latch":
                raise PlanError(f"{label}: latch {name} is not supported")
        if missing:
            raise PlanError(f"{label}: no Liberty cell for {', '.join(sorted(missing))}")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.starts[port] = f"<const{HELD[port]}>" if port in HELD else "port:" + port
            elif direction == "output" and not SKIPPED_OUTPUTS.match(port):
                self.endpoints["out:" + port] = port
        self.cells = cells
        self.order_gates()

    def order_gates(self):
        insts = self.netlist.insts
        pending = {}
        users = defaultdict(list)
        for name in self.gates:
            master, pins = insts[name]
            inputs = [net for pin, net in pins.items() if pin in self.cells[master]["inputs"]]
            count = 0
            for net in inputs:
                if net in self.driver and net not in self.starts:
                    source = self.driver[net][0]
                    if self.cells[insts[source][0]]["kind"] == "comb":
                        users[source].append(name)
                        count += 1
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            raise PlanError(f"{self.label}: combinational loop through {len(self.gates) - len(order)} gates")
        self.gates = order
        self.rank = {name: index for index, name in enumerate(order)}

    def gate_inputs(self, name):
        master, pins = self.netlist.insts[name]
        return {pin: net for pin, net in pins.items() if pin in self.cells[master]["inputs"]}

    def gate_outputs(self, name):
        master, pins = self.netlist.insts[name]
        return {pin: net for pin, net in pins.items() if pin in self.cells[master]["outputs"]}

    def simulate(self, values):
        signature = {}
        for net, key in self.starts.items():
            signature[net] = start_value(key, values)
        for name in self.gates:
            self.evaluate(name, signature, values)
        return signature

    def evaluate(self, name, signature, values):
        master = self.netlist.insts[name][0]
        cell = self.cells[master]
        arguments = {}
        for pin, net in self.gate_inputs(name).items():
            arguments[pin] = signature[net] if net in signature else undriven(net, values)
        for pin, net in self.gate_outputs(name).items():
            signature[net] = cell["code"][pin](arguments)

    def value_of(self, net, signature, values):
        return signature[net] if net in signature else undriven(net, values)


def random_words(key, values):
    if key not in values:
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        values[key] = pattern_words(np.random.default_rng(seed), values["<base>"])
    return values[key]


def pattern_words(generator, base):
    """A quarter of the words are even random bits; the rest are a shared base value per pattern with few
    flips, so that wide compares and detects of one value see both outcomes."""
    words = generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)
    for group, flip in enumerate((4, 16, 64)):
        start, stop = WORDS // 4 * (group + 1), WORDS // 4 * (group + 2)
        flips = np.ones(stop - start, dtype=np.uint64) * np.uint64(2**64 - 1)
        for _ in range(flip.bit_length() - 1):
            flips &= generator.integers(0, 2**64, size=stop - start, dtype=np.uint64)
        words[start:stop] = base[start:stop] ^ flips
    return words


def start_value(key, values):
    if key == "<const0>":
        return ZERO
    if key == "<const1>":
        return ONES
    if key.startswith("~"):
        return ~random_words(key[1:], values)
    return random_words(key, values)


def undriven(net, values):
    if net == "<const0>":
        return ZERO
    if net == "<const1>":
        return ONES
    return random_words("float:" + net, values)


def word_key(words):
    return words.tobytes()


# PLAN

class Overlay(dict):
    """Signatures that differ from a base set, falling back to the base for every other net."""

    def __init__(self, base):
        super().__init__()
        self.base = base

    def __contains__(self, net):
        return dict.__contains__(self, net) or net in self.base

    def __getitem__(self, net):
        if dict.__contains__(self, net):
            return dict.__getitem__(self, net)
        return self.base[net]

    def flatten(self):
        merged = dict(self.base)
        merged.update(self)
        return merged


class Planner:
    def __init__(self, frozen, new, cells, values, placement):
        self.frozen, self.new, self.cells, self.values = frozen, new, cells, values
        self.locations, self.regions = placement
        self.signature_frozen = frozen.simulate(values)
        self.signature_new = new.simulate(values)
        self.clock_nets = self.clock_network()
        self.index_frozen()
        self.endpoint_of_pin = {pin: key for key, pin in frozen.endpoint_pins.items()}
        self.endpoint_of_port = {net: key for key, net in frozen.endpoints.items() if key.startswith("out:")}
        self.new_cells = []           # [name, master, {pin: net}, bank]
        self.new_flops = []           # [name, master, d_net, qn_net, bank]
        self.disconnect = []          # (inst, pin)
        self.connect = []             # (inst, pin, net)
        self.built = {}               # new-netlist net -> routed net
        self.inverters = {}
        self.forbidden = set()
        self.counter = 0
        self.notes = []
        self.rectified = []
        self.new_registers = {key: inst for key, inst in new.registers.items() if key not in frozen.registers}

    def clock_network(self):
        """Nets of the routed netlist that carry a clock: from the clock ports through buffers and gates."""
        nets, stack = set(), [net for net, key in self.frozen.starts.items() if key.startswith("clock:")]
        for net, key in self.frozen.starts.items():
            if key in ("port:core_clk", "port:ring_clk"):
                stack.append(net)
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            for inst, pin in self.frozen.loads.get(net, []):
                if inst in self.frozen.rank:
                    stack.extend(self.frozen.gate_outputs(inst).values())
        return nets

    def index_frozen(self):
        self.by_signature = defaultdict(list)
        for net, words in self.signature_frozen.items():
            if net not in self.clock_nets:
                self.by_signature[word_key(words)].append(net)

    def flop_master(self, master):
        drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$", master)
        if not drive:
            raise PlanError(f"new register cell {master} has no scan twin")
        return f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}"

    def bank_of(self, name):
        for prefix, bank in REGION_OF_BANK.items():
            if name.startswith(prefix):
                return bank
        return None

    def representative(self, nets, bank):
        """Of several routed nets with one function, the one whose driver lies nearest the bank's keep-out,
        with a micron charged for each load it drives already."""
        def rank(net):
            driver = self.frozen.driver.get(net)
            distance = 0.0
            if driver is not None and bank is not None:
                x, y = self.locations.get(driver[0], self.regions[bank])
                center_x, center_y = self.regions[bank]
                distance = abs(x - center_x) + abs(y - center_y)
            return (distance + len(self.frozen.loads.get(net, [])), net)
        usable = [net for net in nets if net not in self.forbidden]
        return sorted(usable, key=rank)[0] if usable else None

    def match(self, net, bank=None):
        """Routed net with the same signature as a net of the new netlist, or with the complement. A signature
        is no proof, and nets that never change over the patterns are not matched at all."""
        words = self.signature_new[net]
        if not words.any() or not (~words).any():
            return None, None
        exact = self.representative(self.by_signature.get(word_key(words), []), bank)
        if exact is not None:
            return exact, False
        inverse = self.representative(self.by_signature.get(word_key(~words), []), bank)
        if inverse is not None:
            return inverse, True
        return None, None

    def new_name(self, stem):
        self.counter += 1
        return f"eco_{stem}_{self.counter}"

    def start_net(self, net):
        key = self.new.starts.get(net)
        if key is None:
            return None
        if key.startswith("<const"):
            raise PlanError(f"constant net {net} in a copied cone")
        kind, _, rest = key.lstrip("~").partition(":")
        if kind == "reg":
            if rest in self.new_registers:
                return self.flop_output(rest)
            inst = self.frozen.registers.get(rest)
            if inst is None:
                raise PlanError(f"register {rest} is missing from the routed netlist")
            master, pins = self.frozen.netlist.insts[inst]
            outputs = [net for pin, net in pins.items() if self.frozen.starts.get(net) == key]
            if not outputs:
                raise PlanError(f"register {inst} has no output of the polarity that {net} needs")
            return outputs[0]
        if kind == "port":
            return rest
        if kind == "macro":
            inst, pin = rest.split(":")
            frozen_net = self.frozen.netlist.insts.get(inst, (None, {}))[1].get(pin)
            if frozen_net is None:
                raise PlanError(f"macro pin {inst}/{pin} is missing from the routed netlist")
            return frozen_net
        raise PlanError(f"start point {key} of the new netlist has no routed twin")

    def flop_output(self, key):
        name = self.new_registers[key]
        net = f"eco_{key}_qn"
        if all(flop[3] != net for flop in self.new_flops):
            master, pins = self.new.netlist.insts[name]
            self.new_flops.append([name, self.flop_master(master), pins["D"], net, self.bank_of(name)])
        return net

    def build(self, net, bank):
        """Routed net that carries the new netlist's net, copying only the gates that compute something new."""
        if net in self.built:
            return self.built[net]
        start = self.start_net(net)
        if start is not None:
            self.built[net] = start
            return start
        frozen_net, inverted = self.match(net, bank)
        if frozen_net is not None and not inverted:
            self.built[net] = frozen_net
            return frozen_net
        if frozen_net is not None:
            if frozen_net not in self.inverters:
                output = self.new_name("inv_net")
                self.new_cells.append([self.new_name("inv"), "INVx1_ASAP7_75t_R", {"A": frozen_net, "Y": output},
                                       bank])
                self.inverters[frozen_net] = output
            self.built[net] = self.inverters[frozen_net]
            return self.built[net]
        driver = self.new.driver.get(net)
        if driver is None:
            raise PlanError(f"net {net} of the new netlist has no driver")
        inst = driver[0]
        master = self.new.netlist.insts[inst][0]
        gate_bank = self.bank_of(inst)
        gate_bank = bank if gate_bank is None else gate_bank
        connections = {}
        for pin, input_net in self.new.gate_inputs(inst).items():
            connections[pin] = self.build(input_net, gate_bank)
        for pin, output_net in self.new.gate_outputs(inst).items():
            connections[pin] = f"eco_{output_net}"
            self.built[output_net] = connections[pin]
        self.new_cells.append([f"eco_{inst}", master, connections, gate_bank])
        return self.built[net]

    def cost(self, net, seen):
        """New cells that building the net would take."""
        if net in seen or net in self.built or self.new.starts.get(net) is not None:
            return 0
        seen.add(net)
        frozen_net, inverted = self.match(net)
        if frozen_net is not None:
            return 1 if inverted and frozen_net not in self.inverters else 0
        inst = self.new.driver[net][0]
        return 1 + sum(self.cost(input_net, seen) for input_net in self.new.gate_inputs(inst).values())

    # RECTIFICATION

    def difference(self, key, signature):
        frozen_words = self.frozen.value_of(self.frozen.endpoints[key], signature, self.values)
        new_words = self.new.value_of(self.new.endpoints[key], self.signature_new, self.values)
        return frozen_words ^ new_words

    def mismatches(self):
        wrong = {}
        for key in self.frozen.endpoints:
            if key in self.new.endpoints:
                difference = self.difference(key, self.signature_frozen)
                if difference.any():
                    wrong[key] = difference
        return wrong

    def fanout(self, net):
        """Combinational gates of the routed netlist behind a net, in order, and the endpoints they reach."""
        gates, endpoints, stack, seen = set(), set(), [net], {net}
        while stack:
            current = stack.pop()
            if current in self.endpoint_of_port:
                endpoints.add(self.endpoint_of_port[current])
            for inst, pin in self.frozen.loads.get(current, []):
                if (inst, pin) in self.endpoint_of_pin:
                    endpoints.add(self.endpoint_of_pin[(inst, pin)])
                if inst in self.frozen.rank and inst not in gates:
                    gates.add(inst)
                    for output in self.frozen.gate_outputs(inst).values():
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
        return sorted(gates, key=self.frozen.rank.get), endpoints, seen

    def fanin_gates(self, model, nets):
        gates, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            driver = model.driver.get(net)
            if driver is None or net in model.starts or driver[0] not in model.rank or driver[0] in gates:
                continue
            gates.add(driver[0])
            stack.extend(model.gate_inputs(driver[0]).values())
        return gates

    def rectify(self):
        wrong = self.mismatches()
        self.notes.append(f"endpoints that differ before the patch: {len(wrong)}")
        while wrong:
            frozen_nets = set()
            for inst in self.fanin_gates(self.frozen, [self.frozen.endpoints[key] for key in wrong]):
                frozen_nets.update(self.frozen.gate_outputs(inst).values())
            new_nets = set()
            for inst in self.fanin_gates(self.new, [self.new.endpoints[key] for key in wrong]):
                new_nets.update(self.new.gate_outputs(inst).values())
            new_nets = sorted(new_nets)
            if not new_nets:
                break
            candidates = np.stack([self.signature_new[net] for net in new_nets])
            best = None
            for frozen_net in sorted(frozen_nets - self.clock_nets):
                gates, endpoints, behind = self.fanout(frozen_net)
                masks = {word_key(wrong[key]): wrong[key] for key in endpoints if key in wrong}
                if not masks:
                    continue
                # an endpoint can be mended here only where the net's new value differs wherever it is wrong
                kept = ~(candidates ^ self.signature_frozen[frozen_net])
                reach = np.zeros(len(new_nets), dtype=np.int64)
                for mask in masks.values():
                    reach += ~((kept & mask).any(axis=1))
                order = np.argsort(-reach, kind="stable")
                for index in order[:TRIES]:
                    if reach[index] == 0:
                        break
                    signature = Overlay(self.signature_frozen)
                    signature[frozen_net] = candidates[index]
                    for inst in gates:
                        self.frozen.evaluate(inst, signature, self.values)
                    after = {key: words for key, words in wrong.items() if key not in endpoints}
                    broken = False
                    for key in endpoints:
                        if key not in self.new.endpoints:
                            continue
                        difference = self.difference(key, signature)
                        if difference.any():
                            if key not in wrong:
                                broken = True
                                break
                            after[key] = difference
                    mended = len(wrong) - len(after)
                    if broken or mended <= 0:
                        continue
                    self.forbidden = behind
                    price = self.cost(new_nets[index], set())
                    self.forbidden = set()
                    score = (mended, -price, -len(gates), frozen_net)
                    if best is None or score > best[0]:
                        best = (score, frozen_net, new_nets[index], signature, after, behind)
            if best is None:
                break
            (mended, price, _, _), frozen_net, new_net, signature, after, behind = best
            driver_inst, driver_pin = self.frozen.driver[frozen_net]
            self.forbidden = behind
            built = self.build(new_net, self.bank_for_endpoints(wrong.keys() - after.keys()))
            self.forbidden = set()
            self.reroute_driver(built, frozen_net, driver_inst, driver_pin)
            self.rectified.append((frozen_net, new_net, mended, -price))
            self.signature_frozen = signature.flatten()
            self.index_frozen()
            wrong = after
        return wrong

    def bank_for_endpoints(self, keys):
        banks = {self.bank_of(key.split(":", 1)[1]) for key in keys} - {None}
        return banks.pop() if len(banks) == 1 else None

    def reroute_driver(self, built, frozen_net, driver_inst, driver_pin):
        """The copied cone's last gate takes over the routed net from its old driver."""
        self.disconnect.append((driver_inst, driver_pin))
        for cell in self.new_cells:
            name, master, connections, bank = cell
            for pin, net in connections.items():
                if net == built and pin in self.cells[master]["outputs"]:
                    self.retarget(built, frozen_net)
                    return
        # the function exists on another net already: a buffer carries it onto the rectified net
        self.new_cells.append([self.new_name("buf"), "BUFx2_ASAP7_75t_R", {"A": built, "Y": frozen_net}, None])

    def retarget(self, old, new):
        for name, master, connections, bank in self.new_cells:
            for pin, net in list(connections.items()):
                if net == old:
                    connections[pin] = new
        for flop in self.new_flops:
            if flop[2] == old:
                flop[2] = new
        for key, net in list(self.built.items()):
            if net == old:
                self.built[key] = new

    def patch_endpoints(self, wrong):
        for key in sorted(wrong):
            inst, pin = self.frozen.endpoint_pins.get(key, (None, None))
            if inst is None:
                raise PlanError(f"endpoint {key} cannot be rewired")
            built = self.build(self.new.endpoints[key], self.bank_of(key.split(":", 1)[1]))
            self.connect.append((inst, pin, built))
            self.notes.append(f"endpoint {key} takes a copy of its cone")

    def add_registers(self):
        for key, name in self.frozen.registers.items():
            if key not in self.new.registers:
                raise PlanError(f"register {name} of the routed netlist is gone from the new one")
        for key in sorted(self.new_registers):
            self.flop_output(key)
        index = 0
        while index < len(self.new_flops):
            flop = self.new_flops[index]
            flop[2] = self.build(flop[2], flop[4])
            index += 1

    def add_taps(self):
        """A routed net that the copied logic of one bank loads many times gets a buffer of its own in the
        keep-out, so that the net's old driver sees one load more and the new loads see a local driver."""
        frozen_nets = set(self.frozen.driver) | set(self.frozen.netlist.ports)
        loads = defaultdict(list)
        for cell in self.new_cells:
            name, master, connections, bank = cell
            for pin, net in connections.items():
                if pin in self.cells[master]["inputs"] and net in frozen_nets and bank is not None:
                    loads[(net, bank)].append((cell, pin))
        for flop in self.new_flops:
            if flop[2] in frozen_nets and flop[4] is not None:
                loads[(flop[2], flop[4])].append((flop, "D"))
        for (net, bank), users in sorted(loads.items()):
            if len(users) < TAP_LOADS:
                continue
            output = self.new_name("tap_net")
            master = "BUFx4_ASAP7_75t_R" if len(users) >= 2 * TAP_LOADS else "BUFx2_ASAP7_75t_R"
            self.new_cells.append([self.new_name("tap"), master, {"A": net, "Y": output}, bank])
            for user, pin in users:
                if pin == "D" and user in self.new_flops:
                    user[2] = output
                else:
                    user[2][pin] = output
            self.notes.append(f"{net} feeds {len(users)} new loads in bank {bank} through a buffer")

    def sweep(self):
        """Routed gates that lose every load go, and so do the gates that only fed them."""
        loads = {net: set(users) for net, users in self.frozen.loads.items()}
        for inst, pin, net in self.connect:
            loads[self.frozen.netlist.insts[inst][1][pin]].discard((inst, pin))
        used = set(self.frozen.netlist.ports)
        for name, master, connections, bank in self.new_cells:
            used.update(net for pin, net in connections.items() if pin in self.cells[master]["inputs"])
        used.update(flop[2] for flop in self.new_flops)
        cut = set(self.disconnect)

        def live(inst):
            return any((inst, pin) not in cut and (loads.get(net) or net in used)
                       for pin, net in self.frozen.gate_outputs(inst).items())

        removed = set()
        stack = [inst for inst, pin in self.disconnect]
        stack += [self.frozen.driver[self.frozen.netlist.insts[inst][1][pin]][0] for inst, pin, net in self.connect
                  if self.frozen.netlist.insts[inst][1][pin] in self.frozen.driver]
        while stack:
            inst = stack.pop()
            if inst in removed or inst not in self.frozen.rank or live(inst):
                continue
            removed.add(inst)
            for pin, net in self.frozen.gate_inputs(inst).items():
                loads.get(net, set()).discard((inst, pin))
                driver = self.frozen.driver.get(net)
                if driver is not None and not loads.get(net) and net not in used:
                    stack.append(driver[0])
        return sorted(removed)



# PLAN FILE

def write_plan(path, planner, removed):
    ports = planner.frozen.netlist.ports

    def db(name):
        return database_name(name, ports)

    with open(path, "w") as plan:
        for name, master, d_net, qn_net, bank in planner.new_flops:
            plan.write(f"flop {db(name)} {master} {bank} D {db(d_net)} QN {db(qn_net)}\n")
        for name, master, connections, bank in planner.new_cells:
            pins = " ".join(f"{pin} {db(net)}" for pin, net in sorted(connections.items()))
            plan.write(f"cell {db(name)} {master} {'-' if bank is None else bank} {pins}\n")
        for inst, pin in planner.disconnect:
            plan.write(f"disconnect {db(inst)} {pin}\n")
        for inst, pin, net in planner.connect:
            plan.write(f"connect {db(inst)} {pin} {db(net)}\n")
        for inst in removed:
            plan.write(f"remove {db(inst)}\n")


def check_plan(path, frozen, new, cells):
    """Endpoints of the new netlist that the routed netlist with the plan file applied does not reproduce,
    over patterns other than the planner's. New registers are checked with their scan inputs held off."""
    netlist = frozen.netlist
    insts = {name: (master, dict(pins)) for name, (master, pins) in netlist.insts.items()}
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            fields = line.replace("\\", "").split()
            if not fields:
                continue
            kind, rest = fields[0], fields[1:]
            if kind in ("flop", "cell") and len(rest) >= 3 and len(rest) % 2 == 1:
                name, master = rest[0], rest[1]
                pins = dict(zip(rest[3::2], rest[4::2]))
                if kind == "flop":
                    pins.update({"SE": "scan_en", "SI": "scan_en"})
                insts[name] = (master, pins)
            elif kind == "disconnect" and len(rest) == 2 and rest[0] in insts:
                insts[rest[0]][1].pop(rest[1], None)
            elif kind == "connect" and len(rest) == 3 and rest[0] in insts:
                insts[rest[0]][1][rest[1]] = rest[2]
            elif kind == "remove" and len(rest) == 1 and rest[0] in insts:
                del insts[rest[0]]
            else:
                raise PlanError(f"{path}:{number}: cannot read '{line.strip()}'")
    patched = Netlist.from_parts(netlist, insts)
    model = Model(patched, cells, "patched")
    values = {"<base>": np.random.default_rng(11).integers(0, 2**64, size=WORDS, dtype=np.uint64)}
    signature = model.simulate(values)
    signature_new = new.simulate(values)
    differ = []
    for key, net in sorted(new.endpoints.items()):
        if key not in model.endpoints or (model.value_of(model.endpoints[key], signature, values)
                                          ^ new.value_of(net, signature_new, values)).any():
            differ.append(key)
    return differ


def main():
    parser = argparse.ArgumentParser(description="Plans a functional ECO of a routed netlist from a "
                                     "resynthesized one, or checks a plan.")
    parser.add_argument("--frozen", required=True, help="routed netlist")
    parser.add_argument("--frozen-def", help="routed DEF, for the places of its cells")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="plan file to write, or to read with --check")
    parser.add_argument("--report", help="summary to write")
    parser.add_argument("--check", action="store_true", help="only check the plan file against the netlists")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        frozen = Model(Netlist(arguments.frozen), cells, "routed")
        new = Model(Netlist(arguments.new), cells, "new")
        lines = []
        if not arguments.check:
            if not arguments.frozen_def or not arguments.report:
                raise PlanError("a plan needs --frozen-def and --report")
            values = {"<base>": np.random.default_rng(7).integers(0, 2**64, size=WORDS, dtype=np.uint64)}
            planner = Planner(frozen, new, cells, values, read_placement(arguments.frozen_def))
            wrong = planner.rectify()
            planner.patch_endpoints(wrong)
            planner.add_registers()
            planner.add_taps()
            removed = planner.sweep()
            write_plan(arguments.plan, planner, removed)
            added = len(planner.new_cells) + len(planner.new_flops)
            lines += planner.notes
            lines += [f"rectified {frozen_net} with {new_net}: {mended} endpoints, {price} new cells"
                      for frozen_net, new_net, mended, price in planner.rectified]
            lines += [f"new registers {len(planner.new_flops)}", f"new gates {len(planner.new_cells)}",
                      f"removed gates {len(removed)}", f"touched {added + len(removed)}"]
        differ = check_plan(arguments.plan, frozen, new, cells)
    except (PlanError, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    lines.append(f"endpoints that differ after the patch: {len(differ)}")
    lines += [f"  {key}" for key in differ[:20]]
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if differ:
        print("eco_patch: FAILED, the patched netlist differs from the new one", file=sys.stderr)
        return 1
    print("eco_patch: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
