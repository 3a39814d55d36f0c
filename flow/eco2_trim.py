#!/usr/bin/env python3
# ============================================================================
# eco2_trim.py : wires of lost pins removed from their old nets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Only M2 to M5 and the vias below M5 may change. A branch that climbs
# higher keeps its upper part, which then ends open.
TRIMMED_LAYERS = ("M2", "M3", "M4", "M5")
TRIMMED_VIAS = ("VIA12", "VIA23", "VIA34", "VIA45")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")
ELEMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) (.*?)\s*;?\s*$")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def parse(line):
    found = ELEMENT.match(line)
    if not found:
        raise ValueError("unparsed wiring: " + line.strip()[:80])
    layer, rest = found.groups()
    rest = re.sub(r"MASK \d+ ", "", rest)
    body, _, rect = rest.partition(" RECT ")
    points = []
    for x, y, _ in POINT.findall(body):
        last = points[-1] if points else (None, None)
        points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
    via = re.findall(r"\) ([A-Za-z_]\w*)\s*$", body)
    return {"layer": layer, "points": points, "via": via[0] if via else None, "rect": bool(rect)}


def edges(element):
    layer = element["layer"]
    found = []
    points = element["points"]
    for first, second in zip(points, points[1:]):
        found.append(((layer,) + first, (layer,) + second))
    if element["via"]:
        upper = LAYER_ORDER[LAYER_ORDER.index(layer) + 1]
        found.append(((layer,) + points[-1], (upper,) + points[-1]))
    return found


def trim(lines, boxes):
    elements = [parse(line) for line in lines]
    removed = set()
    found = {}

    # the via down to each lost pin
    for index, element in enumerate(elements):
        if element["layer"] != "M1" or element["via"] != "VIA12" or len(element["points"]) != 1:
            continue
        x, y = element["points"][0]
        hits = [pin for pin, (x1, y1, x2, y2) in boxes if x1 <= x <= x2 and y1 <= y <= y2]
        if hits:
            removed.add(index)
            for pin in hits:
                found[pin] = (x, y)

    # then the wires from each such via up to the first junction, on the
    # layers that may change
    incident = defaultdict(set)
    for index, element in enumerate(elements):
        for first, second in edges(element):
            incident[first].add(index)
            incident[second].add(index)
    for pin, (x, y) in found.items():
        node = ("M2", x, y)
        while True:
            left = incident[node] - removed
            if len(left) != 1:
                break
            index = next(iter(left))
            element = elements[index]
            if element["layer"] not in TRIMMED_LAYERS or (element["via"] and element["via"] not in TRIMMED_VIAS):
                break
            if element["via"] == "VIA12":
                break
            removed.add(index)
            ends = [end for pair in edges(element) for end in pair if end != node]
            if len(set(ends)) != 1:
                break
            node = ends[0]

    # patches on points that no wire reaches any more
    kept_nodes = set()
    for index, element in enumerate(elements):
        if index not in removed and not element["rect"]:
            for first, second in edges(element):
                kept_nodes.update((first, second))
    for index, element in enumerate(elements):
        if element["rect"] and index not in removed:
            node = (element["layer"],) + element["points"][0]
            if node not in kept_nodes:
                removed.add(index)
    return removed, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--pins", required=True, help="net, pin and box of each lost pin")
    parser.add_argument("--nets", required=True, help="nets that only lose pins")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    trimmed = {escaped(line.strip()) for line in open(arguments.nets) if line.strip()}
    boxes = defaultdict(list)
    for line in open(arguments.pins):
        net, pin, *box = line.rstrip("\n").split("\t")
        if escaped(net) in trimmed:
            boxes[escaped(net)].append((pin, [int(value) for value in box]))

    lines = open(arguments.edited).read().split("\n")
    output = []
    index = 0
    inside = False
    done = set()
    while index < len(lines):
        line = lines[index]
        if re.match(r"NETS \d+ ;", line):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        entry = re.match(r"    - (\S+)", line) if inside else None
        if not entry or entry.group(1) not in boxes:
            output.append(line)
            index += 1
            continue
        name = entry.group(1)
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
        wiring = lines[index + 1:last + 1]
        if not wiring or not wiring[0].strip().startswith("+ ROUTED"):
            raise ValueError("net %s has no wiring after its pins" % name)
        removed, found = trim(wiring, boxes[name])
        for pin, _ in boxes[name]:
            if pin not in found:
                raise ValueError("no via of %s found on the lost pin %s" % (name, pin))
        kept = [text for number, text in enumerate(wiring) if number not in removed]
        if not kept:
            raise ValueError("net %s would keep no wire" % name)
        kept[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", kept[0])
        if not kept[-1].rstrip().endswith(";"):
            kept[-1] = kept[-1].rstrip() + " ;"
        output.append(line)
        output.extend(kept)
        layers = sorted({parse(wiring[number])["layer"] + ("/" + parse(wiring[number])["via"]
                                                            if parse(wiring[number])["via"] else "")
                         for number in removed})
        print("trimmed %s: %d of %d wiring elements (%s) for %s" % (
            name, len(removed), len(wiring), " ".join(layers), ", ".join(sorted(found))))
        done.add(name)
        index = last + 1

    missing = set(boxes) - done
    if missing:
        raise ValueError("nets not found: " + " ".join(sorted(missing)))
    with open(arguments.output, "w") as layout:
        layout.write("\n".join(output))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print("FAIL", error)
        sys.exit(1)
