#!/usr/bin/env python3
"""Cells of a functional ECO: the cones that differ between two flat netlists.

usage: eco_cones.py OLD.v NEW.v LAYOUT.v OUT.v LIBERTY..

OLD.v is the synthesized netlist of the laid-out design and LAYOUT.v the
netlist of that layout.
"""

import random
import re
import sys

# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhH][0-9a-fA-F_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.assigns = {}
        words = list(tokens(open(path).read()))
        at = words.index(";") + 1
        while words[at] != "endmodule":
            at = self.statement(words, at)

    def net(self, words, at):
        name = words[at]
        at += 1
        if words[at] == "[":
            name += "[" + words[at + 1] + "]"
            at += 3
        return name, at

    def statement(self, words, at):
        keyword = words[at]
        if keyword in ("input", "output", "wire"):
            at += 1
            width = None
            if words[at] == "[":
                width = (int(words[at + 1]), int(words[at + 3]))
                at += 5
            while True:
                name = words[at]
                at += 1
                bits = [name] if width is None else [
                    f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                if keyword == "input":
                    self.inputs += bits
                elif keyword == "output":
                    self.outputs += bits
                if words[at] == ";":
                    return at + 1
                at += 1
        if keyword == "assign":
            target, at = self.net(words, at + 1)
            source, at = self.net(words, at + 1)
            self.assigns[target] = source
            return at + 1
        master, name = words[at], words[at + 1]
        at += 3
        pins = {}
        while words[at] != ")":
            if words[at] == ",":
                at += 1
                continue
            pin = words[at + 1]
            at += 3
            if words[at] == ")":
                at += 1
                continue
            if words[at] == "{":
                bits = []
                at += 1
                while words[at] != "}":
                    if words[at] != ",":
                        net, at = self.net(words, at)
                        bits.append(net)
                    else:
                        at += 1
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                at += 2
                continue
            net, at = self.net(words, at)
            pins[pin] = net
            at += 1
        self.cells[name] = (master, pins)
        return at + 2


def layout_cells(path):
    """{instance: master} of a layout's netlist"""
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                found[match.group(2).lstrip("\\")] = match.group(1)
    return found


# Cell functions from Liberty

def read_liberty(paths):
    import gzip
    functions = {}
    sequential = set()
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line) or \
                        line.startswith("clock_gating_integrated_cell"):
                    sequential.add(cell)
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, sequential, directions


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", f"v[{name!r}]", expression)
    return eval(f"lambda v, ALL: ({expression}) & ALL")


# Cones

def direction(directions, master, pin):
    """A pin's direction, also for one bit of a bus"""
    pins = directions.get(master, {})
    return pins.get(pin) or pins.get(pin.split("[")[0])


def base_name(name):
    """A register's name without the cell kind that synthesis appends"""
    return re.sub(r"\$_\w+_$", "", name)


class Cones:
    """Drivers, endpoints and leaves of one netlist. A leaf is an input port
    or an output of a register, clock gate or macro, named the same in
    both netlists; an endpoint is an input of one of those, or an output
    port."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        functions, sequential, directions = library
        self.driver = {}
        self.boundary = set()
        for name, (master, pins) in netlist.cells.items():
            if master in sequential or master not in functions:
                self.boundary.add(name)
            for pin, net in pins.items():
                if direction(directions, master, pin) is None:
                    raise SystemExit(f"eco_cones: no direction for {master} pin {pin}")
                if direction(directions, master, pin) == "output":
                    self.driver[net] = (name, pin)
        self.functions = functions
        self.directions = directions
        self.compiled = {}
        self.hashes = {}
        self.values = {}
        self.supports = {}

    def logic_nets(self):
        """Nets driven by logic cells"""
        return [net for net, (name, _) in self.driver.items() if name not in self.boundary]

    def leaf(self, net):
        """The leaf key of a net, or None where logic drives it"""
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("open", net)
        name, pin = self.driver[net]
        if name in self.boundary:
            return ("cell", base_name(name), pin)
        return None

    def fanin(self, net):
        name, _ = self.driver[net]
        master, pins = self.netlist.cells[name]
        return [(pin, pins[pin]) for pin in sorted(pins)
                if self.directions[master].get(pin) == "input"]

    def walk(self, net, compute, memo):
        """compute(net, inputs) over the cone of net, leaves first"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if self.leaf(top) is not None:
                memo[top] = compute(top, None)
                stack.pop()
                continue
            waiting = [n for _, n in self.fanin(top) if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[top] = compute(top, [(pin, memo[n]) for pin, n in self.fanin(top)])
            stack.pop()
        return memo[net]

    def structure(self, net):
        def compute(net, inputs):
            if inputs is None:
                return hash(self.leaf(net))
            name, pin = self.driver[net]
            return hash((self.netlist.cells[name][0], pin, tuple(inputs)))
        return self.walk(net, compute, self.hashes)

    def value(self, net, patterns):
        def compute(net, inputs):
            if inputs is None:
                return patterns(self.leaf(net))
            name, pin = self.driver[net]
            master = self.netlist.cells[name][0]
            key = (master, pin)
            if key not in self.compiled:
                names = [p for p, d in self.directions[master].items() if d == "input"]
                self.compiled[key] = compile_function(self.functions[master][pin], names)
            return self.compiled[key](dict(inputs), patterns.mask)
        return self.walk(net, compute, self.values)

    def support(self, net):
        def compute(net, inputs):
            if inputs is None:
                return frozenset([self.leaf(net)])
            return frozenset().union(*(s for _, s in inputs))
        return self.walk(net, compute, self.supports)

    def cone_cells(self, net, found, reused):
        stack = [net]
        while stack:
            top = stack.pop()
            if self.leaf(top) is not None or top in reused:
                continue
            name, _ = self.driver[top]
            if name in found:
                continue
            found.add(name)
            stack.extend(n for _, n in self.fanin(top))

    def endpoints(self):
        """{key: net} of every endpoint; a register's clock pin is left out,
        since the layout's tree drives it"""
        if hasattr(self, "found"):
            return self.found
        found = self.found = {}
        for name in self.boundary:
            master, pins = self.netlist.cells[name]
            for pin, net in pins.items():
                if direction(self.directions, master, pin) == "input" and pin != "CLK":
                    found[("cell", base_name(name), pin)] = net
        for port in self.netlist.outputs:
            found[("port", port)] = port
        return found


class Patterns:
    """The same random value for a leaf in both netlists: dense, sparse and
    even bits, so that wide ANDs and ORs also see both values"""

    WIDTH = 4096

    def __init__(self):
        self.mask = (1 << self.WIDTH) - 1
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            draw = random.Random(repr(key))
            quarter = self.WIDTH // 4
            value = draw.getrandbits(2 * quarter)
            sparse = draw.getrandbits(quarter) & draw.getrandbits(quarter) & draw.getrandbits(quarter)
            dense = draw.getrandbits(quarter) | draw.getrandbits(quarter) | draw.getrandbits(quarter)
            self.cache[key] = value | sparse << (2 * quarter) | dense << (3 * quarter)
        return self.cache[key]


# Comparison

def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    old_path, new_path, layout_path, out_path = sys.argv[1:5]
    library = read_liberty(sys.argv[5:])
    old = Cones(Netlist(old_path), library)
    new = Cones(Netlist(new_path), library)
    patterns = Patterns()

    old_cells = {base_name(name): name for name in old.boundary}
    new_cells = {base_name(name): name for name in new.boundary}
    removed = sorted(set(old_cells) - set(new_cells))
    added = sorted(set(new_cells) - set(old_cells))
    for key in added:
        master = new.netlist.cells[new_cells[key]][0]
        if not master.startswith("DFF"):
            raise SystemExit(f"eco_cones: new {master} {new_cells[key]}; only registers can be added")
    if removed:
        raise SystemExit(f"eco_cones: {len(removed)} registers or blocks removed, such as {removed[:5]}")

    # An endpoint changes where its function differs or a new register
    # reaches it. Cones of the same structure are equal; for the others,
    # random patterns on the leaves decide. Leaves that only one netlist
    # reaches are common, since synthesis keeps redundant logic here and
    # there, so only new registers count among them.
    old_endpoints = old.endpoints()
    new_leaves = {("cell", key, "QN") for key in added}
    changed = []
    for key, net in sorted(new.endpoints().items()):
        if key[1] in added:
            changed.append(key)
            continue
        if key not in old_endpoints:
            raise SystemExit(f"eco_cones: endpoint {key} is not in {old_path}")
        old_net = old_endpoints[key]
        if new.structure(net) == old.structure(old_net):
            continue
        if new.support(net) & new_leaves or new.value(net, patterns) != old.value(old_net, patterns):
            changed.append(key)

    # Logic that the layout already holds is used again: a net of the new
    # netlist whose cone has the same structure as one of the old netlist
    # joins that net, where the layout keeps its driver with the same
    # function (repair may have resized it). The cones are cut there.
    functions = library[0]
    layout = layout_cells(layout_path)
    old_nets = {}
    for net in old.logic_nets():
        name, pin = old.driver[net]
        master = old.netlist.cells[name][0]
        kept = layout.get(name)
        if kept and functions.get(kept, {}).get(pin) == functions[master][pin]:
            old_nets[old.structure(net)] = f"{name}/{pin}"
    reused = {}
    for key in changed:
        for net in cone_nets(new, new.endpoints()[key]):
            if new.structure(net) in old_nets:
                reused[net] = old_nets[new.structure(net)]

    # Cells of the changed cones, from the new netlist
    copied = set()
    for key in changed:
        new.cone_cells(new.endpoints()[key], copied, reused)
    for key in added:
        copied.add(new_cells[key])

    write_patch(out_path, new, copied, changed, added, old_cells, reused)
    rewired = [key for key in changed if key[1] not in added]
    logic = len(copied) - len(added)
    print(f"eco_cones: {len(added)} registers added, {len(rewired)} endpoints of 1.1 cells rewired, "
          f"{logic} logic cells, {len(set(reused.values()))} nets of the layout used again, none removed")
    for key in rewired:
        print(f"eco_cones: rewired {key[1]}/{key[2]}" if key[0] == "cell" else f"eco_cones: rewired port {key[1]}")


def copied_outputs(cones, copied):
    """Nets that the copied cells drive"""
    if not hasattr(cones, "copied_nets"):
        cones.copied_nets = {net for net, (name, _) in cones.driver.items() if name in copied}
    return cones.copied_nets


def cone_nets(cones, net):
    """Logic-driven nets of a cone, nearest the endpoint first"""
    found = []
    seen = set()
    queue = [net]
    while queue:
        top = queue.pop(0)
        if top in seen or cones.leaf(top) is not None:
            continue
        seen.add(top)
        found.append(top)
        queue.extend(n for _, n in cones.fanin(top))
    return found


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_patch(path, new, copied, changed, added, old_cells, reused):
    """The patch as a module: its inputs are named after the 1.1 nets they
    join (a port, or a register's pin as NAME/PIN), its outputs after the
    1.1 pins they now drive, and its cells and nets keep the names of the
    new netlist"""
    inputs = {}
    cells = []
    for name in sorted(copied):
        master, pins = new.netlist.cells[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            leaf = new.leaf(net)
            if net in reused and net not in copied_outputs(new, copied):
                net = reused[net]
                inputs[net] = net
            elif leaf is not None and leaf[0] == "port":
                inputs[net] = net
            elif leaf is not None and leaf[1] not in added and leaf[0] == "cell":
                net = f"{old_cells[leaf[1]]}/{leaf[2]}"
                inputs[net] = net
            connections[pin] = net
        cells.append((master, name, connections))
    outputs = {}
    for key in changed:
        if key[1] in added:
            continue
        target = f"{old_cells[key[1]]}/{key[2]}" if key[0] == "cell" else key[1]
        net = new.endpoints()[key]
        leaf = new.leaf(net)
        if net in reused:
            net = reused[net]
            inputs[net] = net
        elif leaf is not None and leaf[0] == "cell" and leaf[1] not in added:
            net = f"{old_cells[leaf[1]]}/{leaf[2]}"
        outputs[target] = net
    nets = sorted({net for _, _, pins in cells for net in pins.values()} - set(inputs))
    with open(path, "w") as out:
        ports = sorted(inputs) + sorted(outputs)
        out.write("module langen_ffs_eco (" + ", ".join(escaped(name) for name in ports) + ");\n")
        for name in sorted(inputs):
            out.write(f"  input {escaped(name)};\n")
        for name in sorted(outputs):
            out.write(f"  output {escaped(name)};\n")
        for net in nets:
            out.write(f"  wire {escaped(net)};\n")
        for master, name, pins in cells:
            wires = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
            out.write(f"  {master} {escaped(name)} ({wires});\n")
        for target, net in sorted(outputs.items()):
            out.write(f"  assign {escaped(target)} = {escaped(net)};\n")
        out.write("endmodule\n")


if __name__ == "__main__":
    main()
