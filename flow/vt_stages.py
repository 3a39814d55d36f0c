#!/usr/bin/env python3
# ============================================================================
# vt_stages.py : threshold flavours of a level, stage by stage
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

STAGES = ["synth.v", "floorplan.def", "pdn.def", "scan_swap.def", "global_place.def",
          "scan_stitch.def", "place.def", "cts.def", "global_route.def", "route.def", "final.def"]

# Taps, fillers and decaps are left out of the share, as in the sign-off
# count, because the filler step picks their flavour from their neighbours.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class StageError(Exception):
    pass


# ---------------------------------------------------------------- readers

def read_def(path):
    cells = {}
    declared = None
    statement = []
    ended = False
    with open(path) as handle:
        for line in handle:
            if declared is None:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement.extend(line.split())
            if not line.rstrip().endswith(";"):
                continue
            if len(statement) >= 3 and statement[0] == "-":
                cells[statement[1].replace("\\", "")] = statement[2]
            statement = []
    if declared is None:
        raise StageError("%s has no COMPONENTS section" % path)
    if not ended:
        raise StageError("%s ends inside its COMPONENTS section" % path)
    if len(cells) != declared:
        raise StageError("%s declares %d components and lists %d" % (path, declared, len(cells)))
    return cells


def read_verilog(path, design):
    modules = {}
    cells = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r"^\s*module\s+(\w+)", line)
            if start:
                cells = modules.setdefault(start.group(1), {})
                continue
            if re.match(r"^\s*endmodule", line):
                cells = None
                continue
            found = INSTANCE.match(line)
            if cells is not None and found and found.group(1) not in KEYWORDS:
                cells[found.group(2).replace("\\", "")] = found.group(1)
    if design is None and len(modules) == 1:
        design = next(iter(modules))
    if design not in modules:
        raise StageError("%s has modules %s, name the level's with --design"
                         % (path, ", ".join(sorted(modules)) or "none"))
    return modules[design]


def read_stage(path, design):
    if not os.path.isfile(path):
        raise StageError("missing stage file %s" % path)
    try:
        if path.endswith(".v"):
            return read_verilog(path, design)
        return read_def(path)
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise StageError("cannot read %s: %s" % (path, error))


# ---------------------------------------------------------------- classes

def flavour(master):
    found = FLAVOUR.search(master)
    if not found:
        return "macro"
    if PHYSICAL.match(master):
        return "physical"
    return found.group(1)


def kind(master):
    for prefix, name in (("BUF", "BUF"), ("INV", "INV"), ("HB", "HB"), ("ICG", "clock gate"),
                         ("TIE", "tie"), ("SDF", "flop"), ("DFF", "flop"), ("DHL", "latch"),
                         ("DLL", "latch")):
        if master.startswith(prefix):
            return name
    return "logic"


# The repair, tree and port commands name their cells with a word and a
# number (hold12, rebuffer7, clkbuf_leaf_3_clk), and the stage scripts name
# theirs in whole words. Names from the netlist carry its hierarchy.
def origin(name):
    if name.startswith("spare_"):
        return "spare_"
    if name.startswith("clock_macro_buffer_"):
        return "clock_macro_buffer"
    if re.match(r"^clock_spare_\w+_buffer$", name):
        return "clock_spare_buffer"
    if "." in name or "$" in name or name.startswith("_"):
        return "netlist"
    found = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return found.group(0) if found else "netlist"


# ---------------------------------------------------------------- stages

def compare(before, after):
    row = Counter()
    added = Counter()
    removed = Counter()
    for name, master in after.items():
        now = flavour(master)
        row[now] += 1
        if now in ("R", "L", "SL"):
            row["cells"] += 1
        if now != "SL":
            continue
        if name not in before:
            row["new"] += 1
            added[(origin(name), kind(master))] += 1
        elif flavour(before[name]) != "SL":
            row["sized_in"] += 1
            added[("resized from " + flavour(before[name]), kind(master))] += 1
    for name, master in before.items():
        if flavour(master) != "SL":
            continue
        if name not in after:
            row["deleted"] += 1
            removed[(origin(name), kind(master))] += 1
        elif flavour(after[name]) != "SL":
            row["sized_out"] += 1
            removed[("resized to " + flavour(after[name]), kind(master))] += 1
    return row, added, removed


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def groups(stage, title, counts, least):
    lines = []
    shown = 0
    for (source, cell_kind), number in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        if number >= least:
            lines.append("%-14s %-8s %-26s %-18s %7d" % (stage, title, source, cell_kind, number))
            shown += number
    rest = sum(counts.values()) - shown
    if rest:
        lines.append("%-14s %-8s %-26s %-18s %7d" % (stage, title, "others", "", rest))
    return lines


def main():
    parser = argparse.ArgumentParser(description="SLVT cells of one level's stage files")
    parser.add_argument("level", help="build folder of the level")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--design", help="module of the synthesized netlist")
    parser.add_argument("--least", type=int, default=10, help="smallest group listed")
    parser.add_argument("--removed", action="store_true", help="list the removed SLVT cells too")
    arguments = parser.parse_args()

    try:
        stages = [(name, read_stage(os.path.join(arguments.level, name), arguments.design))
                  for name in arguments.stages]
    except StageError as error:
        sys.exit("vt_stages.py: %s" % error)

    # ------------------------------------------------------------ flavours

    print("SLVT cells of %s, taps, fillers and decaps apart" % arguments.level)
    print("")
    print("%-14s %7s %7s %6s %6s %6s %8s %7s %7s %7s %7s %7s" % (
        "stage", "cells", "R", "L", "SL", "SL_pct", "physical", "new_SL", "to_SL", "gone_SL", "off_SL", "net_SL"))
    details = []
    previous = {}
    for name, cells in stages:
        stage = name.rsplit(".", 1)[0]
        row, added, removed = compare(previous, cells)
        print("%-14s %7d %7d %6d %6d %6.2f %8d %7d %7d %7d %7d %+7d" % (
            stage, row["cells"], row["R"], row["L"], row["SL"], share(row["SL"], row["cells"]),
            row["physical"], row["new"], row["sized_in"], row["deleted"], row["sized_out"],
            row["new"] + row["sized_in"] - row["deleted"] - row["sized_out"]))
        details += groups(stage, "added", added, arguments.least)
        if arguments.removed:
            details += groups(stage, "removed", removed, arguments.least)
        previous = cells

    # ------------------------------------------------------------ origins

    print("")
    print("SLVT cells %s, by instance name and master, groups of at least %d" % (
        "added and removed" if arguments.removed else "added", arguments.least))
    print("")
    print("%-14s %-8s %-26s %-18s %7s" % ("stage", "change", "origin", "kind", "cells"))
    print("\n".join(details))
    return 0


if __name__ == "__main__":
    sys.exit(main())
