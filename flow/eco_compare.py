#!/usr/bin/env python3
"""Cells and nets that an ECO changed, from the DEF before and after it.

usage: eco_compare.py BEFORE.def AFTER.def HOLD_LIST.txt
"""

import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    """{component: (master, place)} without fill, and {net: wiring}"""
    components = {}
    nets = {}
    section = None
    text = []
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not FILL.match(words[2]):
                    components[words[1]] = (words[2], match.groups() if match else None)
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1]
                    text = []
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    wiring = " ".join(text)
                    at = wiring.find("+ ROUTED")
                    nets[name] = wiring[at:] if at >= 0 else ""
    return components, nets


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    before_cells, before_nets = read_def(sys.argv[1])
    after_cells, after_nets = read_def(sys.argv[2])
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    kept = set(after_cells) & set(before_cells)
    resized = sorted(name for name in kept if after_cells[name][0] != before_cells[name][0])
    moved = sorted(name for name in kept if after_cells[name][1] != before_cells[name][1])
    rerouted = sorted(name for name in set(after_nets) & set(before_nets)
                      if after_nets[name] != before_nets[name])
    new_nets = sorted(set(after_nets) - set(before_nets))
    hold = [line.split() for line in open(sys.argv[3]) if line.strip()]

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"nets_new {len(new_nets)}")
    print(f"nets_removed {len(set(before_nets) - set(after_nets))}")
    print(f"nets_rerouted {len(rerouted)}")
    print(f"hold_buffers_added {len(hold)}")
    for name in added:
        print(f"  added {name} {after_cells[name][0]}")
    for name in removed:
        print(f"  removed {name} {before_cells[name][0]}")
    for name in resized:
        print(f"  resized {name} {before_cells[name][0]} {after_cells[name][0]}")
    for name in moved:
        print(f"  moved {name} {' '.join(before_cells[name][1])} to {' '.join(after_cells[name][1])}")


if __name__ == "__main__":
    main()
