#!/usr/bin/env python3
"""Reset cones of a gate-level netlist: no register that a reset leaves
alone may see that reset's asynchronous assertion."""

import argparse
import collections
import fnmatch
import gzip
import re
import sys

sys.setrecursionlimit(100000)

X = None

# Edges on which a register may take its reset value. A reset input held
# low for one period of its clock leaves the synchronizer's output low on
# the edge it asserts near and on the two edges after it. The first is not
# counted, since a register may sample the assertion there or not.
EDGES = 2


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--top", default="langen_ffs")
    parser.add_argument("--tie-low", action="append", default=[],
                        help="input port held low in function mode")
    parser.add_argument("--reset-port", action="append", required=True,
                        help="asynchronous reset input, low in reset")
    parser.add_argument("--exceptions", help="register patterns, each with its reason")
    return parser.parse_args()


# Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def attribute(body, name):
    match = re.search(r'\b%s\s*:\s*"?([^";]*)"?\s*;' % name, body)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        types = {}
        for kind in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)', text):
            kind_body = text[kind.end():block_end(text, kind.end())]
            first, last = attribute(kind_body, "bit_from"), attribute(kind_body, "bit_to")
            if first is not None and last is not None:
                first, last = int(first), int(last)
                step = -1 if first > last else 1
                types[kind.group(1)] = list(range(first, last + step, step))
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text):
            end = block_end(text, match.end())
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)', body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                pins[pin.group(1)] = {
                    "direction": attribute(pin_body, "direction"),
                    "function": attribute(pin_body, "function"),
                    "state_function": attribute(pin_body, "state_function"),
                    "enable": attribute(pin_body, "clock_gate_enable_pin") == "true",
                    "test": attribute(pin_body, "clock_gate_test_pin") == "true",
                    "clock": attribute(pin_body, "clock") == "true",
                }
            # a bus becomes one pin a bit, NAME[i], by its type's range
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)', body):
                bus_body = body[bus.end():block_end(body, bus.end())]
                kind = attribute(bus_body, "bus_type")
                if kind not in types:
                    raise SystemExit("FAIL reset cones: bus %s of cell %s has unknown type %s"
                                     % (bus.group(1), match.group(1), kind))
                for bit in types[kind]:
                    pins["%s[%d]" % (bus.group(1), bit)] = {
                        "direction": attribute(bus_body, "direction"), "function": None,
                        "state_function": None, "enable": False, "test": False,
                        "clock": False, "bus": bus.group(1)}
            ff = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', body)
            cell = {"pins": pins, "kind": "logic"}
            if ff:
                ff_body = body[ff.end():block_end(body, ff.end())]
                cell.update(kind="flop", state=ff.group(1), state_n=ff.group(2),
                            next_state=attribute(ff_body, "next_state"),
                            clocked_on=attribute(ff_body, "clocked_on"),
                            clear=attribute(ff_body, "clear"),
                            preset=attribute(ff_body, "preset"))
            elif attribute(body, "clock_gating_integrated_cell"):
                cell["kind"] = "gate"
            elif re.search(r'\b(latch|statetable)\s*\(', body):
                cell["kind"] = "latch"
            elif attribute(body, "is_macro_cell") == "true" or re.search(r'\bmemory\s*\(', body) \
                    or any(p["clock"] for p in pins.values()):
                cell["kind"] = "macro"
            cells.setdefault(match.group(1), cell)
    return cells


# Boolean functions in three values (0, 1, None for unknown)

def tokens(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)


def parse_function(expression):
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            node = ("not", primary())
        elif item == "(":
            node = disjunction()
            take()
        elif item in ("0", "1"):
            node = ("const", int(item))
        else:
            node = ("var", item)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(items):
        raise ValueError("cannot parse function %r" % expression)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1], X)
    if kind == "not":
        value = evaluate(tree[1], values)
        return X if value is X else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else X
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else X
    return X if left is X or right is X else left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    return set().union(*(variables(child) for child in tree[1:] if isinstance(child, tuple)))


# Netlist

def read_netlist(path, top, library):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        raise SystemExit("FAIL reset cones: no module %s in %s" % (top, path))
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    # Every statement must be a declaration, an assign or an instance with
    # named connections; anything else stops the check
    instances = {}
    assigns = {}
    unknown = collections.Counter()
    unparsed = []
    vectors = {}
    for high, low, names in re.findall(r"\bwire\s*\[(\d+):(\d+)\]\s*([^;]+);", body):
        for vector in names.split(","):
            vectors[normal(vector)] = (int(high), int(low))
    instance = re.compile(r"([\w$]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*)\)", re.S)
    for text in re.split(r";", body.split(")", 1)[1] if body.lstrip().startswith("(") else body):
        text = text.strip()
        if not text or re.match(r"(input|output|inout|wire|supply0|supply1)\b", text):
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(.+)$", text, re.S)
        if match:
            assigns[normal(match.group(1))] = normal(match.group(2))
            continue
        match = instance.fullmatch(text)
        if not match:
            unparsed.append(text[:80])
            continue
        master, name, connections = match.groups()
        if master not in library:
            unknown[master] += 1
            continue
        pins = {}
        buses = collections.defaultdict(list)
        for pin_name, info in library[master]["pins"].items():
            if info.get("bus"):
                buses[info["bus"]].append(pin_name)
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = net.strip()
            if not net:
                continue
            if pin in buses:
                # a concatenation, most significant bit first, or a vector
                if net.startswith("{") and net.endswith("}"):
                    bits = [normal(part) for part in net[1:-1].split(",")]
                elif net in vectors:
                    high, low = vectors[net]
                    step = -1 if high > low else 1
                    bits = ["%s[%d]" % (net, bit) for bit in range(high, low + step, step)]
                else:
                    bits = []
                if len(bits) != len(buses[pin]):
                    unparsed.append("%s %s: bus %s has %d bits, connected to %s" % (
                        master, name, pin, len(buses[pin]), net[:40]))
                    continue
                for pin_name, bit in zip(buses[pin], bits):
                    pins[pin_name] = bit
            elif net.startswith("{"):
                unparsed.append("%s %s: concatenation on scalar pin %s" % (master, name, pin))
            else:
                pins[pin] = normal(net)
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances, assigns, unknown, unparsed


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def main():
    args = parse_args()
    library = read_liberty(args.liberty)
    ports, instances, assigns, unknown, unparsed = read_netlist(args.netlist, args.top, library)
    if unparsed:
        for text in unparsed[:5]:
            print("FAIL reset cones: unparsed statement: %s" % " ".join(text.split()))
        print("FAIL reset cones: %d statements of %s not read" % (len(unparsed), args.netlist))
        return 1
    if unknown:
        for master, count in sorted(unknown.items()):
            print("FAIL reset cones: %d instances of %s, which no Liberty file describes" % (count, master))
        return 1
    if not instances:
        print("FAIL reset cones: no cell instances in %s" % args.netlist)
        return 1
    for port in args.tie_low + args.reset_port:
        if port not in ports:
            print("FAIL reset cones: no port %s" % port)
            return 1

    functions = {}
    for master, cell in library.items():
        for pin, info in cell["pins"].items():
            if info["direction"] == "output" and info["function"]:
                functions[(master, pin)] = parse_function(info["function"])
        if cell["kind"] == "flop" and cell["next_state"]:
            functions[(master, "next_state")] = parse_function(cell["next_state"])

    # Drivers of every net
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if library[master]["pins"].get(pin, {}).get("direction") == "output":
                driver[net] = (name, pin)

    def resolve(net):
        seen = set()
        while net in assigns and net not in driver and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    # Reset sources: outputs of flops whose clear or preset pin is driven,
    # grouped by the port that asserts them, with their value while asserted
    def port_behind(net, depth=0):
        net = resolve(net)
        if net in ports:
            return net
        if net not in driver or depth > 64:
            return None
        name, pin = driver[net]
        master, pins = instances[name]
        inputs = [p for p, info in library[master]["pins"].items() if info["direction"] == "input"]
        if library[master]["kind"] == "logic" and len(inputs) == 1 and inputs[0] in pins:
            return port_behind(pins[inputs[0]], depth + 1)
        return None

    def constant(net):
        net = resolve(net)
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return True
        if net in driver:
            name, pin = driver[net]
            master, pins = instances[name]
            tree = functions.get((master, pin))
            return library[master]["kind"] == "logic" and tree is not None and not variables(tree)
        return False

    # Every clear and preset must come from a named reset port or a tie
    sources = {}
    for port in args.reset_port:
        sources[port] = (port + " unsynchronized", 0)
    untraced = []
    for name, (master, pins) in instances.items():
        cell = library[master]
        if cell["kind"] != "flop":
            continue
        for attribute_name, state in (("clear", 0), ("preset", 1)):
            expression = cell[attribute_name]
            if not expression:
                continue
            tree = parse_function(expression)
            for pin in variables(tree):
                net = pins.get(pin)
                if net is None or constant(net):
                    continue
                port = port_behind(net)
                if port not in args.reset_port:
                    untraced.append("%s/%s" % (name, pin))
                    continue
                for output, info in cell["pins"].items():
                    if info["direction"] == "output" and output in pins:
                        value = evaluate(functions[(master, output)], {cell["state"]: state, cell["state_n"]: 1 - state})
                        sources[pins[output]] = (port, value)
    if untraced:
        print("FAIL reset cones: %d clear or preset pins come from no named reset port through buffers "
              "and inverters alone, first %s" % (len(untraced), untraced[0]))
        return 1
    for port in args.reset_port:
        if not any(group == port for net, (group, value) in sources.items() if net != port):
            print("FAIL reset cones: reset port %s clears no flop" % port)
            return 1
    groups = sorted(set(port for port, _ in sources.values()))

    # Which reset groups reach each net through logic alone
    reach = {}

    def reached(net):
        net = resolve(net)
        if net in reach:
            return reach[net]
        reach[net] = frozenset()
        result = set()
        if net in sources:
            result.add(sources[net][0])
        elif net in driver:
            name, pin = driver[net]
            master, pins = instances[name]
            if library[master]["kind"] == "logic":
                for input_pin, input_net in pins.items():
                    if library[master]["pins"].get(input_pin, {}).get("direction") == "input":
                        result |= reached(input_net)
        reach[net] = frozenset(result)
        return reach[net]

    # Value of a net while one group's reset is asserted, with the outputs of
    # registers that the reset has already cleared (known) at their values
    def value_under(group, known):
        memo = {}

        def value(net):
            net = resolve(net)
            if net in memo:
                return memo[net]
            memo[net] = X
            if net in sources:
                result = sources[net][1] if sources[net][0] == group else X
            elif net in known:
                result = known[net]
            elif net in ("1'b0", "1'h0"):
                result = 0
            elif net in ("1'b1", "1'h1"):
                result = 1
            elif net in ports:
                result = 0 if net in args.tie_low else X
            elif net in driver:
                name, pin = driver[net]
                master, pins = instances[name]
                if library[master]["kind"] == "logic" and (master, pin) in functions:
                    tree = functions[(master, pin)]
                    result = evaluate(tree, {v: value(pins[v]) for v in variables(tree) if v in pins})
                else:
                    result = X
            else:
                result = X
            memo[net] = result
            return result
        return value

    # Clock gates between a register and its clock port
    def gates_on_clock(net, depth=0):
        net = resolve(net)
        if net not in driver or depth > 256:
            return []
        name, pin = driver[net]
        master, pins = instances[name]
        cell = library[master]
        if cell["kind"] == "gate":
            clock_pin = next(p for p, info in cell["pins"].items() if info["direction"] == "input"
                             and not info["enable"] and not info["test"])
            return [name] + gates_on_clock(pins[clock_pin], depth + 1)
        inputs = [p for p, info in cell["pins"].items() if info["direction"] == "input"]
        if cell["kind"] == "logic" and len(inputs) == 1 and inputs[0] in pins:
            return gates_on_clock(pins[inputs[0]], depth + 1)
        return []

    exceptions = []
    if args.exceptions:
        for line in open(args.exceptions):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            pattern, _, reason = line.partition(" ")
            if not reason.strip():
                print("FAIL reset cones: exception %s has no reason" % pattern)
                return 1
            exceptions.append([pattern, reason.strip(), 0])

    # Every register and macro whose data or clock-gate enable logic a
    # reset's asynchronous assertion reaches
    candidates = []
    for name, (master, pins) in sorted(instances.items()):
        cell = library[master]
        if cell["kind"] not in ("flop", "latch", "macro"):
            continue
        if cell["kind"] == "flop" and any(cell[a] and any(pins.get(p) and port_behind(pins[p])
                                          for p in variables(parse_function(cell[a])))
                                          for a in ("clear", "preset")):
            continue
        data_pins = [p for p, info in cell["pins"].items() if info["direction"] == "input"
                     and not info["clock"] and p != cell.get("clocked_on") and p in pins]
        data_groups = set()
        for pin in data_pins:
            data_groups |= reached(pins[pin])
        clock_pin = cell.get("clocked_on") if cell["kind"] == "flop" else \
            next((p for p, info in cell["pins"].items() if info["clock"]), None)
        gates = gates_on_clock(pins[clock_pin]) if clock_pin in pins else []
        enable_groups = set()
        for gate in gates:
            gate_master, gate_pins = instances[gate]
            for pin, info in library[gate_master]["pins"].items():
                if (info["enable"] or info["test"]) and pin in gate_pins:
                    enable_groups |= reached(gate_pins[pin])
        for group in sorted(data_groups | enable_groups):
            where = [w for w, g in (("data", data_groups), ("clock-gate enable", enable_groups)) if group in g]
            candidates.append((name, group, " and ".join(where), data_pins, gates))

    # A register is cleared when, on some edge while the reset is held, its
    # clock runs and its next state is a constant. The edges are taken in
    # turn: a register cleared on one edge holds its value on the next, so a
    # register reset from another register (the clock-gate forcing, say)
    # counts as cleared one edge later.
    def output_values(master, state):
        cell = library[master]
        return {pin: evaluate(functions[(master, pin)], {cell["state"]: state, cell["state_n"]: 1 - state})
                for pin, info in cell["pins"].items() if info["direction"] == "output" and (master, pin) in functions}

    known = {group: {} for group in groups}
    cleared = {}
    for edge in range(1, EDGES + 1):
        values = {group: value_under(group, dict(known[group])) for group in groups}
        for name, group, where, data_pins, gates in candidates:
            if (name, group) in cleared:
                continue
            master, pins = instances[name]
            cell = library[master]
            if cell["kind"] != "flop":
                continue
            value = values[group]
            held = all(1 in [value(instances[gate][1][p]) for p, info in library[instances[gate][0]]["pins"].items()
                             if (info["enable"] or info["test"]) and p in instances[gate][1]] for gate in gates)
            state = evaluate(functions[(master, "next_state")], {p: value(pins[p]) for p in data_pins})
            if state is X or not held:
                continue
            cleared[(name, group)] = edge
            for pin, output in output_values(master, state).items():
                if pin in pins and output is not X:
                    known[group][pins[pin]] = output
        # registers that the reset clears with no input from a reset source
        # (a late copy of the reset, say) count as known from here on too
        for name, (master, pins) in instances.items():
            cell = library[master]
            if cell["kind"] != "flop" or any((name, g) in cleared for g in groups):
                continue
            for group in groups:
                value = values[group]
                data_pins = [p for p, info in cell["pins"].items() if info["direction"] == "input"
                             and not info["clock"] and p != cell.get("clocked_on") and p in pins]
                if not any(resolve(pins[p]) in known[group] or reached(pins[p]) for p in data_pins):
                    continue
                gates = gates_on_clock(pins[cell["clocked_on"]]) if cell.get("clocked_on") in pins else []
                held = all(1 in [value(instances[gate][1][p]) for p, info in library[instances[gate][0]]["pins"].items()
                                 if (info["enable"] or info["test"]) and p in instances[gate][1]] for gate in gates)
                state = evaluate(functions[(master, "next_state")], {p: value(pins[p]) for p in data_pins})
                if state is X or not held:
                    continue
                for pin, output in output_values(master, state).items():
                    if pin in pins and output is not X:
                        known[group].setdefault(pins[pin], output)

    # A reset port may reach flops' clear and preset pins alone
    findings = {}
    for name, group, where, data_pins, gates in candidates:
        if (name, group) not in cleared or group.endswith(" unsynchronized"):
            findings[(name, group)] = [where]
    checked = len(set(name for name, _, _, _, _ in candidates))
    cleared_count = len(set(name for name, _ in cleared))

    # Report, one line per register bus and reset
    buses = collections.defaultdict(list)
    for (name, group), where in findings.items():
        bus = re.sub(r"\[\d+\]", "[*]", name)
        buses[(bus, group, where[0])].append(name)
    failed = 0
    excepted = 0
    for (bus, group, where), names in sorted(buses.items()):
        rule = next((e for e in exceptions if fnmatch.fnmatchcase(names[0], e[0])), None)
        if rule:
            rule[2] += len(names)
            excepted += len(names)
            print("EXCEPT %s (%d): %s reset in its %s logic, %s" % (bus, len(names), group, where, rule[1]))
        else:
            failed += len(names)
            if group.endswith(" unsynchronized"):
                print("FAIL reset cone: %s (%d) takes the reset port %s, without its synchronizer, in its %s logic"
                      % (bus, len(names), group.split()[0], where))
            else:
                print("FAIL reset cone: %s (%d) is not cleared by %s, whose assertion reaches its %s logic"
                      % (bus, len(names), group, where))
    for pattern, reason, count in exceptions:
        if count == 0:
            print("FAIL reset cones: exception %s matches no register" % pattern)
            failed += 1
    summary = ("%d registers and macros with a reset's assertion in their cone, %d cleared by it on the %d edges "
               "after the assertion's, "
               "%d excepted, %d not") % (checked, cleared_count, EDGES, excepted, failed)
    print(("FAIL" if failed else "PASS") + " reset cones: " + summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
