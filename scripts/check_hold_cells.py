#!/usr/bin/env python3
"""Hold buffers against 10% of the standard-cell area.

Usage: check_hold_cells.py DEF HOLD_LIST..

Each HOLD_LIST has one line per buffer that a hold repair inserted (step,
instance, master), shift-mode repairs included. Instances named hold* that
no list names count too.
"""

import os
import sys

from layout_cells import fail, standard_cells

LIMIT_PCT = 10.0
MACROS = {"fakeram_256x128"}

if len(sys.argv) < 3:
    fail("usage: check_hold_cells.py DEF HOLD_LIST..")
def_path = sys.argv[1]

listed = {}
for list_path in sys.argv[2:]:
    if not os.path.isfile(list_path):
        fail(f"no hold cell list at {list_path}")
    with open(list_path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 3:
                fail(f"{list_path}:{number}: unparsed line: {line.strip()}")
            step, instance, _ = words
            listed[instance.replace("\\", "")] = step

cells = standard_cells(def_path, MACROS)
total = sum(area for _, _, area in cells)
hold = [(name, master, area) for name, master, area in cells
        if name in listed or name.startswith("hold")]
hold_area = sum(area for _, _, area in hold)
share = 100 * hold_area / total

by_stage = {}
for name, _, _ in hold:
    stage = listed.get(name, "unlisted")
    by_stage[stage] = by_stage.get(stage, 0) + 1
print(f"hold cells: {len(hold)} of {len(cells)} cells, {hold_area:.1f} of {total:.1f} um2 ({share:.2f}%)")
for stage, count in sorted(by_stage.items()):
    print(f"  {stage}: {count}")
if share > LIMIT_PCT:
    fail(f"hold cells take {share:.2f}% of the standard-cell area, over {LIMIT_PCT:.0f}%")
print("hold cells: PASS")
