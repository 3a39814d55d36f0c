#!/usr/bin/env python3
# ============================================================================
# eco2_change.py : ECO 2 netlist change found in the routed top
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict, deque

# ---------------------------------------------------------------- Liberty


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = {"direction": {}, "function": {}, "sequential": False}
                    cells[found.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and pin:
                    cell["direction"][pin] = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin:
                    cell["function"][pin] = found.group(1)
    return cells


# Liberty functions: ! (or a trailing '), then ^, then * or juxtaposition,
# then + and |.
def tokens(text):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[()!'^*+|&01]", text)


def evaluate(text, values):
    items = tokens(text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == "!":
            return 1 - primary()
        if item == "(":
            value = either()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
        elif item in ("0", "1"):
            value = int(item)
        else:
            value = values[item]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    result = either()
    if position[0] != len(items):
        raise ValueError("unparsed function " + text)
    return result


def inputs_of(text):
    return sorted({item for item in tokens(text) if re.match(r"[A-Za-z_]", item)})


# ---------------------------------------------------------------- netlist

def read_netlist(path):
    instances = {}
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for found in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", body,
                             re.MULTILINE | re.DOTALL):
        master, name, connections = found.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", connections))
        instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in pins.items() if net})
    if re.search(r"^\s*assign\s", body, re.MULTILINE):
        raise ValueError("the netlist holds assign statements, which this reader does not follow")
    return instances


class Design:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell["direction"].get(pin) if cell else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                elif cell is None:
                    self.loads[net].append((name, pin))

    def combinational(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        return cell is not None and not cell["sequential"] and cell["function"]

    def output(self, name):
        master, pins = self.instances[name]
        cell = self.cells[master]
        outputs = [pin for pin in cell["function"] if pin in pins]
        return outputs[0] if len(outputs) == 1 else None

    def function(self, name, pin):
        master = self.instances[name][0]
        return self.cells[master]["function"][pin]


# ---------------------------------------------------------------- analysis

# Buffers and inverters stand for one signal: a net of the family holds the
# register's value or its complement.
def family(design, start, polarity):
    nets = {start: polarity}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        for name, pin in design.loads[net]:
            if not design.combinational(name):
                continue
            output = design.output(name)
            if output is None:
                continue
            function = design.function(name, output)
            if inputs_of(function) != [pin]:
                continue
            same = evaluate(function, {pin: 1}) == 1
            follower = design.instances[name][1][output]
            if follower not in nets:
                nets[follower] = nets[net] if same else 1 - nets[net]
                queue.append(follower)
    return nets


def endpoints(design, name):
    seen = {name}
    found = set()
    queue = deque([name])
    while queue:
        current = queue.popleft()
        output = design.output(current)
        if output is None:
            continue
        net = design.instances[current][1][output]
        for load, pin in design.loads[net]:
            if design.combinational(load):
                if load not in seen:
                    seen.add(load)
                    queue.append(load)
            else:
                found.add((load, pin))
    return found


def truth_tables(design, sources, depth):
    # sources: net -> truth table over the register bits (bit i of the index)
    tables = dict(sources)
    width = len(next(iter(sources.values())))
    frontier = set(tables)
    for _ in range(depth):
        candidates = {name for net in frontier for name, _ in design.loads[net] if design.combinational(name)}
        frontier = set()
        for name in sorted(candidates):
            output = design.output(name)
            if output is None:
                continue
            pins = design.instances[name][1]
            function = design.function(name, output)
            names = inputs_of(function)
            if any(pins.get(pin) not in tables for pin in names):
                continue
            net = pins[output]
            if net in tables:
                continue
            table = tuple(evaluate(function, {pin: tables[pins[pin]][index] for pin in names})
                          for index in range(width))
            tables[net] = table
            frontier.add(net)
    return tables


# ---------------------------------------------------------------- placement

def read_locations(path):
    locations = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = inside and re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                locations[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    if not locations:
        raise ValueError("no placed components in " + path)
    return locations


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ---------------------------------------------------------------- change

SLOPE = "g_slope[{c}].u_slope."
SCAN_PINS = ("SI", "SE")


def flop(design, name):
    matches = [instance for instance in design.instances if instance.startswith(name + "$")]
    if len(matches) != 1:
        raise ValueError("register %s found %d times" % (name, len(matches)))
    pins = design.instances[matches[0]][1]
    if "QN" in pins:
        return matches[0], pins["QN"], 0
    return matches[0], pins["Q"], 1


def kinds(design, name, write_cone):
    found = set()
    for end, pin in endpoints(design, name):
        if pin in SCAN_PINS:
            found.add("scan")
        elif write_cone.match(end):
            found.add("write")
        else:
            found.add("other")
    return found


# The logic loads of the busy register's family that feed only the table's
# write cone are moved. Buffers of the family are followed to their loads,
# and one that is left driving nothing stays in place with its output open.
# A gate that feeds the write cone and other logic fails.
def moved_pins(design, net, polarity, write_cone):
    nets = family(design, net, polarity)
    moved = []
    followed = []
    queue = deque([net])
    while queue:
        current = queue.popleft()
        for load, pin in design.loads[current]:
            if pin in SCAN_PINS or not design.combinational(load):
                continue
            output = design.output(load)
            follower = design.instances[load][1].get(output) if output else None
            if follower in nets:
                followed.append((load, output, follower))
                queue.append(follower)
                continue
            found = kinds(design, load, write_cone)
            if "write" not in found:
                continue
            if "other" in found:
                raise ValueError("%s/%s feeds the write cone and other logic" % (load, pin))
            moved.append((load, pin, current, nets[current]))
    return moved, followed


def dead_buffers(design, moved, followed):
    gone = {(load, pin) for load, pin, _, _ in moved}
    dead = []
    for load, output, follower in reversed(followed):
        if all(item in gone for item in design.loads[follower]):
            dead.append((load, output, follower))
            gone.add((load, inputs_of(design.function(load, output))[0]))
    return dead


def decodes(design, prefix):
    sources = {}
    for bit in range(3):
        _, net, polarity = flop(design, prefix + "next_pair[%d]" % bit)
        sources[net] = tuple(((index >> bit) & 1) ^ (1 - polarity) for index in range(8))
    zero = tuple(1 if index == 0 else 0 for index in range(8))
    found = []
    for net, table in truth_tables(design, sources, 3).items():
        if table == zero:
            found.append((net, 0))
        elif table == tuple(1 - value for value in zero):
            found.append((net, 1))
    return found


def drive(master):
    found = re.search(r"x(\d+)", master.split("_")[0])
    return int(found.group(1)) if found else 1


def free_inverters(design, islands):
    spares = []
    for name, (master, pins) in sorted(design.instances.items()):
        found = re.match(r"spare_(\w+?)_\d+$", name)
        if not found or found.group(1) not in islands or not master.startswith("INV"):
            continue
        output = design.output(name)
        if pins.get("A", "").startswith("spare_") and output not in pins:
            spares.append(name)
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--carriers", type=int, default=4)
    parser.add_argument("--islands", nargs="+", required=True)
    parser.add_argument("--write-cone", required=True, help="registers of the table's write cone")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = Design(read_netlist(arguments.netlist), read_liberty(arguments.lib))
    locations = read_locations(arguments.layout)
    write_cone = re.compile(arguments.write_cone)
    spares = free_inverters(design, arguments.islands)
    rows = []
    for carrier in range(arguments.carriers):
        prefix = SLOPE.format(c=carrier)
        _, net, polarity = flop(design, prefix + "slope_valid")
        moved, followed = moved_pins(design, net, polarity, write_cone)
        dead = dead_buffers(design, moved, followed)
        if not moved:
            raise ValueError("carrier %d: no load of the write cone found" % carrier)
        candidates = decodes(design, prefix)
        if not candidates:
            raise ValueError("carrier %d: no next_pair == 0 decode found" % carrier)
        for wanted in sorted({sign for _, _, _, sign in moved}):
            pins = [(load, pin, old) for load, pin, old, sign in moved if sign == wanted]
            middle = tuple(sum(locations[load][axis] for load, _, _ in pins) // len(pins) for axis in range(2))
            near = lambda item: distance(locations[design.driver[item[0]][0]], middle)
            # The decode net takes a wire to the moved pins, so a strong
            # driver is preferred to a near one.
            score = lambda item: near(item) / drive(design.instances[design.driver[item[0]][0]][0])
            matching = sorted((item for item in candidates if item[1] == wanted), key=score)
            if matching:
                source = matching[0][0]
                rows.append((carrier, "source", design.driver[source][0], design.output(design.driver[source][0]),
                             "-", source, near(matching[0])))
            else:
                if not spares:
                    raise ValueError("carrier %d: no free spare inverter in %s" % (carrier, arguments.islands))
                decode = sorted(candidates, key=near)[0][0]
                spare = min(spares, key=lambda name: distance(locations[name], middle))
                spares.remove(spare)
                source = "eco2_busy_%d" % carrier
                rows.append((carrier, "spare", spare, "A", design.instances[spare][1]["A"], decode,
                             distance(locations[spare], middle)))
                rows.append((carrier, "spare", spare, "Y", "-", source, 0))
            for load, pin, old in pins:
                rows.append((carrier, "move", load, pin, old, source, distance(locations[load], middle)))
        for load, output, follower in dead:
            rows.append((carrier, "open", load, output, follower, "-", 0))
    with open(arguments.output, "w") as report:
        report.write("# ECO 2 change list, written by flow/eco2_change.py\n")
        report.write("# carrier  kind  instance  pin  old_net  new_net  distance_nm\n")
        for row in rows:
            report.write("\t".join(str(item) for item in row) + "\n")
    for row in rows:
        print("\t".join(str(item) for item in row))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print("FAIL", error)
        sys.exit(1)
