#!/usr/bin/env python3
# ============================================================================
# demand.py
# Horizontal routing demand against track capacity at vertical cut lines
# ============================================================================
"""Read the dump of demand.tcl and print, for each cut line, how many nets
must cross it inside the window (every end point of the net lies in the
window's y range and the net has end points on both sides), grouped by the
signal that they carry (traced back through buffers to the first driver
that is not a buffer), against the free horizontal tracks of the window.

Usage: demand.py DUMP Y_LOW Y_HIGH [TOP]

Exits 1 on a line that it cannot parse, on a dump without capacity lines or
without nets, and on a net whose driver chain does not end."""

import collections
import re
import sys


def fail(message):
    print(f"demand.py: {message}", file=sys.stderr)
    sys.exit(1)


def parse(path):
    masters, nets, capacity = {}, {}, collections.defaultdict(dict)
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                fail(f"{path}:{number}: empty line")
            kind = fields[0]
            if kind == "I" and len(fields) == 3:
                masters[fields[1]] = fields[2]
            elif kind == "N" and len(fields) >= 3:
                ends = [fields[2]] if fields[2] != "-" else []
                ends += fields[3:]
                points = []
                for end in ends:
                    parts = end.split("|")
                    if len(parts) != 3:
                        fail(f"{path}:{number}: bad end point {end}")
                    points.append((parts[0], float(parts[1]), float(parts[2])))
                driver = points[0][0] if fields[2] != "-" else None
                nets[fields[1]] = (driver, points)
            elif kind == "C" and len(fields) == 5:
                capacity[float(fields[1])][fields[2]] = (int(fields[3]), int(fields[4]))
            else:
                fail(f"{path}:{number}: cannot parse: {line.strip()}")
    if not nets:
        fail(f"{path}: no nets")
    if not capacity:
        fail(f"{path}: no capacity lines")
    return masters, nets, capacity


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: demand.py DUMP Y_LOW Y_HIGH [TOP]")
    masters, nets, capacity = parse(sys.argv[1])
    y_low, y_high = float(sys.argv[2]), float(sys.argv[3])
    top = int(sys.argv[4]) if len(sys.argv) == 5 else 8

    # The net on each buffer's input, to trace a repeated net to its source.
    input_net = {}
    for name, (driver, points) in nets.items():
        for inst, _, _ in points:
            if inst != driver:
                input_net.setdefault(inst, name)

    def is_buffer(inst):
        return masters.get(inst, "").startswith(("BUF", "HB"))

    def source(name):
        seen = set()
        while True:
            driver = nets[name][0]
            if driver is None or not is_buffer(driver) or driver.startswith("clk"):
                return name
            if name in seen:
                fail(f"driver chain of {name} does not end")
            seen.add(name)
            name = input_net.get(driver, name)
            if name in seen:
                return name

    def family(name):
        name = name.replace("\\", "")
        name = re.sub(r"\[\d+\]", "[]", name)
        if re.match(r"^(net|_)\d", name):
            name = re.sub(r"\d+", "#", name)
        return name

    print(f"window y {y_low:g} to {y_high:g} um")
    for cut in sorted(capacity):
        groups = collections.Counter()
        for name, (_, points) in nets.items():
            if len(points) < 2:
                continue
            xs = [p[1] for p in points]
            ys = [p[2] for p in points]
            if min(xs) < cut < max(xs) and min(ys) >= y_low and max(ys) <= y_high:
                groups[family(source(name))] += 1
        demand = sum(groups.values())
        free = sum(f for _, f in capacity[cut].values())
        layers = ", ".join(f"{layer} {f}/{t}" for layer, (t, f) in sorted(capacity[cut].items()))
        print(f"cut x = {cut:g} um: {demand} nets cross, {free} free tracks ({layers}), "
              f"{100.0 * demand / max(free, 1):.0f}%")
        for name, count in groups.most_common(top):
            print(f"    {count:6d}  {name}")


if __name__ == "__main__":
    main()
