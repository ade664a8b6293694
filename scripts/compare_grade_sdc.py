#!/usr/bin/env python3
"""Compares one mode's constraints of a speed grade with the part's, both as
write_sdc gives them on the same netlist. They may differ only in clk's
period and in the set_max_delay bounds that equal it, and each of those must
move from the part's period to the grade's.

Usage: scripts/compare_grade_sdc.py MODE PART.sdc GRADE.sdc PART_PS GRADE_PS
"""

import sys


def commands(path):
    """The file's commands, continuation lines joined, comments left out."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL {MODE}: {error}")
    found = []
    for line in text.replace("\\\n", " ").splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            found.append(line)
    if not any(line.startswith("create_clock ") for line in found):
        sys.exit(f"FAIL {MODE}: {path} holds no create_clock")
    return found


def number(value):
    return f"{value:.4f}"


def with_period(line, period):
    """The line with the period's figures named, and what was named: the
    period and half-period of clk, or a set_max_delay bound."""
    if line.startswith("create_clock ") and " -name clk " in f" {line} ":
        named = line.replace(f"-period {number(period)}", "-period PERIOD")
        named = named.replace(f"-waveform {{0.0000 {number(period / 2)}}}", "-waveform {0.0000 HALF}")
        return named, "clk period" if named != line else None
    if line.startswith("set_max_delay ") and line.endswith(f" {number(period)}"):
        return line[: -len(number(period))] + "PERIOD", "set_max_delay bound"
    return line, None


def main():
    global MODE
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip())
    MODE, part_path, grade_path = sys.argv[1:4]
    part_period, grade_period = float(sys.argv[4]), float(sys.argv[5])
    part, grade = commands(part_path), commands(grade_path)

    faults = []
    moved = {}
    if len(part) != len(grade):
        faults.append(f"{len(part)} commands in {part_path}, {len(grade)} in {grade_path}")
    for part_line, grade_line in zip(part, grade):
        part_named, kind = with_period(part_line, part_period)
        grade_named, grade_kind = with_period(grade_line, grade_period)
        if part_line == grade_line and kind is None:
            continue
        if kind is not None and kind == grade_kind and part_named == grade_named:
            moved[kind] = moved.get(kind, 0) + 1
            continue
        if part_line == grade_line:
            faults.append(f"{kind} stays at the part's period: {part_line}")
        else:
            faults.append(f"part: {part_line}\n    grade: {grade_line}")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL {MODE}: {fault}")
        if len(faults) > 20:
            print(f"FAIL {MODE}: {len(faults) - 20} more")
        sys.exit(1)
    summary = ", ".join(f"{kind} {part_period:g} -> {grade_period:g} ps ({count})"
                        for kind, count in sorted(moved.items())) or "no figure at the part's period"
    print(f"PASS {MODE}: {len(part)} commands; {summary}; nothing else differs")


MODE = "?"

if __name__ == "__main__":
    main()
