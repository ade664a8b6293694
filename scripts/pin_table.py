#!/usr/bin/env python3
"""Pin table of a block, read from its final DEF, as reStructuredText.

Usage: pin_table.py FINAL.def OUT.rst
"""

import re
import sys
from collections import defaultdict

EDGE_ORDER = ["north", "south", "west", "east"]

# DEF orientation as a map of a pin's own coordinates
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def read_def(path):
    """Design name, units, die box and the PINS section as a list of statements."""
    design = None
    units = None
    die = None
    statements = []
    in_pins = False
    current = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers[:4]
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1] == "PINS":
                break
            current.extend(words)
            if words[-1] == ";":
                statements.append(current)
                current = []
    if units is None or die is None or not statements:
        sys.exit(f"pin_table: no die area or no pins in {path}")
    return design, units, die, statements


def parse_pin(words):
    """Name, direction, use and the absolute shapes {(layer, box)} of one pin."""
    name = words[1]
    direction = "INPUT"
    use = "SIGNAL"
    shapes = []
    port_shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "USE":
            use = words[index + 1]
        elif word == "PORT":
            port_shapes = []
        elif word == "LAYER":
            layer = words[index + 1]
            index = words.index("(", index)
            numbers = [int(words[index + k]) for k in (1, 2, 5, 6)]
            port_shapes.append((layer, numbers))
            index += 8
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            transform = ORIENTATIONS[words[index + 5]]
            for layer, (x1, y1, x2, y2) in port_shapes:
                corners = [transform(x1, y1), transform(x2, y2)]
                xs = sorted(x + corner[0] for corner in corners)
                ys = sorted(y + corner[1] for corner in corners)
                shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
            port_shapes = []
            index += 6
            continue
        index += 1
    return name, direction, use, shapes


def edge_of(box, die):
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    if y2 >= top:
        return "north"
    if y1 <= bottom:
        return "south"
    if x1 <= left:
        return "west"
    if x2 >= right:
        return "east"
    return "inside"


def name_key(name):
    """Bus bits in numeric order"""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    def_path, out_path = sys.argv[1:]
    design, units, die, statements = read_def(def_path)

    signal_rows = []
    supplies = defaultdict(list)
    for words in statements:
        name, direction, use, shapes = parse_pin(words)
        if not shapes:
            sys.exit(f"pin_table: pin {name} has no placed shape")
        if use in ("POWER", "GROUND"):
            supplies[(name, use)].extend(shapes)
            continue
        layer, box = shapes[0]
        x = (box[0] + box[2]) / 2 / units
        y = (box[1] + box[3]) / 2 / units
        edge = edge_of(box, die)
        along = x if edge in ("north", "south") else y
        signal_rows.append((edge, along, name, direction.lower(), layer, x, y))

    order = {edge: rank for rank, edge in enumerate(EDGE_ORDER)}
    signal_rows.sort(key=lambda row: (order.get(row[0], len(order)), row[1], name_key(row[2])))
    rows = [(f"``{name}``", direction, edge, layer, f"{x:.3f}", f"{y:.3f}")
            for edge, _, name, direction, layer, x, y in signal_rows]

    supply_rows = []
    for (name, use), shapes in sorted(supplies.items()):
        for layer in sorted({layer for layer, _ in shapes}):
            boxes = sorted(box for shape_layer, box in shapes if shape_layer == layer)
            widths = {box[2] - box[0] for box in boxes}
            starts = [box[0] for box in boxes]
            pitches = {b - a for a, b in zip(starts, starts[1:])}
            supply_rows.append((
                f"``{name}``", use.lower(), layer, len(boxes),
                "/".join(f"{width / units:.3f}" for width in sorted(widths)),
                "/".join(f"{pitch / units:.3f}" for pitch in sorted(pitches)) or "-",
                f"{(boxes[0][0] + boxes[0][2]) / 2 / units:.3f}",
                f"{(boxes[-1][0] + boxes[-1][2]) / 2 / units:.3f}",
                f"{min(box[1] for box in boxes) / units:.3f} to {max(box[3] for box in boxes) / units:.3f}",
            ))

    width_um = (die[2] - die[0]) / units
    height_um = (die[3] - die[1]) / units
    lines = [
        f".. Generated by scripts/pin_table.py from the final DEF of {design}; do not edit.",
        "",
        f"Die {width_um:.3f} x {height_um:.3f} um, origin at the lower left corner. "
        "Positions are the centres of the pin shapes, in um.",
        "",
        ".. table:: Signal pins",
        "",
    ]
    lines += ["   " + line for line in table(["port", "direction", "edge", "layer", "x", "y"], rows)]
    lines += [
        "",
        ".. table:: Supply pins",
        "",
    ]
    lines += ["   " + line for line in table(
        ["net", "use", "layer", "straps", "width", "pitch", "first x", "last x", "y"], supply_rows)]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin table: {len(rows)} signal pins, {len(supply_rows)} supply layers, written to {out_path}")


if __name__ == "__main__":
    main()
