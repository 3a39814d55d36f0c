#!/usr/bin/env python3
# ============================================================================
# eco2_splice.py : routed ECO nets spliced into the edited DEF
# ============================================================================

import argparse
import re
import sys


def sections(path):
    with open(path) as layout:
        return layout.read().split("\n")


def net_entries(lines):
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        raise ValueError("no NETS section")
    entries = {}
    index = start + 1
    while not lines[index].startswith("END NETS"):
        found = re.match(r"    - (\S+)", lines[index])
        if not found:
            raise ValueError("unparsed line %d: %s" % (index + 1, lines[index][:80]))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[found.group(1)] = (first, index)
        index += 1
    return entries


def pins(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    return sorted(re.findall(r"\( (\S+ \S+) \)", text.split(" + ")[0]))


def via_names(lines):
    names = set()
    inside = False
    for line in lines:
        if re.match(r"VIAS \d+ ;", line):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            found = re.match(r"    - (\S+)", line)
            if found:
                names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    edited = sections(arguments.edited)
    routed = sections(arguments.routed)
    edited_nets = net_entries(edited)
    routed_nets = net_entries(routed)
    known_vias = via_names(edited) | set(re.findall(r"^VIA (\S+)", open(arguments.tech_lef).read(), re.MULTILINE))

    replacements = {}
    for name in names:
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        key = escaped if escaped in edited_nets else name
        if key not in edited_nets or key not in routed_nets:
            raise ValueError("net %s is missing from one of the layouts" % name)
        if pins(edited, edited_nets[key]) != pins(routed, routed_nets[key]):
            raise ValueError("net %s has other pins in the routed layout" % name)
        first, last = routed_nets[key]
        entry = routed[first:last + 1]
        text = " ".join(entry)
        if " + ROUTED " not in text:
            raise ValueError("net %s is not routed" % name)
        # A segment with two points or a patch is a wire on its layer; a
        # point with a via names the via's lower layer.
        for segment in re.split(r" \+ ROUTED | NEW ", text)[1:]:
            layer = segment.split()[0]
            wire = len(re.findall(r"\( [-\d*]+ [-\d*]+(?: -?\d+)? \)", segment.split(" RECT ")[0])) >= 2 \
                or " RECT " in segment
            if wire and layer not in ("M2", "M3", "M4", "M5"):
                raise ValueError("net %s has a wire on %s" % (name, layer))
            if not wire and layer not in ("M1", "M2", "M3", "M4"):
                raise ValueError("net %s has a via above %s" % (name, layer))
        for via in re.findall(r"\) ([A-Za-z_][\w\[\]]*)", text):
            if via not in ("NEW", "RECT", "MASK", "VIRTUAL") and via not in known_vias:
                raise ValueError("net %s uses via %s, which neither the edited layout nor the LEF defines" % (name, via))
        replacements[edited_nets[key][0]] = (edited_nets[key][1], entry)
        print("spliced %s: %d lines" % (name, len(entry)))

    output = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, entry = replacements[index]
            output.extend(entry)
            index = last + 1
        else:
            output.append(edited[index])
            index += 1
    with open(arguments.output, "w") as layout:
        layout.write("\n".join(output))
    print("nets spliced: %d" % len(replacements))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print("FAIL", error)
        sys.exit(1)
