#!/usr/bin/env python3
"""Supply feed points for the IR analysis, as a TOML fragment for sign-off.

Usage: power_sources.py DEF OUT.toml

The chip feeds the block from an M8 grid that crosses the block's M7 supply
straps. We assume M8 straps of each net every 10.8 um (VDD and VSS
alternating, 5.4 um apart), the first VDD strap 2.7 um above the core's
lower edge, and one feed point wherever an M8 strap crosses an M7 strap of
its own net.
"""

import re
import sys

M8_PITCH_UM = 10.8
M8_VDD_OFFSET_UM = 2.7
M8_VSS_OFFSET_UM = M8_VDD_OFFSET_UM + M8_PITCH_UM / 2
NETS = {"VDD": M8_VDD_OFFSET_UM, "VSS": M8_VSS_OFFSET_UM}

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+M7\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"power sources: {message}")
    sys.exit(1)


def read_straps(def_path):
    """Upright M7 straps of each supply net: {net: [(x, y0, y1)]} in um."""
    units = None
    core_y0 = None
    straps = {net: [] for net in NETS}
    net = None
    inside = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["ROW"] and units:
                y = float(words[4]) / units
                core_y0 = y if core_y0 is None else min(core_y0, y)
            elif words[:1] == ["SPECIALNETS"]:
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[:1] == ["-"]:
                net = words[1]
            elif inside and net in straps:
                for x0, y0, x1, y1 in STRIPE.findall(line):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 == x1:
                        ends = sorted((float(y0), float(y1)))
                        straps[net].append((float(x0) / units, ends[0] / units, ends[1] / units))
    if units is None or core_y0 is None:
        fail(f"{def_path} has no units or rows")
    for name, found in straps.items():
        if not found:
            fail(f"{def_path} has no upright M7 strap on {name}")
    return core_y0, straps


def main():
    if len(sys.argv) != 3:
        fail("usage: power_sources.py DEF OUT.toml")
    def_path, out_path = sys.argv[1:]
    core_y0, straps = read_straps(def_path)
    lines = [
        "# Feed points where the assumed chip M8 grid crosses the block's M7 straps:",
        f"# M8 straps of each net every {M8_PITCH_UM:.1f} um, VDD from {M8_VDD_OFFSET_UM:.1f} um and",
        f"# VSS from {M8_VSS_OFFSET_UM:.1f} um above the core's lower edge.",
        "[power.sources]",
    ]
    for net, offset in NETS.items():
        points = []
        top = max(y1 for _, _, y1 in straps[net])
        y = core_y0 + offset
        while y <= top:
            for x, y0, y1 in sorted(straps[net]):
                if y0 <= y <= y1:
                    points.append(f'["M7", {x:.3f}, {y:.3f}]')
            y += M8_PITCH_UM
        if not points:
            fail(f"no M8 strap crosses an M7 strap of {net}")
        lines.append(f"{net} = [")
        lines.extend(f"    {point}," for point in points)
        lines.append("]")
        print(f"power sources: {net} fed at {len(points)} points on {len(straps[net])} M7 straps")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
