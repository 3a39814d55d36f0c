#!/usr/bin/env python3
# ============================================================================
# ir_place_power.py : peak-run power of a placed layout, estimated
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

TABLE_HEADER = ["instance", "master", "watts", "basis"]
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
CELL_NAME = re.compile(r"([A-Za-z0-9]+?)x(p?[0-9]+[a-z0-9]*)_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit(f"ir_place_power: FAIL {message}")


def placed_instances(def_path):
    instances = {}
    in_components = False
    try:
        handle = open(def_path)
    except OSError as error:
        fail(f"no placed layout: {error}")
    with handle:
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
        fail(f"no components in {def_path}")
    return instances


def read_table(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no power table: {error}")
    with handle:
        header = handle.readline()
        if header.rstrip("\n").split("\t") != TABLE_HEADER:
            fail(f"unreadable header in {path}: {header.strip()}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"unreadable line {number} of {path}: {line.strip()}")
            name, master, watts, basis = fields
            try:
                rows[name] = (master, float(watts), basis)
            except ValueError:
                fail(f"unreadable power on line {number} of {path}: {watts}")
    if not rows:
        fail(f"no instances in {path}")
    return header, rows


# function and drive of a library cell, without its threshold flavour
def cell_kind(master):
    match = CELL_NAME.match(master)
    return (match.group(1), match.group(2)) if match else (master, "")


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed layout")
    parser.add_argument("--table", required=True, help="power table of a routed layout of the same RTL")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    placed = placed_instances(arguments.def_path)
    header, rows = read_table(arguments.table)

    # ------------------------------------------------------------ cell means

    by_master = defaultdict(list)
    by_drive = defaultdict(list)
    by_function = defaultdict(list)
    logic = []
    for master, watts, basis in rows.values():
        by_master[master].append(watts)
        if basis != "measured":
            continue
        function, drive = cell_kind(master)
        by_drive[(function, drive)].append(watts)
        by_function[function].append(watts)
        if not master.startswith(PHYSICAL_CELLS):
            logic.append(watts)
    if not logic:
        fail(f"no measured logic cells in {arguments.table}")

    # An instance of the same name and cell keeps its measured power, and
    # one that repair added anew takes the mean of its cell in the table.
    # A cell that the table lacks takes the mean of the same function and
    # drive in the other threshold flavours, because activity and load set
    # most of its power. Failing that it takes the mean of its function at
    # every drive, and a standard cell of a function that the table lacks
    # takes the mean of every logic cell. A block or macro must be in the
    # table.
    counts = defaultdict(int)
    fallback = defaultdict(list)
    lines = [header]
    total = 0.0
    for name, master in sorted(placed.items()):
        function, drive = cell_kind(master)
        if name in rows and rows[name][0] == master:
            watts, basis = rows[name][1], rows[name][2]
            source = "name"
        elif by_master.get(master):
            watts, basis = mean(by_master[master]), "measured"
            source = "cell"
        elif by_drive.get((function, drive)):
            watts, basis = mean(by_drive[(function, drive)]), "measured"
            source = "function and drive"
        elif by_function.get(function):
            watts, basis = mean(by_function[function]), "measured"
            source = "function"
        elif CELL_NAME.match(master):
            watts, basis = mean(logic), "measured"
            source = "logic cells"
        else:
            fail(f"no figure for {name}, whose cell {master} is neither in the table nor a standard cell")
        counts[source] += 1
        if source not in ("name", "cell"):
            fallback[(master, source, watts)].append(name)
        total += watts
        lines.append(f"{name}\t{master}\t{watts!r}\t{basis}\n")

    # The table is written only when every instance has its figure.
    with open(arguments.output, "w") as output:
        output.writelines(lines)

    # ------------------------------------------------------------ summary

    reference = sum(row[1] for row in rows.values())
    fallback_count = len(placed) - counts["name"] - counts["cell"]
    fallback_watts = sum(watts * len(names) for (_, _, watts), names in fallback.items())
    print(f"ir_place_power: {len(placed)} placed, {counts['name']} by name from the table, "
          f"{counts['cell']} by their cell's mean, {fallback_count} by a fallback; "
          f"{total * 1e3:.2f} mW against {reference * 1e3:.2f} mW in the table")
    print(f"ir_place_power: fallback by function and drive {counts['function and drive']}, "
          f"by function {counts['function']}, by the mean of logic cells {counts['logic cells']}, "
          f"{fallback_watts * 1e6:.3f} uW in all")
    print(f"  {'cell':<24} {'fallback':<20} {'uW each':>9} {'count':>6}  instances")
    for (master, source, watts), names in sorted(fallback.items()):
        print(f"  {master:<24} {source:<20} {watts * 1e6:9.4f} {len(names):6d}  {' '.join(names)}")


if __name__ == "__main__":
    main()
