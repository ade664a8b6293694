#!/usr/bin/env python3
"""Compares a speed grade's limits file with the part's locked one. Below
their opening comments they must be equal line for line, but for clk's
period_ns, which must be the part's in the part's file and the grade's in
the grade's.

Usage: scripts/compare_grade_limits.py PART.toml GRADE.toml PART_NS GRADE_NS
"""

import sys


def body(path):
    """The lines after the opening comment block, each with the name of the
    clock table that it stands in."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL limits: {error}")
    start = next((index for index, line in enumerate(lines) if not line.startswith("#")), len(lines))
    found = []
    clock = None
    for line in lines[start:]:
        if line.startswith("["):
            clock = "" if line == "[[timing.clock]]" else None
        elif clock == "" and line.startswith("name = "):
            clock = line.split("=", 1)[1].strip().strip('"')
        found.append((clock, line))
    if not any(line.startswith("period_ns") for _, line in found):
        sys.exit(f"FAIL limits: {path} sets no period_ns")
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    part_path, grade_path, part_ns, grade_ns = sys.argv[1:]
    part, grade = body(part_path), body(grade_path)
    faults = []
    periods = 0
    if len(part) != len(grade):
        faults.append(f"{len(part)} lines in {part_path}, {len(grade)} in {grade_path}")
    for (clock, part_line), (_, grade_line) in zip(part, grade):
        if clock == "clk" and part_line.startswith("period_ns"):
            periods += 1
            if part_line != f"period_ns = {part_ns}" or grade_line != f"period_ns = {grade_ns}":
                faults.append(f"clk period: part '{part_line}', grade '{grade_line}', want {part_ns} and {grade_ns}")
        elif part_line != grade_line:
            faults.append(f"part '{part_line}', grade '{grade_line}'")
    if periods != 1:
        faults.append(f"{periods} period_ns lines for clk, want 1")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL limits: {fault}")
        sys.exit(1)
    print(f"PASS limits: {len(part)} lines equal but clk's period_ns, {part_ns} -> {grade_ns} ns")


if __name__ == "__main__":
    main()
