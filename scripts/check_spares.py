#!/usr/bin/env python3
"""Spare-cell pools of a final layout against their plan, and against the
record of a metal-only change when --changes names one."""

import collections
import fnmatch
import json
import re
import sys

import numpy as np

USAGE = "usage: check_spares.py [--changes RECORD] PLAN.json EDITS.tcl FINAL.def LEF..."
ITEMS = ("pools", "ties", "outputs", "distance", "placement")
CHANGE = re.compile(r"(\S+)/(\S+) (\S+) -> (\S+)")
REROUTE = re.compile(r"routed again after DRT-1231: (\S+)")
SUPPLY_PINS = {"VDD", "VSS"}
EXAMPLES = 4

EDIT_LISTS = {"spare_pools": 4, "spare_cells": 3, "spare_ties": 4, "spare_pins": 3}
PARSED_SECTIONS = {"COMPONENTS", "PINS", "NETS"}
SECTIONS = PARSED_SECTIONS | {
    "VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "GROUPS", "BLOCKAGES", "FILLS",
    "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "STYLES", "SLOTS"}
COMPONENT = re.compile(
    r"    - (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)?"
    r" \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;\n?")
CONNECTIONS = re.compile(r"(?: \( \S+ \S+ \))*")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
PIN_POINT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+ ;")
ROW = re.compile(r"ROW \S+ \S+ (-?\d+) (-?\d+) (N|S|FN|FS) DO (\d+) BY 1 STEP (\d+) 0 ;")
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


class Unreadable(Exception):
    pass


def summary(problems):
    text = "; ".join(problems[:EXAMPLES])
    if len(problems) > EXAMPLES:
        text += f"; {len(problems)} problems in all"
    return text


# Inputs

def read_plan(path):
    try:
        with open(path) as text:
            plan = json.load(text)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    for key in ("prefix", "tie_cells", "tie_high_pins", "tie_high_kinds", "tie_fanout", "kinds", "classes", "units", "ports"):
        if key not in plan:
            raise Unreadable(f"{path} has no {key}")
    for key in ("g", "f", "r"):
        if key not in plan["classes"]:
            raise Unreadable(f"{path} has no class {key}")
        spec = plan["classes"][key]
        if not spec.get("mix") or "radius_um" not in spec:
            raise Unreadable(f"{path}: class {key} has no mix or radius_um")
        for kind in spec["mix"]:
            if kind not in plan["kinds"]:
                raise Unreadable(f"{path}: class {key} holds kind {kind}, which has no master")
    if not plan["classes"]["r"].get("beside"):
        raise Unreadable(f"{path}: class r has no beside")
    if "dffasr" not in plan["classes"]["r"]["mix"]:
        raise Unreadable(f"{path}: class r holds no dffasr")
    if set(plan["tie_cells"]) != {"lo", "hi"}:
        raise Unreadable(f"{path}: tie_cells must name lo and hi")
    if not plan["units"] or not plan["ports"]:
        raise Unreadable(f"{path}: units or ports is empty")
    return plan


def read_edits(path):
    lists = {}
    current = None
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                opening = re.fullmatch(r"set (\w+) \{", stripped)
                entry = re.fullmatch(r"\{([^{}]*)\}", stripped)
                if opening and current is None and opening.group(1) not in lists:
                    current = lists.setdefault(opening.group(1), [])
                elif stripped == "}" and current is not None:
                    current = None
                elif entry and current is not None:
                    current.append(entry.group(1).split())
                else:
                    raise Unreadable(f"{path}:{number}: unparsed line: {stripped}")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if current is not None:
        raise Unreadable(f"{path}: a list has no closing brace")
    for name, fields in EDIT_LISTS.items():
        if not lists.get(name):
            raise Unreadable(f"{path} has no {name} or it is empty")
        for entry in lists[name]:
            if len(entry) != fields:
                raise Unreadable(f"{path}: {name} entry {{{' '.join(entry)}}} has {len(entry)} fields, not {fields}")
    extra = sorted(set(lists) - set(EDIT_LISTS))
    if extra:
        raise Unreadable(f"{path}: unknown list {extra[0]}")
    edits = {
        "pools": {pool: key for pool, key, x, y in lists["spare_pools"]},
        "cells": {name: (master, pool) for name, master, pool in lists["spare_cells"]},
        "ties": {name: (master, pool, net) for name, master, pool, net in lists["spare_ties"]},
        "pins": lists["spare_pins"],
    }
    for name, size in (("pools", "spare_pools"), ("cells", "spare_cells"), ("ties", "spare_ties")):
        if len(edits[name]) != len(lists[size]):
            raise Unreadable(f"{path}: {size} names an entry twice")
    return edits


def read_record(path):
    """Pins that a metal-only change moved: (instance, pin) to (old, new)."""
    changes = {}
    rerouted = []
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                stripped = line.strip()
                change = CHANGE.fullmatch(stripped)
                reroute = REROUTE.fullmatch(stripped)
                if change:
                    name, pin, old, new = change.groups()
                    if (name, pin) in changes:
                        raise Unreadable(f"{path}:{number}: {name}/{pin} changed twice")
                    changes[(name, pin)] = (old, new)
                elif reroute:
                    rerouted.append(reroute.group(1))
                else:
                    raise Unreadable(f"{path}:{number}: unparsed line: {stripped}")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not changes:
        raise Unreadable(f"{path} records no change")
    return {"pins": changes, "rerouted": rerouted}


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        try:
            with open(path) as text:
                for line in text:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) == 2:
                        name = words[1]
                        masters[name] = {"size": None, "class": None, "pins": {}}
                    elif name is None:
                        continue
                    elif words[0] == "END" and words[1:] == [pin]:
                        pin = None
                    elif words[0] == "END" and words[1:] == [name]:
                        name = None
                    elif words[0] == "PIN" and pin is None:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and pin:
                        masters[name]["pins"][pin] = words[1]
                    elif words[0] == "SIZE" and pin is None:
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "CLASS" and pin is None:
                        masters[name]["class"] = words[1]
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: unparsed line: {line.strip()}")
    if not masters:
        raise Unreadable("the LEFs hold no MACRO")
    return masters


def read_layout(path, prefix, kept=frozenset()):
    layout = {"dbu": None, "rows": [], "components": [], "pins": {}, "nets": {}, "net_count": 0}
    components = layout["components"]
    counts = {}
    section = None
    declared = None
    entry_open = False
    connecting = False
    net = None
    pin = None

    def keep(net):
        name, pins = net
        if name.startswith(prefix) or any(cell.startswith(prefix) or cell in kept for cell, _ in pins):
            if name in layout["nets"]:
                raise Unreadable(f"{path}: net {name} twice")
            layout["nets"][name] = pins

    try:
        text = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            # Routing and properties, the bulk of NETS
            if section == "NETS" and (line.startswith("      NEW ") or line.startswith("      + ")):
                if not entry_open:
                    raise Unreadable(f"{path}:{number}: routing outside a net: {line.strip()}")
                connecting = False
                if line.rstrip().endswith(";"):
                    entry_open = False
                    keep(net)
                continue

            if section is not None and line.rstrip() == f"END {section}":
                if entry_open:
                    raise Unreadable(f"{path}:{number}: END {section} inside an entry")
                if section in PARSED_SECTIONS and declared is not None and counts[section] != declared:
                    raise Unreadable(f"{path}: {section} declares {declared} and holds {counts[section]}")
                section = None
                continue

            if section == "COMPONENTS":
                match = COMPONENT.fullmatch(line)
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed component: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
                counts[section] += 1
                continue

            if section == "PINS":
                stripped = line.strip()
                if line.startswith("    - "):
                    if entry_open:
                        raise Unreadable(f"{path}:{number}: unended pin before {stripped}")
                    pin = stripped.split()[1]
                    layout["pins"][pin] = []
                    entry_open = True
                    counts[section] += 1
                elif not entry_open or not stripped.startswith("+"):
                    raise Unreadable(f"{path}:{number}: unparsed pin line: {stripped}")
                match = PIN_POINT.search(stripped)
                if match:
                    layout["pins"][pin].append((int(match.group(1)), int(match.group(2))))
                if stripped.endswith(";"):
                    entry_open = False
                continue

            if section == "NETS":
                if line.startswith("    - "):
                    if entry_open:
                        raise Unreadable(f"{path}:{number}: unended net before {line.strip()}")
                    words = line.split(maxsplit=2)
                    if len(words) < 2:
                        raise Unreadable(f"{path}:{number}: unparsed net line: {line.strip()}")
                    net = (words[1], [])
                    rest = " " + words[2] if len(words) > 2 else ""
                    entry_open = True
                    connecting = True
                    counts[section] += 1
                elif line.startswith("      ( ") and connecting:
                    rest = " " + line.strip()
                else:
                    raise Unreadable(f"{path}:{number}: unparsed net line: {line.strip()}")
                ended = line.rstrip().endswith(";")
                head, plus, _ = rest.rstrip(" ;\n").partition(" +")
                if not CONNECTIONS.fullmatch(head):
                    raise Unreadable(f"{path}:{number}: unparsed net connections: {line.strip()}")
                net[1].extend(CONNECTION.findall(head))
                connecting = connecting and not plus and not ended
                if ended:
                    entry_open = False
                    keep(net)
                continue

            if section is not None:
                continue

            # Top-level statements and sections
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words == ["END", "DESIGN"]:
                break
            if words[0] in SECTIONS:
                match = re.fullmatch(rf"{words[0]}(?: (\d+) ;)?", line.strip())
                if not match or words[0] in counts:
                    raise Unreadable(f"{path}:{number}: unparsed or repeated section: {line.strip()}")
                section = words[0]
                declared = int(match.group(1)) if match.group(1) else None
                counts[section] = 0
                continue
            if not words[0].isupper() or words[-1] != ";":
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "ROW":
                match = ROW.fullmatch(line.strip())
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed row: {line.strip()}")
                x, y, orient, count, step = match.groups()
                layout["rows"].append((int(x), int(y), orient, int(count), int(step)))
        else:
            raise Unreadable(f"{path} has no END DESIGN")
    if section is not None:
        raise Unreadable(f"{path}: {section} has no END")
    for word in PARSED_SECTIONS:
        if not counts.get(word):
            raise Unreadable(f"{path} has no {word} section or it is empty")
    if not layout["dbu"] or not layout["rows"]:
        raise Unreadable(f"{path} has no UNITS or ROW")
    layout["net_count"] = counts["NETS"]
    return layout


# Cells of the layout

def classify(layout, masters, plan):
    """Each component's role, centre and outline; pool cells by name."""
    prefix = plan["prefix"]
    kinds = sorted(plan["kinds"], key=len, reverse=True)
    kind_name = re.compile(rf"({'|'.join(map(re.escape, kinds))})(\d+)")
    tie_name = re.compile(r"tie(lo|hi)(\d+)")
    dbu = layout["dbu"]
    cells = {}
    roles = []
    boxes = []
    problems = []
    for name, master, x, y, orient in layout["components"]:
        if master not in masters or not masters[master]["size"]:
            problems.append(f"{name}: master {master} has no LEF SIZE")
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith(prefix):
            pool, _, rest = name[len(prefix):].partition("_")
            tie = tie_name.fullmatch(rest)
            kind = kind_name.fullmatch(rest)
            if tie:
                role = "tie"
            elif kind:
                role = "spare"
            else:
                role = "unnamed"
            cells[name] = {"master": master, "pool": pool, "role": role,
                           "kind": kind.group(1) if kind else None,
                           "level": tie.group(1) if tie else None,
                           "x": x, "y": y, "orient": orient}
        elif master.startswith(("FILLER", "DECAP")):
            role = "fill"
        elif master.startswith("TAPCELL"):
            role = "tap"
        elif masters[master]["class"] == "BLOCK":
            role = "macro"
        else:
            role = "cell"
        roles.append((name, role))
        boxes.append((x / dbu, y / dbu, width, height))
    if problems:
        raise Unreadable(summary(problems))
    return cells, roles, np.array(boxes)


# Items

def check_pools(plan, edits, masters, cells):
    problems = []
    for pool, key in edits["pools"].items():
        if key not in plan["classes"] or pool[0] != key:
            problems.append(f"pool {pool} has class {key}")
    for name, (master, pool) in edits["cells"].items():
        cell = cells.get(name)
        if cell is None:
            problems.append(f"{name} is missing from the layout")
        elif cell["role"] != "spare" or cell["pool"] != pool:
            problems.append(f"{name} of pool {pool} is not named as a spare of that pool")
        elif master != plan["kinds"][cell["kind"]] or cell["master"] != master:
            problems.append(f"{name} is {cell['master']} (edits {master}), kind {cell['kind']} is {plan['kinds'][cell['kind']]}")
    for name, (master, pool, net) in edits["ties"].items():
        cell = cells.get(name)
        if cell is None:
            problems.append(f"{name} is missing from the layout")
        elif cell["role"] != "tie" or cell["pool"] != pool:
            problems.append(f"{name} of pool {pool} is not named as a tie of that pool")
        elif master != plan["tie_cells"][cell["level"]] or cell["master"] != master:
            problems.append(f"{name} is {cell['master']} (edits {master}), tie {cell['level']} is {plan['tie_cells'][cell['level']]}")
    for name in sorted(set(cells) - set(edits["cells"]) - set(edits["ties"])):
        problems.append(f"{name} ({cells[name]['master']}) is in the layout but not in the edits")

    found = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if cell["role"] == "spare":
            found[cell["pool"]][cell["kind"]] += 1
    for pool, key in sorted(edits["pools"].items()):
        mix = collections.Counter(plan["classes"].get(key, {}).get("mix", {}))
        if found[pool] != mix:
            missing = mix - found[pool]
            extra = found[pool] - mix
            text = ", ".join([f"{count} {kind} missing" for kind, count in sorted(missing.items())]
                             + [f"{count} {kind} extra" for kind, count in sorted(extra.items())])
            problems.append(f"pool {pool} ({key}): {text}")

    by_class = collections.Counter(edits["pools"].values())
    spares = [cell for cell in cells.values() if cell["role"] == "spare"]
    ties = [cell for cell in cells.values() if cell["role"] == "tie"]
    area = sum(np.prod(masters[cell["master"]]["size"]) for cell in spares + ties)
    classes = ", ".join(f"{key} {count}" for key, count in sorted(by_class.items()))
    if not spares or not ties:
        problems.append("the layout holds no spare or no tie cells")
    detail = (f"{len(edits['pools'])} pools ({classes}), {len(spares)} spare cells, "
              f"{len(ties)} tie cells, {area:.2f} um2")
    return problems, detail


def pins_of(masters, master, direction):
    return sorted(pin for pin, way in masters[master]["pins"].items()
                  if way == direction and pin not in SUPPLY_PINS)


def nets_of_pins(nets):
    on_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        for cell, pin in pins:
            on_nets[(cell, pin)].append(net)
    return on_nets


def tie_drivers(cells, nets):
    """Each net that holds a tie cell, with the tie cells on it."""
    return {net: [(cell, pin) for cell, pin in pins if cells.get(cell, {}).get("role") == "tie"]
            for net, pins in nets.items()
            if any(cells.get(cell, {}).get("role") == "tie" for cell, pin in pins)}


def check_ties(plan, edits, masters, cells, nets, moved=frozenset()):
    """Pins that a metal-only change moved (moved) are left to check_changes."""
    problems = []
    on_nets = nets_of_pins(nets)

    # Tie nets and their contents
    tie_nets = {}
    loads_most = 0
    for net, drivers in sorted(tie_drivers(cells, nets).items()):
        pins = nets[net]
        if len(drivers) > 1:
            problems.append(f"net {net} holds {len(drivers)} tie cells")
            continue
        tie, output = drivers[0]
        pool = cells[tie]["pool"]
        tie_master = cells[tie]["master"]
        if output not in pins_of(masters, tie_master, "OUTPUT"):
            problems.append(f"net {net} holds tie {tie} by pin {output}, not its output")
        tie_nets[net] = tie
        loads = 0
        for cell, pin in pins:
            if (cell, pin) == (tie, output):
                continue
            loads += 1
            target = cells.get(cell)
            if cell == "PIN":
                problems.append(f"tie net {net} holds port {pin}")
            elif target is None:
                problems.append(f"tie net {net} holds {cell} {pin}, which is no spare or tie cell")
            elif target["role"] != "spare" or target["pool"] != pool:
                problems.append(f"tie net {net} of pool {pool} holds {cell} {pin}")
            elif pin not in pins_of(masters, target["master"], "INPUT"):
                problems.append(f"tie net {net} holds {cell} {pin}, which is no input")
        loads_most = max(loads_most, loads)
        if loads > plan["tie_fanout"]:
            problems.append(f"tie net {net} has {loads} loads, over {plan['tie_fanout']}")
    for name, cell in sorted(cells.items()):
        if cell["role"] == "tie" and name not in tie_nets.values():
            problems.append(f"tie {name} drives no net")

    # Every spare input on a tie of its pool
    inputs = 0
    high = 0
    for name, cell in sorted(cells.items()):
        if cell["role"] != "spare":
            continue
        pins = pins_of(masters, cell["master"], "INPUT")
        if not pins:
            problems.append(f"{name} ({cell['master']}) has no input pins in the LEFs")
        for pin in pins:
            if (name, pin) in moved:
                continue
            inputs += 1
            found = on_nets.get((name, pin), [])
            if len(found) != 1:
                problems.append(f"{name} {pin} is on {len(found)} nets ({' '.join(found) or 'none'})")
                continue
            net = found[0]
            tie = tie_nets.get(net)
            level = "hi" if pin in plan["tie_high_pins"] or cell["kind"] in plan["tie_high_kinds"] else "lo"
            high += level == "hi"
            if tie is None:
                problems.append(f"{name} {pin} is on {net}, which no tie cell drives")
            elif cells[tie]["pool"] != cell["pool"]:
                problems.append(f"{name} {pin} is tied by {tie} of another pool")
            elif cells[tie]["master"] != plan["tie_cells"][level]:
                problems.append(f"{name} {pin} is on {cells[tie]['master']}, not {plan['tie_cells'][level]}")

    # The nets that the edits name
    for name, pin, net in edits["pins"]:
        if (name, pin) not in moved and net not in on_nets.get((name, pin), []):
            problems.append(f"edits put {name} {pin} on {net}, the layout does not")
    for name, (master, pool, net) in edits["ties"].items():
        if name in cells and tie_nets.get(net) != name:
            problems.append(f"edits have {name} drive {net}, the layout does not")
    if not tie_nets or not inputs:
        problems.append("no tie nets or no spare inputs found")
    detail = (f"{inputs} spare inputs ({high} high) on {len(tie_nets)} tie nets, "
              f"at most {loads_most} loads a net (limit {plan['tie_fanout']})")
    return problems, detail


def check_outputs(masters, cells, nets, moved=frozenset()):
    connected = {(cell, pin): net for net, pins in nets.items() for cell, pin in pins}
    problems = []
    outputs = 0
    for name, cell in sorted(cells.items()):
        if cell["role"] != "spare":
            continue
        pins = pins_of(masters, cell["master"], "OUTPUT") + pins_of(masters, cell["master"], "INOUT")
        if not pins:
            problems.append(f"{name} ({cell['master']}) has no output pins in the LEFs")
        for pin in pins:
            if (name, pin) in moved:
                continue
            outputs += 1
            if (name, pin) in connected:
                problems.append(f"{name} {pin} is on net {connected[(name, pin)]}")
    detail = f"{outputs} output pins of spare cells, none on a net"
    return problems, detail


def check_changes(record, edits, masters, layout, cells):
    """Each pin that the change record names is on its recorded net, and a
    spare's pin left the net that the edits gave it. A pin may move onto a
    tie net only where the record names that tie (a constant, held to the
    tie rules by check_ties); one recorded on a signal net is on no tie."""
    problems = []
    on_nets = nets_of_pins(layout["nets"])
    ties = tie_drivers(cells, layout["nets"])
    placed = {name: master for name, master, x, y, orient in layout["components"]}
    edit_nets = {(name, pin): net for name, pin, net in edits["pins"]}
    used = collections.defaultdict(list)
    others = set()
    constants = 0
    for (name, pin), (old, new) in sorted(record["pins"].items()):
        if name not in placed:
            problems.append(f"the record changes {name}/{pin}, and the layout has no {name}")
            continue
        if pin not in masters[placed[name]]["pins"] or pin in SUPPLY_PINS:
            problems.append(f"the record changes {name}/{pin}, and {placed[name]} has no such signal pin")
            continue
        found = on_nets.get((name, pin), [])
        if new == "-" and found:
            problems.append(f"{name} {pin} is on {' '.join(found)}, and the record leaves it open")
        elif new != "-" and found != [new]:
            tied = [net for net in found if net in ties]
            text = ", a tie net," if tied else ""
            problems.append(f"{name} {pin} is on {' '.join(found) or 'no net'}{text} and the record puts it on {new}")
        constants += new in ties
        cell = cells.get(name)
        if cell is None or cell["role"] != "spare":
            others.add(name)
            continue
        used[name].append(pin)
        start = edit_nets.get((name, pin), "-")
        if old != start:
            problems.append(f"the record takes {name} {pin} off {old}, and the edits put it on {start}")

    spares = sum(cell["role"] == "spare" for cell in cells.values())
    table = [f"  {name} ({cells[name]['master']}): "
             + ", ".join(f"{pin}={record['pins'][(name, pin)][1]}" for pin in pins)
             for name, pins in sorted(used.items())]
    detail = (f"{len(record['pins'])} pins on {len(used)} used spares and {len(others)} other cells, "
              f"each on its recorded net, {constants} of them on a tie as the record names; "
              f"{spares - len(used)} of {spares} spares unused, {len(record['rerouted'])} nets routed again")
    return problems, detail, table


def nearest(points, targets):
    """Manhattan distance from each point to its nearest target."""
    best = np.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = (np.abs(chunk[:, None, 0] - targets[None, :, 0])
                    + np.abs(chunk[:, None, 1] - targets[None, :, 1]))
        best[start:start + 4096] = distance.min(axis=1)
    return best


def check_distance(plan, edits, layout, cells, roles, boxes):
    problems = []
    dbu = layout["dbu"]
    centres = boxes[:, :2] + boxes[:, 2:] / 2
    standard = [i for i, (name, role) in enumerate(roles) if role == "cell"]
    ports = [(pin, point) for pin, points in sorted(layout["pins"].items()) for point in points
             if any(fnmatch.fnmatchcase(pin, pattern) for pattern in plan["ports"])]
    for pattern in plan["ports"]:
        if not any(fnmatch.fnmatchcase(pin, pattern) for pin, point in ports):
            problems.append(f"no placed port matches {pattern}")
    for pin, points in sorted(layout["pins"].items()):
        if not points and any(fnmatch.fnmatchcase(pin, pattern) for pattern in plan["ports"]):
            problems.append(f"port {pin} has no placed point")

    # Points: standard cell centres, then port pins
    names = [roles[i][0] for i in standard] + [pin for pin, point in ports]
    points = np.concatenate([centres[standard], np.array([point for pin, point in ports],
                                                          dtype=float).reshape(-1, 2) / dbu])
    cell_count = len(standard)

    # Groups, as indices into the points
    groups = []
    for unit in plan["units"]:
        members = [i for i in range(cell_count) if names[i].startswith((unit + ".", unit + "_"))]
        groups.append((unit, "gf", np.array(members, dtype=int)))
    groups.append(("all cells", "gf", np.arange(cell_count)))
    groups.append(("ports", "gf", np.arange(cell_count, len(names))))
    # Reset pools serve the synchronizers' asynchronous flops
    masters = {component[0]: component[1] for component in layout["components"]}
    for key, start in plan["classes"]["r"]["beside"].items():
        members = [i for i in range(cell_count) if names[i].startswith(start)
                   and masters[names[i]].startswith("DFFASR")]
        groups.append((start.rstrip("._"), "r", np.array(members, dtype=int)))

    # Spares of each class and kind
    index = {name: i for i, (name, role) in enumerate(roles)}
    spares = collections.defaultdict(list)
    for name, cell in cells.items():
        key = edits["pools"].get(cell["pool"])
        if cell["role"] == "spare" and key:
            spares[(key, cell["kind"])].append(centres[index[name]])
    kinds = {key: list(plan["classes"][key]["mix"]) for key in "gf"}
    kinds["r"] = ["dffasr"]
    distances = {}
    for key, kind_list in kinds.items():
        for kind in kind_list:
            if spares[(key, kind)]:
                distances[(key, kind)] = nearest(points, np.array(spares[(key, kind)]))
            else:
                problems.append(f"class {key} has no {kind} spare")

    # Worst distance of each group, class and kind
    worst = {}
    for group, keys, members in groups:
        if not len(members):
            problems.append(f"{group} has no cells or pins")
            continue
        for key in keys:
            bound = plan["classes"][key]["radius_um"]
            for kind in kinds[key]:
                if (key, kind) not in distances:
                    continue
                distance = distances[(key, kind)][members]
                far = int(np.argmax(distance))
                if distance[far] > worst.get((group, key), (-1.0,))[0]:
                    worst[(group, key)] = (distance[far], kind)
                if distance[far] > bound:
                    over = int((distance > bound).sum())
                    problems.append(f"{group}: {names[members[far]]} is {distance[far]:.1f} um from the"
                                    f" nearest {key} {kind} (bound {bound}), {over} over")

    # Table of the worst distances
    columns = ("g", "f", "r")
    table = ["  " + "group".ljust(14) + "".join(
        f"{key} <= {plan['classes'][key]['radius_um']}".rjust(10) for key in columns)]
    for group, keys, members in groups:
        row = "  " + group.ljust(14)
        for key in columns:
            row += (f"{worst[(group, key)][0]:.1f}" if (group, key) in worst else "-").rjust(10)
        table.append(row)
    detail = (f"{len(standard)} cells and {len(ports)} ports against "
              f"{sum(map(len, spares.values()))} spares, worst distance (um) by class")
    return problems, detail, table


def check_placement(layout, cells, roles, boxes):
    problems = []
    dbu = layout["dbu"]
    rows = collections.defaultdict(list)
    for x, y, orient, count, step in layout["rows"]:
        rows[y].append((x, x + count * step, orient, step))

    index = {name: i for i, (name, role) in enumerate(roles)}
    placed = []
    for name, cell in sorted(cells.items()):
        x, y, orient = cell["x"], cell["y"], cell["orient"]
        width = round(boxes[index[name], 2] * dbu)
        fits = [(start, end, row_orient, step) for start, end, row_orient, step in rows.get(y, [])
                if start <= x and x + width <= end]
        if not rows.get(y):
            problems.append(f"{name} at y {y / dbu:.3f} is off the row grid")
        elif not fits:
            problems.append(f"{name} at x {x / dbu:.3f} lies outside the rows at y {y / dbu:.3f}")
        elif (x - fits[0][0]) % fits[0][3]:
            problems.append(f"{name} at x {x / dbu:.3f} is off the site grid")
        elif orient not in (fits[0][2], MIRROR[fits[0][2]]):
            problems.append(f"{name} is {orient} on a {fits[0][2]} row")
        placed.append(index[name])

    # Overlap with every other non-fill cell, in integer database units
    solid = np.array([role != "fill" for name, role in roles])
    others = np.nonzero(solid)[0]
    low = np.round(boxes[others, :2] * dbu).astype(np.int64)
    high = low + np.round(boxes[others, 2:] * dbu).astype(np.int64)
    for start in range(0, len(placed), 64):
        chunk = np.array(placed[start:start + 64])
        chunk_low = np.round(boxes[chunk, :2] * dbu).astype(np.int64)
        chunk_high = chunk_low + np.round(boxes[chunk, 2:] * dbu).astype(np.int64)
        overlap = ((chunk_low[:, None, 0] < high[None, :, 0]) & (low[None, :, 0] < chunk_high[:, None, 0])
                   & (chunk_low[:, None, 1] < high[None, :, 1]) & (low[None, :, 1] < chunk_high[:, None, 1]))
        overlap &= chunk[:, None] != others[None, :]
        for row, column in zip(*np.nonzero(overlap)):
            first, second = roles[chunk[row]][0], roles[others[column]][0]
            if second in cells and second < first:
                continue
            problems.append(f"{first} overlaps {second}")
    if not placed:
        problems.append("no spare or tie cells to check")
    detail = f"{len(placed)} spare and tie cells on rows, none overlapping the other {len(others) - 1} non-fill cells"
    return problems, detail


def main():
    arguments = sys.argv[1:]
    record_path = None
    if arguments[:1] == ["--changes"]:
        if len(arguments) < 2:
            print(USAGE)
            sys.exit(2)
        record_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 4:
        print(USAGE)
        sys.exit(2)
    plan_path, edits_path, def_path = arguments[:3]
    items = ITEMS + ("changes",) if record_path else ITEMS
    failed = 0

    def report(name, problems, detail):
        nonlocal failed
        if problems:
            failed += 1
            print(f"FAIL {name}: {summary(problems)}")
        else:
            print(f"PASS {name}: {detail}")

    # Inputs
    try:
        plan = read_plan(plan_path)
        edits = read_edits(edits_path)
        masters = read_lefs(arguments[3:])
        record = read_record(record_path) if record_path else None
        kept = frozenset(name for name, pin in record["pins"]) if record else frozenset()
        layout = read_layout(def_path, plan["prefix"], kept)
        cells, roles, boxes = classify(layout, masters, plan)
    except Unreadable as error:
        report("inputs", [str(error)], "")
        for name in items:
            report(name, ["not checked, the inputs did not read"], "")
        print(f"check_spares: {failed} failed")
        sys.exit(1)
    report("inputs", [], f"{len(layout['components'])} components, {layout['net_count']} nets, "
           f"{len(layout['pins'])} pins, {len(layout['rows'])} rows, {len(masters)} LEF masters")

    # Items
    report("pools", *check_pools(plan, edits, masters, cells))
    moved = frozenset(record["pins"]) if record else frozenset()
    report("ties", *check_ties(plan, edits, masters, cells, layout["nets"], moved))
    report("outputs", *check_outputs(masters, cells, layout["nets"], moved))
    problems, detail, table = check_distance(plan, edits, layout, cells, roles, boxes)
    report("distance", problems, detail)
    print("\n".join(table))
    report("placement", *check_placement(layout, cells, roles, boxes))
    if record:
        problems, detail, table = check_changes(record, edits, masters, layout, cells)
        report("changes", problems, detail)
        print("\n".join(table))

    if failed:
        print(f"check_spares: {failed} failed")
        sys.exit(1)
    print("check_spares: all passed")


if __name__ == "__main__":
    main()
