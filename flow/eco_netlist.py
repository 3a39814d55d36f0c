#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py : cells and boundary of the changed units
# ============================================================================

import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def fail(message):
    sys.exit(f"eco_netlist: {message}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def plain(name):
    """A Verilog identifier without its escape."""
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    """Flat names keep their brackets escaped, as the database reads them."""
    return name.replace("[", "\\[").replace("]", "\\]")


# ---------------------------------------------------------------- unit netlist

class Unit:
    def __init__(self, path, module):
        self.module = module
        self.ports = {}
        self.cells = []
        self.aliases = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = strip_comments(handle.read())
        match = re.search(r"\bmodule\s+" + re.escape(self.module) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"{path} holds no module {self.module}")
        body = match.group(1)
        header_end = body.index(";")
        statements = body[header_end + 1:].split(";")

        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.read_port(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                self.read_assign(statement)
            else:
                self.read_cell(statement)

    def read_port(self, direction, rest):
        if direction == "inout":
            fail(f"{self.module} has an inout port")
        match = re.fullmatch(r"(?:\[(\d+):(\d+)\]\s*)?(" + IDENTIFIER + r")", rest.strip())
        if not match:
            fail(f"unread port declaration in {self.module}: {rest}")
        name = plain(match.group(3))
        if match.group(1) is None:
            bits = [None]
        else:
            high, low = int(match.group(1)), int(match.group(2))
            step = 1 if high >= low else -1
            bits = list(range(low, high + step, step))
        self.ports[name] = (direction, bits)

    def read_assign(self, statement):
        match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if not match:
            fail(f"unread assignment in {self.module}: {statement}")
        self.aliases[self.net(match.group(1))] = self.net(match.group(2))

    def read_cell(self, statement):
        match = re.fullmatch(r"(\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"unread statement in {self.module}: {statement[:80]}")
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net == "":
                continue
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                fail(f"constant on {name}/{pin} in {self.module}: tie cells are expected")
            pins.append((pin, self.net(net)))
        self.cells.append((name, master, pins))

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:]
        return re.sub(r"\s+", "", text)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def port_bit(self, name, bit):
        return name if bit is None else f"{name}[{bit}]"


# ---------------------------------------------------------------- top-level connections

def top_signals(text):
    """Declared packed range of every signal of the top, by name."""
    signals = {}
    pattern = re.compile(r"^\s*(?:input|output)?\s*(?:logic|wire)\s+((?:\[[^\]]*\]\s*)*)(\w+)\s*[,;]?\s*$")
    for line in text.splitlines():
        match = pattern.match(line)
        if not match:
            continue
        ranges = re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", match.group(1))
        if not ranges:
            signals[match.group(2)] = None
        elif len(ranges) == 1:
            signals[match.group(2)] = (int(ranges[0][0]), int(ranges[0][1]))
        else:
            # several packed dimensions are one vector, lowest bit first
            width = 1
            for high, low in ranges:
                width *= abs(int(high) - int(low)) + 1
            signals[match.group(2)] = ("packed", width)
    return signals


def instance_connections(text, module):
    pattern = re.compile(r"\b" + re.escape(module) + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\((.*?)\)\s*;", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"the top instantiates {module} {len(found)} times, one is expected")
    instance, body = found[0]
    connections = {}
    for port, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
        connections[port] = expression
    return instance, connections


def signal_bits(expression, signals, count, where):
    """Top-level bit names of a connection, lowest bit first."""
    if expression == "":
        return [None] * count
    match = re.fullmatch(r"(\w+)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", expression)
    if not match:
        fail(f"{where}: connection {expression} is no signal or part of one")
    name = match.group(1)
    if name not in signals:
        fail(f"{where}: signal {name} is not declared in the top")
    declared = signals[name]
    if isinstance(declared, tuple) and declared[0] == "packed":
        if match.group(2) is not None:
            fail(f"{where}: part of {name}, which has several packed dimensions")
        declared = (declared[1] - 1, 0)
    if match.group(2) is None:
        if declared is None:
            bits = [name]
        else:
            high, low = declared
            bits = [f"{name}[{index}]" for index in range(low, high + 1)]
    elif match.group(3) is None:
        bits = [f"{name}[{match.group(2)}]"]
    else:
        high, low = int(match.group(2)), int(match.group(3))
        bits = [f"{name}[{index}]" for index in range(low, high + 1)]
    if len(bits) != count:
        fail(f"{where}: {expression} has {len(bits)} bits for a port of {count}")
    return bits


# ---------------------------------------------------------------- Tcl data

def braced(word):
    if any(character in word for character in "{}\n"):
        fail(f"name {word} cannot be written")
    return "{" + word + "}"


def write_unit(output, instance, unit, connections, signals):
    prefix = instance + "."

    def inner(net):
        return database_name(prefix + unit.resolve(net))

    output.write(f"dict set eco_unit {instance} module {unit.module}\n")

    output.write(f"dict set eco_unit {instance} ports {{\n")
    for port, (direction, bits) in unit.ports.items():
        if port not in connections:
            fail(f"{instance}: port {port} is not connected in the top")
        tops = signal_bits(connections[port], signals, len(bits), f"{instance}.{port}")
        for bit, top in zip(bits, tops):
            net = inner(unit.port_bit(port, bit))
            output.write(f"  {{{braced(unit.port_bit(port, bit))} {direction} {braced(net)} "
                         f"{braced(top or '')}}}\n")
    output.write("}\n")

    output.write(f"dict set eco_unit {instance} cells {{\n")
    for name, master, pins in unit.cells:
        connected = " ".join(f"{pin} {braced(inner(net))}" for pin, net in pins)
        output.write(f"  {{{braced(database_name(prefix + name))} {master} {{{connected}}}}}\n")
    output.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="RTL of the top that instantiates the units")
    parser.add_argument("--unit", action="append", default=[], metavar="MODULE=NETLIST",
                        help="module and its netlist, synthesized alone")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.top) as handle:
        top_text = strip_comments(handle.read())
    signals = top_signals(top_text)

    instances = []
    with open(arguments.output, "w") as output:
        output.write("set eco_unit [dict create]\n")
        for item in arguments.unit:
            module, path = item.split("=", 1)
            unit = Unit(path, module)
            instance, connections = instance_connections(top_text, module)
            write_unit(output, instance, unit, connections, signals)
            instances.append(instance)
            print(f"eco_netlist: {instance} ({module}) {len(unit.cells)} cells, "
                  f"{sum(len(bits) for _, bits in unit.ports.values())} port bits")
        output.write(f"set eco_units {{{' '.join(instances)}}}\n")


if __name__ == "__main__":
    main()
