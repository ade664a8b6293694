#!/usr/bin/env python3
"""Scan chains of a final netlist, traced from each scan_in to its scan_out.

    scan_chains.py NETLIST BASE_CHAINS CHANGES OUT

Writes OUT in the scan stitch's format and compares it with BASE_CHAINS
(the stitch's list of the layout that a metal-only change started from):
every chain must be the base chain with each spare flop that the change
record CHANGES stitched in standing right after the flop whose QN net its SI
took.
"""
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "H", "L"}


def bare(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = bare(pin.group(2))
        cells[bare(name)] = (master, pins)
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def next_stage(cells, loads, net, end):
    """The flop whose SI a net reaches through buffers and inverters, or end."""
    found = []
    frontier = [net]
    for depth in range(6):
        reached = []
        for current in frontier:
            if current == end:
                found.append((None, end))
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append((name, pins["QN"]))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and "Y" in pins:
                    reached.append(pins["Y"])
        if found:
            return found
        frontier = reached
    return found


def trace(cells, loads, start, end):
    """Flops from net start to net end"""
    chain = []
    net = start
    seen = set()
    while True:
        if net in seen:
            return chain, f"a loop at net {net}"
        seen.add(net)
        found = next_stage(cells, loads, net, end)
        if len(found) != 1:
            return chain, f"net {net} reaches {len(found)} scan inputs or ends"
        name, net = found[0]
        if name is None:
            return chain, None
        chain.append(name)


def read_chains(path):
    chains = []
    for line in open(path):
        head = re.match(r"chain (\d+) clock (\S+) length (\d+) (\S+) (\S+)", line)
        if head:
            chains.append({"index": int(head.group(1)), "clock": head.group(2), "length": int(head.group(3)),
                           "in": head.group(4), "out": head.group(5), "flops": []})
        elif line.strip():
            if not chains:
                sys.exit(f"scan chains: {path} has a flop before its first chain")
            chains[-1]["flops"].append(bare(line))
    if not chains:
        sys.exit(f"scan chains: {path} lists no chain")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            sys.exit(f"scan chains: {path} chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, base_path, changes_path, out_path = sys.argv[1:]
    cells, loads = read_netlist(netlist)
    base = read_chains(base_path)

    # Stitched spares: the net that each one's SI took
    stitched = {}
    for line in open(changes_path):
        move = re.match(r"^(\S+)/SI \S+ -> (\S+)$", line.strip())
        if move and bare(move.group(1)).startswith("spare_"):
            stitched[bare(move.group(1))] = bare(move.group(2))
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name

    failures = 0
    out = open(out_path, "w")
    for chain in base:
        flops, problem = trace(cells, loads, chain["in"], chain["out"])
        out.write(f"chain {chain['index']} clock {chain['clock']} length {len(flops)} {chain['in']} {chain['out']}\n")
        for flop in flops:
            out.write(f"  {flop}\n")
        if problem:
            print(f"FAIL chain {chain['index']}: {problem} after {len(flops)} flops")
            failures += 1
            continue
        expected = []
        for flop in chain["flops"]:
            expected.append(flop)
        for spare, net in stitched.items():
            before = drivers.get(net)
            if before in expected:
                expected.insert(expected.index(before) + 1, spare)
        if flops != expected:
            first = next((i for i, (a, b) in enumerate(zip(flops, expected)) if a != b), min(len(flops), len(expected)))
            print(f"FAIL chain {chain['index']}: {len(flops)} flops traced, {len(expected)} expected, "
                  f"first difference at position {first}")
            failures += 1
        else:
            added = len(flops) - len(chain["flops"])
            print(f"chain {chain['index']}: {len(flops)} flops, the base chain's {len(chain['flops'])} and {added} stitched")
    out.close()
    traced = set()
    for line in open(out_path):
        if line.startswith("  "):
            traced.add(line.strip())
    for spare in stitched:
        if spare not in traced:
            print(f"FAIL {spare}: stitched by the change but on no chain")
            failures += 1
    if failures:
        print(f"scan chains: FAIL, {failures} problems")
        sys.exit(1)
    print(f"scan chains: PASS, {len(base)} chains, {len(stitched)} spares stitched, {out_path}")


if __name__ == "__main__":
    main()
