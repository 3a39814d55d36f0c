#!/usr/bin/env python3
# ============================================================================
# activity_names.py : peak window dump and its netlist flop names
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

DIRECTIONS = ("input", "output", "inout")
FLOP_CELL = re.compile(r"^(ASYNC_)?(DFF|SDF)")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
INDEX = re.compile(r"\[(\d+)\]$")


class Refused(Exception):
    pass


# ---------------------------------------------------------------- RTL

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = defaultdict(set)
        self.labels = set()
        self.registers = set()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start, opening="(", close=")"):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == opening:
            depth += 1
        elif text[at] == close:
            depth -= 1
            if depth == 0:
                return at
    raise Refused(f"unbalanced {opening}{close} from offset {start}")


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for at, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:at])
            start = at + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def read_ports(module, header):
    direction = None
    for declaration in split_top_level(header):
        words = declaration.split()
        if words[0] in DIRECTIONS:
            direction = words[0]
        if direction is None:
            raise Refused(f"{module.name}: port without a direction: {declaration}")
        name = re.search(r"(\w+)\s*(\[[^\]]*\]\s*)*$", declaration)
        if not name:
            raise Refused(f"{module.name}: unparsed port: {declaration}")
        module.ports[name[1]] = direction


def read_instances(module, body, types):
    tokens = re.finditer(r"\b(\w+)\s*(#\s*\()?", body)
    for token in tokens:
        kind = token[1]
        if kind not in types:
            continue
        after = token.end()
        if token[2]:
            after = closing(body, token.end() - 1) + 1
        instance = re.match(r"\s*(\w+)\s*\(", body[after:])
        if instance:
            module.instances[instance[1]].add(kind)


def read_registers(module, body):
    for start in re.finditer(r"\balways_ff\b", body):
        event = body.index("@", start.end())
        after = closing(body, body.index("(", event)) + 1
        block = re.match(r"\s*begin\b", body[after:])
        if block:
            end = after + block.end()
            depth = 1
            for word in re.finditer(r"\b(begin|end)\b", body[end:]):
                depth += 1 if word[1] == "begin" else -1
                if depth == 0:
                    end += word.end()
                    break
            else:
                raise Refused(f"{module.name}: always_ff without its end")
        else:
            end = body.index(";", after) + 1
        read_assignments(module, body[after:end])


def read_assignments(module, block):
    # A nonblocking assignment is a <= outside every parenthesis. The
    # assignment's right side is skipped, so a comparison in it is not taken.
    depth, at = 0, 0
    while at < len(block):
        char = block[at]
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif block.startswith("<=", at) and depth == 0:
            left = re.search(r"(\{[^{}]*\}|\w+(\s*\[[^\]]*\])*(\.\w+)?)\s*$", block[:at])
            if not left:
                raise Refused(f"{module.name}: unparsed assignment before: {block[max(0, at - 60):at + 2]!r}")
            for name in re.findall(r"(?:^|[{,])\s*(\w+)", left[1]):
                module.registers.add(name)
            at = block.index(";", at)
        at += 1


def read_rtl(paths, macros, cell_pattern):
    texts = {}
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[found[1]] = Module(found[1])
            texts[found[1]] = found[2]
    if not modules:
        raise Refused("no module in the RTL files")

    types = set(modules) | set(macros)
    cells = re.compile(cell_pattern)
    for name, text in texts.items():
        module = modules[name]
        header = re.match(r"\s*(import[^;]*;\s*)*(#\s*\()?", text)
        at = header.end()
        if header[2]:
            at = closing(text, at - 1) + 1
        opening = text.index("(", at)
        end = closing(text, opening)
        read_ports(module, text[opening + 1:end])
        body = text[end + 1:]
        kinds = types | {word for word in re.findall(r"\b\w+\b", body) if cells.fullmatch(word)}
        read_instances(module, body, kinds)
        module.labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", body))
        read_registers(module, body)
    return modules


# ---------------------------------------------------------------- VCD header

class Var:
    def __init__(self, scope, kind, width, code, name, bits):
        self.scope = scope
        self.kind = kind
        self.width = width
        self.code = code
        self.name = name
        self.bits = bits


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_header(handle):
    """Header lines up to $enddefinitions, and the variables in them."""
    lines, words, scope, variables = [], [], [], []
    for line in handle:
        lines.append(line)
        words.extend(line.split())
        if "$end" not in words:
            continue
        statement, words = words, []
        keyword = statement[0]
        if keyword == "$scope":
            scope.append(statement[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$var":
            if len(statement) not in (6, 7):
                raise Refused(f"unparsed variable: {' '.join(statement)}")
            kind, width, code, name = statement[1], int(statement[2]), statement[3], statement[4]
            bits = [None]
            if len(statement) == 7:
                limits = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", statement[5])
                if not limits:
                    raise Refused(f"unparsed range: {' '.join(statement)}")
                high = int(limits[1])
                low = int(limits[2]) if limits[2] is not None else high
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
            if len(bits) != width:
                raise Refused(f"range and width disagree: {' '.join(statement)}")
            variables.append(Var(tuple(scope), kind, width, code, name, bits))
        elif keyword == "$enddefinitions":
            return lines, variables
    raise Refused("the dump ends inside its header")


# ---------------------------------------------------------------- selection

class Selection:
    """Which dumped variables are registers, clock cell outputs, macro ports or top ports."""

    def __init__(self, modules, top, root, macros, cell_pattern, clock_modules):
        self.modules = modules
        self.top = top
        self.root = tuple(root.split("."))
        self.macros = set(macros)
        self.cells = re.compile(cell_pattern)
        self.clock_modules = set(clock_modules)

    def scope_types(self, variables):
        """Module and generate state of every scope under the root."""
        types = {self.root: (self.top, self.root)}
        scopes = sorted({var.scope[:depth] for var in variables
                         for depth in range(len(self.root) + 1, len(var.scope) + 1)
                         if var.scope[:len(self.root)] == self.root}, key=len)
        for scope in scopes:
            parent = types.get(scope[:-1])
            if parent is None:
                continue
            kind, instance = parent
            if kind in self.macros or self.cells.fullmatch(kind):
                continue
            name = scope[-1]
            module = self.modules[kind]
            if name in module.instances:
                if len(module.instances[name]) != 1:
                    raise Refused(f"{kind}: instance {name} has several modules: {sorted(module.instances[name])}")
                types[scope] = (next(iter(module.instances[name])), scope)
            elif re.sub(r"\[\d+\]$", "", name) in module.labels:
                types[scope] = (kind, instance)
            else:
                raise Refused(f"scope {'.'.join(scope)} is neither an instance nor a block of {kind}")
        if not any(var.scope[:len(self.root)] == self.root for var in variables):
            raise Refused(f"the dump has no scope {'.'.join(self.root)}")
        return types

    def classify(self, variables):
        """[(var, class)] for every kept variable; unknown modules fail."""
        types = self.scope_types(variables)
        kept, seen = [], defaultdict(set)
        for var in variables:
            place = types.get(var.scope)
            if place is None:
                continue
            kind, instance = place
            base = INDEX.sub("", var.name)
            if var.kind == "parameter":
                continue
            if kind in self.macros:
                if var.scope == instance:
                    kept.append((var, "macro port"))
                continue
            if self.cells.fullmatch(kind):
                continue
            if kind not in self.modules:
                raise Refused(f"module {kind} of {'.'.join(var.scope)} is not in the RTL")
            module = self.modules[kind]
            seen[kind].add(base)
            if var.scope == self.root and base in module.ports:
                kept.append((var, "register" if base in module.registers else "top port"))
            elif base in module.registers:
                kept.append((var, "register"))
            elif kind in self.clock_modules and var.scope == instance and module.ports.get(base) == "output":
                kept.append((var, "clock cell output"))
        for kind, names in seen.items():
            missing = sorted(self.modules[kind].registers - names)
            if missing:
                raise Refused(f"registers of {kind} missing from the dump: {' '.join(missing)}")
        return kept


def add_rtl_arguments(parser):
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="the top's instance in the dump, dotted")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--cells", required=True, help="regular expression of kit cell names")
    parser.add_argument("--clock-module", action="append", default=[])


def selection_of(arguments):
    modules = read_rtl(arguments.rtl, arguments.macro, arguments.cells)
    if arguments.top not in modules:
        raise Refused(f"no module {arguments.top} in the RTL")
    return Selection(modules, arguments.top, arguments.scope, arguments.macro, arguments.cells,
                     arguments.clock_module)


# ---------------------------------------------------------------- window

def read_figures(path, names):
    figures = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)\s*$", line)
            if found and found[1] in names:
                if found[1] in figures:
                    raise Refused(f"{path}: FIGURE {found[1]} printed twice")
                figures[found[1]] = float(found[2])
    missing = [name for name in names if name not in figures]
    if missing:
        raise Refused(f"{path}: no FIGURE {' '.join(missing)}")
    return figures


def timescale_ns(header):
    text = " ".join(header)
    found = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not found:
        raise Refused("the dump states no timescale")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[found[2]]
    return int(found[1]) * scale


def write_header(output, header, kept, comment):
    for line in header:
        if line.startswith(("$date", "$version", "$timescale")):
            output.write(line)
    output.write("$comment\n")
    for line in comment:
        output.write(f"  {line}\n")
    output.write("$end\n")
    scope = ()
    for var, _ in sorted(kept, key=lambda entry: entry[0].scope):
        common = 0
        while common < min(len(scope), len(var.scope)) and scope[common] == var.scope[common]:
            common += 1
        for _ in scope[common:]:
            output.write("$upscope $end\n")
        for name in var.scope[common:]:
            output.write(f"$scope module {name} $end\n")
        scope = var.scope
        limits = "" if var.bits == [None] else f" [{var.bits[0]}:{var.bits[-1]}]"
        output.write(f"$var {var.kind} {var.width} {var.code} {var.name}{limits} $end\n")
    for _ in scope:
        output.write("$upscope $end\n")
    output.write("$enddefinitions $end\n")


def cut(arguments):
    selection = selection_of(arguments)
    figures = read_figures(arguments.log, [arguments.from_figure, arguments.to_figure])
    start_ns, end_ns = figures[arguments.from_figure], figures[arguments.to_figure]
    if not start_ns < end_ns:
        raise Refused(f"the window {start_ns:g} to {end_ns:g} ns is empty")

    with open(arguments.raw) as raw:
        header, variables = read_header(raw)
        kept = selection.classify(variables)
        codes = {var.code for var, _ in kept}
        unit_ns = timescale_ns(header)
        start = round(start_ns / unit_ns)
        end = round(end_ns / unit_ns)
        counts = defaultdict(int)
        for var, kind in kept:
            counts[kind] += var.width

        comment = [
            f"{arguments.top} as {arguments.scope}, RTL testbench run test={arguments.test}, simulator seed {arguments.seed}",
            f"window {start_ns:g} to {end_ns:g} ns, the run's FIGUREs {arguments.from_figure} and {arguments.to_figure}",
            f"commit {arguments.commit}" + (f", with local changes to {arguments.changed}" if arguments.changed else ""),
            "values at the window's start, then every change after it up to and including its end",
            "signals: " + ", ".join(f"{kind}s {counts[kind]} bits" for kind in sorted(counts)),
        ]

        state = {}
        now = None
        first = None
        opened = False
        written = None
        finished = False
        every_byte = 0
        kept_byte = 0
        with gzip.open(arguments.output, "wt", compresslevel=6) as output:
            write_header(output, header, kept, comment)
            for line in raw:
                head = line[0]
                if head == "#":
                    time = int(line[1:])
                    if first is None:
                        first = time
                        if time > start:
                            raise Refused(f"the dump starts at {time * unit_ns:g} ns, after the window")
                    if time > start and not opened:
                        missing = codes - set(state)
                        if missing:
                            raise Refused(f"{len(missing)} kept signals have no value at the window's start")
                        output.write(f"#{start}\n$dumpvars\n")
                        output.writelines(state[code] for code in sorted(state))
                        output.write("$end\n")
                        opened = True
                        written = start
                    if time > end:
                        finished = True
                        break
                    now = time
                    every_byte += len(line) if opened else 0
                    continue
                if head in "bBrR":
                    code = line.split(None, 2)[1].rstrip()
                elif head in "01xzXZ":
                    code = line[1:].rstrip()
                elif head == "$":
                    if line.startswith(("$dumpoff", "$dumpon")):
                        raise Refused(f"the dump was switched off or on at {now * unit_ns:g} ns")
                    continue
                elif line.strip() == "":
                    continue
                else:
                    raise Refused(f"unparsed dump line: {line.strip()}")
                if opened:
                    every_byte += len(line)
                if code not in codes:
                    continue
                if not opened:
                    state[code] = line
                    continue
                if written != now:
                    output.write(f"#{now}\n")
                    kept_byte += len(str(now)) + 2
                    written = now
                output.write(line)
                kept_byte += len(line)
            if not finished:
                raise Refused(f"the dump ends at {(now or 0) * unit_ns:g} ns, before the window's end")
            if written != end:
                output.write(f"#{end}\n")

    megabytes = f"{every_byte / 1e6:.0f} MB of changes for every signal, {kept_byte / 1e6:.0f} MB for those kept"
    lines = [*comment, megabytes, f"dump {arguments.output}"]
    with open(arguments.note, "w") as note:
        note.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ---------------------------------------------------------------- names

class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.flops = {}
        with open(path) as handle:
            text = handle.read()
        names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if module not in names:
            raise Refused(f"{path} holds {' '.join(names) or 'no module'}, not {module}")
        for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
            if FLOP_CELL.match(cell):
                plain = name.lstrip("\\")
                self.flops[FLOP_SUFFIX.sub("", plain)] = (plain, cell)
        self.nets = set(name.lstrip("\\") for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M))
        if not self.flops:
            raise Refused(f"{path} holds no flop")


def bit_name(var, bit):
    return var.name if bit is None else f"{var.name}[{bit}]"


def names(arguments):
    selection = selection_of(arguments)
    with open_text(arguments.vcd) as handle:
        _, variables = read_header(handle)
    kept = [var for var, kind in selection.classify(variables) if kind == "register"]
    if not kept:
        raise Refused(f"{arguments.vcd} holds no register")

    top = Netlist(arguments.top_netlist, arguments.top)
    partition = Netlist(arguments.partition_netlist, arguments.partition)
    synthesized = {
        arguments.top: Netlist(arguments.top_synth, arguments.top),
        arguments.partition: Netlist(arguments.partition_synth, arguments.partition),
    }
    types = selection.scope_types(variables)
    root = len(selection.root)

    rows, used, counts = [], defaultdict(set), defaultdict(int)
    for var in sorted(kept, key=lambda var: (var.scope, var.name)):
        path = var.scope[root:]
        level, netlist, prefix, local = arguments.top, top, "", list(path)
        for depth in range(1, len(path) + 1):
            if types[selection.root + path[:depth]][0] == arguments.partition:
                level, netlist = arguments.partition, partition
                prefix, local = "/".join(path[:depth]) + "/", list(path[depth:])
                break
        registered = [".".join(local + [bit_name(var, bit)]) for bit in var.bits]
        # Synthesis names the flop of a one-bit vector without its index.
        if var.bits == [0] and registered[0] not in netlist.flops:
            registered = [".".join(local + [var.name])]
        present = [name for name in registered if name in netlist.flops]
        for bit, name in zip(var.bits, registered):
            source = ".".join(var.scope + (bit_name(var, bit),))
            if name in netlist.flops:
                instance, cell = netlist.flops[name]
                used[level].add(name)
                rows.append((source, level, prefix + instance, cell, "mapped"))
                counts["mapped"] += 1
                continue
            if name in synthesized[level].flops:
                reason = "removed in layout, present in the synthesized netlist"
            elif name in netlist.nets:
                reason = "removed in synthesis, its net is kept (constant bit)"
            elif present:
                reason = "removed in synthesis, the register's other bits are kept"
            else:
                reason = "removed in synthesis with the whole register"
            rows.append((source, level, "-", "-", f"unmapped: {reason}"))
            counts["unmapped"] += 1
            counts[reason] += 1

    spare = {level: sorted(set(netlist.flops) - used[level])
             for level, netlist in ((arguments.top, top), (arguments.partition, partition))}
    with open(arguments.output, "w") as table:
        table.write("rtl_bit\tlevel\tnetlist_instance\tcell\tstatus\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
        for level, flops in spare.items():
            netlist = top if level == arguments.top else partition
            for name in flops:
                instance, cell = netlist.flops[name]
                table.write(f"-\t{level}\t{instance}\t{cell}\tnetlist only: no register bit of the dump\n")

    print(f"register bits in the dump: {len(rows)}")
    print(f"mapped:   {counts['mapped']}")
    print(f"unmapped: {counts['unmapped']}")
    for reason in sorted(key for key in counts if key not in ("mapped", "unmapped")):
        print(f"  {counts[reason]:6d}  {reason}")
    for level, flops in spare.items():
        print(f"flops of {level} without a register bit: {len(flops)}")
    if counts["mapped"] == 0:
        raise Refused("no register bit maps to a netlist flop")


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("cut", help="cut the peak window from a full dump")
    add_rtl_arguments(window)
    window.add_argument("--raw", required=True)
    window.add_argument("--log", required=True)
    window.add_argument("--from-figure", required=True)
    window.add_argument("--to-figure", required=True)
    window.add_argument("--test", required=True)
    window.add_argument("--seed", required=True)
    window.add_argument("--commit", required=True)
    window.add_argument("--changed", default="")
    window.add_argument("--output", required=True)
    window.add_argument("--note", required=True)

    mapping = commands.add_parser("map", help="name the netlist flop of every register bit")
    add_rtl_arguments(mapping)
    mapping.add_argument("--vcd", required=True)
    mapping.add_argument("--top-netlist", required=True)
    mapping.add_argument("--top-synth", required=True)
    mapping.add_argument("--partition", required=True)
    mapping.add_argument("--partition-netlist", required=True)
    mapping.add_argument("--partition-synth", required=True)
    mapping.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "cut":
            if not re.fullmatch(r"[0-9a-f]{40}", arguments.commit):
                raise Refused(f"not a commit: {arguments.commit!r}")
            cut(arguments)
        else:
            names(arguments)
    except (Refused, OSError, ValueError) as error:
        sys.exit(f"activity_names.py: FAIL {error}")


if __name__ == "__main__":
    main()
