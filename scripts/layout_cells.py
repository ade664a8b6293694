"""Cells of a DEF with their masters' areas, for the project's own checks."""

import glob
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def master_areas():
    """Area in um2 of every cell and macro in the platform's LEFs."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the platform's LEFs can't be found")
    lefs = glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef"))
    if not lefs:
        fail(f"no LEF files under {flow_home}/platforms/asap7/lef")
    areas = {}
    for path in lefs:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[master] = float(words[1]) * float(words[3].rstrip(";"))
                    master = None
    return areas


def components(def_path):
    """(instance, master) of every component of the DEF."""
    if not os.path.isfile(def_path):
        fail(f"no DEF at {def_path}")
    found = []
    inside = False
    expected = None
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    fail(f"unparsed component line in {def_path}: {line.strip()}")
                found.append((words[1].replace("\\", ""), words[2]))
    if expected is None:
        fail(f"{def_path} has no COMPONENTS section")
    if len(found) != expected:
        fail(f"{def_path} declares {expected} components, {len(found)} read")
    return found


def standard_cells(def_path, macro_masters):
    """(instance, master, area) of the logic cells: no macros, taps, fill or decap."""
    areas = master_areas()
    cells = []
    for instance, master in components(def_path):
        if master in macro_masters or PHYSICAL_ONLY.match(master):
            continue
        if master not in areas:
            fail(f"{instance}: master {master} is in no LEF")
        cells.append((instance, master, areas[master]))
    if not cells:
        fail(f"{def_path} has no standard cells")
    return cells
