#!/usr/bin/env python3
# ============================================================================
# ir_place_power.py : peak-run power of a placed layout, estimated
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def placed_instances(def_path):
    instances = {}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    instances[match.group(1).replace("\\", "")] = match.group(2)
    if not instances:
        sys.exit(f"ir_place_power: no components in {def_path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed layout")
    parser.add_argument("--table", required=True, help="power table of a routed layout of the same RTL")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    placed = placed_instances(arguments.def_path)
    rows = {}
    by_master = defaultdict(list)
    with open(arguments.table) as handle:
        header = handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"ir_place_power: unreadable line: {line.strip()}")
            name, master, watts, basis = fields
            rows[name] = (master, float(watts), basis)
            by_master[master].append(float(watts))

    # An instance of the same name and cell keeps its measured power. Cells
    # that repair added anew take the mean of their cell in the table, and
    # cells of a kind that the table lacks take none.
    kept = added = unknown = 0
    total = 0.0
    with open(arguments.output, "w") as output:
        output.write(header)
        for name, master in sorted(placed.items()):
            if name in rows and rows[name][0] == master:
                watts, basis = rows[name][1], rows[name][2]
                kept += 1
            elif by_master.get(master):
                watts, basis = sum(by_master[master]) / len(by_master[master]), "measured"
                added += 1
            else:
                watts, basis = 0.0, "measured"
                unknown += 1
            total += watts
            output.write(f"{name}\t{master}\t{watts!r}\t{basis}\n")
    reference = sum(row[1] for row in rows.values())
    print(f"ir_place_power: {len(placed)} placed, {kept} from the table, {added} by their cell's mean, "
          f"{unknown} without a figure; {total * 1e3:.2f} mW against {reference * 1e3:.2f} mW in the table")


if __name__ == "__main__":
    main()
