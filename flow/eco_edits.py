#!/usr/bin/env python3
"""Tcl lists of a functional ECO's edits, from the patch netlist that
eco_cones.py writes.

usage: eco_edits.py PATCH.v OUT.tcl PREFIX
"""

import sys

from eco_cones import Netlist

CLOCKS = ("clk", "ring_clk")
OUTPUTS = ("Y", "QN", "CON", "SN", "H", "L")


def odb_name(name):
    """An instance's name as the layout's database holds it, with its
    brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_name(name):
    instance, pin = name.rsplit("/", 1)
    return f"{odb_name(instance)}/{pin}"


def group_of(name):
    """Where a cell goes: beside the ring, or beside the sequencer's status"""
    return "ring" if name.startswith("u_ring.") else "status"


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    patch_path, out_path, prefix = sys.argv[1:]
    patch = Netlist(patch_path)
    registers = {name for name, (master, _) in patch.cells.items() if master.startswith("DFF")}
    boundary = set(patch.inputs) | set(patch.outputs)

    def layout_name(name):
        return odb_name(name) if name in registers else prefix + name

    # A cell takes the group of the first register or rewired pin that it
    # feeds
    drivers = {}
    loads = {}
    for name, (_, pins) in patch.cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    groups = {name: group_of(name) for name in registers}
    for target, net in patch.assigns.items():
        if net in drivers:
            groups.setdefault(drivers[net], group_of(target))
    changed = True
    while changed:
        changed = False
        for net, name in drivers.items():
            if name in groups:
                continue
            fed = [load for load in loads.get(net, []) if load in groups]
            if fed:
                groups[name] = groups[fed[0]]
                changed = True
    for name in patch.cells:
        groups.setdefault(name, "status")

    # Connections: a new net, a port, a pin of the layout, or a clock that
    # the layout's tree gives
    connections = []
    for name, (master, pins) in sorted(patch.cells.items()):
        for pin, net in sorted(pins.items()):
            if net in CLOCKS:
                kind = "clock"
            elif net in boundary and "/" in net:
                kind = "pin"
                net = pin_name(net)
            elif net in boundary:
                kind = "port"
            else:
                kind = "new"
                net = prefix + net
            connections.append((layout_name(name), pin, kind, net))
    rewired = []
    for target, net in sorted(patch.assigns.items()):
        instance, pin = target.rsplit("/", 1)
        instance = odb_name(instance)
        if net in patch.inputs and "/" in net:
            rewired.append((instance, pin, "pin", pin_name(net)))
        elif net in patch.inputs:
            rewired.append((instance, pin, "port", net))
        else:
            rewired.append((instance, pin, "new", prefix + net))
    nets = sorted({net for _, _, kind, net in connections if kind == "new"})

    with open(out_path, "w") as out:
        out.write(f"# From {patch_path}\n\n")
        out.write("# Cells: name, master, group\nset eco_cells {\n")
        for name, (master, _) in sorted(patch.cells.items()):
            out.write(f"    {{{{{layout_name(name)}}} {master} {groups[name]}}}\n")
        out.write("}\n\n# New nets\nset eco_nets {\n")
        for net in nets:
            out.write(f"    {{{net}}}\n")
        out.write("}\n\n# Pins of the new cells: cell, pin, kind of net, net\nset eco_pins {\n")
        for name, pin, kind, net in connections:
            out.write(f"    {{{{{name}}} {pin} {kind} {{{net}}}}}\n")
        out.write("}\n\n# Pins of the layout's cells that the new logic drives\nset eco_rewired {\n")
        for name, pin, kind, net in rewired:
            out.write(f"    {{{{{name}}} {pin} {kind} {{{net}}}}}\n")
        out.write("}\n")
    print(f"eco_edits: {len(patch.cells)} cells ({len(registers)} registers), {len(nets)} nets, "
          f"{len(rewired)} pins rewired")


if __name__ == "__main__":
    main()
