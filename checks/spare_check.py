#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare distances and bad layouts for the check
# ============================================================================

import argparse
import re
import sys

import numpy

ROW_STEP = 0.27
CHUNK = 20000


# ---------------------------------------------------------------- distances

def read_geometry(path):
    rows, keep_outs, spares = [], [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "row" and len(words) == 5:
                rows.append([float(word) for word in words[1:]])
            elif words[0] == "keep" and len(words) == 5:
                keep_outs.append([float(word) for word in words[1:]])
            elif words[0] == "spare" and len(words) == 5:
                spares.setdefault(words[1], []).append((words[2], float(words[3]), float(words[4])))
            else:
                sys.exit(f"spare_check.py: {path} line {number} unparsed: {line.strip()}")
    return rows, keep_outs, spares


def row_points(rows, keep_outs):
    xs, ys = [], []
    for x0, x1, y0, y1 in rows:
        count = int(numpy.floor((x1 - x0) / ROW_STEP + 1e-9)) + 1
        row_xs = x0 + ROW_STEP * numpy.arange(count)
        if row_xs[-1] < x1 - 1e-6:
            row_xs = numpy.append(row_xs, x1)
        xs.append(row_xs)
        ys.append(numpy.full(row_xs.shape, (y0 + y1) / 2))
    points = numpy.column_stack([numpy.concatenate(xs), numpy.concatenate(ys)])
    kept = numpy.ones(len(points), dtype=bool)
    for x0, y0, x1, y1 in keep_outs:
        kept &= ~((points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1))
    return points[kept], int((~kept).sum())


def nearest(points, places):
    distances = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), CHUNK):
        block = points[start:start + CHUNK]
        squares = ((block[:, None, :] - places[None, :, :]) ** 2).sum(axis=2)
        which[start:start + CHUNK] = squares.argmin(axis=1)
        distances[start:start + CHUNK] = numpy.sqrt(squares.min(axis=1))
    return distances, which


def distance(arguments):
    rows, keep_outs, spares = read_geometry(arguments.geometry)
    if not rows:
        sys.exit(f"spare_check.py: no rows in {arguments.geometry}")
    if not spares:
        sys.exit(f"spare_check.py: no spares in {arguments.geometry}")
    points, excluded = row_points(rows, keep_outs)
    if not len(points):
        sys.exit("spare_check.py: every row point lies in a keep-out")
    print(f"points {len(points)} {excluded}")
    for kind, members in spares.items():
        places = numpy.array([(x, y) for name, x, y in members])
        distances, which = nearest(points, places)
        worst = int(distances.argmax())
        x, y = points[worst]
        print(f"kind {kind} {len(members)} {distances[worst]:.3f} {x:.3f} {y:.3f} {members[which[worst]][0]}")


# ---------------------------------------------------------------- bad layouts

# A DEF section as its header, its entries (the lines of one "- name ... ;"
# each) and its END line.
def split_sections(lines, names):
    sections = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in names and len(words) == 3:
            start = index
            entries, entry = [], []
            index += 1
            while not lines[index].startswith("END " + words[0]):
                entry.append(lines[index])
                if lines[index].rstrip().endswith(";"):
                    entries.append(entry)
                    entry = []
                index += 1
            if entry:
                sys.exit(f"spare_check.py: unfinished entry in {words[0]}")
            sections[words[0]] = (start, index, entries)
        index += 1
    missing = [name for name in names if name not in sections]
    if missing:
        sys.exit("spare_check.py: no section " + " ".join(missing))
    return sections


def entry_name(entry):
    match = re.match(r"\s*-\s+(\S+)", entry[0])
    if not match:
        sys.exit(f"spare_check.py: unparsed entry {entry[0].strip()}")
    return match.group(1)


# The connections of a net stand before its first property.
def split_net(entry):
    text = "".join(entry)
    match = re.search(r"\s\+\s", text)
    if match:
        return text[:match.start()], text[match.start():]
    return text.rstrip()[:-1], ";\n"


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def write_def(path, lines, sections, kept):
    with open(path, "w") as handle:
        position = 0
        for name, (start, end, entries) in sorted(sections.items(), key=lambda item: item[1][0]):
            handle.writelines(lines[position:start])
            handle.write(f"{name} {len(kept[name])} ;\n")
            for entry in kept[name]:
                handle.writelines(entry)
            position = end
        handle.writelines(lines[position:])


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    return lines, split_sections(lines, ["COMPONENTS", "NETS"])


def remove_island(arguments):
    lines, sections = read_def(arguments.input)
    prefix = f"spare_{arguments.island}_"
    components = sections["COMPONENTS"][2]
    removed = {entry_name(entry) for entry in components if entry_name(entry).startswith(prefix)}
    if not removed:
        sys.exit(f"spare_check.py: no component of island {arguments.island}")
    tie_nets = {prefix + "low", prefix + "high"}

    nets, cut = [], 0
    for entry in sections["NETS"][2]:
        if entry_name(entry) in tie_nets:
            continue
        head, tail = split_net(entry)
        connections = CONNECTION.findall(head)
        if not any(component in removed for component, pin in connections):
            nets.append(entry)
            continue
        left = [(component, pin) for component, pin in connections if component not in removed]
        cut += len(connections) - len(left)
        if not left:
            continue
        name = entry_name(entry)
        pins = " ".join(f"( {component} {pin} )" for component, pin in left)
        nets.append([f"    - {name} {pins}\n      {tail.lstrip()}"])

    kept = {"COMPONENTS": [entry for entry in components if entry_name(entry) not in removed], "NETS": nets}
    write_def(arguments.output, lines, sections, kept)
    print(f"removed island {arguments.island}: {len(removed)} components, its two tie nets and "
          f"{cut} connections on other nets")


def cut_tie(arguments):
    lines, sections = read_def(arguments.input)
    masters = {}
    for entry in sections["COMPONENTS"][2]:
        words = entry[0].split()
        masters[words[1]] = words[2]
    low = f"spare_{arguments.island}_low"
    nets = []
    chosen = None
    for entry in sections["NETS"][2]:
        if entry_name(entry) == low and chosen is None:
            head, tail = split_net(entry)
            connections = CONNECTION.findall(head)
            inputs = [(component, pin) for component, pin in connections
                      if not masters.get(component, "").startswith("TIE")]
            if not inputs:
                sys.exit(f"spare_check.py: no spare input on {low}")
            chosen = inputs[0]
            pins = " ".join(f"( {component} {pin} )" for component, pin in connections if (component, pin) != chosen)
            entry = [f"    - {low} {pins}\n      {tail.lstrip()}"]
        nets.append(entry)
    if chosen is None:
        sys.exit(f"spare_check.py: no net {low}")
    kept = {"COMPONENTS": sections["COMPONENTS"][2], "NETS": nets}
    write_def(arguments.output, lines, sections, kept)
    print(f"{chosen[0]}/{chosen[1]}")


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("distance")
    command.add_argument("--geometry", required=True)
    command.set_defaults(run=distance)

    for name, run in (("remove-island", remove_island), ("cut-tie", cut_tie)):
        command = commands.add_parser(name)
        command.add_argument("--input", required=True)
        command.add_argument("--island", required=True)
        command.add_argument("--output", required=True)
        command.set_defaults(run=run)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
