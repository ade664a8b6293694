#!/usr/bin/env python3
"""Spare-cell pools for a finished layout.

Reads the final DEF and the cell LEFs, picks pool centres in free sites so
that every standard cell and data port pin lies within each pool class's
radius of a pool of that class, and writes the cells, tie cells and tie
connections as Tcl lists for the layout stage (flow/spares_edit.tcl).

Usage: spares_plan.py PLAN.json FINAL.def OUT.tcl LEF...
"""

import fnmatch
import json
import math
import re
import sys

import numpy as np


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    layout = {"components": [], "pins": {}, "rows": []}
    section = None
    pin = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            layout["die"] = numbers
        elif line.startswith("ROW "):
            words = line.split()
            layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END PINS"):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                sys.exit("spares: unparsed component line: " + line.strip())
            name, master, x, y, orient = match.groups()
            layout["components"].append((name, master, int(x), int(y)))
        elif section == "pins":
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                pin = match.group(1)
            match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                layout["pins"][pin] = (int(match.group(1)), int(match.group(2)))
    if "dbu" not in layout or not layout["components"] or not layout["rows"]:
        sys.exit("spares: " + path + " has no units, rows or components")
    return layout


def is_fill(master):
    return master.startswith("FILLER") or master.startswith("DECAP")


def main():
    plan_path, def_path, out_path = sys.argv[1:4]
    plan = json.load(open(plan_path))
    sizes = read_sizes(sys.argv[4:])
    layout = read_def(def_path)
    dbu = layout["dbu"]
    prefix = plan["prefix"]

    # Cells to serve, free sites and rows
    points = []
    free = []
    beside = {}
    for name, master, x, y in layout["components"]:
        if master not in sizes:
            sys.exit("spares: no LEF size for " + master)
        width, height = sizes[master]
        x0, y0 = x / dbu, y / dbu
        if name.startswith(prefix):
            sys.exit("spares: the layout holds spare cells already (" + name + ")")
        if is_fill(master):
            free.append((x0, y0, width))
        elif not master.startswith("TAPCELL") and width < 10:
            points.append((x0 + width / 2, y0 + height / 2))
            for key, start in plan["classes"]["r"]["beside"].items():
                if name.startswith(start) and master.startswith("DFFASR"):
                    beside.setdefault(key, []).append((x0 + width / 2, y0 + height / 2))
    for pin, (x, y) in layout["pins"].items():
        if any(fnmatch.fnmatch(pin, pattern) for pattern in plan["ports"]):
            points.append((x / dbu, y / dbu))
    points = np.unique(2 * np.round(np.array(points) / 2), axis=0)
    row_height = sizes[plan["kinds"]["inv1"]][1]

    # Free row length in a window around each candidate centre
    grid = plan["grid_um"]
    window = plan["window_um"]
    x_max = layout["die"][2] / dbu
    y_max = layout["die"][3] / dbu
    xs = np.arange(grid / 2, x_max, grid)
    ys = np.arange(grid / 2, y_max, grid)
    candidates = np.array([(x, y) for y in ys for x in xs])
    free = np.array(free)
    capacity = np.zeros(len(candidates))
    for index, (x, y) in enumerate(candidates):
        near = free[(np.abs(free[:, 1] + row_height / 2 - y) <= 1.5 * row_height)
                    & (np.abs(free[:, 0] + free[:, 2] / 2 - x) <= window)]
        capacity[index] = near[:, 2].sum() if len(near) else 0.0

    def pool_length(mix):
        length = 0.0
        inputs = 0
        for kind, count in mix.items():
            length += count * sizes[plan["kinds"][kind]][0]
        return length

    margin = plan["planning_margin_um"]
    pools = []

    # Bands north and south of the macro row, from the macros' extent
    macros = [(x / dbu, y / dbu, sizes[master]) for name, master, x, y in layout["components"]
              if sizes[master][1] > 10]
    macro_y0 = min(y for x, y, size in macros)
    macro_y1 = max(y + size[1] for x, y, size in macros)
    core_y0 = min(row[1] for row in layout["rows"]) / dbu
    core_y1 = max(row[1] for row in layout["rows"]) / dbu + row_height
    core_x0 = min(row[0] for row in layout["rows"]) / dbu
    core_x1 = max(row[0] + row[2] * row[3] for row in layout["rows"]) / dbu
    bands = [(core_y0, macro_y0), (macro_y1, core_y1)]

    def distances(x, y, at=None):
        at = points if at is None else at
        return np.abs(at[:, 0] - x) + np.abs(at[:, 1] - y)

    def nearest_usable(x, y, usable):
        distance = np.abs(candidates[:, 0] - x) + np.abs(candidates[:, 1] - y)
        distance[~usable] = math.inf
        return int(np.argmin(distance))

    # Each class starts from one row of pools along the middle of each band,
    # spaced so that the band's edges are in reach; the greedy cover then
    # adds pools where cells are left out of reach (channels, island, band
    # ends), each where it reaches the most of them, and pools that the rest
    # make unnecessary go again
    def cover(key, reach, usable):
        chosen = []
        for y0, y1 in bands:
            pitch = 2 * (reach - (y1 - y0) / 2)
            if pitch <= 0:
                continue
            count = math.ceil((core_x1 - core_x0) / pitch)
            step = (core_x1 - core_x0) / count
            for number in range(count):
                index = nearest_usable(core_x0 + (number + 0.5) * step, (y0 + y1) / 2, usable)
                chosen.append(index)
                usable[index] = False
        uncovered = np.ones(len(points), dtype=bool)
        for index in chosen:
            uncovered &= distances(*candidates[index]) > reach
        while uncovered.any():
            left = points[uncovered]
            best = -1
            best_count = 0
            for index in np.nonzero(usable)[0]:
                count = int((distances(*candidates[index], at=left) <= reach).sum())
                if count > best_count:
                    best, best_count = index, count
            if best < 0:
                sys.exit("spares: %d cells out of reach of any %s pool" % (uncovered.sum(), key))
            chosen.append(best)
            usable[best] = False
            uncovered &= distances(*candidates[best]) > reach
        served = np.zeros(len(points), dtype=int)
        for index in chosen:
            served += distances(*candidates[index]) <= reach
        for index in list(reversed(chosen)):
            mine = distances(*candidates[index]) <= reach
            if (served[mine] > 1).all():
                served -= mine
                chosen.remove(index)
        return [tuple(candidates[index]) for index in chosen]

    used = np.zeros(len(candidates), dtype=bool)
    for key in ("g", "f"):
        spec = plan["classes"][key]
        need = 2.5 * pool_length(spec["mix"])
        usable = (capacity >= need) & ~used
        centres = cover(key, spec["radius_um"] - margin, usable)
        for number, (x, y) in enumerate(sorted(centres, key=lambda c: (c[0], c[1]))):
            pools.append(("%s%02d" % (key, number), key, x, y))
            used |= np.abs(candidates[:, 0] - x) + np.abs(candidates[:, 1] - y) <= 2 * window
        print("spares: %d pools of class %s, radius %.1f um (planned at %.1f)"
              % (len(centres), key, spec["radius_um"], spec["radius_um"] - margin))

    # Reset pools beside each reset synchronizer's asynchronous flops
    spec = plan["classes"]["r"]
    need = 2.5 * pool_length(spec["mix"])
    for key, cells in sorted(beside.items()):
        cx, cy = np.mean(np.array(cells), axis=0)
        usable = (capacity >= need) & ~used
        distance = np.abs(candidates[:, 0] - cx) + np.abs(candidates[:, 1] - cy)
        distance[~usable] = math.inf
        best = int(np.argmin(distance))
        if distance[best] > spec["radius_um"] - margin:
            sys.exit("spares: no room for the %s reset pool" % key)
        x, y = candidates[best]
        pools.append(("r" + key, "r", x, y))
        used |= np.abs(candidates[:, 0] - x) + np.abs(candidates[:, 1] - y) <= 2 * window
    if len(beside) != len(spec["beside"]):
        sys.exit("spares: a reset synchronizer has no cells in the layout")

    # Cells, ties and their pins
    cells = []
    ties = []
    pins = []
    area = 0.0
    for pool, key, x, y in pools:
        inputs = {"lo": [], "hi": []}
        for kind, count in plan["classes"][key]["mix"].items():
            master = plan["kinds"][kind]
            for number in range(count):
                name = "%s%s_%s%d" % (prefix, pool, kind, number)
                cells.append((name, master, pool, kind, x, y))
                area += sizes[master][0] * sizes[master][1]
                for pin in input_pins(master):
                    level = "hi" if pin in plan["tie_high_pins"] or kind in plan["tie_high_kinds"] else "lo"
                    inputs[level].append((name, pin))
        for level in ("lo", "hi"):
            loads = inputs[level]
            for number in range(math.ceil(len(loads) / plan["tie_fanout"])):
                tie = "%s%s_tie%s%d" % (prefix, pool, level, number)
                net = "%s%s_%s%d" % (prefix, pool, level, number)
                master = plan["tie_cells"][level]
                ties.append((tie, master, pool, net, x, y))
                area += sizes[master][0] * sizes[master][1]
                for name, pin in loads[number * plan["tie_fanout"]:(number + 1) * plan["tie_fanout"]]:
                    pins.append((name, pin, net))

    with open(out_path, "w") as out:
        out.write("# Written by flow/spares_plan.py from %s and %s\n" % (plan_path, def_path))
        out.write("set spare_pools {\n")
        for pool, key, x, y in pools:
            out.write("    {%s %s %.3f %.3f}\n" % (pool, key, x, y))
        out.write("}\nset spare_cells {\n")
        for name, master, pool, kind, x, y in cells:
            out.write("    {%s %s %s}\n" % (name, master, pool))
        out.write("}\nset spare_ties {\n")
        for tie, master, pool, net, x, y in ties:
            out.write("    {%s %s %s %s}\n" % (tie, master, pool, net))
        out.write("}\nset spare_pins {\n")
        for name, pin, net in pins:
            out.write("    {%s %s %s}\n" % (name, pin, net))
        out.write("}\n")
    print("spares: %d pools, %d spare cells, %d tie cells, %.1f um2" % (len(pools), len(cells), len(ties), area))


# Input pins of the spare masters, in the kit's pin names
PIN_NAMES = {
    "INV": ["A"], "BUF": ["A"],
    "NAND2": ["A", "B"], "NOR2": ["A", "B"],
    "AOI22": ["A1", "A2", "B1", "B2"], "OAI22": ["A1", "A2", "B1", "B2"], "AO22": ["A1", "A2", "B1", "B2"],
    "XOR2": ["A", "B"], "XNOR2": ["A", "B"],
    "SDFH": ["CLK", "D", "SE", "SI"],
    "DFFASRHQN": ["CLK", "D", "RESETN", "SETN"],
}


def input_pins(master):
    for name, pins in PIN_NAMES.items():
        if master.startswith(name + "x"):
            return pins
    sys.exit("spares: no pin list for " + master)


if __name__ == "__main__":
    main()
