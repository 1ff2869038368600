#!/usr/bin/env python3
"""Functional ECO: the cones of a new synthesis that differ from a routed netlist, as odb edits.

usage: eco_patch.py --old FINAL.v --new SYNTH.v --liberty LIB... --chains CHAINS.txt
                    --tcl PATCH.tcl --report REPORT.txt --chains-out CHAINS.txt
"""

# We compare the two netlists by random simulation from the sources that they share (ports,
# registers by name, macro outputs). An endpoint (register, clock-gate or macro input, output
# port) whose value differs is patched: its new fan-in cone is copied from the new netlist,
# down to the first net whose values some net of the routed netlist already carries. Cells
# that then drive nothing are removed. New registers take the scan flop and join the chain
# of a register on their clock net. The result is proved afterwards by sign-off's equivalence.

import argparse
import fnmatch
import os
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
# Nets with fewer ones or zeros than this carry too little to be matched by value
MIN_SUPPORT = 64
FUNCTIONAL_HOLD = {"scan_en": 0, "scan_mode": 0}


def fail(message):
    sys.exit(f"eco_patch: {message}")


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open(path):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "kind": "comb"})
                cell_depth = depth
            match = re.match(r'(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match and cell is not None:
                pin = match.group(1)
                pin_depth = depth
                pin_direction = None
            if cell is not None and re.match(r'(ff|latch)\s*\(', text):
                cell["kind"] = "sequential"
            if cell is not None and "clock_gating_integrated_cell" in text:
                cell["kind"] = "clock_gate"
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    pin_direction = match.group(1)
                    if pin_direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif pin_direction == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    cell["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b1\b", "MASK", text)
    for name in sorted(inputs, key=len, reverse=True):
        text = re.sub(rf"\b{re.escape(name)}\b", f"v[{name!r}]", text)
    return eval(f"lambda v: ({text}) & MASK", {"MASK": MASK})


# Structural Verilog, flat
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, sized, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif sized is not None:
            yield ("const", sized)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        stream = list(tokens(open(path).read()))
        self.parse(stream)

    def parse(self, stream):
        position = 0
        while position < len(stream):
            kind, value = stream[position]
            if kind == "id" and value == "module":
                while stream[position] != ("sym", ";"):
                    position += 1
                position += 1
            elif kind == "id" and value in ("input", "output", "inout", "wire"):
                position = self.declaration(stream, position)
            elif kind == "id" and value == "assign":
                end = stream.index(("sym", ";"), position)
                equal = stream.index(("sym", "="), position)
                left = self.bits(stream[position + 1:equal])
                right = self.bits(stream[equal + 1:end])
                for target, source in zip(left, right):
                    self.alias[target] = source
                position = end + 1
            elif kind == "id" and value == "endmodule":
                position += 1
            elif kind == "id":
                position = self.instance(stream, position)
            else:
                fail(f"unexpected token {value!r}")

    def declaration(self, stream, position):
        direction = stream[position][1]
        position += 1
        bounds = None
        if stream[position] == ("sym", "["):
            bounds = (stream[position + 1][1], stream[position + 3][1])
            position += 5
        while True:
            name = stream[position][1]
            if bounds is not None:
                self.ranges[name] = bounds
            if direction != "wire":
                self.ports[name] = direction
            position += 1
            if stream[position] == ("sym", ";"):
                return position + 1
            position += 1

    def expand(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def bits(self, items):
        result = []
        position = 0
        while position < len(items):
            kind, value = items[position]
            if kind == "sym" and value in "{},":
                position += 1
                continue
            if kind == "const":
                width, digits = value.split("'")
                number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
                result.extend(f"<const{(number >> bit) & 1}>" for bit in range(int(width) - 1, -1, -1))
                position += 1
                continue
            if kind != "id":
                fail(f"unexpected {value!r} in a connection")
            if position + 1 < len(items) and items[position + 1] == ("sym", "["):
                first = items[position + 2][1]
                if items[position + 3] == ("sym", ":"):
                    last = items[position + 4][1]
                    step = -1 if first >= last else 1
                    result.extend(f"{value}[{index}]" for index in range(first, last + step, step))
                    position += 6
                else:
                    result.append(f"{value}[{first}]")
                    position += 4
                continue
            result.extend(self.expand(value))
            position += 1
        return result

    def instance(self, stream, position):
        cell = stream[position][1]
        name = stream[position + 1][1]
        position += 2
        if stream[position] != ("sym", "("):
            fail(f"instance {name} of {cell} is not followed by its connections")
        end = position
        depth = 0
        while True:
            if stream[end] == ("sym", "("):
                depth += 1
            elif stream[end] == ("sym", ")"):
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins = {}
        inner = stream[position + 1:end]
        cursor = 0
        while cursor < len(inner):
            if inner[cursor] == ("sym", "."):
                pin = inner[cursor + 1][1]
                close = cursor + 3
                depth = 1
                while depth:
                    if inner[close] == ("sym", "("):
                        depth += 1
                    elif inner[close] == ("sym", ")"):
                        depth -= 1
                    close += 1
                connected = self.bits(inner[cursor + 3:close - 1])
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for index, net in enumerate(reversed(connected)):
                        pins[f"{pin}[{index}]"] = net
                cursor = close
            else:
                cursor += 1
        self.instances[name] = (cell, pins)
        return end + 2

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def port_bits(netlist, direction):
    return [bit for name, kind in netlist.ports.items() if kind == direction for bit in netlist.expand(name)]


class Model:
    """A netlist with its drivers, loads and simulated values."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library is None:
                fail(f"cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if pin.split("[")[0] in library["outputs"]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_source(self, cell):
        return self.cells[cell]["kind"] != "comb" or cell.startswith("fakeram")

    def simulate(self, seed, quiet=None):
        values = {"<const0>": 0, "<const1>": MASK}
        for bit in port_bits(self.netlist, "input"):
            held = FUNCTIONAL_HOLD.get(bit.split("[")[0])
            values[bit] = held * MASK if held is not None else source_value(seed, "port " + bit)

        # Registers, clock gates and macros are sources; a register's QN is its inverted state
        for name, (cell, pins) in self.netlist.instances.items():
            if not self.is_source(cell):
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base not in self.cells[cell]["outputs"]:
                    continue
                state = source_value(seed, f"state {name}")
                if quiet and name in quiet:
                    state = 0
                    for other in quiet[name]:
                        state ^= source_value(seed, f"state {other}")
                if base == "QN":
                    value = state ^ MASK
                elif base == "Q":
                    value = state
                else:
                    value = source_value(seed, f"output {name} {pin}")
                values[self.netlist.resolve(net)] = value

        # Combinational cells in order of their inputs
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for name, (cell, pins) in self.netlist.instances.items():
            if self.is_source(cell):
                continue
            count = 0
            for pin in self.cells[cell]["inputs"]:
                net = self.netlist.resolve(pins[pin]) if pin in pins else None
                if net is not None and net in self.driver and net not in values:
                    waiting[net].append(name)
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        functions = {}
        while ready:
            name = ready.pop()
            cell, pins = self.netlist.instances[name]
            library = self.cells[cell]
            inputs = {pin: values.get(self.netlist.resolve(pins[pin]), 0) if pin in pins else 0
                      for pin in library["inputs"]}
            for pin, expression in library["outputs"].items():
                if pin not in pins:
                    continue
                if (cell, pin) not in functions:
                    if expression is None:
                        fail(f"output {pin} of {cell} has no function")
                    functions[(cell, pin)] = compile_function(expression, library["inputs"])
                net = self.netlist.resolve(pins[pin])
                values[net] = functions[(cell, pin)](inputs)
                for other in waiting.pop(net, []):
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        stuck = [name for name, count in pending.items() if count]
        if stuck:
            fail(f"{len(stuck)} cells sit on a combinational loop, such as {stuck[0]}")
        return values


def source_value(seed, key):
    return random.Random(f"{seed} {key}").getrandbits(WIDTH)


def endpoints(model):
    """Input pins where values leave the combinational logic, with their nets."""
    found = {}
    for name, (cell, pins) in model.netlist.instances.items():
        if not model.is_source(cell):
            continue
        library = model.cells[cell]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in ("CLK", "clk") or base in library["outputs"]:
                continue
            found[(name, pin)] = model.netlist.resolve(net)
    for bit in port_bits(model.netlist, "output"):
        found[("<port>", bit)] = model.netlist.resolve(bit)
    return found


def informative(signature, seeds):
    return MIN_SUPPORT <= signature[1] <= seeds * WIDTH - MIN_SUPPORT


def odb_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


INSERTED_PORTS = []


def differing(old, new, seeds, signatures=None):
    """Endpoints of the new netlist whose values differ from the routed netlist's. With
    signatures, each net's values over all seeds go in as a hash and a count of ones."""
    old_ends = endpoints(old)
    new_ends = {key: net for key, net in endpoints(new).items()
                if not (key[0] == "<port>" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in INSERTED_PORTS))}
    found = set()
    for seed in seeds:
        old_values = old.simulate(seed)
        new_values = new.simulate(seed)
        for key, net in new_ends.items():
            if key[0] != "<port>" and key[0] not in old.netlist.instances:
                continue
            if key not in old_ends or new_values.get(net, 0) != old_values.get(old_ends[key], 0):
                found.add(key)
        if signatures is not None:
            for side, values in zip(signatures, (old_values, new_values)):
                for net, value in values.items():
                    digest, ones = side.get(net, (0, 0))
                    side[net] = (hash((digest, value)), ones + bin(value).count("1"))
    return sorted(found)


UNNAMED = re.compile(r"_\d+_$")


INDEXED = re.compile(r"^(.*)(\$_[A-Z0-9_]+_)$")


def match_renamed(netlist, old, cells):
    """A routed register that the new netlist lacks keeps its name if exactly one new register
    has its signal name under another flop type (the suffix that Yosys gives, such as $_SDFFE_PP0P_
    for $_SDFFCE_PP0P_), or with index [0], as when a one-bit vector is widened, and that name is
    no routed register's."""
    by_signal = defaultdict(list)
    for name in netlist.instances:
        match = INDEXED.match(name)
        if match and name not in old.netlist.instances:
            by_signal[match.group(1)].append(name)
    for name, (cell, pins) in old.netlist.instances.items():
        if cells[cell]["kind"] != "sequential" or name in netlist.instances:
            continue
        match = INDEXED.match(name)
        if not match:
            continue
        found = by_signal.get(match.group(1), []) + by_signal.get(f"{match.group(1)}[0]", [])
        if len(found) == 1 and found[0] in netlist.instances:
            netlist.instances[name] = netlist.instances.pop(found[0])
            print(f"eco_patch: register {found[0]} of the new netlist keeps the routed name {name}")
    return netlist


def match_unnamed(netlist, old, cells):
    """The new netlist with its instances of generated names kept apart from the routed
    netlist's, except registers, which take the name of the routed register that drives the
    same net, or else whose input has the same values."""
    renamed = {}
    for name in netlist.instances:
        if UNNAMED.match(name):
            renamed[name] = "new" + name
    netlist.instances = {renamed.get(name, name): value for name, value in netlist.instances.items()}
    registers = [name for name in renamed.values() if cells[netlist.instances[name][0]]["kind"] == "sequential"]
    if not registers:
        return netlist
    candidates = [name for name, (cell, pins) in old.netlist.instances.items()
                  if UNNAMED.match(name) and cells[cell]["kind"] == "sequential"]
    unmatched = []
    for name in registers:
        output = netlist.instances[name][1].get("QN")
        found = [other for other in candidates if old.netlist.instances[other][1].get("QN") == output]
        if len(found) == 1:
            netlist.instances[found[0]] = netlist.instances.pop(name)
            candidates.remove(found[0])
        else:
            unmatched.append(name)
    if not unmatched:
        return netlist

    # The others by their input's values. A state register's input can depend on its own state,
    # which the simulation draws by name, so each is tried under every candidate's name.
    seeds = (1, 2)
    old_values = [old.simulate(seed) for seed in seeds]
    for name in unmatched:
        found = []
        for other in candidates:
            netlist.instances[other] = netlist.instances.pop(name)
            model = Model(netlist, cells)
            net = netlist.resolve(netlist.instances[other][1]["D"])
            old_net = old.netlist.resolve(old.netlist.instances[other][1]["D"])
            if all(model.simulate(seed).get(net) == values.get(old_net) for seed, values in zip(seeds, old_values)):
                found.append(other)
            netlist.instances[name] = netlist.instances.pop(other)
        if len(found) != 1:
            fail(f"register {name[3:]} of the new netlist matches {len(found)} unnamed registers of the routed one")
        netlist.instances[found[0]] = netlist.instances.pop(name)
        candidates.remove(found[0])
    return netlist


def dead_cells(netlist, instances, cells):
    loads = defaultdict(int)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] not in cells[cell]["outputs"]:
                loads[netlist.resolve(net)] += 1
    for bit in port_bits(netlist, "output"):
        loads[netlist.resolve(bit)] += 1
    return [name for name, (cell, pins) in instances.items()
            if cells[cell]["kind"] == "comb" and not cell.startswith("fakeram")
            and not any(loads[netlist.resolve(net)] for pin, net in pins.items()
                        if pin.split("[")[0] in cells[cell]["outputs"])]


class Patch:
    """Edits on the routed netlist, applied to its model here and written out for odb."""

    def __init__(self, old, prefix):
        self.old = old
        self.prefix = prefix
        self.instances = []
        self.nets = []
        self.connections = []
        self.registers = []

    def net(self):
        name = f"{self.prefix}_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def instance(self, cell, origin):
        name = f"{self.prefix}_cell_{len(self.instances)}"
        self.instances.append((name, cell, origin))
        return name

    def connect(self, instance, pin, net):
        self.connections.append((instance, pin, net))

    def apply(self):
        """The patched netlist, and the cells that no longer drive anything."""
        netlist = self.old.netlist
        instances = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.instances.items()}
        for name, cell, origin in self.instances:
            instances[name] = (cell, {})
        for name, cell, sibling in self.registers:
            instances[name] = (cell, {})
        for instance, pin, net in self.connections:
            instances[instance][1][pin] = net

        # Cells whose outputs reach nothing, until none is left; cells that drove nothing before
        # the patch stay
        cells = self.old.cells
        removed = []
        idle = set(dead_cells(netlist, netlist.instances, cells))
        while True:
            loads = defaultdict(int)
            for name, (cell, pins) in instances.items():
                for pin, net in pins.items():
                    if pin.split("[")[0] not in cells[cell]["outputs"]:
                        loads[netlist.resolve(net)] += 1
            for bit in port_bits(netlist, "output"):
                loads[netlist.resolve(bit)] += 1
            dead = []
            for name, (cell, pins) in instances.items():
                if cells[cell]["kind"] != "comb" or cell.startswith("fakeram"):
                    continue
                outputs = [netlist.resolve(net) for pin, net in pins.items()
                           if pin.split("[")[0] in cells[cell]["outputs"]]
                if outputs and not any(loads[net] for net in outputs) and name not in idle:
                    dead.append(name)
            if not dead:
                break
            for name in dead:
                del instances[name]
            removed.extend(dead)

        patched = Netlist.__new__(Netlist)
        patched.ranges = netlist.ranges
        patched.ports = netlist.ports
        patched.alias = netlist.alias
        patched.instances = instances
        return patched, sorted(removed)


def index_of(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


def read_chains(path):
    lines = open(path).read().splitlines()
    if "order" not in lines:
        fail(f"{path} has no order section")
    order_at = lines.index("order")
    chains = defaultdict(list)
    for line in lines[order_at + 1:]:
        fields = line.split()
        if len(fields) != 3:
            fail(f"unreadable chain line {line!r}")
        chains[fields[0]].append(fields[2].replace("\\", ""))
    return lines, order_at, chains


def build_patch(args, old, new, cells, changed, added, by_value, ties, new_signatures, seeds, blocked,
                substitutions, chains):
    patch = Patch(old, args.prefix)
    mapped = {}
    matched = {}
    lengths = {chain: list(members) for chain, members in chains.items()}

    # New registers: the scan flop, beside a register of the routed netlist on the same clock
    for name in added:
        cell, pins = new.netlist.instances[name]
        if cells[cell]["kind"] != "sequential" or "QN" not in pins:
            fail(f"new instance {name} of {cell} is not a plain register")
        clock = new.netlist.resolve(pins["CLK"])
        family = name.split("[")[0]
        siblings = [other for other, (other_cell, other_pins) in new.netlist.instances.items()
                    if other in old.netlist.instances and "CLK" in other_pins
                    and new.netlist.resolve(other_pins["CLK"]) == clock]
        if not siblings:
            fail(f"no register of the routed netlist shares the clock of {name}")
        # The shortest chain that holds a register of this clock takes the new one, so that the
        # chains stay within one register of each other; in it, the nearest register by name
        # that does not end the chain
        chain_of = {member: chain for chain, members in chains.items() for member in members[:-1]}
        siblings = [other for other in siblings if other in chain_of]
        if not siblings:
            fail(f"no register on the clock of {name} is on a scan chain")
        shortest = min(len(lengths[chain_of[other]]) for other in siblings)
        siblings = [other for other in siblings if len(lengths[chain_of[other]]) == shortest]
        siblings.sort(key=lambda other: (other.split("[")[0] != family, abs(index_of(other) - index_of(name)), other))
        patch.registers.append((name, args.scan_flop, siblings[0]))
        members = lengths[chain_of[siblings[0]]]
        members.insert(members.index(siblings[0]) + 1, name)
        output = patch.net()
        mapped[new.netlist.resolve(pins["QN"])] = output
        patch.connect(name, "QN", output)

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net in ties:
            return ties[net]
        if net in ("<const0>", "<const1>"):
            fail(f"no tie cell for {net} in the routed netlist")
        signature = new_signatures.get(net)
        if net not in blocked and signature is not None and informative(signature, len(seeds)) \
                and signature[0] in by_value:
            mapped[net] = by_value[signature[0]][1]
            matched[net] = mapped[net]
            return mapped[net]
        source = new.driver.get(net)
        if source is None:
            if net in old.driver or net in old.loads:
                mapped[net] = net
                return net
            fail(f"net {net} of the new netlist has no driver in either netlist")
        name, pin = source
        cell, pins = new.netlist.instances[name]
        if cell.startswith(("TIELO", "TIEHI")):
            tie = "<const0>" if cell.startswith("TIELO") else "<const1>"
            if tie not in ties:
                fail(f"no tie cell for {tie} in the routed netlist")
            return ties[tie]
        # Registers, clock gates and macros are shared by name; gates only by value
        if name in old.netlist.instances and new.is_source(cell):
            old_pins = old.netlist.instances[name][1]
            if pin in old_pins:
                mapped[net] = old.netlist.resolve(old_pins[pin])
            else:
                mapped[net] = patch.net()
                patch.connect(name, pin, mapped[net])
            return mapped[net]
        if new.is_source(cell):
            fail(f"source {name} of the new netlist is not in the routed netlist")
        output = patch.net()
        mapped[net] = output
        instance = patch.instance(cell, name)
        for input_pin in cells[cell]["inputs"]:
            if input_pin in pins:
                patch.connect(instance, input_pin, map_net(new.netlist.resolve(pins[input_pin])))
        patch.connect(instance, pin, output)
        return output

    # Each rectified net's loads move to the copy of its new twin
    for old_net, net in substitutions:
        target = map_net(net)
        for name, pin in old.loads[old_net]:
            patch.connect(name, pin, target)

    # The changed endpoints' cones, and the new registers' inputs
    endpoint_nets = []
    for name, pin in changed:
        endpoint_nets.append((name, pin, map_net(new.netlist.resolve(new.netlist.instances[name][1][pin]))))
    for name, cell, sibling in patch.registers:
        pins = new.netlist.instances[name][1]
        for pin in cells[cell]["inputs"]:
            if pin in pins and pin != "CLK":
                endpoint_nets.append((name, pin, map_net(new.netlist.resolve(pins[pin]))))
    for name, pin, net in endpoint_nets:
        patch.connect(name, pin, net)
    return patch, matched


def validate(patched, new, seeds, matched):
    """Endpoints that still differ, and nets matched by value whose values differ."""
    left = set()
    wrong = set()
    ends = endpoints(patched)
    new_ends = {key: net for key, net in endpoints(new).items()
                if not (key[0] == "<port>" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in INSERTED_PORTS))}
    for seed in seeds:
        patched_values = patched.simulate(seed)
        new_values = new.simulate(seed)
        for key, net in new_ends.items():
            if key not in ends or new_values.get(net, 0) != patched_values.get(ends[key], 0):
                left.add(key)
        for net, old_net in matched.items():
            if new_values.get(net, 0) != patched_values.get(old_net, 0):
                wrong.add(net)
    return sorted(left), wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-flop", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--frozen-out", required=True)
    parser.add_argument("--frozen-patterns", nargs="*", default=[],
                        help="further names for the frozen check's exceptions, such as the flow's fill")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inserted-ports", nargs="*", default=[])
    parser.add_argument("--quiet", nargs="*", default=os.environ.get("ECO_QUIET", "").split(),
                        help="REGISTER=R1,R2,...: a new register's state at which the change is idle, as the XOR "
                             "of others (NAME[FIRST:LAST]SUFFIX names a range)")
    args = parser.parse_args()
    INSERTED_PORTS.extend(args.inserted_ports)

    cells = read_liberty(args.liberty)
    old = Model(Netlist(args.old), cells)
    new_netlist = Netlist(args.new)
    new = Model(match_unnamed(match_renamed(new_netlist, old, cells), old, cells), cells)

    # Endpoints that differ on eight sets of random values
    seeds = list(range(1, 9))
    old_signatures = {}
    new_signatures = {}
    changed = differing(old, new, seeds, (old_signatures, new_signatures))
    added = sorted(name for name, (cell, pins) in new.netlist.instances.items()
                   if name not in old.netlist.instances and new.is_source(cell))
    gone = sorted(name for name, (cell, pins) in old.netlist.instances.items()
                  if cells[cell]["kind"] == "sequential" and name not in new.netlist.instances)
    if gone:
        fail(f"{len(gone)} registers of the routed netlist are not in the new one, such as {gone[0]}")
    ports = [key for key in changed if key[0] == "<port>"]
    if ports:
        fail(f"output port {ports[0][1]} changes function")

    # Nets of the routed netlist by value: plain drivers first, then the least loaded
    by_value = {}
    for net, signature in old_signatures.items():
        if net.startswith("<") or not informative(signature, len(seeds)):
            continue
        source = old.driver.get(net)
        cell = old.netlist.instances[source[0]][0] if source else ""
        rank = (cell.startswith(("BUF", "HB", "CKINV", "INV")), len(old.loads[net]), net)
        if signature[0] not in by_value or rank < by_value[signature[0]][0]:
            by_value[signature[0]] = (rank, net)
    ties = {}
    for net, (name, pin) in sorted(old.driver.items()):
        cell = old.netlist.instances[name][0]
        if cell.startswith("TIELO"):
            ties.setdefault("<const0>", net)
        elif cell.startswith("TIEHI"):
            ties.setdefault("<const1>", net)

    # Rectification: with the new registers idle, a net of the new netlist that the change
    # reaches and that equals a net of the routed netlist is that net's new form. The first
    # such nets from the new registers replace their twins, and only endpoints that still
    # differ get their whole cones.
    substitutions = []
    if args.quiet:
        quiet = {}
        for item in args.quiet:
            name, others = item.split("=", 1)
            quiet[name] = []
            for other in others.split(","):
                match = re.match(r"(.*)\[(\d+):(\d+)\](.*)$", other)
                if match:
                    first, last = int(match.group(2)), int(match.group(3))
                    quiet[name] += [f"{match.group(1)}[{index}]{match.group(4)}" for index in range(first, last + 1)]
                else:
                    quiet[name].append(other)
            for other in [name] + quiet[name]:
                if other not in new.netlist.instances:
                    fail(f"--quiet names {other}, which is no register of the new netlist")
        idle = {}
        for seed in seeds:
            for net, value in new.simulate(seed, quiet).items():
                digest, ones = idle.get(net, (0, 0))
                idle[net] = (hash((digest, value)), ones + bin(value).count("1"))
        reached = {net for net, signature in idle.items() if new_signatures.get(net) != signature}
        twins = {net: by_value[idle[net][0]][1] for net in reached
                 if informative(idle[net], len(seeds)) and idle[net][0] in by_value}
        for net in sorted(twins):
            stack = []
            source = new.driver.get(net)
            if source:
                cell, pins = new.netlist.instances[source[0]]
                stack = [new.netlist.resolve(pins[pin]) for pin in cells[cell]["inputs"] if pin in pins]
            seen = set()
            earlier = False
            while stack and not earlier:
                other = stack.pop()
                if other in seen or other not in reached:
                    continue
                seen.add(other)
                if other in twins:
                    earlier = True
                    break
                source = new.driver.get(other)
                if source and not new.is_source(new.netlist.instances[source[0]][0]):
                    cell, pins = new.netlist.instances[source[0]]
                    stack.extend(new.netlist.resolve(pins[pin]) for pin in cells[cell]["inputs"] if pin in pins)
            if not earlier:
                substitutions.append((twins[net], net))
        print(f"eco_patch: {len(reached)} nets reached by the change, {len(twins)} with a twin, "
              f"{len(substitutions)} rectified")
        changed = []

    lines, order_at, chains = read_chains(args.chains)

    # A net matched by value that differs on later seeds is blocked from matching, and an
    # endpoint that still differs joins the changed ones, until the patch holds
    blocked = set()
    for attempt in range(8):
        patch, matched = build_patch(args, old, new, cells, changed, added, by_value, ties,
                                     new_signatures, seeds, blocked, substitutions, chains)
        patched, removed = patch.apply()
        check = [100 + 4 * attempt + index for index in range(4)]
        left, wrong = validate(Model(patched, cells), new, check, matched)
        print(f"eco_patch: attempt {attempt + 1}, {len(changed)} endpoints changed, "
              f"{len(patch.instances)} cells copied, {len(left)} endpoints and {len(wrong)} matches wrong")
        if not left and not wrong:
            break
        changed = sorted(set(changed) | {key for key in left if key[0] in old.netlist.instances})
        blocked |= wrong
    else:
        fail(f"{len(left)} endpoints still differ after the patch, such as {left[0]}")
    reused = set(matched.values())

    # Scan chains: each new register follows its sibling in the sibling's chain
    for name, cell, sibling in patch.registers:
        for chain, members in chains.items():
            if sibling in members:
                members.insert(members.index(sibling) + 1, name)
                break
        else:
            fail(f"register {sibling} is on no scan chain")
    summary = []
    for line in lines[1:order_at]:
        fields = line.split()
        if fields:
            members = chains[fields[0]]
            line = (f"{fields[0]:<6}{fields[1]:<8}{len(members):>6}{fields[3]:>11}  "
                    f"{odb_name(members[0])[1:-1]:<50} {odb_name(members[-1])[1:-1]}")
        summary.append(line)
    with open(args.chains_out, "w") as handle:
        handle.write(lines[0] + "\n" + "\n".join(summary) + "\norder\n")
        for chain in sorted(chains, key=int):
            for index, member in enumerate(chains[chain]):
                handle.write(f"{chain} {index} {odb_name(member)[1:-1]}\n")

    # odb edits
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by flow/eco_patch.py from {args.new} against {args.old}\n")
        handle.write("source flow/eco_edit.tcl\n")
        handle.write("set db [ord::get_db]\nset block [ord::get_db_block]\n")
        handle.write("set eco_cells {}\nset eco_registers {}\n")
        for name in patch.nets:
            handle.write(f"odb::dbNet_create $block {odb_name(name)}\n")
        for name, cell, sibling in patch.registers:
            handle.write(f"lappend eco_registers [odb::dbInst_create $block [$db findMaster {cell}] {odb_name(name)}]\n")
        for name, cell, origin in patch.instances:
            handle.write(f"lappend eco_cells [odb::dbInst_create $block [$db findMaster {cell}] {odb_name(name)}]\n")
        for instance, pin, net in patch.connections:
            handle.write(f"eco_connect {odb_name(instance)} {{{pin}}} {odb_name(net)}\n")
        for name, cell, sibling in patch.registers:
            handle.write(f"eco_register {odb_name(name)} {odb_name(sibling)}\n")
        handle.write("eco_remove {\n")
        for name in removed:
            handle.write(f"  {odb_name(name)}\n")
        handle.write("}\n")
        handle.write("eco_place [concat $eco_registers $eco_cells]\n")

    counts = defaultdict(int)
    for name, cell, origin in patch.instances:
        counts[cell] += 1
    report = [
        f"nets rectified {len(substitutions)}",
        f"endpoints changed {len(changed)}",
        f"registers added {len(patch.registers)}",
        f"cells copied {len(patch.instances)}",
        f"cells removed {len(removed)}",
        f"nets of the routed netlist reused {len(reused)}",
        f"nets added {len(patch.nets)}",
    ]
    report += [f"rectified {old_net} by the copy of {net}" for old_net, net in substitutions]
    report += [f"endpoint {name}/{pin}" for name, pin in changed]
    report += [f"register {name} after {sibling}" for name, cell, sibling in patch.registers]
    report += [f"copied {cell} {count}" for cell, count in sorted(counts.items())]
    report += [f"removed {name}" for name in removed]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")

    # The start cells that the patch removes and the registers that it adds to the clock tree,
    # for sign-off's frozen check
    with open(args.frozen_out, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py (make patch): the cells that the functional patch removes\n")
        handle.write("# and the registers that it adds to the clock tree, with the flow's own patterns\n[frozen]\nexcept = [\n")
        for name in args.frozen_patterns + [odb_name(name)[1:-1] for name in removed + [name for name, cell, sibling in patch.registers]]:
            handle.write('  "' + name.replace("\\", "\\\\") + '",\n')
        handle.write("]\n")
    print("\n".join(report[:7]))


if __name__ == "__main__":
    main()
