#!/usr/bin/env python3
# ============================================================================
# eco2_wires.py : wire length by layer of the ECO's nets, before and after
# ============================================================================

import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def wires(path, names):
    wanted = {escaped(name) for name in names}
    lengths = {name: Counter() for name in wanted}
    vias = {name: Counter() for name in wanted}
    units = None
    current = None
    inside = False
    with open(path) as layout:
        for line in layout:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if re.match(r"NETS \d+ ;", line):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            entry = re.match(r"    - (\S+)", line)
            if entry:
                current = entry.group(1) if entry.group(1) in wanted else None
                continue
            element = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (.*)", line)
            if current is None or not element:
                continue
            layer, rest = element.groups()
            body = rest.split(" RECT ")[0]
            points = []
            for x, y in POINT.findall(body):
                last = points[-1] if points else (0, 0)
                points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
            for first, second in zip(points, points[1:]):
                lengths[current][layer] += abs(first[0] - second[0]) + abs(first[1] - second[1])
            via = re.search(r"\) ([A-Za-z_]\w*)\s*;?\s*$", body)
            if via and via.group(1) not in ("NEW",):
                vias[current][via.group(1)] += 1
    if units is None:
        raise ValueError("no UNITS line in " + path)
    return lengths, vias, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="files that list the nets")
    arguments = parser.parse_args()

    names = [line.strip() for path in arguments.nets for line in open(path) if line.strip()]
    before, before_vias, units = wires(arguments.before, names)
    after, after_vias, _ = wires(arguments.after, names)
    layers = sorted({layer for table in (before, after) for counts in table.values() for layer in counts})
    cuts = sorted({via for table in (before_vias, after_vias) for counts in table.values() for via in counts})
    print("wire length in um and vias of the ECO's nets, before and after")
    print("%-12s %-6s %10s %10s" % ("net", "layer", "before", "after"))
    for name in sorted(before):
        for layer in layers:
            first, second = before[name][layer] / units, after[name][layer] / units
            if first or second:
                print("%-12s %-6s %10.2f %10.2f" % (name.replace("\\", ""), layer, first, second))
        for via in cuts:
            first, second = before_vias[name][via], after_vias[name][via]
            if first or second:
                print("%-12s %-6s %10d %10d" % (name.replace("\\", ""), via, first, second))
    for layer in layers:
        print("%-12s %-6s %10.2f %10.2f" % ("all", layer, sum(table[layer] for table in before.values()) / units,
                                            sum(table[layer] for table in after.values()) / units))
    for via in cuts:
        print("%-12s %-6s %10d %10d" % ("all", via, sum(table[via] for table in before_vias.values()),
                                        sum(table[via] for table in after_vias.values())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print("FAIL", error)
        sys.exit(1)
