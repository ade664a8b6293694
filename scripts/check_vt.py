#!/usr/bin/env python3
"""SLVT share of the standard cells, at most 28%.

Usage: check_vt.py DEF
"""

import collections
import re
import sys

from layout_cells import fail, standard_cells

LIMIT_PCT = 28.0
MACROS = {"fakeram_256x128"}
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

if len(sys.argv) != 2:
    fail("usage: check_vt.py DEF")

cells = standard_cells(sys.argv[1], MACROS)
counts = collections.Counter()
for name, master, _ in cells:
    match = FLAVOR.search(master)
    if not match:
        fail(f"{name}: no threshold flavor in master {master}")
    counts[match.group(1)] += 1

for flavor in ("SL", "L", "R", "SRAM"):
    if counts[flavor]:
        print(f"{flavor}: {counts[flavor]} cells ({100 * counts[flavor] / len(cells):.1f}%)")
share = 100 * counts["SL"] / len(cells)
if share > LIMIT_PCT:
    fail(f"SLVT is {share:.1f}% of {len(cells)} cells, over {LIMIT_PCT:.0f}%")
print(f"SLVT share {share:.1f}%: PASS")
