#!/usr/bin/env python3
"""Sums up a grade probe (tools/grade_probe.tcl) by unit and by class.

Usage: grade_probe.py PROBE_OUT

A unit is an endpoint's instance path to its second level (u_xform.g_shared),
or its first where it has no more. A register's class comes from its worst
path in failing.tsv: clock where the capture clock comes 15 ps or more before
the launch clock (skew), wire where buffers and wire take over a quarter of
the data path (before skew), else logic. paths.json gives the cells on the worst path of
each failing endpoint, counted once each by Vt flavor. Any line or field that
doesn't parse stops the script.
"""
import collections
import csv
import json
import sys


def unit(name):
    parts = name.split("/")[0].split(".")
    return parts[0] if len(parts) < 3 else parts[0] + "." + parts[1].split("[")[0]


def kind(row):
    skew = float(row["skew"])
    logic, buffer, wire = (float(row[k]) for k in ("logic", "buffer", "wire"))
    if buffer + wire > 0.25 * (logic + buffer + wire):
        return "wire"
    if skew <= -15.0:
        return "clock"
    return "logic"


def main():
    out = sys.argv[1]
    with open(f"{out}/failing.tsv") as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    checks = json.load(open(f"{out}/paths.json"))["checks"]
    print(open(f"{out}/summary.txt").read().rstrip())
    print(f"failing_endpoints {len(checks)}")
    print(f"failing_registers {len(rows)} ends {sum(int(r['ends']) for r in rows)}")
    print("classes " + " ".join(f"{k}={v}" for k, v in sorted(collections.Counter(kind(r) for r in rows).items())))
    by_unit = collections.defaultdict(list)
    for row in rows:
        by_unit[unit(row["register"])].append(row)
    print("unit registers ends classes worst_ps launch logic buffer wire skew gates distance_um")
    for name, members in sorted(by_unit.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        worst = min(members, key=lambda r: float(r["slack"]))
        classes = ",".join(f"{k}:{v}" for k, v in sorted(collections.Counter(kind(r) for r in members).items()))
        print(f"{name} {len(members)} {sum(int(r['ends']) for r in members)} {classes} {float(worst['slack']):.1f} "
              f"{worst['launch']} {worst['logic']} {worst['buffer']} {worst['wire']} {worst['skew']} "
              f"{worst['gates']} {worst['distance']}")
        print(f"  worst {worst['start']} -> {worst['end']}")
    flavors = collections.Counter()
    seen = set()
    for check in checks:
        for pin in check["source_path"][1:-1]:
            instance, cell = pin.get("instance"), pin.get("cell", "")
            if instance and instance not in seen and "_ASAP7_75t_" in cell:
                seen.add(instance)
                flavors[cell.rsplit("_", 1)[1]] += 1
    print("cells_on_failing_paths " + str(len(seen)) + " " +
          " ".join(f"{k}={v}" for k, v in sorted(flavors.items())))


if __name__ == "__main__":
    main()
